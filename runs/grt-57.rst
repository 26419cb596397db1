grt-57: the base's key copies beside their compares (with grt-53 to grt-56 and grt-58 to grt-60)
================================================================================================

The runs place the frozen RTL (9d9d185), all but grt-60 on grt-50's synthesis and floorplan. grt-53 to grt-56 and grt-58 are the flow's own steps from global placement to detailed placement, run by hand with one setting changed each (3 threads); grt-56 also built the clock tree (4 threads). grt-57 is ``make grt`` at commit eec36dc, whose flow holds grt-56's settings (commit 6c28e27), in a work folder that kept grt-50's synthesis and floorplan (4 threads). The question was why every level's key copy is placed in the east channel (run grt-50) and how to hold it beside its compare without crowding channel T.

.. image:: grt-57.png

The picture is grt-57's database after global routing. The standard cells are not drawn in it, and its view is offset from the die.

Cause
-----

The placer's debug output of its timing weights (``set_debug_level GPL timing 1``, grt-53) shows what the compare nets had to pull with. At the second timing-driven round the worst nets were level 3's node word and its field select, and they got the largest weights of the run::

    [DEBUG GPL-timing] net:gen_level\[3\].u_level.word\[46\] slack:-6.39013e-10 weight:1.3904394

4,125 nets were weighted, none above 1.39. Each key copy is tied to the next by 256 nets of weight 1, and each level's compare reaches its node word and the next macro through a few tens of nets, so the copies stay together where the key enters and the compares follow them. grt-53 repeated grt-50's placement exactly (-1.06 ns, TNS -42.88 ns at detailed placement).

Two changes were tried separately and then together. The timing weight limit was raised from 1.9 to 8 (``-timing_driven_net_weight_max 8``). And each copy was held firm during global placement on a lattice over its half of channel T beside the macro that it serves (the rule stage's two copies over channel R beside rule banks 0 and 1): every second row of a box 8 um inside the macro's span and the channel half, 26 columns 22.3 um apart for a level, staggered by half a column on alternate rows. In grt-51 the same registers had been packed in rows of 2-site spacing, which left the compare logic no room beside them.

Results
-------

The flow's report after detailed placement (ideal clocks) and after the tree stage's repair, slow corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Key copies
     - Weight limit
     - Detailed placement (ns)
     - After the tree (ns)
   * - grt-53 (as grt-50)
     - free
     - 1.9
     - -1.06, TNS -42.88
     - -1.006, TNS -109.2 (grt-50)
   * - grt-54
     - free
     - 8
     - -0.83, TNS -33.93
     - not built
   * - grt-55
     - lattice
     - 1.9
     - -1.81, TNS -31.87
     - not built
   * - grt-56
     - lattice
     - 8
     - -0.26, TNS -1.78
     - -0.50, TNS -11.04, hold +0.03
   * - grt-57 (make grt)
     - lattice
     - 8
     - -0.26, TNS -1.78
     - -0.50, TNS -11.04, hold +0.03

grt-57's detailed placement database is byte for byte grt-56's. With the weights alone the copies stayed in the east channel (grt-54), and with the lattice alone the worst path ran from level 2's node word to level 3's next index (grt-55). With both, the median positions of the copies moved as follows (um, detailed placement):

.. list-table::
   :header-rows: 1

   * - Copy
     - grt-53
     - grt-56
   * - level 2
     - x 1,961, y 703
     - x 1,077, y 1,266
   * - level 3
     - x 1,961, y 794
     - x 449, y 1,266
   * - level 4
     - x 1,994, y 911
     - x 288, y 1,357
   * - level 5
     - x 2,007, y 1,047
     - x 915, y 1,357
   * - level 6
     - x 1,889, y 1,074
     - x 1,543, y 1,357
   * - rule stage 0
     - x 1,502, y 1,240
     - x 536, y 919
   * - rule stage 1
     - x 1,502, y 975
     - x 1,356, y 919

Own STA with the fitted wire parasitics on grt-56's tree database gives -0.529 ns. The worst path is now mostly logic, level 5's field select to level 6's next index through 20 cells (6.2 ns), with its capture clock 0.32 ns earlier than its launch clock (0.27 ns of it returned as common path)::

    -0.529 3.361 3.361 gen_level[5].u_level.word[47]$_DFF_P_/Q gen_level[6].u_level.capture_index[4]$_SDFF_PP0_/D
    -0.452 3.545 3.341 u_rule.gen_key_copy[0].words[41]$_DFF_P_/Q u_rule.match_tree[0]$_SDFFCE_PP0P_/D

(slack, launch and capture clock arrival in ns at the register's clock pin, startpoint, endpoint).

Global routing of grt-57 did not hold the gain. The chains between the copies, which the placer had kept short in the east channel, now run along channel T from copy to copy and across the rows of level 2 and rule banks 0 and 1 to the rule stage's copies in channel R. Detailed placement's wire length grew by a third and global routing's by two thirds, and the router ended with overflow over the macro rows between y 600 and 1,100 um::

    grt-50: Final HPWL 3800511.2 u     Total wirelength: 5881341 um    Total overflow 0
    grt-57: Final HPWL 5139696.5 u     Total wirelength: 9819597 um    Total overflow 22285

    Metal2          484088        271656           56.12%             1 /  5 / 6332
    Metal3          585477        390024           66.62%            10 /  1 / 7754
    Metal4          495541        154048           31.09%             2 /  7 / 5559
    Metal5          590231        251996           42.69%            10 /  1 / 2640

The global routing probe (flow/global_route_probe.tcl, five rounds without layer adjustment) on the two detailed placement databases reads the same difference, 1,053 units for grt-53's placement (grt-50's) against 9,943 for grt-56's. With that overflow the base's flow skips the repair at global routing, and setup read -13.42 ns and hold -22.00 ns on the detoured routes. The lattice and the weights were therefore taken out of the flow again (commit 32ad485).

grt-54's placement (higher weights alone) was taken into the tree stage as well, whose repair stood at -1.035 ns when it was stopped, no better than grt-50 (-1.006 ns), so the weights alone were not kept either. grt-58 held only the five level copies on the lattice and left the rule stage's copies free, to take the crossings to channel R off the rows. The placer then put both rule copies in the east channel (median x 1,980 and 1,955 um), far from the matchers in channel R, and detailed placement read -5.18 ns (TNS -871.03 ns), worst from rule bank 2's word select to the first-match register. It was stopped there.

The tree levels in a snake order
--------------------------------

grt-60 tried the order that the last section proposes, with grt-56's lattice and weights: the top row from west to east level 6, level 4, level 3, the row below it the leaf table, level 5, level 2, so that the key runs one way along channel T from the east channel to level 6 and each level's next index still crosses the channel or steps to a neighbour. The floorplan stage put the macros as intended. The placer's own estimate of routing overflow at its last routability round was 3,462 units against 4,205 for grt-56 and 1,557 for grt-53, and global placement then did not converge: its overflow stayed between 0.40 and 0.50 for more than 16,000 iterations after the second timing-driven round, and the run was stopped there. The floorplan change was made in a scratch copy of the flow and is not committed.

The base at this commit
-----------------------

grt-59 is ``make grt`` at commit 9facb92, in grt-57's work folder, with the key copies left to the placer again and the base's new default of column trees with clock gate copies (commit eec36dc). Its placement is grt-50's again. The tree stage ended at -1.03 ns, TNS -96.62 ns, hold +0.03 ns (the flow's report), against grt-50's -1.006 ns and TNS -109.2 ns. Global routing left 2 units of overflow in channel S at x 785 to 792 um, where grt-48 had its 2 units, so the repair was skipped and setup read -3.45 ns and hold -0.19 ns there. grt-50, without the gate copies, had routed without overflow.

What this leaves
----------------

The placement that meets the bar of about 5 % of the period (-0.34 ns, with 0.08 ns to spare) does not route, and the flow keeps grt-50's placement, -1.06 ns at detailed placement and -1.03 ns after the tree. A placement that keeps the compares beside their copies needs room for about 256 more tracks along channel T and a way for the rule stage's copies to be fed without crossing the rows over the macros, for instance the levels' macros in an order in which the chain runs one way along the channel. That order was tried once and global placement did not converge (grt-60). grt-54, grt-55, grt-56, grt-58 and grt-60 were run by hand with the settings on the command line and a copy of the placement script, and grt-57 repeats grt-56 from the committed files of 6c28e27 and eec36dc.
