R8: release build from a clean checkout
=======================================

R8 is ``make signoff`` on a clean clone of commit a825243, from an empty build
folder, with the flow's 8 threads. The make was stopped when the views were
written and its sign-off run had begun, so that the sign-off run could time
views committed from this very build: the views were committed (36a2ce6,
which changes only views, documents and the manifest script), the clone was
moved to that commit, which leaves every flow input as it was, and the
recorded sign-off run (``signoff run signoff/tpf.toml -j 4 --record``) and
``make own-checks`` were run on the same build. The RTL is the freeze,
a712f04. Synthesis and placement came out as in R5 to R7 (worst slack
-30.99 ps and TNS -607.27 ns after placement).

.. image:: r8_routed.png
   :width: 320

The colours are those of runs/r4_r5_release.rst.

Causes taken from R7, and what changed
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Cause in R7
     - Measurement
     - Change in R8 (commits ed013d5, afb6bcb and a825243)
   * - the lock refused ``against = "pin"`` for mesh_miss_ready in
       signoff/tpf.toml, a file that is not locked, since it moves a locked
       port budget
     - the register of mesh_miss_ready lies on the clk_mesh tree, which
       scan_clk reached in shift about 300 ps before its mean arrival
     - the entry is gone, and mesh_miss_ready takes the shift budget of every
       port; a chain of 15 BUFx2 cells on the scan input of the clk_mesh mux,
       which no functional path passes, brings the 712 clk_mesh registers to
       462.6 ps against a mean of 481.3 ps in shift at SS on the estimate
       (flow/scan_balance.tcl, in the repair stage)
   * - setup -12 ps after the ECO
     - six sizing rounds on the extraction reached -6.7 ps; the last
       buffering repair read +30 ps on the placement estimate of the nets that
       it changed and -12 ps on the extraction of its route
     - up to ten sizing rounds; the buffering repair runs only where sizing
       has not met setup; a second ECO pass extracts the first pass's route
       and sizes again where setup is still missed
   * - 7 clk_mc sinks 0.6 ps late under one clock gate
     - the gate was already the largest SLVT clock gate, and the trim could
       only delay a sink
     - the trim may also take the buffer above a group of leaf drivers one
       size up

Stage by stage
--------------

Times are wall times while trial runs shared the machine (7 more threads
until the ECO stage).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Stage
     - Result (SS with the derates unless named)
   * - synthesis to placement
     - 11 minutes; 66,979 cells after placement, as in R5 to R7
   * - clock tree and schedule
     - 11 minutes, as in R7
   * - repair, scan delay chain and shift hold
     - 11 minutes; setup +41.7 ps and hold +3.1 ps after repair, as in R7;
       15 buffers on the scan input of the clk_mesh mux; 303 shift hold
       buffers
   * - global route
     - 8 minutes with the shift stage; no overflow; setup +0.7 ps after
       repair; shift hold -44.6 ps against the budgets 30 ps tighter, 265 hold
       buffers
   * - detailed route
     - 0 markers, 45 minutes
   * - ECO, first pass, shift session
     - trim: 3,350 sinks outside as routed, none on the trim's timing after
       557 cells changed (107 buffers above the leaf drivers); shift hold
       -7.5 ps SS and -0.4 ps FF after the trim, 210 hold buffers, +5.1 and
       +5.0 ps on the estimate; 428 nets to route again; 7 minutes
   * - ECO, first pass, functional session
     - setup -51.4 ps on the extraction; seven sizing rounds -43.5, -34.5,
       -16.2, -5.0, -8.6, -2.5 and +4.4 ps; repair_design 52 buffers in 33
       nets; +4.8 ps, so no buffering repair; no hold repair needed; 163
       cells added or resized, 140 nets routed again; DRT-1231 twice, each
       time on a scan enable pin, whose net was routed again; 0 markers,
       connectivity check passed; 62 minutes
   * - ECO, second pass
     - setup +6.8 ps and hold +10.6 ps (SS) and +3.1 ps (FF) on the
       extraction of the first pass's route: no cell changed, and the first
       pass's database stands; 6 minutes
   * - finish and views
     - 10 minutes

From the empty build folder to the views took 2 hours 50 minutes (10,181 s).

Sign-off
--------

The recorded sign-off run (``--record``, which wrote runs/signoff.csv) ends
SIGNOFF OPEN: 27 checks pass, rebuilt among them, and slack is open on one
item, hold in shift at SS, listed in signoff/pending. It took 39 minutes.

.. list-table:: Burn-down, sign-off runs with extracted parasitics
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - R7
     - R8
   * - setup, func, SS
     - -12.1 ps, 17 endpoints, -0.10 ns
     - +6.8 ps
   * - setup, func, TT and FF
     - +188.7 ps and +266.6 ps
     - +243.9 ps and +308.8 ps
   * - setup, shift, SS
     - +684.6 ps
     - +686.7 ps
   * - hold, func, SS, TT and FF
     - +8.8, +6.4 and +2.7 ps
     - +10.6, +5.7 and +3.1 ps
   * - hold, shift, SS, TT and FF
     - +8.8, +6.5 and +2.2 ps
     - -3.2 ps (1 of 16,557 endpoints, mesh_miss_addr[31] into
       u_ingress/input_addr[31]), +4.2 and +0.7 ps
   * - output hold, shift
     - met, against the scan_clk pin
     - met, against the mean scan_clk arrival
   * - clk_mc sinks outside 270 to 350 ps
     - 7 of 12,584, late by up to 0.6 ps
     - none, early from 270.9 ps, late to 349.0 ps
   * - macro clock pins
     - 333.8 to 346.0 ps late
     - inside the window (skew schedule check)
   * - pins over the slew limit
     - 0 (worst 315.4 ps at FF)
     - 0 (worst 307.9 ps at SS)
   * - clock pin slew at TT
     - 54.8 ps
     - 59.0 ps (limit 60), at a clk_mesh register
   * - static IR, VDD and VSS
     - 0.86% and 1.09%
     - 0.86% and 1.09%
   * - DRC markers beyond the stock block's, LVS
     - 0, clean
     - 0, clean
   * - hold cells, SLVT share
     - 2.66%, 9.17%
     - 2.60%, 9.15%
   * - standard cells, cell area
     - 73,212, 11,405 um²
     - 73,163, 11,400 um²
   * - power at SS, workload
     - 49.3 mW
     - 49.3 mW

Worst setup path of R8 (timing/func/SS): u_cache/alloc_valid to
u_replay/candidate_first_addr[6], +6.8 ps, the path that R7 missed.

The one miss, at SS in shift: mesh_miss_addr[31] into u_ingress/input_addr[31],
-3.2 ps. The scan delay chain clocks the clk_mesh registers in shift near the
mean scan_clk arrival, so their inputs need hold delay against the port
budget, as the clk_mc inputs do. The ECO's shift session repaired them to
+5.1 ps on the placement estimate of its new buffers; its extraction of the
routed result reads +5.8 ps at SS, where sign-off reads -3.2 ps, because each
reader measures the mean scan_clk arrival, from which the budget counts, for
itself (the SDC check below reads +16.2 ps for the same view).

Own checks on R8 (``make own-checks``):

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
     - pass
     - no clk_mc sink outside, early from 270.9 ps, late to 349.0 ps; port
       registers within 32.8, 14.3 and 24.8 ps
   * - hold cells, SLVT share
     - pass
     - 2,899 hold cells, 2.60% of cell area; SLVT 9.15% of cells
   * - scan shift
     - pass
     - every chain traced and flushed, each ending in its lockup latch
   * - four-state reset
     - pass
     - no control output unknown after reset
   * - skew schedule
     - pass
     - no offset sink; the eight macro clock pins 333.1 to 341.6 ps late
   * - LEF
     - pass
     - outline, pins, straps and obstructions agree with the GDS
   * - Liberty
     - fail
     - 5,014 items at SS and 4,996 at FF outside the tolerance, the model
       optimistic at the ports
   * - SDC
     - fail
     - func views equal sign-off; shift views off by 1.4 to 19.4 ps (hold at
       SS: +16.2 ps fresh, -3.2 ps in sign-off)

clk_mc arrivals after the ECO (scripts/check_clocks.tcl on the views' SPEF,
SS with the derates, 10 ps bins)::

    from   early   late
     270    5351      0
     280    6995      0
     290     237      0
     300       1      0
     310       0    217
     320       0   7383
     330       0   4805
     340       0    179

``make own-checks`` ran beside the recorded sign-off run (the SDC check was
run again after it, since it reads that run's reports).

Release run
-----------

With runs/signoff.csv committed (facd5e9), ``signoff run signoff/tpf.toml -j 4
--release`` on the same build ends SIGNOFF FAIL: 28 checks pass, rebuilt and
record among them, and slack fails on the same shift hold endpoint (-3.2 ps
at SS), since the release bars allow no open item. It took 41 minutes.

Trials beside R8
----------------

P3, a fanout limit at placement. With ``set_max_fanout 32`` before the
placement stage's repair_design, meant to split the nets of 82 and 71 loads
of R7's worst path, repair inserted 789 buffers in 499 nets (142 in 79
without the limit), and the placed database read -211.5 ps and -30,879 ns of
TNS, against -31.0 ps and -607 ns: the limit buffered every wide net on the
replay engine's paths to the controller port (worst path into
u_replay/u_port/mc_pf_addr[6]). The run was stopped after placement and the
change dropped.

E2, the second ECO pass alone on a routed database. Built like R8 with 7
threads, whose detailed route differs slightly from R8's 8 (-53.2 ps against
-51.4 ps of setup on extraction), the routed database was given to the
second pass as if it were the first pass's output. Six sizing rounds on the
extraction went -45.4, -36.3, -18.3, -5.3, -1.3 and +4.4 ps; 76 cells
changed, 5 hold buffers, 68 nets routed again. Extraction of that route read
-0.6 ps: placing and routing the resized cells took 5.0 ps. The second pass
now sizes until +5 ps (commit after R8; not yet in a full run).

E3, shift hold in the second pass. The second pass of the commit after R8
was run on R8's first-pass database (eco_pass1.odb), then finish and
``signoff run --only parasitics,slack``. Its new shift session read shift hold
at SS of +5.8 ps on its own extraction, where R8's sign-off read -3.2 ps on
the same route. A first try with a hold margin of 10 ps on every endpoint took
1,289 hold buffers, mostly on chain links, and was stopped. With the port
budgets taken 15 ps tighter instead (hold margin 3 ps), it inserted 4 hold
buffers and routed 8 nets again; the functional session found setup at
+6.8 ps and changed nothing. Sign-off of the result passed every slack item
in both modes at SS, TT and FF: setup +6.8 ps at SS in func, hold in shift
+5.6 ps at SS (was -3.2 ps), +4.2 ps at TT and +0.7 ps at FF, hold in func
+10.6 ps at SS and +3.1 ps at FF. Its slack check still failed, because the
pending row for slack then had nothing under it. No other check was run on
E3, and no full run has yet been made with this pass.
