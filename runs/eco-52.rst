eco-52: ECO round on eco-50 that keeps the routed wires
========================================================

eco-52 ran a first, uncommitted form of the ECO stage with ECO_ROUTE=incremental (working copy after commit c3cba28) on eco-50's final database with eco-50's sign-off parasitics, by hand in a copy of the work folder (6 threads). It was the first round in which the unchanged nets keep their wires: the cells that the repair left alone were locked during legalization, only the nets whose pins or cells changed lost their wires, and the stage then ran the incremental global routing (``global_route -start_incremental`` before the repair, ``-end_incremental`` after it) and the flow's detailed routing, which keeps the wires of routed nets in its first passes.

.. image:: eco-52.png

The picture is the final database. Its view is offset from the die and leaves out part of the band.

Results
-------

The repair on sign-off's parasitics gave the same figures as in eco-51::

    eco: before repair   worst slack max -2.02   worst slack min -0.03   tns max -260.73
    [INFO RSZ-0038] Inserted 251 buffers in 374 nets.     (291 slew, 28 fanout, 99 capacitance)
    [INFO RSZ-0051] Resized 249 instances: 249 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 12 hold buffers.
    eco: after repair    worst slack max -1.58   worst slack min 0.05    tns max -80.30
    eco: 47234 cells locked
    eco: 1745 nets lose their wires

Detailed routing started from 24,112 violations and reached none in 16 iterations. Antenna repair then added 113 diodes, and the following passes stood at 50 violations for three iterations of about 9 minutes each, all at the west mouth of channel S (x 130 to 210 um, y 480 to 545 um), before they cleared. A second antenna round added 10 diodes. Detailed routing with antenna repair took 1 h 45 min.

Sign-off, groups parasitics, slack, clocks, electrical, routing, antenna and placement::

    OPEN  slack   fail setup/func/slow_1p08V_125C: -4.6163 ns, u_rule.gen_bank[3].word_select[1]$_DFF_P_/Q to
                  u_rule.match_rule[3]$_SDFFCE_PP0P_/D; 470 of 15499 endpoints miss, by 516.5 ns in all
                  fail hold/func/fast_1p32V_m40C: -0.40088 ns, u_decide.now[7]$_SDFF_PP0_/Q to
                  u_decide.state_b_data[23]$_SDFFCE_PP0P_/D; 78 of 15489 endpoints miss
    PASS  routing, antenna, placement, parasitics

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - eco-50
     - eco-52
   * - setup, slow, func (ns)
     - -2.024, TNS -260.7, 553 endpoints
     - -4.616, TNS -516.5, 470 endpoints
   * - hold, slow / fast (ns)
     - met / -0.026
     - -0.277 / -0.401
   * - pins over the slew / capacitance limit, slow
     - 280 / 35
     - 409 / 16
   * - register clock slew, typical (ps)
     - 209.2 on 2 pins
     - 203.3 on 2 pins
   * - routing, antenna
     - pass
     - pass

Diagnosis
---------

Two faults made the round worse than the repair had read.

The repair's new nets had no parasitics. With sign-off's SPEF read and no estimate, the resizer counts a new net as a wire load of zero (EST-0027), so the fanout repair left sg13g2_buf_1 chains behind: on the worst path ``fanout30548`` drives 305 fF with 1.39 ns, and two more sg13g2_buf_1 follow it. The stage now estimates every net by placement first and then reads the SPEF over it, so the extracted nets keep sign-off's figures (the repair then starts from -2.02 ns, TNS -260.73 ns, as sign-off reads) and the new nets carry the placement estimate.

The incremental global routing took the wires of nets that the repair had not touched. After it, 3,385 nets had no wire where the stage had cleared 1,745. Its own capacity model holds the gaps between the macros of a row to be over capacity where detailed routing had fitted more, and it reroutes every net through such a gcell. Nets through the 30 um gap between the stream-state SRAMs of row 4 (x 865 to 895 um) were sent round the east end of the row: ``net22236`` went from 117 to 536 fF, and ``clknet_3_1_0_clock_tap_net_1_regs``, a branch of the core clock tree, from 123 to 521 fF. That branch alone made the fast-corner hold misses, with 0.66 ns in the clock buffer behind it. 2,074 nets changed by more than 5 fF against eco-50's extraction, and the 25 that grew most grew by 330 to 420 fF each.

Fix
---

The stage as committed with this record estimates the new nets by placement, and after the repair it runs one full global routing, which gives the new and changed nets their guides and leaves every routed wire alone, in place of the incremental routing. The same change adds a clock buffer beside register clock pins whose slow-corner clock slew is over 0.19 ns (150 ps at the typical corner, scaled by the slow to typical ratio of the two prefix registers in eco-50). Run eco-53 is that stage on eco-50's database.

Not checked
-----------

DRC, LVS, IR drop, power and the function groups were not run on this layout, which was not kept.
