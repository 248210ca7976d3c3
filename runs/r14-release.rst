r14: release 1.0
================

``make release`` ran on a fresh clone of commit e2fb938 with an empty build folder (8 threads, 70 minutes in all): both levels from the RTL to GDS, the sign-off command at the release bars at the slice and then at the top, the project's own checks, and ``make handoff``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 171 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evb_slice: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 249 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS imola_evb: 32 passed; not applicable: frozen, rebuilt

At the release bars nothing may be open, the planted faults of the own checks run with flat timing's among them, and the extra DRC rules are left out over 10,000 cells; they ran on the same layouts in r13.
Every figure of both levels came out as in r13, so the layouts repeat from the committed files.

.. code-block:: text

   check_cells: PASS: no cell off the list, clock trees of clock cells only
   check_floorplan: PASS, 34 checks
   check_floorplan: PASS, 61 checks
   scan_shift: PASS evb_slice, every chain shifts the pattern intact
   scan_shift: PASS imola_evb, every chain shifts the pattern intact
   fourstate: exit 0 after 0 s, last line: FOURSTATE PASS
   reset-edges: PASS
   flat_timing: func slow setup: worst slack 1.421 ns, total negative 0.000 ns
   flat_timing: func fast hold: worst slack 0.062 ns, total negative 0.000 ns
   flat_timing: shift fast hold: worst slack 0.062 ns, total negative 0.000 ns
   flat_timing: figures func slow core_clk_insertion_min_ns=2.616 core_clk_insertion_max_ns=3.026 core_clk_skew_ns=0.410
   check_liberty: slow corner: 469 ports compared in 938 setup and hold checks, worst difference +0.434 ns (scan_in[1] setup), tolerance 0.440 ns
   check_liberty: typ corner: 469 ports compared in 938 setup and hold checks, worst difference -0.270 ns (scan_out[4] setup), tolerance 0.311 ns
   check_liberty: fast corner: 469 ports compared in 938 setup and hold checks, worst difference -0.175 ns (scan_out[4] setup), tolerance 0.258 ns
   check_channels: PASS every channel is plain and at most 30 um wide
   alloc_age: PASS
   check_lef: PASS, build/handoff/imola_evb.lef agrees with build/imola_evb/final/final.def
   release: exit 0 after 4198 s

Flat timing passed in the ``func`` mode at the slow, typical and fast corners and in the ``shift`` mode at the slow and fast corners, and every refusal case was refused (scan shift, four-state outputs, flat timing's cut period and cut slice parasitics, the Liberty model without an arc and with a slow output, the moved slice, the allocation proof on a queue without the first-half rule, four damaged LEF copies and the top's netlist without the slice).
The coverage of both levels is 100% of lines and branches (slice 372 and 139, top 969 and 388), the slice catches 30 of 30 mutants and the top 28 of 30 (2 more proved equivalent, 2 set aside), with 20 of 20 control mutants at both levels.
The top's survivors are 16 and 32, open as the specification's Verification section states.

``make handoff`` then wrote 15 views and the manifest into ``build/handoff/``, with the SPEF of both levels taken from sign-off's extraction of this run and a tree that the manifest gives as clean:

.. code-block:: text

   # commit e2fb938822f45f3b8dd4d37efa6e3beb7ffde48e
   # tree clean
   check_netlist: imola_evb in build/handoff/imola_evb.v.new, 298717 leaf cells, 4 hierarchical instances: u_slice0 (evb_slice), u_slice1 (evb_slice), u_slice2 (evb_slice), u_slice3 (evb_slice)
   handoff: 15 views and the manifest in build/handoff

The GDS is 57.1 MB, the LEF abstract 232 KB with 481 signal pins (264 north, 148 west, 69 south), each Liberty model about 1.7 MB, the joined netlist 9.6 MB, and each level's SPEF 22.6 MB (slice) or 25.8 MB (top).
The layout pictures of the README were copied from this run's build.

The run started once before, on commit 382478b, and was stopped when the own checks were found to reach the Liberty check before anything had built the block's timing models; commit e2fb938 makes the check build its model first.
