r17: release 1.1
================

``make release`` ran on a fresh clone of commit d89b024 with an empty build folder (8 threads, 5,737 s in all): release 1.0's slice and top from the RTL to GDS, the order-queue ECO on that top, the sign-off command at the release bars at the slice, the top and the ECO, the project's own checks on the slice and the ECO's top, and ``make handoff`` on the ECO's top.

The slice's and the top's final DEFs came out byte for byte as those of release 1.0 that the ECO was developed on, and the ECO's final DEF as that of r15's last layout, so the layouts repeat from the committed files.

.. code-block:: text

   flow: slow corner: setup 1.404 ns, hold 0.241 ns
   flow: fast corner: setup 2.897 ns, hold 0.104 ns
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evb_slice: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       4 of 4 items passed, 260 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS imola_evb: 32 passed; not applicable: frozen, rebuilt
   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_event_rate_khz=1199.2 bench_first_word_latency_cycles=46 bench_stall_triggers_kept=9 synth_cells=16718 power_mw=68.435 setup_slack_ns=0.9157 hold_slack_ns=0.095791
   SIGNOFF PASS imola_evb-eco: 32 passed; not applicable: rebuilt, faults

At the release bars nothing may be open, the planted faults of the own checks run at the slice and the top, and the extra DRC rules are left out over 10,000 cells.
The extra rules ran on the ECO's same layout in a run of their own (``signoff/imola_evb.eco.extra_rules.toml``, 4,324 s) and gave no marker.

The own checks ran on the slice and the ECO's top, with the patched RTL for the four-state, reset-edge and allocation-age runs, and every refusal case was refused (scan shift, four-state outputs, flat timing's cut period, cut slice parasitics and missing output delays, the Liberty model without an arc and with a slower and a faster ``link_valid``, the moved slice, the allocation proof on a queue without the first-half rule, four damaged LEF copies and the top's netlist without the slice).
The hand-off views come from the ECO's top, with the SPEF of both levels from sign-off's extraction of this run, and the manifest gives commit d89b024 and a clean tree.

.. code-block:: text

   check_cells: PASS: no cell off the list, clock trees of clock cells only
   check_floorplan: PASS, 34 checks
   check_floorplan: PASS, 61 checks
   scan_shift: PASS evb_slice, every chain shifts the pattern intact
   scan_shift: PASS imola_evb, every chain shifts the pattern intact
   fourstate: exit 0 after 0 s, last line: FOURSTATE PASS
   reset-edges: PASS
   flat_timing: func slow setup: worst slack 0.916 ns, total negative 0.000 ns
   flat_timing: func fast hold: worst slack 0.062 ns, total negative 0.000 ns
   flat_timing: shift fast hold: worst slack 0.062 ns, total negative 0.000 ns
   flat_timing: figures func slow core_clk_insertion_min_ns=2.612 core_clk_insertion_max_ns=3.095 core_clk_skew_ns=0.483 core_clk_early_min_ns=2.363
   check_liberty: slow corner: 469 ports compared in 938 setup and hold checks, model slack -0.262 to +0.007 ns from the flat slack, limits -0.306 and +0.030 ns
   check_liberty: typ corner: 469 ports compared in 938 setup and hold checks, model slack -0.175 to +0.006 ns from the flat slack, limits -0.212 and +0.030 ns
   check_liberty: fast corner: 469 ports compared in 938 setup and hold checks, model slack -0.123 to +0.005 ns from the flat slack, limits -0.159 and +0.030 ns
   check_channels: PASS every channel is plain and at most 30 um wide
   alloc_age: PASS
   check_lef: PASS, build/handoff_imola_evb_eco/imola_evb.lef agrees with build/imola_evb_eco/final/final.def
   handoff: 15 views and the manifest in build/handoff_imola_evb_eco
   release: exit 0 after 5737 s

CI, ``bash .ci/run`` on a fresh clone of the same commit with an empty HOME, passed beside this run in 1,834 s, with the six steps counted (``ci: 6 passed, 0 failed``); the ECO's bench took 367 s of it.

The coverage of the slice and the ECO's top is 100% of lines and branches.
The slice catches 30 of 30 mutants and 20 of 20 control mutants, with mutant 103 proved equivalent in this run; the top and the ECO catch 28 of 30 (16 and 32 survive) and 20 of 20 control mutants.

.. list-table:: The top of release 1.0 and release 1.1, sign-off at the release bars
   :header-rows: 1

   * - Figure
     - release 1.0 top (r14, r17)
     - ECO top (r17)
   * - setup, slow (ns)
     - +1.421
     - +0.916
   * - hold, fast (ns)
     - +0.097
     - +0.096
   * - synthesized cells
     - 15,722
     - 16,718
   * - cell area (µm²)
     - 535,630
     - 569,751
   * - power on the workload run (mW)
     - 68.1
     - 68.4
   * - triggers kept through the stall
     - 8 (patched bench, r16)
     - 9
   * - core chains (flops)
     - 2,136 to 2,137
     - 2,170 to 2,172

