module config_port #(
  parameter int TREE_DEPTH = 7
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_target,
  input  logic [15:0] request_index,
  input  logic [63:0] request_data,
  output logic        acknowledge,
  output logic        acknowledge_error,
  output logic [63:0] acknowledge_data,
  output logic        core_reset_state,
  input  logic        time_valid,
  input  logic        gate_in_sync,
  input  logic [31:0] gate_state,
  input  logic [7:0]  gate_entry,
  output logic        run,
  output logic        gate_enable,
  output logic [3:0]  default_action,
  output logic [19:0] week_offset,
  output logic        week_offset_written,
  output logic [14:0] recovery_timeout,
  output logic [47:0] gate_base_seconds,
  output logic [31:0] gate_base_ns,
  output logic [31:0] gate_cycle_time,
  output logic [8:0]  gate_list_length,
  output logic [31:0] gate_resync_state,
  output logic        gate_commit,
  output logic        maint_valid,
  output logic        maint_write,
  output logic [7:0]  maint_target,
  output logic [7:0]  maint_index,
  output logic [63:0] maint_write_data,
  input  logic        maint_done,
  input  logic [63:0] maint_read_data
);

  import chabazite_pkg::*;

  localparam logic [7:0] FIRST_LEVEL_TARGET = TARGET_LEVEL_BASE + 8'd2;
  localparam logic [7:0] LAST_LEVEL_TARGET = TARGET_LEVEL_BASE + 8'(TREE_DEPTH - 1);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    ACCESS,
    ANSWER
  } state_t;

  state_t state;

  // reset state for the ring node, held for nine cycles after the reset: a reset of the
  // shortest length, three cycles, then shows for twelve (80.6 ns), so a ring clock edge
  // captures it with more than a period to spare at the ring clock's 3 % uncertainty
  logic [3:0] reset_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_hold <= 4'd9;
      core_reset_state <= 1'b1;
    end else begin
      if (reset_hold != 4'd0) begin
        reset_hold <= reset_hold - 4'd1;
      end
      core_reset_state <= reset_hold != 4'd0;
    end
  end

  // request crossing
  logic request_sync;
  logic request_previous;
  logic request_rise;
  logic request_stale;

  sync_2ff u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // A request already high when reset ends shows no rising edge and is stale. The ring
  // node sees a core reset up to about 15 cycles after it starts, and a request that it
  // raised before then reaches the core after a short reset has ended; the node answers
  // it with error, so for 20 cycles after reset any request is stale too. The node raises
  // no new request until well after that.
  logic [4:0] stale_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      stale_count <= 5'd20;
      request_previous <= 1'b1;
    end else begin
      if (stale_count != 5'd0) begin
        stale_count <= stale_count - 5'd1;
      end
      request_previous <= request_sync || stale_count != 5'd0;
    end
  end

  assign request_rise = state == IDLE && request_sync && !request_previous;
  assign request_stale = !reset && state == IDLE && request_sync && request_previous;

  // own copy of the request
  logic        copy_clk;
  logic        copy_write;
  logic [7:0]  copy_target;
  logic [15:0] copy_index;
  logic [63:0] copy_data;

  clock_gate u_copy_cg (
    .clk(clk),
    .enable(request_rise),
    .test_enable(test_mode || reset),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (reset) begin
      copy_write <= 1'b0;
      copy_target <= 8'd0;
      copy_index <= 16'd0;
      copy_data <= 64'd0;
    end else begin
      copy_write <= request_write;
      copy_target <= request_target;
      copy_index <= request_index;
      copy_data <= request_data;
    end
  end

  assign maint_write = copy_write;
  assign maint_target = copy_target;
  assign maint_index = copy_index[7:0];
  assign maint_write_data = copy_data;

  // target and index check
  logic table_index_ok;
  logic access_ok;
  logic register_access;

  always_comb begin
    table_index_ok = copy_index[15:8] == 8'd0;
    if (copy_target == TARGET_REGISTERS) begin
      access_ok = copy_index <= REG_BLOCK_ID;
    end else if (copy_target == TARGET_TREE_FLOPS) begin
      access_ok = copy_index[15:4] == 12'd0 && copy_index[1:0] != 2'b11;
    end else if (copy_target >= FIRST_LEVEL_TARGET && copy_target <= LAST_LEVEL_TARGET) begin
      access_ok = table_index_ok;
    end else if (copy_target >= TARGET_LEAF && copy_target <= TARGET_GATE_LIST) begin
      access_ok = table_index_ok;
    end else if (copy_target >= TARGET_STATE && copy_target <= TARGET_DISCARDED) begin
      access_ok = table_index_ok;
    end else begin
      access_ok = 1'b0;
    end
  end

  assign register_access = copy_target == TARGET_REGISTERS;

  // register writes
  logic        register_write;
  logic [15:0] write_select;

  assign register_write = state == CHECK && access_ok && register_access && copy_write;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      write_select[index] = register_write && copy_index[3:0] == 4'(index);
    end
  end

  // two bits, cheaper as plain enable flops than behind a clock gate
  logic control_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      control_enable <= 1'b0;
      gate_enable <= 1'b0;
    end else if (write_select[REG_CONTROL[3:0]]) begin
      control_enable <= copy_data[0];
      gate_enable <= copy_data[1];
    end
  end

  logic default_action_clk;

  clock_gate u_default_action_cg (
    .clk(clk),
    .enable(write_select[REG_DEFAULT_ACTION[3:0]]),
    .test_enable(test_mode || reset),
    .gated_clk(default_action_clk)
  );

  always_ff @(posedge default_action_clk) begin
    if (reset) begin
      default_action <= 4'd0;
    end else begin
      default_action <= copy_data[3:0];
    end
  end

  logic week_offset_clk;

  clock_gate u_week_offset_cg (
    .clk(clk),
    .enable(write_select[REG_WEEK_OFFSET[3:0]]),
    .test_enable(test_mode || reset),
    .gated_clk(week_offset_clk)
  );

  always_ff @(posedge week_offset_clk) begin
    if (reset) begin
      week_offset <= 20'd0;
    end else begin
      week_offset <= copy_data[19:0];
    end
  end

  logic recovery_timeout_clk;

  clock_gate u_recovery_timeout_cg (
    .clk(clk),
    .enable(write_select[REG_RECOVERY_TIMEOUT[3:0]]),
    .test_enable(test_mode || reset),
    .gated_clk(recovery_timeout_clk)
  );

  always_ff @(posedge recovery_timeout_clk) begin
    if (reset) begin
      recovery_timeout <= 15'd0;
    end else begin
      recovery_timeout <= copy_data[14:0];
    end
  end

  logic base_seconds_clk;

  clock_gate u_base_seconds_cg (
    .clk(clk),
    .enable(write_select[REG_GATE_BASE_SECONDS[3:0]]),
    .test_enable(test_mode || reset),
    .gated_clk(base_seconds_clk)
  );

  always_ff @(posedge base_seconds_clk) begin
    if (reset) begin
      gate_base_seconds <= 48'd0;
    end else begin
      gate_base_seconds <= copy_data[47:0];
    end
  end

  logic base_ns_clk;

  clock_gate u_base_ns_cg (
    .clk(clk),
    .enable(write_select[REG_GATE_BASE_NS[3:0]]),
    .test_enable(test_mode || reset),
    .gated_clk(base_ns_clk)
  );

  always_ff @(posedge base_ns_clk) begin
    if (reset) begin
      gate_base_ns <= 32'd0;
    end else begin
      gate_base_ns <= copy_data[31:0];
    end
  end

  logic cycle_time_clk;

  clock_gate u_cycle_time_cg (
    .clk(clk),
    .enable(write_select[REG_GATE_CYCLE_TIME[3:0]]),
    .test_enable(test_mode || reset),
    .gated_clk(cycle_time_clk)
  );

  always_ff @(posedge cycle_time_clk) begin
    if (reset) begin
      gate_cycle_time <= 32'd0;
    end else begin
      gate_cycle_time <= copy_data[31:0];
    end
  end

  logic list_length_clk;

  clock_gate u_list_length_cg (
    .clk(clk),
    .enable(write_select[REG_GATE_LIST_LENGTH[3:0]]),
    .test_enable(test_mode || reset),
    .gated_clk(list_length_clk)
  );

  always_ff @(posedge list_length_clk) begin
    if (reset) begin
      gate_list_length <= 9'd0;
    end else begin
      gate_list_length <= copy_data[8:0];
    end
  end

  logic resync_state_clk;

  clock_gate u_resync_state_cg (
    .clk(clk),
    .enable(write_select[REG_GATE_RESYNC_STATE[3:0]]),
    .test_enable(test_mode || reset),
    .gated_clk(resync_state_clk)
  );

  always_ff @(posedge resync_state_clk) begin
    if (reset) begin
      gate_resync_state <= 32'd0;
    end else begin
      gate_resync_state <= copy_data[31:0];
    end
  end

  // one-cycle strobes to the time and gate units
  always_ff @(posedge clk) begin
    if (reset) begin
      week_offset_written <= 1'b0;
      gate_commit <= 1'b0;
    end else begin
      week_offset_written <= write_select[REG_WEEK_OFFSET[3:0]];
      gate_commit <= write_select[REG_GATE_COMMIT[3:0]] && copy_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
    end else begin
      run <= control_enable && time_valid;
    end
  end

  // register reads
  logic [63:0] register_read_data;

  always_comb begin
    register_read_data = 64'd0;
    case (copy_index[3:0])
      REG_CONTROL[3:0]: register_read_data[1:0] = {gate_enable, control_enable};
      REG_STATUS[3:0]: register_read_data[2:0] = {run, gate_in_sync, time_valid};
      REG_DEFAULT_ACTION[3:0]: register_read_data[3:0] = default_action;
      REG_WEEK_OFFSET[3:0]: register_read_data[19:0] = week_offset;
      REG_RECOVERY_TIMEOUT[3:0]: register_read_data[14:0] = recovery_timeout;
      REG_GATE_BASE_SECONDS[3:0]: register_read_data[47:0] = gate_base_seconds;
      REG_GATE_BASE_NS[3:0]: register_read_data[31:0] = gate_base_ns;
      REG_GATE_CYCLE_TIME[3:0]: register_read_data[31:0] = gate_cycle_time;
      REG_GATE_LIST_LENGTH[3:0]: register_read_data[8:0] = gate_list_length;
      REG_GATE_RESYNC_STATE[3:0]: register_read_data[31:0] = gate_resync_state;
      REG_GATE_STATE[3:0]: register_read_data[39:0] = {gate_entry, gate_state};
      REG_BLOCK_ID[3:0]: register_read_data[19:0] = {4'(TREE_DEPTH), BLOCK_ID_CODE};
      default: register_read_data = 64'd0;
    endcase
  end

  // completion
  logic finish_error;
  logic finish_register;
  logic finish_table;
  logic finish;

  assign finish_error = request_stale || (state == CHECK && !access_ok);
  assign finish_register = state == CHECK && access_ok && register_access;
  assign finish_table = state == ACCESS && maint_done;
  assign finish = finish_error || finish_register || finish_table;

  // acknowledge holding registers: no reset, and loaded only while acknowledge is low. They
  // take the finish decision and the read word of the same edge, so they are enable flops
  // and not behind a clock gate, whose zero-delay model races with those inputs.
  always_ff @(posedge clk) begin
    if (finish) begin
      acknowledge_error <= finish_error;
      if (finish_register && !copy_write) begin
        acknowledge_data <= register_read_data;
      end else if (finish_table && !copy_write) begin
        acknowledge_data <= maint_read_data;
      end else begin
        acknowledge_data <= 64'd0;
      end
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      maint_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_rise) begin
            state <= CHECK;
          end else if (request_stale) begin
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end
        CHECK: begin
          if (!access_ok || register_access) begin
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else begin
            maint_valid <= 1'b1;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (maint_done) begin
            maint_valid <= 1'b0;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
