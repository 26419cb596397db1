eco-45: repair on route-45's routed database, routed again
==========================================================

eco-45 is the ECO stage of commit bc02f94 run on route-45's database (frozen RTL 9d9d185, flow of 9a42c88): repair with extracted parasitics on the routed and filled database, then every signal net loses its wires and global and detailed routing run again on the repaired placement. The steps were run by hand with the same commands as flow/eco.tcl and the eco target, in a copy of route-45's work folder (8 threads for routing). The eco target as committed, which copies the folder itself, was not run end to end.

.. image:: eco-45.png

The picture is the final database. Its view is offset from the die and leaves out part of the band.

Cause
-----

route-45 was repaired at global routing and not after detailed routing. Its sign-off paths carried drivers that were sized for the global routing estimate, such as a sg13g2_buf_4 on 421 fF and a sg13g2_a221oi_1 on 59 fF (1.0 ns), and detailed routing on a routed database had not converged in the earlier form of the stage (733,713 violations after two iterations with 5,601 nets rerouted). Routing every net again from the repaired placement avoids the router's reading of its own wires.

Results
-------

The repair on extracted parasitics (OpenROAD's extraction), from the stage's log::

    eco: before repair      worst slack max -1.87   worst slack min -0.21   tns max -134.88
    [INFO RSZ-0038] Inserted 220 buffers in 458 nets.     (401 slew, 113 capacitance, 30 fanout violations)
    [INFO RSZ-0051] Resized 318 instances: 318 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 150 hold buffers.
    eco: after repair       worst slack max -1.31   worst slack min 0.05    tns max -49.04
    eco: 46244 nets lose their wires

The new nets had no parasitics at that point. Global routing of the repaired placement ended without overflow after 18 extra rounds, and the flow's repair at global routing followed (57 and 213 buffers, 13 hold buffers). Detailed routing took 78 min to no violation, and antenna repair took five rounds (188, 16, 3, 2, 1 violations), 142 min in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-45
     - eco-45
   * - global routing, after its repair: setup, TNS, hold (ns)
     - -1.49, -89.6, +0.03
     - -0.85, -32.0, +0.03
   * - flow's final report, setup and TNS (ns)
     - -1.87, -134.88
     - -1.72, -87.84
   * - flow's final report, setup, hold, slew, capacitance violations
     - 261, 48, 570, 54
     - 165, 3, 106, 15

Extraction after routing still reads 0.87 ns worse than global routing, on the same rule-stage path (word select to the first-match register).

Sign-off
--------

``signoff run --record`` on the final database (``-j 12``). At the time of writing, these groups had reported::

    PASS  antenna, placement, structure, grid, crossings, equiv, coverage, parasitics, corners, macros, bench
    OPEN  slack        23 of 30 items passed
          fail setup/func/slow_1p08V_125C: -2.1746 ns, u_rule.gen_bank[0].word_select[0] to u_rule.match_rule[0]; 404 of 15499 endpoints miss, by 183.1 ns in all
          fail hold/func/slow_1p08V_125C: -0.14888 ns, scan_in[4] to gen_level[3].u_level.word[12]/SCD; 4 endpoints
          fail hold/func/fast_1p32V_m40C: -0.12512 ns, same path; 37 endpoints
    OPEN  electrical   6 of 19 items passed
          fail slew/func/slow_1p08V_125C: 161 pins over; worst _07655__tree1_40/A 4.352 ns
          fail capacitance/func/slow_1p08V_125C: 38 pins over; worst u_decide.u_schedule_ram.u_macro/A_DOUT[20] 89.26 fF (at most 64)

.. list-table::
   :header-rows: 1

   * - Sign-off figure, slow corner, func
     - route-45
     - eco-45
   * - setup WNS, TNS, endpoints
     - -2.381 ns, -262.2 ns, 515
     - -2.175 ns, -183.1 ns, 404
   * - hold WNS slow, fast
     - -0.108, -0.104 ns
     - -0.149, -0.125 ns
   * - pins over the slew, capacitance limits
     - 791, 80
     - 161, 38

Later in the same run, routing, LVS, IR drop, power, gate-level simulation, mutants and the constraint groups passed, and clocks stayed open on the same 2 register clock pins as route-45 (196.16 ps against 150 ps at the typical corner, ``u_rule.gen_bank[1].prefix[5]``). DRC passed too, and the run ended as SIGNOFF OPEN with 26 groups passed and slack, clocks and electrical open. Its figures are recorded in runs/signoff.csv. Hold from the scan_in ports got worse, since the ECO's hold repair did not reach the input ports' paths in shift timing.
