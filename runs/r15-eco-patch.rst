r15: the order-queue ECO on the released top
=============================================

The ECO widens the merge's order queue from 8 to 16 entries (``eco/order_queue.patch``) on the routed database of release 1.0's top, which make rebuilt from the frozen RTL and scripts.
The patched top was synthesized with the release's settings into 16,718 cells, against 15,722 for the release.
The netlist comparison (``scripts/eco_netlist.py``) found 928 registers changed or new, every one of them in the order queue, the merge and the trigger queue:

.. code-block:: text

   eco_netlist: 5771 patched registers, 5424 released; 928 changed or new, 0 removed
   eco_netlist:   347 new
   eco_netlist:   67 next_state,data
   eco_netlist:   503 next_state,enable
   eco_netlist:   11 next_state,enable,data
   eco_netlist: 1116 outputs and block or SRAM inputs compared

The 503 registers whose clock-gate enable alone changed are the 344 order-queue words of slots 0 to 7 and the trigger queue's dispatch registers, whose enable reads the ready compare.
They kept their gates, and 94 gate enables were rewired.

First patch: one wrong cut
--------------------------

The first patch matched each net of the patched netlist to a released net by 2,048 random patterns with every input at 1/2.
The stage placed, clocked, stitched and routed it in about a minute, and the layout's equivalence with the patched RTL failed:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (1): _2120_[3]:data
   Verdict: NOT-EQUIVALENT (exit 1)
   why: the designs differ at u_slice0.dsp_valid in frame 1972; suspect cell _10882_ (sg13g2_a21oi_2)

Comparing the routed ECO netlist with the patched netlist by other random seeds showed the same register, ``u_trigger_queue.credit[3]``.
A net of its credit logic had been taken for a released net that differs from it only where many inputs agree.
The patterns now number 10,240, and four fifths of them hold each input at 1/16, 1/4, 3/4 or 15/16.
The second patch cut one more cell and took another release net there, and the layout job then proved the ECO's netlist equal to the patched RTL in 11 s (commit b97a955).

First sign-off of the ECO
-------------------------

``signoff run signoff/imola_evb.eco.toml`` on that layout passed every check but ``record``, which needs the run's figures committed, and the sign-off bench was still release 1.0's.
Two results decided changes:

* The first ``frozen`` run listed 8 release cells moved by one or two sites, all near the patch: the antenna repair after global routing legalized its diodes with the release's cells movable. The stage now locks the release's cells from the patch to the end and gives them back their status before it saves, and no release cell has moved since.
* Setup at the slow corner was +0.456 ns, where the stage's own extraction had given +1.206 ns. The worst paths ran through the patch's drive-1 cells over wires of 80 to 130 fF, from ``u_event_buffer.write_ready`` and ``u_order.read_pointer`` into the order queue's pointers and ``merge_word``, and sign-off's slow corner reads 12% more capacitance, which such slews turn into 0.5 ns. The stage now repairs slew and load with a margin of 30% and setup up to 1.4 ns, with only new cells sized and the release's nets only buffered.

.. list-table:: The ECO's layout before and after the repair margins
   :header-rows: 1

   * - Figure
     - first sign-off (commit b97a955)
     - after (commit 96d3794)
   * - setup, slow, stage's extraction (ns)
     - +1.206
     - +1.404
   * - setup, slow, sign-off (ns)
     - +0.456
     - +0.916
   * - hold, fast, sign-off (ns)
     - +0.095
     - +0.096
   * - cells added, removed
     - 2,259 and 780 (second patch)
     - 2,259 and 780
   * - release cells moved
     - 8 (first run), 0 (locked)
     - 0

The top's setup slack falls from the release's +1.421 ns to +0.916 ns, on a path of the patch.
The 780 removed cells are the release's read select of the old order queue and the logic behind its count and ready compare, with their repair and hold buffers, and the frozen table lists them by name (``make eco-except`` writes the list, and ``make eco`` fails when the committed list differs from the patch's).

Own checks on the ECO
---------------------

Flat timing passed on the ECO's layout, but the Liberty check, which now compares the model and flat timing from the same reference register, failed on the release's views as well as on the ECO's: the top's model was optimistic in hold at the slices' inputs by up to 0.113 ns (slow), 0.081 ns (typical) and 0.063 ns (fast).
The slices' views came from the flow's nominal extraction, which times the slices' clocks up to 90 ps earlier than sign-off's parasitics.
The top's models now take slice views written from sign-off's parasitics of the routed slice, and the release top's model came within +0.007, +0.006 and +0.006 ns of flat timing at the three corners.
The top's layout and its own sign-off keep the slice views that the release was made with.
