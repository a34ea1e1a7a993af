Top clock tree
==============

Run top-cts-1 built the top's trees on the placed top of this revision, with the station's placed views. The four core root gates are fixed beside the ``core_clk`` port and each drives one station's ``core_clk`` pin, up to 1.5 mm away. The tree builder skips a net with one sink, so those four nets were left unbuffered, and its latency balancing then delayed every other branch to match them::

    [WARNING CTS-0041] Net "station_core_clk\[0\]" has 1 sinks. Skipping...
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 406 delay buffers

The core clock reached the top's registers 2.6 to 8.3 ns after the port, and timing repair after the tree could not converge (the scan enable, whose bound includes the reference latency, at -6.9 ns). A second run with ``-delay_buffer_derate 0`` gave the same 406 delay buffers, since that option does not govern this balancing.

In run top-cts-2 a hook before the tree buffers each station trunk with ``sg13g2_buf_16`` every 250 um along the east column (11 buffers for the four). The balancing then inserted 189 delay buffers, and the registers' latency fell to 1.0 to 4.5 ns:

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-1
     - top-cts-2
   * - core_clk delay buffers
     - 406
     - 189
   * - core_clk latency at registers
     - 2.64 to 8.28 ns
     - 1.03 to 4.45 ns
   * - worst setup after the tree, before repair
     - -6.94 ns (scan enable bound)
     - -3.10 ns (scan enable bound)

The scan enable and test mode bound in the flow then used the input delay at the mean clock arrival, which carries the tree's latency into the bound. It now uses a plain input delay on ``core_clk``. Two paths remained short before repair in run top-cts-2: the receive gate's enable from ``link_valid`` (-0.66 ns, because the gate is clocked 2.2 ns before the mean arrival that the link budget counts from) and ``scan_in[3]`` into station 0 (-0.83 ns). Repair was not run to the end in either run, because the runs used the station's placed views.
