Four-state reset simulation of the netlists
===========================================

The four-state check simulates the gate-level design in Icarus Verilog 13 with every flop
and every SRAM word unknown at time zero. It reads the top's netlist, whose eight
``pimc_branch`` instances are taken from the partition's own netlist, the ASAP7 RVT cell
models of the installed platform (``$FLOW_HOME/platforms/asap7/verilog/stdcell``) and
the project's model of ``fakeregfile_64x64``. The kit ships Verilog for RVT cells only, so
the script writes a wrapper for each LVT and SLVT cell around the RVT model of the same
function in its work folder. No kit file is copied.

You run it with ``make xcheck`` or ``tb/xcheck/run.sh [TOP_NETLIST [BRANCH_NETLIST]]``.
Each level takes its ``6_final.v`` once it exists, else its ``1_2_yosys.v``. The last
line is ``XCHECK PASS`` or ``XCHECK FAIL``, and a failure exits with status 1.

Stimulus
--------

``clk`` runs at 941 ps. Both resets are low from time zero for 32 core cycles, the
minimum length of the specification (section Resets), and are released together in the
same cycle, as at power-on. The inputs then stay idle for 400 cycles. Eight AXI-Lite
reads follow (``ID``, ``BRANCH_ENABLE``, ``RESET_DONE``, ``GATE_STATUS``, ``CTRL`` of
branch 0, ``DIAG_LOAD`` of branch 7, ``STATUS`` of branch 3 and the unlisted address
``0x020``), each checked for its response and value, and 200 idle cycles end the run.
Every valid is low when idle, and the sample buses and the AXI address, data, strobe and
protection inputs are driven unknown whenever their valid is low, so that a path from idle
data into control would show. ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

Control outputs
---------------

The outputs are sampled a quarter period after every edge of ``clk``. Any X or Z on a
control output is a failure.

======================================================= ===== =============================
ports                                                   bits  judged from
======================================================= ===== =============================
``s_axi_aclk``                                          1     release of the resets
``cancel_valid``                                        8     release of the resets
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``  3     half cycle before the first
                                                              ``s_axi_aclk`` edge
``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_rvalid``,    6     half cycle before the first
``s_axi_rresp``                                               ``s_axi_aclk`` edge
======================================================= ===== =============================

The data buses ``cancel_i``, ``cancel_q`` and ``s_axi_rdata`` are not control outputs, and
neither is ``scan_out``, which in functional mode shows the last flop of each chain, often a
data flop without reset.
``s_axi_rdata`` is checked only with ``rvalid``, as part of each read. The AXI handshake
flops are on ``clk_axi``, which a joint reset stops together with the divider, so they
are cleared during the AXI hold-off after the release. The master sees them first at the
first ``s_axi_aclk`` edge, and that is where the check starts. The run also fails if
``s_axi_aclk`` has not restarted 64 cycles after the release, or if no control output is
unknown before the resets act, because such a run would prove nothing.

Results
-------

The run on the synthesized netlists of both levels passes:

.. code-block:: text

   xcheck: top netlist build/top/results/asap7/pimc_top/base/1_2_yosys.v
   xcheck: partition netlist build/branch/results/asap7/pimc_branch/base/1_2_yosys.v
   xcheck: compiled in 69 s
   cycle 1: 16 of 55 control bits unknown before the resets act
   cycle 32: rst_n and axi_rst_n released after 32 cycles
   cycle 51: first s_axi_aclk edge, AXI outputs known since cycle 37
   cycle 432: 400 idle cycles checked, 0 failures
   cycle 544: read 0x020 answered 10 with 00000000
   xcheck: 1424 half-cycle checks from cycle 32 to 744, 0 failures
   XCHECK PASS
   xcheck: done in 152 s

To show that the check can fail, a copy of the top netlist was made under
``build/scratch`` in which the D pin of the ``s_axi_bvalid`` flop
(``\s_axi_bvalid$_SDFFE_PP0P_``) is connected to the net ahead of the AND gate that
applies the AXI reset (``_06178_`` instead of ``_03918_``). The flop then holds its
unknown start value, because ``bready`` is low when idle. The run fails from the first
edge that the master sees, and the reads that follow are not answered, because the slave
takes no new address while ``bvalid`` is unknown:

.. code-block:: text

   xcheck: top netlist build/scratch/v2/top_bvalid_no_reset.v
   cycle 32: rst_n and axi_rst_n released after 32 cycles
   ERROR cycle 51: AXI outputs unknown just before the first s_axi_aclk edge
   ERROR cycle 51: X or Z on s_axi_bvalid
   cycle 432: 400 idle cycles checked, 763 failures
   xcheck: 3308 half-cycle checks from cycle 32 to 1686, 3279 failures
   XCHECK FAIL
   xcheck: done in 313 s

=============================== ====================== ============= ========
netlists                        run time (compile, s)  failures      verdict
=============================== ====================== ============= ========
both ``1_2_yosys.v``            152 (69)               0             PASS
top with ``bvalid`` unreset     313 (62)               3279          FAIL
=============================== ====================== ============= ========

Open points
-----------

The final netlists (``6_final.v``) did not exist at the time of these runs, so the check ran
on the synthesized netlists only. The first runs also judged ``scan_out``, which was tied
low there; it was dropped from the list once the chains were stitched. The cell models are zero-delay and pessimistic for X in the usual way (a mux
with an unknown select and equal data inputs gives X), so a failure on a later netlist
must be traced to its flop before it is taken as a design fault. Only the joint power-on
reset is simulated. Each reset alone, reset in mid-traffic and writes are not part of this
check, because the testbench covers them on the RTL and the sign-off gate simulation
repeats them on the netlists.
