Release 1.0
===========

Release 1.0 is commit 5a0c509, tagged ``v1.0``. It was built from a clean clone of that commit with ``build`` linked to an empty folder, an empty ``HOME`` and eight flow threads (``NUM_CORES = 8``), by ``make signoff``, on 2026-12-24.

Run
---

.. code-block:: text

   step                                   start     end       wall
   station synthesis to routed GDS        20:15:56  20:36:09  20 min
   station ECO and views                  20:36:09  20:47:21  11 min
   station sign-off (beside the top)      20:47:21  21:24:31  37 min
   top synthesis to routed GDS            20:47:21  21:17:24  30 min
   top ECO rounds 1, 2 and 3              21:17:24  22:14:27  57 min
   top views                              22:14:27  22:20:55   6 min
   make signoff stopped at handoff        22:20:56            2 h 05 min in all

``make handoff`` copied a reports folder that only ``make own-checks`` writes, so on a clean build it stopped with ``cp: cannot stat .../build/reports``, and ``make signoff`` ended there with exit 2. The remaining steps were run by hand in the same checkout and build, with the same targets: ``make -k rule-reports-routed`` and ``make handoff``, the top's ``signoff run``, and the own checks. Nothing was rebuilt for them. The fix (``make handoff`` runs the rule reports itself and collects only those six files) is commit d000432, after the release, so ``make signoff`` has not yet run through from a clean clone in one piece.

Both layouts are the same as those of the closure runs: the station's final netlist and DEF are identical to run station-eco-4's, and the top's to run top-eco-13's (same MD5 sums), so the runs repeat exactly at eight threads.

Verdicts
--------

.. code-block:: text

   run                                            verdict                                   figures
   signoff run tas_station (in make signoff)      SIGNOFF PASS, 29 checks                   setup +0.164 ns, hold +0.046 ns, 23.0 mW, IR 0.09%, 29,030 cells
   signoff run tas_station --release              SIGNOFF PASS, 29 checks, 9 min 16 s       the same figures
   signoff run drumlin_tas                        SIGNOFF PASS, 30 checks, 29 min 13 s      setup +0.166 ns, hold +0.011 ns, 109.27 mW, IR 0.77%, 22,161 cells, 370,725 um2, 1,363,171 um of wire
   signoff run drumlin_tas --release              SIGNOFF PASS, 30 checks, 16 min 44 s      the same figures

In this checkout ``lock`` had nothing to compare, so it was not applicable at both levels, where the closure runs passed it (30 and 31 checks there). ``frozen``, ``rebuilt`` and ``faults`` have nothing to judge, and the station's ``levels`` holds no hardened block. The pending rows on clock-trunk wire are the project's own and left the release bars alone.

Own checks in the release build (``make -k rule-reports-routed scan gated-flops utilization clock-arrivals power-report handoff-check``, then ``make flat-timing`` once the top's sign-off had written its SPEF):

.. code-block:: text

   check                     result
   scan shift                PASS, 36 chains after 1,698 cycles at 40 ns
   gated flops               PASS, 97.4% and 99.2%
   utilization               PASS, 53.1% and 44.2%
   clock arrivals            core_clk 5.021 ns at the top's registers, 2.493 ns more inside a station
   idle power                PASS, 9.96% (10.47 mW against 105.18 mW)
   rule reports              reserved tracks clean and padding 0 of 6,244 and 0 of 3,935 at both levels;
                             trunk wire 10,984 um and 11,430 um on Metal1 to Metal3 (misses, pending rows)
   hand-off LEF              PASS
   hand-off views            FAIL, up to 0.482 ns at the slow corner (views of this commit)
   flat timing               PASS in both modes at three corners: hold +0.042 ns, functional setup +0.164 ns, shift-mode reset bound +1.208 ns

Differences from the closure runs
---------------------------------

- The station's sign-off counted 29 checks and the top's 30, against 30 and 31 in the closure runs, because ``lock`` had no lock file to compare in this checkout. It passes in the project's own checkout and in CI.
- The hand-off views of 5a0c509 have the derates and the clock slews left out (runs/handoff-views-2.rst), so the view check fails as it did on top-eco-10, now with arcs for ``link_data`` at the typical corner. The fixes are in commits 837b628 and 08b7f7a, after the release, and bring the views within 75 ps.
- The bench of 5a0c509 still reads the time with the simulator's truncation. Its sign-off bench runs pass, and the reset tests that it broke (``reset_cases`` and the netlist ``reset_fifo``) are fixed in commit c67b83f, after the release.
- Every other figure equals its closure run's (station-eco-4 and top-eco-13) within the reports' rounding.
