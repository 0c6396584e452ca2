Release 1.1 rebuilt from an empty build folder (run final-15), and port buffer sizes (study)
============================================================================================

Run final-15 (2183b6d, tag v1.1)
--------------------------------

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of the release commit, in a checkout beside the locked
limits, with an empty build folder. Synthesis 60 s, floorplan 14 s, placement 525 s, tree stage 874 s, global routing
1,722 s, detailed routing 3,859 s, ECO 633 s, final 84 s; 148 minutes in all with sign-off, the own checks and the
hand-off views (the stage times are longer than final-14's for the same work; the first minutes shared the machine
with the study below).

Its results are those of final-14 (5c6212b), whose flow inputs the release commit shares:

* The databases of the routing, ECO and final stages and the final netlist are byte for byte those of final-14, and so
  are the tree and global routing stages' timing summaries, the ECO's centring (tx_centre.txt), the lane table, the
  clock report, the area report and the scan shift report.
* Sign-off: **SIGNOFF PASS** on lre, 28 passed (lock included); not applicable: frozen, antenna, rebuilt, levels,
  faults, and record, since ``--record`` writes the figures rather than comparing them. Of the 111 figures in
  sign-off's report only the RTL simulation's run time differs from final-14's, and the 17 recorded figures written to
  runs/signoff.csv equal the committed ones (the clone's file was unchanged).
* Every own check passes (four-state check, scan shift, clock report, area report, lane table, lane trace), and so do
  the hand-off views.
* ``signoff run signoff/lre.toml --release`` on the same results: SIGNOFF PASS, 29 passed (lock and record included; not
  applicable: frozen, antenna, rebuilt, levels, faults), in 12 minutes.

The own lane table of final-15, as final-14's:

::

    lane  cor  late skew  early skew  clk ocv  late slk  early slk
    tx0   SS        -9.3        -9.7     11.6       1.0        0.7  pass
    tx1   SS        -8.4       -10.4     11.4       0.4        0.2  pass
    tx0   FF        -4.8        -7.1      6.9       1.2        8.0  pass
    tx1   FF        -3.8        -7.8      6.7       0.5        7.5  pass

The worst paths of each lane are those given for final-14 in runs/026.

Port buffer sizes on the routed design (study on final-14)
----------------------------------------------------------

runs/016 names per-bit size trims of the port buffers as an untried way to narrow a lane's spread at SS, where a
threshold step (4.8 ps) is too coarse. A script outside the flow timed every size and threshold of the port buffers on
final-14's final database with its final SPEF, in a session of one corner each (SS, FF), every buffer of a lane taking
the variant at once, as the ECO's centring does; 8 sizes (BUFx3 to BUFx12f) in SL, L and R. The swaps keep every wire
as routed, so the figures leave out the new pin shapes, the legalisation of the larger cells and the rerouting they
would need.

Move of a bit's late slack against its BUFx6f_SL, the same on both lanes within 0.3 ps:

::

    master        SS late    FF late
    BUFx12f_SL    +1.0..+1.2  -0.4..-0.2
    BUFx10_SL     -2.6..-2.5  -2.1..-1.9
    BUFx12f_L     -3.2..-3.0  -1.7..-1.5
    BUFx4f_SL     -4.1..-4.0  -1.8..-1.7
    BUFx6f_L      -4.8..-4.8  -1.7..-1.6
    BUFx8_SL      -5.6..-5.4  -3.9..-3.6

BUFx6f_SL is the fastest buffer but one: only BUFx12f_SL gains, 1.0 to 1.2 ps at SS (and loses 0.2 to 0.4 ps at FF
through the flop's larger load), and the next slower step is 2.5 ps. Choosing for each bit the variant that gives the
best late plus early sum of the lane at SS:

::

    lane  SS sum now  best, SL sizes  best, sizes and thresholds  per-bit sums at SS
    tx0        1.72            2.15                         2.15          2.90 to 3.34
    tx1        0.60            1.63                         2.05          3.05 to 3.85

The best choices put 48 (tx0) and 28 (tx1) bits on BUFx12f_SL; the lanes would then have to be centred again, by
chain variants whose steps are also coarse. The estimate therefore gains 0.4 ps (tx0) and 1.0 ps (tx1) of window at
SS before the resized cells are legalised and their nets routed again, which in runs/026 moved single bits by 0.6 to
1.0 ps (standard deviation). The gain is of the order of the routing's own scatter, and it was not taken into the flow.
Not run: the resizing with legalisation and rerouting, and any full run with it.
