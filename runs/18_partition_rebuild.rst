Partition rebuild: RTL register names, clock gates, balance and SRAM clock buffers
==================================================================================

Why
---

The partition's sign-off run (``runs/17_partition_signoff.rst``) failed on setup (-87.2 ps),
on VSS drop (0.599% against 0.4%) and on the ``rtl`` check (``runs/16_partition_rtl_check.rst``).
This record rebuilds the partition from synthesis with the fixes that those runs and the
probes below call for, in ``build/branch_s7`` (flow of commit ``1fe83b8``; the stages up to the
tree stage are unchanged since ``abc6820``).

What the probes read on the previous build
------------------------------------------

Every flop's clock arrival at SS (one corner, the flow's SDC) on the tree-stage database
(placement estimate) and on the final database with its SPEF:

=================== ========= ========== ========== ===========
flops               count     tree stage final      final minus
                              mean       mean       tree stage
=================== ========= ========== ========== ===========
free-running tree   1,519     392.6 ps   393.1 ps   +0.6 ps
behind clock gates  5,742     397.3 ps   391.7 ps   -5.6 ps
SRAM clock pins     10        418.3 ps   425.2 ps   +6.8 ps
=================== ========= ========== ========== ===========

So at the partition the tree stage's estimate holds; the spread is the tree's own. The gated
groups' means ran from 358 to 456 ps already at the tree stage. The largest gated group
(149 flops behind ``_109393_``) came out 45 ps before the mean with no balancing buffer, though
the balancing script, run on that tree-stage database afterwards, put 17 buffers in and left
the groups' means between 378 and 456 ps. The late groups sat behind clock gates (ICGx1 in RVT)
whose clock-to-output took 37 to 71 ps by load.

The setup miss of the sign-off run launched from the free-running tree (402 ps) and captured in
that early gated group (310 ps, derated).

The worst VSS drop sat on the M1 and M2 rails at the row ends beside the SRAM column, where the
SRAM clock buffers stood 1.5 um east of the last M5 ground strap.

What was changed
----------------

================================= ===================================================== =========
change                            where                                                 commit
================================= ===================================================== =========
memories mapped right after       ``flow/common/synth.tcl`` (``SYNTH_EARLY_MEMORY_MAP``) ``01074e4``
flattening, ``reply_group`` kept  ``SYNTH_FSM_NONE``, ``SYNTH_KEEP_REGISTERS`` in
in its RTL encoding, the port     ``flow/branch/synth.mk``
registers' sign copies kept
clock gates sized to ICGx3 in     ``flow/common/cts_prepare.tcl`` (``CLOCK_GATE_CELL``) ``abc6820``
SLVT before the tree
gated groups balanced after the   ``flow/common/cts_finish.tcl``,                       ``abc6820``
final constraints are read, in    ``flow/common/clock_balance.tcl``
two rounds
SRAM clock buffers over the       ``flow/common/cts_finish.tcl``                        ``abc6820``
nearest M5 ground strap
clock layers M4 to M6 in global   ``flow/common/grt_prepare.tcl`` (``GRT_CLOCK_LAYERS``) ``1fe83b8``
routing                           in ``flow/branch/route.mk``
================================= ===================================================== =========

The floorplan also sets ``MIN_CLK_ROUTING_LAYER = M5`` (``flow/branch/config.mk``), which the
platform's global-route setup reads there. With M5 and M6 alone, global routing did not
converge (three rounds of 30 extra iterations, the tree's non-default rule dropped on four
nets) and was stopped; ``GRT_CLOCK_LAYERS`` then gave global routing M4 to M6, as on the
previous build, and it routed without overflow. The floorplan's comment still speaks of M5 and
M6; changing it would rebuild the partition from its floorplan.

Register names against the RTL
------------------------------

The synthesized netlist has the flop names of the scratch synthesis of
``runs/16_partition_rtl_check.rst`` but one. Sign-off's ``rtl`` check was run on the placed
and stitched database of this build (``3_place.odb``, with a scratch configuration that points
``files.odb`` there, ``signoff run ... --only rtl -j 2``, 603 s):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 603 s
           note: compared only with scan_en = 0
           note: not a full proof: 617 of 22864 compare points rest on 20000 random cycles

Stages
------

======================= ================================== ==================================
stage                   this build                         previous build
======================= ================================== ==================================
synthesis               60,894 cells, 7,296 flops          59,481 cells, 7,261 flops
tree stage, balance     gate means 390.6 to 443.7 ps       (not logged)
                        (derated, 9 buffers in round 2)
tree stage, repair      setup -66.4 ps, hold +18.1 ps      setup -77.2 ps, hold +19.5 ps
                        (14 min)                           (24 min)
global route            no overflow, 522,593 um,           no overflow, 488,113 um,
                        7 min                              80 s
global-route repair     setup -83.1 ps (437 endpoints),    setup -98.5 ps, hold +20.0 ps
                        hold +5.2 ps, 36 min               33 min
======================= ================================== ==================================

Clock arrivals of the tree stage, measured by the same probe at SS (the flow's SDC with its
derates, placement estimate, one corner loaded):

======================== ======================= =======================
flops                    this build              previous build
======================== ======================= =======================
mean of all flops        359.2 ps                396.3 ps
1st to 99th percentile   324.3 to 399.2 ps       361.3 to 453.3 ps
leaf groups, 5th to 95th 335.1 to 390.1 ps       365.2 to 436.9 ps
free-running tree mean   355.1 ps                392.6 ps
gated flops mean         360.2 ps                397.3 ps
======================== ======================= =======================

A swap-only setup repair on the previous routed partition
---------------------------------------------------------

A probe on the previous build's final database with its SPEF (both corners, the flow's SDC)
swapped every RVT or LVT logic cell on the failing paths to its SLVT twin, which changes no
footprint and so no routing, in six rounds. OpenROAD's own ``repair_timing -setup -sequence
vt_swap`` stopped with a segmentation fault on that database, so the loop was a script of its
own. Its 1,574 swaps took the total negative slack from -6.84 to -2.53 ns but the worst slack
only from -87.22 to -82.42 ps, since the worst paths were SLVT already; hold stayed at +4.41 ps.
The worst setup slack is set by the clock tree, not by the cells' threshold voltage.

Detailed routing and finish
---------------------------

``make final-branch BRANCH_WORK=build/branch_s7`` (12 threads for routing), with every stage
above:

======== ============ ========== ======== ============ ==========
pass     violations   time       pass     violations   time
======== ============ ========== ======== ============ ==========
0        27,220       29 min     4        12           8 min
1        3,568        36 min     5        11           0.5 min
2        2,461        25 min     6        11           0.5 min
3        76           16 min     7        0            10 min
======== ============ ========== ======== ============ ==========

The route took 2 h 12 min (the previous build: 6 passes, 1 h 53 min), then fill, finish and
the GDS merge. The flow's final report (two corners, the flow's SDC, extracted parasitics):

============================== ====================== ======================
figure                         this build             previous build
============================== ====================== ======================
setup WNS, SS                  -80.7 ps (468          -87.2 ps (260
                               endpoints)             endpoints)
setup TNS                      -11.02 ns              -6.84 ns
hold WNS, FF                   +6.1 ps                +6.7 ps
standard cells, area           83,530, 9,941 um2      81,278, 9,755 um2
utilization                    69.0%                  67.8%
clock buffers and inverters    967 and 528            (not read)
============================== ====================== ======================

The worst setup path now runs from the MAC array's read register into the adaptation's sum
(``u_adaptation.u_mac_array.read_hold[3][9]`` to ``u_adaptation.sum_i[40]``), no longer from
the basis generator's issue register.

Project figures on the new partition (``make figures FIGURES_BRANCH_RESULTS=build/branch_s7/...``;
the top in those runs is still the previous build, so their top and chip lines are not this
build's):

- hold buffers 12,782 cells, 933.0 um2 of 9,858.5 um2 of logic: 9.46% (previous 8.79%), under 10%
- SLVT 18.72% of 80,697 logic cells (RVT 68.3%, LVT 13.0%), at most 35%
- starting utilization 52.73%, within 3 points of 54%

Clock arrivals of the final database with its SPEF, by the same probe as above:

======================== ======================= =======================
flops                    this build              previous build
======================== ======================= =======================
mean of all flops        359.8 ps                392.1 ps
1st to 99th percentile   320.6 to 415.4 ps       351.6 to 441.2 ps
leaf groups, 5th to 95th 334.1 to 395.8 ps       358.8 to 432.2 ps
free-running tree mean   356.6 ps                393.1 ps
gated flops mean         360.6 ps                391.7 ps
======================== ======================= =======================

The tree is 32 ps earlier than before, but routed it spreads 95 ps from the 1st to the 99th
percentile against 75 ps at the tree stage: unlike the previous build, where the tree stage
and the route agreed, this route moved the groups apart again. Why was not read.

The scan shift simulation on the final netlist
(``make scan-sim-branch FIGURES_BRANCH_RESULTS=build/branch_s7/... SCAN_WORK=build/scan_s7``):
4 chains, 1,024 bits, 0 mismatches (SCAN PASS).

Sign-off
--------

``signoff run signoff/pimc_branch.toml -j 12 --record`` on the rebuilt partition
(``build/branch`` pointing to ``build/branch_s7``), 44 min:

.. code-block:: text

   SIGNOFF FAIL pimc_branch (not signed off): 22 passed; failed: rtl, ir, clocks, electrical;
   open: slack

- ``rtl`` and ``ir`` failed only on their pending rows, which nothing fails under any more: the
  register comparison with the RTL passes (615 of 22,864 points rest on random cycles), and the
  worst IR drop is 0.366% (2.57 mV) against 0.4% (VSS 0.599% before). Both rows are removed.
- ``slack``: setup -80.7 ps on 468 of 15,097 endpoints at SS (open under its pending row, now
  with this figure); hold passes at every corner (+5.7 ps at FF).
- ``clocks``: the clock slew at TT is 132.2 ps against 60 ps on 13 of 7,296 pins, the flops of
  one leaf net (``clknet_1_1__leaf__058605_``, one BUFx12 for 13 flops). New; pending.
- ``electrical``: 7 data pins over the 320 ps slew limit at SS (worst 382.7 ps at
  ``u_pim_fir.product_last``), 7 at TT and 25 at FF. New; pending.
- Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings,
  placement, macros, grid, routing, power (53.7 mW), lvs, drc, parasitics, corners, sdc,
  constrained, exceptions.

Figures of the run (``runs/signoff.csv``): clock latency 336.6 ps and clock skew 106.7 ps at SS
(89.4 ps before, against the specification's 80 ps, which the locked limits leave to the
project), port skew 24.6 ps. The pending list was checked with
``signoff run signoff/pimc_branch.toml --only lock --out build/signoff/pending_check_s7``.
The run was not repeated with the corrected pending list, so its verdict stays FAIL.
