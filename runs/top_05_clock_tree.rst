Top clock tree
==============

The top's tree was first built on the placed top with the partition's settings: BUFx12 in SLVT,
a BUFx16f at the clock pin, clock gates clustered eight within 40 um, and the gated-tree
balancing step that the partition uses. These runs were made on partition views written from
the partition's clock tree database, before the routed views existed. Every figure below is at
the slow corner with placement parasitics, unless it says otherwise.

The tree builder reads each partition's internal clock latency from its view (332 to 437 ps)
and delays the top's flops with chains of up to 24 delay buffers to match the latest of them.
The partitions' clock pins come at about 480 ps, so the top's flops came out at 800 to 946 ps,
and the total insertion to the partitions' flops is about 820 to 920 ps. The requirements allow
595 ps.

Three faults turned up in the first runs.

- The early views used for the top's synthesis and placement were written with ideal clocks.
  Their clock-to-output arcs leave out the partition's tree (122 ps for ``cancel_i[15]``, against
  509 ps with the built tree), while the tree builder still reads the tree's latency from them.
  Hold at the cancel stations then read 460 ps short. The routed views are written with the
  tree propagated, and the trials below used views written so from the tree database.
- The balancing step counts each partition's clock pin as a flop. It put 19 buffers ahead of a
  root gate to bring the "flop" at 480 ps up to the mean, which moved a partition's whole tree
  280 ps late. At the top the step now inserts nothing.
- In a session with both corners, the fast corner takes the divided clock's latency at slow
  delays (21.4 ps a delay buffer against 12.6 ps). The AXI clock gate's enable then reads a
  hold miss of 730 ps, which no repair can mend. Sign-off times one corner at a time.

With the balancing step held off, 2,110 endpoints failed hold. A full repair took 6,975
buffers, and detailed placement could not place 780 cells in the south strip:

.. code-block:: text

   [INFO RSZ-0032] Inserted 6975 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 780 instances:

Most misses were at the port registers (80 to 100 ps, against the register that the port
budgets count from) and at the cancel stations (60 to 70 ps), because the top's flops sit later
than the partitions' flops. A new step, ``flow/top/clock_trim.tcl``, now takes delay buffers out
of the top's own chains until its flops reach the mean arrival of the partitions' flops (each
clock pin's arrival plus the middle of the view's clock paths), keeping every chain that leads
to a partition. Hold is then repaired to a margin of -60 ps.

=================================== ============== ============== ========== ==============
top tree trial                       top flops, ps  hold failing   buffers    placement
=================================== ============== ============== ========== ==============
partition settings, balancing step   998.9 mean     3,108          limit hit  not reached
no balancing insertion               998.9 mean     2,110          6,975      780 unplaced
trim, hold margin -30 ps             957.9 mean     976 below -30  3,193      4 unplaced
trim, hold margin -60 ps             957.9 mean     679 below -60  1,343      placed
=================================== ============== ============== ========== ==============

The trim took out 53 buffers, but the top's flops still sit 91 ps after the partitions' mean
(866.6 ps), because a chain can only lose a buffer where none of the flops below it is early.
After the last trial, setup stood at +2.1 ps and hold at -724.8 ps on the AXI clock gate's
enable, the mixed-corner reading above.

Still open: the top's flops are neither balanced among themselves (801 to 946 ps) nor with the
partitions, the insertion delay is about 300 ps over its limit, and hold misses of up to 60 ps
are left for sign-off to show. A shorter trunk and a shorter partition tree are the fix.

The top was then built on the routed partition's views, whose clock paths run 290 to 403 ps
at SS. The trim took out 56 delay buffers (top's flops from 970.6 to 931.8 ps mean, against
847.2 ps for the partitions' flops), and the tree's hold repair added 1,442 buffers and global
route's 54 more. Global routing had no overflow. Detailed routing, stopped after its first
pass (``flow/top/finish.mk``), took 32 minutes on 8 threads and left 9,972 misses. The
flow's final report, with both corners in one session and one SPEF, reads setup at
-141.9 ps on 107 endpoints (worst on the ``axi_rst_n`` path into its synchronizer) and hold at
-425.8 ps on the AXI clock gate's enable, with 1,358 hold endpoints in all. These are the
flow's figures only; the top has no sign-off run yet.
