# Sualocin-LRE

Sualocin-LRE is the trimmed-header loss recovery engine of a 400G SmartNIC port. It takes trimmed headers from two
inbound source-synchronous lanes, marks the holes in a per-connection bitmap, queues and paces pulls by credit, keeps
every transmitted descriptor in a replay ring, resends it when the peer pulls it and frees it when the peer acknowledges
it. Pulls and resends leave on two outbound lanes with forwarded clocks. It is one flat block in ASAP7 at 1.125 GHz with
18 SRAM macros, configured over AXI4-Lite, and is signed off in two modes, func and shift.

![Routed layout, routing layers M2 to M7 only](doc/images/routed.png)

The picture is the final GDS of run final-1 (`make picture-routed`), with only the routing layers shown. The SRAM
macros are the light rectangles: two columns of bitmap banks on the west, the pacer banks back to back with the
second column, the pull queue banks beyond the pacer channel, and the four replay banks at the south-east with the
outbound lanes in the band above them. `doc/images/placed.png` shows the placed cells by unit (run place-3).

## Status

The design is **not signed off**. `make signoff` builds the block through synthesis, floorplan, placement, clock
trees, routing, the ECO stage, the final views and GDS, then runs the whole sign-off and our own checks. Its last run
(final-2) reached the end: sign-off passed 21 checks and failed gatesim, rtl, ir, drc, slack, clocks and electrical,
each listed in `signoff/pending` with its figure. The RTL is frozen, with one change since for a failing gate-level
test, which the layout does not carry yet.

The figures come from the second full pass: RTL 6149bb4, placement and trees at flow commit 23f762d, routing at
f0ef9d6, and the ECO pass-through, final views and sign-off at 82138f0 (runs place-5, cts-3, route-3, final-2;
runs/005, 007 and 009). Placement, trees and routing ran from a clean clone; the ECO, final and sign-off stages ran
in a second clone that took the first one's stage results, whose inputs are the same by content. Every figure that
involves the SRAMs rests on their typical-only views, so timing, power and IR drop are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup slack at SS, routed | 0 | -120.6 ps, 305 endpoints, TNS -6.3 ns | final-2, sign-off slack |
| Hold slack at FF, routed | 0 | -40.9 ps, 383 endpoints | final-2, sign-off slack |
| Setup slack at TT and FF, routed | 0 | +6.5 ps, +10.3 ps | final-2, sign-off slack |
| Setup and hold after the tree (estimated wires) | 0 | -0.1 ps at SS, +9.8 ps at FF | cts-3 |
| core_clk skew and insertion at SS | 80 ps, 350 ps | 154.3 ps, 409.3 ps routed; 67.9 and 333.4 ps with estimated wires | final-2 own clock report; cts-x4 |
| cfg_clk insertion at SS | 420 ps | 363.2 ps | final-2 own clock report |
| rx lane insertion and spread at the capture flops, SS | 150 ps, 25 ps | 150.0 and 146.8 ps, 4.0 and 3.5 ps | final-2 own clock report |
| Outbound window at the pins, SS and FF | within 30 ps of tx_fclkN | both lanes pass at FF and lane 0 at SS; lane 1 misses by 0.6 ps at SS | final-2 own lane table |
| Inbound capture, SS and FF | data valid 320 ps either side | at least 237.5 ps of slack | final-2 own lane table |
| Routing | no marker | none (router and sign-off) | route-3, final-2 |
| DRC | no marker | 147 M6 width markers at the strap via stacks (75 of 374 windows) | final-2, sign-off drc |
| LVS (metal traced to the cells' pins) | clean | clean | final-2, sign-off lvs |
| Static IR drop | 3% | 3.15% VDD, 3.53% VSS | final-2, sign-off ir |
| Power at the workload | for information | 192.9 mW, 174.2 mW of it in the macros | final-2, sign-off power |
| Scan shift through every chain of the final netlist | pass | 10 chains pass | final-2 own scan shift |
| Spread records per core cycle | at least 2.0 | 2.000 | final-2, sign-off bench |
| Single-connection records per core cycle | at least 1.0 | 1.998 | final-2, sign-off bench |
| Trim to pull, core cycles | at most 12 | 10 (upper bound) | final-2, sign-off bench |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20 | final-2, sign-off mutants |
| RTL coverage over all bench runs | 90% of lines and of branches | 99.1% of lines, 97.5% of branches | final-2, sign-off coverage |
| Instances | about 50,000 planned | 56,560 placed with 5,763 taps, 67,932 final | place-5, final-2 |
| Utilization | 52% at RTL freeze | 51.4% at the floorplan, 55.1% final | final-2 own area report |
| Outline | 1.3 to 1, long side east-west | core 212.706 x 163.620 um (1.300), die 217.026 x 167.940 um | final-2 own area report |
| SLVT share of cells | at most 25% | 8.0% | final-2 own area report |
| M7 tracks reserved | a third | 33.4% by the floorplan check, 33.1% of the core's and 32.4% of the die's by the area report | place-5, final-2 |

The own checks gave the same figures in final-1 and final-2, which read the same routed design; final-2 differs only
in the router's patches, which extraction had dropped from final-1's database. The routed picture is from final-1.

## RTL freeze

The RTL was frozen at commit 6149bb4. Synthesis gives 56,902 cells with the macros. At the floorplan the standard
cells take 7,977.5 um2 after scan insertion, the 5,763 taps 168.0 um2 and the 18 macros 9,738.8 um2. At 52% and
1.3 to 1 this gives a core of 212.706 x 163.620 um and a die of 217.026 x 167.940 um, where the placed design starts
at 51.9%. After freeze one RTL change was made, for a failing test: the AXI slave masks bvalid and rvalid until its
reset has ended (runs/008-axi-valid-at-power-up.rst, commit fb1e1b6). The layout above is from the RTL before it.

## Open

- Timing after routing: setup at SS misses by 120.6 ps and hold at FF by 40.9 ps. The worst setup path sees 94 ps of
  clock skew between branches and 375 ps of slew on a routed net (runs/007-routing-and-eco.rst). The ECO stage's
  repair met both before legalisation, but its rerouting failed twice, so it passes the routed design through for now.
- Clock trees after routing: core_clk skew 154.3 ps and insertion 409.3 ps at SS against 80 and 350 ps. The balance
  that met both with estimated wires (runs/006-clock-balance.rst) does not hold on routed clock nets. Sign-off also
  finds the rx capture flops 62 and 56 ps from their port registers' mean, and 80 clock pins over 60 ps of slew at TT.
- rtl: the proof finds 3,285 of 10,437 registers differing from the RTL, while equiv (final against synthesis) passes
  and the gate-level bench agrees up to the power-up fault. Not yet analysed.
- gatesim: every run fails from random and all-ones starts (AXI valid outputs at power-up), fixed in the RTL and not
  yet in a layout. The RTL bench starts every flop at zero, so it did not show this.
- IR drop 3.15% and 3.53% against 3%, at the bitmap banks of the second column.
- DRC: M6 width at the landings of the M5 to M8 strap via stacks.
- Slew at SS on 80 SRAM write data pins (up to 412 ps against 320 ps).
- The outbound lane 1 window at SS (0.6 ps) and the M7 reservation count.
- The locked limits give tx_fclk0/1 8 ps of setup uncertainty where the specification asks 3% for every clock
  (signoff/pending).
- Mutants 9, 23, 94, 98, 99 and 101 survive (runs/003-bench-and-mutants.rst covers all but 101, which is new and has
  no better test yet).
- The flow has not run end to end from one clean clone in one go: detailed routing alone takes two hours on 14
  threads.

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
| `make signoff` | the whole flow, the sign-off run and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make picture-routed` | the routed layout picture from the final GDS |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the block's specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table and the test or run covering each finding.
- `doc/integration.rst`: what the surrounding chip must provide.
- `runs/`: the run table and a record of each run that decided something.
