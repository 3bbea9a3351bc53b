`default_nettype none

module channel_filters (
  input  wire logic               clk,
  input  wire logic               rst,
  input  wire logic               sample_ce,
  input  wire logic [13:0]        sample,
  input  wire logic               alive_in,
  input  wire logic [47:0]        time_now,
  input  wire logic               gate_veto,
  input  wire logic [4:0]         fast_k,
  input  wire logic [3:0]         fast_m,
  input  wire logic [15:0]        fast_thresh,
  input  wire logic [15:0]        arm_level,
  input  wire logic [7:0]         slow_k,
  input  wire logic [7:0]         slow_m,
  input  wire logic [9:0]         slow_span,
  input  wire logic [13:0]        reset_thresh,
  output logic                    out_valid,
  output logic                    out_alive,
  output logic                    out_start,
  output logic                    out_start_next,
  output logic [10:0]             out_since,
  output logic                    out_veto,
  output logic [47:0]             out_time,
  output logic [9:0]              out_index,
  output logic [9:0]              out_index_next,
  output logic                    out_reset_ramp,
  output logic                    out_fast_above,
  output logic                    out_fast_prev_below,
  output logic                    out_arm_below,
  output logic                    out_arm_prev_below,
  output logic [18:0]             out_fine_num,
  output logic [19:0]             out_fine_den,
  output logic signed [22:0]      out_slow
);

  // Stages load on alternate edges, the input register and stages 2 and 4 on
  // sample_ce and stages 1 and 3 one cycle later, so sample_ce must alternate
  // strictly.
  logic        ce_q;
  logic [13:0] in_x;
  logic        in_alive;
  logic [47:0] in_time;
  logic        in_veto;

  // pipeline fill after reset
  logic [1:0] filled;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q   <= 1'b0;
      filled <= 2'd0;
    end else begin
      ce_q <= sample_ce;
      if (sample_ce) filled <= {filled[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)            out_valid <= 1'b0;
    else if (sample_ce) out_valid <= filled[1];
  end

  always_ff @(posedge clk) begin
    if (sample_ce) begin
      in_x     <= sample;
      in_alive <= alive_in;
      in_time  <= time_now;
      in_veto  <= gate_veto;
    end
  end

  // tap delays, registered because the settings are quasi-static
  logic [9:0] slow_d1, slow_d2, slow_d3;
  logic [4:0] fast_d1, fast_d2;

  always_ff @(posedge clk) begin
    slow_d1 <= {2'b0, slow_k};
    slow_d2 <= {2'b0, slow_k} + {2'b0, slow_m};
    slow_d3 <= slow_span;
    fast_d1 <= fast_k;
    fast_d2 <= fast_k + {1'b0, fast_m};
  end

  // stage 1: start, history masks, fast difference
  logic        alive_prev;
  logic [10:0] since;
  logic [9:0]  index;
  logic        start;
  logic [10:0] since_now;

  assign start     = in_alive && !alive_prev;
  assign since_now = start ? 11'd0 : (since == 11'h7FF ? since : since + 11'd1);

  logic [13:0] fast_line [32];
  logic [13:0] fast_tap;
  logic [14:0] fast_diff;
  logic [13:0] fast_tap_masked;

  assign fast_tap        = fast_line[index[4:0] - fast_d1];
  assign fast_tap_masked = ({6'b0, fast_d1} <= since_now) ? fast_tap : 14'd0;
  assign fast_diff       = {1'b0, in_x} - {1'b0, fast_tap_masked};

  logic [13:0] x_prev1, x_prev2;
  logic        reset_ramp;
  assign reset_ramp = $signed({1'b0, x_prev2}) - $signed({1'b0, in_x}) > $signed({1'b0, reset_thresh});

  logic              s1_alive, s1_start, s1_veto, s1_ramp;
  logic [10:0]       s1_since;
  logic [47:0]       s1_time;
  logic [9:0]        s1_index;
  logic [13:0]       s1_x;
  logic signed [14:0] s1_diff;
  logic              s1_mask2, s1_mask3, s1_mask_fast;

  always_ff @(posedge clk) begin
    if (rst) begin
      alive_prev <= 1'b0;
      since      <= 11'd0;
      index      <= 10'd0;
    end else if (ce_q) begin
      alive_prev <= in_alive;
      since      <= since_now;
      index      <= index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_q) begin
      fast_line[index[4:0]] <= in_x;
      x_prev1      <= in_x;
      x_prev2      <= x_prev1;
      s1_alive     <= in_alive;
      s1_start     <= start;
      s1_veto      <= in_veto;
      s1_ramp      <= reset_ramp;
      s1_since     <= since_now;
      s1_time      <= in_time;
      s1_index     <= index;
      s1_x         <= in_x;
      s1_diff      <= fast_diff;
      s1_mask2     <= {1'b0, slow_d2} <= since_now;
      s1_mask3     <= {1'b0, slow_d3} <= since_now;
      s1_mask_fast <= {6'b0, fast_d2} <= since_now;
    end
  end

  // slow delay line: port a writes on stage-1 edges and reads on the others,
  // port b reads on both, so one block gives one write and three reads per sample
  (* no_rw_check *) logic [13:0] slow_line [1024];
  logic [9:0]  port_a_addr, port_b_addr;
  logic [13:0] port_a_data, port_b_data;

  assign port_a_addr = ce_q ? index : s1_index - slow_d2;
  assign port_b_addr = ce_q ? index - slow_d1 : s1_index - slow_d3;

  // a read before the start of the channel returns zero through the output
  // reset of the block
  logic port_a_zero, port_b_zero;

  assign port_a_zero = !ce_q && !s1_mask2;
  assign port_b_zero = ce_q ? {1'b0, slow_d1} > since_now : !s1_mask3;

  always_ff @(posedge clk) begin
    if (ce_q) slow_line[port_a_addr] <= in_x;
    if (port_a_zero) port_a_data <= 14'd0;
    else             port_a_data <= slow_line[port_a_addr];
  end

  always_ff @(posedge clk) begin
    if (port_b_zero) port_b_data <= 14'd0;
    else             port_b_data <= slow_line[port_b_addr];
  end

  // stage 2: fast filter, first slow partial sum
  logic signed [14:0] fast_line2 [32];
  logic signed [14:0] diff_tap;
  logic signed [14:0] diff_tap_masked;
  logic [13:0]        slow_tap1;

  assign diff_tap        = fast_line2[s1_index[4:0] - fast_d2];
  assign diff_tap_masked = s1_mask_fast ? diff_tap : 15'sd0;
  assign slow_tap1       = port_b_data;

  logic signed [18:0] fast, fast_prev;
  logic signed [15:0] s2_partial;
  logic               s2_alive, s2_start, s2_veto, s2_ramp;
  logic [10:0]        s2_since;
  logic [47:0]        s2_time;
  logic [9:0]         s2_index;

  always_ff @(posedge clk) begin
    if (sample_ce) begin
      fast_line2[s1_index[4:0]] <= s1_diff;
      fast_prev <= fast;
      s2_partial <= $signed({2'b0, s1_x}) - $signed({2'b0, slow_tap1});
      s2_alive  <= s1_alive;
      s2_start  <= s1_start;
      s2_veto   <= s1_veto;
      s2_ramp   <= s1_ramp;
      s2_since  <= s1_since;
      s2_time   <= s1_time;
      s2_index  <= s1_index;
    end
  end

  // stage 3: threshold compares, slow taps. The block output arrives late in
  // the cycle, so it only passes one subtraction before a register.
  logic [13:0] slow_tap2, slow_tap3;
  assign slow_tap2 = port_a_data;
  assign slow_tap3 = port_b_data;

  logic signed [19:0] thresh, arm;
  assign thresh = $signed({4'b0, fast_thresh});
  assign arm    = $signed({4'b0, arm_level});

  logic signed [15:0] s3_partial;
  logic signed [14:0] s3_taps;
  logic               s3_alive, s3_start, s3_veto, s3_ramp, s3_above, s3_prev_below;
  logic               s3_arm_below, s3_arm_prev_below;
  logic [10:0]        s3_since;
  logic [47:0]        s3_time;
  logic [9:0]         s3_index;
  logic [18:0]        s3_num;
  logic [19:0]        s3_den;
  logic [18:0]        fast_num;
  logic signed [19:0] fast_den;

  assign fast_num = 19'(thresh - 20'(fast_prev));
  assign fast_den = 20'(fast) - 20'(fast_prev);

  always_ff @(posedge clk) begin
    if (ce_q) begin
      s3_partial    <= s2_partial;
      s3_taps       <= $signed({1'b0, slow_tap3}) - $signed({1'b0, slow_tap2});
      s3_above      <= 20'(fast) >= thresh;
      s3_prev_below <= s2_start ? fast_thresh != 16'd0 : !s3_above;
      s3_arm_below      <= 20'(fast) < arm;
      s3_arm_prev_below <= s2_start ? arm_level != 16'd0 : s3_arm_below;
      s3_num        <= fast_num;
      s3_den        <= fast_den;
      s3_alive      <= s2_alive;
      s3_start      <= s2_start;
      s3_veto       <= s2_veto;
      s3_ramp       <= s2_ramp;
      s3_since      <= s2_since;
      s3_time       <= s2_time;
      s3_index      <= s2_index;
    end
  end

  // accumulators are cleared one edge ahead of the first update after a start,
  // between the last read of the old value and the update
  always_ff @(posedge clk) begin
    if (ce_q && start)  fast <= 19'sd0;
    else if (sample_ce) fast <= fast + 19'(s1_diff) - 19'(diff_tap_masked);
  end

  always_ff @(posedge clk) begin
    if (ce_q && s2_start) out_slow <= 23'sd0;
    else if (sample_ce)   out_slow <= out_slow + 23'(s3_partial) + 23'(s3_taps);
  end

  assign out_start_next = s3_start;
  assign out_index_next = s3_index;

  // stage 4: slow filter
  always_ff @(posedge clk) begin
    if (sample_ce) begin
      out_alive           <= s3_alive;
      out_start           <= s3_start;
      out_since           <= s3_since;
      out_veto            <= s3_veto;
      out_time            <= s3_time;
      out_index           <= s3_index;
      out_reset_ramp      <= s3_ramp;
      out_fast_above      <= s3_above;
      out_fast_prev_below <= s3_prev_below;
      out_arm_below       <= s3_arm_below;
      out_arm_prev_below  <= s3_arm_prev_below;
      out_fine_num        <= s3_num;
      out_fine_den        <= s3_den;
    end
  end

endmodule

`default_nettype wire
