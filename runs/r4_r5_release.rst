R4 and R5: release build
========================

R4 is the whole flow on a clean checkout, from synthesis of the RTL frozen at
a712f04 to the hand-off views, with the flow of commit eec68f2 (power grid by
region, scripted clk_mc distribution, test mode nets, lockup latches, shift hold
stage, 60 ps setup margin after the tree). R5 is R4's routed database taken
through the ECO stage, which finish then reads (commit 357681b). Both were
judged by a whole recorded sign-off run and by the project's own checks.

.. image:: r4_routed.png
   :width: 320

.. list-table:: Units in the picture
   :header-rows: 1
   :widths: 30 70

   * - Colour
     - Unit
   * - orange
     - u_ingress
   * - red
     - u_sampler
   * - green
     - u_cache
   * - blue
     - u_scheduler
   * - purple
     - u_backing
   * - cyan
     - u_packer
   * - pink
     - u_replay
   * - olive
     - u_config
   * - grey
     - clock, repair and other cells
   * - black
     - macros

.. list-table:: Burn-down, sign-off runs with extracted parasitics
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - R3
     - R4
     - R5
   * - RTL, flow commit
     - dc891be, first full pass
     - a712f04, eec68f2
     - a712f04, 357681b
   * - setup, func, SS
     - -89 ps, 97 endpoints, -2.99 ns
     - -86 ps, 59 endpoints, -2.31 ns
     - -80 ps, 53 endpoints, -1.97 ns
   * - hold, func, FF
     - -19 ps, 40 endpoints
     - -1.5 ps, 1 endpoint
     - +3.1 ps, met
   * - hold, shift, SS and FF
     - -292 ps and -245 ps
     - -8.0 ps and -14.3 ps
     - -8.0 ps and -14.3 ps
   * - output hold, shift, FF
     - -139 ps (scan_out)
     - -24 ps (mesh_miss_ready)
     - -24 ps (mesh_miss_ready)
   * - clk_mc sinks outside 270 to 350 ps
     - 5,112 of 12,578
     - 11,110 of 12,584
     - 11,110 of 12,584
   * - pins over the slew limit, SS
     - 230
     - 527
     - 527
   * - clock pin slew at TT
     - 234 ps, 796 pins over 60 ps
     - within 60 ps
     - 55 ps, none over 60 ps
   * - static IR, VDD and VSS
     - 3.67% and 4.22%
     - 0.86% and 1.09%
     - 0.86% and 1.09%
   * - DRC markers beyond the stock block's
     - 12 (M6.W.3)
     - 0
     - 0
   * - hold cells, SLVT share
     - 2.96%, 9.42%
     - 1.84%, 9.48%
     - 1.87%, 9.48%
   * - power at SS, workload
     - 49.6 mW
     - 49.3 mW
     - 49.3 mW

The flow took 77 minutes on 8 threads from synthesis to the views: synthesis
8, floorplan, grid and scan 2, placement 7, clock tree and schedule 10, repair
and shift hold 5, global route 3, detailed route 33, finish and views 9. The ECO
round took 48 minutes on 4 threads, of which the detailed route took 27. A
whole sign-off run took about 35 minutes on 4 cores.

Power grid
----------

The regional grid brought static drop from 4.22% to 1.09%, measured at the
replay buffer, and removed the M6.W.3 markers with the clock rule at default
width. The drop budget by layer is in doc/plan.rst, section Power grid.

Setup after routing
-------------------

Global routing estimated the worst setup slack at -0.1 ps after its repair,
and extraction of the detailed route read -86 ps, on the same long nets from
u_cache to u_replay that R3 lost (u_cache/chain_result_valid to
u_replay/candidate_first_addr[8]). The 60 ps margin carried after the tree
reached global routing with -59 ps, about what the placement to global route
loss of the trial (D1 of run C2) predicted, and the repair there closed it on
its own estimate. The loss from global route to extraction was not measured
before this run, so no margin covered it. The ECO round times its changed nets
on placement estimates, and its 19 resized cells gained only 6 ps on the
extracted database. The loss from global route to extraction on these paths
is the open cause.

clk_mc insertion
----------------

The distribution of run C2 (try D5) held its shape after routing: 92% of the
register sinks lie in one 30 ps band of late arrival, 290 to 320 ps. But the
whole band lies 27 ps below the placement estimate that the schedule stage
aims with, and 37 ps below global route's estimate, so early arrivals at
most registers are 250 to 270 ps, under the window's 270 ps. The histogram of
R5, whose clock tree is R4's (scripts/check_clocks.tcl, 10 ps bins, SS with
the derates):

.. list-table:: clk_mc arrivals at SS with the derates, R4 and R5
   :header-rows: 1
   :widths: 30 35 35

   * - Bin (ps)
     - Early, sinks
     - Late, sinks
   * - 230
     - 2
     - 0
   * - 240
     - 15
     - 0
   * - 250
     - 3,496
     - 0
   * - 260
     - 7,560
     - 0
   * - 270
     - 1,044
     - 4
   * - 280
     - 317
     - 3
   * - 290
     - 131
     - 329
   * - 300
     - 19
     - 7,045
   * - 310
     - 0
     - 4,107
   * - 320
     - 0
     - 645
   * - 330
     - 0
     - 297
   * - 340
     - 0
     - 117
   * - 350
     - 0
     - 37

The macro clock pins are fed by buffers of their own from tree nets and come
out 25 to 40 ps before their planned 313 ps, so seven of the eight lie under
270 ps early. The insertion delay is set by one number, the schedule stage's
target, and by the trunk buffer that it sizes. A target raised by the measured
27 ps would put most registers inside the window, but that was not run.

Electrical
----------

527 pins at SS exceed the 320 ps slew limit, against 230 in R3. The scan clock
and test mode nets are now buffered (their pins are gone from the list), and
the pins that remain hang from functional nets, the worst at place4900/A with
412 ps. Repair at global route met the limit on its own estimate, and
extraction reads these nets slower, as for setup.

Not run
-------

R5's recorded sign-off run (``--record``, which wrote runs/signoff.csv) ended
SIGNOFF OPEN: 26 checks passed, and slack and electrical are open and listed in
signoff/pending. The release run on the same build (``--release``) fails by
its rule that nothing may be open. R4's recorded run ended SIGNOFF FAIL only
because the pending rows of IR, DRC and clock pin slew no longer had anything
under them, and those rows were removed for R5. No run tried a higher schedule
target or a clock trim on routed parasitics, and the capture mode on scan_clk
is not timed.

Worst setup path of R5 (timing/func/SS)::

    u_cache/chain_result_valid$_SDFF_PN0_/QN to u_replay/candidate_first_addr[8]$_DFF_P_/D
    -0.080076 ns, 53 of 29823 endpoints miss, by 1.971 ns in all
