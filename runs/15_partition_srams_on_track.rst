Partition with its SRAMs on the track grid
==========================================

Why
---

The partition's last routed run (``runs/14_partition_detailed_route.rst``) stopped its detailed
routing after three passes with 10,390 misses. Of these, 9,360 lay in the strip from 48 to
56 um in x and 96 to 256 um in y, that is along the west edge of the SRAM column, where each
SRAM's 210 pins sit 0.096 um apart on M4. The SRAMs stood at x = 55.360 um and
y = 100.71 + 28.0 k um, which is off the 0.048 um grid of the M4 and M5 tracks, so no pin
met a track.

What changed (commit ``0631899``)
---------------------------------

- ``flow/branch/macros.tcl`` rounds each SRAM's origin down to the 0.048 um grid: x = 55.344 um
  (16 nm in from the core edge) and a pitch of 28.032 um, so the column starts at 100.704 um.
  ``flow/check_floorplan.py`` checks this; it passes on the new floorplan and fails on the
  previous one (``FAIL  u_acc_b0_l0 at (55.360, 100.710) on the 0.048 um track grid`` and four
  more).
- ``flow/common/cts_finish.tcl`` gives each SRAM clock pin a BUFx12 of its own, fed from the
  input net of the nearest leaf buffer and placed west of the pin, in place of joining the leaf
  net itself. In the last sign-off run the SRAM pins' load on their leaf nets left nine flop
  clock pins at 82.1 ps against the 60 ps limit at TT, and the SRAM clock pins at up to 135 ps.
  The stage now also fails on any unconnected standard-cell input.
- ``flow/branch/layout.mk``: ``SLEW_MARGIN = 20`` and ``HOLD_SLACK_MARGIN = 20`` from the tree
  on (six data pins up to 0.357 ns against 0.32 ns at SS, and five scan-in paths 1.4 ps short
  of hold at FF, in the last sign-off run).
- ``flow/branch/finish.mk``: detailed routing runs until it is clean, 24 passes at most.
- ``flow/branch/write_views.tcl`` obstructs each occupied layer of the abstract over the whole
  outline (commit ``8a7aa1b``), so that the early and the routed abstract agree; see
  ``runs/top_06_signoff.rst``.

The run
-------

The partition was rebuilt from its floorplan in a work folder of its own
(``make BRANCH_WORK=build/branch_next views-cts-branch views-branch``, 8 threads to the tree,
12 for routing), beside the top's sign-off run, so that the top's inputs stayed untouched.
Synthesis was taken over from the main work folder, whose synthesis key was the same.

=============================== ============================= =============================
step                            last run (off track)          this run (on track)
=============================== ============================= =============================
SRAM origins                    (55.360, 100.71 + 28.0 k)     (55.344, 100.704 + 28.032 k)
hold buffers after the tree     5,675 (margin 10 ps)          10,653 (margin 20 ps)
setup after the tree (flow)     -85.4 ps                      -77.2 ps
global route                    no overflow, -95.2 ps         no overflow, -99.9 ps
area after global route         10,531 um2                    10,926 um2, 68%
detailed routing, pass 0        27,741                        21,454 (28 min)
pass 1                          11,025                        2,815 (36 min)
pass 2                          10,390 (stopped)              2,042 (32 min)
pass 3                          (7,194 after fifteen)         1,489 at half the pass
=============================== ============================= =============================

The router now converges: after pass 2 the misses are no longer M4 and M5 at the SRAM edge
but mostly M2 and M3 pin access in the logic (630 end-of-line keep-outs on M2, 528 spacing
misses on M3, out of 2,042):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2042.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0     45      0     29      0      5
   EOL                  0    110     18      0     14      0      3      0
   Metal Spacing       54     23    528      0     33      0     13      0
   Recheck              3    120     85      0     10      0      0      0
   Short                0     56     82      0     30      0      3      0
   eolKeepOut           0    630     81      0     55      0     12      0

The run was stopped in its fourth pass (pass 3), since at about half an hour a pass it could
not reach a clean route, the finishing stages, the views and a sign-off run within the
session. No routed database, GDS or sign-off run of the on-track partition exists yet, so every
sign-off figure of the partition still comes from ``runs/14_partition_detailed_route.rst``.

What it shows
-------------

- Placing the SRAMs on the track grid removed the stall: pass 1 ends at a quarter of the
  previous count, and the misses left are elsewhere.
- The hold margin of 20 ps nearly doubled the hold buffers (5,391 endpoints below the margin
  after the tree, against 3,253 at 10 ps) and raised utilization from 65% to 68%. Where the
  new buffers stand was not measured. This costs
  routing in the densest rows; a margin of 10 ps with a targeted fix of the scan-in paths
  would be cheaper.
- Setup after global route (-99.9 ps) is set by the clock skew between the free-running tree
  and the gated branches of the basis products (the capture clock reached the gated flops
  95 ps before the launch clock reached ``issue_power`` in the last sign-off run); repair
  cannot close it.

Routing to the end
------------------

The global-route database was taken up again with the committed flow unchanged
(``make BRANCH_WORK=build/branch_next route-branch``, 12 threads, stage keys equal to the
committed flow's). The passes repeat the stopped run exactly, and the router then converged:

=============== ============ =============
pass            violations   time
=============== ============ =============
0               21,454       31 min
1               2,815        26 min
2               2,042        28 min
3               113
4               5
5               0
=============== ============ =============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 369962 um.
   Total number of vias = 727633.
   Elapsed time: 1:53:30[h:]min:sec. CPU time: user 69839.35 sys 587.44 (1034%). Peak memory: 24337208KB.

The finishing stages and the views followed (``make views-branch``). The flow's final report
gives setup WNS -87.2 ps and TNS -6,835.6 ps on 260 endpoints, hold WNS +6.7 ps, no slew or
capacitance miss, 81,278 standard cells of 9,755.3 um2 and 67.8% utilization. The sign-off
figures are in ``runs/signoff.csv``.

Next
----

Setup at the basis products is the partition's remaining timing miss. It is decided by the skew
between the free-running tree and the gated branches, not by the logic, so it is closed in the
tree (or by an ECO on the routed database), not by repair.
