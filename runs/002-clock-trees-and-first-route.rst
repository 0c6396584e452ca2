Clock trees and the first routing attempt
=========================================

Runs place-3, cts-1 and route-1 took the RTL of 6149bb4 (the forwarded clock with its two delay buffers, the credit rule
change) through the flow of c15ea96. Timing after the tree uses propagated clocks and parasitics estimated from
placement, one corner per session: setup at SS, hold at FF.

Clock trees and repair
----------------------

::

   core_clk  max slack      1.2 ps  credit1_reserve_conn[0]$_DFF_P_/QN -> _98703_/ENA
   core_clk  min slack      2.1 ps  scan_in[0] -> u_decoder.u_lane1.spare_conn[4]$_DFF_P_/SI
   cfg_clk   max slack    400.5 ps  core_ready$_DFF_P_/QN -> req_write$_DFF_P_/D
   cfg_clk   min slack     24.2 ps  u_axi_slave.wready_q$_DFF_P_/QN -> req_wdata[27]$_DFF_P_/SI
   rx_fclk0  min slack     25.7 ps  u_rx_lane0.enable_rx$_DFF_P_/QN -> u_rx_lane0.u_fifo.entry_data[316]$_DFF_P_/SI
   setup_tns_ps 0.0

Setup holds at SS with 1.2 ps to spare; the worst paths end at clock gate enables in the pacer and at the register
block's read data. Hold repair at FF added about 14,500 cells, most of them on the scan paths from QN to the next
flop's SI, where the scan_en net is left free in the flow so that shift paths are repaired. That lifts the instance count
from 56,721 to 71,243 and the utilization from 51.9% to 55.9%. The hold buffer count is far above the 800 per 2,900 flops
seen on other ASAP7 blocks and is the first thing to reduce: a lower skew between neighbouring chain flops and chain
order by clock leaf rather than by location alone would remove most of them.

First routing attempt
---------------------

Global routing found no overflow (21.1% of the derated resources, M7 at 4.8% with the reservation bands in place).
Detailed routing stopped in its first iteration with 46 DRT-0255 errors: the maze router found no path to SRAM pins,
for example::

   [ERROR DRT-0255] Maze Route cannot find path of net net15170 in worker of routeBox ( 183540 63840 ) ( 187530 67830 ).
   Failed to find a path between pin u_replay_ring.g_bank\[2\].u_ram.u_macro/wd_in[35] ...

The failures are spread over the replay banks and bitmap banks 5 to 7, all on the macros' M4 pin edges. We examined
one of them in the global-routed database. Replay bank 2 (MY, pins on its east edge at x = 184.15 um) has its net's
other end at x = 186.45 um, just inside the first cell rows, which start at 186.19 um after the 2 um halo. Exactly
there the core grid puts a VSS and a VDD strap on M5 (186.00 to 186.31 um), with an M2 to M5 via stack on every rail
beside them and tap cells at the row ends, so each net leaving the pin edge must cross a wall of strap, via landings
and taps. Global routing counts tracks per tile and saw no overflow there. The placed picture also shows the channels
between the replay pairs and in the bitmap channel packed with cells up to the halo.

The next run moves the first strap pair of the core grid off each macro pin edge (or stops the rail via stacks within
a few micrometres of it) and keeps a wider keep-out along the pin edges, then repeats clock tree synthesis and routing.

Not checked in these runs: routed timing, antennas, DRC, LVS and the lane table.
