run,date,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2),cells
synth_mac14_01,2026-12-23,ff928fc,synthesis,-0.055,-189.3,n/a,n/a,n/a,62727,148599
synth_mac7_01,2026-12-23,ff928fc,synthesis,0.006,-79.4,n/a,n/a,n/a,56992,112553
synth_mac28_01,2026-12-23,ff928fc,synthesis,-0.068,-371.7,n/a,n/a,n/a,74539,226043
place_mac14_01,2026-12-23,ab15334,placement,-0.0052,-0.0121,0.0022,n/a,n/a,66286,163373
place_mac14_02,2026-12-23,ab15334,placement,-0.0251,-0.1749,n/a,0,n/a,66391,164164
place_mac14_03,2026-12-23,ab15334,placement,-0.0787,-14.7366,n/a,n/a,n/a,66531,167296
place_mac14_04,2026-12-23,ab15334,placement,-0.0304,-0.1604,n/a,0,n/a,66268,162673
place_mac14_05,2026-12-23,37b779d,placement,0.0011,0.0000,0.0019,0,n/a,66267,162564
place_mac14_06,2026-12-23,9896d3a,placement,-0.0460,-1.7797,n/a,0,n/a,62300,136486
place_mac14_07,2026-12-23,9896d3a,placement,-0.0783,-4.9640,n/a,0,n/a,62267,136147
cts_mac14_01,2026-12-23,5ed0f37,clock tree,-0.0699,-7.6449,0.0002,n/a,n/a,63530,148426
cts_mac14_02,2026-12-23,5ed0f37,clock tree,-0.1329,-22.9016,n/a,0,n/a,62862,140049
cts_mac14_03,2026-12-23,5ed0f37,clock tree,-0.0702,-4.9040,0.0038,0,n/a,62881,139970
cts_mac14_04,2026-12-23,e0291ee,clock tree,-0.0584,-1.6274,0.0033,0,n/a,60366,125729
route_mac14_01,2026-12-23,ccf0ffc,routed,-0.0065,-0.0065,n/a,0,0,22688,144432
route_mac14_02,2026-12-23,ccf0ffc,routed,-0.0403,-0.7270,0.0043,0,0,22762,145386
route_mac14_04,2026-12-24,ccf0ffc,routed,0.0056,0.0000,0.0005,0,0,22715,145231
route_mac14_05,2026-12-24,1a0a7a1,routed and streamed,0.0382,0.0000,0.0008,0,0,20179,130643
synth_mac7_02,2026-12-24,245ddec,synthesis,0.001,n/a,n/a,n/a,n/a,52486,80545
synth_mac14_02,2026-12-24,245ddec,synthesis,0.012,n/a,n/a,n/a,n/a,57019,110386
synth_mac28_02,2026-12-24,245ddec,synthesis,-0.024,n/a,n/a,n/a,n/a,66125,168322
route_mac14_06,2026-12-24,beacee0,routed and streamed,0.0168,0.0000,0.0093,0,0,20210,131727
synth_mac7_03,2026-12-24,70aa45b,synthesis,n/a,n/a,n/a,n/a,n/a,13489,80533
route_mac7_01,2026-12-24,955ce55,routed and streamed,0.0081,0.0000,0.0094,0,0,14891,97348
route_mac7_02,2026-12-24,b296b1b,routed and streamed,0.0156,0.0000,0.0089,0,0,15040,99259
synth_mac7_04,2026-12-24,321c326,synthesis,n/a,n/a,n/a,n/a,n/a,13544,80604
route_mac7_03,2026-12-24,321c326,routed and streamed,0.0063,0.0000,0.0093,0,0,15103,99331
route_mac7_04,2026-12-24,f81b808,routed and streamed,0.0069,0.0000,0.0093,0,0,15116,99517
signoff_mac7_01,2026-12-24,0960111,signed off (SIGNOFF PASS),0.0049,0.0000,0.0072,0,0,15002,95597
release_mac7_01,2026-12-24,0960111,released (SIGNOFF PASS with --release),0.0049,0.0000,0.0072,0,0,15002,95597
hold_mac7_01,2026-12-24,be1cd3c,routed and streamed,0.0189,0.0000,0.0047,0,0,14980,99923
hold_mac7_02,2026-12-24,be1cd3c,routed and streamed,0.0258,0.0000,0.0044,0,0,14731,93902
hold_mac7_03,2026-12-24,be1cd3c,routed and streamed,0.0218,0.0000,0.0043,0,0,14618,93763
recover_mac7_04,2026-12-24,be1cd3c,routed and recovered,0.0200,0.0000,0.0043,0,0,14618,93763
route_mac7_05,2026-12-24,7c20433,routed and recovered,0.0200,0.0000,0.0060,0,0,14653,94360
signoff_mac7_02,2026-12-24,7c20433,stopped in sign-off (slew FAIL; setup +3.3 ps at sign-off),0.0033,0.0000,0.0045,0,0,n/a,n/a
route_mac7_06,2026-12-24,efbcd1f,routed and recovered,0.0200,0.0000,0.0046,0,0,14655,94368
signoff_mac7_03,2026-12-24,efbcd1f,signed off (SIGNOFF PASS),0.0204,0.0000,0.0046,0,0,14540,90448
release_mac7_02,2026-12-24,efbcd1f,released (SIGNOFF PASS with --release),0.0204,0.0000,0.0046,0,0,14540,90448
spares_mac7_01,2026-12-24,27bd424,routed and recovered (hold -0.8 ps after the ECO),0.0201,0.0000,-0.0008,0,0,14735,94875
spares_mac7_02,2026-12-24,27bd424,routed and recovered,0.0201,0.0000,0.0079,0,0,14778,95610
spares_mac7_03,2026-12-24,27bd424,routed and recovered,0.0170,0.0000,0.0051,0,0,14739,94932
spares_mac7_04,2026-12-24,27bd424,stopped in the recovery (slew miss left by the ECO),0.0242,0.0000,0.0008,0,0,14732,95076
spares_mac7_05,2026-12-24,27bd424,routed and recovered,0.0171,0.0000,0.0050,0,0,14733,95091
signoff_mac7_04,2026-12-25,912d3d3,signed off (SIGNOFF PASS; idle-power check failed on its own count),0.0172,0.0000,0.0050,0,0,14618,91171
release_mac7_03,2026-12-25,912d3d3,released (SIGNOFF PASS with --release),0.0172,0.0000,0.0050,0,0,14618,91171
ecosignoff_mac7_01,2026-12-25,289568e,release 1.3 sign-off run (SIGNOFF FAIL: slew on two tapped nets; stopped after ir),n/a,n/a,n/a,n/a,n/a,14618,91171
ecosignoff_mac7_02,2026-12-25,48e016a,release 1.3 sign-off run (SIGNOFF FAIL: one branch open in the extraction; stopped),n/a,n/a,n/a,n/a,n/a,14618,91171
ecosignoff_mac7_03,2026-12-25,e1b211c,release 1.3 sign-off run (SIGNOFF FAIL: three branches open in the extraction; stopped),n/a,n/a,n/a,n/a,n/a,14618,91171
ecosignoff_mac7_04,2026-12-25,67e7a64,release 1.3 sign-off run (SIGNOFF FAIL: one doubled V2 cut),0.0172,0.0000,0.0050,0,1,14618,91171
ecosignoff_mac7_05,2026-12-25,fb29f41,release 1.3 signed off (SIGNOFF PASS),0.0172,0.0000,0.0050,0,0,14618,91171
ecorelease_mac7_01,2026-12-25,fb29f41,release 1.3 released (SIGNOFF PASS with --release),0.0172,0.0000,0.0050,0,0,14618,91171
trial_1600_01,2026-12-25,e5ed384,placement (release 1.3 RTL at 625 ps),-0.1142,-22.918,0.0020,n/a,n/a,14502,94949
trial_1600_02,2026-12-25,e5ed384,placement (variant: 10 gate levels and a fourth transform stage),-0.0864,-9.976,0.0023,n/a,n/a,15790,99539
trial_1600_03,2026-12-25,e5ed384,placement (variant: 11 gate levels),-0.0743,-7.702,0.0021,n/a,n/a,15324,96965
trial_1600_04,2026-12-25,c5a886c,recovery (11 gate levels; no SLVT leakage price),0.0172,0.0000,0.0050,n/a,0,16032,102146
trial_1600_05,2026-12-25,e4ccbdb,recovery (with the band buffer change and 48 um spares),0.0170,0.0000,0.0051,n/a,0,16100,102713
trial_1600_06,2026-12-25,e4ccbdb,ECO (variant: synthesis at high effort; rejected),-0.0453,-10.242,0.0034,n/a,0,15660,97680
trial_1600_07,2026-12-25,de8b185,ECO (constant bits out of the stage registers; weigher stage),-0.0203,-0.207,0.0051,n/a,0,15465,100177
trial_1600_08,2026-12-25,de8b185,ECO (variant: 10 gate levels),-0.0328,n/a,0.0051,n/a,0,15668,101341
trial_1600_09,2026-12-25,de8b185,ECO (variant: 10 gate levels and four MAC multiplier stages),-0.0103,n/a,0.0050,n/a,0,16019,101438
trial_1600_10,2026-12-25,de8b185,recovery (variant: as 09 with the window band and repair settings),0.0170,0.0000,0.0051,n/a,0,16302,104608
trial_1600_11,2026-12-25,c2f491a,recovery (10 gate levels; three MAC stages; window band; sizing-only late ECO),0.0171,0.0000,0.0051,n/a,0,15630,101182
signoff_1600_01,2026-12-25,c2f491a,1.60 GHz sign-off run (SIGNOFF FAIL: frozen pins; power and ir find no workload),0.0170,0.0000,0.0051,0,0,15516,97262
signoff_1600_02,2026-12-25,74c453c,1.60 GHz sign-off run (SIGNOFF OPEN: power and ir find no workload; goal power_mw open),0.0170,0.0000,0.0052,0,0,15463,96248
ir_1600_01,2026-12-25,74c453c,power and ir of signoff_1600_02's layout under a scratch configuration (107.1 mW; 1.99% and 1.87%),n/a,n/a,n/a,n/a,n/a,15463,96248
power_1600_01,2026-12-25,5291f57,power probe (variant: BUFx4f for tree leaves and roots; not kept; 107.16 mW),0.0170,0.0000,0.0050,n/a,n/a,15607,100294
power_1600_02,2026-12-25,5291f57,power probe (variant: gated-net roots sized by load as in b03a51c; 105.92 mW),0.0170,0.0000,0.0051,n/a,n/a,15503,100085
power_1600_03,2026-12-25,b03a51c,power probe (entry adders isolated in the MAC cells and roots sized by load; 103.29 mW),0.0170,0.0000,0.0052,n/a,n/a,15603,101104
signoff_1600_03,2026-12-25,b03a51c,1.60 GHz sign-off from a clean checkout (SIGNOFF FAIL: one router violation left by the ECO; power 103.29 mW),0.0170,0.0000,0.0052,0,1,15488,97184
signoff_1600_04,2026-12-26,48948cb,1.60 GHz sign-off from a clean checkout (SIGNOFF PASS; every project check passed; power 103.30 mW),0.0170,0.0000,0.0052,0,0,15488,97184
release_1600_01,2026-12-26,48948cb,release run of signoff_1600_04's build (SIGNOFF PASS: 30 passed; record 21 of 21),0.0170,0.0000,0.0052,0,0,15488,97184
routecheck_1600_01,2026-12-26,e1b43e1,route check on faulty reports (old list PASS on 2 violations and -42.0/-7.5 ps; new list FAIL),n/a,n/a,n/a,n/a,n/a,n/a,n/a
clockcheck_1600_01,2026-12-26,15d4de7,clock check on the sign-off-matched extraction (repair_1600_01 PASS; clock buffers at RVT FAIL at 419.6 ps),n/a,n/a,n/a,n/a,n/a,n/a,n/a
repair_1600_01,2026-12-26,2b3eace,layout from the repaired RTL (make final gds views; ECO in 3 rounds; final DEF identical to signoff_1600_05's; area and cells from that run),0.0165,0.0000,0.0051,0,0,15646,96659
stopped_1600_01,2026-12-26,15d4de7,1.60 GHz sign-off from a clean checkout stopped after its design check failed (13 bench runs; at most 12),n/a,n/a,n/a,n/a,n/a,n/a,n/a
signoff_1600_05,2026-12-26,5014b4b,1.60 GHz sign-off from a clean checkout (SIGNOFF FAIL: RTL comparison found three u_pixel bits without a partner; every project check passed; power 104.25 mW),0.0166,0.0000,0.0051,0,0,15646,96659
rtlcheck_1600_01,2026-12-26,caa6334,sign-off's RTL comparison alone on signoff_1600_05's build with the three bits under [[retimed]] (PASS: 7 of 7),n/a,n/a,n/a,n/a,n/a,n/a,n/a
release_1600_02,2026-12-26,caa6334,release run of signoff_1600_05's build with the three bits under [[retimed]] (SIGNOFF PASS: 30 passed; record 21 of 21),0.0166,0.0000,0.0051,0,0,15646,96659
