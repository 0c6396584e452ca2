==========================
Sualocin-LRE specification
==========================

Sualocin-LRE is the loss recovery engine beside one port of a 400G SmartNIC. When the fabric trims a packet, the
receive pipeline passes us its header as a 40-bit record. We mark the hole in a per-connection bitmap, queue a pull for
it and release pulls as fast as each connection's credit allows. On the send side we hold every transmitted descriptor
in a replay ring, resend it when the peer pulls it and free it when the peer acknowledges it.

The block is one flat level in ASAP7. It runs on core_clk at 1.125 GHz and contains 18 SRAM macros and about 50,000
placed instances. Ports, registers and the outcome of every collision are specified in *Sualocin-LRE interface*, and
what the surrounding chip must provide is in *Sualocin-LRE integration notes*.

Data flow
=========

Records arrive on two inbound lanes at the west edge, each with its own forwarded clock. Each lane captures the record
in flops right behind its pins and writes it into a 16-entry asynchronous FIFO. Everything after the FIFOs runs on
core_clk. The decoder reads both FIFOs, checks each record and steers it by type. Receive-side records (TRIM, TRIM_RETX,
LANDED) go to the bitmap engine, whose pulls pass through the pull queue and the pacer. Send-side records (PULL, ACK)
go to the replay ring. Pulls and resent descriptors leave on two outbound lanes at the east edge. Descriptors from the
transmit scheduler enter at the south edge and AXI4-Lite enters at the north edge.

.. list-table::
   :header-rows: 1
   :widths: 22 18 26 34

   * - Unit (module)
     - Clock
     - Memories
     - Job
   * - rx lane (lre_rx_lane, lre_lane_fifo), two
     - rx_fclk0, rx_fclk1 and core_clk
     - none
     - capture flops, lane enable, 16-entry FIFO with Gray pointers and a Gray drop count
   * - decoder (lre_decoder)
     - core_clk
     - none
     - FIFO reads, parity and format checks, steering
   * - bitmap engine (lre_bitmap_engine, lre_bitmap_bank)
     - core_clk
     - 8 x fakeregfile_128x64
     - mark and clear, hole decision, one-cycle read-modify-write per bank, sweep
   * - pull queue (lre_pull_queue)
     - core_clk
     - 2 x fakeram7_256x34
     - 512 pulls in order, three pushes and one pop per cycle, bypass when empty
   * - pacer (lre_pacer, lre_pacer_bank)
     - core_clk
     - 4 x fakeregfile_128x64
     - per-connection credit, credit merge entries, at most one release per cycle
   * - replay ring (lre_replay_ring, lre_desc_buffer, lre_send_queue)
     - core_clk
     - 4 x fakeram_256x128
     - descriptor input buffer, four skewed ways of 256 sets, lookups, send-side queues
   * - outbound lanes (lre_lane_arbiter, lre_tx_lane)
     - core_clk, forwarded as tx_fclk0 and tx_fclk1
     - none
     - lane choice, beat format, launch flops, forwarded clock
   * - configuration (lre_axi_slave, lre_registers)
     - cfg_clk (slave), core_clk (registers)
     - none
     - AXI4-Lite slave, registers, counters, indirect access, sweep control, cfg_phase

Every SRAM, clock gate, synchronizer and reset synchronizer, the clock divider and each forwarded-clock driver sits behind
a wrapper module of its own. The SRAMs are the kit's fakeram views. We write their behavioural models ourselves, because
the kit has none for these three sizes.

The engine is ready once the initialization sweep has finished in both the bitmap engine and the pacer. Until then the
decoder reads nothing, desc_ready stays low and the AXI ready outputs stay low.

Formats
=======

An inbound record is 40 bits. Bits 39 to 31 hold the connection, bits 30 to 7 the PSN and bits 6 to 4 the type. Bits 3
to 1 are reserved and must be zero. Bit 0 makes the parity of the whole record even. The decoder drops a record with bad
parity and counts it as a parity error. Otherwise it drops a record with a reserved type or a nonzero reserved bit and
counts it as a format error.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 64

   * - Type
     - Code
     - Side
     - Meaning
   * - TRIM
     - 1
     - receive
     - a packet was trimmed, so its PSN is a hole
   * - TRIM_RETX
     - 2
     - receive
     - the retransmission of a pulled packet was trimmed again
   * - LANDED
     - 3
     - receive
     - the retransmission arrived whole
   * - PULL
     - 4
     - send
     - the peer asks for the descriptor of this connection and PSN again
   * - ACK
     - 5
     - send
     - the peer has the packet, so its descriptor can be freed

Codes 0, 6 and 7 are reserved.

An outbound beat is 72 bits. Bits 63 to 0 carry the payload and the control byte above it holds valid, a two-bit kind
(pull, first descriptor beat, second descriptor beat), a four-bit lane sequence number and even parity over the beat. A
pull takes one beat with the connection, the PSN and a retrim flag. A descriptor takes two beats on one lane in
consecutive cycles, upper half first. An idle beat is all zero.

A descriptor is 128 bits. Bits 127 to 119 hold the connection and bits 118 to 95 the PSN. The other bits are carried
unchanged. A pull queue entry is 34 bits, {connection, PSN, retrim}.

The bit positions of every format are tabled in *Sualocin-LRE interface*, section Formats.

Bitmap engine
=============

The parameter BITMAP_BANKS sets the number of banks B, and the window is W = 16 x B packets per connection. Each bank
is a 128 x 64 two-port register file. A word holds four 16-bit slots, one for each of four connections, so the word
address is the connection divided by four and the slot is the connection modulo four. The PSN modulo W picks the bank
(PSN bits 6 to 4) and the bit within the slot (PSN bits 3 to 0). Eight banks of 128 words hold 512 connections with a
window of 128 packets each.

The transport keeps fewer than W packets of one connection in flight, so a PSN modulo W names one hole. The statement
of work allows 6 to 12 banks, but only 8 gives a window that divides 2^24. For any other count two PSNs less than W apart
across the PSN wrap share a bit. With 12 banks, for example, PSNs 0xFFFFE0 and 0x20 are 64 apart and both fall on
offset 32. The RTL therefore accepts only BITMAP_BANKS = 8 and stops elaboration otherwise. A different cell count is
met by correcting the size estimate, never by changing the bank count.

Normal operation
----------------

Each bank runs its own read-modify-write. The read address is registered, the SRAM returns the word, the slot bit is
set or cleared and the new word is written at the next edge. The register file returns the old word when it is read and
written at the same edge, so an update to a word that was modified in the previous cycle takes the modified word from a
forwarding register instead of the SRAM. Every update therefore sees every earlier update to its word.

The engine takes one record from each lane per cycle when the two records address different banks. When both address
one bank, lane 0 goes first and lane 1 waits one cycle. When both address the same word, lane 1 then takes lane 0's
result through the forwarding register. Records of one lane are processed in their order.

Hole decision
-------------

The decision is taken from the old bit and from the pull queue's full flag, which the engine sees registered. The flag
is raised early enough that the queue takes every pull that the engine sends it. A pull that cannot be queued is not
kept as a marked hole, because the sender's retransmission timer will resend that packet and a marked bit would then
return a credit that no released pull had used.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Record
     - Old bit
     - Queue has room
     - Queue full
   * - TRIM
     - 0
     - set the bit, queue a pull
     - leave the bit clear, count the pull as dropped
   * - TRIM
     - 1
     - count a duplicate
     - count a duplicate
   * - TRIM_RETX
     - 1
     - keep the bit, return one credit, queue a pull with retrim set
     - clear the bit, return one credit, count the pull as dropped
   * - TRIM_RETX
     - 0
     - set the bit, queue a pull with retrim set
     - leave the bit clear, count the pull as dropped
   * - LANDED
     - 1
     - clear the bit, return one credit
     - clear the bit, return one credit
   * - LANDED
     - 0
     - count a stale landing
     - count a stale landing

Every released pull is answered by exactly one credit return, from the LANDED or the TRIM_RETX of its retransmission.
No receive-side record ever waits for the pull queue. LANDED records are the main source of credit, and a pull needs
credit, so a LANDED that waited for queue space could stall the engine for good.

Credit merge reservation
------------------------

A LANDED or TRIM_RETX may return a credit to the pacer bank of its connection (connection modulo 4). Each lane has one
merge entry per pacer bank. Before a lane's LANDED or TRIM_RETX enters its bitmap update, it reserves that lane's merge
entry for its pacer bank. The reservation is taken for every record that may return credit, so records still in the
pipeline are counted. A record of the same connection shares the entry and its return is added to it. A record of
another connection stalls at this point, with its lane, until the entry has been written into the pacer and released.
Each stalled cycle is counted. A return can therefore never find its entry taken, and no credit is lost.

Initialization sweep
--------------------

After a core reset, and when software writes CONTROL.REINIT, a sweep writes every word of every bitmap bank to zero and
writes every pacer state word with the credit and the limit set to DEFAULT_LIMIT and the three counts cleared. Each bank
takes one word per cycle, so the sweep lasts 128 cycles plus the pipeline. It starts once the pipelines have drained,
and it also empties the pull queue and the merge entries, whose contents refer to the old state. The replay ring is
not touched by a sweep.

Pull queue and pacer
====================

Pull queue
----------

The pull queue keeps 512 entries of 34 bits in two single-port SRAMs, with even entries in bank 0 and odd entries in bank
1. A flop write stage takes up to three pushes per cycle, in this order: a requeued pull from the pacer, then lane 0's
new pull, then lane 1's. It writes at most one entry into each bank per cycle. A flop prefetch stage holds the next
entries to pop, so the pacer can pop one entry per cycle. When the queue is empty, a pull bypasses both stages and goes
straight to the pacer.

Pops, and therefore requeues, stop while the write stage is nearly full, which leaves both banks free for writes. Each
bank then sees at most one access per cycle and neither pushes nor pops wait on a bank conflict. The queue counts the
write stage and the prefetch stage among its 512 entries. A pull is dropped only when the engine's registered full flag
is up, and that flag rises when fewer free entries remain than pushes can arrive before the engine sees it. The margin
is (figure pending) entries.

Pacer
-----

The pacer pops one pull per cycle and reads the connection's 64-bit state word. The connection modulo 4 selects one of
four banks and the connection divided by 4 selects the word. The word holds the credit, the credit limit, and wrapping
counts of pulls released, pulls deferred and credits returned. With credit, the pacer decrements the credit and hands
the pull to the lane arbiter. Without credit, it sends the pull back to the tail of the queue through the write stage
and counts it as deferred. A later pull of the same connection can therefore overtake a deferred one.

Credit returns use the same banks as releases. Each bank makes one read-modify-write per cycle, with one level of
forwarding for back-to-back updates of one word. Returns take precedence over releases at a bank. A return comes from
one of the two merge entries of its bank (one per lane). A release that loses to a return waits in the pacer. Credit is
never raised above the limit, and a return that finds credit at the limit is discarded. A connection whose limit is 0
never releases, and its pulls circulate in the queue until software raises the limit.

Software rewrites a connection's state word through the indirect access. This recovers credit that was lost with
records dropped at a full FIFO or with a bad parity.

Replay ring
===========

Storage and writes
------------------

The ring holds 1,024 descriptors in four ways of 256 sets, one way per bank. Each bank has a hash of its own from the
connection and PSN to a set. Every hash puts consecutive PSNs of one connection in consecutive sets, so the fewer than
128 descriptors that one connection has in flight never compete for a set among themselves. The hash of each bank is
(figure pending). A flop per entry marks it occupied, and the descriptor's own connection and PSN bits serve as its tag.

A descriptor enters a two-entry input buffer. desc_ready comes straight from a flop that says the buffer has room, so
no path runs from the descriptor port into the ring. The head of the buffer is written into a free entry among its four
candidates (one per bank) in a cycle without a lookup. When all four candidates are occupied, one relocation step is
tried. The four occupants, which are read in one lookup cycle, each have three other candidate places. If one of those
is free, that occupant moves there and the new descriptor takes its old place, with both banks written in one cycle.
The moving entry stays visible to lookups. The descriptor waits in the buffer only when no such move exists, and that
wait is counted once per descriptor. Descriptors are written in the order in which they were accepted.

Lookups
-------

A PULL or an ACK reads its four candidate entries, one in each bank, and compares the stored connection and PSN. The
comparison also covers both input buffer entries, a write in progress and a relocation in flight. On a match a PULL
sends the descriptor to the lane arbiter, from the ring or from the buffer, and the descriptor stays held. On a match an
ACK frees the entry, or deletes the descriptor from the input buffer. A PULL or ACK with no match is counted as stale.
The ring makes one lookup per cycle, and lookups take precedence over descriptor writes.

Each lane has a four-entry send-side queue in front of the ring. A PULL or ACK that cannot be looked up at once waits
there. When a lane's queue is full, the decoder stops reading that lane. The peer's pacer releases at most one pull per
cycle, so one lookup per cycle keeps up with PULLs alone. ACKs, descriptor writes and the two-beat resends share the
same resources, and the sustained PULL rate that the ring serves is derived under Latency and rate below.

Software can read the tag of an entry and free it through the indirect access.

Outbound lanes
==============

The lane arbiter gives a pull or a descriptor the lowest-numbered free lane and keeps a descriptor's two beats together.
A pull has precedence over a resend for a free lane. A pull therefore waits at most two beats, which happens when both
lanes have just started a descriptor. Each lane numbers its valid beats modulo 16 from 0 after a core reset, so the
receiver can detect a lost beat.

Each lane's 72 bits are launched from identical flop and output-buffer pairs placed at the east pins, all on one leaf
net of the core_clk tree. The forwarded clock tx_fclkN is taken from the same leaf net and passes u_fclk_buf, a kit cell
of the same kind as the data output buffers, so that clock and data share their launch point and differ in placement
and wire. The data path also includes the launch flop's clock-to-output delay, which the clock path does not. The element
that balances it in the clock path is (figure pending). The 73 pins of a lane lie within a few micrometres of each
other.

The window at the pins is checked as a same-edge comparison of each data pin against tx_fclkN (multicycle 0 for setup,
-1 for hold), at SS and FF. Its derivation is in *Sualocin-LRE interface*, section Port timing.

Configuration and counters
==========================

The AXI4-Lite slave runs on cfg_clk with a 12-bit byte address and 32-bit data. Registers and counters live in the core
domain. cfg_clk is core_clk divided by two with a known phase, so every transfer between the two domains is a timed
synchronous path without a synchronizer. A phase flop in the core domain toggles with the divider, and the core side acts
on each cfg_clk cycle exactly once. The same phase leaves the block as cfg_phase, a registered core_clk output at the
north edge, so that an AXI master on the chip's core_clk launches and samples on the block's cfg_clk edges.

The registers hold the lane enables, the default credit limit, status, the indirect access and 29 event counters. The
counters are 32 bits wide and wrap. Indirect access reaches the bitmap words, the pacer state words and the replay ring
tags. A unit serves an indirect access by holding new records out, letting its pipeline drain and then making the
access. The access is thus ordered after every record that the unit accepted before it and before every record it
accepts after it. The register map is in *Sualocin-LRE interface*, section Registers.

Clocks, modes and resets
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 36

   * - Clock
     - Source
     - Period
     - Notes
   * - core_clk
     - port, from the chip PLL
     - 0.8889 ns
     - main clock
   * - cfg_clk
     - toggle flop on core_clk, generated clock on u_cfg_clk_buf/Y
     - 1.7778 ns
     - core_clk itself when test_mode is 1, stops while the core domain is in reset
   * - rx_fclk0, rx_fclk1
     - ports, forwarded with each inbound lane
     - 1.0 ns
     - asynchronous to core_clk and to each other
   * - tx_fclk0, tx_fclk1
     - generated clocks on the output ports, from core_clk
     - 0.8889 ns
     - forwarded with each outbound lane

Crossings are limited to the two FIFOs (Gray pointers through two-flop synchronizers, with data words qualified by them),
the Gray drop counts, the four resets, the lane clears and the lane enables, which are quasi-static. Each crossing is
bounded by set_max_delay of the shorter of its two periods (0.888 ns) with set_false_path -hold. A record written into a
FIFO becomes visible to the decoder (figure pending) core cycles later.

Modes
-----

The func mode holds test_mode and scan_en at 0 by case analysis. In the shift mode test_mode and scan_en are 1, every
clock runs at 10 ns and cfg_clk equals core_clk through the divider's test multiplexer. Each mode has its own SDC.

Scan uses the kit's SDFH flops. There are ten chains, eight for core_clk and cfg_clk together and one for each inbound
lane, so no chain crosses a clock and none needs a lockup latch. The reset synchronizers, the first stage of every
synchronizer and every asynchronous-reset flop stay off the chains. The scan ports exist from the first RTL, with
scan_out tied low until the chains are stitched.

Resets
------

Each clock domain has its own reset: rst_core_n, rst_cfg_n, rst_rx0_n and rst_rx1_n. Each is asserted asynchronously and
released through a reset synchronizer in its domain. The kit has no scan flop with an asynchronous reset, so every other
flop takes a synchronous reset from those synchronizers. The exceptions are the FIFO pointers, their synchronizers, the
drop counts and the reset synchronizers themselves, which must act while a lane clock is stopped.

No port accepts a transfer while the logic behind it is in reset. The table gives the effect of each reset alone.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Cleared
     - Kept, and what follows the release
   * - rst_core_n
     - every core_clk flop, the divider (cfg_clk stops), the registers and counters, the pull queue, the replay ring's
       occupied flags and queues, the outbound lanes (idle beats, sequence numbers 0), the FIFO read sides, and both FIFO
       write pointers and drop counts through their lane clears
     - the AXI slave and the rx capture logic. An AXI access in flight is answered with OKAY once the core domain is
       out of reset, and its write may be lost or its read data be any value. After the release the sweep runs, and
       desc_ready and the AXI ready outputs stay low until it ends.
   * - rst_cfg_n
     - the AXI slave alone
     - an access in flight is lost, and the core side completes or drops it without hanging. The AXI ready outputs
       stay low until the release.
   * - rst_rxN_n
     - lane N's capture logic, which discards what arrives, and lane N's FIFO, which the core side empties
     - every counter and all core state. Lane N's reads resume when its FIFO reads empty after the lane clear.
   * - CONTROL.REINIT
     - the bitmap banks, the pacer words, the pull queue and the merge entries, by a new sweep
     - registers, counters and the replay ring. desc_ready is low and the decoder reads nothing until the sweep ends.

A lane reset never clears a pointer asynchronously while the core side may be reading. The core side synchronizes
rst_rxN_n into core_clk, stops reading that lane and then asserts lane_clear from a flop. The write pointer, its Gray copy
and the drop count are cleared by a reset synchronizer in the rx domain, whose asynchronous clear is lane_clear or the
core reset and whose release is synchronous to rx_fclkN. The read pointer and the read side's synchronizer stages are
cleared synchronously in core_clk while lane_clear or the core reset is active. Reads resume only after lane_clear has
fallen and the FIFO reads empty. The capture logic has its own reset synchronizer from rst_rxN_n, and the lane writes
nothing into its FIFO until both rx-side synchronizers have released. A lane reset works with the lane clock stopped.

Latency and rate
================

Trim to pull
------------

The table gives the planned pipeline from the cycle in which the decoder pops the FIFO, without contention and with
credit available.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycle
   * - record registered, parity and type decoded
     - 1
   * - bitmap read address registered
     - 2
   * - modify and write, hole decision
     - 3
   * - pull queue bypass into the pacer
     - 4
   * - pacer state read
     - 5
   * - credit decision and write
     - 6
   * - lane arbiter, beat formatted
     - 7
   * - launch flop at the pin
     - 8

The specification's cap is 12 cycles without contention, which leaves four cycles for registering SRAM outputs and for
retiming. A pull that waits up to two beats behind descriptors meets contention and falls outside the cap. The SRAM read path sets the stage budget. Clock to rd_out is 218 ps in a
typical-only view, or 240 ps with its 10% derate. Of the roughly 760 ps of logic that a stage offers at SS, a stage that
starts at an SRAM output therefore keeps about 520 ps, or some 20 gate levels of 25 ps. The latency as built is
(figure pending) cycles.

The bench measures FIGURE trim_to_pull_cycles at the pins and subtracts the FIFO crossing latency stated under Clocks.

Throughput
----------

Two lanes at 1.0 GHz deliver at most 2 x 1.0 / 1.125 = 1.78 records per core cycle. The engine's capacity of two records
per cycle therefore shows only when both FIFOs are backlogged, and the bench's capacity run clocks both lanes faster
than core_clk. It prints FIGURE spread_records_per_cycle, the records retired per core cycle over the cycles in which
both FIFOs hold a record, with records spread over the bitmap banks and at most one pull-producing record per cycle. It
also prints FIGURE single_connection_records_per_cycle, with both lanes sending to one connection, whose goal is one
record per cycle. The workload run keeps every clock at its specified period, prints neither figure and gives the
activity for power.

Send side
---------

The ring makes one lookup or one write per cycle, a relocation adds one lookup, and a resend occupies a lane for two
beats. With r PULLs, a ACKs and w descriptors per core cycle and p pulls released by our own pacer, the send side keeps
up while

- r + a + w <= 1, counting a relocation as a further w, and
- 2 r + p <= 2, the two outbound lanes.

In steady state every descriptor is acknowledged once, so a = w and the highest sustained PULL rate is
min(1 - 2w, 1 - p/2) per core cycle. With no new descriptors and no pulls of our own it is one PULL per core cycle.
Above that, the send-side queues fill, the decoder stops reading the lane, and records on that lane are dropped at its
FIFO.

Floorplan
=========

Sizes
-----

Utilization counts standard cells, taps and macros over the core area, as the placement check does. The macros come from
the kit's LEF.

.. list-table::
   :header-rows: 1
   :widths: 26 20 12 14 14 14

   * - Macro
     - Size (um)
     - Count
     - Area each (um2)
     - Total (um2)
     - Power each (mW)
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 12
     - 280.9
     - 3,370.8
     - 4.0
   * - fakeram7_256x34
     - 8.93 x 42.0
     - 2
     - 375.1
     - 750.1
     - 2.5
   * - fakeram_256x128
     - 16.72 x 84.0
     - 4
     - 1,404.5
     - 5,618.0
     - 7.0

The macros take 9,739 um2. With an estimated 6,000 um2 of standard cells, 52% utilization gives a core of
15,739 / 0.52 = 30,270 um2. At 1.3 to 1 with the long side east to west this is 198 x 153 um. The standard cell area as
synthesized is (figure pending) um2, and the outline is fixed from it at RTL freeze.

Placement
---------

The floorplan follows the data from west to east. Macro pins are all on one vertical edge in M4 (the west edge in R0),
so macros are placed only R0 or MY, with the pin edge towards the logic that uses them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Column, west to east
     - Width (um)
     - Contents
   * - rx band
     - 22
     - capture flops and FIFOs, lane 0 in the north half and lane 1 in the south half
   * - bitmap column A
     - 8.36
     - four banks, MY, pins east
   * - bitmap channel
     - 24
     - decoder, bank pipelines, lane-to-bank crossbar
   * - bitmap column B
     - 8.36
     - four banks, R0, pins west
   * - pacer column
     - 8.36
     - four banks, MY, back to back with bitmap column B
   * - pacer channel
     - 19
     - pacer and pull queue logic
   * - pull queue column
     - 8.93
     - two banks, R0, pins west, at mid height
   * - replay field
     - 2 x 45.44
     - two pairs, each MY and R0 around a 12 um channel with the way comparators and the read multiplexer

The macro columns take 2 x 8.36 + 8.36 + 8.93 + 4 x 16.72 = 100.9 um of the core's 198 um, and the rx band and the
channels take 22 + 24 + 19 + 2 x 12 = 89 um. About 8 um are left for the gaps between the pull queue column, the replay
pairs and the east edge.

A bitmap or pacer column is 4 x 33.6 = 134.4 um tall, and with three gaps of about 4 um it takes 146 um of the core's
153 um. The two pull queue banks take 2 x 42 = 84 um at mid height. The replay banks are raised 15 um off the south edge,
which leaves a row of descriptor input registers under them beside the descriptor pins. Their tops are then at
15 + 84 = 99 um, and the band above them along the east edge is 153 - 99 = 54 um tall. It holds the lane arbiter, the
final replay read multiplexer and both tx lanes, so the 128-bit read data runs north over a short distance, and neither
the read bus nor the 72-bit lanes cross the macro field eastward. The configuration and counters sit at the north edge,
above the pull queue column, between the pacer channel and the tx band.

The channels carry soft blockages until the logic that owns them is placed. The floorplan script computes every position
from the macro sizes and the die, finds objects by query and checks before placement that every macro, halo and channel
fits.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - west
     - lane 0 (rx_fclk0, rx0_valid, rx0_data) in the north half and lane 1 in the south half, each clock pin in the
       middle of its data pins, rst_rx0_n and rst_rx1_n beside their lanes
   * - east
     - both outbound lanes in the band above the replay banks, lane 0 above lane 1, each tx_fclkN in the middle of its
       72 data pins
   * - south
     - core_clk, rst_core_n and rst_cfg_n at the middle, the descriptor port under the replay banks
   * - north
     - the AXI4-Lite ports and cfg_phase, with test_mode, scan_en, scan_in and scan_out at the west end

Power grid and layers
=====================

The grid uses M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps over the whole block, with the supply pins on M9.
M7 carries power only at the vias between M6 and M8. Signals and clocks route on M2 to M7.

The top level reserves a third of the M7 tracks across the block for its MAC-to-host buses. M7 is vertical with a 64 nm
pitch, so the block's 198 um width holds 3,093 tracks, of which 1,031 are reserved. Routing blockages in evenly spaced
vertical bands keep our signals out of them, and the global router's M7 capacity is reduced to match. Because M7 runs
north to south, the reservation costs the block's east-west buses nothing, and the data flow keeps those on M4 and M6.

Static IR drop must stay within 3% of the supply on each rail at the workload's power, which is 21 mV at the nominal
0.7 V. The macros count at their stated analysis power, 12 x 4.0 + 4 x 7.0 + 2 x 2.5 = 81 mW in total, or 116 mA at
0.7 V. The standard cells count at the power of the workload run, (figure pending) mW.

Clock trees
===========

The core_clk tree starts at its south pin and balances flops and SRAM clock pins together, to 80 ps of skew and 350 ps of
insertion.

The divider is clocked from a tap near the root of the core_clk tree and kept out of leaf balancing. cfg_clk gets its own
tree from u_cfg_clk_buf, so that its leaves arrive about 70 ps after the core_clk leaves and within 420 ps of the
core_clk pin. A divider on a balanced leaf would start cfg_clk at about 430 ps, which is over the target. The 70 ps lag
costs cfg-to-core paths 70 ps of setup and asks core-to-cfg paths for 70 + 8 = 78 ps of minimum delay for hold.

Each rx_fclk tree is local to its lane's band, with the capture flops on one short branch, to meet 150 ps of insertion
and 25 ps of spread at the capture flops. The tx lanes' launch flops and u_fclk_buf hang on one leaf net per lane, as
described under Outbound lanes.

Flops and clock buffers use LVT. The Vt plan of the flow keeps SLVT below 25% of the cells.
