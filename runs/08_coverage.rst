Coverage of the RTL by the testbench
====================================

The coverage check of ``signoff`` runs the top-level testbench on the RTL and counts the
lines and branches that its eleven runs reach. The bar is 90% of each at both levels. It
was run once on the bench as it stood and once after the extension below:

.. code-block:: text

   signoff run signoff/pimc_top.toml --only coverage -j 3 --out build/signoff/cov_top
   signoff run signoff/pimc_branch.toml --only coverage -j 3 --out build/signoff/cov_branch

Both levels were above the bar before any change. The uncovered points were read from
``coverage/uncovered.txt`` and sorted into specified behaviour that no run exercised, and
code that no legal stimulus reaches.

Tests added
-----------

Three behaviours of the interface had no run. The specification takes ``CTRL.iterations``
0 as 1 and 13 to 15 as 12, and clearing ``CTRL.adapt`` during a solve stops it after any
division in flight, with no hand-over after it (interface document, section Requests that
meet).
The ``overrun`` run now ends with a second power-on reset and a section that tests them,
with no model data. The bench drives the same traffic on two stream pairs, so that branches
2, 3 and 6 see exactly the samples of branches 0, 1 and 4, in the same cycles:

====== ======================= ======== ===================================================
branch ``CTRL.iterations``     block    checked against
====== ======================= ======== ===================================================
0      0                       256      branch 2 with 1
1      15                      1,024    branch 3 with 12
4      13                      1,024    branch 6 with 12
5      3, ``CTRL.adapt``       256      its own active set at the stop, and branch 7, which
       cleared during a solve           keeps adapting on the same traffic
====== ======================= ======== ===================================================

Every cancel sample of a branch must equal that of its mirror in the same cycle
(6,777 samples compared). After the first hand-over of the 1,024-sample branches and the
end of every solve, the active coefficients and the hand-over, solve, division-error and
discard counts must agree between mirrors, and each branch must have made a hand-over.
Branch 5 must show no solve running and no adaptation within 600 cycles after
``CTRL.adapt`` is cleared. From then on its counts and active set must not change, and
every one of its cancel samples must match the bench reference with that set, while
branch 7's ``HANDOVER_COUNT`` must still rise. The section adds about 46,000 cycles to
the run.

To show that the section can fail, each rule was broken in turn in a copy of the RTL
under ``build/scratch`` (0 taken as 2, no cap at 12, a stop that never ends the solve),
and ``overrun`` was run on each. All three fail:

.. code-block:: text

   0 as 2:     ERROR 19831.6 ns cycle 21075: mirrored streams 0 and 2 cancelled to dffdc220 and db40c484
   no cap:     ERROR 44748.3 ns cycle 47554: mirrored streams 4 and 6 cancelled to 62ef3622 and 62d4375a
   no stop:    ERROR 16256.7 ns cycle 17276: branch 5 STATUS d 612 cycles after CTRL.adapt was cleared

The bench and mutant checks were run again on the extended bench:

.. code-block:: text

   signoff run signoff/pimc_top.toml --only lock,design,bench,mutants -j 3 --out build/signoff/v2_mutants_top
   PASS  bench        14 of 14 items passed, 516 s
   PASS  mutants      2 of 2 items passed, 1316 s
   all       27 of 30 caught (2 others proved equivalent)
   control   19 of 20 caught (2 others proved equivalent)
   figures: bench_branch_msps=62.51 bench_rx_latency_cycles=22

All eleven runs pass. Run one after another from the same build, they took 15.8 s
together while other jobs ran on the machine (at most 40 s), of which ``overrun`` took 2.9 s. The
check's own figure ``rtl_simulation_s`` reads 7.06. ``FIGURE branch_msps`` is 62.51 (at least 61.44) and ``FIGURE rx_latency_cycles``
is 22 (at most 30). The survivors are the four of the previous mutant record (6, 16, 25
and 94), none of which changes a port.

Results
-------

================ ====================== ====================== ======================
level            figure                 before                 after
================ ====================== ====================== ======================
``pimc_top``     lines                  98.26% (1637 of 1666)  98.74% (1645 of 1666)
``pimc_top``     branches               97.24% (670 of 689)    97.68% (673 of 689)
``pimc_branch``  lines                  97.97% (1205 of 1230)  98.62% (1213 of 1230)
``pimc_branch``  branches               96.81% (485 of 501)    97.41% (488 of 501)
================ ====================== ====================== ======================

What stays uncovered
--------------------

====================================== ===================================================
place                                  reason
====================================== ===================================================
``mac_cell.sv:227`` and ``229``,       not reachable. A kernel part is at most 2^16 in
saturation of R and p                  magnitude, so one update adds at most 2^21 to an R
                                       part and 2^19 to a p part. A block of 1,024 samples
                                       gives at most 256 updates (128 with one MAC cell),
                                       and the sums stay under 2^29, below the 2^31 limit.
``register_bus.sv:242``, else arm      not reachable. Pair 0 loads its reply station only
                                       on an acknowledge of one of its own branches, so one
                                       of the two arms above is always taken.
``scalar_divider.sv:133``, default     not reachable. It is the recovery for the two state
                                       codes that the sequencer never enters.
``scalar_divider.sv:202``, zero        reachable only if a CG residual becomes exactly
numerator with a positive denominator  zero in the middle of a solve. The first division
                                       of a solve with a zero residual has a zero
                                       denominator too, and that is answered as an error.
``cg_engine.sv:97`` to ``100``,        reachable in principle with a badly conditioned
32-bit saturation of the CG vectors    R (for example a constant-envelope TX and
                                       ``DIAG_LOAD`` 0), which gives large steps. The
                                       values then follow only from the model, and no case
                                       of the model drives this yet.
``cg_engine.sv:109`` and ``110``,      reachable in principle when the solution has a
negative 18-bit saturation             coefficient below -1.0. For the normalized R it is
                                       not reached, because an off-diagonal entry of a
                                       correlation matrix is no larger than its largest
                                       diagonal entry, apart from rounding.
``cg_engine.sv:132`` to ``139``,       reachable in principle with extreme signal levels,
left shifts and right shifts past 40   which set the exponents of the CG steps. As above,
in ``shift_wide``                      the values need a case of the model.
====================================== ===================================================

The points marked as reachable in principle need expected values that only the model can
give, so they are left for a new case of the model. No exclusion was added, and the check
passes with them counted.
