grt-50: the base with the final revision's clock tree (with grt-51 and grt-52)
==============================================================================

grt-50 took the frozen RTL (9d9d185) through synthesis, floorplan, placement, clock tree and global routing with the flow of commit 18c4abc, less its clock gate copies, which were added while it ran, and with ``CLOCK_COLUMN_TREES=1`` on the command line (``make grt``, 4 threads). The base's own setting is off. The placement is that of the current flow, run again because the floorplan stage's inputs had changed since route-45. The run asks whether the column trees of the final revision help the base, and where the base's worst paths after the tree come from.

.. image:: grt-50.png

The picture is the database after global routing. The standard cells are not drawn in it, and its view is offset from the die.

Results
-------

Own STA with the fitted wire parasitics of flow/layer_rc.tcl, slow corner, on the tree's database (placement parasitics) and after global routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-48 (flow of 2270327)
     - grt-50
   * - register clock arrival before the leaf balance (ns)
     - not measured
     - 3.45 to 3.54 by strip and column tap, 3.530 mean
   * - setup after the tree (ns)
     - -1.12, TNS -129.4
     - -1.03 (level 4 to level 5); the flow's repair after the tree ended at -1.006, TNS -109.2
   * - global routing overflow
     - 2 units
     - none
   * - setup, hold and TNS at global routing before the repair (ns)
     - -4.18, -1.14, -803.1 (no repair)
     - -3.04, -0.35, -440.9
   * - the same after the repair at global routing (ns)
     - not repaired
     - -2.51, +0.03, -320.7

The clock tree is not what holds the base back. After the tree its launch and capture clocks differ by less than 0.01 ns on the worst paths::

    -1.030 3.499 3.492 gen_level[4].u_level.word[44]/Q gen_level[5].u_level.capture_index[4]/D
    -1.021 3.499 3.064 gen_level[4].u_level.word[44]/Q gen_level[5].u_level.u_ram.u_macro/A_ADDR[4]
    -0.941 3.492 3.537 u_rule.gen_bank[0].word_select[3]/Q u_rule.match_schedule[4]/D

(slack, launch and capture clock arrival in ns, startpoint, endpoint). The first path leaves level 4's node word in channel T at x 513 um, goes to x 2,090 um in the east channel, where the field multiplexer stands beside level 5's key register, and comes back to x 445 um, about 3.2 mm of wire in one cycle. Every level's 256-bit key copy is placed in the east channel (medians x 1,889 to 2,007 um, y 703 to 1,074 um), where the key enters the die, and not beside its compare in channel T as the plan intends. The rule stage's west key copy stands in channel T (median y 1,240 um) instead of channel R, and the worst rule path climbs to it and comes back.

grt-51: key copies held in their channels
-----------------------------------------

grt-51 tried to move the key copies. During global placement each level's copy was held firm in rows at the middle of its half of channel T beside its macro, and each of the rule stage's copies in channel R beside its banks, and released for the later steps. OpenROAD's region fences were tried first, and the placer stopped on them::

    [INFO GPL-0017] Fixed instances area:        64496.477 um^2
    [INFO GPL-0019] Utilization:                   808.151 %
    [ERROR GPL-0301] Utilization 808.151 % exceeds 100%.

It counted the same fixed area, about 65,000 um², against every region. With firm registers the placement finished, but detailed placement read -6.55 ns, TNS -1,238.9 ns, against -1.06 ns, TNS -42.9 ns on grt-50's placement (the flow's report with ideal clocks). The key arrays filled channel T, and the placer moved the compare logic of level 4 into the west street, spread from y 19 to 1,387 um. The run was stopped at placement. A second form (grt-52) held all five level copies to channel T and both rule copies to channel R by two regions as wide as the core, which the placer accepted; detailed placement then read -7.27 ns, worst from level 5's node word to level 6's next index, and that run was stopped at placement too. Neither change is in the flow, and why holding the copies in their channels made the compares slower was not analysed.

Not done
--------

grt-50 was not routed in detail. Its figures do not change the base's sign-off layout, which stays eco-50's. A way to keep each level's compare beside its key copy without crowding channel T has not been found.
