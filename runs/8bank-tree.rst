Run 8bank-tree
==============

The eight-bank level's clock tree, rebuilt at its cause, and its write clocks aimed further
ahead. ``make REVISION=8bank BUILD=build/dge_8bank-dev THREADS=7 finish`` on commit 41b14ec,
started at 09:34 UTC on 2026-12-23 from copies of run 8bank-full's synthesis, floorplan, global
placement and placement (their stamps unchanged), so only the tree and later stages ran again.
The trials below ran ``flow/tree.tcl`` with 3 or 4 threads on the same placement.

Cause
-----

``make clock-branches STAGE=tree`` (``scripts/clock_branches.tcl``) lists the ``clk_core``
registers by the clock gate above them. On run 8bank-full's tree the branches' means ran from
366.8 ps (three event counters) to 467.9 ps (the hold register), and the gates' own clock pins
arrived from 228 to 372 ps. The spread came from the tree above the gates, not from the
branches below them. Lines from runs/8bank-tree/branches_8bank-full.txt::

    record_queue.entry[0].gate.gate   258  mean  401.2  ...  gate  264.2 from clkbuf_leaf_18_clk_core
    record_queue.entry[2].gate.gate   258  mean  451.2  ...  gate  314.9 from clkbuf_leaf_17_clk_core

The eight record queue entries are alike and sit together at x = 182 to 217 um, yet four of
them came 50 ps after the other four. The builder clusters the 101 clock gates of
``clk_core`` in groups of up to four over as much as 67.2 um (CTS-0029), drives each group from
one leaf buffer, and balances the groups with delay buffers (35 of them, BUFx24). A group then
takes the delay that its latest member needs, so gates with short branches behind them (the
32-register counters, 60 ps from gate to register) shared a group and its delay with gates 100
ps deep (the ingress heads, 258 registers over 126 um). Balancing to the 90th percentile then
had to lift every leaf net of the early groups, 2,002 buffers for ``clk_core``.

Fix
---

``flow/tree_8bank.tcl`` limits the gate clusters to 20 um before it runs ``flow/tree.tcl``
(``set_cts_config -macro_clustering_size 4 -macro_clustering_max_diameter 20``), so each group
holds gates that lie together and have like branches. The four-bank revisions keep the stock
clustering, and their stage stamps are unchanged (``make release-stamps``).

.. list-table:: Trials on run 8bank-full's placement, ``clk_core`` registers at SS after the tree
   :header-rows: 1

   * - gate clusters
     - spread after the tree
     - note
   * - stock (up to 4, 67.2 um), run 8bank-full
     - 363.0 to 469.0 ps, 106.0 ps
     - 2,002 ``clk_core`` balancing buffers
   * - stock, ``-delay_buffer_derate 0.5``
     - 363.0 to 469.0 ps, 106.0 ps
     - no change
   * - single gates
     - none
     - stopped with ORD-2008
   * - up to 2, 10 um
     - 356.0 to 444.5 ps, 88.5 ps
     -
   * - up to 2, 20 um
     - 364.6 to 450.6 ps, 86.0 ps
     - 1,242 ``clk_core`` balancing buffers
   * - up to 4, 20 um (chosen)
     - 370.7 to 443.5 ps, 72.8 ps
     - 967 ``clk_core`` balancing buffers
   * - up to 4, 30 um
     - 354.5 to 452.9 ps, 98.4 ps
     -
   * - up to 8, 20 um
     - 334.8 to 440.7 ps, 105.9 ps
     -

The balancing counts of the trials come from the balancing step of ``flow/cts.tcl`` alone, run
on each trial's tree. With 20 um clusters of up to four, the record queue entries lie at 385 to
416 ps and the gates' clock pins at 238 to 333 ps.

What remains are branches that one gate drives across the whole row. The F1 and F2 hit
registers, the H2 registers and the second packer stage each have one gate for 324 to 594
registers from x = 68 to 213 um, and inside such a branch the registers lie 44 to 62 ps apart
(``filter.f1_gate``: 380.9 to 443.5 ps). Only a gate per region would shorten them, which
changes the netlist, and the trimmed revision's netlist is frozen, so this was not tried.

Write clocks
------------

``flow/cts_8bank.tcl`` runs ``flow/cts.tcl`` with the type buffers' write clocks aimed 35 ps
ahead of their launching registers, as in the trimmed revision, instead of 15 ps. The balancing
reported ``write clocks 35.0 ps ahead of their launching registers`` for every clock.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 8bank-full
     - run 8bank-tree
     - base, run release-1.2
   * - ``clk_core`` registers after the tree (SS)
     - 363.0 to 469.0 ps, skew 106.0 ps
     - 370.7 to 443.5 ps, skew 72.8 ps
     - 347.5 to 430.4 ps, skew 82.9 ps
   * - tree buffers (``clkbuf_*``, ``delaybuf_*``)
     - 1,331 and 35
     - 1,334 and 31
     - 1,132 and 33
   * - balancing buffers (``clk_core``, ``dma_clk``, ``cfg_clk``)
     - 2,071 (2,002, 67, 2)
     - 1,036 (967, 67, 2)
     - 782
   * - ``clk_core`` registers after balancing (SS)
     - 444.5 to 476.3 ps, mean 457.4 ps
     - 407.0 to 443.5 ps, mean 419.2 ps
     - 394.8 to 427.4 ps, mean 409.0 ps
   * - input delay cells
     - 1,402
     - 1,120
     - 1,093
   * - tree and cts stage times (8 and 7 threads)
     - 321 s and 2,234 s
     - 289 s and 2,035 s
     - 266 s and 1,696 s (7 threads)

The ``clk_core`` insertion delay at SS fell by 38 ps with the balancing, and the balancing
buffers halved. The cts stage is still mostly hold repair, so it took only 9% less time.

Routed result
-------------

The run went on to the GDS with the stage scripts unchanged after the tree, then into
``signoff run -j 7 signoff/dge_8bank.toml``, the own checks and the views
(``make REVISION=8bank THREADS=7 level-signoff``, started at 12:12 UTC on the finished build
after it was moved to ``build/dge_8bank``).

.. list-table:: Stages, 7 threads
   :header-rows: 1

   * - stage
     - run 8bank-tree
     - run 8bank-full (8 threads)
   * - tree, cts
     - 289 s, 2,035 s
     - 321 s, 2,234 s
   * - grt
     - 1,148 s, no overflow, 28.86% of the tracks, -3.4 ps at SS
     - 1,423 s, no overflow, 29.27%, -9.0 ps
   * - route
     - 2,229 s, 0 violations
     - 2,449 s, 0 violations
   * - eco
     - 2,942 s, 760 cells added, 0 swaps
     - 3,909 s, 809 cells added, 0 swaps
   * - finish
     - 536 s, +7.5 ps setup at SS, +4.6 ps hold at FF
     - 736 s, +10.8 ps and +5.0 ps
   * - tree to GDS
     - 2 h 33 min
     - 3 h 10 min

Sign-off::

    PASS  slack        36 of 36 items passed, 450 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dge_8bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Sign-off figures (report.json of each run)
   :header-rows: 1

   * - figure
     - run 8bank-full
     - run 8bank-tree
   * - setup at SS, func (shift)
     - +10.8 ps (+20.8 ps)
     - +7.5 ps (+18.9 ps)
   * - hold at FF (TT, SS)
     - +5.0 ps (+12.8, +15.1 ps)
     - +4.6 ps (+12.8, +18.0 ps)
   * - clock skew, clock slew
     - 44.8 ps, 41.8 ps
     - 42.7 ps, 47.9 ps
   * - ``clk_core`` arrival at SS (sign-off's figure)
     - not taken
     - 389.9 ps
   * - power, of it the macros (estimate)
     - 49.10 mW, 29.41 mW
     - 48.64 mW, 29.41 mW
   * - IR drop, worst rail
     - 0.94%
     - 0.94%
   * - instances (``scripts/instance_count.tcl``)
     - 63,755
     - 61,892
   * - of them hold buffers and input delay cells
     - 3,566
     - 2,742
   * - wire
     - 468,525 um
     - 461,507 um

Own checks on the final database:

- ``check_floorplan`` passes 63 of 63 items. Utilization is 59.0% of the 17,080 um2 free core
  (run 8bank-full 60.2%, which failed).
- ``clock_report`` fails 1 item. The write clocks now arrive 28.2 to 29.8 ps ahead of the
  register mean at SS (23.4 to 24.3 ps at FF), against 1.2 ps ahead to 1.4 ps after it in run
  8bank-full, so ``macro_early`` passes. The new miss is a ``dma_clk`` port register::

      FAIL  port_registers/dma_clk/ss: 192 registers, east 192 from -10.2 to 31.4 ps from the mean
            310.4 ps, worst g_type_buffer[3].type_buffer.read_gray[4]_reg/CLK (window 30.0 ps)

  The ``dma_clk`` tree is the same as in run 8bank-full (one branch about 50 ps late after the
  tree, 62.8 ps of skew, 67 balancing buffers that lift the rest to it). Its port registers passed
  there and miss by 1.4 ps here. It stands in ``signoff/pending``.
- ``xcheck`` and ``scan-shift`` pass (ten chains traced in order, each pattern out after exactly
  its length).
- The views pass their 27 checks (``views check: PASS, 27 items``). At SS the views' insertion
  delay is 326.8 ps for ``clk_core``, 270.9 ps for ``dma_clk`` and 131.3 ps for ``cfg_clk``.

Pictures: runs/8bank-tree/layout.png and runs/8bank-tree/units.png (final database). Not run on
this build: ``signoff run --record`` (runs/signoff.csv keeps run 8bank-full's row, and the record
check held this run to it), ``signoff run --release``, the loop and hash reports.
