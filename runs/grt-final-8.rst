grt-final-8: the final revision's clock tree by strips and columns (with grt-final-6, -7 and -9)
=================================================================================================

The three runs take route-final-3's synthesis, floorplan and placement of the final revision (commit 26afccf's meters, macros 60 um apart) through the clock tree and global routing again, each with one more change to the tree, 8 threads (grt-final-6 4 threads). grt-final-8 is ``make final-layout FINAL_STAGE=grt`` at commit 18c4abc. The placement is unchanged, so the differences come from the tree alone.

.. image:: grt-final-8.png

The picture is grt-final-8's database after global routing. The standard cells are not drawn in it, and its view is offset from the die.

Cause
-----

At route-final-3's global routing the rule bank registers were clocked at 9.43 ns. Its strip trees had their branch buffers far from their strips: seven level-4 buffers of channel S's tree stood in the band and drove registers in channel S across two rows, and a second-level buffer of channel R's tree stood in channel S and drove buffers in the band and in channel T. Three causes were found.

- About 500 register clock pins stand east of the macro rows, 170 west of them and 90 in the gaps between macros. The strip nearest each pin's height took it, so each strip's tree spanned the rows above and below it, and its branch points fell on macros.
- The tree builder merges the macros and every placement blockage that is not soft into boxes and moves a branch buffer inside a box to the box's edge. The channels' density blockages (40 and 20 %) are not soft, and with them the boxes spanned the stack. Building the tree alone (with the column trees) on route-final-3's placement with the blockages left in put the level buffers of channel S's tree in the band (41 of 41), those of channel R in the band (39 of 45) and those of channel T over the top row (33 of 33). With the blockages taken out the same build put them in their own channels (33 of 33, 32 of 33 and 37 of 37)::

    [INFO CTS-0201] 3 blockages from hard placement blockages and placed macros will be used.
    [INFO CTS-0201] 8 blockages from hard placement blockages and placed macros will be used.

- The leaf placement step moved every clock buffer to the centre of its loads, the trunk repeaters and the taps too, so the trunk left the east channel (repeater 0 at x 1,426 um, y 510 um, planned at x 2,027 um in the band).

grt-final-6 gave the pins beside the rows a west and an east column tree and moved only leaf buffers. grt-final-7 also took the density blockages out while the tree was built. grt-final-8 also gives a clock gate whose registers stand in several strips or columns a copy in each of them: in grt-final-7 the rule stage's request gate in channel R clocked its registers in channel T 1.7 ns late at global routing, and hold missed by 1.95 ns there. 55 copies were made.

Results
-------

Own STA with the fitted wire parasitics of flow/layer_rc.tcl at the slow corner, on the tree's database (placement parasitics) and on the global routing database before any repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-final-3
     - grt-final-6
     - grt-final-7
     - grt-final-8
   * - tap arrivals before their delays (ns)
     - 2.90 to 3.66
     - 2.23 to 3.56
     - 2.16 to 3.41
     - 2.18 to 3.40
   * - register arrivals after the leaf balance (ns)
     - 3.98 to 5.10, mean 4.105
     - 3.73 to 4.77, mean 3.805
     - 3.43 to 4.06, mean 3.528
     - 3.53 to 4.46, mean 3.605
   * - leaf balance buffers
     - 2,530
     - 2,160
     - 728
     - 1,734
   * - setup after the tree (ns)
     - -1.33
     - -1.56
     - -2.27 (one meter path; next -1.03)
     - -1.46 (core reset to meter)
   * - setup after the tree, the tree stage's last repair report (ns)
     - -0.97, TNS -102.6
     - -1.55, TNS -176.5
     - -1.00, TNS -146.2
     - -0.91, TNS -104.3
   * - overflow at global routing (units)
     - 24
     - 20
     - 28
     - 15
   * - setup and hold at global routing (ns)
     - -10.33, -4.23
     - -7.55, -3.04
     - -5.07, -1.95
     - -4.19, -1.57
   * - latest launch clock among the 60 worst setup paths at global routing (ns)
     - 9.43
     - 6.66
     - 6.24
     - 4.08

The first row of setup figures is one STA script run on each tree database; the second is the flow's own report from the last setup repair of the tree stage.

In grt-final-8 the clock no longer sets the worst paths at global routing. The worst setup paths are the rule stage's, unrepaired (for example bank 0's prefix bit 29 to the first-match stream index, -3.83 ns, launch 4.04 ns, capture 3.95 ns), and the worst hold is a level's next index into the next macro's address (-1.57 ns), which the repair would delay. The overflow stands in one column, x 1,382 to 1,397 um, from y 1,217 to 1,425 um across channel T, where a TopMetal1 strap of the core grid (x 1,387.5 um) has via stacks down to every Metal1 rail (Metal2 2, Metal3 6, Metal5 7 units).

grt-final-9: repair with overflow left
--------------------------------------

grt-final-9 took grt-final-8's tree database through global routing, the repair on its parasitics (repair_design, then setup and hold), a detailed placement and a new global routing from the start, since the incremental passes stop on overflow. These are the steps of the reverted commit 2f59293, whose hold repair had not converged on route-final-3's tree; here they ended in 56 minutes (5 threads), and commit 2866a01 puts them in the final revision's flow (``GLOBAL_ROUTE_REPAIR_OVERFLOW``).

.. list-table::
   :header-rows: 1

   * - Figure (own STA, global routing parasitics, slow corner)
     - grt-final-8
     - grt-final-9
   * - overflow (units)
     - 15 (Metal2 2, Metal3 6, Metal5 7)
     - 10 (Metal3 6, Metal5 4), same column in channel T
   * - setup, TNS (ns)
     - -4.19, -1,473.3
     - -2.45, -1,041.2
   * - hold (ns)
     - -1.57
     - -0.17

The repair's own report ended at -1.995 ns of setup and -1.265 ns of hold on the first routing's parasitics, with hold unrepaired at the leaf table's address pins (RSZ-0064), which take the next index from level 6 with the macro clock 0.5 ns early. Of the 60 worst setup endpoints after the new routing, 47 are the rule stage's first match (bank 0's prefix to the matched rule index, -2.45 ns) and 13 the core reset into the meters' charge registers (-2.29 ns).

Rebuild and detailed routing
----------------------------

grt-final-10 is ``make final-layout FINAL_STAGE=grt`` at commit 2866a01 in a clean work folder, from synthesis on (8 threads). Its tree stage and its global routing before the repair gave exactly grt-final-8's figures (1,734 leaf balance buffers, register arrivals 3.533 to 4.460 ns, last setup repair -0.907 ns and TNS -104.3 ns, global routing -4.19 ns, -1.56 ns of hold, TNS -1,473.29 ns, 15 units of overflow), so the flow rebuilds them from the committed files. Its repair with overflow left reported the same setup figures as grt-final-9's (-1.995 ns, TNS -944.1 ns) and was stopped at landing during the hold repair.

route-final-4 is detailed routing of grt-final-9's database (ORFS's own step, 6 threads), started to see whether the router converges on it. Violations after each iteration: 76,982, 41,000, 38,915, 8,318, 3,821 (route-final-3 at 14 threads: 79,784, 43,675, 41,152, 8,098, 4,405). The first iteration ended about 40 minutes after the start and the next four within the following hour. The run was stopped at landing after its fifth iteration.

Not done
--------

None of these layouts was routed to the end (route-final-4 was stopped). The after-tree figures of the meter paths (-1.25 ns, refill of meter 3) and of the tree levels (-1.08 ns, level 4 to level 5) are unchanged by the tree. The register arrivals in grt-final-8 reach 4.47 ns against 4.06 ns in grt-final-7. The late registers are all behind clock gates: those of a copy of meter 2's word gate (4.47 ns) and level 5's key registers (4.29 to 4.33 ns), whose gate takes its clock at a leaf of its strip's tree and adds its own delay and a branch of five levels. Why the copies made this tail longer was not analysed.
