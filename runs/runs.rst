Runs
====

One row per run that decided something. Timing is OpenROAD's at the stage reached, with ideal
clocks before the tree, unless the row names sign-off. Overflow and DRC count are empty until
the flow routes. own-check-faults.rst records the project's own checks on damaged inputs.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - clk_core WNS (SS)
     - TNS
     - hold (FF)
     - overflow
     - DRC
     - area
     - record
   * - trial-synthesis
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 6,781.1 um2 of cells (4 banks, flat)
     - trial-synthesis.rst
   * - first placement, 8 banks
     - placement
     - +74.2 ps
     - 0
     - -5.7 ps
     - 0 at global route (26.7% of tracks)
     - none
     - 222.48 x 111.24 um die
     - place-4banks.rst
   * - place-4banks
     - placement
     - +21.1 ps
     - 0
     - -3.1 ps
     - not routed
     - none
     - 203.04 x 101.52 um die, 52.1% utilization
     - place-4banks.rst
   * - cts-trial
     - clock tree, stopped in hold repair (RSZ-0060)
     - +12.5 ps after setup repair
     - 0
     - -50.0 ps after 10,044 hold buffers
     - not routed
     - none
     - not written
     - cts-trial.rst
   * - cts-balance
     - clock tree, balancing and repair
     - +0.2 ps (placement parasitics)
     - 0
     - +3.0 ps after 6,442 hold buffers
     - not routed
     - none
     - 58% utilization (OpenROAD)
     - cts-balance.rst
   * - first-pass
     - GDS and complete sign-off run (SIGNOFF FAIL)
     - -14.5 ps (sign-off, func)
     - -137.6 ps
     - -3.1 ps func, -77.4 ps shift
     - 0 at global route (29.9% of tracks)
     - 0
     - 203.04 x 101.52 um die, 58.5% utilization
     - first-pass.rst
   * - correlation
     - first-pass's routed database timed again by the flow
     - -14.5 ps (equal to sign-off's)
     - -137.6 ps
     - -3.1 ps func (equal to sign-off's)
     - none
     - none
     - as first-pass
     - correlation.rst
   * - closure-exp
     - global route (commit d325a5f, with a 12 ps input-register lead in the balancing)
     - +4.9 ps
     - 0
     - +4.0 ps func and shift
     - 0 (30.8% of tracks)
     - none
     - 11,791 um2 design area
     - clock-tree.rst
   * - tree-a, tree-b, tree-c
     - clock tree and balancing on closure-exp's placement (tree-c also cts repair)
     - -2.9 ps (tree-c, after repair)
     - not reported
     - +5.0 ps (tree-c, after repair)
     - none
     - none
     - tree-c: 734 balancing and 7,007 hold buffers
     - clock-tree.rst
   * - closure (base)
     - GDS, ECO and complete sign-off run (SIGNOFF FAIL on slack)
     - -11.5 ps (sign-off, func)
     - -99.7 ps
     - -4.3 ps func and shift at FF, -0.2 ps at TT
     - 0 at global route (30.9% of tracks)
     - 0 (router, after the ECO's reroute)
     - 60,690 instances with taps and macros
     - closure.rst
   * - closure-eco2 (base)
     - second ECO round with 12 and 8 ps margins, final database, sign-off of slack, clocks and electrical
     - -19.6 ps (sign-off, func)
     - -146.4 ps
     - met in both modes (+0.6 ps at FF)
     - as closure
     - 0 (router)
     - 61,523 instances with taps and macros
     - closure.rst
   * - closure (trimmed)
     - route; ECO lost; final database from the routed one; partial sign-off
     - -79.0 ps (sign-off, func)
     - -1,470 ps
     - -2.5 ps func and shift at FF
     - 0 at global route (40.3% of tracks)
     - 0 (router)
     - 177.12 x 101.52 um die
     - closure.rst
   * - eco-wires (base)
     - ECO of closure-eco2 on closure's routed database, keeping the untouched nets' wires
     - +12.3 ps repaired, not routed
     - 0 repaired
     - +8.0 ps repaired
     - none
     - 914,930 at 30% of the router's first pass; stopped
     - as closure-eco2
     - release.rst
   * - eco-guides (base)
     - the same ECO, every wire removed, the incremental global route's guides kept; GDS,
       sign-off of slack and electrical
     - +7.5 ps (sign-off, func)
     - 0
     - +4.6 ps func and shift (sign-off)
     - none
     - 0 (router)
     - 61,523 instances with taps and macros
     - release.rst
   * - release (base)
     - clean-checkout ``make signoff THREADS=6``, commit 2024751: GDS, ECO, complete sign-off
       (SIGNOFF PASS) and own checks
     - +4.3 ps (sign-off, func)
     - 0
     - +1.6 ps func and shift at FF (sign-off)
     - 0 at global route (29.6% of tracks)
     - 0 (router and the kit's deck)
     - 61,627 instances with taps and macros; 63.5% of the free core
     - release.rst
   * - release (trimmed)
     - the same run: GDS, ECO, complete sign-off (SIGNOFF OPEN on slack and slew) and own checks
     - -34.5 ps (sign-off, func)
     - -1,023 ps
     - +5.3 ps func and shift at FF (sign-off)
     - 0 at global route (40.3% of tracks)
     - 0 (router)
     - 177.12 x 101.52 um die
     - release.rst
   * - base-chain
     - global route; chains stitched by clock gate, tree-c, input delay cells, write clocks from
       the mean of their launching registers
     - -31.3 ps after repair (-42.9 before)
     - -258.2 ps
     - -4.7 ps
     - 0 (29.48% of tracks)
     - none
     - 54,280 instances, 46,023 without buffers; 11,179 um2
     - hold-buffers.rst
   * - trim-t1
     - global route; trimmed, macros at the base's places, the flow of base-chain
     - -29.8 ps after repair (-21.5 before)
     - -110.8 ps
     - +2.0 ps
     - 0 (32.03% of tracks)
     - none
     - 177.12 x 101.52 um die
     - trim-floorplan.rst
   * - trim-t2
     - global route; trimmed, type buffers at the row's east end, the flow of base-chain
     - -12.1 ps after repair (-43.1 before)
     - -27.6 ps
     - -3.7 ps
     - 0 (31.65% of tracks)
     - none
     - 177.12 x 101.52 um die
     - trim-floorplan.rst
   * - trim-t1r, trim-t2r, trim-t2r2
     - global placement, stopped (GPL-0305) with a placement region for the record queue
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 177.12 x 101.52 um die
     - trim-floorplan.rst
   * - base-aim
     - global route; base-chain's placement, write clocks from their latest launching register,
       read-clock gates on the dma_clk tree, hold repair keeping 20 ps of setup
     - -29.3 ps after repair (-50.4 before)
     - -236.3 ps
     - -9.9 ps
     - 0 (29.39% of tracks)
     - none
     - 54,252 instances, 46,031 without buffers; 11,176 um2
     - hold-buffers.rst
   * - trim-t2b
     - global route; trim-t2's placement with the flow of base-aim
     - -16.8 ps after repair (-50.9 before)
     - -37.3 ps
     - +3.2 ps
     - 0 (31.63% of tracks)
     - none
     - 11,039 um2
     - trim-floorplan.rst
   * - base-aim to GDS
     - ECO and GDS at 7 threads; sign-off of slack, clocks, electrical, routing and LVS
     - -24.6 ps on 2 endpoints (sign-off, func)
     - -48.5 ps
     - +1.8 ps at FF (sign-off met)
     - as base-aim
     - 0 (router)
     - 55,088 instances, 46,071 without buffers; 59.1% of the free core
     - hold-buffers.rst
   * - trim-t2b to GDS
     - ECO and GDS at 7 threads; sign-off of slack, clocks, electrical, routing, LVS, frozen and
       equivalence
     - met (sign-off, func; +6.7 ps in the flow)
     - 0
     - +5.3 ps at FF (sign-off met)
     - as trim-t2b
     - 0 (router)
     - 54,307 instances, 46,166 without buffers; 64.5% of the trimmed free core
     - trim-floorplan.rst
   * - release-1.1
     - make signoff of commit 8e39683 at 7 threads, both revisions, sign-off and --release
     - base +4.7 ps, trimmed +4.3 ps (sign-off, func)
     - 0
     - base +5.0 ps, trimmed +2.2 ps (sign-off)
     - 0 (29.55% and 31.78% of tracks)
     - 0 (kit deck and router)
     - 55,097 and 54,189 instances; 59.1% and 64.4% of the free core
     - release-1.1.rst
   * - release-1.1b
     - GDS and sign-off of both revisions, commit 4142b48 (trimmed write clocks aimed 35 ps
       ahead), 7 threads
     - base met; trimmed -0.717 ps on 1 of 23,124 endpoints, ingress to merge (sign-off FAIL)
     - -0.7 ps (trimmed)
     - not read
     - not read
     - not read
     - not read; clock_report 21 of 21 on both revisions
     - release-1.1b.rst
   * - trim-swap
     - trimmed revision to GDS with the flow of commit b1f338a, 7 threads
     - -0.7 ps after the ECO's reroute (the same endpoint), +2.8 ps after one threshold-voltage
       swap (flow's timing)
     - 0 after the swap
     - +0.9 ps
     - none
     - 0 (router)
     - not read
     - release-1.1b.rst
   * - 8bank-global
     - global placement of the eight-bank level (4 threads)
     - +38.5 ps
     - 0
     - not timed
     - none
     - none
     - 7,618.1 um2 of cells synthesized, 50.7% of the 17,080 um2 free area; 53,813 instances
     - 8bank-global.rst
   * - release-1.2
     - make signoff of commit b1f338a at 7 threads, both revisions to GDS, sign-off, own checks,
       views
     - base +4.7 ps, trimmed +2.8 ps (sign-off, SIGNOFF PASS for both)
     - 0
     - +5.0 ps and +0.9 ps
     - 0 (29.55% and 31.79% of tracks)
     - 0 (kit deck and router)
     - 55,097 and 54,276 instances
     - release-1.2.rst
   * - 8bank-full
     - make signoff-8bank of commit 5e42a93 at 8 threads, the eight-bank level to GDS, sign-off,
       own checks, views
     - +10.8 ps (sign-off; SIGNOFF FAIL on ``record`` alone, 29 passed)
     - 0
     - +5.0 ps
     - 0 (29.27% of tracks)
     - 0 (kit deck and router)
     - 63,755 instances, 60.2% of the 17,080 um2 free core
     - 8bank-full.rst
   * - 8bank-tree
     - the eight-bank tree (gate clusters of at most 20 um) and 35 ps write clock lead, commit
       41b14ec at 7 threads, from run 8bank-full's placement to GDS, sign-off, own checks, views
     - +7.5 ps (sign-off, SIGNOFF PASS with 30 passed)
     - 0
     - +4.6 ps
     - 0 (28.86% of tracks)
     - 0 (kit deck and router)
     - 61,892 instances, 59.0% of the 17,080 um2 free core
     - 8bank-tree.rst
   * - 8bank-trim-a
     - global route; trimmed eight-bank outline, type buffers back to back with bank 7, the flow
       of 8bank-tree
     - -39.2 ps after repair (-34.9 before)
     - -78.0 ps
     - -1.8 ps
     - 0 (31.91% of tracks)
     - none
     - 192.402 x 109.62 um die
     - 8bank-trim-floorplan.rst
   * - 8bank-trim-b
     - global route; trimmed eight-bank outline, type buffer pairs split around a 16.96 um gap,
       the flow of 8bank-tree
     - -51.1 ps after repair (-67.9 before)
     - -721.1 ps
     - -8.7 ps
     - 0 (32.22% of tracks)
     - none
     - 192.402 x 109.62 um die
     - 8bank-trim-floorplan.rst
   * - 8bank-trim-c
     - global route; trimmed eight-bank outline, every macro at its eight-bank place, the flow of
       8bank-tree
     - -0.3 ps after repair (-134.9 before)
     - -0.3 ps
     - -1.0 ps (shift -4.3 ps)
     - 0 (32.03% of tracks)
     - none
     - 192.402 x 109.62 um die
     - 8bank-trim-floorplan.rst
   * - release-2.0
     - make signoff-8bank of commit f5d05e8 at 7 threads, both eight-bank revisions to GDS,
       sign-off, own checks, views, pin comparison
     - ``dge_8bank`` +5.5 ps, ``dge_8bank_trim`` +12.9 ps (sign-off, SIGNOFF PASS for both)
     - 0
     - +2.7 ps and +5.5 ps
     - 0 (28.85% and 32.03% of tracks)
     - 0 (kit deck and router)
     - 61,842 and 61,619 instances, 59.0% and 65.2% of the free core
     - release-2.0.rst
   * - baseline-2.0
     - make signoff-8bank of commit 43bcc9f (release 2.0's stage scripts) at 7 threads; the
       trimmed revision again from its routed database after an out-of-memory stop
     - ``dge_8bank`` +5.5 ps, ``dge_8bank_trim`` +12.9 ps (sign-off, SIGNOFF PASS for both)
     - 0
     - +2.7 ps and +5.5 ps
     - 0
     - 0 (kit deck and router)
     - as release-2.0; 48.54 and 47.90 mW, split by group and unit
     - clock-power.rst
   * - clock tree trials t0 to t6, c1 to c3, d0 to d2, n1, o1, o2
     - tree and balancing on run baseline-2.0's placement, 2 threads each (n1: the cts stage)
     - not timed (placement parasitics only)
     - none
     - n1: +5.0 ps
     - none
     - none
     - clock group 11.2 to 18.4 mW with default activity, against 15.6 as released
     - clock-power.rst
   * - clock-power-a
     - commit 94e3c26's tree, cts, grt, route and eco without the leaf outlier step, then
       finish, sign-off, own checks and views, 6 threads
     - +9.0 ps (sign-off: 29 passed, record failed on the lower power and cell area)
     - 0
     - +5.4 ps
     - 0
     - 0 (kit deck and router)
     - 60,251 instances, 56.4%; 47.37 mW, clock slew 48.4 ps
     - clock-power.rst
   * - clock-power-a-rec
     - run clock-power-a's ECO database through the recover and finish stages, then sign-off
     - +11.1 ps (sign-off: 29 passed, record failed on the lower power and cell area)
     - 0
     - +6.4 ps
     - 0
     - 0 (kit deck and router)
     - 60,251 instances; 46.99 mW, of it 17.58 mW in the logic
     - clock-power.rst
   * - release-2.1 (first start)
     - make signoff of commit 8afa76c, stopped after global placement when ``signoff run
       --early`` on its scanned netlist stopped on the macro derates' corner names
     - ``--early``: sdc, constrained and exceptions did not run
     - none
     - not timed
     - none
     - none
     - none
     - release-2.1.rst
   * - release-2.1
     - make signoff of commit c57fd11 at 7 threads, clean clone, then ``signoff run --release`` on
       both levels
     - ``dge_8bank`` +15.9 ps, ``dge_8bank_trim`` +17.0 ps (sign-off, SIGNOFF PASS for both)
     - 0
     - +6.4 ps and +7.1 ps
     - 0
     - 0 (kit deck and router)
     - 60,741 and 60,287 instances, 57.6% and 63.7%; 47.21 and 46.89 mW
     - release-2.1.rst
