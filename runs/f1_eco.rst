F1: first functional ECO of release 1.1
=======================================

F1 is ``make eco1`` of commit 6c84793 (the edit's rounds limit raised from 3
to 8 afterwards, and eco/0001 replaced afterwards by a version that takes the
renewal a cycle later) on R12's final database, which equals release 1.0's. It applied
eco/0001 to 0003, synthesized the patched copy with release 1.0's settings,
compared it with release 1.0's synthesized netlist, edited, placed and routed
the change on the final database and entered the release's ECO stage. There
the timing of the change failed: the new logic misses setup by 357 ps at SS
on the routed edit, and the ECO stage's sizing rounds recover only part of it.
F1 has no sign-off run, and release 1.1 is not signed off.

Comparison
----------

Of 29,994 end points of the patched netlist, 5,364 have another structure than
in the release netlist, because synthesis orders and groups the same logic
differently across the whole flat design. 32 of them give other values in
random simulation, the 4-bit ages of the eight streams, which is what the
patch changes. The other 5,332 give the same values. A second comparison with
a SAT proof of each end point (1 s a call, 5 workers, 29 minutes) proved 3,702
of them equal, left 1,630 undecided, and found no further end point that
differs. ``make eco1`` takes the undecided end points as unchanged and leaves
the proof to sign-off's equivalence check.

::

   netlist_diff: 0 end points proved equal by SAT, 605 SAT calls, 5332 end points undecided after 1 s and taken as unchanged
   netlist_diff: 32 end points changed, 1423 new cells, 1423 new nets, 903 release nets reused

The new logic is large because the release netlist has no net equal to the
patched netlist's range compares of the refused allocation, which synthesis
built in another way: the cone of the 32 ages runs back to the candidate's
line and offset and to every stream's expected and issue lines.

Edit
----

.. list-table:: The edit on the final database
   :header-rows: 1
   :widths: 50 50

   * - Item
     - F1
   * - cells added, removed
     - 1,423 added, 307 of the old logic removed
   * - new cells' displacement in legalization
     - 2.9 um at most, HPWL +0.0%
   * - nets routed again
     - 2,407
   * - detailed route
     - three rounds: DRT-1231 stopped the first two, on a scan pin and on a
       clock gate's clock pin whose nets the edit did not touch, and each
       time those wires were removed; the third ended with 0 violations
   * - connectivity check of the ECO stage
     - every net's pins are joined by wire
   * - clock trim of the ECO stage
     - one buffer above the leaf drivers changed, 0 sinks outside 272.8 to
       348.9 ps

.. image:: f1_eco.png
   :width: 250

New cells are red and ringed, removed cells ringed in blue. The change lies in
the replay engine's part of the core, north of the macro channel.

Timing
------

The worst path after the edit, timed at SS alone on the extraction that the
ECO stage wrote of the routed edit (``routed.spef``), runs from ``u_replay/candidate_line[12]``
through the release's range compare (616 ps, to 1,149 ps) and then through
the new cells: the choice of the lowest stream whose range holds the refused
allocation, the age compare of the LRU update and the age multiplexer, to
``u_replay/g_stream[1].u_stream/age[0]`` at 1,835 ps against 1,479 ps
required, -356.8 ps (TNS -41.8 ns). Release 1.0's worst path,
``u_cache/chain_result_valid`` to ``u_replay/g_line[1].u_line/offset[3]``, is
untouched by the change and reads +5.1 ps on release 1.0 with the same script.

The ECO stage's functional session, timed at both corners on the same
extraction, printed -216.8, -160.1 and -153.3 ps at the start of its setup
sizing rounds 1, 2 and 3. F1 was stopped during round 3, since sizing alone
cannot recover the rest (next section).

Cause and next step
-------------------

The patch makes the age of every stream depend in the same cycle on the range
compare of the refused allocation, through the choice of the renewed stream
and the age compare that keeps the ages a permutation. That path is about
1.3 ns long at SS, so the change as written cannot meet 800 MHz however it is
placed. The refresh must take a cycle of its own: the renewed stream is
registered (eight flops) and renewed in the next cycle. That needs the edit to
add registers, hung on a leaf driver of the clk_mc tree near the ages within
the tree's fanout limit, which eco/eco1.tcl did not do in F1 and can do
since b104bb6 (not yet run with a register), and the specification's sentence
must say that the renewal takes effect a cycle later.

Not run: the rest of the ECO stage on F1, finish, the views of release 1.1,
``signoff run signoff/tpf_eco1.toml`` and the own checks on an ECO database.
The edit's comparison, edit, placement, route and connectivity check ran to
their end; the figures above are from ``build/eco1`` of that run.
