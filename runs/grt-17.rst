grt-17 to grt-20: registers moved into their channels after global placement, failed before global routing
==========================================================================================================

Both runs are from the RTL of commit 9eae9be and the flow of run grt-16, with a step after global placement that was tried outside the repository. It moved every register of the tree, the levels, the leaf stage and the rule stage that global placement had left outside its channel into it, at the same x and spread over the channel's height, held them in place, and was meant to place the rest of the logic again incrementally around them. grt-18 also packed the key's two hop registers (the tree top's key register, loaded from the port register at edge 1, and the rule stage's key register) at the east ends of channels T and R, beside the east channel, so that the bounding box of every net from the band to channel T and from channel T to channel R would take in the east channel, where global routing can cross the rows.

The step showed how far the unconstrained placement spreads these units::

    register_snap: 2365 of 3591 registers of channels T and R moved into their channel
    register_snap: 256 hop registers packed at the east end of channel_T in 6 columns
    register_snap: 256 hop registers packed at the east end of channel_R in 16 columns

Both runs then failed in legalization, grt-17 in the detailed placement after global placement (99 cells not placed, DPL-0036) and grt-18 in the detailed placement inside clock tree synthesis (56 cells, mostly the tree top's and the levels' key registers and clock buffers, DPL-0036). Two more runs without the registers held in place failed at the same points with the same numbers of cells. The log shows why: incremental global placement places only unplaced cells, and it did nothing::

    [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

So the registers were moved into channels T and R on top of the logic already there, and no cell made room for them. The step is not in the flow. Runs grt-19 and grt-20 repeated grt-17 and grt-18 with every cell other than the held registers unplaced before the incremental placement (33,315 cells). grt-19's incremental placement diverged::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

grt-20, with the hop registers packed, passed placement and legalization, and then failed inside clock tree synthesis, where 24 clock buffers of the levels' key clocks found no legal place (DPL-0036). Channel T held the registers of the tree and the levels at the positions they were given, spread over its height at the x where global placement had left them, and too densely in places for the tree's buffers. None of the four runs reached global routing, so the hop packing is not judged. Spreading the moved registers along the channel as well, or giving channel T more height, is what the next attempt needs.
