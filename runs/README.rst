Runs
====

One row for each run that reached a stage, newest last.
WNS, TNS and hold are in ns at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps setup uncertainty; hold is at the slow corner unless a fast figure is given.
At placement the clocks are ideal and the parasitics are estimated from placement.
Overflow is the global router's count of tracks over capacity, from the placement report's trial route.
Area is the standard-cell area in um2, macros excluded.
The records beside this table give the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - slice
     - ba37125
     - synthesis
     - 0.27 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 378,000
   * - r01
     - top
     - ba37125
     - synthesis
     - 0.06 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 373,000
   * - r03
     - slice
     - 6e0efd7
     - placement
     - 1.01
     - 0.00
     - not timed
     - 7
     - not run
     - 468,540
   * - r03
     - top
     - 6e0efd7
     - placement
     - 0.14
     - 0.00
     - not timed
     - 74
     - not run
     - 377,000
   * - r04
     - slice
     - 3ed89b8
     - sign-off (PASS)
     - 1.392
     - 0.00
     - 0.032 (fast)
     - 1
     - 0
     - 486,156
   * - r05
     - top
     - 3ed89b8
     - sign-off (PASS)
     - 1.302
     - 0.00
     - 0.025 (fast)
     - 2
     - 0
     - 536,328
   * - r06
     - slice
     - cab360e
     - sign-off (PASS)
     - 1.469
     - 0.00
     - 0.041 (fast)
     - 2
     - 0
     - 459,219
   * - r07
     - top
     - cab360e
     - sign-off (PASS)
     - 1.057
     - 0.00
     - 0.101 (fast)
     - 3
     - 0
     - 530,456
   * - r08
     - slice
     - 2e272a3, 6c71190
     - sign-off (PASS)
     - 1.469
     - 0.00
     - 0.041 (fast)
     - 2
     - 0
     - 459,219
   * - r08
     - top
     - 2e272a3, 6c71190
     - sign-off (PASS)
     - 1.057
     - 0.00
     - 0.101 (fast)
     - 3
     - 0
     - 530,456

Records:

* ``r01-first-synthesis.rst``: the first cell counts of both levels.
* ``r02-contexts.rst``: the choice of ``CONTEXTS``.
* ``r03-placement.rst``: both levels placed on the designed floorplan.
* ``r04-slice-signoff.rst``: the slice routed and signed off.
* ``r05-top-signoff.rst``: the top routed and signed off, and flat timing.
* ``r06-slice-cluster-stores.rst``: the slice with the cluster stores of the second review, on an outline 9 rows lower.
* ``r07-top-second-review.rst``: the top with the second review's fixes, and flat timing.
* ``r08-clean-signoff.rst``: ``make signoff`` from a clean checkout, and both levels again on the bench with context pairs.
