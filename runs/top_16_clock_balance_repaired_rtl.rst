Top on the repaired RTL: AXI root delay and north strip thresholds from measured arrivals
==========================================================================================

Why
---

The top of the repaired RTL (``build/top``, hold ECO of the flow at commit ``f4d5add``, on the
partition signed off in ``runs/28_rtl_repairs.rst``) ended its sign-off with functional hold
short on core-to-AXI register paths at every corner (-26.0 ps at SS), and the project's flat
figures failed on skew across the hierarchy (131.5 ps at SS against 100 ps) and on shift hold
(-0.7 ps at FF on 3 RX station to partition port paths). A trial with a functional hold pass at
SS still read -10.0 ps at SS on 3 endpoints, each into ``axi_reset``.

Causes, as read
---------------

Timing sessions on the trial's database with its extraction, flat, set up as
``make clock-report`` sets them up (``build/scratch``, not kept), and the flat clock report of
the ECO without the SS pass gave these causes:

- The AXI registers were the latest clock pins of the hierarchy at SS (556.7 to 597.0 ps,
  midway latency) against the partitions' 471.3 to 553.9 ps. The chain of four BUFx2 that the
  hold ECO's clock pass puts between the clock mux and ``clk_axi_root_buffer`` had been sized on
  the earlier top, where the AXI registers came early at FF. Here each of its stages took 15.7 to
  18.2 ps at SS. Core-to-AXI hold was worst at SS for the same reason: the capture clock was late.
- The latest AXI register, ``axi_reset``, is clocked by a buffer of its own that the clock pass
  put 104.6 um from its leaf's driver (that buffer's stage, wire included, took 63.7 ps at SS),
  and every failing
  endpoint of the trial was its scan input.
- The north cancel stations reached 582.7 ps at SS (506.9 ps earliest). The clock pass had put
  the north strip's chain buffers (BUFx24, BUFx12f) into RVT and its taps, group buffers and
  clock gates into LVT, because on the earlier top that strip came early at SS. On this top the
  strip's four-hop west arm came late instead, and the top's clk_core port skew at SS read
  45.6 ps against 47.1 ps.

The same cells were swapped in the timer on the trial's database (flat, extracted; late arrivals,
with the derate):

================================ ================= ================= =================
north strip's clock pins (ps)    chain in RVT       chain in LVT       chain in SLVT
================================ ================= ================= =================
SS, earliest to latest           539.9 to 622.1    495.0 to 560.4    468.1 to 528.6
FF, earliest to latest           343.7 to 399.2    325.9 to 372.4    317.2 to 361.7
================================ ================= ================= =================

For comparison the RX stations lie at 494.8 to 538.1 ps at SS and the partitions' flops at
503.1 to 591.0 ps. SLVT puts the north strip's earliest pin before the RX stations' at SS, the
earliest pin of the hierarchy, so the chain goes to LVT, the threshold of the rest of the strip.

Fix
---

Commit ``c70a79d`` (hold ECO, ``flow/top/hold_eco.tcl`` and ``flow/top/top.mk``):

- Every clock cell below the spine's foot goes to LVT (the chain's buffers were RVT).
- The AXI root delay is one BUFx2 in SLVT instead of four (``TOP_AXI_ROOT_DELAY``), which by
  the stage delays above puts the AXI registers inside the partitions' spread at SS and keeps
  them after the earliest clk_core flop at FF.
- The partitions' clock pins get 10 ps more hold uncertainty in the hold passes
  (``TOP_PARTITION_HOLD_EXTRA``), since flat timing read shift hold into partition ports 5.7 ps
  under the partition views.

Only the hold ECO stage ran again (``make top-final``, 2,502 s, 8 threads). Its passes:

================= ====================================================================
pass              result
================= ====================================================================
clock (SS)        173 cells below the spine's foot to LVT; 17 far flops on 10 buffers of
                  their own; one BUFx2 ahead of ``clk_axi_root_buffer``
slew (SS)         377 drivers over 200 ps: 150 to a faster threshold, 226 resized, 50 still
                  over 200 ps (the Liberty limit is 320 ps)
setup (SS)        +14.4 ps, no cell changed; 664 nets of 139 endpoints guarded
func (FF)         -28.3 ps before; 2 hold cells on the AXI clocks' paths, 384 on the rest;
                  +5.0 ps after
func (SS)         +22.4 ps, no cell added
shift (SS)        +26.2 ps, no cell added
shift (FF)        -3.4 ps before; 88 hold cells; +5.0 ps after
recover (SS)      +14.4 ps, no cell changed
route             7,931 nets routed again; 0 violations
================= ====================================================================

The flow's finish report reads setup +15.6 ps at SS.

Results
-------

Project figures, on the hold ECO of ``build/top`` at commit ``c70a79d`` with the partition's ECO
of ``build/branch``:

- ``make clock-report``: skew across the hierarchy 90.5 ps at SS (464.8 to 555.3 ps), 92.2 ps
  at TT (359.9 to 452.1 ps) and 95.1 ps at FF (302.4 to 397.4 ps), each within 100 ps; the
  top's clk_axi registers at 512.9 to 555.3 ps at SS (556.7 to 597.0 ps before) and 304.0 to
  339.8 ps at FF (329.3 to 363.1 ps before), its clk_core flops at 464.8 to 525.7 ps at SS
  (465.4 to 582.7 ps before); every pin within its insertion limit. PASS.
- ``make flat-timing``: func setup +8.0 ps and hold +8.9 ps at SS, setup +274.8 ps and hold
  +4.7 ps at FF; shift hold +25.9 ps at SS and +4.7 ps at FF. PASS.
- ``make figures``: hold buffers 6.82% of the top's cell area (2,420 cells) and 2.45% of the
  chip's; SLVT 11.58% of the top's cells and 21.44% of the chip's; widest channel 7.992 um.
  PASS.
- ``make xcheck``: 1,424 half-cycle checks, 0 failures. PASS.
- ``make clock-slew``: FAIL, 125 clock pins over 75 ps at SS, worst 160.0 ps at
  ``groupdelay_83_0/A``. Of these, 104 are inside the partitions (13 in each copy) and 21 in
  the top.

- ``make scan-sim``: 36 chains, 13,461 bits compared, 0 mismatches (3,877 s in Icarus). PASS.
- ``make power-ratio``: idle 25.147 mW against 252.620 mW at full load, 10.0% (standard cells
  at SS, 0.63 V, 100 C, SRAM macros left out; an estimate). PASS.

Sign-off (``signoff run signoff/pimc_top.toml -j 4 --record`` at commit ``547a1d0``, 7,004 s):
``SIGNOFF PASS pimc_top: 29 passed``.

================================= =============================================================
item                              sign-off figure
================================= =============================================================
setup, func                       +15.6 ps at SS, +225.6 ps at TT, +261.3 ps at FF
hold, func                        +8.9 ps at SS, +10.1 ps at TT, +3.1 ps at FF
hold, shift                       +24.5 ps at SS, +8.8 ps at TT, +1.1 ps at FF
port skew, clk_core               26.4 ps at SS, 19.2 ps at TT, 16.4 ps at FF (at most 47.1)
port skew, clk_axi                22.9 ps at SS (at most 94.1)
clock slew at the flops           37.6 ps at TT (at most 60)
data slew and capacitance         0 pins over at every corner (worst 297.2 ps against 320)
IR drop                           VDD 1.07%, VSS 0.92% (at most 2.1%)
DRC, LVS, routing                 pass (0 shorts, 0 of 18,296 nets open)
power                             434.05 mW, of which 424.57 mW in the partitions' runs
================================= =============================================================

The first sign-off run of this database, before ``signoff/pending`` lost the rows of the
misses above, failed its slack check on those rows alone ("nothing fails under the pending
row"), and was stopped after 2,172 s; the rows went in commit ``547a1d0``.

Clock slew, open
----------------

Both kinds of pin sit on long clock nets whose slew is wire-bound: each reads within a few ps
of the same slew at FF as at SS.

- In each partition, 8 of the 10 SRAM clock buffers (``sram_clkbuf_2`` to ``_9``) hang on one
  leaf's feed net, ``clknet_4_15__leaf_clock_pin_buffered_regs``, which a BUFx12 at
  (27.3, 177.1) drives to those buffers up to 62 um away and to six leaf buffers. The tree stage
  (``flow/common/cts_finish.tcl``) hangs each SRAM pin's buffer on the feed net of its nearest
  leaf, and the nearest leaves of these SRAMs share that net. ``sram_clkbuf_8`` and ``_9`` read
  102.4 ps at SS. A change there is a new layout of the partition, and the top's stages from the
  tree on follow its views.
- In the top, the tree stage's group delay chains (``flow/top/clock_trim.tcl``) start at their
  leaf buffers, so their first cells load the upstream net where the leaves were: 11 chain heads
  over 190 um on ``clknet_1_1_1_clock_pin_buffered_regs`` read up to 160.0 ps. The AXI root net
  (``clk_axi_root_buffer`` to two buffers 88 and 160 um away, 143.8 ps), the
  clock mux's input 123 um from its driver (110.7 ps), and the far-flop buffer of ``axi_reset``
  (104.6 um, 96.8 ps)
  are the other long nets.

A repair of the top alone would not close the item while the partitions miss, and each change
there moves the skew that now passes with 4.9 ps to spare at FF. It stays on
``signoff/pending``.
