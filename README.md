# Hodder-PIMC

Hodder-PIMC cancels passive intermodulation in the eight receive branches of an 8T8R FDD
radio unit. Each branch builds a PIM estimate from its own and its cross-polarized
partner's TX stream with a 12-term complex FIR, subtracts it from its RX stream, and
solves the FIR's coefficients once per block by conjugate gradient on correlation
statistics held in SRAM. One hardened branch partition (`pimc_branch`, five 64x64 SRAMs)
is placed eight times under the top level (`pimc_top`), which holds the AXI4-Lite
registers, the shared divider, the stations and the root clock gates. The target is ASAP7
at 1.0625 GHz (941 ps).

![Routed top of the previous RTL (commit 2ec0c2e), the hold ECO of build/top at commit c70a79d (runs/top_16_clock_balance_repaired_rtl.rst): eight partitions in a row between the south and north strips](doc/images/pimc_top_routed.png)

**Status: the RTL at commit `34e015b` gives the correlator a block exponent, so adaptation
works at every TX level up to full scale, and skips every block whose statistics do not fit
its level, so a fall of the TX level no longer makes the output worse than no cancellation.
It is verified (bench, model, proofs, sign-off's function groups). Its layout is under way and
not signed off: the partition is laid out again from synthesis and routes clean, and its ECO
and sign-off were still to run at this commit. The top has not been laid out on the new
partition. The last sign-offs (`SIGNOFF PASS` at both levels) are of an earlier RTL and no
longer describe the design. The flat clock slew stays open on `signoff/pending` until the new
layout of both levels is measured.**

The correlator adds its products to 32-bit R and p words with shifts of `3 + E` and `4 + E`,
rounded half up, where the block exponent `E` (-3 to 8) follows from the largest word of the
block before. A block is not solved, and counts in `DISCARD_COUNT`, when a sum saturated or
when its exponent lies more than four above what its own level needs (`E > 1` and no word
reaching bit 22), as for the first whole block after a fall of the TX level. The
specification's Blocks and Operating range give the rule and the measured range: from
-40 dBFS, where the PIM is above the RX noise, to full scale, with 32.6 to 50.6 dB of
suppression at -5 to 0 dBFS in the bench (35.0 to 53.4 dB with two MAC cells), and 4.1 to
35 dB in every 512-sample window after a fall from there to -21 dBFS
(`runs/29_correlator_block_exponent.rst`, `runs/30_level_fall_and_cg_paths.rst`, review rows
C-12 and C-13). The same RTL change shortens the two CG engine paths that failed the last
partition's setup (`load_saturate18` and `step_subtract`, each proved in `tests/formal/`).

The same layout takes two changes of the tree stage for the flat clock slew: in the partition,
the SRAM clock buffers hang on a feed buffer of their own and long tree nets are shortened
(`flow/common/cts_finish.tcl`); in the top, the group delay chains start at their feed net's
driver, long clock nets get repeaters and clock nets are routed on M5 to M7
(`flow/top/clock_trim.tcl`, `flow/top/route.mk`). Measured on the tree stage alone (placement
estimate, SS), the worst clock pin went from 91.7 to 49.7 ps in the partition and from 133.4
to 52.0 ps in the top (`runs/29_correlator_block_exponent.rst`).

- Partition: laid out again from synthesis on the RTL at `34e015b` (`make views-branch`,
  `build/branch`). The tree stage's estimate reads no clock pin over 52 ps and -46.2 ps of setup
  at SS, on multiplier paths that a launch 40 to 58 ps later than the capture pushes over.
  Detailed routing ends with 0 violations, and the routed base reads -28.4 ps of setup at SS
  on two endpoints (TNS -54.4 ps, against -1,199 ps on the last build) in the flow's final
  report. The clock ECO (`make eco-branch`) and the partition's sign-off were started at this
  commit and have no result in it (`runs/30_level_fall_and_cg_paths.rst`).
- The partition's previous layout, on the RTL at `fbaa9ec`, gave `SIGNOFF FAIL` on setup alone
  (-15.7 ps at SS on 30 endpoints, the two CG engine paths that `34e015b` shortens) with 27
  checks passed (`runs/signoff.csv`).
- Top: the last build and sign-off (`build/top_s15`, the hold ECO at commit `c70a79d`, `SIGNOFF
  PASS pimc_top: 29 passed` at commit `547a1d0`) are on the partition of an earlier RTL. Its
  tree stage, routing, hold ECO and sign-off wait for the new partition's routed views.
- Flat figures in the table below are from the previous pair of databases.

Every figure below names its run. Partition figures are from the sign-off of the ECO of
`build/branch` at commit `e6f514c` (now in `build/branch_s15`), top and flat figures from the
hold ECO of `build/top` at commit `c70a79d` (now in `build/top_s15`,
`runs/top_16_clock_balance_repaired_rtl.rst`), both of the RTL at commit `2ec0c2e`, unless
marked. Bench and model figures are of the RTL at commit `34e015b`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| RX latency, pin to pin | at most 30 core cycles | 22 cycles | bench, every run with samples |
| sustained throughput, slowest branch | at least 61.44 MS/s | 62.51 MS/s | bench `workload` |
| PIM suppression over the operating range | cancelled power below RX power | 4.3 to 28.0 dB in the third block at -19 to -7 dBFS, bounded by the RX noise; 32.6 to 50.6 dB over blocks 5 and 6 at -5 to 0 dBFS (35.0 to 53.4 dB with two MAC cells); 4.1 to 35 dB in every 512-sample window after a fall to -21 dBFS | bench `workload`, `highlevel`, `highlevel_cells2` at commit `d37edc6`, runs/30_level_fall_and_cg_paths.rst |
| partition cells | estimate 27,000; planned 54,000 | 62,205 at synthesis (sign-off) | runs/28_rtl_repairs.rst |
| partition utilization | 54% at start | 54.13% at start, 63.02% routed | `flow/report/utilization.py` on build/branch (ECO) |
| partition setup WNS, SS func | 0 | +8.0 ps (sign-off, extracted); +248.9 ps at TT, +318.7 ps at FF | runs/28_rtl_repairs.rst |
| partition hold WNS, FF | 0 | +5.7 ps (sign-off, extracted, func and shift) | runs/28_rtl_repairs.rst |
| partition DRC and LVS | clean | routing, DRC and LVS checks pass | runs/28_rtl_repairs.rst |
| partition IR drop | 0.4% per rail | 0.367% (sign-off) | runs/28_rtl_repairs.rst |
| top setup and hold | 0 | setup +15.6 ps at SS; hold +8.9 ps (func SS), +3.1 ps (func FF), +1.1 ps (shift FF), every mode and corner met (sign-off, extracted); flat with the partitions: func setup +8.0 ps and hold +8.9 ps at SS, hold +4.7 ps at FF, shift hold +4.7 ps at FF | runs/top_16_clock_balance_repaired_rtl.rst, `make flat-timing` |
| top DRC and LVS | clean | DRC, LVS and routing pass (sign-off); the hold ECO's detailed route ends with 0 violations | runs/top_16_clock_balance_repaired_rtl.rst |
| top port skew | 47.1 ps | 26.4 ps at SS, 19.2 ps at TT, 16.4 ps at FF (clk_core, sign-off) | runs/top_16_clock_balance_repaired_rtl.rst |
| channels between partitions | at most 12 um | 7.992 um | `make figures` on build/top (hold ECO) |
| insertion delay | at most 595 ps, 714 ps through the divider | flat: at most 555.3 ps at SS to any flop or SRAM clock pin (clk_axi registers at most 555.3 ps, clk_core at most 554.1 ps); the partition's own tree 273.0 ps (sign-off) | `make clock-report` on build/top (hold ECO), runs/28_rtl_repairs.rst |
| skew | 80 ps in a partition, 100 ps across | partition 49.1 ps (sign-off at SS), 59.6 ps flat at SS; across the hierarchy 90.5 ps at SS, 92.2 ps at TT and 95.1 ps at FF | `make clock-report` on build/top (hold ECO), runs/top_16_clock_balance_repaired_rtl.rst |
| clock-tree slew | 75 ps (the constraints' clock-path limit) | FAIL: 125 pins over at SS, 57 at TT, 49 at FF (104, 40 and 32 inside the partitions); worst 160.0 ps at SS; at the flops 37.6 ps at TT (sign-off, at most 60) | `make clock-slew` on build/top (hold ECO), runs/top_16_clock_balance_repaired_rtl.rst |
| hold buffers | under 10% of cell area | partition 2.30% (2,910 cells); top 6.82% (2,420 cells); chip 2.45% | `make figures` on build/branch (ECO) and build/top (hold ECO) |
| idle standard-cell power | at most 18% of full load | 10.0% (25.147 of 252.620 mW at SS, 0.63 V, 100 C, SRAM macros left out), an estimate | `make power-ratio` on build/top (hold ECO) |
| static IR drop | 2.5% per rail (0.4% partition, 2.1% top) | partition 0.367%; top 1.07% on VDD and 0.92% on VSS (sign-off) | runs/28_rtl_repairs.rst, runs/top_16_clock_balance_repaired_rtl.rst |
| SLVT share | at most 35% at every level | partition 21.7%; top 11.6%; chip 21.4% | `make figures` on build/branch (ECO) and build/top (hold ECO) |
| coverage | 90% of lines and branches | top 99.1% and 98.1%, partition 99.0% and 97.8%, on the repaired RTL | `signoff run --only ...,coverage` at commit `bfc157f`, runs/28_rtl_repairs.rst |

## What is closed and what is open

Closed:
- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`), which covers every finding of the plan's reviews; the
  findings of the review of the first full pass (C-01 to C-08) and the four repairs of the RTL
  (C-09 to C-13) each have a row with their status.
- The bit-exact reference model (`model/`) and its generated vectors (`tests/cases/`).
- The RTL of both levels at full size, frozen at commit `7bd5bed` with the outline
  (partition 64.152 x 255.69 um, die 580.77 x 281.07 um, within the limits' outline goals),
  with one change after the freeze in the partition for setup (commit `b1b1351`, recorded in
  the specification with its bench, coverage and mutant results), the repairs of commit
  `2ec0c2e` (`runs/28_rtl_repairs.rst`), the block exponent of commits `4440559` and
  `fbaa9ec` (`runs/29_correlator_block_exponent.rst`), and the unsound blocks and CG engine
  paths of commit `6ebaff9` (`runs/30_level_fall_and_cg_paths.rst`). Coverage, mutants and the
  two proofs in `tests/formal/` are part of CI.
- The solver's solve-time figures, measured by its unit test (`make solver-test`, part of CI,
  `runs/26_solve_time.rst`), which passes on the RTL at `34e015b` at both MAC_CELLS values (8 of
  8 seeds each).
- The top-level testbench (`tb/`): fourteen runs, bit-exact against the model, among them
  `highlevel` at -5 to 0 dBFS with a fall to -21 dBFS and `highlevel_cells2` on a build with
  two MAC cells. Sign-off's bench takes twelve of them (it judges at most twelve), and CI runs
  the other two. On the RTL at `d37edc6`, sign-off's function groups
  (`--only lock,design,bench,coverage,mutants`) pass at both levels: coverage 99.04% of lines
  and 97.90% of branches in the partition, 99.10% and 98.17% at the top; mutants caught 29 of
  30 and 16 of 20 in the partition, 26 of 30 and 18 of 20 at the top. The two runs outside
  sign-off's list passed on `6ebaff9` and `d37edc6` in separate runs.
- Scan chains stitched by location and clock group at both levels
  (`flow/common/scan_stitch.tcl`); the scan shift simulation passes on the signed-off partition's
  netlist (4 chains, 1,026 bits, `make scan-sim-branch`) and on the signed-off top with its
  partitions (36 chains, 13,461 bits, `make scan-sim`). The four-state reset check passes on
  the same pair (`make xcheck`, 1,424 half-cycle checks).
- The partition (`pimc_branch`) on the RTL of commit `2ec0c2e`: `SIGNOFF PASS` on the ECO of
  `build/branch`, now `build/branch_s15` (`runs/28_rtl_repairs.rst`), as on the RTL before that repair (`build/branch_s10`,
  `runs/25_partition_rebuild_on_logic_fix.rst`). Its clock skew (106.7 ps in the review, 49.1 ps
  now), clock slew (132.2 ps at TT before, 36.6 ps now), data slew (7 pins before, none now),
  setup (-80.7 ps in the review, +8.0 ps now) and hold buffering (9.46% of its cell area in the
  review, 2.30% now) are closed. The partition's floorplan settings name the clock layers that
  global routing uses (C-07).
- The top (`pimc_top`) on the RTL of commit `2ec0c2e`: `SIGNOFF PASS` with 29 checks passed on
  the hold ECO of `build/top`, now `build/top_s15` (`runs/top_16_clock_balance_repaired_rtl.rst`), with flat timing, skew
  across the hierarchy, the idle power ratio, the four-state reset check and the scan shift
  simulation passing on that pair of databases (review rows C-03 and C-08).
- On the top built on the earlier partition (`runs/top_10_signoff.rst`): its VSS drop (C-05),
  its shorts and the forwarded clock's output hold in shift (C-04) are closed; the divider flop
  is reported on its own path in the clock report (C-06).
- The hand-off set (`make handoff-only`): both levels' GDS with a read-back of the flat GDS
  (eight partitions, 40 SRAMs), the partition abstract checked against its database, netlists,
  SPEF per corner, SDC per mode, the flat clock report per partition and SRAM, the power
  figures and a manifest. It ran on the signed-off pair (partition ECO of `build/branch`, hold
  ECO of `build/top`): 30 files, the GDS read-back's 14 checks passing.
- `make ci`, mutants included, passes through `.ci/run` on a fresh clone of commit `77fec7a`
  with an empty home folder: 9 passed, 0 failed, in 3,203 s at low priority beside the
  partition's routing and sign-off runs (1,097 s on `44a0094` beside a lighter load). The run
  of `0225d4a` failed sign-off's design check on thirteen bench runs, which `77fec7a` mends.

Open (each is on `signoff/pending` where sign-off judges it):
- The layout of the RTL at commit `34e015b` and its sign-off at both levels. The partition
  routes clean with -28.4 ps of setup at SS on two endpoints before its ECO; its ECO, views and
  sign-off, then the top's tree stage, routing and hold ECO on those views, sign-off of both
  levels and the flat checks are still to run.
- CI (`.ci/run`) has not run on a fresh clone since commit `77fec7a`.
- Flat clock-tree slew (`make clock-slew`): 125 pins over the constraints' 75 ps at SS, 57 at
  TT and 49 at FF, in func and shift alike. In each partition 13 pins at SS, the worst
  `sram_clkbuf_8` and `_9` at 102.4 ps: the tree stage hangs each SRAM pin's buffer on the feed
  net of its nearest leaf, and eight of the ten share one net. In the top 21 pins at SS, the
  worst 160.0 ps at the first cells of the tree stage's group delay chains, which start at their
  leaves' places, and 143.8 ps on the AXI root net. The slew is bound by long wires (it reads
  within a few ps of the same at FF), so each repair is a new layout from the clock tree: the
  partition's, and the top's on its new views (`runs/top_16_clock_balance_repaired_rtl.rst`).
  The slew at the flops, which sign-off judges, is 37.6 ps at TT against 60 ps.
- Partition clock tree (C-01): the partition's own tree takes 273.0 ps at SS against the 240 ps
  share of the plan; flat, every clock pin is within its insertion limit (555.3 ps at most at
  SS against 595 ps) and the skew across the hierarchy passes at every corner.
- Mutants that survive within the bars on the RTL at `d37edc6`: 6 of 50 at the top and 5 of 50
  in the partition. Nine are the survivors that `runs/28_rtl_repairs.rst` argues, drawn again
  under new numbers. Top 109 (the pending update left out of bank 0's busy flag) is argued in
  `runs/29_correlator_block_exponent.rst`: with one MAC cell and samples at least 17 cycles
  apart, no bench run of the as-built RTL can reach it, and no test was added for it. Top 25
  loads `step_subtract` outside the steps instead of with them, and
  `tests/formal/test_step_subtract.py` proves that form equal at the update adder, so no test
  can catch it.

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

The test command is `make ci`. It runs the model tests, the unit test of the hold ECO's parasitics merge (`tests/flow/test_spef_merge.py`), the two CG engine proofs (`tests/formal/`), the solver's unit test, the bench's `highlevel_cells2` run on a MAC_CELLS = 2 build, the partition's synthesis, floorplan
and a global placement without its timing and routability passes (in `build/ci_branch`) with
its constraint, placement and floorplan checks, `signoff run --early` on both levels, and
`signoff run --only lock,design,bench,coverage,mutants` on both levels.

Every stage of the flow is keyed on the content of its inputs, so a fresh checkout with an
old `build/` folder rebuilds what changed. `build/` should be a link to a folder outside
the checkout. The keys also hold the inputs' paths as written: a build made with other
partition paths (`BRANCH_WORK`, `BRANCH_VIEWS`, even the same files through a link) is
not recognized, and `make` rebuilds it from synthesis, which happened once
(`runs/top_14_eco_clock_slew_hold.rst`). Give the same paths every time. Synthesis is keyed on
the source list of `designs/*.json` and the sources, not on the whole file, so a change of the
bench's run list there starts no layout stage again.
