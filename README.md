# Bocaccio-DGE

Bocaccio-DGE is the packet digest engine of our switch ASIC, one instance per packet pipeline,
hardened as one flat level in ASAP7 at 1,062.5 MHz. It merges digests from four match-action
stages at one digest per core cycle, packs each into a 32-byte record with a per-type byte
crossbar, drops duplicates with a hashed filter (CRC-32C index, CRC-40/GSM signature, per-type
time window), polices each type and the aggregate to the DMA link's 51.2 Gb/s, and batches the
surviving records to the host DMA engine over a 64-bit link.

The planned design is `dge_8bank`, with eight filter banks (1,024 entries) and four type buffers,
twelve `fakeregfile_128x64` macros in all. It has been routed and has passed sign-off (runs
8bank-full and 8bank-tree), but it is not released, and its trimmed revision `dge_8bank_trim` is
being designed. Release 1.2 holds the four-bank pair, the base `dge` and the
trimmed `dge_trim`, whose outline leaves a strip along the east edge to the DMA engine. Trial
synthesis chose four banks for that pair because they came nearest the planned instance count
(run record trial-synthesis).

<img src="runs/8bank-tree/layout.png" width="480" alt="Routed layout of dge_8bank">

`dge_8bank` routed in run 8bank-tree (219.24 x 109.62 um), its twelve macros along the south edge.

| target | specification | `dge`, run release-1.2 | `dge_trim`, run release-1.2 | `dge_8bank`, run 8bank-tree (not released) |
|---|---|---|---|---|
| clk_core setup at SS, func (shift) | 941 ps (10 ns) | +4.7 ps (+22.2 ps) | +2.8 ps (+48.4 ps) | +7.5 ps (+18.9 ps) |
| hold at FF | 0 | +5.0 ps | +0.9 ps | +4.6 ps |
| clock slew at TT | 60 ps | 40.7 ps | 54.3 ps | 47.9 ps |
| clk_core port register skew | 47.1 ps, own check 30 ps | 17.0 ps at SS | 18.1 ps at SS | 29.7 ps (sign-off, worst clock) |
| throughput | 1,000 digests per 1,000 cycles | 1,000 | 1,000 | 1,000 |
| die bounding box | the outline's goal | 20,612.6 of 20,613 um2 | 17,981.2 of 17,982 um2 | 24,033.1 of 24,034 um2 |
| utilization after routing | own check at most 60% (trimmed 66.7%) | 59.1% | 64.5% | 59.0% |
| instances | about 48,000 (sign-off's ceiling 96,000 cells) | 55,097 | 54,276 | 61,892 (budget 63,911) |
| static IR drop, worst rail | 3% | 0.96% | 1.12% | 0.94% |
| power, workload at TT (estimate) | not specified | 39.14 mW | 38.35 mW | 48.64 mW |
| DRC, LVS, router | clean | 0, 7 of 7, 0 | 0, 7 of 7, 0 | 0, 7 of 7, 0 |
| sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks |
| own checks | pass | pass | pass | 1 item fails |

Timing is sign-off's, on its own extraction of the routed layout. Figures that rest on the
macros' typical-only view, power and IR among them, are estimates. Each level's detail is in
[doc/levels.rst](doc/levels.rst).

## Status

Release 1.2 is commit b1f338a, built in run release-1.2 by one clean `make signoff THREADS=7
RECORD=--record`. Both `dge` and `dge_trim` gave SIGNOFF PASS at every corner and mode, the own
checks, views and pin comparison passed, and `signoff run --release` passed on both. No RTL,
constraint, stage script or test has changed since. The release notes are in
[doc/releases.rst](doc/releases.rst).

`dge_8bank` is not released. In run 8bank-tree (run record 8bank-tree) its own clock tree,
with the clock gates clustered over at most 20 um, halved the balancing buffers and gave SIGNOFF
PASS with 30 checks, and the floorplan check now passes. One own-check item fails (a `dma_clk`
port register 1.4 ps outside its window), and `signoff run --release` was not run. The trimmed eight-bank revision `dge_8bank_trim`
is being designed and has no run yet. Release 2.0 will release `dge_8bank` and
`dge_8bank_trim`. Its run has not happened.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which judges every
result, and Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make finish` streams the GDS with the
flow's `util/def2stream.py` and needs `$PYTHON_EXE`, a Python with the klayout module. `make
model` also needs the Debian package `rumur`.

Only SIGNOFF PASS counts as signed off. The own checks are `check_floorplan`, `clock_report`,
`xcheck`, `scan-shift`, the views check and the pin comparison. Where sign-off passes but an own
check or the plan is missed, the miss stands in `signoff/pending` under the project's own keys
(`own-dge_8bank` and `plan-dge_8bank` now), which no configuration of signoff judges.

## Use

The RTL is in `rtl/`, the testbench in `tb/` and `tests/`, the reference and Murphi models in
`model/`, the Tcl flow in `flow/` and `constraints/`, the own checks in `scripts/`, and the run
records in `runs/`. The test command, which CI runs, is

    make ci

It runs three jobs side by side with 4 threads each. One runs `signoff run signoff/dge.toml
--only lock,design,bench,coverage,mutants` (flush counter bench cut to 64 drops), the four-state
reset check and the hash bench. The others take the base and `dge_8bank` (after its lock, design and
bench checks) through global placement with the floorplan check and `signoff run --early`. It
passed in 944 s on a clean clone.

| target | what it does |
|---|---|
| `make signoff THREADS=7` | both revisions to the GDS with sign-off, own checks and views, then the pin comparison (4 h 27 min, run release-1.2), with `RECORD=--record` filling `runs/signoff.csv` |
| `make signoff-8bank` | the same for `dge_8bank` and `dge_8bank_trim` side by side, then their pin comparison (`dge_8bank` alone: 2 h 33 min from placement, run 8bank-tree) |
| `make synth` to `finish` | one stage (`floorplan`, `global`, `place`, `tree`, `cts`, `grt`, `route`, `eco`) |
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
- `dge_8bank`: type buffer 3's `read_gray[4]` register arrives 31.4 ps after the `dma_clk` port
  register mean at SS, over the own check's 30 ps window (run 8bank-tree). The `dma_clk` tree
  leaves one branch about 50 ps late.
- `dge_8bank`: inside the branches that one clock gate drives across the row (F1, F2, H2, the
  second packer stage) the registers still lie 44 to 62 ps apart after the tree.
- `dge_8bank_trim`: its floorplan is being judged at global route, and it has no routed run
  (review row E1). Neither eight-bank revision has had `signoff run --release`.
