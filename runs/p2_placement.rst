P2: placement after re-pipelining
=================================

P1's diagnosis was applied in the RTL at commit dc891be, and the flow was run
again from synthesis (``make place``, 8 threads). No flow setting changed,
except that the tag array and replay buffer are now placed a site apart,
because the larger core put their rounded positions on top of each other
(MPL-0041 in a trial run).

Changes in the RTL:

* Read returns pass a registered route in the scheduler, with a second 512-bit
  data register loaded only for a taken return, before the cache, replay engine
  and index backing see them.
* Queue-head DRAM addresses are formed a cycle after the head changes, and
  each merge buffer stores its bucket address when it is allocated.
* Replay allocation has a decide stage and a commit stage. The catch-up
  compares every entry of the line against the four misses before the offset
  select, the replay buffer write is staged ahead of the macro, and each line
  register compares its entries with the miss in parallel. ``mc_pf_valid`` of
  the first prefetch rises at lookup cycle 6, inside the limit of 8.

Synthesis gave 66,414 cells (14,018 flops), 5,390 more than S2, mostly the
second return register and the parallel compares. From the placement report::

    u_replay/candidate_second_addr[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1174.52 1204.45  -29.93 (VIOLATED)
    u_replay/g_line[0].u_line/offset[2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1190.81 1219.72  -28.91 (VIOLATED)
    worst slack max -29.93
    tns max -351.91
    core 154.60 x 247.32 um, aspect 1.600, starting utilization 0.5248
    check_floorplan: pass

.. list-table:: Worst setup slack by unit (ps), from and to its registers
   :header-rows: 1

   * - Unit
     - P1 from
     - P1 to
     - P2 from
     - P2 to
   * - replay engine
     - -647
     - -865
     - 54
     - -30
   * - metadata cache
     - -860
     - -36
     - -30
     - 162
   * - scheduler
     - -865
     - -272
     - 9
     - 182
   * - index backing
     - -40
     - -219
     - 104
     - 9
   * - history packer
     - -131
     - -9
     - 162
     - 245
   * - configuration
     - -72
     - -628
     - 214
     - 371
   * - ingress FIFO
     - -336
     - 513
     - 76
     - 299
   * - sampler
     - 374
     - -20
     - 336
     - 127

The worst path is the replay engine's decide stage, from the cache's
allocation result to the registered second successor. At -30 ps it is within
5% of the period (-62 ps), which is what placement may leave before the clock
tree and repair. clk_mesh has 232 ps and clk_fab 398 ps of slack. SLVT cells
are 8.5% of the standard cells (5,638 of 66,516). Hold was not analysed, and
no clock tree or global route was run.

.. image:: p2_placed.png
   :width: 240

Macros are dark and gates light grey. Registers are coloured by unit: FIFO
orange, configuration olive, replay engine pink, scheduler blue, sampler red,
metadata cache green, index backing violet, packer teal.
