r07: the top after the second review, and flat timing
=====================================================

The top with the fixes of the second review (RTL of commit 2d67406: triggers for BXs before a restart expired at the queue, the AXI-read registers cleared at core clock edges, the link crossing's counts in Gray code only) was taken to GDS with the views of the r06 slice (``make final-top``, 8 threads, three minutes), then judged by the whole sign-off run (``signoff run signoff/imola_evb.toml --record``, 20 minutes) on the bench of commit cab360e, after the slice's own run had passed.

The first run started beside the slice's and failed six checks:

.. code-block:: text

   ERROR power        0 of 1 items passed
           error run: macro.report: there is no file build/signoff/evb_slice/report.json
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
   SIGNOFF FAIL imola_evb (not signed off): 24 passed; failed: mutants, power, ir, drc, lvs, levels

Power, IR drop, DRC, LVS and the levels check read the slice's sign-off report, which the slice's run had just emptied, so the runs are now made one after the other.
Of the five survivors, two showed gaps in the bench:

* bit 3 of the first-word latency inverted on its way to ``LATENCY_MAX`` (46 reads 38). The bench held the register only under the latency seen at the link. The latency run now holds it to the specification's 45 or 46 cycles.
* bit 9 of one context's age in the saturation test, in slice 0. The lap-wrap stall held a range in slice 1 only, so no context of slice 0 waited through a lap. It now holds a range in every slice, and every context waits through the lap.

Each change was seen to kill its mutant in a copy of the RTL before the run (commit cab360e).

.. code-block:: text

   PASS  rtl          7 of 7 items passed
           note: not a full proof: 16 of 17397 compare points rest on 20000 random cycles (u_framer.crc[0], ...)
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS imola_evb: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - die
     - 4,214.40 x 1,428.84 um
     - 4,214.40 x 1,394.82 um (3.02:1)
   * - top's own cell area
     - 536,328 um2
     - 530,456 um2
   * - setup slack, slow corner
     - +1.302 ns
     - +1.057 ns (core reset synchronizer to the slice's reset pin)
   * - hold slack, fast corner
     - +0.025 ns
     - +0.101 ns
   * - global-route overflow, then DRC, LVS, antennas, routing violations
     - 2 tracks, then 0, clean, 0, 0
     - 3 tracks, then 0, clean, 0, 0
   * - power, IR drop
     - 68.5 mW, 0.055%
     - 66.3 mW, 0.061% (0.74 mV)
   * - coverage, lines and branches
     - not recorded
     - 100% (983 of 983), 99.7% (396 of 397)
   * - mutants, all and control
     - passed
     - 27 of 30, 20 of 20
   * - logic cells, all levels
     - 79,834
     - 82,525 (top 15,037, slices 4 x 16,872)
   * - event rate, first-word latency
     - 1,199 kHz, 44 cycles
     - 1,199.2 kHz, 46 cycles

The three survivors left are the core-reset term of the power-on reset of the link crossing, which only matters for the initial state at power-on and which a two-state simulation cannot see, one pairwise age compare of slice 2's index select (examined further in r08), and the busy term of the oldest context's select, which no state without a busy oldest context and a final word can reach.
The branch left uncovered is the slice's truncation at allocation, as in r06.
The DRC ran without the kit's extra rules, as at a release, and the top's timing reads the slices through their Liberty views.

The project's own checks ran on the same layouts (``make own-checks``).
.. code-block:: text

   flat_timing: slow setup: worst slack 1.063 ns, total negative 0.000 ns
   flat_timing: slow hold: worst slack 0.137 ns, total negative 0.000 ns
   flat_timing: fast setup: worst slack 2.942 ns, total negative 0.000 ns
   flat_timing: fast hold: worst slack 0.010 ns, total negative 0.000 ns
   flat_timing:   fast hold from input ports 0.010 (u_bx_counter.reset_port$_DFF_PP0_/D)

Flat timing, with the sign-off parasitics of both levels, now meets fast-corner hold, which r05 missed by 18 ps, so its row in ``signoff/pending`` was removed.
The margin is thin, 10 ps from the ``trig_bx_reset`` port, and flat timing still reports 732 drivers whose nets cross a slice boundary as partly annotated.
Off-list cells (0), the slice's utilization (55.7%), the channels (15.36 um), the scan shift through all 12 chains and the four-state outputs after reset pass too, and each check's refusal case is still refused.
