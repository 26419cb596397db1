# Chabazite-CLS

Chabazite-CLS is the time-aware stream classifier of an industrial TSN firewall. It takes one parsed frame header every five cycles of a 148.8 MHz clock, walks four decision trees over the header key, prefix-matches up to four candidate rules per tree, applies the first matching rule's time-of-week window, stream gate and frame size limit, runs 802.1CB vector sequence recovery for the rule's stream, and returns a 48-bit verdict 23 cycles after the header was accepted. Software programs it over the chip's register ring. The block is hardened flat on IHP SG13G2 with 16 SRAM macros, in a base and a final revision that share one outline and one pin placement.

![Placed block after the clock tree, run grt-35](runs/grt-35.png)

The picture is the placed and clock-tree database of run grt-35, in the outline of 2,144.1 x 1,532.1 um: the three tree levels at the top, then level 3, level 2 and the leaf table, the rule banks, the schedule and gate list, and the stream-state SRAMs above the port band, with vertical channels west and east of the lower rows.

## Targets and results

Figures are from the run named beside each, and each run record names the commit it ran; the repository's flow is that of run grt-35 (commit 5bdd975). The run records are in runs/, with the table of all runs in runs/runs.csv.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Logic cells, base | about 30,500 (estimate) | 25,634 before scan, tree and repair | synth-rtl-1 |
| Header interval | 5 cycles | 5.00 | bench-rtl-3 |
| Verdict latency | 25 cycles or less | 23 | bench-rtl-3 |
| Testbench | every run passes | 11 of 11 on the RTL of commit 4730e97, and on the synthesized netlist of commit 41c8b80's RTL (signoff gatesim, 11 of 12 items, the final netlist open) | bench-rtl-3; gatesim |
| Mutants | signoff's bars | met; one survivor in control logic (the channel T relay's served flag) | testbench and RTL of commit 4730e97 |
| Coverage, lines and branches | 90 % | 99.6 % and 99.1 % | testbench of commit 3478e85 |
| Core clock, slow corner with OCV | 6.72 ns | setup WNS -1.70 ns, TNS -258.8 ns after the tree, placement parasitics, flow constraints; -0.90 ns in grt-34 without the channel S blockages | grt-35 |
| Hold, after the flow's repair | 0 ns | +0.03 ns with 1,414 hold buffers (flow's own figure, both corners loaded) | grt-35 |
| Global routing overflow | none | 48 after 73 rounds of the flow's global routing (make grt), which then stops; 104 in grt-34 | grt-35 |
| Utilization, cells over core less macros | about 48 % base, 52 % final | 45.5 % base after the tree and hold repair; 48.2 % base and 52.1 % final with the assumed repair at routing (estimate) | grt-34, outline |
| Aspect ratio | near 1.4:1, long edge south | 1.399:1 (check-place) | grt-34 |
| SRAM clock offset | about 0.5 ns | 0.307 ns (check-clock, 0.50 +- 0.20) | grt-34 |
| Port register clock arrival | within 0.25 ns of the mean | 4.185 to 4.298 ns against 4.184 ns (check-clock passes) | grt-34 |
| Static IR drop | 3 % per rail | not yet analysed | |

## Status

The design is not signed off. A whole `signoff run --record` on commit 4182e9f ended SIGNOFF OPEN: lock, design, size, bench, coverage, mutants and goals pass, and every other check waits for the routed database, which does not exist yet. signoff/pending lists each of them, and runs/signoff.csv holds that run's figures.

Closed:
- Specification, interface, floorplan and review documents in doc/, with the second review's cases and their status.
- Sequence recovery protocol model-checked (`make model`).
- RTL of every unit at full size with `TREE_DEPTH` 7. All eleven testbench runs pass on the RTL and on the synthesized netlist (gatesim on the RTL of commit 41c8b80, unchanged since); mutants and coverage meet signoff's bars and run in CI.
- Four-state check (`make xprop`) and scan shift simulation (`make scan-shift`, on the placement of run place-4) with their failing cases.
- The configuration port's maintenance bus is relayed through channels S, R and T, and the gate control list holds its stepper until a time step is detected (a fault found when the ring accesses moved; the ptp run covers it).
- Flow through placement and the clock tree with the designed floorplan, pin order, macro grid, scan chains, SRAM clock branch and port register clock balance; floorplan, scan and clock targets pass on the placed database.
- signoff's power feed points are checked against the block's grid (`make power-sources-check`, with its failing case).

Open:
- Global routing still overflows: 48 units after 73 rounds of the flow's global routing in run grt-35, horizontal in channel S at its west mouth and beside the gaps between the macros of rows 3 and 2. Relaying the configuration port's bus through channels S, R and T (run grt-29), the outline derived from the measured area, which gave S and R 105 um (run grt-34, 104 units), and soft blockages at those two places (run grt-35) brought it there from 9,388 (run grt-28, five rounds of the probe). Detailed routing, GDS and the whole sign-off wait for global routing without overflow.
- Setup misses by 1.70 ns after the tree (run grt-35; 0.90 ns in grt-34). The worst paths of grt-35 run from the rule banks' word-select registers, clocked late behind their gates (4.50 ns), to the first-match registers (3.37 ns): the clock balance raises early leaves only to the upper quartile of the arrivals and leaves the late tail. In run grt-32 the next worst were each tree level's compare into the next level's SRAM enable and address, and the time and gate dividers. The clock balance takes 2,100 to 3,700 buffers (runs grt-32 to grt-34).
- RTL freeze is not declared, because the routed runs may still call for RTL changes. The outline is fixed at RTL freeze.
- The final revision (meters) is specified with its test plan but not built.
- The surviving mutant is equivalent at the ports and is listed, not tested: the channel T relay's served flag never set, after which the relay's units repeat an access with the same word while the request is still up. The earlier survivor (the tree key register's clock gate held open) went with the reset's move to the gates' test-enable.
- The gate list holds its stepper for three cycles at any change of time other than a small advance. A fault that made it hold at every normal second rollover as well would not be seen by the testbench, which accepts the gate states of any of the last four cycles.

## Use

Tools needed beyond the checkout: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and rumur. `.ci/run` checks for them.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan and scan target check, and `signoff run --early` on the placed database |
| `make model` | the Murphi models of sequence recovery, with their rejected variants (outside CI) |
| `make xprop`, `make xprop-bad` | four-state simulation (Icarus): no control output unknown once the resets have acted, and the same check failing on a slot counter without reset |
| `make scan-shift`, `make scan-shift-bad` | a pattern through every scan chain of the flow's netlist, and the check failing on a netlist with one chain cut and one scan enable lost |
| `make grt-probe` | global routing of the tree's database (PROBE_ODB) with no layer adjustment, five iterations, printing the router's total overflow |
| `make check-place`, `make check-place-bad` | floorplan and scan targets on a placed database, and the check refusing a configuration that routes above Metal5 |
| `make check-clock`, `make check-clock-bad` | SRAM clock offset and port register arrivals after the tree, and the check failing against a planned offset of 2 ns |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage; a stage runs again only when the content of its inputs changes |
| `make power-sources` | the power feed points in signoff/chabazite.toml, from the block's grid |
| `make power-sources-check`, `make power-sources-check-bad` | the feed points in signoff/chabazite.toml against a database's grid, and the check failing on points for a 100 um pitch |
| `make signoff` | every stage from a clean checkout, `signoff run --record`, and the project's own checks |

`build/` holds every output and is not part of the repository.
