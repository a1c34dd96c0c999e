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
