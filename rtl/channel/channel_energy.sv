`default_nettype none

module channel_energy (
  input  wire logic               clk,
  input  wire logic               rst,
  input  wire logic               start,
  input  wire logic signed [23:0] difference,
  input  wire logic [47:0]        sample_time,
  input  wire logic [9:0]         peak_delay,
  input  wire logic [3:0]         energy_shift,
  input  wire logic [15:0]        gain,
  input  wire logic [15:0]        offset,
  output logic [15:0]             energy,
  output logic                    clipped,
  output logic [15:0]             coarse_high
);

  // the result stays in the output registers until the next start
  logic [3:0] valid;

  always_ff @(posedge clk) begin
    if (rst) valid <= 4'd0;
    else     valid <= {valid[2:0], start};
  end

  // the shift right by energy_shift is a multiplication by 2^(16 - shift),
  // done on the two halves of the difference in two multipliers
  logic [16:0] scale;

  always_ff @(posedge clk) scale <= 17'd1 << (5'd16 - {1'b0, energy_shift});

  // difference, and the upper timestamp half of the trigger, which was
  // peak_delay + 1 samples before this sample's time
  logic signed [23:0] held;
  logic [15:0]        coarse;

  always_ff @(posedge clk) begin
    if (start) begin
      held   <= difference;
      coarse <= sample_time[47:32] - 16'(sample_time[31:0] <= {22'd0, peak_delay});
    end
  end

  // scaled halves
  logic signed [29:0] part_high, part_low;
  logic [15:0]        coarse_p;

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      part_high <= $signed(held[23:12]) * $signed({1'b0, scale});
      part_low  <= $signed({1'b0, held[11:0]}) * $signed({1'b0, scale});
      coarse_p  <= coarse;
    end
  end

  // shifted difference clamped to 18 bits
  logic signed [26:0] shifted;
  logic signed [17:0] limited;
  logic               clip_low;
  logic [15:0]        coarse_q;

  assign shifted = 27'((31'(part_high) + 31'(part_low >>> 12)) >>> 4);

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      if (shifted[26:17] != {10{shifted[26]}}) begin
        limited  <= shifted[26] ? -18'sd131072 : 18'sd131071;
        clip_low <= 1'b1;
      end else begin
        limited  <= shifted[17:0];
        clip_low <= 1'b0;
      end
      coarse_q <= coarse_p;
    end
  end

  // gain
  logic signed [34:0] product;
  logic               clip_mult;
  logic [15:0]        coarse_m;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      product   <= limited * $signed({1'b0, gain});
      clip_mult <= clip_low;
      coarse_m  <= coarse_q;
    end
  end

  // offset and clamp to 16 bits
  logic signed [21:0] sum;
  assign sum = 22'(product >>> 14) + 22'($signed(offset));

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      if (sum[21]) begin
        energy  <= 16'd0;
        clipped <= 1'b1;
      end else if (sum[20:16] != 5'd0) begin
        energy  <= 16'hFFFF;
        clipped <= 1'b1;
      end else begin
        energy  <= sum[15:0];
        clipped <= clip_mult;
      end
      coarse_high <= coarse_m;
    end
  end

endmodule

`default_nettype wire
