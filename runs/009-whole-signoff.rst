Whole sign-off runs on the routed design
========================================

``make signoff`` ran the whole sign-off and the own checks twice on the routed database of route-3. Both runs took
the ECO stage as a pass-through (runs/007). The first (final-1, commit 52dba9d) found four faults in our final views
and configuration, which the second (final-2, commit 82138f0) no longer has:

- A delay buffer of the outbound lanes and its net shared a name, so Yosys stopped reading the final netlist. The
  final stage renames such nets.
- 147 outbound lane scan buffers had their supply pins on no net, because global_connect skips cells held
  don't-touch. The final stage ties them.
- The ECO stage's extraction dropped the router's patches from the database it passed on. The sign-off routing check
  then found 26,000 minimum-area markers, and drc and lvs missed 19 M2 shapes in the GDS. The ECO stage now extracts
  in a session of its own on a copy.
- The crossings and the AXI outputs that carry no information were not listed. They are now, with their reasons.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Check
     - final-1
     - final-2
     - final-2 in short
   * - lock, size, design, bench, coverage, mutants, equiv, placement, macros, grid, parasitics, corners, power,
       constrained, exceptions, sdc, goals
     - pass (grid failed, structure failed on unlisted ports)
     - pass
     - bench figures 2.000, 1.998 and 10; coverage 99.1% and 97.5%; mutants 28 of 30 and 16 of 20; power 192.9 mW
   * - structure
     - fail
     - pass
     - four constant and four unread AXI bits listed with the register map's reasons
   * - crossings
     - fail (none listed)
     - pass
     - 11 of 11
   * - routing
     - fail (33,727 markers)
     - pass
     - the patches are kept
   * - lvs
     - fail (19 M2 shapes)
     - pass
     - metal traced to every pin; no device extraction for ASAP7
   * - drc
     - fail (six rules)
     - fail
     - 147 M6.W.2 markers at the strap via stacks, in 75 of 374 windows
   * - slack
     - fail
     - fail
     - setup -120.6 ps at SS, hold -40.9 ps at FF
   * - clocks
     - fail
     - fail
     - port skew on core_clk, rx_fclk0 and rx_fclk1; clock pin slew at TT
   * - electrical
     - fail
     - fail
     - 80 pins over 320 ps of slew at SS
   * - ir
     - fail
     - fail
     - 3.15% and 3.53% against 3%
   * - gatesim
     - fail
     - fail
     - AXI valid outputs at power-up (runs/008)
   * - rtl
     - fail
     - fail
     - 3,285 of 10,437 registers not proved equal; not yet analysed
   * - record
     - fail (no runs/signoff.csv)
     - written
     - run with --record

The whole sign-off took about 25 minutes; the own checks add about 10.

Both runs also found the AXI valid outputs at power-up (runs/008), which is fixed in the RTL after these runs. All
timing, power and IR figures rest on the typical-only SRAM views and are estimates.

Own checks on the final layout, with extracted parasitics (final-1 and final-2 gave the same figures):

::

    SS  core_clk_skew          154.3 ps  target   80 ps  miss
    SS  core_clk_insertion     409.3 ps  target  350 ps  miss
    SS  cfg_clk_insertion      363.2 ps  target  420 ps  pass
    SS  rx_fclk0_insertion     150.0 ps  target  150 ps  pass
    SS  rx_fclk1_insertion     146.8 ps  target  150 ps  pass
    FF  core_clk_skew          111.5 ps  target   80 ps  miss

    lane  cor  skew min  skew max  late slk  early slk
    tx0   SS      -28.4       3.7       2.1       2.5  pass
    tx1   SS      -27.4       4.7      -0.6       2.1  miss
    tx0   FF      -16.5      -1.7      15.3       9.0  pass
    tx1   FF      -12.6       2.6      10.3      12.0  pass

    utilization            51.4% at the floorplan, target 52% within 1 point: pass
    outline                die 217.03 x 167.94 um, 1.292 to 1 (core 1.300 to 1), target 1.3 within 0.03: pass
    slvt_share             5454 of 67932 cells, 8.0%, limit 25%: pass
    m7_reservation         1100 of the die's 3391 tracks in 20 bands, 32.4% (33.1% of the core's): miss

    SCAN SHIFT PASS (10 chains, 96 random bits each, on the final netlist)
    XPROP PASS

The core_clk balance of runs/006 held 67.9 ps of skew with estimated wires. On the routed clock nets it is 154.3 ps,
so the balance must be made on extracted or global-route parasitics, or with a margin that covers the difference.
For the M7 reservation the floorplan check counts 1,110 of the core's 3,324 tracks (33.4%) and the area report 1,100
of the die's 3,391 (32.4%, or 33.1% of the core's). The two counts were not reconciled, so the target stays open.

Report excerpts
---------------

Worst slack by mode and corner in final-2 (sign-off timing, extracted parasitics, ps):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - -120.6
     - -2.5
   * - func
     - TT
     - +6.5
     - -22.7
   * - func
     - FF
     - +10.3
     - -40.9
   * - shift
     - SS
     - +251.0
     - -8.1
   * - shift
     - TT
     - +440.8
     - -22.7
   * - shift
     - FF
     - +545.3
     - -40.9

Worst paths as sign-off printed them::

    setup/func/SS: -0.12055 ns, u_replay_ring.st5_hit[1]$_DFF_P_/QN to resend_desc[83]$_DFF_P_/D;
        305 of 23027 endpoints miss, by 6.299 ns in all
    hold/func/FF: -0.040915 ns, u_replay_ring.entry_data[112]$_DFF_P_/QN to
        u_replay_ring.g_bank[0].u_ram.wd_in[94]$_DFF_P_/SI; 383 of 23027 endpoints miss, by 5.999 ns in all
    hold/shift/SS: -0.008142 ns, core_ready$_DFF_P_/QN to u_axi_slave.arready_q$_DFF_P_/D

Global routing of route-3::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              690051        204998           29.71%             0 /  0 /  0
    M3              919929        310903           33.80%             0 /  0 /  0
    M4              710042        120990           17.04%             0 /  0 /  0
    M5              783423        120645           15.40%             0 /  0 /  0
    M6              580067         72911           12.57%             0 /  0 /  0
    M7              448430         16273            3.63%             0 /  0 /  0
