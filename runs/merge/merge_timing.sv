`default_nettype none

// registers the ports of the merge that have combinational paths, the rest
// already end on its own leaf registers
module merge_timing (
  input  logic             clk,
  input  logic             rst,
  input  dpp_pkg::stream_t in_head    [dpp_pkg::MERGE_INPUTS],
  input  logic             in_valid   [dpp_pkg::MERGE_INPUTS],
  output logic             in_pop     [dpp_pkg::MERGE_INPUTS],
  input  dpp_pkg::ts_t     in_horizon [dpp_pkg::MERGE_INPUTS],
  output dpp_pkg::stream_t out,
  output logic             out_valid,
  input  logic             out_ready,
  output dpp_pkg::ts_t     out_horizon
);

  import dpp_pkg::*;

  logic    rst_q;
  logic    valid_q   [MERGE_INPUTS];
  logic    pop_d     [MERGE_INPUTS];
  stream_t out_d;
  logic    out_valid_d;
  logic    ready_q;
  ts_t     horizon_d;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    valid_q <= in_valid;
    in_pop <= pop_d;
    ready_q <= out_ready;
    out <= out_d;
    out_valid <= out_valid_d;
    out_horizon <= horizon_d;
  end

  event_merge merge (
    .clk(clk), .rst(rst_q),
    .in_head(in_head), .in_valid(valid_q), .in_pop(pop_d), .in_horizon(in_horizon),
    .out(out_d), .out_valid(out_valid_d), .out_ready(ready_q), .out_horizon(horizon_d));

endmodule
