package chabazite_bench_pkg;

  import chabazite_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint FOREVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int HISTORY = 16384;

  // A decision may use the PTP time of any of the LAG cycles before its edge, since the specification
  // does not place the time, gate and divider registers. Its bounds get 16 cycles for the same reason.
  localparam int LAG = 4;
  localparam int WEEK_SETTLE = 64 + 16;
  localparam int SYNC_BOUND = 800 + 16;
  localparam int VALID_BOUND = 64 + 16;
  localparam int RING_RETURN_BOUND = 24;
  localparam int RING_RESET_WAIT = 8;
  localparam bit [3:0] RING_NODE = 4'd1;
  localparam real RING_PERIOD = 40.0;
  localparam longint unsigned START_NS = 64'd1_700_000_000_200_000_000;
  localparam longint unsigned SHAKE_NS = 64'd2_000_000_000;
  localparam bit [31:0] SELECTOR_BASE = 32'h5E1E_C000;
  localparam int AGER_WAIT = 6000;
  localparam real WATCHDOG_NS = 1_500_000.0;

  localparam bit [1:0] STATUS_DONE = 2'b01;
  localparam bit [1:0] STATUS_ERROR = 2'b10;

  typedef enum int {EXPECT_DONE, EXPECT_ERROR, EXPECT_EITHER} expect_t;

  // traffic modes
  localparam int MODE_SLOTS = 1;
  localparam int MODE_WORKLOAD = 2;
  localparam int MODE_UPDATE = 3;
  localparam int MODE_SAME = 4;

  // paths favoured while a table word changes
  localparam int FOCUS_RULE = 1;
  localparam int FOCUS_RELINK = 2;
  localparam int FOCUS_ROOT = 3;
  localparam int FOCUS_LEAF = 4;
  localparam int FOCUS_NODE = 5;

  typedef struct {
    bit [255:0] header;
    int gap;
  } offer_t;

  typedef struct {
    longint accept;
    bit [255:0] header;
  } pending_t;

  typedef struct {
    int id;
    bit [7:0] target;
    bit [15:0] index;
    bit [63:0] old_value;
    bit old_known;
    bit [63:0] new_value;
    longint first;
    longint last;
    bit seen_new;
    int old_only;
    int new_only;
  } write_entry_t;

  typedef struct {
    bit [95:0] words;
    longint first_edge;
    longint first_core_edge;
  } ring_frame_t;

  typedef struct packed {
    bit [31:0] gates;
    bit in_sync;
    bit any_entry;
    bit [7:0] entry;
  } gate_option_t;

  // gate states that a header of the restart sweep can see
  localparam int GATE_ENTRY0 = 0;
  localparam int GATE_ENTRY1 = 1;
  localparam int GATE_RESYNC = 2;
  localparam int GATE_OTHER = 3;
  localparam bit [31:0] RESTART_ENTRY0 = 32'h0000_00FF;
  localparam bit [31:0] RESTART_ENTRY1 = 32'h0000_FF00;

  typedef struct {
    longint sample;
    int state;
    bit [47:0] verdict;
  } gate_seen_t;

  typedef struct {
    bit [47:0] verdict;
    bit writes;
    bit [7:0] stream;
    stream_t updated;
    recovery_case_t recovery;
    int combo;
    bit live;
    bit matched;
    bit checked;
    bit in_sync;
    bit window_outside;
    bit gate_closed;
  } option_t;

  class chabazite_bench;

    virtual chabazite_ports ports;

    function new(virtual chabazite_ports bench_ports);
      ports = bench_ports;
      ports.core_clk = 1'b0;
      ports.ring_clk = 1'b0;
      init_state();
    endfunction

    // run control
    string test_name;
    real core_period;
    real core_half;
    longint core_period_ps;
    int failures;
    int failure_limit;
    int checks;
    int min_checks;
    int intents_missed;
    bit clocks_started;
    chabazite_reference model;
    bit model_ready;
    int depth;
    int latency;

    function void fail(string reason);
      failures++;
      $display("BENCH FAIL %s: %s (core edge %0d, %0t)", test_name, reason, core_edge, $realtime);
      if (failures >= failure_limit) begin
        if (traffic_measure) workload_figures();
        $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
        $finish;
      end
    endfunction

    function void check(bit condition, string reason);
      checks++;
      if (!condition) fail(reason);
    endfunction

    // a condition on the stimulus itself, so that a run cannot pass without doing what it is meant to
    function void intent(bit condition, string what);
      if (!condition) begin
        intents_missed++;
        fail($sformatf("stimulus did not reach its case: %s", what));
      end
    endfunction

    // stimulus random numbers, independent of $urandom so that every start repeats the same run
    longint unsigned random_state;

    function bit [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    longint unsigned noise_state;

    function bit [31:0] noise_word();
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 7;
      noise_state ^= noise_state << 17;
      return noise_state[47:16];
    endfunction

    function int random_below(int limit);
      return int'(random_word() % 32'(limit));
    endfunction

    // core clock and its edge
    longint core_edge;
    realtime core_edge_time;
    event core_tick;
    bit core_judging;
    bit core_sync1;
    bit core_sync2;
    bit core_in_reset;
    longint core_run_start;
    int core_reset_count;
    longint last_core_reset_edge;
    longint first_ready_after_reset;
    longint first_accept_after_reset;
    bit before_valid;
    bit before_ready;
    bit before_rst;
    logic [255:0] before_data;

    // time
    longint unsigned ptp_driven;
    longint ptp_fraction;
    bit time_jump_pending;
    longint unsigned time_jump_value;
    bit time_shaking;
    bit shake_high;
    longint shake_last_edge;
    longint unsigned ptp_history [HISTORY];
    longint tv_possible_from;
    longint tv_certain_from;
    longint week_stale_until;
    bit [19:0] week_stale [$];

    // gate control list as the bench tracks it
    bit gate_enabled;
    longint unsigned gate_base;
    longint unsigned gate_cycle;
    int gate_length;
    longint gate_any_until;
    longint gate_restart_edge;
    bit gate_seen_sync;

    // headers
    offer_t offers [$];
    pending_t pending [$];
    int traffic_left;
    int traffic_mode;
    int traffic_gap;
    longint accepted_count;
    longint first_accept;
    longint last_accept;
    longint traffic_accepts;
    longint traffic_first;
    longint traffic_last;
    bit traffic_measure;
    int max_latency;
    int ready_known;
    longint next_ready;
    longint last_verdict_edge;
    bit [7:0] last_verdict_stream;
    bit last_verdict_wrote;

    // verdict statistics
    int verdicts_checked;
    int verdicts_live;
    int verdicts_dead;
    int verdicts_matched;
    int verdicts_forwarded;
    int verdicts_sync;
    int verdicts_resync;
    int verdicts_gate_closed;
    int verdicts_gate_open;
    int verdicts_outside;
    int verdicts_inside;
    int recovery_seen [6];
    int window_seen [256][2];

    // table and register writes in flight or recently done
    write_entry_t write_log [$];
    int write_serial;

    // ring
    longint ring_edge;
    realtime ring_edge_time;
    event ring_tick;
    bit ring_judging;
    bit ring_sync1;
    bit ring_sync2;
    bit ring_in_reset;
    longint ring_run_start;
    int ring_reset_count;
    bit ring_after_reset;
    bit before_ring_rst;
    real ring_phase;
    real ring_period;

    bit [15:0] tx_words [$];
    bit tx_first [$];
    bit tx_last [$];
    bit tx_first_driven;
    bit tx_last_driven;
    longint sent_first_edge;
    longint sent_first_core_edge;
    longint sent_last_edge;
    longint sent_last_core_edge;
    bit [15:0] rx_words [$];
    longint rx_first_edge;
    longint rx_first_core_edge;
    ring_frame_t rx_frames [$];
    bit ring_cut_allowed;
    bit ring_busy;
    int ring_frames_done;

    // gate states seen by headers while a restart is watched
    bit restart_watch;
    gate_seen_t restart_seen [$];

    // stream word read in flight
    bit watch_active;
    bit [7:0] watch_target;
    bit [7:0] watch_stream;
    bit [31:0] watch_values [$];
    bit watch_changed;

    // outputs change only at their own clock edge
    function void core_output_changed();
      if ($realtime > 1.0 && core_judging && $realtime != core_edge_time)
        fail("core output changed between core_clk edges");
    endfunction

    function void ring_output_changed();
      if ($realtime > 1.0 && ring_judging && $realtime != ring_edge_time)
        fail("ring output changed between ring_clk edges");
    endfunction

    task core_clock();
      ports.core_clk = 1'b0;
      wait (clocks_started);
      forever begin
        #(core_half);
        before_valid = ports.hdr_valid;
        before_ready = ports.hdr_ready;
        before_data = ports.hdr_data;
        before_rst = ports.core_rst_n;
        ptp_history[(core_edge + 1) % HISTORY] = ptp_driven;
        ports.core_clk = 1'b1;
        core_edge_time = $realtime;
        #0.2;
        core_edge++;
        core_after_edge();
        -> core_tick;
        #(core_half - 0.2);
        ports.core_clk = 1'b0;
      end
    endtask

    task ring_clock();
      ports.ring_clk = 1'b0;
      wait (clocks_started);
      #(ring_phase);
      forever begin
        #(ring_period / 2.0);
        before_ring_rst = ports.ring_rst_n;
        ports.ring_clk = 1'b1;
        ring_edge_time = $realtime;
        #0.2;
        ring_edge++;
        ring_after_edge();
        -> ring_tick;
        #(ring_period / 2.0 - 0.2);
        ports.ring_clk = 1'b0;
      end
    endtask

    // time helpers
    function longint unsigned ptp_at(longint clock_edge);
      if (clock_edge < 1) clock_edge = 1;
      if (clock_edge > core_edge) clock_edge = core_edge;
      return ptp_history[clock_edge % HISTORY];
    endfunction

    function void push_week(ref bit [19:0] list [$], input bit [19:0] value);
      foreach (list[k]) if (list[k] == value) return;
      list.push_back(value);
    endfunction

    function void week_time_options(longint decision, ref bit [19:0] list [$]);
      bit [19:0] offsets [$];
      offsets.push_back(model.register_value(REG_WEEK_OFFSET)[19:0]);
      foreach (write_log[i]) begin
        if (write_log[i].target == TARGET_REGISTERS && write_log[i].index == REG_WEEK_OFFSET &&
            write_log[i].first <= decision && write_log[i].last + WEEK_SETTLE >= decision - LAG - 1) begin
          push_week(offsets, write_log[i].old_value[19:0]);
          push_week(offsets, write_log[i].new_value[19:0]);
        end
      end
      for (int lag = -1; lag <= LAG; lag++) begin
        longint unsigned now;
        now = ptp_at(decision - 1 - lag);
        foreach (offsets[k]) push_week(list, time_of_week(seconds_of_ns(now), offsets[k]));
      end
      if (decision <= week_stale_until) foreach (week_stale[k]) push_week(list, week_stale[k]);
    endfunction

    function void stamp_options(longint decision, ref bit [14:0] list [$]);
      for (int lag = -1; lag <= LAG; lag++) begin
        bit [14:0] stamp;
        bit seen;
        stamp = time_stamp(ptp_at(decision - 1 - lag));
        seen = 1'b0;
        foreach (list[k]) if (list[k] == stamp) seen = 1'b1;
        if (!seen) list.push_back(stamp);
      end
    endfunction

    function void push_gate(ref gate_option_t list [$], input gate_option_t choice);
      foreach (list[k]) if (list[k] == choice) return;
      list.push_back(choice);
    endfunction

    // gate states in force for the decision at an edge; use_seen drops the resync state once sync was seen
    function void gate_options(longint decision, bit use_seen, ref gate_option_t list [$]);
      gate_option_t choice;
      bit [31:0] resync;
      resync = model.register_value(REG_GATE_RESYNC_STATE)[31:0];
      if (decision <= gate_any_until) begin
        push_gate(list, '{gates: 32'h0, in_sync: 1'b0, any_entry: 1'b1, entry: 8'h0});
        push_gate(list, '{gates: 32'h0, in_sync: 1'b1, any_entry: 1'b1, entry: 8'h0});
        push_gate(list, '{gates: 32'hFFFF_FFFF, in_sync: 1'b0, any_entry: 1'b1, entry: 8'h0});
        push_gate(list, '{gates: 32'hFFFF_FFFF, in_sync: 1'b1, any_entry: 1'b1, entry: 8'h0});
        return;
      end
      if (!gate_enabled) begin
        push_gate(list, '{gates: resync, in_sync: 1'b0, any_entry: 1'b1, entry: 8'h0});
        return;
      end
      for (int lag = -1; lag <= LAG; lag++) begin
        gate_position_t position;
        position = model.gate_position(ptp_at(decision - 1 - lag), gate_base, gate_cycle, gate_length);
        if (position.before_base) begin
          // the specification leaves STATUS bit 1 open while the list waits for its base time
          push_gate(list, '{gates: resync, in_sync: 1'b0, any_entry: 1'b1, entry: 8'h0});
          push_gate(list, '{gates: resync, in_sync: 1'b1, any_entry: 1'b1, entry: 8'h0});
        end else begin
          if (!(use_seen && gate_seen_sync) && decision <= gate_restart_edge + SYNC_BOUND &&
              ptp_at(gate_restart_edge) >= gate_base) begin
            push_gate(list, '{gates: resync, in_sync: 1'b0, any_entry: 1'b1, entry: 8'h0});
          end
          push_gate(list, '{gates: position.gates, in_sync: 1'b1, any_entry: 1'b0, entry: position.entry});
        end
      end
    endfunction

    function void gate_restart(longint clock_edge);
      gate_restart_edge = clock_edge;
      gate_seen_sync = 1'b0;
    endfunction

    // ager: a stream whose age passed the timeout may have had take-any set at any time since
    function void ager_watch();
      bit [14:0] timeouts [$];
      bit [14:0] now;
      if (!model_ready) return;
      timeouts.push_back(model.register_value(REG_RECOVERY_TIMEOUT)[14:0]);
      foreach (write_log[i]) begin
        if (write_log[i].target == TARGET_REGISTERS && write_log[i].index == REG_RECOVERY_TIMEOUT &&
            write_log[i].last >= core_edge - 8) begin
          timeouts.push_back(write_log[i].old_value[14:0]);
          timeouts.push_back(write_log[i].new_value[14:0]);
        end
      end
      now = time_stamp(ptp_at(core_edge));
      for (int stream = 0; stream < 256; stream++) begin
        int count;
        count = model.streams[stream].size();
        for (int choice = 0; choice < count; choice++) begin
          stream_t candidate;
          candidate = model.streams[stream][choice];
          if (candidate.take_any) continue;
          foreach (timeouts[k]) begin
            if (timeout_expired(now, candidate.stamp, timeouts[k])) begin
              stream_t marked;
              bit present;
              marked = candidate;
              marked.take_any = 1'b1;
              present = 1'b0;
              foreach (model.streams[stream][other]) if (model.streams[stream][other] == marked) present = 1'b1;
              if (!present) begin
                model.streams[stream].push_back(marked);
                stream_write_extend(8'(stream));
                stream_changed(8'(stream));
              end
              break;
            end
          end
        end
      end
    endfunction

    function void stream_changed(bit [7:0] stream);
      if (!watch_active || watch_stream != stream) return;
      watch_changed = 1'b1;
      foreach (model.streams[stream][k]) begin
        bit [31:0] value;
        bit seen;
        value = stream_word(model.streams[stream][k], watch_target);
        seen = 1'b0;
        foreach (watch_values[j]) if (watch_values[j] == value) seen = 1'b1;
        if (!seen) watch_values.push_back(value);
      end
    endfunction

    function void time_events(longint clock_edge);
      longint unsigned now;
      longint unsigned previous;
      longint unsigned seconds;
      longint unsigned previous_seconds;
      if (clock_edge < 2 || !model_ready) return;
      now = ptp_at(clock_edge);
      previous = ptp_at(clock_edge - 1);
      seconds = seconds_of_ns(now);
      previous_seconds = seconds_of_ns(previous);
      if (seconds != previous_seconds && seconds != previous_seconds + 1) begin
        bit [19:0] stale [$];
        week_time_options(clock_edge - 1, stale);
        if (clock_edge - 1 > week_stale_until) week_stale.delete();
        foreach (stale[k]) push_week(week_stale, stale[k]);
        week_stale_until = clock_edge + WEEK_SETTLE;
      end
      // a second boundary inside the settling after a step may be taken late too, so the value of every
      // second seen since the step stays allowed until then
      if (clock_edge <= week_stale_until) begin
        bit [19:0] seen [$];
        week_time_options(clock_edge + 1, seen);
        foreach (seen[k]) push_week(week_stale, seen[k]);
      end
      if (gate_enabled && gate_cycle != 0 && (now < previous || now - previous > gate_cycle)) gate_restart(clock_edge);
      if (time_stamp(now) != time_stamp(previous)) ager_watch();
    endfunction

    function void drive_ptp();
      if (time_jump_pending) begin
        ptp_driven = time_jump_value;
        ptp_fraction = 0;
        time_jump_pending = 1'b0;
      end else begin
        ptp_fraction += core_period_ps;
        ptp_driven += longint'(ptp_fraction / 1000);
        ptp_fraction = ptp_fraction % 1000;
      end
      // a step of two seconds, up and back, at every edge; never an advance by one second
      if (time_shaking || shake_high) begin
        if (shake_high) ptp_driven -= SHAKE_NS;
        else ptp_driven += SHAKE_NS;
        shake_high = !shake_high;
        shake_last_edge = core_edge + 1;
      end
      ports.ptp_time = ptp_of_ns(ptp_driven);
    endfunction

    // core edge
    function void core_after_edge();
      bit applied;
      longint clock_edge;
      clock_edge = core_edge;
      applied = !core_sync2;
      core_sync2 = core_sync1;
      core_sync1 = before_rst;
      if (clock_edge >= 3) core_judging = 1'b1;

      time_events(clock_edge);
      if (applied) core_reset_edge(clock_edge);
      else if (core_in_reset) core_reset_exit(clock_edge);

      if (before_valid && before_ready) begin
        offer_taken();
        if (core_judging && !applied) accept_header(clock_edge, before_data);
      end

      if (core_judging) begin
        check_ready(clock_edge, applied);
        check_verdict(clock_edge, applied);
      end

      drive_ptp();
      drive_header();
    endfunction

    function void core_reset_edge(longint clock_edge);
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_count++;
        last_core_reset_edge = clock_edge;
        if (model_ready) begin
          // the header whose state write falls on this edge, and the one whose counter write does, are left open
          foreach (pending[i]) begin
            if (pending[i].accept + latency == clock_edge) forget_header_stream(pending[i].header);
          end
          if (last_verdict_edge == clock_edge - 1 && last_verdict_wrote) model.forget_stream(last_verdict_stream);
          model.reset_registers();
        end
        pending.delete();
        gate_enabled = 1'b0;
        tv_possible_from = FOREVER;
        tv_certain_from = FOREVER;
        ready_known = 0;
      end
      if (core_judging) begin
        checks++;
        if (ports.hdr_ready) fail("hdr_ready high while the core domain is in reset");
        if (ports.verdict_valid) fail("verdict_valid high while the core domain is in reset");
        if (ports.verdict_data != 48'h0) fail("verdict_data not zero while the core domain is in reset");
      end
    endfunction

    function void core_reset_exit(longint clock_edge);
      core_in_reset = 1'b0;
      core_run_start = clock_edge;
      ready_known = 0;
      // while the seconds step at every edge, no value for the current second is ever finished
      if (time_shaking || shake_high) return;
      tv_possible_from = clock_edge;
      tv_certain_from = clock_edge + VALID_BOUND;
    endfunction

    function void forget_header_stream(bit [255:0] header);
      match_t match;
      int missing;
      string word;
      missing = 0;
      match = model.classify(header, missing, word);
      if (match.found) model.forget_stream(match.stream);
    endfunction

    function void check_ready(longint clock_edge, bit applied);
      if (applied || core_in_reset) return;
      if (ready_known == 0) begin
        if (ports.hdr_ready) begin
          checks++;
          if (clock_edge < core_run_start + 3 || clock_edge > core_run_start + 5)
            fail($sformatf("first hdr_ready %0d cycles after the core left reset, expected 3 to 5", clock_edge - core_run_start));
          ready_known = 1;
          first_ready_after_reset = clock_edge;
          next_ready = clock_edge + 5;
        end else if (clock_edge > core_run_start + 5) begin
          fail("hdr_ready did not rise within five cycles of the core leaving reset");
          ready_known = 1;
          next_ready = clock_edge + 1;
        end
      end else if (clock_edge == next_ready) begin
        if (!ports.hdr_ready) fail("hdr_ready low in its slot");
        next_ready = clock_edge + 5;
      end else if (ports.hdr_ready) begin
        fail("hdr_ready high outside its slot");
      end
    endfunction

    function void accept_header(longint clock_edge, bit [255:0] header);
      pending_t item;
      if (!model_ready) begin
        fail("header accepted before the bench knew the latency");
        return;
      end
      if (first_accept_after_reset < core_run_start) first_accept_after_reset = clock_edge;
      item.accept = clock_edge;
      item.header = header;
      pending.push_back(item);
      accepted_count++;
      if (first_accept < 0) first_accept = clock_edge;
      last_accept = clock_edge;
      if (traffic_measure) begin
        if (traffic_accepts == 0) traffic_first = clock_edge;
        traffic_last = clock_edge;
        traffic_accepts++;
      end
    endfunction

    function void check_verdict(longint clock_edge, bit applied);
      if (applied) return;
      if (ports.verdict_valid && pending.size() == 0) begin
        fail("verdict_valid with no header in flight");
        return;
      end
      if (pending.size() > 0 && pending[0].accept + latency <= clock_edge) begin
        pending_t item;
        item = pending.pop_front();
        checks++;
        if (!ports.verdict_valid) begin
          fail($sformatf("no verdict %0d cycles after the accept", latency));
        end else begin
          if (clock_edge - item.accept > max_latency) max_latency = int'(clock_edge - item.accept);
          judge_verdict(item, ports.verdict_data, clock_edge);
          if (restart_watch) restart_observe(item, ports.verdict_data);
        end
      end else begin
        if (ports.verdict_valid) begin
          fail($sformatf("verdict %0d cycles after the accept, expected %0d", clock_edge - pending[0].accept, latency));
          if (clock_edge - pending[0].accept > max_latency) max_latency = int'(clock_edge - pending[0].accept);
          void'(pending.pop_front());
        end else if (ports.verdict_data != 48'h0) begin
          fail("verdict_data not zero while verdict_valid is low");
        end
      end
    endfunction

    // headers offered to the block
    function void offer_taken();
      if (offers.size() > 0) void'(offers.pop_front());
    endfunction

    function void drive_header();
      if (offers.size() == 0 && traffic_left > 0) begin
        offer_t offer;
        offer.header = generate_header();
        offer.gap = traffic_gap;
        offers.push_back(offer);
        traffic_left--;
      end
      // hdr_data is free while hdr_valid is low, so it carries noise there
      if (offers.size() > 0 && offers[0].gap > 0) begin
        offers[0].gap--;
        ports.hdr_valid = 1'b0;
        ports.hdr_data = noise_header();
      end else if (offers.size() > 0) begin
        ports.hdr_valid = 1'b1;
        ports.hdr_data = offers[0].header;
      end else begin
        ports.hdr_valid = 1'b0;
        ports.hdr_data = noise_header();
      end
    endfunction

    function bit [255:0] noise_header();
      bit [255:0] header;
      for (int k = 0; k < 8; k++) header[32*k +: 32] = noise_word();
      return header;
    endfunction

    function void offer(bit [255:0] header, int gap);
      offer_t item;
      item.header = header;
      item.gap = gap;
      offers.push_back(item);
    endfunction

    // verdict judgement
    function void push_option(ref option_t list [$], input option_t choice);
      foreach (list[k]) begin
        if (list[k].verdict == choice.verdict && list[k].writes == choice.writes && list[k].stream == choice.stream &&
            list[k].updated == choice.updated && list[k].combo == choice.combo) return;
      end
      list.push_back(choice);
    endfunction

    function void view_options(pending_t item, int combo, ref option_t list [$]);
      longint decision;
      bit enable;
      bit [3:0] default_action;
      bit [14:0] timeout;
      bit can_live;
      bit can_dead;
      option_t choice;
      decision = item.accept + latency - 1;
      enable = model.register_value(REG_CONTROL)[0];
      default_action = model.register_value(REG_DEFAULT_ACTION)[3:0];
      timeout = model.register_value(REG_RECOVERY_TIMEOUT)[14:0];
      can_live = enable && item.accept >= tv_possible_from;
      can_dead = !enable || item.accept < tv_certain_from;
      choice.verdict = '0;
      choice.writes = 1'b0;
      choice.stream = 8'h0;
      choice.updated = '0;
      choice.recovery = RECOVERY_NOT_RUN;
      choice.combo = combo;
      choice.live = 1'b0;
      choice.matched = 1'b0;
      choice.checked = 1'b0;
      choice.in_sync = 1'b0;
      choice.window_outside = 1'b0;
      choice.gate_closed = 1'b0;

      if (can_dead) begin
        choice.verdict = default_verdict(default_action);
        push_option(list, choice);
      end

      if (can_live) begin
        match_t match;
        int missing;
        string word;
        missing = 0;
        match = model.classify(item.header, missing, word);
        choice.live = 1'b1;
        if (missing != 0) begin
          fail($sformatf("bench fault: a header reaches %s, which was never written", word));
          return;
        end
        if (!match.found) begin
          choice.verdict = unmatched_verdict(item.header, default_action);
          push_option(list, choice);
        end else begin
          bit [63:0] schedule;
          bit recovers;
          stream_t candidates [$];
          moment_t moments [$];
          bit [19:0] weeks [$];
          gate_option_t gates [$];
          bit [14:0] stamps [$];
          choice.matched = 1'b1;
          schedule = model.peek(TARGET_SCHEDULE, {8'h0, match.schedule});
          if (match.action[ACTION_SCHEDULE] && !model.known(TARGET_SCHEDULE, {8'h0, match.schedule})) begin
            fail($sformatf("bench fault: schedule entry %0d was never written", match.schedule));
            return;
          end
          recovers = match.action[ACTION_FORWARD] && match.action[ACTION_RECOVERY] && header_rtag(item.header);
          if (recovers) begin
            if (!model.stream_ready(match.stream)) begin
              fail($sformatf("bench fault: stream %0d runs recovery without being initialized", match.stream));
              return;
            end
            candidates = model.streams[match.stream];
            stamp_options(decision, stamps);
          end else begin
            stream_t blank;
            blank = '0;
            candidates.push_back(blank);
            stamps.push_back(15'h0);
          end
          if (match.action[ACTION_SCHEDULE]) week_time_options(decision, weeks);
          else weeks.push_back(20'h0);
          gate_options(decision, 1'b1, gates);
          foreach (weeks[w]) foreach (gates[g]) foreach (stamps[s]) begin
            moment_t moment;
            moment.week_time = weeks[w];
            moment.gates = gates[g].gates;
            moment.in_sync = gates[g].in_sync;
            moment.stamp = stamps[s];
            moments.push_back(moment);
          end
          if (moments.size() * candidates.size() > 4096) begin
            fail("bench fault: too many open cases for one verdict");
            return;
          end
          foreach (moments[m]) foreach (candidates[c]) begin
            for (int reported = 0; reported < 2; reported++) begin
              stream_t updated;
              bit written;
              recovery_case_t recovery;
              if (match.action[ACTION_SCHEDULE] && reported == 0) continue;
              choice.verdict = matched_verdict(item.header, match, schedule, moments[m], timeout, candidates[c],
                                               reported != 0, updated, written, recovery);
              choice.writes = written;
              choice.stream = match.stream;
              choice.updated = updated;
              choice.recovery = recovery;
              choice.checked = match.action[ACTION_SCHEDULE];
              choice.in_sync = moments[m].in_sync;
              choice.window_outside = choice.verdict[VERDICT_WINDOW];
              choice.gate_closed = choice.verdict[VERDICT_GATE];
              push_option(list, choice);
            end
          end
        end
      end
    endfunction

    function bit overlaps_header(write_entry_t entry, pending_t item);
      if (entry.target == TARGET_REGISTERS &&
          !(entry.index == REG_CONTROL || entry.index == REG_DEFAULT_ACTION || entry.index == REG_RECOVERY_TIMEOUT))
        return 1'b0;
      if (model.is_stream_target(entry.target) || entry.target == TARGET_GATE_LIST) return 1'b0;
      return entry.first <= item.accept + latency + 1 && entry.last >= item.accept - 1;
    endfunction

    function void judge_verdict(pending_t item, bit [47:0] observed, longint clock_edge);
      int entries [$];
      option_t options [$];
      option_t accepted [$];
      int streams_touched [$];

      foreach (write_log[i]) if (overlaps_header(write_log[i], item)) entries.push_back(i);
      if (entries.size() > 4) begin
        fail("bench fault: more than four table writes overlap one header");
        return;
      end

      for (int combo = 0; combo < (1 << entries.size()); combo++) begin
        bit [63:0] saved_value [$];
        bit saved_known [$];
        foreach (entries[k]) begin
          write_entry_t entry;
          entry = write_log[entries[k]];
          saved_value.push_back(model.peek(entry.target, entry.index));
          saved_known.push_back(model.known(entry.target, entry.index));
        end
        for (int k = entries.size() - 1; k >= 0; k--) begin
          write_entry_t entry;
          entry = write_log[entries[k]];
          if (entry.old_known) model.poke(entry.target, entry.index, entry.old_value);
          else model.forget(entry.target, entry.index);
        end
        foreach (entries[k]) begin
          write_entry_t entry;
          entry = write_log[entries[k]];
          if (combo[k]) model.poke(entry.target, entry.index, entry.new_value);
        end
        view_options(item, combo, options);
        for (int k = entries.size() - 1; k >= 0; k--) begin
          write_entry_t entry;
          entry = write_log[entries[k]];
          if (saved_known[k]) model.poke(entry.target, entry.index, saved_value[k]);
          else model.forget(entry.target, entry.index);
        end
      end

      foreach (options[k]) if (options[k].verdict == observed) accepted.push_back(options[k]);
      verdicts_checked++;
      if (accepted.size() == 0) begin
        string text;
        text = $sformatf("verdict %012h for header %064h accepted at edge %0d (gate list %0d, restart %0d, open until %0d, sync seen %0d); allowed:",
                         observed, item.header, item.accept, gate_enabled, gate_restart_edge, gate_any_until, gate_seen_sync);
        foreach (options[k]) if (k < 6) text = {text, $sformatf(" %012h", options[k].verdict)};
        fail(text);
        return;
      end

      // statistics and ordering of table versions
      begin
        bit all_live;
        bit all_dead;
        bit all_sync;
        bit all_resync;
        bit all_checked;
        bit all_closed;
        bit all_open;
        bit all_outside;
        bit all_inside;
        all_live = 1'b1;
        all_dead = 1'b1;
        all_sync = 1'b1;
        all_resync = 1'b1;
        all_checked = 1'b1;
        all_closed = 1'b1;
        all_open = 1'b1;
        all_outside = 1'b1;
        all_inside = 1'b1;
        foreach (accepted[k]) begin
          if (!accepted[k].live) all_live = 1'b0;
          if (accepted[k].live) all_dead = 1'b0;
          if (!accepted[k].checked) all_checked = 1'b0;
          if (!accepted[k].in_sync) all_sync = 1'b0;
          if (accepted[k].in_sync) all_resync = 1'b0;
          if (!accepted[k].gate_closed) all_closed = 1'b0;
          if (accepted[k].gate_closed) all_open = 1'b0;
          if (!accepted[k].window_outside) all_outside = 1'b0;
          if (accepted[k].window_outside) all_inside = 1'b0;
        end
        if (all_live) verdicts_live++;
        if (all_dead) verdicts_dead++;
        if (observed[VERDICT_MATCHED]) verdicts_matched++;
        if (observed[VERDICT_FORWARD]) verdicts_forwarded++;
        if (all_live && all_checked) begin
          if (all_sync) verdicts_sync++;
          if (all_resync) verdicts_resync++;
          if (all_closed) verdicts_gate_closed++;
          if (all_open) verdicts_gate_open++;
          if (all_outside) verdicts_outside++;
          if (all_inside) verdicts_inside++;
          if (all_sync && clock_edge - 1 > gate_any_until && clock_edge - LAG - 3 > gate_restart_edge) gate_seen_sync = 1'b1;
          if (all_outside || all_inside) window_seen[observed[39:32]][all_outside]++;
        end
        begin
          bit same;
          same = 1'b1;
          foreach (accepted[k]) if (accepted[k].recovery != accepted[0].recovery) same = 1'b0;
          if (same) recovery_seen[int'(accepted[0].recovery)]++;
        end
      end

      foreach (entries[k]) begin
        bit all_new;
        bit all_old;
        all_new = 1'b1;
        all_old = 1'b1;
        foreach (accepted[j]) begin
          if (accepted[j].combo[k]) all_old = 1'b0;
          else all_new = 1'b0;
        end
        // a single word is read at a fixed offset from the accept, so versions cannot go backwards
        if (all_new && !all_old) begin
          write_log[entries[k]].seen_new = 1'b1;
          write_log[entries[k]].new_only++;
        end else if (all_old && !all_new) begin
          if (write_log[entries[k]].seen_new)
            fail($sformatf("header accepted at edge %0d saw the old word of %0h:%0h after a header that saw the new one",
                           item.accept, write_log[entries[k]].target, write_log[entries[k]].index));
          write_log[entries[k]].old_only++;
        end
      end

      // stream state after this header
      last_verdict_edge = clock_edge;
      last_verdict_wrote = 1'b0;
      foreach (accepted[k]) begin
        if (accepted[k].writes) begin
          bit seen;
          seen = 1'b0;
          foreach (streams_touched[j]) if (streams_touched[j] == int'(accepted[k].stream)) seen = 1'b1;
          if (!seen) streams_touched.push_back(int'(accepted[k].stream));
        end
      end
      foreach (streams_touched[j]) begin
        stream_t next [$];
        bit keep_old;
        bit [7:0] stream;
        stream = 8'(streams_touched[j]);
        keep_old = 1'b0;
        foreach (accepted[k]) begin
          if (accepted[k].writes && accepted[k].stream == stream) begin
            bit seen;
            seen = 1'b0;
            foreach (next[n]) if (next[n] == accepted[k].updated) seen = 1'b1;
            if (!seen) next.push_back(accepted[k].updated);
          end else begin
            keep_old = 1'b1;
          end
        end
        if (keep_old) begin
          foreach (model.streams[stream][n]) begin
            bit seen;
            seen = 1'b0;
            foreach (next[m]) if (next[m] == model.streams[stream][n]) seen = 1'b1;
            if (!seen) next.push_back(model.streams[stream][n]);
          end
        end
        if (next.size() > 64) fail($sformatf("bench fault: stream %0d has too many open states", stream));
        model.streams[stream] = next;
        stream_write_extend(stream);
        stream_changed(stream);
        last_verdict_wrote = 1'b1;
        last_verdict_stream = stream;
      end
    endfunction

    // ring edge
    function void ring_after_edge();
      bit applied;
      applied = !ring_sync2;
      ring_sync2 = ring_sync1;
      ring_sync1 = before_ring_rst;
      if (ring_edge >= 3) ring_judging = 1'b1;
      if (applied) begin
        if (!ring_in_reset) ring_reset_count++;
        ring_in_reset = 1'b1;
      end else if (ring_in_reset) begin
        ring_in_reset = 1'b0;
        ring_run_start = ring_edge;
        ring_after_reset = 1'b1;
      end

      if (tx_first_driven) begin
        sent_first_edge = ring_edge;
        sent_first_core_edge = core_edge;
      end
      if (tx_last_driven) begin
        sent_last_edge = ring_edge;
        sent_last_core_edge = core_edge;
      end
      tx_first_driven = 1'b0;
      tx_last_driven = 1'b0;

      if (ring_judging) begin
        if (applied && ports.ring_out_valid) fail("ring_out_valid high while the ring domain is in reset");
        if (ports.ring_out_valid) begin
          if (rx_words.size() == 0) begin
            rx_first_edge = ring_edge;
            rx_first_core_edge = core_edge;
          end
          rx_words.push_back(ports.ring_out_data);
          if (rx_words.size() == 6) begin
            ring_frame_t frame;
            frame.words = {rx_words[5], rx_words[4], rx_words[3], rx_words[2], rx_words[1], rx_words[0]};
            frame.first_edge = rx_first_edge;
            frame.first_core_edge = rx_first_core_edge;
            rx_frames.push_back(frame);
            rx_words.delete();
          end
        end else if (rx_words.size() > 0) begin
          if (!ring_cut_allowed) fail($sformatf("ring frame on ring_out cut after %0d words", rx_words.size()));
          rx_words.delete();
        end
      end

      if (tx_words.size() > 0) begin
        ports.ring_in_valid = 1'b1;
        ports.ring_in_data = tx_words.pop_front();
        tx_first_driven = tx_first.pop_front();
        tx_last_driven = tx_last.pop_front();
      end else begin
        ports.ring_in_valid = 1'b0;
        ports.ring_in_data = 16'h0;
      end
    endfunction

    // ring master, one frame on the ring at a time
    bit ring_abandon;
    bit read_may_be_lost;
    longint answer_core_edge;
    longint answer_ring_edge;
    int last_write_id;

    // frame for another node sent right behind the next access
    bit behind_armed;
    bit [95:0] behind_frame;
    int behind_passed;

    task ring_transfer(input bit [95:0] frame, input int words, input int wait_limit,
                                 output bit returned, output ring_frame_t back);
      longint start;
      returned = 1'b0;
      back.words = '0;
      back.first_edge = 0;
      back.first_core_edge = 0;
      if (rx_frames.size() != 0) begin
        fail("ring frame on ring_out that no access asked for");
        rx_frames.delete();
      end
      @(ring_tick);
      for (int k = 0; k < words; k++) begin
        tx_words.push_back(frame[16*k +: 16]);
        tx_first.push_back(k == 0);
        tx_last.push_back(k == words - 1);
      end
      if (behind_armed) begin
        for (int k = 0; k < 6; k++) begin
          tx_words.push_back(behind_frame[16*k +: 16]);
          tx_first.push_back(1'b0);
          tx_last.push_back(1'b0);
        end
      end
      start = ring_edge;
      forever begin
        while (behind_armed && rx_frames.size() > 0 && rx_frames[0].words == behind_frame) begin
          void'(rx_frames.pop_front());
          behind_passed++;
        end
        if (rx_frames.size() > 0 || ring_edge >= start + words + 1 + wait_limit || ring_abandon) break;
        @(ring_tick);
      end
      if (rx_frames.size() > 0) begin
        back = rx_frames.pop_front();
        returned = 1'b1;
      end
    endtask

    task ring_access(input bit write, input bit [7:0] target, input bit [15:0] index, input bit [63:0] data,
                               input expect_t expectation, input bit may_be_lost,
                               output bit returned, output bit [1:0] status, output bit [63:0] read_data,
                               output longint window_first, output longint window_last);
      bit [95:0] frame;
      ring_frame_t back;
      int bound;
      bit first_after_reset;
      while (ring_busy) @(ring_tick);
      ring_busy = 1'b1;
      frame = '0;
      frame[15:0] = {write ? 2'b10 : 2'b01, 2'b00, RING_NODE, target};
      frame[31:16] = index;
      frame[95:32] = write ? data : {random_word(), random_word()};
      first_after_reset = ring_after_reset;
      ring_after_reset = 1'b0;
      ring_transfer(frame, 6, 64, returned, back);
      ring_busy = 1'b0;
      status = 2'b00;
      read_data = '0;
      window_first = sent_last_core_edge;
      window_last = returned ? back.first_core_edge : core_edge;
      answer_core_edge = window_last;
      answer_ring_edge = returned ? back.first_edge : ring_edge;
      if (!returned) begin
        if (!may_be_lost) fail($sformatf("ring frame for target %02h index %04h not returned", target, index));
        return;
      end
      ring_frames_done++;
      bound = RING_RETURN_BOUND + (first_after_reset ? RING_RESET_WAIT : 0);
      check(back.first_edge - sent_last_edge >= 0 && back.first_edge - sent_last_edge <= bound,
            $sformatf("ring frame returned %0d ring cycles after its last word, bound %0d",
                      back.first_edge - sent_last_edge, bound));
      check(back.words[15:14] == frame[15:14] && back.words[11:8] == RING_NODE && back.words[7:0] == target,
            $sformatf("returned word 0 %04h for sent %04h", back.words[15:0], frame[15:0]));
      check(back.words[31:16] == index, $sformatf("returned index %04h for %04h", back.words[31:16], index));
      status = back.words[13:12];
      case (expectation)
        EXPECT_DONE: check(status == STATUS_DONE,
                           $sformatf("status %02b for %s of target %02h index %04h, expected done", status,
                                     write ? "write" : "read", target, index));
        EXPECT_ERROR: check(status == STATUS_ERROR,
                            $sformatf("status %02b for %s of target %02h index %04h, expected error", status,
                                      write ? "write" : "read", target, index));
        default: check(status == STATUS_DONE || status == STATUS_ERROR,
                       $sformatf("status %02b, expected done or error", status));
      endcase
      if (status == STATUS_DONE && write)
        check(back.words[95:32] == data, $sformatf("write returned data %016h for %016h", back.words[95:32], data));
      if (status == STATUS_DONE && !write) read_data = back.words[95:32];
    endtask

    function int find_entry(int id);
      foreach (write_log[i]) if (write_log[i].id == id) return i;
      return -1;
    endfunction

    function void prune_log();
      for (int i = write_log.size() - 1; i >= 0; i--) begin
        if (write_log[i].last != FOREVER && write_log[i].last + 2 * latency + WEEK_SETTLE + 400 < core_edge)
          write_log.delete(i);
      end
    endfunction

    function bit gate_affecting(bit [7:0] target, bit [15:0] index, bit [63:0] old_value, bit [63:0] new_value);
      if (target == TARGET_GATE_LIST) return gate_enabled;
      if (target != TARGET_REGISTERS) return 1'b0;
      if (index == REG_CONTROL) return old_value[1] || new_value[1];
      if (index == REG_GATE_RESYNC_STATE) return 1'b1;
      if (index == REG_GATE_COMMIT) return new_value[0];
      return 1'b0;
    endfunction

    function void gate_after_write(bit [7:0] target, bit [15:0] index, bit [63:0] new_value, longint last);
      if (target == TARGET_REGISTERS && index == REG_CONTROL) begin
        gate_enabled = new_value[1];
        if (new_value[1]) gate_restart(last);
      end
      if (target == TARGET_REGISTERS && index == REG_GATE_COMMIT) begin
        gate_base = longint'(model.register_value(REG_GATE_BASE_SECONDS)) * NS_PER_SECOND +
                    longint'(model.register_value(REG_GATE_BASE_NS));
        gate_cycle = longint'(model.register_value(REG_GATE_CYCLE_TIME)[31:0]);
        gate_length = int'(model.register_value(REG_GATE_LIST_LENGTH)[8:0]);
        gate_restart(last);
      end
      gate_any_until = last;
    endfunction

    // a stream word written while headers of the stream are in flight lands between two of their updates,
    // so every alternative gets a copy with the word applied (marked) after each update until the answer
    bit stream_write_open;
    bit [7:0] stream_write_target;
    bit [7:0] stream_write_stream;
    bit [31:0] stream_write_value;

    function void stream_alternative(bit [7:0] stream, stream_t choice);
      foreach (model.streams[stream][k]) if (model.streams[stream][k] == choice) return;
      model.streams[stream].push_back(choice);
    endfunction

    function void stream_write_extend(bit [7:0] stream);
      int count;
      if (!stream_write_open || stream != stream_write_stream) return;
      count = model.streams[stream].size();
      for (int k = 0; k < count; k++) begin
        if (!model.streams[stream][k].written) begin
          stream_t applied;
          applied = stream_with_word(model.streams[stream][k], stream_write_target, stream_write_value);
          applied.written = 1'b1;
          stream_alternative(stream, applied);
        end
      end
      if (model.streams[stream].size() > 64) fail($sformatf("bench fault: stream %0d has too many open states", stream));
      stream_changed(stream);
    endfunction

    function void stream_write_begin(bit [7:0] target, bit [7:0] stream, bit [31:0] value);
      stream_t marks [$];
      if (model.streams[stream].size() == 0) begin
        stream_t fresh;
        fresh = '0;
        model.streams[stream].push_back(fresh);
      end
      foreach (model.streams[stream][k]) begin
        stream_t plain;
        bit seen;
        plain = model.streams[stream][k];
        plain.written = 1'b0;
        seen = 1'b0;
        foreach (marks[j]) if (marks[j] == plain) seen = 1'b1;
        if (!seen) marks.push_back(plain);
      end
      model.streams[stream] = marks;
      stream_write_open = 1'b1;
      stream_write_target = target;
      stream_write_stream = stream;
      stream_write_value = value;
      stream_write_extend(stream);
    endfunction

    // done keeps only the alternatives with the word applied; otherwise the write may or may not be done
    function void stream_write_end(bit done);
      stream_t kept [$];
      bit [7:0] stream;
      stream = stream_write_stream;
      stream_write_open = 1'b0;
      foreach (model.streams[stream][k]) begin
        stream_t plain;
        bit seen;
        if (done && !model.streams[stream][k].written) continue;
        plain = model.streams[stream][k];
        plain.written = 1'b0;
        seen = 1'b0;
        foreach (kept[j]) if (kept[j] == plain) seen = 1'b1;
        if (!seen) kept.push_back(plain);
      end
      model.streams[stream] = kept;
      model.poke(stream_write_target, {8'h0, stream}, 64'h1);
      stream_changed(stream);
    endfunction

    task ring_write(input bit [7:0] target, input bit [15:0] index, input bit [63:0] data,
                              input expect_t expectation, input bit may_be_lost, output bit [1:0] status);
      write_entry_t entry;
      bit logged;
      bit stream_word;
      bit gate_effect;
      bit returned;
      bit [63:0] unused;
      longint first;
      longint last;
      int slot;
      int resets_before;
      logged = model_ready && expectation != EXPECT_ERROR && model.target_exists(target, index) &&
               !(target == TARGET_REGISTERS && !model.register_writable(index));
      stream_word = logged && model.is_stream_target(target);
      gate_effect = 1'b0;
      last_write_id = 0;
      resets_before = core_reset_count;
      if (stream_word) begin
        stream_write_begin(target, index[7:0], data[31:0]);
        if (target == TARGET_STATE) ager_watch();
      end else if (logged) begin
        entry = '{default: '0};
        entry.id = ++write_serial;
        entry.target = target;
        entry.index = index;
        entry.old_known = model.known(target, index);
        entry.old_value = model.peek(target, index);
        entry.new_value = target == TARGET_REGISTERS ? data & model.register_mask(index) : data & model.table_mask(target);
        entry.first = core_edge;
        entry.last = FOREVER;
        write_log.push_back(entry);
        last_write_id = entry.id;
        gate_effect = gate_affecting(target, index, entry.old_value, entry.new_value);
        if (gate_effect) gate_any_until = FOREVER;
      end
      ring_access(1'b1, target, index, data, expectation, may_be_lost, returned, status, unused, first, last);
      if (stream_word) begin
        stream_write_end(returned && status == STATUS_DONE);
        ager_watch();
      end else if (logged) begin
        slot = find_entry(entry.id);
        if (returned && status == STATUS_DONE && slot >= 0) begin
          write_log[slot].last = last;
          model.write(target, index, data);
          if (gate_effect) gate_after_write(target, index, entry.new_value, last);
          if (target == TARGET_REGISTERS && index == REG_RECOVERY_TIMEOUT) ager_watch();
        end else if (returned && core_reset_count != resets_before && slot >= 0) begin
          // an error across a core reset: the word may have been written before the reset, registers are
          // cleared by it, table words keep either value
          if (target == TARGET_REGISTERS) write_log[slot].last = last_core_reset_edge;
          if (gate_effect) gate_any_until = core_edge;
        end else if (returned) begin
          if (slot >= 0) write_log.delete(slot);
          if (gate_effect) gate_any_until = core_edge;
        end
      end
      prune_log();
    endtask

    task ring_read(input bit [7:0] target, input bit [15:0] index, input expect_t expectation,
                             output bit [1:0] status, output bit [63:0] value, output longint first, output longint last);
      bit returned;
      if (model_ready && model.is_stream_target(target) && index < 256) begin
        watch_active = 1'b1;
        watch_target = target;
        watch_stream = index[7:0];
        watch_values.delete();
        watch_changed = 1'b0;
        stream_changed(index[7:0]);
        watch_changed = 1'b0;
      end
      ring_access(1'b0, target, index, 64'h0, expectation, read_may_be_lost, returned, status, value, first, last);
    endtask

    task write_word(input bit [7:0] target, input bit [15:0] index, input bit [63:0] data);
      bit [1:0] status;
      ring_write(target, index, data, EXPECT_DONE, 1'b0, status);
    endtask

    task write_register(input bit [15:0] index, input bit [63:0] data);
      write_word(TARGET_REGISTERS, index, data);
    endtask

    task init_stream(input int stream);
      write_word(TARGET_STATE, 16'(stream), 64'h8000_0000);
      write_word(TARGET_HISTORY, 16'(stream), 64'h0);
      write_word(TARGET_PASSED, 16'(stream), 64'h0);
      write_word(TARGET_DISCARDED, 16'(stream), 64'h0);
    endtask

    // read-back against the model
    function void check_register(bit [15:0] index, bit [63:0] value, longint first, longint last);
      bit [63:0] mask;
      mask = model.register_mask(index);
      case (index)
        REG_STATUS: begin
          bit valid_can [2];
          bit sync_can [2];
          bit live_can [2];
          bit enable;
          enable = model.register_value(REG_CONTROL)[0];
          valid_can = '{1'b0, 1'b0};
          sync_can = '{1'b0, 1'b0};
          live_can = '{1'b0, 1'b0};
          for (longint clock_edge = first; clock_edge <= last; clock_edge++) begin
            gate_option_t gates [$];
            bit valid_now [2];
            valid_now = '{clock_edge < tv_certain_from, clock_edge >= tv_possible_from};
            valid_can[0] |= valid_now[0];
            valid_can[1] |= valid_now[1];
            live_can[0] |= !enable || valid_now[0];
            live_can[1] |= enable && valid_now[1];
            gate_options(clock_edge, 1'b0, gates);
            foreach (gates[k]) sync_can[gates[k].in_sync] = 1'b1;
          end
          check(valid_can[value[0]], $sformatf("STATUS time valid %0d not expected", value[0]));
          check(sync_can[value[1]], $sformatf("STATUS gate list in sync %0d not expected", value[1]));
          check(live_can[value[2]], $sformatf("STATUS live %0d not expected", value[2]));
        end
        REG_GATE_STATE: begin
          bit found;
          found = 1'b0;
          for (longint clock_edge = first; clock_edge <= last && !found; clock_edge++) begin
            gate_option_t gates [$];
            gate_options(clock_edge, 1'b0, gates);
            foreach (gates[k]) begin
              if (gates[k].gates == value[31:0] && (gates[k].any_entry || gates[k].entry == value[39:32])) found = 1'b1;
            end
          end
          check(found, $sformatf("GATE_STATE %010h not expected", value[39:0]));
        end
        REG_BLOCK_ID: check(value[19:0] == {4'(depth), 16'hCB5A}, $sformatf("BLOCK_ID %05h", value[19:0]));
        REG_GATE_COMMIT: check(value == 64'h0, $sformatf("write-only GATE_COMMIT read %016h, expected zero", value));
        default: begin
          // a write whose answer was lost, or that overlaps the read, may or may not be in force
          bit found;
          found = (value & mask) == (model.register_value(index) & mask);
          foreach (write_log[i]) begin
            if (write_log[i].target == TARGET_REGISTERS && write_log[i].index == index && write_log[i].last >= first &&
                ((value & mask) == (write_log[i].new_value & mask) || (value & mask) == (write_log[i].old_value & mask)))
              found = 1'b1;
          end
          check(found, $sformatf("register %0d read %016h, expected %016h", index, value & mask,
                                 model.register_value(index) & mask));
        end
      endcase
    endfunction

    function void check_stream_word(bit [7:0] target, bit [7:0] stream, bit [31:0] value);
      bit found;
      if (model.streams[stream].size() == 0 || !model.known(target, {8'h0, stream})) return;
      found = 1'b0;
      foreach (watch_values[k]) if (watch_values[k] == value) found = 1'b1;
      check(found, $sformatf("stream %0d word %02h read %08h, expected one of %0d values, first %08h", stream, target,
                             value, watch_values.size(), watch_values.size() > 0 ? watch_values[0] : 32'h0));
      if (found && !watch_changed) begin
        stream_t kept [$];
        foreach (model.streams[stream][k]) if (stream_word(model.streams[stream][k], target) == value) kept.push_back(model.streams[stream][k]);
        model.streams[stream] = kept;
      end
    endfunction

    task read_check(input bit [7:0] target, input bit [15:0] index);
      bit [1:0] status;
      bit [63:0] value;
      longint first;
      longint last;
      expect_t expectation;
      expectation = model.target_exists(target, index) ? EXPECT_DONE : EXPECT_ERROR;
      ring_read(target, index, expectation, status, value, first, last);
      if (status == STATUS_DONE) begin
        if (target == TARGET_REGISTERS) check_register(index, value, first, last);
        else if (model.is_stream_target(target)) check_stream_word(target, index[7:0], value[31:0]);
        else if (model.known(target, index)) begin
          bit [63:0] mask;
          // reserved node bits in flops need not be stored
          mask = target == TARGET_TREE_FLOPS ? ~64'h0000_0300_0000_003F : ~64'h0;
          check((value & mask) == (model.peek(target, index) & mask),
                $sformatf("target %02h index %0d read %016h, expected %016h", target, index, value, model.peek(target, index)));
        end
      end
      watch_active = 1'b0;
    endtask

    task write_read(input bit [15:0] index, input bit [63:0] data);
      write_register(index, data);
      read_check(TARGET_REGISTERS, index);
    endtask

    task error_access(input bit [7:0] target, input bit [15:0] index);
      bit [1:0] status;
      bit [63:0] value;
      longint first;
      longint last;
      ring_read(target, index, EXPECT_ERROR, status, value, first, last);
      watch_active = 1'b0;
      ring_write(target, index, {random_word(), random_word()}, EXPECT_ERROR, 1'b0, status);
    endtask

    // waiting
    task wait_cycles(input int count);
      repeat (count) @(core_tick);
    endtask

    task wait_ring(input int count);
      repeat (count) @(ring_tick);
    endtask

    task wait_quiet();
      while (offers.size() > 0 || traffic_left > 0 || pending.size() > 0) @(core_tick);
    endtask

    task jump_time(input longint unsigned value);
      time_jump_value = value;
      time_jump_pending = 1'b1;
      @(core_tick);
    endtask

    // returns at a ring edge's own tick; the event can report a trigger from an earlier time step, so the
    // time is checked against the edge
    task ring_edge_now();
      do @(ring_tick); while ($realtime > ring_edge_time + 0.3);
    endtask

    // time of a core edge already counted; core_edge_time moves at the edge, core_edge only at its tick
    function realtime core_edge_time_of(longint clock_edge);
      realtime counted;
      counted = core_edge_time;
      if (longint'(($realtime - core_edge_time) * 1000.0) < 200) counted -= core_period;
      return counted - real'(core_edge - clock_edge) * core_period;
    endfunction

    function realtime ring_edge_time_of(longint clock_edge);
      realtime counted;
      counted = ring_edge_time;
      if (longint'(($realtime - ring_edge_time) * 1000.0) < 200) counted -= ring_period;
      return counted - real'(ring_edge - clock_edge) * ring_period;
    endfunction

    // core edge that is the last before a ring edge some whole ring cycles from the present one
    function longint core_edge_before(longint ring_cycles);
      longint gap;
      gap = longint'((ring_edge_time + real'(ring_cycles) * ring_period - core_edge_time_of(core_edge)) * 1000.0);
      return core_edge + (gap - 1) / longint'(core_period * 1000.0);
    endfunction

    // PTP time that edge core_edge + ahead will sample
    function longint unsigned ptp_ahead(longint ahead);
      return ptp_driven + longint'((ptp_fraction + (ahead - 1) * core_period_ps) / 1000);
    endfunction

    function bit [19:0] week_now();
      return time_of_week(seconds_of_ns(ptp_driven), model.register_value(REG_WEEK_OFFSET)[19:0]);
    endfunction

    // time at which the week reaches a second, fraction in ns after that second starts
    function longint unsigned time_for_week(bit [19:0] week, longint unsigned fraction);
      longint unsigned seconds;
      longint unsigned ahead;
      seconds = seconds_of_ns(ptp_driven) + 10;
      ahead = (longint'(week) + WEEK_SECONDS - longint'(time_of_week(seconds, model.register_value(REG_WEEK_OFFSET)[19:0]))) % WEEK_SECONDS;
      return (seconds + ahead) * NS_PER_SECOND + fraction;
    endfunction

    // headers
    function bit [255:0] random_header();
      bit [255:0] header;
      for (int k = 0; k < 8; k++) header[32*k +: 32] = random_word();
      header[15:0] = 16'h0;
      header[255:240] = 16'd64 + 16'(random_below(1437));
      return header;
    endfunction

    function bit [255:0] with_rtag(bit [255:0] header, bit [15:0] tag_number);
      header[15] = 1'b1;
      header[239:224] = tag_number;
      return header;
    endfunction

    function bit [255:0] with_length(bit [255:0] header, int length);
      header[255:240] = 16'(length);
      return header;
    endfunction

    function bit [255:0] with_field(bit [255:0] header, int field, bit [15:0] value);
      header[16*field +: 16] = value;
      return header;
    endfunction

    function bit [255:0] with_word(bit [255:0] header, int word, bit [31:0] value);
      header[32*word +: 32] = value;
      return header;
    endfunction

    function bit [255:0] selector_header(int slot);
      return with_word(random_header(), 1, SELECTOR_BASE + 32'(slot));
    endfunction

    // test of the stimulus: the model must place a header where the test means it to go
    function void expect_rule(bit [255:0] header, bit found, int tree, int bank, int rule, string what);
      match_t match;
      int missing;
      string word;
      missing = 0;
      match = model.classify(header, missing, word);
      intent(missing == 0, {what, " reaches only written words"});
      if (!found) intent(!match.found, {what, " matches no rule"});
      else intent(match.found && match.tree == 2'(tree) && match.bank == 2'(bank) && match.rule == 8'(rule),
                  $sformatf("%s matches tree %0d bank %0d rule %0d (model: %0d %0d %0d %0d)", what, tree, bank, rule,
                            match.found, match.tree, match.bank, match.rule));
    endfunction

    // one rule per slot; slot s sits in tree s / 4, bank s % 4 and matches key word 1 = SELECTOR_BASE + s
    task direct_forest(input bit [15:0] used);
      for (int tree = 0; tree < 4; tree++) begin
        bit [7:0] leaf;
        bit [7:0] rules [4];
        leaf = 8'(200 + tree);
        for (int bank = 0; bank < 4; bank++) rules[bank] = used[4 * tree + bank] ? 8'(100 + tree) : 8'd255;
        write_word(TARGET_TREE_FLOPS, 16'(4 * tree), tree_node(0, 3, 16'h0, leaf, 1'b1, leaf, 1'b1));
        write_word(TARGET_LEAF, {8'h0, leaf}, leaf_word(rules[0], rules[1], rules[2], rules[3]));
      end
      for (int bank = 0; bank < 4; bank++) write_word(TARGET_RULE0 + 8'(bank), 16'd255, rule_word(32'h0, 63, 0, 8'h0, 8'h0, 3'h0, 4'h0));
    endtask

    task direct_rule(input int slot, input bit [7:0] schedule, input bit [7:0] stream, input bit [3:0] action);
      write_word(TARGET_RULE0 + 8'(slot % 4), 16'(100 + slot / 4),
                 rule_word(SELECTOR_BASE + 32'(slot), 32, 1, schedule, stream, 3'(slot), action));
    endtask

    function bit [63:0] direct_rule_word(int slot, bit [7:0] schedule, bit [7:0] stream, bit [3:0] action);
      return rule_word(SELECTOR_BASE + 32'(slot), 32, 1, schedule, stream, 3'(slot), action);
    endfunction

    task set_gate_list(input longint unsigned base, input longint unsigned cycle, input int length);
      write_register(REG_GATE_BASE_SECONDS, 64'(base / NS_PER_SECOND));
      write_register(REG_GATE_BASE_NS, 64'(base % NS_PER_SECOND));
      write_register(REG_GATE_CYCLE_TIME, 64'(cycle));
      write_register(REG_GATE_LIST_LENGTH, 64'(length));
      write_register(REG_GATE_COMMIT, 64'h1);
    endtask

    // generated traffic
    int slot_count;
    int slot_next;
    bit slot_rtag;
    int same_slot;
    int update_focus;
    bit [15:0] same_sequence;
    bit same_step;
    bit [15:0] stream_sequence [256];
    bit [15:0] workload_values [8];

    function bit [255:0] generate_header();
      bit [255:0] header;
      case (traffic_mode)
        MODE_SLOTS: begin
          header = selector_header(slot_next);
          if (slot_rtag) begin
            header = with_rtag(header, stream_sequence[slot_next]);
            stream_sequence[slot_next]++;
          end
          slot_next = (slot_next + 1) % slot_count;
        end
        MODE_SAME: begin
          header = with_rtag(selector_header(same_slot), same_sequence);
          if (same_step) same_sequence++;
        end
        MODE_WORKLOAD: header = workload_header();
        MODE_UPDATE: header = update_header();
        default: header = random_header();
      endcase
      return header;
    endfunction

    task run_slots(input int slots, input bit rtag, input int count, input int gap);
      traffic_mode = MODE_SLOTS;
      slot_count = slots;
      slot_next = 0;
      slot_rtag = rtag;
      traffic_gap = gap;
      traffic_left = count;
    endtask

    task stop_traffic();
      traffic_left = 0;
      wait_quiet();
    endtask

    // start-up
    task start_block();
      bit [1:0] status;
      bit [63:0] value;
      longint first;
      longint last;
      ports.core_rst_n = 1'b0;
      ports.ring_rst_n = 1'b0;
      clocks_started = 1'b1;
      wait_ring(6);
      #(RING_PERIOD / 3.0);
      ports.ring_rst_n = 1'b1;
      wait_cycles(5);
      #(core_half);
      ports.core_rst_n = 1'b1;
      wait_ring(6);

      ring_read(TARGET_REGISTERS, REG_BLOCK_ID, EXPECT_DONE, status, value, first, last);
      depth = int'(value[19:16]);
      check(value[15:0] == 16'hCB5A, $sformatf("BLOCK_ID code %04h, expected CB5A", value[15:0]));
      check(depth == 6 || depth == 7, $sformatf("BLOCK_ID tree depth %0d", depth));
      if (depth != 6 && depth != 7) depth = 7;
      latency = 2 * depth + 9;
      check(latency <= 25, "latency above the required 25 cycles");
      model = new(depth);
      model.reset_registers();
      model_ready = 1'b1;
      $display("chabazite_tb: test %s, TREE_DEPTH %0d, latency %0d cycles, core period %0.3f ns", test_name, depth,
               latency, core_period);
    endtask

    // basic: registers, errors, ring pass-through, tree and rule semantics, verdict layout
    task program_basic_forest(input bit [19:0] week);
      bit [63:0] reserved;
      bit [7:0] exit_leaf [8];
      int exit_field [8];
      int exit_condition [8];
      bit [15:0] exit_operand [8];
      reserved = 64'h0000_0300_0000_003F;
      exit_leaf = '{8'd10, 8'd11, 8'd12, 8'd13, 8'd14, 8'd15, 8'd0, 8'd0};
      exit_field = '{2, 3, 4, 5, 8, 6, 0, 0};
      exit_condition = '{0, 1, 2, 0, 1, 2, 0, 0};
      exit_operand = '{16'h4000, 16'hBEEF, 16'h0F00, 16'h9000, 16'h1234, 16'h0001, 16'h0, 16'h0};

      // tree 0: a chain that leaves at every level; the root's non-leaf index is junk and must be ignored
      write_word(TARGET_TREE_FLOPS, 16'd0, tree_node(2, 0, 16'h4000, 8'hEE, 1'b0, 8'd10, 1'b1) | reserved);
      write_word(TARGET_TREE_FLOPS, 16'd1, tree_node(3, 1, 16'hBEEF, 8'h21, 1'b0, 8'd11, 1'b1));
      for (int level = 2; level < depth; level++) begin
        bit [63:0] node;
        if (level < depth - 1)
          node = tree_node(exit_field[level], exit_condition[level], exit_operand[level], 8'(16 * (level + 1) + 1), 1'b0,
                           exit_leaf[level], 1'b1);
        else
          node = tree_node(7, 0, 16'h7000, 8'd30, 1'b0, 8'd31, 1'b0);
        if (level == 2) node = node | reserved;
        write_word(TARGET_LEVEL2 + 8'(level - 2), 16'(16 * level + 1), node);
        // decoy where a walk that lost its leaf would land
        write_word(TARGET_LEVEL2 + 8'(level - 2), {8'h0, exit_leaf[level - 1]}, tree_node(0, 3, 16'h0, 8'd40, 1'b1, 8'd40, 1'b1));
      end
      for (int leaf = 10; leaf < 10 + depth - 1; leaf++) write_word(TARGET_LEAF, 16'(leaf), leaf_word(8'(leaf), 8'd255, 8'd255, 8'd255));
      write_word(TARGET_LEAF, 16'd30, leaf_word(8'd30, 8'd255, 8'd255, 8'd255));
      write_word(TARGET_LEAF, 16'd31, leaf_word(8'd31, 8'd255, 8'd255, 8'd255));
      write_word(TARGET_LEAF, 16'd40, leaf_word(8'd40, 8'd255, 8'd255, 8'd255));
      for (int leaf = 10; leaf < 10 + depth - 1; leaf++)
        write_word(TARGET_RULE0, 16'(leaf), rule_word(32'h1000_0000, 4, 0, 8'(leaf) ^ 8'h5A, 8'(leaf) ^ 8'hA5, 3'(leaf), 4'h9));
      write_word(TARGET_RULE0, 16'd30, rule_word(32'h1000_0000, 4, 0, 8'h30 ^ 8'h5A, 8'h30 ^ 8'hA5, 3'h6, 4'h9));
      write_word(TARGET_RULE0, 16'd31, rule_word(32'h1000_0000, 4, 0, 8'h31 ^ 8'h5A, 8'h31 ^ 8'hA5, 3'h7, 4'h9));
      write_word(TARGET_RULE0, 16'd40, rule_word(32'h0, 0, 0, 8'h40, 8'h40, 3'h0, 4'h1));

      // tree 1: key field 14 reads as zero, bank order, schedule checks
      write_word(TARGET_TREE_FLOPS, 16'd4, tree_node(14, 1, 16'h0, 8'd51, 1'b1, 8'd50, 1'b1));
      write_word(TARGET_LEAF, 16'd50, leaf_word(8'd50, 8'd50, 8'd50, 8'd50));
      write_word(TARGET_RULE0 + 8'd0, 16'd50, rule_word(32'hBA00_0000, 32, 2, 8'd1, 8'h31, 3'h0, 4'h5));
      write_word(TARGET_RULE0 + 8'd1, 16'd50, rule_word(32'hBA00_0001, 32, 3, 8'd2, 8'h32, 3'h1, 4'h5));
      write_word(TARGET_RULE0 + 8'd2, 16'd50, rule_word(32'hBA00_0002, 32, 4, 8'd3, 8'h33, 3'h2, 4'hD));
      write_word(TARGET_RULE0 + 8'd3, 16'd50, rule_word(32'hBA00_0003, 32, 5, 8'd4, 8'h34, 3'h3, 4'h4));

      // tree 2: key field 15 reads as zero, the root's right child is level-1 node 2, key word 7 and
      // lengths above 32 never match
      write_word(TARGET_TREE_FLOPS, 16'd8, tree_node(15, 1, 16'h0, 8'hDD, 1'b0, 8'hDE, 1'b0));
      write_word(TARGET_TREE_FLOPS, 16'd10, tree_node(15, 2, 16'hFFFF, 8'd60, 1'b1, 8'd61, 1'b1));
      write_word(TARGET_LEAF, 16'd60, leaf_word(8'd60, 8'd60, 8'd60, 8'd60));
      write_word(TARGET_LEAF, 16'd61, leaf_word(8'd255, 8'd255, 8'd255, 8'd255));
      write_word(TARGET_RULE0 + 8'd0, 16'd60, rule_word(32'hBA00_0000, 16, 5, 8'h60, 8'h61, 3'h4, 4'h1));
      write_word(TARGET_RULE0 + 8'd1, 16'd60, rule_word(32'h0, 0, 7, 8'h62, 8'h63, 3'h5, 4'h1));
      write_word(TARGET_RULE0 + 8'd2, 16'd60, rule_word(32'h0, 63, 6, 8'h64, 8'h65, 3'h6, 4'h1));
      write_word(TARGET_RULE0 + 8'd3, 16'd60, rule_word(32'h0, 33, 6, 8'h66, 8'h67, 3'h7, 4'h1));

      // tree 3: length 32 and length 0, and the condition that always holds
      write_word(TARGET_TREE_FLOPS, 16'd12, tree_node(1, 2, 16'h0800, 8'hCC, 1'b0, 8'd70, 1'b1));
      write_word(TARGET_TREE_FLOPS, 16'd13, tree_node(9, 3, 16'h0, 8'd72, 1'b1, 8'd71, 1'b1));
      write_word(TARGET_LEAF, 16'd70, leaf_word(8'd70, 8'd70, 8'd255, 8'd255));
      write_word(TARGET_LEAF, 16'd71, leaf_word(8'd255, 8'd255, 8'd255, 8'd255));
      write_word(TARGET_LEAF, 16'd72, leaf_word(8'd255, 8'd255, 8'd255, 8'd255));
      write_word(TARGET_RULE0 + 8'd0, 16'd70, rule_word(32'hC0FF_EE01, 32, 6, 8'h70, 8'h71, 3'h5, 4'h8));
      write_word(TARGET_RULE0 + 8'd1, 16'd70, rule_word(32'hFFFF_FFFF, 0, 3, 8'h72, 8'h73, 3'h6, 4'hB));
      for (int bank = 0; bank < 4; bank++) write_word(TARGET_RULE0 + 8'(bank), 16'd255, rule_word(32'h0, 63, 0, 8'h0, 8'h0, 3'h0, 4'h0));

      // schedules around the present second of the week
      write_word(TARGET_SCHEDULE, 16'd1, schedule_word(week - 100, week + 100, 5'd4, 16'd1000));
      write_word(TARGET_SCHEDULE, 16'd2, schedule_word(week + 100, week + 200, 5'd5, 16'd0));
      write_word(TARGET_SCHEDULE, 16'd3, schedule_word(week - 100, week + 100, 5'd3, 16'd0));
      write_word(TARGET_SCHEDULE, 16'd4, schedule_word(week + 10, week + 5, 5'd6, 16'd0));
    endtask

    function bit [255:0] chain_header(bit [15:0] f2, bit [15:0] f3, bit [15:0] f4, bit [15:0] f5,
                                                bit [15:0] f6, bit [15:0] f7, bit [15:0] f8);
      bit [255:0] header;
      header = random_header();
      header = with_field(header, 1, 16'h1000);
      header = with_field(header, 2, f2);
      header = with_field(header, 3, f3);
      header = with_field(header, 4, f4);
      header = with_field(header, 5, f5);
      header = with_field(header, 6, f6);
      header = with_field(header, 7, f7);
      header = with_field(header, 8, f8);
      return with_rtag(header, 16'h1234);
    endfunction

    function bit [255:0] words_header(bit [15:0] f1, bit [31:0] w2, bit [31:0] w3, bit [31:0] w4,
                                                bit [31:0] w5, bit [31:0] w6, int length);
      bit [255:0] header;
      header = random_header();
      header = with_field(header, 1, f1);
      header = with_word(header, 2, w2);
      header = with_word(header, 3, w3);
      header = with_word(header, 4, w4);
      header = with_word(header, 5, w5);
      header = with_word(header, 6, w6);
      header[239:224] = 16'hA5A5;
      return with_length(header, length);
    endfunction

    task basic_probes(ref bit [255:0] probes [$]);
      bit [255:0] header;
      probes.delete();
      header = chain_header(16'h4000, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0);
      expect_rule(header, 1, 0, 0, 10, "root condition >= at equality");
      probes.push_back(header);
      header = chain_header(16'h3FFF, 16'hBEEF, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0);
      expect_rule(header, 1, 0, 0, 11, "level 1 condition =");
      probes.push_back(header);
      header = chain_header(16'h0000, 16'hBEEE, 16'h0100, 16'h0, 16'h0, 16'h0, 16'h0);
      expect_rule(header, 1, 0, 0, 12, "level 2 condition AND");
      probes.push_back(header);
      header = chain_header(16'h0000, 16'h0, 16'hF0FF, 16'h9000, 16'h0, 16'h0, 16'h0);
      expect_rule(header, 1, 0, 0, 13, "level 3 leaf");
      probes.push_back(header);
      header = chain_header(16'h0000, 16'h0, 16'h0, 16'h8FFF, 16'h0, 16'h0, 16'h1234);
      if (depth == 7) begin
        expect_rule(header, 1, 0, 0, 14, "level 4 leaf");
        probes.push_back(header);
        header = chain_header(16'h0000, 16'h0, 16'h0, 16'h0, 16'h0003, 16'h0, 16'h1233);
        expect_rule(header, 1, 0, 0, 15, "level 5 leaf");
        probes.push_back(header);
        header = chain_header(16'h0000, 16'h0, 16'h0, 16'h0, 16'h0002, 16'h7000, 16'h0);
        expect_rule(header, 1, 0, 0, 31, "last level right leaf, flags clear");
        probes.push_back(header);
        header = chain_header(16'h0000, 16'h0, 16'h0, 16'h0, 16'h0002, 16'h6FFF, 16'h0);
        expect_rule(header, 1, 0, 0, 30, "last level left leaf, flags clear");
        probes.push_back(header);
      end else begin
        expect_rule(header, 1, 0, 0, 14, "level 4 leaf");
        probes.push_back(header);
        header = chain_header(16'h0000, 16'h0, 16'h0, 16'h0, 16'h0, 16'h7000, 16'h0);
        expect_rule(header, 1, 0, 0, 31, "last level right leaf, flags clear");
        probes.push_back(header);
        header = chain_header(16'h0000, 16'h0, 16'h0, 16'h0, 16'h0, 16'h6FFF, 16'h0);
        expect_rule(header, 1, 0, 0, 30, "last level left leaf, flags clear");
        probes.push_back(header);
      end
      header = words_header(16'h0000, 32'hBA00_0000, 0, 0, 0, 0, 1000);
      expect_rule(header, 1, 1, 0, 50, "length at the limit");
      probes.push_back(header);
      header = words_header(16'h0000, 32'hBA00_0000, 0, 0, 0, 0, 1001);
      expect_rule(header, 1, 1, 0, 50, "length above the limit");
      probes.push_back(header);
      header = words_header(16'h0000, 0, 32'hBA00_0001, 32'hBA00_0002, 32'hBA00_0003, 0, 200);
      expect_rule(header, 1, 1, 1, 50, "bank 1 before banks 2 and 3, window closed");
      probes.push_back(header);
      header = words_header(16'h0000, 0, 0, 32'hBA00_0002, 32'hBA00_0003, 0, 200);
      expect_rule(header, 1, 1, 2, 50, "bank 2 before bank 3, gate closed");
      probes.push_back(header);
      header = words_header(16'h0000, 0, 0, 0, 32'hBA00_0003, 0, 200);
      expect_rule(header, 1, 1, 3, 50, "tree 1 bank 3 before tree 2 bank 0, wrapping window, no forward");
      probes.push_back(header);
      header = words_header(16'h0000, 0, 0, 0, 32'hBA00_FFFF, 0, 200);
      expect_rule(header, 1, 2, 0, 60, "tree 2 prefix of 16 bits");
      probes.push_back(header);
      header = words_header(16'h0800, 0, 0, 0, 0, 32'hC0FF_EE01, 200);
      expect_rule(header, 1, 3, 0, 70, "prefix of 32 bits");
      probes.push_back(header);
      header = words_header(16'h0800, 0, 0, 0, 0, 32'hC0FF_EE00, 200);
      expect_rule(header, 1, 3, 1, 70, "prefix of 32 bits misses by its last bit, length 0 matches");
      probes.push_back(header);
      header = words_header(16'h0000, 0, 0, 0, 0, 0, 200);
      expect_rule(header, 0, 0, 0, 0, "no rule, word 7 and lengths 33 and 63 never match");
      probes.push_back(header);
      header = with_rtag(words_header(16'h0000, 0, 0, 0, 0, 0, 300), 16'h0042);
      expect_rule(header, 0, 0, 0, 0, "no rule, R-tag copied");
      probes.push_back(header);
    endtask

    task passthrough(input bit [15:0] word0);
      bit [95:0] frame;
      ring_frame_t back;
      bit returned;
      frame = {random_word(), random_word(), random_word()};
      frame[15:0] = word0;
      while (ring_busy) @(ring_tick);
      ring_busy = 1'b1;
      ring_transfer(frame, 6, 16, returned, back);
      ring_busy = 1'b0;
      check(returned, $sformatf("ring frame %04h not passed on", word0));
      if (returned) begin
        check(back.words == frame, $sformatf("frame %04h passed on changed: %024h for %024h", word0, back.words, frame));
        check(back.first_edge == sent_first_edge, $sformatf("frame %04h passed on after %0d cycles instead of one", word0,
                                                            back.first_edge - sent_first_edge + 1));
      end
    endtask

    task test_basic();
      bit [1:0] status;
      bit [63:0] value;
      longint first;
      longint last;
      bit [255:0] probes [$];
      ring_frame_t back;
      bit returned;
      int dead_before;
      int live_before;
      min_checks = 400;

      // registers after reset, then every writable one with two patterns
      for (int index = 0; index <= int'(REG_BLOCK_ID); index++) read_check(TARGET_REGISTERS, 16'(index));
      write_read(REG_DEFAULT_ACTION, 64'hFFFF_FFFF_FFFF_FFFF);
      write_read(REG_DEFAULT_ACTION, 64'h0000_0000_0000_0006);
      write_read(REG_WEEK_OFFSET, 64'hFFFF_FFFF_FFF9_3A7F);
      write_read(REG_WEEK_OFFSET, 64'h0000_0000_0004_5A5A);
      write_read(REG_RECOVERY_TIMEOUT, 64'hFFFF_FFFF_FFFF_FFFF);
      write_read(REG_RECOVERY_TIMEOUT, 64'h0);
      write_read(REG_GATE_BASE_SECONDS, 64'hFFFF_FFFF_FFFF_FFFF);
      write_read(REG_GATE_BASE_SECONDS, 64'h0000_A5A5_5A5A_0F0F);
      write_read(REG_GATE_BASE_NS, 64'hFFFF_FFFF_3B9A_C9FF);
      write_read(REG_GATE_BASE_NS, 64'h0000_0000_1234_5678);
      write_read(REG_GATE_CYCLE_TIME, 64'hFFFF_FFFF_FFFF_FFFF);
      write_read(REG_GATE_CYCLE_TIME, 64'h0000_0000_0001_86A0);
      write_read(REG_GATE_LIST_LENGTH, 64'hFFFF_FFFF_FFFF_FFFF);
      write_read(REG_GATE_LIST_LENGTH, 64'h0000_0000_0000_0104);
      write_read(REG_GATE_RESYNC_STATE, 64'hFFFF_FFFF_FFFF_FFFF);
      write_read(REG_GATE_RESYNC_STATE, 64'h0000_0000_0000_00F0);
      write_read(REG_CONTROL, 64'hFFFF_FFFF_FFFF_FFFC);
      read_check(TARGET_REGISTERS, REG_GATE_COMMIT);
      read_check(TARGET_REGISTERS, REG_STATUS);
      read_check(TARGET_REGISTERS, REG_GATE_STATE);

      // absent targets and indexes
      error_access(TARGET_REGISTERS, 16'h000D);
      error_access(TARGET_REGISTERS, 16'hFFFF);
      error_access(8'h0E, 16'h0);
      error_access(8'h0F, 16'h0);
      error_access(8'h14, 16'h0);
      error_access(8'hFF, 16'h0);
      if (depth == 6) error_access(8'h06, 16'h0);
      error_access(TARGET_TREE_FLOPS, 16'd3);
      error_access(TARGET_TREE_FLOPS, 16'd7);
      error_access(TARGET_TREE_FLOPS, 16'd11);
      error_access(TARGET_TREE_FLOPS, 16'd15);
      error_access(TARGET_TREE_FLOPS, 16'd16);
      error_access(TARGET_LEVEL2, 16'h0100);
      error_access(TARGET_LEAF, 16'h0100);
      error_access(TARGET_RULE0 + 8'd2, 16'h01FF);
      error_access(TARGET_SCHEDULE, 16'h0100);
      error_access(TARGET_GATE_LIST, 16'hFFFF);
      error_access(TARGET_STATE, 16'h0100);
      error_access(TARGET_DISCARDED, 16'h8000);

      // an index above 255 must not reach word 0
      write_word(TARGET_RULE0, 16'd0, 64'h0123_4567_89AB_CDEF);
      write_word(TARGET_TREE_FLOPS, 16'd0, 64'h0000_1357_9BDF_0240);
      write_word(TARGET_LEAF, 16'd0, 64'h0000_0000_DEAD_BEEF);
      ring_write(TARGET_RULE0, 16'h0100, 64'hFFFF_0000_FFFF_0000, EXPECT_ERROR, 1'b0, status);
      ring_write(TARGET_TREE_FLOPS, 16'h0010, 64'h0000_FFFF_0000_FFFF, EXPECT_ERROR, 1'b0, status);
      ring_write(TARGET_LEAF, 16'h0100, 64'h0000_0000_1111_2222, EXPECT_ERROR, 1'b0, status);
      read_check(TARGET_RULE0, 16'd0);
      read_check(TARGET_TREE_FLOPS, 16'd0);
      read_check(TARGET_LEAF, 16'd0);

      // bits above each table's width read as zero
      write_word(TARGET_LEAF, 16'd250, 64'hFFFF_FFFF_FFFF_FFFF);
      write_word(TARGET_TREE_FLOPS, 16'd5, 64'hFFFF_FFFF_FFFF_FFFF);
      write_word(TARGET_LEVEL2, 16'd250, 64'hFFFF_FFFF_FFFF_FFFF);
      write_word(TARGET_LEVEL2 + 8'(depth - 3), 16'd251, 64'hFFFF_FFFF_FFFF_FFFF);
      write_word(TARGET_RULE0 + 8'd1, 16'd250, 64'hFFFF_FFFF_FFFF_FFFF);
      write_word(TARGET_SCHEDULE, 16'd250, 64'hFFFF_FFFF_FFFF_FFFF);
      write_word(TARGET_GATE_LIST, 16'd250, 64'hFFFF_FFFF_FFFF_FFFF);
      write_word(TARGET_STATE, 16'd250, 64'hFFFF_FFFF_FFFF_FFFF);
      write_word(TARGET_HISTORY, 16'd250, 64'hFFFF_FFFF_5555_AAAA);
      read_check(TARGET_LEAF, 16'd250);
      read_check(TARGET_TREE_FLOPS, 16'd5);
      read_check(TARGET_LEVEL2, 16'd250);
      read_check(TARGET_LEVEL2 + 8'(depth - 3), 16'd251);
      read_check(TARGET_RULE0 + 8'd1, 16'd250);
      read_check(TARGET_SCHEDULE, 16'd250);
      read_check(TARGET_GATE_LIST, 16'd250);
      read_check(TARGET_STATE, 16'd250);
      read_check(TARGET_HISTORY, 16'd250);

      // frames that the node does not take pass on unchanged, one cycle later
      passthrough({2'b01, 2'b00, 4'd2, 8'h00});
      passthrough({2'b10, 2'b00, 4'd0, 8'h07});
      passthrough({2'b01, 2'b00, 4'd15, 8'h0C});
      passthrough({2'b00, 2'b00, RING_NODE, 8'h00});
      passthrough({2'b11, 2'b00, RING_NODE, 8'h00});
      passthrough({2'b01, 2'b01, RING_NODE, 8'h00});
      passthrough({2'b10, 2'b11, RING_NODE, 8'h02});

      // a frame cut short is dropped, and the node serves the next one
      while (ring_busy) @(ring_tick);
      ring_busy = 1'b1;
      ring_transfer({32'h0, 32'h0, 16'h000C, {2'b01, 2'b00, RING_NODE, 8'h00}}, 3, 40, returned, back);
      ring_busy = 1'b0;
      check(!returned, "a frame cut short was answered");
      read_check(TARGET_REGISTERS, REG_BLOCK_ID);

      // classification
      program_basic_forest(week_now());
      basic_probes(probes);
      write_register(REG_DEFAULT_ACTION, 64'h0);
      foreach (probes[k]) offer(probes[k], 0);
      wait_quiet();
      write_register(REG_DEFAULT_ACTION, 64'h9);
      foreach (probes[k]) offer(probes[k], 3);
      wait_quiet();
      intent(verdicts_dead >= 2 * probes.size(), "verdicts of a disabled block");
      write_register(REG_CONTROL, 64'h1);
      read_check(TARGET_REGISTERS, REG_STATUS);
      live_before = verdicts_live;
      foreach (probes[k]) offer(probes[k], 0);
      wait_quiet();
      foreach (probes[k]) offer(probes[k], 11);
      wait_quiet();
      intent(verdicts_live >= live_before + 2 * probes.size(), "verdicts of an enabled block");
      intent(verdicts_gate_closed > 0 && verdicts_outside > 0, "schedule checks that fail");

      // a second frame right behind a slow one is passed on busy, or dropped while the first returns, and
      // never executed
      begin
        bit [95:0] slow;
        bit [95:0] behind;
        int busy;
        int answered;
        slow = {32'h0, 32'h0, 16'd250, {2'b01, 2'b00, RING_NODE, TARGET_PASSED}};
        behind = {32'h0, 32'h0, REG_DEFAULT_ACTION, {2'b10, 2'b00, RING_NODE, TARGET_REGISTERS}};
        behind[35:32] = 4'h3;
        busy = 0;
        answered = 0;
        while (ring_busy) @(ring_tick);
        ring_busy = 1'b1;
        ring_cut_allowed = 1'b1;
        @(ring_tick);
        for (int k = 0; k < 12; k++) begin
          tx_words.push_back(k < 6 ? slow[16*k +: 16] : behind[16*(k-6) +: 16]);
          tx_first.push_back(k == 0);
          tx_last.push_back(k == 5);
        end
        wait_ring(12 + 2 * RING_RETURN_BOUND);
        foreach (rx_frames[k]) begin
          if (rx_frames[k].words[15:0] == {behind[15:14], 2'b11, behind[11:0]}) begin
            busy++;
            check(rx_frames[k].words[95:16] == behind[95:16], "busy frame passed on changed");
          end else if (rx_frames[k].words[15:0] == {slow[15:14], STATUS_DONE, slow[11:0]} &&
                     rx_frames[k].words[31:16] == slow[31:16]) begin
            answered++;
          end else begin
            fail($sformatf("unexpected frame %024h behind a slow access", rx_frames[k].words));
          end
        end
        rx_frames.delete();
        rx_words.delete();
        ring_cut_allowed = 1'b0;
        ring_busy = 1'b0;
        check(answered == 1, $sformatf("slow access answered %0d times", answered));
        $display("chabazite_tb: frame behind a slow access %s", busy != 0 ? "passed on busy" : "dropped");
        read_check(TARGET_REGISTERS, REG_DEFAULT_ACTION);
      end

      // a frame for another node close behind an access, passed on while the answer is due
      for (int gap = 0; gap < 2; gap++) begin
        bit [95:0] own;
        bit [95:0] other;
        int answered;
        int passed;
        own = {random_word(), random_word(), REG_BLOCK_ID, {2'b01, 2'b00, RING_NODE, TARGET_REGISTERS}};
        other = {random_word(), random_word(), random_word()};
        other[15:0] = {2'b10, 2'b00, 4'd2, 8'h07};
        answered = 0;
        passed = 0;
        while (ring_busy) @(ring_tick);
        ring_busy = 1'b1;
        @(ring_tick);
        for (int k = 0; k < 6; k++) begin
          tx_words.push_back(own[16*k +: 16]);
          tx_first.push_back(k == 0);
          tx_last.push_back(k == 5);
        end
        while (tx_words.size() > 0) @(ring_tick);
        wait_ring(gap);
        for (int k = 0; k < 6; k++) begin
          tx_words.push_back(other[16*k +: 16]);
          tx_first.push_back(1'b0);
          tx_last.push_back(1'b0);
        end
        wait_ring(12 + RING_RETURN_BOUND);
        foreach (rx_frames[k]) begin
          if (rx_frames[k].words == other) begin
            passed++;
          end else if (rx_frames[k].words[31:0] == {REG_BLOCK_ID, own[15:14], STATUS_DONE, own[11:0]}) begin
            answered++;
            check(rx_frames[k].words[51:32] == {4'(depth), 16'hCB5A},
                  $sformatf("BLOCK_ID %05h with a frame passing", rx_frames[k].words[51:32]));
            check(rx_frames[k].first_edge - sent_last_edge <= RING_RETURN_BOUND,
                  $sformatf("answer %0d ring cycles after the last word with a frame passing",
                            rx_frames[k].first_edge - sent_last_edge));
          end else begin
            fail($sformatf("unexpected frame %024h with a frame for another node passing", rx_frames[k].words));
          end
        end
        rx_frames.delete();
        ring_busy = 1'b0;
        check(passed == 1 && answered == 1,
              $sformatf("%0d ring cycles between the frames: passed on %0d times, answered %0d times", gap, passed, answered));
      end
      for (int index = 0; index <= int'(REG_BLOCK_ID); index++) read_check(TARGET_REGISTERS, 16'(index));
    endtask

    // workload: sustained traffic over deep trees, schedule checks and recovery
    function bit [7:0] deep_address(int level, int word);
      return 8'(16 * level + word);
    endfunction

    task program_deep_forest();
      int lengths [8];
      lengths = '{4, 8, 16, 12, 24, 32, 20, 63};
      for (int tree = 0; tree < 4; tree++) begin
        write_word(TARGET_TREE_FLOPS, 16'(4 * tree),
                   tree_node(1 + tree, 0, 16'h8000, 8'h0E, 1'b0, tree == 3 ? 8'd14 : 8'h0D, tree == 3));
        write_word(TARGET_TREE_FLOPS, 16'(4 * tree + 1),
                   tree_node(5 + tree, 2, 16'h00F0, tree == 2 ? 8'd15 : deep_address(2, tree % 3), tree == 2,
                             deep_address(2, (tree + 1) % 3), 1'b0));
        if (tree != 3)
          write_word(TARGET_TREE_FLOPS, 16'(4 * tree + 2),
                     tree_node(9 + tree, 1, 16'h2222, deep_address(2, tree % 3), 1'b0, deep_address(2, (tree + 2) % 3), 1'b0));
      end
      for (int level = 2; level < depth; level++) begin
        for (int word = 0; word < 3; word++) begin
          int field;
          int condition;
          bit [15:0] operand;
          bit [63:0] node;
          field = 2 + ((level * 3 + word * 5) % 12);
          condition = (level + word) % 3;
          operand = condition == 0 ? 16'h8000 : condition == 1 ? 16'h1111 * 16'(word + 1) : 16'h0F0F >> word;
          if (level == depth - 1)
            node = tree_node(field, condition, operand, 8'(2 * word), 1'b0, 8'(2 * word + 1), 1'b0);
          else if ((level + word) % 4 == 1)
            node = tree_node(field, condition, operand, deep_address(level + 1, (word + 1) % 3), 1'b0,
                             8'(6 + (level * 3 + word) % 8), 1'b1);
          else
            node = tree_node(field, condition, operand, deep_address(level + 1, (word + 1) % 3), 1'b0,
                             deep_address(level + 1, (word + 2) % 3), 1'b0);
          write_word(TARGET_LEVEL2 + 8'(level - 2), {8'h0, deep_address(level, word)}, node);
        end
      end
      for (int leaf = 0; leaf < 16; leaf++)
        write_word(TARGET_LEAF, 16'(leaf), leaf_word(8'(leaf % 8), 8'((leaf + 3) % 8), 8'((leaf + 6) % 8), 8'((leaf + 1) % 8)));
      for (int bank = 0; bank < 4; bank++) begin
        for (int rule = 0; rule < 8; rule++) begin
          bit [3:0] action;
          case (rule % 4)
            0: action = 4'h3;
            1: action = 4'h7;
            2: action = 4'h5;
            default: action = 4'h9;
          endcase
          if (bank == 3 && rule == 7) action = 4'h0;
          write_word(TARGET_RULE0 + 8'(bank), 16'(rule),
                     rule_word({workload_values[(rule + bank) % 8], workload_values[(3 * rule + bank) % 8]},
                               lengths[(rule + 2 * bank) % 8], 1 + (rule + bank) % 6, 8'((rule + bank) % 4),
                               8'((rule + 2 * bank) % 6), 3'(rule), action));
        end
      end
    endtask

    function bit [255:0] workload_header();
      bit [255:0] header;
      match_t match;
      int missing;
      string word;
      header = random_header();
      for (int field = 1; field < 14; field++)
        if (random_below(4) != 0) header = with_field(header, field, workload_values[random_below(8)]);
      header[2:0] = 3'(random_below(8));
      header = with_length(header, 64 + random_below(1500));
      if (random_below(4) != 0) begin
        bit [15:0] tag_number;
        missing = 0;
        match = model.classify(header, missing, word);
        tag_number = 16'(random_word());
        if (match.found) begin
          bit [15:0] next;
          int choice;
          next = stream_sequence[match.stream];
          choice = random_below(100);
          if (choice < 78) begin
            tag_number = next;
            stream_sequence[match.stream] = next + 16'd1;
          end else if (choice < 86) tag_number = next - 16'd1;
          else if (choice < 92) tag_number = next - 16'd2 - 16'(random_below(8));
          else if (choice < 95) tag_number = next + 16'd40 + 16'(random_below(100));
          else begin
            tag_number = next + 16'd3;
            stream_sequence[match.stream] = next + 16'd4;
          end
        end
        header = with_rtag(header, tag_number);
      end
      return header;
    endfunction

    task test_workload();
      bit [19:0] week;
      int live_before;
      min_checks = 2500;
      workload_values = '{16'h0000, 16'h1111, 16'h2222, 16'h3333, 16'h8000, 16'h80F0, 16'hFFFF, 16'h0F0F};
      write_register(REG_WEEK_OFFSET, 64'd123456);
      write_register(REG_RECOVERY_TIMEOUT, 64'd64);
      write_register(REG_DEFAULT_ACTION, 64'h8);
      write_register(REG_GATE_RESYNC_STATE, 64'h5);
      program_deep_forest();
      week = week_now();
      write_word(TARGET_SCHEDULE, 16'd0, schedule_word(20'd0, 20'd604800, 5'd0, 16'd0));
      write_word(TARGET_SCHEDULE, 16'd1, schedule_word(week - 50, week + 50, 5'd1, 16'd1500));
      write_word(TARGET_SCHEDULE, 16'd2, schedule_word(week + 50, week + 60, 5'd2, 16'd0));
      write_word(TARGET_SCHEDULE, 16'd3, schedule_word(week + 10, week + 5, 5'd3, 16'd1024));
      write_word(TARGET_GATE_LIST, 16'd0, gate_entry(32'h0000_000B, 32'd600));
      write_word(TARGET_GATE_LIST, 16'd1, gate_entry(32'h0000_0007, 32'd900));
      write_word(TARGET_GATE_LIST, 16'd2, gate_entry(32'h0000_000D, 32'd700));
      write_word(TARGET_GATE_LIST, 16'd3, gate_entry(32'h0000_000F, 32'd500));
      set_gate_list(ptp_driven - 64'd1_500_000, 64'd3000, 4);
      for (int stream = 0; stream < 6; stream++) begin
        init_stream(stream);
        stream_sequence[stream] = 16'(random_word());
      end
      write_register(REG_CONTROL, 64'h3);
      wait_cycles(SYNC_BOUND + 50);
      read_check(TARGET_REGISTERS, REG_STATUS);

      live_before = verdicts_live;
      traffic_mode = MODE_WORKLOAD;
      traffic_gap = 0;
      traffic_measure = 1'b1;
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      traffic_left = 3000;
      for (int k = 0; k < 4; k++) begin
        wait_cycles(2600);
        read_check(TARGET_PASSED, 16'(k));
        read_check(TARGET_REGISTERS, REG_GATE_STATE);
      end
      wait_quiet();
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      traffic_measure = 1'b0;
      for (int stream = 0; stream < 6; stream++) begin
        read_check(TARGET_STATE, 16'(stream));
        read_check(TARGET_HISTORY, 16'(stream));
        read_check(TARGET_PASSED, 16'(stream));
        read_check(TARGET_DISCARDED, 16'(stream));
      end
      intent(traffic_accepts == 3000, "all workload headers accepted");
      intent(verdicts_live >= live_before + 2900, "workload verdicts live");
      intent(verdicts_matched > 1000 && verdicts_live - verdicts_matched > 100, "matched and unmatched headers");
      intent(verdicts_gate_closed > 10 && verdicts_gate_open > 10 && verdicts_outside > 10, "schedule outcomes");
      intent(recovery_seen[RECOVERY_RESTART] > 0, "recovery restarts");
      for (int outcome = int'(RECOVERY_TAKEN_AHEAD); outcome <= int'(RECOVERY_ROGUE); outcome++)
        intent(recovery_seen[outcome] > 5, $sformatf("recovery case %0d", outcome));
      workload_figures();
    endtask

    function void workload_figures();
      if (traffic_accepts > 1)
        $display("FIGURE header_interval_cycles %0.2f", real'(traffic_last - traffic_first) / real'(traffic_accepts - 1));
      if (max_latency > 0) $display("FIGURE verdict_latency_cycles %0d", max_latency);
    endfunction

    // core reset alone, in mid-traffic
    bit [1:0] early_status;

    // a ring frame's word read back after an access whose outcome is open; the model follows what was found
    task resolve_word(input bit [7:0] target, input bit [15:0] index, input int id, input bit [63:0] old_value,
                      input bit [63:0] new_value, output bit found_new);
      bit [1:0] status;
      bit [63:0] value;
      longint first;
      longint last;
      int slot;
      ring_read(target, index, EXPECT_DONE, status, value, first, last);
      found_new = value == new_value;
      check(value == old_value || value == new_value,
            $sformatf("target %02h index %0d read %016h, neither the old word %016h nor the new %016h",
                      target, index, value, old_value, new_value));
      // a read that gave neither word leaves both open
      if (status != STATUS_DONE || (value != old_value && value != new_value)) return;
      slot = find_entry(id);
      if (slot >= 0) begin
        if (!found_new) write_log[slot].new_value = old_value;
        write_log[slot].last = last;
      end
      model.poke(target, index, found_new ? new_value : old_value);
    endtask

    // the core domain is in reset from the third edge after the fall to the third edge after the rise
    function bit reset_overlaps(longint from_edge, longint to_edge);
      return last_core_reset_edge <= to_edge && core_run_start > from_edge;
    endfunction

    // status against the reset: error exactly when the core was in reset during the access, from its first
    // word to its answer, with a margin of 16 core cycles (over two ring cycles) at either end for the crossings
    function void judge_reset_status(bit [1:0] status, longint from_edge, longint to_edge, string what);
      if (status == STATUS_DONE)
        check(!reset_overlaps(from_edge + 16, to_edge - 16),
              $sformatf("%s answered done although the core was in reset during the access", what));
      else
        check(reset_overlaps(from_edge - 16, to_edge + 16),
              $sformatf("%s answered with error although the core was never in reset during it", what));
    endfunction

    // CONTROL enable written while the core goes through a reset placed after the frame's last word: an error
    // answer leaves the block disabled, a done answer enables it
    task pending_write_trial(input int reset_cycles, input real delay_ns, ref int errors);
      bit [1:0] status;
      longint from_edge;
      if (model.register_value(REG_CONTROL)[0]) write_register(REG_CONTROL, 64'h0);
      wait_cycles(12);
      fork
        ring_write(TARGET_REGISTERS, REG_CONTROL, 64'h1, EXPECT_EITHER, 1'b0, status);
        begin
          longint mark;
          mark = sent_last_edge;
          while (sent_last_edge == mark) @(ring_tick);
          #(delay_ns);
          ports.core_rst_n = 1'b0;
          repeat (reset_cycles) @(core_tick);
          #(core_half / 2.0);
          ports.core_rst_n = 1'b1;
        end
      join
      from_edge = sent_first_core_edge;
      wait_cycles(10);
      judge_reset_status(status, from_edge, answer_core_edge, $sformatf("enable write across a %0d-cycle reset", reset_cycles));
      if (status == STATUS_ERROR) errors++;
      wait_cycles(60);
      $display("chabazite_tb: enable write with a %0d-cycle core reset %0.1f ns after its last word: status %02b",
               reset_cycles, delay_ns, status);
    endtask

    // a 5-cycle reset that rises at the given time relative to the edge that takes the frame's last word
    task early_reset_trial(input real rise_ns);
      bit [1:0] status;
      longint from_edge;
      if (model.register_value(REG_CONTROL)[0]) write_register(REG_CONTROL, 64'h0);
      wait_cycles(12);
      fork
        ring_write(TARGET_REGISTERS, REG_CONTROL, 64'h1, EXPECT_EITHER, 1'b0, status);
        begin
          longint mark;
          mark = sent_first_edge;
          while (sent_first_edge == mark) @(ring_tick);
          #(5.0 * RING_PERIOD - 0.2 + rise_ns - 5.0 * core_period);
          ports.core_rst_n = 1'b0;
          #(5.0 * core_period);
          ports.core_rst_n = 1'b1;
        end
      join
      from_edge = sent_first_core_edge;
      wait_cycles(10);
      judge_reset_status(status, from_edge, answer_core_edge, "enable write with a reset around its last word");
      wait_cycles(60);
      $display("chabazite_tb: enable write with a 5-cycle core reset ending %0.1f ns from its last word: status %02b",
               rise_ns, status);
    endtask

    // a 5-cycle reset, then an enable write whose first word follows after the given number of ring cycles
    task reset_then_write(input int gap, ref int errors);
      bit [1:0] status;
      longint from_edge;
      if (model.register_value(REG_CONTROL)[0]) write_register(REG_CONTROL, 64'h0);
      wait_cycles(12);
      @(ring_tick);
      #(RING_PERIOD / 2.0);
      ports.core_rst_n = 1'b0;
      #(5.0 * core_period);
      ports.core_rst_n = 1'b1;
      wait_ring(gap);
      ring_write(TARGET_REGISTERS, REG_CONTROL, 64'h1, EXPECT_EITHER, 1'b0, status);
      from_edge = sent_first_core_edge;
      wait_cycles(10);
      judge_reset_status(status, from_edge, answer_core_edge, "enable write right after a reset");
      if (status == STATUS_ERROR) errors++;
      wait_cycles(60);
      $display("chabazite_tb: enable write %0d ring cycles after a 5-cycle core reset: status %02b", gap, status);
    endtask

    // the shortest core reset, three edges low, whose first edge in reset falls phase ns into the ring cycle
    // that starts position ring edges after the edge that takes an enable write's last word; the ring clock
    // runs at its slowest, so that a reset state shorter than its period could fall between two ring edges.
    // With behind set, a frame for another node follows the write's last word at once.
    task short_reset_trial(input int position, input real phase, input bit behind, ref int errors, ref int required);
      bit [1:0] status;
      realtime reset_edge;
      realtime placed;
      realtime answer_limit;
      if (model.register_value(REG_CONTROL)[0]) write_register(REG_CONTROL, 64'h0);
      if (behind) begin
        behind_frame = {random_word(), random_word(), random_word()};
        behind_frame[15:0] = {2'b10, 2'b00, 4'd2, 8'h07};
      end
      behind_passed = 0;
      wait_cycles(12);
      forever begin
        realtime target;
        realtime error;
        ring_edge_now();
        target = ring_edge_time + real'(8 + position) * ring_period + phase;
        error = target - core_edge_time;
        error = error - core_period * $floor(error / core_period + 0.5);
        if (error >= -0.04 && error <= 0.04) begin
          reset_edge = target - error;
          break;
        end
      end
      behind_armed = behind;
      fork
        ring_write(TARGET_REGISTERS, REG_CONTROL, 64'h1, EXPECT_EITHER, 1'b0, status);
        begin
          #(reset_edge - 2.5 * core_period - $realtime);
          ports.core_rst_n = 1'b0;
          #(3.0 * core_period);
          ports.core_rst_n = 1'b1;
        end
      join
      behind_armed = 1'b0;
      if (behind) check(behind_passed == 1, $sformatf("frame behind the enable write passed on %0d times", behind_passed));
      placed = core_edge_time_of(last_core_reset_edge);
      intent(placed > reset_edge - 0.01 && placed < reset_edge + 0.01, "short core reset at its planned edge");

      // the node sees the core's reset through a two-flop synchronizer, so a reset that starts before the
      // second ring edge ahead of the returned status word must make the answer an error
      answer_limit = ring_edge_time_of(answer_ring_edge - 2);
      if (reset_edge < answer_limit) begin
        required++;
        check(status == STATUS_ERROR,
              $sformatf("enable write%s answered %02b with a 3-edge core reset %0.2f ns into ring cycle %0d after its last word, %0.2f ns before the second ring edge ahead of its answer",
                        behind ? " with a frame behind" : "", status, phase, position, answer_limit - reset_edge));
      end
      if (status == STATUS_ERROR) errors++;
      wait_cycles(30);
      read_check(TARGET_REGISTERS, REG_CONTROL);
    endtask

    task test_core_reset();
      bit [1:0] status;
      bit [63:0] value;
      bit [63:0] old_rule;
      bit [63:0] new_rule;
      bit found_new;
      longint first;
      longint last;
      longint from_edge;
      int resets_before;
      longint accepted_before;
      int dead_before;
      int live_before;
      int errors;
      int required;
      int id;
      min_checks = 800;
      direct_forest(16'h00FF);
      for (int slot = 0; slot < 8; slot++) direct_rule(slot, 8'h0, 8'(slot), 4'h3);
      for (int stream = 0; stream < 8; stream++) begin
        init_stream(stream);
        stream_sequence[stream] = 16'(100 * stream);
      end
      write_register(REG_DEFAULT_ACTION, 64'h8);
      write_register(REG_WEEK_OFFSET, 64'd1000);
      write_register(REG_CONTROL, 64'h1);
      run_slots(8, 1'b1, 1000000, 0);
      wait_cycles(300);

      // reset falls 1 ns before a slot-0 edge at which a header is taken, hdr_valid stays high throughout
      while (!(ports.hdr_ready === 1'b1 && ports.hdr_valid === 1'b1)) @(core_tick);
      resets_before = core_reset_count;
      accepted_before = accepted_count;
      #(core_period - 1.2);
      ports.core_rst_n = 1'b0;
      wait_cycles(6);
      intent(accepted_count == accepted_before + 1, "a header taken at the edge after the reset fell");
      intent(core_reset_count == resets_before + 1, "core reset acting");

      // the node answers with an error while the core is in reset
      ring_read(TARGET_LEAF, 16'd200, EXPECT_ERROR, status, value, first, last);
      ring_write(TARGET_REGISTERS, REG_DEFAULT_ACTION, 64'h5, EXPECT_ERROR, 1'b0, status);
      wait_cycles(20);
      intent(accepted_count == accepted_before + 1 && ports.hdr_valid === 1'b1, "no header taken in reset, one offered");

      // release while a read is on its way in, so that it reaches the core in its first cycles out of reset
      dead_before = verdicts_dead;
      fork
        begin
          bit [63:0] early_value;
          longint early_first;
          longint early_last;
          ring_read(TARGET_RULE0, 16'd100, EXPECT_EITHER, early_status, early_value, early_first, early_last);
          if (early_status == STATUS_DONE)
            check(early_value == model.peek(TARGET_RULE0, 16'd100), "read in the first cycles after a core reset");
        end
        begin
          longint mark;
          mark = sent_last_edge;
          while (sent_last_edge == mark) @(ring_tick);
          #(RING_PERIOD / 4.0);
          ports.core_rst_n = 1'b1;
        end
      join
      $display("chabazite_tb: access at the end of the core reset answered with status %02b", early_status);
      wait_cycles(50);
      intent(verdicts_dead > dead_before, "default verdicts right after the core reset");
      intent(first_ready_after_reset > 0 && first_accept_after_reset == first_ready_after_reset + 1,
             "header taken in the first slot after the reset");

      // registers at reset values, tables and stream state kept
      for (int index = 0; index <= int'(REG_BLOCK_ID); index++) read_check(TARGET_REGISTERS, 16'(index));
      for (int tree = 0; tree < 4; tree++) begin
        read_check(TARGET_TREE_FLOPS, 16'(4 * tree));
        read_check(TARGET_LEAF, 16'(200 + tree));
      end
      for (int slot = 0; slot < 8; slot++) read_check(TARGET_RULE0 + 8'(slot % 4), 16'(100 + slot / 4));
      for (int stream = 0; stream < 8; stream++) begin
        read_check(TARGET_STATE, 16'(stream));
        read_check(TARGET_HISTORY, 16'(stream));
        read_check(TARGET_PASSED, 16'(stream));
        read_check(TARGET_DISCARDED, 16'(stream));
      end

      // a core reset while the node serves a read: answered with error
      resets_before = core_reset_count;
      fork
        ring_read(TARGET_LEAF, 16'd201, EXPECT_ERROR, status, value, first, last);
        begin
          longint mark;
          mark = sent_last_edge;
          while (sent_last_edge == mark) @(ring_tick);
          #(RING_PERIOD / 8.0);
          ports.core_rst_n = 1'b0;
          wait_cycles(30);
          ports.core_rst_n = 1'b1;
        end
      join
      intent(core_reset_count == resets_before + 1, "core reset during a read acting");
      wait_cycles(20);

      // enable writes pending across a 5-cycle reset placed along two ring cycles after the last word, then
      // across a long one; traffic without R-tags, since a reset drops open stream updates
      stop_traffic();
      write_register(REG_DEFAULT_ACTION, 64'h8);
      run_slots(9, 1'b0, 1000000, 0);
      errors = 0;
      for (int offset = 0; offset < 16; offset++) pending_write_trial(5, 5.0 * real'(offset), errors);
      intent(errors == 16, "every enable write with a 5-cycle reset after its last word answered with error");

      // 5-cycle resets that end around the frame's last word, so that the request reaches the core in its
      // first cycles out of reset or just before the reset
      for (int offset = 0; offset < 12; offset++) early_reset_trial(10.0 * real'(offset) - 40.0);

      // frames that start in the first ring cycles after a 5-cycle reset are served as usual
      errors = 0;
      for (int gap = 0; gap < 4; gap++) reset_then_write(gap, errors);
      intent(errors < 4, "an enable write done right after a 5-cycle reset");
      errors = 0;
      pending_write_trial(300, 2.0, errors);
      intent(errors == 1, "enable write across a long reset answered with error");
      intent(model.register_value(REG_CONTROL)[0] == 1'b0, "block left disabled by the cancelled write");

      // the next access gets its own answer, seen in the default verdicts of the disabled block
      dead_before = verdicts_dead;
      write_register(REG_DEFAULT_ACTION, 64'h5);
      wait_cycles(100);
      intent(verdicts_dead > dead_before + 15, "default verdicts after the cancelled write");
      read_check(TARGET_REGISTERS, REG_DEFAULT_ACTION);

      // a rule written just before a core reset: answered with error, the word is old or new and whole
      write_register(REG_DEFAULT_ACTION, 64'h8);
      write_register(REG_CONTROL, 64'h1);
      old_rule = model.peek(TARGET_RULE0 + 8'd3, 16'd100);
      new_rule = direct_rule_word(3, 8'h0, 8'h33, 4'h9);
      fork
        ring_write(TARGET_RULE0 + 8'd3, 16'd100, new_rule, EXPECT_EITHER, 1'b0, status);
        begin
          longint mark;
          mark = sent_last_edge;
          while (sent_last_edge == mark) @(ring_tick);
          wait_ring(2);
          ports.core_rst_n = 1'b0;
          wait_cycles(20);
          ports.core_rst_n = 1'b1;
        end
      join
      id = last_write_id;
      from_edge = sent_first_core_edge;
      judge_reset_status(status, from_edge, answer_core_edge, "rule write just before a reset");
      wait_cycles(20);
      write_register(REG_DEFAULT_ACTION, 64'h8);
      write_register(REG_CONTROL, 64'h1);
      wait_cycles(100);
      resolve_word(TARGET_RULE0 + 8'd3, 16'd100, id, old_rule, new_rule, found_new);
      $display("chabazite_tb: rule write cut by a core reset answered %02b and %s", status, found_new ? "was done" : "was not done");
      if (status == STATUS_DONE) check(found_new, "rule write answered done but not done");

      // back in service with the same tables
      stop_traffic();
      for (int stream = 0; stream < 8; stream++) init_stream(stream);
      live_before = verdicts_live;
      run_slots(8, 1'b1, 400, 0);
      wait_quiet();
      intent(verdicts_live >= live_before + 400, "live verdicts after the core resets");
      for (int stream = 0; stream < 8; stream++) read_check(TARGET_PASSED, 16'(stream));

      // the shortest reset at sixteen phases of a 41.2 ns ring cycle, in the second and third ring cycles after
      // the write's last word; at the first phase, 0.44 ns after a ring edge, a reset state of six core cycles
      // (40.32 ns) would fall between two ring edges
      ring_period = RING_PERIOD * 1.03;
      wait_ring(4);
      errors = 0;
      required = 0;
      for (int position = 2; position <= 3; position++)
        for (int step = 0; step < 16; step++)
          short_reset_trial(position, ring_period * real'(step) / 16.0 + 0.44, 1'b0, errors, required);
      $display("chabazite_tb: enable writes with a 3-edge core reset at a 41.2 ns ring period: %0d of 32 answered with error, %0d of them required to be",
               errors, required);
      intent(required >= 24, "short resets ahead of the answer");

      // In those cycles the core leaves reset while the request is still up, so the stale request makes the
      // answer an error whatever the reset state does. A frame right behind the write holds the answer back
      // by two ring cycles, so a reset in the fourth or fifth ring cycle comes after the node has taken the
      // acknowledge and before the status word leaves, and only the reset state makes the answer an error.
      errors = 0;
      required = 0;
      for (int position = 4; position <= 5; position++)
        for (int step = 0; step < 16; step++)
          short_reset_trial(position, ring_period * real'(step) / 16.0 + 0.44, 1'b1, errors, required);
      $display("chabazite_tb: the same with a frame behind each write: %0d of 32 answered with error, %0d of them required to be",
               errors, required);
      intent(required == 32, "short resets after the acknowledge and ahead of the held-back answer");
      ring_period = RING_PERIOD;
    endtask

    // ring reset alone, during a write and during a read
    // releases the ring reset so that word 0 of the next frame is taken at the third ring edge after the rise
    task release_ring_reset();
      @(ring_tick);
      ring_abandon = 1'b0;
      ring_cut_allowed = 1'b0;
      rx_words.delete();
      rx_frames.delete();
      ports.ring_rst_n = 1'b1;
    endtask

    task test_ring_reset();
      bit [1:0] status;
      bit [63:0] value;
      bit [63:0] old_rule;
      bit [63:0] new_rule;
      bit found_new;
      longint first;
      longint last;
      int id;
      int resets_before;
      int unmatched_before;
      min_checks = 400;
      direct_forest(16'h00FF);
      for (int rule = 0; rule < 8; rule++) direct_rule(rule, 8'h0, 8'(rule), 4'h9);
      write_register(REG_DEFAULT_ACTION, 64'h8);
      write_register(REG_CONTROL, 64'h1);
      run_slots(9, 1'b0, 1000000, 0);
      wait_cycles(100);
      resets_before = ring_reset_count;

      // reset one ring cycle after the node took the last word of a write
      old_rule = model.peek(TARGET_RULE0 + 8'd3, 16'd100);
      new_rule = direct_rule_word(3, 8'h0, 8'h33, 4'h1);
      fork
        ring_write(TARGET_RULE0 + 8'd3, 16'd100, new_rule, EXPECT_DONE, 1'b1, status);
        begin
          longint mark;
          mark = sent_last_edge;
          while (sent_last_edge == mark) @(ring_tick);
          #(RING_PERIOD / 2.0);
          ring_cut_allowed = 1'b1;
          ports.ring_rst_n = 1'b0;
          ring_abandon = 1'b1;
        end
      join
      id = last_write_id;
      wait_ring(2);

      // a frame sent during the reset is dropped
      for (int k = 0; k < 6; k++) begin
        tx_words.push_back(k == 0 ? {2'b01, 2'b00, RING_NODE, 8'h00} : k == 1 ? 16'h000C : 16'h0);
        tx_first.push_back(k == 0);
        tx_last.push_back(k == 5);
      end
      wait_ring(10);
      intent(ring_reset_count == resets_before + 1, "ring reset acting during a write");

      // a new request in the first ring cycle out of reset, while the cut one may still be answered by the
      // core: it must get its own answer, seen in the default verdicts of slot 8
      release_ring_reset();
      unmatched_before = verdicts_live - verdicts_matched;
      write_register(REG_DEFAULT_ACTION, 64'hB);
      intent(sent_first_edge == ring_run_start, "frame taken at the first ring edge out of reset");
      wait_cycles(250);
      intent(verdicts_live - verdicts_matched > unmatched_before + 3, "unmatched verdicts after the ring reset");

      // the cut write is done or not, and whole
      resolve_word(TARGET_RULE0 + 8'd3, 16'd100, id, old_rule, new_rule, found_new);
      $display("chabazite_tb: write cut by a ring reset %s", found_new ? "was done" : "was not done");
      read_check(TARGET_REGISTERS, REG_DEFAULT_ACTION);
      wait_cycles(100);

      // reset while the node returns a read
      resets_before = ring_reset_count;
      read_may_be_lost = 1'b1;
      fork
        ring_read(TARGET_LEAF, 16'd201, EXPECT_DONE, status, value, first, last);
        begin
          while (rx_words.size() == 0) @(ring_tick);
          ring_cut_allowed = 1'b1;
          #(RING_PERIOD / 2.0);
          ports.ring_rst_n = 1'b0;
          ring_abandon = 1'b1;
        end
      join
      read_may_be_lost = 1'b0;
      wait_ring(8);
      intent(ring_reset_count == resets_before + 1, "ring reset acting during a read");
      release_ring_reset();
      read_check(TARGET_LEAF, 16'd201);
      intent(sent_first_edge == ring_run_start, "read taken at the first ring edge out of reset");
      for (int rule = 0; rule < 8; rule++) read_check(TARGET_RULE0 + 8'(rule % 4), 16'(100 + rule / 4));

      // reset while the request of a register write crosses into the core, then a write of another register
      resets_before = ring_reset_count;
      fork
        ring_write(TARGET_REGISTERS, REG_DEFAULT_ACTION, 64'h1, EXPECT_DONE, 1'b1, status);
        begin
          longint mark;
          mark = sent_last_edge;
          while (sent_last_edge == mark) @(ring_tick);
          wait_ring(1);
          #(RING_PERIOD / 2.0);
          ring_cut_allowed = 1'b1;
          ports.ring_rst_n = 1'b0;
          ring_abandon = 1'b1;
        end
      join
      id = last_write_id;
      wait_ring(4);
      intent(ring_reset_count == resets_before + 1, "ring reset acting during a register write");
      release_ring_reset();
      write_register(REG_WEEK_OFFSET, 64'd4321);
      resolve_word(TARGET_REGISTERS, REG_DEFAULT_ACTION, id, 64'hB, 64'h1, found_new);
      read_check(TARGET_REGISTERS, REG_WEEK_OFFSET);
      wait_cycles(100);
      stop_traffic();
    endtask

    // enable and default action under traffic
    task test_enable();
      bit [1:0] status;
      int dead_before;
      int live_before;
      int restarts_before;
      int duplicates_before;
      min_checks = 300;
      direct_forest(16'h0007);
      direct_rule(0, 8'h0, 8'd0, 4'h3);
      direct_rule(1, 8'h0, 8'd1, 4'h9);
      direct_rule(2, 8'h0, 8'd2, 4'h3);
      for (int stream = 0; stream < 3; stream++) init_stream(stream);
      write_register(REG_DEFAULT_ACTION, 64'hA);

      // disabled: every verdict is the default one
      dead_before = verdicts_dead;
      run_slots(3, 1'b1, 60, 0);
      wait_quiet();
      intent(verdicts_dead == dead_before + 60, "verdicts while disabled");
      read_check(TARGET_REGISTERS, REG_STATUS);

      // default action changed under traffic
      run_slots(3, 1'b1, 1000000, 0);
      wait_cycles(50);
      write_register(REG_DEFAULT_ACTION, 64'h1);
      wait_cycles(100);
      stop_traffic();

      // enable while copies of one frame are in flight: only headers taken after it are live
      dead_before = verdicts_dead;
      live_before = verdicts_live;
      restarts_before = recovery_seen[RECOVERY_RESTART];
      duplicates_before = recovery_seen[RECOVERY_DUPLICATE];
      traffic_mode = MODE_SAME;
      same_slot = 0;
      update_focus = 0;
      same_sequence = 16'd500;
      same_step = 1'b0;
      traffic_gap = 0;
      traffic_left = 1000000;
      wait_cycles(60);
      write_register(REG_CONTROL, 64'h1);
      wait_cycles(150);
      stop_traffic();
      intent(verdicts_dead > dead_before && verdicts_live > live_before, "headers on both sides of the enable");
      intent(recovery_seen[RECOVERY_RESTART] == restarts_before + 1, "exactly one restart after the enable");
      intent(recovery_seen[RECOVERY_DUPLICATE] > duplicates_before, "duplicates after the enable");
      read_check(TARGET_REGISTERS, REG_STATUS);
      read_check(TARGET_STATE, 16'd0);
      read_check(TARGET_HISTORY, 16'd0);
      read_check(TARGET_PASSED, 16'd0);
      read_check(TARGET_DISCARDED, 16'd0);

      // disable while another stream counts up
      dead_before = verdicts_dead;
      traffic_mode = MODE_SAME;
      same_slot = 2;
      same_sequence = 16'd1000;
      same_step = 1'b1;
      traffic_left = 1000000;
      wait_cycles(60);
      write_register(REG_CONTROL, 64'h0);
      wait_cycles(150);
      stop_traffic();
      intent(verdicts_dead > dead_before, "headers after the disable");
      read_check(TARGET_REGISTERS, REG_STATUS);
      read_check(TARGET_STATE, 16'd2);
      read_check(TARGET_HISTORY, 16'd2);
      read_check(TARGET_PASSED, 16'd2);
      read_check(TARGET_DISCARDED, 16'd2);
    endtask

    // gate control list against PTP time
    task test_ptp();
      bit [1:0] status;
      longint unsigned base;
      longint unsigned restart;
      longint unsigned rollover;
      int resync_before;
      int sync_before;
      int open_before;
      int closed_before;
      min_checks = 600;
      direct_forest(16'h00FF);
      for (int slot = 0; slot < 8; slot++) begin
        direct_rule(slot, 8'(slot), 8'h0, 4'h5);
        write_word(TARGET_SCHEDULE, 16'(slot), schedule_word(20'd0, 20'd604800, 5'(slot), 16'd0));
      end
      write_register(REG_GATE_RESYNC_STATE, 64'h0000_0081);
      write_register(REG_DEFAULT_ACTION, 64'h8);
      write_register(REG_CONTROL, 64'h1);
      run_slots(8, 1'b0, 40, 0);
      wait_quiet();

      // long entries, base in the past: state read back, then a step forward by more than the cycle
      write_word(TARGET_GATE_LIST, 16'd0, gate_entry(32'h0000_00A5, 32'd400_000));
      write_word(TARGET_GATE_LIST, 16'd1, gate_entry(32'h0000_005A, 32'd400_000));
      set_gate_list(ptp_driven - 64'd100_000, 64'd1_000_000, 2);
      write_register(REG_CONTROL, 64'h3);
      run_slots(8, 1'b0, 1000000, 8);
      wait_cycles(SYNC_BOUND + 20);
      read_check(TARGET_REGISTERS, REG_STATUS);
      read_check(TARGET_REGISTERS, REG_GATE_STATE);
      jump_time(ptp_driven + 64'd2_300_000);
      wait_cycles(SYNC_BOUND + 20);
      read_check(TARGET_REGISTERS, REG_GATE_STATE);
      read_check(TARGET_REGISTERS, REG_STATUS);
      stop_traffic();

      // intervals adding to less than the cycle, base in the past
      write_register(REG_CONTROL, 64'h1);
      write_word(TARGET_GATE_LIST, 16'd0, gate_entry(32'h0000_000F, 32'd500));
      write_word(TARGET_GATE_LIST, 16'd1, gate_entry(32'h0000_00F0, 32'd700));
      write_word(TARGET_GATE_LIST, 16'd2, gate_entry(32'h0000_003C, 32'd300));
      write_word(TARGET_GATE_LIST, 16'd3, gate_entry(32'h0000_00C3, 32'd400));
      set_gate_list(ptp_driven - 64'd12_345, 64'd2_400, 4);
      write_register(REG_CONTROL, 64'h3);
      run_slots(8, 1'b0, 1000000, 0);
      wait_cycles(2000);
      read_check(TARGET_REGISTERS, REG_GATE_STATE);
      wait_cycles(1000);

      // time steps back and forward restart the list
      resync_before = verdicts_resync;
      sync_before = verdicts_sync;
      jump_time(ptp_driven - 64'd3_000);
      wait_cycles(1200);
      jump_time(ptp_driven + 64'd24_700);
      wait_cycles(1200);
      stop_traffic();
      intent(verdicts_resync > resync_before && verdicts_sync > sync_before, "resync and sync after time steps");

      // intervals adding to more than the cycle, base in the future
      write_register(REG_CONTROL, 64'h1);
      base = ptp_driven + 64'd14_000;
      set_gate_list(base, 64'd1_500, 4);
      write_register(REG_CONTROL, 64'h3);
      intent(ptp_driven + 64'd2_000 < base, "base still in the future when the list is enabled");
      resync_before = verdicts_resync;
      run_slots(8, 1'b0, 1000000, 0);
      while (ptp_driven < base) @(core_tick);
      intent(verdicts_resync > resync_before, "resync state before the base time");

      // entry 0 starts at the base itself: verdicts decided just after it are already in synchronization
      sync_before = verdicts_sync;
      wait_cycles(latency + 45);
      intent(verdicts_sync > sync_before + 5, "verdicts in synchronization right after the base time");
      wait_cycles(3000);
      stop_traffic();
      intent(verdicts_gate_open > 100 && verdicts_gate_closed > 100, "open and closed gates");
      intent(verdicts_sync > 500, "verdicts in synchronization");

      // the list runs across a second boundary, so that switch times carry into the seconds
      write_register(REG_CONTROL, 64'h1);
      jump_time((seconds_of_ns(ptp_driven) + 64'd1) * NS_PER_SECOND - 64'd30_000);
      set_gate_list(ptp_driven - 64'd12_345, 64'd2_400, 4);
      write_register(REG_CONTROL, 64'h3);
      run_slots(8, 1'b0, 1000000, 0);
      while (ptp_driven % NS_PER_SECOND > 64'd500_000_000) @(core_tick);
      sync_before = verdicts_sync;
      wait_cycles(1000);
      stop_traffic();
      intent(verdicts_sync > sync_before + 100, "verdicts in synchronization after a second boundary");

      // base in the last second before the seconds' low 24 bits roll over, so that entry 2's switch time,
      // formed from entry 1's, carries into bit 24. A lost carry puts it 2^24 s in the past.
      write_register(REG_CONTROL, 64'h1);
      write_word(TARGET_GATE_LIST, 16'd0, gate_entry(32'h0000_000F, 32'd500));
      write_word(TARGET_GATE_LIST, 16'd1, gate_entry(32'h0000_00F0, 32'd700));
      write_word(TARGET_GATE_LIST, 16'd2, gate_entry(32'h0000_003C, 32'd300));
      write_word(TARGET_GATE_LIST, 16'd3, gate_entry(32'h0000_00C3, 32'd400));
      rollover = ((seconds_of_ns(ptp_driven) >> 24) + 64'd1) << 24;
      jump_time(rollover * NS_PER_SECOND - 64'd30_000);
      base = rollover * NS_PER_SECOND - 64'd1_000;
      set_gate_list(base, 64'd2_400, 4);
      write_register(REG_CONTROL, 64'h3);
      intent(ptp_driven + 64'd2_000 < base, "base still in the future when the list is enabled");
      intent(seconds_of_ns(base + 64'd500) % (64'd1 << 24) == 64'hFF_FFFF &&
             seconds_of_ns(base + 64'd1_200) == rollover, "entry 2's switch time formed across the rollover");
      run_slots(8, 1'b0, 1000000, 0);
      cross_switch(base + 64'd1_200, "entry 2 at its switch time across the rollover");
      sync_before = verdicts_sync;
      open_before = verdicts_gate_open;
      closed_before = verdicts_gate_closed;
      wait_cycles(1000);
      stop_traffic();
      intent(verdicts_sync > sync_before + 150, "verdicts in synchronization after the rollover");
      intent(verdicts_gate_open > open_before + 50 && verdicts_gate_closed > closed_before + 50,
             "open and closed gates after the rollover");

      // a time step inside a core reset: time valid again within its bound, and the list, programmed again,
      // restarts from the new time
      ports.core_rst_n = 1'b0;
      wait_cycles(10);
      jump_time(ptp_driven + 64'd7 * NS_PER_SECOND + 64'd123_456);
      wait_cycles(10);
      ports.core_rst_n = 1'b1;
      wait_cycles(VALID_BOUND);
      read_check(TARGET_REGISTERS, REG_STATUS);
      write_register(REG_GATE_RESYNC_STATE, 64'h0000_0081);
      write_register(REG_DEFAULT_ACTION, 64'h8);
      set_gate_list(ptp_driven - 64'd50_000, 64'd1_500, 4);
      write_register(REG_CONTROL, 64'h3);
      resync_before = verdicts_resync;
      sync_before = verdicts_sync;
      run_slots(8, 1'b0, 1000000, 0);
      wait_cycles(SYNC_BOUND + 400);
      read_check(TARGET_REGISTERS, REG_GATE_STATE);
      read_check(TARGET_REGISTERS, REG_STATUS);
      stop_traffic();
      intent(verdicts_sync > sync_before + 50, "verdicts in synchronization after a step inside a core reset");

      // a cycle of 1 ms and a restart late in it, where the cycle's remainder borrows across bit 16
      write_register(REG_CONTROL, 64'h1);
      write_word(TARGET_GATE_LIST, 16'd0, gate_entry(32'h0000_000F, 32'd300_000));
      write_word(TARGET_GATE_LIST, 16'd1, gate_entry(32'h0000_00F0, 32'd300_000));
      write_word(TARGET_GATE_LIST, 16'd2, gate_entry(32'h0000_003C, 32'd390_000));
      write_word(TARGET_GATE_LIST, 16'd3, gate_entry(32'h0000_00C3, 32'd20_000));
      base = ptp_driven - 64'd50_000;
      set_gate_list(base, 64'd1_000_000, 4);
      write_register(REG_CONTROL, 64'h3);
      run_slots(8, 1'b0, 1000000, 0);
      wait_cycles(SYNC_BOUND + 20);
      restart = base + 64'd3_000_000 + 64'd966_000;
      intent(restart > ptp_driven + 64'd1_000_000, "step forward by more than the cycle");
      intent(long_borrow(restart, base, 64'd1_000_000), "cycle remainder borrowing across bit 16");
      jump_time(restart);
      cross_switch(base + 64'd3_990_000, "entry 3 at its switch time after the restart");
      cross_switch(base + 64'd4_000_000, "entry 0 at the cycle end after the restart");
      read_check(TARGET_REGISTERS, REG_GATE_STATE);
      cross_switch(base + 64'd4_300_000, "entry 1 in the cycle after the restart");
      stop_traffic();

      // base just before a second boundary and a restart just after it, so that the difference borrows a second.
      // The cycle does not divide a second, so a second counted wrongly moves the position.
      write_register(REG_CONTROL, 64'h1);
      write_word(TARGET_GATE_LIST, 16'd0, gate_entry(32'h0000_00A5, 32'd30_000));
      write_word(TARGET_GATE_LIST, 16'd1, gate_entry(32'h0000_005A, 32'd20_000));
      write_word(TARGET_GATE_LIST, 16'd2, gate_entry(32'h0000_000F, 32'd40_000));
      write_word(TARGET_GATE_LIST, 16'd3, gate_entry(32'h0000_00F0, 32'd10_000));
      base = (seconds_of_ns(ptp_driven) + 64'd2) * NS_PER_SECOND - 64'd10_000;
      set_gate_list(base, 64'd3_000_000, 4);
      write_register(REG_CONTROL, 64'h3);
      run_slots(8, 1'b0, 1000000, 0);
      wait_cycles(200);
      restart = base + 64'd16_000;
      intent(seconds_of_ns(restart + 64'd4_000) == seconds_of_ns(base) + 64'd1 &&
             (restart + 64'd4_000) % NS_PER_SECOND < base % NS_PER_SECOND, "restart difference borrowing a second");
      intent(NS_PER_SECOND % 64'd3_000_000 != 64'd0, "second not a multiple of the cycle");
      jump_time(restart);
      cross_switch(base + 64'd30_000, "entry 1 at its switch time after a restart across a second");
      read_check(TARGET_REGISTERS, REG_GATE_STATE);
      cross_switch(base + 64'd50_000, "entry 2 at its switch time after a restart across a second");
      cross_switch(base + 64'd90_000, "entry 3 at its switch time after a restart across a second");
      stop_traffic();

      // forward steps by whole cycles from inside entry 0, one at each slot phase. The position does not
      // move, so until the list restarts the gates must stay those of entry 0, never the entries after it.
      write_register(REG_CONTROL, 64'h1);
      write_word(TARGET_GATE_LIST, 16'd0, gate_entry(32'h0000_000F, 32'd1_800));
      write_word(TARGET_GATE_LIST, 16'd1, gate_entry(32'h0000_00F0, 32'd300));
      write_word(TARGET_GATE_LIST, 16'd2, gate_entry(32'h0000_00F0, 32'd300));
      base = ptp_driven - 64'd50_000;
      set_gate_list(base, 64'd2_400, 3);
      write_register(REG_CONTROL, 64'h3);
      run_slots(8, 1'b0, 1000000, 0);
      for (int phase = 0; phase < 5; phase++) begin
        wait_cycles(SYNC_BOUND + 20);
        while ((ptp_driven - base) % 64'd2_400 < 64'd200 || (ptp_driven - base) % 64'd2_400 > 64'd1_000 ||
               last_accept < 0 || (core_edge - last_accept) % 5 != phase) @(core_tick);
        resync_before = verdicts_resync;
        jump_time(ptp_driven + 64'd24_000);
        wait_cycles(latency + 10);
        intent(verdicts_resync > resync_before, "restart after a step of whole cycles");
      end
      wait_cycles(SYNC_BOUND + 20);
      stop_traffic();
    endtask

    // (t + 4 us - base) mod cycle at a restart at t leaves a remainder of the cycle that borrows across bit 16
    function bit long_borrow(longint unsigned restart, longint unsigned base, longint unsigned cycle);
      longint unsigned position;
      position = (restart + 64'd4_000 - base) % cycle;
      return cycle >= 64'd65_536 && position[15:0] > cycle[15:0];
    endfunction

    // traffic judged in synchronization on both sides of a switch time of the list
    task cross_switch(input longint unsigned switch_time, input string what);
      int sync_before;
      while (ptp_driven + 64'd1_500 < switch_time) @(core_tick);
      sync_before = verdicts_sync;
      while (ptp_driven < switch_time + 64'd1_500) @(core_tick);
      wait_cycles(latency + 10);
      intent(verdicts_sync > sync_before + 60, what);
    endtask

    // gate list restarts shortly before the base time, under a header in every slot
    int restart_answer [2];
    int restart_outcomes [5];

    function bit [47:0] restart_verdict(bit [255:0] header, int state);
      match_t match;
      int missing;
      string word;
      moment_t moment;
      stream_t blank;
      stream_t updated;
      bit written;
      recovery_case_t recovery;
      missing = 0;
      match = model.classify(header, missing, word);
      moment = '0;
      moment.week_time = week_now();
      moment.in_sync = state != GATE_RESYNC;
      case (state)
        GATE_ENTRY0: moment.gates = RESTART_ENTRY0;
        GATE_ENTRY1: moment.gates = RESTART_ENTRY1;
        default: moment.gates = model.register_value(REG_GATE_RESYNC_STATE)[31:0];
      endcase
      blank = '0;
      return matched_verdict(header, match, model.peek(TARGET_SCHEDULE, {8'h0, match.schedule}), moment, 15'h0, blank,
                             1'b0, updated, written, recovery);
    endfunction

    function void restart_observe(pending_t item, bit [47:0] observed);
      gate_seen_t seen;
      seen.sample = item.accept + 2 * depth + 6;
      seen.verdict = observed;
      seen.state = GATE_OTHER;
      for (int state = GATE_ENTRY0; state <= GATE_RESYNC; state++)
        if (restart_verdict(item.header, state) == observed) seen.state = state;
      restart_seen.push_back(seen);
    endfunction

    function string state_name(int state);
      case (state)
        GATE_ENTRY0: return "entry 0";
        GATE_ENTRY1: return "entry 1";
        GATE_RESYNC: return "the resync state with bit 43 set";
        default: return "no gate state of the list";
      endcase
    endfunction

    // a header's gate comes from the list as it stands at its decision edge, two edges after its time sample,
    // so a restart shows in headers sampled up to two edges before it; the first header after the write's
    // last word that shows a state the old list could not give places the restart no later than two edges
    // after its sample, and the write's answer bounds it otherwise
    function longint restart_bound(bit by_enable, longint last_edge, longint answer_edge);
      longint bound;
      bit old_known;
      bound = answer_edge;
      old_known = 1'b1;
      foreach (restart_seen[k]) begin
        bit changed;
        changed = by_enable ? restart_seen[k].state != GATE_RESYNC : restart_seen[k].state == GATE_RESYNC;
        if (restart_seen[k].sample <= last_edge) begin
          if (changed) old_known = 1'b0;
        end else if (old_known && changed && restart_seen[k].sample + 2 < bound) begin
          bound = restart_seen[k].sample + 2;
        end
      end
      return bound;
    endfunction

    // restart before the base: the resync state from the restart to the base, entry 0 from the first sample
    // at or past it
    function int short_path_miss(longint bound, longint base_edge);
      foreach (restart_seen[k]) begin
        if (restart_seen[k].sample >= base_edge && restart_seen[k].state != GATE_ENTRY0) return k;
        if (restart_seen[k].sample >= bound && restart_seen[k].sample < base_edge && restart_seen[k].state != GATE_RESYNC)
          return k;
      end
      return -1;
    endfunction

    // restart at or past the base: the resync state until the restart time plus 4 us, then entry 0 (the
    // position falls inside it), and in synchronization within the bound
    function int long_path_miss(longint bound, longint unsigned settle_before, ref bit seen_entry);
      seen_entry = 1'b0;
      foreach (restart_seen[k]) begin
        if (restart_seen[k].sample < bound) continue;
        if (restart_seen[k].state != GATE_RESYNC && restart_seen[k].state != GATE_ENTRY0) return k;
        if (ptp_at(restart_seen[k].sample) < settle_before && restart_seen[k].state != GATE_RESYNC) return k;
        if (seen_entry && restart_seen[k].state == GATE_RESYNC) return k;
        if (restart_seen[k].sample >= bound + SYNC_BOUND && restart_seen[k].state != GATE_ENTRY0) return k;
        if (restart_seen[k].state == GATE_ENTRY0) seen_entry = 1'b1;
      end
      return -1;
    endfunction

    function string edge_text(longint distance);
      string unit;
      string side;
      if (distance == 0) return "at";
      unit = "edges";
      if (distance == 1 || distance == -1) unit = "edge";
      side = "after";
      if (distance < 0) side = "before";
      return $sformatf("%0d %s %s", distance < 0 ? -distance : distance, unit, side);
    endfunction

    function string restart_text(string kind, longint base_edge, longint last_edge, int miss);
      return $sformatf("restart by %s with the base %s the write's last word: the header sampled %s the base got %s (verdict %012h)",
                       kind, edge_text(base_edge - last_edge), edge_text(restart_seen[miss].sample - base_edge),
                       state_name(restart_seen[miss].state), restart_seen[miss].verdict);
    endfunction

    // one restart by commit, or by the list enable, with the base offset cycles after the restart write's last word
    task restart_trial(input bit by_enable, input int offset);
      longint planned;
      longint base_edge;
      longint last_edge;
      longint answer_edge;
      longint bound;
      longint unsigned base;
      longint unsigned settle_before;
      int miss;
      int long_miss;
      bit seen_entry;
      string kind;
      kind = "commit";
      if (by_enable) kind = "list enable";

      // the restart write starts at a ring edge planned ahead, so that the base can be placed against its last word
      ring_edge_now();
      planned = ring_edge + (by_enable ? 72 : 28);
      last_edge = core_edge_before(planned + 8 - ring_edge);
      base_edge = last_edge + offset;
      // on the sample itself, or 3 ns before it for odd offsets
      base = ptp_ahead(base_edge - core_edge) - ((offset % 2 != 0) ? 64'd3 : 64'd0);
      intent(base / NS_PER_SECOND == model.register_value(REG_GATE_BASE_SECONDS), "base within the second already written");
      restart_seen.delete();
      restart_watch = 1'b1;
      if (by_enable) write_register(REG_CONTROL, 64'h1);
      write_register(REG_GATE_BASE_NS, 64'(base % NS_PER_SECOND));
      if (by_enable) write_register(REG_GATE_COMMIT, 64'h1);
      intent(ring_edge < planned, "base written before the planned restart write");
      while (ring_edge < planned) @(ring_tick);
      if (by_enable) write_register(REG_CONTROL, 64'h3);
      else write_register(REG_GATE_COMMIT, 64'h1);
      answer_edge = answer_core_edge;
      intent(sent_last_core_edge == last_edge, {"last word of the ", kind, " at its planned edge"});
      if (restart_answer[by_enable] == 0) restart_answer[by_enable] = int'(answer_edge - last_edge);

      // headers sampled up to 40 cycles past the base and the answer; past the restart time plus 4 us when
      // the base is not after the write
      while (core_edge < (base_edge > answer_edge ? base_edge : answer_edge) + 45 + latency) @(core_tick);
      bound = restart_bound(by_enable, last_edge, answer_edge);
      settle_before = (base > ptp_at(last_edge + 1) ? base : ptp_at(last_edge + 1)) + 64'd4_000;
      if (base_edge <= last_edge) while (core_edge < bound + SYNC_BOUND + latency + 10) @(core_tick);
      miss = short_path_miss(bound, base_edge);
      long_miss = long_path_miss(bound, settle_before, seen_entry);
      checks += restart_seen.size();

      if (base_edge > bound) begin
        restart_outcomes[0]++;
        if (miss >= 0) fail({restart_text(kind, base_edge, last_edge, miss), ", expected ",
                             state_name(restart_seen[miss].sample >= base_edge ? GATE_ENTRY0 : GATE_RESYNC),
                             " since the restart came before the base (", edge_text(bound - last_edge), " the last word at the latest)"});
      end else if (base_edge <= last_edge) begin
        restart_outcomes[1]++;
        intent(seen_entry || long_miss >= 0, "entry 0 after a restart past the base");
        if (long_miss >= 0) fail({restart_text(kind, base_edge, last_edge, long_miss), ", which a restart past the base does not give"});
      end else if (miss < 0) begin
        restart_outcomes[2]++;
      end else if (long_miss < 0) begin
        restart_outcomes[3]++;
      end else begin
        restart_outcomes[4]++;
        fail({restart_text(kind, base_edge, last_edge, miss), ", so the restart was not before the base, but the header sampled ",
              edge_text(restart_seen[long_miss].sample - base_edge), " it got ", state_name(restart_seen[long_miss].state)});
      end

      // the next commit needs the list in synchronization before it
      while (restart_seen.size() > 0 && restart_seen[$].state == GATE_RESYNC && core_edge < bound + SYNC_BOUND + latency + 10)
        @(core_tick);
      restart_watch = 1'b0;
    endtask

    task test_gate_restart();
      int last_offset;
      min_checks = 2000;
      direct_forest(16'hFFFF);
      for (int slot = 0; slot < 16; slot++) begin
        direct_rule(slot, 8'(slot), 8'(slot), 4'h5);
        write_word(TARGET_SCHEDULE, 16'(slot), schedule_word(20'd0, 20'd604800, 5'(slot), 16'd0));
      end
      write_word(TARGET_GATE_LIST, 16'd0, gate_entry(RESTART_ENTRY0, 32'd100_000));
      write_word(TARGET_GATE_LIST, 16'd1, gate_entry(RESTART_ENTRY1, 32'd100_000));
      write_register(REG_GATE_RESYNC_STATE, 64'h0);
      write_register(REG_DEFAULT_ACTION, 64'h8);
      write_register(REG_CONTROL, 64'h1);
      set_gate_list(ptp_driven - 64'd150_000, 64'd400_000, 2);
      write_register(REG_CONTROL, 64'h3);
      run_slots(16, 1'b0, 1000000, 0);
      wait_cycles(SYNC_BOUND + latency + 10);

      // the first trial of each kind, with the base far past the write, finds its answer; the base then steps
      // one edge at a time from four edges before the write's last word to forty past its answer
      for (int by_enable = 0; by_enable < 2; by_enable++) begin
        restart_trial(by_enable[0], 250);
        last_offset = restart_answer[by_enable] + 40;
        for (int offset = -4; offset <= last_offset; offset++) restart_trial(by_enable[0], offset);
      end
      stop_traffic();
      $display("chabazite_tb: gate restarts with the base after the restart %0d, before it %0d, open and resolved before %0d, at or past %0d, neither %0d",
               restart_outcomes[0], restart_outcomes[1], restart_outcomes[2], restart_outcomes[3], restart_outcomes[4]);
      intent(restart_outcomes[0] > 40 && restart_outcomes[1] >= 8 && restart_outcomes[2] + restart_outcomes[3] + restart_outcomes[4] > 20,
             "bases on both sides of the restart");
    endtask

    // tables changed under full-rate traffic
    function bit [63:0] update_old_rule();
      return rule_word(32'h0A00_0000, 8, 1, 8'h0, 8'h10, 3'h0, 4'h9);
    endfunction

    function bit [63:0] update_new_rule();
      return rule_word(32'hC0A8_0000, 16, 1, 8'h0, 8'h11, 3'h0, 4'h1);
    endfunction

    task program_update_forest();
      write_word(TARGET_TREE_FLOPS, 16'd0, tree_node(2, 0, 16'h8000, 8'h77, 1'b0, 8'h78, 1'b0));
      write_word(TARGET_TREE_FLOPS, 16'd1, tree_node(3, 0, 16'h8000, 8'd1, 1'b0, 8'd2, 1'b0));
      write_word(TARGET_TREE_FLOPS, 16'd2, tree_node(3, 2, 16'h00FF, 8'd20, 1'b1, 8'd3, 1'b0));
      write_word(TARGET_LEVEL2, 16'd1, tree_node(4, 0, 16'h4000, 8'd21, 1'b1, 8'd22, 1'b1));
      write_word(TARGET_LEVEL2, 16'd2, tree_node(4, 1, 16'h1234, 8'd5, 1'b0, 8'd23, 1'b1));
      write_word(TARGET_LEVEL2, 16'd3, tree_node(4, 2, 16'h0F00, 8'd26, 1'b1, 8'd27, 1'b1));
      for (int level = 3; level < depth; level++) begin
        if (level < depth - 1)
          write_word(TARGET_LEVEL2 + 8'(level - 2), 16'd5, tree_node(5, 3, 16'h0, 8'd24, 1'b1, 8'd5, 1'b0));
        else
          write_word(TARGET_LEVEL2 + 8'(level - 2), 16'd5, tree_node(5, 0, 16'h8000, 8'd24, 1'b0, 8'd25, 1'b0));
      end
      for (int leaf = 20; leaf < 30; leaf++) begin
        write_word(TARGET_LEAF, 16'(leaf), leaf_word(8'(leaf), 8'd255, 8'd255, 8'd255));
        write_word(TARGET_RULE0, 16'(leaf), rule_word(32'hA000_0000, 4, 0, 8'h0, 8'(leaf), 3'h0, 4'h1));
      end
      write_word(TARGET_TREE_FLOPS, 16'd4, tree_node(0, 3, 16'h0, 8'd100, 1'b1, 8'd100, 1'b1));
      write_word(TARGET_LEAF, 16'd100, leaf_word(8'd100, 8'd255, 8'd255, 8'd255));
      write_word(TARGET_RULE0, 16'd100, update_old_rule());
      write_word(TARGET_TREE_FLOPS, 16'd8, tree_node(0, 3, 16'h0, 8'd250, 1'b1, 8'd250, 1'b1));
      write_word(TARGET_TREE_FLOPS, 16'd12, tree_node(0, 3, 16'h0, 8'd250, 1'b1, 8'd250, 1'b1));
      write_word(TARGET_LEAF, 16'd250, leaf_word(8'd255, 8'd255, 8'd255, 8'd255));
      for (int bank = 0; bank < 4; bank++) write_word(TARGET_RULE0 + 8'(bank), 16'd255, rule_word(32'h0, 63, 0, 8'h0, 8'h0, 3'h0, 4'h0));
    endtask

    // each update is made while most headers take the path that it changes
    function bit [255:0] update_header();
      bit [255:0] header;
      bit [15:0] second [4];
      bit [15:0] third [4];
      bit [15:0] fourth [8];
      bit [31:0] addresses [4];
      second = '{16'h0000, 16'h4000, 16'h8000, 16'hC000};
      third = '{16'h0000, 16'h00FF, 16'h8000, 16'h8001};
      fourth = '{16'h0000, 16'h1234, 16'h2000, 16'h4000, 16'h6000, 16'h0F00, 16'h8000, 16'h5000};
      addresses = '{32'h0A01_0203, 32'hC0A8_0101, 32'hC001_0000, 32'h0B00_0000};
      header = random_header();
      if (update_focus == FOCUS_RULE ? random_below(5) != 0 : update_focus == 0 ? random_below(2) == 0 : random_below(5) == 0) begin
        header = with_field(header, 1, 16'(random_below(4096)));
        header = with_word(header, 1, addresses[random_below(4)]);
        return header;
      end
      header = with_field(header, 1, 16'hA000 | 16'(random_below(4096)));
      header = with_field(header, 2, second[random_below(4)]);
      header = with_field(header, 3, third[random_below(4)]);
      header = with_field(header, 4, fourth[random_below(8)]);
      case (update_focus)
        FOCUS_RELINK: begin
          header = with_field(header, 2, random_below(2) == 0 ? 16'h8000 : 16'hC000);
          header = with_field(header, 3, random_below(2) == 0 ? 16'h00FF : 16'h8001);
        end
        FOCUS_ROOT: header = with_field(header, 2, random_below(2) == 0 ? 16'h4000 : 16'h6000);
        FOCUS_LEAF: begin
          header = with_field(header, 2, 16'h0000);
          header = with_field(header, 3, 16'h0000);
          header = with_field(header, 4, random_below(2) == 0 ? 16'h0000 : 16'h1234);
        end
        FOCUS_NODE: begin
          header = with_field(header, 2, 16'h0000);
          header = with_field(header, 3, 16'h00FF);
          header = with_field(header, 4, random_below(2) == 0 ? 16'h4000 : 16'h5000);
        end
        default: ;
      endcase
      return header;
    endfunction

    task update_step(input string what, input bit [7:0] target, input bit [15:0] index, input bit [63:0] data,
                     input bit visible, input int focus);
      int id;
      int slot;
      update_focus = focus;
      wait_cycles(40);
      write_word(target, index, data);
      id = last_write_id;
      wait_cycles(latency + 10);
      slot = find_entry(id);
      intent(slot >= 0, {what, " logged"});
      if (slot >= 0 && visible) begin
        intent(write_log[slot].old_only > 0, {what, ": old version seen under traffic"});
        intent(write_log[slot].new_only > 0, {what, ": new version seen under traffic"});
      end
      wait_cycles(120);
    endtask

    task test_update();
      min_checks = 600;
      program_update_forest();
      write_register(REG_DEFAULT_ACTION, 64'h8);
      write_register(REG_CONTROL, 64'h1);
      traffic_mode = MODE_UPDATE;
      traffic_gap = 0;
      traffic_left = 1000000;
      wait_cycles(200);
      update_step("rule change", TARGET_RULE0, 16'd100, update_new_rule(), 1'b1, FOCUS_RULE);
      write_word(TARGET_LEVEL2, 16'd40, tree_node(4, 0, 16'h2000, 8'd28, 1'b1, 8'd29, 1'b1));
      update_step("tree relink", TARGET_TREE_FLOPS, 16'd2, tree_node(3, 2, 16'h00FF, 8'd20, 1'b1, 8'd40, 1'b0), 1'b1, FOCUS_RELINK);
      update_step("freed word reused", TARGET_LEVEL2, 16'd3, tree_node(0, 3, 16'h0, 8'd29, 1'b1, 8'd29, 1'b1), 1'b0, FOCUS_RELINK);
      update_step("root change", TARGET_TREE_FLOPS, 16'd0, tree_node(2, 0, 16'h4000, 8'h77, 1'b0, 8'h78, 1'b0), 1'b1, FOCUS_ROOT);
      update_step("leaf change", TARGET_LEAF, 16'd21, leaf_word(8'd28, 8'd255, 8'd255, 8'd255), 1'b1, FOCUS_LEAF);
      update_step("node change in place", TARGET_LEVEL2, 16'd1, tree_node(4, 0, 16'h6000, 8'd21, 1'b1, 8'd22, 1'b1), 1'b1, FOCUS_NODE);
      update_step("rule change back", TARGET_RULE0, 16'd100, update_old_rule(), 1'b1, FOCUS_RULE);
      stop_traffic();
      read_check(TARGET_RULE0, 16'd100);
      read_check(TARGET_TREE_FLOPS, 16'd2);
      read_check(TARGET_LEVEL2, 16'd1);
    endtask

    // time of week
    task week_boundary(input bit [19:0] week, input int cycles);
      jump_time(time_for_week(week, 64'd999_997_000));
      run_slots(5, 1'b0, 1000000, 0);
      wait_cycles(cycles);
      stop_traffic();
    endtask

    task test_week();
      longint unsigned seconds;
      longint unsigned ahead;
      min_checks = 500;
      direct_forest(16'h001F);
      for (int slot = 0; slot < 5; slot++) direct_rule(slot, 8'(slot), 8'h0, 4'h5);
      write_register(REG_WEEK_OFFSET, 64'd259200);
      write_word(TARGET_SCHEDULE, 16'd0, schedule_word(20'd604795, 20'd5, 5'd0, 16'd0));
      write_word(TARGET_SCHEDULE, 16'd1, schedule_word(20'd5, 20'd604795, 5'd0, 16'd0));
      write_word(TARGET_SCHEDULE, 16'd2, schedule_word(20'd604799, 20'd604799, 5'd0, 16'd0));
      write_word(TARGET_SCHEDULE, 16'd3, schedule_word(20'd0, 20'd604800, 5'd0, 16'd0));
      write_word(TARGET_SCHEDULE, 16'd4, schedule_word(20'd604795, 20'd604796, 5'd0, 16'd0));
      write_register(REG_GATE_RESYNC_STATE, 64'hFFFF_FFFF);
      write_register(REG_DEFAULT_ACTION, 64'h8);
      write_register(REG_CONTROL, 64'h1);

      // second boundaries into, across and out of a window that wraps at the end of the week
      week_boundary(20'd604794, 900);
      write_word(TARGET_SCHEDULE, 16'd4, schedule_word(20'd0, 20'd1, 5'd0, 16'd0));
      week_boundary(20'd604799, 900);
      write_word(TARGET_SCHEDULE, 16'd4, schedule_word(20'd5, 20'd6, 5'd0, 16'd0));
      week_boundary(20'd4, 900);

      // a step in seconds: the old value may hold only while the divider runs
      jump_time(time_for_week(20'd604797, 64'd500_000_000));
      run_slots(5, 1'b0, 1000000, 0);
      wait_cycles(200);
      jump_time(time_for_week(20'd100, 64'd500_000_000));
      wait_cycles(400);
      stop_traffic();

      // offset written under traffic
      jump_time(time_for_week(20'd604790, 64'd500_000_000));
      run_slots(5, 1'b0, 1000000, 0);
      wait_cycles(200);
      write_register(REG_WEEK_OFFSET, 64'd259210);
      wait_cycles(300);
      stop_traffic();

      // seconds above 32 bits
      seconds = 64'd8_589_934_592;
      ahead = (64'd604795 + WEEK_SECONDS - longint'(time_of_week(seconds, 20'd259210))) % WEEK_SECONDS;
      jump_time((seconds + ahead) * NS_PER_SECOND + 64'd500_000_000);
      run_slots(5, 1'b0, 1000000, 0);
      wait_cycles(400);
      stop_traffic();

      intent(window_seen[0][0] > 0 && window_seen[0][1] > 0, "wrapping window open and closed");
      intent(window_seen[1][0] > 0 && window_seen[1][1] > 0, "plain window open and closed");
      intent(window_seen[2][1] > 0, "window with start equal to end");
      intent(window_seen[4][0] > 2 && window_seen[4][1] > 2, "one-second windows entered at second boundaries");

      // an offset above one week, so that seconds and offset add up to more than two weeks
      write_register(REG_WEEK_OFFSET, 64'd1_000_000);
      week_boundary(20'd4, 600);

      // a step that lands 34 cycles before a second boundary, while the value for the next second is
      // still being computed
      jump_time(time_for_week(20'd4, 64'd999_999_770));
      run_slots(5, 1'b0, 1000000, 0);
      wait_cycles(300);
      stop_traffic();

      shaken_reset();
    endtask

    // The seconds step at every edge through a core reset. Each step starts the value for the current
    // second again, so none is finished: time stays invalid and headers get the default verdict although
    // the block is enabled. Once the steps stop, time is valid within its bound.
    task shaken_reset();
      int dead_before;
      int live_before;
      time_shaking = 1'b1;
      wait_cycles(20);
      ports.core_rst_n = 1'b0;
      wait_cycles(10);
      ports.core_rst_n = 1'b1;
      wait_cycles(VALID_BOUND + 20);
      read_check(TARGET_REGISTERS, REG_STATUS);
      write_register(REG_DEFAULT_ACTION, 64'h9);
      write_register(REG_CONTROL, 64'h1);
      dead_before = verdicts_dead;
      live_before = verdicts_live;
      run_slots(5, 1'b0, 1000000, 0);
      wait_cycles(200);
      read_check(TARGET_REGISTERS, REG_STATUS);
      intent(tv_possible_from == FOREVER, "time never valid while the seconds step");
      intent(verdicts_dead > dead_before + 30 && verdicts_live == live_before, "default verdicts while the seconds step");

      time_shaking = 1'b0;
      while (shake_high) @(core_tick);
      tv_possible_from = shake_last_edge;
      tv_certain_from = shake_last_edge + VALID_BOUND;
      wait_cycles(VALID_BOUND + 150);
      read_check(TARGET_REGISTERS, REG_STATUS);
      stop_traffic();
      intent(verdicts_live > live_before + 20, "live verdicts once the steps stop");
    endtask

    // 802.1CB vector recovery
    task test_recovery();
      bit [15:0] sequences [11];
      bit [19:0] week;
      bit [1:0] status;
      bit [63:0] value;
      longint first;
      longint last;
      min_checks = 300;
      direct_forest(16'h00FF);
      direct_rule(0, 8'h0, 8'd1, 4'h3);
      direct_rule(1, 8'h0, 8'd2, 4'h3);
      direct_rule(2, 8'h1, 8'd3, 4'h7);
      direct_rule(3, 8'h2, 8'd5, 4'h7);
      direct_rule(4, 8'h0, 8'd5, 4'h3);
      direct_rule(5, 8'h3, 8'd5, 4'h7);
      direct_rule(6, 8'h0, 8'd6, 4'h2);
      direct_rule(7, 8'h0, 8'd7, 4'h3);
      week = week_now();
      write_word(TARGET_SCHEDULE, 16'd1, schedule_word(20'd0, 20'd604800, 5'd0, 16'd100));
      write_word(TARGET_SCHEDULE, 16'd2, schedule_word(20'd0, 20'd604800, 5'd3, 16'd0));
      write_word(TARGET_SCHEDULE, 16'd3, schedule_word(week + 100, week + 200, 5'd0, 16'd0));
      write_register(REG_GATE_RESYNC_STATE, 64'h1);
      write_register(REG_DEFAULT_ACTION, 64'h8);
      init_stream(1);
      init_stream(2);
      init_stream(3);
      init_stream(5);
      init_stream(6);
      init_stream(7);
      write_word(TARGET_PASSED, 16'd7, 64'hFFFF_FFFE);
      write_word(TARGET_DISCARDED, 16'd7, 64'h0000_FFFF);
      write_register(REG_CONTROL, 64'h1);

      // every case of the table on stream 1, with stream 2 in between at full rate
      sequences = '{16'd100, 16'd101, 16'd101, 16'd99, 16'd99, 16'd133, 16'd69, 16'd132, 16'd101, 16'd102, 16'd70};
      foreach (sequences[k]) begin
        offer(with_length(with_rtag(selector_header(0), sequences[k]), 1500), 0);
        offer(with_length(with_rtag(selector_header(1), 16'd1000 + 16'(k)), 64), 0);
      end
      offer(selector_header(0), 0);
      wait_quiet();
      intent(recovery_seen[RECOVERY_RESTART] >= 2 && recovery_seen[RECOVERY_TAKEN_AHEAD] >= 2 &&
             recovery_seen[RECOVERY_TAKEN_LATE] >= 2 && recovery_seen[RECOVERY_DUPLICATE] >= 2 &&
             recovery_seen[RECOVERY_ROGUE] >= 3, "all recovery cases");

      // back to back: length and R-tag stay with their own header
      for (int k = 0; k < 6; k++) begin
        offer(with_length(with_rtag(selector_header(2), 16'd100 + 16'(k)), 64), 0);
        offer(with_length(with_rtag(selector_header(1), 16'd7 + 16'(k)), 1500), 0);
      end
      offer(with_length(with_rtag(selector_header(2), 16'd106), 101), 0);
      offer(with_length(with_rtag(selector_header(2), 16'd106), 100), 0);
      wait_quiet();

      // back to back across streams and a header that matches nothing, with and without R-tag, lengths on
      // both sides of the limit of 100
      for (int k = 0; k < 18; k++) begin
        bit [255:0] header;
        case (k % 3)
          0: begin
            header = with_length(selector_header(2), k % 2 == 0 ? 100 : 101);
            if (k % 4 != 0) header = with_rtag(header, 16'd107 + 16'(k));
          end
          1: begin
            header = with_length(selector_header(6), 1500 - k);
            if (k % 2 == 1) header = with_rtag(header, 16'd20 + 16'(k));
          end
          default: begin
            header = with_length(selector_header(8), 64 + k);
            if (k % 2 == 0) header = with_rtag(header, 16'd5);
          end
        endcase
        offer(header, 0);
      end
      wait_quiet();

      // a copy dropped by a closed gate or window marks nothing
      offer(with_rtag(selector_header(4), 16'd499), 0);
      offer(with_rtag(selector_header(3), 16'd500), 0);
      offer(with_rtag(selector_header(4), 16'd500), 0);
      offer(with_rtag(selector_header(5), 16'd501), 0);
      offer(with_rtag(selector_header(4), 16'd501), 0);
      offer(with_rtag(selector_header(4), 16'd501), 0);
      wait_quiet();
      intent(model.streams[5].size() == 1 && model.streams[5][0].passed == 32'd3 && model.streams[5][0].discarded == 32'd1,
             "stream 5 took 499, 500 and 501 once each");

      // recovery without forward is not run
      offer(with_rtag(selector_header(6), 16'd10), 0);
      offer(with_rtag(selector_header(6), 16'd10), 0);

      // counters wrap
      offer(with_rtag(selector_header(7), 16'd1), 0);
      offer(with_rtag(selector_header(7), 16'd2), 0);
      offer(with_rtag(selector_header(7), 16'd3), 0);
      offer(with_rtag(selector_header(7), 16'd3), 0);
      wait_quiet();

      // timeout
      write_register(REG_RECOVERY_TIMEOUT, 64'd3);
      jump_time(ptp_driven + NS_PER_SECOND);
      wait_cycles(100);
      offer(with_rtag(selector_header(0), 16'd5000), 0);
      offer(with_rtag(selector_header(0), 16'd5001), 0);
      wait_quiet();
      write_register(REG_RECOVERY_TIMEOUT, 64'd0);

      // a counter read while it passes a 16-bit boundary
      for (int stream = 1; stream < 8; stream++) begin
        if (stream == 4) continue;
        read_check(TARGET_STATE, 16'(stream));
        read_check(TARGET_HISTORY, 16'(stream));
        read_check(TARGET_PASSED, 16'(stream));
        read_check(TARGET_DISCARDED, 16'(stream));
      end
      write_word(TARGET_PASSED, 16'd2, 64'h0000_FFF0);
      intent(model.streams[2].size() >= 1, "stream 2 state known");
      traffic_mode = MODE_SAME;
      same_slot = 1;
      same_sequence = model.streams[2][0].recovery_number + 16'd1;
      same_step = 1'b1;
      traffic_gap = 0;
      traffic_left = 1000000;
      wait_cycles(20);
      read_check(TARGET_PASSED, 16'd2);
      read_check(TARGET_PASSED, 16'd2);
      stop_traffic();
      read_check(TARGET_PASSED, 16'd2);
      read_check(TARGET_STATE, 16'd2);
      intent(model.streams[2].size() == 1 && model.streams[2][0].passed > 32'h0001_0000, "counter passed a 16-bit boundary");
    endtask

    // background ager over more than the stamp's range
    task test_ager();
      bit [1:0] status;
      bit [63:0] value;
      longint first;
      longint last;
      int restarts_before;
      min_checks = 200;
      direct_forest(16'h0007);
      direct_rule(0, 8'h0, 8'd10, 4'h3);
      direct_rule(1, 8'h0, 8'd11, 4'h3);
      direct_rule(2, 8'h0, 8'd12, 4'h9);
      init_stream(10);
      init_stream(11);
      write_register(REG_RECOVERY_TIMEOUT, 64'd64);
      write_register(REG_DEFAULT_ACTION, 64'h8);
      write_register(REG_CONTROL, 64'h1);
      offer(with_rtag(selector_header(0), 16'd1), 0);
      offer(with_rtag(selector_header(1), 16'd1), 0);
      wait_quiet();

      // 400 s idle: the ager marks stream 10
      jump_time(ptp_driven + 64'd400 * NS_PER_SECOND);
      traffic_mode = MODE_SAME;
      same_slot = 2;
      same_sequence = 16'd0;
      same_step = 1'b1;
      traffic_gap = 15;
      traffic_left = 1000000;
      wait_cycles(AGER_WAIT);
      stop_traffic();
      offer(with_rtag(selector_header(1), 16'd2), 0);
      wait_quiet();
      ring_read(TARGET_STATE, 16'd10, EXPECT_DONE, status, value, first, last);
      check_stream_word(TARGET_STATE, 8'd10, value[31:0]);
      watch_active = 1'b0;
      check(value[31], $sformatf("take-any of stream 10 clear %0d cycles after it passed its timeout", AGER_WAIT));
      read_check(TARGET_STATE, 16'd11);

      // two more steps, 1025 s in all: the age wraps to 1 s, below the timeout
      jump_time(ptp_driven + 64'd400 * NS_PER_SECOND);
      traffic_left = 1000000;
      wait_cycles(AGER_WAIT / 2);
      stop_traffic();
      offer(with_rtag(selector_header(1), 16'd3), 0);
      wait_quiet();
      jump_time(ptp_driven + 64'd225 * NS_PER_SECOND);
      wait_cycles(200);
      read_check(TARGET_STATE, 16'd10);
      restarts_before = recovery_seen[RECOVERY_RESTART];
      offer(with_rtag(selector_header(0), 16'd1000), 0);
      offer(with_rtag(selector_header(0), 16'd1001), 0);
      wait_quiet();
      intent(recovery_seen[RECOVERY_RESTART] == restarts_before + 1, "stream 10 restarted after 1025 s idle");
      read_check(TARGET_STATE, 16'd10);
      read_check(TARGET_PASSED, 16'd10);
    endtask

    // ring and ager against the read-modify-write of headers of the same stream
    localparam bit [31:0] STREAM_BASE = 32'h57A0_0000;

    function bit [255:0] stream_header(int stream, bit [15:0] tag_number);
      bit [255:0] header;
      header = with_field(random_header(), 13, 16'(stream));
      header = with_word(header, 1, STREAM_BASE + 32'(stream));
      return with_rtag(header, tag_number);
    endfunction

    // tree 0 sorts streams 0 to 127 by key field 13 down to 32 leaves, leaf l names rule l in every bank,
    // and rule l of bank b matches stream 4l + b alone; trees 1 to 3 reach only empty candidates
    task program_stream_forest();
      write_word(TARGET_TREE_FLOPS, 16'd0, tree_node(13, 0, 16'd64, 8'h0, 1'b0, 8'h0, 1'b0));
      write_word(TARGET_TREE_FLOPS, 16'd1, tree_node(13, 0, 16'd32, 8'd0, 1'b0, 8'd1, 1'b0));
      write_word(TARGET_TREE_FLOPS, 16'd2, tree_node(13, 0, 16'd96, 8'd2, 1'b0, 8'd3, 1'b0));
      for (int range = 0; range < 4; range++)
        write_word(TARGET_LEVEL2, 16'(range), tree_node(13, 0, 16'(32 * range + 16), 8'(2 * range), 1'b0, 8'(2 * range + 1), 1'b0));
      for (int range = 0; range < 8; range++)
        write_word(TARGET_LEVEL2 + 8'd1, 16'(range), tree_node(13, 0, 16'(16 * range + 8), 8'(2 * range), 1'b0, 8'(2 * range + 1), 1'b0));
      for (int range = 0; range < 16; range++)
        write_word(TARGET_LEVEL2 + 8'd2, 16'(range), tree_node(13, 0, 16'(8 * range + 4), 8'(2 * range), 1'b1, 8'(2 * range + 1), 1'b1));
      for (int leaf = 0; leaf < 32; leaf++) begin
        write_word(TARGET_LEAF, 16'(leaf), leaf_word(8'(leaf), 8'(leaf), 8'(leaf), 8'(leaf)));
        for (int bank = 0; bank < 4; bank++)
          write_word(TARGET_RULE0 + 8'(bank), 16'(leaf),
                     rule_word(STREAM_BASE + 32'(4 * leaf + bank), 32, 1, 8'h0, 8'(4 * leaf + bank), 3'h0, 4'h3));
      end
      for (int tree = 1; tree < 4; tree++) write_word(TARGET_TREE_FLOPS, 16'(4 * tree), tree_node(0, 3, 16'h0, 8'd250, 1'b1, 8'd250, 1'b1));
      write_word(TARGET_LEAF, 16'd250, leaf_word(8'd255, 8'd255, 8'd255, 8'd255));
      for (int bank = 0; bank < 4; bank++) write_word(TARGET_RULE0 + 8'(bank), 16'd255, rule_word(32'h0, 63, 0, 8'h0, 8'h0, 3'h0, 4'h0));
    endtask

    // returns once the next header offered is accepted in a slot of the given parity counted from an earlier accept
    task wait_slot_parity(input longint origin, input int parity);
      while (!(ready_known != 0 && next_ready == core_edge + 1 && offers.size() == 0 &&
               (((next_ready + 1 - origin) / 5) % 2) == parity)) @(core_tick);
    endtask

    task test_collision();
      bit [15:0] sequence_number [128];
      bit [1:0] status;
      longint round_start [2];
      int restarts_before;
      int taken_before;
      int slots_per_access;
      longint mark;
      bit [14:0] old_stamp;
      min_checks = 1500;

      // a candidate of stream 20 in every slot: a counter write replaces the header's count and is answered in time
      direct_forest(16'h0007);
      direct_rule(0, 8'h0, 8'd20, 4'h3);
      direct_rule(1, 8'h0, 8'd21, 4'h3);
      direct_rule(2, 8'h1, 8'd22, 4'h7);
      write_word(TARGET_SCHEDULE, 16'd1, schedule_word(20'd0, 20'd604800, 5'd0, 16'd63));
      write_register(REG_GATE_RESYNC_STATE, 64'hFFFF_FFFF);
      init_stream(20);
      init_stream(21);
      init_stream(22);
      write_register(REG_DEFAULT_ACTION, 64'h8);
      write_register(REG_CONTROL, 64'h1);
      traffic_mode = MODE_SAME;
      same_slot = 0;
      same_sequence = 16'd300;
      same_step = 1'b1;
      traffic_gap = 0;
      traffic_left = 1000000;
      wait_cycles(60);
      write_word(TARGET_PASSED, 16'd20, 64'h1000_0000);
      read_check(TARGET_PASSED, 16'd20);
      write_word(TARGET_DISCARDED, 16'd20, 64'h0000_0033);
      read_check(TARGET_PASSED, 16'd20);
      read_check(TARGET_DISCARDED, 16'd20);

      // state written between a header's read and write must not be lost: take-any restarts the stream once
      restarts_before = recovery_seen[RECOVERY_RESTART];
      write_word(TARGET_STATE, 16'd20, 64'h8000_0000);
      wait_cycles(60);
      intent(recovery_seen[RECOVERY_RESTART] == restarts_before + 1, "state write under traffic restarts the stream once");
      read_check(TARGET_STATE, 16'd20);
      read_check(TARGET_HISTORY, 16'd20);
      stop_traffic();

      // copies of one frame: every header after the first is a duplicate until the history is cleared
      same_slot = 1;
      same_sequence = 16'd700;
      same_step = 1'b0;
      traffic_left = 1000000;
      wait_cycles(60);
      taken_before = recovery_seen[RECOVERY_TAKEN_LATE];
      write_word(TARGET_HISTORY, 16'd21, 64'h0);
      wait_cycles(60);
      intent(recovery_seen[RECOVERY_TAKEN_LATE] == taken_before + 1, "history write under traffic takes one copy again");
      write_word(TARGET_DISCARDED, 16'd21, 64'hFFFF_FFF0);
      read_check(TARGET_DISCARDED, 16'd21);
      read_check(TARGET_PASSED, 16'd21);
      stop_traffic();

      // candidates that fail their size check make no count, so the deferred write is made alone
      same_slot = 2;
      same_sequence = 16'd40;
      same_step = 1'b1;
      traffic_left = 1000000;
      wait_cycles(40);
      write_word(TARGET_PASSED, 16'd22, 64'h0000_0777);
      read_check(TARGET_PASSED, 16'd22);
      stop_traffic();
      intent(model.streams[22].size() == 1 && model.streams[22][0].passed == 32'h777, "counter of stream 22 left as written");
      read_check(TARGET_PASSED, 16'd22);
      read_check(TARGET_DISCARDED, 16'd20);
      read_check(TARGET_PASSED, 16'd21);

      // the ager against the header: after a time step every stream has expired, and headers of streams
      // 127 down to 0 meet the ager, which visits 0 to 255 one a slot, in a slot of one parity; a second
      // round shifted by an odd number of slots covers the other, and the second header of each stream
      // must not restart
      program_stream_forest();
      for (int stream = 0; stream < 128; stream++) begin
        write_word(TARGET_STATE, 16'(stream), 64'h8000_0000);
        write_word(TARGET_HISTORY, 16'(stream), 64'h0);
        sequence_number[stream] = 16'(random_word());
      end
      write_register(REG_RECOVERY_TIMEOUT, 64'd2);
      for (int round = 0; round < 2; round++) begin
        jump_time(ptp_driven + NS_PER_SECOND);
        wait_cycles(30);
        restarts_before = recovery_seen[RECOVERY_RESTART];
        taken_before = recovery_seen[RECOVERY_TAKEN_AHEAD];
        if (round == 0) wait_slot_parity(0, 0);
        else wait_slot_parity(round_start[0], 1);
        mark = accepted_count;
        for (int pass = 0; pass < 2; pass++) begin
          for (int step = 0; step < 128; step++) begin
            offer(stream_header(127 - step, sequence_number[127 - step]), 0);
            sequence_number[127 - step]++;
          end
        end
        while (accepted_count == mark) @(core_tick);
        round_start[round] = last_accept;
        wait_quiet();
        intent(recovery_seen[RECOVERY_RESTART] == restarts_before + 128, "first header of every stream restarts");
        intent(recovery_seen[RECOVERY_TAKEN_AHEAD] == taken_before + 128, "second header of every stream taken");
      end
      intent(((round_start[1] - round_start[0]) / 5) % 2 == 1, "rounds shifted by an odd number of slots");

      // the ager against ring accesses of the state table: every stream expired, then state words of expired
      // streams are written with take-any clear while the ager visits them, with a stride that drifts one
      // stream a write against the ager's pointer, and read back
      jump_time(ptp_driven + NS_PER_SECOND);
      wait_cycles(30);
      old_stamp = time_stamp(ptp_driven) - 15'd100;
      mark = core_edge;
      write_word(TARGET_STATE, 16'd200, {32'h0, 1'b0, old_stamp, 16'h4000});
      write_word(TARGET_STATE, 16'd201, {32'h0, 1'b0, old_stamp, 16'h4001});
      slots_per_access = int'((core_edge - mark) / 10);
      for (int step = 0; step < 64; step++) begin
        int stream;
        stream = (202 + step * (slots_per_access + 2)) % 256;
        write_word(TARGET_STATE, 16'(stream), {32'h0, 1'b0, old_stamp, 16'h4100 + 16'(step)});
      end
      for (int step = 0; step < 64; step++) read_check(TARGET_STATE, 16'((202 + step * (slots_per_access + 2)) % 256));
      write_register(REG_RECOVERY_TIMEOUT, 64'd0);
    endtask

    // end of a run
    task finish_run();
      traffic_left = 0;
      wait_quiet();
      wait_cycles(latency + 10);
      if (failures == 0 && checks < min_checks)
        fail($sformatf("only %0d checks made, the run needs at least %0d", checks, min_checks));
      $display("chabazite_tb: %0d checks, %0d verdicts (%0d live, %0d matched, %0d forwarded), %0d ring frames, %0d core cycles",
               checks, verdicts_checked, verdicts_live, verdicts_matched, verdicts_forwarded, ring_frames_done, core_edge);
      $display("FIGURE cycles %0d", core_edge);
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $finish;
    endtask

    task watchdog();
      #1;
      wait (clocks_started);
      #(WATCHDOG_NS);
      $display("BENCH FAIL %s: watchdog, the run did not end within %0.0f ns", test_name, WATCHDOG_NS);
      $finish;
    endtask

    // every variable is set here, since gate-level runs start the bench's own variables at random
    function void init_state();
      ports.core_rst_n = 1'b0;
      ports.ring_rst_n = 1'b0;
      ports.hdr_valid = 1'b0;
      ports.hdr_data = '0;
      ports.ring_in_valid = 1'b0;
      ports.ring_in_data = 16'h0;
      ports.scan_en = 1'b0;
      ports.test_mode = 1'b0;
      ports.scan_in = 9'h0;
      failures = 0;
      failure_limit = 8;
      checks = 0;
      min_checks = 1;
      intents_missed = 0;
      clocks_started = 1'b0;
      model_ready = 1'b0;
      depth = 7;
      latency = 23;
      random_state = 64'h9E37_79B9_7F4A_7C15;
      noise_state = 64'hD1B5_4A32_D192_ED03;
      core_edge = 0;
      core_edge_time = 0;
      core_judging = 1'b0;
      core_sync1 = 1'b0;
      core_sync2 = 1'b0;
      core_in_reset = 1'b0;
      core_run_start = FOREVER;
      core_reset_count = 0;
      last_core_reset_edge = -1;
      first_ready_after_reset = -1;
      first_accept_after_reset = -1;
      answer_core_edge = 0;
      answer_ring_edge = 0;
      stream_write_open = 1'b0;
      stream_write_target = 8'h0;
      stream_write_stream = 8'h0;
      stream_write_value = 32'h0;
      before_valid = 1'b0;
      before_ready = 1'b0;
      before_rst = 1'b0;
      before_data = '0;
      ptp_driven = START_NS;
      ptp_fraction = 0;
      time_jump_pending = 1'b0;
      time_jump_value = START_NS;
      time_shaking = 1'b0;
      shake_high = 1'b0;
      shake_last_edge = 0;
      ports.ptp_time = ptp_of_ns(START_NS);
      for (int k = 0; k < HISTORY; k++) ptp_history[k] = START_NS;
      tv_possible_from = FOREVER;
      tv_certain_from = FOREVER;
      week_stale_until = -1;
      gate_enabled = 1'b0;
      gate_base = 0;
      gate_cycle = 0;
      gate_length = 0;
      gate_any_until = -1;
      gate_restart_edge = 0;
      gate_seen_sync = 1'b0;
      traffic_left = 0;
      traffic_mode = 0;
      traffic_gap = 0;
      accepted_count = 0;
      first_accept = -1;
      last_accept = -1;
      traffic_accepts = 0;
      traffic_first = 0;
      traffic_last = 0;
      traffic_measure = 1'b0;
      max_latency = 0;
      ready_known = 0;
      next_ready = 0;
      last_verdict_edge = -10;
      last_verdict_stream = 8'h0;
      last_verdict_wrote = 1'b0;
      verdicts_checked = 0;
      verdicts_live = 0;
      verdicts_dead = 0;
      verdicts_matched = 0;
      verdicts_forwarded = 0;
      verdicts_sync = 0;
      verdicts_resync = 0;
      verdicts_gate_closed = 0;
      verdicts_gate_open = 0;
      verdicts_outside = 0;
      verdicts_inside = 0;
      foreach (recovery_seen[k]) recovery_seen[k] = 0;
      for (int k = 0; k < 256; k++) begin
        window_seen[k][0] = 0;
        window_seen[k][1] = 0;
        stream_sequence[k] = 16'h0;
      end
      write_serial = 0;
      ring_edge = 0;
      ring_edge_time = 0;
      ring_judging = 1'b0;
      ring_sync1 = 1'b0;
      ring_sync2 = 1'b0;
      ring_in_reset = 1'b0;
      ring_run_start = 0;
      ring_reset_count = 0;
      ring_after_reset = 1'b0;
      before_ring_rst = 1'b0;
      ring_phase = 13.37;
      ring_period = RING_PERIOD;
      tx_first_driven = 1'b0;
      tx_last_driven = 1'b0;
      sent_first_edge = 0;
      sent_first_core_edge = 0;
      sent_last_edge = 0;
      sent_last_core_edge = 0;
      rx_first_edge = 0;
      rx_first_core_edge = 0;
      ring_cut_allowed = 1'b0;
      ring_busy = 1'b0;
      ring_frames_done = 0;
      restart_watch = 1'b0;
      restart_answer = '{0, 0};
      foreach (restart_outcomes[k]) restart_outcomes[k] = 0;
      watch_active = 1'b0;
      watch_target = 8'h0;
      watch_stream = 8'h0;
      watch_changed = 1'b0;
      ring_abandon = 1'b0;
      read_may_be_lost = 1'b0;
      last_write_id = 0;
      behind_armed = 1'b0;
      behind_frame = '0;
      behind_passed = 0;
      slot_count = 1;
      slot_next = 0;
      slot_rtag = 1'b0;
      same_slot = 0;
      same_sequence = 16'h0;
      same_step = 1'b0;
      early_status = 2'b00;
      foreach (workload_values[k]) workload_values[k] = 16'h0;
    endfunction

    task main();
      string period_text;
      int seed;
      init_state();
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      core_period = 6.72;
      if ($value$plusargs("period_ns=%s", period_text)) core_period = period_text.atoreal();
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("failure_limit=%d", failure_limit));
      random_state = random_state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0) random_state = 64'h1;
      core_half = core_period / 2.0;
      core_period_ps = longint'(core_period * 1000.0 + 0.5);

      start_block();
      case (test_name)
        "workload": test_workload();
        "basic": test_basic();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "enable": test_enable();
        "ptp": begin
          test_ptp();
          test_gate_restart();
        end
        "update": test_update();
        "week": test_week();
        "recovery": test_recovery();
        "ager": test_ager();
        "collision": test_collision();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
