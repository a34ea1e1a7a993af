Ring depth from the first synthesis
===================================

The station was synthesized with the project's flow (``make station-synth``, ORFS with hierarchical synthesis, slow library) on the RTL of commit 64ce4ec, once with ``RING_DEPTH`` 256 and once with 160 in a scratch copy of the package. The top was synthesized with the stations as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - ``RING_DEPTH`` 256
     - ``RING_DEPTH`` 160
   * - ``tas_station`` cells
     - 25,213
     - 20,272
   * - ``tas_station`` area with SRAMs
     - 1,040,083 um2
     - 968,283 um2
   * - sequential area
     - 260,718 um2
     - 222,703 um2
   * - block total (four stations and about 13,000 at the top)
     - about 114,000
     - about 94,000

From ``synth_stat.txt``::

    25213 1.04E+06 tas_station          (RING_DEPTH 256)
    20272 9.68E+05 tas_station          (RING_DEPTH 160)

The occupancy flops and their multiplexers scale with the depth (about 31 cells a slot in a station), and the FIFOs, crossing computations and sorter do not. Both totals exceed the plan's 85,000, so the smallest allowed depth, 160, is the nearest, and the package now sets it. The top's count is from a synthesis with the stations as black boxes and without scan. What was not done: no placed count exists yet, and placement adds buffers, so the placed total will be higher.
