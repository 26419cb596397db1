=============================
Chabazite-CLS design review
=============================

The architecture of Chabazite-CLS was reviewed before design work began, against the customer's requirements alone. Concrete cases were worked through it step by step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Only faults that a case could show were kept. Each one below is stated by its failing case, in the terms of the Chabazite-CLS specification, with the fix that the architecture took and the testbench run or flow step that covers it. Cycle numbers are edges after the accept edge, with *D* = ``TREE_DEPTH``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``core_rst_n`` falls 1 ns before a slot-0 edge with ``hdr_valid`` high. ``hdr_ready`` clears inside the switch core's 3.0 ns output window, so the core counts the header as taken while the block's valid flop is already in reset. A stream-state write enable changes 0.2 ns before the macro's edge, inside its setup window, and one stream's state is written into another's word.
     - Serious
     - Port registers and every register that drives a macro pin take a reset that is synchronous on assertion and on release (widened to every register by R18). A header accepted less than ``LATENCY`` cycles before a core reset gets no verdict (Chabazite-CLS interface, section Verdict).
     - core_reset
   * - R2
     - A ring write to rule bank 2, word 0x80, waits for the bank's maintenance phase. ``ring_rst_n`` falls and clears the crossing's holding registers while the core's synchronized request is still high, so the maintenance edge writes a mix of address and data. A zero rule of prefix length 0 then matches every key. In the mirror case a core reset during a ring read returns zero with status done.
     - Serious
     - The crossing's holding registers have no reset and load only while their own request or acknowledge is low. The core copies the request into its own register at the synchronized edge. The ring node answers with error any access during which the core was in reset (Chabazite-CLS specification, section Configuration).
     - ring_reset, core_reset (also the shortest core reset at a 41.2 ns ring clock after the core has acknowledged, which fails with a reset state of six cycles; run bench-rtl-5)
   * - R3
     - The first header after power-up walks unwritten tree, leaf and rule words, and a short random prefix forwards the frame. After a core reset alone the tables survive but ``WEEK_OFFSET`` and ``DEFAULT_ACTION`` return to their reset values.
     - Serious
     - The enable in ``CONTROL`` and the time-valid flag are both cleared by a core reset. While either is clear every verdict is the default action, whose reset value is drop. Software initializes each stream's state before it sets the enable.
     - enable, core_reset
   * - R4
     - The gate control list has no base time. A PTP step back by 1 s holds one entry's gate states for 1 s. After a reset the next switch time is near zero while ``ptp_time`` is near 1.7e9 s, and stepping one entry per read takes about 25 hours to catch up.
     - Serious
     - Base time, cycle time and list length are pending registers with one commit. After a reset, a commit, an enable of the list or a time step, a sequential divider finds the position in the cycle and the list goes on from there. Meanwhile the gates hold ``GATE_RESYNC_STATE``, for at most 800 cycles (Chabazite-CLS specification, section Gate control list).
     - ptp
   * - R5
     - A rule changed from 10.0.0.0/8 to 192.168.0.0/16 in 16-bit ring writes leaves 192.168.0.0/8 in force for six headers. A level-3 write that lands between tree 0's level-2 read at edge 2 and its level-3 read at edge 4 gives a walk through a pair of nodes that neither table holds.
     - Serious
     - Ring writes collect in a 64-bit staging register, and the whole word is written in one cycle. Trees are changed by building new nodes in unused words and linking them with one parent write, and a freed word is reused no sooner than 25 cycles later (Chabazite-CLS specification, sections Configuration and Trees).
     - update
   * - R6
     - PTP seconds start on a Thursday, so a week that starts on Monday needs ``WEEK_OFFSET`` = 259,200 s. With the offset added after the modulo, Monday 08:00 gives 374,400 + 259,200 = 633,600 s, past the end of the week, and a window [28,800, 57,600) stays shut for three days of every week.
     - Serious
     - The time-of-week is (seconds + ``WEEK_OFFSET``) modulo 604,800, computed by a sequential divider. A window whose start is above its end wraps across the week boundary.
     - week
   * - R7
     - Header A (stream 5, R-tag 100, 64 bytes) is accepted at edge 0 and header B (R-tag 7, 1,500 bytes) five cycles later. The rule-stage key register holds B by edge 2D + 6, so channel S gets A's rule with B's sequence number and length, and A is discarded as rogue. A testbench with sparse headers passes.
     - Serious
     - The R-tag flag, sequence number and length move into the first-match register at edge 2D + 2 and travel with the match.
     - recovery
   * - R8
     - The 15-bit last-accept stamp wraps. A talker that falls silent for a little more than one wrap period reads an age below its timeout, so recovery is not restarted, and its frames, whose sequence numbers restart at 0, are discarded as rogue until the age passes the timeout.
     - Serious
     - A background ager visits every stream in the free stream-state phases and sets take-any on each stream whose timeout has expired, skipping a stream with a header in flight. It is part of the model-checked recovery protocol.
     - ager
   * - R9
     - 868 um of macros, 510 um of channels and three 30 um gaps left 72 um of a 1,540 um die for about 96,000 um² of band logic (62 % local). A 130 um band made the stack 58 um too tall, and the wider die then put the final revision at 44.7 %.
     - Serious
     - Back-to-back rows 10 um apart, a band of about 110 um, and a die height derived from the row stack (about 2,130 x 1,520 um). The growth for scan, clock tree and repair is measured at the first synthesis. An outline that cannot hold the stack leads to a new floorplan, never to another utilization (Chabazite-CLS floorplan, clocking and power, section Outline).
     - floorplan target check (checks/floorplan_targets), utilization from flow/utilization.tcl
   * - R10
     - With a 100 um VDD pitch and a strap at y 1,460 um, the VDDARRAY! band of row 7 (1,466.7 to 1,540 um) gets no strap. The platform's global connections match none of VDD!, VDDARRAY! and VSS!.
     - Serious
     - Metal5 straps over each macro row are placed from the macro's own pin bands, at least one VDD strap in the VDD! band and one in the VDDARRAY! band. The project's own global connections tie VDD! and VDDARRAY! to VDD and VSS! to VSS.
     - flow/pdn.tcl, sign-off grid and ir checks
   * - R11
     - A leaf names four rule indexes and has no free code, so a leaf with fewer than four rules must name a rule that can match the wrong key.
     - Lower
     - Prefix lengths of 33 to 63 never match, and 63 is the code for an empty candidate (Chabazite-CLS interface, section Word formats).
     - basic
   * - R12
     - A copy dropped at a closed gate marks its sequence number as seen, and the other copy, arriving inside its window, is discarded as a duplicate.
     - Lower
     - Sequence recovery runs only for a frame that passes the window, gate and size checks.
     - recovery
   * - R13
     - A 32-bit counter read in two 16-bit halves tears across an increment.
     - Lower
     - A read returns one whole table word into the holding register (part of the R5 fix).
     - recovery, by counter read-back
   * - R14
     - At ``TREE_DEPTH`` 6 every slot phase moves, and phases fixed for depth 7 put a pipeline read and a maintenance access on one macro in the same cycle.
     - Lower
     - Every slot and maintenance phase is derived from ``TREE_DEPTH`` (Chabazite-CLS specification, section Macro schedule).
     - basic at ``TREE_DEPTH`` 7; ``TREE_DEPTH`` 6 by the derived phases
   * - R15
     - At the slow corner DIN needs up to 1.11 ns of hold at real clock slews, and WEN, MEN and REN need up to 0.97 ns of setup. A placed path without care misses both.
     - Lower
     - The macro clock pins are fed from an earlier branch of the clock tree, about 0.5 ns ahead of the registers. DIN keeps some hold delay, and the registers that drive WEN, MEN and REN stand at the macro.
     - clock tree report (macro clock offset), sign-off setup and hold at slow and fast
   * - R16
     - Writing the counters back in the cycle after the decision would carry the increment from channel S to the counter macros of row 1 in a transfer-only cycle, with logic across the die.
     - Lower
     - Counters are written at edge 2D + 10 (24 at ``TREE_DEPTH`` 7), after the decision has reached the south band. A header of the same stream five cycles later reads them at edge 2D + 11.
     - recovery
   * - R17
     - The sign-off figure ``utilisation_pct`` counts macros, so the 48 % and 52 % targets read against it give the wrong outline.
     - Lower
     - The project's own script computes placed standard-cell area over the core area less the macro footprints.
     - flow/utilization.tcl

Second review
=============

The revised architecture was reviewed again in the same way. All six cases held, and the specification was fixed as given.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - Registers ahead of the port and macro-driving registers clear as soon as ``core_rst_n`` falls. During a core reset the address bits of a macro clear before its write flag and the macro writes a wrong word, and ``hdr_ready`` can stay high while the logic behind it is already in reset.
     - Serious
     - Every functional register of a domain takes one reset, synchronous on assertion and on release, from the domain's reset synchronizer (Chabazite-CLS specification, section Resets).
     - core_reset (reset 1 ns before a slot-0 edge, tables read back afterwards), four-state check (``make xprop``). Fixed, both pass in run bench-rtl-3.
   * - R19
     - A ring write still pending across a short core reset is executed after the reset and can set the enable, although the node answers it with error.
     - Serious
     - A request that is still high when the core leaves reset, or that reaches the core within 20 cycles after it, is stale. It is answered with error and not executed (Chabazite-CLS specification, section Configuration).
     - core_reset (16 five-cycle resets at offsets along two ring cycles, and a long reset, after which the block must still be disabled). Fixed, passes in run bench-rtl-3.
   * - R20
     - A header that is in flight when the block is enabled gets a verdict from tables that were never read for it.
     - Serious
     - A live bit travels with each header and is cleared in any cycle in which the enable or the time-valid flag is clear. It alone selects the default verdict and permits the header's state and counter writes (Chabazite-CLS specification, section Slots).
     - enable, checked within the landing window of the enabling ring write. Fixed, passes in run bench-rtl-3.
   * - R21
     - In the final revision a frame that exceeds its meter still consumes its sequence number in recovery, so the conforming copy on the other path is discarded as a duplicate and both copies are lost.
     - Serious
     - The meter's result, computed from the meter index and the length between edges 2D + 6 and 2D + 8, joins the conditions for a recovery update. Only a forwarded frame takes tokens, so a discarded duplicate takes none (Chabazite-CLS specification, section Final revision).
     - meter (the final revision's testbench run: a red frame of a redundant stream leaves its state untouched, and the conforming copy from the other path is taken). Fixed in the final revision's RTL, and the run passes on it.
   * - R22
     - A gate control list with a base time in the future starts at once, in the wrong phase, because the negative difference is taken as unsigned. The difference modulo the cycle time gives 706,176 ns for a base 1 s ahead with a 1 ms cycle.
     - Serious
     - While the time is before the base the gates hold ``GATE_RESYNC_STATE``, entry 0 starts at the first edge at or past the base, and the divider runs only at or after the base. A restart is placed by the first time sample that the gates answer with ``GATE_RESYNC_STATE``, and a copy of entry 0's gate states lets entry 0 start at the base also within the first cycles after a restart.
     - ptp (base in the future; restarts by commit and by the list enable with the base swept from before the restart to forty cycles after its answer). Passes.
   * - R23
     - The list drifts when its intervals do not add up to the cycle time. Three entries of 333,333 ns against a cycle of 1,000,000 ns drift by 1 us every second.
     - Serious
     - Cycle *n* starts exactly at base + n x cycle time. An entry that would run past the cycle end is cut there, and a list shorter than the cycle holds its last entry's gate states to the end.
     - ptp (intervals short of and beyond the cycle). Fixed, passes in run bench-rtl-3.

Review of the delayed rule merge
================================

A change after the RTL freeze (commit 4b2fb63) registered each tree's four hits with their candidates' fields and merged them one edge later, so that the last tree's merge fell in the cycle that ends at edge 2D + 6 and carries the match from channel R to channel S. It was reviewed in the same way from the requirements, the architecture and a description of the change, and then taken through global routing in run grt-46. The change was withdrawn (commit b50d670), and the frozen RTL stands.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - A header's first match is in tree 3, and its stream's counters are in the stream-state macros of row 1. The tree-3 hits registered in channel R at edge 2D + 5 select the stream index, which must reach the macros' address and enable pins, whose clock is 0.5 ns early and whose enables need up to 0.97 ns of setup, over about 1.2 mm or more. The hop had a whole cycle before the change.
     - Serious
     - Not resolved, so the change was withdrawn. Keeping the latency, the enables would have to come from registers next to each macro and read the tables for every live header whether or not a rule matched.
     - grt-46: +0.31 ns after the tree on the worst path to those pins, -3.36 ns to a stream-state macro's enable at global routing, which skipped its repair. Whether the hop closes after repair was not shown.
   * - R25
     - A core reset between edges 2D + 5 and 2D + 6 changes the merged schedule and stream indexes, and with them the macro pins, between clock edges, if the new registers take a reset that asserts asynchronously.
     - Serious
     - None needed. Every register of the core domain takes the synchronizer's reset synchronously, on assertion and on release (Chabazite-CLS specification, section Resets), the new registers too.
     - core_reset
   * - R26
     - The candidate registers load in every cycle, so the merged match flag is also high in the cycle after edge 2D + 6, when the stream-state macros' port A belongs to the ring and the ager.
     - Lower
     - None needed. The schedule and stream-state enables and address selects are qualified by the decision stage's registered phase bit for edge 2D + 6.
     - ager, update
   * - R27
     - The documents would disagree on whether the cycle that ends at edge 2D + 6 holds logic.
     - Lower
     - Moot after the change was withdrawn.
     - none

The last column names the testbench run or the flow step that exercises each case. In the first review it records coverage, not a result, and the results are kept in the run records. In the second review it also gives the status and the run that showed it. The testbench runs at ``TREE_DEPTH`` 7 only, so depth 6 rests on the phases being derived from the parameter and is not simulated.
