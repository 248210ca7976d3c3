r21: release 2.0
================

``make release`` ran on a fresh clone of commit ed4ff6b with an empty build folder (8 threads, 4,585 s in all, exit 0): both levels from the RTL to GDS on release 2.0's outlines, the sign-off command at the release bars at the slice and the top with the power goals of release 2.0, the project's own checks, and ``make handoff``.
Its layouts are byte for byte those of the integration sign-off runs below, which recorded the figures that the release run compares with.

Integration sign-off and the first release attempt
--------------------------------------------------

Whole sign-off runs on the integration of the RTL freeze (22efd0e) with the outline of 7b7fe68 gave 30 passed checks at each level, and failed only ``record`` (the figures of release 1.1) at the slice and ``levels`` at the top (the slice's report said FAIL).
A run with ``--record`` of the checks that give the recorded figures renewed the slice's rows of ``runs/signoff.csv``, the top's whole run with ``--record`` renewed the top's, and the rows of release 1.1's ECO configuration went (commit 51e6063).

.. code-block:: text

   SIGNOFF FAIL evb_slice (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL imola_evb (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, record
           fail evb_slice: build/signoff/evb_slice/report.json says FAIL

The own checks on the same layouts passed but for the LEF check, which held the abstract to release 1.1's outline:

.. code-block:: text

   FAIL outline: abstract 4214.400 x 1353.240 um, floorplan 4214.400 x 1394.820 um
   check_lef: FAIL, 1 fault in build/handoff/imola_evb.lef

The hand-off rules fixed the outline at release 1.1's freeze (``HANDOFF_OUTLINE``), and commit ed4ff6b fixes it again at release 2.0's.
The first release run, on 51e6063, was stopped after the slice's ``SIGNOFF PASS`` and started again on ed4ff6b.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow
     - Hold, fast
     - Power
     - Outline
   * - slice
     - ``SIGNOFF PASS``, 31 checks passed
     - +1.393 ns
     - +0.042 ns
     - 6.13 mW (goal 8.0, release 1.1 12.36)
     - 1,039.68 x 997.92 um, 55.8%
   * - top
     - ``SIGNOFF PASS``, 32 checks passed
     - +1.334 ns
     - +0.089 ns
     - 37.08 mW for the whole block (goal 46.0, release 1.1 68.44), 12.57 mW of the top's own cells
     - 4,214.40 x 1,353.24 um

.. code-block:: text

   SIGNOFF PASS evb_slice: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS imola_evb: 32 passed; not applicable: frozen, rebuilt
   handoff: 15 views and the manifest in build/handoff
   release: exit 0 after 4585 s

Coverage is 100% of lines and branches in the slice and 100% of lines and 99.1% of branches in the top.
Mutants: the slice catches all of its configured draw and 20 of 20 control mutants, with 108 (release 1.1's 103, ``u_issue.index_valid`` without its reset) proved equivalent; the integration run under load counted 108 as a survivor (19 of 20). The top catches 28 of 30 (17, release 1.1's 16, and 32 survive) and 20 of 20 control mutants.

The own checks passed in the release run, as they had on the same layouts in the integration tree: cells off the list (0), the floorplan checks, scan shift through all 12 chains, four states after reset, reset edges, flat timing in both modes at three corners with the release's margins, the Liberty model within -0.292 and +0.030 ns of flat timing, the channels, the allocation age proof, the LEF abstract once its outline was mended, the clock insertion report and every refusal.

.. code-block:: text

   flat_timing: func slow setup: worst slack 1.334 ns, total negative 0.000 ns, margin 0.50 ns
   flat_timing: func fast hold: worst slack 0.042 ns, total negative 0.000 ns, margin 0.03 ns
   flat_timing:   core_clk at 21816 registers of all: late arrival 2.638 to 2.985 ns, skew 0.347 ns, early from 2.387 ns, late-early spread up to 0.284 ns
   check_liberty: PASS slow corner, the model gives the flat slack of every port within -0.292 and +0.030 ns

``make equiv-release-slice``, ``make equiv-release-top`` and ``make equiv-release-refusal`` ran on the same tree outside the release run, which does not include them: both levels are equivalent to release 1.1's RTL with registers free (10 s and 9 s), and the copy whose BX hit count keeps its upper bit at the start of a BX was refused in 34 s.
DRC with the kit's extra rules ran on the same layouts in runs of their own: the slice passed (``drc`` 3 of 3 in 1,325 s) and the top passed (``drc`` 3 of 3 in 4,275 s).

What was not run or not met
---------------------------

* The proof against release 1.1 is not register by register (specification, section Release 2.0: clock power).
* The slice's hold margin at the fast corner, +0.042 ns, is 12 ps above its goal.
* CI (``bash .ci/run`` on a fresh clone of ed4ff6b with an empty HOME) passed with its six steps counted (``ci: 6 passed, 0 failed``) in 1,726 s, at the lowest priority beside this run and the top's extra-rules DRC, so its time alone was not measured; an earlier CI run on 22efd0e took 1,999 s beside two sign-off runs.
