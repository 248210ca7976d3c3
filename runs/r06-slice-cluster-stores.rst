r06: the slice with cluster stores, on a lower outline
=====================================================

The slice's hit reads and cluster merge were rebuilt for the second review's finding S1 (RTL of commit 74eb2d8): only the oldest context reads hits, and a cluster store of 24 words per channel joins the hits of one column, BX and row group whatever their arrival order.
The slice was taken from synthesis to GDS (``make final-slice views-slice``, 8 threads, under two minutes for the layout stages) and judged by the whole sign-off run (``signoff run signoff/evb_slice.toml --record``, 16 minutes) on the bench of commit cab360e.

Synthesis gives 17,555 cells against 16,934 for the frozen slice, but 6% less cell area, because each context lost its open clusters and cluster queues (about 312 flops) and the two stores add about 1,970.
On the frozen outline of 282 rows the routed slice filled only 53.6% of the core less the SRAMs, and the floorplan check failed its target of 56 +/- 2%:

.. code-block:: text

   FAIL utilization: 53.6% = 460,233 um2 of cells / (1,098,024 um2 core less 239,160 um2 of SRAMs ...), target 56 +/- 2%

The outline was lowered to 273 rows (commit 59125fd), which gives 55.7%.
It shrinks and does not grow, and the block's outline follows it.

The first sign-off run ran beside the top's and failed only the gate-level check, on the variant with random initial values (seed 2):

.. code-block:: text

   fail synth/test=workload,seed=1: fails from seed2: BENCH FAIL at 179.2 ns: assertion: read data not held until rready

The AXI clock is stopped during the power-on reset, so in simulation an AXI register whose reset level arrives without an event keeps its random initial value until the first AXI clock edge.
The bench's other AXI checks already wait for the end of the power-on reset, and the two handshake assertions now do the same (commit f3cc85f).
The run that followed passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS evb_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (frozen RTL, 282 rows)
     - r06
   * - die
     - 1,039.68 x 1,073.52 um
     - 1,039.68 x 1,039.50 um
   * - cell area, utilization
     - 486,156 um2, 56.6%
     - 459,219 um2, 55.7%
   * - setup slack, slow corner
     - +1.392 ns
     - +1.469 ns (index SRAM read data into its pin register)
   * - hold slack, fast corner
     - +0.032 ns
     - +0.041 ns (hit write data into ``u_hit_ram1``)
   * - global-route overflow, then DRC, LVS, antennas, routing violations
     - 1 track, then 0, clean, 0, 0
     - 2 tracks, then 0, clean, 0, 0
   * - power, IR drop
     - 12.7 mW, 0.134%
     - 12.0 mW, 0.101% (1.2 mV)
   * - coverage, lines and branches
     - 100%, 100% (bench of 0735791 not yet recorded)
     - 100% (386 of 386), 99.3% (147 of 148)
   * - mutants, all and control
     - passed
     - 29 of 30, 20 of 20
   * - event rate, first-word latency
     - 1,199 kHz, 44 cycles
     - 1,199.2 kHz, 46 cycles

The branch left uncovered is the slice's truncation at allocation of a trigger older than the index written since the last restart.
No run reaches it any more, because the trigger queue now expires every trigger for a BX before a restart (finding S3).
The one surviving mutant holds the written-word term of a context's offer for the next index read at 1, which wastes an index slot without changing a fragment, as before the change.

The DRC ran without the kit's extra rules, which the configuration leaves out over 10,000 cells, as at a release.
The IR drop is computed with ideal supplies at the slice's TopMetal1 pins; the drop of the top adds to it.
