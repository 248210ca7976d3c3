Runs
====

One row for each run that reached a stage, newest last.
WNS, TNS and hold are in ns at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps setup uncertainty; hold is at the slow corner unless a fast figure is given.
At placement the clocks are ideal and the parasitics are estimated from placement.
Overflow is the global router's count of tracks over capacity, from the placement report's trial route, or, where the row says so, from the routing stage's global route after repair.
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
   * - r09
     - slice
     - fee3fde
     - sign-off (PASS), extra DRC rules
     - 1.469
     - 0.00
     - 0.041 (fast)
     - 2
     - 0
     - 459,219
   * - r09
     - top
     - fee3fde
     - sign-off (PASS), extra DRC rules
     - 1.057
     - 0.00
     - 0.101 (fast)
     - 3
     - 0
     - 530,456
   * - r13
     - slice
     - 540bd50
     - sign-off (PASS), extra DRC rules
     - 1.216
     - 0.00
     - 0.062 (fast)
     - 14 (global route)
     - 0
     - 458,345
   * - r13
     - top
     - 6e5abeb
     - sign-off (PASS), extra DRC rules
     - 1.421
     - 0.00
     - 0.097 (fast)
     - 5 (global route)
     - 0
     - 535,630
   * - r14
     - slice
     - e2fb938
     - release sign-off (PASS)
     - 1.216
     - 0.00
     - 0.062 (fast)
     - 14 (global route)
     - 0
     - 458,345
   * - r14
     - top
     - e2fb938
     - release sign-off (PASS)
     - 1.421
     - 0.00
     - 0.097 (fast)
     - 5 (global route)
     - 0
     - 535,630
   * - r15
     - ECO top
     - b97a955
     - sign-off (all but record)
     - 0.456
     - 0.00
     - 0.095 (fast)
     - not recorded
     - 0
     - 568,570
   * - r15
     - ECO top
     - 96d3794
     - sign-off (PASS but record)
     - 0.916
     - 0.00
     - 0.096 (fast)
     - 12 (ECO global route)
     - 0
     - 569,751
   * - r17
     - slice
     - d89b024
     - release sign-off (PASS)
     - 1.216
     - 0.00
     - 0.062 (fast)
     - 14 (global route)
     - 0
     - 458,345
   * - r17
     - top
     - d89b024
     - release sign-off (PASS)
     - 1.421
     - 0.00
     - 0.097 (fast)
     - 5 (global route)
     - 0
     - 535,630
   * - r17
     - ECO top
     - d89b024
     - release sign-off (PASS)
     - 0.916
     - 0.00
     - 0.096 (fast)
     - 12 (ECO global route)
     - 0
     - 569,751
   * - r19
     - slice
     - 73d27a2
     - sign-off, power only (9.20 mW)
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - not recorded
   * - r19
     - top
     - 73d27a2
     - sign-off, power only (52.06 mW with the slices)
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - not recorded
   * - r20
     - slice
     - 22efd0e
     - routing (flow)
     - 1.434
     - 0.00
     - 0.063 (fast)
     - not recorded
     - not run
     - 435,777
   * - r20
     - top
     - 22efd0e
     - routing (flow)
     - 1.527
     - 0.00
     - 0.089 (fast)
     - not recorded
     - not run
     - 562,905
   * - r21
     - slice
     - ed4ff6b
     - release sign-off (PASS)
     - 1.393
     - 0.00
     - 0.042 (fast)
     - 1 (global route after repair)
     - 0
     - 435,777
   * - r21
     - top
     - ed4ff6b
     - release sign-off (PASS)
     - 1.334
     - 0.00
     - 0.089 (fast)
     - 38 (global route after repair)
     - 0
     - 562,905
   * - r25
     - slice
     - b1fc622
     - integration sign-off (PASS)
     - 1.030
     - 0.00
     - 0.063 (fast)
     - 1 (global route after repair)
     - 0
     - 441,725
   * - r25
     - top
     - b1fc622
     - integration sign-off (PASS)
     - 1.184
     - 0.00
     - 0.036 (fast)
     - 41 (global route after repair)
     - 0
     - 567,526
   * - r26
     - slice
     - 3630a9c
     - release sign-off (PASS)
     - 1.030
     - 0.00
     - 0.063 (fast)
     - 1 (global route after repair)
     - 0
     - 441,725
   * - r26
     - top
     - 3630a9c
     - release sign-off (PASS)
     - 1.184
     - 0.00
     - 0.036 (fast)
     - 41 (global route after repair)
     - 0
     - 567,526
   * - r27
     - slice
     - 7ab5e4c
     - integration sign-off (PASS)
     - 1.030
     - 0.00
     - 0.063 (fast)
     - 1 (global route after repair)
     - 0
     - 441,725
   * - r27
     - top
     - 7396243
     - integration sign-off, stopped after two failed checks (hold at fast -0.010, scan_out[7] unbuffered)
     - 0.990 (flow)
     - 0.00
     - -0.010 (fast)
     - not recorded
     - 0
     - not recorded
   * - r27
     - top
     - 7ab5e4c
     - integration sign-off (PASS)
     - 1.135
     - 0.00
     - 0.063 (fast)
     - 65 (global route after repair)
     - 0
     - 579,387
   * - r28
     - slice
     - 856e65e
     - release sign-off (PASS)
     - 1.030
     - 0.00
     - 0.063 (fast)
     - 1 (global route after repair)
     - 0
     - 441,725
   * - r28
     - top
     - 856e65e
     - release sign-off (PASS)
     - 1.135
     - 0.00
     - 0.063 (fast)
     - 65 (global route after repair)
     - 0
     - 579,387

Records:

* ``r01-first-synthesis.rst``: the first cell counts of both levels.
* ``r02-contexts.rst``: the choice of ``CONTEXTS``.
* ``r03-placement.rst``: both levels placed on the designed floorplan.
* ``r04-slice-signoff.rst``: the slice routed and signed off.
* ``r05-top-signoff.rst``: the top routed and signed off, and flat timing.
* ``r06-slice-cluster-stores.rst``: the slice with the cluster stores of the second review, on an outline 9 rows lower.
* ``r07-top-second-review.rst``: the top with the second review's fixes, and flat timing.
* ``r08-clean-signoff.rst``: ``make signoff`` from a clean checkout, and both levels again on the bench with context pairs.
* ``r09-outline-extra-rules.rst``: the outline goal, and DRC with the kit's extra rules on the r06 and r07 layouts.
* ``r10-flat-timing.rst``: flat timing with every boundary net annotated, in both modes at three corners, and the block's Liberty model held to it.
* ``r11-allocation-age.rst``: the unreached truncation at allocation proved unreachable and removed, and the slice's last surviving mutant caught.
* ``r12-mutants.rst``: the top's surviving mutants, four caught by new scenarios, one proved equivalent and the rest open.
* ``r13-release-layouts.rst``: both levels signed off again on the release layouts, with balanced scan chains and input port diodes, and the extra DRC rules on them.
* ``r14-release.rst``: release 1.0, ``make release`` from a clean checkout.
* ``r15-eco-patch.rst``: the order-queue ECO on the released top, the cut that its equivalence refused, the locked release cells and the repair margins.
* ``r16-stall-figure.rst``: the testbench of release 1.1, the stall figure on both RTLs and the mutants that the review named.
* ``r17-release.rst``: release 1.1, ``make release`` from a clean checkout.
* ``r18-power-baseline.rst``: release 1.1's sign-off power of r17 by clock-tree group and by unit, the baseline of release 2.0, and the router's estimate at the clock tree stage against it.
* ``r19-gate-joining.rst``: the flow's clock gates joined by enable on release 1.1's RTL, with the tree's roots, clusters and leaf buffers, and the power that it saves.
* ``r20-enables-outline.rst``: the RTL's enables, the enable group an entry that was reverted, the top's setup repair margin, and the outline of release 2.0.
* ``r21-release.rst``: release 2.0, ``make release`` from a clean checkout, with the integration sign-off runs that recorded its figures.
* ``r22-release-again.rst``: release 2.0 built again on a fresh machine from its commit.
* ``r23-register-proof.rst``: release 2.0 against release 1.1 register by register, and the link flush probe.
* ``r24-flush-handshake.rst``: release 2.1's flush handshake, its proofs at any clock ratio and the flush sweep, with the trailer count that the first version lost after a core reset.
* ``r25-spares-layouts.rst``: the spare stage and both levels laid out and signed off again for release 2.1.
* ``r26-release.rst``: release 2.1, ``make release`` from a clean checkout, and CI.
* ``r27-first-bx-latency.rst``: release 2.2's two fixes of the top's RTL and their tests on both RTLs, the spare stage with cells over a block, the top's routed wires extracted in OpenROAD, and both levels signed off again.
* ``r28-release.rst``: release 2.2, ``make release`` from a clean checkout, its first attempt stopped at the hand-off, and CI.
