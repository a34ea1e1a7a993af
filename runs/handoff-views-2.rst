The top's timing views against the block
========================================

Runs handoff-views-1 and handoff-views-2 wrote the top's Liberty views from the final layout of run top-eco-13 and compared them with the block (``make top-views handoff handoff-check``). The view of each corner, in a wrapper with the block's own ports, and the block's final netlist with its SPEF and the stations' views are timed with the same SDC, and the worst setup and hold slack of every port path that a port budget bounds is compared. Before, on top-eco-10, the views were up to 0.482 ns optimistic at the slow corner and the typical view had no arcs for the 768 ``link_data`` ports.

Causes
------

- The typical session loaded no station view, so the stations were black boxes and ``link_data``, which goes straight into them, had no arc. The typical session now loads the station's typical view.
- ``write_timing_model`` leaves the SDC's 5% derates out of every arc. A clock-to-output arc is a cell delay where the view is used, so the user's derates reach it: ``out_crossing[0]`` read 5.52 ns in the view with the derates off and 5.80 ns with them on. A setup or hold arc is a timing check, which derates do not touch: the setup arc of ``s_axi_wvalid`` was -1.206 ns, the value of its paths without derates, where the block with them needs -0.76 ns. ``flow/handoff/view_derates.tcl`` times every input's worst check to each clock with the derates and without, and ``flow/handoff/apply_derates.py`` shifts the check arcs by the difference (3,200 tables a corner). Eleven arcs are left as written and listed: the reset ports, whose paths the SDC bounds by a maximum delay, and ``scan_en`` and ``test_mode``, which it leaves unconstrained.
- The model is written with an ideal edge at the clock ports, and no arc has an index for the clock's slew. With the chip's ``sg13g2_buf_4`` driving ``core_clk`` the slew at the port is 176 ps, and the first clock buffer took 0.175 ns instead of about 0.105 ns (``out_strobe``, slow corner). ``flow/handoff/clock_slews.tcl`` extracts the layout for the corner and finds the driver's slew at each clock port (``core_clk`` 181 ps, ``axi_clk`` 66 ps, ``rx_clk`` 80 ps at the slow corner), and the views are written with those slews (``flow/handoff/abstract_top.tcl``).

Results
-------

.. code-block:: text

   worst view - block (ns)          top-eco-10   derates only   derates and clock slews
   slow  setup                        +0.482        +0.086           +0.075
   slow  hold                         +0.398        +0.086           -0.061
   fast  setup                        +0.202        -0.034           +0.024
   fast  hold                         +0.171        +0.036           -0.021
   typ   setup                        +0.300        -0.052           +0.044
   typ   hold                         +0.251        +0.058           -0.035
   typ   ports without an arc            768             0                0

With both fixes every output is within 23 ps at the slow corner. The check still fails: at the slow corner 234 inputs are more than 20 ps apart on setup and 97 on hold, nearly all ``link_data``, ``scan_in`` and the AXI address and data inputs, with the view optimistic on setup and pessimistic on hold by up to 75 ps (``scan_in[21]``). Those inputs reach flops far down the clock tree, inside the stations or behind the AXI slave's gate. The cause has not been found.

The cause was found afterwards: the input slew that the scalar arcs leave out (runs/handoff-views-3.rst).
