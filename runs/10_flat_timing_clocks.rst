Flat timing, clock report and clock-path slew on the placed snapshots
=====================================================================

``signoff`` times each level on its own, and the top reads the partition through its Liberty
view. Three scripts of the project's own time the design flat across both levels instead:

================== ================================ =========================================
make target        script                           sessions (one corner each)
================== ================================ =========================================
``flat-timing``    ``flow/report/flat_timing.tcl``  func and shift, slow and fast
``clock-report``   ``flow/report/clock_report.tcl`` func, slow, fast and typical
``clock-slew``     ``flow/report/clock_slew.tcl``   func and shift, slow, fast and typical
================== ================================ =========================================

Each session runs ``sta`` on the top's netlist and the partition's netlist, linked as
``pimc_top`` with eight ``pimc_branch`` instances. It reads the cells of one corner (the
platform's ``WC``, ``BC`` or ``TC`` list for RVT, LVT and SLVT), the typical-only SRAM view,
the top's SPEF and the partition's SPEF once for each copy (``read_spef -path u_branchK``),
and the top's SDC of the mode with every clock propagated. The partition's SRAM derates are
taken from the partition's SDC of the same mode, because the top's SDC has no SRAM to derate.
Every session fails on a net without parasitics or with some loads unannotated. You give the
inputs as make variables, which default to the final results:

.. code-block:: text

   make flat-timing FLAT_TOP_NETLIST=... FLAT_BRANCH_NETLIST=... \
     FLAT_TOP_SPEF=... FLAT_BRANCH_SPEF=...

The clock report takes each flop's and SRAM clock pin's latency midway between the early and
late arrival, as ``signoff`` does, and writes ``build/reports/clocks/clocks_CORNER.csv``.
Insertion delay is judged at the slow corner, where the clock budget of the specification
is set and the tree is slowest: 595 ps for ``clk_core`` and 714 ps for ``clk_axi`` and
``s_axi_aclk``. Skew is judged at every corner, because hold closes at the fast corner too:
80 ps within each partition (flops and SRAM pins) and 100 ps over every ``clk_core`` and
``clk_axi`` sink of the die, which the specification balances to one mean.

The slew script records the ``set_max_transition -clock_path`` limit of each clock as the
SDC sets it, walks every clock tree from its source to the register and SRAM clock pins, and
compares each pin's slew with the lowest limit of the clocks that reach it. A clock without
a limit fails.

Development data
----------------

The final netlists and SPEF do not exist yet. The scripts were run on the placed snapshots
(partition after placement repair, top after placement), with netlists written by
``write_verilog`` and SPEF written from placement estimates with every clock propagated.
There is no clock tree at either level, so the clock nets are single unbuffered nets and the
latency, slew and slack figures below only show that the scripts work.

Each script was run once on that data in ``func`` at the slow corner, with one thread.

.. code-block:: text

   Unannotated nets: 0, partially annotated: 3638, listed in .../annotation_func_slow.txt
   func   slow   setup    -19450.2 -204022334.3      55372
   func   slow   hold     -16344.8 -243383548.0      61083
   clk_core     u_branch0                                      7271   7730.1  14886.8  17682.0   9952.0
   clk_core     u_branch0/u_adaptation.u_acc_b0_l0.u_macro        2  13346.2  13346.2  13346.3      0.1
   clk_core        33182.3       75.0  u_branch7/_109424_/CLK

========================== =============== ================= ===========
script                     wall time       peak memory       verdict
========================== =============== ================= ===========
``flat_timing.tcl``        755 s           7.5 GB            FAIL
``clock_report.tcl``       520 s           7.8 GB            FAIL
``clock_slew.tcl``         453 s           7.3 GB            FAIL
========================== =============== ================= ===========

Every verdict is FAIL, as expected without a tree: the latencies run to 18 ns, the slews to
33 ns, and the worst setup path is a partition's ``cancel_valid`` into a root clock gate's
enable. Reading the nine SPEF files twice and the SDC's mean-arrival search take most of the
time. The 3,638 partially annotated nets are the scan tie nets described under open points.

The clock report found 61,385 clock pins: 7,271 in each partition (including the ten pins of
its five SRAMs), 3,093 ``clk_core`` pins and 124 ``clk_axi`` pins at the top.

Planted failures
----------------

Flat timing and the slew script were then given bad inputs, on the same data.

A slow wire was planted in a copy of the top's SPEF: the resistance of ``branch_rx_i[53]``, the
top's RX station net into ``u_branch3``, went from 0.419 to 100,000 kOhm. Flat timing put the
path across the boundary at the top of its list, so the top's parasitics reach the
partition's input register:

.. code-block:: text

   -169606.0 ps  branch_rx_i[53]$_DFF_P_/QN -> u_branch3/in_rx_i[5]$_DFF_P_/D
   FAIL: flat timing func slow: setup WNS -169606.0 ps, TNS -204191951.4 ps over 55373 endpoints

With the partition's SPEF missing, flat timing stopped after the link, in 22 s:

.. code-block:: text

   Error: flat_timing.tcl, 3 no parasitics at '.../missing.spef'
   FAIL: flat_timing func fast

With a copy of the SDCs that has no ``set_max_transition -clock_path`` line, the slew script
failed in ``shift`` at the fast corner. It walked the same 63,429 pins as in ``func``, so
the clock passes the partitions' held-open clock gates there:

.. code-block:: text

   FAIL: clock slew shift fast: the SDC sets no clock-path slew limit on clk_scan

The clock report needed no planted fault, because the snapshots miss every clock target.
Its insertion delay failed at the slow corner for every partition, every SRAM and both clocks
at the top, and its skew failed in every partition and across the hierarchy.

================================ ======================== ==========================
run                              worst setup (func, slow) verdict
================================ ======================== ==========================
snapshots as written             -19,450.2 ps             FAIL
slow wire into ``u_branch3``     -169,606.0 ps            FAIL, at the planted net
partition SPEF missing           not timed                FAIL
================================ ======================== ==========================

Open points
-----------

The scan swap (``flow/common/scan_swap.tcl``) gives each tie cell and the net that it drives
the same name, ``scan_tie_N``. OpenSTA's SPEF reader then takes the net's internal nodes
(``scan_tie_N:K``) for pins of the instance, warns for each of them and leaves the net partly
annotated, so every script fails as long as these nets exist. With the nets renamed in
scratch copies of the netlists and SPEF, no net was partly annotated and no warning was left.
On those copies, with a clock-path limit of 100,000 ps in a scratch SDC, the slew script
printed ``PASS: clock slew func slow`` in 354 s. That is the only PASS seen, and it shows
that the check can pass. The scan swap still needs a net name of its own for the tie nets.

Other points:

* Nothing was run on a clock tree or on extracted parasitics, so no figure here says anything
  about the design. The partition's database after clock tree synthesis was not ready in
  time for this run.
* ``shift`` was run only for the slew script. Flat timing was not run in ``shift`` or at the
  fast corner with parasitics, and the clock report not at the fast or typical corner.
* The full set is 13 sessions of 6 to 13 minutes at one thread, so ``make flat-timing
  clock-report clock-slew`` takes about two hours. The logs hold about 330,000 warning lines
  while the tie nets keep their names.
* The SPEF names that the flow will write are not known yet. ``FLAT_TOP_SPEF`` and
  ``FLAT_BRANCH_SPEF`` default to ``6_final.spef`` in each level's results, and one SPEF
  serves every corner because ASAP7 has one set of extraction rules.
* The clock gates' Liberty is read from run-time copies under the report folder, without
  the condition that removes the only rising arc when ENA or SE is held at 1. ``signoff``
  mends the same views in the same way.
* The clock latency of each pin comes from the procedures that the SDCs source
  (``/opt/signoff/sdc.tcl``), so a change there changes the report.
* The slew script keeps one limit per clock, the lowest over rise and fall. A
  ``set_max_transition`` on ports or on the design is not counted as a clock-path limit.
* The hierarchy skew is taken over every ``clk_core`` and ``clk_axi`` sink together, since
  the specification balances both clocks to one mean. Per-clock rows are in the table too.
* The flat slack has not been compared with ``signoff``'s slack of each level.
