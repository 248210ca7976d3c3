r26: release 2.1
================

``make release`` ran on a clean checkout of commit 3630a9c, beside the locked limits that the ``lock`` check compares, with ``build/`` a link to an empty folder and 8 threads.
It built both levels from the RTL to GDS with the spare stage, ran the sign-off command at the release bars on both, then the own checks, and built the hand-off views.

.. code-block:: text

   SIGNOFF PASS evb_slice: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS imola_evb: 32 passed; not applicable: frozen, rebuilt

Both GDS files are byte for byte those of the integration runs r25, and every sign-off figure is the same: setup +1.030 ns and hold +0.063 ns in the slice, +1.184 ns and +0.036 ns at the top, 6.62 mW for the slice and 39.70 mW for the whole block, 56.6% utilization in the slice.
The ``record`` check compared the figures with those that r25 recorded and passed at both levels.

Own checks
----------

Every own check passed, each refusal refused its planted fault, and ``make release`` ended with exit 0 after 5,989 s, beside the top's extra-rule DRC run and CI.

.. code-block:: text

   check_cells: PASS: no cell off the list, clock trees of clock cells only
   check_floorplan: PASS, 34 checks                 (slice, utilization 56.6%)
   check_floorplan: PASS, 61 checks                 (top)
   scan_shift: PASS evb_slice, every chain shifts the pattern intact
   scan_shift: PASS imola_evb, every chain shifts the pattern intact
   fourstate: PASS, no control output unknown after the resets
   reset-edges: PASS
   flat_timing: PASS func mode, slow corner, setup and hold met with their margins across the slices and the top
   flat_timing: PASS func mode, fast corner, setup and hold met with their margins across the slices and the top
   check_liberty: PASS slow corner, the model gives the flat slack of every port within -0.296 and +0.030 ns
   check_channels: PASS every channel is plain and at most 30 um wide
   check_spares: PASS, 9 checks                     (slice, 25 groups, 201.8 um)
   check_spares: PASS, 12 checks                    (top, 43 groups, 197.5 um)
   check_spares: PASS, the layout without spare3_nand2_1 was refused
   link_flush_report: Link flush proof: PASS (proved by PDR, and a pushed slot is read and a request answered), 439 s
   link_flush_report: Link flush refusal of release 2.0: PASS (refused as expected, ... unwritten_slot ... fails at step 24)
   link_flush_report: Link flush refusal of an answer given once: PASS (refused as expected, ... unanswered_request ... fails at step 11)
   sweep_window: PASS, 544 cases
   sim-flush-sweep-refusal: PASS, the sweep refuses release 2.0's link crossing
   sim-flush-sweep-synth: PASS after 28 s
   sim-flush-sweep-final: PASS after 31 s

Flat timing meets setup at +1.184 ns (slow) and hold at +0.036 ns (fast) in both modes, and the clock insertion report gives the figures of the integration notes' table for release 2.1.

Hand-off
--------

``make handoff`` wrote 17 views and the manifest (commit 3630a9c, tree clean), among them ``spares/evb_slice.tsv`` and ``spares/imola_evb.tsv``, which equal the committed inventories in ``doc/spares/``.

CI
--

``bash .ci/run`` on a fresh clone of 766b798 (release commit and documents, with CI's flush sweep in four states) with an empty HOME passed its seven steps (``ci: 7 passed, 0 failed``) in 1,348 s, at a lower priority beside this run's own checks, so its time alone was not measured.
The flush sweep in four states took 12 s there, where the Verilator build of the first CI version took about 7 minutes.
Run again alone on a fresh clone of 68a8213 (the same sources with the run records), CI passed its seven steps in 1,127 s.
