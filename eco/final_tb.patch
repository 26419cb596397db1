diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 12:10:41.022052029 +0000
+++ b/design.json	2026-12-26 12:10:36.796764495 +0000
@@ -72,7 +72,8 @@
       "+test=week",
       "+test=recovery",
       "+test=ager",
-      "+test=collision"
+      "+test=collision",
+      "+test=meter"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/chabazite_bench_pkg.sv b/tb/chabazite_bench_pkg.sv
--- a/tb/chabazite_bench_pkg.sv	2026-12-26 12:10:41.025175165 +0000
+++ b/tb/chabazite_bench_pkg.sv	2026-12-26 12:10:36.799015819 +0000
@@ -106,8 +106,26 @@
     bit in_sync;
     bit window_outside;
     bit gate_closed;
+    bit [2:0] meter;
   } option_t;
 
+  // bits of one verdict that a directed test names in advance
+  typedef struct {
+    bit [255:0] header;
+    bit [47:0] mask;
+    bit [47:0] value;
+    string what;
+    bit seen;
+    longint accept;
+  } expectation_t;
+
+  // ring write of a meter word, from its request to its answer
+  typedef struct {
+    int meter;
+    longint first;
+    longint last;
+  } meter_write_t;
+
   class chabazite_bench;
 
     virtual chabazite_ports ports;
@@ -257,6 +275,29 @@
     int recovery_seen [6];
     int window_seen [256][2];
 
+    // meters
+    expectation_t expectations [$];
+    int expectations_plan [$];
+    meter_write_t meter_writes [$];
+    int meter_charges;
+    longint meter_bytes;
+    int meter_reds;
+    int meter_race;
+
+    // a header whose test or charge falls inside a write of its meter word could see either word
+    function bit meter_write_overlaps(int meter, longint from_edge, longint to_edge);
+      foreach (meter_writes[k]) begin
+        if (meter_writes[k].meter == meter && meter_writes[k].first <= to_edge + 1 && meter_writes[k].last >= from_edge - 1)
+          return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    function void meter_write_end(int meter, longint last);
+      foreach (meter_writes[k]) if (meter_writes[k].meter == meter && meter_writes[k].last == FOREVER) meter_writes[k].last = last;
+      while (meter_writes.size() > 32) void'(meter_writes.pop_front());
+    endfunction
+
     // table and register writes in flight or recently done
     write_entry_t write_log [$];
     int write_serial;
@@ -580,6 +621,7 @@
           end
           if (last_verdict_edge == clock_edge - 1 && last_verdict_wrote) model.forget_stream(last_verdict_stream);
           model.reset_registers();
+          model.reset_meters(clock_edge);
         end
         pending.delete();
         gate_enabled = 1'b0;
@@ -760,6 +802,7 @@
       choice.in_sync = 1'b0;
       choice.window_outside = 1'b0;
       choice.gate_closed = 1'b0;
+      choice.meter = 3'h0;
 
       if (can_dead) begin
         choice.verdict = default_verdict(default_action);
@@ -782,6 +825,9 @@
           push_option(list, choice);
         end else begin
           bit [63:0] schedule;
+          bit [63:0] meter;
+          bit [31:0] level;
+          longint test_edge;
           bit recovers;
           stream_t candidates [$];
           moment_t moments [$];
@@ -789,7 +835,16 @@
           gate_option_t gates [$];
           bit [14:0] stamps [$];
           choice.matched = 1'b1;
+          choice.meter = match.meter;
           schedule = model.peek(TARGET_SCHEDULE, {8'h0, match.schedule});
+          test_edge = item.accept + 2 * depth + 6;
+          if (match.action[ACTION_FORWARD] && int'(match.meter) != meter_race &&
+              meter_write_overlaps(int'(match.meter), test_edge, item.accept + latency)) begin
+            fail($sformatf("bench fault: a write of meter %0d overlaps the header accepted at edge %0d", match.meter, item.accept));
+            return;
+          end
+          meter = model.bucket_word(int'(match.meter), test_edge);
+          level = model.bucket_level(int'(match.meter), test_edge);
           if (match.action[ACTION_SCHEDULE] && !model.known(TARGET_SCHEDULE, {8'h0, match.schedule})) begin
             fail($sformatf("bench fault: schedule entry %0d was never written", match.schedule));
             return;
@@ -830,7 +885,7 @@
               recovery_case_t recovery;
               if (match.action[ACTION_SCHEDULE] && reported == 0) continue;
               choice.verdict = matched_verdict(item.header, match, schedule, moments[m], timeout, candidates[c],
-                                               reported != 0, updated, written, recovery);
+                                               reported != 0, meter, level, updated, written, recovery);
               choice.writes = written;
               choice.stream = match.stream;
               choice.updated = updated;
@@ -850,7 +905,7 @@
       if (entry.target == TARGET_REGISTERS &&
           !(entry.index == REG_CONTROL || entry.index == REG_DEFAULT_ACTION || entry.index == REG_RECOVERY_TIMEOUT))
         return 1'b0;
-      if (model.is_stream_target(entry.target) || entry.target == TARGET_GATE_LIST) return 1'b0;
+      if (model.is_stream_target(entry.target) || entry.target == TARGET_GATE_LIST || entry.target == TARGET_METERS) return 1'b0;
       return entry.first <= item.accept + latency + 1 && entry.last >= item.accept - 1;
     endfunction
 
@@ -860,6 +915,17 @@
       option_t accepted [$];
       int streams_touched [$];
 
+      foreach (expectations[k]) begin
+        if (!expectations[k].seen && expectations[k].header == item.header) begin
+          expectations[k].seen = 1'b1;
+          expectations[k].accept = item.accept;
+          check((observed & expectations[k].mask) == expectations[k].value,
+                $sformatf("%s: verdict %012h, expected %012h under mask %012h", expectations[k].what, observed,
+                          expectations[k].value, expectations[k].mask));
+          break;
+        end
+      end
+
       foreach (write_log[i]) if (overlaps_header(write_log[i], item)) entries.push_back(i);
       if (entries.size() > 4) begin
         fail("bench fault: more than four table writes overlap one header");
@@ -980,6 +1046,17 @@
         end
       end
 
+      // a forwarded frame that was metered pays at this edge
+      if (observed[VERDICT_METERED] && observed[VERDICT_FORWARD]) begin
+        foreach (accepted[k]) begin
+          if (accepted[k].meter != accepted[0].meter) fail("bench fault: a charged frame has more than one meter");
+        end
+        model.meter_paid(int'(accepted[0].meter), header_length(item.header), clock_edge);
+        meter_charges++;
+        meter_bytes += longint'(header_length(item.header));
+      end
+      if (observed[VERDICT_EXCEEDED]) meter_reds++;
+
       // stream state after this header
       last_verdict_edge = clock_edge;
       last_verdict_wrote = 1'b0;
@@ -1289,8 +1366,7 @@
       longint last;
       int slot;
       int resets_before;
-      logged = model_ready && expectation != EXPECT_ERROR && model.target_exists(target, index) &&
-               !(target == TARGET_REGISTERS && !model.register_writable(index));
+      logged = model_ready && expectation != EXPECT_ERROR && model.target_writable(target, index);
       stream_word = logged && model.is_stream_target(target);
       gate_effect = 1'b0;
       last_write_id = 0;
@@ -1312,6 +1388,7 @@
         last_write_id = entry.id;
         gate_effect = gate_affecting(target, index, entry.old_value, entry.new_value);
         if (gate_effect) gate_any_until = FOREVER;
+        if (target == TARGET_METERS) meter_writes.push_back('{meter: int'(index), first: core_edge, last: FOREVER});
       end
       ring_access(1'b1, target, index, data, expectation, may_be_lost, returned, status, unused, first, last);
       if (stream_word) begin
@@ -1319,9 +1396,11 @@
         ager_watch();
       end else if (logged) begin
         slot = find_entry(entry.id);
+        if (target == TARGET_METERS) meter_write_end(int'(index), last);
         if (returned && status == STATUS_DONE && slot >= 0) begin
           write_log[slot].last = last;
           model.write(target, index, data);
+          if (target == TARGET_METERS) model.meter_written(int'(index), data, last);
           if (gate_effect) gate_after_write(target, index, entry.new_value, last);
           if (target == TARGET_REGISTERS && index == REG_RECOVERY_TIMEOUT) ager_watch();
         end else if (returned && core_reset_count != resets_before && slot >= 0) begin
@@ -1409,7 +1488,7 @@
           end
           check(found, $sformatf("GATE_STATE %010h not expected", value[39:0]));
         end
-        REG_BLOCK_ID: check(value[19:0] == {4'(depth), 16'hCB5A}, $sformatf("BLOCK_ID %05h", value[19:0]));
+        REG_BLOCK_ID: check(value[20:0] == {model.final_revision, 4'(depth), 16'hCB5A}, $sformatf("BLOCK_ID %06h", value[20:0]));
         REG_GATE_COMMIT: check(value == 64'h0, $sformatf("write-only GATE_COMMIT read %016h, expected zero", value));
         default: begin
           // a write whose answer was lost, or that overlaps the read, may or may not be in force
@@ -1441,8 +1520,12 @@
     endfunction
 
     task read_check(input bit [7:0] target, input bit [15:0] index);
-      bit [1:0] status;
       bit [63:0] value;
+      read_value(target, index, value);
+    endtask
+
+    task read_value(input bit [7:0] target, input bit [15:0] index, output bit [63:0] value);
+      bit [1:0] status;
       longint first;
       longint last;
       expect_t expectation;
@@ -1451,6 +1534,7 @@
       if (status == STATUS_DONE) begin
         if (target == TARGET_REGISTERS) check_register(index, value, first, last);
         else if (model.is_stream_target(target)) check_stream_word(target, index[7:0], value[31:0]);
+        else if (target == TARGET_METERS && index >= METERS) check_level(int'(index) - METERS, value, first, last);
         else if (model.known(target, index)) begin
           bit [63:0] mask;
           // reserved node bits in flops need not be stored
@@ -1462,6 +1546,24 @@
       watch_active = 1'b0;
     endtask
 
+    // a level changes at every edge, so any edge between the request and the answer may serve the read
+    function void check_level(int meter, bit [63:0] value, longint first, longint last);
+      bit found;
+      bit [31:0] low;
+      bit [31:0] high;
+      found = 1'b0;
+      low = 32'hFFFF_FFFF;
+      high = 32'h0;
+      for (longint clock_edge = first - 1; clock_edge <= last; clock_edge++) begin
+        bit [31:0] level;
+        level = model.bucket_level(meter, clock_edge);
+        if (value == 64'(level)) found = 1'b1;
+        if (level < low) low = level;
+        if (level > high) high = level;
+      end
+      check(found, $sformatf("meter %0d level read %016h, expected %08h to %08h", meter, value, low, high));
+    endfunction
+
     task write_read(input bit [15:0] index, input bit [63:0] data);
       write_register(index, data);
       read_check(TARGET_REGISTERS, index);
@@ -1691,11 +1793,13 @@
       if (depth != 6 && depth != 7) depth = 7;
       latency = 2 * depth + 9;
       check(latency <= 25, "latency above the required 25 cycles");
-      model = new(depth);
+      // the meter run holds the block to the final revision whatever BLOCK_ID says
+      model = new(depth, value[BLOCK_ID_FINAL] || test_name == "meter");
       model.reset_registers();
+      model.reset_meters(core_edge);
       model_ready = 1'b1;
-      $display("chabazite_tb: test %s, TREE_DEPTH %0d, latency %0d cycles, core period %0.3f ns", test_name, depth,
-               latency, core_period);
+      $display("chabazite_tb: test %s, TREE_DEPTH %0d, latency %0d cycles, core period %0.3f ns, %s revision", test_name,
+               depth, latency, core_period, model.final_revision ? "final" : "base");
     endtask
 
     // basic: registers, errors, ring pass-through, tree and rule semantics, verdict layout
@@ -1929,7 +2033,7 @@
       error_access(TARGET_REGISTERS, 16'hFFFF);
       error_access(8'h0E, 16'h0);
       error_access(8'h0F, 16'h0);
-      error_access(8'h14, 16'h0);
+      error_access(TARGET_METERS, model.final_revision ? 16'd16 : 16'd0);
       error_access(8'hFF, 16'h0);
       if (depth == 6) error_access(8'h06, 16'h0);
       error_access(TARGET_TREE_FLOPS, 16'd3);
@@ -3031,7 +3135,7 @@
     int restart_answer [2];
     int restart_outcomes [5];
 
-    function bit [47:0] restart_verdict(bit [255:0] header, int state);
+    function bit [47:0] restart_verdict(bit [255:0] header, longint test_edge, int state);
       match_t match;
       int missing;
       string word;
@@ -3052,7 +3156,8 @@
       endcase
       blank = '0;
       return matched_verdict(header, match, model.peek(TARGET_SCHEDULE, {8'h0, match.schedule}), moment, 15'h0, blank,
-                             1'b0, updated, written, recovery);
+                             1'b0, model.bucket_word(int'(match.meter), test_edge),
+                             model.bucket_level(int'(match.meter), test_edge), updated, written, recovery);
     endfunction
 
     function void restart_observe(pending_t item, bit [47:0] observed);
@@ -3061,7 +3166,7 @@
       seen.verdict = observed;
       seen.state = GATE_OTHER;
       for (int state = GATE_ENTRY0; state <= GATE_RESYNC; state++)
-        if (restart_verdict(item.header, state) == observed) seen.state = state;
+        if (restart_verdict(item.header, seen.sample, state) == observed) seen.state = state;
       restart_seen.push_back(seen);
     endfunction
 
@@ -3823,6 +3928,410 @@
       write_register(REG_RECOVERY_TIMEOUT, 64'd0);
     endtask
 
+    // flow meters of the final revision
+    localparam bit [47:0] METER_BITS = 48'hF000_0000_0001;
+    localparam bit [47:0] RECOVERY_BITS = 48'hF200_0000_00C1;
+    localparam int STEP_SEARCH = 400;
+    localparam int RACE_TRIALS = 20;
+    localparam int RACE_HEADERS = 50;
+
+    function bit [47:0] meter_verdict(bit forward, bit metered, bit exceeded);
+      bit [47:0] verdict;
+      verdict = '0;
+      verdict[VERDICT_FORWARD] = forward;
+      verdict[VERDICT_METERED] = metered;
+      verdict[VERDICT_EXCEEDED] = exceeded;
+      return verdict;
+    endfunction
+
+    function bit [47:0] recovery_verdict(bit forward, bit metered, bit exceeded, bit ran, bit duplicate, bit rogue);
+      bit [47:0] verdict;
+      verdict = meter_verdict(forward, metered, exceeded);
+      verdict[VERDICT_RECOVERY] = ran;
+      verdict[VERDICT_DUPLICATE] = duplicate;
+      verdict[VERDICT_ROGUE] = rogue;
+      return verdict;
+    endfunction
+
+    function void expect_verdict(bit [255:0] header, bit [47:0] mask, bit [47:0] value, string what);
+      expectation_t item;
+      item.header = header;
+      item.mask = mask;
+      item.value = value & mask;
+      item.what = what;
+      item.seen = 1'b0;
+      item.accept = -1;
+      expectations.push_back(item);
+    endfunction
+
+    function void send(bit [255:0] header, int gap, bit [47:0] mask, bit [47:0] value, string what);
+      expect_verdict(header, mask, value, what);
+      offer(header, gap);
+    endfunction
+
+    function void send_plain(int slot, int length, bit forward, bit metered, bit exceeded, string what);
+      send(with_length(selector_header(slot), length), 0, METER_BITS, meter_verdict(forward, metered, exceeded), what);
+    endfunction
+
+    function void send_tagged(int slot, bit [15:0] tag_number, int length, bit [47:0] value, string what);
+      send(with_length(with_rtag(selector_header(slot), tag_number), length), 0, RECOVERY_BITS, value, what);
+    endfunction
+
+    task settle(input string what);
+      wait_quiet();
+      foreach (expectations[k]) begin
+        intent(expectations[k].seen, {what, ": ", expectations[k].what, " got a verdict"});
+        expectations[k].seen = 1'b1;
+      end
+    endtask
+
+    task meter_rule(input int slot, input bit [7:0] schedule, input bit [7:0] stream, input bit [2:0] meter,
+                    input bit [3:0] action);
+      write_word(TARGET_RULE0 + 8'(slot % 4), 16'(100 + slot / 4),
+                 rule_word(SELECTOR_BASE + 32'(slot), 32, 1, schedule, stream, meter, action));
+    endtask
+
+    task read_level(input int meter, output bit [31:0] level);
+      bit [63:0] value;
+      read_value(TARGET_METERS, 16'(METERS + meter), value);
+      level = value[31:0];
+    endtask
+
+    task exact_level(input int meter, input bit [31:0] expected, input string what);
+      bit [31:0] level;
+      read_level(meter, level);
+      check(level == expected, $sformatf("%s: meter %0d level %08h, expected %08h", what, meter, level, expected));
+    endtask
+
+    task read_stream(input bit [7:0] stream, output bit [31:0] words [4]);
+      for (int k = 0; k < 4; k++) begin
+        bit [63:0] value;
+        read_value(TARGET_STATE + 8'(k), {8'h0, stream}, value);
+        words[k] = value[31:0];
+      end
+    endtask
+
+    // headers of slot 3 at planned distances in slots, each as long as the whole bytes that the refill formula
+    // gives at its test edge, or one byte longer when red is planned. A distance of 0 is searched for, so that
+    // the level lies within one edge's refill of a byte boundary: just above it for a conforming header,
+    // just below the next for a red one. The word was written with no header in flight, so the bucket is full.
+    task meter_steps(input bit [63:0] word, input int distance [$], input bit red [$], input string what);
+      bit [31:0] level;
+      bit [31:0] at_point;
+      longint point;
+      longint accept;
+      int first_index;
+      bit [19:0] rate;
+      rate = word[19:0];
+      at_point = meter_full(word);
+      point = 0;
+      accept = 0;
+      first_index = expectations.size();
+      expectations_plan.delete();
+      foreach (distance[k]) begin
+        int length;
+        int step;
+        bit [255:0] header;
+        step = distance[k];
+        if (k == 0) step = 0;
+        else if (step == 0) begin
+          for (int trial = 1; trial <= STEP_SEARCH && step == 0; trial++) begin
+            bit [31:0] trial_level;
+            trial_level = meter_refill(at_point, accept + 5 * trial + 2 * depth + 6 - point, word);
+            if (trial_level >= 32'd256 && trial_level + 32'(rate) < meter_full(word) &&
+                (red[k] ? 32'(trial_level[7:0]) + 32'(rate) >= 32'd256 : 32'(trial_level[7:0]) < 32'(rate)))
+              step = trial;
+          end
+          intent(step != 0, $sformatf("%s: a distance that puts header %0d next to a byte boundary", what, k));
+          if (step == 0) step = 1;
+        end
+        accept += 5 * step;
+        level = k == 0 ? at_point : meter_refill(at_point, accept + 2 * depth + 6 - point, word);
+        length = int'(level[31:8]) + (red[k] ? 1 : 0);
+        intent(length > 0 && length < 65536, $sformatf("%s: header %0d has a length", what, k));
+        header = with_length(selector_header(3), length);
+        send(header, k == 0 ? 0 : 5 * (step - 1), METER_BITS, meter_verdict(!red[k], 1'b1, red[k]),
+             $sformatf("%s, header %0d, %0d bytes after %0d slots, level %08h", what, k, length, step, level));
+        expectations_plan.push_back(step);
+        if (!red[k]) begin
+          point = accept + 2 * depth + 9;
+          at_point = meter_charge(meter_refill(level, 2, word), word, 16'(length));
+        end else begin
+          point = accept + 2 * depth + 6;
+          at_point = level;
+        end
+      end
+      settle(what);
+      for (int k = 1; k < distance.size(); k++) begin
+        intent(expectations[first_index + k].accept - expectations[first_index + k - 1].accept == 5 * expectations_plan[k],
+               $sformatf("%s: header %0d accepted %0d slots after the one before", what, k, expectations_plan[k]));
+      end
+    endtask
+
+    // The edge at which a ring write lands is only bounded by its request and its answer, so the level after
+    // a run of charged headers is checked against every landing edge in between. Both words hold tokens for
+    // every header, so the verdicts do not depend on that edge. A charge that took the bucket at the write's
+    // own edge would leave it near the old burst, which no landing edge gives.
+    task meter_write_race(input int trial);
+      bit [63:0] new_word;
+      bit [63:0] value;
+      bit [1:0] status;
+      longint read_first;
+      longint read_last;
+      longint write_first;
+      longint write_last;
+      longint charge_edge;
+      int first_index;
+      bit found;
+      new_word = meter_word(20'd0, 24'(60000 + trial), 1'b1);
+      write_word(TARGET_METERS, 16'd3, meter_word(20'd0, 24'd30000, 1'b1));
+      meter_race = 3;
+      first_index = expectations.size();
+      for (int k = 0; k < RACE_HEADERS; k++)
+        send_plain(3, 64 + k, 1'b1, 1'b1, 1'b0, $sformatf("write race %0d, header %0d", trial, k));
+      wait_cycles(latency + 10);
+      wait_ring(trial);
+      write_word(TARGET_METERS, 16'd3, new_word);
+      write_first = meter_writes[$].first;
+      write_last = meter_writes[$].last;
+      settle($sformatf("write race %0d", trial));
+      meter_race = -1;
+
+      ring_read(TARGET_METERS, 16'(METERS + 3), EXPECT_DONE, status, value, read_first, read_last);
+      found = 1'b0;
+      for (longint landing = write_first - 1; landing <= write_last + 1; landing++) begin
+        longint level;
+        level = longint'(meter_full(new_word));
+        for (int k = 0; k < RACE_HEADERS; k++) begin
+          if (expectations[first_index + k].accept + latency > landing) level -= 256 * (64 + k);
+        end
+        if (value == 64'(level)) found = 1'b1;
+      end
+      check(found, $sformatf("write race %0d: meter 3 level %08h, not the new burst less the frames charged after any edge from %0d to %0d",
+                             trial, value[31:0], write_first - 1, write_last + 1));
+      charge_edge = expectations[first_index].accept + latency;
+      intent(charge_edge < write_first, $sformatf("write race %0d: first charge at edge %0d, write requested at edge %0d",
+                                                  trial, charge_edge, write_first));
+      charge_edge = expectations[first_index + RACE_HEADERS - 1].accept + latency;
+      intent(charge_edge > write_last + 1, $sformatf("write race %0d: last charge at edge %0d, write answered at edge %0d",
+                                                     trial, charge_edge, write_last));
+
+      // the bucket and the model in step again
+      write_word(TARGET_METERS, 16'd3, new_word);
+      exact_level(3, meter_full(new_word), $sformatf("write race %0d, meter 3 written again", trial));
+    endtask
+
+    task test_meter();
+      bit [1:0] status;
+      bit [63:0] value;
+      bit [31:0] earlier [4];
+      bit [31:0] later [4];
+      bit [19:0] week;
+      int charges_before;
+      int dead_before;
+      longint bytes_before;
+      min_checks = 200;
+
+      read_value(TARGET_REGISTERS, REG_BLOCK_ID, value);
+      check(value[BLOCK_ID_FINAL], $sformatf("BLOCK_ID %06h, bit 20 must read 1 in the final revision", value[23:0]));
+
+      // meter words: reserved bits read as zero, levels are read only
+      write_word(TARGET_METERS, 16'd4, meter_word(20'd5, 24'd10, 1'b0) | 64'h5555_5000_0000_0000);
+      read_check(TARGET_METERS, 16'd4);
+      exact_level(4, 32'd10 * 256, "disabled meter written");
+      ring_write(TARGET_METERS, 16'd12, 64'h0, EXPECT_ERROR, 1'b0, status);
+      error_access(TARGET_METERS, 16'd16);
+      error_access(TARGET_METERS, 16'hFFFF);
+      for (int index = 0; index < 2 * METERS; index++) read_check(TARGET_METERS, 16'(index));
+
+      // slots: 0 and 1 the two paths of stream 1, 2 stream 2, 3 the refill meter, 4 a disabled meter,
+      // 5 to 10 meter 5 behind actions and schedule checks, 11 and 12 meters 6 and 7; slot 15 matches nothing
+      direct_forest(16'h1FFF);
+      meter_rule(0, 8'h0, 8'd1, 3'd0, 4'h3);
+      meter_rule(1, 8'h0, 8'd1, 3'd1, 4'h3);
+      meter_rule(2, 8'h0, 8'd2, 3'd2, 4'h3);
+      meter_rule(3, 8'h0, 8'd3, 3'd3, 4'h1);
+      meter_rule(4, 8'h0, 8'd4, 3'd4, 4'h9);
+      meter_rule(5, 8'h0, 8'd5, 3'd5, 4'h8);
+      meter_rule(6, 8'h1, 8'd5, 3'd5, 4'h5);
+      meter_rule(7, 8'h2, 8'd5, 3'd5, 4'h5);
+      meter_rule(8, 8'h3, 8'd5, 3'd5, 4'h5);
+      meter_rule(9, 8'h4, 8'd5, 3'd5, 4'hD);
+      meter_rule(10, 8'h0, 8'd6, 3'd5, 4'hA);
+      meter_rule(11, 8'h0, 8'd7, 3'd6, 4'h1);
+      meter_rule(12, 8'h0, 8'd7, 3'd7, 4'h1);
+      week = week_now();
+      write_word(TARGET_SCHEDULE, 16'd1, schedule_word(20'd0, 20'd604800, 5'd0, 16'd50));
+      write_word(TARGET_SCHEDULE, 16'd2, schedule_word(week + 20'd100, week + 20'd200, 5'd0, 16'd0));
+      write_word(TARGET_SCHEDULE, 16'd3, schedule_word(20'd0, 20'd604800, 5'd5, 16'd0));
+      write_word(TARGET_SCHEDULE, 16'd4, schedule_word(20'd0, 20'd604800, 5'd0, 16'd0));
+      write_register(REG_GATE_RESYNC_STATE, 64'h1);
+      write_register(REG_DEFAULT_ACTION, 64'h8);
+      init_stream(1);
+      init_stream(2);
+      init_stream(6);
+      write_word(TARGET_METERS, 16'd0, meter_word(20'd0, 24'd100, 1'b1));
+      write_word(TARGET_METERS, 16'd1, meter_word(20'd0, 24'd3000, 1'b1));
+      write_word(TARGET_METERS, 16'd2, meter_word(20'd0, 24'd400, 1'b1));
+      write_word(TARGET_METERS, 16'd5, meter_word(20'd0, 24'd100, 1'b1));
+      write_word(TARGET_METERS, 16'd6, meter_word(20'd0, 24'd70, 1'b1));
+      write_word(TARGET_METERS, 16'd7, meter_word(20'd0, 24'd90, 1'b1));
+
+      // a header that is not live is not metered
+      send_plain(9, 100, 1'b0, 1'b0, 1'b0, "header of meter 5 while the block is disabled");
+      settle("disabled block");
+      write_register(REG_CONTROL, 64'h1);
+
+      // no tokens for a drop action, failed schedule checks, recovery without forward, a disabled meter or no match
+      send_plain(5, 100, 1'b0, 1'b0, 1'b0, "meter 5 behind a drop action");
+      send_plain(6, 100, 1'b0, 1'b0, 1'b0, "meter 5 behind an oversize frame");
+      send_plain(7, 100, 1'b0, 1'b0, 1'b0, "meter 5 behind a closed window");
+      send_plain(8, 100, 1'b0, 1'b0, 1'b0, "meter 5 behind a closed gate");
+      send(with_length(with_rtag(selector_header(10), 16'd7), 100), 0, RECOVERY_BITS,
+           recovery_verdict(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0), "meter 5 behind recovery without forward");
+      send_plain(4, 1500, 1'b1, 1'b0, 1'b0, "disabled meter 4, frame longer than its burst");
+      send_plain(15, 1500, 1'b0, 1'b0, 1'b0, "header that matches no rule");
+      settle("frames that take no tokens");
+      exact_level(5, 32'd100 * 256, "meter 5 after frames that are not metered");
+      exact_level(4, 32'd10 * 256, "disabled meter 4 after a forwarded frame");
+      send_plain(9, 100, 1'b1, 1'b1, 1'b0, "meter 5 with its whole burst");
+      send_plain(9, 1, 1'b0, 1'b1, 1'b1, "meter 5 empty");
+      send_plain(4, 1500, 1'b1, 1'b0, 1'b0, "disabled meter 4 again");
+      settle("meter 5 drained");
+      write_register(REG_DEFAULT_ACTION, 64'h9);
+      send_plain(9, 100, 1'b0, 1'b1, 1'b1, "meter 5 empty, default action forward");
+      send_plain(15, 1500, 1'b1, 1'b0, 1'b0, "header that matches no rule, default action forward");
+      settle("no match");
+      write_register(REG_DEFAULT_ACTION, 64'h8);
+      exact_level(5, 32'd0, "meter 5 drained");
+      exact_level(4, 32'd10 * 256, "disabled meter 4");
+
+      // each rule reaches its own meter
+      send_plain(11, 71, 1'b0, 1'b1, 1'b1, "meter 6, one byte over its burst");
+      send_plain(12, 91, 1'b0, 1'b1, 1'b1, "meter 7, one byte over its burst");
+      send_plain(11, 70, 1'b1, 1'b1, 1'b0, "meter 6 with its whole burst");
+      send_plain(12, 90, 1'b1, 1'b1, 1'b0, "meter 7 with its whole burst");
+      settle("meters 6 and 7");
+      exact_level(6, 32'd0, "meter 6 drained");
+      exact_level(7, 32'd0, "meter 7 drained");
+
+      // a red frame of stream 1 on path A runs no recovery, so the copy from path B is taken
+      send_tagged(0, 16'd10, 64, recovery_verdict(1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0), "stream 1, frame 10 on path A");
+      settle("stream 1 started");
+      exact_level(0, 32'd36 * 256, "meter 0 after frame 10");
+      read_stream(8'd1, earlier);
+      send_tagged(0, 16'd11, 500, recovery_verdict(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0), "stream 1, red frame 11 on path A");
+      settle("red frame");
+      read_stream(8'd1, later);
+      for (int k = 0; k < 4; k++)
+        check(later[k] == earlier[k], $sformatf("stream 1 word %02h %08h after a red frame, %08h before", TARGET_STATE + 8'(k),
+                                               later[k], earlier[k]));
+      exact_level(0, 32'd36 * 256, "meter 0 after a red frame");
+      send_tagged(1, 16'd11, 500, recovery_verdict(1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0), "stream 1, copy of frame 11 on path B");
+      send_tagged(0, 16'd11, 20, recovery_verdict(1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0), "stream 1, frame 11 again on path A");
+      settle("copy from path B");
+      read_stream(8'd1, later);
+      check(later[0][15:0] == 16'd11 && !later[0][31], $sformatf("stream 1 state %08h after frame 11", later[0]));
+      check(later[1] == 32'h3, $sformatf("stream 1 history %08h after frame 11, expected 00000003", later[1]));
+      check(later[2] == earlier[2] + 32'd1, $sformatf("stream 1 passed %0d, expected %0d", later[2], earlier[2] + 32'd1));
+      check(later[3] == earlier[3] + 32'd1, $sformatf("stream 1 discarded %0d, expected %0d", later[3], earlier[3] + 32'd1));
+      exact_level(0, 32'd36 * 256, "meter 0 after a duplicate");
+      exact_level(1, 32'd2500 * 256, "meter 1 after the copy");
+
+      // a duplicate and a rogue frame on meter 2 with tokens for one more frame take none
+      send_tagged(2, 16'd20, 200, recovery_verdict(1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0), "stream 2, frame 20");
+      send_tagged(2, 16'd20, 200, recovery_verdict(1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0), "stream 2, duplicate of frame 20");
+      send_tagged(2, 16'd100, 200, recovery_verdict(1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1), "stream 2, rogue frame 100");
+      settle("duplicate");
+      exact_level(2, 32'd200 * 256, "meter 2 after a duplicate and a rogue frame");
+      send_tagged(2, 16'd21, 200, recovery_verdict(1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0), "stream 2, frame 21 on the last tokens");
+      send_tagged(2, 16'd22, 1, recovery_verdict(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0), "stream 2, frame 22 on an empty meter");
+      settle("last tokens");
+      exact_level(2, 32'd0, "meter 2 empty");
+      read_stream(8'd2, later);
+      check(later[0][15:0] == 16'd21 && later[1] == 32'h3 && later[2] == 32'd2 && later[3] == 32'd2,
+            $sformatf("stream 2 words %08h %08h %08h %08h, expected number 21, history 3, 2 passed, 2 discarded",
+                      later[0], later[1], later[2], later[3]));
+
+      // refill at one byte an edge, exact to the edge
+      write_word(TARGET_METERS, 16'd3, meter_word(20'd256, 24'd1000, 1'b1));
+      meter_steps(meter_word(20'd256, 24'd1000, 1'b1), '{0, 4, 1, 1, 1, 1, 2, 3, 1},
+                  '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1}, "rate 256");
+      wait_cycles(1100);
+      exact_level(3, 32'd1000 * 256, "meter 3 refilled to its burst");
+
+      // a fractional rate; reconfigured between headers, so the bucket starts full again
+      write_word(TARGET_METERS, 16'd3, meter_word(20'd77, 24'd1000, 1'b1));
+      meter_steps(meter_word(20'd77, 24'd1000, 1'b1), '{0, 0, 0, 0, 0, 0, 0},
+                  '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0}, "rate 77");
+      read_check(TARGET_METERS, 16'd11);
+
+      // the limit reached at the charge edge itself: level + 2 x rate stays below the burst, level + 3 x rate does not
+      write_word(TARGET_METERS, 16'd3, meter_word(20'd1300, 24'd100, 1'b1));
+      meter_steps(meter_word(20'd1300, 24'd100, 1'b1), '{0, 4, 1}, '{1'b0, 1'b0, 1'b1}, "burst reached at the charge edge");
+
+      // long idle time at 1/256 byte an edge
+      write_word(TARGET_METERS, 16'd3, meter_word(20'd1, 24'd60000, 1'b1));
+      meter_steps(meter_word(20'd1, 24'd60000, 1'b1), '{0, 0, 0}, '{1'b0, 1'b0, 1'b1}, "rate 1");
+      read_check(TARGET_METERS, 16'd11);
+
+      // refill limited by the burst, then a smaller burst with no refill
+      write_word(TARGET_METERS, 16'd3, meter_word(20'd256, 24'd100, 1'b1));
+      meter_steps(meter_word(20'd256, 24'd100, 1'b1), '{0, 40, 1, 1}, '{1'b0, 1'b1, 1'b0, 1'b1}, "burst 100");
+      read_check(TARGET_METERS, 16'd11);
+      write_word(TARGET_METERS, 16'd3, meter_word(20'd0, 24'd300, 1'b1));
+      exact_level(3, 32'd300 * 256, "meter 3 reconfigured");
+      send_plain(3, 301, 1'b0, 1'b1, 1'b1, "meter 3 reconfigured, one byte over the burst");
+      send_plain(3, 300, 1'b1, 1'b1, 1'b0, "meter 3 reconfigured, the whole burst");
+      send_plain(3, 1, 1'b0, 1'b1, 1'b1, "meter 3 reconfigured, empty");
+      settle("reconfigured");
+      exact_level(3, 32'd0, "meter 3 empty");
+      write_word(TARGET_METERS, 16'd3, meter_word(20'd0, 24'd300, 1'b0));
+      send_plain(3, 1000, 1'b1, 1'b0, 1'b0, "meter 3 disabled");
+      settle("disabled");
+      exact_level(3, 32'd300 * 256, "meter 3 disabled");
+      for (int index = 0; index < 2 * METERS; index++) read_check(TARGET_METERS, 16'(index));
+
+      // meter 3 rewritten under a header every slot, the write started at a different phase each time
+      for (int trial = 0; trial < RACE_TRIALS; trial++) meter_write_race(trial);
+
+      // headers that lose their live bit in flight get the default verdict and take no tokens
+      write_word(TARGET_METERS, 16'd6, meter_word(20'd0, 24'd60000, 1'b1));
+      charges_before = meter_charges;
+      dead_before = verdicts_dead;
+      bytes_before = meter_bytes;
+      traffic_mode = MODE_SAME;
+      same_slot = 11;
+      same_sequence = 16'd0;
+      same_step = 1'b0;
+      traffic_gap = 0;
+      traffic_left = 1000000;
+      wait_cycles(100);
+      write_register(REG_CONTROL, 64'h0);
+      wait_cycles(100);
+      stop_traffic();
+      exact_level(6, 32'd60000 * 256 - 32'd256 * 32'(meter_bytes - bytes_before), "meter 6 after the block was disabled");
+      read_check(TARGET_METERS, 16'd14);
+      intent(meter_charges - charges_before >= 20 && verdicts_dead >= dead_before + 10,
+             $sformatf("%0d charged and %0d default verdicts around the disable", meter_charges - charges_before,
+                       verdicts_dead - dead_before));
+      write_register(REG_CONTROL, 64'h1);
+
+      // a core reset clears the words and the buckets
+      ports.core_rst_n = 1'b0;
+      wait_cycles(10);
+      ports.core_rst_n = 1'b1;
+      wait_cycles(VALID_BOUND + 40);
+      for (int index = 0; index < 2 * METERS; index++) begin
+        read_value(TARGET_METERS, 16'(index), value);
+        check(value == 64'h0, $sformatf("meter index %0d reads %016h after a core reset", index, value));
+      end
+
+      intent(meter_charges >= 21 && meter_reds >= 18, $sformatf("%0d charges and %0d red frames", meter_charges, meter_reds));
+      intent(verdicts_checked >= 40 && max_latency == latency,
+             $sformatf("%0d verdicts, the latest %0d cycles after its accept", verdicts_checked, max_latency));
+    endtask
+
     // end of a run
     task finish_run();
       traffic_left = 0;
@@ -3983,6 +4492,13 @@
       same_step = 1'b0;
       early_status = 2'b00;
       foreach (workload_values[k]) workload_values[k] = 16'h0;
+      expectations.delete();
+      expectations_plan.delete();
+      meter_writes.delete();
+      meter_charges = 0;
+      meter_bytes = 0;
+      meter_reds = 0;
+      meter_race = -1;
     endfunction
 
     task main();
@@ -4017,6 +4533,7 @@
         "recovery": test_recovery();
         "ager": test_ager();
         "collision": test_collision();
+        "meter": test_meter();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       finish_run();
diff -ruN a/tb/chabazite_model.sv b/tb/chabazite_model.sv
--- a/tb/chabazite_model.sv	2026-12-26 12:10:41.025331227 +0000
+++ b/tb/chabazite_model.sv	2026-12-26 12:10:36.799144710 +0000
@@ -15,6 +15,7 @@
   localparam bit [7:0] TARGET_HISTORY = 8'h11;
   localparam bit [7:0] TARGET_PASSED = 8'h12;
   localparam bit [7:0] TARGET_DISCARDED = 8'h13;
+  localparam bit [7:0] TARGET_METERS = 8'h14;
 
   // registers
   localparam bit [15:0] REG_CONTROL = 16'h00;
@@ -50,6 +51,13 @@
   localparam int VERDICT_RECOVERY = 41;
   localparam int VERDICT_RESTART = 42;
   localparam int VERDICT_RESYNC = 43;
+  localparam int VERDICT_METERED = 44;
+  localparam int VERDICT_EXCEEDED = 45;
+
+  // meters
+  localparam int METERS = 8;
+  localparam int BLOCK_ID_FINAL = 20;
+  localparam bit [63:0] METER_WORD_MASK = 64'h8000_0FFF_FFFF_FFFF;
 
   typedef enum int {
     RECOVERY_NOT_RUN,
@@ -89,6 +97,13 @@
     bit [14:0] stamp;
   } moment_t;
 
+  // bucket after a known edge: level in 1/256 byte and the meter word in force
+  typedef struct packed {
+    longint    clock_edge;
+    bit [31:0] level;
+    bit [63:0] word;
+  } bucket_mark_t;
+
   typedef struct packed {
     bit        before_base;
     bit [7:0]  entry;
@@ -162,6 +177,41 @@
     return {interval, gates};
   endfunction
 
+  function automatic bit [63:0] meter_word(bit [19:0] rate, bit [23:0] burst, bit enable);
+    return {enable, 19'h0, burst, rate};
+  endfunction
+
+  function automatic bit meter_enabled(bit [63:0] word);
+    return word[63];
+  endfunction
+
+  function automatic bit [31:0] meter_full(bit [63:0] word);
+    return {word[43:20], 8'h0};
+  endfunction
+
+  // level n edges after a known level with no charge in between
+  function automatic bit [31:0] meter_refill(bit [31:0] level, longint edges, bit [63:0] word);
+    longint unsigned grown;
+    if (!meter_enabled(word)) return meter_full(word);
+    grown = longint'(level) + longint'(edges) * longint'(word[19:0]);
+    if (grown > longint'(meter_full(word))) return meter_full(word);
+    return 32'(grown);
+  endfunction
+
+  // level at the charge edge, from the level before it
+  function automatic bit [31:0] meter_charge(bit [31:0] level, bit [63:0] word, bit [15:0] length);
+    longint refilled;
+    longint cost;
+    refilled = longint'(meter_refill(level, 1, word));
+    cost = 256 * longint'(length);
+    if (cost > refilled) return 32'h0;
+    return 32'(refilled - cost);
+  endfunction
+
+  function automatic bit meter_exceeded(bit [31:0] level, bit [15:0] length);
+    return level[31:8] < 24'(length);
+  endfunction
+
   // decisions
 
   function automatic bit node_goes_right(bit [63:0] node, bit [255:0] header);
@@ -286,7 +336,7 @@
   // verdict of a live header that matched; resync_reported selects bit 43 for rules without schedule checks
   function automatic bit [47:0] matched_verdict(bit [255:0] header, match_t match, bit [63:0] schedule,
                                                 moment_t moment, bit [14:0] timeout, stream_t previous,
-                                                bit resync_reported,
+                                                bit resync_reported, bit [63:0] meter, bit [31:0] level,
                                                 output stream_t updated, output bit state_written,
                                                 output recovery_case_t recovery);
     bit [47:0] verdict;
@@ -296,6 +346,7 @@
     bit oversize;
     bit [15:0] maximum;
     bit taken;
+    bit exceeded;
     verdict = '0;
     updated = previous;
     state_written = 1'b0;
@@ -325,8 +376,16 @@
       verdict[VERDICT_RESYNC] = resync_reported && !moment.in_sync;
     end
 
-    taken = 1'b1;
-    if (match.action[ACTION_FORWARD] && match.action[ACTION_RECOVERY] && header_rtag(header) && checks) begin
+    exceeded = 1'b0;
+    if (match.action[ACTION_FORWARD] && checks && meter_enabled(meter)) begin
+      exceeded = meter_exceeded(level, header_length(header));
+      verdict[VERDICT_METERED] = 1'b1;
+      verdict[VERDICT_EXCEEDED] = exceeded;
+    end
+
+    // a red frame runs no recovery
+    taken = !exceeded;
+    if (match.action[ACTION_FORWARD] && match.action[ACTION_RECOVERY] && header_rtag(header) && checks && !exceeded) begin
       recovery = recovery_step(previous, header_sequence(header), moment.stamp, timeout, updated);
       state_written = 1'b1;
       verdict[VERDICT_RECOVERY] = 1'b1;
@@ -370,11 +429,14 @@
   class chabazite_reference;
 
     int depth;
+    bit final_revision;
     bit [63:0] words [bit [23:0]];
     stream_t streams [256][$];
+    bucket_mark_t buckets [METERS][$];
 
-    function new(int tree_depth);
+    function new(int tree_depth, bit final_block);
       depth = tree_depth;
+      final_revision = final_block;
     endfunction
 
     function bit [23:0] word_key(bit [7:0] target, bit [15:0] index);
@@ -391,12 +453,21 @@
       if (target >= TARGET_LEVEL2 && target < TARGET_LEVEL2 + 8'(depth - 2)) return index < 256;
       if (target >= TARGET_LEAF && target <= TARGET_GATE_LIST) return index < 256;
       if (is_stream_target(target)) return index < 256;
+      if (target == TARGET_METERS) return final_revision && index < 2 * METERS;
       return 1'b0;
     endfunction
 
+    // bucket levels read only
+    function bit target_writable(bit [7:0] target, bit [15:0] index);
+      if (target == TARGET_METERS) return final_revision && index < METERS;
+      if (target == TARGET_REGISTERS) return register_writable(index);
+      return target_exists(target, index);
+    endfunction
+
     function bit [63:0] table_mask(bit [7:0] target);
       if (target == TARGET_TREE_FLOPS || (target >= TARGET_LEVEL2 && target < TARGET_LEAF)) return 64'h0000_FFFF_FFFF_FFFF;
       if (target == TARGET_LEAF || is_stream_target(target)) return 64'h0000_0000_FFFF_FFFF;
+      if (target == TARGET_METERS) return METER_WORD_MASK;
       return 64'hFFFF_FFFF_FFFF_FFFF;
     endfunction
 
@@ -487,6 +558,53 @@
       end
     endfunction
 
+    // meter words and buckets, cleared by a core reset
+    function void reset_meters(longint clock_edge);
+      for (int meter = 0; meter < METERS; meter++) begin
+        if (final_revision) poke(TARGET_METERS, 16'(meter), 64'h0);
+        buckets[meter].delete();
+        buckets[meter].push_back('{clock_edge: clock_edge, level: 32'h0, word: 64'h0});
+      end
+    endfunction
+
+    function void add_mark(int meter, longint clock_edge, bit [31:0] level, bit [63:0] word);
+      bucket_mark_t mark;
+      int place;
+      mark = '{clock_edge: clock_edge, level: level, word: word};
+      place = buckets[meter].size();
+      while (place > 0 && buckets[meter][place - 1].clock_edge > clock_edge) place--;
+      buckets[meter].insert(place, mark);
+      while (buckets[meter].size() > 64) void'(buckets[meter].pop_front());
+    endfunction
+
+    // level after an edge; the edge must not lie before the oldest mark kept
+    function bit [31:0] bucket_level(int meter, longint clock_edge);
+      for (int k = buckets[meter].size() - 1; k >= 0; k--) begin
+        if (buckets[meter][k].clock_edge <= clock_edge)
+          return meter_refill(buckets[meter][k].level, clock_edge - buckets[meter][k].clock_edge, buckets[meter][k].word);
+      end
+      return 32'h0;
+    endfunction
+
+    function bit [63:0] bucket_word(int meter, longint clock_edge);
+      for (int k = buckets[meter].size() - 1; k >= 0; k--) begin
+        if (buckets[meter][k].clock_edge <= clock_edge) return buckets[meter][k].word;
+      end
+      return 64'h0;
+    endfunction
+
+    // a write of a meter word fills its bucket at the write's edge
+    function void meter_written(int meter, bit [63:0] word, longint clock_edge);
+      add_mark(meter, clock_edge, meter_full(word & METER_WORD_MASK), word & METER_WORD_MASK);
+    endfunction
+
+    // a forwarded metered frame pays at its charge edge
+    function void meter_paid(int meter, bit [15:0] length, longint clock_edge);
+      bit [63:0] word;
+      word = bucket_word(meter, clock_edge - 1);
+      add_mark(meter, clock_edge, meter_charge(bucket_level(meter, clock_edge - 1), word, length), word);
+    endfunction
+
     // tree walk, leaf and rule stage; missing counts reached words that were never written
     function match_t classify(bit [255:0] header, ref int missing, ref string missing_word);
       match_t result;
