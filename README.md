# Hodder-PIMC

Hodder-PIMC cancels passive intermodulation in the eight receive branches of an 8T8R FDD
radio unit. Each branch builds a PIM estimate from its own and its cross-polarized
partner's TX stream with a 12-term complex FIR, subtracts it from its RX stream, and
solves the FIR's coefficients once per block by conjugate gradient on correlation
statistics held in SRAM. One hardened branch partition (`pimc_branch`, five 64x64 SRAMs)
is placed eight times under the top level (`pimc_top`), which holds the AXI4-Lite
registers, the shared divider, the stations and the root clock gates. The target is ASAP7
at 1.0625 GHz (941 ps).

![Routed top (runs/top_08_routed_top.rst): eight partitions in a row over the south strip](doc/images/pimc_top_routed.png)

**Status: not signed off.** Both levels have a routed database, a GDS and a full sign-off run.
The partition was rebuilt from synthesis (`runs/18_partition_rebuild.rst`): its synthesis now
keeps the RTL's register names, so sign-off's `rtl` check passes on its placed netlist; its
clock gates are sized up, its gated groups balanced after the final constraints are read and
its SRAM clock buffers stand over a ground strap. Routed clean and finished, its flow report
reads setup -80.7 ps (before: -87.2 ps) and hold +6.1 ps, and its tree is 32 ps earlier.
Its full sign-off run (`runs/18_partition_rebuild.rst`) ends SIGNOFF FAIL with 22 checks
passed: `rtl` and `ir` fail only on their pending rows, which nothing fails under any more
(the IR drop is now 0.366% against 0.4%), and those rows are removed; setup (-80.7 ps) is on
the pending list; data slew (7 pins at SS) and clock slew at TT (13 pins at 132 ps) are new
misses, now pending. Its flops spread 106.7 ps at SS (89.4 ps before), which misses the
80 ps target.

The top has not been rebuilt since `runs/top_08_routed_top.rst` (on the previous partition):
its full sign-off run ends SIGNOFF FAIL with 15 checks passed, on timing and clock balance
(setup -154.3 ps, hold -128.7 ps at FF, hold buffers 26% of its cell area, port skew, slew, IR
and 3 routing shorts). The cause of its late and spread tree is found
(`runs/top_09_north_spine.rst`): the tree builder tied channels together across the
partitions, where the top has no horizontal signal layer, and the router went round through
the strips. The top's flow now builds the north strip's tree on a spine and a chain of
repeaters, buffers `test_mode` and repairs the AXI clocks' hold with the fast corner alone. On
the rebuilt partition's views the top was synthesized, placed and taken through its tree stage
and global routing (`build/top_s7`): a first try overflowed where the AXI hold step had put 158
plain buffers; with the hold buffers HB*xp67 free in that step, global routing has no overflow,
setup reads -28.8 ps and hold is repaired in full with 376 buffers in 9 minutes (the previous
top: -52.7 ps, and -97.6 ps of hold left after 50 minutes). Its detailed route, GDS and sign-off
are the next step. The RTL is frozen at commit `7bd5bed` together with the
outline.

The partition's figures come from the flow of commit `1fe83b8` (build `build/branch_s7`, to
which `build/branch` now points), the top's from the flow of commit `cddf9a6` on the previous
partition. The bench, coverage and mutant figures come from the partition's sign-off run on the
frozen RTL, and the CI result from commit `9b69f1e`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| RX latency, pin to pin | at most 30 core cycles | 22 cycles | bench, every run with samples |
| sustained throughput, slowest branch | at least 61.44 MS/s | 62.51 MS/s | bench `workload` |
| partition cells | estimate 27,000; planned 54,000 | 60,894 at synthesis, 83,530 standard cells routed (flow report) | runs/18_partition_rebuild.rst |
| partition utilization | 54% at start | 52.7% at start, 69.0% routed (flow report) | runs/18_partition_rebuild.rst |
| partition setup WNS, SS func | 0 | -80.7 ps, 468 of 15,097 endpoints (sign-off, extracted) | runs/18_partition_rebuild.rst |
| partition hold WNS, FF | 0 | +5.7 ps (sign-off, extracted, func) | runs/18_partition_rebuild.rst |
| partition DRC and LVS | clean | routing, DRC and LVS checks pass | runs/18_partition_rebuild.rst |
| partition IR drop | 0.4% per rail | 0.366% (2.57 mV, sign-off, worst rail; VSS 0.599% before) | runs/18_partition_rebuild.rst |
| top setup and hold | 0 | sign-off on the routed top: setup -154.3 ps (SS, 153 endpoints), hold -128.7 ps (func FF, 225 endpoints), -200.0 ps in shift | runs/top_08_routed_top.rst |
| top port skew | 47.1 ps | 63.9 ps at SS on the routed top (4 of 792 port registers over; sign-off) | runs/top_08_routed_top.rst |
| channels between partitions | at most 12 um | 7.992 um | doc/integration.rst |
| insertion delay | at most 595 ps, 714 ps through the divider | routed top, flat at SS: partitions' flops 597-626 ps mean by partition (up to 701 ps for the top's flops), `clk_axi` registers 579-614 ps, `s_axi_aclk` 610.5 ps; partition's own tree 330.1 ps in the rebuilt partition's routed view (358 ps before) against its 240 ps share | runs/top_08_routed_top.rst |
| skew | 80 ps in a partition, 100 ps across | rebuilt partition 106.7 ps (sign-off's figure at SS; 89.4 ps before; sign-off has no partition skew bar); routed top's clock groups 584-709 ps at SS (124 ps, nominal group means), the top's flops 640.4 ps mean and 701.4 ps at most against the partitions' 613.4 ps, whose means lie 29 ps apart (flat) | runs/top_08_routed_top.rst |
| hold buffers | under 10% of cell area | rebuilt partition 9.46%; top 26.05% and chip 9.45% on the previous partition (routed databases) | runs/18_partition_rebuild.rst, runs/top_08_routed_top.rst |
| idle standard-cell power | at most 18% of full load | 7.8% (24.2 of 309.8 mW at SS), an estimate on the routed databases | runs/top_08_routed_top.rst |
| static IR drop | 2.5% per rail (0.4% partition, 2.1% top) | partition VSS 0.599%, top VSS 2.54% at a clock buffer in a channel (sign-off) | runs/17_partition_signoff.rst, runs/top_08_routed_top.rst |
| SLVT share | at most 35% at every level | rebuilt partition 18.7%; top 7.4% and chip 17.1% on the previous partition (routed databases) | runs/18_partition_rebuild.rst, runs/top_08_routed_top.rst |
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
  shift simulation passes on the rebuilt partition's final netlist (4 chains, 1,024 bits) and
  on the routed top with the previous partition (36 chains, 13,281 bits).
- The partition rebuilt from synthesis (`runs/18_partition_rebuild.rst`): routed clean in
  eight passes, finished, streamed and its views written one corner a session. Its synthesis
  keeps the RTL's register names, and sign-off's `rtl` check passes on it. The previous build
  and its full sign-off run are in `runs/15_partition_srams_on_track.rst` and
  `runs/17_partition_signoff.rst`.
- The top on the routed partition's views: tree stage, global and detailed routing (3
  violations left after 24 passes), finish, GDS and a full sign-off run
  (`runs/top_08_routed_top.rst`). The copied clock mux, the early abstract and the unread and
  constant AXI bits no longer fail: nine pending rows of the old top were removed.
- `make ci` passes on a fresh clone with an empty home folder: 6 passed, 0 failed, 15 min 10 s
  on commit `9b69f1e` (24 min 2 s on `2cf8434` beside a 12-thread routing run).

Open:
- Top clock balance on routed wires. Routed, the top's own tree is 27 ps (flat clock report)
  to 35 ps (nominal group measure) later than the partitions' flops at SS and 53 ps at FF,
  and its groups spread over 124 ps at SS: setup fails in the divider (-154.3 ps) and hold
  from the partitions into the top. The cause is found (`runs/top_09_north_spine.rst`): the
  tree builder's H-tree tied branches in different channels together across partitions, where
  the top has no horizontal signal layer, and the router took those wires round through the
  strips, 4.5 times their length. The flow now puts the north strip's clock pins on a spine up
  the middle channel and a chain of repeaters along the strip; in a trial to global routing the
  global-route estimate of the top's flops then came within 26 ps of the placement estimate,
  against 210 ps before. The top has not been rebuilt with it: no detailed route, extraction or
  sign-off of the new tree exists. The clock ECO of the last build (`make eco-top`) was stopped
  in its detailed route and has no result.
- Top hold: -128.7 ps at FF on 720 endpoints (flat), worst on paths from `clk_axi` registers
  into `clk_core` scan inputs, which the flow's SDC leaves to sign-off. The flow now repairs
  those paths after the tree stage in a session with the fast corner alone
  (`flow/top/axi_hold.tcl`; -100.8 ps to -5.4 ps in a trial); not yet in a build.
- Top hold buffers are 26.05% of the top's cell area (limit 10%; the chip is at 9.45%): the
  tree stage repaired hold against a tree that routing then moved.
- Top electrical: 173 pins over the 320 ps slew limit at SS (the `test_mode` net into the AXI
  clock mux at 839 ps, which the flow's SDC holds by case analysis, now buffered before global
  routing, 302 ps at worst in a trial, not yet in a build; data nets loaded more by
  detailed routing; three tree nets), one clock pin at 73.7 ps against 60 ps at TT, port skew
  63.9 ps against 47.1 ps, output hold in shift on the forwarded `s_axi_aclk` (-209.8 ps: in shift
  the scan clock leaves through the mux's test tap 210 ps before the top's mean flop edge), and a VSS drop of 2.54% against 2.1% at a tree buffer in the channel between
  partitions 3 and 4.
- Top routing: 3 M3 shorts to the rails in the south strip under partition 6 (routing, lvs);
  the DRC check passes (its deck ran on 343 of the die's 1,711 windows).
- Partition setup -80.7 ps on 468 endpoints (the MAC array's read register into the
  adaptation's sums): the rebuilt tree is 32 ps earlier and balanced to 75 ps at the tree
  stage, but routed its flops spread 95 ps again; a swap-only repair on the previous build
  moved the worst slack only 5 ps. Its skew is 106.7 ps against the 80 ps target (89.4 ps
  before). Data slew (7 pins at SS) and clock slew at TT (13 pins on one leaf net) are new
  misses of the rebuild.
- Insertion delay: the partitions' flops sit at 597 to 626 ps at SS (flat, previous build),
  against 595 ps; the rebuilt partition's own tree is 330 ps against its 240 ps share. Its
  global routing takes the clock nets on M4 to M6, since with M5 and M6 alone it did not
  converge; the floorplan settings still name M5.
- The project's own figures on the new top: flat timing, the clock report and the utilization,
  hold-buffer and threshold-voltage figures ran (`runs/top_08_routed_top.rst`); the four-state check and the power ratio pass on it (idle 7.8% of full load, an estimate),
  the clock-path slew fails (769 pins over 75 ps at SS, worst 444 ps on the top's long tree
  nets), the hand-off set was rebuilt, and the top's scan shift simulation passes (36 chains,
  13,281 bits, 0 mismatches).
- Four mutants survive at the top and are argued in runs/05_mutants.rst.
- The solver's solve-time figures in the specification predate its last pipeline stages.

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
| `make eco-top` | the clock ECO on the routed top, finished and streamed as flow variant `eco` (`signoff run signoff/pimc_top.toml -D top_results=build/top/results/asap7/pimc_top/eco` judges it) |
| `make handoff` | the hand-off set in `build/handoff`: top and flat GDS, the partition's GDS, LEF and Liberty, netlists, SPEF and SDC |
| `make picture-branch-routed`, `make picture-top-routed` | the layout pictures in `doc/images` |
| `make signoff` | both levels from their sources, the sign-off command and the project's own figures |
| `signoff run signoff/pimc_branch.toml` | sign-off of a level (`--only` for some checks) |

The test command is `make ci`. It runs the model tests, the partition's synthesis, floorplan
and a global placement without its timing and routability passes (in `build/ci_branch`) with
its constraint, placement and floorplan checks, `signoff run --early` on both levels, and
`signoff run --only lock,design,bench,coverage` on both levels. The mutants run in
`make signoff`.

Every stage of the flow is keyed on the content of its inputs, so a fresh checkout with an
old `build/` folder rebuilds what changed. `build/` should be a link to a folder outside
the checkout.
