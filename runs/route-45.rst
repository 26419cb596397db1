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

Not done
--------

Detailed routing, fill, GDS and sign-off of route-45 follow in this record when they finish. Setup after the tree misses the target of about -0.34 ns.
