Drumlin-TAS interface
=====================

Drumlin-TAS takes trigger primitives from sixteen drift-tube chamber links, aligns them by bunch crossing, and sends the best two of the sector to the output serializer once per crossing. This page states what is seen at the block's ports and registers. It is complete enough to build a reference model and a testbench from, and it gives the outcome wherever two requests can meet on one address or resource.

Units and notation
------------------

A core cycle is one period of ``core_clk`` (8.316 ns). Three core cycles make one crossing. Crossing numbers run from 0 to 3563, and all crossing arithmetic is modulo 3564. ``RING_DEPTH`` is the ring depth in crossings, a package constant of the RTL, set to 160 (the allowed range is 160 to 256, and the specification gives the reason for the choice). ``LATENCY_MAX`` is ``RING_DEPTH - 16``. The AXI register ``RING`` reads back ``RING_DEPTH``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``rx_clk``
     - in
     -
     - receive clock, 125 MHz, asynchronous to the others
   * - ``rx_rst_n``
     - in
     - async
     - receive reset, active low
   * - ``link_valid[15:0]``
     - in
     - ``rx_clk``
     - one record on link ``i`` when bit ``i`` is high
   * - ``link_data[703:0]``
     - in
     - ``rx_clk``
     - link ``i`` in bits ``44i+43`` to ``44i``
   * - ``core_clk``
     - in
     -
     - core clock, 120.24 MHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``orbit_start``
     - in
     - ``core_clk``
     - start of orbit, taken at each rising edge, whatever its length
   * - ``out_strobe``
     - out
     - ``core_clk``
     - one cycle high per crossing
   * - ``out_crossing[11:0]``
     - out
     - ``core_clk``
     - crossing of the two results
   * - ``out_first[36:0]``, ``out_second[36:0]``
     - out
     - ``core_clk``
     - best and second-best record of the sector
   * - ``axi_clk``
     - in
     -
     - AXI clock, 60.12 MHz, ``core_clk`` divided by two, rising edges aligned
   * - ``axi_rst_n``
     - in
     - async
     - AXI reset, active low
   * - ``s_axi_*``
     - in, out
     - ``axi_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - held low in functional mode
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - test
     - scan chains 0 to 31 are the stations' (eight each, station 0 first), 32 to 35 the top's own

Every output is driven by a flip-flop. ``out_*`` change only on rising edges of ``core_clk``, except that they fall to zero when ``core_rst_n`` falls. ``s_axi_*`` outputs change only on rising edges of ``axi_clk``, except that ``BVALID`` and ``RVALID`` fall as soon as ``axi_rst_n`` falls. Test mode adds further exceptions (see Test mode).

Link records
------------

A record is 44 bits wide.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [43:32]
     - crossing count (0 to 3563; larger values are taken modulo 3564 after the offset is added, see below)
   * - [31:27]
     - fine time
   * - [26:14]
     - position
   * - [13:4]
     - slope
   * - [3:0]
     - quality, 15 is best

A link carries at most one record every two ``rx_clk`` cycles, so ``link_valid[i]`` is never high on two consecutive receive edges. Records on different links are independent. Bits [31:0] are the stored record, and they reach the output unchanged.

Crossing timer and orbit start
------------------------------

The timer counts a phase of 0 to 2 in core cycles and the local crossing ``T``. After a core reset the timer starts at crossing 0, phase 0, in the cycle that begins at the second or third core edge at which ``core_rst_n`` is high (the reset synchronizer decides which).

An orbit start is taken from each rising edge of ``orbit_start``: a cycle in which it is high after a cycle in which it was low. If that cycle ends at core edge ``n``, the first crossing that begins after edge ``n`` is crossing 0. The phase is never changed, so no crossing is shortened or lengthened, and crossing 0 begins one, two or three core cycles after edge ``n``. Where ``T`` would have become 0 there anyway, nothing else happens. Otherwise the crossing has jumped, and every ring is flushed (see below). ``orbit_start`` is expected once per orbit, at the same phase each time, so after the first one every later one finds the timer aligned. It is ignored until the timer starts. A rising edge counts only if its high cycle is the timer's first cycle or later, so a level held high through the reset is not one. ``out_strobe`` shows the phase at the ports, because it is high in phase 0 at the timer.

The release crossing is ``R = T - LATENCY``. The record of crossing ``c`` is released once, in crossing ``T = c + LATENCY``. Its release edge, from which the release latency is counted, is the core edge that ends phase 1 of that crossing at the timer (the partitions see the timer through one register, so for them it ends phase 0).

Storage, drops and release
--------------------------

A record of link ``i`` is given the aligned crossing ``c = (count + OFFSET[i]) mod 3564`` and the distance ``d = (c - R) mod 3564``, where ``R`` is the release crossing in force at the edge at which the record reaches its ring. ``R`` is in force from its release edge up to the next release edge. The record is

- stored, and counted in ``STORED[i]``, if ``1 <= d <= RING_DEPTH - 1`` and the slot of crossing ``c`` in link ``i``'s ring holds fewer than two records;
- dropped as a third record, and counted in ``THIRD[i]``, if ``d`` is in that window and the slot already holds two;
- dropped as late, and counted in ``LATE[i]``, otherwise. This covers crossings already released (``d = 0`` included) and crossings beyond the ring.

A record of a link whose ``LINK_ENABLE`` bit is 0 is discarded and counted nowhere.

A record whose ``link_valid`` is sampled at least 16 core cycles before a release edge reaches its ring before that edge, and one sampled after a release edge reaches its ring after it. Within those 16 cycles the exact edge depends on the phase between the two clocks and on whether the station's clock had to be woken first. The write path never stalls: records to one slot in consecutive core cycles are both handled.

At its release edge the slot of crossing ``R`` is read and emptied in every ring. The station keeps the best two of its up to eight records, and the sector the best two of the stations' up to eight. Records are ranked by quality (higher first). Equal quality is broken by the lower link index within a station, then by arrival order within one slot (the earlier record first). In the sector, equal quality is broken by the lower station index, then by the station's own rank (its first before its second).

Output
------

Each crossing's result is presented for three core cycles. ``out_strobe`` is high in the first of them. The result of crossing ``c`` is presented from the core edge that starts phase 0 of crossing ``c + LATENCY + 4`` at the timer, which is 10 core cycles after its release edge.

.. list-table::
   :header-rows: 1

   * - bits of ``out_first`` and ``out_second``
     - field
   * - [36]
     - valid
   * - [35:34]
     - station (0 to 3)
   * - [33:32]
     - link within the station (0 to 3), so the block's link index is ``4 * station + link``
   * - [31:0]
     - stored record

A result that is not valid has all 37 bits zero. ``out_second`` is valid only when ``out_first`` is. After a core reset the first strobe is in phase 0 of crossing 4, and every ``out_*`` port stays zero until then. With no orbit start and no ``LATENCY`` change, ``out_crossing`` increases by one modulo 3564 from one strobe to the next.

Flush
-----

A flush empties every slot of all sixteen rings on one core edge, the flush edge, and counts each record discarded there in ``LATE`` of its link. A record that reaches its ring on the flush edge is counted late too. The flush edge takes the place of a release edge, so the crossing that would have been released there under the new ``LATENCY`` or the moved timer is presented with no valid result. Discarded records join a pending-late count in their ring, which is passed to ``LATE`` at one record per core cycle together with ordinary late drops. With no late records arriving meanwhile, ``LATE`` reaches its final value within 600 core cycles of the flush edge; each late record that arrives during the drain adds one cycle. A ``CLEAR_LATE`` during the drain clears what has been counted so far, and the rest is counted after it.

A flush happens when

- ``LATENCY`` is written with a value that differs from the one in force. The new value takes effect at the next phase 0 of the timer, and the first release edge after it is the flush edge. ``R`` then jumps by the difference, so ``out_crossing`` skips crossings (latency lowered) or repeats them (latency raised) once;
- ``orbit_start`` moves the timer. The first release edge after the jump is the flush edge.

A write of ``LATENCY`` with the value in force, and an ``orbit_start`` that finds the timer aligned, change nothing.

Registers
---------

Addresses are byte addresses. Bits [1:0] of the address are ignored. ``AWPROT`` and ``ARPROT`` are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x54415301
     - block identifier
   * - 0x004
     - ``RING``
     - RO
     - ``RING_DEPTH``
     - [8:0] ring depth in crossings
   * - 0x008
     - ``LATENCY``
     - RW
     - 128
     - [7:0] release latency in crossings, 0 to ``LATENCY_MAX``
   * - 0x00C
     - ``LINK_ENABLE``
     - RW
     - 0xFFFF
     - [15:0] bit ``i`` enables link ``i``
   * - 0x010
     - ``CLEAR_STORED``
     - WO
     - 0
     - [15:0] a one clears ``STORED[i]``
   * - 0x014
     - ``CLEAR_THIRD``
     - WO
     - 0
     - [15:0] a one clears ``THIRD[i]``
   * - 0x018
     - ``CLEAR_LATE``
     - WO
     - 0
     - [15:0] a one clears ``LATE[i]``
   * - 0x040 + 4i
     - ``OFFSET[i]``
     - RW
     - 0
     - [11:0] crossing offset of link ``i``, 0 to 3563
   * - 0x100 + 4i
     - ``STORED[i]``
     - RO
     - 0
     - records stored
   * - 0x140 + 4i
     - ``THIRD[i]``
     - RO
     - 0
     - records dropped as the third in a slot
   * - 0x180 + 4i
     - ``LATE[i]``
     - RO
     - 0
     - records dropped as late

Unused bits read as zero and are ignored on a write. Counters are 32 bits and saturate at 0xFFFFFFFF. The ``CLEAR_*`` registers read as zero. A counter counts an event within 32 core cycles of the receive edge at which the record's ``link_valid`` was sampled, except for records discarded by a flush (see above).

Responses. A read of a mapped address returns ``OKAY``. A write returns ``OKAY`` when it is applied. It returns ``SLVERR`` and changes nothing when the address is unmapped or read-only, or when the value that would result in the used bits is above ``LATENCY_MAX`` for ``LATENCY`` (bits [7:0]) or above 3563 for ``OFFSET[i]`` (bits [11:0]). A read of an unmapped address returns zero with ``SLVERR``.

Byte strobes. A byte lane whose ``WSTRB`` bit is low is left as it was (for a ``CLEAR_*`` register, its counters are not cleared). The range checks apply to the value after the merge.

Transactions. The slave handles one transaction at a time. It accepts a write when both ``AWVALID`` and ``WVALID`` are high, raising ``AWREADY`` and ``WREADY`` together for one cycle, and a read when ``ARVALID`` is high. An idle slave raises its ready outputs at the first AXI edge at which it samples the request (``AWVALID`` and ``WVALID`` both high for a write), so the handshake is at the next AXI edge, and ``BVALID`` or ``RVALID`` rises at the AXI edge after the handshake. The master may raise ``AWVALID`` and ``WVALID`` in either order. After accepting a write the slave accepts nothing until ``BVALID`` and ``BREADY`` have met, and after accepting a read nothing until ``RVALID`` and ``RREADY`` have met. A register write is held at the core side at the core edge after its handshake, before its response is given. Ready outputs are low while the slave is busy, and from the second or third AXI edge after ``axi_rst_n`` falls, or from at most four AXI edges after ``core_rst_n`` falls, until that reset has ended (see Resets).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write and a read both waiting at an AXI edge at which the slave is idle
     - the write is taken first, and the read returns the register's value after the write, whether the write was applied or refused
   * - a read after a write response to one register
     - returns the new value
   * - a counter event and a clear of that counter in one core cycle
     - the clear wins, so the counter is 0 and that event is not counted
   * - a counter read while events arrive
     - returns the count at one core edge between the read's address handshake and the AXI edge at which ``RVALID`` rises, never a torn value
   * - two records to one slot in consecutive core cycles
     - both are stored; a third record to that slot is dropped and counted in ``THIRD``
   * - a record and the release of its slot in one cycle
     - the record is late (``d = 0``)
   * - the ring's write port and release port on one SRAM word
     - cannot happen, because a slot is written only while ``d >= 1``
   * - an ``OFFSET[i]`` or ``LINK_ENABLE`` write while records flow
     - records sampled after ``BVALID`` rises use the new value, records sampled at least 16 core cycles before the write's address handshake the old one, others either; records already stored in a ring are released as usual
   * - a ``LATENCY`` write while records flow
     - a flush as above, at the first release edge after the first phase 0 that begins after the core side's hold of the new value; the write response comes after that hold and before the flush edge
   * - ``orbit_start`` and a ``LATENCY`` change at one phase 0
     - one flush, at the first release edge after both

Resets
------

Each domain has its own reset. A reset port may be asserted at any time, with no relation to any clock, and must then stay low for at least its minimum length while all three clocks run. At power-up all three are asserted together.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``core_rst_n``
     - 32 core cycles
     - Resets the timer, the rings (all slots empty), the sort and output pipelines and the link FIFOs on both sides, and, at the 16th or 17th core edge after it falls, the registers and counters. ``out_strobe``, ``out_crossing``, ``out_first`` and ``out_second`` are zero. Records on the links are ignored while it lasts (see the windows below), and records in the link FIFOs are discarded uncounted. The AXI slave drops its ready outputs within four AXI edges after the fall and completes a transaction that it already accepted with a response, on the register values from before the reset. It can accept the next transfer from the fourth or fifth AXI edge after ``core_rst_n`` rises, and a transfer already waiting is accepted at that edge.
   * - ``rx_rst_n``
     - 32 ``rx_clk`` cycles
     - Resets the receive side. Records whose ``link_valid`` is sampled while it is asserted are ignored and counted nowhere (see the windows below). Records already in the link FIFOs are delivered and judged as usual. Nothing else changes.
   * - ``axi_rst_n``
     - 16 AXI cycles
     - Resets the AXI protocol engine only. ``BVALID`` and ``RVALID`` fall as soon as it falls and stay low while it lasts. The rest of the engine, with ``AWREADY``, ``WREADY`` and ``ARREADY``, the request to the core side, ``RDATA`` and the response codes, is reset at the second or third AXI edge after the fall, so the request changes only on AXI edges. A transfer is taken only at an AXI edge at which the port shows its ready output high. A transaction in progress, or one taken at the first or second AXI edge after the fall, is either applied in full or not at all, with no response. Registers and counters keep their values. It can accept the next transfer from the fourth or fifth AXI edge after ``axi_rst_n`` rises, and a transfer already waiting is accepted at that edge.

Records and resets. For ``rx_rst_n`` and for ``core_rst_n``, a record sampled at the first or second receive edge after the reset port falls, or at the first, second or third receive edge after it rises, may be ignored or handled. Every other record sampled while the port is low is ignored, and every record sampled outside those windows is handled as usual. A receive reset never creates a record, and no reset changes a register value other than by resetting it. A record counted in a snapshot is never counted late as well, and every record that is handled is counted exactly once on arrival, in ``STORED``, ``THIRD`` or ``LATE``, or is discarded by a disabled link. A stored record that a flush discards is counted in ``LATE`` as well, so over a flush ``STORED`` counts records released plus records flushed.

Test mode
---------

With ``test_mode`` high, every reset synchronizer and every delayed reset (the registers' reset and the receive side's synchronous reset) is bypassed, except the AXI slave's sample of ``core_rst_n`` below, and each reset port drives its flip-flops directly. With ``scan_en`` high, every clock gate is open and the scan chains shift on all three clocks at 25 MHz. Each chain stays within one clock domain. Functional mode holds both at 0.

Test mode is for manufacturing test, where the block is judged by scan patterns. The reset windows, the minimum lengths and the timer's start in the Resets table hold in functional mode only. With ``test_mode`` high a reset acts from its port's edge. A record sampled at the last receive edge before ``rx_rst_n`` or ``core_rst_n`` falls or rises may be ignored or handled, and every other record sampled while that port is low is ignored. The whole AXI engine, with the request to the core side, ``RDATA`` and the response codes, is reset as soon as ``axi_rst_n`` falls, and the registers are reset while ``core_rst_n`` is low. The reset ports must change with the tester's setup and hold margins to every running clock, and the outcomes here assume it.

The AXI slave drops ``AWREADY``, ``WREADY`` and ``ARREADY`` as soon as ``core_rst_n`` falls and keeps them low while it is low. A transfer accepted before the fall is answered, and a read returns the value that the register holds before the fall or its reset value. A fall within the ready outputs' budget before an AXI edge (8.3 ns, Drumlin-TAS integration notes), plus up to 8.0 ns inside the block, can split a handshake between the master and the slave. The slave samples ``core_rst_n`` through a two-flop synchronizer on ``axi_clk`` that is not bypassed. After a reset that lasts past the fourth AXI edge after its fall, it therefore accepts the next transfer from the fourth or fifth AXI edge after the rise, as in functional mode. After a shorter reset the ready outputs rise again at the first, second or third AXI edge after ``core_rst_n`` rises, and a transfer is taken only at an edge at which they are high.
