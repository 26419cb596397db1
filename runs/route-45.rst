route-45: channel S 15 um taller, repair at global routing
==========================================================

route-45 runs the frozen RTL (9d9d185) from its synthesis through the whole flow with two changes. Channel S takes 15 um from the south band (flow/floorplan.tcl), and flow/global_route.tcl runs the flow's repair with global routing parasitics when the router leaves no overflow (``GLOBAL_ROUTE_REPAIR`` in flow/route.mk). Placement, the clock tree and routing ran on 7 threads, detailed routing on 8.

Cause
-----

In route-44 global routing left 206 units of overflow after 40 extra rounds, 175 of them horizontal. Its congestion report put them in channel S and over the macro row below it, from x = 100 to 300 um and from 700 to 900 um, where the channel meets the west street and the gaps between the macros of rows 2 and 3. About 360 nets run between channel S and the band (the gate stepper to the gate list's address, the stream-state write ports, the counters), and they turn there to cross the rows. The worst gcells had 31 units of demand on 29 tracks, about 7 % over. With the overflow left, two nets went over the stream-state row on Metal5 and crossed a VSS strap, the repair with routing parasitics was skipped, and sign-off found 1,343 slew misses and setup at -3.32 ns.

The band held 285,441 um² of cells in 499,800 um² (57 %) and channel S 92,524 um² in 224,000 um² (41 %), both measured on route-44's tree. The band can give 15 um (6 % of its height) and stays above its 180 um floor, and channel S gets 14 % more horizontal tracks.

Results
-------

Global routing ended without overflow after 14 extra rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          484088        171855           35.50%             0 /  0 /  0
    Metal3          585477        298543           50.99%             0 /  0 /  0
    Metal4          495541         47089            9.50%             0 /  0 /  0
    Metal5          590231        143449           24.30%             0 /  0 /  0
    Total          2155337        660936           30.67%             0 /  0 /  0

The repair then ran, and neither of its incremental routings left congestion::

    [INFO RSZ-0034] Found 172 slew violations.
    [INFO RSZ-0038] Inserted 138 buffers in 181 nets.
    [INFO RSZ-0094] Found 387 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 167 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-44 (grt-42's tree)
     - route-45
   * - setup after the tree, own STA, placement parasitics (ns)
     - -0.53, TNS -4.78
     - -0.81, TNS -31.6
   * - global routing overflow
     - 206 after 40 rounds
     - 0 after 14 rounds
   * - setup at global routing before repair (ns)
     - -2.74, TNS -424.8
     - -1.97, TNS -182.4
   * - setup after the repair (ns)
     - not repaired
     - -1.49, TNS -89.6
   * - hold at global routing (ns)
     - -0.62
     - -0.33 before, +0.03 after the repair

Setup after the tree is worse than grt-42's although the rows above channel S did not move: the placement differs, and the worst paths are again the rule stage's first match from a bank's word select (-0.81 ns, 52 endpoints) and, new here, tree level 2's compare from the key register (-0.66 ns, 50 endpoints). With the routes of global routing the worst path runs from ``u_rule.gen_bank[0].word_select[5]`` through the key word mux, where a ``nand4_1`` drives 49 fF and a ``buf_8`` drives 307 fF to the compare, into the first-match merge (-1.77 ns in a second analysis of the repaired database). Of the 350 endpoints that miss in that analysis, 173 are in the gate list, 66 in the rule stage, 53 in the tree levels, 48 in sequence recovery, 8 at the leaf table's address and 2 in the time-of-week divider. After the tree, with placement parasitics, the gate list had 13 (the rule stage 52).

Detailed routing and sign-off
-----------------------------

Detailed routing went from 48,743 violations after the first iteration to none after the thirteenth. The antenna check then found 300 violations, and three antenna rounds left 18, 2 and none, each rerouting to no routing violations. Routing took 134 min on 8 threads, fill, finish and GDS 3 min.

``signoff run signoff/chabazite.toml -j 8 --record`` judged the GDS in both modes (24 min)::

    SIGNOFF FAIL chabazite (not signed off): 24 passed; failed: routing, lvs, clocks; open: slack, electrical
    fail setup/func/slow_1p08V_125C: -2.3814 ns (at least 0), u_rule.gen_bank[1].word_select[2]$_DFF_P_/Q to u_rule.match_rule[2]$_SDFFCE_PP0P_/D; 515 of 15499 endpoints miss, by 262.2 ns in all
    fail hold/func/slow_1p08V_125C: -0.10787 ns (at least 0), scan_in[4] to gen_level[3].u_level.word[12]$_DFF_P_/SCD; 6 of 15489 endpoints miss
    fail slew/func/slow_1p08V_125C: 791 pins over; worst _07655__tree1_40/A 4.687 ns (at most 1)
    fail capacitance/func/slow_1p08V_125C: 80 pins over; worst place21849/X 439.9 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 190.73 ps (at most 150), u_rule.gen_bank[1].prefix[5]$_DFF_P_/CLK; 2 of 7226 pins over
    fail pending/*: nothing fails under the pending row chabazite:routing: remove the row
    fail pending/*: nothing fails under the pending row chabazite:lvs: remove the row

Routing and LVS pass, and their groups fail only on the pending rows of route-44's shorts, which are removed with this record.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-44
     - route-45
   * - setup WNS, slow, func (ns)
     - -3.324
     - -2.381
   * - setup TNS (ns), endpoints that miss
     - -688.6, 1,068
     - -262.2, 515
   * - hold WNS (ns)
     - -0.178 (slow, leaf table address)
     - -0.108 (slow), -0.104 (fast), from the scan_in ports
   * - pins over the slew and capacitance limits, slow
     - 1,343 and 170
     - 791 and 80
   * - register clock slew at typical
     - pass
     - 2 pins at 190.7 ps
   * - routing and LVS
     - 2 shorts to VSS
     - pass
   * - DRC, antenna, IR drop (VDD)
     - pass, pass, 0.086 %
     - pass, pass, 0.072 %
   * - cell area (um²)
     - 883,803
     - 893,356
   * - power on the workload (mW)
     - 14.29
     - 14.57

.. image:: route-45.png

The picture is the final database. Its view is offset from the die.

ECO trials
----------

The ECO stage (flow/eco.tcl) was changed to route the changed nets by one full global routing, which leaves nets with wires alone, instead of the incremental routing that stalled on route-38. On route-44's database its repair found 422 slew, 99 capacitance and 24 fanout violations and 642 setup endpoints, and the global routing of the 3,625 changed nets took 4 min. Detailed routing then stopped before routing::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 104.16) end=(5.76, 104.58), layer Metal3 on net ring_out_valid

The router refused 87 nets of its own routed database, and after those lost their wires it refused 77 others in its first iteration. Every refused net has an extended point in its wire, as 2,556 nets have, so the stage now reroutes those too. On a copy of route-45's routed database (extracted: setup -1.87 ns, hold -0.21 ns at the flow's corners) that made 5,601 nets to route again, and detailed routing stood at 763,065 and 733,713 violations after its first two iterations (10.5 min each on 6 threads). It was stopped as not converging, so the stage remains outside the chain to the GDS. A check afterwards showed that the global routing of changed nets leaves the other nets' guides in the database (46,244 nets with guides before and after), so lost guides are not the cause; the cause was not found in this session.

Not done
--------

Setup misses by 2.38 ns, and slew, capacitance and two register clock pins are over their limits. The routed database has had no repair with extracted parasitics, and the ECO stage was still running on a copy of it when this record was written. Setup after the tree misses the target of about -0.34 ns.
