# Bocaccio-DGE

Bocaccio-DGE is the packet digest engine of our switch ASIC, one instance per packet pipeline,
hardened as one flat level in ASAP7 at 1,062.5 MHz. It merges digests from four match-action
stages at one digest per core cycle, packs each into a 32-byte record with a per-type byte
crossbar, drops duplicates with a hashed filter (CRC-32C index, CRC-40/GSM signature, per-type
time window), polices each type and the aggregate to the DMA link's 51.2 Gb/s, and batches the
surviving records to the host DMA engine over a 64-bit link.

The planned design is `dge_8bank`, with eight filter banks (1,024 entries) and four type buffers,
twelve `fakeregfile_128x64` macros in all. Release 2.1 holds it in two outlines: the base
`dge_8bank` and the trimmed `dge_8bank_trim`, whose outline leaves a strip along the east edge
to the DMA engine. Release 1.2 holds the earlier four-bank pair, `dge` and `dge_trim`, which
trial synthesis chose because it came nearest the planned instance count (run record
trial-synthesis).

<img src="runs/release-2.1/layout.png" width="480" alt="Routed layout of dge_8bank">

`dge_8bank` routed in run release-2.1 (219.24 x 109.62 um), its twelve macros along the south edge.

| target | specification | `dge_8bank`, run release-2.1 | `dge_8bank_trim`, run release-2.1 | `dge`, run release-1.2 | `dge_trim`, run release-1.2 |
|---|---|---|---|---|---|
| clk_core setup at SS, func (shift) | 941 ps (10 ns) | +15.9 ps (+26.0 ps) | +17.0 ps (+18.2 ps) | +4.7 ps (+22.2 ps) | +2.8 ps (+48.4 ps) |
| hold at FF | 0 | +6.4 ps | +7.1 ps | +5.0 ps | +0.9 ps |
| filter loop's long arm at SS (estimate) | one cycle | +15.9 ps | +21.1 ps | not timed under the macro's corner factors | not timed under them |
| clock slew at TT | 60 ps | 51.9 ps | 57.3 ps | 40.7 ps | 54.3 ps |
| clk_core port register skew at SS | 47.1 ps, own check 30 ps | 22.0 ps | 17.2 ps | 17.0 ps | 18.1 ps |
| throughput | 1,000 digests per 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 |
| die bounding box | the outline's goal | 24,033.1 of 24,034 um2 | 21,091.1 of 21,092 um2 | 20,612.6 of 20,613 um2 | 17,981.2 of 17,982 um2 |
| utilization after routing | own check at most 60% (trimmed 66.7%) of the free core | 57.6% | 63.7% | 59.1% | 64.5% |
| instances | budget by class, 64,201 and 64,221 in all (four-bank: about 48,000) | 60,741 | 60,287, repair buffers over their class | 55,097 | 54,276 |
| static IR drop, worst rail | 3% | 1.01% | 0.98% | 0.96% | 1.12% |
| power, workload at TT (estimate) | not specified | 47.21 mW | 46.89 mW | 39.14 mW | 38.35 mW |
| of it the logic and the macros | not specified | 17.80 and 29.41 mW | 17.48 and 29.41 mW | 18.21 and 20.93 mW | not recorded |
| SLVT share of standard cells (own check) | at most 25% | 1.6% | 1.4% | 3.0% | 2.5% |
| dma_clk and cfg_clk setup at SS | 1,250 ps and 5,000 ps | +20.1 ps and +1,826.9 ps | +19.4 ps and +1,892.4 ps | not recorded | not recorded |
| DRC, LVS, router | clean | 0, 7 of 7, 0 | 0, 7 of 7, 0 | 0, 7 of 7, 0 | 0, 7 of 7, 0 |
| sign-off | SIGNOFF PASS, then `--release` | PASS, 29 checks; `--release` passed | PASS, 30 checks; `--release` passed | PASS, 29 checks; passed | PASS, 30 checks; passed |
| own checks | pass | pass | pass | pass | pass |

Timing is sign-off's, on its own extraction of the routed layout. The macros have a typical view
only. Since release 2.1 their delays and checks are scaled by the kit's own corner ratios
(specification, Macro timing: clock to read data 330 ps at SS), where release 1.2 timed them
with 10% either way, so the four-bank figures rest on the weaker model. The filter loop's long
arm (from the banks' read data to the hit register) comes from `make loop-report` on the final
databases. The logic and macro split is sign-off's power less its macro power, the SLVT share
comes from `check_floorplan`, and the `dma_clk` and `cfg_clk` setup from the flow's report on the
final database. Figures that rest on the macros' typical-only view, power, IR and every path
through a macro among them, are estimates. Each level's detail is in
[doc/levels.rst](doc/levels.rst).

## Status

Release 2.1 is commit c57fd11, built in run release-2.1 by one clean `make signoff THREADS=7
RECORD=--record` (run record release-2.1). Both eight-bank revisions gave SIGNOFF PASS at every
corner and mode, and every own check, the views, the pin comparison and the trimmed row fault
passed. `signoff run --release` passed on `dge_8bank` (30 checks) and on `dge_8bank_trim` (31 checks). `signoff/pending` was empty for the run, and since then holds one plan row, the trimmed revision's
repair buffers over their class budget (Open items). The release notes are in
[doc/releases.rst](doc/releases.rst).

Release 2.1 mends two RTL defects of release 2.0 (a token bucket's cap a cycle late after a rate
or depth write, and a register write lost when a request held over a cfg reset was acknowledged
late), scales the macro's timing by the kit's corner ratios, and times `scan_en` in shift mode.
It is also the first release of the eight-bank clock tree and recover stage of commit 94e3c26.

Release 1.2 (commit b1f338a, run release-1.2) keeps the four-bank pair, which is built from the
same RTL and constraints and has not been built again. Release 1.2 therefore carries both RTL
defects, times the macro with 10% either way and leaves `scan_en` untimed. The four-bank pair
must sign off again in a clean run of `make signoff-4bank` before its next release. That run has
not been made.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which judges every
result, and Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make finish` streams the GDS with the
flow's `util/def2stream.py` and needs `$PYTHON_EXE`, a Python with the klayout module. `make
model` also needs the Debian package `rumur`.

Only SIGNOFF PASS counts as signed off. The own checks are `check_floorplan`, `clock_report`,
`xcheck`, `scan-shift`, the views check and the pin comparison. Where sign-off passes but an own
check or the plan is missed, the miss stands in `signoff/pending` under the project's own keys
(`own-LEVEL` and `plan-LEVEL`), which no configuration of signoff judges.

## Use

The RTL is in `rtl/`, the testbench in `tb/` and `tests/`, the reference and Murphi models in
`model/`, the Tcl flow in `flow/` and `constraints/`, the own checks in `scripts/`, and the run
records in `runs/`. The test command, which CI runs, is

    make ci

It runs three jobs side by side with 4 threads each. One runs `signoff run signoff/dge.toml
--only lock,design,bench,coverage,mutants` (flush counter bench cut to 64 drops), the four-state
reset check and the hash bench. The others take the base and `dge_8bank` (after its lock, design and
bench checks) through global placement with the floorplan check and `signoff run --early`. It
passed in 678 s on a clean clone of commit c57fd11.

| target | what it does |
|---|---|
| `make signoff THREADS=7` | the planned design: `dge_8bank` and `dge_8bank_trim` side by side to the GDS with sign-off, own checks and views, then their pin comparison and the trimmed row fault, as one run (2 h 55 min in run release-2.1), with `RECORD=--record` filling `runs/signoff.csv` |
| `make signoff-4bank THREADS=7` | the same for the four-bank pair, `dge` and `dge_trim`, as one run of its own, never beside the eight-bank run (4 h 27 min in run release-1.2, as `make signoff`) |
| `make synth` to `finish` | one stage (`floorplan`, `global`, `place`, `tree`, `cts`, `grt`, `route`, `eco`, `recover`) |
| `make level-signoff` | sign-off and own checks of one revision |
| `make views`, `check-floorplan`, `clock-report`, `xcheck`, `scan-shift`, `pin-compare`, `release-stamps` | hand-off views and own checks, each with a `-fault` target on a damaged copy that must fail |
| `make layout-image`, `unit-image`, `loop-report`, `hash-bench`, `model` | pictures, the filter loop's paths, the hash bench, the Murphi models |

`REVISION=trim`, `8bank` or `8bank_trim` selects the level. A stage reruns only when its inputs'
content changes, and the thread count is part of the result. `build/` should link to a folder
outside the checkout. Every target is described in [doc/levels.rst](doc/levels.rst), and the
views in the [integration notes](doc/integration.rst).

## Open items

- No lockup latch sits where a scan chain passes between clock gate branches. Hold repair covers
  those hops.
- A placement region stops the global placer (GPL-0305), so the record queue's place follows the
  macros' (run record trim-floorplan), as does the hash's in `dge_8bank`.
- `RSZ-0032` undercounts hold buffers (run record release-1.1b), so instance counts come from the
  databases.
- Signoff's mutants never reach a unit bench, so the CRC-40 constant-slot mutant survives (29 of
  30). The hash bench and its fault entry cover it.
- `dge_trim` has thin margins: +2.8 ps setup at SS and +0.9 ps hold at FF.
- `dge_8bank_trim` release 2.1: its clock slew at TT is 57.3 ps against the limit of 60 ps, at
  a bank 1 register (`filter.banks[1].slice.signature_f1[33]_reg`). The cause was not traced.
  `dge_8bank` has 51.9 ps.
- `dge_8bank`: inside the branches that one clock gate drives across the row (F1, F2, H2, the
  second packer stage) the registers lie 44 to 62 ps apart after the tree, because the builder
  splits such a tree once and drives the far leaves over 50 to 95 um of unbuffered wire. Gate
  clones gave each part a tree of its own and more power (trials t3, c2 and c3), so the
  balancing still evens these branches out.
- Power: the logic's workload power fell from 19.13 and 18.49 mW (release 2.0) to 17.80 and
  17.48 mW (release 2.1), with the new tree, the recover stage and the new constraints together.
  A goal of 17.2 mW for the logic of `dge_8bank` was not reached. Spacing rules on the clock nets
  and smaller leaf buffers were not tried.
- Non-default rules on the clock trunks (`-apply_ndr half`) passed the tree, cts and global
  route stages with no `ODB-0445`, but the routed result was not judged, so the tree is still
  built with `-apply_ndr none`.
- The four-bank pair (release 1.2) carries the token bucket and register port defects mended in
  release 2.1, times the macro with 10% either way and leaves `scan_en` untimed. It has not signed
  off with the flow of commit 94e3c26 or the constraints of release 2.1 (`make signoff-4bank`).
- `dge_8bank_trim` release 2.1: its repair buffers (4,261) exceed their class budget of 4,180 in
  the specification's instance budget, though the total (60,287) is within its budget. The class
  budget was derived from runs timed with the macro's earlier 10%. `dge_8bank` has 4,306 of 4,310.
- `dma_clk` setup at SS fell from +36.5 and +41.5 ps (release 2.0) to +20.1 and +19.4 ps. The
  cause was not traced.
- In shift mode `scan_en` is timed against all three clocks at the shift period, which assumes
  that the tester drives the three clocks from one time base (integration notes, Port budgets).
- The flow times all corners in one session, so its hold repair takes the macro's FF hold factor
  (1.10) at SS too. Hold at SS with the SS factor (1.514) is judged by sign-off alone, where it
  passed with +16.7 and +22.6 ps.
- The Murphi model's user never lowers `reg_req` before `reg_ack`, so the register port's closing
  of such a request is covered by test `register_reset` only.
