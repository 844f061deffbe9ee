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
