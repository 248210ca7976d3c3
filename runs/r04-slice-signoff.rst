r04: the slice routed and signed off
====================================

The slice with nine contexts (RTL of commit 3ed89b8, flow of commit e76f31c) was taken from synthesis to GDS and its views (``make final-slice views-slice``, 4 threads, about one minute for the layout stages), then judged by the whole sign-off run (``signoff run signoff/evb_slice.toml --record``, 21 minutes).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS evb_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 1,039.68 x 1,073.52 um (core 2,146 sites by 282 rows)
   * - cell area
     - 486,156 um2, 56.6% of the core less the SRAMs (sign-off's own figure, with SRAMs: 66.1%)
   * - setup slack, slow / typical / fast
     - +1.392 / +2.413 / +2.984 ns
   * - hold slack, slow / fast
     - +0.149 / +0.032 ns
   * - clock latency, skew, slew
     - 1.48 ns, 0.19 ns, 51 ps
   * - global-route overflow
     - 1 track on 1 edge of reduced capacity; the router then left 0 violations
   * - DRC, LVS, antennas
     - 0, clean, 0
   * - power, IR drop
     - 12.7 mW on the workload run, 0.134% (1.6 mV)

The outline was first drawn for the eight-context slice with range queues (291 rows, r03).
Replacing the range queues by spans cut the slice to 15,076 cells, and nine contexts brought it to 16,934.
A trial with the routed cells of the nine-context slice set the core at 282 rows, which lands the utilization at 56.6% against the specification's 56%.

Earlier sign-off runs of the slice on the eight-context netlist failed only the rtl check (853 registers differ), because the layout was older than the RTL, and the bench, which could not build the top's event SRAMs until the slice's configuration named them.

The IR drop is computed with ideal supplies at the slice's TopMetal1 pins; the drop of the top adds to it.
The DRC ran without the kit's extra rules, which the configuration leaves out over 10,000 cells, as at a release.
