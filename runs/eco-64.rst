eco-64: the ECO stage with the SRAM diodes, and diodes at the pins near an antenna limit
========================================================================================

eco-64 is the ECO stage on route-63's routed layout (runs/route-63.rst), the base of the RTL of commit 710de0b with the SRAM diodes of flow/macro_diodes.tcl. ``make eco NUM_CORES=12`` was started at commit b015eef in the work folder that route-63 and the stopped eco-63 had left. Every stage up to the ECO work folder's global routing was up to date by its stamps (the ECO repair and the new global routing are eco-63's), so the run began at the ECO work folder's detailed routing. Its last stage, which runs flow/antenna_eco.tcl, began after commit 2124cd4 and ran that commit's flow/antenna_eco.tcl, flow/antenna_near.tcl and flow/antenna_candidates.py. The make had read the Makefile of b015eef, whose list of that stage's inputs does not name the two new files, so the stamp written for it differs from what the Makefile of 2124cd4 computes, and ``make eco`` at a later commit runs that stage (about 35 minutes at 12 threads) and the GDS again.

.. image:: eco-64.png

The picture is the ECO stage's final database. Its view is offset from the die and leaves out part of the band, and it does not draw the standard cells.

Repair and routing
------------------

eco-63's repair on sign-off's parasitics of route-63 inserted 198 buffers in 233 nets for slew, capacitance and fanout, 87 for setup and 8 for hold. The ECO work folder's global routing placed 83 more SRAM diodes where the repair had changed nets (farthest 27.5 um from its pin), routed without overflow (Metal3 at 52.1 %), and its own repair inserted 20 buffers for slew and capacitance, 97 for setup (removing 16) and 14 for hold::

    before its repair   worst slack max -2.78   worst slack min -0.08   tns max -761.19
    after its repair    worst slack max -2.95   worst slack min 0.03    tns max -702.92

Detailed routing went from 52,693 violations to none in 21 iterations (90.2 min at 12 threads)::

    52,693  25,460  23,050  2,419  541  211  159  103  77  76  41  2  2  2  2  1  1  1  1  1  0

The five antenna rounds found 161, 6, 1, 1 and 1 nets over the rule and inserted 274, 11, 1, 1 and 1 diodes, each routed again to no violation; one net (net26555) was still over the rule after the last round.

Diodes near the limit
---------------------

flow/antenna_near.tcl (commit 2124cd4) then gave a diode to each gate pin that check_antennas reads at 0.9 of a limit or more. flow/antenna_candidates.py kept 14,537 of the 48,413 routed nets with gate pins, and 40 pins on 36 nets were at or above the fraction, from 1.066 (``_51433_/A2`` on net26555, the net that the rounds left) down to 0.902; five are on clock nets (the SRAM trunk's delay cell, three leaf delay cells and a register's clock pin)::

    antenna_near: 14537 routed nets checked, 40 gate pins at or above 90 % of an antenna limit
    antenna_near:   _51433_/A2                               net26555                             1.066
    antenna_near:   place26421/A                             s_to_r_write_data\[35\]              0.995
    antenna_near:   u_tree.key_data\[33\]$_SDFF_PP0_/D       _03292_                              0.986
    ...
    antenna_near: 40 diodes on 36 nets, farthest 22.9 um from its gate pin

Global routing of the 36 nets had no overflow, and detailed routing went from 875 violations to none in four iterations. One net was then over the rule, and one round of flow/antenna_eco.tcl (one diode) left none::

    antenna_eco: 1 nets break an antenna rule after the antenna rounds and the diodes near a limit
    antenna_eco: 0 nets break an antenna rule after 1 rounds

Before the run, the step was tried on a copy of route-63's filled database through flow/antenna_eco.tcl at 2 threads: 51 pins on 42 nets (0.901 to 0.999, the three pins that the strict check had found over the limit among them), detailed routing from 794 violations to none in four iterations (15.7 min), no net over the rule, and the strict antenna check of the GDS written from it (``make antenna-strict``, 17 min at 3 threads) passed with no marker in 31 sections. On the same database a scan of all 47,778 nets (1,473 s) found the same 51 pins as the filtered scan of 14,341 nets (479 s).

Strict antenna check
--------------------

``make own-checks`` ran ``checks/antenna_strict.sh`` on this GDS (4 threads, 17.5 min)::

    PASS  antenna_strict  no marker in 31 sections

and ``make antenna-strict-bad`` failed on its level SRAM with a 400 um wire, as intended. The other own checks passed on the ECO layout, each with its failing case: the four-state check, scan shift through the nine chains (680, 678, 678, 546, 546, 547, 1,805, 1,652 and 129 flops), check-place (utilization 49.7 %), check-clock (SRAM clock offset 0.442 ns; 382 port registers clocked 3.607 to 3.750 ns against a mean of 3.665 ns) and the power feed points.

Sign-off
--------

``signoff run signoff/chabazite.toml -j 8 --record`` on the ECO layout, from the repository's own checkout at commit 2becef7:

    SIGNOFF OPEN chabazite (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The record group wrote its 18 figures to runs/signoff.csv. DRC passed in 2,613 s (density not checked; the SRAMs are the kit's black boxes in DRC and LVS), and routing, antenna, LVS, equivalence, gate-level simulation, IR drop (0.079 % on VDD, 0.088 % on VSS), power (15.12 mW) and clocks (port skew 0.277 ns at the slow corner) passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-63 (before the ECO stage)
     - eco-62 (no SRAM diodes)
     - eco-64
   * - setup, slow corner, func
     - -2.152 ns, 692 endpoints, TNS -404.6 ns
     - -1.754 ns, 712 endpoints, TNS -384.4 ns
     - -1.972 ns, 664 of 15,612 endpoints, TNS -349.6 ns
   * - hold
     - -0.238 ns slow, -0.168 ns fast
     - met at every corner (+0.004 ns fast)
     - met at every corner (+0.015 ns fast, +0.081 ns slow)
   * - slew, capacitance, slow corner
     - 236 and 8 pins over
     - 20 and 4 pins over
     - 13 and 1 pins over
   * - antenna (sign-off's check_antennas)
     - pass
     - pass
     - pass
   * - strict antenna check of the GDS
     - two standard-cell nets at 200.4 to 201.4
     - not run
     - pass
   * - cell area
     - 939,917 um²
     - 950,294 um²
     - 954,890 um²

The worst setup path is again the stream-state decision, from ``u_decide.state_word[0]`` to ``u_decide.history_b_enable``. The worst slews at the slow corner are ``_61864_/A1`` and ``_56597_/A`` (1.819 and 1.818 ns against 1 ns), and ``u_decide.u_state_ram.u_macro/A_DOUT[5]`` drives 64.7 fF against 64 fF. At the typical and fast corners 9 and 4 pins are over the slew limit, worst the stream-state SRAM's tied ``B_BM[16]`` and ``B_BM[17]`` (0.946 ns against 0.476 ns typical), which were over in route-63 as well (0.777 ns typical, 0.691 ns fast).

Not done: the setup miss and the last slew and capacitance misses are not repaired; the final revision has no layout with the diodes.
