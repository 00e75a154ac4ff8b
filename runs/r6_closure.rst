R6: closure round on the release placement
==========================================

R6 takes R5's placement (RTL frozen at a712f04; synthesis, floorplan, grid,
scan and placement as built at flow commit 357681b, whose files up to
placement are unchanged since) through the clock tree, the clock schedule,
repair, global and detailed routing, the ECO stage and finish again, with the
flow of commits 4845788 and 990e9b9. It was judged by a whole recorded
sign-off run, a release run and the project's own checks. The clock tree and
schedule stages ran on 4 threads, every later stage on 8.

.. image:: r6_routed.png
   :width: 320

The colours are those of runs/r4_r5_release.rst: the placement is R5's.

Causes taken from R5, and what changed
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Cause in R5
     - Measurement
     - Change in R6
   * - setup lost from global route to extraction (-0.1 ps to -86 ps)
     - scripts/wire_correlation.tcl on R5: on the 6,411 nets with over 5 ps of
       estimated wire delay, extraction read 1.13 to 1.22 times the wire
       delay of the global route estimate, 1.06 to 1.18 times the slew, and
       1.05 times the wire capacitance (scripts/wire_correlation.py)
     - wire RC of the estimates times 1.15 (R) and 1.05 (C) from the repair
       stage on (flow/correlation.tcl); 10 ps setup margin at global route
   * - slew over the limit on 527 pins after extraction
     - as above: extraction reads long nets' slews up to 1.18 times the
       estimate
     - repair_design with 10% slew and capacitance margin at global route,
       and repair_design on the extracted nets in the ECO stage (5%)
   * - clk_mc sinks early after routing (11,110 outside)
     - routed median 308 ps against 324 ps on the schedule's estimate; late
       tail from clock gates at the far end of long last-buffer nets
     - schedule target 350 ps for registers and macros; seven halvings in
       place of six
   * - shift hold at ports after routing
     - the global route stage's functional repair resized cells on paths that
       shift times from and to the ports
     - shift hold repair on global route parasitics (flow/groute_shift.tcl),
       port budgets 15 ps tighter
   * - the ECO round gained 6 ps of setup
     - a resized driver of a long net loses the net's extracted delay to a
       shorter estimate
     - 30 ps setup margin in the ECO stage on the worst fifth of the violating
       endpoints

Clock schedule tries
--------------------

On the placement estimate at SS with the derates, from the schedule log. Each
try took the schedule stage about 10 minutes.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Try
     - Tree
     - Leaf means (ps)
     - Median (ps)
   * - T1
     - six halvings, target 350 ps, macros 363 ps
     - 330.8 to 389.6
     - 349.4
   * - T2
     - seven halvings, as T1
     - 327.2 to 381.0
     - 348.2
   * - T3
     - T2 with the 17 leaf drivers still over 360 ps moved one level up
     - 327.2 to 385.6
     - 348.0
   * - R6
     - seven halvings, target 350 ps for registers and macros
     - 327.2 to 371.8
     - 348.2

T3 made the tail longer: a clock gate moved to the net one level up hangs at
the end of a longer wire there, so it was withdrawn. In T1 and T2 the latest
leaf drivers were clock gates with about 20 registers whose inputs arrived 20
to 30 ps after the median of the leaf driver inputs.

Stage by stage
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Stage
     - Result (SS with the derates unless named)
   * - repair, placement estimate with the correlated wire RC
     - worst setup -470 ps before repair, +41.7 ps after (margin 60 ps, not
       reached on u_replay g_line offsets); 416 buffers for slew, 2,013 hold
       buffers; worst hold +3.1 ps
   * - global route, correlated estimate
     - no overflow; setup -55.5 ps before repair, -4.5 ps after (one endpoint,
       u_replay g_line[1] offset[3]); 87 buffers for slew in 51 nets; hold
       +4.7 ps
   * - shift hold at global route
     - worst shift hold -48.6 ps with the tightened budgets; 49 hold buffers.
       The incremental global route then stopped with GRT-0183 (heap
       underflow) on a net between two hold buffers, so the stage routes the
       new placement again whole, in a session of its own
   * - detailed route
     - 0 markers after the 6th iteration, 30 minutes
   * - extraction of the routed database (ECO stage)
     - setup -57.8 ps (mesh_miss_ready output; -55.6 ps on clk_mc at
       u_replay/candidate_first_addr[8]), TNS -1.26 ns; hold +9.6 ps SS,
       +1.9 ps FF. clk_mc on this extraction (scripts/check_clocks.tcl):
       early from 254.4 ps, late to 345.2 ps, 3,914 sinks outside, all early
   * - ECO
     - a BUFx5 after the clk_mc trunk buffer; repair_design put 61 buffers in
       39 nets; setup repair resized 31 cells and added 1 buffer, +30 ps on
       its estimate; 5 hold buffers; 97 cells added or resized, 151 nets routed
       again, one DRT-1231 retry, 0 markers, connectivity check passed; 36
       minutes on 8 threads
   * - views
     - built and copied into views/ with the manifest (flow commit 990e9b9)

The functional setup miss on mesh_miss_ready came from the shift hold repair.
In shift, the output's hold budget counts from the mean arrival of scan_clk,
about 430 ps, which lies in the clk_mc tree, while mesh_miss_ready is launched
through the clk_mesh tree at about 140 ps, so hold asks for about 300 ps of
delay on a path whose functional output budget takes 410 ps of the 909 ps
clk_mesh period. The four delay cells that the global route stages put there broke the
functional setup (-57.8 ps); the ECO's setup repair took them out, and the
shift output hold of R5 came back (-22 ps at FF). The two budgets cannot both
hold on this output as constrained; the shift budgets of the functional
outputs need to follow the tree that launches them.

The ECO's trunk buffer was sized to add 12 ps to every clk_mc sink, judged on
the placement estimate of its two nets; extraction after its route reads 24
ps. The early tail moved inside the window and the late tail out of it.

Sign-off
--------

The recorded sign-off run (``--record``, which wrote runs/signoff.csv) ends
SIGNOFF OPEN: 27 checks pass, and slack is open and listed in
signoff/pending. The electrical row of signoff/pending was removed, because
nothing failed under it any more: no pin exceeds the slew limit at any corner
(worst 306 ps at SS) and clock pins reach 55.5 ps at TT. The release run on the
same build (``--release``) ends SIGNOFF FAIL with 28 checks passed and slack
failed, because the release bars allow no open item.

.. list-table:: Burn-down, sign-off runs with extracted parasitics
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - R5
     - R6
   * - setup, func, SS
     - -80 ps, 53 endpoints, -1.97 ns
     - -33 ps, 33 endpoints, -0.50 ns
   * - hold, func, SS and FF
     - +10.9 ps and +3.1 ps
     - +13.6 ps and +3.0 ps
   * - hold, shift, SS, TT and FF
     - -8.0, -9.4 and -14.3 ps (mc_dq_level)
     - -5.4, -7.0 and -13.8 ps (mc_rd_valid)
   * - output hold, shift, FF
     - -24 ps (mesh_miss_ready)
     - -22 ps (mesh_miss_ready)
   * - clk_mc sinks outside 270 to 350 ps
     - 11,110 of 12,584, early
     - 905 of 12,584, late
   * - macro clock pins outside the window
     - 7 of 8, early
     - 7 of 8, late by 2 to 13 ps
   * - pins over the slew limit, SS
     - 527
     - 0
   * - clock pin slew at TT
     - 55.4 ps
     - 55.5 ps
   * - static IR, VDD and VSS
     - 0.86% and 1.09%
     - 0.86% and 1.09%
   * - DRC markers beyond the stock block's, LVS
     - 0, clean
     - 0, clean
   * - hold cells, SLVT share
     - 1.87%, 9.48%
     - 2.30%, 9.88%
   * - standard cells, cell area
     - 71,985, 11,257 um²
     - 72,811, 11,364 um²
   * - power at SS, workload
     - 49.3 mW
     - 49.7 mW

Worst setup path of R6 (timing/func/SS)::

    u_cache/alloc_valid$_SDFF_PN0_/QN to u_replay/candidate_first_addr[16]$_DFF_P_/D
    -0.033356 ns, 33 of 29823 endpoints miss, by 0.4971 ns in all

clk_mc arrivals after the ECO round (scripts/check_clocks.tcl on the views'
SPEF, SS with the derates, 10 ps bins)::

    from   early   late
     270      18      0
     280   2651      0
     290   8795      0
     300     886      0
     310     234      1
     320       0    319
     330       0   3797
     340       0   7562
     350       0    682
     360       0    223

No run tried a second ECO round, a trunk delay judged on routed parasitics, or
shift budgets for the functional outputs that follow their launching tree.
The capture mode on scan_clk is not timed.

Own checks on R6 (``make own-checks``, with the SDC view check run again
against the recorded sign-off run's folder):

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Result
     - Figures
   * - floorplan
     - pass
     - die, core, rows, pin sides
   * - clock window and port-register skew
     - fail
     - 905 of 12,584 clk_mc sinks outside, early from 276.3 ps, late to
       369.7 ps; port registers within 36.8, 14.1 and 26.8 ps
   * - hold cells, SLVT share
     - pass
     - 2,556 hold cells, 2.30% of cell area; SLVT 9.88% of cells
   * - scan shift
     - pass
     - 14,018 scan flops, all on chains, every chain flushed
   * - four-state reset
     - pass
     - no control output unknown after reset
   * - skew schedule
     - fail
     - seven macro clock pins late, 351.8 to 363.2 ps
   * - LEF
     - pass
     - outline, pins, straps and obstructions agree with the GDS
   * - Liberty
     - fail
     - 5,014 items at SS and 4,964 at FF outside the tolerance, the model
       optimistic at the ports
   * - SDC
     - fail
     - func views equal sign-off; shift views off by 1.5 to 3.5 ps
