module gate_list (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  // nanoseconds stay below 10^9, so bits 31:30 are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0] ptp_q,
  input  logic        gate_enable,
  input  logic [47:0] gate_base_seconds,
  input  logic [31:0] gate_base_ns,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] gate_cycle_time,
  input  logic [8:0]  gate_list_length,
  input  logic [31:0] gate_resync_state,
  input  logic        gate_commit,
  input  logic        maint_valid,
  input  logic        maint_write,
  input  logic [7:0]  maint_target,
  input  logic [7:0]  maint_index,
  input  logic [63:0] maint_write_data,
  output logic        maint_done,
  output logic [63:0] maint_read_data,
  output logic [31:0] gate_state,
  output logic        gate_in_sync,
  output logic [7:0]  gate_entry
);

  import chabazite_pkg::*;

  localparam logic [29:0] NS_PER_SECOND = 30'd1_000_000_000;

  // the restart position is taken this far ahead of the time at the restart; the divider
  // and the scan need at most about 475 cycles (3,190 ns), and the list goes live at
  // that time, 595 cycles after the restart
  localparam logic [31:0] LEAD_NS = 32'd4_000;

  typedef enum logic [4:0] {
    IDLE,
    START,
    LEAD,
    SUBTRACT_LOW,
    SUBTRACT_MIDDLE,
    SUBTRACT_HIGH,
    DIVIDE_START,
    DIVIDE_TRIAL,
    DIVIDE_KEEP,
    MULTIPLY_START,
    MULTIPLY_TRIAL,
    MULTIPLY_KEEP,
    MULTIPLY_ADD,
    FINISH,
    SCAN,
    RUN
  } state_t;

  typedef enum logic [2:0] {
    ADD_IDLE,
    ADD_SUM,
    ADD_NORMALIZE,
    ADD_LOW,
    ADD_HIGH
  } add_phase_t;

  typedef enum logic [1:0] {
    PRODUCE_IDLE,
    PRODUCE_PLAN,
    PRODUCE_SELECT,
    PRODUCE_WAIT
  } produce_t;

  typedef enum logic [1:0] {
    TAG_NONE,
    TAG_MAINT,
    TAG_SCAN,
    TAG_STEP
  } tag_t;

  state_t     state;
  add_phase_t add_phase;
  produce_t   produce;

  logic [47:0] time_seconds;
  logic [29:0] time_ns;

  assign time_seconds = ptp_q[79:32];
  assign time_ns = ptp_q[29:0];

  // active set
  logic        active_clk;
  logic [47:0] base_seconds;
  logic [29:0] base_ns;
  logic [31:0] cycle_time;
  logic        cycle_set;
  logic [7:0]  last_entry;

  clock_gate u_active_cg (
    .clk(clk),
    .enable(gate_commit),
    .test_enable(test_mode || reset),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset) begin
      base_seconds <= 48'd0;
      base_ns <= 30'd0;
      cycle_time <= 32'd0;
      cycle_set <= 1'b0;
      last_entry <= 8'd255;
    end else begin
      base_seconds <= gate_base_seconds;
      base_ns <= gate_base_ns[29:0];
      cycle_time <= gate_cycle_time;
      cycle_set <= gate_cycle_time != 32'd0;
      if (gate_list_length == 9'd0 || gate_list_length > 9'd256) begin
        last_entry <= 8'd255;
      end else begin
        last_entry <= 8'(gate_list_length - 9'd1);
      end
    end
  end

  // time steps: back, or forward by more than the cycle time between two edges
  logic [47:0]        previous_seconds;
  logic [29:0]        previous_ns;
  logic signed [24:0] seconds_low;
  logic signed [24:0] seconds_high;
  logic [15:0]        difference_low;
  logic [15:0]        difference_high;
  logic [15:0]        difference_high_borrowed;
  logic signed [30:0] difference_ns;
  logic               difference_far;
  logic [2:0]         difference_seconds;
  logic               step_far;
  logic [2:0]         step_seconds;
  logic signed [30:0] step_ns;
  logic signed [33:0] step_ns_less_cycle;
  logic [32:0]        step_seconds_ns;
  logic signed [34:0] step_delta;
  logic signed [34:0] step_excess;
  logic               time_step;

  // the nanosecond difference is split at bit 15 like the trial below, which shortens the
  // carry chain behind the time's long wires from the time-of-week block
  assign difference_ns = {difference_low[15] ? difference_high_borrowed : difference_high, difference_low[14:0]};

  // the seconds difference is formed in halves and only classified, since every
  // difference of more than 5 s exceeds any cycle time
  always_comb begin
    seconds_low = $signed({1'b0, time_seconds[23:0]}) - $signed({1'b0, previous_seconds[23:0]});
    seconds_high = $signed({1'b0, time_seconds[47:24]}) - $signed({1'b0, previous_seconds[47:24]});
    case (step_seconds)
      3'd0: step_seconds_ns = 33'd0;
      3'd1: step_seconds_ns = 33'd1_000_000_000;
      3'd2: step_seconds_ns = 33'd2_000_000_000;
      3'd3: step_seconds_ns = 33'd3_000_000_000;
      3'd4: step_seconds_ns = 33'd4_000_000_000;
      default: step_seconds_ns = 33'd5_000_000_000;
    endcase
    step_delta = $signed({2'b00, step_seconds_ns}) + 35'(step_ns);
    step_excess = $signed({2'b00, step_seconds_ns}) + 35'(step_ns_less_cycle);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_seconds <= 48'd0;
      previous_ns <= 30'd0;
      difference_low <= 16'd0;
      difference_high <= 16'd0;
      difference_high_borrowed <= 16'd0;
      difference_far <= 1'b0;
      difference_seconds <= 3'd0;
      step_far <= 1'b0;
      step_seconds <= 3'd0;
      step_ns <= 31'sd0;
      step_ns_less_cycle <= 34'sd0;
      time_step <= 1'b0;
    end else begin
      previous_seconds <= time_seconds;
      previous_ns <= time_ns;

      difference_low <= {1'b0, time_ns[14:0]} - {1'b0, previous_ns[14:0]};
      difference_high <= {1'b0, time_ns[29:15]} - {1'b0, previous_ns[29:15]};
      difference_high_borrowed <= {1'b0, time_ns[29:15]} + {1'b1, ~previous_ns[29:15]};
      difference_far <= !((seconds_high == 25'sd0 && !seconds_low[24]) || (seconds_high == 25'sd1 && seconds_low[24]))
                     || seconds_low[23:3] != 21'd0 || seconds_low[2:0] > 3'd5;
      difference_seconds <= seconds_low[2:0];

      step_far <= difference_far;
      step_seconds <= difference_seconds;
      step_ns <= difference_ns;
      step_ns_less_cycle <= 34'(difference_ns) - $signed({2'b00, cycle_time});

      time_step <= step_far || step_delta < 0 || step_excess > 0;
    end
  end

  // the step check answers three cycles after the stepper sees the time, so any move other than
  // a small advance holds the stepper until then; otherwise a forward step takes entries by the
  // old switch times and shows them in synchronization. The seconds compares are equalities
  // against registered values, and the limits are registered, to keep carry chains off the
  // path from the time into the stepper.
  localparam logic [30:0] ADVANCE_NS = 31'd64;

  logic [48:0] previous_seconds_next;
  logic [30:0] advance_limit;
  logic [30:0] advance_limit_wrapped;
  logic        advance_wraps;
  logic        same_second;
  logic        next_second;
  logic        time_jump;
  logic [1:0]  jump_hold;
  logic        stepper_hold;

  assign same_second = time_seconds == previous_seconds;
  assign next_second = {1'b0, time_seconds} == previous_seconds_next;
  assign time_jump = !(same_second && {1'b0, time_ns} <= advance_limit)
                  && !(next_second && advance_wraps && {1'b0, time_ns} <= advance_limit_wrapped);
  assign stepper_hold = time_jump || jump_hold != 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_seconds_next <= 49'd1;
      advance_limit <= ADVANCE_NS;
      advance_limit_wrapped <= '0;
      advance_wraps <= 1'b0;
      jump_hold <= 2'b00;
    end else begin
      previous_seconds_next <= {1'b0, time_seconds} + 49'd1;
      advance_limit <= {1'b0, time_ns} + ADVANCE_NS;
      advance_limit_wrapped <= {1'b0, time_ns} + ADVANCE_NS - {1'b0, NS_PER_SECOND};
      advance_wraps <= {1'b0, time_ns} + ADVANCE_NS >= {1'b0, NS_PER_SECOND};
      jump_hold <= {jump_hold[0], time_jump};
    end
  end

  // sequence control
  logic enabled;
  logic leave;

  // a step reported in START was sampled before the time that START places the restart by, so
  // it is ignored there; this also drops the report made with a cycle time of zero just after
  // the first commit that follows a core reset, which would restart the list from a later sample
  assign enabled = gate_enable && cycle_set;
  assign leave = state != IDLE && (!enabled || gate_commit || (time_step && state != START));

  // list memory, shared by the maintenance bus, the scan and the stepper
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_read_data;
  logic [63:0] read_word;
  tag_t        issue_tag;
  tag_t        capture_tag;
  tag_t        word_tag;

  sram_1p_256x64 u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write && !reset),
    .address(ram_address),
    .write_data(maint_write_data),
    .read_data(ram_read_data)
  );

  // no reset and no logic ahead of these flops, so the macro's output delay has the whole cycle
  always_ff @(posedge clk) begin
    read_word <= ram_read_data;
  end

  logic [31:0] word_state;
  logic [31:0] word_interval;

  assign word_state = read_word[31:0];
  assign word_interval = read_word[63:32];

  logic       maint_taken;
  logic       maint_pending;
  logic       scan_issue;
  logic       step_issue;
  logic       step_request;
  logic [8:0] scan_address;
  logic       scan_word;
  logic       step_word;
  logic [7:0] build_index;

  assign maint_pending = maint_valid && maint_target == TARGET_GATE_LIST && !maint_taken;
  assign scan_issue = state == SCAN && !leave && scan_address <= {1'b0, last_entry} && !maint_pending;
  assign step_issue = state == RUN && !leave && step_request && !maint_pending;
  assign scan_word = state == SCAN && word_tag == TAG_SCAN;
  assign step_word = state == RUN && word_tag == TAG_STEP;

  // port arbitration, maintenance first; a restart drops the scan and stepper reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= 8'd0;
      issue_tag <= TAG_NONE;
      capture_tag <= TAG_NONE;
      word_tag <= TAG_NONE;
      maint_taken <= 1'b0;
    end else begin
      ram_enable <= maint_pending || scan_issue || step_issue;
      ram_write <= maint_pending && maint_write;
      if (maint_pending) begin
        ram_address <= maint_index;
        issue_tag <= TAG_MAINT;
      end else if (scan_issue) begin
        ram_address <= scan_address[7:0];
        issue_tag <= TAG_SCAN;
      end else if (step_issue) begin
        ram_address <= build_index;
        issue_tag <= TAG_STEP;
      end else begin
        issue_tag <= TAG_NONE;
      end

      if (leave && issue_tag != TAG_MAINT) begin
        capture_tag <= TAG_NONE;
      end else begin
        capture_tag <= issue_tag;
      end
      if (leave && capture_tag != TAG_MAINT) begin
        word_tag <= TAG_NONE;
      end else begin
        word_tag <= capture_tag;
      end

      if (!maint_valid) begin
        maint_taken <= 1'b0;
      end else if (maint_pending) begin
        maint_taken <= 1'b1;
      end
    end
  end

  assign maint_done = word_tag == TAG_MAINT;
  assign maint_read_data = maint_done && !maint_write ? read_word : 64'd0;

  // copy of entry 0's gate states, written with the list memory and kept like it through a
  // core reset, so it has no reset
  logic [31:0] first_state;

  always_ff @(posedge clk) begin
    if (ram_enable && ram_write && !reset && ram_address == 8'd0) begin
      first_state <= maint_write_data[31:0];
    end
  end

  // time compares; a restart is placed by the time sample of the cycle before START, which
  // is the first one that the gates answer with GATE_RESYNC_STATE
  logic before_base;
  logic restart_before_base;

  assign before_base = time_seconds < base_seconds
                    || (time_seconds == base_seconds && time_ns < base_ns);
  assign restart_before_base = previous_seconds < base_seconds
                            || (previous_seconds == base_seconds && previous_ns < base_ns);


  // time adder: build time = predecessor time + offset, normalized; serves the lead at a
  // restart and every switch time after it
  logic [47:0] predecessor_seconds;
  logic [29:0] predecessor_ns;
  logic [31:0] offset;
  logic [47:0] build_seconds;
  logic [32:0] build_sum;
  logic [2:0]  build_carry;
  logic        build_low_carry;
  logic        add_ready;

  assign add_ready = add_phase == ADD_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      add_phase <= ADD_IDLE;
      build_seconds <= 48'd0;
      build_sum <= 33'd0;
      build_carry <= 3'd0;
      build_low_carry <= 1'b0;
    end else if (leave) begin
      add_phase <= ADD_IDLE;
    end else begin
      case (add_phase)
        ADD_SUM: begin
          build_sum <= {3'b000, predecessor_ns} + {1'b0, offset};
          build_carry <= 3'd0;
          add_phase <= ADD_NORMALIZE;
        end
        ADD_NORMALIZE: begin
          if (build_sum >= {3'b000, NS_PER_SECOND}) begin
            build_sum <= build_sum - {3'b000, NS_PER_SECOND};
            build_carry <= build_carry + 3'd1;
          end else begin
            add_phase <= ADD_LOW;
          end
        end
        ADD_LOW: begin
          {build_low_carry, build_seconds[23:0]} <= {1'b0, predecessor_seconds[23:0]} + {22'd0, build_carry};
          add_phase <= ADD_HIGH;
        end
        ADD_HIGH: begin
          build_seconds[47:24] <= predecessor_seconds[47:24] + {23'd0, build_low_carry};
          add_phase <= ADD_IDLE;
        end
        default: begin
          if (state == START && enabled && !restart_before_base) begin
            add_phase <= ADD_SUM;
          end else if (produce == PRODUCE_SELECT) begin
            add_phase <= ADD_SUM;
          end
          if (state == START) begin
            build_seconds <= base_seconds;
            build_sum <= {3'b000, base_ns};
          end
        end
      endcase
    end
  end

  // (build time - base) mod cycle time, as (seconds mod C) x 1e9 + nanoseconds taken one
  // bit of 1e9 at a time. Each step subtracts C from the operand on trial and keeps the
  // difference unless it borrows; the trial and the choice take a cycle each, so that
  // every carry chain has a cycle of its own.
  logic [47:0] dividend_seconds;
  logic [29:0] dividend_ns;
  logic [31:0] seconds_residue;
  logic [31:0] position;
  logic [32:0] operand;
  logic [16:0] trial_low;
  logic [16:0] trial_high;
  logic [16:0] trial_high_borrowed;
  logic [32:0] trial;
  logic [31:0] kept;
  logic [4:0]  bit_count;
  logic [5:0]  seconds_count;
  logic        borrow;
  logic        adding;
  logic [15:0] difference_base_ns;
  logic [29:0] adjusted_ns;

  // the trial is split at bit 16 with both upper halves registered (the second one less
  // by one), and the lower half's borrow picks one in the choice cycle
  assign trial = {trial_low[16] ? trial_high_borrowed : trial_high, trial_low[15:0]};
  assign kept = trial[32] ? operand[31:0] : trial[31:0];
  assign difference_base_ns = {1'b0, build_sum[29:15]} - {1'b0, base_ns[29:15]} - {15'd0, borrow};
  assign adjusted_ns = operand[30] ? operand[29:0] + NS_PER_SECOND : operand[29:0];

  // the scan counts the operand down from the position by each interval; the entry that
  // takes it below zero holds the position, and the words after it are not taken
  logic       scan_take;
  logic       scan_last;
  logic       scan_found;
  logic [7:0] scan_index;

  assign scan_take = scan_word && !operand[32] && !scan_last;
  assign scan_found = state == SCAN && (operand[32] || scan_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      dividend_seconds <= 48'd0;
      dividend_ns <= 30'd0;
      seconds_residue <= 32'd0;
      position <= 32'd0;
      operand <= 33'd0;
      trial_low <= 17'd0;
      trial_high <= 17'd0;
      trial_high_borrowed <= 17'd0;
      bit_count <= 5'd0;
      seconds_count <= 6'd0;
      borrow <= 1'b0;
      adding <= 1'b0;
    end else begin
      trial_low <= {1'b0, operand[15:0]} - {1'b0, cycle_time[15:0]};
      trial_high <= operand[32:16] - {1'b0, cycle_time[31:16]};
      trial_high_borrowed <= operand[32:16] + {1'b1, ~cycle_time[31:16]};
      case (state)
        START: begin
          position <= 32'd0;
        end

        // build time - base in pieces of 15 and 16 bits, each borrowing from the one before.
        // The nanoseconds are final from the adder's low phase, so their two pieces are
        // taken in the last two cycles of the lead.
        LEAD: begin
          if (add_phase == ADD_LOW) begin
            {borrow, operand[14:0]} <= {1'b0, build_sum[14:0]} - {1'b0, base_ns[14:0]};
          end else if (add_phase == ADD_HIGH) begin
            operand[32:15] <= {{2{difference_base_ns[15]}}, difference_base_ns};
            borrow <= difference_base_ns[15];
          end
        end
        SUBTRACT_LOW: begin
          // a negative nanosecond difference borrows one second
          dividend_ns <= adjusted_ns;
          {borrow, dividend_seconds[15:0]} <= {1'b0, build_seconds[15:0]} - {1'b0, base_seconds[15:0]}
                                              - {16'd0, borrow};
        end
        SUBTRACT_MIDDLE: begin
          {borrow, dividend_seconds[31:16]} <= {1'b0, build_seconds[31:16]} - {1'b0, base_seconds[31:16]}
                                               - {16'd0, borrow};
        end
        SUBTRACT_HIGH: begin
          dividend_seconds[47:32] <= build_seconds[47:32] - base_seconds[47:32] - {15'd0, borrow};
          seconds_count <= 6'd47;
        end

        DIVIDE_START: begin
          operand <= {32'd0, dividend_seconds[47]};
          dividend_seconds <= {dividend_seconds[46:0], 1'b0};
        end
        DIVIDE_KEEP: begin
          if (seconds_count == 6'd0) begin
            seconds_residue <= kept;
          end else begin
            operand <= {kept, dividend_seconds[47]};
            dividend_seconds <= {dividend_seconds[46:0], 1'b0};
            seconds_count <= seconds_count - 6'd1;
          end
        end
        MULTIPLY_START: begin
          operand <= {32'd0, dividend_ns[29]};
          dividend_ns <= {dividend_ns[28:0], 1'b0};
          bit_count <= 5'd29;
          adding <= 1'b0;
        end
        MULTIPLY_KEEP: begin
          position <= kept;
          if (!adding && NS_PER_SECOND[bit_count]) begin
            adding <= 1'b1;
          end else if (bit_count != 5'd0) begin
            operand <= {kept, dividend_ns[29]};
            dividend_ns <= {dividend_ns[28:0], 1'b0};
            bit_count <= bit_count - 5'd1;
            adding <= 1'b0;
          end
        end
        MULTIPLY_ADD: begin
          operand <= {1'b0, position} + {1'b0, seconds_residue};
        end
        FINISH: begin
          operand <= {1'b0, position};
        end
        SCAN: begin
          if (scan_take) begin
            operand <= operand - {1'b0, word_interval};
          end
        end
        default: ;
      endcase
    end
  end

  logic [31:0] remaining_at_start;
  logic        remaining_borrow;

  // the upper half of what is left of the found entry is formed in the first cycle of the
  // scan, which can never find an entry since the operand starts at the position
  always_ff @(posedge clk) begin
    if (reset) begin
      scan_address <= 9'd0;
      scan_index <= 8'd0;
      scan_last <= 1'b0;
      remaining_at_start <= 32'd0;
      remaining_borrow <= 1'b0;
    end else if (state == FINISH) begin
      scan_address <= 9'd0;
      scan_index <= 8'd0;
      scan_last <= 1'b0;
      {remaining_borrow, remaining_at_start[15:0]} <= {1'b0, cycle_time[15:0]} - {1'b0, position[15:0]};
    end else if (state == SCAN) begin
      remaining_at_start[31:16] <= cycle_time[31:16] - position[31:16] - {15'd0, remaining_borrow};
      if (scan_issue) begin
        scan_address <= scan_address + 9'd1;
      end
      if (scan_take) begin
        scan_index <= scan_index + 8'd1;
        scan_last <= scan_index == last_entry;
      end
    end
  end

  // predecessor of the record being built, and the record itself
  logic [7:0]  predecessor_index;
  logic [31:0] predecessor_remaining;
  logic [31:0] predecessor_interval;
  logic        push;
  logic        last;
  logic [31:0] build_remaining;
  logic        build_word_ready;
  logic [31:0] build_state;
  logic [31:0] build_interval;

  // the stepper banks below take data that change at their own load edge (the time, the
  // read word, a record moving up) and can load in consecutive cycles, so they are enable
  // flops; behind a clock gate their zero-delay models race in simulation
  always_ff @(posedge clk) begin
    if (reset) begin
      predecessor_seconds <= 48'd0;
      predecessor_ns <= 30'd0;
      predecessor_index <= 8'd0;
      predecessor_remaining <= 32'd0;
      predecessor_interval <= 32'd0;
    end else if (state == START) begin
      predecessor_seconds <= time_seconds;
      predecessor_ns <= time_ns;
    end else if (scan_found) begin
      // the entry found starts at the build time, with what is left of its interval
      predecessor_seconds <= build_seconds;
      predecessor_ns <= build_sum[29:0];
      predecessor_index <= build_index;
      predecessor_remaining <= remaining_at_start;
      predecessor_interval <= 32'd0 - operand[31:0];
    end else if (push) begin
      predecessor_seconds <= build_seconds;
      predecessor_ns <= build_sum[29:0];
      predecessor_index <= build_index;
      predecessor_remaining <= build_remaining;
      predecessor_interval <= build_interval;
    end
  end

  // the last entry, or one that reaches the cycle end, is followed by entry 0 at the cycle
  // end; the compare and the difference are registered before the choice
  always_ff @(posedge clk) begin
    if (reset) begin
      build_index <= 8'd0;
      build_remaining <= 32'd0;
      offset <= 32'd0;
      last <= 1'b0;
    end else if (state == START) begin
      offset <= LEAD_NS;
    end else if (scan_take) begin
      build_index <= scan_index;
    end else if (produce == PRODUCE_PLAN) begin
      last <= predecessor_index == last_entry || predecessor_interval >= predecessor_remaining;
      build_remaining <= predecessor_remaining - predecessor_interval;
    end else if (produce == PRODUCE_SELECT) begin
      build_index <= last ? 8'd0 : predecessor_index + 8'd1;
      offset <= last ? predecessor_remaining : predecessor_interval;
      if (last) begin
        build_remaining <= cycle_time;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      build_state <= 32'd0;
      build_interval <= 32'd0;
    end else if (step_word || scan_take) begin
      build_state <= word_state;
      build_interval <= word_interval;
    end
  end

  // stepper records: the next entry and the one after it, each with its switch time
  logic        next_valid;
  logic [7:0]  next_index;
  logic [47:0] next_seconds;
  logic [29:0] next_ns;
  logic [31:0] next_state;
  logic        after_valid;
  logic [7:0]  after_index;
  logic [47:0] after_seconds;
  logic [29:0] after_ns;
  logic [31:0] after_state;
  logic        reached_next;
  logic        reached_after;
  logic        take_next;
  logic        take_after;
  logic        push_valid;
  logic        next_empty;
  logic        next_shift;
  logic        next_load;
  logic        after_load;

  assign push = produce == PRODUCE_WAIT && add_ready && build_word_ready;

  assign reached_next = time_seconds > next_seconds || (time_seconds == next_seconds && time_ns >= next_ns);
  assign reached_after = time_seconds > after_seconds || (time_seconds == after_seconds && time_ns >= after_ns);

  // an entry whose successor is also due is skipped
  assign take_next = state == RUN && !leave && !stepper_hold && next_valid && reached_next;
  assign take_after = take_next && after_valid && reached_after;

  assign push_valid = scan_found || push;
  assign next_empty = !next_valid || take_after || (take_next && !after_valid);
  assign next_shift = take_next && after_valid && !take_after;
  assign next_load = next_shift || (push_valid && next_empty);
  assign after_load = push_valid && !next_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_index <= 8'd0;
      next_seconds <= 48'd0;
      next_ns <= 30'd0;
      next_state <= 32'd0;
    end else if (next_shift) begin
      next_index <= after_index;
      next_seconds <= after_seconds;
      next_ns <= after_ns;
      next_state <= after_state;
    end else if (next_load) begin
      next_index <= build_index;
      next_seconds <= build_seconds;
      next_ns <= build_sum[29:0];
      next_state <= build_state;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_index <= 8'd0;
      after_seconds <= 48'd0;
      after_ns <= 30'd0;
      after_state <= 32'd0;
    end else if (after_load) begin
      after_index <= build_index;
      after_seconds <= build_seconds;
      after_ns <= build_sum[29:0];
      after_state <= build_state;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || leave || state != RUN) begin
      next_valid <= scan_found && !reset && !leave;
      after_valid <= 1'b0;
    end else begin
      next_valid <= next_load || (next_valid && !take_next);
      after_valid <= after_load || (after_valid && !take_next);
    end
  end

  // producer of the next record: one read and one time addition per record
  always_ff @(posedge clk) begin
    if (reset || leave || state != RUN) begin
      produce <= PRODUCE_IDLE;
      step_request <= 1'b0;
      build_word_ready <= 1'b0;
    end else begin
      case (produce)
        PRODUCE_IDLE: begin
          if (!after_valid || take_next) begin
            produce <= PRODUCE_PLAN;
          end
        end
        PRODUCE_PLAN: begin
          produce <= PRODUCE_SELECT;
        end
        PRODUCE_SELECT: begin
          step_request <= 1'b1;
          produce <= PRODUCE_WAIT;
        end
        default: begin
          if (step_issue) begin
            step_request <= 1'b0;
          end
          if (push) begin
            build_word_ready <= 1'b0;
            produce <= PRODUCE_IDLE;
          end else if (step_word) begin
            build_word_ready <= 1'b1;
          end
        end
      endcase
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (leave && enabled) begin
      state <= START;
    end else if (leave) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (enabled) begin
            state <= START;
          end
        end
        START: begin
          if (restart_before_base) begin
            state <= FINISH;
          end else begin
            state <= LEAD;
          end
        end
        LEAD: begin
          if (add_phase == ADD_HIGH) begin
            state <= SUBTRACT_LOW;
          end
        end
        SUBTRACT_LOW: state <= SUBTRACT_MIDDLE;
        SUBTRACT_MIDDLE: state <= SUBTRACT_HIGH;
        SUBTRACT_HIGH: state <= DIVIDE_START;
        DIVIDE_START: state <= DIVIDE_TRIAL;
        DIVIDE_TRIAL: state <= DIVIDE_KEEP;
        DIVIDE_KEEP: begin
          if (seconds_count == 6'd0) begin
            state <= MULTIPLY_START;
          end else begin
            state <= DIVIDE_TRIAL;
          end
        end
        MULTIPLY_START: state <= MULTIPLY_TRIAL;
        MULTIPLY_TRIAL: state <= MULTIPLY_KEEP;
        MULTIPLY_KEEP: begin
          if (!adding && NS_PER_SECOND[bit_count]) begin
            state <= MULTIPLY_ADD;
          end else if (bit_count == 5'd0) begin
            state <= FINISH;
          end else begin
            state <= MULTIPLY_TRIAL;
          end
        end
        MULTIPLY_ADD: state <= MULTIPLY_TRIAL;
        FINISH: state <= SCAN;
        SCAN: begin
          if (scan_found) begin
            state <= RUN;
          end
        end
        RUN: ;
        default: state <= IDLE;
      endcase
    end
  end

  // after a restart before the base time, entry 0 is taken from its copy when the time
  // reaches the base, since the scan can load the stepper a few cycles after that
  logic base_pending;
  logic take_first;

  assign take_first = (base_pending || (state == START && restart_before_base)) && !leave
                   && !stepper_hold && !gate_in_sync && !before_base;

  always_ff @(posedge clk) begin
    if (reset || leave) begin
      base_pending <= 1'b0;
    end else if (state == START) begin
      base_pending <= restart_before_base;
    end
  end

  // gates in force, in synchronization from the first entry taken after a restart
  logic sync_next;

  assign sync_next = !leave && (gate_in_sync || take_next || take_first);

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_in_sync <= 1'b0;
      gate_state <= 32'd0;
      gate_entry <= 8'd0;
    end else begin
      gate_in_sync <= sync_next;
      if (!sync_next) begin
        gate_state <= gate_resync_state;
        gate_entry <= 8'd0;
      end else if (take_after) begin
        gate_state <= after_state;
        gate_entry <= after_index;
      end else if (take_next) begin
        gate_state <= next_state;
        gate_entry <= next_index;
      end else if (take_first) begin
        gate_state <= first_state;
      end
    end
  end

endmodule
