R12: release 1.0 rebuilt at the flow's default thread count
===========================================================

R12 is one ``make signoff SIGNOFF_FLAGS=--record`` of commit f13ec31 on a
clean clone, from an empty build folder and an empty HOME, with nothing from
outside the repository and no thread count on the command line. That commit
makes 10 the flow's default (``TPF_THREADS``), the count that R11 was built
with, and changes nothing else that the build reads. The make ran from start
to end on that one commit.

.. list-table:: R12 against release 1.0 (R11)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - R11
     - R12
   * - make signoff, start to end
     - 2 h 58 min to the views, stopped at the sign-off run
     - 3 h 54 min 41 s (14,081 s), exit 0
   * - recorded sign-off run
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - own checks
     - every one passes
     - every one passes (floorplan, check_clocks, scan shift, x check,
       skew schedule, LEF, Liberty at SS and FF, SDC)
   * - GDS and netlist, SHA-256 of views/MANIFEST
     - 4805a42b... and 5d418844...
     - equal
   * - committed views (LEF, Liberty, SDC, chains)
     - committed
     - equal byte for byte
   * - runs/signoff.csv and doc/skew_schedule.rst written by the run
     - committed
     - equal, the clone's work tree stayed clean
   * - setup, func SS / shift SS
     - +5.1 / +686.7 ps
     - +5.1 / +686.7 ps
   * - hold, func FF / shift SS and FF
     - +4.1 / +3.8 and +3.8 ps
     - +4.1 / +3.8 and +3.8 ps
   * - power at SS, IR drop VSS
     - 49.32 mW, 1.09%
     - 49.32 mW, 1.09%

The sign-off run's last line::

   SIGNOFF PASS tpf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Lock is not applicable in the clone, which has no copy of the locked limits
beside it; the checkout's own run of the lock check passes. A plain
``make signoff`` on a new checkout therefore builds and signs off release
1.0 as released.

After R12 the skew schedule's generator gained a paragraph and a column on the
macro clock pins (their latency against the registers' common target). The
view and doc/skew_schedule.rst were written again by that generator from R12's
database and committed with the views' manifest. That rewrite was not part of
R12's own make.
