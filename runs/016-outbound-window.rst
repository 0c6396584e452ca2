Outbound lane window at 26.7 ps of setup uncertainty (tx-1 to tx-3)
===================================================================

Each outbound lane forwards core_clk on tx_fclkN from the same leaf net as its 72 launch flops. With the lane clocks
held to 26.7 ps of setup and 8 ps of hold uncertainty, run final-3's lane 1 (3.3 ps late at SS with 8 ps) cannot pass
on its old launch, and the tree stage of ff03eb1 read -9.7/-5.7 ps on lane 0 and -6.6/-9.0 ps on lane 1 (late/early
slack at SS). We derived how much of the window the derates take, rebuilt the launch three ways on that tree-stage
database, and kept the best. Lane 0 now passes at SS and FF; lane 1 passes at FF and misses by 0.1 ps of early slack
at SS.

The window
----------

The constraints give each data pin an output delay of -30 ps (max) and 30 ps (min) against tx_fclkN, compared on the
same edge (multicycle 0 for setup, -1 for hold). Sign-off times a forwarded clock from its pin, so with clock
reconvergence pessimism removed at the lane's leaf net the checks are

* setup: 1.05 D - 0.95 C <= 30 - 26.7 = 3.3 ps
* hold: 0.95 D - 1.05 C >= -(30 - 8) = -22 ps

where D is the delay from the leaf net to a data pin and C the delay from the leaf net to tx_fclkN, both without
derates. The window is 60 - 26.7 - 8 = 25.3 ps wide, from 22 ps before to 3.3 ps after the clock pin. For a lane whose
data pins range from D_min to D_max,

    setup slack + hold slack = 25.3 - (D_max - D_min) - 0.05 (D_max + D_min) - 0.1 C

The sum does not depend on where the clock sits, so the derates and the spread between bits decide whether a lane can
pass, and the clock delay only shares the sum out. The two slacks are even when the data leads the clock by
(22 - 3.3) / 2 = 9.35 ps, which is the centre the tree stage aims at.

With no spread and the data centred (C = D + 9.35 ps), the derates take 0.1 (D + C) = 0.2 D + 0.94 ps of the window,
so the largest unshared path that fits is D = 121.8 ps and C = 131.2 ps (D + C = 253 ps). OpenSTA derates slews as
well as delays, so the late and early paths also start from different slews at the leaf net. In a cell model (below)
that costs about 3 ps more than the formula, and in the layout of tx-2 the derates and slews take 22.5 ps for
D + C of about 165 ps, 13.6% rather than 10%. At that rate, and with the 2.4 ps of spread that tx-2 has between bits,
D + C may be at most (25.3 - 2.4) / 0.136 = 168 ps.

What the cells allow
--------------------

A cell model in OpenSTA (a scratch netlist of one leaf buffer, one launch bit and the clock chain, 12 fF at each pin,
no wires, the constraints' derates and uncertainty, one corner a session) gives the unshared delays below. The flop's
QN needs the inverter, because the flop keeps the RTL's polarity for the equivalence proofs.

.. list-table::
   :header-rows: 1
   :widths: 40 16 10 17 17

   * - Launch cells (data / clock)
     - D rise/fall at SS (ps)
     - C at SS (ps)
     - slack late/early at SS (ps)
     - slack late/early at FF (ps)
   * - SDFHx2, INVx2, BUFx4 in LVT / BUFx2 and BUFx2 in LVT, BUFx4 in RVT, BUFx4 in LVT (final-3's cells)
     - 116.2 / 112.6
     - 106.7
     - -19.1 / +14.2
     - -6.0 / +17.1
   * - SDFHx4, INVx3, BUFx6f in SLVT / BUFx2, BUFx2, BUFx4, BUFx6f in SLVT
     - 69.9 / 69.5
     - 72.5
     - -2.5 / +10.1
     - +1.4 / +13.1
   * - the same without the inverter (not used)
     - 64.5 / 63.8
     - 72.5
     - +3.1 / +5.5
     - +4.3 / +10.2

The fastest scan flop into the fastest port buffer gives D of about 62 ps at SS (SDFHx4 and BUFx12f in SLVT), and 69.7
ps with the inverter. With the model's SLVT chain (D + C = 142 ps) the derates take 14.2 ps by the formula and 17.3 ps
as OpenSTA times it, which leaves 7.6 ps of the 25.3 ps for the spread between bits, the leaf and the centring. The
final-3 cells have D + C = 221 ps and leave -4.9 ps: at 8 ps of setup uncertainty they fitted with 13.8 ps to spare,
at 26.7 ps they cannot.

In the layout the leaf net adds to both paths. The lane leaf drives 73 clock pins spread over 10.5 um of rows, so its
slew at SS is 40 to 65 ps rather than the model's 8 ps, the flop's clock-to-output grows from about 40 to 47 ps, and
the clock wire from the leaf to the end rows adds up to 1.6 ps over the middle rows.

Attempts
--------

Three earlier trials on the tree stage of the third full pass (SLVT launch cells, BUFx8 SLVT port buffers, SLVT cells
on the lane clock chain) kept the old arrangement. Their best read -0.4/-5.6 ps on tx0 and -5.2/0.0 ps on tx1 at SS,
and their scripts were not kept.

Each attempt below ran on a copy of the tree-stage database of ff03eb1 (build/flow/cts/lre.odb, SS Liberty, 2 threads)
by a scratch script that removes the cells that the tree stage had added to the lanes (scan buffers, one side
inverter, the clock delay buffers), frees the port buffers, runs the committed tx_launch.tcl and balance_tx.tcl of the
attempt, and legalises with detailed_placement. Each was judged by the lane table and by report_checks on the tx
ports, one corner a session, on estimated wires.

* tx-1 (commit 90f53aa): the fastest cells. Launch flops SDFHx4, inverters INVx3 and port buffers BUFx6f, all SLVT,
  the clock chain and its delay buffers in SLVT, and the clock's port buffer equal to the data's. D falls from about
  130 to 84 ps at SS. Two faults remained: three rows held three bits, so one port buffer stood 9.8 um from its pin
  behind a tap, and lane 0 stopped 4.7 ps off centre, because the balance added a delay buffer first and could then
  only trim it.
* tx-2 (commit 01e5aa7): matched wires and a finer centre. At most two bits a row and the clock chain alone in its
  row, each row packed from the east edge with both bits' inverter and port buffer first and their flops behind them;
  a BUFx24 leaf centred on the flops' clock pins (leaf slew about 46 ps in place of 65 ps); the clock chain trimmed in
  threshold, in passes, before any delay buffer is tried, and a buffer kept only if it brings the slacks closer.
* tx-3 (not committed): the second flop of each row mirrored, so that both clock pins of a row meet in the middle.
  The clock wire spread did not shrink, because it comes from the length of the leaf along the column (end rows
  3.5 ps, middle rows 1.2 ps), and the mirrored flop's output wire grew by 1.7 um. Both lanes lost 0.3 ps and more.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run (late / early slack, ps)
     - tx0 SS
     - tx1 SS
     - tx0 FF
     - tx1 FF
   * - tree stage of ff03eb1 as built
     - -9.7 / -5.7
     - -6.6 / -9.0
     - -1.0 / +6.1
     - +0.9 / +3.7
   * - tx-1
     - +3.4 / -6.0
     - +0.1 / -2.2
     - +4.5 / +3.1
     - +0.2 / +7.8
   * - tx-2
     - +0.3 / +0.2
     - +0.5 / -0.1
     - +0.6 / +9.0
     - +0.7 / +8.8
   * - tx-3
     - -0.4 / +0.6
     - -0.6 / +0.3
     - -0.2 / +9.5
     - -0.6 / +9.3

Lane 1's worst early path in tx-2 (report_checks at SS, estimated wires):

::

    Startpoint: tx1_data[38]$_DFF_P_
    Endpoint: tx1_data[38] (output port clocked by tx_fclk1)
     303.5 ^ tx1_leaf_buf/Y (BUFx24_ASAP7_75t_L)          slew 39.0
     304.4 ^ tx1_data[38]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     349.4 ^ tx1_data[38]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     374.7 v tx1_data[38] (out)                           data arrival
     355.8 ^ tx1_leaf_buf/Y (BUFx24_ASAP7_75t_L)          slew 45.8
     384.4 ^ u_tx_lane1.u_forward.u_fclk_delay_first/Y (BUFx2_ASAP7_75t_L)
     449.1 ^ tx_fclk1 (out)
       8.0    clock uncertainty
     -52.3    clock reconvergence pessimism
     -30.0    output external delay
     374.8    data required time
      -0.1    slack (VIOLATED)

The sum of lane 1's slacks at SS is 0.4 ps. Its bits spread over 2.4 ps (setup slack +0.5 to +2.9 ps), 1.6 ps of it
from the leaf's clock wire to the end rows and 0.8 ps from the flop-to-pin wires. The chain's first buffer sees 39 ps
of slew early and 46 ps late and takes 24.3 and 28.6 ps, 4.3 ps apart where the derates alone would make 2.6 ps. At FF
the lanes pass with 0.6 and 0.7 ps of late slack: the balance centres at SS only, and the LVT chain buffers that the
trim picks are slower against the SLVT flops at SS than at FF.

What was not run
----------------

The flow itself has not run with these scripts: placement was not redone around the new launch cells, the tree stage's
hold and setup repair did not run after the balance, and nothing was routed or judged by sign-off, so routed
parasitics may move the lanes by more than the few tenths of a picosecond they have. The figures rest on estimated
wires. A shorter column of flops or a leaf routed as a spine along it would cut the clock wire spread; neither has
been tried.

What limits the window after the fourth layout
----------------------------------------------

The fourth layout (runs/025) took the inverter out of the data path and one buffer out of the clock chain. With the
flops on the pins, D + C fell from about 166 to 137 ps at SS, and the routed sums of late and early slack at SS rose
from -1.6 and -1.1 ps (final-9) to +1.4 ps on both lanes (final-10). What now limits the window:

* Sign-off asks a buffer at every digital port, so the data path keeps a port buffer. With it (final-11) the tree
  stage leaves sums of 2.7 ps at SS, against 3.8 and 4.1 ps without it.
* Routing took about 2.4 ps from the sum at SS between the tree stage and the routed design in final-10, as it took
  1.5 to 2 ps before. The tree stage centres on estimated wires and cannot see that share.
* The bits of a lane still spread by about 1.7 ps of late slack at SS, with the row: the lane leaf's wire along the
  column of 36 rows.
* At FF the sums are 9 to 10 ps, but the lanes sit off centre, since the chain's cells and the flop scale differently
  between SS and FF. The ECO centres with threshold swaps only, which need no routing, and a step that moves FF late
  slack by 0.3 ps moves SS late slack by about 1.75 ps. In final-10 that left tx0 0.07 ps short at FF with 1.2 ps of
  early slack unused at SS.

The remaining measures are the leaf as a spine along the column (about 1.7 ps of spread), finer steps on the routed
design (size variants of the chain cells, which need their nets routed again), and margin at the tree stage for the
share that routing takes.

What limits the window after final-11 and final-13
--------------------------------------------------

The routed designs of final-11 and final-13 (runs/026) put the limit in the spread of a lane's bits rather than in
the sum of each bit:

* Per bit, late plus early slack at SS is 2.6 to 4.1 ps on the routed designs with the port buffers; the lane's sum is
  that less the spread of the bits' late slack, 3.4 ps in final-11 and 4.0 ps in final-13, which leaves 0.2 to 1.5 ps
  (final-11) and -0.5 to 0.1 ps (final-13).
* Most of the spread is the lane leaf: routed alone on final-13's tree-stage database, its M3 trunk along the 36 rows
  brought the clock to the flops at the ends 2.8 to 3.4 ps after those beside the tap at SS. The tree stage's
  estimate gives 2.0 ps and does not see the rest; wider wires on the leaf did not change the extracted resistance.
* With the flop pairs meeting at their outputs the clock pins form two columns with a trunk each, and the far column
  comes 0.4 to 1.2 ps later; with the pairs meeting at their clock pins one trunk carries all 72 pins and the spread
  along it grows by more than the offset it removes.
* Threshold steps are too coarse to trim bits at SS: one step of a port buffer moves its bit by 4.8 ps at SS (1.7 ps
  at FF), more than the spread. At FF the trim narrows the spread, which the ECO now uses.
* The clock chain's cells and the launch path scale differently between SS and FF, so a variant that centres SS
  leaves FF off centre by 2 to 4 ps in final-13; with a sum near zero at SS there is no room left to centre FF.

What would widen the window: a shorter column (the 72 bits of a lane in fewer rows, which moves the data pins closer
together and so changes the pin plan), a leaf trunk on M5 or above (the global router keeps leaf nets on the signal
layers, so it would have to be drawn by the flow), or per-bit size trims on the routed design with the changed nets
routed again. The shorter column has not been tried. For the upper-layer trunk, global routes of the leaf nets held
to M4 to M7 on final-16's tree-stage database still gave M3 trunks after detailed routing and the same clock pin
spread, 1.5 to 1.8 ps at SS (study leaf-1, runs/028), so such a trunk would have to be drawn, which has not been
tried. The size trims were timed on final-14's wires only (study sizes-1, runs/027): the one faster size than
BUFx6f_SL gains 1.0 to 1.2 ps at SS, and the best choice raises the lanes' sums at SS by 0.4 ps (tx0) and 1.0 ps
(tx1) before legalisation and rerouting.
