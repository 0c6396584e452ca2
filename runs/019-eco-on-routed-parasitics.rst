The ECO stage on routed parasitics
==================================

The fourth full pass (final-4, runs/017) left setup 1.0 ps short at SS and hold up to 11.2 ps short, all of it at scan
inputs and at the rx capture flops, with the ECO stage passing the routed design through. The ECO stage of commit
b23f466 repairs on the extracted parasitics in three sessions, each with the corners and the mode that judge its checks
rightly:

- setup, SS and FF in func: slew and capacitance, the core_clk balance on routed wires, rx port registers brought to
  35 ps of their lane's mean, setup at SS with 10 ps of margin, then hold with setup at SS guarded. cfg_clk paths are
  left out of this hold repair, since with two corners loaded OpenSTA gives cfg_clk the slow latency up to the divider
  at FF too (the global routing stage has the same exception).
- hold_func, FF alone in func: hold at the scan inputs, cfg_clk's included, with 8 ps of margin.
- hold_shift, FF alone in shift with scan_en left free: hold at the scan inputs and the rx capture flops' data inputs
  with 10 ps of margin. Shift clocks the cfg_clk flops from core_clk through the divider's test multiplexer, and gives
  the rx data ports no minimum delay, so these paths need more delay in shift than in func; no func session sees them.

The two FF sessions set every other register input and every output aside with an exception of their own, because a
session with FF alone cannot guard setup at SS. The endpoints they repair have no setup at stake: a scan input's path
is a shift path with over 280 ps of setup slack at SS, and the rx capture flops' ports keep over 180 ps in the lane
table (final-4). A last session finds the nets that changed against the routed database, routes them in the kept
layout (routing the nets at a pin without access again, up to four times) and reports the slack on a new extraction.

Run eco-t1: the stage on final-4's routed database
--------------------------------------------------

The stage ran from final-4's route stage result in a scratch folder with 6 threads (the stage takes 14), beside the
global routing stage of the fifth full pass, and without the rx port register step, which was written during the run.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Result
   * - Routed, both corners (cfg_clk hold misread at FF)
     - setup -1.0 ps, TNS -1.5 ps
   * - Slew and capacitance repair
     - 33 nets, 25 buffers
   * - core_clk balance on routed wires
     - 2 slow clock nets split; sinks 366.5 to 481.2 ps before, 404.9 to 479.7 ps after, 35 buffers
   * - Setup repair at SS
     - 11 endpoints; -15.1 to +12.6 ps, 61 cells resized (60 of them to a faster Vt)
   * - Hold repair, cfg_clk paths aside
     - 287 endpoints, 323 buffers, worst +5.0 ps
   * - hold_func at FF
     - worst -18.2 ps, 91 endpoints, 94 buffers, worst +8.0 ps
   * - hold_shift at FF
     - worst -20.6 ps, 204 endpoints, 358 buffers, worst +10.0 ps
   * - Changes to route
     - 837 new cells, 64 resized, 1,685 nets without wires
   * - Detailed routing
     - pin access about 13 minutes; the first iteration reached 30% in 22 minutes (1,251 markers so far, 22.5 GB)

The run was stopped there, before the fifth full pass began detailed routing, whose 26 to 29 GB would not have fitted
beside it. So the stage's routing and its slack after the ECO were not measured on this database. The first iteration
of the ECO's detailed routing visits the whole die like the route stage's, so it takes about as long: an estimate from
this run is 35 to 40 minutes on 14 threads, with the later iterations on top.

The routed core_clk spread of final-4 at SS, 366.5 to 481.2 ps by this session's timing, is 114.7 ps, against 78.3 ps
at the global routing stage; the balance brings it to 74.8 ps, inside the own clock report's 80 ps. The latest sink
stays, so the insertion does not change.
