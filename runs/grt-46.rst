grt-46: the rule stage's merge one cycle later
==============================================

grt-46 took commit 4b2fb63 to global routing on the flow of route-45 (7 threads). That commit registered each tree's four hits with their candidates' fields and merged them one edge later, so that the last tree's merge fell in the cycle that carries the match from channel R to channel S. The reason was route-45's worst sign-off path, -2.38 ns from a rule bank's key-word select through the compare, the priority of the four banks and the field select into the first-match register, about 3.2 ns of it after the compare. The testbench passed in both revisions at 23 cycles, and the mutants and coverage passed (one new survivor in the gate list was killed by a new check, commit 69feaf3). The change was reviewed as an architecture change (Chabazite-CLS design review, section Review of the delayed rule merge) and withdrawn after this run (commit b50d670).

.. image:: grt-46.png

The picture is the database after global routing. Its view is offset from the die and leaves out part of the band.

Results
-------

After the tree the worst path moved from the rule stage to the tree levels, and the edge-20 paths from the candidate registers to the schedule and stream-state macros had +0.31 ns or more. Global routing ended with 11 units of overflow after 40 extra rounds, at x = 785 to 792 um and y = 511 to 626 um, so the flow skipped its repair::

    Metal3          585477        305873           52.24%             1 /  0 /  4
    Metal5          590231        155563           26.36%             1 /  0 /  7
    Total          2155337        682945           31.69%             2 /  0 / 11
    worst slack max -2.98
    worst slack min -0.60
    tns max -205.58
    global_route: no repair, 11 congested gcells left

.. list-table::
   :header-rows: 1

   * - Figure
     - route-45 (frozen RTL)
     - grt-46
   * - setup after the tree, own STA, placement parasitics (ns)
     - -0.81, TNS -31.6
     - -0.41, TNS -5.17
   * - worst path after the tree
     - rule bank 2 word select to ``match_rule``
     - level 3 word to level 4 ``capture_index``
   * - global routing overflow
     - 0 after 14 rounds
     - 11 after 40 rounds
   * - setup at global routing (ns)
     - -1.97, repaired to -1.49
     - -2.98, TNS -205.6, not repaired
   * - hold at global routing (ns)
     - -0.33, repaired to +0.03
     - -0.60, not repaired

A second global routing of the same database, for path reports, gave these paths at the slow corner. The edge-20 hop misses, as the review of the change had warned, and so does the decision stage, but in both the largest delays come from placement buffers left on long wires, because the repair did not run::

    u_rule.candidate_hit[1] -> u_decide.u_passed_ram.u_macro/A_MEN     -3.355
         3    0.673    3.238    1.379    6.876 v place19008/X (sg13g2_buf_1)
    u_rule.candidate_hit[1] -> u_decide.u_history_ram.u_macro/A_ADDR   -2.206
    u_decide.schedule_word[43] -> u_decide.decision_data[7]            -5.136
         4    0.783    1.522    0.665    6.059 ^ place21699/X (sg13g2_buf_2)
         1    0.010    0.221    4.422   10.481 v _58062_/X (sg13g2_mux4_1)

Diagnosis and decision
----------------------

The change did what it was for after the tree (-0.81 to -0.41 ns, 5.17 ns of TNS left). It also turned the hop from channel R to the stream-state macros of row 1 into a path with logic, whose clock at the macros is early by the planned offset and whose enables need up to 0.97 ns of setup. Without the repair at global routing, the run cannot show whether that hop closes, and the review's finding on it stays open. The frozen RTL therefore stands, and route-45 remains the routed base. A new attempt would take the enables from registers next to each macro, reading the tables for every live header, and needs a global routing without overflow, or the ECO's repair, to judge the hop.

Not checked: detailed routing, sign-off, hold at the fast corner, utilization by the project's definition. The overflow's cause was not analysed, since the change was withdrawn.
