route-final-7: the final revision with the gate list and reset state fixes
=========================================================================

route-final-7 is ``make final-layout FINAL_STAGE=drt NUM_CORES=7`` in an empty work folder, with the base RTL of commit 710de0b and the meter patches of eco/ (stage inputs as in commit fb2c6b6), run beside route-62. When its detailed routing stage began, the make was stopped and started again with ``FINAL_DETAILED_ROUTE_END_ITERATION=8``, so that the database would be written after iteration 8 and within the session. The stages up to global routing were kept, since their inputs had not changed. A later ``make final-layout`` must be given the same bound, or the drt stage runs again.

Synthesis and placement
-----------------------

Yosys counts 51,097 cells with the 16 SRAMs. The flow's figures::

    after the tree (4_1_cts.log)          worst slack max -1.49   worst slack min 0.03    tns max -776.50
    global routing, before repair         worst slack max -8.11   worst slack min -3.05   tns max -4592.13
    after the repair and a new routing    worst slack max -5.07   worst slack min -1.67   tns max -7119.03

grt-final-10 and grt-final-11, the same flow on the RTL of 9d9d185, read -0.907 ns after the tree, -4.19 and -1.56 ns before the repair and -2.45 and -0.17 ns after it. Global routing left 68 units of overflow before the repair and 144 after the repair and the new routing (Metal2 to Metal5; grt-final-11: 15 and 10). The 100 congested gcells of the last report are spread over channel R's west end (x 0 to 200 um, y 800 to 1,000 um), the band and channel S (x 200 to 1,000 um, y 400 to 600 um) and channel R's middle (x 800 to 1,000 um, y 800 to 1,200 um). The repair took 2 h 16 min (repair_design 13 min, repair_timing 123 min): it inserted 659 buffers for slew, capacitance and fanout, 24 for setup, and only 3 hold buffers for 1,361 endpoints with hold violations. The cause of the worse tree and placement against grt-final-11, for an RTL change of 33 flops and one compare in the gate list, was not analysed.

Detailed routing
----------------

The first iteration ended at 87,968 violations (route-final-5: 76,982) after 26 min at 7 threads.
The router stopped after iteration 8, as bounded, and wrote 5_2_drt.odb, the final revision's first database written by detailed routing:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations
     - Minutes
   * - 0 to 4
     - 87,968, 46,557, 44,486, 8,133, 4,336
     - 26.2, 20.4, 21.2, 15.3, 9.4
   * - 5 to 8
     - 3,177, 2,508, 1,773, 1,354
     - 7.8, 7.3, 9.5, about 6

route-final-5 stood at 1,008 after its iteration 8 (10 threads, grt-final-11's database). The antenna rounds, fill and GDS (``make final-layout FINAL_STAGE=final FINAL_DETAILED_ROUTE_END_ITERATION=8``) were not started, so there is still no GDS, ECO, sign-off or hand-off of the final revision. The violations left were not analysed by place, and no picture was drawn.
