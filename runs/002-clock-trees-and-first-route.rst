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
block's read data. The tree and its repair added 14,522 instances (56,721 to 71,243, utilization 51.9% to 55.9%), 6,849
of them hold buffers. Before repair 3,438 endpoints missed hold at FF, most of them SRAM write data and mask pins, the
desc_data inputs and shift paths from QN to the next flop's SI (scan_en is left free in the flow so that shift paths
are repaired). That is far above the 800 buffers per 2,900 flops seen on other ASAP7 blocks and is the first thing to
reduce.

The clock targets are not met yet. core_clk leaves arrive at 126 ps (the divider, tapped at the root on purpose) to
445 ps against 350 ps of insertion, because the tree builder puts about 120 ps of delay buffers at the register tree's
root to balance it against the clock gate branches. cfg_clk leaves arrive at about 410 ps (420 ps allowed), and the rx
lane leaves at 156 to 207 ps against 150 ps.

The project's own clock report (checks/clock_report.tcl) on the cts-1 database, with parasitics estimated and clock
wires taken as M5, without OCV::

   SS  core_clk_skew          135.6 ps  target   80 ps  miss
   SS  core_clk_insertion     392.3 ps  target  350 ps  miss
   SS  cfg_clk_insertion      418.2 ps  target  420 ps  pass
   SS  rx_fclk0_insertion     178.8 ps  target  150 ps  miss
   SS  rx_fclk0_spread          1.7 ps  target   25 ps  pass
   SS  rx_fclk1_insertion     174.4 ps  target  150 ps  miss
   FF  core_clk_skew           81.6 ps  target   80 ps  miss
   FF  core_clk_insertion     237.7 ps  target  350 ps  pass

The tx lanes miss their window. After balance_tx.tcl gave each lane its own leaf with delay buffers ahead of u_fclk_buf,
setup passed but hold missed by 34.3 and 38.3 ps at SS and by 9.7 and 11.9 ps at FF. The data path has an inverter that
the clock path lacks, rise and fall differ, and 5% derates on about 170 ps of unshared path take most of the 60 ps
window. Placement repair also removed the two delay buffers of lre_clock_forward, which are not marked dont_touch.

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

A second cause may add to it: the macro origins are off the M4 track grid in y (by 5, 14, 23 and 32 nm depending on
the bank), so their pins sit differently on the M3 and M5 track grids. The next run puts macro origins and pin edges on
track and moves the first strap pair of the core grid off each macro pin edge, then repeats clock tree synthesis and
routing.

Not checked in these runs: routed timing, antennas, DRC, LVS and the lane table.
