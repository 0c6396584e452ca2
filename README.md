# Sualocin-LRE

Sualocin-LRE is the trimmed-header loss recovery engine of a 400G SmartNIC port. It takes trimmed headers from two
inbound source-synchronous lanes, marks the holes in a per-connection bitmap, queues and paces pulls by credit, keeps
every transmitted descriptor in a replay ring, resends it when the peer pulls it and frees it when the peer acknowledges
it. Pulls and resends leave on two outbound lanes with forwarded clocks. It is one flat block in ASAP7 at 1.125 GHz with
18 SRAM macros, configured over AXI4-Lite, and is signed off in two modes, func and shift.

![Layout: cells by unit, SRAM macros, pins by edge and the reserved M7 bands](doc/images/final.png)

The picture is the final database of run final-14, drawn by `make picture-final` (`flow/picture_dump.tcl`,
`flow/picture_final.py`). The standard cells are coloured by unit, clock tree cells are black, the 18 SRAM macros dark
grey, the pins of each edge are marked with their layer, and the grey marks above the north edge are the 20 bands of
M7 tracks left to the top level. Two columns of bitmap banks stand on the west, the pacer banks back to back with the
second column, the pull queue banks beyond the pacer channel, and the four replay banks at the south-east with the
outbound lanes in the band above them. `doc/images/routed.png` shows the routing layers of run final-3.

## Status

The design is **signed off**: run final-15, one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of the
release commit of version 1.1 (2183b6d, tag `v1.1`) with an empty build folder, gave SIGNOFF PASS on lre (28 checks
passed with the lock compared, none open), every own check and the hand-off views passed, and `signoff run
signoff/lre.toml --release` gave SIGNOFF PASS on the same results (runs/027). On a new machine, run final-16 rebuilt
69e8511 (the release commit with runs/ and this README updated) the same way: SIGNOFF PASS with 29 passed, the lock
and the record compared, every recorded figure and the lane table equal to final-14's, every own check and the
hand-off views passing, and `signoff run --release` passing (runs/028).

After the release the ECO stage reads the constraints again once the parasitics are in, so that its port budgets
are those of sign-off, and its FF hold sessions choose swaps against a 6 ps margin (f5b6e92). Run final-18 took this
through `make signoff SIGNOFF_FLAGS=--record` at f5b6e92 on a copy of final-16's build folder, where only the ECO and
the later stages ran again: SIGNOFF PASS (28 passed, the lock compared), every own check and the hand-off views
passing, hold at FF +2.0 ps against +0.7 ps, and the lane table unchanged (runs/028). The layout differs from
version 1.1's only in threshold swaps. At 5c50d9d, which adds only runs/ and this README, `make signoff` in the same
checkout redid no flow stage and gave SIGNOFF PASS (29 passed, the lock and the record compared), with every own
check and the hand-off views passing, and `signoff run signoff/lre.toml --release` on those results gave SIGNOFF
PASS (29 passed). The stages up to detailed routing came from final-16's build from an empty folder, whose inputs hash
the same; no build from an empty folder has run at f5b6e92 or later, and no new version is tagged.

`make signoff` builds the block through synthesis, floorplan, placement, clock trees, global routing with timing
repair, detailed routing, the ECO stage, the final views and GDS, then runs the whole sign-off beside the own checks and
the hand-off views.

Run final-14 (commit 5c6212b, one `make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder)
closed the outbound lane window, the one item open in version 1.0: both lanes pass setup and hold at the pins at SS,
TT and FF, the worst by 0.2 ps (tx1 hold at SS). Its sign-off verdict was SIGNOFF FAIL on one item only, the pending
row of that window, which had nothing left under it; every own check and the hand-off views passed. Commit c537626
removed the pending rows, and `make signoff` at that commit, on final-14's results, redid no flow stage (their inputs
hash the same) and gave SIGNOFF PASS, with the lock compared and the record check holding the run to final-14's
figures.

The launch that closed the window (runs/025, runs/026): each launch register holds the complement of its bit, so the
scan flop's QN carries it through one port buffer to the pin; the forwarded clock chain is one buffer shorter; the
flop pairs meet at their outputs; and the ECO stage centres each lane on the routed parasitics at SS and FF, by the
threshold of the chain's cells and of each bit's port buffer, each corner timed in a session of its own. The margins
are tenths of a picosecond: run final-11, with the same launch, missed tx1 by 0.52 ps at SS, and final-13, with the
flop pairs meeting at their clock pins, by 1.5 ps at SS and 4.0 ps at FF. What limits the window is the spread of a lane's bits on the routed
design, 3.4 to 4.0 ps at SS, most of it the lane leaf's M3 trunk along 36 rows (runs/016, last section).

The figures below come from final-14 (RTL, flow and sign-off at 5c6212b) unless a row names another run (final-18,
at f5b6e92, for the timing rows that the ECO change moved); run
final-15 at the release commit (2183b6d) gave the same databases and the same figures, and final-16 (69e8511, a
new machine) the same figures. Every figure that involves the SRAMs rests on their typical-only views, so timing,
power and IR drop are estimates. The kit has one extraction rule set, so FF is timed with the same wire RC as SS.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup slack, routed, core paths | 0 | +18.7 ps at SS (func); shift +267.5 ps | final-18, sign-off slack (final-14: +18.8 ps) |
| Hold slack, routed | 0 | +2.0 ps at FF, +10.3 ps at SS, +5.9 ps at TT (func and shift), FF on the same wire RC as SS | final-18, sign-off slack (final-14: +0.7 ps at FF) |
| Setup after the ECO (flow's timing) | 0 | +18.7 ps at SS, no miss | final-18, ECO stage log |
| Hold after the ECO (flow's timing, SS and FF, cfg_clk aside) | 0 | -6.0 ps before the swaps, +2.6 ps after | final-18, ECO stage log |
| Setup after global routing (global-route parasitics) | 0 | +14.7 ps at SS | final-14, grt stage |
| Outbound window at the pins, SS, TT and FF | data within -22 to +3.3 ps of tx_fclkN | every bit passes; worst setup +0.4 ps (tx1, SS), worst hold +0.2 ps (tx1, SS); own lane table: SS tx0 +1.0/+0.7, tx1 +0.4/+0.2 ps, FF tx0 +1.2/+8.0, tx1 +0.5/+7.5 ps | final-14, sign-off slack and own lane table |
| Lane clocks and launch flops traced to core_clk | buffers only, rising-edge flops | pass, synthesis and final netlists | final-14, own lane trace |
| Inbound capture, SS and FF | data valid 320 ps either side | at least 252.1 ps of slack | final-14 own lane table |
| core_clk skew and insertion at SS | 80 ps, 350 ps | 76.9 ps, 325.1 ps (57.0 ps and 206.9 ps at FF) | final-14 own clock report |
| core_clk port registers from their mean | 44.4 ps | at most 31.0 ps | final-14, sign-off clocks |
| cfg_clk insertion at SS | 420 ps | 314.6 ps | final-14 own clock report |
| rx lane insertion and spread at the capture flops, SS | 150 ps, 25 ps | 141.7 and 147.1 ps, 5.9 and 3.4 ps | final-14 own clock report |
| rx port registers from their mean | 50 ps | at most 27.1 ps | final-14, sign-off clocks |
| Clock pin slew at TT | 60 ps | 39.7 ps at the worst | final-14, sign-off clocks |
| Slew, SS, TT and FF | 320 ps | no pin over; worst 283.8, 274.0 and 286.5 ps | final-14, sign-off electrical |
| A buffer at every digital port | every port | 0 ports without | final-14, sign-off electrical |
| Routing | no marker | none (router and sign-off) | final-14 |
| DRC | no class of error beyond a stock block's | none in the 75 of 374 windows that the deck samples; 34,494 markers in 17 rules that stock blocks also break, which are not judged | final-14 and final-16, sign-off drc |
| LVS (metal traced to the cells' pins) | clean | clean | final-14, sign-off lvs |
| Static IR drop | 3% | 1.95% on VDD, 1.92% on VSS | final-14, sign-off ir |
| Power at the workload | for information | 195.3 mW at TT | final-14, sign-off power |
| RTL against the final netlist, equivalence | proved | outputs, clocks, resets and macro inputs proved; 10,510 of 10,514 register next states proved, the other 4 equal in 64 random runs of 20,000 cycles; synthesised against final netlist proved in full | final-14 and final-16, sign-off rtl and equiv |
| Gate-level bench from random and all-ones starts | pass | every run passes, synthesis and final netlists | final-14, sign-off gatesim |
| Scan shift through every chain of the final netlist | pass | 10 chains pass | final-14 own scan shift |
| Four-state check after reset | no unknown control output | pass | final-14 own xcheck |
| Spread records per core cycle | at least 2.0 | 2.000 | final-14, sign-off bench |
| Single-connection records per core cycle | at least 1.0 | 1.998 | final-14, sign-off bench |
| Trim to pull, core cycles | at most 12 | 10 (upper bound) | final-14, sign-off bench |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | runs/014 on 8eb004d; final-14 sign-off mutants pass |
| RTL coverage over all bench runs | 90% of lines and of branches | 99.5% of lines, 98.1% of branches | runs/014 on 8eb004d; final-14 sign-off coverage pass |
| Instances | about 50,000 planned | 56,799 placed with 5,763 taps (final-5), 68,738 final | final-5 placement, final-14 |
| Utilization | 52% at RTL freeze | 51.7% at the floorplan, 55.7% final | final-14 own area report |
| Outline | 1.3 to 1, die at most 36,448 um2 | core 212.706 x 163.620 um, die 217.026 x 167.940 um (36,447 um2) | final-14 own area report, sign-off goals |
| SLVT share of cells | at most 25% | 9.5% (6,534 of 68,738) | final-18 own area report |
| M7 tracks reserved | at least a third of the die's | 1,140 of 3,391 (33.6%), none used by the block | final-14 own area report |
| Hand-off views | built and read back | every view passes | final-14, the hand-off step of `make signoff` |
| Global routing stage time | (run time) | 1,297 s on 8 threads | final-14 |
| Detailed routing time | (run time) | 3,479 s on 14 threads | final-14 |

## Release 1.1

Version 1.1 closes the outbound lane window and is tagged `v1.1`. Its layout is that of run final-14 (runs/026), one
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone of 5c6212b with an empty build folder, whose verdict was
SIGNOFF FAIL on one item: the pending row of the window with nothing left under it. The release commit removes the
pending rows and updates runs/, the lane table in `doc/integration.rst`, this README and the picture; none of these is
an input of a flow stage. On it, in a checkout whose build folder held final-14's stages, `make signoff` redid no stage
and gave SIGNOFF PASS (29 passed) with every own check and the hand-off views passing, and `signoff run
signoff/lre.toml --release` gave SIGNOFF PASS. Run final-15 (runs/027) then rebuilt the release commit from a fresh
clone with an empty build folder: its routed, ECO and final databases and its final netlist are byte for byte those
of final-14, sign-off gave SIGNOFF PASS (28 passed, the lock compared; the record check writes rather than compares
under `--record`), every own check and the hand-off views passed, and `signoff run --release` on its results gave
SIGNOFF PASS (29 passed, the record compared).

The window's margins are tenths of a picosecond and rest on the routing around the lanes: run final-11 with the same
launch missed tx1 by 0.52 ps at SS. A change that moves the routing near the lanes should be judged by the lane table
of its own run.

## Release 1.0

Version 1.0 is tagged `v1.0` at commit 014e775, the commit of run final-9 (runs/024), one `make signoff
SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder. **Version 1.0 is not signed off.** Its
sign-off verdict is SIGNOFF OPEN, and `signoff run signoff/lre.toml --release` on that run's results gave
SIGNOFF FAIL (27 checks passed; slack failed on the outbound window's four items), since the release bars allow no
open item (its report in `build/signoff-release`).

Open in version 1.0:

- the outbound lane window: tx0_data[9] misses setup by 2.5 ps at SS, 1.9 ps at TT and 2.4 ps at FF (34 of 193
  endpoints), and tx1_data[35] misses hold by 1.3 ps at SS (45 of 193 endpoints), pending after three launch layouts
  (runs/016); the own lane table fails on the same rows.

Hand-off views: `make handoff` (also the last step of `make signoff`) builds them from the final database into
`build/handoff/` and reads each back: the GDS streamed with the platform's layer map, the LEF abstract with the M7 bands
left free, Liberty timing models at SS, TT and FF (one corner a session), a netlist for simulation and equivalence and
one with the physical cells for LVS, SPEF for each corner, and the SDC of each mode with the port budgets. None of them
is committed. `doc/integration.rst` holds the integration notes and the per-lane table, now of run final-14.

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
For the outbound lane window, the launch registers of both lanes then came to hold the complement of each bit, with the
keep attribute, so that each flop's QN carries the bit (8cc98e5); the bench, mutants, coverage and both equivalence
checks pass on it (final-10).

## Open

Nothing is open in sign-off or in the own checks at version 1.1 or at f5b6e92 (final-18). Weaknesses that stand:

- The outbound window passes by 0.2 to 1.2 ps (final-14); final-11 and final-13 missed it with other routing around
  the lanes. The spread of a lane's bits on the routed design (3.4 to 4.0 ps at SS) is what limits it; a shorter
  column of launch flops has not been tried, and a leaf trunk on an upper layer would have to be drawn, since global
  routes held to M4 to M7 still gave M3 trunks (study leaf-1, runs/028). Per-bit size trims of the port buffers were
  timed on final-14's wires only (study sizes-1, runs/027): the one faster size gains 1.0 to 1.2 ps at SS, and the best choice raises the lanes' sums at SS by 0.4 ps (tx0) and 1.0 ps (tx1) before
  legalisation and rerouting, which were not run.
- Threshold steps of a port buffer (4.8 ps at SS) are too coarse to trim bits at SS; the ECO's bit trim narrows the
  spread at FF only, and left every buffer as it was in final-14.
- Hold at FF passes by 2.0 ps (final-18; 0.7 ps in version 1.1), and the runs before final-14 each had a small miss somewhere else (final-11: hold at FF
  -0.44 ps and one net's slew; final-13: hold at FF -2.5 ps from scan_in[4] and core_clk port register skew at FF
  45.8 ps against 44.4 ps); the flow's result varies with small changes in the layout.
- Mutants 9, 23, 98, 99 and 101 survive; runs/014 gives the argument and the port-trace probe for each.
- The RTL check leaves 4 of 10,514 register next states to random simulation: bit 2 of the record type in stages 2
  and 3 of the bitmap engine, registers without reset that load only 0 and that synthesis replaces by a constant
  (runs/028).
- The fast corner is timed with the slow corner's wire RC, since the kit has one extraction rule set. With every
  wire R and C scaled by 0.9, hold at FF in func falls to -0.11 ps at two endpoints in final-18 (-1.14 ps in version
  1.1), and by 0.8 to -5.45 ps (study holdrc-1, runs/028; the factors are assumptions). The worst, scan_in[5] to
  u_pull_queue.stage_entry[145], runs through an input buffer already of the slowest threshold, so the swap ECO
  cannot give it more.
- The DRC deck samples 75 of the die's 374 windows; the other windows have not been checked by it.
- Detailed routing took 9,857 s in final-6, 12,677 s in final-5 and 8,223 s in final-4 on the earlier machine for
  nearly the same layout and marker counts, and 3,080 to 3,939 s on the two machines since (final-16: 3,939 s); the
  cause of the spread was not found.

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
| `make signoff` | the whole flow, the sign-off run and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `ECO_REPAIR=swap`, the default, mends the routed design by threshold-voltage swaps alone, `full` with new cells and their routing, `0` passes it through) |
| `make picture-routed` | the routed layout picture from the final GDS |
| `make picture-final` | the README's layout picture from the final database (`doc/images/final.png`) |
| `make handoff` | the hand-off views of the final database in `build/handoff`, each read back (also the last step of `make signoff`) |
| `make lane-table`, `make lane-doc` | the per-lane table of the final database, and its copy in `doc/integration.rst` (give `LANE_RUN` and `LANE_COMMIT`) |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.

`.ci/run` passed from a fresh clone of 5c50d9d with an empty HOME and an empty build folder on the new machine, 8 of 8
steps, in 771 s beside run final-18's sign-off (at 69e8511 in 596 s; at bbc55c6 in 737 s; at 2183b6d, tagged v1.1, in 603 s; at 2c7a7ec in 603 s beside run final-13, at
dc19677 in 622 s beside final-11, at 8cc98e5 in 720 s beside final-10), and in 1,222 s on the CI machine for commit
1ef6403.

## Documents

- `doc/spec.rst`: the block's specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table and the test or run covering each finding.
- `doc/integration.rst`: what the chip team needs to place, connect and time the block, the hand-off views and the
  per-lane table.
- `runs/`: the run table and a record of each run that decided something.
