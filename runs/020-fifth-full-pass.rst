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

Where the run stood when this record was written
-------------------------------------------------

The ECO stage's detailed routing of the changes had started (1,295 nets without wires, guides cleared on the 66,135
nets that keep theirs); its first iteration reached 10% in 6.6 minutes on 14 threads, no faster for the whole die than
the route stage's first iteration, so the stage, the final views and the sign-off run were still to come. No sign-off
figure of final-5 exists yet: the sign-off figures in the README and in signoff/pending are still final-4's.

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

Not run: the ECO's routing to its end, the final stage, the sign-off run, the own checks and the hand-off views on
this pass.
