r20: the RTL's enables and the outline of release 2.0
=====================================================

With the gates joined (r19) the block still takes 52.06 mW, because registers that hold, or that load data behind a valid, sit on the ungated clock: 504 flops in the slice and 1,235 in the top, 2.66 and 6.09 mW.
This run is the integration of the RTL's enables (branches slice-power and top-power, merged at fdd0ae9 and 2dc542d) with the flow of r19, the proof against release 1.1, and the outline taken again from the result.
The figures after the outline come from main at commit 22efd0e, the RTL freeze of release 2.0 on the outline of commit 7b7fe68.

Enables
-------

Each register that holds loads on exactly the condition under which release 1.1's next state differs from its value, so every carry, borrow, load, clear, tick and synchronous reset is in its enable.
Registers that loaded in every cycle behind a valid now hold while it is low, and they are listed in ``formal/evb_slice.held.tsv`` (10 registers, 144 bits) and ``formal/imola_evb.held.tsv`` (8 registers, 200 bits), with monitors in ``tb/evb_slice_held_check.sv`` and ``tb/evb_top_held_check.sv``.
Registers at the end of release 1.1's paths with less than 2 ns of setup slack stay ungated unless their enable comes from a register.

.. list-table:: Flops on the ungated clock
   :header-rows: 1

   * - Unit
     - Release 1.1 (r18)
     - r20
   * - slice: trigger receive
     - 52
     - 4
   * - slice: hit write, each channel
     - 54
     - 10
   * - slice: read pipeline
     - 182
     - 44
   * - slice: hit reader, each channel
     - 3
     - 1
   * - slice: context table
     - 27
     - 0
   * - slice: cluster store, each channel
     - 53
     - 5
   * - slice: issue, fragment out, index write
     - 10, 11, 2
     - 10, 11, 2
   * - slice, in all
     - 504
     - 103
   * - top: event buffer, trigger queue, framer
     - 181, 113, 21
     - 31, 37, 5
   * - top: counters
     - 342
     - 326
   * - top: merge, BX counter, link crossing, clock and reset, ``slice_hit_enable``
     - 386, 60, 111, 13, 8
     - 386, 60, 111, 13, 8
   * - top, in all
     - 1,235
     - 977

Synthesis does not gate the top's counters, although their RTL now has carry enables.
In a trial it gated 168 of them, but only with the divider reset replaced by the core power-on reset and the clear removed, which would change the function, so they stay ungated.
The merge's 260 link end registers are gated only where synthesis reads the slice's timing model (126 of the merge's flops then stay ungated, not 386), and the top's synthesis keeps the slice as a black box, so they stay ungated too, at about 0.7 mW.

``make equiv-release-slice`` passed in 11 s and ``make equiv-release-top`` in 9 s, and ``make equiv-release-refusal`` refused its copy with the BX hit count enabled on the carry alone in 6 s.

One enable group an entry
-------------------------

The first slice gave each context entry and each cluster-store entry one enable group.
That left 111 gates in the slice, and sign-off's power check gave 5.30 mW for the slice, 12.54 mW for the top's own cells and 33.72 mW for the whole block:

.. code-block:: text

   Group                                             Cells   Internal mW  Switching mW  Leakage mW  Total mW
   clock tree buffers, ungated (toggle every cycle)      78        0.701         0.610       0.000     1.311
   clock gates                                          111        0.260         0.014       0.000     0.274
   flops on the ungated clock                           103        0.546         0.012       0.000     0.558
   own cells                                                       4.142         1.147       0.007     5.295

   flops on the ungated clock                           977        4.682         0.094       0.001     4.777
   hardened blocks, each from its own run                 4       16.569         4.586       0.026    21.181
   own cells                                                       9.683         2.849       0.008    12.540
   whole block                                                    26.252         7.436       0.034    33.721

Its hold multiplexers grew synthesis from 17,449 cells (580,492 µm²) to 20,195 cells (621,644 µm²), the context table from 85,979 to 103,488 µm² and each cluster store from 88,733 to 97,118 µm².
The routed slice held 465,562 µm², 56.5% on release 1.1's outline, and at 56% it would need a core of 1,070,500 µm², larger than release 1.1's 1,062,981 µm².
An outline is never grown, so commit 22efd0e returned to the enable groups of the earlier commits: 307 gates, 437,071 µm² of routed cells (53.1% on release 1.1's outline), and 6.27 mW for the slice in sign-off's power check on release 1.1's outline with the same flow.

Setup of the top
----------------

With the new RTL the top's routed setup slack was +0.373 ns at the slow corner, on the core reset into slice 3, which passes 35 buffers from the reset synchronizer's OR gate to ``u_slice3/core_rst_n`` (release 1.1 had 20, at +1.208 ns).
The flow had repaired setup only to +0.05 ns, which leaves the goal of +0.5 ns to what routing happens to give.
Commit 2b0f5ff repairs setup to +0.60 ns at both levels, and the routed top then had +1.232 ns.

Outline
-------

Commit 7b7fe68 takes the slice's outline again from the 437,071 µm² at 56%: the width stays at 2,146 sites for the hit SRAMs and hit pins, and the height falls from 273 to 262 rows.
The top keeps its strip and channels and follows the slice.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.1
     - r20
   * - slice outline
     - 1,039.68 µm x 1,039.50 µm
     - 1,039.68 µm x 997.92 µm
   * - slice core
     - 1,030.08 µm x 1,031.94 µm (273 rows)
     - 1,030.08 µm x 990.36 µm (262 rows)
   * - slice routed cells, utilization
     - 458,345 µm², 55.6% (r17)
     - 435,777 µm², 55.8%
   * - top outline
     - 4,214.40 µm x 1,394.82 µm (3.02 to 1)
     - 4,214.40 µm x 1,353.24 µm (3.11 to 1)
   * - top's own routed cells
     - 569,751 µm² (r17, ECO's top)
     - 562,905 µm², 46.6% of its strip
   * - slice clock gates, flops per gate
     - 724, 4.9
     - 307, 12.8
   * - slice tree buffers, always on, and their sinks
     - 1,624, 333, 1,231
     - 1,076, 107, 413
   * - top clock gates, tree buffers, always on, and their sinks
     - 768, 2,085, 502, 1,908
     - 117, 1,688, 268, 1,001
   * - slice setup (slow), hold (fast)
     - +1.216 ns, +0.062 ns (r17, sign-off)
     - +1.434 ns, +0.063 ns (flow)
   * - top setup (slow), hold (fast)
     - +0.916 ns, +0.096 ns (r17, sign-off, ECO's top)
     - +1.527 ns, +0.089 ns (flow)
   * - slice power (mW)
     - 12.36
     - 6.27 (on release 1.1's outline)

What failed or was not checked
------------------------------

* The enable group an entry met the power goals with room but would have grown the slice beyond release 1.1's outline, and it was reverted.
* The slice of the frozen RTL was measured by sign-off's power check on release 1.1's outline only (6.27 mW). No sign-off run of the final slice and top on the new outlines is recorded here, so the whole block's power of release 2.0 was not measured; four slices at 6.27 mW and the top's own 12.54 mW add to 37.6 mW by arithmetic.
* The slack after the outline is the flow's own, from its extraction, not sign-off's.
* The top's 326 counter flops and the merge's link end registers stay ungated, about 2.2 and 0.7 mW.
* The proof against release 1.1 leaves registers free and is not register by register, and a held list with a wrong valid or a missing row fails only without an answer after 6 to 8 minutes.
* The held-register monitors of the slice's ``dsp_window_port`` and ``dsp_delay_port`` were not seen to fire on a mutated copy, because the workload never changes those values.
* The cluster stores' ``tot`` and the fragment output's ``frag_data`` are on release 1.1's list of paths under 2 ns and keep the gating that release 1.1 gave them by enables that do not come from a register.
