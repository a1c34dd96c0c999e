Top ECO: AXI root delay, merged parasitics and small hold cells
================================================================

Why
---

The hold ECO of ``build/top_s10`` (``runs/top_14_eco_clock_slew_hold.rst``) left three misses
in sign-off and one in the project's flat clock report:

- setup -63.0 ps at SS on 3 AXI-to-core endpoints (``access_address[9]`` to
  ``u_register_bus.incoming[28]``), through two HB4 hold cells that the func pass at FF had put
  there;
- hold -4.4 ps at FF on 2 scan inputs (``u_scalar_divider.answer_ack[5]``), whose flop the clock
  pass had moved onto a buffer of its own;
- 4 data pins over 320 ps at SS (337.6 ps at worst);
- skew across the hierarchy 129.7 ps at FF and 116.5 ps at TT (limit 100 ps), where the clk_axi
  registers came early (270.2 to 298.6 ps at FF against the clk_core flops' 310.4 to 399.9 ps).

This record reads the cause of each in timing sessions on that ECO and on its routed base, set up
as sign-off sets them up (its Liberty copies, its extraction or the flow's, the sign-off SDC read
after the extraction; scripts in ``build/scratch``, not kept), and carries the fixes into the
hold ECO (commit ``5db1d6c``).

AXI registers early at FF and TT
--------------------------------

In a session at each corner on the ECO, with sign-off's extraction, the 124 clk_axi register
clock pins arrived at 289.6 to 319.3 ps at FF and 501.7 to 538.5 ps at SS (late arrivals, with
the derate), the 3,232 clk_core pins at a mean of 352.6 and 539.3 ps. The tree stage balanced
the AXI registers to the partitions' flops at SS on estimated wires (``runs/top_13``). The AXI
tree runs from the divider flop through the clock mux and a few large buffers, and shrinks less
from SS to FF than the core tree's chains of group buffers, so the AXI registers fall early at FF
and TT. The worst AXI-to-core hold at FF was -23.3 ps on the routed base for the same reason.

A chain of buffers between the clock mux and ``clk_axi_root_buffer`` delays every AXI register
and the forwarded clock ``s_axi_aclk`` alike, so the AXI ports keep their timing. Two chains were
timed in those sessions (the chain's cells beside the root buffer, their short nets without
extraction):

===================== ===================== ===================== ===================================
chain                 clk_axi mean, FF      clk_axi mean, SS      worst core-to-AXI hold, FF / SS
===================== ===================== ===================== ===================================
none                  296.0 ps              512.5 ps              +73.8 / +83.3 ps
4 x BUFx2 (SLVT)      332.1 ps (+36.1)      571.8 ps (+59.3)      +37.6 / +24.0 ps
3 x BUFx4 (RVT)       346.7 ps (+50.7)      610.6 ps (+98.1)      +23.1 / -14.8 ps
===================== ===================== ===================== ===================================

The RVT chain grows too much at SS: the AXI registers would come after every clk_core flop there.
The clock pass now adds four BUFx2 in SLVT (``TOP_AXI_ROOT_DELAY``). The AXI port slacks did not
move (input hold +4.9 ps at FF and output hold +58.1 ps before and after).

Hold cells that cost setup at SS
--------------------------------

With the chain, the passes were run on the routed base of ``build/top_s10`` by hand (scripts in
``build/scratch``; commands as in ``make hold-eco-top``), and a setup pass in trial mode on their
result read -68.5 ps at SS on 6 endpoints. The worst ran from ``access_address[9]`` into
``reply_valid`` through two HB4 cells, 173.3 and 80.3 ps at SS. At FF the path into
``u_register_bus.incoming[28]`` still needed 9.5 ps with its 5 ps margin (its capture group sits
behind eight group buffers, 95.5 ps after the AXI register at FF), and the repair had chosen HB4
for it, 74.7 ps at FF. With HB1 to HB4 free the repair chose HB4 for every miss. The passes now
free HB1 alone; run again, the func pass added 257 cells (8 on the AXI clocks' paths) and the
shift pass at FF 87, and setup at SS after them read +0.65 ps in the same trial pass.

Parasitics of the nets that the passes change
---------------------------------------------

The timing passes read the routed base's extraction. A net that an earlier pass added had none,
and a net whose pins changed kept its old wires. On the earlier ECO, the leaf's input net
``groupdelay_net_83_8`` had been given two clock-pass buffers 66 um away; at FF, the clock of
``answer_ack[5]`` read 349.6 ps with the base's extraction and 377.7 ps with sign-off's
extraction of the routed ECO. An estimate before the extraction changed nothing (349.7 ps),
since reading the extraction replaces every net's parasitics.

The passes now write a placement estimate of their database, and ``flow/top/spef_merge.py``
takes every net whose pins differ from the extraction's from that estimate, calibrated on the
nets that did not change (clock nets: extracted capacitance 0.957 times and resistance 1.232
times the estimate; others 1.156 and 1.062). With the merged parasitics the same clock read
368.5 ps, and the scan input's hold slack +4.4 ps against sign-off's -4.4 ps (+23.9 ps with the
base's extraction alone). The rest, 9 ps, is the router's detour: the input net's 66 um came out
at 32.0 fF routed against 22.9 fF estimated. Registers on a clock net that the passes changed
therefore get 10 ps more hold uncertainty in the passes (``TOP_CLOCK_HOLD_EXTRA``); 154
registers on build/top_s10.

The route step compared nets by their pin count and missed a net whose pin moved to another
with another taking its place, as the root chain does to ``clk_axi``. It now compares the pins
themselves: 7,315 nets are routed again where 6,979 were.

Data slew
---------

The four pins over 320 ps sat on nets that the slew pass had left under its 290 ps target
(``own_valid[0]``, an INVx1 into ``u_branch0`` 98 um away, 337.6 ps; a BUFx3 with two of its 11
loads 145 um away; an INVx1 into two partitions 100 um away) and that the ECO routed again as
neighbours of new cells. The target is now 260 ps: the trial pass resized 240 drivers (182 at
290 ps), 13 of which stay between 260 and 290 ps.

First trial
-----------

The passes of commit ``5db1d6c`` were run on the routed base of ``build/top_s10`` by hand, as
``make hold-eco-top`` runs them (``clock slew setup func shift shift``; 4 threads), and the route
step and the finish in a folder of their own (``build/top_s13t``, 8 threads), while the clean
rebuild of this record's last section placed and routed the partition beside it::

    Hold ECO: clock, 29 far flops on 14 buffers of their own
    Hold ECO: clock, 4 BUFx2_ASAP7_75t_SL between the clock mux and clk_axi_root_buffer
    Hold ECO: slew, 240 drivers over 260 ps, 239 resized, 13 still over, 2 without a driver to size
    Hold ECO: setup at slow, 45 cells swapped to a faster threshold     (-36.62 to +0.82 ps)
    Hold ECO: func at fast, 257 cells added                             (-20.10 to +5.02 ps)
    Hold ECO: shift at slow, 0 cells added                              (+21.45 ps)
    Hold ECO: shift at fast, 87 cells added                             (+3.08 to +5.03 ps)
    Hold ECO: 0 of 7677 nets routed again have no wire

The merge estimated 41 to 757 nets a pass. The detailed route ended with no violation after 16
passes (12,714 after the first) in 1 h 13 min, slower than before because the partition's global
route ran beside it on 12 threads.

``signoff run signoff/pimc_top.toml --only parasitics,corners,slack,clocks,electrical`` on it
(not a sign-off run, not recorded):

============================ ============================== ==============================
check                        hold ECO of runs/top_14        first trial
============================ ============================== ==============================
setup, func SS               -63.0 ps, 3 endpoints          -29.3 ps, 1 endpoint
hold, FF (func and shift)    -4.4 ps, 2 endpoints           +1.5 ps
clocks (port skew, slew)     pass                           pass (13 of 13)
data slew, SS                4 pins (337.6 ps)              1 pin (336.3 ps)
============================ ============================== ==============================

Flat (``make clock-report`` on it, ``build/reports_s13t``), the skew across the hierarchy is
88.8 ps at SS, 87.0 ps at TT (116.5 ps before) and 96.3 ps at FF (129.7 ps before), with the
clk_axi registers at 524.4 to 561.7 ps at SS and 305.1 to 335.5 ps at FF, inside the clk_core
flops' 475.3 to 564.1 and 310.6 to 401.3 ps. The report passes at every corner; insertion is at
most 564.1 ps at SS.

The setup miss runs from ``access_address[9]`` into ``reply_valid`` through an HB1 on the AXI
register's output (98 ps at SS), which the func pass put there for the path into
``u_register_bus.incoming[28]``, and an HB4 of the base's AXI hold step at the tree stage
(80 ps). The passes had read +0.65 ps: a pin's clock uncertainty replaces its clock's for both
checks, and the hold uncertainty set on the registers of changed clock nets had left them
without the 30 ps of setup uncertainty. Timed with it, the passes' own session read -25.7 ps on
that path. The slew pin is ``_08407_/Y`` again: its wire was kept (1,226 ohm in both
extractions), but wires that the ECO routed beside it raised its capacitance from 12.4 to
20.2 fF, and the pass had read it at 217.6 ps, under its 260 ps target.

Fixes (commit ``efe887c``):

- Registers on changed clock nets get the setup uncertainty again with the hold figure.
- The setup pass lists every net on the worst path into each endpoint with under 120 ps of setup
  slack at SS (``TOP_SETUP_GUARD``, about one HB1 there): 996 nets on 195 endpoints. The hold
  passes leave them untouched, so that hold cells go on the branches that only the hold paths
  use.
- A recover pass at SS after the hold passes swaps thresholds for any setup left.
- The slew pass tries the faster thresholds of the same cell before larger sizes, which keeps
  the footprint and the wires, and aims at 200 ps: 411 drivers, 189 swapped, 210 resized
  (239 resized at 260 ps before), 71 still over 200 ps. ``_08407_`` goes from INVx1 in RVT to
  LVT, 217.6 to 179.4 ps.

The passes with the fixes
-------------------------

The passes were run again from the same base (4 threads, by hand as above), with the slew
target of 200 ps and the setup passes at a margin of 10 ps. With a margin, the setup pass's
repair also sized two cells up to another footprint although it was asked to match footprints,
and the pass's own check stopped it (``FLW-0922``); it now runs threshold swaps alone
(``-sequence vt_swap``)::

    Hold ECO: slew, 411 drivers over 200 ps, 189 swapped to a faster threshold, 210 resized, 71 still over
    Hold ECO: setup at slow, 64 cells swapped to a faster threshold       (-45.59 to +10.00 ps)
    Hold ECO: setup at slow, 977 nets on the worst paths of 188 endpoints under 120 ps guarded from hold cells
    Hold ECO: func at fast, 263 cells added                               (-20.10 to +3.85 ps)
    Hold ECO: shift at fast, 87 cells added                               (+3.08 to +5.03 ps)
    Hold ECO: recover at slow, 1 cells swapped to a faster threshold     (+0.16 to +20.35 ps)

The setup pass now starts from -45.59 ps where it read -36.62 ps, because the registers of changed
clock nets keep their setup uncertainty. These passes were not routed: the clean rebuild below
held the machine's memory for its detailed routes (about 24 GB each, two of which do not fit),
and its sign-off is the test of these fixes.

Second trial
------------

These passes, routed and finished in ``build/top_s13u`` as the first was, from 13:43 when the
clean rebuild's partition was done (its top's detailed route was held while this one ran)::

    Hold ECO: 210 cells resized to another footprint
    Hold ECO: 7190 nets unrouted, 368 new nets
    Hold ECO: 0 of 7558 nets routed again have no wire

The detailed route ended with no violation after 8 passes (13,028 after the first) in 55 min.
``signoff run signoff/pimc_top.toml --only parasitics,corners,slack,clocks,electrical`` on it
(not a sign-off run, not recorded):

============================ ================= ================= =================
check                        runs/top_14 ECO   first trial       second trial
============================ ================= ================= =================
setup, func SS               -63.0 ps (3)      -29.3 ps (1)      +16.3 ps
hold, FF (func and shift)    -4.4 ps (2)       +1.5 ps           +2.9 ps
clocks (port skew, slew)     pass              pass              pass (13 of 13)
data slew, SS                4 pins            1 pin             none over
============================ ================= ================= =================

Every timing and electrical item passes; the two groups failed only on the pending rows of the
first trial, under which nothing failed any more, and the rows were removed. The database is
not a make build (its base lost its stamps) and had no DRC, LVS or full sign-off run; the clean
rebuild (``runs/27_clean_rebuild.rst``) runs the same ECO through ``make`` and signs it off.
