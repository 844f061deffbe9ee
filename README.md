# Bocaccio-DGE

Bocaccio-DGE is the packet digest engine of our switch ASIC, one instance per packet pipeline.
Four match-action stages send digests (a 2-bit type and a 256-bit field window) over valid/ready
links. The block merges them at one digest per core cycle, packs each into a 32-byte record with a
per-type byte crossbar, drops duplicates with a hashed filter (CRC-32C index, CRC-40/GSM signature,
per-type time window), polices each type and the aggregate to the DMA link's 51.2 Gb/s, and batches
the surviving records to the host DMA engine over a 64-bit link. It is implemented in ASAP7 at
1,062.5 MHz as one flat level with four filter banks and four type buffers
(`fakeregfile_128x64`), in two revisions: the base (`dge`) and a trimmed outline (`dge_trim`)
that leaves a strip along the east edge to the DMA engine.

| base revision (`dge`) | trimmed revision (`dge_trim`) |
|---|---|
| ![Base layout](runs/release-1.2/layout.png) | ![Trimmed layout](runs/release-1.2/layout_trim.png) |
| ![Base units](runs/release-1.2/units.png) | ![Trimmed units](runs/release-1.2/units_trim.png) |

The repository holds the RTL (`rtl/`), the testbench (`tb/`, and `tests/counter/` for the long
counter run), the Python reference model and the Murphi models (`model/`), constraints by mode
(`constraints/`), the Tcl flow (`flow/`, driven by the `Makefile`), the sign-off configurations
(`signoff/`), the specification and integration notes (`doc/`), the project's own checks
(`scripts/`, `tests/`) and the run records (`runs/`).

## Status

Release 1.2 is commit b1f338a, built in run release-1.2 (run record release-1.2): one
uninterrupted `make signoff THREADS=7 RECORD=--record` in a clean clone of that commit with an
empty build folder and `signoff/pending` committed empty, on the RTL frozen at commit a446cdd with the bank-count define of cf4cdeb. It built
both revisions from the RTL to the GDS, ECOs included, signed each off, ran the own checks,
built and checked the views of each, and compared the pins. The commits after b1f338a change
only records and documents.

- **Base (`dge`): SIGNOFF PASS**, 29 checks passed, at every corner and mode. The own checks
  `check_floorplan` (49 of 49 items), `clock_report` (21 of 21), `xcheck` and `scan-shift` pass,
  and the views pass their 27 checks. The base is the same layout as release 1.1's.
- **Trimmed (`dge_trim`): SIGNOFF PASS**, 30 checks passed, frozen netlist and equivalence among
  them. `check_floorplan` (51 of 51), `clock_report` (21 of 21: the write clocks arrive 17.8 to
  20.4 ps ahead of the register mean at SS), `xcheck` and `scan-shift` pass.
- The pin comparison passes (1,229 pins: 1,160 fixed pins unchanged, 69 DMA pins in order on the
  new edge, shift 0.000 um), the views of both revisions pass their 27 checks, and `make
  signoff` ended with status 0.
- `signoff run --release` on the same build gave SIGNOFF PASS for both revisions (30 passed for
  the base and 31 for the trimmed revision, the record check included).

| target | specification | base, run release-1.2 (sign-off) |
|---|---|---|
| clk_core setup, func, SS 0.63 V 100 C, 5% OCV, 3% uncertainty | 941 ps | +4.7 ps; TT +178.5 ps, FF +264.6 ps; shift mode +22.2 ps at SS |
| hold, func and shift | 0 at every corner | FF +5.0 ps, TT +13.0 ps, SS +18.9 ps (the same in shift mode) |
| clock slew (TT) | at most 60 ps | 40.7 ps |
| data slew, capacitance | Liberty's limits | met (13 of 13 items) |
| port registers, macro clocks | within 30 ps of the mean; macros early and gated | sign-off's port skew: clk_core 17.0 ps, dma_clk 10.4 ps at SS; `clock_report` 21 of 21 items (write clocks 13.5 to 14.2 ps ahead of the mean) |
| clock insertion | not specified | clk_core 369.0 ps mean at SS (sign-off, `BUFx2_ASAP7_75t_L` at the pin) |
| throughput | one digest per core cycle | 1,000 digests per 1,000 cycles (bench, test=workload) |
| instances | about 48,000 | 55,097 with taps and macros, 46,063 without buffers (1,999 hold buffers, 1,093 input delay cells, 3,302 repair, 1,858 tree, 782 balancing) |
| outline and die area | 2:1 L, notch 30% x 40%, bounding box at most 20,613 um2 | 203.04 x 101.52 um (20,612.6 um2), notch 60.91 x 40.50 um |
| utilization | 50% at the start | 50.0% at the floorplan; 59.1% of the 15,245 um2 free core in `check_floorplan` (limit 60%) |
| static IR drop | 3% per rail | VDD 0.94%, VSS 0.96% (6.71 mV) |
| power | not specified | 39.14 mW in the workload at TT, 20.93 mW of it the macros (an estimate) |
| DRC, LVS | clean | DRC 0 (the kit's deck, 258 rules), LVS 7 of 7, router 0 |
| pin edges, macro row, chains, layers | as specified | `check_floorplan` 49 of 49 items; scan shift passes on all ten chains |

Timing is sign-off's, on its own extraction of the routed layout. Figures that touch the macros
rest on their typical-only view and are estimates. The filter has four banks (512 entries) and
the block eight macros, not the planned eight banks and twelve macros: trial synthesis showed
that four banks come nearest the planned instance count (run record trial-synthesis). The
eight-bank derivative below is the planned configuration.

### Trimmed revision

| target | specification | trimmed, run release-1.2 (sign-off) |
|---|---|---|
| outline | a tenth of the free area taken along the east edge below the notch, 55.6% at the start | strip of 25.92 um (10.01%), die 177.12 x 101.52 um (17,981.2 um2), notch 34.99 x 40.50 um |
| netlist | the base's scanned netlist, frozen | placed and routed from it; frozen (0 changes in logic and ports) and equivalence (11,219 registers, 115 outputs) pass |
| setup at SS, hold | 941 ps, 0 | +2.8 ps (TT +211.0, FF +287.2; shift +48.4 ps); hold FF +0.9, TT +10.7, SS +19.1 ps |
| slew, capacitance | Liberty's limits | met |
| routing | clean | 0 router violations, 410,766 um of wire; 31.79% of the tracks at global route |
| DRC, LVS | clean | DRC 0 (258 rules), LVS 7 of 7 |
| clocks, IR drop, power | as the base | clock slew 54.3 ps at TT, port skew 18.1 ps (clk_core) and 11.3 ps (dma_clk) at SS, clk_core mean 347.3 ps; VDD 1.03%, VSS 1.12% (7.81 mV); 38.35 mW |
| instances | about 48,000 | 54,276 with taps and macros, 46,169 without buffers (1,337 hold buffers, 1,132 input delay cells, 3,184 repair, 1,718 tree, 736 balancing) |
| pins | north and west unchanged, DMA pins in order and pitch on the new edge | `scripts/pin_compare.py` passes |
| utilization | 55.6% at the start | 64.5% of the 13,720 um2 free core in `check_floorplan` (limit 66.7%) |
| macro clocks (own rule) | no later than the register mean | met: write clocks 17.8 to 20.4 ps ahead of the mean at SS (20.6 to 22.8 ps at FF) |

### RTL freeze

The RTL is frozen at commit a446cdd. Since then only commit cf4cdeb has touched it, adding the
bank-count define to `rtl/dge.sv` for the eight-bank derivative; its default of 4 leaves the
released netlist byte-equal. An RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Eight-bank derivative

`dge_8bank` is the planned configuration of the filter: eight banks (1,024 entries) and twelve
macros, with the function, clocks, modes, ports, pin order and throughput of `dge`. Its
design file `design_8bank.json` sets the define `DGE_FILTER_BANKS` to 8, and the two released
revisions keep 4; the base's netlist synthesized with the define in place is byte-equal to the
released one. `make REVISION=8bank <stage>` builds it in `build/dge_8bank`, and
`make signoff-8bank` builds it to the GDS and runs `signoff run signoff/dge_8bank.toml` with
the own checks and the views. `make signoff` leaves it out. Its outline, macro row and loop
budget are derived in the specification (section Eight-bank level), and review rows E1 to E9
cover them.

The first full pass is run 8bank-full (run record 8bank-full): `make signoff-8bank THREADS=8`
on commit 5e42a93 to the GDS, then `signoff run` on its final database however dirty, the own
checks and the views. Its sign-off run ended SIGNOFF FAIL with 29 checks passed and one failed,
`record`, since `runs/signoff.csv` had no row for the level yet. A second run on the same build
with `--record` wrote the level's 14 figures to `runs/signoff.csv` and gave **SIGNOFF PASS
dge_8bank: 29 passed** (record not applicable in the run that writes it). The level is not
released: the own checks below have misses, and `signoff run --release` was not run on it.

| target | specification | eight-bank level, run 8bank-full |
|---|---|---|
| outline | 2:1 L, notch 30% x 40%, 50% at the start | 219.24 x 109.62 um, bounding box 24,033.1 um2 (the die-area goal, 24,034 um2, joins the locked limits after this pass) |
| clk_core setup, func, SS | 941 ps | +10.8 ps (sign-off; `packer.p1_low[97]_reg`); TT +183.3 ps, FF +262.7 ps; shift mode +20.8 ps at SS |
| hold, func and shift | 0 at every corner | FF +5.0 ps, TT +12.8 ps, SS +15.1 ps |
| filter update loop | one cycle, eight banks | +97.4 ps at SS from bank 0's read data to the hit register, on the routed SPEF (`make REVISION=8bank loop-report`), against 160 ps of margin in the budget |
| clock slew (TT), port skew (SS) | at most 60 ps; within 30 ps | 41.8 ps; 18.1 ps |
| cells, instances | about 48,000 instances, twelve macros | 50,132 cells synthesized with 12 macros; 63,755 instances in the final database (52,430 without buffers: 2,164 hold buffers, 1,402 input delay cells, 3,511 repair, 2,177 tree, 2,071 balancing), 33% over the plan |
| utilization | 50% at the start | 49.99% at the floorplan; 60.2% of the 17,080 um2 free core in `check_floorplan`, over its limit of 60% |
| static IR drop, power | 3% per rail; not specified | 0.94% (6.58 mV); 49.10 mW in the workload at TT, 29.41 mW of it the macros (an estimate) |
| DRC, LVS, routing | clean | DRC 0, LVS 7 of 7, router 0 violations, 468,526 um of wire |
| function | the base's bench | bench 17 of 17, coverage 100%, mutants 29 of 30, control mutants 20 of 20 with the flush counter bench at full length, gate-level simulation 24 of 24, equivalence 6 of 6 |
| throughput | one digest per core cycle | 1,000 digests per 1,000 cycles |
| own checks | as the base | `xcheck` and `scan-shift` (ten chains) pass; `check_floorplan` fails 1 of 63 items (utilization) and `clock_report` 1 of 29 (below); the views pass their 27 checks |

Open on the derivative:

- `check_floorplan` utilization: 60.2% of the free core after routing, against the accepted 47
  to 60%. The 2,071 balancing buffers (2.6 times the base's) and 3,566 hold and input delay
  cells came in after placement.
- `clock_report` macro_early: type buffer 2's write clock arrives 1.4 ps after the clk_core
  register mean at SS (12.8 ps ahead at FF); the four write clocks lie from 1.2 ps ahead to 1.4
  ps after, where the base's are 13.5 to 14.2 ps ahead.
- The instance count is 33% over the plan's 48,000.
- The hash sits east of the bank row, not over the spine that the plan wants (review row E4);
  its paths into the filter have +565.5 ps at SS.
- There is no trimmed eight-bank revision (review row E1), and `signoff run --release` was not
  run on this level.

Signoff passes every check of the level, so these rows stand in `signoff/pending` under the
project's own keys `own-dge_8bank` (own checks) and `plan-dge_8bank` (the plan), which no
configuration of signoff judges.

## Release notes

### Release 1.2 (commit b1f338a) against release 1.1 (commit 8e39683)

- The trimmed revision meets the own write-clock rule. Its write clocks are aimed 35 ps ahead
  and arrive 17.8 to 20.4 ps ahead of the register mean at SS, where release 1.1 had them 3.5
  to 7.5 ps after it. Release 1.1's pending row is gone, and `signoff/pending` is empty.
- After its reroute, the ECO stage extracts the block and mends each endpoint that is still
  short by threshold-voltage swaps, which need no new wire. In the trimmed revision one swap (a
  hold buffer that the ECO had inserted) took setup from -0.7 ps to +2.8 ps at SS. The base
  needed none and is the same layout as in release 1.1 (run record release-1.1b).
- The trimmed revision's setup at SS is +2.8 ps (release 1.1: +4.3 ps) and its hold at FF is
  +0.9 ps (+2.2 ps). It has 54,276 instances (54,189), and its clock slew at TT is 54.3 ps
  (41.5 ps).
- `make signoff` builds and checks the hand-off views of both revisions. The integration notes
  give this run's views, clocks, power and IR for both revisions.
- Verification: the trimmed configuration runs the flush counter bench, so its control mutants
  are 20 of 20. The hash has a unit bench with a fault entry for the CRC-40 constant-slot
  mutant.
- The eight-bank derivative's files were added (define, design file, configuration, floorplan).
  The released revisions' netlists and floorplans are byte-equal to release 1.1's.

### Release 1.1 (commit 8e39683) against release 1.0 (commit d0b9356)

- The trimmed revision is signed off (SIGNOFF PASS; release 1.0: setup -34.5 ps on 65
  endpoints, slew 1.1 ps over on 2 pins). Its floorplan puts the type buffers at the east end
  of the macro row, next to the record queue and the DMA pins (run record trim-floorplan):
  setup at global route before the ECO is -10.2 ps (release 1.0: -249.8 ps), with 31.78% of the
  tracks (40.3%).
- `check_floorplan` passes on both revisions (59.1% and 64.4%; release 1.0: 63.5% and 69.8%,
  failing). Hold buffers and input delay cells fell from 8,772 to 3,092 in the base, and
  balancing buffers from 1,810 to 782: scan chains are stitched by clock gate first, each input
  has one or two delay cells in front of its port buffer, and the clock tree is built with
  insertion delay and the macros' clock gates hung on it afterwards (run record hold-buffers).
- The type buffers' write clocks are aimed from their launching registers; clock balancing
  splits groups of clock pins more than 30 um apart and aims `dma_clk` at its latest register.
- The ECO repairs slew a fifth below the limit, and hold repair keeps setup slack. The reroute
  moved setup by 8.5 ps in the base and 10.8 ps in the trimmed revision (release 1.0: 9 and
  47 ps).
- Base: setup +4.7 ps (+4.3), hold +5.0 ps (+1.6), clock slew 40.7 ps (48.6), 39.14 mW
  (39.94), 55,097 instances (61,627).
- New in the trimmed revision: the own clock check fails on the write clocks (above). New
  pictures of each unit's cells (`make unit-image`).

### Release 1.0

Release 1.0 is commit d0b9356 (flow of commit 2024751, run release). It signed off the base
only; the trimmed revision missed setup and slew, and `check_floorplan` failed utilization on
both (run record release).

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which judges every
result, and Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make finish` streams the GDS with the
flow's `util/def2stream.py` in KLayout and needs `$PYTHON_EXE`, a Python with the klayout
module. `make model` also needs the Debian package `rumur`. Only a SIGNOFF PASS from `signoff run signoff/dge.toml` counts as signed off.

## Use

The test command, which CI runs, is

    make ci

It runs three jobs side by side, each with 4 threads (`THREADS`). The first runs `signoff run
signoff/dge.toml --only lock,design,bench,coverage,mutants` with the flush counter bench
shortened to 64 drops, the four-state reset check and its fault run, and the hash bench
(`make hash-bench`). The second takes the base through global placement and runs the floorplan
and scan check (`scripts/check_floorplan.tcl`) with its fault run, and `signoff run --early` on
the placed database and on the trimmed revision's start netlist. The third runs lock, design and
bench for the eight-bank level, takes it through global placement and runs its floorplan check
and `signoff run --early`. On a clean clone with an empty HOME it passed in 944 s, on a machine
that was building the eight-bank level's clock tree at the same time (run 8bank-full).

Both revisions, their sign-off runs, views and the pin comparison are

    make signoff THREADS=7

which builds the base up to global placement, then both revisions side by side up to the GDS,
runs `signoff run`, the own checks and `make views` on each, and then `scripts/pin_compare.py`.
In run release-1.2, with 7 threads for each revision, the base took 2 h 59 min to the GDS and the
trimmed revision 3 h 2 min after the base's global placement. Detailed routing and the ECO,
which routes the block a second time, took 1 h 38 min and 1 h 48 min of them. The sign-off runs took
about 52 minutes, and the own checks and views about 20 minutes more. The whole run took
4 h 27 min, from 20:58 UTC on 2026-12-22. The thread count is part of the result: the router and the placer give other layouts
at other counts. `RECORD=--record` writes the figures to `runs/signoff.csv`.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `global`, `place` | synthesis, floorplan with power grid and scan swap, global placement with the scan stitch, placement repair |
| `make tree`, `cts` | clock tree; clock balancing, setup and hold repair in both modes |
| `make grt`, `route` | global route and repair; fillers and detailed route |
| `make eco` | repair on routed parasitics and a second detailed route on the kept guides |
| `make finish` | final database, DEF, netlist, SPEF and GDS (`build/dge/final.*`) |
| `make views` | hand-off views of one revision (`build/dge/views`, `build/dge_trim/views`) |
| `make level-signoff` | sign-off and own checks of one revision |
| `make check-floorplan`, `clock-report` | own checks on `STAGE=global`, `place`, `tree`, `cts` or `final` |
| `make xcheck`, `scan-shift`, `pin-compare` | four-state reset simulation of the RTL; scan chain trace and shift on the final netlist; pins of the two revisions |
| `make check-floorplan-fault`, `clock-report-fault`, `xcheck-fault`, `scan-shift-fault`, `pin-compare-fault`, `views-fault` | each own check on a damaged copy, which must fail |
| `make layout-image` | a picture of a database (`VIEW=routing` for the wiring) |
| `make unit-image` | a picture of a placed database with each unit's cells in their own colour |
| `make hash-bench` | the hash's unit bench on its own |
| `make loop-report` | the filter loop's worst paths at SS on a final database and its SPEF (`REVISION=8bank` for the eight-bank level), a report with no verdict |
| `make signoff-8bank` | the eight-bank level to the GDS, its sign-off run, own checks and views |
| `make model` | the Murphi models (outside CI) |

`REVISION=trim` selects the trimmed revision for every stage target; it builds in
`build/dge_trim` from the base's `build/dge/global/dge_scan.v`. `REVISION=8bank` selects the
eight-bank level, built in `build/dge_8bank` from its own synthesis. Each stage saves a database and
reruns only when the content of its inputs changes. `build/` should be a link to a folder
outside the checkout, for example under /var/cache.

## Hand-off views

`make views` writes, for one revision, the routed database, the GDS, an abstract LEF, Liberty
timing models for SS, TT and FF (each written in a session with that corner alone, from the
functional constraints without `set_driving_cell`), the netlist, a SPEF per corner, the
constraints of each mode and a pin-order file, and checks them against each other. `make
signoff` runs it for both revisions. In run release-1.2 the views of both revisions passed their 27 checks. The integration notes
(`doc/integration.rst`) describe the views, pins, clocks, budgets, power and IR of both
revisions.

## Open items

- No lockup latch is added where a scan chain passes from one clock gate's branch to another;
  hold repair covers those hops.
- A placement region for the record queue stops the global placer (GPL-0305), so the queue's
  place follows from the macros' (run record trim-floorplan). The same holds for the hash in the
  eight-bank level.
- `RSZ-0032` undercounts hold buffers in the installed OpenROAD (run record release-1.1b), so
  instance tables come from the databases.
- Signoff's mutants never reach a unit bench, so its draw still lists the CRC-40 constant-slot
  mutant as a survivor (29 of 30 in both revisions). The hash bench and its fault entry cover it
  outside the draw.
- The trimmed revision's margins are thin: +2.8 ps of setup at SS and +0.9 ps of hold at FF.
- The eight-bank derivative: see its section.
