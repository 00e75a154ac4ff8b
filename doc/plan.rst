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
through the ingress FIFO. The sampler compares it with the address that every
live stream expects next. A miss that a stream expects confirms that stream and
is not looked up. Every other miss is hashed and looked up in the index cache,
and a hit gives a history pointer. The metadata cache reads the history line
that holds the pointer, and the replay engine checks that the entry at the
pointer equals the miss, starts a stream and issues the entries that follow as
prefetch requests on the south edge. In parallel the history packer appends
every miss to the open history line and hands each full line to the metadata
cache, where it stays until the metadata scheduler has written it to DRAM. The
scheduler also reads the history lines that streams need and the index buckets
that the index backing merges. Configuration and status are on AHB-Lite at the
west edge.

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
     - 256 direct-mapped lines, dirty lines, one port arbiter, entry select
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
     - AHB-Lite slave, registers, configuration and status crossings
   * - Clock and reset cells
     - ``tpf_clock_mux``, ``tpf_clock_gate``, ``tpf_reset_sync``, ``tpf_sync``
     - all
     - scan clock mux, ICG, reset synchronizer, two-stage synchronizer

STREAMS is 16 and may be set between 8 and 16 after the first synthesis, to come
nearest 50,000 cells. The replay buffer has room for 16.

Lookup pipeline
---------------

A miss takes six clk_mc cycles from the FIFO output register to the first
prefetch on index and metadata hits. The limit is eight, which leaves two cycles
for registers that placement may call for.

.. list-table:: Lookup pipeline
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - FIFO output register, compare with every stream's expected address, hash to
       set and tag, set match against the update queue, index SRAM address
   * - 1
     - index SRAM data, tag compare, forward of a newer entry for the set, hit and
       26-bit history pointer registered
   * - 2
     - tag array and four data banks addressed with the pointer's line
   * - 3
     - tag compare, open-line check, twelve-way select of the trigger entry and its
       successors, trigger check (entry equals the miss)
   * - 4
     - catch-up compare, duplicate check, stream allocation, first successor to the
       prefetch output register, line loaded into a line register
   * - 5
     - ``mc_pf_valid`` driven from the prefetch output register

In cycle 0 the index port does one of three things. It reads for the miss if the
miss needs a lookup. It writes the head of the swap input or of the update queue
(a swap first) if the miss was confirmed by a stream or no miss arrived. If the
update queue is full and no lookup has been displaced in the last 2^k lookups,
the write takes the port in place of the lookup, and that miss is treated as an
index miss and counted as displaced. The sampled miss is never displaced, so the
displacement moves to the next miss. The miss stream never stalls for the index.

The forward in cycle 1 replaces the SRAM data with the newest entry for the same
set among the update queue and the write of the current cycle. Two misses on one
set in consecutive cycles therefore see each other. The SRAM access, the 12-bit
compare and the 2:1 forward mux are fixed to cycle 1.

Hash
~~~~

The set and tag are formed from the 40-bit line address ``a`` as follows.

.. code-block:: systemverilog

   set = a[10:0] ^ a[21:11] ^ a[32:22] ^ {4'b0, a[39:33]};
   tag = a[23:12] ^ a[35:24] ^ {8'b0, a[39:36]};

Two addresses can share a set and tag. The trigger check of cycle 3 removes such
aliases, because a stream starts only where the history entry equals the miss.

Index cache and update queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The index cache holds one entry per set in the 2048x39 macro: valid (bit 38),
tag (bits 37:26) and history pointer (bits 25:0). The pointer is a 22-bit line
and a 4-bit entry offset. One recorded miss in 2^k is sampled (k is
``sample_shift``, default 5). A sampled miss always gets a lookup, even when a
stream confirms it, because the lookup gives the entry that the update replaces.
It queues an update of its set with its tag and its own history position. When
the update's tag differs from the valid entry that it replaces, that entry is the
victim and goes to the index backing. The update queue has four entries, and a
sample that finds it full is dropped and counted.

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

An eviction reads the bucket, puts the victim in front of the old entries, keeps
the first eight and writes the bucket back. An index miss that was not sampled
asks for a bucket fetch with its set, tag and the set's current entry. If the
returned bucket holds a valid entry with that tag, and no update or swap has been
written to or queued for that set since the request, the entry is swapped into
the index cache and the bucket is written back as the current entry (if valid)
followed by the old entries without the swapped one. Otherwise nothing is
written back. Evictions wait in a four-entry buffer, and each operation holds
one of the two 512-bit merge buffers from its read until its write is accepted.
Only one operation per set is in flight. A fetch that finds both merge buffers
busy or its set busy is dropped and counted, and so is a victim that finds the
eviction buffer full. With ``index_enable`` clear, no index traffic is made and
victims are dropped without a count.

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

The packer allocates lines in order from 0. The line after n is n + 1, or 0 when
n + 1 is at least ``hist_size``, and the generation (modulo 32) increases by one
at each return to line 0. After a reset of clk_mc the packer starts at line 0
with generation 0. The packer holds the open line and one full line that waits
for the metadata cache. If the open line fills while the full line still waits,
the open line is discarded and counted, its number is used again for the next
line, and that line's header has break set.

Metadata cache
--------------

The metadata cache holds 256 history lines, direct mapped by line bits 7:0. Each
line is split into four 128-bit quarters, one per data bank, and the 256x34 tag
array holds its state.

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
     - dirty, the line has not yet been written to DRAM
   * - 20:16
     - generation from the line's header
   * - 33:21
     - zero

Every full line from the packer is written into the cache as valid and dirty. A
dirty line is never replaced, so the packer's write waits while its slot holds a
dirty line. The scheduler reads a dirty line through the cache port when it is
about to issue its write, and the same access clears the dirty bit. A fill from a
read return writes the slot only if the slot is not dirty and does not already
hold that line. The fill's data still goes to whoever asked for the line.

The tag array and the four banks are single-port and are accessed together, one
line per cycle. One arbiter grants the port in this order: a fill, a packer
write, a write-back read for the scheduler, a chain read, a lookup from cycle 2.
A lookup that loses the port is dropped and counted, since the pipeline never
stalls. A fill is never held, because it is registered at the pin and takes the
port in the next cycle.

A lookup whose pointer lies in the packer's open line starts no stream and sends
no read, because the entries after it are not yet recorded. A lookup that misses
the tag array sends an allocation read to the scheduler, and the allocation is
made when the line returns.

Replay engine
-------------

Every stream holds its expected address, which is the oldest address it has
issued and not yet seen, or, when it has none outstanding, the next address it
will issue. The stream also holds the address after that, so that it can be
confirmed in consecutive cycles. Each stream has eight rows of the 128x64
replay buffer (rows 8s to 8s + 7 for stream s). They queue the addresses that it
has issued beyond its expected address, so at most nine are outstanding. A miss
equal to the expected address confirms the stream, the next queued address
becomes the expected one, and the stream may issue one more. A miss equal to an
expected address that was not yet issued is not issued at all.

An allocation starts from a trigger hit of cycle 3 or from the return of an
allocation read, and goes through these steps.

#. The successors in the line after the trigger are compared with the misses
   that left the FIFO in the four cycles after the trigger. The matching run at
   the front is skipped, so that the stream starts level with the misses.
#. If the first remaining position lies between a live stream's expected
   position and its fetch position, inclusive, no stream starts.
#. A free stream is taken, the lowest first. If none is free, the stream with the
   oldest confirmation or allocation is replaced.
#. A line register is loaded with the line. If both are busy, the allocation is
   dropped and counted.
#. The first remaining successor goes straight to the prefetch output register
   and becomes the expected address. The writer moves the rest into the prefetch
   port and the stream's queue at one a cycle.

Two 512-bit line registers feed one queue writer. A stream asks for its next line
when it holds no line register or four or fewer entries remain in its own, it
has no chain read outstanding and a line register is free. The chain read goes to the
metadata cache port, and a miss there goes to the scheduler. When the line
arrives it loads the free line register at offset 0. A result that finds both
line registers busy is discarded and asked for again.

A chain ends, and the stream issues nothing beyond its current line, when one of
these holds.

* The next line is the packer's open line.
* The next line's header has a generation other than the current one, or the
  current one plus one where the chain returns to line 0.
* The next line's header has break set.
* The stream has taken ``chain_depth`` links (0 counts as 1) since it was
  allocated or last confirmed.

A stream whose chain has ended becomes free when its last issued address is
confirmed. Clearing ``replay_enable`` frees every stream. A prefetch already in
the output register stays there until it is accepted.

Metadata scheduler
------------------

The scheduler owns the controller's metadata port. It holds a read queue of eight
(allocation, chain and bucket reads), a write queue of sixteen dirty history
lines, the bucket writes of the index backing, and a miss table of sixteen
entries indexed by read tag. A read for a line already in the miss table is not
sent again. A chain read then retries later and an allocation read is dropped.

It issues at most one command in any four consecutive clk_mc cycles, which is
12.8 GB/s. Stream reads come first, then history writes, then index traffic.
History writes move above stream reads while twelve or more lines wait. A command
to the same DRAM row (command address shifted right by ``row_shift``) as the last
issued one is taken ahead of this order, for at most ``batch_limit`` commands in a
row. No new command is presented while ``mc_dq_level`` is above
``dq_threshold``. A read is issued only with a free tag, the lowest first,
because returns are never back-pressured. After a reset of clk_mc the scheduler
issues no read, and drops every return, for 1,024 clk_mc cycles. The
controller's longest read latency is below that, so no return of a read issued
before the reset is taken for a new one.

Metadata budget
~~~~~~~~~~~~~~~

At one miss and one prefetch per cycle the port carries the following commands
per 1,000 clk_mc cycles, against 250 available.

.. list-table:: Metadata budget
   :header-rows: 1
   :widths: 40 40 20

   * - Traffic
     - Rate
     - Commands
   * - history writes
     - one line per 12 misses
     - 83
   * - chain reads, all missing the cache
     - one line per 12 prefetches
     - 83
   * - evictions at k = 5, each a read and a write
     - 31.25 samples, 2 commands each
     - 63
   * - bucket fetches
     - what remains
     - 21
   * - total
     - one command per 4 cycles
     - 250

Evictions arrive once per 32 cycles. Two merge buffers, each held for a bucket
round trip, keep up while the round trip is at most 64 cycles. Beyond that, or
when the budget is spent, index traffic is dropped and counted.

At one miss per cycle a line fills every 12 cycles. A yield of 100 cycles leaves
at most nine lines waiting, which is below the twelve that raise writes above
reads and well inside the sixteen of the write queue, so no line is lost.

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
     - scheduled early
   * - metadata data 0 to 3
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - one quarter of each line
     - scheduled early
   * - metadata tag
     - ``fakeram7_256x34``
     - 8.93 x 42.00
     - tag entry per line
     - scheduled early
   * - replay buffer
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - stream queues, two-port
     - scheduled early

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

There are eight scan chains: six in clk_mc, one in clk_mesh and one in clk_fab.
No chain crosses a clock domain, so no lockup latch is needed. The six clk_mc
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
synchronized into both of its clocks. A side whose crossing reset asserts stops
its port and its handshake at once and clears its pointers or toggles eight of
its own cycles later, so the other side has stopped before it sees them change.
Its port starts again eight cycles after the release.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_mesh_n``
     - The FIFO is emptied on both sides. Misses that it held are lost and are
       not recorded. Everything in clk_mc carries on.
   * - ``rst_mc_n``
     - All clk_mc state is cleared, including streams, queues, the packer's
       lines and every dirty line not yet written. The FIFO is emptied, the
       configuration crossing restarts and the configuration is sent again. The
       index cache and tag array are swept and the quiet period runs. DRAM keeps
       the history and the index table.
   * - ``rst_fab_n``
     - The registers return to their reset values and the configuration crossing
       restarts. clk_mc stops recording, replay and metadata commands until the
       reset values have arrived. Counters keep counting.

A reset must be held long enough for the slowest clock that it reaches to pass
the assertion synchronizer (three edges), wait the eight cycles before the clear
and make the clear (one edge). That is twelve periods, which the specification
rounds up to sixteen as margin. The eight-cycle wait covers the other side's
assertion, at most three of its periods, which is at most six clk_mc cycles when
the other side is clk_fab.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - Pin
     - Reaches
     - Slowest clock
     - Needed
     - Minimum
   * - ``rst_mesh_n``
     - clk_mesh, FIFO on both sides
     - clk_mc
     - 15 ns
     - 20 ns
   * - ``rst_mc_n``
     - clk_mc, FIFO and configuration crossing on both sides
     - clk_fab
     - 30 ns
     - 40 ns
   * - ``rst_fab_n``
     - clk_fab, configuration crossing on both sides
     - clk_fab
     - 30 ns
     - 40 ns

Startup
~~~~~~~

After ``rst_mc_n`` is released, the sampler clears the index cache and the tag
array with a sweep of one set per cycle, 2,048 cycles for the index and 256 for
the tags, and every lookup is an index miss meanwhile. The configuration side
sends the whole configuration again after either reset, and clk_mc keeps
recording, replay and metadata commands off until it has arrived
(``cfg_loaded``) and the sweep is done. The sweep is needed because SRAM
contents and valid bits survive a reset. Without it, an old index entry could
start a stream in history from before the reset, and chain reads, which have no
trigger check, would follow it. Chains also end at the packer's open line and on a generation
mismatch, so a stream never runs from the new history into the old.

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
between 270 / 0.95 = 284 ps and 350 / 1.05 = 333 ps. Macro clock pins are placed
near 290 ps and their launch and capture registers between 315 and 330 ps. That
lends about 30 ps to macro read paths and takes 25 ps from the 50 ps hold that
macro inputs need. Port registers of one clock lie within 80 ps of each other.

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
   * - capture clock 30 ps after the macro clock
     - +30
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
     - 800

The address side of cycle 0 loses the 30 ps instead and needs 50 ps of setup at
the macro. It runs from the FIFO output register through the hash and the
lookup or write mux to address pins about 100 um away. The path is kept to one
cycle by placing the sampler between the mesh pins and the index read pins.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. The read
return leaves 1,250 - 625 - 35 = 590 ps for the input buffer, wire and setup, so
its 512 registers sit in a band along the south edge and the fan into four banks
and the entry select starts a cycle later. ``mc_pf_ready`` and ``mc_md_ready``
drive only the load enables of their own output registers (41 and 558 flops),
inside the same 590 ps. Outputs to the controller have 1,250 - 500 - 35 = 715 ps,
the mesh input 909 - 410 - 25 = 474 ps and AHB-Lite 2,500 - 1,375 - 60 = 1,065 ps.

Floorplan
---------

The outline follows from the starting utilization of 53% and an aspect ratio of
1.6. Standard cells entering placement, with scan flops and taps, are estimated
at 6,600 um², and the macros take 9,661 um². The core is therefore
16,261 / 0.53 = 30,680 um², and 1.6 W² = 30,680 gives W = 138.5 um and
H = 221.6 um, about 140 x 220 um. The first synthesis confirms the cell area.
The outline is fixed at RTL freeze, and until then its figures are estimates.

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

The grid has M1 rails, M5 and M6 straps within the standard-cell rows and over
the macros' M4 supply pins, and a mesh on M7, M8 and M9. M8 and M9 carry only
the grid, and signals use M1 to M7. For static IR the block is fed from the
processor's bump array on a 50 um pitch per rail, about twelve bumps per rail
over the core, each modelled as source points under its 16 um pad on the M9
straps. Macros draw 3 mW for each 256x128 or 2048x39 macro and 1.5 mW for each
smaller one at full rate, 18 mW in all. Standard-cell power comes from the
activity of the workload run. Static drop is at most 2% of the supply per rail
at SS, which is 12.6 mV at 0.63 V. This is the block's own share, measured from
the bump sources, and the drop in the processor's grid above the bumps is not
part of it.
