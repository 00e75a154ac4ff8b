C2: clk_mc distribution by script
=================================

R3 showed that the tree builder's balance, made on placement estimates, does
not survive routing. At the tree stage its clk_mc registers already spread from
288 to 346 ps late (1st to 99th percentile), and after routing from 325 to
384 ps, against a late window of 316 to 350 ps. The arrival at the leaf drivers
alone spread by 41 ps at the tree stage, and the leaf stage under clock gates of
up to 20 registers spread over the core by another 45 ps.

The distribution is now built by script (doc/plan.rst, Clock tree). Each try
below was a run of flow/cts.tcl and flow/schedule.tcl on the R3 placement, and
is judged by the early and late arrival at every clk_mc register clock pin at
SS with the derates, on the placement estimate. D1 was also taken through
repair and global routing, which added about 10 ps to every arrival and 2 ps to
the spread.

.. list-table:: clk_mc register arrivals at SS, placement estimate (ps)
   :header-rows: 1
   :widths: 7 45 10 10 10 18

   * - Try
     - Tree
     - Early, min
     - Late, median
     - Late, 1st to 99th
     - Outside 270 to 350
   * - R3
     - tree builder down to the leaf drivers, before the schedule stage
     - 240
     - 304
     - 288 to 346
     - 10,322
   * - D1
     - eight halvings, buffers at the group centres, no sizing
     - 288
     - 365
     - 347 to 392
     - 12,278
   * - D1
     - as above, every level sized toward its median
     - 270
     - 367
     - 353 to 376
     - 12,561
   * - D2
     - seven halvings, sized toward each level's median
     - 270
     - 355
     - 342 to 364
     - 10,193
   * - D3
     - three halvings, then two levels of quarters, sized toward the 10th
       percentile
     - 243
     - 311
     - 298 to 347
     - 11,412
   * - D4
     - D3 with the trunk sized for the insertion delay
     - 261
     - 326
     - 316 to 365
     - 702
   * - D5
     - six halvings, sized toward the 10th percentile, trunk sized
     - 253
     - 324
     - 314 to 347
     - 608
   * - D6
     - D5 with the leaf drivers free to take any size
     - 253
     - 324
     - 314 to 347
     - 605
   * - D7
     - D6 with a buffer ahead of each early leaf driver
     - 253
     - 324
     - 314 to 347
     - 692

Halving at the median keeps the distribution itself balanced. After sizing, the
arrival at the leaf driver inputs of D2 spread by 7 ps from the 1st to the 99th
percentile, against 41 ps from the tree builder. Each halving costs about 23 ps
of insertion, and D1 and D2 came out 20 to 45 ps late. Quarters below the top
levels (D3, D4) saved two levels, but where a group's four parts lay at unequal
distance around the macros the stage delay of one level ranged from 27 to 50 ps,
and the spread doubled. D5, with six halvings and 18 leaf drivers under each
last buffer, met the median, and is the structure that the flow builds.

In D5 the spread comes from the three lowest levels (doc/plan.rst, Skew
budget): the last buffer to its leaf drivers 8 ps, and the leaf stage 11 ps
from the 5th to the 95th percentile. Of the 608 sinks outside, 569 are early,
under small clock gates of two to eleven registers that are fast even at the
smallest size, and 39 are late, under leaf drivers far from their last buffer.
Sizing every leaf driver over its whole range (D6) moved 3 sinks, and a buffer
ahead of each early leaf driver (D7) overshot and left more outside, so D7 was
withdrawn. On the placement estimate the early sinks are within 3 ps of the
window and global routing moves every arrival later by about 10 ps (D1), so the
late tail, not the early one, decides the routed result.

The tries took the clock tree stage about a minute and the schedule stage 10 to
13 minutes each, most of it in estimating parasitics again after each sizing
step.
