Mutant survivors of the top-level testbench
===========================================

The mutant check of the top (``signoff run signoff/pimc_top.toml --only
lock,design,bench,mutants``) passed its bars with five survivors, four in the general draw
and one in the control draw:

.. code-block:: text

   all       26 of 30 caught (2 others proved equivalent)
   control   19 of 20 caught (2 others proved equivalent)
   survivor 6 (all): rtl/top/scalar_divider.sv:161: u_scalar_divider.num_zero inverted
   survivor 16 (all): rtl/wrappers/clock_gate.sv:10: u_clock_divider.u_aclk_gate.test_enable inverted at pin SE of u_root_clock_gates.u_root_gate0.u_icg
   survivor 24 (all): rtl/wrappers/clock_mux.sv:17: u_clock_divider.u_axi_clock_mux.functional_select stuck at 1 at pin A2 of u_clock_divider.u_axi_clock_mux.u_and_or
   survivor 25 (all): rtl/adaptation/cg_engine.sv:1051: bit 0 of a constant inverted in 'phase == START_NORM', in the logic of u_branch2.u_adaptation.u_cg_engine.twice_r
   survivor 94 (control): rtl/adaptation/cg_engine.sv:983: 'phase == START_ROWS' stuck at 0 in 'finish_value_valid && (phase == START_ROWS)', in the logic of u_branch5.u_adaptation.u_cg_engine.copy_pending

Each survivor was traced to what it changes at the ports of ``pimc_top``. Only mutant 24
changes a port in a mode that the specification defines, and it now has a test. The
other four change no port in any mode that the testbench can drive, so no test can catch
them, and none was written.

Scan shift clock
----------------

In ``shift`` the divider is bypassed by a test mux and every clock gate is open through its
test enable (specification, section Clocks and modes), so ``s_axi_aclk`` must follow
``clk``. Mutant 24 ties the
functional select of the mux high, so the mux passes ``divided_clock | clk``, and
``s_axi_aclk`` stays high through every other low phase of ``clk``. No run raised
``test_mode`` before.

The ``registers`` run now ends with a scan shift step. It raises ``test_mode`` and
``scan_en``, samples ``s_axi_aclk`` in the middle of each phase of ``clk`` for 32 cycles,
and fails on any sample that differs from ``clk``. The other pin checks are stopped for
the step, because in a netlist with scan inserted every flop shifts chain data while
``scan_en`` is high. The run ends after the step, since no return from ``shift`` without
a reset is specified. The core period is kept, because the RTL simulation has no delays.
A bench built with the mutant in place of the wrapper fails both ``registers`` runs:

.. code-block:: text

   cycle 20105: scan shift clocks
   ERROR 18953.9 ns cycle 20142: s_axi_aclk differs from clk in 16 of 64 half cycles in scan shift
   BENCH FAIL

Survivors with no effect at the ports
-------------------------------------

Mutant 6 inverts the output of the ``num_zero`` flop wherever it is read, and that
includes its own hold path. The flop therefore toggles in every cycle after ``SCALE``
loads it, and the value that it presents is the true one in every even step of
``ITERATE``. Its only reader is the answer register at step 16, so the answer never
changes. A side-by-side simulation of the divider and the mutant over 400,000 cycles,
with random operands, 13,790 zero numerators and random resets, gave 17,693 answers and
no difference at any output. A control copy whose flop holds the inverted value differed
in 203,478 cycles.

Mutant 16 holds root gate 0 open in ``func``. The gate closes only when the partition's
``busy`` is low and the 32-cycle hold has run out, so the partition is meant to sit in a
state that more clock edges do not change, and all eleven runs pass with the mutant in
place. The register bus holds a strobe on the registered enable, not on the gated clock,
and ``GATE_STATUS`` reads the same enable, so the answer time of an access does not
change either. In ``shift`` the mutant lets gate 0 follow its
enable, but the chains are joined only at scan insertion, so the RTL has no chain to show
it. The mutant costs idle power only. The idle power figure and a scan shift simulation
of the netlist are the places where you can see it.

Mutant 25 loads ``twice_r`` when ``MATVEC`` advances instead of when ``START_NORM``
advances. It is read only at the ``div_ack`` of ``DIVIDE_A`` and ``DIVIDE_B``, and every
such answer comes after a ``MATVEC`` advance of the same iteration. Between that advance
and the answer, ``exponent_r`` does not change, so at every read the register holds the
same value as in the design. A copy of the bench with a probe register
that follows the mutant's rule compared both at all 717 divisions of the eleven runs and
found no difference.

Mutant 94 drops the copy of ``r`` into ``d`` at the end of ``START_ROWS``. That copy is
never read. ``UPDATE_D`` forms every ``d`` entry from ``r`` and the cached ``d18``, and
writes it before ``RELOAD`` reads ``d``. The probe in the same copy of the bench checked
all 3,348 reads of ``d`` in the eleven runs, and each came after ``UPDATE_D`` had written
that entry in the same solve. The only effect of the mutant is that ``START_ROWS`` drains
one cycle sooner, so a solve ends one cycle earlier. The specification bounds the solve
time but does not fix it, so no test from the specification can see the difference.

Survivors of the partition draw
-------------------------------

The partition draw (``signoff/pimc_branch.toml``) had been run last on the RTL before the
solver's added pipeline stages. Run again on the current RTL and bench (``--out
build/signoff/mutants_branch_check``), it caught 29 of 30 in the general draw and 16 of 20
in the control draw, and it left the same five survivors as before. None of them changes
a port, so none has a test.

=============================================== ===========================================
mutant (line in the current RTL)                reason it changes no port
=============================================== ===========================================
``mac_array.sv:396``, ``read_issued`` set in    ``read_hold`` is loaded during reset, but
reset                                           every reader issues its own read first
``cg_engine.sv:307``, ``phase != IDLE``         ``finish_error`` is already low in ``IDLE``
taken as ``phase != LOAD``                      and ``LOAD``, the only phases that differ
``cg_engine.sv:575``, ``vector_hold`` loaded    the project's SRAM model holds its read
in every cycle                                  data between reads, so the hold sees the
                                                same word
``cg_engine.sv:368``, ``start`` inverted in     the iteration count is loaded in the idle
the iteration logic                             cycle before ``start`` instead of at it, which
                                                differs only if ``CTRL.iterations`` changes
                                                in that one cycle, a timing that is not
                                                specified
``cg_engine.sv:1002``, copy branch taken in     the write address changes only in cycles
every cycle                                     with no write, so only idle SRAM pins differ
=============================================== ===========================================

Results
-------

The check was run again with the new step (``--out build/signoff/mutants_top_check``).
All eleven runs pass on the RTL, and mutant 24 is now caught:

.. code-block:: text

   all       27 of 30 caught (2 others proved equivalent)
   control   19 of 20 caught (2 others proved equivalent)
   24,all,caught,"test=registers,seed=2",rtl/wrappers/clock_mux.sv:17: u_clock_divider.u_axi_clock_mux.functional_select stuck at 1 at pin A2 of u_clock_divider.u_axi_clock_mux.u_and_or

================================== ================== ==================
figure                             before             after
================================== ================== ==================
general draw caught                26 of 30           27 of 30
control draw caught                19 of 20           19 of 20
survivors                          6, 16, 24, 25, 94  6, 16, 25, 94
bench runs                         11                 11
RTL simulation of all runs (s)     5.8                7.2
================================== ================== ==================

The step adds under 100 core cycles to each of the two ``registers`` runs. The longer
simulation time comes from the load on the machine, which other sign-off runs shared
during the second check.

The side-by-side divider simulation and the probe copy of the bench were run once to
support this analysis. They are not part of the testbench, and a change of the RTL can make
their conclusions stale. Mutants 6, 16, 25 and 94 will keep appearing as survivors,
because the check's proof does not decide them within its time limit on a design of this
size.
