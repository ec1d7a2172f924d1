run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,loop_slack_ns,record
01,d5cd9f9,synthesis,,,,,,573592,,01_first_synthesis.rst
02,d5cd9f9,detailed placement,-0.14,-0.58,,0,,625816,,02_first_placement.rst
03,d5cd9f9,routed and signed off,-1.683,-63.33,-0.122,0,0,844242,0.005 (clock tree),03_first_route.rst
04,6ee327a,clock tree,,,,,,,0.017,03_first_route.rst
05,6ee327a+,clock tree (ABC speed script),-1.097,-6.09,,,,,0.001,05_abc_speed_script.rst
06,1ebb720 (flow cbebae5),routed and signed off,-0.531,-25.04,-0.051,0,0 router,,-0.146 (routed; ideal clocks); 0.053 (clock tree; ideal clocks),06_routed_signoff.rst
07,0ebe405 (without the merger change),routed (sign-off timing only),-0.277,-0.713,-0.022,0,,,0.070,07_enables_and_repair.rst
07r,0ebe405 (without the merger change),post-route repair (sign-off timing only),-0.126,-0.178,0.009,0,,,0.554,07_enables_and_repair.rst
08,0ebe405 with repair of 4d96ce5,post-route repair and whole sign-off (one capacitance miss),0.067,0,0.022,0,0,884593,0.407,08_stall_flags_and_signoff.rst
09,cdea9fb,post-route repair and whole sign-off (one clock slew miss),0.055,0,0.010,0,0,881218,0.548,08_stall_flags_and_signoff.rst
10,see record,post-route repair; SIGNOFF PASS and own checks pass,0.054,0,0.010,0,0,881241,0.547,08_stall_flags_and_signoff.rst
ct1,f618e2f with flow/clock_hub.tcl at 0.5 ohm/um (dropped),global route,-0.07,-0.38,0.026,0,,,0.762 (global route),09_clock_tree.rst
11,f618e2f (clean clone),post-route repair; SIGNOFF PASS and own checks pass; repeats run 10 byte for byte,0.054,0,0.010,0,0,881241,0.547,10_clean_rebuild.rst
R-base,c920450 (base of run 11),signoff run --release on run 11's database; SIGNOFF PASS,0.054,0,0.010,0,0,881241,0.547,10_clean_rebuild.rst
E1,5ca9b7c,ECO on run 11's base (make signoff in the clean clone; sign-off in build/signoff/eco_phys); setup and frozen placement fail,-0.598,,0.060,0,,,,11_eco.rst
E2,5ca9b7c with the stage's second revision,ECO whole sign-off (R-eco); setup fails,-0.164,,0.0135,0,0,884440,,11_eco.rst
E3,see 11_eco.rst,ECO whole sign-off (R-eco3); only shot_ready misses,-0.125,,0.0134,0,0,884549,0.168,11_eco.rst
E4,6f15f03,ECO whole sign-off (R-eco4); SIGNOFF PASS and own checks pass,0.084,0,0.0128,0,0,884398,0.333,11_eco.rst
12,f08a86f (clean clone),make signoff: base SIGNOFF PASS and own checks pass; repeats run 11 byte for byte,0.054,0,0.010,0,0,881241,0.547,12_release.rst
12-eco,f08a86f (clean clone),make signoff: ECO SIGNOFF PASS and own checks pass; repeats R-eco4 byte for byte,0.084,0,0.0128,0,0,884398,0.333,12_release.rst
R12,f08a86f (run 12's databases),make release: signoff run --release on both revisions; SIGNOFF PASS on each,,,,,,,,12_release.rst
T-A4,6c4f870 (plan A; build/flow),ECO trial at global route on the spare base (flow estimate); setup fails,-1.523,-447.8,,,,,,13_spares.rst
T-B8,6c4f870 (plan B; build/flow_b),ECO trial at global route on the spare base (flow estimate); setup fails,-0.855,-87.2,,,,,,13_spares.rst
13-B,6c4f870 (plan B; build/flow_b),post-route repair and whole sign-off of the spare base; capacitance and record fail,0.075,0,0.0008,0,0,899660,0.565,13_spares.rst
13-B3,6c4f870 (plan B; build/flow_b_eco3),ECO as a change of metal only; sign-off logic timing layout; frozen passes; setup and hold fail,-0.652,,-0.002,0,,,,13_spares.rst
13-C,a8a62bc (plan C; build/flow_c repair2),post-route repair and whole sign-off of the spare base; all but record pass,0.027,0,0.008,0,0,902245,0.477,13_spares.rst
13-C-eco,6c4f870 (plan C first base; build/flow_c_eco),ECO with the hold stage; sign-off logic timing layout; hold passes; setup and shot_ready fail,-0.384,,,0,,,,13_spares.rst
14,09428e8 (clean clone),make signoff: base SIGNOFF PASS; own checks pass but routed loop slack,0.027,0,0.008,0,0,902245,0.477 (routed); 0.637 (global route),14_release.rst
14-eco,09428e8 (clean clone),make signoff: ECO as a change of metal only; SIGNOFF OPEN (setup and shot_ready pending); loop slack own check fails,-0.613,-97.38,0.017,0,0,902245,-0.474,14_release.rst
R14,09428e8 (run 14's databases),signoff run --release on both: base SIGNOFF PASS; ECO refused for its open items,,,,,,,,14_release.rst
T-D,21ed83c (plan D; build/flow_d),ECO trial on the tree-stage database (flow estimate); setup fails,-0.745,-72.66,,,,,,15_compact_block.rst
15-D,21ed83c (plan D; build/flow_d),post-route repair; sign-off timing and electrical; capacitance and port skew fail; loop slack under R10,0.088,,0.028,,,,0.439 (routed); 0.534 (global route),15_compact_block.rst
15-D-eco,21ed83c (plan D; build/flow_d),ECO as a change of metal only; sign-off timing frozen equiv; setup fails (44 endpoints),-0.321,-3.273,0.027,,,,,15_compact_block.rst
15-E,21ed83c + entry margin (plan E; /work/e1),post-route repair; sign-off timing; one setup endpoint and capacitance fail,-0.047,-0.047,0.028,,,,0.607 (routed); 0.756 (global route),15_compact_block.rst
15-E-eco,21ed83c + entry margin (plan E; /work/e1),ECO; sign-off timing frozen equiv; frozen and equiv pass; only the base's own path and capacitance fail,-0.048,-0.048,0.028,,,,,15_compact_block.rst
15-E3,dec1edc repair on plan E's routed base (build/flow_e3),post-route repair; sign-off timing passes,0.062,0,0.026,,,,0.612 (routed),15_compact_block.rst
15-E3-eco,dec1edc (build/flow_e3),ECO on that base; sign-off timing frozen equiv pass,0.062,0,0.026,,,,,15_compact_block.rst
16,dec1edc (clean clone),make signoff: base SIGNOFF PASS; every own check passes,0.062,0,0.026,0,0,900764,0.612 (routed); 0.756 (global route),16_release.rst
16-eco,dec1edc (clean clone),make signoff: ECO as a change of metal only; SIGNOFF PASS; every own check passes,0.062,0,0.026,0,0,900764,0.151,16_release.rst
R16,dec1edc (run 16's databases),make release: signoff run --release on both; base and ECO SIGNOFF PASS,,,,,,,,16_release.rst
17-rebuild,dec1edc (clean clone; /work/r17),make flow-repair flow-eco at 6 threads: release 1.1 rebuilt; placed and repaired base equal run 16's byte for byte,,,,,,,,17_clock_tree.rst
17-A,0e447d8 + own tree (trial on run 16's placed database),tree and global route; own tree of clk,-0.414,-1.68,0.036,0,,,0.509 (global route),17_clock_tree.rst
17-B,0e447d8 + own tree + sizing trim,tree and global route; trim dropped,-0.435,-2.53,,0,,,,17_clock_tree.rst
17-C,0e447d8 + own tree + capture gates early,tree and global route,-0.344,-1.05,0.046,0,,,0.688 (global route),17_clock_tree.rst
17-D,0e447d8 + own tree + capture gates and counter flops early,tree and global route,-0.263,-2.45,0.043,0,,,0.747 (global route),17_clock_tree.rst
17-E,ee8e6c2 (trial on run 16's placed database),tree and global route; the tree of release 1.2,-0.394,-8.07,0.090,0,,,0.759 (global route),17_clock_tree.rst
18,ee8e6c2 (clean clone),make signoff: base SIGNOFF PASS; every own check passes; release 1.2's tree,0.102,0,0.023,0,0,838536,0.766 (routed); 0.759 (global route),18_release.rst
18-eco,ee8e6c2 (clean clone),make signoff: ECO as a change of metal only; SIGNOFF PASS; every own check passes,0.102,0,0.022,0,0,838536,0.500,18_release.rst
R18,ee8e6c2 (run 18's databases),make release: signoff run --release on both; base and ECO SIGNOFF PASS,,,,,,,,18_release.rst
19-a,8a4a634 (clean clone),synthesis to post-route repair; ECO stage stopped (FLW-961: no spare inv_2),,,,0,,,0.322 (routed before repair); 0.503 (global route),19_reset_crossing.rst
19-b,da40ced (same folder),ECO on spares with two- and three-gate forms; sign-off stopped: ECO setup -1.135 ns through far spares; base IR feed points off the moved stripes,,,,,,,,19_reset_crossing.rst
19,f731b68 (19-a's stages; ECO again),make signoff: base SIGNOFF FAIL on the die-area goal alone (2925568 um2 against 2920000); every own check passes,0.055,0,0.033,0,0,842996,0.547 (routed); 0.503 (global route),19_reset_crossing.rst
19-eco,f731b68,make signoff: ECO as a change of metal only; SIGNOFF FAIL on the die-area goal alone,0.056,0,0.032,0,0,842996,0.208,19_reset_crossing.rst
19-open,90339b1 (run 19's databases),signoff run of both without --record with the die-area row pending: goals open; record failed against run 18's recorded figures (excepted_endpoints 2190 against 2242),,,,,,,,19_reset_crossing.rst
20,00281c5 (clean clone),make signoff with the core at the frozen outline: base SIGNOFF FAIL on electrical (u_clipper.o_x[21] at 304.7 fF); ECO SIGNOFF FAIL on slack and electrical (wait -0.558 ns; shot_ready -1.289 ns); die area 2911836 passes,0.009,0,0.023,0,0,843041,0.678 (routed); 0.331 (global route),20_frozen_outline.rst
20-eco,00281c5,ECO as a change of metal only: SIGNOFF FAIL on slack (shot_ready -1.289 ns) and electrical,-0.558,,0.024,0,0,843041,-0.558,20_frozen_outline.rst
20-t,3cbe91f (run 20's stages to detailed placement),trial: tree stage with 0.3 ns more loop margin to global route; its post-route repair stopped (FLW-0970: every net unwired),,,,0,,,0.584 (global route),20_frozen_outline.rst
21-a,63fc242 (clean clone),synthesis to post-route repair; stopped in the ECO stage: u_merger_b.u_out_gate enable -0.052 ns after the repair,,,,0,,,0.552 (global route),20_frozen_outline.rst
21,63fc242 to f1909e6 (clean clone; repair again at f1909e6),make signoff: base SIGNOFF PASS; every own check of the base passes,0.076,0,0.020,0,0,843411,0.737 (routed); 0.552 (global route),20_frozen_outline.rst
21-eco,b1bd65e (run 21's base stages),ECO as a change of metal only: SIGNOFF PASS; every own check passes (counter flops in the counters' block; a spare buffer for the intake entry gate's far load),0.014,0,0.025,0,0,843411,0.176,20_frozen_outline.rst
R21,b1bd65e (run 21's databases),signoff run --release on each revision in a run of its own: base and ECO SIGNOFF PASS,,,,,,,,20_frozen_outline.rst
22,290f366 to 0f335e7 (clean clone; stages through the tree at 290f366 with the same inputs),make signoff: base SIGNOFF PASS; every own check of the base passes; strict antenna check: no marker on either revision; 1153 diodes at the SRAMs,0.074,0,0.028,0,0,850730,0.768 (routed); 0.588 (global route),22_block_diodes.rst
22-eco-1,0f335e7 (run 22's base stages),ECO of 0f335e7 in run 22's make signoff: SIGNOFF FAIL on setup (shot_ready); four gates of the wait on weaker spares,-0.412,,0.028,0,0,,-0.104,22_block_diodes.rst
22-eco-2,ea47fc6 (a copy of run 22's base stages),ECO trial: stronger spares at assignment; read on the ECO stage's extraction only,-0.170,-0.613,0.028,,,,,22_block_diodes.rst
22-eco-3,ea47fc6 with every gate of the wait (a copy of run 22's base stages),ECO trial: stronger spares for every gate of the wait; read on the ECO stage's extraction only,-0.393,,0.028,,,,,22_block_diodes.rst
22-eco-4,0f335e7 with the exchange (a copy of run 22's base stages),ECO trial: stronger spares by exchange after placement; read on the ECO stage's extraction only,-0.047,-0.089,0.028,,,,,22_block_diodes.rst
22-eco,dcd45a3 (a copy of run 22's base stages),ECO as a change of metal only: SIGNOFF PASS; every own check passes (exchange of stronger spares; setup mend with three spare buffers),0.024,0,0.028,0,0,850730,0.213,22_block_diodes.rst
R22,0f335e7 (run 22's base database),signoff run --release on the base: SIGNOFF PASS; not run on the ECO revision,,,,,,,,22_block_diodes.rst
