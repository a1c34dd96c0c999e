Routed top: detailed routing, finish, sign-off and a clock ECO
==============================================================

Why
---

The top of ``runs/top_07_tree_stage.rst`` (flow of commit ``cddf9a6``, on the routed partition
views) had global routing without overflow but no detailed route, GDS or sign-off run. With
global-route parasitics its hold failed on the paths from the partitions into the top
(-95.5 ps on 354 endpoints). This record takes that database to GDS, runs the whole sign-off
command on it, reads what the extracted parasitics say about the top's clock, and corrects the
top's clock groups by an ECO on the routed database.

Detailed routing
----------------

``make final-top NUM_CORES=14`` on the committed flow (its stages unchanged since ``cddf9a6``),
from the global-route database. Detailed routing ran its 24 passes and ended with 3 violations:

======== =========== ========== ======== =========== ==========
pass     violations  time       pass     violations  time
======== =========== ========== ======== =========== ==========
0        13,612      20 min     8        60          10 min
1        3,785       28 min     9        50          6 min
2        3,063       16 min     10       34          5 min
3        652         17 min     11       34          5 min
4        248         11 min     12       10          29 min
5        189         10 min     13-16    6, 6, 6, 4  1-8 min
6        117         8 min      17-20    4           1-5 min
7        85          7 min      21-23    3           1 min
======== =========== ========== ======== =========== ==========

The three that stay are M3 shorts of signal nets with the VSS and VDD rails at
(477.1, 11.3), (477.4, 11.3) and (480.0, 11.6) um, in the south strip under partition 6,
where the last 60 violations of passes 8 to 12 also sat (x 470 to 490 um, y 5 to 15 um). The
finish and the GDS merge then ran without error (3 h 36 min for the whole ``make``).

The flow's final report (two corners, the flow's SDC, extracted parasitics):

============================== ==================
setup WNS / TNS (SS)           -154.3 ps / -11.7 ns, 153 endpoints
hold WNS / TNS (FF)            -47.9 ps / -1.36 ns, 76 endpoints
standard cells                 43,277 (3,633 um2), 12,928 of them timing-repair buffers
============================== ==================

The routed clock
----------------

The top's clock groups (each clock gate with the flops below it, or each leaf buffer of the
free tree, 123 groups and 3,099 flops of ``clk_core``) were measured on ``6_final.spef`` with one
corner a session and nominal arrivals (``flow/top/eco_clock.tcl`` in its measuring mode; the
partitions' flop mean is each clock pin's arrival plus the middle of the view's clock tree
paths). Group means, weighted by their flops:

========== ============================= ============================ ====================
corner     partitions' flop mean         top flops p10 / p50 / p90    top groups min / max
========== ============================= ============================ ====================
SS         614.6 ps                      625.9 / 652.8 / 671.3 ps     584.2 / 708.6 ps
FF         417.4 ps                      457.0 / 470.8 / 480.4 ps     430.5 / 524.9 ps
========== ============================= ============================ ====================

The flat clock report of the whole chip (``make clock-report``, SS, both final netlists and
SPEFs) reads the partitions' flops at 596.8 to 625.5 ps mean by partition (613.4 ps over all
eight, so the trunk leaves them 29 ps apart) and the top's 3,100 ``clk_core`` pins at 640.4 ps
mean and 701.4 ps at most; the ``clk_axi`` registers at 579.3 to 614.3 ps and ``s_axi_aclk`` at
610.5 ps. Routed, the top's own tree is 27 ps (flat) to 35 ps (group measure) later than the
partitions' flops at SS, 53 ps at FF, and its groups spread over 124 ps at SS, which the tree
stage had balanced on placement parasitics.
The clock wires do not lie where the tree stage's estimate puts them. A probe of the base
``6_final.odb`` (decoding each of the 1,097 clock nets' wires; kept outside the flow) found
15,211 um of clock wire: M2 3,133 um, M3 2,302 um, M4 5,465 um, M5 3,058 um, M6 1,240 um and
M7 14 um, with 18,115 vias. So 72% of it runs below M5, although the flow means its clock wires
for M5 and up and the tree stage estimates every clock wire at M5's 19 ohm/um; M2 and M3 have
46 and 36 ohm/um. ``clock_top_tree`` (311 um) runs 141 um on M3, and
``clknet_1_1_0_clock_pin_buffered`` (319 um) 126 um on M3 and 23 um on M2.

The long BUFx12 stages of the top's tree are wire-bound at ASAP7's M5 to M7 resistance: the net
from ``clkbuf_1_1_0_clock_pin_buffered`` (40 fF) has 98 ps of wire delay and a 325 ps slew at
its load even at FF (the flow's final report). The worst setup path (-154.3 ps, ``u_scalar_divider.selected[0]`` to
``half_den[49]``) is launched at 741.3 ps and captured at 611.2 ps, with three hold buffers of
the tree stage on it. The worst hold paths run from the partitions into the top, and from the
``clk_axi`` registers (about 360 ps at FF) into scan inputs of ``clk_core`` registers.

Full sign-off run
-----------------

``signoff run signoff/pimc_top.toml -j 10 --record`` on the finished base database, every check,
started beside the clock ECO, the project's own figures and CI (1 h 28 min):

The verdict: SIGNOFF FAIL, 15 passed; failed: equiv, rtl, structure, crossings, macros, ir,
drc, slack, clocks, constrained; open: routing, lvs, electrical, levels; not applicable:
frozen (and rebuilt, antenna, faults, record).

=============== ======== ========================================================
check           result   what failed
=============== ======== ========================================================
lock, size      pass
design, bench   pass
coverage        pass
mutants         pass     (2,202 s)
gatesim         pass
placement, grid pass
power           pass     439.6 mW (sign-off's default activity)
parasitics      pass
corners, sdc    pass
exceptions      pass
goals           pass
structure       fail     only the three removed pending rows
crossings       fail     only the removed pending row
equiv           fail     only the removed pending row
rtl             fail     only the removed pending row
constrained     fail     only the removed pending row
macros          fail     only the removed pending row
drc             fail     only the removed pending row; the deck passes on 343 of
                         the die's 1,711 windows (5,248 s)
routing         open     3 M3 shorts
lvs             open     the same shorts
slack           fail     setup, hold, output hold in shift
clocks          fail     port skew 63.9 ps, one clock pin slew at TT
electrical      open     173 pins over the slew limit at SS
ir              fail     VSS 2.54%
levels          open     the partition's run failed
=============== ======== ========================================================


Nine pending rows of ``runs/top_06_signoff.rst`` found nothing under them and were removed:
the copied clock mux (structure, equiv, rtl, constrained, crossings), the unread and
constant AXI bits now under ``[[allow]]``, the early abstract (macros) and the forwarded
clock's output setup in shift. The checks that fail:

- routing and lvs: the 3 M3 shorts above.
- slack: setup -154.3 ps at SS on 153 endpoints (the divider path above); hold -128.7 ps at FF in
  func on 225 endpoints and -200.0 ps in shift on 267, worst from the ``clk_axi`` register
  ``access_wdata[15]`` into the scan input of ``pair_wdata[110]`` (the flow's SDC leaves
  ``clk_axi`` hold to sign-off, so no flow stage repaired these); output hold in shift from
  ``clk`` to the forwarded ``s_axi_aclk``, -209.8 ps at SS on 29 of 340 endpoints. In shift the
  scan clock reaches ``s_axi_aclk`` through the AXI clock mux's test input, tapped on the trim
  chain at 93 ps, and leaves the die at 389.6 ps, while the shift SDC's minimum output delay of
  0 is taken from the mean arrival of the top's flops (599.4 ps). Delaying the test tap alone
  would move the AXI registers in shift too; delaying the output would move the forwarded clock
  in func. Neither is done yet.
- clocks: port skew 63.9 ps against 47.1 ps at SS (4 of 792 port registers; the old top had
  138.5 ps on 295), and one clock pin slew of 73.7 ps against 60 ps at TT (``axi_reset``).
- electrical: 173 pins over the 320 ps slew limit at SS. The worst is the ``test_mode`` net into
  the AXI clock mux (839 ps), which the flow's SDC holds by case analysis so that repair skips
  it; the rest are data nets into the partner and own registers (up to 402 ps), loaded more
  by detailed routing than global routing estimated, and three nets of the top's tree.
- ir: VSS 2.54% against 2.1% (17.8 mV) at ``clkbuf_1_1_0_clock_pin_buffered``, a BUFx12 of the
  top's tree in the channel between partitions 3 and 4 that drives the 40 fF net above; VDD
  passes. The old top read 1.45%.
- levels: the partition's own run failed (``runs/17_partition_signoff.rst``).

The project's own figures
-------------------------

On the base database, beside the sign-off run. Flat timing (``make flat-timing``: both final
netlists and SPEFs, one mode and corner a session):

====== ====== ====== ========== ============ ==========
mode   corner check  WNS (ps)   TNS (ps)     endpoints
====== ====== ====== ========== ============ ==========
func   slow   setup  -154.3     -67,212.8    2,240
func   slow   hold   -14.2      -43.3        4
func   fast   setup  208.7      0            0
func   fast   hold   -128.7     -25,529.7    720
shift  slow   setup  1,150.9    0            0
shift  slow   hold   -192.4     -10,866.1    122
shift  fast   setup  1,105.3    0            0
shift  fast   hold   -200.0     -34,614.7    747
====== ====== ====== ========== ============ ==========

The ten worst hold endpoints at FF in func all run from ``clk_axi`` registers
(``access_wdata``, ``access_address``, ``u_register_file.scratch``) into scan inputs of
``clk_core`` registers, -116.8 to -128.7 ps.

Clock report (``make clock-report``, flat): at SS the partitions' flops at 596.8 to 625.5 ps
mean by partition, skew 89.4 ps inside each (81.1 ps at FF), the top's ``clk_core`` pins at
640.4 ps mean and 701.4 ps at most, ``clk_axi`` 579.3 to 614.3 ps. Its skew across the
hierarchy, 594.8 ps at SS, is set by the divider flop at 106.6 ps, which is tapped early on
purpose and clocks only the AXI clock's generation; the report does not leave it out.

``make figures``: utilization passes (partition 52.15% at floorplan, 66.0% routed; channels
7.992 um); hold buffers fail at the top (11,074 cells, 26.05% of its cell area; partition
8.79%, chip 9.45%); SLVT share passes (partition 17.5%, top 7.4%, chip 17.1%).

``make xcheck`` on the new final netlists passes (1,424 half-cycle checks, 0 failures).
``make power-ratio`` passes: idle 24.2 mW against full load 309.8 mW at SS, 7.8% (limit 18%, an
estimate; 23.2% of the top's cell outputs took no activity from simulation or propagation).
``make clock-slew`` fails in func at SS: 769 clock pins over the SDC's 75 ps clock-path limit,
worst 444.0 ps at ``clkbuf_1_0_1_clock_pin_buffered_regs/A``, on the top's long tree nets (370
pins at FF, 440 at TT); its shift sessions were still running when this record was written.
``make scan-sim-top`` passes on the top's and the partition's final netlists: 36 chains,
2,072 shift cycles, 13,281 bits compared, 0 mismatches. ``make
handoff`` rebuilt the hand-off set from the base databases.

Clock ECO on the routed top
---------------------------

``make eco-top`` (``flow/top/eco_clock.tcl``, ``flow/top/eco_plan.py``) works on the routed
base database and writes a flow variant of its own (``build/top/results/asap7/pimc_top/eco``):

1. It measures the groups at SS and at FF, each corner in a session of its own, on the base
   ``6_final.spef``, with the SDC's derates unset. A first plan measured with the derates read
   the top 55 ps late at SS where the flat clock report read 27 ps (the top's late arrivals grow
   by 5%, while the partition mean takes half of its tree early); its run was stopped before
   its detailed route ended, and the nominal measurement reads 35 ps.
2. The plan takes out the three-buffer trim chain ahead of the top's tree (66.8 ps at SS,
   41.5 ps at FF; the divider flop and the test clock tapped on it move up with the tree) and
   gives each group the whole number of BUFx12 stages nearest to the mean of what the two
   corners ask for, never more chain buffers than the group has.
3. The edits are applied with every other cell locked, fillers taken out and put back, the
   changed clock nets unrouted, and global and detailed routing run again for them.

Measured before and predicted after (group means, weighted by flops, nominal arrivals):

========== ========= ================================= =================================
corner     target    before: mean, min-max             plan: mean, min-max
========== ========= ================================= =================================
SS         614.6 ps  649.7 ps, 584.2-708.6 ps          591.6 ps, 571.9-609.3 ps
FF         417.4 ps  470.5 ps, 430.5-524.9 ps          434.6 ps, 422.3-449.6 ps
========== ========= ================================= =================================

The plan moves 77 of 123 groups: 35 chain buffers out, 73 in. The two corners cannot both be
centred, because the top's tree is wire-bound and the partitions' trees are cell-bound: the
plan leaves the top 23 ps early at SS and 17 ps late at FF. It does not touch the hold of the
``clk_axi`` paths into ``clk_core`` scan inputs, which moves with the trim chain on both sides.

The ECO's run (``make eco-top NUM_CORES=4``, beside the sign-off run and CI) applied the plan
(38 buffers out with the trim chain, 73 in, 72 clock nets unrouted) and started detailed
routing on the whole top: its first pass took 50 minutes and left 896 violations, and its
second pass was at 741 violations at 60% when this record was written. The router revisits
the whole die after an edit, and the new buffers sit in crowded rows (one moved 21.8 um to
legalise), so an ECO of this size costs about as much as a new route; its result, if the run
ends, is judged with ``signoff run signoff/pimc_top.toml -D
top_results=build/top/results/asap7/pimc_top/eco``.

A draft of the next repair, kept outside the flow, was tried once on the base database: in a
fast-corner session with the sign-off SDC and hold cut on every path that ``clk_core``
launches, ``repair_timing -hold`` found 115 endpoints on ``clk_axi`` paths, inserted 68
buffers and stopped at -89.0 ps (RSZ-0066); its unrouting step found no wire to take off the
split nets, and detailed routing stood at 1,825 violations at 60% of its first pass, so it was
stopped. That draft is not a result.

Open after this record
----------------------

- The clock wires of both levels: the flow sets ``MIN_CLK_ROUTING_LAYER = M5`` only in the
  tree-stage settings (``flow/*/layout.mk``), but ORFS applies the clock layer range once, when
  the floorplan stage sources the platform's ``fastroute.tcl`` (whose default is M4). The same
  probe on the partition's routed database found 14,070 of its 20,068 um of clock wire (70%) on
  M2 to M4. The top's global-route database stores M4 to M7 as its clock layers (read back with
  ``getMinLayerForClock``), so the flow's M5 never reached it; and the 5,435 um on M2 and M3 lie
  below even that M4, so the routers do not hold the range either.
  A trial on the top's tree-stage database (SS, nominal, kept outside the flow) does not show
  that the layer range alone helps: the top's flops read 539.7 / 568.4 / 592.2 ps (p10 / p50 /
  p90) with placement estimates, 741.4 / 773.8 / 802.9 ps after global routing with M4 to M7
  and 796.3 / 824.1 / 860.4 ps with M5 to M7, while the routed and extracted database reads a
  median of 652.8 ps. Both estimates miss the extracted tree, by -85 and +120 ps; the tree stage
  needs an estimate that matches extraction before the layers are judged.
- The top's tree: build it with shorter stages or wider wires on M5 to M7 and balance it on
  parasitics that match the route, so that hold is not repaired against a tree that moves.
  That is cheaper than an ECO of the routed top and should also remove most of the tree
  stage's 11,074 hold buffers.
- The ``clk_axi`` paths into ``clk_core`` scan inputs need hold repair in a session without
  the two-corner generated-clock artifact.
- ``test_mode`` needs a buffer tree that the flow inserts itself (repair skips a net held by
  case analysis); data slew after detailed routing; the channel clock buffer's VSS drop; the
  forwarded clock's output hold in shift.
