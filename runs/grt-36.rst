grt-36 and grt-37: clock trunk, gate drivers and stronger channel S blockages
==============================================================================

Both runs start from the RTL of commit 4730e97, unchanged since. Timing figures are the flow's own after the repair that follows the tree (slow corner, placement parasitics) and at global routing (global routing parasitics), on 8 threads (grt-36) and 4 threads (grt-37, from grt-36's placement). The flow was first rebuilt from a clean folder at commit 00177a2, and it gave grt-35's figures again to the last digit (setup -1.70 ns, TNS -258.82 ns, hold +0.03 ns).

Cause
-----

On that rebuild, the register clock arrivals after the balance spread from 3.67 to 4.54 ns. The late ones were free registers, not registers behind clock gates: the read-word registers of the rule banks, the tree levels and the leaf table. The tree builder had built one tree over the whole die, and its branches crossed the macro rows, up to 1.8 mm for one net::

    CKNET 0.661 1835 4 clknet_5_15_0_core_clk_regs sg13g2_buf_16
    CKNET 0.566 1632 4 clknet_5_26_0_core_clk_regs sg13g2_buf_16

(wire delay from the driver to its latest sink in ns, longest driver-to-sink distance in um, sinks). A level-5 buffer at (1,876, 410) um drove four buffers at y = 1,404 um, and the next buffer on that branch took 0.94 ns. The worst path started at a rule bank's word-select register clocked at 4.50 ns and ended at a first-match register clocked at 3.37 ns (-1.71 ns).

Fix
---

flow/clock_trunk.tcl takes core_clk up a trunk of repeaters in the east channel, with a tap buffer level with each of the four register strips (the band and channels S, R and T), and hands the tree builder the taps and the clock gates' outputs as its roots. flow/clock_balance.tcl then brings the strips' mean arrivals within 0.1 ns with buffers in front of the early taps::

    clock_balance: clock_tap_3 at 3.372 ns before the tap delays
    clock_balance: clock_tap_2 at 3.522 ns before the tap delays
    clock_balance: clock_tap_1 at 3.101 ns before the tap delays
    clock_balance: clock_tap_0 at 2.576 ns before the tap delays

Left to find its roots, the tree builder built trees on the trunk nets as well, and the registers were clocked at about 6.3 ns (a run stopped in the tree step, not counted). The leaf balance also lost every buffer after the first of a chain, because insert_buffer appends a number to the net name given (856 warnings STA-0361 in the rebuild); it now reads the new net back from the pins. In channel S the soft blockages at the west mouth and beside the macro gaps went from 40 % over 60 um to 20 % over 120 um, where grt-35's last overflow lay.

In grt-36 the rule stage's key registers, behind their clock gate, were the late ones (4.15 to 4.31 ns). The gate drove its branch root 0.11 pF away with a slew of 0.72 ns. In grt-37 every clock gate whose branch root stands more than 50 um away drives it through a buf_16 beside the gate (21 gates).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Register arrivals after the balance
     - Balance buffers
     - Setup after the tree
     - TNS
     - Hold buffers
     - Global routing
     - Setup at global routing
   * - grt-35
     - 3.67 to 4.54 ns
     - 1,511
     - -1.70 ns
     - -258.8 ns
     - 1,414
     - 48 after 73 rounds
     - not reached
   * - grt-36
     - 3.61 to 4.35 ns
     - 1,465
     - -0.98 ns
     - -174.9 ns
     - 715
     - no overflow, after 17 extra rounds
     - -1.78 ns, TNS -442.7 ns
   * - grt-37
     - 3.43 to 3.94 ns
     - 1,156
     - -0.90 ns
     - -169.1 ns
     - 714
     - no overflow
     - -1.65 ns, TNS -469.6 ns

The final congestion report of grt-36::

    Total          2156597        648259           30.06%             0 /  0 /  0

Utilization of grt-36 at global routing is 44.7 % (858,919 um² of cells over 1,922,104 um² of core less macros).

With the clocks balanced, the worst paths of grt-37 have launch and capture clocks within 0.1 ns of each other, so what is left is logic and wire within one cycle: the rule stage's first match from the word-select registers (-0.91 ns), the time and gate list's use of the registered PTP time (``u_time.ptp_q`` and ``u_decide.now`` into the gate stepper's records and the time-of-week divider, -0.4 to -0.6 ns, about 300 endpoints), and each tree level's word into the next level's capture and SRAM address (-0.34 ns). Setup reads 0.7 to 0.8 ns worse at global routing than after the tree.

Not done
--------

The layout picture is grt-36 at global routing. Detailed routing was started on both runs although setup still misses, because the whole sign-off needs a routed database; its outcome is in runs/route-36.rst.
