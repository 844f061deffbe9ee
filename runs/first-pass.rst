First full pass
===============

Run ``first-pass``: the flow of commit e9e92c5 from synthesis to GDS with 8 threads, then
``signoff run -j 8 signoff/dge.toml --record`` and the project's own checks on the final
database. The RTL is that of commit a446cdd. Sign-off's verdict is SIGNOFF FAIL on three checks
(slack, clocks, electrical), whose misses now stand in ``signoff/pending``. Every other check
passes or has nothing to judge.

.. image:: first-pass/layout.png

The picture shows the signal and clock wiring of the final database (supply nets and fillers
hidden). The stage link pins run along the north edge, the DMA link on the east edge below the
notch, and the eight macros along the south edge.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis, floorplan, global placement, placement
     - 194 s, 47 s, 497 s, 274 s
     - as in place-4banks
   * - tree
     - 231 s
     - clk_core skew 219 ps at SS before balancing
   * - cts (balancing and repair)
     - 1,322 s
     - 1,787 balancing buffers, 6,442 hold buffers, +0.2 ps setup, +3.0 ps hold
   * - grt
     - 629 s
     - no overflow (29.9% of the tracks), 1,320 more hold buffers, +5.4 ps setup, +3.9 ps hold
   * - route
     - 2,878 s
     - 0 violations after 7 passes (19,824 after the first), 412,933 um of wire
   * - finish
     - 231 s
     - database, DEF, netlist, SPEF and GDS
   * - sign-off
     - 2,313 s
     - SIGNOFF FAIL, 25 checks pass

The ECO stage (``flow/eco.tcl``) is not in this pass. On OpenROAD's own extraction of the
routed database it found 559 hold endpoints at FF (-23.6 ps) and repaired them with 91 buffers,
but its detailed route then reported 861,117 violations at 30% of the first pass, twice, once
with the fillers placed before the route and once after it. Both runs were stopped. The
incremental global route before it had ended in GRT-0116 (congestion) until it was allowed to.

Timing
------

From ``build/signoff/dge/report.json`` (sign-off's own extraction, 5% derates, macros at
10%, each corner in a session of its own):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - -14.5 ps
     - -137.6 ps (19 endpoints)
     - +4.0 ps
     - 0
   * - func
     - TT
     - +199.0 ps
     - 0
     - +1.4 ps
     - 0
   * - func
     - FF
     - +284.3 ps
     - 0
     - -3.1 ps
     - -12.8 ps (11 endpoints)
   * - shift
     - SS
     - +92.1 ps
     - 0
     - -77.4 ps
     - -294.1 ps (9 endpoints)
   * - shift
     - TT
     - +332.6 ps
     - 0
     - -65.2 ps
     - -246.7 ps (9 endpoints)
   * - shift
     - FF
     - +463.4 ps
     - 0
     - -57.2 ps
     - -229.8 ps (20 endpoints)

::

    fail setup/func/SS: -0.014505 ns (at least 0), record_queue.head[0]_reg/QN to g_type_buffer[0].type_buffer.records.macro/wdata_in[29]; 19 of 23124 endpoints miss, by 0.1376 ns in all
    fail hold/func/FF: -0.003056 ns (at least 0), hash.h1_time[5]_reg/QN to filter.banks[0].slice.digest_time[5]_reg/D; 11 of 23021 endpoints miss, by 0.01278 ns in all
    fail hold/shift/SS: -0.077357 ns (at least 0), scan_in[3] to packer.p1_time[12]_reg/SI; 9 of 23031 endpoints miss, by 0.2941 ns in all
    fail slew/func/TT: 62.171 ps (at most 60), g_ingress[3].ingress.tail_field[169]_reg/CLK; 6 of 11203 pins over
    fail slew/func/SS: 49 pins over; worst g7458/A2 0.3509 ns (at most 0.32), g7465/A2 0.3509 ns (at most 0.32)

- The setup misses all end at the type buffers' write data. Their clocks are aimed about 50 ps
  ahead of the register mean, which helps the read path and the macro hold but takes the same
  from the write path.
- The shift-mode hold misses start at the scan inputs. Functional mode bounds those ports
  without a hold check, so no stage repaired them; the ECO stage adds shift mode's budget.
- OpenROAD's extraction in the finish stage read clk_core setup at +77.7 ps and hold at
  -23.6 ps, so it is more pessimistic than sign-off for hold and more optimistic for setup.
- The clock slew miss sits behind balancing buffers (a BUFx4f driving 28 clock pins), and the
  data slew misses on nets such as a BUFx10 driving 74 loads. Neither was repaired after
  routing.

Clocks
------

``make clock-report STAGE=final`` (the project's own report, with the routed SPEF) passes all
21 items. Port registers of clk_core lie within -12.5 to +20.1 ps of the mean (400.4 ps) at SS
and -9.8 to +8.6 ps at FF, those of dma_clk within -15.3 to +11.4 ps at SS. The macro clock
pins arrive 48.3 to 59.7 ps ahead of their clock's register mean at SS. Sign-off gives a
clk_core insertion delay of 371 ps at SS, 278 ps at TT and 227 ps at FF, a skew of 59.5 ps and
a port skew of 21.6 ps. dma_clk runs from its west pin to the DMA logic in the south-east as the
tree builder drew it, a trunk of buffers with the leaves there (insertion 310 ps at SS).

Power and IR drop
-----------------

The workload run (test=workload, 10.35 us at 941 ps) gives 39.44 mW in all. The macros' share is
an estimate, since their Liberty is typical only and the specification's 2 mW per macro is
added.

.. list-table::
   :header-rows: 1

   * - group
     - power
   * - macros
     - 20.93 mW
   * - sequential
     - 6.14 mW
   * - combinational
     - 6.37 mW
   * - clock network
     - 6.00 mW
   * - internal / switching / leakage
     - 15.09 / 7.22 / 1.13 mW

Static IR drop is 8.28 mV (1.18% of the supply) against 3%, with the rails fed over their M9
straps. The macro clocks are gated: over the same run each macro clock pin toggles at 3.6% to
17.2% of its clock's rate (from sign-off's activity file), the type buffers' read clocks at
4.8% to 15.5% of dma_clk.

Layout and function
-------------------

- DRC (the kit's KLayout deck) 0 violations, router 0 violations, LVS 7 of 7 (pins traced,
  since ASAP7 has no device deck), grid 7 of 7, placement 4 of 4.
- Die 203.04 x 101.52 um (20,612.6 um2 bounding box), core 19,959.4 um2, cells 9,358.2 um2,
  57,167 placed cells with fillers excluded, sign-off's utilization 58.5% (cells, taps and
  macros over the core).
- Bench 17 of 17, coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20, gate
  simulation 24 of 24 on the synthesized and the final netlist, equivalence, RTL match,
  structure and crossings all pass.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan STAGE=final``
     - FAIL, 1 of 49 items: utilization 61.9% of the free core, above the 60% accepted after placement. SLVT 2.0% of 57,167 cells.
   * - ``make clock-report STAGE=final``
     - PASS, 21 items
   * - ``make scan-shift`` (final netlist)
     - SCAN PASS, ten chains, each pattern out after exactly its length
   * - ``make xcheck``
     - XCHECK PASS

The utilization miss comes from the clock balancing and hold buffers (about 9,600 cells), and is
listed as open. The check is left as it is.

Clean checkout
--------------

``make signoff THREADS=8`` also ran in a fresh clone with an empty build folder, from commit
d2c5170. The clone took e9e92c5's changes to the ECO and finish stages while it ran, and make was
restarted once during detailed routing so that the final database came from the route stage.
Every stage that it ran had the same inputs as this record's. Its sign-off run ended in SIGNOFF
FAIL on slack, clocks, electrical and record (that clone had no runs/signoff.csv yet), and 97 of
its 98 figures equal the ones above; only the bench's simulation time differs (6.9 s against
6.5 s). Its final netlist is byte for byte the same, and its GDS differs only in the date fields of
the library and structure headers (984 bytes). The own checks that followed gave the same
results as here (check_floorplan FAIL on utilization only, clock_report PASS, XCHECK PASS,
SCAN PASS), so the target exited with an error, as it must while a check fails.

What was not run
----------------

- No ECO on the routed database completed, so the timing and slew misses above are unrepaired.
- The macros' timing and power rest on a typical-only view, so every figure that touches them is
  an estimate.
