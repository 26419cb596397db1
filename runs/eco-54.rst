eco-54: second ECO round, on eco-53
===================================

eco-54 ran the same ECO stage as eco-53 (commit 5ba4b25, ECO_ROUTE=incremental) on eco-53's final database, with eco-53's sign-off parasitics, and routed it in the same way (6 threads, by hand in a copy of the work folder).

.. image:: eco-54.png

The picture is the final database. Its view is offset from the die and leaves out part of the band.

Results
-------

::

    eco: before repair   worst slack max -2.53   worst slack min -0.15   tns max -267.71
    [INFO RSZ-0038] Inserted 24 buffers in 154 nets.
    [INFO RSZ-0051] Resized 164 instances: 163 up, 1 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 19 hold buffers.
    eco: after repair    worst slack max -1.74   worst slack min 0.05    tns max -149.78
    eco: 804 nets lose their wires

Detailed routing went from 7,546 violations to none in four iterations, antenna repair added 10 diodes, and the next passes cleared in four more (14 min in all).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless stated)
     - eco-50
     - eco-53
     - eco-54
   * - setup, func (ns)
     - -2.024, TNS -260.7, 553 endpoints
     - -2.535, TNS -267.7, 296 endpoints
     - -2.717, TNS -260.4, 291 endpoints
   * - hold, every corner
     - -0.026 at fast
     - -0.148 at fast
     - met
   * - pins over the slew / capacitance limit
     - 280 / 35
     - 159 / 5
     - 145 / 1
   * - register clock slew, typical
     - 209.2 ps on 2 pins
     - met
     - met
   * - port skew, shift mode (ns, bar 0.6)
     - met
     - 0.667
     - 0.619

A whole sign-off (without --record) followed, 8 threads: ``SIGNOFF FAIL chabazite (not signed off): 26 passed; failed: record; open: slack, clocks, electrical``. DRC, LVS, routing, antennas, equivalence, gate-level simulation, IR drop and power pass on this layout, so the round that keeps wires leaves a clean layout. record fails only because runs/signoff.csv holds eco-50's figures (setup -2.717 against -2.0238, wire length 5.079 against 4.949 m, 12,089 excepted endpoints against 12,055). The project's own checks (``make own-checks`` on this database: four-state check, scan shift, check-place at 48.4 % utilization, clock targets, power feed points, each with its failing case) pass as well. The worst slew is now at the rule banks' write data (``A_DIN[59]`` of banks 0 and 2, 4.2 ns against the macro pin's 0.595 ns).

Diagnosis
---------

Each round reads about 0.8 ns better after its repair than sign-off does after routing, and the worst path has got worse in each round while hold, slew, capacitance and the number of failing endpoints improved. The worst path of eco-54 shows why no repair closes it: from ``u_rule.gen_bank[3].word_select[6]`` it crosses four wires of 370 to 450 fF (``place20660``, ``place20659``, ``place18539``, ``place16572``), each some 1.5 to 2 mm long, between the word select, the key word mux, the compare and the first-match merge, which the placer spread over channel R and beyond. Sizing and buffering can only trade between those wires. The rule stage's cells have to stand together, by placement regions or by another register in the path, before an ECO can close it.

The layout that the committed sign-off record names stays eco-50, whose worst slack is the best of the four. eco-54 fails fewer groups' items (hold met, 145 slew and 1 capacitance misses, clock slew met) at the cost of 0.69 ns of worst slack, with the same TNS.
