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
The word holds, for each channel, the pointer of the first hit of that BX, the number of hits (0 to 3) and a lap tag.

A trigger enters the trigger queue at the top.
When each slice has a free thread context, the trigger at the head is dispatched to all four slices in the same cycle.
In each slice it takes a context, which reads the index words of the trigger's BX range and then the hits that they point to.
Hits whose timestamp lies in the window are merged into 64-bit cluster words.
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
In shift mode ``test_mode`` opens the AXI clock gate and holds the synchronized resets inactive.
Synthesis infers clock gates (sg13g2_slgcp_1) whose test enable is ``scan_en``.

Slice
-----

.. list-table:: Slice units
   :header-rows: 1

   * - Unit
     - Content
   * - hit write (two)
     - port register, write queue, write pointer with a lap count, hit count of the current BX
   * - index write
     - one index word per BX with, for each channel, a 9-bit start pointer, a 2-bit count (0 to 3) and a 5-bit lap tag
   * - trigger receive
     - dispatch port, context allocation and credits, local copy of the BX count
   * - context table
     - ``CONTEXTS`` entries (planned 8, 6 to 12 accepted): trigger ID and BX, window length, hit delay, BX cursor, age countdown, pending hit ranges, flags
   * - issue
     - one index read per issue slot for the lowest BX that any context still needs, and hit reads for the oldest context that has ranges and room in its cluster queue
   * - read pipeline
     - index and hit SRAM reads, overwrite check against the lap tag, timestamp match
   * - cluster merge
     - joins the hits of one column, BX and aligned four-row group into a cluster word with a 4-bit hit map
   * - fragment out
     - per-context cluster queues, fragment end word, credit link to the top

The index is written once per BX in a fixed phase of its three core cycles, and index reads are issued only in the other two phases.
An index word is overwritten 512 BX after it was written.

With W the window length and D the hit delay, a trigger's BX range is the arrival BXs from its BX to its BX plus W - 1 + D.
D is the longest time that a hit can take from its BX to the slice.
A hit is kept only when its own timestamp lies in the window.

Index reads are issued in BX order.
Each read fetches the lowest BX that any context still needs, and the word is written into the range queue of every context whose range holds that BX.
Three triggers one BX apart with W = 8 and D = 7 then need 17 index reads instead of 45.
The issue stage reads no index word of a BX that has not ended yet, and a context whose range reaches past the current BX waits for its words.
Without this rule the read address would hold the word written 512 BX earlier, and the hits of the trigger would be lost without a flag.

A hit read reads one hit of each channel in the same cycle, since each channel has its own SRAM.
A context is given a hit read only while its cluster queue has room for the two words that such a read can make.
The select is registered one cycle ahead and never issues past the end of a range.
The SRAM read data are registered at the SRAM pins before any logic.

The hit SRAMs and the index SRAM are single-port.
Hits have no backpressure, so each hit write queue is deep enough that the issue stage can stop the hit reads of a channel while its queue drains.
No hit is lost at one hit per cycle.
At one hit per cycle a channel's SRAM has no idle cycle, so hit reads wait until the burst ends.

The slice's copy of the BX count is sent from the top one cycle early, so that it equals the arrival BX of the hits sampled at the same edge.
Each context keeps the age of its trigger in a countdown that is stepped by a one-bit BX tick and saturates, so the age does not wrap with the 10-bit count.
A context whose next index word is older than 511 BX stops reading and closes its fragment as truncated.
A hit whose SRAM entry has been overwritten since its index word was written is dropped and its fragment is flagged as overwritten.
The lap tag follows the tagged circular buffer of Design and simulation of a 65 nm Macro-Pixel Readout ASIC (MPA) for the Pixel-Strip (PS) Module of the CMS Outer Tracker Detector at the HL-LHC, section Memory Gating.

Fragments leave in trigger order.
Each context merges its own hits and holds its finished clusters in a small queue, and the fragment output drains the oldest context only.
A dispatched trigger gives one fragment from each slice, ended by a word that carries the trigger ID, the cluster count and the flags, also when no hit matched.

Top
---

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Content
   * - clock and reset
     - AXI clock gate and forwarded clock, reset synchronizers, test-mode overrides
   * - BX counter
     - counts core cycles in threes, restarted by ``trig_bx_reset``, sent to the slices one cycle early
   * - trigger queue
     - 16 triggers in arrival order, each with a sticky stale bit set on the BX tick, expiry check at the head, dispatch to all four slices
   * - fragment merge
     - one ingress FIFO of 8 words per slice with credit return, choice of the next slice head in trigger order in one cycle
   * - framer
     - header word, cluster words of slices 0 to 3, trailer with word count, flags and CRC-16
   * - event buffer
     - two 512x64 single-port SRAMs on ``core_clk``, interleaved by word, so that a write and a read on different banks share a cycle
   * - link crossing
     - Gray-pointer FIFO of flops into ``link_clk``, link port
   * - AXI4-Lite registers
     - configuration on ``axi_clk``, counters and the largest first-word latency on ``core_clk``

A trigger is dispatched when all four slices hold a dispatch credit.
The head of the queue is checked for expiry in every cycle that it waits at the head, so a head that waits for a context can still expire.
It expires when its own BX is older than the expiry age, whatever its window (509 BX at most and by default, the index depth less the time from the check to the first index read), or when its stale bit is set.
An expired trigger gives an empty event with the expired flag and takes no context.
Checking the waiting head matters after a long link stall, because a slice computes the age of a dispatched trigger modulo 1024.
Expiry is decided once, in the queue, and the merge only places the empty events of expired triggers.
The merge never expires a dispatched trigger.

The credit round trip of a fragment link is seven cycles (slice output register, top input register, FIFO write, FIFO read, credit register, slice input register, credit count).
Each ingress FIFO therefore holds 8 words, so one slice can send at full rate while the merge reads it.

The counters sit on ``core_clk`` because eight channels can give eight hits in one core cycle and a 60 MHz counter would miss hits between its edges.
The AXI read samples them over the synchronous core-to-AXI path.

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

The first-word latency is planned as follows for the worst case of the latency run, in which the only matching hits are in slice 3 in the last BX of an 8-BX window with D = 7.
The figure is to be measured by that run.

.. list-table:: First-word latency budget (planned)
   :header-rows: 1

   * - Step
     - Core cycles
   * - trigger port register, queue write and head check
     - 2
   * - dispatch register and slice port register
     - 2
   * - context allocation and first issue select
     - 2
   * - 15 index reads at two per BX
     - 22
   * - index SRAM read and pin register
     - 2
   * - range queue write and hit read select
     - 2
   * - hit SRAM read and pin register
     - 2
   * - overwrite check, timestamp match and cluster merge
     - 2
   * - cluster close at the end of the range and cluster queue
     - 2
   * - fragment link and ingress FIFO
     - 3
   * - merge choice and framer
     - 2
   * - event buffer write
     - 1
   * - total
     - 44 of 64

Slices 0 to 2 end their empty fragments after the same 15 index reads, so the merge has passed their end words before the cluster of slice 3 arrives.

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

A trigger holds a context for about 40 cycles, so on average a third of one context is busy, and eight contexts cover a burst of eight triggers.
At 23.3 words per event the 1,024-word event buffer holds 44 events, which is a link stall of about 44 µs at 1 MHz.
A stall of 600 BX (15 µs) is therefore absorbed, while one of 2,400 BX (60 µs) fills the buffer, stops the slices, fills the trigger queue and truncates or drops triggers.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice's size is set by its cells at 56% utilization.
Utilization is the standard-cell area of the routed design (fill and decap excluded) over the core area less the SRAM footprints.
The floorplan check script measures it, and the outline is fixed at RTL freeze so that it is 56%.
Rows are 3.78 µm high and sites 0.48 µm wide.

.. list-table:: Slice size
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - standard cells
     - 330,000 µm²
     - 17,000 cells with scan, about 3,100 flops at 63.5 µm² (sg13g2_sdfrbpq_1) and 13,900 other cells at about 9.5 µm²
   * - cells after tree and repair
     - 380,000 µm²
     - 330,000 µm² x 1.15
   * - SRAMs
     - 239,160 µm²
     - 3 x 416.64 µm x 191.34 µm
   * - free area at 56%
     - 678,600 µm²
     - 380,000 µm² / 0.56
   * - core area needed
     - 917,800 µm²
     - 678,600 µm² + 239,160 µm²
   * - core width
     - 900.00 µm (1,875 sites)
     - two hit SRAMs (2 x 416.64 µm) and a 66.72 µm gap that carries the 66 hit wires
   * - core height
     - 1,020.60 µm (270 rows)
     - 917,800 µm² / 900 µm, rounded up to whole rows
   * - outline
     - 909.60 µm x 1,028.16 µm
     - core and a margin of 4.80 µm (10 sites) on the sides and 3.78 µm (one row) at the top and bottom
   * - logic band
     - 637.92 µm
     - core height less two SRAM heights (2 x 191.34 µm)
   * - utilization of this outline
     - 55.9%
     - 380,000 µm² / (918,540 µm² - 239,160 µm²)

Each 10,000 µm² of cells moves the utilization by 1.5 points.
If scan, tree and repair add 20% instead of 15%, the same outline is at 58.3%, which is why the first synthesis count sets the outline.
Counting the SRAMs with the cells, as the sign-off figure does, gives 67% on this outline.

The two hit SRAMs lie side by side along the north edge, channel 2k (``u_hit_ram0``) to the west and channel 2k+1 (``u_hit_ram1``) to the east, flush with the core's corners.
The hit pins enter through the gap between them at a pitch of 0.96 µm, and the hit port registers and write units sit just south of the gap.
The index SRAM ``u_index_ram`` lies in the middle of the south edge with its pins facing north.
The issue logic, context table, read pipeline and cluster merge fill the band between them, with the SRAM output registers at the pins.
Cells in the first 15 µm in front of each SRAM's pins are held to half density, to leave room for the pin wiring.

The other slice pins are on the south edge at a pitch of 2.88 µm, in the 241.7 µm on either side of the index SRAM.
The dispatch, BX, configuration, status, scan and reset pins are to the west, with the clock pin nearest the SRAM, and the fragment link is to the east.

The data pins of a 512x32 SRAM are spread along the whole pin edge (3 µm to 413 µm), and the address and control pins sit near its middle (192 µm to 225 µm).
The read data registers are therefore placed in a row along the pin edge, and the address and control logic near the middle.

Block outline
~~~~~~~~~~~~~

The slices stand in a row under the north edge, slice 0 at the west, at a pitch of 933.12 µm.
That pitch is twelve periods of the 77.76 µm TopMetal1 strap pitch, so the straps of all four slices line up with the top's straps, and it leaves channels of 23.52 µm between the slices.

.. list-table:: Block size
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - slice row
     - 3,708.96 µm
     - 3 x 933.12 µm + 909.60 µm
   * - core width
     - 3,732.48 µm
     - slice row and an 11.76 µm gap on the west and east
   * - north gap
     - 11.34 µm (3 rows)
     - rows for the top's 264 hit port buffers (3,830 µm² in 42,300 µm², 9%)
   * - south strip
     - 275.94 µm (73 rows)
     - event SRAM (191.34 µm), its 3.78 µm halo, a logic band of 16 rows (60.48 µm) and 20.34 µm under the slices
   * - core height
     - 1,315.44 µm
     - 275.94 µm + 1,028.16 µm + 11.34 µm
   * - outline
     - 3,742.08 µm x 1,323.00 µm
     - core and the same margins as the slice
   * - area and aspect
     - 4.95 mm², 2.83 to 1
     - 3,742.08 µm x 1,323.00 µm

The logic band holds the event SRAMs' pin registers (about 140 flops and the tie cells per SRAM, about 25 µm deep at 56%).
The wires between the west end, the slices, the merge and the link crossing run horizontally above the event SRAMs.
The busiest cut is just east of the merge, with about 320 wires: the fragment links of slices 2 and 3 (134), the dispatch and BX broadcast (38), about 20 other slice ports, the write data of ``u_event_ram1`` (64) and the read data of ``u_event_ram0`` on their way to the link crossing (64).
The band and the space under the slices give 385 Metal3 and Metal5 tracks, and Metal5 over the SRAM between its grid stripes about 410 more, so the cut takes about 40% of them.
These counts are estimates, and the first top placement confirms the band.
At 0.22 mm the strip would leave the pin side 29 µm deep, which holds the registers but little of the wiring.

The top's 13,000 cells of logic take about 290,000 µm² after tree and repair, or 40% of the 730,000 µm² that the strip leaves beside the event SRAMs.
The strip height is therefore set by the pin band and not by area.

From west to east the strip holds the trigger queue, BX counter, registers, and clock and reset logic behind the west pins, then ``u_event_ram0``, the ingress FIFOs, merge and framer in a 240 µm gap at the middle where the four fragment links meet, then ``u_event_ram1``, then the link crossing with the link port below it on the south edge.

.. list-table:: Block pins
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layers
   * - north
     - ``hit0_*`` to ``hit7_*`` in matrix column order, channel 0 at the west, each directly above the slice pin that it feeds
     - 264
     - Metal2, Metal4
   * - west
     - ``scan_in``, ``scan_out`` (24), ``scan_en``, ``test_mode``, ``core_rst_n``, ``axi_rst_n``, ``core_clk``, ``axi_clk_out``, ``s_axi_*`` (98), ``trig_*`` (20), at a pitch of 1.68 µm beside the strip
     - 148
     - Metal3, Metal5
   * - south
     - ``link_clk``, ``link_rst_n``, ``link_*`` (67), at a pitch of 1.92 µm east of ``u_event_ram1``
     - 69
     - Metal2, Metal4

The 148 west pins take 247 µm of the strip's 276 µm.
On a slice, the 66 hit pins take 63 µm of the 66.72 µm gap, the 50 west pins 141 µm and the 67 east pins 190 µm of the 241.7 µm on either side of the index SRAM.
The clock enters on the west edge, about 3.2 mm from the clock pin of slice 3, and the top's tree covers that distance ahead of the slices' own trees.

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
     - top, south edge, either side of the merge
     - MX
     - north

All SRAMs stay unturned (R0, MX, MY or R180).
Their supply pins are vertical Metal4 bars, and only the horizontal Metal5 stripes can cross them.
Turned by 90 degrees the bars would run parallel to the stripes and could not be joined to the grid.
The channels between and beside the slices are kept clear of the top's cells.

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

The TopMetal1 straps are 2.2 µm wide at a pitch of 77.76 µm, with VDD and VSS half a pitch apart.
The slices stand twelve strap periods apart, so the top's straps continue those of all four slices.
The Metal5 stripes over the SRAMs are 2 µm wide, in VDD and VSS pairs at a 40 µm pitch that starts 10 µm from the SRAM's lower edge.
This puts a VDD stripe at 10 µm in an R0 SRAM and at 170 µm in an MX SRAM, both inside the VDD! span, and the grid and macros checks of the first routed slice and top will confirm it.

The static drop of 3% per rail is split because the drops of the two levels add.
A slice is judged from its TopMetal1 pins as ideal sources, and the top from feed points at the crossings of the chip grid's TopMetal2 with the block's TopMetal1.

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

.. list-table:: Slice port budgets (initial, confirmed by flat timing)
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
     - 12 ns of 40 ns
     - 27.75 ns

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
The fast-corner margin is small, and hold repair may still add buffers at the SRAM inputs.
The control pins (A_MEN, A_WEN, A_REN) have a positive setup of up to 0.46 ns, and with the early clock more than 6.6 ns remain for the logic in front of them.
Bit masks that are not used are tied high and the BIST pins are tied off, so they have no timing.
Hold buffers that remain are counted in the size.

The slice's clock insertion delay is to be measured from its timing views at each corner.
The top's tree clocks each slice's clock pin early by that delay, so that the slice's registers are clocked with the top's registers, and flat timing of the four slices and the top will confirm it.
Note that a skew check on the top's port registers that counts the slice clock pins will see them early by that delay.

Each timing exception has a written reason.

* All paths between ``core_clk`` and ``link_clk`` (the Gray pointers, the flags and the FIFO storage of the link crossing, and the clears between the two domains) are bounded by a maximum delay of 8.333 ns that ignores clock latency, with no hold check. The pointer bits then arrive within one core cycle of each other, the synchronizers take the place of the hold check, and the storage is read only after its pointer has crossed.
* The reset inputs are bounded in the same way, because they are asserted asynchronously and released through synchronizers.
* In shift mode ``scan_en`` and ``test_mode`` are held at 1 by case analysis, and in functional mode at 0.

No multicycle path is planned.
A multicycle or false path inside one clock would need a proof or a testbench assertion.

Known risks and the planned answer
----------------------------------

.. list-table::
   :header-rows: 1

   * - Risk
     - Answer
   * - four 64-bit fragment links converging on the merge's one-cycle choice
     - registers at both ends of each link, merge at the middle of the strip, ingress FIFOs of 8 words that cover the credit round trip
   * - hit-buffer read paths around SRAM strips that block Metal1 to Metal4
     - read data registered at the SRAM pins, SRAM pins facing the logic, cells held to half density in front of the pins, SRAM clocks 0.6 ns early
   * - running BX count fanned out to every context's window compare
     - each context counts down its remaining BXs on a one-bit BX tick, so only the issued context is compared with the full count
   * - context select without drive-1 compound cells at 56% utilization
     - select registered one cycle ahead, built from one-hot AND-OR trees of the remaining cells

Verification
------------

The reference model and this specification come before the RTL.
The reference model computes each event (words, flags, word count and CRC), the counters and ``LATENCY_MAX`` from the hits, triggers, configuration and resets, by the rules of the interface chapter.
The self-checking top-level testbench is written from the specification by someone other than the RTL's author, and it compares every word at the link port with the model.
Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog, and all runs together stay under 40 s.

.. list-table:: Testbench runs (planned)
   :header-rows: 1

   * - Run
     - Stimulus
     - What it shows
   * - ``workload``
     - triggers every 100 core cycles, 8-BX windows, average hit rate on all channels
     - throughput, printed as ``FIGURE event_rate_khz`` (complete events, neither truncated nor expired, at the link port, at least 1,000 kHz), and the activity for power
   * - ``random``
     - triggers at random spacing with a mean of 120 cycles
     - no truncated event
   * - ``latency``
     - isolated triggers, matching hits only in slice 3 in the last window BX, D = 7
     - ``FIGURE first_word_latency_cycles`` from ``LATENCY_MAX``, at most 64
   * - ``burst``
     - hits at one per cycle, on all eight channels in the same and in alternate cycles
     - no hit lost, events complete after the burst, ``HITS`` exact
   * - ``close``
     - three triggers one BX apart, and triggers whose range ends after they arrive
     - complete events, with no hit missed while the index words are written
   * - ``expiry``
     - trigger bursts into expiry and queue overflow, 1-BX and 8-BX triggers at the expiry age in each BX phase
     - expired and dropped flags and counters
   * - ``stall``
     - link stalls of 600 BX and 2,400 BX with triggers in flight and queued
     - no hit accepted across a count wrap, truncation and expiry as specified
   * - ``core_reset``
     - core reset alone in mid-event and mid-traffic, AXI access during it, trigger and hits in the first cycle after it, triggers before and after ``trig_bx_reset``
     - cut trailer, unsync flag, AXI clock running
   * - ``link_reset``
     - link reset alone in mid-event, transfer in the first cycle after it
     - event sent again from its header, no event lost
   * - ``axi_reset``
     - AXI reset alone in mid-traffic, access in the first cycle after it
     - defaults restored, dispatched triggers keep their configuration
   * - ``config``
     - changes of window, hit delay, enables, expiry age and counter clear
     - each trigger uses the configuration sampled with it
   * - ``bx_reset``
     - ``trig_bx_reset`` in mid-traffic, a long pulse, hits in the first cycle of each BX
     - BX numbering, expiry of old triggers, truncation of open ranges

The testbench sends ``trig_bx_reset`` after every core reset, except where a run tests the unsynchronized count.

Two Murphi models check the protocols before their RTL is written, and ``make model`` runs them outside CI.
The first covers the messages of the credit links (dispatch credits, fragment words and credits) with the ordered merge and expiry, and treats a message that a state does not expect as an error.
The second follows the slice's issue pipeline cycle by cycle with its context table, range queues and write queues, and only the stalls and bypasses stated here.
Both check ownership (no word without a credit), data, order and deadlock, at the smallest size at which requests collide.
Both models are planned. Their findings, the choices made while writing them and what they leave out will be added to this specification, and each counterexample becomes a testbench case.

Sign-off is the ``signoff`` command, configured for the slice and for the top with the limits of this specification.
CI runs the lock, design and testbench checks on every landing (with mutants from the first passing testbench and coverage from RTL freeze), the flow through the slice's global placement, the equivalence proof of that netlist, the early checks on both levels, and the floorplan check script.
The floorplan check script holds the placed design to the floorplan and scan targets (utilization by the definition above, keep-outs, pin sides, SRAM orientation, chains and routing layers).
``make signoff`` rebuilds both levels from a clean checkout and runs the command together with the project's scripts: a scan shift simulation through all 12 chains, a short four-state simulation in which no control output is unknown after reset, and flat timing of the four slices and the top.

Nothing of the above has run yet.
A figure of this specification that is not derived here is to be measured, and each run that decides something is recorded in runs/.

References
----------

* Development of a Large Pixel Chip Demonstrator in RD53 for ATLAS and CMS Upgrades, section Specifications and floorplan.
* Chip Design Review for the MPW1 of the CEPC MOST2 Vertex Detector, sections Discussions for main specs of MOST2 chip and Chip level logic.
* Design and simulation of a 65 nm Macro-Pixel Readout ASIC (MPA) for the Pixel-Strip (PS) Module of the CMS Outer Tracker Detector at the HL-LHC, section Memory Gating.
