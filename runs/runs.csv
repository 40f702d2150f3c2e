run,commit,stage,lanes,cells,die_um,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
trial14,9dde8c4,global route after placement,14,53613,320.76 x 80.19,51.5,14.5,0.0,-8.4,0,n/a,12364,first full-size run; setup with global-route parasitics; hold before repair
trial14-cts1,9dde8c4,clock tree and repair,14,,320.76 x 80.19,,-261.3,,,,n/a,,setup misses only on scan_en fan-out; flow SDC false path added
trial14-cts2,325c324,global route with repair (stopped),14,,320.76 x 80.19,,3.5,0.0,-99.4,0,n/a,,post-route-estimate repair stalled at -0.7 ps hold; run stopped
flow,cda66c8,clock tree and repair,14,53641,320.76 x 80.19,51.5,1.1,0.0,-119.1,0,n/a,,hold misses on scan-input pins (TNS -11.9 ns)
flow-routed,cda66c8,routed and signoff timing,14,59539,320.76 x 80.19,51.5,-60.7,-151,-73.1,0,0,,signoff timing on the routed database; hold misses on scan-input pins at every corner
signoff-flow,193e40f,full sign-off of the routed database,14,59724,320.76 x 80.19,54.4,-60.7,-151,-73.1,0,0,8298,SIGNOFF FAIL; IR 10.4%; rtl 2940 registers unproved; structure and crossings configuration faults
full1,0cf866c,make signoff from a clean clone,14,57046,320.76 x 80.19,53.7,55.5,0.0,6.1,0,16240,8107,SIGNOFF FAIL; timing met at every corner; IR 3.70%; router patches lost in the ECO (routing/DRC/LVS); rtl 2942 registers unproved
names,b28c769,make signoff (synthesis hook for register names; ECO writes before extracting),14,56709,320.76 x 80.19,53.6,44.8,0.0,7.0,0,0,8086,SIGNOFF FAIL; router 0 DRC 0 LVS PASS; rtl 2596 registers differ; IR 3.70%; clock-pin slew 94.3 ps at TT on 1 pin
full2,005d21d,make signoff (flow of c81ed4b; clock wires cut at 60 um),14,56652,320.76 x 80.19,53.6,6.4,0.0,6.4,0,0,8085,SIGNOFF FAIL 20 passed; IR 2.03%; router 0 DRC 0 LVS PASS; clock network 73.1 ps at SS (19 pins over 60); data slew 419 ps on 21 pins; structure (port nets); rtl 669 registers differ
full3,b180253,make signoff (clock wires cut at 45 um; ECO with kit rules and port-net names),14,56665,320.76 x 80.19,53.6,44.2,0.0,6.8,0,0,8087,SIGNOFF FAIL 21 passed; clock network 59.8 ps at SS PASS; IR 2.03%; structure PASS; data slew 330 ps on 2 pins (ECO used HB1xp67); rtl 672 registers differ
rtl-synth,8b2728a,signoff run --only rtl with the synthesized netlist as the final one,14,,,,,,,,,,"rtl PASS 6 of 6 items in 100 s (672 registers differed in full3); filter holds only live bits; synthesis only, no layout"
eco4,1e6642c,"ECO again on run full3's routed database (dont-use list applied), make signoff",14,56684,320.76 x 80.19,53.6,40.5,0.0,5.5,0,0,8084,SIGNOFF FAIL 26 passed; electrical passes (294.9 ps at SS) and failed only on its stale pending row; rtl open on the old RTL
full4,6018120,make signoff from an empty build (stages on 8b2728a; filter holds live bits only),14,56560,320.76 x 80.19,53.5,6.8,0.0,5.6,0,0,8054,SIGNOFF FAIL 28 passed; rtl and electrical PASS; clocks fails on port skew 60.4 ps (58.8) at u_core_rst_sync.sync_q[1]; own clock-slew check 63.0 ps at SS on 5 leaf-buffer inputs
full5,e123eb6,"swap stage on run full4's layout (leaf buffer of the reset synchronizer to SLVT), final stage, make signoff",14,56560,320.76 x 80.19,53.5,6.8,0.0,5.5,0,0,8054,SIGNOFF PASS 29 passed; port skew 55.4 ps; own clock-path slew check FAIL 63.0 ps at SS on 5 leaf-buffer inputs of clk_s3
full6,59efc32,"ECO with a clock split at 55 ps on run full4's layout (side branch, not on main), swap, final, make signoff",14,56543,320.76 x 80.19,53.5,-12.1,-55.8,0.6,0,0,8053,SIGNOFF FAIL 28 passed (slack: setup SS -12.1 ps); own clock-path slew check PASS 53.6 ps at SS; the split of a net under the limit delayed the leaf of the slowest path
full7,9c318c8,"ECO with the clock split over 58 ps on run full4's layout, swap, final, make signoff THREADS=4",14,56544,320.76 x 80.19,53.5,7.0,0.0,0.6,0,0,8053,SIGNOFF FAIL 28 passed (electrical: data-pin slew 348.6 ps at SS on the far pins of net6221); own clock-path slew check PASS 53.9 ps at SS
full8,b7aff34,"as full7 with the placement estimate in the ECO, side by side with full7",14,56571,320.76 x 80.19,53.5,7.4,0.0,3.2,0,0,8055,SIGNOFF FAIL 28 passed (electrical: data-pin slew 337.5 ps at SS on the far pins of net5051); own clock-path slew check PASS 55.1 ps at SS; hold at FF +3.2 ps against +0.6 in full7
full9,e40edb0,"make signoff THREADS=8 on a clean clone (run full4's route; ECO with clock split over 58 ps, placement estimate, slew repair to 224 ps), release run",14,56602,320.76 x 80.19,53.5,10.0,0.0,3.2,0,0,8063,SIGNOFF PASS 29 passed; make signoff PASS; clock network 54.6 ps at SS; data-pin slew 231.5 ps at SS; port skew 55.9 ps; IR 2.02%
full9-t4,e40edb0,"as full9 with THREADS=4, side by side",14,56602,320.76 x 80.19,53.5,10.0,0.0,3.2,0,0,8063,SIGNOFF PASS 29 passed; make signoff PASS; every sign-off figure and own-check figure equal to full9's
full10,311cbbf,"make signoff THREADS=8 on a clean clone with run full9's build (every stage reused to the final one; views with late and early models under the derates, abstract over the outline, top-level session), release 1.0.1",14,56602,320.76 x 80.19,53.5,10.0,0.0,3.2,0,0,8063,SIGNOFF PASS 29 passed; make signoff PASS; compare_views PASS (models optimistic by 0.00 ps at most); top session: model less flat hold up to +9.6 ps (FF; reported)
full11a,1da1f55,"release 1.1: base rebuilt from an empty build (equal byte for byte to full10's database), synthesis of release 1.1, patch stage on the base's routed database, finish, views, sign-off, own checks",14,56603,320.76 x 80.19,53.5,10.7,0.0,3.1,0,0,8063,SIGNOFF FAIL 29 passed; failed frozen only (except list named fill cells); own-checks PASS; ECO stage base database to GDS 1290 s; nets rerouted 212 (sign-off)
full11,3888940,"make signoff THREADS=8 on full11a's build (every stage reused, patch timing rerun), release 1.1",14,56603,320.76 x 80.19,53.5,10.7,0.0,3.1,0,0,8063,SIGNOFF PASS 30 passed; frozen PASS (cells added 2 removed 1 resized 0 moved 0 nets rerouted 212); --release SIGNOFF PASS 31 passed
full11-base,1da1f55,"make signoff RELEASE=1.0.1 THREADS=6 on a copy of the base's stages, release 1.0.1 from this checkout",14,56602,320.76 x 80.19,53.5,10.0,0.0,3.2,0,0,8063,SIGNOFF PASS 30 passed; make signoff PASS; every report.json figure equal to full10's but the RTL simulation's run time
trial20-place,7d3d72a,placement at 1.052 ns (ideal clocks),14,,320.76 x 80.19,52,26.3,0.0,,,n/a,12665,release 1.1 RTL synthesized and placed at the grade's period; no failing endpoint
trial20-cts,7d3d72a,clock tree of release 1.1 and its repair at 1.052 ns,14,,320.76 x 80.19,52,-17.5,-114.0,,,n/a,,13 failing endpoints all from pred_ready (port budget)
trial20-full11,3888940,release 1.1's routed layout timed at 1.052 ns (sign-off SPEF),14,56603,320.76 x 80.19,53.5,-113.3,-17660.7,,0,0,8063,376 failing endpoints; hand-over path result_q to coef_cb worst
full20a,1a9f9c0,"make signoff THREADS=8 from an empty build (release 2.0 RTL, trunk tree, no spares); swap stage stopped on hold at FF and was passed by hand",14,56979,320.76 x 80.19,53.9,-7.7,-12.8,-1.0,0,0,,"SIGNOFF FAIL 26 passed; failed slack (setup SS -7.7 ps, hold FF -1.0 ps); clocks (port skew 58.0 ps at SS against 52.6); crossings (reset synchronizer copies)"
full20b,4359acd,"make signoff THREADS=8 from an empty build (single second stage for the flags, release 1.1's pins, spares, ECO port-register evening)",14,56509,320.76 x 80.19,54.0,17.9,0.0,1.6,0,0,,SIGNOFF FAIL only on three pending rows with nothing under them (crossings; slack; port skew 28.6 ps); own four-state check FAIL on the routed netlist
full20c,ad51d54..2b4deed,"make signoff THREADS=8 from an empty build (counters' reset added), restarted after the ECO for the swap stage's hold mend",14,56577,320.76 x 80.19,54.0,28.6,0.0,2.7,0,0,8178,SIGNOFF PASS 29 checks; every own check PASS; release 2.0
full21a,4f9a27d,"tree stage of release 2.1's tree on a reused placement, three tries",14,,320.76 x 80.19,,,,,,,,stopped in the repair after the tree: twice EST-0104 on global routes and once a global-router crash (signal 11) legalizing inside an incremental routing
full21b,4f9a27d..fff7292,"make final THREADS=8 on a reused placement (pins in the floorplan, chains after global placement), then sign-off's layout checks only",14,,320.76 x 80.19,,1.5,0.0,-1.9,0,,,trial of release 2.1's tree; port skew 19.9 ps; clock-pin slew 54.4 ps; 555 hold buffers; power 63.40 mW (15.76 mW logic); models' latency -52.0/-30.5/-23.6 ps against release 1.1; slack FAIL hold FF -1.9 ps at scan_in[3]; electrical FAIL scan_out[0] and [1] unbuffered
full21c,e6614d3,"make final THREADS=6 on the same reused placement (leaf clusters cut at 20 um)",14,,320.76 x 80.19,,,,,,,,tree stage with leaves 49 ps early and 668 hold buffers; ECO stopped on DRT-1231 at an SE pin
full21d,f4770df..641f72d,"make final THREADS=8 on its own placement (group drivers, one pad stage at the port); ECO run again with the router's retry",14,,320.76 x 80.19,,10.4,0.0,9.8,0,,,routed before the ECO: latency 367.9/234.0 ps at SS/FF in sign-off's measure (release 1.1 370.1/232.8); 559 hold buffers at the tree stage; first ECO stopped on DRT-1231 at an untouched net's pin; with the retry routed in 2 tries; setup and hold from the ECO's and the mend's own extraction
tree21j,641f72d,"make cts THREADS=4 on run full21d's placement, tree_stages.tcl on global routes",14,,320.76 x 80.19,,-29.7,,,,,,delay cells in the hold repair: 319 hold cells; latency 401.5/257.9 ps at SS/FF; slowest clock pin 67.6 ps at SS (trunk branch)
tree21k,641f72d + trial,"as tree21j",14,,320.76 x 80.19,,-19.6,,,,,,a BUFx24 every 40 um in the trunk: 349 hold cells; latency 421.6/270.8 ps; slowest pin 61.1 ps (macro leaf input); 26 pins over 50 ps
tree21l,641f72d + trial,"as tree21j",14,,320.76 x 80.19,,-18.2,,,,,,leaves within 22 um and macro leaves halfway: 89.1 ps at a register file's pins; 15 pins over 50 ps
tree21m,641f72d + trial,"as tree21j",14,,320.76 x 80.19,,-16.7,,,,,,group cells halfway to their drivers: 11 pins over 50 ps (all at the macros)
tree21n,641f72d + trial,"as tree21j",14,,320.76 x 80.19,,-17.0,,,,,,macro leaves on their own BUFx24 beside the tap and a second branch buffer for the outer taps: 4 pins over 50 ps (54.4 ps at an outer tap's input)
tree21o,641f72d + trial,"as tree21j",14,,320.76 x 80.19,,-20.0,,,,,,one branch buffer a tap: 2 pins over 50 ps (50.4 ps at u_matrix1's clocks); 346 hold cells; latency 414.0/267.4 ps
tree21p,5300d11,"as tree21j",14,,320.76 x 80.19,,-20.0,,,,,,the flow of commit 5300d11: every clk_core pin at most 47.6 ps at SS on the global routes; 347 hold cells; latency 414.0/267.4 ps; port registers +8.6/+12.8 ps
full21e,53e8b80..5300d11,"make place THREADS=8 from an empty build folder, then make signoff THREADS=8 in the same folder (placement inputs equal)",14,54385,320.76 x 80.19,52.9,16.1,0.0,4.5,0,0,7924,"SIGNOFF PASS 29 checks, goals period_ns and power_mw (63.79 mW) pass; every own check PASS; release 2.1: models within 25 ps of release 1.1 (+24.7/+18.2/+14.9 ps); 404 hold buffers; logic 16.15 mW"
p22a,af82c61 + trial,"global placement to detailed placement on run full21e's pin placement",14,,320.76 x 80.19,,,,,,,,"every signal port's buffer fixed beside its pin before the global placement: inputs 2.7 um, outputs 2.5 um from their pins on average (full21e 16.3 and 105.1 um), at most 3.6 um"
t22a,af82c61 + trial,"tree stage on p22a's placement, global routes",14,,320.76 x 80.19,,8.3,0.0,5.4,,,,"release 2.1's trunk on the new placement: latency 422.0/328.4/274.1 ps (full21e's tree stage 414.0/321.1/267.4); a register clock pin at 57.8 ps"
t22b,af82c61 + trial,"as t22a",14,,320.76 x 80.19,,18.8,0.0,10.3,,,,"three feed stages 52.8 um apart: latency 405.1/316.2/264.4 ps; every tree pin at most 48.2 ps at SS"
t22d,af82c61 + trial,"as t22a",14,,320.76 x 80.19,,18.9,0.0,12.4,,,,"as t22b with SLVT feed stages: latency 389.3/305.9/259.2 ps"
t22c,af82c61 + trial,"as t22a",14,,320.76 x 80.19,,24.2,0.0,12.6,,,,"as t22b with every trunk cell SLVT: latency 374.8/296.6/254.5 ps"
views21a,5300d11 views,"make views-build on run full21e's routed database",14,54385,320.76 x 80.19,52.9,,,,,,,"release 2.1's views rebuilt: the top-level session finds output hold +21.47 ps (SS) and +19.77 ps (FF) optimistic at scan_out[13]; the 2 ps check fails (17 and 25 port checks)"
views21b,089b546 views,"as views21a with the outputs' tables written over their loads",14,54385,320.76 x 80.19,52.9,,,,,,,"the session's output hold optimism +0.07 ps (SS) and +0.03 ps (FF); the 2 ps check passes"
full22a,af82c61..9a54ca3,"make place THREADS=8 from an empty build folder, then make signoff THREADS=8 in the same folder on 089b546 and on 9a54ca3 (placement inputs equal)",14,54578,320.76 x 80.19,53.0,44.0,0.0,9.5,0,0,7938,"SIGNOFF PASS 29 checks, goals period_ns and power_mw (63.72 mW) pass; every own check PASS; release 2.2: port buffers at most 3.6 um from their pins; models' output transition at most 40.8 ps at SS; top-level session within 0.22 ps; models' clk_core insertion -12.9/-4.5, -2.1/+2.5, +3.2/+6.1 ps against release 1.1; 476 hold buffers"
full22b,cf8d4e4..9ff7285,"make final THREADS=8 on cf8d4e4 from an empty build folder, then make signoff THREADS=8 in the same folder on 227951c, 61f2075 and 9ff7285 (flow inputs equal)",14,54578,320.76 x 80.19,53.0,44.0,0.0,9.5,0,0,7938,"release 2.2.1: run full22a's layout rebuilt with equal figures and picture; the shift constraints time scan_en from each clock; sign-off FAIL with the bound of 5.052 ns (missed by 1761.1 ps at SS), OPEN with 10 ns (over the limits' 1.176 ns), PASS 28 checks with the crossing bounds on D pins; scan_en setup +3278.0/+4032.2/+4389.8 ps and hold +43.8/+37.6/+15.4 ps at SS/TT/FF; a budget of 9.9 ns and -0.2 ns fails sign-off's setup and hold"
