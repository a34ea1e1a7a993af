Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it and were given only the requirements and the plan. Each finding below is a failing case that was worked through the plan step by step. The table gives its severity, the fix now in the plan or the reason for none, and the bench run or flow run that covers it. Bench runs are named by their plusargs (``test=resets,seed=2``) and flow runs by their make target. Later changes to the architecture were reviewed the same way, and their findings follow in the same form.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``rx_rst_n`` alone returns a drained FIFO's Gray write pointer from 6 to 0 in one edge, so the core side can capture 7, 1 or 0 and pop an entry twice or count more than eight
     - high
     - the receive side is reset only synchronously, ``rx_rst_n`` moves no FIFO pointer, and ``core_rst_n`` clears both sides while the core side stays in reset (superseding the first fix, see R2-1)
     - ``test=resets`` seeds 1 to 4
   * - DR-2
     - after power-up with no beam the root gates never open, so FIFO pointers and occupancy keep random values and a core reset while idle has no effect
     - high
     - every root gate is open while a reset that it feeds is low and for a hold count after the last reason to open, reloaded by the reset itself (see C-1)
     - ``test=resets`` seeds 1 to 4, four-state check
   * - DR-3
     - a registered wake detector lets the first record after sleep pass ungated, and a core gate woken by an 8.0 ns valid pulse misses it in 3.8% of phases
     - high
     - the ``rx_clk`` gate's enable is the OR of the station's ``link_valid`` ports straight from the ports; the ``core_clk`` gate opens on levels only
     - ``test=idle_wake`` seeds 1 and 2
   * - DR-4
     - a ``LATENCY`` write from 100 to 60 skips the slots of 40 crossings, which leave a ring turn later under wrong crossings
     - high
     - a changed ``LATENCY`` takes effect at phase 0 and flushes every ring, counting the discarded records as late
     - ``test=latency``
   * - DR-5
     - ``axi_rst_n`` asserted in the setup window of a ``LATENCY`` load writes a value nobody wrote, and ``core_rst_n`` just before an AXI edge splits a handshake
     - high
     - every flop between the core and AXI domains is reset on its own clock edge, and the core reset reaches the slave through a synchronizer
     - ``test=resets`` seeds 1 to 4
   * - DR-6
     - Metal1 rails and Metal5 both run horizontally, so a grid that ends on Metal5 never reaches a rail, and stripes on rails hit reserved tracks
     - high
     - rails join vertical TopMetal1 stripes through Metal4 stripes, and Metal5 pieces lie only between reserved tracks
     - ``station-place``, ``rule-reports``
   * - DR-7
     - a 180 um east column gives the top's cells a 70 to 88% start
     - high
     - the die is 3,400 by 2,080 um with an east column of about 300 um
     - ``top-place``
   * - DR-8
     - the 308 um column west of the SRAMs cannot hold the write path at a 53% start
     - medium
     - the write path takes that column and 430 um of the channel below SRAM 0, in a region
     - ``station-place``, ``station-check``
   * - DR-9
     - the platform's Metal5 tracks at 0.48 um meet the 2.1 um reserved grid only every 33.6 um
     - medium
     - the rule script writes a track file at 0.42 um in y from the die origin
     - ``rule-reports``

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - ``rx_rst_n`` asserted 0.1 ns before a core edge clears the FIFO's core-side flops asynchronously while the unreset crossing stage samples the read multiplexer, so a torn record can be stored
     - high
     - no core-domain flop is reset by ``rx_rst_n``, and the receive side's reset is synchronous, so the crossing stage never samples a value launched by a reset
     - ``test=resets`` seeds 1 to 4 (receive reset swept over the core phase)
   * - R2-2
     - a flush discards about 200 records on one edge, but a single-cycle late pulse counts one, and a drain after the hold count ends leaves ``event_late`` high with the clock stopped
     - high
     - a pending-late count per ring, drained at one pulse per cycle, holds ``wake_busy`` until it is zero
     - ``test=latency``
   * - R2-3
     - crossing 0 of the timer is wherever the core reset ended, so ``out_crossing`` and the late decisions depend on reset timing
     - high
     - an ``orbit_start`` input loads crossing 0 at the next crossing boundary and flushes the rings where the timer jumps
     - ``test=orbit``
   * - R2-4
     - the AXI slave accepts writes for several core cycles after ``tas_regs`` entered reset, and answers them
     - high
     - ``tas_regs`` is reset at the 16th or 17th core edge after ``core_rst_n`` falls, after the slave has dropped its ready outputs and completed an accepted transfer
     - ``test=resets`` seeds 1 to 4

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - the ``rx_clk`` gate closes as the last reset rises, freezing the receive side's reset synchronizers in reset, so the first record after any reset with idle links is lost
     - high
     - the hold counter is reloaded in every cycle in which a reset port is low, so the synchronizers see the end of the reset
     - ``test=resets``, ``test=idle_wake``
   * - C-2
     - an orbit start taken in phase 0 or 1 shortens a crossing, so a release is lost or two strobes come two cycles apart
     - high
     - an orbit start takes effect at the next crossing boundary and never changes the phase
     - ``test=orbit``
   * - C-3
     - a record written just before ``rx_rst_n`` falls can stay in the FIFO, because ``wake_pending`` is reset and its short pulse can be missed
     - high
     - ``wake_pending`` comes from the pointers only, is not reset by ``rx_rst_n``, and holds the ``rx_clk`` gate open until the FIFO has drained
     - ``test=resets``
   * - C-4
     - with late records arriving at full rate during a drain, 397 discarded records and 312 late ones need 828 cycles, not 600
     - medium
     - the interface states the drain rate and the bound with no arrivals
     - ``test=latency``
   * - C-5
     - a record sampled 1 ns before an ``OFFSET`` write's handshake reaches the crossing computation after the new value
     - medium
     - the old value is promised only to records sampled 16 core cycles before the handshake
     - ``test=registers``
   * - C-6
     - records sampled in the first two receive edges after a reset falls are handled, and some sampled three edges after it rises are accepted, against the first statement
     - medium
     - the interface gives windows at both ends in which either outcome is allowed
     - ``test=resets``
   * - C-7
     - the AXI reset timings were stated inexactly (ready outputs, first accepted transfer, register reset at 18 to 19 cycles)
     - low
     - stated as ranges of edges
     - ``test=resets``
   * - C-8
     - a write and a read of one register in one cycle: the read was said to return the written value, which is wrong for a refused write
     - low
     - the read returns the register's value after the write, applied or refused
     - ``test=registers``
   * - C-9
     - the range check on a write with unused bits set was undefined
     - low
     - unused bits are ignored, and the range check applies to the used bits
     - ``test=registers``
   * - C-10
     - "one transaction at a time" contradicted "one write and one read outstanding"
     - low
     - one transaction at a time, until its response handshake
     - ``test=registers``
   * - C-11
     - several rules could not be verified from the documents: the event-to-counter bound, ``LINK_ENABLE`` changes in flight, reset values of the outputs, the first crossing after reset, ``orbit_start`` held high, and ``test_mode`` on the delayed resets
     - low
     - each is now stated in the interface; counter saturation cannot be reached in simulation and stays untested
     - ``test=registers``, ``test=orbit``; the test-mode bypass is checked at the ports by the test-mode pass of ``test=resets`` (an AXI response dropped at once on ``axi_rst_n``)
   * - C-12
     - the write-path bound of 12 core cycles left 0.8 cycle of margin once a stopped clock must be woken
     - low
     - the bound is 16 core cycles, derived in the specification
     - ``test=idle_wake``

Review of the clock and supply changes after the first layout
-------------------------------------------------------------

The first pass through layout changed the clock structure and the supply grid: the stations' gated trunks are buffered up the east column, the ``axi_clk`` root is delayed to the core registers' insertion, the receive gates are fixed in the west channel, one supply stripe beside the stations is removed and their stripes are bridged to the top's, and placement is kept out of the channels between stations. A reviewer with only the requirements, the specification and the integration notes worked these through on the routed top (run top-route-1).

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L-1
     - hold at the fast corner from ``u_station0/result_first[2]`` into the sector sorter: the station's launch and the sorter's delayed capture share only the port buffer, and hold was repaired at the slow corner only (-0.086 ns on 41 endpoints)
     - high
     - on the rebuilt top (run top-route-2) one endpoint of this kind is left, -0.007 ns at the fast corner (``u_station0/result_second[1]`` into ``u_sector_sort/second[106]``); the ECO's fast-corner hold repair is not used while the ECO leaves nets unrouted (L-7)
     - sign-off ``slack`` on top-route-2, listed in the pending table
   * - L-2
     - setup from the AXI request registers into the enables of the registers' clock gates: the ``axi_clk`` root is matched to the core flops' mean arrival, but each gate is clocked at the head of its subtree, 1.3 ns earlier (-1.194 ns on 18 endpoints); the match also drifted to 0.45 ns once routed
     - high
     - the register block's range check and its counter read mux were taken off the gate enables (commit ca60e09, every output unchanged in every cycle); on a placed trial the worst gate enable went from 0.12 to 2.41 ns of slack, and no gate enable misses on top-route-2, but the range check now ends on five offset register inputs that miss setup there with the counters of L-8
     - sign-off ``slack`` on top-route-2; bench ``test=registers`` for the range checks and partial writes
   * - L-3
     - the idle-power estimate of 2.67% came from a placed top without its clock tree; the top's delay buffers ahead of every gate and the ``axi_clk`` chain draw about 3.3 mW when idle, which gives about 11% of full load
     - medium
     - still under the 16% target; the figure is to be taken on the routed netlist with its SPEF
     - ``make power-report`` on the routed top
   * - L-4
     - the receive gate's enable budget in the specification ignores that the gate is clocked 1.7 ns before the mean arrival that the link budget counts from; the real budget is about 2.2 ns, and the routed path passes with 0.65 ns to spare
     - low
     - the budget table now states the derivation
     - sign-off ``slack`` on top-route-1 (met)
   * - L-5
     - the integration notes placed the first VDD stripe at 48.3 um, which is the VSS stripe, and did not list the removed stripe
     - low
     - corrected
     - sign-off ``ir`` with the generated feed points
   * - L-6
     - the specification said no cell is placed in the channels between stations; the soft blockages steer only global placement, and 12 repair buffers stand there
     - low
     - the sentence now says so; nothing fails because of them
     - top-route-1 global and detailed route without overflow or violation
   * - L-7
     - the ECO stage reads the extracted wires, but its repairs judge every net that they create or resize by wire-load models: it left SRAM inputs over their slew limit at the station, split top nets for fanout with single-strength buffers, and read +0.068 ns on a top counter chain that sign-off finds 0.371 ns short
     - high
     - at the station, SRAM inputs are buffered on extracted slew or on the driver's distance, and sign-off passes (run station-eco-3); at the top, no ECO round has yet given a layout that routes every net, so the top's final layout is its routed database (runs top-eco-1 to top-eco-7)
     - sign-off ``electrical`` on station-eco-3; runs/top-route-2.rst
   * - L-8
     - each of the 48 event counters is a 32-bit saturating incrementer, which the area script maps to a ripple of single-strength gates; on the routed top one counter's chain is the worst setup path
     - medium
     - none yet; a counter with a faster carry, or setup repair that resizes on extracted wires, is the next step
     - sign-off ``slack`` on top-route-2, listed in the pending table

Closure review of the routed levels
-----------------------------------

A review of the layouts of runs station-eco-3 and top-route-2, read at commit 94f39d9 with no flow run for it, found seven faults. Each is worked below with the run or test that covers it.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - CR-1
     - the top's worst path (``u_regs/g_counter[8].count[1]`` to ``count[3]``) ran through 13 single-strength gates of a 32-bit carry and saturation chain, 7.9 ns of an 8.316 ns period
     - high
     - each counter is split into two 16-bit halves with a registered carry (commit a6c8468, proved equal to the 32-bit counter by ``tests/formal/counter_split.sby``); the synthesis script is unchanged (its ``map`` step already works to delay targets and upsizes), and mapping the top with the other script was not tried
     - placed and global-routed timing of run top-route-3, where no counter is among the worst paths after repair; sign-off ``slack`` on the top's final layout
   * - CR-2
     - the flow's setup repair read +0.068 ns where sign-off read -0.371 ns on the same database
     - high
     - the gap comes from the nets that repair makes, which are timed by wire-load models; on a database that no repair has touched, the flow's timer and sign-off's agree stage by stage (runs/top-route-3.rst, correlation table); the ECO now ends with a report a corner a session on its own extraction, and each later round reads the nets of the round before from that extraction; on the final layout the report is within 7 ps of sign-off on setup and 14 ps on hold
     - runs/top-route-3.rst
   * - CR-3
     - no ECO round at the top gave a layout with every net routed; setup repair stopped on a signal 11 in three rounds
     - high
     - the incremental global route now starts before any repair, and the stage fails when a signal net has no wire; with that order no net was left open and setup repair ran to its end in all three rounds of run top-route-3, so the signal 11 was not met again and its cause stays unknown
     - sign-off ``routing`` and ``slack`` on the top's final layout (run top-eco-10: both pass)
   * - CR-4
     - hold at the fast corner from ``u_station0/result_second[1]`` into the sector sorter missed by 0.007 ns
     - medium
     - the ECO repairs hold with the station's fast view loaded; flat timing shows that the station's timing view gives this arc about 0.1 ns later than the station's netlist does, so hold across the boundary is judged too kindly by any run on the views
     - sign-off ``slack`` at the fast corner; ``make flat-timing``
   * - CR-5
     - the flat-timing script set its own port delays, and its -0.144 ns hold on top scan inputs came from them
     - medium
     - the script reads sign-off's constraint files by mode, its libraries and its parasitics, and the stations' own constraints; the scan-input miss came from a reference register chosen among the stations' flops, and is gone
     - ``make flat-timing``
   * - CR-6
     - 10,984 um (station) and 11,060 um (top) of clock-trunk wire on Metal1 to Metal3
     - medium
     - three attempts of different kinds on station copies (runs/station-trunk-2.rst); the best, trunk sinks moved off the Metal4 stripes and the trunks routed first on Metal4 and Metal5, left 1,466 um with 24 router violations, so none is in the flow and the rows stay open
     - runs/station-trunk-2.rst; ``make rule-reports-routed``
   * - CR-7
     - ``core_clk`` reaches the top's flops at about 4.9 ns, 2.5 ns of it inside the station
     - medium
     - the station's tree inserts a buffer every 100 um, so its depth follows the spread of the flops; a buffer distance of 300 um cut the mean insertion from 2.79 to 2.18 ns on a copy at the tree step, but left six clock pins over the 150 ps slew limit on estimated wires, and is not yet in the flow
     - runs/station-clock-tree.rst; ``make clock-arrivals``

Boundary timing
---------------

Flat timing on the final layouts and the hand-off view check found four more faults, each in how the levels meet.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - BT-1
     - flat timing read the top's SPEF after the station's, and the top's part of each of the 1,444 boundary nets, which ends at the station's pin, left the whole net with no wire; hold read -0.248 ns and setup was optimistic
     - high
     - ``flow/reports/stitch_spef.py`` joins both parts of each boundary net at the pin, and flat timing fails on any station pin whose net has no wire (seen to fail without the joined SPEF); hold is then +0.042 ns at the fast corner
     - runs/flat-boundary-1.rst; ``make flat-timing``
   * - BT-2
     - in mode shift a reset port's path to a station's flops is bound by one receive period with clock latency ignored, which a station's recovery arc, counted from its clock insertion, cannot carry to the top's sign-off; flat timing missed it by 0.189 ns through the top's single-strength reset buffers
     - high
     - the top's third ECO round sets every buffer of the reset ports' trees to ``sg13g2_buf_8``
     - ``make flat-timing`` on top-eco-13 and top-eco-14
   * - BT-3
     - the timing model writer leaves the SDC's 5% derates out of every arc; a setup or hold arc is a timing check, which the user's derates do not reach, so the top's view gave ``s_axi_wvalid`` 0.44 ns less setup than the block needs, and the station's views give the top's sign-off the same optimism at the stations' inputs
     - high
     - the top's check arcs are shifted by the derates' cost, timed on the block with and without them (``flow/handoff/view_derates.tcl``); the station's views are left as written, because the top's layout was closed on them, so the boundary is judged by flat timing with both netlists, which carries every derate
     - ``make handoff-check``; ``make flat-timing``
   * - BT-4
     - every arc of a view is a scalar with no index for the slew at its input; written with an ideal edge at the ports, the top's views were up to 75 ps optimistic on setup against the block, on 243 inputs at the slow corner (``scan_in[21]``, ``link_data``, the AXI inputs)
     - medium
     - the views are written for the slew that the chip's ``sg13g2_buf_4`` gives into each input's extracted net (``flow/handoff/port_slews.tcl``); eight ports remained, ``scan_in[0]`` to ``scan_in[7]``, whose 0.24 pF port nets ran to an input buffer beside station 0 and can be given only as a lumped capacitance, so the view was up to 76 ps slow there (run handoff-views-3); the top's fourth ECO round puts an ``sg13g2_buf_8`` beside each of those ports (``flow/eco/top_eco4.tcl``), and every port then agrees within 13 ps
     - ``make handoff-check`` (run handoff-views-4 on top-eco-14, passes at every corner; on top-axi-5, with the views written from an ideal edge at ``core_clk``, it failed at the slow corner on 17 ports by up to 0.3 ps over its 20 ps; with the SDC's driver kept at the clock ports it passes on top-axi-5, run handoff-views-5, worst 17 ps, and on the final layout top-axi-6, worst 12 ps); runs/top-eco-14.rst, runs/top-axi.rst


Review of the clock trunk revision
----------------------------------

The revision after release 1.0.2 ends every trunk at standard-cell pins, gives the SRAM ports clock gates of their own, removes the Metal4 supply stripes, places trunk cells where their stacks reach Metal4 and Metal5, routes the trunks first in a flow stage and shortens the core tree. A review of what had landed at commit 2d1e20c, with no flow run for it, gave the first six cases, and the plan's own review gave RV-1. A reviewer with only the requirements and the revised specification worked the changed sections through with the kit's figures and found three more (TR-7 to TR-9). The station's trial of the route stage and the top's trial of its trunk pass found the last two.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - TR-1
     - ``A_CLK`` and ``B_CLK`` of all sixteen SRAMs hang on the ungated trunk; they are Metal2 shapes under the macro's Metal3 and Metal4 obstruction, which no via stack reaches (29 of the 98 markers of the first trunk-routing attempt)
     - high
     - each SRAM port's clock pin is behind a ``tas_clock_gate`` enabled by that port's memory enable, with ``scan_en`` as test enable (RTL change 2e34357, listed in the specification's RTL freeze table)
     - sign-off ``bench`` at both levels; sign-off ``slack`` on the SRAM read and write paths; the trunk report (runs/station-trunk-3.rst)
   * - TR-2
     - 47 trunk cells had no stack room under the Metal4 stripes, and 13 found no place within three rows once the rest was fixed
     - high
     - every trunk cell is put on the nearest free site with room and fixed before the other cells are legalized, at detailed placement for the gates and always-on registers and again once the tree is built for every trunk cell (``flow/common/trunk_room.tcl``); the tree step counts the trunk pins without room and stops on any
     - the tree step's count (0 pins of 535 trunk cells, run station-trunk-3), seen to fail on a copy with a clock gate moved under a TopMetal1 stripe beside a rail stack; CI's placed-design check, which counts the trunk cells that exist at placement
   * - TR-3
     - continuous Metal4 stripe pairs under every TopMetal1 stripe put power on a signal layer, outside the layer plan, and took the room of trunk stacks (50 of the 98 markers)
     - medium
     - each rail reaches TopMetal1 through its own stack, with a Metal4 step of 0.21 to 1.05 um to the middle of the nearest gap between reserved tracks (runs/grid-steps-1.rst); static drop on placed copies 0.16% and 0.21% at the station, 0.17% and 0.27% at the top
     - sign-off ``ir``, ``grid`` and ``drc`` at both levels; CI's placed-design check fails on a Metal4 supply shape longer than 3 um
   * - TR-4
     - trunk routing was no flow stage, so the router put 10,984 um of trunk wire on Metal1 to Metal3 at the station and 11,403 um at the top
     - high
     - the route stage finds access points in a session of its own, routes the trunks alone on Metal4 and Metal5, checks them again with the full layer range inside windows at the pins, holds them while every other net is routed, then releases them and lets the router mend what is left with every net ordinary; the ECO stages hold them in the same way. The station's trunk wire on Metal1 to Metal3 fell from 10,984 um to 30.14 um (run station-trunk-3), so the stage writes the trunk report and goes on, and the rule reports judge it; the top has not been rebuilt with the stage
     - the trunk report at both levels; sign-off ``drc``, ``lvs``, ``routing`` and ``antenna``
   * - TR-5
     - ``core_clk`` reached the station's registers 2.49 ns after its pin and the top's 5.02 ns after the block's pin, and the ``axi_clk`` balance chain held 45 ``sg13g2_buf_16`` to match
     - medium
     - a gate whose registers lie over 400 um apart is cloned by stretch of x before the tree is built (65 gates into 75 more in the station), the tree builder places a buffer every 300 um instead of every 100 um, and the stations' runs at the top have a buffer every 500 um instead of every 250 um
     - ``make clock-arrivals``: 1.816 ns in the station (run station-trunk-3), from 2.49 ns; the top is not yet rebuilt (runs/station-trunk-3.rst)
   * - TR-6
     - sign-off's mutants left 4 of 30 and 3 of 20 alive at the station and survivors at the top, and no document named them
     - medium
     - every survivor is listed with its mutation and the test that now catches it or the reason that none can (specification, Bench tests, Mutants); the test ``bypass`` now runs in the station's own list
     - sign-off ``mutants`` at both levels
   * - RV-1
     - a count of trunk pins without room run in CI at placement finds no tree buffers, no station runs and no balance buffers, and the top is not placed in CI at all
     - medium
     - the count runs in the flow right after the tree is legalized, at both levels, and stops the flow on any; CI's placed-design check counts the gates, root gates and always-on registers of the placed station
     - as TR-2
   * - TR-7
     - the kit's clock cells leave 0.30 to 0.43 um between an on-grid Via1 landing on a trunk pin and the cell's own supply Metal1, so a count that included the cell's own shapes would stop on every gate and tree buffer
     - medium
     - room is counted against the supply grid's shapes on Metal2 to Metal5 only, anywhere along the pin (specification, Clock trees and trunks)
     - the tree step's count
   * - TR-8
     - a trunk leg on Metal4 alone can exceed the antenna ratio of a clock pin (242 um to an ``sg13g2_sdfrbpq_1`` clock pin), and repair cannot touch a held trunk
     - medium
     - the antenna repair after global routing runs before the trunk pass and treats trunk nets as any other; a diode that it puts on a trunk is a trunk sink, so the trunk pass and the trunk report judge its pin too
     - sign-off ``antenna`` at both levels
   * - TR-9
     - the specification claimed that the SRAM port gates save idle power, while the SRAM draws no internal clock power with its enables low and each gate costs about 12 fJ a cycle; and two passages defined the trunk differently
     - low
     - the SRAM gates are justified by the trunk rule alone, and one definition of the trunk stands in both places
     - none needed
   * - TR-10
     - with the access points found under the trunk pass's own layer range, 18 pin vias at ``sg13g2_buf_16`` outputs overhung the pin and left a Metal1 notch, which the full route reported as 37 spacing markers through 64 iterations
     - high
     - no marker is real by the rule deck: sign-off's ``drc`` passed the final layouts with 25 (station-trunk-3) and 21 (station-trunk-4) of them at these fingers. Access points in a session of their own, points moved to the finger's centre or into the output's 1.28 by 0.33 um bar, and a second trunk pass with the full range inside windows at the pins each left 20 to 37 markers; every form that let the router move the trunks to mend them put trunk wire on Metal3 (8 um in the check pass, 51 um after a released full route, run station-trunk-4). The trunks are now routed on Metal4 and Metal5 alone and held through the whole route, so the trunks stay off the lower layers; once the router read the held trunks in sessions of their own (TR-15) it reported no such marker (run station-trunk-7)
     - the router's count, the trunk report and sign-off ``drc`` (runs/station-trunk-3.rst, runs/station-trunk-4.rst)
   * - TR-11
     - the stations' clock pins on Metal3, under the abstract's obstruction of every layer, take no via stack from the top's trunk: the top's trunk pass shorted 8 trunks to the obstruction there
     - high
     - the stations' ``core_clk`` and ``rx_clk`` pins are on Metal5, off the reserved tracks, where the top's trunks arrive
     - the top's trunk pass (runs/station-trunk-3.rst)
   * - TR-12
     - the antenna repair after the full route gave one trunk a diode and took its wire away, and the router laid it again on any layer: 568 um of ``clknet_5_15_0_core_clk_regs`` on Metal2 and Metal3 at the top
     - high
     - the repair after the full route runs with the trunks held, which the antenna checker skips, so it never touches a trunk; trunks are judged and repaired in the trunk pass instead (TR-13)
     - the route stage's trunk report, which stops the stage when it is not empty (run top-trunk-1)
   * - TR-13
     - a register clocked straight from a trunk has a small gate on a long Metal4 drop: two top trunks stood at antenna ratios of 506 and 296 against 200 on Metal4 at register clock pins after the trunk pass
     - high
     - the trunk pass checks the trunks while they are the only nets with wire, repairs them with diodes legalized under the padding rule and fixed, finds access points for the diodes and routes the trunks to them in a second trunk pass, which stops on any trunk still over the ratio; a diode beside every such register instead (159 at the top) was dropped, since it broke the tree step (EST-0104) and would break the fanout limit
     - the second trunk pass's antenna check and sign-off ``antenna`` at the top (runs top-trunk-2 and top-trunk-3)
   * - TR-14
     - the trunk check pass left ``axi_clk``, from its port to the first balance buffer, with a via stack that the router's connectivity check did not join to the port's Metal3 pin (``DRT-0206``), though the first pass had routed it clean
     - medium
     - the check pass is gone (TR-10); holding the port trunks through it had cleared the error in a trial (top-trunk-trial-3)
     - the top's trunk passes (run top-trunk-3)
   * - TR-15
     - with the trunks held as special wiring through the whole route, the router laid other nets across them and did not count it: 28 shorts and 3 Metal2 spacings at the station, for example ``g_link[1].pop_valid`` on Metal3 straight across the via stack of ``clknet_leaf_12_core_clk``; obstructions over every held trunk shape did not keep the other nets off either (33 overlapping pairs on a copy)
     - high
     - the router reads the design at its first command of a session and keeps it, and the held route had called ``pin_access`` before the hold, so the router kept the trunks as ordinary nets. Each held route is now the first router command of its own session, on access points stored by a session before it, and antenna repair and diode legalization are followed by another access session and another held route (run station-trunk-6, where 12 shorts remained). The hold copied a trunk's path shapes but not the router's min-area patches, which the path iterator skips, and the remaining shorts were other nets across a trunk's Metal3 patch at a via stack; the hold now reads the patches back from the DEF writer (1,860 on the station's trunks) and holds them too (run station-trunk-7)
     - sign-off ``routing``, ``lvs`` and ``drc`` (runs/station-trunk-5.rst, runs/station-trunk-6.rst, runs/station-trunk-7.rst)

Review of the AXI slave's reset masks
-------------------------------------

The AXI slave's ready and valid outputs are cleared straight from the reset ports, so that the master sees no transfer taken and no response once a reset has fallen, and with ``test_mode`` high the register block's response flops are left out of the register reset. A reviewer with only the requirements, the specification and the interface document worked the change through edge by edge on a first form, in which gates on the outputs masked them and also stopped the engine's handshake in functional mode (AX-1 to AX-5). A second reviewer worked the form with the engine's handshake unmasked (AX-6 to AX-10) and found six places where the two documents disagreed on the slave's resets, which were brought into line. CI's early sign-off and the top's first ECO round found the last two (AX-11 and AX-12), which gave the form that landed: flop copies of the ready and valid outputs with asynchronous clears, and response flops that keep their reset in functional mode. The bench's ``registers`` run covers the change with ``reset_held_response`` and ``test_mode_reads``, which both fail on the slave before the change.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - AX-1
     - a request loaded only at a handshake that the mask decides: ``axi_rst_n`` falling 50 ps before the handshake's AXI edge of an ``OFFSET[5]`` write can leave ``request_valid`` set over an address and data loaded in part, which the core side then writes
     - high
     - the request is loaded at every AXI edge at which a ready flop is high, whatever the mask, so ``request_valid`` is never high over a request that was not loaded
     - ``reset_held_response`` and ``resets`` seeds 1 to 4; the specification states the load (Reset structure)
   * - AX-2
     - the masked handshake put ``axi_rst_n`` on the data input of ``request_valid`` with no synchronizer; a late resolution at the core edge could split a ``CLEAR_LATE`` write among the 16 counters it clears
     - medium
     - in functional mode no flop's data input sees ``axi_rst_n`` but its synchronizer's: the ready outputs are cleared with the engine, and the engine takes its handshake on them (AX-13 to AX-16)
     - the AXI reset sweep; sign-off ``crossings`` at the top (top-axi-6: in functional mode ``axi_rst_n`` clears only the two valid copies and reaches no data input but its synchronizer's)
   * - AX-3
     - the new paths from a reset port through the masks to the five outputs had no bound, and against the outputs' 8.3 ns budget a plain 8.0 ns bound leaves -0.3 ns before any gate
     - medium
     - no path runs from a reset port to an output: the five outputs are flops, and the reset reaches their asynchronous clears within the 8.0 ns of every other reset path (AX-11)
     - sign-off ``slack``, ``constrained`` and ``sdc`` at the top
   * - AX-4
     - with ``test_mode`` high, a read whose ready output the mask hid at the fall of ``core_rst_n`` was still taken by the engine and answered, a response without a handshake at the port
     - low
     - the engine takes its handshake on the ready copies, which ``core_rst_n`` clears when ``test_mode`` is high (AX-13)
     - ``test_mode_reads``, ``test_mode_ready_drop``
   * - AX-5
     - the interface put the window in which a fall of ``core_rst_n`` can split a handshake at the setup and hold window of an AXI edge, where the master sees the ready outputs through their 8.3 ns budget
     - low
     - the interface gives the outputs' budget as the window (Test mode)
     - none at the ports: the bench's master samples the outputs with no delay
   * - AX-6
     - ``axi_rst_n`` with a master that it does not reset: a response held by ``RREADY`` low falls at the port with no handshake and never comes back, so the master waits for it
     - medium
     - none: ``axi_rst_n`` is the interface's reset and resets the master's side as well (AMBA AXI and ACE Protocol Specification, section A3.1.2), and the response was lost in the same way before the masks, at the engine's reset
     - ``reset_held_response``, which checks that the response stays low after the reset
   * - AX-7
     - a master whose own reset clears ``AWVALID``, ``AWADDR`` and ``WDATA`` by paths of different delay just before an AXI edge can give the engine's unmasked handshake a partly cleared write, which the core side then holds
     - medium
     - none: the master's outputs must meet their 8.3 ns input budget at every AXI edge, during its reset as well, like any synchronous input; the engine took its handshake from the same inputs before the masks
     - none
   * - AX-8
     - with ``test_mode`` high, ``axi_rst_n`` clears the request flops straight from the port, so a fall just before the core edge that holds a write can give the core side a request cleared in part
     - low
     - none in the design: with ``test_mode`` high the reset ports must change with the tester's setup and hold margins to every running clock, which the specification and the interface now state
     - none
   * - AX-9
     - with ``test_mode`` high, ``core_rst_n`` reaches the response flops' data and the engine's handshake, so a fall near a core or AXI edge can give a read a mix of old and reset bits or a response without a handshake
     - low
     - as AX-8, the tester's margins
     - ``test_mode_reads``, whose falls keep 79 ps or more from an edge
   * - AX-10
     - the paths from the reset ports through the masks had no published delay, and the split window left out the delay inside the block
     - low
     - the paths end at the output flops' clears (AX-3, AX-11), bound to 8.0 ns, which the interface gives in the split window; paths that act only with ``test_mode`` high and ``scan_en`` low at full speed are timed in neither mode, as before the change
     - sign-off ``slack`` and ``exceptions`` at the top
   * - AX-11
     - with gates on the outputs, a path from ``axi_rst_n`` to ``BVALID`` needs the outputs' 8.3 ns budget on top of its bound, and a bound of 16.3 ns is beyond the specification's 8.0 ns limit on a path's maximum delay (CI's early sign-off, ``sdc``: ``set_max_delay: 16.3 (at most 8)``)
     - high
     - the ports are driven by copies of the engine's ready and valid flops, the valid copies cleared asynchronously by ``axi_rst_n`` and the ready copies by ``core_rst_n`` with ``test_mode`` high, all released by the engine's reset, so every output is a flop again and each reset path ends at a flop's clear
     - sign-off ``sdc``, ``constrained`` and ``slack`` at the top; ``reset_held_response`` and ``test_mode_reads``
   * - AX-12
     - with no reset on the register block's response flops, synthesis turned the read value's zero default into a synchronous reset gate in front of ``response_data``, and the top's first ECO round ended 0.401 ns short of setup at ``u_regs/response_data[17]`` (run top-axi-3)
     - high
     - the response flops keep the register reset in functional mode and leave it only with ``test_mode`` high, which the test-mode reads need
     - sign-off ``slack`` at the top; ``test_mode_reads``

Review of the handshake on the ready copies
-------------------------------------------

With ``test_mode`` high, a ``core_rst_n`` pulse that ended before the next AXI edge left the engine's ready flop high while its port copy, cleared by the pulse, showed the ready output low, so the engine took a handshake that the port did not show, answered it, and then took and answered the waiting request a second time. The engine now takes its handshake on the ready copies. Two forms before it were worked through edge by edge from the requirements, the interface document and the changed RTL, and were also run in zero-delay sweeps of the slave alone (``tests/axi_sweep``). The form that landed clears the ready copies with the engine in functional mode, so that ``axi_rst_n`` reaches no data input but its synchronizer's, and keeps ``core_open`` in the handshake, so that the test-mode path from ``core_rst_n`` to ``request_valid`` stays timed.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - AX-13
     - ``test_mode`` high, a read of ``ID`` raised so that ``ARREADY`` rises at an AXI edge, ``core_rst_n`` low from 2.2 ns to 10.5 ns after it: ``RVALID`` rose at the second edge with no handshake at the port, and the read was then taken and answered again
     - high
     - the engine takes its handshake on the ready copies, and a copy cleared by a pulse that has ended stays low until an edge loads it
     - ``test_mode_ready_drop``; the core reset sweep (0 of 10,686 cases fail, 1,108 on the RTL before)
   * - AX-14
     - functional mode, ``axi_rst_n`` falling while a ready output is high: the cleared copy hid the handshake at the next edge, and the engine still applied it (the weakness that AX-2 left)
     - medium
     - the ready copies are cleared with the engine in functional mode, so the port and the engine show the same ready output at every edge, and ``AWREADY``, ``WREADY`` and ``ARREADY`` now fall at the second or third AXI edge after the fall, as the interface states
     - the AXI reset sweep (0 of 2,944 cases fail, 368 on the RTL before)
   * - AX-15
     - a first form made the engine's ready flops the port flops, cleared straight from ``axi_rst_n``: a fall just before an AXI edge then reached the request gate's enable, ``request_write`` and the select of ``request_address`` at once, which can apply the previous request again, mix write and read address bits, or cut the gated clock short
     - high
     - form rejected: the engine's ready flops, which load the request, keep the engine's reset
     - none by simulation, since a zero-delay run cannot place an edge inside the flops' windows; the RTL's structure
   * - AX-16
     - a second form took the handshake on ready copies that ``axi_rst_n`` still cleared at once: a fall at an AXI edge reached the data input of ``request_valid``, which the core side reads with 0.258 ns of slack (``u_regs/g_counter[17].u_gate``, sign-off on top-axi-5), so a late resolution could clear part of the 16 ``LATE`` counters of a ``CLEAR_LATE`` write
     - medium
     - form rejected: in functional mode the ready copies are cleared with the engine, as AX-14
     - sign-off ``crossings`` at the top (top-axi-6)
   * - AX-17
     - with ``test_mode`` high, ``core_rst_n`` reaches ``request_valid``'s data input through a ready copy's clear, and OpenSTA times no arc from a clear pin, so that path has no bound
     - low
     - ``core_open`` stays in the handshake, which keeps a timed path from ``core_rst_n`` to ``request_valid`` within the 8.0 ns bound of every reset path; the tester's margins (AX-9) keep the fall away from the edge
     - sign-off ``slack`` and ``constrained`` at the top (top-axi-6); sign-off does not time the path through the clear itself
   * - AX-18
     - with ``test_mode`` high, an ``axi_rst_n`` rise inside the flops' recovery window, or ``test_mode`` changing while the engine's reset lags it, can release a ready copy high while the engine's ready flop stays low, and ``request_valid`` then rises over a request that was not loaded
     - low
     - none in the design: the tester's margins (AX-8) and a static ``test_mode``, which the interface requires
     - none
   * - AX-19
     - the interface said that after a short test-mode reset the ready outputs can rise as soon as ``core_rst_n`` rises; they rise only at AXI edges, at the first, second or third after the rise
     - low
     - the interface gives those edges (Test mode)
     - ``test_mode_ready_drop``, which checks the take by the fourth AXI edge after the rise, not its edge
