Branch partition integration notes
==================================

The branch partition ``pimc_branch`` is hardened once and placed eight times in one row
along the north side of the die, all in R0. This document gives what you need to place it
at the top: its outline, its pins, its power grid and the timing budgets of its ports.
Figures that rest on the typical-only SRAM view are estimates.

Outline
-------

The partition is a tall rectangle. Its width is set by the row of eight, and its height by
the synthesized area at the starting utilization of 54%, SRAMs counted.

======================= ================= =================================================
dimension               value             derivation
======================= ================= =================================================
die width               44.064 um         816 sites of 0.054 um
core width              43.200 um         800 sites, with a margin of 8 sites on each side
row of eight            408.5 um          8 x 44.064 um plus seven channels of 8 um
core height             376.92 um         1,396 rows of 0.27 um, see below
die height              378.00 um         core plus a margin of two rows at each end
======================= ================= =================================================

The core height is found from the cell area of the synthesized netlist with
``MAC_CELLS = 1``:

========================================== ============
contribution                               area
========================================== ============
synthesized cells, SRAMs included          8,111.7 um2
scan swap (6,566 flops, 0.0729 um2 each)   478.7 um2
tap and end cells (3,493)                  101.9 um2
total                                      8,692.3 um2
core area at 54%                           16,097 um2
========================================== ============

Dividing by the core width gives 372.6 um. The outline was set at 1,396 rows from the first
netlist of that size, which was 13 um2 larger, so the start is at 53.4%. The floorplan
measures 51.5%, because it removes the 4,813 buffers that synthesis inserted. Timing-driven
global placement buffers the long wires again and ends at 58.3%.

Note that this outline is 2.1 times the 44 x 180 um of the plan, because the RTL
synthesizes to about 56,000 cells against the estimate of 27,000. At 180 um the same logic
would need 112% of the core. The top's die height must grow to about 400 um, or the RTL
must shrink, before the outline is frozen.

SRAM column
-----------

The five SRAMs stand in one column in R0, flush with the east core edge, so their pins on the
west edge face the logic. The column starts 189 um above the core's south edge (700 rows),
which leaves the south half to the port registers, the basis generator, the FIR and the
canceller, and puts the correlator and the CG sequencer beside the SRAMs.

================ ======================= ================
SRAM             instance                lower left (um)
================ ======================= ================
bank 0, lane 0   ``u_acc_b0_l0``         (35.272, 189.54)
bank 0, lane 1   ``u_acc_b0_l1``         (35.272, 217.54)
bank 1, lane 0   ``u_acc_b1_l0``         (35.272, 245.54)
bank 1, lane 1   ``u_acc_b1_l1``         (35.272, 273.54)
CG vectors       ``u_cg_vectors``        (35.272, 301.54)
================ ======================= ================

The SRAMs abut, so no short row is left between them. Rows are cut 1 um around the column.
A soft placement blockage 2 um wide runs along the pin edge of the column. It keeps global
placement away from the pins and leaves room for the hold buffers that the SRAM inputs need
after the clock tree. Each SRAM has 78 inputs, and at about five BUFx2 cells of 0.0729 um2
each, they fill half of the strip beside it.

Pins
----

Every pin is on M3 and lies on the south edge, except the cancelled samples on the north
edge. The clock pin is on the M3 track nearest the centre of the south edge, at x = 22.041 um.
Each interface holds one span of its half of the edge, in bit order, with its width in
proportion to its pin count. Pin positions therefore do not move with the netlist.

====================================================== ====== ===================
interface                                              edge   span (um)
====================================================== ====== ===================
``rx_*``                                               south  1.00 to 5.53
``tx_own_*``                                           south  5.53 to 10.06
``tx_partner_*``                                       south  10.06 to 14.58
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``   south  14.58 to 20.07
``reset``, ``test_mode``, ``scan_en``, ``scan_in``     south  20.07 to 21.03
``clk``                                                south  22.041
``scan_out``, ``busy``, ``reset_done``                 south  23.03 to 23.77
``reg_ack``, ``reg_rdata``                             south  23.77 to 27.80
``div_ack``, ``div_err``, ``div_exp``, ``div_quot``    south  27.80 to 31.22
``div_req``, ``div_num``, ``div_den``                  south  31.22 to 43.06
``cancel_*``                                           north  1.00 to 43.06
====================================================== ====== ===================

Signals route on M2 to M6 inside the partition, so you can cross it on M7.

Power grid
----------

=========== ======= ======== ======== =================================================
layer       width   spacing  pitch    use
=========== ======= ======== ======== =================================================
M1, M2      0.018   --       0.54     rails on every row
M5          0.120   0.072    2.70     straps over the whole partition
M5          0.120   0.072    1.08     extra straps over each SRAM, joined to its M4 pins
M6          0.288   0.096    2.70     straps, which are also the supply pins
=========== ======= ======== ======== =================================================

The partition's supply pins are its M6 straps. You join them from M7 straps at the top.
Because pdngen places the vias between M6 and M7 straps 34 nm apart and the deck asks for
45 nm, give that ``add_pdn_connect`` a ``-cut_pitch {0.34 0.08}``. The partition takes
0.4% of the 2.5% drop, and the SRAMs draw most of its current (2.0 mW each, estimate),
so they get M5 straps at 1.08 um pitch in place of 2.7 um.

Port budgets
------------

Every partition input and output is registered at the partition edge. Each port is timed
against the mean clock arrival at the partition's registers (``at_mean_arrival``), in both
modes, with the same budgets.

=============== ============= ============= ==================================
ports           max delay     min delay     meaning
=============== ============= ============= ==================================
all inputs      400 ps        20 ps         arrival after the mean clock edge
all outputs     400 ps        -20 ps        time the top needs after the pin
=============== ============= ============= ==================================

Port drivers are ``BUFx2_ASAP7_75t_R`` and loads are 4 fF, as at the top.

The budgets come from the path between a top station flop and a partition port register,
at SS for setup and FF for hold. The top balances its station flops to the partitions' mean
arrival, and the hierarchy's skew limit is 100 ps. A partition's port registers must lie
within 40 ps of its mean, so a top station can be up to 60 ps early or late against that mean.

For setup, the outside share of an input is the station's late clock (60 ps), its clock to
output at SS with derate (about 105 ps) and the route through the channel with its buffers
(about 80 ps). That is 245 ps, so 400 ps leaves the top 155 ps of margin. Inside, 941 ps less
400 ps and 30 ps of uncertainty leaves 511 ps for the port buffer, up to 45 um of wire, the
register's setup and a register 40 ps early, about 135 ps in all. Outputs are the mirror
image: the partition needs about 210 ps from its register to the pin, and the top needs about
170 ps from the pin to its station.

For hold, the top guarantees that an input changes no earlier than 20 ps after the mean
clock edge at FF. A station that is 60 ps early with 25 ps of clock to output would arrive
at -35 ps, so the top adds up to 55 ps of hold delay in its strip. The partition covers the
rest (10 ps uncertainty, the register's hold time and a register up to 40 ps late) inside,
where the flow repairs it. For outputs, the partition guarantees that a pin changes no
earlier than 20 ps after the mean edge, and the top covers its late stations beyond that.

In ``shift`` the same budgets are timed against ``clk_scan`` at 10 ns. Only the scan ports
carry data in that mode.
