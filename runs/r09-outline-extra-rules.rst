r09: the outline goal, and DRC with the kit's extra rules on the r06 and r07 layouts
====================================================================================

The outline is now a goal of the locked limits at both levels: at most 1,080,748 µm² for ``evb_slice`` (1,039.68 µm x 1,039.50 µm) and at most 5,878,330 µm² for ``imola_evb`` (4,214.40 µm x 1,394.82 µm).
The sign-off configurations were split so that DRC with the kit's extra rules can run on a configuration of its own (``signoff/LEVEL.extra_rules.toml``) while the whole run keeps ``extra_rules = false``, as at a release over 10,000 cells.
Both levels were rebuilt from commit fee3fde on a new machine (``make all``, 8 threads) and judged by the whole run with the goal in place.

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS evb_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS imola_evb: 31 passed; not applicable: frozen, rebuilt, faults

Every figure came out as in r06 and r07 (slice setup +1.469 ns, hold +0.041 ns; top setup +1.057 ns, hold +0.101 ns; die areas 1,080,747 µm² and 5,878,329 µm²), so the flow repeats on another machine.

DRC with the kit's extra rules then ran at each level in a run of its own (``signoff run signoff/LEVEL.extra_rules.toml --only drc --out DIR``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2748 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  drc          3 of 3 items passed, 5951 s
           note: black boxes, not checked inside: evb_slice (passed in build/signoff/evb_slice/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The slice's 862 rules gave no marker, and the top gave none in any of its rule groups (front end, back end, wells and the six groups of extra rules).
The top's run reads the slice as a black box whose DRC passed in the slice's own run, so the slice's extra rules are those of its own run.
Both runs took long because the machine was shared with other runs (46 minutes for the slice, 99 for the top).
The first run at the top stopped before its deck, because the slice's sign-off run that it takes the slice's DRC from was being made again at the same time; it was repeated once that run had ended.
Density rules were not run (they need fill, which the flow does not draw).
The layouts changed after this run (r13), and the extra rules ran again on the final ones there.
