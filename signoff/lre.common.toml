# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; functional mode holds scan_en and test_mode low"

# PORTS THAT CARRY NO INFORMATION
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the register map of the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at byte addresses, so address bits 1 and 0 are ignored"

# PORT BUDGETS THE SPECIFICATION LEAVES OPEN
# Scan ports and cfg_phase take the descriptor port's 400 ps, the budget of a core_clk port at the block edge.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*", "cfg_phase"]
output_ns = [0.0, 0.4]

# Shift mode keeps the functional budgets as absolute times on its 10 ns clocks.
[[timing.port]]
name = ["desc_*", "rx0_*", "rx1_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["desc_*", "tx0_*", "tx1_*", "tx_fclk*"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane0.lane_enable", "u_rx_lane0.u_fifo.drop_count_rx[1]", "u_rx_lane0.u_fifo.drop_gray_q[0]", "u_rx_lane0.u_fifo.read_gray_q", "u_rx_lane0.u_fifo.u_write_pointer_sync.d", "u_rx_lane1.lane_enable", "u_rx_lane1.u_fifo.drop_count_rx[1]", "u_rx_lane1.u_fifo.drop_gray_q[0]", "u_rx_lane1.u_fifo.read_gray_q", "u_rx_lane1.u_fifo.u_write_pointer_sync.d"]
reason = "the inbound FIFO's Gray-coded pointers and drop counts and the lane enable cross through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_rx0_n"]
to = ["u_rx_lane0.u_fifo.u_lane_reset_sync.meta_q"]
reason = "the lane reset enters the core domain through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_rx0_n"]
to = ["u_rx_lane0.capture_rst_n", "u_rx_lane0.u_capture_reset_sync.meta_q"]
reason = "the lane reset is released to the capture flops through a reset synchronizer on the lane clock"

[[crossing]]
scheme = "reset"
from = ["rst_rx1_n"]
to = ["u_rx_lane1.u_fifo.u_lane_reset_sync.meta_q"]
reason = "the lane reset enters the core domain through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_rx1_n"]
to = ["u_rx_lane1.capture_rst_n", "u_rx_lane1.u_capture_reset_sync.meta_q"]
reason = "the lane reset is released to the capture flops through a reset synchronizer on the lane clock"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_axi_slave.slave_up", "u_axi_slave.u_slave_reset_sync.meta_q"]
reason = "the AXI reset is released through a reset synchronizer on cfg_clk. Its assertion reaches the slave's flops only through slave_up_q, a cfg_clk flop behind slave_up, and masks the AXI outputs at once"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_rst_n", "u_axi_slave.core_up", "u_axi_slave.u_core_reset_sync.meta_q", "u_core_reset_sync.meta_q"]
reason = "the core reset is released through reset synchronizers on core_clk and on cfg_clk. Its assertion, which comes at any instant, reaches the AXI slave's flops only through core_up_q, a cfg_clk flop behind core_up, and the divider and cfg_phase flops only through core_rst_q, a core_clk flop behind core_rst_n. Every other core flop takes core_rst_n as its synchronous reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_rx_lane0.u_fifo.lane_clear_q", "u_rx_lane1.u_fifo.lane_clear_q"]
reason = "the synchronized core reset and the lane clear reach the FIFO's write side through reset synchronizers on the lane clock"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane0.u_fifo.entry_data", "u_rx_lane1.u_fifo.entry_data"]
reason = "a FIFO word is read only after the synchronized write pointer has passed it, so it is held while the core side reads it"
