Protocol models
===============

Two protocols carry the block's ordering and replay rules, and each has a small Murphi model.
The first follows the messages on the credit links between the slices and the top, with the trigger queue's expiry and the trigger-ordered merge.
The second follows the slice's issue pipeline cycle by cycle, from the index scan to the fragment output.
Both were first written from the specification and the plan before the RTL.
The issue model has since been brought to the slice RTL, in which each context keeps its pending hits as one span per channel instead of a queue of index words.
The rules that the models forced are listed below so that the RTL and the testbench can follow them.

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
     - 66 s
     - pass, with liveness
   * - ``issue_pipeline``
     - 1,268,329
     - 9,958,187
     - 112 s
     - pass
   * - ``issue_pipeline_shallow``
     - 955,464
     - 7,035,786
     - 89 s
     - pass

``issue_pipeline_shallow`` is the issue model with cluster queues of one word, which ``make model`` derives from ``model/issue_pipeline.m``.
The times depend on the load of the machine, which was heavy during this run. The state counts do not.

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

``model/issue_pipeline.m`` runs the slice's issue pipeline one core cycle per step, as the slice RTL builds it, with the pending hits of each context kept as one span per channel.
Each step reads the registers at the start of the cycle, forms that cycle's decisions from them, and writes the registers at its end.

The BX count advances every third cycle.
In the first cycle of a BX the slice writes the index word of the BX that has just ended, and the word reaches the SRAM at the end of the second cycle.
Index reads are issued only in the second and third cycles.
Ages in the model follow the slice's age register, which steps at the end of the first cycle of a BX.

Each context holds the number of index words that it still needs and the age of the next one.
For each channel it holds a span (the number of hits still to read), an open cluster, and a cluster queue with a count of claims.

The index select is registered.
In every cycle it offers each context that still needs words, whose next word is written and still in the index, that is not truncated in this cycle and that does not take its last word in this cycle, and it keeps the one whose next word is oldest.
In the next cycle every context whose next word has the age of that context's next word takes the word, and each steps its age back by one BX.
Three cycles after the take (SRAM command, SRAM data out, register at the pins) the word's hit counts are added to the spans of every context that took it.
A context never refuses a word.

The hit select is registered too.
It looks at each span as it will stand after this cycle's hit read and index word, and it picks the oldest context that has hits to read in a channel with a free cluster claim and an idle write path, which means no hit in the channel's port register or write queue.
The read covers every channel that qualifies for that context.
It passes the SRAM command, SRAM data out, the register at the pins and the timestamp match, and the hit is merged four cycles after the issue.
Every read holds a claim on its channel's cluster queue from its issue.
The merge frees the claim unless it pushes the open cluster into the queue, and the select counts the claim of a dropped hit as free in the cycle of its merge.

Each channel has a port register, a write queue of one entry and the SRAM command register.
A hit is written in the cycle after it reaches the port register.
When a read takes the SRAM command in that cycle, the hit waits in the queue and is written in the next cycle, in which the select has kept reads off the channel.

A range closes once the context needs no more words, no index read for it is in flight, both spans are empty and no hit read for it is in flight.
Each open cluster is then pushed into its queue as soon as a claim is free, and the context is complete once no cluster is open.
The fragment output serves the oldest context alone.
In each cycle with a credit it sends one cluster word, from channel 0's queue first, and once the context is complete and both queues are empty it sends the end word and frees the context.

In every cycle the model chooses whether each channel's port register holds a hit, whether a credit is held, whether a BX reset arrives (only in the first cycle of a BX, where it truncates every context that still needs index words), the counts of a returned index word, and the outcome of each merged hit (dropped, opening a cluster, or joining the open one).
A trigger is dispatched at any clock edge while a context is free, with a range of 1 to 3 BX whose first word is 0 to 3 BX old.
A trigger whose first word is older than the index is truncated at dispatch, as the slice truncates a trigger that is older than the index written since the last BX reset.

Some parts are abstracted:

- BXs are kept as ages, so the model has no wrap of the 10-bit count.
- The index holds 2 BX instead of 512. A word 0 BX old is not written yet, and a word older than 2 BX has been overwritten.
- Hit addresses are not modelled. An index word gives each context its hit counts, and the model takes it as given that the hits of consecutive BXs lie one after another in each hit SRAM. The hit write unit assigns addresses in arrival order, which ensures this, and the slice loads a word's start address only into an empty span.
- An index word holds at most one hit, in one channel.
- The timestamp match, the overwrite check and the cluster merge are a random outcome for each hit.
- Hits and credits arrive at random, at most one hit per channel and cycle.

.. list-table:: Checks of the issue-pipeline model
   :header-rows: 1

   * - Property
     - Check
   * - No read of an unwritten or overwritten index word
     - At the SRAM access, the word is 1 or 2 BX old, and no index read falls in the cycle in which the index word is written.
   * - No read of a hit still waiting to be written
     - At the SRAM access, every hit of the channel in the port register or the write queue belongs to a later BX than the newest index word that the reading context had taken. A read and a write never share a cycle of one hit SRAM, and the write queue never loses a hit.
   * - Index reads are shared
     - Every context whose next word is the one read, written and still in the index, takes it. Every word that reaches a context is the BX that follows the last one it took.
   * - Queues never overflow
     - Writing a full cluster queue, claiming more entries than the queue has, a span count above its range and a hit read of an empty span are errors. The claims equal the queued words plus the reads in flight (invariant).
   * - Exactly one fragment per context, in dispatch order
     - Contexts are freed only by the fragment output, which serves the oldest context alone, once it is complete with empty queues and no read for it is in flight.
   * - No deadlock
     - While no hit arrives, no BX reset comes and credits flow, the oldest context makes progress at least once in 6 cycles. Its truncation does not count as progress.

The bound of 6 cycles is the longest wait that the pipeline shows.
The oldest context waits for its BX to end, and in the one cycle in which it could take the word, a younger context whose BX is older takes the index read.
With a bound of 5 the model fails.

The model has 2 contexts, 2 channels, ranges of 1 to 3 BX, an index of 2 BX, cluster queues of 2 words and write queues of 1 hit.
At this size one index read serves two contexts, a younger context with an older BX reads the index first, a span collects the hits of several words and a word arrives as its span empties, a younger context reads hits and completes while the oldest waits, a hit read waits for a hit write and for a claim, a flush waits for a free queue entry, and a context is truncated with index and hit reads in flight.
``make model`` runs the same model a second time with cluster queues of 1 word (``issue_pipeline_shallow``).
Only there do the three hits that a range can hold in one channel exceed the queue and the open cluster together, which the rule that the fragment output never waits for the close needs.
With queues of 2 words, a fragment output that waits for the close passes.
With 1 word, in turn, no channel of a context ever has two reads in flight, so a hit select that looks at a span before this cycle's read passes there.

The model was cut down to stay within the time limit, and the following are left out:

- Index words with hits in both channels, and more than one hit per channel and word. With words that give both channels a hit, a trial run with ranges of 3 BX had passed 4.4 million states after 560 s with 2 threads and was stopped. A trial run with up to 2 hits per channel and word and ranges of 2 BX had passed 3.1 million states with queues of 1 word and was stopped.
- Cluster queues of 3 words, as the slice has. The room rule is written against the depth and counts every read in flight, so it does not depend on the depth.
- Ranges of more than 3 BX (the slice takes up to 15 index words) and the index depth of 512 BX.
- The start address of a span. A word whose start address is loaded into a span that is not empty would go unnoticed, so the testbench must cover it (see the counterexamples below).
- Hit values, timestamps, the lap tag and overwritten hits, the stale age, what a BX reset does to the BX count and to the count of written index words, configuration changes and the core reset.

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

9. The index select is registered a cycle ahead. A context offers itself as it will stand after the cycle, so not when it takes its last word in this cycle and not when it is truncated in this cycle. Index reads are issued only in the second and third cycles of a BX, because the write of the first cycle reaches the SRAM in the second.
10. A word is read only once its BX has ended and while it is in the index, judged on the context's age in the cycle of the read. A context whose next word is the running BX's waits.
11. One index read serves every context whose next word is that BX, and each context takes the words of its range in BX order. A word only adds its hit counts to the context's spans, and its start address is loaded only into an empty span, so a context never refuses a word and never reads one twice.
12. The hit select looks at each span as it will stand after this cycle's read and index word, so it never issues past the end of a span.
13. A channel counts as busy while its port register or its write queue holds a hit, and no hit read is selected for a busy channel. A hit that arrives with a read then waits one cycle in the queue, and a write queue of one entry is enough.
14. Every hit read holds a claim on its channel's cluster queue from its issue until its merge, or until its cluster leaves the queue if the merge pushes one. A context has room in a channel while its claims, plus the read that it issues in this cycle and less a hit dropped in this cycle's merge, are fewer than the depth. A flush at the end of the range takes a claim and waits for a free one.
15. A range closes only when the context needs no more words, no index read for it is in flight, its spans are empty and no hit read for it is in flight.
16. A truncated context stops taking index words at once. Words in flight still arrive and are added to its spans, and every hit of its spans is still read, so that the overwrite check flags the hits that are gone. The close follows.
17. The fragment output streams the oldest context's cluster words as they come and never waits for the range to close. The end word carries the count.
18. A hit read goes to the oldest context that can take it, so a context that waits for a busy channel or for a claim does not block a younger one.

The model also shows two properties of the slice RTL that are not faults:

- The word of a BX is first read in the third cycle of the BX that follows it, never in the second, because the select in the first cycle still sees the word as unwritten. A range that reaches past the running BX therefore takes its last word one cycle later than the index write would allow. The first-word latency budget counts triggers whose range has ended when they arrive, so it is not affected.
- No hit read is selected while the write queue holds a hit, so the read term in the queue's pop condition never decides anything. A mutant that removes it is equivalent and survives every test.

Counterexamples and their tests
-------------------------------

The first versions of the models followed the plan's text to the letter, and each counterexample in the table below was found by one of them.
Each is the fault of the same name in `Faults put back`_, and the traces quoted are those of the current models.
The testbench turns each into a test.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Rule
     - Testbench scenario
   * - ``order-room``: three triggers expire while the merge waits, and the third overflows an order queue of two entries.
     - 2
     - Hold ``link_ready`` at 0 until the event buffer is full and the merge stops. Send 20 triggers 3 cycles apart whose ``trig_bx`` is more than ``EXPIRY_AGE`` old, then 4 triggers for the current BX, and release ``link_ready``. Every accepted trigger gives one event in trigger order, the expired ones with the ``expired`` flag and no cluster word, and the triggers that found the queue full are counted in ``DROPPED``.
   * - ``index-phase``: a younger trigger whose BX is older takes the index read in the last cycle of a BX, so the older trigger's read is selected for the first cycle of the next BX, and its SRAM access would meet the index write.
     - 9
     - At slice level, dispatch pairs of triggers, the second for an older BX than the first, with ``dsp_valid`` in each of the three phases of ``bx_phase``. An assertion on the index SRAM's pins flags a read in the write cycle, and each fragment holds the hits of its range.
   * - ``port-register``: two triggers share a word with one hit of channel 0. The first reads it while a hit arrives on channel 0, which waits in the write queue. The select ignores the hit in the port register, gives the second trigger a read of channel 0 in the next cycle, and the next arriving hit overwrites the queue.
     - 13
     - At slice level, dispatch two triggers one BX apart with 2-BX windows whose shared BX holds one hit of channel 0. Send a burst of hits on channel 0, one per cycle, starting at each cycle offset from 0 to 5 after the first hit read, one offset per run. A later trigger finds every hit of the burst, and an assertion on each hit SRAM's pins flags a read and a write in one cycle.
   * - ``cluster-room``: a 3-BX trigger with one hit of channel 0 in each BX reads them in three consecutive cycles. A select that does not count the read it issues in the same cycle gives the third read while the first two hold both claims of the queue.
     - 14
     - Hold ``frag_credit`` low at slice level. Dispatch a trigger whose range has ended, with one hit of channel 0 in each of 5 consecutive BXs, each in its own column. Release the credits. The fragment holds every cluster word of the reference, and its end word's count agrees.

The other faults in the table below break rules that were written into the models from the start, and their traces give these tests:

- ``unwritten-word`` (rule 10). Dispatch triggers for the running BX (``dsp_bx`` equal to the slice's BX count) with 2-BX windows, a hit delay of 0 and hits in both BXs. Each fragment holds the hits of both BXs. An assertion on the index SRAM's pins flags a read of the address of a BX that has not ended.
- ``age-limit`` (rule 10). With the index full, dispatch triggers whose ``dsp_bx`` is 511 and 512 BX old with ``dsp_valid`` in each of the three phases of ``bx_phase``. A context whose first word passes the limit before it is read ends truncated with no cluster word, and no fragment holds a hit of the BX that overwrote the word.
- ``unshared-read`` (rule 11). Send three triggers one BX apart with 8-BX windows and a hit delay of 7. The index SRAM is read 17 times for them, and every fragment matches the reference.
- ``early-close`` (rule 15). Set ``WINDOW`` and ``HIT_DELAY`` to 0 and send triggers whose single BX has hits on both channels. Each fragment holds those hits before its end word. The latency run, with its only hits in the window's last BX, covers the same rule for long ranges.
- ``close-hit-busy`` (rule 15). With the same settings, send triggers whose BX holds exactly one hit. Each fragment holds one cluster word and then an end word with a count of 1.
- ``span-end`` (rule 12). Dispatch a 2-BX trigger whose range has ended, with one hit of channel 0 in each of its BXs and in the BX that follows. The fragment holds exactly the two hits of its range, each once.
- ``hit-collision`` (rule 13). The burst of the ``port-register`` test, started in the cycle of a hit read, covers it.
- ``store-forward`` (rule 17, shallow model). A fragment with more cluster words in one channel than the cluster queue holds, with the link running, completes. The sustained workload covers it.
- ``wrong-context`` and ``merge-expires`` (rules 1 and 4). The expiry run, with expired triggers between dispatched ones, checks the order and the flags of every event.
- ``credit-on-arrival`` (rule 6). A link stall of 600 BX with fragments waiting in every ingress FIFO ends with every event complete.

The model does not check a span's start address (see the issue-pipeline section), so the testbench must.
Dispatch triggers whose ranges have ended, with one hit of one channel in each BX, at spacings that make the last hit read of a span meet the arrival of the next word in each relative cycle from 2 cycles before to 2 cycles after.
Every fragment must match the reference.

The range-queue version of the issue model had two more faults, ``truncated-word`` and ``scan-room``.
Neither has a counterpart in the span design, because a truncated context no longer drops queued words and a context never lacks room for an index word.
Their tests stay in the testbench, since they cover truncation after a long stall and finding R1 of the design review.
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
     - index reads are issued in the first cycle of a BX too
     - index read in the index write phase
   * - ``unwritten-word``
     - issue
     - a context may take the word of the running BX
     - read of an unwritten index word
   * - ``age-limit``
     - issue
     - a context may take a word older than the index
     - read of an overwritten index word
   * - ``unshared-read``
     - issue
     - only the selected context takes the word
     - index read not shared by a context at its BX
   * - ``early-close``
     - issue
     - the close does not wait for index reads in flight
     - index read in flight for a freed context
   * - ``close-hit-busy``
     - issue
     - the close does not wait for hit reads in flight
     - hit read in flight for a freed context
   * - ``span-end``
     - issue
     - the hit select looks at the span before this cycle's read and word
     - hit read past the end of a span
   * - ``cluster-room``
     - issue
     - cluster room ignores the read issued in the same cycle
     - cluster claims exceed the queue depth
   * - ``port-register``
     - issue
     - a hit in the port register does not make the channel busy
     - hit lost at a full write queue
   * - ``hit-collision``
     - issue
     - a hit that arrives with a read is written at once
     - hit read and hit write on one SRAM in one cycle
   * - ``store-forward``
     - issue, shallow
     - the fragment output waits for the close before it sends
     - oldest context makes no progress
