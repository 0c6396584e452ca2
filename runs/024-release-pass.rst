Ninth pass: the release run of version 1.0
==========================================

Run final-9
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 014e775 with an empty build folder, the flow of final-8
with the ECO stage's data path hold swaps (runs/023). The CI run (``.ci/run`` at 53d44c1, 653 s) and the layout
picture of eco-hold-3 ran beside the clock tree and global routing stages.

Stage times: synthesis 58 s, floorplan 24 s, placement 493 s, clock trees 537 s, global routing 1,972 s (8 threads),
detailed routing 4,223 s (14 threads; 20,808, 2,780, 2,077, 95, 8, 8 and 0 markers after its iterations, as in
final-8), ECO 280 s, final 70 s; 2 h 24 min in all with the sign-off, the own checks and the hand-off views, 29.6 GB
at the most.

Every stage up to the ECO repeated final-8. The ECO stage chose 272 swaps, 3 of them by the new hold step, and ended at
+18.1 ps of setup and +0.2 ps of hold with SS and FF loaded (cfg_clk aside), as run eco-hold-3 had.

Verdict: SIGNOFF OPEN, 26 checks passed, open only on slack, whose failures all stand under the pending outbound window
rows: tx0_data[9] -2.5 ps at SS, -1.9 ps at TT and -2.4 ps at FF (setup), tx1_data[35] -1.3 ps at SS (hold).
Record: ``runs/signoff.csv`` written from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-7
     - final-9
   * - Setup at SS (sign-off)
     - +12.8 ps
     - +18.2 ps
   * - Hold, func and shift (sign-off)
     - at least +0.9 ps
     - at least +0.2 ps at FF, +8.3 ps at SS, +10.0 ps at TT
   * - Slew, worst at SS, TT, FF (sign-off)
     - 336.2, 342.0, 361.3 ps; 68, 69, 86 pins over
     - 277.7, 268.9, 277.1 ps; none over
   * - core_clk skew and insertion at SS (own clock report)
     - 51.6 ps, 340.8 ps
     - 57.2 ps, 343.5 ps
   * - Inbound capture slack, worst
     - 239.5 ps
     - 240.0 ps
   * - IR drop, VDD and VSS; power at TT
     - 1.95%, 1.92%; 195.7 mW
     - 1.95%, 1.92%; 195.7 mW
   * - Cells, cell area, SLVT share
     - 68,679, 9,445.0 um2, 10.7%
     - 68,874, 9,471.1 um2, 10.7%

Own checks: four-state check, scan shift, clock report, area report and lane trace pass; the lane table fails on its
pending rows only (tx0 late -2.5 ps at SS and -2.4 ps at FF, tx1 early -1.3 ps at SS); the hand-off views were built
and read back. ``make signoff`` exits with an error because the lane table fails.

Release check
-------------

``signoff run signoff/lre.toml --release --out build/signoff-release`` in the same clone, on final-9's results:
SIGNOFF FAIL, 27 checks passed, slack failed (44 of 48 items): the release bars let no pending item stand, and the
outbound window's four items (output setup at SS, TT and FF, output hold at SS) are open. Version 1.0 is tagged at
014e775 and is not signed off.

The layout picture ``doc/images/final.png`` was drawn from final-9's final database by ``make picture-final``, and the
per-lane table in ``doc/integration.rst`` was written from final-9's lane table output by ``checks/lane_table_rst.py``.
