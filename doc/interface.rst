=========================
Chabazite-CLS interface
=========================

Chabazite-CLS takes one parsed frame header every five cycles of ``core_clk`` from the switch core, classifies it and returns a 48-bit verdict a fixed number of cycles later. Software programs every table and register through the chip's register ring. This document gives what is seen at the ports and in the registers, in enough detail to verify the block from it. The pipeline behind it is described in the Chabazite-CLS specification.

Ports
=====

All ports of the south edge are timed against ``core_clk`` and those of the west edge against ``ring_clk``, except the resets and the test controls.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 8 50

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Function
   * - core_clk
     - in
     - 1
     -
     - S
     - Core clock, 148.8 MHz (6.72 ns)
   * - core_rst_n
     - in
     - 1
     - async
     - S
     - Core domain reset, active low
   * - hdr_valid
     - in
     - 1
     - core_clk
     - S
     - A header is offered on ``hdr_data``
   * - hdr_ready
     - out
     - 1
     - core_clk
     - S
     - The block takes the header at this edge
   * - hdr_data
     - in
     - 256
     - core_clk
     - S
     - Parsed header, fields below
   * - ptp_time
     - in
     - 80
     - core_clk
     - S
     - PTP time, seconds in bits 79:32, nanoseconds in bits 31:0
   * - verdict_valid
     - out
     - 1
     - core_clk
     - S
     - ``verdict_data`` holds a verdict in this cycle
   * - verdict_data
     - out
     - 48
     - core_clk
     - S
     - Verdict, fields below, zero while ``verdict_valid`` is low
   * - ring_clk
     - in
     - 1
     -
     - W
     - Register ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ring_rst_n
     - in
     - 1
     - async
     - W
     - Ring domain reset, active low
   * - ring_in_valid, ring_in_data
     - in
     - 1 + 16
     - ring_clk
     - W
     - Ring words from the previous node
   * - ring_out_valid, ring_out_data
     - out
     - 1 + 16
     - ring_clk
     - W
     - Ring words to the next node
   * - scan_en
     - in
     - 1
     - static
     - W
     - Scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - static
     - W
     - Test mode, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 9 each
     - core_clk, ring_clk
     - W
     - Scan chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``

Header transfer
===============

``hdr_ready`` is high in one cycle of every five, and never while the core domain is in reset. A header is accepted at a rising edge of ``core_clk`` at which ``hdr_valid`` and ``hdr_ready`` are both high. The switch core may hold ``hdr_valid`` high, in which case exactly one header is accepted every five cycles. A header offered while ``hdr_ready`` is low is not taken and must be held.

.. list-table:: hdr_data fields
   :header-rows: 1

   * - Bits
     - Field
   * - 223:0
     - Key, fourteen 16-bit fields. Field *f* is bits 16f+15:16f.
   * - 2:0
     - Ingress port (part of key field 0)
   * - 15
     - R-tag present (part of key field 0)
   * - 239:224
     - R-tag sequence number, valid when the R-tag present bit is set
   * - 255:240
     - Frame length in bytes

The key is also read as seven 32-bit key words, word *w* being bits 32w+31:32w.

``ptp_time`` is sampled at every edge. It is expected to advance monotonically, in steps of at most 64 ns per edge, with the nanosecond field below 10^9. Any other change is a time step (see the specification, section Time).

Verdict
=======

Every accepted header receives exactly one verdict, ``LATENCY`` cycles after the edge that accepted it: ``verdict_valid`` is high in the cycle that follows edge ``LATENCY``, counted from the accept edge as edge 0. ``LATENCY`` is 23 with ``TREE_DEPTH`` = 7 and 21 with ``TREE_DEPTH`` = 6 (in general 2 x TREE_DEPTH + 9). Verdicts leave in the order of the headers and cannot be held back. A header gets its verdict only if its edge ``LATENCY`` comes before the third ``core_clk`` edge after ``core_rst_n`` falls, which is the first edge at which the core domain is in reset, and the verdict is then high for its whole cycle. For a header whose edge ``LATENCY`` is the last edge before that one, the stream's recovery state and history are written but its counters are not (see the specification, section Recovery protocol).

.. list-table:: verdict_data fields
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Forward: 1 to forward the frame, 0 to drop it
   * - 1
     - Live: the header was classified (the block was enabled and time was valid from accept to decision)
   * - 2
     - Matched: a rule matched
   * - 3
     - Outside window (schedule checks only)
   * - 4
     - Gate closed (schedule checks only)
   * - 5
     - Oversize (schedule checks only)
   * - 6
     - Duplicate, discarded by sequence recovery
   * - 7
     - Rogue, discarded by sequence recovery (sequence number outside the history window)
   * - 11:8
     - Action applied, the matching rule's or the default action
   * - 13:12
     - Tree of the matching rule
   * - 15:14
     - Rule bank of the matching rule
   * - 23:16
     - Rule index (word address in its bank)
   * - 31:24
     - Stream index
   * - 39:32
     - Schedule index
   * - 40
     - R-tag present, copied from the header
   * - 41
     - Sequence recovery was run for this frame
   * - 42
     - Sequence recovery restarted (take-any set, or the recovery timeout expired)
   * - 43
     - The gate control list was not in synchronization, so the gate state was the resynchronization state
   * - 44
     - Final revision: a meter was applied to the frame. Zero in the base revision.
   * - 45
     - Final revision: the frame exceeded its meter and was dropped. Zero in the base revision.
   * - 47:46
     - Reserved, zero

For a header that is not live, only bits 0 and 11:8 are non-zero, from the default action. For a live header that matches no rule, bits 1, 40, 0 and 11:8 are set from the header and the default action. Bits 3 to 5 and 43 are set only when the matching rule's action enables the schedule checks, and bits 6, 7 and 42 only when sequence recovery was run. For such a header bit 43 is set whenever the gate control list is disabled, waiting for its base time, or restarting at or past it, and STATUS bit 1 is then clear. Bit 1 depends on the enable and the time-valid flag alone and not on the list, so a header decided before the list's base time can be live, and its gate is then checked in ``GATE_RESYNC_STATE``.

The schedule checks and sequence recovery of a header use ``ptp_time`` as sampled at edge 2 x TREE_DEPTH + 6 after the accept edge, edge 20 at ``TREE_DEPTH`` = 7. The window is checked against the time-of-week of that sample (for the value used just after a time step, see the specification, section Time), the gate against the gate states that the list gives for it, and the recovery age against its time stamp.

The action is four bits:

.. list-table:: Action bits
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - Forward. With 0 the frame is dropped and no other check changes that.
   * - 1
     - Run 802.1CB vector sequence recovery for the rule's stream on frames with an R-tag
   * - 2
     - Apply the schedule checks: time-of-week window, stream gate, maximum frame length
   * - 3
     - Mirror, passed to the switch core in the verdict, no effect inside the block

Register ring
=============

The ring carries 16-bit words with a valid bit, one word per ``ring_clk`` cycle. Words of a frame are sent in consecutive cycles with ``ring_in_valid`` high. The node finds frames by counting words, so a frame may start in the cycle after the previous frame's last word. A frame has six words:

.. list-table:: Ring frame
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 15:14
     - Operation: 01 read, 10 write, 00 and 11 no operation
   * - 0
     - 13:12
     - Status: 00 as sent by the master, 01 done, 10 error, 11 busy
   * - 0
     - 11:8
     - Node address
   * - 0
     - 7:0
     - Target (table or register space, below)
   * - 1
     - 15:0
     - Index (register number or word address)
   * - 2 to 5
     - 15:0
     - Data bits 15:0, 31:16, 47:32, 63:48

Every word that the node does not take is passed on one ``ring_clk`` cycle later, unchanged. The node takes a frame whose node address equals the parameter ``RING_NODE`` (default 1), whose operation is read or write and whose status is 00. It returns the frame after the access, with status 01 (done) or 10 (error), the index unchanged and, for a read, the word read in place of the data. A write returns its data as sent, with either status. A frame cut short (``ring_in_valid`` low before its sixth word) is dropped.

The node serves one frame at a time. A frame for this node that arrives while an earlier one is still being served is passed on with status 11 (busy) and is not executed. The ring master is expected to keep one frame on the ring at a time, waiting for each frame to return before sending the next. A frame whose first word is on ``ring_in_data`` in a cycle in which ``ring_out_data`` carries word 0 to 4 of a returned frame is dropped whole, its later words included. A frame whose first word arrives with word 5 or later is handled as usual.

An access is reported as an error, and a write is not done, when the target or index does not exist, or when the core takes its request as stale. A request is stale when it is still high as the core domain leaves reset, or when it reaches the core, through the core's two-flop synchronizer, within the first 20 ``core_clk`` cycles after the core leaves reset.

An access during which the core domain was in reset is reported as an error too, but a write may already have been done before the reset, as a whole word. The node sees the core's reset state, which rises at the third ``core_clk`` edge after ``core_rst_n`` falls and falls at the twelfth ``core_clk`` edge after ``core_rst_n`` rises, through a two-flop synchronizer. The answer is an error when that state is high at any ``ring_clk`` edge from the one before the edge that takes the frame's last word to the second edge before the one at which the returned frame's status word appears on ``ring_out_data``. A read answered with error returns zero data. A read of a write-only register returns zero with status done.

The node places the returned frame's last word on ``ring_out_data`` no later than the 14th ``ring_clk`` edge after the edge that takes the frame's last word. The node starts a returned frame only after a cycle in which ``ring_in_valid`` and ``ring_out_valid`` are both low, so each frame that it passes on in the meantime can delay the answer by up to seven cycles. The node raises no request in the 8 ``ring_clk`` cycles after it sees a core reset end, so a frame taken in those cycles can be answered up to 8 cycles later.

Targets
=======

The whole 64-bit word of a write crosses into the core domain as one request and is written in a single cycle, so a header sees each table word and each register either wholly old or wholly new. Bits above a table's word width are ignored on write and read as zero. Reserved bits inside the width are stored and read back, except bits 62:44 of a meter word. Indexes above 255 are errors for every table.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Content
     - Words
     - Width
   * - 0x00
     - Registers
     - 13
     - up to 64
   * - 0x01
     - Tree nodes in flops: index 4 x tree + node, node 0 the root (level 0), node 1 and 2 the left and right level-1 nodes
     - 16 (index 4t+3 is an error)
     - 48
   * - 0x02 to 0x06
     - Tree level 2 to 6 (0x06 is absent with ``TREE_DEPTH`` = 6)
     - 256
     - 48
   * - 0x07
     - Leaf table
     - 256
     - 32
   * - 0x08 to 0x0B
     - Rule banks 0 to 3
     - 256
     - 64
   * - 0x0C
     - Schedule table
     - 256
     - 64
   * - 0x0D
     - Gate control list
     - 256
     - 64
   * - 0x10
     - Stream recovery state
     - 256
     - 32
   * - 0x11
     - Stream history
     - 256
     - 32
   * - 0x12
     - Stream passed counters
     - 256
     - 32
   * - 0x13
     - Stream discarded counters
     - 256
     - 32
   * - 0x14
     - Final revision only: meter words at index 0 to 7 (read and write), bucket levels at index 8 to 15 (read only, a write is an error). Absent in the base.
     - 16
     - 64

Concurrent access to stream state
---------------------------------

Headers are never delayed by the ring. A ring access to a stream-state word (targets 0x10 to 0x13) is ordered against the header of the same stream whose update is in progress as if it were made wholly before or wholly after that update.

.. list-table:: Order of a ring access against a header update of the same stream
   :header-rows: 1

   * - Access
     - Order
   * - Read or write of the recovery state or the history
     - After the header's update, before the next header's
   * - Read of a counter
     - Before the header's count
   * - Write of a counter
     - After the header's count, which the written value replaces

The answer time of these accesses does not depend on the headers. The ager can set take-any in the recovery state word of an idle stream at any time, so a state word that software wrote may change without a header (see the specification, section Recovery protocol).

Registers
=========

Every register is cleared by a core reset. Table contents are not, the tree nodes in flops (target 0x01) included, so after a core reset software programs the registers again, initializes the state of each stream it uses and then sets the enable.

.. list-table:: Registers (target 0x00)
   :header-rows: 1
   :widths: 8 22 8 62

   * - Index
     - Name
     - Access
     - Content
   * - 0x00
     - CONTROL
     - rw
     - Bit 0 enable. Bit 1 gate control list enable.
   * - 0x01
     - STATUS
     - r
     - Bit 0 time valid. Bit 1 gate control list in synchronization. Bit 2 live (enable and time valid).
   * - 0x02
     - DEFAULT_ACTION
     - rw
     - Bits 3:0, the action for headers that are not live or match no rule. Reset value 0 (drop).
   * - 0x03
     - WEEK_OFFSET
     - rw
     - Bits 19:0, seconds added to PTP seconds before the time-of-week is taken
   * - 0x04
     - RECOVERY_TIMEOUT
     - rw
     - Bits 14:0, in ticks of 1/32 s. 0 disables the timeout.
   * - 0x05
     - GATE_BASE_SECONDS
     - rw
     - Bits 47:0, pending base time of the gate control list, seconds
   * - 0x06
     - GATE_BASE_NS
     - rw
     - Bits 31:0, pending base time, nanoseconds (below 10^9)
   * - 0x07
     - GATE_CYCLE_TIME
     - rw
     - Bits 31:0, pending cycle time in nanoseconds (non-zero)
   * - 0x08
     - GATE_LIST_LENGTH
     - rw
     - Bits 8:0, pending number of entries, 1 to 256 (0 and values above 256 act as 256)
   * - 0x09
     - GATE_RESYNC_STATE
     - rw
     - Bits 31:0, gate states while the list is disabled or not in synchronization
   * - 0x0A
     - GATE_COMMIT
     - w
     - Writing bit 0 as 1 copies registers 0x05 to 0x08 into the active set and restarts the list
   * - 0x0B
     - GATE_STATE
     - r
     - Bits 31:0 the gate states in force, bits 39:32 the current entry. Bits 39:32 read 0 while the list is not in synchronization.
   * - 0x0C
     - BLOCK_ID
     - r
     - Bits 15:0 0xCB5A, bits 19:16 ``TREE_DEPTH``, bit 20 set in the final revision

Indexes 0x0D to 0xFFFF are errors. A write to a read-only register is answered done and changes nothing. Bits outside a register's fields are ignored on write and read as zero.

Word formats
============

.. list-table:: Tree node (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:44
     - Key field compared (0 to 13; 14 and 15 compare a field of zero)
   * - 43:42
     - Condition for the right child: 0 field >= operand, 1 field = operand, 2 field AND operand is not zero, 3 always
   * - 41:40
     - Reserved, ignored
   * - 39:24
     - Operand
   * - 23:16
     - Left child index
   * - 15:8
     - Right child index
   * - 7
     - Left child is a leaf
   * - 6
     - Right child is a leaf
   * - 5:0
     - Reserved, ignored

A child that is not a leaf is the word address of the next level's node. A leaf child's index is the leaf table address. At the last tree level (``TREE_DEPTH`` - 1) both children are leaves whatever the flags say. The root's child indexes are used only for leaf children: a child that is not a leaf is level-1 node 1 (left) or 2 (right) of the same tree.

.. list-table:: Leaf (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 8b+7:8b
     - Rule index in rule bank *b*, for b = 0 to 3

.. list-table:: Rule (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Prefix
   * - 37:32
     - Prefix length, 0 to 32. Lengths of 33 to 63 never match, and 63 is the customary code for an empty candidate.
   * - 40:38
     - Key word compared, 0 to 6 (7 never matches)
   * - 48:41
     - Schedule index
   * - 56:49
     - Stream index
   * - 59:57
     - Meter index (used by the final revision)
   * - 63:60
     - Action

A rule matches when the top *length* bits of its key word equal those of the prefix. Length 0 matches every key.

.. list-table:: Schedule entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - Window start, seconds of the week
   * - 39:20
     - Window end, seconds of the week
   * - 44:40
     - Gate number, 0 to 31
   * - 60:45
     - Maximum frame length in bytes, 0 for no limit
   * - 63:61
     - Reserved, ignored

The time-of-week *w* is inside the window when start <= w < end for start <= end, and when w >= start or w < end for start > end. A window with start = end is never open, so a window that is always open is written as start 0, end 604,800.

.. list-table:: Gate control list entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Gate states, bit *g* open for gate *g*
   * - 63:32
     - Interval in nanoseconds

.. list-table:: Stream state words (32 bits each)
   :header-rows: 1

   * - Target
     - Bits
     - Field
   * - 0x10
     - 15:0
     - Recovery sequence number
   * - 0x10
     - 30:16
     - Last-accept time stamp, in ticks of 1/32 s
   * - 0x10
     - 31
     - Take-any
   * - 0x11
     - 31:0
     - History: bit *i* set when sequence number (recovery sequence number - i) has been taken
   * - 0x12
     - 31:0
     - Frames passed by sequence recovery
   * - 0x13
     - 31:0
     - Frames discarded by sequence recovery

.. list-table:: Meter word, final revision (target 0x14, index 0 to 7)
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - Rate, in 1/256 byte per ``core_clk`` cycle
   * - 43:20
     - Burst size in bytes
   * - 62:44
     - Reserved, ignored, read as zero
   * - 63
     - Enable

A bucket level (target 0x14, index 8 to 15) is read in bits 31:0, in 1/256 byte, as it stands at the edge that serves the read.

Software initializes a stream by writing 0x80000000 (take-any) to its recovery state word and zero to the other three words.

Resets
======

Each domain has its own reset and can be reset alone. Both resets are synchronized inside the block and act on every register of their domain at a clock edge, on assertion and on release, so the clock of the domain must run for at least three cycles while its reset is low.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What is seen
   * - core_rst_n low
     - From the third ``core_clk`` edge after the fall, ``hdr_ready`` and ``verdict_valid`` are low and ``verdict_data`` is zero. Headers in flight get no verdict. Every register returns to its reset value (the block is disabled and time is not valid). Table contents are kept: no table is written while the core domain is in reset or in the cycle it leaves reset. The ring node answers every access with status error.
   * - core_rst_n high again
     - From the third ``core_clk`` edge after the rise the core runs. ``hdr_ready`` is first high in the cycle after the sixth edge after the rise, so the first header can be accepted at the seventh edge, and ``hdr_ready`` is high in every fifth cycle from then. Headers are accepted and get the default verdict, with live clear, until software sets the enable and time is valid. A ring request that was pending when the reset ended, or that reaches the core soon after, is stale and is answered with status error and not executed (section Register ring).
   * - ring_rst_n low
     - From the third ``ring_clk`` edge after the fall, ``ring_out_valid`` is low and incoming ring words are dropped. A frame being served is lost; if its request had already crossed into the core, the write may still be done. Classification goes on unchanged.
   * - ring_rst_n high again
     - The node frames the ring again from the first cycle with ``ring_in_valid`` low at or after the second ``ring_clk`` edge after the rise. The first frame taken or passed on is the first that follows such a cycle, and its first word can be sampled at the third edge after the rise. The rest of a frame under way at the rise is dropped. The first frame is served once any request from before the reset has been acknowledged by the core, within 8 ``ring_clk`` cycles.

Test mode
=========

In the shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 20 ns. ``test_mode`` bypasses both reset synchronizers and opens every clock gate. Chains 0 to 7 are clocked by ``core_clk`` and chain 8 by ``ring_clk``.
