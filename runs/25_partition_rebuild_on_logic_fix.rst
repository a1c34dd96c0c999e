Partition rebuild on the logic fix
==================================

The partition was rebuilt from synthesis on the RTL of ``runs/24_partition_logic_fix.rst``
in ``build/branch_s10``, with the flow of commit ``f03745d``. Its global route now repairs setup
once more after the last slew repair (``flow/branch/grt_prepare.tcl``). Every other setting
is that of ``build/branch_s9`` (``runs/23_partition_closure_build.rst``).

Setup repair after the slew repair
----------------------------------

In ``build/branch_s9``, global route ended at -213.9 ps, against -66.9 ps after its setup
repair, because the slew repair's 1,866 buffers and the incremental routes after them came
after the last setup repair. The new step was first tried on that build's tree database
(``build/ctstrial/t11``, 4 threads)::

    repair_timing ... -setup -max_iterations 300       final ... -83.585 ... entry_sum_q[39]
    global route report_wns                            wns max -189.98

The step took the worst slack from about -214 to -83.6 ps, but the stage's last incremental
routes left -190.0 ps. The worst path ran from ``read_hold[3][39]`` through the 4:1 read select
into the MAC accumulate add, and two of its nets alone read 98.4 and 84.4 ps of wire with
304 and 254 ps of slew: ``read_hold`` sits beside its SRAM, and the four accumulator SRAMs
span about 100 um of the column, so the select gathers its words from far apart. The logic fix
moves that select ahead of a register, so the trial's result does not carry over to the new
RTL, and the step was kept for the rebuild.

Build
-----

``make views-cts-branch grt-branch BRANCH_WORK=build/branch_s10`` (8 threads to the tree, 12
for global routing), from 14:01 to 15:31.

=========================== ================== ======================== ========================
stage                       wall time          build/branch_s9          build/branch_s10
=========================== ================== ======================== ========================
synthesis                   5 min              60,889 cells             62,370 cells
placement repair            4 min              -141.5 to -23.4 ps       -108.5 to -0.0 ps
tree, setup repair          11 min             -46.0 ps                 -26.8 ps
tree, stage report          --                 -69.2 ps                 -83.6 ps
tree, hold buffers          --                 2,369                    2,520
global route, setup repair  39 min             -66.9 ps                 -41.2 ps
global route, after the     --                 --                       -21.1 ps
slew repair's setup repair
global route, stage report  --                 -213.9 ps, TNS -13.2 ns  -21.2 ps, TNS -0.61 ns
global route, hold          --                 no violation             -2.1 ps (1 endpoint)
global route, overflow      --                 0                        0
=========================== ================== ======================== ========================

All figures are the flow's own, at SS for setup and FF for hold, on its estimates. The tree's
stage report is read after its hold repair and detailed placement, which cost 57 ps of setup
here (the basis generator's ``square_select[1]`` into ``product_low[1][25]``, launched on the
free-running tree behind its three balance buffers). Global route's setup repair got that back
and more. At the end of global route the worst path runs from ``power_select[0]`` into
``product_high[0][22]`` in the basis generator, and slew and capacitance have no violation.

The slew repair after hold repair found 95 slew misses and 969 wires over the 50 um cap
(1,413 buffers, 147 and 1,185 in ``build/branch_s9``).

Routed
------

Detailed routing (``make final-branch``, 12 threads) started at 15:32 on the global route
above, which had no overflow and setup within about 20 ps. It took 1 h 41 min at 23.8 GB,
with 24,595, 4,177, 3,179, 139, 4 and 0 violations after its passes (25,733 to 0 in 1 h 35 min
on ``build/branch_s9``). The flow's finish report, on its own extraction with both corners:

=============================== ======================== ========================
figure                          build/branch_s9          build/branch_s10
=============================== ======================== ========================
setup, SS                       -139.5 ps, 426           -25.0 ps, 95
setup TNS                       -17.14 ns                -1.31 ns
hold, FF                        no violation             -1.9 ps, 1
slew and capacitance            no violation             no violation
detailed route violations       0                        0
=============================== ======================== ========================

The worst setup path now runs from ``in_div_ack`` into ``out_div_den[38]``, the divider
request register at the port, and the worst hold path is a scan input of ``read_hold``.
ECO
---

``make eco-branch BRANCH_WORK=build/branch_s10`` started on this database at 17:21. Its
measurement on the extracted parasitics at SS found the clock pins within 56.9 ps (259.8 to
316.7 ps, 283 groups), under its 60 ps spread, so it put no stage ahead of any group. Its
setup repair by sizing took the worst slack from -25.0 to +0.4 ps with 3 cells resized and
28 swapped to a faster threshold, and its hold repair added 26 buffers (+10.1 ps at FF, on its
own session's figures). It unrouted 1,077 nets.

Its detailed route stopped in its third pass::

    [INFO DRT-0199]   Number of violations = 2789.     (first pass; 354 M1 and 607 M2 spacing)
    [INFO DRT-0199]   Number of violations = 1000.     (second pass; 354 M1 and 580 M2 spacing)
    [ERROR DRT-1231] Pin u_canceller.difference_q\[15\]$_DFF_P_/SE does not have access point
    Error: clock_eco.tcl, 393 DRT-1231

The flop named there is not beside any new or resized cell, and its scan enable net was still
routed. A first guess, that the fill cells placed before routing caused the M1 markers, was
wrong: with the fill moved after routing (``e6b0ff8``, the flow's own order, kept) the first
pass gave the same 2,789 markers, and that run was stopped. A trial of two passes with the
marker report (``ECO_STOP_BEFORE_ROUTE`` and ``DETAILED_ROUTE_END_ITERATION=1``, in
``build/branch_s10/results/asap7/pimc_branch/eco_dbg``) showed the cause: 927 of the 967 M1 and
M2 markers after the second pass lay on clock nets (``clknet_0_*`` and the gates' outputs)
against VDD or VSS, none of them touched by the ECO. A comparison of the placements before and
after the edit showed only the 26 new buffers and the 31 resized or swapped cells changed.
315 routed clock nets carry the clock tree's non-default rules, and the ECO's router judged
their kept wires anew beside the rails; ripping up routed nets round them in its third pass, it
reached a pin for which it found no access point.

The fix (``3f77bfd``): before the incremental route, the ECO takes the non-default rule off each
clock net that is still routed, so its kept wires are judged by the default rules (their shapes
and extraction do not change); a clock net that the ECO unroutes keeps its rule. The top's hold
ECO does the same. Run again from 20:13 (``build/logs_s11``)::

    Clock ECO: non-default rules taken off 315 routed clock nets
    [INFO DRT-0199]   Number of violations = 1958.     (first pass; 0 M1 and 27 M2 spacing)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:09:08, elapsed time = 00:13:35, memory = 20277.09 (MB)

The detailed route took 13 min 35 s, against 1 h 50 min for the ECO of ``build/branch_s9``,
whose first pass also carried 377 M1 spacing markers.

Sign-off of the routed base
---------------------------

``signoff run signoff/pimc_branch.toml -D branch_results=build/branch/results/asap7/pimc_branch/base
-j 4 --out build/signoff/pimc_branch_s10base``, with ``build/branch`` pointing at
``build/branch_s10``, started at 17:24. By 18:30, 25 checks had passed (among them clocks,
electrical, DRC, LVS, IR, routing, equivalence, gate-level simulation, bench and coverage) and
one had failed::

    FAIL  slack        33 of 36 items passed, 2558 s
      fail hold/func/FF: -0.001063 ns (at least 0), u_adaptation.cg_a_i[11]$_SDFF_PN0_/QN to
        u_adaptation.u_mac_array.read_hold[1][6]$_DFF_P_/SI; 1 of 15435 endpoints miss
      fail hold/shift/FF: -0.001063 ns, the same path
      fail setup/func/SS: -0.025024 ns (at least 0), in_div_ack$_SDFF_PP0_/QN to
        out_div_den[38]$_DFF_P_/D; 95 of 15435 endpoints miss, by 1.307 ns in all

The run ended at 18:33 (69 min)::

    SIGNOFF FAIL pimc_branch (not signed off): 27 passed; failed: slack, record; not applicable:
      frozen, antenna, rebuilt, levels, faults

Sign-off's setup figure matches the flow's finish report exactly. Mutants and the RTL check
pass. ``record`` fails because the figures moved from those recorded for the earlier ECO
(synthesis 60,889 to 62,365 cells, cell area 9,625.6 to 9,395.2 um2, power 56.09 to
53.98 mW, wire 401,800 to 381,630 um, setup -56.2 to -25.0 ps). This run was not recorded,
since the routed base is not the partition's final database: its ECO repairs both slack misses
on its own figures, and its sign-off with ``--record`` is the next run.

Sign-off of the ECO
-------------------

``signoff run signoff/pimc_branch.toml -j 4 --record`` on the ECO (``build/branch`` pointing at
``build/branch_s10``), at commit ``fdaac07`` with the flow of ``3f77bfd``. A first run from 20:45
reached slack with only one failure, the pending row for setup, under which nothing failed any
more::

    FAIL  slack        36 of 37 items passed, 2515 s
      fail pending/setup/func/SS: nothing fails under the pending row pimc_branch:slack:setup/func/SS: remove the row

It was stopped, the row was removed, and the full run started again at 21:41 and ended at
22:57 (76 min)::

    SIGNOFF PASS pimc_branch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the first ``SIGNOFF PASS`` of the partition. Its figures, recorded in
``runs/signoff.csv``:

========================== =========================================================
setup, func, SS            +3.8 ps (``b_i_high[5]`` to ``qi_high[26]`` in MAC cell 0);
                           +250.1 ps at TT, +331.9 ps at FF
hold, func and shift       +9.9 ps at FF (``stage_valid[12]`` to ``stage_valid[11]/SI``),
                           +26.6 ps at SS
clock skew                 54.8 ps (at most 80)
clock latency at SS        282.0 ps (223.7 ps at TT, 192.0 ps at FF)
port skew at SS            19.6 ps (at most 47.1), 0 of 320 port registers over
clock slew at TT           38.5 ps (at most 60)
data slew                  0 pins over; worst 278.1 ps at SS (at most 320)
IR drop                    0.366% on VSS, 0.353% on VDD (at most 0.4%)
power (TT, workload)       53.99 mW, 39.25 mW of it in the SRAMs (an estimate)
cells and area             62,365 at synthesis; cell area 9,397.2 um2
wire                       381,654 um
mutants                    93.3% of all (28 of 30 caught), 80% of control (16 of 20)
========================== =========================================================

DRC, LVS, equivalence, gate-level simulation, the bench, coverage and the RTL check pass. The
``levels`` check of ``pimc_top`` reads this run's verdict.
