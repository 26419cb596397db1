grt-11 and grt-12: every unit held to its channel, stopped in global routing
============================================================================

Both runs are from the RTL of commit 9eae9be and the flow of commit 7c1f456 or its working tree, with global placement dropping its own buffers (GPL_KEEP_OVERFLOW 0, run grt-10).

grt-11 held only channels T, R and S to regions, as grt-10 did. Timing repair after the tree started from a setup WNS of -6.18 ns, and the worst paths were in the units left outside the regions: the configuration port and the gate list had spread over the band and both vertical channels from the bottom of the die to the top. A copy with timing-driven placement off started from -7.16 ns. Both were stopped.

grt-12 gave the band a region as well, so that every labelled cell had one (channel T 200 um, the band 212 um)::

    unit_regions: channel_T 8674 cells, 233700 um2, 59 % of 394792 um2
    unit_regions: band 14070 cells, 265830 um2, 62 % of 427381 um2
    unit_regions: channel_S 2987 cells, 59338 um2, 40 % of 149443 um2
    unit_regions: channel_R 3063 cells, 71783 um2, 49 % of 147975 um2

Global placement took 924 s, most of it in the virtual repair of its two timing-driven iterations. After the tree, setup repair ended at WNS -2.22 ns and TNS -625 ns with 1,706 hold buffers. Global routing did not converge, and was stopped after 15 iterations.

.. list-table:: Overflow summed over the congestion report's cells
   :header-rows: 1

   * - Run
     - after 5 iterations
     - after 15 iterations
     - setup WNS after the tree
   * - grt-7, no regions
     - 35,929
     - not run
     - -0.94 ns
   * - grt-12, four regions
     - 66,586
     - 65,404
     - -2.22 ns
   * - grt-12's tree, Metal2 and Metal3 adjustments 0.3 at global routing
     - 61,276
     - 64,340 after 10
     - as grt-12

Holding the units to their channels put every crossing between units into the crossing of a macro row. The worst cells of the report lie over rows 1 and 2 between x = 1,000 and 1,200 um (up to 3,851 units in 200 x 100 um). Its 99 nets there are nearly all two-pin nets whose ends stand straight above each other across the rows: the gate list's read word to its logic in the band, the band's gate base registers to the gate list's buffers, the counter words and the root of the register clock tree. The nearest passages are the 30 um gap between the macros at x = 865 um and the east channel from x = 1,597 um. The router did not take either and crossed the macros, where it has no vertical track.

The timing paths after the tree show the same cause: the maintenance bus from the configuration port at the band's west end to the tree top's node registers (-3.14 ns with the flow constraints and propagated clocks), and the gate list's read word into its arithmetic.

More global routing capacity on Metal2 and Metal3 (adjustments 0.3 instead of 0.65 and 0.5) left the overflow nearly unchanged, so the overflow is not a shortage of tracks in the channels but of paths that the router finds round the rows. The regions in this form are not kept. Runs grt-13 (no regions, the new outline, the same global routing adjustments) and grt-14 (regions for channels T and R only, where levels 2 and 3 and the rule stage spread in run grt-7) follow.
