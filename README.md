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
| of it the logic and the macros | not specified | 19.13 and 29.41 mW | 18.49 and 29.41 mW | 18.21 and 20.93 mW | not recorded |
| SLVT share of standard cells (own check) | at most 25% | 2.8% | 2.7% | 3.0% | 2.5% |
| dma_clk and cfg_clk setup at SS | 1,250 ps and 5,000 ps | +36.5 ps and +2,103.9 ps | +41.5 ps and +2,098.8 ps | not recorded | not recorded |
| DRC, LVS, router | clean | 0, 7 of 7, 0 | 0, 7 of 7, 0 | 0, 7 of 7, 0 | 0, 7 of 7, 0 |
| sign-off | SIGNOFF PASS, then `--release` | PASS, 29 checks; `--release` passed | PASS, 30 checks; `--release` passed | PASS, 29 checks; passed | PASS, 30 checks; passed |
| own checks | pass | pass | pass | pass | pass |

Timing is sign-off's, on its own extraction of the routed layout. The logic and macro split,
the SLVT share and the `dma_clk` and `cfg_clk` setup of the eight-bank pair come from run
baseline-2.0, a rebuild of the release 2.0 flow whose every sign-off figure equals run
release-2.0's (run record clock-power): the split from `scripts/power_split.py`, the share from
`check_floorplan`, the two clocks' setup from the flow's report on the final database, which
equals sign-off's timing. Figures that rest on the
macros' typical-only view, power and IR among them, are estimates. Each level's detail is in
[doc/levels.rst](doc/levels.rst).

## Status

Release 2.0 is commit f5d05e8, built in run release-2.0 by one clean `make signoff-8bank
THREADS=7 RECORD=--record` (run record release-2.0). Both gave SIGNOFF PASS at every corner and mode, and every
own check, the views, the pin comparison and the trimmed row fault passed. `signoff run --release` passed on
`dge_8bank` and on `dge_8bank_trim`. `signoff/pending` is empty. The release notes are in
[doc/releases.rst](doc/releases.rst).

Release 1.2 (commit b1f338a, run release-1.2) keeps the four-bank pair. Since commit 94e3c26 the
tree, cts and finish stage scripts read the level's settings themselves and the flow has a
recover stage, so `make release-stamps` no longer shows the four-bank stamps equal. The
four-bank pair's tree and balancing settings are unchanged, but the recover stage applies to
it too, so it must sign off again in a clean run of `make signoff-4bank` before its next
release. That run has not been made.

Work towards release 2.1 (power recovery at the same sign-off) is under way: the clock tree of
both eight-bank levels and the recover stage changed in commit 94e3c26, and one trial build of
`dge_8bank` with the new tree is recorded in run record clock-power. No release run of the new
flow has been made, so the released state is still release 2.0.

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
passed in 662 s on a clean clone of commit 17d1739.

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
- `dge_8bank` release 2.0: its clock slew at TT is 59.4 ps against the limit of 60 ps. The cause
  is a bank 0 register that the tree builder hung on an H2 gate leaf 98 um away (run record
  clock-power). The tree of commit 94e3c26 gave 48.4 ps in the trial build clock-power-a, which
  is not a release.
- `dge_8bank`: inside the branches that one clock gate drives across the row (F1, F2, H2, the
  second packer stage) the registers lie 44 to 62 ps apart after the tree, because the builder
  splits such a tree once and drives the far leaves over 50 to 95 um of unbuffered wire. Gate
  clones gave each part a tree of its own and more power (trials t3, c2 and c3), so the
  balancing still evens these branches out.
- Power towards release 2.1: the logic's workload power fell from 19.13 mW (release 2.0) to
  17.96 mW with the new tree and to 17.58 mW with the recover stage as well, on `dge_8bank`
  only, against a target of 17.2 mW. The trimmed revision has not been built with the new flow.
- Non-default rules on the clock trunks (`-apply_ndr half`) passed the tree, cts and global
  route stages with no `ODB-0445`, but the routed result was not judged, so the tree is still
  built with `-apply_ndr none`.
- The four-bank pair has not signed off with the flow of commit 94e3c26 (`make signoff-4bank`).
