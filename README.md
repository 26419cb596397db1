# Chabazite-CLS

Chabazite-CLS is the time-aware stream classifier of an industrial TSN firewall. It takes one parsed frame header every five cycles of a 148.8 MHz clock, walks four decision trees over the header key, prefix-matches up to four candidate rules per tree, applies the first matching rule's time-of-week window, stream gate and frame size limit, runs 802.1CB vector sequence recovery for the rule's stream, and returns a 48-bit verdict 23 cycles after the header was accepted. Software programs it over the chip's register ring. The block is hardened flat on IHP SG13G2 with 16 SRAM macros, in a base and a final revision that share one outline and one pin placement.

![Routed block, run eco-64](runs/eco-64.png)

The picture is the final database of run eco-64, the current RTL with its antenna diodes after its ECO stage (its view is offset from the die, leaves out part of the band and does not draw the standard cells), in the outline of 2,144.1 x 1,532.1 um: the three tree levels at the top, then level 3, level 2 and the leaf table, the rule banks, the schedule and gate list, and the stream-state SRAMs above the port band, with vertical channels west and east of the lower rows.

## Targets and results

Figures are from the run named beside each, and each run record names the commit it ran. The routed runs route-36 and route-37 used the RTL and flow of commits 8578aa6 and 0e73a0d, before the RTL freeze. Runs route-44 and route-45 are the frozen RTL (9d9d185), route-45 with the flow of commit 9a42c88 (channel S at 120 um, repair at global routing). Both were taken to GDS and judged by a whole `signoff run --record`. Runs grt-46 (commit 4b2fb63, withdrawn), grt-47 (f7f8e82 with a trial step in the tree stage) and eco-45 (the ECO stage of bc02f94 on route-45's database) followed. eco-50 is `make eco` of commit 62aad71 on route-45's layout, the ECO stage's first run as committed into the chain that `make signoff` judges; the sign-off figures below marked eco-50 are from its whole `signoff run --record` (SIGNOFF OPEN, 25 groups passed), which runs/signoff.csv holds. Runs eco-49 and eco-51 (ECO variants, not kept) and grt-48 (fitted wire parasitics, commit 2270327) are recorded too. Runs eco-52, eco-53 and eco-54 are ECO rounds that keep the routed wires of unchanged nets (ECO_ROUTE=incremental, commit 5ba4b25 for eco-53 and eco-54), run by hand on eco-50's layout and then on eco-53's, each judged by the sign-off groups parasitics, slack, clocks, electrical, routing, antenna and placement; none was kept as the sign-off layout. route-final-2 (commit 50e3b4f), grt-final-3 (26afccf), grt-final-4 (a434078), and route-final-3 and grt-final-5 (612a36b, macros 60 and 90 um apart in their rows) are the final revision's layout runs. synth-hier-1 is a hierarchical synthesis of the frozen RTL, and grt-49 (a434078) the base with hierarchical synthesis and the rule stage fenced into channel R, a flow that was taken out again. grt-final-6, grt-final-7 and grt-final-8 (commit 18c4abc) take route-final-3's placement of the final revision through a clock tree built by strips and columns, grt-final-9 repairs grt-final-8's global routing with its overflow left (the steps that commit 2866a01 adds), grt-final-10 rebuilds it from a clean work folder at 2866a01, route-final-4 is the detailed routing of grt-final-9 stopped at landing, and grt-50 takes the base through the same tree; grt-51 and grt-52 held the base's key copies in their channels during placement and were stopped there. grt-final-11 and route-final-5 are `make final-layout` at 7e03fd2 through global routing and into detailed routing (the later commits leave the final revision's stamps as they are). route-final-6 is `make final-layout` at e3a616b with detailed routing stopped after its iteration 14, grt-final-12 a trial of a soft blockage at channel R's west mouth through global placement, grt-final-13 a trial of antenna repair on the final revision's global routes, and grt-61 `make grt` of the base at 636b6cc with the repair despite overflow. grt-53 to grt-58 and grt-60 place the base with its key copies beside their compares (grt-57 is `make grt` at commits 6c28e27 and eec36dc), and grt-59 is `make grt` of the base at 9facb92. Commits e4e7339 and 710de0b changed the RTL under the freeze (the gate list's restart before its base time and the core's reset state seen by the ring node; run bench-rtl-4). route-62 is `make signoff` of that RTL in an empty work folder, with the flow of 27645f4, which commit fb2c6b6 also holds: the figures marked route-62 sign-off are from a whole `signoff run --record` of its routed database before the ECO stage (SIGNOFF OPEN, 27 groups passed), which runs/signoff.csv holds, and eco-62, its ECO stage, was stopped in detailed routing. eco-62, the ECO stage of that `make signoff`, was taken up again at commits 1fbfd9a and af251fa (the latter adds an antenna step to the ECO stage) and ran to its end: the figures marked eco-62 sign-off are from a whole `signoff run --record` of its layout at af251fa (SIGNOFF OPEN, 27 groups passed), which runs/signoff.csv now holds. route-final-7 is `make final-layout` of the same RTL with detailed routing bounded at iteration 8, taken through its antenna rounds to GDS and a whole sign-off at 1fbfd9a. Commit 51df1fd changes the pin placement script so that the final revision keeps the base's pins; it leaves the base's floorplan database byte for byte as it was, but its stamps differ, so `make signoff` at 51df1fd or later reruns the base from the floorplan stage, and eco-62's figures are those of af251fa. route-final-8 is `make final-layout FINAL_STAGE=grt` at 51df1fd, the final revision with the base's pins, stopped in its repair at global routing. grt-final-14 places the final revision of the frozen RTL again at 27645f4. bench-rtl-5 is the failing test of the reset state fix. route-63 is the base of commit 75c30ed, the first with antenna diodes at the SRAMs, built from an empty work folder to the routed GDS and judged by `signoff run` without `--record` before its ECO stage, which was stopped in its global routing (eco-63). eco-64 is that ECO stage taken up again by `make eco` started at b015eef; its last stage ran the diodes at gate pins near an antenna limit of commit 2124cd4, and the figures marked eco-64 sign-off are from a whole `signoff run --record` of its layout at 2becef7 (SIGNOFF OPEN, 27 groups passed). The run records are in runs/, with the table of all runs in runs/runs.csv and the last recorded whole sign-off's figures (eco-64) in runs/signoff.csv.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Logic cells, base | about 30,500 (estimate) | 41,826 after synthesis of the frozen RTL, before scan, tree and repair, 37 % over the estimate. The flat synthesis of synth-hier-1 gave 41,842, and sign-off counts 41,725 for the RTL of commit 710de0b | eco-50 sign-off, synth-hier-1, route-62 sign-off |
| Header interval | 5 cycles | 5.00 | eco-62 sign-off (bench) |
| Verdict latency | 25 cycles or less | 23 | eco-62 sign-off (bench) |
| Testbench | every run passes | 11 of 11 on the RTL and on the synthesized and routed netlists (gate-level simulation); the final revision's 12 of 12, also on route-final-7's netlists | eco-62 sign-off, route-final-7 sign-off |
| Mutants | signoff's bars | met; one survivor in control logic (the channel T relay's served flag) | eco-62 sign-off |
| Coverage, lines and branches | 90 % | 99.4 % of lines, 98.9 % of branches | eco-62 sign-off |
| Core clock, slow corner with OCV | 6.72 ns | setup misses by 1.972 ns on 664 endpoints (TNS -349.6 ns), extracted parasitics, after the ECO stage of the layout with the antenna diodes, worst in the decision stage's recovery update; before that ECO stage 2.152 ns on 692 (route-63). Without the diodes 1.754 ns on 712 (TNS -384.4 ns) after the ECO stage (eco-62) and 2.07 ns on 878 (TNS -449.9 ns) before it. The final revision misses by 5.06 ns on 4,870 endpoints with no ECO stage (route-final-7). The frozen RTL missed by 2.02 ns on 553 (TNS -260.7 ns) after its ECO stage (eco-50), by 2.38 ns on 515 (TNS -262.2 ns) before it (route-45) | eco-64 sign-off, route-63 (sign-off without record), eco-62 sign-off, route-62 sign-off, route-final-7 sign-off, eco-50, route-45 |
| Hold, every corner | 0 ns | met at every corner after the ECO stage (+0.015 ns at the fast corner in eco-64, +0.004 ns in eco-62); before it -0.238 ns at the slow corner (route-63) and -0.037 ns on 9 endpoints at the fast corner (route-62). The final revision misses by 0.78 ns (route-final-7, no ECO stage). eco-50 (frozen RTL) met the slow corner and missed the fast one by 0.026 ns on 3 endpoints; eco-54 met hold at every corner, with setup 2.72 ns short | eco-64 sign-off, eco-62 sign-off, route-63, route-62 sign-off, route-final-7 sign-off, eco-50, eco-54 |
| Slew and capacitance | 1 ns, 300 fF | 13 pins over the slew limit and 1 over the capacitance limit at the slow corner after the ECO stage of the layout with the antenna diodes (eco-64; 9 and 4 pins over the slew limit at the typical and fast corners, worst the stream-state SRAM's tied B_BM pins), 236 and 8 before it (route-63); without the diodes 20 and 4 after the ECO stage (eco-62), 230 and 17 before it (eco-50: 280 and 35; route-45: 791 and 80); final revision 745 and 26 with no ECO stage | eco-64 sign-off, route-63, eco-62 sign-off, route-62 sign-off, route-final-7 sign-off |
| Setup after the clock tree, frozen RTL | within about 5 % of the period | -0.81 ns, TNS -31.6 ns (route-45); -0.53 ns, TNS -4.78 ns (grt-42); the platform's wire parasitics, which read about 1 ns better than sign-off on the rule stage. With the first wire parasitics fitted to sign-off's extraction (commit 2270327): -1.12 ns, TNS -129.4 ns (grt-48), where route-45's tree reads -1.80 ns, TNS -314.3 ns. The withdrawn delayed rule merge reached -0.41 ns (grt-46); hierarchical synthesis with the rule stage fenced into channel R -1.51 ns, TNS -715.5 ns (grt-49); the final revision's clock tree on the base -1.03 ns, TNS -109.2 ns (grt-50), with launch and capture clocks within 0.01 ns on the worst paths. With the key copies held beside their compares during placement, -0.26 ns at detailed placement and -0.50 ns after the tree, but 22,285 units of global routing overflow, so not kept (grt-57) | route-45, grt-42, grt-48, grt-46, grt-49, grt-50, grt-57 |
| Clock tree fanout and register clock slew | 8 loads, 150 ps | met. eco-50 (frozen RTL) had 209.2 ps on 2 of 7,226 register clock pins at the typical corner, whose leaf buffer stood 275 um away | eco-62 sign-off, route-62 sign-off, eco-50 |
| Global routing overflow | none | none for the current RTL and flow (route-62, and the ECO stage's routing in eco-62) and for the frozen RTL with channel S at 120 um (route-45, eco-50); 2 units in channel S with the column trees and gate copies now in the base's flow (grt-59); 22,285 with the key copies beside their compares (grt-57); 206 units in channel S at 105 um (route-44); 2 and 4 units at x 785 to 792 um in channel S (grt-48, eco-51); final revision 24 units with its macros 60 um apart, 1,139 at 30 um (route-final-3, grt-final-3), 15 units under one TopMetal1 strap in channel T with the new clock tree (grt-final-8), 10 after the repair and a new routing (grt-final-9), 144 after them with the current RTL (route-final-7) | route-62, route-final-7, route-45, eco-50, route-44, grt-48, eco-51, route-final-3, grt-final-3, grt-final-8, grt-final-9, grt-59, grt-57 |
| DRC, LVS, routing, antennas | clean | base with the antenna diodes after its ECO stage (eco-64): sign-off's routing, DRC, LVS and antenna groups pass, and the project's strict antenna check of the GDS passes with no marker (DRC density not checked; LVS with the SRAMs as the kit's black boxes). Before that ECO stage (route-63) the strict check found two standard-cell nets at 200.4 to 201.4 against 200, which the router's check reads at 197.9 to 199.7. Without the SRAM diodes (eco-62) sign-off's groups passed after the ECO stage's antenna step, whose rounds had left one net at 225.9 against 200; the strict check was not run on eco-62's GDS. Final revision: 540 routing rule violations and 161 shorts, 100 DRC violations and 58 LVS shorts left by detailed routing bounded at iteration 8; antennas clean in sign-off's check, the strict antenna check not run | eco-64 sign-off and strict antenna check, route-63 (sign-off without record, strict antenna check), eco-62 sign-off, route-final-7 sign-off |
| Static IR drop | 3 % per rail | 0.079 % on VDD and 0.088 % on VSS at the 290 feed points (0.080 % and 0.090 % in eco-62); final revision 0.133 % and 0.121 % | eco-64 sign-off, eco-62 sign-off, route-final-7 sign-off |
| Utilization, cells over core less macros | about 48 % base, 52 % final | 49.7 % base after the ECO stage with the antenna diodes (check-place on eco-64), 49.4 % without them (eco-62), 48.8 % before it (route-62); final revision 61.5 % routed (route-final-7); 47.8 % for the frozen RTL after its ECO stage (eco-50, 46.5 % before it); final 49.0 %, 49.4 % and 48.9 % after global placement, before the clock tree (grt-final-1 recorded 54.9 %) | eco-64, eco-62, route-62, route-final-7, eco-50, route-45, route-final-2, grt-final-3, route-final-3, grt-final-1 (check-place) |
| Aspect ratio | near 1.4:1, long edge south | 1.399:1 (check-place) | route-45 |
| SRAM clock offset | about 0.5 ns | 0.442 ns (check-clock, placement parasitics; eco-62: 0.473 ns); 0.448 ns for the frozen RTL | eco-64, eco-62, eco-50 |
| Port register clock arrival | within 0.25 ns of the mean | 4.056 to 4.219 ns against 4.146 ns, 382 port registers (check-clock, placement parasitics); sign-off's port skew at the slow corner 0.426 ns against its bar of 0.5 ns (eco-50), 0.231 ns for the current RTL before its ECO stage (route-62), 0.241 ns after it (eco-62) and 0.277 ns with the antenna diodes (eco-64); 382 port registers clocked 3.607 to 3.750 ns against 3.665 ns in eco-64 (check-clock) | eco-50, route-62, eco-62, eco-64 |

## Status

The design is not signed off. The base RTL is frozen at commit 9d9d185 (specification, section RTL freeze), and the outline with it; two fixes have been made under the freeze since, each with a test that fails without it (e4e7339, 710de0b; bench-rtl-4, bench-rtl-5). The RTL of 710de0b was taken through `make signoff` to the ECO stage's GDS twice. The current layout has antenna diodes at the SRAMs (flow/macro_diodes.tcl, commit 55fff26) and, from the ECO stage on, at every gate pin that the router's check reads at 0.9 of an antenna limit or more (flow/antenna_near.tcl, commit 2124cd4). route-63 built it from an empty work folder at 75c30ed, and its ECO stage, eco-64, ran to the GDS (runs/route-63.rst, runs/eco-64.rst). That GDS passes sign-off's routing, LVS, DRC and antenna groups and the project's strict antenna check of the GDS, and meets hold at every corner; a whole `signoff run --record` of it at 2becef7 gave SIGNOFF OPEN, 27 groups passed, with slack (setup -1.972 ns) and electrical (13 slew and 1 capacitance misses at the slow corner) open, which signoff/pending lists with their figures, and the project's own checks pass on it. eco-64's last stage ran the scripts of 2124cd4 but was stamped by the Makefile of b015eef, so `make eco` at this commit runs that stage and the GDS again (about 35 minutes at 12 threads). That rerun would not give eco-64's layout: flow/antenna_eco.tcl writes its result over its input, the ECO work folder's 5_route.odb, so a second run of the stage starts from a database that already has its diodes. With the ECO work folder removed, `make eco` rebuilds it from its global routing on, as eco-63 and eco-64 did. The layout before the diodes (route-62, eco-62, at af251fa) passed the same sign-off groups with setup at -1.754 ns; the strict antenna check was not run on it, and the ECO GDS built from a clean checkout of fc04162, whose flow differs from af251fa's only in the pin script of 51df1fd, has three SRAM address nets at 244 to 267 against 200 in that check. The base's hand-off views were written from eco-62's layout, not yet from eco-64's. Commit 51df1fd, made after eco-62, changes the pin script without changing the base's floorplan. The final revision of the same RTL was routed for the first time to GDS (route-final-7, detailed routing bounded at iteration 8) and judged by a whole sign-off: its routing, DRC, LVS, slack and electrical groups are open, it has no ECO stage run, and its south-edge pins had moved against the base's, which 51df1fd fixes; no layout of the final revision with the fixed pins has been routed, and no hand-off views of the final revision exist. The frozen RTL before the fixes was taken to GDS in route-44 and route-45 and, through the ECO stage, in eco-45 and eco-50, each judged by a whole `signoff run --record`. Those databases were on a machine that has since been replaced and are not rebuilt here.

Closed:
- Specification, interface, floorplan and review documents in doc/, with the second review's cases and their status.
- Sequence recovery protocol model-checked (`make model`).
- RTL of every unit at full size with `TREE_DEPTH` 7, frozen at 9d9d185, with the fixes of e4e7339 and 710de0b. All eleven testbench runs pass on the RTL and on eco-64's and eco-62's netlists; mutants and coverage meet signoff's bars and run in CI (`.ci/run` passed on 18e59f4 in a clean worktree with an empty HOME, 20 min at 4 threads beside a routing run, on fb2c6b6, 17 min, on 75c30ed, 1,473 s at 4 threads beside a sign-off run, and on 2becef7, about 31 min at 3 threads beside an ECO routing run). The gate list's entry 0 starts at the base time also after a restart shortly before it, which the ptp run's restart sweep checks (bench-rtl-4), and an access across the shortest core reset is answered with an error also when the reset comes after the core's acknowledge, which the core_reset run checks (bench-rtl-5). A mutant that drops the gate list's switch-time carry into bit 24 of the seconds survived once and is now killed by the ptp run.
- Global routing of the frozen RTL without overflow (route-45, channel S at 120 um), with the repair at global routing back in the flow (setup -1.97 to -1.49 ns, hold -0.33 to +0.03 ns with global routing parasitics).
- Layout of the current RTL with the antenna diodes through the ECO stage to GDS without routing, antenna (check_antennas), DRC or LVS violations in a whole sign-off and with no marker in the project's strict antenna check of the GDS (eco-64). Without the diodes the same in sign-off (eco-62), and before the ECO stage (route-62), and the same for the frozen RTL (route-45) and for the base before the freeze (route-36, route-37). route-62 was built by `make signoff` from an empty work folder on a new machine, and its antenna rounds inserted diodes (600, 10 and 2) and routed to no violation each time.
- Hold at every corner after the ECO stage (eco-64, eco-62).
- Equivalence, gate-level simulation, crossings, IR drop, power, placement, grid, macro and clock checks pass in sign-off on eco-64, eco-62 and route-62, and on the final revision's route-final-7; all but clocks on route-45 and on eco-50.
- The project's own checks on eco-64's final database and GDS, on eco-62's final database, on route-62's routed database (before its ECO stage) and on eco-50's final database: four-state check, scan shift through all nine chains, check-place (utilization 49.7 %, 49.4 %, 48.8 % and 47.8 %), clock targets and power feed points pass, each with its failing case, and on eco-64 the strict antenna check of the GDS (`make antenna-strict`) passes and fails on its bad case.
- The ECO stage is in the chain to the GDS (`make signoff` runs `make eco`). It repairs on sign-off's own parasitics of the routed layout and reads the SDC again, which removed the hold misses from the scan_in ports (eco-50), routes the repaired placement again, and repairs the antenna violations that the antenna rounds leave on the filled database (commit af251fa, eco-62), after a diode at every gate pin that the router's check reads at 0.9 of a limit or more (commit 2124cd4, eco-64: 40 pins on 36 nets).
- The final revision's RTL and testbench as patches in eco/ (`make final-src`); its twelve runs, mutants and coverage pass (signoff/chabazite_final.toml, in CI).
- Hand-off views (`make handoff`): GDS, LEF abstract, Liberty models of the slow and fast corners each written in a session of its own, netlists with and without supplies, sign-off's SPEF, the SDC of both modes and the pin order, read back against the database. Written from eco-62's final layout of the current RTL (verdict_valid 4.917 ns slow, 2.078 ns fast), before that from route-62's routed layout and from eco-50's: 445 signal pins, outline 2,144.1 x 1,532.1 um, every clock-to-output arc faster in the fast model; the check fails on a slow model labelled as the fast one.

Open:
- Antennas. The strict antenna check passes on eco-64's GDS, but it is the project's own check, and sign-off's antenna group (check_antennas) does not see what it finds. The ECO stage's diodes near a limit rest on a margin of 10 % of the limit, over five times the largest gap seen between the two checks (route-63: pins read at 197.9 to 199.7 by the router stood at 200.4 to 201.4 in the GDS); a pin farther apart in the two readings would be caught by the strict check, not repaired by the flow. Five of eco-64's 40 such diodes are on clock nets. The diodes are placed with the other cells locked, up to 22.9 um from their pins, and each protects its pin only through the metal that joins it. The final revision has no layout with any of the diodes, and its strict check has not been run. Before its ECO stage route-63 missed hold by 0.238 ns on 27 endpoints at the slow corner, at the level SRAMs' DIN from the channel T relay (route-62: 0.007 ns); eco-64's ECO stage met hold at every corner.
- Setup at the slow corner after routing: -1.972 ns on 664 endpoints (TNS -349.6 ns) for the current RTL with the antenna diodes after its ECO stage (eco-64), -1.754 ns on 712 endpoints (TNS -384.4 ns) without them (eco-62), worst from the stream-state word through the recovery decision to the history's write enable and then the rule stage's word select to the first-match register; -2.07 ns on 878 endpoints (TNS -449.9 ns) before the ECO stage (route-62), -2.02 ns on 553 endpoints (TNS -260.7 ns) in eco-50's sign-off, -2.38 ns in route-45's, worst from a rule bank's word select through the key word mux and the compare into the first-match register. 280 pins are over the slew limit and 35 over the capacitance limit. After the clock tree the frozen RTL stands at -0.81 ns (route-45) and -0.53 ns (grt-42) with the platform's wire parasitics, against the target of about -0.34 ns. Three different attempts have missed it: the rule merge one cycle later (grt-46, withdrawn), repair rounds that keep the routed wires (eco-53, eco-54), and hierarchical synthesis with the rule stage fenced into its channel (grt-49). It stays listed with eco-50's figure and cause, and the hand-off views are written from eco-50's layout. With the final revision's clock tree on the base (grt-50, -1.03 ns after the tree) the launch and capture clocks of the worst paths differ by less than 0.01 ns, so the clock is not the cause. The placer keeps every level's 256-bit key copy in the east channel where the key enters, not beside the level's compare in channel T, and the path from level 4's node word to level 5's next index runs about 3.2 mm of wire in one cycle. Holding the key copies firm in their channels during placement (grt-51) filled channel T and pushed the compare logic into the west street (-6.55 ns at placement), OpenROAD's region fences beside each macro stopped the placer (GPL-0301), and core-wide regions for channels T and R gave -7.27 ns at placement (grt-52). Spreading each copy on a sparse lattice over its half of channel T beside its macro (the rule stage's copies in channel R), firm during global placement, with the placer's timing weight limit raised from 1.9 to 8, met the bar at placement (-0.26 ns at detailed placement, -0.50 ns after the tree, grt-56 and grt-57 from commit 6c28e27). But the chains between the copies then ran along channel T and across the rows, the placement's wire length grew from 3.80 to 5.14 m and global routing ended with 22,285 units of overflow, so the change was taken out again (commit 32ad485). Either change alone did not help (grt-54, grt-55). A macro order in which the chain runs one way along channel T, tried once with the same lattice and weights, kept global placement from converging (grt-60).
- Wire parasitics: the platform's figures read the rule stage's paths about 1 ns better at global routing than sign-off's extraction of the same wires (eco-45), with 30 % less wire capacitance in all and 50 % less on nets over 32 fF. Commit 2270327 fits the capacitances to sign-off's extraction (flow/layer_rc.tcl), and 2e5e03f the resistances too. Read on eco-45's global routing, the fitted set gives -2.31 ns against sign-off's -2.175 ns, but TNS -439.4 ns against -183.1 ns, for a reason not found yet. With the first fit the tree stage ends at -1.12 ns (grt-48), where route-45's tree reads -1.80 ns, but global routing left 2 units of overflow at x 785 to 792 um in channel S and skipped its repair. That column overflowed in grt-46 and eco-51 too. It lies under a TopMetal1 strap of the core grid, whose via stacks down to each Metal1 rail take horizontal tracks there, and a repair with overflow left stopped (GRT-0232). route-62 is the current flow's first routed result: its global routing had no overflow and ran its repair. The final revision's repair with overflow left, tried on the base at 636b6cc (grt-61), took setup at global routing from -3.45 to -2.68 ns but hold from -0.19 to -0.71 ns, with 3 units of overflow left, so the base keeps its default.
- The ECO stage. By default it routes every net again after its repair: in eco-50 setup improved on the worst path but TNS did not, and a second round (eco-51) met overflow in the same channel S column. Detailed routing on the old guides (eco-49) ended 2 ns worse with an antenna miss. With ECO_ROUTE=incremental (commit 5ba4b25) the unchanged nets keep their wires and a round routes in 15 to 17 minutes. Two rounds from eco-50 (eco-53, eco-54) took the slew misses from 280 to 145 and capacitance from 35 to 1, met hold at every corner and the register clock slew, and halved the failing endpoints, but the worst slack went from -2.02 to -2.54 and -2.72 ns with TNS near -260 ns, and port skew in shift mode reached 0.62 ns against 0.6. Each round's repair read about 0.8 ns better than sign-off after routing, because its new nets carry a placement estimate. The worst path crosses four wires of 370 to 450 fF between the rule stage's word select, key word mux, compare and first-match merge, which sizing and buffering cannot shorten; the rule stage's cells have to stand together (placement regions) or the path needs another register before an ECO can close it. Hierarchical synthesis keeps every unit's name at 2.7 % less cell area (synth-hier-1). With it the rule stage was fenced into channel R for global placement (grt-49): the tree stage then ended at -1.51 ns (TNS -715.5 ns) against -1.12 ns flat, because every net between the fenced stage and channels T and S crosses a row of macros, global routing left 850 units of overflow over the rule banks, and the first-match path ran the 2,144 um channel three times. Hierarchical synthesis also optimizes no path across a module's edge, and the tree levels' paths got worse with it. The flow is flat again. The first form of the incremental round (eco-52) let the incremental global routing take the wires of 1,640 unchanged nets and read -4.62 ns. A whole sign-off of eco-54 passed 26 groups, DRC and LVS among them, with slack, clocks and electrical open.
- A change that merged the rule stage's hits one cycle later (commit 4b2fb63) took the after-tree figure to -0.41 ns (run grt-46), but it put the last merge into the hop cycle to channel S. Its review found that hop at risk (Chabazite-CLS design review, R24), global routing of that run left overflow and skipped its repair, and the hop then missed the stream-state enables by 3.36 ns. The change was withdrawn (b50d670). Moving functional loads off hold buffers that also feed scan inputs took 6.4 ns of TNS off after the tree but came out worse at global routing (run grt-47), and was not kept.
- Hold is met at every corner after the ECO stage (eco-64, eco-62). Before it, -0.238 ns at the slow corner in route-63 and -0.037 ns on 9 endpoints at the fast corner, from the channel T relay's registers to the next relay's, and -0.007 ns on 3 at the slow corner (route-62). eco-50 missed by 0.026 ns on 3 endpoints at the fast corner.
- Register clock slew is met in route-62 and eco-62. In eco-50 2 of 7,226 register clock pins (u_rule.gen_bank[1].prefix[3] and [5]) stood at 209.2 ps against 150 ps at the typical corner. Their leaf buffer stands 275 um above them, and drives only them and one dummy load. The ECO stage of commit 5ba4b25 moves such a buffer to its loads, which met the limit in eco-53 and eco-54.
- The reset bypass's driver, a sg13g2_nand2_1 on 0.49 pF, is the worst slew in every routed run (4.6 ns; 5.04 ns in route-62 before its ECO stage; 3.33 ns at _66037_/A after it in eco-62, where place26945 drives 516.6 fF, and a stream-state SRAM's read data output drives 70.5 fF against 64 fF; in eco-64 the worst slews at the slow corner are _61864_/A1 and _56597_/A at 1.82 ns, not analysed). repair_design never saw it while the SDC held test_mode constant; the ECO stage of commit 1ea862b repairs with test_mode free and buffered it in eco-51, which was not routed.
- signoff/chabazite.toml reads the ECO stage's layout (build/flow_eco). `make signoff` ran to its end at af251fa on route-62's work folder (eco-62). At 75c30ed the base was built again from an empty work folder (route-63, `make cts` then `make eco`), and eco-64 took its ECO stage to the GDS at b015eef and 2124cd4, with `signoff run --record` and `make own-checks` run by hand after it; no single `make signoff` has run from an empty work folder to the end at one commit, and at this commit `make eco` runs the ECO work folder's last stage again (see Status).
- Sign-off's port skew at the slow corner rose from 0.268 ns (eco-45) to 0.426 ns (eco-50) against its bar of 0.5 ns (mean arrival 4.212 to 4.377 ns). Both runs routed the clock nets again after the repair, and the cause of the change was not analysed. route-62, before its ECO stage, reads 0.231 ns, eco-62 after it 0.241 ns, and eco-64 0.277 ns.
- The final revision is not signed off and has no layout with the base's pins. Its meters came out far larger than planned: hierarchical synthesis gives the meter bank 8,278 cells and 121,388 um² (grt-final-4), against the estimate of about 2,500 cells, and the final revision places at 48.9 to 49.4 % before the clock tree (check-place), against the 43 to 45 % that 52 % after growth allows. On the base's floorplan global routing overflowed beside the rule banks (1,139 units, grt-final-3). With its macros 60 um apart in their rows (commit 612a36b, the outline and pins unchanged) the tree stage ends at -0.97 ns (TNS -102.6 ns) and global routing at 24 units of overflow in channel T (route-final-3); with 90 um at -1.60 ns and 37 units (grt-final-5). Global routing with overflow skips its repair, and there the clock tree's inner nets, which cross two to four macro rows, put the rule banks' registers at 9.43 ns of clock arrival, so setup stood at -10.33 ns and hold at -4.23 ns. Repairing anyway (commit 2f59293, reverted) took setup to -7.62 ns but its hold repair did not converge. route-final-3's detailed routing (14 threads) went from 79,784 violations after its first iteration to 1,212 after its tenth, and was stopped at landing. The tree's branch buffers had been moved across the rows: the tree builder took the channels' density blockages for hard ones and moved every branch buffer inside the boxes they formed with the macros to their edges, the strips' trees reached over the rows to some 660 registers west and east of them, and the leaf step pulled the trunk off the east channel. Commit 18c4abc gives the final revision (CLOCK_COLUMN_TREES) column trees, takes the blockages out while the tree is built, moves only leaf buffers and copies clock gates whose registers lie in several strips or columns. On route-final-3's placement the latest launch clock among the worst paths at global routing fell from 9.43 to 4.08 ns, and setup and hold before any repair from -10.33 and -4.23 to -4.19 and -1.57 ns (grt-final-8). Global routing still leaves 15 units of overflow under the TopMetal1 strap at x 1,387.5 um in channel T. Commit 2866a01 has the final revision repair anyway and route again from the start (GLOBAL_ROUTE_REPAIR_OVERFLOW), which on the same database ended at -2.45 ns of setup, -0.17 ns of hold and 10 units of overflow (grt-final-9). The worst paths left are the rule stage's first match and the core reset into the meters' charge registers. A clean `make final-layout FINAL_STAGE=grt` at 2866a01 gave exactly grt-final-8's figures through global routing (grt-final-10, stopped in its repair at landing). Detailed routing of grt-final-9's database went from 76,982 violations after its first iteration to 3,821 after its fifth and was stopped at landing (route-final-4), so the final revision is still not routed to the end. route-final-5, the same database routed again from a clean global routing at 10 threads, repeated route-final-4's counts and reached 120 violations after its sixteenth iteration, most of them shorts on Metal2 where channel R meets the west street among the meters' nets, and was stopped at landing, since its last iterations ran on one thread and removed one to eight violations each. route-final-6 (commit e3a616b) stops detailed routing after its iteration 14 so that a database is written: the first detailed routing repeated route-final-5's counts to 129 violations in 3.2 hours, then the antenna check found 398 violations, the repair inserted 649 diodes, and the detailed routing that follows each antenna round started again from 27,368 violations. It fell only to 371 after twelve more iterations, from the ninth on mostly on one thread, and was stopped at landing, again without a database. Antenna repair on the global routes instead stopped in the incremental global routing with GRT-0232 (grt-final-13), and a soft blockage at channel R's west mouth raised the placement's overflow estimate (grt-final-12). Commit c5b3e9d therefore writes a database after the first detailed routing (`make drt`) and runs the antenna rounds from it (`make route`), so that the next run can stop between them without losing the routing. The first meter patch's run (route-final-2, commit 50e3b4f) had converged once and then looped on antenna repair. route-final-7, the final revision of the current RTL from an empty work folder, came out worse through global routing than grt-final-11 (-5.07 ns of setup, -1.67 ns of hold and 144 units of overflow after the repair and a new routing), for a cause not analysed. Its detailed routing, bounded at iteration 8, went from 87,968 to 1,354 violations and wrote the final revision's first routed database (5_2_drt.odb). Its four antenna rounds each began with more violations than the last had ended with (2,860 at the end), and fill and GDS followed. Its whole sign-off passed equivalence, gate-level simulation, crossings, IR drop, power, grid, macros, placement, antennas and clocks, with routing (540 rule violations, 161 shorts), DRC (100), LVS (58 shorts), setup (-5.057 ns, TNS -6,462 ns), hold (-0.776 ns), slew and capacitance (745 and 26) and utilization (61.5 %) open; no ECO stage was run. Its frozen group found 387 of the 389 south-edge pins moved by up to 30 um against the base's, because flow/pins.tcl began the east window at the lowest macro row's end, which the final revision's wider macro spacing moves; commit 51df1fd places the pins from the base's row plan, and the final revision's floorplan then has the base's signal pins exactly. With them (route-final-8) the tree stage ends at -1.51 ns and global routing before its repair at 76 units of overflow and -6.66 ns, about as route-final-7; that run was stopped in the repair at landing. The global routing probe on route-final-7's global placement reads 3,792 units against 3,403 for route-final-5's, and the frozen RTL placed again from an empty work folder gives exactly 3,403 (grt-final-14), so the current RTL's placement is less routable from the start; whether the changed logic or only the placer's different solution is the cause was not analysed.
- The surviving mutant is equivalent at the ports and is listed, not tested: the channel T relay's served flag never set, after which the relay's units repeat an access with the same word while the request is still up. In the final revision, a mutant that drops the reset of one meter word survives, because in zero-delay simulation the word's clock gate is open at the edge the reset ends and the bank loads zero anyway.
- The core's reset state is held for nine cycles past the reset (710de0b). The core_reset run fails with the old hold of three cycles when a frame for another node follows an enable write and the shortest reset comes after the acknowledge, at a 41.2 ns ring clock (bench-rtl-5), but only at one phase in sixteen, and it passes with a hold of seven cycles in all (47 ns) as well: the margin beyond one ring period rests on the synchronizer's timing, which zero-delay simulation does not show.
- The gate list restart sweep places a restart at the ports only within two edges, so a restart one edge before the base, which held GATE_RESYNC_STATE for about 600 cycles before the fix, is not caught for certain. The testbench's model expects entry 0 from the base for a time step that lands one to three samples before it, where the specification places such a restart at the sample that detects the step, at or past the base; no run makes such a step.
- The testbench checks the ring node's answer at 24 ring_clk cycles to the returned frame's first word, looser than the interface's bound of 14 to its last word.
- The gate list holds its stepper for three cycles at any change of time other than a small advance. A fault that made it hold at every normal second rollover as well would not be seen by the testbench, which accepts the gate states of any of the last four cycles.

## Use

Tools needed beyond the checkout: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and rumur. `.ci/run` checks for them. Sign-off's antenna group runs check_antennas on the routed wires, which knows an SRAM only from its LEF and misses nets that break the kit's rule in the GDS, so the project's own strict antenna check of the GDS (`make antenna-strict`, in `make own-checks`) stands in for that part.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` for the base and the final revision, the flow through global placement, the floorplan and scan target check, and `signoff run --early` on the placed database |
| `make model` | the Murphi models of sequence recovery, with their rejected variants (outside CI) |
| `make xprop`, `make xprop-bad` | four-state simulation (Icarus): no control output unknown once the resets have acted, and the same check failing on a slot counter without reset |
| `make scan-shift`, `make scan-shift-bad` | a pattern through every scan chain of the flow's netlist, and the check failing on a netlist with one chain cut and one scan enable lost |
| `make grt-probe` | global routing of the tree's database (PROBE_ODB) with no layer adjustment, five iterations, printing the router's total overflow |
| `make check-place`, `make check-place-bad` | floorplan and scan targets on a placed database, and the check refusing a configuration that routes above Metal5 |
| `make check-clock`, `make check-clock-bad` | SRAM clock offset and port register arrivals after the tree, and the check failing against a planned offset of 2 ns |
| `make place`, `make cts`, `make grt`, `make drt`, `make route`, `make final` | the flow stage by stage (`make drt` is the first detailed routing, `make route` the antenna rounds after it and the fill); a stage runs again only when the content of its inputs changes |
| `make eco` | sign-off's parasitics of the routed database (`signoff run --only parasitics`), slew, capacitance, setup and hold repair on them, and detailed routing in ECO_WORK (build/flow_eco): of every net after a new global routing (ECO_ROUTE=global, the default), of every net on the old guides of unchanged nets (ECO_ROUTE=guides), or of the new and changed nets and the nets that detailed routing left with a violation, the others keeping their wires (ECO_ROUTE=incremental) |
| `make final-src` | the final revision's sources: the base's RTL and testbench with the patches in eco/, in build/final/src |
| `make final-layout` | the final revision's flow from those sources in build/final_flow, to the stage that FINAL_STAGE names (final by default) |
| `make power-sources` | the power feed points in signoff/chabazite.toml, from the block's grid |
| `make power-sources-check`, `make power-sources-check-bad` | the feed points in signoff/chabazite.toml against a database's grid, and the check failing on points for a 100 um pitch |
| `make antenna-strict`, `make antenna-strict-bad` | antenna ratios of a GDS (ANTENNA_GDS) by the kit's antenna deck, edited at run time so that a diode or driver protects a gate only from the metal that joins it (19 min at 3 threads on the base), and the check failing on a level SRAM with a 400 um wire on one address pin and no diode |
| `make handoff`, `make handoff-bad` | the hand-off views of a routed revision (REVISION=base or final) in build/handoff: GDS, LEF abstract, Liberty models for the slow and fast corners, netlists, sign-off's SPEF, SDC and pin order, read back and checked against the database; and the check failing on a slow model labelled as the fast one |
| `make signoff` | every stage from a clean checkout to the ECO stage's GDS, `signoff run --record` on build/flow_eco, and the project's own checks |

`build/` holds every output and is not part of the repository.
