r25: spare cells and the layouts of release 2.1
===============================================

Both levels were laid out again with the spare stage and release 2.1's link crossing, on commits 3578a15 to b1fc622, with 8 threads, and signed off with ``--record`` on those layouts (the integration runs, whose figures the release run is held to).

Spare stage
-----------

.. code-block:: text

   spares: 19424 logic cells, 18817 of them where a group may stand
   spares: grid of 5 x 5 over 1013.9 x 983.3 um, pitch 202.8 x 196.7 um
   spares: 25 groups, every logic cell within 199.2 um of one
   spares: 20742 logic cells, 19152 of them where a group may stand
   spares: grid of 18 x 2 over 4121.0 x 337.0 um, pitch 228.9 x 168.5 um
   spares: u_link_crossing has 2 groups within 100 um of its centre
   spares: 43 groups, every logic cell within 196.5 um of one
   spares: 43 groups placed, 42 on the core clock and 1 on the link clock

Four things failed on the way, and each was fixed:

* The first stage marked the gates dont_touch before it tied their inputs, and the database refuses a connection to a dont_touch cell (ODB-0369). The stage now ties and stitches first and marks the cells after.
* Repair downsized the 25 free spare flops of the slice to sg13g2_sdfrbp_1. The flops are now dont_touch from the stage on, and the clock tree stage frees them only while it builds the tree.
* A stage that kept 20 um in hand for legalization, so that the routed reach stayed under 200 um, added greedy groups at the farthest cells and gave 41 groups in the slice and 66 at the top, far above the plan's 20 to 25 and about 40. The stage keeps 200 um at global placement, and the check holds the routed level to 220 um.
* Sign-off's netlist reader refused the first routed slice, because each tie's net had its tie cell's name. The nets are now ``spareN_tielo_K_out``.

The first reach check of the top gave 1,118.6 um, at 264 buffers of the hit ports and 71 hold buffers on those inputs, which stand in the top's north gap above the slices, a pin band in which no group may stand.
The check now leaves out the cells within the pin band depth (15.12 um) of the die edge and reports them.

``make check-spares``:

.. code-block:: text

   check_spares: largest distance 201.8 um; 238 cells in the pin bands along the die edges left out, where no group may stand, the farthest 213.1 um from a group
   check_spares: 25 groups, 375 cells, 5579 um2
   check_spares: PASS, 9 checks
   check_spares: largest distance 197.5 um; 707 cells in the pin bands along the die edges left out, where no group may stand, the farthest 1199.2 um from a group
   check_spares: 43 groups, 645 cells, 9596 um2
   check_spares: PASS, 12 checks
   check_spares: PASS, the layout without spare3_nand2_1 was refused

Layouts and sign-off
--------------------

.. code-block:: text

   SIGNOFF PASS evb_slice: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS imola_evb: 31 passed; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, r21
     - Slice, r25
     - Top, r21
     - Top, r25
   * - setup slack at the slow corner
     - +1.393 ns
     - +1.030 ns
     - +1.334 ns
     - +1.184 ns
   * - hold slack at the fast corner
     - +0.042 ns
     - +0.063 ns
     - +0.089 ns
     - +0.036 ns
   * - power on the workload run (the top's figure counts the slices)
     - 6.13 mW
     - 6.62 mW
     - 37.08 mW
     - 39.70 mW
   * - cell area
     - 435,777 um2
     - 441,725 um2
     - 562,905 um2
     - 567,526 um2
   * - utilization by the specification's definition
     - 55.8%
     - 56.6%
     -
     -
   * - always-on tree buffers
     - 107, 1.77 mW
     - 135, 2.12 mW
     - 290, 3.72 mW
     - 337, 4.03 mW
   * - spare groups (``make power-groups``)
     -
     - 375 cells, 0.13 mW
     -
     - 645 cells, 0.22 mW
   * - core chains
     - 2 of 2,019 to 2,020 flops
     - 2 of 2,031 to 2,032
     - 10 of 2,171
     - 10 of 2,185 to 2,186, AXI 106, link 108

The spare flops add 25 sinks to the slice's always-on tree and 43 to the top's, which take 28 and 47 more tree buffers, and with the flops themselves about 0.5 mW in each slice and 0.6 mW in the top's own cells.
The top's hold margin at the fast corner fell from +0.089 ns to +0.036 ns, 6 ps above the goal of +0.03 ns, and the slice's rose from +0.042 ns to +0.063 ns.
The top's mutants: 29 of 30 caught, and mutant 17 of the configured draw (``core_rst_n`` inverted in the power-on reset's input) is now caught by the ``link_reset`` run, because release 2.1's token and echo are cleared only at power-on; mutant 32 survives as before.

DRC with the kit's extra rules ran on these layouts in runs of their own (``signoff/LEVEL.extra_rules.toml --only drc``): the slice passed (``drc`` 3 of 3 in 1,117 s) and the top passed (3 of 3 in 4,110 s, beside other runs).
