bench-rtl-4: gate list restarts before the base time, and the shortest core reset at the slowest ring clock
==========================================================================================================

Two tests were added to the testbench (commit 65cb314), each written from the specification and the interface: a sweep of gate list restarts under a header in every slot, in the ptp run, and the shortest core reset during a ring write with the ring clock at 41.2 ns, in the core_reset run. Each was run with ``signoff run signoff/chabazite.toml --only design,bench`` on the RTL of commit 27645f4 and on the RTL after the fixes (commits e4e7339 and 710de0b).

Gate list restart
-----------------

The list runs entry 1 of a two-entry list (cycle 400 us, base 150 us in the past), with every header sent to a schedule entry that checks gate 0 to 15. A commit, or the list enable, restarts it with a new base time *B*, which is swept one edge at a time from four edges before the restart write's last word to forty edges past its answer, 78 bases for the commit and 81 for the enable. Every verdict is compared in full with the model's verdict for entry 0, entry 1 or GATE_RESYNC_STATE. For a restart that the headers place before *B*, entry 0 is required from the first header sampled at or past *B*; for one at or past *B*, GATE_RESYNC_STATE until the restart time plus 4 us and then entry 0.

On the RTL of 27645f4 the ptp run fails, with the base 11 to 16 edges after the write's last word::

    BENCH FAIL ptp: restart by commit with the base 14 edges after the write's last word: the header sampled
    2 edges after the base got the resync state with bit 43 set (verdict 080f0f67f516), expected entry 0 since
    the restart came before the base (13 edges after the last word at the latest)

Entry 0 reached the stepper only after the restart's read of the list memory, about seven edges after the restart, and the decision whether the restart was before *B* used the time sample of the cycle after the first one that the gates answered with GATE_RESYNC_STATE. With the fix the run passes:

    chabazite_tb: gate restarts with the base after the restart 105, before it 10, open and resolved before 29, at or past 20, neither 0

A directed sweep outside the testbench, which read the restart edge inside the design, covered every base from ten edges before to forty after the restart for restarts by commit, by the list enable, by a time step and after a core reset, at TREE_DEPTH 7 and 6 and on the final revision's sources. It failed on 27645f4 in each kind and passed after the fix.

Not caught for certain at the ports: the case in which the restart falls one edge before *B* and the list held GATE_RESYNC_STATE for about 600 cycles, since the ports place the restart only within two edges. For the list enable, bases up to the write's answer are judged only by whether either outcome fits what the headers saw. STATUS bit 1 and GATE_STATE are not checked in the sweep.

Shortest core reset
-------------------

The ring clock runs at 41.2 ns (its period plus 3 %), and a core reset three edges long starts at sixteen phases of the ring cycle in the second and third ring cycles after an enable write's last word. An error status is required whenever the reset starts before the second ring edge ahead of the returned status word (the window of section Register ring of the interface), and CONTROL is read back after each trial.

The test passes on 27645f4 as well as after the fix::

    chabazite_tb: enable writes with a 3-edge core reset at a 41.2 ns ring period: 32 of 32 answered with error, 32 of them required to be

Sweeps outside the testbench (84 phases of the two clocks at 40 positions, for CONTROL writes at 41.2 ns and 40 ns, and for rule writes and register and counter reads at 41.2 ns) found every access with a reset before that edge answered with error, 55 of them with the reset state of 40.32 ns falling between two ring edges. In zero-delay simulation the stale request or the cut acknowledge gives the error in those cases, so the capture margin of the reset state, which rests on the capturing flop's setup and hold, the ring clock's uncertainty and the crossing's skew, is not shown by any test at the ports. Where the node missed the reset with no access under way, the only effect seen was a later frame answered 6 ring cycles after its last word instead of 9 or 10. The reset state is now held for nine cycles past the reset (commit 710de0b), twelve cycles for the shortest reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of 27645f4
     - RTL of 710de0b
   * - bench runs passing
     - 10 of 11 (ptp fails)
     - 11 of 11
   * - core_reset, shortest reset at 41.2 ns
     - 32 of 32 answered with error
     - 32 of 32 answered with error
   * - bench time (all runs, 3 jobs)
     - 15 s
     - 17 s
   * - mutants, coverage (base)
     - not run
     - pass; 99.4 % of lines, 98.9 % of branches (route-62 sign-off); one survivor (channel T relay's served flag)
   * - final revision: bench, mutants, coverage
     - not run
     - pass (twelve runs); survivors as before (relay's served flag, one meter word's reset)
