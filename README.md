# Hodder-PIMC

Hodder-PIMC cancels passive intermodulation in the eight receive branches of an 8T8R FDD
radio unit. Each branch builds a PIM estimate from its own and its cross-polarized
partner's TX stream with a 12-term complex FIR, subtracts it from its RX stream, and
solves the FIR's coefficients once per block by conjugate gradient on correlation
statistics held in SRAM. One hardened branch partition (`pimc_branch`, five 64x64 SRAMs)
is placed eight times under the top level (`pimc_top`), which holds the AXI4-Lite
registers, the shared divider, the stations and the root clock gates. The target is ASAP7
at 1.0625 GHz (941 ps).

![Placed top: eight partitions in a row over the south strip](doc/images/pimc_top_placed.png)

**Status: not signed off.** Both levels are placed at full size. The partition has scan
chains, a clock tree built to its budget with the gated trees balanced, and a global route
with no overflow; its detailed routing was still running when this README was written, so
neither level has a GDS or a sign-off run yet. The top is placed on the partition's clock
tree views and has its scan chains. The RTL is that of commit `7bd5bed`, unchanged since;
the layout figures come from the flow of commit `46e3938`, the bench, coverage and mutant
figures from commit `ff40aa4`, and the CI result from commit `46e3938`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| RX latency, pin to pin | at most 30 core cycles | 22 cycles | bench, every run with samples |
| sustained throughput, slowest branch | at least 61.44 MS/s | 62.51 MS/s | bench `workload` |
| partition cells | estimate 27,000; planned 54,000 | 59,486 at synthesis | runs/06_branch_repaired_placement.rst |
| partition utilization at start | 54% | 52.1% of the core less the SRAMs and halos at floorplan, 65% after global route | runs/11_figures_scan.rst, runs/12_clock_tree.rst |
| partition setup WNS at SS, func | 0 at sign-off | -19.3 ps placed (ideal clocks), -80.7 ps after the tree, -96.5 ps after global route | runs/12_clock_tree.rst |
| partition hold WNS | 0 at sign-off | +9.5 ps after global route (slow and fast corners in the flow) | runs/12_clock_tree.rst |
| top placed setup WNS at SS, func | 0 at sign-off | +14.6 ps on the partition's placed views (earlier run) | runs/top_04_placement_on_partition_views.rst |
| channels between partitions | at most 12 um | 8.04 um | runs/11_figures_scan.rst |
| insertion delay | at most 595 ps, 714 ps through the divider | partition alone: 340 to 440 ps at SS after its tree (placement parasitics); top not built | runs/12_clock_tree.rst |
| skew | 80 ps in a partition, 100 ps across | partition: about 80 ps spread (all but six flops within 340 to 420 ps); flat not measured | runs/12_clock_tree.rst |
| hold buffers | under 10% of cell area | partition 5.07% of cell area after global route, chip 4.94% with the placed top (`flow/report/hold_buffers.py`) | runs/12_clock_tree.rst |
| idle standard-cell power | at most 18% of full load | 4.3% (10.6 of 245.6 mW), an estimate on the placed databases | runs/09_power_ratio.rst |
| static IR drop | 2.5% per rail (0.4% partition, 2.1% top) | not measured | no sign-off run yet |
| SLVT share | at most 35% at every level | partition 19.1% after global route, top 5.6% placed, chip 18.8% (`flow/report/vt_share.py`) | runs/12_clock_tree.rst |
| coverage | 90% of lines and branches | top 98.7% and 97.7%, partition 98.6% and 97.4% | runs/08_coverage.rst |

## What is closed and what is open

Closed:
- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`) cover every finding of the plan's review and the
  cases of its second review.
- The bit-exact reference model (`model/`) and its generated vectors (`tests/cases/`).
- The RTL of both levels at full size, with `MAC_CELLS = 1` chosen from trial synthesis.
- The top-level testbench (`tb/`): eleven runs, all passing, bit-exact against the model,
  mutants within the bars, coverage above 90% at both levels.
- Scan chains stitched by location at both levels (`flow/common/scan_stitch.tcl`).
- The top's reset stations stay apart in synthesis (ten station flops).
- The project's own scripts for flat timing, the clock report, clock-path slew, utilization
  and channels, hold-buffer area, SLVT share, the power ratio, the four-state simulation
  and the scan shift simulation, each seen to fail on a planted input (runs 07 to 11).
- `make ci` passes on a fresh clone with an empty home folder (5 passed, 0 failed).

Open:
- The partition's detailed routing, GDS and routed views, then the top's clock tree,
  routing and GDS, and `make signoff` with the sign-off command at both levels. No
  `signoff/pending` list exists yet, because no full sign-off run has been made.
- Setup on the basis products in the partition (-96.5 ps after global route): a Booth
  multiply in one cycle behind a high-fanout select, which now also carries the tree's
  skew. It needs a pipeline stage or useful skew.
- The partition's tree takes about 375 ps on average at SS against its 240 ps share of the
  595 ps insertion budget, which leaves about 220 ps for the top's trunk and root gate.
- The partition is about twice the plan's cell estimate (59,486 cells against a planned
  54,000), so its outline is 64 x 256 um and the die 580.8 x 281.1 um. The outline is not
  frozen, and RTL freeze is not declared.
- The top's shift mode missed on the scan clock used as data before the tree (earlier run).
- Four mutants survive at the top and are argued in runs/05_mutants.rst.
- The solver's solve-time figures in the specification predate its last pipeline stages.
- `make ci` took 72 minutes on a fresh clone while detailed routing shared the machine,
  against an aim of about 20 minutes. The early top check now runs beside the partition's
  placement, which has not been timed in CI yet.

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
| `make views-branch` | the partition's abstract and timing views for the top |
| `make final-branch`, `make views-branch` | the partition through scan, clock tree, routing and GDS, and its views |
| `make place-top`, `make final-top` | the top through placement, and through routing and GDS |
| `make signoff` | both levels from their sources, the sign-off command and the project's own figures |
| `signoff run signoff/pimc_branch.toml` | sign-off of a level (`--only` for some checks) |

The test command is `make ci`. It runs the model tests, the partition flow through global
placement with its constraint, placement and floorplan checks, `signoff run --early` on
both levels, and `signoff run --only lock,design,bench,coverage,mutants` on both levels.

Every stage of the flow is keyed on the content of its inputs, so a fresh checkout with an
old `build/` folder rebuilds what changed. `build/` should be a link to a folder outside
the checkout.
