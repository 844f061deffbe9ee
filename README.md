# Bocaccio-DGE

Bocaccio-DGE is the packet digest engine of our switch ASIC, one instance per packet pipeline,
hardened as one flat level in ASAP7 at 1,062.5 MHz. It merges digests from four match-action
stages at one digest per core cycle, packs each into a 32-byte record with a per-type byte
crossbar, drops duplicates with a hashed filter (CRC-32C index, CRC-40/GSM signature, per-type
time window), polices each type and the aggregate to the DMA link's 51.2 Gb/s, and batches the
surviving records to the host DMA engine over a 64-bit link.

The planned design is `dge_8bank`, with eight filter banks (1,024 entries) and four type buffers,
twelve `fakeregfile_128x64` macros in all. Release 2.0 holds it in two outlines: the base
`dge_8bank` and the trimmed `dge_8bank_trim`, whose outline leaves a strip along the east edge
to the DMA engine. Release 1.2 holds the earlier four-bank pair, `dge` and `dge_trim`, which
trial synthesis chose because it came nearest the planned instance count (run record
trial-synthesis).

<img src="runs/release-2.0/layout.png" width="480" alt="Routed layout of dge_8bank">

`dge_8bank` routed in run release-2.0 (219.24 x 109.62 um), its twelve macros along the south edge.

| target | specification | `dge_8bank`, run release-2.0 | `dge_8bank_trim`, run release-2.0 | `dge`, run release-1.2 | `dge_trim`, run release-1.2 |
|---|---|---|---|---|---|
| clk_core setup at SS, func (shift) | 941 ps (10 ns) | +5.5 ps (+19.3 ps) | +12.9 ps (+26.4 ps) | +4.7 ps (+22.2 ps) | +2.8 ps (+48.4 ps) |
| hold at FF | 0 | +2.7 ps | +5.5 ps | +5.0 ps | +0.9 ps |
| clock slew at TT | 60 ps | 59.4 ps | 42.6 ps | 40.7 ps | 54.3 ps |
| clk_core port register skew at SS | 47.1 ps, own check 30 ps | 13.2 ps | 17.1 ps | 17.0 ps | 18.1 ps |
| throughput | 1,000 digests per 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 |
| die bounding box | the outline's goal | 24,033.1 of 24,034 um2 | 21,091.1 of 21,092 um2 | 20,612.6 of 20,613 um2 | 17,981.2 of 17,982 um2 |
| utilization after routing | own check at most 60% (trimmed 66.7%) of the free core | 59.0% | 65.2% | 59.1% | 64.5% |
| instances | budget 63,911 and 63,931 (four-bank: about 48,000) | 61,842 | 61,619 | 55,097 | 54,276 |
| static IR drop, worst rail | 3% | 0.96% | 1.06% | 0.96% | 1.12% |
| power, workload at TT (estimate) | not specified | 48.54 mW | 47.90 mW | 39.14 mW | 38.35 mW |
| DRC, LVS, router | clean | 0, 7 of 7, 0 | 0, 7 of 7, 0 | 0, 7 of 7, 0 | 0, 7 of 7, 0 |
| sign-off | SIGNOFF PASS, then `--release` | PASS, 29 checks; `--release` passed | PASS, 30 checks; `--release` passed | PASS, 29 checks; passed | PASS, 30 checks; passed |
| own checks | pass | pass | pass | pass | pass |

Timing is sign-off's, on its own extraction of the routed layout. Figures that rest on the
macros' typical-only view, power and IR among them, are estimates. Each level's detail is in
[doc/levels.rst](doc/levels.rst).

## Status

Release 2.0 is commit f5d05e8, built in run release-2.0 by one clean `make signoff-8bank
THREADS=7 RECORD=--record` (run record release-2.0). Both gave SIGNOFF PASS at every corner and mode, and every
own check, the views, the pin comparison and the trimmed row fault passed. `signoff run --release` passed on
`dge_8bank` and on `dge_8bank_trim`. `signoff/pending` is empty. The release notes are in
[doc/releases.rst](doc/releases.rst).

Release 1.2 (commit b1f338a, run release-1.2) keeps the four-bank pair. Its stage scripts are
unchanged, and `make release-stamps` shows all 20 stage stamps of `dge` and `dge_trim` equal to
that run's.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which judges every
result, and Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make finish` streams the GDS with the
flow's `util/def2stream.py` and needs `$PYTHON_EXE`, a Python with the klayout module. `make
model` also needs the Debian package `rumur`.

Only SIGNOFF PASS counts as signed off. The own checks are `check_floorplan`, `clock_report`,
`xcheck`, `scan-shift`, the views check and the pin comparison. Where sign-off passes but an own
check or the plan is missed, the miss stands in `signoff/pending` under the project's own keys
(`own-LEVEL` and `plan-LEVEL`), which no configuration of signoff judges. The file was empty for
release 2.0.

## Use

The RTL is in `rtl/`, the testbench in `tb/` and `tests/`, the reference and Murphi models in
`model/`, the Tcl flow in `flow/` and `constraints/`, the own checks in `scripts/`, and the run
records in `runs/`. The test command, which CI runs, is

    make ci

It runs three jobs side by side with 4 threads each. One runs `signoff run signoff/dge.toml
--only lock,design,bench,coverage,mutants` (flush counter bench cut to 64 drops), the four-state
reset check and the hash bench. The others take the base and `dge_8bank` (after its lock, design and
bench checks) through global placement with the floorplan check and `signoff run --early`. It
passed in 1,221 s on a clean clone of the state before release 2.0's run.

| target | what it does |
|---|---|
| `make signoff THREADS=7` | the planned design: `dge_8bank` and `dge_8bank_trim` side by side to the GDS with sign-off, own checks and views, then their pin comparison and the trimmed row fault, as one run (5 h 19 min in run release-2.0, as `make signoff-8bank`), with `RECORD=--record` filling `runs/signoff.csv` |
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
- `dge_8bank`: its clock slew at TT is 59.4 ps against the limit of 60 ps, at a leaf in bank 0's
  epoch marks (run release-2.0; 47.9 ps in run 8bank-tree).
- `dge_8bank`: inside the branches that one clock gate drives across the row (F1, F2, H2, the
  second packer stage) the registers still lie 44 to 62 ps apart after the tree.
