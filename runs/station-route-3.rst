Station route, first sign-off and ECO
=====================================

Run station-route-3 took the station from placement to GDS with three changes from run station-route-2: a buffer between every scan port and its chain (sign-off's port-buffer check had found ten scan ports wired straight to flops), repair margins of 20% on slew and capacitance, and a hold margin of 0.1 ns. A first sign-off run on station-route-2's layout had found SRAM pins over their slew and capacitance limits by up to 15% and hold misses of up to 0.096 ns at the fast corner on scan inputs.

The tree repair inserted 725 hold buffers and found no setup violation; global routing ended with no overflow (Metal2 35.8%, Metal3 62.4%, Metal4 8.0%, Metal5 44.0%). The detailed router ended with no violation after 32 minutes on eight threads, with 1,894,643 um of wire and 209,316 vias, and the hook after it moved the router's diodes off padded cells.

Whole sign-off run
------------------

``signoff run signoff/tas_station.toml`` on that layout passed 25 checks, among them slack in both modes at the slow, typical and fast corners, clocks, equivalence, RTL comparison, the netlist bench, crossings, antennas, routing, LVS and power. It failed four::

    FAIL  drc          3 of 7 items passed, 3153 s
            fail rule/NBL.c: 9 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
            fail rule/NBL.d: 34 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
            fail rule/NW.b1: 17 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
            fail rule/NW.d: 21 of 'Min. NWell space to external N+Activ not inside ThickGateOx = 0.31'
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst g_link[1].u_ring/u_ram/u_sram/A_DIN[28] 0.6256 ns (at most 0.5952)
    error drop/VDD: power.sources: ['TopMetal1', 20, 37.5] lies on no wire of VDD
    error run: runs/signoff.csv has no row for tas_station

Every DRC marker lies at x = 307.7 to 307.94 um, on the west edge of SRAM 0, where the rows ran up to the macro with no halo. The two slews are SRAM data inputs driven by hold delay cells. The feed points had been placed on the stripes' left edges with VDD and VSS swapped; pdngen centres the VSS stripe of each pair on the offset.

ECO
---

The station's final layout is now the ECO variant of this routed database (``flow/eco/eco.tcl``). It cuts the rows back 4.8 um from every SRAM side edge and legalizes the 13 cells that stood there, repairs slew, capacitance and hold against wires extracted from the routed database (two buffers, one hold buffer), holds every other cell in place, routes the 44 touched nets again and fills. The router ended with no violation.

.. list-table::
   :header-rows: 1

   * - report on the routed station
     - station-route-2
     - station-route-3 with ECO
   * - reserved Metal5 tracks
     - clean
     - clean
   * - clock trunks on Metal1 to Metal3
     - 9,798 um
     - 10,992 um
   * - listed cells without padding
     - 6 of 6,244
     - 0 of 6,244
