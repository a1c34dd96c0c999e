Top routed on the closure partition's ECO
=========================================

The top of ``runs/top_11_trial_on_closure_partition.rst`` (``build/top_s9``, on the views of
the partition ECO in ``build/branch_s9``) was routed and finished with ``make final-top``
(8 threads), and its hold ECO (``make hold-eco-top``) was started on the routed database. The
partition has since been rebuilt on a logic fix (``runs/25_partition_rebuild_on_logic_fix.rst``),
so no figure here is one of the final top, and none is quoted in the README as such.

Detailed route
--------------

Detailed routing took 1 h 42 min at 23.1 GB and ended with one violation after its 23 passes::

    violation type: Metal Spacing
        srcs: net:VSS net:net1697
        bbox = (331.2900, 278.0830) - (331.2960, 278.0840) on Layer M3

It is the same kind as the one left in ``runs/top_10_signoff.rst`` (M3 spacing to VSS at
y = 278.1 um, on the scan enable of the north strip's port registers), at another x. The VSS
shape is the M3 landing (x = 331.29 to 331.67 um) of the via stack that joins the M7 strap at
x = 331.2 to 331.75 um to the M2 rail at y = 278.1 um. The grid drops such a stack at every rail
under every M7 strap, so every 2.7 um along each row of the strips, and the port registers
``cancel_q[74]`` to ``cancel_q[76]`` (SDFHx1) sit right under this one, with their pins beside
its M3 landing. The pin access there was not examined further. The violation of
``runs/top_10_signoff.rst`` lay on the same rail, and stayed through 24 passes. The fix belongs
in placement (no flop pin under a stack's landings in the strips) or in the grid, and was not
made in this build. The flow's finish report reads -38.9 ps of setup, 137
slew misses and 118 hold misses, with both corners in one session.

A keepout under the via stacks was tried on the top rebuilt on the new partition
(``build/top_s10``, commits ``7407a99`` to ``bc31f26``, reverted in ``27d8214`` to
``e626147``). A placement blockage one site wider than each M7 strap on either side, over the
strips and channels, made 407 blockages and took 24% of the area outside the partitions, where
cells use 7 to 18% of it. It failed three ways:

- Made after the grid, the global placer read the blockages inside the north strip's fences as
  more fixed area than the fences hold and stopped (``GPL-0304``, a negative utilization in
  fence ``cancel7``). Made after global placement instead, the fences placed.
- The placement optimizer after legalization left 950 overlaps and 935 cells off the site grid
  beside the blockages (``DPL-0200``).
- Without the optimizer, the placement check still failed on 6,577 cells: 5,079 end caps and
  tap cells that the columns cover, and 1,498 flops that legalization left on the blockages,
  most of them in the stations' fences of the south strip (a band 4.05 um tall) and among the
  AXI registers at its east end, where the columns leave too little room.

A keepout that skips the fixed cells and the fenced bands, or a grid that drops fewer stacks
in the north strip, is the next step. The top flow is back to its earlier placement.

Hold ECO
--------

The three repair passes, each with sign-off's constraints and one corner in its own session:

=============== ================= ================ ===============
pass            before            after            cells added
=============== ================= ================ ===============
func at FF      -7.36 ps          +5.04 ps         224
shift at SS     -281.83 ps        +5.28 ps         23
shift at FF     -78.22 ps         +5.31 ps         24
=============== ================= ================ ===============

All 271 new cells are HB4xp67 in the south strip, 150 of them within x = 540 to 580 um and
y = 0 to 20 um, beside the register bus. The route pass unrouted 2,704 nets and made 496 new
ones, and then ran 56 minutes on one thread in the incremental global route
(``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``), after dropping the
non-default rule of two clock-gate nets (``GRT-0273``). It was stopped, as it was not
converging and the partition's detailed route needed the memory.

A trial of the incremental route alone on the same input (``build/scratch/s10hold``, the route
step with ``-congestion_iterations 10 -allow_congestion``) finished in 28 s::

    [INFO GRT-0009] rerouting 493 nets.
    Total          3942189         12221            0.31%             7 / 14 / 180

The incremental route reroutes only the 493 nets whose pins changed. The nets whose wires were
taken off keep the guides of the flow's global route. The 0.31% usage shows that this session's
global router does not count the routed wires at all, so the 180 units of overflow lie where
the grid itself has no room for the new buffers' pins, not where the routed wires crowd them.
Where they lie was not found: the incremental route writes no congestion report. The route
step with these two options, and its detailed route, are untried and are the next step on the
top rebuilt on the new partition.

Not run
-------

The top's hold ECO did not finish, and this top has no sign-off run.
