Drumlin-TAS specification
=========================

Drumlin-TAS is the trigger datapath of the barrel sector-collector ASIC, one per sector and 60 in the barrel. Sixteen drift-tube chamber links, four per station, deliver trigger primitives on a 125 MHz receive clock. Each record is aligned to its bunch crossing in a ring buffer of its own link, held for a programmed number of crossings, and then released with the other records of that crossing. Each station keeps its best two records and the sector keeps the best two of the stations' eight. Those two are sent to the output serializer with their crossing once per crossing, every three core cycles. An AXI4-Lite slave holds the offsets, the latency and the per-link counters.

The block is built in IHP SG13G2 at 120.24 MHz as two levels. The station partition ``tas_station`` is hardened once and placed four times, and the top level ``drumlin_tas`` holds the crossing timer, the sector sorter, the output stage, the registers and the root clock gates. What is seen at the ports and registers is specified in the interface document of this repository (Drumlin-TAS interface). This page gives the plan behind it: units, pipelines, clocking, resets, floorplan, power and the budgets that follow from them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - function
   * - link FIFO
     - ``tas_link_fifo``
     - per link
     - capture register and asynchronous FIFO, ``rx_clk`` to ``core_clk``, 8 entries of 44 bits, Gray pointers through ``tas_sync``
   * - crossing computation
     - ``tas_crossing``
     - per link
     - offset addition modulo 3564, distance to the release crossing, slot
   * - ring
     - ``tas_ring``
     - per link
     - occupancy flops, third-record and late drops, SRAM write on port A, release read on port B, flush and pending-late count
   * - ring memory
     - ``tas_ring_ram``
     - per link
     - wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``, BIST inputs tied off, ``A_DLY`` and ``B_DLY`` tied to 1
   * - station sorter
     - ``tas_station_sort``
     - per station
     - best two of eight
   * - crossing timer
     - ``tas_timer``
     - top
     - phase, ``T``, ring position, ``R``, ``P_R``, flush request, broadcast to the stations
   * - sector sorter
     - ``tas_sector_sort``
     - top
     - best two of the stations' eight
   * - output stage
     - ``tas_output``
     - top
     - holds both results and their crossing for three cycles, strobes once per crossing
   * - AXI slave
     - ``tas_axi_slave``
     - top
     - AXI4-Lite protocol on ``axi_clk``
   * - registers and counters
     - ``tas_regs``
     - top
     - offsets, latency, link enables and 48 counters on ``core_clk``
   * - shared cells
     - ``tas_clock_gate``, ``tas_sync``, ``tas_reset_sync``
     - many
     - wrappers of ``sg13g2_slgcp_1``, of a two-flop synchronizer and of a reset synchronizer

Ring and crossings
------------------

Crossings run from 0 to 3563 (one LHC orbit). The timer advances a ring position ``P`` by one per crossing modulo ``RING_DEPTH``, so the ring stays continuous across the orbit wrap and across an orbit-start jump. A record with distance ``d`` from the release crossing is written to slot ``(P_R + d) mod RING_DEPTH``, at SRAM word ``2 * slot`` if the slot is empty and ``2 * slot + 1`` if it holds one record. The two-bit occupancy of each slot is held in flops, so the decision, the occupancy update and the SRAM write complete on one edge and records to one slot in consecutive cycles never stall.

The crossing computation forms ``c`` and ``d`` in two stages, with the release crossing of the cycle in which it started. The ring stage corrects ``d`` by one where the release crossing has advanced since, and judges a record as late when it lands on or after the release edge of its crossing. Because a slot is written only while ``d >= 1``, port A never writes the slot that port B is reading, and a release never meets an increment of the same slot.

An orbit start loads ``T`` with 0 at the next crossing boundary instead of ``T + 1``, and never changes the phase, so every crossing lasts three core cycles and the stations' release edges keep their spacing. A flush (a changed ``LATENCY`` or an orbit-start jump) clears all occupancy on one edge. Each ring keeps a count of the records that it holds. On a flush that count is added to a pending-late count, which leaves the ring as one ``event_late`` pulse per cycle together with ordinary late drops, and ``wake_busy`` stays high until it is zero, so the station's clock runs until every discarded record has been counted.

Sizing
------

``RING_DEPTH`` is a package constant. It moves the cell count more than anything else, through the occupancy flops (``2 * RING_DEPTH`` per link) and their multiplexers. It is planned at 256 and may be set from 160 to 256. The SRAM holds 256 slots of two words in every case, and the largest ``LATENCY`` is ``RING_DEPTH - 16``. Throughput does not depend on it.

At the first synthesis of the full RTL (run ``synth-depth`` in the run table, on the RTL of commit 64ce4ec), the station synthesized to 25,213 cells at ``RING_DEPTH`` 256 and to 20,272 cells at 160, and the top to about 13,000 cells with the stations as black boxes. The block's total is therefore about 114,000 cells at 256 and about 94,000 at 160, before scan, buffering and the clock tree. Both lie above the 85,000 of the plan, and 160 comes nearest, so ``RING_DEPTH`` is 160. The largest ``LATENCY`` is then 144 crossings, and the deskew window is 144 crossings (3.6 us). Nothing was padded or cut to reach a size.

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
     - a link FIFO holds records, as the write side sees it (write pointer differs from the synchronized read pointer); derived from the pointers only and not reset by ``rx_rst_n``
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

The write path from a receive edge at which ``link_valid`` is sampled to the edge at which the ring is updated takes at most 16 core cycles. With the station's core clock running it takes about 8: capture and FIFO write on ``rx_clk``, the Gray write pointer through a two-flop synchronizer, the pop, two stages of crossing computation, and the ring update. With the clock stopped, ``wake_pending`` must first pass the top's synchronizer and open the root gate, which brings the worst case to about 11.2 core cycles (18.5 ns to ``wake_pending`` at the top, one edge missed and one lost to metastability, two synchronizer stages and the first gated edge at about 52 ns, then pointer synchronizer, pop, two crossing stages and the ring update at about 93 ns). The documented 16 cycles leave room for one more register on that path.

Reset structure
---------------

The core reset is asserted asynchronously and released through a ``tas_reset_sync`` on ``core_clk`` in each partition and at the top. The core side of every link FIFO is reset with the rest of the core domain.

The receive side of a link FIFO is never reset asynchronously, because its write pointer is read by the core side through a synchronizer, and an asynchronous jump of a Gray pointer changes several bits at once. Instead, ``rx_rst_n`` and ``core_rst_n`` each pass through a ``tas_sync`` on ``rx_clk``. The receive side enters reset at the second receive edge after either falls and leaves it at the second edge after both have risen. While the receive side is in reset, records are ignored.

- ``core_rst_n`` also clears the write pointer, the entries' valid state and the read-pointer synchronizer on the receive side. The core side stays in reset long enough (the reset's minimum length) for that clear to reach it through the write-pointer synchronizer, so the two pointers meet at zero.
- ``rx_rst_n`` alone leaves both pointers as they are. Records already written are delivered, and the core side sees no pointer move that it did not expect, so a receive reset can lose records but never create one.

Registers and counters (``tas_regs``) are reset at the 16th or 17th core edge after ``core_rst_n`` falls, through a synchronizer and a counter on the always-on core branch, and released two core edges after it rises. By then the AXI slave, which sees ``core_rst_n`` through a ``tas_sync`` on ``axi_clk``, has dropped its ready outputs and finished a transfer that it accepted, so no transfer is accepted while the registers are in reset. Every flop with a reset that drives a signal between the core and AXI domains is reset on its own clock edge.

The slave's ready and valid outputs are driven by copies of the engine's ready and valid flops. The valid copies are also cleared straight from ``axi_rst_n``, so the master sees no response from its fall on. The ready copies are cleared with the engine, and also straight from ``core_rst_n`` in test mode, where the registers are reset straight from the port, so with ``test_mode`` high the master sees no transfer taken from the fall of ``core_rst_n`` on. The engine takes its handshake on the ready copies, so it takes a transfer only at an edge at which the port shows the ready output high. A copy cleared by a test-mode pulse that has already ended stays low until an AXI edge loads it, while the engine's own ready flop keeps the slave busy for that edge. In functional mode the copies equal the engine's ready flops, and ``axi_rst_n`` reaches no flop's data input but its synchronizer's. A handshake at the first or second AXI edge after the fall of ``axi_rst_n``, before the engine's reset, is taken at the port and by the engine alike, and is applied in full or not at all, with no response, as for a transaction in progress. The request to the core side is loaded at every AXI edge at which one of the engine's ready flops is high, not only at a handshake, so a fall of ``core_rst_n`` at an edge can stop ``request_valid`` but never leaves it high over a request that was not loaded. In functional mode a read is answered long before the delayed register reset, with the value from before it. With ``test_mode`` high, where the register reset follows the port at once, the register block's response flops are left out of that reset and are loaded at every core edge of it, so a read taken just before the fall returns the value that the register held before it or its reset value.

In ``test_mode`` every reset synchronizer and every delayed reset (the registers' reset counter and the receive side's synchronous reset) is bypassed, and the reset ports drive the flops directly. The AXI slave's sample of ``core_rst_n``, which is a data input and not a reset, is not bypassed. The reset ports must then change with the tester's setup and hold margins to every running clock, because a port that changes near an edge reaches data inputs and several reset flops of one word at once.

Clock gates
-----------

Each station has two root gates at the top, built from ``tas_clock_gate``.

- The ``rx_clk`` gate stands in the west channel beside the station's link pins. Its enable is the OR of the station's four ``link_valid`` ports, taken straight from the ports, of the station's ``wake_pending``, of either reset port being low, and of a hold counter on the always-on receive branch. The counter is reloaded with 32 in every cycle in which one of the other reasons holds, so the gate stays open for 32 receive cycles after the last of them. The receive side's reset synchronizers therefore see the end of every reset, and the write side keeps its clock until the core side has drained the FIFO and its read pointer has come back.
- The ``core_clk`` gate stands beside the block's ``core_clk`` pin, so the long runs to the stations are gated. Each gate's output runs up the east column to its station's ``core_clk`` pin through a clock buffer every 500 um, placed by the flow before the tree is built, because the tree builder leaves a net with one sink unbuffered and then delays every other branch to match it. Its enable is the OR of ``wake_pending`` synchronized on the always-on core branch, ``wake_busy``, the core reset (the port low or its synchronizer not yet released), and a hold counter reloaded with 32 in every cycle in which one of these holds. The hold covers the reset synchronizers, the FIFO pointer synchronizers, the release pipeline and the event registers.

Inside each unit, FIFO entries, occupancy groups, capture and sorter stages, configuration registers and counters are behind gates of their own, each with its own enable. Each SRAM port's clock pin (``A_CLK`` for writes, ``B_CLK`` for reads) is behind a gate of its own in ``tas_ring_ram``, enabled by that port's memory enable, so that the trunk ends at standard-cell pins only. The SRAM's clock pins are small Metal2 shapes under its Metal3 and Metal4 obstruction, which take no via stack from Metal4. The gates save no power, since the SRAM draws no internal clock power with its enables low, and they cost about 12 fJ per port and cycle while the station's clock runs. The crossing timer, the wake logic and the synchronizers run on the always-on branch. Every gate's test enable is ``scan_en``.

Clock trees and trunks
----------------------

A trunk is every net from a clock port, through buffers and the root gates that feed a partition, to the clock gates, the always-on registers and the partitions' clock pins. Inside a station its sinks are standard-cell pins only, since the SRAMs' clock pins are behind gates. The stations' ``core_clk`` and ``rx_clk`` pins are on Metal5 at the station's edge, off the reserved tracks, where the top's trunks arrive; on Metal3, under the station abstract's obstruction, the top's trunk pass shorted eight trunks to it (trial top-trunk-trial-1, runs/station-trunk-3.rst). Each trunk cell (tree buffer above a gate, clock gate, root gate, buffer on a station's run, ``axi_clk`` balance buffer, always-on register, antenna diode on a trunk) is placed where a via stack from its trunk pins reaches Metal4 and Metal5. Room is counted against the supply grid's shapes on Metal2 to Metal5 (rail stacks, Metal4 steps, Metal5 pads and the SRAM straps), never against the cell's own Metal1: some 0.29 um of the pin's width, anywhere on the pin, must lie at least 0.5 um from every such shape that comes within 0.5 um of the pin's height. The gates and always-on registers are placed so before detailed placement, and every trunk cell again once the tree is built, each on the nearest free site with such room. The cells are then fixed (``FIRM``), and the other cells are legalized around them. The tree step then counts the trunk pins without room and stops on any.

The tree builder places a buffer every 300 um in the station, a spacing that suits Metal4 and Metal5 wire. A gate whose registers lie more than 400 um apart (half-perimeter) is cloned before the tree is built, so that each copy drives the registers of one stretch in x from their center, with the gate's clock, enable and test enable. Without the clones, link 0's crossing gate, whose registers span 1.46 mm, set the depth of the whole tree, and latency balancing delayed every other branch to match it.

Detailed routing starts with the trunks. Access points for every pin are found first, in a session of their own with the full layer range, and a trunk pin's point on a Metal1 finger narrower than 0.3 um is moved to the finger's centre. The trunks are then routed alone with the router's layers set to Metal4 and Metal5, so each trunk pin is reached by a via stack and no trunk has wire below Metal4. The trunks' antenna ratio is judged there, while they are the only nets with wire. A trunk over the ratio gets a diode from the repair, legalized with the padding rule and fixed like the other trunk cells, access points are found again for the diodes' pins, and the next trunk pass routes the trunks to them. Two passes repair in this way, since a trunk routed to its diode can break the ratio at another pin, and a third stops the stage on any trunk still over the ratio.

The routed trunks are then held as fixed wiring, with the router's min-area patches, through the whole route of every other net and through each antenna repair after it, which therefore never takes a trunk's wire away, and are ordinary routed nets again afterwards. The router reads the design once a session, at its first command, so each held route is the first router command of its own session, on access points stored by the session before it. An antenna repair or a diode legalization after a held route is followed by another access session and another held route. The ECO stages route the nets that they change in the same way, around the held trunks. The route stage writes the trunk report on its result and stops when it is not empty. A trunk net that an ECO round adds or changes, such as a clock leaf that the top's fifth round splits, is routed with the other changed nets on any layer, and no ECO round writes the trunk report: on the final top of run top-slew-1, one such leaf and its parent have 143.04 um of wire on Metal2 and Metal3, and the project's trunk report fails there (README, open items).

Held in this way, the router ends each round with no marker, including at the held pin vias on ``sg13g2_buf_16`` output fingers, where it used to report Metal1 spacing (runs/station-trunk-7.rst).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - relation
   * - ``core_clk``
     - 8.316 ns (120.24 MHz, three times the bunch clock)
     - 0.25 ns
     - reference
   * - ``axi_clk``
     - 16.632 ns (60.12 MHz)
     - 0.4 ns
     - ``core_clk`` divided by two outside the block, rising edges aligned, timed single-cycle against ``core_clk``
   * - ``rx_clk``
     - 8.0 ns (125 MHz)
     - 0.25 ns
     - asynchronous to both

Hold uncertainty is 0.05 ns on every clock. ``axi_clk`` enters as a port, so the outside master and the block agree on which core edge is an AXI edge, and its tree is balanced against the core registers that exchange data with the AXI slave. Crossings between ``rx_clk`` and ``core_clk`` are the FIFOs' Gray pointers (through two-flop synchronizers), the FIFO entries, which the core side reads only once the synchronized write pointer shows them written, ``wake_pending`` (through a synchronizer at the top) and the reset synchronizers. Each is bounded at 8.0 ns (one receive period) of data-path delay.

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds both at 1 and drives all three clock ports at 25 MHz (40 ns). Scan is full, with the kit's scan flops, and every chain stays within one clock domain. A station has eight chains and the top four of its own. The stations' 32 chains run straight to the top's ports, chain ``k`` of station ``s`` on ``scan_in[8s + k]`` and ``scan_out[8s + k]``, and the top's own are chains 32 to 35. The scan ports exist in the RTL at both levels and the flow stitches the chains to them.

Floorplan
---------

The die is 3,400.32 by 2,079.0 um (1.64:1). The four stations are stacked north to south in station order against the west edge, so each station's links enter right beside its own partition. A 30 um channel along the west edge holds the link input buffers, the four ``rx_clk`` root gates and the ``rx_clk`` trunk. The stations lie at x = 29.4 um, 518.7 um apart from y = 12.6 um, so their origins stay on the 2.1 um grid of the reserved tracks and the channels between them are 19.74 um wide (518.7 um less a station's 498.96 um). The four stations and three channels take 2,055.06 um of the die's height, with 12.6 um below and 11.34 um above. The top's logic fills the east column of 321.0 um (3,400.32 um less 29.4 um and a station's 3,049.92 um) beside the output and AXI pins. The stations' abstracts block every signal layer, so the channels between and beside the stations carry all of the top's wiring between the east column and the west channel, and global placement keeps cells out of them with soft blockages. Repair buffers on the long wires through a channel may still be legalized there (12 in run top-route-1). The top's rows stop 4.8 um from every station, as the station's own rows do beside its SRAMs, so that no well or Metal1 rail of the top comes within the deck's spacing of a station's edge.

A station is 3,049.92 by 498.96 um with no core margin: a west column of 307.96 um beside four SRAMs of 685.49 um, and 132 rows of 3.78 um. Its four SRAMs (685.49 by 219.77 um each) sit in one row along its north edge, flush with its east edge, in orientation R0, so their pins face south into a channel 264.2 um high (498.96 um less the SRAMs and their 15 um halo) that runs the partition's full width. Link 0's SRAM is westmost. The halo on the pin edge is 15 um at most. The column west of the SRAMs is about 308 um wide and too small for the write path, whose FIFO storage alone is 1,408 flops, so the write path is planned in that column and about 430 um of the channel below SRAM 0. It is not fenced there, because a fence of that shape let global placement spread its cells over SRAM 0 (run record Station placement). The link pins and the rings hold it in place, and 68.5% of its cell area lies in the planned area. Each link's ring unit sits in the channel below its own SRAM, with the capture flops at the SRAM's output pins. The station sorter sits between links 1 and 2, and the result registers at the east edge. The links enter on the west edge in link order, and every other pin sits on the east edge within the channel's height.

.. list-table::
   :header-rows: 1

   * - figure
     - station
     - top
   * - die or partition area
     - 1.522 mm2 (3,049.92 by 498.96 um)
     - 7.069 mm2 (3,400.32 by 2,079.0 um)
   * - macro area
     - 0.603 mm2 (four SRAMs)
     - 6.100 mm2 (four stations)
   * - area free for cells
     - 0.881 mm2, after the SRAMs and a 15 um halo along 2,742 um of pin edge
     - 0.667 mm2 in the east column, 0.061 mm2 in the west channel
   * - planned cell area
     - 0.45 mm2 planned (18,000 cells); 0.472 mm2 placed (26,446 cells, 5,322 flops of 69 um2 with scan)
     - 0.30 mm2 (about 13,000 cells, 2,130 flops)
   * - start utilization
     - 52.9% placed (run station-place-6)
     - 50% in the east column planned
   * - signal pins
     - 182 west (four links, clock, reset), 179 east
     - 722 west, 278 east

On the station's east edge the 179 pins share about 265 um of channel height, a pitch of 1.5 um over two layers. On the top's west edge the 722 link pins share 2,080 um, a pitch of 2.9 um.

Tracks and generated rules
--------------------------

A script reads the installed kit's LEF and writes the rule set that the flow sources at both levels, together with the routing track file. Horizontal layers (Metal1, Metal3, Metal5) have tracks every 0.42 um in y and vertical layers (Metal2, Metal4) every 0.48 um in x, from the die origin. The platform's own track file sets Metal5 at 0.48 um, where the reserved positions would meet a track only every 33.6 um.

- Clock trunks, from the block's clock pins to the clock gates, the always-on registers and the partitions' clock pins, are routed on Metal4 and Metal5 only.
- Every cell with five or more signal pins gets one site (0.48 um) of placement padding on each side. In this kit the list holds every scan flop, ``mux4``, the four-input gates and ``a22oi``.
- Every fifth Metal5 track, 2.1 um apart from the die origin, is blocked over the whole block at both levels, for the chip's link-status and slow-control nets. Partition origins lie on the 2.1 um grid, so the reserved tracks line up across levels.

Three reports on the routed design check the rules: trunk wire on Metal1 to Metal3 beyond a pin's via stack, block wire on reserved tracks, and listed cells without their padding. Each must be empty.

Power grid
----------

Signals use Metal1 to Metal5, and power uses Metal5 and TopMetal1. TopMetal2 belongs to the chip. Metal1 rails and Metal5 both run horizontally, so each rail is joined to every vertical TopMetal1 stripe of its net by a via stack. The stack's Via4 and TopVia1 sit on a Metal5 pad 1.0 um high, which clears the reserved tracks only midway between two of them, 1.05 um from each. The rails lie 0, 0.42 or 0.84 um from a reserved track (the rows repeat every 18.9 um, five rows of 3.78 um against nine reserved tracks), so each stack steps sideways on Metal4, by 0.21 to 1.05 um, from the rail to the middle of the nearest gap. Metal4 carries supply only in these steps, 2.2 um wide and at most 1.6 um long, under the TopMetal1 stripes, and is otherwise free for signals and clock trunks. The station's TopMetal1 stripes are its supply pins, and the top lays its own TopMetal1 stripes on the same x positions, where they join. The top's stripes are the block's supply pins toward the chip, which feeds them from its TopMetal2 straps.

The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4 are crossed by Metal5 straps of a macro grid, which TopMetal1 crosses in turn.

Static IR drop is analyzed with the supply entering where the chip's TopMetal2 straps cross the top's TopMetal1 stripes, not along whole stripes. The limit of 3% per rail is shared between the levels, because their drops add: 2.0% inside a station and 1.0% at the top.

Antennas
--------

The abstracts of the hardened blocks do not give ``check_antennas`` all the metal and gates inside them: the SRAMs' abstract in a station, and the station's abstract at the top, which has no antenna values. A block's output driver joins a net only at the block's pin (Metal2 on an SRAM), above the metal that leads to the gates that it drives. Before global routing, each level therefore places an ``sg13g2_antennanp`` beside every input pin of every block instance, tied pins included, and beside every gate that a block output drives, and legalizes them with the padding rule (``flow/common/block_antennas.tcl``); each diode is routed to its net like any other pin. A station holds 1,488 of them at its four SRAMs (312 inputs each, and the gates on their read data), and the top 1,445 at its stations (runs station-antenna-1 and top-slew-1). The flow's antenna repair after global routing (ratio margin 20%) and after each detailed route handles every other net, where ``check_antennas`` sees all the metal and gates.

The final GDS of each level is checked with the metal and gates inside every cell and macro (``make antenna-check``), by a run-time copy of the kit's antenna deck that counts a driver or a diode for a gate only from the metal layer at which it joins the gate's net, and judges every gate against the limit without a diode (200 on metal, 20 on vias). A gate up to a ratio of 220 may stand and is listed; any other marker fails the check.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
     - basis
   * - cells
     - 18,000 per station, 13,000 at the top, about 85,000 placed in all
     - ``RING_DEPTH`` set at the first synthesis to come nearest 85,000
   * - SRAM read
     - 6.60 ns clock to ``DOUT`` at the slow corner, 6.93 ns with 5% OCV
     - after 0.25 ns of uncertainty and about 0.34 ns of scan-flop setup, 0.80 ns is left for wire and clock skew, so nothing sits between ``DOUT`` and its capture flop
   * - link inputs
     - 3.6 ns of 8.0 ns
     - captured in the station's west column
   * - ``rx_clk`` root gate enable
     - about 2.2 ns: 8.0 ns less the 3.6 ns link budget, the 0.25 ns uncertainty, the gate's setup and the 1.7 ns by which the gate is clocked ahead of the registers' mean arrival
     - OR of four ``link_valid`` ports in the west channel; the gate stands at the root of the station's receive tree
   * - station boundary
     - one core cycle each way
     - every input registered once, every output from a flop; the top's boundary registers are clocked at the station's insertion delay, read from its timing view
   * - outputs
     - 3.3 ns of 8.316 ns
     - driven straight from ``tas_output``'s flops
   * - ``orbit_start``
     - 3.3 ns of 8.316 ns
     - registered at the top's east edge
   * - AXI
     - 8.3 ns in and out of 16.632 ns
     - registered in ``tas_axi_slave``
   * - crossings
     - 8.0 ns on Gray pointers and asynchronous resets
     - one receive period
   * - release latency
     - 10 core cycles of the 13 allowed
     - the release pipeline above; three cycles are kept for transport registers that placement may show are needed
   * - static IR drop
     - 2.0% in a station plus 1.0% at the top
     - 3% per rail in all, since the drops add
   * - idle power
     - 16% of full load at most
     - root gates on every station clock pin, at least 90% of flops behind gates

Test plan
---------

The self-checking testbench (``tb/drumlin_tas_tb.sv`` with ``tb/drumlin_tas_tests.svh``) drives the block through its ports only. A run is selected with ``+test=NAME +seed=N``. The seed sets the bench's random stream and the phase of ``rx_clk`` against ``core_clk`` (100 ps plus 2,713 ps times the seed, modulo 7,800 ps). A run passes when its last line is ``BENCH PASS``. The directed cases ``window`` and ``orbit`` are written by ``model/make_cases.py`` from the reference model ``model/tas_model.py`` into ``tests/cases/``.

The scoreboard judges every released record by its link, crossing and stored word. A record that was never offered, was ignored or flushed, or is released twice is an error. In tracked runs the bench predicts each record's outcome when it makes it and checks both results of every crossing and the exact counters. In free runs it checks the output format and order, the crossing sequence, and each link's counters against the number of records sampled, where the reset windows of the interface's Resets section give a lower and an upper bound.

Bench tests
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - test
     - seeds in the bench
     - what it covers
   * - ``workload``
     - 1
     - Sixteen links at the full link rate with register traffic, exact counters and results, throughput figure and idle and load windows for power. Then one-bit offset changes on every partition, a flush with full rings, and one ``core_rst_n`` in mid-traffic with bounded counters.
   * - ``resets``
     - 1, 2, 3, 4
     - 16 iterations per seed, cycling through ``core_rst_n``, ``rx_rst_n``, ``axi_rst_n`` and all three together, each at its minimum length, from a randomized register state with free traffic at 30 to 100% and an ``OFFSET`` write in flight. The reset falls at a random point within core cycle ``s`` after the write is raised, where ``s`` is 0 to 15 over the four seeds for each reset. After it, an AXI read in the first cycle after the reset ends, which must be taken at the fourth or fifth AXI edge after the rise, and no transfer may be taken between the slave's drop of its ready outputs and that edge. The write must be applied in full or not at all. Then ten core resets swept over a register read, and the test-mode bypass (``test_mode`` high, engine reset straight from the port, core resets with ``core_clk`` held).
   * - ``idle_wake``
     - 1, 2
     - Isolated records after idle gaps longer than the root gates' hold count, swept over 16 phases of the receive edge within the core cycle.
   * - ``latency``
     - 1
     - ``LATENCY`` lowered and raised in mid-traffic and at both ends of its range, the flush, and the late count within 600 cycles of the flush edge.
   * - ``window``, ``orbit``
     - 1
     - Directed cases from the reference model: the ring window edges, and orbit starts in each phase.
   * - ``registers``
     - 1
     - Reset values, unmapped and read-only addresses, range checks after the byte merge, strobes, address and data in either order, a write and a read in one cycle, counters read while counting, and a clear against an event. Then ``reset_held_response``, ``test_mode_reads`` and ``test_mode_ready_drop``, from a new power-up each, in the same run.
   * - ``ring_protocol``
     - 1
     - The ring protocol's counterexample scenarios at full size: records across their own release edge, and records at the ring's far edge and around the flush edge of an orbit start in each phase.
   * - ``test_mode_reads``
     - in ``registers``
     - With ``test_mode`` high, a read of ``ID`` or of ``LATENCY`` (written with 0x28 first) is raised in each core cycle from four before to six after the fall of ``core_rst_n``, which falls inside a core cycle or 79 ps after an AXI edge. No transfer may be taken at an AXI edge while ``core_rst_n`` is low, and a read taken before the fall must return ``OKAY`` with the register's value from before or after the reset.
   * - ``reset_held_response``
     - in ``registers``
     - A write or read of ``OFFSET[15]`` is answered while ``BREADY`` or ``RREADY`` is low, and ``axi_rst_n`` falls at one of eight points of the AXI cycle. ``BVALID`` and ``RVALID`` must be low from the first AXI edge after the fall until the rise, no transfer may be taken from the third AXI edge after the fall until the rise, and a request that waited through the reset and a read of ``ID`` must then be answered normally.
   * - ``test_mode_ready_drop``
     - in ``registers``
     - With ``test_mode`` high, a read of ``ID`` and a write of an ``OFFSET`` register are each raised so that the ready output rises at an AXI edge. ``core_rst_n`` falls 2,200 ps after that edge and rises 10,500 ps after it (before the next AXI edge) or 10,500 ps after the second AXI edge after it. Every reset edge is at least 1.5 ns from each core edge and 1 ns from each receive edge. The master raises ``RREADY`` or ``BREADY`` only after its own handshake. ``RVALID`` and ``BVALID`` must never rise without a handshake at the port still unanswered, each request must be taken exactly once, by the fourth AXI edge after the rise, and answered exactly once, the read must return ``ID`` with ``OKAY`` and the written value must read back.
   * - ``bypass``
     - 1, in the station's list only
     - The test-mode part of ``resets`` alone. All three domains are reset with ``test_mode`` high, and tracked traffic is followed by engine resets from the port, receive and core resets in mid-traffic, and core resets with ``core_clk`` held. It takes 68 us of simulated time.
   * - ``reset_ports``
     - runner only
     - First accesses after each reset and no transfer during it, described below.
   * - ``reset_fifo``, ``reset_wake``, ``reset_bus``
     - runner only
     - A reset in each cycle of each transfer between clocks, described below.
   * - ``reset_start``
     - runner only
     - Each reset at its minimum length, alone and together, from a random start state, described below.
   * - ``reset_cases``
     - runner only
     - ``reset_start``, ``reset_ports``, ``reset_fifo``, ``reset_wake`` and ``reset_bus`` in one run, each after a reset of all three domains.

Mutants
^^^^^^^

Sign-off's mutants check draws 30 mutants over all modules and 20 in control logic at each level, and runs that level's bench list against each one. The station is tested through the top's bench, with ``workload`` and ``bypass`` in its own list. ``bypass`` is there because the station's draw holds test-mode logic that ``workload`` never reaches.

The figures come from ``signoff run`` with ``--only lock,design,bench,mutants`` at both levels on the RTL in which each SRAM port's clock has a gate of its own. Both levels drew the same mutants as on the RTL before that change, with the same verdicts. A second pair of runs on the same RTL and bench, with ``bypass`` in the station's list, gave the same draw and verdicts (mutants check 754 s at the top and 218 s at the station). On the RTL with the AXI slave's reset repair (commit af576cd) the top drew the same mutations, one under a new number (6 is now 7) and one on a line moved by the change (``tas_regs.sv`` 288 is now 295), and caught 27 of 30 and 17 of 20 again (mutants check 1,425 s); the station's RTL did not change. On the RTL with the handshake on the ready copies (commit 1c75607) the top's draw holds one new mutation in the AXI slave (3), which survives, and caught 26 of 30 and 17 of 20 (mutants check 891 s).

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught with the earlier bench
     - caught now
     - bar
   * - station
     - all
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - station
     - control
     - 17 of 20
     - 18 of 20
     - 14 of 20
   * - top
     - all
     - 27 of 30
     - 26 of 30
     - 26 of 30
   * - top
     - control
     - 17 of 20
     - 17 of 20
     - 14 of 20

Each survivor is listed below with the mutation as sign-off states it. The root gates only decide when a station's clocks run. A mutant that keeps a station's core clock running through idle time costs power, and a record that arrives at the idle station then reaches its ring in about 8 core cycles instead of about 11. Both lie within the 16 cycles that the interface allows, so a record sampled near a release edge may be judged against either release crossing. In ``resets`` 3 with station mutant 17 or 30, one record of link 0 that the design stores at the far edge of the ring lands one release edge earlier and is counted late, and the bench accepts both. A flop that loses its reset but is loaded on the first edge of the reset from flops that the reset clears is stale for one cycle, in which everything that reads it is held in reset.

Station mutants 17 and 30 and top mutants 7 and 14 each keep a root gate open through idle time. That breaks the hold of 32 cycles after the last reason (Clock gates) and the meaning of ``wake_pending`` and ``wake_busy`` (Partition interface), and the idle power requirement makes it a fault of the block. Top mutant 99 breaks the saturation of the counters (Drumlin-TAS interface, Registers). No port of the block shows either fault in a short run, so a check must see the root gates' outputs, the stations' wake ports or a counter's flops. Sign-off keeps the bench at the block's ports, and its design check fails the bench on any ``bind`` or path into ``dut`` (item ``bench/inside``). These five mutants therefore remain survivors.

Checks of that kind were tried on a copy of the bench, with modules bound into the root gate cells, ``tas_station`` and ``tas_regs``. Binding to the cells was needed because sign-off's mutant netlist is flattened and keeps the gate cells' names but not the RTL hierarchy. In ``idle_wake`` every station had to pass no root gate edge and hold both wake ports low for 64 core cycles after a settling time of 64 cycles, after the resets, before each station's records and at the end, and the other three stations had to stay closed while one took its records. In ``registers`` every counter was preset to 0xFFFFFFFD before two bursts of traffic on every link. On copies of the RTL with each mutation, ``idle_wake`` 1 and 2 failed on mutants 17, 30, 6 and 14, and ``registers`` 1 failed on mutant 99 (``STORED[10]`` read 0x22 where 0xFFFFFFFF was due). All twelve runs of the top's list and ``bypass`` passed on the design. Sign-off's station run with that bench caught mutants 17 and 30 (28 of 30 and 18 of 20) but failed the design check, so the bench was not changed. The preset could not have caught mutant 99 in sign-off's run in any case, because the flattened netlist gives the counter flops no names.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - number
     - mutation
     - caught by, or why no test can catch it
   * - station
     - all
     - 7
     - ``rtl/tas_reset_sync.sv:11: u_core_reset.stage1 is never reset``
     - Equivalent at the ports. The station leaves its core reset one edge before the top's timer, which still shows phase 0, so the station makes one extra release edge. That edge reads a slot of a ring that the same reset has emptied, and no record can reach a ring so soon after the reset.
   * - station
     - all
     - 17
     - ``rtl/tas_crossing.sv:119: g_link[2].u_crossing.aligned_valid stuck at 1 in 'aligned_valid || out_valid', in the logic of g_link[2].u_crossing.busy``
     - Holds the station's ``wake_busy`` high. Only the station's core root gate reads it, so the station's core clock runs through idle time. Power and the write path's time within its bound change, and no check at the ports can fail. A check of ``wake_busy`` in idle time catches it, but sign-off does not allow one (see above).
   * - station
     - all
     - 20
     - ``rtl/tas_ring.sv:184: g_link[1].u_ring.pending_late[4] stuck at 0 in 'pending_late != '0', in the logic of g_link[1].u_ring.u_event_gate.enable (Yosys's $reduce_bool, pin A, bit 4 of 9)``
     - Equivalent. The enable differs only while ``pending_late`` is exactly 16. That value lasts one cycle, and the edge that loads it also sets ``event_late``, which holds the same gate open.
   * - station
     - all
     - 30
     - ``rtl/tas_station.sv:222: wake_pending inverted``
     - The flag is high while the station's FIFOs are empty, so both root gates of the station stay open through idle time. While a FIFO holds records, ``link_valid`` and ``wake_busy`` keep the gates open until the read pointer is back on the receive side, so no record waits for a clock. As for mutant 17, power and the write path's time within its bound change, and only a check inside the block can catch it.
   * - station
     - control
     - 106
     - ``rtl/tas_ring.sv:189: g_link[1].u_ring.event_third is never reset``
     - The event flop is cleared on the first core edge of the reset instead of at its fall. A pulse held there can be counted in ``THIRD`` at the top, in a counter that the same reset clears at its 16th or 17th core edge. A read that spans that edge may return the count from either side of it (Drumlin-TAS interface, Where requests meet), so no check can tell the two apart.
   * - station
     - control
     - 107
     - ``rtl/tas_crossing.sv:109: g_link[3].u_crossing.out_valid is never reset``
     - Equivalent at the ports. The flag is cleared on the first core edge of the reset. In that cycle the ring's flops are held in reset, so all it can cause is an SRAM write to word ``2 * slot``, and a slot is read only after its first record has written that word again.
   * - station
     - control
     - 112
     - ``rtl/tas_station.sv:79: rx_rst_n inverted in 'rx_rst_n && core_rst_n', in the logic of g_link[0].u_fifo.rx_accept``
     - ``bypass`` 1. With ``test_mode`` high, link 0 of each station accepts no record, and the run fails at crossing 109, which shows no result where a record from link 0 of station 2 was expected.
   * - top
     - all
     - 3
     - ``rtl/tas_axi_slave.sv:115: u_axi_slave.engine_rst_n stuck at 1 in 'axi_rst_n && engine_rst_n', in the logic of u_axi_slave.port_rst_n``
     - Equivalent at the ports. The valid copies then leave their reset at the rise of ``axi_rst_n`` instead of at the engine's release two or three AXI edges later, while the engine's response flops, still in reset, hold the copies' data inputs low. The term sets the release edge for timing (the copies' crossing entry), which a zero-delay bench cannot see.
   * - top
     - all
     - 7
     - ``rtl/tas_root_gate.sv:81: 'core_hold != '0' stuck at 1, in the logic of u_root_gate2.core_enable``
     - Keeps station 2's core clock running through idle time. As for station mutant 17, power and the write path's time within its bound change, and only a check of the root gate's output can catch it.
   * - top
     - all
     - 14
     - ``rtl/tas_reset_sync.sv:11: u_root_gate3.u_rx_reset.stage1 stuck at 0``
     - Holds station 3's receive hold counter in reset at 32, so its receive root gate never closes. The gate already passes the edge that samples a record, because its enable takes ``link_valid`` from the ports, so only power changes, and only a check of the root gate's output can catch it.
   * - top
     - all
     - 29
     - ``rtl/tas_ring.sv:230: u_station2.g_link[1].u_ring.candidate_valid is never reset``
     - Equivalent at the ports. The flop is loaded from release flags that the same reset clears, so it is zero from the first core edge of the reset. Its readers, the sorter's transport register and ``wake_busy``, are in reset until long after.
   * - top
     - control
     - 99
     - ``rtl/tas_regs.sv:295: 'high == '1' stuck at 0 in 'low_full && high == '1', in the logic of u_regs.g_counter[10].saturated``
     - Not caught. ``STORED[10]`` wraps instead of saturating, which takes 2^32 events, about 69 s of traffic at one record every two receive cycles. No short test reaches it from the ports, and a preset of the counter is neither allowed by sign-off nor possible in its flattened netlist (see above).
   * - top
     - control
     - 105
     - ``rtl/tas_station.sv:78: u_regs_reset.u_release.test_mode stuck at 1 as the condition of 'test_mode ? core_rst_n : rx_core_level', in the logic of u_station1.g_link[0].u_fifo.rx_clear_n``
     - Equivalent at the ports. The write pointer is cleared from the core reset port instead of its synchronized copy. The clear starts up to two receive edges earlier, when the core side is already in reset and discards the FIFO, and ends up to two edges earlier, while ``rx_accept``, still taken from the synchronizer, holds the pointer at zero.
   * - top
     - control
     - 108
     - ``rtl/tas_station_sort.sv:77: u_station3.u_sort.merge_tick stuck at 1``
     - Equivalent. The merge and result registers are then loaded on every edge while they hold a valid record, but each stage's input changes only on the edge after the previous stage's tick, so every extra load writes the value already held.

Reset and clock tests
~~~~~~~~~~~~~~~~~~~~~

The reset tests drive records of their own on chosen receive edges and classify each record when it is sampled, with the windows of the Resets section: handled, either, or ignored. A record that must be seen at the output gets a crossing that no other such record uses until it has been released, because only the best two records of a crossing leave the block. Every handled record must be released, none twice, and none that was ignored. Records of crossings already released are used where only the counters need to see them.

``reset_ports``
  Sixteen rounds, four each of ``core_rst_n``, all three together, ``rx_rst_n`` and ``axi_rst_n``, each at its minimum length, with a random start within the core cycle. While the reset lasts, every link carries a record on every second receive edge, ``orbit_start`` pulses once (core resets), and for ``core_rst_n`` alone an AXI write or read waits at the port from the tenth core cycle of the reset. In the first cycle after the reset ends, every link has a record on one of the first two receive edges and then on every second edge up to the eighth, ``orbit_start`` is high for exactly the first core cycle (core resets), and an AXI request is raised (or is still waiting). Checks: records sampled from the fourth receive edge after the rise are released; the AXI request is taken at the fourth or fifth AXI edge after the rise (core and AXI resets), or as fast as without a reset (receive reset); no transfer is taken while the reset lasts, for ``axi_rst_n`` from the third AXI edge after its fall, when the engine's reset has followed it; the write is applied and the read returns the value in force; the first strobe is in phase 0 of crossing 4 with no result, 14 or 15 edges after the rise, and the crossing sequence continues with no jump, so neither orbit start was taken; the counters lie within their bounds.

``reset_fifo``
  32 steps for each of ``rx_rst_n`` and ``core_rst_n``. In step ``k`` every link FIFO first takes ``(link + k + 4) mod 16`` late records, so the sixteen links hold sixteen different pointer values, and then three records on receive edges ``E``, ``E+2`` and ``E+4``. The reset falls ``k`` half receive cycles after edge ``E`` (``k`` from -4 to 27, plus 1 ns), which puts it in each cycle of the capture, the FIFO write, the Gray pointer's synchronizer and the pop. After the reset, two records on every link. Checks: every record sampled before an ``rx_rst_n`` falls is delivered and released once; after a ``core_rst_n`` nothing from before it comes out; every record after the reset is released exactly once (no stale entry is popped again); one link's counters within bounds each step, all at the end.

``reset_wake``
  26 steps for each of ``rx_rst_n`` and ``core_rst_n``. A station idle for 80 core cycles, with its root gates closed, receives one record, and the reset falls ``k`` half core cycles after the record's sampling edge (``k`` from -2 to 23, plus 0.7 ns), across ``wake_pending``, its synchronizer at the top and the opening of the gates. The station changes with each step. After the reset and another 80 idle cycles, a second record. Checks: the first record is released when it was sampled before an ``rx_rst_n`` fell, and the second record always.

``reset_bus``
  For ``axi_rst_n`` and ``core_rst_n``, for an ``OFFSET`` write and an ``OFFSET`` read, the reset falls 0.1 ns before and 0.1 ns after each of the 18 core edges that follow the request's first cycle, so on both edges of ``axi_clk`` across the handshake, the request's hold at the core side and the response (144 rounds). Checks: an AXI reset leaves the write applied in full or not at all, and a write answered before it is applied; a core reset answers a transfer taken before the ready outputs fall, with the value from before the reset for a read; nothing is taken between the drop of the ready outputs and the fourth AXI edge after the rise, and the first transfer after the reset is taken at the fourth or fifth AXI edge; the register then reads back as expected.

``reset_start``
  With the runner's ``+verilator+rand+reset+2`` every flop and memory starts at a random value. All three resets together at their minimum lengths, 300 core cycles with no traffic (the root gates close), then tracked traffic with exact results and counters. Then eight rounds, two for each reset alone and for all three together, each from a random working state: random ``LATENCY`` (a flush in progress in every second round), a disabled link, random offsets, free traffic in the FIFOs and a counter read on the bus. After the reset, the registers are checked (reset values after a core reset, unchanged otherwise), and tracked traffic must again give exact results and counters.

Coverage of the reset cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs on the RTL use Verilator as the bench's own check does. Runs on the routed netlists (the final netlists of both levels, the top's ``eco6`` and the station's ``eco``, with the kit's cell and SRAM models and ``scan_en`` at 0) use the same bench. The netlist figures below come from the final layouts of top-axi-6 and station-trunk-7, with the runner's defaults (``RESET_TIMEOUT`` 7,200 s, four runs at a time), on four cores shared with sign-off and own-check runs.

.. list-table::
   :header-rows: 1

   * - case
     - tests and seeds
     - RTL
     - routed netlists
   * - each reset alone in mid-traffic
     - ``resets`` 1 to 4 (four rounds per reset per seed, free traffic), ``workload`` 1 (``core_rst_n``), ``reset_start`` 1 to 3 (two rounds per reset, exact traffic after)
     - pass
     - ``reset_start`` 1: pass (1,105 s); ``resets`` 1: pass (1,437 s)
   * - an access at every port in the first cycle after each reset ends
     - ``reset_ports`` 1, 2 (links, AXI, ``orbit_start``, outputs); ``resets`` 1 to 4 (AXI read, first strobe); ``reset_bus`` 1 (AXI, after 144 resets)
     - pass
     - ``reset_ports`` 1: pass (385 s); ``resets`` 1: pass (1,437 s); ``reset_bus`` 1: pass (527 s)
   * - each reset at its minimum length, alone and together, from a random start state
     - ``reset_start`` 1, 2, 3 with random flop and memory start; ``resets`` 1 to 4 at minimum length from a random register state
     - pass
     - ``reset_start`` 1: pass (1,105 s); ``resets`` 1: pass (1,437 s)
   * - a reset in each cycle of the link FIFO's write and pointer synchronization
     - ``reset_fifo`` 1
     - pass
     - pass (990 s)
   * - a reset in each cycle of the ``wake_pending`` crossing
     - ``reset_wake`` 1
     - pass
     - pass (864 s)
   * - a reset in each cycle of the core and AXI exchange, on both edges of ``axi_clk``
     - ``reset_bus`` 1 (deterministic sweep); ``resets`` 1 to 4 (random point in cycles 0 to 15 of a write); ``resets`` read sweep over ``core_rst_n``
     - pass
     - ``reset_bus`` 1: pass (527 s); ``resets`` 1: pass (1,437 s)
   * - no port accepting a transfer while the logic behind it is in reset
     - ``reset_ports`` 1, 2 (records, held AXI request, ``orbit_start``); ``reset_bus`` 1; ``resets`` 1 to 4 (AXI ready outputs low, no transfer taken, records ignored)
     - pass
     - ``reset_ports`` 1: pass (385 s); ``reset_bus`` 1: pass (527 s); ``resets`` 1: pass (1,437 s)
   * - all reset cases in one run
     - ``reset_cases`` 1 with random start, ``reset_cases`` 2
     - pass
     - ``reset_cases`` 1 with random start: pass (2,328 s)

Runner
~~~~~~

``tests/resets/run.sh`` builds the bench with Verilator on the RTL of ``design.json`` and on the routed netlists from the build folder, with a run-time copy of the kit's cell models (``tests/resets/cells.py``) in which each cell's delayed inputs are joined to its inputs and every flop and latch output has 100 ps of delay. It runs the lists below, four at a time by default, and fails on any run that does not end with ``BENCH PASS`` within its limit (7,200 s by default), on a missing netlist and on a failed build.

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - time
   * - RTL
     - ``resets`` 1 to 4, ``reset_start`` 1 to 3 (random start), ``reset_ports`` 1 and 2, ``reset_fifo`` 1, ``reset_wake`` 1, ``reset_bus`` 1, ``reset_cases`` 1 (random start) and 2
     - build 637 s with one compile job, 11 min 36 s in all with the fixed bench
   * - routed netlists of top-axi-6 and station-trunk-7
     - ``reset_start`` 1 (random start), ``reset_ports`` 1, ``reset_fifo`` 1, ``reset_wake`` 1, ``reset_bus`` 1, ``reset_cases`` 1 (random start), ``resets`` 1
     - build 2,254 s, runs 385 to 2,328 s, four at a time

Misses
~~~~~~

No reset test is failing. The bench reads the time in picoseconds from ``$realtime``, which Verilator truncates to whole nanoseconds when it is used in a product, so it is read into a variable before the product. Until that was done, every time the bench took was up to 999 ps early, which caused two misses.

- ``reset_cases`` 2, 4, 9 and 11 on the RTL failed in an ``rx_rst_n`` round of ``reset_ports``, with the AXI request taken six core edges after the edge where it was raised instead of four. In seeds 2 and 4 the receive reset ended 426 and 216 ps after an AXI edge, and the early time put the request's first edge one AXI cycle before the edge at which the bench drove it. The slave took the request four core edges after that drive edge, as without a reset.
- ``reset_fifo`` 1 on the routed netlists failed with ``out_*`` not zero at the falling core edge at 120,735,846 ps in step 21 of the ``core_rst_n`` sweep. The receive edges of seed 1 lie 813 ps past a whole nanosecond, so the reset that the bench placed 0.5 ns clear of every core edge fell at 120,735,813 ps, 33 ps before that falling edge. The run-time cell models take 200 ps from ``core_rst_n`` to ``out_*``, 100 ps in the reset synchronizer's flop and 100 ps in the output flop.

.. list-table::
   :header-rows: 1

   * - run
     - bench before
     - bench after
   * - ``reset_cases`` 1 to 12 on the RTL
     - 2, 4, 9 and 11 fail
     - pass
   * - ``reset_ports`` 1 to 12 on the RTL
     - pass
     - pass
   * - ``reset_fifo`` 1 on the routed netlists (top ``base``, station ``eco``)
     - fail at 120,735,846 ps (663 s)
     - pass (291 s)
   * - bench runs of ``design.json`` on the RTL
     - pass
     - pass, with the same figures

With the AXI slave's sample of ``core_rst_n`` also held low by ``rx_rst_n`` (a copy of the RTL), ``reset_ports`` 1 to 12 and ``reset_cases`` 1 and 2 fail on the AXI request after the receive reset, so the check still catches a slave that waits for the receive domain.

Not run
  This runner runs no other bench test on the netlists (``workload`` and the rest of ``design.json`` are left to sign-off's gate-level check). ``reset_cases`` 2 and ``resets`` 2 to 4 were not run on the netlists. Icarus was not used, because the bench is built with Verilator.

RTL freeze
----------

The RTL is frozen at commit 8df6b18, the RTL of every station layout in the run table and of the top up to run top-route-1. The first two passes through routing, GDS and sign-off at both levels called for two RTL changes, both in the register block, listed below with their report lines. Its other misses are settled in the flow, the constraints and the ECO stage, or stand in the pending list. A later RTL change needs a reason from a report, a review or a failing test, and is recorded with it. From the freeze on, CI also runs the coverage check at both levels.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ca60e09
     - ``tas_regs``: the range check of a write acts on the register's data instead of its clock gate's enable, and the byte merge reads only the writable words
     - sign-off ``slack`` on top-route-1: ``u_regs/g_offset[4].u_gate/u_gate`` -1.194 ns, one of 18 gate enables fed from the AXI request registers; every output is unchanged in every cycle
   * - a6c8468
     - ``tas_regs``: each event counter is split into two 16-bit halves, with the carry into the high half held in a flop that is set exactly while the low half is all ones
     - sign-off ``slack`` on top-route-2: ``u_regs/g_counter[8].count[3]`` -0.695 ns, through 13 gates of the 32-bit carry and saturation chain; every output is unchanged in every cycle (k-induction proof ``tests/formal/counter_split.sby``)
   * - 2e34357
     - ``tas_ring_ram``: each SRAM port's clock pin is driven through a ``tas_clock_gate`` enabled by that port's memory enable (``A_MEN``, ``B_MEN``), with ``scan_en`` as test enable
     - trunk rule report on station-eco-4: ``trunk layers: 238 trunk nets, 1179 shapes and 10984.35 um on Metal1, Metal2, Metal3 beyond a pin's via stack``; the ungated trunk ended at the 32 SRAM clock pins, Metal2 shapes under the macro's Metal3 and Metal4 obstruction that take no via stack (29 of the 98 router markers of the first trunk-routing attempt, runs/station-trunk-2.rst); the SRAM does nothing on an edge with its memory enable low, so every output is unchanged in every cycle
   * - ae78459, af576cd
     - ``tas_axi_slave``: ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` are driven by copies of the engine's ready and valid flops, cleared asynchronously by ``axi_rst_n`` and the ready copies by ``core_rst_n`` with ``test_mode`` high, which also stops the engine's handshake there; the request is loaded at every AXI edge with a ready flop high. ``tas_regs``: ``response_data`` and ``response_error`` leave the register reset with ``test_mode`` high and are loaded at every core edge of it. The first commit used gates on the outputs, which needed a 16.3 ns bound against the specification's 8.0 ns, and response flops with no reset, which cost 0.401 ns of setup (design review AX-11 and AX-12)
     - bench on the RTL of commit 7991439: with ``test_mode`` high a read of ``ID`` taken at the third AXI edge after the fall of ``core_rst_n``, while the registers were in reset, returned ``00000000`` with ``OKAY`` (``read taken at AXI edge 265 while core_rst_n is low``), against the requirements' rule that no port accepts a transfer while the logic behind it is in reset; ``BVALID`` stayed high at the first and second AXI edges after the fall of ``axi_rst_n`` (``BVALID 1 RVALID 0 at AXI edge 65 or later, with axi_rst_n low since edge 63``), against AMBA AXI and ACE Protocol Specification, section A3.1.2 (Reset), where a slave drives ``BVALID`` and ``RVALID`` low during reset
   * - 1c75607
     - ``tas_axi_slave``: the engine takes its handshake on the port copies of the ready flops, and the ready copies are cleared with the engine, and from ``core_rst_n`` with ``test_mode`` high, instead of straight from ``axi_rst_n``
     - bench on the RTL of commit 4824a42, ``test_mode_ready_drop``: with ``test_mode`` high and ``core_rst_n`` low from 2.2 ns to 10.5 ns after the AXI edge at which ``ARREADY`` rose, ``RVALID rises at AXI edge 153 with no read handshake unanswered at the port``, and the read was then never taken at the port; a write the same way held its value with no handshake (14 errors). AMBA AXI and ACE Protocol Specification, sections A3.2.1 and A3.3.1: a transfer takes place only where VALID and READY are both high, and a response follows its handshakes. The AXI reset sweep (``tests/axi_sweep``) also found functional-mode handshakes that the cleared ready copies hid at the port applied by the engine (368 of 2,944 cases)
