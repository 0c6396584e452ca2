Port skew and shift hold by threshold swaps on final-21's routed database (runs eco-port-1 to eco-port-5, final-22, final-23)
=============================================================================================================================

Run final-21 (runs/032) left three sign-off misses on the routed layout of the repaired sources: core_clk port skew,
one hold path at FF in shift, and the outbound window of tx1. This record covers ECO runs on final-21's routed
database, each ``make eco`` in a checkout whose build folder is a copy of final-21's, so that synthesis, floorplan,
placement, the tree stage, global and detailed routing were taken as built (their inputs' content is unchanged) and
only the ECO stage and what follows it ran. No cell was added or moved and no wire changed: every change is a
threshold swap.

What sign-off measures
----------------------

Sign-off holds each register on a core_clk port path within 5% of the period (44.4 ps) of the mean clock arrival,
and that mean is the one that the constraints' port budgets count from: the mean over all 8,933 core_clk registers
(clock gates, the divider and the SRAMs left out), each taken midway between its early and late arrival. A study
script (not committed) that takes the registers on paths from the descriptor and scan inputs and to the descriptor
ready, cfg_phase, scan and lane outputs gave sign-off's figures for final-21 exactly: 429 port registers, mean
341.4 ps at SS, u_replay_ring.entry_data[91] 62.6 ps before it. The early registers were the whole tx1 lane (launch
flops at 280.6 ps at SS) and five descriptor input registers behind their clock gates; the latest were
u_replay_ring.u_buffer.armed and entry_valid, 22 ps after the mean. runs/032 had read the spread against the port
registers' own mean, which is about 20 ps earlier.

The tx1 lane sits at the early edge because the subtree above it (clock_delay_726329, clkbuf_4_10__f_core_clk_regs,
17 leaves that also clock the pull queue's prefetch entries, the pacer's release entries and the ring's movers) is
early, while tx0 is at the mean. The same lead made the tx1 outputs miss hold in shift, whose constraints time the
lane outputs against the mean arrival with no minimum delay.

The ECO's changes
-----------------

* ``flow/clock_swap.tcl``, a pass after the rx one: a core_clk port register more than 36 ps before the mean of all
  core_clk registers (late arrivals at SS) gets the tree cells above it one threshold step slower, from its leaf
  upwards, earliest registers first. A swap stays only if hold and setup TNS lose nothing (SS and FF loaded, cfg_clk
  hold aside, as in the rest of the session), no port register below it comes more than 36 ps after the mean, and
  the spread of the core_clk sinks stays within what it was when the pass began. The lanes' leaf buffers stay held.
* ``flow/capture_swap.tcl``, in the ECO's shift session at FF: a register endpoint still failing hold after the leaf
  and data path swaps tries its capture flop one threshold step either way and the clock cells above its leaf one
  step faster. resp_valid to s_axi_rdata[24] had every data cell and the launch leaf at R already; the capture flop
  at R alone gave 3.2 ps of its 5.0.

The runs
--------

Runs eco-port-1 to eco-port-5 ran ``make eco`` on versions of ``flow/clock_swap.tcl`` between d1b2585 and 36ffec6;
eco-port-4 ran at 9f8c3ad's content and the others on versions that were not committed. Each row says what its port
pass did. Their figures are the flow's own timing on the routed
parasitics (the ECO log, tx_centre.txt and the study script), not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Port pass
     - Result
   * - eco-port-1
     - against the port registers' own mean
     - 5 swaps; the port registers' spread stayed about 88 ps; tx1 window SS late +0.17, SS early -0.32, FF late
       -0.28 ps. Its sign-off was stopped once the mean was found to be the wrong one.
   * - eco-port-2
     - against the mean of all core_clk registers, the lane leaf buffers free
     - 18 swaps, tx1_leaf_buf and clkbuf_4_10__f_core_clk_regs to R; worst port register 38.9 ps before the mean at SS
       (study script); shift hold at FF +2.1 ps; tx1 window -0.55, -0.43, -0.29 ps. Not signed off.
   * - eco-port-3
     - leaf buffers held, earliest registers first, every sink below within 20 ps after the mean
     - 17 swaps; clock_delay_726329 refused by the bound on the sinks below; tx1 49.4 ps before the mean (study
       script); tx1 window +0.22, -0.31, -0.28 ps. Not signed off.
   * - eco-port-4
     - the bound on port registers below only, and one on the latest core_clk sink
     - stopped in its port pass: clock_delay_726329 refused again, since the subtree also clocks some of the latest
       sinks
   * - eco-port-5
     - the bound on the sink spread after each swap
     - stopped in its port pass: clock_delay_726329 refused (spread 78.7 to 82.0 ps; the pass had begun at 93.3 ps)
   * - final-22
     - the sink spread held to where the pass began (36ffec6)
     - 23 swaps, the port registers from 39.1 ps before to 19.1 ps after the mean (late arrivals), sink spread 93.3
       to 92.5 ps; ECO 2,256 s, 439 swaps in all; then final views (137 s) and ``make signoff
       SIGNOFF_FLAGS=--record``

On eco-port-3's database a study (not committed) took clock_delay_726329 from L to R by hand: tx1 moved 9.6 ps later
at SS, hold at register inputs did not change at FF in func or in shift, and the tx1 outputs in shift went from -1.46
to +1.41 ps of hold at FF. The lane window did not change, since the cell clocks the launch flops and the forwarded
clock alike.

Run final-22: sign-off
----------------------

``signoff run signoff/lre.toml --record`` at 36ffec6 on final-22's layout: **SIGNOFF FAIL**, 28 passed; failed:
slack; not applicable: frozen, antenna, rebuilt, levels, record. clocks now passes:

::

    port_skew/func/SS/core_clk   36.0 ps (at most 44.4), u_tx_lane1.tx_data_n[38] at 308.2 ps, mean 344.3 ps
    port_skew/func/TT/core_clk   30.4 ps, 0 of 429 over
    hold/shift/FF                +4.6 ps, resp_valid to s_axi_rdata[24] D (was -4.99 ps)
    output_hold/shift/FF         +5.0 ps, tx1_data[36] (was -2.40 ps, 61 of 195)
    setup/func/SS                +20.2 ps     hold/func/SS  +3.9 ps

The failed items:

::

    output_hold/func/SS    -0.57 ps  tx1_data[36], 15 of 193 endpoints
    output_setup/func/FF   -0.14 ps  tx1_data[10],  1 of 193
    hold/func/FF           -2.21 ps  s_axi_rdata[5] QN to u_replay_ring.u_flags.occupied[277] SI, 2 of 23,330

The func hold miss is new, and the ECO made it. The shift session's capture-side swaps made the cfg_clk branch that
clocks s_axi_rdata faster, which in func too launches s_axi_rdata[5] earlier into its scan neighbour. The main ECO
session sets cfg_clk hold aside (with both corners loaded it reads cfg_clk's latency wrongly), and the func session
at FF had run before the shift one, on the database from before its swaps, so nothing judged the change. 1f8a0f4 runs
the hold sessions func, shift and func again, each on the database that the ones before leave.

The other checks pass as before: bench, mutants (28 of 30, 17 of 20), coverage (99.65% of lines, 98.37% of
branches), faults, equiv, gatesim, rtl, crossings, routing (0 violations, shorts and opens), drc, lvs, ir (1.96%),
power (196.1 mW at TT, an estimate, since the SRAMs have only typical views). The record check wrote the run's
figures into the checkout's runs/signoff.csv; the run failed, so they are not committed.

Own checks: xcheck, scan-check, area-report (70,170 cells, SLVT 9.6%), lane-trace pass. clock-report fails at SS:
core_clk skew 88.1 ps against 80 (95.9 in final-21), core_clk insertion 368.2 ps against 350 (362.1), rx_fclk0
insertion 150.4 ps against 150. lane-table fails on tx1 as in final-21 (late slack -0.1 ps at FF, early -0.6 ps at SS).

The tx1 window
--------------

The port pass moves the tx1 launch flops and the forwarded clock together, so the window is where it was: tx_centre
gives +0.22, -0.31, -0.28 and +7.82 ps (SS late, SS early, FF late, FF early), sign-off -0.57 ps at SS and -0.14 ps
at FF. A study on eco-port-1's database (not committed) timed each bit alone: at SS each tx1 bit has a window of only
2.6 to 3.6 ps between its late and early slack, and the bits' centres lie about 3 ps apart, so no choice of the clock
chain can pass the lane at SS. The late bits (tx1_data[10], [6], [14], [8]) are limited by the rising edge of the
launch flop's QN (50.9 ps at SS) and the early bits ([36], [34], [40], [26]) by its falling edge (42.7 ps): the
asymmetry of SDFHx4's output takes much of the window. The trims that swaps offer are coarse against that: a port
buffer threshold step moves a bit 4.4 to 4.8 ps at SS, the launch flop's 14 to 36 ps, and its x2 and x3 sizes have
other outlines. The tx1 leaf buffer's threshold (L, R or SL) changed the lane's sum of late and early slack at SS by
0.2 ps at most. What is left needs a change to the layout of the lane: bits that leave within a narrower spread of
wire and load, or a launch cell whose two edges are closer.

Run final-23: func hold judged again after the shift session
------------------------------------------------------------

At 1f8a0f4 the ECO's hold sessions run func, shift and func again, each on the database that the ones before leave.
The ECO took 2,414 s; the shift session kept 50 swaps (its capture-side swaps 10 of 51), and the second func session
chose one: clkbuf_leaf_125_core_clk_regs to SL, with its own view at -6.3 ps worst hold against its 6 ps margin both
before and after. The tree pass, the port pass and tx_centre gave what they gave in final-22. ``make signoff
SIGNOFF_FLAGS=--record``: **SIGNOFF FAIL**, 28 passed; failed: slack.

::

    output_hold/func/SS    -0.57 ps  tx1_data[36], 15 of 193          (as final-22)
    output_setup/func/FF   -0.14 ps  tx1_data[10],  1 of 193          (as final-22)
    hold/func/FF           -0.32 ps  u_axi_slave.aw_addr_q[0] to u_pull_queue.g_bank[1].u_ram.wd_in[9] SI, 1 endpoint
    hold/shift/FF          -2.86 ps  resp_valid to s_axi_rdata[24] D, 2 endpoints
    port_skew/func/SS/core_clk  36.3 ps, pass     setup/func/SS  +22.2 ps     output_hold/shift/FF  +5.6 ps

s_axi_rdata[5]'s func miss is gone, but the leaf that the second func session took to SLVT clocks resp_valid, whose
earlier launch took shift hold at s_axi_rdata[24] back below zero. The shift session had run before it and nothing
judged the swap in shift. The hold misses on the s_axi_rdata paths therefore move between the modes: their data cells
are at R already, the cfg_clk branch that clocks s_axi_rdata serves both modes, and each hold session sees one mode
while the main session sets cfg_clk hold aside. A swap kept in one mode's session would have to be timed in the
other's before it stays, or the path needs a delay cell, which the swap ECO does not place; neither was tried.

Own checks as in final-22: clock-report fails at SS (88.1, 368.2 and 150.4 ps), lane-table fails on tx1; xcheck,
scan-check, area-report, lane-trace and handoff pass. The record check's figures were not committed.
