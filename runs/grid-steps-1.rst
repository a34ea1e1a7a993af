Rail stacks with Metal4 steps
=============================

Until release 1.0.2 the rails reached TopMetal1 through a continuous Metal4 stripe pair, 2.2 um wide, under every TopMetal1 stripe pair, and Metal5 strap pieces joined the Metal4 stripes to TopMetal1. The requirements give power Metal5 and TopMetal1 only, and the stripes took the Metal4 room that a clock trunk's via stack needs: in the first trunk-routing attempt 50 of the 98 router markers were trunk stacks that could not land beside them (runs/station-trunk-2.rst).

The grid now has one stack per rail and TopMetal1 stripe. pdngen lays the rails, the TopMetal1 stripes and the lower part of each stack (Via1 to Via3 onto a Metal4 stripe). ``flow/common/pdn_cut.tcl`` then removes every Metal4 stripe and puts, for each Via3 on a rail, a Metal4 step 2.2 um wide from the rail to the middle of the nearest gap between reserved Metal5 tracks, with a Via4 and a TopVia1 there on a 1.0 um Metal5 pad. The longest Metal4 supply shape is 2.2 um wide and 1.6 um long.

Two things came up on the way::

    [WARNING PDN-0110] No via inserted between Metal5 and TopMetal1 at (320.2000, 279.8500) - (322.4000, 280.8500) on VSS

pdngen leaves 312 crossings of the SRAM grid's Metal5 straps with six TopMetal1 stripes over SRAMs 0 and 1 without a via, once the core grid has no Metal5 of its own. Giving the core grid a Metal5 to TopMetal1 connection stops pdngen with PDN-0112 (no Metal5 shapes in that grid). Each strap still reaches TopMetal1 at the other stripes over its SRAM, and the grid check below finds every shape connected.

pdngen also trims TopMetal1 stripes that it sees joined to nothing, which were all those away from the SRAMs (the station's west column, and at the top every stripe outside the stations): the placed-design check then failed on unconnected rails at the station's west edge (``PSM-0069``). The post-grid step puts a TopMetal1 stripe back over each Metal4 stripe that has none, with its supply pin, before the stacks are built: 4 of each net on the station's floorplan.

Judged on placed copies
-----------------------

The grid was rebuilt on the placed databases of the last closure runs (station-eco-4's and top-eco-14's ``3_place.odb``) and analysed with OpenROAD's own static analysis (``analyze_power_grid``, sources on the TopMetal1 stripes, typical corner, default switching activity). These are estimates for comparing the two grids; sign-off's ``ir`` on the routed layouts, with the chip's feed points, is the figure that counts.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - VDD drop
     - VSS drop
     - connectivity
   * - station
     - Metal4 stripes (release 1.0.2)
     - 0.25%
     - 0.25%
     - every shape connected
   * - station
     - Metal4 steps
     - 0.16%
     - 0.21%
     - every shape connected
   * - top
     - Metal4 stripes (release 1.0.2)
     - 0.21%
     - 0.16%
     - every shape connected
   * - top
     - Metal4 steps
     - 0.17%
     - 0.27%
     - every shape connected

Both stay far inside the 2.0% and 1.0% shares of the limit. The deck's DRC on the grid was not run on these copies; it is judged by sign-off's ``drc`` on the rebuilt layouts (runs/station-trunk-3.rst).
