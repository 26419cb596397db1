==============================
Chabazite-CLS specification
==============================

Chabazite-CLS is the stream classifier of an industrial TSN firewall. It takes one parsed header every five cycles of ``core_clk`` (148.8 MHz, 6.72 ns), walks four decision trees over the header key, prefix-matches up to four candidate rules for each tree, applies the first matching rule's time-of-week window, stream gate and frame size limit, runs 802.1CB vector sequence recovery for the rule's stream, and emits a 48-bit verdict a fixed number of cycles after the header was accepted. Software programs every table over the chip's register ring (``ring_clk``, 25 MHz, asynchronous to ``core_clk``).

The block is hardened flat on IHP SG13G2 as one level, ``chabazite``, with 16 SRAM macros. Two revisions share one outline and one pin placement: the base, and the final revision, which adds eight 802.1Qci flow meters. Ports, registers and word formats are given in the Chabazite-CLS interface document.

Sizing parameter
================

``TREE_DEPTH`` is the number of tree levels, 7 as planned or 6. Levels 0 and 1 are held in flops, levels 2 to ``TREE_DEPTH`` - 1 in one SRAM each. Every cycle number and slot phase below follows from it. With 7 levels the verdict leaves 23 cycles after the accept, with 6 levels 21 cycles. The required bound is 25.

RTL freeze
==========

The base RTL is frozen at commit 9d9d185 with ``TREE_DEPTH`` 7. The last changes before the freeze shortened the rule match, the tree levels' read enable and the seconds advance, each for a path that missed setup after the clock tree. A first freeze at commit 3f0b97e compared every key word in the rule stage, and global routing of that RTL did not converge, because the compares crowded channel R. Commit 9d9d185 selects the key word before a single compare again and keeps the rule stage's key copies at the banks (run record grt-39). From then on, a change to the base RTL needs a reason from a timing or sign-off report, a review finding or a failing test, and its commit message gives it. The final revision changes the frozen RTL only by the patch in eco/.

The base RTL has changed under the freeze only by commits e4e7339 (entry 0 of the gate list after a restart before its base time) and 710de0b (the core's reset state held for nine cycles past the reset).

The outline is fixed with the freeze: a die of 2,144.1 x 1,532.1 um and a core of 2,141.28 x 1,527.12 um, with the row stack and pin placement of the floorplan scripts.

Slots
=====

A slot counter counts 0 to 4 and wraps, advancing at every edge of ``core_clk``. It is 0 in the first cycle after the core domain leaves reset. ``hdr_ready`` is high in the cycles in which the counter is 4, so a header is accepted only at the edge at which the counter returns to 0. This edge is edge 0 of that header, and the counter is *e* mod 5 in the cycle after edge *e*. Every unit keeps its own copy of the counter, reset with the domain, so that no slot signal crosses the die.

Every slot carries a header or an empty slot. A header is *live* when the block is enabled and time is valid at its accept edge and in every cycle up to its decision edge. The live bit travels with the header and is cleared in any cycle in which the enable or the time-valid flag is clear. The live bit alone selects the default verdict, enables the table reads for the header, and permits its state and counter writes. A header accepted while the block is disabled therefore gets the default verdict even if the enable is set while it is in flight.

Pipeline
========

Edges are counted from the accept edge. *D* is ``TREE_DEPTH`` and *t* the tree, 0 to 3. The table gives the edge at which each result is registered or at which a macro captures its inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Edge
     - D = 7
     - Stage
   * - 0
     - 0
     - Header registered at the pins (south band)
   * - 1
     - 1
     - Header copied into the key register of channel T (transfer only)
   * - 2 + t
     - 2 to 5
     - Levels 0 and 1 of tree *t* compared from flop nodes, level-2 address captured by the level-2 macro
   * - 2L - 2 + t
     - 4 to 13
     - Level *L* (3 to D - 1) address captured, from the compare of level *L* - 1
   * - 2L - 1 + t
     - 3 to 14
     - Level *L* (2 to D - 1) word registered at the macro's pins
   * - 2D - 2 + t
     - 12 to 15
     - Leaf table address captured, from the last level's compare
   * - 2D - 1 + t
     - 13 to 16
     - Leaf word registered
   * - 2D + t
     - 14 to 17
     - Rule bank addresses captured from the leaf word (transfer only)
   * - 2D + 1 + t
     - 15 to 18
     - Rule words registered
   * - 2D + 2 + t
     - 16 to 19
     - Tree *t*'s four candidates matched and merged into the first-match register
   * - 2D + 6
     - 20
     - Schedule and stream-state addresses captured from the first-match register (transfer only)
   * - 2D + 7
     - 21
     - Schedule, state, history and counter words registered
   * - 2D + 8
     - 22
     - Window, gate, size and recovery decision registered
   * - 2D + 9
     - 23
     - Verdict registered at the pins (transfer only); state and history written back
   * - 2D + 10
     - 24
     - Counters written back

A level's compare uses the word registered at the macro's pins, the level's own key register and the walk state of the tree (a leaf already found, and its index), and forms the next level's address in the same cycle. A tree whose walk has reached a leaf carries the leaf index through the remaining levels. Those levels' macros are still read for it and the word is ignored, because an enable formed from the compare would reach the macro after its enable setup time. The cycles that end at edges 1, 2D, 2D + 6 and 2D + 9 carry data between channels and hold no logic.

Each tree level and the rule stage has its own key register, loaded from the previous stage's copy one cycle before its first compare, and placed next to its compare logic. The key register of level *L* loads at edge 2L - 1, and that of the rule stage at edge 2D + 1. No stage reads the key from the input register. The R-tag flag, sequence number and length move into the first-match register with the match at edge 2D + 5, while the rule-stage key register still holds the header, and travel with the match from there, because the rule-stage key register holds the next header from edge 2D + 6.

Macro schedule
==============

The four trees share each level's SRAM, one read each, staggered by one cycle. An SRAM is therefore read at most four times in five cycles, and its remaining slot phase is its maintenance phase, in which the configuration port reads or writes it. The phases below are the macro's capture edge modulo 5.

.. list-table::
   :header-rows: 1

   * - Macro
     - Pipeline capture edges
     - Maintenance capture edge (mod 5), D = 7
     - D = 6
   * - Level L
     - 2L - 2 + t
     - 2L + 2: level 2 at 1, 3 at 3, 4 at 0, 5 at 2, 6 at 4
     - as for D = 7, levels 2 to 5
   * - Leaf table
     - 2D - 2 + t
     - 1
     - 4
   * - Rule banks
     - 2D + t
     - 3
     - 1
   * - Schedule
     - 2D + 6
     - 2
     - 0
   * - Stream state, history (port A read)
     - 2D + 6
     - ring at 2D + 10, ager at 2D + 7 (section Recovery protocol)
     -
   * - Stream state, history (port B write)
     - 2D + 9
     - ring and ager at 2D + 10 (section Recovery protocol)
     -
   * - Counters (port A read, port B write)
     - 2D + 6, 2D + 10
     - ring at 2D + 8 (section Recovery protocol)
     -
   * - Gate control list
     - none (read by the gate stepper)
     - see section Gate control list
     -

A macro is not enabled in a pipeline phase whose header is not live or whose tree has already reached a leaf, and not in its maintenance phase without a request.

Trees
=====

Each tree walks the key one level at a time. At each node the key field that the node names is compared with its operand under the node's condition. The right child is taken when the condition holds, otherwise the left. The root is node 0 of the tree's flop nodes, and its non-leaf children are level-1 nodes 1 and 2. A level-1 node's non-leaf children are level-2 word addresses, and so on down to level D - 1, whose children are always leaves. The leaf index addresses the leaf table, whose word names one rule index in each of the four rule banks.

Trees are changed by building new nodes in unused words and linking them with one write to their parent. A word that a link removes may be reused no sooner than 25 cycles after that write, so that no walk in flight reads it with its new content.

Rules
=====

The four candidates of tree *t* are matched at edge 2D + 2 + t. A rule matches when the top *length* bits of its selected key word equal its prefix. The first match is the first matching candidate in the order tree 0 to 3, bank 0 to 3, and it is kept in the first-match register with its tree, bank, rule index, schedule index, stream index, meter index and action. No match gives the default action.

Decision
========

The decision is registered at edge 2D + 8 from the first-match register, the schedule word, the stream words, the time-of-week and the gate states of that cycle.

For a live header with a match, whose action enables the schedule checks, the frame is checked against the window of its schedule entry, against the gate that its schedule entry names, and against the maximum frame length. The checks pass when all three hold. Without the schedule checks they always pass.

Sequence recovery is run when the header is live, matches a rule whose action has both forward and recovery set, carries an R-tag, and passes the checks. A frame that fails a check therefore never changes the recovery state.

The frame is forwarded when the action's forward bit is set, the checks pass, and sequence recovery either was not run or took the frame.

Time
====

``ptp_time`` is registered at the pins at every edge. The time-of-week is (seconds + WEEK_OFFSET) modulo 604,800. A sequential divider computes it for the next second while the current second runs, and the new value is taken at the edge after the one at which the registered seconds field advances by one. After a core reset, a write of WEEK_OFFSET, or any other change of the seconds field (a time step), the divider computes the value for the current second again, and the window checks use the old value until it finishes, at most 64 cycles later. The time-valid flag is set when the first value after a core reset is taken. A time step does not clear it.

Gate control list
=================

The gate control list holds up to 256 entries, each a set of 32 gate states and an interval in nanoseconds. The active base time *B*, cycle time *C* and list length *N* are loaded from their pending registers by GATE_COMMIT. Cycle *n* starts at *B* + n x C. In each cycle entry 0 starts at the cycle start, and each following entry when the intervals of the earlier ones have passed. If the intervals add up to less than *C*, the last entry holds its gate states until the cycle ends. If they add up to more, the entry that reaches the cycle end is cut there and the entries after it are not used in that cycle. The cycle start, not the sum of the intervals, sets the phase, so the list never drifts.

The list is stepped by comparing the registered PTP time with the next switch time, with the next entry read ahead. The list restarts after a core reset, a commit, the enabling of the list in CONTROL, and a time step, which for the list is time going back or moving forward by more than *C* between two edges. While the time is before *B* the gates hold GATE_RESYNC_STATE, and entry 0 starts at the first edge at which the time is at or past *B*. A restart is placed by the first time sample that the gates answer with GATE_RESYNC_STATE, which for a time step is the sample at which the step is detected. When that sample is before *B*, entry 0 takes effect at *B* also when *B* falls within the first cycles after the restart, since a copy of entry 0's gate states is kept beside the list memory. Otherwise a sequential divider computes (*t* + 4 us - *B*) modulo *C* for the time *t* at the restart, the stepper finds the entry that holds that position, and that entry takes effect with what is left of its interval when the time reaches *t* + 4 us, 595 cycles after the restart. Meanwhile, and while the list is disabled, the gates hold GATE_RESYNC_STATE and STATUS bit 1 is clear. The gates are in synchronization at most 800 cycles after a restart at or past *B*. A time step is detected three cycles after the stepper first sees the new time. Any change of the registered time other than an advance of at most 64 ns holds the stepper for those three cycles, so until the step is detected the gates keep the states in force before it, and from then until the restarted list takes effect they hold GATE_RESYNC_STATE. A smaller jump holds the stepper for three cycles. It then takes the entries whose switch times have passed, one every eight cycles until it has caught up, with one cycle more for each second boundary between two consecutive switch times and one more when a ring access takes the list memory in the cycle of the stepper's read. The stepper holds the next two entries, except in the seven cycles after it takes one, when it holds only the next while it reads the one after it (one cycle more in each of the two cases above). If both are due when the hold ends, the first of them is skipped. If only one is held, it is taken, the one after it is taken at the first edge after its read returns, and the others follow one every eight cycles as above. If the time passes *t* + 4 us before the entry is found, the entry takes effect when it is found and the list then catches up as after a smaller jump.

Intervals shorter than 16 cycles (107.5 ns) are not supported. The stepper takes one entry per read, and an entry shorter than that is applied late, for less than its interval or not at all, but the switch times of the later entries do not move. After a restart before *B*, entry 0 can be applied for up to 8 cycles from *B* whatever its interval.

Ring accesses and the stepper share the list memory, and a ring access takes it first when both ask in the same cycle. A written entry is used from the stepper's next read of it. While the list keeps pace with the time, the stepper reads an entry at the fourth ``core_clk`` edge after the edge at which the entry two places before it takes effect, or at the fifth when a ring access takes the memory first. While the list catches up, it reads an entry at the fourth edge after the entry one place before it takes effect. A write that the memory takes after that read is used from the entry's turn in the following cycle of the list.

Sequence recovery
=================

Each stream has a recovery state word (recovery sequence number, last-accept time stamp, take-any), a 32-bit history and two counters, in four 256 x 32 two-port SRAMs. The time stamp is 15 bits, ``{seconds[9:0], nanoseconds[29:25]}`` of the registered PTP time, which counts ticks of 1/32 s with the two highest tick codes of each second skipped. The age of a stream is the current stamp less its last-accept stamp, modulo 2^15. The timeout has expired when RECOVERY_TIMEOUT is not zero and the age exceeds it.

For a frame with sequence number *s*, recovery sequence number *r* and delta = *s* - *r* as a signed 16-bit number:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - New state
   * - take-any set, or timeout expired
     - taken, recovery restarted
     - r = s, history = 1, take-any clear, stamp = now
   * - delta >= 32 or delta <= -32
     - discarded as rogue
     - unchanged
   * - 0 < delta < 32
     - taken
     - history shifted left by delta with bit 0 set, r = s, stamp = now
   * - -32 < delta <= 0, history bit -delta set
     - discarded as duplicate
     - unchanged
   * - -32 < delta <= 0, history bit -delta clear
     - taken
     - history bit -delta set, stamp = now

A taken frame increments the stream's passed counter and a discarded one its discarded counter. Counters wrap at 2^32.

State and history words are read on port A at edge 2D + 6 and written on port B at edge 2D + 9. Counter words are read at edge 2D + 6 and written at edge 2D + 10, after the decision has reached the south band. A header of the same stream five cycles later reads at edge 2D + 11, so it sees both writes and no bypass is needed.

A background ager visits every stream in the free slots and sets take-any on a stream whose timeout has expired, skipping a stream with a header in flight, so that a stream idle for longer than the stamp's range (1,024 s) is still restarted. Register-ring and ager accesses to these SRAMs use the free slots and are ordered against an open read-modify-write of the same stream by an address compare. This protocol was model-checked before its RTL was written; see section Recovery protocol.

Recovery protocol
=================

The four stream-state macros are shared by the read-modify-write of each header, by the register ring and by the ager. Port A only reads and port B only writes, and no edge carries a read and a write of the same word, because the macro does not define the result of one. Headers are never stalled and never take data from the ring or the ager. The ring and the ager work at fixed edges of the slot, and the address compare decides only whether a write is made and at which of two edges.

The header of a slot is the one whose words are read at its edge 2D + 6. All edges in this section are counted from that header's accept edge. Its update of state and history is open from 2D + 6 to 2D + 9, its update of a counter from 2D + 6 to 2D + 10, and a header of the same stream in the next slot reads at 2D + 11.

.. list-table:: Stream-state accesses (capture edges)
   :header-rows: 1

   * - Access
     - Port
     - Edge
     - Mod 5, D = 7
     - Mod 5, D = 6
   * - Header read of state, history and both counters
     - A
     - 2D + 6
     - 0
     - 3
   * - Ager read of one state word
     - A
     - 2D + 7
     - 1
     - 4
   * - Ring read or write of a counter
     - A or B
     - 2D + 8
     - 2
     - 0
   * - Header write of state and history
     - B
     - 2D + 9
     - 3
     - 1
   * - Header write of a counter, or a deferred ring write of a counter
     - B
     - 2D + 10
     - 4
     - 2
   * - Ring read or write of state or history
     - A or B
     - 2D + 10
     - 4
     - 2
   * - Ager write of take-any
     - B
     - 2D + 10
     - 4
     - 2

The mod 5 values use the numbering of the table in section Macro schedule, the capture edge modulo 5. The schedule table's maintenance access keeps its edge 2D + 8 from that table.

Ordering rule
-------------

A ring access to state or history at 2D + 10 lies between the header's write at 2D + 9 and the next header's read at 2D + 11, so it needs no compare and is ordered after the header of the slot.

A ring read of a counter at 2D + 8 is ordered before the header of the slot and does not include its count.

A ring write of a counter is made at 2D + 8 unless the header of the slot is a recovery candidate of the same stream. A candidate is live at 2D + 6, matched, carries an R-tag, and its action has forward and recovery set. The compare uses the copy of the match bundle taken at 2D + 6 and is made in the cycle that ends at 2D + 7. A write that meets a candidate waits until 2D + 10 and is written on port B in place of the header's own counter write, so it is ordered after the header and the header's increment is replaced by the written value. A candidate that fails a check, loses its live bit or, in the final revision, exceeds its meter makes no counter write, and the deferred write is then made alone.

The ager reads the state word at its pointer at 2D + 7 and decides in the cycle that ends at 2D + 9, the edge of the header's own write. It writes the word again with take-any set at 2D + 10 when take-any is clear and the timeout has expired. It makes no write, and goes on to the next stream, when the header of the slot writes the state of the same stream at 2D + 9. When the ring reads or writes the state table at 2D + 10 of that slot, the ager makes no write and reads the same stream again in the next slot.

A ring access to the stream-state tables raises ``maint_done`` in the cycle after edge 2D + 11, and a schedule access in the cycle after 2D + 9, whatever the headers are doing. The deferred write therefore adds nothing to the answer time. At the unit, ``maint_done`` comes at most nine cycles after the first cycle of ``maint_valid``, and the relay in channel S adds one cycle each way at the configuration port.

Ager
----

The ager runs while the block is live (enable and time valid) and RECOVERY_TIMEOUT is not zero. It visits one stream a slot in the order 0 to 255. A round takes 256 slots plus one slot for each ring access to the state table. The ring node serves one frame at a time and receives six words and sends six words for each, so two accesses are at least 12 ``ring_clk`` cycles (71.4 ``core_clk`` cycles) apart. At most 22 ring accesses fall into 1,500 cycles, and the visits of one stream are at most 278 slots (1,390 cycles) apart.

The recovery decision and the ager use the time stamp and RECOVERY_TIMEOUT of the cycle before their decision edge, registered at 2D + 7 for the header. The stamp written by a taken frame is this value.

Reset of open updates
---------------------

A core reset drops every open update, the ager's visit and a waiting or deferred ring access, and no port B write is made in a cycle in which the core domain is in reset. Each word is written whole or not at all. A reset that falls between 2D + 9 and 2D + 10 of a taken header leaves its state and history written and its counter not. A ring write that is done before a core reset and answered after it is reported with status error although the word was written.

Models
------

Two Murphi models, checked with Rumur by ``make model``, describe the protocol at the smallest size at which requests collide: two streams, with a header of the same stream in the next slot. The message model has the ring node, the four-phase crossing with its holding registers, the configuration port, the maintenance bus, the stream-state arbiter, the headers and the ager as agents, and treats a message that a state does not expect as an error. Either domain is reset at any point. The pipeline model fires one rule per ``core_clk`` edge and holds the slot phase, the match bundle, the copy taken at 2D + 6, port A and port B of the four tables in each edge, the ring access and the ager.

Both models check four properties. For ownership, every read-modify-write writes a word that no other user has written since its read. For data, a ring write is done exactly once when it is answered done and at most once when answered with error, and no edge reads and writes one word. For order, a header reads a word only after every earlier header of its stream has written it. For progress, every ring access is answered, within nine edges in the pipeline model, and an ager visit is repeated at most once in a row. Every fixed rule below is also run in its rejected form by ``make model``, which must report its counterexample.

.. list-table:: Model runs (3 threads)
   :header-rows: 1

   * - Model
     - States
     - Time
     - Left out
   * - Messages
     - 177,186
     - 2 s
     - Edges and slot phases, which appear only as the rules that follow from them (the ager's visit lies between two header reads, and a ring access to state or history waits for no open update). Word values, which are checked as flags of words written since a read. The schedule table, ring frames, busy answers, and more than one request at a time. The maintenance relays, which add cycles but no states at the tables.
   * - Pipeline
     - 67,678
     - 3 s
     - Resets and the crossing. The live bit and RECOVERY_TIMEOUT, so the ager reads in every slot. The data of each header, whose outcome is chosen freely. The schedule table. A new ring request less than five cycles after the previous answer, where the crossing keeps them about 70 cycles apart.

.. list-table:: Counterexamples and the rules adopted
   :header-rows: 1

   * - Rule tried
     - Counterexample
     - Rule adopted
   * - Ring write of a counter at 2D + 8 with no compare
     - A taken header of the stream writes its old count plus one at 2D + 10, and the ring value is lost.
     - The write is deferred to 2D + 10 behind a candidate of the stream and replaces its write.
   * - Ring write of a counter waits for a slot with no candidate of its stream
     - A candidate of the stream in every slot keeps the write waiting for ever.
     - As above, which adds no time to the answer.
   * - Ring read of a counter at 2D + 10
     - The read meets the header's counter write to the same word.
     - Counter reads at 2D + 8.
   * - Ring access to state or history at 2D + 8
     - A ring write between a read and a write of the same word is lost (the ager's or the header's).
     - State and history at 2D + 10.
   * - Ager write while a header update of its stream is open (message model)
     - The header writes a state computed before the ager's take-any, which is lost.
     - The ager decides in the edge of the header's write.
   * - Ager write with no compare against the header
     - The ager writes the old word with take-any over the header's new state.
     - The ager skips a stream whose header writes its state at 2D + 9.
   * - Ager keeps its word when the ring takes its write edge and writes it a slot later
     - The ring's write of the state word is lost.
     - The ager reads the stream again.
   * - Ager gives way only to ring writes of the state table
     - A ring read and the ager's write of one word fall into edge 2D + 10.
     - The ager gives way to every ring access of the state table.
   * - Ring node raises a new request at once after its own reset
     - The new request reaches a configuration port that still serves the old one.
     - The node waits until a request from before its reset has been answered.
   * - Ring node treats an acknowledge while idle as an error
     - A core reset cuts an acknowledge short, the node returns to idle, and the port raises a stale acknowledge with error after the reset.
     - The node ignores an acknowledge while idle and raises a request only while its synchronized acknowledge is low.
   * - The core may miss a level of the request
     - A stale acknowledge answers the next request.
     - The node holds each request level for at least one ``ring_clk`` cycle, longer than the core's two-flop synchronizer needs.
   * - A write answered with error is never done
     - A write done just before a core reset is answered with error.
     - An error answer means that the write may have been done.
   * - Answer within eight edges, or no repeated ager visit
     - A deferred counter write, or a ring access of the state table in the ager's slot.
     - Nine edges and one repeated visit are the exact bounds.

Configuration
=============

Software writes arrive over the ring in 16-bit pieces and are collected in a 64-bit staging register of the ring node. The whole word crosses into the core domain as one request and is written in one cycle: a register at any cycle, a table word in the table's maintenance phase. A header therefore sees every word either old or new. The gate control list's base time, cycle time and length are a group of pending registers with one commit. A read returns one whole word into a holding register, so a 32-bit counter is never read in two halves.

The ring node and the core's configuration port cross by a four-phase request and acknowledge, each through a two-flop synchronizer. Address, operation and data are held stable while the request is up, and the read data and status while the acknowledge is up. These holding registers have no reset and load only while their own request or acknowledge is low. The core copies a request into its own register at the synchronized request edge. A request that is already high when the core domain leaves reset is stale, and so is a request that the core's synchronizer shows within the first 20 cycles after the core leaves reset. The core acknowledges a stale request with an error status and executes nothing.

The configuration port drives the tables through a maintenance bus that is relayed by registers in channels S, R and T, in that order. The relay in channel S serves the gate control list and the sequence-recovery unit, the one in R the rule banks, and the one in T the tree levels, the flop nodes and the leaf table. Each relay passes the request on one cycle later and returns the answer of its own units, or of the relay beyond it, one cycle later, so a table in channel T sees a request three cycles after the port and the port sees its answer three cycles after the table. A relay drops its units' request in the cycle after one of them answers and keeps it low until the port drops the request, so a table is accessed once for each request. Only one request is outstanding at a time, so the answer path carries no more than one word. The relays keep the bus at 82 wires towards the tables and 65 back across each pair of macro rows, where the plain bus ran from the port to every table and back (run grt-29).

The 20 cycles cover a request that the ring node raises just before it sees a short core reset. The configuration port holds the core's reset state for nine cycles past the reset, so that the shortest reset of three cycles shows for twelve (80.6 ns). That is more than one and a half ``ring_clk`` periods at the period plus its uncertainty (41.2 ns), so a ``ring_clk`` edge captures it whatever the phase of the two clocks, the synchronizer's setup and hold and the skew of the crossing. The ring node reads it through a two-flop synchronizer. The reset state rises at the third ``core_clk`` edge after ``core_rst_n`` falls, and the node sees it at most two ``ring_clk`` cycles (82.4 ns) later, by the 16th ``core_clk`` edge after the fall. A request raised up to then reaches the core's synchronizer output by the 18th edge after the fall. After the shortest reset the core runs from the sixth edge after the fall, so such a request arrives by the 13th cycle of running, and the node answers the access with error because it has seen the reset. The core must therefore not execute it, and 20 cycles leave a margin of seven. The node raises no new request until 8 ``ring_clk`` cycles (about 48 ``core_clk`` cycles) after it sees the reset end, so a fresh request is never taken as stale.

Resets
======

Each domain has a reset synchronizer of two flops without asynchronous reset, whose output resets every control register of the domain synchronously, on assertion as well as release. Registers that hold table content (the tree nodes in flops), the registered macro read words and the crossing's holding registers have no reset, and no register has an asynchronous one. No register clears between clock edges, so no port and no macro pin changes except at an edge, and no register upstream of a macro clears before the registers that drive the macro. In test mode the synchronizers are bypassed. The core's reset state is synchronized into the ring domain, where it makes the ring node answer every access with an error.

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Uncertainty, setup and hold
   * - core_clk
     - 6.72 ns
     - 20 ns
     - 3 %, 50 ps
   * - ring_clk
     - 40 ns
     - 20 ns
     - 3 %, 50 ps

The clocks are asynchronous. Crossings are bounded by a maximum delay of one ``core_clk`` period.

Clock gates are ``sg13g2_slgcp_1`` cells behind a wrapper, on the register banks that load at most once a slot: the header register at the pins, the key registers, the tree nodes in flops, the rule stage's request and first-match registers, the configuration registers, the gate control list's active set and, in the final revision, the meter words. Their test enable is ``test_mode``, and for a bank with a reset ``test_mode`` or the domain's reset, so that the bank takes its reset value at every edge of the reset. The reset enters at the gate's own pin and not through the load decode, which is the later path. The header register loads only at an accept and holds the header until the next accept, so that the key register of channel T still finds it there at edge 1.

The register banks of the sequence-recovery unit are enable flops, not clock-gated, although they load at most once a slot. These are the copy of the match bundle, the schedule request and word, the side and counter read requests, the SRAM read-word registers, the port B address and data registers, the sequence-number neighbours and the ager pointer. The configuration port's acknowledge holding registers and the maintenance relays' registers are enable flops as well. All of them load from registers that update at the same edge. In zero-delay simulation (Verilator, and gate-level simulation with the kit's cell models) a gated clock rises after those registers have updated, so a gated bank in their place would capture the next value.

SRAM clock branch
-----------------

The SRAM clock pins are taken off the ``core_clk`` net before the clock tree is built, so that the tree balances registers only. They are then driven by a branch of their own, one buffer near the macro stack and one for each macro row. This branch is shorter than the register tree, so the macros are clocked earlier than the registers, by about 0.5 ns as planned.

Both sides of the macros need the offset. At the slow corner the macro address needs 0.85 ns of hold at the sharpest clock and up to 1.0 ns at the largest clock slew, of which the launching register's clock to Q covers about 0.3 ns. With balanced clocks every address bit would need 0.6 to 0.7 ns of delay cells inside the one-cycle compare-to-address path of the tree levels. The read path from the macro's clock to the register at its pins takes 5.26 to 5.43 ns of the 6.72 ns cycle in the macro's clock to output alone, which leaves about 0.5 ns after setup, uncertainty and derate, and the offset adds to that slack. The paths into the macros pay for the offset, because their capturing clock arrives early, so it is held near 0.5 ns and the enables are driven by registers placed at the macro. The budgets are derived in Chabazite-CLS floorplan, clocking and power, section Macro timing. The offset reached at each clock tree run is measured from the clock arrivals at the SRAM and register pins and recorded in that run's record. The offset is specified as 0.5 ns with a tolerance of 0.2 ns. Buffers are added at the branch's root until the SRAM pins lead the register mean by no more than 0.6 ns, and the trees of runs grt-7 to grt-16 gave 0.31 to 0.47 ns (0.445 ns in run grt-16).

Final revision
==============

The final revision adds eight 802.1Qci flow meters in flops beside sequence recovery. It keeps the outline, every pin position and the latency. Each meter is a single-rate token bucket with a rate, a burst size and an enable, held in its own 64-bit word of target 0x14, and is selected by the matching rule's meter index. Verdict bit 44 reports that a meter was applied, bit 45 that the frame exceeded it, and bits 47:46 stay zero.

A bucket holds a level in 1/256 byte, 32 bits wide. At every ``core_clk`` edge it gains the meter's rate and is limited to the burst size (the burst in bytes times 256). The rate is therefore in 1/256 byte per cycle of 6.72 ns, so a rate of *R* bytes per second is written as *R* x 6.72e-9 x 256, rounded. Because the limit is applied at every edge, the level *n* edges after a known value *L* is min(burst x 256, *L* + n x rate) when no frame is charged in between. Writing a meter's word sets its bucket to the burst size at that edge, and a disabled meter keeps its bucket full. A core reset clears the words and the buckets.

A header is metered when it is live, matches a rule whose action has the forward bit set, passes the schedule checks, and the rule's meter is enabled before edge 2D + 7. Its test is made from the meter index and the frame length of the match bundle's copy in channel S between edges 2D + 6 and 2D + 8: the frame exceeds its meter when the whole bytes of the level before edge 2D + 7 are fewer than its length. A frame that exceeds its meter is dropped and does not run sequence recovery, so it changes no recovery state, history or counter and consumes no sequence number, and a conforming copy that arrives later on the other path is still taken. A frame takes tokens only when it is forwarded and its meter is still enabled: at edge 2D + 9 its bucket becomes max(0, min(burst x 256, level + rate) - 256 x length), unless the meter's word is written at that edge. A duplicate or rogue frame that sequence recovery discards is dropped anyway and takes none, so the meter counts each frame of a redundant stream once. Headers are at least five cycles apart, so the next header's test at its edge 2D + 7 sees the charge. A ring write that reconfigures a meter while a frame is charged wins, and the frame's charge is lost.

The RTL of the final revision is the base RTL with a patch that the build applies to a copy. BLOCK_ID bit 20 reads 1 in the final revision and 0 in the base.

Final revision test plan
------------------------

The meter patch needs the directed tests below, run on the final revision's RTL beside the base testbench's runs.

.. list-table::
   :header-rows: 1

   * - Test
     - Expected
   * - A red frame of a redundant stream, then the conforming copy from the other path
     - The red frame is dropped with bit 45 set and leaves the stream's recovery state, history and counters unchanged. The copy is taken and forwarded.
   * - A duplicate of a taken frame, on a meter that holds tokens for one more frame
     - The duplicate is discarded and takes no tokens, so the next new frame of the stream conforms.
   * - Verdict bits 47:44 for rules with and without a meter, conforming and red
     - Bit 44 set when a meter was applied, bit 45 when the frame exceeded it, bits 47:46 zero.
   * - Level after idle time, refill limited by the burst, and a meter reconfigured between headers
     - The verdicts follow the level given by the refill formula above, exact to the cycle.
   * - A disabled meter, and rules whose action drops the frame or fails the schedule checks
     - Bits 45:44 clear and no tokens taken.
   * - Latency
     - Every verdict leaves 2D + 9 cycles after its accept, as in the base.
   * - Pins
     - Outline, pin positions and pin order are those of the base, as held by the final revision's sign-off.
