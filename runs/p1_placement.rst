P1: first placement at 1.25 ns
==============================

The S2 netlist went through the team's floorplan, grid, scan and placement
stages (``make place``, 8 threads). The floorplan came out as planned.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 150.39 x 240.57 um, aspect 1.600
   * - starting utilization
     - 52.49% (cells 9,189 um² with scan flops, macros 9,661 um², taps 338 um²)
   * - chains
     - six clk_mc chains of 1,839 to 1,840 flops, clk_mesh 711, clk_fab 736
   * - floorplan check
     - pass

.. image:: p1_placed.png
   :width: 240

Macros are dark, and cells are grey. From the placement report::

    u_replay/u_replay_buffer/u_macro/waddr_in[0] (fakeregfile_128x64) 1165.00 2030.37 -865.37 (VIOLATED)
    u_replay/u_port/write_pointer[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1191.95 2045.95 -854.00 (VIOLATED)
    worst slack max -865.37
    tns max -1246924.12

Timing misses by far more than the 5% that placement may leave. The worst
path has about 55 logic levels. It starts at the read-return tag register,
passes the scheduler's miss table, the replay engine's allocation (catch-up,
duplicate check, stream choice, line-register load) and its queue writer, and
ends on the replay buffer's write pins. Sorting the violating endpoints by
start and end unit gave these worst figures:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst slack (ps)
   * - scheduler return tag
     - replay engine
     - -865
   * - metadata cache result
     - replay buffer
     - -860
   * - replay stream state
     - replay buffer
     - -647
   * - scheduler return tag
     - status counters (through the replay engine)
     - -628
   * - ingress FIFO output
     - replay buffer (confirmation)
     - -335
   * - scheduler return tag
     - miss table
     - -272
   * - scheduler return tag
     - index backing
     - -219
   * - history packer line number
     - miss table
     - -131

The cause is in the RTL, so no flow setting was tried. The fix is a second
register stage on read returns in the scheduler, and in the replay engine a
decide stage and a commit stage for allocation and a write stage ahead of the
replay buffer, using two of the spare cycles of the eight-cycle lookup bound.
Hold was not analyzed at this stage, and no global route was run.
