Release notes
=============

Release 1.0
-----------

Release 1.0 is the block as built by run R6 from the RTL frozen at a712f04.
It is not signed off. The views are committed in ``views/``, and
``views/MANIFEST`` gives the size and SHA-256 of the GDS and the netlist,
which are not committed, and the commit that built them (990e9b9).

R6 starts from R5's placed database: synthesis, floorplan, grid, scan and
placement as built from a clean checkout at flow commit 357681b, whose files
up to placement have not changed since. The clock tree, schedule, repair,
global and detailed routing, ECO and finish stages then ran one by one at flow
commits 4845788 and 990e9b9 (about 3 hours with the tries of the schedule
stage), followed by ``make views``, ``make release-views``, a recorded
sign-off run, the release run with ``--release`` and ``make own-checks``. The
clock tree and schedule stages ran on 4 threads, the later stages on 8. No
single ``make signoff`` from a clean checkout has built this release.

Verdict
~~~~~~~

The recorded sign-off run of R6 (``--record``) ends SIGNOFF OPEN: 27 checks
pass, and slack is open and listed in ``signoff/pending``. The release run on
the same build (``--release``) ends SIGNOFF FAIL with 28 checks passed,
because the release bars allow no open item, and slack fails there. The own checks pass for the floorplan, scan shift,
four-state reset, port-register skew, hold cells and SLVT share, and fail for
the clk_mc window, the skew schedule and the Liberty and shift SDC views.

.. list-table:: Figures of the release build, run R6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Measured
   * - setup slack, SS, func
     - at least 0
     - -33 ps, 33 endpoints
   * - setup slack, shift
     - at least 0
     - +691 ps at SS
   * - hold slack, func, SS and FF
     - at least 0
     - +13.6 ps and +3.0 ps
   * - hold slack, shift, SS and FF
     - at least 0
     - -5.4 ps and -22.1 ps (output hold)
   * - clk_mc insertion
     - 270 to 350 ps at every sink
     - 905 of 12,584 sinks outside, late
   * - clk_mesh insertion
     - at most 350 ps
     - 105 to 151 ps
   * - port-register skew
     - at most 80 ps
     - 37, 14 and 27 ps
   * - clock pin slew at TT
     - at most 60 ps
     - 55.5 ps
   * - slew
     - at most 320 ps
     - none over, worst 306 ps at SS
   * - static IR drop
     - at most 2% per rail
     - 0.86% VDD, 1.09% VSS
   * - DRC, LVS
     - no marker beyond the stock block's
     - 0 markers, LVS clean
   * - hold cells, SLVT share
     - under 8%, at most 28%
     - 2.30%, 9.88%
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
     - 49.7 mW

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
   * - hand-off
     - The skew schedule lists deliberate offsets and the macro clock pins,
       and summarizes balancing by level. The LEF, Liberty and SDC views are
       checked as their users read them, and the views are committed and
       compared with each build by the sign-off run.

Open items
~~~~~~~~~~

Every item below stands in ``signoff/pending`` with its cause, and
:doc:`handoff`, section Known limitations, gives its effect on integration.

* Setup misses by 33 ps at SS in func on 33 endpoints from u_cache to
  u_replay. The ECO stage times a resized driver of a long net on its
  placement estimate, which is shorter than the routed wire.
* Shift hold misses by 5 ps at SS, 7 ps at TT and 14 ps at FF from
  ``mc_rd_valid``, and output hold on ``mesh_miss_ready`` by 22 ps at FF. That
  output's shift budget counts from the mean scan_clk arrival, about 300 ps
  after its own launch through the clk_mesh tree, which its functional output
  budget cannot absorb as constrained.
* 905 of 12,584 clk_mc sinks and seven of the eight macro clock pins lie after
  350 ps, up to 370 ps: the ECO's trunk delay buffer added 24 ps where 12 ps
  were planned.
* The Liberty models are optimistic at the ports, and the shift SDC views
  differ from sign-off by 1.5 to 3.5 ps (``make check-views``).
