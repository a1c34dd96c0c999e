Top placement bring-up
======================

The first placements of ``pimc_top`` ran on the full top RTL, with partition views written
in a scratch area from the partition flow's placed database (LEF, and one Liberty view per
corner, each in a session of its own). The partition flow had not yet written its own
views, so every figure here rests on those scratch views and counts as an estimate. Four
faults stopped the flow, one after another.

Fences emptied by the scan swap
-------------------------------

Global placement diverged at its first iteration:

.. code-block:: text

   [WARNING GPL-0306] GPL component has no placed instances.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

The fences were filled in the floorplan script, and the scan flop swap that follows it
destroys every register instance and creates a new one. The fence groups were then empty.
The fences are now made after the swap, in the post-floorplan step, and a fence that would
be empty is left out with a warning.

Fence edges off the site grid
-----------------------------

Detailed placement failed its region check on seven registers, among them the divider flop:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (7).
    u_clock_divider.divided_clock$_SDFF_PP0_
   [ERROR DPL-0033] detailed placement checks failed.

The clock fence ended at x = 214.014 um, between two sites, and the legalizer left the flop
across its edge (212.976 to 214.056 um). Fence edges are now rounded inward to the site grid
(0.054 um) and to whole rows.

Timing-driven placement aborts
------------------------------

With the partition's timing views loaded, timing-driven global placement stopped after
ten minutes in the resizer:

.. code-block:: text

   Assertion '__n < this->size()' failed.
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   12# gpl::TimingBase::executeTimingDriven(bool)

``GPL_TIMING_DRIVEN`` is now 0 for the top. Setup is repaired after detailed placement
instead (the post-placement step runs ``repair_timing`` and legalizes again).

Routability-driven placement does not settle
--------------------------------------------

Without timing, global placement ran 2,300 iterations with the overflow swinging between
0.47 and 0.95. The routability pass counted the partitions as blocked tiles:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 2093.8754
   [INFO GPL-0042] Number of overflowed tiles: 397365 (76.36%)
   [INFO GPL-0051] Inflated area:                 952.769 um^2 (+77.15%)

Each pass inflated the cells by three quarters and undid the spreading. The top's rows are
lightly used, so ``GPL_ROUTABILITY_DRIVEN`` is now 0, and the station fences take only the
lowest 15 rows of the strip, which leaves room for the free logic above them. Global
placement then converged in 378 iterations.

======================================== ================= ==================
run                                      global placement  detailed placement
======================================== ================= ==================
fences filled before the scan swap       diverged (NaN)    --
fences off the site grid                 converged         7 cells across
timing-driven, partition views loaded    aborted           --
routability-driven                       no convergence    --
both off, station fences 15 rows         378 iterations    clean
======================================== ================= ==================

Not checked here: routing congestion, which the router will show, and whether the
partition flow's own views behave like the scratch ones.
