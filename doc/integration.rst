Drumlin-TAS integration notes
=============================

Drumlin-TAS is delivered as one hard block, ``drumlin_tas``, that contains four placed copies of the hardened station partition ``tas_station``. The chip places it, feeds its supply from TopMetal2 and connects its ports. This page gives what the chip team needs for that. Ports, registers and their behaviour are in the interface document of this repository (Drumlin-TAS interface), and the plan behind the block is in the specification (Drumlin-TAS specification).

Hand-off views
--------------

``make handoff`` collects the views below from a routed build into ``build/handoff``. They are generated, so none is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - layout
     - ``drumlin_tas.gds``
     - the top's final GDS, with the stations and their SRAMs merged in
   * - abstract
     - ``drumlin_tas.lef``
     - OpenROAD's abstract of the routed top, with TopMetal1 supply pins
   * - timing
     - ``drumlin_tas_slow.lib``, ``drumlin_tas_typ.lib``, ``drumlin_tas_fast.lib``
     - one OpenROAD session per corner on the routed top with its extracted wires
   * - netlist
     - ``drumlin_tas.v`` and ``tas_station.v``
     - final netlists, fill and other physical-only cells removed
   * - parasitics
     - ``drumlin_tas.spef`` and ``tas_station.spef``
     - OpenRCX with the kit's nominal rules
   * - constraints
     - ``drumlin_tas.func.sdc``, ``drumlin_tas.shift.sdc``, ``drumlin_tas.scan.sdc``
     - the block's own constraints, by mode
   * - rules
     - ``rules.tcl``, ``tracks.tcl`` and the three rule reports
     - the rule set generated from the installed kit, and its reports on the routed block

Supply
------

The block's supply pins are its TopMetal1 stripes, VSS and VDD in pairs every 75.6 um, 2.2 um wide and 6.4 um apart, the first VSS stripe centred 48.3 um and the first VDD stripe 56.9 um from the west edge. The chip's horizontal TopMetal2 straps cross them, and the current enters only at those crossings. The static IR-drop analysis assumes straps every 150 um for each net, VDD and VSS alternating every 75 um (VDD at y = 37.5 um plus multiples of 150 um, VSS 75 um above each). The feed points are generated from that assumption and listed in the block's sign-off configuration. A chip with a wider strap pitch must repeat the analysis, because the drop grows with the distance between feed points.

The VDD stripe that would stand 0.5 um east of the stations' east edge (x = 3,080.9 um) is left out, because its rail via stacks crowded the stations' pin wires, so the chip finds no supply pin there. The drop limit of 3% per rail is shared between the levels: 2.0% inside a station and 1.0% at the top.

Reserved tracks
---------------

Every fifth Metal5 track, at y = 2.1 um times k from the block's origin, is kept free of block wire over the whole block, for the chip's link-status and slow-control nets. Each reserved track is blocked 0.31 um to either side of its centre line. The chip must place the block with its origin on a multiple of 2.1 um in y to keep its own Metal5 tracks aligned with them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - note
   * - ``core_clk``
     - 120.24 MHz
     - three times the bunch clock
   * - ``axi_clk``
     - 60.12 MHz
     - ``core_clk`` divided by two outside the block, rising edges aligned
   * - ``rx_clk``
     - 125 MHz
     - asynchronous to both

In scan shift every clock port runs at 25 MHz with ``test_mode`` and ``scan_en`` high. The block has 36 scan chains, chain ``k`` of station ``s`` on ``scan_in[8s + k]`` and ``scan_out[8s + k]`` and the top's own on 32 to 35.

Port timing
-----------

Link inputs have 3.6 ns of the receive period outside the block, outputs 3.3 ns of the core period, and the AXI ports 8.3 ns of the AXI period. Budgets count from the mean clock arrival at the block's registers, so the chip's clock tree must deliver its clocks to the block's clock pins with the latency that the timing views state. Each input is driven by a cell no stronger than ``sg13g2_buf_4`` and each output sees about 20 fF.

Resets
------

``core_rst_n``, ``rx_rst_n`` and ``axi_rst_n`` are asynchronous, active low and released through synchronizers inside the block. The minimum lengths are in the interface document.
