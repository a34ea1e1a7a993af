Held trunks read by the router, and the router's patches
=======================================================

Run station-trunk-6 rebuilt the station from synthesis at commit bbadccb's RTL and flow, at eight threads, to
find why the trunks held as special wiring were crossed by 28 other nets in run station-trunk-5. Placement,
tree and trunk pass came out as in station-trunk-5 (the trunk cell report, ``FLW-0070``, and the 194 routed
trunks are the same).

Cause, first part: the router's design
--------------------------------------

The router reads the design at its first command of a session and keeps it for the session's later commands.
``trunk_held_route`` called ``pin_access`` before it held the trunks, so the router's design had the trunks as
ordinary nets, and the ``detailed_route -no_pin_access`` after the hold never saw the special wiring (nor
obstructions made after it, which is why the diagnostic with obstructions in station-trunk-5 changed nothing).

Two forms were tried on this run's trunk pass:

.. code-block:: text

   hold, then detailed_route with its own access step (station-trunk-6-own-access)
     Number of snets:          196
     Number of violations = 12533, 4131, 3600, 91, 0
     Signal 11 received
      2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
      3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

   hold in a fresh session, then detailed_route -no_pin_access on stored access points (two iterations)
     Number of snets:          196
     Number of violations = 12523, 4095
     route returned, written

The router routes to 0 markers once it reads the held trunks, but writing access points back for the held
pins crashes it. So each held route is now the first router command of its own session, on access points
found and stored by a session before it, and an antenna repair or a diode legalization is followed by another
access session and another held route (commit dac40ec, ``flow/common/trunk_detail_route.tcl``). The ECO routes
its changed nets the same way.

.. code-block:: text

   5_2_route_0   [INFO FLW-0063] holding 194 routed trunk nets; 0 with a pin off their wire left to the router:
                 Number of violations = 12523, 4095, 3473, 93, 0
                 [INFO ANT-0002] Found 12 net violations.
                 [INFO FLW-0047] 4 diodes closer than a site to a padded cell
   5_2_route_1   Number of violations = 794, 529, 524, 1, 0
                 [INFO ANT-0002] Found 0 net violations.
   trunk layers: 194 trunk nets, 0 shapes and 0.00 um on Metal1, Metal2, Metal3 beyond a pin's via stack
   ECO           eco_route_0: 0 markers, 2 antenna nets repaired; eco_route_1: 0 markers, 0 antenna nets
   [INFO FLW-0057] ECO result at the slow corner: worst setup slack 0.3824 ns
   [INFO FLW-0057] ECO result at the fast corner: worst hold slack 0.0248 ns

The router's own markers at the held ``sg13g2_buf_16`` fingers, about 36 through 16 iterations in the earlier
runs, did not appear. A diagnostic that compares the trunks' path shapes with every other net's found no
overlapping pair on the route stage's result (33 in the diagnostic of station-trunk-5).

Cause, second part: the router's patches
----------------------------------------

Sign-off's ``lvs`` on the final layout still found 12 shorts, several at the same places as in
station-trunk-5:

.. code-block:: text

   OPEN  lvs          9 of 10 items passed, 897 s
           fail shorts: 12 shorts: rx_pending[0] ... with clknet_0_rx_clk_regs ..., g_link[0].u_crossing/_198_ ...
                with g_link[1].pop_valid ... with clknet_leaf_12_core_clk ...
   routing/tile46.rpt:
     violation type: Short
       srcs: net:g_link\[1\].pop_valid net:clknet_leaf_12_core_clk
       bbox = (1679.4300, 191.0000) - (1679.6200, 191.2000) on Layer Metal3

In the database, ``g_link[1].pop_valid`` ends on Metal3 at x = 1679.62 um and the trunk's Via2 and Via3 pads
start at 1679.855 um, 0.235 um away. The short is the trunk's min-area patch, which the DEF writer prints as

.. code-block:: text

   NEW Metal3 ( 1680000 191100 ) RECT ( -570 -100 0 100 )

and which the wire path iterator, and so the hold, skips. The trunk pass leaves 1,860 such patches on the 194
trunks (737 on Metal2, 737 on Metal3, 325 on Metal4, 61 on Metal5). The hold now reads them back from the DEF
writer (odb gives no reader of a patch's offsets) and holds them with the trunk's shapes, and stops on a patch
or a trunk that it cannot read. Sign-off was stopped after ``lvs``, since the layout was to be built again;
``routing``, ``drc`` and the timing checks were not run on it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - station-trunk-5
     - station-trunk-6
   * - router markers at the end of the route stage
     - 1
     - 0
   * - path-shape overlaps between trunks and other nets (diagnostic)
     - 27
     - 0
   * - shorts in sign-off ``lvs``
     - 14
     - 12
   * - trunk wire on Metal1 to Metal3
     - 0.00 um
     - 0.00 um
   * - ECO report, setup and hold
     - +0.371 and +0.021 ns
     - +0.382 and +0.025 ns
