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

Sign-off of the routed base
---------------------------

The hold ECO's route pass was still running, so the routed base (no hold ECO) was signed off to
read the top's figures on the final partition: ``signoff run signoff/pimc_top.toml
-D top_results=build/top/results/asap7/pimc_top/base -j 4 --out build/signoff/pimc_top_s10base``
(``build/top`` pointing at ``build/top_s10``), from 23:37, not recorded. By 00:00 placement,
size, structure, design, crossings, equivalence, parasitics, corners, grid, exceptions,
constraints, SDC and LVS had passed, and these had failed::

    FAIL  slack
      fail pending/output_hold/*: nothing fails under the pending row pimc_top:slack:output_hold/*: remove the row
      fail setup/func/SS: -0.036618 ns, u_scalar_divider.selected[0] to half_den[49]; 46 of 7802 endpoints miss
      fail hold/func/FF: -0.023328 ns, access_address[9] to u_register_bus.incoming[28]/D; 225 of 7800 endpoints
      fail hold/shift/FF: -0.023201 ns, scan_in[18] to u_branch4/scan_in[2]; 264 of 7800 endpoints
      fail hold/func/TT: -0.000387 ns (1 endpoint); hold/shift/TT: -0.002731 ns (11 endpoints)
    OPEN  electrical
      fail slew/func/SS and slew/shift/SS: 141 pins over; worst _15036_/Y 0.3996 ns (at most 0.32)
    OPEN  clocks
      fail port_skew/func/SS/clk_core: 0.068422 ns (at most 0.04705), cancel_valid[0] at 0.4216, mean 0.49; 231 of 792
      fail port_skew/func/TT/clk_core: 0.049377 ns; 34 of 792
      fail slew/func/TT and slew/shift/TT: 89.54 ps (at most 60), div_ack[1]/CLK; 4 of 3224 pins over

Against the top on the earlier partition (``runs/top_10_signoff.rst``): output hold passes
(-37.5 ps before), port skew is 68.4 ps at SS against 286.9 ps and passes at FF, setup is
-36.6 ps against -50.6 ps, clock slew at TT 89.5 ps on 4 pins against 94.8 ps on 12, and data
slew 141 pins against 190. The hold misses are the ones that the hold ECO repairs (above). The
setup miss is repaired by the new setup pass below. The run's remaining checks (DRC, IR, power,
gate-level simulation, bench, mutants, coverage, levels) were still running at this point.

Flat clock report
-----------------

``make clock-report`` on the routed base (``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` of the base,
``FLAT_REPORTS=build/reports_s10base``), slow corner, func::

    clock       scope       kind        pins     min    mean     max   skew  limit skew limit  verdict
    clk_axi     top         top          124   461.3   470.0   484.1   22.8    714             PASS
    clk_core    top         top         3099   418.4   490.2   546.1  127.7    595             PASS
    clk_core    u_branch0   partition   7456   484.3   504.0   539.2   54.8    595         80  PASS
    ...
    clk_core    u_branch5   partition   7456   509.1   528.7   563.9   54.8    595         80  PASS
    all         all         hierarchy  62871   418.4   515.6   563.9  145.5               100  FAIL

Every flop and SRAM clock pin is within 595 ps at SS (at most 563.9 ps, in ``u_branch5``; the 40
SRAM clock pins from 519.1 to 561.4 ps), and the AXI registers within 714 ps
(484.1 ps). The skew across the hierarchy is 145.5 ps against 100 (378.6 ps on the top of
``runs/top_10_signoff.rst``), set by the top's own flops, which spread from 418.4 to 546.1 ps.

Setup pass for the hold ECO
---------------------------

The scalar divider's miss is on logic that the flow's repair after global route closed on the
estimate (+0.26 ps) and the route then slowed. A pass before the hold passes now repairs setup at
SS by threshold swaps of the same footprint only (commit ``b526b98``), which keep every wire. On
the routed base, in the hold ECO's own session with sign-off's func constraints and the
extracted parasitics (``ECO_REPAIR_ONLY=1``)::

    Hold ECO: setup at slow, before repair
    worst slack max -36.62
    [INFO RSZ-0051] Resized 46 instances: 0 up, 0 up match, 0 down, 46 VT
    Hold ECO: setup at slow, 46 cells swapped to a faster threshold
    worst slack max 0.67
    worst slack min 19.48

The step stops (FLW-921, FLW-922) if the repair adds a cell or changes a cell's outline or pins;
the check was seen to fail on a database where one buffer was resized from BUFx2 to BUFx4. The
pass has not yet run inside ``make hold-eco-top``.

End of the hold ECO's route pass
--------------------------------

The route pass went 7,448, 1,191, 619, 357, 285, 257, 254, 251, 238, 221, 202, 185, 171, 161,
156, 153, 146, 326, 181, 169, 145, 126 and 124 violations over its passes (1 h 38 min), so it
would not have ended clean: its bounded incremental global route left congestion, and 231 of
its buffers crowd the AXI fence's corner. The step then stopped before writing its database::

    [INFO DRT-0180] Post processing.
    Error: hold_eco.tcl, 219 invalid command name "}"

The script had been edited (the setup pass, ``b526b98``) while this run was using it, and the
tool reads its script as it goes, so it resumed inside the inserted lines. The routed result
is lost; nothing in the committed script is wrong at that line. A running stage's scripts are
not to be edited again. The next top build runs the setup pass and needs the AXI hold cells
placed with room to route; the top is not signed off.

Where the hold buffers crowd
----------------------------

On the database after the three hold passes (``hold/5_4_shift_fast.odb``), 294 cells named
``hold*`` stand in the south east corner (x over 540 um, y under 20 um). Following each through
any further hold cells to the pin it finally drives: 77 end at registers of the AXI fence
(scan inputs of ``s_axi_rdata`` and ``u_register_file.scratch``, data inputs of
``access_address`` and ``s_axi_awready``), 126 at the input buffers of the AXI ports (``inputNNN``,
two to six hold cells each), and 91 at other cells. Hold on the AXI input ports at FF is
therefore the largest group, and the fence's members take the rest. Not yet read: the input
paths' constraints against the capture clock's latency at FF, and whether the hold cells of the
fence's registers can stand inside the fence, which the legalizer keeps them out of because
they are not its members.

The worst AXI input path in the base's sign-off at FF (func) shows why the ports need hold
cells::

    Startpoint: s_axi_wdata[21] (input port clocked by clk_axi_out)
    Endpoint: access_wdata[21]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_axi)
      0.2502    0.2502   clock network delay (propagated)      (the forwarded clock at s_axi_aclk)
      0.2656             data arrival time
      0.2865   ^ access_wdata[21]$_DFF_P_/CLK                  (the register's clock)
     -0.0013   slack (VIOLATED)

With a minimum input delay of 0 against the forwarded clock, an AXI register must be clocked no
later than the ``s_axi_aclk`` port. At FF the register's clock arrives 36 ps after the port's;
at SS the port is 10 ps after the registers' mean (480.3 against 470.0 ps in the flat clock
report), so the two paths scale differently with the corner. Balancing the forwarded clock's
output path against the AXI registers' tree at both corners, rather than buffering 126 input
bits, is the next change for C-03.
