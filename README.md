# Sualocin-LRE

Sualocin-LRE is the trimmed-header loss recovery engine of a 400G SmartNIC port. It takes trimmed headers from two
inbound source-synchronous lanes, marks the holes in a per-connection bitmap, queues and paces pulls by credit, keeps
every transmitted descriptor in a replay ring, resends it when the peer pulls it and frees it when the peer acknowledges
it. Pulls and resends leave on two outbound lanes with forwarded clocks. It is one flat block in ASAP7 at 1.125 GHz with
18 SRAM macros, configured over AXI4-Lite, and is signed off in two modes, func and shift.

![Layout: cells by unit, SRAM macros, pins by edge and the reserved M7 bands](doc/images/final.png)

The picture is run final-21's final database, drawn by `make picture-final` (`flow/picture_dump.tcl`,
`flow/picture_final.py`); it is the same as the picture of final-20's globally routed database and of final-22's final
database, since the later stages move no cell. The standard cells are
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
coverage) passes. The layout of these sources is run final-21's routed database (runs/032), mended by the threshold-swap
ECO. The figures below come from run final-26, made at 531e220 (the stages that it ran have the same inputs at abcf702,
whose later changes are the lane stage outside the build, documents and records) by `make signoff
SIGNOFF_FLAGS=--record` in a checkout whose build folder held final-21's stages, so that only the ECO stage and what
follows it ran. The ECO brings the early core_clk port registers back towards the mean of the core_clk registers
(runs/033). Each hold session's swaps are now timed in the other mode before they are kept, with real misses first and
the 6 ps hold margin second (runs/034). Sign-off of final-26 gives **SIGNOFF FAIL**, 28 checks passed and 1 failed:

- slack, on the outbound window of tx1 in func alone: output hold -0.57 ps at SS (15 of 193 outputs), output setup
  -0.14 ps at FF (1 of 193).

Hold passes in both modes at every corner (+1.47 ps in func and +1.67 ps in shift at FF). Runs final-22 to final-24 each
missed hold in one mode or both, by up to 2.9 ps, because one mode's swaps took slack from the other. clocks passes
(core_clk port skew 38.8 ps at SS against 44.4), and so do the tx1 outputs in shift. Of the own checks, clock-report
(core_clk skew and insertion at SS, rx_fclk0 insertion by 0.4 ps) and lane-table (tx1) fail. xcheck, scan-check,
area-report, lane-trace and the hand-off views pass. Run final-27 at ef92827 (runs/035) gave the same sign-off result
and the same own-check figures. `.ci/run` passed 9 of 9 from a fresh clone with an empty HOME at abcf702 (1,162 s). The
record check's figures of these failed runs were not committed: runs/signoff.csv keeps release 1.1's. The release 1.2
ECO on the release 1.1 layout, which ended with corner-spacing markers in its routing (runs/029), is no longer part of
the build.

The rows below give run final-26 (final-21's routing; a row names an earlier run where its check has not changed
since) and the function checks at 2523efa. Every figure that involves the SRAMs rests on their typical-only views and
is an estimate. The rows marked 1.1 are release 1.1's signed-off figures
(runs/030).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, every run, and the reset-edge bench | pass | 12 of 12 runs, bench-random 11 of 11 from all-ones and 8 random starts, reset-edge pass | 2523efa, sign-off bench and own runs; sign-off bench again in final-22 |
| Repairs: tests that fail on release 1.2 and pass now | each repair | replay free against a relocation, ID read across a core reset, AXI slave at a reset edge | runs/031 |
| Planted faults caught | every fault | 6 of 6 (three repairs, three clear-on-read) | final-22, sign-off faults |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | 2523efa and final-22, sign-off mutants |
| RTL coverage over all bench runs | 90% of lines and of branches | 99.65% of lines, 98.37% of branches | 2523efa and final-22, sign-off coverage |
| Spread records per core cycle, lanes at 550 and 600 ps, since two lanes at 1.0 GHz deliver at most 1.78 records per core cycle | at least 2.0 | 2.000 | final-22, sign-off bench |
| Single-connection records per core cycle | at least 1.0 | 1.998 | final-22, sign-off bench |
| Trim to pull, core cycles | at most 12 | 10 (upper bound) | final-22, sign-off bench |
| Setup, register to register, routed | 0 | +14.4 ps at SS in func (+22.2 in final-23) | final-26, sign-off slack |
| Hold, register to register, routed | 0 | +1.47 ps at FF in func, +1.67 ps at FF in shift (final-23: -0.32 and -2.86 ps; final-24: -1.41 and +4.7 ps) | final-26, sign-off slack |
| Outbound window at the pins | data within -22 to +3.3 ps of tx_fclkN | func: tx0 passes (+0.7 ps worst), **tx1 misses by up to 0.6 ps** (output hold -0.57 ps at SS, output setup -0.14 ps at FF); shift: every output passes | final-26, sign-off slack and lane-table |
| core_clk port registers | within 44.4 ps of the mean of the core_clk registers | 38.8 ps at SS (62.6 in final-21) | final-26, sign-off clocks |
| Clock trees (own check) | core_clk skew 80 ps, insertion 350 ps; rx insertion 150 ps | **SS: 88.1, 368.2, rx_fclk0 150.4 ps**; FF: 64.4, 231.3, 90.5 ps | final-22 to final-26, clock-report |
| Detailed routing | no violation | 0 after 7 iterations (10,008 s), 0 shorts, 0 opens | final-21 route stage; final-22 sign-off routing |
| DRC, LVS | clean | pass (the deck samples 75 of 374 windows; LVS traces metal to pins) | final-22, sign-off drc and lvs |
| IR drop | at most 3% | 1.96% (estimate) | final-22, sign-off ir |
| Power at TT | reported | 196.1 mW (estimate) | final-22, sign-off power |
| Equivalence, gate simulation, four-state check, scan shift | pass | pass | final-22, sign-off equiv, gatesim, rtl; own xcheck and scan-check |
| Hand-off views | each read back | pass | final-26, handoff |
| Instances | about 50,000 planned | 57,197 placed with 5,763 taps, 70,170 at the end | final-20 place stage, final-22 area-report |
| Utilization | 52% at RTL freeze | 51.8% at the floorplan, 56.0% at the end | final-22, area-report |
| SLVT share of cells | at most 25% | 9.6% | final-22, area-report |
| Outline | 1.3 to 1, die at most 36,448 um2 | die 217.03 x 167.94 um (36,447 um2), 1.292 to 1 | final-22, area-report |
| 1.1: setup and hold, routed | 0 | +18.7 ps setup at SS, +2.0 ps hold at FF | final-18 |
| 1.1: outbound window at the pins | data within -22 to +3.3 ps of tx_fclkN | every bit passes, worst +0.2 ps | final-14 |

## Open

- The layout of these sources is not signed off: the outbound window of tx1 misses by 0.57 ps at SS and 0.14 ps at FF
  (final-26 and final-27, runs/034 and runs/035).
- Hold at FF passes in both modes by 1.5 to 1.7 ps where the sessions aim for 6 ps. Two paths share one clock leaf
  and the cfg_clk tree, in opposite directions: resp_valid to s_axi_rdata[24] in shift, and s_axi_rdata[5] to a scan
  input of u_replay_ring.u_flags.occupied[277] in func. Their data cells are at the slowest threshold, so about 3 ps
  is split between the modes. More margin there needs a delay cell, which the swap ECO does not place (runs/034).
  The verify rule calls a swap a mend of a real miss only from 0.5 ps of such gain; a smaller threshold was not
  tried.
- The outbound window of tx1 stays pending, at -0.57 ps at SS and -0.14 ps at FF (final-26 and final-27). Each tx1 bit
  has only 2.6 to 3.6 ps between its late and early slack at SS, and the bits' centres lie about 3 ps apart, mostly
  because the clock reaches the mirrored east flop of each row about 2 ps later at SS than the west one (runs/035).
  The swap ECO's threshold trims move a bit 4.4 ps or more (runs/033), and a faster forwarded-clock chain puts the
  clock before the data, whose cells are at SLVT already (runs/034). Port buffer sizes trim a bit by 1.6 to 6 ps: the
  lane stage (`make lane`, outside the build) estimated the window at +0.50 ps with 26 west port buffers and the clock
  pin's buffer as BUFx10 and a chain threshold variant, but its routing of their 54 nets visits the whole die at about
  40 minutes an iteration, and after the first it left 1,208 markers, mostly away from the lane: the same way of
  routing marks about as many on the unchanged layout, for a cause not found. Run lane-1 was stopped, and no layout
  carries the sizes (runs/035). What is left: route those nets in a cut-down copy of the design and copy their wires
  in, or change the lane's layout from placement (a shorter leaf wire to the east flops' clock pins). The lane passed
  by 0.2 to 1.2 ps in release 1.1 and has missed with other routing around the lanes (final-11, final-13, final-21 to
  final-27).
- The timing ECO extracts before the final stage renames each lane's first forwarded-clock net away from its delay
  buffer's name, so its timing leaves that net's parasitics out (STA-1652), and its lane centring and the swaps on
  those paths were chosen without them. On final-26 that read the tx1 window 0.26 ps better at SS and 0.14 ps worse at
  FF than sign-off; the lane stage renames first and gives sign-off's figures (runs/035). The ECO stage (about 90
  minutes) has not been mended and run again. With the renaming, the lane stage's centring by thresholds alone kept
  final-26's chain and buffers, so the mend alone does not close the tx1 window.
- The own clock report misses its SS targets: core_clk skew 88.1 ps against 80, insertion 368.2 ps against 350, rx_fclk0
  insertion 150.4 ps against 150 (final-22 to final-26). The swap ECO's tree pass stops at 359.7 ps from the clock pin, and the port
  pass then slowed subtrees that hold some of the latest sinks, within the sink spread at which it began.
- Detailed routing takes 2.5 times as long on this machine as on the machine of run final-16, with the same violation
  counts. Slower cores explain about 1.5 to 1.9 times of that; the rest has not been looked into (runs/032).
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
