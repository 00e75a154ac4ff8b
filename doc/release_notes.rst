Release notes
=============

Release 1.0
-----------

Release 1.0 is the block as built by run R5 from the RTL frozen at a712f04.
It is the first build of the whole flow from a clean checkout with every
hand-off view, and it is not signed off. The views are committed in
``views/``, and ``views/MANIFEST`` gives the size and SHA-256 of the GDS and
the netlist, which are not committed, and the commit that built them.

The build ran on a clean checkout of the repository into an empty build
folder: ``make route`` (synthesis to detailed routing, 77 minutes on 8
threads with the views), the ECO stage (48 minutes on 4 threads), ``make
finish views``, ``make release-views``, and then a recorded sign-off run,
the release run with ``--release`` and ``make own-checks``. The ECO stage was
run beside the first build and joined the chain afterwards, so the build's
steps were started one by one rather than by a single ``make signoff``.

Verdict
~~~~~~~

The recorded sign-off run of R5 (``--record``) ends SIGNOFF OPEN: 26 checks
pass, and slack and electrical are open and listed in ``signoff/pending``. The
release run on the same build (``--release``) ends SIGNOFF FAIL with 27 checks
passed, because the release bars allow no open item, and the same two checks,
slack and electrical, fail there. The own checks pass for the floorplan, scan
shift, four-state reset, port-register skew, hold cells and SLVT share, and
fail for the clk_mc window, the skew schedule and the Liberty and shift SDC
views.

.. list-table:: Figures of the release build, run R5
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Measured
   * - setup slack, SS, func
     - at least 0
     - -80 ps, 53 endpoints
   * - setup slack, shift
     - at least 0
     - +696 ps at SS
   * - hold slack, func, SS and FF
     - at least 0
     - +10.9 ps and +3.1 ps
   * - hold slack, shift, SS and FF
     - at least 0
     - -8.0 ps and -24.2 ps (output hold)
   * - clk_mc insertion
     - 270 to 350 ps at every sink
     - 11,110 of 12,584 sinks outside
   * - clk_mesh insertion
     - at most 350 ps
     - 105 to 152 ps
   * - port-register skew
     - at most 80 ps
     - 33, 14 and 25 ps
   * - clock pin slew at TT
     - at most 60 ps
     - 55 ps
   * - slew
     - at most 320 ps
     - 527 pins over at SS
   * - static IR drop
     - at most 2% per rail
     - 0.86% VDD, 1.09% VSS
   * - DRC, LVS
     - no marker beyond the stock block's
     - 0 markers, LVS clean
   * - hold cells, SLVT share
     - under 8%, at most 28%
     - 1.87%, 9.48%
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
   * - hand-off
     - The skew schedule lists deliberate offsets and the macro clock pins,
       and summarizes balancing by level. The LEF, Liberty and SDC views are
       checked as their users read them, and the views are committed and
       compared with each build by the sign-off run.

Open items
~~~~~~~~~~

Every item below stands in ``signoff/pending`` with its cause, and
:doc:`handoff`, section Known limitations, gives its effect on integration.

* Setup misses by 80 ps at SS in func on the long paths from u_cache to
  u_replay. Extraction reads these nets about 80 ps slower than global
  routing, and the ECO round recovered 6 ps.
* Shift hold misses by 8 ps at SS and 14 ps at FF at the ``mc_dq_level``
  ports, and output hold on ``mesh_miss_ready`` by 24 ps at FF.
* 527 pins exceed the slew limit at SS on functional nets.
* 11,110 of 12,584 clk_mc sinks lie outside the insertion window, nearly all
  early, because routed clock wire is about 27 ps faster than the estimate that
  the schedule aims with, and the macro clock pins arrive 25 to 40 ps before
  their planned latency.
* The Liberty models are optimistic at the ports, and the shift SDC views
  differ slightly from sign-off (``make check-views``).
