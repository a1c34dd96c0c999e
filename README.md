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

**Status: not signed off.** The design is at the trial-netlist stage: specification,
reference model, RTL, testbench and constraints are complete at full size, the partition
and the top are placed, each meeting the trial timing target with ideal clocks. Clock trees, routing, GDS and sign-off have
not been run. Figures below come from the runs that each row names. The layout figures rest on the RTL of
commit `7bd5bed`, which is unchanged since, and the flow of commit `8456479`; the bench
figures and the CI result come from commit `b992c3a`, and the bench passes again on
`1163040`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| RX latency, pin to pin | at most 30 core cycles | 22 cycles | bench, every run with samples |
| sustained throughput, slowest branch | at least 61.44 MS/s | 62.51 MS/s | bench `workload` |
| partition cells | estimate 27,000; ceiling 54,000 (1.5 times at synthesis) | 59,486 (54,228 without buffers and ties) | runs/06_branch_repaired_placement.rst |
| partition utilization at start | 54% | 53.5% effective at floorplan, 61% after placement | runs/06_branch_repaired_placement.rst |
| partition placed setup WNS at SS, func | no worse than -47 ps (5%) | -19.3 ps (TNS -74.3 ps) after placement repair | runs/06_branch_repaired_placement.rst |
| top placed setup WNS at SS, func | no worse than -47 ps (5%) | +14.6 ps on the partition's views | runs/top_04_placement_on_partition_views.rst |
| top placed setup WNS at SS, shift | 10 ns met | -297.7 ps (scan clock as data on the unbuffered clock net, before the tree) | runs/top_04_placement_on_partition_views.rst |
| channels between partitions | at most 12 um | 7.992 to 8.04 um | runs/top_04_placement_on_partition_views.rst |
| insertion delay | at most 595 ps, 714 ps through the divider | not measured | no clock tree yet |
| skew | 80 ps in a partition, 100 ps across | not measured | no clock tree yet |
| hold buffers | under 10% of cell area | not measured | no clock tree yet |
| idle standard-cell power | at most 18% of full load | not measured | no power run yet |
| static IR drop | 2.5% per rail (0.4% partition, 2.1% top) | not measured | no power run yet |
| SLVT share | at most 35% at every level | 19.1% of partition cells after synthesis | runs/06_branch_repaired_placement.rst |

## What is closed and what is open

Closed:
- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`) cover every finding of the plan's review and the
  cases of its second review.
- The partition is placed at full size and meets the trial target of -47 ps after
  placement repair (-19.3 ps at SS, ideal clocks).
- The bit-exact reference model (`model/`) and its generated vectors (`tests/cases/`).
- The RTL of both levels at full size, with `MAC_CELLS = 1` chosen from trial synthesis.
- The top-level testbench (`tb/`): eleven runs, all passing on the RTL, bit-exact against
  the model, with mutants caught within the bars.
- `make ci` passes on a fresh clone with an empty home folder: the model tests, the
  partition flow through global placement with its checks, `signoff run --early` on both
  levels and `signoff run --only lock,design,bench,mutants` on both levels.

Open:
- The partition is about twice the plan's cell estimate, so its outline is 64 x 256 um and
  the die 580.8 x 281.1 um instead of about 420 x 205 um. The outline is not frozen yet.
- Synthesis merges the top's reset stations into one flop per stage, which then drives the
  whole die; they need to be kept apart.
- The top's shift mode misses on the scan clock used as data before the clock tree.
- Five mutants survive in the solver and the correlator; each needs a better test.
- Scan stitching, clock trees, routing, GDS, the hand-off views, flat timing, the clock
  report, power and IR figures, and every other check of `make signoff`.
- The solver's solve-time figures in the specification predate its last pipeline stages.
- `make ci` took 48 minutes on a fresh clone with other runs sharing the machine (the
  partition flow through global placement alone took 36 of them), against an aim of about
  20 minutes.
- The idle-to-full-load power ratio has not been measured from workloads on the placed
  netlists yet.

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
| `make place-top` | the top through placement on the partition's views |
| `signoff run signoff/pimc_branch.toml` | sign-off of a level (`--only` for some checks) |

The test command is `make ci`. It runs the model tests, the partition flow through global
placement with its constraint, placement and floorplan checks, `signoff run --early` on
both levels, and `signoff run --only lock,design,bench,mutants` on both levels.

Every stage of the flow is keyed on the content of its inputs, so a fresh checkout with an
old `build/` folder rebuilds what changed. `build/` should be a link to a folder outside
the checkout.
