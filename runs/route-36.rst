route-36 and route-37: first routed databases, GDS and whole sign-off runs
==========================================================================

route-36 is run grt-36 (flow of commit 8578aa6) taken through detailed routing, antenna repair, fill and the GDS on 8 threads; route-37 is run grt-37 (flow of commit 0e73a0d, with the clock gate drivers) on 6 threads. Both start from the RTL of commit 4730e97. Global routing had no overflow in either.

Detailed routing
----------------

The router's violations fell from 44,314 after its first pass to none after eight (route-36)::

    [INFO DRT-0199]   Number of violations = 44314.
    [INFO DRT-0199]   Number of violations = 23201.
    [INFO DRT-0199]   Number of violations = 20925.
    [INFO DRT-0199]   Number of violations = 798.
    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.

It took 2,622 s (route-36) and 3,198 s (route-37). The flow's antenna repair then took three rounds of diodes and incremental routing (168, 17 and 1 violations and 346, 27 and 2 diodes in route-36; 179, 20 and 3 violations and 324, 32 and 19 diodes in route-37), each routed back to no violations. The whole route stage took 67 minutes (route-36) and 82 minutes (route-37, beside other runs). Total wire length was 4.76 m in route-36.

Sign-off of route-36
--------------------

``signoff run signoff/chabazite.toml -j 8 --record`` on route-36 took 26 minutes and ended SIGNOFF FAIL, because most rows of signoff/pending still named the missing routed database. Every check that judges the layout passed apart from those below: placement, macros, grid, routing, antenna, DRC (no violation; density was not checked), LVS (the SRAMs as the kit's black boxes), equivalence, gate-level simulation, static IR drop (0.05 % on VDD and 0.07 % on VSS, with the 290 feed points), power (13.3 mW on the workload), corners and parasitics. The misses were:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup, func, slow
     - -2.946 ns, 873 of 14,897 endpoints, TNS -659.3 ns
     - the rule stage's key registers, clocked late behind their gate, to the first-match registers; then the rule stage's first match, the gate list and the time-of-week divider, as at global routing
   * - slack, hold, every corner
     - -0.148 to -0.175 ns on 10 to 66 endpoints
     - scan paths from a rule bank's read-word register into a key register's scan input; the routed database got no hold repair
   * - slack, setup, shift
     - -9.83 ns from ``core_rst_n``
     - the reset's bound in the shift mode was the functional mode's 6.72 ns; it is now the mode's period of 20 ns
   * - clocks, slew, typical corner
     - 324 ps against 150 ps at 479 of 6,928 register clock pins
     - branches behind clock gates (worst ``u_rule.request_data[1]``)
   * - electrical
     - 1,251 pins over the 1 ns slew limit at the slow corner (worst 4.16 ns on the reset's buffer tree), 127 over 300 fF (worst 491 fF), ``ring_clk``'s tree root with 32 loads and the configuration copy gate's with 16, against a fanout limit of 8
     - the flow repairs slew and capacitance before the tree only, and the tree builder's root buffers of the smaller trees take every cluster
   * - structure
     - ``ptp_time[30]`` and ``ptp_time[31]`` unread
     - now listed under ``[[allow]]``, as the nanoseconds stay below 10^9
   * - crossings
     - the core reset state into the ring domain unlisted
     - the entry named the reset synchronizer, while the flop that crosses is ``u_config.core_reset_state``; the entry now names it

The structure and crossings entries were run again alone on route-36 and pass. The project's own checks on route-36's final database: the four-state check and the scan shift simulation through all nine chains pass, and each fails on its bad input; check-clock passes (SRAM offset 0.439 ns, 353 port registers within 0.25 ns of the mean) and fails against a planned offset of 2 ns; the power feed points match the grid; check-place misses utilization (44.8 % against 46 to 50 %) and passes its other 27 targets.

ECO attempt
-----------

flow/eco.tcl extracts the routed database, repairs slew, capacitance and hold (route-36: 416 slew, 24 fanout and 90 capacitance violations found, 304 cells resized, 124 buffers and 171 hold buffers inserted), takes the wires off every net whose pins changed or moved, and routes again incrementally. On route-36 the detailed router refused the nets of resized cells (DRT-1010, non-orthogonal wires), because the first version compared pin places but not cell masters. On route-37 the fixed version found 418 slew, 20 fanout and 90 capacitance violations and 117 hold endpoints, inserted 111 buffers and 108 hold buffers, and marked 1,849 nets; its incremental global routing then ran on one thread for 35 minutes without a line of output and was stopped. The stage is kept as ``make eco`` outside the chain to the GDS.

Sign-off of route-37
--------------------

The whole run on route-37, with the corrected entries and the shift mode's reset bound, ended SIGNOFF OPEN in 32 minutes: 26 checks passed, and slack, clocks and electrical are open, each under its row of signoff/pending. Structure, crossings and the shift mode's setup now pass; static IR drop is 0.06 % on VDD and 0.07 % on VSS; DRC found no violation (density was not checked), and LVS is clean with the SRAMs as the kit's black boxes. What stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack, setup, func, slow
     - -2.905 ns, 905 of 14,898 endpoints, TNS -682.3 ns; worst from ``u_decide.state_word[25]`` to ``u_decide.state_b_data[19]``, then the rule stage's first match (-2.81 ns)
   * - slack, hold
     - -0.079 ns on 3 scan-path endpoints at the typical corner; slow and fast pass
   * - clocks, slew, typical corner
     - 308 ps against 150 ps at 446 of 6,928 register clock pins (worst ``u_rule.request_data[1]``)
   * - electrical
     - 1,207 pins over the slew limit at the slow corner (worst 3.68 ns on the reset's buffer tree), 140 over the capacitance limit (worst 523 fF), the same two tree roots over the fanout limit

The worst setup path shows where the routed timing goes. The stream-state register ``u_decide.state_word[25]`` (``sg13g2_sdfrbpq_1``) drives 285 fF at a slew of 1.80 ns and takes 1.49 ns, and the ``sg13g2_inv_1`` after it drives 311 fF and takes 2.52 ns::

     5  284.6578    1.7970    1.4910    5.1894 ^ u_decide.state_word[25]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     5  311.0760    1.9129    2.5196    7.7090 v _52478_/Y (sg13g2_inv_1)

The same path had +0.12 ns after the tree with placement parasitics. The routed nets are far longer than placement estimated, and no step of the flow repairs slew, capacitance or timing after the tree, since SKIP_INCREMENTAL_REPAIR is set for global routing and the ECO stage does not finish yet. Repair at global routing, now that it has no overflow, or an ECO whose routing finishes, is the next step before any change to the RTL.

Repair at global routing (grt-38)
---------------------------------

grt-37's tree was routed globally again with the flow's repair at global routing switched on (SKIP_INCREMENTAL_REPAIR=0 given on the command line, not in the repository). With global routing parasitics repair_design found 170 slew and 12 capacitance violations, against the 1,207 and 140 that sign-off found on the extracted route-37, and inserted 168 buffers; setup repair followed. Setup at global routing went from -1.65 to -1.35 ns and TNS from -469.6 to -354.7 ns, in 14 minutes, and the incremental global routing after the repairs ended without overflow in 9 to 12 s. That also shows why the ECO stage stalled: there the incremental global routing started from a database read from disk, with no global routing in memory. The run was not routed further.
