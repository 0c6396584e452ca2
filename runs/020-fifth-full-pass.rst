The fifth full pass, with the ECO stage's repair
================================================

Run final-5 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 00b1ce4 with an empty build
folder. It is the first full layout of the flow that runs/015, 016 and 018 measured up to global routing: the scan
enable tree with chains ordered by clock leaf, the outbound launch of run tx-2, and the clock gates placed at their
registers. When the run reached the ECO stage it was stopped, its clone moved to commit da4efc2, and ``make signoff``
started again there. Between the two commits only the ECO stage's scripts and settings, the ``make signoff`` recipe and
documents changed, so every stage before the ECO was taken as built (their inputs' content is the same); the ECO stage
and everything after it ran at da4efc2, with the ECO's repair on (runs/019).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - final-4
     - final-5
   * - Synthesis, floorplan, placement (8 threads)
     - 109, 29, 880 s
     - 136, 43, 1,052 s
   * - Clock trees (8 threads)
     - 1,154 s
     - 1,167 s
   * - Global routing stage (8 threads)
     - 4,358 s
     - 1,833 s
   * - Detailed routing (14 threads)
     - 8,223 s; markers 20,304, 2,700, 1,794, 77, 6, 6, 0
     - 12,677 s; markers 20,673, 2,746, 1,917, 61, 6, 6, 0
   * - core_clk sinks at SS, global routes after the balance
     - 415.5 to 493.8 ps
     - 354.3 to 434.1 ps
   * - Setup and hold at SS after the global routing stage
     - +10.2, +12.8 ps
     - +5.2, +16.7 ps
   * - Routed, before the ECO (SS and FF loaded, cfg_clk hold misread at FF)
     - setup -1.0 ps, TNS -1.5 ps
     - setup -27.2 ps, TNS -168.3 ps
   * - core_clk sinks at SS, routed, before the ECO's balance
     - 366.5 to 481.2 ps (run eco-t1)
     - 318.8 to 405.8 ps

ECO stage
---------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - final-5
   * - Slew and capacitance
     - 28 nets, 14 buffers
   * - core_clk balance on routed wires
     - 1 clock net split; sinks 332.9 to 405.8 ps after, 16 buffers
   * - rx registers more than 35 ps before their lane's mean
     - 17 in each lane (enable_rx, the lane's synchronizers and FIFO pointer flops on one early leaf), 63.2 to 64.2 ps
       (lane 0) and 53.1 to 54.4 ps (lane 1) before, 13.1 to 14.3 and 28.6 to 30.2 ps after
   * - Setup repair at SS
     - 23 endpoints, -26.6 to +10.6 ps, 27 cells resized
   * - Hold repair, both corners, cfg_clk paths aside
     - 363 endpoints, 350 buffers, worst +5.0 ps
   * - hold_func at FF
     - worst +2.3 ps, 18 endpoints under the margin, 18 buffers, worst +8.1 ps
   * - hold_shift at FF
     - worst -14.7 ps, 99 endpoints, 211 buffers, worst +10.1 ps
   * - Changes to route
     - 661 new cells, 27 resized

The ECO's routing, stopped
--------------------------

The ECO stage's detailed routing of the changes started with 1,295 nets without wires and guides cleared on the 66,135
nets that keep theirs. Its first iteration reached 30% in 17.2 minutes on 14 threads with 1,023 markers, the pace of the
route stage's first iteration over the whole die: the router visits every worker whatever it has to route, so the
first iteration alone would have taken about an hour, and the route stage's later iterations took as long again. The
stage was stopped in that iteration, so that the routed design could be signed off in this session, and
``make signoff ECO_REPAIR=0`` was run in the same clone at da4efc2: the ECO stage passed the routed design through and
the final stage, the sign-off, the own checks and the hand-off views followed. The ECO's repair sessions above are
therefore measured, and their result is not routed.

What follows from it: an ECO that adds cells costs this design about a full detailed routing, so the repair has to come
before detailed routing, with the ECO left for what swaps cells without new wires. The global routing stage ended at
+5.2 ps of setup and the routed design read -27.2 ps, a gap of 32 ps against the stage's 15 ps margin, and the routed
design's shift hold misses at the scan inputs are seen by no session before routing. Both belong in the global routing
stage: a setup margin that covers the measured gap, and a session with FF alone and the shift constraints, as the
ECO's. A Vt swap keeps a cell's footprint and pins, so an ECO of swaps alone (the ECO's setup session made 25 of its 27
changes that way) needs no detailed routing, only new views.

What the pass has shown so far
------------------------------

- The clock gates at their registers hold on routed wires: the latest core_clk sink at SS moved from 481.2 ps
  (final-4 routed, by the ECO session of run eco-t1) to 405.8 ps, and the routed spread from 114.7 to 87.0 ps, 72.9 ps
  after the ECO's balance. The insertion is still 55.8 ps over the 350 ps target.
- The leaf-ordered chains and the scan enable tree more than halved the global routing stage (4,358 to 1,833 s).
- Detailed routing took 4,454 s longer than in final-4 to the same end (no markers), with about the same markers per
  iteration, and every iteration took 1.5 to 2.3 times as long (47.4, 52.6 and 49.4 minutes for the first three,
  against 31.8, 42.5 and 28.1). The cause was not found; the machine ran nothing else beside it.
- Routed setup at SS, before the ECO, is 26.2 ps worse than final-4's, though the global routing stage ended with
  +5.2 ps: the global-route estimate of this layout is further from its routed wires than final-4's was.
- The routed design breaks hold at FF in shift by up to 14.7 ps at the scan inputs (99 endpoints), which no func
  session of the flow sees; the ECO's shift session is the only place that repairs them.


Sign-off of the routed design, ECO passing it through
-----------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record ECO_REPAIR=0`` at da4efc2 in the same clone: SIGNOFF FAIL, 25 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - final-4
     - final-5
   * - Setup at SS (sign-off)
     - -1.0 ps, 2 endpoints
     - -27.2 ps, 9 endpoints, TNS -168.3 ps
   * - Hold, func at FF
     - -8.0 ps, 13 endpoints (scan inputs)
     - -6.4 ps, 10 endpoints (pacer bank 0 read address)
   * - Hold, shift at SS, TT, FF
     - -3.8, -7.0, -11.2 ps
     - -15.6, -16.7, -15.4 ps (rx capture flops and scan inputs)
   * - Slew at SS
     - 405 pins, up to 400.4 ps (scan enable, pacer bank 0)
     - 107 pins, up to 400.4 ps (replay bank 0 write data)
   * - core_clk port registers from their mean
     - 53.5 ps (23 of 429)
     - within 44.4 ps
   * - rx port registers from their mean
     - rx_fclk1 61.1 ps (enable_rx)
     - rx_fclk0 55.2 ps (read_gray_rx[2])
   * - Clock pin slew at TT
     - 12 pins, up to 69.2 ps
     - within 60 ps
   * - Own clock report, core_clk at SS: skew, insertion
     - 110.5, 442.3 ps
     - 82.9, 367.5 ps
   * - Own clock report, core_clk at FF: skew
     - 88.6 ps
     - 60.9 ps
   * - Lane table, late and early slack at SS
     - tx0 -10.4/-5.9, tx1 -8.7/-7.5 ps
     - tx0 -5.5/+1.8, tx1 +0.1/-1.3 ps
   * - IR drop, VDD and VSS
     - 1.95%, 2.79%
     - 1.95%, 1.91%
   * - Power at TT
     - 193.8 mW
     - 195.1 mW
   * - Routing, DRC, LVS, equivalence, gate-level bench
     - pass
     - pass

The scan enable tree, the leaf-ordered chains and the clock gates at their registers did on routed wires what they did
at global route: the scan enable pins, the clock slew at TT and the core_clk port registers are no longer among the
misses, and the insertion fell by 74.8 ps. The outbound launch of tx-2 halves the lane misses, as the tree stage showed,
but does not close them. What remains is the timing that the ECO was to repair on routed wires, and the slew at replay
bank 0. The hand-off views of this database were still being built when this record was written.
