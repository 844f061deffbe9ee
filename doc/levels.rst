Bocaccio-DGE levels
===================

Bocaccio-DGE is hardened as one flat level. Every level is built from the same RTL and
constraints by the flow's stage scripts, with ``REVISION`` selecting the level. The levels differ
in the filter's bank count, set by the define ``DGE_FILTER_BANKS`` in the level's design file,
and in the outline. Function, clocks, modes, ports, pin order and throughput are the same in all
of them.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - Level
     - Banks, macros
     - Die bounding box
     - Built from
     - Status
   * - ``dge``
     - 4, 8
     - 203.04 x 101.52 um
     - its own synthesis (``design.json``)
     - released in release 1.2, signed off in run release-1.2
   * - ``dge_trim``
     - 4, 8
     - 177.12 x 101.52 um
     - the scanned netlist of ``dge``, frozen
     - released in release 1.2, signed off in run release-1.2
   * - ``dge_8bank``
     - 8, 12
     - 219.24 x 109.62 um
     - its own synthesis (``design_8bank.json``)
     - released in release 2.1, signed off in run release-2.1
   * - ``dge_8bank_trim``
     - 8, 12
     - 192.402 x 109.62 um
     - the scanned netlist of ``dge_8bank``, frozen
     - released in release 2.1, signed off in run release-2.1

The planned design is the twelve-macro level. Trial synthesis showed that four banks come nearest
the planned 48,000 instances (run record trial-synthesis), so the released pair has four banks
(512 entries) and eight macros. Release 2.1 (commit c57fd11, run release-2.1) releases
``dge_8bank`` and ``dge_8bank_trim`` (run record release-2.1). The four-bank pair was built
before the RTL mends and constraints of release 2.1 and has not been built again.

Timing below is sign-off's, on its own extraction of the routed layout. Figures that touch the
macros rest on their typical-only view and are estimates.

Release 1.2 run
---------------

Release 1.2 is commit b1f338a, built in run release-1.2 (run record release-1.2). That run was one
uninterrupted ``make signoff THREADS=7 RECORD=--record`` in a clean clone of that commit, with an
empty build folder and ``signoff/pending`` committed empty. The RTL is the one frozen at commit
a446cdd with the bank-count define of cf4cdeb. The run built both revisions from the RTL to the
GDS, ECOs included, signed each off, ran the own checks, built and checked the views of each and
compared the pins. ``make signoff`` ended with status 0. ``signoff run --release`` on the same
build then gave SIGNOFF PASS for both revisions, 30 checks passed for the base and 31 for the
trimmed revision, the record check included.

Since b1f338a no RTL, constraint, stage script or test has changed. Later commits add the CI
arrangement, the loop report and the eight-bank level's records, limits and pending rows.

.. list-table:: Wall time of run release-1.2, 7 threads a revision
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time
   * - Base to the GDS
     - 2 h 59 min
   * - Trimmed revision to the GDS, after the base's global placement
     - 3 h 2 min
   * - Detailed route and ECO (which routes a second time), base and trimmed
     - 1 h 38 min and 1 h 48 min of the above
   * - Both sign-off runs
     - about 52 min
   * - Own checks and views
     - about 20 min
   * - Whole run, from 20:58 UTC on 2026-12-22
     - 4 h 27 min

Base revision
-------------

``dge`` gave SIGNOFF PASS with 29 checks passed, at every corner and mode. The own checks
``check_floorplan`` (49 of 49 items), ``clock_report`` (21 of 21), ``xcheck`` and ``scan-shift``
pass, and the views pass their 27 checks. The base is the same layout as release 1.1's.

.. list-table:: Base revision, run release-1.2 (sign-off)
   :header-rows: 1
   :widths: 26 26 48

   * - Target
     - Specification
     - Result
   * - clk_core setup, func, SS 0.63 V 100 C, 5% OCV, 3% uncertainty
     - 941 ps
     - +4.7 ps, TT +178.5 ps, FF +264.6 ps, shift mode +22.2 ps at SS
   * - Hold, func and shift
     - 0 at every corner
     - FF +5.0 ps, TT +13.0 ps, SS +18.9 ps (the same in shift mode)
   * - Clock slew (TT)
     - at most 60 ps
     - 40.7 ps
   * - Data slew, capacitance
     - Liberty's limits
     - met (13 of 13 items)
   * - Port registers, macro clocks
     - within 30 ps of the mean, macros early and gated
     - sign-off's port skew 17.0 ps on clk_core and 10.4 ps on dma_clk at SS. ``clock_report``
       21 of 21 items, write clocks 13.5 to 14.2 ps ahead of the mean.
   * - Clock insertion
     - not specified
     - clk_core 369.0 ps mean at SS (sign-off, ``BUFx2_ASAP7_75t_L`` at the pin)
   * - Throughput
     - one digest per core cycle
     - 1,000 digests per 1,000 cycles (bench, ``test=workload``)
   * - Instances
     - about 48,000
     - 55,097 with taps and macros, 46,063 without buffers (1,999 hold buffers, 1,093 input
       delay cells, 3,302 repair, 1,858 tree, 782 balancing)
   * - Outline and die area
     - 2:1 L, notch 30% x 40%, bounding box at most 20,613 um2
     - 203.04 x 101.52 um (20,612.6 um2), notch 60.91 x 40.50 um
   * - Utilization
     - 50% at the start
     - 50.0% at the floorplan, 59.1% of the 15,245 um2 free core in ``check_floorplan`` (limit
       60%)
   * - Static IR drop
     - 3% per rail
     - VDD 0.94%, VSS 0.96% (6.71 mV)
   * - Power
     - not specified
     - 39.14 mW in the workload at TT, 20.93 mW of it the macros (an estimate)
   * - DRC, LVS
     - clean
     - DRC 0 (the kit's deck, 258 rules), LVS 7 of 7, router 0
   * - Pin edges, macro row, chains, layers
     - as specified
     - ``check_floorplan`` 49 of 49 items, scan shift passes on all ten chains

.. figure:: ../runs/release-1.2/layout.png
   :width: 60%

   Base revision routed in run release-1.2.

.. figure:: ../runs/release-1.2/units.png
   :width: 60%

   The base's cells coloured by unit, run release-1.2.

Trimmed revision
----------------

``dge_trim`` gave SIGNOFF PASS with 30 checks passed, the frozen netlist and equivalence among
them. ``check_floorplan`` (51 of 51), ``clock_report`` (21 of 21), ``xcheck`` and ``scan-shift``
pass. The pin comparison passes on 1,229 pins, with the 1,160 fixed pins unchanged and the 69
DMA pins in order on the new edge, shifted 0.000 um. The views pass their 27 checks.

.. list-table:: Trimmed revision, run release-1.2 (sign-off)
   :header-rows: 1
   :widths: 26 30 44

   * - Target
     - Specification
     - Result
   * - Outline
     - a tenth of the free area taken along the east edge below the notch, 55.6% at the start
     - strip of 25.92 um (10.01%), die 177.12 x 101.52 um (17,981.2 um2), notch 34.99 x
       40.50 um
   * - Netlist
     - the base's scanned netlist, frozen
     - placed and routed from it. Frozen (0 changes in logic and ports) and equivalence (11,219
       registers, 115 outputs) pass.
   * - Setup at SS, hold
     - 941 ps, 0
     - +2.8 ps (TT +211.0 ps, FF +287.2 ps, shift +48.4 ps). Hold FF +0.9 ps, TT +10.7 ps, SS
       +19.1 ps.
   * - Slew, capacitance
     - Liberty's limits
     - met
   * - Routing
     - clean
     - 0 router violations, 410,766 um of wire, 31.79% of the tracks at global route
   * - DRC, LVS
     - clean
     - DRC 0 (258 rules), LVS 7 of 7
   * - Clocks, IR drop, power
     - as the base
     - clock slew 54.3 ps at TT, port skew 18.1 ps (clk_core) and 11.3 ps (dma_clk) at SS,
       clk_core mean 347.3 ps. VDD 1.03%, VSS 1.12% (7.81 mV). 38.35 mW.
   * - Instances
     - about 48,000
     - 54,276 with taps and macros, 46,169 without buffers (1,337 hold buffers, 1,132 input
       delay cells, 3,184 repair, 1,718 tree, 736 balancing)
   * - Pins
     - north and west unchanged, DMA pins in order and pitch on the new edge
     - ``scripts/pin_compare.py`` passes
   * - Utilization
     - 55.6% at the start
     - 64.5% of the 13,720 um2 free core in ``check_floorplan`` (limit 66.7%)
   * - Macro clocks (own rule)
     - no later than the register mean
     - met, write clocks 17.8 to 20.4 ps ahead of the mean at SS (20.6 to 22.8 ps at FF)

Its margins are thin, +2.8 ps of setup at SS and +0.9 ps of hold at FF.

.. figure:: ../runs/release-1.2/layout_trim.png
   :width: 60%

   Trimmed revision routed in run release-1.2.

.. figure:: ../runs/release-1.2/units_trim.png
   :width: 60%

   The trimmed revision's cells coloured by unit, run release-1.2.

RTL freeze
----------

The RTL is frozen at commit a446cdd. Since then only commit cf4cdeb has touched it, adding the
bank-count define to ``rtl/dge.sv`` for the eight-bank level. Its default of 4 leaves the released
netlist byte-equal. An RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Eight-bank level
----------------

``dge_8bank`` is the planned configuration of the filter, with eight banks (1,024 entries) and
twelve macros. Its design file ``design_8bank.json`` sets ``DGE_FILTER_BANKS`` to 8, and the two
released revisions keep 4. The base's netlist synthesized with the define in place is byte-equal
to the released one. ``make REVISION=8bank <stage>`` builds it in ``build/dge_8bank``, and
``make signoff`` builds it and its trimmed revision to the GDS and runs ``signoff run
signoff/dge_8bank.toml`` with the own checks and the views. Its outline, macro row and loop
budget are derived in the specification (section Eight-bank level), and review rows E1 to E9
cover them.

The first full pass is run 8bank-full (run record 8bank-full), ``make signoff-8bank THREADS=8``
on commit 5e42a93 to the GDS, followed by ``signoff run`` on its final database however dirty,
the own checks and the views. Its sign-off run ended SIGNOFF FAIL with 29 checks passed and one
failed, ``record``, because ``runs/signoff.csv`` had no row for the level yet. A second run on
the same build with ``--record`` wrote the level's 14 figures to ``runs/signoff.csv`` and gave
SIGNOFF PASS for ``dge_8bank`` with 29 passed (record is not applicable in the run that writes
it). The level is not signed off, because two own-check items fail, and it is not released.
``signoff run --release`` was not run on it.

.. list-table:: Eight-bank level, run 8bank-full
   :header-rows: 1
   :widths: 22 26 52

   * - Target
     - Specification
     - Result
   * - Outline
     - 2:1 L, notch 30% x 40%, 50% at the start
     - 219.24 x 109.62 um, bounding box 24,033.1 um2
   * - clk_core setup, func, SS
     - 941 ps
     - +10.8 ps (sign-off, ``packer.p1_low[97]_reg``), TT +183.3 ps, FF +262.7 ps, shift mode
       +20.8 ps at SS
   * - Hold, func and shift
     - 0 at every corner
     - FF +5.0 ps, TT +12.8 ps, SS +15.1 ps
   * - Filter update loop
     - one cycle, eight banks
     - +97.4 ps at SS from bank 0's read data to the hit register, on the routed SPEF (``make
       REVISION=8bank loop-report``), against 160 ps of margin in the budget
   * - Clock slew (TT), port skew
     - at most 60 ps, within 30 ps
     - 41.8 ps. Port skew on clk_core 16.4 ps at SS and 18.1 ps at FF (sign-off's report).
   * - Cells, instances
     - about 48,000 instances, twelve macros
     - 50,132 cells synthesized with 12 macros. 63,755 instances in the final database (52,430
       without buffers, with 2,164 hold buffers, 1,402 input delay cells, 3,511 repair, 2,177
       tree and 2,071 balancing), 33% over the plan.
   * - Utilization
     - 50% at the start
     - 49.99% at the floorplan, 60.2% of the 17,080 um2 free core in ``check_floorplan``, over
       its limit of 60%
   * - Static IR drop, power
     - 3% per rail, not specified
     - VDD 0.89%, VSS 0.94% (6.58 mV). 49.10 mW in the workload at TT, 29.41 mW of it the
       macros (an estimate).
   * - DRC, LVS, routing
     - clean
     - DRC 0, LVS 7 of 7, router 0 violations, 468,526 um of wire
   * - Function
     - the base's bench
     - bench 17 of 17, coverage 100%, mutants 29 of 30, control mutants 20 of 20 with the flush
       counter bench at full length, gate-level simulation 24 of 24, equivalence 6 of 6
   * - Throughput
     - one digest per core cycle
     - 1,000 digests per 1,000 cycles
   * - Own checks
     - as the base
     - ``xcheck`` and ``scan-shift`` (ten chains) pass. ``check_floorplan`` fails 1 of 63 items
       (utilization) and ``clock_report`` 1 of 29 (below). The views pass their 27 checks.

The die-area goal of 24,034 um2 joined the level's locked limits after this run, so the run did
not judge it. The bounding box of 24,033.1 um2 lies inside it.

The misses of the eight-bank level:

- ``check_floorplan`` utilization reads 60.2% of the free core after routing, against the
  accepted 47 to 60%. The 2,071 balancing buffers (2.6 times the base's) and 3,566 hold and input
  delay cells came in after placement.
- ``clock_report`` macro_early fails because type buffer 2's write clock arrives 1.4 ps after the
  clk_core register mean at SS (12.8 ps ahead at FF). The four write clocks lie from 1.2 ps ahead
  to 1.4 ps after the mean, where the base's are 13.5 to 14.2 ps ahead.
- The instance count is 33% over the requirements' estimate of 48,000. The specification now
  budgets each class of cell (Eight-bank outline), and the run's 2,071 clock balancing buffers
  are over their class.
- The hash sits east of the bank row, not over the spine that the first plan wanted (review row
  E4). Its F0 fields reach the bank slices with +19.4 ps at SS, and the specification now keeps it
  where the placer puts it.
- There is no trimmed eight-bank revision yet (review row E1), and ``signoff run --release`` was
  not run on this level.

Sign-off passes every check of the level, so these rows stand in ``signoff/pending`` under the
project's own keys ``own-dge_8bank`` (own checks) and ``plan-dge_8bank`` (the plan), which no
configuration of signoff judges.

The routed layout and the unit picture of run 8bank-full are kept with its run record.

Run 8bank-tree rebuilt the level from run 8bank-full's placement with the eight-bank clock tree
(clock gates clustered over at most 20 um) and a write clock lead of 35 ps, then set by
separate eight-bank stage scripts. The balancing buffers fell from 2,071 to 1,036, and the level
counted 61,892 instances against the specification's budget of 63,911. Sign-off passed with
30 checks (+7.5 ps setup at SS, +4.6 ps hold at FF). The floorplan check passed with 59.0%
utilization, and the write clocks arrived 28.2 to 29.8 ps ahead of the register mean at SS. The
clock check still fails one item: a ``dma_clk`` port register of type buffer 3 arrives 31.4 ps
after its clock's mean, over the 30 ps window. Its cause was the DMA reset synchronizer's first
stage, which the placer had put 131 um west of the other ``dma_clk`` registers. Run release-2.0
places it beside its second stage before the tree is built, and its ``dma_clk`` port registers
lie within 12.4 ps of their mean. That run signed the level off with 29 checks (+5.5 ps setup at
SS, +2.7 ps hold at FF, clock slew 59.4 ps at TT against 60 ps), passed every own check and the
views, and counted 61,842 instances (run record release-2.0). Run release-2.1 built it again
with the mended RTL, the macro's corner factors, ``scan_en`` timed in shift mode, the tree of
commit 94e3c26 and the recover stage. It signed off with 29 checks (+15.9 ps setup at SS, +6.4 ps
hold at FF, clock slew 51.9 ps at TT), passed every own check and the views, and counted 60,741
instances (run record release-2.1).

Trimmed eight-bank revision
---------------------------

``dge_8bank_trim`` is the eight-bank level in the trimmed outline, with the DMA engine's strip
along the east edge below the notch (26.838 um), derived in the specification (section Trimmed
eight-bank revision). Every macro keeps its eight-bank place, chosen from three placements judged
at global route (run record 8bank-trim-floorplan), and review rows T1 to T11 cover the floorplan.
It starts from ``build/dge_8bank/global/dge_scan.v``, frozen, and is built with
``REVISION=8bank_trim`` in ``build/dge_8bank_trim``. In run release-2.0 it gave SIGNOFF PASS with
30 checks, the frozen and equivalence checks included (+12.9 ps setup at SS, +5.5 ps hold at FF,
65.2% utilization of the trimmed free area, 61,619 instances), passed every own check and the
views, and its pins differ from ``dge_8bank``'s only on the east edge (run record release-2.0).
In run release-2.1 it signed off with 30 checks (+17.0 ps setup at SS, +7.1 ps hold at FF, clock
slew 57.3 ps at TT, 63.7% utilization, 60,287 instances), and every own check, the views and the
pin comparison passed (run record release-2.1).

Building a level
----------------

``REVISION`` selects the level for every stage target. ``REVISION=trim`` builds ``dge_trim`` in
``build/dge_trim`` from the base's ``build/dge/global/dge_scan.v``, and ``REVISION=8bank`` builds
``dge_8bank`` in ``build/dge_8bank`` from its own synthesis. Each stage saves a database and reruns
only when the content of its inputs changes. ``build/`` should be a link to a folder outside the
checkout, for example under /var/cache. The router and the placer give other layouts at other
thread counts, so the thread count is part of the result.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Target
     - Action
   * - ``make ci``
     - the test command that CI runs (three jobs side by side, described below)
   * - ``make signoff THREADS=7``
     - the planned design in one run: builds ``dge_8bank`` up to global placement, then
       ``dge_8bank`` and ``dge_8bank_trim`` side by side up to the GDS, runs ``signoff run``,
       the own checks and ``make views`` on each, then ``scripts/pin_compare.py`` and the
       trimmed floorplan's row fault. It took 2 h 55 min at 7 threads in run release-2.1. ``RECORD=--record`` writes the figures to
       ``runs/signoff.csv``.
   * - ``make signoff-4bank THREADS=7``
     - the four-bank pair, ``dge`` and ``dge_trim``, the same way in a run of its own, which
       must not share the machine with the eight-bank run. It took 4 h 27 min in run
       release-1.2 (then named ``make signoff``).
   * - ``make synth``, ``floorplan``, ``global``, ``place``
     - synthesis, floorplan with power grid and scan swap, global placement with the scan
       stitch, placement repair
   * - ``make tree``, ``cts``
     - clock tree, then clock balancing with setup and hold repair in both modes
   * - ``make grt``, ``route``
     - global route and repair, then fillers and detailed route
   * - ``make eco``
     - repair on routed parasitics and a second detailed route on the kept guides
   * - ``make recover``
     - power recovery on the routed database: threshold-voltage swaps up on cells whose setup
       slack at SS stays above a 25 ps guard band, written as a list that ``make finish``
       applies with the ECO's own swaps
   * - ``make finish``
     - final database, DEF, netlist, SPEF and GDS (``build/dge/final.*``)
   * - ``make views``
     - hand-off views of one revision (``build/dge/views``, ``build/dge_trim/views``)
   * - ``make level-signoff``
     - sign-off and own checks of one revision
   * - ``make check-floorplan``, ``clock-report``
     - own checks on ``STAGE=global``, ``place``, ``tree``, ``cts`` or ``final``
   * - ``make xcheck``, ``scan-shift``, ``pin-compare``
     - four-state reset simulation of the RTL, scan chain trace and shift on the final netlist,
       pins of the two revisions
   * - ``make check-floorplan-fault``, ``clock-report-fault``, ``xcheck-fault``,
       ``scan-shift-fault``, ``pin-compare-fault``, ``views-fault``
     - each own check on a damaged copy, which must fail
   * - ``make layout-image``
     - a picture of a database (``VIEW=routing`` for the wiring)
   * - ``make unit-image``
     - a picture of a placed database with each unit's cells in their own colour
   * - ``make hash-bench``
     - the hash's unit bench on its own
   * - ``make loop-report``
     - the filter loop's worst paths at SS on a final database and its SPEF (``REVISION=8bank``
       for the eight-bank level), a report with no verdict
   * - ``make model``
     - the Murphi models (outside CI)

``make ci`` runs three jobs side by side, each with 4 threads (``THREADS``).

- The first runs ``signoff run signoff/dge.toml --only lock,design,bench,coverage,mutants`` with
  the flush counter bench shortened to 64 drops, the four-state reset check and its fault run,
  and the hash bench (``make hash-bench``).
- The second takes the base through global placement and runs the floorplan and scan check
  (``scripts/check_floorplan.tcl``) with its fault run, and ``signoff run --early`` on the placed
  database and on the trimmed revision's start netlist.
- The third runs lock, design and bench for the eight-bank level, takes it through global
  placement and runs its floorplan check and ``signoff run --early``.

On a clean clone with an empty HOME it passed in 944 s, on a machine that was building the
eight-bank level's clock tree of run 8bank-full at the same time.
