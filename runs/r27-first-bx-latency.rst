r27: release 2.2's top, the first BX after a core reset and the latency past the cycle count's wrap
=====================================================================================================

Two faults of release 2.1's top were mended in its RTL (commit 0c02fd8), with a test for each (bb6d366, e46fbca), and the top was laid out again with 8 threads and signed off with ``--record`` on commits 1d34549 to 7ab5e4c.
The slice's RTL is unchanged; its layout was rebuilt by the same flow and is byte for byte release 2.1's (GDS MD5 e55483a8d16620472cad3e660fb2f89e before and after each change of the shared stage scripts).

The tests on both RTLs
----------------------

The bench of bb6d366 was built in Verilator once on release 2.1's RTL (a worktree of 9f47451 with the new ``tb/``) and once on release 2.2's, and run with seed 1 (``make sim``, ``make sim-latency-saturation``).

Release 2.1's RTL:

.. code-block:: text

   core_reset: BENCH FAIL: core reset: the event of the hits at E+2 has 2 words, expected 10 (header, 8 clusters, trailer)
   core_reset: BENCH FAIL: core reset: 0 cluster words for the hit of channel 0 taken at E+2, expected 1
   (the same for channels 1 to 7; 9 errors)
   stall: latency: LATENCY_MAX reads 5074 after a stall of 70000 cycles from the trigger, first cluster word seen on the link within 74142
   stall: BENCH FAIL: 1 errors
   latency_saturation: LATENCY_MAX reads 5074, 55074, 9537 and 4002 after stalls of 70000, 120000, 140000 and 200000 cycles: BENCH FAIL

Release 2.2's RTL:

.. code-block:: text

   sim: workload ... bx_reset: all twelve runs pass, 5.75 s in all
   core_reset: core reset: the hits taken at E+2 are in BX 0; BENCH PASS
   stall: latency: LATENCY_MAX reads 70610 after a stall of 70000 cycles from the trigger, first cluster word seen on the link within 74142; BENCH PASS
   latency_saturation: LATENCY_MAX reads 70610, 120610, 131071 and 131071; BENCH PASS

The second stall of ``latency_saturation`` starts about 14,000 cycles after a wrap of the cycle count and spans two wraps; the last spans at least three.
The first version of the stall test cleared ``LATENCY_MAX`` after the buffer was full, as the fault's report did. The third filling event then completes after the clear, so ``EVENTS`` and ``OVERWRITTEN`` counted it while the model, which counts by the trigger's epoch, did not; and its context waited more than 4,095 BX, so the slice flagged its unread hits as overwritten, as the specification's section Ages and overwrites states, which the model did not allow. The test now clears before it fills the buffer, and the model allows the flag after 4,095 BX.
``make sim-latency-saturation-fourstate`` runs the same case in four states on the RTL in 8 s.

Own checks on the RTL and the new layouts, before sign-off: ``make reset-edges`` (168 registers cleared at the third core edge, 0 at the fourth), ``make fourstate``, ``make sim-flush-sweep`` (544 cases, window check PASS), ``make sim-flush-sweep-synth`` and ``-final`` (24 s and 21 s), ``make scan-shift-top`` and ``make check-channels`` passed.

Spare stage
-----------

The first placement of the new top stopped the spare stage:

.. code-block:: text

   spares: grid of 23 x 3 over 4127.9 x 640.3 um, pitch 179.5 x 213.4 um
   Error: spares.tcl, 235 spares: a logic cell at (2911, 644) um is 326 um from every group, and no allowed place is nearer

Global placement had left 118 cells over the slices (release 2.1's placement left none), which legalization moves to the strip's top row at y = 328.86 µm; a trial legalization of the global placement put all of them there.
The stage now counts such a cell at the nearest point of a row beyond the block's edges (7396243):

.. code-block:: text

   spares: 33 logic cells over a block, counted at the nearest row beyond it
   spares: grid of 5 x 5 over 1013.9 x 983.3 um, pitch 202.8 x 196.7 um
   spares: 25 groups, every logic cell within 199.2 um of one
   spares: 118 logic cells over a block, counted at the nearest row beyond it
   spares: grid of 18 x 2 over 4127.9 x 331.9 um, pitch 229.3 x 166.0 um
   spares: 42 groups, every logic cell within 196.9 um of one
   spares: 42 groups placed, 41 on the core clock and 1 on the link clock

``make check-spares`` on the first routed top: 42 groups, 630 cells, 9,373 µm², largest distance 205.6 µm, 665 cells in the pin bands left out, the farthest 1,214.7 µm from a group; on the signed-off top below: largest distance 196.1 µm, 762 cells in the pin bands left out, the farthest 1,211.2 µm from a group; 12 checks PASS.

First layout and its sign-off
-----------------------------

The first routed top (commit 7396243's flow) failed sign-off in two checks, and the run was stopped there:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
   FAIL  slack        43 of 45 items passed
           fail hold/func/fast_1p32V_m40C: -0.01012 ns (at least 0), u_frag_merge.g_ingress[3].u_fifo.storage[0][55]$_DFFE_PP_/Q
                to u_frag_merge.g_ingress[3].u_fifo.storage[6][55]$_DFFE_PP_/SCD; 4 of 12334 endpoints miss, by 0.02494 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.010115 ns, the same path; 4 of 12329 endpoints miss

Hold. The flow read the same path at +0.077 ns after routing.
The capture clock of the path passes a clock gate whose input net and buffers sign-off times 0.07 to 0.09 ns slower than the flow.
The router's extraction gave those nets much less resistance than sign-off's extraction of the same layout:

.. list-table::
   :header-rows: 1

   * - Net
     - Router's extraction
     - Sign-off's extraction
   * - ``_01222_`` (the clock gate's enable)
     - 29.4 ohm
     - 173.7 ohm
   * - ``clknet_0__01222_``
     - 694 ohm
     - 1,720 ohm
   * - ``net6008``
     - 15.0 ohm
     - 87.4 ohm

Both extract with the kit's rules at their first corner, and the technology LEF in both holds the cut layers' resistance (22 ohm a contact, 20 ohm a via); the router's extraction leaves most of it out.
OpenROAD's extraction of the route stage's DEF, read back into the router, gave the path -0.0174 ns at nominal wire capacitance; sign-off's fast corner, with its capacitance scaled to 0.88, gave -0.0101 ns.
The top's route stage now extracts its routed wires in OpenROAD (``flow/lib/extract.tcl``, setting ``routed_extraction`` of ``flow/imola_evb/setup.tcl``) and repairs hold after detailed routing to 0.06 ns when anything misses (1d34549).
A run with the post-route repair at the level's 0.10 ns margin read -0.017 ns after routing and +0.128 ns after the repair; it was replaced before sign-off by the run below, whose extra port buffer moved the whole layout: its global route read hold at -0.189 ns (the earlier two +0.018 ns), and the routed top met hold with no repair after routing.

Port buffer. A spare flop ended chain 7 at the top and drove ``scan_out[7]``; ``buffer_ports`` skips a dont_touch driver.
The repair stage now lifts dont_touch from such a driver while it buffers the ports: ``flow: 1 ports driven by dont_touch cells buffered``.

Layout and sign-off
-------------------

.. code-block:: text

   flow: global route, fast corner setup 2.764 ns, hold -0.189 ns
   flow: global route repaired, fast corner setup 2.770 ns, hold 0.100 ns
   flow: routed wires extracted by OpenROAD
   flow: routed, slow corner setup 1.255 ns, hold 0.234 ns
   flow: routed, fast corner setup 2.947 ns, hold 0.053 ns

   SIGNOFF PASS evb_slice: 30 passed; not applicable: frozen, rebuilt, levels, record   (740 s)
   SIGNOFF PASS imola_evb: 31 passed; not applicable: frozen, rebuilt, record           (857 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, r25
     - Slice, r27
     - Top, r25
     - Top, r27
   * - setup slack at the slow corner
     - +1.030 ns
     - +1.030 ns
     - +1.184 ns
     - +1.135 ns
   * - hold slack at the fast corner
     - +0.063 ns
     - +0.063 ns
     - +0.036 ns
     - +0.063 ns
   * - power on the workload run (the top's figure counts the slices)
     - 6.62 mW
     - 6.62 mW
     - 39.70 mW
     - 39.83 mW
   * - cell area
     - 441,725 um2
     - 441,725 um2
     - 567,526 um2
     - 579,387 um2
   * - synthesized cells
     - 17,871
     - 17,871
     - 17,693
     - 17,890
   * - static IR drop
     - 0.038%
     - 0.038%
     - 0.062%
     - 0.054%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 99.1%
     - 99.8% (1,114 of 1,116), 98.6% (583 of 591)
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The slice's power moved from 6.62257 to 6.62235 mW, because its bench runs in the top, whose first BX after each core reset now holds the hits of E+2.
The top's coverage misses lines 128 and 129 of ``rtl/evb_trigger_queue.v`` and the saturating arm of ``rtl/evb_framer.v`` line 105, which need two and three wraps of the cycle count; the twelve runs reach one, and the ``latency_saturation`` run, outside the sign-off, reaches all three.
Mutant 32 of the configured draw survives, as in release 2.1; mutants 18 and 27 were set aside by rule and redrawn.

Hold buffers: 2,283 against 825 in a rebuild of release 2.1's top (commit 9f47451, which gave release 2.1's slice byte for byte).
The repair at global route found 490 endpoints below its 0.10 ns margin (266 in release 2.1) and inserted 2,058 (486); the chains end at 260 scan inputs and 142 data inputs of the merge, 88 inputs of the framer and 25 of the trigger queue.
Cells of the routed levels by ``make check-cells-final-*``: slice logic 17,613, top logic 17,307 (release 2.1's rebuild 17,113), flops 5,844 (5,816), buffers 8,866 (7,470).
Less the spares' logic cells (10 a group), all levels hold 4 x 17,363 + 16,887 = 86,339 logic cells, and release 2.1's rebuild 86,135 by the same count.

Own checks on these layouts (``/work/main``, the same commit):

.. code-block:: text

   flat_timing: func slow setup: worst slack 1.132 ns; func fast hold: worst slack 0.063 ns
   flat_timing: func typ setup 2.538 ns, hold 0.115 ns; func fast setup 3.038 ns; func slow hold 0.197 ns
   flat_timing: shift slow setup 2.395 ns, shift fast hold 0.063 ns
   flat_timing: figures func slow core_clk_insertion_min_ns=2.542 core_clk_insertion_max_ns=2.917 core_clk_skew_ns=0.374
   flat_timing: figures func fast core_clk_insertion_min_ns=1.069 core_clk_insertion_max_ns=1.347 core_clk_skew_ns=0.278
   check_liberty: slow corner: 469 ports compared in 938 setup and hold checks, model slack -0.236 to +0.016 ns from the flat slack, limits -0.282 and +0.030 ns
   check_liberty: fast corner: 469 ports compared in 938 setup and hold checks, model slack -0.107 to +0.011 ns from the flat slack, limits -0.142 and +0.030 ns
   power_groups: imola_evb 39.83 mW in all, its own cells 13.34 mW, leakage 0.008 mW

DRC with the kit's extra rules ran on the signed-off top in a run of its own (``signoff run signoff/imola_evb.extra_rules.toml --only drc``), beside the release run r28: ``drc`` 3 of 3 passed in 1,614 s.
The slice's layout is the one that passed them in r25.
