Early sign-off of the partition constraints
===========================================

``signoff run --early`` was run on the globally placed database of the partition with the
first version of the mode SDCs. Lock, taps, exceptions and constraint coverage passed, and
the SDC check failed on four items:

.. code-block:: text

   FAIL  sdc          16 of 20 items passed, 112 s
           fail derate/func: fakeregfile_64x64 -early -cell_check: the derate helps, by 10%
           fail driver/func: clk: no set_driving_cell for both edges, min and max
           fail derate/shift: fakeregfile_64x64 -early -cell_check: the derate helps, by 10%
           fail driver/shift: clk: no set_driving_cell for both edges, min and max
   figures: timed_endpoints=14452 exceptions=4 excepted_endpoints=0

The SRAM's hold checks had an early derate of 0.90, which shortens the hold requirement.
Both check derates of the typical-only SRAM view are now 1.10. The clock port had no
driving cell, because the driver was set on the data inputs only. Every input, the clock
included, now has ``BUFx2_ASAP7_75t_R`` as its driver.

============================== ========== ==========
item                           before     after
============================== ========== ==========
SRAM check derate, early       0.90       1.10
driving cell on ``clk``        none       BUFx2
sdc items passed               16 of 20   20 of 20
============================== ========== ==========

The run after the fix, on the database of the second placement run, passed every check that
an early run makes:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 82 s
   PASS  exceptions   3 of 3 items passed, 82 s
   PASS  sdc          20 of 20 items passed, 83 s
   SIGNOFF PARTIAL pimc_branch (not signed off): 5 passed

An early run judges no slack, no clock latencies and no reference pins, so the port
budgets against the mean arrival are first tested after the clock tree.
