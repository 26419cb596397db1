route-62: the base with the gate list and reset state fixes, from a clean checkout to GDS
=======================================================================================

route-62 is ``make signoff NUM_CORES=8`` in an empty work folder, with the RTL of commit 710de0b and the flow of 27645f4, which commit fb2c6b6 also holds (the work tree was moved to fb2c6b6 during the run; only documents and the testbench differ, and no stage's inputs). It is the first run of the current flow through detailed routing: fitted wire parasitics, the column clock tree with copied clock gates, and the ECO stage with test_mode free. From synthesis to the routed GDS it took 2 h 46 min. The ECO stage that follows in the same make (eco-62) was stopped in its detailed routing.

.. image:: route-62.png

The picture is the final database before the ECO stage. Its view is offset from the die and leaves out part of the band, and it does not draw the standard cells.

Stages
------

Yosys counts 41,741 cells with the 16 SRAMs (sign-off's synth_cells 41,725, against 41,826 for the frozen RTL in eco-50). The flow's figures along the way::

    after the tree (4_1_cts.log)      worst slack max -1.34   worst slack min 0.03    tns max -388.03
    global routing, before repair     worst slack max -6.48   worst slack min -0.28   tns max -1239.56
    global routing, after repair      worst slack max -2.30   worst slack min 0.03    tns max -811.16
    final report (6_finish.rpt)       wns max -1.73                                   tns max -249.01

Global routing ended without overflow (Metal3 at 52.2 % of its resources, Metal2 35.9 %), so its repair ran: 76 buffers, 277 resized, and 463 hold buffers for 512 endpoints. The worst path at global routing, read again on the placement's parasitics, is the rule stage's first match (-1.74 ns to u_rule.match_rule); the gate list's switch-time compare into gate_state follows at -1.09 ns.

Detailed routing went from 52,312 violations after the first iteration to none after the seventeenth, in 71.5 min at 8 threads:

    52,312  25,367  23,057  2,712  870  501  456  396  388  303  131  55  23  11  11  11  0

The antenna rounds of flow/antenna_route.tcl then ran for the first time with diodes: 275 nets and 600 diodes, then 8 nets and 10 diodes, then 2 nets and 2 diodes, each round routed again to no violation (48 min). Fill, finish and the GDS took 3 min.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/chabazite.toml -D layout=build/flow -j 4`` (32 min) judged this database, before the ECO stage. 25 groups passed, DRC and LVS among them; slack and electrical stay open, clocks failed only because its pending row now covered nothing, and record because the figures in runs/signoff.csv were eco-50's. With the clocks row taken out of signoff/pending, ``signoff run --record`` of the same database (commit 95a3444, 6 jobs) gave SIGNOFF OPEN: 27 groups passed, slack and electrical open with the same figures, and runs/signoff.csv now holds its figures. Against eco-50, the sign-off layout of the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - eco-50 (RTL of 9d9d185)
     - route-62 (RTL of 710de0b, before its ECO)
   * - setup, slow corner, func: WNS, TNS, endpoints
     - -2.024 ns, -260.7 ns, 553
     - -2.071 ns, -449.9 ns, 878
   * - hold, slow corner
     - met
     - -0.007 ns, 3 endpoints (u_input.head_data to u_tree.key_data)
   * - hold, fast corner
     - -0.026 ns, 3 endpoints
     - -0.037 ns, 9 endpoints (channel T relay's write data)
   * - pins over the slew, capacitance limits (slow)
     - 280, 35
     - 230, 17
   * - register clock slew
     - 209.2 ps on 2 pins (typical)
     - met
   * - port skew, slow corner
     - 0.426 ns
     - 0.231 ns
   * - static IR drop
     - 0.061 % VDD, 0.080 % VSS
     - 0.090 % (1.085 mV)
   * - power (workload)
     - 14.68 mW
     - 15.03 mW
   * - cell area, utilization (cells over core less macros)
     - 918,410 um², 47.8 %
     - 937,564 um², 48.8 %

The worst setup path is again the rule stage, from u_rule.gen_bank[0].word_select[3] to u_rule.match_rule[5]. The worst slew is still the reset bypass's fanout tree (5.04 ns at _07688__tree1_37/A); the worst capacitance is a SRAM's read data output (u_decide.u_passed_ram A_DOUT[6], 72.7 fF against 64 fF), and in shift mode _36183_/Y drives 541.6 fF. The electrical group also reports scan_in[8] reaching logic without a buffer.

ECO stage (eco-62)
------------------

The ECO stage read sign-off's parasitics of this database and repaired on them::

    eco: before repair   worst slack max -2.07   worst slack min -0.05   tns max -449.93
    eco: after repair    worst slack max -1.26   worst slack min 0.05    tns max -367.73

It inserted 179 buffers for 205 slew, 24 fanout and 71 capacitance violations, 126 buffers and 282 resized cells for 983 setup endpoints, and 71 hold buffers. The figures after repair carry a placement estimate for the new nets, which read about 0.8 ns optimistic in eco-53 and eco-54. Then 48,217 nets lost their wires and were routed again from global routing. Its detailed routing stood at 53,132 and 26,096 violations after its first two iterations (15.6 and 13.0 min) when it was stopped, to give the final revision's detailed routing (route-final-7) the machine's cores before landing. eco-62 therefore has no database and no sign-off of its own; `make signoff` at the current commit starts again at the ECO stage's detailed routing when the work folder is kept.

Project's own checks
--------------------

``make own-checks`` with FINAL_ODB set to this database (before its ECO stage): the four-state check, scan shift through all nine chains (680, 678, 678, 546, 546, 547, 1,805, 1,652 and 129 flops), check-place (utilization 48.8 %, every floorplan and scan target met), check-clock (SRAM clock offset 0.473 ns, 382 port registers clocked 3.609 to 3.753 ns against a mean of 3.667 ns) and the power feed points pass, and each failing case fails.

The scan shift's failing case first stopped on its own copy: the chain it cuts joins a flop's scan input to its own output, whose net here has an escaped name (\gen_level[2].u_level.maint_write_data[32]), and the copy lost the space that ends such a name, so the check refused to read the netlist ("unparsed pin list"). tests/scan/scan_shift.py now keeps the space, and the case then failed on the cut chain and the chain without its scan enable alone, as intended.

``make handoff REVISION=base`` with HANDOFF_WORK set to this work folder wrote the hand-off views from this database (before its ECO stage) and read them back: outline 2,144.1 x 1,532.1 um, 445 signal pins (389 on Metal2, 56 on Metal3) and the two supplies on TopMetal1, and 72 clock-to-output arcs each faster in the fast model (verdict_valid 4.891 ns slow, 2.075 ns fast). ``make handoff-bad`` failed on the slow model labelled fast, as intended.
