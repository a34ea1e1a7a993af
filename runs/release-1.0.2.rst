Release 1.0.2
=============

Release 1.0.2 is commit 0045e32, tagged ``v1.0.2``. It is release 1.0.1 with the later document changes and the pending row for the view check, and its purpose is one uninterrupted ``make signoff`` from a clean clone. It was built from a clean clone with ``build`` linked to an empty folder, an empty ``HOME`` and eight flow threads (``NUM_CORES = 8``), on 2026-12-25. The flow ran on eight cores of its own, with other runs on the remaining seven.

Run
---

``make signoff`` ran once, from 05:12:35 to 08:40:36: 3 h 28 min of wall time, 860 min of user time. It rebuilt both levels to GDS with every ECO round, wrote the views, ran ``signoff run`` at both levels and ran ``make -k own-checks``. No step was restarted.

.. code-block:: text

   step                                   start     end       wall
   station synthesis to routed GDS        05:12:35  05:37:43  25 min
   station ECO and views                  05:37:43  05:49:03  11 min
   station sign-off (beside the top)      05:49:03  06:46:40  58 min, SIGNOFF PASS
   top synthesis to routed GDS            05:49:03  06:41:45  53 min
   top ECO rounds 1, 2 and 3              06:41:45  07:33:16  52 min
   top views and make handoff             07:33:16  07:45:17  12 min
   top sign-off                           07:45:17  08:07:42  22 min, SIGNOFF PASS
   own checks                             08:07:42  08:40:36  33 min, make signoff exit 2 (below)

The start and end of each step are the times of the files that it wrote. Both layouts are the same as those of the closure runs: the station's final netlist and DEF are identical to run station-eco-4's, and the top's to run top-eco-13's (same MD5 sums).

Verdicts
--------

.. code-block:: text

   run                                            verdict                                   figures
   signoff run tas_station (in make signoff)      SIGNOFF PASS, 29 checks                   setup +0.164 ns, hold +0.046 ns, 22.993 mW
   signoff run tas_station --release              SIGNOFF PASS, 29 checks, 8 min 8 s        the same figures
   signoff run drumlin_tas (in make signoff)      SIGNOFF PASS, 30 checks                   setup +0.166 ns, hold +0.011 ns, 109.24 mW, 370,730 um2, 1,363,200 um of wire
   signoff run drumlin_tas --release              SIGNOFF PASS, 30 checks, 11 min 23 s      the same figures

All four runs used ``signoff`` 1.6d (runs/excerpts/release_signoff.txt). In this checkout ``lock`` had nothing to compare, so it was not applicable at both levels; 30 and 31 checks pass in the project's own checkout. The station's power equals the project build's since its sign-off was run again with the current bench (commit dc8d3fc). The closure run's 22.999 mW came from a sign-off run before commit c67b83f changed the bench, whose workload gives sign-off its switching activity.

Own checks
----------

.. code-block:: text

   check                     result
   scan shift                PASS, 36 chains after 1,698 cycles at 40 ns, and the station's 8 after 1,091
   flat timing               PASS in both modes at three corners: functional setup +0.164 ns, hold +0.042 ns
                             at the fast corner, shift-mode reset bound +1.208 ns
   gated flops               PASS at both levels
   utilization               PASS, 53.1% and 44.2%
   clock arrivals            core_clk 5.021 ns at the top's registers
   idle power                PASS, 9.96% (10.47 mW against 105.18 mW)
   rule reports              reserved tracks clean and padding 0 of 6,244 and 0 of 3,935 at both levels;
                             trunk wire 10,984 um and 11,430 um on Metal1 to Metal3 (misses, pending rows)
   hand-off LEF              PASS
   hand-off views            FAIL on scan_in[0] to scan_in[7]: -0.076 ns slow, -0.030 ns fast, -0.047 ns typical
                             (view minus block, setup); every other port within 20 ps

``make signoff`` therefore ended with exit 2, on the trunk rule reports of both levels and on the view check. Every figure equals those of release 1.0.1 and of run handoff-views-3.

After the release
-----------------

The top's fourth ECO round (run top-eco-14, commit 0e1dc0c, runs/top-eco-14.rst) came after this release. It puts a buffer beside each of ``scan_in[0]`` to ``scan_in[7]``, and the view check then passes at every corner. In the project build, sign-off, flat timing and the other own checks pass on that layout; only the trunk rule reports fail. That layout has not yet been built by ``make signoff`` from a clean clone.

The design is not signed off: at this release the clock-trunk rule reports of both levels are not clean (listed in ``signoff/pending``), and the hand-off view check fails on eight inputs.
