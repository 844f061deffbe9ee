Clock network and power recovery
================================

The eight-bank level's workload power at TT is 48.54 mW, of which the twelve macros take 29.41
mW, so the logic takes 19.13 mW. These runs measure where the logic's power goes, trace the clock
tree's structure to its causes, and try a leaner tree and a threshold-voltage recovery stage on
the routed database. All ran on 2026-12-23 and 2026-12-24 UTC.

Baseline
--------

Run ``baseline-2.0`` is ``make signoff-8bank THREADS=7`` in a clean clone of commit 43bcc9f,
whose stage scripts are those of the release commit f5d05e8, with an empty build folder, started
at 23:18 UTC. Every ``dge_8bank`` figure equals run release-2.0's, since a run repeats exactly at
a fixed thread count::

    SIGNOFF PASS dge_8bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Setup at SS is +5.465 ps, hold at FF +2.746 ps, the clock slew at TT 59.363 ps, the wire
461,411 um and the power 48.540 mW, as in run release-2.0. The trimmed revision's ECO stage was
stopped by the kernel's out-of-memory killer at 01:38 UTC, while two trial routes shared the
machine (``Out of memory: Killed process 10516 (openroad.bin)``, 21.4 GB), so its baseline was
built again from its routed database.

``scripts/power_split.py`` splits sign-off's power. The groups and kinds are sign-off's own
figures (``report.json``). The units come from ``power/instances.tsv``, which holds each
instance's power, joined with the unit of each instance from ``scripts/unit_map.tcl`` (the
unit picture's assignment, written by name with ``UNIT_NAMES``). The instances add up to
24.540 mW, and with the 2 mW that sign-off adds to each macro (24.000 mW) they give sign-off's
48.540 mW. The script fails when the parts do not add up to sign-off's figure within 0.01 mW:
on a copy of ``instances.tsv`` cut after 100,000 rows it printed ``power split: FAIL, the parts
do not add up to sign-off's power`` (48.421 mW), and on a copy cut inside a row ``power split:
FAIL, unreadable row``.

.. list-table:: Workload power at TT by group and kind, run baseline-2.0 (mW)
   :header-rows: 1

   * - item
     - ``dge_8bank``
     - ``dge_8bank_trim``
   * - clock network
     - 6.062
     - 5.411
   * - sequential
     - 6.223
     - 6.236
   * - combinational
     - 6.843
     - 6.842
   * - macros (Liberty 5.412, allowance 24.000)
     - 29.412
     - 29.412
   * - logic (power less the macros)
     - 19.129
     - 18.488
   * - internal, switching, leakage
     - 15.350, 7.529, 1.661
     - 14.895, 7.344, 1.661
   * - total
     - 48.540
     - 47.900

.. list-table:: Workload power at TT by unit, run baseline-2.0 (mW: internal, switching, leakage, total)
   :header-rows: 1

   * - unit
     - ``dge_8bank``
     - ``dge_8bank_trim``
   * - ingress
     - 1.736, 1.049, 0.010, 2.796
     - 1.767, 1.328, 0.010, 3.105
   * - packer
     - 1.321, 1.593, 0.018, 2.933
     - 1.266, 1.376, 0.018, 2.661
   * - hash
     - 1.392, 0.608, 0.008, 2.008
     - 1.371, 0.552, 0.008, 1.931
   * - filter
     - 1.971, 1.299, 0.023, 3.293
     - 1.945, 1.355, 0.023, 3.323
   * - policer
     - 0.398, 0.033, 0.003, 0.434
     - 0.397, 0.032, 0.003, 0.433
   * - record queue
     - 0.393, 0.113, 0.007, 0.513
     - 0.402, 0.142, 0.007, 0.551
   * - type buffers (logic)
     - 0.439, 0.226, 0.006, 0.671
     - 0.434, 0.225, 0.006, 0.666
   * - DMA transmit
     - 0.137, 0.101, 0.001, 0.239
     - 0.137, 0.088, 0.001, 0.226
   * - register port
     - 0.073, 0.005, 0.008, 0.087
     - 0.073, 0.007, 0.008, 0.088
   * - top-level registers
     - 0.054, 0.029, 0.009, 0.093
     - 0.054, 0.030, 0.009, 0.093
   * - clock tree (3,305 and 3,553 cells)
     - 3.584, 2.458, 0.020, 6.062
     - 3.196, 2.194, 0.020, 5.411
   * - macros (Liberty)
     - 3.850, 0.014, 1.547, 5.412
     - 3.850, 0.015, 1.547, 5.412

The trimmed revision's rebuild from its routed database also repeated run release-2.0 (SIGNOFF
PASS with 31 checks, +12.9 ps setup at SS, +5.5 ps hold at FF, 42.6 ps clock slew, 47.900 mW).

The clock network is 32% of the logic's power, and its cells' internal power alone (3.58 mW) is
more than any unit's. The clock pins of the registers are counted in the sequential group.
Leakage at TT is almost all the macros' (1.55 of 1.66 mW).

Clock tree
----------

On the baseline's tree (stage tree, placement parasitics) the ``clk_core`` tree holds 1,336
``clkbuf`` cells, 31 ``delaybuf`` cells and 813 dummy loads (``clkload``), the 2,180 tree
buffers of run release-2.0's record. The dummy loads are inverters and buffers that the builder
hangs on leaf nets to even out their loads. They drive nothing and switch with the clock, and 99
of them are SLVT. Of the 1,336 ``clkbuf`` cells, 510 are BUFx24: the builder takes the root
buffer (``-root_buf BUFx24_ASAP7_75t_L``) for the root and the upper levels of each gated tree
(with ``-root_buf BUFx12f_ASAP7_75t_L`` those 510 became BUFx12f), and 355 of those BUFx24
drive registers directly in the smaller gated trees.

Cross-row branches
~~~~~~~~~~~~~~~~~~

The F1 gate's tree shows why the gates that span the row spread their registers
(``filter.f1_gate``, 328 registers from x = 68 to 208 um). The builder splits the sink region
once, and both first-level buffers sit at x = 161 to 169 um, near the centroid of the 19 leaf
clusters in the east. Each drives its leaf buffers directly, so the five west leaves (x = 70 to
118 um) hang on 50 to 95 um of unbuffered wire and arrive 427 to 433 ps at SS, against 397 to
406 ps for the east leaves. The H2 and F2 gates' trees are built the same way.

The same trees cause the clock slew of run release-2.0. On the routed database the worst clock
pin at TT is ``filter.banks[0].slice.epoch_marks.lookup_offset[3]_reg/CLK`` (59.4 ps), a register
of bank 0 at x = 77.0 um that the builder put into a leaf cluster of the H2 gate whose buffer
sits at x = 162.7 um, 98 um away (Manhattan distance), with 12 other registers. The next such
pins are on the F2 gate (74 um, 45.4 ps) and the F1 gate (55 um, 41.4 ps). On the baseline's
tree 127 of the 12,618 register clock pins lie more than 30 um from their leaf buffer, 5 of them
more than 50 um. The rise from run 8bank-tree (47.9 ps) came from the routing of that one leaf
net, which differs once the DMA reset's first stage had moved.

Trials
~~~~~~

Each trial ran the tree stage with 2 threads on the baseline's placement, then the balancing of
``flow/cts.tcl`` alone. The power is OpenSTA's at TT on placement parasitics with its default
activity, which clocks every gated branch at the full rate, so it only ranks the trials. The
workload power of the full trial is given further down.

.. list-table:: Tree trials on the baseline's placement (clock group power with default activity)
   :header-rows: 1

   * - trial
     - tree options
     - ``clk_core`` spread after the tree
     - tree cells (clkbuf, delaybuf, dummy)
     - balancing buffers
     - clock group
   * - t0, as released
     - root BUFx24, buffers BUFx8 to BUFx16f
     - 370.7 to 443.6 ps, 72.8 ps
     - 1,336, 31, 813
     - 996
     - 15.6 mW
   * - t1
     - t0 without dummy loads
     - 370.6 to 444.6 ps, 74.0 ps
     - 1,336, 31, 0
     - 1,369
     - 14.9 mW
   * - t2
     - t1, buffers BUFx4f to BUFx8
     - 403.0 to 471.0 ps, 68.0 ps
     - 1,922, 36, 0
     - 1,689
     - 14.1 mW
   * - t3
     - t1, gates cloned to parts of at most 60 um (51 clones)
     - 338.8 to 438.3 ps, 99.5 ps
     - 1,789, 36, 0
     - 2,216
     - 18.4 mW
   * - t4
     - t1, root BUFx12f
     - 341.6 to 423.2 ps, 81.6 ps
     - 1,336, 48, 0
     - 1,212
     - 12.6 mW
   * - t5
     - t4, tree buffer BUFx12f
     - 339.4 to 419.7 ps, 80.3 ps
     - 1,336, 49, 0
     - 1,319
     - 12.4 mW
   * - t6
     - t0, root BUFx12f
     - 347.3 to 426.3 ps, 79.0 ps
     - 1,336, 50, 813
     - 1,499
     - 14.2 mW
   * - c3
     - t4, gates cloned to parts of at most 40 um (121 clones), gate balancing
     - 353.2 to 418.7 ps, 65.6 ps
     - 1,733, 82, 0
     - 870
     - 13.6 mW
   * - d2
     - t4, root BUFx8, buffers BUFx6f to BUFx12f, gate balancing
     - 390.3 to 492.5 ps, 102.2 ps
     - 1,922, 40, 0
     - 1,227
     - 11.2 mW (insertion 471 ps at SS)

Taking the dummy loads off saved 0.7 mW, and BUFx12f above the leaves another 2.3 mW with the
lower insertion delay (401.7 ps mean after balancing, against 419.1 ps). Clock gate clones gave
each part its own tree with a root and levels of its own, so the tree cells rose by a third and
the power with them. A BUFx8 root cut more power but put the insertion about 70 ps later, which the
port budgets and the 5% derate on the clock paths pay for, so it was not taken.

Gate balancing
~~~~~~~~~~~~~~

The early branches are whole gates: after the t4 tree the ingress heads and tails, the first
packer stage and the merge lie at 348 to 368 ps, and the type registers and counters at 390 to
423 ps. The balancing gave each early leaf net a buffer of its own, about 20 per gate. A buffer
in front of the gate moves its whole branch instead. ``clock_balance_gates`` in
``flow/clock_balance.tcl`` does this before the leaf balancing, for each branch whose mean lies
more than 8 ps before the target as long as its latest register stays within 20 ps after it,
and the leaf balancing then keeps the same target. On the t4 tree it put 61 buffers in front of
gates, and the leaf balancing took 510 for ``clk_core`` where it had taken 1,181.

Leaf outliers
~~~~~~~~~~~~~

``flow/tree.tcl`` now moves, at the eight-bank level, each register more than 25 um from its
leaf buffer to the nearest leaf buffer of the same tree below the same gate, where that one is
at least 10 um nearer. On the baseline's placement it moved 145 registers (trial o1). Its effect
on the routed clock slew was not measured in these runs: the full trial below was started
before it was written.

Non-default rules
~~~~~~~~~~~~~~~~~

The tree is built with ``-apply_ndr none`` because timing repair after the tree could stop with
``ODB-0445``. Trial n1 built the t0 tree with ``-apply_ndr half`` (the upper half of the levels)
and ran the whole cts stage on it: hold repair inserted 814 buffers and the stage ended with
status 0 and no ``ODB-0445``. Trial B built the tree of the full trial with the same rule and
passed the tree, cts and global route stages (global route -2.1 ps setup and -6.4 ps hold, as
repaired, against -2.7 and -2.4 ps without the rule). Its detailed route was stopped after 1,412
s to free memory for the baseline, so the rule was not judged on a routed database.

Full trial
----------

Run ``clock-power-a`` took ``dge_8bank`` from the baseline's placement to the GDS with the tree,
cts and grt to eco stages of commit 94e3c26 but without the leaf outlier step, which came later
(``make REVISION=8bank THREADS=6 finish`` from 00:51 UTC, beside the baseline run). The finish
stage wrote the final database, DEF, netlist and SPEF, and its last line then failed (``invalid
command name "x_fanout"``), because ``flow/finish.tcl`` was replaced while the stage was reading
it. OpenROAD reads a script as it runs, so the file must not change under a running stage. The
GDS was streamed by hand with ``flow/gds.sh``, and ``signoff run -j 6 signoff/dge_8bank.toml``,
the own checks and the views ran on that build from a copy of the checkout::

    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 9670.5, recorded as 9967.2 (within 199)
            fail power_mw: 47.37, recorded as 48.54 (within 0.971)
    SIGNOFF FAIL dge_8bank (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every check but the record passed. The record check holds a run to the figures of the last
recorded run (release-2.0) within a tolerance, and this run's power and cell area fell by more
than that. A release run writes its own row with ``--record``. ``check_floorplan`` (63 of 63),
``clock_report`` (29 of 29), ``xcheck`` and the scan shift passed.

.. list-table:: ``dge_8bank`` before and after the clock changes (sign-off's figures unless named)
   :header-rows: 1

   * - figure
     - run baseline-2.0 (release 2.0)
     - run clock-power-a
   * - workload power at TT
     - 48.540 mW
     - 47.370 mW
   * - of it clock network, sequential, combinational
     - 6.062, 6.223, 6.843 mW
     - 5.009, 6.202, 6.748 mW
   * - logic (power less the macros' 29.412 mW)
     - 19.129 mW
     - 17.958 mW (-6.1%)
   * - internal, switching, leakage
     - 15.350, 7.529, 1.661 mW
     - 14.591, 7.126, 1.652 mW
   * - clock slew at TT
     - 59.4 ps (``lookup_offset[3]_reg/CLK`` of bank 0)
     - 48.4 ps
   * - ``clk_core`` after the tree (SS, placement parasitics)
     - 370.7 to 443.6 ps, 72.8 ps
     - 341.6 to 423.2 ps, 81.6 ps
   * - ``clk_core`` after balancing (mean)
     - 407.5 to 443.6 ps (419.2 ps)
     - 389.1 to 422.0 ps (402.9 ps)
   * - tree cells (clkbuf, delaybuf, dummy loads)
     - 1,336, 31, 813
     - 1,336, 48, 0
   * - balancing buffers (gates, ``clk_core`` leaves, ``dma_clk``, ``cfg_clk``)
     - 0, 967, 27, 2
     - 61, 510, 29, 2
   * - hold buffers of the cts stage (RSZ-0032, which undercounts)
     - 838
     - 602
   * - setup at SS, func and shift
     - +5.5 ps, +19.3 ps
     - +9.0 ps, +16.3 ps
   * - setup at TT and FF
     - +209.1 ps, +282.6 ps
     - +215.7 ps, +298.4 ps
   * - hold at FF, TT and SS
     - +2.7, +9.4, +16.5 ps
     - +5.4, +7.1, +8.7 ps
   * - clock skew, port skew
     - 48.1 ps, 18.5 ps
     - 48.6 ps, 16.3 ps
   * - instances (no fill or decap), of them SLVT
     - 61,842, 1,638 (2.8% of the own check's cells)
     - 60,251, 1,403 (2.5%)
   * - cell area, utilization (sign-off)
     - 9,967.2 um2, 57.6%
     - 9,670.5 um2, 56.4%
   * - wire, IR drop
     - 461,411 um, 0.96%
     - 454,100 um, 0.84%
   * - stage times (tree, cts, grt, route, eco; other runs beside)
     - 164, 985, 673, 1,895, 2,611 s
     - 216, 1,206, 805, 2,740 s (about 13 minutes of it held), 2,170 s

.. image:: clock-power/layout_trial.png
   :width: 480

``dge_8bank`` routed in run clock-power-a. ``clock-power/units_trial.png`` shows its units.

The clock network fell by 1.05 mW (17%) and the logic by 1.17 mW. The job's target for the logic
is 17.2 mW, so this tree alone leaves 0.76 mW to find. The clock slew of 48.4 ps is inside the
job's 54 ps. The tree this run built no longer put a bank 0 register on an H2 leaf in the east.
Its worst clock pins are the eight bank clock gates of banks 0 to 3 on one BUFx4f balancing
buffer (49.3 ps on our own TT reading of the routed database).

Power recovery
--------------

``flow/recover.tcl`` is a stage of its own between the ECO and finish stages. It reads the ECO
database with the ECO's own threshold-voltage swaps and the rerouted SPEF, and moves cells one
flavour up (SLVT to LVT, LVT to RVT) where their worst setup slack at SS exceeds a threshold that
falls from 120 to 45 ps, undoing every swap on a path that falls below the guard band of 25 ps,
on a path that misses hold at FF, and on a driver whose net breaks a slew or capacitance limit.
A flavour swap keeps the footprint and the pins, so the routing stands, and the finish stage
applies the list. Clock network cells keep their flavour.

The first version ran on the baseline's ECO database (2 threads, 1,585 s). It undid a whole pass
whenever one slew fault appeared, which kept only the 23,958 swaps of its first pass. The second
kept 30,541 swaps in 1,282 s. It still retried undone cells, so passes undid the same cells
again (``pass 3: 0 swaps kept, 283 undone``). The stage now leaves an undone cell alone. On
trial A's ECO database (3 threads, 696 s)::

    Power recovery: 50103 candidate cells, guard band 25.0 ps
    Power recovery above 120 ps, pass 0: 23826 swaps kept, 922 undone
    Power recovery above 45 ps, pass 1: 4 swaps kept, 4 undone
    Power recovery: 29672 cells moved to a higher threshold voltage

29,574 cells went from LVT to RVT and 98 from SLVT to LVT, 41 of them flip-flops. The flow's
timing moved from +9.0 to +11.1 ps setup at SS and from +5.4 to +6.4 ps hold at FF, and
``dma_clk`` setup from +45.5 to +26.4 ps, above the guard band. The finish stage applied the
29,672 swaps to a copy of trial A's ECO database (run ``clock-power-a-rec``), and ``signoff run
-j 5`` judged it from a copy of the checkout whose build folder held that database.

::

    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 9670.5, recorded as 9967.2 (within 199)
            fail power_mw: 46.99, recorded as 48.54 (within 0.971)
    SIGNOFF FAIL dge_8bank (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

As for trial A, only the record check failed, on the lower power and cell area. The own checks
and views were not run on this variant.

.. list-table:: ``dge_8bank`` workload power at TT by unit (mW), sign-off's figures
   :header-rows: 1

   * - unit
     - baseline-2.0
     - clock-power-a
     - clock-power-a-rec
   * - ingress
     - 2.796
     - 2.741
     - 2.654
   * - packer
     - 2.933
     - 2.933
     - 2.838
   * - hash
     - 2.008
     - 1.989
     - 1.935
   * - filter
     - 3.293
     - 3.253
     - 3.145
   * - policer, record queue, type buffers, DMA transmit
     - 0.434, 0.513, 0.671, 0.239
     - 0.433, 0.514, 0.666, 0.240
     - 0.427, 0.514, 0.651, 0.236
   * - register port, top-level registers
     - 0.087, 0.093
     - 0.086, 0.093
     - 0.083, 0.087
   * - clock tree
     - 6.062
     - 5.009
     - 5.008
   * - clock, sequential, combinational groups
     - 6.062, 6.223, 6.843
     - 5.009, 6.202, 6.748
     - 5.008, 6.198, 6.372
   * - leakage
     - 1.661
     - 1.652
     - 1.619
   * - logic (power less the macros' 29.412)
     - 19.129
     - 17.958
     - 17.579 (-8.1%)
   * - total
     - 48.540
     - 47.370
     - 46.990

With the recovery, setup at SS is +11.1 ps (shift +19.1 ps), hold at FF +6.4 ps, the clock slew
48.4 ps and the IR drop 0.84%. The SLVT cells fell from 1,403 to 1,305. The recovery took 0.38
mW, most of it in the combinational group, so the logic stands 0.38 mW above the job's 17.2 mW.

Not done or not judged
----------------------

- The trimmed revision was not built with the new flow, and the leaf outlier step was not part
  of any routed run.
- Trial B (non-default rules on the upper half of the tree) was stopped during its detailed
  route, so the rule's routed effect, including on the clock nets' coupling and switching power,
  is unknown.
- The power target of 17.2 mW for the logic is missed by 0.38 mW in the best variant. A copy of
  the recover stage with a last threshold of 35 ps, run on trial A's ECO database, kept 29,740
  swaps, only 68 more, so lower thresholds alone will not close the gap. It was not finished or
  signed off. Next in line are the clock nets' spacing rule and smaller leaf buffers, each to be
  judged on one routed run.
- The four-bank pair was not rebuilt.
- The power figures with OpenSTA's default activity rank trials only. Every figure of the before
  and after tables is sign-off's, on the workload's activity.
