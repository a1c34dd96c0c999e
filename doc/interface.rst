Hodder-PIMC interface
=====================

This document gives everything that you can see at the ports and registers of
``pimc_top`` and of the branch partition ``pimc_branch``. The arithmetic behind the
cancelled samples and the coefficients is in the specification.

Top ports
---------

Stream ``k`` (0 to 7) uses bits ``16k+15:16k`` of each I or Q bus and bit ``k`` of each
valid. Streams ``k`` and ``k xor 1`` are cross-polarized partners.

=================== ====== ====== ======= =====================================================
port                dir    width  edge    function
=================== ====== ====== ======= =====================================================
clk                 in     1      south   core clock, 1.0625 GHz
rst_n               in     1      south   datapath reset, active low, asynchronous
axi_rst_n           in     1      south   AXI and register reset, active low, asynchronous
tx_i, tx_q          in     128    south   TX samples from the front end, Q1.15
tx_valid            in     8      south   one TX sample per stream per cycle when high
rx_i, rx_q          in     128    south   RX samples from the front end, Q1.15
rx_valid            in     8      south   one RX sample per stream
cancel_i, cancel_q  out    128    north   cancelled RX samples, Q1.15
cancel_valid        out    8      north   one cancelled sample per stream
s_axi_aclk          out    1      east    AXI clock to the master, ``clk`` divided by two
s_axi_*             --     --     east    AXI4-Lite, 12-bit address, 32-bit data
test_mode           in     1      south   1 in scan shift
scan_en             in     1      south   scan enable
scan_in, scan_out   in/out 36     south   scan chains: 32 in the partitions, 4 at the top
=================== ====== ====== ======= =====================================================

The AXI4-Lite ports are ``awaddr[11:0]``, ``awprot[2:0]``, ``awvalid``, ``awready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``,
``bready``, ``araddr[11:0]``, ``arprot[2:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``,
``rresp[1:0]``, ``rvalid`` and ``rready``, each with the prefix ``s_axi_``.

Timing at the pins
~~~~~~~~~~~~~~~~~~

================= ============================== ==========================
ports             budget                         reference
================= ============================== ==========================
tx_*, rx_*        input delay 0 to 400 ps        mean ``clk_core`` arrival
cancel_*          output delay 0 to 470 ps       mean ``clk_core`` arrival
s_axi_*           input and output 0 to 1,035 ps ``s_axi_aclk``
================= ============================== ==========================

Port drivers are ``BUFx2_ASAP7_75t_R`` and loads 4 fF.

Sample streams
--------------

Each branch takes RX stream ``k``, TX stream ``k`` as its own stream and TX stream
``k xor 1`` as its partner. The front end keeps samples at least 17 cycles apart and
asserts the TX and RX valids of a branch pair in the same cycle. Gaps and missing TX
valids are handled as the specification describes. Every RX sample that enters leaves
on ``cancel_*`` of the same stream, in order, exactly 22 core cycles after the cycle in
which it was presented at the pins.

================================================ ======
RX path step                                     cycles
================================================ ======
top RX port register and station                 2
partition input register                         1
wait for the estimate                            14
subtract                                         1
saturate                                         1
partition output register                        1
top cancel station and output register           2
total, pin to pin                                22
================================================ ======

While bit ``k`` of ``BRANCH_ENABLE`` is clear, branch ``k`` takes no sample. Its TX and RX
valids are dropped at the top's stations and its ``cancel_valid`` stays low, but TX stream
``k`` still reaches branch ``k xor 1`` as that branch's partner. While ``rst_n`` is in
effect, every ``cancel_valid`` is low and every input sample is dropped. Samples in the
pipeline when ``rst_n`` is asserted are lost, and ``cancel_valid`` is low from the 12th
core cycle after the assertion. After ``rst_n`` is released, a branch takes every sample
presented from the 8th core cycle on, and earlier ones may be dropped. ``BRANCH_ENABLE``
takes its reset value within 12 core cycles after ``axi_rst_n`` is asserted.

Registers
---------

Every register is 32 bits wide at a word address, and the two low address bits are
ignored. Bits that a table does not list read as zero and ignore writes, except the upper
bits of a coefficient, which read as its sign. Reads and writes of an address that no
table lists answer SLVERR, and a read then returns zero. A write with ``wstrb`` other
than ``4'b1111`` changes nothing and answers SLVERR at every address, read-only registers
included. ``awprot`` and ``arprot`` are ignored. Writes to read-only registers change
nothing and answer OKAY.

Global registers
~~~~~~~~~~~~~~~~

======= ============== ==== =========== ===================================================
address name           type reset       fields
======= ============== ==== =========== ===================================================
0x000   ID             RO   0x50494D43  ASCII ``PIMC``
0x004   CONFIG         RO   --          [3:0] ``MAC_CELLS``, [11:8] branches (8)
0x008   BRANCH_ENABLE  RW   0x000000FF  [7:0] one bit per branch
0x00C   RESET_DONE     RO   --          [7:0] ``reset_done`` of each branch
0x010   SCRATCH        RW   0x00000000  [31:0] free for software
0x014   GATE_STATUS    RO   --          [7:0] root gate enable of each branch (1 open)
0x018   DIV_COUNT      RO   0x00000000  [31:0] divisions served, wraps
======= ============== ==== =========== ===================================================

``axi_rst_n`` resets the RW registers and ``DIV_COUNT`` keeps counting through it
(``rst_n`` clears ``DIV_COUNT``).

Branch windows
~~~~~~~~~~~~~~

Branch ``k`` has a window of 64 words at ``0x400 + 0x100 k`` (``0x400`` to ``0xBFF``).
Within a window, offsets that the table does not list read zero, ignore writes and answer
OKAY. While the branch's ``reset_done`` is low, every access to its window answers SLVERR,
writes change nothing and reads return zero.

====== ================ ==== =========== ======================================================
offset name             type reset       fields
====== ================ ==== =========== ======================================================
0x00   CTRL             RW   0x00000480  [0] adapt, [7:4] iterations, [10:8] block
0x04   DIAG_LOAD        RW   0x00000010  [16:0] added to the diagonal of the normalized R
0x08   COEF_APPLY       RW   0           write [0] = 1: apply staging at the next swap point;
                                         writing 0 has no effect; read [0]: an apply is pending
0x0C   STATUS           RO   --          [0] solve running, [1] hand-over pending,
                                         [2] busy with samples, cancelled samples, adaptation
                                         or a division in the partition (register accesses
                                         are not counted), [3] adaptation running while
                                         ``CTRL.adapt`` is set or a stopped solve has not yet
                                         ended
0x10   MISMATCH_COUNT   RO   0           [15:0] normal samples with a TX valid low, saturating
0x14   EARLY_COUNT      RO   0           [15:0] early samples, saturating
0x18   DISCARD_COUNT    RO   0           [15:0] blocks discarded by an overrun or not solved
                                         because their statistics do not fit (Hodder-PIMC
                                         specification, Blocks), saturating
0x1C   HANDOVER_COUNT   RO   0           [15:0] solver hand-overs to the active set, saturating
0x20   DIVERR_COUNT     RO   0           [15:0] solves ended by a division error, saturating
0x24   SOLVE_COUNT      RO   0           [15:0] solves that ran all iterations, saturating
0x40   STAGE_I[c]       RW   0           [17:0] staging coefficient ``c``, I part, at 0x40 + 8c
0x44   STAGE_Q[c]       RW   0           [17:0] staging coefficient ``c``, Q part, at 0x44 + 8c
0xA0   ACTIVE_I[c]      RO   0           [17:0] active coefficient ``c``, I part, at 0xA0 + 8c
0xA4   ACTIVE_Q[c]      RO   0           [17:0] active coefficient ``c``, Q part, at 0xA4 + 8c
====== ================ ==== =========== ======================================================

Coefficient reads return the 18-bit value sign-extended to 32 bits. ``CTRL.block`` gives
a block length of ``64 << block``; values 5 to 7 give 1,024. ``CTRL.iterations`` 0 is
taken as 1 and 13 to 15 as 12, and reads back as written. ``rst_n`` resets every branch
register.

Access timing
~~~~~~~~~~~~~

The slave takes one access at a time. It raises ``awready`` and ``wready`` together,
once both ``awvalid`` and ``wvalid`` are high, and ``arready`` once ``arvalid`` is high.
A latency of ``n`` cycles means that ``bvalid`` or ``rvalid`` is first high at the ``n``-th
``s_axi_aclk`` rising edge after the edge at which the address handshake completes.
A global register answers two ``s_axi_aclk`` cycles after the address is taken, and so
does every access that answers SLVERR at once. A write with a partial ``wstrb`` to a
branch window is one of these, and it makes no register bus access. A branch register
answers after the register bus round trip: 8 ``s_axi_aclk`` cycles for branches 0 and 1,
7 for 2 and 3, 6 for 4 and 5 and 5 for 6 and 7 with the branch's gate open, and exactly
1 more with it closed. ``bvalid`` and ``rvalid`` stay high until ``bready`` or ``rready``.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - write and read valid in the same cycle (a write is valid once both ``awvalid`` and
       ``wvalid`` are high)
     - the write is taken first, and the read returns the written value. A read whose
       ``arvalid`` is high while only one of ``awvalid`` and ``wvalid`` is high is taken
       first.
   * - register write to staging and a hand-over at the same swap point
     - they touch different sets; the hand-over copies the result set to active
   * - apply and hand-over at the same swap point
     - staging is copied to active; the hand-over waits for the next block end
   * - eight branches ask the divider in one cycle
     - served in round-robin order from the pointer
   * - access to a branch in reset
     - SLVERR, nothing written, read data zero
   * - access to a branch behind a closed gate
     - the gate opens, and the access completes normally one ``s_axi_aclk`` cycle later
   * - access to a disabled branch
     - completes normally; the enable blocks only samples
   * - ``rst_n`` asserted while a branch access is outstanding
     - the access answers SLVERR at once
   * - ``CTRL.block`` changed in mid-block
     - the current block ends at its old length
   * - ``CTRL.adapt`` cleared during a solve
     - the solve stops after a division in flight returns; no hand-over follows

Partition ports
---------------

Every partition input and output is registered at the partition's edge.

======================== ====== ===== =====================================================
port                     dir    width function
======================== ====== ===== =====================================================
clk                      in     1     gated core clock from the top's root gate
reset                    in     1     synchronized ``rst_n``, active high
tx_own_i, _q, _valid     in     16    own TX stream
tx_partner_i, _q, _valid in     16    partner TX stream
rx_i, rx_q, rx_valid     in     16    RX stream
cancel_i, _q, _valid     out    16    cancelled RX stream (north edge)
reg_req                  in     1     one-cycle access strobe
reg_we                   in     1     write when high
reg_addr                 in     6     word offset in the branch window
reg_wdata                in     32    write data
reg_ack                  out    1     one cycle, once per strobe
reg_rdata                out    32    read data, valid with ``reg_ack``
div_req                  out    1     one-cycle request strobe
div_num                  out    48    numerator, held until ``div_ack``
div_den                  out    48    denominator, held until ``div_ack``
div_ack                  in     1     one cycle, answer valid
div_quot                 in     18    quotient mantissa
div_exp                  in     8     quotient exponent, signed
div_err                  in     1     denominator not positive
busy                     out    1     work in the partition, see the specification
reset_done               out    1     the partition's reset has ended
test_mode                in     1     scan shift
scan_en                  in     1     scan enable
scan_in, scan_out        in/out 4     the partition's four chains
======================== ====== ===== =====================================================

A register strobe reaches a partition only while its ``reset_done`` is high.
``reg_ack`` follows ``reg_req`` by a fixed 3 partition cycles. ``div_req`` is not sent
again before the previous ``div_ack``.
