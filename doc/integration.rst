==============================
Sualocin-LRE integration notes
==============================

Sualocin-LRE goes into the chip as a hard macro, one per port of the NIC. These notes give what the chip team needs to
place, connect and time it, and what the surrounding chip must provide. Ports, formats and registers are in
*Sualocin-LRE interface*, and the design is in *Sualocin-LRE specification*.

Hand-off views
==============

The views are those of the final database (build/flow/final/lre.odb). ``make handoff`` writes the views from that
database into ``build/handoff`` and reads each one back with the tool that uses it. ``make signoff`` builds them as its
last step and names every view that fails. No view is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - File
     - Contents
     - Read back by
   * - ``lre.gds``
     - the routed layout, streamed by the final stage with the platform's layer map, as sign-off reads it
     - KLayout, against the LEF outline and the layer map
   * - ``lre.lef``
     - the abstract: signal pins on M4 and M5 at their edges, VDD and VSS on M9, obstructions per layer
     - OpenROAD, as one instance in a top level, with each model in turn
   * - ``lre_SS.lib``, ``lre_TT.lib``, ``lre_FF.lib``
     - timing models of the func mode, each written by write_timing_model in a session with that corner alone
     - the same sessions, one corner each, in which every port group must have a timed path
   * - ``lre.v``
     - the netlist for simulation and equivalence, without taps and fillers
     - Yosys, linked against the cells' Liberty
   * - ``lre_lvs.v``
     - the netlist for LVS, with every physical cell and the supply connections
     - Yosys, linked against empty cells made from the LEFs
   * - ``lre_SS.spef``, ``lre_TT.spef``, ``lre_FF.spef``
     - parasitics extracted from the final database
     - OpenSTA, against ``lre.v``, with the SDC of each mode
   * - ``lre_func.sdc``, ``lre_shift.sdc``
     - the constraints of both modes with every clock, exception and port budget written out
     - OpenSTA, whose check_setup must be clean (in func with no unconstrained endpoint)

The kit has one extraction rule set, so the three SPEF files carry the same RC. The SDC files are written by OpenSTA
from the block's constraints on the final database, so each port delay names the register whose clock arrival it
counts from (the one nearest the mean arrival at SS) as its reference pin.

The models are written from the func constraints without the clock ports' driving cells, which write_timing_model
would count into every arc. They leave three things to the chip's own constraints:

- write_timing_model sets derates aside, so the arcs carry no OCV. The chip applies its own.
- The forwarded clocks tx_fclk0 and tx_fclk1 are generated on output ports, which write_timing_model relates to
  themselves. Each lane clock pin therefore carries one combinational arc from core_clk, measured by our script, and
  the data pins carry clock-to-output arcs from core_clk. The chip creates the generated clocks on the instance's
  lane clock pins.
- cfg_clk is generated inside the block, where write_timing_model finds no clock. Our script measures the AXI ports'
  checks and delays against the rising edge of core_clk at its pin in the same way and adds them to each model. Only
  every second core_clk edge is a cfg_clk edge, so the chip times the AXI paths with a multicycle of two (see AXI master
  and cfg_phase below).

Outline and pins
================

The block is 217.026 x 167.940 um, the outline frozen with the RTL, and is placed R0. Its layers are M1 to M9.
Signals and clocks use M2 to M7, and M8 and M9 carry the power mesh. The pins are placed at the floorplan, and the
table gives them as the LEF written from the clock tree database of commit ff03eb1 has them.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Pins
     - Span (um from the south-west corner)
   * - west
     - M4
     - inbound lane 0: rst_rx0_n, rx0_valid, rx0_data, rx_fclk0 in the middle of its data pins
     - y 116.8 to 132.9, rx_fclk0 at 124.9
   * - west
     - M4
     - inbound lane 1: rst_rx1_n, rx1_valid, rx1_data, rx_fclk1 in the middle of its data pins
     - y 35.0 to 51.1, rx_fclk1 at 43.1
   * - east
     - M4
     - outbound lane 0: tx0_data, tx_fclk0 in the middle
     - y 133.5 to 143.9, tx_fclk0 at 138.7
   * - east
     - M4
     - outbound lane 1: tx1_data, tx_fclk1 in the middle
     - y 108.5 to 118.9, tx_fclk1 at 113.7
   * - south
     - M5
     - rst_cfg_n, core_clk, rst_core_n
     - x 107.3 to 109.6, core_clk at 108.5
   * - south
     - M5
     - descriptor port: desc_valid, desc_data, desc_ready
     - x 128.3 to 202.6
   * - north
     - M5
     - test_mode, scan_en, scan_in, scan_out
     - x 8.9 to 21.0
   * - north
     - M5
     - AXI4-Lite (106 pins), cfg_phase
     - x 127.6 to 168.3

There are 494 signal pins (86 west, 146 east, 133 south, 129 north), each on its routing track at the die edge. VDD and
VSS are ten M9 straps each, 1.6 um wide, in pairs 0.4 um apart that repeat every 21.6 um, running north to south from
y 2.15 to 165.79 um. The chip's grid lands on them from above with V9.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 28

   * - Clock
     - Where it comes from
     - Period
     - Pin
   * - core_clk
     - the chip PLL
     - 0.8889 ns
     - south, at the middle
   * - cfg_clk
     - core_clk divided by two inside the block; the chip sees its phase on cfg_phase
     - 1.7778 ns
     - none
   * - rx_fclk0, rx_fclk1
     - forwarded by the receive pipeline with each inbound lane, asynchronous to core_clk and to each other
     - 1.0 ns
     - west, in the middle of the lane's pins
   * - tx_fclk0, tx_fclk1
     - core_clk forwarded out with each outbound lane
     - 0.8889 ns
     - east, in the middle of the lane's pins

The block's own clock trees start at these pins. The chip balances core_clk to the block's core_clk pin against its
own core_clk logic at the descriptor and AXI ports, with the insertion delay that the models give.

Port timing
===========

The budgets at the block's edge are those of *Sualocin-LRE interface*, section Port timing, and ``lre_func.sdc`` holds
them as set.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Ports
     - Clock
     - Budget outside the block
   * - rx0_*, rx1_*
     - rx_fclkN
     - valid from 320 ps before to 320 ps after the rising edge of rx_fclkN at the pins
   * - tx0_*, tx1_*
     - tx_fclkN
     - the block keeps each data pin within 30 ps of its lane clock pin, a 60 ps window
   * - desc_*
     - core_clk
     - 400 ps input and output delay
   * - s_axi_*
     - cfg_clk
     - 890 ps input and output delay
   * - cfg_phase
     - core_clk
     - 400 ps output delay
   * - scan_in, scan_out
     - the chain's clock
     - 400 ps input and output delay

Every input is timed with a BUFx4 driver and every output with a load of 10 fF.

AXI master and cfg_phase
------------------------

The AXI4-Lite port runs on the block's cfg_clk, which is core_clk divided by two. The AXI master runs on the chip's
core_clk and uses cfg_phase to find the cfg_clk edges. A core_clk rising edge at which the master samples cfg_phase = 1
is a cfg_clk rising edge. The master launches its AXI outputs only on those edges, holds them for two core cycles, and
samples the block's AXI outputs on the same edges. After a core reset cfg_phase first reads 1 at the fourth core_clk
edge after rst_core_n rises, which is the first cfg_clk edge, or one edge later. *Sualocin-LRE interface*, section
cfg_phase, gives the exact definition. The chip's constraints therefore give the AXI paths between the master and the
block a multicycle of two core_clk periods for setup and one for hold.

The block's cfg_clk registers switch about 70 ps after its core_clk registers. The 890 ps input and output delays on
the AXI ports must cover this lag, the master's own clock-to-output and setup, the wire and the chip's core_clk skew
between the master and the block. cfg_phase itself has 400 ps of output delay on core_clk.

The ready outputs stay low until the cfg reset, the core reset and the sweep after the core reset have all ended.
cfg_clk stops while the core domain is in reset, so the master must not count cfg_clk cycles through a core reset.

Inbound lanes
-------------

Each inbound lane is source-synchronous, single data rate and center-aligned at 1.0 GHz. At the block's pins, rxN_valid
and rxN_data must be valid from 320 ps before to 320 ps after the rising edge of rx_fclkN. The chip's routing from the
receive pipeline to the block must keep that window, so clock and data of one lane should be routed as a matched group.
The lanes are asynchronous to core_clk and to each other.

Outbound lanes
--------------

Each outbound lane leaves the 72 data bits and tx_fclkN within a 60 ps window at the block's pins, every data pin
within 30 ps of the clock pin, launched on the same rising edge. Against that window the block's own check takes the
clock's uncertainty, 26.7 ps for setup and 8 ps for hold, so data may lag its clock by 3.3 ps and lead it by 22 ps. The
receiver captures on the falling edge of tx_fclkN, so at the block's pins it has 414.4 ps of setup and of hold. The
chip's routing from the block to the receiver, and the receiver's own skew, must fit within that margin. The lane's 73
pins sit within 10.4 um of each other above the replay banks, lane 0 above lane 1. The uncertainty takes 34.7 ps of the
60 ps, and the derates on the paths from the lane's leaf net to the pins take most of the rest (the derivation is in
the run record of the outbound window). Each bit leaves its launch flop's QN through one port buffer, and the ECO
stage centres each lane on the routed parasitics at SS and FF. Run final-14 passes both lanes at SS and FF with margins
of 0.2 to 1.2 ps (the table below); run final-11, with the same launch, missed lane 1 by 0.5 ps at SS, so the margin
rests on the routing around the lanes and is not kept by every run.

Lane table
----------

The table holds inbound capture slack and outbound pin skew of each lane at SS and FF, measured by the project's lane
script on the final database (``make lane-table``) and written here by ``make lane-doc``. Every figure includes the
extracted parasitics and the 5% OCV derates of the functional constraints.

We define outbound skew as the arrival of a data pin less the arrival of the rising edge of tx_fclkN at its pin, both
taken in one analysis. The late skew pairs late data with the late clock, as the setup check sees the data, and is the
largest over the 72 bits and both data transitions. The early skew pairs early data with the early clock, as the hold
check sees it, and is the smallest. The two arrivals of a skew carry the same derate on the clock tree shared by the
launch flops and the forwarded clock, so that part cancels and no reconvergence credit is taken. The checks themselves
pair late data with the early clock and the reverse, then credit back the shared tree. What remains is the derate on
the forwarded clock's own branch, listed as the clock OCV (late less early clock arrival, less the credit). For every
bit the script confirms the following and fails otherwise.

- Late slack is 3.3 ps less the late skew and the clock OCV.
- Early slack is the early skew plus 22 ps, less the clock OCV.

The 3.3 ps and 22 ps are the lag and lead allowed above. A row gives the worst bit of each column, so its own figures
obey the same sums when every bit of the lane sees the same clock OCV.

.. lane table begin

.. Generated by checks/lane_table_rst.py from the output of checks/lane_table.tcl (make lane-doc).
   Edit neither the table nor this paragraph by hand.

Run eco-6 at commit 9bf93a8, from build/eco/flow/final/lre.odb with extracted parasitics and the constraints' OCV, one
corner per session. Every figure is in ps. A lane passes when both its slacks are positive.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 10 10 10 10 9 9

   * - Lane
     - Corner
     - Budget at the pins
     - Setup or late slack
     - Hold or early slack
     - Late skew
     - Early skew
     - Clock OCV
     - Result
   * - rx0
     - SS
     - data valid 320 ps either side of the rising edge of rx_fclk0
     - 260.7
     - 256.7
     - not applicable
     - not applicable
     - not applicable
     - pass
   * - rx0
     - FF
     - data valid 320 ps either side of the rising edge of rx_fclk0
     - 286.8
     - 269.6
     - not applicable
     - not applicable
     - not applicable
     - pass
   * - rx1
     - SS
     - data valid 320 ps either side of the rising edge of rx_fclk1
     - 252.1
     - 254.3
     - not applicable
     - not applicable
     - not applicable
     - pass
   * - rx1
     - FF
     - data valid 320 ps either side of the rising edge of rx_fclk1
     - 282.9
     - 269.7
     - not applicable
     - not applicable
     - not applicable
     - pass
   * - tx0
     - SS
     - data from 22 ps before to 3.3 ps after the rising edge of tx_fclk0
     - 1.0
     - 0.7
     - -9.3
     - -9.7
     - 11.6
     - pass
   * - tx0
     - FF
     - data from 22 ps before to 3.3 ps after the rising edge of tx_fclk0
     - 1.2
     - 8.0
     - -4.8
     - -7.1
     - 6.9
     - pass
   * - tx1
     - SS
     - data from 22 ps before to 3.3 ps after the rising edge of tx_fclk1
     - 0.4
     - 0.2
     - -8.4
     - -10.4
     - 11.4
     - pass
   * - tx1
     - FF
     - data from 22 ps before to 3.3 ps after the rising edge of tx_fclk1
     - 0.5
     - 7.5
     - -3.8
     - -7.8
     - 6.7
     - pass

The script's verdict was LANE TABLE PASS.

.. lane table end

Descriptor port
---------------

The descriptor port is timed with 400 ps of input and output delay on core_clk. desc_ready comes from a flop and does
not depend on desc_valid, so the scheduler may wait for desc_ready before it raises desc_valid.

Reset sequencing
================

Each reset may be asserted and released alone, in any order, at any time, including in mid-traffic. The table gives what
the chip sees.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What the chip sees
   * - rst_core_n
     - desc_ready falls, and the AXI ready outputs fall at the next cfg_clk edge. Both outbound lanes send idle beats, while tx_fclk0 and tx_fclk1 keep
       running. cfg_clk stops high. After the release the sweep runs, desc_ready rises at the 133rd core_clk edge and
       the AXI ready outputs at a cfg_clk edge a few core cycles later. Every counter and register reads its reset
       value. Records that arrive during the sweep fill the lane FIFOs, 16 each, and the rest are dropped and counted.
   * - rst_cfg_n
     - the AXI slave is cleared, with any response it was presenting, so the master must be reset with the block or
       abandon the access. An access that had already reached the core side is made there. The ready outputs rise at
       the third cfg_clk edge after the release. Traffic and the core state go on unchanged.
   * - rst_rxN_n
     - lane N discards what arrives and its FIFO is emptied. Records lost in the FIFO are not counted. Every counter
       and the core state are kept, and the other lane goes on.

Each reset must stay asserted for at least four cycles of its own clock and four core_clk cycles with core_clk running,
so that the core side sees it. A lane reset also works with the lane clock stopped. After rst_rxN_n rises, the first
record written into the FIFO is the one captured at the later of two rx_fclkN edges, the fourth after the release and
the second after the core side's lane clear ends. The lane clear ends four core_clk edges after the release. rst_cfg_n
is released in cfg_clk, which runs only while the core domain is out of reset. No order is required, but releasing
rst_core_n no later than rst_cfg_n gives the shortest start-up. A descriptor offered in the cycle in which rst_core_n
is asserted may be lost, and a record that a lane's capture flops hold when its reset falls is discarded without being
counted.

Layers and the M7 reservation
=============================

A third of the M7 tracks across the block is left to the top level for its MAC-to-host buses. M7 runs north to south
on a 64 nm pitch, and the block keeps its own routing out of 20 bands of 57 whole tracks, one every 169 tracks
(10.816 um), from the die's south edge to its north edge. The first band's west edge is 3.392 um from the die's west
edge, and each band is 3.616 um wide, its edges half a wire width outside its outer tracks. The
bands hold 1,140 of the die's 3,391 M7 tracks (33.6%). They lie between the M5 strap pairs, so no supply via lands in
one.

The LEF obstructs M7 only where the block has a shape on it, and its build fails if any shape lies in a band. The top
can therefore route north to south across the block in the bands. Every other routing layer is obstructed over the
whole block, M9 apart from the supply pins, so the top must not route signals over the block on M1 to M6, M8 or M9.

Power and IR drop
=================

The block draws its supply through the M9 straps above. The mesh below them is M8 straps 0.6 um wide every 5.4 um, which
drop to M5 and M6 straps at the same pitch and to M1 and M2 rails in every row. The SRAMs' M4 supply bars connect to
the M5 straps.

The block's static IR drop must stay within 3% of the supply on each rail (21 mV at the nominal 0.7 V), counted from its
M9 pins. That 3% is the share taken at this level. The chip's grid adds its own drop up to the pins, so the chip's
budget for a rail must hold the chip's drop to the pins plus these 21 mV. The block's sign-off reads its drop with the
macros at their stated analysis power (12 x 4.0 + 4 x 7.0 + 2 x 2.5 = 81 mW) and the standard cells at the power of
the workload run.

- Run final-14, with the present grid, read 1.95% on VDD (13.6 mV) and 1.92% on VSS (13.4 mV) in the sign-off IR
  check, at a power of 195.3 mW at TT; estimates, for the same reason as below.
- Run final-9, with the present grid, read 1.95% on VDD and 1.92% on VSS in the sign-off IR check, at a power of
  195.7 mW at TT; estimates, for the same reason as below.
- Run final-4, with the present grid, read 1.95% on VDD (13.6 mV) and 2.79% on VSS (19.6 mV) in the sign-off IR check,
  at a power of 193.8 mW at TT. Both figures are estimates, because the SRAM power is the stated analysis power. The
  chip should plan for about 277 mA on each rail per block.
- Run final-3, with M8 straps 1.6 um wide every 21.6 um, read 3.15% and 3.53%, over the limit.

Scan and test mode
==================

The block holds ten scan chains of SDFH flops, stitched by location after placement.

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - Chains
     - Ports
     - Clock in shift
     - Length
   * - 0 to 7
     - scan_in[7:0], scan_out[7:0]
     - core_clk
     - 1,127 or 1,128 flops, core_clk and cfg_clk flops together
   * - 8
     - scan_in[8], scan_out[8]
     - rx_fclk0
     - 687 flops
   * - 9
     - scan_in[9], scan_out[9]
     - rx_fclk1
     - 687 flops

A chain with an odd number of flops inverts, because the SDFH flop has only an inverted output. The lengths and
inversions of each build are in ``build/flow/place/scan_chains.txt`` (those above are of commit ff03eb1). No chain
crosses a clock, so none has a lockup latch. The reset synchronizers, the first stage of every synchronizer and the
asynchronous-reset flops of the lane FIFOs are not on any chain.

In functional operation the chip must hold test_mode and scan_en at 0. For shift, it sets both to 1 and runs core_clk,
rx_fclk0 and rx_fclk1 at up to 100 MHz. test_mode makes cfg_clk equal core_clk, so the cfg_clk flops shift with
chains 0 to 7. The shift mode's SDC, ``lre_shift.sdc``, times this with 10 ns clocks. Capture and ATPG are outside the
block's constraints.

Transport contract
==================

The engine is correct only while the transport keeps these rules.

- Fewer than 128 packets of one connection are in flight. The bitmap keeps a window of 128 PSNs per connection and names
  a hole by its PSN modulo 128, so a larger window makes two holes share a bit.
- Connections are numbered 0 to 511 and PSNs wrap at 2^24. The wrap itself is harmless.
- The transmit scheduler hands over each descriptor once. A second descriptor with the same connection and PSN must not
  be offered while the first is held, because the ring then keeps both and serves either.
- Every retransmission reaches the block as exactly one LANDED or TRIM_RETX, whether a pull or the sender's timer caused
  it. An answer that finds its hole marked returns one credit, and one that finds it clear is counted as stale and
  returns nothing.
- The two inbound lanes are not ordered with respect to each other. Records of one lane are processed in their order.
  The round trip between a trim and the retransmission that it causes keeps the records of one PSN in their natural
  order.
- The sender's retransmission timer does not resend a packet while an earlier copy of it, its trimmed header, or a
  PULL or ACK for it is still on the way, so its timeout must exceed the round trip. It may resend while the packet's
  pull waits in our pull queue. The landing then returns the credit of that pull early, and the PULL, once released,
  reaches the sender after the ACK and is counted there as stale.

Records that the block drops, at a full FIFO or for bad parity, lose whatever credit they carried. Software can read a
connection's pacer word, which counts its pulls released, pulls deferred and credits returned, and write it again to
restore the credit.

Pull queue full
---------------

The pull queue holds 512 pulls. When it is full, a new hole is not kept and its pull is dropped and counted. The
sender's own retransmission timer then resends the packet. If that retransmission lands, the engine counts a stale
landing and returns no credit, which is correct because no pull was released. If it is trimmed again, the TRIM_RETX
finds the bit clear and is counted as a stale landing, so no new hole is made and the timer resends the packet again. A
TRIM_RETX whose pull finds the queue full returns its credit and clears its hole, and the sender's timer takes over in
the same way. Receive-side records never wait for the queue, so a full queue costs recovery time but never stalls the
engine.

Replay ring capacity
====================

The ring holds 1,024 descriptors in four ways of 256 sets, and each descriptor has four candidate places, one in each
bank. Descriptors of one connection never compete for a place among themselves, because each bank puts consecutive PSNs
in consecutive sets and fewer than 128 are in flight. Competition comes only from other connections. The descriptor
port takes at most two descriptors every three core cycles.

When all four places of a new descriptor are taken and no occupant can move to one of its own free places, the
descriptor waits in the two-entry input buffer, and the other entry goes on being written. Once both buffer entries are
taken, desc_ready falls and the transmit scheduler waits. This happens only as the ring nears full. It ends when an ACK
frees a place in that set, or when software frees an entry through the indirect access. SET_FULL_WAITS counts each
descriptor that waited and DESC_READY_LOW_CYCLES the cycles. We recommend that the scheduler keeps its outstanding
descriptors well below the ring's 1,024 and that software watches both counters.

An ACK or PULL for a descriptor still in the input buffer is served as if it were in the ring, so a wait never turns
into a stale PULL or a lost ACK.

PULL rate
=========

PULLs come from the peer's pacer, which releases at most one pull per core cycle. The ring makes one lookup or one write
per cycle, and a resend takes two beats of one outbound lane. The sustained send-side load must therefore meet the
bounds derived in *Sualocin-LRE specification*, section Latency and rate. With no new descriptors and no pulls of our own,
the highest sustained rate is one PULL per core cycle, and the specification gives it for descriptors arriving at w per
cycle and acknowledged at the same rate, with our own pulls at p per cycle.

Each lane has a four-entry send-side queue that absorbs short bursts above that rate. A lane whose queue is full stops
being read. Its FIFO then fills within a few nanoseconds and drops records, including LANDED records whose credit is
then lost. The peer's pacer limit and the fabric must keep the sustained rate of PULLs and ACKs within the bound.

Each inbound lane carries at most one record per 1.0 GHz lane cycle, so the two lanes deliver at most 1.78 records per
core cycle. The engine takes two per core cycle when they spread over bitmap banks, and the capacity run measured 1.998
per cycle with both lanes on one connection, against a goal of one.

Estimates
=========

The kit's SRAM views have a typical corner only and abstract layouts. Both timing corners read the typical view, and the
constraints derate it by 10% either way. Every figure that rests on an SRAM is therefore an estimate: the slack of a
path that starts or ends at an SRAM, the power at the workload, whose macro share is the stated analysis power, and
the IR drop, which follows from that power. The models' port arcs pass through no SRAM. Their clock latencies count
the SRAMs' clock pins with the typical view's capacitance.
