First placed top and its early sign-off
=======================================

``pimc_top`` was placed on two outlines of the partition, each time with views written in a
scratch area from the partition flow's placed database, because the partition flow had not
yet written its own. All figures rest on those views and are estimates. Clocks are ideal,
and parasitics come from placement.

Run A used the partition of 44.064 x 378 um, which made the die 420.066 x 403.38 um.
Run B used the widened partition of 64.152 x 255.69 um, from its global placement, which
makes the die 580.77 x 281.07 um. The floorplan, pin, fence and power grid scripts took
both without change, since they read the partition's size from its LEF.

Placement
---------

In run A, four shared-divider endpoints failed after detailed placement, and the
post-placement repair closed them by resizing five cells:

.. code-block:: text

   [INFO RSZ-0094] Found 4 endpoints with setup violations.
       final |  0 |  5 |  0 |  0 | 0 | +0.0% |    3.299 | -11950.0 |   0.0 |  0 | u_scalar_divider.half_den\[93\]$_DFF_P_/D

The report session, which reads the database afresh, put the same endpoint at -4.0 ps:

.. code-block:: text

   worst slack max -4.0
   tns max -4.0
        -4.0 ps  u_scalar_divider.selected[0]$_DFFE_PP_/QN -> u_scalar_divider.half_den[93]$_DFF_P_/D

The path leaves the divider's ``selected`` register, crosses the strip through four long-wire
buffers and ends in the operand mux (911 ps of arrival against 843 ps required before the
repair). The select of the eight operands spans the whole die, so a station on it would
remove this path for good.

In ``shift`` the only failure is ``s_axi_aclk``, where the falling edge of ``clk_scan``
arrives through the unbuffered clock net 1,267 ps late (-296.8 ps). The clock tree
removes it. Every other ``shift`` endpoint had more than 5.6 ns of slack.

==================================== ========================= ==========================
figure                               run A (44 x 378 um)       run B (64 x 256 um)
==================================== ========================= ==========================
die (um)                             420.066 x 403.38          580.77 x 281.07
top cells after synthesis            10,757                    10,757
WNS, TNS at SS, func (ps)            -4.0, -4.0                -2,511, -2,597,927
WNS at SS, shift (ps)                -296.8 (``s_axi_aclk``)   not run
hold at FF, func (ps)                +2.3                      -2,813
root gate to clock pin (um)          2.1                       2.1
power grid step (s)                  202                       25
global, detailed placement (s)       84, 93                    106, 265
==================================== ========================= ==========================

Every failing endpoint of run B is a partition input pin, led by the reset pins:

.. code-block:: text

   -2511.4 ps  u_register_bus.east_reset$_DFF_P_/QN -> u_branch0/reset
   -2314.1 ps  div_ack[0]$_SDFF_PP0_/QN -> u_branch0/div_ack

Run B's views came from the partition's global placement, before legalization and repair,
so their input checks carry the partition's unbuffered internal nets. They say nothing
about the top, and run B's timing waits for the partition flow's own views. Note also
that one register (``u_register_bus.east_reset``) drives the reset of all eight
partitions, because synthesis merged the reset pipeline's stations, which all carry the
same value.

Early sign-off
--------------

``signoff run --early`` on the placed database of run A gave SIGNOFF PARTIAL, with lock,
placement, exceptions, constrained and sdc passed:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 44 s
           note: 32 scan pins have no driver yet, which only an early run allows
           note: timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n
   PASS  sdc          20 of 20 items passed, 45 s

Earlier early runs had failed on ports that no port entry covered (scan ports in ``func``,
every port in ``shift``, the clock and reset drivers), on ``s_axi_aclk`` without a budget
in ``shift``, and on the partition instances taken as typical-only, because the three
scratch views were copies of one file. The configuration now has port entries for those
ports, ``s_axi_aclk`` is timed as data in ``shift``, and the views differ by corner.

Not run or not checked: routing, the clock tree, hold repair of the shift paths, IR drop
on the bump array, DRC of the power grid's via arrays, and the partition flow's own views.
