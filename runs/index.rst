Runs
====

Every run that decided something is listed here, with a record of its own.
Slack is at the SS corner with 5% OCV and the locked uncertainty, from
placement parasitics where the stage is placement and extracted parasitics
after detailed route. Hold is the worst of both corners. Area counts standard
cells and macros.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 10 12 10 10 8 16

   * - Run
     - Design
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um²)
   * - S1
     - STREAMS 16
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 19,321
   * - S2
     - STREAMS 8
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 17,778
   * - P1
     - STREAMS 8
     - placement
     - -865
     - -1,246.9
     - not timed
     - none
     - none
     - 19,649
   * - P2
     - STREAMS 8, commit dc891be
     - placement
     - -30
     - -0.35
     - not timed
     - none
     - none
     - 20,198
   * - R3
     - STREAMS 8, RTL dc891be
     - GDS, whole sign-off run
     - -89
     - -2.99
     - -19 func, -292 shift
     - none
     - 0 router, 12 deck
     - 20,956
   * - R4
     - STREAMS 8, RTL a712f04
     - GDS, whole sign-off run
     - -86
     - -2.31
     - -1.5 func, -24 shift
     - none
     - 0 router, 0 deck
     - 20,918
   * - R5
     - R4 after the ECO stage
     - GDS, whole sign-off and release run
     - -80
     - -1.97
     - met func, -24 shift
     - none
     - 0 router, 0 deck
     - 20,918
   * - R6
     - R5's placement, clock tree to ECO again
     - GDS, whole sign-off and release run
     - -33
     - -0.50
     - met func, -22 shift
     - none
     - 0 router, 0 deck
     - 21,025
   * - R7
     - clean checkout of 862aacd, ECO with trim and extracted sizing
     - GDS, whole sign-off and release run
     - -12
     - -0.10
     - met func and shift
     - none
     - 0 router, 0 deck
     - 21,066
   * - P3
     - R7's flow with a fanout limit of 32 at placement
     - placement (stopped)
     - -211
     - -30,879
     - not timed
     - none
     - none
     - not measured
   * - R8
     - clean checkout of a825243: scan delay chain to the clk_mesh mux, ECO
       in two passes
     - GDS, whole sign-off and release run
     - +6.8
     - 0
     - met func, -3.2 shift at SS (one endpoint)
     - none
     - 0 router, 0 deck
     - 21,061
   * - R9
     - clean checkout of 36f261e (flow of 94b4980): shift hold in the ECO's
       second pass
     - GDS, sign-off slack items; recorded and release runs in
       :doc:`r9_release`
     - +6.8
     - 0
     - met, +0.7 shift at FF
     - none
     - 0 router, 0 deck
     - 21,208
   * - R10
     - clean checkout of 25b87c1: sequential library without the clock
       gates' when condition in every session
     - GDS, sign-off slack items
     - +5.1
     - 0
     - -0.4 shift at SS (one endpoint)
     - none
     - not run
     - not counted
   * - E4
     - R10's first-pass database, second ECO pass of 7fc3d13: shift budgets
       against the register that each corner's session chooses
     - finish, sign-off slack items
     - +5.1
     - 0
     - met, +3.8 shift at SS and FF
     - none
     - not run
     - not counted
   * - R11
     - clean checkout of 172f62d, moved to 7fc3d13 before its second ECO
       pass: both later flow changes and the shift reference fix
     - GDS, whole sign-off and release run, in :doc:`r11_release`
     - +5.1
     - 0
     - met, +3.8 shift at SS and FF
     - none
     - 0 router, 0 deck
     - 21,211
   * - R12
     - clean checkout of f13ec31: release 1.0 at the flow's default of 10
       threads, one make signoff from start to end
     - GDS, whole recorded sign-off run, in :doc:`r12_rebuild`
     - +5.1
     - 0
     - met, +3.8 shift at SS and FF
     - none
     - 0 router, 0 deck
     - 21,211
   * - F1
     - R12's final database, ECO of eco/0001 to 0003 (commit 6c84793)
     - edit routed, ECO stage stopped in its sizing rounds, in
       :doc:`f1_eco`
     - -356.8 after the edit, -153.3 in the ECO stage
     - -41.8 after the edit
     - met, +3.0 shift at FF before repair
     - none
     - 0 router, deck not run
     - not counted
   * - F2
     - R12's final database, ECO of the second eco/0001 (renewal a cycle
       later, four new registers) with 0002 and 0003 (commit cbb5556)
     - edit placed, stopped in its detailed route, in :doc:`f2_eco`
     - -255.2 (placement estimate)
     - not timed
     - not timed
     - none
     - not run
     - not counted
   * - F3
     - as F2, third eco/0001 (renewal not waiting on the confirmation)
     - edit placed, stopped before its detailed route, in :doc:`f2_eco`
     - -269.7 (placement estimate)
     - not timed
     - not timed
     - none
     - not run
     - not counted
   * - P0
     - release 1.0 with the refused-allocation renewal, 8 threads
     - placement, in :doc:`r14_release`
     - -10.2
     - -0.04
     - not timed
     - not run
     - not run
     - not counted
   * - P1
     - as P0 with catch-up, first single-issue rule and burst port rule, 8
       threads
     - placement, in :doc:`r14_release`
     - -46.3
     - -1.51
     - not timed
     - not run
     - not run
     - not counted
   * - R13
     - release 1.1 before the first issued position bounded the range
     - global route (+8.9 ps, hold +5.0 ps), stopped in detailed route, in
       :doc:`r14_release`
     - -103.1 (placement)
     - -5.09 (placement)
     - +5.0 (global route)
     - 0
     - not run
     - not counted
   * - R14
     - release 1.1
     - sign-off, SIGNOFF FAIL on clock pin slew, in :doc:`r14_release`
     - +7.3
     - 0
     - +3.3
     - 0
     - none beyond stock
     - 11,681 cells
   * - T1
     - release 1.1, clock ECO splitting all 44 wide leaf drivers
     - clock ECO second pass, stopped, in :doc:`r15_release`
     - +6.2
     - 0
     - -5.4
     - 0
     - not run
     - not counted
   * - R15
     - release 1.1, clock ECO (d6f4bce)
     - sign-off, SIGNOFF FAIL on hold at FF, in :doc:`r15_release`
     - +7.2
     - 0
     - -1.3
     - 0
     - none beyond stock
     - 11,683 cells
   * - R16
     - release 1.1, clock ECO (d91cc1e)
     - sign-off, SIGNOFF OPEN on mutants alone, in :doc:`r15_release`
     - +6.5
     - 0
     - +4.8
     - 0
     - none beyond stock
     - 11,685 cells

.. list-table:: Regressions, every test of the bench at seeds 1 to 72
   :header-rows: 1
   :widths: 8 40 20 32

   * - Run
     - Sources
     - Runs passed
     - Record
   * - Q1
     - release 1.0 (RTL a712f04 and its bench)
     - 808 of 864
     - :doc:`regress_release1_0`
   * - Q2
     - the ECO patches eco/0001 to 0003 as landed at c2aa2ba (the first and
       second eco/0001 gave the same runs)
     - 829 of 864
     - :doc:`regress_eco1`
   * - Q3
     - release 1.1 at ffd944e (rtl/ with the repairs, 18 tests with those of
       the extra bench runs; the later phase of one_issue and check of slots
       ran at seeds 1 to 8 and 1 to 72)
     - 1,263 of 1,296
     - :doc:`regress_release1_1`

Records: :doc:`s1_s2_synthesis`, :doc:`p1_placement`, :doc:`p2_placement`,
:doc:`c1_clock_tree` (the tree's structure, six tries on P2),
:doc:`r1_route` (R1 and R2 were stopped, R3 routed), :doc:`signoff_run` and
:doc:`c2_clock_distribution` (the clk_mc distribution by script, seven tries on
the R3 placement) and :doc:`r4_r5_release` (the first release build) and :doc:`r6_closure` (the
closure round on the release placement) and :doc:`r7_release` (the release
build from a clean checkout) and :doc:`r8_release` (the next release build,
with trials P3, E2 and E3) and :doc:`r9_release` (the release build R9 and the build R10 of the later flow) and :doc:`r11_release` (the release build R11 with trial E4) and
:doc:`r12_rebuild` (release 1.0 rebuilt at the default thread count) and
:doc:`f1_eco` and :doc:`f2_eco` (the ECO runs F1 to F3 of the refused-allocation
renewal) and :doc:`r14_release` (release 1.1's layout, with P0, P1 and R13).
