route-44: the frozen RTL routed
================================

route-44 takes grt-42's placement and clock tree (RTL of commit 9d9d185, clock tree of 97d4f8b) through the project's own global routing script (flow/global_route.tcl, commit 868bef0) and the flow's detailed routing, antenna repair, fill and GDS, on 8 threads.

Global routing
--------------

Forty extra rounds left 206 units of overflow, all in channel S and on the nets that cross it::

    Metal2          485810        168720           34.73%             0 /  1 / 15
    Metal3          584889        301406           51.53%             3 /  0 / 64
    Metal4          495194         47236            9.54%             0 /  1 / 16
    Metal5          590704        140304           23.75%             5 /  0 / 111
    Total          2156597        657666           30.50%             8 /  2 / 206

The first try ran the stock global routing script with -allow_congestion, which stopped on the overflow in its last incremental pass (GRT-0116). With global routing parasitics the worst setup slack was -2.74 ns, TNS -424.8 ns, and the worst hold slack -0.62 ns (slow and fast corners). With placement parasitics on the same database the worst hold slack is -0.04 ns, on two scan outputs in the functional mode.

Detailed routing
----------------

Detailed routing went from 46,888 violations after the first iteration to 934 after the fourth, 34 after the seventh and 2 from the eleventh on, and the last 50 iterations did not clear those two. Both are shorts on Metal5 between a signal and a VSS strap over channel S, where global routing had left its overflow::

    violation type: Short
        srcs: net:VSS net:maint_read_data\[31\]
        bbox = (717.2800, 497.0700) - (717.4800, 503.0700) on Layer Metal5
    violation type: Short
        srcs: net:VSS net:clknet_3_1_0_clock_tap_net_1_regs
        bbox = (772.0000, 497.0700) - (772.2000, 503.0700) on Layer Metal5

The antenna check then found 292 violations. The first antenna repair's rerouting went from 16,908 violations to 4, and the antenna check after it found 19. The second round's rerouting ended with 8 violations and the antenna check after it with none. All 8 are Metal5 shorts between a VSS strap at y = 497 to 503 um and the same two nets (``maint_read_data[31]`` and ``clknet_3_1_0_clock_tap_net_1_regs``), between x = 697 and 777 um.

.. image:: route-44.png

The picture is the routed database before fill (5_2_route.odb). Its view is offset from the die.

Sign-off
--------

Fill and GDS finished after the record above was first written, and ``signoff run signoff/chabazite.toml -j 8 --record`` then judged the layout in both modes (29 minutes)::

    SIGNOFF FAIL chabazite (not signed off): 24 passed; failed: routing, lvs, clocks; open: slack, electrical
    fail setup/func/slow_1p08V_125C: -3.324 ns (at least 0), u_decide.state_word[28]$_DFFE_PP_/Q to u_decide.state_b_data[12]$_SDFFCE_PP0P_/D; 1068 of 15498 endpoints miss, by 688.6 ns in all
    fail hold/func/slow_1p08V_125C: -0.17833 ns (at least 0), gen_level[6].u_level.compare_leaf$_SDFF_PP0_/Q to u_leaf.u_ram.u_macro/A_ADDR[6]; 60 of 15489 endpoints miss
    fail slew/func/slow_1p08V_125C: 1343 pins over; worst _49182_/A2 4.255 ns (at most 1)
    fail capacitance/func/slow_1p08V_125C: 170 pins over; worst u_decide.passed_word[24]$_DFFE_PP_/Q 633.7 fF (at most 300)
    fail shorts: 2 shorts: VSS to maint_read_data[31] on Metal5 at 719.660 500.070 um, VSS to clknet_3_1_0_clock_tap_net_1_regs on Metal5 at 731.060 500.070 um
    fail pending/*: nothing fails under the pending row chabazite:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - route-37
     - route-44
   * - setup WNS, slow, func (ns)
     - -2.905
     - -3.324
   * - setup TNS (ns)
     - -682.3
     - -688.6
   * - hold WNS (ns)
     - -0.079 (typical)
     - -0.178 (slow)
   * - pins over the slew limit, slow
     - 1,207
     - 1,343
   * - clock checks
     - clock slew 308 ps on 446 register clock pins
     - pass
   * - routing and LVS
     - pass
     - 2 shorts to VSS
   * - DRC, antenna, IR drop, equivalence, gate-level simulation
     - pass
     - pass (IR drop 0.086 % on VDD)
   * - cell area (um²)
     - 861,580
     - 883,803

The clock checks pass for the first time: the clock tree of commit 97d4f8b holds every clock net to 8 loads and the register clock slew to the limit. The worst setup path is an ``sg13g2_inv_1`` in channel S that drives 523 fF of wire (3.30 ns slew), followed by a buffer that drives 579 fF. Such wires are what repair with global routing parasitics sizes and buffers, and that repair was skipped because global routing left overflow. The worst hold paths end at the leaf table's address pins, whose hold requirement is 0.85 ns at the slow corner, and the fast corner's worst is a scan path in channel S.

Not done
--------

The two shorts need rerouting of their nets on the routed database, which the ECO stage does not do. They lie where global routing had left its overflow, so removing the overflow is the first fix.
