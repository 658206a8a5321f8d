run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,2026-12-20,4a96a33,azp_engine,synthesis,,,,,,990441,72099 cells at FFT_LENGTH 16 (area includes both SRAMs)
002,2026-12-20,4a96a33,azp_engine,3_2_place_repair,-14.272,-1371.883,-0.427,,,1024733,repair_timing stopped; oscillator sine-table path 20.8 ns
003,2026-12-20,4a96a33+wt,azp_engine,3_3_place,-1.146,-27.445,-0.420,,,782563,revised engine RTL (uncommitted diff 62fec5b82b); repair bounded to 100 iterations
004,2026-12-20,4a96a33+wt,azp_engine,3_3_place,-0.954,-15.165,-0.365,,,787000,sizing growth 1.08; utilization 50.4%; RTL working tree not pinned
005,2026-12-20,4a96a33+wt,azp_engine,3_3_place,-0.382,-3.883,-0.425,,,792441,RTL pinned (sources hash 877b160fbe); 55226 cells; utilization 50.4%
006,2026-12-20,4a96a33+wt,azp_engine,3_3_place,-0.321,-3.146,-0.399,,,792572,die width on the 100 um strap pitch; RTL pinned (877b160fbe); utilization 50.3%
007,2026-12-20,4a96a33+wt,azp_top,3_3_place,-0.813,-48.704,-0.251,,,213341,die 3010 x 3152 um; no port buffers; worst from out_ready into u_merge
008,2026-12-20,4a96a33+wt,azp_top,3_3_place ir,,,,,,,static drop at taps: VDD_AZ 0.121% VSS 1.087% VDD_AO 9.779% (limit 1.2%)
009,2026-12-20,4a96a33+wt,azp_engine,3_3_place,-0.296,-3.148,-0.399,,,794274,port buffers; utilization 50.4%; RTL pinned (877b160fbe)
009,2026-12-20,4a96a33+wt,azp_top,3_3_place,-0.500,-18.680,-0.251,,,208351,port buffers; worst in_valid to u_distributor.in_ready; IR VDD_AO 8.957% VSS 1.087% VDD_AZ 0.121%
010,2026-12-20,3075acc,azp_engine,3_3_place,-0.502,-7.449,-0.342,,,749088,45857 synthesized cells; die 1360.00 x 1285.20 um; utilization 50.1%
010,2026-12-20,3075acc,azp_top,3_3_place,-0.256,-1.034,-0.426,,,178417,die 3010 x 3031 um; IR VDD_AZ 0.121% VSS 1.104% VDD_AO 6.797% (limit 1.2%)
011,2026-12-20,c3347ec,both,mutants,,,,,,,top 28/30 and 17/20; engine 25/30 and 19/20 (pending); top coverage 98.5% lines 98.2% branches
011,2026-12-20,e598447,azp_engine,mutants,,,,,,,engine 26/30 and 19/20; coverage 100% lines 100% branches
012,2026-12-20,3075acc,azp_top,3_3_place ir,,,,,,,margin straps and spread taps; at 300/30 mW: VDD_AZ 0.387% VDD_AO 0.615% VSS 1.267% (clock-gate node; 0.611% without); die 3010 x 3089 um
012,2026-12-20,3075acc,azp_engine,3_3_place,-0.502,-7.449,-0.342,,,749102,scan port buffers; global placement as its own stage
012,2026-12-20,3075acc,azp_top,3_3_place,-0.343,-0.343,-0.422,,,178250,new die; worst in_valid to u_distributor.in_ready
013,2026-12-20,e598447,azp_engine,3_3_place,0.052,0.000,-0.360,,,750708,RTL timing fixes; 49965 cells; utilization 50.2%
013,2026-12-20,e598447,azp_top,3_3_place,0.009,0.000,-0.193,,,183100,die 3010 x 3089 um; IR at 300/30 mW: VDD_AZ 0.387% VDD_AO 0.258% VSS 1.111%
031,2026-12-20,3586509,azp_top,own checks,,,,,,,UPF check 119 of 119 on the synthesized top; four-state RTL run passes (2059 flops; 6 groups); bad inputs fail as required
032,2026-12-20,e598447,both,logic checks,,,,,,,size and structure pass; top crossings unlisted; engine gatesim failed from random starts and was fixed in 9e2f33d
014,2026-12-20,e598447,azp_engine,3_3_place,0.039,0.000,-0.344,,,759094,scan chains stitched at global placement: 1330/1330/1330/1331 flops; scan_en free in the flow; 51110 cells; utilization 50.7%
014,2026-12-20,e598447,azp_top,3_3_place,0.000,0.000,-0.161,,,185994,chains 16-18 619 flops each (clk) and 19 202 flops (ring_clk); 7937 cells
015,2026-12-20,e598447,azp_engine,4_1_cts,-0.065,-0.065,0.017,,,809692,buf_4/buf_8 tree; insertion 2.209 ns slow 1.064 fast; register spread 0.390 ns; 258 hold buffers; utilization 53.7%
015,2026-12-20,e598447,azp_top,4_1_cts,-0.418,-0.828,0.023,,,241611,tree balanced to engine views (registers 4.883 ns slow); misses on merge clock-gate enables; 431 hold buffers; 9460 cells
016,2026-12-20,e598447,azp_top,5_1_grt,-22.918,,,0,,,first pass 4118 gcells over capacity around the parameter tables; cleared by 77 rip-up iterations and detours; repair stopped; no timing figure
016,2026-12-20,e598447,azp_engine,5_1_grt,-0.008,-0.008,0.040,0,,811472,global route with repair (500 iterations); hold at fast; 53241 cells; utilization 53.8%
017,2026-12-20,9e2f33d,azp_engine,5_1_grt,-0.099,-0.407,0.031,0,,813466,after tree +0.158/+0.030; insertion 2.213 ns slow; 53328 cells; utilization 53.9%; detailed route not rerun
017,2026-12-20,9e2f33d,azp_top,4_1_cts,-1.839,-3.815,0.027,,,231028,merge clock-gate enables from out_ready; insertion 4.870 ns slow against engine 4.758; 9560 cells; global route not run
033,2026-12-21,72f2ff9,azp_top,5_1_grt,0.008,0.000,-0.080,0,,,engine pin groups and tables below each column's pin-free middle; first-pass overflow 5355 against 41241 (run 016); converged in 11 passes at Metal2 0.5 Metal3 0.4
033,2026-12-21,2d06927,azp_engine,5_1_grt,-0.151,-0.684,0.032,0,,813466,new pin groups; insertion 2.404 ns slow (view after the tree)
034,2026-12-21,aeeb1da,azp_engine,6_final,0.177,0.000,0.033,0,0,813557,detailed route clean after 17 passes and two antenna rounds (77 diodes); ECO at RC max and min sized six buffers; 53377 cells; utilization 53.95%
035,2026-12-21,5585399,azp_top,6_final,0.038,0.000,-0.008,0,0,,ECO from -1.213 ns at RC max (43 buffers sized; 32 nets buffered; 901 nets routed again); sign-off timing: setup met and hold -0.008 ns at one endpoint
036,2026-12-21,308b1e7,azp_engine,signoff,0.177,0.000,0.033,0,0,813557,whole sign-off run: SIGNOFF OPEN (27 passed; mutants open); DRC pass in 7512 s
036,2026-12-21,308b1e7,azp_top,signoff,0.038,0.000,-0.008,0,,238680,whole sign-off run of the run-035 top: SIGNOFF FAIL; two DRC jobs stopped by the kernel for memory; 167184 TopVia2 off-grid markers in the back-end report
037,2026-12-21,98521a3,azp_top,6_final,0.072,0.000,0.021,0,,241050,rebuilt with isolation nets kept out of repair and two ECO rounds; UPF 119 of 119; four-state netlist pass; 6 antenna nets and 2 capacitance pins left; DRC not run
038,2026-12-21,d5c2f33,azp_top,signoff,0.072,0.000,0.021,0,167184,241048,whole sign-off run of the run-037 top: SIGNOFF FAIL (26 passed); drc failed only on 167184 TopVia2 off-grid markers (fixed in ef7a77e); engines black-boxed; main DRC rules only
039,2026-12-21,7393eb9,azp_top,6_final,0.011,0.000,0.029,0,0,,rebuilt from the grid with on-grid engine-pin vias and the new ECO steps; whole sign-off run on e211377 not ended (machine shut down in the extra-rules DRC); every other check passed but levels; strict antenna deck: 1 engine input at 1315
040,2026-12-21,fb8e447,azp_engine,signoff,0.175,0.000,0.032,0,0,813597,clean rebuild: equal to runs 033 and 034 up to the first ECO round; a second ECO round put 2 diodes on a net that the first left at antenna ratio 266; whole sign-off run SIGNOFF OPEN (27 passed; mutants open); DRC with extra rules in 5709 s
040,2026-12-21,fb8e447,azp_top,6_final,0.053,0.000,0.031,0,,240970,clean rebuild against the engine abstract with pin antenna areas; sign-off --only every check but drc lvs levels: 26 of 26 pass; whole run's drc and lvs not ended at the time of writing
041,2026-12-21,be01f34,azp_top,signoff,0.053,0.000,0.031,0,0,240974,whole sign-off run of the run-040 top: SIGNOFF OPEN (29 passed; open: levels from the engine's mutant row); drc with extra rules 0 markers in 11431 s; lvs 11 of 11; density not checked (no metal fill)
042,2026-12-21,d7d8cd6,azp_top,views,,,,,,,hand-off LEF (keep-out open on every layer; 188 pins with antenna areas) and Liberty views of the run-040 top one corner per session; engine views written again byte for byte equal
043,2026-12-22,e4e79b5,azp_engine,6_final,0.175,0.000,0.032,0,0,813597,ECO rounds again with buffers named after a bus bit renamed before extraction; views from the final database's own extraction: 0 unmatched-name warnings (48 a corner before)
043,2026-12-22,8c12f48,azp_top,6_final,0.176,0.000,0.031,0,0,236030,rebuilt from the grid: table SRAM clocks tapped beside their capture gates (read path +0.053 to +0.809 ns at sign-off); one supply port per net; whole second global route after repair (incremental route stopped with GRT-0228); third ECO round with small slew drivers sized
044,2026-12-22,652224c,azp_engine,signoff,0.175,0.000,0.032,0,0,813597,whole sign-off run without the extra DRC rules: SIGNOFF PASS (29 passed); mutants 26 of 30 with the engine bench's bank handover check; 2564 s with 5 jobs
044,2026-12-22,8c12f48,azp_top,signoff,0.176,0.000,0.031,0,0,236030,whole sign-off run without the extra DRC rules: SIGNOFF PASS (30 passed); levels read the engine's PASS; 1942 s with 6 jobs; own checks pass on the same data
045,2026-12-22,652224c,azp_engine,drc,,,,,0,,kit's extra DRC rules in a run of their own: pass (862 rules, 0 markers, 15726 s in one flat job); density rules: no window over a maximum, 12 minimum rules missed (no fill)
045,2026-12-22,8c12f48,azp_top,drc,,,,,,,density rules: no window over a maximum, 13 minimum rules missed (no fill); extra rules not run on this layout
046,2026-12-22,8c12f48,both,views,,,,,,,make handoff and handoff-check: every view of both levels read back (HANDOFF CHECK PASS); each read-back fails on its bad input
047,2026-12-22,813c7f5,azp_engine,signoff,0.175,0.000,0.032,0,0,,release candidate make signoff from a clean clone: SIGNOFF PASS (29 passed) after 858 s; engine built in 2174 s on 14 threads
047,2026-12-22,813c7f5,azp_top,signoff,0.080,0.000,0.030,0,0,,release candidate: SIGNOFF FAIL (29 passed) on antenna: net2748 at 292.14 on Metal4 after three ECO rounds; strict deck fails on the same net (293.1); every other own check passes
048,2026-12-22,18cacb0,azp_engine,signoff,0.175,0.000,0.032,0,0,,release candidate make signoff from a clean clone (1 h 47 min in all): SIGNOFF PASS (29 passed) after 898 s; engine built in 2468 s on 14 threads
048,2026-12-22,18cacb0,azp_top,signoff,0.080,0.000,0.032,0,0,,release candidate: SIGNOFF FAIL (29 passed) on antenna: the fourth ECO round moved net2748's miss to a clock gate SCE (205.64 on Metal3); strict deck passes (6 within 220); every other own check passes
049,2026-12-22,0cf47e7,azp_engine,signoff,0.175,0.000,0.032,0,0,,release candidate make signoff: SIGNOFF PASS (29 passed) after 785 s; layout equal in content to run 048's
049,2026-12-22,0cf47e7,azp_top,6_final,0.080,0.000,0.032,0,,,fourth ECO round with a diode at every gate of the last antenna net: 0 antenna nets; run stopped in group 3: the diodes' names (5_6_eco_diode_N) are no Verilog identifiers and every reader of the final netlist failed
048,2026-12-22,18cacb0,both,drc,,,,,0,,kit's extra DRC rules in runs of their own with four jobs: engine pass (862 rules, 0 markers, 2121 s), top pass (862 rules, 0 markers, 4781 s)
050,2026-12-22,cd599a6,azp_engine,signoff,0.175,0.000,0.032,0,0,813600,release candidate make signoff from a clean clone (6474 s, 25 of 25 steps passed): SIGNOFF PASS (29 passed); layout equal in content to run 048's; --release fails on mutants (24 of 30 with the design's own bench)
050,2026-12-22,cd599a6,azp_top,signoff,0.080,0.000,0.032,0,0,235968,release candidate: SIGNOFF PASS (30 passed); fourth ECO round left 0 antenna nets; strict deck pass (4 within 220); every own check passes; --release fails only on levels (the engine's release verdict)
050,2026-12-22,cd599a6,both,drc,,,,,0,,kit's extra DRC rules on the run-050 top in a run of their own: pass (862 rules, 0 markers, 4451 s with four jobs); density rules on the run-050 engine: no window over a maximum, 12 minimum rules missed (no fill); top density run not ended
051,2026-12-23,96f0ba4,azp_engine,bench,,,,,,,engine's own bench as its design bench on a throwaway configuration: refused (bench/inside, the bank check's bind); without the bind 24 of 30 full and 19 of 20 control at release counting, coverage 100/100; configuration unchanged
051,2026-12-23,cd599a6,azp_top,drc,,,,,0,,density rules on the run-050 top in a run of its own (2219 s): no window over a maximum; 13 minimum rules missed (no fill); Activ 27.88% global
052,2026-12-23,cd2bb5f,azp_engine,6_final,0.294,0.000,0.034,0,,813657,decap cells before detailed route (39043 after thinning) and ECO setup margin 0.3 built in steps from the run-050 global route; fill trials timed with the fill grounded: no guard -0.096 ns on the run-050 engine; driver-slack guard at 0.85 ns +0.170 ns with Metal2 35.1%
052,2026-12-23,cd2bb5f,azp_top,6_final,0.304,0.000,0.028,0,,,top rebuilt on the new engine views: decap overlap of the fillers (DPL-0033) mended by a legalization; ECO to +0.304 ns; fill meets every density by the script's measure; flat timing with grounded fill -0.055 ns out of engine 3 before the boundary guard and -0.016 ns after
053,2026-12-23,15e80a9,azp_engine,signoff,0.294,0.000,0.034,0,0,813657,release 1.1 candidate make signoff from a clean clone: SIGNOFF PASS (29) with decap and fill; density misses only TM2.c; engine setup with its fill grounded +0.170 ns; --release fails on mutants (24 of 30); extra DRC rules pass (862, 0 markers)
053,2026-12-23,15e80a9,azp_top,signoff,0.304,0.000,0.028,0,0,,release 1.1 candidate: SIGNOFF PASS (30); own checks pass but fill-timing (flat -0.016 ns with grounded fill); density misses M2.j (34.81%); with the f3fd116 fill guard on the same layout density passes (Metal2 35.20%); with it flat fill timing -0.046 ns; extra DRC rules pass (862, 0 markers)
054,2026-12-23,615dc1b,azp_engine,6_final,0.326,0.000,0.034,0,,,ECO rounds of the run-053 engine redone with drivers sized for the fill (drive-1 cells on nets over 80 fF to drive 2; small buffers on paths under 0.5 ns to buf_4; setup margin 0.4 ns); first round stopped with DPL-0036 until neighbours of resized cells could move; engine with its fill grounded +0.255 ns (floor 0.175)
054,2026-12-23,615dc1b,azp_top,6_final,0.508,0.000,0.018,0,,,top ECO rounds redone the same way: four slew misses on engine_rst_n left (nand2b_2 driver) and one antenna net; flat timing with both fills grounded +0.267 ns (floor 0.080) and hold +0.028 ns; a fifth round with a buf_8 beside non-buffer slew drivers cleared them; ECO in an earlier state than the commit
055,2026-12-23,615dc1b,azp_engine,signoff,0.330,0.000,0.038,0,0,816005,release 1.1 candidate make signoff from a clean clone: SIGNOFF PASS (29); floorplan check fails on utilization 54.1% (sizing for the fill added 2348 um2); with its fill grounded +0.255 ns; density misses only TM2.c; extra DRC rules fail M2Fil.a1 and M2Fil.b at 8 points (4.0 um fill boxes); --release fails on mutants (24 of 30)
055,2026-12-23,615dc1b,azp_top,signoff,0.476,0.000,0.035,0,0,240593,release 1.1 candidate: SIGNOFF PASS (30); every own check but the floorplan check passes; flat with both fills grounded +0.269 ns and hold +0.035 ns; density passes every rule (Metal2 37.60%); --release fails only on levels
056,2026-12-23,5ac9468,azp_engine,6_final,0.325,0.000,0.036,0,0,814544,engine ECO rounds of run 055 redone with ECO_WEAK_BUFFER=sg13g2_buf_2 and ECO_WEAK_DRIVER_LOAD_FF=100 and 3.9 um Metal2/Metal3 fill boxes: utilization 54.01% (887 um2 over run 053); one antenna net left after the third round; extra DRC rules pass with 3.9 um fill boxes (862, 0 markers); with its fill grounded +0.249 ns
057,2026-12-23,a459ee6,azp_engine,6_final,0.330,0.000,0.035,0,,814197,engine ECO rounds of run 055 redone with ECO_WEAK_BUFFER and ECO_PATH_BUFFER sg13g2_buf_2 and ECO_WEAK_DRIVER_LOAD_FF=100: utilization 53.99% (floorplan check passes); no antenna net left; with its fill grounded the engine falls to +0.168 ns (floor 0.175) and flat to +0.163 ns
058,2026-12-23,b52763d,azp_engine,6_final,0.316,0.000,0.033,0,,813963,trial A: engine ECO rounds of run 055 redone with the engine's own settings and a slack rule (drive-1 cells with over 1.0 ns left) in a working copy since taken out: utilization 53.98%; with its fill +0.240 ns but the bist_enable port buffer 0.32 pF over 0.30 and a store SRAM A_DIN pin 0.63 ns over 0.60 in every engine
058,2026-12-23,cc21fb1,azp_engine,6_final,0.325,0.000,0.037,0,,814241,trial B: engine ECO rounds of run 055 redone with the flow of cc21fb1: utilization 53.99% (floorplan check limit 54%); no antenna net left; with its fill grounded +0.247 ns (floor 0.175) and flat +0.264 ns; no slew or capacitance miss
059,2026-12-23,cc21fb1,azp_engine,signoff,0.326,0.000,0.037,0,0,814241,release 1.1 candidate make signoff from a clean clone: engine SIGNOFF PASS (29) at 53.99% utilization; netlist and DEF equal to run 058 trial B
059,2026-12-23,cc21fb1,azp_top,5_4_eco,,,,,,,release 1.1 candidate stopped: the top's second ECO round stopped in the incremental global route with GRT-0232; rerun by hand with the route allowed to end congested (commit 4cf9700) it routed clean and the fourth round ended at +0.430 ns setup and +0.033 ns hold with no antenna net
060,2026-12-24,cc4ac19,azp_engine,signoff,0.326,0.000,0.037,0,0,814241,release 1.1 candidate make signoff from a clean clone: engine SIGNOFF PASS (28; lock not applicable in a clone) at 53.99% utilization; extra DRC 862 rules 0 markers; density only TM2.c; --release fails on mutants alone (24 of 30)
060,2026-12-24,cc4ac19,azp_top,5_5_eco,-4.093,,-0.990,,0,,release 1.1 candidate: the top's three ECO rounds left -2.368, -0.755 and -4.093 ns with 42, 92 and 118 slew misses; nets routed again on detours up to 1 mm (37, 59 and 133 nets over 200 um beyond their pins); stopped as not converging
061,2026-12-24,69722b6,azp_top,5_3_eco,0.120,,0.010,0,0,,first ECO round of run 060's top redone with a full global route after the incremental one: 4 nets with guides over 200 um beyond their pins (37 with the incremental route alone), 2 slew and 1 capacitance misses, 38 antenna nets; later rounds not run
062,2026-12-24,d730d55,azp_engine,signoff,0.326,0.000,0.037,0,0,814241,release 1.1 candidate make signoff from a clean clone: engine SIGNOFF PASS (28; lock not applicable in a clone); netlist and DEF equal to run 060 and GDS equal in content; density only TM2.c; --release fails on mutants alone (24 of 30)
062,2026-12-24,d730d55,azp_top,signoff,0.466,0.000,0.031,0,0,238570,release 1.1 candidate: four ECO rounds with a full global route converged (+0.120 +0.345 +0.283 +0.466 ns); SIGNOFF FAIL on antenna alone (net1510 at 222.71 on Metal4); flat with both fills grounded +0.264 ns and hold +0.036 ns; fourstate-netlist timed out at 1200 s beside the last group and passed alone in 978 s
062,2026-12-24,6c45ef8,azp_top,5_7_eco,0.466,,0.031,0,0,,fifth ECO round of the antenna kind by hand on run 060's database (rounds 1 to 4 equal to run 062's): 6 diodes and 18 nets routed again; no antenna net; no slew or capacitance miss
063,2026-12-24,6c45ef8,azp_top,signoff,0.466,0.000,0.031,0,0,238630,make signoff of 6c45ef8 on a build copied from run 062 after its fourth top round (not clean): fifth round 6 diodes and 18 nets; top SIGNOFF PASS (29); engine SIGNOFF PASS (28); every own check that ended passes; top density passes every rule (Activ 37.55%)
064,2026-12-24,b8dbd92,azp_engine,signoff,0.191,0.000,0.030,0,0,820566,repaired design on the kit's Liberty 0.1.4 with power over the full-rate window: make signoff from a clean clone of ce900d0 fast-forwarded to b8dbd92 (bench only) before sign-off; all checks pass but record (83.96 mW against 6.85) and the repeat with --record gives SIGNOFF PASS (28); utilization 54.4% fails the floorplan check; with its fill grounded +0.137 ns (floor 0.175)
064,2026-12-24,b8dbd92,azp_top,signoff,0.244,0.000,0.031,0,0,244837,same run: five ECO rounds +0.134 +0.243 +0.246 +0.238 +0.238 ns; all checks pass but record (351.9 mW against 39.4); flat +0.239 ns and +0.030 ns; combined drop 0.983% VDD_AZ at 1.25 times; strict antenna deck fails at 2 gate shapes of 250.4 inside parameter table 1's SRAM
065,2026-12-24,1f1fe4d,azp_engine,5_1_grt,-0.043,,0.030,,,,trial stopped at global route: the frozen outline with one-row south and north margins and the parameter clock gate moved beside its enable driver at placement; the tree builder moved the gate back to its registers (374 um from its enable) and the path was the worst after the tree at -0.043 ns (flow estimate)
065,2026-12-24,d09b941,azp_engine,signoff,0.303,0.000,0.031,0,0,818323,make signoff SIGNOFF_RECORD=--record from a clean clone: SIGNOFF PASS (28); utilization 53.6% (floorplan check passes); buffer beside the enable driver of 2 port-enabled clock gates; with its fill grounded +0.259 ns (floor 0.175); extra DRC 862 rules 0 markers (4297 s with two jobs); density misses only TM2.c (1009 s)
065,2026-12-24,d09b941,azp_top,signoff,0.198,0.000,0.030,0,0,247107,same run: SIGNOFF PASS (29); five ECO rounds +0.076 +0.195 +0.190 +0.194 +0.194 ns; 970 diodes (300 at the table SRAM inputs); flat +0.199 ns and +0.028 ns; with both fills +0.180 ns; combined drop 0.997% VDD_AZ; every own check passes but the strict antenna deck (2 gate shapes at 236.2 inside an engine store SRAM on Metal3)
066,2026-12-25,8d4e1cc,azp_engine,6_final,0.334,,0.031,0,,819098,engine alone to its GDS (make final-engine from a clean clone) with diodes beside the 174 driven store SRAM inputs: utilization 53.64%; the strict antenna deck on the engine's GDS alone passes (no gate shape over 200) where run 065's engine had 2 at 236.2; no sign-off or top run on it
067,2026-12-25,5183337,azp_engine,signoff,0.259,0.000,0.034,0,0,819098,make signoff SIGNOFF_RECORD=--record from a clean clone: SIGNOFF PASS (28); 174 diodes beside the store SRAMs' driven inputs; the same engine as run 066; extra DRC 862 rules 0 markers (3848 s with two jobs); density misses only TM2.c (817 s)
067,2026-12-25,5183337,azp_top,5_6_eco,0.325,,0.031,,,,same run stopped: the fourth ECO round's setup repair ended with signal 11 in the buffer-removal move (stitchTrees after RSZ-0075) at +0.325 ns (flow estimate); every later step not run
068,2026-12-25,b4730b8,azp_engine,signoff,0.259,0.000,0.034,0,0,819098,make signoff SIGNOFF_RECORD=--record from a clean clone: SIGNOFF PASS (28); the engine of run 067 (same final database; GDS equal by strmcmp); utilization 53.6%; with its fill grounded +0.207 ns (floor 0.175)
068,2026-12-25,b4730b8,azp_top,signoff,0.311,0.000,0.033,0,0,246140,same run: SIGNOFF PASS (29) and 28 of 28 steps; ECO rounds +0.266 +0.330 +0.325 +0.330 +0.330 ns with the two antenna rounds skipping buffer removal; strict antenna deck passes (0 gate shapes over 200); flat +0.312 ns and +0.030 ns; with both fills +0.291 ns; combined drop 1.026% VDD_AZ; top extra DRC 862 rules 0 markers (3490 s with two jobs) and density passes (1190 s) in runs of their own
