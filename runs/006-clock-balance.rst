Clock tree experiments on the place-3 database
==============================================

The clock report of run cts-1 missed core_clk skew (135.6 ps against 80 ps at SS), core_clk insertion (392.3 ps
against 350 ps) and the rx lane insertion (178.8 and 174.4 ps against 150 ps). Five scripted experiments rebuilt the
trees on the place-3 database and measured them with the project's clock report (checks/clock_report.tcl, SS and FF,
wire parasitics estimated with clock wires as M5). None of them ran hold or setup repair or the outbound lane balance,
so the figures describe the trees alone.

Cause
-----

The arrivals of cts-x1 split by branch (at SS, with the clock pin's driving cell) showed what the tree builder does
with the 162 clock gates. It puts the gates on
a tree of their own, balances that tree against the free register tree with its own latency model, and pads both
with chains of BUFx12f delay cells (``delaybuf_*``). The free register tree of 3,562 flops carried six pads, about
115 ps, at its root, and every gated branch between none and seven. The model's error against timed arrivals is tens
of picoseconds, so the pads set both the insertion and most of the skew::

    pads 6 gated 0: 3562 flops, 337.6 .. 397.6
    pads 0 gated 1: 1024 flops, 302.3 .. 349.7
    pads 6 gated 1:  601 flops, 341.4 .. 408.3

Each gated branch passes an ICGx1 in RVT, and with the pads gone the latest branch of cts-x3 still ran through a
BUFx8 leaf of the gate tree (64 ps). In cts-1 the rest of the spread came from three SRAM buffers that the two-level
tap had hung far up the tree (256 to 273 ps).

Fix
---

After the tree is built, every pad is removed and the tree is balanced again from timed arrivals
(flow/balance_clock.tcl). A subtree whose earliest sink arrives more than 60 ps before the latest sink gets BUFx4
cells ahead of its driver, as many as its latest sink allows, and a subtree that cannot move as a whole is handled
child by child. The clock gates take ICGx2 in LVT, and the tree builder uses BUFx12f for its sink clusters.

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 12 22

   * - Run
     - Change from cts-1
     - Skew SS (ps)
     - Insertion SS (ps)
     - rx insertion SS (ps)
   * - cts-1
     - none
     - 135.6
     - 392.3
     - 178.8, 174.4
   * - cts-x1
     - SRAM clock pins on their nearest leaf net, ``-balance_levels``
     - 127.6
     - 408.3
     - 174.6, 166.9
   * - cts-x2
     - as cts-x1 without BUFx4 in the buffer list
     - 127.6
     - 408.3
     - 174.6, 166.9
   * - cts-x3
     - pads removed and the tree balanced from timed arrivals (whole 26 ps steps), clock gates ICGx2 in LVT
     - 80.6
     - 354.3
     - 156.4, 151.1
   * - cts-x5
     - as cts-x3 with steps rounded to the nearest buffer
     - 68.6
     - 354.3
     - 156.4, 151.1
   * - cts-x4
     - as cts-x5 with BUFx12f sink cluster buffers
     - 67.9
     - 333.4
     - 149.1, 146.2

cts-x2 built the same tree as cts-x1, so the buffer list is not what sets the insertion. At FF, cts-x4 gave 59.5 ps of
skew and 219.5 ps of insertion; cfg_clk insertion was 403.4 ps at SS against 420 ps. The flow now carries the cts-x4
settings. The rx lane insertion is within 1 ps of its target in cts-x4, so routing may move it either way.

Not checked here: the effect on hold buffers and on setup after repair, which the next full run shows.
