run,commit,tables,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,note
001-size,a9c5065,5,synthesis,,,,,,37813,13989,,synthesized cells with macros; area includes macros
001-size,a9c5065,6,synthesis,,,,,,42326,16003,,synthesized cells with macros; area includes macros
001-size,a9c5065,7,synthesis,,,,,,46833,18011,,nearest 48000; NUM_TABLES set to 7
002-place,a9c5065,6,detailed placement,58.7,0,20.0,,,48453,7219,54.8,SS setup and FF hold with ideal clocks
003-place,d080bd6,7,detailed placement,79.1,0,19.9,,,53763,8007,54.8,SS setup and FF hold with ideal clocks; SS hold 42.2 ps
004-workload-rate,bdb1fd0,7,simulation of test=workload,,,,,,,,,training rate 0.7241 (8189 blocks in 11310 cycles); 0.6618 at six tables before the bank-bit fix of the testbench
005-ir-estimate,d080bd6,7,detailed placement,,,,,,53763,8007,54.8,static IR estimate 4.69% worst (VSS at the queue macros); table field 1.52% at a 50 um feed pitch
006-route,9edf76d,7,sign-off run 1 on the routed layout,67.6,0,-6.0,,771,57879,8301,56.0,SIGNOFF FAIL: IR 3.82%; DRC in the grid's stacked vias; 33 ports without a buffer; 17 unread APB inputs; bench test=ordering
006-route,9edf76d,7,sign-off run 2 on the routed layout,32.7,0,9.6,3,0,59109,8376,56.3,SIGNOFF PASS; IR 1.96%; clock insertion 301.7 ps and skew 66.5 ps at SS over every sink; 16 scan chains of 671 to 672 flops
007-b0,bdcc2f5,7,B0 timing ECO on the routed A0 layout and its sign-off,32.7,0,4.6,,0,59783,8425,56.4,SIGNOFF PASS; hold uncertainty 10 ps and data slew limit 120 ps; worst slew 104.5 ps at SS; 674 cells added (1.14%) and none moved or resized; B0 netlist equivalent to A0
008-closure,1d64bc6,7,global route with continuous M8 straps over the field,23.4,0,7.4,2,,59109,8376,55.8,IR estimate 0.68% at 50 um and 1.46% at 100 um feed pitch against 0.82% and 1.64% with M8 pieces over each macro (23.4 ps; 7.7 ps; 3 tracks)
008-closure,1d64bc6,7,make signoff attempt 1: A0 and B0 sign-off,32.6,0,11.0,,0,59109,8376,56.3,SIGNOFF FAIL at both levels on the record check alone (die_aspect not in runs/signoff.csv); own checks passed; A0 rebuilt before the ECO by a make fault
008-closure,d51f400,7,make signoff attempt 2: A0 sign-off,32.6,0,11.0,,0,59109,8376,56.3,SIGNOFF PASS (29 checks); IR 1.77% VDD and 1.20% VSS; own checks passed
008-closure,d51f400,7,make signoff attempt 2: B0 sign-off,32.6,0,6.1,,0,59784,8425,56.4,SIGNOFF PASS (30 checks); 675 cells added (1.14%) and none moved; worst slew 105.8 ps; B0 netlist equivalent to A0
009-unit-size,39ce13a,7,synthesis by unit,,,,,,47398,18041,,units kept as modules; 565 cells (1.2%) above the flat netlist; same 10750 registers; area includes macros
010-release,d51f400,7,first release run: signoff run --release on A0,32.6,0,11.0,,0,59109,8376,56.3,SIGNOFF PASS with --release (29 checks); stopped before B0 so that the release would hold make bench
010-release,6511006,7,release 1.0: make signoff and make handoff then signoff run --release on A0,32.6,0,11.0,2,0,59109,8376,56.3,SIGNOFF PASS with --release (29 checks); figures as run 008; hand-off views of both levels written and checked
010-release,6511006,7,release 1.0: signoff run --release on B0,32.6,0,6.1,,0,59784,8425,56.4,SIGNOFF PASS with --release (30 checks); 675 cells added (1.14%) and none moved; B0 pins and abstract equal to A0's
011-grade-closure,fbe6b9f,7,grade step 1 (A0 settings at 1000 ps): placement,45.3,0,-14.7,,,56015,8212,55.3,flow timing with ideal clocks; hold before repair at FF; retire pairing compare worst
011-grade-closure,fbe6b9f,7,grade step 1: final,7.5,0,9.5,4,0,64530,8821,57.0,flow timing; sign-off slack and clocks only: setup +17.5 ps and hold +9.4 ps
011-grade-closure,fbe6b9f,7,grade step 2 (LVT priced like RVT): final,-18.8,-30.5,7.2,,,65371,8905,57.3,failed; lane input queue to its allocation flag behind a hold buffer
011-grade-closure,fbe6b9f,7,grade step 3 (SLVT from synthesis): final,16.4,0,7.7,,,64690,8739,56.8,3.5% SLVT; SS leakage +3.8%
011-grade-closure,fbe6b9f,7,grade step 4 (synthesis aiming at 930 ps): final,14.0,0,4.3,,,67184,9035,57.6,power +4.3%; clock tree reach raised to 60 um to run
011-grade-closure,fbe6b9f,7,grade step 5 (steps 3 and 4): final,-6.4,-19.6,9.3,,,64932,8768,56.9,failed; base lane input queue to a slot behind a hold buffer
011-grade-closure,fbe6b9f,7,grade step 6 (LVT everywhere): final,11.1,0,7.2,,,73636,9207,58.1,failed; hold buffers 11.3% of cell area over the 10% cap
011-grade-closure,fbe6b9f,7,grade step 7 (threshold swap and sizing after global routing): final,33.2,0,14.3,2,0,65130,8886,57.2,kept; sign-off FAIL on crossings electrical and record; setup +43.3 ps hold +15.1 ps
011-grade-closure,fbe6b9f,7,grade step 8 (steps 3 and 7): final,24.2,0,13.3,,,65296,8795,56.9,not kept; 3.5% SLVT
011-grade-closure,9551005,7,grade sign-off with --record,35.1,0,12.8,2,0,65475,8919,57.3,SIGNOFF PASS (28 checks); reset outputs kept and transitions repaired after global routing; IR 2.07%; 120.2 mW
012-release,f055c68,7,release 1.1: make signoff with release runs on A0,32.6,0,11.0,2,0,59109,8376,56.3,SIGNOFF PASS with --release (29 checks); figures as runs 008 and 010
012-release,f055c68,7,release 1.1: make signoff with release runs on B0,32.6,0,6.1,,0,59784,8425,56.4,SIGNOFF PASS with --release (30 checks); 675 cells added (1.14%) and none moved
012-release,f055c68,7,release 1.1: make signoff with release runs on the 1.0 GHz grade,35.1,0,12.8,2,0,65475,8919,57.3,SIGNOFF PASS with --release (29 checks); figures as run 011; hand-off views of the three levels written and checked
013-c0-eco,pre-4ddc7f5,7,C0 ECO flow: repair before routing,-124.1,-2941.8,6.1,,0,59867,8435,55.9,flow timing after extraction; repair saw no wires on the new nets; 181 transition misses; not kept
013-c0-eco,01ae7b6,7,C0 ECO flow: edit routed and extracted then repaired,20.5,0,6.1,,0,59899,8437,56.4,flow timing; edit proved in two rounds; 357 added (0.60%) 242 removed 0 moved; 39 repair buffers
013-c0-eco,6fc876e,7,C0 sign-off (first),32.6,0,5.9,,0,59898,8437,56.4,SIGNOFF FAIL: electrical port_buffers on rst_n and record; 28 checks passed
013-c0-eco,008a694,7,C0 sign-off with --record,32.6,0,5.9,,0,59899,8437,56.4,SIGNOFF PASS (29 checks); IR 1.77%; 102.43 mW; worst data transition 113.4 ps
014-release,ffb502c,7,release 1.2: make signoff with release runs on A0,32.6,0,11.0,2,0,59109,8376,56.3,SIGNOFF PASS with --release (29 checks); figures as runs 008 and 012
014-release,ffb502c,7,release 1.2: make signoff with release runs on B0,32.6,0,6.1,,0,59784,8425,56.4,SIGNOFF PASS with --release (30 checks); figures as run 012
014-release,ffb502c,7,release 1.2: make signoff with release runs on the 1.0 GHz grade,35.1,0,12.8,2,0,65475,8919,57.3,SIGNOFF PASS with --release (29 checks); figures as run 012
014-release,ffb502c,7,release 1.2: make signoff with release runs on C0,32.6,0,5.9,,0,59899,8437,56.4,SIGNOFF PASS with --release (30 checks); 357 added (0.60%) 242 removed 0 moved; hand-off views of the four levels written and checked
015-c0-hash-order,71de8c6,7,C0 sign-off with --record after the hash-order fix,32.6,0,5.9,,0,59899,8438,56.4,SIGNOFF PASS (29 checks); 357 added 242 removed 0 moved; worst data transition 115.4 ps
016-c0-point-order,33c62ed,7,C0 sign-off with --record after the point-order fix,32.6,0,5.9,,0,59900,8438,56.4,SIGNOFF PASS (29 checks); 358 added 242 removed 0 moved; worst data transition 111.1 ps
017-compact-floorplan,working tree,7,final step 1: 0.68 with A0's settings,-0.4,-0.4,5.9,6,0,,,,10 clock pins over 80 ps (90.3 ps)
017-compact-floorplan,working tree,7,final step 2: SRAM clock buffers BUFx8,64.6,0,8.7,3,0,,,,7 data pins at 126.2 ps
017-compact-floorplan,working tree,7,final step 3: step after global routing: transitions and hold,63.1,0,13.6,3,0,,,,no electrical miss
017-compact-floorplan,working tree,7,final step 4: queue channel 24.0 um,,,,1,265,,,,detailed route failed on M4 at the east queue words
017-compact-floorplan,working tree,7,final step 5: queue channel 24.16 um,12.6,0,14.5,1,0,,,,sign-off of a copy: setup 29.2 hold 14.0; record only failed
017-compact-floorplan,working tree,7,final step 6: setup repair after global routing,47.9,0,15.0,1,0,,,,clock transition 78.7 ps at the register files
017-compact-floorplan,4a93d30,7,final step 7: SRAM clock buffers BUFx12,66.7,0,12.1,1,0,,,,kept; 0 gcells over capacity after the incremental route
017-compact-floorplan,working tree,7,final step 8: queue channel 22.0 um with step 7's settings,48.7,0,14.8,4,0,,,,confirms 24.16
017-compact-floorplan,working tree,7,final step 9: queue channel 26.32 um,67.9,0,13.8,1,0,,,,one pin at 125.2 ps; not kept
018-compact-closure,88409cb,7,compact derivative sign-off with --record,82.5,0,15.4,0,0,65503,8895,73.8,SIGNOFF PASS (28 checks); own checks passed after commit 6a9b5be; IR 1.59%; 102.58 mW
019-release,992db5e,7,release 1.3: make signoff with release runs on A0,32.6,0,11.0,,0,59109,8376,56.3,SIGNOFF PASS with --release (28 checks; lock run apart)
019-release,992db5e,7,release 1.3: make signoff with release runs on B0,32.6,0,6.1,,0,59784,8425,56.4,SIGNOFF PASS with --release (29 checks; lock run apart)
019-release,992db5e,7,release 1.3: make signoff with release runs on the 1.0 GHz grade,35.1,0,12.8,,0,65475,8919,57.8,SIGNOFF PASS with --release (29 checks)
019-release,992db5e,7,release 1.3: make signoff with release runs on C0,32.6,0,5.9,,0,59900,8438,56.4,SIGNOFF PASS with --release (30 checks); 358 added 242 removed 0 moved as run 016
019-release,992db5e,7,release 1.3: make signoff with release runs on the compact derivative,82.5,0,15.4,0,0,65503,8895,73.8,SIGNOFF PASS with --release (29 checks); as run 018; hand-off views of the five levels written and checked
020-e1-dry-run,49df307,7,E1 bound to the spares of the placed derivative,,,,,,,,,36 spares (11 NAND2 11 NOR2 12 INV 1 AOI22 1 flop) in 10 clusters; proved equal to E1's RTL; twelve runs pass on the netlist in gatesim
021-compact-spares,da2e28f,7,sign-off of the compact derivative with spare cells,85.3,0,8.0,0,0,67529,9099,74.1,SIGNOFF PASS with --record (28 checks); 125 clusters of spares 187.7 um2; farthest row point 8.96 um
022-e1-eco,cb3a3b6,7,E1 metal-only ECO on the routed derivative,70.8,0,10.3,0,0,67529,9099,74.1,router timing; 39 spares; 75 nets rerouted; mask count 10; first sign-off failed transition (14 pins up to 137 ps) and was repaired with spare buffers
023-release,84754e6,7,release 1.4: make signoff with release runs on E1,85.3,0,8.3,0,0,67529,9099,74.1,SIGNOFF PASS with --release (30 checks); six levels SIGNOFF PASS with lock counted; hand-off views of the six levels written and checked
024-power-study,8155e09,7,duty of the 24 macro clock pins on E1's RTL and the derivative's power by group,,,,,,,,,clock pins 54.90 of 102.51 mW; duties 38.8% to 66.0%; expected saving 25.7 mW to about 76.7 mW
025-lp-closure,58fbe1e,7,sign-off of the next base with gated SRAM clocks,93.4,0,10.1,0,0,66743,9010,73.8,SIGNOFF PASS with --record (28 checks); 76.72 mW against 102.51 mW; rst_n port buffer put back after the repair stage
026-release,0c34a00,7,release 1.5: make signoff with release runs on the next base,93.4,0,10.1,0,0,66743,9010,73.8,SIGNOFF PASS with --release (29 checks); seven levels SIGNOFF PASS with lock counted; 76.72 mW; hand-off views of the seven levels written and checked
022-e1-eco,58fbe1e,7,E1 recorded sign-off of the repaired layout,85.3,0,8.3,0,0,67529,9099,74.1,SIGNOFF PASS with --record (29 checks); E1's figures in runs/signoff.csv written again from a passing run (hold 8.299 ps; wire 399446 um)
025-lp-closure,66a2d3e,7,first sign-off of the next base (failed),,,,,,,,,electrical failed: rst_n had no port buffer after the repair stage; the run ended with the machine before gatesim; mutants; drc; clocks; sdc and goals reported
027-wide-closure,8cafc6a,7,first sign-off of the wide derivative (failed),66.4,0,10.5,17,0,66951,9048,73.7,electrical failed: 13 pins over the transition limit at SS (test_mode's port buffer at 243 ps; table 1 pred_row outputs up to 130 ps); record had no row yet; first layout of the plan
027-wide-closure,8cafc6a,7,sign-off of the wide derivative,79.1,0,12.8,10,0,66994,9056,73.7,SIGNOFF PASS with --record (28 checks); 76.85 mW; north strip 55.1% after repair; first global route ends 10 tracks on 10 edges over the east queue words
028-release,7ab94bf,7,release 1.6 run: make signoff with release runs on the wide derivative (release not made),79.1,0,12.8,0,0,66994,9056,73.7,SIGNOFF PASS with --release (29 checks); eight levels SIGNOFF PASS with lock counted; 76.85 mW; all eight final DEFs byte-identical to release 1.5 and run 027; make handoff failed: wide pin order check, md_pc split by the queue outputs (29 misses)
029-rtl-mends,49201fe,7,testbench and models on the mended RTL,,,,,,,,,test=queue 1.0000 blocks a cycle with two and with one closing record (0.8573 with two before); test=core_reset passes with the two APB assertions (133 firings before); workload 8202 blocks in 10178 cycles; entry Murphi model 206529312 states no error
030-relayout,b70e6cd,7,sign-off of A0 laid out from the mended RTL,43.7,0,4.1,,0,58435,8333,56.1,SIGNOFF PASS with --record and every own check; 102.71 mW; train rate 0.80586; released die kept (commit ec85645); a first run sized the die 136.188 um wide
030-relayout,b70e6cd,7,sign-off of B0 laid out from the mended RTL,43.7,0,5.3,,0,59075,8379,56.3,SIGNOFF PASS with --record and every own check; 102.78 mW; train rate 0.80586
030-relayout,b70e6cd,7,sign-off of the grade laid out from the mended RTL,34.4,0,3.5,,0,65907,8894,57.7,SIGNOFF PASS with --record and every own check; 120.54 mW; train rate 0.80597; second run; the first failed its own clock check (93.0 ps clock transition at SS) before the cap of two SRAM buffers a net
030-relayout,b70e6cd,7,sign-off of C0 laid out from the mended RTL,22.1,0,5.2,,0,59157,8389,56.3,SIGNOFF PASS with --record and every own check; 102.79 mW; train rate 0.80586; edit proved in the second round after the patch script mend (3a0a3a3)
030-relayout,b70e6cd,7,sign-off of the derivative laid out from the mended RTL,68.1,0,12.5,,0,66546,9013,74.2,SIGNOFF PASS with --record and every own check; 102.85 mW; train rate 0.80586
030-relayout,b70e6cd,7,sign-off of E1 laid out from the mended RTL,67.9,0,12.5,,0,66546,9013,74.2,SIGNOFF PASS with --record and every own check; 102.85 mW; train rate 0.80586; second run; the first failed transition (124.4 ps at spare_c089_nor1/B) before the spare buffer on write data bit 0
030-relayout,b70e6cd,7,sign-off of the next base laid out from the mended RTL,40.6,0,15.4,,0,66971,9060,74.4,SIGNOFF PASS with --record and every own check; 79.01 mW; train rate 0.80586; 79.005 mW; 24 clock pins 31.073 mW
030-relayout,b70e6cd,7,sign-off of the wide derivative laid out from the mended RTL,81.4,0,3.0,,0,66981,9063,73.7,SIGNOFF PASS with --record and every own check; 79.26 mW; train rate 0.80586; 79.264 mW; plan check of the views passes
030-relayout,6b86ba8,7,first sign-off of A0 from the mended RTL (outline not kept),,,,,,,,,SIGNOFF PASS but the die was sized again from 46736 cells to 136.188 um wide and 79 north pins moved; A0 keeps its released die since ec85645 and B0 and C0 followed
030-relayout,6b86ba8,7,first C0 edit on the rebuilt B0 (failed),,,,,,,,,the edit was not proved in four rounds (15 registers different each round); the patch stopped at a routed net that no pattern exercised; mended in 3a0a3a3
030-relayout,6b86ba8,7,first sign-off of the grade from the mended RTL (own check failed),,,,,,,,,SIGNOFF PASS with the own clock check failed: 93.0 ps clock transition at SS on clkbuf_sram_11/A against 80 ps; two SRAM buffers a net since c34abf4
030-relayout,5056fdc,7,first sign-off of E1 from the mended RTL (failed),,,,,,,,,SIGNOFF FAIL on electrical: 4 pins over 120 ps at SS (spare_c089_nor1/B 124.4 ps) on the QN of u_apb.wdata_q[0]; spare buffer since 5291e72
031-entry-model-size,ec9482f,7,make model with the entry model at 3 entries 6 IDs and one upper-PC entry,,,,,,,,,entry 2380512 states 26 s; with up to two omitted closing records 11645256 states 143 s; lane 2094950 states 101 s; with one omitted block live the skip clause was never reached (8560560 states); four wrong rules fail in 19 to 103474 states
032-lp-tap-slew,c17fc6b,7,recorded sign-off of the next base with the tap slew bound,71.5,0,15.8,,0,66969,9060.8,74.0,SIGNOFF PASS with --record and every own check; 79.00 mW; clock transition at SS 64.4 ps at clkbuf_4_1__f_clk/A (79.6 ps in run 030); data transition at SS 102.8 ps; table 4 first bank gate on clknet_leaf_9_clk
