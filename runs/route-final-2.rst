route-final-2: the final revision to detailed routing, stopped there
====================================================================

route-final-2 ran ``make final-layout`` of commit 50e3b4f (the first meter patch, with the single-cycle charge) in a worktree of its own, 6 threads, on the base's floorplan scripts and the fitted wire parasitics. It was started to give the final revision its first routed layout and sign-off.

.. image:: route-final-2.png

The picture is the database after global routing. Its view is offset from the die and leaves out part of the band.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-final-1 (9a42c88)
     - route-final-2 (50e3b4f)
   * - utilization after global placement (check-place)
     - not recorded for this database
     - 49.0 % (942,359 um²)
   * - setup after the tree, own STA (ns)
     - -2.38, TNS -978.9 (platform wire parasitics)
     - -2.91, TNS -1,541.5 (fitted wire parasitics); 986 hold buffers
   * - global routing overflow (units)
     - 18
     - 45 (29 congested gcells)
   * - setup and hold at global routing, not repaired (ns)
     - -6.22 and -2.87
     - -5.87 and -1.34

Global routing left overflow, so its repair was skipped (``global_route: no repair, 29 congested gcells left``). Detailed routing reached no violation after 15 iterations (67,436 at the first), and antenna repair then inserted 681 diodes. The passes after that stood between 1 and 14 violations from their 17th iteration on, shorts on Metal4 and Metal5, with single-threaded stubborn passes of about five minutes, and ended at the router's last iteration, 3 hours later, with one violation left. The next antenna check found 47 nets, repair inserted 135 diodes, and the third routing went from 5,336 violations to 56 in about 20 minutes. The run was stopped there at landing, so the final revision has no routed database and no sign-off.

Cause and next step
-------------------

The first detailed routing converged; the 681 diodes, against 33 to 113 in the base's ECO rounds, follow from the long unrepaired nets of a layout that misses timing by 5.9 ns at global routing. The meter patch of commit 26afccf takes the tree stage from -2.91 to -1.58 ns (grt-final-3), but with both meter patches the final revision places at about 49 % before the tree, beyond what the outline allows for 52 % after growth, and global routing overflows. Its density inside the shared outline has to come down before another routing run. Whether the first iterations after antenna repair would have ended clean was not seen.
