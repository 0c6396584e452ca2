The tx1 window by port buffer sizes, and the forwarded clock's first net in the ECO's timing (runs lane-1 and final-27)
========================================================================================================================

Run final-26 (runs/034) left the outbound window of tx1 as sign-off's only miss: output hold -0.57 ps at SS
(tx1_data[36]) and output setup -0.14 ps at FF (tx1_data[10]). This record covers a study of the lane's bits on
final-26's database, a lane stage that resizes port buffers (run lane-1, stopped in its routing), and run final-27,
the sign-off of ef92827. No layout carries the resized buffers.

Why the bits spread
-------------------

A study (not committed) timed each tx1 bit alone at SS and at FF on final-26's ECO database, with the ECO stage's
parasitics. The clock reaches the launch flops of the east column about 2 ps later at SS than those of the west
column (380.0 to 381.9 ps against 378.4 to 379.7 ps). The east flop of each row is mirrored so that both QN pins
meet at the row's junction, and its clock pin then stands at the row's east end, 2.2 um across from the leaf
buffer's output (x = 210.42 um) against 1.0 um for the west flop's. So the west bits leave early and the east bits
late: the bits' centres (half the difference of late and early slack) lie at +0.7 to +2.1 ps in the west column and
-1.1 to +0.7 ps in the east column at SS. The worst early bits (tx1_data[36], [34], [40], [26]) are west bits near
the leaf's row, and the worst late bits (tx1_data[10], [6], [14], [8]) east bits at the south end.

A port buffer's threshold moves its bit too far to close that gap: the BUFx6f from SL to R moves it 11.7 ps at SS
and 3.8 ps at FF. Other sizes of the port buffer, tried one at a time with replace_cell on the routed parasitics (so
an estimate of each size as if placed where the BUFx6f stands), delay the bit by:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Port buffer (SLVT)
     - SS
     - FF
   * - BUFx10
     - 2.2 ps
     - 1.7 ps
   * - BUFx4f
     - 3.1 ps
     - 1.6 ps
   * - BUFx8
     - 4.9 ps
     - 3.2 ps
   * - BUFx3
     - 5.6 ps
     - 2.8 ps
   * - BUFx5
     - 6.3 ps
     - 3.3 ps

Every size is slower than the BUFx6f at both corners, so a size can only hold a bit back. Giving the west bits a
BUFx10 widens the lane's window at SS, but the FF late miss is an east bit's, which nothing on the data side makes
faster, and the clock chain's threshold variants near the present one move the clock much further at SS than at FF
(+1.85 ps at SS for +0.41 ps at FF, +2.49 for +0.31), so no variant brings FF late slack up by 0.14 ps without taking
more than the SS window holds. A size step of the clock pin's buffer moves the clock at the two corners in another ratio (BUFx10:
+2.2 ps at SS, +1.7 ps at FF); with a chain threshold variant that moves the clock back at SS, the two together move
it later at FF alone.

The timing ECO's parasitics against sign-off's
---------------------------------------------

The flow's timing read the tx1 window differently from sign-off on the same layout. With the ECO stage's parasitics
the study gave SS early -0.31 ps and FF late -0.28 ps; with sign-off's parasitics (its SS and FF SPEF of final-26)
the same study gave -0.57 ps and -0.14 ps, sign-off's figures to 0.01 ps. The cause is a name: each lane's first
forwarded-clock net is named like its delay buffer (tx1_fclk_delay0), so the SPEF's name map holds that name twice,
and OpenSTA reads the net's nodes as pins of the instance and leaves the net's parasitics out (STA-1652, "pin
tx1_fclk_delay0:10 not found"). The final stage renames such nets before its views (final.tcl), so sign-off's SPEF
has them; the timing ECO extracts before that, so its lane centring (tx_centre.tcl) and every other choice it made
on that net's paths were timed without it. The lane stage renames the nets first, and its extraction then gave
sign-off's tx1 figures on final-26's database (SS late +0.47, early -0.57 ps; FF late -0.14, early +7.68 ps).

Sign-off's extraction also gives each via a resistance. The flow took the same values in ef92827
(flow/via_resistance.tcl, in the final views and the own checks), but in run final-27 the final stage's SPEF and the
clock report's SS SPEF came out the same as final-26's, byte for byte but the date: the extraction does not take
the resistance from the technology's cut layers. They did nothing, and the next commit takes them out again.

The lane stage and run lane-1
-----------------------------

flow/lane.tcl (with lane_corner.tcl) is a stage after the timing ECO, run by ``make lane``. It
times, in a session of each corner, every tx1 port buffer in its own size and its thresholds and as BUFx4f, BUFx8 and
BUFx10, and every threshold variant of the clock chain with the clock pin's buffer in those sizes too; takes the
chain and the sizes whose worst slack over both corners is highest; places the resized buffers with every other cell
held; routes their nets in the existing layout (eco_route.tcl, as the full ECO mode does); and then chooses the
thresholds of the chain and each port buffer again on the routed result, each time on parasitics extracted after
the renaming above.

Run lane-1 ran the stage on final-26's database before ef92827. The stage as committed now differs from what ran
only in comments and in extracting with extract.tcl, since the via resistances of lane_extract.tcl changed nothing
(above):

* choice, on the routed parasitics with each new size as if placed where the old buffer stood: chain BUFx2 SL,
  BUFx2 SL, BUFx4 L and the clock pin's buffer as BUFx10 SL; 26 data buffers as BUFx10 SL (west bits), 46 kept as
  BUFx6f SL; estimated SS late +0.50, SS early +0.54, FF late +0.51, FF early +7.87 ps (from +0.47, -0.57, -0.14 and
  +7.68);
* placement: the 27 resized buffers moved 41.5 um in all, at most 2.7 um; the legaliser put some of them in other
  rows than their bits' (output5843, tx1_data[36]'s buffer, three rows north), since the free space at each row's
  end takes one BUFx10;
* detailed routing of the 54 changed nets, every other net keeping its wires: pin access 4.8 minutes; the first
  iteration visited the whole die in 39 minutes on 14 threads and left 1,208 markers (metal spacing 963 on M2 and
  220 on M1, 17 shorts on M2 to M4, 3 end-of-line, 1 cut spacing). The count rose in each quarter of the die (470,
  732, 1,048, 1,208), so most markers lie away from the lane. The second iteration had brought them to 1,204 when
  the run was stopped, at 70% of it, since at about 40 minutes an iteration the stage would have needed hours more.

A trial of the stage with no sizes to choose (LANE_SIZES empty) on final-26's database kept the chain and every port
buffer as final-26 has them: with the forwarded clock's first net in the timing, thresholds alone still leave -0.57
ps at SS and -0.14 ps at FF.

A study (not committed) cut the design down to 28 by 40 um around the lane (every instance outside deleted, and the
wires of nets whose guides lie outside) and routed the same 54 nets: the first iteration took 6 minutes on 6 threads.
Besides 2,793 minimum-area markers on wires that the cut left open, it found the same 17 shorts, 3 end-of-line and 1
cut-spacing markers as the whole-die run, and 32 metal spacing markers. So the shorts are the new nets' own, in the
lane's surroundings, and the spacing markers of the whole-die run lie mostly elsewhere.

Two probes (not committed) then routed final-26's ECO database unchanged in the same way, every net keeping its wires
and losing its guides, with only tx1_data[36]'s port net to route (the router refuses a database without guides,
DRT-0626), on 7 threads each, one with the fillers as routed and one with them removed and placed again as the lane
stage does. Both counted 469 markers at 30% of the first iteration (lane-1: 470), and the second 714 at 70% (lane-1:
732); they were stopped there. So nearly all of lane-1's markers come with this way of routing on the unchanged
layout, which the route stage had left without a marker, and not from the resized buffers or the fillers; the rest,
about 20, are the new nets' own (the shorts above). Why the router marks the kept wires was not found. The routing
of the resized buffers therefore needs either a routing of the 54 nets that judges only their own markers (in a
cut-down copy whose wires are then copied into the design: OpenROAD's Tcl wire decoder cannot read the router's
patches, so the copy needs another way), or the cause of those markers first. Neither was done.

Run final-27: sign-off of ef92827
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at ef92827, in a checkout whose build folder held final-26's stages up to the
timing ECO (their inputs' content unchanged), so that the final stage, sign-off, the own checks and the hand-off
views ran: **SIGNOFF FAIL**, 28 passed; failed: slack, on the tx1 window alone, as in final-26:

::

    output_hold/func/SS    -0.57 ps  tx1_data[36], 15 of 193 endpoints
    output_setup/func/FF   -0.14 ps  tx1_data[10],  1 of 193

Of the own checks, clock-report and lane-table fail with final-26's figures, and xcheck, scan-check, area-report,
lane-trace and the hand-off views pass. The run failed, so the record check's figures are not committed.
