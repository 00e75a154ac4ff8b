Release notes
=============

Release 1.1
-----------

Release 1.1 is release 1.0 with seven rules of the replay engine, the
metadata path and the configuration repaired, laid out anew by the flow from
the repaired RTL in ``rtl/``. Its layout and sign-off are in the Status
below. The release 1.0 RTL stays at its release commit (4b437a6), where
``make signoff`` rebuilds it.

Function
~~~~~~~~

.. list-table:: Repairs
   :header-rows: 1
   :widths: 30 50 20

   * - Rule
     - Repair
     - Test
   * - One prefetch out per cycle at one miss per cycle
     - A line register that skips an entry equal to the current miss issues
       the entry after it in the same cycle, except on the last two entries of
       a line and in a cycle in which an allocation is committed.
     - ``+test=catch_up``
   * - No stream issues a position that another live stream has issued
     - Every stream keeps its first issued position, which bounds its range
       below. A stream that starts behind a live one on its line ends before
       that stream's first issued position and ends its chain there, a line
       register behind a new stream's start is cut off and its chain ends, and
       a chain ends before a line that holds a live stream's first issued,
       expected or issue position.
     - ``+test=one_issue``, ``+test=streams +seed=65``
   * - A refused allocation renews the stream whose range holds it
     - The lowest-numbered such stream is renewed in the next cycle from four
       registers, unless an allocation takes its place.
     - ``+test=streams +seed=63``
   * - Metadata work is carried out where it was queued for
     - clk_mc takes HIST_BASE, HIST_SIZE and INDEX_BASE only while its
       enables are clear and STATUS.md_idle is set, so ``rst_fab_n`` or a base
       written in two halves no longer moves queued work.
     - ``+test=fab_reset_queue``
   * - A new history region holds no line of the old one
     - A new HIST_BASE or HIST_SIZE restarts the packer at line 0 with
       generation 0, reruns the index sweep and the tag clear and clears the
       sample count. An allocation read at or beyond HIST_SIZE is refused and
       counted in md_misses_dropped.
     - ``+test=region_change``
   * - No line is lost while the write queue has room
     - A packer write that a fill kept off the metadata cache port goes first
       in the next cycle, and that cycle's fill is not written into the cache.
     - ``+test=return_burst``
   * - lookups counts unconfirmed misses only
     - The index read of a confirmed sampled miss is no longer counted.
     - ``+test=lookup_count``

Software sees three changes. A region written while metadata work waits or an
enable is set takes effect only at a later transfer made while idle.
STATUS.md_idle also waits for the packer's full line. lookups is lower by the
confirmed sampled misses. The ports, their order and shapes, the outline, the
clocks and the constraints are release 1.0's. Every register, the new ones
among them, is a scan flop on a chain, and the chain lengths are those of
``views/tpf_scan_chains.txt`` of the release build.

The regression (``make regress``, every test of the bench at seeds 1 to 72,
those of the extra bench runs included) is in
``runs/regress_release1_1.rst``, beside release 1.0's in
``runs/regress_release1_0.rst``. Its failing runs are all of
``+test=streams``: a sequence that no stream follows when eight or twelve
sequences are replayed interleaved at full rate, which the specification
allows (listed miss ``regress``), and at two seeds a two-interleaved pass
that leaves 7 of 44 addresses unprefetched where the check allows 5, because
a chain now ends before a line that holds another stream's first issued
position. :doc:`design_review`, section Weaknesses found while building,
gives each cause.

Status
~~~~~~

Release 1.1 is laid out by run R16 (``runs/r15_release.rst``): the clean
build of ffd944e at 10 threads of run R14 (``runs/r14_release.rst``), with
the clock ECO stage (flow/eco_clock.tcl) run on its routed database. The
stage splits the five leaf drivers whose two registers lay far apart and
broke the clock pin slew limit at TT in R14 (69.7 ps on 5 pins), and gives
four tree buffers and one leaf buffer other sizes and one sink another leaf
buffer, so that every clk_mc sink lies in the insertion window. The views are
committed (MANIFEST of d91cc1e). R16's recorded sign-off run ends SIGNOFF
OPEN with 27 checks passed: setup +6.5 ps at SS, hold +4.8 ps at FF, clock
pin slew 58.6 ps at TT, IR drop 0.88% and 1.09%, power 49.6 mW (estimates),
and mutants open. Every own check passes. The ports, the pin order and the
outline are unchanged (the LEF view is byte-identical to release 1.0's), and
:doc:`handoff` keeps release 1.0's figures until release 1.1 is signed off.
The mutants bar (26 of 30) is missed by one: the five survivors of the draw
over all modules are out of reach of any test within the specification
(:doc:`design_review`), so the item stands in ``signoff/pending`` and a
release run of the command cannot end SIGNOFF PASS.

Release 1.0
-----------

Release 1.0 is the block as built by run R11 from the RTL frozen at a712f04.
Its recorded sign-off run (28 checks passed) and its release run
(``--release``, 29 checks passed, rebuilt and record among them) end SIGNOFF PASS, and every own check of the
project passes, the checks of the Liberty and SDC views among them.
``signoff/pending`` lists nothing. The views are committed in ``views/``, and
``views/MANIFEST`` gives the size and SHA-256 of the GDS and the netlist,
which are not committed, and the commit that built them (7fc3d13).

R11 is ``make signoff SIGNOFF_FLAGS=--record`` with ``TPF_THREADS=10`` on a
clean checkout of 172f62d from an empty build folder: 2 hours 58 minutes to
the views. During its first ECO pass the clone was moved to 7fc3d13, which
differs from 172f62d only in the code of the ECO's second pass, and the
second pass ran 7fc3d13's code. The make was stopped once its sign-off run
had begun; the views were committed (2bb4ee3), the recorded sign-off run and
the own checks were run on the same build, ``runs/signoff.csv`` was committed
(dd39675) and the release run judged the same build. Its record is
``runs/r11_release.rst``.

Changes from R9
~~~~~~~~~~~~~~~

- Every session reads the sequential library without the clock gates' when
  condition on ENA and SE. With SE held at 1 in shift, OpenSTA passed no edge
  through a gate, so the registers behind gates were untimed in the project's
  shift sessions, and the shift views counted the port budgets from another
  register than sign-off's.
- The Liberty models are written from the derated flat timing, with a late
  model (``tpf_CORNER.lib``) and an early one (``tpf_CORNER_early.lib``) for
  each corner; :doc:`handoff`, section Clocks, says how to read them.
- The ECO's second pass repairs shift hold at the functional ports against
  the register nearest the mean scan_clk arrival at both corners, chosen on
  its extraction, with budgets tightened by 10 ps and by that register's
  offset from the one each corner's sign-off session chooses (8.6 ps at SS).
  R10, without this, missed shift hold by 0.4 ps at SS.

.. list-table:: Figures of the release build, run R11
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Measured
   * - setup slack, func, SS, TT and FF
     - at least 0
     - +5.1, +203.6 and +280.6 ps
   * - setup slack, shift
     - at least 0
     - +686.7 ps at SS
   * - hold slack, func, SS and FF
     - at least 0
     - +8.8 ps and +4.1 ps
   * - hold slack, shift, SS and FF
     - at least 0
     - +3.8 ps and +3.8 ps
   * - clk_mc insertion
     - 270 to 350 ps at every sink
     - none of 12,584 sinks outside, 272.7 to 349.0 ps
   * - macro clock pins
     - inside the window
     - 332.9 to 346.8 ps
   * - clk_mesh insertion
     - at most 350 ps
     - 105.1 to 152.7 ps
   * - port-register skew
     - at most 80 ps
     - 28.6, 13.8 and 25.2 ps
   * - clock pin slew at TT
     - at most 60 ps
     - 56.7 ps
   * - slew
     - at most 320 ps
     - none over, worst 311.2 ps at SS
   * - static IR drop
     - at most 2% per rail
     - 0.86% VDD, 1.09% VSS
   * - DRC, LVS
     - no marker beyond a stock block's
     - 0 beyond stock, LVS clean
   * - hold cells, SLVT share
     - under 8% of cell area, at most 28% of cells
     - 2.61%, 9.22%
   * - power at SS, workload
     - none
     - 49.3 mW (macros 36.2 mW)
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 90% lines and branches
     - 26 of 30 and 19 of 20; 99.2% and 98.1%
   * - Liberty view against flat timing
     - within 5 ps at the ports
     - 4.1 ps largest, SS and FF
   * - SDC views in a fresh session
     - sign-off's worst slacks
     - equal within 0.1 ps, both modes, SS and FF

Earlier builds of this release: R9 (commit 36f261e) passed sign-off with the
flow before these changes, while its Liberty and shift SDC views failed the
project's checks (``runs/r9_release.rst``); R8 is described below.

The detail of R8
----------------

Verdict
~~~~~~~

The recorded sign-off run of R8 ends SIGNOFF OPEN: 27 checks pass, rebuilt
among them, and slack is open on one item listed in ``signoff/pending``: hold
in shift at SS misses by 3.2 ps on one endpoint, mesh_miss_addr[31] into
u_ingress/input_addr[31]. The release run on the same build (``--release``) ends SIGNOFF FAIL with 28 checks passed, rebuilt and record among them, and slack failed, because the release bars allow no open item. The own checks pass for the
floorplan, the clk_mc window and port-register skew, hold cells and SLVT
share, scan shift, four-state reset, the skew schedule and the LEF, and fail
for the Liberty and shift SDC views.

.. list-table:: Figures of the release build, run R8
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Measured
   * - setup slack, SS, func
     - at least 0
     - +6.8 ps
   * - setup slack, shift
     - at least 0
     - +686.7 ps at SS
   * - hold slack, func, SS and FF
     - at least 0
     - +10.6 ps and +3.1 ps
   * - hold slack, shift, SS and FF
     - at least 0
     - -3.2 ps (one endpoint) and +0.7 ps
   * - clk_mc insertion
     - 270 to 350 ps at every sink
     - none of 12,584 sinks outside, 270.9 to 349.0 ps
   * - macro clock pins
     - inside the window
     - 333.1 to 341.6 ps
   * - clk_mesh insertion
     - at most 350 ps
     - 105.3 to 153.1 ps
   * - port-register skew
     - at most 80 ps
     - 32.8, 14.3 and 24.8 ps
   * - clock pin slew at TT
     - at most 60 ps
     - 59.0 ps
   * - slew
     - at most 320 ps
     - none over, worst 307.9 ps at SS
   * - static IR drop
     - at most 2% per rail
     - 0.86% VDD, 1.09% VSS
   * - DRC, LVS
     - no marker beyond the stock block's
     - 0 markers, LVS clean
   * - hold cells, SLVT share
     - under 8%, at most 28%
     - 2.60%, 9.15%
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
   * - shift clocking and ECO (R8)
     - A chain of 15 buffers on the scan input of the clk_mesh mux clocks the
       clk_mesh registers near the mean scan_clk arrival in shift, so
       mesh_miss_ready takes the shift budget of every port (the entry that
       timed it against the scan_clk pin is gone). The ECO sizes in up to ten
       rounds on the extraction, runs its buffering repair only where sizing
       misses, and runs a second pass on the extraction of its own route; the
       clock trim may also take the buffer above a late group one size up.
       Setup rose from -12 ps to +6.8 ps and every clk_mc sink lies inside the
       window; one shift hold endpoint at a mesh input misses by 3.2 ps.
   * - hand-off
     - The skew schedule lists deliberate offsets and the macro clock pins,
       and summarizes balancing by level. The LEF, Liberty and SDC views are
       checked as their users read them, and the views are committed and
       compared with each build by the sign-off run.

Open items of R8
~~~~~~~~~~~~~~~~

Each item below stood in ``signoff/pending`` for R8 with its cause. R11
closes them: shift hold is met (+3.8 ps at SS), and the Liberty and SDC view
checks pass (Release 1.0 above).

* Hold in shift misses by 3.2 ps at SS on one endpoint, mesh_miss_addr[31]
  into u_ingress/input_addr[31]. The ECO repaired it on its own timing, whose
  mean scan_clk arrival, from which the port budgets count, differs from
  sign-off's; its extraction of the same route reads +5.8 ps there.
* The Liberty models are optimistic at the ports, and the shift SDC views
  differ from sign-off by 1.4 to 19.4 ps (``make check-views``).
