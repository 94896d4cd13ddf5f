run,rtl,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
2026-12-23-stubs,scratch stubs,place,,,,,0.0997,,44458,flow trial on stub units; not timed by mode
2026-12-23-place,e4f4897ff98e,place,fast,-165.3,-193409.1,48.7,0.0991,,51091,SS; placement parasitics; ideal clocks; no timing repair
2026-12-23-place,e4f4897ff98e,place,slow,531.8,0.0,48.7,0.0991,,51091,SS; placement parasitics; ideal clocks
2026-12-23-place,e4f4897ff98e,place,shift,658.8,0.0,48.7,0.0991,,51091,SS; placement parasitics; ideal clocks
2026-12-23-place-1lane,0d3ee10,place,fast,-174.7,-151945.7,46.5,0.0989,,45370,N_LANES 1; SS; placement parasitics; ideal clocks; no timing repair
2026-12-23-place-1lane,0d3ee10,place,slow,555.8,0.0,46.5,0.0989,,45370,N_LANES 1; SS; placement parasitics; ideal clocks
2026-12-23-place-1lane,0d3ee10,place,shift,738.5,0.0,46.5,0.0989,,45370,N_LANES 1; SS; placement parasitics; ideal clocks
ci-b17a7b2,b17a7b2,place,fast,25.2,0.0,44.9,0.0987,,45978,CI on a clean clone; setup repair in placement; registered smoother and correlator operands
ci-b17a7b2,b17a7b2,place,slow,657.8,0.0,44.9,0.0987,,45978,CI on a clean clone
ci-b17a7b2,b17a7b2,place,shift,700.0,0.0,40.0,0.0987,,45978,CI on a clean clone
ci-343c9d3,343c9d3,place,fast,12.7,0.0,33.3,,,,CI on a clean clone; sixteen scan chains stitched; 91678 cells
ci-343c9d3,343c9d3,place,slow,612.7,0.0,33.3,,,,CI on a clean clone
ci-343c9d3,343c9d3,place,shift,735.3,0.0,32.7,,,,CI on a clean clone
ci-c79517e,c79517e,place,fast,17.8,0.0,34.2,,,45746,CI on a clean clone; scan inputs constrained in the functional modes; 91678 cells
ci-c79517e,c79517e,place,slow,679.9,0.0,34.2,,,45746,CI on a clean clone
ci-c79517e,c79517e,place,shift,738.6,0.0,34.2,,,45746,CI on a clean clone
2026-12-23-route,aa78d1dcc74a,place,fast,28.7,0.0,34.2,,,45898,SS; placement parasitics; ideal clocks; setup repair at placement
2026-12-23-route,aa78d1dcc74a,cts,fast,6.1,0.0,6.8,,,46178,SS setup; hold worst of SS and FF; tree built in shift mode
2026-12-23-route,aa78d1dcc74a,cts,slow,384.1,0.0,6.8,,,46178,SS setup; hold worst of SS and FF
2026-12-23-route,aa78d1dcc74a,cts,shift,384.1,0.0,6.8,,,46178,SS setup; hold worst of SS and FF
2026-12-23-route,aa78d1dcc74a,route,fast,11.8,0.0,11.2,10,0,,global-route parasitics after repair; detailed route 0 violations
2026-12-23-route,aa78d1dcc74a,route,slow,400.2,0.0,11.2,10,0,,global-route parasitics after repair
2026-12-23-route,aa78d1dcc74a,route,shift,400.2,0.0,11.2,10,0,,global-route parasitics after repair
2026-12-23-route,aa78d1dcc74a,final,fast,6.3,0.0,-26.6,,0,46235,extracted; hold -26.6 at FF; SLVT 36.8% of cells
2026-12-23-route,aa78d1dcc74a,final,slow,523.3,0.0,-36.8,,0,46235,extracted; hold -36.8 at SS
2026-12-23-route,aa78d1dcc74a,final,shift,523.3,0.0,-39.6,,0,46235,extracted; hold -39.6 at SS and -28.5 at FF
signoff-256a621,1fd2598,final,fast,21.8,0.0,7.9,,,47325,whole sign-off; failed ir (3.42%) electrical (112 ports unbuffered) drc (V1.S.3 M4.S.2 M4.W.5)
signoff-a643f4e,1fd2598,final,fast,11.5,0.0,11.5,,279,47289,whole sign-off; setup SS; hold worst of SS and FF; drop 1.22%; SLVT 17.4%; skew 25.2 ps
signoff-a643f4e,1fd2598,final,slow,527.6,0.0,11.5,,279,47289,whole sign-off; only drc fails (M4.S.2 247 and M4.W.5 32 markers in 146 of 726 windows)
signoff-a643f4e,1fd2598,final,shift,527.6,0.0,11.5,,279,47289,whole sign-off
drc-9904b85,1fd2598,final,,,,,,279,,sign-off drc alone; default draw of 146 windows; M4.S.2 247 and M4.W.5 32 all inside SRAM outlines (LEF abstracts drawn in the GDS)
drc-1f09855,1fd2598,final,,,,,,0,,sign-off drc and lvs on the same DEF; SRAMs streamed as empty black-box cells; lvs passes
signoff-1f09855,1fd2598,final,fast,11.5,0.0,11.5,,0,47289,make signoff on a clean clone; SIGNOFF PASS; setup SS; hold worst of SS and FF; FF setup +308.8
signoff-1f09855,1fd2598,final,slow,527.6,0.0,11.5,,0,47289,make signoff on a clean clone; SIGNOFF PASS; FF setup +682.9
signoff-1f09855,1fd2598,final,shift,527.6,0.0,11.5,,0,47289,make signoff on a clean clone; every own check passed
drc-seed1,1fd2598,final,,,,,,0,,sign-off drc --seed 1 on the layout of signoff-1f09855; 146 windows; no judged marker
drc-seed2,1fd2598,final,,,,,,0,,sign-off drc --seed 2 on the layout of signoff-1f09855; 146 windows; no judged marker
drc-seed3,1fd2598,final,,,,,,0,,sign-off drc --seed 3 on the layout of signoff-1f09855; 146 windows; no judged marker
drc-seed4,1fd2598,final,,,,,,0,,sign-off drc --seed 4 on the layout of signoff-1f09855; 146 windows; no judged marker
drc-seed5,1fd2598,final,,,,,,0,,sign-off drc --seed 5 on the layout of signoff-1f09855; 146 windows; no judged marker
drc-seed6,1fd2598,final,,,,,,0,,sign-off drc --seed 6 on the layout of signoff-1f09855; 146 windows; no judged marker
drc-seed7,1fd2598,final,,,,,,0,,sign-off drc --seed 7 on the layout of signoff-1f09855; 146 windows; no judged marker
drc-seed8,1fd2598,final,,,,,,0,,sign-off drc --seed 8 on the layout of signoff-1f09855; 146 windows; no judged marker
drc-draws,1fd2598,final,,,,,,0,,default draw and seeds 1 to 8 together: 368 distinct windows of 726 (runs/drc_windows.py)
release-1.0,1fd2598,final,fast,11.5,0.0,11.5,,0,47289,signoff run --release on the layout of commit 1f09855 (commit 949b251); SIGNOFF PASS 29 checks; record equal
signoff-4ae1501,4ae1501,final,fast,26.7,0.0,6.9,,0,,make signoff on a clean clone after the V1 fix; SIGNOFF PASS 28 checks; hold worst of SS and FF; FF setup +296.1
signoff-4ae1501,4ae1501,final,slow,532.0,0.0,6.9,,0,,make signoff; own checks: clock-duty and modeswitch-timed open (shortest clk_core phase 451.3 ps at SS)
signoff-4ae1501,4ae1501,final,shift,532.0,0.0,6.9,,0,,make signoff; reset sweep 12 of 12 on the final netlist
drc-4ae1501-seeds,4ae1501,final,,,,,,0,,sign-off drc --seed 1 and 2 on the layout of signoff-4ae1501; with its default draw 271 distinct windows of 726; no judged marker
phase-a,79505aa,final,fast,1.4,0.0,8.2,,,,flow's report; attempt a of runs/2026-12-24-clock-phase.rst; shortest clk_core phase at the registers 457.9 ps SS / 467.4 ps FF; skew 29.2 ps; slow and shift +126.8 ps
phase-b,79505aa,final,fast,11.1,0.0,7.7,,,,flow's report; attempt b; registers 469.6 / 471.4 ps; skew 40.7 ps; slow and shift +128.0 ps (latch gating check)
phase-b3,79505aa,final,fast,10.5,0.0,7.8,,,,flow's report; attempt b with the mux clocked from its gates; registers 469.1 / 471.6 ps; skew 38.9 ps; sign-off hold FF +1.4 ps; SS LLRs bit-exact in the timed run
phase-b4,d594cd7,final,fast,10.5,0.0,10.3,,,,flow's report; routed repair hold margin 10 ps; 710 hold buffers; sign-off hold FF +10.4 ps; same DEF as signoff-d594cd7
signoff-d594cd7,d594cd7,final,fast,17.4,0.0,10.4,,0,,make signoff on a clean clone; SIGNOFF PASS 28 checks; hold worst of SS and FF; TT +249.3 FF +306.2
signoff-d594cd7,d594cd7,final,slow,324.8,0.0,10.4,,0,,make signoff; slow and shift worst path is the clock mux enable latch's half-cycle check
signoff-d594cd7,d594cd7,final,shift,324.8,0.0,10.4,,0,,make signoff; own checks: clock-duty and modeswitch-timed open (469.1 ps at the registers at SS)
drc-d594cd7-seeds,d594cd7,final,,,,,,0,,sign-off drc --seed 1 to 4 on the layout of signoff-d594cd7; with its default draw 312 distinct windows of 726; no judged marker
release-1.1,d594cd7,final,fast,17.4,0.0,10.4,,0,,signoff run --release on the layout of signoff-d594cd7; SIGNOFF PASS 29 checks; record equal
power-a,48aad6a,final,fast,10.0,0.0,12.4,,0,,memory clock gates (SLVT); sign-off power 68.1 mW at SS (release 1.1 137.8); clk_core shortest phase at the registers 472.7 / 471.2 ps SS / FF
power-b,2546c72,final,fast,,,,,0,,memory gates in RVT after the tree; flow timing only (fast SS +9.0 ps); phases 472.6 / 472.2 ps; skew 40.6 ps; insertion 373.3 ps
power-d,6c5a51f,final,fast,12.4,0.0,12.4,,0,,power-b with the leakage stage; sign-off power 67.2 mW; standard-cell leakage 1.20 to 0.90 mW
power-c,4c7abdb,final,fast,8.3,0.0,12.1,,0,,register gates (queue / window / skid) in SLVT; sign-off power 62.9 mW; phases 470.8 / 471.4 ps (FF under release 1.1); 2 router violations; not kept
power-c2,4c7abdb,eco,fast,-0.1,-0.1,31.3,,0,,every gate in RVT after the tree; flow timing at SS; gated launches 8 to 10 ps late; not kept
power-c3,b97c87c,final,fast,14.9,0.0,12.1,,2,,every gate in RVT before the tree; sign-off power 63.3 mW; phases 469.7 / 472.4 ps; skew 22.0 ps; insertion 375.4 ps; 2 router violations, mended by the next commit's move and reroute
signoff-cd1392a,cd1392a,final,fast,14.9,0.0,12.1,,0,,make signoff on a clean clone; SIGNOFF PASS 28 checks incl. power_mw 63.3 (goal 124.0); own checks: clock-duty and modeswitch-timed open (469.7 ps at the registers at SS), views-check open (SHIFT SS model hold arcs)
signoff-cd1392a,cd1392a,final,slow,337.8,0.0,12.1,,0,,make signoff; slow and shift setup +337.8 / +375.9 / +396.0 ps SS / TT / FF
drc-cd1392a-seeds,cd1392a,final,,,,,,0,,sign-off drc --seed 1 to 4 on the layout of signoff-cd1392a; with its default draw 312 distinct windows of 726; no judged marker
release-1.2,cd1392a,final,fast,14.9,0.0,12.1,,0,,signoff run --release -j 4 on the layout of signoff-cd1392a; SIGNOFF PASS 29 checks; record equal; a first run at -j 5 was ended by the out-of-memory killer
eco1-first,f5a3f3d,final,fast,8.2,0.0,12.3,,0,,ECO of release 1.3 first layout (101 then 239 cells); the equivalence proof against the patched synthesis found ahb_hrdata[4] and [6] different from a signature match on a rare decode; nets with rare signatures are now built
eco1-grid,ef43f79,final,,,,,,0,,sign-off grid failed on 1014 supply pins of new cells and fill (fill stage read a DEF without supply rules); fixed; electrical failed on 55 slew pins at SS (0.54 ns)
eco1-a25e7d4,a25e7d4,final,fast,8.6,0.0,12.3,,0,,ECO layout of release 1.3: 291 cells added (52 branch buffers, 145 gates sized to unit strength), none moved or removed; sign-off electrical and slack pass (--only); the equivalence proof EQUIVALENT; shortest clk_core phase 469.72 ps SS / 472.44 ps FF
ci-aff98c2,aff98c2,final,,,,,,0,,CI on a clean clone with empty HOME: exit 0 in 2497 s (42 min) with make signoff of another clone sharing the machine; constraint gates in place of sign-off's three mode audits
signoff-a25e7d4,a25e7d4,final,fast,14.8,0.0,12.1,,0,,make signoff on a clean clone: release 1.2's DEF rebuilt bit for bit, ECO of release 1.3, SIGNOFF PASS 29 checks (signoff/agusan_slrx_eco1.toml); cells_added 291 moved 0 removed 0; nets_rerouted 538; power 63.33 mW; own checks pass but clock-duty (469.72 / 472.44 ps) and modeswitch-timed
signoff-a25e7d4,a25e7d4,final,slow,337.8,0.0,12.1,,0,,make signoff; slow and shift setup +337.8 / +375.9 / +396.0 ps SS / TT / FF
release-1.3,a25e7d4,final,fast,14.8,0.0,12.1,,0,,signoff run signoff/agusan_slrx_eco1.toml --release -j 6 on the layout of signoff-a25e7d4; SIGNOFF PASS 30 checks; record equal
drc-1.3-seeds,a25e7d4,final,,,,,,0,,signoff run signoff/agusan_slrx_eco1.toml --only drc --seed 1..4 on release 1.3's layout (clone of a25e7d4): all pass; 312 distinct windows of 726 with the default draw
spares-20a,080341e+,final,fast,4.4,0.0,10.3,,5,,first spare layout: spares left to legalization (registers moved up to 19 um); held M2 tracks read as 5 end-of-line faults by the eco stage's check; flow timing at SS
spares-20b,080341e+,final,fast,5.9,0.0,10.5,,0,,spares fixed at insertion, ties split, placement repair without the clock mux gating checks (placed +28.7 ps); pin placer moved 34 north pins; not kept
spares-20c,080341e+,eco,fast,-21.7,-622.0,13.2,,0,,north pins from release 1.3's table; lane paths between clock gate branches; repairs stopped on cost
spares-20d,080341e+,eco,fast,-9.6,-18.9,23.4,,0,,repairs behind the tree with -area_per_period 10; 3 lane registers still short
spares-20e,080341e+,final,fast,0.8,0.0,12.9,,0,,attempt: clock mux flip-flops and trunk buffers at release 1.3's places; mux output SS 475.35 ps but FF low phase at the registers 470.18 ps; not adopted
signoff-f826457,f826457,final,fast,7.2,0.0,8.9,,0,,make signoff on a clean clone: sign-off slack passed, but five RVT clock buffers put lane registers at 387.8 ps, over the 380 ps insertion target; run ended
signoff-4bdfdb7,4bdfdb7,final,fast,6.7,0.0,8.9,,0,16030,make signoff on a clean clone (second invocation after an out-of-memory kill): SIGNOFF PASS 28 checks; skew 36.5 ps; insertion 374.1 / 364.0 ps; power 63.43 mW; spares 116 groups 3016 cells; release 2.0
release-2.0,4bdfdb7,final,fast,6.7,0.0,8.9,,0,,signoff run signoff/agusan_slrx.toml --release -j 5 on the layout of signoff-4bdfdb7; SIGNOFF PASS 29 checks; record equal; 80 min
ci-4bdfdb7,4bdfdb7,final,fast,,,,,0,,CI=true bash .ci/run on a clean clone, ten cores, make signoff beside it: exit 0 in 3045 s; placed fast SS +17.8 ps
drc-2.0-seeds,4bdfdb7,final,,,,,,0,,signoff run signoff/agusan_slrx.toml --only drc --seed 1..4 on release 2.0's layout: all pass; 309 distinct windows of 726 with the default draw
eco-2.1-a,e6832c3,final,fast,-0.07,-0.08,23.4,,0,,release 2.1 ECO first route (flow timing at SS): a new wire beside lane[0]'s a00_5[3] to eq_part[3][31] path (+0.2 fF); release 2.0 +0.26 ps
eco-2.1-b,e6832c3,final,fast,-0.01,-0.01,23.4,,0,,nets of the start's paths within 10 ps held a track wider; the launch leaf clknet_leaf_3__017490_ still coupled (+0.34 fF)
eco-2.1-c,fae7b0a,final,fast,0.27,0.0,23.4,,0,,clock leaves of those paths held too; the first layout had covered 15 free spare landings (check-spares), now held as in the start's route
eco-2.1-d,fae7b0a,final,fast,6.7,0.0,8.9,,0,,sign-off subset on the ECO layout: electrical failed, slew 0.394 ns at the size decode and 0.324 ns at the STATUS write (limit 0.32); their readers moved beside the drivers; power and ir did not build the first bench
ci-c05a439,c05a439,final,fast,,,,,0,,CI=true bash .ci/run on a clean clone, empty HOME, make signoff beside it for its last 22 min: exit 0 in 2167 s; flow to final DEF 18.8 min; signoff-layout 13.7 min (30.0 in ci-4bdfdb7); function 5.8; early 5.5; equiv 5.2; ECO 5.6; ECO proof 5.1
signoff-c05a439,c05a439,final,fast,6.7,0.0,8.9,,0,16030,make signoff on a clean clone: release 2.0 rebuilt (same DEF digest) then the ECO; SIGNOFF PASS 29 checks on agusan_slrx_eco2; cells added/moved/removed 0; nets_rerouted 51; power 63.43 mW; release 2.1
arrivals-c05a439,c05a439,final,fast,,,,,,,flow/port_arrivals.tcl on release 2.1's ECO layout (make eco2-port-arrivals): clk_core mean 311.0 ps at SS over every register, as release 2.0
drc-2.1-seeds,c05a439,final,,,,,,0,,signoff run signoff/agusan_slrx_eco2.toml --only drc --seed 1..4 on release 2.1's layout: all pass; 308 distinct windows of 726 with the default draw
mutants-2.1-seed2,c05a439,,,,,,,,,signoff run signoff/agusan_slrx_eco2.toml --only mutants --seed 2 on the patched RTL and bench: pass, 27 of 30 and 17 of 20; the IRQ_EN write mutant caught; six survivors outside the change (doppler_corr, clk_mux, grid_skid, grid_in, dmrs_smooth, llr_out)
release-2.1,c05a439,final,fast,6.7,0.0,8.9,,0,,signoff run signoff/agusan_slrx_eco2.toml --release -j 5 on the layout of signoff-c05a439; SIGNOFF PASS 30 checks; record equal; 63 min
ci-ca070c0,ca070c0,final,fast,,,,,0,,CI=true bash .ci/run on a clean clone, empty HOME, alone on the machine: exit 0 in 1548 s; flow to final DEF 14.8 min; the ECO beside the proof; signoff-layout 10.6 min; ECO proof ends at 23.6 min
eco-2.2-drafts,b04bff0,eco,fast,71.2,0.0,24.7,,,,make eco3-timing before routing (placement parasitics) through the edit at fast SS: mux on the compare -185.7; expect_first from the flag's next state -97.0 and -30.0; split by the load enable -21.8; claim registered and the enable buffered +7.7; adopt read nearest its logic +71.2 (hold FF +24.7)
eco-2.2,b04bff0,final,fast,89.9,0.0,25.9,,0,,make eco3-timing-final through the edit on the routed ECO layout: setup fast SS +89.9 FF +511.9 slow SS +1139.6; hold FF +25.9 SS +70.2; whole design in the flow's timer as release 2.1 (fast SS +0.3 ps); 69 nets rerouted; the equivalence proof EQUIVALENT 3594 points
mutants-2.2-seed2,b04bff0,,,,,,,,,signoff run signoff/agusan_slrx_eco3.toml --only mutants --seed 2 on the patched RTL and bench: pass, 27 of 30 and 17 of 20; the six survivors of mutants-2.1-seed2; none in the change
latency-b2b,b04bff0,,,,,,,,,runs/latency_back_to_back.py (106 RBs 256QAM DMRS 0/5/7 symbols back to back) in the bench on the patched RTL: span 1 latency 2567 cycles (span 1 closes 2544 cycles after span 0)
ci-b04bff0,b04bff0,final,fast,,,,,0,,CI=true bash .ci/run on a clean clone, empty HOME, beside the layout build of signoff-b04bff0: exit 0 in 2649 s; flow to final DEF 27.5 min; both ECOs 10.4; signoff-layout 14.1; ECO proof ends at 44.1 min
signoff-b04bff0,b04bff0,final,fast,6.7,0.0,8.9,,0,16030,make signoff on a clean clone: releases 2.0 and 2.1 rebuilt (same DEF digests) then the ECO; SIGNOFF PASS 29 checks on agusan_slrx_eco3; cells added/moved/removed 0; nets_rerouted 69; power 63.43 mW; skew over every clk_core sink 36.5 ps; release 2.2
arrivals-b04bff0,b04bff0,final,fast,,,,,,,flow/port_arrivals.tcl on release 2.2's ECO layout (make eco3-port-arrivals): clk_core mean 311.0 ps at SS over every register, as release 2.1
release-2.2,b04bff0,final,fast,6.7,0.0,8.9,,0,,signoff run signoff/agusan_slrx_eco3.toml --release -j 5 on the layout of signoff-b04bff0; SIGNOFF PASS 30 checks; record equal; 101 min beside four DRC draws
drc-2.2-seeds,b04bff0,final,,,,,,0,,signoff run signoff/agusan_slrx_eco3.toml --only drc --seed 1..4 on release 2.2's layout: all pass; 308 distinct windows of 726 with the default draw
ci-43862a4,43862a4,final,fast,,,,,0,,CI=true bash .ci/run on a clean clone, empty HOME, alone on the machine: exit 0 in 2377 s; flow to final DEF 22.9 min (14.8 in ci-ca070c0 on the same stage inputs); both ECOs 11.1; signoff-layout 15.8; ECO proof ends at 39.5 min
latency-b2b-2,43465ef,,,,,,,,,runs/latency_back_to_back.py with WAIT 0..7 in the bench (106 RBs 256QAM DMRS 0/5/7 an RE every cycle): span 1 latency 2567 at WAIT 0/5/6/7 and 2568 at WAIT 1..4; worst 2568
eco-2.3,43465ef,final,fast,63.3,0.0,26.0,,0,,make eco4-final on release 2.2's final DEF (65ba02e4...): 4 spare gates (2 INV 2 NOR2 in g060 g061 g071); 10 nets routed (6 start 4 new) none outside the list no clock net; make eco4-timing-final through the used spares: setup fast SS +63.3 FF +502.4 slow SS +1113.0; hold FF +26.0 SS +70.4; whole design in the flow's timer as release 2.2; equivalence proof EQUIVALENT 3594 points
mutants-2.3-seed2,43465ef,,,,,,,,,signoff run signoff/agusan_slrx_eco4.toml --only mutants --seed 2: 27 of 30 and 17 of 20; the six seed-2 survivors of releases 2.1 and 2.2; none in the new logic
arrivals-43465ef,43465ef,final,fast,,,,,,,flow/port_arrivals.tcl on release 2.3's ECO layout (make eco4-port-arrivals): every row equal to arrivals-b04bff0 (release 2.2) to the tenth of a ps
ci-a4b6f0f,a4b6f0f,final,fast,,,,,0,,CI=true bash .ci/run on a clean clone, empty HOME, beside the sign-off run of a4b6f0f and the layout build of 725e695: exit 0 in 2600 s; flow to final DEF 24.9 min; the three ECOs 13.8 min beside the proof; signoff-layout 13.2; ECO proof ends at 43.3 min
signoff-a4b6f0f,a4b6f0f,final,fast,6.7,0.0,8.9,,0,16030,make signoff on a clean clone (build 38.9 min then make signoff): releases 2.0 to 2.2 rebuilt with their DEF digests; release 2.3 DEF e61b7feb...; SIGNOFF PASS 29 checks on agusan_slrx_eco4; own check eco4-check-spares-bad failed on the check's own fault (earlier edits' spare pins read without release 2.3's rewiring; fixed in 725e695); own checks after it stopped by hand for a clean run of 725e695
signoff-725e695,725e695,final,fast,6.7,0.0,8.9,,0,16030,make signoff on a clean clone (build 34.8 min then make signoff 67.8 min): releases 2.0 to 2.2 rebuilt with their DEF digests; release 2.3 DEF e61b7feb... (= working build and signoff-a4b6f0f); SIGNOFF PASS 29 checks on agusan_slrx_eco4; nets_rerouted 10; power 63.43 mW; skew 36.5 ps; own checks pass but clock-duty and modeswitch-timed (pending); release 2.3
drc-2.3-seeds,725e695,final,,,,,,0,,signoff run signoff/agusan_slrx_eco4.toml --only drc --seed 1 and 2 -j 2 on release 2.3's layout (built in the clone of a4b6f0f, same DEF digest): both pass; 270 distinct windows of 726 with the default draw
release-2.3,725e695,final,fast,6.7,0.0,8.9,,0,,signoff run signoff/agusan_slrx_eco4.toml --release -j 6 on the layout of signoff-725e695 alone on the machine; SIGNOFF PASS 30 checks; record equal; 65 min (a first release run on the layout of signoff-a4b6f0f beside a build and a sign-off run was ended by the out-of-memory killer after 23 min)
