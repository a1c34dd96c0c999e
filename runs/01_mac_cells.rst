Trial synthesis and the number of MAC cells
===========================================

The first synthesis of ``pimc_branch`` was run at full size with both values of
``MAC_CELLS`` that the memory plan allows, to choose the one nearest the specification's
estimate of 27,000 cells per partition. Both runs used the partition flow's own synthesis
script (ORFS with Yosys, ASAP7 SS, RVT first with LVT and SLVT allowed, ``DFFHQx4``
barred, clock gates on ``ICGx1_ASAP7_75t_R``) on the RTL of the same commit, before the
scan flop swap.

============================ ============= =============
figure                       MAC_CELLS 2   MAC_CELLS 1
============================ ============= =============
cells                        68,874        55,987
flops                        7,182         6,565
clock gates                  110           105
area with SRAMs (um2)        9,648         8,125
standard-cell area (um2)     8,501         6,978
============================ ============= =============

The second MAC cell costs 12,900 cells, and both values lie well above the estimate, so
``MAC_CELLS`` is set to 1. The correlator then takes every eighth sample, and one cell
serves both lanes of a bank. The largest contributors are the solver (``cg_engine``, with
its vector shifts and saturation) and the basis and FIR datapath. The single-cell
partition is within the locked ceiling of 54,000 cells times the 1.5 that synthesis may
hold, but it is about twice the estimate that the die outline was sized from, so the
floorplan is sized from this area rather than from the estimate.

The split of the one-cell netlist by kind was 6,565 flops, 105 clock gates, 4,831 buffers,
4,662 inverters and 39,817 other combinational cells, with 82.6% RVT, 1.8% LVT and 15.7%
SLVT cells. This synthesis was not followed by timing analysis; placement runs report
timing.
