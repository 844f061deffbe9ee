# Bocaccio-DGE

Bocaccio-DGE is the packet digest engine of our switch ASIC, one instance per packet pipeline.
Four match-action stages send digests (a 2-bit type and a 256-bit field window) over valid/ready
links. The block merges them at one digest per core cycle, packs each into a 32-byte record with a
per-type byte crossbar, drops duplicates with a hashed filter (CRC-32C index, CRC-40/GSM signature,
per-type time window), polices each type and the aggregate to the DMA link's 51.2 Gb/s, and batches
the surviving records to the host DMA engine over a 64-bit link. It is implemented in ASAP7 at
1,062.5 MHz as one flat level, `dge`, with four filter banks and four type buffers
(`fakeregfile_128x64`).

![Routed layout](runs/first-pass/layout.png)

The repository holds the RTL (`rtl/`), the testbench (`tb/`), the Python reference model and the
Murphi models (`model/`), constraints by mode (`constraints/`), the Tcl flow (`flow/`, driven by the
`Makefile`), the sign-off configuration (`signoff/`), the specification (`doc/`), the project's own
checks (`scripts/`, `tests/`) and the run records (`runs/`).

## Status

The block is not signed off. The flow runs from RTL to a routed database and GDS. Its complete
sign-off run (run record first-pass) ended in SIGNOFF FAIL on three checks, slack, clocks and
electrical, and passed the 25 others that had something to judge. Those misses now stand in
`signoff/pending`. `make signoff` from a clean checkout gave the same figures and failing
checks, and failed record too, since that checkout had no runs/signoff.csv yet. The figures
below come from the first run, on the flow of commit e9e92c5 and the RTL of commit a446cdd,
which later commits did not change.

### RTL freeze

The RTL is frozen at commit a446cdd: `rtl/` has not changed since, through the first full pass.
From now on an RTL change needs a reason from a report, a review or a failing test, written in
its commit. At 50% utilization the frozen netlist gives a die whose bounding box is 203.04 x
101.52 um (20,612.6 um2); the L-shaped die itself, without its 60.91 x 40.50 um notch, covers
18,145.7 um2. That bounding box is the goal proposed for die_area_um2.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, func, SS 0.63 V 100 C, 5% OCV, 3% uncertainty | 941 ps | -14.5 ps WNS, -137.6 ps TNS (19 endpoints, all into the type buffers' write data) | first-pass |
| setup at TT and FF, dma_clk, cfg_clk, shift mode | met | func TT +199.0 ps, FF +284.3 ps; shift SS +92.1 ps | first-pass |
| hold, func | 0 at every corner | SS +4.0 ps, TT +1.4 ps, FF -3.1 ps (11 endpoints, -12.8 ps TNS) | first-pass |
| hold, shift | 0 at every corner | SS -77.4 ps, TT -65.2 ps, FF -57.2 ps, all from the scan inputs | first-pass |
| port registers (north and east edges) | within 30 ps of the mean arrival | clk_core -12.5 to +20.1 ps at SS, dma_clk -15.3 to +11.4 ps | first-pass |
| macro clocks | on the register tree, early, gated | 48 to 60 ps ahead of the register mean; toggling at 3.6% to 17.2% of their clock in the workload | first-pass |
| clock slew (TT) | at most 60 ps | 62.2 ps on 6 of 11,203 clock pins | first-pass |
| throughput | one digest per core cycle | 1,000 digests per 1,000 cycles | first-pass (bench, test=workload) |
| instances | about 48,000 | 44,823 synthesized cells; 57,167 placed cells without fillers, 8 macros | first-pass |
| SLVT share | at most 25% of cells | 2.0% | first-pass |
| outline | 2:1 L, notch 30% x 40% | 203.04 x 101.52 um die, notch 60.91 x 40.50 um | first-pass |
| utilization | 50% at the start | 50.0% at the floorplan, 58.5% final (cells, taps and macros over the core) | first-pass |
| static IR drop | 3% per rail | 1.18% (8.3 mV), fed over the M9 straps | first-pass |
| power | not specified | 39.44 mW in the workload, 20.93 mW of it the macros (an estimate) | first-pass |
| DRC | clean | 0 (the kit's KLayout deck), router 0 | first-pass |
| pin edges, macro row, chains, layers | as specified | `scripts/check_floorplan.tcl` passes 48 of 49 items; utilization 61.9% of the free core is above its 60% | first-pass |
| trimmed revision | 55.6% utilization | not built yet | none |

Timing is sign-off's, on its own extraction of the routed layout. Figures that touch the macros
rest on their typical-only view and are estimates. The filter has four banks (512 entries) and
the block eight macros, not the planned eight banks and twelve macros: trial synthesis showed
that four banks come nearest the planned instance count (run record trial-synthesis).

## Tools

The project needs the installed sign-off command `signoff` (version 1.6), which judges every
result, and Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make finish` streams the GDS with the
flow's `util/def2stream.py` in KLayout and needs `$PYTHON_EXE`, a Python with the klayout
module. `make model` also needs the Debian package `rumur`. Only a SIGNOFF PASS from `signoff run signoff/dge.toml` counts as signed off.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/dge.toml --only lock,design,bench,coverage,mutants`, the four-state
reset check and its fault run, then the flow through global placement, the floorplan and scan
check (`scripts/check_floorplan.tcl`) with its fault run, and `signoff run --early` on the
placed database.

The whole flow and the complete sign-off run are

    make signoff

which builds every stage up to the GDS, runs `signoff run signoff/dge.toml`, and then the
project's own checks on the final database. It takes about 2 hours 40 minutes with 8 threads
(`THREADS=8`), most of it detailed routing and the sign-off run.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `global`, `place` | synthesis, floorplan with power grid and scan swap, global placement with the scan stitch, placement repair |
| `make tree`, `cts` | clock tree; clock balancing, setup and hold repair |
| `make grt`, `route` | global route and repair; fillers and detailed route |
| `make finish` | final database, DEF, netlist, SPEF and GDS (`build/dge/final.*`) |
| `make eco` | timing ECO on the routed database (not in the chain yet, see open items) |
| `make check-floorplan`, `clock-report` | own checks on `STAGE=global`, `place`, `tree`, `cts` or `final` |
| `make xcheck`, `scan-shift` | four-state reset simulation of the RTL; scan chain trace and shift on the final netlist |
| `make check-floorplan-fault`, `clock-report-fault`, `xcheck-fault`, `scan-shift-fault` | each own check on a damaged copy, which must fail |
| `make layout-image` | a picture of a database (`VIEW=routing` for the wiring) |
| `make model` | the Murphi models (outside CI) |

Each stage saves a database under `build/dge/` and reruns only when the content of its inputs
changes. `build/` should be a link to a folder outside the checkout, for example under
/var/cache.

## Open items

- Sign-off fails on slack, clock slew and data slew, each listed in `signoff/pending`: func setup
  at SS (-14.5 ps into the type buffers' write data), func hold at FF (-3.1 ps), shift hold from
  the scan inputs (-77.4 ps), 6 clock pins at 62 ps and up to 49 data pins over 320 ps.
- The ECO stage on the routed database repairs the timing but its detailed route does not
  converge (861,117 violations at 30% of the first pass), so it is out of the chain.
- The own floorplan check reads 61.9% utilization of the free core on the final database,
  above the 60% it accepts: the clock balancing and hold buffers add about 9,600 cells, and
  the instance count (about 60,000 with taps and macros) is above the planned 48,000.
- The trimmed revision.
- Two mutants survive in CI's draw. One inverts a constant slot of the CRC-40 term tree, which
  flips signature bit 30 for every digest; the signature is only compared with other
  signatures, so no output can show it. The other holds bit 22 of a drop counter at 0, which
  needs about 4.2 million flush drops (16.8 million core cycles), far beyond the bench's time.
