Station route with budgets after the tree
=========================================

Run station-route-2 took the placed station of this revision through the clock tree, global and detailed routing. Two things changed from run station-route-1. The constraints are read again once the tree is built, so that the port budgets count from the clock's mean arrival at the registers instead of its ideal edge, and timing repair after the tree runs in a hook after that (``SKIP_CTS_REPAIR_TIMING`` with ``POST_CTS_TCL``). Antenna repair after global routing also moved to a hook, which legalizes the diodes again with the padding rule.

After the tree the repair found no setup violation at the slow corner, and 395 hold endpoints, all but a few on the SRAMs' write inputs::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 395 endpoints with hold violations.
        final |       0 |     473 |            0 |    +0.7% |   0.030 |   0.000 | g_link[2].u_ring/word_second[2]$_DFF_P_/SCD
    [INFO RSZ-0032] Inserted 473 hold buffers.

The scan output that missed by 0.673 ns in run station-route-1 now meets, because its budget no longer loses the tree's latency. Global routing found no overflow (Metal2 35.5%, Metal3 62.3%, Metal4 7.5%, Metal5 43.6%), the repair after it inserted 37 more hold buffers and found no setup violation, and antenna repair inserted 46 jumpers and 18 diodes.

The first attempt stopped after antenna repair on the padding check, since ``repair_antennas`` placed five diodes against padded scan flops::

    [WARNING DPL-0011] Padding check failed (5).
    [ERROR DPL-0033] detailed placement checks failed.

With the new hook the diodes are legalized again and their nets routed again before the check.

Detailed route
--------------

The detailed router ended with no violation after 28 minutes on eight threads (shared with other runs), with 1,878,521 um of wire and 207,707 vias. The router's own antenna repair then inserted 16 diodes. On the routed database the rule reports gave:

.. list-table::
   :header-rows: 1

   * - report
     - run station-route-1
     - run station-route-2
   * - reserved Metal5 tracks
     - clean
     - clean
   * - clock trunks on Metal1 to Metal3 beyond a pin's via stack
     - 1,142 shapes, 9,569 um
     - 1,238 shapes, 9,798 um
   * - listed cells without padding
     - 10 of 6,244
     - 6 of 6,244

All six padding misses are scan flops with one of the router's 16 diodes against them. A hook after detailed routing now moves such diodes by legalizing them alone, with every other cell held, and routes their nets again (run station-route-3).

Trunk wire on the lower layers
------------------------------

Global routing keeps the trunk nets on Metal4 and Metal5, but at each pin its guides cover a whole routing cell (7.2 um square) on Metal1 to Metal3, and the detailed router uses all of it. A typical shape is a Metal3 jog of 4.5 um from a clock buffer's input to a free Metal4 track. Cutting those guides down to the pin was tried on a copy of the database: the router rejected the smaller guides::

    [ERROR DRT-0218] Guide is not connected to design for net clknet_4_14_0_core_clk_regs
    [ERROR DRT-0229] genGuides_split split_indices is empty on Metal2.

The router aligns guides to its routing cells, so the pin's cell is the smallest region it accepts. The trunk report stays a miss, listed in the pending table.
