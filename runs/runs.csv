run,rtl_commit,flow_commit,stage,core_wns_ps,core_tns_ps,hold_wns_ps,overflow,drc,instances,std_cell_area_um2,utilization_pct,record
synth-1,fce93ff,6d8a97c,synthesis,,,,,,55245,7044,,001-first-placement.rst
place-1,fce93ff,6d8a97c,global placement and repair,5.6,0,23.7,0,,54743,7795,51.5,001-first-placement.rst
synth-2,e1d5f16,6d8a97c,synthesis,,,,,,56963,7223,,001-first-placement.rst
place-2,e1d5f16,6d8a97c,global placement and repair,9.7,0,23.6,0,,56119,7962,51.3,001-first-placement.rst
place-3,6149bb4,c15ea96,global placement and repair,11.8,0,23.2,0,,56721,8171,51.9,002-clock-trees-and-first-route.rst
cts-1,6149bb4,c15ea96,clock trees with hold repair at FF and setup repair at SS,1.2,0,2.1,0,,71243,9562,55.9,002-clock-trees-and-first-route.rst
route-1,6149bb4,c15ea96,detailed routing stopped (DRT-0255 at macro pins),,,,0,,71243,9562,55.9,002-clock-trees-and-first-route.rst
route-x1,6149bb4,c15ea96,detailed routing experiment (straps off the pin edges) stopped (DRT-0255),,,,0,,71243,9562,55.9,004-routing-experiments.rst
route-x2,6149bb4,c15ea96,detailed routing experiment (straps off the pin edges and macros on track) passed 60% of the first iteration,,,,0,,71243,9562,55.9,004-routing-experiments.rst
place-4,6149bb4,d6d13ea,global placement and repair,13.7,0,23.6,0,,56521,8058,51.6,005-first-full-pass.rst
cts-2,6149bb4,d6d13ea,clock trees with hold repair at FF and setup repair at SS,1.1,0,5.6,0,,71173,9463,55.7,005-first-full-pass.rst
cts-x1,6149bb4,c15ea96,clock tree experiment (SRAM pins on leaf nets) on place-3,,,,,,,,,006-clock-balance.rst
cts-x2,6149bb4,c15ea96,clock tree experiment (no BUFx4) on place-3,,,,,,,,,006-clock-balance.rst
cts-x3,6149bb4,c15ea96,clock tree experiment (pads out and own balance) on place-3,,,,,,,,,006-clock-balance.rst
cts-x5,6149bb4,c15ea96,clock tree experiment (own balance with rounded steps) on place-3,,,,,,,,,006-clock-balance.rst
cts-x4,6149bb4,c15ea96,clock tree experiment (own balance and BUFx12f sink clusters) on place-3,,,,,,,,,006-clock-balance.rst
route-2,6149bb4,d6d13ea,detailed routing stopped by hand in its second iteration (24731 markers after the first),,,,0,24731,71173,9463,55.7,005-first-full-pass.rst
place-5,6149bb4,23f762d,global placement and repair,10.6,0,23.5,0,,56560,8149,51.9,005-first-full-pass.rst
cts-3,6149bb4,23f762d,clock trees with own balance; hold repair at FF and setup repair at SS,-0.1,-0.1,9.8,0,,67932,9282,55.1,005-first-full-pass.rst
route-3,6149bb4,f0ef9d6,detailed routing to no markers on 14 threads (7209 s); timed routed with extracted parasitics,-120.6,-6299,-40.9,0,0,67932,9282,55.1,007-routing-and-eco.rst
eco-1,6149bb4,56e301e,ECO stopped in repair_timing (RSZ-0074),,,,,,,,,007-routing-and-eco.rst
eco-2,6149bb4,ec0f186,ECO stopped by hand in detailed routing (856634 markers at 30% of the first iteration),1.0,,5.0,,856634,,,,007-routing-and-eco.rst
final-1,6149bb4,52dba9d,final views and the whole sign-off (ECO passed through),-120.6,-6299,-40.9,0,33727,67932,9281,55.1,009-whole-signoff.rst
final-2,6149bb4,82138f0,final views and the whole sign-off (ECO passed through with patches kept),-120.6,-6299,-40.9,0,0,67932,9281,55.1,009-whole-signoff.rst
eco-3,6149bb4,ab8484b,ECO repair on extracted parasitics to before detailed routing (slack before legalisation); routing stopped at 10% of the first iteration with no marker (memory for route-4),1.0,,5.0,,,,,,010-eco-on-routed-wires.rst
eco-4,6149bb4,ab8484b,ECO with core_clk split and balance on routed wires and repair to before detailed routing (slack before legalisation),0.1,,5.0,,,,,,010-eco-on-routed-wires.rst
place-6,fb1e1b6,63ade00,global placement and repair (third full pass from a clean clone),5.5,0,23.8,0,,56086,8017.4,51.5,011-third-full-pass.rst
cts-4,fb1e1b6,63ade00,clock trees and repair (estimated wires),0.1,0,7.8,,,67771,9172.3,54.8,011-third-full-pass.rst
route-4,fb1e1b6,63ade00,detailed routing to no markers on 14 threads (8185 s); slack by sign-off on the passed-through design,-90.7,-3413,-34.9,0,0,67771,9172.3,54.8,011-third-full-pass.rst
final-3,fb1e1b6,63ade00,one make signoff from a clean clone to the end (ECO passed through); drc counts M6.W.2 markers in the sampled windows,-90.7,-3413,-34.9,0,143,67771,9172.3,54.8,011-third-full-pass.rst
eco-5,fb1e1b6,58c0736,ECO with clock work and repair on the route-4 database (slack before legalisation); detailed routing stopped by DRT-1231 after 20 minutes,10.8,,5.0,,,,,,011-third-full-pass.rst
grid-1,fb1e1b6,8e6a575,grid with 0.6 um M8 straps every 5.4 um at the floorplan and placement: no M6 supply shape over 640 nm and an own drop estimate of 1.89% and 1.87% on final-2's power,,,,,,,,,012-grid-m8-straps.rst
eco-6,fb1e1b6,71e0fdf,ECO with the pin-access retry on the route-4 database; attempt 2 past the DRT-1231 pin with 1241 markers after two iterations; still routing when recorded,10.8,,5.0,,1241,,,,011-third-full-pass.rst
ci-2,5b5464a,aacef20,CI from an empty build through global placement and repair (placement 1041 s on 8 threads beside a full layout),9.3,0,20.4,0,,56826,8103.8,51.6,014-ci-and-function-signoff.rst
scan-1,5b5464a,fb3b63e,placement with the scan enable tree from the global placement of ff03eb1's full pass (2 threads): worst scan_en slew 96.4 ps at SS against 206.6 ps,11.5,0,,,,56779,8101.4,51.7,015-scan-enable-tree-and-order.rst
scan-2,5b5464a,7eda2bd,tree stage on scan-1 with the chains reordered by clock leaf (2 threads): 1311 leaf crossings against 6412 and 4135 hold buffers against 8401,0.1,0,9.6,,,63236,8875.6,54.0,015-scan-enable-tree-and-order.rst
tx-1,5b5464a,90f53aa,outbound launch in SLVT on the tree-stage database of ff03eb1 (lane cells rebuilt by the floorplan and tree scripts and legalised; estimated wires): lane slack at SS tx0 +3.4/-6.0 ps and tx1 +0.1/-2.2 ps late/early,,,,,,,,,016-outbound-window.rst
tx-2,5b5464a,01e5aa7,outbound lane layout with two bits a row and a BUFx24 leaf and the chain trimmed before delay buffers on the tree-stage database of ff03eb1: tx0 +0.3/+0.2 ps and tx1 +0.5/-0.1 ps at SS; both lanes pass at FF,,,,,,,,,016-outbound-window.rst
tx-3,5b5464a,01e5aa7,tx-2 with the second flop of each row mirrored (not committed): tx0 -0.4/+0.6 ps and tx1 -0.6/+0.3 ps at SS,,,,,,,,,016-outbound-window.rst
int-1,5b5464a,2ed76a5,global routing stage of the next flow (scan enable tree and leaf order; outbound launch tx-2; clock gates at their registers) on 2 threads in 1942 s; slack at SS after its last session,5.2,0,16.7,0,,65870,9224.3,55.0,018-next-flow-at-global-route.rst
place-7,5b5464a,ff03eb1,global placement and repair with the frozen outline (fourth full pass from a clean clone),11.5,0,23.5,0,,56743,8095.6,51.7,017-fourth-full-pass.rst
cts-5,5b5464a,ff03eb1,clock trees and repair (estimated wires),0.1,0,9.7,,,67461,9181.0,54.8,017-fourth-full-pass.rst
grt-1,5b5464a,3650ea5,global routing stage: core_clk balance and setup and hold repair on global-route parasitics (4358 s); slack at SS after its last session,10.2,0,12.8,0,,74638,9715.9,56.4,017-fourth-full-pass.rst
route-5,5b5464a,3650ea5,detailed routing from the global routing stage's guides to no markers on 14 threads (8223 s); slack by sign-off,-1.0,-1.5,-11.2,0,0,74638,9715.9,56.4,017-fourth-full-pass.rst
final-4,5b5464a,3650ea5,one make signoff from a clean clone (restarted at the global routing stage; ECO passed through),-1.0,-1.5,-11.2,0,0,74638,9715.9,56.4,017-fourth-full-pass.rst
eco-t1,5b5464a,b23f466,ECO stage on the routed database of final-4 through its repair sessions and into the first detailed routing iteration (stopped at 30% for memory); setup at SS after the setup session before routing,12.6,0,,,,,,,019-eco-on-routed-parasitics.rst
grt-2,5b5464a,00b1ce4,global routing stage of the fifth full pass (8 threads; 1833 s); slack at SS after its last session,5.2,0,16.7,0,,65870,9224.3,55.0,020-fifth-full-pass.rst
route-6,5b5464a,00b1ce4,detailed routing from the global routing stage's guides to no markers on 14 threads (12677 s); setup by the ECO stage's first timing of the routed design (SS and FF loaded),-27.2,-168.3,,0,0,65870,9224.3,55.0,020-fifth-full-pass.rst
eco-1,5b5464a,da4efc2,ECO stage of the fifth full pass through its repair sessions (setup 9.9 ps at SS and hold at least 5.0 ps with cfg_clk aside before its routing; 661 new cells); its routing stopped at 30% of the first iteration (17.2 min on 14 threads),9.9,0,,,,,,,020-fifth-full-pass.rst
final-5,5b5464a,00b1ce4 (ECO and sign-off at da4efc2),one make signoff from a clean clone moved at the ECO stage; ECO repair sessions run and their routing stopped; then make signoff with ECO_REPAIR=0,-27.2,-168.3,-16.7,0,0,65870,9224.3,55.0,020-fifth-full-pass.rst
eco-swap-5,5b5464a,11da02e,ECO stage in swap mode on final-5's routed database by hand (233 threshold-voltage swaps; no new cell or wire); setup at SS by the flow's timing and func hold at FF by sign-off,10.0,0,-4.8,,,65870,,,021-swap-eco-and-sixth-pass.rst
grt-3,5b5464a,99f10f4,global routing stage of the sixth full pass (8 threads; 2645 s); slack at SS after its last session,-16.1,-75.3,14.8,0,,68679,9445.0,55.6,021-swap-eco-and-sixth-pass.rst
route-7,5b5464a,99f10f4,detailed routing from the global routing stage's guides to no markers on 14 threads (9857 s); setup by the ECO stage's first timing of the routed design (SS and FF loaded),-38.5,-202.3,,0,0,68679,9445.0,55.6,021-swap-eco-and-sixth-pass.rst
eco-2,5b5464a,3246354,"ECO stage of the sixth pass in swap mode (300 tree cells, 2 setup and 3 hold leaf threshold-voltage swaps; no new cell or wire); setup at SS and func hold by the flow's timing",12.8,0,-1.9,,,68679,,,021-swap-eco-and-sixth-pass.rst
final-6,5b5464a,99f10f4 (ECO and sign-off at 3246354),make signoff in a clone holding final-5's stages up to the clock trees; restarted at the ECO stage; sign-off setup and hold pass in every mode and corner,12.8,0,0.9,0,0,68679,9445.0,55.6,021-swap-eco-and-sixth-pass.rst
eco-swap-6,5b5464a,a4eb789,ECO stage in swap mode with the slew driver step on final-6's routed database by hand (320 swaps); sign-off electrical: 68 pins over at SS (76 before) and 86 at FF,12.8,0,-1.9,,,68679,,,021-swap-eco-and-sixth-pass.rst
final-7,5b5464a,85eca48,one make signoff from a clean clone and an empty build folder (route 11207 s on 14 threads); SIGNOFF OPEN on the outbound window and the slew,12.8,0,0.9,0,0,68679,9445.0,55.6,022-clean-seventh-pass.rst
grt-slew-1,5b5464a,3270abf,last global routing session alone on final-7's hold_shift database with slew repair at 35% to spare (2 threads); worst global-route slew 213.3 ps at SS and 203.5 ps at FF,-16.1,-75.3,14.2,,,68874,9471.1,55.7,022-clean-seventh-pass.rst
grt-slew-2,5b5464a,3270abf (margin 40 by hand),the same with 40% to spare; 556 buffers in 282 nets and hold -0.8 ps at SS after the session,7.1,0,-0.8,,,,,,022-clean-seventh-pass.rst
final-8,5b5464a,1ef6403 (sign-off at aa56a68),one make signoff from a clean clone and an empty build folder (route 4000 s on 14 threads); no slew over the limit; SIGNOFF FAIL on one hold endpoint at FF (-5.1 ps) beside the pending outbound window,18.2,0,-5.1,0,0,68874,9471.1,55.7,023-eighth-pass-slew-and-hold-swap.rst
eco-hold-1,5b5464a,f0056e7,ECO stage alone on final-8's routed database with the data path hold swaps; names escaped and the register not found; hold -5.1 ps,18.1,0,-5.1,,,68874,,,023-eighth-pass-slew-and-hold-swap.rst
eco-hold-2,5b5464a,014e775,the hold swap step by hand on eco-hold-1's database with the cells by database object; register L to R; hold +0.2 ps with SS and FF loaded,18.1,0,0.2,,,68874,,,023-eighth-pass-slew-and-hold-swap.rst
eco-hold-3,5b5464a,014e775,ECO stage and everything after it at 014e775 on copies of final-8's stages up to routing; SIGNOFF OPEN on the pending outbound window only; hold +0.2 ps at FF,18.2,0,0.2,0,0,68874,,,023-eighth-pass-slew-and-hold-swap.rst
final-9,5b5464a,014e775,one make signoff from a clean clone and an empty build folder (route 4223 s on 14 threads); SIGNOFF OPEN on the pending outbound window only; the release run of version 1.0,18.2,0,0.2,0,0,68874,9471.1,55.7,024-release-pass.rst
final-10,8cc98e5,8cc98e5,one make signoff from a clean clone and an empty build folder with the fourth launch layout (flops on the pins); SIGNOFF FAIL: port buffers missing on the 144 data pins; tx0 setup at FF -0.07 ps; hold in shift at FF -0.6 ps; clock pin slew at TT 61.9 ps,30.1,0,-0.6,0,0,68790,9463.5,55.7,025-fourth-launch-layout.rst
final-11,a197094,a197094,clean clone with a port buffer on each data pin again (the first start at ca39321 stopped in the floorplan stage on a lost procedure); tx0 passes at SS and FF; sign-off by hand afterwards: every layout check and clocks pass; slack fails on tx1 setup -0.37 ps at SS and hold at FF -0.44 ps; electrical fails on slew of one 133-load net (397 ps at FF),16.8,0,-0.44,,0,,,,026-fanout-bound-and-clock-pin-columns.rst
final-12,0aaafdd,0aaafdd,clean clone with the fanout bound of 100; tree stage +1.4 / +1.3 ps on both lanes as in final-11; stopped in global routing for the next change,,,,,,,,,026-fanout-bound-and-clock-pin-columns.rst
final-13,2c7a7ec,2c7a7ec,one make signoff from a clean clone with the flop pairs meeting at their clock pins; SIGNOFF FAIL: tx1 hold -1.48 ps at SS and setup -3.95 ps at FF; hold at FF -2.5 ps (scan_in[4]); core_clk port register skew at FF 45.8 ps against 44.4; electrical passes,20.8,0,-2.5,0,0,68677,9470.9,55.7,026-fanout-bound-and-clock-pin-columns.rst
eco13t,2c7a7ec,5c6212b,ECO stage with the bit trim on copies of final-13 stages up to routing; lanes worst slack over SS and FF -1.85 ps (tx0) and -2.90 ps (tx1) against -2.38 and -3.95 ps,,,,,,,,,026-fanout-bound-and-clock-pin-columns.rst
final-14,5c6212b,5c6212b,one make signoff from a clean clone with the layout of final-11 the fanout bound and the bit trim; SIGNOFF FAIL on one item only: the pending outbound setup row had nothing under it; tx0 and tx1 pass at SS and FF (worst +0.2 ps hold tx1 at SS); every own check and the hand-off views pass,18.8,0,0.25,0,0,68738,9476.9,55.7,026-fanout-bound-and-clock-pin-columns.rst
final-15,2183b6d,2183b6d,one make signoff from a clean clone of the release commit (tag v1.1) beside the locked limits; SIGNOFF PASS 28 passed with the lock; databases byte for byte those of final-14; every own check and the hand-off views pass,18.8,0,0.25,0,0,68738,9476.9,55.7,027-clean-release-run.rst
sizes-1,2183b6d,2183b6d,study on final-14's final database: every port buffer size and threshold timed at SS and FF with wires as routed; best lane sums at SS 2.15 ps (tx0) and 1.63 to 2.05 ps (tx1) against 1.72 and 0.60; not taken,,,,,,,,,027-clean-release-run.rst
final-16,69e8511,69e8511,one make signoff from a clean clone on a replaced machine beside the locked limits with the record compared; SIGNOFF PASS 29 passed; lane table and every recorded figure equal to final-14's; signoff run --release passes,18.8,0,0.25,0,0,68738,9476.9,55.7,028-rebuild-on-a-new-machine.rst
leaf-1,69e8511,69e8511,study on final-16's tree-stage database: the two lane leaf nets routed alone with global routes on M2 to M7 and on M4 to M7; the detailed router kept the trunks on M3 and the clock pin spread at SS stayed 1.5 to 1.8 ps; not taken,,,,,,,,,028-rebuild-on-a-new-machine.rst
holdrc-1,69e8511,69e8511,study on final-16's final database: hold at FF in func with sign-off's FF SPEF scaled in R and C; +0.70 ps unscaled; -1.14 ps at 0.9; -5.76 ps at 0.8; not acted on,,,,,,,,,028-rebuild-on-a-new-machine.rst
final-17,6c58afd,6c58afd with a 2 ps hold margin in eco_hold_swap.tcl,ECO and later stages on a copy of final-16's build folder; SIGNOFF PASS 28 passed (record written); hold at FF +1.51 ps against +0.70; scaled-RC hold unchanged at -1.14 ps; not taken,18.8,0,0.25,0,0,68738,9476.9,55.7,028-rebuild-on-a-new-machine.rst
final-18,f5b6e92,f5b6e92,ECO and later stages on a copy of final-16's build folder with the constraints read again after the parasitics and a 6 ps hold margin in the FF sessions; SIGNOFF PASS 28 passed (record written); hold at FF +2.00 ps against +0.70; scaled-RC hold at 0.9 -0.11 ps against -1.14; taken,18.7,0,0.25,0,0,68738,9476.9,55.7,028-rebuild-on-a-new-machine.rst
eco-1,a40a60d,a40a60d and edits,ECO stages brought up on a copy of final-18's build: routing on the database crashed at its end; from the DEF 20 markers then none but every held wire removed by the router (now detached meanwhile); setup -110.4 ps from 37 loads on the counter clear register (now one buffer per tapped register); not taken,,,,,,,,,029-release-1.2-eco.rst
eco-2,08067ce,08067ce,make eco-final on final-18's base; setup +18.7 ps; sign-off lre-eco 22 passed; equiv and rtl failed on 35 counter bits (restart ignored the core reset); power and parasitics failed on bracketed names; 190 corner-spacing markers and 2 shorts; not taken,18.7,,,,,,,,029-release-1.2-eco.rst
eco-3,08067ce with the reset and name fixes,same,sign-off lre-eco 27 passed; equiv and rtl proved; routing and drc 167 corner-spacing markers between new and held wires; lvs 2 shorts by the mode register; not taken,18.7,,,,,,,,029-release-1.2-eco.rst
eco-4,72d1a1c,72d1a1c,new nets at twice the minimum spacing; first routing iteration 14 min with 1286 markers against about 1 min and 769; stopped,,,,,,,,,029-release-1.2-eco.rst
eco-5,88e6da7,88e6da7,held nets with close corners routed again in the next attempt: 49 then 17 then 19; stopped in the fourth attempt,,,,,,,,,029-release-1.2-eco.rst
eco-6,9bf93a8,9bf93a8,release run: make signoff --record on final-18's base stages; lre SIGNOFF PASS 28; lre-eco SIGNOFF FAIL on 200 corner-spacing markers (routing) and 102 (drc) between ECO and held wires; equiv gatesim and size not built by the make (equiv gatesim and size pass on their own); 1180 cells added 0 moved 2238 nets; lane table unchanged; not signed off,18.7,0,2.6,,200,69918,9584.1,56.0,029-release-1.2-eco.rst
final-19,57d18f6,57d18f6,flow from an empty build folder with the repairs and the first replay free (by place); stopped in global routing when the free by key replaced it; setup after the tree +0.5 ps at SS,,,,,,,,,031-repairs-and-new-layout.rst
final-20,0751d64,0751d64,flow from an empty build folder with the repairs; global routing with no overflow and setup +27.9 ps at SS after repair; detailed routing stopped after 3 iterations with 1991 violations so that the work could land; ECO and sign-off not run,27.9,0,,0,1991,70170,9585.7,56.0,031-repairs-and-new-layout.rst
final-21,0751d64,23758d7,detailed routing ECO final and make signoff --record from final-20's globally routed database; routing 10008 s with 0 violations after 7 iterations; ECO stopped once on a port path end in the shift hold session (fixed in 23758d7); SIGNOFF FAIL 27 passed: tx1 outbound window (-2.40 ps output hold at FF in shift) hold at FF in shift -4.99 ps (resp_valid to s_axi_rdata) core_clk port skew 62.6 ps at SS; own checks clock-report and lane-table fail; record not committed,22.2,0,-4.99,0,0,70170,9585.7,56.0,032-routed-layout-of-the-repairs.rst
eco-port-1,0751d64,d1b2585,ECO stage alone on final-21's routed database (uncommitted port pass against the port registers' own mean; capture-side hold swaps in shift); 5 port swaps; tx1 window +0.17 -0.32 -0.28 ps (SS late SS early FF late); sign-off stopped when the mean was found to be the wrong one,,,,,,70170,,,033-port-skew-and-shift-hold-by-swaps.rst
eco-port-2,0751d64,d1b2585,ECO stage alone (uncommitted: mean of all core_clk registers; lane leaf buffers free); 18 port swaps; worst port register 38.9 ps before the mean at SS; shift hold at FF +2.1 ps; tx1 window -0.55 -0.43 -0.29 ps; not signed off,,,2.1,,,70170,,,033-port-skew-and-shift-hold-by-swaps.rst
eco-port-3,0751d64,d1b2585,ECO stage alone (uncommitted: leaf buffers held; every sink below within 20 ps after the mean); 17 port swaps; tx1 49.4 ps before the mean at SS; tx1 window +0.22 -0.31 -0.28 ps; not signed off,,,,,,70170,,,033-port-skew-and-shift-hold-by-swaps.rst
eco-port-4,0751d64,9f8c3ad,ECO stage alone; stopped in its port pass: the bound on the latest core_clk sink refused clock_delay_726329,,,,,,,,,033-port-skew-and-shift-hold-by-swaps.rst
eco-port-5,0751d64,9f8c3ad,ECO stage alone (uncommitted bound on the sink spread after each swap); stopped in its port pass: clock_delay_726329 refused (spread 78.7 to 82.0 ps),,,,,,,,,033-port-skew-and-shift-hold-by-swaps.rst
final-22,0751d64,36ffec6,ECO final and make signoff --record on final-21's routed database; 23 port swaps and 439 swaps in all; SIGNOFF FAIL 28 passed: tx1 outbound window in func (-0.57 ps at SS -0.14 ps at FF) and hold at FF in func -2.21 ps (s_axi_rdata[5] to a scan input; made by the shift session's capture-side swaps); clocks pass (port skew 36.0 ps at SS); own clock-report and lane-table fail; record not committed,20.2,0,-2.21,0,0,70170,9585.7,56.0,033-port-skew-and-shift-hold-by-swaps.rst
final-23,0751d64,1f8a0f4,ECO final and make signoff --record on final-21's routed database with hold sessions func shift func; SIGNOFF FAIL 28 passed: tx1 window in func (-0.57 ps at SS -0.14 ps at FF) hold at FF in shift -2.86 ps (resp_valid to s_axi_rdata[24]) and in func -0.32 ps; clocks pass (36.3 ps); own clock-report and lane-table fail; record not committed,22.2,0,-2.86,0,0,70170,9585.7,56.0,033-port-skew-and-shift-hold-by-swaps.rst
final-24,0751d64,531e220 without the tries and the real-miss rule (not committed),"ECO final and make signoff --record on final-21's routed database; each hold session's swaps timed in the other mode (margin rule); four hold sessions; SIGNOFF FAIL 28 passed: tx1 window in func (-0.57 ps at SS -0.14 ps at FF) and hold at FF in func -1.41 ps (s_axi_rdata[5] to a scan input); shift hold +4.7 ps",18.4,0,-1.41,0,0,70170,9585.7,56.0,034-hold-in-both-modes.rst
final-25,0751d64,531e220 without the real-miss rule (not committed),ECO stage with the tries with held cells; stopped in the last hold session: every try of the second func session had its leaf and tree swaps refused in shift,,,,,,,,,034-hold-in-both-modes.rst
final-26,0751d64,531e220,"ECO final and make signoff --record on final-21's routed database; tries with held cells and the real-miss rule; SIGNOFF FAIL 28 passed on the tx1 window alone (-0.57 ps at SS -0.14 ps at FF); hold at FF +1.47 ps in func and +1.67 ps in shift; port skew 38.8 ps",14.4,0,1.47,0,0,70170,9585.7,56.0,034-hold-in-both-modes.rst
lane-1,0751d64,before ef92827 (the committed stage differs in comments and in its extraction script only),"lane stage on final-26's ECO database; 26 tx1 port buffers and the clock pin's buffer chosen as BUFx10 (window estimated at +0.50 ps from -0.57); detailed routing of their 54 nets left 1208 markers after the first iteration and was stopped in the second",,,,,1208,,,,035-lane-port-buffer-sizes.rst
final-27,0751d64,ef92827,"final (SPEF with via resistances: unchanged) and make signoff --record on final-26's ECO database; SIGNOFF FAIL 28 passed on the tx1 window alone (-0.57 ps at SS -0.14 ps at FF) as final-26; own checks as final-26",14.4,0,1.47,0,0,70170,9585.7,56.0,035-lane-port-buffer-sizes.rst
final-28,0751d64,e4af8f6 (fbdc757),"make signoff --record from an empty build folder on a new machine (lane leaf placed by its output pin; delay nets named apart); route 4248 s with 0 violations after 7 iterations; SIGNOFF FAIL 28 passed on the outbound windows alone (tx1 output setup -1.53 ps at SS and -1.55 ps at FF; tx0 output hold -1.36 ps at SS after a hold swap of its launch flop tx_data_n[65]); hold +5.9 ps func +5.7 ps shift at FF; own clock report fails rx_fclk0 insertion alone (153.6 ps); record not committed",19.9,0,5.65,0,0,69913,9559.1,55.9,036-full-rebuild-and-lane-launch-flops.rst
lane-3,0751d64,0c68064 (by hand),"lane stage steps on final-28's ECO database: tx1 leaf net routed again in a scratch copy (east flops' clock 1.5 ps after the west instead of 3.5 at SS); sizes estimated at -0.19 -0.29 ps at SS; 74 nets routed in the scratch copy with no marker and no new check_drc marker (792 before and after); thresholds on the routed result -0.90 -0.67 ps at SS",,,,,0,,,,036-full-rebuild-and-lane-launch-flops.rst
final-29,0751d64,5114544,"ECO final and make signoff --record on final-28's routed database; launch flops kept from hold swaps; 37 rx tree cells to SL; SIGNOFF FAIL 28 passed on the tx1 window alone (output setup -1.53 ps at SS -0.79 ps at TT -1.55 ps at FF; output hold -0.64 ps at SS); tx0 passes; hold +5.9 ps func +5.7 ps shift at FF; every own check but the lane table passes; record not committed",19.9,0,5.65,0,0,69913,9559.1,55.9,036-full-rebuild-and-lane-launch-flops.rst
final-30,0751d64,98ca3fd,"make route from final-28's placement with the lane leaf fixed at the mean of its clock pins; tree 777 s; global routing 1803 s with the figures of final-28; stopped at the start of detailed routing so that the work could land; the change was then taken out (e1eae14) after a study routed tx1's leaf with a centred pin and found the west flops 2.6 ps late",13.5,0,,0,,69913,,55.9,036-full-rebuild-and-lane-launch-flops.rst
