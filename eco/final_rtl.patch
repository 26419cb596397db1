diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 23:40:07.428967557 +0000
+++ b/design.json	2026-12-24 23:40:08.631334293 +0000
@@ -16,6 +16,7 @@
     "rtl/leaf_stage.sv",
     "rtl/rule_stage.sv",
     "rtl/decide.sv",
+    "rtl/meter_bank.sv",
     "rtl/verdict_stage.sv",
     "rtl/time_of_week.sv",
     "rtl/gate_list.sv",
diff -ruN a/rtl/chabazite.sv b/rtl/chabazite.sv
--- a/rtl/chabazite.sv	2026-12-24 23:40:07.427659414 +0000
+++ b/rtl/chabazite.sv	2026-12-24 23:40:08.631655636 +0000
@@ -75,8 +75,8 @@
   logic [7:0]  s_target;
   logic [7:0]  s_index;
   logic [63:0] s_write_data;
-  logic [1:0]  s_done;
-  logic [63:0] s_read_data [2];
+  logic [2:0]  s_done;
+  logic [63:0] s_read_data [3];
 
   logic        r_valid;
   logic        r_write;
@@ -111,7 +111,7 @@
   logic [63:0] t_to_r_read_data;
 
   maint_relay #(
-    .UNITS(2)
+    .UNITS(3)
   ) u_relay_s (
     .clk(core_clk),
     .reset(core_reset),
@@ -462,9 +462,14 @@
     .match_length(match_length)
   );
 
-  // window, gate, size and sequence recovery
+  // window, gate, size, meters and sequence recovery
   logic        decision_valid;
   logic [47:0] decision_data;
+  logic [2:0]  meter_select;
+  logic [15:0] meter_length;
+  logic        meter_charge;
+  logic        meter_on;
+  logic        meter_short;
 
   decide #(
     .TREE_DEPTH(TREE_DEPTH)
@@ -499,10 +504,34 @@
     .maint_write_data(s_write_data),
     .maint_done(s_done[1]),
     .maint_read_data(s_read_data[1]),
+    .meter_select(meter_select),
+    .meter_length(meter_length),
+    .meter_charge(meter_charge),
+    .meter_on(meter_on),
+    .meter_short(meter_short),
     .decision_valid(decision_valid),
     .decision_data(decision_data)
   );
 
+  // the meter word's reserved bits 62:44 are not wired
+  meter_bank u_meter (
+    .clk(core_clk),
+    .reset(core_reset),
+    .test_mode(test_mode),
+    .meter_select(meter_select),
+    .meter_length(meter_length),
+    .meter_charge(meter_charge),
+    .meter_on(meter_on),
+    .meter_short(meter_short),
+    .maint_valid(s_valid),
+    .maint_write(s_write),
+    .maint_target(s_target),
+    .maint_index(s_index),
+    .maint_write_data({s_write_data[63], s_write_data[43:0]}),
+    .maint_done(s_done[2]),
+    .maint_read_data(s_read_data[2])
+  );
+
   verdict_stage u_verdict (
     .clk(core_clk),
     .reset(core_reset),
diff -ruN a/rtl/chabazite_pkg.sv b/rtl/chabazite_pkg.sv
--- a/rtl/chabazite_pkg.sv	2026-12-24 23:40:07.427789357 +0000
+++ b/rtl/chabazite_pkg.sv	2026-12-24 23:40:08.631936883 +0000
@@ -12,6 +12,7 @@
   localparam logic [7:0] TARGET_HISTORY    = 8'h11;
   localparam logic [7:0] TARGET_PASSED     = 8'h12;
   localparam logic [7:0] TARGET_DISCARDED  = 8'h13;
+  localparam logic [7:0] TARGET_METER      = 8'h14;
 
   // register indexes
   localparam logic [15:0] REG_CONTROL           = 16'h00;
@@ -29,6 +30,7 @@
   localparam logic [15:0] REG_BLOCK_ID          = 16'h0C;
 
   localparam logic [15:0] BLOCK_ID_CODE = 16'hCB5A;
+  localparam int BLOCK_ID_FINAL = 20;
 
   localparam int SECONDS_PER_WEEK = 604800;
 
@@ -71,6 +73,10 @@
   localparam int SCHEDULE_GATE_LO = 40;
   localparam int SCHEDULE_LENGTH_LO = 45;
 
+  // meter word
+  localparam int METERS = 8;
+  localparam int METER_BURST_LO = 20;
+
   // verdict
   localparam int VERDICT_FORWARD = 0;
   localparam int VERDICT_LIVE = 1;
@@ -90,6 +96,8 @@
   localparam int VERDICT_RECOVERY = 41;
   localparam int VERDICT_RESTART = 42;
   localparam int VERDICT_RESYNC = 43;
+  localparam int VERDICT_METERED = 44;
+  localparam int VERDICT_EXCEEDED = 45;
 
   // pipeline edges after the accept edge
   function automatic int latency(input int depth);
diff -ruN a/rtl/config_port.sv b/rtl/config_port.sv
--- a/rtl/config_port.sv	2026-12-24 23:40:07.427888764 +0000
+++ b/rtl/config_port.sv	2026-12-24 23:40:08.632151435 +0000
@@ -153,6 +153,8 @@
       access_ok = table_index_ok;
     end else if (copy_target >= TARGET_STATE && copy_target <= TARGET_DISCARDED) begin
       access_ok = table_index_ok;
+    end else if (copy_target == TARGET_METER) begin
+      access_ok = copy_index[15:4] == 12'd0 && !(copy_write && copy_index[3]);
     end else begin
       access_ok = 1'b0;
     end
@@ -357,7 +359,7 @@
       REG_GATE_LIST_LENGTH[3:0]: register_read_data[8:0] = gate_list_length;
       REG_GATE_RESYNC_STATE[3:0]: register_read_data[31:0] = gate_resync_state;
       REG_GATE_STATE[3:0]: register_read_data[39:0] = {gate_entry, gate_state};
-      REG_BLOCK_ID[3:0]: register_read_data[19:0] = {4'(TREE_DEPTH), BLOCK_ID_CODE};
+      REG_BLOCK_ID[3:0]: register_read_data[BLOCK_ID_FINAL:0] = {1'b1, 4'(TREE_DEPTH), BLOCK_ID_CODE};
       default: register_read_data = 64'd0;
     endcase
   end
diff -ruN a/rtl/decide.sv b/rtl/decide.sv
--- a/rtl/decide.sv	2026-12-24 23:40:07.427952072 +0000
+++ b/rtl/decide.sv	2026-12-24 23:40:08.632436750 +0000
@@ -31,6 +31,11 @@
   input  logic [63:0] maint_write_data,
   output logic        maint_done,
   output logic [63:0] maint_read_data,
+  output logic [2:0]  meter_select,
+  output logic [15:0] meter_length,
+  output logic        meter_charge,
+  input  logic        meter_on,
+  input  logic        meter_short,
   output logic        decision_valid,
   output logic [47:0] decision_data
 );
@@ -80,6 +85,7 @@
   logic [7:0]  copy_rule;
   logic [7:0]  copy_schedule;
   logic [7:0]  copy_stream;
+  logic [2:0]  copy_meter;
   logic [3:0]  copy_action;
   logic        copy_rtag;
   logic [15:0] copy_sequence;
@@ -96,6 +102,7 @@
         copy_rule <= '0;
         copy_schedule <= '0;
         copy_stream <= '0;
+        copy_meter <= '0;
         copy_action <= '0;
         copy_rtag <= 1'b0;
         copy_sequence <= '0;
@@ -108,6 +115,7 @@
         copy_rule <= match_rule;
         copy_schedule <= match_schedule;
         copy_stream <= match_stream;
+        copy_meter <= match_meter;
         copy_action <= match_action;
         copy_rtag <= match_rtag;
         copy_sequence <= match_sequence;
@@ -440,6 +448,15 @@
   assign oversize = checked && length_limit != '0 && copy_length > length_limit;
   assign checks_pass = !outside_window && !gate_closed && !oversize;
 
+  // meter test, registered by the meter bank at edge 2D + 7 from the copy's index and length
+  logic metered;
+  logic exceeded;
+
+  assign meter_select = copy_meter;
+  assign meter_length = copy_length;
+  assign metered = live && copy_matched && copy_action[ACTION_FORWARD] && checks_pass && meter_on;
+  assign exceeded = metered && meter_short;
+
   // time stamps registered every cycle, so that the age check is two compares against a window of stamps
   logic [14:0] now;
   logic [14:0] oldest;
@@ -526,7 +543,7 @@
   assign duplicate = !restart && behind && seen;
   assign rogue = !restart && !ahead && !behind;
 
-  assign recover = candidate && run && checks_pass;
+  assign recover = candidate && run && checks_pass && !exceeded;
   assign write_state = recover && taken;
 
   always_comb begin
@@ -551,7 +568,7 @@
 
   always_comb begin
     if (matched) begin
-      forward = copy_action[ACTION_FORWARD] && checks_pass && (!recover || taken);
+      forward = copy_action[ACTION_FORWARD] && checks_pass && !exceeded && (!recover || taken);
     end else begin
       forward = default_action[ACTION_FORWARD];
     end
@@ -575,6 +592,8 @@
     decision[VERDICT_RECOVERY] = recover;
     decision[VERDICT_RESTART] = recover && restart;
     decision[VERDICT_RESYNC] = matched && checked && !gate_in_sync;
+    decision[VERDICT_METERED] = metered;
+    decision[VERDICT_EXCEEDED] = exceeded;
   end
 
   always_ff @(posedge clk) begin
@@ -587,6 +606,15 @@
     end
   end
 
+  // a forwarded frame takes its tokens at edge 2D + 9
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      meter_charge <= 1'b0;
+    end else begin
+      meter_charge <= at[2] && metered && forward;
+    end
+  end
+
   // ager, one stream a slot: read at edge 2D + 7, take-any written at edge 2D + 10
   logic        ager_active;
   logic        ager_visit;
diff -ruN a/rtl/meter_bank.sv b/rtl/meter_bank.sv
--- a/rtl/meter_bank.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/meter_bank.sv	2026-12-25 00:09:12.716374364 +0000
@@ -0,0 +1,229 @@
+module meter_bank (
+  input  logic        clk,
+  input  logic        reset,
+  input  logic        test_mode,
+  input  logic [2:0]  meter_select,
+  input  logic [15:0] meter_length,
+  input  logic        meter_charge,
+  output logic        meter_on,
+  output logic        meter_short,
+  input  logic        maint_valid,
+  input  logic        maint_write,
+  input  logic [7:0]  maint_target,
+  input  logic [7:0]  maint_index,
+  input  logic [44:0] maint_write_data,
+  output logic        maint_done,
+  output logic [63:0] maint_read_data
+);
+
+  import chabazite_pkg::*;
+
+  // maintenance access, any cycle
+  logic        maint_act;
+  logic        maint_after;
+  logic [63:0] maint_word;
+  logic [63:0] read_word;
+
+  assign maint_act = maint_valid && maint_target == TARGET_METER && !maint_done && !maint_after && !reset;
+
+  // meters
+  logic [19:0] rate [METERS];
+  logic [23:0] burst [METERS];
+  logic        enable [METERS];
+  logic [31:0] level [METERS];
+  logic        over [METERS];
+  logic [31:0] charged;
+
+  for (genvar meter = 0; meter < METERS; meter++) begin : gen_meter
+    logic        word_load;
+    logic        word_clk;
+    logic [19:0] word_rate;
+    logic [23:0] word_burst;
+    logic        word_enable;
+    logic [31:0] bucket;
+    logic [31:0] full;
+    logic [31:0] sum;
+    logic        excess_negative;
+    logic [31:0] unused_excess;
+    logic        charge;
+
+    assign word_load = maint_act && maint_write && maint_index == 8'(meter);
+
+    clock_gate u_word_cg (
+      .clk(clk),
+      .enable(word_load),
+      .test_enable(test_mode || reset),
+      .gated_clk(word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      if (reset) begin
+        word_rate <= '0;
+        word_burst <= '0;
+        word_enable <= 1'b0;
+      end else begin
+        word_rate <= maint_write_data[METER_BURST_LO-1:0];
+        word_burst <= maint_write_data[METER_BURST_LO+23:METER_BURST_LO];
+        word_enable <= maint_write_data[44];
+      end
+    end
+
+    assign rate[meter] = word_rate;
+    assign burst[meter] = word_burst;
+    assign enable[meter] = word_enable;
+
+    // The limit is taken from the sign of level + rate - full - 1, formed as one three-input
+    // sum beside the refill, so that no compare follows the adder. The level never exceeds
+    // full, so 33 bits hold that sum and 32 bits the refill below the limit.
+    assign full = {word_burst, 8'd0};
+    assign sum = bucket + {12'd0, word_rate};
+    assign {excess_negative, unused_excess} = {1'b0, bucket} + {13'd0, word_rate} + {1'b1, ~full};
+    assign over[meter] = !excess_negative;
+
+    // a meter disabled after its test takes no charge, so that its bucket stays full
+    assign charge = meter_charge && meter_select == 3'(meter) && word_enable;
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        bucket <= '0;
+      end else if (word_load) begin
+        bucket <= {maint_write_data[METER_BURST_LO+23:METER_BURST_LO], 8'd0};
+      end else if (charge) begin
+        bucket <= charged;
+      end else if (over[meter]) begin
+        bucket <= full;
+      end else begin
+        bucket <= sum;
+      end
+    end
+
+    assign level[meter] = bucket;
+  end
+
+  // selected meter
+  logic [31:0] selected_level;
+  logic        selected_load;
+  logic [23:0] write_burst;
+
+  assign selected_level = level[meter_select];
+  assign selected_load = maint_act && maint_write && maint_index == {5'd0, meter_select};
+  assign write_burst = maint_write_data[METER_BURST_LO+23:METER_BURST_LO];
+
+  // test of the selected meter against the whole bytes of its level
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      meter_on <= 1'b0;
+      meter_short <= 1'b0;
+    end else begin
+      meter_on <= enable[meter_select];
+      meter_short <= selected_level[31:8] < {8'd0, meter_length};
+    end
+  end
+
+  // The charge of edge 2D + 9 takes three cycles: the selected meter is held at edge 2D + 7, the sums
+  // are formed by edge 2D + 8, and the bucket takes the result at edge 2D + 9. A meter is charged at most
+  // once a slot, so until the charge its bucket changes only by refill or by a write of its word, which
+  // leaves it at the new burst.
+  logic [31:0] held_level;
+  logic [19:0] held_rate;
+  logic [23:0] held_burst;
+  logic        held_load;
+  logic [23:0] held_write_burst;
+
+  always_ff @(posedge clk) begin
+    held_level <= selected_level;
+    held_rate <= rate[meter_select];
+    held_burst <= burst[meter_select];
+    held_load <= selected_load;
+    held_write_burst <= write_burst;
+  end
+
+  // Three edges after the held level it is min(full, level + 3 x rate). Both level + 3 x rate - 256 x length
+  // and the limit's sign, level + 3 x rate - full - 1, are taken from one carry-save sum of level, rate and
+  // twice the rate, so that each needs one carry chain.
+  logic [34:0] refill_sum;
+  logic [34:0] refill_carry;
+  logic [34:0] debit_sum;
+  logic [34:0] debit_carry;
+  logic [34:0] limit_sum;
+  logic [34:0] limit_carry;
+  logic [34:0] refill_rest;
+  logic [34:0] excess;
+  logic [34:0] refill_level;
+  logic [34:0] refill_rate;
+  logic [34:0] refill_double;
+  logic [34:0] debit_complement;
+  logic [34:0] burst_complement;
+  logic        rewritten;
+  logic [23:0] new_burst;
+  logic [24:0] full_rest;
+
+  assign refill_level = {3'd0, held_level};
+  assign refill_rate = {15'd0, held_rate};
+  assign refill_double = {14'd0, held_rate, 1'b0};
+  assign debit_complement = ~{11'd0, meter_length, 8'd0};
+  assign burst_complement = ~{3'd0, held_burst, 8'd0};
+
+  assign refill_sum = refill_level ^ refill_rate ^ refill_double;
+  assign refill_carry = {(refill_level[33:0] & refill_rate[33:0]) | (refill_level[33:0] & refill_double[33:0])
+                         | (refill_rate[33:0] & refill_double[33:0]), 1'b0};
+  assign debit_sum = refill_sum ^ refill_carry ^ debit_complement;
+  assign debit_carry = {(refill_sum[33:0] & refill_carry[33:0]) | (refill_sum[33:0] & debit_complement[33:0])
+                        | (refill_carry[33:0] & debit_complement[33:0]), 1'b1};
+  assign limit_sum = refill_sum ^ refill_carry ^ burst_complement;
+  assign limit_carry = {(refill_sum[33:0] & refill_carry[33:0]) | (refill_sum[33:0] & burst_complement[33:0])
+                        | (refill_carry[33:0] & burst_complement[33:0]), 1'b0};
+  assign refill_rest = debit_sum + debit_carry;
+  assign excess = limit_sum + limit_carry;
+
+  // a write of the word since the hold leaves the bucket at the new burst before the charge
+  assign rewritten = held_load || selected_load;
+  assign new_burst = selected_load ? write_burst : held_write_burst;
+  assign full_rest = {1'b0, rewritten ? new_burst : held_burst} - {9'd0, meter_length};
+
+  logic        charge_limited;
+  logic        charge_refill_negative;
+  logic [31:0] charge_refill;
+  logic        charge_full_negative;
+  logic [23:0] charge_full;
+
+  always_ff @(posedge clk) begin
+    charge_limited <= rewritten || !excess[34];
+    charge_refill_negative <= refill_rest[34];
+    charge_refill <= refill_rest[31:0];
+    charge_full_negative <= full_rest[24];
+    charge_full <= full_rest[23:0];
+  end
+
+  always_comb begin
+    if (charge_limited) begin
+      charged = charge_full_negative ? 32'd0 : {charge_full, 8'd0};
+    end else begin
+      charged = charge_refill_negative ? 32'd0 : charge_refill;
+    end
+  end
+
+  // words at index 0 to 7, levels at 8 to 15
+  always_comb begin
+    if (maint_index[3]) begin
+      read_word = {32'd0, level[maint_index[2:0]]};
+    end else begin
+      read_word = {enable[maint_index[2:0]], 19'd0, burst[maint_index[2:0]], rate[maint_index[2:0]]};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      maint_done <= 1'b0;
+      maint_after <= 1'b0;
+      maint_word <= '0;
+    end else begin
+      maint_done <= maint_act;
+      maint_after <= maint_done;
+      maint_word <= (maint_act && !maint_write) ? read_word : '0;
+    end
+  end
+
+  assign maint_read_data = maint_word;
+
+endmodule
