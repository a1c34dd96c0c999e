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
