r16: the testbench of release 1.1 and the stall figure
=======================================================

The testbench changed in two steps.
Commit 9cd5fe0 adds, for both releases, resets of each domain in mid-traffic with an access in the first cycle after each, and a check of the oldest context in the project's own simulations.
The testbench part of ``eco/order_queue.patch`` (commit c7486f6) fills every context and the 16-entry order queue in the ``stall`` run and prints ``FIGURE stall_triggers_kept``.

The stall scenario
------------------

Three events of 1,022 words in all fill the event buffer just past the merge's stop, so that the merge waits at an event boundary.
The link is then held for 519 BX while 27 triggers arrive whose fragments hold 90 cluster words in each slice, more than an ingress FIFO's 8, so no finished trigger can wait at the top.
The triggers that the slices' contexts can hold are dispatched, the next 16 wait in the trigger queue and expire into the order queue, and the last are dropped.
A second wave of 10 triggers for BXs over 512 BX old takes exactly 7 places, those that the expired triggers found in the order queue beside the 9 dispatched ones, which shows at the ports that the order queue held 16 entries.
The run fails when fewer triggers keep their event than a slice has contexts, and it checks the kept, expired and dropped pattern in trigger order.
Monitors bound in the project's own simulations report the largest number of busy contexts in each slice and the largest order-queue fill.

The same patched testbench was run once on release 1.0's RTL, where it fails as it must:

.. code-block:: text

   stall: trigger 8 of the hold (ID e0) expired, within the contexts
   stall: first wave in trigger order, k kept, e expired, d dropped: kkkkkkkkeeeeeeeeeeeeeeeeddd
   FIGURE stall_triggers_kept 8
   stall: the order queue took 8 dispatched and 0 expired triggers, not 16 in all
   busy contexts: 8 of 9 at most (each slice)
   order queue: 8 entries at most

.. list-table:: The stall figure and the monitors on both RTLs, patched testbench, seed 1
   :header-rows: 1

   * - Figure
     - release 1.0 RTL
     - release 1.1 RTL
   * - ``stall_triggers_kept``
     - 8 (run fails)
     - 9
   * - busy contexts in each slice, most
     - 8
     - 9
   * - order-queue entries, most
     - 8
     - 16
   * - ``event_rate_khz``, workload run
     - 1,199.2
     - 1,199.2
   * - ``burst`` run
     - 25 events, all complete
     - 25 events, all complete

The workload's event rate is the same, because at one trigger per 100 cycles a slice holds at most one busy context (the monitors read 1 of 9).
On release 1.1 the ``expiry`` run now keeps more of its burst (91 events, 50 complete, 41 expired, 23 dropped, against 83, 45, 38 and 31), and the ``core_reset``, ``expiry`` and ``stall`` runs reach 9 busy contexts in every slice.
Two faults made by hand were caught: an order queue of 16 entries that reads its fill from 4 bits, only by the new scenario (the merge never starts again), and one with room for 17 entries, by the ``stall`` run's event order.
All twelve runs pass in the simulator on release 1.1's RTL in 8.4 s, and sign-off's bench of ``imola_evb-eco`` records ``bench_stall_triggers_kept=9``, which is one of its goals.

Mutants that the release review named
-------------------------------------

* Slice control mutant 103 (``u_issue.index_valid`` without its reset) is equivalent: it differs only before the first core edge of the power-on reset, when no context can take a read. Sign-off replaces a mutant that its proof shows invisible, and the proof of 103 takes 12 to 17 s of the 20 s processor limit on this machine, so in the release run of e2fb938 that found it surviving, the proof was cut off under load and left no verdict. Sign-off's mutant check of the slice on commit 9cd5fe0 gave 30 of 30 and 20 of 20 control mutants, with 103 proved equivalent. No test at the ports can catch it.
* Top mutant 16 of the configured draw clears the link crossing's core side during a link reset alone, which delays the first word after the reset by one or two link cycles (E+12 or E+13 instead of E+11). A correct crossing whose synchronizers resolve a cycle late gives E+12 as well, so the bound that the interface chapter now states (E+11 to E+15) cannot separate it. It stays open.
* Top mutant 32 holds the busy term of the oldest select. It matters only while the oldest context is free, and the new oldest-context check shows that this state never holds a stored word or a hit read in any run. k-induction to depth 12 gave a counterexample from an unreachable state, and PDR ran out of 25 minutes on about 2,700 flops, so it stays open without a proof.

Sign-off's mutant check of the top on the patched testbench and RTL caught 28 of 30 (2 more proved equivalent or set aside by rule) and 20 of 20 control mutants, with 16 and 32 the survivors.
