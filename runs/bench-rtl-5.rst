bench-rtl-5: the shortest core reset after the acknowledge
==========================================================

The core_reset run's trials of the shortest core reset (bench-rtl-4) passed on the RTL before commit 710de0b as well. In them the reset falls in the second or third ring cycle after the enable write's last word, while the ring node still holds its request up. When the core's reset state (then 40.32 ns long) falls between two edges of the 41.2 ns ring clock, the core leaves reset with the request still up and answers the stale request with an error, so the answer is an error whatever the ring node sees of the reset.

The node sends its answer only after a cycle in which ``ring_in_valid`` and ``ring_out_valid`` are both low (interface, section Register ring). Commit b0a83fb sends a frame for another node right behind the enable write, which holds the answer back by two ring cycles. A reset in the fourth or fifth ring cycle after the last word then comes after the node has taken the core's acknowledge and dropped its request, and before the status word leaves, so only the reset state can make the answer an error. The new sweep runs sixteen phases of the ring cycle at each of the two positions, requires an error for all 32, and checks that the frame behind came back once.

Run with ``signoff run signoff/chabazite.toml --only design,bench`` at commit b0a83fb, with rtl/config_port.sv of 710de0b^ and of 710de0b. On the old reset state::

    BENCH FAIL core_reset: enable write with a frame behind answered 01 with a 3-edge core reset 0.44 ns into ring cycle 4
    after its last word, 81.97 ns before the second ring edge ahead of its answer (core edge 50478, 339209770)
    BENCH FAIL core_reset: register 0 read 0000000000000000, expected 0000000000000001 (core edge 50612, 340116170)
    chabazite_tb: the same with a frame behind each write: 30 of 32 answered with error, 32 of them required to be

In the failing trial the ring edge that takes the acknowledge (the fourth after the last word) comes 16.4 ns after ``core_rst_n`` falls, the reset state rises 0.43 ns later and falls 0.45 ns before the next ring edge, so no ring edge samples it. The write had set the enable before the reset, the reset cleared it, and the answer said done.

.. list-table::
   :header-rows: 1

   * - Check
     - reset state of 710de0b^
     - reset state of 710de0b
   * - bench runs passing (base)
     - 10 of 11 (core_reset fails)
     - 11 of 11
   * - shortest reset, positions 2 and 3
     - 32 of 32 answered with error
     - 32 of 32 answered with error
   * - shortest reset with a frame behind, positions 4 and 5
     - 30 of 32 answered with error
     - 32 of 32 answered with error
   * - final revision's bench (twelve runs)
     - not run
     - 12 of 12

Weaknesses. Only the phase 0.44 ns after a ring edge fails on the old RTL, because a 40.32 ns pulse is missed only within 0.88 ns of a 41.2 ns cycle, and the test relies on placing the reset edge within 0.04 ns. The test shows that the reset state outlasts one ring period, not the margin that the fix adds: a trial hold of seven cycles in all (47 ns) also passes. Showing the margin would need a sampling model with setup, hold and skew on the synchronizer. The ring master is expected to keep one frame on the ring at a time, so the frame behind stands for another master's traffic or a frame sent early; the interface gives the node's answer for that case. Mutants, coverage and gate-level simulation with the new test run in the next whole sign-off.
