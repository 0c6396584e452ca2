# Sualocin-LRE

Sualocin-LRE is the trimmed-header loss recovery engine of a 400G SmartNIC port. It takes trimmed headers from two
inbound source-synchronous lanes, marks the holes in a per-connection bitmap, queues and paces pulls by credit, keeps
every transmitted descriptor in a replay ring, resends it when the peer pulls it and frees it when the peer acknowledges
it. Pulls and resends leave on two outbound lanes with forwarded clocks. It is one flat block in ASAP7 at 1.125 GHz with
18 SRAM macros, configured over AXI4-Lite, and is signed off in two modes, func and shift.

![Layout: cells by unit, SRAM macros, pins by edge and the reserved M7 bands](doc/images/final.png)

The picture is run final-28's final database, drawn by `make picture-final` (`flow/picture_dump.tcl`,
`flow/picture_final.py`); run final-29's is the same, since its ECO only swaps thresholds. The standard cells are
coloured by unit, clock tree cells are black, the 18 SRAM macros dark grey, the pins of each edge are marked with their
layer, and the grey marks above the north edge are the 20 bands of M7 tracks left to the top level. Two columns of
bitmap banks stand on the west, the pacer banks back to back with the second column, the pull queue banks beyond the
pacer channel, and the four replay banks at the south-east with the outbound lanes in the band above them.
`doc/images/routed.png` shows the routing layers of run final-3.

## Status

**Not signed off.** Version 1.1 (tag `v1.1`) stays the signed-off release. The sources now hold release 1.2's
clear-on-read counters and ID revision 02 together with three RTL repairs, which one new layout carries:

- a replay free through the indirect access names its descriptor by connection and PSN and frees it wherever the
  ring holds it, since a relocation can move it between software's tag read and the free;
- the AXI slave takes its two reset synchronizers' outputs into its decisions only through cfg_clk flops, and the
  divider and cfg_phase take the core reset one edge late, so no reset edge can leave their flops apart;
- the registers' response and init flops take the core reset only between cfg_clk edges, so a response given before
  a core reset is returned in RTL and in gates alike.

The function is checked at 2523efa: the bench passes every run (12 runs, and `make bench-reset-edge`), the new tests
fail on the release 1.2 RTL, the six planted faults are caught, and the function sign-off (lock, design, bench, mutants,
coverage) passes, again in runs final-28 and final-29. The last layout that finished is run final-29, made at 5114544 by
`make signoff SIGNOFF_FLAGS=--record` in a checkout whose build folder held run final-28's stages up to detailed
routing; final-28 had built every stage from an empty build folder at e4af8f6 (runs/036). Later commits change the lane
stage outside the build, the records and the documents; the build's stages have the inputs that final-29 ran. Sign-off
of final-29 gives **SIGNOFF FAIL**, 28 checks passed and 1 failed:

- slack, on the outbound window of tx1 in func alone: output setup -1.53 ps at SS (35 of 193 outputs), -0.79 ps at TT
  and -1.55 ps at FF, output hold -0.64 ps at SS (2 of 193).

These four items stand in `signoff/pending` with their figures, and so do the own lane table's two tx1 rows. tx0's
window passes (+0.3 ps at SS), hold passes in both modes (+5.9 ps in func and +5.7 ps in shift at FF), and every own
check but the lane table passes, the clock report included (core_clk skew 58.2 ps and insertion 336.4 ps at SS). The
record check's figures of these failed runs were not committed: runs/signoff.csv keeps release 1.1's. `.ci/run` passed
9 of 9 from a fresh clone with an empty HOME at a31a89a (628 s); the later commits change only documents and
comments.

The rows below give run final-29 (a row names another run where its check has not changed since) and the function
checks at 2523efa. Every figure that involves the SRAMs rests on their typical-only views and is an estimate. The rows
marked 1.1 are release 1.1's signed-off figures (runs/030).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, every run, and the reset-edge bench | pass | 12 of 12 runs, bench-random 11 of 11 from all-ones and 8 random starts, reset-edge pass | 2523efa, sign-off bench and own runs; sign-off bench again in final-29 |
| Repairs: tests that fail on release 1.2 and pass now | each repair | replay free against a relocation, ID read across a core reset, AXI slave at a reset edge | runs/031 |
| Planted faults caught | every fault | 6 of 6 (three repairs, three clear-on-read) | final-29, sign-off faults |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | 2523efa and final-29, sign-off mutants |
| RTL coverage over all bench runs | 90% of lines and of branches | 99.65% of lines, 98.37% of branches | 2523efa and final-29, sign-off coverage |
| Spread records per core cycle, lanes at 550 and 600 ps, since two lanes at 1.0 GHz deliver at most 1.78 records per core cycle | at least 2.0 | 2.000 | final-29, sign-off bench |
| Single-connection records per core cycle | at least 1.0 | 1.998 | final-29, sign-off bench |
| Trim to pull, core cycles | at most 12 | 10 (upper bound) | final-29, sign-off bench |
| Setup, register to register, routed | 0 | +19.9 ps at SS in func | final-29, sign-off slack |
| Hold, register to register, routed | 0 | +5.9 ps at FF in func, +5.7 ps at FF in shift | final-29, sign-off slack |
| Outbound window at the pins | data within -22 to +3.3 ps of tx_fclkN | func: tx0 passes (+0.3 ps worst), **tx1 misses by up to 1.6 ps** (output setup -1.53 ps at SS, -0.79 ps at TT, -1.55 ps at FF; output hold -0.64 ps at SS); shift: every output passes | final-29, sign-off slack and lane-table |
| core_clk port registers | within 44.4 ps of the mean of the core_clk registers | 25.3 ps at SS | final-29, sign-off clocks |
| Clock trees (own check) | core_clk skew 80 ps, insertion 350 ps; rx insertion 150 ps | SS: 58.2, 336.4, rx_fclk0 146.2 ps; FF: 47.2, 217.0, rx_fclk0 93.9 ps | final-29, clock-report |
| Detailed routing | no violation | 0 after 7 iterations (4,248 s), 0 shorts, 0 opens | final-28 route stage; final-29 sign-off routing |
| DRC, LVS | clean | pass (the deck samples 75 of 374 windows; LVS traces metal to pins) | final-29, sign-off drc and lvs |
| IR drop | at most 3% | 1.95% (estimate) | final-29, sign-off ir |
| Power at TT | reported | 195.9 mW (estimate) | final-29, sign-off power |
| Equivalence, gate simulation, four-state check, scan shift | pass | pass | final-29, sign-off equiv, gatesim, rtl; own xcheck and scan-check |
| Hand-off views | each read back | pass | final-29, handoff |
| Instances | about 50,000 planned | 57,553 placed with 5,763 taps, 69,913 at the end | final-28 place stage, final-29 area-report |
| Utilization | 52% at RTL freeze | 51.8% at the floorplan, 55.9% at the end | final-29, area-report |
| SLVT share of cells | at most 25% | 9.4% | final-29, area-report |
| Outline | 1.3 to 1, die at most 36,448 um2 | die 217.03 x 167.94 um (36,447 um2), 1.292 to 1 | final-29, area-report |
| 1.1: setup and hold, routed | 0 | +18.7 ps setup at SS, +2.0 ps hold at FF | final-18 |
| 1.1: outbound window at the pins | data within -22 to +3.3 ps of tx_fclkN | every bit passes, worst +0.2 ps | final-14 |

## Open

- The layout of these sources is not signed off: the outbound window of tx1 misses by up to 1.55 ps (run final-29,
  runs/036). Its four sign-off items and the lane table's two tx1 rows stand in `signoff/pending`. Release 1.1 stays
  the signed-off release.
- The tx1 window stays pending after four attempts: threshold trims in the timing ECO (runs/033), chain threshold
  variants (runs/034), port buffer sizes (runs/035) and, on final-28's layout, the lane leaf's bridge routed again
  together with the sizes (run lane-3, runs/036), which left -0.90 ps late and -0.67 ps early at SS once routed. What
  limits it is the width of each bit's window at SS, 0.7 to 2.1 ps on this layout, against the spread of the bits'
  centres. The leaf net of tx1 joins its two trunks of clock pins through a bridge with two jogs, and the east flops are
  clocked 3.5 ps after the west ones at SS (tx0's bridge is straight, and tx0 passes). The leaf buffer's output pin
  stands 0.34 um west of the columns' mean, where legalisation put it beside the scan enable buffer. A study that moved
  tx1's leaf so that its pin stood at the columns' mean and routed the net again found the bridge the other way round
  (the west flops 2.6 ps late), so centring the leaf does not make the bridge symmetric; a fix needs a structure without
  the bridge, such as both clock pins of each flop pair at the junction, from the floorplan on. The lane stage (`make lane`,
  outside the build) keeps the leaf routing and the sizes, and now routes its nets in a scratch copy of the
  layout with no new design-rule marker.
- OpenROAD's check_drc marks 792 places on the ECO database (533 end-of-line keep-out, 136 metal spacing, 68 corner
  spacing, 43 end-of-line spacing, 11 minimum width, 1 short), which the router's last iteration counted clean and
  sign-off's routing and DRC checks pass; they were not looked into (runs/036).
- The rx capture path still takes capture_rst_n, which falls at any instant, as data, because the interface discards the
  record that the capture flops hold when rst_rxN_n falls. A fall inside the setup window of the next lane edge can
  leave that one record written or counted as a drop; the core side never reads it (runs/031).
- A descriptor write in the three cycles after an ACK that frees one of its places can count in SET_FULL_WAITS though it
  is written at once, and RELOCATIONS can count an unneeded move (interface, Meeting points).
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
| `make lane` | the outbound lane stage on the ECO stage's database (`flow/lane_leaf.tcl`, `flow/lane.tcl`): the leaf nets of `LANE_LEAVES` routed again, then port buffer sizes and thresholds for `LANE_LANES`; outside the build and CI (the final stage reads the ECO stage's database), and runs at this commit |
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
