`default_nettype none
`timescale 1ns / 1ps

// four-state run: no unknown control output from the first cycle after reset
module coinc_xcheck;

  import dpp_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  stream_t     in;
  logic        in_valid;
  logic        in_ready;
  ts_t         in_horizon;
  coinc_cfg_t  cfg;
  cell_t       cell_map [CHANNELS];
  cluster_t    out;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [31:0] early_closes;
  logic [31:0] rejected;
  logic [31:0] pileup_drops;
  int          cycles = 0;
  int          unknown = 0;
  int          sent = 0;
  int          outputs = 0;
  int          mult_total = 0;

  coincidence dut (
    .clk(clk), .rst(rst), .in(in), .in_valid(in_valid), .in_ready(in_ready), .in_horizon(in_horizon),
    .cfg(cfg), .cell_map(cell_map), .out(out), .out_valid(out_valid), .out_ready(out_ready),
    .early_closes(early_closes), .rejected(rejected), .pileup_drops(pileup_drops));

  always #6.25 clk = !clk;

  // cells on a 4 x 4 grid; pairs of neighbors 2 and 3 every 64 cycles
  initial begin
    cfg.diagonal = 1'b0;
    cfg.mode = COINC_SUM;
    cfg.window = 11'd160;
    for (int c = 0; c < CHANNELS; c++)
      cell_map[c] = {1'b1, 4'(c % 4), 4'(c / 4)};
  end

  stream_t next;

  always_comb begin
    next = '0;
    next.source = sent[0] ? 4'd3 : 4'd2;
    next.ev.energy = 16'd1000;
    next.ev.ts[31:0] = 32'd1000 + 32'd512 * 32'(sent / 2) + 32'(sent[0]);
  end

  always @(negedge clk) begin
    in = next;
    in_valid = !rst && sent < 8 && cycles >= 64 * (sent / 2 + 1);
    in_horizon = '0;
    if (!rst)
      in_horizon[31:0] = 32'd1000 + 32'd8 * 32'(cycles);
    if (in_valid && next.ev.ts[31:0] < in_horizon[31:0])
      in_horizon = next.ev.ts;
  end

  always @(posedge clk)
    if (!rst) begin
      cycles <= cycles + 1;
      if ($isunknown(in_ready) || $isunknown(out_valid) || (out_valid && $isunknown(out)) ||
          $isunknown(early_closes) || $isunknown(rejected) || $isunknown(pileup_drops))
        unknown <= unknown + 1;
      if (in_valid && in_ready)
        sent <= sent + 1;
      if (out_valid && out_ready) begin
        outputs <= outputs + 1;
        mult_total <= mult_total + int'(out.mult);
      end
    end

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (600) @(posedge clk);
    if (unknown == 0 && sent == 8 && outputs == 4 && mult_total == 8)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed (%0d unknown, %0d sent, %0d out, multiplicity %0d)",
               unknown, sent, outputs, mult_total);
    $finish;
  end

endmodule
