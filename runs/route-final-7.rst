route-final-7: the final revision with the gate list and reset state fixes
=========================================================================

route-final-7 is ``make final-layout FINAL_STAGE=drt NUM_CORES=7`` in an empty work folder, with the base RTL of commit 710de0b and the meter patches of eco/ (stage inputs as in commit fb2c6b6), run beside route-62. When its detailed routing stage began, the make was stopped and started again with ``FINAL_DETAILED_ROUTE_END_ITERATION=8``, so that the database would be written after iteration 8 and within the session. The stages up to global routing were kept, since their inputs had not changed. A later ``make final-layout`` must be given the same bound, or the drt stage runs again.

Synthesis and placement
-----------------------

Yosys counts 51,097 cells with the 16 SRAMs. The flow's figures::

    after the tree (4_1_cts.log)          worst slack max -1.49   worst slack min 0.03    tns max -776.50
    global routing, before repair         worst slack max -8.11   worst slack min -3.05   tns max -4592.13
    after the repair and a new routing    worst slack max -5.07   worst slack min -1.67   tns max -7119.03

grt-final-10 and grt-final-11, the same flow on the RTL of 9d9d185, read -0.907 ns after the tree, -4.19 and -1.56 ns before the repair and -2.45 and -0.17 ns after it. Global routing left 68 units of overflow before the repair and 144 after the repair and the new routing (Metal2 to Metal5; grt-final-11: 15 and 10). The 100 congested gcells of the last report are spread over channel R's west end (x 0 to 200 um, y 800 to 1,000 um), the band and channel S (x 200 to 1,000 um, y 400 to 600 um) and channel R's middle (x 800 to 1,000 um, y 800 to 1,200 um). The repair took 2 h 16 min (repair_design 13 min, repair_timing 123 min): it inserted 659 buffers for slew, capacitance and fanout, 24 for setup, and only 3 hold buffers for 1,361 endpoints with hold violations. The cause of the worse tree and placement against grt-final-11, for an RTL change of 33 flops and one compare in the gate list, was not analysed.

Detailed routing
----------------

The first iteration ended at 87,968 violations (route-final-5: 76,982) after 26 min at 7 threads.
The router stopped after iteration 8, as bounded, and wrote 5_2_drt.odb, the final revision's first database written by detailed routing:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations
     - Minutes
   * - 0 to 4
     - 87,968, 46,557, 44,486, 8,133, 4,336
     - 26.2, 20.4, 21.2, 15.3, 9.4
   * - 5 to 8
     - 3,177, 2,508, 1,773, 1,354
     - 7.8, 7.3, 9.5, about 6

route-final-5 stood at 1,008 after its iteration 8 (10 threads, grt-final-11's database). The 1,354 violations left lie west of channel R at x 0 to 200 um, y 800 to 1,000 um (290), in the east channel at x 1,600 to 2,000 um (894) and at the west end of channel S (126).

Antenna rounds, fill and GDS
----------------------------

``make final-layout FINAL_STAGE=final FINAL_DETAILED_ROUTE_END_ITERATION=8 NUM_CORES=6`` at commit 1fbfd9a continued in the same work folder (the stages up to detailed routing were unchanged). Each antenna round routes again with the same bound, and each started from more violations than the last ended with:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the rule, diodes
     - Violations after the first and the last of its routing iterations
   * - 1
     - 317, 612
     - 11,946 to 992
   * - 2
     - 11, 22
     - 3,842 to 1,707
   * - 3
     - 7, 11
     - 3,207 to 2,297
   * - 4
     - 1, 1
     - 2,987 to 2,860

After the fourth round no net was over the antenna rule. Fill and GDS followed. The picture is that database (offset from the die, without the standard cells).

.. image:: route-final-7.png

Sign-off
--------

``signoff run signoff/chabazite_final.toml -D layout=<this work folder> -j 6 --record`` judged the database: SIGNOFF FAIL. Equivalence, gate-level simulation (the twelve runs on the synthesized and routed netlists), crossings, placement, macros, grid, antenna, power (15.81 mW), IR drop (0.133 % on VDD, 0.121 % on VSS), corners, parasitics, clocks (port skew 0.122 ns, register clock slew 70.6 ps) and the SDC groups passed on every item, and failed only on their pending rows, which said that the final revision had no routed layout. Open on the layout itself:

- routing: 540 rule violations, 290 of them shorts on Metal2, and 161 shorts between nets; DRC: 100 violations (74 M2.b); LVS: 58 shorts. They lie where the router left them.
- slack: setup -5.057 ns on 4,870 endpoints (TNS -6,462 ns), worst from u_decide.at[0] to a counter SRAM's address; hold -0.776 ns at the typical corner, -0.730 ns at the fast corner on 85 endpoints, from gen_level[4].u_level.word[17] to level 5's SRAM address. No ECO stage was run.
- electrical: 745 pins over the slew limit and 26 over the capacitance limit at the slow corner.
- utilization: 61.5 % (1,181,456 um² of cells, check-place), against 52 %.
- frozen: the group could not find the base's floorplan from this work tree at first. Run from a tree that holds it, it found 387 of the 389 south-edge signal pins moved by up to 30 um (core_clk at x 1,638.14 um against the base's 1,607.9 um), while the pin order and the outline were kept.

Pins
----

flow/pins.tcl began the south edge's east window 10 um east of the lowest macro row, and the final revision's 60 um macro spacing makes that row 30 um longer, so every pin of the window moved. No earlier run of the final revision had reached the frozen group. Commit 51df1fd takes the row's end with the base's spacing. With it the floorplan stage gives the base's 2_floorplan.odb byte for byte and the final revision's signal pins exactly the base's (its TopMetal1 supply pins differ, as its macros' positions do). route-final-7's layout therefore cannot be handed off, and no hand-off views were written from it.

Placement
---------

The global routing probe (five rounds, no layer adjustment) on this run's global placement reads 3,792 units of overflow, against 3,403 for route-final-5's placement, so the placement of this RTL is less routable from the start. Where the extra overflow sits was not compared, since route-final-5's database no longer exists.
