Integration notes
=================

imola-evb is handed to chip integration as one hard block, ``imola_evb``, of 4,214.40 µm by 1,394.82 µm (3.02 to 1).
Inside it the hardened slice ``evb_slice`` (1,039.68 µm by 1,039.50 µm) is placed four times in a row under the north edge, 1,055.04 µm apart, and the top's logic and the two event SRAMs fill a 333 µm strip along the south edge.
The block routes signals and its grid up to TopMetal1, and its supply pins are TopMetal1 straps.
TopMetal2 over the block belongs to the chip's grid.

The outline was fixed at RTL freeze from the routed utilization of the frozen slice (the specification, section Floorplan), and lowered by 34.02 µm when the second design review's cluster stores made the slice smaller.
It is the outline signed off in release 1.0 (r14) and kept by the order-queue ECO of release 1.1 (r17), a goal of the locked limits at both levels, and it will not grow.
Release 2.0 lowers it (see Release 2.0).

Release 1.1 is an ECO of release 1.0's top: the merge's order queue holds 16 triggers instead of 8, so that every one of a slice's 9 contexts can be used (the specification, section Release 1.1).
The slices, the pins, the pin order, the outline and the place of every unchanged cell of the top are those of release 1.0.

Release 2.0
-----------

Release 2.0 lowers the block's clock power and keeps its function, ports, pin order, layers and scan chains (the specification, section Release 2.0: clock power).
For chip integration the items below change, and the rest of these notes gives release 1.1's figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - outline of ``imola_evb``
     - 4,214.40 µm x 1,394.82 µm (3.02 to 1)
     - 4,214.40 µm x 1,353.24 µm (3.11 to 1)
   * - outline of ``evb_slice``
     - 1,039.68 µm x 1,039.50 µm
     - 1,039.68 µm x 997.92 µm
   * - north edge pins (``hit*``)
     - on the north edge at 1,394.82 µm
     - on the north edge at 1,353.24 µm, at the same x positions
   * - west and south edge pins
     - as in Pin order
     - unchanged
   * - power on the workload run
     - 68.4 mW, the slice 12.4 mW (r17)
     - 37.1 mW, the slice 6.1 mW (r21; goals 46.0 and 8.0 mW)

The block loses 41.58 µm (11 rows) at its north edge, because the slice is 11 rows shorter, while the south strip, the north gap, the slice pitch and the channels keep their sizes.
The hit pins stand straight above the slice pins that they feed, and the slice's width, its hit pins in the gap between its hit SRAMs and the slice pitch are unchanged, so each hit pin keeps its x position and only moves down with the edge.
The west column is centred beside the south strip and the link pins east of ``u_event_ram1``, neither of which moves, so those pins keep their places (about 46 µm to 294 µm above the lower edge on the west, from 3,940.32 µm on the south).
The TopMetal1 straps keep their pitch and x positions.

The rebuilt clock tree has fewer sinks, so the insertion delay changes, and the block's Liberty model carries the new one in its arcs.
The table gives the figures of ``make clock-insertion`` on the outputs of sign-off runs r17 (release 1.1) and r21 (release 2.0).
The mean arrival at the top's registers is where the port budgets count from, and it comes about 0.14 ns earlier at the slow corner.

.. list-table:: Clock insertion of ``imola_evb``, release 1.1 (r17) and release 2.0 (r21)
   :header-rows: 1

   * - Figure
     - slow, 1.1
     - slow, 2.0
     - fast, 1.1
     - fast, 2.0
   * - mean arrival of ``core_clk`` at the top's registers
     - 2.773 ns
     - 2.638 ns
     - 1.280 ns
     - 1.196 ns
   * - mean arrival of ``axi_clk`` at the AXI registers
     - 2.730 ns
     - 2.595 ns
     - 1.276 ns
     - 1.160 ns
   * - mean arrival of ``link_clk`` at the link registers
     - 0.603 ns
     - 0.619 ns
     - 0.257 ns
     - 0.260 ns
   * - ``core_clk`` clock tree path of the model, early to late
     - 1.944 to 2.934 ns
     - 1.973 to 2.783 ns
     - 0.922 to 1.354 ns
     - 0.915 to 1.304 ns
   * - ``link_clk`` clock tree path of the model, early to late
     - 0.551 to 0.578 ns
     - 0.582 to 0.604 ns
     - 0.249 to 0.269 ns
     - 0.266 to 0.278 ns
   * - ``axi_clk_out`` from ``core_clk``, rising, no slew or load
     - 2.634 ns
     - 2.445 ns
     - 1.242 ns
     - 1.109 ns

The port skew is 0.158 ns (0.080 ns in release 1.1) and the clock skew 0.331 ns (0.318 ns), and the model's paths are given at an input slew of 0.100 ns.
The slice's own mean arrival of ``core_clk`` falls from 1.475 ns to 1.209 ns (slow) and from 0.648 ns to 0.519 ns (fast), and the clock tree path of its model from 0.804 to 1.500 ns to 0.718 to 1.275 ns (slow) and from 0.386 to 0.701 ns to 0.336 to 0.567 ns (fast).

Release 2.1
-----------

Release 2.1 is the tape-out database (the specification, section Release 2.1: the tape-out database).
Its ports, pin order and positions, outline, layers, supply pins and scan chains' ports are those of release 2.0, and the function at the ports is the same.
For chip integration three things change.

* ``link_clk`` may stop or slow down at any time, through a reset of either side alone too. Release 2.0 asked for it to keep running through a core reset alone, and that condition is gone (see Resets).
* Both levels hold spare cells: 25 groups in each slice and 43 in the top's strip, each of 15 cells on the approved list, tied off, with its flop on the ungated ``core_clk`` (one group at the link crossing on ``link_clk``) and on its domain's scan chain. The hand-off carries their inventory per level (``spares/evb_slice.tsv`` and ``spares/imola_evb.tsv``: instance, cell, place, clock domain, chain). The core chains grow to 2,185 or 2,186 flops and the link chain to 108.
* The spare flops add sinks to the always-on trees, so the insertion moves, and the block's Liberty model carries the new insertion in its arcs. The power on the workload run is 39.7 mW for the block and 6.6 mW for each slice (r25; goals 46.0 and 8.0 mW).

.. list-table:: Clock insertion of ``imola_evb``, release 2.0 (r21) and release 2.1 (r25)
   :header-rows: 1

   * - Figure
     - slow, 2.0
     - slow, 2.1
     - fast, 2.0
     - fast, 2.1
   * - mean arrival of ``core_clk`` at the top's registers
     - 2.638 ns
     - 2.635 ns
     - 1.196 ns
     - 1.159 ns
   * - mean arrival of ``axi_clk`` at the AXI registers
     - 2.595 ns
     - 2.635 ns
     - 1.160 ns
     - 1.177 ns
   * - mean arrival of ``link_clk`` at the link registers
     - 0.619 ns
     - 0.694 ns
     - 0.260 ns
     - 0.285 ns
   * - ``core_clk`` clock tree path of the model, early to late
     - 1.973 to 2.783 ns
     - 1.888 to 2.765 ns
     - 0.915 to 1.304 ns
     - 0.848 to 1.285 ns
   * - ``link_clk`` clock tree path of the model, early to late
     - 0.582 to 0.604 ns
     - 0.650 to 0.678 ns
     - 0.266 to 0.278 ns
     - 0.292 to 0.301 ns
   * - ``axi_clk_out`` from ``core_clk``, rising, no slew or load
     - 2.445 ns
     - 2.484 ns
     - 1.109 ns
     - 1.130 ns

The port skew is 0.127 ns (0.158 ns in release 2.0) and the clock skew 0.297 ns (0.331 ns).
The slice's own mean arrival of ``core_clk`` moves from 1.209 ns to 1.309 ns (slow) and from 0.519 ns to 0.548 ns (fast), and the clock tree path of its model from 0.718 to 1.275 ns to 0.578 to 1.258 ns (slow) and from 0.336 to 0.567 ns to 0.276 to 0.572 ns (fast).
Flat timing of the four slices and the top meets setup at +1.184 ns (slow) and hold at +0.036 ns (fast), and the block's Liberty model gives the flat slack of every port within -0.296 and +0.030 ns at the slow corner (r25).

Release 2.2
-----------

Release 2.2 mends two faults of the top's RTL (the specification, section Release 2.2: first BX and latency range) and lays the top out again; the slice is release 2.1's, byte for byte.
Ports, pin order and positions, outline, layers, supply pins and the scan chains' ports are those of release 2.1.
For chip integration:

* After a core reset the hits sampled at E+2, E+3 and E+4 of ``core_clk`` arrive in BX 0, E being the first edge that samples ``core_rst_n`` at 1 (interface, BX count). Release 2.1 lost the hits of E+2 from every event.
* ``LATENCY_MAX`` holds 17 bits: the whole first-word latency up to 131,071 cycles, and 131,071 for any longer one. Release 2.1 read a latency of 65,536 + n cycles as n.
* The top holds 42 spare groups (630 cells, ``spares/imola_evb.tsv`` in the hand-off) where release 2.1 held 43. The core chains hold 2,188 or 2,189 flops and the link chain 109.
* The power on the workload run is 39.83 mW for the block and 6.62 mW for each slice (r27; goals 46.0 and 8.0 mW).

.. list-table:: Clock insertion of ``imola_evb``, release 2.1 (r25) and release 2.2 (r27)
   :header-rows: 1

   * - Figure
     - slow, 2.1
     - slow, 2.2
     - fast, 2.1
     - fast, 2.2
   * - mean arrival of ``core_clk`` at the top's registers
     - 2.635 ns
     - 2.527 ns
     - 1.159 ns
     - 1.109 ns
   * - mean arrival of ``axi_clk`` at the AXI registers
     - 2.635 ns
     - 2.493 ns
     - 1.177 ns
     - 1.107 ns
   * - mean arrival of ``link_clk`` at the link registers
     - 0.694 ns
     - 0.451 ns
     - 0.285 ns
     - 0.193 ns
   * - ``core_clk`` clock tree path of the model, early to late
     - 1.888 to 2.765 ns
     - 1.824 to 2.716 ns
     - 0.848 to 1.285 ns
     - 0.799 to 1.286 ns
   * - ``link_clk`` clock tree path of the model, early to late
     - 0.650 to 0.678 ns
     - 0.451 to 0.460 ns
     - 0.292 to 0.301 ns
     - 0.212 to 0.219 ns
   * - ``axi_clk_out`` from ``core_clk``, rising, no slew or load
     - 2.484 ns
     - 2.338 ns
     - 1.130 ns
     - 1.056 ns

The port skew is 0.234 ns (0.127 ns in release 2.1) and the clock skew 0.356 ns (0.297 ns).
The slice's clock insertion is release 2.1's.
Flat timing of the four slices and the top meets setup at +1.132 ns (slow) and hold at +0.063 ns (fast), and the block's Liberty model gives the flat slack of every port within -0.236 and +0.016 ns at the slow corner (r27).

Hand-off views
--------------

The set follows the views that a flat chip-level analysis reads (Digital on Top methodology for MAPS, sections How to handle timing in large chips? and Full flat timing verification): a netlist, one SPEF per corner and one SDC per analysis view.
``make release`` writes it to ``build/handoff/`` from the routed slice and top, the same layouts that sign-off judges, and from a clean checkout it runs the whole flow first.
``make handoff`` alone writes the same set from the layouts as they are built.
Release 1.1's set was written from the order-queue ECO's top (r17), release 2.0's from the top of r21, release 2.1's from that of r26 and release 2.2's from that of r28.
For a later ECO of the top, ``make eco-handoff ECO=NAME`` writes the set of the ECO's top to ``build/handoff_imola_evb_eco_NAME/``, with the routed slice.
Every file in the table is built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``imola_evb.gds``
     - the top's layout merged with the slice's layout and the kit's SRAM layouts, pins on their drawing and pin layers, the same file that sign-off's DRC and LVS read
   * - LEF abstract
     - ``imola_evb.lef``
     - outline 4,214.40 µm x 1,394.82 µm, the 481 signal pins with the layer and shape that the floorplan gave them, VDD and VSS pins on the TopMetal1 straps, obstructions on Metal1 to TopMetal1 and none on TopMetal2
   * - Liberty timing model
     - ``imola_evb_slow.lib``, ``imola_evb_typ.lib``, ``imola_evb_fast.lib``
     - one file per corner, each written with only that corner loaded: slow (1.08 V, 125 °C), typical (1.20 V, 25 °C), fast (1.32 V, -40 °C for cells, -55 °C for SRAMs)
   * - netlist
     - ``imola_evb.v``
     - gate-level Verilog of the top and of the module ``evb_slice``, which is placed as ``u_slice0`` to ``u_slice3``, scan chains stitched
   * - SPEF
     - ``spef/imola_evb_CORNER.spef``, ``spef/evb_slice_CORNER.spef``
     - one per corner (slow, typ, fast) for the top and for the slice
   * - SDC, ``func``
     - ``imola_evb.func.sdc``
     - ``core_clk`` 8.333 ns, ``axi_clk`` generated on the AXI clock gate (edges 1, 2 and 5 of ``core_clk``), a generated clock on ``axi_clk_out``, ``link_clk`` 12.5 ns asynchronous, the port budgets of the specification, the bounded link crossing
   * - SDC, ``shift``
     - ``imola_evb.shift.sdc``
     - both clock ports at 40 ns, ``scan_en`` and ``test_mode`` held at 1, scan ports at 12 ns
   * - pin order
     - ``imola_evb.pins``
     - every signal pin with its direction, edge, order along the edge, layer, centre and size (see Pin order)
   * - manifest
     - ``MANIFEST``
     - the commit and whether the working tree was clean, the source of each SPEF, and the SHA-256 of every other file

The abstract is written from the routed top.
Its supply pins are the whole TopMetal1 straps, including the slices' own straps and the short bridges that join them to the top's, so you can drop TopMetal2 vias anywhere along a strap.
Three VDD straps lie in the channels just east of slices 0 to 2, and they are drawn only in the south strip and in the north gap.
Each signal pin carries the antenna gate, diffusion and metal areas that the router computed from the routed top.
Each input of the block has an antenna diode (sg13g2_antennanp) beside its port buffer, placed by the flow, 368 in all, and ``test_mode``, which has no port buffer, has one beside each of its 8 gates.
You still check antennas on the merged GDS.

The timing model is written from the routed top with propagated clocks, so every arc includes the clock tree's insertion delay from ``core_clk``.
It is timed with the same parasitics as the hand-off SPEF of its corner, and the manifest names them.
The constraints that it is written from leave out the ``set_driving_cell`` lines, because the model would otherwise count the port driver into every arc.
It leaves out the paths inside the slices, which only a flat analysis times.
Path exceptions that name points inside the block can't be kept at its pins, so the model can be tighter than the layout.

``make check-liberty`` reads the model as you would: as a single instance in a wrapper netlist under the functional constraints, at each corner, and it holds every port's setup and hold slack to flat timing of the routed slices and top with both levels' sign-off parasitics.
Both sides count the port budgets from the same arrival, that of the flat run's register nearest the mean clock arrival (late for setup, early for hold), so the difference between the two slacks is only what the model folds into its arcs.
A positive difference, model slack above flat slack, means that the model is optimistic at that port.
The model may be optimistic by 30 ps at most, for the interpolation of its tables.
It may be pessimistic by the late-early spread of the clock at the AXI registers plus those 30 ps, because it can't credit the clock path that ``axi_clk_out`` shares with the AXI registers.
The reset inputs are listed and not compared, because their bound ignores the clock latency that the model holds in its arcs.
The check writes the figures of every port to ``build/checks/liberty/CORNER/ports.tsv`` and the extremes of the corner to ``summary.tsv`` beside it.

The top's model folds the slices' own timing models into its arcs, and these are written from sign-off's parasitics of the routed slice, the same extraction that flat timing reads.
The slices' flow views, which the top's layout and its own sign-off read, come from the flow's extraction with the kit's nominal rules, in which the slices' clocks arrive up to 90 ps earlier, and a top model built on them was optimistic in hold at the slices' inputs by up to 0.113 ns (release 1.0 layouts, r15).

The figures below are those of the release 1.1 layouts, read by this check as model slack minus flat slack (r17).
Each corner compares 469 ports in 938 setup and hold checks, and all 938 are within the limits at every corner.
Six reset and test inputs are listed and not compared, and 12 checks have no path on either side.

.. list-table:: The Liberty model against flat timing, release 1.1 (r17)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Limits
   * - slow
     - -0.262 ns (``s_axi_wdata[14]``) to +0.006 ns (``hit2_data[0]``)
     - -0.256 ns (``s_axi_wdata[28]``) to +0.007 ns (``link_data[49]``)
     - -0.306 ns, +0.030 ns
   * - typical
     - -0.175 ns (``s_axi_wdata[14]``) to +0.005 ns (``hit2_data[2]``)
     - -0.170 ns (``s_axi_wdata[28]``) to +0.006 ns (``link_data[57]``)
     - -0.212 ns, +0.030 ns
   * - fast
     - -0.123 ns (``s_axi_wdata[9]``) to +0.005 ns (``link_ready``)
     - -0.121 ns (``s_axi_wdata[8]``) to +0.005 ns (``scan_out[11]``)
     - -0.159 ns, +0.030 ns

.. list-table:: Model slack minus flat slack by port, release 1.1 (r17)
   :header-rows: 1

   * - Ports
     - Check
     - slow
     - typical
     - fast
   * - ``s_axi_*``
     - setup and hold
     - -0.262 to -0.176 ns
     - -0.174 to -0.130 ns
     - -0.123 to -0.105 ns
   * - ``hit*_data``, ``hit*_valid``
     - setup
     - +0.005 to +0.006 ns
     - +0.004 to +0.005 ns
     - +0.003 to +0.004 ns
   * - ``hit*_data``, ``hit*_valid``
     - hold
     - -0.007 to -0.006 ns
     - -0.006 to -0.004 ns
     - -0.004 to -0.003 ns
   * - all other ports
     - setup and hold
     - -0.010 to +0.007 ns
     - -0.007 to +0.006 ns
     - -0.006 to +0.005 ns

The model errs on the pessimistic side at the AXI ports, by the part of the AXI registers' clock path that ``axi_clk_out`` shares, and it is within 10 ps of flat timing at every other port, optimistic by 7 ps at most.
You can close timing on the model as it is, without margin of your own, and the AXI ports then keep 0.105 to 0.262 ns more slack than the layout has.

In run r14 the check still counted the model's budgets from its clock pin plus the middle of its insertion, and allowed the flat skew of ``core_clk`` plus 30 ps.
That reference lies ahead of the flat run's, so each difference it gave held the distance between the two references besides the model's own error.

.. list-table:: Largest difference with the budgets counted from the model's clock pin, release 1.0 (r14 layouts)
   :header-rows: 1

   * - Corner
     - Difference
     - Reference ahead, late and early
     - Share of the reference
     - Share of the model
   * - slow
     - +0.434 ns, ``scan_in[1]`` setup
     - 0.416 ns, 0.152 ns
     - +0.416 ns
     - +0.018 ns
   * - typical
     - -0.270 ns, ``scan_out[4]`` setup
     - 0.265 ns, 0.091 ns
     - -0.265 ns
     - -0.005 ns
   * - fast
     - -0.175 ns, ``scan_out[4]`` setup
     - 0.170 ns, 0.050 ns
     - -0.170 ns
     - -0.004 ns

``make check-liberty-refusal`` shows the check refusing a model without the arcs of ``trig_bx_reset``, one whose ``link_valid`` comes 1 ns later, and one whose ``link_valid`` comes 0.1 ns earlier, which the old tolerance passed.

The netlist links on its own with the kit's standard cells and the two SRAMs, and ``make handoff`` checks that before it takes the file.
Read the slice's SPEF once under each instance path (``read_spef -path u_slice0``, and so on).
The SPEF comes from the sign-off run's extraction, in which the slow corner has maximum and the fast corner minimum capacitance.
Where no sign-off run of the same layout exists, ``make handoff`` takes the flow's own extraction, which uses the kit's nominal rules at every corner, and the manifest says so for each file.

The layout flow, sign-off and these views read the standard-cell Liberty of the OpenROAD flow's IHP SG13G2 platform (revision 0.1.3).
The kit's own Liberty (revision 0.1.4) differs, among others, in its input pin capacitance ranges, and the top's slack read with it differs by a few tens of picoseconds.
Use the platform's files when you compare figures with these views.

The constraints count the port budgets from the mean clock arrival at the block's own registers.
In the flow, a procedure of the sign-off command computes that arrival.
The hand-off SDC files contain a standalone ``at_mean_arrival`` in its place, which needs only OpenSTA's own commands.
Set ``::clock_tree_built`` to 1 before you read them on the routed block, so that the clocks are propagated.
In a flat analysis it leaves out the slices' registers, so the budgets count from the same arrival as in sign-off, which reads the slices by their Liberty models.
Where several registers lie equally near the mean, it may take another register than sign-off does, at the same arrival.

Pin order
---------

Pins are placed by edge in the order below.
Within a bus the bits go from bit 0 upward, and layers alternate between the two listed.
Each hit pin stands straight above the slice pin that it feeds, so the top's routes into the slices do not cross.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Pitch and layers
   * - north, west to east
     - for each slice k, ``hit(2k)_data``, ``hit(2k)_valid``, ``hit(2k+1)_data``, ``hit(2k+1)_valid`` above the gap between its hit SRAMs (channel N carries matrix columns 64N to 64N+63)
     - 1.92 µm within a slice, Metal2 and Metal4
   * - west, south to north, centred on the strip
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``core_rst_n``, ``axi_rst_n``, ``core_clk``, ``axi_clk_out``, ``s_axi_*`` in name order, ``trig_valid``, ``trig_id``, ``trig_bx``, ``trig_bx_reset``
     - 1.68 µm, Metal3 and Metal5
   * - south, west to east, east of ``u_event_ram1``
     - ``link_clk``, ``link_rst_n``, ``link_ready``, ``link_valid``, ``link_last``, ``link_data``
     - 1.92 µm, Metal2 and Metal4

The east edge has no pins.
The west column runs from about 46 µm to 294 µm above the block's lower edge, and the link pins start at 3,940.32 µm from its west edge.

``imola_evb.pins`` lists the pins as the routed top places them, one line for each signal pin.
Lines that start with ``#`` are comments, and the first of them names the DEF that the file was written from.
VDD and VSS are not listed, because their pins are the TopMetal1 straps of the abstract.
The columns are separated by blanks.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``pin``
     - port name, a bus bit as ``name[bit]``
   * - ``direction``
     - ``input`` or ``output``
   * - ``edge``
     - ``north``, ``west`` or ``south``
   * - ``order``
     - place along the edge from 1, west to east on the north and south edges, south to north on the west edge
   * - ``layer``
     - metal layer of the pin
   * - ``x``, ``y``
     - centre of the pin shape in µm from the block's lower left corner
   * - ``width``, ``height``
     - size of the pin shape in µm

The routed top has 264 pins on the north edge, 148 on the west edge and 69 on the south edge.

Rebuilding the views
--------------------

``make handoff`` rebuilds whatever is older than the layout that it comes from, and ``make all`` runs first where a layout is missing.
Run sign-off at both levels first (``make signoff``), so that the timing models and the SPEF come from sign-off's extraction.
Keep ``FLOW_THREADS`` at the value that the layouts were built with, because the thread count is part of each stage's stamp, and another value rebuilds every stage.

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - From
   * - GDS
     - ``make final-top``, copied
     - ``build/imola_evb/final/final.gds``
   * - LEF abstract, Liberty timing models
     - ``make views-top``, one router session for each corner, the abstract in the slow one
     - the routed top, its SPEF as below, and ``constraints/imola_evb.func.sdc`` without its ``set_driving_cell`` lines
   * - netlist
     - ``make handoff``, joined and linked
     - ``build/imola_evb/final/final.v`` and ``build/evb_slice/final/final.v``
   * - SPEF
     - ``make signoff`` at both levels, copied by ``make handoff``
     - ``build/signoff/LEVEL/parasitics/CORNER.spef`` where the run's report gives the SHA-256 of the same final DEF, else ``build/LEVEL/views/LEVEL_CORNER.spef``
   * - SDC
     - ``make handoff``
     - ``constraints/imola_evb.func.sdc`` and ``constraints/imola_evb.shift.sdc``, with ``scripts/mean_arrival.tcl`` in place of sign-off's procedure
   * - pin order
     - ``make handoff``, by ``scripts/pin_order.py``
     - ``build/imola_evb/final/final.def``

``make check-lef`` holds the abstract to the routed top: the outline, the pin names, directions, layers and shapes, the supply straps, and the edges of the floorplan, with the hit channels in matrix column order and no pin on the east edge.
``make handoff`` runs the same check before it takes the abstract.
``make check-lef-refusal`` shows the check refusing four damaged copies: a pin moved to the east edge, a pin moved to another layer, a pin left out and a supply strap moved off its metal.
``make check-netlist-refusal`` shows the link check refusing the top's netlist without the slice's module.

Clocks
------

``core_clk`` enters on the west edge, beside the strip.
The block's Liberty model carries the clock tree's insertion delay from that pin in its arcs, so you time the block with an ideal clock at its pin.
Each slice has its own clock tree, and the top's tree reaches each slice's clock pin earlier than the top's own registers by the slice's insertion delay, so the slices' registers are clocked together with the top's.
The table gives the flat arrival of ``core_clk`` at the clock pins of all registers of the four slices and the top, late and with the derates, from the release run r17.
The ECO's 347 new flops hang on their own gated branches, which tap the tree beside the order queue's, and they arrive up to 69 ps later than the latest register of release 1.0 at the slow corner.

.. list-table:: ``core_clk`` insertion delay and skew, flat
   :header-rows: 1

   * - Corner
     - Top's registers
     - Slices' registers
     - All registers
     - Skew
   * - slow
     - 2.761 to 3.095 ns
     - 2.612 to 2.905 ns
     - 2.612 to 3.095 ns
     - 0.483 ns
   * - typical
     - 1.800 to 2.000 ns
     - 1.704 to 1.920 ns
     - 1.704 to 2.000 ns
     - 0.296 ns
   * - fast
     - 1.255 to 1.408 ns
     - 1.177 to 1.345 ns
     - 1.177 to 1.408 ns
     - 0.231 ns

Inside each level the SRAM clock pins are clocked about 0.6 ns (slow corner) ahead of the flops, for SRAM hold.
You see none of this at the block's pins, but a flat analysis must keep the propagated clocks of both levels.

``axi_clk_out`` is a forwarded clock.
Clock the AXI master from it, and time the ``s_axi_*`` ports against it (7.5 ns in and out of 16.667 ns, with a minimum of 0.0 ns both ways).
Inside the block its branch is balanced with the branch to the AXI registers, so hold at the AXI inputs depends only on the master's clock-to-output and on the wires between the master and the block.
At chip level, the master's launch on ``axi_clk_out`` plus its wire to the block must be at least 0.0 ns after the block's capture edge, as the SDC states; check that with the master's own timing and the chip's wires.
In the block's Liberty model the AXI registers are checked at every core clock edge, because the model cannot express the divided clock.
Give those arcs a setup multicycle of 2 between ``axi_clk_out`` and ``core_clk``, as the model check does.
The model reads the AXI ports 0.18 to 0.26 ns pessimistic at the slow corner (r17), since it cannot credit the clock path that the forwarded clock shares with the AXI registers.

``link_clk`` is asynchronous to ``core_clk``, and the link port is timed against it alone (5.0 ns of 12.5 ns).

Resets
------

Each clock domain has its own active-low reset input, ``core_rst_n``, ``axi_rst_n`` and ``link_rst_n``.
Each is asserted asynchronously, except the AXI reset, and released through a two-stage synchronizer on its own clock, so the logic leaves reset at the second edge after the input rises.
A hit, trigger or AXI request presented in the first cycle after that is taken.
Drive the inputs from the chip's reset controller with no timing relation to the clocks.
The SDC bounds each reset port to one core period into its synchronizer and leaves its hold free.
A reset of one domain alone leaves the other two running and consistent (interface chapter, section Resets of one domain).
After a core reset the BX count runs unsynchronized until the next ``trig_bx_reset``, so send one after every core reset.
At power-on, assert the core and link resets together, because only then are the write pointer and trailer count of the link crossing cleared.
``link_clk`` may stop or slow down at any time, through a reset of either side alone too, for example while a PLL relocks. The link side then sends only words that the core pushed, each once, and the flush after a reset ends once both clocks run (the specification, section Release 2.1: the tape-out database).

Scan
----

All flops are scan flops, and the chains are stitched in the layout.
In the ``shift`` mode both clock ports run at 25 MHz (40 ns) and ``scan_en`` and ``test_mode`` are held at 1.
``test_mode`` opens the AXI clock gate and holds the synchronized resets inactive, so chain 10 shifts on ``core_clk`` too.
Scan data enters on ``scan_in[11:0]`` and leaves on ``scan_out[11:0]`` on the west edge, with 12 ns of input and output delay of the 40 ns period.
Each chain holds the flops of one clock domain, because lockup latches are off the cell list.

.. list-table:: Scan chains (release 1.1)
   :header-rows: 1

   * - Chains
     - Clock in shift
     - Flops in each chain
     - What the chain holds
   * - 0, 1
     - ``core_clk``
     - 2,172
     - one of slice 0's two chains (2,019 flops), then 153 of the top's core flops
   * - 2, 4 to 7
     - ``core_clk``
     - 2,171
     - one of a slice's two chains (2,019 flops), then 152 of the top's core flops
   * - 3
     - ``core_clk``
     - 2,170
     - one of slice 1's two chains (2,019 flops), then 151 of the top's core flops
   * - 8
     - ``core_clk``
     - 2,171
     - the top's other core flops
   * - 9
     - ``core_clk``
     - 2,170
     - the top's other core flops
   * - 10
     - ``core_clk``, through the open AXI clock gate
     - 106
     - the AXI registers
   * - 11
     - ``link_clk``
     - 107
     - the link side of the link crossing

The ECO spliced its 347 new flops into the top's segments of the ten core chains, 34 or 35 into each, so the core chains differ by at most two flops, and a pattern takes 2,172 shift cycles, 86.9 µs at 25 MHz.
In release 1.0 they held 2,136 or 2,137 flops.
``make scan-shift-top`` shifts a pattern through every chain of the routed netlist in simulation, and the integration must repeat that on the chip's netlist.

Power
-----

The block's VDD and VSS pins are vertical TopMetal1 straps over the whole block, 2.2 µm wide at a pitch of 75.36 µm with VDD and VSS half a pitch apart, including the slices' own straps.
Connect them with horizontal TopMetal2 stripes of the chip's grid, with vias at every crossing.
The block's IR-drop analysis feeds the top from the crossings of TopMetal2 with these straps, at the stripe pitch of the chip's grid, which is to be agreed with the hand-off.
Within the block the static drop is budgeted at 2.0% in a slice and 1.0% in the top, 3% per rail together, counted from those crossings.
Sign-off measures 0.112% in the slice from its own TopMetal1 pins (r14) and 0.066% in the ECO's top (r17).
Any drop in the chip's grid above the crossings comes on top of that.
Three VDD straps in the channels just east of slices 0 to 2 are drawn only in the south strip and in the north gap, so TopMetal2 vias land on them only there.

What you must check flat
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Reason
   * - setup and hold of the four slices and the top together, in both modes, at the slow and fast corners, with each level's netlist and SPEF (each slice's under its instance path, read after the top's)
     - the block's Liberty model leaves out the paths inside the slices, and only a flat run shows whether the slice latency is balanced
   * - clock arrival at ``core_clk`` against the chip's other consumers of the core clock
     - the block's insertion delay is in its Liberty arcs, not at the pin
   * - hit ports against the periphery (3.7 ns), trigger against the command decoder (4.2 ns), AXI against ``axi_clk_out`` (7.5 ns), link against ``link_clk`` (5.0 ns)
     - these are the block's assumptions about its neighbours
   * - hold on the AXI inputs with the master clocked from ``axi_clk_out``
     - the forwarded branch and the register branch are balanced inside the block only
   * - static IR drop of the chip grid and the block together at the block's cells
     - the block's 3% assumes ideal TopMetal2 crossings
   * - antennas on every net that reaches a block pin
     - the abstract's antenna areas are the router's figures, which sign-off does not check
   * - DRC and LVS of the merged chip GDS
     - the block is checked alone
   * - no cell off the approved list among the buffers and tie cells added at the block's ports
     - the cell list binds every signed-off netlist
   * - the 12 scan chains from ``scan_in`` to ``scan_out``
     - chains are stitched in the layout, one clock domain each

The project's own flat run (``make flat-timing``) reads the hand-off netlists and SPEF this way, and in the release run r17 it meets setup and hold in both modes at the slow, typical and fast corners, on the ECO's top.
It fails on any endpoint that no check reaches, except ``axi_clk_out``, where the forwarded clock is generated and which launches no data of its own.
Its thinnest margin is hold at the fast corner, 62 ps into a hit SRAM's data input inside a slice, which is the slice's own margin, and 88 ps from the ``trig_bx_reset`` port into its port register, so keep the port budgets' 0.0 ns minimum input delay at chip level.

Known limits of this release
----------------------------

* Surviving mutants: the survivors of the top's draws that release 1.0 listed are still open, each with its cause in the specification's Verification section, and the draw with seed 2 catches 24 of 30, below the bar that a configured draw must meet.
* The Liberty model is pessimistic at the AXI ports by up to 0.262 ns and checks the AXI registers at every core clock edge (see Clocks). The reset inputs are not compared, and the model leaves out exceptions that name points inside the block.
* The slices' flow views, which the top's layout and its own sign-off read, come from the flow's extraction with the kit's nominal rules, not from sign-off's. The top's Liberty model is built on slice views from sign-off's parasitics, and flat timing with sign-off's parasitics of both levels covers the paths across the slice pins.
* The layout flow, sign-off and the views read the standard-cell Liberty of the OpenROAD flow's IHP SG13G2 platform, which differs from the kit's own by a few tens of picoseconds (see Hand-off views).
* DRC ran with the kit's extra rules in runs of their own, on release 1.0's layouts (r13) and on the ECO's top (r17), and without them in the release sign-off of both releases. The density rules were not run, because the block has no metal fill; fill is left to the chip.
* The thinnest timing margin is fast-corner hold, 62 ps, inside the slices at the hit SRAMs' data inputs. The top's setup margin is +0.916 ns at the slow corner, on a path through the ECO's patch, where release 1.0 had +1.421 ns.
* The order queue holds 16 triggers, so dispatch can still wait on it when every context of the slowest slice is busy and 8 finished triggers wait at the top, which costs throughput only.
