Bocaccio-DGE interface
======================

The block takes digests on four stage links, sends records to the host DMA engine on one link and
is configured over a register port. The stage links, the time base and the configuration registers
are on ``clk_core``, the DMA link on ``dma_clk`` and the register port on ``cfg_clk``. The three
clocks are asynchronous. This document gives what is seen at the ports and registers, and the
numbers and rules that the testbench checks. The hash is defined in the Bocaccio-DGE specification
(section Hash).

Ports
-----

The parameter ``FILTER_BANKS`` is 4 (512 filter entries) as delivered, or 8 (1,024 entries). Ports are listed in
the order of the module header. All are scalars or packed vectors.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - 1,062.5 MHz
   * - ``dma_clk``
     - in
     - 1
     -
     - 800 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - 200 MHz
   * - ``rst_core_n``, ``rst_dma_n``, ``rst_cfg_n``
     - in
     - 1
     - none
     - domain resets, active low, asynchronous
   * - ``stage{s}_valid``, s = 0 to 3
     - in
     - 1
     - ``clk_core``
     - digest offered
   * - ``stage{s}_type``
     - in
     - 2
     - ``clk_core``
     - digest type
   * - ``stage{s}_field``
     - in
     - 256
     - ``clk_core``
     - field window, byte k is ``field[8k+7:8k]``
   * - ``stage{s}_ready``
     - out
     - 1
     - ``clk_core``
     - from a flop
   * - ``time_base``
     - in
     - 16
     - ``clk_core``
     - chip timer, in ticks
   * - ``dma_tx_valid``
     - out
     - 1
     - ``dma_clk``
     - word offered
   * - ``dma_tx_type``
     - out
     - 2
     - ``dma_clk``
     - type of the batch
   * - ``dma_tx_last``
     - out
     - 1
     - ``dma_clk``
     - last word of the batch
   * - ``dma_tx_data``
     - out
     - 64
     - ``dma_clk``
     - record word
   * - ``dma_tx_ready``
     - in
     - 1
     - ``dma_clk``
     - word accepted
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - request
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``cfg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data
   * - ``scan_en``
     - in
     - 1
     - none
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 10
     - none
     - chain inputs, unused in functional mode
   * - ``scan_out``
     - out
     - 10
     - none
     - chain outputs, no meaning in functional mode

Stage links
-----------

- A transfer happens at a rising edge of ``clk_core`` at which ``stage{s}_valid`` and
  ``stage{s}_ready`` are both 1. The block does not need valid to be held, and ready does not depend
  on valid.
- Each link has a two-entry buffer. Ready in a cycle is 1 when the buffer holds fewer than two
  digests in that cycle. A digest is in the buffer from its transfer edge on and can be picked in the
  cycle that starts at that edge. The occupancy after an edge is the occupancy before it, plus the
  transfer, minus the pick.
- In each cycle in which any buffer holds a digest, the merge picks exactly one, the oldest of the
  first non-empty buffer in link order starting after the link it picked last (link 0 first after a
  core reset).
- The digest's time is ``time_base`` as sampled at the rising edge that starts its pick cycle. A
  digest picked in the cycle right after its transfer has the ``time_base`` value sampled with the
  transfer.
- One digest is picked per core cycle while any link offers, so with all four links valid the
  block accepts 1,000 digests per 1,000 cycles, and each link gets one transfer in four cycles.

Records and keys
----------------

For a digest of type t, record byte j (``record[8j+7:8j]``, j = 0 to 31) is field byte
``map_t[j]``, where ``map_t[j]`` is bits ``[5j+4:5j]`` of the type's 160-bit active map. The key is
the record with each byte j whose key-mask bit j is 0 replaced by 0x00. The index and signature are
the two CRCs of the type byte and the key, and the bank and row follow from the index, as defined in
the specification.

Outcome of a digest
-------------------

Each picked digest has one outcome, counted in its type's counter. The checks run in this
order.

1. Disabled. If ``ENABLE_t`` is 0 the digest is dropped (``DROP_DISABLED``). It reaches neither the
   filter nor the buckets.
2. Filter. Digests are filtered one at a time in pick order. The filter holds one entry per index. A
   digest hits when the entry at its index was last written, since the last core reset, by a digest
   of the same type and signature, and its time minus that digest's time, counted in ticks without
   wrapping, is below ``WINDOW_t``. A hit is dropped (``DROP_HIT``) and writes nothing, so a window
   counts from the first miss, not from the latest duplicate. A miss writes the entry with its
   type, signature and time, whatever happens to its record later. With ``WINDOW_t`` = 0 all
   digests of type t miss.
3. Buckets. Levels are kept in units of 2^-16 bytes and are 0 after a core reset. A miss passes when
   its type's level and the aggregate level are both at least 32 bytes (2,097,152 units). Both then
   lose 32 bytes. Otherwise the record is dropped (``DROP_BUCKET``) and no level changes. After this
   decision, all five levels (four types and the aggregate) become
   ``min(level + rate, depth)`` in each core cycle, with or without a digest. The digest picked in
   cycle m is decided in cycle m+7 against the levels, rates and depths of that cycle.
4. Flush. If the type buffer is not open, the record is dropped (``DROP_FLUSH``). Buffers close on a
   core reset and reopen as given under Resets.
5. Full. If the record has no room, it is dropped (``DROP_FULL``). Room is 32 minus the records of
   that type that have been passed and whose last word the DMA side has not yet taken from the
   buffer. The record is also dropped if eight passed records are waiting to be written into the
   buffers, which the register clamps make impossible. Tokens taken by the buckets are not returned.
6. Passed. The record enters the queue (``PASSED``) and is sent on the DMA link.

The core sees records leave a buffer a few cycles late. Counting the records of its type passed
since the buffer last opened, a record is never dropped as full if at most 31 of those passed before
it had not had their last word accepted on the DMA link by 16 core cycles before its decision cycle
m+7. It is always dropped as full if 32 of them have not had their last word accepted by the
decision cycle. Between these bounds either outcome is correct.

The testbench keeps time without wrapping by adding up the steps of ``time_base`` modulo 2^16, which
is exact under the time base rule of the integration notes.

DMA link
--------

- A word is transferred at a rising edge of ``dma_clk`` at which ``dma_tx_valid`` and
  ``dma_tx_ready`` are both 1. Once ``dma_tx_valid`` is 1, it stays 1 with ``dma_tx_type``,
  ``dma_tx_last`` and ``dma_tx_data`` stable until the transfer. A DMA reset is the only exception.
- A record is four words, lowest bytes first. Word w carries record bytes 8w to 8w+7, and record
  byte 8w+i is ``dma_tx_data[8i+7:8i]``.
- A batch carries records of one type. ``dma_tx_type`` is that type on each word, and
  ``dma_tx_last`` is 1 on the batch's final word only.
- A batch starts at the rising edge after which its first word is presented (``dma_tx_valid`` is 1
  with that word), and it is in progress until its last word is accepted. It holds 1 to 8 records,
  as many as the buffer holds when the batch starts, up to 8.
- Batches go round-robin over the types that have records, starting after the type served last
  (type 0 first after a DMA reset). A type with records waits at most three other batches.
- Each type's records appear in the order in which they were passed, and each passed record is
  sent once, except as given under Resets.
- At every rising edge of ``dma_clk`` at which ``dma_tx_ready`` is 1, even the first after it was
  0, a word is sent while a record that was passed more than 48 core cycles earlier is waiting,
  across batch boundaries too. After a DMA reset this holds from edge 6 after the pin rises. A core
  reset does not suspend it, because the records that it discards are no longer waiting. A batch has
  fewer than 8 records only if no further record of its type had been passed 48 core cycles before
  the batch starts. The 48 cycles cover up to seven records ahead in the queue and the pointer
  crossing.
- ``dma_tx_ready`` may be held at 0 for any time. Buffers then fill and records are dropped as full.
  No passed record is lost.

Register port
-------------

The port uses a four-phase handshake on ``cfg_clk``.

1. The user raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds
   all four until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. ``reg_rdata`` changes only in the cycle in
   which ``reg_ack`` rises, or in a cfg reset. For a read it holds the data while ``reg_ack`` is 1
   and until the next access is acknowledged. After a write its value has no meaning.
3. The user lowers ``reg_req``.
4. The block lowers ``reg_ack`` at the second rising edge of ``cfg_clk`` after ``reg_req`` falls.
   Only a cfg reset lowers it sooner.

The next request may be raised once ``reg_ack`` is 0. The block starts it at least four
``cfg_clk`` cycles after ``reg_ack`` fell. A request that falls before ``reg_ack`` rises is not
acknowledged, and its access may or may not have been performed. Each rise of ``reg_ack``
answers the request that is high at that time. With no reset active, ``reg_ack`` rises within 16
``cfg_clk`` cycles after the latest of ``reg_req`` rising, the previous ``reg_ack`` falling, a
previous ``reg_req`` falling before its acknowledge and edge 3 after the pin of the latest cfg or
core reset rises.
Any access can be repeated without harm, because reads have no side effects and writes store a
value.

Register map
------------

Registers are 32-bit words. Unused addresses read 0 and ignore writes, read-only registers ignore
writes, and unused bits read 0. Per-type registers repeat for t = 0 to 3 (types at 0x10, 0x20, 0x30
and 0x40, counters at 0x80, 0x88, 0x90 and 0x98).

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 18 40

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x44474500 + ``FILTER_BANKS``
     - 0x44474504 as delivered
   * - 0x01 to 0x05
     - ``MAP_STAGE0`` to ``MAP_STAGE4``
     - RW
     - 0
     - staging map, 160 bits, ``MAP_STAGEw`` holds bits [32w+31:32w]
   * - 0x06
     - ``KEY_STAGE``
     - RW
     - 0
     - staging key mask, bit j for record byte j
   * - 0x07
     - ``COMMIT``
     - WO, reads 0
     -
     - a write copies the staging map and key mask into the active map and key mask of type
       bits [1:0] in one cycle
   * - 0x08
     - ``AGG_RATE``
     - RW
     - 394,755 (0x60603)
     - aggregate refill in bytes per core cycle x 65,536, bits [19:0]
   * - 0x09
     - ``AGG_DEPTH``
     - RW
     - 224
     - aggregate depth in bytes, bits [7:0]
   * - 0x10 + 16t
     - ``ENABLE_t``
     - RW
     - 0
     - bit 0
   * - 0x11 + 16t
     - ``WINDOW_t``
     - RW
     - 0
     - window in ticks, bits [14:0]
   * - 0x12 + 16t
     - ``RATE_t``
     - RW
     - 0
     - refill in bytes per core cycle x 65,536, bits [19:0]
   * - 0x13 + 16t
     - ``DEPTH_t``
     - RW
     - 224
     - depth in bytes, bits [7:0]
   * - 0x14 + 16t to 0x18 + 16t
     - ``MAP_t0`` to ``MAP_t4``
     - RO
     - 0
     - active map of type t, laid out as the staging map
   * - 0x19 + 16t
     - ``KEY_t``
     - RO
     - 0
     - active key mask of type t
   * - 0x80 + 8t to 0x85 + 8t
     - counters of type t
     - RO
     - 0
     - see Counters
   * - 0xC0
     - ``DIGESTS``
     - RO
     - 0
     - digests picked by the merge

Stored values:

- ``AGG_RATE`` and ``RATE_t``. A written word above 0x80000, taken as a 32-bit unsigned value,
  stores 0x80000 (8 bytes per cycle). Otherwise bits [19:0] are stored.
- ``AGG_DEPTH`` and ``DEPTH_t``. A written word above 224 stores 224. Otherwise bits [7:0] are
  stored.
- ``WINDOW_t`` stores bits [14:0], ``ENABLE_t`` bit 0 and ``COMMIT`` uses bits [1:0]. Other bits
  are ignored.
- The select of record byte j is map bits [5j+4:5j], so some selects span two words. The identity
  map (select j = j) is 0x8A418820, 0xC5A92839, 0xCA307B9A, 0x38BDAB49 and 0xFFBBCDEB in words 0
  to 4.

After a core reset all types are disabled, with a window of 0 and a rate of 0, and all active maps
and key masks are 0. Software must write them and commit the maps before records can pass.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Offset
     - Name
     - Counts digests of type t
   * - 0x80 + 8t
     - ``PASSED_t``
     - entered the queue
   * - 0x81 + 8t
     - ``DROP_DISABLED_t``
     - dropped with the type disabled
   * - 0x82 + 8t
     - ``DROP_HIT_t``
     - dropped as duplicates
   * - 0x83 + 8t
     - ``DROP_BUCKET_t``
     - dropped by a token bucket
   * - 0x84 + 8t
     - ``DROP_FULL_t``
     - dropped for lack of room
   * - 0x85 + 8t
     - ``DROP_FLUSH_t``
     - dropped with the type buffer not open

- Counters are 32 bits, wrap, and are cleared only by a core reset.
- A read includes all events of the digests picked more than 16 core cycles before ``reg_req``
  rose.
- Once no digest has been picked for 16 core cycles, the digests of type t picked since the last
  core reset equal ``PASSED_t`` plus the five drop counters of t, and ``DIGESTS`` equals the sum over
  the four types, modulo 2^32.

When writes take effect
-----------------------

A write is performed in one core cycle between ``reg_req`` rising and ``reg_ack`` rising.

- A digest picked after ``reg_ack`` rises sees the new value.
- A digest picked more than 16 core cycles before ``reg_req`` rises sees the old value.
- A digest picked in between may see either, but always one complete version of each register. The
  active map and key mask that a digest uses come from the same commit. Once a digest has used a
  new value, no digest picked after it uses the old one.
- Staging registers have no effect until ``COMMIT`` is written.
- A rate or depth takes effect in the core cycle after its write, in the refill and the cap
  alike. A depth written below a bucket's level cuts the level to the new depth at the next
  refill.

Resets
------

Let edge 1 be the first rising edge of the domain's clock at which the reset synchronizer captures
the pin's new level. In RTL simulation the synchronizer samples the pin at the edge itself. In the
layout, a pin change more than 941 ps before a rising edge of the clock at its pin is captured at
that edge or earlier, and a change more than 500 ps after the edge is not captured at it. Between
these limits that edge may or may not be edge 1. The 941 ps is the reset pins' delay bound in the
functional constraints, and the 500 ps covers the clock's insertion delay (at most 369 ps in the
integration notes, sections Clocks and Eight-bank clocks) with derate, skew and the flop's hold
time.

- When the pin falls, the domain's registers take their reset values at edge 3. Transfers at edges
  1, 2 and 3 can still happen at the domain's ports. A digest accepted then is discarded with the
  other digests in the block, and a word sent then belongs to the batch that the reset abandons.
- When the pin rises, the registers still take reset values at edge 2 and run normally from edge 3.
  The cycle between edges 2 and 3 is the first cycle after the reset, and the ports still show their
  reset values in it.
- While registers hold reset values, ``stage{s}_ready``, ``dma_tx_valid`` and ``reg_ack`` are 0,
  so no port accepts a transfer while the logic behind it is in reset.
- A reset of one domain leaves the registers of the other domains alone. The configuration
  registers and counters are in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - What the reset does
     - From edge 3 after the pin rises
   * - core
     - Discards all digests in the block and the records in the type buffers beyond a batch in
       progress. Returns registers to their reset values, clears counters, filter marks and bucket
       levels, and closes all type buffers.
     - ``stage{s}_ready`` is 1. A register request left pending by the reset is performed at
       edge 3. Each type buffer is open again within 32 core cycles after the latest of edge 3 of
       the core reset, edge 3 of a DMA reset that overlaps it or its reopening, and the last word
       of a batch of that type in progress. Records reaching the buffer before then are dropped as
       flushed.
   * - dma
     - Abandons the batch in progress. Records whose last word was accepted are not sent again. A
       record that was partly sent is sent again in full, first in a later batch of its type.
       Records in the buffers are kept.
     - Batches start again, with type 0 first.
   * - cfg
     - Drops ``reg_ack`` and any request in progress.
     - The block waits at least four ``cfg_clk`` cycles, then starts an access if ``reg_req`` is 1.
       That access is acknowledged only if ``reg_req`` stays 1 until then.

Register port under resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write performed before a core reset is undone by it, since the reset returns all registers to their
reset values. A write performed after the reset stays.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Phase
     - Core reset alone
     - cfg reset alone
   * - No request
     - No effect at the port.
     - ``reg_ack`` stays 0.
   * - ``reg_req`` high, access not yet performed
     - Nothing is acknowledged during the reset. The access is performed once after it and
       acknowledged with data from after it.
     - ``reg_ack`` stays 0. The access may or may not have been performed. If ``reg_req`` is still
       1 after the cfg reset, the block performs it again.
   * - Access performed, ``reg_ack`` not yet 1
     - The access either completes with the data read before the reset, or is performed again
       after the reset and acknowledged with data from after it.
     - As in the row above.
   * - ``reg_ack`` high, ``reg_req`` high
     - The access completes with the data read before the reset.
     - ``reg_ack`` falls while ``reg_req`` is 1. The access was performed. A user that had not yet
       taken the acknowledge repeats it. A user that had taken it lowers ``reg_req``. The block may
       have performed the access again by then, but does not acknowledge it, and the next request
       is performed and acknowledged on its own.
   * - ``reg_req`` low, ``reg_ack`` not yet 0
     - No effect at the port.
     - ``reg_ack`` falls. The access is complete.

Type buffers under resets
~~~~~~~~~~~~~~~~~~~~~~~~~

Each type buffer behaves as follows, independently of the others. Once open, a buffer stays open
until the next core reset.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Phase
     - Core reset alone
     - DMA reset alone
   * - Open, no batch of this type
     - The records in the buffer are discarded, except those of a batch whose first word is
       presented within three ``dma_clk`` cycles after the reset takes effect in the core domain (the
       third ``clk_core`` edge after ``rst_core_n`` falls). That batch is sent
       whole. The buffer reopens as given above.
     - No record is lost and the buffer stays open. Records keep entering while room lasts, and
       room does not grow until the DMA side runs again.
   * - Open, batch of this type in progress (``dma_tx_ready`` high or low)
     - The batch is finished, and so is a next batch of this type whose first word is presented
       within three ``dma_clk`` cycles after the reset takes effect. Then the buffer reopens. Until
       then records of this type are dropped as flushed, however long ``dma_tx_ready`` stays 0.
     - The batch is abandoned without ``dma_tx_last``. The partly sent record is sent again in full.
   * - Closed or reopening after a core reset
     - The reopening starts again. No record was admitted.
     - A batch of old records in progress is abandoned and its remaining records are not sent. The
       buffer is open again no later than 32 core cycles after edge 3 of the DMA reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Digests on one bank and row in consecutive cycles
     - Each sees the filter as left by all digests picked before it, whatever the spacing. Writes
       still in flight are forwarded.
   * - Digests of one key, any spacing
     - Filtered in pick order. Each later one hits while its age from the first miss is below the
       window.
   * - Digests of different keys on one index
     - Filtered in pick order. A miss overwrites the entry, so the earlier key's next digest misses.
   * - One key under two types
     - The entry holds the type, so a digest never hits an entry of another type.
   * - Register write and digests in flight
     - As given under When writes take effect.
   * - ``COMMIT`` and staging writes under traffic
     - Staging writes change nothing seen by digests. ``COMMIT`` switches the type's map and key mask
       together.
   * - Bucket take and refill in one cycle
     - Take first, then refill, capped at the depth.
   * - Type bucket full, aggregate below 32 bytes (or the reverse)
     - ``DROP_BUCKET``, and neither level changes.
   * - Queue entry against a full buffer
     - ``DROP_FULL`` at entry. The record is never written in part. The freed room of a record taken
       by the DMA side in the last 16 core cycles may or may not count.
   * - Counter read and a counted event in one cycle
     - The event may or may not be included.
   * - Two register requests
     - Cannot overlap. The block serves one at a time and waits at least four ``cfg_clk`` cycles
       between them.
   * - Write to a read-only or unused address
     - Ignored, and acknowledged as usual.
   * - Stage valid without ready
     - No transfer. The sender may keep or drop the digest.
   * - Time base outside its rule (a step backwards, a reload or too large a step)
     - Filter verdicts are not specified until the next core reset.
