==========================
Sualocin-LRE specification
==========================

Sualocin-LRE is the loss recovery engine beside one port of a 400G SmartNIC. When the fabric trims a packet, the
receive pipeline passes us its header as a 40-bit record. We mark the hole in a per-connection bitmap, queue a pull for
it and release pulls as fast as each connection's credit allows. On the send side we hold every transmitted descriptor
in a replay ring, resend it when the peer pulls it and free it when the peer acknowledges it.

The block is one flat level in ASAP7. It runs on core_clk at 1.125 GHz and contains 18 SRAM macros. Its frozen RTL
synthesizes to 56,902 cells, the macros included. Ports, registers and the outcome of every collision are specified in
*Sualocin-LRE interface*, and what the surrounding chip must provide is in *Sualocin-LRE integration notes*.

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
   :widths: 24 18 22 36

   * - Unit (modules)
     - Clock
     - Memories
     - Job
   * - rx lane (lre_rx_lane, lre_lane_fifo), two
     - rx_fclk0, rx_fclk1 and core_clk
     - none
     - capture flops, lane enable, 16-entry FIFO with Gray pointers and a Gray drop count, lane reset sequence
   * - decoder (lre_decoder, lre_decoder_lane)
     - core_clk
     - none
     - FIFO reads, parity and format checks, a two-entry skid buffer per lane, steering
   * - bitmap engine (lre_bitmap_engine, lre_bitmap_bank)
     - core_clk
     - 8 x fakeregfile_128x64
     - bank issue, pull queue and credit reservations, masked bit writes, hole decision, sweep
   * - pull queue (lre_pull_queue)
     - core_clk
     - 2 x fakeram7_256x34
     - 512 pulls in order, three pushes and one pop per cycle, bypass when empty
   * - pacer (lre_pacer, lre_pacer_bank)
     - core_clk
     - 4 x fakeregfile_128x64
     - per-connection credit, credit return queues, at most one release per cycle
   * - replay ring (lre_replay_ring, lre_desc_buffer, lre_send_queue, lre_ring_flags, lre_resend_queue)
     - core_clk
     - 4 x fakeram_256x128
     - descriptor input buffer, four skewed ways of 256 sets, relocation, lookups, send-side and resend queues
   * - outbound lanes (lre_lane_arbiter, lre_tx_lane, lre_clock_forward)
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

The engine issues one record from each lane per cycle when the two records address different banks. When both address
one bank, lane 0 goes first and lane 1 follows in the next cycle, ahead of lane 0's next record, so lane 1 never waits
more than one cycle. Records of one lane are processed in their order.

An issued record goes into its bank's input flops, which drive the register file's read and write at the same edge.
The write changes only the record's bit, through the macro's bit write mask, so its data never depends on the read. The
value is decided at issue. A TRIM writes 1 only when it has reserved a pull queue entry, a TRIM_RETX writes nothing
when it has reserved one and 0 otherwise, and a LANDED writes 0. The read returns the word as it was before that edge,
and the old bit reaches the decision stage one cycle later. A record to the same word at any later edge, from either
lane, reads the updated bit, so the bitmap needs no forwarding register. This relies on the register file returning the old word
when a read and a write of one address meet at an edge, as our model of it does.

The plan had a read-modify-write with a forwarding register per bank. The masked write saves that 64-bit register, its
compare and a longer path after the read data.

Hole decision
-------------

Every TRIM and TRIM_RETX reserves a pull queue entry when it issues, if one is free. The decision then follows from the
old bit and from that reservation.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Record
     - Old bit
     - Entry reserved
     - No entry free
   * - TRIM
     - 0
     - set the bit, queue a pull
     - leave the bit clear, count the pull as dropped
   * - TRIM
     - 1
     - count a duplicate, give the entry back
     - count a duplicate
   * - TRIM_RETX
     - 1
     - keep the bit, return one credit, queue a pull with retrim set
     - clear the bit, return one credit, count the pull as dropped
   * - TRIM_RETX
     - 0
     - count a stale landing, give the entry back
     - count a stale landing
   * - LANDED
     - 1
     - clear the bit, return one credit
     - clear the bit, return one credit
   * - LANDED
     - 0
     - count a stale landing
     - count a stale landing

A pull that cannot be queued leaves no marked hole. The sender's retransmission timer will resend that packet, and a
marked bit would then return a credit that no pull had used. A TRIM_RETX on a clear bit finds its hole already
answered, by the landing of a timer retransmission or by a dropped pull, so it queues nothing and STALE_LANDINGS counts
it with the stale LANDED records. Every credit returned therefore answers exactly one pull of its hole, from the LANDED
or the TRIM_RETX of a retransmission. That pull has normally been released, but when the sender's timer resent the
packet it may still wait in the queue (see Pacer).

No receive-side record ever waits for the pull queue. LANDED records are the main source of credit, and a pull needs
credit, so a LANDED that waited for queue space could stall the engine for good.

Credit return queues
--------------------

A LANDED or TRIM_RETX may return a credit to the pacer bank of its connection (connection modulo 4). Each lane has a
queue of four return entries for each pacer bank, eight queues and 32 entries in all. When the bitmap engine issues a
lane's LANDED or TRIM_RETX, it reserves an entry in that lane's queue for the record's pacer bank. A record of the same
connection as the newest entry shares that entry, and its return is added there. A record of another connection takes a
new entry. While the queue holds four entries and the newest belongs to another connection, the lane holds the record
before its bitmap update, and MERGE_STALLS counts each cycle it is held.

The answer of a record, one credit or none, reaches its entry exactly three cycles after issue, because nothing stalls
after issue. The pacer serves only the head entry of each queue. An entry leaves the queue when it has no answer
outstanding and no credit pending. A return can therefore never find its entry taken, and no credit is lost.

An entry lives four cycles when its bank is free, so four entries let one lane issue a credit-returning record of a new
connection to one bank in every cycle. Only both lanes loading one pacer bank with a return per cycle each can fill a
queue, because the bank makes one write per cycle.

The plan and the first RTL had one merge entry per lane and pacer bank. With that, a lane's LANDED records of
different connections of one bank stalled each other, and the capacity run fell to 1.59 records per cycle.

Initialization sweep
--------------------

After a core reset, and when software writes CONTROL.REINIT, a sweep writes every word of every bitmap bank to zero
and writes every pacer state word with no pull unanswered, the limit set to DEFAULT_LIMIT and the three counts
cleared. Each bank takes one word per cycle. After the release of rst_core_n the engine is ready from the 132nd
core_clk edge.

The sweep starts at once. Records that the bitmap engine issued in the two cycles before it are discarded, and the pull
queue, the return queues and the pacer's state pipelines are emptied, because their contents refer to the old state.
Pulls already in the pacer's output queue still leave, and records held in the decoder are handled after the sweep. The
replay ring is not touched by a sweep.

Pull queue and pacer
====================

Pull queue
----------

The pull queue keeps 512 entries of 34 bits in two single-port SRAMs, even entries in bank 0 and odd entries in bank 1.
A flop write stage of eight entries takes up to three pushes per cycle, in this order: a requeued pull from the
pacer, then lane 0's new pull, then lane 1's. It writes up to two entries per cycle, one into each bank that is not
being read. A flop prefetch stage of four entries holds the next entries to pop, and its reads take precedence over
writes on a bank. When the write stage and both banks are empty, pushes go straight into the prefetch stage, and the
pacer can pop such a pull in the next cycle.

Pops, and with them requeues, stop while the write stage holds three or more pulls, which leaves both banks to the
writes. The eight entries then cover the pushes of the last open cycle and the requeues still in the pacer's pipeline.

The queue counts as taken every entry reserved by the bitmap engine, every pull it holds and every pull in the pacer's
state pipeline until its release. Only a release frees an entry, so a requeue always has room, and a new pull is
refused only when all 512 entries are taken. The bitmap engine sees the number of free entries, saturated at seven,
from a flop, and subtracts the reservations it made in the previous cycle, which that number does not yet hold. The
reservation is therefore exact and needs no margin. It errs towards full only by the entries of TRIMs that turn out to
be duplicates, which are given back three cycles after issue.

Pacer
-----

The pacer pops one pull per cycle into the pipeline of the connection's state bank. The connection modulo 4 selects one
of four banks and the connection divided by 4 selects the word. The 64-bit word holds the count of unanswered pulls,
the credit limit, and wrapping counts of pulls released, pulls deferred and credits returned. A connection has credit
while its unanswered count is below its limit. With credit, the pacer raises the count by one and puts the pull into a
four-entry output queue towards the lane arbiter. Without credit, it sends the pull back to the tail of the pull queue
and counts it as deferred. A later pull of the same connection can therefore overtake a deferred one.

Each credit return lowers the count by one. A limit that software lowers under pulls still out therefore takes effect
at once, and the connection releases nothing more until enough of those pulls have been answered. The bank stores the
credit, the limit less the count, as a signed 11-bit number in place of the count, so that a release decides on the
sign and the zero of one field of the fetched word, as with an unsigned credit. The indirect access converts between
the two, so software only ever sees the count.

Software changes a word with an adjust, an indirect command that the bank makes in its modify stage like a release or
a return. The adjust replaces the limit and moves the count by a signed change, which gives
credit_new = credit_old + (limit_new - limit_old) - change. The other counts are kept. Because it is made in order with
the releases and returns, no update of the word is lost. A read of the word followed by a write of it is not safe
under traffic, because every release and return between the two is lost. The write is kept for initialization and
tests.

Each state bank makes one operation per cycle, in this order of precedence: sweep, indirect access, credit return,
release. The two lanes' return queues of a bank take turns. The head of the pull queue is popped only when its bank has
no return waiting and the output queue has room for every pull in the pipeline.

A bank's pipeline has four stages. The read stage registers the address and reads the register file. The fetch stage
registers the word, the modify stage computes the new word from flops, and the write stage writes it. The register file
returns the old word for a read up to three cycles behind a write to the same word, so there are three forwarding
sources. The fetch stage takes the results two and three operations ahead from the write register and the register
behind it, and the modify stage takes the result one operation ahead from the write register. A release decides on
credit in the fetch stage, from the fetched credit, or from the new credit in the modify stage when the operation just
ahead addresses the same word. The modify stage then applies that registered decision.

A return is not clipped at a count of zero. When the sender's timer resends a packet whose pull still waits in the
queue, its landing returns a credit before that pull is released, and the count then falls below the released pulls
until the release. The count is below the connection's released and unanswered pulls only by its queued pulls whose
hole has already been answered, and each of them is released later and answered by nothing.

We size the field from that rule. One hole can hold several answered pulls in the queue at once: a TRIM queues a
pull, and each TRIM_RETX of the same PSN on the set bit queues another with retrim and returns a credit, as does a
landing of a timer resend. The number of holes does not bound the count, but the queue does. Every pull held, reserved
or in the pacer's state pipeline takes one of the 512 entries, the write stage included, so a connection has at most
512 answered pulls waiting. Pulls in the output queue have been released and are counted. This gives:

* count at least -512, because the released and unanswered pulls are never negative
* count at most 255, because a release raises it only below the limit in force
* credit from 0 - 255 = -255 up to 255 + 512 = 767

The 11-bit field holds -1024 to 1023. The bench reaches a credit of about 565 with 200 pulls of limit-0 connections
circulating, connection 5 at limit 255, one TRIM and 310 TRIM_RETX of one PSN. A 10-bit field wraps there, the
connection reads no credit and none of its pulls is released again. Software must not write or adjust a word to a
credit outside -1024 to 1023. With a limit of 0, a connection releases only pulls whose hole has already been
answered, and its other pulls circulate in the queue until software raises the limit.

The first RTL kept an unsigned credit and released whenever it was nonzero, so the limit field was never read. A limit
written lower under pulls still out never took effect, because each of those pulls still returned a credit.

Software reaches a connection's state word through the indirect access. To change a limit it sends an adjust with the
new limit and a change of 0. A record dropped at a full FIFO or with a bad parity leaves the count one too high when it
was a LANDED or TRIM_RETX on a set bit, and that bit set. To put that credit back, software first clears the bit with
a bitmap adjust and then sends a pacer adjust with the limit unchanged and a change of -1. The bit must be cleared
first, because a later landing on the still-set bit would return the credit again and leave the count one below its
pulls for good. A bitmap adjust writes one bit through the macro's bit mask, as a record does, so the other three
connections of the 64-bit word keep their changes. A bitmap read and write of the whole word would lose the bit
changes made by records between the two. An access takes one cycle of the bank and passes its four stages like any
other operation, so the pacer finishes it 5 core cycles after the request when no sweep is running.

Replay ring
===========

Storage and writes
------------------

The ring holds 1,024 descriptors in four ways of 256 sets, one way per bank. A flop per entry marks it occupied, and the
descriptor's own connection and PSN bits serve as its tag. Each bank has a hash of its own, the set being
(PSN[7:0] + offset) modulo 256, with an offset that depends on the connection alone. Consecutive PSNs of one connection
therefore take consecutive sets in every bank, and the fewer than 128 descriptors that one connection has in flight
never compete among themselves. With x = connection[7:0], shifts kept to 8 bits and k added by XOR when connection bit
8 is 1, the offsets are:

.. list-table::
   :header-rows: 1
   :widths: 10 66 24

   * - Bank
     - Offset from x
     - k
   * - 0
     - x with its bits reversed
     - 0x5A
   * - 1
     - u XOR (u << 3), where u is x with its two nibbles swapped
     - 0xC3
   * - 2
     - u XOR (u << 2), where u is x with each nibble reversed in place
     - 0x96
   * - 3
     - x XOR (x << 1) XOR (x << 5)
     - 0x3C

A descriptor enters a two-entry input buffer. desc_ready comes from a flop that says the buffer has room, so no path
runs from the descriptor port into the ring. That flop clears only at the first core_clk edge of a core reset, so the
port gates it with the core reset synchronizer's output, which falls with rst_core_n. No descriptor is therefore taken
at the edge that clears the buffer. An entry is loaded, written and freed in three cycles, so the port takes at most two
descriptors every three cycles. The ring makes one operation per cycle, in this order of precedence: indirect access,
relocation write, lookup, descriptor write. A write takes the first free entry, in bank order, among its four
candidates. A write does not see the frees of lookups issued in the three cycles before it.

When all four candidates are occupied, the write turns into a relocation read of the four occupants. Each occupant has
three other places, one in each other bank, and the first occupant in bank order with a free place moves to the
lowest-numbered of its free places, while the new descriptor takes its old place. Both banks are written in one cycle,
about nine cycles after the write was issued. Descriptor writes wait meanwhile, and lookups go on. The moving entry
stays in its old place until the relocation write. An ACK of the moving entry that is still ahead of that write cancels
the relocation, and the descriptor is tried again. A descriptor waits in the buffer only when no one-step move exists,
and SET_FULL_WAITS counts it once. It is tried again after any entry has been freed, and it never holds up the other
buffer entry. Its retry becomes a relocation read that blocks descriptor writes for five cycles, so an entry that is not
waiting is written first, and two re-armed waiting entries take turns. Otherwise a free every few cycles would re-arm
the waiting entry before writes reopen, and the other entry would never be written.

The plan had one hash for all banks. Five descriptors of different connections on one set then filled its four ways
while most of the ring was empty.

Lookups
-------

A PULL or an ACK reads its four candidate entries, one in each bank, and compares the stored connection and PSN. The
comparison also covers both input buffer entries, a write in progress and a relocation in flight, and it takes effect
in the cycle after issue. It sees every descriptor accepted before that cycle and the result of every earlier lookup. On
a match a PULL sends the descriptor to the resend queue, from the ring or from the buffer, and the descriptor stays
held. On a match an ACK frees the entry, or deletes the descriptor from the input buffer. A PULL or ACK with no match is
counted as stale.

Each lane has a four-entry send-side queue in front of the ring, and the ring takes one lookup per cycle from the two
queues in turn. A lane's PULLs and ACKs are looked up in their order. A PULL is issued only while the resend queue, six
descriptors with its head, has room for every PULL in flight, and not in the cycle after a descriptor write is issued
(nor in the second cycle when that write became a relocation read). When a lane's queue is full, the decoder stops
reading that lane. The sustained rates are derived under Latency and rate.

Software can read the tag of an entry and free it through the indirect access. A free names the descriptor by its
connection and PSN and is looked up in its four places as an ACK is, because a relocation can move the descriptor, and
put another in its place, between the tag read and the free. The ring makes the access after the PULLs and ACKs that
were queued at the request and after any relocation in flight, because a free between a relocation's read and its write
would let the moving entry outlive the free. From the request until the access is made, descriptor writes stop and
desc_ready is low, so no new relocation starts. The send-side queues stay open and later lookups go on, in either order
with the access, so the decoder never stops reading a lane for it. A tag read shows the entry with the frees of every
lookup ahead of it applied.

The first RTL drained the send-side queues, the pipeline and the input buffer with the send-side queues closed. Two
relocations and the access then took about 28 core cycles, and lanes loaded with PULLs and ACKs dropped records at
their FIFOs, LANDED records among them.

Outbound lanes
==============

The lane arbiter gives a pull the lowest-numbered free lane, and a resent descriptor the lowest-numbered lane that is
left. Only one descriptor starts per cycle, so at most one lane is in a second beat and a pull never waits. A descriptor
waits while a pull and the other lane's second beat take both lanes. Each lane numbers its valid beats modulo 16 from 0
after a core reset, so the receiver can detect a lost beat.

Each lane's 72 bits leave through identical cells at the east edge. The kit's flops have only a QN output, so the
launch register holds the complement of the beat (reset to all ones), and the QN pin of each launch flop (SDFHx4, SLVT)
drives the bit's port buffer (BUFx6f, SLVT) with no inverter between them. The scan path hangs behind a buffer of its
own, so every flop drives the same load. A row holds at most two bits, in the row of their pins or the nearest row with
room. The two flops of a row meet at one junction common to every bit row, with the east flop mirrored so that both QN
pins stand at the junction, and both port buffers follow the east flop, so that every bit has the same wires. The
launch flops and the forwarded clock hang on one leaf buffer per lane (BUFx24), centred on the flops' clock pins. The
forwarded clock tx_fclkN passes lre_clock_forward (one BUFx2 and u_fclk_buf) and a port buffer equal to the data's,
alone in the row of its clock pin.

Both paths are derated from the leaf net on, so the unshared delay is kept as short as the cells allow and the lanes
use SLVT, unlike the rest of the flops. The data path holds the flop's clock-to-output delay and the port buffer, and the
clock path the chain's delay, and the window is centred when the data leads the clock by 9.35 ps. After the tree
is built the flow trims the threshold of each cell of the clock chain until the lane's setup and hold slack are even
at SS, and adds a delay buffer ahead of the chain only while hold slack still exceeds setup slack. The cells from the
flops to the pins and the clock chain are then kept from later repair. On the routed design the timing ECO times
every threshold variant of each chain at SS and at FF, each corner in a session of its own, and keeps the variant
whose worst slack over both corners is highest.

The launch register carries the keep attribute, which synthesis moves onto its flops, so that no launch flop is merged
with an equal register. The first RTL had neither the complement nor the attribute, and synthesis merged the flop of
bit 65 (the beat type) of each lane with a register of the lane arbiter, which left the pin on a buffered chain that
also fed the arbiter.

The window at the pins is checked as a same-edge comparison of each data pin against tx_fclkN (multicycle 0 for setup,
-1 for hold), at SS and FF. Its derivation is in *Sualocin-LRE interface*, section Port timing.

Configuration and counters
==========================

The AXI4-Lite slave runs on cfg_clk with a 12-bit byte address and 32-bit data. Registers and counters live in the core
domain. cfg_clk is core_clk divided by two with a known phase, so every transfer between the two domains is a timed
synchronous path without a synchronizer. A phase flop in the core domain toggles with the divider. Every core flop that
the cfg_clk side samples changes only on the core_clk edge between two cfg_clk edges, at a core reset too, and the core
side samples the slave's request only on those edges, so each value is stable across every cfg_clk edge. The same phase
leaves the block as cfg_phase, a registered core_clk output at the north edge, so that an AXI master on the chip's
core_clk launches and samples on the block's cfg_clk edges.

The registers hold the lane enables, the default credit limit, status, the indirect access and 29 event counters. The
counters are 32 bits wide and wrap. Indirect access reaches the bitmap words, the pacer state words and the replay ring
tags. An adjust writes one bitmap bit, or changes a pacer word's limit and count in place, in order with the traffic. The register map and the ordering of an indirect access against traffic are in *Sualocin-LRE interface*.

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
     - core_clk itself when test_mode is 1, stops high while the core domain is in reset
   * - rx_fclk0, rx_fclk1
     - ports, forwarded with each inbound lane
     - 1.0 ns
     - asynchronous to core_clk and to each other. Timing is closed at 1.0 ns. The logic supports any period of
       0.444 ns (half of core_clk's, the limit of the two-bit drop count) or longer. A lane faster than core_clk fills
       its FIFO and drops records, which are counted. The capacity run clocks the lanes at 550 and 600 ps in zero-delay
       simulation to keep the FIFOs full.
   * - tx_fclk0, tx_fclk1
     - generated clocks on the output ports, from core_clk
     - 0.8889 ns
     - forwarded with each outbound lane

Crossings are limited to the two FIFOs (Gray pointers through two-flop synchronizers, with data words qualified by them),
the Gray drop counts, the four resets, the lane clears and the lane enables, which are quasi-static. Each crossing is
bounded by set_max_delay of the shorter of its two periods (0.888 ns) with set_false_path -hold.

A record with rxN_valid = 1 at rising edge E0 of rx_fclkN is captured at E0 and written into the FIFO at the next
rising edge E1. The decoder sees it after the second core_clk rising edge after E1 and pops it at the third, a core_clk
edge at the same instant as E1 not counted. At the specified periods the pop is the fourth or fifth core_clk edge after
E0, as measured in simulation. In silicon the first synchronizer stage can add one core_clk edge.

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
flop takes a synchronous reset from those synchronizers. The exceptions are the FIFO write pointers and their Gray
copies, the drop counts and the reset synchronizers themselves, which must act while a lane clock is stopped. A
synchronizer's output falls at any instant, so flops that must all see a reset edge alike take the fall through a flop
of their own, one edge late: the AXI slave through a cfg_clk copy of each of its two synchronizers' outputs, and the
divider and cfg_phase flops through a core_clk copy of the core reset. Their releases pass at once.

No port accepts a transfer while the logic behind it is in reset. The table gives the effect of each reset alone.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Cleared
     - Kept, and what follows the release
   * - rst_core_n
     - every core_clk flop, the divider (cfg_clk stops high), the registers and counters, the pull queue, the replay
       ring's occupied flags and queues, the outbound lanes (idle beats, sequence numbers 0), the FIFO read sides, and
       both FIFO write pointers and drop counts through their lane clears
     - the AXI slave and the rx capture logic. An access that the slave had handed to the core side is answered with
       the core side's response if that came before the cfg_clk edge after the assertion, and otherwise with OKAY and
       read data 0. Its write is lost or undone either way. One handed over at the cfg_clk edge that ends the core
       cycle of the assertion is answered with OKAY and read data 0, and its write is lost; accesses not yet handed
       over by then are made after the sweep. After the release the sweep runs, and desc_ready and the AXI ready outputs stay low until it ends.
   * - rst_cfg_n
     - the AXI slave alone, with any response it was presenting
     - core state and traffic. An access that had reached the core side is made there, and the core side never waits
       for the slave. The AXI ready outputs rise at the third cfg_clk edge after the release.
   * - rst_rxN_n
     - lane N's capture logic, which discards what arrives, and lane N's FIFO, which the core side empties
     - every counter and all core state. Lane N's reads resume when its FIFO reads empty after the lane clear.
   * - CONTROL.REINIT
     - the bitmap banks, the pacer words, the pull queue and the return queues, by a new sweep
     - registers, counters and the replay ring. desc_ready is low and the decoder reads nothing until the sweep ends.

A lane reset never clears a pointer asynchronously while the core side may be reading. The core side synchronizes
rst_rxN_n into core_clk, stops reading that lane and raises lane_clear from a flop two cycles later, so that drops seen
just before the reset still reach the counters. The write pointer, its Gray copy and the drop count are cleared by a
reset synchronizer in the rx domain, whose asynchronous clear is lane_clear or the core reset and whose release is
synchronous to rx_fclkN. The read pointer and the read side's synchronizer stages are cleared synchronously in core_clk
while lane_clear or the core reset is active. Reads resume only after lane_clear has fallen and the FIFO reads empty.
The capture logic has its own reset synchronizer from rst_rxN_n, and the lane writes nothing into its FIFO until both
rx-side synchronizers and the lane enable synchronizer have released. A lane reset works with the lane clock stopped.

Latency and rate
================

Trim to pull
------------

The table gives the pipeline as built, counted in core_clk edges from the edge at which the decoder pops the FIFO,
without contention and with credit available.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Edge
   * - FIFO popped, parity and type checked, record in the decoder's head register
     - 0
   * - bank, pull queue and return queue decided, record in the bank's input flops
     - 1
   * - register file read and masked bit write
     - 2
   * - old bit to the hole decision, pull registered for the queue
     - 3
   * - pull in the prefetch stage of the empty queue (bypass)
     - 4
   * - pull popped into the state bank's address flops
     - 5
   * - state word read
     - 6
   * - credit decision, pull in the output queue
     - 7
   * - lane chosen, beat in the launch flops at the pins
     - 8

The latency from FIFO pop to pin is 8 cycles against the cap of 12. The SRAM read path sets the stage
budget. Clock to rd_out is 218 ps in a typical-only view, or 240 ps with its 10% derate. Of the roughly 760 ps of logic
that a stage offers at SS, a stage that starts at an SRAM output keeps about 520 ps, or some 20 gate levels of 25 ps.
These figures, like every SRAM timing in this document, are estimates.

The bench measures FIGURE trim_to_pull_cycles at the pins, 12 or 13 core_clk edges from capture to launch, and
subtracts three. That is one edge less than the shortest crossing stated under Clocks, so its figure of 10 is an upper
bound.

Throughput
----------

Two lanes at 1.0 GHz deliver at most 2 x 1.0 / 1.125 = 1.78 records per core cycle. The engine's capacity of two records
per cycle therefore shows only when both FIFOs are backlogged, and the bench's capacity run clocks the lanes at 550 and
600 ps. It prints FIGURE spread_records_per_cycle, the records retired per core cycle while both FIFOs hold a record,
with lane 0's TRIMs on bitmap banks 0 to 3, lane 1's LANDED records on banks 4 to 7 and at most one pull-producing record
per cycle. It also prints FIGURE single_connection_records_per_cycle, with both lanes sending to one connection. The
workload run keeps every clock at its specified period, prints neither figure and gives the activity for power.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (bench run)
     - Goal
     - Measured
     - MERGE_STALLS
   * - spread_records_per_cycle (capacity)
     - at least 2.0
     - 2.000
     - 0
   * - single_connection_records_per_cycle (capacity)
     - at least 1.0
     - 1.998
     - 0
   * - trim_to_pull_cycles (latency)
     - at most 12
     - 10
     -

Send side
---------

The ring makes one operation per cycle, a descriptor that needs a relocation takes a second one, and a resend occupies a
lane for two beats. With r PULLs, a ACKs and w descriptors per core cycle and p pulls released by our own pacer, the
send side keeps up while

- w <= 2/3, the input buffer,
- r + a + 3w/2 <= 1, counting a relocation as a further w: no lookup is issued in the cycle after a descriptor write,
  since a PULL waits there and each lane's lookups go in their order, and two writes from the input buffer share that
  cycle, and
- 2r + p <= 2, the two outbound lanes.

In steady state every descriptor is acknowledged once, so a = w and the highest sustained PULL rate is
min(1 - 5w/2, 1 - p/2) per core cycle. With no new descriptors and no pulls of our own it is one PULL per core cycle. Above
that, the send-side queues fill, the decoder stops reading the lane, and records on that lane are dropped at its FIFO.

A PULL reaches the pins as the first descriptor beat 7 cycles after its FIFO pop, with an idle ring and a free lane.

Model checks
============

The protocol is model-checked in Murphi. make model runs two models with rumur on four threads, and its last run found
no error in either.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Model
     - Size
     - States
     - Time
   * - messages
     - 2 connections of 1 PSN, limit 1 that an adjust may lower to 0 once per connection, a record FIFO of 2, a pull
       queue of 2, an input buffer of 2, a ring of 2 sets in 2 ways with a hash per way
     - 506,900
     - 23 s
   * - pipeline
     - 3 connections of 2 PSNs, 2 lanes, 2 bitmap banks of 2 words, 2 pacer banks, return queues of 2 entries, a pull
       queue of 3 with the write stage of 8 that stops pops at 3, 3 records per run
     - 951,669
     - 190 s

The message model holds the sender, the network, the record FIFO, the bitmap, the pull queue, the pacer and the replay
ring at the message level. The sender's timer may resend a packet whenever nothing of that PSN is in the network, also
while its pull waits in the queue. A message that a state does not expect is an error, for example a PULL or an ACK
for a PSN never sent, or an ACK that finds no descriptor on its first arrival. Software may lower a connection's limit
once, at any time, by an adjust that keeps the count as one step. The count's type runs from minus the queue size to
the limit, because the queue and not the holes bounds the answered pulls waiting. The model checks that the count
equals the released pulls not yet answered less the queued pulls already answered, that no release leaves more
released pulls unanswered than the limit in force plus the queued pulls already answered, that the credit stays
between minus the limit and the limit plus the queue size, that a set bit has exactly one unanswered pull and a clear
bit none, and that a descriptor is held in exactly one place from its transmission to its ACK. It also checks that every PSN is finally
acknowledged with no pull unanswered and the queue empty. Two connections of two PSNs did not finish in five minutes,
so make model runs one PSN per connection. The same model with one connection of two PSNs, which covers the order of
PSNs within a connection, was run once outside make model and found no error in 88,711 states.

Each rule in the table below was switched off in a copy of the message model, and the copy failed as shown.

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Rule
     - Failure without it
     - Review case
   * - TRIM_RETX on a set bit returns one credit
     - a set bit has two unanswered pulls
     - R1
   * - a pull that cannot be queued leaves no hole
     - a set bit has no unanswered pull
     - S5
   * - lookups compare the input buffer
     - an ACK finds no descriptor on its first arrival
     - S1
   * - TRIM_RETX on a clear bit is stale
     - a PSN is never acknowledged with all credit back
     - M1
   * - credit returns are not clipped at a count of zero
     - the count invariant fails
     - M1
   * - a release compares the count with the limit in force
     - a release beyond the limit after the limit is lowered
     -
   * - the limit is lowered by an adjust, not by a read and a later write-back of the count read
     - the count invariant fails (214 states)
     -

With a record that waits for a full pull queue, the model found no error, because at this size the queue is never full
while a record needs an entry. R2 is therefore covered by the bench alone.

The model found one fault in the rules as first written (M1 in *Sualocin-LRE design review*). When the sender's timer
resends a packet whose pull still waits in our queue, the LANDED of that retransmission returns a credit before the
pull is released. With returns clipped at the limit (a count clipped at zero) this credit was lost, and the pull, once
released, was answered by nothing, so the connection kept one credit less for good. A TRIM_RETX on a clear bit, which
then acted like a TRIM, marked an answered hole again and queued a pull that nothing would answer. The two M1 rules of
the table fix this together, and the copies above show that either one alone fails. A timer that resends while an
earlier copy of the packet or its PULL is still in the network is outside the model, and the integration notes exclude
it.

The writer of the message model had to decide which pull an early return answers. It answers the released pull of its
hole if there is one, else the oldest queued pull of that hole not yet answered, and a return that finds neither is an
error.

The pipeline model steps the bitmap engine, the return queues, the pull queue and the pacer's state banks cycle by
cycle, with the stalls and forwarding of the RTL and with its tables scaled down. Two connections of one pacer bank
fill a return queue of two entries. Against a sequential reference it checks every old bit read, every credit that a
state bank reads, that no credit return is lost, that no return queue overflows and every answer reaches its own
entry, that the pull queue keeps order and holds each pull once with an exact count of taken entries, and that records
and returns drain. Copies without the lane 1 bank wait, without the return queue's full check or without the oldest
forwarding source of a state bank fail, and so do copies with the old TRIM_RETX bit write or with a clip at the limit.
An earlier version of this model, which followed the plan, showed that a write stage of three entries overflows whether
pops stop or not. The RTL's write stage has eight entries and stops pops at three.

The pipeline model's state banks have the RTL's four stages, read, fetch, modify and write, with its three forwarding
sources, and the release decides on credit at the fetch stage as in the RTL. Its banks hold the credit, the limit
less the count, as the RTL's do, with a fixed limit. A check holds each release's decision to
the credit in bank order, and a copy without any one of the three forwarding sources fails it. With a queue of 3 the write stage never reaches its stop count,
so its bound of eight entries rests on the argument under Pull queue and on the bench. The models leave out the
decoder, the outbound lanes, the lane FIFOs and resets, the sweep and the indirect access, loss in the network,
relocation in flight, and the order between the two lanes on the send side.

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

RTL freeze
----------

The RTL was frozen at commit 6149bb4. From freeze on, an RTL change needs a reason from a report, a review or a
failing test, and its run record gives that reason. Two sets of changes have been made since. For the sign-off
gate-level runs, the AXI slave masks bvalid and rvalid until its reset has ended, because cfg_clk has no edge while
the core reset holds the divider (commit fb1e1b6). For the review of the departures from the plan (D1 to D4 in
*Sualocin-LRE design review*), the pacer keeps a count of unanswered pulls against the limit with an 11-bit field and
an ADJUST command, the replay ring's input buffer writes an entry that is not waiting first and gates desc_ready with
the core reset, and an indirect ring access no longer closes the send-side queues (runs/013-review-of-departures.rst).
The outline below stays that of the frozen netlist, which the die area goal holds.

The outline is derived from the frozen netlist. Synthesis (our own Yosys flow at SS) gives 56,902 cells, the 18 macros
included, and 16,760 um2 with the macros at their Liberty areas. Scan insertion swaps 10,348 flops for SDFH, and the
floorplan script then counts the netlist from the LEF and estimates the taps.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item, as the floorplan script counts it
     - Area (um2)
   * - standard cells after scan insertion
     - 7,977.5
   * - tap cells, estimated
     - 355.2
   * - macros
     - 9,738.8
   * - total
     - 18,071.5
   * - core at 52% utilization
     - 34,753

At 1.3 to 1 with the long side east to west, and rounded to rows and sites, the core is 212.706 x 163.620 um
(34,803 um2). A margin of eight rows on each side makes the die 217.026 x 167.940 um. The plan's estimate of 6,000 um2
of standard cells gave 198 x 153 um.

The placed tap cells take 168.0 um2 (5,763 of them), less than the estimate, so the placed design starts just under 52%.
Clock trees, hold buffers and repair add to it. The measured areas of each stage are in the run records, and the README
gives those of the latest full run. The plan's size of about 50,000 placed instances is corrected here from the runs.
After placement and repair the block has about 56,500 instances, 5,763 of them taps (run place-4), and about 71,000
after the clock trees and their repair (run cts-2). No logic is added or removed to move the count.

Placement
---------

The floorplan follows the data from west to east. Macro pins are all on one vertical edge in M4 (the west edge in R0),
so macros are placed only R0 or MY, with the pin edge towards the logic that uses them. The script shares the width left
by the macros and two back-to-back gaps of 4 um among the rx band and the channels in the plan's proportions
(22, 24, 19, 12 and 12).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Column, west to east
     - Width (um)
     - Contents
   * - rx band
     - 25.7
     - capture flops and FIFOs, lane 0 in the north half and lane 1 in the south half
   * - bitmap column A
     - 8.36
     - four banks, MY, pins east
   * - bitmap channel
     - 28.0
     - decoder, bank issue and decision logic
   * - bitmap column B
     - 8.36
     - four banks, R0, pins west
   * - pacer column
     - 8.36
     - four banks, MY, pins east, abutting bitmap column B
   * - pacer channel
     - 22.2
     - pacer and pull queue logic
   * - pull queue column
     - 8.93
     - two banks, R0, pins west, at mid height
   * - gap
     - 4.0
     - back to back
   * - replay pair 0
     - 47.4
     - banks 0 (MY) and 1 (R0) around a 14.0 um channel with the way comparators and the read multiplexer
   * - gap
     - 4.0
     - back to back
   * - replay pair 1
     - 47.4
     - banks 2 (MY) and 3 (R0) in the same way, bank 3 flush with the east core edge

Each regfile column holds its four banks with 7.3 um between them and half that at the core edges. The two pull queue
banks stand 7.3 um apart at mid height, from 36.2 um to 127.5 um. The replay banks are raised 15 um off the south edge,
which leaves a row of descriptor input registers under them beside the descriptor pins. Their tops are at 99 um, and the
tx band of 50 um above them along the east edge holds the lane arbiter, the final replay read multiplexer and both tx
lanes. The 128-bit read data therefore runs north over a short distance, and neither the read bus nor the 72-bit lanes
cross the macro field eastward.

The gaps between stacked macros carry soft blockages, because their wires cross the columns there. The floorplan script
finds objects by query and stops when a channel, a gap or the tx band does not fit. A check in CI holds the placed
design to the utilization, outline, keep-outs, pin sides, macro orientation, macro pin access, scan chains and routing
layers.

Every SRAM signal pin is an M4 bar at the M4 track pitch, so each macro is moved in y by less than half a pitch to put
its pins on the M4 tracks. With pins off the track grid the detailed router found no access point on some of them.
For the same reason no rail via stack stands within 3 um of a pin edge, over the edge's span. Those stacks would land
on M3 and M4 across the tracks that reach the pins, and the rails keep their stacks on the next straps.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - west
     - lane 0 (rx_fclk0, rx0_valid, rx0_data) centred on the north half and lane 1 on the south half, each clock pin in
       the middle of its data pins, rst_rx0_n and rst_rx1_n at the north end of their lanes
   * - east
     - both outbound lanes in the tx band above the replay banks, lane 0 above lane 1, each tx_fclkN in the middle of
       its 72 data pins
   * - south
     - core_clk, rst_core_n and rst_cfg_n at the middle, the descriptor port under the replay banks
   * - north
     - the AXI4-Lite ports and cfg_phase between the pacer column and the east edge, with test_mode, scan_en, scan_in
       and scan_out above the rx band

Power grid and layers
=====================

The grid uses M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M8 straps 0.6 um wide at a 5.4 um pitch and M9
straps 1.6 um wide at a 21.6 um pitch over the whole block, with the supply pins on M9. M8 runs the same way as M6, so
the mesh drops to the M5 straps, and M6 and M7 carry supply only in those via stacks. A stack's M6 landing is as tall
as the M8 strap above it is wide, and the design rules allow no M6 shape taller than 640 nm, so the M8 straps are
0.6 um wide (534 nm landings) and repeat at the M5 pitch; the first full layouts had 1.6 um M8 straps at a 21.6 um
pitch, whose 1,574 nm landings broke that rule, and a static drop of 3.15% and 3.53%. The SRAMs' M4 supply bars
connect to the M5 straps. Signals and clocks route on M2 to M7.

The top level reserves a third of the M7 tracks across the block for its MAC-to-host buses. M7 runs north to south, and
routing blockages keep our signals out of bands 3.6 um wide every 10.8 um, placed between the M5 strap pairs so that no
supply via lands in one. The present core holds 20 bands. The global router's M7 capacity is reduced to match. The
reservation costs the block's east-west buses nothing, and the data flow keeps those on M4 and M6.

Static IR drop must stay within 3% of the supply on each rail at the workload's power, which is 21 mV at the nominal
0.7 V. The macros count at their stated analysis power, 12 x 4.0 + 4 x 7.0 + 2 x 2.5 = 81 mW in total, or 116 mA at
0.7 V. The standard cells count at the power of the workload run, which the sign-off power check gives on the routed
design: 193.0 mW in all with the macros in run final-3, an estimate, as the SRAMs have typical views only.

Clock trees
===========

The core_clk tree starts at its south pin and balances flops and SRAM clock pins together, to 80 ps of skew and 350 ps of
insertion.

The tree builder puts the 162 clock gates on a tree of their own and pads both that tree and the register tree with
chains of delay buffers from its own latency model. Those pads set both the insertion and most of the skew, so the
flow removes them and balances the tree again from timed arrivals at SS. A subtree whose earliest sink comes more than
60 ps before the latest sink of the whole tree gets BUFx4 cells ahead of its driver, as many as its own latest sink
allows, and a subtree that cannot move as a whole is taken child by child. The clock gates are ICGx2 in LVT, and the
tree builder's sink clusters use BUFx12f. Each SRAM clock pin pair has a BUFx8 of its own beside the pins.

Routed clock nets do not keep that balance: the tree stage balanced the sinks to 68.6 ps on estimated wires and the
routed design read 150.0 ps of skew (run final-3). The global routing stage therefore balances again on global-route
parasitics. It splits every tree net whose slowest register clock pin passes 60 ps of slew at SS with a BUFx12f at its
sinks, runs the same balance, puts the divider flop behind a buffer of its own, and delays the rx capture branches
until the capture flops lie within 35 ps of their domain's mean arrival, against sign-off's 50 ps. Any other register
of a lane clock more than 35 ps before that mean gets buffers of its own. The same stage repairs hold with margin, once
with the functional constraints and once with the shift constraints at FF for the scan inputs and the rx capture
inputs, where cfg_clk flops are clocked from core_clk through the test multiplexer and the rx data ports have no
minimum delay.

What routing still moves is taken back in the ECO stage by threshold-voltage swaps alone, which keep every wire
because the L, R and SL variants of a cell share outline and pins. The deepest LVT cell above the latest core_clk sink
goes to SLVT, one at a time, until the latest sink is 340 ps after the clock pin, and a swap that adds negative hold
slack is undone. Setup at SS is then mended by swaps on the data paths, and what remains by swapping the clock leaf
drivers of the failing registers one step, as hold is too. Hold that the leaves cannot mend is taken from the data
path: the launch register and each cell of a failing path go one step slower (SLVT to LVT, LVT to RVT), each kept only
if hold improves and setup loses nothing (runs/023). Last, the drivers of pins near the slew limit go to SLVT. On final-5's routed database this took the core_clk skew and
insertion at SS from 82.9 and 367.5 ps to 64.9 and 349.5 ps and setup from -27.2 ps to no miss (runs/021).

The divider is clocked from a tap near the root of the core_clk tree and kept out of leaf balancing. cfg_clk gets its own
tree from u_cfg_clk_buf, so that its leaves arrive about 70 ps after the core_clk leaves and within 420 ps of the
core_clk pin. A divider on a balanced leaf would start cfg_clk at about 430 ps, which is over the target. The 70 ps lag
costs cfg-to-core paths 70 ps of setup and asks core-to-cfg paths for 70 + 8 = 78 ps of minimum delay for hold. The core
flops that the cfg_clk side samples change only between cfg_clk edges, so the same-edge hold check on those paths is
pessimistic.

Each rx_fclk tree is local to its lane's band, with the capture flops on one short branch, to meet 150 ps of insertion
and 25 ps of spread at the capture flops. The tx lanes' launch flops and u_fclk_buf hang on one leaf net per lane, as
described under Outbound lanes.

Flops and clock buffers use LVT, the outbound launch cells and the ECO's clock swaps aside. The Vt plan of the flow
keeps SLVT below 25% of the cells, and the first synthesis has 11.7%.

Scan enable and chain order
===========================

The scan enable reaches 10,514 pins, the SE pins of 10,353 scan flops and 161 clock gates. Placement builds it as a
tree on the placed pins, after the chains are stitched and before repair. The pins are halved at the median along the
longer side of their box until a group has at most 48 pins within 60 um (half perimeter), and each group gets a
BUFx12f at its centroid. Above the leaves the same halving gives four branches per buffer within 60 um (BUFx4, BUFx6f,
then BUFx8), a longer branch gets BUFx8 repeaters, and the port buffer is a BUFx12f. Buffers that global placement had
put on the net are taken out first, as the stitch moves every flop's SE pin. In run scan-1 the tree has 392 buffers,
at most 42 loads on a net and 96.4 ps of slew at SS on placement estimates, and no scan_en pin passes 320 ps when
scan-2's database is routed globally.

The stitch sorts each domain's flops along a Hilbert curve and cuts them into chains of equal length. Flops of
different clock gates lie side by side, so that order passes from one clock leaf to another at more than half of the
hops, and each such hop is a shift path whose hold check spans the skew between two leaves. Once the trees are built,
each chain keeps its flops, its head and its tail, and is walked again from the head to the nearest next flop, where
a flop on another leaf counts 10 um further away. In run scan-2 the chains cross leaves 1,311 times against at least
1,181, and hold repair at FF inserts 4,135 buffers, against 8,401 with the stitch's order.
