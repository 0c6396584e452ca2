include = ["signoff/lre.limits.toml", "signoff/lre.common.toml"]
name = "lre-eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/flow/synth/lre.v"
odb = "build/eco/flow/final/lre.odb"
gds = "build/eco/flow/final/lre.gds"

# FROZEN BASE
[frozen]
start = "build/flow/final/lre.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The one exception is the COUNTER_READ_CLEAR register, a new sink on the clock leaf of the counter clear register.
except = ["u_registers.read_clear_q$_DFF_P_"]
reason = "release 1.2 is a functional ECO on the signed-off release 1.1 layout, which chip integration already holds, so its ports, pins, outline, clock tree and placed cells stay as they are and only the changed logic is added and routed. The COUNTER_READ_CLEAR register is the one new clock tree sink, hung on the leaf net of the counter clear register beside it"

# ECO SIZE
# Planned from the patch's synthesis before the first ECO layout: 1,178 cells of read-clear decode and gating at the
# D pins of the 928 counter flops and the response register, the COUNTER_READ_CLEAR register, and up to 70 fanout
# buffers. About 2,200 nets are routed: the new ones and the base nets that gain or lose a pin. No base cell may be
# removed or moved.
[[goal]]
figure = "cells_added"
max = 1250

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2300

# CLEAR-ON-READ FAULTS
# Each is planted in the patched RTL that the bench reads, and the bench must catch it.
[[fault]]
patch = "eco/faults/read_clear_address.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/read_clear_events.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/read_clear_mode.patch"
fails = "bench"
