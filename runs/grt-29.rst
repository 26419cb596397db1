grt-29 to grt-32: maintenance bus relayed, clock tree balanced
===============================================================

Every run was taken through the clock tree and judged by the global routing probe (make grt-probe: five overflow rounds, no layer adjustment, the tree's non-default rules taken off), as in runs grt-21 to grt-28. Timing figures are the flow's own after the repair that follows the tree (slow corner, placement parasitics).

Cause
-----

The probe's congestion report of run grt-28 was read with a script outside the repository that traces every net in an overflowing edge back and forward through buffers and gates to the registers at its ends. Most of the vertical overflow (6,679 of 9,388) lies over macros, where neither vertical layer has a track, and half or more of it in the lower rows belonged to the configuration port: its write bus went from the port to the data-in registers of all 16 SRAMs and the flop nodes, and the read words of every table came back through one OR. The clock tree's nets made 12 to 18 % and the rule banks' words to the matchers in channel T most of the rest over rows 5 and 6.

.. list-table:: Vertical overflow over a row pair by the units at its ends (grt-28)
   :header-rows: 1

   * - Rows
     - Overflow
     - Configuration port
     - Clock
     - Rule stage alone
   * - schedule and gate list, rule banks 2 and 3
     - 1,365
     - about 70 %
     - 5 %
     - 3 %
   * - stream state, both rows
     - 1,302
     - about 55 %
     - 18 %
     - 0
   * - rule banks 0 and 1
     - 817
     - about 25 %
     - 19 %
     - 44 %

Relays (grt-29)
---------------

Three register relays (rtl/maint_relay.sv) now carry the bus through channels S, R and T, as the specification's section Configuration describes. Each row pair is crossed by 82 wires towards the tables and 65 back. The gate list's stepper fault that the changed timing exposed is described in the commit that fixed it and is covered by a new block of the ptp run.

Taller channels S and R (grt-30, dropped)
-----------------------------------------

Channels S and R were given 110 um instead of 82, taken from channel T (150 instead of 190) and the band. The tree's logic in channel T then had too little room and spread over the rows::

    Total          2040450        958685           46.98%            17 / 12 / 34350

Setup after the tree was -5.35 ns. The heights were left as they were.

Clock tree balance (grt-31, grt-32)
-----------------------------------

Run grt-31 is the relayed bus with the gate list fix, and its timing is that of grt-29. In grt-29 the register clock arrivals spread from 3.3 to 4.9 ns: registers behind a clock gate came about 0.4 ns later than free ones, and the worst paths ran from a late register to an early one inside one unit (1.2 ns in the rule stage's first-match merge). The level SRAMs in channel T led the registers that read them by 1.2 ns, against the planned 0.5 ns, and the core reset reached the clock gates' enables through their decode after two hold buffers of 0.6 ns each.

Run grt-32 adds flow/clock_balance.tcl (buffers in front of early leaves until each is within 0.12 ns of the upper quartile), an offset for each SRAM row against its own read-word registers, and the reset on the clock gates' test-enable pin::

    clock_balance: round 0, target 4.235 ns, spread 3.336 to 4.723 ns, 581 early leaves delayed
    clock_balance: round 3, target 4.333 ns, spread 4.197 to 4.723 ns, 82 early leaves delayed
    clock_balance: 3276 buffers in front of early leaves

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Probe overflow (5 rounds)
     - Setup WNS
     - TNS
     - Hold buffers
     - Cell area (um2)
   * - grt-28
     - before
     - 9,388
     - -1.01 ns
     - -58.0 ns
     - 1,652
     - 783,487
   * - grt-29
     - relays
     - 2,395 (80 after 40 rounds)
     - -1.61 ns
     - -450.6 ns
     - 2,139
     - 832,980
   * - grt-30
     - relays, taller S and R
     - 34,350
     - -5.35 ns
     - -931.7 ns
     - 2,198
     - 817,472
   * - grt-31
     - relays, gate list fix
     - 2,354
     - -1.61 ns
     - -428.7 ns
     - not read
     - 838,041
   * - grt-32
     - as grt-31, clock balance, row offsets, reset on test-enable
     - 2,037
     - -1.37 ns
     - -293.1 ns
     - 1,465
     - 838,681

The relays cost about 450 flops. The flow's own global routing on grt-31's tree, with its 0.05 layer adjustment and the tree's non-default rules, stopped after 62 rounds at 1,230 units of overflow and then took the rules off one net at a time; it was ended with GRT-0116 after 45 minutes. Global routing now runs 100 rounds with the rules taken off first (flow/global_route_layers.tcl).

Not checked
-----------

The per-unit shares in the table come from the script outside the repository. The port balance step delayed the same three port registers in each of its eight rounds without moving their arrival; that was seen in the log of grt-32 and not investigated. check-clock was not run on grt-29 to grt-32.

.. image:: grt-32.png
