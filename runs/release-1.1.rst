Release 1.1 run
===============

Run ``release-1.1``: ``make signoff THREADS=7 RECORD=--record`` in a clean clone of commit
8e39683 with an empty build folder, started at 04:03 UTC on 2026-12-22 and not interrupted. It
built the base from the RTL of commit a446cdd to global placement, then both revisions side by
side to the GDS (7 threads each), signed each off with ``signoff run``, ran the own checks on
each and compared the pins. ``signoff/pending`` was committed empty before the run (commit
8e39683): release 1.0's four rows were met in runs base-aim and trim-t2b, and the clock slew
misses of those runs had their fix in the flow (commit e9b814e). Nothing in the clone was
changed during the run.

Flow since release 1.0
----------------------

The flow of this run differs from release 1.0's (commit 2024751) in these commits; each is
described in its run record:

- e6a4c70: scan chains stitched by clock gate, then by location (run record hold-buffers).
- 8c058e9: the clock tree built with insertion delay and the macros' clock gates hung on it
  afterwards; one or two delay cells in front of each input's port buffer; the type buffers'
  write clocks aimed from their launching registers (run record hold-buffers).
- 324a2ed: the ECO repairs slew a fifth below the limit.
- 5fcd948: the trimmed floorplan puts the type buffers at the east end of the macro row (run
  record trim-floorplan).
- 3335c95: hold repair at global route and in the ECO keeps setup slack.
- e9b814e: clock balancing splits groups of clock pins more than 30 um apart and aims
  ``dma_clk`` at its latest register (run record hold-buffers). This is the first routed run
  with it.

Stages of the base
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (7 threads)
     - result
   * - synth, floorplan, global, place
     - 166 s, 47 s, 434 s, 336 s
     - 11,203 scan flops in ten chains; 59% utilization after placement repair
   * - tree
     - 299 s
     - clk_core registers 347.5 to 430.4 ps at SS (skew 82.9 ps); dma_clk registers skew 39.2 ps
   * - cts
     - 1,512 s
     - 782 balancing buffers (clk_core registers 394.8 to 427.4 ps at SS, skew 32.6 ps; dma_clk
       registers skew 25.5 ps), 1,093 input delay cells, 1,194 hold buffers; -169.8 ps setup at
       SS before repair and +10.2 ps after, hold +4.1 ps at FF (placement parasitics)
   * - grt
     - 1,143 s
     - 922 slew and fanout buffers, 131 hold buffers; +2.5 ps setup at SS and -5.3 ps hold at FF
       after the final global route, no overflow (29.55% of the tracks)
   * - route
     - 2,672 s
     - 0 violations, 414,566 um of wire
   * - eco
     - 3,409 s
     - routed: -9.5 ps setup (TNS -20.9 ps), -2.1 ps hold at FF; repaired to +13.2 ps and
       +8.0 ps with 756 cells added (674 hold buffers, 82 slew buffers) and 39 resized or moved;
       rerouted on the kept guides to 0 violations, 415,559 um
   * - finish
     - 530 s
     - +4.7 ps setup at SS, +194.3 ps at TT; hold +5.0 ps at FF, +13.0 ps at TT, +18.9 ps at SS
       (the flow's timing on its own extraction)

The base took 2 h 56 min from the RTL to the GDS. The reroute moved setup by 8.5 ps and hold by
3.0 ps from the repaired figures. The final database has 55,097 instances with 2,538 taps and 8
macros (79,856 fillers and decaps besides), of which 9,034 are buffers: 3,092 hold buffers and
input delay cells, 3,302 repair, 1,858 tree and 782 balancing buffers. Without buffers, 46,063
(``scripts/instance_count.tcl``). Release 1.0's base had 61,627, with 8,772 hold and 1,810
balancing buffers.

Stages of the trimmed revision
------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (7 threads)
     - result
   * - floorplan, global, place
     - 37 s, 404 s, 235 s
     - strip of 25.92 um (10.01% of the free area), 56.0% of the trimmed free area at the start
   * - tree
     - 305 s
     - clk_core registers 313.5 to 397.4 ps at SS (skew 83.9 ps)
   * - cts
     - 1,608 s
     - 737 balancing buffers (clk_core registers 360.9 to 391.4 ps at SS, skew 30.5 ps), 1,132
       input delay cells, 126 hold buffers (RSZ-0032); -118.7 ps setup at SS before repair and +8.2 ps
       after, hold +5.0 ps at FF (placement parasitics)
   * - grt
     - 914 s
     - 797 slew and fanout buffers, 53 hold buffers; -10.2 ps setup at SS (TNS -33.4 ps) and
       -3.7 ps hold at FF after the final global route, no overflow (31.78% of the tracks;
       release 1.0: -249.8 ps before repair, 40.3%)
   * - route
     - 2,990 s
     - 0 violations, 406,759 um of wire
   * - eco
     - 3,716 s
     - routed: -21.9 ps setup (TNS -87.5 ps), -4.1 ps hold at FF; repaired to +15.1 ps and
       +8.0 ps with 588 cells added (550 hold buffers, 38 slew buffers) and 31 resized or moved;
       rerouted on the kept guides to 0 violations, 407,943 um
   * - finish
     - 567 s
     - +4.3 ps setup at SS, +215.0 ps at TT; hold +2.2 ps at FF, +11.7 ps at TT, +18.7 ps at SS
       (the flow's timing)

The trimmed revision took 3 h 0 min from the base's global placement to the GDS. The reroute
moved setup by 10.8 ps and hold by 5.8 ps (release 1.0: 47 ps of setup). The final database has
54,189 instances with 2,686 taps and 8 macros (71,238 fillers and decaps besides): 2,379 hold
buffers and input delay cells (1,247 named ``hold*``, 1,132 ``input_delay_*``), 3,184 repair,
1,718 tree and 737 balancing buffers; 46,171 without buffers. The stages' RSZ-0032 lines add up
to 729 hold buffers, 518 fewer than the final database holds by name; in the base both counts
are 1,999. Where the other 518 come from was not traced.

Sign-off of the base
--------------------

``signoff run -j 7 signoff/dge.toml --record``, run by ``make signoff`` on the final database
(44 minutes; the checks as ``report.json`` gives them, in order of their end)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 326 s
    PASS  equiv        6 of 6 items passed, 616 s
    PASS  electrical   13 of 13 items passed, 709 s
    PASS  slack        36 of 36 items passed, 716 s
    PASS  routing      6 of 6 items passed, 875 s
    PASS  ir           2 of 2 items passed, 1136 s
    PASS  bench        17 of 17 items passed, 1293 s
    PASS  drc          3 of 3 items passed, 1530 s
    PASS  clocks       22 of 22 items passed, 2272 s
    PASS  mutants      2 of 2 items passed, 2642 s
    SIGNOFF PASS dge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +4.7 ps in functional mode (TT +178.5 ps, FF +264.6 ps) and +22.2 ps in shift
mode; hold is +5.0 ps at FF, +13.0 ps at TT and +18.9 ps at SS, the same in shift mode. Clock
slew is 40.7 ps at TT (worst ``filter.record_f1[24]_reg/CLK``), port skew at most 17.0 ps on
``clk_core`` and 10.4 ps on ``dma_clk`` at SS, mean ``clk_core`` arrival 369.0 ps at SS and
skew 44.1 ps. IR drop is 0.94% on VDD and 0.96% on VSS (6.71 mV), power 39.14 mW in the workload
at TT (20.93 mW of it the macros, an estimate), DRC 0 with the kit's deck on the 47 windows that
it drew, LVS 7 of 7, router 0, control mutants 20 of 20 and all mutants 96.7%. The finish
stage's setup and hold equal sign-off's to 0.1 ps.

The own checks that ``make signoff`` runs on the same database all pass: ``check_floorplan`` 49
of 49 items (utilization 59.1% of the 15,245 um2 free core, against 60%), ``clock_report`` 21 of
21 (the type buffers' write clocks 13.5 to 14.2 ps ahead of the register mean at SS),
``xcheck``, and ``scan-shift`` (ten chains traced, order and shift).

Sign-off of the trimmed revision
--------------------------------

``signoff run -j 7 signoff/dge_trim.toml --record``, run by ``make signoff`` (33 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  lvs          7 of 7 items passed, 336 s
    PASS  electrical   13 of 13 items passed, 427 s
    PASS  slack        36 of 36 items passed, 435 s
    PASS  routing      6 of 6 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 1521 s
    PASS  mutants      2 of 2 items passed, 1711 s
    PASS  clocks       22 of 22 items passed, 1952 s
    SIGNOFF PASS dge_trim: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +4.3 ps in functional mode (TT +216.8 ps, FF +293.6 ps) and +59.6 ps in shift
mode; hold is +2.2 ps at FF, +11.7 ps at TT and +18.7 ps at SS, the same in shift mode. Clock
slew is 41.5 ps at TT, port skew at most 16.8 ps at SS, mean ``clk_core`` arrival 346.8 ps and
skew 42.3 ps. IR drop is 1.03% on VDD and 1.12% on VSS (7.84 mV), power 38.32 mW, DRC 0 on 40
windows, LVS 7 of 7, router 0; the frozen-netlist check counts 8,464 cells added, 1,746 removed
and 239 resized against the base's scanned netlist, and equivalence holds.

The trimmed configuration runs the bench without the flush counter bench, so its draw of
control mutants leaves survivor 110 (``rtl/dge_regs.sv:231``, a drop counter's bit 22 stuck at
0) alive (95.0%); the base's run, with the flush counter bench, kills all 20. The RTL of both is
the same; the trimmed configuration was not changed.

The own checks on the trimmed revision: ``check_floorplan`` passes 51 of 51 items (utilization
64.4% of the 13,720 um2 free core, against 66.7%; the buffer row ends at 141.13 um), ``xcheck``
and ``scan-shift`` pass, and ``clock_report`` fails 4 of 21 items::

    FAIL  macro_early/clk_core: g_type_buffer[0].type_buffer.records.macro/wclk on clk_core, ss 4.3, ff -9.9 ps from the register mean
    FAIL  macro_early/clk_core: g_type_buffer[1].type_buffer.records.macro/wclk on clk_core, ss 3.5, ff -10.5 ps from the register mean
    FAIL  macro_early/clk_core: g_type_buffer[2].type_buffer.records.macro/wclk on clk_core, ss 7.5, ff -7.1 ps from the register mean
    FAIL  macro_early/clk_core: g_type_buffer[3].type_buffer.records.macro/wclk on clk_core, ss 7.0, ff -7.6 ps from the register mean
    clock_report: FAIL, 4 of 21 items on build/dge_trim/final.odb

The write clocks were aimed 15 ps ahead of their launching registers at the balancing stage, on
placement parasitics; on the routed database they arrive after the register mean at SS, by up
to 7.5 ps, while in the base the same aim left them 13.5 to 14.2 ps ahead. Run trim-t2b, with
the same aim and without the split balancing groups, had two of them 3.9 ps after the mean. The
item is listed in ``signoff/pending`` as ``clock_report-trim/macro_early`` (a project row,
which sign-off does not read). Sign-off's own macro clock items and hold into the type buffers
pass; the lead at FF is 7.1 to 10.5 ps.

End of the run
--------------

``scripts/pin_compare.py`` on the two final DEFs::

    pins: 1229 compared, 1160 fixed pins unchanged, 69 DMA pins, east edge at x = 177.120 um (base 203.040 um), DMA pins shifted 0.000 um along it
    PINS PASS

``make signoff`` ended at 07:54 UTC (3 h 51 min) with status 2, from the trimmed revision's
``clock_report``; every other own check and the pin comparison passed. ``runs/signoff.csv``
holds the figures that ``--record`` wrote for both revisions.

Release sign-off
----------------

``signoff run -j 7 signoff/NAME.toml --release --out build/signoff/NAME-release`` on each
revision's final database, in the same clone after ``make signoff``, both side by side (about
30 minutes). Before it, the row ``clock_report-trim/macro_early`` was added to the clone's
``signoff/pending``, with the text that the repository now holds; it is a project row, which
sign-off does not judge, and nothing else in the clone changed::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dge_trim: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off views and pictures
---------------------------

``flow/views.sh`` (what ``make views`` runs) with 1 thread, on each final database in the same
build folder while the sign-off runs went on: the base's views passed their 27 checks, and the
trimmed revision's passed their 27. The pictures are ``scripts/layout_png.tcl`` with
``PIXELS=500`` and ``make unit-image``'s scripts on the final databases.

.. image:: release-1.1/layout.png
.. image:: release-1.1/units.png
.. image:: release-1.1/layout_trim.png
.. image:: release-1.1/units_trim.png
