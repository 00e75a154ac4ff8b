F2: the edit of the second eco/0001
===================================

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
