Pipelined partition on the wider outline, with placement repair
===============================================================

The first placement (run 02) missed setup by 357.6 ps, with 1,089 failing endpoints, every
one a multiply, a wide add or a read mux done in one cycle. This run took the partition
from the pipelined RTL (the commit that registers the correlation sum ahead of the SRAM
write, splits the FIR multiplier into three stages, registers the solver's operands, step
shifts, update sums and row values, registers the cancel subtraction and splits the
register read mux) through synthesis, scan swap, floorplan, placement and the flow's
post-placement timing repair.

The outline also changed from 44.064 x 378.00 um to 64.152 x 255.69 um at the same core
area, so that eight partitions in a row with 8 um channels give a die about twice as wide
as tall (580.8 x 281.1 um with the top's strip and cancel band). The SRAM column starts
100.17 um above the core's south edge.

The pipelining added 695 flops, and synthesis gave 59,486 cells (7,261 flops, 115 clock
gates, 5,256 buffers, 4,928 inverters, 41,919 other cells) with 78.3% RVT, 2.6% LVT and
19.1% SLVT cells.

.. code-block:: text

   [INFO IFP-0104] Effective utilization:                0.535
   Design area 9772 um^2 61% utilization.                         (detailed placement)
   0*  ...  -85.903 |  -16585.6 |  -15631.4 |  427 | u_pim_fir.ii_low\[24\]$_DFF_P_/D
   2122* ... -21.968 |   -7819.0 |    -102.6 |  427 | u_basis_generator.product_high\[2\]\[24\]$_DFF_P_/D
   Took 277 seconds: repair_timing -repair_tns 100

========================== ============== ============== ==============
figure at SS, func         run 02         before repair  after repair
========================== ============== ============== ==============
setup WNS                  -357.6 ps      -85.9 ps       -19.3 ps
setup TNS                  -192,084 ps    -16,586 ps     -74.3 ps
hold WNS (FF)              -9.0 ps        not read       +2.3 ps
utilization                58.3%          61%            61%
========================== ============== ============== ==============

The worst remaining paths are the basis generator's 17 x 9 partial products
(``u_basis_generator.mab`` to ``product_high``, -19.3 ps) and one FIR partial product
(-4.1 ps). The placed WNS now meets the trial target of -47 ps. In shift mode the worst
setup slack is +5,702 ps and hold +2.3 ps.

The timing was read with ideal clocks and placement parasitics; the clock tree, routing
and extraction have not been run, and the SLVT share after repair was not counted.
