Release 1.1 clock ECO, runs T1, R15 and R16
===========================================

R14's recorded sign-off run failed on clock pin slew at TT (69.7 ps on 5 of
14,207 pins, limit 60), and check_clocks found 3 clk_mc sinks outside the
insertion window. Every one of these pins lay behind a leaf driver of two
registers far apart, or below a buffer that the clock trim could not slow
further. The clock ECO stage (flow/eco_clock.tcl, described in
:doc:`../doc/plan`, section Clock tree) mends them on the routed database.
Each run below starts from R14's eco.odb, the database that R14's own ECO
stage wrote from ffd944e's RTL and flow, and runs the stage, the finish step
and the views at 10 threads unless it names another count.

Cause
-----

The tree stage splits a leaf group while it is wider than 20 um, but keeps a
group of two registers whole. R14 had 44 such leaf drivers whose registers
lay 20 to 115 um apart. On R14's sign-off extraction the widest read at SS:

.. code-block:: text

   u_config/u_ahb/u_index_base_low_gate.u_cell_split1  ICGx2_SL  2 sinks 52.1 um  slew 91.9 ps
   u_scheduler/g_table_entry[14].u_gate.u_cell_split5  ICGx5_SL  2 sinks 114.5 um slew 83.6 ps
   u_scheduler/g_table_entry[15].u_gate.u_cell_split4  ICGx5_SL  2 sinks 112.6 um slew 81.5 ps
   u_scheduler/g_table_entry[12].u_gate.u_cell_split5  ICGx5_SL  2 sinks 112.0 um slew 75.8 ps

The late sink (``u_scheduler/return_pin_data[245]``, 353.3 ps) lay 55 um
from the other sink of ``clk_mc_leaf_60``. The two early sinks
(``u_replay/u_port/mc_pf_addr[37]`` and ``[6]``, 267.5 ps) hung from a clock
gate that was already at its slowest master, below a buffer that was already
LVT. Timed on the extraction, a smaller clock gate was faster still, while
that buffer one size down (BUFx10) moved its 72 sinks to 273.5 to 332.8 ps.

Trials
------

T1 (8 threads) split all 44 wide leaf drivers. The copies' inputs
lengthened the tree nets above them, and on the extraction of that route 73
sinks lay outside the window, late to 355.3 ps, with hold -5.4 ps at FF. The
choice of masters brought back 12 of them. T1 was stopped in its second
pass. An earlier form of the stage, which split the same 44 drivers and
chose masters with the changed tree nets timed on their placement estimate,
reported 85 sinks outside the window and was stopped before its route.

R15 (d6f4bce, clone of R14 moved to that commit) split only the five wide
drivers over 70 ps of clock pin slew at SS and chose masters for leaf drivers
outside the window and for every leaf driver over 70 ps at SS. It changed 21
masters (20 of them narrow clock gates over 70 ps at SS, eight in
``u_ingress``), moved ``return_pin_data[245]`` to ``clk_mc_leaf_64``
(6.5 um away) and added 3 hold buffers. Its sign-off run (R14's build folder,
views committed as df5fbe8) ends SIGNOFF FAIL:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 626 s
           fail hold/func/FF: -0.001274 ns (at least 0), u_ingress/g_entry[1].addr[12]$_DFF_P_/QN to u_ingress/g_entry[0].addr[12]$_DFF_P_/SI; 4 of 29643 endpoints miss
           fail hold/shift/FF: -0.001274 ns (at least 0), u_ingress/g_entry[1].addr[12]$_DFF_P_/QN to u_ingress/g_entry[0].addr[12]$_DFF_P_/SI; 4 of 16750 endpoints miss
   FAIL  clocks       16 of 17 items passed, 1485 s
           fail pending/slew/*/TT: nothing fails under the pending row tpf:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL tpf (not signed off): 25 passed; failed: slack, clocks; open: mutants

Clock pin slew at TT fell to 51.5 ps, and clocks failed only on its stale
pending row. The clock gate of ``u_ingress/g_entry[1]`` had gone from ICGx3
to ICGx4 and that of ``g_entry[0]`` had not, which took 4.5 ps of hold from
the chain link between them; the stage's hold repair, with a margin of 3 ps,
had met it on the estimate of the resized gates' nets. These gates read at
most 58.6 ps at TT in R14, so they needed no change. check_clocks found one
sink at 269.99 ps (``u_cache/alloc_line[9]``), chosen at 270.1 ps on the
extraction of the first pass.

R16
---

R16 (d91cc1e) keeps R15's first pass, which no later commit changed, and
runs the second pass again. It chooses masters only for the split drivers and
for leaf drivers with a sink outside the window or within 1 ps of its edges,
and repairs hold with a margin of 5 ps.

The second pass changed five masters. The leaf buffer of the replay
buffer's macro clock pins, 0.2 ps inside the guard at 349.2 ps, went from
BUFx8 to BUFx10. Four tree buffers one and two levels above leaf drivers
outside the window took other sizes, ``clk_mc_tree_1011001`` (above the
early clock gate) among them, from BUFx12f LVT to BUFx8 SLVT. The pass moved
``return_pin_data[245]`` to ``clk_mc_leaf_64`` as in R15, and its hold repair
took FF hold from -4.3 ps, left by the first pass's split, to +5.0 ps on its
own timing. The route of the 54 changed nets ended with 0 violations. The
stage took 19 minutes for the first pass and 23 for the second, and the
finish step and views 17 more. Its views are committed as
82218a6, and the recorded sign-off run
(``signoff run signoff/tpf.toml -j 12 --record``, 34 minutes, same build
folder, clone moved to 82218a6) ends SIGNOFF OPEN, with every check passed
except mutants, which is open on its listed row:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 872 s
   OPEN  mutants      1 of 2 items passed, 847 s
   PASS  clocks       16 of 16 items passed, 1791 s
   SIGNOFF OPEN tpf (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record

.. image:: r16_routed.png
   :width: 300

.. list-table:: R14, R15 and R16
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - R14
     - R15
     - R16
   * - setup, func, SS / TT / FF
     - +7.3 / +262.6 / +318.5 ps
     - +7.2 / +262.8 / +318.8 ps
     - +6.5 / +262.6 / +319.0 ps
   * - hold, func, SS / TT / FF
     - +13.9 / +9.0 / +3.3 ps
     - +12.5 / +5.0 / -1.3 ps
     - +13.9 / +9.0 / +4.8 ps
   * - hold, shift, SS / TT / FF
     - +13.0 / +9.0 / +4.9 ps
     - +12.2 / +5.0 / -1.3 ps
     - +13.1 / +9.0 / +4.8 ps
   * - clock pin slew at TT (limit 60)
     - 69.7 ps, 5 pins over
     - 51.5 ps
     - 58.6 ps
   * - clk_mc insertion (check_clocks)
     - 267.5 to 353.3 ps, 3 outside
     - 270.0 to 348.7 ps, 1 outside
     - 271.2 to 348.7 ps, 0 of 12,765 outside
   * - port-register skew (check_clocks)
     - 41.4 / 18.1 / 32.6 ps
     - 24.5 / 18.9 / 32.6 ps
     - 24.5 / 18.1 / 32.6 ps
   * - hold cells, SLVT share
     - 2.71% (3,102), 8.58%
     - 2.71% (3,105), 8.59%
     - 2.73% (3,124), 8.59%
   * - standard cells routed, cell area
     - 75,358, 11,681 um²
     - 75,366, 11,683 um²
     - 75,385, 11,685 um²

The worst clock pin at TT in R16 is ``u_ingress/g_entry[1].addr[39]``
(58.6 ps), under a narrow clock gate that no run changed. IR drop (0.88%
VDD, 1.09% VSS), power (49.6 mW at SS), the worst slew (303 ps at SS), DRC,
LVS and the chains (six of 2,121 to 2,126 flops, 711 and 737) are R14's. The
setup, hold, IR drop and power figures rest on the typical-only SRAM views
and are estimates.

Every own check passes on R16: floorplan (``--routed``, 76,619 routed nets
on M1 to M7, starting utilization 53.27%, aspect 1.600), check_clocks (window,
port-register skew, hold cells, SLVT share), scan shift through all 8 chains,
four-state reset, skew schedule (no offsets), check-lef, check-liberty
(largest gap 3.4 ps at ``mc_md_wdata[170]``) and check-sdc (the SDC views
give sign-off's slacks within 0.1 ps in both modes at SS and FF).

The database was built stage by stage rather than by one ``make signoff``:
R14's stages up to eco.odb (ffd944e), the clock ECO's first pass at d6f4bce
and its second pass at d91cc1e, which differ from later commits only in the
second pass and in comments. The procedures that flow/eco.tcl shares with
the clock ECO stage moved unchanged to flow/eco_procs.tcl after R14. The ECO
stage of 3c8096d, run again from R14's routed.odb at 10 threads, wrote the
same trim, SPEF files and shift hold buffers as R14's, and a database whose
DEF is identical to that of R14's eco.odb. A plain ``make signoff`` of the
release commit runs the same stages at the same thread count, and has not
been run.
