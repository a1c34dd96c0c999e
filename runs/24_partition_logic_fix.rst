Partition logic fix for setup
=============================

Why
---

After the sizing ECO on the routed partition, sign-off still missed setup at SS by -56.2 ps
on 150 endpoints, and useful skew could not close it within hold. The failing endpoints fell
into a few groups of logic (worst of each, sign-off's report at SS):

.. code-block:: text

   -56.2 u_adaptation.u_mac_array.g_cell[0].read_select[1]$_DFF_P_/QN u_adaptation.sum_q[39]$_DFF_P_/D
   -54.1 u_pim_fir.x_i[7]$_DFF_P_/QN u_pim_fir.iq_low[26]$_DFF_P_/D
   -30.7 u_basis_generator.product[5]$_DFF_P_/QN u_basis_generator.mb[16]$_DFF_P_/D
   -24.5 u_basis_generator.issue_power$_SDFF_PP0_/QN u_basis_generator.product_low[0][25]$_DFF_P_/D
   -24.3 u_adaptation.u_mac_array.g_cell[0].u_mac_cell.b_q_high[1]$_DFF_P_/QN u_adaptation.u_mac_array.g_cell[0].u_mac_cell.iq_high[25]$_DFF_P_/D

The next partition build repairs setup once more after its last slew repair at global route,
so the logic was given margin of its own rather than a result that only just passes.

Causes and changes
------------------

MAC accumulate. The read select (bank and lane of the product stage) drove a 4:1 mux over
the four ``read_hold`` words, then the 3:1 addend mux (zero for a first update, the SRAM
word, or the running sum), then the 42-bit add. The word is now selected one stage earlier,
straight from the SRAM outputs (a stage 7 read drives them at stage 8), and registered in the
cell beside the product, with zero for a first update and for CG slots. The addend choice and
the product shift (none, 12 or 13) are registered with it, so the add sees a registered
two-way choice, and the loop from ``sum`` through the add back to ``sum`` stays one cycle.
``read_hold`` still serves ``solve_read_data`` as before.

FIR multiplies. ``x_i`` and ``x_q`` each fed four 18 x 9 or 18 x 10 multipliers. Each now has
a copy for the cross products (``x_i_cross``, ``x_q_cross``), and the MAC cell's ``a``
operands have the same copies. ``SYNTH_KEEP_REGISTERS`` keeps the copies from being merged.

Basis generator. The issue flags drove every operand mux of all four multipliers through a
priority chain. Each multiplier now has its own registered one-hot flags (``square_select``,
``power_select``, ``partner_select``, ``fourth_select``) and AND-OR selects. The flags equal
``stage_valid`` bits, so ``stage_valid`` is kept too, or synthesis would merge it into a copy
and the register comparison with the RTL would lose it. The power sums were written as one
sum of four halves. Synthesis can share their first add with ``product[m]``, and the mapped
path from ``product_high[2][1]`` to ``mb[16]`` was 25 cells deep. They are now added in
carry-save form, two full-adder levels and one carry chain. A simulation of the new function
against the old sum over 200,000 random inputs found no difference. No stage moved, so the RX
latency is still 22 cycles.

Synthesized netlist
-------------------

Both netlists come from the flow's own synthesis (``do-yosys do-1_synth`` with the
partition's settings, 3 threads) in a scratch folder, the first from the unchanged RTL. They
were timed in OpenSTA at SS with the functional constraints, ideal clocks and no wires. The
first column is the routed ECO database at sign-off, for reference. Slack is the worst
endpoint of each group in ps.

========================================== ============ ============ ============
endpoint group                             routed ECO   netlist      netlist
                                                        before       after
========================================== ============ ============ ============
MAC ``sum_i``, ``sum_q``                   -56.2        18.9         45.1
MAC ``entry_sum_i``, ``entry_sum_q``       -54.8        18.9         45.1
FIR ``iq_low``                             -54.1        -3.2         32.6
FIR ``qq_high``                            -48.6        8.9          44.0
FIR ``ii_high``                            -47.7        -14.7        33.6
FIR ``iq_high``                            -37.1        8.6          30.5
FIR ``qq_low``                             -33.4        10.9         42.1
FIR ``qi_high``                            -27.9        -8.8         38.7
FIR ``qi_low``                             -25.6        6.0          53.4
basis ``ma``, ``mb``                       -30.7        9.7          49.5
basis ``product_low``                      -24.5        -14.2        20.9
basis ``product_high``                     -21.1        -13.6        26.5
MAC cell multiplies                        -24.3        -1.7         21.1
MAC cell ``product_i``, ``product_q``      -19.4        4.5          28.6
FIR ``sum_re``, ``sum_im`` (unchanged)     -16.9        23.3         70.5
``cg_engine`` (unchanged)                  -14.4        -9.6         24.5
worst slack                                -56.2        -14.7        20.9
total negative slack                       -2,311.0     -98.5        0.0
failing endpoints                          150          22           0
cells                                                   60,894       62,370
cell area (um2)                                         8,711.1      8,901.2
========================================== ============ ============ ============

The new path from the SRAM outputs to ``read_word`` has 481.8 ps of slack in the same
timing. Its worst start is now ``add_sum``, which selects all 84 addend bits.

Note that logic this change did not touch (the FIR accumulator and ``cg_engine``) gained 34
to 47 ps between the two netlists. ABC maps the flat partition as a whole, so its result for
one path moves with changes elsewhere, and the gains above are not all due to the RTL. The
structural changes hold whatever the mapping: the read select and its 4:1 mux are off the
accumulate path, no multiplier operand drives more than two multipliers, and the power sum
has a single carry chain.

Checks
------

Each check ran with ``signoff run --only`` on the changed RTL, in a scratch folder of its own.

========== ========================================================== ==========================================================
check      partition                                                  top
========== ========================================================== ==========================================================
lock       pass                                                       pass
design     pass                                                       pass
bench      11 of 11 runs pass, ``rx_latency_cycles`` 22,              11 of 11 runs pass, ``rx_latency_cycles`` 22,
           ``branch_msps`` 62.51                                      ``branch_msps`` 62.51
coverage   98.6% of lines, 97.4% of branches                          98.8% of lines, 97.7% of branches
mutants    28 of 30 and 16 of 20 caught (bars 26 and 14)              27 of 30 and 19 of 20 caught (bars 26 and 14)
========== ========================================================== ==========================================================

Six mutants survived in the partition. Five are in ``cg_engine``, which this change did not
touch. The sixth sets ``read_issued`` in reset, so that ``read_hold`` also loads in reset. No
bench run observes it, and it was not proved harmless. At the top, 20 of the 50 mutants fell
in the changed files, and each was caught or proved equivalent.

Not run
-------

Neither netlist was placed, so there is no comparison with placement parasitics, and wire
load from the copies and selects is not in the figures above. Equivalence and the register
comparison with the RTL were not run on the new netlist, nor was the flow part of CI. The
partition has not been rebuilt, so the routed figures after the change are still to come.
