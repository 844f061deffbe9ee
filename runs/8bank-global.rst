Run 8bank-global
================

The eight-bank level's first synthesis, floorplan and global placement, on the outline and macro
row that the specification derives (section Eight-bank level), before its full pass. Commands:
``make REVISION=8bank synth`` (2 threads), ``make REVISION=8bank global THREADS=4``, then
``make REVISION=8bank check-floorplan``, ``make REVISION=8bank early THREADS=4`` and
``make REVISION=8bank unit-image STAGE=global``.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synth
     - 201 s
     - 50,144 cells with 12 macros (4 banks: 44,831 with 8), 12,622 flops, 10,920.35 um2; the
       base's netlist from the same scripts is byte-equal to the released one
   * - floorplan
     - 37 s
     - 219.24 x 109.62 um, notch corner at (153.468, 65.880), 49.99% of the free area, bounding
       box 24,033.1 um2
   * - global
     - 617 s
     - worst setup +38.5 ps at SS on placement parasitics with ideal clocks; ten chains (eight of
       1,535 or 1,536 flops on ``clk_core``, 253 on ``dma_clk``, 86 on ``cfg_clk``)

``scripts/instance_count.tcl`` on the global placement counts 53,813 instances: 46,787 logic
cells, 3,299 repair buffers, 3,715 taps and 12 macros, so 50,514 without buffers. The planned
48,000 are already passed before the tree, the input delay cells and hold repair, which added
about 7,800 in the four-bank base (run record release-1.1).

The floorplan check passes 63 of 63 items (utilization 50.7%, SLVT 2.2%, spine 8.00 um, no cell
within 1 um of a macro, pins on their sides, layers and order). ``signoff run --early`` on the
placed database gives SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passed (52,786 timed endpoints, 26 exceptions). On the synthesized netlist the exceptions check
fails instead, because the four scan-port exceptions match nothing until the scan stitch; the
released base's netlist fails the same way, which is why CI judges both levels at global
placement.

The level's RTL checks ran first, ``signoff run signoff/dge_8bank.toml -j 4 -D
counter_flush_drops=64 --only lock,design,bench,coverage,mutants``: lock 3 of 3, design 14 of
14, bench 17 of 17 (the bench read eight banks from the ID register, index bits [9:0]),
``bench_digests_per_kcycle`` 1,000, line and branch coverage 100% (436 and 177), mutants 29 of 30
(96.7%) and control mutants 20 of 20. The survivor inverts a constant slot of the CRC-40 term
tree, as in the base; the hash bench and its fault entry cover it (``make hash-bench``). The
flush counter bench ran with 64 drops there, not at full length.

Placement by unit
-----------------

.. image:: 8bank-global/units.png

The filter fills the west half over the eight banks and the spine. The hash does not sit over
the spine as the plan wants: the placer put it east of the bank row, between bank 7 and the type
buffers and up under the notch (x of about 105 to 150 um), as in the four-bank placement. Its
paths met timing at this stage, so no anchor was added before the full pass. The packer takes the
middle of the band, and no packer cell lies in a bank channel.

Not run
-------

The tree, routing and sign-off of this level. The loop's timing on routed parasitics, the hash's
final place and the twelve-macro grid's IR drop wait for the full pass.
