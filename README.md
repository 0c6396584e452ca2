# Sualocin-LRE

Sualocin-LRE is the trimmed-header loss recovery engine of a 400G SmartNIC port. It takes trimmed headers from two
inbound source-synchronous lanes, marks the holes in a per-connection bitmap, queues and paces pulls by credit, keeps
every transmitted descriptor in a replay ring, resends it when the peer pulls it and frees it when the peer acknowledges
it. Pulls and resends leave on two outbound lanes with forwarded clocks. It is one flat block in ASAP7 at 1.125 GHz with
18 SRAM macros, configured over AXI4-Lite, and is signed off in two modes, func and shift.

![Layout: cells by unit, SRAM macros, pins by edge and the reserved M7 bands](doc/images/final.png)

The picture is run final-20's database after global routing, drawn by `make picture-final
PICTURE_FINAL_DB=build/flow/grt/lre.odb` (`flow/picture_dump.tcl`, `flow/picture_final.py`). The standard cells are
coloured by unit, clock tree cells are black, the 18 SRAM macros dark grey, the pins of each edge are marked with their
layer, and the grey marks above the north edge are the 20 bands of M7 tracks left to the top level. Two columns of
bitmap banks stand on the west, the pacer banks back to back with the second column, the pull queue banks beyond the
pacer channel, and the four replay banks at the south-east with the outbound lanes in the band above them.
`doc/images/routed.png` shows the routing layers of run final-3.

## Status

**Not signed off.** Version 1.1 (tag `v1.1`) stays the signed-off release. The sources now hold release 1.2's
clear-on-read counters and ID revision 02 together with three RTL repairs, which one new layout is to carry:

- a replay free through the indirect access names its descriptor by connection and PSN and frees it wherever the
  ring holds it, since a relocation can move it between software's tag read and the free;
- the AXI slave takes its two reset synchronizers' outputs into its decisions only through cfg_clk flops, and the
  divider and cfg_phase take the core reset one edge late, so no reset edge can leave their flops apart;
- the registers' response and init flops take the core reset only between cfg_clk edges, so a response given before
  a core reset is returned in RTL and in gates alike.

The function is checked at 2523efa: the bench passes every run (12 runs, and `make bench-reset-edge`), the new tests
fail on the release 1.2 RTL, the six planted faults are caught, and the function sign-off (lock, design, bench, mutants,
coverage) passes. The layout of these sources, run final-20 from an empty build folder at 0751d64 (the flow's inputs are
unchanged since), reached detailed routing with no global-route overflow and +27.9 ps of setup at SS after global
routing, and was stopped there so that the work could land: 3 of the router's iterations had run in about two hours and
twenty minutes, leaving 1,991 violations. Sign-off of the layout, the own checks on it and the hand-off views have not
been run at this commit, and `make signoff` is the next step; runs/031 gives the account. The release 1.2 ECO on the
release 1.1 layout, which ended with corner-spacing markers in its routing (runs/029), is no longer part of the build.

The rows below give run final-20 through global routing and the function checks at 2523efa; figures of a layout that is
not yet routed are estimates, and every figure that involves the SRAMs rests on their typical-only views. The rows
marked 1.1 are release 1.1's signed-off figures (runs/030), which the new layout has still to meet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, every run, and the reset-edge bench | pass | 12 of 12 runs, bench-random 11 of 11 from all-ones and 8 random starts, reset-edge pass | 2523efa, sign-off bench and own runs |
| Repairs: tests that fail on release 1.2 and pass now | each repair | replay free against a relocation, ID read across a core reset, AXI slave at a reset edge | runs/031 |
| Planted faults caught | every fault | 6 of 6 (three repairs, three clear-on-read) | 2523efa, sign-off faults |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | 2523efa, sign-off mutants |
| RTL coverage over all bench runs | 90% of lines and of branches | 99.65% of lines, 98.37% of branches | 2523efa, sign-off coverage |
| Spread records per core cycle, lanes at 550 and 600 ps, since two lanes at 1.0 GHz deliver at most 1.78 records per core cycle | at least 2.0 | 2.000 | 2523efa, sign-off bench |
| Single-connection records per core cycle | at least 1.0 | 1.998 | 2523efa, sign-off bench |
| Trim to pull, core cycles | at most 12 | 10 (upper bound) | 2523efa, sign-off bench |
| Setup slack after global routing (global-route parasitics), SS | 0 | +27.9 ps (estimate) | final-20, grt stage |
| Global-route overflow | 0 | 0 | final-20, grt stage |
| Instances | about 50,000 planned | 57,197 placed with 5,763 taps, 70,170 after global routing | final-20, place and grt stages |
| Utilization | 52% at RTL freeze | 51.9% placed, 56.0% after global routing | final-20, place and grt stages |
| SLVT share of cells | at most 25% | 9.1% after global routing | final-20, grt stage |
| Outline | 1.3 to 1, die at most 36,448 um2 | core 212.706 x 163.620 um, as release 1.1 | final-20, floorplan |
| Detailed routing | no marker | stopped after 3 iterations with 1,991 violations | final-20, route stage |
| Timing after routing, DRC, LVS, IR drop, power, the outbound window, clocks, equivalence, gatesim, scan shift, four-state check, hand-off views | sign-off and own checks | not run on this layout | open |
| 1.1: setup and hold, routed | 0 | +18.7 ps setup at SS, +2.0 ps hold at FF | final-18 |
| 1.1: outbound window at the pins | data within -22 to +3.3 ps of tx_fclkN | every bit passes, worst +0.2 ps | final-14 |
| 1.1: routing, DRC, LVS, IR drop, power | clean, 3% | clean, 1.95%, 195.3 mW at TT | final-14 |

## Open

- The layout of these sources is not finished and not signed off (above). Detailed routing ran far slower than in
  release 1.1 (3 iterations in about two hours and twenty minutes, 1,991 violations left, against about an hour for the
  whole step before); the cause has not been looked for.
- The outbound window passed by 0.2 to 1.2 ps in release 1.1 (final-14), and final-11 and final-13 missed it with other
  routing around the lanes. The spread of a lane's bits on the routed design is what limits it (runs/027, runs/028), so
  the new layout may miss it.
- The rx capture path still takes capture_rst_n, which falls at any instant, as data, because the interface discards the
  record that the capture flops hold when rst_rxN_n falls. A fall inside the setup window of the next lane edge can
  leave that one record written or counted as a drop; the core side never reads it (runs/031).
- A descriptor write in the three cycles after an ACK that frees one of its places can count in SET_FULL_WAITS though it
  is written at once, and RELOCATIONS can count an unneeded move (interface, Meeting points).
- With ACKs and descriptors interleaved, a measurement outside the bench gave sustained PULL rates up to 12% below the
  specification's min(1 - 2w, 1 - p/2); its send-side conditions are not sufficient there (runs/031).
- Mutants 9, 23, 99, 100 and 102 survive; runs/014 gives the argument for each.
- The fast corner is timed with the slow corner's wire RC, since the kit has one extraction rule set, and hold at FF
  with 10% less R and C missed by 0.11 ps in release 1.1 (runs/028).
- The DRC deck samples 75 of the die's 374 windows.

## Tools

The project builds from its own checkout with the installed tools: Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout's Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Rumur for the model
checks, and `signoff`, the sign-off command, which judges the design and is the only source of a sign-off verdict.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI run (`.ci/run`): bench from random power-up states, the reset-edge bench, bench, mutants and coverage, flow through global placement, constraint and floorplan checks, early sign-off |
| `make bench` | the testbench runs in Verilator |
| `make bench-random` | every bench run again from all-ones and eight random power-up states |
| `make bench-reset-edge` | the AXI slave at a reset that falls at its handover edge (`tests/lre_reset_edge_tb.sv`) |
| `make cases` | regenerates `tests/cases` from the reference model in `model/` |
| `make model` | the Murphi model checks (outside CI) |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make signoff` | the flow from synthesis to the final views, sign-off (`signoff/lre.toml`), the own checks and the hand-off views (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `ECO_REPAIR=swap`, the default, has the timing ECO stage mend the routed layout by threshold-voltage swaps alone) |
| `make handoff` | the hand-off views of the final database in `build/handoff`, each read back |
| `make picture-final` | the README's layout picture from the final database (`doc/images/final.png`) |
| `make picture-routed` | the routed layout picture from the final GDS |
| `make lane-table`, `make lane-doc` | the per-lane table of the final database, and its copy in `doc/integration.rst` (give `LANE_RUN` and `LANE_COMMIT`) |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.

eco/ keeps release 1.2's ECO on the release 1.1 layout (its patches, stages, faults and its own sign-off configuration),
which the present layout no longer needs. It is outside the build and CI, and runs at commit d33db26, where `make
signoff` builds the base and then the ECO (runs/029).

## Documents

- `doc/spec.rst`: the block's specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table and the test or run covering each finding.
- `doc/integration.rst`: what the chip team needs to place, connect and time the block, the hand-off views and the
  per-lane table.
- `runs/`: the run table and a record of each run that decided something.
