Top sign-off and the project's own figures on the final databases
==================================================================

Every figure here comes from the databases of ``runs/14_partition_detailed_route.rst`` (the
partition, SRAMs off track) and ``runs/top_05_clock_tree.rst`` (the top, routed to its first
detailed pass), built by the flow of commit ``9e86ad8``. The flow changes made since
(``0631899`` to ``7357a45``) had not been run through the top when these runs were made.

Sign-off of the top
-------------------

``signoff run signoff/pimc_top.toml -j 4 --record``, every check, 3 h 30 min on a machine that
was routing the partition at the same time (mutants alone took 2 h 13 min):

.. code-block:: text

   SIGNOFF FAIL pimc_top (not signed off): 16 passed; failed: equiv, rtl, structure, crossings,
   macros, routing, drc, lvs, slack, clocks, electrical, constrained, levels; not applicable:
   frozen, antenna, rebuilt, faults, record

Passed: lock, design, bench (14 runs), coverage (98.7% of lines, 97.7% of branches), mutants
(90% and 95%), gatesim (22 runs), size, placement, grid, parasitics, corners, power
(432.2 mW, of which 425.7 mW in the partitions' views), IR (1.45%, 10.1 mV), exceptions,
sdc. The misses and their causes, each a row of ``signoff/pending``:

===================== ====================================================================
check                 finding and cause
===================== ====================================================================
structure             ``clone_1_u_clock_divider.u_axi_clock_mux.u_and_or.B1`` undriven:
                      setup repair after the tree copied the AXI clock mux's AND-OR cell
                      (the forwarded AXI clock is timed as data) and left the copy's scan
                      clock input unconnected. The copy drives all 124 ``clk_axi``
                      registers. Also the AXI address bits 1:0, the protection bits and the
                      responses' low bit, unused by the interface, since allowed.
equiv, rtl,           the same 124 registers: their clock differs from the synthesized
constrained,          netlist, no SDC clock reaches them, and 378 endpoints behind them are
crossings             unconstrained; ``s_axi_wready`` and ``s_axi_rresp[1]`` differ from the
                      RTL. The shift-mode reset entry of ``[[crossing]]`` matched nothing and
                      is removed; ``signoff run --only crossings`` on the new file leaves only the 124 registers.
macros                the top's database keeps the early partition abstract, whose bloated
                      obstructions stood 0.4 um inside the routed abstract's on 12 layers
routing, drc, lvs     first-pass routing: 6,753 router misses in sign-off's count, 3,481 DRC
                      hits of 20 rules, 455 shorts
slack                 setup -141.9 ps (func, SS, 107 endpoints, scalar divider); hold down to
                      -109.9 ps (func, FF, 1,373 endpoints); in shift -491.2 ps at the AXI
                      clock gate's enable and -88.7 ps on the forwarded ``s_axi_aclk``
clocks                port skew 138.5 ps against 47.1 ps at SS (295 of 792 port registers)
electrical            3,434 pins over the slew limit, up to 62.9 ns: ``scan_en`` drives its
                      3,330 scan enable pins straight from the port, because the top's flow
                      read the sign-off SDC, which holds ``scan_en`` at 0, so repair skipped
                      the net
levels                the partition's own run failed
===================== ====================================================================

Flow changes made for these findings (not yet run through the top): ``dont_touch`` on the
clock mux and the AXI clock gate, and a check in the tree stage that fails on any unconnected
cell input (``flow/top/cts_finish.tcl``, ``flow/common/cts_finish.tcl``); an abstract that
obstructs the whole outline on every occupied layer (``flow/branch/write_views.tcl``); and a
flow SDC that leaves ``scan_en`` free (``flow/top/flow.sdc``).

Routing of the top
------------------

Of the first pass's 9,972 misses, about 8,900 lie below y = 20 um, in the 18 um south strip
under the partitions that holds the top's logic and both rows of pins (the die's south edge and
the partitions' south edge), and about 900 in the north band. A trial continued the routing of
the same global route for further passes (``DETAILED_ROUTE_END_ITERATION = 6``, 6 threads,
work folder ``build/scratch/top_drt``): the first pass again gave 9,972, and the second stood at
8,321 at 30% when it was stopped to free the cores for the partition. The strip is the likely
limit; a taller strip is the next floorplan change to try.

Flat timing, clock report and clock-path slew
---------------------------------------------

``make flat-timing clock-report clock-slew FLAT_REPORTS=build/reports_s3``: one sta session a
mode and corner, both final netlists and SPEFs, every net annotated.

========== ====== ============================ ==============================
mode       corner setup WNS (endpoints)        hold WNS (endpoints)
========== ====== ============================ ==============================
func       slow   -141.9 ps (2,683)            -131.7 ps (924)
func       fast   met                          -110.0 ps (1,591)
shift      slow   -120.8 ps (1)                -491.2 ps (925)
shift      fast   met                          -398.0 ps (1,592)
========== ====== ============================ ==============================

The worst hold misses after the AXI clock gate are the port registers of the RX stations
(``rx_i[75]`` to ``u_rx_stations.port_i[75]``, -131.7 ps at slow), whose clock comes late
against the zero-hold input budget.

Clock report, ``clk_core``, latency midway between early and late arrival (ps):

========== ========= ================ ================ ===============
corner     scope     min / mean / max skew             limit
========== ========= ================ ================ ===============
slow       all       722 / 833 / 975  253.4            insertion 595
slow       top       727 / 866 / 975  248.1            skew 100
slow       u_branch1 722 / 761 / 826  104.5 (each)     skew 80
slow       u_branch4 855 / 894 / 959  104.5
fast       all       486 / 585 / 692  206.2
typ        all       572 / 673 / 787  214.7
========== ========= ================ ================ ===============

The partitions' means spread over 133 ps at slow (u_branch1 761 ps to u_branch4 894 ps), so
the top's trunk to the eight clock pins is not balanced. The 124 ``clk_axi`` registers are
reached by no clock (the copied mux), and ``s_axi_aclk`` comes 1,264.7 ps after ``clk`` at
slow against 714 ps. Tables per pin: ``build/reports_s3/clocks/clocks_CORNER.csv``.

Clock-path slew, every pin of every tree against the SDC's 75 ps: 765 pins over at slow, 313 at
typical, 220 at fast. At slow, 70 are in the top (worst 449.7 ps at
``clkbuf_1_1_1_clock_pin_buffered/A``, a trunk wire to the partitions; 180.0 ps on ``clk_axi``
at ``wire1704/A``) and 87 in each partition (worst 206.0 ps at ``clkbuf_0__057193_/A``, the
root of a gated branch). Sign-off's own clock slew check reads register clock pins only and
found 9 over in the partition; the script reads every pin of the tree.

Utilization, hold buffers and SLVT share
----------------------------------------

``make figures``: all three pass.

.. code-block:: text

   partition 6_final: 76228 cells of 9376.8 um2, 67728 fillers left out, utilization 63.42%
   widest channel 7.992 um is at most 12.0 um
   partition: hold buffers 5.23% of cell area; top: 6.65%; chip: 5.27%, under 10%
   partition: SLVT 18.71% of 73395 cells; top: 10.79% of 15819; chip: 18.50% of 602979, at most 35%

Four-state check
----------------

``make xcheck`` on both final netlists fails: reads of branch 0's ``CTRL`` (0x400) and branch
7's ``DIAG_LOAD`` (0xb04) answer OKAY with unknown data. No control output is unknown in the
400 idle cycles. With the top's final netlist and the partition's synthesized netlist the run
still fails (0xb04 and 0x70c answer with unknown upper bits), while both synthesized netlists
passed in ``runs/07_xcheck.rst``, so the top's final netlist takes part in the fault. Not
diagnosed yet; the copied clock mux is the first suspect, and the partition's own ``rtl``
check, which finds its ``reg_rdata`` registers' next states different from the RTL, the
second.

Scan shift simulation
---------------------

The partition's final netlist first failed: chain 1 lost 122 of 257 bits. With zero delay a
flop behind more clock buffers took its neighbour's new value on the same edge. The harness
now gives the kit's flop and latch outputs one time unit of delay, in a run-time copy of the
models (``tb/scan/scan_sim.py``), and the partition passes:

.. code-block:: text

   scan_in[1] -> scan_out[1]: 1815 flops,     inverting, 257 bits, 0 mismatches
   SCAN PASS: 4 chains, 1027 bits compared

The same harness on a copy of the netlist with the SE pin of ``in_tx_own_q[14]`` (chain 1)
tied low fails: ``SCAN FAIL: 124 of 1027 bits differ``. The top's first run stopped at the
build, since both netlists' copies took the same file name; the copies are now numbered.

The top's run (36 chains, both final netlists, 1 h 45 min) then shifted 2,072 cycles: 35 chains
pass, and chain 35, which holds the ``clk_axi`` registers, reads unknown on every bit:

.. code-block:: text

   scan_in[35] -> scan_out[35]: 806 flops, not inverting, 1266 bits, 1266 mismatches
   SCAN FAIL: 1266 of 13281 bits differ

In shift ``test_mode`` selects the mux's scan clock input, which the copy of the mux left
unconnected, so those registers are clocked by an unknown value. The harness finds the same
fault as sign-off's structure and equivalence checks.

Check of the top's flow fixes
-----------------------------

The committed top flow was run in a scratch work folder (``build/scratch/top_fix``) on the same
partition views, through synthesis, placement, scan and the tree stage (``make grt-top
TOP_WORK=build/scratch/top_fix ...`` with the partition's view stamp given as old). It showed:

- ``scan_en`` now drives one buffer from its port after placement (3,330 pins before).
- ``Clock tree: 3 clock mux and gate cells kept from repair``; setup repair resized 38 cells
  and copied none.
- The tree stage then stopped in detailed placement after hold repair (1,442 buffers, as
  before): ``DPL-0036``, ten cells unplaced. Seven of them are inverters in the 7 um band north
  of the partitions around x = 468 um, with no fence; the new ``scan_en`` buffers take room
  that the band no longer has. The top's flow therefore stops at its tree stage until the bands
  above and below the partitions grow, which is the floorplan change that the routing misses
  already call for.

Two more scratch runs of the tree stage followed (work folder ``build/scratch/top_tall``, die
and core given on the command line 5.4 um taller, ``DIE_AREA = 0 0 580.770 286.47``, so that
the north band is 12.8 um; this outline is not committed):

- With the taller die, detailed placement after hold repair succeeded (1,262 hold buffers),
  and the stage's new check stopped it: ``[ERROR FLW-0523] 1 unconnected cell inputs after
  repair: clone_1_u_clock_divider.u_axi_clock_mux.u_and_or/B1``. The copy is therefore made
  before the repair hooks, with the mux not yet ``dont_touch``. Marking it ``dont_touch`` ahead
  of the tree stage showed where: ``[ERROR ODB-0370] Attempt to disconnect term B1 of
  dont_touch instance u_clock_divider.u_axi_clock_mux.u_and_or``, raised by the platform flow's
  first step after the PRE hook, ``repair_clock_inverters``, which copies clock cells that
  drive registers next to their loads.
- ``flow/top/cts_prepare.tcl`` now puts a buffer (``clk_axi_root_buffer``) behind the mux
  before that step, so that the mux drives no register. The tree stage then moved 53 loads
  behind it, built ``clk_axi_root`` and ``clk_axi_root_regs``, made no copy, and stopped in hold
  repair: the worst hold endpoint read -1,817.2 ps at the output ``s_axi_arready`` (the
  forwarded clock's latency in a session with both corners), and ``insert_buffer`` failed
  (``[ERROR RSZ-3009] insert_buffer failed on drvr_pin '_08279_/Y'``). The committed top flow
  stops there; the AXI outputs' hold against the forwarded clock is the next item.

Idle to full-load power
-----------------------

``make power-ratio`` first read no register and no SRAM from the final netlists, whose
instances carry their first pin on the instance's line, and went on with ports only. The
netlist reader now takes that form and fails on a netlist with no register or port
(``POWER RATIO FAIL: /tmp/noregs.v: 0 registers and 2 port bits read``). On the final
databases, with their SPEF, activity from the RTL bench's ``workload`` and ``idle`` windows:

.. code-block:: text

   standard-cell power at SS, 0.63 V, 100 C (estimate, SRAM macros excluded)
   workload    internal mW switching mW   leakage mW     total mW
   full            192.545       94.874       12.247      299.667
   idle              4.037        1.036       16.429       21.501
   annotated register outputs: branch 93.2%, top 99.8%
   POWER RATIO PASS: idle 21.501 mW / full load 299.667 mW = 7.2% (limit 18%), run time 567 s

Leakage reads higher idle than at full load, probably because OpenSTA weighs each cell's state-dependent
leakage by the simulated state probabilities, which differ between the windows (not checked).

Hand-off set
------------

``make handoff`` with the routed databases above (the stamp of the final top stage given as
old, ``-o``, so that the flow changes made since did not rebuild the top) wrote the top and
flat GDS, the top-only GDS with eight empty ``pimc_branch`` cells, both netlists, SPEF and SDC,
and the partition's GDS, LEF and three Liberty views. ``flow/handoff/top_gds.py`` fails on a
GDS without the top cell (``FAIL: cell pimc_top not in ...``) and on a partition name that the
top does not place (``FAIL: pimc_top places no fakeregfile_64x64``).
