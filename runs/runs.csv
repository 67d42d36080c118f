run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane-01,wfc_lane,detailed placement,+168.2,0.0,+10.0,0.54% of tiles (placer),not run,2816.2
ci-01,wfc_lane,global placement,,,,,not run,
lane-02,wfc_lane,detailed placement,+189.1,0.0,+10.1,0.98% of tiles (placer),not run,2817.0
top-01,wfc_top,detailed placement,-69.2,-3727.9,-8.4,15.09% of tiles (placer),not run,4535.2
lane-03,wfc_lane,detailed placement,+180.1,0.0,+10.1,0.98% of tiles (placer),not run,2816.3
top-02,wfc_top,detailed placement,-8.7,-82.8,-14.1,15.33% of tiles (placer),not run,4501.9
top-03,wfc_top,timing repair in placement (stopped),,,,,not run,
lane-04,wfc_lane,detailed placement,+158.9,0.0,+10.1,1.60% of tiles (placer),not run,2808.5
top-04,wfc_top,detailed placement,+2.2,0.0,-8.0,15.27% of tiles (placer),not run,4492.2
lane-05,wfc_lane,detailed placement,+160.9,0.0,+10.2,1.68% of tiles (placer),not run,2809.9
top-05,wfc_top,global route,+12.3,0.0,-7.9,0 (global route),not run,4491.5
lane-06,wfc_lane,detailed placement,+170.4,0.0,+10.0,0.78% of tiles (placer),not run,3448.9
lane-07,wfc_lane,detailed placement,+173.9,0.0,+10.0,0.42% of tiles (placer),not run,3455.2
top-06,wfc_top,detailed placement,+8.6,0.0,-7.0,19.09% of tiles (placer),not run,4546.5
lane-08,wfc_lane,detailed placement,+130.5,0.0,+10.0,0.38% of tiles (placer),not run,3455.5
top-07,wfc_top,detailed placement,+5.2,0.0,-6.8,18.98% of tiles (placer),not run,4547.5
ci-02,wfc_lane,global placement,,,,,not run,
lane-r01,wfc_lane,detailed route (stock clock tree),,,repaired at global route,0 (global route),0 (router),3455.5
lane-09,wfc_lane,clock tree (stopped in global route),+98.5,0.0,-14.4 (scan_en),,not run,
lane-10,wfc_lane,detailed route (stopped),+97.2,0.0,+10.0,0 (global route),not run,
lane-11,wfc_lane,final database and full sign-off,+54.9,0.0,+3.6,0 (global route),0 (router and deck),3635.9
lane-12,wfc_lane,final database (sign-off in part),+44.1,0.0,+2.2,0 (global route),0 (router),3642.1
lane-13,wfc_lane,final database and full sign-off (SIGNOFF PASS),+95.3,0.0,+5.6,0 (global route),0 (router and deck),3589.4
top-08,wfc_top,final database and full sign-off (SIGNOFF FAIL),-13.7,-86.1 (func SS),-350.0 (shift SS removal),0 (global route),0 (router); 1185 DRC markers (M4.W.3),4766.3
lane-14,wfc_lane,full sign-off with the frozen limits (SIGNOFF PASS),+95.3,0.0,+5.6,0 (global route),0 (router and deck),3589.4
lane-15,wfc_lane,full sign-off after the top's RTL change (SIGNOFF PASS),+95.3,0.0,+5.6,0 (global route),0 (router and deck),3589.4
top-09,wfc_top,routed; signoff run without drc (SIGNOFF FAIL; ECO stopped),-20.8,,-70.3,0 (global route),0 (router); deck not run,4756.9
top-10,wfc_top,routed and ECO (first round); signoff run without coverage and mutants (SIGNOFF FAIL),-0.4,-0.4 (func SS),-4.0 (func FF),0 (global route),0 (router after the ECO); 1185 DRC markers (M4.W.3; tool row),4771
top-11,wfc_top,routed; ECO routing stopped (DRT-0206 at the partition's unobstructed edge); signoff --only parasitics,clocks,slack before the ECO,-31.9,,-4.6 (func FF),0 (global route),2 (router: M2 spacing at the partitions' edge),
signoff-01,wfc_lane,make signoff from a clean clone of 9696a4d: slew ECO stopped in legalisation (DPL-0033 on a resized cell that was locked),,,,0 (global route),,
signoff-02,wfc_lane,make signoff from a clean clone of d27d90c: final database and full sign-off (SIGNOFF PASS; lock not compared in that clone),,,,0 (global route),0 (router and deck),
signoff-02,wfc_top,make signoff from a clean clone of d27d90c: stopped in global routing when the machine stopped,,,,,,
signoff-03,wfc_lane,make signoff from a clean clone of d27d90c: final database and full sign-off (SIGNOFF PASS; --release SIGNOFF PASS),+86.7,0.0,+5.6,0 (global route),0 (router and deck),3589.4
signoff-03,wfc_top,make signoff from a clean clone of d27d90c: routed and ECO; full sign-off (SIGNOFF FAIL: the ECO left clk open and a short at the L's inner edge),+7.8 (clk net not extracted),0.0,+5.2 (shift FF),0 (global route),2 markers (router); open clk and 3 shorts (signoff routing); 1185 DRC markers (M4.W.3; tool row),4943.1
signoff-04,wfc_lane,make signoff of 9d111a9 on run signoff-03's build: every stage kept by digest; full sign-off (SIGNOFF PASS),+86.7,0.0,+5.6,0 (global route),0 (router and deck),3589.4
signoff-04,wfc_top,make signoff of 9d111a9 on run signoff-03's build: rebuilt from synthesis with pins on tracks; routed and ECO (three detailed-routing starts); sign-off stopped before its end (LVS and parasitics clean; slack: one hold miss),+15.9,0.0,-0.3 (scan_in[29] at FF),0 (global route),1 marker (router: M2 spacing of cfg_umax[4] at the notch); no short and no open port (own checks),
signoff-05,wfc_lane,make signoff of 12b2e72 on run signoff-04's build: every stage kept by digest; full sign-off (SIGNOFF PASS),+86.7,0.0,+5.6,0 (global route),0 (router and deck),3589.4
signoff-05,wfc_top,make eco-fix-top of 2feb4ea on run signoff-04's routed top then make signoff of 12b2e72: full sign-off (SIGNOFF FAIL on the slack and routing pending rows with nothing under them; mutants and drc open; no record),+15.9,0.0,+9.2 (FF every mode),0 (global route),0 markers (router); no open or short (signoff routing); 1185 DRC markers (M4.W.3; tool row),4932.6
signoff-06,wfc_lane,make signoff from a clean clone of b2b2eee at 14 threads: final database and full sign-off (SIGNOFF PASS; --release SIGNOFF PASS),+86.7,0.0,+5.6,0 (global route),0 (router and deck),3589.4
signoff-06,wfc_top,make signoff from a clean clone of b2b2eee at 14 threads: routed; ECO; hold and notch ECO; full sign-off (SIGNOFF OPEN: mutants and drc open; --release SIGNOFF FAIL on those two),+15.9,0.0,+9.2 (FF every mode),0 (global route),0 markers (router); no open or short (signoff routing); 1185 DRC markers (M4.W.3; tool row),4932.6
top-12,wfc_top,clean clone: partition at b15376e; top at 4efb554 (notch strips in the floorplan) to final; ECO of cb8d88a on the own extraction (setup 15 ps and hold 2 ps margins); full sign-off (SIGNOFF FAIL on record only: cell area 4759 against 4932.6 recorded; mutants and drc open),+11.6,0.0,+2.7 (FF every mode),0 (global route),0 markers (router; main routing 0 after 19 passes); no open or short (signoff routing); 1185 DRC markers (M4.W.3; tool row),4759
signoff-07,wfc_lane,make signoff from a clean clone of a96e65f at 12 threads (release 1.1): final database and full sign-off (SIGNOFF PASS; --release SIGNOFF PASS),+86.7,0.0,+5.6,0 (global route),0 (router and deck),3589.4
signoff-07,wfc_top,make signoff from a clean clone of a96e65f at 12 threads (release 1.1): routed with no marker; ECO on the own extraction (no hold buffer); hold ECO (6 buffers); full sign-off (SIGNOFF OPEN: mutants and drc open; --release SIGNOFF FAIL on those two),+11.6,0.0,+2.7 (FF every mode),0 (global route),0 markers (router); no open or short (signoff routing); 1185 DRC markers (M4.W.3; tool row),4759.0
signoff-08,wfc_top,make signoff from a clean clone of dee5677 at 12 threads (top built with the rewritten partition views): routed with no marker; eco-top routing in two starts (DRT-1231); stopped at eco-fix-top (partition bus pin not found),,,,0 (global route),0 markers (router),
signoff-09,wfc_lane,make signoff from a clean clone of 3c6e838 at 12 threads: final database and full sign-off (SIGNOFF PASS),+86.7,0.0,+5.6,0 (global route),0 (router and deck),3589.4
signoff-09,wfc_top,make signoff from a clean clone of 3c6e838 at 12 threads (top built with the rewritten partition views): eco-top routing in two starts (DRT-1231); 16 ECO delay buffers; full sign-off (SIGNOFF OPEN: mutants and drc open); own flat timing FAIL (skew 103.7 ps at SS; hold -1.0 ps in shift and capture at FF),+28.8,0.0,+3.2 (FF every mode),0 (global route),0 markers (router); 1185 DRC markers (M4.W.3; tool row),4773.0
signoff-10,wfc_top,make signoff of a clean clone of 6a8257a at 12 threads with signoff-09's partition placement kept by digest: routed with no marker after 19 passes; eco-top and eco-fix-top one routing start each (6 delay buffers); full sign-off (SIGNOFF OPEN: mutants and drc open); own checks PASS,+11.6,0.0,+0.6 (FF every mode; flat +1.2),0 (global route),0 markers (router); 1185 DRC markers (M4.W.3; tool row),4759
top-13,wfc_top,top built on the rewritten partition views with port buffers (copy of signoff-07's build; fd151b6 less its last changes): routed with no marker after 22 passes; eco-top routing in two starts (DRT-1231); 18 ECO delay buffers; flat timing FAIL (skew 109.4 ps at SS; hold -2.1 ps in shift and capture at FF),+16.8 (flat),,-2.1 (flat FF shift),0 (global route),0 markers (router),
top-14,wfc_top,fd151b6 from synthesis in the same folder: 6 markers at s_axis3_tdata[10] against a VDD strap's end through both ECO routings; each ECO routing in one start; 7 ECO delay buffers; flat timing PASS (skew 93.8 ps at SS and 78.7 ps at FF); make handoff PASS,+14.5 (flat),,+3.1 (flat FF every mode),0 (global route),6 markers (router),
signoff-11,wfc_lane,make signoff from a clean clone of b9e716e at 12 threads (release 1.2): final database and full sign-off (SIGNOFF PASS; --release SIGNOFF PASS),+86.7,0.0,+5.6,0 (global route),0 (router and deck),3589.4
signoff-11,wfc_top,make signoff from a clean clone of b9e716e at 12 threads (release 1.2): top on the rewritten views with 596 port buffers; routed with no marker after 8 passes; each ECO routing in one start (3 ECO delay buffers); full sign-off (SIGNOFF OPEN: mutants and drc open); flat skew 88.2 ps at SS; make handoff PASS,+5.5,0.0,+2.5 (FF every mode; flat +2.5),0 (global route),0 markers (router); 1139 DRC markers (M4.W.3; tool row),4840.4
signoff-12,wfc_lane,make signoff from a fresh clone of 2307ead at 12 threads (repaired register port; partition RTL unchanged): rebuilt from synthesis; full sign-off (SIGNOFF PASS); layout equal to release 1.2's,+86.7,0.0,+5.6,0 (global route),0 (router and deck),3589.4
signoff-12,wfc_top,make signoff from a fresh clone of 2307ead at 12 threads (repaired register port): routed without marker after the main detailed routing; eco-top setup -26.3 to +7.8 ps on its own extraction; its detailed routing stopped twice on DRT-1231 at scan-enable pins and its third start routed with no marker; run stopped before eco-fix-top (no sign-off),-26.3 (eco extraction before repair),,-5.8 (eco extraction),0 (global route),0 markers (main routing),
signoff-13,wfc_lane,make signoff of b7c7572 on signoff-12's build (stages kept): full sign-off (SIGNOFF PASS),+86.7,0.0,+5.6,0 (global route),0 (router and deck),3589.4
signoff-13,wfc_top,make signoff of b7c7572 on signoff-12's build: eco-fix-top 3 delay buffers in one routing start; full sign-off (SIGNOFF OPEN: mutants and drc open); own flat timing FAIL (skew 102.7 ps at SS),+24.9,0.0,+2.0 (FF every mode; flat +2.0),0 (global route),0 markers (router); 1025 DRC markers (M4.W.3; tool row),4926.1
signoff-14,wfc_lane,make signoff of f077321 on signoff-13's build (stages kept; views written again): full sign-off (SIGNOFF PASS),+86.7,0.0,+5.6,0 (global route),0 (router and deck),3589.4
signoff-14,wfc_top,make signoff of f077321 on signoff-13's build: eco-clock-top (14 SLVT swaps on the lane clock feeds; no wire changed); full sign-off (SIGNOFF OPEN: mutants and drc open); own checks PASS (flat skew 85.3 ps at SS),+24.9,0.0,+2.0 (FF every mode; flat +2.0),0 (global route),0 markers (router); 1025 DRC markers (M4.W.3; tool row),4926.1
signoff-15,wfc_lane,make signoff of 52771b7 on signoff-14's build (partition kept; views written again) (release 1.3): full sign-off (SIGNOFF PASS; --release SIGNOFF PASS),+86.7,0.0,+5.6,0 (global route),0 (router and deck),3589.4
signoff-15,wfc_top,make signoff of 52771b7 (release 1.3): top from synthesis; routed without marker after six passes; each ECO routing in one start (2 delay buffers; 14 SLVT clock-feed swaps); full sign-off (SIGNOFF OPEN: mutants and drc open); own checks PASS (flat skew 86.5 ps at SS); make handoff FAIL (top timing read-backs crash),+16.3,0.0,+4.5 (FF every mode; flat +4.5),0 (global route),0 markers (router); 1025 DRC markers (M4.W.3; tool row),4904.6
release-1.3-handoff,wfc_top,make handoff and make chains of ef21a0b on run signoff-15's final databases (release 1.3): every view written; every read-back PASS (partition pins within 1.3 ps of flat timing in func and mbist at SS and FF; stitched views within 0.2 ps; top endpoints within 0.1 ps); chain table of the final netlists,+16.3 (views and flat),,+4.5 (views and flat FF),,,
