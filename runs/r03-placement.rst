r03: both levels placed on the designed floorplan
=================================================

The slice and then the top, with the slice as a placed block, were taken through floorplan, scan swap, power grid, global placement with chain stitching, repair and detailed placement (``make all`` on the sources of commit 6e0efd7, 4 threads).

Outline
-------

The specification's first slice outline of 900 x 1,020 um was sized for 330,000 um2 of cells with scan.
The synthesized slice has 378,000 um2 before scan, scan adds about 70,000, and repair brought the placed cells to 468,540 um2.
The slice was therefore widened to a die of 1,039.68 x 1,107.54 um (core 1,133,067 um2, of which 239,160 um2 are SRAMs).
Placed, its utilization by the specification's definition is 52.4%, which the clock tree and hold buffers are expected to bring to about 56%.

The top then follows: a die of 4,214.40 x 1,462.86 um (2.88 to 1), four slices at a pitch of 1,055.04 um with channels of 15.36 um, and a south strip of 88 rows (333 um) for the top's own 377,000 um2 of cells and the two event SRAMs.

Timing
------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - slice
     - +1.01
     - 0.00
     - ``u_hit_ram1`` read data into ``u_read_pipeline.data_hit1`` (SRAM clock-to-output)
   * - top
     - +0.14
     - 0.00
     - ``u_clock_reset.u_core_reset.stage2`` to ``u_slice3/core_rst_n`` (33 cells)

The worst logic paths of the slice are the issue select from a context's age (24 cells, +1.57 ns) and the fragment output's data select (23 cells, +1.59 ns).

The top's worst path is the synchronized core reset to the slices.
It missed by 0.69 ns while the synchronizer sat at the west edge, and the floorplan now places it at the middle of the south strip.
The slack is thin and depends on the slice's internal reset tree (2.68 ns of recovery inside the slice).
A register stage for the reset at each slice would remove the risk, but it adds a cycle to the reset's end that the interface states, so it is left for the clock-tree run to decide.

Congestion
----------

The slice's trial route shows 7 tracks over capacity on 6 edges, with 20.8% of the resources used.
The top shows 74 tracks over on 67 edges, 23.7% used, all near (2,890, 250) um, where the bank 0 read data of the event buffer cross the third ingress FIFO of the merge.

Checks
------

The floorplan check passes 33 checks on the slice and 50 on the top, and refuses a slice with a turned index SRAM and a flop without scan.
The early sign-off run (lock, sdc, constrained, exceptions) passes at both levels on the placed DEFs.
