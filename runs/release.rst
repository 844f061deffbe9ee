Release run
===========

Run ``release``: ``make signoff THREADS=6 RECORD=--record`` in a clean clone of the repository
with an empty build folder, which builds both revisions from the RTL of commit a446cdd, signs
each off, runs the own checks and compares the pins. It started on commit b4e9188. The base's
global-route stage stopped (see below), and make was started again on commit 2024751 in the
same folder; the stages up to cts were kept by their stamps, since their inputs are the same in
both commits, and every later stage ran on 2024751. The trimmed revision's global-route stage
was stopped with it and ran again from its start.

Flow changes in this run
------------------------

- Commit 875c7db: the ECO routes the block again on the guides of its incremental global
  route, instead of making new guides with a full global route (see ECO reroute below).
- Commit 2024751: the global-route stage ends with a full global route after its repair,
  instead of ``global_route -end_incremental``, which stopped the base with::

      [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (335, 80) usage=65535 limit=3300
      Error: grt.tcl, 40 GRT-0228

  A usage of 65535 is a 16-bit count run below zero. The repair commands keep their own
  incremental routing for their parasitics, and the route stage makes new guides on the
  filled placement in any case. The ECO keeps its incremental global route, since its reroute
  now uses those guides, and falls back to a full one if that stops.

ECO reroute
-----------

The second ECO run of the base (closure-eco2, run record closure) repaired setup at SS to
+12.3 ps and hold at FF to +8.0 ps, and after its reroute on new guides sign-off read -19.6 ps
setup: the paths into the type buffers' write data moved by 32 ps. Two reroutes of the same
repair were run on closure's routed database, each in a build folder of its own with 4 threads,
beside the release run:

.. list-table::
   :header-rows: 1

   * - run
     - reroute
     - result
   * - eco-wires
     - only the wires of the 1,799 nets whose pins, cells or places changed are removed (914 of
       them routed); the other nets keep their wires and guides
     - the router reached 914,930 violations at 30% of its first pass and took 15.6 GB; stopped
   * - eco-guides
     - every signal wire removed; the guides of the incremental global route kept
       (commit 875c7db)
     - 0 router violations after 1 h 41 min of detailed routing, 435,382 um of wire; setup at
       SS +7.5 ps, hold at FF +4.6 ps in both modes, setup at TT +229.3 ps (the flow's timing
       on its own extraction, which equals sign-off's to 0.1 ps)

With the guides kept, the repaired setup slack moved by 4.8 ps and hold by 3.4 ps, against 32 ps
on new guides. The first row is why the ECO removes every wire. ``flow/finish.tcl`` and
``flow/gds.sh`` then made eco-guides' final database and GDS, and sign-off judged its slack and
electrical checks (``signoff run -j 3 signoff/dge.toml --only slack,electrical``, in a clone of
commit 2024751 whose ``build/dge/final.*`` point at them)::

    PASS  electrical   13 of 13 items passed, 586 s
    FAIL  slack        36 of 37 items passed, 588 s
            fail pending/setup/func/SS: nothing fails under the pending row dge:slack:setup/func/SS: remove the row
    figures: period_ns=0.941 setup_slack_ns=0.007488 hold_slack_ns=0.004587

Every setup and hold item passes in both modes at SS, TT and FF; the one failure is the pending
row for the base's setup, which the committed pending list still held at that time.

Write clock of the type buffers
-------------------------------

A probe with the flow's timing at SS (one corner loaded) read the clock arrivals that the setup
misses into the type buffers' write data come from:

.. list-table::
   :header-rows: 1

   * - database
     - register mean
     - record queue head
     - write clocks
   * - closure, after clock balancing (placement parasitics)
     - target 400.6 ps
     - 430.3 ps (eight balancing buffers)
     - 399.9 to 401.8 ps
   * - closure, routed (route SPEF)
     - 396.4 ps
     - 390.2 ps
     - 361.6 to 362.4 ps

The balancing aimed the write clocks 20 ps ahead of the target. On the routed database they
arrive 28 ps ahead of the queue head registers that launch the write data, and 34 ps ahead of
the register mean, and the write clock's own branch (two balancing buffers and the write gate)
takes the early derate against the late one on the head registers' eight. The own clock check
requires every macro clock to arrive no later than the register mean, so the write clocks can
move later by about 30 ps at most; that alone does not cover the 32 ps that a reroute moved
these paths, and it was not tried.

Stages of the base
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (6 threads)
     - result
   * - synth, floorplan, global, place
     - 177 s, 50 s, 560 s, 315 s
     - as in run closure
   * - tree
     - 246 s
     - clk_core registers 220 to 439 ps at SS, skew 218 ps
   * - cts
     - 2,445 s
     - 1,810 balancing buffers (clk_core registers 392 to 440 ps at SS, macros 355 to 378 ps),
       7,422 hold buffers; -11.9 ps setup at SS, +4.9 ps hold at FF (placement parasitics)
   * - grt (first start, commit b4e9188)
     - 1,099 s
     - stopped with GRT-0228 in ``global_route -end_incremental`` after the repair
   * - grt (commit 2024751)
     - 1,502 s
     - 897 slew and fanout buffers, 303 hold buffers; after the final global route -9.8 ps
       setup at SS and -9.2 ps hold at FF, no overflow (29.6% of the tracks)
   * - route
     - 4,184 s
     - 0 violations, 416,897 um of wire
   * - eco
     - 5,146 s
     - routed: -19.0 ps setup (TNS -218.2 ps), -5.3 ps hold at FF; repaired to +13.3 ps and
       +8.0 ps with 1,013 cells added (984 hold buffers, 29 slew buffers) and 78 resized or
       moved; rerouted on the kept guides to 0 violations, 419,001 um
   * - finish
     - 711 s
     - +4.3 ps setup at SS, +217.1 ps at TT; hold +1.6 ps at FF, +8.5 ps at TT, +12.9 ps at SS,
       the same in shift mode; no slew, capacitance or fanout violation

The reroute moved setup by 9.0 ps and hold by 6.4 ps from the repaired figures. The final
database has 61,627 instances with 2,538 taps and 8 macros (81,890 fillers and decaps besides),
of which 15,573 are buffers: 8,772 hold, 3,171 repair, 1,820 tree and 1,810 balancing buffers.
Without buffers, 46,054 (``scripts/instance_count.tcl``).

Sign-off of the base
--------------------

``signoff run -j 6 signoff/dge.toml --record``, run by ``make signoff`` on the final database
(about 57 minutes, most of it the mutants with the full-length flush counter bench)::

    PASS  lvs          7 of 7 items passed, 389 s
    PASS  electrical   13 of 13 items passed, 675 s
    PASS  slack        36 of 36 items passed, 681 s
    PASS  ir           2 of 2 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 2296 s
    PASS  clocks       22 of 22 items passed, 2414 s
    PASS  mutants      2 of 2 items passed, 3440 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +4.3 ps in functional mode and +33.0 ps in shift mode; hold is +1.6 ps at FF,
+8.5 ps at TT and +12.9 ps at SS (shift mode +1.6, +8.5 and +12.6 ps). Clock slew is 48.6 ps
at TT, port skew at most 13.9 ps on ``clk_core`` and 11.6 ps on ``dma_clk`` at SS, mean
``clk_core`` arrival 368.3 ps at SS and skew 51.1 ps. IR drop is 1.06% on VDD and 0.95% on VSS,
power 39.94 mW in the workload (20.93 mW of it the macros, an estimate), DRC 0 with the kit's
deck, and the die area 20,612.6 um2 against the goal of 20,613. Before the run, the pending row
for the base's setup was taken out of the clean clone's ``signoff/pending``, once the finish
stage's timing (which equalled sign-off's to 0.1 ps in run correlation) showed setup met;
otherwise sign-off would have failed the row as one that nothing fails under.

The own checks that ``make signoff`` runs on the same database: ``clock_report`` 21 of 21,
``xcheck`` and ``scan-shift`` (ten chains traced, order and shift) pass, and ``check_floorplan``
passes 48 of 49 items and fails utilization (63.5% of the 15,245 um2 free core against 60%).
The base's hand-off views (``make views REVISION=base``) passed their 27 checks. The layout
picture is ``make layout-image`` with ``PIXELS=500``.

.. image:: release/layout.png

Trimmed revision
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (6 threads)
     - result
   * - floorplan, global, place
     - 51 s, 467 s, 253 s
     - as in run closure
   * - tree, cts
     - 311 s, 2,502 s
     - -141.7 ps setup, +4.9 ps hold (placement parasitics), as in run closure
   * - grt
     - 1,754 s
     - -249.8 ps setup before the repair; 778 slew and fanout buffers; no overflow (40.3% of the
       tracks)
   * - route
     - 6,296 s
     - 0 violations, 511,289 um of wire
   * - eco
     - 6,336 s
     - routed: -69.1 ps setup (TNS -1,980.3 ps), -6.0 ps hold at FF; repaired to +12.6 ps and
       +8.0 ps with 575 cells added (559 hold buffers, 16 slew buffers) and 142 resized or
       moved; rerouted on the kept guides to 0 violations, 513,492 um
   * - finish
     - 712 s
     - -34.5 ps setup at SS (TNS -1,022.5 ps), +192.8 ps at TT; hold +5.3 ps at FF, +8.7 ps at
       TT, +10.2 ps at SS, the same in shift mode; 2 pins over the slew limit (321.1 and 320.1 ps)

The reroute moved the trimmed revision's setup by 47 ps, against 9 ps in the base: its paths from
the record queue into the type buffers' write data cross the south-east region that the queue,
the DMA logic and the buffers share. The pending row for its hold was taken out of the clean
clone's ``signoff/pending`` before its sign-off, as for the base.

Its sign-off (``signoff run -j 6 signoff/dge_trim.toml --record``, by ``make signoff``)::

    PASS  frozen       2 of 2 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 430 s
    PASS  lvs          7 of 7 items passed, 460 s
    OPEN  electrical   11 of 13 items passed, 1140 s
    OPEN  slack        35 of 36 items passed, 1150 s
    PASS  drc          3 of 3 items passed, 2218 s
    PASS  clocks       22 of 22 items passed, 2799 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN dge_trim (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Slack fails on setup at SS alone: -34.5 ps on 65 of 23,124 endpoints (1,023 ps in all), from
``record_queue.head`` into the type buffers' write data; hold is +5.3 ps at FF in both modes.
Electrical fails on two pins at 321.1 and 320.1 ps against 320 ps at SS. Both are rows of
``signoff/pending``, so the verdict is SIGNOFF OPEN. Clock slew is 55.5 ps, port skew 22.1 ps,
IR drop 0.99% on VDD and 0.97% on VSS, power 40.69 mW, DRC 0, and the die area 17,981.2 um2
against its goal of 17,982. The own checks: ``clock_report`` 21 of 21, ``xcheck`` and
``scan-shift`` pass, ``check_floorplan`` fails utilization (69.8% of the 13,720 um2 free core
against 66.7%). The views (``make views REVISION=trim``) passed their 27 checks, and
``scripts/pin_compare.py`` passed on the two final DEFs.

Release sign-off of the base
----------------------------

``signoff run -j 8 signoff/dge.toml --release`` on the base's final database, in the same clone
after ``make signoff``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run was not made for the trimmed revision, whose verdict is SIGNOFF OPEN.

End of the run
--------------

``scripts/pin_compare.py`` on the two final DEFs::

    pins: 1229 compared, 1160 fixed pins unchanged, 69 DMA pins, east edge at x = 177.120 um (base 203.040 um), DMA pins shifted 0.000 um along it
    PINS PASS

``make signoff`` then ended with status 2: ``check_floorplan`` failed its utilization item on
both revisions, and each level's target fails when an own check fails. Every other own check
and the pin comparison passed.

Which pending rows changed
--------------------------

Before each level's sign-off, a helper script outside the repository compared the finish
stage's timing with the clone's ``signoff/pending`` and took out the rows whose items passed
there: ``dge:slack:setup/func/SS`` and ``dge_trim:slack:hold/*/FF``. The committed
``signoff/pending`` now holds the same rows, with the release run's figures in their text.

.. image:: release/layout_trim.png
