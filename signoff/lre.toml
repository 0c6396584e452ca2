include = ["signoff/lre.limits.toml", "signoff/lre.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/lre.v"
odb = "build/flow/final/lre.odb"
gds = "build/flow/final/lre.gds"

# FAULTS
# Each patch plants a fault in rtl/ that a bench must catch.

# an indirect free clears the replay entry at IND_ADDR whatever descriptor it holds, as in release 1.2
[[fault]]
patch = "tests/faults/replay_free_any.patch"
fails = "bench"

# the AXI slave's flops take the raw reset synchronizer outputs, so a reset at a cfg_clk edge can tear its state
[[fault]]
patch = "tests/faults/axi_raw_reset.patch"
command = "make -s bench-reset-edge"
says = "BENCH FAIL"

# a core reset at a cfg_clk edge clears the registers' response before the AXI slave takes it
[[fault]]
patch = "tests/faults/registers_reset_edge.patch"
fails = "bench"

# the clear-on-read restarts every counter, whatever the address
[[fault]]
patch = "tests/faults/read_clear_address.patch"
fails = "bench"

# the clear-on-read drops the events of the access cycle
[[fault]]
patch = "tests/faults/read_clear_events.patch"
fails = "bench"

# counters clear on read whatever COUNTER_READ_CLEAR holds
[[fault]]
patch = "tests/faults/read_clear_mode.patch"
fails = "bench"
