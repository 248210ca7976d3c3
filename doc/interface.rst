Interface
=========

This chapter gives what you see at the ports and registers of imola-evb and of its slice, ``evb_slice``.
It is written so that a testbench can be built from it alone.
Times are counted in rising edges of ``core_clk`` (core cycles) unless a port of another clock is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Core clock, 120 MHz (8.333 ns).
   * - ``link_clk``
     - in
     - Link clock, 80 MHz (12.5 ns), asynchronous to ``core_clk``.
   * - ``axi_clk_out``
     - out
     - AXI clock, 60 MHz. It is ``core_clk`` through a clock gate that passes every second pulse. The AXI master runs on it.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``core_clk``.
   * - ``axi_rst_n``
     - in
     - AXI reset, active low. Sampled through a two-stage synchronizer on the AXI clock, so it is asserted and released synchronously. Hold it low for at least 4 AXI clock cycles.
   * - ``link_rst_n``
     - in
     - Link reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``link_clk``.

At power-on, hold all three resets low together for at least 4 cycles of ``core_clk`` and ``link_clk``.
Some state that two domains share, the AXI clock divider and the link crossing's pointers, is cleared only then.
At power-on the AXI domain is reset with the divider and leaves reset at the second AXI clock edge that samples ``axi_rst_n`` at 1, as after an AXI reset alone.
The AXI clock starts once ``core_rst_n`` or ``axi_rst_n`` is high.

The AXI clock runs whenever ``core_clk`` runs, also during a core reset or an AXI reset alone.
Its divider is cleared only while ``core_rst_n`` and ``axi_rst_n`` are both low (power-on).
Each pulse of ``axi_clk_out`` is one full high phase of ``core_clk``.

Hit ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``hitN_data[31:0]``, N = 0 to 7
     - in
     - Hit word of channel N, sampled at every ``core_clk`` edge at which ``hitN_valid`` is 1.
   * - ``hitN_valid``
     - in
     - One hit in this cycle. There is no backpressure.

Slice k takes channels 2k and 2k+1.
Channel N carries the columns 64N to 64N+63, in matrix column order; the block does not check this.
A channel may deliver one hit in every core cycle without loss.
The hit reads of a channel wait while it delivers a hit in every cycle, so triggers wait for such a burst to end, and a long one leaves triggers dropped or expired and events flagged overwritten.

.. list-table:: Hit word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:23
     - column
   * - 22:14
     - row
   * - 13:10
     - ToT
   * - 9:0
     - BX timestamp

Hits are ignored while the core is in reset and while the channel's enable bit in ``CTRL`` is 0.

BX count
--------

The block counts bunch crossings (BX) of three core cycles with a 10-bit count.
The count is restarted by ``trig_bx_reset``.
Let R be the edge that samples ``trig_bx_reset`` at 1 after it was 0 at the edge before.
The hits sampled at edges R+3, R+4 and R+5 arrive in BX 0, those at R+6 to R+8 in BX 1, and so on, modulo 1024.
The BX in which a hit is sampled is its arrival BX.
A pulse longer than one cycle acts only on its first cycle.
Hits sampled before R+3 keep the old numbering, and the old BX that is running at R+3 ends there, early, so a BX never holds more than three core cycles.

After a core reset the count starts from 0: with E the first ``core_clk`` edge that samples ``core_rst_n`` at 1, the hits sampled at edges E+2, E+3 and E+4 arrive in BX 0, those at E+5 to E+7 in BX 1, and so on.
The count is then flagged as unsynchronized (``STATUS.bx_unsync``) until the next ``trig_bx_reset``.
Events of triggers sampled while the count is unsynchronized carry the ``unsync`` flag and are counted in ``UNSYNCED``.
``trig_bx_reset`` is expected once per run, after the core reset.

Trigger port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``trig_valid``
     - in
     - One trigger in this cycle.
   * - ``trig_id[7:0]``
     - in
     - Trigger ID, returned in the event header and trailer.
   * - ``trig_bx[9:0]``
     - in
     - BX of the trigger, in the numbering of the BX count.
   * - ``trig_bx_reset``
     - in
     - Restarts the BX count (see BX count).

Triggers must be at least 3 core cycles apart.
Each accepted trigger gives exactly one event, in the order in which the triggers were sampled.
A trigger uses the window length and hit delay in force when it is sampled.
A trigger or hit sampled from one edge before to 4 core cycles after the edge at which a write of ``CTRL``, ``WINDOW``, ``HIT_DELAY`` or ``EXPIRY_AGE`` acts may use the old or the new value.

A trigger selects hits as follows, with W the window length (1 to 8 BX) and D the hit delay (0 to 7 BX).
A hit of any channel belongs to the trigger's event when its own BX timestamp t lies in trig_bx to trig_bx+W-1 and its arrival BX lies in t to t+D.
Both ranges are taken modulo 1024.
The hits of a trigger therefore arrive in trig_bx to trig_bx+W-1+D, its range, and a hit that arrives more than D BX after its own timestamp, or before it, is never selected.

The trigger queue holds 16 triggers that have not yet been dispatched to the slices.
A trigger that arrives while the queue is full is dropped and counted in ``DROPPED``.
The header of the next event whose trigger is accepted has the ``dropped`` flag set.
A trigger is expired while it is at the head of the queue and its age, the current BX count less ``trig_bx``, is more than ``EXPIRY_AGE``.
In an idle block a trigger sampled with an age of exactly ``EXPIRY_AGE`` may expire, because the check reads the count one edge later.
The age is tracked so that it never wraps: an entry that has waited 512 BX or more is always expired.
An expired trigger gives an event with the ``expired`` flag and no cluster word, and is counted in ``EXPIRED``.
A dispatched trigger is never expired.

A trigger sampled in the same cycle as the first cycle of ``trig_bx_reset`` belongs to the old numbering, and so do the triggers still in the queue at that edge: they are all expired.
Triggers sampled at R+1 and later carry BX numbers of the new numbering.
A trigger for a BX before the restart carries the number that the new count gives it, counted back from BX 0 modulo 1024 (the BX just before BX 0 is 1023).
The BX count at the sampling of a trigger is the arrival BX of a hit sampled two edges later, and it is 0 for triggers sampled at R+1 to R+3.
Until this count reaches 512 after a restart, a trigger whose ``trig_bx`` is greater than the count at its sampling lies before the restart, and it is expired, whatever its age and ``EXPIRY_AGE``.
The same holds after a core reset, where the count starts from 0 as the reset ends.
A dispatched trigger whose range still needs index words at R closes its fragments as truncated.

Triggers are ignored, and not counted, while the core is in reset.

Event port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``link_data[63:0]``
     - out
     - Event word.
   * - ``link_valid``
     - out
     - ``link_data`` and ``link_last`` hold a word.
   * - ``link_last``
     - out
     - The word is the trailer, the last word of an event.
   * - ``link_ready``
     - in
     - The link encoder takes the word at this ``link_clk`` edge.

A word is transferred at each ``link_clk`` edge where ``link_valid`` and ``link_ready`` are both 1.
Once ``link_valid`` is 1, it and the word stay unchanged until the transfer.
``link_valid`` is 0 while the link domain is in reset.

An event is a header word, the cluster words of slices 0, 1, 2 and 3 in that order, and a trailer word.
Within the words of one slice, the cluster words of each channel keep their order, and the words of the two channels can be interleaved in any order.

.. list-table:: Header word (type 10)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - word type, 2'b10
   * - 61:54
     - trigger ID
   * - 53:44
     - trigger BX
   * - 43:41
     - window length less 1
   * - 40:38
     - hit delay
   * - 37
     - ``expired``: the trigger expired in the queue
   * - 36
     - ``dropped``: one or more triggers were dropped since the previous accepted trigger
   * - 35
     - ``unsync``: the BX count was unsynchronized when the trigger was sampled
   * - 34:0
     - zero

.. list-table:: Cluster word (type 01)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - word type, 2'b01
   * - 61:53
     - column
   * - 52:46
     - row group (row[8:2])
   * - 45:36
     - BX timestamp
   * - 35:32
     - hit map, bit i for row 4*group+i
   * - 31:16
     - zero
   * - 15:0
     - ToT of row 4*group+i in bits 4i+3 to 4i; zero where the map bit is 0

.. list-table:: Trailer word (type 11)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - word type, 2'b11
   * - 61:54
     - trigger ID
   * - 53:42
     - word count of the event, header and trailer included
   * - 41
     - ``truncated``: a slice lost index words of the range (they were overwritten before they were read)
   * - 40
     - ``overwritten``: hits of the range were dropped because their SRAM entries had been overwritten
   * - 39
     - ``cut``: the event was ended on the link after a core reset; word count and CRC are not valid
   * - 38
     - ``expired``, as in the header
   * - 37:16
     - zero
   * - 15:0
     - CRC-16 of the header and the cluster words

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR.
It takes each word from bit 63 down to bit 0, the header first.

Clusters
~~~~~~~~

The selected hits of each channel are joined into clusters, one cluster for each column, BX timestamp and row group.
The hits of one cluster need not arrive one after another: hits of other columns and BXs can come between them, up to D BX later.
A hit joins the channel's cluster with the same column, BX timestamp and row group when its row's map bit is still 0.
When there is no such cluster, or the bit is already set, the hit opens a new cluster, which takes the place of the earlier one for the hits that follow.
A channel's cluster words leave in the order in which their first hits arrived.
A cluster word always has at least one map bit set.

An event holds at most 90 cluster words from one slice.

Event order and latency
~~~~~~~~~~~~~~~~~~~~~~~

Events leave in trigger order, expired ones included.
The first cluster word of an event is written into the event buffer within 64 core cycles of the edge that samples its trigger, when the block has no other trigger in progress, the link is not stalled, and the trigger's range has ended when it is sampled.
A trigger whose range has not ended waits for its index words, because the index word of a BX is written only after that BX ends.
Its first cluster word then follows the write of its last index word by a fixed number of cycles, the same whichever thread context of the slice holds the trigger.
This first-word latency is measured for every event that has a cluster word, and the largest value since the last clear is kept in ``LATENCY_MAX``.
The latency is counted in full up to 131,071 cycles, however long the link stalls; a longer one is kept as 131,071.

The event buffer holds 1024 words.
An event is kept in it until its trailer has been transferred on the link.
When the buffer is full, the slices wait, their contexts stay busy, and new triggers fill the trigger queue and are then dropped.
A context that waits loses the hits that are overwritten meanwhile, and its event has the ``overwritten`` flag; an index word that is overwritten before the context has read it gives the ``truncated`` flag. A stall of any length therefore leaves the block consistent.

AXI4-Lite port
--------------

The register file is an AXI4-Lite slave with 8-bit addresses and 32-bit data on ``axi_clk_out``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - Write address
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - Write data
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - Write response, always OKAY
   * - ``s_axi_araddr[7:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - Read address
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - Read data, always OKAY

A write is taken when both its address and its data have arrived, and the response follows in the next cycle or later.
Two writes (one waiting for its response and one taken behind it) and one read can be in progress at the same time.
A write acts at the edge at which it is taken or, while the previous write's response waits, at the edge at which that response is taken.
All ready and valid outputs are 0 while the AXI domain is in reset.
An address outside the map, or one that is not a multiple of 4, reads 0, and a write to it is ignored.
``s_axi_wstrb`` enables each byte.

A read and a write of the same register whose address handshakes fall in the same AXI cycle return the value from before the write.
A counter read returns the value at the AXI clock edge of the read address handshake. An increment in the same core cycle shows in the next read.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x1E7B0001
     - Block identifier
   * - 0x04
     - ``CTRL``
     - RW
     - 0x000000FF
     - [7:0] hit channel enables; [8] write 1 to clear all counters and ``LATENCY_MAX`` (reads 0)
   * - 0x08
     - ``WINDOW``
     - RW
     - 0x00000007
     - [2:0] window length less 1
   * - 0x0C
     - ``HIT_DELAY``
     - RW
     - 0x00000007
     - [2:0] hit delay in BX
   * - 0x10
     - ``EXPIRY_AGE``
     - RW
     - 0x000001FD
     - [8:0] expiry age in BX; a write whose 32-bit value, after the byte strobes, is above 509 sets 509
   * - 0x14
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] ``bx_unsync``
   * - 0x20
     - ``TRIGGERS``
     - RO
     - 0
     - Accepted triggers
   * - 0x24
     - ``EXPIRED``
     - RO
     - 0
     - Expired triggers
   * - 0x28
     - ``DROPPED``
     - RO
     - 0
     - Triggers dropped at a full queue
   * - 0x2C
     - ``TRUNCATED``
     - RO
     - 0
     - Events with the ``truncated`` flag
   * - 0x30
     - ``HITS``
     - RO
     - 0
     - Hits accepted on all eight channels
   * - 0x34
     - ``OVERWRITTEN``
     - RO
     - 0
     - Events with the ``overwritten`` flag
   * - 0x38
     - ``EVENTS``
     - RO
     - 0
     - Events written into the event buffer
   * - 0x3C
     - ``LATENCY_MAX``
     - RO
     - 0
     - Largest first-word latency in core cycles, in [16:0]; a latency above 131,071 reads 131,071
   * - 0x40
     - ``UNSYNCED``
     - RO
     - 0
     - Triggers accepted while the BX count was unsynchronized

Bits outside the fields read 0, and writes to them are ignored.
The counters are 32 bits wide, count on ``core_clk``, wrap, and are cleared by the core reset and by ``CTRL[8]``.
The core reset clears the counters, ``LATENCY_MAX`` and ``STATUS`` at a ``core_clk`` edge, the third after ``core_rst_n`` falls, or the fourth when the fall is so close to an edge that the reset synchronizer resolves late, and never between edges.
An AXI read during a core reset therefore returns each of them either as it was before the reset or as after the clear, never a mixture.
A read whose address handshake is 4 or more core edges after the edge that samples a trigger shows it in ``TRIGGERS``, ``DROPPED`` and ``UNSYNCED``, and one 5 or more core edges after the edge that samples a hit shows it in ``HITS``.
``LATENCY_MAX`` shows a latency three cycles after the event's first cluster word is written.
The configuration registers are on the AXI clock and are cleared only by the AXI reset.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Also the test enable of every inferred clock gate.
   * - ``test_mode``
     - in
     - Opens the AXI clock gate and holds the synchronized resets inactive.
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - Chains: [2k+1:2k] slice k; [9:8] top core; [10] AXI; [11] link.

Both are 0 in the functional mode.
In the RTL the scan outputs are 0; the chains are stitched in the layout.

Slice ports
-----------

``evb_slice`` is hardened once and placed four times. Its ports are registered at both ends, except the clock, reset and scan.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - Core clock and the top's synchronized core reset
   * - ``hit0_data[31:0]``, ``hit0_valid``, ``hit1_data[31:0]``, ``hit1_valid``
     - in
     - Hit channels 2k and 2k+1
   * - ``bx_count[9:0]``, ``bx_phase[1:0]``, ``bx_reset``
     - in
     - BX count and phase (0 to 2), one cycle early so that the slice's registered copy is the arrival BX of the hits sampled at the same edge; ``bx_reset`` is 1 for one cycle with the first count of the new numbering. ``bx_phase`` is 0 in the first cycle of a BX, and ``bx_reset`` comes with count 0 and phase 0.
   * - ``dsp_valid``, ``dsp_id[7:0]``, ``dsp_bx[9:0]``, ``dsp_window[2:0]``, ``dsp_delay[2:0]``
     - in
     - Trigger dispatch, the same cycle to all four slices; ``dsp_window`` is the window length less 1 and ``dsp_delay`` the hit delay in BX. ``dsp_valid`` pulses are at least 2 cycles apart, each with a context credit held, never at the edge that brings ``bx_reset``, and for a trigger no older than the index written since the last reset or ``bx_reset``.
   * - ``dsp_credit``
     - out
     - One pulse for each context freed, and ``CONTEXTS`` pulses, one a cycle, after the reset
   * - ``frag_data[63:0]``, ``frag_valid``, ``frag_last``
     - out
     - Fragment words; ``frag_last`` marks the end word
   * - ``frag_credit``
     - in
     - One pulse for each ingress FIFO slot freed at the top, and the FIFO's depth, one a cycle, after the reset
   * - ``cfg_hit_enable[1:0]``
     - in
     - Channel enables
   * - ``stat_hit[1:0]``
     - out
     - One pulse for each hit accepted on each channel
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - Scan

Every dispatched trigger gives exactly one fragment from each slice, in dispatch order: its cluster words, then one end word, even when nothing matched.
A sender sends a word only while it holds a credit, and a receiver grants credits only after its own reset.

.. list-table:: Fragment end word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 2'b11
   * - 61:54
     - trigger ID
   * - 53:10
     - zero
   * - 9
     - ``truncated``
   * - 8
     - ``overwritten``
   * - 7
     - zero
   * - 6:0
     - cluster words in the fragment

Resets of one domain
--------------------

A reset of one domain alone leaves the others running and consistent.
Every clear that crosses a domain is applied synchronously in the receiving domain.

Core reset alone
   The trigger queue, slices, merge, framer and event buffer are cleared, and events not yet completed on the link are lost.
   If the link is in the middle of an event, it ends that event with a trailer in which ``cut`` is set, the trigger ID is the event's, and the other fields are zero, with ``link_last``.
   The link then sends nothing until the core has built a new event.
   The AXI clock and registers keep running, and counters read 0 once cleared.
   The words of the open event that are already in the link crossing can still be sent before the cut trailer. An event that these words complete ends normally, and the cut trailer follows only an event that they leave open. After the cut trailer the link sends only words that the core wrote after the reset, whatever the order in which the reset reaches the link side's synchronizers.
   The BX count is unsynchronized until ``trig_bx_reset``.
   It clears the record of triggers dropped before it.
Link reset alone
   ``link_valid`` is 0 during the reset.
   The event whose transfer was cut short is sent again from its header once the reset ends. No event is lost, and no cut trailer follows a link reset alone.
   An event whose trailer was transferred before the reset is never sent again, even when the reset follows the trailer within the same cycle.
   After the reset ends the link side runs a flush handshake with the core side and offers no word before it is done.
   At the nominal clocks (120 MHz and 80 MHz), with E the first ``link_clk`` edge that samples ``link_rst_n`` at 1, ``link_valid`` stays 0 through edge E+10.
   At those clocks, with an event waiting and ``link_ready`` at 1, the header of the event cut short is transferred at edge E+11 when every synchronizer on the way resolves at its first edge, and no later than E+15 when each crossing on the way (the flush request, its answer and the write pointer) resolves one cycle late.
Both clocks, any ratio
   The two resets alone may fall anywhere relative to each other and to the flush handshake, and ``link_clk`` may stop or slow down for any time, during a reset or after it.
   The link side then sends only words that the core pushed after the last flush, each once, and the handshake ends once both clocks run.
   A flush request is answered within 4 ``core_clk`` edges followed by 2 ``link_clk`` edges.
AXI reset alone
   The configuration registers return to their defaults. Triggers already accepted keep the window and delay they were sampled with. Counters are not cleared.

Each synchronized reset ends at the second edge of its clock after the reset input rises.
For the core, with E the first ``core_clk`` edge that samples ``core_rst_n`` at 1, the logic leaves reset after edge E+1, and a hit or trigger sampled at edge E+2 is taken.
A port behaves in that first cycle as in any other: an AXI request, a trigger or a hit presented then is taken, and ``link_valid`` may rise, except after a link reset, where the flush holds it at 0, at the nominal clocks (120 MHz and 80 MHz) until edge E+11 of ``link_clk``.
At any ratio of the clocks the bound is the one given under Both clocks, any ratio: a flush request is answered within 4 ``core_clk`` edges followed by 2 ``link_clk`` edges.

At power-on the three resets may be released in any order.
``link_valid`` stays 0 until the core has built an event after its own reset, and no word of an event that was open when the resets fell, and no cut trailer, is sent.
A power-on in mid-traffic behaves the same.
