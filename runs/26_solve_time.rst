Solver solve time on the current RTL
====================================

Why
---

The specification's solve-time figures (section "Shortest block") came from a unit test
that predates the solver's operand and update stages, and the test was not kept. Those
stages add three cycles to the drain of every array step, so the figures understated the
solve time and the table of the largest iteration count per block length rested on them.

Test
----

``make solver-test`` (``tb/solver/run.sh``) builds ``pimc_branch`` with the top's
``scalar_divider`` in Verilator, once for each ``MAC_CELLS`` value. The second value comes
from a copy of ``rtl/pimc_pkg.sv`` in ``build/solver``. The partition runs on random TX
samples 17 or 18 cycles apart (nominal 17.29 cadence, every 17, or random) with RX built
from the own stream's third-order term. The divider's other seven ports are stand-ins that
ask in the same cycle as the partition, at random, or not at all. Each episode resets the
partition, picks the iteration count (1 to 12 in turn), the block length (half of the time
the shortest that the formula allows), cadence, contention, port and ``DIAG_LOAD``, and
runs until two or three solves have ended.

The test reads the figures, the divider term and the table from the specification, and
fails on any of these:

* a correlation update, a start or an iteration over its figure, in array cycles or wall
  cycles (an iteration's wall time leaves out its divisions);
* a division over 8 x 24 cycles at the solver, or a quotient more than 40 cycles after
  its request is taken;
* a solve of ``K`` iterations longer than ``cycles(K)``, timed from the block boundary;
* a discarded block where ``cycles(K)`` is shorter than the block at its own cadence;
* ``SOLVE_COUNT`` or ``DIVERR_COUNT`` that differs from the solves seen;
* a correlation update and a CG step in the array in one cycle;
* no solve of some ``K`` run to the end, or no division served after seven others;
* a table of iteration counts that does not follow from the formula.

It prints ``FIGURE`` lines per value (worst over the seeds) and ``SOLVER PASS`` or
``SOLVER FAIL``. The default run (8 seeds of 36 episodes per value, 2 threads) takes 77 s,
48 s of it building:

.. code-block:: text

   solver: MAC_CELLS 2, 8 of 8 seeds pass
   FIGURE mac_cells_1_iteration_wall_cycles 940
   FIGURE mac_cells_1_solve_margin_cycles 188
   solver: MAC_CELLS 1, 8 of 8 seeds pass
   SOLVER PASS

Figures
-------

The figures are the worst of two sweeps of seeds 1 to 60, about 10,000 solves and 70,000
iterations per value. The first sweep ran with the wall limits lifted
(``SOLVER_SEEDS="$(seq 1 60)" tb/solver/run.sh +start_wall=100000 +iteration_wall=100000``)
and gave 636 and 940 for the iteration. The second ran against those figures, and five of
its 60 seeds failed for ``MAC_CELLS`` 1 with iterations of 943 to 949 cycles, all at the
nominal or random cadence. The specification takes 949. The array cycles are fixed by the
schedule and did not change.

========================================== ======== ======== ======== ========
figure (cycles)                            2 before 2 after  1 before 1 after
========================================== ======== ======== ======== ========
correlation update, array busy             45       45       90       90
start, array                               96       96       168      168
start, wall with correlation running       311      370      567      577
iteration, array                           132      132      204      204
iteration, wall with correlation running   501      636      841      949
========================================== ======== ======== ======== ========

A division took 29 cycles with the divider free and 183 at most (seven served ahead at 22
cycles each), within the formula's 8 x 24 = 192. With the sample period of 17.29 cycles,
the largest ``K`` per block length becomes:

============ =============== =============== =============== ===============
block length 128             256             512             1,024
============ =============== =============== =============== ===============
MAC_CELLS 2  2, now 1        4, now 3        9, now 8        12
MAC_CELLS 1  1               3, now 2        6               12
============ =============== =============== =============== ===============

A 64-sample block is still too short for any solve. In the default run no solve came
closer to ``cycles(K)`` than 188 cycles.

Failing case
------------

With the iteration figure lowered to 900 (``SOLVER_SEEDS=61 tb/solver/run.sh
+iteration_wall=900``), ``MAC_CELLS`` 2 passes and ``MAC_CELLS`` 1 fails with 58 errors,
and the script exits 1:

.. code-block:: text

   MAC_CELLS 1: ERROR cycle 385371: iteration took 904 cycles without divisions, limit 900
   MAC_CELLS 1: ERROR cycle 990135: iteration took 940 cycles without divisions, limit 900
   solver: MAC_CELLS 1, 0 of 1 seeds pass
   SOLVER FAIL

A copy of the specification with 3 in place of 2 for ``MAC_CELLS`` 1 at 256 samples is
refused before any build:

.. code-block:: text

   spec_figures: MAC_CELLS 1, block 256: the table says K <= 3, the formula gives K <= 2

Open points
-----------

* The wall figures are the worst seen, and the tail is not settled. The second sweep found
  iterations 8 cycles over the first sweep's worst. A rough count of the correlation
  updates that can fall inside an iteration allows well over 1,000 cycles, so the figures
  are not a bound.
* The test runs one partition with stand-ins on the divider, not eight partitions in
  lockstep, and only the RTL. The top and the netlists were not run.
* At the reset ``DIAG_LOAD`` (16) and TX of 4,096 or 8,192 peak, most solves on this
  traffic ended on a division error with ``d^H q`` negative. The test writes ``DIAG_LOAD``
  of 1,024 to 16,384, and 39 of 10,994 solves (``MAC_CELLS`` 2) and 68 of 10,755
  (``MAC_CELLS`` 1) in the two sweeps still ended on one.
* The bench's ``blocks`` case runs 256-sample blocks with three iterations, which is now
  outside the table for ``MAC_CELLS`` 1. The bench was not run here.
