Station ECO with the slew repair
================================

Run station-slew-1 ran the station's ECO stage again, with the ECO of commit f5236e3 at eight threads
(``NUM_CORES = 8``), on the routed database of run station-antenna-1 (the base variant's ``6_final.odb``,
with the 1,488 diodes at the SRAMs' pins), and wrote the station's views from its result. The stages before
the ECO were not run again: their inputs were unchanged. The ECO took 20 minutes and the three views 4.

What changed
------------

On station-antenna-1, ``repair_design`` had left the net ``g_link[0].u_crossing/_032_`` unbuffered: its driver
``_475_`` (``sg13g2_xnor2_1``) stands 816 um east of its loads, which the round's own report read at 2.52 ns
against the kit's slew limit of 2.51 ns, and sign-off at 2.538 ns. In the ECO of f5236e3, every pin still
over 90% of the kit's slew limit after the capacitance pass has its driver repaired (a buffer set one size
up, or an ``sg13g2_buf_8`` beside any other driver taking all its loads), and the final report of every
round, at both levels, stops the round (FLW-0087) on any pin over its slew or capacitance limit.

.. code-block:: text

   [INFO FLW-0079] 3 outputs over 90% of their capacitance limit on extracted wires
   [INFO FLW-0084] fanout14193 set to sg13g2_buf_4 for g_link[0].u_ring/u_ram/u_sram/B_ADDR[0] at 1.1490 ns
   [INFO FLW-0085] eco_slew_driver_1 beside g_link\[0\].u_crossing/_475_/Y (sg13g2_xnor2_1) for g_link[0].u_crossing/_476_/B at 2.5211 ns
   [INFO FLW-0086] 2 nets with a pin over 90% of the slew limit on extracted wires
   [INFO FLW-0053] 6 halfway buffers on SRAM inputs (eco_slew_buffer_0 to _5)
   [INFO FLW-0051] routing 32 nets again
   eco_route_0: markers 536, 214, 208, 1, 0; ANT-0002 Found 2 net violations; FLW-0047 5 diodes
   eco_route_1: markers 269, 181, 180, 0; ANT-0002 Found 0 net violations
   [INFO FLW-0057] ECO result at the slow corner: worst setup slack 0.2751 ns
   [INFO FLW-0057] ECO result at the fast corner: worst hold slack 0.0273 ns

The SRAM pin ``B_ADDR[0]`` is listed against its own limit (0.595 ns) on a net that repair judged by
wire-load models; the halfway buffer of the same round takes it as before. Neither final report lists a
pin over its slew or capacitance limit. The final check was first run on the ECO result of
station-antenna-1 with its own extraction, without the new repair: it counted the two pins over the limit
(``over 2``), and on the repaired database ``over 0``.

Sign-off and own checks
-----------------------

``signoff run signoff/tas_station.toml --record -j 7`` (runs/excerpts/signoff_tas_station.txt): **SIGNOFF
PASS**, 29 checks pass. ``electrical`` passes 19 of 19 items: no pin over its limit, the worst slew an SRAM's
``B_MEN`` at 0.4969 ns against 0.5952 ns. Setup +0.2734 ns (``g_link[2]``'s SRAM ``B_DOUT[9]`` into
``word_second[9]``), hold +0.046 ns, 19.95 mW, static drop 0.060% on VDD and 0.072% on VSS, 30,325 placed
cells; drc (about 40 minutes), lvs and routing clean. The pending row of the station's slew was removed
before this run.

``make antenna-check-station`` on the final GDS: **PASS** (runs/excerpts/antenna_tas_station.txt). One gate
stands between the limit and 220, the ``GATE`` input of ``u_sort/g_transport[0].u_data_gate/u_gate_clone1`` at
200.4, as on station-antenna-1; no marker is over 220. ``make rule-reports-station``: 0 block shapes on the
reserved Metal5 tracks, 0 of 6,244 listed cells unpadded, and 0.00 um of the 194 trunk nets on Metal1 to Metal3 beyond a pin's via stack.
