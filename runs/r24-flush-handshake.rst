r24: the flush handshake at any clock ratio
===========================================

Release 2.1 replaces the link crossing's flush request and acknowledge with a token that the link side turns over and an echo that the core copies, both cleared only at power-on (specification, section Release 2.1: the tape-out database).
This run records the proofs and the testbench runs that judged it, on commits ca1e0c7 (RTL) to 842b876 (testbench), with Yosys 0.69, SymbiYosys 0.68 and Verilator 5.046.

First bench runs
----------------

The first version kept the core's synchronizer of the link's trailer count on the core reset.
The twelve runs of ``make sim`` passed but one:

.. code-block:: text

   sim: core_reset   seed 1   FAIL    0.19 s  (build/sim/core_reset.seed1.log)
   BENCH FAIL at 55272.0 ns: event order: trigger 74 (ID 4c) expected, header has ID 40
   BENCH FAIL at 57272.0 ns: link word 0000000000000000 has type 00

The core reset of ``core_reset_mid_traffic`` met a flush that the core answered in the first cycle after the reset.
The answer also ends the take-over of the trailer count, while the count's synchronizer still read zero from the reset, so the count of the trailers sent before the reset arrived afterwards as new acknowledgements.
Each popped the empty boundary FIFO of the new event buffer, the commit pointer jumped to an old address, and the buffer sent the six events of before the reset again.
The trailer count's synchronizer is now cleared only at power-on, so the count is taken over up to the answer, and all twelve runs pass.

Proofs
------

The monitor of ``make proof-link-flush`` claims that the link side loads only slots that a push wrote and that it has not loaded since, and that a request (the token differing from the echo that the link side sees) is answered within 4 ``core_clk`` edges out of power-on reset followed by 2 ``link_clk`` edges.
The clock ratio is free: any step may tick either clock or both.

.. code-block:: text

   Link flush proof: PASS (proved by PDR, and a pushed slot is read and a request answered), 443 s
     cover: request_answered reached at step 10, pushed_slot_read at step 17
   Link flush refusal of release 2.0: PASS (refused as expected, unwritten_slot fails at step 24), 50 s
   Link flush refusal of an answer given once: PASS (refused as expected, unanswered_request fails at step 11), 23 s

The refusal of release 2.0 runs the safety claim alone, because that crossing has no token, and finds the trace of r23: a core reset during the handshake, the core's second acknowledge of the same request, and a ``link_clk`` that ticks once in four or five core cycles, after which the link side takes the stale acknowledge and loads slot 0.
The copy that answers once records the served token in a register kept through the core reset and clears its echo with the reset, and a reset between the answer and the link side's sampling of it leaves the request unanswered.

Flush sweep
-----------

The first sweep placed the second reset at each of 34 core cycles with ``link_clk`` running at two phases or stopped for 6 or 20 core cycles from the second reset's assertion or release.
It passed on release 2.1's RTL, and it also passed on release 2.0's crossing, because the trace above needs the link clock to tick a few times between the two acknowledges, which one stop does not give.
Link resets in that first version fell on a core edge, and in the link reset cases at offsets 21 and 22 the bench had offered the model a transfer at the falling link edge that the reset then stopped before the rising one, so the model took a trailer that the design never sent, and the design's resend of that event from its header found no trigger waiting (``header ... with no trigger waiting for an event``).
The sweep now asserts a link reset at a falling link edge, before the bench offers its transfer, as the ``link_reset`` run does, and it adds a link clock at a third of its rate (37.5 ns) for 40 core cycles from the second reset's assertion or release.

.. code-block:: text

   sim-flush-sweep: flush_sweep  seed 1   pass    6.50 s
   [1714111.6 ns] sweep: 544 cases, 35 events sent again, 31 cut
   sweep_window: core reset, link clock slow from the reset: 34 cases, every core cycle from -136.4 ns of the request to +14.0 link cycles after the answer: PASS
   sweep_window: PASS, 544 cases

   sim-flush-sweep-refusal: first failing case on release 2.0's link crossing:
   [695335.7 ns] sweep case: core reset 6 core cycles after the link reset's release, link clock slow from the reset
   BENCH FAIL at 697259.8 ns: cluster word 4800433200000010 outside an event

   sim-flush-sweep-synth: PASS after 42 s
   sim-flush-sweep-final: PASS after 44 s

The window check finds, in each of the 16 groups of kind and clock, cases from at least 48.9 ns before the request to at least 13.7 link cycles after the answer.
On the synthesized and routed netlists (the four-state simulator, from X, the routed netlists of r25) all 544 cases pass.
``make sim-cdc``, whose synchronizer model resolves a bit a cycle late at random, now runs the sweep beside the reset and workload runs: all 12 runs pass with seeds 1 to 3, and 19,200 bit changes resolved late.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0's link crossing
     - Release 2.1
   * - safety proof, any clock ratio
     - fails at step 24
     - proved, 443 s
   * - response proof, any clock ratio
     - not run (no token)
     - proved within 4 core and 2 link edges
   * - flush sweep, 544 cases
     - fails, first at a core reset 6 core cycles after the release, link clock slow
     - passes on the RTL and both netlists
   * - the twelve bench runs
     - pass
     - pass

Not covered: shift mode, and synchronizers that resolve later than one cycle.
