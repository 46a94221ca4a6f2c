run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_area_um2,utilization,note
place-1,detailed placement,-13.792,-14861.2,-0.270,,,,,first RTL with every unit; repair_design only
place-1,detailed placement,-3.922,-3376.9,,,,,,same database; repair_timing on the worst endpoints as a trial
place-2,detailed placement,-15.010,-12871.8,-0.266,,,,0.5329,RTL update; repair_design only
place-3,detailed placement,-8.313,-2719.0,-0.267,,,850524,0.5325,repair_timing in the placement stage
place-4,detailed placement,-8.746,-3606.9,-0.269,,,850836,0.5326,RTL of 07c84e5 with edits in progress; 54196 instances
place-5,detailed placement,-6.650,-2547.9,-0.267,,,899286,0.5338,RTL of bd4193c: registered tracker selects and shorter timing loop; synthesis 17 min
place-6,detailed placement,-0.973,-91.4,-0.270,,,1032446,0.5634,netlist of bd4193c; timing-driven placement at density 0.65 without padding; setup repair in func mode on every endpoint
place-7,detailed placement,-1.133,-141.9,-0.270,,,1152634,0.5644,RTL of 799bea7: shortened ACS and tracker selects; tracker update loop now worst
route-1,clock tree,-6.355,-2703.9,-0.061,,,,,three trees from the root muxes; 474 leaf and 7 root delay cells; 230 hold buffers; placement RC
route-1,global route,-6.479,-2862.5,-0.214,192,,,,10 congestion passes; 880 SRAM pin diodes; antenna repair off (299 nets); global-route RC
route-1,detailed route,,,,,0,,,0 router markers after 19 stubborn-tile passes in 24 min; 286 antenna nets open
route-1,final,-8.446,-3213.6,-0.109,,0,961558,0.5477,"OpenRCX on the routed database; 357 max-slew pins, as nothing repairs after global route"
place-8a,detailed placement,,,,,,,,soft blockages over the channel mouths; repair_timing stalled in its first iteration; stopped
place-8b,detailed placement,,,,,,,,as place-8a with 60 um back gaps; stalled the same way; stopped
place-9,detailed placement,-0.966,-164.7,-0.270,,,1155112,0.5649,RTL of b1dd9ab (freeze candidate): interpolator clamps and carry-select blocks added to place-7
eco-1,routed (global-route RC),-8.542,-3803.7,-0.078,,,,,route-1's routed database; fitted layer RC reads within 0.1 ns of extraction (-8.446); 343 slew pins
eco-1,eco repair (global-route RC),-7.230,-3126.5,0.032,,,,,repair_design 115 buffers; one setup pass 93 buffers; 16 hold buffers; 0 slew and cap violations; 286 antenna nets given diodes; detailed route not finished
route-2,clock tree,-1.113,-220.8,-0.036,,,,,place-9 database; cts.tcl of 7f1ca9d; placement RC
route-2,global route,-1.725,-422.4,-0.449,2279,,,,overflow mostly at the middle channel of the sample-buffer column; platform layer RC
route-2,detailed route,,,,,1383,,,"stopped at iteration 5 (DRT_END_ITERATION=5, 12 threads); 1160 shorts, 223 spacing; 153 antenna nets"
route-2,final,-1.751,-357.3,-0.120,,1383,1210755,0.5767,OpenRCX; no ECO stage
place-10,detailed placement,-1.104,-149.0,-0.294,,,1144905,0.5627,place-9 netlist; test pins held in functional mode during global placement
place-11,detailed placement,-0.767,-86.2,-0.276,,,1150850,0.5640,as place-10 with net weights up to 4 on the worst 15% of nets
place-12,detailed placement,,,,,,,,as place-10 at a density of 0.75; -2.310 ns before repair; stopped
place-13,detailed placement,-0.908,-41.6,-0.278,,,1171689,0.5684,place-9 netlist; fences around the tracker and ACS cones in a second global placement
place-14,detailed placement,-0.752,-58.3,-0.275,,,1150618,0.5639,as place-10 with net weights up to 8 on the worst 20% of nets
place-15,detailed placement,-0.875,-106.1,-0.285,,,1174595,0.5640,RTL of 027f1f3; weights as place-11; no fences
place-16,detailed placement,-0.537,-3.5,-0.354,,,1181516,0.5654,RTL of 027f1f3; weights as place-14; fences; worst path through 25 chained rebuffer cells
route-3a,detailed placement,-1.157,-93.8,-0.271,,,1171937,0.5685,place-9 netlist with 100 um channels (CHANNEL=100); flow of place-9
route-3a,clock tree,-1.307,-166.6,-0.167,,,,,cts.tcl of 50e44f7
route-3a,global route,-4.436,-623.3,-0.090,438,,,,overflow 438 all at the mouths of the middle sample-buffer channel; fitted layer RC; paths from dec through 0.14 to 0.18 pF nets; stopped before detailed routing
place-17,detailed placement,-0.218,-2.7,-0.277,,,1189840,0.5672,RTL of 027f1f3; 100 um channels and spread input pins; weights; fences; rebuffer chains removed and repaired without buffering; repair from legal positions
route-3,clock tree,-0.372,-47.2,-0.012,,,,,place-17 database; cts.tcl of 50e44f7; placement RC
route-3,global route,-1.729,-494.9,-0.046,2736,,,,"overflow mostly at the west mouth of the context column's lower channel (x 2000 to 2200 um, y 400 to 800 um); fitted layer RC; 293 antenna nets; detailed routing stopped at its start"
route-3b,detailed placement,-1.644,-279.8,,,,,,flow of place-17 with routability-driven global placement; the repair after removing 96 chained rebuffer cells ended at -1.72 ns
route-3b,clock tree,-0.607,-76.4,-0.066,,,,,
route-3b,global route,-1.942,-446.4,-0.093,3885,,,,"overflow over and in front of the context column (x 2000 to 2600 um, y 400 to 800 um), mostly Metal4 and Metal5"
route-3c,detailed placement,-0.344,-11.7,,,,,,flow of place-17 at a global density of 0.55
route-3c,clock tree,-0.573,-86.9,-0.144,,,,,
route-3c,global route,-2.250,-622.8,-0.151,9487,,,,"overflow over and in front of the context column, mostly Metal4 and Metal5"
route-3d,detailed placement,-0.072,-0.3,,,,,,flow of place-17 with fences sized for a density of 0.7
route-3d,clock tree,-0.478,-55.8,-0.002,,,,,
route-3d,global route,-2.371,-705.1,-0.147,4438,,,,overflow inside the fences (x 1200 to 1600 um) and in front of the context column
route-3e,detailed placement,-0.356,-3.9,,,,,,flow of place-17 with 60 um channels in the context column only (scratch change to the floorplan script); its global route had not ended at the last commit
route-4,detailed placement,-0.032,-0.1,-0.354,,,1164072,0.5617,context rows (e72f881); extracted layer RC at placement
route-4,clock tree,-0.332,-15.5,0.024,,,,,cts.tcl of e72f881
route-4,global route,-3.030,-774.7,-0.010,216,,,,overflow inside the ACS fence; adjustments 0.65/0.5/0.15/0.15; detours of dense nets
route-4a,global route,-1.392,-277.8,0.031,0,,,,route-4 clock tree; adjustments Metal2 0.4 Metal3 0.3 Metal4/5 0.1
route-4b,global route,-1.311,-255.2,0.033,0,,,,route-4 clock tree; adjustments 0.2 on every layer
route-4c,global route,-1.068,-227.7,-0.069,0,,,,route-4a with repair on the global routes (repair_design and repair_timing; -0.874 before legalization)
b1,detailed placement,-0.938,-60.4,-0.324,,,1236383,0.5770,flow of route-4 with the placement RC scaled by 1.25
ci-2,global placement,,,,,,,,make ci on a clean clone of 1445d36 at THREADS=4 beside a detailed route: passed in 46 min (synthesis 28.5 min)
route-5a,detailed route,,,,0,36186,,,"route-4c guides (Metal2 0.4 Metal3 0.3); stopped in the second pass; 47248 after the first, 16750 Metal2 shorts"
route-5b,global route,-2.142,-450.2,-0.070,5,,,,route-4c repaired database routed globally again for the guides (Metal2 0.65 Metal3 0.3 Metal4/5 0.1)
route-5b,detailed route,,,,5,0,,,route-4c repaired database; guides from a second global route (Metal2 0.65 Metal3 0.3 Metal4/5 0.1); 0 router violations after 7 passes; 250 antenna nets
route-5c,global route,-1.696,-354.6,-0.068,8,,,,"guides Metal2 0.55 Metal3 0.35; detailed route stopped at 12,123 violations after 2 passes"
route-6,detailed placement,-0.621,-45.1,-0.345,,,1205288,0.5704,grid with zero halos; slow-corner capacitance x1.12 from placement on (26082d9)
route-6,clock tree,-0.835,-95.1,0.032,,,,,"reworked cts.tcl: skew 0.305 ns (clk_core and shift), clock slew 0.118 ns slow, placement parasitics"
route-6,global route,-1.530,-448.1,,0,,,,first route (Metal2 0.4) after repair; -3.052 before repair
route-6,global route,-2.777,-690.5,-0.040,29,,,,guide route (Metal2 0.65); a repair on it printed no step in 21 min and was dropped
route-6,detailed route,,,,29,0,,,7 passes in 43 min at 12 threads (29618/9781/9411/419/37/4/0); 251 antenna nets
route-6,ECO,,,,,82,,,third try: placement estimates x1.25; -1.533 to -1.184 ns on them; detailed route stuck at 82 Metal4 shorts over the metric macro (incremental route with -allow_congestion); stopped in pass 21
route-6,ECO,,,,,,,,fourth try: incremental route without -allow_congestion; first pass 18976 as the third; stopped; ECO_STAGE set to 0
route-6,sign-off,-3.015,-656.4,-0.141,,0,1275006,0.5851,no ECO stage; IR 0.25%/0.17% and clocks pass; 49 slew 22 cap pins; 251 antenna nets; flow finish reads the same setup
grt-crit,global route,-2.490,-668.7,-0.040,26,,,,route-6 repaired database at the guide adjustments with -critical_nets_percentage 0 (the default 10 gives -2.777 and 29 overflows)
grt-crit,global route,-3.317,-441.6,-0.058,0,,,,route-6 clock-tree database at the first adjustments with -critical_nets_percentage 0 (10: -3.238)
route-6e,ECO,,,,,,,,first try (13633ef): diode round on the new global route stopped with GRT-0232
route-6e,global route,-2.384,-674.7,0.058,31,,,,second try (59578fb): ECO repairs on route-6's extraction then a whole new global route; 10 nets over fanout from late diodes
route-6e,detailed route,,,,31,0,,,second try: 6 passes in 43 min at 12 threads; 139 antenna nets; database lost (script edited during the run)
route-6e,ECO,,,,,,,,third try (06cfbde): EST-0104 from diodes added after the extraction
route-6e,ECO,,,,,,,,fourth try (cbfc84d): ODB-0390 in the extraction from unlegalized diodes
route-6e,global route,-2.361,-608.8,0.058,27,,,,fifth try (3162085): diodes legalized ahead of the extraction; repair_design at a 20% margin
route-6e,detailed route,,,,27,0,,,fifth try: 8 passes in 48 min at 12 threads; 126 antenna nets
route-6e,finish,-2.542,-541.2,0.005,,0,1282035,0.5866,flow extraction; 12 slew and 11 capacitance pins at the slow corner
clean-1,finish,-3.015,-656.4,-0.141,,0,1275006,0.5851,make handoff from a clean checkout of 7b03c44: route-6 to the same netlist and database hash
route-6e,sign-off,-2.542,-541.2,-0.014,,0,1282035,0.5866,SIGNOFF FAIL 26 passed; failed clocks (one pin 161.9 ps); open antenna (126 nets) slack electrical (12 slew 11 cap); functional hold passes; DRC LVS IR pass
e1,routed ECO,,,,,0,,,diode round with -allow_congestion on route-6e's ECO database: 126 antenna nets to 1; 190 diodes; router 3162 to 0 in six passes (23 min at 8 threads)
gra,global route,-2.583,-692.0,-0.056,26,,,,route-6's repaired database at the guide adjustments with -resistance_aware and no critical share (without: -2.490)
route-6f,ECO,-1.997,-434.9,0.064,,,,,try B (a0c0796): new repairs ahead of the first pass's whole reroute of route-6; repaired estimates
route-6f,global route,-3.159,-690.1,0.035,5,,,,try B: the whole reroute's global route (route-6e's: -2.361); stopped in detailed routing
place-18,global place,-11.447,-3629.0,,,,,,ACS fenced by state (8 squares on a ring); fenced pass not timing-driven (timing-driven stopped with RSZ-2008)
place-18,detailed placement,-3.379,-1364.1,,,,,,second repair round (route-6: -0.419); worst at tracker registers; stopped
route-6f,routed ECO,,,,,92,,,try 1 (650f6db): incremental route started ahead of the repairs; router stayed at 92 (56 shorts of u_in.beat_data[21] with macro supply pins on Metal4); stopped
route-6f,routed ECO,,,,,51,,,try 2 (aebd2b7): Metal4 over macros closed; route started after the repairs; old guides kept; router stayed at 51 shorts; stopped
route-6f,routed ECO,,,,,,,,try 3 (172c909): EST-0104 in insert_buffer with the incremental route started
route-6f,routed ECO,,,,,,,,try 4 (108732b): global-route estimates; SIGFPE in insert_buffer (dpl pointOffMacro)
route-6f,routed ECO,,,,,,,,try 5 (dc505da): RSZ-0074 in repair_design (routes rebuilt from guides miss pins)
route-6f,routed ECO,,,,,7506,,,try 6 (2df1ed9): guide boxes from pins; router 25579 to 7506 after ten passes (shorts with macro supply pins on Metal4); stopped
route-6f,routed ECO,,,0.055,,0,,,try 7 (524ce97): guides saved and restored around a whole global route; router 3050 to 0 in four passes; diode round 125 nets to 3; 26 min at 12 threads
route-6f,finish,-2.550,-551.0,0.007,,0,1284265,0.5870,flow extraction; 9 slew and 9 fanout pins at the slow corner; 0 capacitance
route-6f,sign-off,-2.550,-551.0,0.007,,0,1284265,0.5870,SIGNOFF OPEN 26 passed; open antenna (3 nets) slack (setup) clocks (one pin 211.4 ps) electrical (9 slew pins); hold passes in both modes; DRC LVS IR pass
route-6g,finish,-2.546,-549.1,0.006,,0,1284778,0.5871,functional round of 001eebf on route-6f's shift round: 88 macro pin buffers; no slew or capacitance miss; 4 antenna nets
route-6g,sign-off,-2.546,-549.1,0.006,,0,1284778,0.5871,SIGNOFF FAIL 27 passed: electrical clean (failed only on route-6f's pending row); open antenna (4 nets) slack clocks (160.4 ps); DRC LVS IR pass
route-6h,routed ECO,,,,,0,,,748edcf's functional round on route-6f's shift round; two diode rounds (8d2d1ee) at 6 threads: 126 nets to 5 to 3
route-6h,finish,-2.557,-551.0,0.006,,0,1284806,0.5871,flow extraction; no slew or capacitance pin over; sign-off stopped after 14 minutes to free the cores
route-6i,routed ECO,,,0.024,,0,,,e56c973 by make on route-6e's ECO database: shift pads (one delay cell on the clk_adc feed; late-arrival spread 0.657 to 0.484 ns); 88 macro pin buffers; one clock pin moved; diode rounds 125 to 4 to 2 nets
route-6i,finish,-2.552,-548.0,-0.010,,0,1284769,0.5871,flow extraction; hold -0.010 ns at u_sbuf.u_ram_2_odd B_ADDR[0] (fast)
route-6i,sign-off,-2.552,-548.0,-0.010,,0,1284769,0.5871,SIGNOFF FAIL 26 passed: electrical and clocks clean (failed only on route-6f's pending rows); open antenna (2 SCD nets on Metal2) and slack (setup; hold -0.010 ns at one macro address pin); DRC LVS IR pass; own clock check passes in shift mode (0.454 ns)
route-6j,routed ECO,,,,,,,,route-6i's functional round through the diode rounds of 12355f7; stopped in its first round for route-6k
route-6k,routed ECO,,,0.055,,0,,,9f028ac by make on route-6e's ECO database: functional hold margin 0.05 ns; diode rounds 125 to 4 to 2 to none
route-6k,finish,-2.552,-547.9,-0.010,,0,1284780,0.5871,flow extraction; the same hold endpoint at -0.010 ns after the detailed route
route-6k,sign-off,-2.552,-547.9,-0.010,,,1284780,0.5871,stopped during DRC: antenna clean; electrical and clocks failed only on route-6f's pending rows; hold -0.010 ns at u_sbuf.u_ram_2_odd B_ADDR[0]
route-6l,last violations,,,,,0,,,a23e950 by make on route-6k's routed ECO result: delay cells at 2 macro address pins (-0.010 and +0.009 ns); no antenna pin; 4 nets routed clean
route-6l,finish,-2.552,-547.9,0.006,,0,1284809,0.5871,flow extraction; no slew or capacitance pin over
route-6l,sign-off,-2.552,-547.9,0.006,,0,1284809,0.5871,SIGNOFF OPEN 29 passed; open slack (setup only); hold antenna electrical clocks DRC LVS IR pass; every own check passes (strict antenna deck included)
place-19,global place,-0.942,-148.4,,,,,,retimed RTL (c2dba93) at dcb1d02; outline of the RTL freeze; starting utilization 0.5382
place-19,detailed placement,-0.127,-1.1,-0.357,,,1291608,0.5886,tracker fence first; 339 chained rebuffer cells removed in the first round
place-19,clock tree,-0.264,-21.3,0.031,,,,,clock slew 0.141 ns at slow
place-19,global route,-9.087,-470.5,,62,,,,first route -1.265 before repair; the repair chained 77 rebuffer cells from u_acs.pm_n[20] (-9.567 after it)
place-19,global route,-2.213,-524.9,-0.056,60,,,,1bf95a8: chained rebuffer cells removed (359) and setup repaired again without buffers; first route -1.673 after repair; guide route; not routed
place-20,global place,-13.336,-6801.7,,,,,,ACS in eight state boxes around a channel; fenced pass on wire length (timing-driven stopped with RSZ-2008); difference logic in the tracker fence; stopped in detailed placement at -12.674
place-21,detailed placement,-3.782,-1180.6,,,,,,place-20 with the ACS fence first (channel 5434 cells); second repair round (place-19: -0.136); stopped
place-22,detailed placement,-0.494,-17.2,-0.355,,,1299283,0.5902,place-19 with the ACS fence first
place-22,clock tree,-0.606,-49.9,0.008,,,,,
place-22,global route,-1.693,-882.4,,,,,,first route before repair (place-19: -1.265); stopped in its repair
place-19,global route,-2.026,-1106.2,0.042,49,,,,place-19's clock-tree database without the setup repair on the first route (GRT_REPAIR_PASSES=0): first route -1.265; guide route -2.026
place-23,global place,-1.095,-93.2,,,,,,"d8c4b03: the 1,240 branch term registers fenced with the ACS cone (fence 32798 cells and 380521 um2 against 31558 and 301776)"
place-23,detailed placement,-0.281,-4.5,-0.327,,,1306392,0.5917,495 chained rebuffer cells removed in the first round
place-23,clock tree,-0.746,-52.5,-0.033,,,,,
place-23,global route,-1.724,-1016.1,,,,,,first route before repair (place-19: -1.265); stopped in its repair
route-7,detailed route,-2.030,-457.8,-0.012,49,0,,,place-19's global route without repair by make at cbee21f; 10 passes in 57 min at 12 threads; 261 antenna nets; flow's extraction before ECO (route-6: -3.015)
route-7,eco,-1.887,-1200.8,0.060,57,0,,,e48e0c9: shift round; 274 diodes; repair on the extraction -2.030 to -1.146; whole-design global route (figures) and detailed route to 0 violations with 121 antenna nets
route-7,routed eco,-1.736,-387.2,0.053,,0,,,fbf7d0e: 11 shift-mode cells; 138 macro input pin buffers; 2 drivers upsized; diode rounds 124 and 4 nets to none
route-7,last violations,,,,,0,,,fbf7d0e: delay cells at 3 context macro data pins; no antenna pin
route-7,finish,-1.741,-392.3,0.028,,0,1379947,0.6072,flow extraction; no slew or capacitance pin over
route-7,sign-off,-1.741,-392.3,0.028,,0,1379947,0.6072,RTL 6c2907b: SIGNOFF OPEN 28 passed; open slack (setup only); RTL comparison passes (failed against c2dba93); every own check passes (strict antenna deck included)
place-24,global place,-1.531,-103.9,,,,,,"branch place-24 (synthesis 4112fac, placement e2db7b3): per-state copies of pm and the tracker picks (keep) and per-state differences; ACS fence 40,604 cells, 855 um; worst path dec to tracker"
place-24,detailed placement,-0.889,-135.5,,,,,,ACS loop registers all met (worst +0.008 ns); tracker loop from dec -0.889
place-24,clock tree,-1.016,-38.1,0.031,,,,,worst dec to u_track.advance_n
place-24,global route,-1.969,-1122.9,0.029,0,,,,first route -2.019 before repair; guide route without repair; worst dec to u_track.advance; not routed
route-7t,routed setup round,-1.488,-388.6,0.053,,,,,"trial stage eco_timing on route-7's 5_4_eco.odb (fd975d5): setup repaired on the extraction, changed nets estimated; 609 cells changed, 1,472 nets unwired"
route-7t,routed setup round,-4.581,-735.9,0.010,,0,,,"same round routed and extracted: unwired nets took detours from a fresh whole-design global route (0.208 pF on a 200 um two-pin net); stage withdrawn (7059ff9)"
place-25,global place,-3.383,-527.8,,,,,,"branch place-25 (synthesis 4112fac): tracker fence u_track.*, theta, omega, dec; ACS fence first; large register trees held in the fenced placement (RSZ-2008 without); worst the held bm_valid tree"
place-25,detailed placement,-1.051,-39.6,-0.333,,,1399098,0.6112,ACS loop met (+0.014); dec to u_track.advance_n -1.051; stopped here
place-26,detailed placement,-0.779,-16.3,,,,,,"branch place-26: place-25 with dec left out of the tracker fence (fences acs first, tracker u_track.*, theta, omega), 4 threads; ACS copies met (+0.05); dec to u_track.advance_n[39] (tracker 3, which takes the winner's update) -0.779"
place-26,global route,-1.870,-1240.8,-0.024,0,,,,"first route -1.924; guide route without repair, no overflow; stage RC by register group: ACS copies -1.056, dec to u_track.advance_n -1.870; not routed"
place-27,global place,-1.377,-55.4,,,,,,"branch place-27: the copies with only the ACS fenced (u_acs.p[mr]*), 4 threads, synthesis 4112fac"
place-27,detailed placement,-0.231,-1.2,,,,,,ACS copies met (+0.05); tracker update -0.231 (dec to u_track.advance); place-19 -0.127 with one shared set of metrics
place-27,clock tree,-0.394,-9.6,0.025,,,,,functional mode before the shift-mode hold repair
place-27,global route,-1.480,-1065.1,-0.038,0,,,,"first route -1.523; guide route without repair, no overflow; worst dec[31] to u_track.advance[39] (the winner's tracker), interpolator next at -1.26; not routed"
rel-71b51d9,detailed placement,-0.002,-0.0,,,,,,"make signoff SIGNOFF_ARGS=--record from a clean clone of 71b51d9 (RTL 6c2907b synthesized anew); stopped in detailed routing once the copies went to main"
rel-71b51d9,clock tree,-0.186,-9.9,,,,,,functional mode before the shift-mode hold repair
rel-71b51d9,global route,-2.252,-763.3,0.034,29,,,,first route -1.086; guide route without repair
place-27,detailed route,,,,,,,,"stopped in its third pass (7,766 violations after the second) to give the clean run of f57e671 the cores; that run routes the same form"
rel-f57e671,global place,-1.064,-106.8,,,,,,"make signoff SIGNOFF_ARGS=--record from a clean clone of f57e671 (the state copies, synthesized anew); ACS fence 39,950 cells; 2,129 nets held in the fenced pass"
rel-f57e671,detailed placement,-0.160,-0.5,,,,,,
rel-f57e671,clock tree,-0.258,-11.1,,,,,,functional mode before the shift-mode hold repair
rel-f57e671,global route,-1.352,-1242.9,-0.062,0,,,,"first route -1.366; guide route without repair, no overflow; worst dec to the tracker update (dec[49]), then u_track phase to advance_n and u_interp.tau_acc at -1.09 to -1.12"
rel-f57e671,detailed route,-0.672,-278.8,-0.112,,0,,,"6 passes in 40 min at 12 threads; 191 antenna nets, 135 slew pins; flow's extraction before ECO (route-7: -2.030)"
rel-f57e671,eco,-1.601,-1073.0,0.035,0,0,,,"shift round 38 cells; 208 diodes; repair on the extraction -0.672 to -0.527 (151 rebuffer cells); whole-design global route (figures) and detailed route to 0 violations with 100 antenna nets"
rel-f57e671,routed eco,-0.787,-148.4,0.054,,0,,,"first extraction; worst paths carry 9 to 16 buf_1 in series strung by the ECO stage's repair; 15 shift-mode cells, 98 macro pin buffers, 1 driver upsized, 180 nets rerouted; diode rounds 99 and 5 nets to none (second session, from 5_4_routed.odb)"
rel-f57e671,finish,-0.791,-150.4,0.054,,0,1492339,0.6308,"no slew pin over; u_sbuf.u_ram_0_even.b_addr[4]_reg/Q at 0.3011 pF (limit 0.30), a 525 um scan link; 20 drivers over fanout 8 only by antenna diodes"
rel-e1,eco,-1.559,-911.6,0.034,0,0,,,"trial 548ca69 from rel-f57e671's 5_2_route.odb: the ECO stage removes its rebuffer chains (91 cells) and repairs again without buffering, -0.545 to -0.939 (repair traded WNS for TNS)"
rel-e1,routed eco,-0.771,-70.8,0.054,,0,,,"first extraction; 110 cells, 171 nets rerouted"
rel-e2,routed eco,-0.672,-278.7,0.055,,0,,,"trial ECO_STAGE=0 from rel-f57e671's 5_2_route.odb: the routed rounds on the first route; 42 shift-mode cells, 216 macro pin buffers, 275 cells and 427 nets rerouted; diode rounds from 194 nets"
rel-e2,finish,-0.701,-279.3,0.024,,0,1488643,0.6300,"no slew or capacitance pin over; 1 hold cell in the last stage"
rel-279945c,last violations,,,,,0,,,"279945c on e2's routed ECO: 2 drivers upsized for capacitance (0.2972 and 0.2945 pF), 1 hold cell at u_ctx.u_ram_parameter A_ADDR[1]; 10 nets routed again; no antenna pin"
rel-279945c,finish,-0.701,-279.4,0.024,,0,1488646,0.6300,no slew or capacitance pin over
rel-279945c,sign-off,-0.701,-279.4,0.019,,0,1488646,0.6300,"release 1.0: SIGNOFF OPEN 28 passed; open slack (setup only); DRC, LVS, IR, electrical pass; own clock check fails on clk_adc skew 0.627 ns at the slow corner; every other own check passes"
base-f9a1677,detailed placement,-0.160,-0.518,-0.358,,,1407094,0.6129,"make cts of release 1.0's RTL on a new machine: same figures as the clean run of f57e671"
base-f9a1677,clock trees,-0.258,-11.061,0.036,,,,,"own clock check over every sink (placement parasitics, slow): clk_core 0.700, clk_adc 0.790, exchange 0.533 ns; output crossing excess 2.595 ns"
rel-10c7d21,detailed placement,-0.288,-4.206,-0.355,,,1403758,0.6122,"clean clone of f56d2ed (RTL of 42c149d), from synthesis: 172,864 cells, 6,742 flops"
rel-10c7d21,clock trees,-0.204,-12.918,0.016,,,,,
rel-10c7d21,global route,-1.232,-1248.1,-0.005,0,,,,first route -1.263
rel-10c7d21,detailed route,,,,,0,,,216 antenna nets
rel-10c7d21,routed eco,-0.585,-293.8,0.050,,0,,,"first extraction -1.311 (142 slew pins); stage stopped once on a twin leaf's net name (mended in 10c7d21); 288 cells, 448 nets routed again"
rel-10c7d21,finish,-0.637,-305.6,0.035,,0,1486580,0.6296,"1 slew pin over: u_sbuf.u_ram_1_odd A_DIN[11] 0.610 ns"
rel-10c7d21,sign-off checks run alone,-0.637,-305.6,0.035,,,,,"slack open (1,325 of 13,999 endpoints); electrical fails on A_DIN[11] 0.6104 against 0.5952; clocks, routing, antenna, parasitics, size pass; full sign-off not finished"
rel-10c7d21-s1,finish,-0.637,-305.6,0.035,,0,1486589,0.6296,"630fd2b's last stage on a copy of rel-10c7d21: A_DIN[11] driver upsized to buf_8; no slew pin over; sign-off electrical passes, slack open"
rel-8f3e18e,sign-off,-0.637,-305.6,0.035,,0,1486589,0.6296,"main's last stage on rel-10c7d21: SIGNOFF OPEN, slack only (1,325 of 13,999); DRC passes; own clock check fails (clk_adc 0.730); strict antenna could not save its report"
rel-10c7d21-s2,finish,-0.281,-20.4,0.035,,0,1489332,0.6302,"setup sizing inside an incremental global route on a copy: 634 cells, 1,573 nets rerouted, 14 nets over the antenna ratio"
rel-4655820,global route,-1.302,-1241.0,-0.014,0,,,,"A_CLK pins on time, B_CLK led 0.3 ns"
rel-4655820,finish,-0.308,-13.2,0.019,,0,1490112,0.6303,"603 cells sized; one diode round (4 nets to 0)"
rel-4655820,sign-off,-0.308,-13.2,0.019,,0,1490112,0.6303,"SIGNOFF OPEN, slack only (226 of 13,999); own clock check: clk_adc 0.482, clk_scan shift 0.724 (fails), crossing excess 2.54"
rel-7d45752,detailed placement,-1.252,-156.5,-0.354,,,1519417,0.6365,"empty build folder at 7d45752 (the tracker mend): 182,109 cells, 81,160 logic cells"
rel-7d45752,clock trees,-1.275,-186.4,0.030,,,,,
rel-7d45752,global route,-2.497,-1527.6,-0.026,6,,,,"first route -2.422; worst from u_acs.pm_n through the winner's set-bit count into u_track phase_by_pred"
rel-7d45752,routed eco,-1.840,-604.0,-0.003,,0,,,
rel-7d45752,finish,-1.674,-348.7,0.020,,0,1618592,0.6574,"977 cells sized for setup; diode rounds 7 and 1 nets to none"
rel-7d45752,sign-off,-1.674,-348.7,0.004,,0,1618592,0.6574,"SIGNOFF OPEN, slack only (602 of 14,476); own clock check fails: clk_adc 0.846 slow, 0.618 typ; crossing excess 2.62"
rel-3b530cc,detailed placement,-0.597,-47.2,-0.355,,,1493170,0.6310,"empty build folder at 3b530cc (moved phases picked by the winner's class, clamp beside the shifter): 182,426 cells, 81,321 logic cells"
rel-3b530cc,clock trees,-0.646,-64.3,0.031,,,,,"worst dec to the tracker update (omega, advance_n)"
rel-3b530cc,global route,-1.617,-1531.4,0.000,9,,,,first route -1.629
rel-3b530cc,routed eco,-1.002,-411.9,0.047,,0,,,"first extraction -1.454; 323 cells, 554 nets routed again; diode rounds 205, 11, 1 nets to none"
rel-3b530cc,finish,-1.050,-180.8,0.023,,0,1594065,0.6522,"980 cells sized for setup (TNS -411.9 to -180.8, WNS not improved); one diode round"
rel-3b530cc,sign-off,-1.050,-180.8,0.023,,0,1594065,0.6522,"SIGNOFF OPEN, slack only (540 of 14,475); own clock check fails only on the exchange skew (0.603 func slow); clk_scan shift 0.544 meets; crossing excess 2.58"
rel-f788a4e,detailed placement,-0.213,-3.147,-0.358,,,1504335,0.6333,"empty build folder at f788a4e (one-hot shifts and limit picks in the tracker bank, one-hot rank in the ACS): 187,355 instances, 83,818 logic cells"
rel-f788a4e,clock trees,-0.266,-15.234,0.030,,,,,"exchange flops 2.008 to 2.215 ns, no pads; write pointer led 0.341 ns"
rel-f788a4e,global route,-1.152,-1186.2,-0.067,0,,,,first route -1.159
rel-f788a4e,routed eco,-0.719,,,,0,,,"first extraction -0.910; 290 cells, 510 nets routed again; diode rounds 177, 8, 1 nets; -0.719 on the last stage's extraction"
rel-f788a4e,finish,-0.583,-33.9,0.021,,0,1602447,0.6540,"1,006 cells sized for setup (-0.719 to -0.504 estimated); diode rounds 6 and 1 nets to none"
trial-f788a4e-nosat,detailed placement,-0.269,-7.312,-0.357,,,1545170,0.6419,"make cts BUILD=build/test SYNTH_SAT_SWEEP=0 at f788a4e; clock trees -0.385, guide route -1.515 (a ripple carry of about 16 nand2 stages on the worst path); not routed on"
base-3e6ccfa-nosat,detailed placement,-0.384,-25.303,-0.356,,,1526491,0.6380,"make place THREADS=4 SYNTH_SAT_SWEEP=0 at 3e6ccfa (the RTL of rel-3b530cc): the bad input of check-place-timing"
