Flat timing with the boundary nets joined
=========================================

Run flat-boundary-1 repeated flat timing on the final layouts of runs top-eco-10 and station-eco-4, with sign-off's constraint files, libraries and SPEF, at the slow and fast corners in both modes (commit of this record; ``flow/reports/flat_timing.sh`` with ``--corners "slow fast"``).

Cause of the hold miss
----------------------

The earlier flat run missed hold by 0.218 ns at the fast corner from ``u_station0/g_link[1].u_ring/event_late`` into ``u_regs/g_counter[33].u_gate``, and the cause was put down to the station's timing view. Reading the flat design one SPEF at a time showed the real cause (``report_net`` on the net that ``u_station0/place8985/X`` drives):

.. code-block:: text

   no SPEF                         wire 0.0000 pF   total 0.0034 pF
   station SPEF (read_spef -path)  wire 0.2172 pF   total 0.2207 pF   buffer 0.1418 ns
   then the top's SPEF             wire 0.0000 pF   total 0.0034 pF   buffer 0.0542 ns

A net that crosses a station's pin is one net in the flat design. The top's SPEF holds the top's part, which ends at the station's pin and has no driver of its own when the station drives it; read after the station's, it replaced the station's part and left the net with no wire at all. All 1,444 nets across the four stations' pins, the clock trunks included, were timed with pin capacitance only. That made the launch at the station's flops early (its clock entry wire missing) and their outputs fast, which is pessimistic for hold and optimistic for setup. The annotation count did not show it, since the timer counts such a driver as annotated.

Fix
---

``flow/reports/stitch_spef.py`` writes a boundary SPEF for each corner: every top net that reaches a station pin, with the station's port net spliced in at the pin, station pins named through their instance, and coupling capacitance to ground as the timer treats it. ``flat_timing.tcl`` reads it after the top's SPEF (and again after the constraints, where the top's SPEF is read a second time), and fails unless every station pin with a net carries wire. Without the boundary SPEF that test finds 1,444 pins with no wire (the check's failing input). With it: 1,397 boundary nets, 1,444 station pins joined, none without a station net, 44,490 coupling capacitors grounded.

Results
-------

.. code-block:: text

   mode  corner  setup WNS before  after    hold WNS before  after
   func  slow         +0.087      +0.159         -0.248     +0.164
   func  fast         +2.413      +2.498         -0.218     +0.042
   shift slow         -0.030      -0.189         -0.248     +0.164
   shift fast         +5.156      +5.061         -0.218     +0.042

Hold is met everywhere; the worst boundary hold is +0.042 ns at the fast corner (``u_station0/u_sort/result_first[12]`` into ``u_sector_sort/first[117]``), against +0.011 ns at sign-off on the views. Functional setup is met at +0.159 ns, the top's own worst path.

The one miss left is in mode shift at the slow corner: the path from ``core_rst_n`` to a ring flop of ``u_station0`` is bound by one receive period (8.0 ns, clock latency ignored) and arrives 0.189 ns late, 7.854 ns plus 0.334 ns of recovery time. The top's part takes 2.38 ns, through ``input35`` (sg13g2_buf_1, 187 fF, 1.18 ns slew) and ``place8419`` (sg13g2_buf_2, 229 fF); the station's part 5.47 ns. Sign-off at the top cannot see this bound: the station's view gives the reset a recovery arc that counts from the station's clock insertion, while the bound ignores clock latency. The top's third ECO round now sets every buffer on a reset port's tree to at least sg13g2_buf_8.

The reset trees in the ECO
--------------------------

Round 3 of the top's ECO set eight buffers on the tree of ``core_rst_n``, three on ``rx_rst_n``'s and one on ``axi_rst_n``'s to sg13g2_buf_8 (``FLW-0060``). Two more passes were needed for a capacitance limit that the rerouting after the step broke:

.. code-block:: text

   run         commit   change in round 3                               sign-off
   top-eco-11  e223113  reset trees at sg13g2_buf_8                     FAIL electrical: place7976/X 302 fF (at most 300)
   top-eco-12  c103e0c  buffers set up from 90% of their limit           FAIL electrical: place7976/X 301.9 fF
   top-eco-13  5a0c509  buffers set up from 80% of their limit           SIGNOFF PASS, 31 checks

``place7976`` drives ``timer_release[0]`` to three stations. The step read it at under 275 fF before the rerouting, which took it to 302 fF. With the threshold at 80% ten such buffers went to sg13g2_buf_4. Every other check passed in all three runs, and setup (+0.166 ns) and hold (+0.011 ns) at sign-off were the same.

Flat timing on top-eco-13 and station-eco-4 (``make flat-timing``):

.. code-block:: text

   func  slow setup WNS   0.164  hold WNS   0.164  PASS
   func  fast setup WNS   2.497  hold WNS   0.042  PASS
   func  typ  setup WNS   1.749  hold WNS   0.111  PASS
   shift slow setup WNS   1.208  hold WNS   0.164  PASS
   shift fast setup WNS   5.441  hold WNS   0.042  PASS
   shift typ  setup WNS   3.895  hold WNS   0.111  PASS

The shift-mode reset bound went from -0.189 ns to +1.208 ns of margin.
