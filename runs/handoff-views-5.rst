The top's timing views with the driver at the clock ports
=========================================================

Run handoff-views-5 wrote the top's views again from the final layout of run top-axi-5 (the same layout as release 1.1) and compared them with the block (``flow/handoff/check_views.sh``). With the views of release 1.1 the check failed at the slow corner: every ``out_*`` port was 18.5 to 20.3 ps later in the view than in the block (15 over 20 ps) and ``scan_in[32]`` and ``scan_in[33]`` were 20.1 and 20.2 ps pessimistic for hold.

Cause
-----

Every port that failed is timed against ``core_clk``, and the AXI and receive ports agreed within 3.4 ps, so the offset was on the clock side. ``out_first[23]`` at the slow corner, timed stage by stage without derates:

.. code-block:: text

                                          block (driver)   view writer (ideal edge)
   driver into the core_clk port net         0.1577            -
   port net to clkbuf_0_core_clk/A           0.0000            0.0212
   slew at clkbuf_0_core_clk/A               0.2049            0.2399
   clkbuf_0_core_clk                         0.1889            0.2007
   port to out_first[23]                     5.1037            4.9798 (the view's arc)
   the chip's driver into the lumped pin       -               0.1431

The view is written with an ideal edge of the driver's slew at each input (``flow/handoff/port_slews.tcl``). For ``core_clk`` that edge drives the port's long net (0.116 pF) to the root buffer, and the timer adds 21 ps of wire delay and a slower edge into the first buffer, where the driver's own model of the same net adds neither. The arc was 34 ps longer than the block's path from the port, and the chip's driver into the lumped pin capacitance is 15 ps shorter than into the block's net, which left the view 19 ps late, and 20 ps with the derates.

Fix
---

The view writer keeps the SDC's driver (``sg13g2_buf_4``) on the three clock ports (``flow/handoff/abstract_top.tcl``), so each clock arc holds the driver's delay into the port's extracted net, as the block's timing does. ``flow/handoff/clock_drivers.py`` then takes out of every clock arc the delay that the same driver gives into the view's lumped clock pin, computed as OpenSTA counts a driving cell (its delay into the load less its delay with no load): from clock-to-output arcs and clock-tree paths and from hold checks, and adds it to setup checks. At the slow corner that is 143.1 ps on ``core_clk``, 22.5 ps on ``axi_clk`` and 45.3 ps on ``rx_clk`` at the rising edge. The data inputs keep the ideal edge of the driver's slew.

Results
-------

Views of top-axi-5's layout written in a scratch folder with the changed scripts, and checked by ``check_views.sh`` against the same layout and SPEF:

.. code-block:: text

   ports over 20 ps / worst view - block (ns)   release 1.1         handoff-views-5
   slow  setup                                 15 / -0.020         0 / -0.017 (scan_in[23])
   slow  hold                                   2 / -0.020         0 / +0.013
   typ   setup                                  0 / -0.016         0 / -0.013
   typ   hold                                   0 / -0.017         0 / +0.010
   fast  setup                                  0 / -0.013         0 / -0.009
   fast  hold                                   0 / -0.014         0 / +0.007

Every ``out_*`` port now agrees within 3 ps at each corner. The largest difference left is on the ``scan_in`` ports of long port nets, which keep the ideal edge. A chip driver other than ``sg13g2_buf_4`` changes the clock arcs by the difference between its delay into the port's net and into the lumped pin, which this run did not measure.
