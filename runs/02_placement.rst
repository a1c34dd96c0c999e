Placement of the full partition
===============================

The partition was taken from the RTL with ``MAC_CELLS = 1`` through synthesis, scan swap,
floorplan, power grid, global and detailed placement at its full size. Timing was read on
the detailed placement at SS with the scan flops, clock gates, 5% derates and 30 ps of
uncertainty, with ideal clocks and placement parasitics.

The outline is 44.064 x 378.00 um, sized for 54% utilization with the SRAMs counted. The
synthesized netlist has 55,987 cells:

=============== =======
kind            cells
=============== =======
flops           6,566
clock gates     105
SRAMs           5
buffers         4,813
inverters       4,750
ties            2
combinational   39,746
=============== =======

Flavours are 82.8% RVT, 1.8% LVT and 15.4% SLVT. Timing-driven global placement added
1,057 um2 of buffering (13%) to the long wires, and the placement ends at 58.3%:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 1056.576 um^2 (+13.38%)
   [INFO GPL-0042] Number of overflowed tiles: 861 (1.69%)
   Design area 9488 um^2 58% utilization.

Setup misses the target of -47 ps by far, in both runs of the same netlist:

.. code-block:: text

   worst slack max -357.6
   tns max -192083.9
   Setup violations: 1089

The worst path into each register group is listed below. Every one is a wide multiply or
add, or a read mux, finished in one cycle, so no repair of the placement can close it. The
RTL must add a pipeline stage on each.

========== ================================================ =============================================
slack      from                                             to
========== ================================================ =============================================
-357.6 ps  ``_103081_`` (unnamed, in the correlator)        accumulator SRAM ``wdata_in`` (bank 1, lane 1)
-350.9 ps  ``_103081_``                                     accumulator SRAM ``wdata_in`` (bank 1, lane 0)
-341.1 ps  ``_103081_``                                     accumulator SRAM ``wdata_in`` (bank 0, lane 0)
-335.4 ps  ``_103081_``                                     accumulator SRAM ``wdata_in`` (bank 0, lane 1)
-318.8 ps  ``in_reg_addr[3]``                               ``out_reg_rdata[10]``
-254.9 ps  ``u_pim_fir.iq_low[11]``                         ``u_pim_fir.product_im[36]``
-249.9 ps  ``u_basis_generator.issue_partner_power``        ``u_basis_generator.product_high[3][23]``
-244.5 ps  ``u_mac_cell.b_i_low[3]``                        ``u_mac_cell.qi_low[25]``
-244.1 ps  ``u_pim_fir.a_i[12]``                            ``u_pim_fir.qi_high[25]``
-240.7 ps  ``u_cg_engine.phase[1]``                         ``u_cg_engine.vector_write_data[55]``
========== ================================================ =============================================

Of the 1,089 failing endpoints, 627 are in the adaptation unit, 138 in the FIR, 138 in the
basis generator, and the rest are the partition's output registers (``out_reg_rdata``,
``out_cancel_i`` and ``out_cancel_q``).

Hold at FF is -9.0 ps on 33 endpoints in ``func`` and -5.6 ps on 16 in ``shift``, before
the clock tree and before any hold repair. Shift setup passes with 5.7 ns to spare.

=================================== ============ ============
figure                              first run    second run
=================================== ============ ============
setup WNS at SS, ``func``           -357.6 ps    -357.6 ps
setup TNS at SS, ``func``           -192,084 ps  -192,084 ps
hold WNS at FF, ``func``            +1.0 ps      -9.0 ps
supply pins left unconnected        25,810       0
=================================== ============ ============

Between the runs the SRAM's early check derate became 1.10, which moves its hold checks
into the negative, and ``global_connect`` now follows global placement and resizing, since
the cells that placement adds were left without supply connections.

Not checked: routing, the clock tree, and the IR drop of the grid.

=================== ============
stage               runtime
=================== ============
synthesis           321 s
floorplan           153 s
global placement    837 s
resizing            129 s
detailed placement  153 s
=================== ============
