# Chabazite-CLS

Chabazite-CLS is the time-aware stream classifier of an industrial TSN firewall. It takes one parsed frame header every five cycles of a 148.8 MHz clock, walks four decision trees over the header key, prefix-matches up to four candidate rules per tree, applies the first matching rule's time-of-week window, stream gate and frame size limit, runs 802.1CB vector sequence recovery for the rule's stream, and returns a 48-bit verdict 23 cycles after the header was accepted. Software programs it over the chip's register ring. The block is hardened flat on IHP SG13G2 with 16 SRAM macros, in a base and a final revision that share one outline and one pin placement.

![Placed block after the clock tree, run grt-21](runs/grt-21.png)

The picture is the placed and clock-tree database of run grt-21, the first with the south pins in the east window: the three tree levels at the top, then level 3, level 2 and the leaf table, the rule banks, the schedule and gate list, and the stream-state SRAMs above the port band, with vertical channels west and east of the lower rows.

## Targets and results

Figures are from the run named beside each, and each run record names the commit it ran; the repository's flow is that of run grt-28 (commit 250be7c). The run records are in runs/, with the table of all runs in runs/runs.csv.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Logic cells, base | about 30,500 (estimate) | 25,634 before scan, tree and repair | synth-rtl-1 |
| Header interval | 5 cycles | 5.00 | bench-rtl-3 |
| Verdict latency | 25 cycles or less | 23 | bench-rtl-3 |
| Testbench | every run passes | 11 of 11 on the RTL, and on the synthesized netlist from three random starts and from all ones | bench-rtl-3; gatesim on the RTL of commit 9eae9be |
| Mutants | signoff's bars | 30 of 30 caught, 19 of 20 in control logic | testbench of commit 3478e85 (bench-rtl-3 had 2 survivors) |
| Coverage, lines and branches | 90 % | 99.6 % and 99.1 % | testbench of commit 3478e85 |
| Core clock, slow corner with OCV | 6.72 ns | setup WNS -1.01 ns, TNS -58.0 ns after the tree, placement parasitics, flow constraints | grt-28 |
| Hold, after the flow's repair | 0 ns | +0.03 ns with 1,652 hold buffers (flow's own figure, both corners loaded) | grt-28 |
| Global routing overflow | none | 9,388 after 5 iterations, total of the router's final table (make grt-probe); earlier sums of the congestion report were cut at 20,000 edges | grt-28 |
| Utilization, cells over core less macros | about 48 % base, 52 % final | 47.3 % base after the tree and hold repair; 51.2 % final (estimate) | grt-16, outline |
| Aspect ratio | near 1.4:1, long edge south | 1.40:1 (check-place) | place-4 |
| SRAM clock offset | about 0.5 ns | 0.410 ns (check-clock) | grt-28 |
| Port register clock arrival | within 0.25 ns of the mean | 3.708 to 3.994 ns against 3.844 ns (check-clock passes) | grt-28 |
| Static IR drop | 3 % per rail | not yet analysed | |

## Status

The design is not signed off. A whole `signoff run --record` on commit 4182e9f ended SIGNOFF OPEN: lock, design, size, bench, coverage, mutants and goals pass, and every other check waits for the routed database, which does not exist yet. signoff/pending lists each of them, and runs/signoff.csv holds that run's figures.

Closed:
- Specification, interface, floorplan and review documents in doc/, with the second review's cases and their status.
- Sequence recovery protocol model-checked (`make model`).
- RTL of every unit at full size with `TREE_DEPTH` 7. All eleven testbench runs pass on the RTL and on the synthesized netlist; mutants and coverage meet signoff's bars and run in CI.
- Four-state check (`make xprop`) and scan shift simulation (`make scan-shift`, on the placement of run place-4) with their failing cases.
- Flow through placement and the clock tree with the designed floorplan, pin order, macro grid, scan chains, SRAM clock branch and port register clock balance; floorplan, scan and clock targets pass on the placed database.
- signoff's power feed points are checked against the block's grid (`make power-sources-check`, with its failing case).

Open:
- Global routing overflows in every run: 9,388 after five iterations in run grt-28, most of it vertical over the macro rows. Signals can cross a macro row only beside it or between its macros, and the router crosses the macros instead of taking a detour of several hundred micrometres. The changes of runs grt-21 to grt-28 brought the overflow of the same measure down from 17,729 (run grt-16): the south pins stand in the east window under the street beside the rows, global routing sets a layer adjustment of 0.05 while the placer keeps 0.65 on Metal2 and 0.5 on Metal3 (with those in global routing too, grt-16's placement had 163,488), and ties and leaf clock buffers are placed by the pins they drive. Buffering every crossing net through a street, and holding the tree's and the rule stage's registers to their channels, made it worse (runs grt-21, grt-22). The rule stage's matchers still stand in channel T, so the banks' words cross two rows, and the configuration port's buses run along the channels from the west street. Detailed routing, GDS and the whole sign-off wait for a routable placement.
- Setup misses by 1.01 ns after the tree (run grt-28); the placer settings that relieve routing cost 0.18 ns against run grt-26. A tree-level change that drives the SRAM enable from a register and passes both children to the next level was tried outside the repository and removed the level paths in one run, but moved the worst path to the leaf table's address and left a new mutant survivor, so it is not in.
- The outline gives the final revision 51.2 % by estimate, 0.8 points under its 52 % (runs/outline.rst); it is kept while routing is open.
- RTL freeze is not declared, because the routed runs may still call for RTL changes.
- The final revision (meters) is specified with its test plan but not built.
- The surviving mutant (the tree key register's clock gate held open) is equivalent at the ports and is listed, not tested.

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
