Drumlin-TAS integration notes
=============================

Drumlin-TAS is delivered as one hard block, ``drumlin_tas``, that contains four placed copies of the hardened station partition ``tas_station``. The chip places it, feeds its supply from TopMetal2 and connects its ports. This page gives what the chip team needs for that. Ports, registers and their behaviour are in the interface document of this repository (Drumlin-TAS interface), and the plan behind the block is in the specification (Drumlin-TAS specification).

Hand-off views
--------------

``make handoff`` collects the files below from a routed build into ``build/handoff``. They are generated, so none is kept in the repository. The final layouts are those of runs station-slew-1 and top-slew-1 (the station's ECO of commit f5236e3 on the routed station of run station-antenna-1, and the top from synthesis with the flow of commit f5236e3). A figure on this page names the run that made it; those of earlier runs were not measured again on these layouts.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner
     - source and tool
   * - ``drumlin_tas.gds``
     - the block's layout, with the four stations and their SRAMs merged in
     - none
     - final GDS of the top's sixth ECO round, KLayout merge in the flow
   * - ``drumlin_tas.lef``
     - abstract: 1,000 signal pins on the die edges, TopMetal1 supply pins (each column whole), every signal layer blocked over the stations, the cells and the wiring, Metal5 open on the reserved tracks
     - none
     - OpenROAD ``write_abstract_lef`` on the final top, then ``flow/handoff/fix_lef.py``
   * - ``drumlin_tas_slow.lib``, ``drumlin_tas_typ.lib``, ``drumlin_tas_fast.lib``
     - timing views of the block, clock-to-output and setup and hold arcs of every port
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C)
     - OpenROAD ``write_timing_model`` on the final top with its own extraction and the driver's slew at each input port, one session a corner, check arcs then shifted by ``flow/handoff/apply_derates.py``
   * - ``drumlin_tas_slow.spef``, ``drumlin_tas_typ.spef``, ``drumlin_tas_fast.spef``
     - the top's parasitics
     - as named, resistance and capacitance scaled by 1.11, 1.0 and 0.89
     - OpenRCX with the kit's nominal rules
   * - ``tas_station_slow.spef``, ``tas_station_typ.spef``, ``tas_station_fast.spef``
     - the station's parasitics, one station
     - as above
     - OpenRCX on the station's final layout
   * - ``drumlin_tas.v``, ``tas_station.v``
     - gate-level netlists, physical-only cells left out
     - none
     - final netlists of both levels
   * - ``drumlin_tas.func.sdc``, ``drumlin_tas.shift.sdc``, ``drumlin_tas.scan.sdc``
     - the block's constraints by mode, with the scan ports in a file of their own
     - all
     - the repository's constraint files
   * - ``rules.tcl``, ``tracks.tcl``, ``rule_reports/``
     - the generated rule set, its track file and the three rule reports of both final layouts
     - none
     - ``flow/rules/generate_rules.py`` from the kit's LEF

The SRAM models that the kit provides exist at every corner, so no view rests on a single-corner estimate.

View check
~~~~~~~~~~

``make handoff-check`` compares the views with the block. The Liberty view of each corner, placed in a wrapper with the block's own ports, is timed against the block's final netlist with its SPEF and the stations' views, with the same SDC on both sides, and the worst setup and hold slack of every port path that a port budget bounds is compared. The LEF check reads the LEF against the GDS. Its results are given in the README's targets table, with the run that made them.

The timing model writer leaves the SDC's derates out of every arc. A clock-to-output arc is a cell delay where the view is used, so the chip's derates reach it, but a setup or hold arc is a timing check, which derates do not touch. Each input's setup and hold arcs are therefore shifted by what the derates cost the block's worst check from that input, timed with and without them on the view's own extraction (0.28 ns for the setup of ``s_axi_wvalid`` at the slow corner on top-slew-1). The chip must apply its own derates to the view's cell arcs and leave its check arcs as they are.

Every arc of a view is a scalar, with no index for the slew at the port. The data inputs' arcs are therefore written for the slew that an ``sg13g2_buf_4`` gives into each input's extracted net, 32 ps on ``link_data[100]`` at the slow corner on top-slew-1 (``flow/handoff/port_slews.tcl``). A chip driver with a much slower edge must add the difference that its slew makes in the block's first cell.

The clock ports keep the ``sg13g2_buf_4`` itself while the views are written, so that each clock arc holds that driver's delay into the port's extracted net, as the block's own timing does. The net of ``core_clk`` is long (0.116 pF at the pin on top-axi-5), and from an ideal edge it added 21 ps of wire delay and a slower edge into the first clock buffer. The delay that the same driver gives into the view's lumped pin capacitance is then taken out of every clock arc (``flow/handoff/clock_drivers.py``): from clock-to-output arcs, clock-tree paths and hold checks, and added to setup checks (159 ps for a rising edge on ``core_clk`` at the slow corner on top-slew-1, into 0.130 pF). The chip's timer adds it back when it times its own driver into the pin. A chip driver other than ``sg13g2_buf_4`` shifts the clock arcs by the difference between its delay into the port's net and into the lumped pin.

With the driver kept at the clock ports, the views of the final layout (top-slew-1) agree with the block within 14 ps at every corner, worst on ``scan_in[18]`` at the slow corner (``make handoff-check``); on top-antenna-1's and top-axi-6's they agreed within 12 ps; on top-axi-5's layout they agreed within 17 ps, every ``out_*`` port within 3 ps (run handoff-views-5). Written from an ideal edge at ``core_clk`` instead, every ``out_*`` port was up to 20.3 ps late at the slow corner. Before the top's fourth ECO round, ``scan_in[0]`` to ``scan_in[7]`` ran 1,050 um of wire (0.24 pF) to input buffers beside station 0, and their views were up to 76 ps slow at the slow corner (run handoff-views-3).

Supply
------

The block's supply pins are its TopMetal1 stripes, each declared whole from the south to the north end of its column, in the abstract and as pin shapes in the GDS (``flow/common/supply_pins.tcl``). VSS and VDD stand in pairs every 75.6 um, 2.2 um wide and 6.4 um apart, the first VSS stripe centred 48.3 um and the first VDD stripe 56.9 um from the west edge. One more pair runs the height of the west channel beside the stations, VSS centred at 8.16 um and VDD at 16.8 um; it feeds the cells of that channel. The chip's horizontal TopMetal2 straps cross the pins, and the current enters only at those crossings. The static IR-drop analysis assumes straps every 150 um for each net, VDD and VSS alternating every 75 um (VDD at y = 37.5 um plus multiples of 150 um, VSS 75 um above each). The feed points are generated from that assumption and from the supply pins of the abstract (``flow/floorplan/power_sources.py``), and listed in the block's sign-off configuration. A chip with a wider strap pitch must repeat the analysis, because the drop grows with the distance between feed points; a chip that does not connect the west pair leaves the west channel fed only through its rails, which read 1.91% of drop on VDD in run top-axi-4.

The VDD stripe that would stand 0.5 um east of the stations' east edge (x = 3,080.9 um) is left out, because its rail via stacks crowded the stations' pin wires, so the chip finds no supply pin there. The drop limit of 3% per rail is shared between the levels: 2.0% inside a station and 1.0% at the top.

Reserved tracks
---------------

Every fifth Metal5 track, at y = 2.1 um times k from the block's origin, is kept free of block wire over the whole block, for the chip's link-status and slow-control nets. Each reserved track is blocked 0.31 um to either side of its centre line. The chip must place the block with its origin on a multiple of 2.1 um in y to keep its own Metal5 tracks aligned with them.

Antennas
--------

The abstract gives no antenna values on the block's pins, so the chip's router and antenna check count neither the metal nor the gates inside the block on a net that crosses its edge. Inside the block, every gate on the net of an input port was judged with the block's own wire alone (``check_antennas`` in the flow, and the GDS check below on the block's GDS alone); the chip's wire to the pin adds to it. The chip should therefore put a diode beside each input pin of the block that it routes on a long wire, and beside each gate that a block output drives, since the block's output driver joins the chip's net only at the pin. This is what the block itself does where a station or an SRAM meets its own wiring (Drumlin-TAS specification, Antennas).

``make antenna-check`` checks the final GDS of both levels with the metal and gates inside every station, SRAM and cell, by a stricter copy of the kit's antenna deck made at run time (``flow/reports/antenna/antenna_check.sh``); its results are in the README's targets table, with the run that made them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - insertion delay to the block's registers (slow corner)
     - note
   * - ``core_clk``
     - 120.24 MHz
     - 4.109 ns, spread 0.339 ns over 2,371 pins of the top; the stations' pins at 1.896 to 2.175 ns, and 1.955 ns more inside a station
     - three times the bunch clock
   * - ``axi_clk``
     - 60.12 MHz
     - 4.283 ns, spread 0.071 ns over 75 pins
     - ``core_clk`` divided by two outside the block, rising edges aligned
   * - ``rx_clk``
     - 125 MHz
     - 2.193 ns over 32 pins of the top; the stations' pins at 0.814 to 0.831 ns, and 1.277 ns more inside a station
     - asynchronous to both

The figures are the mean arrival at the register clock pins on the final layouts, from ``make clock-arrivals`` (runs station-slew-1 and top-slew-1). The timing views count from the clock pins with no source latency, and the port budgets count from these mean arrivals, so the chip's clock tree must balance the block's clock pins against its own registers with these delays.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - clock
   * - ``link_valid``, ``link_data``
     - 3.6 ns of the receive period before the edge
     - ``rx_clk``
   * - ``out_*``
     - 3.3 ns of the core period after the edge
     - ``core_clk``
   * - ``orbit_start``
     - 3.3 ns of the core period before the edge
     - ``core_clk``
   * - ``s_axi_*``
     - 8.3 ns of the AXI period on each side
     - ``axi_clk``
   * - ``scan_in``, ``scan_out``
     - 4.0 ns
     - the chain's clock

Budgets count from the mean clock arrival at the block's registers. Each input is driven by a cell no stronger than ``sg13g2_buf_4``, and each output sees about 20 fF. In mode shift the functional budgets stay on the ports, against 40 ns clocks.

Resets and test ports
---------------------

``core_rst_n``, ``rx_rst_n`` and ``axi_rst_n`` are asynchronous, active low and released through synchronizers inside the block. Their minimum lengths and windows are in the interface document (Drumlin-TAS interface, Resets). Each port drives one tree of ``sg13g2_buf_8`` at the top into the stations. With ``test_mode`` high, each reset reaches its flops directly, and a path from a reset port to any flop is bound by one receive period (8.0 ns); the block's flat timing holds that bound. ``axi_rst_n`` also clears ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` at once through their flops' asynchronous resets, and ``core_rst_n`` clears the three ready outputs with ``test_mode`` high.

``scan_en`` and ``test_mode`` are held low in functional mode. In scan shift every clock runs at 25 MHz with both high. The block has 36 chains, each within one clock domain, stitched by location. Chain ``k`` of station ``s`` is on ``scan_in[8s + k]`` and ``scan_out[8s + k]``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - 0 to 2 of each station
     - ``rx_clk``
     - 551
   * - 3 to 7 of each station
     - ``core_clk``
     - 579 (577 on chain 7)
   * - 32, 33
     - ``core_clk``
     - 1,186 and 1,185
   * - 34
     - ``axi_clk``
     - 71
   * - 35
     - ``rx_clk``
     - 32

A shift through every chain of the routed netlists passes at 40 ns (``make scan``).
