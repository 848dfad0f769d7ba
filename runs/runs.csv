run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cells,note
001,6c1d064,mrr_slice,synthesis,,,,,,,14031,FANOUT 8
001,6c1d064,mrr_top,synthesis,,,,,,,10991,slice as a black box
001,6c1d064,mrr_slice,place,80.5,0.0,-33.5,,,12013.8,15256,ideal clock; 80.0 x 150.1 um core
001,6c1d064,mrr_top,place,21.1,0.0,-28.5,,,76601.9,13632,ideal clock; die 1.63:1
002,1a6c3f4,mrr_slice,place,98.0,0.0,-32.8,,,11295.1,15532,ideal clock; 82.2 x 137.4 um core
002,1a6c3f4,mrr_top,place,60.6,0.0,-17.5,,,70938.6,13760,ideal clock; die 1.84:1
003,df3c935,mrr_slice,place,98.0,0.0,-32.8,,,11295.1,15532,admit loop +99.1 ps (plain RTL of df3c935)
003,8089108,mrr_slice,place,90.3,0.0,-33.3,,,11295.1,15937,admit loop +124.2 ps
004,ff07453,mrr_slice,cts,32.0,0.0,6.3,,,11295.1,19115,first tree: gated branches 40 to 70 ps late; clock spread 95 ps; utilisation 54.6%
004,ff07453,mrr_slice,route,40.1,0.0,7.3,0,5,11295.1,19256,5 router markers at the shared edges of abutted SRAMs
004,ff07453,mrr_slice,signoff,118.6,0.0,-40.0,0,0,11295.1,19256,sign-off FAIL: rst_n hold in shift; node_b clock on a gated leaf; scan_out dead driver
005,ff07453,mrr_slice,signoff,133.5,0.0,10.2,0,0,11762.6,20505,sign-off FAIL on mutants and gatesim only (testbench); ir 0.40%; skew 38 ps; latency 276 ps SS; util 51.7%
005,ff07453,mrr_top,final,-74.7,-1880.2,15.6,8097,0,,23042,flow reports only; rst_n bound and late top registers (667 ps) open; top sign-off not run
006,a774177,mrr_slice,signoff,142.2,0.0,11.2,,,11911.1,20555,slack and clocks only; rebuilt from the current RTL with rst_n on a plain input delay
006,a774177,mrr_top,place,85.0,0.0,,,,74110.3,13803,ideal clock; engine and staging buffer in a region at a 66 um open centre; channel blockages
006,a774177,mrr_top,route,10.8,0.0,-2.6,147,0,74110.3,,first global route 137 edges over adjusted capacity by 147 tracks; all with free tracks
006,a774177,mrr_top,final,10.8,0.0,7.5,147,0,74110.3,22968,clock window 493.9 to 585.4 ps at SS; skew 91.5 ps SS 41.5 ps FF; make check-own passes
006,a774177,mrr_top,signoff,40.9,0.0,12.2,,0,74110.3,22968,sign-off FAIL on levels and gatesim only (both pending); shift hold +37.2 ps; clock latency 538 ps SS
007,15b75e2,mrr_slice,signoff,142.2,0.0,11.2,0,0,11762.6,20555,sign-off FAIL on mutants only (25 of 30); gatesim passes; IR 0.40%; skew 38 ps; latency 276 ps SS
007,15b75e2,mrr_top,signoff,40.9,0.0,12.2,0,0,74110.3,22968,sign-off FAIL on a stale pending row (gatesim passes) and levels open; IR 1.62%; shift hold +37.2 ps
008,20bfaee,mrr_top,signoff,40.9,0.0,12.2,0,0,74110.3,22968,sign-off OPEN: only levels open; gatesim passes; started while the testbench was being extended
009,379b33a,mrr_slice,signoff,142.2,0.0,11.2,0,0,11762.6,20555,SIGNOFF PASS; mutants 28 of 30 and 17 of 20; IR 0.43%; bench 24.5 s
009,87a0e2e,mrr_top,signoff,40.9,0.0,12.2,0,0,74110.3,22968,SIGNOFF PASS; levels passes on the slice's PASS; pending list empty
012,a664d0a,mrr_slice,signoff,142.2,0.0,11.2,0,0,11762.6,20555,make signoff from a clean clone: SIGNOFF PASS; own checks pass; 2859 s for both levels and the own checks
012,a664d0a,mrr_top,signoff,40.9,0.0,12.2,0,0,74110.3,22968,make signoff from a clean clone: SIGNOFF PASS
013,e66eba0,mrr_top,signoff,58.3,0.0,5.8,0,0,74110.3,19603,routed hold margin just below 0: 3365 fewer cells; timing layout decks and logic groups pass; IR 1.62%
014,619135f,mrr_slice,signoff,142.2,0.0,11.2,0,0,11762.6,20555,make signoff from a clean clone: SIGNOFF OPEN; open only mutants (tool row); 26 checks pass
014,619135f,mrr_top,signoff,58.3,0.0,5.8,0,0,74110.3,19603,SIGNOFF OPEN; open mutants (tool row) and levels (slice open); IR 1.62%
014,619135f,mrr_slice_eco,signoff,139.4,0.0,11.2,0,0,11762.6,20620,SIGNOFF OPEN; open only mutants (tool row); ECO 108 cells added 43 removed 0 moved
014,619135f,mrr_top_eco,signoff,52.8,0.0,5.7,0,0,74110.3,19603,SIGNOFF OPEN; open mutants (tool row) and levels; layout of the base top; 0 cells changed
015,619135f,mrr_slice,signoff,197.8,,,,,,,admit loop at sign-off: credit count from the read pointer
015,619135f,mrr_slice_eco,signoff,212.7,,,,,,,admit loop at sign-off: credit count from an entry's operation bit
016,2cbebcc,mrr_slice,signoff,142.2,0.0,11.2,0,0,11762.6,20555,make signoff from a clean clone: SIGNOFF PASS; mutants 30/30 and 20/20; testbench runs 52.2 s
016,2cbebcc,mrr_top,signoff,58.3,0.0,5.8,0,0,74110.3,19603,SIGNOFF PASS; mutants 30/30 and 20/20; testbench runs 51.1 s
016,2cbebcc,mrr_slice_eco,signoff,139.4,0.0,11.2,0,0,11762.6,20620,SIGNOFF PASS; frozen except list written by the ECO stage; testbench runs 54.3 s
016,2cbebcc,mrr_top_eco,signoff,52.8,0.0,5.7,0,0,74110.3,19603,SIGNOFF PASS; layout of the base top with the ECO slice; testbench runs 62.3 s (beside release runs)
017,2cbebcc,mrr_slice,release,142.2,0.0,11.2,0,0,11762.6,20555,signoff run --release: SIGNOFF PASS; record compared
017,2cbebcc,mrr_top,release,58.3,0.0,5.8,0,0,74110.3,19603,signoff run --release: SIGNOFF PASS
017,2cbebcc,mrr_slice_eco,release,139.4,0.0,11.2,0,0,11762.6,20620,signoff run --release: SIGNOFF PASS
017,2cbebcc,mrr_top_eco,release,52.8,0.0,5.7,0,0,74110.3,19603,signoff run --release: SIGNOFF PASS
018,624bf92,mrr_slice,signoff,125.3,0.0,7.2,0,0,8757.0,16627,make signoff from a clean clone: SIGNOFF PASS; SIGNOFF_JOBS=4; testbench runs 34.6 s alone; 461 hold cells
018,624bf92,mrr_top,signoff,83.3,0.0,2.4,0,0,71719.6,13341,SIGNOFF PASS; IR 1.66%; 147 hold cells and 1367 repair buffers; testbench runs 41.6 s (beside a release run)
018,624bf92,mrr_slice_eco,signoff,124.2,0.0,11.7,0,0,8757.0,16687,SIGNOFF PASS; 103 cells added; admit loop +218.1 ps; testbench runs 39.9 s (beside a release run)
018,624bf92,mrr_top_eco,signoff,82.7,0.0,2.4,0,0,71719.6,13341,SIGNOFF PASS; layout of the base top with the ECO slice; testbench runs 45.3 s (beside a release run)
019,abd0214,mrr_slice,release,125.3,0.0,7.2,0,0,8757.0,16627,signoff run --release: SIGNOFF PASS; record compared
019,48fe1ad,mrr_top,release,83.3,0.0,2.4,0,0,71719.6,13341,signoff run --release: SIGNOFF PASS
019,ade99c1,mrr_slice_eco,release,124.2,0.0,11.7,0,0,8757.0,16687,signoff run --release: SIGNOFF PASS
019,75d7f73,mrr_top_eco,release,82.7,0.0,2.4,0,0,71719.6,13341,signoff run --release: SIGNOFF PASS
020,8324d13,mrr_slice,signoff,153.3,0.0,11.2,0,0,8757.0,16871,SIGNOFF PASS; 291 spares; admit loop +186.4 ps; testbench runs 40.0 s (CI run beside it)
020,8324d13,mrr_top,signoff,127.3,0.0,6.6,0,0,71719.6,13506,SIGNOFF PASS; 125 spares; window 497.4 to 582.5 ps; testbench runs 34.9 s
020,8324d13,mrr_slice_eco,signoff,,,,0,,8757.0,16871,FAIL electrical: slew 438 ps against 320 ps on two patch nets; run stopped during mrr_top_eco
021,a398d8a,mrr_slice_eco,signoff,102.4,0.0,10.8,0,0,8757.0,16871,SIGNOFF PASS; metal-only: 0 cells added removed moved resized; 33 spares taken; admit loop +102.4 ps (pending); 8 jobs
021,a398d8a,mrr_top_eco,signoff,125.8,0.0,6.6,0,0,71719.6,13506,SIGNOFF PASS; layout of the base top with the ECO slice; 8 jobs
022,19c8d78,mrr_slice,release,153.3,0.0,11.2,0,0,8757.0,16871,signoff run --release: SIGNOFF PASS; record compared
022,19c8d78,mrr_top,release,127.3,0.0,6.6,0,0,71719.6,13506,signoff run --release: SIGNOFF PASS
022,19c8d78,mrr_slice_eco,release,102.4,0.0,10.8,0,0,8757.0,16871,signoff run --release: SIGNOFF PASS
022,19c8d78,mrr_top_eco,release,125.8,0.0,6.6,0,0,71719.6,13506,signoff run --release: SIGNOFF PASS
023,c0a1de7,mrr_slice_fast,timing,12.3,0.0,11.2,0,0,8757.0,16871,release 1.3 layouts at 800 ps; --only timing; 4 endpoints under +20 ps (upper search compare); sdc FAIL on a missing log budget in the configuration
023,c0a1de7,mrr_slice_fast_eco,timing,-38.6,,10.8,0,0,8757.0,16871,release 1.3 layouts at 800 ps; --only timing; admit loop -38.6 ps and update bus -9.7 ps
023,c0a1de7,mrr_top_fast,timing,29.9,0.0,6.6,0,0,71719.6,13506,release 1.3 layouts at 800 ps; --only timing; FAIL slack: slices' view minimum period 832.7 ps
023,c0a1de7,mrr_top_fast_eco,timing,29.9,0.0,6.6,0,0,71719.6,13506,release 1.3 layouts at 800 ps; --only timing; FAIL slack: slices' view minimum period 885.7 ps
024,uncommitted,mrr_slice_eco,final,-7.8,,,0,0,,15988,build a: 800 ps SDC through synthesis; flow slack; sign-off +30.9 ps at 800 ps; fast ECO top fails minimum period 807.8 ps
024,uncommitted,mrr_slice_eco,final,-42.7,-61.3,10.6,0,0,,16291,build b: SDFHx3 spare flop; NAND2x1 spare drives a 20 fF run; routed slice 53.3%
024,4cd4deb,mrr_slice_eco,final,17.4,0.0,10.3,0,0,8823.8,16129,build c: dense spares at the entries' operation bits; growth 1.13; sign-off +56.6 ps at 800 ps
024,0e632b0,mrr_top,final,51.8,0.0,3.1,0,0,72157.2,13701,build e: slice pin aim 322 ps; window 498.7 to 584.6 ps (1080 and 177 pins late in builds c and d)
025,0e632b0,mrr_slice,signoff,191.1,0.0,6.2,0,0,8823.8,16129,SIGNOFF PASS; 1.0625 GHz; admit loop +280.5 ps; testbench runs 52.4 s
025,0e632b0,mrr_top,signoff,163.0,0.0,3.7,0,0,72157.2,13701,SIGNOFF PASS; 1.0625 GHz; window 498.7 to 584.6 ps
025,0e632b0,mrr_slice_eco,signoff,191.1,0.0,6.2,0,0,8823.8,16129,SIGNOFF PASS; 1.0625 GHz; 0 cells added removed moved resized; 32 spares taken; admit loop +197.6 ps
025,0e632b0,mrr_top_eco,signoff,163.2,0.0,3.5,0,0,72157.2,13701,SIGNOFF PASS; 1.0625 GHz; make signoff stopped after this verdict
025,0e632b0,mrr_slice_fast,signoff,,,,0,,8823.8,16129,FAIL power: workload at 0.942 ns against 0.8 ns; ir not run; stopped
025,2a5be6b,mrr_slice_fast,signoff,91.5,0.0,6.2,0,0,8823.8,16129,SIGNOFF PASS; 1.25 GHz; admit loop +139.5 ps; 7 jobs beside another run
025,2a5be6b,mrr_top_fast,signoff,85.0,0.0,3.7,0,0,72157.2,13701,SIGNOFF PASS; 1.25 GHz; IR 1.94%; 7 jobs beside another run
025,2a5be6b,mrr_slice_fast_eco,signoff,56.6,0.0,6.2,0,0,8823.8,16129,SIGNOFF PASS; 1.25 GHz; admit loop +56.6 ps; 7 jobs beside another run
025,2a5be6b,mrr_top_fast_eco,signoff,85.2,0.0,3.5,0,0,72157.2,13701,SIGNOFF PASS; 1.25 GHz; IR 1.94%; 7 jobs beside another run
025,4cd4deb,mrr_slice,signoff,,,,,,,,recording run started and stopped: IR feed points of the release 1.3 outline; its sign-off processes ran on for about an hour
025,42a7acf,mrr_slice,signoff,,,,,,,,recording run started and stopped: clock pins after 590 ps found by the flat clock check; its sign-off processes ran on for about an hour
026,349df0a,mrr_slice,final,64.0,0.0,9.3,0,0,8831.3,16055,build a: mended RTL; flow at 800 ps
026,349df0a,mrr_slice_eco,final,-15.6,-15.6,9.3,0,0,8831.3,16055,build a: spare_flop_10 69 um from its loads; output crosses the slice twice
026,349df0a,mrr_top,final,35.6,0.0,3.2,0,0,72167.9,13533,build a
026,918ddef,mrr_slice_eco,final,26.4,0.0,9.3,0,0,8831.3,16055,build b: new register timed and links weighed by their pins
026,918ddef,mrr_slice_fast,timing,80.1,0.0,9.1,0,,8831.3,16055,build b: sign-off --only timing fails electrical; 21 pins of the test_mode net at 344 ps against 320 ps
026,57d6e38,mrr_slice,final,66.1,0.0,9.3,0,0,8831.3,16057,build c: repair sees scan_en and test_mode switch
026,57d6e38,mrr_slice_eco,final,9.8,0.0,9.3,0,0,8831.3,16057,build c
026,57d6e38,mrr_top,final,28.9,0.0,1.5,0,0,72167.9,13510,build c
026,57d6e38,mrr_top_eco,final,25.2,0.0,1.3,0,0,72167.9,13510,build c
026,57d6e38,mrr_slice,signoff,159.8,0.0,9.1,0,0,8831.3,16057,SIGNOFF PASS; 1.0625 GHz; admit loop +262.3 ps; testbench runs 26.6 s
026,57d6e38,mrr_top,signoff,107.9,0.0,7.5,0,0,72167.9,13510,SIGNOFF PASS; 1.0625 GHz; window 514.2 to 585.6 ps; testbench runs 44.9 s
026,57d6e38,mrr_slice_eco,signoff,149.1,0.0,9.1,0,0,8831.3,16057,SIGNOFF PASS; 1.0625 GHz; 0 cells added removed moved resized; 39 spares taken; admit loop +188.1 ps
026,57d6e38,mrr_top_eco,signoff,99.0,0.0,7.5,0,0,72167.9,13510,SIGNOFF PASS; 1.0625 GHz
026,57d6e38,mrr_slice_fast,signoff,81.8,0.0,9.1,0,0,8831.3,16057,SIGNOFF PASS; 1.25 GHz; admit loop +121.3 ps
026,57d6e38,mrr_top_fast,signoff,29.9,0.0,7.5,0,0,72167.9,13510,SIGNOFF PASS; 1.25 GHz; IR 1.95%; worst path req3_valid into u_slice3
026,57d6e38,mrr_slice_fast_eco,signoff,47.1,0.0,9.1,0,0,8831.3,16057,SIGNOFF PASS; 1.25 GHz; admit loop +47.1 ps
026,57d6e38,mrr_top_fast_eco,signoff,21.0,0.0,7.5,0,0,72167.9,13510,SIGNOFF PASS; 1.25 GHz; testbench runs 46.0 s
027,38dbc4e,mrr_slice,signoff,159.8,0.0,9.1,0,0,8831.3,16057,release run: SIGNOFF PASS with --release; layouts those of run 026; testbench runs 52 s
027,38dbc4e,mrr_top,signoff,107.9,0.0,7.5,0,0,72167.9,13510,release run: SIGNOFF PASS with --release
027,38dbc4e,mrr_slice_eco,signoff,149.1,0.0,9.1,0,0,8831.3,16057,release run: SIGNOFF PASS with --release; testbench runs 43 s
027,38dbc4e,mrr_top_eco,signoff,99.0,0.0,7.5,0,0,72167.9,13510,release run: SIGNOFF PASS with --release; testbench runs 52 s
027,38dbc4e,mrr_slice_fast,signoff,81.8,0.0,9.1,0,0,8831.3,16057,release run: SIGNOFF PASS with --release
027,38dbc4e,mrr_top_fast,signoff,29.9,0.0,7.5,0,0,72167.9,13510,release run: SIGNOFF PASS with --release
027,38dbc4e,mrr_slice_fast_eco,signoff,47.1,0.0,9.1,0,0,8831.3,16057,release run: SIGNOFF PASS with --release
027,38dbc4e,mrr_top_fast_eco,signoff,21.0,0.0,7.5,0,0,72167.9,13510,release run: SIGNOFF PASS with --release; own checks pass; 7183 s
028,48e7dd6,mrr_top,final,25.3,0.0,4.7,0,0,72167.9,13532,decode acts only on a request still seen; flow at 800 ps
028,48e7dd6,mrr_top_eco,final,16.3,0.0,4.5,0,0,72167.9,13532,patched top on the new base
028,a24d452,mrr_slice,signoff,159.8,0.0,9.1,0,0,8831.3,16057,SIGNOFF PASS; 1.0625 GHz; layout of run 026; testbench runs 48 s
028,a24d452,mrr_top,signoff,109.2,0.0,2.3,0,0,72167.9,13532,SIGNOFF PASS; 1.0625 GHz; window 508.3 to 585.6 ps; hold on req1_tag[8] into u_slice1
028,a24d452,mrr_slice_eco,signoff,149.1,0.0,9.1,0,0,8831.3,16057,SIGNOFF PASS; 1.0625 GHz; 0 cells added removed moved resized; 39 spares taken
028,a24d452,mrr_top_eco,signoff,100.3,0.0,2.2,0,0,72167.9,13532,SIGNOFF PASS; 1.0625 GHz
028,a24d452,mrr_slice_fast,signoff,81.8,0.0,9.1,0,0,8831.3,16057,SIGNOFF PASS; 1.25 GHz
028,a24d452,mrr_top_fast,signoff,31.2,0.0,2.3,0,0,72167.9,13532,SIGNOFF PASS; 1.25 GHz; IR 1.95%; worst path req3_valid into u_slice3
028,a24d452,mrr_slice_fast_eco,signoff,47.1,0.0,9.1,0,0,8831.3,16057,SIGNOFF PASS; 1.25 GHz
028,a24d452,mrr_top_fast_eco,signoff,22.3,0.0,2.2,0,0,72167.9,13532,SIGNOFF PASS; 1.25 GHz; testbench runs 59 s; own checks pass
029,faa6433,mrr_slice,signoff,159.8,0.0,9.1,0,0,8831.3,16057,release run: SIGNOFF PASS with --release
029,faa6433,mrr_top,signoff,109.2,0.0,2.3,0,0,72167.9,13532,release run: SIGNOFF PASS with --release
029,faa6433,mrr_slice_eco,signoff,149.1,0.0,9.1,0,0,8831.3,16057,release run: SIGNOFF PASS with --release
029,faa6433,mrr_top_eco,signoff,100.3,0.0,2.2,0,0,72167.9,13532,release run: SIGNOFF PASS with --release
029,faa6433,mrr_slice_fast,signoff,81.8,0.0,9.1,0,0,8831.3,16057,release run: SIGNOFF PASS with --release
029,faa6433,mrr_top_fast,signoff,31.2,0.0,2.3,0,0,72167.9,13532,release run: SIGNOFF PASS with --release
029,faa6433,mrr_slice_fast_eco,signoff,47.1,0.0,9.1,0,0,8831.3,16057,release run: SIGNOFF PASS with --release
029,faa6433,mrr_top_fast_eco,signoff,22.3,0.0,2.2,0,0,72167.9,13532,release run: SIGNOFF PASS with --release; own checks pass; 9074 s
030,7ce3b75,mrr_slice,signoff,159.8,0.0,9.1,0,0,8831.3,16057,record run: SIGNOFF PASS
030,7ce3b75,mrr_top,signoff,114.7,0.0,4.3,0,0,72167.9,13475,record run: SIGNOFF FAIL on crossings (reg_req into reg_clk flops unlisted)
030,7ce3b75,mrr_slice_eco,signoff,149.1,0.0,9.1,0,0,8831.3,16057,record run: SIGNOFF PASS
030,7ce3b75,mrr_top_eco,signoff,105.8,0.0,4.3,0,0,72167.9,13475,record run: SIGNOFF FAIL on crossings
030,7ce3b75,mrr_slice_fast,signoff,81.8,0.0,9.1,0,0,8831.3,16057,record run: SIGNOFF PASS
030,7ce3b75,mrr_top_fast,signoff,36.7,0.0,4.3,0,0,72167.9,13475,record run: SIGNOFF FAIL on crossings
030,7ce3b75,mrr_slice_fast_eco,signoff,47.1,0.0,9.1,0,0,8831.3,16057,record run: SIGNOFF PASS
030,7ce3b75,mrr_top_fast_eco,signoff,27.8,0.0,4.3,0,0,72167.9,13475,record run: SIGNOFF FAIL on crossings; own checks pass; 8118 s
