Station placement
=================

Six placement runs of ``tas_station`` at ``RING_DEPTH`` 160 were needed before the placed database was usable. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV, 0.25 ns of setup uncertainty and ideal clocks, read with ``flow/reports/placed_timing.tcl``.

Runs 1 and 2 failed on the write-path fence. The fence's members were matched by instance name, but synthesized names escape the generate brackets (``g_link\[0\].u_fifo/...``), so the fence held no instance and global placement diverged::

    [WARNING GPL-0306] GPL component has no placed instances.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

With the names matched, the detailed placer crashed in ``checkPadding`` inside ``placeGroups2``, on the fenced group once padding was set. The fence was then dropped before legalization.

Run 3 placed, with a worst setup slack of -4.07 ns on ``core_clk`` before any setup repair (the crossing computation's modulo addition). A separate session with ``repair_design`` and ``repair_timing`` on that database reached -0.01 ns, so setup repair was added to the flow before detailed placement.

Runs 4 and 5 showed why the slack after legalization was still poor (-7.74 ns and -8.09 ns, where the database before legalization read -3.88 ns). In run 4 the routability loop diverged and kept an overflow of 0.19::

    [WARNING GPL-0999] Revert to iter:  871 overflow: 0.193 HPWL: 1922690777

and in both runs legalization moved cells 24 to 34 um on average and up to 560 um. A comparison of the two databases cell by cell showed that the moved cells were the fenced FIFO and crossing cells, which global placement had spread over the fence's bounding box, on top of SRAM 0 (for example ``g_link[0].u_fifo/_1322_`` at 589, 488 um). The routability loop was turned off in run 5, and the fence was removed in run 6. The write path now follows its link pins on the west edge and its rings, and 68.5% of its cell area lies in the area planned for it (``flow/reports/write_path_share.py``).

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack, core_clk
     - legalization, mean and largest move
     - HPWL after legalization
   * - station-place-4
     - -7.739 ns
     - 23.8 um, 505 um
     - 3.43 m
   * - station-place-5
     - -8.09 ns
     - 33.9 um, 562 um
     - 3.96 m
   * - station-place-6
     - +0.403 ns (rx_clk +1.352 ns)
     - 3.2 um, 14.9 um
     - 1.52 m

In run 6 the worst core path is the SRAM's clock-to-``DOUT`` into its capture flop (``g_link[0].u_ring/u_ram/u_sram`` to ``g_link[0].u_ring/word_first[9]``, +0.403 ns), as the budget expects. Utilization is 52.9% of 0.892 mm2 of free area, 26,446 cells in all with scan. What was not done: clocks are ideal, no global route was run, so congestion is not judged yet, and the fast corner was not read.
