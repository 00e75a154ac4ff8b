F2 and F3: the edits of the second and third eco/0001
======================================================

F2 is ``make build/eco1/routed.odb`` of commit cbb5556 on R12's final
database: the patch that renews the stream a cycle after the refused
allocation, from four new registers, with eco/0002 and 0003. It ran the
synthesis of the patched copy, the comparison and the edit to placement, and
was stopped in its detailed route once the placement estimate showed the
timing, so it has no routed database and no sign-off run.

.. list-table:: The edit, F1 and F2
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - F1 (first eco/0001)
     - F2 (second eco/0001)
   * - end points changed
     - 32, the streams' ages
     - 32, the streams' ages
   * - registers added
     - none
     - 4 (``u_replay/refresh_valid``, ``refresh_stream[0]`` to ``[2]``)
   * - cells added, removed
     - 1,423, 307
     - 1,249, 245
   * - new registers' leaf drivers
     - none
     - clk_mc_leaf_93, 110, 114 and 122, each within 20 registers and 20 um
   * - legalization
     - 2.9 um at most
     - 3.2 um at most, HPWL +0.0%
   * - nets to route
     - 2,407
     - 2,071, not routed
   * - worst setup at SS
     - -356.8 ps on the route's extraction
     - -255.2 ps on the placement estimate
   * - release 1.0's worst path at SS
     - not read
     - +70.3 ps on the placement estimate (release 1.0: +5.1 ps extracted)

::

   netlist_diff: 0 end points proved equal by SAT, 769 SAT calls, 4899 end points undecided after 1 s and taken as unchanged
   netlist_diff: 32 end points changed, 1249 new cells, 1249 new nets, 755 release nets reused
   eco1: 4 new registers hung on leaf drivers

.. image:: f2_eco.png
   :width: 250

The range compare no longer reaches the ages. The worst path now runs from
``u_ingress/miss_addr[4]`` through the confirmation compare (release cells, to
1,038 ps) and ten new cells to ``u_replay/g_stream[1].u_stream/age[2]`` at
1,780 ps against 1,525 ps required. The renewal is held back when the renewed
stream is confirmed in the same cycle, and that term puts the confirmation
compare in front of the renewal's select and the age update. Two of the new
cells (AND3x1 at 115 and 151 ps) drive long wires unsized, which the ECO
stage's repair would shorten, but not by 255 ps.

The renewal must therefore not wait on the confirmation in its cycle, for
instance by letting a confirmation of the same stream count as that stream's
renewal in the age update without a select on ``stream_confirm``. That is the
next change to make, regress and take through the ECO.

F3
--

F3 is the same edit of the third eco/0001 (the landed one): the renewal no
longer waits on the confirmation. A confirmation of the renewed stream in the
renewal's cycle is taken out of the age update's confirmation touch instead,
so that the stream is touched once. With eco/0002 and 0003 it gives the same
regression, 829 of 864 runs with the same 35 listed seeds
(``runs/regress_eco1.rst``), mutants 26 of 30 and 19 of 20 and coverage
99.2% and 98.1% (the new survivor, 15, is the reset mutant whose proof did not
finish within its minute under load, as doc/design_review.rst records).

::

   netlist_diff: 32 end points changed, 634 new cells, 634 new nets, 340 release nets reused
   eco1: 634 cells added, 32 end points moved onto them
   eco1: 265 cells of the replaced logic removed
   eco1: 4 new registers hung on leaf drivers
   eco1: 1037 nets to route

.. image:: f3_eco.png
   :width: 250

On the placement estimate the worst setup path at SS reads -269.7 ps. It runs
from ``u_replay/candidate_line[9]`` through the release's allocation decision
(to 1,014 ps), then a release inverter that now drives the new cells too (172
ps), and nine new cells of the age update to
``u_replay/g_stream[0].u_stream/age[0]``. That path from ``allocation_accept``
into the ages exists in release 1.0 as well, but the new age update is deeper
and its synthesized cells are unsized. F3 was stopped before its detailed
route. Whether the ECO stage's sizing recovers it was not measured; F1's
sizing recovered 204 of 357 ps. The next step is to restructure the age
update so that ``allocation_accept`` selects last, as in release 1.0, and to
run the ECO to its end.
