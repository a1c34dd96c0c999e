# Hodder-PIMC

Hodder-PIMC cancels passive intermodulation in the eight receive branches of an 8T8R FDD
radio unit. Each branch builds a PIM estimate from its own and its cross-polarized
partner's TX stream with a 12-term complex FIR, subtracts it from its RX stream, and
solves the FIR's coefficients once per block by conjugate gradient on correlation
statistics held in SRAM. One hardened branch partition (`pimc_branch`, five 64x64 SRAMs)
is placed eight times under the top level (`pimc_top`), which holds the AXI4-Lite
registers, the shared divider, the stations and the root clock gates. The target is ASAP7
at 1.0625 GHz (941 ps).

![Routed top of the RTL at commit 34e015b, the hold ECO of build/top at commit 6785347 (runs/31_partition_vt_eco_and_top.rst): eight partitions in a row between the south and north strips](doc/images/pimc_top_routed.png)

**Status: not signed off. The design is signed off only when every level gives `SIGNOFF PASS`
on one layout of the current RTL and the flat scripts (`make flat-timing`, `make clock-report`,
`make clock-slew`) pass on that pair. The RTL at commit `9fc23f9` carries the repair of the
unsound-block rule for falls of the TX level (review row C-14); it passes the bench (the new
`lowfall` and `lowfall_cells2` runs, and `highlevel` and `highlevel_cells2`) and the model's
tests, and has no finished layout yet: its partition was routed (0 violations) and went through its clock ECO, but the Vt ECO stopped at -29.9 ps of setup at SS after 68 swaps (-30.7 ps before it), so the partition is not closed on it (`runs/33_level_fall_rule.rst`). The last finished layouts are of the RTL at commit
`34e015b`: the partition at commit `c3dfcfc` (`SIGNOFF PASS pimc_branch: 28 passed`, no clock
pin over 75 ps, `runs/32_clock_slew.rst`), and the top at commit `6785347` on the partition of
commit `74b292f` (`SIGNOFF PASS pimc_top: 29 passed`), whose flat figures miss the skew across
the hierarchy, flat hold at FF and the clock-tree slew (Known issues, `signoff/pending`). The
layout figures below are of those layouts, as each row says. The top's trunk change of commit
`aac44f5` (one buffer per pair at each half's middle, the trunk's upper levels in rows of their
own, double width and spacing) has been tried up to global routing only.**

The correlator adds its products to 32-bit R and p words with shifts of `3 + E` and `4 + E`,
rounded half up, where the block exponent `E` (-3 to 8) follows from the largest word of the
block before. A block is not solved, and counts in `DISCARD_COUNT`, when a sum saturated or
when its exponent lies more than four above what its own level needs, counted without the
clamp at `E = -3` (`E > -3` and no word reaching bit 22), as for the first whole block after a
fall of the TX level. The specification's Blocks and Operating range give the rule and the
measured range: from -40 dBFS, where the PIM is above the RX noise, to full scale, with 32.6 to
50.6 dB of suppression at -5 to 0 dBFS in the bench (35.0 to 53.4 dB with two MAC cells), 4.1
to 34.5 dB in every 512-sample window after a fall from there to -21 dBFS, and 2.1 to 31.5 dB
(1.3 to 39.5 dB with two MAC cells) after the falls of the `lowfall` run from -8.5 to -4.5 dBFS
to -30 to -27 dBFS (`runs/29_correlator_block_exponent.rst`,
`runs/30_level_fall_and_cg_paths.rst`, `runs/33_level_fall_rule.rst`, review rows C-12 to
C-14). Where the RX clips before a fall (PIM coefficients up to full scale at -9 dBFS and
higher), the model's fall sweep reads the cancelled power up to 3.9 dB over the RX power after
the fall (Known issues). The RTL change of commit `6ebaff9` also shortens two CG engine paths
for the partition's setup (`load_saturate18` and `step_subtract`, each proved in
`tests/formal/`).

The same layout carries two changes of the tree stage for the flat clock slew: in the
partition, the SRAM clock buffers hang on a feed buffer of their own and long tree nets are
shortened (`flow/common/cts_finish.tcl`); in the top, the group delay chains start at their
feed net's driver, long clock nets get repeaters and clock nets are routed on M5 to M7
(`flow/top/clock_trim.tcl`, `flow/top/route.mk`).

- Partition: laid out from synthesis on the RTL at `34e015b` (`make views-branch`,
  `build/branch`). The clock ECO left -2.53 ps of setup at SS; the Vt ECO after it
  (`flow/common/vt_eco.tcl`, `make vt-eco-branch`) swaps nine cells of the worst paths to SLVT
  of the same outline and pins, with no wire changed. `SIGNOFF PASS pimc_branch: 28 passed`
  at commit `74b292f`: setup +2.4 ps at SS, hold +1.7 ps at FF, 62,447 cells at synthesis,
  IR, DRC, LVS, clocks, gatesim, bench, coverage and mutants passing (`runs/signoff.csv`,
  `runs/31_partition_vt_eco_and_top.rst`). The scan shift simulation passes on its netlist
  (4 chains, 1,024 bits).
- Top: laid out on those views (`make top-final`, `build/top`, commit `6785347`): routing and
  the hold ECO's route end with 0 violations. `SIGNOFF PASS pimc_top: 29 passed`: setup
  +12.5 ps at SS, hold +0.4 ps at FF, port skew 37.4 ps at SS, IR 1.12%, DRC, LVS, gatesim,
  bench, coverage and mutants passing (`runs/signoff.csv`). The scan shift simulation passes on
  it with its partitions (36 chains, 13,497 bits), and so does the four-state reset check
  (1,424 half-cycle checks).
- Flat, on that pair (`make flat-timing`, `make clock-report`, `make clock-slew`): setup and
  hold pass in func and shift at SS; hold at FF misses on eight cancel outputs in func (-8.5 ps,
  TNS -21.5 ps) and in shift (-8.3 ps, TNS -19.7 ps), which count their budgets from a partition flop clocked 35 ps after the top
  register that the top alone counts from. Every clock pin is within its insertion limit
  (576.3 ps at most at SS), and each partition's skew is 60.3 ps, but the skew across the
  hierarchy is 115.1 ps at SS and 116.0 ps at FF. 18 clock pins are over the 75 ps slew limit
  at SS (125 on the previous layout). The idle power ratio passes (10.6%, an estimate).
- A trial of the hold ECO with 40 ps of margin at the stream outputs (scratch variant `hold40`
  of `build/top`, the recipe that make gives for that setting, same threads) reads flat func
  hold at FF +0.2 ps, but its sign-off's slack check failed: hold -0.04 ps in shift at FF from
  `branch_enable_register[0]` to `u_register_bus.enable_next[16]`, which the signed-off build
  meets. The sign-off was stopped there, and the flow keeps 20 ps.

Every figure below names its run. Unless marked, partition figures are from the sign-off of the
Vt ECO of `build/branch` at commit `74b292f` and top and flat figures from the hold ECO of
`build/top` at commit `6785347`, both of the RTL at commit `34e015b`. Bench and model figures
are of the RTL at commit `9fc23f9` where the row names it, else of the RTL at commit
`34e015b`. Rows marked "previous layout" are of the RTL at commit
`2ec0c2e` (`build/branch_s15`, `build/top_s15`, `runs/top_16_clock_balance_repaired_rtl.rst`)
and have no figure on the new layout yet.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| RX latency, pin to pin | at most 30 core cycles | 22 cycles | bench, every run with samples |
| sustained throughput, slowest branch | at least 61.44 MS/s | 62.51 MS/s | bench `workload` |
| PIM suppression over the operating range | cancelled power below RX power | 4.3 to 28.0 dB in the third block at -19 to -7 dBFS, bounded by the RX noise; 32.6 to 50.6 dB over blocks 5 and 6 at -5 to 0 dBFS (35.0 to 53.4 dB with two MAC cells); 4.1 to 34.5 dB in every 512-sample window after a fall to -21 dBFS, and 2.1 to 31.5 dB (1.3 to 39.5 dB with two MAC cells) after falls from -8.5 to -4.5 dBFS to -30 to -27 dBFS; open where the RX clips before a fall: up to 3.9 dB the other way in the model's fall sweep (Known issues) | bench `workload` at commit `d37edc6`; `highlevel`, `highlevel_cells2`, `lowfall`, `lowfall_cells2` and `model/fall_sweep.py` at commit `9fc23f9`, runs/33_level_fall_rule.rst |
| partition cells | estimate 27,000; planned 54,000 | 62,447 at synthesis (sign-off) | runs/31_partition_vt_eco_and_top.rst |
| partition utilization | 54% at start | 54.30% at start (standard cells over the core that the SRAMs and their halos leave) | `flow/check_floorplan.py` and `flow/report/utilization.py` on build/branch, runs/31_partition_vt_eco_and_top.rst |
| partition setup WNS, SS func | 0 | +2.4 ps (sign-off, extracted); +247.2 ps at TT, +343.1 ps at FF | runs/31_partition_vt_eco_and_top.rst, runs/signoff.csv |
| partition hold WNS, FF | 0 | +1.7 ps (sign-off, extracted, func and shift; +14.3 ps at SS) | runs/31_partition_vt_eco_and_top.rst |
| partition DRC and LVS | clean | routing, DRC and LVS checks pass (sign-off) | runs/31_partition_vt_eco_and_top.rst |
| partition IR drop | 0.4% per rail | 0.366% on VSS, 0.353% on VDD (sign-off) | runs/31_partition_vt_eco_and_top.rst |
| top setup and hold | 0 | setup +12.5 ps at SS; hold +7.9 ps (func SS), +0.4 ps (func and shift FF), every mode and corner met (sign-off, extracted); flat with the partitions: func and shift at SS pass, hold at FF FAIL at -8.5 ps (func) and -8.3 ps (shift) on eight cancel outputs; +0.2 ps at FF on a trial with 40 ps of output hold margin, whose sign-off missed hold by 0.04 ps on another path | runs/31_partition_vt_eco_and_top.rst, `make flat-timing` |
| top DRC and LVS | clean | DRC, LVS and routing pass (sign-off); the hold ECO's detailed route ends with 0 violations | runs/31_partition_vt_eco_and_top.rst |
| top port skew | 47.1 ps | 37.4 ps at SS, 30.2 ps at TT, 27.8 ps at FF (clk_core, sign-off; earliest `cancel_valid[0]`) | runs/31_partition_vt_eco_and_top.rst |
| channels between partitions | at most 12 um | 7.992 um | `make figures` on build/top (hold ECO, commit `6785347`) |
| insertion delay | at most 595 ps, 714 ps through the divider | flat: at most 576.3 ps at SS to any flop or SRAM clock pin (`u_branch5`); clk_axi registers at most 571.9 ps and the forwarded clock at `s_axi_aclk` 577.2 ps, against 714 ps | `make clock-report` on build/top (hold ECO, commit `6785347`), runs/31_partition_vt_eco_and_top.rst |
| skew | 80 ps in a partition, 100 ps across | partition 60.3 ps flat at SS and FF; FAIL across the hierarchy: 115.1 ps at SS, 116.0 ps at FF (north strip 461.2 ps, partitions up to 576.3 ps at SS) | `make clock-report` on build/top (hold ECO, commit `6785347`), runs/31_partition_vt_eco_and_top.rst |
| clock-tree slew | 75 ps (the constraints' clock-path limit) | partition alone, on the layout of commit `c3dfcfc`: 0 pins over in func and shift at SS, TT and FF (at most 65.8 ps at SS, 61.9 ps at TT, 60.9 ps at FF, `clkbuf_leaf_12_clock_pin_buffered/A`); top, on its last layout (commit `6785347`, on the partition of `74b292f`): FAIL, 18 pins over at SS, 2 at TT, 1 at FF flat, worst 105.8 ps at `clock_trunk_repeat1/A` | partition: runs/32_clock_slew.rst; top: `make clock-slew` on build/top (hold ECO, commit `6785347`) |
| hold buffers | under 10% of cell area | partition 2.22%; top 6.88%; chip 2.37% | `make figures` on build/branch (Vt ECO) and build/top (hold ECO, commit `6785347`) |
| idle standard-cell power | at most 18% of full load | 10.6% (28.139 of 264.456 mW at SS, 0.63 V, 100 C, SRAM macros left out), an estimate | `make power-ratio` on build/top (hold ECO, commit `6785347`) |
| static IR drop | 2.5% per rail (0.4% partition, 2.1% top) | partition 0.366% (VSS) and 0.353% (VDD); top 1.12% on VDD and 1.04% on VSS (sign-off) | runs/31_partition_vt_eco_and_top.rst |
| SLVT share | at most 35% at every level | partition 23.5%; top 12.3%; chip 23.1% | `make figures` on build/branch (Vt ECO) and build/top (hold ECO, commit `6785347`) |
| coverage | 90% of lines and branches | top 99.10% and 98.17%, partition 99.04% and 97.90% | sign-off at commits `74b292f` (partition) and `6785347` (top) |

## What is closed and what is open

Closed:
- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`), which covers every finding of the plan's reviews; the
  findings of the review of the first full pass (C-01 to C-08) and the six repairs of the RTL
  (C-09 to C-14) each have a row with their status.
- The bit-exact reference model (`model/`) and its generated vectors (`tests/cases/`).
- The RTL of both levels at full size, frozen at commit `7bd5bed` with the outline
  (partition 64.152 x 255.69 um, die 580.77 x 281.07 um, within the limits' outline goals),
  with one change after the freeze in the partition for setup (commit `b1b1351`, recorded in
  the specification with its bench, coverage and mutant results), the repairs of commit
  `2ec0c2e` (`runs/28_rtl_repairs.rst`), the block exponent of commits `4440559` and
  `fbaa9ec` (`runs/29_correlator_block_exponent.rst`), and the unsound blocks and CG engine
  paths of commit `6ebaff9` (`runs/30_level_fall_and_cg_paths.rst`), and the unsound-block
  rule of commit `9fc23f9` (`runs/33_level_fall_rule.rst`). Coverage, mutants and the two
  proofs in `tests/formal/` are part of CI.
- The solver's solve-time figures, measured by its unit test (`make solver-test`, part of CI,
  `runs/26_solve_time.rst`), which passes on the RTL at `34e015b` at both MAC_CELLS values (8 of
  8 seeds each).
- The top-level testbench (`tb/`): sixteen runs, bit-exact against the model, among them
  `highlevel` at -5 to 0 dBFS with a fall to -21 dBFS, `lowfall` with falls from -8.5 to
  -4.5 dBFS to -30 to -27 dBFS at several places in a block, and `highlevel_cells2` and
  `lowfall_cells2` on a build with two MAC cells. Sign-off's bench takes twelve of them (it
  judges at most twelve), and CI runs the other four. On the RTL at `9fc23f9`, sign-off's
  function groups (`--only lock,design,bench,coverage,mutants`, in `build/signoff/s21_branch_func`
  and `s21_top_func`) pass at both levels: coverage 99.04% of lines and 97.90% of branches in
  the partition, 99.10% and 98.17% at the top; mutants caught 29 of 30 and 16 of 20 in the
  partition, 26 of 30 and 18 of 20 at the top, the same figures as on `d37edc6`. The four runs
  outside sign-off's list passed on `9fc23f9` in `tb/run.sh` runs of their own.
- Scan chains stitched by location and clock group at both levels
  (`flow/common/scan_stitch.tcl`); on the layout of the RTL at `34e015b` the scan shift
  simulation passes on the partition's netlist (4 chains, 1,024 bits, `make scan-sim-branch`)
  and on the top with its partitions (36 chains, 13,497 bits, `make scan-sim`), and the
  four-state reset check passes on the same pair (`make xcheck`, 1,424 half-cycle checks).
- The partition (`pimc_branch`) on the RTL of commit `34e015b`: `SIGNOFF PASS` with 28 checks
  passed on the Vt ECO of `build/branch` at commit `74b292f`
  (`runs/31_partition_vt_eco_and_top.rst`).
- The partition (`pimc_branch`) on the RTL of commit `34e015b`, laid out again at commit
  `c3dfcfc` with the clock-slew changes: `SIGNOFF PASS` with 28 checks passed on the Vt ECO of
  `build/branch`, and no clock pin over 75 ps in either mode at any corner
  (`runs/32_clock_slew.rst`). Its views are written; no top is built on them yet.
- The top (`pimc_top`) on the RTL of commit `34e015b`: `SIGNOFF PASS` with 29 checks passed on
  the hold ECO of `build/top` at commit `6785347` (`runs/31_partition_vt_eco_and_top.rst`).
- The floorplan check in CI measures the starting utilization as the specification counts it
  (standard cells over the core that the SRAMs and their halos leave, 54.30%); it had compared
  its window with the figure that counts the SRAMs as cells (57.1%), on which CI failed at
  `55b7ea1`.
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
  figures and a manifest. It ran on the signed-off pair of the previous layout (RTL at
  `2ec0c2e`): 30 files, the GDS read-back's 14 checks passing. It has not been written on the
  new layout.
- `make ci`, mutants included, passes through `.ci/run` on a fresh clone of commit `ee13942`
  with an empty home folder: 11 passed, 0 failed, in about 3,960 s, niced beside the
  partition's detailed routing on 12 threads (about 1,760 s on `756ae03` beside a sign-off).
  Its bench job ran `highlevel_cells2`, `lowfall`, `lowfall_cells2` and `idle` with seed 2, all
  passing. Sign-off's lock check reads N/A there, since a clone has no lock beside it.

## Known issues

These miss the kit's rules, the project's own limits or the specification's aims although the
sign-off command passes the level. The clock-slew items carry the sign-off names
(level:check:item); the misses of the project's own flat scripts also stand in
`signoff/pending` with their figures.

- `pimc_top:electrical:slew/func/SS`, `slew/func/TT`, `slew/func/FF`, `slew/shift/SS`,
  `slew/shift/TT` and `slew/shift/FF`: open. On the last finished top (hold ECO of commit
  `6785347`) `clock_trunk_repeat1/A` reads 105.8 ps at SS (103.6 at TT, 103.9 at FF) and
  `clock_trunk_repeat0/A` 79.1 ps at SS (75.7 at TT), against 75 ps. The trunk of commit
  `aac44f5` gives each repeater a root of its own and each pair a buffer of its own at its
  half's middle, puts the trunk's upper levels 20 to 32 rows below the gates, and routes its
  nets at double width and spacing. On a trial tree stage and global route of the top on the
  early views of the partition of commit `c3dfcfc` (scratch build, estimated parasitics at SS),
  every trunk pin reads 44.1 ps or less (`runs/33_level_fall_rule.rst`). The top has not been
  routed, extracted or signed off with it.
- `pimc_branch:electrical:slew/func/SS` and `slew/shift/SS`: closed on the partition of commit
  `c3dfcfc` (RTL of `34e015b`), which gives `SIGNOFF PASS` (28 passed), by the partition alone
  (0 clock pins over 75 ps, 65.8 ps at most at SS, scratch timing of the routed and extracted
  database in each mode and corner); the signed-off partition of commit `74b292f` read 76.5 and
  75.8 ps at `clkbuf_leaf_13` and `_14_clock_pin_buffered/A`. The partition of the RTL at
  `9fc23f9` is built with the same flow and has not been measured yet; flat with a top on it
  has not been run.
- Skew across the hierarchy (`make clock-report`, `signoff/pending` row `flat_skew`): 115.1 ps
  at SS and 116.0 ps at FF against 100 ps on the last finished pair. The north strip's
  registers (`u_cancel_stations` and the `cancel_*` registers) are the earliest, from 461.2 ps
  at SS, and the partitions' the latest, to 576.3 ps; the partitions' own spread grew from 49.1
  to 60.3 ps with their clock ECO, whose plan spreads the groups over up to 60 ps. Proposed and
  not tried: a slower threshold voltage mix on the north strip's tree in the top's hold ECO
  (its clock pass), or a narrower spread in the partition's clock ECO, judged on the new pair
  (`runs/31_partition_vt_eco_and_top.rst`).
- Flat hold at FF on eight cancel outputs (`make flat-timing`, `signoff/pending` row
  `flat_hold`): -8.5 ps in func and -8.3 ps in shift on the last finished pair. 40 ps of margin
  at the stream outputs closed it in a trial (+0.2 ps) but left one shift path at -0.04 ps in
  sign-off; moving the north strip's clock later, as for the skew above, takes the cancel
  registers later too. The hand-off set has not been written again on the new layout.
- Falls of the TX level with the RX clipped before the fall: with PIM coefficients up to full
  scale the RX clips above about -10 dBFS (0.3% of its samples at -9.5 dBFS, 41% at -4 dBFS),
  the coefficients solved before the fall describe the clipped RX, and in the model's fall
  sweep the cancelled power exceeds the RX power by up to 3.9 dB over 512 samples (3.6 dB with
  two MAC cells) after falls from -9 to -4 dBFS to -22 to -40 dBFS, the PIM above the RX noise.
  The rule of C-14 does not change that case: a scratch run of the model before it reads the
  same worst windows after falls from -5 and -4 dBFS. Not mended
  (`runs/33_level_fall_rule.rst`).
- Partition clock tree (C-01): the partition's own tree takes more than the 240 ps share of the
  plan; flat, every clock pin is within its insertion limit (576.3 ps at most at SS against
  595 ps).
- Mutants that survive within the bars on the RTL at `9fc23f9`, as at `d37edc6`: 6 of 50 at
  the top and 5 of 50 in the partition. Nine are the survivors that `runs/28_rtl_repairs.rst` argues, drawn again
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
| `make eco-branch`, `make vt-eco-branch` | the ECOs on the routed partition: clock groups, setup by sizing and hold, then swaps of the last setup paths to a faster threshold voltage with no wire changed, finished and streamed as flow variant `eco`, the partition's final database; `BRANCH_FINAL=base` and `-D branch_results=build/branch/results/asap7/pimc_branch/base` take the routed base instead |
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
