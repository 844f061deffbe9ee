Trimmed eight-bank floorplan, first candidates
==============================================

Three macro placements of the trimmed eight-bank revision (``REVISION=8bank_trim``) on run
8bank-full's scanned netlist, each taken from the floorplan through the tree, balancing and
repair to global route with 4 threads (``make REVISION=8bank_trim THREADS=4 floorplan global
place tree cts grt``, builds ``build/dge_8bank_trim``, ``-b`` and ``-c``), on 2026-12-23 between
09:20 and 12:55 UTC. The outline is the eight-bank level's with a 26.838 um strip (497 sites)
taken from the east edge below the notch, 10.01% of the 17,080 um2 free core, which leaves a
192.402 x 109.62 um bounding box (21,091.1 um2) and 15,370 um2 free. The start fills 56.2 to
56.3% of it. No candidate was routed in detail.

.. list-table:: Candidates at global route, after the flow's repair
   :header-rows: 1

   * - candidate
     - macro row
     - ``clk_core`` after the tree, balancing buffers
     - setup at SS, hold at FF
     - tracks used
   * - a
     - type buffers back to back with bank 7, row ends at 157.40 um (35.0 um inside the edge)
     - 67.0 ps, 884
     - -39.2 ps, -1.8 ps
     - 31.91%, no overflow
   * - b
     - type buffer pairs 16.96 um apart, row ends at 174.36 um
     - 61.4 ps, 963
     - -51.1 ps, -8.7 ps
     - 32.22%, no overflow
   * - c
     - every macro at its eight-bank place, row ends at 183.25 um (8.07 um of core east of it)
     - 61.7 ps, 1,375
     - -0.3 ps, -4.3 ps
     - 32.03%, no overflow

Candidate c, which keeps the type buffers' write channels under the record queue in the
south-east, came closest, and ``flow/floorplan_8bank_trim.tcl`` holds it. It leaves only 8 um
between the last type buffer and the east core edge for the buffers' read side and DMA transmit.
The floorplan check on its global placement
(``make REVISION=8bank_trim BUILD=build/dge_8bank_trim-c STAGE=global check-floorplan``) passes
the outline, the strip (10.01%), utilization (56.4% of 15,370 um2) and the spine, and fails two
items that the check took from candidate a::

    FAIL  macro_east: row ends at 183.25 um, limit 157.40 um
    FAIL  buffer_row: 25.85 um between the last bank and the first type buffer, which the trimmed eight-bank floorplan abuts

Not done yet: the worst paths of each candidate were not read into this record, the
specification has no section on the trimmed floorplan and its loop budget, no reviewer has seen
the floorplan, the check's two row items do not yet follow the chosen placement, and no candidate
was routed, so the pin comparison and the own checks after routing have not run.
