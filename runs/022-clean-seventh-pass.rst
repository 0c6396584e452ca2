Clean seventh pass and the slew at global route
===============================================

Run final-7
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 85eca48 with an empty build folder, on a new machine of
the same kind. Stage times: synthesis 111 s, floorplan 30 s, placement 787 s, clock trees 1,030 s, global routing
2,933 s (8 threads), detailed routing 11,207 s (14 threads; 20,701, 2,881, 1,902, 78, 14, 10, 10 and 0 markers after
its iterations; probe sessions of one or two threads ran beside it), ECO 575 s, final 131 s, sign-off 1,461 s.

Every stage repeated run final-6 (runs/021): the global routing stage ended at -16.1 ps of setup, TNS -75.3 ps and
+14.8 ps of hold at SS with 68,679 cells, and ``runs/signoff.csv`` came out unchanged.

Verdict: SIGNOFF OPEN, 26 checks passed, open only on slack and electrical, each failure under a pending row:

- outbound window: tx0_data[9] -2.5 ps at SS, -1.9 ps at TT, -2.4 ps at FF (setup), tx1_data[35] -1.3 ps at SS
  (hold), the three-attempt miss of runs/016;
- slew: 68 pins over 320 ps at SS (worst 336.2 ps), 69 at TT (342.0 ps) and 86 at FF (361.3 ps), all on the nets of
  the same drivers, with the ECO's slew driver swaps in.

Own checks: four-state check, scan shift, clock report, area report and lane trace pass; the lane table fails on its
pending rows (the same outbound figures); the hand-off views were built and read back. ``make signoff`` exits with an
error, since the lane table fails.

Slew: global route against routed
---------------------------------

The pins that read over 200 ps on global-route parasitics in final-7's global routing database (2,393 at SS, 277 at
FF) were timed again on the routed database with the ECO stage's extracted parasitics (before its swaps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins
     - Mean routed / global-route slew
     - Largest ratio
     - Routed over 320 ps
   * - SS
     - 2,393
     - 1.015
     - 1.455 (_57581_/B, 203.4 to 296.0 ps)
     - 76 (worst _55811_/A2, 252.1 to 342.8 ps)
   * - FF
     - 277
     - 1.237
     - 1.563 (_57607_/A2, 208.6 to 326.1 ps)
     - 86 (worst _55811_/A2, 258.9 to 363.3 ps)

Every routed miss read over 200 ps at global route. The worst net (net4627 at global route) is one BUFx10 driving 74
AO21 inputs of the replay bank write path in a box of 22 x 16 um, routed on M1 to M3, with 23 fF of wire. Its far
pins gain up to 40% at routing at SS and more at FF, where the driver's own slew is a smaller part.

Two settings of the last global routing session were run alone on final-7's ``hold_shift`` database (two threads):

- a fanout bound of 24 with 35% of slew margin: 827 fanout violations, 1,846 buffers in 1,000 nets, setup -211.5 ps
  after the repair; stopped and dropped;
- grt-slew-1, 35% of slew margin: 369 buffers in 196 nets, worst global-route slew 213.3 ps at SS (255.5 before) and
  203.5 ps at FF (259.0 before), setup after the session -16.1 ps and TNS -75.3 ps as before, hold +14.2 ps;
- grt-slew-2, 40% of slew margin: 556 buffers in 282 nets, setup +7.1 ps after the session, but hold -0.8 ps at SS,
  which the session does not repair.

The flow takes 35% (commit 3270abf). With the largest ratios above, the worst pins project to about 310 ps at SS and
318 ps at FF routed, so FF is close to the limit; this is an estimate from one pass, not a routed result. Not run: a
detailed routing of either setting.
