grt-15 and grt-16: regions without the gate list, and the flow of grt-7 again
==============================================================================

Both runs are from the RTL of commit 9eae9be and were stopped after 10 iterations of global routing. They are the first with the port register clock balance after the tree (flow/port_clock_balance.tcl).

grt-15 held channels T, R and S and the band to regions as grt-12 did, with channel T 200 um and the routing adjustments of grt-13, but left the gate list free, so that it could stand in the vertical channels beside its SRAM instead of being packed into the band. grt-16 repeated the flow of run grt-7 (channel T 190 um, no regions, the stock routing adjustments) on the current RTL, which differs from grt-7's by the split arithmetic of the gate list (commit 7424bbd).

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-7
     - grt-15
     - grt-16
   * - setup WNS after the tree (ns)
     - -0.94
     - -3.58
     - -0.92
   * - setup TNS after the tree (ns)
     - -42.0
     - -2,229
     - -20.3
   * - hold buffers
     - 1,731
     - not read
     - 1,411
   * - overflow after 5 iterations, summed over the report
     - 35,929
     - 76,631
     - 64,898
   * - after 10 iterations
     - not run
     - 84,569
     - 69,654
   * - make check-clock
     - fails (port registers 3.59 to 4.27 ns)
     - passes (4.134 to 4.411 ns against a mean of 4.270 ns)
     - passes (3.633 to 3.953 ns against a mean of 3.774 ns)

grt-16 did not reproduce grt-7's overflow: with the same floorplan and flow settings and a slightly different netlist it had 81 % more. Over runs grt-7 to grt-16 the overflow after 5 iterations ranged from 35,929 to 105,355, and no floorplan, region or routing setting brought it near zero. Detailed routing was not started in any of them.

The flow in the repository is that of grt-16: no placement regions, channel T 190 um, and the port register clock balance, which passed make check-clock on the trees of grt-15 and grt-16 (and on grt-13's tree, where it was first tried outside the flow). The check itself had counted the header's clock gate as a port register, because it has a clock pin, and it now leaves clock gates out. Run grt-7's failing figure was measured with that count.
