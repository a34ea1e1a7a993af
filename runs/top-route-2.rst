Top route with the register block change, and the top ECO
==========================================================

Run top-route-2 rebuilt the top from synthesis with two changes from run top-route-1. The rows now stop 4.8 um from every station (``MACRO_ROWS_HALO_X`` and ``_Y``), because the rule deck had found about 4,200 well, buried-layer and Metal1 markers where the rows ran up to the stations' east edges and station 0's north edge. The register block no longer puts its range check and its counter read mux on the enables of the write clock gates (commit ca60e09), which sign-off had found 1.194 ns short of setup. The station views came from run station-eco-3.

On a placed trial with ideal clocks the worst gate enable went from 0.12 to 2.41 ns of slack. After the tree, repair left +0.039 ns and added 785 hold buffers. Global routing found no overflow (Metal2 41.9%, Metal3 29.8%, Metal4 32.9%, Metal5 3.2%) and left one setup miss in the flow's own view, -0.388 ns on ``scan_out[35]``. The detailed router ended with no violation after 31 minutes on eight threads, with 1,342,587 um of wire and 147,779 vias. The routed top has 19,716 cells other than fill (344,872 um2).

Top ECO
-------

The top's final layout is the ECO variant (``make top-eco``, ``flow/eco/top_eco.tcl`` around the station's ``flow/eco/eco.tcl``). On the wires extracted from top-route-2, setup was -0.659 ns on a counter's carry chain in ``u_regs`` (``g_counter[8]``, an incrementer of 32 bits that the area script maps to a ripple of single-strength NAND and NOR gates) and hold was +0.004 ns.

.. list-table::
   :header-rows: 1

   * - round
     - change
     - sign-off setup
     - other findings
   * - top-eco-1
     - the station's script as it stands
     - -0.464 ns on ``u_regs/response_data[17]``
     - repair_design split three nets for fanout with single-strength buffers judged by wire-load models, one driving 196 fF at 1.06 ns
   * - top-eco-2
     - those buffers set to ``sg13g2_buf_8``
     - -0.371 ns on the counter's carry chain (29 endpoints, -7.499 ns in all)
     - checked for slack and electrical only
   * - top-eco-3
     - as top-eco-2, with setup repair repeated four times on the extracted wires read again
     - -0.371 ns, unchanged
     - a whole sign-off run, stopped after 20 checks: two of the split nets had no wire (routing and parasitics failed), and the split had moved an antenna diode off the net that needed it (ratio 218 against 200)
   * - top-eco-4
     - repair_design only reports at the top, and every net without a wire is marked for the incremental route
     - none
     - setup repair stopped on a signal 11 (45 endpoints to repair)
   * - top-eco-5
     - as top-eco-4, with setup repair resizing only, 0.5 ns above the target
     - none
     - the same signal 11 (290 endpoints to repair)
   * - top-eco-6
     - as top-eco-5, with the nets over the fanout limit only by their antenna diodes held from both repairs
     - none
     - the same signal 11
   * - top-eco-7
     - top-eco-2's script, with every net without a wire marked for the incremental route
     - not run
     - the same two nets were still without a wire, so the round was not used

The nets that repair_design counted over the fanout limit carry eight loads and antenna diodes, which sign-off does not count as fanout. Setup repair read +0.068 ns after resizing 13 gates, and reading the extracted wires again between rounds did not move that figure, while sign-off finds the counter's chain 0.371 ns short on the routed result. The ECO's own slack is therefore not trusted, and the cause of the 0.44 ns between the two is not settled. Why setup repair stops on a signal 11 whenever repair_design has changed nothing before it is not known either.

No ECO round gave a layout that routes every net, so the top's final layout is the routed database of top-route-2, and ``make top-eco`` stays outside the final flow.

Sign-off
--------

The whole run of ``signoff run signoff/drumlin_tas.toml`` on top-route-2 ended in SIGNOFF OPEN: 29 checks pass and slack is open (runs/excerpts/signoff_drumlin_tas.txt). A first whole run showed a clean DRC but failed the check only because the pending list still held the DRC row of top-route-1; the row was removed and the run repeated.

.. list-table::
   :header-rows: 1

   * - check
     - top-route-1
     - top-route-2
   * - setup, slow corner
     - -1.194 ns on 18 gate enables
     - -0.695 ns on 38 endpoints (32 on ``u_regs/g_counter[8]``, 5 offset register inputs, 1 read data bit)
   * - hold, fast corner
     - -0.086 ns on 41 endpoints
     - -0.007 ns on 1 endpoint
   * - DRC
     - about 4,200 markers at the stations' edges
     - clean
   * - LVS, antennas, routing, parasitics, electrical, IR
     - pass (LVS in the first run)
     - pass; IR 0.69% on VDD and 0.60% on VSS
   * - levels
     - error while the station was rerun
     - pass, against the station's SIGNOFF PASS

Own checks on top-route-2 with station-eco-3: scan shift through all 36 chains passes; idle power 9.86% of full load; 99.2% of flops behind clock gates; start utilization 40.6%; reserved tracks clean; padding 0 of 3,862; trunk wire on Metal1 to Metal3 11,060 um (a miss); flat timing fails with setup -0.479 ns and hold -0.144 ns, the hold on top scan inputs under the flat script's own port delays.
