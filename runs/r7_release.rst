R7: release build from a clean checkout
=======================================

R7 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
862aacd, from an empty build folder, with the flow's 8 threads: synthesis to
the views, the whole recorded sign-off run and the own checks. Its views were
then committed (3df40c1) and the release run was made on the same build. The
RTL is the freeze, a712f04. Synthesis and placement came out as in R5 and R6
(the same netlist but for source paths in its attributes; the same cell count,
worst slack -30.99 ps and TNS -607.27 ns after placement).

.. image:: r7_routed.png
   :width: 320

The colours are those of runs/r4_r5_release.rst.

Causes taken from R6, and what changed
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Cause in R6
     - Measurement
     - Change in R7 (commit 862aacd)
   * - clk_mc sinks outside the window after routing
     - the routed tree lay 33 ps under the schedule's estimate (3,914 sinks
       early before the ECO); the ECO's trunk delay buffer, sized on the
       estimate of its nets, added 24 ps on extraction, where 12 were planned
     - no trunk delay buffer; the ECO stage trims the routed tree on its own
       extraction by smaller sizes and LVT twins of leaf drivers and of the
       buffers up to four levels above them, which moves no cell and, for the
       twins, no wire (doc/plan.rst, section Insertion window)
   * - setup lost in the ECO (+30 ps on its estimate, -33 ps extracted)
     - a resized driver of a long net was timed on the placement estimate of
       that net
     - setup is first repaired by sizing alone in rounds, each timed again on
       the extraction, since a resized cell keeps its net and wire
   * - output hold on mesh_miss_ready in shift
     - its register lies on the clk_mesh tree, which scan_clk reaches about
       300 ps before the mean scan_clk arrival on the clk_mc tree; hold buffers
       for the budget counted from that mean broke its functional setup
     - strobed against the scan_clk pin in shift (constraints/shift.sdc, and
       ``against = "pin"`` in signoff/tpf.toml)
   * - shift hold at mc_rd_valid after routing
     - the shift hold repair at global route left +3 ps; extraction of the
       routed database read -3 ps at FF, and the ECO lost 10 ps more
     - port hold budgets 30 ps tighter at global route, and shift hold
       repaired in the ECO on the extraction, in a session of its own with the
       shift constraints, ahead of the functional repair

Trial E1: the new ECO stage on R6's routed database
---------------------------------------------------

Before R7, the ECO stage of 862aacd was run on R6's routed database, with
three sizing rounds in place of the six of 862aacd, followed by finish, a
``signoff run --only parasitics,slack,clocks,electrical`` and
scripts/check_clocks.tcl on that run's SS extraction.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result (SS with the derates unless named)
   * - clock trim
     - 3,914 sinks outside as routed, 1 after 574 cells changed (trim log)
   * - shift hold
     - -3.5 ps at FF after the trim, 191 hold buffers, +5.0 ps on the estimate
   * - setup sizing rounds on the extraction
     - -57.8, -43.5, -18.1 and -4.1 ps, then +30.2 ps on the estimate after
       the last setup repair
   * - sign-off slack
     - every setup and hold item passes in both modes at SS, TT and FF
       (worst setup +2.5 ps, worst hold +0.7 ps); clocks pass
   * - clk_mc window
     - 1 of 12,584 sinks outside, early at 269.2 ps; port registers within
       33.8, 14.1 and 27.0 ps; hold cells 2.46%, SLVT 9.20%

Stage by stage
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Stage
     - Result (SS with the derates unless named)
   * - synthesis to placement
     - 13 minutes; 66,979 cells after placement, as in R5
   * - clock tree and schedule
     - 11 minutes; clk_mc leaf means 327.2 to 371.8 ps on the estimate,
       median 348.2 ps, as in R6
   * - repair and shift hold
     - 6 minutes; setup +41.7 ps, hold +3.1 ps, as in R6
   * - global route
     - 7 minutes with the shift stage; no overflow; setup -4.5 ps after
       repair; shift hold -43.9 ps against the budgets 30 ps tighter, 309 hold
       buffers
   * - detailed route
     - 0 markers, 44 minutes
   * - ECO, shift session
     - trim: 2,972 sinks outside as routed, 13 after 523 cells changed (all
       late, under one clock gate); shift hold -2.3 ps SS and -1.2 ps FF after
       the trim, 160 hold buffers, +8.8 and +5.0 ps on the estimate; 330 nets
       to route again; 6 minutes
   * - ECO, functional session
     - setup -49.1 ps on the extraction; six sizing rounds -41.3, -30.8,
       -24.2, -17.0, -12.8 and -6.7 ps; repair_design 50 buffers in 34 nets;
       setup repair +30.4 ps on the estimate; 2 hold buffers; 141 cells added
       or resized, 144 nets routed again; 0 markers, connectivity check passed;
       36 minutes
   * - finish and views
     - 10 minutes

From the empty build folder to the views took 2 hours 13 minutes.

Sign-off
--------

The recorded sign-off run (part of ``make signoff``, with ``--record``, which
wrote runs/signoff.csv) ends SIGNOFF FAIL: 26 checks pass, slack is open and
listed in signoff/pending, and rebuilt fails, because the committed views were
still R6's when the clean checkout was taken. The views of R7 were then
committed (3df40c1) with runs/signoff.csv (112753a), and the release run
(``--release``) judged the same build: SIGNOFF FAIL with 28 checks passed, rebuilt and record
among them, and slack failed, since the release bars allow no open item.

.. list-table:: Burn-down, sign-off runs with extracted parasitics
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - R6
     - R7
   * - setup, func, SS
     - -33 ps, 33 endpoints, -0.50 ns
     - -12.1 ps, 17 endpoints, -0.10 ns
   * - setup, func, TT and FF
     - met
     - +188.7 ps and +266.6 ps
   * - setup, shift, SS
     - +691 ps
     - +684.6 ps
   * - hold, func, SS, TT and FF
     - +13.6 ps at SS, +3.0 ps at FF
     - +8.8, +6.4 and +2.7 ps
   * - hold, shift, SS, TT and FF
     - -5.4, -7.0 and -13.8 ps (mc_rd_valid)
     - +8.8, +6.5 and +2.2 ps
   * - output hold, shift, FF
     - -22 ps (mesh_miss_ready)
     - met
   * - clk_mc sinks outside 270 to 350 ps
     - 905 of 12,584, late
     - 7 of 12,584, late by up to 0.6 ps
   * - macro clock pins outside the window
     - 7 of 8, late by 2 to 13 ps
     - none, 333.8 to 346.0 ps late
   * - pins over the slew limit
     - 0 (worst 306 ps at SS)
     - 0 (worst 315.4 ps at FF)
   * - clock pin slew at TT
     - 55.5 ps
     - 54.8 ps
   * - static IR, VDD and VSS
     - 0.86% and 1.09%
     - 0.86% and 1.09%
   * - DRC markers beyond the stock block's, LVS
     - 0, clean
     - 0, clean
   * - hold cells, SLVT share
     - 2.30%, 9.88%
     - 2.66%, 9.17%
   * - standard cells, cell area
     - 72,811, 11,364 um²
     - 73,212, 11,405 um²
   * - power at SS, workload
     - 49.7 mW
     - 49.3 mW

Worst setup path of R7 (timing/func/SS), with the two nets that cost it::

    u_cache/alloc_valid$_SDFF_PN0_/QN to u_replay/candidate_first_addr[8]$_DFF_P_/D
    -0.012066 ns, 17 of 29823 endpoints miss, by 0.1029 ns in all
    82 loads  53.2 fF  slew 0.0902  place5506/Y (BUFx6f_ASAP7_75t_L)
     1 load    0.7 fF  delay 0.1613 _071586_/Y (OA211x2_ASAP7_75t_SL)
    71 loads  61.1 fF  slew 0.1048  place1208/Y (BUFx5_ASAP7_75t_SL)
     1 load    1.2 fF  delay 0.1651 _079941_/Y (AO21x1_ASAP7_75t_L)

The two buffered nets of 82 and 71 loads reach 90 and 105 ps of slew, and the
gate after each takes about 165 ps. Sizing alone, which keeps every wire,
cannot split those loads; the last setup repair of the ECO stage, which can,
times the nets that it changes on their placement estimate and read +30 ps.
The six sizing rounds gained 4 to 11 ps each and stopped at -6.7 ps (E1 on
R6's database reached -4.1 ps in three).

clk_mc arrivals after the ECO (scripts/check_clocks.tcl on the views' SPEF,
SS with the derates, 10 ps bins)::

    from   early   late
     270    5725      0
     280    6641      0
     290     207      0
     300      11      0
     310       0    153
     320       0   7695
     330       0   4568
     340       0    161
     350       0      7

The seven late sinks are registers of u_replay/u_catch_up/g_history[2] under
one clock gate, which the routed tree put at 350.9 ps as the trim timed it;
the trim can only delay a sink, and that gate is already the largest SLVT
clock gate. No run tried a faster buffer above it.

Own checks on R7 (``make own-checks`` within ``make signoff``):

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
     - 7 of 12,584 clk_mc sinks outside, early from 271.4 ps, late to
       350.6 ps; port registers within 29.5, 14.6 and 26.0 ps
   * - hold cells, SLVT share
     - pass
     - 2,971 hold cells, 2.66% of cell area; SLVT 9.17% of cells
   * - scan shift
     - pass
     - 14,018 scan flops, all on chains, every chain flushed
   * - four-state reset
     - pass
     - no control output unknown after reset
   * - skew schedule
     - pass
     - no offset sink; the eight macro clock pins 333.8 to 346.0 ps late
   * - LEF
     - pass
     - outline, pins, straps and obstructions agree with the GDS
   * - Liberty
     - fail
     - 5,014 items at SS and 4,964 at FF outside the tolerance, the model
       optimistic at the ports
   * - SDC
     - fail
     - func views equal sign-off; shift views off by 0.9 to 8.7 ps (hold at
       SS: 17.5 ps fresh, 8.8 ps in sign-off)

``make signoff`` took 3 hours 15 minutes (11,705 s) and exited with an error,
since the sign-off run and three own checks failed. Not run in R7: a second
ECO round, buffering on the extraction, and a capture mode on scan_clk.
