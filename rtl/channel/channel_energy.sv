`default_nettype none

module channel_energy (
  input  wire logic               clk,
  input  wire logic               rst,
  input  wire logic               start,
  input  wire logic signed [23:0] difference,
  input  wire logic [3:0]         energy_shift,
  input  wire logic [15:0]        gain,
  input  wire logic [15:0]        offset,
  output logic [15:0]             energy,
  output logic                    clipped
);

  // the result stays in the output registers until the next start
  logic [3:0] valid;

  always_ff @(posedge clk) begin
    if (rst) valid <= 4'd0;
    else     valid <= {valid[2:0], start};
  end

  // The shift right by energy_shift is a multiplication by 2^(16 - shift),
  // done on the two halves of the difference in two multipliers. The upper
  // product is a multiple of 2^(16 - shift) and the lower one, taken from bit
  // 16, is below it, so the two combine without a carry.
  logic [16:0] scale;

  always_ff @(posedge clk) scale <= 17'd1 << (5'd16 - {1'b0, energy_shift});

  logic signed [23:0] held;

  always_ff @(posedge clk) begin
    if (start) held <= difference;
  end

  // scaled halves
  logic signed [24:0] part_high;
  logic [15:0]        part_low, part_low_top;

  assign part_low = 16'((33'(held[15:0]) * 33'(scale)) >> 16);

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      part_high    <= 25'($signed(held[23:16]) * $signed({1'b0, scale}));
      part_low_top <= part_low;
    end
  end

  // shifted difference clamped to 18 bits
  logic signed [24:0] shifted;
  logic signed [17:0] limited;
  logic               clip_low;

  assign shifted = {part_high[24:16], part_high[15:0] | part_low_top};

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      if (shifted[24:17] != {8{shifted[24]}}) begin
        limited  <= shifted[24] ? -18'sd131072 : 18'sd131071;
        clip_low <= 1'b1;
      end else begin
        limited  <= shifted[17:0];
        clip_low <= 1'b0;
      end
    end
  end

  // gain
  logic signed [34:0] product;
  logic               clip_mult;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      product   <= limited * $signed({1'b0, gain});
      clip_mult <= clip_low;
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
    end
  end

endmodule

`default_nettype wire
