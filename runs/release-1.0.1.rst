Release 1.0.1
=============

Release 1.0.1 is commit 19c8b70, tagged ``v1.0.1``. It carries the hand-off views with the driver's slew at every input (run handoff-views-3), the reset runner's longer netlist list, the fix of ``make handoff`` from release 1.0, and the two document changes since. It was built from a clean clone with ``build`` linked to an empty folder, an empty ``HOME`` and eight flow threads (``NUM_CORES = 8``), by ``make signoff``, on 2026-12-25.

Run
---

The clean clone was checked out at commit 792dc6d and ``make signoff`` ran from 00:06:49. It built both levels to GDS with every ECO round and ran the station's sign-off, and stopped after 2 h 02 min at the top's views:

.. code-block:: text

   Cannot open file .../build/drumlin_tas/views/port_slews_slow.spef with permissions "w"
   Error: port_slews.tcl, 16 cannot read file .../build/drumlin_tas/views/port_slews_slow.spef.

The slew session is the first to write into the views folder, and only the view writer created it, so the step fails on any clean build. It came in with the clock-slew session of commit 08b7f7a and had never run on an empty build. Commit 19c8b70 creates the folder in the make rule. The same checkout was moved to 19c8b70 and ``make signoff`` was called again in the same build at 02:32:28. Every stage whose inputs had not changed was kept by its content stamp, so the second call began at the top's views and ran the rest through to the end. ``make signoff`` has therefore run from a clean clone to the end, but in two calls, not in one piece.

.. code-block:: text

   step                                   start     end       wall
   first call, commit 792dc6d
   station synthesis to routed GDS        00:06:49  00:33:09  26 min
   station ECO and views                  00:33:09  00:46:15  13 min
   station sign-off (beside the top)      00:46:15  by 01:28  SIGNOFF PASS
   top synthesis to routed GDS            00:46:15  01:18:38  32 min
   top ECO rounds 1, 2 and 3              01:18:38  02:08:45  50 min
   top views                              02:08:45  02:08:59  stopped (missing folder)
   second call, commit 19c8b70
   top views and make handoff             02:32:28  02:44     12 min
   station sign-off again (beside them)   02:32:28  03:10     38 min, SIGNOFF PASS
   top sign-off                           03:10     03:45     SIGNOFF PASS
   own checks                             03:45     04:20:54  36 min, make signoff exit 2 (below)

The second call took 1 h 48 min. The two calls together took 3 h 50 min of wall time, the top's sign-off and own checks included.

Both layouts are the same as those of the closure runs: the station's final netlist and DEF are identical to run station-eco-4's, and the top's to run top-eco-13's (same MD5 sums).

Verdicts
--------

.. code-block:: text

   run                                            verdict                                   figures
   signoff run tas_station (in make signoff)      SIGNOFF PASS, 29 checks                   setup +0.164 ns, hold +0.046 ns, 22.99 mW, 29,030 cells
   signoff run tas_station --release              SIGNOFF PASS, 29 checks, 9 min 36 s       the same figures
   signoff run drumlin_tas (in make signoff)      SIGNOFF PASS, 30 checks                   setup +0.166 ns, hold +0.011 ns, 109.24 mW, 22,161 cells, 370,730 um2, 1,363,200 um of wire
   signoff run drumlin_tas --release              SIGNOFF PASS, 30 checks, 13 min 13 s      the same figures

All four runs used ``signoff`` 1.6d. In this checkout ``lock`` had nothing to compare, so it was not applicable at both levels (30 and 31 checks pass in the project's own checkout). The station's power reads 22.993 mW here and 22.999 mW in the closure run, on the same layout, and the top's total 109.24 mW against 109.27 mW; the cause was not looked into here. It was found later: the closure run's sign-off ran before commit c67b83f changed the bench, whose workload gives sign-off its switching activity, and the station's sign-off in the project build, run again with that bench, reads 22.993 mW (runs/release-1.0.2.rst).

Own checks
----------

``make -k own-checks`` ran as the last step of ``make signoff`` (runs/excerpts/own_checks.txt).

.. code-block:: text

   check                     result
   scan shift                PASS, 36 chains after 1,698 cycles at 40 ns, and the station's 8 after 1,091
   flat timing               PASS in both modes at three corners: functional setup +0.164 ns, hold +0.042 ns
                             at the fast corner, shift-mode reset bound +1.208 ns
   gated flops               PASS at both levels
   utilization               PASS, 53.1% and 44.2%
   clock arrivals            core_clk 5.021 ns at the top's registers, stations' pins 2.126 to 2.237 ns
   idle power                PASS, 9.96% (10.47 mW against 105.18 mW)
   rule reports              reserved tracks clean and padding 0 of 6,244 and 0 of 3,935 at both levels;
                             trunk wire 10,984 um and 11,430 um on Metal1 to Metal3 (misses, pending rows)
   hand-off LEF              PASS
   hand-off views            FAIL on scan_in[0] to scan_in[7]: -0.076 ns slow, -0.030 ns fast, -0.047 ns typical
                             (view minus block, setup); every other port within 20 ps

``make signoff`` therefore ended with exit 2, on the trunk rule reports of both levels and on the view check. Every figure equals the closure runs' and run handoff-views-3's.

Differences from the closure runs
---------------------------------

- The layouts and the sign-off figures are those of station-eco-4 and top-eco-13, apart from the station's power in the fourth digit.
- The hand-off views are new: written with the driver's slew at every input (run handoff-views-3).
- The station's ``signoff run --release`` ran first in the checkout at 792dc6d (SIGNOFF PASS, 5 min 45 s) and again at 19c8b70. The two commits differ only in the top's view rule.

The design is not signed off: the clock-trunk rule reports of both levels are not clean (listed in ``signoff/pending``), and the hand-off view check fails on eight inputs.
