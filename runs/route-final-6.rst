route-final-6: the final revision's detailed routing with a bound on its iterations
====================================================================================

route-final-6 is ``make final-layout FINAL_STAGE=final`` at commit e3a616b, in the work folder of route-final-5, whose stages up to global routing were still valid (grt-final-11's database). Commit e3a616b stops detailed routing after its iteration 14 (DETAILED_ROUTE_END_ITERATION), so that the database is written with the violations left and the GDS, the ECO stage and sign-off can run. Detailed routing ran at 11 threads.

First detailed routing
----------------------

The counts repeat route-final-5's exactly (10 threads), so the router's result does not depend on the thread count here:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations
     - Minutes
   * - 0 to 4
     - 76,982, 41,000, 38,915, 8,318, 3,821
     - 13.8, 10.5, 11.0, 9.6, 7.5
   * - 5 to 9
     - 2,399, 1,774, 1,423, 1,008, 799
     - 5.1, 5.9, 5.6, 9.7, 19.5
   * - 10 to 14
     - 434, 338, 252, 134, 129
     - 9.4, 9.7, 13.1, 9.2, 48.1

Iteration 14 again ran almost entirely on one thread. The router took 11,366 s in all. Of the 121 violations of route-final-5's iteration 15, 108 lay within 250 um of where channel R meets the west street, at the south-west corner of rule bank 0 (x 160 to 180 um, y 974 to 978 um). There, shorts on Metal5 just inside the macro's edge join long nets from buffers in channel T to the meters' registers in channel R, and Metal2 and Metal3 shorts and spacing faults lie on the meters' own nets.

Antenna repair
--------------

The router's antenna check then found 398 violations, and the repair inserted 649 diodes. Every round of antenna repair routes again with the same bound, and the second detailed routing started from 27,368 violations:

    [INFO GRT-0012] Found 398 antenna violations.
    [INFO GRT-0015] Inserted 649 diodes.
    [INFO DRT-0199]   Number of violations = 27368.

Its later counts:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations
     - Minutes
   * - 1 to 4
     - 5,376, 4,471, 1,765, 1,231
     - 2.7, 2.0, 6.1, 6.3
   * - 5 to 8
     - 1,032, 949, 809, 687
     - 8.7, 7.5, 6.7, 6.9
   * - 9 to 12
     - 596, 477, 388, 371
     - 17.7, 10.7, 16.4, 21.3

From iteration 9 on the router's CPU time about equalled its elapsed time, so it again worked mostly on one thread. The run was stopped at landing in iteration 13 of the second routing, after 5.3 hours, and again no database was written.

The stock step writes no database between the first detailed routing and the antenna rounds, so three hours of routing were lost with the stop. Commit c5b3e9d splits the stage: ``make drt`` runs the first detailed routing alone (flow/detail_route.tcl) and writes 5_2_drt.odb, and ``make route`` runs the antenna rounds from it (flow/antenna_route.tcl) and the fill. The antenna script was run once on route-45's routed database, which has no antenna violation: detailed routing on the loaded wires ended its first iteration with 0 violations and the database was written. The script's diode path, where the repair inserts diodes, has not been run. The first script was run on route-45's global routing with DETAILED_ROUTE_END_ITERATION=0 (4 threads): it stopped after iteration 0 at 49,047 violations and wrote 5_2_drt.odb.

Antenna repair on the global routes (grt-final-13)
---------------------------------------------------

The stock global routing step repairs antennas on the global routes, and the project's own script does not. A scratch session on grt-final-11's database routed globally again (-2.67 ns setup, +0.01 ns hold with global routing parasitics), found 411 net and 454 pin violations, and inserted 278 diodes after two passes. The incremental global routing of the 2,693 nets around them then stopped after about 25 minutes::

    [INFO GRT-0009] rerouting 2693 nets.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So the final revision cannot take its diodes at global routing while overflow is left, and the repair stays after detailed routing.

Channel R's west mouth (grt-final-12)
-------------------------------------

A soft blockage of 20 % at channel R's west mouth, like the ones at channel S's mouths, was tried on the final revision through global placement (commit 61c7cd3 with a scratch copy of flow/macro_place.tcl, 4 threads). Cell density in the window x 0 to 250 um, y 880 to 975 um fell from 0.53 to 0.36, but the placer's routability inflation rose from 11.7 % to 28.3 %, and the global routing probe (five rounds, no layer adjustment) on the two placements read 4,782 units of overflow against 3,403 for route-final-5's placement. At the mouth itself the overflow moved into the west street and did not fall. The blockage was not kept.

The base with the repair despite overflow (grt-61)
--------------------------------------------------

grt-61 is ``make grt`` of the base at commit 636b6cc with GLOBAL_ROUTE_REPAIR_OVERFLOW=1, on grt-59's tree (4 threads), to see whether the final revision's repair with overflow left serves the base too. It does not:

.. list-table::
   :header-rows: 1

   * - Global routing
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
   * - before the repair
     - -3.45
     - -515.69
     - -0.19
     - 2
   * - after the repair and a new routing
     - -2.68
     - -402.77
     - -0.71
     - 3

The setup repair held near -2.6 ns on the rule stage's first match (u_rule.match_bank[1]) for its whole run of 738 s, and the hold repair ended with RSZ-0064. The base's flow keeps its default.

The ECO stage
-------------

Commit 636b6cc makes the ECO stage's incremental routing take the wires off every net named in detailed routing's violation report, so that such nets are routed again from the start rather than repaired in place. Its parser was run on route-final-5's report of iteration 15 (121 violations on 62 signal nets) and stopped, as it must, on a copy with a line of another form. Commit 61c7cd3 lets the final revision's ECO stage extract its parasitics with its own sign-off configuration. Neither has run on a routed database of the final revision yet.

Not done
--------

No database of the final revision's detailed routing was written, so its GDS, ECO stage and sign-off did not run, and signoff/pending keeps its rows. The next run starts from grt-final-11's global routing with ``make final-layout FINAL_STAGE=drt``, which commit 8b525d5 bounds at iteration 13, and its database is kept if the antenna rounds are stopped. Neither the DRC hot spot at the south-west corner of rule bank 0 nor the 398 antenna violations after detailed routing has a fix yet. The picture of the input database is route-final-5's (runs/route-final-5.png), since grt-final-11's global routing is the input of both runs.
