Protocol models
===============

Two protocols carry the block's ordering and replay rules, and each has a small Murphi model.
The first follows the messages on the credit links between the slices and the top, with the trigger queue's expiry and the trigger-ordered merge.
The second follows the slice's issue pipeline cycle by cycle, from the index scan to the fragment output.
Both were first written from the specification and the plan before the RTL.
The issue model now follows the slice's hit reads through one reader per channel and its per-channel cluster store, which hold a cluster until every hit that can join it has been merged.
The rules that the models forced are listed below so that the RTL and the testbench can follow them.

The models are checked with Rumur, an explicit-state model checker (Debian package ``rumur``).
They are not part of CI.

Running the models
------------------

Run ``make model`` from the top of the repository.
For each model, Rumur generates a verifier in C with ``MODEL_THREADS`` threads (4 unless you set it on the command line), ``cc -O2 -mcx16`` compiles it, and the verifier explores every reachable state.
The credit model runs at three sizes (see `Order queue depth`_). ``make`` writes the two other sizes as copies into ``build/model`` with their constants replaced, and it stops if a constant is not found exactly once.
The run prints the scenarios that each model must reach (its ``cover`` properties, with their hit counts), the number of states and the time, and then PASS or FAIL.
A model fails on any error, on a cover that is never reached, on a crash, on a missing summary line and on a time-out of 300 s.
The verifiers and their logs are in ``build/model``, and the log of a failing run ends with a trace to the error.

Run ``make model-faults`` to see that the checks work.
It puts each fault of the table in `Faults put back`_ into a copy of its model and passes only if the model then fails with the expected message.
The copies run on one thread, so that each finds the same error first in every run.
The copies and their traces are in ``build/model/faults``.

.. list-table:: Results of ``make model MODEL_THREADS=2`` (Rumur 2025.02.02, 2 threads on two pinned cores)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``credit_merge``
     - 4,286,196
     - 27,567,180
     - 118 s
     - pass, with liveness
   * - ``credit_merge_wide``
     - 6,250,068
     - 40,220,676
     - 191 s
     - pass, with liveness
   * - ``credit_merge_short_fifo``
     - 992,522
     - 5,505,993
     - 25 s
     - pass, with liveness
   * - ``issue_pipeline``
     - 2,057,052
     - 14,090,328
     - 222 s
     - pass

The times depend on the load of the machine and on the threads. The state counts do not.
``credit_merge_wide`` uses about two thirds of the time limit on two threads, so a loaded machine can push it over.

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
   * - A slice holds only ordered triggers
     - Every trigger in a slice's contexts or on its dispatch link is in the order queue (invariant).
   * - The order queue's live entries are bounded
     - The live entries are at most the triggers held by the slowest slice plus the FIFO depth (invariant). With ``CONTEXTS`` plus the FIFO depth entries, a live head that has a context credit from every slice never finds the queue full without an expired entry in it (invariant, checked at the sizes that have that many entries).
   * - Unexpected messages
     - A dispatch to a slice with no free context, a word for a full ingress FIFO, a credit above the count, an end word of another trigger and a write into a full order queue are errors.
   * - No deadlock
     - From every reachable state, a run exists in which every accepted trigger completes (liveness).

At its first size (``credit_merge``), the model has 2 slices, 2 contexts, ingress FIFOs of 2 words, a trigger queue of 2 entries, an order queue of 2 entries, fragments of up to 2 cluster words and 4 triggers, with one core reset at any point of the run.
At this size two slices can be a whole fragment apart, a fragment is longer than the ingress FIFO, an expired event waits behind a dispatched one, and dispatch waits both for a context credit and for the order queue.
The order queue is smaller than the design's, so that the wait for it is explored.
Every context of a slice is busy at once in some state, at each of the three sizes.

The model leaves out the words' contents, the event flags and the CRC, the event buffer and the link crossing, and any link timing other than order.
Trigger IDs are unique in the model.
A trigger that meets a full queue is simply not accepted, as it leaves no trace other than the dropped flag and counter.
A core reset in mid-traffic brings the model back to its power-up state, so it explores no new state.
This holds only because every register of the four links is cleared in the same cycle as the counters at both ends.

Order queue depth
~~~~~~~~~~~~~~~~~

A trigger is written into the order queue when it leaves the trigger queue and leaves the order queue with its event's trailer, while a slice frees its context as soon as the end word leaves.
A slice therefore never holds more triggers than the order queue has entries.
With fewer entries than ``CONTEXTS``, a slice never has every context busy, as in release 1.0, where at most 8 of the 9 contexts are busy at once.

A live entry is either held by the slowest slice or has finished in every slice, and then the end word of the last slice still waits at the top, on the fragment link or in the ingress FIFO.
The fragment credits bound those words by the FIFO depth, and an expired entry holds nothing.
While every slice has a context credit at the top, its slowest slice holds at most ``CONTEXTS`` - 1 triggers, so the queue holds at most ``CONTEXTS`` + FIFO depth - 1 live triggers.
A queue of ``CONTEXTS`` + FIFO depth entries thus never keeps a live head waiting behind live triggers alone.

``make model`` runs the credit model at the three sizes in the table below, with 2 slices, a trigger queue of 2 entries and fragments of up to 2 cluster words in each.

.. list-table:: Sizes of the credit model
   :header-rows: 1

   * - Model
     - ``CONTEXTS``
     - FIFO depth
     - Order queue
     - Triggers
     - What the order queue explores
   * - ``credit_merge``
     - 2
     - 2
     - 2
     - 4
     - ``CONTEXTS`` entries. Every context of a slice is busy once the queue is full.
   * - ``credit_merge_wide``
     - 2
     - 2
     - 3
     - 4
     - ``CONTEXTS`` + 1 entries. Every context of a slice is busy with an entry to spare, which an expired trigger or a fragment that waits at the top takes.
   * - ``credit_merge_short_fifo``
     - 2
     - 1
     - 3
     - 5
     - ``CONTEXTS`` + FIFO depth entries. Dispatch waits for the order queue only behind an expired trigger.

Order, credits and liveness hold at all three sizes, and every cover is reached at each (see `Running the models`_ for states and times).
All contexts busy needs no more than ``CONTEXTS`` entries, because a slice can fill its contexts while the merge has taken every earlier event.
A copy of ``credit_merge_wide`` with two more covers reached every context busy with the spare entry held by an expired trigger (213,192 hits) and by a finished trigger (68,328 hits), in the same 6,250,068 states.
A copy with a single entry (``ORDER_DEPTH`` = 1, the ratio of release 1.0) explored 1,549,044 states in 38 s on 2 threads and never reached every context busy, and nor did it reach an expired event behind a dispatched one, which needs two entries.
That copy is not part of ``make model``, because its covers fail.

Each new check was seen to fail on a copy of the model that states it wrongly, and then kept in its correct form:

- With the cover of every context busy written as an invariant that no slice has every context busy, ``credit_merge`` fails after 47,102 states (1 thread). Triggers 0 and 1 arrive, both slices return their credits, and both triggers are dispatched and reach slice 0, which then has both contexts busy while the order queue holds the two.
- With the bound of live entries made one smaller, ``credit_merge`` fails after 1,271,779 states (1 thread, 39 s). Triggers 0 and 1 are dispatched, and both slices send their empty fragments, so that no slice holds a trigger while both are still ordered and their end words wait on the links.
- With the invariant of ``CONTEXTS`` + FIFO depth entries checked at ``CONTEXTS`` + 1 (its size guard removed), ``credit_merge_wide`` fails after 4,572,405 states (1 thread, 179 s). Triggers 0 to 2 are dispatched, both slices send the empty fragments of 0 and 1 and return their contexts, and trigger 3, with a context credit from each slice, finds the queue full of two finished triggers and one held.

The last trace shows that ``CONTEXTS`` + 1 entries do not keep dispatch from waiting, because finished fragments also hold entries.
The faults ``early-close-event`` and ``order-short`` in `Faults put back`_ break the design, and ``make model-faults`` sees the first and the last of the new invariants catch them.
The bound between the two rests on the credits, and every fault in the table is caught by another check before the bound fails, so only the copy above shows it failing.

For the design's ingress FIFO of 8 words, the bound gives ``CONTEXTS`` + 7 live triggers while every slice has a credit.
A queue of 16 entries lets every context be busy for each ``CONTEXTS`` from 6 to 12, and it keeps dispatch from waiting behind live triggers only up to ``CONTEXTS`` = 8.
Above that, dispatch can wait for the order queue while a credit is free, which costs throughput only.

The depth checks leave out the following:

- The design's sizes. The relation is checked with 2 contexts and ingress FIFOs of 1 and 2 words.
- A passing run of ``CONTEXTS`` + FIFO depth entries with a FIFO of 2 words. It needs an order queue of 4 entries and 5 triggers, and that run was cut by the limit of 300 s after about 13.6 million states on 2 threads. The passing check therefore has a FIFO of 1 word, where ``CONTEXTS`` + 1 and ``CONTEXTS`` + FIFO depth are both 3, and only the failing copy above tells them apart.
- Cycle timing. The model has no clock, so it does not measure the throughput that a wait for the order queue costs.
- The order queue's own pointers. The model writes an entry in the same step as the pop from the trigger queue, so the RTL's ready term, which counts the entry on its way, is not modelled.

Issue pipeline
--------------

``model/issue_pipeline.m`` runs the slice's issue pipeline one core cycle per step, with the hit reads and the cluster store of the slice.
Each step reads the registers at the start of the cycle, forms that cycle's decisions from them, and writes the registers at its end.

The BX count advances every third cycle.
In the first cycle of a BX the slice writes the index word of the BX that has just ended, and the word reaches the SRAM at the end of the second cycle.
Index reads are issued only in the second and third cycles.
Ages in the model follow the slice's age register, which steps at the end of the first cycle of a BX.

Each context holds its window W, its hit delay D, the number of index words that it still needs, the age of the next one, and the number of words that have arrived.
The index select is registered.
In every cycle it offers each context that still needs words, whose next word is written and still in the index, that is not truncated in this cycle and that does not take its last word in this cycle, and it keeps the one whose next word is oldest.
In the next cycle every context whose next word has the age of that context's next word takes the word, and each steps its age back by one BX.
The word arrives three cycles after the take (SRAM command, SRAM data out, register at the pins) at every context that took it.
A context never refuses a word.

Only the oldest context reads hits, through the channel's reader.
The reader holds the arrival offset r of the BX that it reads and the hits left in that BX.
It loads the BX's hit count once the BX's word has arrived, and it moves to the next BX in the cycle of the BX's last read, or after one cycle on a BX without hits.
The hit select is registered too.
It looks at the reader as it will stand after this cycle's read and word, and it issues a read while a hit is left, the channel's port register and write queue are empty, and the store has room.
The store has room while its entries plus the channel's reads in flight, with the read issued in this cycle and less a read whose hit the merge drops in this cycle, are fewer than its size.
Each read carries r.
It passes the SRAM command, SRAM data out, the register at the pins and the timestamp match, and the hit is merged four cycles after the issue.
Every stage also carries the reader's frontier, with or without a read: the number of BXs from offset 0 whose word has arrived and whose hits have all been read.
The merge stage writes its frontier into the frontier register F together with the store.

The store keeps its entries in the order in which they were opened.
An entry holds a key (column and row group), a timestamp offset j, a map of two rows and a joinable bit.
A kept hit joins the joinable entry of its key and offset when its row's bit is 0.
Otherwise it opens an entry at the tail, and the entry of the same key and offset loses its joinable bit.
The head is final once F > j + D, or once the range has ended.
The range ends once the context needs no more words, none is in flight, and F equals the number of words that have arrived.
The fragment output serves the oldest context alone.
In each cycle with a credit it sends the head if it is final, and once the range has ended and the store is empty it sends the end word and frees the context.
The readers then load the next oldest context at offset 0, and the frontier of every stage and F are cleared.

Each channel has a port register, a write queue of one entry and the SRAM command register.
A hit is written in the cycle after it reaches the port register.
When a read takes the SRAM command in that cycle, the hit waits in the queue and is written in the next cycle, in which the select has kept reads off the channel.

In every cycle the model chooses whether the port register holds a hit, whether a credit is held, whether a BX reset arrives (only in the first cycle of a BX, where it truncates every context that still needs index words), the hit count of a BX that the reader loads (0 to 2), and the data of the merged hit.
The hit is either dropped (lost, outside the window, or more than D BX after its timestamp), or kept with an offset j that the match keeps (j < W and j <= r <= j + D), a key and a row.
A trigger is dispatched at any clock edge while a context is free, with a window of 1 or 2 BX and a hit delay of 0 or 1 BX, so a range of 1 to 3 BX, whose first word is 0 to 3 BX old.
A trigger whose first word is older than the index is truncated at dispatch. The slice never receives such a trigger, because the trigger queue expires it, so the model covers more cases here than the RTL can meet.

Some parts are abstracted:

- BXs are kept as ages, so the model has no wrap of the 10-bit count.
- The index holds 2 BX instead of 512. A word 0 BX old is not written yet, and a word older than 2 BX has been overwritten.
- Hit addresses are not modelled. The reader takes the hits of each BX as the next ones of its channel, which the hit write unit ensures by writing hits in arrival order.
- A BX's hit count is drawn when the reader loads it, not when its word arrives. Each count is loaded once, so this is the same as drawing it with the word, and the counts of younger contexts stay out of the state.
- Keys are numbered in the order of their first entry in the store, and the first entry of each key and offset holds row 0, so that stores that differ only in these names are one state. A hit takes the key of an entry or a new one. A hit with the key of a cluster that has already left is therefore never drawn, but the release check below covers it, because such a hit would still have been unmerged when the cluster left.
- The overwrite check, the window compare and the timestamp of each hit are a choice.

.. list-table:: Checks of the issue-pipeline model
   :header-rows: 1

   * - Property
     - Check
   * - No read of an unwritten or overwritten index word
     - At the SRAM access, the word is 1 or 2 BX old, and no index read falls in the cycle in which the index word is written.
   * - Index reads are shared
     - Every context whose next word is the one read, written and still in the index, takes it. Every word that reaches a context is the BX that follows the last one it took.
   * - No hit read twice or past the end
     - Each read is the next hit left in the reader's BX, of a word that has arrived, and carries that BX's offset. A context is freed only after its reader has passed every word that arrived.
   * - No hit lost on the write path
     - A read and a write never share a cycle of one hit SRAM, and the write queue never loses a hit.
   * - The store never overflows
     - Opening an entry in a full store is an error. A full store has a final head (invariant), which is the bound that the store's size rests on.
   * - Release waits for every hit that can join
     - When a head with offset j leaves, no hit of the context that arrives at offsets up to j + D is still to come, unread, in flight or in this cycle's merge.
   * - No cluster split
     - A kept hit joins the newest entry of its key and offset, which the check finds without the joinable bit, when its row's bit is 0, and opens an entry otherwise. Together with the release check, no hit can belong to a cluster that has left.
   * - One fragment per context, in dispatch order
     - Contexts are freed only by the fragment output, which serves the oldest context alone, once its range has ended, its store is empty and no read for it is in flight. Cluster words leave in the order in which the store opened them.
   * - No deadlock
     - While no hit arrives, no BX reset comes and credits flow, the oldest context makes progress at least once in 6 cycles: it takes or receives a word, reads a hit, moves or loads its reader, merges a kept hit, moves F or sends a word. Its truncation does not count as progress.

The bound of 6 cycles is the longest wait that the pipeline shows.
The oldest context waits for its BX to end, and in the one cycle in which it could take the word, a younger context whose BX is older takes the index read.
With a bound of 5 the model fails.

The store's size rests on a bound.
While the head, opened by a hit of arrival offset a with timestamp offset j <= a, is not final, F <= j + D <= a + D.
Reads and merges keep arrival order, and F counts every BX before the newest merged hit, so every entry behind the head was opened by a hit that arrived in a to a + D.
With at most 3 hits per BX and channel, a full store of 3 (D + 1) = 24 entries for D = 7 has a final head, and only the fragment credit can hold it.
The model checks the same bound at its size (2 hits per BX, D = 1, 4 entries) as an invariant, and it fails with 3 entries.

The model has 2 contexts, one channel, windows of 1 or 2 BX, hit delays of 0 or 1 BX, up to 2 hits per BX, a store of 4 entries, an index of 2 BX, two rows per row group and a write queue of 1 hit.
At this size one index read serves two contexts, a younger context with an older BX reads the index first, a word arrives while the reader waits for it, the store fills, a read waits for room and for a hit write, a hit joins a cluster that other clusters have followed, a duplicate row opens a new cluster, heads leave both on F and at the range end, the readers load a context that has already taken its whole range, and a context is truncated with an index read and with hit reads in flight.

The model was cut down to stay within the time limit, and the following are left out:

- The second channel. It has its own reader and store, and meets the first only at the fragment output (channel 0 first) and in the end word, which waits for both stores. With one channel the run takes about 2 minutes, and a second channel would square the states of the reader, the store and the write path, so it was not tried.
- Three hits per BX, hit delays above 1 and the store of 24 entries. The bound above holds for any size, and the model checks it at its own.
- Ranges of more than 3 BX (the slice takes up to 15 index words) and the index depth of 512 BX.
- Hit addresses, so the start address of a context's first word (valid even when that BX has no hit) and the reader's next address are left to the testbench.
- ToT, the restored cluster BX, the lap tag and overwritten hits, the stale age, what a BX reset does to the BX count and to the count of written index words, configuration changes and the core reset.
- The check of the span version that no hit read reaches a hit still in the port register or the write queue. A read now reaches only BXs whose word has arrived, three cycles after the index read, which itself follows the write of every hit of the BX, so that check could not fail.

Rules that the models forced
----------------------------

The plan does not state these rules. The RTL must follow them, and they belong in the specification.

Credit links and merge:

1. The merge keeps an order queue. Every trigger that leaves the trigger queue, dispatched or expired, is written into it with its expired flag, and the merge takes fragments, or places an empty event, for its head. The order of the events comes from this queue, never from the fragments.
2. The trigger queue dispatches or expires its head only while the order queue has a free entry. Without this, expired triggers pile up without bound while the merge is stopped by a full event buffer.
3. A slice never holds more triggers than the order queue has entries, so every context can be used only with at least ``CONTEXTS`` entries. For dispatch never to wait on the queue behind live triggers, it needs ``CONTEXTS`` plus the ingress FIFO depth, because a slice frees a context when its end word leaves, before the merge has taken the fragment, and up to the FIFO depth of finished triggers can wait at the top. The model reaches both bounds (see `Order queue depth`_).
4. Expiry is judged when the head leaves the queue, so a head that ages while it waits for a context expires. The merge never judges expiry.
5. Each grantor keeps one count of credits owed per link. The reset loads it with the full count (``CONTEXTS`` or the FIFO depth), every freed context or FIFO word adds one, and one pulse is sent per cycle while it is not zero. The credits after reset and the credits returned then never meet in one cycle.
6. The top returns a fragment credit when the merge takes a word from the ingress FIFO, not when the word arrives.
7. The core reset clears the valid bits of every link register at both ends in the same cycle as the counters.
8. The merge compares each end word's trigger ID with the head of the order queue. The check cannot tell two triggers with the same ``trig_id`` apart.

Issue pipeline:

9. The index select is registered a cycle ahead. A context offers itself as it will stand after the cycle, so not when it takes its last word in this cycle and not when it is truncated in this cycle. Index reads are issued only in the second and third cycles of a BX, because the write of the first cycle reaches the SRAM in the second.
10. A word is read only once its BX has ended and while it is in the index, judged on the context's age in the cycle of the read. A context whose next word is the running BX's waits.
11. One index read serves every context whose next word is that BX, and each context takes the words of its range in BX order. A word only brings the hit counts of its BX, so a context never refuses a word and never takes one twice.
12. The hit select looks at the reader as it will stand after this cycle's read and index word, so it never reads a hit twice or past the end of a BX. The reader passes a BX without hits on its own, one a cycle.
13. A channel counts as busy while its port register or its write queue holds a hit, and no hit read is selected for a busy channel. A hit that arrives with a read then waits one cycle in the queue, and a write queue of one entry is enough.
14. A read is issued only while the store's entries plus the channel's reads in flight, with the read issued in this cycle and less a read whose hit is dropped in this cycle, are fewer than the store's size. The size is 3 (D + 1) for the largest D, 24 entries.
15. A range ends only when the context needs no more words, no index read for it is in flight, and F equals the number of words that have arrived, so that every hit read has been merged.
16. A truncated context stops taking index words at once. Words in flight still arrive, and every hit of the words that arrived is still read, so that the overwrite check flags the hits that are gone. The range end follows.
17. The fragment output sends each head as soon as it is final and never waits for the range to end. The end word carries the count.
18. A head is final on F, the register that the merge stage writes together with the store, and never on the frontier of the hit that is merged in the same cycle. Every stage carries the frontier, with or without a read, and the end word clears it in every stage and in F, or the next context's range would end on a count of the freed one.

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

The other faults in the table below break rules that were written into the models from the start, and their traces give these tests:

- ``unwritten-word`` (rule 10). Dispatch triggers for the running BX (``dsp_bx`` equal to the slice's BX count) with 2-BX windows, a hit delay of 0 and hits in both BXs. Each fragment holds the hits of both BXs. An assertion on the index SRAM's pins flags a read of the address of a BX that has not ended.
- ``age-limit`` (rule 10). With the index full, dispatch triggers whose ``dsp_bx`` is 511 and 512 BX old with ``dsp_valid`` in each of the three phases of ``bx_phase``. A context whose first word passes the limit before it is read ends truncated with no cluster word, and no fragment holds a hit of the BX that overwrote the word.
- ``unshared-read`` (rule 11). Send three triggers one BX apart with 8-BX windows and a hit delay of 7. The index SRAM is read 17 times for them, and every fragment matches the reference.
- ``early-close`` (rule 15). Set ``WINDOW`` and ``HIT_DELAY`` to 0 and send triggers whose single BX has hits on both channels. Each fragment holds those hits before its end word. The latency run, with its only hits in the window's last BX, covers the same rule for long ranges.
- ``close-on-issue`` (rule 15). With the same settings, send triggers whose BX holds exactly one hit. Each fragment holds one cluster word and then an end word with a count of 1.
- ``read-twice`` (rule 12). Dispatch a 2-BX trigger whose range has ended, with one hit of channel 0 in each of its BXs and in the BX that follows. The fragment holds exactly the two hits of its range, each once.
- ``empty-bx`` (rule 12). The latency run, with its only hits in the window's last BX, covers it.
- ``hit-collision`` (rule 13). The burst of the ``port-register`` test, started in the cycle of a hit read, covers it.
- ``wrong-context`` and ``merge-expires`` (rules 1 and 4). The expiry run, with expired triggers between dispatched ones, checks the order and the flags of every event.
- ``early-close-event`` (rule 1). The testbench compares every word at the link port with the reference model, so a fragment of a later slice placed in the next event fails any run in which the slices finish at different times.
- ``order-short`` (rule 3). It costs throughput only, and no testbench run tells it apart from the correct depth. The RTL's ready term counts the entries and the entry on its way, and nothing more.
- ``credit-on-arrival`` (rule 6). A link stall of 600 BX with fragments waiting in every ingress FIFO ends with every event complete.

The faults of the cluster store came with it, and the ``close`` and ``burst`` runs of the testbench hold their scenarios:

- ``store-room``, ``store-size`` and ``release-at-end`` (rules 14 and 17). The trace of ``store-room`` reads a range with 2, 1 and 2 hits in its three BXs in five consecutive cycles while the store is still empty, and the fifth hit finds it full. The ``burst`` run opens 24 clusters per channel in 8 BXs, 3 a BX, and joins them up to 7 BX later, with the link running and stalled. The store fills, a store one entry smaller would hang, and so would a store that sends nothing before the range ends.
- ``release-early`` (the release check). The ``close`` run joins hits of one cluster that arrive at its timestamp and 7 BX later, with other clusters between them.
- ``release-bypass`` (rule 18). The ``close`` run's 1-BX windows with a hit delay of 0 read two hits of one row group from one BX back to back, and the second joins the head in the cycle in which F first passes its BX.
- ``stale-frontier`` (rule 18). The trace frees an empty fragment and then ends the next range at once, because the next context has taken as many words as the freed one. The ``close`` run's three triggers one BX apart with equal ranges give this whenever a fragment ends while the next context holds all its words.
- ``adjacent-only`` (the review finding). The ``close`` run sends the finding's three hits, column 5 rows 0 and 1 with column 9 between them.
- ``keep-joinable``. The ``close`` run repeats a row of one cluster and then sends another row of it, which must join the new cluster.

The model does not check hit addresses (see the issue-pipeline section), so the testbench must.
Dispatch triggers whose ranges have ended and whose first BXs have no hit, with hits in BXs that are not adjacent, so that the start address of the first word is used while that BX is empty.
The latency run, with its only hits in the window's last BX, does this.

The range-queue version of the issue model had two more faults, ``truncated-word`` and ``scan-room``.
Neither has a counterpart since the span design, because a truncated context no longer drops queued words and a context never lacks room for an index word.
Their tests stay in the testbench, since they cover truncation after a long stall and finding R1 of the design review.
The span version had ``cluster-room``, ``span-end``, ``close-hit-busy`` and ``store-forward``, whose places ``store-room``, ``read-twice``, ``close-on-issue`` and ``release-at-end`` take.
The ``cluster-room`` counterexample was found by the first version of the issue model, and its test stays in the testbench, since it keeps cluster words waiting with the credits held: hold ``frag_credit`` low at slice level, dispatch a trigger whose range has ended with one hit of channel 0 in each of 5 consecutive BXs, each in its own column, and release the credits. The fragment holds every cluster word of the reference.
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
   * - ``order-short``
     - credit, ``short_fifo``
     - the order queue is ready only while two entries are free
     - dispatch never waits on ``CONTEXTS`` + FIFO depth live triggers
   * - ``early-close-event``
     - credit
     - the merge closes the event at the end word of slice 0
     - every trigger a slice holds is in the order queue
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
     - the range end does not wait for index reads in flight
     - index read in flight for a freed context
   * - ``close-on-issue``
     - issue
     - the range ends on the reader's position instead of F
     - hit read in flight for a freed context
   * - ``read-twice``
     - issue
     - the hit select looks at the reader before this cycle's read
     - hit read twice or past the end
   * - ``port-register``
     - issue
     - a hit in the port register does not make the channel busy
     - hit lost at a full write queue
   * - ``hit-collision``
     - issue
     - a hit that arrives with a read is written at once
     - hit read and hit write on one SRAM in one cycle
   * - ``store-room``
     - issue
     - room counts the store's entries but not the reads in flight
     - cluster store written while full
   * - ``store-size``
     - issue
     - the store has one entry fewer than the bound
     - a full cluster store has a final head
   * - ``release-early``
     - issue
     - the head is final once F >= j + D
     - cluster released before its hits are merged
   * - ``release-bypass``
     - issue
     - the head is final on the frontier of the hit merged in the same cycle
     - cluster released before its hits are merged
   * - ``release-at-end``
     - issue
     - heads are final only at the range end
     - a full cluster store has a final head
   * - ``stale-frontier``
     - issue
     - the end word clears F but not the frontier of the stages
     - hit read in flight for a freed context
   * - ``empty-bx``
     - issue
     - the reader leaves a BX only in the cycle of a read
     - oldest context makes no progress
   * - ``adjacent-only``
     - issue
     - a hit is compared with the newest entry only
     - cluster split
   * - ``keep-joinable``
     - issue
     - a duplicate row leaves the old entry joinable
     - hit joins an older cluster of its key
