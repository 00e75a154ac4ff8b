Release notes
=============

Release 1.0
-----------

Release 1.0 is the block as built by run R7 from the RTL frozen at a712f04.
It is not signed off. The views are committed in ``views/``, and
``views/MANIFEST`` gives the size and SHA-256 of the GDS and the netlist,
which are not committed, and the commit that built them (862aacd).

R7 is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
862aacd from an empty build folder, on the flow's 8 threads: 2 hours 13
minutes to the views and 3 hours 15 minutes (11,705 s) with the sign-off run
and the own checks. Its views were then committed (3df40c1) with
``runs/signoff.csv`` (112753a), and the release run judged the same build.

Verdict
~~~~~~~

The recorded sign-off run of R7 ends SIGNOFF FAIL: 26 checks pass, slack is
open and listed in ``signoff/pending``, and rebuilt failed because the
committed views were still R6's. The release run on the same build
(``--release``, with R7's views committed) ends SIGNOFF FAIL with 28 checks
passed, rebuilt and record among them, and slack failed, because the release
bars allow no open item. The own checks pass for the floorplan, scan shift,
four-state reset, port-register skew, hold cells and SLVT share, the skew
schedule and the LEF, and fail for the clk_mc window (7 sinks) and the
Liberty and shift SDC views.

.. list-table:: Figures of the release build, run R7
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Measured
   * - setup slack, SS, func
     - at least 0
     - -12.1 ps, 17 endpoints, -0.10 ns
   * - setup slack, shift
     - at least 0
     - +684.6 ps at SS
   * - hold slack, func, SS and FF
     - at least 0
     - +8.8 ps and +2.7 ps
   * - hold slack, shift, SS and FF
     - at least 0
     - +8.8 ps and +2.2 ps
   * - clk_mc insertion
     - 270 to 350 ps at every sink
     - 7 of 12,584 sinks outside, late by up to 0.6 ps
   * - macro clock pins
     - inside the window
     - 333.8 to 346.0 ps
   * - clk_mesh insertion
     - at most 350 ps
     - 105.0 to 152.3 ps
   * - port-register skew
     - at most 80 ps
     - 29.5, 14.6 and 26.0 ps
   * - clock pin slew at TT
     - at most 60 ps
     - 54.8 ps
   * - slew
     - at most 320 ps
     - none over, worst 315.4 ps at FF
   * - static IR drop
     - at most 2% per rail
     - 0.86% VDD, 1.09% VSS
   * - DRC, LVS
     - no marker beyond the stock block's
     - 0 markers, LVS clean
   * - hold cells, SLVT share
     - under 8%, at most 28%
     - 2.66%, 9.17%
   * - die area
     - 39,980 to 40,000 um²
     - 39,991 um²
   * - mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 19 of 20
   * - coverage
     - 90% of lines and branches
     - 99.2% and 98.1%
   * - power at SS, workload
     - none
     - 49.3 mW

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Area
     - Change
   * - RTL
     - Three changes to the replay streams stop six interleaved sequences from
       prefetching an address twice (``+test=interleaved``). A read held at
       the controller port for 40 misses loses one history line, which the
       interface now states. Mutants 96, 97 and 109 are killed by new bench
       checks.
   * - floorplan
     - The frozen core (2,863 sites by 916 rows) is given to the stage as
       numbers.
   * - power grid
     - Dense M5 straps over the tag array and the replay buffer, M8 and M9
       filled with narrow straps, every M9 strap under a bump pad fed. Static
       drop fell from 4.22% to 1.09%.
   * - clock tree
     - The clk_mc distribution is built by median splits and sized level by
       level toward a common arrival. The clock rule keeps the default width on
       M6, which removed the M6.W.3 markers.
   * - test mode
     - The scan clock and test mode nets are buffered as clock branches and
       repaired in both modes, each chain ends in a lockup latch, and hold is
       cut only at scan flop D pins in shift, with its proof in
       constraints/shift.sdc. Shift hold rose from -292 ps to -14 ps.
   * - ECO
     - The ECO stage keeps routed wires across extraction, routes only the
       changed nets, checks every net's connectivity and feeds finish.
   * - correlation (R6)
     - The estimates from the repair stage on take the wire RC that the
       extraction of R5 measured (resistance times 1.15, capacitance times
       1.05), global route repairs slew with 10% margin, and shift hold is
       repaired on global route parasitics. Setup after the ECO rose from
       -80 ps to -33 ps, and slew over the limit fell from 527 pins to none.
   * - clock tree (R6)
     - Seven halvings in place of six, the schedule aimed at 350 ps, and a
       trunk delay buffer in the ECO stage: clk_mc sinks outside the window
       fell from 11,110 to 905, now late.
   * - ECO and clocks (R7)
     - The ECO stage runs a shift session (extraction, a trim of the routed
       clk_mc tree by smaller sizes and LVT twins, shift hold repair) and a
       functional session (setup sizing in rounds timed on the extraction,
       then slew, setup and hold repair). The trunk delay buffer is gone, and
       mesh_miss_ready is strobed against the scan_clk pin in shift. Setup
       rose from -33 ps to -12 ps, shift hold is met, and clk_mc sinks outside
       the window fell from 905 to 7.
   * - hand-off
     - The skew schedule lists deliberate offsets and the macro clock pins,
       and summarizes balancing by level. The LEF, Liberty and SDC views are
       checked as their users read them, and the views are committed and
       compared with each build by the sign-off run.

Open items
~~~~~~~~~~

Every item below stands in ``signoff/pending`` with its cause, and
:doc:`handoff`, section Known limitations, gives its effect on integration.

* Setup misses by 12 ps at SS in func on 17 endpoints from u_cache to
  u_replay, through two buffered nets of 82 and 71 loads whose slews slow the
  next gates; the ECO's sizing keeps wires and cannot split those loads.
* 7 of 12,584 clk_mc sinks lie up to 0.6 ps after 350 ps, under one clock
  gate that is already the largest SLVT size.
* The Liberty models are optimistic at the ports, and the shift SDC views
  differ from sign-off by 0.9 to 8.7 ps (``make check-views``).
