First full pass
===============

Two runs of ``make signoff`` started from clean clones of the repository, with the pin access fix of runs/004 in the
floorplan and grid scripts.

The first (commit d6d13ea, runs place-4, cts-2 and route-2) placed and built the trees as before. Detailed routing
passed the point where route-1 had stopped and reported no unreachable pin (no DRT-0255), which confirms the fix.
Its first iteration ended with 24,731 markers, and the second ran at about 20% in 17 minutes on 8 threads while the
second run took the other cores. That run was stopped by hand to give the machine to the second, which carries the
clock balance of runs/006 and the new outbound lane cells.

The second (commit 23f762d for placement and the trees, then f0ef9d6 for routing) reused nothing from the first.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 16 24

   * - Run
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Instances
     - Utilization
     - Note
   * - place-4
     - +13.7
     - 
     - 56,521
     - 51.6%
     - first run, ideal clocks
   * - cts-2
     - +1.1
     - +8.7
     - 71,173
     - 55.7%
     - first run, estimated wires
   * - place-5
     - +10.6
     - 
     - 56,560
     - 51.9%
     - second run, ideal clocks
   * - cts-3
     - -0.1
     - +9.8
     - 67,932
     - 55.1%
     - second run, estimated wires

The own balance of the core_clk tree took 96 of the tree builder's pads out and added 53 buffers (sinks 326.6 to
395.9 ps at SS, with the clock pin's driving cell). The outbound lanes came out of the tree stage at +2.1/+2.5 ps
(lane 0) and +1.7/+2.3 ps (lane 1) of setup and hold slack at SS. Hold repair at FF inserted 9,030 buffers, against 11,814
in cts-2, and the instance count fell by 3,241. Where the buffers were saved was not analysed.

A first attempt at the second run's tree stage, with the outbound lane script in an intermediate state, stopped in
hold repair with RSZ-3009: a hold buffer was wanted ahead of a launch flop's scan input while the flop was held
don't-touch. The lane script now leaves the flops free.
