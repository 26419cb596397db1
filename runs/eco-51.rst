eco-51: second ECO round on eco-50, stopped at global routing
==============================================================

eco-51 ran the ECO stage of commit 1ea862b on eco-50's final database, with sign-off's parasitics of eco-50 (build/signoff_eb/parasitics of that run), and then that commit's global routing stage on the repaired placement (6 threads). The steps were run by hand in copies of the work folder, because the eco target at that commit would place the design again with the fitted wire parasitics of grt-48.

.. image:: eco-51.png

The picture is the database after global routing. Its view is offset from the die and leaves out part of the band.

What changed
------------

repair_design now runs with test_mode free. The SDC holds test_mode at its functional value, and the reset bypass's driver, a sg13g2_nand2_1 on 0.49 pF of wire to five sg13g2_buf_8 across the die, stayed untouched in route-45, eco-45 and eco-50 (4.6 ns of slew at sign-off). In this round it became a sg13g2_nand2_2 driving a new buffer.

Results
-------

The repair on sign-off's parasitics::

    eco: before repair   worst slack max -2.02   worst slack min -0.03   tns max -260.73
    [INFO RSZ-0038] Inserted 251 buffers in 374 nets.     (291 slew, 99 capacitance, 28 fanout violations)
    [INFO RSZ-0051] Resized 249 instances: 249 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 12 hold buffers.
    eco: after repair    worst slack max -1.58   worst slack min 0.05    tns max -80.30

The "before" figures are eco-50's sign-off. Global routing of the repaired placement left 4 units of overflow after 40 rounds, all in the gcell column at x 784.8 to 792.0 um in channel S (y 497 to 626 um), the place where grt-46 and grt-48 overflowed too. One of them is a gcell of no capacity at the top edge of the stream-state SRAM (u_decide.u_state_ram), crossed by ``u_decide.state_read_data[28]``. The flow's repair at global routing was therefore skipped, and with the fitted wire parasitics global routing read -5.20 ns (TNS -903.3 ns). Its worst path starts with three sg13g2_buf_1 of the ECO's repair in a row, the first on 276 fF (1.18 ns): the repair sized them while their nets had no wire.

The run was stopped before detailed routing, since global routing had overflow and was far from timing.

Cause and next step
-------------------

Routing every net again after the repair gives the repair's new nets wires that it never saw, and the flow's repair at global routing, which could size them, runs only without overflow. The column at x 785 to 792 um has to be cleared first. It holds a VDD strap of the core grid on TopMetal1 (x 786.94 to 790.94 um, one every 75 um for either net), and the grid joins it to each Metal1 rail it crosses with a full via stack. In channel S between y 490 and 630 um that is 14 stacks of Metal1 to TopMetal1, each 4 um wide on Metal2 to Metal5 (read from eco-51's database), which take horizontal tracks out of every gcell of the column where channel S carries most traffic. A lighter connection in the channels (fewer cuts a stack, or no stack at every rail) was not tried. Whether the fitted parasitics make global routing read worse than sign-off on a repaired database was not measured.
