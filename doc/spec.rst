Specification
=============

imola-evb is the triggered event builder of a hybrid pixel readout chip on IHP SG13G2.
It takes hits from the eight end-of-column channels of a 512 x 512 pixel matrix, keeps them for the 12.5 µs trigger latency, and builds one event for each trigger from the hits in the trigger's window.
Events leave on a 64-bit valid/ready port to the link encoder.
The core clock runs at 120 MHz, three times the 40 MHz bunch crossing (BX) rate.

The block has two levels.
The slice ``evb_slice`` serves two hit channels and is hardened once and placed four times (``u_slice0`` to ``u_slice3``).
The top ``imola_evb`` holds the four slices, the trigger queue, the fragment merge, the framer, the event buffer, the link crossing and the AXI4-Lite registers.
The ports, word formats, registers and reset behaviour seen from outside are given in the interface chapter and are not repeated here.

The trigger rate and latency follow the conventions of the large pixel chip demonstrators (Development of a Large Pixel Chip Demonstrator in RD53 for ATLAS and CMS Upgrades, section Specifications and floorplan, Table 1), which allow up to 1 MHz of triggers, each 12.5 µs after its BX.
The hit word and the matching of hit timestamps against a trigger window with a configurable width follow the Chip Design Review for the MPW1 of the CEPC MOST2 Vertex Detector, sections Discussions for main specs of MOST2 chip and Chip level logic.

Data flow
---------

Each hit channel writes its hits in arrival order into its own 512x32 SRAM.
Once per BX the slice writes one word of its index SRAM for the BX that has just ended.
The word holds, for each channel, the pointer of the first hit of that BX with its lap count, and the number of hits (0 to 3).

A trigger enters the trigger queue at the top.
When each slice has a free thread context, the trigger at the head is dispatched to all four slices in the same cycle.
In each slice it takes a context, which reads the index words of the trigger's BX range as soon as they are written.
The oldest context then reads the hits that they point to, in arrival order.
Hits whose timestamp lies in the window are merged into 64-bit cluster words, one for each column, BX and row group, in a cluster store of each channel.
Each slice returns one fragment per trigger, in trigger order, over a credit link.

The top takes the fragments of slices 0 to 3 for the oldest trigger, frames them with a header and a CRC-16 trailer, and writes the event into the event buffer.
The link side reads whole events out on the link clock.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - port
     - 8.333 ns (120 MHz)
     - slices, trigger queue, merge, framer, event buffer, counters
   * - ``axi_clk``
     - ``core_clk`` through a clock gate that passes every second pulse
     - 16.667 ns
     - AXI4-Lite configuration registers
   * - ``link_clk``
     - port, asynchronous to both
     - 12.5 ns (80 MHz)
     - read side of the link crossing, link port

The AXI clock is made by a clock-gate cell and not by a flop or a mux, because the clock tree may contain only clock gates and buffers and inverters of drive 4 and up.
Each of its pulses is one high phase of ``core_clk``, so you define it as a generated clock on the gate output with edges 1, 2 and 5 of ``core_clk``.
It is forwarded on ``axi_clk_out`` so that the AXI master runs on the same clock, and the AXI port delays are given against a generated clock on that output.
The branch to ``axi_clk_out`` is balanced with the branch to the AXI registers.
The enable flop of the divider is not held by the core reset, so the AXI clock keeps running through a core reset alone.
Paths between ``core_clk`` and ``axi_clk`` are synchronous and are timed as such, with one core period for a path in either direction.

All paths between ``core_clk`` and ``link_clk`` go through the link crossing.
It is a FIFO of flops with Gray-coded pointers and two-flop synchronizers behind a wrapper.
The pointer round trip is about three cycles of each clock (about 62 ns), which is five link words, so eight entries keep the link busy.

The write pointer and the trailer count are cleared only at power-on, when the core and link resets are both asserted, and otherwise only during the flush handshake that follows a reset of either side, while neither side reads or writes the FIFO.
The link side asks for a flush after its own reset and after it sees the core's fresh flag, which a core reset sets, by turning over a one-bit token once its read pointer stands at zero.
The core answers by clearing its write pointer and, one cycle later, copying the token into its echo, and the link side runs again when the echo matches the token.
The token, the echo and their synchronizers are cleared only at power-on, so a reset of one side alone can neither take an answer back nor make a stale one match (section Release 2.1: the tape-out database).
A reset of one side alone therefore never changes, between clock edges, a pointer that the other side reads, in whatever order its effects pass the synchronizers.
The one exception is the link side's read pointer, which ``link_rst_n`` clears at once while the core side synchronizes it. It is harmless: what the core pushes while it sees that pointer is discarded by the flush that follows, which clears the write pointer and reloads the read pointer from the commit pointer.
Both are held in Gray code alone, so a reset that falls at a clock edge either moves them by one step or leaves them.
The FIFO entry under the write pointer is written in every cycle in which the FIFO has room, with an enable that no core-reset flop drives, so a pointer step that the link side sees always shows a whole word.
After a link reset alone the event buffer reloads its read pointer from the commit pointer in every cycle of the flush, which lasts at least 10 core cycles, and the trailer count of the last transfer reaches the commit pointer within 5.
An event whose trailer was transferred just before the reset is therefore freed and not sent again.

Each domain has its own reset input.
The slices get the top's synchronized core reset.
A clear that crosses a domain (the core reset seen by the link side, or the link reset seen by the core side) passes a two-flop synchronizer and is applied synchronously in the receiving domain.
The behaviour at the ports is given in the interface chapter, section Resets of one domain.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Assertion and release
     - What a reset of this domain alone clears inside
   * - ``core_rst_n``
     - asserted asynchronously, released by a two-stage synchronizer on ``core_clk``
     - trigger queue, BX counter, slices, ingress FIFOs, merge, framer, event buffer pointers and counters. The link side sees the clear and closes an open event with a cut trailer. The BX count is marked unsynchronized until ``trig_bx_reset``.
   * - ``axi_rst_n``
     - asserted and released through a two-stage synchronizer on the AXI clock
     - configuration registers only. Dispatched triggers keep the window length and hit delay that they carry.
   * - ``link_rst_n``
     - asserted asynchronously, released by a two-stage synchronizer on ``link_clk``
     - read side of the link crossing. The core side sees the clear and rewinds its read pointer to the header of the event that was cut short.

The AXI reset is synchronous at both edges because the core samples the configuration in every cycle.
No port accepts a transfer while the logic behind it is in reset.

There are two modes.
``func`` is the mission mode.
``shift`` is scan shift at 25 MHz (40 ns) on both clock ports, with ``scan_en`` and ``test_mode`` held at 1.
All flops are scan flops.
Each chain holds flops of one clock domain only, because lockup latches are off the cell list.
There are 12 chains, stitched in the layout by location.
Chains 0 to 7 each run through one of a slice's two chains and then through part of the top's core flops, chains 8 and 9 hold the rest of the top's core flops, chain 10 the AXI registers and chain 11 the link side of the link crossing.
The ten core chains differ by at most two flops, so a pattern shifts in the length of the longest (2,172 flops in release 1.1, 2,137 in release 1.0), and the integration notes give each chain's length.
In shift mode ``test_mode`` opens the AXI clock gate and holds the synchronized resets inactive.
Synthesis infers clock gates (sg13g2_slgcp_1) whose test enable is ``scan_en``.

Clock tree
~~~~~~~~~~

Each level builds its own tree from its clock ports, and the top's tree treats each slice's clock pin as a sink with the slice's insertion delay (see Timing budget).
The kit's only clock gate, sg13g2_slgcp_1, has drive 1 and the library's fanout limit is 8, so synthesis splits every enable group into gates of 4 to 6 flops.
Since release 2.0 the flow joins, in its scan stage, the gates that share clock, enable and test enable into one gate for the group, and the clock stage places each gate at the centre of the flops that it clocks.
The tree is then built with roots of drive 8 (sg13g2_buf_8), with sinks clustered in eights within 100 µm, and with leaf buffers of drive 4 or 8 (sg13g2_buf_4, sg13g2_buf_8).
Each gate therefore drives one leaf buffer, which the tree fans out to the gate's flops, and the gate's clock pin is one sink of the always-on tree.
In r19, on release 1.1's RTL, 287 of the slice's 289 joined gates drive exactly one leaf buffer of drive 8, where in release 1.1 513 gates drove two of drive 4 and 206 one of drive 16.

The always-on tree is the part with no clock gate between a buffer and its port, and it toggles in every cycle.
Its sinks are the clock gates, the flops on the ungated clock and the SRAMs, and at the top also the four slices.
Release 2.0 removes most of them: the gates are joined by the flow, and the registers that hold get enables in the RTL (section Release 2.0: clock power).

.. list-table:: Clock trees of release 1.1 and release 2.0 (r20)
   :header-rows: 1

   * - Figure
     - Slice, release 1.1
     - Slice, release 2.0
     - Top, release 1.1
     - Top, release 2.0
   * - clock gates
     - 724
     - 307
     - 768
     - 117
   * - flops per gate
     - 4.9
     - 12.8
     - 5.9
     - 41.0
   * - flops on the ungated clock
     - 504
     - 103
     - 1,235
     - 977
   * - sinks of the always-on tree
     - 1,231
     - 413
     - 1,908
     - 1,001
   * - buffers of the always-on tree
     - 333
     - 107
     - 502
     - 268
   * - all tree buffers
     - 1,624
     - 1,076
     - 2,085
     - 1,688

The slice's 413 sinks are its 307 gates, 103 flops and 3 SRAMs.
The flops per gate count the flops on gated clocks (3,534 and 3,935 in the slice, 4,536 and 4,794 in the top, r18 and r20).
r18, which traces the tree of the ECO's layout, counts 561 always-on buffers and 2,119 in all in the top of release 1.1.
The SRAM clock pins stay off the tree and are tapped about 0.6 ns ahead of the flops, as in release 1.1 (see Timing budget).

Slice
-----

The slice is built with ``CONTEXTS`` = 9 (r02).
Its units are listed below in the order of the data flow.

.. list-table:: Slice units
   :header-rows: 1

   * - Unit
     - Content
   * - hit write (two)
     - port register, write queue of one entry, 14-bit write pointer (9-bit address and 5-bit lap count), start pointer and hit count of the running BX, SRAM command registers
   * - index write
     - one index word per BX, written in the BX start cycle, with the 14-bit start pointer and the 2-bit hit count (0 to 3) of each channel, and SRAM command registers
   * - trigger receive
     - port registers of the dispatch and the BX count, context allocation in dispatch order, in turn from context 0 after a core reset (expired triggers take none), the trigger's age, context credits (``CONTEXTS`` after a reset, then one for each freed context)
   * - context table
     - ``CONTEXTS`` contexts, each with the trigger ID and BX, the window length, the hit delay, the index words still to take (W + D) and the words returned, a 12-bit age of the next index word, the start pointer (14 bits) and the hit count of each BX of the range (15 x 2 bits) per channel, and the truncated and overwritten flags
   * - issue
     - registered index select built from one-hot AND-OR trees, and a hit reader per channel for the oldest context, with its registered select, next hit address and arrival offset
   * - read pipeline
     - index and hit SRAM reads, read data registered at the SRAM pins, overwrite check against the channel's write pointer, timestamp and arrival match against the window, the readers' arrival offsets carried beside the reads
   * - cluster store (two)
     - 24 cluster words in the order of their first hits, each compared with the hit, so that no multiplexer stands before the compare, and joining the hits of one column, BX and aligned four-row group into a word with a 4-bit hit map, release of the head once no later hit can join it
   * - fragment out
     - credit count and credit port register, drain of the two cluster stores, fragment end word, context free

Index and hit counts
~~~~~~~~~~~~~~~~~~~~

The index is written once per BX, in the first cycle of the BX (the BX start cycle), with the word of the BX that has just ended.
Index reads use the other two cycles.
An index word can be read from the BX after its own until it is overwritten 512 BX later.

With W the window length and D the hit delay, a trigger's BX range is the arrival BXs from its BX to its BX plus W - 1 + D, so a context takes W + D index words, 15 at most.
D is the longest time that a hit can take from its BX to the slice.
A hit is kept only when its own timestamp lies in the window and it arrived no later than D BX after that timestamp.

Index reads are issued in BX order.
Each read fetches the lowest BX that any context still needs, and every context whose next word is that BX takes the word from the same read.
Three triggers one BX apart with W = 8 and D = 7 then need 17 index reads instead of 45.
The issue stage reads no index word of a BX that has not ended yet, and a context whose range reaches past the current BX waits for its words.
Without this rule the read address would hold the word written 512 BX earlier, and the hits of the trigger would be lost without a flag.

A context takes every index word of its range as soon as it is written, whether or not it reads hits yet, so it never refuses a word and one read serves every context that needs that BX.
The hits of consecutive BXs lie one after another in a channel's SRAM.
The context therefore keeps, per channel, the start pointer of its first word and the hit count of each word (0 to 3), which also give the arrival BX of each hit.

Hit reads and cluster stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the oldest context, the one that the fragment output drains, reads hits.
Each channel has a hit reader that loads the oldest context's start pointer once its first word has returned, reads its hits in arrival order, one a cycle, from the BXs whose words it has taken, and steps over a BX without hits in one cycle.
Each read carries its arrival offset (0 to 14) from the trigger BX.
The reader loads the next context after the end word of the previous one.

The hits of one cluster need not arrive one after another, because other columns and BXs can come between them up to D BX later.
Each channel therefore has a cluster store of 24 words in the order in which their first hits arrived.
A kept hit is compared with every word of the store and joins the word with its column, row group and BX whose row bit is still free.
When there is none, it opens a word at the tail.
A hit whose row bit is already set opens a new word, and the older word of the same key then takes no more hits.

A word of BX offset j is final once every hit that arrives up to BX offset j + D has been merged.
The readers' issue frontier, the number of BXs whose words are taken and whose hits have all been read, goes down the read pipeline beside the reads, so that at the merge it counts the BXs that are fully merged.
The head word is final when this count is more than j + D, or when the range is done.
The fragment output sends final head words and leaves the others in the store.

While the head word, opened by a hit of arrival offset a with BX offset j (j is at most a), is not final, no hit after offset j + D, and so none after a + D, has been merged.
Every word in the store was then opened by one of the hits that arrived in offsets a to a + D, 3 (D + 1) = 24 at most.
A full store therefore always has a final head, which only the fragment credits can hold, and the reads never wait for a word that they would themselves release.
A read is issued only while the words in the store and the reads in flight, with the read itself, stay below 24, and a read whose hit is dropped or joins a word gives its claim back at the merge.

Read pipelines
~~~~~~~~~~~~~~

Both selects are registered a cycle ahead, so each judges the cycle in which its read is issued.
Each SRAM's command (enables, address and write data) comes from registers next to its pins, and its read data are registered at its pins before any logic, because the SRAM's clock-to-output is 6.45 ns at the slow corner.
The table counts the register stages of each read from its select.

.. list-table:: Read pipelines
   :header-rows: 1

   * - Stage
     - Index read
     - Hit read
   * - 1
     - select register: the lowest BX among the contexts whose next word is written and still in the index
     - select register of the channel's reader: a hit of a taken BX pending, the channel free, room in the cluster store
   * - 2
     - SRAM command register, at the previous BX less the selected age; every context of that age takes the word
     - SRAM command register at the reader's next hit address, with the channel's write pointer registered beside it; the reader steps
   * - 3
     - SRAM read
     - SRAM read; overwrite check registered
   * - 4
     - read data registered at the SRAM pins
     - read data registered at the SRAM pins
   * - 5
     - hit counts of the taking contexts written
     - timestamp and arrival match, merge register
   * - 6
     -
     - the hit joins a word of the cluster store or opens one

The two channels' readers work independently, since each channel has its own SRAM.
Each select looks at its reader as it will stand after the current cycle, so it never issues a read past the last hit of a taken word.

A context closes its range once it has taken its W + D index words, or was truncated, no index read for it is in flight, and the frontier at the merge equals the words it took.
Every word left in the stores is then final, and the fragment output sends the end word once both stores are empty.

.. list-table:: Requests that meet in the slice
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - hit SRAM of a channel
     - hit write and hit read
     - The read issued by the issue stage takes the port, and a hit that reaches the write stage in the same cycle waits one cycle in the write queue. The issue stage issues no read of a channel while its port register or write queue holds a hit, so the queue never needs a second entry and no hit is lost. At one hit per cycle the reads of that channel wait until the burst ends.
   * - index SRAM
     - index write and index read
     - No read is issued in the BX start cycle, so the write always finds the port free.
   * - index read
     - two or more contexts that need the same BX
     - One read serves all of them.
   * - index read
     - contexts that need different BXs
     - The lowest BX goes first. A tie goes to the lower context number, and the other contexts of that age take the same word.
   * - hit read
     - several contexts with pending hits
     - Only the oldest context reads. The others keep their words and wait.
   * - cluster store
     - a hit opening a word and the head leaving in the same cycle
     - Both take effect. A hit that would join the leaving head cannot arrive, because the head is final.
   * - context
     - allocation and free
     - A context is allocated only after its credit has returned to the top and been spent again, so the two never meet.
   * - fragment output
     - cluster words of both channels and the end word
     - Channel 0's final head goes first in each cycle, then channel 1's, so the words of the two channels interleave as they become final. The end word follows once the range is closed and both stores are empty.

Ages and overwrites
~~~~~~~~~~~~~~~~~~~

The slice's copy of the BX count is sent from the top one cycle early, so that it equals the arrival BX of the hits sampled at the same edge.
The trigger's age is computed once, at allocation, as the slice's BX count less the trigger BX, and this is the only compare with the full count.
From then on each context keeps the age of its next index word in a 12-bit count, which steps up at each BX start, down at each word taken, and saturates at 4,095, so it never wraps with the 10-bit BX count.

A context stops reading and closes its fragment as truncated when its next index word has been overwritten, or when a BX reset arrives while it still needs words.
A trigger is never older than the index written since the last core reset or BX reset when it takes a context, because the trigger queue expires every trigger older than ``EXPIRY_AGE`` (at most 511 BX) and every trigger for a BX before the restart, so the slice has no check of its own for it.
``make formal-alloc-age`` proves this from a core reset at the top's ports.
Each hit read carries its 14-bit hit pointer, and the channel's 14-bit write pointer is registered beside it.
A hit whose pointer lies more than 512 writes behind the write pointer, or a whole lap of 16,384 writes behind it, has been overwritten, so it is dropped and its fragment is flagged as overwritten.
A context whose age has saturated treats all its hits as overwritten, because the lap count cannot have wrapped unseen in 4,095 BX (at most 12,285 hits).
The lap tag follows the tagged circular buffer of Design and simulation of a 65 nm Macro-Pixel Readout ASIC (MPA) for the Pixel-Strip (PS) Module of the CMS Outer Tracker Detector at the HL-LHC, section Memory Gating.

Fragments
~~~~~~~~~

Fragments leave in trigger order.
Contexts are allocated in dispatch order, and the fragment output drains them in the same order, the oldest only, one word per cycle while it holds a credit.
It sends each cluster word as soon as it is final and never waits for the fragment to end, and the end word carries the count.
A cluster store keeps each cluster's BX as a 3-bit offset from the trigger BX, and the fragment output restores it.
Sending the end word frees the context, and the slice returns a context credit to the top.
A dispatched trigger gives one fragment from each slice, ended by a word that carries the trigger ID, the cluster count and the flags, also when no hit matched.

Top
---

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Content
   * - clock and reset
     - AXI clock gate with its divider flop and the forwarded clock, reset synchronizers (the AXI one on the AXI clock), the core clear for the registers that the AXI side reads, power-on synchronizers for the state that two domains share, test-mode overrides
   * - BX counter
     - samples ``trig_bx_reset`` with the trigger port and restarts on its first cycle, counts core cycles in threes, one broadcast register per slice. Its phase leaves the core reset at 1 and the broadcast registers at 0, so that the slices, which see the phase two edges late, start BX 0 at the first edge after the reset and every BX holds three cycles
   * - trigger queue
     - port register, 16 entries with a sticky stale bit each, a head register with the expiry check on the way into it, a context credit count per slice, one dispatch register per slice, the cycle count for the latency stamp and the counts of triggers by the count's wraps since their stamp
   * - fragment merge
     - per slice a link register and an ingress FIFO of 8 words of 65 bits with credit return, an order queue of 16 triggers (8 in release 1.0), the walk through the slices in trigger order, an output register
   * - framer
     - CRC-16 over the header and cluster words, word count, trailer, write register, counter events and the first-word latency, 17 bits, saturating
   * - event buffer
     - two 512x64 single-port SRAMs on ``core_clk``, interleaved by word, reserve, write, publish, read and commit pointers, read data registered at the SRAM pins, a queue of the ends of up to 8 events in flight on the link side
   * - link crossing
     - FIFO of 8 words of 65 bits in flops with 4-bit Gray pointers and two-flop synchronizers, flush handshake after a reset, Gray trailer count back to the core side, cut trailer, link port register
   * - AXI4-Lite registers
     - configuration on ``axi_clk``, the counters and ``LATENCY_MAX`` on ``core_clk``

A trigger is written into the queue in the cycle after its port register, with the configuration in force and the state of the BX count.
The head register follows the oldest entry in every cycle and is checked for expiry on the way in, so a head that waits for a context can still expire.
It expires when its stale bit is set, when the BX count restarts, or when its age is more than the expiry age (509 BX at most and by default, the index depth less the time from the check to the first index read).
An entry's stale bit is set when it is written with an age of 512 BX or more, when the count restarts, and at the BX tick at which its age reaches 512, so its age never wraps with the 10-bit count.
It is also set when the entry is written while the count is below 512 after a restart or a core reset and the trigger BX is above the count.
Such a trigger is for a BX before the restart, numbered back from BX 0, and its age modulo 1024 would make it look young.
A live head is dispatched when every slice holds a context credit and the merge's order queue has room, and an expired head needs only the room.
Either way the trigger is written into the order queue with its expired flag.
The head register is idle for one cycle after each pop.
An expired trigger gives an empty event with the expired flag and takes no context.
Expiry is decided once, in the queue, and the merge never expires a dispatched trigger.

Each entry carries the 16-bit cycle count at its write as its latency stamp, and the framer takes the first-word latency as the count at the first cluster word less the stamp of the trigger at the merge.
A stall of the link can hold that trigger for any time, so the queue also counts the triggers between their write and the merge's pop after their trailer by the number of times the cycle count has wrapped since their stamp: none, one, two, or three and more.
Triggers leave in the order of their stamps, so the trigger at the merge is the oldest, and the highest class that holds a trigger gives its wraps, at most 33 triggers in all.
The framer adds 65,536 for each wrap and keeps a latency above 131,071 cycles, or one of three wraps and more, as 131,071, the largest value of its 17 bits, so ``LATENCY_MAX`` holds the whole latency up to 131,071 cycles and 131,071 beyond.

The order queue holds 16 triggers, with a 5-bit count, and it is ready while its count and the entry on its way stay below 16.
A trigger in the order queue either holds a context in the slowest slice (at most ``CONTEXTS``), has its fragments finished and waiting at the top (at most 8, the ingress FIFO's depth, because credits bound the words in flight), or has expired and holds no context.
The credit-merge model's rule 3 (Protocol models) gives the two depths that follow from it.
Every context of a slice can be busy once the queue holds more entries than ``CONTEXTS``, and dispatch never waits on the queue behind dispatched triggers with ``CONTEXTS`` + 8 entries.
The FIFO keeps power-of-two pointers, so it has 16 entries.

.. list-table:: Order queue depth for the accepted sizes
   :header-rows: 1

   * - ``CONTEXTS``
     - every context usable, needs
     - no wait behind dispatched triggers, needs
     - 16 entries give
   * - 6 to 8
     - 7 to 9
     - 14 to 16
     - both
   * - 9 (as built)
     - 10
     - 17
     - every context usable
   * - 10 to 12
     - 11 to 13
     - 18 to 20
     - every context usable

Dispatch therefore still waits on the order queue when every context of the slowest slice is busy and 8 finished triggers wait at the top.
It also waits when the merge is slower than the slices, as when, for W + D of 3 or less, a burst of triggers one BX apart with no hits finishes an empty fragment every 3 cycles while an empty event takes the merge 5, or when expired entries fill the queue.
With longer ranges the slices are the slower stage: a slice's reader steps over one BX of a range a cycle and loads the next context after the previous end word, so a fragment takes about W + D + 5 cycles, about 20 at W = 8 and D = 7.
Each of these costs throughput only.
Release 1.0 had 8 entries and a 4-bit count, so its ninth context was never used: every trigger that holds a context is still in the order queue, which pops it with the trailer, after the slice has freed the context.

The merge takes the trigger at the head of the order queue.
It writes the header, then the cluster words of slices 0, 1, 2 and 3, one word a cycle from the ingress FIFO of the slice in turn.
A slice's end word is not forwarded but moves the merge to the next slice, and the end word of slice 3 gives the trailer in the same cycle.
An expired head gives the header and then the trailer.
The merge's output register is loaded in every cycle with a select that depends on the merge state alone, so the choice of the next word is one step from register to register.

The top returns a fragment credit when the merge takes a word from the ingress FIFO.
The credit round trip is seven cycles (credit count, credit register, slice credit register, slice credit count, fragment output register, top link register, FIFO write), so a FIFO of 8 words lets one slice send at full rate while the merge reads it.

Only complete events are read from the event buffer, since the publish pointer passes an event when its trailer is written.
The merge stops once more than 1,021 words are reserved and not yet freed, which leaves room for the words that it sends before it sees the stop.
An event is freed when the link side reports that its trailer has been taken, so after a link reset alone the read pointer goes back to the first word not freed and the event that was cut short is sent again from its header.
Reads wait while the link crossing has no room or while 8 events are in flight on the link side.

The counters sit on ``core_clk`` because eight channels can give eight hits in one core cycle, and a 60 MHz counter would miss hits between its edges.
The hit pulses of the eight channels are added in a register stage before the counter.
The 32-bit hit counter adds into its low four bits, and bits 15:4 and 31:16 step only on the carry into them, so that the add fits in one core cycle.
The AXI read samples the counters over the synchronous core-to-AXI path.
The core reset is asserted between clock edges, so the registers that the AXI side reads (the counters, ``LATENCY_MAX`` and the unsynchronized flag) are not cleared by it directly.
They are reset only at power-on, when the AXI clock is stopped, and cleared synchronously by the core clear, which is the synchronized core reset passed through one more two-flop synchronizer on ``core_clk``.
Their events pass a register stage outside the core reset, and the latency three stages, so that a source cleared between edges reaches them only at an edge after the clear has taken hold.
Each of them then changes only at a ``core_clk`` edge, and the path into the AXI read register is timed as synchronous.

.. list-table:: Requests that meet at the top
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - trigger queue
     - a trigger at a full queue, and a pop in the same cycle
     - The trigger is dropped, because the queue is judged full from its registered fill.
   * - context credit count of a slice
     - a returned credit and a dispatch in the same cycle
     - The count is unchanged.
   * - order queue
     - a head leaving the trigger queue while the entry of the previous one is still on its way
     - The room that the head needs counts the entry on its way.
   * - ingress FIFO
     - a word from the link and a pop by the merge in the same cycle
     - Both take effect, and the credit follows the pop.
   * - event SRAM bank
     - write and read
     - Words alternate between the banks. A write always takes its bank and a read of that bank waits a cycle, so a write and a read on different banks share a cycle.
   * - counters
     - clear and increment in the same cycle
     - The clear wins.

Latency and throughput
----------------------

.. list-table:: Fixed figures
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - BX
     - 3 core cycles
     - 120 MHz / 40 MHz
   * - trigger latency
     - 500 BX, 1,500 core cycles
     - 12.5 µs x 40 MHz
   * - index depth
     - 512 BX (12.8 µs)
     - 512 words, one per BX
   * - expiry age
     - 509 BX at most
     - index depth less the 3 BX from the check to the first index read
   * - hit buffer at the average rate
     - 1,536 BX (38.4 µs)
     - 512 hits at one hit per 3 BX
   * - hit buffer at one hit per cycle
     - 171 BX (4.3 µs)
     - 512 hits in 512 core cycles
   * - longest range
     - 15 BX
     - W + D with W = 8 and D = 7
   * - cluster words per slice and event
     - 90 at most
     - 15 BX x 3 hits x 2 channels
   * - first cluster word in the event buffer
     - 64 core cycles at most
     - requirement, for a trigger without contention whose range has ended when it arrives

Hits survive their trigger while a channel averages less than about 1.02 hits per BX over the latency (512 hits in 502 BX), which is three times the average rate.
Beyond that the lap tag flags the lost hits.

The first-word latency of the worst case of the latency run, in which the only matching hits are in slice 3 in the last BX of an 8-BX window with D = 7, follows from the register stages below.
It counts from the edge that samples the trigger to the edge that writes the first cluster word into the event buffer.

.. list-table:: First-word latency, as built
   :header-rows: 1

   * - Step
     - Core cycles
   * - queue write from the trigger port register
     - 1
   * - head register with the expiry check
     - 1
   * - dispatch register
     - 1
   * - slice port register
     - 1
   * - context allocation
     - 1
   * - index select register
     - 1
   * - 15 index reads at two per BX, up to the SRAM command register of the last
     - 22 or 23
   * - index SRAM read and pin register
     - 2
   * - hit counts of the last word written into the context
     - 1
   * - reader select register
     - 1
   * - hit SRAM command register, read and pin register
     - 3
   * - timestamp and arrival match, merge register
     - 1
   * - cluster word opened in the store, final at once
     - 1
   * - fragment output register
     - 1
   * - top link register and ingress FIFO
     - 2
   * - merge passes the end words of slices 1 and 2
     - 2
   * - merge output register
     - 1
   * - framer write register
     - 1
   * - event SRAM write
     - 1
   * - total
     - 45 or 46 of 64

The 15 index reads take 23 cycles when the cycle after the index select register is a BX start cycle, in which no read is issued, and 22 otherwise.
The latency run measures 46 cycles in ``LATENCY_MAX`` (``make sim`` with seed 1, bench of commit 7cebc6a, RTL of commit 2d67406).
A traced simulation of the same run shows 23 cycles of index reads for the three triggers sampled at the first edge of a BX, which give 46 cycles, and 22 cycles for the other five, which give 45.

The cluster word is final at the edge that opens it, because the frontier of its channel passes the last BX of the range at the same edge.
Slices 0 to 2 take the same index words, and with no hit to read, their end words reach the ingress FIFOs one cycle before the cluster word of slice 3.
The merge passes one end word a cycle, so it reaches slice 3 two cycles after that word has arrived.

Each slice must sustain one trigger per 120 core cycles (1 MHz) with 8-BX windows.
At the average hit rate a trigger with W = 8 and D = 7 uses the shared resources as follows.

.. list-table:: Load at one trigger per 120 core cycles
   :header-rows: 1

   * - Resource
     - Use per trigger
     - Capacity in 120 cycles
     - Load
   * - index SRAM reads (per slice)
     - 15 reads
     - 80 read slots
     - 19%
   * - hit SRAM (per channel)
     - 5 reads and 13.3 writes
     - 120 cycles
     - 15%
   * - fragment link (per slice)
     - 5.3 cluster words and one end word
     - 120 words
     - 5%
   * - event buffer write
     - 21.3 cluster words, header and trailer
     - 120 words
     - 19%
   * - link port
     - 23.3 words
     - 80 link cycles
     - 29%

A trigger holds a context for about 40 cycles, so on average a third of one context is busy, and nine contexts cover a burst of nine triggers.
The workload run, with triggers every 100 cycles (1.2 MHz), gives 1,199 kHz of complete events.

At 23.3 words per event the 1,024-word event buffer holds 44 events, which is a link stall of about 44 µs at 1 MHz.
A stall of 600 BX (15 µs) is therefore absorbed.
One of 2,400 BX (60 µs) fills the buffer, stops the slices, fills the trigger queue, and then expires or drops triggers.
The contexts that wait behind the stall have taken their index words at once, although only the oldest reads hits, so a long stall loses hits that they have not yet read rather than index words, and their events are flagged overwritten rather than truncated.
The stall run, with stalls of 600, 2,400 and 700 BX and one through a whole lap of the hit pointer, ends with 136 complete events, 21 flagged overwritten, 24 expired triggers, 11 dropped triggers and no truncated event.

Floorplan
---------

RTL freeze is declared at commit 3ed89b8, the RTL with ``CONTEXTS`` = 9 that was signed off in r04 (slice) and r05 (top).
The outlines are derived from the frozen RTL and are never grown.
After the freeze the RTL changes only for a reason given by a sign-off report, a review finding or a failing test.
The second review's findings S1 and S6 changed it (commits 74eb2d8 and 2d67406).
The cluster stores made the slice smaller, so its outline was lowered by 9 rows to stay at 56% (r06), and the block's outline follows it.
Release 2.0 declares a freeze of its own at commit 22efd0e, and its enables made the slice smaller again, so both outlines were taken again from that RTL and lowered by 11 rows (section Release 2.0: clock power).
The sizes below are those of release 2.0, with release 1.1's beside them.

Slice outline
~~~~~~~~~~~~~

Utilization is the standard-cell area of the routed design (fill and decap excluded) over the core area less the SRAM footprints.
The floorplan check script measures it.
The slice's outline is set from the routed slice of the frozen RTL so that it is close to 56%, and the floorplan check holds the routed slice to 56 ± 2%.
Rows are 3.78 µm high and sites 0.48 µm wide.

The width comes first.
The two hit SRAMs take 833.28 µm of it, the gap between them carries the 66 hit pins, and 2,146 sites keep the block near 3 to 1 with four slices in a row over the south strip.
The height then follows from the routed cells.
The plan's first outline (900 µm x 1,020 µm) was sized for 330,000 µm² of cells with scan and could not hold the synthesized slice.
The outline placed in r03 (291 rows) was sized for the eight-context slice with range queues, and the spans made the slice smaller.
The frozen slice took 282 rows (56.6% in r04), the slice with the cluster stores of the second review took 273, and the slice of release 2.0 takes 262.

.. list-table:: Slice size
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 1.1
     - Derivation
   * - routed cells
     - 437,071 µm² (r20, on release 1.1's outline)
     - 459,219 µm² (r06)
     - fill and decap excluded
   * - SRAMs
     - 239,160 µm²
     - 239,160 µm²
     - 3 x 416.64 µm x 191.34 µm
   * - core width
     - 1,030.08 µm (2,146 sites)
     - 1,030.08 µm (2,146 sites)
     - as above
   * - core height for exactly 56%
     - 989.9 µm (261.9 rows)
     - 1,028.3 µm (272.0 rows)
     - (routed cells / 0.56 + 239,160 µm²) / 1,030.08 µm
   * - core height
     - 990.36 µm (262 rows)
     - 1,031.94 µm (273 rows)
     - rows x 3.78 µm
   * - core area
     - 1,020,150 µm²
     - 1,062,981 µm²
     - 1,030.08 µm x core height
   * - core less the SRAMs
     - 780,990 µm²
     - 823,821 µm²
     - core area - 239,160 µm²
   * - utilization
     - 56.0%, and 55.8% routed on this outline (435,777 µm², r20)
     - 55.7%
     - routed cells / core less the SRAMs
   * - outline
     - 1,039.68 µm x 997.92 µm
     - 1,039.68 µm x 1,039.50 µm
     - core and a margin of 4.80 µm (10 sites) on the sides and 3.78 µm (one row) at the top and bottom

Release 1.1's row count was set by a trial with the routed cells of the slice (53.6% on 282 rows).
Its 273 rows are 4 µm higher than the height for exactly 56%, so that slice is at 55.7%, and it routed with no violation in r06.
Without its allocation check (r11) the slice of release 1.0 has 458,345 µm² of routed cells, 55.6% (r14).
Release 2.0's 262 rows are 0.5 µm higher than the height for exactly 56% of the cells that set them.
Routed again on the lower outline, the slice holds 435,777 µm², 55.8% (r20).
Each 10,000 µm² of cells moves the utilization by 1.3 points on this outline.
Counting the SRAMs with the cells, as the sign-off figure does, gives 66.2% (65.7% in release 1.1).

The two hit SRAMs lie side by side along the north edge, unturned (R0) with their pins facing south, channel 2k (``u_hit_ram0``) to the west and channel 2k+1 (``u_hit_ram1``) to the east, flush with the core's corners.
The 196.80 µm gap between them carries the 66 hit pins at a pitch of 1.92 µm (125 µm), and the hit port registers and write units sit just south of it.
The index SRAM ``u_index_ram`` lies in the middle of the south edge, mirrored (MX) with its pins facing north.
The issue logic, context table, read pipeline and cluster stores fill the 607.68 µm band between them (649.26 µm in release 1.1), with the SRAM pin registers at the pins.
Each SRAM has a halo of 2.88 µm by 3.78 µm, and the cells in the first 15.12 µm in front of its pins are held to half density to leave room for the pin wiring.

The other slice pins are on the south edge at a pitch of 2.88 µm, in the 306.72 µm on either side of the index SRAM.
The 50 dispatch, BX, configuration, status, scan and reset pins take 141 µm to the west, with the clock pin nearest the SRAM, and the 67 pins of the fragment link take 190 µm to the east.
All slice pins alternate between Metal2 and Metal4.

The data pins of a 512x32 SRAM are spread along the whole pin edge (3 µm to 413 µm), and the address and control pins sit near its middle (192 µm to 225 µm), so the pin registers of the read data spread along the whole pin edge.

Block outline
~~~~~~~~~~~~~

The slices stand in a row under the north edge, slice 0 at the west, at a pitch of 1,055.04 µm.
That pitch is the first multiple of the 75.36 µm TopMetal1 strap pitch above the slice width (14 periods), so the straps of all four slices line up with the top's straps, and it leaves channels of 15.36 µm between the slices, within the 30 µm limit.
The channels and the space beside the slices hold no rows, so they stay plain.

.. list-table:: Block size
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 1.1
     - Derivation
   * - slice pitch
     - 1,055.04 µm
     - 1,055.04 µm
     - 14 x 75.36 µm
   * - channel
     - 15.36 µm
     - 15.36 µm
     - 1,055.04 µm - 1,039.68 µm
   * - core width
     - 4,204.80 µm
     - 4,204.80 µm
     - 3 x 1,055.04 µm + 1,039.68 µm
   * - south strip
     - 332.64 µm (88 rows)
     - 332.64 µm (88 rows)
     - event SRAM (191.34 µm) and a band of 141.30 µm between its pin edge and the slices
   * - north gap
     - 15.12 µm (4 rows)
     - 15.12 µm (4 rows)
     - rows above the slices' halo for the top's hit port buffers
   * - core height
     - 1,345.68 µm
     - 1,387.26 µm
     - 332.64 µm + slice height (997.92 µm, was 1,039.50 µm) + 15.12 µm
   * - outline
     - 4,214.40 µm x 1,353.24 µm
     - 4,214.40 µm x 1,394.82 µm
     - core and the same margins as the slice
   * - area and aspect
     - 5.70 mm², 3.11 to 1
     - 5.88 mm², 3.02 to 1
     - width x height

The block outline follows from the slice's and is fixed with it.
The floorplan check asks for at least 60 µm between the event SRAMs' pins and the slices, and the strip gives 141.30 µm.
In r07 the top's own routed cells take 530,456 µm², 43.8% of the core that the slices and event SRAMs leave, so the strip height is set by the band at the event SRAMs' pins and by the wiring along the strip, not by area.
In release 2.0 they take 562,905 µm², 46.6% of the strip beside the event SRAMs (r20), and the strip keeps its 88 rows when the slices lose 11, because the four fragment links cross it to the merge.

The event SRAMs lie side by side on the south edge, mirrored (MX) with their pins facing north.
``u_event_ram0`` starts 120 µm east of the middle of the core, which leaves the middle of the strip, where the four fragment links meet, to the merge, and ``u_event_ram1`` follows it to 3,801.76 µm.
The link port is on the south edge east of ``u_event_ram1``, next to the link crossing, and the trigger and AXI ports are on the west edge beside the strip.
The core reset synchronizer is held at the middle of the strip, so that its tree reaches the slices at both ends over at most half the block's width.
The other units of the top are placed freely in the strip.

.. list-table:: Block pins
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layers
   * - north
     - ``hit0_*`` to ``hit7_*`` in matrix column order, channel 0 at the west, each straight above the slice pin that it feeds (1.92 µm apart within a slice)
     - 264
     - Metal2, Metal4, as the slice pin below
   * - west
     - ``scan_in``, ``scan_out`` (24), ``scan_en``, ``test_mode``, ``core_rst_n``, ``axi_rst_n``, ``core_clk``, ``axi_clk_out``, ``s_axi_*`` (98), ``trig_*`` (20), at a pitch of 1.68 µm, centred beside the strip
     - 148
     - Metal3, Metal5
   * - south
     - ``link_clk``, ``link_rst_n``, ``link_*`` (67), at a pitch of 1.92 µm, centred east of ``u_event_ram1``
     - 69
     - Metal2, Metal4

The west pins take 249 µm of the strip's 333 µm.
The clock enters on the west edge, about 3.4 mm from the clock pin of slice 3, and the top's tree covers that distance ahead of the slices' own trees.

.. list-table:: SRAM placement
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Pins face
   * - ``u_hit_ram0``, ``u_hit_ram1``
     - slice, north edge, west and east of the gap
     - R0
     - south
   * - ``u_index_ram``
     - slice, middle of the south edge
     - MX
     - north
   * - ``u_event_ram0``, ``u_event_ram1``
     - top, south edge, side by side east of the merge
     - MX
     - north

All SRAMs stay unturned (R0, MX, MY or R180).
Their supply pins are vertical Metal4 bars, and only the horizontal Metal5 stripes can cross them.
Turned by 90 degrees the bars would run parallel to the stripes and could not be joined to the grid.

Power grid and IR drop
----------------------

Slices route signals on Metal1 to Metal5.
Their grid is the Metal1 rails of the rows, Metal5 stripes over the SRAMs that cross the SRAMs' Metal4 supply bars, and vertical TopMetal1 straps, which are the slice's supply pins.
The top routes up to TopMetal1 and continues the slices' TopMetal1 straps into the strip.
TopMetal2 belongs to the chip's grid, so the block's supply pins are on TopMetal1.

Each SRAM has three supply pins.
VSS! runs the full height of the SRAM, VDD! only the 38.8 µm next to the pin edge, and VDDARRAY! the span from 45.5 µm to the far edge.
Both VDD! and VDDARRAY! connect to VDD.
The grid must therefore place at least one VDD and one VSS Metal5 stripe within the 38.8 µm span and within the array span of each SRAM.
A plain stripe pitch does not guarantee this. A pitch of 50 µm that starts 25 µm from the far edge puts only VSS in the 38.8 µm span and leaves VDD! unconnected.

The TopMetal1 straps are 2.2 µm wide at a pitch of 75.36 µm, with VDD and VSS half a pitch apart.
The slices stand 14 strap periods apart, so the top's straps continue those of all four slices, and the top joins each strap that stops within 10 µm of a slice edge to the slice's strap pin.
A VSS strap in each channel between the slices feeds the rails of the north gap without passing through a slice.
The Metal5 stripes over the SRAMs are 2 µm wide, in VDD and VSS pairs at a 40 µm pitch that starts 10 µm from the SRAM's lower edge.
This puts a VDD stripe at 10 µm in an R0 SRAM and at 170 µm in an MX SRAM, both inside the VDD! span.
The sign-off grid and macros checks pass on the routed slice and the routed top (r14), and on the ECO's top (r17).

The static drop of 3% per rail is split because the drops of the two levels add.
A slice is judged from its TopMetal1 pins as ideal sources, and the top from feed points at the crossings of the chip grid's TopMetal2 with the block's TopMetal1.
Sign-off measures 0.112% (1.3 mV) in the slice on the workload run and 0.066% (0.8 mV) in the top (r14), and 0.066% (0.8 mV) in the ECO's top (r17).

.. list-table:: IR-drop budget per rail
   :header-rows: 1

   * - Level
     - Share
     - At 1.20 V (typical corner)
   * - slice
     - 2.0%
     - 24 mV
   * - top
     - 1.0%
     - 12 mV
   * - total
     - 3.0%
     - 36 mV

Timing budget
-------------

Setup is checked at the slow corner (1.08 V, 125 °C) and hold at the slow and fast (1.32 V, -40 °C) corners, in both modes, with extracted parasitics and 5% OCV (early and late, on cells and nets).
Clock uncertainty is 250 ps for setup and 50 ps for hold.
The SRAMs' fast view is characterized at -55 °C and the cells' at -40 °C, and the fast corner pairs them as they are.

Port budgets are counted from the mean clock arrival at the port registers.

.. list-table:: Block port budgets
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
   * - hits
     - ``core_clk``
     - input 3.7 ns of 8.333 ns
   * - trigger
     - ``core_clk``
     - input 4.2 ns of 8.333 ns
   * - AXI4-Lite
     - generated clock on ``axi_clk_out``
     - input and output 7.5 ns of 16.667 ns
   * - link
     - ``link_clk``
     - output 5.0 ns of 12.5 ns, ``link_ready`` input 5.0 ns
   * - other ports (resets, ``scan_en``, ``test_mode``, scan ports in the functional mode)
     - ``core_clk``, or ``link_clk`` for ``link_rst_n`` and chain 11
     - input and output 4.2 ns
   * - scan shift
     - all clocks at 40 ns
     - input and output 12 ns of 40 ns

These paths have a register at each end: the SRAM read data, the hit inputs, the slice-to-top fragment and credit links, the dispatch and BX broadcast, and the merge's choice.
The slice's port budgets follow from the top's floorplan.
Every slice port but the clock is registered at the top or, for the hits, comes from the block's north edge about 15 µm away behind one port buffer, which takes 3.7 ns and 0.3 ns for the buffer.
The other ports run at most 2.8 mm across the strip to the trigger queue, the registers or the merge, and clock-to-output with about 0.4 ns per millimetre of buffered wire at the slow corner takes 1.7 ns.
One budget of 4.0 ns covers all of them.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - Slice ports
     - Budget
     - Left inside the slice
   * - ``hit0_*``, ``hit1_*``, ``dsp_*``, ``bx_*``, ``frag_credit``, ``cfg_*``, ``core_rst_n``, ``scan_en``, ``scan_in`` input
     - 4.0 ns of 8.333 ns
     - 4.08 ns
   * - ``dsp_credit``, ``frag_*``, ``stat_*``, ``scan_out`` output
     - 4.0 ns of 8.333 ns
     - 4.08 ns
   * - scan shift
     - 14 ns of 40 ns
     - 25.75 ns

The SRAM paths are the tightest in the block.
The values below come from the kit's Liberty tables at 0.1 ns clock slew and a small load, for a flop placed at the SRAM pin with no wire, with the 5% derate applied.

.. list-table:: SRAM read path, slow corner
   :header-rows: 1

   * - Term
     - ns
   * - clock period
     - 8.333
   * - setup uncertainty
     - -0.250
   * - clock-to-output 6.45 ns x 1.05
     - -6.773
   * - left before the capture register's setup
     - 1.310
   * - SRAM clock 0.6 ns early
     - +0.600
   * - left with the early clock
     - 1.910
   * - capture flop setup (sg13g2_sdfrbpq_1)
     - -0.316
   * - left for the wire from the SRAM pin
     - 1.594

.. list-table:: SRAM input hold, data pins (A_DIN)
   :header-rows: 1

   * - Term
     - Slow corner (ns)
     - Fast corner (ns)
   * - launching flop clock-to-Q, early derate
     - 0.340
     - 0.157
   * - SRAM hold requirement
     - -0.838
     - -0.339
   * - hold uncertainty
     - -0.050
     - -0.050
   * - slack with the SRAM clock on time
     - -0.548
     - -0.232
   * - SRAM clock early
     - +0.600
     - +0.280
   * - slack with the early clock
     - +0.052
     - +0.048

The address pins need 0.815 ns at the slow corner and 0.375 ns at the fast corner, which leaves +0.09 ns and +0.02 ns.
The SRAMs' hold requirement is 0.85 to 0.91 ns at the smallest slews and their setup on address and data is negative, so the SRAM clock pins are clocked about 0.6 ns ahead of the logic's flops at the slow corner.
The early branch is built from clock buffers, whose delay at the fast corner is 0.46 times that at the slow corner, so it is about 0.28 ns early there.
The fast-corner margin is small, so hold repair may add buffers at the SRAM inputs.
Sign-off hold slack at the fast corner is +0.062 ns in the slice and +0.097 ns in the top (r14), and +0.096 ns in the ECO's top (r17).
The control pins (A_MEN, A_WEN, A_REN) have a positive setup of up to 0.46 ns, and with the early clock more than 6.6 ns remain for the logic in front of them.
Bit masks that are not used are tied high and the BIST pins are tied off, so they have no timing.
Hold buffers that remain are counted in the size.

The slice's clock insertion delay is read from its timing views at each corner.
The top's tree clocks each slice's clock pin early by that delay, so that the slice's registers are clocked with the top's registers.
Note that a skew check on the top's port registers that counts the slice clock pins will see them early by that delay.

Flat timing of the four slices and the top (r14), and of the four slices and the ECO's top (r17), meets setup and hold in both modes at the slow, typical and fast corners, and it has no miss at a slice port.
Flat, the port budgets count from the mean clock arrival over the slices' registers too, so an input with a 0.0 ns minimum delay has less hold margin than in the top's own sign-off.
The thinnest margin from a port is 88 ps at the fast corner, from the ``trig_bx_reset`` port into its port register.
In r05 the same effect gave a miss of 18 ps into the trigger queue, and r07 read 10 ps before every net across a slice boundary was fully annotated (r10).

Each timing exception has a written reason.

* All paths between ``core_clk`` and ``link_clk`` (the Gray pointers, the flags and the FIFO storage of the link crossing, and the clears between the two domains) are bounded by a maximum delay of 8.333 ns that ignores clock latency, with no hold check. The pointer bits then arrive within one core cycle of each other, the synchronizers take the place of the hold check, and the storage is read only after its pointer has crossed.
* The reset inputs are bounded in the same way, because they are asserted asynchronously and released through synchronizers.
* In shift mode ``scan_en`` and ``test_mode`` are held at 1 by case analysis, and in functional mode at 0.

The constraints hold no multicycle path.
A multicycle or false path inside one clock would need a proof or a testbench assertion.

Known risks and the answer as built
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Risk
     - Answer
   * - four 64-bit fragment links converging on the merge's one-cycle choice
     - registers at both ends of each link, ingress FIFOs of 8 words that cover the credit round trip, a merge output register whose select depends on the merge state alone, the merge at the middle of the strip. The r03 trial route of the top shows 74 tracks over capacity, all where the read data of ``u_event_ram0`` cross the third ingress FIFO. The routed top of r07 has 3 tracks over capacity at global route and no violation after detailed routing.
   * - hit-buffer read paths around SRAM strips that block Metal1 to Metal4
     - read data registered at the SRAM pins, SRAM pins facing the logic, cells held to half density in front of the pins, SRAM clocks 0.6 ns early. The worst placed path of the slice in r03 is the read data of ``u_hit_ram1`` into its pin register, at +1.01 ns. The routed slice of r06 has +1.469 ns of setup slack at the slow corner.
   * - running BX count fanned out to every context's window compare
     - the trigger's age is compared with the full count once, at allocation. Each context then steps a saturating age at each BX start, and the timestamp match uses the trigger BX of the one context in the read pipeline.
   * - context select without drive-1 compound cells at 56% utilization
     - both selects registered one cycle ahead and built from one-hot AND-OR trees, pairwise age compares for the index select and the oldest pointer for the hit select. In r03 the issue select from a context's age is the worst logic path of the slice, at +1.57 ns (24 cells, RTL of r01).

Release 1.1: the order-queue ECO
--------------------------------

Release 1.1 widens the merge's order queue from 8 to 16 entries, as the section Top derives, by an ECO of release 1.0's routed top.
Release 1.0's RTL, scripts and databases are frozen, and make rebuilds them unchanged.
The RTL and testbench change was ``eco/order_queue.patch``: the FIFO gets 4-bit pointers and a 5-bit count, ``order_count`` and the ready compare are widened in the merge, and the testbench gets the stall scenario and the monitors below.
The sources hold the patch since commit 7fe52ce.
The slices, their layout and their views are not touched.

The ECO ran in the steps below, which every later ECO of a released level takes too.
An ECO is named by ``ECO=NAME``, its patch is ``eco/NAME.patch``, ``ECO_LEVEL`` names the level that it patches (``imola_evb`` or ``evb_slice``), and its outputs go to ``build/LEVEL_eco_NAME/``.
Each step is a make target on the one before, and ``make eco ECO=NAME`` runs them to the routed, checked layout.
The figures are those of the order-queue ECO in r17, at commit d89b024.

1. ``make eco-src ECO=NAME`` applies the patch to a copy of the RTL and the testbench in ``src/``, and synthesis runs on the copy with the level's release settings (16,718 cells against 15,722).
2. ``make eco-patch ECO=NAME`` compares the release's routed netlist with the patched one register by register (``scripts/eco_netlist.py``): each register's next state, with the enable of its clock gates, its reset and its clock root, and each output and each input of an SRAM or slice, by the signatures of 10,240 random patterns in which ports, register outputs and SRAM and slice outputs are free inputs named alike in both netlists, with ``scan_en`` and ``test_mode`` at 0.
   Clock gates are compared as groups of one enable and one clock source, because the layout may join the gates that synthesis split.
   After r17 the comparison also takes a net or register as equal only where its support, the free signals that its function reads with the held inputs as constants, is the same, because random patterns can miss a change behind a rare condition such as an address decode.
   928 registers change or are new: the 344 new words of slots 8 to 15 and the new pointer and count bits, the words of slots 0 to 7 through their clock gates, the merge's state and output registers that read the head, and the trigger queue's registers whose enable reads the ready compare.
3. The patch copies from the patched netlist the logic in front of each changed register and clock gate, back to the nets whose signature a net of the release already has, which become the cut, and it rewires the changed pins to the copy.
   The registers keep their cells and places, 94 clock-gate enables are rewired, and the 780 release cells that then drive nothing are removed.
   The new flops are the scan twins of the synthesized ones, and each constant input gets a tie cell of its own for 8 loads.
4. The stage ``flow/lib/eco_patch.tcl`` (``make eco-route ECO=NAME``) opens the release's routed database, frees the fill, and applies the patch with every release cell locked.
   It places each new cell at the mean of the cells that it connects to, then legalizes.
   New registers of one enable get a new clock gate for each 24 of them, which drives them through leaf buffers of drive 4 with 3 flops or fewer, and the gates hang in eights on feed buffers of drive 8, so the tree keeps buffers only and no net passes 8 loads.
   A new register of a released enable hangs on the nearest leaf below that group's gate.
   Each feed buffer taps the released tree below the gates' own clock source, on the net within the tap reach that brings their first flop nearest to the release flops' mean arrival, timed in place.
   In r17 each of the order queue's 64 new gates took the 5 or 6 flops of a synthesized gate, with two leaf buffers, and their 8 feeds tapped the tree one level above the release's feeds of the order queue's gates.
   The new flops are spliced into this level's segments of the chains of their own scan domain, one run a chain, ahead of the nearest flop of the chain, in the order of a walk from flop to nearest flop.
   The order queue's 347 new flops went into the ten core chains, 34 or 35 into each.
5. Repair follows on the new cells and nets alone, with the release cells held as they are: slew and load with a margin of 30%, setup up to 1.4 ns, or up to the release's own worst slack where that is less, and hold with the flow's margin, because the patch's drive-1 cells come from a synthesis that saw them close together.
   The changed nets are routed again incrementally, antennas are repaired, and fill and the supply connection close the stage.
6. ``make equiv-eco-layout ECO=NAME`` proves the ECO's layout netlist equal to the patched RTL, and sign-off runs on the ECO's own configuration under the level's locked limits, with a frozen table against the release (ports, pins, pin order, outline, and the place of every release cell, with the removed cells listed by ``make eco-except``) and goals of its own.
   For the order queue that was ``imola_evb-eco``, with 780 removed cells and the two goals below.

.. list-table:: The ECO's own goals
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``bench_stall_triggers_kept``
     - at least 9
     - every context of a slice holds a trigger through a long stall, where release 1.0 keeps 8
   * - ``cells_added``
     - at most 2,450
     - the netlist patch's 1,752 cells, 136 clock buffers (two leaf buffers for each of the 64 new gates and 8 feeds), and up to 30% of the patch in repair, hold and antenna cells, where release 1.0's own layout added 50% to its synthesized cells over nets of all lengths

The ECO adds its cells beside the order queue, under slices 0 and 1, and its worst path at the slow corner runs through them, at +0.916 ns against release 1.0's +1.421 ns.
The new flops' branches arrive up to 69 ps after release 1.0's latest register at the slow corner.

Release 2.0: clock power
------------------------

Release 2.0 keeps the function, ports, pin order, scan chains and clocking scheme of release 1.1 and lowers the power on the workload run, which release 1.1 spends nearly all on its clock.
No data path is narrowed.
Its sign-off goals are at most 8.0 mW for the slice and at most 46.0 mW for the whole block (the top with its four slices) on the workload run, setup slack of at least +0.5 ns and hold slack of at least +0.03 ns at each level.
The flow repairs setup to +0.6 ns at both levels, so that the +0.5 ns survives routing.

Where release 1.1's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 takes 68.4 mW on the workload run (r17).
The table splits it by clock-tree group (r18), beside the same groups after the flow joins the clock gates on release 1.1's RTL (r19).
Each cell gives the power and, in parentheses, the number of cells.

.. list-table:: Power by group on the workload run, typical corner, mW
   :header-rows: 1

   * - Group
     - Slice, release 1.1 (r18)
     - Slice, gates joined (r19)
     - Top, release 1.1 (r18)
     - Top, gates joined (r19)
   * - tree buffers, ungated
     - 4.724 (333)
     - 2.583 (188)
     - 6.994 (561)
     - 4.513 (356)
   * - tree buffers behind clock gates
     - 0.361 (1,291)
     - 0.314 (880)
     - 0.431 (1,558)
     - 0.477 (1,361)
   * - clock gates
     - 1.503 (724)
     - 0.582 (289)
     - 1.531 (768)
     - 0.226 (108)
   * - flops on the ungated clock
     - 2.674 (504)
     - 2.659 (504)
     - 6.123 (1,235)
     - 6.086 (1,235)
   * - flops on gated clocks
     - 1.180 (3,534)
     - 1.180 (3,534)
     - 2.105 (4,536)
     - 2.107 (4,536)
   * - SRAMs
     - 1.293 (3)
     - 1.293 (3)
     - 0.711 (2)
     - 0.711 (2)
   * - logic, ties, other buffers and fill
     - 0.624
     - 0.594
     - 1.107
     - 1.118
   * - own cells
     - 12.358
     - 9.205
     - 19.002
     - 15.237
   * - four slices, each from its own run
     -
     -
     - 49.434
     - 36.819
   * - whole block
     -
     -
     - 68.435
     - 52.056

The logic itself takes 0.6 mW of the slice's 12.4 mW.
The rest has three causes.

1. Synthesis splits every enable group into gates of 4 to 6 flops (section Clock tree), and the clock pin of each gate, with the branch of the tree that feeds it, toggles in every cycle.
2. Registers that hold, or that load data behind a valid, sit on the ungated clock: 504 flops in the slice (read pipeline 182, hit write 54 a channel, cluster stores 53 each, trigger receive 52) and 1,235 in the top (merge 386, counters 342, event buffer 181, trigger queue 113, link crossing 111).
3. The index SRAM takes 1.01 mW, more than the other four SRAMs together, which suggested an SRAM enabled in every cycle. It is enabled only for its accesses (see SRAMs below).

The flow answers the first cause and the RTL the second.

One clock gate for each enable group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow joins the gates that synthesis split, so the RTL's part is only to give each group one enable signal.
The scan stage (``flow/lib/clock_gates.tcl``) joins the gates that share clock, enable and test enable into one, the clock stage (``flow/lib/clock.tcl``) places each gate at the centre of its flops, and the tree gives each gate one leaf buffer of drive 8 (section Clock tree).
On release 1.1's RTL this joins the slice's 724 gates into 289 and the top's 768 into 108, and it lowers the slice from 12.36 to 9.20 mW and the whole block from 68.44 to 52.06 mW (r19).

The first try kept roots of drive 16 and clustered sinks within 60 µm.
Each gate of a few flops then drove two leaf buffers of drive 4 or a root of drive 16, and the always-on tree kept 232 buffers.
Roots of drive 8, clusters within 100 µm and leaf buffers of drive 4 or 8 give one leaf buffer of drive 8 for each gate and 188 always-on buffers (r19).
Joined gates alone leave the block 6 mW above its goal, because the flops on the ungated clock still take 2.66 mW in the slice and 6.09 mW in the top.

Enables in the RTL
~~~~~~~~~~~~~~~~~~

Registers that hold get enables.
Each enable is exactly the condition under which release 1.1's next state differs from the register's value, so it covers every carry, borrow, load, clear, tick and synchronous reset and not only the common case (Design review, row P1).
Hit port registers load on the hit valid, read pipeline stages on their stage valid, queue and FIFO slots on their write, and the upper bits of a counter on the carry or borrow of its lower bits together with its clear.
Registers that change in nearly every cycle keep the plain clock: the low bits of the BX count, the valid bits and the synchronizers.

Some registers loaded in every cycle in release 1.1 while only the cycles of their valid mattered.
In release 2.0 they hold while their valid is low, which changes their value without changing what any reader sees.
Each is listed, with its valid and the reason, in ``formal/evb_slice.held.tsv`` (10 registers, 144 bits) and ``formal/imola_evb.held.tsv`` (8 registers, 200 bits).
The valid is a 1-bit signal of that name in both releases and is high exactly in the cycles in which release 2.0 loads the register.

.. list-table:: Registers that hold while their valid is low
   :header-rows: 1

   * - Level
     - Registers
     - Valid
   * - slice
     - ``u_trigger_receive.dsp_id_port``, ``dsp_bx_port``, ``dsp_window_port``, ``dsp_delay_port``
     - ``dsp_valid``
   * - slice
     - ``u_hit_write0.port_data``, ``u_hit_write1.port_data``
     - ``hit0_valid``, ``hit1_valid``
   * - slice
     - ``u_read_pipeline.command_address0``, ``command_write0``, ``command_address1``, ``command_write1``
     - ``u_issue.u_reader0.read``, ``u_issue.u_reader1.read``
   * - top
     - ``u_trigger_queue.port_id``, ``port_bx``
     - ``trig_valid``
   * - top
     - ``u_event_buffer.address_stage1``
     - ``u_event_buffer.read_issue``
   * - top
     - ``u_event_buffer.address_stage2``, ``bank0_data``, ``bank1_data``
     - ``u_event_buffer.read_stage1``
   * - top
     - ``u_framer.latency``
     - ``merge_cluster``
   * - top
     - ``u_counters.latency_stage1``
     - ``latency_valid``

In the project's own simulations (``make sim`` and the other runs of ``tb/tb.f``), monitors bound into the slices and the top (``tb/evb_slice_held_check.sv``, ``tb/evb_top_held_check.sv``) compare each listed register with a copy that loads in every cycle, wherever the design reads the register, and a difference means that a stale value was used.
Each monitor was seen to fire on a mutated copy. Those of the slice's ``dsp_window_port`` and ``dsp_delay_port`` fire in the ``close`` and ``config`` runs, which change the window and the hit delay, and not in the workload run, which keeps them (r22).

.. list-table:: Flops on the ungated clock by unit
   :header-rows: 1

   * - Unit
     - Release 1.1 (r18)
     - Release 2.0 (r20)
   * - slice: trigger receive
     - 52
     - 4
   * - slice: hit write, each channel
     - 54
     - 10
   * - slice: read pipeline
     - 182
     - 44
   * - slice: issue with its two hit readers
     - 16
     - 12
   * - slice: context table
     - 27
     - 0
   * - slice: cluster store, each channel
     - 53
     - 5
   * - slice: fragment out
     - 11
     - 11
   * - slice: index write
     - 2
     - 2
   * - slice, in all
     - 504
     - 103
   * - top: fragment merge
     - 386
     - 386
   * - top: counters
     - 342
     - 326
   * - top: event buffer
     - 181
     - 31
   * - top: trigger queue
     - 113
     - 37
   * - top: link crossing
     - 111
     - 111
   * - top: BX counter
     - 60
     - 60
   * - top: framer
     - 21
     - 5
   * - top: clock and reset, and the top's own registers
     - 21
     - 21
   * - top, in all
     - 1,235
     - 977

Setup slack and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clock gate samples its enable at its own clock pin, ahead of its flops, so an enable that comes through logic loses that much time on its path (Design review, row P2).
Registers at the end of paths with less than 2 ns of setup slack at the slow corner in release 1.1's sign-off therefore stay ungated, unless their enable comes from a register one cycle ahead.
In the slice these are ``claims``, ``credit_count`` and ``merge_kept``, and in the top ``merge_word``, ``merge_id``, the merge's flags, the order queue's pointers and bits 31:28 of the counters.
The cluster stores' ``tot`` and the fragment output's ``frag_data`` are on the list too, but release 1.1 already gated them by the same enables, which do not come from a register, and they keep them.
The event buffer's bank data load with ``read_stage1``, which is a register, so they are gated although they are on the list.

SRAMs
~~~~~

The memory enable of the index SRAM (``A_MEN``) is already the OR of its write and its read in release 1.1.
On the workload run it writes in 33% of the cycles (one word per BX) and reads in 13.5%, and its 1.01 mW is the power of those accesses, so release 2.0 leaves it as it is.
The hit SRAMs (0.13 and 0.15 mW) and the event SRAMs (0.36 mW each) are likewise enabled for their accesses only (r18).
An SRAM holds its last output, so its read data are used only in the cycle after a read, and the event buffer's read data registers now load only in that cycle.

What stays on the ungated clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice keeps 103 flops on the ungated clock, 0.56 mW (r20).
They are the valid bits, the read pipeline's lost and stale flags and its index take pipeline, the BX phase, BX reset and dispatch valid of the trigger receive, each hit reader's read select, the cluster stores' claim counts and the other registers of the rule above.

The top keeps 977, 4.78 mW (r20), for the reasons below.

* The counters' RTL has carry enables, but synthesis gates none of them, because their reset is the divider's reset, which holds only while the core and AXI resets are both asserted. In a trial synthesis gated 168 of the 326 flops only with that reset replaced by the core power-on reset and the clear removed, which would change the function. The counters take 2.17 mW, 1.67 mW of it in their flops (r20).
* Each slice's link end register in the merge loads with a word or where the link differs from it, and synthesis gates its 260 flops only where it reads the slice's timing model, which leaves 126 of the merge's flops ungated in place of 386. The top's synthesis keeps the slice as a black box, so they stay ungated, at about 0.7 mW. The other merge flops are those of the rule above.
* The BX counter keeps 60 flops on the plain clock as in release 1.1, its phase and the slices' broadcast registers among them. The broadcast registers change every third cycle, and the router's estimate put them at 0.497 mW behind gates against 0.424 mW without.
* The link crossing keeps release 1.1's clocking, with its synchronizers, and the clock and reset unit keeps its synchronizers and the divider.

Proof against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

You prove each level against release 1.1 with ``make equiv-release-slice`` and ``make equiv-release-top``.
They synthesize release 1.1's RTL, taken from git at commit 7fe52ce, with the level's own settings, make the next state of each held register don't-care while its valid is low, and compare release 2.0's synthesized netlist of the level with it.
The registers are left free, the clock gates are read as enables, ``scan_en`` is held at 0, and the proof takes synthesis' hints.
It shows that release 2.0's netlist behaves as release 1.1's RTL at every output from every power-up, with the listed registers don't-care while their valid is low.
The slice passes in 11 s and the top in 9 s.
``make equiv-release-refusal`` runs the same proof on a copy of release 1.1's RTL whose BX hit count keeps its upper bit at the start of a BX, as an enable on the carry alone leaves it, and the copy is refused in 6 s.
An enable that the proof refuses is fixed, never listed as held.

That proof is not register by register.
A claim register by register gave no answer in the equivalence checker even on release 1.1's RTL against its own netlist, because the clock gates have no partner and the synthesis of the whole slice relies on facts of reachable states that a proof from any pair of states lacks.
Don't-care values in the reference are also accepted only with free registers.
An enable that is wrong only in states from which no output can differ therefore passes it, and a held list with a wrong valid or a missing row fails only without an answer, after 6 to 8 minutes, not with a trace.

The register-by-register claim is proved on the RTL by Yosys and SymbiYosys with ``make proof-release-slice`` and ``make proof-release-top`` (r23).
Both releases are flattened, and each SRAM becomes a model whose output register takes a free read value on a read and holds otherwise.
Both releases are given the same read value, which is sound because the proof also claims, in every cycle, that the write pins agree and that release 1.1 reads the same address whenever release 2.0 reads.
From a reset in the first cycle, with ``scan_en`` (and at the top ``test_mode``) held at 0, the proof claims in every cycle that every output and every register pair are equal, bit by bit, and that a held register is equal in every cycle after an edge at which its valid was high.
k-induction of depth 4 decides the claim, and where it does not pass, a search from reset of depth 12 (6 at the top) lists each claim that fails with its first cycle.
At the top the four slices are boxes whose outputs both releases share and whose inputs are claimed equal, which the slice's proof of its outputs makes sound.
``make proof-release-refusal`` runs the proof on the copy with the BX hit count above, and it is refused at that count from reset.

The proof shows that release 2.0 differs from release 1.1 in registers beyond the held lists, so the claim register by register is not met in full.
Each of them loads in every cycle, in both releases, from a held register, and is read only behind the valid of that register's stage.
No output differs, which the proof of outputs above also shows.
They are listed with their first differing cycle and reason in ``formal/evb_slice.release_differs.tsv`` and ``formal/imola_evb.release_differs.tsv``, and the proof sets them aside and then fails with the count.

.. list-table:: Registers that differ from release 1.1 beyond the held lists
   :header-rows: 1

   * - Level
     - Register
     - Copies
     - Read only behind
   * - slice
     - ``u_read_pipeline.access_lost``, ``data_lost``
     - the lost flags, from the held ``command_write0/1`` and ``command_address0/1``
     - ``access_read`` and ``data_read`` of the same channel
   * - top
     - ``u_link_crossing.storage[0]`` to ``storage[7]``
     - the next word, from the held ``bank0_data``, ``bank1_data`` and ``address_stage2``, into the slot under the write pointer
     - a push, which writes the slot again before the link side reads it
   * - top
     - ``u_counters.latency_stage2``, ``latency_stage3``
     - the held ``latency_stage1``
     - ``latency_pulse``

With those set aside, the slice's claim is proved in every other register, output and SRAM pin (447 registers of 3,890 bits and 10 held registers of 144 bits, 668 s).
At the top no other claim fails within 6 cycles of reset, but the induction is not decided, because the link data output reads the storage words that are set aside.
No claim on the occupied words can close it, because the proof lets the two clocks tick in any ratio, and then the link side can read a slot that no push wrote.
A probe found such a trace in release 2.0 (r23), and release 2.1 removes it (section Release 2.1: the tape-out database). A core reset alone clears ``core_ack`` during the flush handshake, the request synchronizer keeps its request through the reset, and the core acknowledges the same request a second time. With ``link_clk`` still for six core cycles, the link side then takes that stale acknowledge as the answer to its next request and reads slot 0 before the core has pushed into it.
Given these inputs, release 1.1 and release 2.0 send different words on ``link_data`` 25 cycles after reset, because release 2.0's held ``address_stage2`` selects the other bank for the word that was never pushed.
``make proof-link-flush`` proves for release 2.0 that the link side loads only slots that a push wrote, with the specified periods (at most two ``core_clk`` edges between ``link_clk`` edges, and never two ``link_clk`` edges without a ``core_clk`` edge), by PDR with a cover that a pushed slot is read (241 s, r23).
Without the ratio bound, ``make proof-link-flush-refusal`` is refused at step 24 by the trace above.
The proof does not claim that each pushed word is loaded exactly once, which the testbench's event data checks, and it does not cover shift mode.
The register claim of the top was not proved under that clock ratio.
In the project's own simulations, the lost flags are compared with a copy that follows release 1.1's command registers wherever a read reaches the data stage (``tb/evb_slice_held_check.sv``), the latency stages with a copy of release 1.1's stages where ``latency_pulse`` reads them, and every word that the event buffer pushes into the link crossing with release 1.1's word (``tb/evb_top_held_check.sv``).
The link side's reading of pushed words alone is checked only by the testbench's event data.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 2.0 is frozen at commit 22efd0e, and both outlines are taken again from it (section Floorplan).
On release 1.1's outline the routed slice holds 437,071 µm² of cells, 53.1%, below the floorplan check's 54%, and at 56% it needs a core of 1,019,600 µm² (r20).
The width stays at 2,146 sites (1,030.08 µm), because it holds the two hit SRAMs (416.64 µm each) and the 66 hit pins at 1.92 µm between them.
A slice of 13 strap pitches (979.68 µm) would leave the hit pins about 6 µm beside the SRAMs' keep-outs and the channels between the slices no room for their ground strap.
The height therefore falls from 273 to 262 rows, and the slice is 1,039.68 µm x 997.92 µm.
Routed on it, the slice holds 435,777 µm², 55.8% (r20).

The top keeps its 88-row strip, its north gap, the slice pitch and the channels, because the four fragment links cross the strip to the merge, so it loses the slices' 41.58 µm and is 4,214.40 µm x 1,353.24 µm (3.11 to 1).
Its own routed cells take 562,905 µm², 46.6% of the strip beside the event SRAMs (r20).
The flow's routed slack on the new outlines is +1.434 ns setup at the slow corner and +0.063 ns hold at the fast corner in the slice, and +1.527 ns and +0.089 ns in the top (r20).

One enable group for each context entry and each cluster-store entry was tried first.
It left the slice 111 gates and took it to 5.30 mW and the whole block to 33.72 mW (r20).
Its hold multiplexers grew synthesis from 17,449 cells (580,492 µm²) to 20,195 cells (621,644 µm²), and the routed slice held 465,562 µm², 56.5% on release 1.1's outline.
At 56% that slice needs a core of 1,070,500 µm², larger than release 1.1's 1,062,981 µm², and an outline is never grown, so commit 22efd0e returned to the enable groups of the earlier commits: 307 gates, and 6.27 mW on release 1.1's outline (r20).

.. list-table:: Power on the workload run by step, mW
   :header-rows: 1

   * - Step
     - Slice
     - Top's own cells
     - Whole block
   * - release 1.1 (r18)
     - 12.36
     - 19.00
     - 68.44
   * - gates joined by the flow, release 1.1's RTL (r19)
     - 9.20
     - 15.24
     - 52.06
   * - enables, one group for each context and cluster-store entry, not kept (r20)
     - 5.30
     - 12.54
     - 33.72
   * - enables as frozen, on release 1.1's outline (r20)
     - 6.27
     - not run
     - not run
   * - release 2.0 as released, on its outline (r21)
     - 6.13
     - 12.57
     - 37.08
   * - goal
     - 8.0
     -
     - 46.0

Release 2.1: the tape-out database
----------------------------------

Release 2.1 lays both levels out again for two changes, and keeps everything else of release 2.0: the outlines, ports, pin order, layers, clocking, scan domains and the locked limits.
The link crossing's flush handshake is made safe and live at any ratio of ``core_clk`` and ``link_clk``, a stopped clock included, and both levels carry spare cells, so that a fix after the base masks are made needs only metal masks.

Flush handshake
~~~~~~~~~~~~~~~

In release 2.0 a core reset alone clears the core's acknowledge during the handshake while its request synchronizer keeps the request, so the core acknowledges the same request twice.
If ``link_clk`` is still or slow through the second acknowledge, the link side takes it as the answer to its next request and reads a slot that no push wrote (r23).
An answer that the core records in a register kept through its reset does not cure it either: a core reset after the answer and before the link side has sampled it clears the answer, and the request is never answered again, so the link hangs.

Release 2.1 changes the link crossing alone.
The request is a one-bit token that the link side turns over, and the answer is the core's copy of it, so an answer belongs to one request and no reset of one side can take it back.

.. list-table:: Registers of the link crossing that change
   :header-rows: 1

   * - Release 2.0
     - Release 2.1
     - Why
   * - ``flush_request``, ``flush_wait`` (link side, link reset)
     - ``flush_token`` (link side, power-on), ``flush_needed`` and ``link_awake`` (link side, link reset)
     - The token keeps its value through a reset of either side alone, so the request in flight stays the same request. ``flush_needed`` is set by a link reset and by the core's fresh flag, and the token turns only once the last request is answered, the read pointer stands at zero, and the link side is out of reset for a cycle.
   * - ``core_ack`` (core side, core reset)
     - ``core_serving`` and ``core_echo`` (core side, power-on)
     - The core clears the write pointer in the cycle in which it sees a new token, and copies the token into the echo in the next, whether or not its own reset is asserted. The answer is never cleared by a core reset, and the write pointer is zero before the link side can see the echo.
   * - request synchronizer in the core domain (power-on), acknowledge synchronizer in the link domain (link reset)
     - token synchronizer in the core domain and echo synchronizer in the link domain, both power-on
     - A synchronizer that a reset of one side clears would show that side a token or echo of zero, which can match the other's and end a flush that never ran.
   * - trailer count synchronizer in the core domain (core reset)
     - the same, power-on
     - A flush in the first cycle after a core reset then finds the trailer count already taken over, so no trailer of the lost events frees an event of the new buffer.
   * - ``core_resync`` cleared at the end of the flush
     - cleared in the answer's cycle
     - The trailer count is taken over up to the answer, as before.

A core reset alone still sets the fresh flag, the link side still ends an open event with a cut trailer and then asks for a flush, and a link reset alone still resends the cut event from its header, because the event buffer reloads its read pointer from the commit pointer while ``link_run`` is low.
``link_run`` is low while the core is fresh, while it serves a request and while its echo differs from the token that it sees.
A request is answered within 4 ``core_clk`` edges out of power-on reset followed by 2 ``link_clk`` edges: two edges of the token synchronizer, the clear of the write pointer, the echo, and two edges of the echo synchronizer.
A core reset or a link reset alone at any point adds nothing to it, because none of these registers is cleared by either.

``make proof-link-flush`` proves on release 2.1's top, with the slices as boxes and no bound on the clock ratio, that the link side loads only slots that a push wrote and has not loaded since, and that every request is answered within that bound, by PDR with covers that a pushed slot is read and a request answered (443 s, r24).
``make proof-link-flush-refusal`` runs the same monitor on release 2.0's link crossing, where a slot that no push wrote is loaded at step 24, and on a copy whose echo is cleared by the core reset while a register kept through it records the request as served, where a request stays unanswered at step 11 (r24).
The proofs model every synchronizer as two flops that take a new value at the first edge, and they do not cover shift mode.

The ``flush_sweep`` run of the testbench (``make sim-flush-sweep``) starts a flush with a link reset alone and places a second reset alone, of the core or of the link, at each of 34 core cycles from the first one's release.
The link clock runs at two phases, stops for 6 or for 20 core cycles, or runs at a third of its rate for 40 core cycles, from the second reset's assertion or from its release, so that each kind of reset has 272 cases.
Each case holds an event on a stalled link before the first reset and sends one more event after the second, and every word must match the reference model.
A probe bound into the link crossing prints each request and answer, and ``scripts/sweep_window.py`` checks that every group of 34 cases reaches from before the request to more than 8 link cycles after the answer.
The run passes on release 2.1's RTL and on its synthesized and routed netlists, and ``make sim-flush-sweep-refusal`` sees it fail on release 2.0's link crossing, first at a core reset 6 core cycles after the release with ``link_clk`` slow from the reset (r24).

Spare cells
~~~~~~~~~~~

A stage of its own (``flow/lib/spares.tcl``) places the spare groups after global placement, before repair and the clock tree.
A group holds what small fixes need, all on the approved list: 2 NAND2, 2 NOR2, 2 INV, an AOI21 and a MUX2 of drive 2, an XOR2, a BUF of drive 4, a scan flop with an active-low reset (sg13g2_sdfrbp_2), and 3 tielo and 1 tiehi.
The gate inputs and the flop's D are tied low and its reset high, at most 8 inputs on a tie, so a group is 15 cells and 223 µm².
The stage lays a grid over the extent of the placed logic with the fewest cells whose corners are within 200 µm of Manhattan wire from their centres, moves each point to the nearest logic cell that stands away from the pin bands, the macros and their keep-outs, the channels and the density blockages, and adds a group at the farthest logic cell until every one is within 200 µm.
A cell that global placement leaves over a block counts at the nearest row beyond the block's edge, where legalization puts it.
At the top it gives the link crossing, the merge and the trigger queue two groups within 100 µm of their cells' centres each, one of the crossing's among its ``link_clk`` flops.
The reach is set by what a fix can route in the lower metals of a dense band, about 40 fF of Metal2 or 0.15 ns on a drive-2 gate, not by timing.

The spare flop of a group takes the ungated clock of the flops around it (``core_clk``, or ``link_clk`` for the group at the link side of the crossing) and ``scan_en`` on SCE, and the chains of its domain are stitched after the groups are placed, so every flop is on a chain and the chains are balanced as before.
The gates and ties are dont_touch, so repair leaves them alone.
The flops are dont_touch too, except while the clock tree stage builds the tree, which must reach their clock pins and balance them with the other sinks.

.. list-table:: Spare cells (r25)
   :header-rows: 1

   * - Item
     - Slice
     - Top
   * - groups
     - 25 on a grid of 5 x 5
     - 43: 30 of a grid of 18 x 2 (the rest fell over the SRAMs and joined a neighbour), 6 for the units, one of them on ``link_clk``, and 7 added at the farthest cells
   * - spare cells and area
     - 375 cells, 5,579 µm²
     - 645 cells, 9,596 µm²
   * - largest distance from a logic cell to a group's centre, routed
     - 201.8 µm
     - 197.5 µm
   * - cells in the pin bands, left out of that distance
     - 238, at most 213.1 µm from a group
     - 707; the 264 hit-port buffers and 71 hold buffers among them, in the north band above the slices, are up to 1,199 µm from a group

``make check-spares`` holds each routed level to this: every group complete and placed, each tie on at most 8 inputs of its own group, every gate input and D low and the reset high, no spare cell in a pin band, a macro or its keep-out, each flop on a buffered and ungated ``core_clk`` or ``link_clk`` and on ``scan_en``, on a chain, every logic cell outside the pin bands within 220 µm of a group's centre (200 µm at the stage, where legalizing and repair have not yet moved the cells), and at the top two groups within 100 µm of each named unit.
It writes the spare inventory of each level, which ``make spare-inventories`` copies to ``doc/spares/`` and the hand-off takes, and ``make check-spares-refusal`` sees it refuse a routed slice without one spare NAND2.
The power table of ``make power-groups`` has a group of the spares.
The hit ports' buffers in the north pin band of the top are out of every group's reach, because no group may stand in a pin band.

A later metal-only ECO on these spares keeps every existing shape, including the shapes of the nets it changes, adds and cuts connections only in the lowest masks that it is allowed, and has its own sign-off configuration with the base layers frozen and the held masks under ``layers``.
None is planned.

Release 2.2: first BX and latency range
---------------------------------------

Release 2.2 mends two faults of the top's RTL and lays the top out again.
The slice's RTL, layout and views are those of release 2.1, and so are the outlines, ports, pin order, layers, clocking, scan domains and the locked limits.
The change adds 29 flops and about 200 logic cells, and no spare group could hold it (one flop a group), so the top is laid out again from its RTL rather than patched with metal alone (design review, row T7).

First BX after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.1 the BX counter's phase and the slices' broadcast registers all left the core reset at 0.
The broadcast registers run one cycle ahead of the slices' port registers, so each slice's phase port held 0 after E+2 (the broadcast registers' reset value) and again after E+3 (the counter's reset phase), and the slice started a BX at both edges.
The hits taken at E+2 formed a BX of one cycle, whose index word the word of BX 0 overwrote three cycles later: they were stored and counted in ``HITS`` but no trigger could select them.
The counter's phase now leaves the core reset at 1 while the broadcast registers leave it at 0, so the slices see phases 0, 1 and 2 at E+2 to E+4 and BX 0 holds those three cycles, as after a ``trig_bx_reset``.
The count at a trigger's sampling stays the arrival BX of a hit sampled two edges later.

Latency past the cycle count's wrap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.1 the framer took the latency as the 16-bit cycle count less the 16-bit stamp, so a latency of 65,536 + n cycles read as n, and a link stall of any length is allowed.
The queue now counts its triggers by the wraps of the count since their stamp, and the framer extends the difference by them and saturates at 131,071 (section Top).
Four 6-bit counts and the wider latency stages take the 29 flops; a 32-bit stamp in each of the 33 places where a trigger can wait would have taken 528.

Layout
~~~~~~

The top is laid out again by release 2.1's flow with two changes (r27).
Its route stage times the routed wires as OpenROAD extracts them from the stage's DEF, vias' resistance included, and repairs hold after detailed routing to 0.06 ns where anything misses, because the router's own extraction read a scan hop of the first layout at +0.077 ns where sign-off read -0.010 ns.
Its repair stage buffers an output port whose driver is a spare flop at the end of a scan chain, which ``buffer_ports`` leaves out as dont_touch.
The spare stage counts a cell that global placement leaves over a block at the nearest row beyond it, since legalization puts it there: the new placement left 118 such cells over the slices.
The top holds 42 spare groups (630 cells, 9,373 µm²) where release 2.1's held 43, and every logic cell outside the pin bands is within 196.1 µm of a group's centre, routed (``make check-spares``).
The repair at global route inserted 2,058 hold buffers (486 in release 2.1), in chains before scan and data inputs of the merge and inputs of the framer, and the top holds 2,283 in all (825).
The slice is rebuilt by the same flow byte for byte.

Tests
~~~~~

The ``core_reset`` run ends with this case: a core reset held for 4 cycles and released in the middle of a low phase of ``core_clk``, a hit on every channel at E+2 with BX 0, and a trigger for BX 0 at E+20 with no ``trig_bx_reset``, with W = 8 and D = 7.
The event is checked word by word: a header with ``unsync``, window 8 and delay 7, one cluster word for each channel (column 64N+1, row group 0, BX 0, map 1000, ToT 7) and the trailer.
The ``stall`` run ends with a link stall of 70,000 core cycles: with the link held and the counters cleared, three triggers for one range with a hit on every channel in every cycle fill the event buffer with events of 362 words, and a trigger for a hit whose range has ended waits with its first cluster word.
``LATENCY_MAX`` must lie between the wait from the trigger to the link's release and the cycle at which the first cluster word was seen on the link.
The ``latency_saturation`` run, outside the sign-off's twelve (``make sim-latency-saturation``), repeats that case with stalls of 70,000, 120,000 (across two wraps), 140,000 and 200,000 cycles (three wraps and more) and requires the exact latency below 131,072 and 131,071 above.

.. list-table:: The new tests on release 2.1's RTL and on release 2.2's (``make sim``, seed 1, r27)
   :header-rows: 1

   * - Test
     - Release 2.1
     - Release 2.2
   * - hits at E+2 after a core reset (``core_reset``)
     - fails: 2 words (header and trailer), no cluster word of the eight hits
     - passes: the eight cluster words
   * - stall of 70,000 cycles (``stall``)
     - fails: ``LATENCY_MAX`` reads 5,074
     - passes: 70,610
   * - stalls of 70,000, 120,000, 140,000 and 200,000 cycles (``latency_saturation``)
     - fails: 5,074 at the first
     - passes: 70,610, 120,610, 131,071 and 131,071

The model now allows the ``overwritten`` flag on an event whose context waited 4,095 BX, which the stall makes happen to the third of the events that fill the buffer, as section Ages and overwrites states.

Verification
------------

Testbench
~~~~~~~~~

The reference model and this specification come before the RTL.
The reference model computes each event (words, flags, word count and CRC), the counters and ``LATENCY_MAX`` from the hits, triggers, configuration and resets, by the rules of the interface chapter.
The self-checking top-level testbench is written from the specification by someone other than the RTL's author, and it compares every word at the link port with the model.
Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.
The slice is tested in place, through the top.
The testbench sends ``trig_bx_reset`` after every core reset, except where a run tests the unsynchronized count.

All twelve runs pass with seed 1 in the simulator.
The results below are the runs' own summary lines with seed 1 on release 1.1's RTL and testbench, which r16 ran on the copy that the order-queue patch made and which the sources hold since commit 7fe52ce (``make sim``).
The same runs on release 1.0's RTL and testbench pass as well, and the patched testbench fails there in the ``stall`` run, as r16 records.
The ``stall`` and ``core_reset`` rows give release 2.2's runs, which end with the cases of section Release 2.2: first BX and latency range (``make sim``, seed 1, r27).

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Stimulus
     - What it checks
     - Result
   * - ``workload``
     - triggers every 100 core cycles, 8-BX windows, hit delay 7, average hit rate on all channels
     - throughput, printed as ``FIGURE event_rate_khz`` (complete events at the link port, at least 1,000 kHz), and the activity for power
     - 160 events, all complete, 1,199 kHz
   * - ``random``
     - triggers at random spacing with a mean of 120 cycles, a few hits later than the hit delay or before their timestamp, hits that rejoin the cluster of one of the last eight hits of their channel with other hits between them
     - no truncated event, interleaved clusters merged into one word each
     - 120 events, all complete
   * - ``latency``
     - isolated triggers whose only matching hits are in slice 3 in the last window BX, D = 7, then one trigger with an open range in each of the nine contexts in turn, with ``LATENCY_MAX`` cleared before each
     - ``FIGURE first_word_latency_cycles`` from ``LATENCY_MAX``, at most 64, and the same first-word latency for an open range in every context
     - 17 events, all complete, 46 cycles, open ranges 58 cycles in all nine contexts
   * - ``burst``
     - one hit per cycle on all eight channels for 30 BX, then in alternate cycles for 20 BX, then in each slice in turn 48 clusters open at once (three hits a BX on both channels for 8 BX, 42 of them joined by a second hit 7 BX later), with the link stalled in two of the four rounds, then two triggers 20 BX apart whose 24 clusters a channel have the same keys (column, row group and BX offset) and other rows
     - no hit lost, events complete after the burst, ``HITS`` exact, a slice with full cluster stores still completes its events, a cluster entry that has been sent takes no later hit
     - 25 events, all complete
   * - ``close``
     - every ordered pair of a slice's contexts competing for index reads (a trigger 508 BX old against one 20 to 40 BX old whose words are all readable, fillers between), 36 groups of three triggers one BX apart in all three phases, 1-BX and 8-BX triggers aged 507 BX in each phase, isolated triggers aged 0 to 1,000 BX, triggers whose range is still open, young triggers waiting beside one 480 to 505 BX old, 1-BX windows in each phase, hits written during hit reads, triggers behind a stalled link, nine rounds of clusters whose hits arrive up to D BX apart with other keys between them, repeated rows, hits D + 1 BX late and hits before their timestamp (the last three rounds behind a stalled link), and at the end every ordered pair of contexts again with the older trigger 268 BX old and the other 25 BX old, fillers 2 BX old between them, and late hits at 1.6 a BX between the pairs and 0.45 a BX around them
     - complete events up to the expiry age, expiry above it, the oldest context served first, the older of two contexts served before the younger one, so that its hits are not overwritten, one cluster word per column, BX and row group whatever the arrival order
     - 1,289 events, 1,284 complete and 5 expired
   * - ``expiry``
     - trigger bursts mixing old and recent BXs, an expiry age of 60, a write above 509, queue overflow behind a stalled link, expired and current triggers behind a full event buffer
     - expired and dropped flags and counters
     - 91 events, 50 complete and 41 expired, 23 triggers dropped
   * - ``stall``
     - link stalls of 600, 2,400 and 700 BX with triggers in flight and queued, contexts held by fragments of 90 cluster words, heavy hit traffic during the stall, a stall through more than a whole lap of the hit pointer and lap tag, with a range held in every slice and one hit a cycle on all eight channels until 16,629 hits have followed the first hit of the held range, a trigger 505 BX old held behind a stall of 40 BX, and at the end a second stall through a whole lap, started two contexts further on, so that every context holds a range whose hits are read after a lap in one of the two laps, then a stall of 70,000 cycles behind a full event buffer with a trigger waiting for its first cluster word
     - no hit accepted across a count wrap or a lap wrap, stale queue entries expired, hits lost only with a flag; then, behind a full event buffer and a link held for 519 BX, 27 triggers with fragments of 90 words a slice and a second wave of 10 stale triggers: every context of every slice holds a trigger, the order queue fills to 16 entries, and the triggers of the hold that keep their event are printed as ``FIGURE stall_triggers_kept``, which must be at least the slice's 9 contexts; after the long stall ``LATENCY_MAX`` between the wait and the first cluster word's transfer
     - 242 events, 159 complete, 34 overwritten and 49 expired, 15 triggers dropped; 9 triggers kept; ``LATENCY_MAX`` 70,610
   * - ``core_reset``
     - core reset alone in mid-event, while events stream and while the link is idle, AXI reads and configuration writes during it, trigger and hits around its release, triggers for BXs from 40 below to 600 above the count since the reset, triggers before and after ``trig_bx_reset`` and for BXs before each restart, triggers whose range is still open, 15 more core resets with the link idle, in which ``core_rst_n`` falls from 36 ns before to 14 ns after the handshake of an AXI read of a counter, ``LATENCY_MAX`` or ``STATUS``, and a core reset while six contexts take index words of open ranges with hits on every channel, followed by a trigger and a hit on every channel at edge E+2, and at the end a core reset held 4 cycles with a hit on every channel at E+2 and a trigger for BX 0 at E+20
     - cut trailer, unsync flag, expiry of triggers for BXs before the reset, AXI clock running, first accepted cycle, each read across the reset giving the value before the clear or after it, no word on the link after a reset with the link idle, no hit taken at edge E+1 and the trigger and hits of edge E+2 in their event and counts, the eight cluster words of the hits of E+2 in BX 0
     - 152 events, 85 complete and 67 expired, 1 event cut
   * - ``link_reset``
     - link reset alone in mid-event, with a word waiting for ready and between events, ready in the first cycle after it, 12 link resets 0.05 to 12.45 ns after the link edge that transfers a trailer, a link reset released at 12 points across the 25 ns in which the two clocks return to the same phase, and a power-on in mid-event with the link reset released first and an AXI read, a trigger and hits in the first cycle after each reset
     - event sent again from its header, its first word at link edge E+11 to E+15, no event lost, an event whose trailer was transferred never sent again, after power-on no word of a lost event and no cut trailer, defaults and counters restarted
     - 68 events, all complete, 14 sent again
   * - ``axi_reset``
     - AXI reset alone with triggers in flight, a read in the first cycle after it
     - defaults restored, dispatched triggers keep their configuration
     - 22 events, all complete
   * - ``config``
     - changes of window, hit delay, enables and expiry age, late hits, a write and a read of one register in the same cycle, hits on all eight channels in one cycle, 8,192 cycles of eight hits so that ``HITS`` passes 65,536, counter clear
     - each trigger uses the configuration sampled with it
     - 72 events, 70 complete and 2 expired
   * - ``bx_reset``
     - ``trig_bx_reset`` in mid-traffic with a trigger in the same cycle, a 12-cycle pulse, three restarts over eight open ranges, a restart at old count 400 followed by 13 triggers for BXs before it and 13 for BXs at or near the new count
     - BX numbering, expiry of old triggers and of triggers for BXs before a restart, truncation of open ranges
     - 96 events, 51 complete, 19 expired and 26 truncated

In the project's own simulations (``make sim``, the four-state runs and ``make sim-mutant``) a check bound to the issue unit of every slice asserts at every core clock edge out of reset that the index select is one-hot or zero.
Two contexts selected at once read the OR of their ages, which is a hazard even where the words on the link stay right.
The check fails on a copy of the RTL with a two-hot select (mutant 28 of the configured draw) in the ``close`` and ``bx_reset`` runs.
Sign-off's bench may not reach inside the design, so the check is kept in a file of its own (``tb/evb_select_check.sv``) that sign-off's bench leaves out, and there the ``close`` run catches the same mutant by an event flagged overwritten.
The same file binds three more checks into the project's own simulations.
A check of the oldest context asserts that, while it is free, no hit read is issued and both cluster stores are empty; it fails on a copy whose contexts keep their word count when freed.
In release 1.1 monitors keep the largest number of busy contexts in each slice and the largest fill of the order queue, the testbench reports them at the end of every run, and the ``stall`` run requires 9 and 16 (8 and 8 on release 1.0's RTL).
You can run the testbench on a mutated copy of the RTL with ``make sim-mutant MUTANT=NAME``, and compare a copy with the RTL from reset with ``make equiv-mutant MUTANT=NAME``; the survivors are listed in ``tests/mutants/survivors.tsv``, and ``scripts/mutant_copy.py`` writes each copy.

``make sim-cdc`` checks the resets of one domain alone against the order in which synchronized bits arrive.
In the plain runs every synchronizer takes a new bit at the first edge, so the bits of a Gray pointer, the trailer count, the flush handshake and the core clear always cross together.
For this target the top's file list takes a model of the synchronizer wrapper in which a bit that changed less than 4 ns before a clock edge keeps its old value for one more cycle, at random, seeded from the run's seed and the instance path.
The reset synchronizers are not replaced, so the release of a reset is never delayed.
The target runs ``core_reset``, ``link_reset`` and ``workload`` with seeds 1, 2 and 3, and it fails when a run fails or when the model delayed no change.
On the RTL of commit 2d67406 all nine runs pass, and 7,214 of 38,412 bit changes resolved a cycle late.
The AXI reset synchronizer saw only the release at power-on in each run, 1 ns after a core edge, and delayed none of these 9 changes, because the ``axi_reset`` run is not among the three.
You can point the target at another copy of the RTL with ``CDC_RTL``.
On a copy whose link read pointer crosses into the core domain in binary, the three plain runs pass and all nine jittered runs fail on wrong cluster words and CRCs.

``make reset-edges`` runs a short bench of its own in four states.
It fills the counters, ``LATENCY_MAX`` and ``STATUS`` with hit traffic and three triggers, then asserts ``core_rst_n`` 24 times, with the fall moved across one AXI cycle in steps of 0.669 ns.
It asserts that each of the ten registers that the AXI read selects from changes only at a rising edge of ``core_clk``, is not cleared at the first or second core edge after the fall, and is cleared by the fourth.
On the RTL of commit 2d67406 it passes with 5,307 register changes, none off an edge, and all 168 clears at the third edge.
The clear at the fourth edge, which the interface chapter allows when the reset synchronizer resolves late, is never reached, because no synchronizer resolves late in this simulation.
With ``RESET_EDGES_RTL`` pointing at the RTL of commit 74eb2d8, which cleared these registers with the core reset directly, it fails with 168 changes off an edge.

Formal proof
~~~~~~~~~~~~

``make formal-alloc-age`` proves, by induction from a core reset at the top's ports, that no trigger takes a context while it is older than the index words written in its slice since the last core reset or BX reset (at most 512).
The context credits, the merge's ready and ``EXPIRY_AGE`` are left free in every cycle, so the proof also holds for any timing of theirs.
A cover shows a trigger allocated exactly as old as the written index.
``make formal-alloc-age-refusal`` runs the check on a copy whose trigger queue takes a trigger for a BX above the count in the first half after a restart, and it fails there in 8 cycles.
The slice therefore has no truncation at allocation (r11).

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models, given in the protocol models chapter, check the protocols at the smallest size at which requests collide, and ``make model`` runs them outside CI.
The credit model follows the messages of the credit links with the trigger queue's expiry and the ordered merge, and passes with liveness.
The issue-pipeline model follows the slice's issue pipeline cycle by cycle and passes.
Each check was seen to fail on a fault put back into a copy of its model (``make model-faults``).

The models forced the following rules, which the chapter numbers and which the RTL follows except as noted after the list.

* The merge takes its order from an order queue that holds every trigger leaving the trigger queue, dispatched or expired, and the trigger queue dispatches or expires only while that queue has room.
* Expiry is judged as the head leaves the queue, never in the merge.
* Each credit grantor keeps one count of credits owed per link, loaded with the full count at reset, and sends one pulse a cycle while it is not zero. The top returns a fragment credit when the merge takes the word, not when the word arrives. A core reset clears the link registers at both ends with the counters.
* The selects are registered a cycle ahead and judge the cycle of the SRAM access, so no index read falls in the write cycle.
* A channel is busy while its port register or write queue holds a hit, and a hit read of a busy channel waits.
* The hit select looks at the reader as it will stand after the cycle, so it never repeats a read or reads past the end of a BX.
* A read is issued only while the store's words and the reads in flight stay below the store's size, 3 (D + 1) for the largest D.
* The range ends only when every word has arrived, no index read is in flight, and the frontier at the merge equals the words that arrived.
* The fragment output sends each head word as soon as it is final and never waits for the fragment to end.
* A head word is final on the frontier register written with the store, never on the frontier of the hit merged in the same cycle, and the end word clears the frontier in every pipeline stage.

Two points differ.

* The order queue holds 16 triggers, fewer than the ``CONTEXTS`` + 8 with which the chapter's rule 3 keeps dispatch from waiting behind dispatched triggers (see Top). It costs throughput only. In release 1.0 it held 8, fewer than ``CONTEXTS``.
* The issue-pipeline model has one channel, up to 2 hits per BX, a hit delay of 0 or 1 and a store of 4 words, and does not model hit addresses, so a reader's start address is left to the testbench.

The protocol models chapter turns each counterexample into a testbench scenario.
Those stated at slice level need a testbench of the slice alone, which does not exist, and they are planned.

Sign-off
~~~~~~~~

Sign-off is the ``signoff`` command, configured for the slice and for the top with the limits of this specification, the outline among them as a goal, and with the goals of release 2.0 (section Release 2.0: clock power), which releases 2.1 and 2.2 keep.
Release 1.1 was also signed off on a configuration of the ECO of the top (``imola_evb-eco``), which left the build when make began to build the top from the sources that hold the patch.
Release 1.1 is run r17: ``make release`` on a clean checkout of commit d89b024 built release 1.0's slice and top from the RTL to GDS and the ECO on that top, ran the command at the release bars on all three, with the planted faults of the own checks at the top, then the own checks on the slice and the ECO's top, and built the hand-off views from the ECO's top.
Release 1.0 is run r14 on commit e2fb938, and r17 rebuilt its slice and top byte for byte.

Release 2.2 is run r28: ``make release`` on a clean checkout of commit 856e65e built both levels from the RTL to GDS, ran the command at the release bars at the slice and the top, with the outline and power goals and the figures recorded by the integration runs of r27, then the own checks (the long-stall latency run among them), and built the hand-off views with the spare inventories.
Both GDS files are byte for byte those of r27, and the slice's is release 2.1's.

.. list-table:: Sign-off runs of release 2.2 (r28)
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - slice
     - ``SIGNOFF PASS``, 31 checks passed
     - setup +1.030 ns (slow), hold +0.063 ns (fast), DRC 0, LVS clean, 0 antenna violations, IR drop 0.038%, 6.62 mW (goal 8.0), outline 1,037,517 µm²
   * - top
     - ``SIGNOFF PASS``, 32 checks passed
     - setup +1.135 ns (slow), hold +0.063 ns (fast), DRC 0, LVS clean, 0 antenna violations, IR drop 0.054%, 39.83 mW for the whole block (goal 46.0), 1,199.2 kHz, first word in 46 cycles, 9 triggers kept through the stall, outline 5,703,095 µm²

.. list-table:: Coverage and mutants of release 2.2 (r27)
   :header-rows: 1

   * - Level
     - Coverage
     - Mutants, configured draw
   * - slice
     - lines 100%, branches 100%
     - 30 of 30 caught, control 20 of 20 (one proved equivalent)
   * - top
     - lines 99.8% (1,114 of 1,116), branches 98.6% (583 of 591)
     - 29 of 30 caught (96.7%), control 20 of 20 (one proved equivalent), survivor 32; 18 and 27 set aside by the command's rule for SRAM pins

The top's lines and branches left uncovered include the two saturating arms of the wraps' count (``rtl/evb_trigger_queue.v`` lines 128 and 129) and the saturation of the latency (``rtl/evb_framer.v`` line 105), which need two and three wraps of the cycle count; the ``latency_saturation`` run, outside the sign-off's twelve, reaches them.
The kit's extra DRC rules ran on release 2.2's top in a run of its own and passed (``drc`` 3 of 3 in 1,614 s, r27); the slice's layout passed them in r25.

Release 2.1 is run r26: ``make release`` on a clean checkout of commit 3630a9c built both levels from the RTL to GDS with the spare stage, ran the command at the release bars at the slice and the top, with the outline and power goals and the figures recorded by the integration runs of r25, then the own checks (the spare check, the flush proofs and the flush sweep among them), and built the hand-off views with the spare inventories.

.. list-table:: Sign-off runs of release 2.1 (r26)
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - slice
     - ``SIGNOFF PASS``, 31 checks passed
     - setup +1.030 ns (slow), hold +0.063 ns (fast), DRC 0, LVS clean, 0 antenna violations, IR drop 0.038%, 6.62 mW (goal 8.0), outline 1,037,517 µm²
   * - top
     - ``SIGNOFF PASS``, 32 checks passed
     - setup +1.184 ns (slow), hold +0.036 ns (fast), DRC 0, LVS clean, 0 antenna violations, IR drop 0.062%, 39.70 mW for the whole block (goal 46.0), 1,199.2 kHz, first word in 46 cycles, 9 triggers kept through the stall, outline 5,703,095 µm²

.. list-table:: Coverage and mutants of release 2.1 (r25)
   :header-rows: 1

   * - Level
     - Coverage
     - Mutants, configured draw
   * - slice
     - lines 100%, branches 100%
     - 30 of 30 caught, control 20 of 20 (one proved equivalent)
   * - top
     - lines 100%, branches 99.1%
     - 29 of 30 caught (96.7%), control 20 of 20, survivor 32; 18 and 27 set aside by the command's rule for SRAM pins

Mutant 17, which survived in release 2.0, inverts ``core_rst_n`` in the input of the link crossing's power-on reset, so that a link reset alone clears the core's echo and write pointer; the ``link_reset`` run now catches it.
The top's survivor 32 is the same mutant as in release 1.1 and 2.0.
The kit's extra DRC rules ran in runs of their own on the layouts of r25: the slice passed (``drc`` 3 of 3 in 1,117 s) and the top passed (``drc`` 3 of 3 in 4,110 s).

Release 2.0 is run r21: ``make release`` on a clean checkout of commit ed4ff6b built both levels from the RTL to GDS, ran the command at the release bars at the slice and the top, with the planted faults of the own checks at the top and the power goals, then the own checks, and built the hand-off views.

.. list-table:: Sign-off runs of release 2.0 (r21)
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - slice
     - ``SIGNOFF PASS``, 31 checks passed
     - setup +1.393 ns (slow), hold +0.042 ns (fast), DRC 0, LVS clean, 0 antenna violations, IR drop 0.039%, 6.13 mW (goal 8.0), outline 1,037,517 µm²
   * - top
     - ``SIGNOFF PASS``, 32 checks passed
     - setup +1.334 ns (slow), hold +0.089 ns (fast), DRC 0, LVS clean, 0 antenna violations, IR drop 0.061%, 37.08 mW for the whole block (goal 46.0), 1,199.2 kHz, first word in 46 cycles, 9 triggers kept through the stall, outline 5,703,094 µm²

.. list-table:: Coverage and mutants of release 2.0 (r21)
   :header-rows: 1

   * - Level
     - Coverage
     - Mutants, configured draw
   * - slice
     - lines 100%, branches 100%
     - 100% caught, control 20 of 20 (mutant 108 proved equivalent)
   * - top
     - lines 100%, branches 99.1%
     - 28 of 30 caught (93.3%), control 20 of 20, survivors 17 and 32

The draws are those of release 1.1 on the changed RTL, so the numbers moved: the slice's control mutant 108 is release 1.1's 103 (``u_issue.index_valid`` without its reset), and the top's 17 is release 1.1's 16 (the core-reset term of the power-on reset in the clock and reset unit); each keeps the end given below, which was not run again on release 2.0's RTL.
Sign-off proved mutant 108 equivalent in r21, and the integration run before it, under the load of other runs, counted it as a survivor (19 of 20), as release 1.1's runs did with 103.
The top's survivor 32 is the same mutant as in release 1.1.

.. list-table:: Own checks of release 2.0 (r21)
   :header-rows: 1

   * - Check
     - Result
   * - cells off the list, routed DEFs with fill, ties and tree
     - 0 in the slice and in the top
   * - utilization of the slice
     - 55.8%
   * - channels between slices
     - 15.36 µm (at most 30 µm)
   * - scan chains, balance within a domain
     - 10 core chains of 2,171 flops, AXI 106, link 107
   * - scan shift through all 12 chains, four-state outputs after reset, reset edges
     - pass
   * - flat timing, ``func``, slow, typical and fast corners, with the margins of +0.5 ns setup at slow and +0.03 ns hold at fast
     - setup +1.334, +2.659, +3.044 ns; hold +0.227, +0.115, +0.042 ns
   * - flat timing, ``shift``, slow and fast corners
     - setup +2.013, +5.776 ns; hold +0.227, +0.042 ns
   * - ``core_clk`` over all 21,816 registers, flat
     - insertion 2.638 to 2.985 ns, skew 0.347 ns (slow); 1.140 to 1.365 ns, 0.225 ns (fast)
   * - the Liberty model against flat timing, port budgets counted from the same register
     - within -0.292 and +0.030 ns at every port and corner
   * - clock insertion report (``make clock-insertion``)
     - ``core_clk`` mean arrival 1.209 ns in the slice and 2.638 ns in the top, ``axi_clk_out`` 2.445 ns after ``core_clk`` (slow)
   * - the LEF abstract against the routed top and the outline
     - pass
   * - allocation age proof
     - pass
   * - the proof against release 1.1 (``make equiv-release-slice``, ``make equiv-release-top``) and its refusal
     - equivalent with registers free, refusal seen

.. list-table:: Sign-off runs of release 1.1 (r17)
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - slice
     - ``SIGNOFF PASS``, 31 checks passed
     - setup +1.216 ns (slow), hold +0.062 ns (fast), DRC 0, LVS clean, 0 antenna violations, IR drop 0.112%, 12.4 mW, outline 1,080,747 µm²
   * - top (release 1.0)
     - ``SIGNOFF PASS``, 32 checks passed
     - setup +1.421 ns (slow), hold +0.097 ns (fast), the figures of r14
   * - ECO of the top
     - ``SIGNOFF PASS``, 31 checks passed
     - setup +0.916 ns (slow), hold +0.096 ns (fast), DRC 0, LVS clean, 0 antenna violations, IR drop 0.066%, 68.4 mW, 1,199.2 kHz, first word in 46 cycles, 9 triggers kept through the stall, 2,259 cells added and 780 removed with no release cell moved, outline 5,878,329 µm²

DRC in these runs leaves out the kit's extra rules, as a release over 10,000 cells does.
The extra rules ran in runs of their own and gave no marker, on release 1.0's layouts (r13) and on the ECO's top (r17).
The top's timing reads the slices through their Liberty views, and flat timing covers the paths across them.
Sign-off's own check of the top's netlist against the RTL rests the CRC registers, which synthesis restructured, on 20,000 random cycles, and the equivalence checks of the project prove the whole synthesized top equal to the RTL (``make equiv-top``) and the ECO's layout netlist equal to the patched RTL (``make equiv-eco-layout``), with registers free.

.. list-table:: Coverage and mutants (r17)
   :header-rows: 1

   * - Level
     - Coverage
     - Mutants, configured draw
   * - slice
     - lines 100% (372 of 372), branches 100% (139 of 139)
     - 30 of 30 caught (100%), control 20 of 20, mutant 103 proved equivalent
   * - ECO of the top
     - lines 100% (969 of 969), branches 100% (388 of 388)
     - 28 of 30 caught (93.3%, 2 more proved equivalent or set aside by rule), control 20 of 20

Each survivor of the configured draws, and of the draws with seeds 1 and 2 at the top, was written as a mutated copy of the RTL and either run on the testbench or compared with the RTL from reset (r11, r12, r16).

.. list-table:: Surviving mutants and their end
   :header-rows: 1

   * - Draw and number
     - Mutant
     - End
   * - slice, configured, 24
     - the written-word term of context 1's offer for the next index read held at 1
     - caught by the ``latency`` run's open ranges (r11)
   * - slice, control, 103
     - ``u_issue.index_valid`` without its reset
     - equivalent: it differs only before the first core edge of the power-on reset, when no context can take a read. Sign-off proves it within 12 to 17 s of its 20 s processor limit, and a release run of e2fb938 under load counted it as a survivor because the proof was cut off (r16)
   * - top, configured, 28, and seed 2, 16
     - one pairwise age compare of slice 2's index select held at 1 in one context's term, a two-hot select
     - caught by the ``close`` run (an older trigger's hits overwritten) and by the select check (r12)
   * - top, seed 2, 101
     - bit 10 of context 4's age held at 0 in slice 0
     - caught by the ``stall`` run's second lap (r12)
   * - top, seed 2, 104
     - a cluster entry's valid left out of the join compare in slice 1
     - caught by the ``burst`` run's repeated keys (r12)
   * - top, seed 2, 13
     - bit 6 of the trigger queue's write age held at 1
     - proved equivalent at the top's ports from reset (``make equiv-mutant``, r12)
   * - top, configured, 32
     - the busy term of the oldest context's select held at 1 in slice 1
     - open: it matters only while the oldest context is free, and the oldest-context check shows that this state never holds a stored word or a hit read in any run. k-induction to depth 12 gave a counterexample from an unreachable state, and PDR ran out of 25 minutes (r16)
   * - top, configured, 16
     - the core-reset term of the link crossing's power-on reset
     - open: during a link reset alone it also clears the crossing's core side, so the first word after the reset comes at link edge E+12 or E+13 instead of E+11, within the E+11 to E+15 that the interface chapter allows for synchronizers that resolve late, which a correct crossing also reaches (r16)
   * - top, seed 1, 98, and seed 2, 4 and 9
     - a context's word count cleared at allocation held off for its start address; the slice's end-word count bit 2; a restart offset constant
     - open: judged invisible at the ports (the merge never reads the end word's count; a context never returns an index word while it is allocated or freed), with no proof finished
   * - top, seed 1, 24, and seed 2, 15
     - the take term of the index read request held at 1 in slice 0
     - open: extra index reads that no context takes, which change only the index SRAM's pins, so a proof with the SRAMs compared at their pins cannot settle them
   * - top, seed 2, 10, 27 and 96
     - the power-on reset of the link crossing changed (96), the context credit of slice 3 inverted (10), the flush acknowledge's synchronizer in the link domain without reset (27)
     - open: they change when the link crossing or the event buffer acts after a reset (the equivalence check finds a first difference at an event SRAM's enable), not what the link sends in any run

At the top the draw with seed 1 caught 29 of 30 on the bench before these scenarios and was not run again, and the draw with seed 2 catches 24 of 30 with one more proved equivalent by the project's equivalence check, under the bar of 26 that the configured draw must meet (r12).

The project's own checks ran on the slice and the ECO's top in r17.

.. list-table:: Own checks of release 1.1 (r17)
   :header-rows: 1

   * - Check
     - Result
   * - cells off the list, routed DEFs with fill, ties and tree
     - 0 in the slice and in the ECO's top
   * - utilization of the slice
     - 55.6%
   * - channels between slices
     - 15.36 µm (at most 30 µm)
   * - scan chains, balance within a domain
     - 10 core chains of 2,170 to 2,172 flops, AXI 106, link 107
   * - scan shift through all 12 chains, four-state outputs after reset, reset edges
     - pass
   * - flat timing, ``func``, slow, typical and fast corners
     - setup +0.916, +2.381, +2.895 ns; hold +0.190, +0.112, +0.062 ns
   * - flat timing, ``shift``, slow and fast corners
     - setup +3.293, +6.311 ns; hold +0.190, +0.062 ns
   * - ``core_clk`` over all 21,816 registers, flat
     - insertion 2.612 to 3.095 ns, skew 0.483 ns (slow); 1.177 to 1.408 ns, 0.231 ns (fast)
   * - the Liberty model against flat timing, port budgets counted from the same register
     - within -0.306 and +0.030 ns at every port and corner, at most +0.007 ns optimistic
   * - the LEF abstract against the routed ECO's top
     - pass
   * - allocation age proof on the patched RTL
     - pass

Each own check is also planted as a fault of the top's sign-off configuration (a damaged copy of the build and the line that the check prints), and sign-off sees each refused, flat timing's at a release.

The following weaknesses are open.

* The top's surviving mutants above are open, and the draw with seed 2 stays under the bar of a configured draw.
* The index-select, oldest-context, busy-context and order-queue checks run in the project's simulations only, not in sign-off's bench.
* The ``latency`` run's open ranges compare the nine contexts with each other, so a fault that delayed every context alike would pass that part (its isolated triggers still check the 64-cycle bound).
* The link-reset bound of E+15 is derived by reasoning, and the latest first word seen is at E+12; a copy with a slower crossing (E+17) was refused, and no copy faster than E+11 was tried.
* The 16-entry scenario of the ``stall`` run depends on the merge's stop at 1,021 reserved words, and a 4-bit count shows there as events that never come out, not as a wrong order.
* The slices' flow views, which the top's layout and its own sign-off read, come from the flow's nominal extraction; the top's Liberty model takes slice views from sign-off's parasitics, and flat timing with sign-off's parasitics covers the paths across the slices.
* The ECO's worst path runs through the patch's cells, at +0.916 ns against release 1.0's +1.421 ns, and its new clock branches arrive up to 69 ps after release 1.0's latest register.
* Dispatch can still wait on the order queue when every context of the slowest slice is busy and 8 finished triggers wait at the top (throughput only).
* DRC density rules were not run, because the block has no metal fill.
* The scan balance check of the floorplan script was seen to fail on the layouts before the balance, and it has no refusal target of its own.
* The proof register by register of release 2.0 against release 1.1 is not met in full: 2 registers of the slice and 10 of the top differ beyond the held lists while they are not read, and the top's induction is not decided (section Release 2.0: clock power).
* Releases 1.1 and 2.0 relied on ``link_clk`` running at its specified rate through a core reset alone (r23). Release 2.1's handshake needs no such condition, and its proofs model each synchronizer as two flops that take a new value at the first edge.
* The hit ports' buffers and their hold buffers in the top's north pin band are out of reach of every spare group (section Release 2.1: the tape-out database).
* The top's hold margin at the fast corner in release 2.1 is +0.036 ns, 6 ps above the goal of +0.03 ns.

CI runs, on every landing, the lock, design, testbench and mutant checks of both levels, the flush sweep on the RTL, the slice flow through placement with the equivalence proof of its netlist and the floorplan checks, the off-list cell checks and the equivalence proofs of both synthesized netlists, the top's placement and floorplan check, and the early checks on both placed levels, and it prints how many of its steps passed.
The floorplan check script holds the placed design to the floorplan and scan targets (utilization by the definition above, keep-outs, pin sides, SRAM orientation, chains and their balance within a domain, and routing layers), and it refuses a slice with a turned index SRAM and a flop without scan (r03).
``make signoff`` rebuilds both levels from a clean checkout and runs the command together with the project's scripts, and ``make release`` runs it at the release bars and builds the hand-off views.
A figure of this specification that is not derived here is to be measured, and each run that decides something is recorded in runs/.

References
----------

* Development of a Large Pixel Chip Demonstrator in RD53 for ATLAS and CMS Upgrades, section Specifications and floorplan.
* Chip Design Review for the MPW1 of the CEPC MOST2 Vertex Detector, sections Discussions for main specs of MOST2 chip and Chip level logic.
* Design and simulation of a 65 nm Macro-Pixel Readout ASIC (MPA) for the Pixel-Strip (PS) Module of the CMS Outer Tracker Detector at the HL-LHC, section Memory Gating.
