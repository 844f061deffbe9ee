Run 8bank-full
==============

The eight-bank level's first full pass: ``make signoff-8bank THREADS=8`` on commit 5e42a93,
started at 02:38 UTC on 2026-12-23 from the synthesis, floorplan and global placement of run
8bank-global, whose inputs had not changed (the stage stamps hash their inputs). It built the
level to the GDS with the base's stage scripts (``REVISION=8bank``), then ran ``signoff run -j 8
signoff/dge_8bank.toml``, the own checks on the final database and the hand-off views. Nothing
in the flow's files was changed during the run. ``signoff/pending`` had no row for this level.

Stages
------

.. list-table:: Wall time at 8 threads
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synth, floorplan, global
     - 201 s, 37 s, 617 s
     - run 8bank-global (4 threads)
   * - place
     - 295 s
     - +21.3 ps setup at SS, -4.1 ps hold at FF before the tree; 12,329 um2, 53%
   * - tree
     - 321 s
     - ``clk_core`` registers 363.0 to 469.0 ps at SS (106.0 ps of skew), macros 308.9 to 398.4 ps
   * - cts
     - 2,234 s
     - 2,071 balancing buffers (2,002 on ``clk_core``); ``clk_core`` registers 444.5 to 476.3 ps
       (31.8 ps), macros 409.0 to 453.3 ps (44.3 ps); after repair +7.4 ps setup at SS and +4.9 ps
       hold at FF
   * - grt
     - 1,423 s
     - no overflow, 29.27% of the tracks; after repair -9.0 ps setup at SS (TNS -20.9 ps) and
       +0.1 ps hold at FF
   * - route
     - 2,449 s
     - 0 violations, 466,964 um of wire
   * - eco
     - 3,909 s
     - routed extraction +7.0 ps and -2.5 ps (TNS -3.5 ps); 809 instances added and 5 resized or
       moved, to +13.0 ps and +8.0 ps; the reroute gave 0 violations and 468,525 um of wire, moved
       the 460 endpoints within 50 ps by -15.2 to +12.5 ps and left none short, so no swap
   * - finish
     - 736 s
     - +10.8 ps setup at SS (TT +181.8 ps), +5.0 ps hold at FF (TT +12.8 ps)
   * - to the GDS
     - 3 h 10 min
     - from the global placement

At global route the worst path ran from ``record_queue.head[1]_reg`` to the write data of type
buffer 0 (-9.0 ps), the path that the plan left to this level's own global route (review row
E6). Its capture clock arrived 74.7 ps before the launching register at SS on global-route
parasitics. On the routed extraction it met, and after the ECO the type buffers' write data had
+13.4 ps.

Instances
---------

``scripts/instance_count.tcl`` on ``build/dge_8bank/final.odb``; the hold buffers (``hold*``) and
the input delay cells (``input_delay_*``) are counted apart from the database's names.

.. list-table:: Instances by class, run 8bank-full
   :header-rows: 1

   * - class
     - eight-bank level
   * - logic cells
     - 48,703
   * - macros
     - 12
   * - taps
     - 3,715
   * - repair buffers (placement, slew, fanout, setup)
     - 3,511
   * - clock tree buffers
     - 2,177
   * - balancing buffers
     - 2,071
   * - hold buffers
     - 2,164
   * - input delay cells
     - 1,402
   * - instances
     - 63,755
   * - without buffers (logic, macros, taps)
     - 52,430
   * - fillers and decaps, besides
     - 88,864

The plan's figure of about 48,000 instances is passed by 33% (15,755). The logic alone (48,703
cells) is over it; signoff's ``size`` check counts 45,946 cells against the level's ceiling of
96,000. The balancing buffers are 2.6 times the base's 782 (run release-1.2): the tree builder
left the ``clk_core`` registers 106.0 ps apart, and each round lifts only the early groups.

Loop and floorplan
------------------

``make REVISION=8bank loop-report`` runs ``scripts/loop_report.tcl``: OpenSTA on the final
database with the routed SPEF at SS (excerpt in ``8bank-full/loop_report.txt``). Through the
banks' ``rdata_out`` pins, the worst path runs from bank 0, the westmost, through the compare to
``filter.filter_hit_reg`` with +97.4 ps. Its read clock arrives at
419.1 ps and the hit register's clock at 386.0 ps (early, with the 0.95 derate). The budget in
the specification (section Eight-bank loop budget) left 239 ps for wire and margin, and 160 ps of
margin after its 79 ps of wire; the routed loop kept 97.4 ps. The worst filter register is
``filter.banks[2].slice.mark_group_f1[7]_reg`` (+19.4 ps, from bank 0's epoch-mark lookup offset
through eight repair and fanout buffers), and the banks' write pins have 331.8 ps. The worst path of the
block is ``packer.p1_low[97]_reg/D`` at +10.8 ps.

.. image:: 8bank-full/units.png

The unit picture of the final database: the filter fills the west half over the eight banks and
the spine, the packer takes the middle of the band north of the filter and the policer, and no
packer cell lies in a bank channel. The hash sits east of the bank row, from bank 7's east edge to
the type buffers and under the notch (x of about 116 to 177 um for nine in ten of its 5,252 cells, 98 of them west of the row's end at 108 um), as at global placement, and not
over the spine as the plan wants. Its F0 fields reach bank 0 in time: the worst path from a hash
register into the filter ends at ``filter.banks[0].slice.digest_signature[17]_reg`` with +565.5 ps
at SS (``report_checks -from`` the hash's registers ``-to`` the filter's cells).

.. image:: 8bank-full/layout.png

The routed layout (``make REVISION=8bank layout-image STAGE=final``), 219.24 x 109.62 um.

Sign-off
--------

``signoff run -j 8 signoff/dge_8bank.toml``, run by ``make signoff-8bank``, from 05:49 UTC::

    SIGNOFF FAIL dge_8bank (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dge_8bank: run once with --record, and commit it

Every other check passed, in both modes and at every corner. The record check fails on a level
that has no row in ``runs/signoff.csv``; a second run on the same build wrote it (below) and
passed.

.. list-table:: Sign-off figures, run 8bank-full
   :header-rows: 1

   * - item
     - eight-bank level
   * - setup at SS, functional
     - +10.8 ps (``packer.p1_low[97]_reg/D``)
   * - setup at TT and FF
     - +183.3 ps, +262.7 ps
   * - setup at SS, shift mode
     - +20.8 ps
   * - hold at FF, TT and SS, both modes
     - +5.0, +12.8 and +15.1 ps
   * - clock skew, port skew (sign-off's worst figure, at FF; 16.4 ps at SS), clock slew at TT
     - 44.8 ps, 18.1 ps, 41.8 ps
   * - clk_core insertion at SS
     - 420.9 ps mean
   * - power (workload, TT), static IR drop
     - 49.10 mW, 29.41 mW of it the macros (an estimate); 0.94% (6.58 mV)
   * - DRC, LVS, router
     - 0, 7 of 7, 0
   * - cells, utilization
     - 50,132 synthesized, 45,946 logic cells of the 96,000 ceiling; 58.5% (signoff's figure)
   * - bench, coverage
     - 17 of 17, throughput 1,000 digests per 1,000 cycles; lines and branches 100%
   * - mutants, control mutants
     - 29 of 30, 20 of 20 (one control mutant equivalent); the flush counter bench at full length
   * - gate-level simulation, equivalence, rtl
     - 24 of 24, 6 of 6, 6 of 6 (with ``scan_en`` = 0)
   * - faults
     - the CRC-40 fault makes the hash bench print BENCH FAIL

The survivor is the CRC-40 constant-slot mutant, as in the base; the hash bench and its fault
entry cover it outside signoff's draw.

Record run
~~~~~~~~~~

``signoff run -j 7 signoff/dge_8bank.toml --record --out build/signoff/dge_8bank-record`` on the
same build, from 06:38 UTC to 07:38 UTC::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dge_8bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures equal the first run's, the RTL simulation's wall time aside (setup +10.84 ps, hold +4.99 ps, 49.10 mW, 468,526 um of wire,
50,132 synthesized cells), and ``runs/signoff.csv`` holds them for the level's later runs.

Misses
------

Signoff passes every check of the level, so the misses stand in ``signoff/pending`` under the
project's own keys, with their figures: ``own-dge_8bank:check_floorplan:utilization`` (60.2%),
``own-dge_8bank:clock_report:macro_early`` (type buffer 2's write clock 1.4 ps after the mean),
``plan-dge_8bank:instances`` (63,755 against about 48,000), ``plan-dge_8bank:hash_place`` (east
of the row, review row E4) and ``plan-dge_8bank:trimmed`` (review row E1).

Own checks and views
--------------------

``make signoff-8bank`` ran the own checks on the final database after the sign-off run.

- ``check_floorplan`` failed 1 of 63 items::

    FAIL  utilization: 60.2% of 17080 um2 (target 50.0%, accepted 47.0 to 60.0% after placement)

  All others passed: the outline, SLVT 2.6% (1,567 of 60,028 cells), the twelve macros' order,
  orientation and channels, the 8.00 um spine, the row's end at 183.25 um, no cell within 1 um of
  a macro, the pins' sides, layers and order, no signal above M7, and the ten chains.
- ``clock_report`` failed 1 of 29 items::

    FAIL  macro_early/clk_core: g_type_buffer[2].type_buffer.records.macro/wclk on clk_core, ss 1.4, ff -12.8 ps from the register mean

  The four write clocks lie from 1.2 ps ahead of the clk_core register mean to 1.4 ps
  after it at SS, and 12.8 to 14.3 ps ahead at FF; the base's were 13.5 to 14.2 ps ahead at SS
  (run release-1.2). The balancing aimed them 15 ps ahead of the lesser of their launching
  registers' latest arrival and the register mean, on placement parasitics. The banks' clocks are
  33.2 to 57.1 ps ahead, the type buffers' read clocks 49.5 to 51.4 ps ahead of the dma_clk mean,
  and the port registers lie within -18.4 to +17.6 ps of their mean against a window of 30 ps.
- ``xcheck`` passed (2,013 digests, 1,080 DMA words, 19 register accesses, 0 failures).
- ``scan-shift`` passed on all ten chains (eight of 1,535 or 1,536 flops on clk_core, 253 on
  dma_clk, 86 on cfg_clk), each in the chain file's order.
- ``make views`` built the level's views and they passed their 27 checks (1,229 pins: north
  1,040, west 118, east 69; 115 clocked outputs slower at SS than at TT and at TT than at FF,
  each corner written in a session of its own). The models' clk_core insertion is 355.8 ps at
  SS, 277.2 ps at TT and 232.5 ps at FF. The GDS is 95.8 MB and the database 186.3 MB.

``make signoff-8bank`` ended with status 1 at 07:08 UTC, on the sign-off run's record check and
the two own-check items above.

Not run
-------

The trimmed eight-bank revision (review row E1) has no outline. ``signoff run --release`` was
not run on this level. The die-area goal (24,034 um2) is not in the level's locked limits yet.
