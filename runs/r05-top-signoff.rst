r05: the top routed and signed off, and flat timing
===================================================

The top (RTL of commit 3ed89b8, flow of commit e76f31c, configuration of commit 589319c) was taken to GDS with the routed slice's views (``make final-top``), then judged by the whole sign-off run (``signoff run signoff/imola_evb.toml --record``, 23 minutes), after the slice's own run of r04 had passed.

.. code-block:: text

   PASS  slack        45 of 45 items passed
           note: timed by the project's Liberty views as given, not flat: evb_slice
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 16 of 17238 compare points rest on 20000 random cycles (u_framer.crc[0], ...)
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS imola_evb: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 4,214.40 x 1,428.84 um (2.95 to 1)
   * - top's own cell area
     - 536,328 um2, 44.3% of the strip's free core
   * - logic cells of all levels
     - 79,834 (four slices of 16,175 and the top's 15,134), 14 SRAMs
   * - setup slack, slow / typical / fast
     - +1.302 / +2.367 / +2.882 ns
   * - hold slack, slow / fast
     - +0.258 / +0.025 ns
   * - clock latency, skew, port skew, slew
     - 2.68 ns, 0.18 ns, 0.05 ns, 43 ps
   * - global-route overflow
     - 2 tracks on 2 edges of reduced capacity; the router then left 0 violations
   * - DRC, LVS, antennas
     - 0, clean, 0
   * - power, IR drop
     - 68.5 mW (each slice with its own 12.7 mW), 0.055% (0.7 mV)
   * - goals
     - 1,199 kHz of complete events (at least 1,000), first-word latency 44 cycles (at most 64)

The equivalence of the CRC registers rests on random cycles, not on a proof: the parallel CRC was restructured by synthesis.

Own checks on the same layouts
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cells off the list, routed DEFs with fill, ties and tree
     - 0 at both levels
   * - utilization of the slice
     - 56.6%
   * - channels between slices
     - 15.36 um (at most 30)
   * - scan shift, slice
     - both chains (2,237 and 2,236 flops) shift a random pattern intact
   * - scan shift, top with the slice netlists inside
     - all twelve chains shift intact
   * - control outputs in four states after the resets
     - none unknown (91 AXI writes, 98 reads, 15 events)
   * - flat timing, slow corner
     - setup +1.174 ns, hold +0.128 ns
   * - flat timing, fast corner
     - setup +2.910 ns, hold -0.018 ns (fails)

Flat timing links the routed netlists of both levels with the sign-off parasitics, the slices' with ``-path``.
Its one miss is fast-corner hold from an input port into ``u_trigger_queue.entry_data[12][33]`` (scan data pin): in the flat design the port budgets count from the mean clock arrival over the slices' registers too, which is later than over the top's own, so an input with a 0.0 ns minimum delay gains 18 ps too little.
Sign-off at the top, which times the slices by their views, counts from the top's registers and passes.
The fix is a hold margin on the top's input ports in the flow, or a port budget counted from the top's own registers; it is listed in ``signoff/pending``.
OpenSTA also reports 732 drivers whose nets cross a slice boundary as partly annotated, so their wire inside the slice is estimated.
