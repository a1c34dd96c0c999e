Top on the final partition
==========================

Why
---

The top is rebuilt on the views of the partition's final database, the ECO of
``build/branch_s10`` (``runs/25_partition_rebuild_on_logic_fix.rst``), in ``build/top_s10``. Every
earlier top figure came from a top on an earlier partition. This record also carries the
placement change for the M3 spacing violation left by the router in the last two routed tops
(``runs/top_10_signoff.rst``, ``runs/top_12_routed_on_closure_partition.rst``).

Placement: port registers moved from under the via stacks
---------------------------------------------------------

Both violations lay on the M2 rail at y = 278.1 um, inside the north strip's cancel fences
(x = 104.8 um in fence ``cancel1``, x = 331.3 um in fence ``cancel4``), on the scan enable of
port registers that sit under a via stack from an M7 strap to the M2 rails. The fences are
32 um by 3.78 um (14 rows) and hold 66 or 67 registers each, about a fifth of their area. The
earlier attempt, placement blockages under every strap over the strips and channels, failed
in three ways (``runs/top_12``); among them, the legalizer left fenced cells on the blockages.

This build moves the cells instead (``flow/top/post_place.tcl``, commit ``0496f7b``): after the
placement's setup repair, each movable cell of a cancel fence that overlaps a strap's column
(the strap widened by one site on each side) goes to the nearest free sites in a row of its
fence that are clear of every column, and the legalizer then checks the result::

    Via stack columns: 372 cells of the north strip's fences moved from under them, 0 left
    Via stack columns: 0 cells of the north strip's fences under them after legalization

The legalizer moved no cell (total displacement 0.0 um), and the placement check passed. The
south strip, where the stations' fences are a band of 4.05 um, is unchanged. Whether the
violation is gone is read after detailed routing below.

Trial at global route on the partition's routed base
----------------------------------------------------

While the partition's ECO was being repaired, the same placement was taken through the tree and
global route on views written from the partition's routed base (``build/top_s10t``,
``TOP_VIEWS_BUILD=`` and ``BRANCH_VIEWS=build/branch_s10/views_base``), to judge the top before
its real run. The flow's repair after global routing read -84.1 ps of setup in the scalar
divider (``half_den[85]``) and closed it to +0.18 ps with 26 cells resized, and hold to
+0.02 ps with 51 buffers; global routing had no overflow. These figures are from the trial
only.

Tree and global route
---------------------

``make hold-eco-top TOP_WORK=build/top_s10 BRANCH_WORK=build/branch_s10
BRANCH_EARLY_VIEWS=build/branch_s10/views_cts BRANCH_VIEWS=build/branch_s10/views``, 8 threads,
started at 20:50. The tree stage::

    Clock trim: partitions' flops at 505.8 ps mean, 277.8 ps inside, top's flops at 594.4 ps mean
    Clock trim: 113 of 123 clock groups delayed by 711 buffers of 20.9 ps, to 420.8 ps on clk_core and 712.1 ps on clk_axi
    Clock trim: removed 4 delay buffers of 21.0 ps, top's flops now at 525.4 ps mean
    Clock trim: clk_axi registers now at 514.2 ps mean, target 505.8 ps
    Clock balance: mean arrival 516.9 ps over 3232 flops, BUFx12_ASAP7_75t_SL adds 21.2 ps

Global route had no overflow (11.75% of the resources used). The flow's repair after it took
setup from -62.0 ps on 37 endpoints (the scalar divider, ``half_den[78]``) to +0.26 ps with 10
cells resized, and hold on 264 endpoints to +0.03 ps with 291 buffers.

Detailed route and finish
-------------------------

Detailed routing (8 threads) took 1 h 38 min 36 s and ended with no violation after 12 passes
(10,630, 1,780, 1,427, 117, 17, 10, 10, 2, 2, 2, 2, 0). The M3 spacing violations at the north
strip's port registers are gone. Passes 6 and 7 still held ten M3 violations to the rails of the
south strip (y = 2.7 to 13.5 um, under partitions 4 to 7 and the AXI fence), the kind that an
earlier routed top kept under partition 6, and the router cleared them. The flow's finish
report, with both corners in one session and the flow's own constraints, reads -36.6 ps of setup
(TNS -0.68 ns) on the forwarded clock's output ``s_axi_aclk`` and 146 slew violations over
320 ps on data nets into the partner and own registers (worst ``_15036_/Y``, 399.6 ps); these are
not sign-off figures.

Hold ECO
--------

The three repair passes, each in a session of its own with sign-off's constraints and the
extracted parasitics:

=============== ================= ================ ===============
pass            before            after            cells added
=============== ================= ================ ===============
func at FF      -23.33 ps         +5.03 ps         390
shift at SS     -297.12 ps        +23.47 ps        24
shift at FF     -83.12 ps         +5.80 ps         35
=============== ================= ================ ===============

The func pass repairs the AXI clocks' paths with their own margin of 40 ps first. Of the 520
buffers named ``hold*`` of the HB kind in the database after the passes, 231 stand in the south
east corner (x = 540 to 580 um, y = 0 to 20 um), where the AXI fence is (x = 542.7 to 579.7 um,
y = 1.08 to 15.66 um); the others are spread along the north strip, about 15 per 20 um.

The route pass unrouted 2,217 nets and routed 841 new ones; 189 routed clock nets lost the tree's
non-default rules before it (commit ``3f77bfd``). Its bounded incremental global route ended with
congestion (GRT-0115). The detailed route fell from 7,448 violations after its first pass to
357, 285, 257, 254, 251, 251, 238, 221 and 202 in the next, at about 3.5 min a pass, with shorts
on M2 to M6 (100 on M6 after the eighth pass).
