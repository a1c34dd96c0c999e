Design review
=============

The plan was reviewed before design work against the requirements alone, by working
concrete cases through it. A second review of the plan added the cases marked R2. Each row gives the failing case, the fix that the specification now
carries, and the bench run or layout run that shows it. Bench runs are named by their
``+test`` argument.

======= =============================================== ======== ================================================ ===============================
id      failing case                                    severity fix                                              covered by
======= =============================================== ======== ================================================ ===============================
DR-01   The partial sum of taps ``n-1`` and ``n-2`` for serious  Active, staging and result sets, with one swap   bench ``blocks``, ``workload``
        the first sample of a block was formed with the          point after the tap-``n`` MACs. The first sample
        old set, so one sample per block mixed two sets.         of the next block is the first on the new set.
DR-02   A solve cut at a boundary restarted from the    serious  A solve runs on across boundaries and hands over bench ``overrun``
        same coefficients, so short blocks never                 its last completed iterate; the accumulating
        adapted.                                                 bank restarts and the block is counted.
DR-03   A request held for one AXI cycle was seen on    serious  One-core-cycle strobe in the first core cycle of bench ``registers``
        two core edges, and a one-cycle reply could be           an AXI cycle; the reply is held at the top until
        missed.                                                  the AXI side takes it.
DR-04   Muting one TX stream dropped two whole          serious  ``rx_valid`` defines a sample; a TX stream       bench ``streams``
        branches.                                                without valid is zero and counted.
DR-05   Root gates at the die centre gave 290 ps of     serious  One gate under each partition's clock pin at a   flat clock report (not yet run)
        gated clock wire on the outer branches.                  leaf of a balanced trunk.
DR-06   No AXI clock left the block, so the master's    serious  ``clk_axi`` is forwarded on ``s_axi_aclk`` and   signoff timing ``func``
        phase was unknown by a full core cycle.                  the AXI budgets count from it.
DR-07   An AXI write to a branch in reset was lost      serious  ``reset_done`` per branch keeps its gate open    bench ``resets``, ``idle``
        with OKAY, and an idle power-on dropped the              and its window answers SLVERR until set.
        first RX sample.
DR-08   The enable term overrode wake-up, so a read of  serious  The enable only drops samples. The gate opens    bench ``registers``, ``idle``
        a disabled branch hung and a quotient in                 for a reset or an access and closes only with
        flight was lost.                                         ``busy`` low.
DR-09   A 64-sample block had too few free array        serious  As DR-02, and the shortest block per iteration   bench ``blocks``
        cycles for one iteration with one cell.                  count is specified.
DR-10   A coefficient set took 24 AXI writes, so        serious  Writes go to the staging set and take effect    bench ``blocks``
        samples were cancelled with half a set.                  together through the apply bit.
DR-11   AXI outputs driven from ``clk_core`` flops met  serious  Every flop that drives an AXI output is on       signoff timing ``func``; bench
        a 941 ps window against a 1,035 ps budget.               ``clk_axi``; the AXI domain has its own reset    ``resets``
                                                                 hold-off.
DR-12   At the SLVT cap, idle power was 17 to 20% of    serious  RVT first, SLVT near 10%, top stations gated    power script (not yet run)
        full load.                                               by their valid, ratio measured from placement.
DR-13   A misaligned TX valid dropped RX samples.       minor    As DR-04; a sample sooner than 17 cycles passes  bench ``streams``
                                                                 with a zero estimate and is counted.
DR-14   Single-point bump sources read 2.7% IR drop at  minor    16 um pads at 50 um pitch as footprints on M9;   signoff ``ir`` (not yet run)
        the top.                                                 split 0.4% partition, 2.1% top.
DR-15   ``clk_axi`` sinks budgeted 90 ps late needed    minor    ``clk_axi`` sinks are balanced to the            flat clock report and hold
        about 150 ps of hold buffering per path.                 ``clk_core`` mean.                               buffer script (not yet run)
DR-16   Three MAC cells need three read-modify-write    minor    ``MAC_CELLS`` is 1 or 2.                          trial synthesis record
        streams into a bank's two 1R1W SRAMs.
R2-1    After a joint reset the AXI outputs held stale  serious  ``s_axi_aclk`` is stopped low while the AXI      bench ``resets``
        READY and VALID, and the master's first edge             domain is in reset or hold-off, so every AXI
        completed a transfer that was then discarded.            output flop is cleared before the first edge.
R2-2    A solve that converged early ended on a zero    serious  A division error hands over the last completed   bench ``fullscale``
        denominator and kept the old coefficients.               iterate.
R2-3    Neither reset cleared the register bus, so a    serious  ``axi_rst_n`` clears the bus's pending and      bench ``resets``
        stale reply or a hang followed a reset alone.            reply state; ``rst_n`` completes an outstanding
                                                                 access with SLVERR; each reset lasts at least
                                                                 32 core cycles.
R2-4    The root gate closed before ``busy`` could      serious  The gate stays open 32 cycles after the         bench ``idle``
        rise, so a sample stalled in the partition.              branch's last valid.
R2-5    A single coefficient write after stopping       serious  Stopping adaptation drops a pending hand-over    bench ``fullscale``
        adaptation applied an unswapped solve.                   and copies active to staging.
======= =============================================== ======== ================================================ ===============================
