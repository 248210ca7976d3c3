r28: release 2.2
================

``make release`` ran on a clean checkout of commit 856e65e, beside the locked limits that the ``lock`` check compares, with an empty ``build/`` and 8 threads.
It built both levels from the RTL to GDS, ran the sign-off command at the release bars on both, then the own checks, and built the hand-off views.

.. code-block:: text

   SIGNOFF PASS evb_slice: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS imola_evb: 32 passed; not applicable: frozen, rebuilt

Both GDS files are byte for byte those of the integration runs r27 (slice MD5 e55483a8d16620472cad3e660fb2f89e, release 2.1's; top b8351135bc2b9959973e331e215c9d27), and every sign-off figure is the same: setup +1.030 ns and hold +0.063 ns in the slice, +1.135 ns and +0.063 ns at the top, 6.62 mW for the slice and 39.83 mW for the whole block.
The ``record`` check compared the figures with those that r27 recorded and passed at both levels.

The first attempt, on commit 7ab5e4c, passed both sign-off runs and every own check with the same figures, and stopped at the hand-off: the committed spare inventory of the top was still release 2.1's (``handoff: doc/spares/imola_evb.tsv differs from the routed imola_evb's, run make spare-inventories``), after 3,564 s.
``make spare-inventories`` wrote it from the routed top of r27 (commit feb3fca), and the run was made again on a fresh checkout.

Own checks
----------

Every own check passed, each refusal refused its planted fault, and ``make release`` ended with exit 0 after 3,823 s, alone on the machine.

.. code-block:: text

   check_cells: PASS: no cell off the list, clock trees of clock cells only      (slice and top)
   check_floorplan: PASS, 34 checks                 (slice, utilization 56.6%)
   check_floorplan: PASS, 61 checks                 (top)
   scan_shift: PASS evb_slice, every chain shifts the pattern intact
   scan_shift: PASS imola_evb, every chain shifts the pattern intact
   fourstate: PASS, no control output unknown after the resets
   reset-edges: PASS
   flat_timing: PASS func and shift modes, slow, typ and fast corners, setup and hold met with their margins across the slices and the top
   check_liberty: PASS slow corner, the model gives the flat slack of every port within -0.282 and +0.030 ns
   check_liberty: PASS typ corner, within -0.192 and +0.030 ns; PASS fast corner, within -0.142 and +0.030 ns
   check_channels: PASS every channel is plain and at most 30 um wide
   alloc_age: PASS; alloc_age: PASS, the cut first-half rule was refused
   check_lef: PASS, build/handoff/imola_evb.lef agrees with build/imola_evb/final/final.def
   check_netlist: PASS, every leaf cell links
   clock_insertion: PASS (slice and top); PASS, the model without its late insertion was refused
   check_spares: largest distance 201.8 um; 238 cells in the pin bands ... the farthest 213.1 um from a group   (slice, 9 checks PASS)
   check_spares: largest distance 196.1 um; 762 cells in the pin bands ... the farthest 1211.2 um from a group  (top, 12 checks PASS)
   check_spares: PASS, the layout without spare3_nand2_1 was refused
   link_flush_report: Link flush proof: PASS (proved by PDR, and a pushed slot is read and a request answered)
   link_flush_report: Link flush refusal of release 2.0: PASS (refused as expected, ... unwritten_slot ... fails at step 24)
   link_flush_report: Link flush refusal of an answer given once: PASS (refused as expected, ... unanswered_request ... fails at step 11)
   sweep_window: PASS, 544 cases
   sim-flush-sweep-refusal: PASS, the sweep refuses release 2.0's link crossing
   sim-flush-sweep-synth: PASS after 17 s
   sim-flush-sweep-final: PASS after 17 s
   sim-latency-saturation: latency_saturation seed 1 pass 7.28 s
   latency: LATENCY_MAX reads 70610, 120610, 131071 and 131071 after stalls of 70000, 120000, 140000 and 200000 cycles

The planted faults of the sign-off's fault check and of the own checks' refusals (a cut scan chain, the RTL without the link_valid reset, a cut clock period, the slice's missing frag_credit parasitics, scan_out[11] without output delays, a dropped model arc and a pessimistic one) each failed where it should, and the check passed on the release's layouts.
Flat timing meets setup at +1.132 ns (slow) and hold at +0.063 ns (fast) in both modes, and the clock insertion report gives the figures of the integration notes' table for release 2.2.

Hand-off
--------

``make handoff`` wrote 17 views and the manifest (commit 856e65e, tree clean), among them ``spares/evb_slice.tsv`` and ``spares/imola_evb.tsv``, which equal the committed inventories in ``doc/spares/``.

CI
--

``bash .ci/run`` on a fresh clone of 7ab5e4c with an empty HOME passed its eight steps (``ci: 8 passed, 0 failed``) in 1,032 s, beside the first attempt of this run; the long-stall latency run in four states is its third step.
Run again alone on a fresh clone of 88dd208 (the release commit with the run records), CI passed its eight steps in 1,000 s.
