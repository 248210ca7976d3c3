r01: first synthesis of both levels
===================================

Both levels were synthesized at full size from the first complete RTL, with the approved cells only, inferred clock gates and kept registers (``make synth-slice synth-top``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Registers
     - Clock gates
     - Buffers
   * - slice, first complete RTL
     - 15,728
     - 15,155
     - 4,647
     - 739
     - 568
   * - slice at commit ba37125
     - 16,383
     - 15,628
     - 4,843
     - 789
     - 750
   * - top, reset inputs not yet named to synthesis
     - 20,333
     - not recorded
     - 5,356
     - 17
     - not recorded
   * - top at commit ba37125
     - 15,727
     - 15,033
     - 5,371
     - 705
     - 686

The top's counts include its four slice instances and its two SRAMs as single cells.
The first top run inferred clock gates for only 17 registers, because synthesis took the three reset inputs for data.
Naming them as resets let it gate the trigger queue and FIFO registers, and took the top from 20,333 to 15,937 cells.

All placed cells come to about 4 x 16,400 + 15,700 = 81,300, against the specification's 81,000.
The top's own logic is about 15,700 cells against an estimate of 13,000.
Most of the difference is the fragment merge's four ingress FIFOs of 8 words of 65 bits (about 2,100 registers), which the estimate did not count in full.

The slice's cell area is about 378,000 um2 before scan, against the first estimate of 330,000 um2 with scan.
The slice holds 4,843 registers, most of them in the context table's range and cluster queues, and the kit's scan flop is about 50 um2.
The slice outline was therefore derived again from the real area (see r03).

Synthesis estimates its own layout timing: the slice met 8.333 ns with 0.27 ns to spare, and the top with 0.06 ns.
The top's worst estimated path was the 32-bit hit counter, which adds up to eight hits a cycle and was built as one ripple chain.
The counter was split into two 16-bit halves, with the low carry selecting a precomputed high half, before placement.

Both synthesized netlists were proved equal to the RTL by the equivalence check (8 s for the slice, 7 s for the top, 4 threads), and the off-list check found no cell off the approved list in either.
