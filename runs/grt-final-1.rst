grt-final-1: the final revision to global routing
=================================================

grt-final-1 is the first layout run of the final revision: the frozen base RTL with the meter patches of eco/ (``make final-layout FINAL_STAGE=grt``, commit 9a42c88), on the base's floorplan scripts, so with the same outline, rows and pins as route-45. Placement, the clock tree and global routing ran on 6 threads.

.. image:: grt-final-1.png

The picture is the database after global routing. Its view is offset from the die and leaves out the south band.

Results
-------

Global routing ended with 18 units of overflow after 40 extra rounds, all in channel R beside the west street (x = 180 um) and the gap between the rule banks (x = 1,534 um), so the repair at global routing was skipped::

    Total          2155337        834205           38.70%             3 /  1 / 18
    worst slack max -6.22
    worst slack min -2.87
    tns max -2864.03
    global_route: no repair, 18 congested gcells left

.. list-table::
   :header-rows: 1

   * - Figure
     - route-45 (base)
     - grt-final-1
   * - utilization, cells over core less macros (check-place)
     - not measured at this stage
     - 54.9 % (1,055,188 um²), against 52 %
   * - setup after the tree, own STA, placement parasitics (ns)
     - -0.81, TNS -31.6
     - -2.38, TNS -978.9
   * - endpoints that miss after the tree
     - 120
     - 1,150
   * - hold buffers of the tree's repair
     - not counted
     - 1,738
   * - global routing overflow
     - 0
     - 18 (channel R)
   * - setup and hold at global routing (ns)
     - -1.97 and -0.33 before the repair
     - -6.22 and -2.87, not repaired

The worst paths after the tree run from ``u_decide.meter_select`` through the selected meter's level, rate and burst and the charge arithmetic into all eight buckets (``u_meter.gen_meter[*].bucket``, 295 endpoints). The rest of the block is worse than in the base as well: 318 endpoints in the gate list, 124 in the rule stage, 101 in the configuration port and 75 in the time-of-week divider. The meters add about 170,000 um² of cells in flops, so the final revision stands at 54.9 % instead of 52 %, and the base's logic is spread further.

Not done
--------

The final revision is not routed. The charge path needs the selected meter registered ahead of the charge cycle in the meter patch, which the specification's meter timing (edges 2D + 7 to 2D + 9) has to allow, and the final revision's density needs the cell area measured again against the outline. Neither was tried in this run.
