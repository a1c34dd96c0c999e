Clean rebuild of both levels
============================

Why
---

The release is to be rebuilt by ``make signoff`` from a fresh clone with an empty ``build/``.
Both levels' final databases so far were built in working folders (``build/branch_s10``,
``build/top_s10``) whose stages ran over several sessions, and the top's base lost its stage
stamps to a rebuild started by mistake (``runs/top_14_eco_clock_slew_hold.rst``). This record
follows the clean rebuild.

How it runs
-----------

A clone of commit ``c577d1e`` in a folder of its own, with ``build/`` a link to an empty folder
outside it, started at 07:58 on 2026-12-27 with the build steps of ``make signoff`` (``make
views-cts-branch views-branch``, then ``make final-top``), which stop at the top's routed base.
The hold ECO, the sign-off runs and the figures come after, with the commit that the ECO's
rework (``runs/top_15_eco_axi_root_merged_parasitics.rst``) ends on; no stage before the hold
ECO has changed since ``c577d1e``, so their keys, and ``make``'s choice to keep them, stay the
same. The whole takes more than one working session (about 10 hours one step after another;
``make signoff`` now overlaps the sign-off runs with the build and the figures), and ``make``
resumes from the content-keyed stamps.

The partition
-------------

Stage keys and results of the clean partition against ``build/branch_s10``, the build that was
signed off (``runs/25_partition_rebuild_on_logic_fix.rst``):

============================== ==================================================
stage                          clean rebuild against build/branch_s10
============================== ==================================================
synthesis to routing           the same stage keys (same stamp names)
clock tree database            ``4_cts.odb`` identical (``cmp``)
early views                    LEF, three Liberty views and their SDC identical
detailed route                 24,595, 4,177, 3,179, 139, 4 and 0 violations, as before
routed base                    ``6_final.def`` and ``6_final.v`` identical, ``6_final.spef``
                               identical but for its date line
clock ECO (final database)     ``6_final.def`` and ``6_final.v`` identical
views for the top              LEF, three Liberty views and their SDC identical
============================== ==================================================

The flow repeats exactly at its pinned thread counts. The partition's detailed route took
1 h 52 min here beside other runs (1 h 35 min alone before).

The partition's build ended at 13:42 (20,650 s, 5 h 44 min, beside CI, the ECO trials and
their timing sessions), and the top's synthesis followed. The top's
detailed route (1 h 40 min alone) cannot end before this session does, so the rebuild goes on
in the next session from the stamps that this one leaves.

End
---

The rebuild did not finish. The machine that held its ``build/`` was replaced between working
sessions, and with it every database of this rebuild and of ``build/branch_s10`` and
``build/top_s10``. The RTL was then repaired (``runs/28_rtl_repairs.rst``), so the next build
of both levels is the layout of the repaired RTL, from an empty ``build/`` with the same flow.
