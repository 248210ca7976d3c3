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

Second sweep, after the range queues were replaced by spans
-----------------------------------------------------------

The fix for the truncation in the ``close`` run (commit 3ed89b8) removed the range queues of every context, 784 registers at eight contexts, so the sweep was repeated on that RTL.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Cells
     - Registers
     - Synthesis estimate of slack (ns)
     - Distance from 17,000
   * - 8
     - 15,076
     - 4,059
     - +0.12
     - 1,924
   * - 9
     - 16,934
     - 4,473
     - +0.11
     - 66
   * - 10
     - 18,694
     - 4,887
     - +0.16
     - 1,694

``CONTEXTS`` is now 9 (commit 3ed89b8).
All twelve testbench runs pass at 9 in Verilator.
