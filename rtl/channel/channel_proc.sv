`default_nettype none

module channel_proc (
  input  wire logic                  clk,
  input  wire logic                  rst,
  input  wire logic                  sample_ce,
  input  wire logic [13:0]           sample,
  input  wire logic                  sample_valid,
  input  wire logic [47:0]           time_now,
  input  wire logic                  gate_veto,
  input  wire dpp_pkg::channel_cfg_t cfg,
  output dpp_pkg::event_t            head,
  output logic                       head_valid,
  input  wire logic                  head_pop,
  output dpp_pkg::ts_t               horizon,
  output logic [47:0]                live_count,
  output logic [47:0]                input_count,
  output logic [31:0]                event_count,
  output logic [31:0]                drop_count,
  output logic                       alive
);

  localparam logic [10:0] SATURATED = 11'h7FF;

  // settings derived once
  logic [9:0]  span;
  logic [9:0]  span_plus_one;
  logic [10:0] peak_plus_two;
  logic [11:0] wait_span;
  logic        peak_zero, peak_one;

  assign wait_span = {2'b0, cfg.pileup_len} - {1'b0, peak_plus_two};

  always_ff @(posedge clk) begin
    span          <= {1'b0, cfg.slow_k, 1'b0} + {2'b0, cfg.slow_m};
    span_plus_one <= span + 10'd1;
    peak_plus_two <= {1'b0, cfg.peak_delay} + 11'd2;
    peak_zero     <= cfg.peak_delay == 10'd0;
    peak_one      <= cfg.peak_delay == 10'd1;
  end

  logic        wait_needed;
  logic [10:0] wait_length;

  always_ff @(posedge clk) begin
    wait_needed <= !wait_span[11] && wait_span != 12'd0;
    wait_length <= wait_span[10:0];
  end

  // filters
  logic               f_valid, f_alive, f_start, f_start_next, f_veto, f_ramp, f_above, f_prev_below;
  logic               f_arm_below, f_arm_prev_below;
  logic [10:0]        f_since;
  logic [47:0]        f_time;
  logic [18:0]        f_num;
  logic [19:0]        f_den;
  logic signed [22:0] f_slow;
  logic               f_map, map_in;

  channel_filters filters (
    .clk                 (clk),
    .rst                 (rst),
    .sample_ce           (sample_ce),
    .sample              (sample),
    .alive_in            (cfg.enable && sample_valid),
    .time_now            (time_now),
    .gate_veto           (gate_veto),
    .fast_k              (cfg.fast_k),
    .fast_m              (cfg.fast_m),
    .fast_thresh         (cfg.fast_thresh),
    .arm_level           (cfg.arm_level),
    .slow_k              (cfg.slow_k),
    .slow_m              (cfg.slow_m),
    .reset_thresh        (cfg.reset_thresh),
    .peak_delay          (cfg.peak_delay),
    .map_in              (map_in),
    .out_valid           (f_valid),
    .out_alive           (f_alive),
    .out_start           (f_start),
    .out_start_next      (f_start_next),
    .out_since           (f_since),
    .out_veto            (f_veto),
    .out_time            (f_time),
    .out_reset_ramp      (f_ramp),
    .out_fast_above      (f_above),
    .out_fast_prev_below (f_prev_below),
    .out_arm_below       (f_arm_below),
    .out_arm_prev_below  (f_arm_prev_below),
    .out_fine_num        (f_num),
    .out_fine_den        (f_den),
    .out_slow            (f_slow),
    .out_map             (f_map)
  );

  // decision cycle: the filter outputs of one sample are steady for two cycles
  // and the decision registers load at the end of the first
  logic decide, decide_cycle;

  always_ff @(posedge clk) begin
    if (rst) decide_cycle <= 1'b0;
    else     decide_cycle <= sample_ce;
  end

  assign decide = decide_cycle && f_valid;

  logic decide_cycle_q;

  always_ff @(posedge clk) begin
    if (rst) decide_cycle_q <= 1'b0;
    else     decide_cycle_q <= decide;
  end

  // time of the sample before the decided one, the coarse timestamp of a trigger
  logic [47:0] time_before;

  always_ff @(posedge clk) begin
    if (decide) time_before <= f_time;
  end

  logic [11:0] inhibit_left;
  logic [10:0] since_trigger, ramp_window;
  logic signed [31:0] baseline_acc;

  logic        settling, ramp, inhibited, live, held, trigger, full, allocate, quiet;
  logic        armed, armed_now;
  logic [11:0] held_count;
  logic [11:0] inhibit_now;
  logic [10:0] since_trigger_now, ramp_window_now;
  logic [8:0]  alloc_next;
  logic [8:0]  popped;

  assign settling          = !f_since[10];
  assign ramp              = f_alive && !settling && f_ramp;
  assign inhibit_now       = ramp ? cfg.inhibit_len : (f_start ? 12'd0 : inhibit_left);
  assign inhibited         = inhibit_now != 12'd0 || f_veto;
  assign armed_now         = f_start || armed;
  assign live              = f_alive && !settling && !inhibited && f_arm_prev_below;
  assign held              = f_alive && !settling && !inhibited && armed_now && !f_arm_prev_below && f_prev_below
                             && !f_above;
  assign trigger           = f_alive && !settling && !inhibited && armed_now && f_prev_below && f_above;
  assign full              = alloc_next == {!popped[8], popped[7:0]};
  assign allocate          = trigger && !full;
  assign since_trigger_now = f_start ? SATURATED : since_trigger;
  assign ramp_window_now   = ramp ? peak_plus_two : (f_start ? 11'd0 : ramp_window);
  assign quiet             = f_alive && !inhibited && (f_since[10] || f_since[9:0] > span_plus_one) && !f_above
                             && since_trigger_now > {1'b0, span};

  always_ff @(posedge clk) begin
    if (decide) begin
      inhibit_left  <= inhibit_now == 12'd0 ? 12'd0 : inhibit_now - 12'd1;
      since_trigger <= trigger ? 11'd1 : (since_trigger_now == SATURATED ? SATURATED : since_trigger_now + 11'd1);
      ramp_window   <= ramp_window_now == 11'd0 ? 11'd0 : ramp_window_now - 11'd1;
      armed         <= !trigger && (armed_now || f_arm_below);
      held_count    <= held ? held_count + 12'(held_count != 12'hfff) : 12'd0;
    end
  end

  // Baseline. The step of a decided sample, S << 8 minus the accumulator,
  // is shifted in the cycle after the decision as a product with
  // 2^(16 - bl_shift), and the shifted step is added to the accumulator at
  // the next decision. The two halves of the step go through separate
  // multipliers. The upper product is a multiple of 2^(16 - bl_shift) and the
  // lower one is below it, so they combine without a carry.
  logic signed [31:0] baseline_step, baseline_sum, baseline_delta;
  logic signed [31:0] delta_high;
  logic [15:0]        delta_low;
  logic [16:0]        baseline_scale;
  logic               baseline_update;

  always_ff @(posedge clk) baseline_scale <= 17'd1 << (5'd16 - {1'b0, cfg.bl_shift});

  assign delta_high   = 32'($signed(baseline_step[31:16]) * $signed({1'b0, baseline_scale}));
  assign delta_low    = 16'((33'(baseline_step[15:0]) * 33'(baseline_scale)) >> 16);
  assign baseline_sum = baseline_acc + baseline_delta;

  always_ff @(posedge clk) begin
    if (rst) begin
      baseline_update <= 1'b0;
    end else begin
      baseline_update <= decide && quiet;
    end
  end

  always_ff @(posedge clk) begin
    if (!baseline_update) baseline_delta <= 32'sd0;
    else                  baseline_delta <= {delta_high[31:16], delta_high[15:0] | delta_low};
  end

  always_ff @(posedge clk) begin
    if (sample_ce && f_start_next) baseline_acc <= 32'sd0;
    else if (decide)               baseline_acc <= baseline_sum;
    if (decide) baseline_step <= {f_slow[22], f_slow, 8'd0} - baseline_sum;
  end

  // Trigger map, one bit per sample, kept in the block of the fast filter,
  // which also zeroes a bit from before the start. The bit of the sample just
  // before the decided one is not stored yet and is taken from map_in.
  logic energy_hit;

  always_ff @(posedge clk) begin
    if (rst)         map_in <= 1'b0;
    else if (decide) map_in <= allocate;
  end

  assign energy_hit = f_alive && (peak_zero ? allocate : (peak_one ? map_in : f_map));

  // energy, started in the cycle after the decision from the step, where
  // S - floor(acc / 256) is the step divided by 256 and rounded up
  logic signed [23:0] difference;
  logic [15:0]        energy;
  logic               clipped;
  logic               energy_start;

  assign difference = 24'(baseline_step >>> 8) + 24'(baseline_step[7:0] != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) energy_start <= 1'b0;
    else     energy_start <= decide && energy_hit;
  end

  channel_energy energy_path (
    .clk          (clk),
    .rst          (rst),
    .start        (energy_start),
    .difference   (difference),
    .energy_shift (cfg.energy_shift),
    .gain         (cfg.gain),
    .offset       (cfg.offset),
    .energy       (energy),
    .clipped      (clipped)
  );

  // pile-up: only the newest record can still be piled up by a later trigger,
  // so its flag is held in a register and written back on the next trigger.
  // Write-backs come in slot order and are packed four to a word like the
  // trigger map.
  logic [3:0] pile_ram [64];
  logic [3:0] pile_word;
  logic [5:0] pile_word_slot;
  logic       last_allocated, last_piled, gap_short;
  logic [7:0] last_slot;

  assign gap_short = {1'b0, since_trigger_now} <= {2'b0, cfg.pileup_len};

  always_ff @(posedge clk) begin
    if (decide && trigger && last_allocated) begin
      pile_word[last_slot[1:0]] <= last_piled || gap_short;
      pile_word_slot            <= last_slot[7:2];
      if (last_slot[1:0] == 2'd3)
        pile_ram[last_slot[7:2]] <= {last_piled || gap_short, pile_word[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_allocated <= 1'b0;
    end else if (decide) begin
      if (!f_alive) begin
        last_allocated <= 1'b0;
      end else if (trigger) begin
        last_allocated <= allocate;
        last_slot      <= alloc_next[7:0];
        last_piled     <= gap_short;
      end
    end
  end

  // energy sample and reset window of each event
  logic [8:0] energy_next;
  logic       hit0, hit1, passed, passed_ramp, trigger_q;
  logic [7:0] hit0_slot, hit1_slot, passed_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit0      <= 1'b0;
      hit1      <= 1'b0;
      passed    <= 1'b0;
      trigger_q <= 1'b0;
    end else if (decide) begin
      hit0      <= energy_hit;
      hit1      <= hit0 && f_alive;
      passed    <= hit1 && f_alive;
      trigger_q <= trigger;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_next <= 9'd0;
    end else if (decide) begin
      if (!f_alive)        energy_next <= alloc_next;
      else if (energy_hit) energy_next <= energy_next + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      hit0_slot   <= energy_next[7:0];
      hit1_slot   <= hit0_slot;
      passed_slot <= hit1_slot;
      passed_ramp <= ramp_window_now != 11'd0;
    end
  end

  // commit of the sample before the decided one. The outcome is worked out
  // in the cycle after a decision and carried out at the next decision, where
  // the store write port is free of allocation writes.
  logic [8:0]  commit_ptr, written;
  logic        waiting, flushing;
  logic [10:0] wait_left;
  logic [7:0]  wait_slot;
  logic        passed_piled;
  logic        commit_now, commit_clean;
  logic [7:0]  commit_slot;
  logic        commit_go, commit_go_clean;
  logic [7:0]  commit_go_slot;
  logic        commit_go_wait;

  assign passed_piled = (last_allocated && last_slot == passed_slot) ? last_piled
                      : (pile_word_slot == passed_slot[7:2])          ? pile_word[passed_slot[1:0]]
                      :                                                 pile_ram[passed_slot[7:2]][passed_slot[1:0]];

  always_comb begin
    commit_now   = 1'b0;
    commit_clean = 1'b0;
    commit_slot  = passed_slot;
    if (waiting) begin
      commit_slot = wait_slot;
      if (trigger_q) begin
        commit_now = 1'b1;
      end else if (wait_left == 11'd1) begin
        commit_now   = 1'b1;
        commit_clean = 1'b1;
      end
    end else if (passed) begin
      if (passed_piled || passed_ramp) begin
        commit_now = 1'b1;
      end else if (!wait_needed) begin
        commit_now   = 1'b1;
        commit_clean = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_go <= 1'b0;
      waiting   <= 1'b0;
    end else if (decide) begin
      commit_go <= 1'b0;
      if (!f_alive) waiting <= 1'b0;
    end else if (decide_cycle_q) begin
      commit_go <= commit_now;
      if (waiting) begin
        if (commit_now) waiting <= 1'b0;
      end else if (passed && !commit_now) begin
        waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_cycle_q) begin
      commit_go_clean <= commit_clean;
      commit_go_slot  <= commit_slot;
      commit_go_wait  <= waiting;
      if (waiting) wait_left <= wait_left - 11'd1;
      else begin
        wait_left <= wait_length;
        wait_slot <= passed_slot;
      end
    end
  end

  logic [8:0] commit_next;
  always_comb begin
    commit_next = commit_ptr;
    if (flushing)                 commit_next = written;
    else if (decide && commit_go) commit_next = commit_ptr + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ptr <= 9'd0;
      flushing   <= 1'b0;
    end else begin
      commit_ptr <= commit_next;
      if (decide && !f_alive && alloc_next != commit_next) flushing <= 1'b1;
      else if (flushing && written == alloc_next)           flushing <= 1'b0;
    end
  end

  // allocation writes: the default second half marks the record NOENERGY, so
  // a record committed without a write (pile-up, reset or a dead lane) needs no
  // further access
  logic [4:0]  alloc_stage;
  logic [7:0]  alloc_slot0, alloc_slot1;
  logic [47:0] alloc_coarse0;
  logic [31:0] alloc_coarse1;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_stage <= 5'd0;
      alloc_next  <= 9'd0;
      written     <= 9'd0;
    end else begin
      alloc_stage <= {alloc_stage[3:0], decide && allocate};
      if (decide && allocate) alloc_next <= alloc_next + 9'd1;
      if (alloc_stage[4])     written    <= written + 9'd1;
    end
  end

  // Triggers are at least two samples apart, so an allocation never falls
  // while the divider and the first write are busy. The operands therefore
  // load at every decision outside that window, which keeps the trigger off
  // their enables; an assertion below checks the spacing.
  logic divider_busy;
  logic operands_load;

  assign divider_busy  = alloc_stage[0] || alloc_stage[1] || alloc_stage[2];
  assign operands_load = decide && !divider_busy;

  always_ff @(posedge clk) begin
    if (operands_load) begin
      alloc_slot0   <= alloc_next[7:0];
      alloc_coarse0 <= time_before;
    end
    if (alloc_stage[2]) begin
      alloc_slot1   <= alloc_slot0;
      alloc_coarse1 <= alloc_coarse0[47:16];
    end
  end

  // fine time, restoring division with one quotient bit per cycle
  logic [19:0] fine_rem;
  logic [19:0] fine_den;
  logic [2:0]  fine_bits;
  logic [3:0]  fine;
  logic [20:0] fine_trial;
  logic        fine_bit;

  // the remainder never exceeds the divisor, so the trial difference is
  // below 2^20 whenever it is not negative
  assign fine_trial = {fine_rem, 1'b0} - {1'b0, fine_den};
  assign fine_bit   = !fine_trial[20];

  always_ff @(posedge clk) begin
    if (divider_busy) begin
      fine_rem  <= fine_bit ? fine_trial[19:0] : {fine_rem[18:0], 1'b0};
      fine_bits <= {fine_bits[1:0], fine_bit};
    end else if (decide) begin
      fine_rem  <= {1'b0, f_num};
      fine_den  <= f_den;
      fine_bits <= 3'd0;
    end
    if (alloc_stage[3]) fine <= {fine_bits, fine_bit};
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && decide && allocate && divider_busy)
      $error("allocation while the fine-time divider is busy");
`endif

  // store write port
  logic        write_enable;
  logic [8:0]  write_address;
  logic [35:0] write_data;

  logic commit_write;

  assign commit_write  = decide && commit_go && commit_go_clean && !flushing;
  assign write_enable  = commit_write || alloc_stage[2] || alloc_stage[4];
  assign write_address = commit_write   ? {commit_go_slot, 1'b1}
                       : alloc_stage[2] ? {alloc_slot0, 1'b1}
                       :                  {alloc_slot1, 1'b0};
  assign write_data[35:18] = commit_write   ? {1'b0, clipped, energy}
                           : alloc_stage[2] ? 18'h20000
                           :                  alloc_coarse1[31:14];
  assign write_data[17:0]  = alloc_stage[2] ? {2'b00, alloc_coarse0[15:0]} : {alloc_coarse1[13:0], fine};

  logic fetching;

  channel_derand derand (
    .clk           (clk),
    .rst           (rst),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_energy  (commit_write),
    .commit        (commit_ptr),
    .head          (head),
    .head_valid    (head_valid),
    .head_pop      (head_pop),
    .popped        (popped),
    .fetching      (fetching)
  );

  // horizon: the head when there is one, otherwise a bound that is the time of
  // the first record opened into an empty store, or after a commit the
  // earliest trigger still possible for the open records, or with nothing open
  // the next sample. The bound is a step behind its inputs, which only makes
  // it lower. The horizon holds while a committed record is on its way to the
  // head.
  logic         empty_after;
  logic         bound_load;
  logic [10:0]  bound_offset;
  logic [47:0]  bound;

  // formed for a decision cycle from the pointers alone, so that the decision
  // itself only enables the load
  logic empty_flushed;
  logic empty_committed;
  logic empty_held;

  assign empty_flushed = alloc_next == written;
  assign empty_committed = alloc_next == commit_ptr + 9'd1;
  assign empty_held = alloc_next == commit_ptr;
  assign empty_after = flushing ? empty_flushed : commit_go ? empty_committed : empty_held;

  // a committed record is followed by triggers at least two samples later,
  // or by the trigger that ended its wait
  always_ff @(posedge clk) begin
    if (rst) begin
      bound_load <= 1'b0;
    end else if (decide) begin
      if (allocate && empty_after) begin
        bound_load <= 1'b1;
        bound_offset <= 11'd1;
      end else if (commit_go && (allocate || !empty_after)) begin
        bound_load <= 1'b1;
        bound_offset <= commit_go_wait ? 11'd2 : peak_plus_two;
      end else if (!allocate && empty_after) begin
        bound_load <= 1'b1;
        bound_offset <= 11'd0;
      end else begin
        bound_load <= 1'b0;
      end
    end else begin
      bound_load <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)             bound <= '0;
    else if (bound_load) bound <= time_before - {37'd0, bound_offset};
  end

  always_ff @(posedge clk) begin
    if (rst)             horizon <= '0;
    else if (head_valid) horizon <= head.ts;
    else if (!fetching)  horizon <= {bound, 4'd0};
  end

  // counters. The event count moves with the commit pointer, which never
  // jumps by more than 256, so its low nine bits are the pointer itself.
  logic [22:0] event_wraps;
  assign event_count = {event_wraps, commit_ptr};

  // the counters add a cycle after the decision, so that its logic stays
  // apart from the counters' carry chains, which sit towards their readers
  logic [12:0] live_step;
  logic count_input;
  logic count_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_step   <= '0;
      count_input <= 1'b0;
      count_drop  <= 1'b0;
      live_count  <= '0;
      input_count <= '0;
      event_wraps <= '0;
      drop_count  <= '0;
      alive       <= 1'b0;
    end else begin
      if (commit_ptr[8] && !commit_next[8]) event_wraps <= event_wraps + 23'd1;
      live_step   <= decide && live ? 13'(held_count) + 13'd1 : 13'd0;
      count_input <= decide && trigger;
      count_drop  <= decide && trigger && full;
      live_count  <= live_count + 48'(live_step);
      input_count <= input_count + 48'(count_input);
      drop_count  <= drop_count + 32'(count_drop);
      if (decide)
        alive <= f_alive;
    end
  end

endmodule

`default_nettype wire
