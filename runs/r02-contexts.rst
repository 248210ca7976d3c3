r02: choice of CONTEXTS
=======================

The specification sizes the slice at about 17,000 cells and lets ``CONTEXTS`` (planned 8) range from 6 to 12.
The slice was synthesized with three values, each with the same script and constraints.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Cells
     - Registers
     - Distance from 17,000
   * - 6
     - 12,365
     - not recorded
     - 4,635
   * - 8
     - 16,383
     - 4,843
     - 617
   * - 9
     - 18,288
     - 5,355
     - 1,288

Each context adds about 2,000 cells, so 8 comes nearest to the estimate and is kept.
The run with 9 contexts also missed the synthesis estimate of its issue select by 0.48 ns (ideal clocks), against +0.01 ns with 8.
