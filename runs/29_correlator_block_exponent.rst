Correlator block exponent
=========================

Why
---

The correlator added its products to 32-bit R and p words with fixed shifts of 3 and 4. The
fifth-order entries of R grow with the tenth power of the TX amplitude, so just above
-5 dBFS RMS they reached the rail, several R entries of every block sat there, and CG on
that R handed over iterates that made the cancelled power 12 to 24 dB higher than the RX
power, with five or six of seven solves ending on a division error. At the other end,
products of basis terms of one or two LSB rounded to zero below about -30 dBFS, so R and p
lost a strong PIM there too.

Fix
---

Commits ``4440559`` and ``fbaa9ec`` give the correlator a block exponent ``E`` from -3 to 8
(the specification's Blocks). The shifts become ``3 + E`` for R and ``4 + E`` for p, rounded
half up. Each block takes ``E`` from the largest word that the block before it wrote, aimed at
bit 26, and block 0 starts at -3. A block whose sums saturated is not solved and counts in
``DISCARD_COUNT``, and the next block takes ``E = 8``, at which no sum can saturate. R and p
share the exponent, so the solve is unchanged.

In the MAC cell the product stage shifts a correlation product by ``E + 3`` (0 to 11), and
the accumulate stage shifts it on by 0 (R) or 1 (p), as before with a rounding carry-in
formed from the exact low 12 bits. The array keeps the exponent, the OR of the folded words
written in the block, and one saturation flag a bank. The CG engine ends a solve on a
saturated bank in its load phase, before the first read.

Model
-----

``model/level_sweep.py`` runs one branch for seven 1,024-sample blocks with 12 iterations
on two draws (DIAG_LOAD 16 and 64) and measures blocks 5 and 6. Cancelled power against RX
power in dB, the worse of the two draws, with the model at ``e4d338b`` and now:

===================== ========== ====================== ======================
TX                    MAC cells  before                 now
===================== ========== ====================== ======================
Gaussian, 2,700       1 / 2      -8.3 / -8.4            -8.7 / -8.9
Gaussian, 13,000      1 / 2      -37.9 / -0.7           -37.9 / -36.8
Gaussian, 16,000      1 / 2      +16.0 / +19.9          -40.1 / -41.1
Gaussian, 23,200      1 / 2      +16.8 / +18.0          -41.9 / -42.3
uniform, +-32,149     1 / 2      +17.9 / +20.8          -39.2 / -40.2
uniform, +-32,767     1 / 2      +19.7 / +20.2          -40.7 / -41.8
two tones, 32,354     1 / 2      -39.4 / +23.8          -39.2 / -39.6
===================== ========== ====================== ======================

Before the fix, five or six of the seven solves at those levels ended on a division error;
now none does, and only block 0 is discarded. Below -19 dBFS, with PIM coefficients up to
full scale, the first form of the fix (exponent 0 to 8) left the output 8.8 to 10.1 dB
above the RX power at -40 dBFS, with the PIM from 2.7 dB below to 4.9 dB above the RX noise,
and 3.7 to 6.3 dB above it at -30 dBFS with PIM coefficients up to 8,000. At -3 the model
removes 3.8 dB there and 8.3 to 12.9 dB at -30 dBFS (``test_low_levels``). With no PIM above
the noise, the solve fits some noise and the output is up to 1.9 dB above the RX power.

Bench
-----

The new run ``highlevel`` drives every branch at -5 to 0 dBFS and asks for 20 dB of
suppression over blocks 5 and 6 on each stream. Sign-off's bench takes at most twelve runs, so
``highlevel`` takes the place of ``idle`` with its second seed there, which ``tb/run.sh`` and
CI still run. With one MAC cell:

======= ============================================ ==================
stream  RTL before the fix (model comparison off)    fixed RTL
======= ============================================ ==================
0       50.3 dB                                      50.3 dB
1       -1.0 dB                                      32.6 dB
2       -13.3 dB                                     42.9 dB
3       -14.5 dB                                     50.6 dB
4       46.0 dB                                      45.6 dB
5       -18.6 dB                                     36.7 dB
6       34.9 dB                                      34.9 dB
7       44.3 dB                                      42.4 dB
======= ============================================ ==================

The run ``highlevel_cells2`` drives the same samples into a build with two MAC cells (a copy of
the package, in ``tb/run.sh`` and CI). On the RTL before the fix five streams read -11.9 to
-19.6 dB, and all eight keep a saturated block 0 (13 errors). On the fixed RTL the streams read
35.0 to 53.4 dB, bit-exact against the model's vectors for that build.

On the old RTL ``DISCARD_COUNT`` also stays 0 where block 0 saturates, and the run ends with
12 errors. Streams 0 and 4 (-5 dBFS and uniform over +-24,000) and the two-tone streams do
not saturate the old word, so they pass on both. The other twelve runs pass on the fixed
RTL, bit-exact against the regenerated vectors (``workload``, ``blocks`` and ``fullscale``
changed). The ``overrun`` run's adaptation-control part now runs 56,000 cycles, because a
branch whose block 0 saturates hands over one block later. The solver's unit test
(``make solver-test``) passes at both MAC_CELLS values with no division error.

Sign-off's function groups on the RTL at ``fbaa9ec`` (``--only lock,design,bench,coverage,mutants``)
pass at both levels. Coverage is 99.0% of lines and 97.9% of branches in the partition and 99.1%
and 98.2% at the top. The mutants caught are 29 of 30 and 16 of 20 in the partition and 27 of 30
and 18 of 20 at the top. The survivors are those of ``runs/28_rtl_repairs.rst`` under new
numbers (partition 25, 97, 99, 101 and 107; top 6, 16, 25 and 97), and one more at the top:
109 holds ``update_bank`` at 0 in ``!update_bank``, so that a pending or running update no longer
marks bank 0 busy. The solve reads its bank once ``bank_busy`` falls, and its saturation flag
with it. With one MAC cell, as built and as the mutants run, a block's last update starts at
least seven samples (119 cycles) before the boundary, and its 90 issue slots, after a wait of
at most 12, end before it, so only the stage flags, which the mutant keeps, can hold the bank
busy at the boundary. No legal sample timing reaches the mutant in this build, and no test was
added for it. With two MAC cells the last update may still issue at the boundary (up to 57
cycles against 51), where the flag matters; the mutants do not run on that build.

Tree stage for the clock slew
-----------------------------

The flat clock-slew check of the last pair (``runs/top_16_clock_balance_repaired_rtl.rst``) found
13 pins over 75 ps in each partition and 21 in the top, all on long wires. Both tree stages
change with this layout, so that the design is laid out once.

In the partition (``flow/common/cts_finish.tcl``, commits ``4570eed`` and ``380d33b``), each SRAM
clock pin keeps a buffer of its own, because one buffer on both pins of an SRAM slewed at 57 ps
and came 16 ps later. Where a leaf feed net would take more than one SRAM's pins, they hang on a
copy of the net's driver placed among them, so the SRAMs stay at the depth of the leaf flops.
Then, up to eight times, a tree buffer whose input is over 52 ps on the placement estimate
moves a quarter of the way toward its driver, or a crowded net gets a copy of its driver for
its far loads. The step runs only where the flow sets ``CLOCK_NET_SLEW_TARGET``, since the top
sources the same hook. Rerun on the previous partition's placement (SS):

========================================= ====================== ======================
measure                                   previous tree stage    new tree stage
========================================= ====================== ======================
worst clock pin, placement estimate       91.7 ps (13 over 75)   49.7 ps (none over 65)
worst clock pin, after global routing     102.1 ps (18 over 75)  65.9 ps (none over 75)
mean flop latency, estimate               276.2 ps               256.9 ps
flop skew, estimate                       52.1 ps                46.8 ps
hold buffers of the tree stage            2,520                  2,069
========================================= ====================== ======================

In the top (``flow/top/clock_trim.tcl``, ``flow/top/layout.mk`` and ``flow/top/route.mk``, commit
``584b3c2``), each group's delay chain starts at its feed net's driver with its stages spaced
toward the group, long leaves are cut by length, a top clock net with a pin over 60 ps on the
estimate gets a BUFx12 halfway to its far loads (the trunk, which sets the partitions' clock
pin arrival, is left alone), the mux's test clock input gets a repeater, and global routing
takes M5 to M7 for clock nets, since the last route put 72 um of the trunk's half net on M2.
Rerun on the previous top's placement (estimate, SS), the worst top clock pin went from 133.4
ps to 52.0 ps, the chain heads' feed net from 133.4 to 45.4 ps, the AXI root net from 127.9 to
43.8 ps, and the top's clk_core flops spread 31.1 ps in place of 69.9. Projected onto the last
flat report, the FF skew across the hierarchy rises to about 98.5 ps against the 100 ps limit,
which the rebuilt top must confirm.

Partition layout
----------------

The partition was laid out again from synthesis on ``fbaa9ec`` with the new tree stage
(``make views-cts-branch views-branch``, ``build/branch``). The synthesis area grew from 8,915.7
to 8,934.0 um2. From the flow's logs at SS:

============================================ =============== =================
stage                                        previous build  this build
============================================ =============== =================
setup before placement repair                -68.9 ps        -88.5 ps
setup after the tree stage's repairs         -15.0 ps        -49.0 ps
routed base, flow's final report             -6.0 ps         -29.9 ps (TNS -1,199 ps)
after the ECO, flow's final report           +8.0 ps         -15.7 ps (TNS -178.9 ps)
detailed route violations                    0               0
tree stage, clock pins over 52 ps (estimate) --              0
============================================ =============== =================

The placement of the new netlist is worse at the CG operand paths, the basis generator's
multiplies and the register reply mux, none of which the change touched. Among the 400 worst
endpoints after the tree stage, those in the MAC cell are its partial-product registers, not the
product register behind the new shifter. Setup stays open in the partition and
needs a further repair before its views go to the top. The ECO's sizing stalled at -14.8 ps on
the CG engine's adder paths behind a gated clock.

Its sign-off (``signoff run signoff/pimc_branch.toml -j 4 --record``) gives ``SIGNOFF FAIL
pimc_branch: 27 passed; failed: slack``:

.. code-block:: text

   -0.015657 ns (at least 0), u_adaptation.u_cg_engine.scaled_i[0][1]$_DFF_P_/QN to
   u_adaptation.cg_a_i[8]$_SDFF_PN0_/D; 30 of 15543 endpoints miss, by 0.1789 ns in all

Hold is +21.1, +15.0 and +7.1 ps at SS, TT and FF, the IR drop 0.366%, the flops' clock latency
282.0 ps and skew 60.5 ps, their clock slew 38.2 ps, and DRC, LVS, gate-level simulation, bench,
coverage and mutants pass. Not run here: the flat clock slew, the top's layout on the new views
(started on the views of this failing partition after the landing), the flat checks and the
hand-off.
