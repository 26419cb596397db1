grt-33 to grt-35: dummy loads in the clock balance, outline from the measured area, channel S blockages
=======================================================================================================

Both runs start from the RTL of commit 4730e97 (the relayed maintenance bus, the gate list fix and the reset on the clock gates' test-enable). Timing figures are the flow's own after the repair that follows the tree (slow corner, placement parasitics).

Dummy loads (grt-33)
--------------------

After run grt-32 the worst path ended at the rule stage's first-match registers, clocked at 3.13 ns against a balance target of 4.3 ns. Their leaf net also drives a ``clkload`` inverter, the tree builder's dummy load, so flow/clock_balance.tcl had skipped it as not register-only. The balance now leaves dummy loads on the leaf and delays the registers::

    clock_balance: 3700 buffers in front of early leaves

Outline (grt-34)
----------------

With the relays and the balance buffers, the cells took 52.7 % of the old core after the tree in grt-32 and 52.9 % in grt-33, and placement failed check-place's bar before the tree (44.7 % against 38.3 to 43.5 %). The outline was derived again from grt-32's measured area and growth (runs/outline.rst): the die is 2,144.1 x 1,532.1 um, and the 53 um of height that it adds go to channels S and R (105 um each), where grt-32's last overflow lay.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - TNS
     - Hold buffers
     - Probe (5 rounds)
     - Flow's global routing
     - Utilization after the tree
   * - grt-32
     - -1.37 ns
     - -293.1 ns
     - 1,465
     - 2,037
     - 1,033 after 69 rounds
     - 52.7 %
   * - grt-33
     - -1.31 ns
     - -237.0 ns
     - 1,196
     - 1,847
     - not run
     - 52.9 %
   * - grt-34
     - -0.90 ns
     - -204.0 ns
     - 1,291
     - 2,064
     - 104 after 71 rounds
     - 45.5 %

The flow's own global routing (100 rounds, layer adjustment 0.05, the clock rules taken off) stopped improving after 71 rounds and ended with GRT-0116::

    Total          2156597        666965           30.93%             9 /  2 / 104

Nearly all of the 104 units are horizontal, in channel S where it opens into the west street (x 150 to 250 um) and beside the gaps between the macros of rows 3 and 2 (x 800 to 950 um). check-clock passes on grt-34's tree (SRAM offset 0.307 ns, planned 0.50 +- 0.20 ns; 379 port registers within 0.25 ns of the mean). make ci passes on the flow of grt-34.

Not done
--------

Detailed routing was not started, because global routing still overflows and setup misses by 0.90 ns. Whether the detailed router clears 104 units of overflow is not known.

.. image:: grt-34.png

Blockages in channel S (grt-35)
-------------------------------

flow/macro_place.tcl now also puts 40 % soft blockages in channel S at its west mouth and 30 um either side of the gaps between the macros of rows 3 and 2, where grt-34's last overflow lay. Everything else is as in grt-34. The flow's global routing stopped after 73 rounds at 48 units, still horizontal at the same two places::

    Total          2156597        670980           31.11%             5 /  3 / 48

Setup after the tree came out at -1.70 ns (TNS -258.8 ns, 1,414 hold buffers, utilization 45.9 %). The worst paths run from the rule banks' word-select registers, clocked at 4.50 ns, to the first-match registers, clocked at 3.37 ns. The clock balance delays those registers' leaf but only raises early leaves to the upper quartile of the arrivals (3.75 ns on average in this run), so late registers behind clock gates keep up to 1.1 ns of skew to them. Whether the blockages or the placement's variation between runs moved the first-match registers was not separated. check-clock was not run on grt-35.

.. image:: grt-35.png
