Top tree stage: AXI clock, trunk and group balancing
====================================================

Why
---

The committed top flow stopped in its tree stage (``runs/top_06_signoff.rst``): hold repair
ended in ``RSZ-3009`` at -1,817 ps on the AXI outputs, and with the die of the frozen outline
detailed placement found no room for ten cells in the north band. The last routed top also had
its flops 80 ps after the partitions' flops, the partitions' clock pins 30 ps apart on a trunk of
about 480 ps, and port registers 138.5 ps apart against 47.1 ps.

Every run below uses the top's placement of commit ``62e38ac`` (synthesis and placement on the
early partition views of the on-track partition, ``build/top``), with the routed partition
views of ``runs/15_partition_srams_on_track.rst`` from the tree on. Trials of the tree stage
------------------------

On the tree builder's H-tree, in an earlier trial (an older placement, early views with ideal
clocks), the partitions' clock pins arrived at 469 to 499 ps, and the trial stopped at the
resizer's buffer limit with hold at -773.4 ps on the AXI registers. On the trunk, with the
routed views:

=================================== ====================== ======================
figure                              trunk (``30551dc``)    trunk and groups
=================================== ====================== ======================
partition clock pins                289.2-294.3 ps         289.2-294.3 ps
partitions' flop mean (target)      673.0 ps               673.0 ps
top flops p10 / median / p90        660.2 / 712.6 / 770.1  651.5 / 661.2 / 672.8
TX port registers                   642.7-784.9 ps         646.8-678.7 ps
``clk_axi`` registers               625.9-720.1 ps         661.1-699.5 ps
worst setup / hold before repair                           -57.3 / -86.2 ps
=================================== ====================== ======================

``-balance_levels`` on the tree builder gave the same arrivals as the first column.

Balancing at the slow corner does not carry over to the fast one. The groups that took BUFx12
stages speed up more at FF than the groups that are late for their long wires, so at FF the input
hold of ``u_tx_distribution.port_i[98]`` is still decided by 76 ps between its clock and the
reference register of the input budget (431.5 ps against 507.6 ps), and the repair buffers it.

The tree stage of the committed flow
------------------------------------

======================================= ================================ ==================
figure                                  trunk (``30551dc``)              groups (``cddf9a6``)
======================================= ================================ ==================
clock groups delayed                    none                             111 of 130, 456 BUFx12
top flops' mean after the trim          731.4 ps                         688.8 ps
hold endpoints before repair            1,501                            1,280
hold buffers                            6,316, stopped at the limit      4,636
setup / hold after repair               -7.5 / -41.8 ps                  +10.8 / +0.05 ps
======================================= ================================ ==================

The run on ``30551dc`` was stopped in its global-route hold repair, which had stood at
-87.8 ps for 500 iterations.

Global routing of the committed flow
------------------------------------

The run on ``cddf9a6`` went on to global routing (no overflow), where the hold repair found
1,165 endpoints and -166.5 ps, worked for 50 minutes and kept 35 buffers:

.. code-block:: text

       final |       0 |      35 |            0 |    +0.3% | -97.621 | -15310.226 | u_cancel_stations.station_i[80]$_DFF_P_/D
   [WARNING RSZ-0066] Unable to repair all hold violations.

After the stage the flow reports setup WNS -52.7 ps (60 endpoints) and hold WNS -95.5 ps
(354 endpoints, TNS -13.7 ns).

The cause is in the parasitics. A session on the tree-stage database with the slow corner
alone read the top's flops with placement parasitics at 566.7 / 596.9 / 621.8 ps
(p10 / median / p90) and with global-route parasitics at 753.6 / 817.6 / 869.4 ps, while the
partitions' clock pins moved from 244.8 to 245.6 ps. The top's own tree, on long BUFx12 stages,
slows by about 220 ps once its wires are routed, and the BUFx24 trunk with its short segments
barely moves, so every path from a partition into the top fails hold. The balance of the groups
is lost as well (113 ps from p10 to p90).

A centring step after global routing was tried on a copy of the tree-stage database (kept out
of the flow): it took the three chain
buffers out ahead of the top's tree and put two BUFx12 ahead of the trunk, which left the top's
flops 1.5 ps from the partitions' mean, but the worst hold stayed at -94.6 ps at SS because the
groups spread again. The balancing itself has to be done on the parasitics that the route will
have: either with a clock wire estimate at the tree stage that matches the global route, or by
balancing the groups again after global routing.

Detailed routing of this database runs with 14 threads (``make final-top NUM_CORES=14``, the
committed 8 overridden to use the machine while nothing else ran). The strip's new buffers show
in the first pass, which left more misses than the last routed top (9,972):

=============== ============ =============
pass            violations   time
=============== ============ =============
0               13,612       15 min
1               3,785        20 min
2               3,063        13 min
3               652
4               248
=============== ============ =============

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1202     58   1489      9    446     18    121     17    136      0      2
   eolKeepOut           0   1683      0    565      0    959      0    246      0    142      0      0

The route was still in its sixth pass when these records were written; its result, the
finishing stages and the top's sign-off run are the next step.
