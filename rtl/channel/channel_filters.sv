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
  input  wire logic [13:0]        reset_thresh,
  input  wire logic [9:0]         peak_delay,
  input  wire logic               map_in,
  output logic                    out_valid,
  output logic                    out_alive,
  output logic                    out_start,
  output logic                    out_start_next,
  output logic [10:0]             out_since,
  output logic                    out_veto,
  output logic [47:0]             out_time,
  output logic                    out_reset_ramp,
  output logic                    out_fast_above,
  output logic                    out_fast_prev_below,
  output logic                    out_arm_below,
  output logic                    out_arm_prev_below,
  output logic [18:0]             out_fine_num,
  output logic [19:0]             out_fine_den,
  output logic signed [22:0]      out_slow,
  output logic                    out_map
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
  logic [8:0] slow_d1, slow_d2;
  logic [4:0] fast_d1, fast_d2;
  logic       fast_d2_one;
  logic [9:0] peak_less;

  always_ff @(posedge clk) begin
    slow_d1 <= {1'b0, slow_k};
    slow_d2 <= {1'b0, slow_k} + {1'b0, slow_m};
    fast_d1 <= fast_k;
    fast_d2 <= fast_k + {1'b0, fast_m};
    fast_d2_one  <= fast_d2 == 5'd1;
    peak_less    <= peak_delay - 10'd2;
  end

  // stage 1: start, history masks, fast difference
  logic        alive_prev;
  logic [10:0] since;
  logic [9:0]  index;
  logic        start;
  logic [10:0] since_now;

  logic [9:0] index_next;
  assign index_next = index + 10'd1;
  assign start      = in_alive && !alive_prev;
  // the count stops at 1,024, above every tap delay and setting it is compared with
  assign since_now = start ? 11'd0 : (since[10] ? since : since + 11'd1);

  // tap delay reached, compares narrowed to the delay widths
  logic since_32, since_512;
  assign since_32  = since_now[10:5] != 6'd0;
  assign since_512 = since_now[10:9] != 2'd0;

  // fast_k is at most 16, so 16 entries are enough. A read at delay 16
  // returns the old word at the address being written.
  logic [13:0] fast_line [16];
  logic [13:0] fast_tap;
  logic [14:0] fast_diff;
  logic [13:0] fast_tap_masked;

  assign fast_tap        = fast_line[index[3:0] - fast_d1[3:0]];
  assign fast_tap_masked = (since_32 || fast_d1 <= since_now[4:0]) ? fast_tap : 14'd0;
  assign fast_diff       = {1'b0, in_x} - {1'b0, fast_tap_masked};

  logic diff_tap_valid;
  assign diff_tap_valid = since_32 || fast_d2 <= since_now[4:0];

  logic [13:0] x_prev1, x_prev2;
  logic        reset_ramp;
  assign reset_ramp = $signed({1'b0, x_prev2}) - $signed({1'b0, in_x}) > $signed({1'b0, reset_thresh});

  logic              s1_alive, s1_start, s1_veto, s1_ramp;
  logic [10:0]       s1_since;
  logic [47:0]       s1_time;
  logic [9:0]        s1_index;
  logic [13:0]       s1_x;
  logic signed [14:0] s1_diff;
  logic              s1_mask2;

  always_ff @(posedge clk) begin
    if (rst) begin
      alive_prev <= 1'b0;
      since      <= 11'd0;
      index      <= 10'd0;
    end else if (ce_q) begin
      alive_prev <= in_alive;
      since      <= since_now;
      index      <= index_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_q) begin
      fast_line[index[3:0]] <= in_x;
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
      s1_mask2     <= since_512 || slow_d2 <= since_now[8:0];
    end
  end

  // The slow filter runs as S[n] = S[n-1] + e[n] - e[n-ks-ms] with
  // e[n] = x[n] - x[n-ks]. Its block holds x in the lower half and e in the
  // upper half. Port a writes x on stage-1 edges and reads the e tap on
  // stage-2 edges, port b reads the x tap on stage-1 edges and writes e on
  // stage-2 edges. An e tap from before the start of the channel is zeroed
  // through the output reset of the block. A stale x tap is left as it is,
  // because its error enters S once through e[n] and leaves again through the
  // e tap ks + ms samples later, so S is exact from 2 ks + ms samples after
  // the start, before the baseline or an energy first reads it.
  logic signed [14:0] s2_partial;
  logic [9:0]         s2_index;

  (* no_rw_check *) logic [14:0] slow_line [1024];
  logic [9:0]  port_a_addr, port_b_addr;
  logic [14:0] port_a_data, port_b_data;
  logic        port_a_zero;

  assign port_a_addr = ce_q ? {1'b0, index[8:0]} : {1'b1, s1_index[8:0] - slow_d2};
  assign port_b_addr = ce_q ? {1'b0, index[8:0] - slow_d1} : {1'b1, s2_index[8:0]};
  assign port_a_zero = !ce_q && !s1_mask2;

  always_ff @(posedge clk) begin
    if (ce_q) slow_line[port_a_addr] <= {1'b0, in_x};
    if (port_a_zero) port_a_data <= 15'd0;
    else             port_a_data <= slow_line[port_a_addr];
  end

  always_ff @(posedge clk) begin
    if (sample_ce) slow_line[port_b_addr] <= s2_partial;
    port_b_data <= slow_line[port_b_addr];
  end

  // stage 2: fast filter, first slow partial sum
  logic signed [18:0] fast;
  logic               s2_alive, s2_start, s2_veto, s2_ramp;
  logic [10:0]        s2_since;
  logic [47:0]        s2_time;

  always_ff @(posedge clk) begin
    if (sample_ce) begin
      s2_partial <= $signed({1'b0, s1_x}) - $signed(port_b_data);
      s2_alive  <= s1_alive;
      s2_start  <= s1_start;
      s2_veto   <= s1_veto;
      s2_ramp   <= s1_ramp;
      s2_since  <= s1_since;
      s2_time   <= s1_time;
      s2_index  <= s1_index;
    end
  end

  // Fast difference line and trigger map in one block, address a holding
  // d[a] and the map bit of sample a - 2. Port a writes on stage-2 edges and
  // reads the map bit at the peak delay on stage-3 edges, port b reads the
  // difference tap of the next sample on stage-1 edges. A tap one sample back
  // is not written yet at its read and comes from s1_diff instead.
  (* no_rw_check *) logic [15:0] diff_line [1024];
  logic [9:0]         diff_a_addr, diff_b_addr;
  logic               diff_a_map;
  logic [14:0]        diff_b_data;
  logic               map_zero;
  logic signed [14:0] diff_tap;

  assign diff_a_addr = sample_ce ? s1_index : s2_index - peak_less;
  assign diff_b_addr = index_next - {5'd0, fast_d2};
  assign map_zero    = !sample_ce && !(s2_since[10] || peak_delay <= s2_since[9:0]);

  always_ff @(posedge clk) begin
    if (sample_ce) diff_line[diff_a_addr] <= {map_in, s1_diff};
    if (map_zero) diff_a_map <= 1'b0;
    else          diff_a_map <= diff_line[diff_a_addr][15];
  end

  always_ff @(posedge clk) begin
    if (ce_q) diff_b_data <= diff_line[diff_b_addr][14:0];
  end

  always_ff @(posedge clk) begin
    if (sample_ce) begin
      diff_tap <= fast_d2_one ? s1_diff : diff_b_data;
      out_map  <= diff_a_map;
    end
  end

  // stage 3: threshold compares. The e tap is registered here because the
  // next write of port a replaces the block output.

  logic signed [19:0] thresh, arm;
  assign thresh = $signed({4'b0, fast_thresh});
  assign arm    = $signed({4'b0, arm_level});

  logic signed [14:0] slow_tap;
  logic               s3_alive, s3_start, s3_veto, s3_ramp, s3_above, s3_prev_below;
  logic               s3_arm_below, s3_arm_prev_below;
  logic [10:0]        s3_since;
  logic [47:0]        s3_time;
  logic [18:0]        s3_num;
  logic [19:0]        s3_den;
  // distance to the threshold, kept for one sample as the fine-time numerator
  logic signed [19:0] gap, gap_prev;
  assign gap = thresh - 20'(fast);

  always_ff @(posedge clk) begin
    if (ce_q) begin
      slow_tap      <= port_a_data;
      s3_above      <= gap[19] || gap == 20'sd0;
      s3_prev_below <= s2_start ? fast_thresh != 16'd0 : !s3_above;
      s3_arm_below      <= 20'(fast) < arm;
      s3_arm_prev_below <= s2_start ? arm_level != 16'd0 : s3_arm_below;
      gap_prev      <= gap;
      s3_num        <= 19'(gap_prev);
      s3_den        <= gap_prev - gap;
      s3_alive      <= s2_alive;
      s3_start      <= s2_start;
      s3_veto       <= s2_veto;
      s3_ramp       <= s2_ramp;
      s3_since      <= s2_since;
      s3_time       <= s2_time;
    end
  end

  // Each accumulator takes its two terms on successive edges through one
  // adder. The fast filter subtracts the delayed difference on the stage-1
  // edge and adds the new one on the stage-2 edge. The slow filter adds e[n]
  // on the stage-3 edge and subtracts the e tap on the stage-4 edge, so
  // out_slow holds S[n] only in the decision cycle, which is
  // the only cycle in which it is read. A start clears the slow filter one
  // edge early, while the dead sample before it is still in the decision.
  logic signed [18:0] fast_term;
  logic signed [22:0] slow_term;

  assign fast_term = ce_q ? ~19'(diff_tap_valid ? diff_tap : 15'sd0) : 19'(s1_diff);
  assign slow_term = ce_q ? 23'(s2_partial) : ~23'(slow_tap);

  always_ff @(posedge clk) begin
    if (ce_q && start)           fast <= 19'sd0;
    else if (ce_q || sample_ce) fast <= fast + fast_term + 19'(ce_q);
  end

  always_ff @(posedge clk) begin
    if (sample_ce && s1_start)  out_slow <= 23'sd0;
    else if (ce_q || sample_ce) out_slow <= out_slow + slow_term + 23'(sample_ce);
  end

  assign out_start_next = s3_start;

  // stage 4: slow filter
  always_ff @(posedge clk) begin
    if (sample_ce) begin
      out_alive           <= s3_alive;
      out_start           <= s3_start;
      out_since           <= s3_since;
      out_veto            <= s3_veto;
      out_time            <= s3_time;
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
