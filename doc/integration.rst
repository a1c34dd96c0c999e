Branch partition integration notes
==================================

The branch partition ``pimc_branch`` is hardened once and placed eight times in one row
along the north side of ``pimc_top``, all in R0. Each copy takes its TX and RX streams, its
gated clock, its reset and the register and divider buses on its south edge, and sends the
cancelled samples out on its north edge. Every partition input and output is registered at
the partition edge, so you close each port against a budget rather than against the logic
behind it.

Partition abstract
------------------

The abstract ``pimc_branch.lef`` is a ``CLASS BLOCK`` macro of 64.152 x 255.69 um with its
origin at the lower left corner. It obstructs M1 to M6 and the threshold-voltage layers over
the whole outline. Signals inside the partition route on M2 to M6, so you can cross a
partition on M7 only, which runs north to south. M8 and M9 carry power.

======================= ================= =================================================
dimension               value             derivation
======================= ================= =================================================
width                   64.152 um         1,188 sites of 0.054 um
core width              63.288 um         1,172 sites, with a margin of 8 sites on each side
height                  255.69 um         core plus a margin of two rows at each end
core height             254.61 um         943 rows of 0.27 um
core area               16,114 um2        core width times core height
======================= ================= =================================================

The outline was sized from the synthesized netlist at the starting utilization of 54%,
SRAMs counted, and is frozen with the RTL. The final netlist has 62,365 cells at synthesis
and 9,397.2 um2 of cell area (``runs/25_partition_rebuild_on_logic_fix.rst``).

Pins
~~~~

Signal pins are on M5 on the south and north edges, 24 nm wide and 84 nm deep, two M5
tracks (0.096 um) apart within each interface. The clock pin is on M3, 18 nm wide and 0.2 um
deep, on the M3 track nearest the centre of the south edge. The floorplan gives each south
interface one span of its half of the south edge, in bit order and in proportion to its pin
count, and the pin placer puts its pins inside that span. The table gives the first and last
pin centres of each interface as the LEF has them.

=================================================== ====== ===== ==== ====================
pins, in order along the edge                       edge   layer pins x from origin (um)
=================================================== ====== ===== ==== ====================
``rx_valid``, ``rx_i``, ``rx_q``                    south  M5    33   4.236 to 7.308
``tx_own_valid``, ``tx_own_i``, ``tx_own_q``        south  M5    33   11.052 to 14.124
``tx_partner_valid``, ``_i``, ``_q``                south  M5    33   17.772 to 20.844
``reg_req``, ``reg_we``, ``reg_addr``,              south  M5    40   25.260 to 29.004
``reg_wdata``
``reset``, ``test_mode``, ``scan_en``, ``scan_in``  south  M5    7    30.348 to 30.924
``clk``                                             south  M3    1    32.085
``scan_out``, ``busy``, ``reset_done``              south  M5    6    33.132 to 33.612
``reg_ack``, ``reg_rdata``                          south  M5    33   34.188 to 37.260
``div_ack``, ``div_err``, ``div_exp``,              south  M5    28   40.236 to 42.828
``div_quot``
``div_req``, ``div_num``, ``div_den``               south  M5    97   45.420 to 54.636
``cancel_i``, ``cancel_q``, ``cancel_valid``        north  M5    33   28.140 to 31.212
=================================================== ====== ===== ==== ====================

The function of each port is in the interface document (Partition ports).

Supply pins
~~~~~~~~~~~

The supply pins ``VDD`` and ``VSS`` are the partition's M6 straps. They run east to west
over the core width (x = 0.432 to 63.72 um), 0.288 um wide at a pitch of 2.7 um per net,
with each VDD strap 0.096 um north of a VSS strap. The LEF has 95 VDD and 96 VSS straps.

=========== ======= ======== ======== =================================================
layer       width   spacing  pitch    use
=========== ======= ======== ======== =================================================
M1, M2      0.018   --       0.54     rails on every row
M5          0.120   0.072    2.70     straps over the whole partition
M5          0.120   0.072    1.08     extra straps over each SRAM, joined to its M4 pins
M6          0.288   0.096    2.70     straps, which are also the supply pins
=========== ======= ======== ======== =================================================

Contents
~~~~~~~~

The five SRAMs (``fakeregfile_64x64``, R0) stand in one column at the east core edge with
their pins facing the logic. You need their positions only to read the flat GDS or an IR
map.

================ ======================================= =================
SRAM             instance                                lower left (um)
================ ======================================= =================
bank 0, lane 0   ``u_adaptation.u_acc_b0_l0.u_macro``    (55.344, 100.704)
bank 0, lane 1   ``u_adaptation.u_acc_b0_l1.u_macro``    (55.344, 128.736)
bank 1, lane 0   ``u_adaptation.u_acc_b1_l0.u_macro``    (55.344, 156.768)
bank 1, lane 1   ``u_adaptation.u_acc_b1_l1.u_macro``    (55.344, 184.800)
CG vectors       ``u_adaptation.u_cg_vectors.u_macro``   (55.344, 212.832)
================ ======================================= =================

Placing the partitions
----------------------

Place every partition in R0 (``N`` in DEF) in one row, ``u_branch0`` to ``u_branch7`` from
west to east, with its south edge 18.0 um above the die's south edge. Origins must stand on
a 0.432 um grid, the smallest step that keeps the partition's M3 and M5 pins on the top's
tracks (0.036 and 0.048 um) and its edges on the placement sites. Off that grid the router
finds no access point on the clock pins. ``flow/top/floorplan.tcl`` places the row from the
LEF and fixes it, and ``flow/top/config.mk`` sizes the die from the same LEF.

========== =========== =========== ===============================
partition  x (um)      y (um)      channel to the west (um)
========== =========== =========== ===============================
u_branch0  5.616       18.000      (west margin)
u_branch1  77.760      18.000      7.992
u_branch2  149.904     18.000      7.992
u_branch3  222.048     18.000      7.992
u_branch4  294.192     18.000      7.992
u_branch5  366.336     18.000      7.992
u_branch6  438.480     18.000      7.992
u_branch7  510.624     18.000      7.992
========== =========== =========== ===============================

The step from one partition to the next is 72.144 um. The die is 580.77 x 281.07 um, with a
south strip of 18.0 um for the top's logic and a north band of 7.38 um for the cancel
stations, and its core is 1.08 um in from each edge. The placement rows of the top are cut
1 um east and west and 2 um north and south of each partition, and the top's grid keeps the
same halo. The channels are plain, with 5.94 um rows between the keep-outs.

The top's pins lie on routing tracks, at least three tracks from their neighbours, on M5 on
the south and north edges and on M4 on the east edge.

====================================== ======= =================================================
pins                                   edge    position
====================================== ======= =================================================
``rx_*``, ``tx_*`` of stream k, and    south   under ``u_branch<k>``, 1 um in from its edges,
``scan_in``, ``scan_out`` [4k+3:4k]            74 pins spread evenly
``cancel_*`` of stream k               north   above ``u_branch<k>``, 33 pins
``scan_in``, ``scan_out`` [35:32],     south   13 pins within 3 um of the die centre,
``rst_n``, ``test_mode``, ``clk``,             ``clk`` in the middle
``scan_en``, ``axi_rst_n``
``s_axi_*``, ``s_axi_aclk``            east    113 pins from y = 1.44 to 17.568 um
====================================== ======= =================================================

Clocks
------

Each partition has one clock pin, ``clk``, driven by a root gate at the top. Inside,
a ``BUFx16f_ASAP7_75t_SL`` at the pin drives the wire to the tree's root, and the tree
reaches 7,446 flops and the ten SRAM clock pins. The Liberty views give the partition's
insertion delay as the shortest and longest clock tree path from ``clk``:

============================ ================== ============= ============= ===========
view                         conditions         min path (ps) max path (ps) ``clk`` pin
============================ ================== ============= ============= ===========
``pimc_branch_slow.lib``     SS, 0.63 V, 100 C  245.4         310.2         2.38 fF
``pimc_branch_typ.lib``      TT, 0.70 V, 25 C   195.1         247.3         2.57 fF
``pimc_branch_fast.lib``     FF, 0.77 V, 0 C    166.8         214.0         2.87 fF
============================ ================== ============= ============= ===========

These are the rising-edge values, which the flops use. The falling-edge values are 263.8 and
336.2 ps (slow), 207.1 and 265.5 ps (typ) and 175.0 and 227.5 ps (fast). The views in
``build/branch/views`` were written from the partition's final database, the ECO of
``build/branch_s10``, with its extracted parasitics and the 5% early and late derate of the
partition's constraints. Sign-off of that database reads a latency of 282.0 ps at SS
(223.7 ps at TT, 192.0 ps at FF), 54.8 ps of skew and 38.5 ps of clock slew at TT against
60 ps (``runs/25_partition_rebuild_on_logic_fix.rst``).

Limits
~~~~~~

The insertion limit counts from the top's ``clk`` pin to every flop and SRAM clock pin. With
the slow view's longest path of 310.2 ps, the top must bring each partition's clock pin
within 595 - 310.2 = 284.8 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 44

   * - limit
     - value
     - partition alone
     - flat at SS, top on the final partition
   * - insertion, flop and SRAM clock pins
     - 595 ps
     - 282.0 ps
     - 563.9 ps at most (``u_branch5``), SRAM clock pins 519.1 to 561.4 ps
   * - insertion through the divider
     - 714 ps
     - --
     - AXI registers at most 484.1 ps
   * - skew in a partition
     - 80 ps
     - 54.8 ps
     - 54.8 ps (``u_branch0``, ``u_branch5``)
   * - skew across the hierarchy
     - 100 ps
     - --
     - 145.5 ps, over the limit
   * - source
     -
     - ``runs/25_partition_rebuild_on_logic_fix.rst``
     - ``runs/top_13_top_on_final_partition.rst``

The flat figures come from ``make clock-report`` on the routed top before its hold ECO. The
skew across the hierarchy is set by the top's own flops, which spread from 418.4 to 546.1 ps,
while the partitions' flops lie between 484.3 and 563.9 ps. The divider flop, which launches
``clk_axi``, is reported on the divider path and left out of the skew.

How the top balances its tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The root gates (``u_root_clock_gates.u_root_gate<k>.u_icg``, sized to
``ICGx3_ASAP7_75t_SL``) are fixed before global placement in the row at y = 15.66 um,
directly under each partition's clock pin and outside its keep-out. They are held off the
tree builder, which builds the rest of the top's tree first. Four scripts then shape the tree,
and the hold ECO's clock pass adjusts it on the routed top.

1. ``flow/top/clock_trunk.tcl`` drives the root gates from a binary trunk of
   ``BUFx24_ASAP7_75t_SL`` with the same wire lengths on every path. It has a root at the die
   centre fed by the clock pin's buffer, a repeater halfway to each half's driver, a driver in
   the middle of each half and a driver in the middle of each pair of partitions, which feeds
   the pair's two root gates.
2. ``flow/top/clock_north.tcl`` feeds the north strip's clock pins from a spine up the middle
   channel, whose foot hangs on the clock pin's buffer. Below the spine's head a chain of
   ``BUFx24`` repeaters runs along the strip, one every 70 um, each with a ``BUFx12`` tap for
   the clock pins nearest to it.
3. ``flow/top/clock_trim.tcl`` reads the slow view's shortest and longest clock tree path and
   takes their middle as the partition's internal latency. Its target is the mean, over the
   eight partitions, of the clock pin's arrival plus that latency. It takes out the tree
   builder's delay chains, moves flops off a branching clock buffer onto a leaf buffer, splits
   leaves over 50 um, and delays early groups of flops with ``BUFx12`` stages. A chain of
   ``BUFx12`` then goes ahead of the top's tree and is shortened until each group of flops
   is centred on the target. Finally it moves the divider flop's clock and the clock mux's test
   input to the taps of that chain that put the ``clk_axi`` registers on the same target.
4. After routing, the clock pass of the hold ECO (``flow/top/hold_eco.tcl``) moves the cells
   below the spine's foot to slower thresholds of the same footprint. The spine's and the
   chain's ``BUFx24`` and ``BUFx12f`` go to RVT, and the taps, group buffers and clock gates to
   LVT. The north strip's clock path is bound by its long wires and the south strip's by its
   cells, so a balance struck at one corner on estimated wires drifts apart at the others.
   Slower thresholds add cell delay to the north path, which then scales with the corner as
   the south path does. The same pass gives flops
   more than 40 um from their leaf's driver a buffer of their own. On the routed base of
   ``runs/top_13_top_on_final_partition.rst``, before this pass, the top's port registers
   lay up to 68.4 ps from their mean at SS against sign-off's 47.1 ps, and four clock pins (worst
   ``div_ack[1]``) read 89.5 ps of slew at TT against 60 ps.
5. The same pass puts four ``BUFx2_ASAP7_75t_SL`` between the clock mux and
   ``clk_axi_root_buffer``. The AXI tree is a few large buffers behind the divider flop and the
   mux, and shrinks less from SS to FF than the core tree's chains of group buffers, so the
   ``clk_axi`` registers, balanced at SS, came 40 ps before the earliest ``clk_core`` flop at
   FF. The chain adds about 36 ps at FF and 59 ps at SS to every ``clk_axi`` register and to
   ``s_axi_aclk`` alike, so the AXI ports keep their timing against the forwarded clock. On the
   first trial of ``runs/top_15_eco_axi_root_merged_parasitics.rst`` the skew across the
   hierarchy is then 88.8, 87.0 and 96.3 ps at SS, TT and FF.

At the tree stage of ``runs/top_13_top_on_final_partition.rst`` the trim found the
partitions' flops at a mean of 505.8 ps, 277.8 ps of it inside the partition, and brought the
``clk_axi`` registers to a mean of 514.2 ps. The trim reads the slow view, so you must run the top's tree stage again whenever the views
change. The make key of that stage includes the views' content, so ``make`` does this for you.

Clocks by mode
~~~~~~~~~~~~~~

================ ================================================ ========= ====== =====
clock            source                                           period    mode   level
================ ================================================ ========= ====== =====
``clk_core``     port ``clk``                                     941 ps    func   both
``clk_axi``      ``u_clock_divider.u_axi_clock_mux.u_and_or/Y``,  1,882 ps  func   top
                 divide by 2 of ``clk``
``clk_axi_out``  port ``s_axi_aclk``, from ``clk_axi``            1,882 ps  func   top
``clk_scan``     port ``clk``                                     10 ns     shift  both
``clk_scan_out`` port ``s_axi_aclk``, from ``clk``                10 ns     shift  top
================ ================================================ ========= ====== =====

Every clock has 30 ps of setup and 10 ps of hold uncertainty, and cells and nets are derated
by 5% early and late. The constraints limit clock-path slew to 75 ps at SS, where the tree is
built, which stands for sign-off's bar of 60 ps at TT. ``clk_axi`` is defined one cell after the
divider flop, because the tree builder fails on a generated clock at the flop's output.

Port budgets
------------

Each partition port is timed against the mean clock arrival at the partition's registers
(``at_mean_arrival`` of the sign-off command's ``sdc.tcl``). Port drivers are
``BUFx2_ASAP7_75t_R`` and loads 4 fF, as at the top.

=============== ============= ============= =========== ==================================
ports           max delay     min delay     mode        meaning
=============== ============= ============= =========== ==================================
all inputs      400 ps        20 ps         func        arrival after the mean clock edge
all outputs     400 ps        -20 ps        func        time the top needs after the pin
all inputs      4 ns          20 ps         shift       against ``clk_scan``
all outputs     4 ns          -20 ps        shift       against ``clk_scan``
=============== ============= ============= =========== ==================================

The budgets come from the path between a top station flop and a partition port register, at
SS for setup and FF for hold. The top centres its station flops on the partitions' mean
arrival, and the hierarchy's skew limit is 100 ps. A partition's port registers are taken to
lie within 40 ps of its mean, so a top station can be up to 60 ps early or late against that
mean. Sign-off measures the partition's 320 port registers within 19.6 ps of their mean at SS
against a bar of 47.1 ps (``runs/25_partition_rebuild_on_logic_fix.rst``).

For setup, the outside share of an input is the station's late clock (60 ps), its clock to
output at SS with derate (about 105 ps) and the route through the channel with its buffers
(about 80 ps). That is 245 ps, so 400 ps leaves the top 155 ps of margin. Inside, 941 ps less
400 ps and 30 ps of uncertainty leaves 511 ps for the port buffer, up to 45 um of wire, the
register's setup and a register 40 ps early, about 135 ps in all. Outputs are the mirror
image. The partition needs about 210 ps from its register to the pin, and the top needs
about 170 ps from the pin to its station.

For hold, the top guarantees that an input changes no earlier than 20 ps after the mean clock
edge at FF. A station that is 60 ps early with 25 ps of clock to output would arrive at
-35 ps, so the top adds up to 55 ps of hold delay in its strip. The partition covers the rest
(10 ps of uncertainty, the register's hold time and a register up to 40 ps late) inside,
where its flow repairs it. For outputs, the partition guarantees that a pin changes no
earlier than 20 ps after the mean edge, and the top covers its late stations beyond that.

In ``shift`` only the scan ports carry data, so the budgets are a tester's. The top's pin
budgets are given in the interface document (Timing at the pins).

Resets
------

Both resets are active low and asynchronous at the top's pins, and each passes a two-flop
``reset_sync`` on ``clk`` in ``u_reset_control``. The partition sees only a synchronous reset,
because ASAP7's scan flops have no asynchronous reset.

=============== ======================================== ======================================
reset           path                                     at the partition
=============== ======================================== ======================================
``rst_n``       ``reset_sync``, then one register per    ``reset``, active high, one
                half of the row and one per pair of      ``pair_reset`` register for each pair
                partitions                               of partitions
``axi_rst_n``   ``reset_sync``, then the AXI domain      does not reach the partition
=============== ======================================== ======================================

The partition's ``reset`` is an ordinary data input with the port budgets above. Inside, it
is registered once more before it is distributed, and ``reset_done`` rises once the reset
has ended. Until the top sees ``reset_done``, the branch's root gate stays open and its
register window answers SLVERR. Each reset must be asserted for at least 32 core cycles, as
the specification (Resets) gives.

At the top, ``rst_n`` and ``axi_rst_n`` start their paths at a zero input delay and are bounded
by ``set_max_delay`` of one period (941 ps in ``func``, 10 ns in ``shift``) without clock
latency, with ``set_false_path -hold``. Sign-off lists both as synchronizer crossings in
``func``.

Supplies
--------

The partition has one supply pair, ``VDD`` and ``VSS``, on its M6 straps. The top joins them
from M7 straps that run over the whole die. Give that connection a cut pitch of 0.34 x 0.08 um
(``add_pdn_connect -cut_pitch {0.34 0.08}``), because pdngen otherwise places the vias
between M6 and M7 straps 34 nm apart where the deck asks for 45 nm.

======= ======== ========= ========= =====================================================
layer   width    spacing   pitch     use at the top
======= ======== ========= ========= =====================================================
M1, M2  0.018    --        0.54      rails on the top's rows
M7      0.544    2.156     5.4       straps over the whole die, VDD and VSS 2.7 um apart
M8      1.6      1.1       5.4       mesh
M9      1.6      1.1       5.4       mesh, fed by the bumps
======= ======== ========= ========= =====================================================

============== =============
connection     cut pitch (um)
============== =============
M2 to M7       0.34 x 0.08
M6 to M7       0.34 x 0.08
M7 to M8       0.08 x 0.08
M8 to M9       0.114 x 0.114
============== =============

The 2.5% IR-drop limit per rail is shared between the levels, because their drops add.

========== ======= ======================================== ====================================
level      share   measured                                 source
========== ======= ======================================== ====================================
partition  0.4%    0.366% on VSS, 0.353% on VDD             runs/25_partition_rebuild_on_logic_fix.rst
top        2.1%    not read on the final partition          runs/top_13_top_on_final_partition.rst
total      2.5%    --
========== ======= ======================================== ====================================

For IR analysis each SRAM draws 2.0 mW. Sign-off gives the partition 53.99 mW at TT on the
bench's workload, 39.25 mW of it in the SRAMs (an estimate). At the top, the supplies come from a bump array
of 16 um pads, 50 um apart per rail, with each VSS pad 25 um east of a VDD pad. Each pad
feeds the M9 straps of its net that lie under it, at its centre and 6 um above and below.
``flow/top/bumps.py --width W --height H`` writes these source lists into the sign-off
configuration for a die of W x H um. You must run it again whenever the outline changes.

Scan
----

Every flop is a scan flop (``SDFHx1``, which has only QN, so the chains invert), except the
divider flop ``u_clock_divider.divided_clock``, which the test mux bypasses in ``shift``.
Clock gates have their test enable tied to ``scan_en``.

=========== ======== ============================================ ===========================
level       chains   ports                                        flops per chain
=========== ======== ============================================ ===========================
partition   4        ``scan_in[3:0]``, ``scan_out[3:0]``          1,861 or 1,862 (7,446 in all)
top         4 + 32   ``scan_in[35:0]``, ``scan_out[35:0]``, with  --
                     partition k on bits 4k+3 to 4k and the
                     top's own chains on bits 35 to 32
=========== ======== ============================================ ===========================

The partition's chain lengths are from its scan stitch log
(``build/branch/logs/asap7/pimc_branch/base/3_7_scan_stitch.log``).

``flow/common/scan_stitch.tcl`` stitches each level's chains after placement, by location and
by clock group. The flops are cut into four vertical strips of equal count, and each chain
runs north through the west half of its strip and back south through the east half, so that
it starts and ends near its ports. Flops behind one clock gate, mux or divider stay together,
cut only where the group leaves a gap of more than 10 um along y, because a hop between
groups is a hold path between two branches of the tree. A hop longer than 20 um gets a
``BUFx2`` beside its launching flop, each ``scan_in`` and ``scan_out`` port has a
``BUFx2`` of its own, and no chain ends on the first stage of a synchronizer.

Shift is timed with ``flow/top/shift.sdc`` and ``flow/branch/shift.sdc``. Both hold
``test_mode`` and ``scan_en`` at 1 by case analysis, so every clock gate is open, and at the
top the bypass mux passes ``clk`` to the AXI side. ``clk_scan`` runs at 10 ns on ``clk``. At the top,
``s_axi_aclk`` forwards the scan clock as ``clk_scan_out``, and the AXI ports are timed against
it with 0 to 4 ns. Every other data port gets 0 to 4 ns against the mean arrival of
``clk_scan``. In ``func`` the scan controls are held at 0, and the top's scan ports get the
stream budgets (400 ps in, 470 ps out), because the partition views still time their scan
pins.

Views and how to rebuild them
-----------------------------

Every stage is keyed on the content of its inputs, so ``make`` reruns a stage, and those after
it, only when a script, a setting or an upstream result has changed.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - view
     - file
     - make target
   * - partition abstract
     - ``build/branch/views/pimc_branch.lef``
     - ``views-branch``
   * - partition Liberty, per corner
     - ``build/branch/views/pimc_branch_C.lib``, C = ``slow``, ``typ``, ``fast``
     - ``views-branch``
   * - early abstract and Liberty
     - ``build/branch/views_cts/``
     - ``views-cts-branch``
   * - partition netlist, DEF, SPEF, GDS
     - ``6_final.v``, ``.def``, ``.spef``, ``.gds`` in ``build/branch/results/asap7/pimc_branch/eco``
     - ``eco-branch``
   * - top netlist, SPEF, GDS
     - ``6_final.v``, ``.spef``, ``.gds`` in ``build/top/results/asap7/pimc_top/hold``
     - ``hold-eco-top`` (``top-final``)
   * - SDC of the partition
     - ``flow/branch/func_mode.sdc`` with ``flow/branch/func.sdc`` (``func``),
       ``flow/branch/shift.sdc`` (``shift``)
     - committed
   * - SDC of the top
     - ``flow/top/func.sdc`` (``func``), ``flow/top/shift.sdc`` (``shift``)
     - committed
   * - hand-off set
     - ``build/handoff/``
     - ``handoff``, ``handoff-only``

``flow/branch/write_views.tcl`` writes each Liberty view in a separate OpenROAD session,
with one corner loaded, from the partition's ``func`` constraints without
``set_driving_cell``. With several corners loaded, every view gets the slow corner's
clock-to-output arcs, which hides hold misses at the top, and a driving cell on the clock port
is counted into every arc. The views of
``views-branch`` come from the partition's ECO database and its SPEF, with the built tree
propagated (``BRANCH_FINAL=base`` takes the routed base instead). The LEF is written once, in
the slow session, and each occupied layer is then obstructed over the whole outline. The
early views come from the clock tree database with placement parasitics. The top is
synthesized and placed on the early views, and its tree, routing, sign-off and flat timing
use ``build/branch/views``. The outline and pins are the same in both sets.

The partition's routed base is ``final-branch`` and its ECO ``eco-branch``. The top's routed
base is ``final-top``, and ``hold-eco-top`` runs the hold ECO on it. ``top-final`` builds the
final top, the hold ECO by default or the routed base with ``TOP_FINAL=base``.

To time the chip flat yourself, read each level's ``6_final.v``, link ``pimc_top``, read the
top's SPEF, and read the partition's SPEF once for each instance with ``-path u_branch<k>``.
``make flat-timing`` and ``make clock-report`` do this with the project's constraints.

Hand-off set
~~~~~~~~~~~~

``make handoff`` builds both levels and the power activity where they are out of date, and
then collects the set. ``make handoff-only`` collects from databases that already exist. It
starts no flow stage and stops at once if an input is missing.

=============================== ===============================================================
file in ``build/handoff``       content
=============================== ===============================================================
``top/pimc_top_flat.gds``       the chip, with the eight partitions merged
``top/pimc_top.gds``            the top alone, each ``pimc_branch`` an empty cell of that name
``branch/pimc_branch.gds``      the partition, which fills those cells
``branch/pimc_branch.lef``      the partition abstract
``branch/pimc_branch_C.lib``    the partition's timing view at corner C (slow, fast, typ)
``LEVEL/MODULE.v``              the final netlist of each level
``LEVEL/MODULE_C.spef``         the parasitics of each level at corner C
``LEVEL/MODULE_MODE.sdc``       the constraints of each level in ``func`` and ``shift``
``clocks/``                     the flat clock report at SS and FF
``power/``                      idle and full-load power at SS and their ratio
``manifest.json``               every file's source, database, checksum and checks
=============================== ===============================================================

You point the collection at another build with these variables:

========================= =============================================== ==========================
variable                  default                                         content
========================= =============================================== ==========================
``HANDOFF_TOP``           ``build/top/results/asap7/pimc_top/hold``       the top's final results
``HANDOFF_BRANCH``        ``build/branch/results/asap7/pimc_branch/eco``  the partition's results
``HANDOFF_VIEWS``         ``build/branch/views``                          LEF and Liberty views
``HANDOFF_SIGNOFF``       ``build/signoff``                               sign-off runs to match
``HANDOFF_CORNERS``       ``slow fast typ``                               Liberty and SPEF corners
``HANDOFF_CLOCK_CORNERS`` ``slow fast``                                   clock report corners
``HANDOFF_DIR``           ``build/handoff``                               the set
``HANDOFF_WORK``          ``build/reports/handoff``                       checks and report sessions
========================= =============================================== ==========================

Note that ``handoff-only`` stops on a missing input until ``hold-eco-top`` has written the
top's final database, unless you set ``HANDOFF_TOP`` to the routed base
(``build/top/results/asap7/pimc_top/base``). ``make signoff`` runs it last, after both
sign-off runs, whose extractions it takes.

ASAP7 has one set of extraction rules, so one extraction serves every corner. Each corner's
SPEF is taken from the sign-off extraction where a sign-off run used the same database, and
from the flow's ``6_final.spef`` otherwise. The manifest says which for each file. The SDC
files source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so you need that
procedure, or a fixed reference pin in its place, to read them elsewhere.

Each GDS is read back with KLayout. The chip's top cell must place eight ``pimc_branch`` cells
in R0 at distinct origins, and 40 ``fakeregfile_64x64`` placements (five in each partition)
must be reachable through the hierarchy. The partition cell must have the LEF's outline and
match the partition's GDS, and the top-only GDS must hold the same top cell with empty
partition cells. The views are checked against the partition's database: the LEF outline and
pins against its DEF and netlist, the Liberty pins against the LEF, each view's library
conditions, a log that shows one corner in the session that wrote it, an SDC without
``set_driving_cell``, and a fast view whose clock-to-output is below the slow view's at every
output. Any failure stops the hand-off, and the manifest is written last, so a folder without
it holds an incomplete set. A clock report or power ratio that misses its limit is recorded
in the manifest without stopping the hand-off.

What the figures rest on
------------------------

The SRAMs are abstract ``fakeregfile_64x64`` macros with a typical-only Liberty. The
partition's constraints time them with the same typical arcs at every corner, derated by 10%
early and late, with their setup and hold checks 10% larger. Power figures that include the SRAMs, and the 2.0 mW per SRAM of IR analysis, are
therefore estimates. Setup and insertion delay are read at SS (0.63 V, 100 C), hold at FF
(0.77 V, 0 C), and clock slew and the partition's power at TT (0.70 V, 25 C), each with 5%
OCV. Partition figures come from the sign-off of the partition's ECO database, which gives
``SIGNOFF PASS``, and from the views written from that database. Top figures come from the
recorded sign-off of the top's hold ECO on that partition (``runs/top_14_eco_clock_slew_hold.rst``)
and from the first trial of the reworked hold ECO (``runs/top_15_eco_axi_root_merged_parasitics.rst``,
sign-off's timing checks and the flat clock report, not a sign-off run). The top is not signed
off.
