Bocaccio-DGE specification
==========================

Bocaccio-DGE is the packet digest engine of our switch ASIC. The chip carries one instance per
packet pipeline, eight in all. Four match-action stages offer digests, each a 2-bit type and a
256-bit field window. The block packs each digest into a 32-byte record, drops duplicates with a
hashed filter, polices each type to its rate and batches the surviving records to the host DMA
engine. It accepts one digest per core cycle at 1,062.5 MHz.

We harden the block as one flat level, ``dge``, in ASAP7. A flat run fits the machine, and a
partition boundary would only add budgets across the filter loop and the packer, the two paths we
most need to place freely. The parameter ``FILTER_BANKS`` sets the filter size, 4 banks (512
entries) or 8 banks (1,024 entries), at the same throughput. Trial synthesis gave 54,278 cells with
8 banks and each unit kept as a module, and 44,831 cells with 4 banks synthesized flat (run record
trial-synthesis). The requirements' figure of about 48,000 instances was an estimate made before
trial synthesis, and no layout reaches it. We build the released revisions with 4 banks,
synthesized flat, which came nearest it. They therefore have eight macros: four filter banks and
four type buffers. The eight-bank level keeps the planned eight banks, and its instance budget is
derived class by class from the runs under Eight-bank outline. Register names keep their unit
path, which the synthesis report uses to count flops by unit.

Ports, protocols, registers and the rules that the testbench checks are given in the Bocaccio-DGE
interface document and are not repeated here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Clock
     - Period
     - Logic
   * - ``clk_core``
     - 0.941 ns (1,062.5 MHz)
     - ingress, merge, packer, hash, filter, policer, record queue, write side of the type
       buffers, configuration registers and counters
   * - ``dma_clk``
     - 1.25 ns (800 MHz)
     - read side of the type buffers, DMA transmit
   * - ``cfg_clk``
     - 5 ns (200 MHz)
     - register port pins and their handshake

- The three clocks are asynchronous to each other. A crossing is either a two-flop synchronizer
  behind ``dge_sync`` or data held stable while a synchronized qualifier says so. Each crossing is
  bounded with ``set_max_delay -ignore_clock_latency`` of at most one ``clk_core`` period and
  ``set_false_path -hold``. We use no clock groups.
- Each domain has its own active-low reset pin (``rst_core_n``, ``rst_dma_n``, ``rst_cfg_n``). The
  pin passes through a ``dge_sync`` clocked by its domain, and the domain reset is the inverted
  synchronizer output. Flops take it as a synchronous, active-high reset, because no ASAP7 scan flop
  has an asynchronous reset. Datapath flops, synchronizer flops and the type-buffer pointers have no
  reset.
- Modes are ``func`` and ``shift``. In ``shift`` all three clocks run at 10 ns, and ``scan_en``
  is 1 while the chains shift.
- Setup uncertainty is 3% of each period and hold uncertainty 8 ps. OCV is 5% early and late on
  cells and nets. The macros have only a typical view, so their delays and checks are scaled per
  corner as derived under Macro timing.

Pipeline
--------

Cycle m is the cycle in which the merge picks a digest. No stage after the merge can stall.
Overload is handled by counted drops, so the merge never waits on the back end.

.. list-table::
   :header-rows: 1
   :widths: 10 8 26 56

   * - Cycle
     - Stage
     - Unit
     - Work
   * - up to m
     - I
     - ``dge_ingress`` x4
     - two-entry skid buffer per stage link, ready from a flop
   * - m
     - M
     - ``dge_merge``
     - round-robin pick, digest time taken from ``time_q``
   * - m+1
     - P1
     - ``dge_packer``
     - active map, key mask and enable of the type looked up, disabled types dropped, first
       crossbar level
   * - m+2
     - P2
     - ``dge_packer``
     - rest of the crossbar, key mask applied
   * - m+3
     - H1
     - ``dge_hash``
     - first half of both CRC XOR trees
   * - m+4
     - H2
     - ``dge_hash``
     - second half, index and signature registered
   * - m+5
     - F0
     - ``dge_filter``
     - bank read issued, marks looked up, forwarding matches precomputed
   * - m+6
     - F1
     - ``dge_filter``, ``dge_filter_bank`` xN
     - compare, window check and hit (the update loop)
   * - m+7
     - F2
     - ``dge_filter``, ``dge_policer``, ``dge_record_queue``
     - a miss writes its entry and sets its mark, token buckets decide, queue entry checked at
       the end of the cycle
   * - m+8
     - F3
     - ``dge_filter``
     - write in flight kept for forwarding
   * - from m+8
     - Q
     - ``dge_record_queue``, ``dge_type_buffer`` x4
     - eight-record queue, head written into its type buffer one 64-bit word per cycle
   * -
     - D
     - ``dge_dma_tx``
     - batches of up to eight records on ``dma_clk``

The 256-bit record travels beside the hash and filter in plain pipeline registers (about 1,300
flops), since it must wait for the filter's verdict.

Packer
------

Each type has an active select map (32 selects of 5 bits), an active key mask (32 bits) and an
enable bit, and the packer forms the record and key as the interface document defines them. The
crossbar is 32 byte-wide 32:1 multiplexers, 256 bits of byte selects fanned out over the band
between the north pins and the banks. P1 resolves the first level from the low select bits and P2
the rest, then applies the key mask.

The map, key mask and enable are read once, at P1, and carried with the digest, so a digest uses
one complete version of each. The maps are loaded through one staging set and a commit write that
copies the staging map and key mask into one type's active registers in a single cycle. A map
change under traffic is therefore atomic.

Hash
----

The hash message is 33 bytes, the type byte ``{6'b0, type}`` followed by key bytes 0 to 31, in that
order. Two CRCs are computed over it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Parameter
     - Index CRC (CRC-32C)
     - Signature CRC (CRC-40/GSM)
   * - Width
     - 32
     - 40
   * - Polynomial
     - 0x1EDC6F41
     - 0x0004820009
   * - Initial value
     - 0xFFFFFFFF
     - 0
   * - Reflected input and output
     - yes
     - no
   * - Final XOR
     - 0xFFFFFFFF
     - 0xFFFFFFFFFF
   * - Check ("123456789")
     - 0xE3069283
     - 0xD4164FC646
   * - Use
     - index = crc[9:0] (8 banks) or crc[8:0] (4 banks)
     - signature = crc[39:0]

The bank is index[9:7] with 8 banks (index[8:7] with 4), and the row is index[6:0]. No parity,
modulo or adder sits on the address path. As in "An Efficient Index Addressing Method
Implementation for FFT System" (sections 3 and 4), the bank is selected straight from index bits.

As a check vector, a type-1 digest whose key bytes 0 to 31 are 0x00 to 0x1F has CRC-32C 0x0D2B3B32,
so index 818 (bank 6, row 50), and signature 0x260A7746AE.

The message length is fixed, so each CRC output bit is the XOR of a fixed set of the 264 message
bits and a constant. The XOR trees are split over H1 and H2.

Filter
------

Each bank is one ``fakeregfile_128x64`` behind ``dge_regfile_128x64`` and holds 128 entries.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Entry bits
     - Contents
   * - [63]
     - valid
   * - [62:61]
     - type
   * - [60:45]
     - time stamp (the writing digest's time)
   * - [44:5]
     - signature
   * - [4:0]
     - zero

Stage by stage:

- F0. The digest's bank gets its read enable and row, so only that bank's read clock toggles. Both
  mark bits of the digest's index are looked up and registered. The row-and-bank matches against
  the digests now in F1 and F2 are registered, and become the F2 and F3 forwarding selects in F1.
  The signature, type, time and window are broadcast to all bank slices from F0 registers.
- F1. The entry comes, in priority order, from the F2 write in flight (same bank and row, and F2
  writes), the F3 write (same bank and row, and F3 wrote) or the macro's read data. A forwarded
  entry counts as marked. A macro entry is marked when its mark bit of parity ``stamp[15]`` is set,
  subject to the own-parity rule below. The digest hits when the entry is valid and marked, type
  and signature match, and the age ``(time - stamp) mod 2^16`` is below the type's window. Each bank
  slice computes its own hit bit in the channel at its macro pins, and only one hit bit per bank
  travels to the centre. This keeps the 64-bit read buses off the long wires.
- F2. A hit drops the record. A miss writes ``{1, type, time, signature, 0}`` to its bank and row
  (the macro holds it from the edge that ends F2) and sets the mark of parity ``time[15]`` for its
  index (visible from the next cycle). The stamp is the same time the digest compared with, so a
  stamp never leads a younger digest's time.
- F3. The written entry, bank and row are kept one more cycle.

The next digest reads its row before the F2 write lands, and the one after reads on the same edge
as the write, so the macro's word for that row is unusable. F2 and F3 forwarding cover both cases,
and a macro word read on the write edge of its row is not used.

Epoch marks
~~~~~~~~~~~

The 16-bit age is made exact by two mark bits per entry, held in flops, one for each parity of the
epoch, where the epoch is the time divided by 2^15. The filter follows the epoch in each cycle from
``tF2``, which is ``time_q`` delayed seven cycles and equals the time of the digest in F2. Marks
therefore age out with or without traffic.

- When ``tF2[15]`` changes, the whole mark vector of the new parity is cleared at the end of that
  cycle. It held marks from two epochs back. A mark set in the same cycle survives.
- Own-parity rule. At F0 the digest's mark of parity ``time[15]`` is taken as 0 unless
  ``tF2[15]`` of the previous cycle equals ``time[15]``. The other parity is used as stored.
- A core reset clears all marks in one cycle. Bank contents after a reset are not read as valid,
  because no mark is set, so no clear sweep is needed.

The own-parity rule covers a digest whose epoch has started but has not yet reached F2. Its parity's
vector still holds marks from two epochs back, because the clear follows F2. Without the rule, a key
that missed at time 0x0000 and returns 65,536 ticks later reads its old mark and is taken as a
duplicate. In that window no write of the new epoch has reached the marks, and the writes still in
F2 and F3 are forwarded, so taking the mark as 0 loses nothing.

With the rule, a mark is seen only for a write in the digest's own epoch or the one before, so the
true age of each hit is below 2^16 and the modulo age equals it. Windows are limited to
2^15 - 1 ticks so that the converse also holds. An entry younger than the window was written in the
current or the previous epoch, so its mark is still present, and a duplicate inside the window is
never missed because of where an epoch boundary fell. The filter is therefore exact for any traffic
and any idle gap.

Update loop
~~~~~~~~~~~

The loop runs from the F2 write-enable register through the forwarding select, compare and hit,
back to the F2 write enable. Its long arm starts at the bank's read clock and goes through the read
data, the compare at the bank slice and the hit bit to the centre. The short arm starts at the F2
register, which has its output about 170 ps before the macro's read data, and that time pays for
bringing the F2 entry to the compare. The budget is derived under Sizes and margins.

Output path
-----------

- Policer (F2). Four per-type token buckets and one aggregate bucket with 24-bit levels, decided
  in F2 by the rule in the interface document (Outcome of a digest).
- Record queue (from F2). Eight records in arrival order (2,048 flops). The entry check at the end
  of F2 takes room as the buffer's free records minus the queued records of that type, the one
  being written included. The queue's head is written into its type buffer one 64-bit word per
  cycle, word w at row ``{wptr[4:0], w}``, and after word 3 the write pointer advances and the next
  head starts. Since room was checked on entry, the head does not wait.
- Type buffers. Each is one ``fakeregfile_128x64`` holding 32 records of four words, written on
  ``clk_core`` and read on ``dma_clk``. The write pointer (core) and read pointer (DMA) count whole
  records modulo 64. Each has a registered Gray copy that crosses through ``dge_sync``. The core
  side computes ``free = 32 - ((wptr - rptr_sync) mod 64)`` and the DMA side
  ``avail = (wptr_sync - rptr) mod 64``. A row is written only while the DMA side cannot count it as
  available and read only after its record's pointer has crossed, so a buffer row is not read and
  written on the same edge.
- DMA transmit. It serves buffers whose DMA side is in RUN with ``c_up_s`` = 1, advances the read
  pointer after each record's word 3 is accepted, and prefetches words from the macro so that the
  link carries one word in every ``dma_clk`` cycle, across batch boundaries too. Batch and order
  rules are in the interface document.
- The next batch is picked in the cycle that fetches the last word of the current one, and its
  first word is read ahead. The batch claims its records, ``min(avail, 8)`` of them, only when that
  word enters the output register, which is when it starts. If its buffer stops being open before
  then (the DMA side sees ``c_up_s`` = 0), the transmit drops the picked batch and the word already
  read, and no word of it is presented.

Buffer reset handshake
~~~~~~~~~~~~~~~~~~~~~~

Each type buffer has its own handshake between the two sides, on ``c_up`` (core to DMA) and
``d_ack`` (DMA to core), each through ``dge_sync``. Neither pointer has a reset. A pointer is loaded
to 0 only inside the handshake, after the other side has stopped using it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Core state
     - Behaviour
   * - CLOSED
     - Reset state, ``c_up`` = 0, records for this type are refused as flushed. On
       ``d_ack_s`` = 1 the write pointer is loaded to 0.
   * - LOAD
     - Two cycles, so the Gray copy of the loaded pointer crosses before ``c_up`` does. Then
       ``c_up`` = 1.
   * - UP_WAIT
     - Records still refused as flushed. On ``d_ack_s`` = 0 the buffer opens.
   * - OPEN
     - Records are admitted and written.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - DMA state
     - Behaviour
   * - RUN
     - Reset state, ``d_ack`` = 0. Batches start only while ``c_up_s`` = 1. When ``c_up_s`` = 0 and
       no started batch of this type has records left to send, the read pointer is loaded to 0 and
       ``d_ack`` = 1. A started batch is always finished first, since the macro keeps its contents.
       A picked batch that has not started holds no claim, so nothing needs to be rewound.
   * - ACK
     - On ``c_up_s`` = 1, ``d_ack`` = 0 and back to RUN.

- Because ``c_up`` rises two core cycles after the write pointer is loaded, and crossings are
  bounded to one core period, the DMA side sees ``wptr_sync`` = 0 by the time it sees
  ``c_up_s`` = 1.
- A DMA reset does not flush. The read pointer keeps its value, the batch in progress is abandoned
  and its partly sent record is sent again in full later. The core side keeps using ``rptr_sync``,
  which holds during the DMA reset.
- A core reset discards the records in the buffer beyond the batch in progress. They are not
  counted, since the counters are reset too. The write pointer is not reset, so the DMA side sees no
  pointer jump while it finishes its batch.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``cfg_clk``. The cfg side
(``dge_reg_port``) registers the pins and runs the handshake. The core side (``dge_regs``) performs
the access on the configuration registers and counters.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cfg state
     - Behaviour
   * - IDLE
     - When ``reg_req`` is high both at the pin and in its register, the command is latched from
       the pins and ``req_core`` = 1.
   * - WAIT
     - When ``ack_s`` = 1, ``req_core`` = 0. If ``reg_req`` has stayed high at the pin since the
       command was latched, ``reg_rdata`` is loaded from the core's read-data hold register,
       ``reg_ack`` = 1 and the port enters ACKED. Otherwise the request fell before its
       acknowledge, so the port enters GUARD with ``reg_ack`` = 0 and ``reg_rdata`` unchanged.
   * - ACKED
     - When ``reg_req`` is seen low, ``reg_ack`` = 0.
   * - GUARD
     - At least four cycles with ``req_core`` low, ending with ``ack_s`` = 0. Then IDLE. A cfg reset
       enters GUARD with ``reg_ack`` = 0 and ``req_core`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Core state
     - Behaviour
   * - IDLE
     - When ``req_s`` = 1, the access is performed once (a read copies the register into the
       read-data hold register) and ``ack_core`` = 1. A core reset returns here with
       ``ack_core`` = 0.
   * - DONE
     - When ``req_s`` = 0, ``ack_core`` = 0 and back to IDLE.

- The read-data hold register has no reset. A core reset during the handshake therefore cannot turn
  a read into a zero with a valid acknowledge.
- GUARD ensures that the core has seen the request fall and dropped its acknowledge before the next
  request is raised. An acknowledge still in flight after a core reset cannot be taken as the next
  request's.
- The command registers on the cfg side are stable while ``req_core`` is high and are read by the
  core under that qualifier.

Floorplan and clocking
----------------------

The outline is a 2:1 rectangle with its north-east corner notched, 30% of the width by 40% of the
height, around the pipeline's deparser. The die is the L itself. If a tool cannot take a
rectilinear die, the fallback is the rectangle with the notch blocked for placement and for routing
on all layers, and the abstract carries the L. Sizes are derived under Sizes and margins.

- Pins. Stage links on the north edge west of the notch, interleaved by byte (stage 0 byte k, stage
  1 byte k, stage 2 byte k, stage 3 byte k, then byte k+1), so each bit's skid buffer and 4:1 merge
  multiplexer sit under their own pins. The valid, type and ready pins of each link sit at the
  middle of the run, which halves their broadcast. The four stage buses braid once at chip level,
  not inside the block. The register port, time base, clocks, resets and scan are on the west edge,
  and the DMA link on the east edge below the notch.
- Macros. The eight macros form one row along the south edge in facing pairs, so that the pin
  edges of a pair share one channel of about 8 um. The four banks take the west, and the four type
  buffers follow to the east, ending west of x = W - 35 um, so the trimmed revision's strip leaves
  every macro inside its outline. The trimmed revision moves the type buffers east (see Trimmed
  floorplan).
- Logic. From north to south: ingress and merge under the pins, then the packer (the widest band,
  at reduced placement density to leave it routing tracks), then hash and filter control over the
  bank row. The policer and record queue sit over the buffer macros, and DMA transmit in the
  south-east corner under the notch. The record path turns east along the south, away from the
  inner corner of the L, and only the 64-bit ``dma_clk`` path runs to the east pins.
- Scripts find macros, pins and regions by query from the outline's corners, so the trimmed
  revision uses the same floorplan, placement and routing scripts with another outline.
- Clocks. ``clk_core`` enters mid-west and is built as a balanced tree. Registers on port paths
  along the north and east edges are held within 30 ps of the mean arrival. The banks' clock pins
  hang on the register tree, aimed a little early, which helps the macro read path and the macro's
  50 ps hold. ``dma_clk`` runs a trunk from its west pin to the south-east region. ``cfg_clk`` feeds
  only the register port flops near the west edge.
- Tree and balancing. The tree builder balances each clock gate's branch against the rest. The
  ``clk_core`` clock gates of the macros are taken off before the tree is built and hung
  afterwards on a trunk net about 170 ps ahead of the registers' 90th percentile. The type
  buffers' read-clock gates stay on the ``dma_clk`` tree, where the builder gives them a branch
  of their own that arrives a few ps ahead of the registers, so the balancing lifts the
  ``dma_clk`` registers by about 30 ps to put the read clocks 40 ps ahead (run base-aim: 17
  buffers). The balancing adds buffers in front of early groups: registers to the 90th
  percentile of their clock (``dma_clk``: its latest register), or later where a macro would
  otherwise not lead by its margin, the banks' clocks and the buffers' read clocks 40 ps ahead
  of that, and each buffer's write clock
  the write lead ahead of the latest register that launches into its write pins, but never
  later than the write lead ahead of the register mean.
- Eight-bank tree. Both eight-bank levels build the tree with clock gates clustered over at most
  20 um, with each reset synchronizer's first stage moved beside its second stage, without the
  builder's dummy loads and with BUFx12f as the root buffer, which the builder also uses for
  the upper levels of every gated tree (it picked BUFx16f for the leaves in every trial). A
  register more than 25 um from its leaf buffer moves to the nearest leaf of the same tree below
  the same gate, where that one is at least 10 um nearer, and each register left beyond 25 um is
  reported. Before the leaf balancing of ``clk_core``, a gate whose branch mean lies more than
  8 ps before the target gets a buffer in front of its clock pin, round after round, while its
  latest register stays within 20 ps after the target. The leaf balancing then keeps that
  target, and the macros' clocks are aimed 40 ps ahead of it (run record clock-power).
- Write lead. The base aims the type buffers' write clocks 15 ps ahead. A lead of 40 ps left
  their write data 14.5 ps short of setup (run record first-pass), and with 15 ps the routed
  write clocks arrive 13.5 to 14.2 ps ahead of the register mean at SS (run release-1.2). The
  trimmed revision and both eight-bank levels aim them 35 ps ahead, because their routed clock
  wires take 16 to 20 ps of the lead back, and every macro clock must arrive no later than the
  register mean. Aimed 15 ps ahead, the trimmed revision's write clocks arrived 3.5 to 7.5 ps
  after the mean at SS (run release-1.1) and the eight-bank level's up to 1.4 ps after it (run
  8bank-full). Aimed 35 ps ahead, they arrive 17.8 to 20.4 ps ahead in the trimmed revision (run
  release-1.2) and 28.2 to 29.8 ps ahead at the eight-bank level (run 8bank-tree).
  ``flow/cts.tcl`` takes the lead from the level: 15 ps for ``dge`` and 35 ps for the others.
- Input hold. Every data input is timed for hold from a minimum budget of 0 at the mean arrival
  against the capturing register's late arrival, which leaves about 40 ps to find at FF. A delay
  cell in front of each input's port buffer covers all the registers behind it. The largest cell
  gives about 36 ps at FF, so an input that needs more gets a second cell, and hold repair
  covers the rest. No cell may take more than half of the input's setup slack.

Power
-----

Each macro clock pin is gated by its own port's enable through ``dge_clock_gate``. Only the bank
that a digest reads and the bank that a miss writes are clocked in a cycle. This matters because the
macro's Liberty charges 1.345 pJ on each clock edge, 2.86 mW per free-running clock pin at
1,062.5 MHz. With all 16 clock pins of the eight macros free-running, the macros alone would take
about 62 mW once the specification's 2 mW per macro is added. Clock gates also sit on the configuration registers,
counters, skid buffers, pipeline stages (by valid) and the record queue. Their test enable is
``scan_en``.

.. list-table:: Macro power at one digest per core cycle (estimate, all digests missing)
   :header-rows: 1
   :widths: 40 30 30

   * - Macro clocks
     - Enabled rate
     - Liberty power
   * - Bank read clocks (all banks)
     - one read per core cycle
     - 2.9 mW
   * - Bank write clocks (all banks)
     - one write per core cycle at most
     - 2.9 mW
   * - Buffer write clocks (all buffers)
     - 0.75 word per core cycle
     - 2.2 mW
   * - Buffer read clocks (all buffers)
     - 0.8 G words per second
     - 2.2 mW
   * - Specification's allowance
     - 2 mW per macro
     - 16 mW
   * - Total
     -
     - about 26 mW

We expect 60 to 80 mW in the logic (estimate), so about 85 to 105 mW in all, 5 to 6 W/mm2 over the
core. The first power run on the workload replaces these figures.

- Grid. M1 rails with M2 followpins, M5 and M6 straps, M7 straps to reach the M8 and M9 mesh
  (M6 and M8 both run east-west), and the M9 straps as the block's power pins. Macro grids are M5
  straps over the macros' M4 supply rails. Signals use M1 to M7 only.
- IR budget. The limit is 3% of the supply per rail. Power is taken at the typical corner
  (0.7 V), so each rail may drop 21 mV from the M9 pins to the farthest cell. At 105 mW the rail
  current is about 150 mA, so the grid must stay near 0.14 ohm from the pins to the farthest cell.
  The project is one level, so the 3% is the block's own. The chip's grid drop adds to it, and the
  integration notes give the current per rail for the chip's analysis.
- Macro grids. A bank draws about 2.7 mW (3.9 mA), but a type buffer that carries all of the
  traffic draws about 6.3 mW (9 mA), so the buffer macros' grids are sized for 9 mA and the banks'
  for 5 mA.

Scan
----

Scan is inserted by the project's own netlist script, because the flow's scan replacement fails on
ASAP7. Flops are swapped to ``SDFH`` cells after the floorplan and stitched after global
placement. ``SDFH`` has only ``QN``, so chains invert between cells.

- There are ten chains, eight on ``clk_core``, one on ``dma_clk`` and one on ``cfg_clk``. A chain
  stays inside one domain. The chains of one clock are cut into bands of equal flop count from
  south to north.
- Within a band, the flops of one clock gate follow each other, because a hop between two gates'
  branches needs hold buffers where a hop inside one branch does not. The gates' groups run west
  to east in the lower half of the band and back in the upper half, and each group is walked in
  strips 5 um high. In the base's placement, 267 of the 11,193 hops change gate, against 7,492
  when the order followed location alone. They are left to hold repair, so no lockup latch is
  added.
- No chain ends on a synchronizer's first stage.
- Shift runs at 100 MHz on all clocks. With about 11,000 core flops (estimate) a core chain is
  about 1,400 flops, or 14 us per load.
- In ``func``, ``scan_en`` is held at 0, and ``scan_in`` and ``scan_out`` are excepted from timing
  with a written reason.
- In ``shift``, ``scan_en`` is timed as an input with the tester's 4 ns against each domain's
  clock, since it reaches the scan flops and clock gates of all three. Each copy times every
  register at the 10 ns shift period, which assumes that the tester drives the three clocks from
  one time base. Hold is cut between ``clk_core`` and each of the other two clocks, in both
  directions, as for the crossings. Its buffer tree must reach every ``SE`` pin within the shift
  period.
- The macros are not on the chains.

Sizes and margins
-----------------

Macro timing
~~~~~~~~~~~~

The ``fakeregfile_128x64`` view is typical only (218 ps clock to read data, 50 ps setup and hold).
We scale it by the kit's own corner ratios, taken by ``scripts/macro_derate.py`` from the first
table entry (smallest slew and load) of two LVT arcs, the flop's clock to output and a buffer,
since LVT is the flavour of the design's flops and clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Arc
     - TT (ps)
     - SS (ps)
     - FF (ps)
     - SS/TT, FF/TT
   * - ``DFFHQNx1_ASAP7_75t_L`` clock to ``QN``, rise
     - 36.96
     - 51.66
     - 28.09
     - 1.398, 0.760
   * - ``DFFHQNx1_ASAP7_75t_L`` clock to ``QN``, fall
     - 34.77
     - 50.13
     - 25.98
     - 1.442, 0.747
   * - ``BUFx2_ASAP7_75t_L``, rise
     - 14.05
     - 19.09
     - 10.97
     - 1.359, 0.781
   * - ``BUFx2_ASAP7_75t_L``, fall
     - 14.81
     - 21.11
     - 11.30
     - 1.425, 0.763

- The largest SS ratio, 1.442, with the 5% OCV on top gives a late factor of 1.514 at SS. The
  smallest FF ratio, 0.747, with 5% early gives 0.71 at FF.
- Each corner's window also covers the typical view's 10% either way. SS is timed at 0.90 early
  and 1.514 late, FF at 0.71 and 1.10, and TT at 0.90 and 1.10.
- The macro's setup and hold come from its own internal delays, so they are scaled with its
  delays, by 1.514 at SS (75.7 ps) and 1.10 at FF and TT (55 ps). The kit's own flop holds do
  not shrink at FF, so the hold check is not cut below the typical view there.
- Sign-off reads one corner a session and gets that corner's window. The flow times all three
  corners in one session, so it takes 0.71 early and 1.514 late on the delays and 1.514 on the
  setup check. Its hold check takes the FF factor, 1.10, since the paths to the macro are about
  1.8 times slower at SS than at FF and FF binds.
- At SS the macro's clock to read data is 218 x 1.514 = 330 ps, 90 ps more than under a flat
  10%, and its setup 75.7 ps, 25.7 ps more than unscaled. Every figure that rests on the macro
  remains an estimate.

Filter loop at SS
~~~~~~~~~~~~~~~~~

We estimated the long arm with a gate chain timed in OpenSTA on the SS LVT Liberty (0.63 V,
100 C), with 2 fF on each gate output, a 5% late derate on cells and the macro's SS factor. Wire
resistance, net derate and clock skew are left out. Trial synthesis replaces these figures.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Segment
     - Minimum-size cells (ps)
     - Upsized compare (ps)
   * - Macro read clock to read data (218 ps x 1.514, Macro timing)
     - 330
     - 330
   * - Compare at the bank slice (XNOR, five-level AND tree, age check beside it)
     - 335
     - 210
   * - Hit bit to the centre (two ``BUFx4f``, about 55 um)
     - 58
     - 59
   * - Bank select and forwarding priority
     - 105
     - 130
   * - Write enable
     - 55
     - 37
   * - ``SDFHx1`` setup
     - 40
     - 19
   * - Setup uncertainty
     - 28
     - 28
   * - Total
     - 951
     - 813
   * - Margin in 941 ps
     - -10
     - 128

The age check keeps pace with the equality tree because the window bounds it compares the stamp
against are formed from the time and window at F0. The early bank clock adds to the margin.

Queue depth
~~~~~~~~~~~

A record passes only when the aggregate bucket holds 32 bytes. With its depth clamped to 224 bytes
(seven records) and its rate to 8 bytes per cycle, the bucket passes at most 7 + n/4 records in any
n cycles. The queue writes one word per cycle, 8 bytes per cycle, so it drains n/4 records in the
same time once it is busy. A cycle-by-cycle count from full buckets, one miss offered per cycle,
peaks at seven queued records at both 6.0235 and 8 bytes per cycle, and bursts with gaps did not
exceed it. The eighth slot is spare, so no record is dropped for a full queue while the clamps
hold. The full-queue check stays as a guard.

Rates and widths
~~~~~~~~~~~~~~~~

- The DMA link carries 64 bits at 800 MHz, which is 51.2 Gb/s or 6.4 GB/s. Per core cycle that is
  6.4 / 1.0625 = 6.02353 bytes, or 394,758.0 in units of 2^-16 bytes. ``AGG_RATE`` resets to
  394,755 (6.02348 bytes per cycle, 51.1996 Gb/s), just below the link, so the aggregate bucket
  does not pass more than the link carries. The transmitter must therefore send a word in each
  ``dma_clk`` cycle while records wait, or the buffers fill at the reset value of ``AGG_RATE``.
- The rate clamp of 0x80000 is 8 bytes per core cycle, the queue's drain rate.
- Bucket levels have 24 bits with 16 fraction bits and hold up to 255.99 bytes. The largest sum
  before the cap is 224 + 8 = 232 bytes, so a refill cannot overflow.
- A buffer of 128 rows of four words holds 32 records. A pointer counting records modulo 64 (6 bits)
  tells a full buffer from an empty one, and its Gray copy changes one bit per record, so a
  synchronizer returns the old or the new count. The row address is ``{ptr[4:0], word[1:0]}``.
- The filter index has 9 bits at 4 banks (2 bank bits and 7 row bits) and 10 bits at 8 banks. Marks
  take 2 bits per entry, 1,024 flops at 4 banks.
- Windows have 15 bits, at most 32,767 ticks.
- The 32-bit counters wrap after 2^32 events, 4.04 s at one event per core cycle.
- The digest at F0 is checked against ``tF2`` of the cycle before, which is ``time_q`` of three
  cycles before the digest's pick, and must be at most one epoch ahead of it. ``tF2`` must also see
  each change of ``tF2[15]``. Both hold if the time base advances by at most 10,922 ticks per core
  cycle, since three such steps stay within 2^15. The integration rule of at most 4,096 ticks per
  cycle leaves a margin above two.
- A reset must last until the other domains have seen its effect through their synchronizers. The
  slowest case is a core reset seen by the cfg side, which takes three core edges for the reset's
  own synchronizer, then three ``cfg_clk`` edges and a state change, about 23 ns. The integration
  rule of 16 ``cfg_clk`` cycles (80 ns) covers it with a margin above three.

Outline
~~~~~~~

Utilization is standard-cell area over the area left free for cells, which is the core minus the
macros. The outline comes from the flat trial synthesis with 4 banks (run record
trial-synthesis): 6,781.1 um2 of cells with 11,203 flops, plus 0.0729 um2 a flop for the swap from
``DFFHQNx1`` to ``SDFHx1``, gives 7,597.8 um2. The core is the die inset by 1.08 um on every edge,
so with H = W / 2 its area is 0.44 W^2 - 3 m W + 4 m^2 for a margin m. ``flow/floorplan.tcl``
solves this for 50% utilization and snaps H to the row pitch.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Cell area after the scan swap
     - 7,597.8 um2
   * - Free area at 50% utilization
     - 15,195.6 um2
   * - Macros, 8 x 8.36 x 33.6 um
     - 2,247.2 um2
   * - Core target
     - 17,442.8 um2
   * - Die width W and height H
     - 203.04 um and 101.52 um
   * - Notch (30% of W by 40% of H)
     - 60.91 um wide, 40.50 um high, inner corner at (142.128, 61.020)
   * - North edge west of the notch
     - 142.1 um
   * - East edge below the notch
     - 61.0 um

Pins per edge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 14 36

   * - Edge
     - Pins
     - Count
     - Edge length
     - Pitch
   * - North
     - stage links
     - 1,040
     - 142.1 um
     - 0.137 um available, placed at two M5 tracks (0.096 um), a run of about 100 um
   * - West
     - register port, time base, clocks, resets, scan
     - 118
     - 101.5 um
     - 0.86 um available, placed on M4 at 0.288 um and at 1.152 um around the clocks and resets
   * - East
     - DMA link
     - 69
     - 61.0 um
     - 0.88 um available, placed at 0.384 um on M4, kept in the trimmed revision

Strip width
~~~~~~~~~~~

The DMA engine takes a strip along our full east edge below the notch, removing a tenth of the
area left free for cells. The free area is counted as for utilization, the core less the macros,
so the starting utilization becomes 50% / 0.9 = 55.6%. The strip spans the core's height below the
notch, which is the notch's y less two core margins. Its width is rounded up to whole sites
(0.054 um), so never less than a tenth is removed. ``flow/floorplan.tcl`` derives it from the base
outline when it runs with ``REVISION=trim``. The figures below are the ones that it printed for
the first trimmed floorplan, built on the scanned netlist of run first-pass.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Base core
     - 17,492.5 um2
   * - Base free area, less 2,247.2 um2 of macros
     - 15,245.3 um2
   * - Core height below the notch, 61.02 - 2 x 1.08 um
     - 58.86 um
   * - Strip width, 0.1 x 15,245.3 / 58.86 = 25.90 um rounded up
     - 25.920 um (480 sites)
   * - Free area removed
     - 1,525.7 um2 (10.01%)
   * - Trimmed free area
     - 13,719.7 um2
   * - East edge below the notch
     - x = 177.120 um
   * - Die bounding box
     - 177.12 x 101.52 um (17,981.2 um2)
   * - Notch left
     - 34.99 um wide, 40.50 um high, inner corner unchanged at (142.128, 61.020)
   * - Macro row end and its limit (east edge less 35 um)
     - 141.13 um (type buffers moved east, see Trimmed floorplan) and 142.12 um

The strip holds no macro, so the trimmed free area is 0.8999 of the base's, and any utilization
measured on the base rises by 1 / 0.8999. The outline's cell area (7,597.8 um2) fills 49.8% of
the base's free area, because the height is rounded to the row pitch, and 55.4% of the trimmed
one. After global placement the floorplan check reads 50.4% for the base and 55.9% for the trimmed
revision, counting the port buffers and taps. The die area goal of the trimmed revision is its
bounding box, 17,982 um2 rounded up.

Trimmed revision
----------------

The trimmed revision starts from the base revision's scanned netlist. The base's global placement
writes it right after the scan stitch, before clock tree synthesis and timing repair, without the
tap cells. It holds the stitched chains and 1,213 port buffers: 1,098 input and 105 output
buffers that global placement puts on the ports, and 10 scan input buffers that the stitch adds,
because the ports' buffering finds ``scan_in`` unconnected in the synthesized netlist. The clock
pins and ``scan_en`` have no port buffer, and each ``scan_out`` keeps the buffer that synthesis
put on it. The base's netlist in ``build/dge/global/dge_scan.v`` and the eight-bank level's of
run 8bank-global give the same counts. The trimmed revision skips synthesis, flop swap and
stitching, keeps the base chain order, and is re-placed, re-routed and signed off again in both
modes. Only sizes, buffers and the clock tree may differ from the frozen netlist, and the result
is proved equivalent to it.

The stage scripts are the base's, run with ``REVISION=trim``:

- The floorplan computes the base outline first and then trims it as derived under Strip width.
  The banks keep their base places and the type buffers move east, as derived under Trimmed
  floorplan. Tie cells are not repaired again, because the netlist already has one tie cell per
  pin and a second repair would replace every one of them under a new name.
- North and west pins keep their exact coordinates, since they depend only on the notch's x and
  the height. The DMA pins keep their y, order and pitch and move to the new east edge.
- Global placement does not buffer the ports again. Its target density is raised from 0.62 to
  0.62 / 0.9 because the same cells sit on nine tenths of the free area. The base's chain file is
  copied into the trimmed build, so the own checks read it there.

Trimmed floorplan
~~~~~~~~~~~~~~~~~

The record path runs from the record queue's head into the type buffers' write pins, and from
their read pins through DMA transmit to the east pins. The queue holds eight records of 256 bits
in 2,048 flops. Its head and word counter select one 64-bit word of them, a 32-to-1 multiplexer
per bit, for the write data of all four buffers, whose write pins lie in the two channels of the
buffer pairs, 24.72 um apart. On the trimmed revision's final database of run release-1.2 the
queue takes 1,036 um2: 746.5 um2 in the entry flops, 17.8 um2 in its other 42 registers and
8 clock gates, and 271.7 um2 in the 2,728 cells of the head multiplexer and its buffers.
In the base, the placer puts the queue in the south-east under the notch, 70 to 100 um east of
the write channels. With the base's floorplan on the trimmed outline, the region under the notch
is 34.99 um wide instead of 60.91 um and also holds the hash and DMA transmit: run release read 40.3% of the tracks (base
29.6%), -249.8 ps before repair at global route, and -34.5 ps at sign-off on the head's paths.

The trimmed floorplan therefore moves the type buffers to the east end of the row instead of
moving the queue. Their two pairs keep their order, orientation and 8 um channels, and end at
x = 141.13 um, just inside the row's limit of 142.12 um (the new east edge less 35 um). The
write channels then lie at x = 104.05 and 128.77 um (run release-1.2), beside the place that the
queue takes in the south-east, and the read side and DMA transmit sit between the east-most
buffer and the east pins. The placer fills the 41 um that the buffers leave beside the banks
with filter logic. The queue is placed by the global placer next to its loads. A placement region
for the queue stopped the global placer (GPL-0305) in runs trim-t1r and trim-t2r, so no region is
used.

.. list-table:: Trimmed floorplans at global route, after repair (the flow of run trim-t2)
   :header-rows: 1

   * - floorplan
     - setup at SS, worst path
     - tracks used
   * - base macro places (run trim-t1)
     - -29.8 ps, head into the write data
     - 32.0%
   * - type buffers at the row's east end (run trim-t2)
     - -12.1 ps, an input into a clock gate's enable
     - 31.7%

The trimmed revision has its own sign-off configuration with the same locked limits. It compares
the final netlist with the start netlist for logic and ports, and bounds the die area by the
trimmed bounding box. ``scripts/pin_compare.py`` reads both revisions' final DEF. Every pin other
than the DMA link must keep its layer and shape, and supply pins may lose only the straps that
reach into the strip. The DMA pins must lie on each revision's own east edge below the notch, in
the same order from south to north and at the same spacing. The script fails on any difference,
on a missing file, on a PINS section that it cannot read and on a pin count that differs.

Eight-bank level
----------------

The level ``dge_8bank`` has eight filter banks (1,024 entries, bank = index[9:7]) and twelve
macros, eight banks and four type buffers. Function, clocks, ports, pin order and throughput are
the base's. It is synthesized from its own design file and built in ``build/dge_8bank`` by the
base's stage scripts with ``REVISION=8bank``. Only the outline's size and the macro row differ
from the base, and both are derived here with the update loop's wire budget.

Eight-bank outline
~~~~~~~~~~~~~~~~~~

The outline is derived as the base's (see Outline), from the level's first synthesis
(``make REVISION=8bank synth``): 7,618.1 um2 of standard cells with 12,622 flops and 50,144 cells
with the macros. This is 2% above the 7,469 um2 that trial synthesis gave for eight flat banks
(run record trial-synthesis). ``flow/floorplan.tcl`` holds these figures, so a later synthesis
does not move the outline. As in the base, H is snapped to the row pitch (0.54 um), the notch's x
to the site (0.054 um) and its y to half a row (0.27 um).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Cell area after the scan swap, 7,618.1 + 12,622 x 0.0729 um2
     - 8,538.2 um2
   * - Free area at 50% utilization
     - 17,076.5 um2
   * - Macros, 12 x 8.36 x 33.6 um
     - 3,370.8 um2
   * - Core target
     - 20,447.2 um2
   * - Die width W and height H (W solved as 219.26 um, H of 203 rows)
     - 219.24 um and 109.62 um
   * - Notch (30% of W by 40% of H)
     - 65.77 um wide, 43.74 um high, inner corner at (153.468, 65.880)
   * - Core and free area
     - 20,450.5 um2 and 17,079.8 um2, which the cell area fills to 49.99%
   * - North edge west of the notch, east edge below it
     - 153.5 um and 65.9 um
   * - Die bounding box (``die_area_um2``)
     - 219.24 x 109.62 um, 24,033.1 um2

The die area goal of the level is its bounding box, 24,034 um2 rounded up. On the floorplan
database the floorplan check reads 50.8% of the free area, with tie cells and taps.

The level's synthesis report counts 50,374 cells in run release-2.1, the 12 macros included.
The 50,362 standard cells, which are sign-off's cell figure, hold 12,758 flops, 127 clock gates,
2 tie cells and 4,128 buffers. Global placement removes 4,118 of these buffers and buffers the
nets again, and the floorplan puts a tie cell on every tied pin, so 46,242 synthesized cells reach
the layout. Sign-off's size check counts the netlist without buffers and tie cells, 46,232 cells.

The flow adds everything else. The table below gives each class a budget that the final database
of a run must stay within, fillers and decaps aside. Each count comes from the stage databases of
a run, by instance name and by the stage that added the instance. The ECO stage's hold buffers
are therefore counted as ECO cells, and the buffers that the resizer names after slew and fanout
repair as repair buffers. Run release-1.2 placed one netlist on two outlines, and the ratio of
its trimmed count to its base count gives each class a spread, the ratio's distance from 1. The
budget of the eight-bank level is the count of run 8bank-full raised by that spread. The trimmed
eight-bank revision will place the same netlist on nine tenths of the free area, so its column
scales the count by the ratio first and then adds the spread. With a ratio below 1 that rule
gives less than the eight-bank count, so the classes that the trimmed floorplan does not change
take the eight-bank budget instead. Classes fixed by the netlist or the
floorplan carry no margin, and the others are rounded up to ten.

.. list-table:: Instance budget of the eight-bank level, fillers and decaps aside
   :header-rows: 1
   :widths: 26 12 12 50

   * - Class
     - Eight-bank level
     - Trimmed eight-bank revision
     - Derived from
   * - Synthesized cells kept
     - 46,250
     - 46,250
     - 46,242 in run release-2.1, whose netlist holds the token bucket and register port of
       release 2.1 (45,956 in run 8bank-full). The release-1.2 revisions kept 41,279 and 41,277
       cells of one netlist.
   * - Macros
     - 12
     - 12
     - eight banks and four type buffers
   * - Tie cells
     - 821
     - 821
     - one per tied pin of the netlist, 821 in run 8bank-full (541 in both release-1.2
       revisions)
   * - Taps and end caps
     - 3,715
     - 3,595
     - 855 taps and 2,860 end caps on this floorplan (run 8bank-full), 735 and 2,860 on the
       trimmed one (run 8bank-trim-c)
   * - Port buffers
     - 1,213
     - 1,213
     - 1,098 input, 105 output and 10 scan input buffers, the same in every run
   * - Repair buffers from global placement to global route (slew, fanout and setup)
     - 4,310
     - 4,180
     - 4,180 in run 8bank-full, 3,704 and 3,593 in release-1.2 (ratio 0.970, spread 3.0%)
   * - Clock tree buffers
     - 2,350
     - 2,350
     - 2,177, release-1.2 1,858 and 1,718 (0.925, 7.5%). The trimmed revision keeps every
       macro and the eight-bank tree, so it takes the eight-bank budget.
   * - Clock balancing buffers
     - 1,100
     - 1,380
     - 1,036 in run 8bank-tree, whose tree clusters the clock gates over at most 20 um (run
       8bank-full had 2,071), release-1.2 782 and 736 (0.941, 5.9%). The trimmed column is the
       1,375 of run 8bank-trim-c, which took the trimmed floorplan to global route.
   * - Input delay cells
     - 1,460
     - 1,510
     - 1,402, release-1.2 1,093 and 1,132 (1.036, 3.6%)
   * - Hold buffers of the clock tree and global route stages
     - 2,100
     - 2,100
     - 1,399, release-1.2 1,325 and 667 (0.503, 49.7%). The trimmed ratio rests on one pair of
       runs, so the trimmed revision takes the eight-bank budget.
   * - ECO cells (hold and slew buffers on the routed extraction)
     - 870
     - 810
     - 809, release-1.2 756 and 705 (0.933, 6.7%)
   * - Total
     - 64,201
     - 64,221
     - 63,755 in run 8bank-full, 61,892 in run 8bank-tree, release-1.2 55,097 and 54,276

- The balancing class is budgeted from run 8bank-tree, the first with the eight-bank tree
  (gate clusters of at most 20 um), and from run 8bank-trim-c for the trimmed revision. The other
  classes come from run 8bank-full, whose tree was the four-bank one.
- Resizing changes masters and not the count. Run 8bank-full made 519 changes of master between
  its stage databases (release-1.2 639 and 288).
- The hold buffers spread most. At the clock tree and global route stages the trimmed revision
  took half as many as the base, and about as many in the ECO, so the trimmed column of that
  class rests on this one pair of runs.
- The total is the sum of the class budgets. Run 8bank-tree counted 61,892 instances, 2,019
  inside it, by ``scripts/instance_count.tcl``, whose classes are not the table's, so its count
  by the table's classes was not taken. In release-1.2 the classes moved both ways and the total
  by 1.5%.
- Run release-2.1 counted 60,741 and 60,287 instances with ``runs/release-2.0/budget_count.tcl``.
  Every class of ``dge_8bank`` is within its budget. The trimmed revision's repair buffers
  (4,261) exceed theirs by 81, and its other classes are within theirs. The runs behind the
  budget timed the macro with 10% either way. Whether the macro's SS factor caused the excess was
  not traced.

Pins keep the base's edges, order, layers, pitches and placing rules. The figures below are
measured on the floorplan database of run 8bank-global.

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 14 36

   * - Edge
     - Pins
     - Count
     - Edge length
     - Placement
   * - North
     - stage links
     - 1,040
     - 153.5 um
     - 0.148 um available, placed at two M5 tracks (0.096 um) from x = 26.8 to 126.6 um
   * - West
     - register port, time base, clocks, resets, scan
     - 118
     - 109.6 um
     - 0.93 um available, placed on M4 at 0.288 um and at 1.152 um around the clocks and resets,
       from y = 46.76 to 87.66 um, ``clk_core`` at 54.83 um
   * - East
     - DMA link
     - 69
     - 65.9 um
     - 0.95 um available, placed at 0.384 um on M4 from y = 19.7 to 45.8 um

- The north and east runs are centred on their edges, within 0.02 and 0.19 um.
- The west run is not centred. As in the base, ``clk_core`` sits at the edge's middle (54.83 um
  against 54.81 um), and the other clocks and resets follow it upward at 1.152 um. The register
  port and time base start 1.152 um above the last reset and continue at 0.288 um. The scan pins
  run downward at 0.288 um from ``scan_en``, 2.304 um below ``clk_core``. The run's centre
  (67.21 um) therefore lies 12.40 um above the edge's, and the base's lies 12.42 um above its
  own.
- The west run spans 40.90 um, which is 110 steps of 0.288 um, six of 1.152 um and one of
  2.304 um. The base's west run has the same steps and span (y = 42.73 to 83.63 um in run
  release-1.2).

Eight-bank floorplan
~~~~~~~~~~~~~~~~~~~~

The update loop is the one described under Update loop. Its long arm runs from a bank's read clock
through the read data, the compare in the bank's channel and the bank's hit bit to the verdict (the
OR of the hit bits and the forwarding priority), and ends at the F2 hit register, from which the
write enable closes the loop. Eight banks double the stretch of row that the hit bits cross, so the
floorplan is drawn around that wire.

.. list-table:: Macro row of the eight-bank floorplan (x in um)
   :header-rows: 1
   :widths: 40 30 30

   * - Macros
     - Span
     - Channel centre
   * - banks 0 and 1
     - 1.08 to 25.80
     - 13.44
   * - banks 2 and 3
     - 25.80 to 50.52
     - 38.16
   * - spine
     - 50.52 to 58.52
     - 54.52
   * - banks 4 and 5
     - 58.52 to 83.24
     - 70.88
   * - banks 6 and 7
     - 83.24 to 107.96
     - 95.60
   * - type buffers 0 and 1
     - 133.81 to 158.53
     - 146.17
   * - type buffers 2 and 3
     - 158.53 to 183.25
     - 170.89

- Banks. The eight banks form four facing pairs from the west core edge, flush with the south
  edge and in the base's orientations. Between the second and third pairs we leave a spine one
  channel wide. It takes the verdict, the F1 and F2 digest registers and the write-enable decode,
  about 145 flops (52.9 um2 as ``SDFHx1``) with the forwarding compares. The spine's 6 um between
  the keep-outs hold 125 um2 at the placement density of 0.62. The spine lies level with the
  banks' read-data and write-data pins, which take the lowest 19 um of each macro, so the
  farthest hit bit runs 41.1 um along the row above M4 and passes the inner pair's channel, where
  it can be buffered. With the verdict over the middle of a closed row, that bit would climb out
  of its channel and run about 70 um.
- Hash. The hash stays where the placer puts it, with no region or anchor. A placement region
  stops the global placer (run record trim-floorplan), and the routed layout shows that the F0
  fields close without one. In run 8bank-full eight in ten H1 registers lie east of the bank row,
  at x = 118 to 180 um, and eight in ten record delay registers beside the record queue, at
  x = 168 to 192 um. The placer pulls the 69 F0 field registers (index, signature, time, type and
  valid) west to the row's east end, eight in ten at x = 93 to 129 um, so the fields run about
  100 um along the row to bank 0 instead of 41 um from the spine. Synthesis names these
  registers after the filter's ports (``filter.banks[0].slice.digest_*``, ``filter.bank_f0``),
  so the unit pictures count them as filter. ``scripts/hash_report.tcl`` measured them on the
  final database with its routed SPEF:

  - Setup at SS from the F0 field registers into the bank slices is +19.4 ps at worst, on bank
    2's mark lookup through eight repeaters, whose capture clock arrives 63.2 ps before the
    launch. Banks 0 to 2 have +19.4 to +22.4 ps, banks 3 to 7 +31.6 to +34.2 ps, and the
    slices' clock gates at least +197.8 ps, where the block's worst path has +10.8 ps. The
    +565.5 ps from the hash's registers into the filter is the H1 to H2 step, which ends at
    these registers.
  - The 508 nets that carry the fields from their registers through the repeater trees have
    22,774 um of wire, 4.9% of the block's 468,525 um. With the logic up to the next registers
    there are 4,103 nets and 32,663 um.
  - With the tool's default activity at TT, the drivers of the 4,103 nets take 2.16 mW and those
    of the 508 nets 1.10 mW, of 41.16 mW switching. Sign-off's power table of the same run, with
    the workload's activity, gives them 0.63 and 0.47 mW. The 0.63 mW are 8.1% of the cells'
    switching power and 1.3% of the block's 49.10 mW.

  The fields therefore meet setup with more slack than the block's worst path, and they cost a
  twentieth of the wire and about 1% of the power. In the four-bank base (run release-1.2) the
  same registers lie at x = 61 to 141 um, and the fields have +38.6 ps and 14,979 um of
  distribution wire. No layout with the hash over the spine was built, so what that place would
  save is not measured. The hash's record delay registers may move east toward the record queue,
  as the filter's record registers do.
- Type buffers. Both pairs sit at the east end of the row, their end 36 um inside the east edge,
  as in the trimmed floorplan. There they gave -12.1 ps at global route, against -29.8 ps beside
  the banks (run record trim-floorplan). Their write channels at x = 146.2 and 170.9 um lie beside
  the record queue, which takes the south-east under the notch (x = 153.5 to 218.2 um, up to
  y = 64.8 um). Their read side and DMA transmit fill the 36 um between the last buffer and the
  DMA pins. The 25.9 um between the banks and the buffers take the policer and the filter's record
  registers. The row ends 1 um inside the limit of W - 35 um.
- Packer band. The packer lies between the ingress rows and the hash and filter control, which now
  puts it over the banks, where the base's placement took it east. Its partial blockage keeps the
  base's edges, from 12 um over the macro row (y = 46.68 um) to 14 um under the north edge
  (y = 95.62 um), west of the notch. On the floorplan database of run 8bank-global the macros end
  at y = 34.70 um, and the first row above their 1 um keep-out starts at y = 35.91 um, so
  10.77 um of rows lie under the band. Over a pair's 24.72 um these rows hold 165.1 um2 at the
  placement density of 0.62, less than the pair's two mark arrays, 512 ``SDFHx1`` flops
  (186.6 um2), which would need 12.2 um. The band only limits the global placer to 85% density
  and is not a region, so mark cells may enter it. At the global placement of run 8bank-global,
  1,348 of the 2,048 mark flops lie in the band (up to y = 87.3 um), 543 under it and 157 in the
  channels, and the routed database of run 8bank-full gives the same counts. At the global
  placement of run 8bank-trim-c, 924 lie in the band. The unit pictures of runs 8bank-full and
  8bank-trim-c show the filter's cells over the bank row reaching well up into the band.
- The two slices' F1 registers (194 flops, 70.7 um2) and compares sit in the pair's channel,
  which holds 125 um2 at that density. The band's edge lies 11 um above the channel mouths, where
  the F0 fields come down and the hit bits leave, and no packer cell lies in a bank channel (run
  8bank-full). The derivative's pairs are the base's, so the same edge holds.

Eight-bank loop budget
~~~~~~~~~~~~~~~~~~~~~~

We take the long arm's cells from the gate chain under Filter loop at SS (upsized compare) and add
one two-input OR level for eight hit bits instead of four. The OR2x2 takes 34 ps in the same
chain (SS LVT Liberty, 2 fF, 5% derate). The banks' clocks are aimed 40 ps ahead of the
registers' 90th percentile, and ``clk_core`` skew at sign-off was 44.1 ps at SS in run
release-1.1, so the hit register can capture up to 4 ps earlier than the lead covers.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Long arm at SS, without wire
     - ps
   * - Macro read clock to read data
     - 330
   * - Compare at the bank slice
     - 210
   * - Bank select and forwarding priority
     - 130
   * - OR of eight hit bits, one more level
     - 34
   * - Write enable, ``SDFHx1`` setup, setup uncertainty
     - 37, 19 and 28
   * - Capture clock ahead of the banks' lead
     - 4
   * - Total
     - 792
   * - Left in 941 ps for wire and margin
     - 149

The four-bank layout gives the cost of wire that crosses between channels. In run base-chain (run
record hold-buffers), one net from the record queue's last write-data gate (``AO21x2``) to four
type-buffer pins in two channels 25 um apart had 51.9 fF and 109.9 ps of wire at SS on global-route
parasitics. In run base-aim a ``BUFx3`` drove the same pins in 112.7 ps, and the wire added 16.3 ps.
Such a net costs 110 to 130 ps. In the base's row the two bank channels lie 12.4 um either side of
the row's centre (x = 13.44 and 38.16 um), so no hit bit there ran further along the row, and the
estimate under Filter loop at SS allowed 59 ps for 55 um.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Wire in the loop
     - Length
     - Budget
   * - Read data to the compare
     - inside the bank's own channel, under 10 um
     - 10 ps
   * - Hit bit, outer channel to the spine
     - 41.1 um, a ``BUFx4f`` in its own channel and one in the inner pair's
     - 59 ps
   * - Verdict, forwarding select and hit register
     - inside the spine, under 8 um
     - 10 ps
   * - All wire
     -
     - 79 ps
   * - Margin for detours, net derate and repair
     -
     - 70 ps

- The margin is 58 ps below the base estimate's 128 ps. The extra OR level, the capture clock
  and the two short wires that the base estimate left out account for it.
- No net in the loop crosses from one channel to another unbuffered, since the 110 ps of run
  base-chain would take two thirds of the margin. Each bank's hit bit is a net of its own, and
  only hit bits leave the channels.
- The write side ends at the banks' pins and is not part of the loop. The F2 entry (58 bits) and
  the eight write enables have 941 - 80.7 (``SDFHx1`` clock to ``QN``, run base-chain) - 75.7
  (macro setup at SS) - 40 (the banks' clock lead) - 28 (setup uncertainty) = 717 ps to reach the
  farthest bank 41.1 um from the spine. Each bit gets a buffer per channel, so that no net is
  like run base-chain's. The F0 fields from the hash have the same 717 ps over about 70 um.

We ran ``make REVISION=8bank floorplan THREADS=4`` and the floorplan check on its database, which
passes 49 of 51 items. The keep-out item fails on the cells that are not placed yet, and the scan
chain item on the chain file that global placement writes. The base's floorplan database fails the
keep-out and chain items too. Global placement was not run, so the hash's place, the spine's
contents and the loop's timing are not measured, and every figure that touches the macros rests on
their typical-only view and is an estimate.

Trimmed eight-bank revision
---------------------------

The eight-bank level has a trimmed revision, ``dge_8bank_trim``, for the same late change as the
base: the DMA engine takes a strip along our full east edge below the notch. It starts from the
eight-bank level's scanned netlist, written by its global placement right after the scan stitch
(``build/dge_8bank/global/dge_scan.v``), and is built in ``build/dge_8bank_trim`` with
``REVISION=8bank_trim``. As in the four-bank trimmed revision, synthesis, tie repair, flop swap
and stitching are skipped, the chain order is kept, and only sizes, buffers and the clock tree may
differ from the start netlist.

- The floorplan is ``flow/floorplan_8bank_trim.tcl``. It reads the outline, the macro places and
  the pins from the eight-bank level's floorplan database and trims the east edge.
- The later stages run as in the four-bank trimmed revision: no port buffering, a target density
  of 0.62 / 0.9, and the chain file copied from the eight-bank build. The tree and balancing are
  the eight-bank level's.
- ``signoff/dge_8bank_trim.toml`` includes the eight-bank level's locked limits, proves the final
  netlist equivalent to the start netlist for logic and ports, and bounds the die area by the
  trimmed bounding box.

Trimmed eight-bank outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip is derived as under Strip width, from the eight-bank outline (see Eight-bank outline).
It removes a tenth of the eight-bank free area, spans the core height below the notch and is
rounded up to whole sites. The starting utilization becomes 50% / 0.9 = 55.6%. The figures are
the ones that ``flow/floorplan_8bank_trim.tcl`` printed.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Eight-bank core
     - 20,450.5 um2
   * - Eight-bank free area, less 3,370.8 um2 of macros
     - 17,079.8 um2
   * - Core height below the notch, 65.88 - 2 x 1.08 um
     - 63.72 um
   * - Strip width, 0.1 x 17,079.8 / 63.72 = 26.80 um rounded up
     - 26.838 um (497 sites)
   * - Free area removed
     - 1,710.1 um2 (10.01%)
   * - Trimmed free area
     - 15,369.7 um2
   * - East edge below the notch
     - x = 192.402 um
   * - Die bounding box (``die_area_um2``)
     - 192.402 x 109.62 um, 21,091.1 um2
   * - Notch left
     - 38.934 um wide, 43.74 um high, inner corner unchanged at (153.468, 65.880)
   * - Macro row end and the east core edge
     - 183.25 um and 191.322 um, 8.07 um apart

The outline's cell area (8,538.2 um2) fills 49.99% of the eight-bank free area and 55.6% of the
trimmed one. With tie cells and taps the floorplan database holds 8,649.1 um2, 56.3%. The die
area goal of the revision is its bounding box, 21,092 um2 rounded up. The floorplan has 735 taps
and 2,860 end caps, against 855 and 2,860 on the eight-bank floorplan. The strip leaves 7.02 um
of rows east of type buffer 3, whose 129 rows hold end caps at both ends and no tap between them.
The end caps are the kit's tap cell, and the tap rule of an early sign-off run on the global
placement of run 8bank-trim-c passed.

North and west pins keep the eight-bank coordinates, layers and shapes exactly. The 69 DMA pins
keep their y (19.68 to 45.82 um), order, layer (M4) and pitch (0.384 um), and move 26.838 um west
with the edge. ``scripts/pin_compare.py`` on DEFs written from the two floorplan databases
reports 1,160 fixed pins unchanged and the DMA pins in order at the same pitch.

Trimmed eight-bank floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro keeps its eight-bank place (table under Eight-bank floorplan). The strip takes
26.84 um of the 36 um between the row and the east edge, so the type buffers end 8.07 um before
the east core edge, and the design review (row E1) questioned whether that leaves enough
room for the buffers' read side and DMA transmit. We chose the places from the data flow and
from three placements judged at global route (run record 8bank-trim-floorplan).

- Banks. The banks and the spine stay where the update loop's wires were budgeted, so the loop
  keeps its wires (see Trimmed eight-bank loop budget).
- Record queue. At the global placement of run 8bank-trim-c the queue takes 1,022 um2: 746.5 um2
  in its 2,048 entry flops, 17.4 um2 in its other 42 registers and 8 clock gates, and 258.0 um2 in
  the 2,567 cells of the head multiplexer and its buffers. The unit map counts the multiplexer
  with the type buffers, whose pins it drives. The global placer puts the queue in the south-east
  under the notch, the one area that no other unit takes, in every placement we ran. Its head
  drives one 64-bit word into the write pins of all four type buffers, which lie in the two
  pairs' channels 24.72 um apart (x = 146.17 and 170.89 um).
  With the buffers at the eight-bank places the channels lie under the queue: the head's last
  gates sit at x = 143 to 187 um for eight in ten of them (median 170.5 um) at global placement.
- Moving the buffers west, against bank 7 (row end 157.40 um, 35.0 um inside the edge), left
  the queue and its head where they were (median x = 175.2 um), 55 um from the far channel. The
  head's worst write-data path then missed by 39.2 ps at global route. Splitting the pairs
  around a 16.96 um gap did not draw the head into the gap (median x = 177.6 um) and missed by
  51.1 ps. At the eight-bank places the worst path at global route was a packer register at
  -0.3 ps, and the head's write data met.
- DMA side. The read data (the lowest 9.1 um of each macro's pin edge) leave the channels along
  the south, and DMA transmit sits at the channels' south ends and in the 8.07 um strip east of
  the row. Its 67 output registers lie in that strip, eight in ten at x = 185 to 189 um and
  y = 6 to 14 um, south of their pins. The strip keeps M4, which the macros block, open in front
  of the DMA pins that lie below the macro top (y = 19.7 to 34.7 um). Above it the pins face the
  record queue's cells under the notch, which fill most of that area at global placement. The
  row must leave at least one channel (8 um) of core east of it,
  and the floorplan script and the floorplan check hold it to that.
- Hash. The placer puts the hash above the type buffers and under the inner corner of the L
  (x = 99 to 161 um for nine in ten of its cells), mostly east of the bank row as in the
  eight-bank level.
- Keep-out, rows and taps are the eight-bank level's, 1 um around every macro. The packer band
  keeps its edges (x = 1.08 to 152.39 um, y = 46.68 to 95.62 um), because the notch's x, the
  height and the macro row are unchanged.

Trimmed eight-bank loop budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks, their channels and the spine have the eight-bank places, so every wire of the loop
has the length and budget given under Eight-bank loop budget: read data inside the bank's
channel (10 ps), the hit bit from an outer channel over 41.1 um to the spine (59 ps), and the
verdict inside the spine (10 ps), 79 ps in all, with 160 ps of margin at SS. The cells of the
long arm are unchanged too. What the trimmed outline changes is the density around the loop.

- The target density rises from 0.62 to 0.689, so the spine's 6 um between the keep-outs hold
  139 um2 at placement density instead of 125 um2, for the same 52.9 um2 of F1 and F2 flops and
  their compares.
- The south-east loses 1,710 um2 of free area, and the area under the notch east of the row
  shrinks from 34.9 to 8.07 um at the macro height. The queue, the buffers' logic and DMA
  transmit move up over the buffers, and the hash moves west toward the spine by about 22 um
  (median x = 126 um against 149 um at the eight-bank level's global placement).

The type buffers' write data are not in the loop, but they were the worst path at global route
in runs 8bank-full and 8bank-tree. The write clocks are aimed 35 ps ahead of the latest launching
register, the write lead of the trimmed and eight-bank levels (see Floorplan and clocking), so a
head word has 941 - 80.7 (``SDFHx1`` clock to ``QN``) - 50 (macro setup) - 35 (write lead) - 28
(setup uncertainty, 3% of 941 ps) = 747 ps from the head register through the select tree and
the 32:1 selection to the farther channel. With the queue over the channels that farther channel
lies about 25 um from the median of the head's gates, against 55 um with the buffers against
bank 7.

We timed the global-route database of run 8bank-trim-c in OpenSTA after a second global route,
at SS with propagated clocks: +116.9 ps from bank 1's read data to the hit register,
+6.2 ps on the head's write data, +611.8 ps from the hash into the filter and +336.7 ps on the
DMA outputs. The eight-bank level's routed loop had +97.4 ps (run 8bank-full). The macros' view is typical only, so these
figures are estimates.

Verification
------------

A Python reference model follows the interface document, and the self-checking top-level testbench
is written from that document. Its workload run keeps all four stage links valid and prints
``FIGURE digests_per_kcycle``, the digests accepted per 1,000 core cycles over a steady window of at
least 4,000 cycles, with a goal of 1,000.
Two small Murphi models run under ``make model``. One follows the filter pipeline cycle by cycle
with its banks, forwarding, epoch marks and same-edge read and write. The other covers the register
handshake and the type buffers' pointer and reset handshake under independent domain resets.
Their findings are recorded with the models and in the design review.
