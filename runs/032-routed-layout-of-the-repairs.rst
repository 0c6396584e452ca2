The repaired sources routed, mended and signed off (run final-21): SIGNOFF FAIL on the outbound window, one hold path in shift and core_clk port skew
=====================================================================================================================================================

Run final-21 finished the layout that run final-20 stopped in detailed routing (runs/031). It ran ``make signoff
SIGNOFF_FLAGS=--record`` in final-20's checkout, brought to abfa0d5 and then to 23758d7. Those commits change no
input of synthesis, floorplan, placement, the tree stage or global routing, so the content hashes of those stages
were unchanged and the make started at detailed routing from final-20's globally routed database. Nothing else ran
on the machine during detailed routing. After it, the ECO stage ran beside one ``.ci/run``.

Detailed routing
----------------

Detailed routing took 10,008 s on 14 threads, with a peak of 29.6 GB, and ended with no violation after 7
iterations. The violation counts were 22,009, 2,857, 1,991, 69, 18, 18 and 0. The first three are the counts at which
final-20 was stopped, and their iteration times were the same as in final-20 to within about a minute, which also had
other jobs running beside it. Release 1.1's routing left 20,808, 2,780, 2,077, 95, 8, 8 and 0 (runs/023, runs/024),
so the new layout is no harder to route.

The time is what is slow. Every stage of final-20 and final-21 took longer than the same stage of run final-16 (release 1.1
on the earlier machine, runs/028):

::

    stage          final-16   final-20/21   ratio
    synthesis          53 s        92 s     1.74  (single-threaded)
    floorplan          14 s        26 s     1.86
    placement         465 s       690 s     1.48
    tree              746 s     1,370 s     1.84
    global route    1,966 s     3,226 s     1.64
    detailed route  3,939 s    10,008 s     2.54
    ECO               580 s     1,434 s     2.47
    .ci/run           596 s     1,088 s     1.83  (one step more now)

Single-threaded synthesis of a design 1% larger took 1.74 times as long, so this machine's cores are slower, and that
accounts for about 1.5 to 1.9 times. The rest of the detailed router's 2.54 (2% more cells, 7 iterations in both) has
not been looked into. The ECO's time includes its shift-mode session, which final-16 ran too.

ECO stage
---------

The first ECO attempt stopped in its shift-mode hold session at FF: ``eco_hold_swap.tcl ... TypeError in method
'sta_to_db_inst'``. The session times hold against 6 ps more uncertainty than the constraints, and there the path
from the core_clk port to the tx_fclk1 port missed by 4.1 ps (+1.9 ps against the constraints' own uncertainty). Its
startpoint is a port. ``get_cells -of_objects`` on a port gives the cells of the port's net, two for core_clk, and
skew_swap.tcl passed both to ``sta_to_db_inst``. 23758d7 makes skew_swap.tcl and hold_swap.tcl skip a path end that
is not one register's pin, which leaves every other path end as it was. The same session, run alone on the stopped
stage's database with the fix, went from -28.4 to -11.0 ps worst hold.

The ECO then ran to its end in 1,434 s with 482 threshold-voltage swaps:

::

    routed               worst setup  +3.3 ps, worst hold -90.7 ps (SS and FF, func, cfg_clk hold aside)
    core_clk tree swap   299 tree cells to SLVT (1 undone for hold), sinks 266.4..387.3 -> 266.4..359.7 ps
    setup, leaves, hold  worst setup +22.2 ps, worst hold -0.5 ps
    hold at FF per mode  func 104 swaps chosen, 102 kept; shift 38 chosen, 38 kept
    end                  worst setup +12.6 ps, worst hold +0.3 ps

The tree swap stopped at 359.7 ps, short of the 340 ps that the specification's clock trees section has it aim for.
Final views took 124 s.

Sign-off and own checks
-----------------------

``signoff run signoff/lre.toml --record``: **SIGNOFF FAIL**, 27 passed; failed: slack, clocks; not applicable: frozen,
antenna, rebuilt, levels, record. Among the passes: bench, mutants, coverage, faults 6 of 6, equiv, rtl, gatesim,
crossings, routing (0 violations, 0 shorts, 0 opens), drc (its deck samples 75 of the die's 374 windows), lvs, ir
(1.96% on VDD), power (196.1 mW at TT, an estimate since the SRAMs have only typical views), electrical,
parasitics, sdc, constrained, exceptions. The failed items:

::

    output_hold/func/SS    -0.58 ps  u_tx_lane1.tx_data_n[36] to tx1_data[36], 15 of 193 endpoints
    output_setup/func/FF   -0.14 ps  u_tx_lane1.tx_data_n[10] to tx1_data[10],  1 of 193
    output_hold/shift/TT   -1.23 ps  tx1_data[36], 38 of 195
    output_hold/shift/FF   -2.40 ps  tx1_data[36], 61 of 195
    hold/shift/FF          -4.99 ps  resp_valid to s_axi_rdata[24] D, 2 of 23,330
    port_skew/func/SS/core_clk  62.6 ps (at most 44.4), u_replay_ring.entry_data[91] at 278.8 ps, mean 341.4 ps,
                                77 of 429 port registers over
    port_skew/func/TT/core_clk  45.1 ps (at most 44.4), 3 of 429

Register-to-register timing passes in every mode and corner: setup at SS in func +22.2 ps, hold at FF in func +0.34
ps, hold at SS +4.1 ps, setup at FF in func +205 ps. The record check wrote the run's figures (setup -0.144 ps, hold
-4.987 ps, 196.08 mW, 513,912 um of wire, 58,079 cells after synthesis) into the checkout's runs/signoff.csv. A run
that fails does not renew the record, so the committed file keeps release 1.1's figures.

Own checks: xcheck, scan-check, area-report (70,170 cells, 56.0% at the end, SLVT 9.6%, M7 bands free), lane-trace
and handoff (every view read back) pass. clock-report fails at SS: core_clk skew 95.9 ps against 80, core_clk insertion
362.1 ps against 350 and rx_fclk0 insertion 150.4 ps against 150. At FF every figure passes. lane-table fails on tx1: early
slack -0.6 ps at SS and late slack -0.1 ps at FF. tx0 passes by 0.7 to 8.0 ps and the inbound lanes by 235 ps or more.
In func, sign-off's worst tx0 output paths pass by 0.7 ps or more. In shift, its reports list only the worst paths of
each group, so whether tx0 bits are among the 61 outputs that miss at FF was not read.

What limits each miss
---------------------

* Outbound window, tx1. As runs/027 and runs/028 found, the spread of a lane's bits on the routed design limits
  the window, and the miss is within that spread (lane-table, tx1 at SS: late and early skew -8.8 and -10.9 ps).
  The ECO's centring acts on the whole lane, so one bit that leads and another that lags cannot both be moved into
  the window.
* Hold in shift at FF, resp_valid to s_axi_rdata. In shift the test multiplexer passes core_clk to the cfg_clk tree
  from a core_clk leaf buffer (clkbuf_leaf_25_core_clk, the AO21 of the multiplexer, u_cfg_clk_buf). The cfg_clk flops
  are therefore clocked about 95 ps after the core flop that launches (at FF in the ECO's view: capture at 283 ps, launch
  at 189 ps). Sign-off times the D inputs of the scan flops in shift too. The global routing stage's shift hold pass
  repairs only scan and rx capture inputs and sets register D inputs aside. The ECO's swaps took the path from
  -28.4 ps to -11.0 ps in the ECO's own view (6 ps margin), and only a delay cell on the path can take the rest. In
  release 1.1 the same check passed on that layout's clock arrivals.
* core_clk port skew. The registers of the descriptor port, the replay ring's input buffer near the south-east
  corner, get their clock 62.6 ps before the mean of the 429 port registers at SS. The ECO's tree swap only brings late
  sinks forward, and 77 port registers lie over the limit. The global routing stage balances the rx port registers
  but not the core_clk ones.

Next, in one run from the global routing stage: the shift hold pass repairs the D inputs of cfg_clk flops fed by core
flops as well, the core_clk port registers are balanced like the rx ones, and the tx1 bits are then judged again.
None of this was tried in this session. Starting from global routing means detailed routing again, about 2.8 hours on
this machine.

``.ci/run`` passed 9 of 9 from a fresh clone with an empty HOME at 23758d7 (1,088 s, beside the ECO stage) and at
4f867f6 (874 s, alone).
