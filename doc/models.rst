Protocol models
===============

Two parts of the block are correct only if their events happen in the right order.
The filter reads its table at F0 and writes it back at F2 while later digests are already
reading. The type buffers and the register port hand state across three asynchronous
clocks, and any one of the three domains can be reset alone. We checked both with small
Murphi models written from the specification, not from the RTL. ``make model`` runs them with
rumur (``model/run_models.sh``), outside CI.

Both models were checked at the sizes below. Each one found its planted faults, and neither
found an error in the design as specified. The findings are listed at the end, together
with the testbench cases that they give.

Filter pipeline
---------------

``model/filter_pipeline.m`` advances the filter by one core cycle per transition. In each
cycle a digest of any flow, a bubble or a core reset enters F0, and the time base moves
on by 0 or 1 tick. The model contains:

- the banks, with a read and a write on the same edge (a read of the row being written is
  marked unusable),
- the registered forwarding matches from F0, and the F2 and F3 forwarding in F1 with F2 first,
- the epoch marks, their clear when tF2 changes epoch (a mark set in the same cycle survives),
  and the own-parity rule in F0,
- the window compare on the 16-bit age (3 bits here),
- core reset, which clears the stage valids and the marks while the bank contents stay.

The stages before F0 are a fixed delay. A digest arrives at F0 with its time, and tF2 is the
time carried by the F2 stage, which the specification makes equal to the delayed time base.

.. list-table:: Filter model sizes
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Time base
     - 16 bits
     - 3 bits
   * - Epoch
     - 2^15 ticks
     - 4 ticks
   * - Largest time step per core cycle
     - 4,096 ticks (1/8 epoch)
     - 1 tick (1/4 epoch)
   * - Windows
     - 0 to 2^15 - 1 per type
     - 3 for type 0, 1 for type 1
   * - Banks x rows
     - 8 x 128
     - 2 x 2
   * - Flows
     - any
     - 2 keys x 2 types

Flows 0 and 1 (type 0) share bank 0, row 0. Flow 2 (type 1) uses bank 0, row 1, and flow 3
(type 1) uses bank 1, row 0. So every kind of collision occurs: same entry, same bank on
another row, and same row in another bank. Bank 1, row 1 is never addressed.

The model also holds an ideal filter, in which every miss writes its entry at once in digest
order. The bank words carry each stamp as its true age (not taken modulo the time span),
counted up to two epochs. The design's view of a stamp is the F1 time minus that age, modulo
the span. The checks are:

- every hit equals the ideal filter's answer. A hit needs the same flow as the last miss
  to the entry and a true age below the window. So there is no false hit and no missed hit.
- read data sampled on a write edge of its row is never used,
- a marked stamp is always younger than two epochs, which is the specification's claim that
  every hit has a true age below 2^16,
- no word written before the last core reset (or at power-up) is ever marked,
- read data is used only in the cycle after its read. The model drops it after that
  cycle, so a design that relied on the macro holding it would fail.

The model leaves out hash aliasing (a flow's signature is the flow itself, and the entry's type
compare is folded into it). It also leaves out register writes during traffic, a time base
that moves backwards, and the policer and output path. A step of a quarter epoch per cycle is
coarser than the design's eighth, which the result below shows to be inside the margin.

We had to decide the following:

- "The registered tF2 of the previous cycle" in the own-parity rule is the time carried
  by F3.
- A miss in F2 on the reset edge still writes its bank, but sets no mark.
- Words from before a core reset, and the power-up contents, are unknown. Using one as marked
  is an error, whatever it holds.
- Times enter only through differences and epoch parity. The model therefore shifts a state
  by one epoch and swaps the mark parities whenever the F1 time reaches 4, which halves the
  state space. Times in a trace are read modulo 4 ticks, with the parity swapped at each wrap.

Clock-domain handshakes
-----------------------

``model/handshakes.m`` is a message model. It holds the register port and one type buffer,
with three domain resets that can start at any time and are all asserted at power-up.

- Register port: the user at the pins (four-phase), ``dge_reg_port`` (IDLE, WAIT, ACKED,
  GUARD), ``dge_regs`` (IDLE, DONE), one register with two values, and the read hold,
  which has no reset.
- Type buffer: the core side (CLOSED, LOAD, UP_WAIT, OPEN) with wptr, and the DMA side (RUN,
  ACK) with rptr and a batch sent word by word. The model also holds c_up and d_ack, and the
  Gray copies of both pointers.

Each synchronized copy takes the current value of its source at any later time. This covers
every delay and every pulse that is lost or seen late. A pointer that jumps back to 0 from
any other value leaves the other side's copy unknown until it catches up. Any use of the copy
before then is an error. Pointers, their copies and the read hold start unknown.

The model is free-running except for three timing facts of the design:

- A reset lasts at least 16 cfg cycles (80 ns). A domain leaves reset only after every
  synchronizer into or out of it has caught up, and after every running machine has taken
  its pending reaction (including the two LOAD cycles). A crossing and its reaction take
  about three cycles of the receiving clock, so the rule covers this many times over.
- c_up never overtakes the Gray copy of wptr. The core raises c_up two cycles after
  loading wptr, and the crossings are bounded to one core period.
- The core uses rptr_sync only after it has caught up. LOAD and UP_WAIT take three core
  cycles after d_ack_s rises. This holds only if the Gray copy of rptr is launched no later
  than one dma cycle after d_ack (see the findings below).

The register port's four-cycle guard count is not modelled, and the model passes with the
guard ending on ack_s low alone. The model's user holds ``reg_req`` until ``reg_ack`` rises, so a
request that falls before its acknowledge, which the port closes with no acknowledge, is not
modelled. Test ``register_reset`` covers it after a cfg reset.

The checks are:

- the acknowledge that the port takes belongs to its own access, and read data come from
  that access's read, unchanged,
- the read hold is never rewritten while the port may sample it, a command is held
  whenever the core performs an access, and the command never changes while the core may
  sample it,
- a message that the state does not expect is an error (an acknowledge in the port's IDLE,
  reg_ack while the user has no request, d_ack while the buffer is OPEN),
- no record is overwritten before it is sent, and no row is sent that was not written since
  the last flush, which after a core reset is the DMA side's return to rptr = 0,
- the pointers are never further apart than the buffer, and whenever the core side is not
  CLOSED, the rows holding unsent records are exactly those from rptr to wptr,
- no deadlock. Rumur's deadlock check runs, and two liveness properties are checked. From
  every reachable state, without a further reset, the pending register access completes,
  and the buffer drains with both sides open.

The model leaves out the other three buffers and the round-robin between them (a batch may
wait any time to start), the record queue and its entry check, the counters and the framing
of the DMA link. It also leaves out the reset synchronizers' two-cycle delay, since a reset
takes effect at an arbitrary point anyway. On a cfg reset the user drops its access and may
repeat it as a new one.

.. list-table:: Handshake model sizes
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Records per buffer
     - 32
     - 2
   * - Pointer span
     - 64
     - 4
   * - Words per record
     - 4
     - 2
   * - Records per batch
     - up to 8
     - up to 2
   * - Registers
     - full map
     - one, two values

Results
-------

Both models are compiled with ``cc -O2 -mcx16`` and run on 4 threads.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Filter pipeline
     - 3,024,350
     - 36,292,200
     - 75 s
     - no error
   * - Handshakes
     - 1,576,536
     - 7,544,691
     - 16 s
     - no error, liveness holds

We planted each fault below in a copy of a model, and every one was found. The first two are
run again by ``model/run_models.sh`` every time, and the script fails unless the named
check fires.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Check that fired
   * - Own-parity rule removed
     - marked stamp older than two epochs (a false hit in 16 bits)
   * - wptr reset by a core reset
     - pointers further apart than the buffer
   * - F3 forwarding removed
     - read sampled on a write edge of its row is used
   * - F2 forwarding removed
     - missed hit
   * - F3 tried before F2
     - missed hit
   * - Forwarding match on the row only
     - missed hit
   * - Epoch clear removed
     - marked stamp older than two epochs
   * - rptr reset by a DMA reset
     - rows and pointers disagree
   * - Read hold reset by a core reset
     - read data changed after the access
   * - Core drops its acknowledge before req is low
     - read hold rewritten while the port samples it
   * - Guard ends without ack_s low
     - acknowledge in the port's IDLE (or, without that check, acknowledge of another access taken)
   * - DMA side never leaves ACK
     - deadlock
   * - Guard never ends
     - liveness, the register access never completes
   * - c_up crossing before the wptr copy
     - unknown wptr_sync used to start a batch
   * - Core opening before rptr_sync settles
     - unknown rptr_sync used for room

Findings
--------

**Time step per core cycle.** With a step of half an epoch per cycle, the filter model finds a
marked stamp two epochs old after six cycles, which in 16 bits is a false hit. Between the
registered tF2 (F3) and F0 the time crosses two epoch boundaries. The own-parity rule then
accepts a mark from two epochs earlier, whose stamp has a 16-bit age of 0. The design needs
three steps to stay within one epoch, that is, at most 10,922 ticks per core cycle, as derived
in the specification (Sizes and margins). The specification's 4,096 is well inside. A bound of
"less than 2^15 ticks per cycle" would not be. We also ran the model with an epoch of 8 ticks. A step of 3
fails in the same way (after 29.5 million states). A step of 2 ran for 600 s and 32.3 million
states without an error but did not complete, so it is not counted as a pass.

**Batch started after a core reset.** The DMA side can start a batch while c_up_s is still
high, up to about three dma cycles after a core reset has taken effect. Records written before
the reset are then sent in that batch. The interface specification (Type buffers under resets)
counts such a batch as the batch in progress, and the model agrees. No record from before the
reset appears once the DMA side has returned rptr to 0.

**Reset length.** The buffer handshake needs a reset to outlast the reactions that it starts,
not only to be seen. Suppose a DMA reset ends before the core's c_up has crossed, which takes
about 10 ns after the core restarted wptr. The DMA side then sees c_up low and flushes again
after the core has opened, so the core sees d_ack while OPEN. With a few such short resets in a
row, the model goes on to overwrite a record before it is sent. The integration rule's 80 ns
leaves a wide margin, so we add no logic for shorter resets.

**Order of the rptr copy and d_ack.** The core's first use of rptr_sync in OPEN comes no
earlier than five core cycles (4.7 ns) after d_ack is first captured. A Gray copy registered
one dma cycle after rptr settles up to 1.25 + 0.94 + 2 x 0.94 = 4.1 ns after d_ack rises,
which leaves only 0.6 ns. The tight case is a DMA reset just after the flush. We require each
Gray copy to be loaded from the next pointer value, on the same edge as the binary pointer.
The copy of rptr then leaves with d_ack, and the copy of wptr leaves two cycles ahead of c_up.

**Register port guard.** The handshake is closed by ack_s going low, and a cfg reset lasts
long enough for the core to see req_core low. So the guard's four-cycle count is margin and
is not needed for correctness. The read hold without a reset is needed. With a reset on it, a
read whose acknowledge crossed just before a core reset returns 0 (design review, R5).

Testbench cases
---------------

Each counterexample, from the findings and from the planted faults, gives a directed case for
the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - Back-to-back duplicate
     - key A picked in cycles m and m+1, same time
     - the second is dropped as a hit
   * - Duplicate two cycles behind
     - key A picked in cycles m and m+2
     - the second is dropped, and no X from the bank read reaches the verdict
   * - Overwrite then duplicate
     - key B, then key A on the same index and type, then A again, in m, m+1 and m+2
     - B and the first A pass, and the second A is dropped
   * - Same row in another bank
     - key X in m, key Y with the same row in another bank in m+1, X again in m+3
     - the second X is dropped
   * - Return at the epoch edge
     - key A at time 0 with window 2^15 - 1, no traffic, time_base stepped by 4,096 a cycle,
       A picked once more with time 0 after the wrap (a second run uses time 4,096)
     - the later A passes, because the old mark must not count
   * - Fastest time base
     - duplicates in flight while time_base steps by 4,096 every cycle across several epochs
     - every verdict matches the reference model
   * - Core reset with misses in flight
     - core reset while misses are in F2 and F3, then the same keys in the first cycles after
       reset
     - all pass, since no mark survives a reset
   * - Read across a core reset
     - a read, with rst_core_n falling just after the core raises its acknowledge, before and
       after it has crossed
     - reg_rdata is the register value from before the reset if the acknowledge had crossed,
       and otherwise the access is performed again and returns the register's reset value
   * - Write abandoned by a cfg reset
     - a write in WAIT, then a cfg reset, then the user repeats the write
     - reg_ack stays low during the reset and the register holds the repeated value
   * - Core reset with records buffered
     - records waiting in a type buffer, dma_tx_ready high, core reset
     - a batch that started within three dma cycles of the reset may still send old records.
       None appears after that batch, and records stored after the buffer reopens are sent in
       order
   * - Core reset in a stalled batch
     - a batch with dma_tx_ready low after word 1, core reset, then ready high
     - the batch completes with its records, and then the buffer is flushed and reopened
   * - DMA reset in a stalled batch
     - a batch with dma_tx_ready low, DMA reset, then ready high
     - the partly sent record is sent again in full, with no other record repeated or lost
   * - DMA reset during the flush handshake
     - core reset, then a DMA reset a few dma cycles after the core reset ends
     - the buffer reopens with no record from before the core reset

Running
-------

``model/run_models.sh`` needs the Debian package rumur and a C compiler. It builds each model
into ``build/murphi/``, runs it on 4 threads with a 300 s limit and prints one line per run.
It exits non-zero on an error, a time-out, a build failure, output it cannot read, a planted
fault that is not found or a missing tool. A failing run leaves its counterexample trace in
``build/murphi/NAME.log``. The whole script takes about two minutes.
