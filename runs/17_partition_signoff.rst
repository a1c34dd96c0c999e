Partition sign-off on the routed on-track partition
===================================================

The partition of ``runs/15_partition_srams_on_track.rst``, routed clean and finished, was signed
off with every check (``signoff run signoff/pimc_branch.toml -j 4 --record``, 1 h 26 min, beside
the top's tree stage and global routing):

.. code-block:: text

   SIGNOFF FAIL pimc_branch (not signed off): 19 passed; failed: routing, ir, drc, lvs, slack,
   clocks, electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

Five of the failures are rows of ``signoff/pending`` that nothing fails under any more, which
the command reports as a failure of their check:

=================== ======================================================== ===================
check               this run                                                 last run
=================== ======================================================== ===================
routing             every net routed, no open or short                       10,390 misses
drc                 no judged marker (37 of 182 windows)                     55 hits
lvs                 every pin on its net                                     300 shorts
clocks              slew within 60 ps at TT                                  82.1 ps on 9 pins
electrical          data slew within limits                                  0.357 ns on 6 pins
slack, hold at FF   +3.9 ps                                                  -1.4 ps
=================== ======================================================== ===================

Those rows are removed. What fails on its own is setup and IR drop:

.. code-block:: text

   fail setup/func/SS: -0.087218 ns (at least 0), u_basis_generator.issue_power$_SDFF_PP0_/QN to
   u_basis_generator.product_high[2][24]$_DFF_P_/D; 260 of 15027 endpoints miss, by 6.836 ns in all
   fail drop/VSS: 0.599 % (at most 0.4), 4.19 mV at sram_clkbuf_9 (53.784, 238.68)

Setup keeps its pending row with the new figure. The VSS drop is new: the worst point is one of
the BUFx12 that now drive the SRAM clock pins, west of the SRAM column. It gets a pending row and
was not diagnosed further. ``rtl`` stays open under its row (``runs/16_partition_rtl_check.rst``).
Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings,
placement, macros, grid, power (53.7 mW), parasitics, corners, sdc, constrained, exceptions.

The run was not repeated with the corrected pending list, so its verdict stays FAIL. The figures
are in ``runs/signoff.csv``.

The scan shift simulation on the same final netlist passes
(``make scan-sim-branch SCAN_WORK=build/scan_s5``):

.. code-block:: text

   scan_in[3] -> scan_out[3]: 1816 flops, not inverting, 256 bits, 0 mismatches
   SCAN PASS: 4 chains, 1027 bits compared
