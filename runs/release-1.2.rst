Release 1.2 run
===============

Run ``release-1.2``: ``make signoff THREADS=7 RECORD=--record`` in a clean clone of commit
b1f338a with an empty build folder, started at 20:58 UTC on 2026-12-22 and not interrupted. It
built the base from the RTL (frozen at commit a446cdd, with the bank-count define of cf4cdeb)
to global placement, then both revisions side by
side to the GDS (7 threads each). For each revision it then ran ``signoff run``, the own checks
and the hand-off views, and at the end it compared the pins. ``signoff/pending`` was committed
empty before the run. Nothing in the clone was changed during the run.

Flow since release 1.1
----------------------

- 4142b48: the trimmed revision aims its write clocks 35 ps ahead (run record release-1.1b).
- cf4cdeb, f3ed6fe: synthesis and the four-state check read a level's own design file. The
  base's netlist is byte-equal to release 1.1's.
- d472350: floorplan, global placement and the floorplan check accept the eight-bank level.
  The base and trimmed floorplans are byte-equal DEFs to release 1.1's.
- 24fcf8e: the hash bench and its fault entry, and the flush counter bench in the trimmed
  configuration. ``make signoff`` builds and checks the views.
- b1f338a: after its reroute, the ECO mends the endpoints that are still short by
  threshold-voltage swaps (run record release-1.1b).

Stages
------

.. list-table:: Wall time at 7 threads
   :header-rows: 1

   * - stage
     - base
     - trimmed
   * - synth, floorplan, global
     - 161 s, 37 s, 423 s
     - from the base's global placement; 32 s, 432 s
   * - place, tree
     - 365 s, 266 s
     - 208 s, 261 s
   * - cts
     - 1,696 s
     - 1,802 s
   * - grt
     - 1,388 s
     - 1,093 s
   * - route
     - 2,514 s
     - 2,897 s
   * - eco
     - 3,337 s
     - 3,586 s
   * - finish
     - 536 s
     - 593 s
   * - to the GDS
     - 2 h 59 min
     - 3 h 2 min after the base's global placement

Up to the ECO's new step, the base gave release 1.1's figures at every stage. Its clock tree
is the same, with 782 balancing buffers, 1,093 input delay cells and the same hold buffers. Its
repair reached +13.2 ps and +8.0 ps, and its reroute gave 0 violations and 415,559 um of wire.
After the reroute the 277 endpoints within 50 ps had moved by -17.3 to +6.5 ps. None was short,
so no swap was made, and the finish stage read +4.7 ps setup at SS and +5.0 ps hold at FF, as
in release 1.1.

The trimmed revision repeated run trim-swap. Its global route used 31.79% of the tracks with no
overflow. The ECO added 705 cells and its reroute gave 0 violations and 410,766 um of wire. The
reroute left ``merge.merge_field[69]_reg/D`` at -0.7 ps. One swap, ``hold6389`` from
``HB4xp67_ASAP7_75t_R`` to ``_L``, took it to +2.8 ps. The finish stage read +2.8 ps setup at
SS (TT +210.5 ps) and +0.9 ps hold at FF (TT +10.7 ps, SS +19.1 ps).

Instances
---------

``scripts/instance_count.tcl`` on the final databases gives the table below. The hold buffers
are named ``hold*`` and the input delay cells ``input_delay_*``. The ``hold*`` count comes from
the database, because the installed resizer's ``RSZ-0032`` lines undercount: in the trimmed
revision the stages printed 126, 61 and 471, against 1,337 in the database (run record
release-1.1b).

.. list-table:: Instances by class, run release-1.2
   :header-rows: 1

   * - class
     - base
     - trimmed
   * - logic cells
     - 43,517
     - 43,475
   * - macros
     - 8
     - 8
   * - taps
     - 2,538
     - 2,686
   * - repair buffers (placement, slew, fanout, setup)
     - 3,302
     - 3,184
   * - clock tree buffers
     - 1,858
     - 1,718
   * - balancing buffers
     - 782
     - 736
   * - hold buffers
     - 1,999
     - 1,337
   * - input delay cells
     - 1,093
     - 1,132
   * - instances
     - 55,097
     - 54,276
   * - without buffers (logic, macros, taps)
     - 46,063
     - 46,169
   * - fillers and decaps, besides
     - 79,856
     - 71,132

Sign-off
--------

``signoff run -j 7 signoff/NAME.toml --record`` for each revision, run by ``make signoff``::

    SIGNOFF PASS dge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS dge_trim: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: Sign-off figures, run release-1.2
   :header-rows: 1

   * - item
     - base
     - trimmed
   * - setup at SS, functional
     - +4.7 ps (record queue head to a type buffer's write data)
     - +2.8 ps (``head_full_reg`` to ``merge.merge_field[105]_reg/D``)
   * - setup at TT and FF
     - +178.5 ps, +264.6 ps
     - +211.0 ps, +287.2 ps
   * - setup at SS, shift mode
     - +22.2 ps
     - +48.4 ps
   * - hold at FF, TT and SS, both modes
     - +5.0, +13.0 and +18.9 ps
     - +0.9, +10.7 and +19.1 ps
   * - port skew at SS, clk_core and dma_clk
     - 17.0 ps and 10.4 ps
     - 18.1 ps and 11.3 ps
   * - clock slew at TT
     - 40.7 ps
     - 54.3 ps
   * - power (workload, TT), static IR drop
     - 39.14 mW; VDD 0.94%, VSS 0.96% (6.71 mV)
     - 38.35 mW; VDD 1.03%, VSS 1.12% (7.81 mV)
   * - DRC, LVS, router
     - 0 (258 rules), 7 of 7, 0
     - 0 (258 rules), 7 of 7, 0
   * - mutants, control mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - faults
     - the CRC-40 fault makes the hash bench print BENCH FAIL
     - the same
   * - frozen netlist, equivalence
     - not applicable
     - 0 changes in logic and ports; 11,219 registers and 115 outputs proved equal

The trimmed configuration's flush counter bench killed control mutant 110, which release 1.1's
trimmed run left alive. Both draws list one survivor, the CRC-40 constant-slot mutant, which
signoff's mutants never take to the hash bench. The fault entry covers it.

Own checks, views and pins
--------------------------

``make signoff`` ran the own checks on each final database after its sign-off run.

- ``check_floorplan`` passed 49 of 49 items on the base (59.1% of the 15,245 um2 free core,
  SLVT 3.0%) and 51 of 51 on the trimmed revision (64.5% of 13,720 um2, SLVT 2.5%).
- ``clock_report`` passed 21 of 21 on both. The base's write clocks arrive 13.5 to 14.2 ps ahead
  of the register mean at SS, and the trimmed revision's 17.8 to 20.4 ps ahead (20.6 to 22.8 ps
  at FF). The clk_core port registers lie from 15.4 ps before to 17.6 ps after their mean at SS in
  the base, and from 7.3 ps before to 19.2 ps after it in the trimmed revision, against a
  window of 30 ps.
- ``xcheck`` and ``scan-shift`` passed on both (ten chains, order as in the chain file).
- ``make views`` built both revisions' views, and each passed its 27 checks. The sizes,
  insertion delays and the timing-model example are in the integration notes.
- The pin comparison passed::

    pins: 1229 compared, 1160 fixed pins unchanged, 69 DMA pins, east edge at x = 177.120 um (base 203.040 um), DMA pins shifted 0.000 um along it
    PINS PASS

``make signoff`` ended with status 0 at 01:25 UTC on 2026-12-23, 4 h 27 min after it started.

Release bars
------------

``signoff run -j 7 signoff/NAME.toml --release`` on both revisions, on the same build and each
with its own output folder, from 01:09 UTC::

    SIGNOFF PASS dge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dge_trim: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was open, and the record check held both runs to the figures that ``make signoff`` had
recorded.
