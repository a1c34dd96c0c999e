# Hodder-PIMC

Hodder-PIMC cancels passive intermodulation in the eight receive branches of an 8T8R FDD
radio unit. Each branch builds a PIM estimate from its own and its cross-polarized
partner's TX stream with a 12-term complex FIR, subtracts it from its RX stream, and
solves the FIR's coefficients once per block by conjugate gradient on correlation
statistics held in SRAM. One hardened branch partition (`pimc_branch`, five 64x64 SRAMs)
is placed eight times under the top level (`pimc_top`), which holds the AXI4-Lite
registers, the shared divider, the stations and the root clock gates. The target is ASAP7
at 1.0625 GHz (941 ps).

![Routed top: eight partitions in a row over the south strip](doc/images/pimc_top_routed.png)

**Status: not signed off.** Both levels have been taken from their sources through scan,
clock trees and routing to a GDS, and each has a full sign-off run with its verdict and its
misses in `signoff/pending`: the partition SIGNOFF FAIL with 19 checks passed
(`runs/14_partition_detailed_route.rst`), the top SIGNOFF FAIL with 16 checks passed
(`runs/top_06_signoff.rst`). The project's own scripts (flat timing, clock report, clock-path
slew, utilization, hold buffers, SLVT share, four-state check, scan shift simulation,
power ratio, hand-off set) have run on those final databases. The RTL is frozen at commit
`7bd5bed` together with the outline.

The layout and sign-off figures below come from the databases built by the flow of commit
`9e86ad8` (the partition's stages unchanged since `d0a4306`). Later commits change the flow
for the misses that those runs found (SRAMs on the track grid, SRAM clock buffers, the top's
clock mux kept from repair, the top's flow SDC, the partition abstract); none of them has
been run through to a routed database yet. A partial run of the partition with the SRAMs on
track (`runs/15_partition_srams_on_track.rst`) showed detailed routing converging
(21,454, 2,815 and 2,042 misses after passes 0 to 2, against 27,741, 11,025 and 10,390 off
track) before it was stopped. The bench, coverage and mutant figures come from the top's
sign-off run on commit `9e86ad8`'s RTL, which is the frozen RTL, and the CI result from
commit `526548e`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| RX latency, pin to pin | at most 30 core cycles | 22 cycles | bench, every run with samples |
| sustained throughput, slowest branch | at least 61.44 MS/s | 62.51 MS/s | bench `workload` |
| partition cells | estimate 27,000; planned 54,000 | 59,486 at synthesis, 73,400 routed (fill and taps aside) | runs/06_branch_repaired_placement.rst, runs/14_partition_detailed_route.rst |
| partition utilization | 54% at start | 52.1% at floorplan, 63.4% routed without fillers (65% with the SRAMs over the core) | runs/top_06_signoff.rst |
| partition setup WNS, SS func | 0 | -78.1 ps, 320 of 15,027 endpoints (sign-off, extracted) | signoff/pending |
| partition hold WNS, FF | 0 | -1.4 ps, 5 endpoints (sign-off, extracted) | signoff/pending |
| partition clock slew, TT | 60 ps | 82.1 ps, 9 of 7,261 clock pins over (sign-off) | signoff/pending |
| partition DRC and LVS | clean | 10,390 routing misses after three passes; LVS finds 300 shorts. SRAMs on track: 2,042 after three passes, run stopped | runs/14_partition_detailed_route.rst, runs/15_partition_srams_on_track.rst |
| top setup and hold | 0 | sign-off: setup -141.9 ps (func SS, 107 endpoints), hold -109.9 ps (func FF, 1,373 endpoints), -491.2 ps in shift at the AXI clock gate; flat timing across both levels: setup -141.9 ps, hold -131.7 ps (func SS) | runs/top_06_signoff.rst |
| channels between partitions | at most 12 um | 7.992 um | doc/integration.rst |
| insertion delay | at most 595 ps, 714 ps through the divider | flat, SS: `clk_core` 722 to 975 ps (mean 833), `s_axi_aclk` 1,264.7 ps | runs/top_06_signoff.rst |
| skew | 80 ps in a partition, 100 ps across | flat: 104.5 ps in each partition and 253.4 ps across at SS (94.9 and 206.2 ps at FF) | runs/top_06_signoff.rst |
| hold buffers | under 10% of cell area | partition 5.23%, top 6.65%, chip 5.27% (final databases) | runs/top_06_signoff.rst |
| idle standard-cell power | at most 18% of full load | 7.2% (21.5 of 299.7 mW at SS), an estimate on the final databases with SPEF | runs/top_06_signoff.rst |
| static IR drop | 2.5% per rail (0.4% partition, 2.1% top) | partition passes sign-off's IR check; top 1.45% (10.1 mV) | signoff runs of both levels |
| SLVT share | at most 35% at every level | partition 18.7%, top 10.8%, chip 18.5% (final databases) | runs/top_06_signoff.rst |
| coverage | 90% of lines and branches | top 98.7% and 97.7%, partition 98.6% and 97.4% | runs/08_coverage.rst |

## What is closed and what is open

Closed:
- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`) cover every finding of the plan's review and the
  cases of its second review.
- The bit-exact reference model (`model/`) and its generated vectors (`tests/cases/`).
- The RTL of both levels at full size, frozen at commit `7bd5bed` with the outline
  (partition 64.152 x 255.69 um, die 580.77 x 281.07 um). Coverage is part of CI.
- The top-level testbench (`tb/`): eleven runs, all passing, bit-exact against the model,
  mutants within the bars, coverage above 90% at both levels.
- Scan chains stitched by location at both levels (`flow/common/scan_stitch.tcl`); the scan
  shift simulation passes on the partition's final netlist (4 chains, 1,027 bits) and on 35 of
  the top's 36 chains; the 36th holds the `clk_axi` registers behind the copied clock mux.
- Both levels routed (bounded) and streamed to GDS, the partition's routed LEF and Liberty
  views written one corner a session with the built tree, and the top built on them.
- A full sign-off run of each level, with every miss in `signoff/pending`, and the figures of
  both runs in `runs/signoff.csv`.
- The project's own scripts run on the final databases (`runs/top_06_signoff.rst`): flat
  timing across both levels, the clock report, clock-path slew, utilization and channels,
  hold buffers, SLVT share, the four-state check, the scan shift simulation, the power ratio
  and `make handoff`. Utilization, hold buffers and SLVT share pass; the others show the
  misses listed below.
- `make ci` passes on a fresh clone with an empty home folder: 6 passed, 0 failed, 2,489 s
  on commit `526548e`, on a machine running other jobs. The later commits change the top's
  flow SDC (its copy into the top's synthesis was read back without error), a crossing entry
  of the top's sign-off configuration (checked with `signoff validate` and a `--only crossings`
  run), records, `signoff/pending`, and the top's tree-stage scripts and scripts of the project's
  own figures, which CI does not run.

Open:
- The partition's routing: with the SRAMs off the track grid, detailed routing stalled at
  about 10,000 misses along their pins, which leaves DRC, 300 LVS shorts and the routing
  check failing. The SRAMs now stand on the grid (`flow/branch/macros.tcl`); a partial run
  converged to 2,042 misses after three passes and was stopped for time
  (`runs/15_partition_srams_on_track.rst`). A complete partition run, its views and its
  sign-off are next, then the top on them.
- The partition's `rtl` check: 26 outputs and 1,166 registers' next states of the routed
  netlist differ from the RTL, while equivalence passes. Not diagnosed yet. One lead, read in
  the synthesized netlist: synthesis merged the sign-extended read-data registers
  `reg_rdata[17]` to `[31]` into one flop that drives all fifteen outputs, and 14 of the 26
  outputs are `reg_rdata[18]` to `[31]`.
- The four-state check fails on the final netlists: two reads of branch registers answer
  with unknown data. It still fails with the partition's synthesized netlist under the top's
  final netlist, and passed on both synthesized netlists. Not diagnosed yet.
- The top's misses (`runs/top_06_signoff.rst`): setup repair copied the AXI clock mux and left
  the copy's scan clock input unconnected, so the 124 `clk_axi` registers take no clock (equiv,
  rtl, structure, constrained, crossings); the top's database keeps the early abstract
  (macros); `scan_en` was never buffered (3,434 pins over the slew limit); first-pass routing
  (6,753 misses, 455 shorts, 3,481 DRC hits), nearly all in the 18 um south strip. The flow
  now keeps repair off the clock mux, fails on unconnected inputs, writes one abstract
  outline for both views and leaves `scan_en` free. A scratch run of the top with these
  changes buffered `scan_en` and copied no mux cell, then stopped in the tree stage's
  detailed placement: ten cells found no room in the 7 um band north of the partitions. With
  a die 5.4 um taller (scratch only) placement passed and the stage's new check caught the mux
  copy, which the platform's `repair_clock_inverters` makes; a buffer behind the mux
  (`flow/top/cts_prepare.tcl`) removed the copy, and the stage then stopped in hold repair with
  `RSZ-3009` at -1,817 ps on the AXI outputs. The committed top flow stops in its tree stage
  until the bands grow and that hold repair is fixed (`runs/top_06_signoff.rst`).
- Timing: partition setup -78.1 ps on the basis products, where the gated capture clock came
  95 ps before the launch clock; top setup -141.9 ps and hold down to -131.7 ps in flat
  timing; port skew 138.5 ps against 47.1 ps.
- Clocks: insertion delay up to 975 ps against 595 ps at SS, skew 104.5 ps in each partition
  and 253.4 ps across, the partitions' mean arrivals 133 ps apart, `s_axi_aclk` 1,264.7 ps
  against 714 ps, and 765 clock-tree pins over the 75 ps slew limit at SS (the top's trunk up
  to 449.7 ps). A shorter, balanced trunk and a shallower partition tree are needed.
- In a session with both corners the flow reads a hold miss of about 700 ps at the AXI clock
  gate's enable, from the divided clock's slow-corner latency. Sign-off times one corner at a
  time, and its figure decides.
- The early partition views, on which the top is synthesized and placed, are written with
  ideal clocks, so their clock-to-output arcs leave out the partition's tree.
- Four mutants survive at the top and are argued in runs/05_mutants.rst.
- The solver's solve-time figures in the specification predate its last pipeline stages.
- `make ci` takes about 40 minutes, against an aim of about 20 minutes; most of it is the
  partition's synthesis and global placement and the sign-off function checks.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the
project's sign-off tool. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (also run by `.ci/run`) |
| `tb/run.sh [RUN...]` | builds the testbench with Verilator and runs it |
| `python3 model/test_pimc_model.py` | the model's unit tests |
| `python3 model/make_cases.py` | regenerates the bench vectors |
| `make place-branch`, `make repair-place-branch` | the partition through placement and repair |
| `make final-branch`, `make views-branch` | the partition through scan, clock tree, routing and GDS, and its views |
| `make place-top`, `make final-top` | the top through placement, and through routing and GDS |
| `make handoff` | the hand-off set in `build/handoff`: top and flat GDS, the partition's GDS, LEF and Liberty, netlists, SPEF and SDC |
| `make picture-branch-routed`, `make picture-top-routed` | the layout pictures in `doc/images` |
| `make signoff` | both levels from their sources, the sign-off command and the project's own figures |
| `signoff run signoff/pimc_branch.toml` | sign-off of a level (`--only` for some checks) |

The test command is `make ci`. It runs the model tests, the partition flow through global
placement with its constraint, placement and floorplan checks, `signoff run --early` on
both levels, and `signoff run --only lock,design,bench,coverage,mutants` on both levels.

Every stage of the flow is keyed on the content of its inputs, so a fresh checkout with an
old `build/` folder rebuilds what changed. `build/` should be a link to a folder outside
the checkout.
