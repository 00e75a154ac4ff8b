Interface specification
=======================

The block ``tpf`` has three functional clocks, a mesh link that brings misses in,
a prefetch port and a metadata port to the memory controller, and an AHB-Lite
slave for configuration. This document gives every rule that can be seen at these
ports and registers. History line, bucket and hash formats are those of
:doc:`plan`, sections History line, Index backing and Hash.

Ports
-----

Every port is registered next to its pin. Outputs come straight from flops, and
inputs are captured before any other logic, except that ``mc_pf_ready`` and
``mc_md_ready`` drive only the load enables of their own output registers.
Budgets count from the mean clock arrival at the port registers.

.. list-table:: Ports
   :header-rows: 1
   :widths: 24 8 8 12 28 10

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
   * - ``clk_mc``, ``rst_mc_n``
     - in
     - 1, 1
     - 
     - clock, asynchronous reset
     - south
   * - ``clk_mesh``, ``rst_mesh_n``
     - in
     - 1, 1
     - 
     - clock, asynchronous reset
     - north
   * - ``clk_fab``, ``rst_fab_n``
     - in
     - 1, 1
     - 
     - clock, asynchronous reset
     - west
   * - ``mesh_miss_valid``
     - in
     - 1
     - clk_mesh
     - 410 ps input
     - north
   * - ``mesh_miss_addr``
     - in
     - 40
     - clk_mesh
     - 410 ps input
     - north
   * - ``mesh_miss_ready``
     - out
     - 1
     - clk_mesh
     - 410 ps output
     - north
   * - ``mc_pf_valid``
     - out
     - 1
     - clk_mc
     - 500 ps output
     - south
   * - ``mc_pf_addr``
     - out
     - 40
     - clk_mc
     - 500 ps output
     - south
   * - ``mc_pf_ready``
     - in
     - 1
     - clk_mc
     - 625 ps input
     - south
   * - ``mc_md_valid``
     - out
     - 1
     - clk_mc
     - 500 ps output
     - south
   * - ``mc_md_write``
     - out
     - 1
     - clk_mc
     - 500 ps output
     - south
   * - ``mc_md_tag``
     - out
     - 4
     - clk_mc
     - 500 ps output
     - south
   * - ``mc_md_addr``
     - out
     - 40
     - clk_mc
     - 500 ps output
     - south
   * - ``mc_md_wdata``
     - out
     - 512
     - clk_mc
     - 500 ps output
     - south
   * - ``mc_md_ready``
     - in
     - 1
     - clk_mc
     - 625 ps input
     - south
   * - ``mc_dq_level``
     - in
     - 6
     - clk_mc
     - 625 ps input
     - south
   * - ``mc_rd_valid``
     - in
     - 1
     - clk_mc
     - 625 ps input
     - south
   * - ``mc_rd_tag``
     - in
     - 4
     - clk_mc
     - 625 ps input
     - south
   * - ``mc_rd_data``
     - in
     - 512
     - clk_mc
     - 625 ps input
     - south
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1, 1, 1
     - clk_fab
     - 1,375 ps input
     - west
   * - ``ahb_haddr``
     - in
     - 12
     - clk_fab
     - 1,375 ps input
     - west
   * - ``ahb_htrans``
     - in
     - 2
     - clk_fab
     - 1,375 ps input
     - west
   * - ``ahb_hsize``
     - in
     - 3
     - clk_fab
     - 1,375 ps input
     - west
   * - ``ahb_hwdata``
     - in
     - 32
     - clk_fab
     - 1,375 ps input
     - west
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1, 1
     - clk_fab
     - 1,375 ps output
     - west
   * - ``ahb_hrdata``
     - out
     - 32
     - clk_fab
     - 1,375 ps output
     - west
   * - ``scan_clk``
     - in
     - 1
     - 
     - clock, shift only
     - west
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - 
     - constant in each mode
     - west
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - 4 ns input in shift
     - west
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - 4 ns output in shift, false path in func
     - west

``scan_out`` is tied low in the RTL, and the chains are connected at scan
insertion. It is observed only in shift, which is the reason for its false path
in func. In shift, ``scan_out`` changes after the falling edge of ``scan_clk``,
behind a lockup latch at the end of each chain.

Transfers
---------

All addresses are 40-bit line addresses of 64-byte lines. On a valid and ready
link a transfer takes place at a rising clock edge at which both are high. Once
the block raises a valid, it keeps the valid and its payload unchanged until the
transfer, unless a reset of that port's domain takes effect first.

Mesh link
~~~~~~~~~

``mesh_miss_ready`` is high when the ingress FIFO has a free entry. It is
computed as if every cycle with ready high carried a miss, so with the FIFO one
entry short of full it can fall for a cycle while ``mesh_miss_valid`` is low.
Misses are taken in order, and every miss taken is recorded and looked up in
that order, unless a FIFO reset discards it (see Resets). The clk_mc side drains
one miss per clk_mc cycle, so the sustained rate is one miss per clk_mc cycle. A
miss taken when the FIFO is empty leaves the FIFO at most five clk_mc edges
later.

Prefetch port
~~~~~~~~~~~~~

``mc_pf_valid`` and ``mc_pf_addr`` carry one prefetch request. Two more wait
behind the output register. While ``mc_pf_ready`` is low the request is held
and the streams keep their queues. Every prefetch is an entry of the history as
recorded (see Recording and replay). When replay_enable is cleared no new
prefetch enters the port, and the up to three already in it are still issued.

Metadata port
~~~~~~~~~~~~~

``mc_md_write`` high is a write of ``mc_md_wdata`` to the line at ``mc_md_addr``,
with ``mc_md_tag`` zero. ``mc_md_write`` low is a read of that line with tag
``mc_md_tag``, and ``mc_md_wdata`` keeps its last value. History line n is at
``HIST_BASE + n`` and the bucket of set s at ``INDEX_BASE + s``, modulo 2^40.
Every command obeys the following rules.

.. list-table:: Metadata port rules
   :header-rows: 1
   :widths: 22 78

   * - Subject
     - Rule
   * - spacing
     - The edges of two successive transfers are at least four clk_mc cycles
       apart, and at least five when the second is a history write, which
       first reads its line from the metadata cache.
   * - yield
     - A command is presented at an edge (``mc_md_valid`` falls after every
       transfer) only if the value of ``mc_dq_level`` sampled at the edge
       before was at most ``dq_threshold``. A command already presented is
       not withdrawn when the level rises.
   * - startup
     - No command is presented while STATUS.cfg_loaded is clear, nor in the
       2,048 clk_mc cycles after the release of ``rst_mc_n`` takes effect.
   * - read tag
     - A read uses a tag with no read outstanding, the lowest one free when the
       read was chosen. A return that frees a lower tag after that does not
       change it. A read can be chosen before a yield holds it back, and it
       keeps its tag until it is presented.
   * - history line
     - A read of a history line is never presented while a write of the same
       line waits in the block or is presented. Every full line is written once.
   * - bucket
     - Operations on one bucket follow each other. A bucket write follows the
       read of the same operation, and no other read of that bucket is
       presented until that write is accepted.

Order among commands is otherwise free, except that history writes keep the
order in which their lines filled. The scheduler's preferences (stream
reads, then history writes, then index traffic, writes first while twelve or
more lines wait, and row batching) are a matter of throughput, and a test must
not depend on them beyond the workload figures and the rule that no line is lost
while the write queue has room.

Read return
~~~~~~~~~~~

``mc_rd_valid`` with ``mc_rd_tag`` and ``mc_rd_data`` returns the data of the read
outstanding with that tag. There is no ready, and the block captures the return
pins in every cycle. A return is dropped and counted in returns_dropped when its
tag has no read outstanding, when it comes in the quiet period (the first 1,024
clk_mc cycles after the release of ``rst_mc_n`` takes effect, shown by
STATUS.quiet), or when it is sampled at the same edge as its read's transfer.
What the controller must guarantee is listed in :doc:`integration`, section
Controller.

AHB-Lite
~~~~~~~~

The slave decodes 12 address bits and holds 32-bit registers. A transfer with
``ahb_hsel`` high, ``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` high starts
its data phase in the next cycle.

.. list-table:: AHB-Lite responses
   :header-rows: 1
   :widths: 30 70

   * - Transfer
     - Response
   * - IDLE or BUSY
     - OKAY with no wait state.
   * - read of a register
     - OKAY with no wait state. A read after a write returns the new value.
   * - write of an RW register
     - OKAY. It gets wait states while a configuration transfer is in flight,
       when the write before it completes at the edge that ends its address
       phase, or while a resend is pending, at most six clk_fab cycles. It gets
       none while the crossing is in reset.
   * - offset not in the register map, write to a read-only register,
       ``ahb_hsize`` other than word, or address bits 1:0 not zero
     - Two-cycle ERROR with no wait state before it. Nothing changes.
   * - any, during the clk_fab reset
     - ``ahb_hreadyout`` low and ``ahb_hresp`` OKAY.
   * - any, addressed during the clk_fab reset or at the edge at which its
       release acts (the third clk_fab edge after ``rst_fab_n`` rises, the
       fourth with metastability)
     - Not performed, yet ``ahb_hreadyout`` rises at the release edge and the
       data phase ends OKAY. A write is lost, and a read returns the previous
       ``ahb_hrdata``. The fabric addresses no transfer to the block while
       ``rst_fab_n`` is low or before the fifth clk_fab edge after it rises.

Registers
---------

Reserved bits read as zero and ignore writes. RW registers reset on ``rst_fab_n``
only.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 20 10 16 40

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5450_4601
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0050
     - enables and sampling
   * - 0x008
     - HIST_BASE_LO
     - RW
     - 0
     - history base, line address bits 31:0
   * - 0x00C
     - HIST_BASE_HI
     - RW
     - 0
     - bits 7:0, history base bits 39:32
   * - 0x010
     - HIST_SIZE
     - RW
     - 0x0000_1000
     - bits 21:0, history lines
   * - 0x014
     - INDEX_BASE_LO
     - RW
     - 0
     - index table base, line address bits 31:0
   * - 0x018
     - INDEX_BASE_HI
     - RW
     - 0
     - bits 7:0, index table base bits 39:32
   * - 0x01C
     - CHAIN_DEPTH
     - RW
     - 0x0000_0004
     - bits 3:0, chain links per stream
   * - 0x020
     - SCHED
     - RW
     - 0x0008_0730
     - scheduler settings
   * - 0x024
     - STATUS
     - RO
     - 0
     - block state
   * - 0x040 to 0x080
     - counters
     - RO
     - 0
     - seventeen event counters

.. list-table:: CTRL
   :header-rows: 1
   :widths: 14 22 12 52

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - record_enable
     - 0
     - append misses to the history and sample them
   * - 1
     - replay_enable
     - 0
     - look misses up, start streams and issue prefetches, and when clear free
       every stream
   * - 2
     - index_enable
     - 0
     - use the DRAM index table for evictions and swaps
   * - 6:4
     - sample_shift
     - 5
     - k, one recorded miss in 2^k is sampled

.. list-table:: SCHED
   :header-rows: 1
   :widths: 14 22 12 52

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 5:0
     - dq_threshold
     - 48
     - no new command while ``mc_dq_level`` is above it
   * - 11:8
     - row_shift
     - 7
     - DRAM row of a command is its address shifted right by this
   * - 19:16
     - batch_limit
     - 8
     - most commands taken in a row for a row match, 0 for none

.. list-table:: STATUS
   :header-rows: 1
   :widths: 14 22 64

   * - Bit
     - Field
     - Meaning
   * - 0
     - cfg_loaded
     - clk_mc holds a whole configuration sent since the last reset
   * - 1
     - init_busy
     - the startup sweep runs
   * - 2
     - quiet
     - the quiet period runs (see Read return)
   * - 3
     - md_idle
     - no dirty line in the metadata cache, no full line waiting in the
       packer, no read queued or outstanding, and no command waiting or
       presented

HIST_SIZE values below 2 act as 2 and read back as written. CHAIN_DEPTH 0 acts
as 1. Software changes HIST_BASE, HIST_SIZE and INDEX_BASE only while the three
enables are clear and STATUS.md_idle is set, and before the first use of
index_enable it clears the 2,048 lines of the index table to zero.

clk_mc takes HIST_BASE, HIST_SIZE and INDEX_BASE only from a configuration that
arrives while the three enables are clear there and STATUS.md_idle is set, and
keeps the values in force until then. When clk_mc takes a new HIST_BASE or
HIST_SIZE, the open line is discarded, the history starts again at line 0 with
generation 0, and the index cache, the tags of the metadata cache and the
sample count are cleared as after a reset of clk_mc, with STATUS.init_busy set
meanwhile. A new INDEX_BASE alone keeps the history and both caches.

Counters and STATUS live in clk_mc and reach the registers as one snapshot,
taken in one clk_mc cycle and at most 22 clk_mc cycles old when read. Each event
is registered once before it is counted. Counters are 32 bits, wrap, and reset
on ``rst_mc_n`` only. Counters and STATUS read zero from the start of either
reset of the status crossing (``rst_fab_n`` or ``rst_mc_n``) until the first
snapshot after its release.

.. list-table:: Counters
   :header-rows: 1
   :widths: 12 26 62

   * - Offset
     - Name
     - Counts
   * - 0x040
     - misses
     - misses leaving the FIFO
   * - 0x044
     - lookups
     - index reads of unconfirmed misses while lookups are on (replay_enable
       set), sampled ones included
   * - 0x048
     - index_hits
     - lookups that hit, forward included
   * - 0x04C
     - lookups_displaced
     - misses that lost the index port to an update
   * - 0x050
     - samples_dropped
     - samples that found the update queue full
   * - 0x054
     - md_lookup_hits
     - index hits that hit the metadata cache
   * - 0x058
     - md_lookups_dropped
     - index hits that lost the metadata cache port or came during the tag clear
   * - 0x05C
     - allocations
     - streams started
   * - 0x060
     - allocations_dropped
     - allocations that found no free line register, or came from a return in
       the same cycle as a cache result
   * - 0x064
     - prefetches
     - prefetch transfers
   * - 0x068
     - lines_lost
     - history lines discarded by the packer
   * - 0x06C
     - md_reads
     - read transfers
   * - 0x070
     - md_writes
     - write transfers
   * - 0x074
     - index_commands_dropped
     - bucket fetches not taken and evictions that found the eviction buffer full
   * - 0x078
     - returns_dropped
     - read returns dropped
   * - 0x07C
     - yield_cycles
     - cycles with a command ready and held back by ``mc_dq_level`` alone
   * - 0x080
     - md_misses_dropped
     - metadata misses of lookups whose read the scheduler could not queue,
       whose line was already queued or in flight, or whose line lies at or
       beyond HIST_SIZE

Configuration transfer
----------------------

Every transfer carries the whole set of RW registers from clk_fab to clk_mc,
which applies it at one clk_mc edge. A write loads its register from
``ahb_hwdata`` at the edge that ends its data phase and starts a transfer there.
clk_mc applies it within four clk_mc edges, or five when a synchronizer goes
metastable. clk_mc never sees a mix of two writes' values, but a base or size
written in two halves is seen with one half changed between the two writes,
which is why such changes wait for the enables to be clear.

When either reset of the crossing acts on the clk_mc side, STATUS.cfg_loaded and
the three enables clear there. After the release the configuration side sends
the whole configuration again. Until it has arrived, clk_mc records nothing,
starts no stream, issues no prefetch and presents no metadata command. Writes
made while the crossing is in reset are carried by the resend.

Recording and replay
--------------------

A miss is recorded while record_enable and STATUS.cfg_loaded are set and the
startup sweep is done. Lines are allocated and written as in :doc:`plan`,
section History line. Every full line is written once, with exactly the twelve
misses in the order taken and the header described there, unless it is lost. A
line is lost only when the open line fills while the previous full line still
waits, which happens only when the write queue holds sixteen lines, that line's
cache slot holds a dirty line, or a read of the same line number, presented
before the line was full, still waits for ``mc_md_ready``. Read returns in
consecutive cycles, in any number, hold a full line back by one cycle at most
and never cause a loss. The open line is never written, and clearing
record_enable leaves it open.

The recorded miss whose count among recorded misses is a multiple of 2^k is
sampled and recorded in the index with its own history position. The count
starts from 0 at the first recorded miss after the clk_mc reset or after clk_mc
takes a new history region, and runs modulo 128, so a change of k keeps to the
same misses.

Every prefetch address is the entry that a history line holds at a position
after a trigger. The trigger is a miss whose index entry points to a history
entry equal to that miss, in a line of the pass being recorded, and the stream
continues in order through the entries of that line and the lines that the
chain headers name. A stream never issues beyond the rules of :doc:`plan`,
section Replay engine, so it never loads the open line, a line with another
generation or a line after a break. A line already in a line register is not
checked again when the packer reopens it.

A stream issues each position at most once, and no stream issues a position
that another live stream has issued. No stream starts at a position between a
live stream's first issued position and its issue position, inclusive. A
stream that starts behind a live stream on the same line ends before that
stream's first issued position, and a line register that lies behind the
start of a new stream on its line ends before that start. A stream that is confirmed by a miss in every cycle issues
one address in every cycle, so at one miss per clk_mc cycle a learnt sequence
is prefetched at the miss rate. Coverage is not complete, because
entries can be skipped at a line end (about 91% are prefetched with two
interleaved streams), and a test must not expect every successor.

On index and metadata hits, with a free line register, a free stream slot and
``mc_pf_ready`` high, the first prefetch after a trigger miss is valid at most
13 clk_mc cycles after the miss is taken on the mesh link, when the FIFO was
empty. That is five cycles in the FIFO and at most eight in the lookup pipeline.

Requests that meet
------------------

.. list-table:: Requests that meet on one resource
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - lookup and an update of the same index set, in the same or consecutive
       cycles
     - The lookup sees the newest queued update of the set, then the entry
       written in its cycle 1, then the SRAM data. An update queued by the miss
       one cycle earlier is seen.
   * - two sampled misses on one set
     - Updates are written in the order of the misses. The second replaces the
       first, and the first is its victim only if the tags differ.
   * - sampled miss and a stream confirmation
     - The sampled miss still reads the index for its victim, and the read
       counts as a lookup only if the miss was not confirmed.
   * - swap and update of the same set
     - An update queued in or after the fetch's request cycle, or waiting in
       the queue when the swap is decided, cancels the swap, and the bucket is
       not written.
   * - swap and lookup of the same set
     - The swap waits while the lookup is in cycle 1 or presents its bucket
       request.
   * - bucket request and the next miss's update of the same set
     - The request is cancelled.
   * - two operations on one bucket
     - One at a time. A later eviction of that set waits and holds back the
       evictions behind it, and a later fetch is dropped and counted.
       Operations on different sets are in any order.
   * - eviction and fetch for the last merge buffer
     - The eviction takes it, and the fetch is dropped and counted.
   * - lookup and any other metadata cache access, same cycle
     - The other access takes the port. The lookup is dropped and counted in
       md_lookups_dropped. A stream whose chain read waits for its return makes
       no cache access until the return arrives.
   * - lookup into the open line, or at offset 12 to 15
     - No stream and no read.
   * - packer write and a dirty line in its slot
     - The packer write waits until the line has been read for its DRAM write.
   * - fill and a dirty slot, or a line pushed for writing after its read
     - The fill is not written into the cache. Its data still serves the
       request, which rejects it by generation where the line has changed.
   * - fill and a packer write that a fill kept off the port in the cycle
       before
     - The packer write takes the port. The fill is not written into the
       cache, and its data still serves the request.
   * - chain read and fill or packer write on one slot
     - The fill or packer write goes first, and the chain read sees its result.
   * - allocation read and chain read, same cycle
     - The allocation read is queued, and the chain read retries.
   * - two reads of one line
     - The second is not sent. A chain read retries, and an allocation read is
       dropped and counted in md_misses_dropped.
   * - write and read of one history line
     - The read is not presented while the write waits or is presented. A
       dirty line stays in the cache until its write is accepted.
   * - allocation or chained line from a return, and a cache result, same cycle
     - The cache result is used. The allocation is dropped and counted in
       allocations_dropped, and the chained line is asked for again.
   * - one miss equal to the expected address of several streams
     - Only the lowest-numbered stream is confirmed.
   * - allocation at a position inside a live stream's range
     - No stream starts. The range runs from the first issued to the issue
       position, inclusive and with wrap.
   * - allocation with every stream live
     - The stream least recently confirmed, allocated or holding a refused
       allocation in its range is replaced. Of several streams whose ranges
       hold a refused allocation, the lowest-numbered one counts. That
       renewal takes effect in the cycle after the refusal. An allocation
       accepted in that cycle takes its place and the renewal is dropped, and
       a confirmation of the same stream renews it anyway. A stream
       whose chain has ended and whose issued addresses are all confirmed is no
       longer live, so an allocation then takes its slot and replaces no stream.
   * - allocation behind a live stream on the same line
     - The new stream ends before the live stream's first issued position. Its
       line register stays free when nothing lies between the start and that
       position.
   * - allocation ahead of a line register of another stream on the same line
     - That register ends before the new stream's start, and is freed at once
       when the start is its next entry.
   * - skip in the cycle in which an allocation is committed, or on the last
       two entries of a line
     - The skipped entry issues nothing in that cycle.
   * - allocations and a freed line register
     - The first allocation decided after a line register frees takes it, and
       the others are dropped and counted in allocations_dropped. When more
       sequences than line registers are replayed interleaved at full rate, a
       sequence can therefore start no stream at all.
   * - return and read tag
     - A tag is reused only after its return.
   * - configuration write during traffic
     - Wait states as in AHB-Lite. clk_mc applies whole configurations, each at
       one edge.
   * - prefetch back-pressure
     - The requests hold, streams stop at nine outstanding, and misses and
       confirmations carry on.
   * - metadata yield
     - No new command. Recording carries on, lines wait dirty in the cache, and
       none is lost while the write queue has room.

Resets
------

Each reset pin is asynchronous. Its assertion acts at the third rising edge of
each receiving clock after the pin falls, or the fourth when the synchronizer
goes metastable, and until then the ports behave normally. Its release acts the
same way. No port accepts a transfer while the logic behind it is in reset, and
a reset of one domain alone causes no transfer in another. Each pin must stay
low for at least its minimum length, given in :doc:`integration`, section
Resets.

.. list-table:: Ports in reset
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Behaviour
   * - ``mesh_miss_ready``
     - Falls at the third clk_mesh edge after ``rst_mesh_n`` or ``rst_mc_n``
       falls (fourth with metastability). Rises at the eleventh clk_mesh edge
       after both are high (twelfth with metastability).
   * - mesh link contents
     - Misses taken but not yet out of the FIFO when the clk_mc side stops are
       discarded. They are the last misses taken before the reset, at most
       seventeen (the sixteen entries and the input register). The history has
       a gap there with no break.
   * - ``mc_pf_valid``, ``mc_md_valid``
     - Low from the edge at which the clk_mc reset takes effect, with or without a
       transfer, and ``mc_md_valid`` stays low as Metadata port states.
   * - read return
     - Ignored during reset, and dropped in the quiet period.
   * - AHB-Lite
     - ``ahb_hreadyout`` is low and ``ahb_hresp`` OKAY during the clk_fab
       reset, where AHB-Lite has the slave drive HREADYOUT high. Transfers
       addressed then or at the release edge are not performed (see
       AHB-Lite). Counters and STATUS read zero as in Registers.

.. list-table:: Reset of one domain alone, at the ports
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What is seen
   * - ``rst_mesh_n``
     - Misses in the FIFO are lost. Prefetches, metadata commands and register
       values carry on.
   * - ``rst_mc_n``
     - Streams, queued prefetches, the open and full lines and dirty lines not yet
       written are lost. Counters clear. History restarts at line 0 with
       generation 0. Register values are kept, sent again and in force when
       STATUS.cfg_loaded is set. DRAM contents are kept.
   * - ``rst_fab_n``
     - Registers return to their reset values, which clk_mc takes when they
       arrive, except HIST_BASE, HIST_SIZE and INDEX_BASE, which it takes as
       section Registers states. Until then cfg_loaded and the enables are
       clear in clk_mc. Metadata work queued before the reset is carried out at
       the bases in force when it was queued. Counters keep counting.

Workload figures
----------------

The workload run holds ``mesh_miss_valid`` high, ``mc_pf_ready`` high and
``mc_dq_level`` below ``dq_threshold`` for at least 50,000 clk_mc cycles after
warm-up, and prints these lines, each rounded to the nearest integer. The
misses are one sequence of 1,200 distinct line addresses repeated, with
record_enable, replay_enable and index_enable set and sample_shift 5.

.. list-table:: Workload figures
   :header-rows: 1
   :widths: 44 40 16

   * - Line
     - Meaning
     - Limit
   * - ``FIGURE misses_per_kcycle N``
     - mesh transfers per 1,000 clk_mc cycles
     - at least 1,000
   * - ``FIGURE prefetches_per_kcycle N``
     - prefetch transfers per 1,000 clk_mc cycles
     - at least 1,000
   * - ``FIGURE metadata_gap_min_cycles N``
     - fewest clk_mc cycles between two metadata transfers
     - at least 4
