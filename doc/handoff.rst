Hand-off
========

The processor carries twelve instances of ``tpf``, one beside each memory
controller channel. Each instance is a hard block of 158.922 x 251.64 um in
ASAP7, delivered as the views below. The block's function, ports and registers
are given in :doc:`interface`, and its clocking, resets and configuration as
seen by the processor in :doc:`integration`. This document covers what the
integration of the layout and timing needs. Every measured figure stands in
the section Figures of the last run.

Release 1.1 repairs the RTL and is laid
out anew with the ports, pin order, outline, clocks and power grid of release
1.0 (:doc:`release_notes`). Its views (run R16) are committed in
``views/``, and the figures below stay release 1.0's until release 1.1 is
signed off.

Views
-----

``make views`` writes every view from the final database into the build
folder, and ``make release-views`` copies the committed ones into ``views/``
with a manifest. The GDS, the netlist and the SPEF are not committed. The
manifest gives their size and SHA-256 and the commit that built them.

.. list-table:: Views
   :header-rows: 1
   :widths: 28 18 54

   * - File
     - Committed
     - Contents
   * - ``tpf.gds``
     - no
     - layout, standard cells included, macros as empty cells
   * - ``tpf.v``
     - no
     - flat netlist
   * - ``tpf.spef``
     - no
     - parasitics extracted from the routed database
   * - ``tpf.lef``
     - yes
     - abstract with signal pins, supply pins and obstructions
   * - ``tpf_SS.lib``, ``tpf_FF.lib``
     - yes
     - late timing model at SS (0.63 V, 100 C) and FF, one corner a file
   * - ``tpf_SS_early.lib``, ``tpf_FF_early.lib``
     - yes
     - early timing model at SS and FF, read with ``-min`` beside the late one
   * - ``tpf_func_SS.sdc``, ``tpf_func_FF.sdc``, ``tpf_shift_SS.sdc``,
       ``tpf_shift_FF.sdc``
     - yes
     - constraints of the two modes at each corner, as written by the timer
   * - ``tpf_scan_chains.txt``
     - yes
     - scan chain order
   * - ``skew_schedule.rst``
     - yes
     - clock skew schedule, also in :doc:`skew_schedule`
   * - ``MANIFEST``
     - yes
     - sizes, SHA-256 and commit of the views

The constraint views are written once for each corner, because every port
budget counts from the register nearest the mean clock arrival, and that
register is picked at each corner. A reader at FF must take the FF file.

The views are checked as their users read them by ``make check-views``, which
runs three checks on the views of the build folder.

.. list-table:: View checks
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Method and limit
   * - LEF
     - The abstract is compared with the GDS: the outline, each signal pin's
       layer, rectangle and edge against its labelled pin shape, the supply
       pins against the M9 straps, and every shape on M1 to M7 against the
       obstructions. Shapes are compared exactly, to the database unit.
   * - Liberty
     - The model of each corner is timed as a block of a larger design, and
       the flat netlist with its SPEF is timed under the same constraints. The
       clock tree paths must lie within 1 ps of the flat design's earliest and
       latest sink arrival, and every port slack within 5 ps of the flat one.
       The model session reads the late model with ``-max`` and the early
       one with ``-min``, applies the 5% derates to its own cells and 1.0 to
       the block. A port whose net reaches no cell (``ahb_htrans[0]``, which
       the AHB-Lite slave does not read) is untimed in both sessions. The
       5 ps allow for the interpolation of the model's load tables and the
       wire between a port and its driver, and are a fifth of the smallest
       setup uncertainty (25 ps).
   * - SDC
     - A fresh OpenROAD session reads the netlist, the SPEF and each written
       SDC with plain ``read_sdc``. Its worst setup and hold slack at SS and
       FF must lie within 1 ps of the sign-off run's timing reports of the
       same database, which print to 0.1 ps.

Placement
---------

The block is placed in R0, MX, MY or R180. Every signal pin lies on a layer
whose preferred direction is perpendicular to its edge (M3 and M5 on the
north and south edges, M4 and M6 on the west edge), and the supply straps are
vertical on M9. A rotation by 90 degrees would turn both against the
preferred direction of their layers, so R90, R270, MXR90 and MYR90 are not
allowed. The LEF states ``SYMMETRY X Y`` to match.

A mirror moves the pins to the opposite edge and the straps with them. MX
puts the mesh link on the south edge and the controller ports on the north
edge. MY puts AHB-Lite on the east edge and moves the M9 straps by the
mirror about the block's vertical center line. The processor's M9 grid and
bumps must then follow the straps, and the bump pattern relative to the straps
must stay as in Power, because the static drop was computed with that
pattern.

No signal uses M8 or M9 over the block. In the views of R3 the obstructions
cover M1 to M9 from x = 0 to 156.762 um, so the 2.16 um margin on the east
edge is free.

Pins
----

The controller pins are grouped by metadata bank pair, and the bits of
``mc_rd_data`` (M3) and ``mc_md_wdata`` (M5) alternate below each pair. The
controller's own data path should keep that order. The table below is written
by ``scripts/pin_table.py`` from the LEF (``make handoff-pins``).

.. include:: handoff_pins.inc

Clocks
------

clk_mc enters on the south edge, clk_mesh on the north edge and clk_fab and
scan_clk on the west edge. Each clock passes a clock mux that selects scan_clk
while ``test_mode`` is high.

The specification's insertion window for clk_mc is 270 to 350 ps at every
flop and macro clock pin, early and late with the 5% derates, and clk_mesh is
at most 350 ps. The controller and the mesh stop must balance their own
launch and capture clocks against the mean arrival at the block's port
registers, because every port budget counts from that arrival.

The timing models carry the block's derates. ``write_timing_model`` gives
their ports, arcs and output load tables; flow/views_liberty.tcl then writes
every number from the flat timing of the routed block with the 5% early and
late derates (10% on the macros): each setup and hold check, the earliest and
latest clock tree path, and the late (``tpf_CORNER.lib``) and early
(``tpf_CORNER_early.lib``) clock-to-output, each table moved to the derated
arrival with its load part scaled by the derate. A larger design reads both
files of a corner, the late one with ``read_liberty -max`` and the early one
with ``-min``, and sets a derate of 1.0 on the block's instances, for example
``set_timing_derate -early -cell_delay 1.0 [get_cells u_tpf*]`` and the same
with ``-late``. A reader that derates the block again is pessimistic by 5%
on both sides. A reader that takes the late file alone gets hold at the
outputs optimistic by up to about 110 ps at SS (measured on R8).

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 34 18 16 32

   * - Ports
     - Clock
     - Edge
     - Budget
   * - ``mesh_miss_valid``, ``mesh_miss_addr``
     - clk_mesh
     - north
     - 410 ps input
   * - ``mesh_miss_ready``
     - clk_mesh
     - north
     - 410 ps output
   * - ``mc_pf_*`` and ``mc_md_*`` outputs
     - clk_mc
     - south
     - 500 ps output
   * - ``mc_rd_*``, ``mc_pf_ready``, ``mc_md_ready``, ``mc_dq_level``
     - clk_mc
     - south
     - 625 ps input
   * - AHB-Lite
     - clk_fab
     - west
     - 1,375 ps input and output
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - west
     - 4 ns input and output, in shift
   * - every other functional port, in shift
     - scan_clk
     - its own edge
     - 4 ns input and output, from the mean scan_clk arrival

Resets
------

The three resets are active low, asynchronous and independent, and may be
asserted and released in any order. Each must stay low for its minimum
length. :doc:`integration`, section Resets, derives the lengths, and
:doc:`interface`, section Resets, says what each port does in reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Minimum low
     - Clears
   * - ``rst_mesh_n``
     - 20 ns
     - the clk_mesh logic and both sides of the ingress FIFO
   * - ``rst_mc_n``
     - 40 ns
     - the clk_mc logic, both sides of the ingress FIFO and of the
       configuration crossing, and starts the quiet period of 1,024 clk_mc
       cycles in which read returns are dropped
   * - ``rst_fab_n``
     - 40 ns
     - the registers and both sides of the configuration crossing

After the resets, software follows the configuration sequence of
:doc:`integration`: it waits for STATUS.cfg_loaded, clears the index table in
DRAM, writes the bases, sizes and scheduling fields, and then sets the enables
in CTRL. Every instance needs its own history region and index table.

Scan
----

In shift ``test_mode`` and ``scan_en`` are high and all eight chains run on
scan_clk at 100 MHz. In functional mode both are tied low. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 5 hold clk_mc flops, chain 6
clk_mesh flops and chain 7 clk_fab flops, and no chain crosses a clock domain.
The scan flops drive the chain from QN, so every bit is inverted once per
flop. Each chain ends in a lockup latch on its last flop's clock, so
``scan_out`` changes after the falling edge of scan_clk. In shift the tester
drives and strobes the functional ports on scan_clk too, with the 4 ns budget
of the scan ports, counted from the mean scan_clk arrival at the registers.
In shift, scan_clk enters the clk_mesh tree through a chain of buffers on the
scan input of its clock mux, so that the clk_mesh registers, and the register
of ``mesh_miss_ready`` among them, are clocked near that mean.
``tpf_scan_chains.txt`` lists each chain with its clock, length and
polarity, and then its flops in order from ``scan_in``, each with the polarity
of its bit as seen at ``scan_in``. The file is traced from the routed
database when the views are written, and the views fail when a chain forks,
ends elsewhere, mixes clocks or leaves a scan flop out.

Power
-----

The block has one supply pair, VDD and VSS, on M9 straps of 1.44 um at a
pitch of 5.0 um per rail, which cover the core. It is fed from the processor's
bump array on a 50 um pitch per rail, 15 bumps per rail in three columns and
five rows. VDD pads are centred at x = 30.66, 80.66 and 130.66 um and
y = 13 to 213 um, and VSS pads at x = 28.16, 78.16 and 128.16 um and
y = 38 to 238 um, so the VSS rows lie 25 um above the VDD rows. Each 16 um pad
covers three straps of its rail, and for the static IR analysis each of those
straps takes three source points 6 um apart under the pad, 135 points per rail.
The macros are assumed at 3 mW for each 256x128 or 2048x39 macro and 1.5 mW for
each smaller one, at full rate, 18 mW for the seven. Their Liberty views are
typical only, so every power and drop figure is an estimate.

Figures of the last run
-----------------------

The figures below come from run R11, the release build, from its recorded
sign-off run and from the project's own checks and ``make check-views`` on
its database (runs/r11_release.rst).

.. list-table:: Mean clock arrival at the port registers, sign-off run of R11
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk_mc
     - 304.4
     - 238.5
     - 203.0
   * - clk_mesh
     - 132.2
     - 98.6
     - 80.5
   * - clk_fab
     - 154.7
     - 117.9
     - 98.4
   * - scan_clk, shift
     - 460.3
     - 362.7
     - 310.5

Every port budget counts from these arrivals, which include the BUFx2 cell
that drives each clock port in the sign-off run. At SS with the derates the
clk_mc sinks lie from 272.7 ps early to 349.0 ps late
(scripts/check_clocks.tcl), all 12,584 inside the window of 270 to 350 ps,
and the eight macro clock pins from 332.9 to 346.8 ps late. clk_mesh lies
from 105.1 to 152.7 ps and clk_fab from 124.3 to 176.3 ps. The port
registers of each domain lie within 28.6 ps (clk_mc), 13.8 ps (clk_mesh) and
25.2 ps (clk_fab) of each other.

.. list-table:: Clock insertion delay from the port, timing models of R11
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS, earliest to latest (ps)
     - FF, earliest to latest (ps)
     - Limit
   * - clk_mc
     - 268.2 to 343.0
     - 179.0 to 233.4
     - 270 to 350 ps at SS with the derates, measured with the port's
       BUFx2 driver
   * - clk_mesh
     - 84.7 to 129.5
     - 56.0 to 82.9
     - at most 350 ps
   * - clk_fab
     - 103.8 to 153.4
     - 70.9 to 103.5
     - none

The timing models time the clock tree from the pin with no driving cell,
while scripts/check_clocks.tcl reads the constraints, which drive each clock
port with BUFx2. The earliest clk_mc sink reads 268.2 ps in the model (and in
the flat session that the Liberty check compares it with) and 272.7 ps in
the clock check; the driving cell is the likely cause of the difference,
which has not been measured on its own. A top level that drives the clock pin
harder than a BUFx2 must check the window with its own driver.

.. list-table:: Scan chains, views of R11
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - Polarity at ``scan_out``
   * - 0 to 5
     - clk_mc
     - 2,095
     - inverted
   * - 6
     - clk_mesh
     - 711
     - inverted
   * - 7
     - clk_fab
     - 737
     - inverted

.. list-table:: Power and static drop at SS, sign-off run of R11
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - One instance
     - Twelve instances
   * - workload power, all
     - 49.3 mW
     - 592 mW
   * - of which macros, as the power analysis counts them
     - 36.2 mW
     - 435 mW
   * - static drop on VDD (limit 2%)
     - 0.86%, 5.4 mV
     -
   * - static drop on VSS (limit 2%)
     - 1.09%, 6.9 mV
     -

Both drops peak at the replay buffer in the middle of the core. The drop of
the processor's own grid and package adds to the block's.

.. list-table:: View checks on R11
   :header-rows: 1
   :widths: 14 14 72

   * - Check
     - Result
     - Figures
   * - LEF
     - pass
     - outline, signal pins by edge and layer, supply straps and the
       obstructions of M1 to M7 agree with the GDS
   * - Liberty
     - pass
     - 5,018 port slacks compared at SS and at FF; the largest difference
       from flat is 4.1 ps (setup, ``mc_md_wdata[60]``) and 3.7 ps (hold),
       within the 5 ps tolerance; clock tree paths within 0.1 ps
   * - SDC
     - pass
     - A fresh session on the netlist, the SPEF and each view gives the
       sign-off run's worst setup and hold slacks at SS and FF in both modes
       within 0.1 ps: func +5.1 / +8.8 ps (SS) and +280.6 / +4.1 ps (FF),
       shift +686.7 / +3.8 ps (SS) and +801.8 / +3.8 ps (FF)

Known limitations
-----------------

The recorded sign-off run and the release run of the release build R11
passed every check, and the project's own checks, the view checks among
them, pass; ``signoff/pending`` lists nothing. The weaknesses of the design
in :doc:`design_review`, section Weaknesses found while building, remain, and
two properties of the views bear on integration.

.. list-table:: Limits of the views
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Effect on integration
   * - timing model
     - The model agrees with flat timing within 5 ps at the ports when it is
       read as stated in Clocks, late model with ``-max``, early with
       ``-min`` and a derate of 1.0 on the block. The macros' Liberty views
       are typical only, so every path through a macro is an estimate.
   * - shift constraints
     - The shift views count the port budgets from the register nearest the
       mean scan_clk arrival, which each corner's session chooses on its own
       extracted timing (``u_ingress/g_entry[5].addr[24]`` at SS and
       ``u_replay/return_offset[3]`` at FF in R11). A top-level session that
       reads the block with other parasitics may choose another register,
       and its shift slacks at the ports then move by that register's offset
       (8.6 ps apart at SS on the ECO stage's extraction of R11).

.. list-table:: Weaknesses of the design
   :header-rows: 1
   :widths: 40 60

   * - Weakness
     - Effect on integration
   * - Two line registers limit coverage with interleaved streams.
     - About 91% of the successors are prefetched with two streams.
   * - Writes are spaced at least five cycles and reads four.
     - At full rate index traffic is dropped first.
   * - The eight-cycle delay before a crossing clears is not shown to be
       needed.
     - None. The reset lengths include it.
   * - Catch-up assumes an allocation four cycles after its trigger.
     - None at the ports.
   * - A read that the controller holds at the metadata port while its line
       fills loses that history line.
     - A controller that holds a metadata read for many misses sees one lost
       history line, with break set on the next, as doc/interface.rst states.
   * - With three or more sequences interleaved at full rate, a sequence can
       get no stream, because two line registers serve all streams.
     - Coverage with many interleaved streams varies with the miss pattern.
