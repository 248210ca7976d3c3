Design review
=============

The plan was reviewed against the requirements before any design work, by reading and arithmetic only, and then fixed.
Each row gives the failing case, its severity, the fix or the reason for none, and the testbench run or flow step that covers it.
Rows R11, L16 and L17 were found later, by working the same kinds of case through the specification while it was written, and row R12 by the testbench's close run on the first RTL.
A run named in the last column exists and passes with seed 1, and a run record (r01 to r07) is named by its number.
Where a check covers only part of a row, or has not run yet, the cell says so and marks the rest as planned.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Triggers for BX T, T+1 and T+2 arrive 3 cycles apart with 8-BX windows and a hit delay of 7. Read oldest first, each takes 15 index reads (22 cycles). The third starts near cycle 52, after its first word was rewritten near cycle 45, and loses 5 of its 8 window BXs.
     - serious
     - Index reads go in BX order, and one read serves every context whose range holds that BX (17 reads instead of 45).
     - ``close`` run, 36 groups of three triggers one BX apart, all complete. ``random`` run, no truncated event. Issue-pipeline model (fault ``scan-room``).
   * - R2
     - With the latency at 500 BX, a 1-BX trigger for BX T arrives in phase 1 of BX T+500, is checked in BX T+501 against a latency that every trigger has, and expires while its index word is valid for 12 more BX.
     - serious
     - A trigger expires when its own BX is older than the expiry age (509 BX at most), whatever its window. The merge never expires a dispatched trigger.
     - ``close`` run, 1-BX and 8-BX triggers aged 507 BX in each BX phase complete, and isolated triggers aged 0 to 1,000 BX pass up to 507 and expire from 510. ``expiry`` run.
   * - R3
     - An SRAM turned by 90 degrees has horizontal Metal4 supply bars, parallel to the horizontal Metal5 stripes, so no stripe crosses them.
     - serious
     - Every SRAM stays unturned. The slice was redrawn with the hit SRAMs on the north edge and the index SRAM on the south edge.
     - Floorplan check script (SRAM orientation) on both placed levels (r03). Sign-off grid and macros checks pass on the routed slice (r04) and the routed top (r05).
   * - R4
     - Counters on the 60 MHz clock miss hits in core cycles 1, 3 and 5, so a hit counter reads 0, and eight channels can give eight hits in one core cycle.
     - serious
     - Counters and ``LATENCY_MAX`` stay on ``core_clk``, and the AXI read samples them over the synchronous path.
     - ``burst`` and ``config`` runs, counters after hits on all eight channels in the same and in alternate cycles.
   * - R5
     - A core reset alone arrives while event E (30 words) is on the link with word 12 accepted. ``link_valid`` drops without ``link_last`` and the next word is the header of F, so the encoder sees one frame with a bad CRC and loses F too.
     - serious
     - After a core reset the link side ends an open event with a cut trailer and ``link_last``. An event is sent again from its header only after a link reset. Clears that cross a domain are applied synchronously in the receiving domain.
     - ``core_reset`` run (cut trailer) and ``link_reset`` run (event sent again), each in mid-event, with an access in the first cycle after the reset.
   * - R6
     - A trigger for BX b is dispatched at b+502 and the link stalls until b+1100. Word b+4 shows an age of (1100 - 4) mod 1024 = 72 and looks valid, so hits from 1,024 BX later pass the window and lap checks. The queue head has the same fault.
     - serious
     - Each context and each queue entry counts its age on the BX tick and saturates (sticky stale bit). A context closes its fragment as truncated once its next word is older than 511 BX, and the queue expires a stale entry.
     - ``stall`` run, stalls of 600 BX and 2,400 BX with triggers in flight and queued, which expire from the queue. In the mutant run before commit 0735791 no run truncated a context at the index age limit, because with spans a waiting context takes its words at once, and a mutant of that limit survived. The ``stall`` run has since gained a trigger 505 BX old held behind a stalled link, and whether it catches that mutant is not yet recorded.
   * - R7
     - A core reset alone at chip BX 700 restarts the count at 0 while hits and triggers keep the chip's numbering, so every event is empty and unflagged until the next ``trig_bx_reset``.
     - serious
     - After a core reset the count is unsynchronized until ``trig_bx_reset``. Events of triggers taken meanwhile carry the ``unsync`` flag and are counted in ``UNSYNCED``.
     - ``core_reset`` run, triggers before and after ``trig_bx_reset``. The other runs send ``trig_bx_reset`` after every core reset.
   * - R8
     - The AXI ports were timed from the mean arrival of ``axi_clk`` at the registers. With 0.5 ns in the register branch and 0.2 ns in the forwarding branch, an input with a 0.0 ns minimum delay arrives 0.3 ns earlier than timing assumes, so hold is optimistic.
     - serious
     - Port delays are given against a generated clock on ``axi_clk_out``, and the two branches are balanced.
     - Sign-off timing of the routed top in the functional mode at the fast corner passes, with the top's worst hold at +0.025 ns (r05) and +0.101 ns (r07).
   * - R9
     - With the cell limit at 34,000, the size check passes a slice netlist of up to 51,000 cells, which the planned outline cannot hold.
     - not adopted
     - Synthesis settings alone move the count by half, so the limit stays at twice the estimate. The fit is held by the outline, which becomes a locked die-area goal at RTL freeze, and by the utilization measurement.
     - r01 (first synthesis) and r02, which set ``CONTEXTS`` = 9 at 16,934 cells after the spans of R12. The outline was fixed at RTL freeze from the routed slice of r04 (282 rows).
   * - R10
     - The 56% utilization is not a locked limit. The sign-off figure counts the SRAMs with the cells (67% on this outline).
     - not adopted
     - The specification's definition (cells over the core less the SRAMs) is measured in CI, and the outline is fixed from it at RTL freeze.
     - Floorplan check script, which measures 56.6% on the routed slice of the frozen RTL (r04) and 55.7% on the slice with cluster stores (r06).
   * - R11
     - A trigger for BX c - 2 arrives in BX c with an 8-BX window and a hit delay of 7, so its range ends at BX c + 12. Index reads run at two per BX and reach BX c after two reads, before its word is written. The address still holds the word of BX c - 512, whose hits carry other timestamps, so the hits of BX c to c + 12 are missed without a flag.
     - serious
     - The issue stage reads no index word of a BX that has not ended, and the context waits. The 64-cycle first-word bound applies to triggers whose range has ended when they arrive.
     - ``close`` run, isolated triggers from 0 BX old, whose range ends after they arrive. ``random`` run, with a few triggers for future BXs.
   * - R12
     - Three triggers one BX apart arrive about 500 BX after their BX, with 8-BX windows and a hit delay of 7. Each context kept its index words in a range queue of four entries. While the oldest context took the hit reads, the queues of the younger ones were full, so they missed the shared index reads, read their words again later and were truncated near the age limit (close run on the first RTL, trigger IDs 0x47 and 0x4a).
     - serious
     - The hits of consecutive BXs lie one after another in the hit SRAM, so each context keeps per channel the start pointer of its range and what each index word adds (first as a span of the hits still to read, since S1 as the hit count of each BX). A context never refuses a word, and each read serves every context at that BX.
     - ``close`` run, 36 groups of three triggers one BX apart, all complete.
   * - L1
     - SRAM address and data hold is 0.85 to 0.91 ns at the slow corner (slack -0.55 ns from a flop at the pin), and delay cells are off the list.
     - lesser
     - SRAM clock pins about 0.6 ns early, unused bit masks tied high, remaining hold buffers counted in the size.
     - Sign-off slack of the routed slice and top at the slow and fast corners, hold +0.032 ns and +0.025 ns at the fast corner (r04, r05), +0.041 ns and +0.101 ns (r06, r07).
   * - L2
     - The slice's clock latency puts its registers far from the top's mean.
     - lesser
     - The top's tree clocks each slice clock pin early by the slice's insertion delay.
     - Flat timing of the four slices and the top meets setup and hold at both corners (r07). In r05 fast-corner hold missed by 18 ps at one input port of the top, because flat, the port budgets count from a mean clock arrival that includes the slices' registers, and the margin at that kind of port is still thin (10 ps).
   * - L3
     - The slice's copy of the BX count lags the top's count.
     - lesser
     - The count is sent early by the depth of the broadcast pipeline.
     - Every run with hit traffic, word by word, with hits in all three cycles of a BX. ``bx_reset`` run.
   * - L4
     - A periodic ``trig_bx_reset`` rewrites index words before their triggers arrive.
     - lesser
     - ``trig_bx_reset`` is expected once per run, and triggers for BXs before it expire.
     - ``bx_reset`` run, reset in mid-traffic with a trigger in the same cycle.
   * - L5
     - A ``trig_bx_reset`` held for several cycles stretches a BX and overflows the 2-bit hit count.
     - lesser
     - It acts on its first cycle only, at a BX boundary.
     - ``bx_reset`` run, a pulse of 12 cycles.
   * - L6
     - Hit reads are issued without room in the cluster queue, and the registered select can run past the end of a range.
     - lesser
     - Each channel's cluster queue counts a claim for every read and flush in flight, and a read is issued only while a claim is free. The select looks at each span as it will stand after the cycle, so no read is issued past its end.
     - Issue-pipeline model of the spans (cluster-queue room and claims). ``stall`` run, contexts held behind fragments of 90 cluster words.
   * - L7
     - The latency run is not the worst case unless the matching hits are in slice 3.
     - lesser
     - Matching hits only in slice 3, in the last window BX, with a hit delay of 7.
     - ``latency`` run, 46 cycles, held by the bench to the specification's 45 or 46.
   * - L8
     - The AXI clock could stop, or run at 120 MHz, during a core reset.
     - lesser
     - The divider enable is released synchronously and is not held by the core reset.
     - ``core_reset`` run, AXI reads during the core reset, and the testbench's check of ``axi_clk_out`` in every run.
   * - L9
     - A south strip of 0.22 mm leaves the event SRAMs' pin side 29 µm deep.
     - lesser
     - The strip is 88 rows (332.64 µm), which leaves 141.30 µm between the event SRAMs' pins and the slices.
     - Floorplan check script (at least 60 µm) on the top placed in r03. The signed-off top of r05 keeps the same 88-row strip.
   * - L10
     - An index SRAM placed beside a hit SRAM faces its pins.
     - lesser
     - The index SRAM is on the slice's south edge.
     - Floorplan check script on the slice placed in r03.
   * - L11
     - Cell area before tree and repair understates the placed slice.
     - lesser
     - Utilization is measured on the routed design.
     - Floorplan check script, 56.6% on the routed slice of the frozen RTL (r04), 55.7% on the slice with cluster stores (r06).
   * - L12
     - At one hit per cycle a channel's SRAM has no idle cycle, so its reads wait for the whole burst and the in-order merge stalls behind it.
     - lesser, not adopted
     - The dual-port 512x32 SRAM has 1.9 times the area of the single-port one, and the slice sets die cost. Reads wait, no hit is lost, and the 64-cycle bound is stated for traffic without contention.
     - ``burst`` run, no hit lost and events complete after the burst.
   * - L13
     - Expiry judged both in the queue and in the merge against a moving count can disagree.
     - lesser
     - Expiry is decided once, in the queue, and passed on as a flag.
     - ``expiry`` run, expired triggers between dispatched ones.
   * - L14
     - An asynchronous AXI reset changes configuration that the core samples in every cycle.
     - lesser
     - The AXI reset is asserted and released synchronously.
     - ``axi_reset`` run, reset in mid-traffic.
   * - L15
     - A trigger that arrives while the core reset is released is neither counted nor flagged.
     - lesser
     - The interface chapter states that triggers are ignored while the core is in reset, and which cycle is the first accepted.
     - ``core_reset`` run, a trigger in the last cycle of the reset and one in the first accepted cycle.
   * - L16
     - In the 2,400-BX stall a trigger reaches the queue head at age 300 BX and waits for a context until age 1,100 BX. Checked only on reaching the head, it is dispatched, the slice computes its age modulo 1024 as 76, and hits from 1,024 BX later pass the checks.
     - lesser
     - The head is checked again in the cycle it is dispatched, so its stale bit always expires it. The interface chapter already requires this for an entry that has waited 512 BX or more.
     - ``stall`` run, 7 triggers held in the queue through the 2,400-BX stall.
   * - L17
     - The SRAM VDD! bars cover only the 38.8 µm next to the pin edge, and VDDARRAY! the span from 45.5 µm. Metal5 stripe pairs at a 50 µm pitch starting 25 µm from the far edge put VDD at 166 µm and 66 µm and VSS at 116 µm and 16 µm from the pin edge, so no VDD stripe crosses VDD! and that pin is left unconnected.
     - lesser
     - The grid places a VDD and a VSS stripe within each of the two spans of every SRAM.
     - Sign-off grid and macros checks pass on the routed slice (r04) and the routed top (r05).

Second review
-------------

The plan was later read again against the requirements, with the design as built, and the cases below were worked through it.
Each was given a directed test or check and run on the design as it stood (commit de2aaea) before any change, and the design was changed only where the test failed.
The testbench runs are those of commit 7cebc6a with seeds 1 to 3 on the RTL of commit 2d67406, and both levels then passed sign-off on the bench of commit cab360e (r06, r07).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - With a hit delay of 7 a channel delivers (column 5, row 0, BX 100), (column 9, row 40, BX 100) and, two BX later, (column 5, row 1, BX 100). Each context joined only hits that were adjacent in arrival order, so column 5 left as two words. Holding clusters back in the 3-word queue instead would hang the slice, because a burst opens 2 x 3 x 8 = 48 clusters. Hits more than D BX after their timestamp were also selected.
     - serious, fixed
     - Only the oldest context reads hits, and each read carries its arrival BX. A cluster store of 24 words per channel joins every hit with the word of its column, BX and row group, and a word leaves once the hits that arrive up to its BX plus D have been merged. While the head is not final every word was opened in D + 1 BXs, so 24 words always hold a final head and the reads never wait on themselves. A hit is selected only when it arrives within D BX of its own timestamp.
     - ``close`` run, nine rounds on all channels with the example above, clusters spread over D + 1 BXs, a repeated row, hits too late and too early, with the link running and stalled. ``burst`` run, 48 clusters at once in each slice, 42 of them joined 7 BX later. Both failed on the design before the change and pass after it. Issue-pipeline model of the new scheme.
   * - S2
     - The link stalls while a context holds unread hits. Pointer and lap tag span 16,384 hits, so a stall that ends 16,384 to 16,895 hits after the range was written would let newer hits pass the lap check as the trigger's.
     - serious, already handled
     - A context's 12-bit age saturates at 4,095 BX, and a context whose age has saturated treats every hit as overwritten. 4,095 BX hold at most 12,285 hits, so the lap count cannot wrap unseen, and a wrap takes at least 5,461 BX at one hit per cycle.
     - ``stall`` run, a stall that ends 16,629 hits after the range with one stale hit per cycle on the waiting channels, 8 of 14 events flagged overwritten and no stale hit shown. It passed on the design before the change, and a copy without the saturated-age rule fails it.
   * - S3
     - ``trig_bx_reset`` comes at old count 400, and the trigger for old BX 150 arrives 500 BX later at new count 250, numbered back from the new count as 774. Its age of 500 is below the expiry age, so it was dispatched and truncated by the slices instead of expired.
     - serious, fixed
     - While the count is below 512 after a restart or a core reset, a trigger BX above the count lies before the restart, and the queue expires the trigger on entry. A trigger that carries the old number 150 at new count 250 is, by the interface, a trigger for the new BX 150, because triggers after the restart carry the new numbering, and the block cannot tell the two apart.
     - ``bx_reset`` run, 13 triggers for old BXs over new counts 0 to 484 and boundary triggers one BX either side of the count in each phase. ``core_reset`` run, the same after each BX reset. Both failed on the design before the change and pass after it.
   * - S4
     - A core reset alone with the link crossing empty and both pointers at 4. If the write pointer were cleared by the reset, and the pointer and the clear reached the link side one link cycle apart, the link side would send a stale word and then a cut trailer.
     - serious, already handled
     - The write pointer and the trailer count are cleared only at power-on and during the flush handshake, in which neither side reads or writes the FIFO. The change kept both in Gray code only and took the FIFO entry's write enable off the core-reset flops, because a reset that falls at a push edge could otherwise leave a half-written word behind a pointer that moved (found by reasoning, not by a test).
     - ``core_reset`` run, 15 core resets with the link idle at different phases, with the jittered synchronizer model (``make sim-cdc``, seeds 1 to 3). A copy whose write pointer is cleared by the core reset fails it with every seed.
   * - S5
     - The encoder takes the trailer of event 5, and the link reset falls 5 ns later. If the core never saw the trailer count's last step, it would send event 5 again.
     - serious, already handled
     - The trailer count is kept through a link reset alone, and the event buffer reloads its read pointer from the commit pointer in every cycle of the flush. The flush lasts at least 10 core cycles and the count arrives within 5, so the event is freed first. The change keeps the count in Gray code only, because a reset inside the setup window of a trailer edge could tear a binary copy.
     - ``link_reset`` run, 12 link resets 0.05 to 12.45 ns after the edge that takes a trailer, also with the jittered synchronizer model. It passed on the design before the change.
   * - S6
     - The counters are ``core_clk`` flops that the AXI read samples over a synchronous path. An asynchronous core reset that falls inside the read register's setup window can return a value that the counter never held, such as 0x00A3 for 0x00FF.
     - serious, fixed
     - The counters, ``LATENCY_MAX`` and the unsynchronized flag are reset only at power-on and cleared by a core clear that is asserted and released on ``core_clk``, and their events pass a register stage outside the core reset. They change only at clock edges, on the third or fourth edge after the fall.
     - Reset-edge check (``make reset-edges``), 24 core resets across one AXI cycle: 168 changes off a clock edge on the design before the change, none after. ``core_reset`` run, 15 AXI reads from 36 ns before to 14 ns after the fall.

Release 1.1 changes the top by an ECO (the specification's section Release 1.1), and the plan of that change had the same kind of review, by one reviewer who had the requirements and the plan only.
The reviewer recomputed the plan's main claim and found it holds: with the ready rule count + push < 8 the order queue pops at most 8 triggers between dispatch and the trailer, a trigger's entry is queued two cycles after dispatch while the slice takes its context, and a context is free one cycle after its end word leaves while that end word reaches the merge two cycles later at the earliest, so no slice of release 1.0 ever has 9 busy contexts.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The patch copied only the fan-in cones of the registers whose RTL changed. The ready compare feeds only the trigger queue's registers, and the head select and ``order_valid`` feed only the merge's, so both stayed as in release 1.0. T0 to T7 each merged before the next arrives, T8 written to slot 8, the old 8-to-1 select reads slot 0, and T8's header and trailer carry T0's ID. If T0 expired and T8 did not, T8's fragments stay in the ingress FIFOs and every later event is one trigger out of step.
     - serious
     - The changed logic is found by comparing the release's routed netlist with the patched synthesis register by register, clock-gate enables included (928 registers changed or new, 94 clock-gate enables rewired), and the patch is cut where the patched logic meets nets that the release already has. The merge's and the trigger queue's registers keep their cells and places.
     - Equivalence of the ECO's layout netlist with the patched RTL (``make equiv-eco-layout``), which refused a first patch with one wrong cut (r15), and sign-off's ``equiv`` and ``rtl`` checks of ``imola_evb-eco``.
   * - E2
     - With the ready rule count + push < 16 the count reaches 16, which a 4-bit ``order_count`` reads as 0. The merge stops, and the 17th push overwrites the head.
     - serious
     - ``order_count`` is 5 bits wide in the merge as in the FIFO.
     - ``stall`` run, the order queue filled to 16 entries with 9 dispatched and 7 expired triggers, every event in trigger order.
   * - E3
     - The planned bench scenario reads the busy contexts inside the slices, but the sign-off bench has its twelve runs already and may not reach inside the design.
     - moderate
     - The ``stall`` run counts at the ports the triggers sent during a hold of more than 509 BX, with fragments longer than 8 words, that come out neither expired nor dropped (``FIGURE stall_triggers_kept``, a goal of ``imola_evb-eco``). The busy-context monitor stays in the project's own simulations.
     - ``stall`` run: 9 with the ECO, 8 when the patched bench runs on the release 1.0 RTL (r16). Busy-context monitor in ``make sim``.
   * - E4
     - Each new clock gate drives new flops, and the fanout limit of 8 binds clock nets too. The release's tree has no inverters.
     - moderate
     - Each of the 64 new gates drives its 5 or 6 flops through two leaf buffers of drive 4, and the gates hang in eights on 8 feed buffers of drive 8 that tap the tree one level above the release's gate feeds of the order queue, as its own gated branches do. Buffers only.
     - Sign-off's ``clocks`` and ``electrical`` checks of ``imola_evb-eco``, and the own cell check of the ECO's DEF (clock tree of clock cells only).
   * - E5
     - The plan said that dispatch waits on the order queue only when the link or the event buffer holds the merge. A burst of triggers one BX apart with no hits finishes empty fragments every 3 cycles while an empty event takes the merge 5, and expired entries can fill the queue, so dispatch can wait without either.
     - minor
     - The specification states both cases, which cost throughput only.
     - ``burst`` and ``expiry`` runs, every event complete or flagged as the model gives it.

Release 2.0 lowers the clock power (the specification's section Release 2.0: clock power), and its plan had the same kind of review.
The rows below give the failing cases as the review stated them.
The figures in the last column are those of runs r20 and r21 (the release run).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - Enables written for the common case alone drop clears, borrows, reloads and ticks. The link crossing's 5-bit read counter stands at 22 with bits 4 to 2 enabled on the carry of bits 1 and 0. The synchronous clear after a core reset alone reaches only bits 1 and 0 and leaves 20, so the link side sees 12 stale words. A credit or order count that misses its borrow fails in the same way, as do the event buffer's read address that loses its reload on a resend and a trigger-queue slot gated on its write that loses its stale tick, so that an entry held past 1,024 BX looks young.
     - serious
     - Every enable is the condition under which release 1.1's next state differs from the register's value, so it covers each carry, borrow, load, clear, tick and synchronous reset. Registers that loaded in every cycle behind a valid now hold while it is low, and they are listed with their valid and reason in ``formal/evb_slice.held.tsv`` (10 registers) and ``formal/imola_evb.held.tsv`` (8 registers). An enable that the proof refuses is fixed, not listed.
     - ``make equiv-release-slice`` and ``make equiv-release-top``, release 2.0's synthesized netlist against release 1.1's RTL at every output, the listed registers don't-care while their valid is low (slice 11 s, top 9 s), and ``make equiv-release-refusal``, which refuses a BX hit count enabled on its carry alone in 6 s. That proof leaves registers free, and a wrong valid or a missing row fails only without an answer after 6 to 8 minutes. ``make proof-release-slice`` and ``make proof-release-top`` compare the RTLs register by register (r23): the slice's claim holds in every register but the two that copy the held command registers while they are not read, the top has ten such registers and its induction is not decided, and ``make proof-release-refusal`` refuses the BX hit count copy from reset. Held-register monitors in the project's own simulations, each seen to fire on a mutated copy (those of ``dsp_window_port`` and ``dsp_delay_port`` in the ``close`` and ``config`` runs, r22).
   * - P2
     - Wide gates clock their enable early on binding paths. A gate samples its enable at its own clock pin, ahead of its flops, so a register at the end of a path with little setup slack whose enable comes through logic loses that much time on the path.
     - moderate
     - Registers at the end of paths with less than 2 ns of setup slack at the slow corner in release 1.1's sign-off stay ungated unless their enable comes from a register one cycle ahead. The cluster stores' ``tot`` and the fragment output's ``frag_data`` keep the gating that release 1.1 gave them.
     - Sign-off's setup slack with its clock-gating checks at both levels, and flat timing. In r20 the flow's routed setup slack is +1.434 ns in the slice and +1.527 ns in the top at the slow corner, and in r21 sign-off gives +1.393 ns and +1.334 ns and flat timing +1.334 ns.
   * - P3
     - The slice at 52% on the fixed outline. The enables make the slice smaller, so on release 1.1's outline it stands below the 56% that the outline is set for, and the block is larger than its cells need.
     - lesser
     - The outline is taken again at 56% from the routed cells of release 2.0's frozen RTL: 262 rows in place of 273 at the same width (1,039.68 µm x 997.92 µm), and the top follows at 4,214.40 µm x 1,353.24 µm.
     - The floorplan check's utilization, 56 ± 2% on the routed slice: 53.1% on release 1.1's outline and 55.8% on the new one (r20). The outline goal of the locked limits, which still holds release 1.1's areas as the largest allowed.
   * - P4
     - The rebuilt tree moves the insertion delay. With a third of the slice's always-on sinks and about half of the top's, each level's insertion changes, while the top clocks each slice's clock pin early by the slice's insertion and the block's Liberty model carries the top's insertion in its arcs.
     - moderate
     - ``make clock-insertion`` reports each level's mean clock arrival at its registers per clock and corner, the port and clock skew, the timing models' clock tree paths and ``axi_clk_out``, before (from r17) and after. The top's tree takes the slice's insertion from its timing view, and the block's Liberty model is written from the routed top with propagated clocks, so it carries the new insertion.
     - The Liberty check against flat timing (``make check-liberty``), and flat timing of the four slices and the top. ``make clock-insertion-refusal`` refuses a model without its late insertion. In r21 the model gives the flat slack of every port within -0.292 and +0.030 ns, and the mean arrival of ``core_clk`` at the top's registers moves from 2.773 ns to 2.638 ns at the slow corner.

Release 2.1 carries the flush handshake fix and spare cells at both levels (the specification's section Release 2.1: the tape-out database), and its plan had the same kind of review.
The first plan kept the fix for a metal-only ECO of a release 2.2 on top of 2.1's spares; the findings below changed that.
The figures in the last column are those of runs r24 (the handshake) and r25 (the layouts).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - A fix that answers each request only once can hang the link. The link raises a request, the core answers and records it in a register kept through a core reset alone, and a core reset falls before the link side has sampled the answer (up to one link period at 80 MHz, without limit if ``link_clk`` stops). The reset clears the answer and the recorded request is never answered again, so ``link_valid`` stays low, the event buffer fills and triggers are dropped. A safety proof passes on such a hung link, and a bench that places the reset once under exact clocks never reaches the order.
     - serious
     - The request is a token that the link side turns over and the answer the core's copy of it, both cleared only at power-on, so an answer is never taken back and a stale one never matches. The plan asks for a response property beside the safety proof, and for a bench that sweeps each reset alone across the handshake with the link clock running, stopped and slow.
     - ``make proof-link-flush``: loads only pushed slots, each once, and every request answered within 4 core edges and 2 link edges, without a ratio bound (443 s). ``make proof-link-flush-refusal``: release 2.0's crossing loads an unwritten slot at step 24, and a copy that answers once hangs at step 11. ``make sim-flush-sweep``: 544 cases pass on the RTL and on both netlists, and fail on release 2.0's crossing (``make sim-flush-sweep-refusal``).
   * - T2
     - A spare flop tapped onto the nearest leaf of its domain can take a gated or a full leaf. Near the link crossing most core leaves belong to FIFO slots gated on their write, so a register tapped there is clocked only on a push, and an ungated leaf with 8 sinks would go to 9, over the fanout limit, with no buffer allowed.
     - moderate
     - Spare flops are clocked from the ungated clock of their domain in the base layout, so the tree builder balances them and no tap is needed.
     - ``make check-spares``: every spare flop on a buffered, ungated ``core_clk`` or ``link_clk``. Sign-off's ``clocks`` and ``electrical`` checks and the power goal at both levels.
   * - T3
     - Rerouting a changed net whole in a metal-only ECO changes the held masks. A reset, ``scan_en`` or clock net joined by a used spare has Via3 and Metal4 shapes, and ripped up and rerouted within Metal1 to Metal3 those shapes disappear, so the frozen layers check fails.
     - moderate
     - No metal-only ECO is planned in this release. The plan states that a later one keeps every existing shape and adds or cuts connections only in the masks that it is allowed.
     - None yet.
   * - T4
     - A used spare flop off every chain breaks full scan, and a check that accepts spares by name passes it. The ECO's register is a spare flop with SE and SI tied, so a functional flop is on no chain while the scan check accepts it by its name.
     - moderate
     - Spare flops are stitched into their domain's chain with SE on ``scan_en`` in the base layout, so every flop is on a chain and no exception by name is needed.
     - The floorplan check's chains (every scan flop on a chain, balanced within 4), ``make check-spares`` (each spare flop on a chain), and the scan shift simulation through every chain of both routed levels.
   * - T5
     - One tielo and one tiehi cannot tie a group's inputs at 8 loads a tie. 2 NAND2, 2 NOR2, 2 INV, AOI21, XOR2, MUX2, BUF and the flop's D need 20 low ties, and one tielo serves 8.
     - moderate
     - 3 tielo and 1 tiehi a group, 15 cells and 223 µm². The cell counts, area and utilization of the plan were redone.
     - ``make check-spares`` (each tie on at most 8 inputs of its own group), the cell check, and the floorplan check's utilization.
   * - T6
     - The known fault could go into the RTL of the release that makes new base masks anyway. Release 2.1 lays both levels out again for the spares, so keeping the flush fix for a metal-only ECO on top of it spends a second release on a change that the first could hold.
     - lesser
     - Release 2.1 carries the fix in its RTL beside the spares, and no metal-only ECO is planned until one is needed.
     - The tests of T1.

Release 2.2 mends two faults of the top's RTL (the specification's section Release 2.2: first BX and latency range).
Its plan was held to the same questions, and the row below records the one that changed how the fix is built.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T7
     - A metal-only ECO of release 2.1's routed top cannot hold the two fixes. They add 29 flops (four 6-bit counts of triggers by the cycle count's wraps and a wider latency path) and about 200 logic cells, while each of the top's spare groups holds one flop, and the two groups beside the trigger queue hold two in all.
     - moderate
     - The top is laid out again from the new RTL with release 2.1's flow, and the slice keeps release 2.1's layout byte for byte. Release 2.1 stays buildable and signed off from its own commit.
     - The release run of release 2.2 at both levels: sign-off at the release bars, the own checks and the hand-off views.
