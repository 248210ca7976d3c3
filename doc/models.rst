Protocol models
===============

Two protocols carry the block's ordering and replay rules, and each has a small Murphi model.
The first follows the messages on the credit links between the slices and the top, with the trigger queue's expiry and the trigger-ordered merge.
The second follows the slice's issue pipeline cycle by cycle, from the index scan to the fragment output.
Both were written from the specification and the plan before the RTL, and the rules that they forced are listed below so that the RTL and the testbench can follow them.

The models are checked with Rumur, an explicit-state model checker (Debian package ``rumur``).
They are not part of CI.

Running the models
------------------

Run ``make model`` from the top of the repository.
For each model, Rumur generates a verifier in C with 4 threads, ``cc -O2 -mcx16`` compiles it, and the verifier explores every reachable state.
The run prints the scenarios that each model must reach (its ``cover`` properties, with their hit counts), the number of states and the time, and then PASS or FAIL.
A model fails on any error, on a cover that is never reached, on a crash, on a missing summary line and on a time-out of 300 s.
The verifiers and their logs are in ``build/model``, and the log of a failing run ends with a trace to the error.

Run ``make model-faults`` to see that the checks work.
It puts each fault of the table in `Faults put back`_ into a copy of its model and passes only if the model then fails with the expected message.
The copies and their traces are in ``build/model/faults``.

.. list-table:: Results of ``make model`` (Rumur 2025.02.02, 4 threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``credit_merge``
     - 4,286,196
     - 27,567,180
     - 63 s
     - pass, with liveness
   * - ``issue_pipeline``
     - 3,005,881
     - 42,447,299
     - 135 s
     - pass

The times depend on the load of the machine. The state counts do not.

Credit links and merge
----------------------

``model/credit_merge.m`` holds the trigger queue, the merge's order queue, two slices, and the four links between each slice and the top.
Each unit acts on its own, in any order, so every relative delay of the links is explored.
A link is an in-order channel, because it is a chain of registers.

A trigger enters the trigger queue and may pass the expiry age at any time while it waits.
When it reaches the head, the queue either dispatches it to every slice, which takes one context credit per slice, or expires it, and in both cases writes it into the merge's order queue with its expired flag.
Each slice keeps its triggers in dispatch order and sends the fragment of the oldest one: zero, one or two cluster words and then the end word, one fragment credit per word.
The slice frees the context when the end word leaves and owes the top a context credit.
The top writes each word into the slice's ingress FIFO, and the merge takes the fragments of slices 0 and 1 for the trigger at the head of the order queue and returns a fragment credit for every word it takes.
An expired head becomes an empty event at once.
A core reset clears every unit and link in the same step, after which each grantor owes its full count of credits again.

.. list-table:: Checks of the credit model
   :header-rows: 1

   * - Property
     - Check
   * - Every accepted trigger gives exactly one event, in order
     - Each event carries the next trigger in arrival order, and every accepted trigger not yet out waits in exactly one of the two queues, in order (invariant).
   * - Each event holds its own fragments
     - Every cluster word and end word that the merge takes belongs to the trigger at the head of the order queue, and the word count matches the end word.
   * - An expired trigger is never dispatched
     - No slice or link holds an expired trigger when its event is placed.
   * - No credit is lost or created
     - Per slice, the credits at both ends, the credits owed, the credits on the link and the contexts or FIFO words in use add up to ``CONTEXTS`` and to the FIFO depth (invariants).
   * - Unexpected messages
     - A dispatch to a slice with no free context, a word for a full ingress FIFO, a credit above the count, an end word of another trigger and a write into a full order queue are errors.
   * - No deadlock
     - From every reachable state, a run exists in which every accepted trigger completes (liveness).

The model has 2 slices, 2 contexts, ingress FIFOs of 2 words, a trigger queue of 2 entries, an order queue of 2 entries, fragments of up to 2 cluster words and 4 triggers, with one core reset at any point of the run.
At this size two slices can be a whole fragment apart, a fragment is longer than the ingress FIFO, an expired event waits behind a dispatched one, and dispatch waits both for a context credit and for the order queue.
The order queue is smaller than the design's, so that the wait for it is explored.

The model leaves out the words' contents, the event flags and the CRC, the event buffer and the link crossing, and any link timing other than order.
Trigger IDs are unique in the model.
A trigger that meets a full queue is simply not accepted, as it leaves no trace other than the dropped flag and counter.
A core reset in mid-traffic brings the model back to its power-up state, so it explores no new state.
This holds only because every register of the four links is cleared in the same cycle as the counters at both ends.

Issue pipeline
--------------

``model/issue_pipeline.m`` runs the slice's issue pipeline one core cycle per step.
Each step reads the state at the start of the cycle and writes the state at its end, as registers do.

The BX count advances every third cycle.
The index word of a BX is written in the first cycle of the next BX, and index reads are issued only for the other two cycles.
Each context holds its BX cursor and the number of BXs still to fetch.
In every cycle the select picks, from the contexts that still need index words, have room in their range queue and whose next word is written, the lowest BX, and it reads that word for every one of them that needs the same BX.
In the same cycle it picks a hit read for the oldest context that has a queued word, room for two cluster words, and no hit waiting to be written on the channels that the read uses.
Index reads and hit reads go through the same three stages: SRAM access, SRAM data out and the register at the SRAM pins.
The next cycle writes the index word into the range queues, or merges the hits into cluster words.
The close of a range, which flushes the open clusters, is a token that follows the context's last hit read through the same stages.
Each channel has a port register and a write queue, and a write has priority on its SRAM.
The fragment output takes one word per cycle from the oldest context while it holds a credit, and then its end word.

Some parts are abstracted:

- BXs are kept as ages relative to the current BX, so the model has no wrap of the 10-bit count.
- An index word gives each channel zero or one hit for the context, chosen at random.
- A hit read gives up to one cluster word per channel that it reads, and the close up to two, chosen at random. This stands for the timestamp match, the cluster merge and the lap-tag check.
- The index holds 4 BX instead of 512. A context whose next word is older than 3 BX is truncated, and a context may be truncated at any earlier cycle once its next word is written, which stands for the real limit of 511 BX at any age.
- Hits arrive at random, at most one per channel and cycle.

.. list-table:: Checks of the issue-pipeline model
   :header-rows: 1

   * - Property
     - Check
   * - No read of an unwritten or overwritten index word
     - At the SRAM access, the word's BX has ended and the word is not older than the index depth, and no index read falls in the write cycle.
   * - No read of a hit still waiting to be written
     - At the SRAM access, no hit of the same or an earlier BX is in the channel's port register or write queue, and no read and write of one hit SRAM share a cycle. The write queue never holds more than one hit (invariant).
   * - Index reads are shared
     - Every context that needs the chosen BX and has room takes the word, and no read is issued that no context takes.
   * - Each context gets its own data
     - Every index word that reaches a range queue has the BX that the context expects next. No index word arrives after the context has closed, no read is in flight when a context is freed, and a truncated context never reads.
   * - Queues never overflow
     - Writing a full range queue, cluster queue or write queue is an error.
   * - Exactly one fragment per context, in dispatch order
     - Contexts are freed only by the fragment output, which serves the oldest context alone, and only after its range is read and closed.
   * - No deadlock
     - While hits stop and credits flow, the oldest context that is not truncated makes progress at least once in 14 cycles. Its truncation at the age limit does not count as progress.

The bound of 14 cycles is the longest wait that the correct pipeline shows: a context cut at the age limit closes while a finished younger context waits behind it.
With a bound of 13 the model fails.

The model has 2 contexts, ranges of 1 to 3 BX that start at the current BX or one before it, range queues of 2 words, cluster queues of 3 words, 2 channels and write queues of 2 hits.
At this size one index read serves two contexts, a context that needs the same BX is left out for lack of room, a younger context reads while the oldest waits, and a context is truncated with index and hit reads in flight.

The model was cut down to stay within the time limit, and the following are left out:

- More than one hit per channel and BX in an index word. With two, even a run with ranges of at most 2 BX had passed 9 million states at the limit. The read position within an index word is therefore not explored.
- Cluster queues of more than 3 words. With 4 words the run took 241 s, too close to the limit. At 3 words only one hit read per context is in flight at a time. The room rule counts every read in flight, so it does not depend on the depth.
- A third context and ranges longer than 3 BX. With ranges of 4 BX the run did not finish. At 3 BX and 2 range-queue entries, a context cannot miss a shared index word while its cluster queue is full, so the deadlock that the room condition of the index scan prevents cannot arise. An assertion checks the condition itself instead (no index read that no context takes).
- Hit values, timestamps, the lap tag, ``bx_reset``, configuration changes and the reset.

Rules that the models forced
----------------------------

The plan does not state these rules. The RTL must follow them, and they belong in the specification.

Credit links and merge:

1. The merge keeps an order queue. Every trigger that leaves the trigger queue, dispatched or expired, is written into it with its expired flag, and the merge takes fragments, or places an empty event, for its head. The order of the events comes from this queue, never from the fragments.
2. The trigger queue dispatches or expires its head only while the order queue has a free entry. Without this, expired triggers pile up without bound while the merge is stopped by a full event buffer.
3. The order queue needs more than ``CONTEXTS`` entries for dispatch not to wait on it, because a slice frees a context when its end word leaves, before the merge has taken the fragment. ``CONTEXTS`` plus the ingress FIFO depth covers the fragments that can wait at the top.
4. Expiry is judged when the head leaves the queue, so a head that ages while it waits for a context expires. The merge never judges expiry.
5. Each grantor keeps one count of credits owed per link. The reset loads it with the full count (``CONTEXTS`` or the FIFO depth), every freed context or FIFO word adds one, and one pulse is sent per cycle while it is not zero. The credits after reset and the credits returned then never meet in one cycle.
6. The top returns a fragment credit when the merge takes a word from the ingress FIFO, not when the word arrives.
7. The core reset clears the valid bits of every link register at both ends in the same cycle as the counters.
8. The merge compares each end word's trigger ID with the head of the order queue. The check cannot tell two triggers with the same ``trig_id`` apart.

Issue pipeline:

9. The select is registered a cycle ahead, so it judges the cycle in which the SRAM is accessed. The models write the index in the first cycle of a BX, and then no index read is selected in the last cycle of a BX.
10. A channel counts as busy while its port register or its write queue holds a hit, and a hit read that uses a busy channel waits. A write queue of one entry is then enough.
11. The select updates the cursors, the read position and the room that it reserves in the cycle in which it selects, so the next cycle's select never repeats a read or reads past the end of a range.
12. A context has range-queue room while its queued words plus its index reads in flight are fewer than the depth. It has cluster room while its queued words plus two for every read or close in flight leave room for two more.
13. The close of a range goes through the pipeline behind the last hit read, needs cluster room for two words, and waits until no index read for the context is in flight.
14. An index word with no hit for the context is not written into its range queue.
15. A truncated context stops reading at once and drops its queued index words. Index words in flight for it are dropped when they arrive, and hit reads in flight complete and keep their cluster words. The close follows, and the context is freed only when no read for it is in flight.
16. The fragment output streams the oldest context's cluster words as they come and never waits for the fragment to end. The end word carries the count.
17. A hit read goes to the oldest context that can take it, so a context that waits for a busy channel or for room does not block a younger one.

Counterexamples and their tests
-------------------------------

Each counterexample below was found by a version of a model that followed the plan's text to the letter, and it is the fault of the same name in `Faults put back`_.
The testbench turns each into a test.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Rule
     - Testbench scenario
   * - ``order-room``: three triggers expire while the merge waits, and the third overflows an order queue of two entries.
     - 2
     - Hold ``link_ready`` at 0 until the event buffer is full and the merge stops. Send 20 triggers 3 cycles apart whose ``trig_bx`` is more than ``EXPIRY_AGE`` old, then 4 triggers for the current BX, and release ``link_ready``. Every accepted trigger gives one event in trigger order, the expired ones with the ``expired`` flag and no cluster word, and the triggers that found the queue full are counted in ``DROPPED``.
   * - ``index-phase``: a 1-BX trigger for the previous BX is dispatched so that its first index read is selected in the last cycle of a BX, and the read falls on the index write.
     - 9
     - At slice level, dispatch 1-BX triggers for the previous BX with ``dsp_valid`` in each of the three phases of ``bx_phase``. An assertion on the index SRAM's pins flags a read in the write cycle, and each fragment holds the hits of its BX.
   * - ``port-register``: a hit reaches channel 1's port register in the cycle in which the select picks a read of channel 1, and the next cycle holds both the read and the write of that hit.
     - 10
     - At slice level, dispatch a trigger with hits on both channels in its window. While its hits are read, send one hit on channel 1 at each cycle offset from 0 to 5 after the first hit read, one offset per run. An assertion on each hit SRAM's pins flags a read and a write in one cycle, and a later trigger finds every hit.
   * - ``cluster-room``: a younger context with a 1-BX range issues a paired read and then its close in the next cycle, both against an empty cluster queue, and the four words overflow a queue of three.
     - 12, 13
     - Hold ``frag_credit`` low at slice level, or ``link_ready`` at the top, so the fragment output stops. Dispatch an older trigger whose range is still being read and a younger 1-BX trigger whose BX has two hits per channel in different columns. Release the credits. The younger fragment holds every cluster word of the reference, and its end word's count agrees.

The other faults in the table below break rules that were written into the models from the start, and their traces give these tests:

- ``early-close`` (rule 13). Set ``WINDOW`` and ``HIT_DELAY`` to 0 and send triggers whose single BX has hits on both channels. Each fragment holds those hits before its end word. The latency run, with its only hits in the window's last BX, covers the same rule for long ranges.
- ``truncated-word`` (rule 15). At slice level, dispatch a trigger whose ``dsp_bx`` is 505 BX old, with an 8-BX window, a hit delay of 7 and hits in every BX, and hold ``frag_credit`` low until the context's next index word is older than 511 BX. Release it. The fragment ends truncated, holds no cluster word of a BX that it had not read before the cut, and the next trigger dispatched into the freed context holds none of the old words.
- ``scan-room`` (finding R1 of the design review). Send trigger A for BX T+1 and then trigger B for BX T, both with 8-BX windows, a hit delay of 7 and many hits, with ``link_ready`` held low so B's cluster queue fills while A is the oldest. Release the link. A completes without truncation.
- ``store-forward`` (rule 16). A fragment of more cluster words than the cluster queue holds, with the link running, completes. The sustained workload covers it.
- ``wrong-context`` and ``merge-expires`` (rules 1 and 4). The expiry run, with expired triggers between dispatched ones, checks the order and the flags of every event.
- ``credit-on-arrival`` (rule 6). A link stall of 600 BX with fragments waiting in every ingress FIFO ends with every event complete.

The reset of the whole core domain gave no counterexample, because all link registers are cleared with the counters (rule 7).
Rule 5 follows from how the models count credits, not from a trace. Its test is at slice level: send a trigger in the first accepted cycle after a core reset with no hits, so that its empty fragments free the contexts while the credits after reset are still being sent. The slice then gives ``CONTEXTS`` plus one ``dsp_credit`` pulses in all.

Faults put back
---------------

.. list-table:: Faults of ``make model-faults``
   :header-rows: 1

   * - Fault
     - Model
     - Change
     - Caught by
   * - ``order-room``
     - credit
     - dispatch and expiry ignore the order queue's room
     - merge order queue written while full
   * - ``credit-on-arrival``
     - credit
     - the top also returns a fragment credit when a word arrives
     - fragment credits conserved
   * - ``merge-expires``
     - credit
     - the merge marks a dispatched trigger as expired
     - expired trigger was dispatched
   * - ``wrong-context``
     - credit
     - a slice sends the fragment of its youngest context
     - cluster word of another trigger in the event
   * - ``merge-waits``
     - credit
     - the merge takes words only from a full ingress FIFO
     - liveness: every accepted trigger completes
   * - ``index-phase``
     - issue
     - the index select judges its own cycle's phase
     - index read in the index write phase
   * - ``port-register``
     - issue
     - a hit in the port register does not make the channel busy
     - hit read and hit write on one SRAM in one cycle
   * - ``cluster-room``
     - issue
     - cluster room ignores reads and closes in flight
     - cluster queue written while full
   * - ``early-close``
     - issue
     - the close does not wait for index reads in flight
     - index word arrives after the context closed
   * - ``truncated-word``
     - issue
     - index words in flight are written into a truncated context
     - hit read for a truncated context
   * - ``scan-room``
     - issue
     - the index scan picks the lowest BX among all contexts, with room or not
     - index read that no context takes
   * - ``store-forward``
     - issue
     - the fragment output waits for the close before it sends
     - oldest context makes no progress
