Top rebuilt to its routed layout with the trunk stage
=====================================================

Run top-trunk-3 built the top from synthesis to the end of its route stage at commit 4aa9522, on the timing views
of station-trunk-4 (the station's pins and abstract are those of every station run since 95c7ddc), seven
threads. Earlier tries of the same rebuild are runs top-trunk-1 (antenna repair took a trunk's wire) and
top-trunk-2 (diodes beside every register on a trunk; stopped in the tree step), in runs/runs.csv.

Tree and trunk cells
--------------------

.. code-block:: text

   [INFO FLW-0073] 8 clock gates with registers over 400.0 um apart cloned into 12 more
   [INFO FLW-0046] buffered the stations' core trunks with 7 buffers
   [INFO FLW-0049] axi_clk registers 2.265 ns ahead of core_clk registers
   [INFO FLW-0050] 35 delay buffers at the axi_clk root; axi_clk registers -0.098 ns ahead
   [INFO FLW-0070] 605 trunk cells placed with room for their stacks, 90 moved, 14 without a place: axi_clk_delay_138645 ...
   [INFO FLW-0071] 0 trunk pins without room for a stack to Metal4 and Metal5

The ``axi_clk`` balance chain is 35 buffers (45 in run top-eco-14). Fourteen of its buffers beside the port
found a site with room only after the legalizer had placed the rest; the count after the tree is 0.

Route stage
-----------

.. code-block:: text

   trunk pass:          347 trunk nets routed on Metal4 and Metal5; 2 over the antenna ratio; 2 diodes added
   second trunk pass:   347 trunk nets routed; 0 over the antenna ratio
   full route, trunks held throughout; antenna repair with the trunks held after it:
                        63 nets, 72 diodes; 5 nets, 5 diodes; 4 nets, 4 diodes; 0 nets
   diodes legalized for padding: 1
   trunk layers: 347 trunk nets, 0 shapes and 0.00 um on Metal1, Metal2, Metal3 beyond a pin's via stack

The route stage passed its trunk check: no trunk wire below Metal4 (11,403 um in run top-eco-14). The router
ended with 8 markers, Metal1 spacing at ``sg13g2_buf_16`` outputs of trunks (``core_clk``, ``clknet_0_core_clk``,
``clknet_0_axi_clk`` and two ``axi_clk`` balance buffers); in every full route its count stood at about 130 to
160 of these through iteration 16 and fell at iteration 17.

Supply
------

The flow's final report then stopped::

    [WARNING PSM-0039] Unconnected instance u_station0/VDD at location (1531.100um, 1818.180um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Each TopMetal1 stripe column of the top came out in pieces: over each station, on the station's supply pins,
and in the channels between the stations, restored from the Metal4 steps' extents, with gaps of about 9 um
where they meet. The top has no TopMetal2 straps, so the pieces over stations 0 and 1 were joined to nothing
(104 unconnected TopMetal1 shapes on VDD). Filling the gaps between the pieces of each column on a copy of
this run's routed database made every shape on VDD and VSS connected (``check_power_grid``). The floorplan's grid
step now fills them where a level holds partitions (``flow/common/pdn_cut.tcl``, 365 gaps at the top; the
station, which holds none, is unchanged), and the top is being rebuilt from its floorplan on it (run
top-trunk-4).

Not run on this layout: the ECO rounds, views, sign-off and the own checks.
