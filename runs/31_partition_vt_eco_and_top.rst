Partition Vt ECO, sign-off and the top on the repaired RTL
==========================================================

Why
---

Run 30 laid the partition out from synthesis on the RTL at ``6ebaff9`` (the unsound blocks
and the CG engine paths; ``34e015b`` adds only a proof). Its clock ECO (``make eco-branch``,
hold margin 10 ps, sizing for setup on the estimate) ended with these lines in the flow's
final report::

    tns max -2.89
    wns max -2.53
    worst slack max -2.53

and the partition's sign-off on it gave ``SIGNOFF FAIL pimc_branch (not signed off): 27
passed; failed: slack`` (setup -2.527 ps at SS, hold +1.747 ps at FF). The ECO's own log read
+31.6 ps before its clock changes, -49.3 ps after them, and +5.1 ps after its sizing, on the
placement estimate of the nets that it then routes again. The reroute of 8,918 nets (the
changed nets and the signal nets beside each new cell) took the worst path back below zero.

Diagnosis
---------

The worst path after the ECO runs from ``u_basis_generator.power_select[0]`` to
``u_basis_generator.product_high[0][22]`` (1,152.8 ps of arrival against 1,151.3 ps required):
a launch at 316.7 ps behind the register tree's leaf and a capture at 259.6 ps behind a clock
gate. Two of its cells are RVT (``AO21x1_ASAP7_75t_R``, 35 ps each, where the SLVT cell of the
same drive takes about 23 ps), and the capturing flop is RVT as well. A trial with the ECO's
sizing margin at 5 ps (scratch build ``eco_m5``, 8 threads) read +5.13 ps on the estimate and
-1.53 ps routed, on the same path: a margin on the estimate does not survive the reroute.

A swap to another threshold voltage of the same cell keeps its outline and pin shapes, so the
wires, the fill and the extraction stay valid and nothing needs to be routed again.

Fix
---

``flow/common/vt_eco.tcl`` runs after the clock ECO (``make vt-eco-branch``, stamp of its own,
and the partition's views now follow it). On the clock ECO's routed database and extraction,
it finds the paths within 2 ps of setup at SS, picks on each path the slowest cell that has a
faster threshold voltage of the same outline and pin shapes (checked for every swap), swaps it,
and keeps the swap only if hold stays at 5 ps or above or gets no worse. It repeats until no
path is within the margin, and ends with an error if setup or hold is negative. The result is
finished and streamed again in the same flow variant.

On the clock ECO of ``build/branch``::

    Vt ECO before: setup -2.53 ps, hold 1.75 ps
    Vt ECO pass 1: 8 paths within 2.0 ps, 6 swaps, setup -1.69 ps
    Vt ECO pass 2: 2 paths within 2.0 ps, 2 swaps, setup -1.45 ps
    Vt ECO pass 3: 1 paths within 2.0 ps, 1 swaps, setup 2.36 ps
    Vt ECO after: 9 swaps, setup 2.36 ps, hold 1.75 ps

Nine cells changed to SLVT: five RVT logic cells, one LVT XNOR and three LVT buffers. The
flow's final report then reads ``worst slack max 2.36`` and ``hold violation count 0``.

Result
------

``signoff run signoff/pimc_branch.toml -j 4 --record`` on that database::

    PASS  slack        36 of 36 items passed, 1640 s
    SIGNOFF PASS pimc_branch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================== ================== ==================
figure (sign-off)                      clock ECO alone    with the Vt ECO
====================================== ================== ==================
setup, func SS                         -2.527 ps          +2.358 ps
hold, func FF                          +1.747 ps          +1.747 ps
cell area                              9,385.3 um2        9,385.3 um2
power                                  54.6435 mW         54.6439 mW
====================================== ================== ==================

The worst setup path is now ``u_pim_fir.a_q[12]`` to ``u_pim_fir.iq_high[25]``, and the worst
hold path, at +1.7 ps at FF, runs inside one MAC cell (``b_i_high[0]`` to ``qi_high[0]``).
Both ends of that hold path sit under the partition's own tree, so flat timing sees the same
common clock path; it leaves about 1 ps of the margin that earlier flat runs lost against the
partition alone (+5.7 ps alone, +4.7 ps flat in run top 16).

Floorplan check
---------------

CI on ``55b7ea1`` failed in ``partition-flow`` on one item of ``flow/check_floorplan.py``::

    FAIL  floorplan utilization 57.1% within 51% to 57%

That figure counted the SRAMs as cells over the whole core. The specification's starting
utilization, which ``flow/report/utilization.py`` reports for the target table, counts the
standard cells over the core that the SRAMs and their halos leave: 54.30% on this floorplan
(8,026.5 um2 of cells over 14,781.2 um2). The check now measures that figure and prints the
other beside it (57.1% at the start, 60.7% placed). Given the repaired placement as the
floorplan, it reads 58.32% and fails.

Top on the new partition views
------------------------------

``make top-final`` built the partition's early views from its tree stage, synthesized the top
on them (10,786 instances), placed it, and ran the tree stage, routing, finishing and the hold
ECO on the routed partition's views (8 threads). The tree stage ended at +0.45 ps of setup
and +0.40 ps of hold on its estimate, global routing with no overflow (11.87% of the resources
used) and +1.82 ps of setup, detailed routing with 0 violations in 64 minutes, and the routed
base at -28.85 ps of setup (TNS -219.7 ps) in the flow's final report. The hold ECO's passes
(clock, slew, setup, func and shift at SS and FF, recovery) then read +12.05 ps of setup at SS
and 5.0 ps of hold or more at every endpoint, added 416 hold cells in func at FF and 79 in
shift at FF, and its route ended with 0 violations. The flow's final report reads
``worst slack max 12.55``; its hold line (-1.73 ps at FF, ``u_tx_distribution.port_i[72]`` to
``partner_i[88]``) comes from reading one extraction for both corners, as on earlier tops.

Flat timing of the two netlists (``make flat-timing``) read the same on the first hold ECO and
on the hold ECO run again with the stream outputs' margin described below::

    func   slow   setup and hold    PASS
    func   fast   hold         -8.5        -21.5          8
    shift  slow                     PASS

The eight misses are all top registers to top ports: ``cancel_valid[0]`` (-8.5 ps),
``cancel_i[91]`` (-6.7 ps) and six more cancel outputs within 2 ps. The constraints count the
stream outputs' budgets from the register nearest the mean clock arrival of all registers. In
the top alone that is a top register (``u_rx_stations.port_i[26]``, 304.5 ps at FF flat); flat,
the partitions' 60,112 clock pins move the mean, and the register is
``u_branch7/u_pim_fir.sum_im[18]`` at 339.5 ps. The cancel registers are clocked at 278.1 ps,
so an output that the top alone reads at +26.5 ps reads -8.5 ps flat: a gap of 35 ps. The
20 ps of extra hold margin at the stream outputs (commit ``6785347``, with which the hold ECO
ran again and which the top's sign-off below judged) was sized on the belief
that the passes had left those outputs at 5 ps; they had left them at 26.5 ps, so the hold ECO
above added nothing there and flat timing read the same -8.5 ps.

Flat clock report (``make clock-report``) on the same pair::

    clk_core    all          clock      63211   461.2   519.8   576.3  115.1    595   PASS
    all         all          hierarchy  63335   461.2   519.9   576.3  115.1    100   FAIL   (SS)
    all         all          hierarchy  63335   297.2   363.5   413.2  116.0    100   FAIL   (FF)

Every clock pin is within its insertion limit (576.3 ps at most at SS against 595 ps), and each
partition's skew is 60.3 ps against 80 ps, but the skew across the hierarchy misses by 15 ps.
The earliest pins are the north strip's (``u_cancel_stations`` and the ``cancel_*`` registers,
158 of them under 480 ps at SS), the latest the partitions' (576.3 ps in ``u_branch5``). Against
run top 16 the partitions' own spread grew from 49.1 to 60.3 ps with their clock ECO, whose
plan spreads the groups over up to 60 ps, and their latest pin from 553.9 to 576.3 ps, while
the north strip's tree is the same LVT chain. Both misses have one cause: the north strip is
clocked early against the partitions. The repair is a slower threshold voltage mix on the
north strip's tree (the hold ECO's clock pass, which sets it), so that its registers sit inside
the partitions' spread; that takes the cancel registers later as well, and needs the hold ECO,
flat timing and the top's sign-off again.

Top sign-off and the project's figures
--------------------------------------

``signoff run signoff/pimc_top.toml -j 6 --record`` on the hold ECO of commit ``6785347``::

    SIGNOFF PASS pimc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +12.5 ps at SS (``u_scalar_divider``), hold +7.9 ps at SS and +0.4 ps at FF in func and
shift (``u_tx_distribution.port_i[72]`` to ``partner_i[88]``), output hold +26.1 ps at FF on
``cancel_valid[0]`` against the top alone's reference, clk_core port skew 37.4 ps at SS against
47.1 ps, IR 1.12% on VDD and 1.04% on VSS, coverage 99.10% and 98.17%, mutants 26 of 30 and
18 of 20. Flat and project figures on the same pair:

================================== ======================================================
check                              result
================================== ======================================================
flat timing, func and shift at SS  PASS
flat timing, func at FF            FAIL, hold -8.5 ps (TNS -21.5 ps, 8 cancel outputs)
flat timing, shift at FF           FAIL, hold -8.3 ps (TNS -19.7 ps, the same outputs)
clock report, insertion            PASS, 576.3 ps at most at SS against 595 ps
clock report, partition skew       PASS, 60.3 ps against 80 ps
clock report, hierarchy skew       FAIL, 115.1 ps at SS, 116.0 ps at FF against 100 ps
clock slew                         FAIL, 18 pins at SS, 2 at TT, 1 at FF (125, 57, 49 before)
utilization, channels              PASS, 54.30% at the start, channels 7.992 um
hold buffers                       PASS, partition 2.22%, top 6.88%, chip 2.37%
SLVT share                         PASS, partition 23.5%, top 12.3%, chip 23.1%
idle power ratio                   PASS, 10.6% (28.139 of 264.456 mW), an estimate
four-state reset check             PASS, 1,424 half-cycle checks
scan shift simulation              PASS, partition 4 chains and 1,024 bits; top 36 chains
                                   and 13,497 bits
================================== ======================================================

The slew misses are now the top's two trunk repeaters (105.8 and 79.1 ps at SS, on the long
trunk net ahead of ``clock_trunk_repeat1``) and two leaf buffers in each partition at 75.8 and
76.5 ps. CI passes on a fresh clone of ``74b292f`` (11 of 11, 1,461 s).

Trial: 40 ps at the stream outputs
----------------------------------

With the flat gap measured (35 ps), the hold ECO ran again with 40 ps of extra margin at the
stream outputs, in a scratch flow variant (``hold40`` of ``build/top``, the recipe that make
gives for that setting, 8 threads). Its passes added 540 hold cells in func at FF against 416,
setup stayed at +12.05 ps on the estimate, and flat func timing at FF on it reads::

    func   fast   setup       266.0          0.0          0
    func   fast   hold          0.2          0.0          0

The worst hold endpoint is now ``u_tx_distribution.port_i[72]`` to ``partner_i[88]`` (+0.2 ps),
the path that sign-off reads at +0.4 ps in the top alone; the cancel outputs no longer lead.
Flat func timing at SS on it passes as well. Its sign-off
(``signoff run signoff/pimc_top.toml -D top_results=build/top/results/asap7/pimc_top/hold40``)
failed its slack check::

    FAIL  slack        29 of 30 items passed, 130 s
        fail hold/shift/FF: -4e-05 ns (at least 0), branch_enable_register[0]$_SDFFE_PP1P_/QN
        to u_register_bus.enable_next[16]$_DFF_P_/D; 1 of 7800 endpoints miss

a register block path, which the signed-off build meets (its worst hold in shift at FF is
+0.4 ps, on another path). Why the trial moved it was not examined. The sign-off was stopped
there. The flow keeps the signed-off
20 ps, since a 40 ps build is not signed off. The next layout of the top takes the north
strip's clock later (the skew above), which moves the cancel registers later as well, and is
then judged on flat hold at the cancel outputs before any output margin is raised. The skew
across the hierarchy is not changed by data-path buffers and stays open, with the clock-slew
items.
