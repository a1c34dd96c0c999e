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
clock trees and routing to a GDS once. The partition has a full sign-off run with its verdict
and pending list (`signoff/pending`); the top has a routed database and a GDS, and its full
sign-off run is still to be made. The partition's detailed routing is bounded at three passes
and leaves 10,390 misses beside its SRAM pins, which stand off the M4 and M5 tracks. The top's
routing is bounded at its first pass. The RTL is frozen at commit `7bd5bed` together with the
outline. The layout and sign-off figures come from the flow of commit `c00e3c1`
(the partition's stages unchanged since `d0a4306`; the sign-off run predates the `[[allow]]`
entries for unread inputs, with which the structure check alone passed). The bench, coverage
and mutant figures come from commit `ff40aa4`, and the CI result from commit `e6a7b16`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| RX latency, pin to pin | at most 30 core cycles | 22 cycles | bench, every run with samples |
| sustained throughput, slowest branch | at least 61.44 MS/s | 62.51 MS/s | bench `workload` |
| partition cells | estimate 27,000; planned 54,000 | 59,486 at synthesis, 73,400 routed (fill and taps aside) | runs/06_branch_repaired_placement.rst, runs/14_partition_detailed_route.rst |
| partition utilization | 54% at start | 52.1% at floorplan, 65% routed (10,547 um2) | runs/11_figures_scan.rst, ORFS final report |
| partition setup WNS, SS func | 0 | -78.1 ps, 320 of 15,027 endpoints (sign-off, extracted) | signoff/pending |
| partition hold WNS, FF | 0 | -1.4 ps, 5 endpoints (sign-off, extracted) | signoff/pending |
| partition clock slew, TT | 60 ps | 82.1 ps, 9 of 7,261 clock pins over (sign-off) | signoff/pending |
| partition DRC and LVS | clean | 10,390 routing misses after detailed routing; LVS finds 300 shorts | runs/14_partition_detailed_route.rst |
| top setup and hold | 0 | flow's final report only (both corners in one session, one SPEF): setup -141.9 ps on 107 endpoints (the `axi_rst_n` path into its synchronizer), hold -425.8 ps at the AXI clock gate's enable and 1,358 endpoints in all; no sign-off run yet | runs/top_05_clock_tree.rst |
| channels between partitions | at most 12 um | 7.992 um | doc/integration.rst |
| insertion delay | at most 595 ps, 714 ps through the divider | partition alone 290 to 403 ps at SS (routed view); top's flops about 930 ps mean at SS after the tree, partitions' flops about 850 ps | runs/top_05_clock_tree.rst |
| skew | 80 ps in a partition, 100 ps across | partition 112 ps between its view's shortest and longest clock paths at SS; flat not measured yet | runs/top_05_clock_tree.rst |
| hold buffers | under 10% of cell area | partition 5.07% after global route, chip 4.94% with the placed top (earlier run) | runs/12_clock_tree.rst |
| idle standard-cell power | at most 18% of full load | 4.3% (10.6 of 245.6 mW), an estimate on the placed databases (earlier run) | runs/09_power_ratio.rst |
| static IR drop | 2.5% per rail (0.4% partition, 2.1% top) | partition passes sign-off's IR check; top not run | sign-off of the partition |
| SLVT share | at most 35% at every level | partition 19.1% after global route, top 5.6% placed, chip 18.8% (earlier run) | runs/12_clock_tree.rst |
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
- Scan chains stitched by location at both levels (`flow/common/scan_stitch.tcl`).
- Both levels routed and streamed to GDS, the partition's routed LEF and Liberty views
  written one corner a session with the built tree, and the top built on them.
- The top's tree is built against the partitions' flops (`flow/top/clock_trim.tcl`), and the
  partitions stand on the top's routing tracks.
- `make handoff` collects the top and flat GDS, the partition's GDS, LEF and Liberty views,
  both netlists, SPEF and SDC.
- `make ci` passes on a fresh clone with an empty home folder (6 passed, 0 failed, 2,369 s
  on a machine that was routing at the same time).

Open:
- The partition's routing misses beside the SRAMs. Each SRAM stands off the 0.048 um track
  grid by a few nanometres, so none of its 210 pins meets a track. A trial with the SRAMs on
  the grid (`runs/14_partition_detailed_route.rst`) reached global routing with no overflow and setup at -90.9 ps; its first
  detailed-routing pass was stopped at 50% (4,194 misses against 4,156 off track, before the
  SRAM column is reached), so the fix is not shown yet.
- The partition's `rtl` check: 26 outputs and 1,166 registers' next states of the routed
  netlist differ from the RTL, while equivalence passes. The cause is not diagnosed yet.
- Setup on the basis products in the partition (-78.1 ps at sign-off): a Booth multiply in
  one cycle behind a high-fanout select. It needs useful skew or, after freeze, an ECO.
- The insertion delay is about 300 ps over its limit. The top's trunk takes about 480 ps to
  the partitions' clock pins and the partition's own tree 290 to 403 ps, against budgets of
  320 and 240 ps. The top's flops sit about 80 ps after the partitions' flops, so hold is
  repaired at the top only to -60 ps (`runs/top_05_clock_tree.rst`).
- The top's full sign-off run, the partition's sign-off misses listed in `signoff/pending`
  (a full run gave SIGNOFF FAIL with 19 checks passed), and the project's own scripts on the final databases (flat
  timing, the clock report, clock-path slew, utilization, hold buffers, SLVT share, the
  power ratio, the four-state check and the scan shift simulation).
  None of these has run on the final databases yet; their figures in the table are from the
  placed or globally routed databases of earlier runs.
- In a session with both corners the flow reads a hold miss of about 700 ps at the AXI clock
  gate's enable, from the divided clock's slow-corner latency. Sign-off times one corner at a
  time, and its figure decides.
- The early partition views, on which the top is synthesized and placed, are written with
  ideal clocks, so their clock-to-output arcs leave out the partition's tree.
- Four mutants survive at the top and are argued in runs/05_mutants.rst.
- The solver's solve-time figures in the specification predate its last pipeline stages.
- `make ci` takes about 40 minutes, against an aim of about 20 minutes; most of it is the
  partition's global placement.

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
