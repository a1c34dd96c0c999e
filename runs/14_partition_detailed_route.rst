Partition detailed routing
==========================

The first detailed routing of the partition ran for more than fifteen passes and did not
converge. Its reports at passes 5, 10 and 15 held 7,879, 7,478 and 7,194 misses, and nearly
all of them lay in one column 48 to 56 um from the west edge, along the west edge of the SRAM
column:

.. code-block:: text

   ('Lef58EolKeepOut', 'M5', 48) 2966
   ('Lef58EolKeepOut', 'M4', 48) 1257
   ('Short', 'M5', 48) 619
   ('Rect Only', 'M4', 48) 420
   ('Metal Spacing', 'M5', 48) 394

The register-file SRAM has 210 pins on M4 along its west edge, 0.096 um apart, each a
0.024 um square. The SRAMs stood at y = 100.71, 128.71, 156.71, 184.71 and 212.71 um and
x = 55.36 um. None of these is a multiple of the 0.048 um pitch of M4 and M5, so no pin
centre met a track, and the router reached each pin with short M5 stubs that broke the
end-of-line rules of their neighbours.

Global routing was then given larger adjustments on M2 and M3 (0.55 and 0.45, against the
platform's 0.25 on every layer) and smaller ones on M4 to M6, to move wire off the lower
layers. It passed with no overflow. The layer demand moved as planned, but the misses at the
SRAM pins stayed:

=========================== ============= ============= ============= =============
run                          M2 demand     M3 demand     pass 0 misses pass 2 misses
=========================== ============= ============= ============= =============
0.25 on M2 to M6, 8 threads  181,102       256,658       31,716        not recorded
0.55 / 0.45 / 0.2 / 0.15 /   124,681       200,189       27,741        10,390
0.1, 12 threads
=========================== ============= ============= ============= =============

After the third pass (the first route and two repair passes), 3,140 of the 10,390 misses were
end-of-line keep-outs on M5 and 1,622 on M4. Detailed routing is now bounded there
(``flow/branch/finish.mk``, ``DETAILED_ROUTE_END_ITERATION = 2``, which ends after the pass
numbered 2), and the antenna repair after it is left out, so that the
partition reaches a GDS and its views in this pass through the flow. The route took 87
minutes on 12 threads.

The routed partition, timed by sign-off with extracted parasitics:

=============================== ===================================================
figure                          value
=============================== ===================================================
setup, SS, func                 -78.1 ps, 320 of 15,027 endpoints (-96.5 ps at global route)
hold, FF                        -1.4 ps, 5 endpoints
data slew, SS                   6 pins up to 0.357 ns against 0.32 ns
clock slew, TT                  82.1 ps on 9 of 7,261 clock pins against 60 ps
LVS                             300 shorts from the routing misses
IR drop                         passes
area                            10,547 um2 of cells, 65% of the core
clock paths in the slow view    290 to 403 ps from the clock pin
=============================== ===================================================

The fix is to place each SRAM on the 0.048 um grid and to stack them at a pitch of 28.032 um
in place of 28 um. A trial of that floorplan (SRAMs at x = 55.344 um and y = 100.704 um, then
every 28.032 um) reached global routing with no overflow and setup at -90.9 ps, against
-95.2 ps with the SRAMs off track. Its first detailed-routing pass was stopped at 50%, with
4,194 misses against 4,156 at the same point off track. The misses of the earlier runs arise
later in the pass, where the SRAM column is routed, so this trial does not show the fix yet.
