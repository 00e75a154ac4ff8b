Release notes
=============

Release 1.1
-----------

Release 1.1 changes the replay engine's stream recency as a functional ECO
on release 1.0's final database, and corrects three stimulus and checking
faults of the bench. It is not released: its first ECO run, F1, misses setup
in the changed logic, and it has no sign-off run (Status, below). Release 1.0 stays buildable as it was: the RTL frozen at
a712f04, the bench and the flow are unchanged in the repository, and every
change is a patch in ``eco/`` that ``make`` applies to a copy of the sources
(``build/eco1/src``), in the order of ``eco/series``.

Function
~~~~~~~~

An allocation refused because it lies in a live stream's range now renews
that stream's recency, as an allocation does, in the cycle after the refusal.
Of several such streams the lowest-numbered one is renewed, and an allocation
accepted in the next cycle takes the renewal's place. Four new registers hold
the renewed stream for that cycle. Before, a stream that fell behind at a line
end stayed live on those refused allocations but kept its old recency, so it
could be replaced as least recently used while misses still passed through
its range, and the next trigger there issued its entries a second time. The
rule is stated in :doc:`interface`, table Requests that meet, and in
:doc:`plan`, section Replay engine. Nothing else changes at the ports: the
pins, their order and shapes, the outline, the clocks and the constraints are
release 1.0's.

The regression (``make regress``, every test of the bench at seeds 1 to 72)
gives 808 of 864 passing runs on release 1.0 and 829 on release 1.1
(``runs/regress_release1_0.rst``, ``runs/regress_release1_1.rst``). The 35
runs that still fail are all of ``+test=streams`` and all of one kind: a
sequence that no stream follows when eight or twelve sequences are replayed
interleaved at full rate. The design drops those allocations for want of a
line register, as the specification states, and the check asks for more
than it states. It stays as it is, as a listed miss in ``signoff/pending``.
:doc:`design_review`, section Weaknesses found while building, gives each
cause, the rule that it breaks or not, and its fix.

The ECO
~~~~~~~

``make eco1`` synthesizes the patched copy with release 1.0's settings and
compares the result with release 1.0's synthesized netlist
(``eco/netlist_diff.py``). End points are the inputs of registers, clock
gates and macros and the output ports, with registers matched by name. An end
point is unchanged where its logic has the same structure in both netlists.
Where the structure differs, random simulation of 4,096 patterns at the
registers and inputs decides: an end point whose values differ is changed,
and one whose values agree is taken as unchanged without a proof of its own,
which the sign-off equivalence check between the final netlist and the
patched synthesis then gives. The new logic of a changed end point is the
patched netlist's cone back to nets that equal a release net, by structure
or by value and a SAT proof, and those nets are taken from the database by
the instance that drives them.

``eco/eco1.tcl`` then works on release 1.0's final database. It removes the
fill, adds the new cells, moves the changed end points onto them and removes
the cells that only the old logic read. Each new cell starts at the mean of
its connections and goes to the nearest legal site with every other cell
locked. Nets whose pins changed are routed again, with the release's own
route and its handling of DRT-1231. The release's ECO stage (``flow/eco.tcl``)
then repairs shift hold, setup and hold on the extraction where the change
moved them, and its finish stage fills the rows, so that the whole ECO runs
the same closure code as release 1.0. A register that only the patched
netlist has is added under its own name and hung on the nearest free-running
leaf buffer of the clk_mc tree that keeps at most 20 registers within 20 um.
Such registers are not stitched into a scan chain, and the chains keep their
order and length.

Status
~~~~~~

F1 (``runs/f1_eco.rst``) ran the comparison, the edit, its route and the
connectivity check to their end: 32 end points changed, 1,423 cells added, 307
removed, 2,407 nets routed again with no violation. Setup then misses by
356.8 ps at SS on the path from the candidate's line through the range compare
and the age update into the streams' ages, and the ECO stage's sizing brought
it only to -153.3 ps, so F1 was stopped there. The path is about 1.3 ns long
at SS whatever its placement, because the patch makes the ages depend on the
range compare in the same cycle. eco/0001 was therefore replaced by the
version above, which renews the stream a cycle later from four new registers.
It passes the same regression (829 of 864 runs, the same 35 listed seeds) and
the bench's function checks. Its edit, F2 (``runs/f2_eco.rst``), added the
four registers on clk_mc leaf buffers and placed 1,249 cells, but misses setup
by 255 ps on the placement estimate: the renewal was held back when the same
stream was confirmed, which put the confirmation compare in front of the age
update. The landed eco/0001 takes that confirmation out of the age update's
confirmation touch instead (F3, 634 new cells), and its placement estimate
misses by 270 ps on the path from the allocation decision into the ages,
whose new logic is deeper than release 1.0's and unsized. The age update must
let the allocation select last, as release 1.0's does, before the ECO can
close. Nothing of release 1.1 changes
the ports, the pins, the outline, the clocks or the power grid, and
:doc:`handoff` stays that of release 1.0 until release 1.1 is signed off.

Release 1.0 is rebuilt exactly by a plain ``make signoff`` of a new checkout
at the flow's default of 10 threads (run R12, ``runs/r12_rebuild.rst``): 3
hours 55 minutes, SIGNOFF PASS with 28 checks, every own check passing, and
the GDS, netlist, views, ``runs/signoff.csv`` and ``doc/skew_schedule.rst``
equal to the released ones.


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
