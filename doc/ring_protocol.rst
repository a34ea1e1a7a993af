Ring protocol
=============

Each link's ring holds ``RING_DEPTH`` slots of two records. A record reaches the ring stage with the distance ``d`` and the slot that the crossing computation formed from the partition's registered ``timer_release`` and ``timer_position``. The ring stage decides, increments the occupancy and writes port A on one edge. The release reader snapshots and clears one slot per crossing and reads its words on port B. A flush clears every slot on one edge and hands the discarded records to the late count. The rules below were model-checked with Murphi (rumur) before the ring's RTL was written. The two models are run by ``model/murphi/run_models.sh``, which ``make model`` calls.

Rules
-----

Edges are counted in the partition's view of the timer, whose phase 0 is the timer's phase 1.

- ``R`` in force at an edge is the registered ``timer_release`` during the cycle that the edge ends. It changes at the start of partition phase 0, and the release edge ends that cycle, so a record landing on the release edge of crossing ``c`` sees ``d = 0`` for ``c`` and is late.
- The ring stage subtracts one from ``d`` when a partition phase-0 cycle has started since ``d`` was formed, the landing cycle included. The slot is left as formed, because ``P_R`` advances with ``R``.
- A record is late when a phase-0 cycle with ``timer_flush`` has started since its ``d`` was formed. This covers a record landing on the flush edge and a record formed before the flush edge that lands after it.
- After the correction a record is stored when ``1 <= d <= RING_DEPTH - 1`` and its slot holds fewer than two records, dropped as a third record when the slot holds two, and late otherwise.
- Records land at most two cycles after ``d`` is formed, and normal release edges are three cycles apart. A record therefore sees at most one normal advance of ``R``, and a second change before it lands is always a flush.
- An increment never meets the clear of the slot being released, and port A never addresses a word that port B samples, because a stored record has ``d >= 1`` against the ``R`` of its landing edge.
- The stored-record count rises by one on a store, falls by the snapshot on a release edge and is zero after a flush edge. A flush adds the count held before the edge to the pending-late count.
- Every late record goes through the pending-late count. On each edge the sum of the count, the flush discards and a landing late record is formed, ``event_late`` is asserted when the sum is not zero, and the count becomes the sum less one. ``wake_busy`` is held while the count is not zero.

Decisions
---------

The contract leaves the following open. Each is stated as the rule that the RTL must follow.

.. list-table::
   :header-rows: 1

   * - question
     - rule
   * - distance range at the ring stage
     - The crossing computation delivers ``d`` and the slot for ``0 <= d <= RING_DEPTH``, because ``d = RING_DEPTH`` becomes ``RING_DEPTH - 1`` after the correction and is stored. Larger distances are late at once.
   * - ``R`` and ``P_R`` seen by the crossing computation
     - Both come from the same cycle's registered timer ports, so a distance and its slot always belong to one release crossing.
   * - ``P_R`` at a flush
     - ``P_R`` may take any value on a flush edge, because the ring is empty after it. It must then advance by one at every release edge and change in the same cycle as ``R``. The model advances it by one on the flush edge as well.
   * - release at a flush edge
     - A phase-0 cycle with ``timer_flush`` has no snapshot and no port B access. Its slot is discarded with the rest and counted late.
   * - ``orbit_start`` in timer phase 0
     - The timer takes an orbit start only at a crossing boundary, so in the design the flush edge always falls where a release edge would. The pipeline model still lets ``orbit_start`` reset the phase in any cycle, which covers the design's behaviour (an orbit start in phase 2) and harder cases besides. In those, the partition still sees a normal release edge, and the flush edge follows one cycle later. Port B samples word 1 of that release on the flush edge. The flush clears occupancy only, so the read returns the stored record, and the released records are not in the count that the flush discards.
   * - late events at a flush
     - A record landing on a flush edge and the records discarded there are all added to the pending-late count, so ``event_late`` never has to carry two events in one cycle.
   * - pending-late width
     - The count never exceeds ``2 * RING_DEPTH + 1`` (513), because at most one record per cycle is popped and the drain removes one per cycle. It needs 10 bits, and the discards of a flush are all counted within 513 cycles, inside the 600 cycles that the interface allows. This bound is derived, not model-checked.

Models
------

.. list-table::
   :header-rows: 1

   * - model
     - sizes
     - checks
     - leaves out
   * - ``ring_messages.m``
     - one link, ``RING_DEPTH`` 3, orbit of 5 crossings, ``LATENCY`` 1 or 2, three records, two writes in flight
     - ownership (every stored record sits in the slot and word of its own crossing against the current ``R`` and ``P_R``), data and order (a release read returns the record stored in that word for the released crossing, first arrival in word 0), conservation (each record is stored, third or late exactly once, and each stored record is released or flushed), and deadlock. A write, snapshot or read that finds a record in a state that does not expect it is an error.
     - cycle timing (writes, release edges and reads interleave freely, except that a normal release edge waits for every write that has already seen one advance, and reads finish before the next timer edge), port conflicts, counters, offsets, disabled links, resets and the sort. A second link was cut, because with two links the run had not finished after 300 s (64 million states). The links share only the timer and the flush, which act on every ring on one edge.
   * - ``ring_pipeline.m``
     - one link, ``RING_DEPTH`` 3, orbit of 4 crossings, ``LATENCY`` 1 or 2, four records, ``d`` formed one or two cycles before the landing edge (both runs in one model)
     - port A and port B never on one word, port B never used twice in one cycle, no clear and increment of one slot in one cycle, captured words against the snapshot, stored-record count against the occupancy, pending-late count against the records owed, ``wake_busy`` while a count is pending, ownership as above, and deadlock. ``orbit_start`` and ``LATENCY`` writes may come in any cycle, and a record may be offered in every cycle.
     - the FIFO (a record enters the crossing computation in any cycle), offsets, the sort and output, counter saturation and clears, resets, the clock gates, and arithmetic at full width. With an orbit of 5 crossings the model ran 8.8 million states in 211 s, so the orbit was cut to 4 to keep a margin below 300 s. Only ``d = RING_DEPTH`` then lies beyond the ring.

Both models also state cover points, and a cover that is not reached fails the run. Between them they reach a store to another slot on a release edge, a distance beyond the ring corrected into it, a record formed before a flush landing after it, a flush that discards two records while one lands, a late record while the drain runs, release and flush edges one cycle apart with two words to read, and a third record.

Results
-------

The last run of ``run_models.sh`` used 4 threads, with the C compiled at ``-O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - ``ring_messages``
     - no error, every cover reached
     - 11,102,580
     - 35,694,570
     - 40 s
   * - ``ring_pipeline``
     - no error, every cover reached
     - 5,258,124
     - 70,777,224
     - 127 s

Counterexample scenarios
------------------------

Each scenario is a counterexample trace that the testbench must repeat at full size. The first comes from the first version of the message model, the others from runs with the named rule altered. Values are at the models' sizes. Cycles are partition cycles from the end of the core reset, with the registered ``R`` and ``P_R`` in force during the cycle.

Release edge passing a write in flight. The first message model let two release edges pass a write formed before both. The rule that two changes of ``R`` before a landing always include a flush came from this trace. The testbench covers it with the last scenario below and with records offered in every cycle across every release edge.

.. list-table::
   :header-rows: 1

   * - step
     - event
   * - 1
     - record for crossing 3 formed with ``R`` 4 (``LATENCY`` 1, orbit 5), ``d`` 4
   * - 2
     - release edge, ``R`` 0
   * - 3
     - release edge, ``R`` 1, with the record still in flight

Record landing on its own release edge (no distance correction). ``LATENCY`` 2, ``d`` formed one cycle before landing. At full size this is a record of crossing ``c`` whose distance is formed as 1 in the cycle before the release edge of ``c``. It must be counted in ``LATE`` only, and be absent from the result of ``c``.

.. list-table::
   :header-rows: 1

   * - cycle
     - phase
     - ``R``
     - ``P_R``
     - event
   * - 0
     - 2
     - 1
     - 2
     - record for crossing 2 formed, ``d`` 1, slot 0
   * - 1
     - 0
     - 2
     - 0
     - release edge of crossing 2 clears slot 0, the record lands with ``d`` corrected to 0 and is late. Without the correction it is stored in slot 0 on the edge that clears it.

Distance beyond the ring, then a flush edge with a landing record (pending-late count). ``LATENCY`` 2, ``orbit_start`` sampled at the end of cycle 0 in timer phase 0, ``d`` formed one cycle before landing. ``LATE`` must rise by two. With a direct ``event_late`` for the landing record beside the drain, it rose by one.

.. list-table::
   :header-rows: 1

   * - cycle
     - phase
     - ``R``
     - ``P_R``
     - event
   * - 0
     - 2
     - 1
     - 2
     - record A for crossing 0 formed, ``d`` 3 (``RING_DEPTH``), slot 2
   * - 1
     - 0
     - 2
     - 0
     - release edge of crossing 2, A lands with ``d`` corrected to 2 and is stored in slot 2, record B for crossing 0 formed, ``d`` 2, slot 2
   * - 2
     - 0, flush
     - 2
     - 1
     - flush edge, B lands and is late, A is discarded and late
   * - 3
     - 1
     - 2
     - 1
     - ``event_late`` high, one count still pending

Record formed before a flush edge, landing after it. ``LATENCY`` 2, ``orbit_start`` sampled at the end of cycle 0 in timer phase 0, ``d`` formed two cycles before landing. Record B must be late. When it was corrected by one as for a normal release edge, it was stored in slot 2, although crossing 0 maps to slot 0 after the flush, and it would have been released a ring turn later under another crossing.

.. list-table::
   :header-rows: 1

   * - cycle
     - phase
     - ``R``
     - ``P_R``
     - event
   * - 0
     - 2
     - 1
     - 2
     - record A for crossing 0 formed, ``d`` 3
   * - 1
     - 0
     - 2
     - 0
     - release edge of crossing 2, record B for crossing 0 formed, ``d`` 2, slot 2
   * - 2
     - 0, flush
     - 2
     - 1
     - flush edge, A lands and is late
   * - 3
     - 1
     - 2
     - 1
     - B lands and is late
