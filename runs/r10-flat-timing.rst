r10: flat timing complete, and the block's Liberty model held to the layout
=============================================================================

Flat timing of the four slices and the top (``make flat-timing``, sign-off's extraction of both levels from ``signoff run ... --only slack`` on the layouts of commit fee3fde) had reported 732 drivers whose nets cross a slice boundary as partly annotated: 448 drivers of the top into the slices and 71 slice outputs in each slice.

The cause was the order in which the parasitics were read.
The timer gives every net of the top a new parasitic network when the top's SPEF is read, and drops what was there.
A slice's SPEF read under its instance path hangs each boundary net on the network of the top's net outside the slice pin.
The slices were read first, so the top's read threw their side of every boundary net away, and the loads inside the slices had neither wire capacitance nor wire delay.
The top's SPEF is now read first and the slices' after it, and every driver is annotated up to all its loads.
The slices are read with their coupling capacitance kept, because the timer otherwise grounds coupling only on nodes of the net being read, and a slice port's node belongs to the top's net: 7.8 fF a slice was lost that way, 5.6 fF of it on ``frag_data[45]``.
The check now fails on any driver that is not annotated up to each of its loads, and its refusal case (a slice SPEF without its ``frag_credit`` net) is refused:

.. code-block:: text

   flat_timing: FAIL 4 partially unannotated drivers, such as u_frag_merge.frag_credit\[0\]$_DFF_PP0_/Q, ...
   flat_timing: PASS, the slice's missing frag_credit parasitics were refused

Flat timing also read the kit's own copy of the cell Liberty, where the flow and sign-off read the platform's.
It now reads the platform's.

.. list-table:: Flat timing, worst slack in ns
   :header-rows: 1

   * - Reading
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - r07 (slices read first, kit Liberty)
     - 1.063
     - 0.137
     - 2.942
     - 0.010
   * - top read first, coupling kept, kit Liberty
     - 1.006
     - 0.137
     - 2.892
     - 0.018
   * - top read first, coupling kept, platform Liberty
     - 1.095
     - 0.155
     - 2.924
     - 0.041

With the same Liberty, the annotation alone takes 57 ps of setup at the slow corner and 53 ps at the fast one, and moves one port's slack by up to 0.46 ns (``scan_out[2]``).
The shift mode is timed flat as well, with the slices' chains entering and leaving through the top's ports.

.. list-table:: Flat timing of this run, worst slack in ns
   :header-rows: 1

   * - Mode and corner
     - setup
     - hold
     - hold through the slices' scan pins (in, out)
   * - func, slow
     - 1.095
     - 0.155
     -
   * - func, typical
     - 2.385
     - 0.087
     -
   * - func, fast
     - 2.924
     - 0.041
     -
   * - shift, slow
     - 5.089
     - 0.155
     - 0.611, 1.193
   * - shift, fast
     - 7.031
     - 0.041
     - 0.197, 0.408

The thinnest hold margin is now 41 ps at the fast corner, into ``A_DIN[7]`` of a slice's hit SRAM, and 60 ps from the ``trig_bx_reset`` port.
The clock arrival of ``core_clk`` is read at the clock pins of all 21,513 registers on it, late and with the derates.
It is taken from the arrivals because ``report_clock_skew`` reads far more than their spread on this kit.

.. list-table:: core_clk insertion and skew, flat, ns
   :header-rows: 1

   * - Corner
     - top (5,317)
     - each slice (4,049)
     - all registers
     - skew
   * - slow
     - 2.552 to 2.852
     - 2.426 to 2.669
     - 2.426 to 2.852
     - 0.427
   * - typical
     - 1.642 to 1.841
     - 1.565 to 1.728
     - 1.565 to 1.841
     - 0.276
   * - fast
     - 1.126 to 1.274
     - 1.070 to 1.186
     - 1.070 to 1.274
     - 0.203

The earliest slice register is clocked 0.126 ns before the earliest of the top's at the slow corner, and each slice's own skew is 0.199 ns at the slow corner and 0.090 ns at the fast one.

The top's Liberty model was then read as an integrator reads it (``make check-liberty``): alone in a wrapper netlist, under the functional constraints, at the slow, typical and fast corners, and each port's setup and hold slack was held to the flat run's.
The port budgets count from the mean clock arrival at the registers, which the model folds into its arcs, so in the wrapper they count from the arrival at the model's clock pin plus the middle of its clock tree path.
The tolerance is the flat skew of ``core_clk`` plus 30 ps for the tables' interpolation, because the model gives one arrival where the flat run counts from the register nearest the mean, and the clock reconvergence pessimism that the model cannot credit stays below the skew at every corner.
The model checks the AXI registers at every core clock edge, so the wrapper gives the AXI ports two core periods.

.. code-block:: text

   check_liberty: slow corner: 469 ports compared in 938 setup and hold checks, worst difference +0.329 ns (hit1_valid setup), tolerance 0.457 ns
   check_liberty: typ corner: 469 ports compared in 938 setup and hold checks, worst difference -0.206 ns (scan_out[10] setup), tolerance 0.306 ns
   check_liberty: fast corner: 469 ports compared in 938 setup and hold checks, worst difference -0.138 ns (scan_out[10] setup), tolerance 0.233 ns

A copy of the slow model without the arcs of ``trig_bx_reset``, and one with the clock-to-output of ``link_valid`` 1 ns longer, were refused, each naming its port.

Most of each difference is the reference.
At the slow corner the model's clock pin plus the middle of its clock tree path gives 2.296 ns, where the flat run's reference register has 2.609 ns late and 2.360 ns early, so the core clock's inputs read about 0.31 ns more setup slack in the model and its outputs about 0.31 ns less.
The AXI ports read 0.22 to 0.24 ns less slack in the model, because the flat run credits the clock path that the forwarded clock shares with the AXI registers (0.239 ns of clock reconvergence pessimism on ``s_axi_wdata[0]``), which the model cannot.
The scan outputs of the slices' chains read 0.13 to 0.16 ns more than the reference alone would give, which fits the slice's own views, written from the flow's extraction rather than sign-off's, though this was not traced further.

What the comparison leaves out:

* The reset inputs, whose bound ignores the clock latency that the model holds in its arcs (at the slow corner the model reads 0.51 to 2.41 ns more slack). They are listed in every run.
* ``scan_en`` and ``test_mode``, held at 0 in both, and the AXI response codes, which are constant.
* Paths inside the slices, which the model does not hold and flat timing covers.
* An error in the model smaller than the tolerance, such as a driving cell counted into every arc.

These figures are of the layouts of r07, rebuilt from commit fee3fde in r09 and timed after the fix; the release layouts are timed in r14.
