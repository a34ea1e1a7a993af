Station trunks on Metal4 and Metal5
===================================

The station's 238 clock-trunk nets (740 pins) must run on Metal4 and Metal5, with only a pin's via stack on Metal1 to Metal3. Global routing keeps them there, but the detailed router treats the whole 7.2 um routing cell at each pin as free room on the lower layers. On run station-route-3 the trunk report reads 1,149 shapes and 10,941 um at ``5_2_route.odb``, and 1,179 shapes and 10,984 um on the final ECO layout (run station-eco-3). Cutting the guides down to the pin had already failed (run station-route-2).

Three attempts of different kinds were made on copies of the station's global-routed database (``5_1_grt.odb``) or its routed one, with the scripts in ``flow/experiments/trunk/``. Each was judged by the trunk report (``flow/rules/report_trunk_layers.tcl``), the router's violation count and the wire length. Wire lengths below are summed over the routed shapes of every net (``measure_wire.tcl``), which reads about 2% above the router's own total.

Trunks first, then held
-----------------------

``route_trunks_alone.tcl`` routes the trunk nets by themselves with the router's layer range set to Metal4 and Metal5. Every other signal net is made special for the pass and its guides are set aside, because the router reads the guides of special nets too (DRT-0218 otherwise). The router then reaches each Metal1 pin through a stack of Via1, Via2 and Via3 on the pin, with no wire below Metal4::

    Total wire length on LAYER Metal2 = 0 um.
    Total wire length on LAYER Metal3 = 0 um.
    Total wire length on LAYER Metal4 = 9955 um.
    Total wire length on LAYER Metal5 = 35185 um.
       Metal1     736
       Metal2     744
       Metal3     746

Two settings are needed for this. The router takes its layer range once, at ``pin_access``, so ``set_routing_layers`` must come before it. A pin of a special net gets no access point, and the router stops after routing when it writes the access points back::

    [ERROR DRT-0300] Preferred access point is not found

``pin_access`` is therefore run while every net is still ordinary, and ``detailed_route -no_pin_access`` then uses the stored points. The pass takes about five minutes on four threads (3 min 16 s of routing). Its violations stop at 98 after ten iterations, and 30 nets stay in them. Of the markers, 50 are shorts with the Metal4 supply stripes, where a trunk pin lies under a stripe and the stack cannot land, and 29 are at the SRAM clock pins. These pins are small Metal2 shapes on the macro's bottom edge under its Metal3 and Metal4 obstruction, so they need a short planar stub. The 30 nets have their wire removed and are left to the full route, and 208 trunk nets keep their Metal4 and Metal5 wiring.

``route_around_trunks.tcl`` then turns each routed trunk into special wiring (``hold_procs.tcl``, now ``flow/common/trunk_hold.tcl``), so that the router routes the rest around it and cannot move it, and turns it back into an ordinary routed net afterwards. The full route took 33 minutes on three threads (1 h 37 min of CPU, against 1 h 51 min for the stock route of run station-route-3). It ended with 26 violations, all Metal1 spacing on 13 held trunks at the output pin of ``sg13g2_buf_16``::

    [INFO DRT-0199]   Number of violations = 26.
    Viol/Layer      Metal1
    Metal Spacing       26

These markers stay when the lower pad of the pin's Via1 is left out of the held wiring, and the trunk pass had routed the same shapes on the same nets, as ordinary nets, with no violation. They are taken to be reported against the cell's own pin shapes once the pin belongs to a special net. This was not checked with the DRC deck. On the routed result the trunk report reads 368 shapes and 3,159 um, all of it on the 30 nets that the trunk pass left over. ``check_antennas`` finds 20 nets over the ratio, all ordinary signal nets. The stock flow repairs those after the route (20 diodes in run station-route-3), and that step was not run here.

Trunks again after the full route
---------------------------------

``reroute_trunks_last.tcl`` starts from the routed database of run station-route-3. It sets the trunk wiring aside, holds every other net as special wiring and routes the trunks again on Metal4 and Metal5. Other nets' wires over the pins block many stacks. The pass ended at 663 violations after four iterations (42 minutes on one thread), 289 of them Metal1 spacing at held pins. 168 trunk nets moved to Metal4 and Metal5, and 70 got their old wiring back. The report reads 840 shapes and 9,185 um. The reinstated wiring was absent while the 168 nets were routed, so the result was never checked for violations between the two. It costs a full route and then a further pass, and it gains much less than the first attempt.

Trunk cells moved off the stripes
---------------------------------

``place_trunk_sinks.tcl`` addresses the stripe shorts of the first attempt at placement. It finds every trunk cell (buffers, clock gates and registers on a trunk net) whose trunk pin has no 0.29 um stretch clear of a Metal4 stripe widened by 0.6 um. Each is moved to the nearest free place within three rows and 60 sites, legalized with every other cell held (``FIRM``), and routed again incrementally in global routing. 47 cells were found: 34 were moved, 5 of those were legalized back under a stripe, and 13 found no room. The first attempt then ran on that database.

The trunk pass then left 17 nets in violations instead of 30 (53 markers: 24 stripe shorts at the cells that found no room or were moved back, and the 29 at the SRAM clock pins). The full route took 18 minutes on four threads with the iterations capped at six, and ended with 24 violations, again Metal1 spacing at ``sg13g2_buf_16`` outputs of 12 held trunks. The trunk report reads 183 shapes and 1,466 um, and ``check_antennas`` finds 12 ordinary signal nets over the ratio. Each moved cell goes at most 60 sites and three rows, and timing was not rerun on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - trunk shapes on Metal1 to Metal3
     - trunk length there (um)
     - router violations
     - wire (um)
     - vias
   * - run station-route-3, ``5_2_route.odb``
     - 1,149
     - 10,941
     - 0
     - 1,935,502
     - 209,316
   * - run station-eco-3, final layout
     - 1,179
     - 10,984
     - 0
     - not measured
     - not measured
   * - trunks first, then held
     - 368
     - 3,159
     - 26
     - 1,932,050
     - 206,892
   * - trunks again after the full route
     - 840
     - 9,185
     - not checked
     - 1,935,629
     - 209,572
   * - trunk cells moved, then trunks first
     - 183
     - 1,466
     - 24
     - 1,932,405
     - 207,064

Trunk wire by layer, in um:

.. list-table::
   :header-rows: 1

   * - layout
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - run station-route-3
     - 2,222
     - 8,656
     - 7,515
     - 26,829
   * - trunks first, then held
     - 665
     - 2,459
     - 9,315
     - 32,949
   * - trunks again after the full route
     - 1,939
     - 7,188
     - 7,975
     - 28,247
   * - trunk cells moved, then trunks first
     - 317
     - 1,131
     - 9,593
     - 34,232

Not checked
-----------

No attempt was taken through antenna repair, fill, extraction or sign-off, and none was checked against the DRC deck. Timing was not compared, since the trunks change route but not length (45,222 um before, 45,388 um after). The trunk report still fails on every attempt, so the rule stays in the pending table.

What remains on the best attempt lies on 17 nets: trunk cells with no free place clear of a Metal4 stripe within three rows, and the four SRAM clock nets, whose pins need a planar stub out from under the macro's obstruction. The Metal1 markers at held ``sg13g2_buf_16`` outputs must be cleared by the DRC deck before the method goes into the flow.
