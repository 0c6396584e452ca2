======================
Sualocin-LRE interface
======================

This is what the block shows at its ports and registers. The design behind it is described in *Sualocin-LRE
specification*. The top module is lre with the parameter BITMAP_BANKS, which must be 8.

Ports
=====

The ports are listed in the order of the module header. Edge is the clock edge on which the block launches an output
or samples an input. Every transfer on a valid/ready pair happens at a rising edge at which both are 1.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 12 10 34

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Side
     - Meaning
   * - core_clk
     - in
     - 1
     -
     -
     - south
     - 1.125 GHz from the chip PLL, at the middle of the edge
   * - rst_core_n
     - in
     - 1
     - async
     - low
     - south
     - core domain reset
   * - rst_cfg_n
     - in
     - 1
     - async
     - low
     - south
     - AXI slave reset
   * - rst_rx0_n, rst_rx1_n
     - in
     - 1
     - async
     - low
     - west
     - inbound lane resets, each beside its lane
   * - rx_fclk0
     - in
     - 1
     -
     -
     - west
     - lane 0 forwarded clock, 1.0 GHz, in the middle of lane 0's pins
   * - rx0_valid
     - in
     - 1
     - rx_fclk0
     - rising
     - west
     - a record is present
   * - rx0_data
     - in
     - 40
     - rx_fclk0
     - rising
     - west
     - inbound record, north half of the edge
   * - rx_fclk1, rx1_valid, rx1_data
     - in
     - 1, 1, 40
     - rx_fclk1
     - rising
     - west
     - lane 1, as lane 0, south half of the edge
   * - tx_fclk0
     - out
     - 1
     - core_clk
     -
     - east
     - lane 0 forwarded clock, in the middle of lane 0's pins
   * - tx0_data
     - out
     - 72
     - tx_fclk0
     - rising
     - east
     - outbound beat, captured by the receiver on the falling edge of tx_fclk0
   * - tx_fclk1, tx1_data
     - out
     - 1, 72
     - tx_fclk1
     - rising
     - east
     - lane 1, as lane 0, below lane 0
   * - desc_valid
     - in
     - 1
     - core_clk
     - rising
     - south
     - a descriptor is offered
   * - desc_data
     - in
     - 128
     - core_clk
     - rising
     - south
     - descriptor
   * - desc_ready
     - out
     - 1
     - core_clk
     - rising
     - south
     - the input buffer has room, from a flop. Low until the engine is ready and during a replay ring indirect access.
   * - s_axi_awvalid, s_axi_awaddr / s_axi_awready
     - in / out
     - 1, 12 / 1
     - cfg_clk
     - rising
     - north
     - write address channel
   * - s_axi_wvalid, s_axi_wdata, s_axi_wstrb / s_axi_wready
     - in / out
     - 1, 32, 4 / 1
     - cfg_clk
     - rising
     - north
     - write data channel
   * - s_axi_bvalid, s_axi_bresp / s_axi_bready
     - out / in
     - 1, 2 / 1
     - cfg_clk
     - rising
     - north
     - write response channel
   * - s_axi_arvalid, s_axi_araddr / s_axi_arready
     - in / out
     - 1, 12 / 1
     - cfg_clk
     - rising
     - north
     - read address channel
   * - s_axi_rvalid, s_axi_rdata, s_axi_rresp / s_axi_rready
     - out / in
     - 1, 32, 2 / 1
     - cfg_clk
     - rising
     - north
     - read data channel
   * - cfg_phase
     - out
     - 1
     - core_clk
     - rising
     - north
     - phase of cfg_clk, from a flop (see cfg_phase below)
   * - test_mode, scan_en
     - in
     - 1
     - static
     -
     - north
     - 0 in func, 1 in shift, at the west end
   * - scan_in
     - in
     - 10
     - chain clock
     - rising
     - north
     - chain inputs, unread until the chains are stitched
   * - scan_out
     - out
     - 10
     - chain clock
     - rising
     - north
     - chain outputs, 0 until the chains are stitched

Bits 7 to 0 of scan_in and scan_out serve the eight chains of core_clk and cfg_clk, bit 8 the chain of inbound lane 0
and bit 9 that of lane 1. The block has no AXI protection ports.

Port timing
===========

Input and output delays of the descriptor and AXI ports are counted from the mean clock arrival at the block's port
registers. The lanes are timed against their forwarded clock at the pin. Setup uncertainty is 3% of the period and
hold uncertainty 8 ps on every clock, tx_fclk0 and tx_fclk1 included (26.7 ps and 8 ps).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Ports
     - Outside
     - Inside budget
   * - rx0_*, rx1_*
     - valid from 320 ps before to 320 ps after the rising edge of rx_fclkN at the pins (input delay 0.320 ns min,
       0.680 ns max)
     - setup 1000 - 680 - 30 = 290 ps plus the lane clock's insertion to the capture flops (150 ps), less setup, for
       the data path from pin to flop. Hold 320 - 150 - 8 = 162 ps plus the data path, less hold.
   * - tx0_*, tx1_*
     - every data pin within 30 ps of tx_fclkN at the pins, on the same edge (output delay 0.030 ns min, -0.030 ns
       max)
     - for the difference between the data and clock paths from their common leaf net, data may lag by
       30 - 26.7 = 3.3 ps and lead by 30 - 8 = 22 ps
   * - desc_*
     - 400 ps input and output delay on core_clk
     - 888.9 - 400 - 26.7 = 462.2 ps from pin to flop and from flop to pin. A path from pin to pin would have
       888.9 - 400 - 400 - 26.7 = 62.2 ps, less than the port buffers, so none exists.
   * - s_axi_*
     - 890 ps input and output delay on cfg_clk
     - 1777.8 - 890 - 53.3 = 834.4 ps each way. A path from pin to pin would have 1777.8 - 890 - 890 - 53.3 = -55.5 ps,
       so none exists. Every AXI output comes from a flop. The three ready outputs pass one AND gate with the
       outputs of the slave's two reset synchronizers, and bvalid and rvalid one with the slave's.
   * - cfg_phase
     - 400 ps output delay on core_clk, as the descriptor port
     - 888.9 - 400 - 26.7 = 462.2 ps from flop to pin

The receiver of an outbound lane captures on the falling edge of tx_fclkN. Data settles at most 30 ps after the rising
edge and changes at the earliest 30 ps before the next one, so the receiver sees 444.4 - 30 = 414.4 ps of setup and of
hold at its pins.

The two multicycle settings on the tx data ports follow from the structure of the lanes. A beat is launched by a
rising core_clk edge at its flop, and the forwarded clock edge that goes with it is that same core_clk edge, passed
through buffers only (lre_clock_forward and the lane's delay and port buffers), with no register or gate that could
shift it by a cycle. The edge to compare each data pin with is therefore the tx_fclkN edge of the same launch, not the
next one that a default setup check takes or the one before it that the default hold check takes. Multicycle 0 for
setup moves the capture edge onto the launch edge, and multicycle -1 for hold moves the hold edge back to it, so both
checks measure the data pin against the clock pin of the same edge, which is the 30 ps window above.

Two checks hold the design to this structure. Every bench run looks at the ports a quarter period after each core_clk
edge. By then tx_fclkN must equal core_clk and have changed exactly once, at the edge, and txN_data may have changed
only at the edge and only if it was a rising one. ``make lane-trace`` traces the synthesis netlist and the final layout.
Each tx_fclkN must lead back to core_clk through buffers and an even number of inverters, and each txN_data bit through
buffers and inverters to a flop that core_clk clocks on its rising edge by the same kind of path. Any other cell, a
second driver or a line it cannot read fails the check.

The resets are asynchronous and each goes to a reset synchronizer. Each must stay asserted for at least four cycles of
its own clock and four core_clk cycles. The core side sees a lane reset through a two-flop synchronizer, so a lane reset
shorter than three core_clk periods may reset only the capture logic and leave the FIFO's contents. A record that the
capture flops hold when rst_rxN_n falls is discarded, neither written into the FIFO nor counted as a drop. test_mode and
scan_en are static in each mode.

Formats
=======

Inbound record
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Value
   * - 39:31
     - connection
     - 0 to 511
   * - 30:7
     - PSN
     - 24 bits, wrapping
   * - 6:4
     - type
     - 1 TRIM, 2 TRIM_RETX, 3 LANDED, 4 PULL, 5 ACK, 0, 6 and 7 reserved
   * - 3:1
     - reserved
     - 0
   * - 0
     - parity
     - the XOR of all 40 bits is 0

A record is taken when rxN_valid is 1 at a rising edge of rx_fclkN. A record with bad parity is dropped and counted as a
parity error. A record with good parity and a reserved type or a nonzero reserved bit is dropped and counted as a
format error.

Outbound beat
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Value
   * - 71
     - parity
     - the XOR of all 72 bits is 0
   * - 70:67
     - sequence
     - valid beats of this lane so far, modulo 16, starting from 0 after a core reset
   * - 66:65
     - kind
     - 0 pull, 1 first descriptor beat, 2 second descriptor beat, 3 never sent
   * - 64
     - valid
     - 1 for a pull or descriptor beat
   * - 63:0
     - payload
     - as below

An idle beat is all zero.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Kind
     - Payload
   * - pull
     - [63:55] connection, [54:31] PSN, [30] retrim (1 when the pull came from a TRIM_RETX), [29:0] zero
   * - first descriptor beat
     - descriptor bits 127 to 64
   * - second descriptor beat
     - descriptor bits 63 to 0, on the same lane in the next cycle

Descriptor
----------

Bits 127 to 119 hold the connection and bits 118 to 95 the PSN. Bits 94 to 0 are carried unchanged. A descriptor is
accepted when desc_valid and desc_ready are both 1 at a rising edge of core_clk. Once the source raises desc_valid, it
holds desc_valid and desc_data until the transfer. The port takes at most two descriptors every three core cycles.
While no PULL or ACK comes, it takes two every three cycles, sustained.

cfg_phase
---------

cfg_phase is 1 in each core_clk cycle that ends with a rising edge of cfg_clk, and 0 in the other cycles. A master that
samples it on a core_clk rising edge therefore reads 1 exactly on the edges that are also cfg_clk rising edges. The
cfg_clk edge comes from the divider flop on that same core_clk edge and reaches the block's cfg_clk flops about 70 ps
after core_clk reaches its flops.

cfg_phase is 0 while the core domain is in reset, and cfg_clk then stops high. When rst_core_n falls in a cycle in which
cfg_phase is 1, that cycle still ends with a cfg_clk rising edge, at which cfg_phase reads 1. It reads 0 from the next
edge on. When rst_core_n falls in a cycle in which cfg_phase is 0, cfg_phase is 1 in the next cycle, which also ends
with a cfg_clk rising edge, and reads 0 from the edge after it. A fall within the setup time of an edge acts as a fall
just after that edge. Every assertion of rst_core_n is therefore followed by one cfg_clk rising edge before cfg_clk
stops. After rst_core_n rises, cfg_phase first reads 1 after the third core_clk rising edge, and the fourth edge is the
first cfg_clk rising edge. Both come one edge later when the release falls in the resolution window of the core reset
synchronizer.

Registers
=========

Addresses are byte addresses of 32-bit registers. Bits 1 and 0 of the address are ignored, and byte strobes are
honoured. A read of an unmapped address returns 0 and a write to one is ignored. Every response is OKAY. Fields not
listed read 0 and ignore writes. Registers are reset by rst_core_n.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4C524502
     - 0x4C5245 ("LRE") and the revision, 02 from release 1.2 on (01 before)
   * - 0x004
     - CONTROL
     - RW
     - 0x00000003
     - lane enables, sweep start, counter clear, counter read mode
   * - 0x008
     - STATUS
     - RO
     - 0x00000007 after the sweep
     - sweep done, descriptor port, pull queue, indirect access
   * - 0x00C
     - DEFAULT_LIMIT
     - RW
     - 0x00000010
     - credit limit written by the sweep
   * - 0x010
     - IND_ADDR
     - RW
     - 0x00000000
     - indirect address and target
   * - 0x014
     - IND_DATA_LO
     - RW
     - 0x00000000
     - indirect data, bits 31 to 0
   * - 0x018
     - IND_DATA_HI
     - RW
     - 0x00000000
     - indirect data, bits 63 to 32
   * - 0x01C
     - IND_CMD
     - RW
     - 0x00000000
     - indirect command and busy flag
   * - 0x100 to 0x170
     - counters
     - RO
     - 0
     - see Counters

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 8 50

   * - Register
     - Bits
     - Field
     - Access
     - Meaning
   * - CONTROL
     - 0
     - LANE0_EN
     - RW
     - lane 0 writes records into its FIFO
   * - CONTROL
     - 1
     - LANE1_EN
     - RW
     - lane 1 writes records into its FIFO
   * - CONTROL
     - 4
     - REINIT
     - W1, reads 0
     - 1 starts a new sweep
   * - CONTROL
     - 8
     - COUNTER_CLEAR
     - W1, reads 0
     - 1 clears every counter at 0x100 to 0x170
   * - CONTROL
     - 9
     - COUNTER_READ_CLEAR
     - RW
     - 1: a read of a counter returns its count and restarts it (clear-on-read, see Counters); 0: counters are only
       cleared by COUNTER_CLEAR and by rst_core_n, as in release 1.1. Reset 0.
   * - STATUS
     - 0
     - INIT_DONE
     - RO
     - both sweeps have ended, the engine is ready
   * - STATUS
     - 1
     - DESC_READY
     - RO
     - the value of desc_ready
   * - STATUS
     - 2
     - PULL_QUEUE_EMPTY
     - RO
     - no pull is reserved, queued or in the pacer's state pipeline
   * - STATUS
     - 3
     - IND_BUSY
     - RO
     - an indirect access is in progress
   * - DEFAULT_LIMIT
     - 7:0
     - LIMIT
     - RW
     - limit of every pacer word at the next sweep, which also sets every count of unanswered pulls to 0
   * - IND_ADDR
     - 11:0
     - ADDRESS
     - RW
     - word address within the target
   * - IND_ADDR
     - 17:16
     - TARGET
     - RW
     - 0 bitmap, 1 pacer, 2 replay ring, 3 none
   * - IND_DATA_LO
     - 31:0
     - DATA
     - RW
     - bits 31 to 0 of the word to write or of the word read
   * - IND_DATA_HI
     - 31:0
     - DATA
     - RW
     - bits 63 to 32 of the word to write or of the word read
   * - IND_CMD
     - 0
     - READ
     - W1, reads 0
     - 1 starts a read
   * - IND_CMD
     - 1
     - WRITE
     - W1, reads 0
     - 1 starts a write, and wins when READ is also 1
   * - IND_CMD
     - 2
     - ADJUST
     - W1, reads 0
     - 1 starts an adjust, and wins when READ or WRITE is also 1
   * - IND_CMD
     - 31
     - BUSY
     - RO
     - the access has not finished, the same as STATUS.IND_BUSY

A disabled lane writes nothing into its FIFO and counts nothing. Records already in its FIFO are still read. A lane
enable crosses into the lane's clock through a synchronizer. A changed enable applies to the records captured from the
second rising edge of rx_fclkN after the core_clk edge that makes the write, or from the third when the synchronizer
resolves late.

Indirect access
---------------

Software writes IND_ADDR, then for a write or an adjust IND_DATA_LO and IND_DATA_HI, and then IND_CMD. BUSY rises with
the command and falls when the unit has made the access. When no sweep runs, BUSY falls at the latest 5 core cycles
after the access cycle of the IND_CMD write for the bitmap, 6 for the pacer, whatever the traffic, and 21 for the replay
ring, which waits for the PULLs and ACKs queued at the request (7 with the ring idle). A read places the word in
IND_DATA_LO and IND_DATA_HI as BUSY falls, and wins over a software write to them in the same cycle. The unit takes
IND_ADDR and the data registers in the cycle after the command. Software must not change them while BUSY is 1.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Target
     - Address
     - Word
   * - 0 bitmap
     - [9:7] bank, [6:0] word, [11:10] ignored
     - bits 16s+15 to 16s hold the slot of connection 4 x word + s. Bit i of a slot stands for the PSNs with bits 6
       to 4 equal to the bank and bits 3 to 0 equal to i. A write replaces all 64 bits. An adjust writes the value in
       data bit 6 to the one bit whose number is in data bits 5 to 0 and leaves the other 63 bits.
   * - 1 pacer
     - [8:0] connection, [11:9] ignored
     - [10:0] unanswered pulls (signed), [18:11] limit, [31:19] pulls released, [47:32] pulls deferred, [63:48]
       credits returned. The last three counts wrap, the first of them at 2^13. A write replaces all 64 bits as
       written. An adjust replaces the limit with data bits 18 to 11, adds the signed change in data bits 10 to 0 to
       the count and keeps the other counts.
   * - 2 replay ring
     - [9:8] bank, [7:0] set, [11:10] ignored, and the whole address by a write
     - a read gives [63] occupied, [32:24] the stored connection and [23:0] the stored PSN, other bits 0. The tag
       bits mean something only when [63] is 1. A write frees the descriptor whose connection and PSN are in data
       bits 32 to 24 and 23 to 0, the read's layout, wherever the ring holds it, as its ACK would. It frees nothing
       when the ring does not hold it, and the other data bits are ignored. An adjust does nothing and BUSY never
       rises, as for target 3.
   * - 3
     - any
     - BUSY never rises, a read sets both data registers to 0 and a write or an adjust does nothing

The pacer word's counts advance when a pull of that connection is released, when one is deferred and when a credit
return for that connection reaches the word. The count of unanswered pulls rises with each release and falls with each
return, and the connection releases while it is below the limit. It can read below the pulls actually out, down to
-512, while pulls of the connection whose holes were already answered wait in the queue. An adjust is made in the state
bank in order with the releases and returns, so it loses none of them. To change a limit, software sends an adjust with
the new limit and a change of 0. To restore a credit lost with a dropped LANDED, it clears the hole's bit with a bitmap
adjust first and then sends a pacer adjust with the limit unchanged and a change of -1 (see *Sualocin-LRE
specification*, section Pacer). A read followed by a write of the pacer word or of a bitmap word loses every update of
that word made by traffic in between, so writes are meant for initialization and tests.

Counters
--------

Every counter is 32 bits wide, wraps and is cleared by rst_core_n and by CONTROL.COUNTER_CLEAR. A CONTROL write is
made at the core_clk edge that ends its access cycle (below), COUNTER_CLEAR acts at the next core_clk edge, and the
counters read 0 from then on. The events of the access cycle and of the cycle after it are lost. A counter that sees
several events in one cycle (both lanes, or several FIFO drops) advances by their number, which is at most 2: the
counters that can take two events a cycle are RX0_FIFO_DROPS, RX1_FIFO_DROPS, DUPLICATES, STALE_LANDINGS,
PULLS_DROPPED and MERGE_STALLS, and the others take one. A counter read at least once every 1.9 s never wraps
between two reads. Addresses 0x174 to 0x1FC read 0.

Clear-on-read
~~~~~~~~~~~~~

From release 1.2 (ID 0x4C524502), CONTROL.COUNTER_READ_CLEAR selects clear-on-read. The AXI side hands an access to
the register side at a cfg_clk edge, and the register side makes it in the core cycle that starts there, the access
cycle, at the core_clk edge that ends it. That edge falls between two cfg_clk edges, and it is the only edge at which
the access acts, in either mode. A counter read returns the count held during the access cycle, that is every event up
to the cycle before. While COUNTER_READ_CLEAR is 1, a
read of a counter at 0x100 to 0x170 also restarts that counter from the events of the access cycle itself: at the end of
the access cycle it holds the number of its events in that cycle (0, 1 or 2) instead of its count plus that number. Over
any sequence of reads, each event is therefore returned by exactly one read, and a final read returns the rest. While
COUNTER_READ_CLEAR is 0, every counter behaves exactly as in release 1.1. The read's address, from cfg_clk flops,
reaches the counters' restart in one core period, and no timing exception covers that path.

Software sets COUNTER_READ_CLEAR with a read-modify-write of CONTROL, since every CONTROL write that enables byte 1
also writes bit 9 (REINIT and COUNTER_CLEAR read 0, so writing back what was read is safe). A driver reads CONTROL when
it starts, and once a batch of counter reads is done it checks that bit 9 still reads 1, since a core reset returns
the block to mode 0 without a sign on the AXI side. In mode 1, each read takes its counts away from every other
reader, so a single agent reads the counters and a register dump leaves out 0x100 to 0x170 or is made in mode 0.

The outcome at each point where a clear-on-read can meet something else:

- COUNTER_CLEAR. COUNTER_CLEAR takes effect in the core cycle after the access cycle of its write, and that cycle ends
  on a cfg_clk edge, so no access can be made in it: a clear-on-read never falls in the cycle in which COUNTER_CLEAR
  takes effect. Were both in one cycle, COUNTER_CLEAR would win: the read would return the count and the counter would
  read 0 at the end of the cycle, with that cycle's events lost as for any COUNTER_CLEAR. A clear-on-read after a
  COUNTER_CLEAR returns only the events from the access cycle after the clear onwards.
- Events in the access cycle. They are not in the value returned, and the counter restarts from them (1 or 2), so the
  next read returns them. A counter that sees two events in one cycle (FIFO drops, duplicates, stale landings, dropped
  pulls and merge stalls) restarts from 2.
- Reads of 0x174 to 0x1FC, and of the registers at 0x000 to 0x01C, return what they return in release 1.1 (0 for
  0x174 to 0x1FC) and clear nothing, whatever COUNTER_READ_CLEAR holds. A write to a counter address is ignored and
  never clears it.
- rst_cfg_n. The AXI side issues a read to the register side at a cfg_clk edge, and the register side makes its access
  at the next core_clk edge, whatever rst_cfg_n does meanwhile. A clear-on-read whose response rst_cfg_n then discards
  has still restarted its counter, so the counts it would have returned are lost; nothing else is. A read that
  rst_cfg_n discards before the AXI side issued it makes no access and clears nothing.
- rst_core_n. A core reset sets every counter and COUNTER_READ_CLEAR to 0. A read that is out when the core reset
  comes is answered with OKAY and data 0 by the AXI side, as in release 1.1.
- COUNTER_READ_CLEAR written while reads are in flight. The AXI side sends one access at a time to the register side,
  writes first, so accesses are made in a strict order. A read whose access comes after the access of the CONTROL write
  uses the new value, and one whose access comes before it uses the old one. The AXI read and write channels are
  independent, so software that needs to know which mode a read used waits for the write response before it issues the
  read.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Address
     - Name
     - Counts
   * - 0x100
     - RX0_TRIM
     - TRIM records accepted from lane 0 (good parity and format)
   * - 0x104
     - RX0_TRIM_RETX
     - TRIM_RETX records accepted from lane 0
   * - 0x108
     - RX0_LANDED
     - LANDED records accepted from lane 0
   * - 0x10C
     - RX0_PULL
     - PULL records accepted from lane 0
   * - 0x110
     - RX0_ACK
     - ACK records accepted from lane 0
   * - 0x114 to 0x124
     - RX1_TRIM to RX1_ACK
     - the same five for lane 1
   * - 0x128
     - RX0_PARITY_ERRORS
     - lane 0 records with bad parity
   * - 0x12C
     - RX1_PARITY_ERRORS
     - lane 1 records with bad parity
   * - 0x130
     - RX0_FORMAT_ERRORS
     - lane 0 records with good parity and a reserved type or reserved bit
   * - 0x134
     - RX1_FORMAT_ERRORS
     - the same for lane 1
   * - 0x138
     - RX0_FIFO_DROPS
     - records that reached lane 0 while it was enabled and its FIFO was full
   * - 0x13C
     - RX1_FIFO_DROPS
     - the same for lane 1
   * - 0x140
     - DUPLICATES
     - TRIM records that found their bit set
   * - 0x144
     - STALE_LANDINGS
     - LANDED and TRIM_RETX records that found their bit clear
   * - 0x148
     - PULLS_DROPPED
     - pulls not queued because the queue was full
   * - 0x14C
     - PULLS_RELEASED
     - pulls handed by the pacer to the outbound lanes
   * - 0x150
     - PULLS_DEFERRED
     - pulls sent back to the queue for lack of credit, once per requeue
   * - 0x154
     - DESCRIPTORS_WRITTEN
     - descriptors accepted at the descriptor port, including any that an ACK deletes from the input buffer
   * - 0x158
     - PULLS_SERVED
     - PULLs that found their descriptor and resent it
   * - 0x15C
     - STALE_PULLS
     - PULLs that found no descriptor
   * - 0x160
     - STALE_ACKS
     - ACKs that found no descriptor
   * - 0x164
     - DESC_READY_LOW_CYCLES
     - core cycles with desc_ready low while the engine is ready, the cycle in which a sweep ends not counted
   * - 0x168
     - SET_FULL_WAITS
     - descriptors that waited for want of a free place or a one-step move, once per descriptor
   * - 0x16C
     - RELOCATIONS
     - entries moved to make room for a new descriptor
   * - 0x170
     - MERGE_STALLS
     - cycles in which a lane's LANDED or TRIM_RETX was held because that lane's return queue for its pacer bank was
       full and its newest entry belonged to another connection, counted per lane

AXI4-Lite
=========

The slave accepts the write address and write data channels independently, in either order or together. Each channel
then stays closed until the write response has been taken. A read is accepted in the same way, one at a time, and a
read and a write can be outstanding together. The slave hands one access at a time to the core side. When a write and a
read both wait to be handed over, the write goes first. A register access is answered at the second cfg_clk edge after
the later of its handshakes, when no other access is out. bresp and rresp are always 0 (OKAY).

s_axi_awready, s_axi_wready and s_axi_arready fall at once when rst_cfg_n is asserted, even while cfg_clk is stopped.
When rst_core_n is asserted they fall at the cfg_clk edge that follows it (see cfg_phase), and the slave takes a
transfer at that edge exactly when the master sees one. They rise at the third cfg_clk edge after the later release, and
not before the sweep after the core reset has ended. An access offered in the first cfg_clk cycle after they rise is
accepted. A sweep started by CONTROL.REINIT does not lower them.

A core reset alone keeps the slave's state. An access that the slave had already handed to the core side is answered
with the core side's response if that came before the cfg_clk edge that follows the assertion, and otherwise with OKAY
(read data 0), which the master can take after the reset. Either way its write is lost or undone by the reset. An access
accepted but not yet handed over waits and is made after the sweep, so no write lands before the sweep. When
rst_core_n falls in the core cycle that ends with the cfg_clk edge at which an access is handed over, the slave still
hands it over there; it is answered with OKAY (read data 0) and its write is lost. A response already presented stays
until it is taken.

A cfg reset alone clears the slave, with any response it was presenting. The slave acts on it from the second cfg_clk
edge after the assertion. An access that the slave hands to the core side up to the first one is made there, and the
core side makes no access that the slave did not hand over.

Meeting points
==============

The table gives the outcome wherever two requests can meet on one address or resource, or says that the order is free.
"Before" means that the second request sees the first one's result.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - two lanes on one bitmap bank
     - lane 0's record issues in this cycle and lane 1's in the next, ahead of lane 0's next record. Lane 1 waits at
       most one cycle.
   * - two lanes on one bitmap word, or a record on a word updated in the previous cycle
     - as above, and the later record reads the word after the earlier one's bit write has landed. Two TRIMs of one
       PSN give one pull and one duplicate, lane 0's being the pull.
   * - one connection from both lanes
     - records of one lane are processed in order, receive and send side alike. Records of the two lanes in one cycle
       go lane 0 before lane 1 when they meet on a bank, and their pulls enter the queue in that order. Between cycles
       the order is that in which the decoder pops the two FIFOs, which the asynchronous crossing leaves free. Credit
       returns from both lanes are all applied.
   * - a LANDED or TRIM_RETX whose lane's return queue for its pacer bank holds four entries, the newest of another
       connection
     - that lane holds the record before its bitmap update and reads no further records until an entry frees. Each
       held cycle adds one to MERGE_STALLS. The other lane goes on. A record of the newest entry's connection is not
       held and adds its return to that entry.
   * - the last free pull queue entry wanted by both lanes in one cycle
     - lane 0 takes it, and lane 1's pull is dropped as the hole decision says (see *Sualocin-LRE specification*,
       section Bitmap engine)
   * - a new pull when the queue is full
     - the pull is dropped as the hole decision says and PULLS_DROPPED counts it. A requeue is never dropped.
   * - a requeue and two new pulls in one cycle
     - all three are accepted, in the order requeue, lane 0, lane 1
   * - a credit return and a release on one pacer bank or word
     - the return is applied first and the release waits in the queue's prefetch stage. A release of the same
       connection sees the returned credit.
   * - returns from both lanes' queues on one pacer word
     - the two queues take turns, and both returns are applied. The order is free, because the sum is the same.
   * - a pull of a connection that is deferred while a later pull of it is released
     - the later pull leaves first. Pulls of one connection otherwise leave in queue order.
   * - a PULL or ACK and a descriptor write on one replay set
     - the lookup goes first and the write waits. A PULL or ACK finds every descriptor accepted at or before the
       core_clk edge at which the decoder pops it, whether it is in the input buffer, being written or in the ring.
       Whether it finds one accepted later is free.
   * - an ACK for a descriptor still in the input buffer
     - the descriptor is deleted from the buffer and never written. The ACK counts as found, not stale.
   * - a PULL for a descriptor still in the input buffer
     - the descriptor is resent from the buffer and stays held. PULLS_SERVED counts it.
   * - a lookup during a relocation
     - the moving entry is found exactly once, at its old or its new place
   * - an ACK of the moving entry ahead of its relocation write
     - the entry is freed, the relocation is given up and the new descriptor is tried again, without a second count in
       SET_FULL_WAITS
   * - PULLs or ACKs of both lanes waiting for the ring
     - one lookup per cycle, the lanes taking turns. Each lane's PULLs and ACKs are looked up in order, and the order
       between the lanes is free. A PULL and an ACK of one descriptor on different lanes may therefore resend it or
       find it stale.
   * - two held descriptors with the same connection and PSN
     - outside the transport contract. Which one a lookup acts on is free.
   * - a descriptor offered while the input buffer is full
     - desc_ready is low and the descriptor waits. DESC_READY_LOW_CYCLES counts the cycles.
   * - a descriptor write issued in the three cycles after the lookup of an ACK that frees one of its places
     - the write still sees that place occupied. It takes a later free place in bank order, or with none turns into
       a relocation read, which may move an occupant into the freed place or elsewhere (RELOCATIONS counts the move).
       When the relocation finds no move, SET_FULL_WAITS counts the descriptor, and it is written into the freed place
       at once. When the freed descriptor's stale copy comes first with a free place, the relocation is given up and
       the descriptor is written into the freed place, with neither count.
   * - a descriptor whose four places are full with no one-step move
     - it waits in the input buffer, and SET_FULL_WAITS counts it once however long it waits. The other buffer entry
       goes on being written.
   * - a pull and a resend for the outbound lanes
     - the pull takes the lowest-numbered free lane and never waits. The resend takes the lowest-numbered lane left, or
       waits a cycle when none is.
   * - an indirect access to the bitmap against traffic
     - the engine holds record issue for one cycle and makes the access then, after every record issued before it and
       before every record issued after it. An adjust changes only its own bit, so the other bits keep every record's
       change.
   * - an indirect access to the pacer against traffic
     - the access enters the state bank's pipeline in order with the releases and returns already issued to it. Returns
       still waiting in a return queue are applied after it, so a read may not yet show them, and they lower a written
       or adjusted count. A release right behind an adjust decides on the adjusted credit.
   * - an indirect access to the replay ring against traffic
     - desc_ready falls and descriptor writes stop; the access is made after the PULLs and ACKs queued at the request
       and any relocation in flight. The send-side queues stay open and later lookups go on, so the decoder keeps
       reading both lanes. A tag read shows the frees of every lookup ahead of it. A relocation may move the
       descriptor between a tag read and a write, and the write frees it at its new place.
   * - an indirect command while BUSY is 1
     - ignored
   * - an indirect command to the bitmap or the pacer during a sweep
     - made after the sweep ends, with BUSY high meanwhile
   * - an AXI read and an AXI write
     - both may be outstanding. When both wait to be handed to the core side the write goes first.
   * - a write to DEFAULT_LIMIT during a sweep
     - each pacer word takes the old or the new value, so the order is free. Write the limit before REINIT.
   * - CONTROL.COUNTER_CLEAR in a cycle with events
     - the counters read 0 after the clear, and the events of that cycle are lost
