Idle-to-full-load power ratio on the placed databases
=====================================================

This run gives the first standard-cell power figures of the whole die at SS, 0.63 V,
100 C, each workload from its own activity, and their ratio against the 18% limit. All
figures are estimates, because they rest on placement parasitics and on the abstract SRAM
model, whose power is left out.

Databases:

=========== ======================================================= =====================
level       database and netlist                                    constraints
=========== ======================================================= =====================
partition   ``3_6_place_repair_timing.odb``, ``1_2_yosys.v``         ``3_place.sdc``
top         ``3_place.odb`` on the partition's views, ``1_2_yosys.v`` ``3_place.sdc``
=========== ======================================================= =====================

Both are the placed databases of runs 06 and top 04. No SPEF was given, so the script
estimated parasitics from placement on both levels.

Method
------

The activity comes from the RTL testbench, rebuilt by ``tb/power/run.sh`` with a window
module bound into it and traced to SAIF. The bench's own runs are unchanged and write no
files.

============ ===================== =========================================================
workload     bench run             window
============ ===================== =========================================================
full load    ``workload``          the second 1,024-sample block (17,408 cycles), in which
                                   every branch accumulates one block and solves the previous
                                   one with 8 CG iterations, samples every 17 cycles
idle         ``idle``              from 40 cycles after every root gate has closed with the
                                   carriers muted and adaptation stopped, while the AXI
                                   master polls ``GATE_STATUS``, until a gate opens
                                   (139 cycles)
============ ===================== =========================================================

Each window is traced twice from time zero, once to its start and once to its end, and
the difference gives its toggle counts and high times. A trace opened at the window start
counts one false toggle on every signal that is high, which showed up as spurious dynamic
power in the idle partitions of a first attempt.

The RTL and the flat netlists do not share net names, so the script annotates only points
that it can name exactly and lets OpenSTA propagate the rest:

* register outputs, matched by the RTL name that Yosys keeps in the flop's instance name
  (``u_adaptation.u_cg_engine.diag_hold[0]$_DFF_P_``), with the duty inverted on ``QN``;
* cell outputs on nets that keep an RTL name;
* every port bit of each level, and the pins of the SRAM macros and, at the top, of the
  partition instances.

Simulating the netlists was not chosen, because a gate-level run of 480,000 cells over a
17,408-cycle window costs far more than this check is worth on a netlist that will still
change.

A partition's clock is stopped by its root gate at the top, which OpenSTA cannot see from
inside the partition. The script therefore defines each partition's clock at the mean rate
of its gate's output in the window (period 941 ps when the gate is open throughout,
effectively zero in idle). Each of the eight partitions is evaluated with its own activity.
Standard-cell power is the report's total without the macro and pad groups.

Annotation
----------

============================================ ================= =================
annotated from simulation                     partition         top
============================================ ================= =================
register outputs                              6,765 of 7,261    3,212 of 3,217
port bits                                     344 of 344        982 of 982
cell outputs on RTL-named nets                1,789 of 2,236    2,470 of 2,471
all pins (``report_activity_annotation``)     9,902 of 231,483  9,416 of 45,771
============================================ ================= =================

Counted over cell outputs at full load, which stand for the nets, the activity sources are:

=============================================== ========= =======
source of a cell output's activity              partition top
=============================================== ========= =======
simulation (SAIF)                               12.9%     41.2%
propagated by OpenSTA                           85.4%     46.9%
OpenSTA's default input activity                1.1%      1.4%
none (never reached by propagation)             0.5%      10.6%
=============================================== ========= =======

The 496 partition registers left unmatched are delay lines and register arrays whose
Yosys names use a flat index that the script cannot map (``u_canceller.line_i[1][95]``).
They take their activity from their D input.

Results
-------

.. code-block:: text

   standard-cell power at SS, 0.63 V, 100 C (estimate, SRAM macros excluded)
   workload    internal mW switching mW   leakage mW     total mW
   full            156.771       81.980        6.818      245.568
   idle              0.599        0.245        9.732       10.577
   POWER RATIO PASS: idle 10.577 mW / full load 245.568 mW = 4.3% (limit 18%), run time 273 s

=============================== ============== ============== =============
figure (mW, estimate)           full load      idle           idle share
=============================== ============== ============== =============
internal                        156.77         0.60
switching                       81.98          0.25
leakage                         6.82           9.73
total                           245.57         10.58          4.3%
top's own cells                 1.55           0.94
each partition                  30.2 to 30.9   1.19 to 1.22
=============================== ============== ============== =============

Idle is almost all leakage. Idle leakage is higher than at full load because leakage in
the SS Liberty depends on the input state, and in idle most datapath nets sit at zero after
the tap memories are cleared. The top's 0.94 mW in idle is its ungated clock and the
polling.

Building the traced bench took 360 to 400 s and recording the three windows about 30 s,
both on two threads. The script then took 273 s, with the partition's two workloads in
parallel sessions.

Failure checks
--------------

Two bad inputs were run through the same script:

=========================================================== ========= =========
idle activity                                               ratio     verdict
=========================================================== ========= =========
idle window with every root gate forced open (200 cycles)   10.3%     PASS
full-load activity given as idle                            100.0%    FAIL
=========================================================== ========= =========

Forcing the gates open adds about 1.8 mW of clock power per partition, which still passes
against a full load of 245.6 mW, so that case does not show that the limit can be missed.
Giving the full-load activity as idle makes the script fail, and make stops:

.. code-block:: text

   POWER RATIO FAIL: idle 245.568 mW / full load 245.568 mW = 100.0% (limit 18%), run time 265 s
   make: *** [flow/report/power.mk:35: power-ratio] Error 1

What is open
------------

* Propagated activity is too high in arithmetic. On the 1,753 RTL-named nets of branch 0,
  propagation from the other annotated points (without the named nets) gave 1.78 times the
  simulated toggle rate in sum. The full-load dynamic power is therefore likely
  overestimated, which makes the ratio look better than it is. If the whole full-load
  dynamic power were overestimated by that factor, the ratio would be about 7.5%. This
  comparison was run once by hand on branch 0 and is not part of the script.
* OpenSTA never propagates from macro outputs, so the SRAM read data in the partition and
  the partition outputs at the top contribute no activity to the logic they drive. At the
  top 10.6% of cell outputs get no activity at all for this reason (the cancel, read data and
  divider paths from the partitions). This lowers the full-load figure.
* About 1% of cell outputs on each level take OpenSTA's default input activity. They were
  not identified (tie cells are the likely source).
* The idle window is short (139 cycles, about 14 polls), because the bench's idle run reads
  a partition register soon after idle entry.
* Clock slews are ideal before the clock tree, so clock-pin internal power is at the
  table's smallest slew. The clock trees are not in either database.
* The SRAM macros are left out, as the limit asks. Their typical-only view would report
  about 29 mW each partition at full load.
* The figures have not been repeated on the routed databases with SPEF, which the make
  target reads by default once they exist.
