route-final-5: the final revision's detailed routing from a clean global routing (with grt-final-11)
==================================================================================================

route-final-5 is ``make final-layout FINAL_STAGE=final`` at commit 7e03fd2 in the work folder of grt-final-10, whose stages up to the clock tree were still valid. Global routing and its repair ran again there at 8 threads (grt-final-11), and the run was then started again at 10 threads for detailed routing, which found the global routing stage unchanged. The flow of the later commits gives the final revision the same stamps, because none of them changes its inputs or settings.

.. image:: route-final-5.png

The picture is grt-final-11's database after global routing, the input of the detailed routing. The standard cells are not drawn in it, and its view is offset from the die.

Global routing
--------------

grt-final-11 gave exactly grt-final-9's figures, so the repair with overflow left is repeatable from the committed files::

    worst slack max -4.19    worst slack min -1.56    tns max -1473.29     (before the repair)
    worst slack max -2.45    worst slack min -0.17    tns max -1041.17     (after the repair and a new routing)
    Total          2150432        842797           39.19%             2 /  0 / 10

Detailed routing
----------------

The first five iterations repeated route-final-4's counts at 6 threads exactly. The violations after each iteration:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations
   * - 0 to 4
     - 76,982, 41,000, 38,915, 8,318, 3,821
   * - 5 to 9
     - 2,399, 1,774, 1,423, 1,008, 799
   * - 10 to 13
     - 434, 338, 252, 134
   * - 14 to 16
     - 129, 121, 120

An iteration took about 9 minutes from the tenth to the thirteenth. The fourteenth took 49.5 minutes, almost all of it on one thread while the other nine stood idle, and removed only 5 violations, so the router had settled on one hard window. At iteration 13 the violations were shorts (88) and spacing (46), mostly on Metal2::

    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing       43      3      0      0
    Short               45     26      2     15

The router's report after iteration 10 (434 violations) places them in four spots. 223 stand where channel R opens into the west street (x 0 to 250 um, y 900 to 1,000 um), on the meters' nets, among them the leaf clock net of meter 7's word gate copy west of the rows. 110 stand in the east channel beside the row of level 2 and the leaf table (x 1,850 to 2,150 um, y 1,000 to 1,250 um), 65 in channel S near x 300 um, y 550 um, and 17 in the band near x 1,650 um. None of them lies under the TopMetal1 strap at x 1,387.5 um, where global routing left its overflow.

The run was stopped at landing during its seventeenth iteration, after about four hours of detailed routing. The sixteenth had taken 28 minutes for one violation. After ten iterations the count stood at 799, against 1,212 in route-final-3, which had the clock tree of strips alone.

Not done
--------

No database of the detailed routing was written, so the final revision has no GDS, no ECO and no sign-off run yet. The final revision's placement density where channel R meets the west street, where the meters' logic stands, was not changed.
