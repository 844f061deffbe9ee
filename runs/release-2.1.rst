Release 2.1 run
===============

Run ``release-2.1``: ``make signoff THREADS=7 RECORD=--record`` in a clean clone of commit
c57fd11 with an empty build folder, started at 15:53 UTC on 2026-12-24 and not interrupted. It
built ``dge_8bank`` from the RTL to global placement, then ``dge_8bank`` and ``dge_8bank_trim``
side by side to the GDS (7 threads each). For each level it ran ``signoff run --record``, the own
checks and the hand-off views, then it compared the pins of the two and ran the trimmed
floorplan's row fault. ``signoff/pending`` was committed empty. Nothing in the clone was changed
during the run. ``signoff run --release`` ran on each level's build after the make had ended, with
its own ``--out``.

An earlier start of the same run from commit 8afa76c was stopped after global placement, because
``signoff run --early`` on its scanned netlist stopped in the constraints with ``no macro derates
for corner SS``: sign-off names its corners in capitals. Commit c57fd11 mends that and the shift
mode's crossing bounds (below).

What changed since release 2.0
------------------------------

- 94e3c26: the eight-bank clock tree without dummy loads and with a ``BUFx12f`` root, leaf
  outliers moved to a nearer leaf, gate balancing ahead of the leaf balancing, and the recover
  stage (run record clock-power). This run is the first release run of that flow.
- 5f67edc: the token buckets register rate and depth beside their cap thresholds.
- 26e0588: the register port acknowledges only a request that is still high.
- 8afa76c and c57fd11: the macro's corner factors, and ``scan_en`` timed in shift mode.

Token bucket
~~~~~~~~~~~~

Test ``burst`` (from the locked testbench) failed on the RTL of release 2.0::

    fail run/test=burst: BENCH FAIL 15565.350 ns: type 0 bucket full at 40 bytes, depth raised
    to 224 at a rate of 1/65536 byte per cycle, records passed of 8: 7, expected 1

The cap compare used thresholds registered from the previous cycle's depth and rate, while the
refill added the current rate and a capped level was loaded with the current depth. In the cycle
of a write the two disagreed, so a full bucket jumped to a raised depth and a raised rate lifted
a level over its depth. The mend registers rate and depth beside the thresholds and refills and
caps with those copies, in all five buckets (140 flops). After it, ``burst`` passes, and every
other bench run is unchanged.

Register port
~~~~~~~~~~~~~

Test ``register_reset`` failed on the RTL of release 2.0::

    fail run/test=register_reset: BENCH FAIL 21460.350 ns: WINDOW_1 reads 2005 after its write
    was acknowledged, expected 2006: reg_req of the write before was held through a cfg reset
    and lowered 6 cfg cycles after the pin rose

After the guard, IDLE started an access from the registered pin alone, so the write held from
before the reset was performed again, and its acknowledge arrived after the user had raised the
next request, which took it as its own. The mend starts an access only when ``reg_req`` is high
at the pin and in its register, acknowledges it only while it stays high, and closes a request
that fell before its acknowledge through GUARD with no acknowledge and no read data. A first
version that checked only the registered pin failed the bench's own monitor (``reg_ack rose
without a request``), since the pin can fall between the register and the acknowledge. After the
mend ``register_reset`` passes, and its trace equals release 2.0's up to the new sweep.

Macro corner factors
~~~~~~~~~~~~~~~~~~~~

Release 2.0 timed the macro's typical view with 10% either way at every corner and left its
setup and hold unscaled. The specification (Macro timing) now derives the factors from the kit's
LVT flop and buffer arcs: 0.90 to 1.514 at SS, 0.71 to 1.10 at FF, 0.90 to 1.10 at TT, and the
checks scaled by 1.514 at SS and 1.10 at FF and TT. The macro's clock to read data is then 330 ps
at SS (240 ps before) and its setup 75.7 ps (50 ps). The flow, which holds all corners in one
session, takes 0.71 and 1.514 on the delays, 1.514 on setup and the FF factor on hold.

scan_en in shift mode
~~~~~~~~~~~~~~~~~~~~~

``scan_en`` was held at 1 by case analysis in shift mode and at 0 in functional mode, so its path
from the pin was timed in neither. It now has the tester's 4 ns against each domain's clock in
shift mode. A first form cut the copies that reach another domain's registers with false paths,
and ``signoff run --early`` failed it::

    fail crossings/shift: clk_core to dma_clk, cfg_clk to dma_clk: no bound on the paths to
    dma_reset_n_synced_reg/SE, dma_reset_sync.capture_reg/SE and 255 more; ...

The tester drives the three clocks from one time base in shift, so the copies are now timed at
the shift period like the others, and the shift mode's crossing bounds start at each clock's
registers instead of at the clocks, which leaves ``scan_en`` out of them. ``--early`` then passed
constrained, exceptions and sdc on both eight-bank levels.

Stages
------

.. list-table:: Wall time at 7 threads, the two levels side by side from global placement on
   :header-rows: 1

   * - stage
     - ``dge_8bank``
     - ``dge_8bank_trim``
   * - synth, floorplan, global
     - 101 s, 23 s, 260 s
     - from the eight-bank global placement; 19 s, 299 s
   * - place, tree
     - 172 s, 172 s
     - 131 s, 162 s
   * - cts
     - 1,237 s
     - 1,127 s
   * - grt
     - 574 s
     - 555 s
   * - route
     - 1,425 s
     - 1,535 s
   * - eco
     - 2,311 s
     - 2,525 s
   * - recover, finish
     - 709 s, 419 s
     - 667 s, 425 s
   * - whole ``make signoff``, sign-off, own checks, views and pins included
     - 2 h 55 min
     -

The flow's ``clk_core`` slack at SS went from +17.9 ps after placement (ideal clocks) to +10.6 ps
after the tree's repair, -0.3 ps at global route (``dge_8bank_trim``: -11.7 ps), and +14.3 ps
after the ECO stage (+15.0 ps). At global route the trimmed revision's worst path ran from the
record queue's head register into type buffer 3's write data, with the macro's setup at 75.7 ps::

    -75.7 1154.3   library setup time
          -11.7   slack (VIOLATED)

The ECO stage, which repairs on the routed extraction, closed it.

Sign-off
--------

::

    SIGNOFF PASS dge_8bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS dge_8bank_trim: 30 passed; not applicable: antenna, rebuilt, levels, record
    check_floorplan: PASS, 63 items on build/dge_8bank/final.odb
    check_floorplan: PASS, 64 items on build/dge_8bank_trim/final.odb
    clock_report: PASS, 29 items (each level)
    XCHECK PASS, SCAN PASS, views check: PASS, 27 items (each level)
    PINS PASS
    check_floorplan: FAIL, 4 of 64 items on build/dge_8bank_trim/fault/floorplan_row.odb

The last line is the trimmed row fault, which must fail. ``signoff run --release`` then
gave::

    SIGNOFF PASS dge_8bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dge_8bank_trim: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared this run's figures with the rows that ``--record`` had written.

The filter loop under the macro's corner factors (``make loop-report`` on the final databases,
OpenSTA at SS with the routed SPEF, an estimate since it runs through the macro)::

    LOOP REPORT: from the banks' read data
    filter.filter_hit_reg/D (SDFHx1_ASAP7_75t_L) 1244.75 1228.85   15.90 (MET)       dge_8bank
    filter.filter_hit_reg/D (SDFHx1_ASAP7_75t_L) 1220.33 1199.26   21.07 (MET)       dge_8bank_trim

In ``dge_8bank`` the loop's long arm is the block's worst path.

Before and after
----------------

.. list-table:: Release 2.0 (run release-2.0) against release 2.1 (this run), sign-off's figures
   :header-rows: 1

   * - figure
     - ``dge_8bank`` 2.0
     - ``dge_8bank`` 2.1
     - ``dge_8bank_trim`` 2.0
     - ``dge_8bank_trim`` 2.1
   * - setup at SS, func (shift)
     - +5.5 ps (+19.3 ps)
     - +15.9 ps (+26.0 ps)
     - +12.9 ps (+26.4 ps)
     - +17.0 ps (+18.2 ps)
   * - hold at FF (at SS)
     - +2.7 ps
     - +6.4 ps (+16.7 ps)
     - +5.5 ps
     - +7.1 ps (+22.6 ps)
   * - loop's long arm at SS (macro model of each release)
     - +81.2 ps
     - +15.9 ps
     - +142.1 ps
     - +21.1 ps
   * - clock slew at TT
     - 59.4 ps
     - 51.9 ps
     - 42.6 ps
     - 57.3 ps
   * - ``clk_core`` port registers from their mean at SS
     - 13.2 ps
     - 22.0 ps
     - 17.1 ps
     - 17.2 ps
   * - ``clk_core`` mean arrival at SS
     - 391.2 ps
     - 364.0 ps
     - 383.0 ps
     - 351.2 ps
   * - ``dma_clk`` setup at SS (flow)
     - +36.5 ps
     - +20.1 ps
     - +41.5 ps
     - +19.4 ps
   * - power, workload at TT (estimate)
     - 48.54 mW
     - 47.21 mW
     - 47.90 mW
     - 46.89 mW
   * - of it the clock network
     - 6.06 mW
     - 5.06 mW
     - 5.41 mW
     - 4.78 mW
   * - of it the logic (less the macros' 29.41 mW)
     - 19.13 mW
     - 17.80 mW
     - 18.49 mW
     - 17.48 mW
   * - instances
     - 61,842
     - 60,741
     - 61,619
     - 60,287
   * - tree and balancing buffers
     - not counted by class here
     - 1,361 and 209
     - not counted by class here
     - 1,265 and 578
   * - hold buffers (tree and global route, ECO cells)
     - not counted by class here
     - 991, 590
     - not counted by class here
     - 699, 469
   * - SLVT share
     - 2.8%
     - 1.6%
     - 2.7%
     - 1.4%
   * - static IR drop, worst rail (estimate)
     - 0.96%
     - 1.01%
     - 1.06%
     - 0.98%
   * - utilization (floorplan check)
     - 59.0%
     - 57.6%
     - 65.2%
     - 63.7%

Instance counts by class come from ``runs/release-2.0/budget_count.tcl`` on this run's stage
databases. The synthesized cells kept rose from 45,956 to 46,242 with the mended token buckets and
register port. The trimmed revision's repair buffers (4,261) exceed their class budget of 4,180,
which stands in ``signoff/pending`` as a plan row.

Pictures
--------

``runs/release-2.1/layout.png`` and ``layout_trim.png`` (``make layout-image``),
``runs/release-2.1/units.png`` and ``units_trim.png`` (``make unit-image``), all from the final
databases of this run.

Not run
-------

- The four-bank pair was not built with this commit (``make signoff-4bank``). Release 1.2 carries
  the two RTL defects and the earlier macro and ``scan_en`` constraints.
- The ``dma_clk`` setup loss (+36.5 to +20.1 ps) and the trimmed revision's clock slew of 57.3 ps
  were not traced to their causes.
- The power split by unit (``scripts/power_split.py``) was not run on this release.
- ``.ci/run`` passed on a clean clone of commit c57fd11 in 678 s, while this run was in its
  synthesis and placement stages.
