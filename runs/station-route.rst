Station global route
====================

Run station-route-1 took the placed station of run station-place-6 through the flow's clock tree, timing repair and global route, with the generated track file, the reserved Metal5 tracks blocked and the clock nets held to Metal4 and Metal5. Global routing found no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          165028         61165           37.06%             0 /  0 /  0
    Metal3          195384        123695           63.31%             0 /  0 /  0
    Metal4          163110         12864            7.89%             0 /  0 /  0
    Metal5          152774         66981           43.84%             0 /  0 /  0
    Total           676296        264705           39.14%             0 /  0 /  0

Metal3 carries most of the horizontal wiring in the channel below the SRAMs, where Metal1 to Metal4 are free of macros, and Metal5 keeps four of its five tracks. Metal4 is lightly used because the SRAMs block it over 40% of the partition.

After the flow's repair with propagated clocks, setup at the slow corner ends at -0.673 ns on ``scan_out[3]``, the end of core-domain chain 3 against its output budget of 4.0 ns, with four endpoints failing (total -1.0 ns). Hold repair inserted 1,364 buffers and left +0.030 ns. Antenna repair inserted 54 jumpers and 17 diodes. What was not done: the slack is the flow's own figure, not sign-off's on extracted parasitics; the fast corner's setup and the shift mode were not read; the scan output budget of the station has not been revisited against the top's scan ports.

Detailed route
--------------

Run station-droute-1 routed the same database in 20 minutes on eight threads and ended with no router violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1918871 um.
    Total number of vias = 213312.

The three rule reports were then run on the routed database. Two of them stopped with an error on the first routed wire, because the shared procedure read a via's boxes through a method that routed via shapes lack. It now takes them from the via's definition at the via's position. After that fix:

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - block wire on reserved Metal5 tracks
     - 0 shapes, clean
   * - clock trunks on Metal1 to Metal3 beyond a pin's via stack
     - 1,142 shapes and 9,569 um on 245 trunk nets, a miss
   * - listed cells without their padding
     - 10 of 6,244, a miss (station sorter and write-path flops)

The trunk rule is applied as a layer range for clock nets in global routing, and the detailed router still took lower layers near the tree's buffers and gates. The padding misses are cells moved by the legalization that follows timing repair after the tree. Both stand in the pending list. What was not done: no DRC or LVS deck, no extraction or sign-off timing on this database, and no GDS.
