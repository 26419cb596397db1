grt-21 to grt-28: global routing measured again, pins in the east window, ties and clock leaves by location
============================================================================================================

All runs are from the RTL of commit 9eae9be (unchanged since) with the flow of commit be0f610 and the changes named below. Each was taken through the clock tree and judged by a global routing probe (make grt-probe, flow/global_route_probe.tcl): five overflow iterations, no layer adjustment, the tree's non-default rules taken off. The probe reads the total overflow of the router's final congestion table. The runs before grt-26 were probed with the same commands before they became a make target, and on grt-26's tree both give 12,805. The counts of nets with pins on both sides of a row pair come from a script outside the repository that reads the database.

How earlier runs were judged
----------------------------

The congestion report that earlier records summed lists at most 20,000 edges. The reports of runs grt-12 and grt-16 held exactly 20,000, so their sums (66,586 and 64,898) were lower bounds, and the runs were not comparable by them. The probe on the trees of earlier runs gives:

.. list-table::
   :header-rows: 1

   * - Tree of run
     - Layer adjustment
     - Overflow after 5 iterations
     - Wire (m)
   * - grt-16
     - 0.65 / 0.5 / 0.15 / 0.15 (flow/fastroute.tcl until now)
     - 163,488
     - 8.42
   * - grt-16
     - none
     - 17,729
     - 6.60
   * - grt-7
     - none
     - 16,729
     - 6.68
   * - grt-12 (regions)
     - none
     - 35,032
     - 8.25
   * - grt-15 (regions)
     - none
     - 55,200
     - 8.75

The floorplan stage sources FASTROUTE_TCL, the adjustments stay in the database, and global routing and the placer's routability mode read them. With 0.65 on Metal2 and 0.5 on Metal3 the streets beside the macro rows kept too few tracks, and Metal3 stood at 98 % usage. Run grt-16's own global routing had used a scratch adjustment, which its record did not name. The adjustment is now 0.05 on every layer, the platform's value.

Pins in the east window (grt-21)
--------------------------------

The south edge's 389 pins were spread over the whole edge, so the port registers stood below the macros and the key, the time and the verdict crossed every row over the macros. In grt-21 they stand east of the lowest row, from 1,607 to 2,063 um, 1.17 um apart::

    pins: 389 on the south edge, window east, 1.17 um apart

Nets with pins on both sides of a row pair (south to north) fell from 471, 502 and 574 to 373, 365 and 457. The probe gave 11,456 after five iterations and 9,005 after forty (the wire grew from 6.41 to 7.37 m). Setup after the tree improved from -0.92 to -0.84 ns.

Street buffers (tried, not in the flow)
---------------------------------------

A step before global routing gave each net across a row pair a buffer at the nearest street in each channel that it reaches, so that its trunk ran up the street, within the street's track budget. On grt-16's tree 1,537 nets took 2,687 buffers and the overflow went from 17,729 to 18,001, the wire from 6.60 to 7.73 m. The detours moved the overflow from the macros into the channels next to the streets. On grt-21's tree it was worse than without (11,951 against 10,944). The step was dropped.

Registers held to channels (grt-22)
-----------------------------------

Regions held the registers of the tree, the levels and the leaf stage to channel T, and those of the rule stage to channel R, during global placement. The timing-driven placer stopped in its virtual repair::

    [CRITICAL RSZ-2008] buffering pin input355/X: wire step options empty

input355 buffers ring_in_valid. With the ring ports' nets held out of the repair, the same error came on input337 in another run. Without timing-driven placement the run reached the tree, but legalization with the regions kept failed (DPL-0017 in channel R) until they were removed after global placement, and then the result was the worst of all: setup -4.49 ns (TNS -1,807 ns), nets across the row pairs 737, 1,882 and 1,311, probe 140,269. Holding registers alone leaves the logic between them free, and it spread across the rows.

Adjustment 0.05 and the placer's routability mode (grt-23, grt-24)
------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-21 (0.65 / 0.5)
     - grt-23 (0.05)
     - grt-24 (0.05, routability mode off)
   * - global placement time
     - 5:04
     - 5:20
     - 4:36
   * - cell inflation by the routability mode
     - +30 %
     - +16 %
     - +10 %
   * - setup WNS / TNS after the tree (ns)
     - -0.84 / -13.6
     - -0.68 / -11.3
     - -0.54 / -2.0
   * - hold buffers
     - 1,392
     - 1,124
     - 1,112
   * - probe overflow after 5 iterations
     - 11,456
     - 16,159
     - 18,649

The lower adjustment gave better timing, but the placer, which now saw less congestion, spread the cells less and the overflow rose. Routability mode stays on.

Ties and clock leaves by location (grt-25, grt-26)
--------------------------------------------------

Ties were grouped by the centre of the instance that they drive, and a macro's tied pins all have the macro's centre, so groups of eight pins spread over up to 200 um of a pin edge, where the channel is most crowded::

    tie_local_45_net ... u_decide.u_state_ram.u_macro (332, 511), (530, 511), (526, 511) ...

They are now grouped by pin (commit 7ad2a51). The probe on grt-23's tree went from 16,159 to 14,265, and run grt-25, which has the change in the flow, gave 14,283.

The tree builder moves a buffer that lands on a macro to the nearest free site, so 773 of 1,450 leaf buffers stood more than 50 um from their registers, many in the band or another channel::

    clkbuf_leaf_41_core_clk_regs (470, 217) -> u_config.acknowledge_data[14] (502, 576) ...

post_cts.tcl now puts each leaf buffer at the centre of its sinks before legalization (flow/clock_leaves.tcl, commit 3538fd1). Run grt-26 has it.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-25
     - grt-26
   * - setup WNS / TNS after the tree (ns)
     - -0.82 / -13.3
     - -0.83 / -18.5
   * - hold buffers
     - 1,261
     - 1,295
   * - probe overflow after 5 iterations
     - 14,283
     - 12,805
   * - wire (m)
     - 6.03
     - 5.93
   * - make check-clock
     - not run
     - passes (SRAM offset 0.417 ns, port registers 3.316 to 3.510 ns against 3.458 ns)

Run grt-25 also went through the flow's own global routing. After 30 iterations with overflow the router took the non-default rule off a clock net and started its 30 iterations again, net by net, and the run was stopped.

The rule stage held to channel R (grt-27)
----------------------------------------

In grt-25 the rule stage's registers stood in channel T (its key register at a height of 1,280 um, the prefix registers of banks 0 and 1 at 1,200 um), so the banks' words crossed rows 5 and 6 to reach the matchers. Run grt-27 held the stage's 811 registers and clock gates to channel R during global placement, on the flow of grt-26; with one region the timing-driven placer ran through. The nets across rows 5 and 6 rose from 482 to 1,064, because the key and the logic between the key and the matchers now crossed instead, the probe gave 23,406 against 12,805, and setup fell to -1.69 ns (TNS -147.8 ns). The region is not in the flow.

The placer's adjustment and the router's (grt-28)
-------------------------------------------------

The probe on grt-21's tree, with ties and leaf clock buffers moved as in grt-26 by the same scripts, gave 9,533 against grt-26's 12,805: the placer that saw 0.65 and 0.5 had spread the cells more. Run grt-28 therefore sets those adjustments again at the floorplan stage, for the placer, and global routing sets 0.05 in its own hook (flow/global_route_layers.tcl, commit 250be7c).

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-26
     - grt-28
   * - cell inflation by the routability mode
     - +16 %
     - +30 %
   * - setup WNS / TNS after the tree (ns)
     - -0.83 / -18.5
     - -1.01 / -58.0
   * - hold buffers
     - 1,295
     - 1,652
   * - probe overflow after 5 iterations
     - 12,805
     - 9,388
   * - make check-clock
     - passes (offset 0.417 ns)
     - passes (offset 0.410 ns, port registers 3.708 to 3.994 ns against 3.844 ns)

Routing is the blocker, so the flow takes grt-28's settings and its 0.18 ns of setup. With 40 iterations the probe on grt-26's tree went from 12,805 to 7,333; grt-28's was not run that long.

What remains
------------

Overflow is still 9,388 after five iterations (grt-28), most of it vertical over the macro rows. The rule stage's matchers stand in channel T, so the banks' words cross rows 5 and 6, and holding the stage to channel R only moved the crossing to the key (grt-27). The configuration port stands in the west street at the height of channel S, and its maintenance and acknowledge buses run from there along the channels. Detailed routing was not started.

.. image:: grt-21.png
   :width: 420

Placement after the tree of run grt-21.
