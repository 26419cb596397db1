eco-50: ECO on sign-off's parasitics, routed again from global routing
=======================================================================

eco-50 is ``make eco ECO_ROUTE=global`` of commit 62aad71 on a copy of route-45's work folder (frozen RTL 9d9d185, flow of 9a42c88), 7 threads. Its repair is eco-49's, step for step (see runs/eco-49.rst: sign-off's parasitics, the SDC read again, setup -2.38 to -1.85 ns, hold -0.10 to +0.05 ns with 173 hold buffers). After it every signal net lost its wires (46,244 nets), and the flow's global routing stage ran on the repaired placement.

.. image:: eco-50.png

The picture is the final database. Its view is offset from the die and leaves out part of the band.

Routing
-------

Global routing ended without overflow. Its timing before and after the flow's repair at global routing::

    worst slack max -2.00   worst slack min -0.40   tns max -174.84     (global routing parasitics)
    [INFO RSZ-0038] Inserted 61 buffers in 63 nets.
    [INFO RSZ-0051] Resized 322 instances: 322 up, 0 up match, 0 down, 0 VT
    worst slack max -0.85   worst slack min -0.07   tns max -68.45

Detailed routing reached no violation in its 12th iteration, and antenna repair took three rounds (201, 18 and 3 nets), 122 min in all. The flow's final report read -1.55 ns and TNS -118.6 ns.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-45
     - eco-45
     - eco-50
   * - setup, slow corner, func: WNS, TNS, endpoints
     - -2.381 ns, -262.2 ns, 515
     - -2.175 ns, -183.1 ns, 404
     - -2.024 ns, -260.7 ns, 553
   * - hold, slow corner
     - -0.108 ns (scan_in)
     - -0.149 ns (scan_in)
     - met
   * - hold, fast corner
     - -0.104 ns (scan_in), 46 endpoints
     - -0.125 ns (scan_in), 37 endpoints
     - -0.026 ns, 3 endpoints (channel T relay's write data)
   * - pins over the slew, capacitance limits (slow)
     - 791, 80
     - 161, 38
     - 280, 35
   * - register clock slew, typical
     - 190.7 ps, 2 pins
     - 196.16 ps, 2 pins
     - 209.24 ps, 2 pins

The hold misses from the scan_in ports are gone: with the SDC read again on the routed tree, the port budgets count from the same reference register as sign-off's, and the repair buffered those paths. Setup improved on the worst path and got worse in total, since every net was routed afresh and the new nets of the repair had no parasitics when it sized them. The worst slew is again at the inputs of the reset bypass's fanout tree (4.62 ns), whose driver, a sg13g2_nand2_1 on 0.49 pF, repair_design never sees while the SDC holds test_mode constant (fixed in the ECO stage of commit 1ea862b). The worst capacitance is a hold buffer of the repair on 496 fF.

The first ``signoff run --record`` of eco-50 ran in a worktree without build/flow, and size, equiv and gatesim could not find the synthesized netlist, which the configuration still named there. Commit 5483eba names the netlist in the ECO's work folder, and the whole sign-off was run again on the same database; its figures are in runs/signoff.csv.

Clocks stay open on the same two register clock pins as route-45 (u_rule.gen_bank[1].prefix[3] and [5]). Their leaf buffer, clkbuf_leaf_51_clock_tap_net_2_regs, stands 275 um above them and drives 260 fF of wire at the typical corner (254 fF in eco-45).
