Design review
=============

The plan was reviewed against the requirements before design work began. Each
row gives a case that failed in the plan, its severity, the fix that the
specification now carries, and the testbench run, script or signoff check that
covers it. Rows S1 to S4 come from a second reading of the plan.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a miss every cycle, every cycle holds a lookup on the single-port
       index macro, so updates are never written and the index never learns.
     - serious
     - Confirmed misses skip the lookup and free the port. When the update queue
       is full, an update displaces at most one lookup in 2^k, and the
       displacement is counted.
     - ``+test=workload`` from a cold index, ``+test=index_swap`` with
       unpredictable misses (update rate, lookups_displaced)
   * - R2
     - Lookups take the metadata cache port every cycle, fills wait while
       holding their read tags, and all sixteen tags leak. Later misses on one
       line each read it again.
     - serious
     - One arbiter (fill, packer write, write-back read, chain read, lookup),
       lost lookups dropped and counted, and a miss table that joins reads of a
       line in flight.
     - ``+test=md_miss``, with checks that every return is written or used and
       no line is read twice while in flight
   * - R3
     - Every trigger hit in a repeating sequence starts a stream over history
       that a live stream already covers, so addresses are prefetched twice.
     - serious
     - Streams hold an expected address, a confirmed miss starts nothing, and an
       allocation inside a live stream's range starts no stream.
     - ``+test=replay``, ``+test=streams``, no address prefetched twice in one
       pass
   * - R4
     - A FIFO reset on one side moves a Gray pointer by several bits, so the
       other side pops stale entries, or the mesh side takes misses while the
       reader is in reset.
     - serious
     - Both FIFO sides reset from either pin and restart only when both are
       released. The reset lengths cover the clear.
     - ``+test=resets``, each reset alone at every phase
   * - R5
     - A clk_fab reset alone flips the request toggle, and clk_mc takes the reset
       value of the held data, possibly torn, as a new configuration.
     - serious
     - Toggles reset from either pin on both sides, and a reset of one domain
       alone causes no transfer.
     - ``+test=resets``, ``+test=registers``
   * - R6
     - After a clk_mc reset alone, a return of a read issued before it arrives on
       a reused tag and is merged into a bucket and written to DRAM.
     - serious
     - No read and every return dropped for 1,024 cycles after the release. The
       controller's read latency is bounded below that.
     - ``+test=resets``, returns across a clk_mc reset
   * - R7
     - A second trigger hit one cycle after an allocation finds the replay buffer
       write port busy, and its line is already gone from the pipeline.
     - serious
     - Two line registers feed one queue writer, and an allocation that finds
       both busy is dropped and counted.
     - ``+test=replay``, back-to-back trigger hits
   * - R8
     - At k = 3 evictions alone take the whole metadata budget, and one merge
       buffer limits evictions to one per round trip.
     - serious
     - k defaults to 5, the budget table shows 250 commands per 1,000 cycles,
       and there are two merge buffers.
     - ``+test=workload`` (metadata_gap_min_cycles, drop counters),
       ``+test=index_swap``
   * - R9
     - A Gray pointer bound of one clk_mesh period lets a later bit arrive before
       an earlier one, so clk_mc can see a code never written.
     - minor
     - Gray bits bounded at half the source period, other crossings at the
       smaller period.
     - signoff timing and crossings in func
   * - R10
     - Macro clock pins at 280 ps nominal fall to 266 ps with the early derate,
       below the window.
     - serious
     - Derated window of 284 to 333 ps, macros near 290 ps and their registers
       at 315 to 330 ps.
     - signoff timing at SS with derates, and an insertion-window script at the
       clock-tree stage, which is not yet written because the flow stops at
       placement
   * - R11
     - Scan ports have no budget, so shift has unconstrained paths and func
       leaves ``scan_out`` unconstrained.
     - serious
     - 4 ns scan budgets in shift and a false path with its reason on
       ``scan_out`` in func.
     - ``scripts/ci_checks.sh`` (flow through placement, which fails on an
       unconstrained endpoint, and signoff early in both modes)
   * - R12
     - The controller pins of one bank pair do not fit below a 16 um pin channel
       with room for straps and the clock trunk.
     - minor
     - Pins ordered by bank pair and spread below the whole pair on M3 and M5.
     - ``scripts/check_floorplan.py`` (pin sides and layers)
   * - R13
     - With the index macro in R0, its read pins face bank 3 across 4 um and
       leave no room for the one-cycle compare and forward.
     - serious
     - Index macro in MX on the east and north edges, read pins beside the
       sampler.
     - ``scripts/check_floorplan.py`` (index macro in MX at the north-east
       corner), signoff timing of the lookup path
   * - S1
     - An asynchronously asserted reset reaches synchronously reset port
       registers in different cycles, so one port can accept a transfer that the
       logic behind it loses.
     - serious
     - Assertion and release both pass ``tpf_reset_sync``. The FIFO stops its
       ports first and clears pointers eight cycles later, and the minimum reset
       lengths are longer to match.
     - ``+test=resets``
   * - S2
     - A clk_mc reset alone loses a configuration transfer in flight and returns
       clk_mc's copy to reset values, so clk_mc runs with settings other than
       those software reads.
     - serious
     - After either reset the whole configuration is sent again, and recording,
       replay and metadata commands wait for cfg_loaded.
     - ``+test=resets``, ``+test=registers``
   * - S3
     - Two packer buffers lose history after a write waits 12 cycles, and they
       leave no room to batch writes by row.
     - serious
     - Full lines stay dirty in the metadata cache until written, with a write
       queue of sixteen in row batches, and writes rise above reads at twelve.
     - ``+test=yield`` (lines_lost zero for a 100-cycle yield),
       ``+test=workload``
   * - S4
     - After a clk_mc reset, SRAM valid bits survive, chain reads have no trigger
       check, and DRAM returns old lines, so streams run from the new history
       into the old.
     - serious
     - Clear sweep of the index cache and tag array after the reset, with lookups
       missing meanwhile. Chains end at the packer's open line and on a
       generation mismatch.
     - ``+test=resets``, ``+test=wrap``

Weaknesses found while building
-------------------------------

These limits of the design as built are accepted and stated in the
specification. Rows that led to an RTL change give the failing run, and the
last rows give the mutants that the bench leaves alive and why.

.. list-table:: Weaknesses
   :header-rows: 1
   :widths: 30 36 34

   * - Weakness
     - Handling
     - Covered by
   * - Two line registers limit coverage when several streams run interleaved.
       About one entry per stream per line end is skipped, and about 91% of
       the successors are prefetched with two streams.
     - Accepted. A stream with nothing outstanding skips an entry equal to the
       current miss, and tests do not expect every successor.
     - ``+test=streams``
   * - A write reads its line from the cache before it is presented, so writes
       are spaced at least five cycles and reads four.
     - The budget counts five cycles per write. At full rate with every chain
       read missing, index traffic is dropped first.
     - ``+test=workload`` (metadata_gap_min_cycles, index_commands_dropped)
   * - Simulation has not shown that the eight-cycle delay before a crossing
       clears is needed.
     - Kept. Its margin rests on the derivation in :doc:`integration`, section
       Resets.
     - ``+test=resets`` at the minimum lengths and at every phase
   * - Catch-up assumes that an allocation arrives exactly four cycles after its
       trigger left the FIFO.
     - A register added to the lookup pipeline must move the four-miss window
       with it.
     - ``+test=replay``
   * - Six sequences replayed interleaved, at one miss every one to three
       cycles and with every miss sampled, prefetch some addresses twice. A
       stream that waits at a line end is overtaken, a trigger on the next line
       starts a second stream there, and the waiting stream then loads the same
       line. Before the fixes in this and the next two rows,
       ``+test=interleaved`` issued 24 addresses twice: 8 at a gap of one cycle
       within 41 to 44 misses, 2 at two cycles within 23 to 24 and 14 at three
       cycles within 2 to 3.
     - Fixed. A chained line ends its stream's chain, and is not loaded, when
       another live stream's expected or issue position is on that line.
     - ``+test=interleaved``
   * - A chained line that arrives late is compared with the misses of the last
       four cycles only, so its stream issues entries that have passed, is
       never confirmed and is freed after two idle windows. A later trigger in
       its old range then issues those entries again (``+test=interleaved
       +seed=11``, gap 3, three addresses within 8 to 9 misses, with the fix
       above).
     - Fixed. A chained line and an allocation refused because it lies in a
       stream's range both count as activity of that stream, so it stays live
       while misses pass through its range and its entries are not issued
       again. Such a stream holds its slot for up to two windows more, and it
       still issues nothing new.
     - ``+test=interleaved``
   * - A chained line is claimed by its stream only when its first entry is
       issued, and an allocation and a chained line of the same line can
       commit in one cycle. Either way two streams issue one line
       (``+test=interleaved +seed=62``, gap 3, three addresses within 6 to 8
       misses, with both fixes above).
     - Fixed. An allocation on a line that a chained line register holds does
       not start, and a chained line ends its chain when the other register
       holds its line for another stream or the allocation committed in that
       cycle starts on it. With all three fixes seeds 1 to 72 of
       ``+test=interleaved`` pass, each pass prefetching at least 96 of its 264
       checked positions. ``+test=streams`` passes at the bench's seed but
       fails at most others, before the fixes (44 of seeds 13 to 72) and after
       them (36). Addresses issued twice occur in 1 of those seeds instead of
       23, and a sequence beyond the eighth that no stream follows in 28
       instead of 19.
     - ``+test=interleaved``, ``+test=streams``
   * - A read of history line n of the last pass, presented before the packer
       completes line n of the new pass, refuses that line's push for as long
       as ``mc_md_ready`` stays low, because the write would otherwise wait in
       the block while its read is presented. When the next line fills, it is
       lost.
     - Accepted. The read cannot be withdrawn, so the loss is the outcome
       that keeps the metadata port rules, and :doc:`interface`, section
       Recording and replay, lists it among the causes of a lost line. In
       ``+test=yield`` a read held at the port for 40 misses loses exactly one
       line, and the line after it has break set. A read whose return is
       withheld for 900 cycles while its line is completed loses no line,
       since the push only marks the outstanding read "no fill".
     - ``+test=yield``
   * - In shift the clk_mesh tree carried scan_clk about 300 ps before its
       mean arrival, which lies on the clk_mc tree. The hold budget of
       ``mesh_miss_ready``, counted from that mean, asked for about 300 ps of
       delay on a path whose functional budget leaves 410 ps of the 909 ps
       period; in run R6 the hold buffers put there broke functional setup,
       and R7's way out, a strobe against the scan_clk pin, moved a port
       budget of the specification.
     - From run R8 a chain of buffers on the scan input of the clk_mesh mux,
       which no functional path passes, clocks the clk_mesh registers within
       20 ps before the mean in shift (flow/scan_balance.tcl). Their inputs
       then need shift hold buffers as the clk_mc inputs do; one missed by
       3.2 ps at SS in R8.
     - sign-off run of R8: output hold in shift met; hold/shift/SS open at
       mesh_miss_addr[31]
   * - Mutant 2 survives: bit 21 of the AHB copy of counter 14
       (returns_dropped) stuck at 0.
     - No check can reach it. The bit first rises after 2^21 dropped returns,
       about 2.1 million, far beyond the bench's time budget.
     - none
   * - Mutant 3 survives: the reset value of the scheduler's spacing counter
       with bit 1 inverted.
     - It changes no output. The counter counts up to 3 and holds there, so
       its reset value is gone three cycles after a reset, while no command is
       presented for 2,048 cycles after it. The proof needs more than the
       check's minute.
     - none
   * - Mutant 13 survives: the clear term of ``halt`` in the clk_mc side of the
       ingress FIFO stuck at 0.
     - No check within the specification can reach it. While ``clear`` is
       high both clk_mc pointers are held at zero, so nothing is popped with
       or without ``halt``. The two differ only if ``clear`` rises after the
       synchronized reset has already ended, which needs a reset shorter than
       eight clk_mc cycles at the synchronizer, well below the specification's
       minimum lengths of ``rst_mesh_n`` and ``rst_mc_n``.
     - none
   * - Mutant 14 survives: the clk_mc reset of ``row_shift_copy`` lost.
     - It changes no output, because every metadata command waits for
       cfg_loaded, which the reset clears and the next configuration transfer
       sets with ``row_shift`` reloaded. The proof finished in an earlier run
       and found it equivalent, and under load it did not finish within its
       minute. In R15's sign-off run the check set it aside as changing only
       reads that no output uses and drew mutant 31 in its place, and in
       R16's it stayed a survivor.
     - none
   * - Mutant 31 survived R15's draw: ``!confirm`` inverted in the next-address
       register of stream 4, so that the stream drops its next address while
       it is not confirmed.
     - The stream issues no position twice and misses none, but from the
       third confirmation on its misses no longer match its expected address
       and it issues each remaining position just before its miss. The bench
       allowed that.
     - ``+test=five_streams``: four streams parked at line ends and a fifth
       that follows a sequence, whose misses must all confirm it, so that
       only the five triggers count as lookups (26 on the mutant at seeds 1
       to 8, 5 on the design)
   * - Mutant 5 survives: bit 4 of the constant 0 inverted in the entry after
       the current one of line register 0, taken when that entry lies beyond
       offset 11.
     - No check within the specification can reach it. The entry after is
       issued only where neither of the line's last two entries is current, so
       the constant reaches the queue writer only in cycles without a push,
       where it shows on ``mc_pf_addr`` while the port is empty and
       ``mc_pf_valid`` is low. The specification gives no value for
       ``mc_pf_addr`` then, and the proof does not end within the check's
       limit.
     - none
   * - Mutant 100 survives: the catch-up compare of a successor with a recent
       miss stuck at 1, so that every successor counts as seen and a new
       stream starts after the fourth.
     - Open. The first successors of a trigger are then never issued, and the
       bench's coverage checks allow about one skipped entry per line end, so
       they pass it. A check that the first successor of a trigger at a low
       miss rate is prefetched would catch it, and the bench has none yet.
     - none
   * - Mutant 109 survived: the queue-count term of stream 7's next-address
       push stuck at 1.
     - A push while rows are queued also lands in the next-address register.
       When the stream is confirmed again in the next cycle it expects that
       address, a queued row is lost, and the later misses go unconfirmed
       while about half of the followed addresses are never prefetched. It
       shows only when confirmations come in consecutive cycles, which no
       earlier test made for stream 7.
     - ``+test=eight_streams``: seven streams parked at line ends and an
       eighth that follows a sequence in bursts of four back-to-back misses,
       whose misses must all confirm it and be prefetched (on the mutant 19
       of 35 addresses are not prefetched and 36 lookups are counted for 8
       triggers, at seeds 1 to 8)
   * - Mutant 105 survives: ``allocation_accept`` stuck at 1 in the victim term
       of ``chain_commit``, so a chained line is refused whenever its stream is
       the one an allocation would take.
     - Open. An arriving stream is taken only when all eight streams are live
       and it is the least recently used. Its line is then asked for again and
       arrives later, which costs entries at a line end that the tests allow
       to be skipped. A check needs all eight streams live and a line register
       free when the chained line of the least recently used one arrives, and
       the bench has none yet. With the ECO patches the regression failed it
       at ``+test=streams`` seeds 11 and 18, which passed without it, and
       passed it at seed 24, which failed without it. Both differences come from the
       check that every interleaved sequence is followed, which asks for more
       than the specification states (row below), so neither is a check of
       the rule that the mutant breaks (:doc:`plan`, section Replay engine:
       a chained line whose stream is not replaced is committed on arrival).
       No directed run of the bench reaches that case.
     - ``make regress`` (seeds 11 and 18, through the sequence check)
   * - Release 1.1 regression, cause 1: ``+test=streams`` seed 63 issues an
       address twice (model: prefetch issued twice within 10 misses). A
       stream that fell behind at a line end is kept live by allocations
       refused in its range, but those did not renew its recency, so it was
       replaced as least recently used while misses still passed through its
       range, and the next trigger there issued its entries again. This
       breaks :doc:`interface`, section Recording and replay (no address is
       prefetched twice by streams that follow the same history).
     - Fixed in the design. A refused allocation renews the
       lowest-numbered stream whose range holds it, as an allocation does, in
       the next cycle from four new registers (the stream's number and a
       valid bit). A confirmation of the renewed stream in that cycle adds no
       second touch. :doc:`interface`, table Requests that meet, and
       :doc:`plan`, section Replay engine, now state it.
     - ``+test=streams +seed=63`` (extra bench run of signoff/tpf.toml)
   * - Release 1.1 regression, cause 2: ``+test=slots`` seeds 33, 35, 40 and
       55 and ``+test=streams`` seeds 6, 41, 49, 68 and 71 (a stream started
       inside the range of a live stream, or no stream started where one
       ended). The sequence was learnt in random bursts, the fifth miss of a
       burst found the update queue full and its sample was dropped, and its
       trigger later started no stream. :doc:`plan`, section Index cache,
       allows the drop, so no rule is broken.
     - Fixed in the bench. The sequence is learnt at one miss every
       two to four cycles, and samples_dropped must not move while it is
       learnt.
     - ``+test=slots +seed=35`` (directed run)
   * - Release 1.1 regression, cause 3: ``+test=yield`` seeds 2, 13, 14, 32,
       39, 62 and 70 (a read on a tag while a lower tag is free). The
       scheduler takes the lowest free tag when it chooses a read and keeps
       it while a yield holds the read back, as :doc:`interface`, Metadata
       port rules, row read tag, states. The controller model judged the tag
       at presentation.
     - Fixed in the bench. The controller judges the tag at the
       first edge at which the read could have been presented. The row read
       tag now states that a read held by a yield keeps its tag.
     - ``+test=yield +seed=2`` (directed run)
   * - Release 1.1 regression, cause 4: ``+test=yield`` seeds 24, 25, 33, 35,
       46 and 72 (no read of history line 5 after its trigger). The trigger's
       sample found the update queue full in random gaps and was dropped, as
       :doc:`plan`, section Index cache, allows, so the trigger later missed
       the index. No rule is broken.
     - Fixed in the bench. The history around the triggers is
       recorded at one miss every three cycles.
     - ``+test=yield +seed=24`` (directed run)
   * - Release 1.1 regression, cause 5: ``+test=streams`` fails at 35 of
       seeds 1 to 72 on release 1.1 (34 on release 1.0) with "no stream
       followed sequence K". Every allocation of that sequence is dropped for
       want of a line register, which :doc:`plan`, section Replay engine,
       step 4, states. Streams that wait for confirmations keep both
       registers, a freed register goes to the first allocation decided after
       it, and with 8 or 12 sequences interleaved at full rate the same
       sequences always win it. The check asks that every sequence win a
       register at least once, which the specification does not state.
     - Accepted and listed as a miss in signoff/pending. The check stays as it
       is, and :doc:`interface`, table Requests that meet, now states that a
       sequence can start no stream. Three design changes that kept within
       the specification (a queue writer open to candidates without a
       register, and two limits on chained lines while starved) each moved
       the failures to other sequences and seeds and raised their number.
     - ``make regress`` (listed miss)
   * - At one miss per clk_mc cycle a stream with nothing outstanding skipped
       the entry equal to each miss and issued nothing in that cycle, so it
       never got ahead of the misses, and the confirmation removed the lookup
       that could have started another stream (``+test=catch_up``: 0
       prefetches for 12,000 misses at sample_shift 5 and 0). This broke the
       requirement of one prefetch out per cycle.
     - Fixed in the design. A skipping line register issues the entry after
       the skipped one in the same cycle. On the last two entries of a line
       and in a cycle in which an allocation is committed the skip still
       issues nothing, which costs up to two prefetches per line end at full
       rate.
     - ``+test=catch_up`` (at least 90% of misses prefetched in each measured
       window)
   * - A stream allocated behind a live stream on the same line ran on into
       that stream's positions, and an allocated line register ran on into a
       stream allocated ahead of it, so addresses were prefetched twice 1 to
       15 cycles apart with no miss between (``+test=one_issue``: 10 to 31
       repeats a run).
     - Fixed in the design. Every stream keeps its first issued position, and
       the range that no other stream may start in runs from there to its
       issue position. A new stream behind a live stream on its line ends
       before that stream's first issued position, a register behind a new
       stream's start is cut off there, and a chain ends before a line that
       holds a live stream's first issued, expected or issue position. With
       the range from the expected position alone, ``+test=streams +seed=65``
       still issued an address twice within 98 misses. The test's repeat
       monitor ignores repeats 64 or more cycles apart and counts a miss taken
       up to 8 cycles before the first prefetch as between the two, so a
       repeat inside either allowance is not seen by it; the model's repeat
       window in ``+test=streams`` and ``+test=interleaved`` covers longer
       gaps.
     - ``+test=one_issue``, ``+test=streams +seed=65``
   * - After ``rst_fab_n`` alone, queued history lines and bucket operations
       took their addresses from the reset values of HIST_BASE and INDEX_BASE,
       or from a base written in two halves, and wrote outside the configured
       regions (``+test=fab_reset_queue``).
     - Fixed in the design. clk_mc takes the bases and the size only while its
       enables are clear and STATUS.md_idle is set. A base written while work
       waits takes effect only at a later transfer, and until then the
       register reads back a value that is not in force. The branch of the
       test in which the work has drained before the base is written was not
       taken at any of seeds 1 to 72.
     - ``+test=fab_reset_queue``
   * - A legal change of HIST_SIZE or HIST_BASE kept the packer's open line,
       generation and wrapped state, the index cache entries and the metadata
       cache tags, so lines were written beyond the new region and lines that
       the block never wrote were read and prefetched (``+test=region_change``).
     - Fixed in the design. A new history region restarts the packer, the index
       sweep, the sample count and the tag clear, and an allocation read of a
       line at or beyond HIST_SIZE is refused, since an index entry swapped in
       from an older DRAM table can name one. A chain follows only headers of
       lines written since the restart, whose next line lies inside the
       region, so no compare of the next line with HIST_SIZE is made. A new
       INDEX_BASE alone restarts nothing. A configuration that sets the
       enables together with a new region applies both at one edge, and a
       lookup in that cycle is dropped; no test covers that case.
     - ``+test=region_change``
   * - Twelve or more read returns in consecutive cycles kept a full line off
       the metadata cache port, because a fill always took the port, and the
       open line then filled and was lost while the write queue had room
       (``+test=return_burst``: 30 to 66 lines lost a run).
     - Fixed in the design. A packer write that a fill kept off the port goes
       first in the next cycle, and that cycle's fill is not written into the
       cache. In the test at most 14 lines wait for the write queue against
       its 16, so a heavier read load can still lose a line by the stated
       cause of a full queue.
     - ``+test=return_burst``
   * - lookups counted the index read of every sampled miss, confirmed ones
       included (48 where 25 were expected in ``+test=lookup_count``).
     - Fixed in the design. Only unconfirmed reads while lookups are on count.
     - ``+test=lookup_count``
   * - ``+test=streams`` seeds 35 and 39 fail the two-interleaved pass: 7 of
       44 addresses of sequence 1 are never prefetched where the check allows
       5 (about one per line end). A chain now ends before a line that holds
       another live stream's first issued position, so the entries of that
       line before the position are given up. Without that rule the chain
       issued the other stream's positions again (seed 65).
     - Accepted and listed as a miss (``regress`` in signoff/pending). The
       check stays as it is. Loading such a line with its end cut at the
       other stream's first issued position would keep those entries, but it
       puts a compare on the chained line's commit, which is the design's
       worst setup path, and it has not been built.
     - ``make regress`` (listed miss)
