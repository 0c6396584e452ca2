A full rebuild on a new machine with the lane leaf moved (run final-28), and the timing ECO mended (run final-29)
=================================================================================================================

The machine was replaced again, so every build folder was gone and the layout was rebuilt from an empty build
folder. Before the rebuild, e4af8f6 changed two things on the outbound lanes, both from the findings of runs/035:

* the lane leaf buffer is placed by its output pin rather than its outline, so that the pin stands at the mean of the
  launch flops' clock pins (it stood 0.6 um west of it, nearer the west flop of each row);
* each forwarded-clock delay net gets a name of its own (``tx0_fclk_delay0_clk``), and the timing ECO renames any net
  still named like an instance before it extracts, so the ECO's timing no longer loses that net's parasitics.

Run final-28 (e4af8f6 and fbdc757)
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder (the synthesis result, identical by content, came
from a build of the same commit). fbdc757 differs from e4af8f6 in the lane stage outside the build and in
signoff/pending. Stage times on this machine:

::

    synthesis       53 s    floorplan      14 s    placement     433 s    tree        659 s
    global route  1303 s    detailed route 4248 s (7 iterations, 21,820 markers after the first, 0 after the last)
    timing ECO    2395 s    final          64 s

**SIGNOFF FAIL**, 28 passed; failed: slack, on the outbound windows alone:

::

    output_setup/func/SS  -1.53 ps  tx1_data[4],  47 of 193 endpoints
    output_hold/func/SS   -1.36 ps  tx0_data[34], 71 of 193
    output_setup/func/TT  -0.79 ps  tx1_data[10], 23 of 193
    output_setup/func/FF  -1.55 ps  tx1_data[10], 32 of 193

Register to register, setup passes by 19.9 ps at SS and hold by 5.9 ps at FF in func and 5.7 ps in shift. The
core_clk port registers lie within 25.3 ps of their mean at SS (limit 44.4). Routing, DRC, LVS, IR drop and every
other check pass.

The own clock report now passes core_clk at SS (skew 58.2 ps against 80, insertion 336.4 ps against 350, where run
final-26 had 88.1 and 368.2) and fails only rx_fclk0's insertion at SS (153.6 ps against 150). The lane table fails
on both outbound lanes (tx0 at SS late -1.1, early -1.4 ps; tx1 at SS late -1.5, early -0.6 ps and at FF late -1.5
ps). xcheck, scan-check, area-report, lane-trace and the hand-off views pass.

Two faults of the timing ECO
----------------------------

* The ECO's first hold session at FF in func swapped ``u_tx_lane0.tx_data_n[65]``, the launch flop of tx0_data[65],
  from SDFHx4 SL to L for hold at its scan input. The ECO's timing sets the lane pins aside, since tx_centre.tcl
  alone centres the lanes, so nothing saw the bit move: at SS it left 14 ps later than the rest of tx0 (late slack
  -12.6 ps against about +2 ps for its neighbours, with every port buffer at SL). tx0 then missed by 1.1 to 1.4 ps,
  where it had passed in final-26. 5114544 makes vt_step refuse the launch flops of both lanes, so no hold or
  capture swap can take them.
* rx_fclk0's insertion, 153.6 ps in the clock report, had no pass in the ECO that could lower it. 5114544 adds one
  to clock_swap.tcl: the deepest cell above the latest rx register that is not SL goes to SL while that register is
  more than 144 ps from the clock pin's first load, without the 5% derate that the session's arrivals carry, under
  the hold and setup guards of the rx pass. Tried alone on final-28's ECO database with an aim of 146 ps, it took
  20 cells and brought rx_fclk0's latest register from 151.1 to 146.0 ps by its own measure (the report, which
  counts the wire from the pin, read 2.5 ps more on this database), and left rx_fclk1 (141.0 ps) as it was.

The tx1 window
--------------

tx1 is not touched by either fault. The ECO's centring left it at -1.53 and -0.65 ps at SS and -1.55 ps late at FF.
Each bit's window at SS, the sum of its late and early slack with the chain as chosen, is only 0.7 to 2.1 ps here,
against 2.6 to 3.6 ps on final-26's layout: with 5% derates on both sides of the lane leaf, every picosecond of delay
from the leaf to the pins, data or forwarded clock, takes 0.1 ps from the window, and the lane's clock path at SS is
about 130 ps long here (the lane table's clock OCV column, 13.2 ps) where release 1.1's was about 114 ps (11.4 ps).
Why the lane's paths are longer on this layout was not found.

Why tx1's east bits leave late
------------------------------

A study (not committed) timed the arrival of the clock at each tx1 launch flop from the leaf buffer's output at SS
without derates, on final-28's final database with the lane table's SPEF. The east flops of tx1 are clocked 5.5 to
6.4 ps after the leaf's output and the west flops 1.8 to 3.0 ps after it; in tx0 both columns lie at about 5 ps. The
leaf net runs as two M3 trunks, one over each column of clock pins (x = 209.46 and 212.63 um), joined by an M2 bridge
at the leaf buffer's row. tx0's bridge is one straight M2 wire. tx1's reaches the east trunk through two M3 jogs and
a second M2 piece, and behind that bridge hangs the half of the net's 48 fF that the east column loads. With the
leaf's output pin at x = 210.69 um, 0.34 um west of the columns' mean after legalisation (the scan enable buffer
stands right east of it), the west trunk is joined by a short M2 piece.

Lane stage on final-28's ECO database (run lane-3)
--------------------------------------------------

The lane stage's routing now works in a scratch copy of the layout (lane_scratch.py builds it: every other net's
wires inside a window around the nets become obstructions and the die outside the window is blocked; lane_route.tcl
routes it; lane_copy.py copies the wires back opcode by opcode; lane_check.tcl checks the whole layout before and
after). Each step was run on final-28's ECO database by hand, with the committed scripts as of 0c68064:

* tx1's leaf net alone, routed again: scratch copy in 21 s (window 203.4 to 217.0 by 102.3 to 125.0 um, 29,611
  obstructions), routing in 12 s with no marker. The bridge came out straight and the east flops' clock now comes
  1.5 ps after the west ones (4.8 to 5.6 ps against 2.8 to 4.0 ps). The lane's timing moved with it: thresholds
  alone then gave SS late -0.01, early -1.27 ps and FF late -1.36 ps. The whole layout's check gave the same 792
  markers as on the ECO database, none new.
* sizes on that layout: estimated SS late -0.19, early -0.29 ps, FF late +0.66 ps (chain BUFx2 R, BUFx4 SL and the
  clock pin's buffer as BUFx8 SL; 36 port buffers as BUFx10 SL, 36 kept). The legaliser moved the 37 resized cells 53.9 um in all, at most 2.4 um;
  their 74 nets routed in the scratch copy with no marker, and the whole layout's check gave 792 markers before and
  the same 792 after, none new. The whole-layout checks ran side by side at first and one was killed for memory;
  they now run one after the other (about 3 minutes each on 14 threads).
* thresholds chosen again on the routed result: SS late -0.90, early -0.67 ps; FF late +0.49, early +7.18 ps.

So the sizes, routed, leave tx1 missing by 0.9 ps at SS, against 1.5 ps after the timing ECO. This is the fourth
well-founded attempt on the tx1 window (threshold trims, chain variants, port buffer sizes, and the leaf's bridge),
and it stays pending. What limits it is the width of each bit's window at SS (0.7 to 2.1 ps on this layout) against
the spread of the bits' centres. The 792 markers of OpenROAD's check_drc (533 end-of-line keep-out, 136 metal spacing, 68 corner spacing, 43
end-of-line spacing, 11 minimum width, 1 short) stand on the ECO database as the route stage left it, which the
router's last iteration counted clean and sign-off's routing and DRC checks pass; they were not looked into.

Run final-29 (5114544)
----------------------

``make signoff SIGNOFF_FLAGS=--record`` at 5114544 in a checkout whose build folder held final-28's stages up to
detailed routing (their inputs' content unchanged), so that the timing ECO (2,659 s), the final stage (80 s), sign-off,
the own checks and the hand-off views ran.

* The ECO kept every launch flop at SDFHx4 SL. Its centring left tx0's chain and port buffers as they were, at SS late
  +0.57 and early +0.33 ps, FF late +0.91 and early +7.40 ps; tx1 came out as in final-28.
* The rx pass took 37 cells to SL (``rx_fclk0 latest register 151.1 ps ... before, 143.7 ps after``) and left
  rx_fclk1 at 141.0 ps. Hold at the end of the ECO: +5.9 ps.

**SIGNOFF FAIL**, 28 passed; failed: slack, on the outbound window of tx1 in func alone:

::

    output_setup/func/SS  -1.53 ps  tx1_data[4],  35 of 193 endpoints
    output_setup/func/TT  -0.79 ps  tx1_data[10], 23 of 193
    output_hold/func/SS   -0.64 ps  tx1_data[35],  2 of 193
    output_setup/func/FF  -1.55 ps  tx1_data[10], 32 of 193

Setup register to register +19.9 ps at SS, hold +5.9 ps at FF in func and +5.7 ps in shift, core_clk port registers
within 25.3 ps of their mean at SS, IR drop 1.95% (estimate), power 195.9 mW at TT (estimate). Every own check passes
but the lane table (tx1 at SS late -1.5 and early -0.6 ps, at FF late -1.5 ps): the clock report now passes at both
corners (SS: core_clk skew 58.2 ps, insertion 336.4 ps, rx_fclk0 146.2 ps, rx_fclk1 143.0 ps).

::

    lane  cor  late skew  early skew  clk ocv  late slk  early slk
    tx0   SS        -9.1        -9.8     11.9       0.6        0.3  pass
    tx1   SS        -8.3        -9.5     13.2      -1.5       -0.6  miss
    tx0   FF        -4.8        -7.4      7.2       0.9        7.4  pass
    tx1   FF        -2.7        -6.6      7.6      -1.5        7.9  miss

The run failed, so its record check figures are not committed. signoff/pending now lists the four slack items and the
lane table's two tx1 rows with final-29's figures; ``signoff run signoff/lre.toml --only slack`` on final-29's results
with that list gives ``open: slack``, every failed item matched by its row.

The marker comparison seen to fail
----------------------------------

lane_nets.tcl refuses a routing that adds a design-rule marker (lane_markers.tcl). On the 792-marker report of
final-28's ECO database, by hand: the report against itself gives 0 new markers; with one marker appended (a copy of
the first, moved by 90 um) it gives 1 new; the moved copy alone against the original gives 1; and a missing report
stops with an error.

Run final-30 (98ca3fd), from the tree stage
-------------------------------------------

``make route`` at 98ca3fd in a checkout whose build folder held final-28's synthesis, floorplan and placement. The
tree stage fixed each lane leaf with its output pin 0.015 um (tx0) and 0.005 um (tx1) from the mean of its clock
pins; the rest of the tree stage reported as in final-28 (core_clk sinks 307.9 to 384.6 ps on placement estimates,
lane setup and hold slack as before). Tree stage 777 s, global routing 1,803 s with no overflow and the same figures as
final-28 (setup +13.5 ps at SS after repair, 636,933 um of global routes).

The run was stopped in its first minutes of detailed routing, since it could not have finished before this record had
to close. A study (not committed) on final-29's ECO database then moved tx1's leaf 0.324 um east, with the scan
enable buffer beside it, so that the leaf's output pin stood at x = 211.016 um (0.016 um from the columns' mean), and
routed its nets again in the scratch copy with no marker. At SS without derates the west flops were then clocked 5.6
to 6.7 ps after the leaf's output and the east flops 3.1 to 4.0 ps: the bridge reached the west column the long way.
A centred pin does not make the bridge symmetric, so e1eae14 takes the change out again, and the flow builds final-29's
layout.
