Design review
=============

The plan was reviewed before design work against the requirements alone, by working
concrete cases through it. A second review of the plan added the cases marked R2. Each row gives the failing case, the fix that the specification now
carries, and the bench run or layout run that shows it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The partial sum of taps ``n-1`` and ``n-2`` for the first sample of a block was formed with the old set, so one sample per block mixed two sets.
     - serious
     - Active, staging and result sets, with one swap point after the tap-``n`` MACs. The first sample of the next block is the first on the new set.
     - bench ``blocks``, ``workload``
   * - DR-02
     - A solve cut at a boundary restarted from the same coefficients, so short blocks never adapted.
     - serious
     - A solve runs on across boundaries and hands over its last completed iterate; the accumulating bank restarts and the block is counted.
     - bench ``overrun``
   * - DR-03
     - A request held for one AXI cycle was seen on two core edges, and a one-cycle reply could be missed.
     - serious
     - One-core-cycle strobe in the first core cycle of an AXI cycle; the reply is held at the top until the AXI side takes it.
     - bench ``registers``
   * - DR-04
     - Muting one TX stream dropped two whole branches.
     - serious
     - ``rx_valid`` defines a sample; a TX stream without valid is zero and counted.
     - bench ``streams``
   * - DR-05
     - Root gates at the die centre gave 290 ps of gated clock wire on the outer branches.
     - serious
     - One gate under each partition's clock pin at a leaf of a balanced trunk.
     - flat clock report, runs/top_06_signoff.rst: one root gate under each clock pin, but the
       partitions' mean arrivals spread over 133 ps at SS, so the trunk is not yet balanced (open)
   * - DR-06
     - No AXI clock left the block, so the master's phase was unknown by a full core cycle.
     - serious
     - ``clk_axi`` is forwarded on ``s_axi_aclk`` and the AXI budgets count from it.
     - signoff timing ``func``
   * - DR-07
     - An AXI write to a branch in reset was lost with OKAY, and an idle power-on dropped the first RX sample.
     - serious
     - ``reset_done`` per branch keeps its gate open and its window answers SLVERR until set.
     - bench ``resets``, ``idle``
   * - DR-08
     - The enable term overrode wake-up, so a read of a disabled branch hung and a quotient in flight was lost.
     - serious
     - The enable only drops samples. The gate opens for a reset or an access and closes only with ``busy`` low.
     - bench ``registers``, ``idle``
   * - DR-09
     - A 64-sample block had too few free array cycles for one iteration with one cell.
     - serious
     - As DR-02, and the shortest block per iteration count is specified.
     - bench ``blocks``
   * - DR-10
     - A coefficient set took 24 AXI writes, so samples were cancelled with half a set.
     - serious
     - Writes go to the staging set and take effect together through the apply bit.
     - bench ``blocks``
   * - DR-11
     - AXI outputs driven from ``clk_core`` flops met a 941 ps window against a 1,035 ps budget.
     - serious
     - Every flop that drives an AXI output is on ``clk_axi``; the AXI domain has its own reset hold-off.
     - signoff timing ``func``; bench ``resets``
   * - DR-12
     - At the SLVT cap, idle power was 17 to 20% of full load.
     - serious
     - RVT first, SLVT near 10%, top stations gated by their valid, ratio measured from placement.
     - ``make power-ratio``: idle 4.3% of full load on the placed databases, an estimate (power ratio run record)
   * - DR-13
     - A misaligned TX valid dropped RX samples.
     - minor
     - As DR-04; a sample sooner than 17 cycles passes with a zero estimate and is counted.
     - bench ``streams``
   * - DR-14
     - Single-point bump sources read 2.7% IR drop at the top.
     - minor
     - 16 um pads at 50 um pitch as footprints on M9; split 0.4% partition, 2.1% top.
     - signoff ``ir``: partition passes; top 1.45% (10.1 mV) at the bump array, runs/top_06_signoff.rst
   * - DR-15
     - ``clk_axi`` sinks budgeted 90 ps late needed about 150 ps of hold buffering per path.
     - minor
     - ``clk_axi`` sinks are balanced to the ``clk_core`` mean.
     - flat clock report and hold buffer script, runs/top_06_signoff.rst: hold buffers 5.27% of the
       chip's cell area; the ``clk_axi`` registers were reached by no clock in that build (copied
       clock mux), so their balance is not measured yet (open)
   * - DR-16
     - Three MAC cells need three read-modify-write streams into a bank's two 1R1W SRAMs.
     - minor
     - ``MAC_CELLS`` is 1 or 2.
     - trial synthesis record
   * - R2-1
     - After a joint reset the AXI outputs held stale READY and VALID, and the master's first edge completed a transfer that was then discarded.
     - serious
     - ``s_axi_aclk`` is stopped low while the AXI domain is in reset or hold-off, so every AXI output flop is cleared before the first edge.
     - bench ``resets``
   * - R2-2
     - A solve that converged early ended on a zero denominator and kept the old coefficients.
     - serious
     - A division error hands over the last completed iterate.
     - bench ``fullscale``
   * - R2-3
     - Neither reset cleared the register bus, so a stale reply or a hang followed a reset alone.
     - serious
     - ``axi_rst_n`` clears the bus's pending and reply state; ``rst_n`` completes an outstanding access with SLVERR; each reset lasts at least 32 core cycles.
     - bench ``resets``
   * - R2-4
     - The root gate closed before ``busy`` could rise, so a sample stalled in the partition.
     - serious
     - The gate stays open 32 cycles after the branch's last valid.
     - bench ``idle``
   * - R2-5
     - A single coefficient write after stopping adaptation applied an unswapped solve.
     - serious
     - Stopping adaptation drops a pending hand-over and copies active to staging.
     - bench ``fullscale``

Review of the first full pass
-----------------------------

The landed design was reviewed again after both levels had been routed and signed off once.
Each row gives the finding, what was done and the run that shows where it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 20

   * - id
     - failing case
     - status
     - what was done
     - run
   * - C-01
     - The partition's own tree takes 330 to 360 ps against its 240 ps share, and its routed
       flops spread 106.7 ps against 80 ps.
     - open
     - Every stage estimates clock wires on M5, and clock gates whose flops lie more than 60 um
       apart are cloned by site; the partition ECO delays early groups on the extracted
       parasitics where their spread needs it. On the final partition sign-off reads 54.8 ps of
       skew and 282.0 ps of latency at SS, so skew is closed at the partition; the latency stays
       over the 240 ps share. Flat on the top's hold ECO every clk_core flop and SRAM clock pin
       is within 595 ps (563.1 ps at most at SS), and the skew across the hierarchy is 96.4 ps at
       SS, but 129.7 ps at FF and 116.5 ps at TT, where the clk_axi registers come early (270.2
       ps at FF against clk_core flops up to 399.9 ps). The reworked hold ECO delays the AXI
       tree at its root; on its first trial (not a sign-off run) the skew across the hierarchy
       is 88.8, 87.0 and 96.3 ps at SS, TT and FF, passing. The partition rebuilt on the
       repaired RTL takes 273.0 ps with a skew of 49.1 ps (sign-off). Flat on the signed-off
       top of the repaired RTL every clock pin is within its insertion limit (555.3 ps at most at
       SS) and the skew across the hierarchy is 90.5, 92.2 and 95.1 ps at SS, TT and FF; the
       partition's own latency stays over its 240 ps share.
     - ``runs/23_partition_closure_build.rst``, ``runs/25_partition_rebuild_on_logic_fix.rst``,
       ``runs/top_14_eco_clock_slew_hold.rst``, ``runs/top_15_eco_axi_root_merged_parasitics.rst``,
       ``runs/28_rtl_repairs.rst``, ``runs/top_16_clock_balance_repaired_rtl.rst``
   * - C-02
     - Hold buffers: 9.46% of the partition's cell area and 26% of the top's.
     - closed
     - The scan chains keep to their clock groups at both levels, the tree is estimated on M5,
       and the top repairs hold once, on the routed extraction, in its hold ECO. The final
       partition is at 2.14% (2,752 cells) and the top's hold ECO at 7.86% (2,593 cells),
       measured on their final databases by the project's hold buffer script.
     - ``runs/25_partition_rebuild_on_logic_fix.rst``, ``runs/top_14_eco_clock_slew_hold.rst``
   * - C-03
     - Top hold fails by 128.7 ps (func, FF) and 200 ps (shift, FF) from ``clk_axi`` registers
       into scan inputs of ``clk_core`` registers.
     - closed
     - The top's chains keep to their clock groups, and the hold ECO repairs the routed top in
       one pass per mode and corner with sign-off's constraints, sign-off's Liberty for the clock
       gates and no exception of its own, timed on the extraction merged with estimates of the
       changed nets, with hold cells kept off setup-critical nets. On the repaired RTL the ECO's
       AXI root delay and north strip thresholds are set from the arrivals measured on the first
       build (one BUFx2 in place of four, LVT in place of RVT), and the partitions' clock pins
       carry 10 ps more hold uncertainty. Sign-off passes: hold +8.9, +10.1 and +3.1 ps (func at
       SS, TT and FF) and +1.1 ps (shift at FF), setup +15.6 ps at SS; flat hold +4.7 ps at FF.
     - ``runs/top_10_signoff.rst``, ``runs/top_13_top_on_final_partition.rst``,
       ``runs/top_14_eco_clock_slew_hold.rst``, ``runs/top_15_eco_axi_root_merged_parasitics.rst``,
       ``runs/28_rtl_repairs.rst``, ``runs/top_16_clock_balance_repaired_rtl.rst``
   * - C-04
     - In shift, ``s_axi_aclk`` is timed as a data output and fails output hold by 209.8 ps.
     - closed
     - ``s_axi_aclk`` carries the forwarded scan clock ``clk_scan_out`` in shift, and the AXI
       ports count from it, as in functional mode.
     - ``runs/top_10_signoff.rst``
   * - C-05
     - Top VSS drop 2.54% against its 2.1% share at a tree buffer in a channel.
     - closed
     - The rebuilt top drops 1.21% at worst, in the south strip. Its channels hold 26 cells
       (repeaters of long nets and the north spine) where the previous top's held 53, among
       them the H-tree's branch buffers at the old worst point. The grid was not changed.
     - ``runs/top_10_signoff.rst``
   * - C-06
     - The flat clock report's skew across the hierarchy is set by the divider flop.
     - closed
     - The clock report puts the divider flop in a group of its own, reported on the divider
       path, and leaves it out of the skew.
     - flat clock report (``make clock-report``)
   * - C-07
     - The partition's floorplan settings name M5 and M6 for its clock nets, while global
       routing uses M4 to M6.
     - closed
     - The floorplan settings set M4 as the lowest clock layer, which global routing uses, and
       the override in the routing settings is gone. The closure build is the first built so.
     - ``runs/23_partition_closure_build.rst``
   * - C-08
     - The top's figures come from a top built on an earlier partition.
     - closed
     - On the repaired RTL the partition is signed off (``SIGNOFF PASS`` on the ECO of
       ``build/branch``), and the top is built on its views in ``build/top`` and signed off on
       them (``SIGNOFF PASS pimc_top: 29 passed``); the flat figures read that pair of
       databases. The README names the build and commit of each figure.
     - ``runs/28_rtl_repairs.rst``, ``runs/top_16_clock_balance_repaired_rtl.rst``
   * - C-09
     - At TX levels of -15 dBFS and below, R and p held mostly the bias of the correlator's
       truncated products (shifts of 12 and 13), most solves ended on a division error, and the
       cancelled power was 14 to 27 dB above the RX power.
     - closed in the RTL
     - The correlator rounds its products half up with shifts of 3 and 4, eight and nine bits
       finer, at a block exponent of 0. Above -5 dBFS the block exponent of C-12 takes over.
     - bench ``workload`` (each stream's suppression in its third block, at -19 to -7 dBFS),
       the model's ``test_suppression_by_level``, ``make solver-test``
   * - C-10
     - Clearing ``CTRL.adapt`` while an apply was pending copied the old active set over the
       staged set, and the apply then put the old set back into the FIR.
     - closed in the RTL
     - The copy of the active set to staging is skipped while an apply is pending.
     - bench ``registers`` (both seeds, every branch), the model's
       ``test_stop_with_apply_pending``
   * - C-11
     - After separate resets from some start states, the AXI phase flop held the divider's value
       instead of its inverse, so the hold-off and the ``s_axi_aclk`` gate enable changed at the
       ``clk_axi`` rising edge and the first ``s_axi_aclk`` edge came one AXI cycle late.
     - closed in the RTL
     - The divider flop takes the phase flop's value, so the two agree one cycle after any start
       state or reset.
     - bench ``phase`` (from an all-ones start, a release in each phase of an AXI cycle)
   * - C-12
     - Above -5 dBFS RMS the fifth-order entries of R reached the 32-bit rail, and CG on the
       saturated statistics made the cancelled power 12 to 24 dB higher than the RX power. Below
       about -30 dBFS products of basis terms of one or two LSB rounded to zero.
     - closed in the RTL
     - A block exponent from -3 to 8, taken from the largest word of the block before, moves the
       shifts to 0 to 11 for R and 1 to 12 for p. A block whose sums saturated is not solved and
       counts in ``DISCARD_COUNT``, and the next block takes the exponent 8, which cannot
       saturate. The specification's Blocks and Operating range give the rule and the measured
       range up to full scale.
     - bench ``highlevel`` and ``highlevel_cells2``, both failing on the RTL before the fix,
       the model's
       ``test_suppression_by_level``, ``test_suppression_at_full_scale``, ``test_saturated_block``
       and ``test_low_levels``
   * - C-13
     - After the TX level fell by about 17 dB or more, the first whole block at the new level
       was summed at the old level's exponent. Its products of a few LSB rounded to zero, and
       the solve on it made the cancelled power up to 14 dB higher than the RX power for one
       block.
     - closed in the RTL
     - A block whose exponent lies more than four above what its own level needs is not
       solved, like a saturated block, and counts in ``DISCARD_COUNT``; C-14 gives the rule
       as it stands. The next block takes its exponent from that block's peak. The
       specification's Blocks and Operating range give the rule and the measured falls.
     - bench ``highlevel`` and ``highlevel_cells2`` (a fall to -21 dBFS after seven blocks,
       both failing on the RTL before the fix), the model's ``test_level_fall`` and
       ``test_low_block``, ``model/fall_sweep.py``
   * - C-14
     - The rule of C-13 measured a block's excess exponent against what its level needs after
       the clamp at ``E = -3`` (``E > 1`` and no written word reaching bit 22), so a block
       summed at ``E = -2`` to 1 was always solved. After a fall from a level whose exponent
       settles at -2 to 1, or a fall inside a block from a higher level that hands on an
       exponent between the two levels', the first whole block at a level of -27 to -30 dBFS
       was solved on products that mostly round to 0 or 1, and its hand-over made the
       cancelled power higher than the RX power for one block: in the bench's ``lowfall`` run
       on the RTL before the fix, by up to 9.0 dB over 512 samples (8.0 dB with two MAC
       cells) on 7 of 8 streams.
     - closed in the RTL
     - The excess is counted without the clamp: a block is unsound when a sum saturated, or
       when ``E > -3`` and no written word reaches bit 22 (in the partition's block shift, a
       block is low when its shift is not zero). The specification's Blocks and Operating
       range give the rule and the falls that the model's sweep measures.
     - bench ``lowfall`` and ``lowfall_cells2`` (falls as above on every branch, both failing
       on the RTL before the fix), ``highlevel`` and ``highlevel_cells2``, the model's
       ``test_low_block`` and ``test_level_fall``, ``model/fall_sweep.py``
