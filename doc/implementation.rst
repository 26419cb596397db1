===================================================
Chabazite-CLS floorplan, clocking and power
===================================================

Chabazite-CLS is hardened flat as one block of 2,144.1 x 1,532.1 um, long edge south. Its sixteen SRAM macros stand in seven horizontal rows. Six of them face each other in pairs across three logic channels (T, R and S), and the southernmost faces a band of port logic along the south edge. The rows end short of the east edge, leaving a vertical channel for the hops between channels. The figures below are derived from the architecture, from the kit's views (the SRAM LEF and Liberty files, the standard-cell Liberty and the technology LEF) and from the floorplan script. Figures that rest on an estimate are marked as estimates, and each is replaced by the figure of the run that measures it, as recorded in the run records.

Outline
=======

The utilization is the placed standard-cell area over the core area less the macro footprints. The final revision must reach 52 % in the same outline as the base. Its meters add about 2,500 cells to some 30,500, about 8 % (an estimate that takes cell count for area), so the base is placed at 52 / 1.08, near 48 %. The sign-off figure ``utilisation_pct`` counts the macros as well, and a base at 48 % reads about 70 % there, so the project's own script (flow/utilization.tcl) computes the figure used here.

The floorplan script (flow/floorplan.tcl) computes the outline from the measured cell area, and the flow takes the die and core areas from it. The core holds the macros and the placed cells at 48 %, and an aspect ratio of 1.4:1 sets its sides:

   A\ :sub:`core` = A\ :sub:`macro` + A\ :sub:`placed` / 0.48

   A\ :sub:`placed` = (A\ :sub:`synth` + 14.5 um² x N\ :sub:`flop`) x (1 + g)

   H\ :sub:`core` = (A\ :sub:`core` / 1.4)\ :sup:`1/2`, W\ :sub:`core` = 1.4 x H\ :sub:`core`

The scan term is the growth of each flop from ``sg13g2_dfrbpq_1`` (12.96 um wide) to ``sg13g2_sdfrbpq_1`` (16.80 um), times the row height of 3.78 um. *g* is the growth through placement, the clock tree and repair. The die adds a margin of 1 um on each side and is rounded up to 0.1 um. The grid has no ring, so the margin holds nothing else. The floorplan stage then snaps the core to whole sites (0.48 um) and rows.

.. list-table:: Outline inputs
   :header-rows: 1
   :widths: 40 20 40

   * - Input
     - Value
     - Source
   * - A\ :sub:`macro`, 16 macros at ``TREE_DEPTH`` 7
     - 1.348 mm²
     - LEF sizes, table Macros
   * - A\ :sub:`synth`, cell area at the floorplan stage before ties and scan replacement, without the ABC buffers
     - 527,400 um²
     - run grt-3
   * - N\ :sub:`flop`
     - 6,450
     - run grt-3
   * - *g*
     - 32 %
     - run grt-3 measured 28 % from the scan netlist to the repaired tree (629,812 to about 805,000 um²), with 4 points more for the repair at routing
   * - Utilization
     - 48 %
     - this section
   * - Aspect ratio
     - 1.4
     -
   * - Core margin
     - 1 um
     -

.. list-table:: Macros
   :header-rows: 1

   * - Master
     - Count
     - Size (um)
     - Area (um²)
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 5
     - 596.48 x 118.78
     - 354,249
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - 416.64 x 118.78
     - 49,488
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 6
     - 784.48 x 118.78
     - 559,083
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - 702.83 x 136.97
     - 385,067

.. list-table:: Outline as computed by the floorplan script
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - A\ :sub:`placed`
     - 0.926 mm²
   * - A\ :sub:`core` from the formula
     - 3.278 mm²
   * - Die
     - 2,144.1 x 1,532.1 um
   * - Core, after snapping
     - (1.44, 3.78) to (2,142.72, 1,530.90), 2,141.28 x 1,527.12 um
   * - Utilization of the snapped core
     - 48.2 %

Each 0.01 mm² of placed cells moves the core by about 7 um in width and 5 um in height. Below about 0.74 mm² of placed cells the formula gives a core too low for the row stack, at which the script stops (section Row stack), and too narrow for the traffic estimated beside row 6 (section Rows and the east channel). The outline is fixed at RTL freeze.

The plan estimated the outline at 2,130 x 1,520 um, with the core height set by the row stack and 0.80 mm² of synthesized cells (estimate). The measured area was smaller. Run grt-2 was made with a die of 2,000.0 x 1,429.1 um derived from an earlier measurement and a lower growth, and its repaired tree stood at 51.9 % against the 48 % target. Run grt-3 was made with a die of 2,039.5 x 1,457.4 um, drawn with the growth of run grt-2 rounded up to 25 %. Its tree and repair grew the scan netlist by 28 %, and that growth set the outline of runs grt-3 to grt-33, 2,070.4 x 1,479.4 um. With the maintenance relays and the balanced clock tree, run grt-32 measured 895,878 um² after the tree, 52.7 % of that core. The outline above comes from grt-32: 656,789 um² of cells at the floorplan stage, 6,928 flops, and a growth of 18.3 % from the scan netlist to the repaired tree with 4 points more for the repair at routing.

Row stack
=========

Rows face each other in pairs across a channel, so that every pin edge of a macro is on a channel or on the band. R0 rows have their pins on the south edge and MX rows on the north edge (the signal pins are on Metal2 along y = 0 of each macro). The edges that meet back to back carry no pins, and 10 um between them holds the 5 um halo of each row.

.. list-table:: Row stack, north to south, as built
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Height (um)
     - Content
   * - Row 7, R0
     - 118.78
     - tree levels 4, 5 and 6, west to east
   * - Channel T
     - 189.58
     - levels 0 and 1, level compares and key registers
   * - Row 6, MX
     - 118.78
     - tree levels 3 and 2, leaf table, west to east
   * - Gap
     - 9.74
     -
   * - Row 5, R0
     - 118.78
     - rule banks 0 and 1
   * - Channel R
     - 104.24
     - leaf word to banks, four matchers, first-match merge
   * - Row 4, MX
     - 118.78
     - rule banks 2 and 3
   * - Gap
     - 9.74
     -
   * - Row 3, R0
     - 118.78
     - schedule, gate control list
   * - Channel S
     - 120.07
     - window, gate and recovery read-modify-write
   * - Row 2, MX
     - 136.97
     - stream state 0 and 1
   * - Gap
     - 10.45
     -
   * - Row 1, R0
     - 136.97
     - stream state 2 and 3 (counters)
   * - South band
     - 215.46
     - port registers, time-of-week, gate stepper, counter updates, verdict, ring node and configuration port at the west end
   * - Total
     - 1,527.12
     - 867.84 of macros, 413.89 of channels, 29.93 of gaps, 215.46 of band

The script sets the channels at 190 um (T), 120 um (S) and 105 um (R) and the gaps at 10 um. Row 7 is flush with the top of the core, and every row below it is placed on the 3.78 um row grid, so each channel and gap comes within half a row of its figure. The band takes what is left of the core height, and the script stops if it falls below 180 um. In row 6 level 3 stands at the west end, under level 4, and the leaf table at the east end, under level 6, so that each level's compare drives the next SRAM straight across channel T. In run grt-3, with levels 2 and 3 the other way round, the compare from level 3 into level 4 ran 600 um along the channel and was the worst path. The plan had channels of 250 and 130 um and a band of about 110 um for an estimated 96,000 um² of band logic. The band's logic came out at about twice its estimate, so the band is about twice the planned height. Channels S and R were 82 um until run grt-33, and the last overflow of global routing lay in channel S and on the nets between S and R (run grt-32), so they take the height that the outline of run grt-34 adds. Taking that room from channel T instead left the tree's logic too little space (run grt-30). With the frozen RTL and its clock tree, global routing again ended with overflow in channel S, horizontal and about 7 % over the tracks at the mouths of the streets that cross rows 1 to 3 (run route-44), and detailed routing left two shorts there. Channel S therefore takes 15 um more from the band, and global routing then ended without overflow after 14 extra rounds (run route-45).

Rows and the east channel
=========================

Rows 1 to 6 start 160 um from the west edge of the core, so that a second vertical channel runs along the west side. Without it the nets near the west end of the rows had no legal way across them nearer than the east channel, and global routing overflowed there (runs grt-2 and grt-3); with it the overflow after five iterations fell by 60 % (run grt-7). What remains lies mostly over rows 1 and 2, because the recovery unit serves all four stream-state SRAMs and two of them face the band. Neither a wider gap between the macros of those rows (run grt-8) nor all four stream-state SRAMs around channel S with the schedule and gate list facing the band (run grt-9) reduced it, so the order of grt-7 stands. The east channel figures below are from before the west channel and shrink by its 160 um beside rows 1 to 6.

Global routing overflowed in every run from grt-7 to grt-35, and ran without overflow from run grt-36 on. The placer judges wire length as if the macros were not there, so it places the two ends of a net that crosses a row straight above each other, and the router crosses the macros instead of taking a detour of several hundred micrometres to a vertical channel. Runs are judged by the global routing probe (make grt-probe), which routes the tree's database for five iterations without layer adjustment and reads the router's total overflow. The south pins in the east window, a layer adjustment of 0.05 for global routing (the placer keeps 0.65 on Metal2 and 0.5 on Metal3, which makes it spread the cells more), and ties and leaf clock buffers placed by the pins they drive brought it from 17,729 (run grt-16) to 9,388 (run grt-28). The configuration port's bus then made most of what was left over the lower rows, and relaying it through channels S, R and T brought the figure to 2,395 (run grt-29). Regions that held each unit to its channel during global placement put every crossing between units straight across the rows and cost 1.0 to 2.7 ns of setup (runs grt-10 to grt-15), and regions for the registers alone spread the logic between them across the rows (run grt-22), so the flow does not use them. Hierarchical synthesis, which keeps every cell's unit name, with the whole rule stage fenced into channel R, put all of that stage's nets to its neighbours across the rows of rule banks, left 850 units of overflow over them, and ended the tree stage at -1.51 ns against -1.12 ns (run grt-49). Buffering each crossing net through the nearest street lengthened the wire by more than the streets relieved (run grt-21).

The key copies are placed by the placer too, against the plan. Every tree level and each half of the rule stage has its own 256-bit key register, loaded from the previous stage's copy. Left free, the placer keeps all seven copies together in the east channel where the key enters, because the 256 nets that tie each copy to the next outweigh the few nets of its compare, which timing-driven placement weights by 1.39 at most (run grt-53). Each level's field select then goes from its node word in channel T to the east channel and the selected field comes back, about 3.2 mm of wire in the compare cycle, and this sets the base's worst paths after the tree (-1.03 ns, run grt-50). Holding each copy firm during global placement on a sparse lattice over its half of channel T beside its macro (the rule stage's copies in channel R), with the timing weight limit raised from 1.9 to 8, brought detailed placement to -0.26 ns and the tree stage to -0.50 ns. But the chains between the copies then ran along channel T and across the rows to channel R, the placement's wire length grew from 3.80 to 5.14 m, and global routing ended with 22,285 units of overflow over the rows (run grt-57). The flow therefore leaves the copies to the placer. Rows of the same registers packed tight, instead of the lattice, left the compare logic no room beside them (run grt-51), the lattice alone gave -1.81 ns at detailed placement and the higher weights alone -0.83 ns (runs grt-55 and grt-54).

Apart from those changes, macros in a row stand 30 um apart, and the rows were first placed flush with the west core edge. The macros block Metal1 to Metal4, and Metal5 runs east to west, so a signal crosses a macro row only east of it or in the gaps between its macros. The widest row sets the narrowest part of the east channel, so the row of three tree levels stands at the top, where no signal has to cross it. The macro placement stops if any row leaves less than 120 um of east channel. Soft placement blockages of 40 % stand 60 um deep where each channel opens into the east channel, so that the hops between channels find tracks there. Channel S has them also where it opens into the west street and beside the gaps between the macros of rows 3 and 2, where its nets turn to cross the rows. At 40 % and 60 um they halved the last overflow of global routing (runs grt-34 and grt-35). At 20 %, reaching 120 um into the channel and 60 um beside each gap, and with the clock trunk of section Clock trees in the same run, global routing ended without overflow (run grt-36). The run did not separate the two changes. In the final revision the macros of a row stand 60 um apart, which doubles the vertical tracks of each gap. On the base's spacing its meters crowded the channels, and the nets between channels R and T crossed the rows of rule banks 0 and 1 and of level 2 over the macros, 1,139 units of overflow (run grt-final-3). At 60 um global routing left 24 units in channel T, and at 90 um 37 units at the mouths of channel R (runs route-final-3 and grt-final-5). With the final revision's clock tree of section Clock trees 15 units remain, all in channel T under the TopMetal1 strap at x 1,387.5 um, whose via stacks down to every Metal1 rail take horizontal tracks. The final revision's flow repairs with that overflow left and routes again from the start (``GLOBAL_ROUTE_REPAIR_OVERFLOW``), which left 10 units (run grt-final-9). The outline and the pins are those of the base.

.. list-table:: Row widths against a core of 2,141.28 um
   :header-rows: 1

   * - Row
     - Macros
     - Width with spacing (um)
     - East channel (um)
   * - 7
     - three 256x48
     - 1,849.44
     - 291.84
   * - 6
     - two 256x48, one 256x32
     - 1,669.60
     - 471.68
   * - 5, 4, 3
     - two 256x64
     - 1,598.96
     - 542.32
   * - 2, 1
     - two 2P 256x32
     - 1,435.66
     - 705.62

Beside row 6 the east channel carries all traffic between channel T and the rows below it: the header from the band to channel T (258 signals), the key and header fields from channel T to the rule stage (258), the leaf word to the banks (33), the configuration port's address, data and read data for channel T (about 150) and a few controls, about 700 signals in all (estimate). Metal2 and Metal4 give 2 x 471.68 / 0.48 = 1,965 vertical tracks there, so these signals use 36 % of them before the grid's via stacks take about 5 % more. Holding the use near 50 % needs about 336 um, which puts a floor of about 2,006 um under the core width. The gaps between macros add 125 tracks each, but those of rows 6 and 5 do not line up, so the estimate counts the east channel alone.

.. list-table:: East channel use beside each row (estimate)
   :header-rows: 1

   * - Beside
     - Signals
     - Vertical tracks
     - Use
   * - Row 7
     - none
     - 1,216
     - 0 %
   * - Row 6
     - about 700
     - 1,965
     - 36 %
   * - Row 5
     - about 700
     - 2,260
     - 31 %
   * - Rows 4 and 3
     - about 480
     - 2,260
     - 21 %
   * - Rows 2 and 1
     - about 530
     - 2,940
     - 18 %

The header and the configuration port's traffic pass every row from the band up to channel T. Beside rows 4 and 3 they are joined by the first-match bundle from channel R to channel S (71 signals), and beside rows 2 and 1 by the decision on its way to the band (49) and the time-of-week and gate states on their way to channel S (about 70). The hop from the band to channel T (edge 1, transfer only) is the longest of the pipeline. It spans about 1.1 mm of height, plus the run out to the east channel and back, and its cycle holds no logic, so the whole 6.72 ns is left to the wire and its repeaters.

The plan put the rule banks in row 7 and the three tree levels in row 3, between channels S and T. Beside that row passed all traffic between channel T and channels S and R and between the band and channel S, about 560 signals (estimate) that needed about 270 um. In run grt-2 (die 2,000.0 x 1,429.1 um) the row left 150 um, and the congestion report of global routing held 100,385 units of overflow, 92 % of it on tiles of zero capacity over the macro rows and 74,502 of it vertical. The rows were reordered after that run. Whether the new order routes is recorded in the run records.

The south edge carries 389 signal pins. They stand east of the lowest macro row, from 1,608 to 2,137 um, one every 1.36 um (2.8 Metal2 tracks), below the street that the rows leave at their east ends. The window's west end is taken from the row's end at the base's macro spacing, so the final revision, whose row is 30 um longer, has the same pins (route-final-7 had them moved by up to 30 um). Spread over the whole edge, they put the port registers below the macros, and the key, the time and the verdict crossed the rows straight over the macros. With the pins in the east window the nets across the macro rows fell from 471, 502 and 574 to 373, 365 and 457 (the row pairs from south to north), global routing's overflow after five iterations from 17,729 to 11,456, and setup after the tree from -0.92 to -0.84 ns (runs grt-16 and grt-21). The west edge carries 56. The macros are flush with the west edge, so the west pins must lie where the band or a channel meets it. The band's window holds the 36 ring pins and 8 scan pins, 4.56 um apart (10 to 11 Metal3 tracks) since channel S took 15 um of the band (run route-45). Channel T holds ``scan_en``, ``test_mode`` and three scan chains' pins, and channels S and R one chain's pins each.

Macro timing
============

The macro timing below is read from the kit's Liberty at the slow corner (1.08 V, 125 C) unless stated. The operating point is a clock slew of 0.05 to 0.19 ns at the macro, a data slew near 0.05 ns and 10 fF on DOUT. The registers at the macro are taken to be ``sg13g2_sdfrbpq_1``, the scan flop that every register becomes. The 5 % derate acts on every cell arc, macros included.

Read path
---------

The word read from a macro is registered by flops at the macro's pins, with no logic in between. The slowest masters (1P 256x48 and 2P 256x32) give a clock-to-output of 5.26 ns at the sharpest clock and lightest load to 5.43 ns at the table's slowest clock edge (0.595 ns), and 5.57 ns at their 64 fF limit. The 1P 256x32 and 256x64 are 0.11 to 0.13 ns faster.

.. list-table:: Read path at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock period
     - 6.720
   * - Setup uncertainty, 3 %
     - -0.202
   * - Clock to DOUT, 1P 256x48, clock slew 0.19 ns, 10 fF
     - -5.348
   * - 5 % late derate on the macro arc
     - -0.267
   * - DOUT wire to the capturing flop (estimate)
     - -0.010
   * - Setup of ``sg13g2_sdfrbpq_1``, D slew 0.08 ns, clock slew 0.1 ns
     - -0.335
   * - Slack with balanced clocks
     - 0.558
   * - Clock offset of 0.5 ns, less the derate on the non-common branch (estimate)
     - +0.43
   * - Slack with the offset
     - 0.99

At the table's slowest clock edge the slack with balanced clocks falls to 0.47 ns, so the clock tree must keep the macro clock slew below 0.2 ns.

Clock offset and address hold
-----------------------------

The macro clock pins are fed about 0.5 ns ahead of the registers. This is a planned useful skew, and its figure is taken from the clock tree report into the specification. The offset serves both sides of the macro. The read path gains about 0.43 ns after derate, and every input with a hold requirement gains the same. The price is paid by the paths into the macro, whose capturing clock arrives early. For the address this costs little, because its setup is negative (-0.59 to -0.72 ns), and the tree's compare-to-address cycle has room to spare.

.. list-table:: Address hold at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - ADDR hold, clock slew 0.05 to 0.19 ns (every master)
     - 0.87 to 1.00
   * - Hold uncertainty
     - +0.05
   * - Clock offset, less derate
     - -0.43
   * - Clock to Q of the launching flop, early derate
     - -0.32
   * - Delay still needed after the flop
     - 0.17 to 0.30

Every address bit passes at least one selection after its register (the child index or the maintenance address), about one ``sg13g2_mux2_1`` delay of 0.18 to 0.28 ns at slow, so few bits should need hold repair. Without the offset each of the 160 address pins would need 0.60 to 0.73 ns of added delay inside the one-cycle compare-to-address path. At the fast corner (1.32 V) the hold is 0.35 to 0.47 ns, the offset shrinks with the buffers to about 0.25 ns (0.22 ns after derate) and the flop's clock to Q is 0.16 ns, which leaves 0.03 to 0.15 ns for the same mux (0.09 to 0.13 ns).

The offset is about three clock buffer stages at slow (``sg13g2_buf_8``, 0.15 to 0.16 ns each at 40 fF). A larger offset would take more from the enable paths and would lengthen the non-common clock branch on which the derate acts.

DIN hold
--------

DIN needs 0.90 ns (1P 256x32) to 1.11 ns (1P 256x48) of hold at slow over the same clock slews. After the offset and the flop's clock to Q, a direct register-to-pin path still needs 0.20 to 0.41 ns, one ``sg13g2_dlygate4sd2_1`` or ``sg13g2_dlygate4sd3_1`` per bit (0.32 to 0.64 ns at slow). The DIN setup is negative (-0.72 to -0.93 ns), and the DIN registers load at least a cycle before the write, so the delay costs the write path nothing. At fast the same cells cover the 0.03 to 0.12 ns that remain. With 784 DIN pins at ``TREE_DEPTH`` 7 this adds at most about 0.012 mm² (estimate, 1.3 % of the placed area).

Enable pins
-----------

WEN and MEN need 0.31 to 0.45 ns of setup and REN -0.01 to 0.12 ns (clock slew 0.19 to 0.05 ns, data slew 0.05 ns). At the table's slowest data edge (0.595 ns) this rises to 0.97 ns. An enable formed in the same cycle as the address would therefore have about 1.0 ns less than the address bits. The enables are driven straight from registers that stand at the macro's pins, which also keeps their edges sharp. From such a register the path uses the flop's clock to Q, the setup and the offset, about 1.5 ns of the cycle.

Antennas
========

The router's antenna check knows an SRAM only from its LEF, which gives each pin's share of the inner wiring and the diffusion of each output driver on Metal2 alone. The kit's antenna deck, run on the GDS, takes any diffusion on a net as protection on every layer. Neither shows a gate that a wire charges on a layer below the metal that joins its driver or diode. Nets into the SRAMs are the most exposed, because the inner wiring of an address pin already takes about a third of the limit (``ANTENNAMAXAREACAR`` 70.2 of 200 for ``A_ADDR[5]`` of the 256x48 macro). The flow therefore places an ``sg13g2_antennanp`` beside every SRAM input pin that logic drives and beside every gate input that an SRAM output drives, before global routing (flow/macro_diodes.tcl). Tied pins (the BIST inputs, ``A_DLY`` and ``B_DLY``) take none there, because the tie cell of each group of eight is a driver that joins the net on Metal1; the ECO stage's step below gives one to a tied pin that the router reads near the limit. Legalization takes the channels' density blockages for hard ones, so the diodes are legalized with the blockages out and then held in place, and each blockage comes back without the rows that cells then take. The antenna rounds after detailed routing and the ECO stage's antenna step repair what the router's check still finds.

The router's check and the strict check of the GDS also differ by a little on standard-cell nets: in route-63 three gate pins that ``check_antennas`` read at 197.9 to 199.7 stood at 200.4 to 201.4 in the GDS. ``repair_antennas`` cannot be given a margin for them, because its ``-ratio_margin`` lowers only the limits of the partial ratios and not of the cumulative ones that these pins break. The ECO stage's antenna step therefore first gives a diode to every gate pin whose partial or cumulative ratio on some layer reaches 0.9 of that layer's limit by the router's reading (flow/antenna_near.tcl), a margin over five times the largest gap seen. It reads the ratios of each net from ``check_antennas -verbose``; since that takes about 30 ms a net, flow/antenna_candidates.py first drops the nets whose metal area over their smallest gate area cannot reach the fraction (on route-63's database it kept 14,341 of 47,778 nets, and a scan of all nets found the same 51 pins). The other cells are locked while the diodes are legalized, and only the nets that take a diode are routed again.

The GDS is judged by the project's own check (``make antenna-strict``). It runs the kit's antenna deck, edited at run time so that a diode or a driver protects a gate only on the layers at and above the metal that joins it, and fails on any marker. The limits are the kit's, 200 for the cumulative metal ratio and 20 for the cumulative via ratio. On the base it took 19 min at 3 threads (route-63). It found two standard-cell nets over the limit on route-63's GDS, before the ECO stage, and no marker on eco-64's, after it.

Clock trees
===========

``core_clk`` drives 6,928 flops, 31 clock gates and 20 macro clock pins (one on each 1P macro, two on each 2P macro). The registers stand in four horizontal strips between the macro rows: the band and channels S, R and T, with a few in the streets beside the rows. The clock enters at the south edge and climbs a trunk of ``sg13g2_buf_16`` repeaters up the east channel, one level with each strip. Each repeater drives a tap buffer, and the tree builder grows each strip's tree from its tap, with leaf clusters of at most eight sinks because the kit limits every cell to a fanout of 8. Each clock gate (``sg13g2_slgcp_1``) heads a subtree of its own, and a gate whose subtree root stands more than 50 um away drives it through a ``sg13g2_buf_16`` placed beside the gate. The macro clock pins form a separate branch of their own (section Macro timing).

A single tree over the whole die did not suit the strips. Its branches crossed the macro rows, up to 1.8 mm for one net, and after the balance below the register arrivals still spread from 3.67 to 4.54 ns, with SRAM read-word registers of the rule banks clocked up to 1.1 ns after the first-match registers they feed (run grt-35). With the trunk the strips' trees reached their registers at 2.58 ns (band) to 3.52 ns (channel R), and buffers in front of the early taps bring the four strips within 0.1 ns of each other (run grt-36).

In the final revision the same trunk did not hold. With the macros 60 um apart, about 500 registers stand east of the rows, 170 west of them and 90 in the gaps between macros, and the strip nearest each register's height took it, so every strip's tree stretched over the rows beside it. The tree builder also takes the channel density blockages of section Rows and the east channel for hard ones, merges them with the macros into a few boxes that span the stack, and moves every branch buffer inside a box to its edge. The strip trees of channels S, R and T had their branch buffers in the band and over the top row, and the leaf placement then pulled the trunk itself off the east channel. At global routing the rule bank registers were clocked at 9.43 ns (run route-final-3). The final revision's flow therefore sets ``CLOCK_COLUMN_TREES``. Registers west and east of a row get a column tree each, the west one fed along the band by repeaters at most 400 um apart, the density blockages are taken out while the tree is built, only leaf buffers move to their sinks, and a clock gate whose registers stand in several strips or columns gets a copy in each of them. Figures are in runs/grt-final-8.rst. The base has used the same trees since commit eec36dc. They end its tree stage at -1.03 ns against -1.12 ns with the trunk alone (runs grt-50 and grt-48). Without the clock gate copies its global routing ended without overflow (grt-50), and with them, as the flow now builds it, with 2 units in channel S at x 785 to 792 um, where grt-48 had its 2 units too, so the repair at global routing was skipped (run grt-59). Its sign-off layout (eco-50) was routed with the trunk alone.

After the tree is built, every clock net with more than eight loads (the tree builder hangs all clusters of a small tree on its root, 32 under ``ring_clk`` in run grt-37) gets a level of ``sg13g2_buf_16``, each taking a slice of at most eight loads along the longer side of their box, and the tree builder's dummy loads move to the centre of their nets' sinks. A register that hangs on an inner net of the tree gets a ``sg13g2_buf_4`` of its own beside it, which makes its net a leaf. Then every leaf net whose registers are early gets buffers in front of its driver's input, so that the tree's ``sg13g2_buf_16`` still drives the registers, a round at a time, until its mean arrival is within 0.12 ns of the upper quartile of all register arrivals. The late tail is left alone, so it has to be kept short by the tree itself. In run grt-37, with the trunk and the gate drivers, the register arrivals spread from 3.43 to 3.94 ns after 1,156 balance buffers. There the balance buffers (``sg13g2_buf_2``) stood in front of the registers and drove whole leaves, up to 0.11 pF, which gave 2,339 register clock pins a slew over 150 ps at the slow corner (placement parasitics) and 446 at the typical corner in sign-off. With the delays in front of the leaf drivers the worst register clock slew on the same placement is 89 ps at slow, 75 ps at typical and 68 ps at fast, and no clock cell drives more than eight loads (placement parasitics; 108 ps at typical with global routing parasitics).

The port registers stand next to the clock pin, so the tree clocks many of them earlier than the register mean from which the port budgets are counted (3.99 ns against 4.64 ns in run grt-13). After the tree, each group of early port registers on one leaf net gets a clock buffer in front of its clock pins, eight pins a buffer, until every port register is less than 0.15 ns ahead of the mean. The header's port registers sit behind a clock gate, whose branch is one gate longer than the free tree, and the gate's clock pin moves up the tree by one buffer at a time while they are more than 0.2 ns late. The target is 0.25 ns either side of the mean, and run grt-16 reached 3.633 to 3.953 ns against a mean of 3.774 ns.

``ring_clk`` has a tree of its own for the ring node, the crossing's ring side and the synchronizers, at the west end of the band. It is not balanced against ``core_clk``, because the two clocks are asynchronous. In the shift mode both clocks run at 20 ns through the same trees.

Power grid
==========

The grid has three layers. Metal1 followpins (0.44 um) run along every standard-cell row. Metal5 straps run east to west over the macro rows only, because there they connect the macros' Metal4 supply pins and elsewhere they would only take signal tracks. TopMetal1 straps run north to south over the whole core and are the block's supply pins. Metal1 reaches TopMetal1 through via stacks at each crossing, and the Metal5 straps reach TopMetal1 through TopVia1. Signals route on Metal1 to Metal5, and TopMetal2 is left to the chip.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Kit resistance (ohm/sq)
   * - Metal1 followpins
     - east-west
     - 0.44
     - 7.56
     - 0.135
   * - Metal5 straps over macro rows
     - east-west
     - 6
     - from the pin bands
     - 0.103
   * - TopMetal1 straps, block pins
     - north-south
     - 4
     - 150, VSS offset by 75
     - 0.021

Macro straps
------------

Each macro has three supply pins on Metal4, all running north to south. VSS! stripes run the full macro height. VDD! stripes cover the periphery band, with a few full-height stripes in the middle, and VDDARRAY! stripes cover the array band. A Metal5 strap placed at a fixed pitch can miss a band, so each row gets straps placed from its own bands: one VDD strap and one VSS strap inside the VDD! band and inside the VDDARRAY! band, centred at one and two thirds of the band's height. All macros in a row share the same bands, so the straps run the length of the row. VDD! and VDDARRAY! are tied to VDD and VSS! to VSS by the project's own global connections.

.. list-table:: Pin bands, y from the macro's lower edge (um)
   :header-rows: 1

   * - Master
     - Orientation
     - VDD!
     - VDDARRAY!
   * - 1P (all three sizes)
     - R0
     - 0 to 38.825
     - 45.465 to 118.78
   * - 1P (all three sizes)
     - MX
     - 79.955 to 118.78
     - 0 to 73.315
   * - 2P 256x32
     - R0
     - 0 to 47.045
     - 53.41 to 136.97
   * - 2P 256x32
     - MX
     - 89.925 to 136.97
     - 0 to 83.56

Workload power
--------------

The power below is an estimate at the typical corner (1.2 V, 25 C), the corner at which the sign-off analyses power and drop unless its configuration names another. It will be replaced by the sign-off power of the workload run. SRAM energy is the clock pin's internal power per access in the kit's Liberty. Access rates assume every header live and every tree reading every level, which bounds the macro power from above.

.. list-table:: Workload power estimate (typical corner, 148.8 MHz)
   :header-rows: 1
   :widths: 40 40 20

   * - Part
     - Basis
     - mW
   * - Tree levels 2 to 6 (five 1P 256x48)
     - 4 reads in 5 cycles, 37.82 pJ each
     - 22.5
   * - Leaf table (1P 256x32)
     - 4 reads in 5 cycles, 26.01 pJ
     - 3.1
   * - Rule banks (four 1P 256x64)
     - 4 reads in 5 cycles, 49.63 pJ
     - 23.6
   * - Schedule (1P 256x64)
     - 1 read in 5 cycles
     - 1.5
   * - Gate control list (1P 256x64)
     - at most 1 read in 16 cycles
     - 0.5
   * - Stream state (four 2P 256x32)
     - 1 read and 1 write in 5 cycles, 26.01 and 33.45 pJ
     - 7.1
   * - Clock
     - 6,000 flops at 0.021 pJ per cycle, 2.9 fF pin and 4 fF wire each, about 860 ``sg13g2_buf_8``
     - 38.7 ungated, 20.1 with 60 % of flops gated to 1 cycle in 5
   * - Combinational cells
     - 24,500 cells, 0.15 transitions per cycle, 0.0149 pJ each (5.2 fJ internal, 13.5 fF load)
     - 8.2
   * - Flop outputs
     - 6,000 flops, 0.15 transitions per cycle
     - 4.0
   * - Leakage
     -
     - below 0.1
   * - Total
     -
     - 91 with gating, 109 without

The grid is sized for 110 mW, 92 mA on each rail. The macro rows that read four times a slot draw 63.5 mW/mm². The logic averages about 27 mW/mm² over the 1.88 mm² outside the macros, and the grid is sized for twice that, about 54 mW/mm², to cover clusters.

Drop budget and strap pitch
---------------------------

The specification's limit is a static drop of 3 % on each rail. The block and the chip share it, because their drops add. The block takes 1 % (12 mV at 1.2 V) from its TopMetal1 pins to the farthest cell or macro pin, and the chip takes 2 % from its supply to the feed points on those pins. The block's own layers carry its current over at most half a strap pitch, while the chip's carry it across millimetres, which is why the chip gets the larger share.

The drop is estimated per segment, with each segment fed from both ends and loaded evenly. A Metal1 followpin collects the current of a 7.56 um strip and is fed every 150 um. Each via stack from Metal1 to TopMetal1 has ten cuts of 20 ohm on Via1 to Via4 and five TopVia1 cuts of 4 ohm, 8.8 ohm in all, and carries 51 uA. For the macros, one Metal5 strap is taken to carry a whole rule bank's 4.9 mA, and the last TopMetal1 crossing may lie a full pitch from the macro's end.

.. list-table:: Drop on one rail, TopMetal1 every 150 um, feeds every 150 um (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Segment
     - mV
   * - Metal1 followpin between straps
     - 0.30
   * - Via stack, Metal1 to TopMetal1
     - 0.45
   * - TopMetal1 strap between feeds
     - 0.12
   * - Metal5 strap over a rule bank
     - 1.21
   * - Worst path to a standard cell
     - 0.87
   * - Worst path to a macro
     - 1.33
   * - Block's share
     - 12

The budget alone would allow a TopMetal1 pitch of up to 460 um, where the Metal5 path over the macros reaches 12 mV. The pitch is set by the macros instead. Every macro needs at least two crossings per net wherever the straps fall, which gives at most 208 um for the leaf table (416.64 um). At 150 um the narrowest macro gets two or three crossings and the estimated drop stays an order of magnitude below the share, which covers the uncertainty of the power estimate. Each VDD and VSS strap pair takes about 5 % of the Metal2 and Metal4 tracks in the channels for its via stacks. Current density is far below the kit's limits (0.15 mA/um on TopMetal1 against 15 mA/um, and 0.06 mA/um on a followpin against 1 mA/um).

Feed points
-----------

The drop is analysed with feed points where the chip's TopMetal2 straps cross the TopMetal1 pins, at 150 um per net. There are about 14 straps per net and 10 crossings on each, 140 feeds per net carrying about 0.7 mA each (estimate). The block keeps its share up to a feed pitch of about 1,430 um (estimate), so a denser chip grid lowers only the chip's own drop.

Sources of the figures
======================

Sizes, pin bands, timing arcs, access energies and sheet and via resistances were read from the kit's LEF and Liberty files. The outline, row heights and east channel widths are those that the floorplan script computes from the cell area, flop count and growth measured in run grt-3. The activities, wire loads, local densities and signal counts are estimates, and so is every figure derived from them, including the clock and power figures that still rest on the planned 6,000 flops and 2,130 x 1,520 um outline. The insertion delay, offset, power and drop will be taken from the run records as the runs are made.
