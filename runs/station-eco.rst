Station ECO rounds
==================

The station's final layout is the ECO variant of its routed database (``make station-final``). Run station-eco-1 is described with the route that it follows (station-route-3). It left two SRAM data inputs over the SRAM view's slew limit at sign-off, both driven by hold delay cells about 300 um away::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst g_link[1].u_ring/u_ram/u_sram/A_DIN[28] 0.6256 ns (at most 0.5952)

The ECO had read the extracted wires for every net, but ``repair_design`` judged them with wire-load models (EST-0027), because no wire estimate was loaded, and saw nothing to repair.

Run station-eco-2
-----------------

The second round added setup repair for the top's use of the same script, and a buffer halfway along each SRAM input net whose extracted slew exceeded 0.5 ns. Setup repair needs the kit's wire values (RSZ-0089), and once they were loaded ``repair_design`` also split long nets by length and judged the new pieces by wire-load models. One of its buffers, a single-strength cell, drove ``g_link[1].u_ring/u_ram/u_sram/A_DIN[22]`` from 279 um away, and sign-off's electrical check failed there at 0.653 ns. A placement estimate made ahead of the extracted wires stops ``repair_design`` with EST-0104, so that route was not open.

Run station-eco-3
-----------------

``repair_design`` now runs before the kit's wire values are loaded, and the halfway buffer is judged on extracted slew for nets that repair left alone and on the driver's distance (over 200 um) for nets that repair changed. Eight SRAM data inputs got a buffer (slews 0.505 to 0.624 ns, drivers 207 to 332 um away), setup repair resized one cell, hold repair added one buffer, and the router finished the changed nets with no violation.

.. list-table::
   :header-rows: 1

   * - station ECO
     - SRAM inputs over the slew limit at sign-off
     - router violations
   * - station-eco-1
     - 2 (0.626 and 0.608 ns)
     - 0
   * - station-eco-2
     - 1 (0.653 ns)
     - 0
   * - station-eco-3
     - none
     - 0

The whole sign-off run on station-eco-3 ended in SIGNOFF PASS with 28 checks (runs/excerpts/signoff_tas_station.txt): setup +0.164 ns and hold +0.046 ns over both modes and three corners, IR drop 0.09%, power 23.0 mW, DRC and LVS clean, mutants 26 of 30 and 17 of 20. A first run on the same layout failed only the electrical check, because the pending list still held the station's slew row.
