Outline for the base and the final revision
===========================================

The outline is set from the cell area measured after the clock tree and its repair in run grt-16 (flow of commit 9eae9be with the port clock balance), the last stage that every run reached. Utilization here is the plan's definition: placed standard-cell area, tap and tie cells included, over the core area less the macro footprints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - base cell area after the tree and hold repair (grt-16, from the database)
     - 803,924 um2
   * - macro area, 16 SRAMs
     - 1,347,888 um2
   * - core of the repository's outline (die 2,070.4 x 1,479.4 um)
     - 2,067.84 x 1,474.20 um, 3,048,410 um2
   * - base utilization in that core
     - 47.3 %
   * - final revision, estimate: the base grown by 2,500 of about 30,500 cells (8.2 %)
     - 869,819 um2
   * - final utilization in that core, estimate
     - 51.2 %
   * - core that gives the final revision 52 % at 1.4:1
     - 2,056.4 x 1,468.9 um (3,020,618 um2), where the base is at 48.1 %

The final revision's meters are not built, so its area is an estimate, scaled from the base's measured area per cell. Detailed routing has not run, and its repair will add to both figures.

The row stack fits both cores. In the repository's core it takes 868.0 um of macros, channels of 190 um (T), 82 um (R) and 82 um (S), three back-to-back gaps of 10 um and a band of about 222 um. The smaller core would take 5.3 um from the band, which leaves it above its 180 um floor.

The repository keeps the larger outline for now, 0.8 points below the final revision's 52 %, because global routing does not yet converge in it (runs grt-7 to grt-16) and a smaller core would take routing room from the vertical channels. The outline is fixed at RTL freeze, which has not been declared.
