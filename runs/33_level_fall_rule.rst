Unsound-block rule for falls of the TX level, and the top's trunk
=================================================================

Why
---

The specification's Operating range says that a fall of the TX level leaves the output below
the RX power wherever the PIM is above the RX noise. The unsound-block rule of run 30
(``E > 1`` and no written word reaching bit 22) measured a block's excess exponent against
what its level needs after the clamp at ``E = -3``, so a block summed at ``E = -2`` to 1 was
always solved. That happens to the first whole block at a low level after a fall from a level
whose exponent settles at -2 to 1, and after a fall inside a block from a higher level that
hands on an exponent between the two levels'. At -27 to -30 dBFS such a block's products
mostly round to 0 or 1, and its hand-over raised the cancelled power above the RX power for
one block.

The top's clock trunk also still broke the constraints' 75 ps clock-path slew on its last
layout (``clock_trunk_repeat1/A`` 105.8 ps at SS), and the trunk of run 32 read
``clock_trunk_pair2/A`` at 91.4 ps on a trial global route.

Changes
-------

RTL (commit ``9fc23f9``): in ``rtl/adaptation/mac_array.sv`` a block is low when its shift is
not zero, so a block is unsound when a sum saturated, or when ``E > -3`` and no written word
reaches bit 22. The reference model (``unsound()``), the specification's Blocks and Operating
range and review rows C-13 and C-14 say so.

Tests: bench runs ``lowfall`` and ``lowfall_cells2`` (``model/make_cases.py``); the model's
``test_low_block`` and ``test_fall_to_low_exponent``; ``model/fall_sweep.py`` sweeps falls from
every level from -10 to -4 dBFS in 0.5 dB steps to -22, -25, -27, -30 and -40 dBFS, 310 and
717 samples into block 5, with PIM coefficients up to 8,000 and up to full scale, besides its
fixed steps. CI runs ``lowfall`` and ``lowfall_cells2`` beside ``highlevel_cells2``.

Top trunk (commit ``aac44f5``, ``flow/top/clock_trunk.tcl``): each half has two buffers at its
middle, one per pair, so that every trunk net above the pairs drives one wire; the halves'
buffers, the repeaters and the roots stand 20 to 32 rows below the gates; the trunk's nets carry
a rule of double width and spacing on M5 to M7.

Results
-------

Bench (``tb/run.sh`` with ``BENCH_BUILD=build/bench_s21``, RTL of ``9fc23f9``):
``lowfall``, ``lowfall_cells2``, ``highlevel`` and ``highlevel_cells2`` pass. In the ten
512-sample windows from each stream's fall, RX power over cancelled power reads::

    lowfall            2.1 to 31.5 dB
    lowfall_cells2     1.3 to 39.5 dB
    highlevel          4.1 to 34.5 dB   (suppression over blocks 5 and 6: 32.6 to 50.6 dB)
    highlevel_cells2   4.1 to 34.7 dB   (35.0 to 53.4 dB)

The RTL before (``rtl/`` of ``64f47b6``, ``BENCH_RTL``) fails ``lowfall`` and
``lowfall_cells2`` on this model's vectors at sample 8192 (bit-exactness), and on the vectors of
the model before on the bench's power check: 7 of 8 streams below 0 dB in each, down to -9.0 dB
with one MAC cell and -8.0 dB with two.

Model tests: 26 of 26 pass; the model before fails ``test_low_block`` and
``test_fall_to_low_exponent`` (windows down to -10.4 dB).

Fall sweep (``python3 model/fall_sweep.py --jobs 6``, 8,864 cases, 2,761 s), worst 512-sample
window, RX power over cancelled power::

    coefficients  to (dBFS)        one MAC cell  two MAC cells  PIM against RX noise
    8,000         -21, -22 falls   1.5 dB        1.9 dB         -0.7 to 8.6 dB
    8,000         -25 to -40 falls -3.9 dB       -2.1 dB        below
    8,000         -25 to -40 steady -2.7 dB      -1.3 dB        below
    full scale    -22 to -30, from -10 and -9.5 dBFS   1.6 dB   2.2 dB   above
    full scale    -40, from -10 and -9.5 dBFS          -1.3 dB  0.6 dB   -2.8 to 5.2 dB
    full scale    -22 to -40, from -9 to -4 dBFS       -3.9 dB  -3.6 dB  mostly above

With coefficients up to full scale the RX clips from about -9.5 dBFS (0.31% of its samples
before the fall, 41% at -4 dBFS). A scratch comparison (8 draws a case, falls to -27 dBFS from
-8 to -4 dBFS at both places) reads the same worst windows with this model and the model before
from -5 and -4 dBFS (-3.9 and -1.9 dB after a late fall with one MAC cell), and better with this
model from -8 to -6 dBFS (-2.0 dB at worst against -4.4 dB with one MAC cell). That case is the coefficients
solved on clipped RX, not the unsound-block rule, and stays open.

Top trunk trial (scratch build ``build/top_trial``: the top after scan, tree stage on the early
views of the partition of ``c3dfcfc``, then a global route with the flow's layers and estimated
parasitics at SS). Before the change, the estimate's parasitics of ``clock_trunk_half1_net``
took 82 segments to ``clock_trunk_pair2/A``, 55 of them vias between M5, M6 and M7, 3.0 kohm
from the driver (Elmore delay 36 ps, against 12 ps to ``pair3/A`` on the same net), through rows
where the route's guides gave M6 to 11 to 27 nets a row over the east quarter. After it::

    pin                                global-route estimate at SS
    clock_trunk_half0_west/A, _east/A   30.0 ps
    clock_trunk_half1_west/A, _east/A   44.1 ps
    clock_trunk_repeat0/A, repeat1/A    28.0, 30.1 ps
    clock_trunk_pair0/A to pair3/A      26.7 to 30.7 ps
    clock_trunk_root0/A, root1/A        19.1, 18.9 ps

Partition on the RTL of ``9fc23f9`` (``make vt-eco-branch``, ``build/branch``, flow of
``c3dfcfc``): synthesis, placement, tree stage, global route and detailed route (0 violations)
and the clock ECO ran; the Vt ECO read -30.73 ps of setup at SS before its swaps and -29.89 ps
after 68 swaps to SLVT (hold 8.09 ps), and stopped on its own check (FLW-0595). Its worst paths
have not been read yet; the stage's limit on swaps per pass left 1 swap a pass from pass 2 on.

What is left
------------

The partition and the top are to be laid out on the RTL of ``9fc23f9``, signed off at both
levels, and measured flat (``make clock-report``, ``make flat-timing``, ``make clock-slew``).
Until then the last finished layouts are those of run 31 and run 32, of the RTL at
``34e015b``. Falls with the RX clipped before the fall stay open.
