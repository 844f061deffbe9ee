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
