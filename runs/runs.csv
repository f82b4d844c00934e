run,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
bank_clock_tree_nearest_net,l2pc_bank,clock tree (stopped in hold repair),-0.0383,-1.0173,-0.2134,,,9320,before 7a99c85
bank_clock_tree_buffer_limit,l2pc_bank,clock tree (RSZ-0060 in hold repair),-0.0088,-0.0208,-0.0875,,,,before 7a99c85
bank_clock_tree,l2pc_bank,clock tree,0.0088,0.0,0.0099,,,9884,7a99c85
top_clock_trunk_trial,l2pc_top,global route (stopped before detailed route),-0.2798,-2.9982,-0.0136,0,,153075,a2790ee
bank_route,l2pc_bank,detailed route (extracted),-0.0426,-0.0674,0.0054,0,0,9884,a2790ee
bank_eco_extracted_in_session,l2pc_bank,timing ECO (stopped at 1027610 router markers),-0.0426,-0.0674,0.0054,0,,,a2790ee
bank_finish,l2pc_bank,GDS,0.0030,0.0,0.0049,0,0,9921,0e2b588
bank_second_clock_tree,l2pc_bank,clock tree,0.0482,0.0,0.0100,,,9948,6fa5a50
bank_second_route,l2pc_bank,global route (DRT-0255 in detailed route),0.0135,0.0,0.0098,0,,,6fa5a50
bank_second_route_via_in_pin,l2pc_bank,global route (DRT-0073 in detailed route),0.0135,0.0,0.0098,0,,,89e1512
top_clock_tree,l2pc_top,clock tree,-0.0652,-0.1559,-0.0147,,,,89e1512
top_route_quarter_tracks,l2pc_top,global route (overflow),,,,442,,,89e1512
top_route,l2pc_top,global route (stopped in hold repair),-0.2128,-11.9458,-0.2493,0,,,89e1512
bank_third_route,l2pc_bank,detailed route (extracted; ECO running at landing),-0.0516,,0.0065,0,0,,3df7f5a
bank_third_eco,l2pc_bank,GDS (one ECO round),-0.0176,-0.0533,0.0061,0,0,10013,3df7f5a
bank_fourth_route_quarter,l2pc_bank,global route (overflow with port buffers at 0.25),,,,19,,,e959835
top_clock_tree_pad_trial,l2pc_top,clock tree (trial on 0266be6 placement),0.0023,0.0,0.0065,,,,ffc72e2
bank_fourth_finish,l2pc_bank,GDS and routed views (one ECO round),0.0195,0.0,0.0096,0,0,10031,b09dd70
top_route_third,l2pc_top,global route (DPL-0036 after repair),-0.2807,-10.0534,-0.1623,0,,,64ca382
bank_fourth_clock_eco,l2pc_bank,GDS and routed views (ECO with clock split),0.0206,0.0,0.0094,0,0,,51ac956
top_signoff_partial,l2pc_top,whole sign-off run without a top layout (6 pass; gatesim fails),,,,,,,51ac956
top_route_fourth,l2pc_top,detailed route (trial on the fourth bank's views; 0 markers),-0.1066,-0.4720,-0.0191,0,0,,6fde356
bank_resynthesized_route,l2pc_bank,detailed route stopped (24962-cell netlist of 6fde356; 12528 markers after three passes),-0.2180,-1.3934,0.0089,0,12528,10046,028a46f
bank_rebuild_00b0275,l2pc_bank,GDS and routed views; whole sign-off run SIGNOFF PASS (28 checks),0.0106,0.0,0.0094,0,0,,00b0275
top_route_fifth,l2pc_top,global route after repair (trial; detailed route running),-0.0517,-0.0963,0.0005,0,,,c881728
top_clock_tree,l2pc_top,clock tree (make's build; routing running),0.0001,0.0,-0.0135,,,154442,54b33ba
bank_assertion_rewrite,l2pc_bank,whole sign-off run SIGNOFF PASS (28 checks) on the rewritten arbiter assertions; netlist unchanged,0.0106,0.0,0.0094,0,0,,60b7306
top_clock_north_trial,l2pc_top,global route after repair (trial cts_north; own north clock branch),-0.0027,-0.0027,-0.0192,0,,,d9cf109
top_trial7_route,l2pc_top,detailed route stopped (5066 markers after six passes),-0.0027,-0.0027,-0.0192,0,5066,,d9cf109
top_signoff_trial,l2pc_top,whole sign-off run on the first routed trial (SIGNOFF FAIL; lvs shorts and ir open),-0.10665,-0.5439,-0.019482,0,0,,293a58e
top_build_71c4bf0,l2pc_top,global route after repair (make's build; detailed routing running),-0.0166,-0.1833,-0.0230,0,,154501,71c4bf0
top_build_71c4bf0_route,l2pc_top,detailed route running (5225 markers after four passes when the session's records were written),-0.0166,-0.1833,-0.0230,0,5225,154501,71c4bf0
top_place_hold_channels,l2pc_top,placement (make's build; channels held by fixed cells during global placement),0.0033,,,,,,8e78872
top_build_8e78872,l2pc_top,global route after repair (make's build; clock tree -0.0311 setup and -0.0124 hold),-0.0336,-0.3138,-0.0115,0,,,8e78872
top_build_8e78872_route,l2pc_top,detailed route ended by a machine shutdown (4334 markers after three passes),-0.0336,-0.3138,-0.0115,0,4334,,8e78872
top_trial_t9a,l2pc_top,detailed route ended by a machine shutdown (trial with the grid before 8e78872; 862 markers after eight passes),0.0016,,-0.0133,0,862,,8e78872
top_build_c9cad61,l2pc_top,clock tree (make's build on a new machine; same figures as that of 8e78872),-0.0311,-0.0732,-0.0124,,,,c9cad61
top_route_plain_trial,l2pc_top,global route after repair (trial; routing script of c9cad61; detailed route stopped),-0.0336,-0.3138,-0.0115,0,,,c9cad61
top_route_resistance_aware,l2pc_top,global route after repair (trials; resistance-aware global route; detailed route stopped at 6652 markers after two passes),0.0108,0.0,0.0100,0,6652,,c9cad61
bank_rebuild_c9cad61,l2pc_bank,whole sign-off run SIGNOFF PASS (28 checks) on make's build on a new machine,0.0106,0.0,0.0094,0,0,,c9cad61
top_route_c9cad61,l2pc_top,detailed route stopped after eight passes at 1588 markers (make's routing stage; global route after repair as in the trial),0.0108,0.0,0.0100,0,1588,,c9cad61
top_fence_legalization,l2pc_top,clock tree (fences lifted after global placement; placement +4.7 ps),-0.0002,-0.0002,-0.0131,,,154468,db64cd7
top_route_db64cd7,l2pc_top,detailed route stopped after two passes at 9276 markers (make's routing stage; global route converged at a track reserve of 0.10),0.0106,0.0,0.0097,0,9276,,db64cd7
top_west_edge_hold,l2pc_top,clock tree (relays and hold repair with delay cells; placement of db64cd7 +4.7 ps),0.0,0.0,-0.0101,,,154346,5f3581d
top_route_5f3581d,l2pc_top,detailed route clean after six passes (make's routing stage; extracted before the ECO),-0.0792,-1.7474,0.0006,0,0,,5f3581d
top_signoff_before_eco,l2pc_top,sign-off run of every check but drc on the routed top before its ECO (trial finish outside make),-0.1642,-1.969,0.0006,0,,,5f3581d
top_eco_access_stops,l2pc_top,ECO round 1 repaired (ECO's own timing before repair with the scan inputs' sign-off budget); its detailed routing stopped on pins without access point in three attempts,-0.1615,,0.0006,,,,fdc6381
top_eco_round1,l2pc_top,ECO round 1 routed clean with every net routed again; GDS and views; whole sign-off run with drc (make's build with ECO_ROUNDS=1),-0.3503,-11.15,0.0053,,0,154458,02a6d0e
top_eco_second_repair_trial,l2pc_top,trial of a second repair_design after the ECO's legalization (estimates only: global-route parasitics stopped with RSZ-0074; placement parasitics -204.3 ps setup),,,,,,,02a6d0e
top_wire_resistance_estimate,l2pc_top,routing stage's database timed with the resistances of 1281 long nets halved in a copy of its SPEF (estimate; slow corner with the scan inputs' budget),-0.0140,-0.1054,,,,,02a6d0e
top_eco_blocked_buffers_trial,l2pc_top,trial of the ECO with new buffers over banks removed and drivers sized up and the clock split at the widest gap (to a fresh global route; slew slack -388.7 ps against -507.4 ps),,,,,,,02a6d0e
top_eco_round1_224c87d,l2pc_top,ECO round 1 with the blocked buffers removed and the clock split at the widest gap; routed clean after seven passes; GDS and views (no sign-off run),-0.2474,-7.1828,0.0018,,0,154462,224c87d
top_signoff_224c87d,l2pc_top,whole sign-off run with drc on make's build of 224c87d (26 checks passed; slack and electrical open),-0.2474,-7.371,0.0018,,0,,224c87d
top_gr_flow_trial,l2pc_top,global route of the ECO database of 224c87d with every signal wire removed as the flow routes (estimate: slew slack -175.1 ps; no guide inside a bank),,,,0,,,224c87d
top_gr_channels_closed_trial,l2pc_top,the same with M2 M3 M5 closed in the channels (estimate: slew slack -143.7 ps; crossings on M7 down the channels),,,,0,,,224c87d
top_gr_banks_as_cells_trial,l2pc_top,the same with the bank master shown as a core cell (estimate: slew slack -68.9 ps; crossings straight over the banks on M7),,,,0,,,224c87d
top_eco_banks_open_m7_12threads,l2pc_top,ECO round 1 with the banks open on M7 at global route (cbbcc04; 12 threads): detailed routing at 2 markers on M7 after seven passes then killed for memory in its first stubborn-tiles pass,,,,0,2,,cbbcc04
top_eco_banks_open_m7_10threads,l2pc_top,the same on 10 threads (3c2eaaa): the same markers after seven passes; stubborn-tiles passes 7 and 11 left 2 on M7; stopped in pass 15 as not converging,,,,0,2,,3c2eaaa
top_eco_banks_open_m7_trial,l2pc_top,trial of the ECO of cbbcc04 on 12 threads with detailed routing stopped after six passes: 2 markers on M7 (net14518 and net10298 in the gap between a bank's supply straps); flow's extraction: setup -77.1 ps; 177 pins over the slew limit (-258.9 ps),-0.0771,,0.0011,0,2,,cbbcc04
top_gr_widened_straps_trial,l2pc_top,global route of that trial's database with every signal wire removed and the M7 supply straps widened by a wire's spacing (as aa1122a): no M7 guide over a bank without a usable track (3 before); M7 resources 3123338,,,,0,,,aa1122a
top_gr_open_banks_closed_channels_trial,l2pc_top,global route of that trial's database with the banks open and the straps widened and the channels closed on M2 M3 M5 (as 021184b): estimated slew slack -45.1 ps at 79 pins against -73.3 ps at 110 without the channels closed,,,,0,,,021184b
top_eco_021184b_round1,l2pc_top,ECO round 1 with the banks open and the straps widened and the channels closed at global route (138 nets over a bank on M7): detailed routing left 2 M6 shorts at u_bank1's west edge after 64 passes; flow's extraction: slew slack -201.5 ps,-0.0512,,0.0048,0,2,,021184b
top_gr_bank_edge_bands_trial,l2pc_top,global route of that round's database with M7 closed along the banks' west and east edges (as 84e3bb3): no guide below M7 inside a bank (2 before); estimated slew slack -32.2 ps against -45.1,,,,0,,,84e3bb3
top_eco_021184b_round2,l2pc_top,ECO round 2 of 021184b on round 1's extraction (204 cells new or resized; 135 nets over a bank on M7): the same 2 M6 shorts at u_bank1's west edge after 64 passes; flow's extraction: slew slack -163.2 ps; the stage then failed on its script changed under it (84e3bb3); kept by make under the same stamp,-0.0174,,0.0052,0,2,,021184b
top_signoff_021184b,l2pc_top,whole sign-off run with drc on make's build of 021184b after two ECO rounds (26 checks passed; routing failed on 2 M6 shorts; slack and electrical (78 pins) and record open),-0.0174,-0.0241,0.0053,,2,,021184b
top_gr_edge_columns_trial,l2pc_top,global route of 021184b's second round with every signal wire removed (84e3bb3's ECO global route): 132 guides on M2 to M6 longer than 30 um inside a bank row with the channels closed edge to edge; none with the regions widened 1.14 um into the banks (as ac36272); 275 nets over a bank on M7,,,,0,,,ac36272
top_eco_margin_probe,l2pc_top,repair_design on 021184b's second round with the flow's extraction: 10% margin resized 4 cells and inserted 24 buffers (place11129 left a BUFx2 at 318.8 ps); 20% resized 51 and inserted 114,,,,,,,ac36272
top_vt_swap_trial,l2pc_top,finishing stage of 3ac3c19 on a copy of 021184b's second round: 99 threshold-voltage swaps (slack bound in seconds: only paths below zero); flow's extraction after the fill: setup +4.0 ps; 29 pins over the slew limit,0.0040,0.0,0.0052,,,,3ac3c19
top_vt_swap_trial_signoff,l2pc_top,sign-off slack and electrical on that copy: setup -6.7 ps at scan_in[1] to u_bank0 (flow +4.0 ps); 29 pins over the slew limit at the slow corner,-0.0067,-0.0067,0.0052,,,,3ac3c19
top_vt_swap15_trial_signoff,l2pc_top,finishing stage of 6d8f7d7 (swap aimed at 15 ps: 133 swaps) on a copy of 021184b's second round and sign-off slack and electrical on it: all 36 timing items met (setup +4.9 ps; flow +15.5 ps); 29 pins over the slew limit at the slow corner,0.0049,0.0,0.0052,,,,6d8f7d7
top_eco_ac36272_round1,l2pc_top,ECO round 1 of ac36272 (channels closed into the banks' edge columns; 20% repair margin; 165 nets over a bank on M7): detailed routing clean after eight passes; flow's extraction: slew slack -21.6 ps at 5 spine drivers,-0.0219,,0.0041,0,0,,ac36272
top_eco_ac36272_round2,l2pc_top,ECO round 2 of ac36272 on round 1's extraction (197 cells new or resized; 167 nets over a bank on M7): detailed routing clean after seven passes; flow's extraction: slew slack -16.2 ps,0.0079,,0.0038,0,0,,ac36272
top_finish_61162b5,l2pc_top,make's finishing of 61162b5 on round 2: threshold-voltage swap of 8 cells (setup +7.9 to +23.0 ps; slew slack -16.2 to +4.9 ps; hold +3.8 ps unchanged); fill; extraction; GDS and views,0.0230,0.0,0.0038,,,154495,61162b5
top_signoff_61162b5_stopped,l2pc_top,whole sign-off run on make's build of 61162b5 stopped after 16 min once slack and electrical had passed every item and failed only on their pending rows,0.0152,,0.0038,,,,61162b5
top_signoff_61162b5,l2pc_top,whole sign-off run with drc and --record on make's build of 61162b5: SIGNOFF PASS (29 checks passed; frozen antenna rebuilt faults record not applicable); no slew or capacitance miss (worst 315.1 ps); routing clean; 292.60 mW,0.0152,0.0,0.0038,,0,,61162b5
top_place_view_tables_trial,l2pc_top,placement (trial outside make with the placed bank's table views of bf5c91c in place of the routed ones; worst path inside the request unit),-0.0019,-0.0019,0.0113,,,153516,bf5c91c
top_cts_view_tables_trial,l2pc_top,clock tree on that trial placement (not a measure: the placed bank's view gives 977.3 ps of clock latency),-0.2040,-83.5917,-0.3486,,,154756,bf5c91c
bank_rebuild_560b375,l2pc_bank,whole sign-off run SIGNOFF PASS (27 checks) on make's build from an empty build folder (views as tables of the input transition; same synthesis routing and ECO figures as before),0.0106,0.0,0.0094,0,0,,560b375
top_build_560b375_place,l2pc_top,placement (make's build from an empty build folder with the routed bank's table views; worst path inside the write-back unit),-0.0545,-0.2178,0.0112,,,153495,560b375
top_build_560b375_cts,l2pc_top,clock tree (29 lookup input flops short of hold at the fast corner),0.0001,0.0,-0.0094,,,154335,560b375
top_build_560b375_route,l2pc_top,detailed route clean (make's routing stage on 12 threads; 11:08 to 12:25),,,,0,0,,560b375
top_eco_560b375_round1,l2pc_top,ECO round 1 (169 nets over a bank on M7): flow's extraction setup -9.3 ps and hold -11.6 ps (fast) and slew slack -21.7 ps; not met; round 2 running when recorded,-0.0093,,-0.0116,0,,,560b375
bank_repairs_9406f20_place,l2pc_bank,placement (make's build from an empty build folder; RTL of b50b146; frozen core 52.3%),0.1093,0.0,-0.0102,,,9571,9406f20
bank_repairs_9406f20_cts,l2pc_bank,clock tree (hold +9.8 ps at the fast corner),0.0190,0.0,0.0098,,,10093,9406f20
bank_repairs_9406f20_route,l2pc_bank,detailed route clean after ten passes (15577 markers after the first); flow's extraction after routing,-0.0376,,0.0053,0,0,,9406f20
bank_repairs_9406f20_eco_round1,l2pc_bank,ECO round 1 (86 cells; five clock leaves split): met setup but fast hold -1.2 ps and one net at 404.1 ps against the 320 ps slew limit (status_victim_ready's flop); rounds restarted with b8fb391,0.0208,,-0.0012,0,,,9406f20
bank_repairs_eco_buffer_trial,l2pc_bank,ECO round 1 with b8fb391 (nine nets over the slew limit buffered beside their drivers; scan-enable nets weakened): slew slack -118.8 ps on 134 pins; change reverted at a5fcade,0.0229,,-0.0015,0,,,b8fb391
bank_build_9fc6b0b_route,l2pc_bank,detailed route clean after ten passes (make's build from an empty build folder on a new machine; the same markers and figures as 9406f20's build; 48 minutes on 8 threads); flow's extraction after routing,-0.0376,,0.0053,0,0,,9fc6b0b
bank_build_9fc6b0b_eco_round1,l2pc_bank,ECO round 1 of 49d4404 (86 cells; five clock leaves split; status_victim_ready's net buffered beside its SDFHx1 driver): slow setup +23.0 ps; fast hold -1.1 ps; slew slack +21.5 ps; not met,0.0230,,-0.0011,0,0,,9fc6b0b
bank_build_9fc6b0b_eco_round2,l2pc_bank,ECO round 2 (21 cells): met; slow setup +22.7 ps and hold +15.8 ps; fast hold +9.9 ps; slew slack +5.1 ps; capacitance slack 8.49 fF,0.0227,,0.0099,0,0,,9fc6b0b
bank_build_9fc6b0b_finish,l2pc_bank,finishing and routed views (no failing endpoint; 56% utilization),0.0227,0.0,0.0099,,,10124,9fc6b0b
bank_signoff_9fc6b0b,l2pc_bank,whole sign-off run with --record on make's build of 9fc6b0b: SIGNOFF FAIL (26 checks passed; mutants failed at 24 of 30 caught against 26; control 18 of 20 passed); setup +16.9 ps slow and hold +9.9 ps fast; 35.91 mW,0.0169,0.0,0.0099,,0,,9fc6b0b
top_build_9fc6b0b_place,l2pc_top,placement (make's build with the routed bank views of 9fc6b0b; worst path abort_record to update_req_ready inside the top),-0.0508,-0.5572,0.0115,,,153526,9fc6b0b
top_build_9fc6b0b_cts,l2pc_top,clock tree (one setup endpoint at the slow corner; 33 hold endpoints short at the fast corner),-0.0082,-0.0082,-0.0084,,,154361,9fc6b0b
top_build_9fc6b0b_route,l2pc_top,detailed route clean (12 threads; 14474 markers after the first pass; 56 minutes); flow's extraction after routing: slow setup -132.1 ps; slew slack -286.3 ps,-0.1321,,0.0061,0,0,,9fc6b0b
top_eco_9fc6b0b_round1,l2pc_top,ECO round 1 of 49d4404 (1342 cells; 911 nets over the slew limit buffered beside weak drivers; every signal wire routed again; detailed route clean after seven passes): slow setup -59.4 ps; fast hold -2.2 ps; slew slack -39.1 ps; not met,-0.0594,,-0.0022,0,0,,9fc6b0b
bank_signoff_f321b52,l2pc_bank,whole sign-off run without --record on make's build of 9fc6b0b with the bench of f321b52: SIGNOFF FAIL (26 checks passed; mutants 25 of 30 against 26; record failed on runs/signoff.csv holding 61162b5's figures),0.0169,0.0,0.0099,,0,,f321b52
bank_build_57baeb1,l2pc_bank,synthesis to routed views (make's build from an empty build folder on a new machine with 2.0 GHz cores; every stage's figures equal to those of 9fc6b0b's build; detailed route clean after ten passes in 1 h 40 min on 8 threads; ECO rounds of 86 and 21 cells; met; 56% utilization),0.0227,0.0,0.0099,0,0,10124,57baeb1
top_build_57baeb1_place,l2pc_top,placement (make's build with the routed bank views of 57baeb1; figures equal to those of 9fc6b0b's build),-0.0508,-0.5572,0.0115,,,153526,57baeb1
top_build_57baeb1_cts,l2pc_top,clock tree (figures equal to those of 9fc6b0b's build; one setup endpoint at the slow corner; 33 hold endpoints short at the fast corner),-0.0082,-0.0082,-0.0084,,,154361,57baeb1
bank_signoff_57baeb1,l2pc_bank,whole sign-off run without --record on make's build of 57baeb1: SIGNOFF FAIL (26 checks passed; mutants 25 of 30 against 26; record failed on runs/signoff.csv holding 61162b5's figures); setup +16.9 ps slow and hold +9.9 ps fast; 35.91 mW,0.0169,0.0,0.0099,,0,,57baeb1
bank_build_74ff185,l2pc_bank,synthesis to routed views (make's build from an empty build folder on a new machine with AMD EPYC cores; every stage's figures equal to those of the builds of 9fc6b0b and 57baeb1; detailed route clean in 58 min on 8 threads; ECO rounds of 86 and 21 cells; met; 56% utilization; 2 h 40 min in all),0.0227,0.0,0.0099,0,0,10124,74ff185
bank_signoff_6badfc6,l2pc_bank,whole sign-off run with --record on make's build of 74ff185 with the bank's own testbench as design bench: SIGNOFF FAIL (24 checks passed; gatesim and with it power and ir failed as every gate-level run stopped on scan_out not 0 in reset; mutants 28 of 30 and 18 of 20; figures not kept),0.0169,0.0,0.0099,,0,,6badfc6
bank_signoff_60a7d73,l2pc_bank,whole sign-off run with --record on make's build of 74ff185 with the bench of 60a7d73: SIGNOFF PASS (27 checks; mutants 28 of 30 and 18 of 20 by the bank's own testbench; IR drop 0.92%; 37.57 mW on the bench's traffic run),0.0169,0.0,0.0099,,0,,60a7d73
top_build_74ff185_place,l2pc_top,placement (make's build with the routed bank views of 74ff185; figures equal to those of the builds of 9fc6b0b and 57baeb1),-0.0508,-0.5572,0.0115,,,153526,74ff185
top_build_74ff185_cts,l2pc_top,clock tree (figures equal to those of the earlier builds; one setup endpoint at the slow corner; 33 hold endpoints short at the fast corner),-0.0082,-0.0082,-0.0084,,,154361,74ff185
top_build_74ff185_route,l2pc_top,detailed route with the open-bank global route of 57baeb1 (no overflow at a track reserve of 0.15; 172 nets cross a bank on M7; no marker after 54 min on 8 threads); flow's extraction: slow setup -34.9 ps; hold +17.3 ps slow and +1.6 ps fast; slew slack -91.1 ps at 922 nets on weak drivers,-0.0349,,0.0016,0,0,,74ff185
top_build_74ff185_eco1,l2pc_top,ECO round 1 (1212 cells new or resized; six clock leaves split; every signal net routed again with the open-bank global route; no marker after 63 min on 8 threads): slow setup -22.3 ps; fast hold -5.9 ps; slew slack -32.9 ps; not met,-0.0223,,-0.0059,0,0,,74ff185
bank_build_bf8b6cd,l2pc_bank,synthesis to routed views (make's build from an empty build folder on a new machine; every stage's figures equal to those of the build of 74ff185; ECO rounds of 86 and 21 cells; met; 2 h 1 min in all on 8 threads),0.0227,0.0,0.0099,0,0,10124,bf8b6cd
bank_signoff_bf8b6cd,l2pc_bank,whole sign-off run with --record on make's build of bf8b6cd (SIGNOFF PASS; 27 checks; figures equal to those of bank_signoff_60a7d73; 33 min at -j 4),0.016938,,0.009853,,,4293.42,bf8b6cd
top_build_bf8b6cd_cts,l2pc_top,clock tree (figures equal to those of the build of 74ff185),-0.0082,-0.0082,-0.0084,,,154361,bf8b6cd
top_build_bf8b6cd_route,l2pc_top,routing with a second repair on the open banks' global routes (before it: -42.9 ps setup and -47.5 ps slew slack on those routes; after it and a new open-bank global route: -20.9 ps and +19.1 ps); detailed route clean in 68 min on 12 threads; flow's extraction: slow setup -4.7 ps; fast hold +4.1 ps; slew slack -25.4 ps at 752 nets on weak drivers; seven clock nets over 52 ps,-0.0047,,0.0041,0,0,,bf8b6cd
top_build_bf8b6cd_eco1,l2pc_top,ECO round 1 (966 cells new or resized; seven clock leaves split; every signal net routed again; 69 min): slow setup -11.6 ps; fast hold +5.2 ps; slew slack -5.8 ps; two clock nets over 52 ps; not met,-0.0116,,0.0052,0,0,,bf8b6cd
top_build_bf8b6cd_eco2,l2pc_top,ECO round 2 (244 cells new or resized; every signal net routed again; 73 min): slow setup -15.2 ps; fast hold +3.2 ps; slew slack +0.5 ps; no clock net over 52 ps; not met (setup only),-0.0152,,0.0032,0,0,,bf8b6cd
top_signoff_04b80e2,l2pc_top,make signoff from a clean checkout of 04b80e2 (up to three ECO rounds then the threshold-voltage swap of 6d8f7d7): the top not signed off; figures from the run's failure lines (its logs are not here): slow setup -14.6 ps from u_encoder.final_pending to the enable of u_request.g_queue[1].u_queue_gate.u_icg; fast hold -0.288 ps in func and shift from lookup_req_lpa[31]; record: 288 excepted endpoints against 280 and 307.47 mW against 292.6,-0.014582,,-0.000288,,,,04b80e2
bank_build_30552cb,l2pc_bank,synthesis to routed views (make's build from an empty build folder on a new machine; every stage's figures equal to those of the builds of 74ff185 and bf8b6cd; ECO rounds of 86 and 21 cells; met; 3 h 52 min in all on 8 threads with other runs beside it),0.0227,0.0,0.0099,0,0,10124,30552cb
bank_signoff_30552cb,l2pc_bank,whole sign-off run with --record on make's build of 30552cb (SIGNOFF PASS; 27 checks; figures equal to those of bank_signoff_60a7d73; 27 min at -j 4),0.016938,,0.009853,,,4293.42,30552cb
top_build_30552cb_cts,l2pc_top,clock tree (synthesis 25555 cells; placement -50.8 ps; figures equal to those of the builds of 74ff185 and bf8b6cd),-0.0082,-0.0082,-0.0084,,,154361,30552cb
bank_vt_swap4_trial,l2pc_bank,scratch trial of the four-phase threshold-voltage swap of 64c7203 with the top's settings on the bank's routed database of make's build of 30552cb and its extraction: 5 swaps; setup and hold unchanged; slew slack +5.1 to +7.3 ps,0.0227,,0.0099,,,,64c7203
bank_vt_swap4_forced_trial,l2pc_bank,the same trial with the setup aim forced to 60 ps and the hold margin to 30 ps: 708 swaps; setup +60.3 ps; hold unchanged; clock phase undone (hold would have gone to +9.1 ps),0.0603,,0.0099,,,,64c7203
bank_build_6055599,l2pc_bank,synthesis to routed views (make's build from an empty build folder on a new machine; every stage's figures equal to those of the builds of 74ff185 and bf8b6cd and 30552cb; ECO rounds of 86 and 21 cells; met; 3 h 56 min in all on 8 threads),0.0227,0.0,0.0099,0,0,10124,6055599
bank_signoff_6055599,l2pc_bank,whole sign-off run with --record on make's build of 6055599 (SIGNOFF PASS; 27 checks; figures equal to those of bank_signoff_60a7d73; 28 min at -j 4),0.016938,,0.009853,,,4293.42,6055599
top_build_6055599_cts,l2pc_top,clock tree (synthesis 25555 cells; placement -50.8 ps; figures equal to those of the builds of 74ff185 and bf8b6cd and 30552cb; floorplan to clock tree 37 min),-0.0082,-0.0082,-0.0084,,,154361,6055599
top_build_6055599_route,l2pc_top,routing (stopped in detailed routing when the work stopped; the second repair on the open banks' global routes ended at slew slack +19.1 ps and capacitance slack 7.85 fF with 166 nets crossing a bank on M7; as in the builds of bf8b6cd and 30552cb),,,,,,,6055599
