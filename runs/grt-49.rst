grt-49: hierarchical synthesis with the rule stage fenced into channel R (with grt-final-4)
==========================================================================================

grt-49 took the frozen base RTL to global routing with the flow of commit a434078: hierarchical synthesis (SYNTH_HIERARCHICAL=1, SYNTH_MINIMUM_KEEP_SIZE=0), and every cell of the rule stage held to channel R during global placement by a region as wide as the core (``make grt`` in a work folder of its own, 7 threads). grt-final-4 ran the same flow on the final revision of commit 26afccf, beside it. The aim was to keep the first-match path inside one channel, since in eco-54 it crossed both rows of rule banks and the row of level 2 on wires of 370 to 450 fF.

.. image:: grt-49.png

The picture is grt-49's database after global routing. The standard cells are not drawn in it, and its view is offset from the die.

Results
-------

::

    unit_regions: u_rule 3684 cells, 90900 um2 in channel_R, 45 % of 201794 um2
    worst slack max -1.51
    tns max -715.49
    Total          2155337        869213           40.33%            11 /  4 / 850
    global_route: no repair, 809 congested gcells left

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-48 (flat, commit 2270327)
     - grt-49 (hierarchical, rule stage fenced)
   * - setup after the tree, fitted wire parasitics (ns)
     - -1.12, TNS -129.4
     - -1.51, TNS -715.5
   * - global routing overflow (units)
     - 2
     - 850 (Metal4 443), 746 of them in gcells without tracks over the rule banks
   * - setup and hold at global routing, not repaired (ns)
     - repaired
     - -7.24 and -9.27

The fence kept the rule stage in its channel, but the channel is 94 um high and as wide as the core, and every net between the stage and its neighbours in channels T and S has to cross a row of macros, which have no Metal2 or Metal4 tracks. The overflow lies over the rule banks at x 200 to 1,000 um. Within the channel, the first-match path now runs its length three times: from the word select at x 183 um to a compare at x 1,429 um, west through five repeaters to the merge at x 95 um, and east again to the first-match register at x 1,999 um (-1.47 ns). The other worst paths after the tree, the tree top's field to level 2 (-1.54 ns), level 4's word to level 5 (-1.52 ns) and the gate list's step to its time step (-1.51 ns), are worse than in the flat runs, because hierarchical synthesis maps each module alone and optimizes no path across a module's edge.

The first placement of this flow found a fault in the scan stitching: it paired a synchronizer's two stages by the Tcl file rootname of their names, which does not strip a hierarchical name's last level, so no synchronizer was kept in stage order, and check-place failed (``chain 0: synchronizer first stage u_core_reset/u_sync/first_stage$_DFF_P_ feeds more than its next stage``). The stitching now takes the name up to the last separator and kept all five in the second placement. check-place still failed on the utilization after global placement, 38.1 % against 38.3 to 43.5 %, since timing-driven placement had to drop its buffers (GPL_KEEP_OVERFLOW 0).

grt-final-4 ended the tree stage at -3.01 ns (TNS -1,913.1 ns), against -1.58 ns in grt-final-3, and was stopped in global routing. Hierarchical synthesis gives the final revision's meter bank 8,278 cells and 121,388 um², and the final revision 777,621 um² of standard cells against the base's 654,988 um² (18.7 % more). Global placement spread the meter bank along the west channel from the band to channel T.

Both changes were taken out again (commit 612a36b). The flow is flat once more, and the rule stage's path stays as listed in signoff/pending.

Not done
--------

grt-49 was not routed. No other region shape (a shorter stretch of channel R, or the rule stage's registers alone) was tried.
