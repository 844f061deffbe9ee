Bocaccio-DGE integration notes
==============================

The chip carries eight instances of ``dge``, one per packet pipeline. Each is a hardened block in
ASAP7 with an L-shaped outline, a 2:1 rectangle of 203.04 x 101.52 um with its north-east corner
notched (60.91 x 40.50 um) around the pipeline's deparser. Stage links enter on the north edge,
the DMA link leaves on the east edge below the notch, and everything else is on the west edge.
Ports, protocols and registers are given in the Bocaccio-DGE interface document. Two revisions
ship, the base and a trimmed one, with the same netlist and ports (see Revisions below). The
eight-bank revisions ``dge_8bank`` and ``dge_8bank_trim`` have the same ports and pin order in
outlines of their own. They are released in release 2.1 and described
under Eight-bank revisions at the end of this note.

Figures are marked with the run that measured them. Release 1.2 is commit b1f338a, built in run
release-1.2 (one clean ``make signoff THREADS=7``). Both revisions are signed off there:
``dge`` and ``dge_trim`` each gave SIGNOFF PASS, the project's own checks passed on both, the
views of both were built and passed their checks, and the pin comparison passed. Release 1.2
was built before two RTL mends of release 2.1. Its token buckets take a rate or depth write into
the cap a cycle late, and its register port can take a request held over a cfg reset twice and
acknowledge it late, so the interface document's rules on both hold for release 2.1 only.

Hand-off views
--------------

``make views`` writes the views of one revision into its build folder (``build/dge/views`` for the
base, ``build/dge_trim/views`` for the trimmed revision) from that revision's final database and
GDS, and ``make signoff-4bank`` runs it for both revisions after their sign-off. Sizes are
those of run release-1.2.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - File
     - Contents
     - Base
     - Trimmed
   * - ``dge.odb``
     - Routed OpenROAD database, a copy of the final database
     - 163.4 MB
     - 164.1 MB
   * - ``dge.gds``
     - GDS of the block. The eight ``fakeregfile_128x64`` cells are empty, since the kit has only
       an abstract of that macro.
     - 84.0 MB
     - 85.9 MB
   * - ``dge.lef``
     - Abstract with 1,227 signal pins, ``VDD`` and ``VSS`` as M9 straps, and obstructions on
       every layer over the L (two rectangles a layer), so the notch is free
     - 202 kB
     - 202 kB
   * - ``dge_ss.lib``, ``dge_tt.lib``, ``dge_ff.lib``
     - Timing models of the functional mode, one per corner
     - 772 kB each
     - 770 kB each
   * - ``dge.v``
     - Netlist without fillers, decaps and taps
     - 7.1 MB
     - 7.0 MB
   * - ``dge_ss.spef``, ``dge_tt.spef``, ``dge_ff.spef``
     - Parasitics of the routed layout. ASAP7 has one extraction rule set, so the three files hold
       the same extraction.
     - 104.5 MB each
     - 109.1 MB each
   * - ``dge_func.sdc``, ``dge_shift.sdc``
     - Constraints of each mode, written after reading them on the routed database with propagated
       clocks, so every port delay names the register clock pin nearest the mean arrival
     - 562 kB and 568 kB
     - 555 kB and 560 kB
   * - ``dge_pins.csv``
     - Pin order, a line for each signal pin with its edge, layer, centre x and y (um) and its
       order along the edge
     - 55 kB
     - 55 kB

The timing models are written from the functional constraints without ``set_driving_cell``,
because the model would otherwise count the input driver into every arc. Each corner is written
in an OpenROAD session that has loaded that corner alone. With several corners loaded, every
model gets the slow corner's clock-to-output, which would hide hold misses at the chip level.

Before it ends, ``make views`` checks the views against each other, and it fails if any item
fails.

- The abstract has a shape for every pin, each signal pin where the database has it, and M1 to M9
  obstructed over exactly the die.
- The netlist holds every instance of the database except fillers, decaps and taps, and its ports
  are the abstract's pins.
- The pin-order file lists every signal pin of the abstract on one die edge and one layer, numbered
  from 1 along each edge.
- Every model has the abstract's pins, and each clocked output is slower at SS than at TT, and at
  TT than at FF.

In run release-1.2, ``dma_tx_valid`` at its smallest load (1.44 fF) gave 477.2 ps, 348.6 ps, 274.3 ps from
``dma_clk`` at SS, TT and FF in the base's models, and 407.4 ps, 303.6 ps, 245.6 ps in the trimmed revision's.
A fast model written once with the SS corner loaded as well gave 574.1 ps in run first-pass, and
the check failed on all 115 clocked outputs.

Pins
----

``dge_pins.csv`` is the reference for pin positions, and it takes precedence over this note.
Coordinates are pin centres from the die's lower-left corner. The order runs from west to east on
the north edge and from south to north on the west and east edges. The south edge has no pins.
The tables below are from the base revision's pin file of run release-1.2. The trimmed revision
has the same north and west pins, and its DMA pins lie in the same order and pitch on its own
east edge (see Revisions).

.. list-table:: North edge: 1,040 pins on M5, centres at y = 101.220 um, x = 21.132 to 120.876 um, pitch 0.096 um
   :header-rows: 1
   :widths: 20 80

   * - Order
     - Pins
   * - 1 to 512
     - Field bytes 0 to 15, interleaved by byte: ``stage0_field[7:0]``, ``stage1_field[7:0]``,
       ``stage2_field[7:0]``, ``stage3_field[7:0]``, then byte 1 of each stage, and so on. Bit 0
       of each byte is the westmost.
   * - 513 to 528
     - For stage 0 to 3 in turn: ``valid``, ``type[0]``, ``type[1]``, ``ready``
   * - 529 to 1,040
     - Field bytes 16 to 31, interleaved as above

.. list-table:: West edge: 118 pins on M4, centres at x = 0.300 um, y = 42.732 to 83.628 um
   :header-rows: 1
   :widths: 20 60 20

   * - Order
     - Pins
     - Pitch
   * - 1 to 20
     - ``scan_out[9]``, ``scan_in[9]``, down to ``scan_out[0]``, ``scan_in[0]``
     - 0.288 um
   * - 21
     - ``scan_en``
     -
   * - 22 to 27
     - ``clk_core``, ``rst_core_n``, ``dma_clk``, ``rst_dma_n``, ``cfg_clk``, ``rst_cfg_n``
       (``clk_core`` at y = 50.796 um)
     - 1.152 um
   * - 28 to 60
     - ``reg_rdata[0]`` to ``reg_rdata[31]``, ``reg_ack``
     - 0.288 um
   * - 61 to 102
     - ``reg_wdata[0]`` to ``reg_wdata[31]``, ``reg_addr[0]`` to ``reg_addr[7]``, ``reg_write``,
       ``reg_req``
     - 0.288 um
   * - 103 to 118
     - ``time_base[0]`` to ``time_base[15]``
     - 0.288 um

.. list-table:: East edge below the notch: 69 pins on M4, centres at x = 202.740 um, y = 17.292 to 43.404 um, pitch 0.384 um
   :header-rows: 1
   :widths: 20 80

   * - Order
     - Pins
   * - 1 to 64
     - ``dma_tx_data[0]`` to ``dma_tx_data[63]``
   * - 65 to 69
     - ``dma_tx_last``, ``dma_tx_type[0]``, ``dma_tx_type[1]``, ``dma_tx_valid``, ``dma_tx_ready``

The chip braids the four stage buses once, at chip level, to meet this interleaving.

Clocks
------

The three clocks are asynchronous to each other, and in functional mode the block needs no phase
relation between them. In functional mode ``scan_en`` must be 0. In scan shift all three clocks
run at 100 MHz from one time base (Port budgets), and ``scan_en`` is 1 while the chains shift and
may change with the budget below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Functional
     - Use
   * - ``clk_core``
     - 1,062.5 MHz
     - Pipeline clock of the stage links and the time base. Enters at the middle of the west edge.
   * - ``dma_clk``
     - 800 MHz
     - Clock of the DMA link, shared with the DMA engine's receiver
   * - ``cfg_clk``
     - 200 MHz
     - Clock of the register port

Insertion delay is the mean arrival at the block's registers, midway between the early and late
arrival with the 5% derates. The ideal-edge rows come from the sessions that write the timing
models (``make views``); the rows with the specification's ``BUFx2_ASAP7_75t_L`` driving the pin,
as sign-off times the block, are sign-off's mean clock arrival. All are from run release-1.2.

.. list-table:: Insertion delay, run release-1.2
   :header-rows: 1
   :widths: 14 14 24 16 16 16

   * - Clock
     - Revision
     - Drive at the pin
     - SS
     - TT
     - FF
   * - ``clk_core``
     - base
     - ideal edge
     - 310.5 ps
     - 241.4 ps
     - 202.2 ps
   * - ``clk_core``
     - base
     - ``BUFx2_ASAP7_75t_L``
     - 369.0 ps
     - 274.9 ps
     - 223.8 ps
   * - ``clk_core``
     - trimmed
     - ideal edge
     - 286.0 ps
     - 221.5 ps
     - 184.9 ps
   * - ``clk_core``
     - trimmed
     - ``BUFx2_ASAP7_75t_L``
     - 347.3 ps
     - 257.1 ps
     - 207.7 ps
   * - ``dma_clk``
     - base
     - ideal edge
     - 187.6 ps
     - 148.6 ps
     - 125.8 ps
   * - ``dma_clk``
     - base
     - ``BUFx2_ASAP7_75t_L``
     - 248.3 ps
     - 183.5 ps
     - 148.1 ps
   * - ``dma_clk``
     - trimmed
     - ideal edge
     - 233.8 ps
     - 183.8 ps
     - 156.0 ps
   * - ``dma_clk``
     - trimmed
     - ``BUFx2_ASAP7_75t_L``
     - 249.7 ps
     - 194.5 ps
     - 163.4 ps
   * - ``cfg_clk``
     - base
     - ideal edge
     - 130.6 ps
     - 97.9 ps
     - 79.7 ps
   * - ``cfg_clk``
     - base
     - ``BUFx2_ASAP7_75t_L``
     - 157.2 ps
     - 115.7 ps
     - 92.4 ps
   * - ``cfg_clk``
     - trimmed
     - ideal edge
     - 131.2 ps
     - 98.3 ps
     - 80.1 ps
   * - ``cfg_clk``
     - trimmed
     - ``BUFx2_ASAP7_75t_L``
     - 157.1 ps
     - 115.7 ps
     - 92.5 ps

The earliest pins are macro clock pins, which are aimed early on purpose. The block's registers
on port paths lie within 30 ps of the mean.

.. list-table:: Largest distance of a port register's clock from the mean, sign-off, run release-1.2
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - Base, SS
     - Base, FF
     - Trimmed, SS
     - Trimmed, FF
   * - ``clk_core``
     - 17.0 ps
     - 10.5 ps
     - 18.1 ps
     - 13.4 ps
   * - ``dma_clk``
     - 10.4 ps
     - 10.0 ps
     - 11.3 ps
     - 6.3 ps
   * - ``cfg_clk``
     - 9.3 ps
     - 6.4 ps
     - 12.7 ps
     - 8.4 ps

The limits are 47.1 ps on ``clk_core``, 62.5 ps on ``dma_clk`` and 250 ps on ``cfg_clk``, and
the project's own check holds every clock to 30 ps.

The timing models carry the clock tree's arcs and the clock pins' capacitance, so a chip-level
tree can be balanced against them.

Port budgets
------------

The budgets are the specification's. They are the time that the chip may use outside the block,
counted from the mean clock arrival at the block's registers, which is the clock's arrival at the
pin plus the insertion delay above. Minimum input and output delays are 0. Inputs are modelled as
driven by ``BUFx2_ASAP7_75t_L``, and outputs drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - Period
   * - Stage links
     - ``clk_core``
     - 380 ps
     - 420 ps
     - 941 ps
   * - Time base
     - ``clk_core``
     - 470 ps
     -
     - 941 ps
   * - DMA link
     - ``dma_clk``
     - 600 ps
     - 600 ps
     - 1.25 ns
   * - Register port
     - ``cfg_clk``
     - 2.5 ns
     - 2.5 ns
     - 5 ns
   * - Scan, shift mode only
     - each chain's clock
     - 4 ns
     - 4 ns
     - 10 ns
   * - ``scan_en``, shift mode only
     - each of the three
     - 4 ns
     -
     - 10 ns

In functional mode the scan ports and the three reset pins have no budget against a clock. They
are bounded to 941 ps from or to the pin, without a hold check, in ``dge_func.sdc``, and
``scan_en`` is held at 0. In shift mode ``scan_en`` is timed against each domain's clock, and
every register against each copy at the 10 ns shift period, so the tester must drive the three
shift clocks from one time base. Hold is cut between ``clk_core`` and each of the other two
clocks, in both directions, as for the crossings.

Resets
------

- There are three active-low reset pins, ``rst_core_n``, ``rst_dma_n`` and ``rst_cfg_n``, one per
  clock domain. Each is asynchronous at the pin and synchronized inside the block.
- Each pin must stay low for at least 16 ``cfg_clk`` cycles (80 ns) with all three clocks running.
- At power-up all three pins are asserted together, with the clocks running. They may be released
  in any order.
- Any one reset may be asserted alone at any time. The interface document gives the outcome.
- A core reset returns all configuration registers to their reset values, with all digest types
  disabled, so software must configure the block again after it.
- A DMA reset can cut a batch before its last word, and the partly sent record is sent again in
  full later. The DMA engine's receiver should therefore be reset together with ``rst_dma_n``.

Time base
---------

``time_base`` comes from the chip timer and is registered in the block on ``clk_core``. The filter
is exact only under these rules.

- It is synchronous to ``clk_core``.
- It never moves backwards and advances by at most 4,096 ticks per core cycle.
- It is never reloaded while digests flow. A reload must be made with ``rst_core_n`` asserted.

Power and IR drop
-----------------

The block has one supply pair, ``VDD`` and ``VSS``. Their pins are ten M9 straps each, 1.6 um
wide, running north to south at a pitch of 21.6 um, and the chip's grid connects there. The three
straps of each net east of the notch end at y = 60.02 um. Signals use M1 to M7.

.. list-table:: Power and IR drop, run release-1.2 (workload at TT, 0.7 V)
   :header-rows: 1
   :widths: 40 22 22 16

   * - Item
     - Base
     - Trimmed
     - Note
   * - Power of the block
     - 39.14 mW
     - 38.35 mW
     - estimate
   * - of which the eight macros
     - 20.93 mW
     - 20.93 mW
     - estimate
   * - Static IR drop, VDD, fed at the M9 straps
     - 0.94% (6.58 mV)
     - 1.03% (7.21 mV)
     - estimate
   * - Static IR drop, VSS
     - 0.96% (6.71 mV)
     - 1.12% (7.81 mV)
     - estimate

The workload keeps all four stage links valid at one digest per core cycle. The IR limit of 3% per
rail is the block's own, from its M9 pins down, and the drop in the chip's grid adds to it.

Macro models
------------

The eight ``fakeregfile_128x64`` macros have a typical Liberty view only. The same view stands in
at every corner, with its delays and its setup and hold checks scaled by the kit's own corner
ratios (specification, Macro timing: 1.514 late at SS, 0.71 early at FF), and each macro's power is its
Liberty power plus the specification's 2 mW. Every figure that rests on that view is therefore an
estimate: the macros' power and with it the block's power, current and IR drop, and any timing arc
of the models whose path runs through a macro.

Scan
----

There are ten chains, eight on ``clk_core``, one on ``dma_clk`` and one on ``cfg_clk``, with
``scan_in[9:0]`` and ``scan_out[9:0]`` on the west edge. A chain stays inside one clock domain, and
the chains invert between cells. Their order comes with the scanned netlist. The macros are not on
the chains.

Revisions
---------

Two revisions ship, built from the same netlist. Ports, budgets, clocks, resets and function are
the same in both.

- Base. The outline above. Use it unless the DMA engine's strip is approved.
- Trimmed. The DMA engine east of the block takes a strip along the full east edge below the
  notch, which removes a tenth of the area left free for cells. The trimmed revision starts from
  the base revision's scanned netlist, is placed, routed and signed off again, and is proved
  equivalent to that netlist. North and west pins keep their exact coordinates. The DMA pins move
  to the new east edge in the same order and at the same pitch. Use it only if the DMA engine's
  strip is approved.

The timing models, parasitics and abstract differ between the revisions, so the chip must take all
views from the revision that it places. A script compares the pin coordinates of the two
revisions and reports any difference outside the east edge. In run release-1.2 it found the 1,160 north and west pins
unchanged and the 69 DMA pins in order on the trimmed east edge (x = 177.120 um), shifted
0.000 um along it. Both revisions are signed off in that run, so either may be placed.

Both revisions are rebuilt from a clean checkout with the installed tools, with ``build/`` a link
to an empty folder outside the checkout. The trimmed revision's stages run with
``REVISION=trim`` and start from the base revision's scanned netlist, written at global
placement. Run release-1.2 used ``make signoff THREADS=7``; the router and the placer give other
layouts at other thread counts, so the same count rebuilds the same databases.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make signoff``
     - ``dge_8bank`` and ``dge_8bank_trim`` to GDS, the sign-off run, the project's own checks
       and the views for each, then the comparison of their pins
   * - ``make signoff-4bank``
     - the same for ``dge`` and ``dge_trim``
   * - ``make signoff-base``, ``make signoff-trim``, ``make signoff-8bank-base``,
       ``make signoff-8bank-trim``
     - One revision to GDS, with its sign-off run, own checks and views
   * - ``make views REVISION=base``
     - The base revision's views in ``build/dge/views``
   * - ``make views REVISION=trim``
     - The trimmed revision's views in ``build/dge_trim/views``

Eight-bank revisions
--------------------

``dge_8bank`` has eight filter banks and twelve ``fakeregfile_128x64`` macros, with the function,
ports, pin order, clocks, port budgets and resets of ``dge`` and ten scan chains on the same
clocks. Its outline is a 2:1 rectangle of 219.24 x 109.62 um with its north-east corner notched
(65.77 x 43.74 um). ``dge_8bank_trim`` is its trimmed revision. The DMA engine's strip takes
26.838 um along the full east edge below the notch, so its bounding box is 192.402 x 109.62 um
with the same notch. It starts from ``dge_8bank``'s scanned netlist, keeps every macro at its
eight-bank place, and is proved equivalent to that netlist.

Release 2.1 is commit c57fd11, built in run release-2.1 (one clean ``make signoff THREADS=7
RECORD=--record``), and every figure below comes from that run. Both revisions gave SIGNOFF PASS,
the project's own checks passed on both, their views were built and passed their checks, and the
pin comparison passed. ``signoff run --release`` passed on ``dge_8bank`` and on
``dge_8bank_trim``.

Eight-bank views
~~~~~~~~~~~~~~~~

``make REVISION=8bank views`` and ``make REVISION=8bank_trim views`` write the views into
``build/dge_8bank/views`` and ``build/dge_8bank_trim/views``, with the same files and checks as
the four-bank revisions. Both passed their 27 checks.

.. list-table:: Views of the eight-bank revisions, run release-2.1
   :header-rows: 1
   :widths: 28 42 15 15

   * - File
     - Contents
     - ``dge_8bank``
     - ``dge_8bank_trim``
   * - ``dge.odb``
     - Routed OpenROAD database
     - 180.5 MB
     - 180.1 MB
   * - ``dge.gds``
     - GDS of the block. The twelve ``fakeregfile_128x64`` cells are empty, as in the base.
     - 92.6 MB
     - 93.9 MB
   * - ``dge.lef``
     - Abstract with 1,227 signal pins, ``VDD`` and ``VSS`` as M9 straps, two obstruction
       rectangles a layer over the L
     - 202 kB
     - 202 kB
   * - ``dge_ss.lib``, ``dge_tt.lib``, ``dge_ff.lib``
     - Timing models of the functional mode, one per corner
     - 770 kB each
     - 770 kB each
   * - ``dge.v``
     - Netlist without fillers, decaps and taps
     - 7.9 MB
     - 7.9 MB
   * - ``dge_ss.spef``, ``dge_tt.spef``, ``dge_ff.spef``
     - Parasitics of the routed layout, the same extraction in each
     - 115.1 MB each
     - 117.9 MB each
   * - ``dge_func.sdc``, ``dge_shift.sdc``
     - Constraints of each mode
     - 596 kB and 2,266 kB
     - 628 kB and 2,298 kB
   * - ``dge_pins.csv``
     - Pin order
     - 55 kB
     - 55 kB

Eight-bank pins
~~~~~~~~~~~~~~~

The pins keep the base's edges, order, layers, pitches and placing rules. The order along each
edge is the one given under Pins above. The figures are from the pin files of run release-2.1.

.. list-table:: Pins of the eight-bank revisions, run release-2.1
   :header-rows: 1
   :widths: 14 12 12 62

   * - Edge
     - Pins
     - Layer
     - Centres
   * - North
     - 1,040
     - M5
     - y = 109.320 um, x = 26.844 to 126.588 um, pitch 0.096 um (both revisions)
   * - West
     - 118
     - M4
     - x = 0.300 um, y = 46.764 to 87.660 um, ``clk_core`` at y = 54.828 um (both revisions)
   * - East, below the notch
     - 69
     - M4
     - ``dge_8bank``: x = 218.940 um. ``dge_8bank_trim``: x = 192.102 um. Both y = 19.692 to
       45.804 um, pitch 0.384 um

``scripts/pin_compare.py`` on the two final DEFs found the 1,160 north and west pins unchanged and the 69 DMA pins in order on the
trimmed east edge (die edge at x = 192.402 um), shifted 0.000 um along it, so either revision may
be placed with the same north and west wiring.

Eight-bank clocks
~~~~~~~~~~~~~~~~~

Insertion delay is measured as for the four-bank revisions. The ideal-edge rows come from the
sessions that wrote the timing models, and the ``BUFx2_ASAP7_75t_L`` rows are sign-off's mean
clock arrival.

.. list-table:: Insertion delay of the eight-bank revisions, run release-2.1
   :header-rows: 1
   :widths: 14 14 24 16 16 16

   * - Clock
     - Revision
     - Drive at the pin
     - SS
     - TT
     - FF
   * - ``clk_core``
     - ``dge_8bank``
     - ideal edge
     - 304.4 ps
     - 233.7 ps
     - 193.5 ps
   * - ``clk_core``
     - ``dge_8bank``
     - ``BUFx2_ASAP7_75t_L``
     - 364.0 ps
     - 268.1 ps
     - 215.9 ps
   * - ``clk_core``
     - ``dge_8bank_trim``
     - ideal edge
     - 293.8 ps
     - 223.3 ps
     - 183.6 ps
   * - ``clk_core``
     - ``dge_8bank_trim``
     - ``BUFx2_ASAP7_75t_L``
     - 351.2 ps
     - 257.0 ps
     - 205.4 ps
   * - ``dma_clk``
     - ``dge_8bank``
     - ideal edge
     - 243.4 ps
     - 188.3 ps
     - 157.0 ps
   * - ``dma_clk``
     - ``dge_8bank``
     - ``BUFx2_ASAP7_75t_L``
     - 280.3 ps
     - 211.0 ps
     - 171.4 ps
   * - ``dma_clk``
     - ``dge_8bank_trim``
     - ideal edge
     - 215.7 ps
     - 168.8 ps
     - 142.7 ps
   * - ``dma_clk``
     - ``dge_8bank_trim``
     - ``BUFx2_ASAP7_75t_L``
     - 245.4 ps
     - 187.5 ps
     - 155.3 ps
   * - ``cfg_clk``
     - ``dge_8bank``
     - ideal edge
     - 101.4 ps
     - 75.6 ps
     - 61.1 ps
   * - ``cfg_clk``
     - ``dge_8bank``
     - ``BUFx2_ASAP7_75t_L``
     - 129.2 ps
     - 94.0 ps
     - 74.2 ps
   * - ``cfg_clk``
     - ``dge_8bank_trim``
     - ideal edge
     - 103.0 ps
     - 76.4 ps
     - 61.5 ps
   * - ``cfg_clk``
     - ``dge_8bank_trim``
     - ``BUFx2_ASAP7_75t_L``
     - 128.3 ps
     - 93.4 ps
     - 73.8 ps

.. list-table:: Largest distance of a port register's clock from the mean, sign-off, run release-2.1
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - ``dge_8bank``, SS
     - ``dge_8bank``, FF
     - ``dge_8bank_trim``, SS
     - ``dge_8bank_trim``, FF
   * - ``clk_core``
     - 22.0 ps
     - 14.6 ps
     - 17.2 ps
     - 12.1 ps
   * - ``dma_clk``
     - 13.5 ps
     - 12.9 ps
     - 8.2 ps
     - 7.1 ps
   * - ``cfg_clk``
     - 3.3 ps
     - 0.9 ps
     - 10.6 ps
     - 7.5 ps

The limits are the four-bank revisions' (47.1 ps on ``clk_core``, 62.5 ps on ``dma_clk`` and
250 ps on ``cfg_clk``), and the project's own check holds ``clk_core`` and ``dma_clk`` to 30 ps.
In ``dge_8bank`` it found the ``dma_clk`` port registers from 11.0 ps before to 14.5 ps after
their mean at SS. In ``dge_8bank_trim`` they lie from 8.2 ps before to 8.4 ps after it. The clock
slew at TT is 51.9 ps in ``dge_8bank`` and 57.3 ps in ``dge_8bank_trim``, against a limit of 60 ps.

Eight-bank power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both revisions have the same kind of supply pins as the base, ten M9 straps a net, 1.6 um wide at
a pitch of 21.6 um.

.. list-table:: Power and IR drop, run release-2.1 (workload at TT, 0.7 V)
   :header-rows: 1
   :widths: 40 22 22 16

   * - Item
     - ``dge_8bank``
     - ``dge_8bank_trim``
     - Note
   * - Power of the block
     - 47.21 mW
     - 46.89 mW
     - estimate
   * - of which the twelve macros
     - 29.41 mW
     - 29.41 mW
     - estimate
   * - Static IR drop, VDD, fed at the M9 straps
     - 1.00% (6.98 mV)
     - 0.95% (6.66 mV)
     - estimate
   * - Static IR drop, VSS
     - 1.01% (7.10 mV)
     - 0.98% (6.85 mV)
     - estimate

As in the four-bank revisions, the twelve macros have only a typical view, so the macros' power,
the block's power and its IR drop are estimates. The two revisions' timing models, parasitics and
abstracts differ, so the chip must take all views from the revision that it places.
