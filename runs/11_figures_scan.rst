Project figures and scan shift harness on the placed snapshots
==============================================================

The utilization, channel, hold-buffer and threshold-voltage scripts in ``flow/report/`` were
run on the repaired partition placement (``3_6_place_repair_timing.odb``, with the
partition's ``2_floorplan.odb`` for the starting figure) and on the placed top
(``3_place.odb``). These databases predate clock tree synthesis, so the figures are early
readings and not the sign-off values, which ``make figures`` takes from the final databases.

Counting rules
--------------

Utilization is the area of every standard cell, taps and tie cells included and fillers
and decaps left out, over the core area less the SRAMs and their 1.0 um row halo
(``MACRO_ROWS_HALO_X`` and ``_Y``), clipped to the core. The soft blockage along the SRAM pins
is not subtracted. The hold-buffer and SLVT shares count logic cells only, so taps, fillers
and decaps are left out of both the numerator and the denominator. This matters at the top,
whose short channel rows hold 18,324 taps against 12,525 logic cells. A hold buffer is a
cell that ``repair_timing -hold`` named ``hold<N>``. The chip figures add eight copies of the
partition, counted from the instances of ``pimc_branch`` in the top database, to the top.

Figures on the snapshots
------------------------

.. code-block:: text

   2_floorplan.odb  57813 cells of 7707.8 um2, utilization 52.13%
   3_6_place_repair_timing.odb  68448 cells of 8623.1 um2, utilization 58.32%
   pass  starting utilization 52.13% is 54% within 3 points
   pass  widest channel 8.040 um is at most 12.0 um
   pass  chip: hold buffers 0.02% of cell area, under 10%
   pass  chip: SLVT 13.28% of 537445 cells, at most 35%

=============================== =========== ========= =========== ========
figure                          partition   top       chip        target
=============================== =========== ========= =========== ========
utilization at floorplan        52.13%                            54%
utilization after placement     58.32%
widest channel                              8.040 um              12 um
hold buffers of cell area       0.02%       0.00%     0.02%       < 10%
SLVT share of cells             13.48%      4.90%     13.28%      35%
=============================== =========== ========= =========== ========

The 19 hold cells of the partition match the 19 buffers that the placement repair reports
(``[INFO RSZ-0032] Inserted 19 hold buffers``). On a scratch copy repaired again with a
60 ps hold margin, the script counted 1,389 cells named ``hold<N>`` (1.63% of the partition),
every one a buffer.

With the SRAMs counted as cells over the whole core, as the integration notes count it,
the same databases give 55.10% and 60.78%. The starting figure therefore sits 1.9 points
under 54% by the rule above and 1.1 points over it by the other. The check accepts
3 points either side, as the floorplan check does.

Failures on bad inputs
----------------------

Each script was run once on an input that must fail. Every run printed FAIL and exited
with status 1.

=================================================== =============================================
input                                               result
=================================================== =============================================
top copy with ``u_branch4`` moved 5 um east         ``FAIL  widest channel 13.040 um is at most 12.0 um``
starting target raised to 60%                       ``FAIL  starting utilization 52.13% is 60% within 3 points``
hold limit lowered to 0.01%                         ``FAIL  partition: hold buffers 0.02% of cell area``
SLVT cap lowered to 10%                             ``FAIL  partition: SLVT 13.48% of 65615 cells``
=================================================== =============================================

Scan shift harness
------------------

The chains in the snapshot are tied off, so the tracer stops on every ``scan_out`` bit
(``scan_out[0] is tied off by TIELOx1_ASAP7_75t_R``). To develop the harness, a scratch copy
of the partition snapshot was stitched with the project's stitching script and written as a
netlist. The tracer found four chains of 1,815, 1,815, 1,815 and 1,816 flops holding all
7,261 scan flops. The first three invert and the fourth does not, as an odd and an even
number of ``QN`` stages must.

The shift simulation (Icarus 13, the kit's Verilog models, all functional inputs driven
with random values every cycle) then shifted 2,072 cycles and compared 256 or 257 bits at
the end of each chain. It took 10 minutes.

.. code-block:: text

   Cycle 2000 of 2072: 743 bits compared, 0 mismatches
     scan_in[3] -> scan_out[3]: 1816 flops, not inverting, 256 bits, 0 mismatches
   SCAN PASS: 4 chains, 1027 bits compared

Two bad netlist copies were made from the same netlist. In the first, the SI pin of one flop
in chain 1 was reconnected to the flop two places ahead of it. The tracer failed on it
(``FAIL  1 scan flops are on no chain``, chain 1 now 1,814 flops and not inverting). In
the second, the SE pin of one flop in chain 1 was tied low. The tracer passed, because it
follows SI pins only, and the simulation failed on chain 1 alone:

.. code-block:: text

     scan_in[1] -> scan_out[1]: 1815 flops,     inverting, 257 bits, 136 mismatches
   SCAN FAIL: 136 of 1027 bits differ

=================================== ============= ==============
netlist                             tracer        simulation
=================================== ============= ==============
stitched scratch copy               pass          pass
one SI pin moved                    fail (exit 1) not run
one SE pin tied low                 pass          fail (exit 1)
=================================== ============= ==============

Verilator 5.046 was tried first and failed on the good netlist with about half the bits
wrong. A four-flop test showed the cause: data passed a flop on the plain clock and the
next flop behind a clock gate on the same edge. The harness therefore uses Icarus.

What is not covered yet
-----------------------

The harness has not run on the project's own stitched partition or on the top. At the
partition's rate, a top run with eight partitions is expected to take more than an hour.
The simulation has no delays, so it checks connectivity and polarity, not shift timing,
which sign-off covers in the ``shift`` mode.
