Top route and first sign-off
============================

Run top-route-1 took the top from synthesis to GDS with the final views of the station (run station-eco-1). Three problems of earlier trial runs were settled in the flow before it:

- Global placement had spread register-file logic into the 19.7 um channels between stations, which carry all the top's wiring past the stations, and the first global route overflowed there (7,965 congestion markers, all at zero capacity). Soft placement blockages now cover those channels.
- The AXI slave's registers were clocked about 3 ns ahead of the core registers that exchange data with them, because the core tree is delayed to the stations' insertion delay (hold -2.6 ns on ``u_regs/request_seen``). A hook after the tree adds clock buffers at the ``axi_clk`` root until the mean arrivals agree (45 buffers, 0.134 ns left).
- The detailed router held at 41 Metal3 spacing markers between station pin wires and the rail via stacks under the VDD stripe 0.5 um east of the stations. That stripe, its straps, vias and pin shape are removed before placement.

After the tree the repair left -0.039 ns on four endpoints and inserted 708 hold buffers. Global routing found no overflow (Metal2 39.8%, Metal3 30.0%, Metal4 29.5%, Metal5 4.0%) and left setup at -0.692 ns on 12 clock-gate enables in ``u_regs``. The detailed router ended with no violation, with 1,270,682 um of wire and 144,820 vias, and the hook after it moved 20 diodes off padded cells.

The final report then failed on the supply grid::

    [WARNING PSM-0039] Unconnected instance u_station0/VDD at location (1531.100um, 1818.180um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

pdngen stops the top's TopMetal1 stripes 3.3 um short of each station, so the stripes laid over the stations' supply pins touched nothing. A script now joins them with 648 TopMetal1 bridges, and another removes 17 Metal5 strap pieces that no via joined. Both were run on this routed database and are run before placement by the flow, which TopMetal1 and supply shapes do not affect. The first sign-off run also stopped on an instance and a net of the same name, ``u_station0_core_trunk_0``, from the hook that buffers the station trunks; the nets were renamed in the database and in the hook.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -1.194 ns at the slow corner on 18 endpoints (AXI request registers into clock-gate enables); hold -0.086 ns at the fast corner on 41 endpoints (station results into the sector sorter); every other mode and corner met
   * - equiv, rtl, gatesim, bench, coverage, power, grid, antenna, routing, placement, macros, clocks, electrical, sdc, constrained, exceptions, corners
     - pass
   * - structure, crossings
     - failed in the first run on AXI bits that the register map leaves unused and on unlisted crossings; both are listed in the configuration and pass in the second run
   * - lvs, levels (second run)
     - errors only because the station's sign-off folder was being rewritten by a station run at the same time; the first run passed LVS
   * - drc
     - run on its own (runs/excerpts/signoff_drumlin_tas_drc.txt): about 4,200 markers in 13 rules, all along the stations' east edges and station 0's north edge, where the top's rows and fill run up to the stations with no halo; the fix is the same cut of the rows as beside the SRAMs, before placement

Own checks on the routed top: scan shift through all 36 chains passes, reserved tracks clean, padding 0 of 3,859, trunk wire on Metal1 to Metal3 10,075 um (a miss, as in the station).
