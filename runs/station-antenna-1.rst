Station with a diode at every SRAM pin
======================================

Run station-antenna-1 built the station from synthesis with the flow of commit 1236676 at eight threads
(``NUM_CORES = 8``), in an empty build folder: synthesis, floorplan and placement as in run station-trunk-6,
then a diode beside each input pin of the four SRAMs, tied pins included, and beside each gate that an SRAM
output drives, placed and legalized before global routing (``flow/common/block_antennas.tcl``), and the
route, ECO and views stages as before. It took 61 minutes from synthesis to the final GDS.

.. code-block:: text

   [INFO FLW-0044] placed 1488 diodes at the pins of 4 block instances
   5_1_grt            GRT-0012 antenna violations 67, 7, 0 in the repair's passes; ANT-0002 Found 0 net violations
   5_2_trunks         router markers 1, 1, 0; ANT-0002 Found 0 net violations; 194 trunk nets routed
   5_2_trunks_again   router markers 34, 34, 0; 0 net violations
   5_2_trunks_final   router markers 24, 24, 0; 0 net violations
   5_2_route_0        router markers 2, 2, 0; ANT-0002 Found 18 net violations; FLW-0047 10 diodes closer than a site to a padded cell
   5_2_route_1        router markers 535, 4, 0; ANT-0002 Found 3 net violations; FLW-0047 1 diode
   5_2_route_2        router markers 293, 1, 0; ANT-0002 Found 0 net violations
   trunk layers: 194 trunk nets, 0 shapes and 0.00 um on Metal1, Metal2, Metal3 beyond a pin's via stack
   ECO                FLW-0079 3 outputs over 90% of their capacitance limit; FLW-0051 routing 29 nets again
                      eco_route_0: markers 207 to 0, 3 antenna nets; eco_route_1: markers 181 to 0, 0 antenna nets
   [INFO FLW-0057] ECO result at the slow corner: worst setup slack 0.2751 ns
   [INFO FLW-0057] ECO result at the fast corner: worst hold slack 0.0273 ns

GDS antenna check
-----------------

``flow/reports/antenna/antenna_check.sh`` on the final GDS, with the arguments that ``make
antenna-check-station`` gives it (four threads, 522 s; runs/excerpts/antenna_tas_station.txt): **PASS**. No
gate of an SRAM is marked. One gate stands between the limit and 220: the ``GATE`` input of the clock gate
``u_sort/g_transport[0].u_data_gate/u_gate_clone1`` (net ``u_sort/_0068_``), at 200.4 on Metal4 and above,
for which ``check_antennas -verbose`` on the routed database reads 199.17 against 200 on Metal4. The same check
on the route stage's GDS, before the ECO, gave the same marker (543 s).

This check was not run on the station of the flow before this change. On that layout (a build of commit
324eed9), two address nets of link 1's SRAM were reported over the limit in the GDS, ``A_ADDR[4]`` at 248
on Metal4 and ``A_ADDR[8]`` at 223 on Metal3, while ``check_antennas`` and sign-off passed them.

Sign-off
--------

``signoff run signoff/tas_station.toml --record`` on the final layout (runs/excerpts/signoff_tas_station.txt):
**SIGNOFF OPEN**, 28 checks pass; ``electrical`` fails at three pins and stands on its pending row. Setup
+0.273 ns, hold +0.046 ns, 19.95 mW, static drop 0.060% on VDD and 0.072% on VSS, 30,328 placed cells
(28,811 in station-trunk-7), 557,732 um2 of cells; drc, lvs and routing clean.

The three pins are the loads of ``g_link[0].u_crossing/_032_``: ``_476_/B`` and ``_486_/A`` at 2.538 ns
against 2.507 ns at the slow corner, in both modes. Its driver ``_475_`` (``sg13g2_xnor2_1``, inputs from the
buffered ports ``release_crossing[5]`` and ``release_position[5]``) stands at x = 2,506 um from the
placement on, and its loads at x = 1,686 to 1,693 um. The ECO round's report before repair read 2.52 ns
against 2.51 ns on those pins, and its ``repair_design`` left the net unbuffered. A first whole sign-off run
without the pending row failed ``electrical`` the same way and was stopped before its ``drc``.
