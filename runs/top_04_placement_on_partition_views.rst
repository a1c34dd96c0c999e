Top placed on the partition flow's own views
============================================

This run placed ``pimc_top`` on the views that the partition flow writes itself
(``make views-branch``): the abstract LEF and the slow, fast and typical Liberty views of the
pipelined partition after its placement repair (run 06), each view written in a session with
one corner and from constraints without port drivers. The die is 580.77 x 281.07 um, with
the eight partitions at y = 18 um and channels of 7.992 to 8.04 um. Clocks are ideal and
parasitics come from placement, so the partition's own paths are in its views only.

The top's own logic synthesized to 10,757 cells (3,217 flops, 99 clock gates, 478 buffers,
2,698 inverters, 4,264 other cells), 93.1% RVT, 1.2% LVT and 5.6% SLVT.

.. code-block:: text

   Design area 133748 um^2 83% utilization.          (partitions counted)
    0* | ... | -109.985 | -12060.0 | -367.7 | 4 | u_scalar_divider.half_den\[94\]$_DFF_P_/D
   16* | ... |  -13.934 | -11963.9 |  -13.9 | 4 | u_scalar_divider.half_den\[94\]$_DFF_P_/D

==================================== ============ ===================================================
figure at SS                         value        worst path
==================================== ============ ===================================================
setup WNS, TNS in ``func``           +14.6, 0 ps  after the post-placement repair
hold WNS at FF in ``func``           +2.0 ps      before the tree, no hold repair yet
setup WNS in ``shift``               -297.7 ps    ``clk`` to ``s_axi_aclk``, the scan clock as data
hold WNS at FF in ``shift``          +10.0 ps
==================================== ============ ===================================================

The shared divider's operand select is still the top's worst path. It fans out to every
branch's operands along the strip, and a station on the select would remove it. The
``shift`` miss is the unbuffered clock net before the tree, as in run A.

Not checked here: the clock tree, routing, IR drop and flat timing across both levels.
