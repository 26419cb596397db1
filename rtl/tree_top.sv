module tree_top (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         run,
  input  logic         head_valid,
  input  logic         head_live,
  input  logic [255:0] head_data,
  input  logic         maint_valid,
  input  logic         maint_write,
  input  logic [7:0]   maint_target,
  input  logic [7:0]   maint_index,
  input  logic [63:0]  maint_write_data,
  output logic         maint_done,
  output logic [63:0]  maint_read_data,
  output logic         key_valid,
  output logic         key_live,
  output logic [255:0] key_data,
  output logic         walk_active,
  output logic         walk_leaf,
  output logic [7:0]   walk_index
);

  import chabazite_pkg::*;

  localparam int TREES = 4;
  localparam int NODES = 3;
  localparam int FIELDS = 14;

  function automatic logic [FIELDS-1:0] field_one_hot(input logic [3:0] field);
    field_one_hot = '0;
    for (int f = 0; f < FIELDS; f++) begin
      field_one_hot[f] = field == 4'(f);
    end
  endfunction

  function automatic logic [3:0] condition_one_hot(input logic [1:0] condition);
    condition_one_hot = 4'b0001 << condition;
  endfunction

  logic [2:0] slot;

  slot_counter u_slot (
    .clk(clk),
    .reset(reset),
    .slot(slot)
  );

  // key register, loaded at edge 1
  logic key_load;
  logic key_clk;

  assign key_load = slot == 3'd0;

  clock_gate u_key_cg (
    .clk(clk),
    .enable(key_load),
    .test_enable(test_mode || reset),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (reset) begin
      key_data <= '0;
    end else begin
      key_data <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      key_valid <= 1'b0;
      key_live <= 1'b0;
    end else begin
      if (key_load) begin
        key_valid <= head_valid;
      end
      key_live <= (key_load ? head_live : key_live) && run;
    end
  end

  // maintenance access, any cycle
  logic maint_act;
  logic maint_after;
  logic [47:0] maint_word;
  logic [47:0] read_word;

  assign maint_act = maint_valid && maint_target == TARGET_TREE_FLOPS && !maint_done && !maint_after && !reset;

  // node registers, table content without reset
  logic [47:0] node_word [TREES][NODES];

  for (genvar tree = 0; tree < TREES; tree++) begin : gen_tree
    for (genvar node = 0; node < NODES; node++) begin : gen_node
      logic        node_load;
      logic        node_clk;
      logic [47:0] word;

      assign node_load = maint_act && maint_write && maint_index == 8'(4 * tree + node);

      clock_gate u_node_cg (
        .clk(clk),
        .enable(node_load),
        .test_enable(test_mode),
        .gated_clk(node_clk)
      );

      always_ff @(posedge node_clk) begin
        word <= maint_write_data[47:0];
      end

      assign node_word[tree][node] = word;
    end
  end

  always_comb begin
    read_word = '0;
    for (int tree = 0; tree < TREES; tree++) begin
      for (int node = 0; node < NODES; node++) begin
        read_word = read_word | ({48{maint_index[3:0] == 4'(4 * tree + node)}} & node_word[tree][node]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      maint_done <= 1'b0;
      maint_after <= 1'b0;
      maint_word <= '0;
    end else begin
      maint_done <= maint_act;
      maint_after <= maint_done;
      maint_word <= (maint_act && !maint_write) ? read_word : '0;
    end
  end

  assign maint_read_data = {16'd0, maint_word};

  // tree t is walked in the cycle in which the counter is t + 1
  logic [TREES-1:0] tree_next;
  logic             walking;

  always_comb begin
    for (int tree = 0; tree < TREES; tree++) begin
      tree_next[tree] = slot == 3'(tree);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
    end else begin
      walking <= |tree_next;
    end
  end

  // nodes of the next tree, registered with field and condition decoded one-hot;
  // a node write therefore reaches the walks one cycle after it
  logic [47:0]       next_word [NODES];
  logic [FIELDS-1:0] current_field [NODES];
  logic [3:0]        current_condition [NODES];
  logic [15:0]       current_operand [NODES];
  logic [7:0]        current_left [NODES];
  logic [7:0]        current_right [NODES];
  logic              current_left_leaf [NODES];
  logic              current_right_leaf [NODES];

  always_comb begin
    for (int node = 0; node < NODES; node++) begin
      next_word[node] = '0;
      for (int tree = 0; tree < TREES; tree++) begin
        next_word[node] = next_word[node] | ({48{tree_next[tree]}} & node_word[tree][node]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int node = 0; node < NODES; node++) begin
      if (reset) begin
        current_field[node] <= '0;
        current_condition[node] <= '0;
        current_operand[node] <= '0;
        current_left[node] <= '0;
        current_right[node] <= '0;
        current_left_leaf[node] <= 1'b0;
        current_right_leaf[node] <= 1'b0;
      end else begin
        current_field[node] <= field_one_hot(next_word[node][NODE_FIELD_HI:NODE_FIELD_LO]);
        current_condition[node] <= condition_one_hot(next_word[node][NODE_CONDITION_HI:NODE_CONDITION_LO]);
        current_operand[node] <= next_word[node][NODE_OPERAND_HI:NODE_OPERAND_LO];
        current_left[node] <= next_word[node][NODE_LEFT_HI:NODE_LEFT_LO];
        current_right[node] <= next_word[node][NODE_RIGHT_HI:NODE_RIGHT_LO];
        current_left_leaf[node] <= next_word[node][NODE_LEFT_LEAF];
        current_right_leaf[node] <= next_word[node][NODE_RIGHT_LEAF];
      end
    end
  end

  // root and both level-1 nodes compared at once
  logic [NODES-1:0] go_right;

  for (genvar node = 0; node < NODES; node++) begin : gen_compare
    logic [15:0] value;
    logic [15:0] operand;
    logic        greater_equal;
    logic        equal;
    logic        any_common;

    always_comb begin
      value = '0;
      for (int f = 0; f < FIELDS; f++) begin
        value = value | ({16{current_field[node][f]}} & key_data[16*f +: 16]);
      end
    end

    assign operand = current_operand[node];
    assign greater_equal = value >= operand;
    assign equal = value == operand;
    assign any_common = |(value & operand);

    assign go_right[node] = (current_condition[node][0] && greater_equal)
                         || (current_condition[node][1] && equal)
                         || (current_condition[node][2] && any_common)
                         || current_condition[node][3];
  end

  // children of each side, the root's leaf flags taking precedence
  logic       left_leaf;
  logic       right_leaf;
  logic [7:0] left_index;
  logic [7:0] right_index;

  always_comb begin
    if (current_left_leaf[0]) begin
      left_leaf = 1'b1;
      left_index = current_left[0];
    end else if (go_right[1]) begin
      left_leaf = current_right_leaf[1];
      left_index = current_right[1];
    end else begin
      left_leaf = current_left_leaf[1];
      left_index = current_left[1];
    end

    if (current_right_leaf[0]) begin
      right_leaf = 1'b1;
      right_index = current_right[0];
    end else if (go_right[2]) begin
      right_leaf = current_right_leaf[2];
      right_index = current_right[2];
    end else begin
      right_leaf = current_left_leaf[2];
      right_index = current_left[2];
    end
  end

  // walk presented to level 2
  assign walk_active = key_live && walking;
  assign walk_leaf = go_right[0] ? right_leaf : left_leaf;
  assign walk_index = go_right[0] ? right_index : left_index;

endmodule
