# Hodder-PIMC

Hodder-PIMC cancels passive intermodulation in the eight receive branches of an 8T8R FDD
radio unit. Each branch builds a PIM estimate from its own and its cross-polarized
partner's TX stream with a 12-term complex FIR, subtracts it from its RX stream, and
solves the FIR's coefficients once per block by conjugate gradient on correlation
statistics held in SRAM. One hardened branch partition (`pimc_branch`, five 64x64 SRAMs)
is placed eight times under the top level (`pimc_top`), which holds the AXI4-Lite
registers, the shared divider, the stations and the root clock gates. The target is ASAP7
at 1.0625 GHz (941 ps).

![Routed top (runs/top_10_signoff.rst): eight partitions in a row between the south and north strips](doc/images/pimc_top_routed.png)

**Status: not signed off.** The last signed-off partition is the ECO of `build/branch_s9`
(`runs/23_partition_closure_build.rst`): SIGNOFF OPEN with 27 checks passed and only setup
open, -56.2 ps at SS on 150 endpoints, with clock skew 60.4 ps against 80, latency 292.8 ps,
hold buffers at 2.51% of the cell area, and clock slew, data slew, port skew, hold, DRC, LVS and
IR passing. Its setup miss was the MAC cell's accumulate path, the PIM FIR's multiplies and the
basis generator's operand selects and power sums, which fail on logic.

The RTL of the partition was therefore changed after the freeze (commit `b1b1351`, recorded in
the specification's "RTL freeze" section, `runs/24_partition_logic_fix.rst`): the MAC
accumulator word is selected a stage earlier and registered with the addend choice, the
multipliers' operands have copies for the cross products, and the basis generator has one-hot
issue selects and a carry-save power sum. No stage moved, so the RX latency stays at 22 cycles,
and the bench, coverage and mutants pass at both levels on the new RTL. The partition is being
rebuilt on it in `build/branch_s10` (`runs/25_partition_rebuild_on_logic_fix.rst`), whose global
route now repairs setup once more after its last slew repair: global route ends at -21.2 ps of
setup (TNS -0.61 ns) with no overflow, against -213.9 ps on `build/branch_s9`. Detailed routing ends with no violation, and the
flow's finish report reads -25.0 ps of setup on 95 endpoints (-139.5 ps on 426 before). Its
sign-off of that routed base gives SIGNOFF FAIL with 27 checks passed: slack fails (setup
-25.0 ps on 95 endpoints, hold -1.1 ps on one scan input at FF), and so does the comparison
with the figures recorded for the earlier build, while clocks, electrical, DRC, LVS, IR,
equivalence, mutants, bench and coverage pass. Its ECO sizes
setup to +0.4 ps and hold to +10.1 ps on its own figures, and was still in detailed route at
this commit.

The top was routed on the views of the `build/branch_s9` ECO (`build/top_s9`,
`runs/top_12_routed_on_closure_partition.rst`): one M3 spacing violation is left, on a port
register's pin under one of the grid's M7-to-M2 via stacks, and the hold ECO's three repair
passes reach +5.0 to +5.3 ps, but its route pass did not converge in its incremental global
route. A keepout under the via stacks failed in placement and was reverted, and the route
pass's incremental route is now bounded. The top is being rebuilt on the new partition in
`build/top_s10` (placement this session, its tree and routing on the new partition's final
views). Every top figure below comes from `build/top_s7`, a top built on the partition of
`runs/18_partition_rebuild.rst`, and is marked so.

Every figure below names its run. Partition figures come from the ECO of `build/branch_s9`
(the RTL before the change after the freeze) unless marked, the bench, coverage and mutant
figures from its sign-off run, and the CI result from commit `d526918`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| RX latency, pin to pin | at most 30 core cycles | 22 cycles | bench, every run with samples |
| sustained throughput, slowest branch | at least 61.44 MS/s | 62.51 MS/s | bench `workload` |
| partition cells | estimate 27,000; planned 54,000 | 60,889 at synthesis, 74,102 standard cells routed (sign-off) | runs/23_partition_closure_build.rst |
| partition utilization | 54% at start | 52.7% at start, 67.5% routed (sign-off) | runs/23_partition_closure_build.rst |
| partition setup WNS, SS func | 0 | -56.2 ps, 150 of 15,145 endpoints (sign-off, extracted; -139.5 ps on the routed base); +193.7 ps at TT, +325.9 ps at FF | runs/23_partition_closure_build.rst |
| partition hold WNS, FF | 0 | +4.7 ps (sign-off, extracted, func and shift) | runs/23_partition_closure_build.rst |
| partition DRC and LVS | clean | routing, DRC and LVS checks pass | runs/23_partition_closure_build.rst |
| partition IR drop | 0.4% per rail | 0.366% (sign-off, worst rail) | runs/23_partition_closure_build.rst |
| top setup and hold | 0 | top_s7, on the earlier partition: setup -50.6 ps (func SS, 65 endpoints, scalar divider), hold -69.0 ps (func FF) and -135.8 ps (shift SS); on the closure partition's routed views, global route reads +1.97 ps of setup and no hold violation (flow) | runs/top_10_signoff.rst, runs/top_11_trial_on_closure_partition.rst |
| top DRC and LVS | clean | top_s7, on the earlier partition: DRC and LVS pass, 1 M3 spacing violation left by the router | runs/top_10_signoff.rst |
| top port skew | 47.1 ps | top_s7, on the earlier partition: 286.9 ps at SS (the north strip's port registers early); with the new trim the tree stage holds the 776 port registers within 545 to 573 ps on the estimate | runs/top_10_signoff.rst, runs/top_11_trial_on_closure_partition.rst |
| channels between partitions | at most 12 um | 7.992 um | `make figures` on build/top_s7 |
| insertion delay | at most 595 ps, 714 ps through the divider | the partition's own tree 292.8 ps at SS (sign-off) against its 240 ps share; flat figures exist only for top_s7, on the earlier partition (partitions' flops 555 to 585 ps mean by partition, up to 643.8 ps) | runs/23_partition_closure_build.rst, `make clock-report` on build/top_s7 |
| skew | 80 ps in a partition, 100 ps across | partition 60.4 ps (sign-off's figure at SS); across the hierarchy 378.6 ps flat on top_s7, on the earlier partition | runs/23_partition_closure_build.rst, `make clock-report` on build/top_s7 |
| hold buffers | under 10% of cell area | partition 2.51% (3,296 cells); top 11.91% on top_s7, on the earlier partition | `make figures` on build/branch_s9 (ECO) and build/top_s7 |
| idle standard-cell power | at most 18% of full load | 9.7% (29.9 of 306.6 mW at SS, 0.63 V, 100 C), an estimate on top_s7, on the earlier partition | `make power-ratio` on build/top_s7 |
| static IR drop | 2.5% per rail (0.4% partition, 2.1% top) | partition 0.366%, top 1.21% on top_s7, on the earlier partition (sign-off) | runs/23_partition_closure_build.rst, runs/top_10_signoff.rst |
| SLVT share | at most 35% at every level | partition 23.8%; top 13.1% on top_s7, on the earlier partition | `make figures` on build/branch_s9 (ECO) and build/top_s7 |
| coverage | 90% of lines and branches | top 98.7% and 97.7%, partition 98.6% and 97.4% | runs/08_coverage.rst |

## What is closed and what is open

Closed:
- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`), which covers every finding of the plan's reviews; the
  findings of the review of the first full pass (C-01 to C-08) each have a row with their status.
- The bit-exact reference model (`model/`) and its generated vectors (`tests/cases/`).
- The RTL of both levels at full size, frozen at commit `7bd5bed` with the outline
  (partition 64.152 x 255.69 um, die 580.77 x 281.07 um, within the limits' outline goals),
  with one change after the freeze in the partition for setup (commit `b1b1351`, recorded in
  the specification with its bench, coverage and mutant results). Coverage is part of CI.
- The solver's solve-time figures, measured on today's RTL by its unit test
  (`make solver-test`, part of CI, `runs/26_solve_time.rst`).
- The top-level testbench (`tb/`): eleven runs, all passing, bit-exact against the model,
  mutants within the bars, coverage above 90% at both levels.
- Scan chains stitched by location and clock group at both levels
  (`flow/common/scan_stitch.tcl`); the scan shift simulation passes on the closure partition's
  netlist (4 chains, 1,024 bits, `make scan-sim-branch`) and on the routed top `build/top_s7`
  with its partitions of the earlier build (36 chains, 13,289 bits). The four-state reset check
  passes on the netlists of that earlier pair (`make xcheck`).
- Partition clock skew (106.7 to 60.4 ps), clock slew (132.2 ps at TT before, 26.2 ps now), data
  slew (7 pins before, none now) and its hold buffering (9.46% to 2.51% of its cell area), in the
  sign-off of the closure build's ECO
  (`runs/23_partition_closure_build.rst`). The partition's floorplan settings name the clock
  layers that global routing uses (C-07), in effect in that build.
- On the top built on the earlier partition (`runs/top_10_signoff.rst`): its VSS drop (C-05),
  its shorts and the forwarded clock's output hold in shift (C-04) are closed; the divider flop
  is reported on its own path in the clock report (C-06).
- The hand-off set (`make handoff-only`): both levels' GDS with a read-back of the flat GDS
  (eight partitions, 40 SRAMs), the partition abstract checked against its database, netlists,
  SPEF per corner, SDC per mode, the flat clock report per partition and SRAM, the power
  figures and a manifest. It has run on an earlier pair of databases, not on the current ones.
- `make ci` passes on a fresh clone with an empty home folder; the latest result is the last
  line of the open list below.

Open (each is on `signoff/pending` where sign-off judges it):
- Partition setup: -56.2 ps at SS on the signed-off ECO of `build/branch_s9`, and -25.0 ps on
  95 endpoints in sign-off of the routed base of `build/branch_s10` on the logic fix (hold
  -1.1 ps on one endpoint there). The ECO of that build, which repairs both on its own
  figures, was still routing at this commit (`runs/25_partition_rebuild_on_logic_fix.rst`).
- Partition clock tree (C-01): skew now 60.4 ps (closed at the partition), latency 292.8 ps
  against the tree's 240 ps share. Whether it leaves flat insertion within 595 ps waits for the
  top on these views.
- The top on the final partition: not yet built past placement. On the `build/branch_s9` ECO
  (`runs/top_11_trial_on_closure_partition.rst`, `runs/top_12_routed_on_closure_partition.rst`)
  the trim step fixed port skew's cause at the tree stage, the route left one M3 spacing
  violation under a via stack of the grid, and the hold ECO's repair passes reached +5.0 to
  +5.3 ps while its route pass did not converge. The bounded route pass is untried past its
  global route, and a keepout under the via stacks failed in placement (5,079 end caps and tap
  cells and 1,498 flops in the fenced bands off their rows) and was reverted.
- Every top figure in the table comes from `build/top_s7` on the earlier partition: setup
  -50.6 ps in the scalar divider, hold (C-03) -69.0 ps (func FF) and -135.8 ps (shift SS), port
  skew 286.9 ps, clock slew at TT 94.8 ps, 190 data slew pins, one M3 spacing violation, hold
  buffers 11.91% of the top's cell area, and flat insertion over 595 ps at 18 of 40 SRAM clock
  pins. C-08 is open again until the top is rebuilt on the closure partition.
- The flat figures, the hand-off set and `make signoff` have not run on the closure partition.
  A clean `make signoff` rebuilds both levels and runs both sign-offs, about 8 hours of wall
  time at today's stage times (the partition's detailed route alone takes 1 h 35 min), so it
  spans more than one working session and resumes from the content-keyed stamps.
- Four mutants survive at the top and are argued in runs/05_mutants.rst.
- The solver's unit test found most solves ending on a division error with the reset
  `DIAG_LOAD` of 16 and TX peaks of 4,096 or 8,192, and a few with `DIAG_LOAD` of 1,024 to
  16,384 (39 and 68 of about 11,000 solves). Whether the truncated correlation products can
  leave the matrix indefinite has not been examined (`runs/26_solve_time.rst`).
- CI: `make ci` through `.ci/run` on a fresh clone of commit `d526918` with an empty home
  folder: 7 passed, 0 failed, 19 min 0 s beside a partition ECO and a sign-off run (the
  solver test took 72 s of it).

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
| `make eco-branch` | the ECO on the routed partition (clock groups, setup by sizing, hold), finished and streamed as flow variant `eco`, the partition's final database; `BRANCH_FINAL=base` and `-D branch_results=build/branch/results/asap7/pimc_branch/base` take the routed base instead |
| `make hold-eco-top` | the hold ECO on the routed top, finished and streamed as flow variant `hold` (`-D top_results=build/top/results/asap7/pimc_top/hold`) |
| `make eco-top` | the earlier clock ECO of the top (flow variant `eco`) |
| `make handoff`, `make handoff-only` | the hand-off set in `build/handoff` (the second from databases that exist): GDS with read-back, abstract, netlists, SPEF, SDC, flat clock report, power figures and manifest |
| `make picture-branch-routed`, `make picture-top-routed` | the layout pictures in `doc/images` |
| `make signoff` | both levels from their sources, the sign-off command and the project's own figures |
| `make solver-test` | the solver's unit test, with its solve-time figures checked against the specification |
| `signoff run signoff/pimc_branch.toml` | sign-off of a level (`--only` for some checks) |

The test command is `make ci`. It runs the model tests, the solver's unit test, the partition's synthesis, floorplan
and a global placement without its timing and routability passes (in `build/ci_branch`) with
its constraint, placement and floorplan checks, `signoff run --early` on both levels, and
`signoff run --only lock,design,bench,coverage` on both levels. The mutants run in
`make signoff`.

Every stage of the flow is keyed on the content of its inputs, so a fresh checkout with an
old `build/` folder rebuilds what changed. `build/` should be a link to a folder outside
the checkout.
