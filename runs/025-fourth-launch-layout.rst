Outbound window, fourth launch layout (tx-4, runs final-10 and final-11)
=======================================================================

The three launch layouts of runs/016 kept one structure, flop, inverter and port buffer against a buffer chain, and
final-9 routed it with -2.5 ps of late slack on tx0 and -1.3 ps of early slack on tx1 at SS. By the derivation there,
a lane's late plus early slack does not depend on where its clock sits, and final-9's sums were -1.6 ps (tx0) and
-1.1 ps (tx1) at SS. The worst late path of final-9 at SS, from the lane leaf on (sign-off's setup report):

::

    data, late:   leaf wire 4.7, SDFHx4 CLK to QN 50.1, INVx3 8.4, BUFx6f 21.5, pin wire 1.4 ps (86.2 ps)
    clock, early: BUFx2 23.8, BUFx2 16.6, BUFx4 19.5, BUFx6f 19.6, pin wire 0.9 ps (80.4 ps)

The fourth layout shortens both paths and centres the lanes again on the routed design.

Measures
--------

* The launch register holds the complement of each bit (reset to all ones), so the flop's QN carries the bit and no
  inverter follows it. Synthesis gives 144 launch flops, each driving its pin alone (a script read the netlist; the
  earlier RTL gave none). The bench (12 runs), mutants (28 of 30, 17 of 20 in control, survivors 9, 23, 98, 99 and
  101 as in runs/014), coverage (99.5% of lines, 98.1% of branches), the four-state check and the lane trace pass on
  it. The equivalence checks of sign-off ran in final-10 and pass.
* Each launch register carries the keep attribute, which the synthesis script moves onto its flops, since the merge
  pass reads it on cells only. The first RTL merged bit 65 of each lane with a register of the lane arbiter.
* The forwarded clock chain loses one BUFx2 (lre_clock_forward: one BUFx2 and u_fclk_buf, then the port buffer).
* The two flops of a row meet at one junction common to every bit row, the east flop mirrored, so that both QN pins
  stand at the junction. With both flops side by side from the edge (first build, tree stage), bits at the edge and
  bits 1.9 um behind them differed by about 2.3 ps of late slack at SS.
* The lane balance times each trial with a full timing update. After a swap on the forwarded clock path OpenSTA keeps
  the generated clock's source latency until a full update: on final-9's routed design, one chain buffer from L to R
  read -2.49 ps of late slack at SS incrementally and +5.11 ps after the full update. The balances of tx-1 to tx-3
  were judged with incremental updates, so their tree-stage figures in runs/016 may be off by as much.
* The timing ECO centres each lane on the routed parasitics (flow/tx_centre.tcl): every threshold variant of the
  lane's clock chain (27 for three cells) is timed at SS and at FF, each corner in a session of its own, and the lane
  takes the variant whose worst late or early slack over both corners is highest. With SS and FF loaded in one session
  OpenSTA gave tx0 -207.0 ps of late slack at SS on final-9 (-2.5 ps with SS alone), so the corners are not mixed.
* The launch flops are held against the ECO's hold swaps, which could take one as the launch register of its scan
  path.

The cell model of runs/016 was not run again; the gain of each measure was read on the tree-stage databases below.

Tree stage, estimated wires, SS
-------------------------------

.. list-table::
   :header-rows: 1

   * - Layout (tree stage)
     - tx0 late / early (ps)
     - tx1 late / early (ps)
     - Sum of one bit's slacks (ps)
   * - tx-2 (runs/016)
     - +0.3 / +0.2
     - +0.5 / -0.1
     - (not read)
   * - flop on the pin, flops side by side
     - +2.8 / +0.8
     - +2.9 / +0.6
     - 5.6 to 6.4
   * - flop on the pin, mirrored pairs (final-10)
     - +2.1 / +1.7
     - +1.8 / +2.1
     - 5.1 to 5.7

The unshared paths of the first build at the tree stage (late data, early clock, SS): leaf wire 2.8, SDFHx4 CLK to QN
64.1 ps into 11.6 fF with a 42.5 ps slew, pin wire 1.8 ps (68.7 ps); BUFx2 24.1, BUFx4 23.2, BUFx6f 19.6, pin wire
1.4 ps (68.3 ps). D + C falls from about 166 to 137 ps, and the derates take about 3 ps less. The spread left between
bits (late slack 2.1 to 3.8 ps on tx0) follows the row, from the leaf's wire along the column.

Run final-10 (8cc98e5), flop on the pin
---------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with an empty build folder: synthesis 71 s, floorplan
21 s, placement 539 s, clock trees 626 s, global routing 1,751 s, detailed routing 3,488 s (0 markers), ECO 308 s,
final 72 s; 2 h 14 min in all, 29.4 GB at the most. The global routing stage ended at -7.8 ps of setup and +15.2 ps
of hold (final-9: -16.1 and +14.2 ps). The ECO's centring (its tx_centre.txt):

::

    lane  variant  SS late  SS early  FF late  FF early  chain
    tx0   before     -0.18      1.58    -0.51     10.01  BUFx2_L BUFx4_L BUFx6f_SL
    tx0   after       0.23      1.23    -0.07      9.57  BUFx2_L BUFx4_SL BUFx6f_L
    tx1   before      0.54      0.85    -0.16      9.31  BUFx2_L BUFx4_L BUFx6f_SL
    tx1   after       0.95      0.50     0.27      8.88  BUFx2_L BUFx4_SL BUFx6f_L

The lane table on the final database (one corner a session):

.. list-table::
   :header-rows: 1

   * - Lane, corner
     - final-9 late / early slack (ps)
     - final-10 late / early slack (ps)
     - final-10 late / early skew, clock OCV (ps)
   * - tx0 SS
     - -2.5 / +0.9
     - +0.2 / +1.2
     - -7.2 / -10.5, 10.2
   * - tx1 SS
     - +0.2 / -1.3
     - +1.0 / +0.5
     - -8.4 / -10.7, 10.8
   * - tx0 FF
     - -2.4 / +9.9
     - -0.1 / +9.6
     - -2.3 / -6.8, 5.6
   * - tx1 FF
     - +0.1 / +7.3
     - +0.3 / +8.9
     - -3.2 / -6.9, 6.2

The sums at SS rose from -1.6 and -1.1 ps to +1.4 and +1.4 ps on routed parasitics, so both lanes pass at SS and at TT
(tx0 late +0.17 ps, sign-off). At FF the sums are 9.5 and 9.2 ps, but tx0 sits off centre: its worst bit,
tx0_data[62], misses late by 0.07 ps. No threshold variant of the chain, with or without the leaf buffer's threshold
(81 variants, timed by hand on the ECO's output), lifts tx0's worst slack over both corners above -0.07 ps: a chain
step that moves FF late slack by +0.3 ps moves SS by +1.75 ps, more than SS early slack has. The scan buffers' threshold
moves the data load by 0.02 fF and FF late slack by 0.015 ps.

The worst path of each lane (sign-off's reports, from the lane leaf on):

::

    tx0, setup at FF, -0.07 ps
    data, late:   leaf wire 4.8, SDFHx4 CLK to QN 35.8 (12.3 fF), pin wire 3.2 ps (43.8 ps)
    clock, early: BUFx2 14.5, BUFx4 12.6, BUFx6f 12.5, pin wire 0.9 ps (40.5 ps); reconvergence credit 29.3 ps
    tx1, hold at SS, +0.5 ps
    data, early:  leaf wire 2.9, SDFHx4 CLK to QN 54.9 (11.3 fF), pin wire 1.9 ps (59.7 ps)
    clock, late:  BUFx2 31.3, BUFx4 22.4, BUFx6f 26.2, pin wire 1.2 ps (81.1 ps); reconvergence credit 52.4 ps

Verdict: SIGNOFF FAIL, 24 checks passed; failed:

* electrical, port_buffers: sign-off asks a buffer or pad between every digital port and logic, and the 144 data pins
  met their flops directly. The layout therefore cannot stand, whatever its timing.
* slack: output setup at FF, tx0_data[62] -0.07 ps; hold in shift at FF, core_ready to u_axi_slave.awready_q -0.6 ps
  (the ECO's swap mode judges hold in func only, with cfg_clk paths aside, so shift paths into cfg_clk flops are not
  repaired there); and the pending output hold row, under which nothing failed.
* clocks: slew at TT 61.9 ps against 60 ps at u_pacer.ind_conn_q[0]/CLK, a gated clock leaf of ten sinks whose driver
  stands 22 um from this flop.

Setup +30.1 ps at SS, hold at least +1.65 ps in func, slew none over (worst 278.7 ps), IR 1.95 and 1.92%, power 195.7
mW, 68,790 cells, SLVT 9.8%; the own checks pass except the lane table (tx0 at FF).

Hold at FF in each mode (eco10b)
--------------------------------

The ECO's swap mode judged hold with SS and FF loaded in func, with cfg_clk paths aside, so no session saw shift. It
now writes its database after the other swaps and runs two sessions of FF alone (flow/eco_hold_swap.tcl), in func
with cfg_clk included and in shift, each with the clock leaf swaps and the data path swaps; the main session keeps a
swap only if its setup and hold TNS lose nothing. Run eco10b: the ECO stage at the working copy of this change on
final-10's routed database, the final stage by hand, then ``signoff run --only slack,clocks,electrical``. The FF
sessions read -1.1 ps (func, the flow's constraints leave scan_en free) and -0.6 ps (shift) before, +0.1 ps each
after one leaf swap apiece, and both swaps were kept. Sign-off: hold passes in both modes at every corner (shift at FF
+0.08 ps, core_ready to u_axi_slave.wready_q; func at FF +1.65 ps), setup +30.1 ps at SS; the lanes, port buffers and
the TT clock pin slew fail as in final-10.

Run final-11 (a197094), port buffers again
------------------------------------------

Each bit runs flop QN, BUFx6f (SLVT) and pin, without the inverter, with both port buffers of a row east of the
mirrored pair; the pairs meet 3.834 um from the east edge. The first start at ca39321 stopped in the floorplan stage
on a procedure lost in that change. At the tree stage the balance added one delay buffer to each chain and left
+1.4 / +1.3 ps of late / early slack at SS on both lanes (sum 2.7 ps, against 3.8 and 4.1 ps with the flops on the
pins). Routing 3,681 s, 0 markers. The ECO's centring on the routed parasitics (its tx_centre.txt):

::

    lane  variant  SS late  SS early  FF late  FF early  chain
    tx0   before      0.35      1.16     0.66      8.40  BUFx2_SL BUFx2_SL BUFx4_L BUFx6f_SL
    tx0   after       0.87      0.67     1.13      7.91  BUFx2_SL BUFx2_SL BUFx4_SL BUFx6f_L
    tx1   before     -1.06      1.23    -0.92      8.69  BUFx2_SL BUFx2_SL BUFx4_L BUFx6f_SL
    tx1   after      -0.52      0.72    -0.44      8.20  BUFx2_SL BUFx2_SL BUFx4_SL BUFx6f_L

With the port buffers tx0 passes at SS and FF (worst +0.67 ps), and tx1's sum at SS is 0.2 ps, so no centre passes
it: it misses setup by 0.52 ps at SS and 0.44 ps at FF. The rest of the design came out worse than in final-10: the
global routing stage ended at -34.6 ps of setup (final-10: -7.8 ps), and the ECO's swaps left setup at +16.8 ps but
hold at -7.6 ps with SS and FF loaded (cfg_clk aside), which its swap mode could not mend. This commit does not have
the ECO's FF hold sessions. The sign-off of final-11 had not finished when this record was written.

Lane table skew
---------------

The lane table's skew column compared both edges of every bit against the clock pin's latest rising arrival, so
final-9 gave tx0 at SS a skew of -33.4 to -5.6 ps beside +0.9 ps of early slack. It now gives late skew (late data
less late clock) and early skew (early data less early clock) of the same analysis as the checks, and the clock's own
derate (late less early clock arrival at the pin, less the reconvergence credit). For every bit the script holds late
slack to 3.3 ps less late skew and clock OCV, and early slack to early skew plus 22 ps less clock OCV, within 0.05 ps.
On final-9, tx0 at SS reads -5.9 and -9.4 ps of skew and 11.7 ps of clock OCV: 3.3 + 5.9 - 11.7 = -2.5 ps and
-9.4 + 22 - 11.7 = +0.9 ps, the slacks of sign-off. Seen to fail: an SDC without the tx_fclk1 clock (no max path to
tx1_data[71]), an SDC with 20 ps of setup uncertainty (skew and slack disagree by 6.70 ps), and tables with an old
row, a short row, a word for a number and a missing row (lane_table_rst.py: unparsed line, no row).

What was not run
----------------

* A routed trial on a copy of final-9 (bits rewired to their flops, one chain buffer removed, changed nets routed by
  the ECO's routing) was stopped in the third iteration of detailed routing, after 45 minutes, when the whole flow
  started; it gave no figure.
* The cell model of runs/016 was not rerun, and TT is not among the centring's corners.
* The leaf as a spine along the column, and size variants of the chain cells in the ECO (they would need routing),
  were not tried.
