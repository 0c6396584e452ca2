First synthesis and placement
=============================

The first two runs of the full design through global placement, at 1.125 GHz from the start. Both use the flow as
committed in 6d8a97c (synthesis at SS with clock gates and scan flops, the floorplan computed from the macro sizes,
taps, grid, M7 bands, timing-driven placement with repair). Timing is at SS with 5% derates, 26.7 ps of setup
uncertainty and ideal clocks, with wire parasitics estimated from placement.

Size
----

The first synthesis gave 55,245 cells, 18 of them macros, with 10,241 sequential cells and 7,044 um2 of standard
cells (the macros counted at their Liberty area). The plan estimated 6,000 um2 and about 50,000 placed instances. The second synthesis, after the credit rule
change in the pacer, gave 56,963 cells. After scan insertion, repair and 5,763 taps, the placed design has 56,119
instances, 12% above the plan. The replay ring is the largest unit, about 30,000 cells in its own synthesis, for its
1,024 occupied flags with their selects, the per-bank hashes and the relocation selects. The specification's size is
corrected to about 56,000 placed instances, with no logic added or removed to move the count.

.. list-table::
   :header-rows: 1

   * - Run
     - Instances
     - Std cell area (um2)
     - Utilization
     - Core (um)
   * - place-1
     - 54,743
     - 7,795
     - 51.5%
     - 211.3 x 162.5
   * - place-2
     - 56,119
     - 7,962
     - 51.3%
     - 212.7 x 163.6

Timing
------

::

   core_clk  max slack      9.7 ps  tx0_data[65]$_DFF_P_/QN -> tx1_data[71]$_DFF_P_/D
   core_clk  min slack     23.6 ps  desc_data[36] -> u_replay_ring.entry_data[36]$_DFF_P_/D
   cfg_clk   max slack    466.9 ps  resp_valid$_DFF_P_/QN -> s_axi_rdata[13]$_DFF_P_/D
   rx_fclk0  max slack    216.0 ps  rx0_valid -> u_rx_lane0.capture_valid_q$_DFF_P_/D
   rx_fclk1  max slack    224.9 ps  rx1_valid -> u_rx_lane1.capture_valid_q$_DFF_P_/D
   setup_tns_ps 0.0

In place-1 the worst core_clk paths ran from the AXI request flops to the register read data (+5.6 ps), then through the
pacer's credit return queue counts (+13.9 ps) and from the pacer's state read data to its write data (+19.1 ps). The
pacer bank now registers its read data before the count increments, and the return queue counts start from flops, which
removed both from the worst list in place-2. The tx lanes show no paths against tx_fclk0 and tx_fclk1 before the tree,
because the forwarded clocks have no latency yet; the lane window is judged after clock tree synthesis.

Global routing at placement found no overflow (18.8% of the derated resources used, M7 at 3.4% after the reservation
bands took a third of its tracks).

Not checked in these runs: clock trees, hold at FF, routing, the lane window and anything after placement.
