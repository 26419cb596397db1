grt-10: channel regions for global placement, stopped in timing repair
======================================================================

The flow ran from the floorplan on the RTL of commit 9eae9be, with two changes. Channel T grew from 190 to 230 um, taken from the band, and global placement held each unit to its channel (flow/unit_regions.tcl). Each of channels T, R and S got a region covering only the channel between the halos of its two rows, so that no region contains a macro. Cells on a macro pin took the channel that the pin faces, registers took their unit's channel (tree and levels T, rule stage R, recovery unit S, the rest the band), and every other cell the label that most of its neighbours carry. Cells labelled for the band, and the glue that no label reached, stay outside the regions. The regions were removed after global placement.

The labels gave these fills::

    unit_regions: channel_T 8674 cells, 233700 um2, 51 % of 457323 um2
    unit_regions: band 13787 cells, 259481 um2
    unit_regions: channel_S 3252 cells, 64656 um2, 43 % of 149443 um2
    unit_regions: channel_R 3081 cells, 72814 um2, 49 % of 147975 um2

Every register of the tree, the levels and the rule stage then lay in its channel after global placement (level 2's registers had been 54 % in channel S and level 3's 53 % in channel R in run grt-7). Timing repair after the tree started from a setup WNS of -9.48 ns over 3,762 endpoints, and the run was stopped.

The cause was the buffers that timing-driven global placement keeps. They belong to no unit, so the regions kept them out of every channel, and nets inside channel R were buffered through the band and the east channel. One path from a rule bank's word select to the first-match register went from x = 969 um in channel R to a buffer in the band at (910, 15) um and back::

    place23392/X    sg13g2_buf_16    910     15   1.20
    place23386/X    sg13g2_buf_2      56    782   2.36
    ...
    place16569/X    sg13g2_buf_8    1467     26  14.14
    _33331_/Y       sg13g2_a21oi_1  1955    816  14.68

The next run (grt-11) sets GPL_KEEP_OVERFLOW to 0, so that global placement drops its buffers and repair_design places its own after the regions are gone. Registers behind an enable multiplexer at a macro pin now take that macro's channel too, since the multiplexer, not the register, sat on the macro's net and 64 counter word registers had taken the recovery unit's channel S instead of the band.

ORFS keeps a clock_period.txt that it wrote before ABC_CLOCK_PERIOD_IN_PS was set, so runs grt-8 to grt-11 passed ``-D 6720`` to ABC, not the configured 5,500 ps. The synthesis stage now removes that file. A synthesis with ``-D 5500`` gave a netlist identical to the one with ``-D 6720`` (same MD5 of 1_2_yosys.v), so the setting has no effect on this design and the runs are not affected.
