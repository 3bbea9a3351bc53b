`default_nettype none
`timescale 1ns / 1ps

// four-state run: no unknown control output from the first cycle after reset
module merge_xcheck;

  import dpp_pkg::*;

  logic    clk = 1'b0;
  logic    rst = 1'b1;
  stream_t in_head    [MERGE_INPUTS];
  logic    in_valid   [MERGE_INPUTS];
  logic    in_pop     [MERGE_INPUTS];
  ts_t     in_horizon [MERGE_INPUTS];
  stream_t out;
  logic    out_valid;
  logic    out_ready = 1'b1;
  ts_t     out_horizon;
  int      checks = 0;
  int      unknown = 0;
  int      items = 0;
  int      outputs = 0;

  event_merge dut (
    .clk(clk), .rst(rst),
    .in_head(in_head), .in_valid(in_valid), .in_pop(in_pop), .in_horizon(in_horizon),
    .out(out), .out_valid(out_valid), .out_ready(out_ready), .out_horizon(out_horizon));

  always #6.25 clk = !clk;

  // one event on channel 3 at time 100, every horizon at the cycle count
  stream_t single;
  ts_t     now;

  always_comb begin
    single = '0;
    single.source = 4'd3;
    single.ev.ts = 52'd100;
    now = '0;
    now[31:0] = checks;
  end

  always @(negedge clk)
    for (int i = 0; i < MERGE_INPUTS; i++) begin
      in_valid[i] = !rst && i == 3 && items == 0;
      in_head[i] = i == 3 ? single : '0;
      in_horizon[i] = rst ? '0 : now;
    end

  always @(posedge clk)
    if (!rst) begin
      checks <= checks + 1;
      if ($isunknown(out_valid) || $isunknown(out_horizon) || (out_valid && $isunknown(out)))
        unknown <= unknown + 1;
      for (int i = 0; i < MERGE_INPUTS; i++)
        if ($isunknown(in_pop[i]))
          unknown <= unknown + 1;
      if (in_pop[3])
        items <= items + 1;
      if (out_valid && out_ready)
        outputs <= outputs + 1;
      if (out_valid && out_ready && out.ev.ts != 52'd100)
        unknown <= unknown + 1;
    end

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (300) @(posedge clk);
    if (unknown == 0 && items == 1 && outputs == 1)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed (%0d unknown or wrong, %0d popped, %0d out)", unknown, items, outputs);
    $finish;
  end

endmodule
