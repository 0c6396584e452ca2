Outbound window: final-11's sign-off, the fanout bound and the clock pin columns (runs final-11 to final-14)
============================================================================================================

Sign-off of final-11 (a197094)
------------------------------

The sign-off checks ran by hand on final-11's results after runs/025 was written, in two parts:
``signoff run --only slack,clocks,electrical`` and then the layout checks (size, structure, placement, crossings,
equiv, grid, lvs, parasitics, corners, power, macros, drc, ir, exceptions, constrained, sdc, routing).

* Every layout check passes; power 195.73 mW at TT.
* clocks passes, 28 of 28 (the TT clock pin slew of final-10 is gone with the port buffers).
* electrical fails on slew: 67 to 76 pins over 320 ps, all on one net, net3694, 358 ps at SS, 371 ps at TT and
  397 ps at FF. Its driver is a BUFx24 placed by the flow's repair during placement with 133 loads in an 8 x 20 um
  box; the router took the net on M1 to M3 and its wire delay reached 116 ps.
* slack fails on hold at FF, -0.44 ps (counter_q[27] to merge0_word[14], 2 endpoints; the ECO's FF hold sessions,
  which followed this run's commit, target this kind of miss), and on tx1's setup at the pin, tx1_data[6] -0.37 ps at
  SS, -0.30 ps at TT and -0.35 ps at FF (2 of 193 endpoints).
* The own lane table of final-11 (late / early slack): tx0 SS +1.0 / +0.5, tx1 SS -0.4 / +0.6, tx0 FF +1.2 / +7.8,
  tx1 FF -0.4 / +8.1 ps.

Fanout bound
------------

The largest nets that passed the slew limit after routing carried 97 loads (final-10) and 100 loads (final-11), so the
flow's setup now gives the design a fanout bound of 100 after reading the constraints; it steers the flow's repair only
and is not part of the constraints handed off. On final-11's placement database the repair with the bound found 2
fanout violations and inserted 4 buffers, and net3694 fell to 35 loads. Run final-12 (0aaafdd) took this change
through the tree stage, where both lanes stood at +1.4 / +1.3 ps with one delay buffer each, as in final-11, and was
stopped in global routing for the next change.

Per-bit spread on the routed design
-----------------------------------

On final-11's routed parasitics every bit of a lane has a late plus early sum at SS of 2.8 to 3.6 ps, yet tx1's lane
sum is only 0.19 ps, because the bits' late slacks spread by about 3.4 ps and the lane's window is set by its worst
late and its worst early bit. The bits' slacks at the tree stage and after routing do not correlate (correlation
coefficient near 0): routing adds a spread of 0.6 to 1.0 ps (standard deviation) per bit. Trimming single bits is out
of reach in the ECO: a threshold swap of a flop or port buffer moves a bit by 3.5 ps or more at SS, and size swaps
change pin shapes and need the changed nets routed again (about an hour).

Clock pin columns
-----------------

With the QN pins at the junction of each flop pair (final-10, final-11) the two flops' CLK pins stood in two columns
3.2 um apart. The router gave each column a M3 trunk of its own from one end of the leaf buffer's output pin (BUFx24),
and the far column came later at SS: in final-11, with the tap at the west end, the east column by 0.44 ps (tx0) and
1.0 ps (tx1); in final-10, with the tap at the east end, the west column by 1.2 ps (tx0) and 1.05 ps (tx1). Taking
the column difference out of the per-bit figures would have raised the lane sums by about 0.2 to 0.7 ps (final-11) and
0.6 to 1.0 ps (final-10). The pairs now meet at their CLK pins (flow/tx_launch.tcl: the west flop mirrored, the east
flop in its row's orientation), so both columns share one trunk, and the west bit takes the far port buffer place
(flow/balance_tx.tcl). A shift of the leaf buffer toward the far column was tried at the tree stage only (the lane sum
fell to 1.0 ps in the estimate) and not kept, since which end of the pin the router taps varies from run to run.

Run final-13 (2c7a7ec)
----------------------

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an empty build folder (its first start was lost
with the machine and was started again). Synthesis 49 s, floorplan 15 s, placement 422 s, tree stage 614 s, global
routing 1,145 s, detailed routing 3,080 s, ECO 380 s, final 58 s; 110 minutes in all.

At the tree stage the balance left tx0 at +2.2 / 0.0 ps of late / early slack at SS with one delay buffer, and tx1 at
-0.6 / +1.9 ps with none. Per bit (a script on the tree-stage database, estimated wires): both columns of a lane now
see the same clock arrivals (355.35 to 357.37 ps on tx0), so the column offset is gone, but the arrivals form a V
along the column, earliest beside the leaf's tap and 2.0 ps later at its ends, and the lane sums (2.2 and 1.3 ps)
were below final-11's 2.7 ps.

The leaf nets alone, routed and extracted on a copy of this tree-stage database with every other signal net removed,
put the trunk of each lane on M3 along the column, and the clock reached the flops with a spread of 3.36 ps (tx0)
and 2.84 ps (tx1) at SS, from the leaf buffer's input. A non-default rule of twice the width on M2 to M7 for these two
nets gave 3.05 and 3.02 ps, and the extracted resistance of the nets did not change (2,664 against 2,666 ohm on
tx0), so the rule was not taken.

On the routed design the bits' late slack at SS spread by 4.0 ps on each lane, and the late plus early sums at SS
were +0.10 ps (tx0) and -0.49 ps (tx1), against +1.5 and +0.2 ps in final-11. The ECO's centring (tx_centre.txt):

::

    lane  variant  SS late  SS early  FF late  FF early  chain
    tx0   before     -1.83      1.93    -3.56     11.03  BUFx3_SL BUFx2_L BUFx4_L BUFx6f_SL
    tx0   after       0.30     -0.62    -2.38      9.71  BUFx3_L BUFx2_SL BUFx4_SL BUFx6f_L
    tx1   before     -3.37      2.88    -5.20     13.26  BUFx2_R BUFx4_L BUFx6f_SL
    tx1   after       0.49     -1.48    -3.95     11.85  BUFx2_R BUFx4_L BUFx6f_L

Sign-off: SIGNOFF FAIL, 25 passed; failed slack and clocks. Slack: tx1 output hold -1.48 ps at SS (16 of 193
endpoints), output setup -1.82 ps at TT and -3.95 ps at FF; hold at FF -2.5 ps in func and shift, scan_in[4] to
u_pacer.out_entry[134]/SI, through an input buffer already of the slowest threshold (BUFx4_R) and a wire with 116 ps
of slew. Clocks: core_clk port register skew at FF 45.8 ps against 44.4 ps (2 of 429 port registers). Electrical
passes (the fanout bound took the slew miss of final-11 away); every layout check passes; power 195.31 mW. Own
checks: the clock report fails on core_clk skew at FF (83.5 ps against 80 ps) and the lane table on the four outbound
rows; xcheck, scan shift, area report and lane trace pass, and the hand-off views pass.

The column change is taken back (ee65374): it removed the column offset but hung 72 clock pins on one trunk, and the
spread along it cost more than the offset had.

Bit trim in the ECO
-------------------

The ECO's centring now also times each threshold of the port buffers (every buffer of a lane taking it at once, since
a buffer moves only its own bit) and chooses, with each chain variant, the threshold of each bit's port buffer that
gives the best worst slack over SS and FF; the chosen design is then timed again in a session of each corner
(flow/tx_centre.tcl, flow/tx_corner.tcl). It ran as the ECO stage on copies of final-13's stages up to routing
(run eco13t, the working copy of 5c6212b):

::

    lane  variant  SS late  SS early  FF late  FF early  chain; port buffers
    tx0   chosen     -0.34     -1.79    -1.85     10.14  BUFx3_L BUFx2_L BUFx4_SL BUFx6f_L; 28 to L
    tx0   timed      -0.34     -1.79    -1.86     10.15
    tx1   chosen      0.30     -2.80    -2.90     11.95  BUFx2_R BUFx4_SL BUFx6f_R; 19 to L
    tx1   timed       0.30     -2.80    -2.90     11.95

The predicted and the timed slacks agree within 0.01 ps, and the worst slack over both corners rose from -2.38 to
-1.85 ps (tx0) and from -3.95 to -2.90 ps (tx1), neither passing. From the per-bit figures of that run: a port
buffer's step from SL to L moves its bit's late slack by 4.80 ps at SS and 1.66 ps at FF (SL to R: 12.6 and 4.4 ps),
while the bits spread by 4.0 ps at SS and 4.3 ps at FF. At SS no choice of thresholds raises a lane's best sum (0.10
and -0.49 ps stay), at FF it rises from 7.47 to 9.44 ps (tx0) and from 8.06 to 9.69 ps (tx1). The trim therefore
helps the FF side of the centring only.

The centring's reader of the per-corner files was seen to fail on bad input, its procedure alone in tclsh: a slack
given as '-' (unparsed line), a chain line one field short (unparsed line) and an empty file (nothing timed); a good
file of one chain line and one bit line was read.

Run final-14 (5c6212b)
----------------------

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an empty build folder, with the flop pairs meeting
at their outputs again (the layout of final-11), the fanout bound and the bit trim. Synthesis 55 s, floorplan 13 s,
placement 400 s, tree stage 666 s, global routing 1,297 s, detailed routing 3,479 s, ECO 520 s, final 63 s; about
two hours with sign-off. The tree stage gave both lanes +1.4 / +1.3 ps of late / early slack at SS with one delay
buffer each, as in final-11 and final-12; the global routing stage ended at +14.7 ps of setup at SS (final-11:
-34.6 ps). The ECO's centring (tx_centre.txt) kept every chain and port buffer as it stood:

::

    lane  variant  SS late  SS early  FF late  FF early  chain; port buffers
    tx0   before      0.87      0.86     1.13      8.05  BUFx2_SL BUFx2_SL BUFx4_L BUFx6f_SL
    tx0   chosen      0.87      0.86     1.13      8.05  as they were
    tx1   before      0.18      0.43     0.36      7.65  BUFx2_SL BUFx2_SL BUFx4_L BUFx6f_SL
    tx1   chosen      0.18      0.43     0.36      7.65  as they were
    tx0   timed       0.87      0.86     1.13      8.05
    tx1   timed       0.18      0.43     0.36      7.65

The own lane table on the final database (its own extraction):

::

    lane  cor  late skew  early skew  clk ocv  late slk  early slk
    tx0   SS        -9.3        -9.7     11.6       1.0        0.7  pass
    tx1   SS        -8.4       -10.4     11.4       0.4        0.2  pass
    tx0   FF        -4.8        -7.1      6.9       1.2        8.0  pass
    tx1   FF        -3.8        -7.8      6.7       0.5        7.5  pass

Worst path of each lane in sign-off's reports (func): setup at SS tx0_data[0] +1.0 ps and tx1_data[45] +0.4 ps; hold
at SS tx0_data[39] +0.7 ps and tx1_data[36] +0.2 ps; setup at FF tx0_data[0] +1.2 ps and tx1_data[10] +0.5 ps; hold
at FF tx0_data[39] +8.0 ps and tx1_data[36] +7.5 ps, each from the bit's own launch flop.

Sign-off: SIGNOFF FAIL, 26 passed, on one item only: the pending row for the outbound setup had nothing failing under
it ('remove the row'). Every other check passes: slack (setup +0.35 ps, the tx1 pins; hold +0.25 ps), clocks 28 of
28, electrical, every layout check, power 195.34 mW. The own checks (four-state check, scan shift, clock report,
area report, lane table, lane trace) and the hand-off views pass. The lock check was not applicable in that clone,
which had no locked limits beside it.

The lanes pass with margins of tenths of a picosecond, and final-11, with the same launch layout, missed tx1 by
0.52 ps: the routed spread of the bits decides, and it changes from run to run with the routing around the lanes.
The window is closed by this layout in this run, not by a margin that another routing would keep.

Release run
-----------

Commit c537626 removed the pending rows. In a checkout of it beside the locked limits, with a build folder holding
final-14's flow stages, ``make signoff`` redid no flow stage (their inputs hash the same as at 5c6212b) and gave
SIGNOFF PASS on lre, 29 passed (lock and record included; not applicable: frozen, antenna, rebuilt, levels, faults),
with every own check and the hand-off views passing; its figures equal final-14's. ``signoff run signoff/lre.toml
--release`` on the same results then gave SIGNOFF PASS in 577 s. The same two runs were repeated at the commit that
carries this record, the README and the lane table, which is tagged v1.1. A rebuild from an empty build folder at
the release commit was not run then; run final-15 (runs/027) did it later.
