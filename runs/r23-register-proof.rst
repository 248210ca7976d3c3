r23: release 2.0 against release 1.1, register by register
==========================================================

The equivalence checker's proof of release 2.0 against release 1.1 compares outputs with the registers free, because a claim register by register gave it no answer.
This run proves the claim on the RTL with Yosys 0.69 (``read_slang``) and SymbiYosys 0.68, smtbmc with Yices, on commit db308df.
Both releases are flattened, each SRAM becomes a model whose output register takes a read value that both releases share, and every register pair, output and SRAM pin is claimed equal in every cycle from a reset, the held registers after each load under their valid (specification, section Release 2.0: clock power).

First runs
----------

With only the held lists excepted, both levels failed from reset, and no output differed in any trace:

.. code-block:: text

   Release proof: slice: FAIL (2 claims fail from reset), 193 s
     cycle 5: register u_read_pipeline.access_lost
     cycle 6: register u_read_pipeline.data_lost
   Release proof: top: FAIL (3 claims fail from reset), 535 s
     cycle 2: register u_link_crossing.storage[0]
     cycle 2: register u_counters.latency_stage2
     cycle 3: register u_counters.latency_stage3

In the slice's trace, hits on channel 1 move its write address while no read is in the command stage.
Release 1.1 loads ``command_write1`` in every cycle and release 2.0 holds it, so the distance and the lost flag that ``access_lost`` loads in every cycle differ, and ``data_lost`` follows a cycle later.
Both are read only behind ``access_read`` and ``data_read``.
At the top the link crossing writes the next word into the slot under its write pointer in every cycle with room, from the held SRAM words and read address, and the link side reads a slot only after a push has written it again.
``latency_stage2`` and ``latency_stage3`` copy the held ``latency_stage1`` and are read only behind ``latency_pulse``.

The RTL and the held lists were left as released.
The registers went into ``formal/evb_slice.release_differs.tsv`` and ``formal/imola_evb.release_differs.tsv`` with their first cycle and reason, and the proof sets them aside and fails with their count.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Claims
     - Result
     - Time
   * - ``make proof-release-slice``
     - 447 registers (3,890 bits) in every cycle, 10 held (144 bits), 6 outputs, 3 SRAMs, 2 registers (4 bits) set aside
     - k-induction of depth 4 passes, so every claim but the two set aside holds
     - 668 s
   * - ``make proof-release-top``
     - 240 registers (5,019 bits), 8 held (200 bits), 13 outputs, 2 SRAMs, 72 slice input pins, 10 registers (552 bits) set aside
     - k-induction undecided at ``link_data``, no claim fails within 6 cycles of reset
     - 473 s
   * - ``make proof-release-refusal``
     - the slice against release 1.1 with its BX hit count clearing bit 0 alone
     - refused from reset at ``u_hit_write0.bx_hit_count`` and ``u_hit_write1.bx_hit_count`` in cycle 5
     - 437 s

.. code-block:: text

   release proof: Release proof: slice: FAIL (2 registers differ from release 1.1 and are set aside (formal/evb_slice.release_differs.tsv), every other claim proved), 668 s
   release proof: Release proof: top: FAIL (the proof ended UNKNOWN), 473 s
     induction step fails at output link_data, from a state not known to be reachable
   release proof: Release proof: refusal: PASS (refused as expected, a difference from reset at register u_hit_write0.bx_hit_count and register u_hit_write1.bx_hit_count), 437 s

A flat top with the slices inside gives 2,086 registers (21,723 bits) to compare and no register in one release alone; it fails on the slices' own held registers, which the top's held list does not name, and it was stopped and is not a target.

The top's induction
-------------------

The induction step fails at ``link_data``: from a state with the read pointer ahead of the write pointer, the link side loads a storage word that is set aside.
Claims over release 2.0's own pointers were tried as strengthening (each storage word compared while its slot lies between the read and write pointers, the pointers in order and at most 8 apart, ``core_ack`` with a write pointer of 0, the synchronizers in order), together with claims on the held registers of the event buffer and the latency stages.
The induction then failed on "an acknowledge in flight means a write pointer of 0", and a probe showed that claim false.

The probe ran release 2.0's top alone, with the slices as boxes and the SRAM read values free, and a monitor that marks each FIFO slot as written by a push or not and asserts that the link side never loads an unmarked slot.
With the clocks ticking in any ratio, a search from reset failed at step 24.
A one-cycle core reset at step 7 clears ``core_ack`` after the core has answered the link's flush request. The request synchronizer keeps the request through the reset, so the core acknowledges it again. ``link_clk`` then stays still for six core cycles, the link side takes the stale acknowledge as the answer to its next request, and it loads slot 0 before any push has written it.
Both releases given the inputs of that trace send different words at step 25:

.. list-table::
   :header-rows: 1

   * - Release
     - ``link_data``
     - ``link_last``
     - ``address_stage2``
   * - 1.1
     - 0x7fffffffffffffff
     - 0
     - 2
   * - 2.0
     - 0xffffffffffffffff
     - 1
     - 1

With the clocks held to the specified periods (at most two ``core_clk`` edges between ``link_clk`` edges, and never two ``link_clk`` edges without a ``core_clk`` edge), the same monitor was proved by PDR (``abc pdr``, PASS in 864 s), and a cover showed a pushed slot read at step 17, so the bound leaves the link side working.
The probe became ``make proof-link-flush`` (monitor ``formal/release/link_flush_monitor.sv``) and ``make proof-link-flush-refusal``, which runs without the ratio bound and passes only if the monitor's claim fails:

.. code-block:: text

   Link flush proof: PASS (proved by PDR, and a pushed slot is read), 241 s
     cover  smtbmc yices  PASS   17 s  pushed_slot_read reached at step 17
     prove  abc pdr       PASS  220 s
   Link flush refusal: PASS (refused as expected, link_flush.monitor.unwritten_slot ... fails at step 24), 26 s

The PDR time depends on the order of the model's ports, from 149 s to 864 s in these runs, against a limit of 2,400 s.
The register claim of the top was not run under that clock ratio.

Monitors
--------

A monitor bound into each slice's read pipeline (``evb_lost_check`` in ``tb/evb_slice_held_check.sv``) follows release 1.1's command registers and lost flags, and compares ``data_lost`` with them wherever ``data_read`` is high.
The twelve runs of ``make sim`` passed with it, and the ``workload`` and ``close`` runs in four states.
On a copy whose ``access_lost`` is also set by every read (``access_lost <= {lost1, lost0} | command_read;``, built in ``build/lost_probe`` as in r22) it fired in the workload run before any event left:

.. code-block:: text

   [13529.0 ns] %Error: evb_slice_held_check.sv:163: ... u_slice1.u_read_pipeline.u_lost_check ...: lost flag of channel 1 read while stale: 1, release 1.1 holds 0

The latency stages of the top were already compared with release 1.1's at ``latency_pulse[2]`` (``evb_stage_held_check``).

From a clean clone
------------------

Every target of this record ran again, one after another, on a fresh clone of commit cd72e64 with an empty build folder, beside a CI run on the same commit (``ci: 6 passed, 0 failed`` in 1,015 s):

.. code-block:: text

   Link flush proof: PASS (proved by PDR, and a pushed slot is read), 534 s (PDR 511 s)
   Link flush refusal: PASS (refused as expected ... fails at step 24), 29 s
   Release proof: refusal: PASS (refused as expected, a difference from reset at register u_hit_write0.bx_hit_count and register u_hit_write1.bx_hit_count), 358 s
   Release proof: slice: FAIL (2 registers differ from release 1.1 and are set aside (formal/evb_slice.release_differs.tsv), every other claim proved), 566 s
   Release proof: top: FAIL (the proof ended UNKNOWN), 464 s

What was not met or not run
---------------------------

* The claim register by register is not met in full: 2 registers of the slice and 10 of the top differ from release 1.1 while they are not read.
* The top's induction is undecided. With a free clock ratio the link side can read a slot that no push wrote, so no claim on the occupied words can close it. The search from reset of the target covers 6 cycles.
* ``make proof-link-flush`` covers release 2.0 alone, in functional mode, and does not claim that each pushed word is loaded exactly once.
* The link crossing's storage words have no monitor of their own: the words pushed into it are compared with release 1.1's at the push, and the link side's reading of pushed words alone is checked only by the testbench's event data.
* Nine loop variables of clocked blocks in each release of the slice (six at the top) have no load and are left out, as synthesis keeps no flop for them.
* The AXI domain at the top is modelled with its gate's enable in place of its gated clock, and the core and link clocks step on free ticks with no fixed ratio.
