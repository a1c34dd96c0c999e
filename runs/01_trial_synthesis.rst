Trial synthesis of the branch units
===================================

The branch units were synthesized alone and then together, with the flow's own Yosys
script at SS (RVT flops, all three flavours open to ABC, ``clk_core`` at 941 ps). Timing
was read in OpenSTA on the netlist with ideal clocks and no wires, with the 5% late derate
and 30 ps of setup uncertainty.

The first versions of the basis generator formed all 28 of its multiplies in parallel, for
one sample every 17 cycles. The mapping settings were compared on that unit:

=================================== ======== ========= ============
settings                            cells    area um2  worst slack
=================================== ======== ========= ============
ABC area script, Booth              43,224   4,741     +178 ps
ABC area script, no Booth           40,478   4,507     met
ABC speed script, Booth             28,164   3,280     met
ABC speed script, Booth, adder map  26,309   2,859     -471 ps
=================================== ======== ========= ============

The platform's adder map (FAx1, HAxp5) costs 470 ps, so the map stays empty. Booth
encoding with the ABC speed script gives the smallest netlist that meets the clock, and the
flow uses it. The FIR alone came to 15,632 cells (1,788 um2) and met the clock by 93 ps.

The whole partition with ``MAC_CELLS = 2`` then came to 68,210 cells and 9,542 um2, 2.5
times the estimate of 27,000 cells. After the basis generator was rewritten to share its
multipliers, the partition came to 68,874 cells. Its unit timing, without wires:

========================================= ========== =============================================
endpoint                                  slack      path
========================================= ========== =============================================
accumulator SRAM ``wdata_in``             -189 ps    MAC cell control, 32-bit add with saturation
basis generator ``product_high/low``      -150 ps    operand select, then a 17 x 9 multiply
MAC cell ``qi_high``                      -145 ps    18 x 9 partial product
FIR ``qi_low``, ``iq_high``               -143 ps    18 x 9 partial product
CG engine ``vector_write_data``           -135 ps    shifted row sum into the vector SRAM
``u_adaptation.product_i``                -133 ps    MAC cell product into the accumulator
========================================= ========== =============================================

The floorplan step's own timing repair (sizing and threshold swaps) then ran for four
minutes and moved the worst slack only from -127 ps to -126 ps:

.. code-block:: text

   2100* |  0 | 257 | 0 | 0 | 58 | +0.0% | -126.443 | -67334.9 | -60273.4 | 770 | u_adaptation.u_acc_b0_l1.u_macro/wdata_in[33]

Every failing path is a multiply or a wide add in one cycle, which sizing cannot mend. The
flow therefore removes the synthesis buffers at the floorplan (``REMOVE_ABC_BUFFERS``) and
leaves timing repair to the stages that see wires. ``MAC_CELLS`` was set to 1 from these
counts.
