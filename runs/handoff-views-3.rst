The top's timing views with the driver's slew at every input
============================================================

Run handoff-views-3 wrote the top's views from the final layout of run top-eco-13 with commit 792dc6d and compared them with the block (``flow/handoff/check_views.sh``, as ``make handoff-views-check`` runs it). The views before had left 243 inputs more than 20 ps apart at the slow corner, nearly every one with the view optimistic on setup.

Cause
-----

A setup or hold arc of the view is a scalar: it has no index for the slew at its input. ``write_timing_model`` computes it with an ideal edge at the port, because the views are written without the SDC's driving cell. In the block the chip's ``sg13g2_buf_4`` gives a slew at the port, and the first cell behind it is slower by that much. For ``link_data[100]`` at the slow corner, the input buffer took 0.114 ns after an ideal edge and 0.131 ns after the driver's 32 ps slew, which is the 20 ps that most ``link_data`` and AXI inputs showed. The ``scan_in`` ports have the longest port nets, and there the difference reached 75 ps.

Fix
---

``flow/handoff/port_slews.tcl`` (formerly ``clock_slews.tcl``, which did this for the three clock ports only) extracts the layout at the view's corner, times it with the driving cell, and writes the rise and fall slew at every input port. The view writer and the derate session both read that file, so every arc is written for the slew that the driver gives into the port's own net.

Results
-------

The column before is the check of the views of commit 08b7f7a in the build's last ``make own-checks`` (its count at the slow corner is 243, where the record of handoff-views-2 gives 234 from an earlier check of the same views).

.. code-block:: text

   ports over 20 ps / worst view - block (ns)   before              handoff-views-3
   slow  setup                                 243 / +0.075        8 / -0.076
   slow  hold                                  100 / -0.061        8 / +0.064
   fast  setup                                  15 / +0.024        6 / -0.030
   fast  hold                                    7 / -0.021        2 / +0.025
   typ   setup                                  28 / +0.044        7 / -0.047
   typ   hold                                   25 / -0.035        7 / +0.038

The check still fails, now only on ``scan_in[0]`` to ``scan_in[7]``, the chains of station 0. Their port nets are the longest in the block (0.24 pF on ``scan_in[5]``, with the input buffer beside the station). The view can give such a port only a lumped capacitance, so the chip's timer computes the driver's delay into 0.24 pF with no wire resistance, where the block's timer sees the resistance shield part of it. The view is therefore up to 76 ps slow on those eight ports: pessimistic on setup and optimistic on hold. They carry data only in shift mode, at 25 MHz. An input buffer beside each of these ports would remove the long port net; that is a layout change, and it was not made.

Not checked: the shift mode, since the check reads only the functional constraints.
