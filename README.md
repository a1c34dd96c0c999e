# Hodder-PIMC

Hodder-PIMC cancels passive intermodulation in the eight receive branches of an 8T8R FDD
radio unit. Each branch builds a PIM estimate from its own and its cross-polarized
partner's TX stream with a 12-term complex FIR, subtracts it from its RX stream, and
solves the FIR's coefficients once per block by conjugate gradient on correlation
statistics held in SRAM. One hardened branch partition (`pimc_branch`, five 64x64 SRAMs)
is placed eight times under the top level (`pimc_top`), which holds the AXI4-Lite
registers, the shared divider, the stations and the root clock gates. The target is ASAP7
at 1.0625 GHz (941 ps).

![Last routed top (runs/top_06_signoff.rst): eight partitions in a row over the south strip](doc/images/pimc_top_routed.png)

**Status: not signed off.** The partition is routed clean (detailed routing converged to 0
violations) and has a full sign-off run on that database: SIGNOFF FAIL with 19 checks passed
(`runs/17_partition_signoff.rst`). Its own misses are setup (-87.2 ps), a VSS drop of 0.599%
against 0.4% and the `rtl` check (register matching, `runs/16_partition_rtl_check.rst`); the
other failures of that run were pending rows that it found cleared. The top was rebuilt on the
routed partition's views with a new clock structure (`runs/top_07_tree_stage.rst`): its tree
stage and global routing complete, and detailed routing was in its sixth pass at this landing
(13,612, 3,785, 3,063, 652 and 248 misses after passes 0 to 4), so the new top has no GDS or
sign-off run yet. The last full sign-off run of the top is still the one of `runs/top_06_signoff.rst`, on the old
databases. The RTL is frozen at commit `7bd5bed` together with the outline.

The partition's figures come from the flow of commit `0631899` (its stages unchanged since; the
views from `62e38ac`), the top's from commit `cddf9a6`. The bench, coverage and mutant figures
come from the partition's sign-off run on the frozen RTL, and the CI result from commit
`923e4ca`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| RX latency, pin to pin | at most 30 core cycles | 22 cycles | bench, every run with samples |
| sustained throughput, slowest branch | at least 61.44 MS/s | 62.51 MS/s | bench `workload` |
| partition cells | estimate 27,000; planned 54,000 | 59,481 at synthesis, 81,278 standard cells routed (flow report) | runs/15_partition_srams_on_track.rst |
| partition utilization | 54% at start | 52.1% at floorplan, 67.8% routed (flow report) | runs/15_partition_srams_on_track.rst |
| partition setup WNS, SS func | 0 | -87.2 ps, 260 of 15,027 endpoints (sign-off, extracted) | runs/17_partition_signoff.rst |
| partition hold WNS, FF | 0 | +3.9 ps (sign-off, extracted) | runs/17_partition_signoff.rst |
| partition DRC and LVS | clean | routing, DRC and LVS checks pass | runs/17_partition_signoff.rst |
| partition IR drop | 0.4% per rail | VDD passes, VSS 0.599% | runs/17_partition_signoff.rst |
| top setup and hold | 0 | new top (flow report after global routing, SS): setup -52.7 ps on 60 endpoints, hold -95.5 ps on 354 endpoints; old top sign-off: setup -141.9 ps, hold -109.9 ps (func FF) | runs/top_07_tree_stage.rst, runs/top_06_signoff.rst |
| top port skew | 47.1 ps | new top, tree stage (SS, placement parasitics): TX and RX port registers within 646.8-678.7 ps; old top sign-off 138.5 ps | runs/top_07_tree_stage.rst |
| channels between partitions | at most 12 um | 7.992 um | doc/integration.rst |
| insertion delay | at most 595 ps, 714 ps through the divider | new top, tree stage (SS, placement parasitics): partition clock pins 289-294 ps, partitions' flops about 673 ps (pin plus 358 ps inside), `clk_axi` registers 661-700 ps; old top flat: up to 975 ps, `s_axi_aclk` 1,264.7 ps | runs/top_07_tree_stage.rst |
| skew | 80 ps in a partition, 100 ps across | partition sign-off 89.4 ps (mean arrival 366.5 ps at SS); new top's flops 21 ps from p10 to p90 at the tree stage, 113 ps with global-route parasitics; old flat 253.4 ps across | runs/top_07_tree_stage.rst |
| hold buffers | under 10% of cell area | old final databases: partition 5.23%, top 6.65%, chip 5.27%; not measured on the new ones | runs/top_06_signoff.rst |
| idle standard-cell power | at most 18% of full load | 7.2% (21.5 of 299.7 mW at SS), an estimate on the old final databases | runs/top_06_signoff.rst |
| static IR drop | 2.5% per rail (0.4% partition, 2.1% top) | partition VSS 0.599%, top 1.45% (old top) | runs/17_partition_signoff.rst, runs/top_06_signoff.rst |
| SLVT share | at most 35% at every level | old final databases: partition 18.7%, top 10.8%, chip 18.5%; not measured on the new ones | runs/top_06_signoff.rst |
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
  shift simulation passes on the routed partition's final netlist (4 chains, 1,027 bits).
- The partition with its SRAMs on the track grid: routed clean in six passes, finished,
  streamed and its views written one corner a session (`runs/15_partition_srams_on_track.rst`),
  and a full sign-off run on it (`runs/17_partition_signoff.rst`).
- The top's tree stage no longer stops: the AXI clock is tapped to the partitions' flop mean,
  the forwarded clock has no delay chain, the root gates hang on a balanced BUFx24 trunk, and the
  top's clock groups are balanced (`runs/top_07_tree_stage.rst`).
- `make ci` passes on a fresh clone with an empty home folder: 6 passed, 0 failed, 38 min 42 s
  on commit `923e4ca`, while the top was being routed on the same machine. Later commits
  change records, `signoff/pending` and the README only.

Open:
- Top hold and clock balance: with global-route parasitics the top's own tree comes out about
  220 ps slower than at the tree stage while the trunk to the partitions barely moves, so hold
  fails on the paths from the partitions into the top (-95.5 ps on 354 endpoints after the
  global-route repair, which kept only 35 buffers in 50 minutes). The top's groups must be
  balanced on the parasitics of the route: a clock wire estimate at the tree stage that matches
  global routing, or a second balancing after global routing. A centring step was tried and is
  kept outside the flow (`runs/top_07_tree_stage.rst`).
- The top's full sign-off run on the new databases has not been made; every top row of
  `signoff/pending` still gives the figures of `runs/top_06_signoff.rst`. Its flow changes
  address the mux copy (structure, equiv, rtl, constrained, crossings), the early abstract
  (macros), `scan_en` buffering (electrical) and port skew.
- Partition setup -87.2 ps on the basis products, set by the skew between the gated capture
  branch and the free-running launch branch of its tree, and a VSS drop of 0.599% at the SRAM
  clock buffers.
- The partition's `rtl` check fails on register matching, not on function: synthesis widens
  the delay line and stage tags into memories, recodes `reply_group` and merges sign copies
  (`runs/16_partition_rtl_check.rst`). The fix is in the partition's synthesis script and needs
  a partition rebuild.
- Clocks: the partitions' flops sit at about 673 ps at SS (clock pin 290 ps on the trunk plus
  358 ps inside), against 595 ps; the partition's own tree is 120 ps over its 240 ps share, and
  its skew 89.4 ps against 80 ps (sign-off). A shallower partition tree is needed.
- The project's own figures (flat timing, clock report, clock-path slew, power ratio, four-state
  check, the top's scan shift) have not been rerun on the new top; their last figures are those
  of `runs/top_06_signoff.rst`.
- Four mutants survive at the top and are argued in runs/05_mutants.rst.
- The solver's solve-time figures in the specification predate its last pipeline stages.
- `make ci` takes about 39 minutes against an aim of about 20 minutes; most of it is the
  sign-off function checks (Verilator's build of the full top, mutants) and the partition's
  global placement.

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
