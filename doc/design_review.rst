Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it. Each row below is a fault shown by such a case, with the fix now in the specification and
the testbench run or flow run that covers it. Rows R1 to R9 come from the first review, rows S1 to
S4 from a second review of the plan, rows N1 to N6 from fixing the interface, rows F1 to F4
from a review of the trimmed floorplan and of the clock and hold changes that came with it, and
rows E1 to E9 from a review of the eight-bank level's outline, floorplan and loop budget (section
Eight-bank level of the specification), which read only the requirements and the plan. Rows T1 to
T11 come from a review of the trimmed eight-bank floorplan (section Trimmed eight-bank revision),
which read only the requirements, the specification, ``flow/floorplan_8bank_trim.tcl`` and the
unit picture of run 8bank-trim-c. Rows C1 to C10 come from a review of the eight-bank clock
structure (the eight-bank tree bullet of the specification), which read only the requirements,
the specification, ``flow/tree.tcl``, ``flow/cts.tcl`` and ``flow/clock_balance.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With two-record staging per type, three type-0 misses in consecutive cycles from full buckets
       drop the third as overrun while the buffer is empty. A 32-record burst from a 1,024-byte
       bucket loses about 22 records.
     - serious
     - One eight-record queue in arrival order, written out at one word per cycle. Bucket depths
       clamped to 224 bytes and the aggregate rate to 8 bytes per cycle, so the queue peaks at
       seven records.
     - burst, registers
   * - R2
     - The compare used the time of F0 while a miss wrote the time of F2. A duplicate one cycle
       behind its first copy, with the time base stepping on the write, sees an age of 65,535 and
       is delivered, and so is every later duplicate in the run.
     - serious
     - The time is taken once at the merge, carried with the digest, compared and written as its
       stamp.
     - duplicates
   * - R3
     - An ager invalidate on the edge where a pipeline read of the same row is sampled leaves the
       digest an unusable word. The mirror case erases a fresh entry.
     - serious
     - The ager is removed (R4).
     - filter_pipeline
   * - R4
     - Two flows share bank 3 and one of them sends a digest every cycle, so the ager of bank 3
       never runs. The other flow returns 65,636 ticks later, reads an age of 100, hits under a
       window of 1,000 and keeps hitting, because a hit writes nothing.
     - serious
     - Two epoch mark bits per entry, set on a miss and cleared a parity at a time as the
       F2-aligned epoch changes. A hit needs a mark. The ager and the clear sweep after reset are
       removed.
     - epoch
   * - R5
     - The core raises its acknowledge with read data, and a core reset 0.1 ns later clears the
       data. The cfg side has already synchronized the acknowledge and completes the read with 0.
     - serious
     - The read-data hold register has no reset, and the interface states the outcome of each reset
       in each handshake phase.
     - register_reset, handshakes
   * - R6
     - The trimmed revision repeats flop swap and stitching by location on its narrower placement.
       The chain order changes and the frozen-netlist check rejects it.
     - serious
     - The trimmed revision starts from the base's scanned netlist saved before clock tree
       synthesis and repair, and keeps its chain order.
     - runs/ record of the trimmed revision (frozen logic check, scan shift simulation)
   * - R7
     - Type 0 holds eight records, a batch stalls after word 1 and a core reset restarts the write
       pointer at 0. The Gray pointer jumps by more than one bit, and new records overwrite rows
       under the stalled batch.
     - serious
     - A reset handshake per buffer. The DMA side finishes its batch and returns its read pointer,
       and the core keeps the buffer closed, counting its records as flushed, until then.
     - buffer_reset, single_batch_reset, domain_reset, handshakes
   * - R8
     - The macro Liberty charges 1.345 pJ per clock edge, 2.86 mW per free-running clock pin, and
       sign-off adds 2 mW per macro, so ungated macros take about 92 mW. Fed from bumps every
       50 um, the drop reaches about 12%.
     - serious
     - Each macro clock is gated by its port's enable. IR is judged as a block fed at its M9 pins,
       with the 3% as the block's own, and the macro grids are sized for their current.
     - runs/ records of power and IR
   * - R9
     - The plan's own figures gave 6,900 um2 of cells, not 6,400, and the listed structures reach
       about 9,000 flops, 11,500 with the epoch marks.
     - moderate
     - The estimate is now about 8,000 um2, H about 105 um, W about 210 um and the trimmed strip
       about 25 um.
     - runs/ record of trial synthesis
   * - S1
     - A key that missed at time 0x0000 returns 65,536 ticks later at 0x0000, while the F2-aligned
       epoch is still the old one. Its mark from two epochs back has not been cleared yet, so it is
       dropped as a false duplicate.
     - serious
     - Own-parity rule. At F0 the mark of the digest's own parity counts only once the F2-aligned
       epoch has the same parity.
     - epoch, filter_pipeline
   * - S2
     - A core reset clears the write pointer on the same edge that raises the reset indication.
       Through separate synchronizers the DMA side can see pointer 0 first and send eight old
       records.
     - serious
     - Pointers have no reset and are loaded to 0 only after the DMA side acknowledges.
     - buffer_reset, single_batch_reset, handshakes
   * - S3
     - After a core reset, the acknowledge of a repeated register access can be taken as the next
       request's.
     - serious
     - The cfg side holds ``reg_ack`` until ``reg_req`` falls, then keeps its request low for at
       least four cycles and until the acknowledge is low.
     - register_reset, handshakes
   * - S4
     - A select map changed under traffic takes five writes, so about 128 digests are packed with a
       mixture of the old and new maps.
     - moderate
     - One staging set and a commit write that switches a type's map and key mask in one cycle.
     - registers
   * - N1
     - A type buffer holds records after a finished batch when a core reset takes effect. Before its
       synchronizer shows ``c_up`` low, the DMA side starts another batch of those records, which
       are sent after the reset.
     - minor
     - None needed, since the records are whole, in order and were passed before the reset. The
       interface allows a batch started within three ``dma_clk`` cycles.
     - domain_reset, handshakes
   * - N2
     - The domain reset rises at the second edge after the pin falls, but registers take their reset
       values only at the third. A testbench expecting ready low one edge earlier fails.
     - minor
     - The interface gives the reset timing edge by edge.
     - domain_reset
   * - N3
     - Writing 0x00100000 to ``RATE_t`` stores 0x80000 if the whole word is clamped and 0 if bits
       [19:0] are taken first.
     - moderate
     - The whole written word is compared with the clamp.
     - registers
   * - N4
     - ``AGG_RATE`` resets just below the link rate. If the transmitter idles one ``dma_clk`` cycle
       between batches, the link carries 6.21 GB/s against 6.40 GB/s passed. With one type at full
       rate its buffer fills in about 5,600 core cycles and then drops records as full, with
       ``dma_tx_ready`` high.
     - moderate
     - The transmitter sends a word in each cycle across batch boundaries while records wait.
     - workload, backpressure
   * - N5
     - Records that reach a type buffer while it is reopening (after the write pointer is loaded and
       before the DMA side answers) are not assigned to flushed or passed.
     - minor
     - Records enter only an open buffer, and others are counted as flushed.
     - buffer_reset, single_batch_reset
   * - N6
     - A type buffer that carries all of the traffic draws about 6.3 mW (9 mA) with the 2 mW
       allowance, above the 5 mA per macro that the grids were sized for.
     - moderate
     - Buffer macro grids are sized for 9 mA.
     - runs/ record of IR
   * - N7
     - The DMA transmit claimed the next batch when it fetched the last word of the current one. A
       one-record batch stalled by ``dma_tx_ready``, then a core reset: the claimed batch counted
       as in progress, so the buffer waited for it and sent eight pre-reset records after the
       reset.
     - serious
     - A batch is claimed when its first word reaches the output register. A picked batch whose
       buffer closes before then is dropped, and the link still carries a word in each cycle
       across batch boundaries.
     - single_batch_reset
   * - F1
     - The trimmed floorplan was chosen by an environment setting whose default kept the base's
       macro places, and the own floorplan check passed both, so a rebuild on the rejected
       floorplan (-29.8 ps at global route) would not be flagged.
     - moderate
     - The trimmed revision has one floorplan, with the type buffers at the row's east end, and
       the floorplan check's ``buffer_row`` item holds the row's end 36 um inside the east edge.
     - check_floorplan ``buffer_row`` (seen to fail on run trim-t1)
   * - F2
     - The plan hung the type buffers' read-clock gates on the ``dma_clk`` port's net, while the
       tree leaves them on the ``dma_clk`` tree, and the balancing then lifts every ``dma_clk``
       register to the read clocks plus 40 ps, beyond the 90th percentile that the plan gave.
     - moderate
     - The plan now describes the tree as built and the lift it needs (about 30 ps, 17 buffers in
       run base-aim), and the balancing rule names the macro margin as the exception.
     - run base-aim, clock_report
   * - F3
     - One delay cell per input cannot cover the input hold: the need is about 45 ps with the
       margin, and the largest cell gives 36 ps at FF.
     - minor
     - Up to two cells per input, and hold repair covers the rest, as the plan now says.
     - run base-chain (1,094 cells, FF hold TNS -54,475 to -1,772 ps before repair)
   * - F4
     - Stale figures: the region under the notch loses 25.92 um, not 35; the macro row's end was
       given at its base place; and filter logic beside bank 3 was said to serve the banks' pins,
       which lie on the far side of that macro.
     - minor
     - Figures and reasoning corrected in the plan.
     - the plan
   * - E1
     - The plan gives the eight-bank level no trimmed revision: with the DMA engine's strip
       (26.84 um at a tenth of the free area) the type buffers would end flush against bank 7, or
       leave 8.1 um for their read side and the DMA transmit.
     - serious
     - The trimmed revision ``dge_8bank_trim`` keeps every macro at its eight-bank place and
       leaves 8.07 um of core east of the row (section Trimmed eight-bank revision). Three macro
       placements were judged at global route first (run record 8bank-trim-floorplan). It is
       routed and signed off with the eight-bank level.
     - runs 8bank-trim-a, -b, -c and release-2.0
   * - E2
     - The 12 um between the macro row and the packer band hold 183.9 um2 at a density of 0.62,
       less than one pair's 512 mark flops (186.6 um2) before the lookup and clear logic, so the
       band's cap pushes overflow toward the channel mouths.
     - moderate
     - Not changed. At global placement and on the final database the filter fills the channels
       and the band above them, and no packer cell sits in a channel (unit pictures). The first
       full pass routed globally with no overflow (29.27% of the tracks) and in detail with 0
       violations.
     - runs 8bank-global and 8bank-full
   * - E3
     - The hit bit's 59 ps for 41.1 um are two buffer delays without wire; run base-aim gave
       16.3 ps of wire for one 25 um crossing, so about 30 ps and the clock derate are missing
       from the margin.
     - moderate
     - The margin is read as about 130 ps until the routed loop paths are measured. On the routed
       database the worst path from a bank's read data (bank 0, the westmost) reaches the hit
       register with +97.4 ps at SS, against 160 ps of margin in the budget.
     - run 8bank-full (``make REVISION=8bank loop-report``)
   * - E4
     - The hash's place rests on the pull of its loads, which left it 100 um east of the four-bank
       row; the bank enables feed clock gates aimed early, so they have about 662 ps, not 742.
     - moderate
     - The hash stays where the placer puts it, and the specification says so (Eight-bank
       floorplan). Its H1 registers sit east of the bank row, and the placer pulls the 69 F0 field
       registers to the row's east end (x = 93 to 129 um). On the routed database their paths into
       the bank slices have +19.4 ps at SS and into the slices' clock gates +197.8 ps. The
       +565.5 ps read before was the H1 to H2 step. The fields' nets carry 22,774 um of wire
       (4.9%) and 0.63 mW of the workload's switching power (1.3% of the block).
     - run 8bank-full (``make REVISION=8bank hash-report``, runs/8bank-full/hash_report.txt)
   * - E5
     - Twelve macros raise the macro allowance to 20 mW, and one bank read and written every cycle
       draws about 11 mA where the bank grids were sized for 5 mA.
     - moderate
     - The power and static IR checks of the full pass judge the twelve-macro grid with the
       workload's activity; a single-bank stream is not simulated. In the first full pass both
       passed, with a static drop of 0.89% on VDD and 0.94% on VSS against 3%.
     - sign-off power and IR, run 8bank-full
   * - E6
     - The buffer row's evidence (-12.1 ps against -29.8 ps at global route) comes from the trimmed
       four-bank outline, which had 35 um under the notch; this outline has 64.7 um.
     - minor
     - The level's own global route paths from the queue head to the buffers' write data decide.
       In the first full pass that path was the worst at global route (-9.0 ps at SS, from
       ``record_queue.head[1]_reg`` to type buffer 0) and met on the routed extraction; the final
       database has +13.4 ps there.
     - run 8bank-full
   * - E7
     - The west pins span 40.9 um where 118 pins at 0.288 um span 33.7 um, and the run's centre is
       not the edge's.
     - minor
     - The west run keeps the base's pitches, 1.152 um between the clock and reset pins and
       0.288 um elsewhere, and the base's rule for its place. The floorplan check holds the sides,
       layers and order.
     - check_floorplan ``pin_sides``, ``pin_layers`` (run 8bank-global)
   * - E8
     - The notch is 43.74 um high, 39.9% of H rather than 40%.
     - minor
     - Kept: the base's notch is snapped the same way (40.50 of 101.52 um).
     - the plan
   * - E9
     - Utilization reads 50.8% at the floorplan, before the port buffers, so it drifts above the 50%
       start.
     - minor
     - The floorplan check accepts 47 to 60% after placement; it read 50.7% at global placement.
     - check_floorplan ``utilization`` (run 8bank-global)
   * - T1
     - The floorplan was reported with 2,602 end caps against the eight-bank level's 2,860, 2 x 129
       fewer, as if the 7.02 um of rows that the strip leaves east of type buffer 3, where the DMA
       output registers sit, had lost their end caps or their rows.
     - serious
     - The count was wrong. The trimmed floorplan database holds 735 taps and 2,860 end caps, and
       the strip's 129 rows (x = 184.30 to 191.32 um) hold 258 end caps and no tap between them.
       The end caps are the kit's tap cell, so each of those rows has a well tie at both ends.
       The specification gives the measured counts.
     - sign-off's tap rule (an early run on the global placement of run 8bank-trim-c, and
       the drc check of run release-2.0, which found every row cell between taps on both
       routed databases)
   * - T2
     - The trimmed column of the instance budget scaled the eight-bank counts by release-1.2's
       ratios, which for a ratio below 1 lands below the eight-bank count. It gave 1,060 hold
       buffers against 1,399 and 2,170 tree buffers for the same tree, and still guessed the taps.
     - minor
     - Taps and end caps are the drawn 3,595. The tree and hold classes take the eight-bank
       budgets, because the trimmed revision keeps every macro and the eight-bank tree and the
       hold ratio rests on one pair of runs. The balancing class is run 8bank-trim-c's 1,375.
     - the instance count by class of run release-2.0 (61,619 against 63,931, every class within
       its budget)
   * - T3
     - The write clocks' lead was given as 15 ps under Floorplan and clocking and as 35 ps in the
       trimmed eight-bank loop budget, and the 20 ps between them decides the head's write data
       at SS and the write pins' hold at FF.
     - minor
     - The specification states the lead once per level (15 ps for the base, 35 ps for the trimmed
       revision and both eight-bank levels) with its reason, and the 747 ps follows from it.
     - clock_report of run release-2.0 (write clocks 38.7 to 40.3 ps ahead of the register mean
       at SS in the trimmed revision) and its sign-off setup and hold
   * - T4
     - The policer sits beside the spine (median x = 46 um) and the record queue under the notch
       (median x = 167 um), so the policer's F2 decision crosses about 120 um into the queue's
       entry check in one cycle, and no figure covers that path.
     - minor
     - No region is set, because regions stopped the global placer (GPL-0305). The path is timed
       by sign-off with every other path, and its worst slack on the routed trimmed database is
       given here.
     - run release-2.0, OpenSTA at SS on the routed databases: +184.8 ps from the policer into
       the record queue in the trimmed revision, +269.6 ps in ``dge_8bank``
   * - T5
     - The trimmed loop budget quotes the H1 to H2 step (+611.8 ps) rather than the F0 fields'
       paths into the slices, and compares a global-route loop figure with a routed one.
     - minor
     - The hash and loop reports were run on both routed eight-bank databases of one run and are
       given side by side.
     - run release-2.0 (run record release-2.0, Paths named by the floorplan review)
   * - T6
     - The 12 um under the packer band were said to hold a pair's two mark arrays, which need
       12.2 um at a density of 0.62, while the rows above the keep-out leave only 10.77 um.
     - minor
     - The specification gives the usable rows (10.77 um, 165.1 um2 at 0.62) and says that mark
       flops enter the band, which only caps the placer's density: 1,348 of 2,048 at run
       8bank-global's placement, 924 at run 8bank-trim-c's.
     - the floorplan databases of runs 8bank-global and 8bank-trim-c
   * - T7
     - The west pins span 40.9 um where 118 pins at 0.288 um span 33.7 um, and the run is not
       centred on its edge, as the text said (see also row E7).
     - minor
     - The specification gives the measured steps (110 of 0.288 um, six of 1.152 um around the
       clocks and resets and one of 2.304 um below ``clk_core``), ``clk_core`` at the edge's middle
       and the run's centre 12.40 um above it, as in the base.
     - the pin comparison and the pin files of run release-2.0
   * - T8
     - The DMA pins above the macro top were said to face an open area, where the record queue's
       cells fill it, and no congestion figure was given for the box east of the buffers.
     - minor
     - The text now names the queue. Global route of run 8bank-trim-c used 32.03% of the tracks
       with no overflow, and detailed routing decides the rest.
     - global route of run release-2.0 (no overflow) and its detailed route (0 violations, DRC
       clean)
   * - T9
     - The record queue's area was given as 790 um2 with its head multiplexer in one section and
       840 um2 with its logic in another.
     - minor
     - Measured: 1,022 um2 at the global placement of run 8bank-trim-c (746.5 um2 in the 2,048
       entry flops, 258.0 um2 in the head multiplexer) and 1,036 um2 on the trimmed four-bank
       database of run release-1.2. The 790 um2 was the unit map's, which counts the multiplexer
       with the type buffers.
     - the databases named
   * - T10
     - The start netlist was said to hold 1,203 port buffers, against 1,213 in the budget.
     - minor
     - Counted in the scanned netlist: 1,098 input, 105 output and 10 scan input buffers, 1,213.
     - the scanned netlist of run 8bank-global
   * - T11
     - The four-bank trimmed write channels were placed at x = 100 and 125 um and the west edge
       given 0.89 um a pin, where the geometry gives 104.05 and 128.77 um and 0.86 um.
     - minor
     - Corrected to the figures measured on the final database of run release-1.2.
     - the final database of run release-1.2
   * - C1
     - Gate balancing judges a branch by its mean, so in a branch whose far half is already on
       target that half can end up to 20 ps after the target, which eats into the 30 ps window
       that port registers are held to. No clock script checks the window.
     - moderate
     - The window is the own clock check's (``clock_report``, on the final database); the
       hold-buffer and skew budgets are to be taken again from a run with gate balancing.
     - ``clock_report`` on the full trial of run record clock-power
   * - C2
     - A gate below another gate would be lifted twice by gate balancing, past its own overshoot
       check.
     - moderate
     - None needed: the eight-bank netlist has no gate behind another (127 gates, counted on the
       final database of run baseline-2.0).
     - that database
   * - C3
     - The macro clock gates' trunk nets are picked by name, so a gated tree whose net name ended
       in ``_clk_core`` could carry a macro gate behind another gate's enable.
     - moderate
     - None needed today: no gate's output net name holds ``_clk_core`` (run baseline-2.0's final
       database), and equivalence would fail on such a change.
     - ``equiv`` of every sign-off run
   * - C4
     - A macro gate with no trunk net before its aim is hung on a late one with no warning, which
       raises the ``clk_core`` target.
     - minor
     - Unchanged: each macro gate's arrival and aim are reported in the tree log, and every run
       so far found an early net.
     - the tree logs
   * - C5
     - A register far from its leaf buffer stays there when no leaf of its tree is 10 um nearer,
       and only a count was printed.
     - moderate
     - Every register left beyond 25 um is now reported by name and distance: on the baseline's
       placement 145 moved and 101 stayed, the farthest 50.3 um away (trial o2).
     - the tree log
   * - C6
     - The walks up the tree followed the A pin of any cell, so a register behind a clock
       inverter would share a tree with the true phase.
     - minor
     - Both walks now pass only through buffers.
     - trial o2
   * - C7
     - A reset synchronizer's name that fails to match stopped the stage with an unclear message.
     - minor
     - Now an error (FLW-0022) names the missing instance.
     - the tree stage
   * - C8
     - The specification named no clock for gate balancing, gave every clock the 90th percentile
       and claimed BUFx16f leaves that no script sets.
     - minor
     - Corrected: gate balancing runs on ``clk_core``, ``dma_clk`` is aimed at its latest
       register, and the leaves are the builder's choice.
     - the specification
   * - C9
     - Only ``ICGx1_ASAP7_75t_R`` is upsized before the tree, silently.
     - minor
     - None needed: synthesis maps all 127 gates to that cell (run baseline-2.0's netlist).
     - the synthesized netlist
   * - C10
     - The macro clock gates might move in later legalizations, while the buffers in front of
       them are fixed.
     - minor
     - Their output nets are typed CLOCK (run baseline-2.0's final database), so the cts stage
       fixes them with the other clock drivers.
     - that database
