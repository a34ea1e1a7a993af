Top ECO round 4: a buffer beside each scan input of station 0 (runs top-eco-14 and handoff-views-4)
=====================================================================================================

Run top-eco-14 is the top's fourth ECO round, ``flow/eco/top_eco4.tcl`` in the flow variant ``eco4``, on the final layout of run top-eco-13. It was built in the project build with commit 0e1dc0c and eight flow threads (``make top-final``). Run handoff-views-4 then wrote the top's views from it (``make handoff``). Sign-off, flat timing and the project's own checks were run on that layout with the station of run station-eco-4 unchanged.

Cause
-----

Run handoff-views-3 left the hand-off view check failing on ``scan_in[0]`` to ``scan_in[7]`` only, up to 76 ps apart at the slow corner. Those eight ports stand on the east edge at y = 500 to 551 um. Their input buffers (``input802``, ``input813``, ``input824``, ``input827`` to ``input831``, all ``sg13g2_buf_1``) stood beside station 0's scan pins at y = 1,557 to 1,584 um. Each port net therefore carried about 1,050 um of wire, with up to two antenna cells at its far end, and 0.24 pF on ``scan_in[5]``. A Liberty pin gives a port only a lumped capacitance, so the chip's timer computes the driver's delay into 0.24 pF with no resistance behind it. The block's timer sees that resistance shield part of the load.

Fix
---

In the repair step, before repair_design, each of the eight port nets gets an ``sg13g2_buf_8`` 12 um inside the port, placed by ``insert_buffer``. The old input buffer and the antenna cells of the net become its loads. The rest of the round is the third round's: the reset trees at ``sg13g2_buf_8``, buffers over 80% of their capacitance limit one size up, setup repair to 0.15 ns, hold repair, the antenna check after the detailed route, and the check that no signal net is left without wire. The tool's lines:

.. code-block:: text

   [INFO FLW-0065] eco_port_buffer_0_9410 beside scan_in[0] at (3387.52, 551.46) um drives ANTENNA_28/A ANTENNA_27/A input802/A
   ...
   [INFO FLW-0065] eco_port_buffer_7_9417 beside scan_in[7] at (3387.52, 500.22) um drives ANTENNA_13/A input831/A
   [INFO FLW-0058] place7974 set to sg13g2_buf_4 for its extracted load
   [INFO FLW-0051] routing 18 nets again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0057] ECO result at the slow corner: worst setup slack 0.1212 ns
   [INFO FLW-0057] ECO result at the fast corner: worst hold slack 0.0244 ns

Setup and hold repair found nothing to repair (RSZ-0098, RSZ-0033). The worst setup path stays the one from ``u_axi_slave/request_address[0]`` to ``u_regs/response_data[28]``. It lost 34 ps in the ECO's own report because the net of ``u_regs/place6770`` on that path came out of the rerouting at 66.4 fF, against 61.3 fF before. That net is not one of the eight.

Results
-------

The column before is run top-eco-13 with its views from run handoff-views-3. Sign-off is ``signoff run signoff/drumlin_tas.toml`` (signoff 1.6d). The view check and the rest come from ``make -k own-checks`` (runs/excerpts/own_checks.txt and handoff_checks.txt).

.. code-block:: text

   figure                                    top-eco-13              top-eco-14
   sign-off verdict                          SIGNOFF PASS, 31        SIGNOFF PASS, 31
   setup slack (ns)                          +0.166                  +0.132
   hold slack, fast corner (ns)              +0.011                  +0.010
   placed cells                              22,161                  22,169
   cell area (um2)                           370,725                 370,921
   wire (um)                                 1,363,170               1,365,102
   power (mW)                                109.27                  109.26
   IR drop                                   0.77%                   0.77%
   DRC, LVS, antennas, electrical            clean                   clean
   flat timing: func slow setup (ns)         +0.164                  +0.132
   flat timing: func fast hold (ns)          +0.042                  +0.041
   flat timing: shift reset bound (ns)       +1.208                  +1.205
   view check, ports over 20 ps, slow        8 setup, 8 hold         0, 0
   view check, ports over 20 ps, fast        6 setup, 2 hold         0, 0
   view check, ports over 20 ps, typ         7 setup, 7 hold         0, 0
   view check, largest difference            0.076 ns (scan_in[5])   0.013 ns (out_second[23], scan_in[33])
   idle standard-cell power                  9.96%                   9.95%
   trunk wire on Metal1 to Metal3 (um)       11,430                  11,403 (still a miss)
   scan shift, 36 chains                     pass                    pass

The hand-off view check now passes at every corner, and the LEF check passes too. The only own checks that fail are the two clock-trunk rule reports, whose rows stay in ``signoff/pending``.
