Hodder-PIMC specification
=========================

Hodder-PIMC cancels passive intermodulation (PIM) in the eight receive branches of an
8T8R FDD radio unit. Each branch forms a PIM estimate from two transmit streams, its own
and its cross-polarized partner's, and subtracts it from its receive stream. The estimate
comes from a 12-term complex FIR. Its coefficients are solved once per block of samples
by conjugate gradient (CG) on the block's correlation statistics.

The design is built as one hardened branch partition, ``pimc_branch``, placed eight times
under the top level ``pimc_top``. It is implemented in ASAP7 at 1.0625 GHz (941 ps).
The interface seen at the ports and registers is given in the interface document, and
the review findings with their tests are in the design review document.

Levels and sizes
----------------

========== ============= ================================ ============== =======
level      module        instances                        cell estimate  SRAMs
========== ============= ================================ ============== =======
partition  pimc_branch   ``u_branch0`` to ``u_branch7``   27,000         5
top        pimc_top      1                                13,000         0
========== ============= ================================ ============== =======

Trial synthesis put the partition at about 59,000 cells, so its outline and the die are
sized from the netlist rather than from this estimate (see the integration notes).

The branches are instantiated one by one, with no generate loop and no parameter
override. The sizing parameter ``MAC_CELLS`` lives in the package ``pimc_pkg``. The design
is built with ``MAC_CELLS = 1``, so the correlator's decimation ``D`` (see Blocks) is 8.

Number formats
--------------

Every complex value has an I and a Q part of the same format, in two's complement.

================== ======= ===================== ======================================
quantity           bits    real value            notes
================== ======= ===================== ======================================
TX, RX, cancel     16      int / 2^15            Q1.15 at the ports
power terms ``m``  17-18   int / 2^15            unsigned
basis term ``X``   18      int / 2^14            Q4.14
coefficient ``A``  18      int / 2^17            Q1.17
estimate sum ``E`` 40      int / 2^31            before rounding
R and p            32      see below             accumulator SRAM words
CG vectors         32      int / 2^24            normalized units, see CG
================== ======= ===================== ======================================

Branch pipeline
---------------

Samples
~~~~~~~

Stream ``a`` is the branch's own TX stream, ``b`` its partner's and ``y`` its RX stream.
``rx_valid`` defines a sample. Sample spacing is counted in core cycles at the partition
input register, from one ``rx_valid`` to the next.

============== ================================================================
gap            treatment
============== ================================================================
16 or less     *early* sample: ``cancel = rx``, counted in ``EARLY_COUNT``. It
               enters neither the tap memory nor the block, and it is not correlated.
17 or 18       normal sample
19 or more     normal sample, but the tap memory (kernels at ``n-1`` and ``n-2`` and
               the partial sum) is cleared first, because the carriers were muted
============== ================================================================

The first sample after reset or after a gap of 19 or more has its older taps at zero.
In the cycle of ``rx_valid``, a TX stream whose valid is low contributes a zero sample.
Each normal sample with either TX valid low adds one to ``MISMATCH_COUNT``.

Basis kernels
~~~~~~~~~~~~~

For each normal sample ``n`` the basis generator computes four kernels. All shifts are
arithmetic and truncate toward minus infinity.

.. code-block:: text

   ma  = (a.i*a.i + a.q*a.q) >> 15        17 bits, unsigned
   mb  = (b.i*b.i + b.q*b.q) >> 15        17 bits, unsigned
   maa = (ma*ma) >> 15                    18 bits, unsigned
   mab = (ma*mb) >> 15                    18 bits, unsigned
   K0  = (a * ma)  >> 16                  a|a|^2
   K1  = (a * mb)  >> 16                  a|b|^2
   K2  = (a * maa) >> 16                  a|a|^4
   K3  = (a * mab) >> 16                  a|a|^2|b|^2

Here ``a * m`` multiplies I and Q separately by the real ``m``. Each kernel part fits
18 bits, so no kernel saturates. The twelve basis terms of sample ``n`` are
``X[4t + k] = K_k(n - t)`` for tap ``t`` in 0..2 and kernel ``k`` in 0..3.

FIR and canceller
~~~~~~~~~~~~~~~~~

The estimate is ``E(n) = sum over i of A[i] * X[i](n)``, a full complex product of two
18-bit values summed exactly in 40 bits. The output is

.. code-block:: text

   est(n)    = (E(n) + 2^15) >> 16                 round half up
   cancel(n) = sat16(y(n) - est(n))

The FIR has one complex MAC (four 18 x 18 multipliers, three pipeline stages) and a
one-cycle accumulator add. The sum is split. When sample ``n`` arrives, its partial sum
``P(n) = sum of A[i] X[i](n)`` over ``i = 4..11`` was already formed in the previous
sample slot, because those terms use kernels of samples ``n-1`` and ``n-2``. Sample
``n`` therefore issues only its four tap-``n`` MACs, adds them to ``P(n)``, and then
issues the eight MACs of ``P(n+1)``. Twelve MACs per sample fit in the 17-cycle slot.

Coefficient sets and the swap point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIR reads the *active* set. Register writes go to the *staging* set, and a CG solve
writes its iterates to the *result* set. A *swap point* lies in every normal sample's
slot, after the sample has issued its four tap-``n`` MACs and before the MACs of
``P(n+1)`` start. At a swap point, at most one copy is made, all twelve coefficients in
one cycle:

1. an apply request (``COEF_APPLY``) copies staging to active;
2. otherwise, if the sample closed a block and a hand-over is pending, the result set is
   copied to active.

A hand-over that meets an apply stays pending and goes over at a later block end.

The first sample whose whole sum uses a new set is therefore the sample after the swap
point. For a hand-over this is the first sample of the next block.

Latency
~~~~~~~

The RX path from the ``rx_*`` pins to the ``cancel_*`` pins is fixed for normal and
early samples alike. It must be at most 30 core cycles. The bench prints the measured
value as ``FIGURE rx_latency_cycles``. The planned steps are in the latency table of the
interface document.

Adaptation
----------

Blocks
~~~~~~

Adaptation runs while ``CTRL.adapt`` is set. Normal samples are counted into blocks of
``L = 64 << CTRL.block`` samples (64 to 1,024). Setting ``CTRL.adapt`` starts block 0 at
the next normal sample, with both banks empty and no solve. Block 0 takes the length that
``CTRL.block`` holds at its first sample, so one write can set both fields. Later changes
of ``CTRL.block`` take effect at the next block boundary. Only a change of ``CTRL.adapt``
acts, and writing the value that it already holds changes nothing.

The correlator takes every ``D``-th sample of a block, the samples whose index in the
block is a multiple of ``D``, where ``D = 4`` for two MAC cells and ``D = 8`` for one.
For a taken sample it updates R (upper triangle with the diagonal) and p:

.. code-block:: text

   R[i][j] += (conj(X[i]) * X[j] + 2^(2+E)) >> (3 + E)      i <= j, 78 entries
   p[i]    += (conj(X[i]) * y    + 2^(3+E)) >> (4 + E)      12 entries

Each product is exact (37 bits per part) before the shift, and a shift of one or more
rounds half up. The sum saturates at 32 bits per part. The first update of a block writes
the shifted product without reading. ``E`` is the block exponent, -3 to 8, the same for
every update of a block. R and p are both in units of 2^(E-25), so a solution of
``R w = p`` is the real coefficient ``A / 2^17`` whatever ``E`` is, and the solve (see CG
solve) does not read it.

Each block takes its exponent from the words that the block before it wrote:

.. code-block:: text

   peak = OR over every word written in the block, R and p, I and Q, of (v XOR (v >> 31))
   h    = highest set bit of peak, or -1
   E'   = 8                                    if any sum of the block saturated
          min(8, max(-3, E + h - 26))          otherwise

Block 0 has ``E = -3``. A discarded block passes its exponent on in the same way.

The fifth-order entries of R grow with the tenth power of the TX amplitude, so no single
shift can hold them over the whole TX range. The rule keeps the largest word of a block
near 2^26 at high TX levels, which leaves four bits, about 2.4 dB of TX level, for the level
to rise from one block to the next. At low levels it keeps ``E = -3``, where the products
of R are exact and those of p lose one bit, so that basis terms of a few LSB still reach
the statistics. At full scale a fifth-order term reaches 4 sqrt(2) per sample, so with two
MAC cells (256 updates) a diagonal entry stays below 2^38 before the exponent's shift and
below 2^30 with ``E = 8``, and by the Cauchy-Schwarz inequality so does every other entry
of R and p. No sum can saturate with ``E = 8``.

A block is not solved when its statistics no longer describe it. That is the case when any
sum of the block saturated, and when its exponent lies more than four above what its own
level needs, counted without the clamp at ``E = -3``:

.. code-block:: text

   unsound = (any sum of the block saturated) or (E > -3 and h < 22)

At such an exponent the products of basis terms of a few LSB round to zero, and R and p
would come from the few largest samples of the block. At the boundary of an unsound block
the banks swap as usual, and the solve that starts on it ends before its first read of the
bank. It hands over nothing, counts in neither ``SOLVE_COUNT`` nor ``DIVERR_COUNT``, and
``DISCARD_COUNT`` rises by one. The next block takes its exponent from the unsound block as
from any other, so it is back at the exponent that its level needs, or at ``E = 8`` after a
saturated block.

Block 0 saturates when adaptation starts above about -7 dBFS RMS (-8 dBFS with two MAC
cells), and a block saturates when its level rises well above that of the block before it.
Block 1, summed at ``E = 8``, then lies too far above its own level from there up to about
-5 dBFS (-6 dBFS with two MAC cells) and is not solved either. After the TX level falls,
the first whole block at the new level is summed at the exponent that the block before it
handed on. That is the old level's exponent, or one between the two levels' where the fall
came inside the block before. The block is not solved where its largest word lies more than
four bits under bit 26 at an exponent above -3, as after a fall of about 8 dB or more from a
level at which the exponent settles above -3 (about -11 dBFS and higher with one MAC cell).
After a fall from -7 to -28 dBFS, for example, that block is summed at ``E = -1`` and its
largest word reaches bit 8, and the block after it is solved at ``E = -3``.

Operating range
~~~~~~~~~~~~~~~

Adaptation reduces the PIM at every TX level up to full scale wherever the PIM is above
the RX noise, and the suppression is bounded by the RX noise, which no estimate built from
the TX samples can remove. The testbench's workload drives its four pairs at -19, -15, -11
and -7 dBFS RMS, with a weak PIM and an RX noise of about 2 LSB RMS, and measures each
stream's cancelled power against its RX power in the third 1,024-sample block, after one
solve of eight iterations. The reference model gives the same samples bit for bit.

============= =================== ==========================
TX level      RX power (LSB RMS)  suppression (dB)
============= =================== ==========================
-19 dBFS      3.6 to 4.8          4.3 to 6.5
-15 dBFS      12.5 to 19.5        15.2 to 19.1
-11 dBFS      60.1 to 84.0        26.5 to 28.0
-7 dBFS       119.5 to 272.4      22.1 to 23.5
============= =================== ==========================

The testbench's highlevel run drives every branch at -5 to 0 dBFS RMS (Gaussian), with
uniform samples up to full scale or with two tones of up to full-scale peak, and PIM
coefficients of up to 8,000 per part. Block 0 saturates and is discarded on every branch,
and blocks 5 and 6 show 32.6 to 50.6 dB of suppression, and 35.0 to 53.4 dB on a build with
two MAC cells (run ``highlevel_cells2``). 310 samples into block 7 every stream falls to
-21.75 to -21 dBFS, where its RX is about 4 LSB RMS. In the ten 512-sample windows from the
fall, RX power over cancelled power is 4.1 to 34.5 dB on every stream (4.1 to 34.7 dB with
two MAC cells), and the first whole block at the low level is not solved.

The testbench's lowfall run (``lowfall_cells2`` on a build with two MAC cells) drives eleven
blocks of 1,024 samples with PIM coefficients up to full scale on pairs 0 and 1 and up to
half scale on pairs 2 and 3. Pairs 0 and 1 fall 310 samples into block 5 from -8.5 to
-6.5 dBFS RMS to -30 to -27 dBFS, and pairs 2 and 3 at their own place 0.1 to 0.7 of the way
into block 5 from -6 to -4.5 dBFS to -28 to -27 dBFS (each high level 1 dB lower with two MAC
cells). In the ten 512-sample windows from each stream's fall, RX power over cancelled power
is 2.1 to 31.5 dB on every stream (1.3 to 39.5 dB with two MAC cells).

The model's own tests run one branch for seven blocks with twelve iterations, the PIM
coefficients random up to 8,000 per part and an RX noise of up to 3 LSB, and measure blocks
5 and 6:

=================================== ======= ======= ======= ======= ======= ======= ======= =======
TX standard deviation per part      2,700   4,000   6,700   10,000  13,000  16,000  20,000  23,200
TX level (dBFS RMS)                 -18.7   -15.3   -10.8   -7.3    -5.0    -3.2    -1.3    -0.0
suppression (dB)                    13.4    22.4    32.0    38.9    47.7    54.4    55.2    46.2
RX noise against RX power (dB)      -13.9   -23.7   -34.8   -44.1   -53.7   -61.8   -67.0   -63.5
block exponent at the end           -3      -3      -3      0       4       4       6       7
=================================== ======= ======= ======= ======= ======= ======= ======= =======

With uniform samples up to full scale and two tones of full-scale peak, both MAC_CELLS
values give 41.4 to 44.5 dB. Where block 0 is not solved (see Blocks), the first hand-over
comes one block later than at lower levels, and two blocks later where block 1 is not solved
either.

A fall of the TX level leaves the output below the RX power wherever the PIM is above the
RX noise and the RX did not clip before the fall, because the first whole block at the new
level is not solved when its exponent does not fit (see Blocks). The model's fall sweep
(``model/fall_sweep.py``) runs one branch at one level up to the fall and at another for five
blocks more, with DIAG_LOAD 16 or 64 and CTRL = 0x4C1, and measures RX power over cancelled
power in 512-sample windows from the fall. It runs fixed steps with 16 draws each, 310
samples into block 5, and falls from every level from -10 to -4 dBFS in steps of 0.5 dB to
-22, -25, -27, -30 and -40 dBFS, 310 and 717 samples into block 5, with 16 draws each, at PIM
coefficients up to 8,000 and up to full scale. With coefficients up to 8,000 the RX does not
clip:

====================================== =============== ===============
TX fall (dBFS RMS), coefficients 8,000 one MAC cell    two MAC cells
====================================== =============== ===============
-6 to 0 to -21 or -22                  1.6 to 43.7 dB  1.9 to 44.0 dB
-3 to -12, -1 to -9                    22.4 to 43.8 dB 21.3 to 44.5 dB
-10 to -4 to -22, either place         1.5 to 42.2 dB  1.9 to 42.2 dB
====================================== =============== ===============

With coefficients up to full scale the RX clips above about -10 dBFS (0.3% of its samples at
-9.5 dBFS, 41% at -4 dBFS). From -10 and -9.5 dBFS, where it clips on 0.3% of its samples or
fewer, every window after a fall to -22 to -30 dBFS reads 1.6 dB or more (2.2 dB with two MAC
cells), and after a fall to -40 dBFS, where the PIM of some draws is below the RX noise,
-1.3 dB or more (0.6 dB). From -9 dBFS and higher, the coefficients that the blocks before the
fall solve describe the clipped RX, and after the fall the cancelled power exceeds the RX
power by up to 3.9 dB over 512 samples (3.6 dB with two MAC cells), with the PIM above the
RX noise.

Below -19 dBFS the basis terms are a few LSB, and with the PIM above the RX noise the
model still removes 3.8 to 12.9 dB at -40 and -30 dBFS with PIM coefficients up to full
scale. Where the PIM is below the RX noise, each solve fits part of the noise (twelve
coefficients on 128 taken samples with one MAC cell), and the cancelled power can exceed
the RX power. In the fall sweep with coefficients up to 8,000 at -25 to -40 dBFS, where the
PIM is below the noise, it does so after a fall by up to 3.9 dB over 512 samples and 3.0 dB
over 2,048 samples with one MAC cell, and by up to 2.1 and 1.1 dB with two; at a steady level
by up to 2.7 and 2.2 dB with one MAC cell, and 1.3 and 0.9 dB with two.

Banks and overrun
~~~~~~~~~~~~~~~~~

The four accumulator SRAMs form two banks. At a block boundary (the last sample of a
block has been counted):

* if no solve is running, the banks swap, a solve starts on the bank just filled, and the
  other bank accumulates the new block from empty;
* if a solve is still running, the accumulating bank restarts from empty, the finished
  block is discarded, and ``DISCARD_COUNT`` rises by one.

A solve is never cut at a boundary. At each boundary a pending hand-over (the last
completed iterate) goes to active at that sample's swap point, as above. A hand-over held
back by an apply stays pending until it goes over or a later iterate replaces it, also
through a solve that ends with no iterate. A solve that finishes inside a block hands over
at the next boundary. A boundary that falls in the 12-cycle write of an iterate into the
result set hands over nothing; that iterate goes over at the next boundary. In normal
operation every solve ends inside the block after the one whose statistics it uses, so the
coefficients that block ``b`` yields are active from the first sample of block ``b + 2``.

Storage in the array
~~~~~~~~~~~~~~~~~~~~

Entry ``(i, j)`` of R with ``i <= j`` lives in *lane* ``(i + j) mod 2``. Every row of
the full matrix then has six entries in each lane. p entries go to lane 0 for ``i < 3``
and to lane 1 otherwise, so each lane holds 45 words at addresses 0..44.

====== ============================================= ==================================
lane   entries                                       address
====== ============================================= ==================================
0      ``i``, ``j`` both even, ``i <= j``            ``T(i/2, j/2)``, 0..20
0      ``i``, ``j`` both odd, ``i <= j``             ``21 + T((i-1)/2, (j-1)/2)``
0      ``p[0..2]``                                   ``42 + i``
1      one even ``e`` and one odd ``o``              ``6 (e/2) + (o-1)/2``, 0..35
1      ``p[3..11]``                                  ``36 + (i - 3)``
====== ============================================= ==================================

``T(u, v) = 6u - u(u-1)/2 + (v - u)`` for ``u <= v <= 5``. Each lane has one SRAM in each
bank. With two MAC cells, cell ``c`` serves lane ``c``. With one cell, it serves lane 0
and then lane 1. A word holds the I part in bits 31:0 and the Q part in bits 63:32.

CG solve
~~~~~~~~

A solve works on normalized integers. Vectors are 32-bit per part in units of 2^-24.
The 18-bit view of a vector ``v`` is ``v >> s_v``, where the vector's exponent ``s_v``
is found while the vector is written:

.. code-block:: text

   h   = highest set bit of OR over entries and parts of (v XOR (v >> 31)), or -1
   s_v = max(0, h - 16)

All products below are exact, and ``shift(x, s)`` is ``x << s`` for ``s >= 0`` and
``x >> -s`` otherwise, computed without loss and then saturated to 32 bits.

.. code-block:: text

   # normalization
   S      = max(0, h(max over i of max(R[i][i].i, 0)) - 16)
   Rs(i,j) = sat18(R(i,j) >> S), with DIAG_LOAD added to the I part of the diagonal
             before saturation; Rs(j,i) = conj(Rs(i,j))
   Ps(i)   = p(i) >> S

   # start
   w[i] = A_active[i] << 7
   r[i] = sat32((Ps(i) << 7) - ((sum over j of Rs(i,j) * A_active[j]) >> 10))
   d    = r
   rr   = sum of |r18[i]|^2,   er2 = 2 s_r

   # iteration k = 1 .. K
   q[i]  = sat32((sum over j of Rs(i,j) * d18[j]) >> (17 - s_d))
   dq    = sum of Re(conj(d18[i]) * q18[i]),   edq = s_d + s_q
   (ma, ea0, err) = divide(rr, dq);  if err: end the solve
   ea    = ea0 + er2 - edq
   w[i]  = sat32(w[i] + shift(ma * d18[i], ea + s_d))
   result[i] = sat18(w[i] >> 7)                     iterate k is complete
   r[i]  = sat32(r[i] - shift(ma * q18[i], ea + s_q))
   rr'   = sum of |r18[i]|^2,  er2' = 2 s_r
   (mb, eb0, err) = divide(rr', rr);  if err: end the solve
   d[i]  = sat32(r[i] + shift(mb * d18[i], eb0 + er2' - er2 + s_d))
   rr = rr', er2 = er2'

A solve starts from the active set as it stands after the swap point of its boundary, and
takes ``DIAG_LOAD`` and ``CTRL.iterations`` as they are then.
``K`` is ``CTRL.iterations`` (1 to 12; 0 is taken as 1 and 13 to 15 as 12). An iterate
is complete when its result set has been written, and that makes a hand-over pending.
A solve that ends on a division error hands over its last completed iterate, or nothing
if no iteration completed, and adds one to ``DIVERR_COUNT``. A solve that runs all its
iterations adds one to ``SOLVE_COUNT``. Each hand-over adds one to ``HANDOVER_COUNT``.

The array runs a correlation update ahead of any CG step that is waiting. A CG step (one
matrix row, or a vector pass of at most 12 array slots) is not split, so an update waits
at most one step. The residual update, which reads two words per entry from the vector
SRAM, runs as two steps of six entries. Values
do not depend on this timing; only the solve time does.

Stopping adaptation
~~~~~~~~~~~~~~~~~~~

Clearing ``CTRL.adapt`` stops accumulation at once, drops a pending hand-over, and copies
the active set to the staging set, so that a later single coefficient write changes only
that coefficient. The copy is not made while an apply is pending, because that apply makes
the two sets equal at its swap point. A running solve stops after any division in flight has returned.
A stopped solve counts in neither ``SOLVE_COUNT`` nor ``DIVERR_COUNT``.
Coefficient writes and applies are accepted at any time.

Shortest block
~~~~~~~~~~~~~~

A solve of ``K`` iterations must end inside one block, with all eight branches asking the
divider at once. The figures below were measured on the RTL by the solver's unit test
(``make solver-test``). It runs one partition on random samples 17 or 18 cycles apart,
against the top's divider with requests on its other seven ports. The start is timed from
the block boundary to the first matrix-vector product, and an iteration from one product
to the next, leaving out its divisions. The figures are the worst seen in about 10,000
solves at each ``MAC_CELLS`` value, not a proven bound.

================================================== =========== ===========
figure (cycles)                                    MAC_CELLS 2 MAC_CELLS 1
================================================== =========== ===========
correlation update, array busy                     45          90
start, array                                       96          168
start, wall with correlation running               370         577
iteration, array                                   132         204
iteration, wall with correlation running           636         949
================================================== =========== ===========

Each iteration makes two divisions. A division takes 29 cycles when the divider is free
and 22 more for each of at most seven divisions served ahead of it, 183 cycles in all, so
the formula allows 8 x 24 cycles for each.

.. code-block:: text

   cycles(K) = start + K * (iteration + 2 * 8 * 24)
   L_min(K)  = the smallest legal block length of more than cycles(K) / 17.29 samples

============ ======= ======= ======= =======
block length 128     256     512     1,024
============ ======= ======= ======= =======
MAC_CELLS 2  K <= 1  K <= 3  K <= 8  K <= 12
MAC_CELLS 1  K <= 1  K <= 2  K <= 6  K <= 12
============ ======= ======= ======= =======

A 64-sample block is too short for any solve.

A block shorter than ``L_min(K)`` can overrun and discard blocks, as described above.
The overrun run of the bench shows that case.

Divider
~~~~~~~

The top holds one divider for all branches. A branch sends ``div_num`` (48 bits, not
negative) and ``div_den`` (48 bits, signed) and holds them until the answer returns.

.. code-block:: text

   if den <= 0:   err = 1, quot = 2^17 - 1, exp = 0
   elif num == 0: quot = 0, exp = 0
   else:
       sn = 46 - msb(num);  sd = 46 - msb(den)
       quot = ((num << sn) << 16) // (den << sd)       2^15 <= quot < 2^17
       exp  = sd - sn - 16                             8 bits, signed
   num / den is about quot * 2^exp

Requests are served one at a time in round-robin order. The divider takes the first
pending branch at or after its pointer (0 after reset), and the pointer moves to the
branch after the one taken. Each quotient returns at most 40 cycles after its request
is taken.

Top
---

============== =================== ==================================================
unit           module              job
============== =================== ==================================================
AXI slave      axi_lite_slave      AXI4-Lite on ``clk_axi``, one access at a time
registers      register_file       global registers, branch window decode, SLVERR
register bus   register_bus        one-cycle strobe to a partition, reply held
divider        scalar_divider      one division at a time, round robin
TX             tx_distribution     port registers, own and partner stations
RX             rx_stations         port registers and one station per branch
cancel         cancel_stations     one station per branch at the north edge
clock          clock_divider       divide-by-two, test bypass, ``s_axi_aclk``, hold-off
gates          root_clock_gates    one gate per partition and its enable
============== =================== ==================================================

Clocks and modes
~~~~~~~~~~~~~~~~

=============== ========================================= ========== ========
clock           source                                    period     mode
=============== ========================================= ========== ========
``clk_core``    port ``clk``                              0.941 ns   func
``clk_axi``     divide-by-two of ``clk_core``             1.882 ns   func
``clk_axi_out`` ``clk_axi`` forwarded on ``s_axi_aclk``   1.882 ns   func
``clk_scan``    port ``clk``                              10 ns      shift
=============== ========================================= ========== ========

In ``shift`` (``test_mode = 1``, ``scan_en = 1``) the divider is bypassed by a test mux,
every clock gate is open through its test enable, and every flop shifts at 10 ns.

Resets
~~~~~~

``rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. Each passes a
two-flop synchronizer on ``clk`` and is then used as a synchronous reset, because
ASAP7's scan flops have no asynchronous reset.

============ ============================================= ================================
reset        clears                                        keeps
============ ============================================= ================================
rst_n        every branch's datapath and registers, TX,    register file, AXI slave,
             RX and cancel stations, the divider unit,     clock divider
             the root gate enables
axi_rst_n    AXI slave, register file, register bus        datapath, divider
             pending and reply state
both         all of the above; the clock divider is held
============ ============================================= ================================

Each reset must be asserted for at least 32 core cycles (30.1 ns). That covers the
synchronizer, the reset pipeline to the farthest partition, and a register round trip
in flight, so that no late reply reaches a cleared register bus.

* The AXI domain stays in reset for 8 ``clk_axi`` cycles after its synchronized reset
  ends. The forwarded ``s_axi_aclk`` is stopped low whenever the AXI domain is in reset
  or in this hold-off, and is restarted glitch-free by a clock gate. The gate's enable is
  a ``clk`` flop that changes only at the core edge in the middle of an AXI cycle, because
  a ``clk_axi`` flop would keep its old value through a joint reset, while the divider is
  held. The middle edge is marked by a phase flop that toggles every core cycle, and the
  divider flop takes the phase flop's value, so the two agree after any sequence of resets
  and from any start state. The master therefore sees its first edge only after every AXI
  output flop has been cleared.
* While ``rst_n`` is in effect, the branches' TX and RX inputs are ignored,
  ``cancel_valid`` is low and the root gates are open. Each partition drives
  ``reset_done`` high once its reset has ended. Until the top sees ``reset_done``, the
  branch's gate stays open and its register window answers SLVERR.
* If ``rst_n`` is asserted while a branch access is outstanding, the register bus
  completes that access at once with SLVERR, within 20 core cycles of the assertion of
  ``rst_n``.

Register bus
~~~~~~~~~~~~

An AXI access to a branch window is issued as a one-core-cycle strobe in the first core
cycle of an AXI cycle, to that branch only. The partition answers every strobe exactly
once with a one-cycle ``reg_ack``, and the top holds the reply until the AXI side takes
it. Each access therefore happens once, whatever the number of stations.

Root clock gates
~~~~~~~~~~~~~~~~

Each partition's clock passes one ``ICGx1_ASAP7_75t_R`` at the top, placed under the
partition's clock pin. Its enable is registered at the top and is set by any of:

* the branch's reset not done, or ``rst_n`` in effect;
* a valid of the branch at the top's stations (TX own, TX partner or RX);
* a register access to the branch pending, or a division answer on its way;
* the partition's ``busy``;
* fewer than 32 cycles since the branch's last valid at the stations.

``busy`` covers samples in the pipeline, a ``cancel_valid`` still to leave, adaptation
enabled, a division in flight and a register reply. The 32-cycle hold covers ``busy``'s
own return latency and the tap clear at 19 cycles. The top's port registers and stations
are clock-gated by their own valid, so they hold in idle.

Idle is carriers muted, adaptation stopped and the AXI master polling a global register.
Then every partition sits behind a closed gate, and only the top's ungated logic toggles.

Floorplan
---------

The die is 580.77 x 281.07 um, about twice as wide as it is tall. The eight partitions
(64.152 x 255.69 um each) sit in one row along the north side in R0, in branch order from
west to east, with channels of 7.992 um. The outline is sized from the synthesized
partition and is frozen with the RTL. A strip of about 18 um along the south edge holds the top logic: TX and RX stations and the
root gates under each branch pair, the clock root and divider at the centre, and the
register file and AXI slave at the east end beside the AXI pins. The cancel stations sit
in the channels at the north ends of the partitions.

Inside a partition the five SRAMs stand in one column along the east edge in R0, their
pins facing the logic. From south to north: bank 0 lane 0, bank 0 lane 1, bank 1 lane 0,
bank 1 lane 1, CG vectors. Inputs and the clock pin are on the south edge (clock at its
centre) and ``cancel_*`` on the north edge.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

Clock budget
~~~~~~~~~~~~

========================================================= =============
segment                                                   budget at SS
========================================================= =============
``clk`` pin to the eight root gates (balanced trunk)      280 ps
root gate to the partition clock pin (at most 10 um)      40 ps
partition clock pin to its flops and SRAM clock pins      240 ps
total insertion (limit 595 ps)                            560 ps
through the divider to ``clk_axi`` sinks (limit 714 ps)   the ``clk_core`` mean
========================================================= =============

Skew must stay within 80 ps in a partition and 100 ps across the hierarchy. SRAM clock
pins are taken off the tree builder's macro tree and balanced with the flops. The top's
flops are balanced against the partitions' sinks, and the ``clk_axi`` sinks against the
same mean, so that paths between the two clocks need no hold buffers beyond the skew.

Each level's tree is built the same way. A BUFx16f in SLVT stands at the clock pin and
drives the wire to the tree's root. The tree is built on BUFx12 in SLVT with its wires
estimated on M5 at every stage (19.3 ohm/um against the platform's 51 ohm/um, which read the
routed arrivals 46 ps late), and clock gates are clustered eight at a time within 40 um. In
the partition, a clock gate whose flops lie more than 60 um apart (half the perimeter of
their box) is first cloned, one copy per site, so that no gate needs a deep tree below it and
no leaf runs between two sites. After the tree is built, the SRAM clock pins join the nearest
leaf of the free-running register tree, delay buffers of the tree builder that stand only
ahead of late clock gates are removed, and each clock gate whose flops are more than 15 ps
early gets BUFx12 stages at its clock pin.

At the top, the eight root gates hang on a trunk of BUFx24 with equal wires on every path,
built after the tree builder has built the top's own tree. The north strip's clock pins hang
on a spine up the middle channel and a chain of BUFx24 repeaters along the strip, one every
70 um, each with a BUFx12 tap. Flops that share a buffer with other clock cells get a leaf
buffer of their own, and a leaf whose flops lie more than 50 um apart is cut into pieces, so
that every flop sits behind a clock gate or a leaf that the balancing below can delay. A
chain of BUFx12 goes ahead of the top's own tree, and delay buffers are taken out of the top's
chains until each group of its flops is centred on the mean of the partitions' flops. A chain that reaches no flop (the tree
builder put 51 buffers ahead of the ``s_axi_aclk`` gate) goes whole. The divider flop's clock and the mux's test clock input
are then moved to the taps of the top's delay chains that put the ``clk_axi`` registers at that
mean. On a balanced leaf the divider flop left them about 600 ps after the core's flops.
Balanced so at SS, the AXI tree (a few large buffers behind the divider flop and the mux)
shrinks less towards FF than the core's chains of group buffers, and its registers came about
40 ps before the earliest core flop at FF. On the routed top, the hold ECO's clock pass
therefore puts four BUFx2 in SLVT between the mux and the AXI tree's root buffer, about 36 ps
at FF and 59 ps at SS, which moves the AXI registers and the forwarded ``s_axi_aclk`` alike and
puts the AXI registers inside the core flops' range at every corner
(``runs/top_15_eco_axi_root_merged_parasitics.rst``).

Note that the partition's tree does not meet its 240 ps share. In the final partition its flops
are clocked between 245.4 and 310.2 ps after the clock pin at SS (the slow view's clock tree
paths; sign-off reads 282.0 ps of latency), so the 595 ps insertion limit leaves about 285 ps
for the top's trunk and root gate.

Power and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

RVT is the default. LVT and SLVT are used only where timing needs them, and SLVT stays
near 10% of cells in the partitions (cap 35%). At SS and 100 C an SLVT cell leaks about
40 times an RVT cell, so the SLVT share sets the idle floor. Each partition has M1 and M2
rails and M5 and M6 straps with its supply pins on M6; the top has M7 straps joined to the
partitions' M6 straps and an M8 and M9 mesh, fed from 16 um bumps at a pitch of at most
50 um per rail. The 2.5% IR-drop limit is split 0.4% in a partition and 2.1% at the top.

Scan
~~~~

Every flop is a scan flop, except the divider flop, which is bypassed in ``shift``. Each
partition has four chains on its own ports and the top has four, so the top has 36
``scan_in`` and ``scan_out`` ports. Clock gates have their test enable tied to
``scan_en``. ASAP7's ``SDFHx1`` has only QN, so the chains invert.

Chains are stitched by location and clock group after placement. The flops of a level are
cut into four vertical strips of equal count, and each chain runs north through the west half
of its strip and back south through the east half, so that it starts and ends near its ports on
the south edge. Within a half, the flops behind one clock gate, mux or divider, or on the
ungated clock, are kept together, cut only where the group leaves a gap of more than 10 um
along y. A hop between two groups is a hold path between two branches of the tree, so keeping
to the groups took the partition's hops between groups from 3,915 to 399 and the top's from
1,380 to 132. A hop longer than 20 um gets a BUFx2 beside its launching flop, so that the wire
does not load the flop's QN. Each ``scan_in`` and ``scan_out`` port has its own BUFx2. No chain
ends on the first stage of a synchronizer. In a partition each chain holds 1,861 or 1,862 flops (5.2 to 6.1 mm
of scan wire a chain), and at the top 805 or 806 flops (4.6 to 6.4 mm).

RTL freeze
----------

The RTL of both levels is frozen at commit ``7bd5bed``, together with the outline: the
partition is 64.152 x 255.69 um and the die 580.77 x 281.07 um. Coverage of the frozen RTL
is 98.7% of lines and 97.7% of branches at the top, and 98.6% and 97.4% in the partition,
and CI holds it at 90%.

A change after the freeze is made in the RTL itself, inside the frozen outline, and the
partition is rebuilt from synthesis. It must keep the behaviour at the partition's ports
cycle-exact, so the bench, coverage and mutants are run on the changed RTL of both levels
before the rebuild. The table lists every such change.

The partition's sign-off after its sizing ECO missed setup at SS by -56.2 ps on 150
endpoints, and useful skew could not close it within hold. These changes remove the logic
behind the failing paths and move no stage, so the RX latency stays at 22 cycles. The
partition's next build starts from this RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - unit
     - change
     - failing path at sign-off (SS)
     - checks on the changed RTL
   * - MAC cell and array
     - The accumulator word is selected from the SRAM outputs one stage earlier and registered
       with the addend choice and the product shift, so that the accumulate add sees a
       registered two-way choice. Each ``a`` operand has a copy for the cross products.
     - read select into the MAC sum, -56.2 ps; cell multiplies, -24.3 ps
     - bench: 11 of 11 runs pass at both levels, 22-cycle RX latency. Coverage: 98.6% of
       lines and 97.4% of branches in the partition, 98.8% and 97.7% at the top. Mutants in
       the partition: 28 of 30 and 16 of 20 caught, and 27 of 30 and 19 of 20 at the top.
   * - FIR
     - Each basis operand has a copy for the cross products.
     - ``x_i`` into the multiplies, -54.1 ps
     - as above
   * - basis generator
     - Each multiplier has its own registered issue flags and AND-OR operand selects, and the
       power sums are added in carry-save form.
     - power sum into ``mb``, -30.7 ps; issue flags into the multiplies, -24.5 ps
     - as above
   * - CG engine
     - The normalize add of ``DIAG_LOAD`` to a scaled entry adds the low 18 bits alone and
       tests the upper bits for saturation. The update adder takes its add or subtract choice
       from a flag registered with the step, not from the phase.
     - scaled entry into ``cg_a_i``, -15.7 ps; phase into ``update_sum``, -15.3 ps
     - the normalize saturation is proved equal to the 33-bit form
       (``tests/formal/test_load_saturate.py``), and the bench compares every solve bit for
       bit with the model

Changes of behaviour after the freeze are specified where the behaviour is: the
correlator's rounded shifts, block exponent and unsolved blocks (see Blocks), the copy to
staging, which is skipped while an apply is pending (see Stopping adaptation), and the AXI
divider flop, which follows the phase flop, so that the AXI phase is right after separate
resets (see Resets). The model and the bench vectors follow the RTL, and the partition is
laid out again from synthesis for each such change.
