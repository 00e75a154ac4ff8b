Mazzanova-TPF specification
===========================

Mazzanova-TPF is a temporal prefetcher for one channel of a server DDR5 memory
controller. It records the channel's miss sequence as a history log in reserved
DRAM, indexes that log by miss address, and replays the addresses that followed
an earlier occurrence of the current miss as prefetch requests. The block is one
flat level, ``tpf``, in ASAP7 at 800 MHz, with about 50,000 standard cells
(estimate) and seven SRAM macros. The processor carries twelve instances, one per
channel. What is seen at the ports and registers is specified in
:doc:`interface`, and the limits are in ``signoff/tpf.limits.toml``.

Data flow
---------

A miss enters from the mesh stop on the north edge and crosses into clk_mc
through the ingress FIFO. The replay engine compares it with the address that
every live stream expects next, and a miss that a stream expects confirms that
stream and is not looked up. Every other miss is hashed and looked up in the
index cache, and a hit gives a history pointer. The metadata cache reads the
history line that holds the pointer, and the replay engine checks that the entry
at the pointer equals the miss, starts a stream and issues the entries that
follow as prefetch requests on the south edge. In parallel the history packer
appends every miss to the open history line and hands each full line to the
metadata cache, where it stays dirty until the metadata scheduler has written it
to DRAM. The scheduler also reads the history lines that streams need and the
index buckets that the index backing merges. Configuration and status are on
AHB-Lite at the west edge.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 14 46

   * - Unit
     - Module
     - Clock
     - Function
   * - Ingress FIFO
     - ``tpf_ingress_fifo``
     - clk_mesh, clk_mc
     - 16 entries of 40 bits, Gray pointers, stop-then-clear reset
   * - Sampler
     - ``tpf_sampler``
     - clk_mc
     - hash, index lookup and forward, update queue (4), startup sweep
   * - Index backing
     - ``tpf_index_backing``
     - clk_mc
     - bucket fetch, swap and eviction, eviction buffer (4), two merge buffers
   * - History packer
     - ``tpf_history_packer``
     - clk_mc
     - open line and one full line buffer, chain header, line allocation
   * - Metadata cache
     - ``tpf_metadata_cache``
     - clk_mc
     - 256 direct-mapped lines, dirty bits, one port arbiter, entry select
   * - Replay engine
     - ``tpf_replay_engine``
     - clk_mc
     - STREAMS streams, two line registers, queue writer, chain fetch, prefetch port
   * - Metadata scheduler
     - ``tpf_md_scheduler``
     - clk_mc
     - read queue (8), write queue (16), miss table (16 tags), spacing, yield
   * - Configuration
     - ``tpf_config``
     - clk_fab, clk_mc
     - AHB-Lite slave, registers, counters, configuration and status crossings
   * - Clock and reset cells
     - ``tpf_clock_mux``, ``tpf_clock_gate``, ``tpf_reset_sync``, ``tpf_sync``
     - all
     - scan clock mux, ICG, reset synchronizer, two-stage synchronizer

STREAMS is 8. The first synthesis with 16 streams gave 73,060 cells (13,945
flops, 19,321 um² with macros), and 8 is the value within the allowed 8 to 16
that comes nearest 50,000 cells, about 11,000 cells fewer. The replay buffer
keeps room for 16 streams.

Lookup pipeline
---------------

A miss takes seven clk_mc cycles from the FIFO output register to the first
prefetch on index and metadata hits, against a limit of eight. The plan had
six. The first placement showed allocation, stream choice and the queue writer
too deep for one cycle, so allocation was split into a decide and a commit
stage.

.. list-table:: Lookup pipeline
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - FIFO output register, compare with every stream's expected address, hash to
       set and tag, set match against the update queue, index port choice and
       SRAM address, history position of the miss
   * - 1
     - index SRAM data, tag compare, forward of a newer entry for the set, hit and
       26-bit history pointer registered, victim of a sampled miss
   * - 2
     - tag array and four data banks addressed with the pointer's line, bucket
       request of an unsampled index miss
   * - 3
     - tag compare, open-line check, twelve-way select of the trigger entry and its
       successors, trigger check (entry equals the miss)
   * - 4
     - decide: catch-up compare of every entry against the four misses after the
       trigger, current-pass and header checks, line register reserved, all
       registered
   * - 5
     - commit: duplicate check, stream allocation, first successor to the
       prefetch output register, line register committed
   * - 6
     - ``mc_pf_valid`` driven from the prefetch output register

The stream compare of cycle 0 arrives late, so the index port access for a
confirmed and for an unconfirmed miss are both prepared, and the compare only
selects between them. The SRAM access, the 12-bit compare and the 2:1 forward
mux are fixed to cycle 1.

Hash
~~~~

The set and tag are formed from the 40-bit line address ``a`` as follows.

.. code-block:: systemverilog

   set = a[10:0] ^ a[21:11] ^ a[32:22] ^ {4'b0, a[39:33]};
   tag = a[23:12] ^ a[35:24] ^ {8'b0, a[39:36]};

Two addresses can share a set and tag. The trigger check of cycle 3 removes such
aliases, because a stream starts only where the history entry equals the miss.

Index cache
~~~~~~~~~~~

The index cache holds one entry per set in the 2048x39 macro: valid (bit 38),
tag (bits 37:26) and history pointer (bits 25:0). The pointer is a 22-bit line
in bits 25:4 and a 4-bit entry offset in bits 3:0. After a clk_mc reset the
sweep writes a zero entry to every set, one per cycle for 2,048 cycles, and the
index port does nothing else meanwhile. The sweep also runs when clk_mc takes a
new ``hist_base`` or ``hist_size``, and the update queue and the sample count
are cleared with it.

A miss is looked up while replay_enable and STATUS.cfg_loaded are set and the
sweep is done. A miss is sampled when it is recorded (see History line) and its
count among the misses recorded since the reset, or since clk_mc last took a
new ``hist_base`` or ``hist_size``, is a multiple of 2^k, where k is
``sample_shift`` and the count runs modulo 128. Sampling does not depend on
replay_enable. A sampled miss always reads the index, even when a stream
confirms it, because the read names the entry that its update replaces. That
read is a lookup only when the miss is unconfirmed and lookups are on.

In cycle 0 the index port serves the first of the following that applies.

.. list-table:: Index port in cycle 0
   :header-rows: 1
   :widths: 8 32 60

   * - Order
     - Access
     - Condition
   * - 1
     - sweep write
     - the startup sweep runs
   * - 2
     - read for the miss
     - the miss is sampled, or it is looked up, unconfirmed and not displaced
   * - 3
     - swap write
     - a swap is waiting and may be written (see Index backing)
   * - 4
     - write of the update queue head
     - the head's victim is known

A lookup is displaced when the update queue is full, its head is ready and at
least 2^k misses have read the index since the last displacement. The head
write then takes the port, and the miss is treated as an index miss and counted
in lookups_displaced. The read count starts saturated after a reset. A sampled
miss is never displaced, because a sample that finds the queue full is dropped.
The miss stream never stalls for the index.

A sampled miss queues an update of its set with its tag and its own history
position at the end of cycle 0, and the update takes its victim from the read at
the end of cycle 1. The victim is the entry that the update replaces, when that
entry is valid and has another tag. A sample that finds four updates in the
queue in its cycle 0 is dropped and counted in samples_dropped.

The forward of cycle 1 takes, in order of priority, the newest queued update of
the set, then the entry written in that cycle, then the SRAM data. A lookup
therefore sees the index as it stood in its cycle 0, with every update that an
earlier miss has queued.

Index backing
~~~~~~~~~~~~~

The DRAM index table holds one 64-byte bucket per set at ``index_base + set``.
A bucket holds eight entries in the index cache's format, newest first.

.. list-table:: Bucket format
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 64j+38 : 64j (j = 0 to 7)
     - entry j: valid, tag, pointer as in the index cache
   * - 64j+63 : 64j+39
     - zero

Every bucket operation holds one of two 512-bit merge buffers from its read
until the controller accepts its bucket write, or until it ends without one. Its
set is busy for that whole time, and only one operation per set is in flight.
When an eviction and a fetch want a free merge buffer in the same cycle, the
eviction takes it.

An eviction is offered by the sampler for one cycle, the cycle after the update
write that made its victim. It is lost and counted in index_commands_dropped if
the four-entry eviction buffer is full. Evictions leave the buffer in order, and
one whose set is busy holds back those behind it. An eviction reads the bucket,
puts the victim in front of the old entries, keeps the first eight and writes
the bucket back.

A bucket fetch is asked for only by a lookup that misses the index, is not
sampled and finds index_enable set, because a sampled miss queues its own entry
for the set. The request carries the set, the tag and the set's entry after the
forward, and is presented for one cycle in cycle 2. It is lost and counted if
the backing cannot take it then, which happens when no merge buffer is free or
the set is busy. It is cancelled when the next miss queues an update of the same
set. The returned bucket is merged as if the swap were taken: the entry with the
tag is removed and the request's entry, if valid, goes in front. A bucket
without the tag ends the operation with no write.

The swap then goes to the sampler, which writes it into the index cache and lets
the merged bucket be written back. A swap is stale, and writes neither the index
cache nor the bucket, if an update of its set was queued in or after the request
cycle. A swap whose set has an update waiting in the queue is refused in the
same way. A swap is not written in the cycle 1 of a lookup of its set, nor while
a bucket request of its set is presented, since that lookup has already read the
entry that the swap replaces. The sampler decides no swap during the sweep.

With index_enable clear no fetch is asked for and no eviction is offered, and an
eviction still offered as the bit clears is discarded without a count.

History line
~~~~~~~~~~~~

A history line is 64 bytes, twelve 40-bit miss addresses and a 32-bit chain
header. History lines form a circular region of ``hist_size`` lines at
``hist_base``, and line n is at line address ``hist_base + n``.

.. list-table:: History line format
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 40i+39 : 40i (i = 0 to 11)
     - entry i, the i-th miss recorded in the line
   * - 483:480
     - count, 12 in every line that the block writes
   * - 484
     - break, set when the line before it in the region was lost
   * - 489:485
     - generation of the line
   * - 511:490
     - next line, the line allocated after this one

A miss is recorded while record_enable and STATUS.cfg_loaded are set and the
startup sweep is done. The packer gives the recorded miss its history position
in cycle 0. It allocates lines in order from 0. The line after n is n + 1, or 0
when n + 1 is at least ``hist_size`` (values below 2 act as 2), and the
generation (modulo 32) increases by one at each return to line 0. After a reset
of clk_mc, or when clk_mc takes a new ``hist_base`` or ``hist_size``, the packer
starts at line 0 with generation 0 and discards the open line.

The packer holds the open line and one full line. The full line is offered to
the metadata cache only while the scheduler's write queue has room, and it waits
while its cache slot holds a dirty line or while a read of its line is chosen
or presented at the controller port. Fills hold it back by one cycle at most.
If the open line fills while the full
line still waits, the open line is discarded and counted in lines_lost, its
number is used again for the next line, and that line's header has break set.

Metadata cache
--------------

The metadata cache holds 256 history lines, direct mapped by line bits 7:0. Each
line is split into four 128-bit quarters, one per data bank, and the 256x34 tag
array holds its tag. The dirty bits are a 256-bit register beside the array. The
tag array is cleared after a clk_mc reset and when clk_mc takes a new
``hist_base`` or ``hist_size``.

.. list-table:: Tag entry
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 13:0
     - tag, line bits 21:8
   * - 14
     - valid
   * - 15
     - zero (the dirty bit is held in the register)
   * - 20:16
     - generation from the line's header
   * - 33:21
     - zero

The tag array and the four banks are single-port and are accessed together, one
line per cycle. One arbiter grants the port in this order: a fill, a packer
write, a write-back read for the scheduler, a chain read, a lookup from cycle 2.
A lookup that loses the port is dropped and counted in md_lookups_dropped, since
the pipeline never stalls. A fill is never held, because it is registered at the
pin and takes the port in the next cycle. A packer write that a fill kept off
the port is granted in the next cycle ahead of any fill, and that cycle's fill
is not written into the cache, so returns in consecutive cycles hold a full
line back by one cycle at most.

.. list-table:: Port accesses
   :header-rows: 1
   :widths: 22 78

   * - Access
     - Effect
   * - fill
     - Writes the slot only if the slot is clean, the read was not marked
       "no fill" by the scheduler and no waiting packer write takes the cycle.
       The data still goes to the requester.
   * - packer write
     - Writes the line valid and dirty. It waits while its slot holds a dirty
       line, so a dirty line is never overwritten.
   * - write-back read
     - Reads a dirty line for its DRAM write and clears the dirty bit in the
       same access. The data is valid two cycles after the grant.
   * - chain read
     - Returns hit or miss with the line two cycles after the grant.
   * - lookup
     - Selects the trigger entry and its successors in cycle 3.

A lookup starts nothing when its offset is 12 to 15 or its pointer lies in the
packer's open line, because the entries after it are not yet recorded. A lookup
that misses the tag array asks the scheduler for an allocation read, and the
allocation is made when the line returns. A request that the scheduler refuses
is counted in md_misses_dropped.

After a clk_mc reset the tag array is cleared in 256 cycles. Meanwhile the
packer waits, lookups are dropped and counted, chain reads miss and fills are
not written.

Replay engine
-------------

Every stream keeps its first issued position, its expected address and the
address after it in flops, and the rest of its queue in eight rows of the
128x64 replay buffer (rows 8s to 8s + 7 for stream s). At most nine addresses are outstanding: the expected one,
the one after it and up to seven queued rows. A miss equal to the expected
address confirms the stream, and only the lowest-numbered matching stream is
confirmed. The confirmation moves the next address into expected at the end of
cycle 0 and reads the next queue row in the same cycle, so a stream that is
confirmed by a miss in every cycle keeps up. A confirmation reloads the stream's
chain depth.

An allocation starts from a trigger hit of cycle 3 or from the return of an
allocation read, and goes through these steps.

#. Only a line of the pass being recorded can start a stream: a line before the
   packer's open line with the open generation or, once the region has wrapped, a
   line after it with the generation before.
#. For a trigger hit, the first four successors are compared, in any order, with
   the four misses that left the FIFO after the trigger, and the stream starts
   after the furthest successor seen. A miss in the commit cycle that equals
   the first successor to issue moves the start on by one. An allocation from
   a return skips this step.
#. If the first position to issue lies between a live stream's first issued
   position and its issue position, inclusive and with wrap, no stream starts.
   An allocation on a line that a line register holds as a chained line of a
   live stream starts no stream either. A stream that starts behind a live
   stream's first issued position on the same line is given that position as its
   line end, and its line register stays free when nothing remains to issue.
   A line register of another stream on the same line behind the start has its
   end moved to the start, and is freed when the start is its next entry.
#. A line register must be free when the allocation is decided, or the
   allocation is dropped and counted in allocations_dropped. The register is
   reserved until the commit, and chained lines arriving in between use the
   other one. An allocation from a return that meets a
   cache result in the same cycle is dropped and counted too.
#. The lowest free stream is taken. If none is free, the stream least recently
   confirmed, allocated or holding a refused allocation in its range is
   replaced. Of several streams whose ranges hold a refused allocation, the
   lowest-numbered one counts. The renewed stream is registered at the commit
   and renewed in the next cycle, so that the range compare does not reach the
   ages in one cycle. An allocation accepted in that cycle takes its place and
   the renewal is dropped.
#. The first successor goes straight to the prefetch output register and becomes
   the expected address. The writer moves the rest into the prefetch port and
   the stream's queue at one a cycle.

Two 512-bit line registers feed one queue writer. A stream asks for its next
line when six or fewer entries remain in its line register, its queue has room,
no chain read of its own is outstanding, and a line register is free or its own
active line is on its last entry. The second case is turned off for the rest of
a 64-cycle window once an allocation has been dropped for want of a register.
That only limits how long chained lines hold both registers, since a stream
still asks while a register is free, so allocations can be dropped in every
cycle while interleaved streams keep both registers. A chained line is committed
in the cycle it arrives. One that finds no free register, or whose stream is
replaced in that cycle, is asked for again. A stream that waits for
confirmations keeps at most one line register. The chain read goes to the
metadata cache port, and a miss there goes to the scheduler, which may refuse it
until it can queue it. The chained line is loaded at offset 0, after the same
four-miss compare against the stream's recent misses. A chained line that
arrives from a return in the same cycle as a cache result is asked for again.

When a stream has nothing outstanding, an entry equal to the current miss is
skipped and the entry after it is issued in the same cycle, so a stream that
fell behind catches up and then keeps up with a miss in every cycle. On the
last two entries of a line and in a cycle in which an allocation is committed,
the skip issues nothing, so that a skip never ends a line or reaches the start
of a new stream.

A chain ends, and the stream issues nothing beyond its current line, when one of
these holds.

* The next line is the packer's open line, or lies beyond it before the region
  has wrapped.
* The next line's header has a generation other than the current one, or the
  current one plus one where the chain returns to line 0. A count of 0 reads as
  such a mismatch.
* The next line's header has a count below 12 or break set.
* The stream has taken ``chain_depth`` links (0 counts as 1) since it was
  allocated or last confirmed.
* Another live stream's first issued, expected or issue position is on the
  next line, the other line register holds that line for another stream, or
  an allocation committed in the cycle it arrives starts on it. The line is
  then not loaded.

A stream is freed when its chain has ended and its last issued address has been
confirmed, or when during two successive 64-cycle windows it has been neither
confirmed, allocated, loaded with a chained line, nor found in the range of a
refused allocation, which is 64 to 128 idle cycles. Clearing
replay_enable frees every stream.

The prefetch port has two waiting slots ahead of the output register.
``mc_pf_ready`` drives only the load enable of the output register, the slot
read pointer and an acceptance toggle, 44 flops in all.

The two line registers limit coverage when several streams run interleaved. At
the end of each line a stream can wait for a free register, and then about one
entry per stream per line is skipped instead of issued. With two interleaved
streams about 91% of the successors are prefetched.

Metadata scheduler
------------------

The scheduler owns the controller's metadata port. It holds a read queue of eight
(allocation, chain and bucket reads), a write queue of sixteen dirty history
lines, the bucket writes of the index backing, and a miss table of sixteen
entries indexed by read tag. The port rules that a test checks (spacing, yield,
startup and quiet period, tags) are in :doc:`interface`, section Metadata port.

.. list-table:: Line rules
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Rule
   * - read request
     - At most one request enters the read queue per cycle, an allocation read
       before a chain read, and the chain read retries.
   * - read of a line already held
     - Refused when the line is in the read queue, the miss table or the write
       queue, in the write being prepared or presented, or pushed in that cycle.
       A chain read retries and an allocation read is dropped and counted in
       md_misses_dropped.
   * - packer push
     - Refused while a read of the line is chosen or presented. A push marks
       every queued or outstanding read of its line "no fill", and a queued read
       so marked stays queued until no history write waits.
   * - history write
     - Reads its line through the cache port, which clears the dirty bit, and
       holds the data until the transfer. From that read until the controller
       accepts the write, no read of the line is issued.

A command is chosen only while the port is idle, from four class heads in this
order: stream reads, history writes, bucket writes, bucket reads. Each class is
served in arrival order. History writes go first while twelve or more wait. A
head in the same DRAM row (address shifted right by ``row_shift``) as the last
command goes first while fewer than ``batch_limit`` commands have been taken in
a row for a row match, and 0 turns this off. A read takes the lowest free tag
when it is chosen.

Queue heads form their addresses from ``hist_base`` and ``index_base``, which
clk_mc does not change while any metadata work waits. An allocation read of a
line at or beyond ``hist_size`` is refused and counted in md_misses_dropped,
because an index entry swapped in from DRAM can name a line of an older region.

The read return is captured at the pins in every cycle. In the next cycle the
miss table routes it into registers, with a second 512-bit data register loaded
only for a taken return, and one cycle later a history line goes to the cache
fill and to its allocation or chain requester, a bucket to its merge buffer. A
queue head's DRAM address is formed a cycle after the head changes, so a queued
command can be chosen two cycles after it reaches the head. A read head whose
line the packer is offering to the cache waits.

Metadata budget
~~~~~~~~~~~~~~~

A read can follow the previous transfer after four cycles and a write after
five, because the write first reads its line from the cache. At one miss and one
prefetch per cycle, with every chain read missing the cache, the port carries
the following per 1,000 clk_mc cycles.

.. list-table:: Metadata budget
   :header-rows: 1
   :widths: 40 30 15 15

   * - Traffic
     - Rate
     - Commands
     - Cycles
   * - history writes
     - one line per 12 misses
     - 83
     - 417
   * - chain reads
     - one line per 12 prefetches
     - 83
     - 333
   * - evictions at k = 5, a read and a write each
     - 31.25 samples
     - 63
     - 281
   * - total
     -
     - 229
     - 1,031

The commands stay within one in four cycles on average. With five cycles per
write, history writes and chain reads take 750 cycles and leave 250 for index
traffic, room for about 27 evictions and no bucket fetches. Index traffic has the lowest priority, so it is
the traffic that is dropped and counted. Chain reads that hit the metadata cache
free the room for the rest. Evictions arrive once per 32 cycles, and two merge
buffers keep up while the bucket round trip is at most 64 cycles.

At one miss per cycle a line fills every 12 cycles. A yield of 100 cycles leaves
at most nine lines waiting, which is below the twelve that raise writes above
reads and inside the sixteen of the write queue, so no line is lost.

Protocol models
---------------

The ordering of history lines and buckets is a main job of the block, so two
Murphi models checked it before the RTL was written. ``make model`` runs them
outside CI through ``model/run.sh``, which generates each verifier with rumur,
compiles it with ``-O2 -mcx16``, allows 300 s per model and fails on an error, a
time-out or a counterexample that no longer appears. ``model/README.rst``
describes the models and lists each counterexample with its stimulus.

.. list-table:: Models
   :header-rows: 1
   :widths: 16 32 22 30

   * - Model
     - Covers
     - Size
     - Leaves out
   * - ``history_protocol.m``
     - packer, metadata cache with dirty bits, scheduler queues, held write and
       miss table, a controller that returns in any order and at any delay,
       index backing, one ``rst_mc_n`` pulse
     - three lines in two cache slots, two read tags, one entry per queue, two
       sets with two-entry buckets, three index entries, 4.6 million states
     - timing (spacing, row batching, priorities and yield are arbitrary
       delay), the update queue, a second write of one line, bucket overflow,
       more than one reset, and the quiet period, which is taken as waiting for
       every old return
   * - ``lookup_pipeline.m``
     - cycles 0 and 1 of the index port, displacement (k = 1), the forward, the
       four-entry update queue, victims, swaps from the backing
     - two sets, two tags, five entries, 1.1 million states
     - stream match, hash and history position, which are inputs

The first model checks that a valid cache line is the DRAM copy or the newest
packer copy, that a dirty line is kept until its write, that an index entry is
held in one place at most, that each set and read tag has one owner, and that
every queue, read and merge buffer can drain. The second compares every lookup
with a sequential index and checks the queue order and each write's victim.

.. list-table:: Rules settled by the models
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Section
   * - a packer write waits while its slot holds a dirty line
     - Metadata cache
   * - a packer push marks reads of its line "no fill"
     - Metadata scheduler
   * - no read of a line between its write-back read and the accepted write
     - Metadata scheduler
   * - a second read of a line is not sent
     - Metadata scheduler
   * - a set stays busy until its bucket write is accepted
     - Index backing
   * - an update makes a fetch of its set stale, and a stale swap writes nothing
     - Index backing
   * - forward priority: queued update, entry written, SRAM data
     - Index cache
   * - a swap whose set has a queued update is refused
     - Index backing
   * - fetches only from unsampled misses, samples only from reads
     - Index cache, Index backing
   * - an eviction waits while its set is busy, and a fetch for it is dropped
     - Index backing
   * - the controller returns the data of every earlier accepted write
     - :doc:`integration`, section Controller

Memories
--------

.. list-table:: Memories
   :header-rows: 1
   :widths: 22 22 18 24 14

   * - Instance
     - Macro
     - Size (um)
     - Use
     - Clock pin
   * - index cache
     - ``fakeram7_2048x39``
     - 20.33 x 166.60
     - one entry per set
     - same target as the registers
   * - metadata data 0 to 3
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - one quarter of each line
     - same target as the registers
   * - metadata tag
     - ``fakeram7_256x34``
     - 8.93 x 42.00
     - tag entry per line
     - same target as the registers
   * - replay buffer
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - stream queues, two-port
     - same target as the registers

Each macro sits behind its wrapper (``tpf_sram_2048x39``, ``tpf_sram_256x128``,
``tpf_sram_256x34``, ``tpf_rf_128x64``), and simulation uses behavioral models of
the macros in ``model/macros/``, because the shipped models are missing or have
wrong ports. A write stores the write data and does not merge it with the old
contents. The Liberty views are typical-only, so every macro carries a 10%
derate and every figure that rests on them is an estimate. Read data is valid
218 ps after the clock pin, 240 ps derated, and inputs need 50 ps of setup and
50 ps of hold.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 12 16 16 42

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Insertion delay
   * - clk_mc
     - 1.250 ns
     - 35 ps
     - 8 ps
     - 270 to 350 ps at every flop and macro clock pin
   * - clk_mesh
     - 0.909 ns
     - 25 ps
     - 8 ps
     - at most 350 ps
   * - clk_fab
     - 2.500 ns
     - 60 ps
     - 8 ps
     - at most 350 ps
   * - scan_clk
     - 10.0 ns
     - 60 ps
     - 8 ps
     - through the three functional trees

clk_mc, clk_mesh and clk_fab are asynchronous to each other. Each passes a
``tpf_clock_mux`` that selects ``scan_clk`` while ``test_mode`` is high. There
are two modes: ``func`` with ``test_mode`` and ``scan_en`` low, and ``shift``
with both high. Every register bank with an enable is behind a
``tpf_clock_gate`` whose test enable is ``scan_en``. The gates sit at one depth
of the clk_mc tree, so gated and free branches balance.

In shift, scan_clk reaches the registers through the three trees, and the
port budgets of shift count from its mean arrival, which lies on the clk_mc
tree, the longest. The clk_mesh tree is about 300 ps shorter, so its register
that drives ``mesh_miss_ready`` would need about 300 ps of hold delay at that
output, where the functional budget of the port leaves 410 ps of the 909 ps
period. A chain of buffers on the scan input of the clk_mesh mux, which no
functional path passes, therefore brings the clk_mesh registers to within
20 ps before the mean in shift (flow/scan_balance.tcl, in the repair stage). The
clk_fab tree is left as built: its ports' functional budgets hold their shift
hold buffers with room to spare.

There are eight scan chains: six in clk_mc, one in clk_mesh and one in clk_fab.
No chain crosses a clock domain. Each chain ends in a lockup latch on its last
flop's clock, transparent while that clock is low, so ``scan_out`` changes
after the falling edge and holds past the tester's rising edge. The six clk_mc
chains are balanced to within one flop. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, with chains 0 to 5 in clk_mc, 6 in clk_mesh and 7 in clk_fab.

Resets
------

Each domain has its own active-low reset pin (``rst_mc_n``, ``rst_mesh_n``,
``rst_fab_n``). The pin reaches only a ``tpf_reset_sync``, which synchronizes
both assertion and release through two plain flops, so every register of a
domain sees the reset begin and end at the same clock edge. The synchronizer's
output is held released while ``test_mode`` is high. Registers reset
synchronously, because the ASAP7 scan flops have no asynchronous reset.

Two crossings are reset from either of their pins. The ingress FIFO takes
``rst_mesh_n`` and ``rst_mc_n`` combined, and the configuration and status
crossings take ``rst_fab_n`` and ``rst_mc_n`` combined. Each combined reset is
synchronized into both of its clocks. Each side stops its port and its handshake
at the edge where its synchronized crossing reset first acts, clears its
pointers, toggles and synchronizer stages eight of its own cycles later, and
holds its port for eight cycles after the release. The other side has therefore
stopped before it can see a pointer or toggle change. The minimum reset lengths
and their derivation are in :doc:`integration`, section Resets, and the effect
of each reset at the ports is in :doc:`interface`, section Resets.

Startup
~~~~~~~

After ``rst_mc_n`` is released, the index sweep and the tag clear run (see
Index cache and Metadata cache). The configuration side sends the whole
configuration again after either reset, and clk_mc keeps recording, replay and
metadata commands off until it has arrived (STATUS.cfg_loaded) and the sweep is
done. The sweep is needed because SRAM contents and valid bits survive a reset.
Without it, an old index entry could start a stream in history from before the
reset, and chain reads, which have no trigger check, would follow it. Chains
also end at the packer's open line and on a generation mismatch, so a stream
never runs from the new history into the old.

Crossings
~~~~~~~~~

.. list-table:: Crossings
   :header-rows: 1
   :widths: 28 32 40

   * - Crossing
     - Method
     - Bound
   * - FIFO pointers, clk_mesh and clk_mc
     - Gray code, two-stage ``tpf_sync``
     - max delay of half the source period (455 ps from clk_mesh, 625 ps from
       clk_mc), no hold check
   * - configuration, clk_fab to clk_mc
     - request and acknowledge toggles, held data
     - max delay of 1,250 ps, the smaller period, no hold check
   * - status, clk_mc to clk_fab
     - request and acknowledge toggles, held data
     - max delay of 1,250 ps, no hold check
   * - reset pins to their synchronizers
     - two plain flops
     - max delay of the receiving clock's period

Max delays are set with ``-ignore_clock_latency``. Bounding a Gray bit at half its
source period keeps the bits of one pointer change in their order at the
receiver. The held data of a toggle handshake is stable from one clock edge
before its toggle until the acknowledge, so a bound of one period is enough.

Timing budget
-------------

Window
~~~~~~

The insertion window of 270 to 350 ps holds with 5% OCV, so nominal latency lies
between 270 / 0.95 = 284 ps and 350 / 1.05 = 333 ps. The schedule stage aims
registers and macro clock pins at one late arrival, so no macro carries a
scheduled offset. Routed clock wire moves them by different amounts: in run R11
the registers' median late arrival is 327.5 ps and the macro clock pins lie at
332.9 to 346.8 ps, so the macros are clocked 5 to 19 ps after their registers.
That costs macro read paths as much and adds it to the 50 ps hold that macro
inputs need. Port registers of one clock lie within 80 ps of each other.

Index path
~~~~~~~~~~

The cycle-1 path runs from the index macro's clock pin to the hit and pointer
registers. The figures rest on the typical-only macro model and are estimates.

.. list-table:: Index path (estimate)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - clk_mc period less setup uncertainty
     - 1,215
   * - capture clock 11 ps before the macro clock, as routed in run R11
     - -11
   * - macro read, derated
     - -240
   * - wire from read pins over 67 um of the macro edge
     - -60
   * - 12-bit compare
     - -80
   * - 2:1 forward mux
     - -30
   * - register setup
     - -25
   * - 5% OCV on the 195 ps of cells and wire
     - -10
   * - slack
     - 759

The index macro's clock pin arrives at 338.6 ps late in run R11, against the
registers' median of 327.5 ps (section Window). The address side of cycle 0
gains those 11 ps and needs 50 ps of setup at the macro. It runs from the FIFO
output register through the hash and the lookup or write mux to address pins
about 100 um away. The path is kept to one cycle by placing the sampler between
the mesh pins and the index read pins.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. The read
return leaves 1,250 - 625 - 35 = 590 ps for the input buffer, wire and setup, so
its 512 registers sit in a band along the south edge and the fan into four banks
and the entry select starts a cycle later. ``mc_pf_ready`` and ``mc_md_ready``
drive only the load enables of their own output registers (44 flops and the
``mc_md_valid`` flop), inside the same 590 ps. Outputs to the controller have 1,250 - 500 - 35 = 715 ps,
the mesh input 909 - 410 - 25 = 474 ps and AHB-Lite 2,500 - 1,375 - 60 = 1,065 ps.

RTL freeze
----------

The RTL was first frozen as of commit dc891be, with the outline below. Three
changes to the replay streams followed, each with its failing run in the
weaknesses table of doc/design_review.rst, and the RTL is frozen again as of
commit a712f04. Coverage of the testbench is then 99.2% of lines and 98.1% of
branches (limits 90%, bench run final3), and it is checked on every landing.
The outline stays as frozen at dc891be. A later RTL change needs a reason from a
report, a review or a failing test, and is listed with that reason in the
weaknesses table.

Floorplan
---------

The outline is frozen with the RTL. It follows from the starting utilization of
53% and an aspect ratio of 1.6, with the cell area of the synthesized netlist
(STREAMS = 8) as it enters placement. Plain flops are counted at the size of
their scan twins, and taps at one per 25 um of each row plus two end caps.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - standard cells with scan flops
     - 10,262 um²
   * - macros
     - 9,661 um²
   * - taps
     - 347 um²
   * - core area, 20,270 / 0.53
     - 38,245 um²
   * - core, W x 1.6 W
     - 154.60 x 247.32 um
   * - die, with a 2.16 um margin on each side
     - 158.92 x 251.64 um

Width and height are rounded down to whole sites (0.054 um) and rows
(0.27 um), which gives 2,863 sites by 916 rows. The floorplan stage takes these
two counts as numbers and no longer derives them from the netlist, so the
outline stays fixed while the netlist changes. The starting utilization
measured by the floorplan check is 52.5%.

The fakeram macros have all their pins on M4 along the long west edge, so they
are placed in R0, MX, MY or R180 and never rotated by 90 degrees. The index
macro's 166.6 um therefore sets the long side vertical.

.. list-table:: Placement
   :header-rows: 1
   :widths: 25 75

   * - Object
     - Place
   * - index cache
     - east and north edges in MX, pins facing west, read pins at the north-east
       beside the sampler and address pins beside the bank row
   * - data banks
     - a row above the south port band, two facing pairs (MY, R0) that share one
       pin channel each
   * - tag array, replay buffer
     - middle of the core, next to the replay engine
   * - ingress FIFO, sampler
     - north, between the mesh pins and the index read pins
   * - configuration
     - along the west edge
   * - port registers
     - bands of standard cells along the south and north edges

Macros keep 5 um halos, and channels where no logic belongs are blocked.
Controller pins are ordered by bank pair, and each pair's 512 pins of
``mc_rd_data`` and ``mc_md_wdata`` are spread below the whole pair, about 50 um,
on M3 and M5. The south edge carries 1,126 pins, the north 44 and the west 107.

Power grid
----------

The block is fed from the processor's bump array. Each rail has 15 bumps on a
50 um pitch in three columns and five rows, and the rows of the two rails are
25 um apart in y. A bump's 16 um pad is centred on an M9 strap of its own rail
and covers three straps of that rail. For static IR each bump is modelled as
three source points 6 um apart along each of those straps, 135 points per rail.
scripts/power_sources.py takes them from the grid database and writes them into
the [power] table of signoff/tpf.toml.

Macros draw 3 mW for each 256x128 or 2048x39 macro and 1.5 mW for each smaller
one at full rate, 18 mW in all. Standard-cell power comes from the activity of
the workload run. Static drop is at most 2% of the supply per rail at SS, which
is 12.6 mV at 0.63 V. This is the block's own share, measured from the bump
sources, and the drop in the processor's grid above the bumps is not part of it.

.. list-table:: Straps
   :header-rows: 1
   :widths: 12 34 14 16 24

   * - Layer
     - Region
     - Width (um)
     - Pitch per rail (um)
     - Connects to
   * - M1, M2
     - row boundaries
     - 0.018
     - 0.54
     - each other, M5 by stacked vias
   * - M5
     - standard-cell rows
     - 0.12
     - 5.4
     - M2, M6
   * - M5
     - tag array, replay buffer
     - 0.12
     - 2.16
     - M4 supply bars, M6
   * - M5
     - data banks, index cache
     - 0.12
     - 4.32
     - M4 supply bars, M6
   * - M6
     - whole core
     - 0.288
     - 5.4
     - M5, M7
   * - M7
     - whole core
     - 0.544
     - 5.4
     - M6, M8
   * - M8
     - whole core
     - 1.6
     - 5.4
     - M7, M9
   * - M9
     - whole core
     - 1.44
     - 5.0
     - M8, bumps

M5, M7 and M9 run vertically, and M6 and M8 horizontally. A macro's supply
pins are M4 bars across its whole width, 0.768 um apart on each rail, so an M5
strap lands on every bar at any pitch. The tag array and the replay buffer draw
about twice a bank's current per area (8.5 uA/um² in the replay buffer, 3.4 in
a bank), so their straps are twice as dense. Macro straps start 1.08 um inside
the macro, because the tag array and the replay buffer stand 0.14 um apart and
each one's 1 um grid halo would otherwise remove the other's outer straps. In
the first grid only one VDD strap crossed the replay buffer, and its current
rose through seven M5 to M6 vias, which alone took 10 mV.

M8 and M9 carry only the grid. The deck allows at most 2 um of width on both,
and straps of 1 um or more need 1 um of spacing, so both layers are filled with
narrow straps that cover about 58% of the layer. The M9 pitch divides the bump
pitch, so every pad covers the straps at its centre and 5 um to either side.
M7 is shared with signals, and its straps take 27% of the M7 tracks. The grid
takes 9% of the M5 tracks (12% over macros) and 15% of the M6 tracks. The M6 to
M7 via arrays use a cut pitch of 0.34 by 0.08 um and the M8 to M9 arrays
0.114 um, because the default arrays break the deck's cut spacing.

The budget below splits the 12.6 mV by layer along the worst path from the
bumps, to a standard cell and to the replay buffer, the macro with the highest
current density. Each measured part is the sum of its segments' drops, from the
solver's segment currents and the kit's resistances, on the R3 layout with this
grid in place of its first one (grid trial t4, at R3's 49.6 mW). The solver ties
a macro's supply bars together inside the macro, so its figure there is below
the path's.

.. list-table:: Drop budget and measured drop (mV)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Part
     - Budget, cells
     - Cells, VDD
     - Cells, VSS
     - Budget, macros
     - Replay buffer, VDD
     - Replay buffer, VSS
   * - bumps and M9
     - 1.0
     - 0.06
     - 0.03
     - 1.0
     - 0.43
     - 0.00
   * - M8
     - 1.5
     - 0.64
     - 0.28
     - 1.5
     - 0.76
     - 0.51
   * - M7
     - 1.0
     - 0.11
     - 0.66
     - 1.5
     - 0.00
     - 1.07
   * - M6 and M5 straps
     - 1.0
     - 0.30
     - 0.18
     - 2.5
     - 0.65
     - 2.08
   * - vias
     - 1.5
     - 0.47
     - 0.34
     - 4.5
     - 4.05
     - 3.01
   * - M1 and M2 rails
     - 6.0
     - 4.85
     - 4.32
     -
     -
     -
   * - macro pins (M4)
     -
     -
     -
     - 1.5
     - 1.07
     - 0.63
   * - path
     - 12.5
     - 6.41
     - 5.81
     - 12.5
     - 6.96
     - 7.30
   * - solver
     - 12.6
     - 6.54
     - 6.08
     - 12.6
     - 5.43
     - 6.85

The remaining crowding is one M6 to M7 via array at the replay buffer, which
carries 1.3 mA on VDD and 1.6 mA on VSS.

Clock tree
----------

Each clock enters through its ``tpf_clock_mux``, which is placed beside the
clock pin, so the mux output is the root of the tree in both modes. The clock
cells are SLVT, because every stage counts against the insertion window.

Every register hangs from a leaf driver of at most 20 registers that lie within
20 um of each other. A gated register's leaf driver is its clock gate: the
synthesized gates are cloned by location until each copy meets both limits, and
the copies share the enable. A free-running register's leaf driver is a buffer.
clk_mc has about 1,150 leaf drivers. clk_mesh and clk_fab are small and get
trees from the tree builder down to their leaf drivers.

The clk_mc distribution is built by script. The leaf drivers are split in
halves at the median of the longer side of their spread, seven times over, and
every branch takes the same number of splits, so the two sides of every split
hold equal counts. Each group gets a buffer at the mean position of its leaf
drivers, driven by the buffer of the group that it came from, and each of the 128
last buffers drives about 9 leaf drivers. Six splits (runs C2 to R5) left 18
leaf drivers on each last buffer, whose nets reached clock gates up to 35 um
away, and gave the tree about 23 ps less insertion than the routed window
needs. A trunk buffer beside the clock mux
drives the root buffer at the centre of the leaf drivers over 106 um of M5.

The schedule stage then sizes the tree without moving any cell. Each level, from
the root down, is sized toward the early end (the 10th percentile) of its own
arrivals, which evens out the wire between the group centres. The trunk buffer's
size then sets the common delay, and the leaf drivers are sized last toward the
register target, within a slew of 70 ps at SS. Each macro clock pin gets its own
buffer, fed from the tree net whose arrival gives its planned latency. Clock nets
above the leaf drivers run on M5 and M6 at default width and double spacing.

Insertion window
~~~~~~~~~~~~~~~~

The window is 270 to 350 ps at every clk_mc sink at SS, early and late with the
5% derates. Early arrival in this tree is about 0.85 of late, because the
derates and the early slews both shorten every stage, so late arrivals must lie
between 318 and 350 ps, a window of 32 ps. Up to run R5 the schedule stage
aimed at 323 ps on the placement estimate, and macro clock pins 10 ps earlier.
After detailed routing and extraction the registers' median late arrival came
out at 308 ps, 16 ps below its estimate, and the macro clock pins 32 to 40 ps
below theirs (run R5), so most sinks missed the window on its early side. From
run R6 the stage aims at 350 ps on the estimate for registers and macros alike,
which puts the routed median near the middle of the window, 334 ps.

The budget below gives each level of the distribution its share of the spread,
as the 5th to 95th percentile of its stage delay at SS late with the derates.
The measured column is try D5 of run C2, the structure that the flow builds, on
the placement estimate.

.. list-table:: Skew budget of clk_mc
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - Level
     - Delay (ps)
     - Budget (ps)
     - Measured (ps)
     - Cause
   * - port, mux and trunk
     - 80
     - 0
     - 0
     - common to every sink
   * - root and levels 1 to 3
     - 109
     - 6
     - 6
     - wire between group centres
   * - levels 4 to 6
     - 64
     - 6
     - 9
     - wire between group centres
   * - last buffer to leaf driver
     - 35
     - 6
     - 8
     - 18 loads at unequal distance
   * - leaf driver and leaf net
     - 35
     - 6
     - 11
     - register count under each driver
   * - routing
     - 10
     - 2
     - 2
     - detours and vias
   * - late arrival, 1st to 99th percentile
     - 324
     - 26
     - 33
     - against a window of 32

The levels and the measured column are those of six halvings (try D5); the
seven halvings that the flow builds from run R6 have not been measured level
by level. After routing, R6's late arrivals spread from 319 to 370 ps at SS
(scripts/check_clocks.tcl), 51 ps against the window's 32.

The measured spread misses the budget at the three lowest levels, where sizing
alone cannot make up for a leaf driver that lies far from its last buffer or
drives only a few registers, so the window is not met at every sink on the
placement estimate.

From run R7 the ECO stage trims the routed tree on its own extraction
(flow/eco.tcl). A trim adds no net. Each leaf driver may take up to four
sizes less and its LVT twin; the buffer above the leaf drivers may take its
LVT twin, or from run R8 the next size up, and the buffers two to four levels
above them their LVT twins, which have the same pin shapes and so keep their
wires. The choice, made at SS with the derates in a session of its own,
leaves the fewest sinks outside 270 to 350 ps with at most 3 ps of margin kept
to either edge where it can, and keeps clock pin slew at SS within 60 ps or
what it was. Smaller sizes and LVT twins delay a sink and bring early sinks
into the window; the larger buffer above a group speeds up a late group, such
as the 7 sinks that R7 left 0.6 ps late under a clock gate already at the
largest SLVT size.

The ECO stage runs in two passes (flow/eco.tcl). The first trims the tree,
repairs shift hold and then setup by sizing in rounds timed on the
extraction of the routed database, and routes what it changed. The second
extracts that route and repairs shift hold against port budgets taken from
the register nearest the mean scan_clk arrival at both corners, chosen again
on that extraction. Each budget is tightened by 10 ps and by how much later
(inputs) or earlier (outputs) that register is clocked at either corner than
the register that a session of that corner alone chooses, since each reader
measures the mean arrival for itself. It then sizes again until +5 ps of
setup where it is missed, and routes what it changed.

A clock ECO stage follows (flow/eco_clock.tcl). The tree stage halves every
leaf group wider than 20 um, but keeps a group of two registers whole, and
run R14 left 44 such leaf drivers whose two registers lay 20 to 115 um apart.
The widest gave clock pin slew of 69.7 ps at TT, against the limit of 60. The
stage's first pass splits each of them whose clock pin slew exceeds 70 ps at
SS into copies of the driver, one for each group of registers within 20 um,
placed at the group's centre, and routes the changed nets. A copy of a clock
gate shares the gate's clock, enable and test enable. It splits no other,
since a trial that split all 44 lengthened the tree nets above them and put
73 sinks outside the insertion window. The second pass extracts that route.
Each copy and each leaf driver with a clk_mc sink outside 270 to 350 ps or
within 1 ps of its edges may then take another size, within two steps, in
either threshold voltage, and so may the buffers one to three levels above a
leaf driver that still has a sink outside. The choice, made at SS with the
derates, leaves the fewest sinks outside the window and over 70 ps of clock
pin slew. A buffer above may become smaller, which delays a group that the
trim left early under a buffer that already was LVT. A clk_mc sink still
outside the window moves to the nearest leaf driver of its kind within 30 um
(another leaf buffer, or another copy of its clock gate) whose sinks all lie
within 275 to 340 ps. The pass then repairs hold with a margin of 5 ps where
it is missed and routes what it changed. The threshold of 70 ps at SS
selects only the wide drivers: on R14's sign-off extraction the five clock
pins over 60 ps at TT read 75.8 to 91.9 ps at SS, while no pin under a
narrow driver exceeded 58.6 ps at TT, though some read up to 74.7 ps at SS.

doc/skew_schedule.rst lists every sink with a deliberate offset and the macro
clock pins with their planned and measured latency, and summarizes the
balancing by level.
