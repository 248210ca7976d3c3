r18: power of release 1.1 by group and unit
===========================================

Release 1.1 takes 68.4 mW on the workload run, and this record splits that figure by clock-tree group and by unit, as the baseline for release 2.0's clock power work, and compares it with the router's estimate at the clock tree stage.
Sign-off was not run again.
``scripts/power_groups.py`` (commit edb08be) read the outputs of sign-off run r17 on commit d89b024 (release 1.1), which were left in that run's build folder:

* ``build/signoff/evb_slice`` and ``build/signoff/imola_evb-eco`` (the ECO's top is release 1.1's top).
* In each, ``power/instances.tsv``, which is sign-off's power of every instance at the typical corner (1.20 V, 25 C) on the workload run (``test=workload,seed=1``, 148,466 ns), with its parasitics.
* ``layout/final.v``, the netlist that sign-off read, and the Liberty files that it read beside the table (``power/macro*.lib`` and the kit's typical standard-cell library).

.. code-block:: text

   make power-groups LEVEL=evb_slice POWER_SIGNOFF=<r17 build>/signoff
   make power-groups LEVEL=imola_evb-eco POWER_SIGNOFF=<r17 build>/signoff
   make power-groups-refusal POWER_SIGNOFF=<r17 build>/signoff

   power_groups: 56053 instances matched, 33471 of them physical cells that only the table lists
   power_groups: evb_slice 12.36 mW in all, its own cells 12.36 mW, leakage 0.007 mW, written to build/checks/power_evb_slice.txt and .json
   power_groups: 73448 instances matched, 47249 of them physical cells that only the table lists
   power_groups: imola_evb-eco 68.44 mW in all, its own cells 19.00 mW, leakage 0.008 mW, written to build/checks/power_imola_evb-eco.txt and .json
   power_groups: FAIL, instance u_cluster_store0.claims[0]$_DFF_PN0_ (sg13g2_sdfrbpq_1) of the netlist is not in the table
   power_groups: FAIL, build/checks/power_refusal/cut/power/instances.tsv:1000: unparsed line 'FILLER_105_1460	sg13g2_fill_2	0.0'
   power_groups: PASS, the table without a flop's row and the table with a line cut short were refused

The same figures came out when the script read ``layout/final.def`` in place of ``final.v``, and again with the script of commit 0cc94c3, whose top table adds a row of 0 W for the nets that the slices' outputs drive.

How the groups are formed
-------------------------

The script walks back from every clock pin of a flop, clock gate, SRAM or slice through buffers, inverters and clock gates to the clock ports.
A tree buffer is ungated when no clock gate lies between it and its port, so it switches in every cycle of its clock.
A flop or SRAM is on the ungated clock by the same rule.
Each group's power includes its own leakage, and the leakage of all cells is also given on its own.
The BIST clock pin of every SRAM (three in the slice, two in the top) is tied low and is left out of the trees.

The top's table gives each slice 0 W, because the slice's Liberty model carries no power.
Sign-off counts each slice with the 12.36 mW of the slice's own run, and the script does the same with the slice's table, so the top's own cells (19.00 mW) are shown apart from the whole block (68.44 mW).

Results
-------

.. list-table:: Release 1.1 by group, sign-off of run r17, typical corner, workload run
   :header-rows: 1

   * - Group
     - Slice cells
     - Slice mW
     - Top cells
     - Top mW
   * - Tree buffers, ungated
     - 333
     - 4.724
     - 561
     - 6.994
   * - Tree buffers behind clock gates
     - 1,291
     - 0.361
     - 1,558
     - 0.431
   * - Clock gates
     - 724
     - 1.503
     - 768
     - 1.531
   * - Flops on the ungated clock
     - 504
     - 2.674
     - 1,235
     - 6.123
   * - Flops on gated clocks
     - 3,534
     - 1.180
     - 4,536
     - 2.105
   * - SRAMs
     - 3
     - 1.293
     - 2
     - 0.711
   * - Logic, ties, other buffers and fill
     - 49,664
     - 0.624
     - 64,784
     - 1.107
   * - Own cells
     -
     - 12.358
     -
     - 19.002
   * - Leakage, included above
     -
     - 0.007
     -
     - 0.008
   * - Four slices, each from its own run
     -
     -
     - 4
     - 49.434
   * - Whole block
     -
     - 12.358
     -
     - 68.435

The slice's index SRAM takes 1.013 mW and its hit SRAMs 0.132 and 0.147 mW.
The top's two event SRAMs take 0.356 and 0.355 mW.
All five are on the ungated clock.

.. list-table:: Release 1.1 by unit, in mW, with the flops on the ungated clock of each unit
   :header-rows: 1

   * - Unit
     - Tree
     - Gates
     - Flops
     - Ungated flops
     - SRAMs
     - Logic
     - Total
   * - slice: clock tree
     - 2.67
     - 0.01
     -
     -
     -
     -
     - 2.68
   * - slice: ``u_context_table``
     - 0.72
     - 0.53
     - 0.48
     - 27 of 1,215
     -
     - 0.12
     - 1.85
   * - slice: ``u_read_pipeline``
     - 0.27
     - 0.05
     - 0.91
     - 182 of 278
     -
     - 0.05
     - 1.27
   * - slice: ``u_cluster_store0``
     - 0.53
     - 0.35
     - 0.33
     - 53 of 999
     -
     - 0.04
     - 1.25
   * - slice: ``u_cluster_store1``
     - 0.40
     - 0.35
     - 0.33
     - 53 of 999
     -
     - 0.04
     - 1.12
   * - slice: ``u_index_ram``
     - 0.01
     -
     -
     -
     - 1.01
     - 0.01
     - 1.04
   * - slice: ``u_hit_write1``
     - 0.12
     - 0.05
     - 0.60
     - 54 of 150
     -
     - 0.11
     - 0.88
   * - slice: ``u_hit_write0``
     - 0.11
     - 0.04
     - 0.59
     - 54 of 150
     -
     - 0.10
     - 0.85
   * - slice: ``u_issue``
     - 0.08
     - 0.04
     - 0.19
     - 16 of 52
     -
     - 0.06
     - 0.37
   * - slice: ``u_trigger_receive``
     - 0.09
     - 0.00
     - 0.25
     - 52 of 61
     -
     - 0.01
     - 0.34
   * - slice: ``u_index_write``
     - 0.04
     - 0.04
     - 0.10
     - 2 of 43
     -
     - 0.04
     - 0.21
   * - slice: ``u_fragment_out``
     - 0.04
     - 0.03
     - 0.09
     - 11 of 91
     -
     - 0.03
     - 0.19
   * - slice: ``u_hit_ram0``, ``u_hit_ram1``
     - 0.02
     -
     -
     -
     - 0.28
     - 0.01
     - 0.31
   * - top: ``u_slice0`` to ``u_slice3``
     - 0.08
     -
     -
     -
     -
     - 0.20
     - 49.71
   * - top: ``u_frag_merge``
     - 1.94
     - 0.92
     - 2.19
     - 386 of 3,207
     -
     - 0.15
     - 5.20
   * - top: clock tree
     - 3.04
     -
     -
     -
     -
     -
     - 3.04
   * - top: ``u_counters``
     - 0.62
     -
     - 1.78
     - 342 of 342
     -
     - 0.05
     - 2.46
   * - top: ``u_trigger_queue``
     - 0.40
     - 0.26
     - 1.50
     - 113 of 953
     -
     - 0.25
     - 2.42
   * - top: ``u_event_buffer``
     - 0.39
     - 0.04
     - 0.86
     - 181 of 306
     - 0.71
     - 0.13
     - 2.13
   * - top: ``u_link_crossing``
     - 0.70
     - 0.24
     - 0.89
     - 111 of 652
     -
     - 0.15
     - 1.98
   * - top: ``u_bx_counter``
     - 0.08
     - 0.01
     - 0.37
     - 60 of 70
     -
     - 0.10
     - 0.56
   * - top: ``u_framer``
     - 0.06
     - 0.05
     - 0.25
     - 21 of 114
     -
     - 0.07
     - 0.43
   * - top: ``u_axi_regs``
     - 0.10
     -
     - 0.27
     - 0 of 104
     -
     - 0.01
     - 0.37
   * - top: ``u_clock_reset`` and the top's own registers
     - 0.02
     - 0.01
     - 0.12
     - 21 of 23
     -
     - 0.00
     - 0.14

A tool-made cell (a tree buffer, clock gate, repair buffer or merged gate) takes the unit of the flops and macros its clock reaches, or of most of its loads.
Tree buffers whose sinks lie in more than one unit form the unit "clock tree".
The full tables, with the gated and ungated parts apart, are in ``build/checks/power_evb_slice.txt`` and ``build/checks/power_imola_evb-eco.txt``.

Differences from the figures quoted for release 1.1
---------------------------------------------------

Every total agrees: 12.36 mW for the slice, 19.00 mW for the top's own cells and 68.44 mW for the whole block, as well as the flops (4,038 cells and 3.85 mW in the slice, 5,771 and 8.23 mW in the top), the clock gates (724 and 1.50 mW, 768 and 1.53 mW), the SRAMs (1.29 and 0.71 mW) and the 504 flops of the slice on the ungated clock.
The other figures differ by definition:

* The tree has 3 buffers more in the slice (1,624 cells, 5.09 mW against 1,621 and 5.06 mW) and 2 more in the top (2,119 cells, 7.43 mW against 2,117 and 7.41 mW).
  These are the ``sg13g2_buf_8`` cells ahead of each SRAM's clock pin (``u_index_ram_u_sram_clock_buffer`` and the like, 0.010 mW each), which the trace finds on the tree, whereas the quoted count took only the cells named ``clkbuf_``.
  Their power moves from logic to the tree, which is why logic is 0.62 mW here against the quoted 0.65 mW of logic and leakage in the slice, and 1.11 against 1.13 mW in the top.
* The quoted 429 tree buffers that toggle in the slice (5.00 mW) and 660 in the top (7.24 mW) are the ``clkbuf_`` cells over 1 uW each, and the script gives the same count (432 and 662 with the SRAMs' buffers).
  By the structure, only 333 buffers of the slice (4.72 mW) and 561 of the top (6.99 mW) lie on the ungated tree.
  The other 99 of the slice (0.30 mW) and 101 of the top (0.27 mW) sit behind clock gates that are open in most cycles, so they toggle nearly as often.
* The top has 1,235 flops on the ungated clock (6.12 mW), not about 2,000.
  The quoted 1,997 (7.68 mW) are the flops over 1 uW each, of which 762 are behind gates that are mostly open: 337 in the trigger queue, 213 in the link crossing, 104 AXI registers on the AXI clock and 71 in the framer.
  By unit, the ungated flops are 386 in the merge, 342 in the counters, 181 in the event buffer, 113 in the trigger queue and 111 in the link crossing, against 398, 342, 180, 450 and 294 counted by power.

For release 2.0 the busy gated groups matter as well as the ungated ones, because a gate that is open nearly every cycle saves almost nothing.

The estimate at the clock tree stage
------------------------------------

``make power-estimate-slice`` and ``make power-estimate-top`` (commit 0cc94c3, with ``FLOW_THREADS=4 THREADS=4``) estimate the power in the router from the clock stage's database, before routing.
The workload run of the project's own simulation (``build/sim/workload/workload.vcd``, seed 1, 148,466 ns, ``BENCH PASS``) gives the activity.
Each register bit is found in it by the name in synthesis' register record, the SRAMs' pins and the slices' outputs by their instance names, and the data inputs by port name.
The logic between them, the clock gates' enables included, takes the router's propagated activity.
For the slice the register activity is exactly sign-off's (``u_cluster_store0.claims[0]`` toggles 9.23 million times a second and is high 11.0% of the time in both).

The slice was built again in this worktree from commit 7fe52ce with 4 threads (``make final-slice``, 58 s), and its final DEF is byte for byte that of r17, so the slice's estimate and sign-off's figure describe the same layout.
The top was built from the same commit up to its clock stage; its RTL is release 1.1's, but its layout is a fresh one and not the ECO's that sign-off judged.

.. code-block:: text

   power_activity: 4038 register bits, 558 pins of SRAMs and outputs of blocks, 111 input ports, 1 clock ports left to the clock definitions, 0 records not kept
   flow: workload activity set on 111 input ports and 4596 pins
   power_groups: evb_slice 11.71 mW in all, its own cells 11.71 mW, leakage 0.007 mW
   power_activity: 5771 register bits, 976 pins of SRAMs and outputs of blocks, 359 input ports, 2 clock ports left to the clock definitions, 0 records not kept
   flow: workload activity set on 359 input ports and 6747 pins
   power_groups: imola_evb 62.66 mW in all, its own cells 15.80 mW, leakage 0.008 mW

.. list-table:: The estimate at the clock tree stage against sign-off (r17), in mW, typical corner, workload run
   :header-rows: 1

   * - Group
     - Slice estimate
     - Slice sign-off
     - Slice, sign-off's power engine on the clock stage
     - Top estimate
     - Top sign-off (ECO layout)
   * - Tree buffers, ungated
     - 4.892
     - 4.724
     - 5.022
     - 6.724
     - 6.994
   * - Tree buffers behind clock gates
     - 0.565
     - 0.361
     - 0.566
     - 0.544
     - 0.431
   * - Clock gates
     - 1.532
     - 1.503
     - 1.582
     - 1.516
     - 1.531
   * - Flops on the ungated clock
     - 1.675
     - 2.674
     - 2.699
     - 3.606
     - 6.123
   * - Flops on gated clocks
     - 0.928
     - 1.180
     - 1.548
     - 1.385
     - 2.105
   * - SRAMs
     - 1.293
     - 1.293
     - 1.292
     - 0.711
     - 0.711
   * - Logic
     - 0.829
     - 0.624
     - 0.854
     - 1.319
     - 1.107
   * - Own cells
     - 11.713
     - 12.358
     - 13.563
     - 15.804
     - 19.002
   * - Whole block, slices each from their own table
     -
     -
     -
     - 62.657
     - 68.435

The estimate is 0.65 mW (5.2%) under sign-off in the slice, and 5.78 mW (8.4%) under it for the whole block, of which 2.58 mW are the four slices.
The causes were separated with one more run, which is not part of the flow: OpenROAD, whose power engine sign-off uses, read the slice's clock-stage DEF with the same activity and gave 13.56 mW.

* The router counts a flop's clock-pin energy once per edge, and sign-off's engine about twice.
  For ``u_fragment_out.frag_last`` with every pin given sign-off's activity, the router gives 2.64 uW and OpenROAD 5.25 uW (sign-off 5.27 uW), while the kit's Liberty gives about 10.8 fJ for each clock edge at that slew, which at 240 million edges a second is 2.6 uW.
  The clock pin of ``sg13g2_sdfrbpq_1`` has state-dependent internal power groups beside one without a condition, and sign-off's engine seems to add the latter to the former.
  This takes 1.02 mW off the slice's ungated flops and 0.62 mW off its gated ones, and most of the top's 3.24 mW.
* Propagated enables open the clock gates more often than the simulation does.
  With sign-off's engine, the gated flops take 1.55 mW against sign-off's 1.18 mW and the trees behind the gates 0.57 against 0.36 mW.
* Placement parasitics give the ungated tree 0.17 to 0.30 mW more than sign-off's extraction, and logic with propagated activity takes about 0.2 mW more.

The SRAMs agree to the microwatt once their enables and addresses come from the simulation; with propagated enables the top's event SRAMs came out at 3.91 mW against 0.71 mW.
An idea should therefore be judged by the change in each group of the estimate, and the flops' part of a saving must be roughly doubled to read as sign-off will see it.

What was not checked
--------------------

The grouping reads sign-off's table as it is and does not check how sign-off computed it.
Sign-off's activity comes from a simulation without cell delays, so glitch power is not in any figure.
Whether a gate is mostly open is judged here from the power of the buffers and flops behind it, not from the gate's enable activity.
The estimate's own scripts have no planted-fault target of their own; the activity mapping stops with an error on a signal that it cannot find in the simulation, which was seen once on the top's one-bit synchronizer stages before their naming was handled.
The top's estimate was not compared on the ECO's layout, which has no clock-stage database.
