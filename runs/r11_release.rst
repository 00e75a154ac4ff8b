R11: release build with the later flow, and trial E4
=====================================================

R11 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
172f62d from an empty build folder, with ``TPF_THREADS=10``. 172f62d carries
the two flow changes that R10 built and R9 left out (every session reads the
sequential library without the clock gates' when condition; the Liberty
views are written from the derated flat timing, with an early model beside
the late one) and a first form of the shift hold fix below. While R11 ran
its first ECO pass, trial E4 tried the second pass of the fix, and the clone
was moved to commit 7fc3d13, which differs from 172f62d only in the two
branches of flow/eco.tcl that the second pass runs; that pass starts in a
session of its own, which read the file of 7fc3d13. Every stage before the
second pass ran code that is the same in both commits. The make was stopped
once its sign-off run had begun, as for R8 and R9, and the views were
committed (2bb4ee3). The RTL is the freeze, a712f04.

.. image:: r11_routed.png
   :width: 320

R11 after finish. The colours are those of runs/r4_r5_release.rst.

Cause of R10's shift hold miss
------------------------------

R10 missed shift hold at SS by 0.4 ps at ``mesh_miss_addr[36]`` into
``u_ingress/input_addr[36]``, where its ECO's second pass had read +5.5 ps
against budgets 15 ps tighter. The port budgets of constraints/shift.sdc
count from the register nearest the mean scan_clk arrival, which the SDC
chooses when it is read. Sign-off reads the SDC in a session of one corner
after its extraction; the ECO session read it before any parasitics, with
both corners. Timed on R10's sign-off extraction in a session of both
corners, the SDC chose ``u_replay/return_offset[3]`` and read +8.3 ps at SS;
the register nearest the SS mean alone, chosen as sign-off chooses it, was
``u_ingress/g_entry[5].addr[24]``, and with it the same session read sign-off's
-0.4 ps exactly. The functional sizing that R9's record suspected changed no
cell in R10 (its second functional session resized nothing).

The fix (7fc3d13): the second pass chooses the register nearest the mean at
both corners again on its extraction, measures for each corner how much later
that register launches and how much earlier it captures than the register a
one-corner session would choose, and tightens the input and output hold
budgets by 10 ps and by the larger of those offsets. The functional session
after it keeps the hold buffers that the shift session added
(``eco_shift2_added.txt``) and stops its sizing rounds when one gains less
than 0.1 ps. The first form in 172f62d repaired against each corner's own
register in turn; since one reference serves both corners in a session,
sign-off's SS register put FF hold at -43 ps and the repair took 346 hold
buffers, after which functional setup read -12.4 ps and the sizing rounds
took it to +3.3 ps and no further (R10's database, which reads +5.1 ps with
4 buffers). That trial was stopped; the form of 7fc3d13 is trial E4 below,
and R11's second pass ran it.

Trial E4
--------

E4 ran the second pass of 7fc3d13 on R10's first-pass database
(``eco_pass1.odb``, 4 threads), then finish and ``signoff run
signoff/tpf.toml --only parasitics,slack``. Its ECO log: reference at SS
alone ``u_ingress/g_entry[5].addr[24]``, at FF alone
``u_replay/return_offset[3]``; the register chosen for both launches 8.6 ps
later at SS, so the input budgets were taken 18.6 ps tighter and the output
budgets 10 ps; 8 hold buffers. Sign-off passed every slack item (36 of 36):
setup +5.1 ps func SS, hold +3.8 ps shift SS and FF.

Build
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - R11
   * - clean checkout to the views
     - 2 hours 58 minutes (15:57 to 18:55), 10 threads; trial E4 and a
       landing check shared the machine
   * - ECO first pass, shift session
     - shift hold -14.3 ps SS before the clk_mc trim (482 cells resized or
       swapped), -5.3 ps after it, +5.1 ps after 195 hold buffers
   * - ECO first pass, functional session
     - setup -36.3 ps on the extraction, eight sizing rounds to +11.6 ps,
       +21.6 ps after slew repair; 147 cells added or resized, 400 nets
       routed again
   * - ECO second pass, shift session
     - as in E4: 8 hold buffers, budgets 18.6 ps (inputs) and 10 ps
       (outputs) tighter, +9.3 ps SS and +4.6 ps FF against them
   * - ECO second pass, functional session
     - setup +5.1 ps, no cell changed, the 16 nets of the hold buffers
       routed

Recorded sign-off run
---------------------

``signoff run signoff/tpf.toml -j 4 --record`` on R11's build, from 2bb4ee3,
ends SIGNOFF PASS: 28 checks pass, and lock, frozen, antenna, levels, faults
and record are not applicable. It took 42 minutes (2,506 s), and
runs/signoff.csv is from it (dd39675).

.. list-table:: Burn-down, sign-off runs with extracted parasitics
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - R9
     - R11
   * - setup, func, SS, TT and FF
     - +6.8, +243.9 and +308.8 ps
     - +5.1, +203.6 and +280.6 ps
   * - setup, shift, SS, TT and FF
     - +686.7, +759.4 and +799.9 ps
     - +686.7, +762.5 and +801.8 ps
   * - hold, func, SS, TT and FF
     - +10.6, +5.7 and +3.1 ps
     - +8.8, +5.6 and +4.1 ps
   * - hold, shift, SS, TT and FF
     - +5.6, +4.2 and +0.7 ps
     - +3.8, +8.3 and +3.8 ps
   * - clk_mc sinks outside 270 to 350 ps
     - none
     - none, early from 272.7 ps, late to 349.0 ps
   * - pins over the slew limit, clock pin slew at TT
     - 0 (worst 307.9 ps), 59.0 ps
     - 0 (worst 311.2 ps at SS), 56.7 ps
   * - port-register skew in sign-off, SS
     - 20.0, 15.9 and 18.5 ps from the mean
     - 16.9 ps (clk_mc), 15.9 ps (clk_mesh), 18.7 ps (clk_fab) from the mean
   * - static IR, VDD and VSS
     - 0.86% and 1.09%
     - 0.86% and 1.09%, at the replay buffer macro
   * - DRC markers beyond the stock block's, LVS
     - 0, clean
     - 0, clean (the deck ran on 84 of 416 windows, as sign-off draws them)
   * - power at SS, workload
     - 49.27 mW
     - 49.32 mW (macros 36.25 mW)
   * - mutants, coverage
     - 26 of 30 and 19 of 20; 99.2% and 98.1%
     - 26 of 30 and 19 of 20; 99.2% and 98.1%

The worst shift hold at SS is now a scan input, ``scan_in[5]`` into
``u_replay/u_port/mc_pf_addr[27]``; the ECO tightens the functional ports'
budgets only, so the scan ports keep sign-off's margin alone.

Own checks (``make -k final-floorplan-check check-clocks scan-shift x-check
skew-schedule`` and ``make check-lef check-liberty`` beside the recorded run,
``make check-sdc`` against its reports):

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
     - 0 of 12,584 clk_mc sinks outside, early from 272.7 ps, late to
       349.0 ps; clk_mesh 105.1 to 152.7 ps; port registers within 28.6,
       13.8 and 25.2 ps
   * - hold cells, SLVT share
     - pass
     - 2,920 hold cells, 2.61% of cell area; SLVT 9.22% of cells
   * - scan shift
     - pass
     - 14,018 scan flops on eight chains, every chain flushed with 0 wrong
       and 0 unknown bits
   * - four-state reset
     - pass
     - no control output unknown after reset
   * - skew schedule
     - pass
     - generated on R11's database, equal to the committed table; 0 sinks
       with an offset, macro clock pins 332.9 to 346.8 ps late
   * - LEF
     - pass
     - outline, pins, straps and obstructions agree with the GDS
   * - Liberty
     - pass
     - 5,018 port slacks at SS and at FF, largest difference 4.1 ps
       (setup, ``mc_md_wdata[60]``) and 3.7 ps (hold); clock tree paths
       within 0.1 ps
   * - SDC
     - pass
     - every view gives sign-off's worst setup and hold slack within 0.1 ps
       in both modes at SS and FF

Release run
-----------

``signoff run signoff/tpf.toml -j 4 --release --out build/signoff/release``
on the same build, from commit dd39675 (runs/signoff.csv committed, the
pending list empty), ends SIGNOFF PASS: 29
checks pass, rebuilt (11 of 11 items) and record (20 of 20) among them, and
lock, frozen, antenna, levels and faults are not applicable. It took
44 minutes (2,619 s).
