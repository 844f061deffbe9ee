Clock tree with balancing
=========================

Run ``cts-balance``: ``make tree`` and ``make cts`` with 8 threads on the place-4banks database
(commit given in runs.rst). It replaces the first trial, which stopped in hold repair.

Tree
----

The builder now runs with ``-no_insertion_delay``, so the 101 clock gates stay sinks of the
register tree instead of forming a separate macro tree. Its gated branches still came out far
later than the free registers. At SS, after legalization (``make tree``, lines ``legal``)::

    legal clk_core registers: 10864 pins, SS late min 220.2 mean 369.5 max 439.2 skew 219.0 ps
    legal clk_core macros: 12 pins, SS late min 318.3 mean 322.5 max 325.5 skew 7.2 ps
    legal dma_clk registers: 253 pins, SS late min 215.1 mean 222.6 max 235.9 skew 20.8 ps
    legal dma_clk macros: 4 pins, SS late min 296.2 mean 296.8 max 298.0 skew 1.8 ps

The 491 registers clocked directly arrived at 220 to 251 ps, and the registers behind clock
gates at 330 to 453 ps, three or four buffer levels further down. In a first tree the RTL's
ICGx1 gates took 190 ps to drive a macro clock pin (25 fF), which put the macros 60 ps after
the register mean. The flow now upsizes every gate to ICGx4 before the tree is built, which
brought the macro pins 47 ps ahead of the mean.

Balancing
---------

``flow/clock_balance.tcl`` groups the clock pins by the net that drives them, and gives a group
that arrives early one more BUFx4f in front, round after round, until it lies within 8 ps of the
target. Registers are aimed at the 90th percentile of their clock's arrivals at SS, and macro
clock gates 40 ps ahead of that. For dma_clk the target rises to the macro arrival plus 40 ps,
so the macros stay ahead. The macros' own clock pins are taken out of the register groups,
since Liberty makes them sequential.

A first version counted the macros' read clock pins as registers and buffered them behind
their gates; a later round then failed on the changed net (STA-2204).

Hold repair
-----------

With BUFx2 as the only hold buffer, repair found 8,737 endpoints and stopped at the buffer limit
(RSZ-0060, 10,377 buffers, -25.9 ps left). Freeing the HB*xp67 delay cells for hold repair
only, 7,539 endpoints took 6,369 buffers. Most failing endpoints were scan inputs (a flop's QN
straight to the next SI) and the stage link inputs, whose hold budget counts from the mean
arrival with a minimum of 0 while the 5% derates leave about 20 ps of clock pessimism at FF.

Legalizing those buffers moved tree buffers and left -23.2 ps of hold at FF, so every driver
of a clock net is now fixed after balancing, and hold is repaired once more after
legalization (73 endpoints, 73 buffers).

Result
------

``make cts`` (1,322 s, most of it in the balancing rounds) inserted 1,787 balancing
buffers and 6,442 hold buffers. With placement parasitics::

    repaired clk_core registers: 10864 pins, SS late min 392.4 mean 408.7 max 440.0 skew 47.5 ps, FF early min 199.1 max 236.3 ps
    repaired clk_core macros: 12 pins, SS late min 355.0 mean 356.8 max 360.1 skew 5.2 ps, FF early min 175.2 max 177.3 ps
    repaired dma_clk registers: 253 pins, SS late min 332.2 mean 340.6 max 352.2 skew 20.0 ps, FF early min 167.9 max 179.7 ps
    repaired dma_clk macros: 4 pins, SS late min 296.2 mean 296.8 max 298.0 skew 1.8 ps, FF early min 144.8 max 146.0 ps
    repaired cfg_clk registers: 86 pins, SS late min 160.6 mean 164.2 max 172.4 skew 11.8 ps, FF early min 81.3 max 86.1 ps
    ss max clk_core worst slack 0.2 ps, TNS 0.0 ps
    ff min clk_core worst slack 3.0 ps, TNS 0.0 ps
    Design area 11580 um^2 58% utilization.

.. list-table::
   :header-rows: 1

   * - clk_core at SS
     - tree only
     - balanced, 99th percentile
     - balanced, 90th percentile
   * - register skew
     - 219.0 ps
     - 38.7 ps
     - 47.5 ps
   * - macros ahead of the register mean
     - 47 ps
     - 43 ps
     - 52 ps
   * - hold endpoints before repair
     - not repaired
     - 7,970
     - 7,539
   * - hold buffers
     - none
     - 6,711
     - 6,369

What stays open
---------------

- The hold buffers come to about 16% of the instances, mostly on scan links and on the
  stage link inputs. A tree with less insertion delay, or a scan order that follows the clock
  leaves, would need fewer.
- The late tail of clk_core (registers four levels below a gate, up to 440 ps at SS) cannot be
  made earlier by this method, so it sets the skew.
- Balancing uses placement parasitics with the clock wire on M5. At global route the stage
  found 1,267 more hold endpoints and added 1,320 buffers.
