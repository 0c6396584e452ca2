Eighth pass: the slew closed, and hold by data path swaps
=========================================================

Run final-8
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 1ef6403 with an empty build folder, on a new machine
of the same kind, which ran every stage about twice as fast as the one before. The global routing stage's last
session repairs slew with 35% to spare (commit 3270abf, runs/022). When the ECO stage had extracted the routed
design, no pin read over 300 ps at SS or FF on the flow's parasitics (worst 277.7 ps at SS, 277.1 ps at FF), so the
slew row was removed from the pending list (commit aa56a68) and the clone moved to that commit before the sign-off
started. Between the two commits only the pending list changed, which no stage reads.

Stage times: synthesis 54 s, floorplan 15 s, placement 402 s, clock trees 504 s, global routing 1,447 s (8 threads),
detailed routing 4,000 s (14 threads; 20,808, 2,780, 2,077, 95, 8, 8 and 0 markers after its iterations), ECO 269 s,
final 63 s, sign-off 630 s; 2 h 8 min in all, 30.4 GB at the most.

The global routing stage repeated grt-slew-1 exactly (setup -16.1 ps, TNS -75.3 ps, hold +14.2 ps at SS, 369 buffers in
196 nets for slew). Routed, before the ECO, setup read +18.2 ps at SS (final-7: -38.5 ps).

Verdict: SIGNOFF FAIL, 26 checks passed; slack failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-7
     - final-8
   * - Slew, worst at SS, TT, FF (sign-off electrical)
     - 336.2, 342.0, 361.3 ps; 68, 69 and 86 pins over 320 ps
     - 277.7, 268.9, 277.1 ps; no pin over
   * - Setup at SS (sign-off slack)
     - +12.8 ps
     - +18.2 ps
   * - Hold, func and shift
     - at least +0.9 ps
     - -5.1 ps at FF, 1 endpoint of 23,259 (replay bank 2, write data bit 124 into the SRAM); at least +8.3 ps at SS
       and +10.0 ps at TT
   * - Outbound window (pending)
     - tx0 setup -2.5 ps SS, -2.4 ps FF; tx1 hold -1.3 ps SS
     - the same
   * - core_clk skew and insertion at SS (own clock report)
     - 51.6 ps, 340.8 ps
     - 57.2 ps, 343.5 ps (47.0 ps and 221.2 ps at FF)
   * - Static IR drop, VDD and VSS
     - 1.95%, 1.92%
     - 1.95%, 1.92%
   * - Power at the workload, TT
     - 195.7 mW
     - 195.7 mW
   * - Cell area, cells
     - 9,445.0 um2, 68,679
     - 9,471.1 um2, 68,874

Own checks: four-state check, scan shift, clock report, area report (M7 33.6% of the die's tracks) and lane trace pass;
the lane table fails on its pending rows only; the hand-off views were built and read back.

The new hold miss
-----------------

The failing path is a register straight into an SRAM write data pin through one INVx1 (R), against the SRAM's 50 ps
hold time; the SRAM's clock comes through seven delay buffers, 12 ps after the register's. The ECO stage read the
same -5.1 ps (SS and FF loaded, cfg_clk aside) after its clock leaf swaps, which had taken it from -7.9 ps: the ECO in
swap mode could move the leaves only, and the leaf of this register clocks others whose setup it guards. Not read: how the
same path stood in final-7 or at global route.

Fix, commits f0056e7 and 014e775: the ECO's swap mode takes what the leaf swaps leave from the data path, trying the
launch register and each data path cell of a failing endpoint one Vt step slower (SL to L, L to R), and keeping a try
only if hold TNS improves and setup TNS loses nothing (``flow/hold_swap.tcl``). The first version looked cells up by
the names that OpenSTA prints, which escape the brackets of flat register names, and so found none of this register
(run eco-hold-1, the ECO stage alone on final-8's routed database: 2 cells tried, hold still -5.1 ps). With the
database objects, the register went from SDFHx1 L to R and the worst hold with SS and FF loaded read +0.2 ps, setup
+18.1 ps unchanged (run eco-hold-2, a session on eco-hold-1's database).

Run eco-hold-3: ``make signoff SIGNOFF_FLAGS="-j 6"`` at 014e775 in a clone whose build folder held copies of
final-8's stages up to detailed routing (their inputs' content is the same at both commits), so the ECO stage, the
final stage, the sign-off and every own check ran again. The hold step kept 3 swaps; the ECO stage ended at +0.2 ps of
hold with SS and FF loaded (cfg_clk aside) and +18.1 ps of setup. Sign-off: SIGNOFF OPEN, 27 checks passed, open only
on slack's pending outbound window rows; hold at least +0.2 ps at FF (func and shift, bitmap bank 7's full flag into
its register file), +8.3 ps at SS, +10.0 ps at TT; setup +18.2 ps at SS; no slew over the limit. The own checks pass
except the lane table on its pending rows, and the hand-off views were built and read back.
