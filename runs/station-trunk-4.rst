Station rebuilt from the tree with antenna repair after routing
===============================================================

Run station-trunk-4 rebuilt the station from the clock tree (the placement of run station-trunk-3 was kept, since
no placement input changed) with three changes to the flow, at eight threads:

- the route stage ran the antenna repair after routing again (``flow/common/trunk_detail_route.tcl``);
- after the tree, every tree buffer that drives more than the Liberty fanout limit of 8 has its loads split by
  x into groups of at most 8, each behind a buffer of the same size (``flow/common/post_cts.tcl``);
- the ECO gives every output still over 90% of its capacitance limit on the extracted wires a buffer one size
  up, or an ``sg13g2_buf_8`` beside it that takes all its loads (``flow/eco/eco.tcl``).

The flow's lines::

    [INFO FLW-0074] clkbuf_0_u_sort\/half_clk_clone1 drove 16 clock pins; split into 2 buffers
    [INFO FLW-0074] clkbuf_0_u_sort\/half_clk drove 16 clock pins; split into 2 buffers
    [INFO FLW-0070] 540 trunk cells placed with room for their stacks, 41 moved, 0 without a place:
    [INFO FLW-0071] 0 trunk pins without room for a stack to Metal4 and Metal5
    [INFO ANT-0002] Found 13 net violations.        (after the first full route)
    [INFO GRT-0015] Inserted 19 diodes.
    [INFO ANT-0002] Found 0 net violations.         (after the second)
    [INFO FLW-0077] eco_load_buffer_4 beside g_link[0].u_crossing/aligned_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) for its extracted load of 0.3173 pF
    [INFO FLW-0079] 6 outputs over 90% of their capacitance limit on extracted wires
    [INFO FLW-0057] ECO result at the slow corner: worst setup slack 0.3730 ns
    [INFO FLW-0057] ECO result at the fast corner: worst hold slack 0.0258 ns

Sign-off
--------

Sign-off's whole run on the final layout ends in SIGNOFF FAIL with 28 checks passed: setup +0.374 ns and hold
+0.046 ns, DRC (41 minutes), LVS, routing, equivalence, IR, 19.94 mW.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 27 s
           fail nets: 4 nets break an antenna rule: g_link[0].pop_valid on Metal3 at
           g_link[0].u_crossing/u_aligned_gate/u_gate/GATE (ratio 347.68, at most 200.00),
           g_link[0].u_crossing/aligned_valid on Metal3 at g_link[0].u_crossing/u_slot_gate/u_gate_clone1/GATE
           (ratio 496.71, at most 200.00), scan_in_3_buffered on Metal3 at
           g_link[3].u_fifo/pop_record[34]$_DFF_P_/SCD (ratio 554.00, at most 200.00) and 1 more
   FAIL  electrical   19 of 20 items passed, 139 s
           fail pending/*: nothing fails under the pending row tas_station:electrical: remove the row
   PASS  slack        39 of 39 items passed, 140 s
   PASS  drc          3 of 3 items passed, 2486 s
   SIGNOFF FAIL tas_station (not signed off): 28 passed; failed: electrical; open: antenna

The fanout and capacitance misses are gone; electrical fails only because its pending row had nothing left
under it. The route stage left no net over the antenna ratio; the four that sign-off finds are nets that the
ECO routed again (the two register outputs that got a load buffer, a scan input whose buffer was set one size
up, and one more), and the station's ECO had no antenna repair. It has one since (``flow/eco/eco.tcl``, as
the top's second round had).

Trunk wire
----------

.. code-block:: text

   after the trunk pass and the check pass:  194 trunk nets, 3 shapes and 7.98 um on Metal1, Metal2, Metal3
   after the route stage:                    194 trunk nets, 28 shapes and 50.87 um
   on the final layout:                      194 trunk nets, 23 shapes and 45.88 um

The check pass had put three short pieces onto Metal3 inside its windows, and the full route with the trunks
released moved more (50.87 um against 30.14 um in run station-trunk-3). The router's markers after the ECO
were 21, all Metal1 spacing at ``sg13g2_buf_16`` output fingers on trunks, as before.

An experiment on a copy of this run's tree (variant ``trunktest``, seven threads) moved each trunk pin's
preferred access point, on its track lattice, to where a pin via lies wholly inside one Metal1 shape of the
pin (the 1.28 by 0.33 um bar of the ``sg13g2_buf_16`` output): 9 points moved, 2 pins had no such place.
The full route then stood at 22 markers at the same fingers, so the router does not keep to the preferred
point there; the experiment was stopped and is not in the flow.

What this decided
-----------------

- The fanout split and the load buffers clear sign-off's electrical check; both stay in the flow.
- Every ECO round now runs antenna repair after its route.
- The trunk check pass and the released full route are what put trunk wire on Metal3. The route stage now
  routes the trunks on Metal4 and Metal5 only, judges their antenna ratio there, holds them through the
  whole route of the other nets and through each antenna repair after it, and fails on a trunk report that
  is not empty (runs top-trunk-1 and station-trunk-5).
