grt-final-3: the final revision with the three-cycle meter charge, to global routing
====================================================================================

grt-final-3 took the final revision of commit 26afccf, whose meter patch spreads the charge over three cycles, to global routing on the base's floorplan scripts (``make final-layout FINAL_STAGE=grt`` in a work folder of its own, 3 threads). route-final-2 is the same flow on the earlier meter patch (commit 50e3b4f).

.. image:: grt-final-3.png

The picture is the database after global routing. Its view is offset from the die and leaves out part of the band.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-final-2 (50e3b4f)
     - grt-final-3 (26afccf)
   * - utilization after global placement (check-place, cells over core less macros)
     - 49.0 % (942,359 um²)
     - 49.4 % (949,595 um²)
   * - setup after the tree, own STA, placement parasitics (ns)
     - -2.91, TNS -1,541.5
     - -1.58, TNS -427.8
   * - global routing overflow (units)
     - 45 (29 congested gcells)
     - 1,139 (Metal2 196, Metal3 313, Metal4 558, Metal5 72)
   * - setup and hold at global routing, not repaired (ns)
     - -5.87 and -1.34
     - -6.34 and -1.83

The meter change took 1.3 ns off the worst path after the tree, which is now the per-meter refill (bucket to bucket), and 1,114 ns off TNS. Global routing demand rose from 38.3 % to 41.2 % of the tracks, and the overflow sits in the rows of gcells at y 900 to 1,100 um between x 200 and 900 um, beside the rule banks. Both revisions are placed at about 49 % before the tree, against 43 to 45 % that the final revision's 52 % implies after growth, so the final revision's logic does not fit the shared outline at its planned density, and global routing cannot repair with overflow left.

Not done
--------

Not routed. A form of the refill with a registered threshold (burst minus rate), whose compare runs beside the add, passed the final revision's function groups but read worse in the synthesized netlist (+0.84 against +1.47 ns into the buckets, with ideal clocks) and was not taken. The congestion beside the rule banks was not analysed further.
