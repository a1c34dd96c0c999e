Top ECO: clock, slew and hold on the routed top
===============================================

Why
---

Sign-off of the routed base of ``build/top_s10`` (``runs/top_13_top_on_final_partition.rst``)
left five misses at the top: setup -36.6 ps at SS, hold -23.3 ps at FF, port skew 68.4 ps
against 47.1 ps at SS, clock slew 89.5 ps against 60 ps at TT on 4 pins, and 141 data pins over
320 ps at SS. This record reads the cause of each on the routed base, in timing sessions set up
as sign-off sets them up (its Liberty copies, the base's extraction, the sign-off SDC read after
the extraction), and carries the fixes into the hold ECO (``make hold-eco-top``).

Port skew
---------

On the base at SS, the 794 clk_core registers on port paths were clocked from 449.4 to
561.4 ps (mean 507.3 ps). The earliest were the north strip's ``cancel_*`` registers (52 to
58 ps before the mean), the latest the south strip's ``u_rx_stations`` and ``u_tx_distribution``
port registers (37 to 54 ps after it). The same split read 37 and 30 ps at TT and 28 and 29 ps
at FF. The north strip is fed by the spine and the chain of BUFx24 repeaters, whose delay is
mostly wire, and the south strip by chains of BUFx12 group buffers, whose delay is mostly cell,
so the two move apart from FF to SS and the tree stage, which balanced them at one corner on
estimated wires, cannot centre both.

Slower thresholds on the cells below the spine's foot add delay that grows with the corner as
the cells' does, and keep every wire. Three mixes were timed on the base (trial sessions,
``build/scratch``, not kept):

================================================ ============ ============ ============
cells below the spine's foot                     SS           TT           FF
================================================ ============ ============ ============
as built (SLVT)                                  -58.0/+54.0  -41.7/+48.9  -33.9/+46.1
BUF and ICG to LVT                               -31.6/+39.0  -25.3/+39.9  -25.0/+41.5
BUFx24 to RVT, BUFx12 and ICG to LVT             -20.8/+29.3  -16.7/+33.6  -20.0/+37.4
BUFx24 and BUFx12f to RVT, BUFx12, ICG to LVT    -24.4/+25.7  -18.8/+31.0  -16.7/+35.8
================================================ ============ ============ ============

(earliest and latest port register against the mean, ps; limit 47.1 ps). The last mix is taken:
197 cells (9 BUFx24 and 1 BUFx12f to RVT, 171 BUFx12 and 16 ICGx3 to LVT). It also moved the
mean later, and the input ports' hold paths into the south strip with under 5 ps of slack at FF
fell from 397 to 173.

Clock slew at TT
----------------

The four pins over 60 ps at TT (``div_ack[1]``, 89.5 ps, and three of
``u_root_clock_gates.hold_count``, 73.9 and 63.4 ps) each sit 80 to 103 um from the BUFx12 that
drives their leaf. The tree stage splits a leaf whose flops lie more than 50 um apart, but only
where every sink is a flop; the tree builder's dummy loads (``clkload*``) on these leaves kept
them whole. The ECO's clock pass gives flops further than 40 um from their leaf's driver a
buffer of the leaf's cell at their centre, on the leaf's input net: 29 flops on 14 buffers.
The tree stage itself is unchanged, so a rebuild keeps the same leaves and the same repair.

Data slew
---------

The 141 pins came from 182 nets of 70 to 220 um whose drivers were INVx1 and INVx2 behind flops
(into the partitions' divider and register ports and the south strip's registers), x1 logic
cells and x1 scan flops. The slew pass upsizes each driver of a net with a pin over 290 ps at SS
through the sizes of its own cell and threshold, on the extracted wires: 182 drivers, six of
which stay between 290 and 317 ps at INVx13. The route step places the resized cells again and
routes their nets.

Hold
----

Of the 489 endpoints under 5 ps of hold slack at FF in func on the base (a session set up as
sign-off's), 397 were input ports into the south strip's port registers (``rx_*`` and ``tx_*``,
down to -6.7 ps on the data bits and -14.6 ps on the valid bits), because those registers were
clocked late; the rest were AXI-to-core paths (-23.3 ps at most), scan inputs into the
partitions and a few paths inside the top.

The ECO's func pass had repaired the AXI clocks' paths with 40 ps. On this build that put 177
of its 246 buffers into the AXI corner, where the route of the earlier ECO had ended with 124
violations. With 5 ps the pass added 103 cells.

The timing sessions of the ECO and of sign-off disagreed on the AXI ports. The shift pass read
-369.5 ps of hold from ``s_axi_awvalid``, which sign-off reads at +49.4 ps: in the ECO's
session the clock forwarded on ``s_axi_aclk`` had no insertion. OpenSTA carries no generated
clock's insertion through a conditional arc, and the kit's clock gates have a ``when`` on their
CLK-to-GCLK arc, which sign-off's own Liberty copies leave out. Read with the kit's files, the
shift pass put 25 buffers (12 of them on one path) on AXI inputs, and sign-off of that database
read setup -680.2 ps at SS from ``s_axi_wvalid`` to ``s_axi_arready``. The ECO's timing passes
now read the SEQ Liberty with that condition left out (``flow/top/gate_liberty.py``, whose output
equals sign-off's copies for the six SEQ files of SS and FF), as the project's flat sessions
(``flow/report/flat_design.tcl``) already did. They also read the extraction
before the constraints and time on-chip variation, as sign-off does.

Route of the ECO
----------------

The second ECO (AXI margin 5 ps, kit Liberty) routed 4,526 nets again and 166 new ones. Its
detailed route fell from 11,158 violations after the first pass to 6 after 23, all on one net
from ``access_wdata[0]`` to a hold buffer in the channel east of ``u_branch7``, whose via stack
the router put 0.4 um inside the partition's obstruction. Sign-off of that database (not
recorded, stopped after LVS) found 34 nets open: the incremental global route had given no guide
to new nets whose pins lie a few gcells apart in one row (4 clock leaves and 30 hold buffers'
outputs), and the detailed router skipped them. The route step now gives such nets guides over
their gcells on M1 to M3 and counts the nets left without wire. A separate pass that routed the
violating net again with every other wire in place ended its first pass at 28 violations and
was stopped.

The same sign-off read port skew and clock slew passing at every corner, and 2 data pins over
320 ps at SS (333.9 ps).

The ECO as built
----------------

``make hold-eco-top TOP_WORK=build/top_s10 BRANCH_WORK=build/branch_s10
BRANCH_EARLY_VIEWS=build/branch_s10/views_cts BRANCH_VIEWS=build/branch_s10/views``, 8 threads,
commit ``01e7e4b`` for the flow (passes ``clock:slow slew:slow setup:slow func:fast shift:slow
shift:fast``, AXI margin 5 ps, sign-off's Liberty for the clock gates, extraction read before
the constraints), from 04:33 to 05:51::

    Hold ECO: clock, 29 far flops on 14 buffers of their own
    Hold ECO: slew, 182 drivers over 290 ps, 182 resized, 6 still over, 1 without a driver to size
    Hold ECO: setup at slow, 45 cells swapped to a faster threshold   (-36.62 to +0.07 ps)
    Hold ECO: func at fast, 272 cells added                          (-33.23 to +5.02 ps)
    Hold ECO: shift at slow, 0 cells added                           (+18.76 ps)
    Hold ECO: shift at fast, 89 cells added                          (+3.07 to +5.03 ps)
    Hold ECO: 6979 nets unrouted, 375 new nets
    Hold ECO: 38 nets without guides given guides on M1 to M3
    Hold ECO: 0 of 7354 nets routed again have no wire

The shift pass at SS, which had read -369.5 ps with the kit's Liberty, now reads +18.76 ps and
adds nothing. The detailed route went from 12,054 violations after its first pass to 908, 605,
56 and 23, and to 0 after its 17th, in 59 min 19 s.

Sign-off of the ECO
-------------------

``signoff run signoff/pimc_top.toml -j 10 --record`` on the ECO, from 06:02 with the pending list
renewed (the port skew and clock slew rows removed, the other three rewritten). The first run
from 05:51 was stopped after 2 min, because its pending list still held rows under which nothing
failed. Figures read in its first minutes:

============================ ============================== ==============================
check                        routed base (runs/top_13)      hold ECO
============================ ============================== ==============================
setup, func SS               -36.6 ps, 46 endpoints         -63.0 ps, 3 endpoints
hold, func FF                -23.3 ps, 225 endpoints        -4.4 ps, 2 endpoints
hold, shift FF               -23.2 ps, 264 endpoints        -4.4 ps, 2 endpoints
hold, TT                     -2.7 ps, 11 endpoints          passes
port skew, SS                68.4 ps (limit 47.1)           passes at SS, TT and FF
clock slew, TT               89.5 ps on 4 pins (limit 60)   passes
data slew, SS                141 pins (worst 399.6 ps)      4 pins (worst 337.6 ps)
hold buffers (own script)    6.54% of the top's cell area   7.86% (2,593 cells)
SLVT share (own script)      top 13.0%, chip 23.2%          top 11.9%, chip 23.2%
============================ ============================== ==============================

The three setup misses are AXI-to-core paths (``access_address[9]`` to
``u_register_bus.incoming[28]``). The func pass at FF put two HB4 buffers on them for their
-23.3 ps of hold; at SS they take 287 ps, and without them the path has +224 ps. A hold pass
timed at FF alone cannot see setup at SS, and a session with both corners times the forwarded
clocks wrongly (a trial read -234 ps of hold on AXI inputs that sign-off meets). The capture
group, ``u_register_bus``, sits behind eight group delay buffers; moving it earlier is the
fix to try, because the hold it trades against is the clock's, not the data's.

The two hold misses (-4.4 ps) end on ``u_scalar_divider.answer_ack[5]``, a flop that the clock
pass moved onto a buffer of its own. Its new clock net had no extraction in the hold passes, so
they read its clock early; routed, it arrives later. The passes should estimate the wires of
nets that the extraction does not cover.

The four slew pins are on nets whose routing or loads the ECO changed after its slew pass.

The run ended at 07:29 (DRC 84 min of it)::

    PASS  drc          3 of 3 items passed, 5041 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pimc_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing, LVS, IR drop (1.04% on VDD, 0.94% on VSS, against 2.1%), power (443.1 mW in all),
clocks, gate-level simulation, bench, coverage and mutants pass, and so does the partition's
level check. The figures are in ``runs/signoff.csv``.

Open after this record
----------------------

- The three misses above, each on the pending list with its figure.
- The tree stage still leaves leaves with dummy loads whole (``flow/top/clock_trim.tcl``); the
  ECO's clock pass covers it on the routed top.

Flat clock report on the ECO
----------------------------

``make clock-report`` on the ECO (flat, 3 sessions, 49 min), in ps:

====== ============= ============= ============= =========================
corner clk_core max  clk_core skew clk_axi range skew across the hierarchy
====== ============= ============= ============= =========================
SS     563.1         88.4          466.7-502.1   96.4 (passes)
TT     456.5         85.8          339.9-370.7   116.5 (fails)
FF     399.9         89.5          270.2-298.6   129.7 (fails)
====== ============= ============= ============= =========================

Every partition's flops spread 54.8 ps at SS, and every SRAM clock pin is within 595 ps. At SS
the top's own flops (474.7 to 559.3 ps) now lie among the partitions' (488.8 to 563.1 ps); on the
routed base they spanned 418.4 to 546.1 ps. At TT and FF the clk_axi registers come early: the
AXI tree, behind the divider flop and the clock mux, shrinks with the corner less than the core
tree's chains of group buffers. The report fails on those two corners.

A rebuild started by mistake
----------------------------

``make picture-top-routed`` with the default partition paths (``build/branch/...`` rather than
``build/branch_s10/...``, the same files through a link) found no stamp for its keys, because the
keys include the paths as written, and rebuilt ``build/top`` (``build/top_s10``) from synthesis:
it removed the stamps and rewrote the base results up to global route (06:10 to 06:47) before it
was stopped in detailed routing. The routed base that the ECO read and the ECO's results were
not touched, and the sign-off run had already copied its inputs; the layout picture was then
drawn from the ECO's database directly. The next top build starts from synthesis, and stage
keys that hash contents alone would avoid the same trap.
