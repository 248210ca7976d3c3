r19: clock gates joined by enable, on release 1.1's RTL
========================================================

Synthesis splits every enable group into gates of 4 to 6 flops, because the kit's only clock gate (sg13g2_slgcp_1) has drive 1 and the library's fanout limit is 8.
Each of those gates toggles in every cycle at its clock pin and needs its own branch of the always-on tree, so release 1.1's slice spends 1.50 mW in 724 gates and 4.72 mW in 333 always-on tree buffers (r18).

Commit 73d27a2 changes the flow only.
The scan stage joins the gates that share clock, enable and test enable into one gate for the group (``flow/lib/clock_gates.tcl``), the clock stage places each gate at the centre of its flops (``flow/lib/clock.tcl``), and the tree of each level is built with roots of drive 8, sinks clustered in eights within 100 µm and leaf buffers of drive 4 or 8 (``flow/evb_slice/clock.tcl``, ``flow/imola_evb/clock.tcl``).
Both levels were laid out again from release 1.1's RTL on that commit, and the sign-off command ran its power check alone (``--only power``) on each.
``scripts/power_groups.py`` split the results by group and unit, as in r18.

The first try kept roots of drive 16 and clustered sinks within 60 µm.
Each gate of a few flops then drove two leaf buffers of drive 4 or one root of drive 16, and the slice's tree kept 1,544 buffers, 232 of them always on.
With roots of drive 8, clusters within 100 µm and leaf buffers of drive 4 or 8, 287 of the slice's 289 gates drive exactly one leaf buffer of drive 8, where in release 1.1 513 gates drove two of drive 4 and 206 one of drive 16.

.. list-table:: Release 1.1 (r18) and the same RTL with its gates joined (r19)
   :header-rows: 1

   * - Figure
     - Release 1.1 (r18)
     - Gates joined (r19)
   * - clock gates in the slice
     - 724
     - 289
   * - always-on tree buffers in the slice
     - 333
     - 188
   * - all tree buffers in the slice
     - 1,624
     - 1,068
   * - slice power (mW)
     - 12.36
     - 9.20
   * - clock gates in the top
     - 768
     - 108
   * - top's own cells (mW)
     - 19.00
     - 15.24
   * - whole block, four slices with the top (mW)
     - 68.44
     - 52.06

The group tables of the slice and the top (typical corner, workload run):

.. code-block:: text

   Group                                             Cells   Internal mW  Switching mW  Leakage mW  Total mW
   clock tree buffers, ungated (toggle every cycle)     188        1.322         1.261       0.000     2.583
   clock tree buffers behind clock gates                880        0.185         0.129       0.001     0.314
   clock gates                                          289        0.568         0.013       0.000     0.582
   flops on the ungated clock                           504        2.583         0.075       0.000     2.659
   own cells                                                       7.348         1.850       0.006     9.205

   clock tree buffers, ungated (toggle every cycle)     356        2.357         2.155       0.000     4.513
   clock gates                                          108        0.218         0.008       0.000     0.226
   flops on the ungated clock                         1,235        5.942         0.143       0.001     6.086
   hardened blocks, each from its own run                 4       29.394         7.401       0.025    36.819
   own cells                                                      11.907         3.323       0.008    15.237
   whole block                                                    41.301        10.723       0.032    52.056

The gates and the always-on tree fall as expected, but the whole block stays 6 mW above its goal of 46.0 mW.
The flops on the ungated clock are untouched (504 in the slice at 2.66 mW, 1,235 in the top at 6.09 mW), because the RTL still loads them in every cycle, and the index SRAM still takes 1.01 mW.
Those are left to the RTL (r20).

Only the power check ran on these layouts.
Timing, DRC, LVS and the bench were not run on them, so the joined gates' timing is not checked here, and r20 gives the flow's routed slack only with the RTL's enables.
Which leaf buffers the slice's two other gates drive was not recorded.
