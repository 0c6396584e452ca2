# Sualocin-LRE

Sualocin-LRE is the trimmed-header loss recovery engine of a 400G SmartNIC port. It takes trimmed headers from two
inbound source-synchronous lanes, marks the holes in a per-connection bitmap, queues and paces pulls by credit, keeps
every transmitted descriptor in a replay ring, resends it when the peer pulls it and frees it when the peer acknowledges
it. Pulls and resends leave on two outbound lanes with forwarded clocks. It is one flat block in ASAP7 at 1.125 GHz with
18 SRAM macros, configured over AXI4-Lite, and is signed off in two modes, func and shift.

![Placed layout: macros in dark grey, cells coloured by unit](doc/images/placed.png)

The picture is the placed design of run place-2 (`make picture`). Rx lanes (blue) sit on the west edge, the bitmap
banks stand in two columns around their channel, the pacer banks back to back with the second column, the pull queue
banks beyond the pacer channel, and the replay banks (red logic) in the east part with the tx lanes (purple) above
them.

## Status

The design is **not signed off**. The RTL, the testbench, the models and the flow through global placement are in
place; clock trees, routing, GDS and the whole sign-off run are open.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| core_clk setup slack at SS, placed, ideal clocks | no worse than -44 ps at this stage | +9.7 ps, TNS 0 | place-2 | e1d5f16 (RTL), 6d8a97c (flow) |
| cfg_clk, rx_fclk0/1 setup slack at SS, placed | within 5% of the period | +466.9, +216.0, +224.9 ps | place-2 | e1d5f16, 6d8a97c |
| Spread records per core cycle | at least 2.0 | 2.000 | bench test=capacity | e1d5f16 |
| Single-connection records per core cycle | at least 1.0 | 1.998 | bench test=capacity | e1d5f16 |
| Trim to pull, core cycles | at most 12 | 10 (upper bound) | bench test=latency | e1d5f16 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | signoff mutants | e1d5f16 |
| Placed instances | about 50,000 planned | 56,119 with 5,763 taps | place-2 | e1d5f16, 6d8a97c |
| Utilization at RTL freeze | 52% | 51.3% (before freeze) | place-2 | e1d5f16, 6d8a97c |
| Outline | 1.3 to 1, long side east-west | 212.7 x 163.6 um core (1.30) | place-2 | e1d5f16, 6d8a97c |
| SLVT share of cells | at most 25% | 8.4% | place-2 | e1d5f16, 6d8a97c |
| Global-route overflow at placement | none | 0 | place-2 | e1d5f16, 6d8a97c |

Open items are listed in `signoff/pending` and in the run records under `runs/`. Figures from the SRAM macros rest on
their typical-only views and are estimates.

## Tools

The project builds from its own checkout with the installed tools: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Rumur for the
model checks, and `signoff`, the sign-off command, which judges the design and is the only source of a sign-off verdict.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI run (`.ci/run`): bench and mutants, flow through global placement, constraint and floorplan checks, early sign-off |
| `make bench` | the testbench runs in Verilator |
| `make cases` | regenerates `tests/cases` from the reference model in `model/` |
| `make model` | the Murphi model checks (outside CI) |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make signoff` | the whole flow and sign-off run |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the block's specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table and the test or run covering each finding.
- `doc/integration.rst`: what the surrounding chip must provide.
- `runs/`: the run table and a record of each run that decided something.
