run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
trial-placement,lane,place,70.2,0,-7.4,,,2947.6,16055,first synthesis at OWN_TAPS 4; hold with ideal clocks
trial-placement,txffe,place,-9.1,-9.1,-0.3,,,,7340,reset bypass built as OA222; fixed in the RTL
lane-sram-clock,lane,cts,25.6,0,-114.5,,,,,memories on an ungated leaf without a buffer: leaf slew 159 ps
lane-edge-pins,lane,route,20.8,0,10.6,0,12,3509,18433,north pins on M5 beside the strap vias
lane-edge-pins,lane,route,26.9,0,10.2,0,0,3509,18433,pins kept off the strap pairs
top-views,txffe,grt,-73.0,-480.7,10.2,0,,57094,,exchange paths timed through the second arc of the lane view
top-views,txffe,grt,93.5,0,10.4,0,,57094,,views written by OpenROAD
top-pin-access,txffe,route,93.5,0,10.4,0,14662,57094,,lane obstructions 23 nm past the lane edge
top-pin-access,txffe,grt,,,,66346,,,,lanes flush with the south edge: DAC nets under the lanes
top-pin-access,txffe,route,84.6,0,11.0,0,0,57094,19267,rows one row short of the lane edges; lanes 3 um up
lane-ports,lane,final,25.3,0,13.4,0,0,3585,19470,ports buffered; ECO hold floor 5 ps; sign-off +28.4 / +13.2
lane-trunk,lane,final,42.2,0,9.3,0,0,3550,18948,root buffer on the centre line below the clock pin
top-final,txffe,final,95.8,0,11.9,0,0,56724,14777,ports buffered; area includes the eight lanes
lane-ir,lane,final,42.2,0,9.3,0,0,3550,18948,sign-off IR 1.41% VDD / 1.34% VSS at the bank; memories on the lane's M5 straps only
lane-ir,lane,final,47.8,0,9.5,0,0,3550,18943,memory M5 straps at 0.9 um; sign-off IR 0.51% VDD / 0.48% VSS
lane-ir,lane,signoff,49.1,0,9.9,0,0,6811.9,19255,whole sign-off PASS on the layout of c791b9c
top-signoff,txffe,signoff,56.9,0,9.6,0,0,80884,14934,whole sign-off run 6: crossings open (FIFO resets)
r10-trial,lane,final,29.7,0,10.9,0,,3361.0,22401,five taps in the frozen 47.088 x 164.16 um outline; 43.48% of the die
r10-trial,lane_final,final,50.9,0,10.7,0,,3622.2,24549,draft patch in the same outline; 47.01% of the die
lane-five-taps,lane,signoff,35.1,0,10.6,0,0,7730.0,22399,logic layout decks timing pass; IR 0.63%; 31.0 mW
lane-five-taps,txffe,signoff,-3.9,-3.9,11.7,0,,89783,14944,scan_in[31] to lane 7 in func; repair margin 10 to 30 ps
lane-five-taps,lane_final,signoff,49.9,0,9.7,0,,7730.0,,slew 0.455 ns on the scan enable's net; ECO repairs slew with scan_en free
lane-five-taps,txffe_final,final,-1.7,-2.2,16.2,0,,89783,,flow: lane scan outputs to west ports in func; scan budget 200 to 100 ps
lane-five-taps,txffe,signoff,91.8,0,7.7,0,,89783,15503,partial run after both fixes: logic layout timing pass
lane-five-taps,lane_final,signoff,50.2,0,12.1,0,,7730.0,24884,partial run after the slew repair: logic layout timing pass
lane-five-taps,txffe_final,signoff,98.2,0,10.9,0,,89783,14887,partial run: logic layout timing pass
release,lane,signoff,35.1,0,10.6,0,0,7730.0,22399,release build of 07a6394; SIGNOFF PASS; IR 0.63%; 31.0 mW
release,txffe,signoff,91.8,0,7.7,0,0,89783,15503,release build of 07a6394; SIGNOFF PASS; IR 0.75%; flat +29.8 / +9.1
release,lane_final,signoff,50.2,0,12.1,0,0,7730.0,24884,release build of 07a6394; SIGNOFF PASS; 47.01% of the outline
release,txffe_final,signoff,98.2,0,10.9,0,0,89783,14887,release build of 07a6394; SIGNOFF PASS; flat +49.9 / +11.2
release-make,all,signoff,,,,,,,,make signoff on 07a6394: own checks pass; sign-off calls stopped (--release with --record refused); band-ir-final ran before its report; rerun (runs/release.rst)
proof-trial,lane,proof,,,,,,,,make proof on a copy of the patched sources only: failed for missing cell and memory models; the proof now copies the whole tree
release-bars,all,release,,,,,,,,signoff run --release on the release build: lane txffe lane_final txffe_final SIGNOFF PASS
r11-band,lane,signoff,45.8,0,9.7,0,0,3655.4,22180,stage-6 registers fenced into the south band with spare cells; SIGNOFF PASS apart from the lock (no lock beside that checkout)
r11-trial-a,txffe,signoff,92.5,0,11.6,0,0,,13071,no buffer at the top's DAC ports: electrical fails 2130 ports (runs/top-port-buffers.rst)
r11-trial-b,lane,signoff,41.7,0,7.7,0,0,,,no port buffer at the lane's DAC pins: lane electrical passes; the top then buffers every DAC net twice (runs/top-port-buffers.rst)
r11-pins,txffe,signoff,101.5,0,12.0,0,0,2155.5,,top synthesized again: the pin placer moved 809 pins and frozen failed; pins now come from release 1.0's view (runs/top-frozen-pins.rst)
r11-check,all,signoff,44.1,0,8.6,0,0,,,both revisions with the port buffers kept and frozen pins: lane and txffe SIGNOFF PASS; finals failed only record (and levels through it)
r11-record,lane,signoff,44.1,0,10.0,0,0,3688.8,22643,recorded beside the lock; SIGNOFF PASS; IR 0.67%; 31.2 mW
r11-record,txffe,signoff,116.6,0,9.2,0,0,89783,,recorded beside the lock; SIGNOFF PASS; IR 0.75%; 254.1 mW with the lanes
r11-record,lane_final,signoff,50.0,0,8.6,0,0,3978.3,24965,recorded beside the lock; SIGNOFF PASS; IR 0.67%; 32.3 mW
r11-record,txffe_final,signoff,110.2,0,5.4,0,0,89783,,recorded beside the lock; SIGNOFF PASS; IR 0.75%; 263.0 mW with the lanes
r11-make-signoff,all,signoff,44.1,0,5.4,0,0,,196685,make signoff on a clean checkout of 01b0e80 beside the lock: four SIGNOFF PASS with lock and record; every own check and both proofs pass; 80.5 min
r11-release,all,release,,,,,,,,make release on the clean checkout of 01b0e80: lane txffe lane_final txffe_final SIGNOFF PASS with lock passed
r11-record-stopped,txffe_final,signoff,,,,,,,,recorded run started on the layout before the tops were rebuilt; killed before it wrote figures and run again
r12-eco1-run1,lane_final,eco1,-14.4,-46.5,9.2,,0,,24965,metal change 1: spares in cut-point order from groups 18-20 and 24-27; the register drives every gate; base met
r12-eco1-run2,lane_final,eco1,-34.0,-255.1,9.2,,0,,24965,least-slack terms first on AND2 and OR2; the new DFFHQNx1 drives nine loads (306 ps slew)
r12-eco1-run3,lane_final,eco1,-1.4,-1.4,9.2,,0,,24965,the register drives an inverter and the chain; a second inverter feeds the AND terms
r12-eco1-run4,lane_final,eco1,25.9,0,9.2,,0,,24965,groups 24-27 only; 21 spares; 42 nets routed again
r12-eco1,lane,eco1,30.8,0,9.0,,0,,22643,groups 24-27; 19 spares; 38 nets routed again; release digest passed
r12-retime,txffe,retime,102.0,0,8.2,,,,,release 1.1 top timed with the changed lane's views; DEF and netlist equal release 1.1's
r12-record,lane_eco1,signoff,34.1,0,8.3,0,0,3688.8,22643,recorded beside the lock; SIGNOFF PASS; cells_added 0; 39 nets re-routed; 31.2 mW
r12-record,txffe_eco1,signoff,117.0,0,9.2,0,0,,,recorded beside the lock; SIGNOFF OPEN: frozen refused (start equals the final layout); 254.0 mW with the lanes
r12-record,lane_final_eco1,signoff,38.3,0,8.6,0,0,,24965,recorded beside the lock; SIGNOFF PASS; cells_added 0; 42 nets re-routed; 32.3 mW
r12-record,txffe_final_eco1,signoff,110.2,0,5.4,0,0,,,recorded beside the lock; SIGNOFF OPEN: frozen refused (start equals the final layout); 263.0 mW with the lanes
r12-record-11,all,signoff,44.1,0,5.4,0,0,,,release 1.1's four configurations recorded again on a rebuild of 01b0e80: same figures; lane_final's first run stopped by a transient bench start error and run again
r12-make-signoff,all,signoff,34.1,0,5.4,0,0,,196685,make signoff on a clean checkout of d723250 beside the lock: six SIGNOFF PASS and txffe_eco1 and txffe_final_eco1 OPEN on frozen alone; lock and record passed in all eight; every own check and make proof pass; 88 min
r12-make-signoff-stopped,all,signoff,,,,,,,,two clean runs stopped before d723250: the changed lane's source list read while make parsed the file (no source files); the cut-point rule's dollar sign taken for a variable
r12-release,all,release,,,,,,,,make release on the clean checkout of d723250: six SIGNOFF PASS with lock passed; txffe_eco1 and txffe_final_eco1 FAIL on the open frozen item (tool: row)
r12-ci,all,ci,,,,,,,,".ci/run on a fresh clone of 5a0de8a with an empty HOME: 16 passed, 0 failed"
r12-record-goals,txffe_eco1,signoff,117.0,0,9.2,0,0,,,first recorded runs of txffe_eco1 and txffe_final_eco1: FAIL on the cells_added goal that only the refused frozen check gives; goal taken out of the tops and both run again (record release-1.2)
r12-retime-def,txffe,retime,102.0,0,8.2,,,,,top of the change read from release 1.1's DEF: netlist lost the kept synchronizer modules and differed from line 8966 (frozen-tops-eco1 failed); read from the database since (record metal-change-1)
r12-digest-fail,lane,eco1,,,,,,,,the change's stage on a lane DEF with one cell moved: stopped at the release digest check (record digest-check)
r12-offchain-fail,lane,check,,,,,,,,floorplan check on a copy of the changed lane with the new flop off its chain: 2 failures (record metal-change-1)
r12-ci-idle,all,ci,,,,,,,,".ci/run on a fresh clone of b868722 with an empty HOME and the machine idle: 16 passed, 0 failed, 6 min 2 s"
r20-slices,lane,final,34.8,0,10.6,0,,3078.3,17993,slice stage 4 holds two carry-save rows and stage 5 the limited code: 1050 fewer registers a lane; standard cells at the workload 18.83 to 16.37 mW (record revision-b-power)
r20-slices,lane_final,final,34.8,0,10.6,0,,3345.0,20057,same change in the final revision: standard cells 19.95 to 17.16 mW
r20-recover,lane,final,24.4,0,12.6,0,,,,power recovery stage after global routing: 318 cells to RVT and 3542 smaller; standard cells 16.37 to 16.34 mW; first version left -27.4 ps (cells' input loads on other paths) and was rewritten to check drivers and undo changes on paths under the band
r20-tree,lane,final,21.6,0,11.8,0,,,,lane clock tree from BUFx3 to BUFx6f under a BUFx8 root: tree 2.31 to 1.77 mW in the base; final lane's tree 1.85 to 2.27 mW in that layout
r20-budgets,lane,final,26.5,0,12.1,0,,,,exchange budgets 490 ps and DAC 440 ps (record port-budgets); sign-off sdc check failed in shift until lane_shift.sdc followed
r20-hold-cts,txffe_final,final,49.0,0,11.5,0,,,,top hold repair moved from the tree stage to global routing: hold buffers 4016 to 3520 (base 1097 to 1254); taken back
r20-hold-hook,txffe_final,final,34.8,0,6.4,0,,,,"hold repair pads only ends under the margin: top hold buffers 3520 to 137 (base 1254 to 144), lane 1020 to 755; final top's own power 6.01 to 4.37 mW at the workload"
r20-dac-window,txffe_final,check,,,,,,,,make dac-timing-final after the hold hook: window at FF 91.3 ps against 90 (FAIL); the fastest codes had lost the hold buffers that had narrowed it; fixed by holding the fastest codes back in the layout stages (dac_window_pad 40 ps)
r20-dac-budget,txffe_final,check,,,,,,,,make budget-check-final after the DAC window hold: top part 119.6 ps with the hold buffers; DAC sum margin -6.1 ps (FAIL); lane DAC budget raised from 440 to 470 ps (record port-budgets)
r20-record,lane,signoff,28.9,0,9.1,0,0,3308.4,21693,recorded beside the lock on 57d0b96; SIGNOFF PASS; standard cells 15.67 mW (18.83 in release 1.2)
r20-record,txffe,signoff,82.6,0,7.9,0,0,,16928,recorded beside the lock; SIGNOFF PASS; block standard cells 130.48 mW (155.36)
r20-record,lane_final,signoff,33.4,0,8.6,0,0,,23868,recorded beside the lock; SIGNOFF PASS; standard cells 16.86 mW (19.95)
r20-record,txffe_final,signoff,68.9,0,6.0,0,0,,17514,recorded beside the lock; SIGNOFF PASS; block standard cells 140.41 mW (164.31)
r20-make-signoff,all,signoff,28.9,0,6.0,0,0,,,make signoff on a clean checkout of 57d0b96 beside the lock: four SIGNOFF PASS with lock and record passed; every own check and make proof pass; 84 min
r20-release,all,release,,,,,,,,make release on the recorded layouts of 57d0b96: four SIGNOFF PASS; every configuration passed
r20-ci-mutants,all,ci,,,,,,,,".ci/run on a fresh clone of 57d0b96 beside the clean run: 14 passed, new-line-mutants failed on a missing precompiled header text in 89 builds; runner fixed in 8ef0129"
r20-ci,all,ci,,,,,,,,".ci/run on a fresh clone of 8ef0129 with an empty HOME: 15 passed, 0 failed, 9 min 42 s"
r20-ci-head,all,ci,,,,,,,,".ci/run on a fresh clone of 127b4ea with an empty HOME and the machine idle: 15 passed, 0 failed, 9 min 5 s"
r30-before,flat,check,-24.3,-8018.7,8.8,,,,,release 2.0's layouts timed flat with the 112G constraints (892.8 ps): worst u_bank.g_slot[0].apply to u_coef.g_shadow[0].value[4]
r30-period-lane,lane_112g,signoff,22.9,0,8.0,0,,,18011,lever 1: synthesis and layout at 892.8 ps; sign-off --only slack; standard cells 17.12 mW; worst paths from rst_n (500 ps budget)
r30-period-top,txffe_112g,check,24.9,0,7.7,0,,,7335,lever 1: flat timing +24.9/+7.7; DAC window 197.4 ps at SS (FAIL) and 85.6 at FF; DAC sum -4.4 ps at lane 5 (751 hold buffers on its codes)
r30-period-final,lane_final_112g,signoff,19.0,0,8.3,0,,,,lever 1: final flat +13.0/+9.0 (slice stage-3 to stage-4 path); DAC window 158.1/70.4; budgets pass
r30-eco-pad,txffe_112g,eco,,,,1555,8099,,,codes padded only in the ECO stage to 75 ps: 5411 hold buffers; incremental route left 8099 violations; RCX-0577; dropped
r30-align-lane,lane_112g,signoff,18.5,0,4.3,0,,,,lever 2: code registers placed at their pins; lane DAC spread 73.4 -> 31.1 ps at SS; hold +4.3 (rst_n to history) under the band
r30-align-top,txffe_112g,cts,,,,,,,,lever 2 with the 40 ps layout edge: hold repair ran out at the tree (-78.7 ps) and global routing congested (GRT-0116)
r30-skew10,txffe_112g,eco,,,,,,,,top clock skew bound 10 ps: same tree; ECO padding to 75 ps congested global routing (GRT-0232); dropped
r30-lane-pad,txffe_112g,check,,,,,,,,lane pads its own codes to 55 ps (1345 hold buffers a lane): top DAC window 214.6/95.9 (FAIL); lane flow setup 3.9 ps; dropped
r30-align-budget,txffe_112g,check,,,,,,,,levers 2 and 3 and no DAC padding: window 122.3/66.1; flat meets -50 ps with +8.4; base top scan_in[31] into lane 7 -0.4 ps at sign-off; lever 2 dropped
r30-budget-lane,lane_112g,signoff,30.5,0,7.6,0,,,18023,"lever 3: strip-register budget 450 ps, standard placement; 16.63 mW; static drop 0.77%"
r30-edge20,txffe_112g,check,0.3,0,5.1,0,,,,"lever 4: delivered edge 50 ps, flow edge 20 ps: no DAC hold buffer; window 171.5/84.1; flat setup +0.3 (host_sym_6[91])"
r30-margins,txffe_112g,signoff,35.5,0,14.5,0,,,7334,lever 5: top repair margins 45/15: flat +22.8/+9.7; window 166.6/82.3; budgets 97.1/81.9; top's own cells 4.79 mW
r30-final,txffe_final_112g,signoff,68.9,0,11.2,0,,,7348,final with the same settings: flat +23.9/+8.7; window 175.2/86.7; budgets 95.5/88.5; block 149.72 mW
r30-record,all,signoff,,,,,,,,"--record beside the lock on the 112G layouts of 58a21e6: four SIGNOFF PASS (lane_112g +30.5/+7.6, txffe_112g +35.5/+14.5, lane_final_112g +30.4/+8.7, txffe_final_112g +68.9/+11.2)"
r30-signoff-oom,all,signoff,,,,,,,,make signoff of dadf621 with four sign-off streams: the lane's routing check's openroad killed (-9) for memory; stopped; two streams since 06f55aa
r30-signoff-disk,all,signoff,,,,,,,,make signoff of 06f55aa: six SIGNOFF PASS; txffe_112g and txffe_final_112g stopped on a full disk (Errno 28); formal-fifo timed out under load
r30-make-signoff,all,signoff,22.8,0,7.6,0,0,,,make signoff of 06f55aa on a clean checkout beside the lock: eight SIGNOFF PASS with lock and record passed; every own check of both grades and make proof pass; about 124 min
r30-ci,all,ci,,,,,,,,".ci/run on a fresh clone of 06f55aa with an empty HOME: 18 passed, 0 failed, 42 min on the loaded machine"
r30-release,all,release,,,,,,,,make release (one stream) on the layouts of 06f55aa: eight SIGNOFF PASS; every configuration passed
r30-ci-idle,all,ci,,,,,,,,".ci/run on a fresh clone of c4f256a with an empty HOME and the machine idle: 18 passed, 0 failed, 9 min 8 s"
r31-views-r30,txffe_112g,signoff,,,,,,,,view correlation on release 3.0's 112G base layout: release 3.0's views read up to 37.8 ps better than flat (host symbols 34.4 ps); the rewritten views 2.4 ps
r31-lever-no,txffe_112g,route,26.0,0,8.2,0,0,,,flat on the corrected views with codes held as sign-off and margins 30/11; lanes without the lever; DAC window 171.4/81.9 ps; no hold buffer on a code bit
r31-lever,txffe_112g,route,24.0,0,8.5,0,0,,,the same with the code registers at their DAC pins; window 124.4/66.7 ps; kept
r31-lever-final,txffe_final_112g,route,24.0,0,8.5,0,0,,,final top on the lever lanes; window 120.1/64.1 ps
r31-record-first,txffe_final_112g,signoff,70.3,0,2.5,,,,,SIGNOFF PASS but hold +2.5 ps in shift at FF (test_mode to a reset synchronizer) under the guard band; first run also failed crossings on the scan inputs into the lanes
r31-shift-eco,txffe_112g,signoff,52.3,0,6.2,0,0,,,ECO stage repairs hold in shift below 12 ps up to 15 ps (50 buffers); SIGNOFF PASS recorded; flat +24.0/+8.5
r31-shift-eco-final,txffe_final_112g,signoff,70.1,0,9.2,0,0,,,the same on the final top (40 buffers); SIGNOFF PASS recorded; flat +24.0/+10.1
r31-std-record,txffe_final,signoff,39.9,0,6.0,,,,,standard final top recorded again on the corrected lane views (release 2.0's layout; setup was +68.9 on the models as written)
r31-ci,all,ci,,,,,,,,".ci/run on a fresh clone of e643fbf with an empty HOME: 18 passed, 0 failed, 8 min 54 s"
r31-lever-unheld,lane_final_112g,route,23.3,0,10.1,0,0,,,"code registers moved but not held through improve_placement: pulled back up to 14 um, final lane code spread 41.2 ps at SS; the held version was kept"
r31-std-txffe-first,txffe,signoff,54.2,0,6.5,,,,,"SIGNOFF FAIL on levels (the rebuilt lane GDS had no lane run of its own) and then on mutants (bench script busy, Text file busy); passed when the lane was signed off and the top run again"
r31-view-correlation,all,signoff,,,,,,,,view correlation on release 3.1's layouts fails at all four tops: lane pins 2.9/3.7/3.5/4.0 ps and block ports 4.8/5.6/5.5/6.3 ps of optimism (bound 3.0); listed in signoff/pending
r31-clock-pin-trial,txffe_112g,signoff,,,,,,,,"views only: the lane's clock pin at 7.6 fF instead of 10.2 fF (fitted by hand) passes every lane pin of the 112G base top (2.7 ps at most); confirms the cause, not delivered"
r31-ci-head,all,ci,,,,,,,,.ci/run on a fresh clone of 1b644d9 with an empty HOME: 18 passed and 0 failed in 9 min 13 s
r31-ci-busy,all,ci,,,,,,,,"CI of bc9805d failed on the lane's mutants: the sign-off command could not start a bench it had just written (Text file busy); scripts/ci.sh now runs such a step once more and keeps both logs"
r31-clock-mean,txffe_112g,signoff,,,,,,,,"views with each clock pin at the mean effective capacitance of a BUFx8 and a BUFx12f (112G base lane 7.51 fF at SS, 10.22 fF as written): every lane pin of the c1c055c 112G base layout within 2.7 ps; standard base lane pins 2.6, block ports 3.1; the 112G tops laid out on them got BUFx4 at four lane pins: 4.9 ps on codes, 5.7 ps on a scan output; not kept"
r31-clock-driver,all,signoff,,,,,,,,"views for a BUFx8 alone and the 112G tops' lane clock pin drivers made BUFx8: standard base passes; standard final 3.2 ps at a block scan output; 112G base 2.9 ps at the lane pins and 3.7 ps at the block's host symbols; 112G final 3.0 ps (test_mode, shift)"
r31-clock-at-pin,all,signoff,,,,,,,,"the same with the BUFx8 moved to each lane clock pin and the block's short clk_tx at its written capacitance (92c5d05): standard base and final pass (2.8 and 2.9 ps at most); 112G base block ports 3.4 ps (scan_in hold) and 3.1 ps (host symbols hold), lane pins 2.4; 112G final 3.0 ps on test_mode into lane 7; both 112G runs stay pending"
r31-std-record-2,txffe,signoff,52.1,0,7.9,,,,,"standard base top recorded again on the lane views with the clock pin at its effective capacitance (release 2.0's layout, digest passes; was +54.2/+6.5)"
r31-std-final-record-2,txffe_final,signoff,37.3,0,6.0,,,,,"standard final top recorded again on the same views (release 2.0's layout; was +39.9/+6.0)"
r31-record-112g-2,txffe_112g,signoff,62.0,0,8.8,0,0,,,"112G base top laid out again with a BUFx8 at each lane clock pin, on the lanes' views with the clock pin at its effective capacitance (92c5d05); SIGNOFF PASS recorded (was +52.3/+6.2)"
r31-record-final-112g-2,txffe_final_112g,signoff,61.1,0,8.0,0,0,,,"the same for the 112G final top; SIGNOFF PASS recorded (was +70.1/+9.2)"
r31-ci-2,all,ci,,,,,,,,".ci/run on a fresh clone of ca09dbe with an empty HOME, beside a clean build: 18 passed, 0 failed, 11 min 28 s; no step needed the second run"
r31-make-signoff,all,signoff,,,,,,,,"make signoff of ca09dbe on a clean checkout beside the lock: eight SIGNOFF PASS with lock and record passed; 65 of 68 steps passed; failed view-correlation-112g and -final-112g (pending) and formal-fifo (timed out under load; passed when run again alone); 2 h 50 min"
r31-release,all,release,,,,,,,,"make release (one stream) on the layouts of 92c5d05: eight SIGNOFF PASS; every configuration passed"
r31-ci-3,all,ci,,,,,,,,".ci/run on a fresh clone of f3dad4b with an empty HOME and the machine idle: 18 passed, 0 failed, 10 min 49 s; no step needed the second run"
r31-tables-112g,txffe_112g+txffe_final_112g,checks,,,,,,,,"a checkout of 48782ad on a replaced machine built the 112G grade from an empty build/ in 15 min; four layouts match the 112G digest (92c5d05); DAC window 493.1-619.0 (125.9) / 253.8-321.9 (68.1) base and 528.4-652.6 (124.2) / 269.0-332.1 (63.0) final at SS/FF; C+K 27.1/16.0, W+F 54.8/67.1, margins 88.1/85.2 and 99.2/72.9; flat code hold at FF 8.6/10.2 ps; the specification tables take these"
r31-ci-4,all,ci,,,,,,,,".ci/run on a fresh clone of 48782ad with an empty HOME on a replaced machine, beside a 112G build: 18 passed, 0 failed, in about 14 min"
r31-dac-missing-outputs,txffe_112g+txffe_final_112g,checks,,,,,,,,"first make dac-timing-112g and -final-112g on the fresh 112G build: FAIL missing input (top netlist and parasitics); the targets list no prerequisites and ran beside the budget checks that were writing them; passed when run again"
r31-ci-5,all,ci,,,,,,,,".ci/run on a fresh clone of 296c5d3 with an empty HOME on the replaced machine, idle: 18 passed, 0 failed, about 14 min"
r31-ci-6,all,ci,,,,,,,,".ci/run on a fresh clone of 4e4fa84 with an empty HOME on the replaced machine, idle: 18 passed, 0 failed, 12 min 40 s"
r31-band-flat-112g,txffe_112g+txffe_final_112g,checks,24.0,0,8.6,,,,,"make flat-timing-112g and -final-112g with the guard band (03ed934) on the 112G layouts of 7434b5d: pass, setup SS +24.0/+24.0 func, hold FF +8.6/+9.3 func and +10.0/+10.1 shift; make flat-timing-fault-112g (hold band 12 ps at FF): the flat run fails on func and shift hold at FF, the target passes"
r31-band-goals-lane-112g,lane_112g,signoff,27.8,0,8.6,,,,,"signoff --only slack,goals on the 112G base lane of 7434b5d with the band goals (c3dabcf): the four goals pass; with one more goal hold_slack_func_FF_ns >= 0.012 it fails (0.008646)"
r31-ci-7,all,ci,,,,,,,,".ci/run on a fresh clone of d527ca1 with an empty HOME, beside the build of make signoff: 18 passed, 0 failed, 13 min 10 s"
r31-make-signoff-band,all,signoff,,,,,,,,"make signoff of d527ca1 (guard band goals and flat band) on a clean checkout beside the lock: eight SIGNOFF PASS with lock and record passed, every band goal passed (closest txffe_final hold shift FF +6.0 ps); flat timing with the band passed in both grades; flat-timing-fault and -112g passed; 68 of 70 steps passed, view-correlation-112g and -final-112g failed (pending); 2 h 38 min"
r31-ci-8,all,ci,,,,,,,,".ci/run on a fresh clone of 051785e with an empty HOME, machine idle: 18 passed, 0 failed, 14 min 8 s"
r31-ci-9,all,ci,,,,,,,,".ci/run on a fresh clone of 99dfe93 with an empty HOME, machine idle: 18 passed, 0 failed, 13 min 46 s"
