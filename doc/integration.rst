Integration notes
=================

The processor carries twelve instances of ``tpf``, one beside each memory
controller channel. Each instance takes its clk_mc from its own controller and
its clk_mesh from its own mesh stop. clk_fab and the AHB-Lite fabric may be
shared. The instances are identical and have one ID value, so software tells
them apart by their AHB-Lite base addresses.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Source and use
   * - ``clk_mc``
     - 800 MHz
     - the channel's controller, DDR5-6400 at 1:4, main clock
   * - ``clk_mesh``
     - 1.1 GHz
     - the mesh stop, asynchronous to clk_mc
   * - ``clk_fab``
     - 400 MHz
     - the fabric, for AHB-Lite, asynchronous
   * - ``scan_clk``
     - 100 MHz
     - scan shift only

The block's clk_mc insertion delay is 270 to 350 ps at every sink, to balance
with the controller and the mesh stop, and clk_mesh insertion is at most 350 ps.
Port timing assumes the controller and the mesh stop launch and capture with the
same latencies.

Resets
------

Each reset is active low and may be asserted and released at any time, in any
order and independently. Each must stay low for at least its minimum length.

.. list-table:: Reset pins
   :header-rows: 1
   :widths: 18 42 20 20

   * - Pin
     - Reaches
     - Needed
     - Minimum low
   * - ``rst_mesh_n``
     - clk_mesh, the FIFO on both sides
     - 15 ns
     - 20 ns
   * - ``rst_mc_n``
     - clk_mc, the FIFO and the configuration crossing on both sides
     - 30 ns
     - 40 ns
   * - ``rst_fab_n``
     - clk_fab, the configuration crossing on both sides
     - 30 ns
     - 40 ns

A pin reaches each clock through a two-flop synchronizer, so it acts at the
third edge after it falls, or the fourth when the synchronizer goes metastable.
Each side of a crossing stops its port at that edge and clears its pointers or
toggles eight of its own cycles later.

.. list-table:: Reset timing after the pin falls
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Period
     - Reset acts
     - Clear done
   * - clk_mesh
     - 0.909 ns
     - 1.82 to 3.64 ns
     - 9.09 to 10.9 ns
   * - clk_mc
     - 1.250 ns
     - 2.5 to 5.0 ns
     - 12.5 to 15.0 ns
   * - clk_fab
     - 2.500 ns
     - 5.0 to 10.0 ns
     - 25.0 to 30.0 ns

Two conditions follow. The other side of a crossing must have stopped before
either side clears. In the FIFO the latest stop is 5.0 ns and the earliest clear
9.09 ns, and in the configuration crossing they are 10.0 ns and 12.5 ns. The pin
must also stay low until every clear that it starts is done, which is 15 ns for
the FIFO and 30 ns for the configuration crossing. The minimums add a third of
that again as margin.

The fabric addresses no transfer to the block while ``rst_fab_n`` is low or
before the fifth clk_fab edge after it rises. The release acts at the third
clk_fab edge after the pin rises, or the fourth with metastability, and a
transfer addressed while the reset acts or at that edge is not performed,
although its data phase ends OKAY.

Controller
----------

The block relies on the controller for the following.

.. list-table:: Controller requirements
   :header-rows: 1
   :widths: 45 55

   * - Requirement
     - Reason
   * - The read latency, from the accepted read to its return, is under 1,024
       clk_mc cycles.
     - After ``rst_mc_n`` the block drops returns for that long, so that no
       return of a read issued before the reset is taken for a new one.
   * - A read returns the data of every write to the same address that the
       controller accepted before it.
     - The block reads a history line again once its write is accepted, and
       the protocol model assumes this ordering.
   * - A return comes at least one cycle after its read's transfer.
     - A return sampled at the transfer edge is dropped.
   * - ``mc_pf_valid`` and ``mc_md_valid`` may fall without a transfer when the
       block is reset, and the controller accepts this.
     - No port of the block holds a request across its own reset.

Configuration sequence
----------------------

#. Release the resets and wait for STATUS.cfg_loaded to be set and
   STATUS.init_busy to be clear.
#. Clear the 2,048 lines of the index table to zero in DRAM.
#. Write HIST_BASE, HIST_SIZE, INDEX_BASE, CHAIN_DEPTH and SCHED. The history
   region and the index table of each instance must not overlap any other
   region.
#. Write CTRL to set the enables and the sampling.

Bases and the history size are changed only with the enables clear and
STATUS.md_idle set.

Port timing
-----------

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 16 54

   * - Ports
     - Edge
     - Budget
   * - mesh link
     - north
     - 410 ps in and out
   * - controller requests and writes
     - south
     - 500 ps output
   * - controller read return, ready and level
     - south
     - 625 ps input
   * - AHB-Lite
     - west
     - 1,375 ps in and out
   * - scan
     - west
     - 4 ns in and out, shift only

Clocks and resets enter on the edge of their interface: ``clk_mc`` and
``rst_mc_n`` south, ``clk_mesh`` and ``rst_mesh_n`` north, ``clk_fab``,
``rst_fab_n``, ``scan_clk``, ``test_mode`` and ``scan_en`` west. Controller pins
are grouped by metadata bank pair, so the controller's own data path should
follow the same order.

Power
-----

The block is powered from the processor's bump array on a 50 um pitch per rail
through its M9 straps. M8 and M9 are reserved for the grid over the block, and
signals use M1 to M7. The block's static drop is at most 2% of the supply per
rail, measured from the bumps, so the processor's own grid and package must keep
their drop inside their own share. The seven macros draw about 18 mW at full
rate, and standard-cell power follows the workload's activity.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are high and every chain runs on
``scan_clk``. There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 5 hold clk_mc flops, chain 6 clk_mesh flops and chain 7 clk_fab
flops. Reset synchronizers are held released while ``test_mode`` is high, so
the reset pins need no value in shift. In functional mode ``test_mode`` and
``scan_en`` are tied low.
