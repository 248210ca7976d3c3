Integration notes
=================

imola-evb is handed to chip integration as one hard block, ``imola_evb``, of 4,214.40 µm by 1,394.82 µm (3.02 to 1).
Inside it the hardened slice ``evb_slice`` (1,039.68 µm by 1,039.50 µm) is placed four times in a row under the north edge, 1,055.04 µm apart, and the top's logic and the two event SRAMs fill a 333 µm strip along the south edge.
The block routes signals and its grid up to TopMetal1, and its supply pins are TopMetal1 straps.
TopMetal2 over the block belongs to the chip's grid.

The outline was fixed at RTL freeze from the routed utilization of the frozen slice (the specification, section Floorplan), and lowered by 34.02 µm when the second design review's cluster stores made the slice smaller.
It is the one signed off in r06 and r07, and it will not grow.

Hand-off views
--------------

The set follows the views that a flat chip-level analysis reads (Digital on Top methodology for MAPS, sections How to handle timing in large chips? and Full flat timing verification): a netlist, one SPEF per corner and one SDC per analysis view.
The Makefile builds both levels to GDS from a clean checkout (``make all``), with the slice's abstract and its timing view per corner written from the routed slice for the top.
The final netlists of both levels come from the same run, and the SPEF of each level from the sign-off run's extraction.
The views below are those of the layouts signed off in r06 and r07.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Status
   * - GDS
     - the top's layout merged with the slice's layout and the kit's SRAM layouts, pins on their drawing and pin layers
     - built
   * - LEF abstract
     - outline 4,214.40 µm x 1,394.82 µm, signal pins on the edges, VDD and VSS pins on TopMetal1, obstructions on Metal1 to TopMetal1
     - planned for the block. The slice's abstract is built from the routed slice.
   * - SDC, ``func``
     - ``core_clk`` 8.333 ns, ``axi_clk`` generated on the AXI clock gate (edges 1, 2 and 5 of ``core_clk``), a generated clock on ``axi_clk_out``, ``link_clk`` 12.5 ns asynchronous, the port budgets of the specification, the bounded link crossing
     - written (the constraints of the flow)
   * - SDC, ``shift``
     - both clock ports at 40 ns, ``scan_en`` and ``test_mode`` held at 1, scan ports at 12 ns
     - written (the constraints of the flow)
   * - Liberty timing model
     - one file per corner, each written with only that corner loaded: slow (1.08 V, 125 °C), typical (1.20 V, 25 °C), fast (1.32 V, -40 °C for cells, -55 °C for SRAMs)
     - planned for the block. The slice's three are built from the routed slice.
   * - netlist
     - gate-level Verilog of the top, with ``u_slice0`` to ``u_slice3`` as instances of the slice's netlist, scan chains stitched
     - built, one file for each level
   * - SPEF
     - one per corner (slow with maximum RC, fast with minimum RC, typical) for the top and for the slice
     - built by the sign-off run
   * - pin order
     - the table below, as the floorplan scripts place the pins
     - placed by the floorplan scripts, not yet written out as a file

The LEF abstract carries no antenna areas.
Each input of the block is to get an antenna diode beside its port buffer, and you still check antennas on the merged GDS.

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

Clocks
------

``core_clk`` enters on the west edge, beside the strip.
The block's clock latency from that pin to its registers is 2.56 ns in r07, and the block's Liberty model, once built, carries it in its arcs.

Each slice has its own clock tree.
Its insertion delay (a clock latency of 1.31 ns in r06) is read from the slice's timing views, and the top's tree reaches each slice's clock pin earlier than the top's own registers by that delay.
The slices' registers are then clocked together with the top's registers.
Flat timing of the four slices and the top (r07) meets setup and hold at both corners, with the sign-off parasitics of both levels.
Its thinnest margin is fast-corner hold, 10 ps from the ``trig_bx_reset`` port into its port register, so keep the port budgets' 0.0 ns minimum input delay at chip level.
Inside each level the SRAM clock pins are clocked about 0.6 ns (slow corner) ahead of the flops, for SRAM hold.
You see none of this at the block's pins, but a flat analysis must keep the propagated clocks of both levels.

``axi_clk_out`` is a forwarded clock.
Clock the AXI master from it, and time the ``s_axi_*`` ports against it (7.5 ns in and out of 16.667 ns).
``link_clk`` is asynchronous to ``core_clk``, and the link port is timed against it alone (5.0 ns of 12.5 ns).

Power
-----

The block's VDD and VSS pins are vertical TopMetal1 straps over the whole block, 2.2 µm wide at a pitch of 75.36 µm with VDD and VSS half a pitch apart, including the slices' own straps.
Connect them with horizontal TopMetal2 stripes of the chip's grid.
The block's IR-drop analysis feeds the top from the crossings of TopMetal2 with these straps, at the stripe pitch of the chip's grid, which is to be agreed with the hand-off.
Within the block the static drop is budgeted at 2.0% in a slice and 1.0% in the top, 3% per rail together, counted from those crossings.
Sign-off measures 0.101% in the slice from its own TopMetal1 pins (r06) and 0.061% in the top (r07).
Any drop in the chip's grid above the crossings comes on top of that.

What you must check flat
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Reason
   * - setup and hold of the four slices and the top together, in both modes, at the slow and fast corners, with each level's netlist and SPEF (each slice's under its instance path)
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
     - the LEF abstract has no antenna areas
   * - DRC and LVS of the merged chip GDS
     - the block is checked alone
   * - no cell off the approved list among the buffers and tie cells added at the block's ports
     - the cell list binds every signed-off netlist
   * - the 12 scan chains from ``scan_in`` to ``scan_out``
     - chains are stitched in the layout, one clock domain each
