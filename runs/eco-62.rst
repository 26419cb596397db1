eco-62: the ECO stage of the current RTL, and its antenna step
==============================================================

eco-62 is the ECO stage of ``make signoff`` on route-62's routed layout (runs/route-62.rst), RTL of commit 710de0b. Its detailed routing had been stopped after two iterations. The same work folder was taken up again with ``make signoff NUM_CORES=8`` at commit 1fbfd9a, which reran nothing before the ECO stage's detailed routing, and then at af251fa, which added the antenna step below and reran only the ECO work folder's last stage.

.. image:: eco-62.png

The picture is the ECO stage's final database. Its view is offset from the die and leaves out part of the band, and it does not draw the standard cells.

Routing after the repair
------------------------

The repair on sign-off's parasitics is described in runs/route-62.rst. Global routing of the repaired placement had no overflow, and its own repair inserted 9 buffers for slew and capacitance, 87 for setup and 10 for hold::

    global routing after its repair   worst slack max -1.98   worst slack min 0.03   tns max -709.32

Detailed routing went from 53,132 violations to none in 17 iterations (64 min at 8 threads)::

    53,132  26,096  23,401  2,857  794  550  356  314  288  168  11  3  3  2  2  2  0

The five antenna rounds found 168, 6, 2, 1 and 3 nets over the rule and inserted 300, 7, 3, 2 and 4 diodes, each round routed again to no violation, and one net was still over the rule after the last round. The whole sign-off at 1fbfd9a failed on it::

    FAIL  antenna      0 of 1 items passed
      fail nets: 1 nets break an antenna rule: net27398 on Metal3 at _62372_/A0 (ratio 225.90, at most 200.00)

Antenna step
------------

Commit af251fa adds flow/antenna_eco.tcl to the ECO stage's own routing (ECO_ANTENNA, set by ``make eco``). It takes the fillers out of the routed and filled database, repairs the nets that are still over the rule with a ratio margin of 10 % (20 and 30 % in a second and third round if needed), routes again and puts the fillers back. The main work folder's stamps are unchanged by it. In eco-62 one round did it::

    antenna_eco: 1 nets break an antenna rule after the antenna rounds
    [INFO DRT-0199]   Number of violations = 47.
    [INFO DRT-0199]   Number of violations = 0.
    antenna_eco: 0 nets break an antenna rule after 1 rounds

Sign-off
--------

``make signoff`` then ran ``signoff run signoff/chabazite.toml -j 8 --record`` on the ECO layout: SIGNOFF OPEN, 26 groups passed (the lock group is not applicable in that work tree), slack and electrical open. A whole ``signoff run signoff/chabazite.toml -D layout=<the ECO work folder> -j 6 --record`` of the same layout from the repository's own checkout at af251fa followed: SIGNOFF OPEN, 27 groups passed (the lock group among them), slack and electrical open, with the same figures, which runs/signoff.csv holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-62 (before the ECO stage)
     - eco-62
   * - setup, slow corner, func
     - -2.071 ns, 878 endpoints, TNS -449.9 ns
     - -1.754 ns, 712 of 15,611 endpoints, TNS -384.4 ns
   * - hold, fast and slow corners
     - -0.037 ns and -0.007 ns
     - +0.004 ns and +0.059 ns (met)
   * - slew, capacitance, slow corner
     - 230 and 17 pins over
     - 20 and 4 pins over
   * - antenna
     - pass
     - one net over before the antenna step, pass after it
   * - DRC, LVS, routing, IR drop, gate-level simulation, equivalence
     - pass
     - pass
   * - power (workload)
     - 15.03 mW
     - 15.13 mW
   * - cell area
     - 937,564 um²
     - 950,294 um²

The worst setup path is now the stream-state decision, from u_decide.state_word[0] to u_decide.history_b_enable, through three wires of 285 to 380 fF; the rule stage's word select to the first-match register follows. The worst slew is the reset bypass's fanout (3.33 ns at _66037_/A, 3.25 ns at place26945/X, which drives 516.6 fF), and a stream-state SRAM's read data output still drives 70.5 fF against 64 fF.

The project's own checks (``make own-checks`` in the same make) pass on the ECO layout before and after the antenna step: the four-state check, scan shift through all nine chains (680, 678, 678, 546, 546, 547, 1,805, 1,652 and 129 flops), check-place, check-clock (SRAM clock offset 0.473 ns, port registers 3.609 to 3.752 ns against a mean of 3.667 ns) and the power feed points, and each failing case fails.

``make handoff REVISION=base`` (HANDOFF_WORK is the ECO work folder by default) wrote the hand-off views from the ECO layout and read them back: outline 2,144.1 x 1,532.1 um, 445 signal pins (389 on Metal2, 56 on Metal3) and the two supplies on TopMetal1, and 72 clock-to-output arcs each faster in the fast model (verdict_valid 4.917 ns slow, 2.078 ns fast). ``make handoff-bad`` failed on the slow model labelled fast, as intended.

Not done: setup and the last slew and capacitance misses are not repaired; a further repair round on the routed layout (eco-53, eco-54) traded setup for slew before.
