# Hodder-PIMC

Hodder-PIMC cancels passive intermodulation in the eight receive branches of an 8T8R FDD
radio unit. Each branch builds a PIM estimate from its own and its cross-polarized
partner's TX stream with a 12-term complex FIR, subtracts it from its RX stream, and
solves the FIR's coefficients once per block by conjugate gradient on correlation
statistics held in SRAM. One hardened branch partition (`pimc_branch`, five 64x64 SRAMs)
is placed eight times under the top level (`pimc_top`), which holds the AXI4-Lite
registers, the shared divider, the stations and the root clock gates. The target is ASAP7
at 1.0625 GHz (941 ps).

![Routed top on the repaired RTL, the hold ECO of build/top (runs/28_rtl_repairs.rst): eight partitions in a row between the south and north strips](doc/images/pimc_top_routed.png)

**Status: the RTL was repaired after both levels had been laid out. On the repaired RTL the
partition is laid out again and signed off (`SIGNOFF PASS`); the top is being laid out on
it and is not signed off.** Commit `2ec0c2e` changed three
things: the correlator rounds its products half up with shifts of 3 and 4 (it truncated with
12 and 13, and at TX levels of -15 dBFS and below adaptation made the RX output worse than no
cancellation), a pending apply is no longer lost when `CTRL.adapt` is cleared, and the AXI
divider flop follows the phase flop, so that the AXI phase is right after separate resets
(review rows C-09 to C-11). The model, the bench vectors, the specification and the interface
follow the repaired RTL, and the bench (twelve runs, bit-exact against the model), coverage,
mutants and the solver's unit test pass on it (`runs/28_rtl_repairs.rst`).

The partition was laid out again from synthesis with the unchanged flow (`make
views-cts-branch views-branch` at commit `2ec0c2e`, 2 h 24 min), and its final database, the
ECO of `build/branch`, gives `SIGNOFF PASS` with 28 checks passed (`signoff run
signoff/pimc_branch.toml --record` at commit `e6f514c`, `runs/28_rtl_repairs.rst`): setup
+8.0 ps at SS, hold +5.7 ps at FF, clock skew 49.1 ps, latency 273.0 ps at SS, port skew
16.9 ps, clock slew 36.6 ps, IR drop 0.367%, DRC, LVS, equivalence, gate-level simulation,
bench, coverage and mutants passing. The top is rebuilt on its views through its hold ECO
(`make top-final`, 2 h 15 min), which routes clean (0 violations) and reads setup +14.3 ps at
SS and hold +2.8 ps at FF in the flow's own report. Its sign-off finds functional hold short
on core-to-AXI register paths at every corner (-26.0 ps at SS on 21 endpoints, -13.0 ps at TT,
-3.4 ps at FF), because the ECO repaired functional hold at FF alone while its AXI root delay
makes SS the worst corner there. With a functional pass at SS, now part of the ECO, a trial
reads -10.0 ps at SS on 3 endpoints, -6.0 ps at TT and -4.0 ps at FF (sign-off's timing checks
only). Flat, the skew across the hierarchy fails at SS (131.5 ps), and shift hold misses by
0.7 ps at FF on 3 paths into partition ports, and the flat clock slew finds 126 pins over
75 ps at SS. These stand on `signoff/pending`. Every other check of the top's full sign-off
passes (`SIGNOFF FAIL pimc_top: 28 passed; failed: slack`), DRC, LVS, IR drop, clocks, power,
gate-level simulation, bench, coverage and mutants among them.

Until the top is rebuilt, its layout and sign-off figures below are of the RTL before the
repair and are marked so. On that RTL the top (`build/top_s10`), built on the partition then
signed off (`build/branch_s10`, setup +3.8 ps, hold +9.9 ps), ended its last recorded
sign-off `SIGNOFF OPEN` with 27 checks passed and three misses on the pending list: setup -63.0 ps at SS on 3 AXI-to-core
endpoints, hold -4.4 ps at FF on 2 endpoints and 4 data-slew pins
(`runs/top_14_eco_clock_slew_hold.rst`). The reworked hold ECO
(`runs/top_15_eco_axi_root_merged_parasitics.rst`, commits `5db1d6c` to `540e4e8`) then routed
clean on the same base and passed every timing and electrical item of sign-off in a trial that
was not a sign-off run: setup +16.3 ps at SS, hold +2.9 ps at FF, port skew, clock slew and data
slew, and flat skew across the hierarchy of 88.8, 87.0 and 96.3 ps at SS, TT and FF. Those
databases are gone with the machine that built them, and `make` rebuilds the flow on the
repaired RTL.

Every figure below names its run. Partition figures are of the repaired RTL, from the
sign-off of the ECO of `build/branch` at commit `e6f514c` unless marked. Top figures are of
the RTL before the repair: from the hold ECO of `build/top_s10` (flow at commit `01e7e4b`)
where marked, else from its routed base or from `build/top_s7` (an earlier partition). Bench
and model figures are of the repaired RTL (commit `2ec0c2e`).

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| RX latency, pin to pin | at most 30 core cycles | 22 cycles | bench, every run with samples |
| sustained throughput, slowest branch | at least 61.44 MS/s | 62.51 MS/s | bench `workload` |
| PIM suppression over the operating range | cancelled power below RX power | 4.1 to 28.0 dB in the third block at -19 to -7 dBFS, bounded by the RX noise (the specification's "Operating range") | bench `workload`, runs/28_rtl_repairs.rst |
| partition cells | estimate 27,000; planned 54,000 | 62,205 at synthesis (sign-off) | runs/28_rtl_repairs.rst |
| partition utilization | 54% at start | 54.13% at start, 63.02% routed | `flow/report/utilization.py` on build/branch (ECO) |
| partition setup WNS, SS func | 0 | +8.0 ps (sign-off, extracted); +248.9 ps at TT, +318.7 ps at FF | runs/28_rtl_repairs.rst |
| partition hold WNS, FF | 0 | +5.7 ps (sign-off, extracted, func and shift) | runs/28_rtl_repairs.rst |
| partition DRC and LVS | clean | routing, DRC and LVS checks pass | runs/28_rtl_repairs.rst |
| partition IR drop | 0.4% per rail | 0.367% (sign-off) | runs/28_rtl_repairs.rst |
| top setup and hold | 0 | hold ECO of build/top_s10 (sign-off): setup -63.0 ps (func SS, 3 endpoints, AXI to core), hold -4.4 ps (func and shift FF, 2 endpoints), hold at TT passes; the routed base read -36.6 ps and -23.3 ps; reworked ECO, sign-off's timing checks only: first trial setup -29.3 ps on 1 endpoint and hold +1.5 ps, second trial setup +16.3 ps and hold +2.9 ps | runs/top_14_eco_clock_slew_hold.rst, runs/top_15_eco_axi_root_merged_parasitics.rst |
| top DRC and LVS | clean | hold ECO of build/top_s10: DRC, LVS and routing pass (sign-off); the detailed route ends with 0 violations and no open net | runs/top_14_eco_clock_slew_hold.rst |
| top port skew | 47.1 ps | passes at SS, TT and FF (hold ECO of build/top_s10, sign-off); 68.4 ps at SS on its routed base | runs/top_14_eco_clock_slew_hold.rst |
| channels between partitions | at most 12 um | 7.992 um | `flow/report/utilization.py` on build/top_s10 |
| insertion delay | at most 595 ps, 714 ps through the divider | flat on the hold ECO of build/top_s10: at most 563.1 ps (SS), 399.9 ps (FF) and 456.5 ps (TT) to any clk_core flop or SRAM clock pin, clk_axi registers at most 502.1 ps at SS (RTL before the repair); the partition's own tree 273.0 ps (sign-off, repaired RTL) | `make clock-report` on build/top_s10 (hold ECO), runs/top_14_eco_clock_slew_hold.rst, runs/28_rtl_repairs.rst |
| skew | 80 ps in a partition, 100 ps across | partition 49.1 ps (sign-off at SS, repaired RTL); across the hierarchy, on the RTL before the repair, flat on the hold ECO of build/top_s10: 96.4 ps at SS, but 129.7 ps at FF and 116.5 ps at TT, where the clk_axi registers come early (270.2 ps at FF against clk_core flops up to 399.9 ps); on the first trial of the reworked ECO (AXI root delay) 88.8, 87.0 and 96.3 ps at SS, TT and FF, passing | `make clock-report` on build/top_s10 (hold ECO) and on build/top_s13t (trial), runs/top_15_eco_axi_root_merged_parasitics.rst |
| hold buffers | under 10% of cell area | partition 2.30% (2,910 cells, repaired RTL); top 7.86% (2,593 cells) and chip 2.33% on the hold ECO of build/top_s10 (RTL before the repair) | `flow/report/hold_buffers.py` on build/branch (ECO) and build/top_s10 (hold ECO) |
| idle standard-cell power | at most 18% of full load | 9.7% (29.9 of 306.6 mW at SS, 0.63 V, 100 C), an estimate on top_s7, on the earlier partition | `make power-ratio` on build/top_s7 |
| static IR drop | 2.5% per rail (0.4% partition, 2.1% top) | partition 0.367% (sign-off, repaired RTL); top 1.04% on VDD and 0.94% on VSS on the hold ECO of build/top_s10 (sign-off, RTL before the repair) | runs/28_rtl_repairs.rst, runs/top_14_eco_clock_slew_hold.rst |
| SLVT share | at most 35% at every level | partition 21.7% (repaired RTL); top 11.9% and chip 23.2% on the hold ECO of build/top_s10 (RTL before the repair) | `flow/report/vt_share.py` on build/branch (ECO) and build/top_s10 (hold ECO) |
| coverage | 90% of lines and branches | top 99.1% and 98.1%, partition 99.0% and 97.8%, on the repaired RTL | `signoff run --only ...,coverage` at commit `bfc157f`, runs/28_rtl_repairs.rst |

## What is closed and what is open

Closed:
- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`), which covers every finding of the plan's reviews; the
  findings of the review of the first full pass (C-01 to C-08) and the three repairs of the RTL
  (C-09 to C-11) each have a row with their status.
- The bit-exact reference model (`model/`) and its generated vectors (`tests/cases/`).
- The RTL of both levels at full size, frozen at commit `7bd5bed` with the outline
  (partition 64.152 x 255.69 um, die 580.77 x 281.07 um, within the limits' outline goals),
  with one change after the freeze in the partition for setup (commit `b1b1351`, recorded in
  the specification with its bench, coverage and mutant results) and the repairs of commit
  `2ec0c2e` (`runs/28_rtl_repairs.rst`). Coverage and mutants are part of CI.
- The solver's solve-time figures, measured on today's RTL by its unit test
  (`make solver-test`, part of CI, `runs/26_solve_time.rst`). With the rounded correlation
  products, none of the test's 1,531 solves at its CI seeds ends on a division error; with
  the truncated ones, 39 and 68 of about 11,000 did in its longer sweeps, and most at the
  reset `DIAG_LOAD` (`runs/28_rtl_repairs.rst`).
- The top-level testbench (`tb/`): twelve runs, all passing on the repaired RTL, bit-exact
  against the model, mutants within the bars, coverage above 90% at both levels.
- Scan chains stitched by location and clock group at both levels
  (`flow/common/scan_stitch.tcl`); the scan shift simulation passes on the closure partition's
  netlist (4 chains, 1,024 bits, `make scan-sim-branch`) and on the routed top `build/top_s7`
  with its partitions of the earlier build (36 chains, 13,289 bits). The four-state reset check
  passes on the netlists of that earlier pair (`make xcheck`).
- The partition (`pimc_branch`) on the repaired RTL: `SIGNOFF PASS` on the ECO of `build/branch`
  (`runs/28_rtl_repairs.rst`), as on the RTL before the repair (`build/branch_s10`,
  `runs/25_partition_rebuild_on_logic_fix.rst`). Its clock skew (106.7 ps in the review, 49.1 ps
  now), clock slew (132.2 ps at TT before, 36.6 ps now), data slew (7 pins before, none now),
  setup (-80.7 ps in the review, +8.0 ps now) and hold buffering (9.46% of its cell area in the
  review, 2.30% now) are closed. The partition's floorplan settings name the clock layers that
  global routing uses (C-07).
- On the top built on the earlier partition (`runs/top_10_signoff.rst`): its VSS drop (C-05),
  its shorts and the forwarded clock's output hold in shift (C-04) are closed; the divider flop
  is reported on its own path in the clock report (C-06).
- The hand-off set (`make handoff-only`): both levels' GDS with a read-back of the flat GDS
  (eight partitions, 40 SRAMs), the partition abstract checked against its database, netlists,
  SPEF per corner, SDC per mode, the flat clock report per partition and SRAM, the power
  figures and a manifest. It has run on an earlier pair of databases, not on the current ones.
- `make ci`, mutants included, passes through `.ci/run` on a fresh clone of commit `e21bc59`
  with an empty home folder: 8 passed, 0 failed, in 1,107 s (18 min 27 s) at low priority
  beside the partition's layout run. The top's mutants took 1,043 s of it and the partition's
  647 s, each beside its other sign-off groups.

Open (each is on `signoff/pending` where sign-off judges it):
- The top on the repaired RTL. It is built on the signed-off partition's views with the
  unchanged flow through its hold ECO (`build/top`, flow variant `hold`): routed with 0
  violations, setup +14.3 ps at SS and hold +2.8 ps at FF in the flow's own report. Open on
  it, each a row of `signoff/pending`: functional hold on core-to-AXI register paths (-10.0 ps
  at SS on 3 endpoints with the ECO's new SS pass, in a trial), the flat skew across the
  hierarchy at SS (131.5 ps: RX stations early at 465.4 ps, AXI registers late at 597.0 ps
  behind the AXI root delay sized on the earlier top), flat shift hold (-0.7 ps at FF on 3
  paths into partition ports) and the flat clock slew (126 pins over 75 ps at SS, up to 164.3 ps
  at the top's group delay cells). The full sign-off after those, the clock-slew, scan, four-state
  and power figures and the hand-off set follow, as `make signoff` runs them. Until then no top figure is of the current RTL, and the top is not signed
  off on it.
- Partition clock tree (C-01): the partition's skew is closed (49.1 ps), and its own tree takes
  273.0 ps at SS against the 240 ps share of the plan. Flat on the top's hold ECO on the RTL
  before the repair every clk_core flop and SRAM clock pin was within 595 ps (563.1 ps).
- The top (C-03, C-08), on the RTL before the repair: its recorded sign-off missed setup by
  63.0 ps at SS on 3 AXI-to-core endpoints, hold by 4.4 ps at FF on 2 endpoints and data slew
  on 4 pins, and flat, its skew across the hierarchy failed at FF (129.7 ps) and TT (116.5 ps).
  The reworked hold ECO passed all of these in its second trial (setup +16.3 ps, hold +2.9 ps,
  no slew pin, skew 96.3 ps at FF), which was not a sign-off run. C-03 and C-08 stay open
  until the top is signed off.
- Mutants that survive within the bars on the repaired RTL: 4 of 50 at the top and 5 of 50 in
  the partition. Seven change no port in any bench run, and two show only for a `CTRL` write in one
  exact core cycle, which the documents leave open; `runs/28_rtl_repairs.rst` argues each.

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
| `make eco-top` | the earlier clock ECO of the top (flow variant `eco`), outside `make signoff`; it ran at commit `4cb1b4d` |
| `make handoff`, `make handoff-only` | the hand-off set in `build/handoff` (the second from databases that exist): GDS with read-back, abstract, netlists, SPEF, SDC, flat clock report, power figures and manifest |
| `make picture-branch-routed`, `make picture-top-routed` | the layout pictures in `doc/images` |
| `make signoff` | both levels from their sources, the sign-off command and the project's own figures |
| `make solver-test` | the solver's unit test, with its solve-time figures checked against the specification |
| `signoff run signoff/pimc_branch.toml` | sign-off of a level (`--only` for some checks) |

The test command is `make ci`. It runs the model tests, the unit test of the hold ECO's parasitics merge (`tests/flow/test_spef_merge.py`), the solver's unit test, the partition's synthesis, floorplan
and a global placement without its timing and routability passes (in `build/ci_branch`) with
its constraint, placement and floorplan checks, `signoff run --early` on both levels, and
`signoff run --only lock,design,bench,coverage,mutants` on both levels.

Every stage of the flow is keyed on the content of its inputs, so a fresh checkout with an
old `build/` folder rebuilds what changed. `build/` should be a link to a folder outside
the checkout. The keys also hold the inputs' paths as written: a build made with other
partition paths (`BRANCH_WORK`, `BRANCH_VIEWS`, even the same files through a link) is
not recognized, and `make` rebuilds it from synthesis, which happened once
(`runs/top_14_eco_clock_slew_hold.rst`). Give the same paths every time. The design files
`designs/*.json`, which also list the bench's runs, are inputs of synthesis, so a change of
the run list during a build starts the next `make` of that level from synthesis again.
