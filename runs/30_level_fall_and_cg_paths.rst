Level fall and CG engine paths
==============================

Why
---

The block exponent of run 29 follows the largest word of the block before. A rise saturates
a sum and the block is not solved, but a fall had no counterpart. After the TX level fell
from -5 to 0 dBFS to about -21 dBFS, the first whole block at the low level was summed at
``E = 2`` to 7 where its own level needed -3. Its basis terms were a few to some tens of LSB,
so most products rounded to 0 or 1, and CG on that R and p handed over coefficients that made
the cancelled power up to 14 dB higher than the RX power for one block.

The partition laid out on the RTL of run 29 missed setup at SS by 15.7 ps in sign-off, on
two CG engine paths: the normalize add of ``DIAG_LOAD`` to a scaled entry, saturated to 18
bits, into ``cg_a_i``, and the phase decode into the update adder's add or subtract choice.

Fix
---

Commit ``6ebaff9`` carries both changes in one RTL change, laid out once.

A block is not solved when its exponent lies more than four above what its own level needs
(``E > 1`` and no written word reaching bit 22), as when a sum saturated. The MAC array keeps
one such flag a bank, set at a block's first taken sample when its shift exceeds four and
cleared by any written word with a bit at 22 or above. The CG engine ends a solve on such a
bank in its load phase, ``DISCARD_COUNT`` rises by one, and the next block takes its exponent
from the block's peak. The margin of four bits lies three bits below the largest word's
spread at a steady level (bit 25 to 27 in the model), so no block of a steady level is
dropped. It also drops block 1, summed at ``E = 8`` after a saturated block 0, from -7 to
about -5 dBFS (-8 to -6 dBFS with two MAC cells), so the first hand-over there comes two
blocks after the start instead of one.

The normalize add now adds ``DIAG_LOAD`` to the low 18 bits alone and tests the upper 14 bits
for the saturation, and the update adder takes its choice from ``step_subtract``, registered
with the step one stage earlier. ``tests/formal/test_load_saturate.py`` proves the first equal
to the 33-bit add and saturate for every input, and ``tests/formal/test_step_subtract.py``
proves by induction that the registered choice equals the phase decode in the adder's cycle.
Each check also fails to prove a mutant.

Model
-----

``model/fall_sweep.py`` runs one branch at one level for 5.3 blocks and at another for five
more, 16 draws a step, and measures RX power over cancelled power in 512-sample windows from
the step. The lowest window, with the model at ``c24404f`` and now:

============================ ========== ================= =================
TX step (dBFS)               MAC cells  before (dB)       now (dB)
============================ ========== ================= =================
0 to -22                     1 / 2      -16.2 / -18.8     +1.6 / +1.9
-1 to -22                    1 / 2      -13.7 / -16.4     +1.6 / +2.0
-3 to -21                    1 / 2      -5.0 / -2.9       +3.1 / +3.5
-6 to -21                    1 / 2      +3.1 / -0.8       +3.1 / +2.9
-3 to -25 (PIM below noise)  1 / 2      -15.1 / -16.8     -0.4 / +0.0
-3 to -30 (PIM below noise)  1 / 2      -13.0 / -12.1     -3.4 / -1.0
-1 to -40 (PIM below noise)  1 / 2      -8.7 / -8.5       -2.9 / -1.1
-30 steady                   1 / 2      -1.9 / -1.0       -1.9 / -1.0
-40 steady                   1 / 2      -2.7 / -1.3       -2.7 / -1.3
============================ ========== ================= =================

Where the PIM is below the RX noise, the solves fit part of the noise, steady or after a
fall. The specification said this costs up to 2 dB, from blocks 5 and 6 of a few draws at
-40 dBFS. The sweep's 16 draws read up to 3.4 dB over 512 samples and 2.3 dB over 2,048
samples with one MAC cell, at a steady -40 dBFS as after a fall, so the specification now
gives those figures. The model tests ``test_level_fall`` (three falls, both MAC_CELLS values)
and ``test_low_block`` are new, and ``test_level_fall`` fails on the model at ``c24404f``
(-15.1 dB). The full-scale tests allow two discarded blocks, since block 1 is now dropped at
some of their levels. All 25 model tests pass.

Bench
-----

``highlevel`` and ``highlevel_cells2`` keep their seven blocks and then, 310 samples into
block 7, drop every stream to -21.75 to -21 dBFS (RX about 4 LSB RMS) for five blocks. The
bench fails any 512-sample window from the fall whose cancelled power exceeds the RX power.
With cases made by each commit's own model:

============================== =============================== ==============================
run                            c24404f                         6ebaff9
============================== =============================== ==============================
highlevel (MAC_CELLS 1)        FAIL, stream 3 at -9.8, -12.1   PASS, windows 4.2 to 35 dB
                               and -8.8 dB
highlevel_cells2               FAIL, stream 3 at -8.7, -10.7   PASS, windows 4.1 to 35 dB
                               and -7.2 dB
============================== =============================== ==============================

Blocks 5 and 6 read as before (32.6 to 50.6 dB, 35.0 to 53.4 dB with two cells). Only stream
3 fails on the old RTL, where the first low block was summed at ``E = 6``; the other streams
were summed at ``E = 1`` to 5 and dipped without going below 0 dB. The overrun run's second
part waits for branch 5's first solve until 17,000 cycles, because its full-scale random
words now drop block 1 as well. Every other bench run passed unchanged on ``6ebaff9``.

Sign-off's function groups on ``d37edc6`` (``--only lock,design,bench,coverage,mutants``) pass
at both levels: coverage 99.04% of lines and 97.90% of branches in the partition and 99.10%
and 98.17% at the top, mutants 29 of 30 and 16 of 20 in the partition and 26 of 30 and 18 of
20 at the top. The partition's survivors are those of run 29 (25, 97, 99, 101, 107). At the
top, 6, 16, 26 (run 28's 25), 97 and 109 are those of runs 28 and 29, and 25 is new: it loads
``step_subtract`` in every cycle without a step at the step stage instead of with the step.
The phase cannot change while a step is in flight, so the value it holds is the same, and
``tests/formal/test_step_subtract.py`` proves that form equal at the update adder by
induction. No test can catch it.

Partition layout
----------------

The partition was laid out from synthesis on ``6ebaff9`` (``make views-branch``), with the
tree stage of run 29. Setup at SS, from the flow's logs and final report:

====================================== ================ ==================
stage                                  run 29 (fbaa9ec) this run (6ebaff9)
====================================== ================ ==================
placement, before repair               -88 ps           -66.0 ps
tree stage, after repair               -49 ps           -46.2 ps
routed base, WNS                       -29.9 ps         -28.4 ps
routed base, TNS                       -1,199 ps        -54.4 ps
====================================== ================ ==================

The CG engine paths into ``cg_a_i`` and ``update_sum`` no longer lead any report. At the tree
stage the worst paths are the multipliers of the MAC cells, the FIR and the basis generator,
each launched 40 to 58 ps later than it is captured: the launching flops sit behind one more
delay buffer of the tree builder, or on the free-running tree (282 to 321 ps), and the
capturing flops behind clock gates at 240 to 256 ps. A quick timing run on the tree stage's
database shows 74 ps of hold slack at both ends of the worst such path. The new unsound-block
flag ``bank_low`` is reached from the block peak through the next-exponent logic, -16 ps at
the tree stage. Routed, two endpoints fail: ``reply_staging[3]`` of the register block, whose
address fans out through a chain of ``BUFx2`` buffers with 100 to 123 ps slews, and
``vector_hold[5]`` of the CG engine. Detailed routing ended with 0 violations.

Not run at the commit of this record: the partition's clock ECO (started on the routed base),
its views and sign-off, the top on those views, and CI on a fresh clone. The solver's unit test
was started on ``34e015b``.
