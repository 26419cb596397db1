# Chabazite-CLS

Chabazite-CLS is the time-aware stream classifier of an industrial TSN firewall. It takes one parsed frame header every five cycles of a 148.8 MHz clock, walks four decision trees over the header key, prefix-matches up to four candidate rules per tree, applies the first matching rule's time-of-week window, stream gate and frame size limit, runs 802.1CB vector sequence recovery for the rule's stream, and returns a 48-bit verdict 23 cycles after the header was accepted. Software programs it over the chip's register ring. The block is hardened flat on IHP SG13G2 with 16 SRAM macros, in a base and a final revision that share one outline and one pin placement.

![Routed block, run route-37](runs/route-37.png)

The picture is the routed database of run route-37, in the outline of 2,144.1 x 1,532.1 um: the three tree levels at the top, then level 3, level 2 and the leaf table, the rule banks, the schedule and gate list, and the stream-state SRAMs above the port band, with vertical channels west and east of the lower rows.

## Targets and results

Figures are from the run named beside each, and each run record names the commit it ran. The routed runs route-36 and route-37 used the RTL and flow of commits 8578aa6 and 0e73a0d, before the RTL freeze. Run route-44 is the frozen RTL (9d9d185) with the clock tree and global routing of commit 868bef0, taken to GDS and judged by a whole `signoff run --record`; the sign-off figures below are its own. The run records are in runs/, with the table of all runs in runs/runs.csv and the last whole sign-off's figures in runs/signoff.csv.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Logic cells, base | about 30,500 (estimate) | 25,634 before scan, tree and repair | synth-rtl-1 |
| Header interval | 5 cycles | 5.00 | route-44 sign-off (bench) |
| Verdict latency | 25 cycles or less | 23 | route-44 sign-off (bench) |
| Testbench | every run passes | 11 of 11 on the RTL and on the synthesized and routed netlists (gate-level simulation) | route-44 sign-off |
| Mutants | signoff's bars | met; one survivor in control logic (the channel T relay's served flag) | route-44 sign-off |
| Coverage, lines and branches | 90 % | 99.4 % of lines, 98.9 % of branches | route-44 sign-off |
| Core clock, slow corner with OCV | 6.72 ns | setup misses by 3.32 ns on 1,068 endpoints (TNS -688.6 ns), extracted parasitics, no repair with routing parasitics | route-44 sign-off |
| Hold, every corner | 0 ns | misses by 0.178 ns on 60 endpoints at the slow corner (leaf table address pins), 0.096 ns at the fast corner | route-44 sign-off |
| Slew and capacitance | 1 ns, 300 fF | 1,343 pins over the slew limit and 170 over the capacitance limit at the slow corner | route-44 sign-off |
| Setup after the clock tree, frozen RTL | within about 5 % of the period | -0.53 ns on 8 rule-stage endpoints, TNS -4.78 ns (placement parasitics) | grt-42 |
| Clock tree fanout and register clock slew | 8 loads, 150 ps | met (signoff's clock checks pass) | route-44 sign-off |
| Global routing overflow | none | none for the frozen RTL with channel S at 120 um, after 14 extra rounds; 206 units in channel S at 105 um | route-45, route-44 |
| DRC, LVS | clean | DRC without violations (density not checked); routing and LVS find 2 shorts of signal nets to VSS on Metal5, with the SRAMs as the kit's black boxes | route-44 sign-off |
| Static IR drop | 3 % per rail | 0.086 % on VDD, 0.078 % on VSS, at the 290 feed points | route-44 sign-off |
| Utilization, cells over core less macros | about 48 % base, 52 % final | 45.98 % base routed; 52.7 % final (estimate from its synthesis) | route-44 (check-place), outline |
| Aspect ratio | near 1.4:1, long edge south | 1.399:1 (check-place) | route-44 |
| SRAM clock offset | about 0.5 ns | 0.407 ns (check-clock, placement parasitics) | route-44 |
| Port register clock arrival | within 0.25 ns of the mean | 3.534 to 3.949 ns against 3.721 ns, 357 port registers (check-clock, placement parasitics) | route-44 |

## Status

The design is not signed off. The base RTL is frozen at commit 9d9d185 (specification, section RTL freeze), and the outline with it. The frozen RTL was taken to GDS in run route-44 and judged by a whole `signoff run --record` in both modes (runs/route-44.rst): SIGNOFF FAIL with 24 groups passed, routing and LVS failed on two shorts to VSS, and setup, hold, slew and capacitance open. signoff/pending lists each miss with its figure. The project's own checks on route-44 pass but utilization (45.98 % against 46 to 50 %).

Closed:
- Specification, interface, floorplan and review documents in doc/, with the second review's cases and their status.
- Sequence recovery protocol model-checked (`make model`).
- RTL of every unit at full size with `TREE_DEPTH` 7, frozen at 9d9d185. All eleven testbench runs pass on the RTL; mutants and coverage meet signoff's bars and run in CI (`make ci` passed on 9d9d185).
- Timing after the clock tree of the frozen RTL (run grt-42): setup -0.53 ns on 8 rule-stage endpoints, TNS -4.78 ns, against -0.90 ns and -169.1 ns before the last RTL changes (grt-37). The time-of-week divider and the gate list, -0.62 and -0.50 ns in grt-37, are at -0.01 ns.
- The final revision's RTL and testbench as patches in eco/ (`make final-src`); its twelve runs, mutants and coverage pass (signoff/chabazite_final.toml, in CI).
- Layout of the base before the last RTL changes through GDS with detailed routing without violations, antenna repair and fill (route-36, route-37, route-38), and of the frozen RTL through GDS (route-44, two shorts left).
- Clock tree: signoff's clock checks pass on route-44 (fanout, clock slew and skew at the port registers).
- DRC, antenna, IR drop, equivalence, gate-level simulation, crossings and power pass in sign-off on route-44.
- The project's own checks on the routed database of route-44: four-state check, scan shift through all nine chains, clock targets and power feed points pass, each with its failing case; check-place passes all targets but utilization.

Open:
- Setup at the slow corner after routing: -3.32 ns in route-44's sign-off, and 1,343 slew and 170 capacitance misses. route-38, with the repair at global routing, reached -2.11 ns (flow corners, extracted parasitics). The worst routed paths are weak drivers on long routed wires (in route-44 an inv_1 driving 523 fF in sequence recovery), which the repair with routing parasitics sizes and buffers; route-44 skipped that repair because global routing left overflow.
- Hold: -0.178 ns at the slow corner on the leaf table's address pins, whose hold requirement is 0.85 ns, and -0.096 ns on a scan path at the fast corner (route-44).
- The ECO stage (`make eco`) repairs slew, capacitance, setup and hold on the routed database (on route-38: 275 slew, 77 capacitance and 21 fanout violations fixed, setup -2.11 to -1.71 ns by estimate, hold to +0.051 ns), but its incremental global routing of the changed nets has not finished in 30 minutes, so it is not in the chain to the GDS.
- Global routing: route-44 left 206 units of overflow in channel S, and detailed routing left two Metal5 shorts to VSS there. Run route-45 gives channel S 15 um more height from the band (flow/floorplan.tcl); its global routing ends without overflow, and the repair with global routing parasitics runs again (setup -1.97 to -1.49 ns, hold -0.33 to +0.03 ns, runs/route-45.rst). Its detailed routing and sign-off are not done yet.
- Utilization of the base is 45.98 % (route-44) against about 48 %: the outline keeps the final revision near 52 %, because the meters came out at about 8,800 cells against the estimated 2,500 (runs/outline.rst).
- The final revision is placed and globally routed on the base's floorplan (run grt-final-1), but not routed: 54.9 % utilization against 52 %, setup -2.38 ns after the tree (the meter charge path and the gate list), 18 units of overflow in channel R.
- The surviving mutant is equivalent at the ports and is listed, not tested: the channel T relay's served flag never set, after which the relay's units repeat an access with the same word while the request is still up. In the final revision, a mutant that drops the reset of one meter word survives, because in zero-delay simulation the word's clock gate is open at the edge the reset ends and the bank loads zero anyway.
- The gate list holds its stepper for three cycles at any change of time other than a small advance. A fault that made it hold at every normal second rollover as well would not be seen by the testbench, which accepts the gate states of any of the last four cycles.

## Use

Tools needed beyond the checkout: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and rumur. `.ci/run` checks for them.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` for the base and the final revision, the flow through global placement, the floorplan and scan target check, and `signoff run --early` on the placed database |
| `make model` | the Murphi models of sequence recovery, with their rejected variants (outside CI) |
| `make xprop`, `make xprop-bad` | four-state simulation (Icarus): no control output unknown once the resets have acted, and the same check failing on a slot counter without reset |
| `make scan-shift`, `make scan-shift-bad` | a pattern through every scan chain of the flow's netlist, and the check failing on a netlist with one chain cut and one scan enable lost |
| `make grt-probe` | global routing of the tree's database (PROBE_ODB) with no layer adjustment, five iterations, printing the router's total overflow |
| `make check-place`, `make check-place-bad` | floorplan and scan targets on a placed database, and the check refusing a configuration that routes above Metal5 |
| `make check-clock`, `make check-clock-bad` | SRAM clock offset and port register arrivals after the tree, and the check failing against a planned offset of 2 ns |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage; a stage runs again only when the content of its inputs changes |
| `make eco` | slew, capacitance, setup and hold repair on the routed database with incremental routing (not yet finishing, see Status) |
| `make final-src` | the final revision's sources: the base's RTL and testbench with the patches in eco/, in build/final/src |
| `make final-layout` | the final revision's flow from those sources in build/final_flow, to the stage that FINAL_STAGE names (final by default) |
| `make power-sources` | the power feed points in signoff/chabazite.toml, from the block's grid |
| `make power-sources-check`, `make power-sources-check-bad` | the feed points in signoff/chabazite.toml against a database's grid, and the check failing on points for a 100 um pitch |
| `make signoff` | every stage from a clean checkout, `signoff run --record`, and the project's own checks |

`build/` holds every output and is not part of the repository.
