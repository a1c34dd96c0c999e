Top clock tree: no branch across a partition
=============================================

Why
---

On the routed top of ``runs/top_08_routed_top.rst`` the top's own flops came out 27 ps (flat)
to 53 ps later than the partitions' flops, and its clock groups 124 ps apart at SS. The wire of
its tree nets matched the tree stage's estimate per micron, but not in length. This record finds
why and tries a tree that avoids it, up to global routing.

What was read
-------------

Resistance and capacitance of every routed clock net, summed from the top's final SPEF and
divided by its routed length from the database (a Python probe on ``6_final.odb`` and
``6_final.spef``):

================ ============ ================ ===============
level            clock wire   resistance       capacitance
================ ============ ================ ===============
top              15,211 um    42.6 ohm/um      0.155 fF/um
partition        20,069 um    51.3 ohm/um      0.163 fF/um
================ ============ ================ ===============

The top's long tree nets run at 18 to 25 ohm/um and 0.11 to 0.20 fF/um, which is the M5
estimate that the tree stage uses (19.3 ohm/um, 0.172 fF/um). Their length is not:

=========================================== ========= ============= ==================
net                                         pins      half-perimeter routed length
=========================================== ========= ============= ==================
``clknet_1_0_0_clock_pin_buffered_regs``    2         67.9 um       327.3 um
``clknet_0_clock_pin_buffered``             3         72.1 um       326.8 um
``clknet_1_1_0_clock_pin_buffered``         2         67.0 um       318.6 um
``clknet_0_clock_pin_buffered_regs``        3         72.7 um       319.0 um
=========================================== ========= ============= ==================

The tree builder centred its H-tree at mid-height (y = 141 um), between the two strips that hold
the top's flops (2,773 in the south strip below y = 25 um, 548 in the north strip above
y = 275 um), and put its branch buffers in the channels between partitions. A branch from one
channel to the next crosses a partition, where the top has no horizontal signal layer: the
partition takes M1 to M6, M7 runs north to south and M8 is the power grid. The router took each
such wire down a channel, along the south strip and up the next channel, about 4.5 times its
length, which neither the placement estimate nor the tree builder saw.

Arrivals of the top's 3,224 flops at SS (the flow's SDC with its derates, one corner loaded),
read by the same probe script on three databases of that top:

========================== ======== ======== ======== ======== ========
parasitics                 mean     10th     median   90th     max
========================== ======== ======== ======== ======== ========
placement estimate         596.3    566.7    596.9    621.8    663.6
global-route estimate      806.6    772.8    810.0    842.3    863.2
extracted (final SPEF)     680.3    655.3    685.0    704.4    744.3
========================== ======== ======== ======== ======== ========

What was changed
----------------

- ``flow/top/cts_prepare.tcl``: the north strip's clock pins (36: clock gates and flops) go on a
  spine up the middle channel (x = 290.2 um), a BUFx24 at its foot in the south strip and one at
  its head in the north strip, so that the tree builder's tree covers the south strip alone.
- ``flow/top/clock_north.tcl`` (new, after the tree is built): the foot hangs on the clock pin's
  buffer, where the tree builder had put it 150 ps deep in its own tree, and the tree below the
  head (25 buffers; its north groups sat about 420 ps after the head) is replaced by a chain of
  BUFx24 repeaters along the strip, one every 70 um, each with a BUFx12 tap for the clock pins
  nearest to it (9 taps).
- ``flow/top/top.mk``: the tree stage's key now holds ``clock_north.tcl`` and also
  ``clock_trunk.tcl``, which it had left out.

Trial
-----

The tree stage and global routing (no repair after global routing) were run from the routed
top's placement (``3_place.odb``, flow of ``cddf9a6``, on the partition views of
``runs/15_partition_srams_on_track.rst``) in a scratch folder, with the scripts above:

========================== ======== ======== ======== ======== ========
parasitics                 mean     10th     median   90th     max
========================== ======== ======== ======== ======== ========
placement estimate         621.7    580.3    625.3    657.2    691.3
global-route estimate      647.7    593.8    657.6    683.8    725.3
========================== ======== ======== ======== ======== ========

The global-route estimate now lies 26 ps after the placement estimate, against 210 ps with the
H-tree, so the tree's wires are no longer routed round the partitions. The trim then brought
the top's groups to 552.6 ps before its delay chain (the base: 609.5 ps), and the top's flops
to 668.1 ps mean against the partitions' 654.7 ps. At the tree stage, setup repair ended at
+0.2 ps and hold repair added 4,372 buffers (the base: 4,636).

What it costs and what is open
------------------------------

- The north groups still come out about 140 ps after the south ones (507 ps against 365 ps
  mean after the tree builder's delay chains are taken out), so the trim delays 101 of 111
  groups with 966 BUFx12 (the base: 456). A faster spine (M7, wider wire) or a shorter chain
  would cut that.
- Nothing beyond global routing was run: no detailed route, extraction or sign-off. The
  extracted arrivals of this tree are not known.
- The trial ran on the partition views of the previous partition build; the top's next build
  is on the partition of ``runs/18_partition_rebuild.rst``.

Also prepared for the top's next build
--------------------------------------

Two more changes of the top's flow were run on the trial's databases, but not in a build:

- ``flow/top/grt_prepare.tcl``: before global routing, test_mode's loads leave the port net.
  Two buffers at the port take them: a BUFx12f for the AXI clock mux's two pins (its cells are
  kept from repair, so the database's kept flag is lifted for the move alone, and the net is
  kept from design repair, which cannot put a buffer ahead of a kept cell, RSZ-3006), and a
  BUFx4f for the eight partitions' pins, through one BUFx4f at the middle of each half's pins.
  Design repair after global routing runs with the case analysis on test_mode lifted. On the
  trial's tree-stage database, after global routing and design repair, the worst slews at SS
  (global-route estimate) were 43 ps on the port's net, 302 ps on the partitions' root net,
  233 and 262 ps on the two halves' nets and 112 ps on the mux's net, against 1,251 ps for the
  one net before (839 ps extracted on the routed top). The root net stays close to the 320 ps
  limit. A first version with one buffer for the partitions' pins left 835 ps after repair,
  and one with the mux's pins on the port net stopped repair with RSZ-3006.
- ``flow/top/axi_hold.tcl`` (run by the tree stage's rule after ``4_cts``): hold on every path
  of the AXI clocks is repaired in a session with the fast corner alone, to a margin of 5 ps,
  with clk_core to clk_core left to the two-corner repair. On the trial's tree-stage database it
  found 134 endpoints at -100.8 ps (worst ``reset_done_status[3]`` scan input), inserted 329
  hold buffers, and after legalizing read -4.7 ps (TNS -5.8 ps) by its own estimate.

The committed tree stage
------------------------

The tree stage of commit ``9737153`` (the changes above, with the clock gates also sized to
ICGx3 in SLVT as in the partition) and the AXI hold step were run once more from the same
placement in a scratch folder: 99 clock gates sized, 36 north clock pins on the spine, 22 tree
buffers below the head replaced by 9 taps; the trim took the partitions' flops to 634.6 ps and
the top's to 652.0 ps mean (984 group buffers); setup repair ended at +0.8 ps and hold repair
added 4,187 buffers; the AXI hold step found -100.75 ps, added 336 buffers and read -5.4 ps
after legalizing. No global or detailed route was run on it.

The top on the rebuilt partition
--------------------------------

The top was synthesized, placed and stitched on the early views of the rebuilt partition
(``make scan-top ... TOP_WORK=build/top_s7``), and taken through the tree stage and global
routing on its routed views (``make grt-top``, 4 threads, commit ``9737153``). The tree stage
put the partitions' flops at 606.2 ps mean (330.1 ps inside the partition, against 357.6 ps
before) and the top's at 629.3 ps. The AXI hold step and the test_mode buffers ran. Global
routing then failed (GRT-0116) after 30 extra iterations with 70 overflowing edges, 36 of the
39 reported congestion boxes at the east end of the south strip (x 572 to 575 um, y 16 to
21 um), among the nets of ``access_wdata``, ``tx_q[125..127]`` and ``tx_valid[7]``. The trial
without the AXI hold step and the test_mode buffers, on the previous partition's views, had
routed without overflow. A count of the cells in the 25 um square at that corner (x 555 to
580 um, y 0 to 25 um) on the tree-stage databases:

================================== ============== ===========
tree-stage database                hold buffers   cell area
================================== ============== ===========
previous build (``build/top``)     19             49.5 um2
trial of this record               12             48.9 um2
top on the rebuilt partition,      15             48.8 um2
before the AXI hold step
top on the rebuilt partition,      173            60.3 um2
after the AXI hold step
================================== ============== ===========

So the AXI hold step's buffers gather at that corner, where the congested nets (``access_wdata``,
``tx_q``, ``tx_valid``) run, and crowd its routing. The next build needs that step to
spread its buffers or to stop at a cell density there.

Second try with the hold buffers free in the AXI hold step
----------------------------------------------------------

``flow/top/axi_hold.tcl`` now frees the hold buffers HB1xp67 to HB4xp67 in its session (commit
``ede30a6``). The tree stage and global routing of the top on the
rebuilt partition were run again (``make grt-top ... TOP_WORK=build/top_s7``, 4 threads):

- tree stage: setup and hold repaired (3,678 hold buffers); the AXI hold step found -121.55 ps,
  inserted 149 buffers (336 before) and read -2.09 ps after legalizing;
- global routing: no overflow, 349,692 um;
- repair after global routing: setup -28.8 ps on 3 endpoints (``u_register_file.division_count``)
  after 82 endpoints were found failing; hold 418 endpoints repaired to +0.005 ps with 376
  buffers. The whole stage took 9 min, against 61 min for the previous top, whose hold repair
  chased -166 ps of misses for 50 min and ended at -97.6 ps.

Detailed routing, extraction and sign-off of this top were not run.
