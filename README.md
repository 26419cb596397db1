# Chabazite-CLS

Chabazite-CLS is the time-aware stream classifier of an industrial TSN firewall. It takes one parsed frame header every five cycles of a 148.8 MHz clock, walks four decision trees over the header key, prefix-matches up to four candidate rules per tree, applies the first matching rule's time-of-week window, stream gate and frame size limit, runs 802.1CB vector sequence recovery for the rule's stream, and returns a 48-bit verdict 23 cycles after the header was accepted. Software programs it over the chip's register ring. The block is hardened flat on IHP SG13G2 with 16 SRAM macros, in a base and a final revision that share one outline and one pin placement.

![Routed block, run route-45](runs/route-45.png)

The picture is the final database of run route-45 (its view is offset from the die and leaves out part of the band), in the outline of 2,144.1 x 1,532.1 um: the three tree levels at the top, then level 3, level 2 and the leaf table, the rule banks, the schedule and gate list, and the stream-state SRAMs above the port band, with vertical channels west and east of the lower rows.

## Targets and results

Figures are from the run named beside each, and each run record names the commit it ran. The routed runs route-36 and route-37 used the RTL and flow of commits 8578aa6 and 0e73a0d, before the RTL freeze. Runs route-44 and route-45 are the frozen RTL (9d9d185), route-45 with the flow of commit 9a42c88 (channel S at 120 um, repair at global routing). Both were taken to GDS and judged by a whole `signoff run --record`; the sign-off figures below are route-45's, and runs/signoff.csv holds them. Runs grt-46 (commit 4b2fb63, withdrawn), grt-47 (f7f8e82 with a trial step in the tree stage) and eco-45 (the ECO stage of bc02f94 on route-45's database) followed. The run records are in runs/, with the table of all runs in runs/runs.csv and the last whole sign-off's figures in runs/signoff.csv.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Logic cells, base | about 30,500 (estimate) | 25,634 before scan, tree and repair | synth-rtl-1 |
| Header interval | 5 cycles | 5.00 | route-45 sign-off (bench) |
| Verdict latency | 25 cycles or less | 23 | route-45 sign-off (bench) |
| Testbench | every run passes | 11 of 11 on the RTL and on the synthesized and routed netlists (gate-level simulation) | route-45 sign-off |
| Mutants | signoff's bars | met; one survivor in control logic (the channel T relay's served flag) | route-45 sign-off |
| Coverage, lines and branches | 90 % | 99.4 % of lines, 98.9 % of branches | route-45 sign-off |
| Core clock, slow corner with OCV | 6.72 ns | setup misses by 2.38 ns on 515 endpoints (TNS -262.2 ns), extracted parasitics; repaired at global routing, not after routing | route-45 sign-off |
| Hold, every corner | 0 ns | misses by 0.108 ns on 6 endpoints at the slow corner and 0.104 ns on 46 at the fast corner, from the scan_in ports | route-45 sign-off |
| Slew and capacitance | 1 ns, 300 fF | 791 pins over the slew limit and 80 over the capacitance limit at the slow corner | route-45 sign-off |
| Setup after the clock tree, frozen RTL | within about 5 % of the period | -0.81 ns, TNS -31.6 ns (route-45); -0.53 ns, TNS -4.78 ns (grt-42); placement parasitics. The withdrawn delayed rule merge reached -0.41 ns (grt-46) | route-45, grt-42, grt-46 |
| Clock tree fanout and register clock slew | 8 loads, 150 ps | fanout met; clock slew 190.7 ps on 2 of 7,226 register clock pins at the typical corner (route-44 met both) | route-45 sign-off |
| Global routing overflow | none | none for the frozen RTL with channel S at 120 um, after 14 extra rounds; 206 units in channel S at 105 um | route-45, route-44 |
| DRC, LVS, routing, antennas | clean | clean (DRC density not checked; LVS with the SRAMs as the kit's black boxes) | route-45 sign-off |
| Static IR drop | 3 % per rail | 0.072 % on VDD, 0.076 % on VSS, at the 290 feed points | route-45 sign-off |
| Utilization, cells over core less macros | about 48 % base, 52 % final | 46.5 % base routed; 54.9 % final placed | route-45, grt-final-1 (check-place) |
| Aspect ratio | near 1.4:1, long edge south | 1.399:1 (check-place) | route-45 |
| SRAM clock offset | about 0.5 ns | 0.450 ns (check-clock, placement parasitics) | route-45 |
| Port register clock arrival | within 0.25 ns of the mean | 4.056 to 4.219 ns against 4.146 ns, 335 port registers (check-clock, placement parasitics) | route-45 |

## Status

The design is not signed off. The base RTL is frozen at commit 9d9d185 (specification, section RTL freeze), and the outline with it. The frozen RTL was taken to GDS in runs route-44 and route-45 and judged each time by a whole `signoff run --record` in both modes. route-45 (runs/route-45.rst) has no routing, LVS, DRC or antenna violation; setup, hold, slew, capacitance and the clock slew of two register clock pins stay open, and signoff/pending lists each with its figure. All of the project's own checks pass on route-45.

Closed:
- Specification, interface, floorplan and review documents in doc/, with the second review's cases and their status.
- Sequence recovery protocol model-checked (`make model`).
- RTL of every unit at full size with `TREE_DEPTH` 7, frozen at 9d9d185. All eleven testbench runs pass on the RTL; mutants and coverage meet signoff's bars and run in CI (`make ci` passed on f7f8e82 in a clean worktree with an empty HOME, 13 min). A mutant that drops the gate list's switch-time carry into bit 24 of the seconds survived once and is now killed by the ptp run.
- Global routing of the frozen RTL without overflow (route-45, channel S at 120 um), with the repair at global routing back in the flow (setup -1.97 to -1.49 ns, hold -0.33 to +0.03 ns with global routing parasitics).
- Layout of the frozen RTL through GDS without routing, antenna, DRC or LVS violations (route-45), and the same for the base before the last RTL changes (route-36, route-37).
- Equivalence, gate-level simulation, crossings, IR drop, power, placement, grid and macro checks pass in sign-off on route-45.
- The project's own checks on route-45's final database: four-state check, scan shift through all nine chains, check-place (utilization 46.5 %), clock targets and power feed points pass, each with its failing case.
- The final revision's RTL and testbench as patches in eco/ (`make final-src`); its twelve runs, mutants and coverage pass (signoff/chabazite_final.toml, in CI).

Open:
- Setup at the slow corner after routing: -2.38 ns on 515 endpoints in route-45's sign-off (-3.32 ns in route-44), worst from a rule bank's word select through the key word mux and the compare into the first-match register. 791 pins are over the slew limit and 80 over the capacitance limit. After the clock tree the frozen RTL stands at -0.81 ns (route-45) and -0.53 ns (grt-42) against the target of about -0.34 ns, on the rule stage's first match and tree level 2's compare.
- A change that merged the rule stage's hits one cycle later (commit 4b2fb63) took the after-tree figure to -0.41 ns (run grt-46), but it put the last merge into the hop cycle to channel S. Its review found that hop at risk (Chabazite-CLS design review, R24), global routing of that run left overflow and skipped its repair, and the hop then missed the stream-state enables by 3.36 ns. The change was withdrawn (b50d670). Moving functional loads off hold buffers that also feed scan inputs took 6.4 ns of TNS off after the tree but came out worse at global routing (run grt-47), and was not kept.
- Hold: -0.108 ns at the slow corner and -0.104 ns at the fast corner, from the scan_in ports into scan inputs (route-45).
- Register clock slew: 2 of 7,226 register clock pins at 190.7 ps against 150 ps at the typical corner (route-45).
- The ECO stage (`make eco`, commit bc02f94) is not yet in the chain to the GDS. It now repairs with extracted parasitics and routes every net again from global routing. On route-45's database (run eco-45) it routed without violations, and sign-off read setup -2.175 ns on 404 endpoints (TNS -183.1 ns, against -2.381 ns, 515 and -262.2 ns), 161 slew and 38 capacitance misses (against 791 and 80), and hold -0.149 ns from the scan_in ports. Routing, LVS and IR drop passed in that run, DRC passed, and clocks stayed open on the same 2 pins (SIGNOFF OPEN, 26 groups passed, runs/eco-45.rst and runs/signoff.csv). The ECO stage is not yet in the chain that `make signoff` runs, so the figures in the table above stay route-45's.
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
| `make eco` | sign-off's parasitics of the routed database (`signoff run --only parasitics`), slew, capacitance, setup and hold repair on them, and detailed routing of every net again in ECO_WORK (build/flow_eco), on the old guides of unchanged nets (ECO_ROUTE=guides) or after a new global routing (ECO_ROUTE=global) |
| `make final-src` | the final revision's sources: the base's RTL and testbench with the patches in eco/, in build/final/src |
| `make final-layout` | the final revision's flow from those sources in build/final_flow, to the stage that FINAL_STAGE names (final by default) |
| `make power-sources` | the power feed points in signoff/chabazite.toml, from the block's grid |
| `make power-sources-check`, `make power-sources-check-bad` | the feed points in signoff/chabazite.toml against a database's grid, and the check failing on points for a 100 um pitch |
| `make signoff` | every stage from a clean checkout to the ECO stage's GDS, `signoff run --record` on build/flow_eco, and the project's own checks |

`build/` holds every output and is not part of the repository.
