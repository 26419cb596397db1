route-final-8: the final revision with the base's pins, through the clock tree
==============================================================================

route-final-8 is ``make final-layout FINAL_STAGE=grt NUM_CORES=8`` at commit 51df1fd, the first layout of the final revision whose south-edge pins are placed from the base's row plan. The floorplan stage was run in a scratch folder with the synthesis results of route-final-7 (unchanged inputs) and copied in. The run was stopped in the repair at global routing, at landing.

.. image:: route-final-8.png

The picture is the database after the clock tree, which shows the macro rows 60 um apart (the standard cells are not drawn and the view is offset from the die).

The floorplan's signal pins are the base's, pin for pin, and the base's floorplan database is byte for byte the one of route-62 (both compared in a scratch run of the floorplan stage). check-place on the global placement passes the pin targets (order, edges, layers) and reads 50.0 % utilization before the clock tree (960,349 um² of cells), against 48.9 to 49.4 % in earlier runs of the final revision. The global routing probe (five rounds, no layer adjustment) on the global placement reads 3,701 units of overflow, against 3,792 for route-final-7 and 3,403 for route-final-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-final-7 (pins moved)
     - route-final-8 (base's pins)
   * - after the tree: setup, TNS, hold (flow)
     - -1.49 ns, -776.5 ns, +0.03 ns
     - -1.51 ns, -649.2 ns, +0.03 ns
   * - global routing before its repair: setup, TNS, hold
     - -8.11 ns, -4,592.1 ns, -3.05 ns
     - -6.66 ns, -3,435.5 ns, -1.61 ns
   * - global routing overflow before the repair
     - 68 units
     - 76 units

The placement with the base's pins is as hard to route as route-final-7's, and both are well behind grt-final-11 (-0.907 ns after the tree, 15 units before the repair), which had the frozen RTL. The repair at global routing was stopped at landing, so there is no routed database of this run. Of the 76 units left before the repair, 46 lie where channel R meets the west street (x 0 to 200 um, y 800 to 1,000 um), the hot spot of the meters' nets in route-final-5's detailed routing too, 18 in channel R's middle (x 800 to 1,000 um) and the rest in channel R further east and in the east channel (final congestion report of the global routing). The frozen RTL through global placement (grt-final-14)
-----------------------------------------------------

grt-final-14 is ``make final-layout FINAL_STAGE=place NUM_CORES=12`` at commit 27645f4, the frozen RTL with the meter patches, in an empty work folder. Yosys counts 51,636 cells (the current RTL 51,097). The probe on its global placement reads 3,403 units, exactly route-final-5's figure, so that placement is rebuilt from the committed files, and the worse placements of route-final-7 and route-final-8 (3,792 and 3,701) come with the RTL of e4e7339 and 710de0b. Whether the changed gate list logic itself stands in the congested places, or the changed netlist only moves the placer onto another solution, was not analysed.
