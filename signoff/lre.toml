include = "signoff/lre.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/lre.v"
odb = "build/flow/final/lre.odb"
gds = "build/flow/final/lre.gds"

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
