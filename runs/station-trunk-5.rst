Station with its trunks held through the whole route
====================================================

Run station-trunk-5 rebuilt the station from the clock tree (placement of run station-trunk-3) with the route
stage of commit 4aa9522, at eight threads: the trunks routed alone on Metal4 and Metal5 and judged for antenna
there, then held as fixed wiring through the whole route of the other nets and through each antenna repair
after it; the ECO holds them the same way and runs antenna repair after its route.

The route stage ran with one trunk pass only. The second access and trunk passes, which act when the first
trunk pass finds a trunk over the antenna ratio, came into the flow while this run was in its full route;
here the first pass found none (``ANT-0002 Found 0 net violations`` with the trunks the only nets with wire),
so they would have had nothing to repair. They were not run on this layout.

.. code-block:: text

   [INFO FLW-0075] 2 clock buffers over a fanout of 8 split
   [INFO FLW-0070] 540 trunk cells placed with room for their stacks, 41 moved, 0 without a place:
   [INFO FLW-0071] 0 trunk pins without room for a stack to Metal4 and Metal5
   [INFO FLW-0061] 194 trunk nets routed
   [INFO FLW-0063] holding 194 routed trunk nets; 0 with a pin off their wire left to the router:
   full route: router markers 36 through iteration 16, then 1
   antenna repair with the trunks held: 16 nets, 23 diodes; 2 nets, 2 diodes; 0 nets
   [INFO FLW-0047] 6 diodes closer than a site to a padded cell
   [INFO FLW-0063] holding 193 routed trunk nets; 0 with a pin off their wire left to the router:
   trunk layers: 194 trunk nets, 0 shapes and 0.00 um on Metal1, Metal2, Metal3 beyond a pin's via stack

One trunk lost its wire in the step that legalizes diodes for padding (193 held instead of 194), and the
router laid it again with the rest; it came back on Metal4 and Metal5, and the stage's trunk check, which
stops the stage on any trunk wire below Metal4, passed. Which step of the diode legalization took the wire
was not found; it is listed as a weakness, since another layout could stop the stage there.

ECO (``flow/eco/eco.tcl``):

.. code-block:: text

   [INFO FLW-0079] 6 outputs over 90% of their capacitance limit on extracted wires
   [INFO FLW-0051] routing 28 nets again
   antenna repair after the ECO's route: 2 nets, 8 diodes; then 0
   [INFO FLW-0057] ECO result at the slow corner: worst setup slack 0.3713 ns
   [INFO FLW-0057] ECO result at the fast corner: worst hold slack 0.0207 ns

The router's count on the final layout is 1 marker (21 in run station-trunk-4).

On the final layout (``make rule-reports``, ``gated_flops.tcl``, ``clock_arrivals.tcl``):

.. code-block:: text

   trunk layers: 194 trunk nets, 0 shapes and 0.00 um on Metal1, Metal2, Metal3 beyond a pin's via stack
   reserved tracks: 0 block shapes on Metal5 within 0.31 um of a reserved track
   padding: 0 of 6244 listed cells without one free site on each side
   tas_station: 4426 of 4546 flops behind a clock gate, 97.4% (limit 90%)
   tas_station core_clk   2901 clock pins (8 on SRAMs), insertion delay 1.804 ns, spread 0.394 ns (1.658 to 2.052)
   tas_station rx_clk     1653 clock pins (0 on SRAMs), insertion delay 1.282 ns, spread 0.296 ns (1.109 to 1.405)

Sign-off
--------

Sign-off's whole run on the final layout (runs/excerpts/signoff_tas_station.txt) fails on ``routing``,
``lvs`` and ``drc``, and on ``antenna`` and ``electrical`` only because their pending rows had nothing left under them
(those rows are gone). Timing (``slack``, 39 of 39), equivalence, the bench, gate-level simulation, mutants, IR
and power pass.

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 25 s
           fail pending/*: nothing fails under the pending row tas_station:antenna: remove the row
   FAIL  electrical   19 of 20 items passed, 157 s
           fail pending/*: nothing fails under the pending row tas_station:electrical: remove the row
   PASS  slack        39 of 39 items passed, 158 s
   FAIL  routing      4 of 10 items passed, 252 s
           fail rules/Short/Metal3: 20 ... clknet_4_14__leaf_core_clk_regs and g_link[2].u_ring/read_first at 2068.588 149.520 um ...
           fail shorts: 28 shorts: delaynet_16_rx_clk to g_link[1].u_fifo/g_entry[1].entry_data[20] on Metal2 at 287.040 208.480 um, ...
   FAIL  lvs          9 of 10 items passed, 316 s
           fail shorts: 14 shorts: ...

Every short joins a held trunk to another net, at the trunk's via stack or along its Metal4 or Metal5 wire. On
the route stage's own result the router had routed ``g_link[1].pop_valid`` on Metal3 from x = 1641.5 to
1713.7 um straight across the Metal2-to-Metal4 via stack of ``clknet_leaf_12_core_clk`` at (1680.0, 191.1) um,
and its count showed 1 marker. So the router does not keep other nets off trunks held as special wiring; in
runs station-trunk-3 and station-trunk-4 the trunks were released after eight held iterations and the full
route with every net ordinary mended such overlaps, at the price of moving trunk wire onto Metal3.

A diagnostic on a copy of this run's trunk pass (station-trunk-5-obstructions in runs/runs.csv) made every held
trunk shape above Metal1 an obstruction as well (11,947 of them) for the full route: a script that compares
the trunks' shapes with every other net's on Metal2 to Metal5 found 33 pairs that overlap (27 on this run's
route stage), so the router crossed the obstructions there too. The cause is not found. The script was a
diagnostic and is not in the project, since sign-off's ``routing`` and ``lvs`` judge shorts.

The rule deck (``drc``, 43 minutes) fails on three Metal2 spacings at the same places as shorts:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2554 s
           fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (287.14, 208.53) in tas_station, (286.94, 208.53) in tas_station, (1049.70, 187.97) in tas_station
   SIGNOFF FAIL tas_station (not signed off): 25 passed; failed: routing, antenna, drc, lvs, electrical

Sign-off's figures: setup +0.373 ns, hold +0.046 ns, 19.94 mW, cell area 549,300 um2, wire 1,888,600 um.
