route-final-3: the final revision with its macros 60 um apart (with grt-final-5)
===============================================================================

route-final-3 took the final revision of commit 26afccf (the three-cycle meter charge) through the flow of commit 612a36b, in which its macros stand 60 um apart in their rows instead of 30 um (``make final-layout FINAL_STAGE=grt FINAL_MACRO_ROW_SPACING=60``, 7 threads). grt-final-5 ran beside it with 90 um. The outline and the pins are those of the base. The change follows grt-final-3, whose 1,139 units of overflow lay over rule bank 0 and level 3, on gcells without Metal2 and Metal4 tracks, from nets between channels R and T.

.. image:: route-final-3.png

The picture is route-final-3's database after global routing. The standard cells are not drawn in it, and its view is offset from the die.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-final-3 (30 um)
     - route-final-3 (60 um)
     - grt-final-5 (90 um)
   * - utilization after global placement (check-place)
     - 49.4 %
     - 48.9 % (940,683 um²)
     - not measured
   * - setup after the tree, own STA, fitted wire parasitics (ns)
     - -1.58, TNS -427.8
     - -0.97, TNS -102.6, hold -0.30
     - -1.60, TNS -344.0, hold +0.03
   * - global routing overflow (units)
     - 1,139
     - 24 (Metal3 8, Metal4 1, Metal5 15), in channel T at x 1,300 to 1,400 um
     - 37 (Metal2 5, Metal3 13, Metal5 19), at the west mouth of channel R and beside rule bank 0's east end
   * - setup and hold at global routing, not repaired (ns)
     - -6.34 and -1.83
     - -10.33 and -4.23
     - -9.75 and -2.55

The wider gaps took the overflow from 1,139 to 24 and 37 units. The difference of 0.6 ns after the tree between 60 and 90 um is larger than the spacing explains, and was not analysed.

Global routing with overflow left skips the repair, so both layouts reached global routing unrepaired. Their worst paths are set by the clock tree, not by the logic: at global routing the rule bank registers of route-final-3 are clocked at 9.43 ns, against about 4 ns after the tree with placement parasitics::

    2    0.799    0.114    0.438    5.762 ^ clkbuf_2_3_1_clock_tap_net_2_regs/X (sg13g2_buf_16)
    1    0.018    0.097    1.415    7.177 ^ clkbuf_3_6_0_clock_tap_net_2_regs/X (sg13g2_buf_16)
    6    0.753    0.078    0.147    7.796 ^ wire33347/X (sg13g2_buf_16)
    8    0.081    0.122    1.624    9.420 ^ clkbuf_leaf_42_clock_tap_net_2_regs/X (sg13g2_buf_16)

``clkbuf_2_3_1`` stands in channel S (1,351, 612 um) and drives one buffer in the band (1,549, 140 um) and one in channel T (1,132, 1,229 um), and ``wire33347`` stands in channel T (1,149, 1,402 um) and drives six leaf buffers in channel R. Each of these nets crosses two to four macro rows, and global routing takes them round the rows. The tree builder places its buffers by the sinks' positions alone, so in the final revision one tap's tree serves channels from the band to T.

The repair at global routing was tried on this database with the overflow left (commit 2f59293). repair_design added 699 buffers (+0.7 % area) and setup repair took the worst slack from -10.33 to -7.62 ns (TNS -2,123.7 ns), but hold repair then started at -3.91 ns on ``u_rule.gen_bank[3].prefix[4]``, gained about 4 ns of TNS per ten rounds and was stopped after 30 minutes. That change was reverted (commit eb153ed), and detailed routing started from the unrepaired global routing, 14 threads, by the flow's own targets (``do-5_2_route`` to ``do-gds``), since the trial had cleared the stage's stamp.

Detailed routing
----------------

Detailed routing started at 08:29 and was stopped at landing during its eleventh iteration, about 2 hours later. Its violations by iteration::

    0: 79,784   1: 43,675   2: 41,152   3: 8,098   4: 4,405
    5: 3,256    6: 2,813    7: 2,401    8: 1,547   9: 1,212

route-final-2 had 67,436 after its first iteration and none after its fifteenth. Whether this run would have ended clean, and what antenna repair would have asked after it, was not seen. The final revision has no routed database and no sign-off.

Not done
--------

No ECO stage, sign-off or hand-off of the final revision. The clock tree's row crossings were found at global routing and not changed. grt-final-5 was not routed.
