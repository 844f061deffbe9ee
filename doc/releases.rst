Bocaccio-DGE releases
=====================

Releases up to 1.2 hold the four-bank pair, the base revision ``dge`` and the trimmed revision
``dge_trim``, each built by one clean ``make signoff`` of its commit. Releases 2.0 and 2.1 hold
the planned twelve-macro design, ``dge_8bank`` and its trimmed revision ``dge_8bank_trim``, each
built by one clean ``make signoff`` of its commit (``make signoff-8bank`` for release 2.0). A release's figures come from its run. The levels and their figures are given in the Bocaccio-DGE levels document.

Release 2.1
-----------

Release 2.1 is commit c57fd11, built in run release-2.1 (run record release-2.1) by one clean
``make signoff THREADS=7 RECORD=--record``. Both ``dge_8bank`` and ``dge_8bank_trim`` gave SIGNOFF
PASS, every own check, the views and the pin comparison passed, and ``signoff/pending`` was empty
for the run. ``signoff run --release`` passed on ``dge_8bank`` and on
``dge_8bank_trim``. Changes against release 2.0 (commit f5d05e8):

- The token buckets register rate and depth beside their cap thresholds, so a rate or depth
  takes effect in the cycle after its write, in the refill and the cap alike. Test ``burst``
  checks a raised depth and rate at a full bucket.
- The register port starts and acknowledges an access only while ``reg_req`` is high at the pin
  and in its register, and closes a request that falls before its acknowledge with none. Test
  ``register_reset`` checks a cfg reset over a request held after its acknowledge.
- The macro's delays and its setup and hold checks are scaled by the kit's own corner ratios
  (specification, Macro timing), where release 2.0 used 10% either way. The loop's long arm has
  +15.9 ps at SS in ``dge_8bank`` under this model (release 2.0: +81.2 ps under its own).
- ``scan_en`` is timed in shift mode with the tester's 4 ns against each domain's clock, and the
  hand-off shift constraints carry it.
- The clock tree of commit 94e3c26 (no dummy loads, ``BUFx12f`` root, leaf outliers moved, gate
  balancing first) and the recover stage's threshold-voltage swaps.
- ``dge_8bank``: setup +15.9 ps at SS (2.0: +5.5 ps), hold +6.4 ps at FF (+2.7 ps), clock slew
  51.9 ps at TT (59.4 ps), 47.21 mW (48.54 mW), 60,741 instances (61,842).
- ``dge_8bank_trim``: setup +17.0 ps (+12.9 ps), hold +7.1 ps (+5.5 ps), clock slew 57.3 ps
  (42.6 ps), 46.89 mW (47.90 mW), 60,287 instances (61,619).
- The interface document gives figures for six rules that could not be checked as written.

Release 2.0
-----------

Release 2.0 is commit f5d05e8, built in run release-2.0 (run record release-2.0). Both
``dge_8bank`` and ``dge_8bank_trim`` gave SIGNOFF PASS, every own check, the views and the pin
comparison passed, and ``signoff/pending`` was empty for the run. ``signoff run --release`` passed on
``dge_8bank`` and on ``dge_8bank_trim``. Changes against the
eight-bank level's run 8bank-full (commit 5e42a93):

- The eight-bank clock tree clusters the clock gates over at most 20 um, so the registers lie
  72.8 ps apart after the tree (8bank-full: 106.0 ps) and balancing takes 996 buffers (2,071).
- The type buffers' write clocks are aimed 35 ps ahead and arrive 35.7 to 37.8 ps ahead of the
  register mean at SS (8bank-full: 1.2 ps ahead to 1.4 ps after it).
- The DMA reset synchronizer's first stage is placed beside its second stage before the tree, so
  the ``dma_clk`` port registers lie within 12.4 ps of their mean.
- ``dge_8bank``: setup +5.5 ps at SS (+10.8 ps), hold +2.7 ps at FF (+5.0 ps), clock slew 59.4 ps
  at TT (41.8 ps), 48.54 mW (49.10 mW), 61,842 instances (63,755), utilization 59.0% (60.2%,
  which failed the floorplan check).
- New trimmed revision ``dge_8bank_trim`` (192.402 x 109.62 um): setup +12.9 ps, hold +5.5 ps,
  clock slew 42.6 ps, 47.90 mW, 61,619 instances, utilization 65.2%.
- The specification gives an instance budget by class, which both revisions meet, and the
  hash's measured paths. Review rows T1 to T11 cover the trimmed floorplan.
- The four-bank stage scripts are unchanged: ``make release-stamps`` finds all 20 stage stamps of
  ``dge`` and ``dge_trim`` equal to run release-1.2's.

Release 1.2
-----------

Release 1.2 is commit b1f338a, built in run release-1.2. Both revisions gave SIGNOFF PASS, and
``signoff run --release`` passed on both. Changes against release 1.1 (commit 8e39683):

- The trimmed revision meets the own write-clock rule. Its write clocks are aimed 35 ps ahead and
  arrive 17.8 to 20.4 ps ahead of the register mean at SS, where release 1.1 had them 3.5 to
  7.5 ps after it. Release 1.1's pending row is gone, and ``signoff/pending`` was empty for the
  release.
- After its reroute, the ECO stage extracts the block and mends each endpoint that is still short
  by threshold-voltage swaps, which need no new wire. In the trimmed revision one swap (a hold
  buffer that the ECO had inserted) took setup from -0.7 ps to +2.8 ps at SS. The base needed none
  and is the same layout as in release 1.1 (run record release-1.1b).
- The trimmed revision's setup at SS is +2.8 ps (release 1.1: +4.3 ps) and its hold at FF is
  +0.9 ps (+2.2 ps). It has 54,276 instances (54,189), and its clock slew at TT is 54.3 ps
  (41.5 ps).
- ``make signoff`` builds and checks the hand-off views of both revisions. The integration notes
  give this run's views, clocks, power and IR for both revisions.
- The trimmed configuration runs the flush counter bench, so its control mutants are 20 of 20.
  The hash has a unit bench with a fault entry for the CRC-40 constant-slot mutant.
- The eight-bank level's files were added (define, design file, configuration, floorplan). The
  released revisions' netlists and floorplans are byte-equal to release 1.1's.

Release 1.1
-----------

Release 1.1 is commit 8e39683 (run record release-1.1). Changes against release 1.0 (commit
d0b9356):

- The trimmed revision is signed off with SIGNOFF PASS, where release 1.0 missed setup by 34.5 ps
  on 65 endpoints and slew by 1.1 ps on 2 pins. Its floorplan puts the type buffers at the east
  end of the macro row, next to the record queue and the DMA pins (run record trim-floorplan).
  Setup at global route before the ECO is -10.2 ps (release 1.0: -249.8 ps), with 31.78% of the
  tracks (40.3%).
- ``check_floorplan`` passes on both revisions at 59.1% and 64.4% (release 1.0: 63.5% and 69.8%,
  failing). Hold buffers and input delay cells fell from 8,772 to 3,092 in the base, and
  balancing buffers from 1,810 to 782 (run record hold-buffers). Three changes did this. Scan
  chains are stitched by clock gate first, each input has one or two delay cells in front of its
  port buffer, and the clock tree is built with insertion delay, with the macros' clock gates
  hung on it afterwards.
- The type buffers' write clocks are aimed from their launching registers. Clock balancing splits
  groups of clock pins more than 30 um apart and aims ``dma_clk`` at its latest register.
- The ECO repairs slew a fifth below the limit, and hold repair keeps setup slack. The reroute
  moved setup by 8.5 ps in the base and 10.8 ps in the trimmed revision (release 1.0: 9 and
  47 ps).
- Base: setup +4.7 ps (+4.3 ps), hold +5.0 ps (+1.6 ps), clock slew 40.7 ps (48.6 ps), 39.14 mW
  (39.94 mW), 55,097 instances (61,627).
- New in the trimmed revision, the own clock check failed on the write clocks, which release 1.2
  mended. New pictures of each unit's cells (``make unit-image``).

Release 1.0
-----------

Release 1.0 is commit d0b9356 (flow of commit 2024751, run release). It signed off the base only.
The trimmed revision missed setup and slew, and ``check_floorplan`` failed utilization on both
revisions (run record release).
