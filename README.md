# Hodder-PIMC

Hodder-PIMC cancels passive intermodulation in the eight receive branches of an 8T8R FDD
radio unit. Each branch builds a PIM estimate from its own and its cross-polarized
partner's TX stream with a 12-term complex FIR, subtracts it from its RX stream, and
solves the FIR's coefficients once per block by conjugate gradient on correlation
statistics held in SRAM. One hardened branch partition (`pimc_branch`, five 64x64 SRAMs)
is placed eight times under the top level (`pimc_top`), which holds the AXI4-Lite
registers, the shared divider, the stations and the root clock gates. The target is ASAP7
at 1.0625 GHz (941 ps).

![Routed top, the hold ECO of build/top_s10 (runs/top_14_eco_clock_slew_hold.rst): eight partitions in a row between the south and north strips](doc/images/pimc_top_routed.png)

**Status: the partition is signed off; the top is not yet.** The partition's final database,
the ECO of `build/branch_s10` on the RTL changed after the freeze (commit `b1b1351`, recorded in
the specification's "RTL freeze" section), gives `SIGNOFF PASS` with 28 checks passed
(`runs/25_partition_rebuild_on_logic_fix.rst`, commit `2b149f1`): setup +3.8 ps at SS, hold
+9.9 ps at FF, clock skew 54.8 ps, latency 282.0 ps at SS, port skew 19.6 ps, IR drop 0.366%,
DRC, LVS, equivalence, gate-level simulation, bench, coverage and mutants passing. Its ECO
first stopped in detailed routing (DRT-1231); the cause was the clock tree's non-default
rules on the kept clock wires, which the ECO now takes off routed clock nets before it routes
(commit `3f77bfd`), and the ECO's route then took 13 min 35 s.

The top is rebuilt on that partition's views in `build/top_s10`
(`runs/top_13_top_on_final_partition.rst`), and its hold ECO carries a clock pass, a slew pass
and a setup pass ahead of the hold passes (`runs/top_14_eco_clock_slew_hold.rst`, flow at commit
`01e7e4b`). The last recorded sign-off of the top, on that ECO (`signoff run
signoff/pimc_top.toml --record`), ends `SIGNOFF OPEN` with 27 checks passed: DRC, LVS, routing,
IR drop (1.04% on VDD), power, clocks (port skew and clock slew included), gate-level
simulation, bench, coverage, mutants and the partition's level check pass. Three misses stand
on `signoff/pending`: setup -63.0 ps at SS on 3 AXI-to-core endpoints, hold -4.4 ps at FF on 2
endpoints and 4 data-slew pins at SS. `pimc_top` is not signed off.

The hold ECO has since been reworked at the causes of those misses
(`runs/top_15_eco_axi_root_merged_parasitics.rst`, commits `5db1d6c` and `efe887c`): the AXI
tree is delayed at its root, the timing passes read the extraction merged with calibrated
estimates of the nets that they changed, the hold passes use HB1 and leave the nets of
setup-critical paths alone, and the slew pass swaps thresholds before sizes. A first trial of it
on the routed base of `build/top_s10` (timing checks of sign-off only, not recorded) read hold
+1.5 ps, port skew and clock slew passing, setup -29.3 ps on 1 endpoint and 1 slew pin, whose
causes the later commits fix; the second trial, with them (commit `540e4e8`), routed clean and
passes every timing and electrical item of sign-off: setup +16.3 ps at SS, hold +2.9 ps at FF,
port skew, clock slew and data slew (not a sign-off run: no DRC or LVS, not recorded, and its
base lost its stamps, so it is no make build); flat, its skew across the hierarchy passes at every corner
(88.8, 87.0 and 96.3 ps at SS, TT and FF). A clean rebuild of both levels from an empty
`build/` (`make signoff`'s stages, at commit `c577d1e` for the stages before the hold ECO) is
under way (`runs/27_clean_rebuild.rst`); its partition is done and repeats `build/branch_s10`
exactly (the same routed DEF and netlist, ECO and views), and its top is being built.

Every figure below names its run. Partition figures come from the sign-off of the ECO of
`build/branch_s10` unless marked, top figures from the hold ECO of `build/top_s10` (flow at
commit `01e7e4b`) where marked, else from its routed base or from `build/top_s7` (an earlier
partition), and the CI result from commit `2eca2d5`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| RX latency, pin to pin | at most 30 core cycles | 22 cycles | bench, every run with samples |
| sustained throughput, slowest branch | at least 61.44 MS/s | 62.51 MS/s | bench `workload` |
| partition cells | estimate 27,000; planned 54,000 | 62,365 at synthesis (sign-off) | runs/25_partition_rebuild_on_logic_fix.rst |
| partition utilization | 54% at start | 54.05% at start, 64.13% routed | `flow/report/utilization.py` on build/branch_s10 (ECO) |
| partition setup WNS, SS func | 0 | +3.8 ps (sign-off, extracted); +250.1 ps at TT, +331.9 ps at FF | runs/25_partition_rebuild_on_logic_fix.rst |
| partition hold WNS, FF | 0 | +9.9 ps (sign-off, extracted, func and shift) | runs/25_partition_rebuild_on_logic_fix.rst |
| partition DRC and LVS | clean | routing, DRC and LVS checks pass | runs/25_partition_rebuild_on_logic_fix.rst |
| partition IR drop | 0.4% per rail | 0.366% (sign-off, VSS) | runs/25_partition_rebuild_on_logic_fix.rst |
| top setup and hold | 0 | hold ECO of build/top_s10 (sign-off): setup -63.0 ps (func SS, 3 endpoints, AXI to core), hold -4.4 ps (func and shift FF, 2 endpoints), hold at TT passes; the routed base read -36.6 ps and -23.3 ps; reworked ECO, sign-off's timing checks only: first trial setup -29.3 ps on 1 endpoint and hold +1.5 ps, second trial setup +16.3 ps and hold +2.9 ps | runs/top_14_eco_clock_slew_hold.rst, runs/top_15_eco_axi_root_merged_parasitics.rst |
| top DRC and LVS | clean | hold ECO of build/top_s10: DRC, LVS and routing pass (sign-off); the detailed route ends with 0 violations and no open net | runs/top_14_eco_clock_slew_hold.rst |
| top port skew | 47.1 ps | passes at SS, TT and FF (hold ECO of build/top_s10, sign-off); 68.4 ps at SS on its routed base | runs/top_14_eco_clock_slew_hold.rst |
| channels between partitions | at most 12 um | 7.992 um | `flow/report/utilization.py` on build/top_s10 |
| insertion delay | at most 595 ps, 714 ps through the divider | flat on the hold ECO of build/top_s10: at most 563.1 ps (SS), 399.9 ps (FF) and 456.5 ps (TT) to any clk_core flop or SRAM clock pin, clk_axi registers at most 502.1 ps at SS; the partition's own tree 282.0 ps (sign-off) | `make clock-report` on build/top_s10 (hold ECO), runs/top_14_eco_clock_slew_hold.rst, runs/25_partition_rebuild_on_logic_fix.rst |
| skew | 80 ps in a partition, 100 ps across | partition 54.8 ps (sign-off at SS, and flat in every partition); across the hierarchy flat on the hold ECO of build/top_s10: 96.4 ps at SS, but 129.7 ps at FF and 116.5 ps at TT, where the clk_axi registers come early (270.2 ps at FF against clk_core flops up to 399.9 ps); on the first trial of the reworked ECO (AXI root delay) 88.8, 87.0 and 96.3 ps at SS, TT and FF, passing | `make clock-report` on build/top_s10 (hold ECO) and on build/top_s13t (trial), runs/top_15_eco_axi_root_merged_parasitics.rst |
| hold buffers | under 10% of cell area | partition 2.14% (2,752 cells); top 7.86% (2,593 cells) and chip 2.33% on the hold ECO of build/top_s10 | `flow/report/hold_buffers.py` on build/branch_s10 (ECO) and build/top_s10 (hold ECO) |
| idle standard-cell power | at most 18% of full load | 9.7% (29.9 of 306.6 mW at SS, 0.63 V, 100 C), an estimate on top_s7, on the earlier partition | `make power-ratio` on build/top_s7 |
| static IR drop | 2.5% per rail (0.4% partition, 2.1% top) | partition 0.366% (sign-off); top 1.04% on VDD and 0.94% on VSS on the hold ECO of build/top_s10 (sign-off) | runs/25_partition_rebuild_on_logic_fix.rst, runs/top_14_eco_clock_slew_hold.rst |
| SLVT share | at most 35% at every level | partition 23.5%; top 11.9% and chip 23.2% on the hold ECO of build/top_s10 | `flow/report/vt_share.py` on build/branch_s10 (ECO) and build/top_s10 (hold ECO) |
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
- The partition (`pimc_branch`): `SIGNOFF PASS` on the ECO of `build/branch_s10`
  (`runs/25_partition_rebuild_on_logic_fix.rst`). Its clock skew (106.7 ps in the review, 54.8 ps
  now), clock slew (132.2 ps at TT before, 38.5 ps now), data slew (7 pins before, none now),
  setup (-80.7 ps in the review, +3.8 ps now) and hold buffering (9.46% of its cell area in the
  review, 2.14% now) are closed in that run. The partition's floorplan settings name the clock
  layers that global routing uses (C-07).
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
- Partition clock tree (C-01): the partition's skew is closed (54.8 ps); its own tree takes
  282.0 ps at SS against the 240 ps share of the plan. Whether flat insertion stays within
  595 ps is read on the top built on it; its tree stage estimates the partitions' flops at
  505.8 ps mean.
- The top on the final partition. Its recorded sign-off (`build/top_s10`, hold ECO,
  `runs/top_14_eco_clock_slew_hold.rst`) missed setup by 63.0 ps at SS on 3 AXI-to-core
  endpoints (hold cells of the FF pass), hold by 4.4 ps at FF on 2 endpoints (a flop on a clock
  buffer that the clock pass added, timed without its wires) and data slew on 4 pins at SS;
  flat, its skew across the hierarchy failed at FF (129.7 ps) and TT (116.5 ps). The reworked
  hold ECO (`runs/top_15_eco_axi_root_merged_parasitics.rst`) closes the hold and skew misses in
  its first trial, which is not a sign-off run; its setup and slew misses there (-29.3 ps on 1
  endpoint, 1 pin) pass in the second trial (+16.3 ps, no pin over), and `signoff/pending` is
  empty. The clean rebuild's sign-off is to confirm them on a database that `make` builds.
  C-03 and C-08 stay open until the top is signed off.
- The flat timing, clock-slew, scan, four-state and power figures, the hand-off set and
  `make signoff` have not run on the final partition (only the flat clock report has, on the
  top's ECO and the first trial).
  A clean `make signoff` rebuilds both levels and runs both sign-offs, about 10 hours of wall
  time at today's stage times (the partition's and the top's detailed routes take 1 h 40 min
  each), so it spans two working sessions and resumes from the content-keyed stamps. One is
  under way from an empty `build/` (`runs/27_clean_rebuild.rst`); its partition repeats
  `build/branch_s10` exactly, and its top goes on in the next session.
- Four mutants survive at the top and are argued in runs/05_mutants.rst.
- The solver's unit test found most solves ending on a division error with the reset
  `DIAG_LOAD` of 16 and TX peaks of 4,096 or 8,192, and a few with `DIAG_LOAD` of 1,024 to
  16,384 (39 and 68 of about 11,000 solves). Whether the truncated correlation products can
  leave the matrix indefinite has not been examined (`runs/26_solve_time.rst`).
- CI: `make ci` through `.ci/run` on a fresh clone of commit `2eca2d5` with an empty home
  folder: 8 passed, 0 failed, 43 min 38 s at low priority beside the clean rebuild's partition
  detailed route (12 threads) and the ECO's timing passes (23 min 25 s on `5ff5553` beside a
  top detailed route alone). The time is over the 20 minutes aimed at only under such load.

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

The test command is `make ci`. It runs the model tests, the unit test of the hold ECO's parasitics merge (`tests/flow/test_spef_merge.py`), the solver's unit test, the partition's synthesis, floorplan
and a global placement without its timing and routability passes (in `build/ci_branch`) with
its constraint, placement and floorplan checks, `signoff run --early` on both levels, and
`signoff run --only lock,design,bench,coverage` on both levels. The mutants run in
`make signoff`.

Every stage of the flow is keyed on the content of its inputs, so a fresh checkout with an
old `build/` folder rebuilds what changed. `build/` should be a link to a folder outside
the checkout. The keys also hold the inputs' paths as written: a build made with other
partition paths (`BRANCH_WORK`, `BRANCH_VIEWS`, even the same files through a link) is
not recognized, and `make` rebuilds it from synthesis, which happened once
(`runs/top_14_eco_clock_slew_hold.rst`). Give the same paths every time.
