Repairs of the RTL and the layout on them
==========================================

Why
---

Three defects were found in the RTL after both levels had been laid out:

* At TX levels of -15 dBFS and below, adaptation made the RX output 14 to 27 dB worse than no
  cancellation. The correlator truncated its products by 12 and 13 bits, each product was
  well under one LSB after the shift, and R and p held mostly the -1/2 LSB bias of each
  update. CG on those statistics stepped far from the solution, the next division failed,
  and the rule that a solve ending on a division error hands over its last iterate put that
  iterate into the FIR.
* Clearing ``CTRL.adapt`` while an apply was pending copied the old active set over the
  staged set, so the apply then put the old set back.
* After separate resets from some start states, the AXI phase flop held the divider's value
  instead of its inverse. The hold-off and the ``s_axi_aclk`` gate enable then changed at the
  core edge where ``clk_axi`` rises, and the first ``s_axi_aclk`` edge after the AXI reset
  came one AXI cycle late.

Fix
---

Commit ``2ec0c2e``:

* ``mac_cell`` rounds each correlation product half up and shifts by 3 (R) and 4 (p), the
  constants ``MATRIX_SHIFT`` and ``VECTOR_SHIFT`` of ``pimc_pkg``. The rounding bit is formed
  from the product's low bits in the product stage and enters the accumulator add as a
  carry-in from a flop, so the accumulator add gains only a carry-in. R and p are now in units of
  2^-25, and the CG solve is unchanged.
* ``branch_registers`` skips the copy of the active set to staging while an apply is pending
  (it skipped it only in the cycle of the swap).
* ``clock_divider``: the divider flop takes the phase flop's value instead of its own
  inverse, so the two agree one cycle after any start state. No data pin is added to the
  divider's output net.

The shifts were chosen on the model before the RTL was changed. Each setting ran one branch
for seven 1,024-sample blocks with twelve iterations at each TX level, with random PIM
coefficients up to 8,000 per part and an RX noise of up to 3 LSB, on two seeds:

============================== ======= ======= ======= ======= ======= =======
cancel against RX (dB)         2,000   2,700   4,000   6,700   10,000  13,000
============================== ======= ======= ======= ======= ======= =======
truncated, shifts 12 and 13    0.0     0.0     +26.7   +23.6   -19.1   -37.8
truncated, shifts 3 and 4      +9.9    +22.0   -15.5   -31.9   -41.3   -44.7
rounded, shifts 4 and 5        -5.1    -9.6    -21.6   -32.1   -41.2   -44.7
rounded, shifts 3 and 4        -4.9    -11.6   -21.8   -31.7   -41.2   -44.7
rounded, shifts 2 and 3        -5.7    -12.3   -21.8   -31.9   -41.2   -31.5
RX noise, another draw         -6.1    -12.8   -22.5   -35.1   -44.9   --
============================== ======= ======= ======= ======= ======= =======

The columns are the TX standard deviation per part (seed 1). Rounding is needed at low
levels, and finer shifts than 3 and 4 saturate R at 13,000 (three solves of seven ended on a
division error with shifts 2 and 3). With two MAC cells, shifts 3 and 4 give -22.1 to -48.1 dB
from 4,000 to 13,000 with no division error. The model's own test
(``test_suppression_by_level``) keeps five of these levels with bars a few dB above the
figures.

The model (``model/pimc_model.py``), its unit tests and the vectors
(``model/make_cases.py``, regenerated) follow the repaired RTL. The workload case now drives
its four pairs at -19, -15, -11 and -7 dBFS with a weak PIM and an RX noise of about 2 LSB RMS.
The fullscale case's search for a solve that ends on a division error after an iterate moved
from a -15 dBFS block to a -25 dBFS one, since no -15 dBFS seed gives one any more.

Tests
-----

Each new check was run on the RTL before the repair (commit ``9076a77``) and on the repaired
RTL:

============================================== ============================== ===============
check                                          RTL before the repair          repaired RTL
============================================== ============================== ===============
``workload``: cancel power at most half the    fails on 6 of 8 streams:       passes on all 8
RX power in each stream's third block          cancel 0.0 and +15.4 to +20.5  (4.1 to 28.0 dB
(comparison with the model switched off by     dB against RX at -19 to -11    of suppression)
``+no_model_compare`` for the old RTL)         dBFS, 16.4 and 18.7 dB of
                                               suppression at -7 dBFS
``registers``: apply pending while             334 cancel samples and every   passes, both
``CTRL.adapt`` is cleared, every branch        branch's 12 active and 24      seeds
                                               staging words wrong
``phase``: first ``s_axi_aclk`` edge after     20 core cycles after a         18 and 19, as
``axi_rst_n`` alone, released in each phase    release in core cycle 1,       after a joint
of an AXI cycle, from an all-ones start        not 18                         reset (19)
model ``test_stop_with_apply_pending``,        fail                           pass
``test_suppression_by_level``, correlator
tests
============================================== ============================== ===============

The ``phase`` run starts from all ones (``+verilator+rand+reset+1``). From Verilator's default
all-zero start both reset synchronizers read "in reset" at the first edge, which acts as a
joint reset and sets the right phase, so the old RTL passes from there. With random starts,
8 of 40 seeds fail on the old RTL and none on the repaired one.

On the repaired RTL, sign-off's function groups pass at both levels
(``signoff run ... --only lock,design,bench,coverage,mutants -j 5``): bench, coverage and
mutants, in 892 s at the top and 576 s in the partition beside the partition's build. The
mutants that survive within the bars are, at the top, 6 (``num_zero`` of the divider
inverted), 16 (a root clock gate's test enable inverted), 25 (a constant bit in
``phase == START_NORM`` of ``cg_engine``) and 96 (``phase == START_ROWS`` stuck at 0 in the CG
copy), where 14 (the AXI reset synchronizer's ``released`` stuck at 1) survived the bench
without the ``phase`` run; in the partition, 24
(``read_issued`` of ``mac_array`` stuck at 1), 96, 98, 100 and 106 (``finish_error``,
``vector_hold``, ``iteration`` and ``vector_write_address`` of ``cg_engine``). The solver's unit
test (``make solver-test``) passes with no division error in its 1,531 solves at the CI seeds.

CI with the mutants
-------------------

``make ci`` runs the mutants again at both levels, in the sign-off groups that start beside
the partition flow. Through ``.ci/run`` on a fresh clone of ``e21bc59`` with an empty home
folder, at low priority beside the partition's layout run, it passed 8 checks in 1,107 s:

======================== ===========
check                    time (s)
======================== ===========
model, spef-merge        5, 0
solver                   56
partition floorplan      413
partition flow           543
top sign-off groups      bench 251, coverage 256, mutants 1,043
partition sign-off       bench 235, coverage 451, mutants 647
whole                    1,107
======================== ===========

The last landing's CI, without the mutants, took 1,111 s, so the mutants fit beside the
partition flow.

Surviving mutants
-----------------

Each survivor was rebuilt by hand into a copy of the RTL, switched on in every branch rather
than the one drawn, and run through all twelve bench runs with a hash of every top output
port in every cycle. Every hash sequence matched the run without a mutant. From the RTL:

====== ============================================================================
mutant why no port sees it
====== ============================================================================
top 6  The divider reads ``num_zero`` only at its last step, exactly 18 cycles after
       the capture, and the inverted hold path flips it back an even number of times.
top 16 Branch 0's root gate never stops its clock, which costs power only. Its
       ``GATE_STATUS`` and the extra access cycle come from the enable flop.
top 25 ``twice_r`` is loaded at MATVEC instead of START_NORM with the same value, and
       read only at the division answers after MATVEC.
top 96 The copy of r into d at START_ROWS is never read, since UPDATE_D rewrites d
       first. The start phase ends one cycle sooner, and only the solve time changes.
24     ``read_hold`` reloads after every read, and each use follows its own read.
98     The same holds for ``vector_hold``.
106    The copy branch moves the write address only in cycles with no SRAM write.
96     A stop that meets the solve's first cycle changes ``STATUS[0]`` for one cycle.
100    ``CTRL.iterations`` is taken one cycle earlier, at the swap point. A different
       count needs a ``CTRL`` write in exactly that cycle.
====== ============================================================================

The last two are visible only for a register write in one exact core cycle, which the
documents do not pin down, so no check of them follows from the specification.

Layout
------

The partition was laid out again from synthesis with ``make views-cts-branch views-branch`` at
commit ``2ec0c2e``, at the pinned thread counts (8, and 12 for routing). A first start at
22:32 on 2026-12-27 reached the clock tree views, and the ``make`` of the routed views then
started again from synthesis at 22:58, because the bench's run list in
``designs/pimc_branch.json``, an input of synthesis, had gained the ``phase`` run in between.
The second build repeated the first one's clock tree figures exactly and ended at 01:22 (2 h
24 min). The flow's own figures, at SS for setup and FF for hold:

================================ ================== ==================== ====================
stage                            wall time          build/branch_s10     build/branch
================================ ================== ==================== ====================
synthesis                        3 min              62,370 cells         62,205 cells
placement repair                 2 min              -108.5 to -0.0 ps    -2.1 ps, TNS -9.1 ps
tree, stage report               6 min              -83.6 ps             -74.0 ps
global route                     23 min             -21.2 ps, hold -2.1  -14.6 ps, hold -24.0
                                                    ps (1 endpoint)      ps (1 endpoint)
detailed route                   58 min             1 h 41 min, 0        0 violations
                                                    violations
routed base (finish report)      --                 -25.0 ps (95), hold  -6.0 ps (1), hold
                                                    -1.9 ps (1)          -18.4 ps (1)
clock ECO (finish report)        24 min             --                   +8.0 ps, hold +4.6 ps
================================ ================== ==================== ====================

The hold miss of the routed base is a write-data pin of an accumulator SRAM
(``entry_sum_q[41]`` into ``u_acc_b1_l1.u_macro/wdata_in[63]``), whose typical-only view
asks 55 ps of hold against a clock pin 69 ps later than the MAC cell's. The clock ECO, which
repairs hold to a 10 ps margin after it has moved the clock groups, closed it.

Sign-off of the ECO (``signoff run signoff/pimc_branch.toml -j 4 --record`` at commit
``e6f514c``, 57 min beside the top's build) ends ``SIGNOFF PASS pimc_branch: 28 passed``:

=============================== ======================== ========================
figure                          build/branch_s10         build/branch
=============================== ======================== ========================
setup, SS func                  +3.8 ps                  +8.0 ps
setup, TT and FF func           +250.1 and +331.9 ps     +248.9 and +318.7 ps
hold, FF                        +9.9 ps                  +5.7 ps
clock skew, SS                  54.8 ps                  49.1 ps
clock latency, SS (mean)        282.0 ps                 273.0 ps
port skew, SS                   19.6 ps                  16.9 ps
clock slew                      38.5 ps                  36.6 ps
IR drop                         0.366%                   0.367%
power (estimate)                53.99 mW                 53.07 mW
hold buffers (own script)       2.14%, 2,752 cells       2.30%, 2,910 cells
SLVT share (own script)         23.5%                    21.7%
utilization at start, routed    54.05%, 64.13%           54.13%, 63.02%
=============================== ======================== ========================

DRC, LVS, equivalence (574 of 23,329 compare points rest on 20,000 random cycles, as the tool
notes), gate-level simulation of all twelve runs on both netlists, bench, coverage and mutants
pass. The new figures are in ``runs/signoff.csv``. The routed partition's picture is
``doc/images/pimc_branch_routed.png``.

The top
-------

The top was placed on the partition's clock tree views from 23:27 (``make scan-top``, 10 min),
and ``make top-final`` started at 01:22 on the routed partition's views. Its clock tree and
global route took 7 min. Global route reads setup +25.0 ps and hold -1.7 ps on 1 endpoint, with
no overflow, and the detailed route followed at 01:30. It took 1 h 30 min at 22.1 GB and left 1
violation (M3 spacing between ``VSS`` and ``net1738`` at x = 380.05 um, y = 2.72 um, in the
south strip). The flow's finish report on the routed base reads setup +2.6 ps at SS and hold
-13.7 ps at FF on 46 endpoints, ahead of the hold ECO, which routes its changed nets again.

The hold ECO (``make top-final``, its passes 25 min and its route 9 min) moved 17 far flops
onto 10 clock buffers of their own and put the four AXI root delay buffers in, swapped 150
drivers to a faster threshold and resized 226 for slew (50 stay over the pass's 200 ps
target), guarded 676 nets on the worst paths of 147 endpoints, and
added 239 hold cells in the functional pass at FF and 5 in the shift pass. Its route ends with
0 violations, the south strip's M3 spacing fault gone with it. The flow's finish report reads
setup +14.3 ps at SS and hold +2.8 ps at FF. The whole top build took 2 h 15 min, and its
sign-off and the flat figures started at 03:38. The routed top's picture is
``doc/images/pimc_top_routed.png``.

Sign-off of the top's hold ECO (``signoff run signoff/pimc_top.toml -j 4 --record``, from 03:38)
passed placement, structure, design, equivalence, grid, macros, parasitics, electrical (no
slew, capacitance or fanout pin over), corners and LVS in its first 12 minutes, and failed
slack on functional hold:

============ ======================= ==========================================
corner       worst hold              endpoints
============ ======================= ==========================================
SS           -26.0 ps                21 of 7,800, by 306.5 ps in all
TT           -13.0 ps                20, by 140.6 ps in all
FF           -3.4 ps                 11, by 20.8 ps in all
============ ======================= ==========================================

The worst path runs from ``reply_rdata[6]``, a core register of the register bus, into
``s_axi_rdata[6]``, an AXI register. The ECO's clock pass delays the AXI tree at its root by
59 ps at SS and 36 ps at FF, for the skew across the hierarchy, and only its FF pass repairs
functional hold, so SS is left worst on these paths. The ECO's passes are named for the modes
and corners that sign-off times hold in, and sign-off times functional hold at all three. A
trial of the ECO with a functional pass at SS after the one at FF (``func:slow`` in
``TOP_HOLD_PASSES``, into a flow variant of its own, ``hold_s14``) ran from 03:54 to 04:35. The
SS pass read 17 endpoints at -13.0 ps on its merged parasitics and added 18 cells. The route
ended with 0 violations, and sign-off's timing checks on it (``--only
parasitics,corners,slack,clocks,electrical``, not a full run) read:

============ ======================= =========================
corner       hold without SS pass    hold with SS pass
============ ======================= =========================
SS           -26.0 ps, 21 endpoints  -10.0 ps, 3 endpoints
TT           -13.0 ps, 20            -6.0 ps, 2
FF           -3.4 ps, 11             -4.0 ps, 1
setup, SS    +8.0 ps (flat)          +13.9 ps
============ ======================= =========================

The remaining paths run from ``u_scalar_divider.half_exp[14]`` into the scan input of
``axi_reset``, which the SS pass read at +5.7 ps: the merged parasitics of the nets that the
passes change still read these paths 13 to 16 ps short of the extraction. Clocks, electrical
and corners pass. ``TOP_HOLD_PASSES`` now holds the SS pass, and its misses replace the three
rows on ``signoff/pending``.

The project's own figures on the hold ECO without the SS pass:

* Flat timing (``make flat-timing``) reads func setup +8.0 ps at SS and the same hold misses
  (-26.0 ps at SS, -3.4 ps at FF on 14 endpoints), and in shift -0.7 ps at FF on 3 paths from
  the top's RX stations into the partitions' port registers, which the top's sign-off, on the
  partition's Liberty views, passes.
* The flat clock report (``make clock-report``) passes at FF (95.0 ps across the hierarchy) and
  TT (92.2 ps), and fails at SS with 131.5 ps: the RX stations' flops come at 465.4 ps, the
  partitions' at 471.3 to 553.9 ps, the cancel stations' at up to 582.7 ps and the AXI
  registers at 556.7 to 597.0 ps, after the clock pass's four-buffer AXI root delay, which was
  sized on ``build/top_s10``, where the AXI registers came early. Every pin stays within 595 ps
  (714 ps through the divider).

* The flat clock slew (``make clock-slew``) finds 126 clock pins over the SDC's 75 ps at SS
  (49 at FF, 57 at TT): the top's group delay cells of its clock tree stage up to 164.3 ps
  (``groupdelay_83_0/A``), the AXI root buffer at 134.7 ps and each partition's
  ``sram_clkbuf_9/A`` at 102.4 ps, where the partition's own sign-off, with its own input
  slew, reads 36.6 ps at most.
* The hold buffers take 2.30% of the partition's cell area, 6.32% of the top's and 2.43% of the
  chip's, and SLVT 21.7%, 11.8% and 21.5% of the cells (``make figures``).

All three stand on ``signoff/pending``. The top's full sign-off on the hold ECO without the SS
pass (``signoff run signoff/pimc_top.toml -j 4 --record``, 1 h 44 min beside the figures) ends
``SIGNOFF FAIL pimc_top: 28 passed; failed: slack``, on the hold misses above alone. DRC, LVS,
routing, IR drop, power (434.0 mW, an estimate), clocks (port skew and clock slew against the
limits of the sign-off), electrical, equivalence, gate-level simulation, bench, coverage,
mutants, levels and goals pass. Its figures are recorded in ``runs/signoff.csv``. The scan
simulation, the four-state check and the power ratio had not ended when the session closed.

The top was then closed on a hold ECO with the AXI root delay and the north strip's thresholds
set from these arrivals (``runs/top_16_clock_balance_repaired_rtl.rst``).
