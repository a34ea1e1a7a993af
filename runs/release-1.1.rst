Release 1.1
===========

Release 1.1 carries the revised clock structure at both levels and the AXI slave's reset repair: the station of
run station-trunk-7 and the top of run top-axi-5. It was built from a clean clone of commit 92db2e4 with
``build`` linked to an empty folder, an empty ``HOME``, no specification folder beside the checkout and eight
flow threads (``NUM_CORES = 8``), on 2026-12-26, on eight cores of its own with other runs on the remaining
seven. The tag ``v1.1`` stands on the commit that adds this record. Between 92db2e4 and that commit only
documents, run records, excerpts, the routed picture and the reset test runner's default limit changed
(``tests/resets/run.sh``, which ``make signoff`` does not run); no flow, constraint, RTL or sign-off input.

Run
---

``make signoff`` started at 17:45:13. Its steps, by the times of the files that each wrote:

.. code-block:: text

   step                                   start     end       wall
   station synthesis to routed GDS        17:45     18:33     48 min
   station ECO and views                  18:33     19:01     28 min
   station sign-off (beside the top)      19:01     20:25     84 min, SIGNOFF PASS
   top synthesis to routed GDS            19:01     20:09     68 min
   top ECO rounds 1 to 5                  20:09     21:43     94 min
   top views and make handoff             21:43     21:59     16 min
   top sign-off                           21:59     22:25     26 min, SIGNOFF PASS
   own checks                             22:25     (running when this record was written)

Both final layouts are the same as the project build's: the station's final netlist and DEF are identical to
run station-trunk-7's, and the top's to run top-axi-5's (same MD5 sums). Synthesis netlists differ in text
only where they name the checkout's path.

Verdicts
--------

.. code-block:: text

   run                                            verdict                        figures
   signoff run tas_station (in make signoff)      SIGNOFF PASS, 29 checks        setup +0.381 ns, hold +0.042 ns, 19.93 mW, IR 0.07%
   signoff run tas_station --release              SIGNOFF PASS, 29 checks,       the same figures
                                                  12 min 1 s
   signoff run drumlin_tas (in make signoff)      SIGNOFF PASS, 30 checks        setup +0.164 ns, hold +0.004 ns, 93.65 mW, IR 0.13%,
                                                                                 clock-pin slew 104.06 ps
   signoff run drumlin_tas --release              SIGNOFF PASS, 30 checks,       the same figures
                                                  16 min 13 s

All runs used ``signoff`` 1.6d. In the clean clone ``lock`` had nothing to compare, so it was not applicable at
both levels; the project's own checkout passes it (30 and 31 checks).

Own checks
----------

``make -k own-checks`` was still running, at the idle-power report, when this record was written (22:57); its
exit status and the power report and hand-off checks of this build are not recorded here. Those that had ended:

.. code-block:: text

   check                     result
   rule reports              trunk wire 0.00 um at both levels, reserved tracks clean, padding 0 of 6,244
                             and 0 of 3,994
   scan shift                PASS
   flat timing               PASS in both modes at three corners: functional setup +0.164 ns, hold +0.029 ns
                             at the fast corner, shift-mode reset bound +0.722 ns
   gated flops               PASS at both levels
   utilization               PASS at both levels
   clock arrivals            done (the same layouts as the project build's, runs/top-axi.rst)

The project build's run of the remaining checks on the same layouts gave idle power 8.18% (PASS), the hand-off
LEF check PASS and the hand-off view check FAIL at the slow corner (20.3 ps on ``out_first[23]`` against 20 ps),
so ``make signoff`` is expected to end with exit 2 on that view check, as release 1.0.2's did on its own.
