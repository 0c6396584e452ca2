# Sualocin-LRE

Sualocin-LRE is the trimmed-header loss recovery engine of a 400G SmartNIC port. It takes trimmed headers from two
inbound source-synchronous lanes, marks the holes in a per-connection bitmap, queues and paces pulls by credit, keeps
every transmitted descriptor in a replay ring, resends it when the peer pulls it and frees it when the peer acknowledges
it. Pulls and resends leave on two outbound lanes with forwarded clocks. It is one flat block in ASAP7 at 1.125 GHz with
18 SRAM macros, configured over AXI4-Lite, and is signed off in two modes, func and shift.

![Placed layout: macros in dark grey, cells coloured by unit](doc/images/placed.png)

The picture is the placed design of run place-3 (`make picture`). Rx lanes (blue) sit on the west edge, the bitmap
banks stand in two columns around their channel, the pacer banks back to back with the second column, the pull queue
banks beyond the pacer channel, and the replay banks (red logic) in the east part with the tx lanes (purple) above
them.

## Status

The design is **not signed off**. The RTL, the testbench, the models and the flow through global placement and clock
tree synthesis are in place and meet their targets at those stages. Detailed routing stopped at SRAM pins in its first
run (route-1), so there is no routed database, GDS or whole sign-off run yet.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| core_clk setup slack at SS, placed, ideal clocks | no worse than -44 ps at this stage | +11.8 ps, TNS 0 | place-3 | 6149bb4 (RTL), c15ea96 (flow) |
| cfg_clk, rx_fclk0/1 setup slack at SS, placed | within 5% of the period | +489.2, +225.6, +227.8 ps | place-3 | 6149bb4, c15ea96 |
| core_clk setup slack at SS after the tree (estimated wires) | 0 | +1.2 ps, TNS 0 | cts-1 | 6149bb4, c15ea96 |
| Hold slack at FF after the tree (estimated wires) | 0 | +2.1 ps | cts-1 | 6149bb4, c15ea96 |
| Spread records per core cycle | at least 2.0 | 2.000 | bench test=capacity | ca7d13b |
| Single-connection records per core cycle | at least 1.0 | 1.998 | bench test=capacity | ca7d13b |
| Trim to pull, core cycles | at most 12 | 10 (upper bound) | bench test=latency | ca7d13b |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | signoff mutants | ca7d13b |
| RTL coverage over all bench runs | 90% of lines and of branches | 99.1% of lines, 97.5% of branches | signoff coverage | ca7d13b |
| Placed instances | about 50,000 planned | 56,721 with 5,763 taps; 71,243 after hold repair | place-3, cts-1 | 6149bb4, c15ea96 |
| Utilization at RTL freeze | 52% | 51.9% placed, 55.9% after hold repair (before freeze) | place-3, cts-1 | 6149bb4, c15ea96 |
| Outline | 1.3 to 1, long side east-west | 212.7 x 163.6 um core (1.30) | place-3 | 6149bb4, c15ea96 |
| SLVT share of cells | at most 25% | 8.7% placed, 7.6% after the tree | place-3, cts-1 | 6149bb4, c15ea96 |
| M7 tracks reserved | a third | 1,110 of 3,324 (33.4%) | place-3, floorplan check | c15ea96 |
| Global-route overflow | none | 0 | route-1 | 6149bb4, c15ea96 |

Timing after the tree uses wire parasitics estimated from placement, and every figure that involves the SRAMs rests on
their typical-only views, so these are estimates.

Open, in order of the work ahead:

- Detailed routing: 46 SRAM pin nets could not be reached (DRT-0255). Two causes were found by experiment: a strap
  pair of the core grid with its rail via stacks at the edge of the pin halo, and macro pins off the M4 track grid
  (runs/002-clock-trees-and-first-route.rst, runs/004-routing-experiments.rst). The floorplan and grid scripts do not
  yet carry either fix.
- The tree and its repair added 14,522 instances, 6,849 of them hold buffers (SRAM write data and mask pins, desc_data
  inputs, shift paths).
- Clock trees (own clock report, cts-1, estimated wires): core_clk skew 135.6 ps and insertion 392.3 ps at SS against
  80 and 350 ps; rx lane insertion 178.8 and 174.4 ps against 150 ps; cfg_clk insertion 418.2 ps and rx spread 1.7 ps
  meet their targets.
- The outbound lane window (30 ps between each tx data pin and its forwarded clock) misses hold by 34 and 38 ps at SS
  and 10 and 12 ps at FF after the tree (estimated wires); the per-lane table from a routed database does not exist yet.
- GDS, the whole sign-off run, IR drop, DRC and LVS, gate-level simulation, equivalence, coverage at the bar and RTL
  freeze.
- The locked limits give tx_fclk0/1 8 ps of setup uncertainty where the specification asks 3% for every clock
  (signoff/pending).
- Five mutants survive; each changes no port behaviour or needs 2^17 events (runs/003-bench-and-mutants.rst).

## Tools

The project builds from its own checkout with the installed tools: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Rumur for the
model checks, and `signoff`, the sign-off command, which judges the design and is the only source of a sign-off verdict.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI run (`.ci/run`): bench, mutants and coverage, flow through global placement, constraint and floorplan checks, early sign-off |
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
