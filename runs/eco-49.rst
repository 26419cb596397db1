eco-49: ECO on sign-off's parasitics, detailed routing on the old guides
=========================================================================

eco-49 is ``make eco ECO_ROUTE=guides`` of commit 62aad71 on a copy of route-45's work folder (frozen RTL 9d9d185, flow of 9a42c88), 7 threads. It was run beside eco-50, which differs only in the routing after the repair. This was the eco target's first run end to end as committed.

.. image:: eco-49.png

The picture is the final database. Its view is offset from the die and leaves out part of the band.

What changed from eco-45
------------------------

The repair now reads sign-off's own parasitics of the routed database, written by ``signoff run --only parasitics`` (89 s), and sources the SDC again so that the port budgets count from the routed tree's mean arrival. On eco-45 the flow's extraction had read the worst path 0.45 ns better than sign-off, and the SDC written after the tree kept a reference register whose clock arrived 0.42 ns apart from sign-off's, which hid the hold misses from the scan_in ports. With the same repair commands the stage reads::

    eco: before repair   worst slack max -2.38   worst slack min -0.10   tns max -262.19
    [INFO RSZ-0038] Inserted 250 buffers in 626 nets.     (570 slew, 145 capacitance, 30 fanout violations)
    [INFO RSZ-0051] Resized 496 instances: 496 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 409 instances.
    [INFO RSZ-0032] Inserted 173 hold buffers.
    eco: after repair    worst slack max -1.85   worst slack min 0.05    tns max -91.32

The "before" figures equal route-45's sign-off (-2.381 ns, TNS -262.2 ns). The setup repair again only resized cells and swapped pins and inserted no buffer. The log holds 1,001 warnings ``RSZ-0075 makeBufferedNet failed``, on drivers whose nets carry annotated parasitics.

With ECO_ROUTE guides, global routing of the changed nets ran incrementally, every other net kept its guide, and all 41,555 wired nets lost their wires before detailed routing. Detailed routing stood at 490 violations in its 7th and 8th iterations and reached none after 150 min with antenna repair.

Sign-off
--------

``signoff run --record -j 7`` was stopped after the first groups, since they already ruled the run out::

    FAIL  antenna   net23882 on Metal3 at u_decide.u_schedule_ram.u_macro/A_DIN[58] (ratio 336.11, at most 200.00)
    fail setup/func/slow_1p08V_125C: -4.2295 ns, u_rule.gen_bank[0].word_select[6] to u_rule.match_rule[2]; 474 of 15499 endpoints miss, by 354.9 ns in all
    fail hold/func/fast_1p32V_m40C: -0.024631 ns, u_decide.history_b_address[1] to u_decide.u_history_ram.u_macro/B_ADDR[1]; 2 endpoints
    fail slew/func/slow_1p08V_125C: 252 pins over
    fail capacitance/func/slow_1p08V_125C: 30 pins over; worst fanout28907/X 555.1 fF

The worst path starts with a new sg13g2_buf_1 of the repair (fanout28907) on 555 fF, 2.57 ns. A new net has no parasitics until it is routed, so the repair sized this buffer for a short wire. Why the routing on the old guides made it 555 fF was not analysed; eco-50 with a new global routing has no such net on its worst paths. DRC, LVS, IR drop and the other late groups were not run.

Result
------

Not kept. The eco target routes again from a new global routing by default (eco-50).
