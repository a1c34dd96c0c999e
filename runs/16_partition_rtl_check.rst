Partition rtl check: register matching
======================================

Why
---

The partition's last full sign-off run failed its ``rtl`` check: 26 of 165 outputs and 1,166 of
6,933 registers' next states were counted as different from the RTL, while ``equiv``
(synthesized against final netlist) passed and the bench passed on both netlists. The check's
``points.txt`` lists 461 RTL registers and 395 netlist registers without a partner, 50
``differs`` points and 1,116 ``unmatched registers`` points. An unmatched point is a register
that has a partner but reads one that has none.

What was run
------------

Synthesis of the partition was repeated with the commands of ``flow/common/synth.tcl`` up to
``rename -wire`` in a scratch folder. It gives exactly the flop names of ``1_2_yosys.v``. Two
cones were then proved against the RTL in Yosys, one thread each. No ``signoff run`` was
made, and no flow stage was rerun.

Causes
------

================================================ ======== ======== ======= ======= =========================================
group                                            RTL      netlist  differs outputs cause
                                                 only     only
================================================ ======== ======== ======= ======= =========================================
canceller delay line ``line_i``, ``line_q``      320      320      32      0       array inferred as a memory, widened by 8
``cg_engine`` stage tags                         91       68       0       0       memories widened by 8 and 16, lane bits merged
``cg_engine.slot[0]``                            4        4        0       0       flop named after the loop variable ``index``
``mac_array.read_hold`` read address             0        3        0       0       address flops cloned by ``memory_dff``
``reg_rdata[18..31]``                            14       0        0       14      sign copies merged into bit 17
``div_num``, ``div_den`` [42..47]                24       0        0       12      sign copies merged into bit 41
four datapath sign bits                          8        0        0       0       sign copies merged
``reg_rdata[0..17]``                             0        0        18      0       ``reply_group`` recoded one-hot
================================================ ======== ======== ======= ======= =========================================

``opt_mem_widen`` turns the 14-stage delay line into two rows of 128 bits, so stage ``s``,
bit ``b`` becomes ``line_i[s/8][16*(s%8)+b]``. RTL stage 1 then meets netlist stage 8 by name,
which gives the 32 ``differs`` points of the canceller:

.. code-block:: text

   Widening base width of memory u_canceller.line_i in module pimc_branch by factor 8.
   DFFHQNx1_ASAP7_75t_R \u_canceller.line_i[1][0]$_DFF_P_  ( ... .D(\u_canceller.line_i[0][112] ), ...

``fsm`` recodes the read-group register, the only state machine recoded in the partition:

.. code-block:: text

   Recoding FSM `$fsm$\u_branch_registers.reply_group$4853' ... using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.

Its RTL code 2'b11 has no image in the one-hot code, and the check compares next states from
any matching state, also from states that no read reaches.

No functional difference
------------------------

============================================== ======================================== =====================
cone                                           method                                   result
============================================== ======================================== =====================
canceller, 560 flops, 16 clock gates           ``equiv_simple``/``equiv_induct -seq 2``  593 of 593 proved
                                               against ``canceller.sv``, stages mapped
read data, 41 cells                            ``sat -prove`` against the read ``case``  equal for every code
                                                                                        that a read can load
============================================== ======================================== =====================

The only counterexamples of the read-data cone start from ``reply_group = 2'b11`` or from a
nonzero upper control word, which no read strobe loads. The adaptation cones were traced in the
synthesis log but not proved.

What follows
------------

The RTL stays frozen, so the changes are in the partition's synthesis script: ``memory_collect``
and ``memory_map`` right after ``flatten``, so that no array is widened, ``fsm_encoding "none"``
on ``reply_group``, and the five sign-extended port registers kept. In a repeated synthesis these
bring back 437 of the 461 RTL names. The other 24 (``slot[0]``, 15 merged lane bits and 8 sign
bits) need more kept registers. Each change rebuilds the partition from synthesis, which the
routing run of ``runs/15_partition_srams_on_track.rst`` was not restarted for, so none of them is
in a built netlist yet, and the ``rtl`` check stays on the pending list.
