Outline for the base and the final revision
===========================================

The outline is set from run grt-32, the first with the maintenance relays and the balanced clock tree, and checked on run grt-34, the first in the new outline. Utilization here is the plan's definition: placed standard-cell area, tap and tie cells included, over the core area less the macro footprints (make utilization, flow/utilization.tcl, on the database after the tree and hold repair).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - base cell area after the tree and hold repair in the old outline (grt-32)
     - 895,878 um2, 52.7 % of the old core (2,067.84 x 1,474.20 um)
   * - floorplan-stage cell area and flops of the same run
     - 656,789 um2, 6,928 flops
   * - growth from the scan netlist to the repaired tree (grt-32)
     - 18.3 %, with 4 points added for the repair at routing
   * - placed area that the floorplan script assumes
     - 926,239 um2
   * - macro area, 16 SRAMs
     - 1,347,888 um2
   * - core of the new outline (die 2,144.1 x 1,532.1 um)
     - 2,141.28 x 1,527.12 um, 3,269,992 um2
   * - base cell area after the tree and hold repair in the new outline (grt-34)
     - 875,463 um2, 45.5 %
   * - base with the assumed routing repair
     - 926,239 um2, 48.2 %
   * - final revision, estimate: that base grown by 2,500 of about 30,500 cells (8.2 %)
     - 1,002,190 um2, 52.1 %

The final revision's meters are not built, so its area is an estimate, scaled from the base's measured area per cell. Detailed routing has not run, so the repair at routing is the assumed 4 points, not a measurement. After the tree alone the final revision would stand at 49.3 % (estimate).

The row stack fits the core: 867.84 um of macros, channels of 189.58 um (T), 104.24 um (R) and 120.07 um (S), three back-to-back gaps of 29.93 um in all and a band of 215.46 um, above its 180 um floor. Channel S had 104.95 um and the band 230.58 um until run route-45, which moved 15 um from the band to channel S to clear global routing's overflow there. The outline was fixed with the RTL freeze (specification, section RTL freeze).

Measured on the routed base and the synthesized final revision
----------------------------------------------------------------

The first routed base (run route-36) takes 860,960 um² of cells, 44.8 % of the core less the macros, below the base's estimate of 48.2 %: the clock trunk left fewer balance and hold buffers than grt-34's tree (1,465 and 715 against 3,276 and 1,291). The area grew by 31.1 % from the floorplan stage (656,789 um²) to the routed database.

The final revision's RTL now exists (the meter patch in eco/). Its flow synthesis gives 49,718 cells against the base's 40,931 (8,787 more, with buffers), 679 more flops, and 772,544 um² of cells against 656,691 um² (17.6 % more), far above the estimate of 2,500 cells. The meter bank alone maps to 5,421 cells, most of them for the refill of every bucket at every edge. Grown by the base's measured 31.1 %, the final revision would take about 1,013,000 um², 52.7 % of the core less the macros (estimate: the final revision has not been placed). The outline is therefore kept: it gives the final revision about 52 % as specified, and the base's figure below 48 % follows from the meters being larger than estimated.

Earlier outline
---------------

Runs grt-3 to grt-33 used a die of 2,070.4 x 1,479.4 um, set from run grt-3's growth of 28 % on an area measured before the configuration port's relays and the clock balance. In run grt-16 it gave the base 47.3 % after the tree and the final revision 51.2 % by estimate. The relays (about 450 flops) and their repair, and the balance buffers of the clock tree, took the base to 52.7 % in grt-32, and placement in that outline failed check-place's bar before the tree (44.7 % against 38.3 to 43.5 %).
