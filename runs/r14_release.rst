Release 1.1 layout, runs P0, P1, R13 and R14
============================================

Release 1.1 is laid out from its repaired RTL by the release flow, unchanged
since release 1.0, at the default of 10 threads unless a run names another
count. P0 and P1 are placements of intermediate RTL. R13 was the first full
build and was stopped in its detailed route when the duplicate rule changed
the RTL again. R14 is the release build.

Placements of intermediate RTL
------------------------------

P0 placed release 1.0's RTL with the renewal of a refused allocation
(afbf682, 8 threads), and P1 added the catch-up, the first form of the
single-issue rule and the port rule for bursts of returns (273924a, 8
threads). R13 built 8943390, which also holds the region and lookups repairs.
Each was judged on the placement estimate, before the clock tree.

.. list-table:: Placement estimates at SS, clk_mc
   :header-rows: 1
   :widths: 10 20 14 14 42

   * - Run
     - Commit
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - P0
     - afbf682
     - -10.2
     - -0.04
     - into ``u_replay/candidate_first_addr``
   * - P1
     - 273924a
     - -46.3
     - -1.51
     - ``u_scheduler/bucket_return_buffer`` to ``u_backing/buffer_swap``,
       logic that the repairs do not touch
   * - R13
     - 8943390
     - -103.1
     - -5.09
     - ``u_cache/alloc_valid`` through the catch-up compare into
       ``u_replay/candidate_second_addr``, with a 44-load net on one BUFx2

The worst paths of P1 and R13 lie in logic that release 1.0 already had,
and placement leaves them poorly buffered. In R13 the repair stage after the
clock tree took the estimate to +46.0 ps setup and +3.3 ps hold, and global
route to 0 overflow on every layer and +8.9 ps setup, +5.0 ps hold with the
correlated wire estimates (its groute log):

.. code-block:: text

   Total          4748759       1273568           26.82%             0 /  0 /  0
   worst slack max 8.86
   worst slack min 5.00
   tns max 0.00

R13 was stopped in detailed route once ``+test=streams +seed=65`` showed an
address issued twice by two live streams, whose repair (ffd944e) changes the
replay engine.

R14
---

R14 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ffd944e
at 10 threads: 2 hours 43 minutes from 18:47 to the views. Its placement
estimate read -85.3 ps (-4.22 ns), the repair after the clock tree +58.5 ps
setup and +3.2 ps hold, global route 0 overflow with +10.7 ps setup and
+5.0 ps hold, and detailed route ended with 0 violations. The ECO stage's
first pass read +0.5 ps setup at SS, and its second pass +7.3 ps setup and
+3.3 ps hold at FF. The clone was moved to d348b57 during detailed route and
to 4714bda (the committed views) before the sign-off run; those commits change
the bench, the sign-off configuration, the views and documents only, which no
stage of the flow reads. The make was stopped when its own sign-off run began,
because the committed views were release 1.0's. ``make release-views`` then
copied the views (4714bda), and the recorded run
``signoff run signoff/tpf.toml -j 13 --record`` ran on the same build.

.. image:: r14_routed.png
   :width: 300

The recorded run ends SIGNOFF FAIL: 26 checks pass, mutants is open on its
listed row and clocks fails on clock pin slew.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 712 s
   OPEN  mutants      1 of 2 items passed, 773 s
   FAIL  clocks       14 of 16 items passed, 1577 s
           fail slew/func/TT: 69.713 ps (at most 60), u_scheduler/g_table_entry[14].bucket$_DFF_P_/CLK; 5 of 14207 pins over
   SIGNOFF FAIL tpf (not signed off): 26 passed; failed: clocks; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table:: Release 1.1 (R14) beside release 1.0 (R11)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - R11
     - R14
   * - setup, func, SS / TT / FF
     - +5.1 / +203.6 / +280.6 ps
     - +7.3 / +262.6 / +318.5 ps
   * - hold, func, SS / TT / FF
     - +8.8 / +5.6 / +4.1 ps
     - +13.9 / +9.0 / +3.3 ps
   * - hold, shift, SS / TT / FF
     - +3.8 / +8.3 / +3.8 ps
     - +13.0 / +9.0 / +4.9 ps
   * - clk_mc insertion (check_clocks)
     - 272.7 to 349.0 ps, 0 outside
     - 267.5 to 353.3 ps, 3 of 12,765 outside
   * - clock pin slew at TT
     - 56.7 ps
     - 69.7 ps on 5 pins (limit 60)
   * - port-register skew (check_clocks)
     - 28.6 / 13.8 / 25.2 ps
     - 41.4 / 18.1 / 32.6 ps
   * - hold cells, SLVT share
     - 2.61%, 9.22%
     - 2.71% (3,102 cells), 8.58%
   * - static IR drop VDD / VSS
     - 0.86% / 1.09%
     - 0.88% / 1.09%
   * - worst slew
     - 311.2 ps
     - 303.0 ps at SS
   * - power at SS, workload
     - 49.3 mW
     - 49.6 mW
   * - cells, synthesized / standard cells routed
     - 67,140 / 73,186
     - 68,779 / 75,358
   * - scan chains
     - 8
     - 8 (six of 2,121 to 2,126 flops, two of 711 and 737)

Own checks on R14: floorplan (``--routed``, 76,592 routed signal and clock
nets read on M1 to M7), scan shift through all 8 chains, four-state reset,
skew schedule (0 sinks with an offset), check-lef and check-liberty (SS and FF,
largest gap 3.4 ps at mc_md_wdata[170]) pass. check_clocks fails on the three
sinks outside the insertion window (listed). check-sdc passes: the SDC views
read in a fresh session give sign-off's slacks within 0.1 ps in both modes at
SS and FF (func setup +7.3 ps at SS, shift setup +694.5 ps at SS). The setup, hold, IR drop and power figures rest on the
typical-only SRAM views and are estimates.

Open: the five clock pins over 60 ps at TT and the three window misses lie in
one leaf group of the u_scheduler registers. The next step is a scripted clock
ECO on R14's routed database (resize or split that leaf buffer), then
extraction and the views again.
