Drumlin-TAS specification
=========================

.. note: the sections below fix the partition boundary and the reset and clock-gate structure; the rest of the plan is added around them.

Partition interface
-------------------

``tas_station`` holds four links: their FIFOs, crossing computations, rings and SRAMs, and the station sorter. It is hardened once and placed four times (``u_station0`` to ``u_station3``, station 0 northmost). Every input on the east side is registered once inside the partition, and every output comes from a flip-flop, so the boundary costs one core cycle each way.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``rx_clk``
     - in
     -
     - the station's receive clock, from its root gate at the top
   * - ``rx_rst_n``, ``core_rst_n``
     - in
     - async
     - the raw reset ports, synchronized inside the partition
   * - ``link_valid[3:0]``, ``link_data[175:0]``
     - in
     - ``rx_clk``
     - the station's four links, link ``j`` in bits ``44j+43`` to ``44j``
   * - ``core_clk``
     - in
     -
     - the station's core clock, from its root gate at the top
   * - ``timer_phase[1:0]``
     - in
     - ``core_clk``
     - phase of the crossing timer
   * - ``timer_release[11:0]``
     - in
     - ``core_clk``
     - release crossing ``R``
   * - ``timer_position[7:0]``
     - in
     - ``core_clk``
     - ring position of ``R``, ``P_R``
   * - ``timer_flush``
     - in
     - ``core_clk``
     - high in phase 0 of the crossing whose release edge is a flush edge
   * - ``cfg_offset[47:0]``
     - in
     - ``core_clk``
     - ``OFFSET`` of link ``j`` in bits ``12j+11`` to ``12j``
   * - ``cfg_enable[3:0]``
     - in
     - ``core_clk``
     - ``LINK_ENABLE`` bits of the station
   * - ``event_stored[3:0]``, ``event_third[3:0]``, ``event_late[3:0]``
     - out
     - ``core_clk``
     - one cycle high per counted event of link ``j``
   * - ``result_first[34:0]``, ``result_second[34:0]``
     - out
     - ``core_clk``
     - [34] valid, [33:32] link, [31:0] stored record; all zero when not valid
   * - ``wake_pending``
     - out
     - ``rx_clk``
     - a link FIFO holds records, as the write side sees it
   * - ``wake_busy``
     - out
     - ``core_clk``
     - a ring holds records, a late count is pending, or the release pipeline or an event register is active
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - test
     - scan

The timer ports change at the start of phase 0 at the timer. The partition's registered copy changes one cycle later, so the partition's phase 0 is the timer's phase 1, and its release edge ends its own phase-0 cycle. The results change at the sixth edge after each release edge and hold until the next change. ``wake_busy`` and the event and result ports are low or zero when the partition's core clock is stopped by its root gate, because the gate closes only after they have settled.

Release pipeline
----------------

Edges are core edges counted from the release edge (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - action
     - level
   * - 0
     - occupancy of slot ``P_R`` taken and cleared, port B samples word ``2 P_R`` if the slot holds a record
     - partition
   * - 1
     - word 0 captured at the SRAM's pins, port B samples word ``2 P_R + 1`` if the slot holds two
     - partition
   * - 2
     - word 1 captured
     - partition
   * - 3
     - transport register in front of the station sorter
     - partition
   * - 4, 5
     - station sort
     - partition
   * - 6
     - station result register at the east pins
     - partition
   * - 7
     - sector sorter input register
     - top
   * - 8, 9
     - sector sort
     - top
   * - 10
     - output register, ``out_*`` change
     - top

The write path from a receive edge at which ``link_valid`` is sampled to the edge at which the ring is updated takes at most 12 core cycles: capture and FIFO write on ``rx_clk``, the Gray write pointer through a two-flop synchronizer, the pop, two stages of crossing computation, and the ring update.

Reset structure
---------------

The core reset is asserted asynchronously and released through a ``tas_reset_sync`` on ``core_clk`` in each partition and at the top. The core side of every link FIFO is reset with the rest of the core domain.

The receive side of a link FIFO is never reset asynchronously, because its write pointer is read by the core side through a synchronizer, and an asynchronous jump of a Gray pointer changes several bits at once. Instead, ``rx_rst_n`` and ``core_rst_n`` each pass through a ``tas_sync`` on ``rx_clk``. The receive side enters reset at the second receive edge after either falls and leaves it at the second edge after both have risen. While the receive side is in reset, records are ignored.

- ``core_rst_n`` also clears the write pointer, the entries' valid state and the read-pointer synchronizer on the receive side. The core side stays in reset long enough (the reset's minimum length) for that clear to reach it through the write-pointer synchronizer, so the two pointers meet at zero.
- ``rx_rst_n`` alone leaves both pointers as they are. Records already written are delivered, and the core side sees no pointer move that it did not expect, so a receive reset can lose records but never create one.

Registers and counters (``tas_regs``) are reset 16 core cycles after ``core_rst_n`` falls, through a synchronizer and a counter on the always-on core branch, and released two core edges after it rises. By then the AXI slave, which sees ``core_rst_n`` through a ``tas_sync`` on ``axi_clk``, has dropped its ready outputs and finished a transfer that it accepted, so no transfer is accepted while the registers are in reset. Every flop that drives a signal between the core and AXI domains is reset on its own clock edge.

In ``test_mode`` every reset synchronizer is bypassed and the reset ports drive the flops directly.

Clock gates
-----------

Each station has two root gates at the top, built from ``tas_clock_gate``.

- The ``rx_clk`` gate stands in the west channel beside the station's link pins. Its enable is the OR of the station's four ``link_valid`` ports, taken straight from the ports, of a hold counter that keeps it open for 32 receive cycles after the last valid, and of either reset port being low.
- The ``core_clk`` gate stands beside the block's ``core_clk`` pin. Its enable is the OR of ``wake_pending`` synchronized on the always-on core branch, ``wake_busy``, the core reset (the port low or its synchronizer not yet released), and a hold counter that keeps it open for 32 core cycles after the last of these. The hold covers the reset synchronizers, the FIFO pointer synchronizers, the release pipeline and the event registers.

Inside each unit, FIFO entries, occupancy groups, capture and sorter stages, configuration registers and counters are behind gates of their own, each with its own enable. The crossing timer, the wake logic and the synchronizers run on the always-on branch. Every gate's test enable is ``scan_en``.
