run,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC,cell area um2,logic cells,note
synth-rtl-1,193cc8b,synthesis (yosys alone),not timed,not timed,not timed,none,none,494921,25634,RTL count with rule_stage change; ring node configuration port and gate list unfinished
bench-rtl-1,316f408,testbench (RTL),none,none,none,none,none,none,none,all 10 runs fail at the first BLOCK_ID ring read (returns 0000)
bench-rtl-2,working tree,testbench (RTL),none,none,none,none,none,none,none,all 11 runs fail; interval 5.00 and latency 23 cycles printed; six disagreements listed
bench-rtl-3,24eff45,testbench (RTL),none,none,none,none,none,none,none,all 11 runs pass; interval 5.00 latency 23; mutants pass with 2 survivors; coverage 99.1% lines 98.3% branches
place-2,24eff45,global placement,not timed,not timed,not timed,none,none,631382,not counted,floorplan and scan targets pass (42.4 % before the tree); die 2000.0 x 1429.1
grt-2,3478e85,global routing (stopped),-1.19,-236.6,0.03,100385 (92 % over macros),none,773439,not counted,register clock spread 1.1 ns; rows reordered and outline redrawn after it
grt-3,b72478f,global routing (stopped),-2.01,-137.9,0.03,107310 (92 % over macros),none,not read,not counted,rows reordered; registers of each unit spread over channels; regions added after it
grt-4,working tree,global placement (stopped),not timed,not timed,not timed,not routed,none,not read,not counted,inclusive regions on registers; unnamed logic kept out of them; stopped
grt-5,working tree,global placement (failed),not timed,not timed,not timed,not routed,none,not read,not counted,all cells labelled into channel slabs; GPL-0307 divergence
grt-6,working tree,global placement,not timed,not timed,not timed,not routed,none,not read,not counted,slab regions with smaller step; 7268 nets across rows against 2191; regions removed
place-4,b100317,global placement (make ci),not timed,not timed,not timed,not routed,none,709804,not counted,41.7 % before the tree; make ci passes locally; outline 2070.4 x 1479.4; scan-shift passes
grt-7,b100317 + west channel,global routing (stopped),-0.94,-42.0,0.03,43655 after 5 iterations (75 % over macros),none,772043,not counted,west channel of 160 um beside rows 1 to 6; level 3 under level 4
grt-8,b4d623f,global routing (stopped),-0.85,-27.7,0.03,70199 after 5 iterations (66 % vertical over macros),none,774663,not counted,wider gap in the stream-state rows made rows 1 and 2 worse
grt-9,working tree,global routing (stopped),-3.70,-347.0,0.03,124134 after 5 iterations (80 % vertical over macros),none,not read,not counted,stream-state SRAMs all facing channel S; worse; floorplan back to grt-7
grt-10,9eae9be + 7c1f456 flow,timing repair after the tree (stopped),-9.48 at the start of repair,not read,not read,not routed,none,not read,not counted,regions for channels T R S; placement buffers kept out of the channels
grt-11,9eae9be + 7c1f456 flow,timing repair after the tree (stopped),-6.18 at the start of repair,not read,not read,not routed,none,not read,not counted,regions for channels T R S without placement buffers; band units spread
grt-12,9eae9be + 7c1f456,global routing (stopped),-2.22,-625,0.03,65404 after 15 iterations; 66586 after 5 (report sums),none,843729,not counted,regions for channels T R S and the band; 1706 hold buffers
grt-13,9eae9be + 7c1f456 flow,global routing (stopped),-0.79,-53.7,0.03,105355 after 5 iterations (report sum),none,790012 before hold repair,not counted,no regions; channel T 200 um; routing adjustments 0.3; gated clock branches across the rows
grt-14,9eae9be + 7c1f456 flow,global routing (stopped),-1.98,-857,0.03,73483 after 5 iterations (report sum),none,not read,not counted,regions for channels T and R only; 2722 hold buffers
grt-15,9eae9be + working tree flow,global routing (stopped),-3.58,-2229,0.03,84569 after 10 iterations; 76631 after 5 (report sums),none,848123,not counted,regions for channels T R S and the band with the gate list free; check-clock passes
grt-16,9eae9be RTL; flow as in 4182e9f,global routing (stopped),-0.92,-20.3,0.03,69654 after 10 iterations; 64898 after 5 (report sums),none,803924,not counted,flow of grt-7 on the current RTL with the port clock balance; check-clock passes
signoff-1,4182e9f,whole signoff run (no routed database),not timed,not timed,not timed,not routed,not run,not read,38188 synthesized cells,SIGNOFF OPEN: lock design size bench coverage mutants goals pass; every other check waits for the routed database and is listed in signoff/pending
grt-17,9eae9be RTL; flow of grt-16 with a register step outside the repository,detailed placement (failed),not timed,not timed,not timed,not routed,none,not read,not counted,registers of channels T and R moved into them after global placement; 2365 of 3591 were outside; DPL-0036 with 99 cells
grt-18,9eae9be RTL; flow of grt-16 with a register step outside the repository,clock tree (failed in its detailed placement),not timed,not timed,not timed,not routed,none,not read,not counted,as grt-17 with the key hop registers packed at the east ends of channels T and R; DPL-0036 with 56 cells
grt-19,9eae9be RTL; flow of grt-16 with a register step outside the repository,global placement (failed),not timed,not timed,not timed,not routed,none,not read,not counted,as grt-17 with the logic unplaced before incremental placement; GPL-0305 divergence
grt-20,9eae9be RTL; flow of grt-16 with a register step outside the repository,clock tree (failed in its detailed placement),not timed,not timed,not timed,not routed,none,not read,not counted,as grt-18 with the logic unplaced before incremental placement; 24 clock buffers not placed (DPL-0036)
grt-21,9eae9be RTL; flow of be0f610 with the south pins in the east window,clock tree (global routing probe),-0.84,-13.6,0.03,11456 after 5 iterations; 9005 after 40 (probe totals),none,783200,not counted,nets across the row pairs 373/365/457 against 471/502/574 in grt-16; street buffers on its tree made it worse
grt-22,9eae9be RTL; grt-21 with registers held to channels T and R,clock tree (global routing probe),-4.49,-1807,0.03,140269 after 5 iterations (probe total),none,not read,not counted,timing-driven placement stopped with RSZ-2008; run without it; nets across the row pairs 737/1882/1311; dropped
grt-23,9eae9be RTL; grt-21 with layer adjustment 0.05,clock tree (global routing probe),-0.68,-11.3,0.03,16159 after 5 iterations (probe total),none,777254,not counted,ties grouped by pin on its tree 14265
grt-24,9eae9be RTL; grt-23 with the placer's routability mode off,clock tree (global routing probe),-0.54,-2.0,0.03,18649 after 5 iterations (probe total),none,770639,not counted,routability mode stays on
grt-25,9eae9be RTL; flow of 7ad2a51,global routing (stopped in the router's non-default-rule loop),-0.82,-13.3,0.03,14283 after 5 iterations (probe total),none,776889,not counted,ties grouped by pin in the flow
grt-26,9eae9be RTL; flow of 3538fd1,clock tree (global routing probe),-0.83,-18.5,0.03,12805 after 5 iterations (probe total),none,776889,not counted,leaf clock buffers at the centre of their sinks; check-clock passes
grt-27,9eae9be RTL; flow of 3538fd1 with the rule stage's registers held to channel R,clock tree (global routing probe),-1.69,-147.8,0.03,23406 after 5 iterations (probe total),none,not read,not counted,nets across rows 5 and 6 rose from 482 to 1064; dropped
grt-28,9eae9be RTL; flow of 250be7c,clock tree (global routing probe),-1.01,-58.0,0.03,9388 after 5 iterations (probe total),none,783487,not counted,placer reads 0.65/0.5 again and global routing sets 0.05 in its own hook; check-clock passes; 1652 hold buffers
grt-29,3c02c31 RTL without the gate list fix; flow of 7683a01,clock tree (global routing probe),-1.61,-450.6,0.03,2395 after 5 iterations and 80 after 40 (probe total),none,832980,not counted,maintenance bus relayed through channels S R and T; 2139 hold buffers
grt-30,as grt-29 with channels S and R at 110 um and T at 150 um,clock tree (global routing probe),-5.35,-931.7,0.03,34350 after 5 iterations (probe total),none,817472,not counted,dropped: channel T's logic spread over the rows
grt-31,3c02c31,global routing (ended with GRT-0116 after 45 min),-1.61,-428.7,-0.02,2354 after 5 iterations (probe total); 1230 in the flow's own global routing after 62 rounds with non-default rules,none,838041,not counted,flow's global routing took the clock rules off one net at a time
grt-32,4730e97,clock tree (global routing probe),-1.37,-293.1,0.03,2037 after 5 iterations (probe total),none,838681,not counted,clock leaves balanced (3276 buffers); SRAM rows offset by row; reset on the clock gates' test-enable; 1465 hold buffers
grt-33,4730e97 with the tree builder's dummy loads left on balanced leaves,clock tree (global routing probe),-1.31,-237.0,0.03,1847 after 5 iterations (probe total),none,899099 (utilization script),not counted,leaves with a dummy load were skipped by the balance before; 1196 hold buffers; 52.9 % in the old outline
grt-34,8289e19,global routing (flow's own: 100 rounds with 0.05 adjustment and the clock rules off; ended with GRT-0116),-0.90,-204.0,0.03,104 after 71 rounds of the flow's global routing; 2064 after 5 iterations (probe total),none,875463 (utilization script),not counted,outline 2144.1 x 1532.1 um with S and R at 105 um; 45.5 % after the tree; 1291 hold buffers; check-clock passes (offset 0.307 ns)
grt-35,8289e19 with soft blockages in channel S (flow/macro_place.tcl),global routing (flow's own; ended with GRT-0116),-1.70,-258.8,0.03,48 after 73 rounds of the flow's global routing,none,882241 (utilization script),not counted,west mouth and macro gaps of channel S at 40 %; worst paths from late rule-bank registers (4.50 ns) to first-match registers (3.37 ns); 1414 hold buffers; 45.9 %
grt-35 rebuild,00177a2,clock tree,-1.70,-258.8,0.03,not run,none,not counted,not counted,rebuilt from a clean folder: the same figures as grt-35; tree branches up to 1.8 mm across the macro rows
grt-36,8578aa6,global routing,-0.98 after the tree; -1.78 at global routing,-174.9 after the tree; -442.7 at global routing,0.03,none (0 after 17 extra rounds),none,858919 (utilization script),not counted,clock trunk with one tap per register strip; channel S blockages 20 % over 120 um; 715 hold buffers; 44.7 %
grt-37,0e73a0d,global routing,-0.90 after the tree; -1.65 at global routing,-169.1 after the tree; -469.6 at global routing,0.03,none,not routed,not counted,not counted,clock gates drive distant branch roots through a buf_16; 714 hold buffers
route-36,8578aa6,GDS and whole sign-off,-2.946 (signoff slow func),-659.3 (signoff),-0.175 (signoff typ),none,0 (router); signoff drc passes,860960 (check-place),not counted,first routed database; LVS DRC IR antenna equivalence gatesim pass; electrical and clock slew open
route-37,0e73a0d,GDS and whole sign-off (SIGNOFF OPEN: 26 passed),-2.905 (signoff slow func),-682.3 (signoff),-0.079 (signoff typ; slow and fast met),none,0 (router); signoff drc passes,861580 (signoff cell_area_um2),not counted,open: slack clocks electrical; ECO stage stopped in incremental global routing after 35 minutes
grt-38,0e73a0d with SKIP_INCREMENTAL_REPAIR=0 on the command line,global routing with repair,-1.35 at global routing,-354.7 at global routing,not measured,none,none,not counted,not counted,repair at global routing on grt-37's tree: 170 slew and 12 capacitance violations found with global routing parasitics; 168 buffers; 14 minutes; not routed further
grt-39,3f0b97e without the rule stage's key copies,global routing (failed: GRT-0116 after 100 rounds),-0.67 after the tree (-1.12 at placement with ideal clocks before repair),-43.4 after the tree,not measured,"2,372 after 10 rounds; 2,309 after 90",none,2021495 (synthesis with macros),not counted,every key word compared in the rule stage; time and gate list paths -0.62/-0.50 to -0.10 ns; overflow over rows 4 and 5 and channel R
grt-40,3f0b97e,global routing (failed: GRT-0116 after 100 rounds),-0.28 after the tree (-0.57 at placement with ideal clocks before repair),-4.55 after the tree,not measured,"1,688 after 10 rounds; 1,527 after 80",none,2034624 (synthesis with macros),not counted,key copies at the west and east rule banks; the first RTL freeze; routing failed as grt-39
grt-41,3f0b97e with the clock tree of 97d4f8b,clock tree (stopped),not timed,not timed,not timed,not run,none,not counted,not counted,grt-40's placement with the new clock tree; stopped when grt-40's routing failed
route-38,0e73a0d with repair at global routing (grt-38),detailed routing and ECO trial,-2.11 routed (flow corners with extracted parasitics); -1.71 after the ECO's repair (estimate),not read,-0.02 routed; +0.051 after the ECO's hold repair,none,0 (router),not counted,not counted,"105 min at 8 threads; ECO: 275 slew, 21 fanout and 77 capacitance repairs, 84 hold buffers; its incremental global routing stopped after more than 30 min in the maze stage"
grt-42,9d9d185 with the clock tree of 97d4f8b,global routing (failed: GRT-0116),-0.53 after the tree,-4.78 after the tree,not measured,298 after 10 rounds; 161 after 20; 277 at the end (channel S),none,2021128 (synthesis with macros),not counted,the frozen RTL; 8 clock buffers split the roots over 8 loads; 1208 leaf delays in front of the leaf drivers; 881 hold buffers
grt-43,as grt-42 with 40 rounds and -allow_congestion,global routing with repair (stopped),not measured,not measured,not measured,206 after 40 rounds,none,not counted,not counted,repair_design done; the incremental routing after it looped over the nets near the congestion and was stopped after 6 min
route-44,9d9d185 with the flow of 868bef0,GDS and whole sign-off (SIGNOFF FAIL: 24 passed; failed routing lvs clocks; open slack electrical),-3.324 (signoff slow func); -2.74 at global routing,-688.6 (signoff); -424.8 at global routing,-0.178 (signoff slow); -0.62 at global routing,206 after 40 rounds (channel S; left to detailed routing),2 Metal5 shorts to VSS on 2 nets (signoff routing and LVS); signoff drc passes,883803 (signoff cell_area_um2),not counted,the frozen RTL routed; clock checks pass; 46888 violations after the first iteration; 292 then 19 then 0 antenna violations; utilization 45.98 % (check-place)
route-45,9a42c88,GDS and whole sign-off (SIGNOFF FAIL: 24 passed; routing and LVS pass but for route-44 pending rows; open slack electrical; clocks 2 pins),-2.381 (signoff slow func); -0.81 after the tree; -1.49 after the repair at global routing,-262.2 (signoff); -31.6 after the tree; -89.6 after the repair,-0.108 (signoff slow); -0.104 (signoff fast),none (0 after 14 extra rounds),0 (router); signoff routing lvs drc antenna pass,893356 (signoff cell_area_um2),not counted,channel S 120 um; 138 repair and 167 hold buffers at global routing; detailed routing 134 min at 8 threads; antenna 300 -> 18 -> 2 -> 0
grt-final-1,9a42c88 (final revision: make final-layout FINAL_STAGE=grt),global routing (no repair: overflow left),-2.38 after the tree; -6.22 at global routing,-978.9 after the tree; -2864.0 at global routing,-2.87 at global routing,18 after 40 rounds (channel R),not routed,1055188 (check-place),not counted,final revision with the meter patches; utilization 54.9 %; 1738 hold buffers at the tree; worst paths meter charge (295 endpoints) and gate list (318)
grt-46,4b2fb63 (withdrawn in b50d670),global routing (no repair: overflow left),-0.41 after the tree; -2.98 at global routing,-5.17 after the tree; -205.6 at global routing,-0.60 at global routing,11 after 40 rounds (x 785-792 um),not routed,not counted,not counted,rule stage merge one cycle later; worst path after the tree moved to the tree levels; edge-20 hop to the stream-state enables -3.36 at global routing through an unrepaired buf_1
grt-47,f7f8e82 with functional loads moved off hold buffers in post_cts (not kept),global routing with repair,-0.81 after the tree; -1.52 after the repair at global routing,-25.2 after the tree; -156.0 after the repair,-0.25 after the repair at global routing,0,not routed,not counted,not counted,41 loads moved and 33 hold buffers added at the tree; the tree key path to level 2 left the list; worse than route-45 at global routing
eco-45,bc02f94 on route-45 (9d9d185; flow 9a42c88),GDS and sign-off (routing drc lvs power ir clocks not reported when recorded),-2.175 (signoff slow func); -0.85 after the repair at global routing,-183.1 (signoff); -32.0 after the repair at global routing,-0.149 (signoff slow); -0.125 (signoff fast),0 after 18 rounds,0 (router); antenna 188 16 3 2 1 then 0 (signoff antenna pass),not measured,not counted,repair with extracted parasitics on the routed database (220 + 150 hold buffers; 318 resized) then every net routed again; 161 slew and 38 capacitance misses
grt-48,2270327 (frozen RTL 9d9d185; synthesis and floorplan of route-45),global routing (no repair: overflow left),-1.12 after the tree (fitted parasitics); -4.18 at global routing,-129.4 after the tree; -803.1 at global routing,-1.14 at global routing,2 after 40 rounds (x 785-792 um),not routed,not counted,not counted,wire parasitics fitted to sign-off's extraction; route-45's tree database reads -1.80/-314.3 with the same parasitics; a trial repair with the overflow left stopped with GRT-0232
eco-49,62aad71 on route-45 (9d9d185; flow 9a42c88) with ECO_ROUTE=guides,GDS (sign-off stopped after its first groups),-4.230 (signoff slow func); -1.85 after the repair on sign-off's parasitics,-354.9 (signoff),-0.025 (signoff fast),not measured (old guides kept),0 (router); signoff antenna fails on 1 net,not measured,not counted,repair on sign-off's parasitics (250 + 173 hold buffers; 496 resized) then detailed routing of every net on the old guides; 490 violations in iterations 7 and 8; a new sg13g2_buf_1 on 555 fF on the worst path; not kept
eco-50,62aad71 on route-45 (9d9d185; flow 9a42c88) with ECO_ROUTE=global,GDS and sign-off,-2.024 (signoff slow func); -0.85 after the repair at global routing,-260.7 (signoff); -68.45 after the repair at global routing,-0.026 (signoff fast; slow met),0,0 (router); antenna 201 18 3 then 0 (signoff antenna and drc pass),not measured,not counted,same repair as eco-49 then every net routed again from global routing; hold from the scan_in ports met; 280 slew and 35 capacitance misses
eco-51,1ea862b ECO stage on eco-50's database (steps by hand),global routing (no repair: overflow left; stopped),-1.58 after the repair on sign-off's parasitics; -5.20 at global routing (fitted parasitics),-80.3 after the repair; -903.3 at global routing,-0.80 at global routing,4 after 40 rounds (x 785-792 um),not routed,not counted,not counted,second ECO round with test_mode free in repair_design (the reset bypass driver sized up and buffered); new sg13g2_buf_1 of the repair on 276 fF at global routing; stopped before detailed routing
eco-52,uncommitted ECO stage after c3cba28 (ECO_ROUTE=incremental) on eco-50's database,GDS and sign-off groups parasitics slack clocks electrical routing antenna placement,-4.616 (signoff slow func); -1.58 after the repair on sign-off's parasitics,-516.5 (signoff); -80.3 after the repair,-0.401 (signoff fast); -0.277 (signoff slow),not reported (incremental global routing),0 (router; signoff routing and antenna pass),922620 (signoff),not counted,unchanged cells locked and their nets' wires kept; the repair's new nets had no parasitics (sg13g2_buf_1 fanout chains on 305 fF) and the incremental global routing took the wires of 1640 unchanged nets (clock branch 123 to 521 fF); not kept
eco-53,5ba4b25 ECO stage (ECO_ROUTE=incremental) on eco-50's database,GDS and sign-off groups parasitics slack clocks electrical routing antenna placement,-2.535 (signoff slow func); -1.55 after the repair on sign-off's parasitics,-267.7 (signoff); -139.85 after the repair,-0.148 (signoff fast; slow met),144 (global routing of the unrouted nets),0 (router; signoff routing and antenna pass),926410 (signoff),not counted,wires of unchanged nets kept (1105 cleared); routing and antenna repair 17 min; clock slew met after the leaf buffer moved; 159 slew and 5 capacitance misses; port skew 0.667 ns in shift on one relay register
eco-54,5ba4b25 ECO stage (ECO_ROUTE=incremental) on eco-53's database,GDS and whole sign-off (26 passed; DRC and LVS pass),-2.717 (signoff slow func); -1.74 after the repair on sign-off's parasitics,-260.4 (signoff); -149.78 after the repair,met (signoff every corner),not reported,0 (router; signoff routing and antenna pass),not counted,not counted,second round with wires kept; routing and antenna repair 15 min; 145 slew misses (worst rule bank A_DIN 4.2 ns) and 1 capacitance; port skew 0.619 ns in shift; worst path crosses four wires of 370 to 450 fF
grt-final-3,26afccf (final revision: make final-layout FINAL_STAGE=grt; meter charge over three cycles),global routing (no repair: overflow left),-1.58 after the tree; -6.34 at global routing,-427.8 after the tree; -2374.4 at global routing,-1.83 at global routing,1139 after 40 rounds (y 900-1100 um beside the rule banks),not routed,949595 after global placement (check-place 49.4 %),not counted,final revision; the worst path after the tree is the per-meter refill; routing demand 41.2 % of the tracks against 38.3 % in route-final-2
synth-hier-1,26afccf with SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 (frozen base RTL),synthesis,not timed,not timed,not timed,not routed,not routed,2002876 with the SRAMs (flat 2021128),36959 cells (flat 41842),units keep their module names; rule stage 78878 um2 of own cells would fill channel R to 48 %
route-final-2,50e3b4f (final revision: make final-layout; first meter patch),detailed routing (stopped at landing: the second routing ended with 1 violation at its last iteration; the third after 135 more diodes was running),-2.91 after the tree; -5.87 at global routing,-1541.5 after the tree; -2969.5 at global routing,-1.34 at global routing,45 after 40 rounds (29 congested gcells),1 (router; second routing) then stopped,942359 after global placement (check-place 49.0 %),not counted,final revision; 986 hold buffers after the tree; 681 antenna diodes after the first detailed routing converged
grt-49,a434078 (hierarchical synthesis; rule stage fenced into channel R during global placement),global routing (no repair: overflow left),-1.51 after the tree; -7.24 at global routing,-715.5 after the tree; -2859.5 at global routing,0.03 after the tree; -9.27 at global routing,850 (Metal4 443; 746 in gcells without tracks over the rule banks),not routed,732720 after global placement (check-place 38.1 %),not counted,the fenced stage's nets all cross a macro row; first-match path runs the channel's length three times; taken out again in 612a36b
grt-final-4,a434078 (final revision of 26afccf; hierarchical synthesis; rule stage fenced),clock tree (stopped in global routing),-3.01 after the tree,-1913.1 after the tree,-0.23 after the tree,not reported,not routed,not measured,8278 cells in the meter bank (121388 um2),meter bank spread along the west channel from the band to channel T; taken out again in 612a36b
grt-final-5,612a36b (final revision of 26afccf; macros 90 um apart; make final-layout FINAL_STAGE=grt),global routing (no repair: overflow left),-1.60 after the tree; -9.75 at global routing,-344.0 after the tree; -1953.8 at global routing,0.03 after the tree; -2.55 at global routing,37 (36 gcells at the mouths of channel R),not routed,not measured,not counted,final revision with wider macro gaps; not continued (route-final-3 better after the tree)
route-final-3,612a36b (final revision of 26afccf; macros 60 um apart; make final-layout FINAL_STAGE=grt at 7 threads; detailed routing at 14 threads by ORFS targets),detailed routing (stopped at landing after its tenth iteration at 1212 violations),-0.97 after the tree; -10.33 at global routing,-102.6 after the tree; -2225.3 at global routing,-0.30 after the tree; -4.23 at global routing,24 (21 gcells in channel T),1212 (router; tenth iteration) then stopped,940683 after global placement (check-place 48.9 %),not counted,final revision; clock tree inner nets cross two to four macro rows (register clock arrival 9.43 ns at global routing); repair at global routing with overflow (2f59293) tried and reverted
grt-final-6,612a36b with column trees (final revision; route-final-3's placement; not kept),global routing (no repair: overflow left),-1.56 after the tree (own STA); -7.55 at global routing,-176.5 after the tree (flow); -2064.5 at global routing,-3.04 at global routing,20 (17 gcells in channel T),not routed,not measured,not counted,west and east column trees and leaf buffers alone moved; strip trees still had branch buffers in the band and over the top row (blockage boxes)
grt-final-7,612a36b with column trees and density blockages out during the tree (final revision; route-final-3's placement),global routing (no repair: overflow left),-2.27 after the tree (own STA; one meter path); -5.07 at global routing,-146.2 after the tree (flow); -1525.8 at global routing,-1.95 at global routing,28 (25 gcells at x 1382-1390 um in channel T),not routed,not measured,not counted,register arrivals 3.43 to 4.06 ns; request gate's branch crossed to channel T and missed hold by 1.95 ns
grt-final-8,18c4abc (final revision; route-final-3's placement; make final-layout FINAL_STAGE=grt),global routing (no repair: overflow left),-1.46 after the tree (own STA); -0.91 (flow); -4.19 at global routing,-104.3 after the tree (flow); -1473.3 at global routing,-1.57 at global routing,15 (x 1382-1397 um in channel T under a TopMetal1 strap),not routed,not measured,not counted,55 clock gate copies; latest launch clock 4.08 ns at global routing against 9.43 ns in route-final-3
grt-50,18c4abc less gate copies with CLOCK_COLUMN_TREES=1 (base; frozen RTL 9d9d185),global routing with repair,-1.03 after the tree (own STA); -1.006 (flow); -3.04 before and -2.51 after the repair at global routing,-109.2 after the tree (flow); -320.7 after the repair,+0.03 after the repair,0,not routed,not measured,not counted,base with the final revision's tree; key copies placed in the east channel; level 4 to level 5 path 3.2 mm of wire
grt-51,18c4abc with key copies firm in their channels during global placement (base; not kept),detailed placement (stopped),-6.55 at detailed placement (flow; ideal clocks),-1238.9 at detailed placement,not measured,not routed,not routed,not measured,not counted,region fences stopped global placement (GPL-0301 808 %); firm key arrays filled channel T and the compare logic went to the west street
grt-52,18c4abc with the key copies held to channels T and R by core-wide regions during global placement (base; not kept),detailed placement (stopped),-7.27 at detailed placement (flow; ideal clocks),-795.41 at detailed placement,not measured,not routed,not routed,not measured,not counted,worst from level 5's node word to level 6's next index
grt-final-9,18c4abc with the repair steps of 2f59293 (in the flow as of 2866a01; final revision; grt-final-8's tree database),global routing with repair and a new routing,-2.45 at global routing (after the repair),-1041.2 at global routing,-0.17 at global routing,10 (Metal3 6; Metal5 4; channel T at x 1382-1390 um),not routed,not measured,not counted,repair with overflow left converged in 56 min; worst: rule stage first match and core reset into the meters
grt-final-10,2866a01 (final revision; make final-layout FINAL_STAGE=grt in a clean work folder),global routing repair (stopped at landing),-0.907 after the tree (flow); -4.19 at global routing before the repair,-104.3 after the tree (flow); -1473.29 at global routing,-1.56 at global routing,15,not routed,not measured,not counted,rebuild from the committed files; the tree stage and global routing equal grt-final-8's and the repair's setup step grt-final-9's
route-final-4,2866a01 flow on grt-final-9's database (detailed routing by ORFS's own step; 6 threads),detailed routing (stopped at landing after five iterations),-2.45 at global routing,-1041.2 at global routing,-0.17 at global routing,10,3821 after the fifth iteration,not measured,not counted,violations 76982 / 41000 / 38915 / 8318 / 3821
grt-53,7e03fd2 flow on grt-50's floorplan (base; global placement to detailed placement by hand; placer timing weights logged),detailed placement,-1.06 at detailed placement (flow; ideal clocks),-42.88 at detailed placement,not measured,not routed,not routed,not measured,not counted,repeats grt-50's placement; the compare nets get timing weights of 1.39 at most
grt-54,7e03fd2 flow with -timing_driven_net_weight_max 8 (base; by hand; not kept),tree stage repair (stopped),-0.83 at detailed placement (flow; ideal clocks); -1.035 in the tree stage's repair when stopped (flow),-33.93 at detailed placement,not measured,not measured,not routed,not measured,not counted,key copies stay in the east channel
grt-55,7e03fd2 flow with the key copies firm on a lattice in their channels during global placement (base; by hand; not kept),detailed placement,-1.81 at detailed placement (flow; ideal clocks),-31.87 at detailed placement,not measured,not routed,not routed,not measured,not counted,worst from level 2's node word to level 3's next index
grt-56,7e03fd2 flow with the lattice and timing weights up to 8 (base; by hand),tree,-0.26 at detailed placement (flow; ideal clocks); -0.50 after the tree (flow); -0.529 own STA,-1.78 at detailed placement; -11.04 after the tree,+0.03 after the tree (flow),not routed,not routed,not measured,not counted,worst after the tree from level 5's field select to level 6's next index
grt-57,6c28e27 and eec36dc (base; make grt with grt-50's synthesis and floorplan; not kept),global routing,-0.26 at detailed placement; -0.50 after the tree (flow); -13.42 at global routing (not repaired),-11.04 after the tree; -6795.88 at global routing,-22.00 at global routing,22285 (over the macro rows between y 600 and 1100 um),not routed,not measured,not counted,same placement as grt-56; HPWL 3.80 -> 5.14 M um and global routing wire length 5.88 -> 9.82 M um against grt-50; taken out again in 32ad485
grt-58,7e03fd2 flow with the five level copies on the lattice and the rule copies free; timing weights up to 8 (base; by hand; not kept),detailed placement (stopped),-5.18 at detailed placement (flow; ideal clocks),-871.03 at detailed placement,not measured,not routed,not routed,not measured,not counted,rule copies placed in the east channel; worst from rule bank 2's word select to the first-match register
grt-59,9facb92 (base; make grt; column trees and clock gate copies by default),global routing,-1.03 after the tree (flow); -3.45 at global routing (not repaired),-96.62 after the tree; -515.69 at global routing,+0.03 after the tree; -0.19 at global routing,2 (channel S at x 785-792 um),not routed,not measured,not counted,the base at this commit; grt-50's placement
grt-60,da8cc1e with the tree macros in a snake order (top row level 6 / 4 / 3; below it leaf / level 5 / level 2; scratch copy) plus grt-56's lattice and weights (base; by hand; not kept),global placement (stopped),not timed,not timed,not measured,placer's estimate 3462 (grt-56 4205; grt-53 1557),not routed,not measured,not counted,global placement did not converge (overflow 0.40-0.50 for over 16000 iterations)
grt-final-11,7e03fd2 (final revision; make final-layout; global routing again in grt-final-10's work folder; 8 threads),global routing with repair and a new routing,-2.45 at global routing (after the repair),-1041.17 at global routing,-0.17 at global routing,10,not routed,not measured,not counted,equal to grt-final-9 from the committed files
route-final-5,7e03fd2 (final revision; make final-layout FINAL_STAGE=final on grt-final-11; detailed routing 10 threads),detailed routing (stopped at landing in the 17th iteration),-2.45 at global routing,-1041.17 at global routing,-0.17 at global routing,10,120 after the 16th iteration,not measured,not counted,the 14th and later iterations ran on one thread; hot spots where channel R meets the west street (meter nets) and in the east channel
grt-61,636b6cc (base; make grt with GLOBAL_ROUTE_REPAIR_OVERFLOW=1 on grt-59's tree; 4 threads; not kept),global routing with repair and a new routing,-3.45 before the repair; -2.68 after the repair and a new routing (flow; fitted wire parasitics),-515.69 before; -402.77 after,-0.19 before; -0.71 after,2 before; 3 after,not routed,not measured,not counted,repair despite overflow as in the final revision; setup from the rule stage's first match (match_bank) stayed near -2.6 through the repair and hold got worse
grt-final-12,61c7cd3 with a soft blockage of 20 % at channel R's west mouth (final revision; global placement only; scratch copy; 4 threads; not kept),global placement,not timed,not timed,not measured,probe 4782 (route-final-5's placement 3403),not routed,not measured,not counted,the placer's routability inflation rose from 11.7 % to 28.3 %; local overflow at the mouth moved into the west street and did not fall
grt-final-13,61c7cd3 scratch session on grt-final-11's database: global routing again and repair_antennas (final revision; 4 threads; not kept),global routing and antenna repair (stopped by GRT-0232),-2.67 at global routing (before the repair),not reported,+0.01 at global routing,not counted (the incremental routing after the diodes stopped on congestion),not routed,not measured,not counted,411 net and 454 pin antenna violations on the global routes; 278 diodes; incremental routing of 2693 nets ended in GRT-0232 after about 25 minutes
route-final-6,e3a616b (final revision; make final-layout FINAL_STAGE=final on grt-final-11; detailed routing bounded at iteration 14; 11 threads),detailed routing after the first antenna round (stopped at landing in its iteration 13),-2.45 at global routing,-1041.17 at global routing,-0.17 at global routing,10,129 after the first detailed routing; 371 after iteration 12 of the routing that follows the antenna repair,not measured,not counted,first detailed routing equal to route-final-5 (3.2 h); 398 antenna violations and 649 diodes; the routing that follows restarted at 27368 violations; no database written
bench-rtl-4,65cb314 (tests) on the RTL of 27645f4 and of 710de0b,testbench (RTL),none,none,none,none,none,none,none,the ptp run's gate list restart sweep fails on 27645f4 (bases 11 to 16 edges after the restart write) and passes on 710de0b; the shortest core reset at a 41.2 ns ring clock answers 32 of 32 with error on both; mutants and coverage pass for both revisions
route-62,710de0b RTL with the flow of 27645f4 (same stage inputs as fb2c6b6; make signoff in an empty work folder; 8 threads),GDS and whole sign-off before the ECO stage (SIGNOFF FAIL: 25 passed; open slack electrical; clocks fails only on its unused pending row; record against eco-50's figures; then with --record and that row removed SIGNOFF OPEN: 27 passed),-2.071 (signoff slow func); -1.34 after the tree; -6.48 before and -2.30 after the repair at global routing; -1.73 final report,-449.9 (signoff); -388.0 after the tree; -811.2 after the repair at global routing,-0.037 (signoff fast); -0.007 (signoff slow),0,0 (router); signoff routing lvs drc antenna pass,937564 (signoff cell_area_um2),41725 (signoff synth_cells),detailed routing 52312 to 0 in 17 iterations (71.5 min); antenna 275 nets and 600 diodes then 8 and 10 then 2 and 2; utilization 48.8 %; 230 slew and 17 capacitance misses; register clock slew met
eco-62,the ECO stage of make signoff on route-62 (stopped in detailed routing; taken up at 1fbfd9a and at af251fa with the antenna step; 8 threads),GDS and whole sign-off (SIGNOFF OPEN: 26 passed in the work tree; open slack electrical),-1.754 (signoff slow func); -2.07 before and -1.26 after the repair on sign-off parasitics (placement estimate); -1.98 after the repair at global routing,-384.4 (signoff); -709.3 after the repair at global routing,+0.004 (signoff fast); +0.059 (signoff slow),0,0 (router); signoff routing lvs drc antenna pass,950294 (signoff cell_area_um2),41725 (signoff synth_cells),repair 179 buffers for slew fanout and capacitance and 126 buffers and 282 resized for setup and 71 hold buffers; 48217 nets routed again; detailed routing 53132 to 0 in 17 iterations (64 min); antenna rounds left 1 net (225.9 against 200) which the antenna step repaired in one round; 20 slew and 4 capacitance misses
route-final-7,710de0b RTL with the meter patches (stage inputs as fb2c6b6; make final-layout FINAL_STAGE=drt in an empty work folder; 7 threads; detailed routing restarted with FINAL_DETAILED_ROUTE_END_ITERATION=8; antenna rounds fill and GDS at 1fbfd9a with the same bound; 6 threads),GDS and whole sign-off (SIGNOFF FAIL: 6 passed; 17 failed only on their unused pending rows; open frozen routing drc lvs slack electrical),-5.057 (signoff slow func); -1.49 after the tree; -8.11 before and -5.07 after the repair at global routing,-6462 (signoff); -776.5 after the tree; -4592.1 before and -7119.0 after the repair,-0.776 (signoff typ); -0.730 (signoff fast); -3.05 before and -1.67 after the repair at global routing,68 before and 144 after the repair and a new routing,1354 after iteration 8 and 2860 after four antenna rounds (router); signoff 540 routing rule violations and 161 shorts; 100 DRC; 58 LVS shorts,1181456 (check-place; 61.5 %),51081 (signoff synth_cells),387 south-edge pins moved against the base (fixed in 51df1fd); detailed routing 87968 46557 44486 8133 4336 3177 2508 1773 1354; antenna rounds 317 11 7 1 nets with 612 22 11 1 diodes; probe on the global placement 3792 against 3403 for route-final-5
bench-rtl-5,b0a83fb (tests) on the reset state of 710de0b^ and of 710de0b,testbench (RTL),none,none,none,none,none,none,none,the core_reset run with a frame behind the enable write fails on 710de0b^ (2 of 32 shortest resets after the acknowledge answered done) and passes on 710de0b
route-final-8,51df1fd (final revision with the base's pins; make final-layout FINAL_STAGE=grt; floorplan from a scratch run; 8 threads),global routing repair (stopped at landing),-1.51 after the tree; -6.66 at global routing before the repair,-649.2 after the tree; -3435.5 before the repair,+0.03 after the tree; -1.61 before the repair,76 before the repair,not routed,not measured,not counted,signal pins equal to the base's; probe on the global placement 3701 (route-final-7 3792; route-final-5 3403)
grt-final-14,27645f4 (frozen RTL with the meter patches; make final-layout FINAL_STAGE=place in an empty work folder; 12 threads),global placement,not timed,not timed,not timed,probe 3403 (equal to route-final-5's placement),not routed,not measured,51636 (yosys),the global placement of the frozen RTL is rebuilt from the committed files; the current RTL's placements read 3792 and 3701
route-63,75c30ed (make cts at 8 threads with the stage inputs of fc04162 then make eco at 12 threads; empty work folder),GDS and signoff run without --record before the ECO stage (SIGNOFF FAIL: 27 passed; open slack electrical; record failed against eco-62's figures),-2.152 (signoff slow func); -1.34 after the tree; -6.03 before and -3.33 after the repair at global routing; -1.79 final report,-404.6 (signoff); -388.0 after the tree; -747.6 after the repair at global routing,-0.238 (signoff slow); -0.168 (signoff fast),0,0 (router); signoff routing lvs drc antenna pass,939917 (signoff cell_area_um2),41725 (signoff synth_cells),1797 SRAM diodes (farthest 39.6 um from its pin); detailed routing 52393 to 0 in 15 iterations (99.5 min); antenna rounds 229 nets and 508 diodes then 6 and 6; strict antenna check of the GDS: no SRAM gate over the limit and 2 standard-cell nets at 200.4 to 201.4 (check_antennas 197.9 to 199.7); 236 slew and 8 capacitance misses
eco-63,the ECO stage of make eco on route-63 (75c30ed; 12 threads),ECO repair and its new global routing (stopped),not routed,not routed,not routed,not measured,not routed,not measured,not counted,repair on sign-off parasitics: 198 buffers in 233 nets for slew capacitance and fanout and 87 setup buffers and 8 hold buffers; stopped in global routing because its detailed routing could not end in the time left
eco-64,"make eco NUM_CORES=12 started at b015eef on route-63's work folder, from the ECO work folder's detailed routing; its last stage ran the flow/antenna_eco.tcl, flow/antenna_near.tcl and flow/antenna_candidates.py of 2124cd4; signoff run --record at 2becef7",GDS and whole signoff run --record (SIGNOFF OPEN: 27 passed; open slack electrical),-1.972 (signoff slow func); -1.64 final report; -2.95 after the repair at the ECO stage's global routing,-349.6 (signoff); -198.6 final report,+0.015 (signoff fast); +0.081 (signoff slow),0,0 (router); signoff routing lvs drc antenna pass,954890 (signoff cell_area_um2),41725 (signoff synth_cells),83 more SRAM diodes at the ECO stage's global routing; detailed routing 52693 to 0 in 21 iterations (90.2 min at 12 threads); antenna rounds 161/274 6/11 1/1 1/1 1/1 with net26555 left; diodes at 40 gate pins on 36 nets at 0.902 to 1.066 of a limit (check_antennas) then one repair round; strict antenna check of the GDS passes (no marker); 13 slew and 1 capacitance misses at the slow corner; power 15.12 mW; IR 0.079 % VDD 0.088 % VSS
