eco-53: ECO round on eco-50 with wires kept, committed form
===========================================================

eco-53 ran the ECO stage of commit 5ba4b25 with ECO_ROUTE=incremental on eco-50's final database and eco-50's sign-off parasitics, then the flow's detailed routing, fill, final report and GDS, by hand in a copy of the work folder (6 threads). It is the form that eco-52 led to: the repair's new nets carry the placement estimate under sign-off's SPEF, one full global routing gives the new and changed nets their guides, and every other net keeps its wire. The leaf clock buffer of the two prefix registers that missed the clock slew limit in eco-50 was moved to them.

.. image:: eco-53.png

The picture is the final database. Its view is offset from the die and leaves out part of the band.

Results
-------

::

    eco: before repair   worst slack max -2.02   worst slack min -0.03   tns max -260.73
    eco: clkbuf_leaf_51_clock_tap_net_2_regs on clknet_leaf_51_clock_tap_net_2_regs moved from 1042560 1228500 to 1041200 955710
    [INFO RSZ-0038] Inserted 257 buffers in 371 nets.     (288 slew, 28 fanout, 99 capacitance)
    [INFO RSZ-0051] Resized 182 instances: 182 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 17 endpoints with hold violations.
    eco: after repair    worst slack max -1.55   worst slack min 0.05    tns max -139.85
    eco: 47337 cells locked
    eco: 1105 nets lose their wires
    signal nets 47893 without wire 1571          (after global routing: the new nets and those cleared)

Global routing of the unrouted nets reported 144 units of overflow. Detailed routing went from 12,681 violations to none in eight iterations, antenna repair added 33 diodes, and the next passes cleared in four more. Routing and antenna repair took 17 min, against 1 h 45 min in eco-52 and 122 min for the full routing of eco-50.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless stated)
     - eco-50
     - eco-53
   * - setup, func (ns)
     - -2.024, TNS -260.7, 553 endpoints
     - -2.535, TNS -267.7, 296 endpoints
   * - hold, fast (ns)
     - -0.026 on 3 endpoints
     - -0.148 on 12 endpoints (channel T relay)
   * - pins over the slew / capacitance limit
     - 280 / 35
     - 159 / 5
   * - register clock slew, typical
     - 209.2 ps on 2 pins
     - met
   * - port skew
     - met
     - 0.667 ns against 0.6 ns in shift mode on one register (``u_relay_t.out_write_data[21]``)
   * - routing, antenna, placement
     - pass
     - pass

The groups parasitics, slack, clocks, electrical, routing, antenna and placement were run; the others were not.

Diagnosis
---------

The round kept its wires and converged quickly, and the clock slew, most slew and capacitance misses and half of the failing endpoints went. The worst path got worse by 0.51 ns against eco-50, and 0.98 ns worse than the repair read. On it, ``load_slew29145`` and ``rebuffer30597`` of the repair stand in series on 245 and 93 fF behind a sg13g2_buf_16 on 234 fF, and a sg13g2_buf_8 drives 470 fF into the compare. The placement estimate read the repair's new nets short of their routed length, and the repair did not see the wires that the router gave them. The cause of the port skew miss on the relay register was not analysed.

Not checked
-----------

DRC, LVS, IR drop, power and the function groups were not run on this layout. A second round on it is eco-54.
