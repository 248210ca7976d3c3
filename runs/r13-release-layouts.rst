r13: both levels signed off again on the release layouts, with their figures recorded
=====================================================================================

The slice was rebuilt without its allocation check (r11), and the top with balanced scan chains and an antenna diode beside the port buffer of every input.
Both levels then ran the whole sign-off with ``--record`` (slice on commit 540bd50, top on commit 6e5abeb, the same layouts as the release), and the figures went into ``runs/signoff.csv``.

The first run at the top failed one check:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 33 s
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]
   SIGNOFF FAIL imola_evb (not signed off): 29 passed; failed: structure; not applicable: lock, frozen, rebuilt, record

Slice 0's scan outputs had driven the top's ``scan_out[0]`` and ``scan_out[1]`` directly.
When the stitch put the top's segment between them, the slice's pins kept the net with the port's name, which the netlist then showed as driven twice.
The stitch now moves a block's pins to a net of their own before the port joins the segment, and the top passed:

.. code-block:: text

   SIGNOFF PASS evb_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS imola_evb: 30 passed; not applicable: lock, frozen, rebuilt, record

The lock was not compared in these runs, which ran in a second working tree without the locked files beside it; the release run compares it.

.. list-table:: Sign-off figures before and after
   :header-rows: 1

   * - Figure
     - slice r06
     - slice r13
     - top r07
     - top r13
   * - setup, slow (ns)
     - +1.469
     - +1.216
     - +1.057
     - +1.421
   * - hold, fast (ns)
     - +0.041
     - +0.062
     - +0.101
     - +0.097
   * - synthesized cells
     - 17,552
     - 17,446
     - 15,722
     - 15,722
   * - cell area (µm²)
     - 459,219
     - 458,345
     - 530,456
     - 535,630
   * - power (mW)
     - 11.95
     - 12.36
     - 66.26
     - 68.07
   * - static IR drop
     - 0.101%
     - 0.112%
     - 0.061%
     - 0.066%

The top's own area grew by the 368 port diodes, and the slice's power by the different placement of the rebuilt slice.
All levels hold 82,061 logic cells and 14 SRAMs.

Scan chains, as the stitch reports them:

.. code-block:: text

   scan stitch: core domain, 2 chains of 2019 to 2019 flops
   scan stitch: core domain, 10 chains of 2136 to 2137 flops
   scan stitch: axi domain, one chain of 106 flops
   scan stitch: link domain, one chain of 107 flops
   flow: 368 antenna diodes beside the gates of input ports, 360 ports through a buffer, 1 without: test_mode (8 gates)

Chains 0 to 7 each run through one of a slice's two chains of 2,019 flops and then through 117 or 118 of the top's core flops, and chains 8 and 9 hold the rest of the top's core flops, so the ten core chains differ by one flop (they differed by 581 before).
``test_mode`` has no port buffer, because the flow does not buffer ports under case analysis, so it has a diode beside each of its 8 gates.

DRC with the kit's extra rules ran on these layouts, each level in a run of its own:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1955 s
   PASS  drc          3 of 3 items passed, 3913 s
           note: black boxes, not checked inside: evb_slice (passed in build/signoff/evb_slice/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

Neither level has a marker in any rule group; the first of these lines is the slice's run (``signoff/evb_slice.extra_rules.toml``), the second the top's.
A first run at the top on the layout before the stitch fix was stopped, since that layout was replaced.
The density rules were not run, because the block has no metal fill.
