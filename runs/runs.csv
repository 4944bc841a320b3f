run,commit,stage,mode,clock,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
synth-1,4e6c65f,synthesis,func,all,-208.0,-66311.0,,,,50389,33632.1,first full RTL at SECTIONS 48; 17781 registers; ideal clocks and no layout buffers; area holds 25371.1 of macros
place-1,4e6c65f,detailed placement,func,core_clk,,,,0.100,,,,clock gates' test enables tied low by synthesis; no timing run
place-2,4e6c65f,detailed placement,func,core_clk,90.6,0.0,-8.0,0.100,not routed,56042,10396.2,placed SS with OCV and uncertainty; ideal clocks
place-2,4e6c65f,detailed placement,func,bf_clk,217.8,0.0,43.3,0.100,not routed,56042,10396.2,
place-2,4e6c65f,detailed placement,func,path delay,260.5,0.0,,0.100,not routed,56042,10396.2,crossings and resets
place-2,4e6c65f,detailed placement,capture,core_clk,90.6,0.0,-8.0,0.100,not routed,56042,10396.2,
place-2,4e6c65f,detailed placement,capture,bf_clk,217.8,0.0,43.3,0.100,not routed,56042,10396.2,
place-2,4e6c65f,detailed placement,capture,path delay,249.2,0.0,,0.100,not routed,56042,10396.2,
place-2,4e6c65f,detailed placement,shift,scan_clk,2730.3,0.0,-8.0,0.100,not routed,56042,10396.2,OCC mux gating checks failed by 1231 ps before they were disabled in shift
place-3,4e6c65f,detailed placement,func,core_clk,68.0,0.0,-8.4,0.100,not routed,56129,10424.0,OCCs held beside their clock pins; synthesis writes hints for the equivalence check
place-3,4e6c65f,detailed placement,func,bf_clk,197.5,0.0,45.3,0.100,not routed,56129,10424.0,
place-3,4e6c65f,detailed placement,func,path delay,249.1,0.0,,0.100,not routed,56129,10424.0,crossings and resets
place-3,4e6c65f,detailed placement,capture,core_clk,68.0,0.0,-8.4,0.100,not routed,56129,10424.0,
place-3,4e6c65f,detailed placement,capture,bf_clk,197.5,0.0,45.3,0.100,not routed,56129,10424.0,
place-3,4e6c65f,detailed placement,capture,path delay,237.6,0.0,,0.100,not routed,56129,10424.0,
place-3,4e6c65f,detailed placement,shift,scan_clk,2717.0,0.0,-8.4,0.100,not routed,56129,10424.0,
equivalence-1,4e6c65f,equivalence,func,all,,,,,,,,placed netlist against RTL with scan_en held low: inconclusive (exit 2) after 1136 s
equivalence-2,4e6c65f,equivalence,func,all,,,,,,,,synthesized netlist against RTL with hints: inconclusive (exit 2)
equivalence-3,4e6c65f,equivalence,func,all,,,,,,,,placed netlist with test_mode held low and both resets named: inconclusive (exit 2) after 2772 s
equivalence-4,2237319,equivalence,func,all,,,,,,,,synthesized and placed netlists against RTL with golden_x dont_care: both equivalent in 28 s
place-4,4e6c65f,detailed placement,func,all,,,,,not routed,56160,10415.7,macro pins on the M4 tracks; clock controller cells under dont_touch; not timed on its own
cts-1,4e6c65f,clock tree,func,all,36.8,0.0,10.0,,not routed,62468,11176.4,gated trees built first and macro lead 30 ps; placement parasitics; core_clk skew 55.7 ps and insertion 321.0 ps at SS
cts-1,4e6c65f,clock tree,capture,all,25.9,0.0,10.0,,not routed,62468,11176.4,core_clk insertion 354.0 ps at SS
cts-1,4e6c65f,clock tree,shift,scan_clk,3519.7,0.0,10.0,,not routed,62468,11176.4,core_clk insertion 357.8 ps at SS
route-1,4e6c65f,detailed route,func,core_clk,51.1,0.0,7.1,0,0,65709,11460.6,extracted; setup at SS and hold at FF; 5 gcell edges over derated capacity with free tracks; router violations 0
route-1,4e6c65f,detailed route,func,bf_clk,149.2,0.0,13.6,0,0,65709,11460.6,
route-1,4e6c65f,detailed route,func,path delay,238.9,0.0,,0,0,65709,11460.6,crossings and resets
route-1,4e6c65f,detailed route,capture,core_clk,40.5,0.0,7.1,0,0,65709,11460.6,
route-1,4e6c65f,detailed route,capture,bf_clk,108.0,0.0,9.1,0,0,65709,11460.6,
route-1,4e6c65f,detailed route,capture,path delay,227.5,0.0,,0,0,65709,11460.6,
route-1,4e6c65f,detailed route,shift,scan_clk,3579.5,0.0,3.5,0,0,65709,11460.6,
signoff-1,4e6c65f,sign-off,func,all,62.9,0.0,6.6,0,0,65709,11460.6,SIGNOFF FAIL: gatesim equiv rtl structure crossings electrical record; slack drc lvs routing ir pass; setup at SS and hold at FF
signoff-1,4e6c65f,sign-off,capture,all,47.6,0.0,3.1,0,0,65709,11460.6,own clock report: core_clk insertion 382.3 ps against 350
signoff-1,4e6c65f,sign-off,shift,all,3588.4,0.0,4.4,0,0,65709,11460.6,own clock report: core_clk insertion 384.9 ps against 350
config-1,4e6c65f,sign-off (crossings structure equiv rtl),all,all,,,,,,,,"configuration at 11aea25 on route-1: crossings, structure, equiv and rtl pass"
place-5,a0a7205,detailed placement,func,all,,,,,not routed,56160,,fixed outline 326.484 x 204.120 um; same die and grid; chains grouped by clock gate
route-2,e407972,detailed route,func,core_clk,73.8,0.0,9.7,0,0,62904,11218.7,extracted; hold buffers 5069 (route-1 7961); scan SI 495 (4221)
route-2,e407972,detailed route,capture,core_clk,65.6,0.0,5.6,0,0,62904,11218.7,trial clock report core_clk 368.7 ps capture; 329.6 func
route-2,e407972,detailed route,shift,scan_clk,3115.1,0.0,9.7,0,0,62904,11218.7,trial clock report core_clk 362.3 ps shift
route-3,1f75540,detailed route,func,all,43.0,0.0,9.1,0,0,62658,11184.6,own scan_en buffer for the OCC control flops; clock-report-2 core insertion 331.7 ps; skew 81.2 ps (flow extraction)
route-3,1f75540,detailed route,capture,all,41.9,0.0,9.1,0,0,62658,11184.6,clock-report-2 core insertion 367.6 ps; scan_en at control flops +423.1 ps SS and +192.4 ps FF (core)
route-3,1f75540,detailed route,shift,all,3460.5,0.0,9.1,0,0,62658,11184.6,clock-report-2 core insertion 363.0 ps; hold buffers 5049
views-2,f96f09f,views,all,all,,,,,,62658,,"views and read-back of the final layout: 13 checks passed; models within 1.0 ps of the block (views-1 5.2); flow extraction 113.1 pF"
signoff-2,f96f09f,sign-off,func,all,50.3,0.0,7.5,0,0,62658,11184.6,SIGNOFF FAIL: clocks (port skew capture FF 49.8 > 47.1 ps) and stale electrical row; 26 passed; own clock report core insertion 330.1 ps
signoff-2,f96f09f,sign-off,capture,all,29.9,0.0,7.5,0,0,62658,11184.6,own clock report core_clk insertion 368.5 ps against 350
signoff-2,f96f09f,sign-off,shift,all,3465.7,0.0,7.5,0,0,62658,11184.6,own clock report core_clk insertion 364.9 ps against 350
cts-3 T1,903a4c9,detailed route,func,all,39.8,0.0,5.3,0,0,,,"trial tree: trunk on M6-M7 under a wide rule priced at half its resistance, BUFx24 stages, 851 gates driving their registers; flow extraction core capture 382.3 ps late (route-3 368.5)"
cts-3 T2,903a4c9,detailed route,func,all,47.3,0.0,2.2,0,0,,,"trial tree: trunk on M6-M7 under a wide rule, BUFx16f stages; flow extraction core capture 377.0 ps late"
occ-1,c630c69,detailed route,all,all,57.7,0.0,8.2,0,0,,,"controller form alone (flow_occ2), slack, clocks and electrical signed off: core 326.5 ps func and capture, 343.7 ps shift; shift skew across domains 83.1 ps; port skew passes"
route-4,ebafab6,detailed route,all,all,56.3,0.0,6.9,0,0,60255,10983.4,"flow extraction; core insertion 318.6 ps func and capture, 304.0 ps shift; skew 63.4 ps; hold buffers 2514"
signoff-3,ebafab6,sign-off,func,all,53.4,0.0,6.2,0,0,60255,10983.4,"SIGNOFF PASS: 28 passed, record written; clock-report-3 core 322.8 ps, skew 64.6 ps; all own checks pass"
signoff-3,ebafab6,sign-off,capture,all,53.4,0.0,6.2,0,0,60255,10983.4,clock-report-3 core 322.8 ps
signoff-3,ebafab6,sign-off,shift,all,3222.7,0.0,6.2,0,0,60255,10983.4,clock-report-3 core 308.5 ps
release-1,0fb2341,sign-off --release,all,all,53.4,0.0,6.2,0,0,60255,10983.4,"SIGNOFF PASS: 29 passed, record 18 of 18"
base-1,f82c928,sign-off --only power clocks,func,all,,,,,,60265,,"release 1.0 rebuilt; power 76.93 mW (macros 49.41, sequential 12.23, clock 9.16); clocks pass, port skew 45.3 ps"
power-1,df6f000,sign-off --only power clocks,func,all,20.1,0.0,10.3,0,0,61785,,"macro clock gates; power 48.08 mW, sequential 11.86, clock 9.28; flow core latest 333.1 ps, skew 79.8 ps; 4351 hold buffers"
power-2,3958eac,detailed route,all,all,24.3,0.0,7.7,0,0,70106,,"register enables; macros hung behind a register gate, macro pins 405-469 ps; 12380 hold buffers; rejected"
power-4,3958eac,detailed route,all,all,24.2,0.0,10.1,0,0,62824,,"macro gates on ungated nets, ICGx4; clock report (sign-off parasitics) core 365.8 ps; rejected"
power-8,3958eac,sign-off --only power,func,all,37.5,0.0,4.4,0,0,61227,,"root clusters of 24; power 45.47 mW, sequential 9.28, clock 10.14; clock report (flow extraction) 349.1 ps at the control flops"
power-13,3958eac,detailed route,all,all,38.6,0.0,5.3,0,0,60977,,"control chain kept off the latest sink; clock report (flow extraction) 349.1 ps"
power-14,3958eac,detailed route,all,all,43.2,0.0,8.1,0,0,61102,,"gates drive up to 16 registers after the root trees; 345.1 ps; shift across domains 99.2 ps"
power-15,3958eac,detailed route,all,all,44.2,0.0,7.8,0,0,60688,,"gates drive up to 24 registers before the root trees; clock report (flow extraction) 341.7 ps, skew 69.1 ps; chosen"
power-16,3958eac,detailed route,all,all,49.6,0.0,7.8,0,0,60365,,"power-14 with scan_clk delay aimed level; shift across domains 87.2 ps"
route-5,b853e52,detailed route,all,all,46.6,0.0,9.5,0,0,60177,,"release 1.1 layout: flow core latest 313.0 ps, skew 61.0 ps; 3439 hold buffers; 647 tree buffers"
signoff-4,b853e52,sign-off,func,all,49.1,0.0,8.6,0,0,60177,10980.0,"SIGNOFF FAIL on goals alone (two stale pending rows); power 44.96 mW, sequential plus clock 18.92 mW; clock report core 344.3 ps, skew 68.7 ps; occ-timed fails at SS (bf, 1 of 16 captures)"
signoff-4,b853e52,sign-off,shift,all,3139.3,0.0,8.6,0,0,60177,10980.0,clock report core 330.3 ps
release-2,0b122f4,sign-off --release,all,all,49.1,0.0,8.6,0,0,60177,10980.0,"SIGNOFF PASS: 29 passed, record 19 of 19"
ctl-2,f73ded9,sign-off --only timing,func,all,12.3,0.0,-1.7,0,0,,,"first layout of the second controller form's RTL before the gate placement; hold miss at a scan input; clock report core 368.9 ps"
route-6,61a7060,sign-off,func,all,8.6,0.0,11.3,0,0,60422,10979.7,"signoff-6: SIGNOFF PASS, 28 passed; clock report core 354.9 ps, skew 83.7 ps (misses, by hand); occ-timed passes at SS and FF (by hand); 3,546 hold buffers"
read-side-1,f17fe5f,unit test,,,,,,,,,,"weight write sweep on the reader of 61a7060: 207 of 27,540 drains fail, longest 898 bf cycles for 868 transfers"
route-7,5c64a19,detailed route,func,all,60.8,0.0,12.2,0,0,,,"tree stage in the clock report's terms on route-6's placement; clock report on a hand extraction: core 328.8 ps, skew 61.1 ps; 2,383 hold buffers"
route-8,5c64a19,detailed route,func,all,64.9,0.0,11.9,0,0,,,"route-7 with one mode per corner: 2,815 hold buffers (116 at output ports); not taken"
read-side-2,cb41dbe,unit test,,,,,,,,,,"reader words read with every vector and three holding registers in the loader: 0 of 27,540 drains fail"
route-9,fd46f2f,sign-off,func,all,50.8,0.0,9.9,0,0,60693,11095.7,"release 1.1.1 layout; signoff-7: SIGNOFF PASS, 28 passed, every own check passing; clock report core 318.4 ps, skew 75.7 ps; 2,649 hold buffers"
route-10,8ad49a0,detailed route,func,all,24.0,0.0,11.4,0,0,,,"route-9's placement with a 150 um reach limit on hung buffers: clock report core 318.4 ps, skew 50.7 ps (hand extraction); 3,026 hold buffers; not taken"
release-3,fd46f2f,sign-off --release,all,all,50.8,0.0,9.9,0,0,60693,11095.7,"SIGNOFF PASS: 29 passed, record 19 of 19"
mutants-1,a17469b,unit test,,,,,,,,,,"reader-unit and section-queue unit tests: both pass on the RTL; read_ahead mutant fails 3,729 reads, queue_room_one mutant (entry 6) fails 12 of 2,688 cases"
eco-bench-1,a87f075,bench,,,,,,,,,,"patched bench: patched RTL 16 of 16, coverage pass, mutants 27/30 and 19/20; release 1.2 RTL fails the nine new counter checks only"
route-11,526de0c,detailed route,func,all,25.5,0.0,10.6,0,0,62154,,"release 1.2: 75 spare modules, macro branches near the macro, counters without clock gates; 2,740 hold buffers"
release-4,526de0c,sign-off --release,all,all,25.3,0.0,10.4,0,0,62154,11291.6,"release 1.2: SIGNOFF PASS, 29 passed, record 19 of 19"
signoff-8,526de0c,sign-off,all,all,25.3,0.0,10.4,0,0,62154,11291.6,"release 1.2: SIGNOFF PASS, 28 passed, every own check, views 13 of 13"
eco-1,ca27255,ECO route,func,all,-985.6,,27.0,0,0,62154,,"counter ECO on route-11: 144 changed points, 15 proven fixes, 63 spare gates (farthest 90.3 um), 130 nets routed again; setup by hand; attempts 1 (175 gates) and 3 (78 gates, -669.8 ps) not taken"
signoff-9,ca27255,sign-off,all,all,-907.1,,10.4,0,0,62154,11292,"release 1.2.1 ECO: SIGNOFF FAIL, 26 passed; failed frozen (M1 vias), slack, electrical; no cell added or moved, 136 nets routed again"
budget-1,526de0c,sign-off --only slack,all,all,25.3,0.0,10.4,,,62154,,"clear-path budget on route-11 (make eco-budget on this run): rsp_tready 821.7 ps after its port buffer at SS; write-clear pins required 914.5 to 1,084.5 ps"
eco-2a1,uncommitted,ECO route and sign-off slack,all,all,-29.6,-214.0,10.4,0,0,62154,,"hand patch, 14 spares in m38 and m30, 16 base pins, 32 nets routed again; STROBE_DROPPED misses (92.8 ps budget after the port buffer); slew pass"
eco-2a2,ce6c72d,ECO route and sign-off slack,all,all,8.3,0.0,10.4,0,0,62154,,"STROBE_DROPPED's ten INVx1 loads from an own NAND, a BUFx4 takes five of m's pins; 16 spares, 26 pins, 36 nets; worst CPLANE_LATE behind the BUFx4"
eco-2a3,e3f8543,ECO route and sign-off slack,all,all,14.1,0.0,10.4,0,0,62154,,"committed: CPLANE_LATE back on m; worst u_response.head (port buffer 5.9 ps slower), CPLANE_FULL +14.3; slew 202.9 ps (base pin)"
signoff-10,e3f8543,sign-off,all,all,14.1,0.0,10.4,0,0,62154,11291.6,"whole make signoff from an empty build: prbx-eco SIGNOFF FAIL on goals alone (cells_added 1: the spare TIEHI), 28 passed; make stopped there; prbx (make signoff-base, same build) SIGNOFF PASS, 28 passed, every own check, views 13 of 13"
signoff-11,e100eb6,sign-off,all,all,13.6,0.0,10.4,0,0,62154,11291.6,"release 1.2.1: make signoff-eco from an empty build: SIGNOFF PASS prbx-eco, 29 passed; 16 spares, 35 nets routed again, no tie cell; check-spares, eco-stage-fail, views"
release-5,e3f8543,sign-off --release,all,all,,,,,,,,"release 1.2 release run on a clean build of e3f8543: killed by the out-of-memory killer after 27 items (all passed) with three sign-off runs on the machine; no verdict; not run again"
prbx96-place-1,65d0524,detailed placement,func,core_clk,117.2,0.0,-8.4,7 edges,not routed,66896,,"prbx96 first placement: core 336.906 x 208.440 um, 53.0%, 88 spare modules (1584 cells); compare +208.9 ps; ideal clocks; standard cells without spares and taps"
prbx96-place-1,65d0524,detailed placement,func,bf_clk,266.0,0.0,40.7,7 edges,not routed,66896,,
signoff-12,dd53dff,sign-off,all,all,13.6,0.0,10.4,0,0,62154,11291.6,"whole make signoff from an empty build in a clean clone: SIGNOFF PASS prbx-eco (29 passed) and prbx (28 passed), every own check, eco-stage-fail 8 of 8 refused, views of both 13 of 13; base DEF route-11's and ECO DEF signoff-11's byte for byte; prbx setup +25.3 ps"
release-6,dd53dff,sign-off --release,all,all,13.6,0.0,10.4,0,0,62154,11291.6,"release 1.2.1 release run on signoff-12's build: SIGNOFF PASS prbx-eco, 30 passed, record 19 of 19"
release-7,dd53dff,sign-off --release,all,all,25.3,0.0,10.4,0,0,62154,11291.6,"release 1.2 release run on signoff-12's build: SIGNOFF PASS prbx, 29 passed, record 19 of 19"
prbx96-route-1,9eb26c9,route and sign-off slack,all,all,36.7,0.0,9.9,0,360,72179,,"prbx96 first route: 360 router violations at the 128x64 regfile's pins (LVS shorts in prbx96-1, stopped after 41 minutes); clock report and own checks pass; views refused by extraction"
prbx96-route-2,41e8b43,sign-off,all,all,32.3,0.0,9.7,0,0,74121,13156.4,"regfile pin column at release 1.2's place against the M5 straps: 0 router violations; prbx96-2 SIGNOFF FAIL on record alone (no csv row, run without --record), 27 passed; power 47.37 mW; own checks, checks-fail and views 13 of 13 pass"
faults-bench-1,1c91ccb,bench,all,all,,,,,,,,"strobe_window and the short first beats: prbx and prbx96 12 of 12 runs on the mended RTL; on 061d0e4's RTL strobe_window and errors_clear fail, the other ten pass"
crossing-unit-1,6af0766,unit test,all,all,,,,,,,,"crossing reset and FIFOs at the block's widths and depths: 64 of 64 runs (minimum power-up from random two-state starts, long power-up four-state); minimum power-up from the four-state unknown start 0 of 32 (open)"
route-12,97014ad,detailed route,func,all,43.3,0.0,10.9,0,0,60631,,"release 1.2.2: counters clear on read in the RTL, SYMBOL on the drain's start edge, first-beat check; 1,674 hold buffers"
signoff-13,97014ad,sign-off,all,all,41.5,0.0,10.8,0,0,60631,11163.2,"release 1.2.2: whole make signoff from an empty build in a clean clone: SIGNOFF PASS, 28 passed, every own check, checks-fail every case detected, views 13 of 13"
release-8,97014ad,sign-off --release,all,all,41.5,0.0,10.8,0,0,60631,11163.2,"release 1.2.2 release run on signoff-13's build: SIGNOFF PASS, 29 passed, record 19 of 19"
power-up-1,35ac639,unit test,all,all,,,,,,,,"shortest power-up (16 core_clk / 4 bf_clk) from the four-state unknown start: on 38cb03d x-check fails (bw_tvalid) and crossing-unit 32 of 96; with the two counters both pass (96 of 96); counters need at most 2 (3 late) bf and every tried core value from 6"
route-13-first,35ac639,detailed route,func,all,18.6,0.0,10.7,0,0,,,"release 1.2.3 RTL with route-12's flow: the shift balance delayed the core branch, core tree 40 ps behind bf in shift once routed, 5,546 hold buffers; not kept"
route-13,65ba7a1,detailed route,func,all,25.8,0.0,10.1,0,0,62556,,"release 1.2.3: crossing reset counters; shift balance aimed at core 15 ps ahead of bf, bf branch delayed; 3,442 hold buffers"
signoff-14,65ba7a1,sign-off,all,all,26.7,0.0,10.2,0,0,62556,11341.1,"release 1.2.3: whole make signoff from an empty build in a clean clone: SIGNOFF PASS, 28 passed, every own check, checks-fail every case detected, views 13 of 13"
release-9,65ba7a1,sign-off --release,all,all,26.7,0.0,10.2,0,0,62556,11341.1,"release 1.2.3 release run on signoff-14's build: SIGNOFF PASS, 29 passed, record 19 of 19"
