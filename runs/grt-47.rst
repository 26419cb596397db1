grt-47: functional loads taken off hold buffers
===============================================

grt-47 reran the clock tree and global routing of the frozen RTL from route-45's placement, with one addition to flow/post_cts.tcl: after the hold repair, every load other than a scan input was moved from the output of a hold buffer that also fed a scan input back to the buffer's input net, and hold was repaired once more. The run used 6 threads. The addition was not kept.

.. image:: grt-47.png

The picture is the database after global routing. Its view is offset from the die and leaves out part of the band.

Cause
-----

In route-45 the tree's key register fed level 2's compare through a delay cell of 0.95 ns, which the hold repair had put in front of a scan input on the same net (hold27280, a sg13g2_dlygate4sd3_1). The path missed by 0.66 ns after the tree and was the second worst::

    u_tree.key_data[2]$_SDFF_PP0_/Q -> gen_level[2].u_level.capture_index[7]$_SDFF_PP0_/D   -0.662
         2    0.045    0.261    0.953    5.576 v hold27280/X (sg13g2_dlygate4sd3_1)

The buffer's loads were the scan input of ``gen_level[2].u_level.key_data[23]`` and the placement buffer in front of the compare. Hold slack through it was 1.08 ns (slow) and 0.13 ns (fast) to the scan input, and 3.48 ns (slow) to the macro. Of route-45's 937 hold buffers at the tree, 241 fed only scan inputs, 664 only other pins and 32 both.

Results
-------

The step moved 41 loads and the second hold repair added 33 buffers::

    post_cts: 41 functional loads moved in front of hold buffers
    [INFO RSZ-0032] Inserted 33 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-45
     - grt-47
   * - setup after the tree, own STA, placement parasitics (ns)
     - -0.81, TNS -31.6, 120 endpoints
     - -0.81, TNS -25.2, 108 endpoints
   * - global routing overflow
     - 0 after 14 rounds
     - 0
   * - setup at global routing, before and after the repair (ns)
     - -1.97, then -1.49, TNS -89.6
     - -2.19, then -1.52, TNS -156.0
   * - hold at global routing, before and after the repair (ns)
     - -0.33, then +0.03
     - -0.75, then -0.25

The key path left the list after the tree, and 6.4 ns of TNS went with it, but at global routing both setup and hold came out worse than route-45's. The hold repair there ended at +0.031 ns and the incremental routing after it brought hold back to -0.25 ns. The run does not show the step to be a gain at global routing, so flow/post_cts.tcl keeps the stock hold repair. The hold misses at global routing were not analysed.
