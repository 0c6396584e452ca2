# Sualocin-LRE

Sualocin-LRE is the trimmed-header loss recovery engine of a 400G SmartNIC port. It takes trimmed headers from two
inbound source-synchronous lanes, marks the holes in a per-connection bitmap, queues and paces pulls by credit, keeps
every transmitted descriptor in a replay ring, resends it when the peer pulls it and frees it when the peer acknowledges
it. Pulls and resends leave on two outbound lanes with forwarded clocks. It is one flat block in ASAP7 at 1.125 GHz with
18 SRAM macros, configured over AXI4-Lite, and is signed off in two modes, func and shift.

![Layout: cells by unit, SRAM macros, pins by edge and the reserved M7 bands](doc/images/final.png)

The picture is the final database of run final-4, drawn by `make picture-final` (`flow/picture_dump.tcl`,
`flow/picture_final.py`). The standard cells are coloured by unit, clock tree cells are black, the 18 SRAM macros dark
grey, the pins of each edge are marked with their layer, and the grey marks above the north edge are the 20 bands of
M7 tracks left to the top level. Two columns of bitmap banks stand on the west, the pacer banks back to back with the
second column, the pull queue banks beyond the pacer channel, and the four replay banks at the south-east with the
outbound lanes in the band above them. `doc/images/routed.png` shows the routing layers of run final-3.

## Status

The design is **not signed off**. `make signoff` builds the block through synthesis, floorplan, placement, clock
trees, global routing with timing repair, detailed routing, the ECO stage, the final views and GDS, then runs the whole
sign-off beside the own checks and the hand-off views. Run final-4 was one `make signoff SIGNOFF_FLAGS=--record` from a clean
clone of commit ff03eb1 with an empty build folder, restarted from the global routing stage at commit 3650ea5 after a
fix to that stage; its clone later moved to cfa43f9 for bench and check changes that no stage reads (runs/017). Sign-off
passed 23 checks. slack failed, since the pending list of that commit had no row for the outbound hold and the other
corners' outbound setup; clocks and electrical stayed open on their pending rows; ir and drc failed only because their
pending rows had nothing left under them. The verdict was SIGNOFF FAIL; `signoff/pending` now holds a row for every
miss and none for the closed ones. Of the own checks, the four-state check, the scan shift and the area report pass,
and the clock report and the lane table fail on the rows in `signoff/pending`.

Closed since final-3: the IR drop (2.79% against 3.53%), the M6 width markers
(none against 143), the M7 reservation (33.6% of the die's tracks), the rx capture flops' offset from their domain's mean, and the
outline, which now stays at the frozen 36,447 um2. Open: setup at SS by 1.0 ps on 2 endpoints, hold by up to 11.2 ps,
the outbound lane window, slew at the scan enable pins of pacer bank 0, the core_clk port registers' skew, 12 clock
pins over 60 ps of slew at TT, and the core_clk skew and insertion of the own clock report.

The figures below come from final-4 (RTL 5b5464a, flow 3650ea5) unless a row names another run. The ECO stage passed
the routed design through (ECO_REPAIR=0). Every figure that involves the SRAMs rests on their typical-only views, so
timing, power and IR drop are estimates.

Run final-5 (runs/020) is the first full layout of the flow of commit 00b1ce4: the scan enable tree and the chains
ordered by clock leaf (runs/015), the outbound launch in SLVT with two bits a row (runs/016) and the clock gates at
their registers (runs/018). It reached the ECO stage, was moved there to commit da4efc2, whose ECO stage repairs on the
routed parasitics (setup at SS, hold at FF in both modes, the core_clk balance and the rx port registers; runs/019),
and at the time of this commit was routing the ECO's 661 new cells. It has no sign-off result yet. So far it shows the
latest routed core_clk sink at SS down from 481.2 to 405.8 ps and the spread at 72.9 ps after the ECO's balance, the
global routing stage down from 4,358 to 1,833 s, and detailed routing up from 8,223 to 12,677 s. Its routed setup before
the ECO was -27.2 ps (TNS -168.3 ps), +9.9 ps after the ECO's setup session on extracted wires, ahead of the ECO's
routing; routed hold in shift at FF was -14.7 ps at the scan inputs before the ECO's shift session.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup slack at SS, routed | 0 | -1.0 ps, 2 endpoints, TNS -1.5 ps | final-4, sign-off slack |
| Hold slack, routed | 0 | func -8.0 ps at FF (13 endpoints); shift -3.8, -7.0 and -11.2 ps at SS, TT and FF | final-4, sign-off slack |
| Setup and hold after global routing (global-route parasitics) | 0 | setup +10.2 ps at SS, hold +12.8 ps at SS | final-4, grt stage |
| core_clk skew and insertion at SS | 80 ps, 350 ps | 110.5 ps, 442.3 ps routed (88.6 ps skew at FF) | final-4 own clock report |
| core_clk sinks at SS by the flow's timing, routed | (the two rows above) | 318.8 to 405.8 ps before the ECO's balance, 332.9 to 405.8 ps after it, not yet routed | final-5 (00b1ce4, ECO da4efc2), ECO stage log |
| core_clk port registers from their mean | 44.4 ps | 53.5 ps at SS | final-4, sign-off clocks |
| cfg_clk insertion at SS | 420 ps | 362.9 ps | final-4 own clock report |
| rx lane insertion and spread at the capture flops, SS | 150 ps, 25 ps | 149.2 and 147.4 ps, 4.8 and 5.6 ps | final-4 own clock report |
| rx port registers from their mean | 50 ps | rx_fclk0 within; rx_fclk1 61.1 ps at one register (enable_rx) | final-4, sign-off clocks |
| Clock pin slew at TT | 60 ps | 12 pins over, up to 69.2 ps | final-4, sign-off clocks |
| Slew at SS | 320 ps | 405 pins over, up to 400.4 ps (scan enable, pacer bank 0) | final-4, sign-off electrical |
| Outbound window at the pins, SS and FF | data within -22 to +3.3 ps of tx_fclkN | SS: late -10.4 and -8.7 ps, early -5.9 and -7.5 ps (lanes 0 and 1); FF: late -1.6 and -1.5 ps | final-4 own lane table, sign-off slack |
| Lane clocks and launch flops traced to core_clk | buffers only, rising-edge flops | pass, synthesis and final netlists | final-4, own lane trace |
| Inbound capture, SS and FF | data valid 320 ps either side | at least 182.2 ps of slack | final-4 own lane table |
| Routing | no marker | none (router and sign-off) | final-4 |
| DRC | no marker | none | final-4, sign-off drc |
| LVS (metal traced to the cells' pins) | clean | clean | final-4, sign-off lvs |
| Static IR drop | 3% | 1.95% on VDD, 2.79% on VSS | final-4, sign-off ir |
| Power at the workload | for information | 193.8 mW at TT | final-4, sign-off power |
| RTL against the final netlist, equivalence | proved | pass | final-4, sign-off rtl and equiv |
| Gate-level bench from random and all-ones starts | pass | every run passes, synthesis and final netlists | final-4, sign-off gatesim |
| Scan shift through every chain of the final netlist | pass | 10 chains pass | final-4 own scan shift |
| Four-state check after reset | no unknown control output | pass | final-4 own xcheck |
| Spread records per core cycle | at least 2.0 | 2.000 | final-4, sign-off bench |
| Single-connection records per core cycle | at least 1.0 | 1.998 | final-4, sign-off bench |
| Trim to pull, core cycles | at most 12 | 10 (upper bound) | final-4, sign-off bench |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | runs/014 on 8eb004d; final-4 sign-off mutants pass |
| RTL coverage over all bench runs | 90% of lines and of branches | 99.5% of lines, 98.1% of branches | runs/014 on 8eb004d; final-4 sign-off coverage pass |
| Instances | about 50,000 planned | 56,743 placed with 5,763 taps, 74,638 final | final-4 |
| Utilization | 52% at RTL freeze | 51.6% at the floorplan, 56.4% final | final-4 own area report |
| Outline | 1.3 to 1, die at most 36,448 um2 | core 212.706 x 163.620 um, die 217.026 x 167.940 um (36,447 um2) | final-4 own area report, sign-off goals |
| SLVT share of cells | at most 25% | 8.4% | final-4 own area report |
| M7 tracks reserved | at least a third of the die's | 1,140 of 3,391 (33.6%), none used by the block | final-4 own area report |
| Hand-off views | built and read back | every view passes | final-4 database, `make handoff` of the present commit |
| Detailed routing time | (run time) | 8,223 s on 14 threads (final-4); 12,677 s on 14 threads (final-5) | final-4, final-5 |
| Global routing stage time | (run time) | 4,358 s (final-4); 1,833 s (final-5), both on 8 threads | final-4, final-5 |

## RTL freeze

The RTL was frozen at commit 6149bb4. Synthesis gives 56,902 cells with the macros. At the floorplan the standard
cells take 7,977.5 um2 after scan insertion, the 5,763 taps 168.0 um2 and the 18 macros 9,738.8 um2. At 52% and
1.3 to 1 this gives a core of 212.706 x 163.620 um and a die of 217.026 x 167.940 um, where the placed design starts
at 51.9%. After freeze one RTL change was made, for a failing test: the AXI slave masks bvalid and rvalid until its
reset has ended (runs/008-axi-valid-at-power-up.rst, commit fb1e1b6). Synthesis has since kept state registers in the
RTL's encoding (-nofsm), which gives 56,718 cells (final-3). The review of the departures from the plan then changed
the pacer's credit rule, the replay ring's write choice and indirect access, and desc_ready at a core reset (D1 to D4
in doc/design_review.rst, runs/013-review-of-departures.rst); synthesis gives 57,812 cells and 16,851.6 um2 with them,
0.6% more area, inside the frozen outline. Each bank of the pull queue then takes its write data by the write slot's bank alone, for the
worst setup path of final-3 (5b5464a). The floorplan keeps the frozen outline, so these cells raise the utilization.

## Open

- Setup at SS misses by 1.0 ps on 2 endpoints and hold by up to 11.2 ps (shift at FF), after routing with the ECO
  stage passing the design through (final-4). The ECO stage's repair is on from b23f466 (runs/019); on final-5 it
  took setup from -27.2 to +9.9 ps before its own routing, which had not ended at this commit (runs/020). No ECO
  routing has yet reached its end on this design, and no sign-off has judged an ECO result.
- Outbound lanes: with 26.7 ps of setup uncertainty, lane 0 misses setup by 10.4 ps and lane 1 hold by 7.5 ps at SS
  (final-4). Three launch layouts were tried at the tree stage (runs/016); the best leaves lane 1 0.1 ps short of hold at
  SS, and the derivation there shows the derates taking most of the window. It stays pending.
- Clock trees: core_clk skew 110.5 ps and insertion 442.3 ps at SS against 80 and 350 ps, 23 port registers up to
  53.5 ps from their mean, 12 clock pins over 60 ps of slew at TT, and one rx_fclk1 register 61.1 ps from its mean
  (final-4). The gates at their registers cut the latest sink at global route by 60 ps (int-1), and on routed wires
  from 481.2 to 405.8 ps (final-5, the flow's timing). A split of long trunk nets cut it by a further 27 ps on global
  routes but cost 33 ps of setup there, so it was not taken (runs/018). After these three attempts the insertion stays
  pending at its best figure, 405.8 ps at SS by the flow's timing on final-5, limited by the gated tree below the
  clock gates (81 ps under one gate in runs/018).
- Slew at the scan enable pins of pacer bank 0, up to 420 ps (final-4); the scan enable tree of the next flow removes
  it on global routes (runs/015).
- Mutants 9, 23, 98, 99 and 101 survive; runs/014 gives the argument and the port-trace probe for each.
- CI takes 24 to 26 minutes against the 20 minute aim, most of it placement (runs/014).
- The lane trace that stands behind the outbound multicycle settings passed on final-4's synthesis and final netlists,
  run by hand after the pass; make signoff runs it from this commit on.

## Tools

The project builds from its own checkout with the installed tools: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Rumur for the
model checks, and `signoff`, the sign-off command, which judges the design and is the only source of a sign-off verdict.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI run (`.ci/run`): bench from random power-up states, bench, mutants and coverage, flow through global placement, constraint and floorplan checks, early sign-off |
| `make bench` | the testbench runs in Verilator |
| `make bench-random` | every bench run again from all-ones and eight random power-up states |
| `make cases` | regenerates `tests/cases` from the reference model in `model/` |
| `make model` | the Murphi model checks (outside CI) |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make signoff` | the whole flow, the sign-off run and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make picture-routed` | the routed layout picture from the final GDS |
| `make picture-final` | the README's layout picture from the final database (`doc/images/final.png`) |
| `make handoff` | the hand-off views of the final database in `build/handoff`, each read back (also the last step of `make signoff`) |
| `make lane-table`, `make lane-doc` | the per-lane table of the final database, and its copy in `doc/integration.rst` (give `LANE_RUN` and `LANE_COMMIT`) |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.

`.ci/run` passed from a fresh clone of 79790e4 with an empty HOME and an empty build folder, 8 of 8 steps, in
1,545 s beside a full layout (runs/014).

## Documents

- `doc/spec.rst`: the block's specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table and the test or run covering each finding.
- `doc/integration.rst`: what the chip team needs to place, connect and time the block, the hand-off views and the
  per-lane table.
- `runs/`: the run table and a record of each run that decided something.
