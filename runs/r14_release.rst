Release 1.1 layout, runs P0, P1, R13 and R14
============================================

Release 1.1 is laid out from its repaired RTL by the release flow, unchanged
since release 1.0, at the default of 10 threads unless a run names another
count. P0 and P1 are placements of intermediate RTL. R13 was the first full
build and was stopped in its detailed route when the duplicate rule changed
the RTL again. R14 is the release build.

Placements of intermediate RTL
------------------------------

P0 placed release 1.0's RTL with the renewal of a refused allocation
(afbf682, 8 threads), and P1 added the catch-up, the first form of the
single-issue rule and the port rule for bursts of returns (273924a, 8
threads). R13 built 8943390, which also holds the region and lookups repairs.
Each was judged on the placement estimate, before the clock tree.

.. list-table:: Placement estimates at SS, clk_mc
   :header-rows: 1
   :widths: 10 20 14 14 42

   * - Run
     - Commit
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - P0
     - afbf682
     - -10.2
     - -0.04
     - into ``u_replay/candidate_first_addr``
   * - P1
     - 273924a
     - -46.3
     - -1.51
     - ``u_scheduler/bucket_return_buffer`` to ``u_backing/buffer_swap``,
       logic that the repairs do not touch
   * - R13
     - 8943390
     - -103.1
     - -5.09
     - ``u_cache/alloc_valid`` through the catch-up compare into
       ``u_replay/candidate_second_addr``, with a 44-load net on one BUFx2

The worst paths of P1 and R13 lie in logic that release 1.0 already had,
and placement leaves them poorly buffered. In R13 the repair stage after the
clock tree took the estimate to +46.0 ps setup and +3.3 ps hold, and global
route to 0 overflow on every layer and +8.9 ps setup, +5.0 ps hold with the
correlated wire estimates (its groute log):

.. code-block:: text

   Total          4748759       1273568           26.82%             0 /  0 /  0
   worst slack max 8.86
   worst slack min 5.00
   tns max 0.00

R13 was stopped in detailed route once ``+test=streams +seed=65`` showed an
address issued twice by two live streams, whose repair (ffd944e) changes the
replay engine.

R14
---

R14 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ffd944e
at 10 threads, started at 18:47. Its placement estimate read -85.3 ps
(-4.22 ns), the repair after the clock tree +58.5 ps setup and +3.2 ps hold,
and global route 0 overflow with +10.7 ps setup and +5.0 ps hold. Its clone
was moved to d348b57 during detailed route; that commit changes the bench,
the sign-off configuration and documents only, which no stage of the flow
reads. The later stages have not ended at the time of this record.
