grt-13 and grt-14: no regions, and regions for channels T and R only
====================================================================

Both runs are from the RTL of commit 9eae9be and the flow of commit 7c1f456 (channel T 200 um, band 212 um), with global routing adjustments of 0.3 on Metal2 and Metal3 and 0.15 on Metal4 and Metal5, and were stopped after 5 iterations of global routing. grt-13 placed without regions and kept the buffers of timing-driven placement, as run grt-7 did. grt-14 held the tree, the levels and the leaf stage to channel T and the rule stage to channel R, and left the rest free.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-7
     - grt-12
     - grt-13
     - grt-14
   * - regions
     - none
     - T, R, S, band
     - none
     - T, R
   * - setup WNS after the tree (ns)
     - -0.94
     - -2.22
     - -0.79
     - -1.98
   * - setup TNS after the tree (ns)
     - -42.0
     - -625
     - -53.7
     - -857
   * - hold buffers
     - 1,731
     - 1,706
     - 71
     - 2,722
   * - overflow after 5 iterations, summed over the report
     - 35,929
     - 66,586
     - 105,355
     - 73,483

grt-13 had the best timing of all runs so far and the worst overflow. 94 % of it is vertical, and most of that lies over rows 1 and 2 between x = 400 and 1,200 um (up to 10,348 in 200 x 100 um). The nets there are the branches of gated clocks. Without regions the placer put the key clock gates of the five levels and the rule stage in channel S and the band, next to their enables and the clock root, while their 256 registers each sit in channel T::

    gen_level\[4\].u_level.u_key_cg.u_cell  at ( 420,  571) sinks  256 y 4-1157-1240
    gen_level\[6\].u_level.u_key_cg.u_cell  at ( 637,  571) sinks  256 y 34-1266-1334
    u_rule.u_key_cg.u_cell                  at (1102,  571) sinks  257 y 45-1270-1334

(location in um, sinks' y lowest, median and highest). The tree builder starts each gated branch at its gate, so every such branch crossed up to five macro rows in a straight line. The key registers themselves also spread along the line from the input register to channel T, down to y = 4 um.

grt-14 kept those gates and registers in their channels, but the units left free were pulled away from their places: 46 % of the input stage's registers, which belong at the pins, stood in the vertical channels, and 35 % of the configuration port's in channel S. The enable of the rule stage's key clock gate was the worst endpoint at the end of setup repair (-1.99 ns); its path was not read.

Neither run improved on grt-7. What they show is that the placer must keep both the clock gates and the registers that they clock near one another, and the port registers at the pins, while the crossings between channels need the vertical channels, which no placement setting so far has given them.
