module rule_stage #(
  parameter int TREE_DEPTH = 7
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         run,
  input  logic         key_in_valid,
  input  logic         key_in_live,
  input  logic [255:0] key_in_data,
  input  logic         leaf_valid,
  input  logic [31:0]  leaf_word,
  input  logic         maint_valid,
  input  logic         maint_write,
  input  logic [7:0]   maint_target,
  input  logic [7:0]   maint_index,
  input  logic [63:0]  maint_write_data,
  output logic         maint_done,
  output logic [63:0]  maint_read_data,
  output logic         match_valid,
  output logic         match_live,
  output logic         match_matched,
  output logic [1:0]   match_tree,
  output logic [1:0]   match_bank,
  output logic [7:0]   match_rule,
  output logic [7:0]   match_schedule,
  output logic [7:0]   match_stream,
  output logic [2:0]   match_meter,
  output logic [3:0]   match_action,
  output logic         match_rtag,
  output logic [15:0]  match_sequence,
  output logic [15:0]  match_length
);

  import chabazite_pkg::*;

  localparam int BANKS = 4;
  localparam int KEY_WORDS = 7;

  // slot counter in the cycles before edges 2D + 1 (key load) and 2D + 4 (maintenance capture),
  // and in the match cycles of trees 0 and 3
  localparam logic [2:0] KEY_LOAD_SLOT = 3'((2 * TREE_DEPTH) % 5);
  localparam logic [2:0] MAINT_SLOT = 3'((2 * TREE_DEPTH + 3) % 5);
  localparam logic [2:0] FIRST_TREE_SLOT = 3'((2 * TREE_DEPTH + 1) % 5);
  localparam logic [2:0] LAST_TREE_SLOT = 3'((2 * TREE_DEPTH + 4) % 5);
  localparam logic [3:0] TREE_SHIFT = 4'((5 - (2 * TREE_DEPTH + 1) % 5) % 5);

  // slot phase
  logic [2:0] slot;
  logic [2:0] slot_after;
  logic [3:0] tree_after;
  logic       key_load;
  logic       maint_cycle;
  logic       first_tree;
  logic       last_tree;
  logic [1:0] tree;

  slot_counter u_slot (
    .clk(clk),
    .reset(reset),
    .slot(slot)
  );

  always_comb begin
    if (reset || slot == 3'd4) begin
      slot_after = 3'd0;
    end else begin
      slot_after = slot + 3'd1;
    end

    tree_after = {1'b0, slot_after} + TREE_SHIFT;
    if (tree_after >= 4'd5) begin
      tree_after = tree_after - 4'd5;
    end
  end

  // phase flags decoded one cycle early, a reset loads the values of slot 0
  always_ff @(posedge clk) begin
    key_load <= slot_after == KEY_LOAD_SLOT;
    maint_cycle <= slot_after == MAINT_SLOT;
    first_tree <= slot_after == FIRST_TREE_SLOT;
    last_tree <= slot_after == LAST_TREE_SLOT;
    tree <= tree_after[1:0];
  end

  // key register
  logic         key_clk;
  logic         key_valid;
  logic         key_live;
  logic [255:0] key;

  clock_gate u_key_cg (
    .clk(clk),
    .enable(key_load),
    .test_enable(test_mode || reset),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (reset) begin
      key_valid <= 1'b0;
      key <= '0;
    end else begin
      key_valid <= key_in_valid;
      key <= key_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      key_live <= 1'b0;
    end else begin
      key_live <= (key_load ? key_in_live : key_live) && run;
    end
  end

  // The key words have a copy for the west banks (0, 2) and one for the east banks (1, 3),
  // each placed between its two banks. From one register the key crossed half the channel
  // before the compare and took 1.7 ns of the match cycle (run grt-39 at placement). Each copy
  // has a clock gate of its own, which also keeps synthesis from merging the two.
  logic [1:0][32*KEY_WORDS-1:0] match_key;

  for (genvar c = 0; c < 2; c++) begin : gen_key_copy
    logic                     copy_clk;
    logic [32*KEY_WORDS-1:0] words;

    clock_gate u_cg (
      .clk(clk),
      .enable(key_load),
      .test_enable(test_mode || reset),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (reset) begin
        words <= '0;
      end else begin
        words <= key_in_data[32*KEY_WORDS-1:0];
      end
    end

    assign match_key[c] = words;
  end

  // rule indexes alongside the bank reads
  logic        read_valid;
  logic [31:0] read_index;
  logic        rule_valid;
  logic [31:0] rule_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_index <= '0;
      rule_valid <= 1'b0;
      rule_index <= '0;
    end else begin
      read_valid <= leaf_valid;
      read_index <= leaf_word;
      rule_valid <= read_valid;
      rule_index <= read_index;
    end
  end

  // maintenance request
  logic             request_hit;
  logic             busy;
  logic             accept;
  logic             request_clk;
  logic             request_write;
  logic [1:0]       request_bank;
  logic [7:0]       request_address;
  logic [63:0]      request_data;
  logic             request_pending;
  logic             issue;
  logic [BANKS-1:0] access_enable;
  logic [BANKS-1:0] access_write;
  logic             access_captured;
  logic [BANKS-1:0] read_done;
  logic             done_last;

  assign request_hit = maint_valid && maint_target[7:2] == TARGET_RULE_BASE[7:2];
  assign busy = request_pending || access_enable != '0 || access_captured || maint_done || done_last;
  assign accept = request_hit && !busy;
  assign issue = request_pending && slot_after == MAINT_SLOT;

  clock_gate u_request_cg (
    .clk(clk),
    .enable(accept),
    .test_enable(test_mode || reset),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (reset) begin
      request_write <= 1'b0;
      request_bank <= '0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_write <= maint_write;
      request_bank <= maint_target[1:0];
      request_address <= maint_index;
      request_data <= maint_write_data;
    end
  end

  // issue in the maintenance cycle, read word at the bank register one edge after the capture
  always_ff @(posedge clk) begin
    if (reset) begin
      request_pending <= 1'b0;
      access_enable <= '0;
      access_write <= '0;
      access_captured <= 1'b0;
      read_done <= '0;
      maint_done <= 1'b0;
      done_last <= 1'b0;
    end else begin
      request_pending <= accept || (request_pending && !issue);
      for (int b = 0; b < BANKS; b++) begin
        access_enable[b] <= issue && request_bank == 2'(b);
        access_write[b] <= issue && request_bank == 2'(b) && request_write;
        read_done[b] <= access_captured && request_bank == 2'(b) && !request_write;
      end
      access_captured <= access_enable != '0;
      maint_done <= access_captured;
      done_last <= maint_done;
    end
  end

  // rule banks and prefix matchers
  logic [BANKS-1:0][63:0] rule_word;
  logic [BANKS-1:0]       hit;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] read_data;
    logic [31:0] prefix;
    logic [5:0]  length;
    logic [KEY_WORDS-1:0] word_select;
    logic [31:0] selected;
    logic [31:0] mask;

    assign enable = maint_cycle ? access_enable[b] : leaf_valid;
    assign address = maint_cycle ? request_address : leaf_word[8*b +: 8];

    // a write issued just before a reset edge would otherwise land while the domain is in reset
    assign write = access_write[b] && !reset;

    sram_1p_256x64 u_ram (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(address),
      .write_data(request_data),
      .read_data(read_data)
    );

    // rule word straight from the macro pins, no reset to keep the path free of logic
    always_ff @(posedge clk) begin
      rule_word[b] <= read_data;
    end

    // the key word select alone is decoded ahead of its flops, which takes the decode out of the match cycle
    always_ff @(posedge clk) begin
      for (int w = 0; w < KEY_WORDS; w++) begin
        word_select[w] <= read_data[RULE_SCHEDULE_LO-1:RULE_WORD_LO] == 3'(w);
      end
    end

    assign prefix = rule_word[b][31:0];
    assign length = rule_word[b][RULE_WORD_LO-1:RULE_LENGTH_LO];

    for (genvar i = 0; i < 32; i++) begin : gen_mask
      assign mask[i] = length > 6'(31 - i);
    end

    always_comb begin
      selected = '0;
      for (int w = 0; w < KEY_WORDS; w++) begin
        selected = selected | ({32{word_select[w]}} & match_key[b % 2][32*w +: 32]);
      end
    end

    // key word 7 sets no select bit
    assign hit[b] = rule_valid && word_select != '0 && length <= 6'd32 && ((selected ^ prefix) & mask) == '0;
  end

  // first match, trees in order, banks in order within a tree
  logic [BANKS-1:0] first_hit;
  logic             tree_hit;
  logic [1:0]       hit_bank;
  logic [7:0]       hit_rule;
  logic [22:0]      hit_fields;
  logic [35:0]      running;
  logic [35:0]      merged;
  logic [64*BANKS-1:0] rule_bits;

  assign rule_bits = rule_word;

  always_comb begin
    first_hit[0] = hit[0];
    first_hit[1] = hit[1] && !hit[0];
    first_hit[2] = hit[2] && hit[1:0] == '0;
    first_hit[3] = hit[3] && hit[2:0] == '0;
    tree_hit = hit != '0;
    hit_bank = {first_hit[2] || first_hit[3], first_hit[1] || first_hit[3]};

    hit_rule = '0;
    hit_fields = '0;
    for (int b = 0; b < BANKS; b++) begin
      hit_rule = hit_rule | ({8{first_hit[b]}} & rule_index[8*b +: 8]);
      hit_fields = hit_fields | ({23{first_hit[b]}} & rule_bits[64*b+RULE_SCHEDULE_LO +: 64-RULE_SCHEDULE_LO]);
    end

    if (running[35] && !first_tree) begin
      merged = running;
    end else begin
      merged = {tree_hit, {2{tree_hit}} & tree, hit_bank, hit_rule, hit_fields};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= '0;
    end else begin
      running <= merged;
    end
  end

  // match bundle, held for the next slot. It takes the running match and the key of the
  // same edge, so it is an enable flop; behind a clock gate, zero-delay simulation would
  // load it after running and the key register have moved on.
  always_ff @(posedge clk) begin
    if (last_tree || reset) begin
      if (reset) begin
        match_valid <= 1'b0;
        match_matched <= 1'b0;
        match_tree <= '0;
        match_bank <= '0;
        match_rule <= '0;
        match_action <= '0;
        match_meter <= '0;
        match_stream <= '0;
        match_schedule <= '0;
        match_rtag <= 1'b0;
        match_sequence <= '0;
        match_length <= '0;
      end else begin
        match_valid <= key_valid;
        match_matched <= merged[35];
        match_tree <= merged[34:33];
        match_bank <= merged[32:31];
        match_rule <= merged[30:23];
        match_action <= merged[22:19];
        match_meter <= merged[18:16];
        match_stream <= merged[15:8];
        match_schedule <= merged[7:0];
        match_rtag <= key[RTAG_PRESENT_BIT];
        match_sequence <= key[239:224];
        match_length <= key[255:240];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      match_live <= 1'b0;
    end else begin
      match_live <= (last_tree ? key_live : match_live) && run;
    end
  end

  // read data only in the done cycle, since the top ORs every unit
  always_comb begin
    maint_read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      maint_read_data = maint_read_data | ({64{read_done[b]}} & rule_word[b]);
    end
  end

endmodule
