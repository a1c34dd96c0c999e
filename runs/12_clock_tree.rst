Partition clock tree
====================

The partition's first tree was built on the stitched placement with the stock settings
of the flow and BUFx12 in LVT. Its insertion delay at the slow corner ran from 400 to
534 ps, with most flops between 440 and 500 ps. The requirements allow 595 ps to every flop
and SRAM clock pin through both levels, so the partition's own share has to stay well under
400 ps to leave room for the top's trunk and root gate.

The clock path of the latest flop showed two causes. The port's BUFx2 driver drove the whole
wire from the pin at the south edge to the tree's root in the middle of the partition (85 ps,
205 ps slew), and the tree builder's latency balancer put five to nine delay buffers of about
25 ps each ahead of the free-running register tree to match the trees behind the 115 clock
gates.

.. code-block:: text

        2   25.3  205.5   85.2   85.2 ^ clk (in)
        1    5.0   23.7   57.1  142.3 ^ delaybuf_43_clk_core/Y (BUFx12_ASAP7_75t_L)
        ...
       12    9.5   19.1   34.7  456.3 ^ clkbuf_leaf_70_clk_regs/Y (BUFx12_ASAP7_75t_L)

A BUFx16f now stands at the clock pin and drives the wire to the root, and the tree is built
on BUFx12 in SLVT. The tree builder treats the clock gates as macro sinks and clusters them
four at a time within 56 um by default, which left long wires on their tree (227 um a sink on
average). Denser clusters shortened them. Each variant below was built from the same stitched
placement and timed at the slow corner with placement parasitics and clock wires on M5, before
any repair (a 20 ps histogram of flop clock arrivals).

=================================== ================= ============== ============
tree                                 flop arrival, ps  most flops, ps delay buffers
=================================== ================= ============== ============
LVT, stock                           400 to 534        440 to 500     48
SLVT, pin buffer                     360 to 460        380 to 440     103
same, gate clusters 8 within 40 um   320 to 440        340 to 400     67
same, gate clusters 16 within 30 um  340 to 480        380 to 420     56
same, gate clusters 8 within 20 um   340 to 440        340 to 420     72
same, gate clusters 4 within 20 um   360 to 420        380 to 400     95
8 within 40 um, flop clusters 30     320 to 440        360 to 400     70
SLVT, pin buffer, balanced levels    360 to 460        380 to 440     103
=================================== ================= ============== ============

Clusters of eight clock gates within 40 um gave the lowest arrivals and are used at both
levels. The spread was still about 120 ps, against 80 ps allowed within a partition. The
latency balancer matches the free-running tree and the gated trees on average (379 and 382 ps
mean), but single gated trees stay 50 to 70 ps early and others 20 to 50 ps late. One early
tree captured the worst path after the tree, a basis product whose launch flop was clocked at
395 ps and whose capture flop, behind clock gate ``_109346_``, at 327 ps:

.. code-block:: text

   u_basis_generator.issue_power -> u_basis_generator.product_high[0][24]   -66.3 ps

Gated trees are now balanced after the tree is built (``flow/common/clock_balance.tcl``). A
delay buffer of the tree builder is removed where every clock gate below it would still be at
or after the mean arrival, less half a buffer, without it, and each clock gate whose flops are
more than 15 ps early gets BUFx12 stages at its clock pin (28 ps each). In the flow run this
removed 9 delay buffers and added 9 buffers ahead of 9 of the 115 gates.

========================== =================== ===================
slow corner, before repair  gate clusters 8/40  then balanced
========================== =================== ===================
flops at 320 to 340 ps      192                 0
flops at 340 to 420 ps      6,679               7,096
flops at 420 to 440 ps      390                 84
========================== =================== ===================

After the balancing, the repair and the 5,675 hold buffers, the partition's flop clock
arrivals at the slow corner lie between 340 and 440 ps, and all but six between 340 and
420 ps (func mode, placement parasitics):

.. code-block:: text

   lat 340: 421   lat 360: 3149   lat 380: 2994   lat 400: 701   lat 420: 4   lat 440: 2

Setup repair after the tree first spent most of its time on ``scan_en`` to the clock gates'
test enables, which is no path of either mode (held at 0 in functional mode, timed at 10 ns
in shift). A flow-only constraint drops that setup check and keeps its hold. With every failing
endpoint in its scope the repair then held the worst slack at -76.4 ps for 30 minutes, so it
now works on the worst tenth for at most 150 iterations, and hold is repaired after it.

======================= =============== ===============
slow corner, func        after placement after the tree
======================= =============== ===============
setup WNS                -19.3 ps        -80.7 ps
setup TNS                -74.3 ps        -10,550 ps
hold WNS                 +2.3 ps         +19.8 ps
hold buffers             19              5,694
======================= =============== ===============

The worst paths are the basis products again (``u_basis_generator.product_high[2][24]`` and
``product_low[2][24..27]``, -75 to -81 ps). Each is a Booth multiply done in one cycle behind a
high-fanout select from ``issue_power``, and it now also carries the tree's skew between the
free-running and the gated flops.

On the global-routed partition, ``flow/report/hold_buffers.py`` counts hold buffers at 5.07%
of the partition's cell area (4.94% for the chip with the placed top) and
``flow/report/vt_share.py`` counts 19.06% of the partition's 73,181 cells as SLVT, most of
them from the repair's threshold-voltage swaps after the tree.

Open: setup on the basis products, the partition's insertion delay (mean about 375 ps, against
a share of 240 ps in the clock budget), and the skew, which is near the 80 ps limit before
routing.
