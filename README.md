# Sualocin-LRE

Sualocin-LRE is the trimmed-header loss recovery engine of a 400G SmartNIC port. It takes trimmed headers from two
inbound source-synchronous lanes, marks the holes in a per-connection bitmap, queues and paces pulls by credit, keeps
every transmitted descriptor in a replay ring, resends it when the peer pulls it and frees it when the peer acknowledges
it. Pulls and resends leave on two outbound lanes with forwarded clocks. It is one flat block in ASAP7 at 1.125 GHz with
18 SRAM macros, configured over AXI4-Lite, and is signed off in two modes, func and shift.

![Layout: cells by unit, SRAM macros, pins by edge and the reserved M7 bands](doc/images/final.png)

The picture is the final database of run final-9, drawn by `make picture-final` (`flow/picture_dump.tcl`,
`flow/picture_final.py`). The standard cells are coloured by unit, clock tree cells are black, the 18 SRAM macros dark
grey, the pins of each edge are marked with their layer, and the grey marks above the north edge are the 20 bands of
M7 tracks left to the top level. Two columns of bitmap banks stand on the west, the pacer banks back to back with the
second column, the pull queue banks beyond the pacer channel, and the four replay banks at the south-east with the
outbound lanes in the band above them. `doc/images/routed.png` shows the routing layers of run final-3.

## Status

The design is **not signed off**. `make signoff` builds the block through synthesis, floorplan, placement, clock
trees, global routing with timing repair, detailed routing, the ECO stage, the final views and GDS, then runs the whole
sign-off beside the own checks and the hand-off views.

Version 1.0 (run final-9, runs/024) is open on one item, the outbound lane window: tx0 misses setup by 2.5 ps and tx1
hold by 1.3 ps at SS. A fourth launch layout followed (runs/025). Each launch register holds the complement of its bit
so that no inverter follows the flop, the forwarded clock chain is one buffer shorter, the flop pairs are mirrored
about a common junction, and the ECO stage centres each lane at SS and FF on the routed parasitics. Run final-10
(8cc98e5, one clean `make signoff SIGNOFF_FLAGS=--record`), with the flops driving their pins directly, gave late plus
early slack of +1.4 ps on both lanes at SS where final-9 had -1.6 and -1.1 ps, and both lanes pass at SS and TT. Its
verdict was SIGNOFF FAIL, 24 checks passed, on four items:

- electrical: sign-off asks a buffer or pad at every digital port, and the 144 data pins met their flops directly;
- slack: tx0_data[62] misses setup at FF by 0.07 ps, the best that the threshold variants of its clock chain allow;
- slack: hold in shift at FF, -0.6 ps from core_ready to u_axi_slave.awready_q, which no ECO session judged;
- clocks: one clock pin (u_pacer.ind_conn_q[0]) at 61.9 ps of slew at TT against 60 ps, on a gated leaf whose driver
  stands 22 um away.

The flow at HEAD puts a port buffer back on each data pin (without the inverter) and mends hold at FF in each mode in
the ECO stage; the second closed the shift miss on a copy of final-10's routed database (eco10b). Run final-11
(a197094), the clean run with the port buffers, reached the ECO stage: tx0 passes at SS and FF, tx1 misses setup by
0.52 ps at SS, and the swaps left a hold miss of -7.6 ps (runs/025); its sign-off had not finished at commit time.

The figures below come from final-9 (RTL 5b5464a, flow and sign-off at 014e775), the release run of version 1.0,
unless a row names another run; runs/025 gives final-10's. Every
figure that involves the SRAMs rests on their typical-only views, so timing, power and IR drop are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup slack at SS, routed | 0 | +18.2 ps (func); every mode and corner passes | final-9, sign-off slack |
| Hold slack, routed | 0 | at least +0.2 ps at FF, +8.3 ps at SS and +10.0 ps at TT, func and shift | final-9, sign-off slack |
| Setup before the ECO, routed (flow's timing) | 0 | +18.2 ps at SS, no miss | final-9, ECO stage log |
| Hold before the ECO, routed (flow's timing, SS and FF, cfg_clk aside) | 0 | -7.9 ps; +0.2 ps after the ECO's swaps | final-9, ECO stage log |
| Setup and hold after global routing (global-route parasitics) | 0 | setup -16.1 ps at SS, hold +14.2 ps at SS | final-9, grt stage |
| core_clk skew and insertion at SS | 80 ps, 350 ps | 57.2 ps, 343.5 ps routed (47.0 ps skew and 221.2 ps insertion at FF) | final-9 own clock report |
| core_clk port registers from their mean | 44.4 ps | at most 28.6 ps | final-9, sign-off clocks |
| cfg_clk insertion at SS | 420 ps | 373.2 ps | final-9 own clock report |
| rx lane insertion and spread at the capture flops, SS | 150 ps, 25 ps | 143.1 and 136.6 ps, 5.9 and 8.3 ps | final-9 own clock report |
| rx port registers from their mean | 50 ps | at most 22.5 ps | final-9, sign-off clocks |
| Clock pin slew at TT | 60 ps | 37.9 ps at the worst | final-9, sign-off clocks |
| Slew, SS, TT and FF | 320 ps | no pin over; worst 277.7, 268.9 and 277.1 ps | final-9, sign-off electrical |
| Outbound window at the pins, SS and FF | data within -22 to +3.3 ps of tx_fclkN | final-9: SS tx0 late -2.5 ps, tx1 early -1.3 ps; FF tx0 late -2.4 ps. final-10 (no port buffers): SS tx0 +0.2/+1.2 ps, tx1 +1.0/+0.5 ps; FF tx0 late -0.07 ps | final-9 and final-10 own lane table, sign-off slack |
| Lane clocks and launch flops traced to core_clk | buffers only, rising-edge flops | pass, synthesis and final netlists | final-9, own lane trace |
| Inbound capture, SS and FF | data valid 320 ps either side | at least 240.0 ps of slack | final-9 own lane table |
| Routing | no marker | none (router and sign-off) | final-9 |
| DRC | no marker | none | final-9, sign-off drc |
| LVS (metal traced to the cells' pins) | clean | clean | final-9, sign-off lvs |
| Static IR drop | 3% | 1.95% on VDD, 1.92% on VSS | final-9, sign-off ir |
| Power at the workload | for information | 195.7 mW at TT | final-9, sign-off power |
| RTL against the final netlist, equivalence | proved | pass | final-9, sign-off rtl and equiv |
| Gate-level bench from random and all-ones starts | pass | every run passes, synthesis and final netlists | final-9, sign-off gatesim |
| Scan shift through every chain of the final netlist | pass | 10 chains pass | final-9 own scan shift |
| Four-state check after reset | no unknown control output | pass | final-9 own xcheck |
| Spread records per core cycle | at least 2.0 | 2.000 | final-9, sign-off bench |
| Single-connection records per core cycle | at least 1.0 | 1.998 | final-9, sign-off bench |
| Trim to pull, core cycles | at most 12 | 10 (upper bound) | final-9, sign-off bench |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | runs/014 on 8eb004d; final-9 sign-off mutants pass |
| RTL coverage over all bench runs | 90% of lines and of branches | 99.5% of lines, 98.1% of branches | runs/014 on 8eb004d; final-9 sign-off coverage pass |
| Instances | about 50,000 planned | 56,799 placed with 5,763 taps, 68,874 final | final-5 placement, final-9 |
| Utilization | 52% at RTL freeze | 51.7% at the floorplan, 55.7% final | final-9 own area report |
| Outline | 1.3 to 1, die at most 36,448 um2 | core 212.706 x 163.620 um, die 217.026 x 167.940 um (36,447 um2) | final-9 own area report, sign-off goals |
| SLVT share of cells | at most 25% | 10.7% (7,346 of 68,874) | final-9 own area report |
| M7 tracks reserved | at least a third of the die's | 1,140 of 3,391 (33.6%), none used by the block | final-9 own area report |
| Hand-off views | built and read back | every view passes | final-9, the hand-off step of `make signoff` |
| Global routing stage time | (run time) | 1,972 s on 8 threads beside the CI run (1,447 s in final-8) | final-9 |
| Detailed routing time | (run time) | 4,223 s on 14 threads (4,000 s in final-8; 9,857 s in final-6 on the earlier machine) | final-9 |

## Release 1.1

Version 1.1 is to close the outbound lane window and sign off from one clean `make signoff`. It is **not released**:
no clean run of the current flow has given SIGNOFF PASS, so `signoff run --release` was not run for it and no tag was
made. The open items are listed under Open. Version 1.0 stays buildable from its tag.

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
is committed. `doc/integration.rst` holds the integration notes and the per-lane table, now of run final-10.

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

- Outbound lanes: four launch layouts tried (runs/016, runs/025). The fourth, with the flops on the pins (final-10),
  passes at SS and TT and misses tx0 setup at FF by 0.07 ps, and sign-off does not allow a port without a buffer. With
  the port buffer back (final-11), the tree stage leaves +1.4 / +1.3 ps of late / early slack at SS on each lane,
  against +2.1 / +1.7 ps without it, and on the routed design tx0 passes while tx1 misses setup by 0.52 ps at SS
  (its sum of slacks is 0.2 ps).
- Hold after the ECO in final-11: -7.6 ps with SS and FF loaded (cfg_clk aside), left by the swaps; the global routing
  stage of that run ended at -34.6 ps of setup. The derivation in runs/016 states what now limits the window. The pending rows
  in `signoff/pending` carry final-10's figures.
- Clock pin slew at TT: one gated clock leaf in final-10 (u_pacer.ind_conn_q[0], 61.9 ps against 60 ps). The global
  routing stage splits a clock net only when its slowest pin passes 60 ps at SS on global routes (this pin read
  22.9 ps at placement and 64.6 ps at SS routed), and the split buffer goes to the centroid of all loads, not to the far
  ones. Not mended; it stands pending.
- Hold at FF in shift (final-10, -0.6 ps): mended by the ECO's FF sessions at 05522c0 on a copy of final-10's routed
  database (eco10b, +0.08 ps); no clean run has included it yet.
- Setup at global route: final-10 ended the global routing stage at -7.8 ps (final-9: -16.1 ps); the routed design
  reads +30.1 ps.
- Mutants 9, 23, 98, 99 and 101 survive; runs/014 gives the argument and the port-trace probe for each.
- Detailed routing took 9,857 s in final-6, 12,677 s in final-5 and 8,223 s in final-4 on the earlier machine for
  nearly the same layout and marker counts; the cause of the spread was not found.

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

`.ci/run` passed from a fresh clone of dc19677 with an empty HOME and an empty build folder, 8 of 8 steps, in 622 s
beside run final-11 (and at 8cc98e5 in 720 s beside final-10), and in 1,222 s on the CI machine for commit 1ef6403.

## Documents

- `doc/spec.rst`: the block's specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table and the test or run covering each finding.
- `doc/integration.rst`: what the chip team needs to place, connect and time the block, the hand-off views and the
  per-lane table.
- `runs/`: the run table and a record of each run that decided something.
