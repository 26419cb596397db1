module chabazite #(
  parameter int TREE_DEPTH = 7,
  parameter logic [3:0] RING_NODE = 4'd1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [255:0] hdr_data,
  input  logic [79:0]  ptp_time,
  output logic         verdict_valid,
  output logic [47:0]  verdict_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int LAST_LEVEL = TREE_DEPTH - 1;

  // resets
  logic core_reset;
  logic ring_reset;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .reset(ring_reset)
  );

  // chains are stitched after placement
  assign scan_out = 9'd0;

  // configuration registers
  logic        run;
  logic        gate_enable;
  logic [3:0]  default_action;
  logic [19:0] week_offset;
  logic        week_offset_written;
  logic [14:0] recovery_timeout;
  logic [47:0] gate_base_seconds;
  logic [31:0] gate_base_ns;
  logic [31:0] gate_cycle_time;
  logic [8:0]  gate_list_length;
  logic [31:0] gate_resync_state;
  logic        gate_commit;

  // maintenance bus from the configuration port, relayed through channels S, R and T
  localparam int T_UNITS = TREE_DEPTH;

  logic        maint_valid;
  logic        maint_write;
  logic [7:0]  maint_target;
  logic [7:0]  maint_index;
  logic [63:0] maint_write_data;
  logic        maint_done;
  logic [63:0] maint_read_data;

  logic        s_valid;
  logic        s_write;
  logic [7:0]  s_target;
  logic [7:0]  s_index;
  logic [63:0] s_write_data;
  logic [1:0]  s_done;
  logic [63:0] s_read_data [2];

  logic        r_valid;
  logic        r_write;
  logic [7:0]  r_target;
  logic [7:0]  r_index;
  logic [63:0] r_write_data;
  logic [0:0]  r_done;
  logic [63:0] r_read_data [1];

  logic        t_valid;
  logic        t_write;
  logic [7:0]  t_target;
  logic [7:0]  t_index;
  logic [63:0] t_write_data;
  logic [T_UNITS-1:0] t_done;
  logic [63:0] t_read_data [T_UNITS];

  logic        s_to_r_valid;
  logic        s_to_r_write;
  logic [7:0]  s_to_r_target;
  logic [7:0]  s_to_r_index;
  logic [63:0] s_to_r_write_data;
  logic        r_to_s_done;
  logic [63:0] r_to_s_read_data;

  logic        r_to_t_valid;
  logic        r_to_t_write;
  logic [7:0]  r_to_t_target;
  logic [7:0]  r_to_t_index;
  logic [63:0] r_to_t_write_data;
  logic        t_to_r_done;
  logic [63:0] t_to_r_read_data;

  maint_relay #(
    .UNITS(2)
  ) u_relay_s (
    .clk(core_clk),
    .reset(core_reset),
    .in_valid(maint_valid),
    .in_write(maint_write),
    .in_target(maint_target),
    .in_index(maint_index),
    .in_write_data(maint_write_data),
    .in_done(maint_done),
    .in_read_data(maint_read_data),
    .out_valid(s_to_r_valid),
    .out_write(s_to_r_write),
    .out_target(s_to_r_target),
    .out_index(s_to_r_index),
    .out_write_data(s_to_r_write_data),
    .out_done(r_to_s_done),
    .out_read_data(r_to_s_read_data),
    .unit_valid(s_valid),
    .unit_done(s_done),
    .unit_read_data(s_read_data)
  );

  assign s_write = s_to_r_write;
  assign s_target = s_to_r_target;
  assign s_index = s_to_r_index;
  assign s_write_data = s_to_r_write_data;

  maint_relay #(
    .UNITS(1)
  ) u_relay_r (
    .clk(core_clk),
    .reset(core_reset),
    .in_valid(s_to_r_valid),
    .in_write(s_to_r_write),
    .in_target(s_to_r_target),
    .in_index(s_to_r_index),
    .in_write_data(s_to_r_write_data),
    .in_done(r_to_s_done),
    .in_read_data(r_to_s_read_data),
    .out_valid(r_to_t_valid),
    .out_write(r_to_t_write),
    .out_target(r_to_t_target),
    .out_index(r_to_t_index),
    .out_write_data(r_to_t_write_data),
    .out_done(t_to_r_done),
    .out_read_data(t_to_r_read_data),
    .unit_valid(r_valid),
    .unit_done(r_done),
    .unit_read_data(r_read_data)
  );

  assign r_write = r_to_t_write;
  assign r_target = r_to_t_target;
  assign r_index = r_to_t_index;
  assign r_write_data = r_to_t_write_data;

  // the last relay has nothing beyond it, so its outgoing copy feeds only its own units
  maint_relay #(
    .UNITS(T_UNITS)
  ) u_relay_t (
    .clk(core_clk),
    .reset(core_reset),
    .in_valid(r_to_t_valid),
    .in_write(r_to_t_write),
    .in_target(r_to_t_target),
    .in_index(r_to_t_index),
    .in_write_data(r_to_t_write_data),
    .in_done(t_to_r_done),
    .in_read_data(t_to_r_read_data),
    .out_valid(),
    .out_write(t_write),
    .out_target(t_target),
    .out_index(t_index),
    .out_write_data(t_write_data),
    .out_done(1'b0),
    .out_read_data(64'd0),
    .unit_valid(t_valid),
    .unit_done(t_done),
    .unit_read_data(t_read_data)
  );

  // time
  logic [79:0] ptp_q;
  logic [19:0] week_time;
  logic        time_valid;
  logic [14:0] time_stamp;

  time_of_week u_time (
    .clk(core_clk),
    .reset(core_reset),
    .ptp_time(ptp_time),
    .week_offset(week_offset),
    .week_offset_written(week_offset_written),
    .ptp_q(ptp_q),
    .week_time(week_time),
    .time_valid(time_valid),
    .time_stamp(time_stamp)
  );

  // gate control list
  logic [31:0] gate_state;
  logic        gate_in_sync;
  logic [7:0]  gate_entry;

  gate_list u_gate (
    .clk(core_clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .ptp_q(ptp_q),
    .gate_enable(gate_enable),
    .gate_base_seconds(gate_base_seconds),
    .gate_base_ns(gate_base_ns),
    .gate_cycle_time(gate_cycle_time),
    .gate_list_length(gate_list_length),
    .gate_resync_state(gate_resync_state),
    .gate_commit(gate_commit),
    .maint_valid(s_valid),
    .maint_write(s_write),
    .maint_target(s_target),
    .maint_index(s_index),
    .maint_write_data(s_write_data),
    .maint_done(s_done[0]),
    .maint_read_data(s_read_data[0]),
    .gate_state(gate_state),
    .gate_in_sync(gate_in_sync),
    .gate_entry(gate_entry)
  );

  // ring crossing
  logic        request;
  logic        request_write;
  logic [7:0]  request_target;
  logic [15:0] request_index;
  logic [63:0] request_data;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [63:0] acknowledge_data;
  logic        core_reset_state;

  ring_node #(
    .RING_NODE(RING_NODE)
  ) u_ring (
    .clk(ring_clk),
    .reset(ring_reset),
    .core_reset(core_reset_state),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(request),
    .request_write(request_write),
    .request_target(request_target),
    .request_index(request_index),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_error(acknowledge_error),
    .acknowledge_data(acknowledge_data)
  );

  config_port #(
    .TREE_DEPTH(TREE_DEPTH)
  ) u_config (
    .clk(core_clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .request(request),
    .request_write(request_write),
    .request_target(request_target),
    .request_index(request_index),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_error(acknowledge_error),
    .acknowledge_data(acknowledge_data),
    .core_reset_state(core_reset_state),
    .time_valid(time_valid),
    .gate_in_sync(gate_in_sync),
    .gate_state(gate_state),
    .gate_entry(gate_entry),
    .run(run),
    .gate_enable(gate_enable),
    .default_action(default_action),
    .week_offset(week_offset),
    .week_offset_written(week_offset_written),
    .recovery_timeout(recovery_timeout),
    .gate_base_seconds(gate_base_seconds),
    .gate_base_ns(gate_base_ns),
    .gate_cycle_time(gate_cycle_time),
    .gate_list_length(gate_list_length),
    .gate_resync_state(gate_resync_state),
    .gate_commit(gate_commit),
    .maint_valid(maint_valid),
    .maint_write(maint_write),
    .maint_target(maint_target),
    .maint_index(maint_index),
    .maint_write_data(maint_write_data),
    .maint_done(maint_done),
    .maint_read_data(maint_read_data)
  );

  // header input
  logic         head_valid;
  logic         head_live;
  logic [255:0] head_data;

  input_stage u_input (
    .clk(core_clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .run(run),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .head_valid(head_valid),
    .head_live(head_live),
    .head_data(head_data)
  );

  // tree walk, stage 1 holds levels 0 and 1
  logic         key_valid [1:LAST_LEVEL];
  logic         key_live [1:LAST_LEVEL];
  logic [255:0] key_data [1:LAST_LEVEL];
  logic         walk_active [1:LAST_LEVEL];
  logic         walk_leaf [1:LAST_LEVEL];
  logic [7:0]   walk_index [1:LAST_LEVEL];

  tree_top u_tree (
    .clk(core_clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .run(run),
    .head_valid(head_valid),
    .head_live(head_live),
    .head_data(head_data),
    .maint_valid(t_valid),
    .maint_write(t_write),
    .maint_target(t_target),
    .maint_index(t_index),
    .maint_write_data(t_write_data),
    .maint_done(t_done[0]),
    .maint_read_data(t_read_data[0]),
    .key_valid(key_valid[1]),
    .key_live(key_live[1]),
    .key_data(key_data[1]),
    .walk_active(walk_active[1]),
    .walk_leaf(walk_leaf[1]),
    .walk_index(walk_index[1])
  );

  for (genvar level = 2; level <= LAST_LEVEL; level++) begin : gen_level
    tree_level #(
      .TREE_DEPTH(TREE_DEPTH),
      .LEVEL(level)
    ) u_level (
      .clk(core_clk),
      .reset(core_reset),
      .test_mode(test_mode),
      .run(run),
      .key_in_valid(key_valid[level-1]),
      .key_in_live(key_live[level-1]),
      .key_in_data(key_data[level-1]),
      .walk_in_active(walk_active[level-1]),
      .walk_in_leaf(walk_leaf[level-1]),
      .walk_in_index(walk_index[level-1]),
      .maint_valid(t_valid),
      .maint_write(t_write),
      .maint_target(t_target),
      .maint_index(t_index),
      .maint_write_data(t_write_data),
      .maint_done(t_done[level-1]),
      .maint_read_data(t_read_data[level-1]),
      .key_valid(key_valid[level]),
      .key_live(key_live[level]),
      .key_data(key_data[level]),
      .walk_active(walk_active[level]),
      .walk_leaf(walk_leaf[level]),
      .walk_index(walk_index[level])
    );
  end

  // leaf table
  logic        leaf_valid;
  logic [31:0] leaf_word;

  leaf_stage #(
    .TREE_DEPTH(TREE_DEPTH)
  ) u_leaf (
    .clk(core_clk),
    .reset(core_reset),
    .walk_active(walk_active[LAST_LEVEL]),
    .walk_index(walk_index[LAST_LEVEL]),
    .maint_valid(t_valid),
    .maint_write(t_write),
    .maint_target(t_target),
    .maint_index(t_index),
    .maint_write_data(t_write_data),
    .maint_done(t_done[TREE_DEPTH-1]),
    .maint_read_data(t_read_data[TREE_DEPTH-1]),
    .leaf_valid(leaf_valid),
    .leaf_word(leaf_word)
  );

  // rule banks and first match
  logic        match_valid;
  logic        match_live;
  logic        match_matched;
  logic [1:0]  match_tree;
  logic [1:0]  match_bank;
  logic [7:0]  match_rule;
  logic [7:0]  match_schedule;
  logic [7:0]  match_stream;
  logic [2:0]  match_meter;
  logic [3:0]  match_action;
  logic        match_rtag;
  logic [15:0] match_sequence;
  logic [15:0] match_length;

  rule_stage #(
    .TREE_DEPTH(TREE_DEPTH)
  ) u_rule (
    .clk(core_clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .run(run),
    .key_in_valid(key_valid[LAST_LEVEL]),
    .key_in_live(key_live[LAST_LEVEL]),
    .key_in_data(key_data[LAST_LEVEL]),
    .leaf_valid(leaf_valid),
    .leaf_word(leaf_word),
    .maint_valid(r_valid),
    .maint_write(r_write),
    .maint_target(r_target),
    .maint_index(r_index),
    .maint_write_data(r_write_data),
    .maint_done(r_done[0]),
    .maint_read_data(r_read_data[0]),
    .match_valid(match_valid),
    .match_live(match_live),
    .match_matched(match_matched),
    .match_tree(match_tree),
    .match_bank(match_bank),
    .match_rule(match_rule),
    .match_schedule(match_schedule),
    .match_stream(match_stream),
    .match_meter(match_meter),
    .match_action(match_action),
    .match_rtag(match_rtag),
    .match_sequence(match_sequence),
    .match_length(match_length)
  );

  // window, gate, size and sequence recovery
  logic        decision_valid;
  logic [47:0] decision_data;

  decide #(
    .TREE_DEPTH(TREE_DEPTH)
  ) u_decide (
    .clk(core_clk),
    .reset(core_reset),
    .test_mode(test_mode),
    .run(run),
    .match_valid(match_valid),
    .match_live(match_live),
    .match_matched(match_matched),
    .match_tree(match_tree),
    .match_bank(match_bank),
    .match_rule(match_rule),
    .match_schedule(match_schedule),
    .match_stream(match_stream),
    .match_meter(match_meter),
    .match_action(match_action),
    .match_rtag(match_rtag),
    .match_sequence(match_sequence),
    .match_length(match_length),
    .week_time(week_time),
    .gate_state(gate_state),
    .gate_in_sync(gate_in_sync),
    .time_stamp(time_stamp),
    .default_action(default_action),
    .recovery_timeout(recovery_timeout),
    .maint_valid(s_valid),
    .maint_write(s_write),
    .maint_target(s_target),
    .maint_index(s_index),
    .maint_write_data(s_write_data),
    .maint_done(s_done[1]),
    .maint_read_data(s_read_data[1]),
    .decision_valid(decision_valid),
    .decision_data(decision_data)
  );

  verdict_stage u_verdict (
    .clk(core_clk),
    .reset(core_reset),
    .decision_valid(decision_valid),
    .decision_data(decision_data),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data)
  );

endmodule
