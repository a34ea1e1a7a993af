Station with its trunks and their patches held
=============================================

Run station-trunk-7 rebuilt the station's route stage, ECO and views on the tree of run station-trunk-6 with
the flow of commit 85e53df, at eight threads: three trunk passes (two that may repair antennas and a last
that stops on any trunk over the ratio), then held-route rounds of a session each in which every trunk is
held with its path shapes and its 1,860 router patches.

.. code-block:: text

   5_2_trunks         router markers 1424, 1, 0; ANT-0002 Found 0 net violations; 194 trunk nets routed
   5_2_trunks_again   router markers 36, 36, 36, 0; 0 net violations
   5_2_trunks_final   router markers 26, 26, 26, 0; 0 net violations
   5_2_route_0        [INFO FLW-0084] 1860 router patches on 194 trunk nets
                      [INFO FLW-0063] holding 194 routed trunk nets; 0 with a pin off their wire left to the router:
                      router markers 12534, 4123, 3704, 107, 0
                      ANT-0002 Found 13 net violations; FLW-0047 3 diodes closer than a site to a padded cell
   5_2_route_1        router markers 822, 533, 524, 0; 0 net violations
   trunk layers: 194 trunk nets, 0 shapes and 0.00 um on Metal1, Metal2, Metal3 beyond a pin's via stack
   ECO                FLW-0079 6 outputs over 90% of their capacitance limit; FLW-0051 routing 25 nets again
                      eco_route_0: markers 742 to 0, 3 antenna nets; eco_route_1: markers 383 to 0, 0 antenna nets
   [INFO FLW-0057] ECO result at the slow corner: worst setup slack 0.3795 ns
   [INFO FLW-0057] ECO result at the fast corner: worst hold slack 0.0251 ns

The trunk pass found no trunk over the antenna ratio at the station, so the second and third passes only
routed the trunks again; each held-route round ended with no router marker.

On the final layout (``make rule-reports``, ``gated_flops.tcl``, ``clock_arrivals.tcl``):

.. code-block:: text

   trunk layers: 194 trunk nets, 0 shapes and 0.00 um on Metal1, Metal2, Metal3 beyond a pin's via stack
   reserved tracks: 0 block shapes on Metal5 within 0.31 um of a reserved track
   padding: 0 of 6244 listed cells without one free site on each side
   tas_station: 4426 of 4546 flops behind a clock gate, 97.4% (limit 90%)
   tas_station core_clk   2901 clock pins (8 on SRAMs), insertion delay 1.851 ns, spread 0.393 ns (1.701 to 2.094)
   tas_station rx_clk     1653 clock pins (0 on SRAMs), insertion delay 1.309 ns, spread 0.309 ns (1.129 to 1.438)

Sign-off
--------

The first whole run on the final layout found no short and no rule-deck marker; ``routing``, ``lvs`` and ``drc``
failed only because their pending rows had nothing left under them:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 401 s
           fail pending/*: nothing fails under the pending row tas_station:routing: remove the row
   FAIL  lvs          10 of 11 items passed, 1135 s
           fail pending/*: nothing fails under the pending row tas_station:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 3629 s
           fail pending/*: nothing fails under the pending row tas_station:drc: remove the row

With the three rows removed, a second whole run on the same layout (runs/excerpts/signoff_tas_station.txt)
gives ``SIGNOFF PASS tas_station: 30 passed``. Its figures: setup +0.381 ns, hold +0.042 ns (fast corner),
19.93 mW, static drop 0.07%, 28,811 placed cells, 549,346 um2 of cells, 1,890,465 um of wire, mutants 26 of
30 and 18 of 20.

.. list-table::
   :header-rows: 1

   * - figure
     - station-trunk-5
     - station-trunk-7
   * - shorts in sign-off ``routing`` and ``lvs``
     - 28 and 14
     - 0 and 0
   * - rule-deck markers (``drc``)
     - 3 (M2.b)
     - 0
   * - router markers at the end of the route stage
     - 1
     - 0
   * - setup and hold at sign-off
     - +0.373 and +0.046 ns
     - +0.381 and +0.042 ns
   * - ``core_clk`` insertion
     - 1.804 ns
     - 1.851 ns
