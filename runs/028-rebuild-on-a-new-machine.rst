Release 1.1 rebuilt on a new machine (run final-16), hold at FF on smaller wire RC (final-17, final-18)
=======================================================================================================

Run final-16 (69e8511)
----------------------

The machine was replaced, so every build folder and cached result was gone. One ``make signoff`` (without
``--record``, so that the record check compares against runs/signoff.csv) ran from a fresh clone of 69e8511 in a
checkout beside the locked limits, with an empty build folder. The commit differs from the release commit (2183b6d,
tag v1.1) only in runs/ and the README, which no flow stage reads. Synthesis 53 s, floorplan 14 s, placement 465 s,
tree stage 746 s, global routing 1,966 s, detailed routing 3,939 s, ECO 580 s, final 68 s; 148 minutes in all with
sign-off, the own checks and the hand-off views.

* Sign-off: **SIGNOFF PASS** on lre, 29 passed (lock and record included); not applicable: frozen, antenna, rebuilt,
  levels, faults. The record check holds the 19 recorded figures to runs/signoff.csv, and every one is equal.
* Every own check passes (four-state check, scan shift, clock report, area report, lane table, lane trace), and so do
  the hand-off views.
* ``signoff run signoff/lre.toml --release`` on the same results: SIGNOFF PASS, 29 passed, in 12 minutes.
* The ECO's centring (tx_centre.txt) left every chain cell and port buffer as it was, and the own lane table is
  that of final-14 and final-15, figure for figure:

::

    lane  cor  late skew  early skew  clk ocv  late slk  early slk
    tx0   SS        -9.3        -9.7     11.6       1.0        0.7  pass
    tx1   SS        -8.4       -10.4     11.4       0.4        0.2  pass
    tx0   FF        -4.8        -7.1      6.9       1.2        8.0  pass
    tx1   FF        -3.8        -7.8      6.7       0.5        7.5  pass

The earlier machine's databases were lost with it, so final-16's databases could not be compared with final-15's
byte for byte. Their SHA-256 prefixes are kept here for the next rebuild: routing ``8386deaa941fddcc``, ECO
``98f5f14bd94ec020``, final database ``dee5ecb76129c67b``, final GDS ``5883176581b77380``, final netlist
``75b153dde858cdfa``.

On the same machine ``.ci/run`` passed from a fresh clone of 69e8511 with an empty HOME, 8 of 8 steps, in 596 s, and
``make model`` passed both Murphi models (messages 506,900 states in 11 s, pipeline 951,669 states in 79 s) with
Debian's rumur 2025.02.02.

What sign-off's notes say that the README did not
-------------------------------------------------

Reading final-16's report in full turned up three limits of the results that the README's targets table did not
state. None of them fails a check.

* The RTL check proves 189 of 189 outputs, every register's clock and reset and every macro input, and 10,510 of
  10,514 registers' next states. The other four are bit 2 of the record type in stages 2 and 3 of the bitmap engine
  (``s2_type0[2]``, ``s2_type1[2]``, ``s3_type0[2]`` and one more), which rest on 64 random runs of 20,000 cycles with
  no difference. Only the three receive types reach the bitmap engine (PULL and ACK, with bit 2 set, go to the send
  side), so those registers load only 0, and synthesis replaces them by a constant. The RTL's registers have no
  reset and can start at 1, which no stage reads, since the stage valid bits are reset. The check of the final
  netlist against the synthesised one proves every point.
* The DRC deck runs on 75 of the die's 374 windows, and 34,494 markers in 17 rules that stock blocks also break are
  not judged. The requirement for ASAP7 is no class of error beyond a stock block's, which this meets.
* The kit has one extraction rule set, so the fast corner is timed with the same wire RC as the slow one (85.53 pF
  of wire capacitance at both). There are no minimum-RC rules to time hold at FF on; the study below scales the
  extracted RC instead.

Hold at FF on smaller wire RC (study holdrc-1)
----------------------------------------------

Since FF is timed on the slow corner's wire RC, a script outside the flow scaled every resistance and capacitance of
sign-off's FF SPEF of final-16 by 0.9 and by 0.8 and timed hold at FF in func on the final database, reading the SPEF
before the constraints as sign-off does (their port budgets count from the mean clock arrival). The kit states no
minimum-RC rules, so the factors are assumptions, and the paths to the SRAM inputs rest on the typical-only views.
With the SPEF unscaled the session gives sign-off's figure, +0.70 ps.

::

    wire R and C   worst hold at FF (func)   hold TNS    worst endpoints
    1.0            +0.70 ps                      0 ps    u_bitmap_engine.s3_type0[0]/SI
    0.9            -1.14 ps                  -1.76 ps    st4_key[9]/SI, replay bank 0 wd_in[5], stage_entry[145]/SI
    0.8            -5.76 ps                 -42.04 ps    replay bank 0 wd_in[5, 51, 8, 11], st4_key[9]/SI

So hold at FF holds only on the wire RC that the kit gives: 10% less R and C would leave three endpoints short by up
to 1.1 ps. The shift mode was not calibrated against sign-off in this session and is left out.

Hold margin in the ECO's FF sessions (run final-17, not taken)
--------------------------------------------------------------

Run final-17 gave the ECO's FF sessions (eco_hold_swap.tcl, one per mode) 2 ps more hold uncertainty than the
constraints, so that they choose swaps for a margin, while the main session still keeps a swap only if its setup and
hold totals lose nothing. It ran as ``make signoff SIGNOFF_FLAGS=--record`` in a clone of 6c58afd with that change,
on a copy of final-16's build folder, so that only the ECO and the later stages ran again (ECO 650 s, 30 minutes in
all).

::

    figure                                final-16      final-17
    FF swaps chosen and kept (func/shift)  6 / 0         7 / 2
    sign-off hold at FF (func and shift)   +0.70 ps      +1.51 ps
    sign-off hold at SS (func and shift)   +4.62 ps      +7.64 ps
    sign-off setup at SS (func)            +18.8 ps      +18.8 ps
    lane table                             as final-14   as final-14
    hold at FF, R and C scaled by 0.9      -1.14 ps      -1.14 ps

Sign-off gave SIGNOFF PASS (28 passed, the record written), and every own check and the hand-off views passed. The
margin raised the worst hold at FF but not the scaled figure. The three endpoints that miss with 10% less R and C sit
at +1.6 ps (stage_entry[145]), +2.2 ps (st4_key[9]) and +5.2 ps (replay bank 0 wd_in[5]) on the kit's RC and lose
1.7, 3.3 and 5.7 ps, so a margin of 2 ps reaches only the first, whose port path the FF sessions misjudge. The FF
sessions also read the SPEF after the constraints, whose port budgets count from the mean clock arrival at the time
they are read, so those sessions time the port paths against budgets taken without wire parasitics. There
``u_pull_queue.stage_entry[145]/SI``, fed from ``scan_in[5]``, reads -7.4 ps where sign-off, which reads the SPEF
first, gives +1.6 ps. The change was not taken into the flow. What it points to: the ECO's sessions should read the
parasitics before the constraints, and a margin for 10% less R and C would have to be about 6 ps at these
endpoints.

Constraints read after the parasitics, and a 6 ps margin (run final-18, taken)
------------------------------------------------------------------------------

f5b6e92 makes the ECO's sessions (eco.tcl, eco_hold_swap.tcl and the report of eco_finish.tcl) read the constraints
again once the SPEF is in, through ``read_constraints_again`` in eco_common.tcl, which leaves scan_en free as
setup.tcl does. Timed so on final-16's final database, the FF session gives sign-off's figures exactly (worst hold
+0.70 ps, stage_entry[145] +1.59 ps, tx1 output hold +7.54 ps) where it gave -7.45 ps before. The FF sessions choose
their swaps against a 6 ps margin, the largest loss of the endpoints that missed with 10% less R and C. Run final-18
ran as final-17 did, at f5b6e92 on a copy of final-16's build folder (ECO 768 s, 33 minutes in all).

::

    figure                                   final-16      final-18
    FF swaps chosen and kept (func/shift)     6 / 0        12 / 10
    ECO main session, worst hold SS and FF    +0.7 ps       +2.6 ps
    sign-off hold at FF (func and shift)      +0.70 ps      +2.00 ps
    sign-off hold at TT / SS                  +4.47 / +4.62 ps  +5.88 / +10.33 ps
    sign-off setup at SS (func)               +18.78 ps     +18.67 ps
    SLVT cells                                6,524         6,534
    lane table                                as final-14   as final-14
    hold at FF, R and C scaled by 0.9         -1.14 ps      -0.11 ps (TNS -0.13 ps)
    hold at FF, R and C scaled by 0.8         -5.76 ps      -5.45 ps

Sign-off gave SIGNOFF PASS (28 passed, the record written to runs/signoff.csv, where only the power changes, 195.342
to 195.344 mW), and every own check and the hand-off views passed. The worst hold is now the port path from
scan_in[5] to u_pull_queue.stage_entry[145]/SI, whose input buffer is already of the slowest threshold, so swaps can
give it no more. With 10% less R and C it and replay bank 0's wd_in[51] miss by 0.11 and 0.02 ps. The FF sessions
ended 4.4 ps (func) and 7.2 ps (shift, with scan_en left free) short of their margin, since the swaps ran out of cells
that could move. The change was taken into the flow.

At 5c50d9d (runs/ and the README after f5b6e92), ``make signoff`` in final-18's checkout redid no flow stage and gave
SIGNOFF PASS, 29 passed with the lock and the record compared, every own check and the hand-off views passing, in
20 minutes, and ``signoff run signoff/lre.toml --release`` on those results gave SIGNOFF PASS, 29 passed, in
10 minutes. ``.ci/run`` passed from a fresh clone of 5c50d9d with an empty HOME, 8 of 8 steps, in 771 s.

Lane leaf on upper layers (study leaf-1)
----------------------------------------

runs/016 names a leaf trunk on M5 or above as a way to narrow a lane's spread. A script outside the flow took
final-16's tree-stage database, marked every net but the two lane leaf nets special so that the routers leave them
alone, routed the leaf nets globally and in detail, extracted them with the platform's rules, and timed the clock at
each leaf pin at SS in a session of the full design with the two nets' SPEF (other nets on placement estimates).

::

    global routing layers   detailed wire              spread at SS, tx0   tx1
    M2 to M7 (the flow's)   M2 7 um, M3 40 um                 1.83 ps   1.45 ps
    M4 to M7                M3 40 um, M4 5 um                 1.55 ps   1.62 ps

With the global routes held to M4 to M7 the detailed router still laid the trunks on M3 beside the clock pins (with
its bottom layer at M4 it found no path to the pins, so it ran with M2 to M7 on those guides), and the spread did
not change beyond the routing's scatter. A trunk on M5 would have to be drawn by the flow as fixed wires, which stall
the detailed router on this installation. The leaf alone spreads the lane's clock pins by 1.5 to 1.8 ps at SS in
this layout, about half of the 3.4 to 4.0 ps spread of the bits' slack on the routed design. The rest is on the data
side, the flop outputs and the port buffers' wires to the pins. The study changed nothing in the flow.

Not run: a drawn upper-layer trunk, and any full run with a changed leaf.
