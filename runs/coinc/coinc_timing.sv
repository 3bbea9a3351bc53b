`default_nettype none

// registers every port of the coincidence unit so that only its own paths are timed
module coinc_timing (
  input  logic                clk,
  input  logic                rst,
  input  dpp_pkg::stream_t    in,
  input  logic                in_valid,
  output logic                in_ready,
  input  dpp_pkg::ts_t        in_horizon,
  input  dpp_pkg::coinc_cfg_t cfg,
  input  dpp_pkg::cell_t      cell_map [dpp_pkg::CHANNELS],
  output dpp_pkg::cluster_t   out,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [31:0]         early_closes,
  output logic [31:0]         rejected,
  output logic [31:0]         pileup_drops
);

  import dpp_pkg::*;

  logic        rst_q;
  stream_t     in_q;
  logic        in_valid_q;
  logic        in_ready_d;
  ts_t         horizon_q;
  coinc_cfg_t  cfg_q;
  cell_t       cells_q [CHANNELS];
  cluster_t    out_d;
  logic        out_valid_d;
  logic        out_ready_q;
  logic [31:0] early_d;
  logic [31:0] rejected_d;
  logic [31:0] pileup_d;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    in_q <= in;
    in_valid_q <= in_valid;
    in_ready <= in_ready_d;
    horizon_q <= in_horizon;
    cfg_q <= cfg;
    cells_q <= cell_map;
    out <= out_d;
    out_valid <= out_valid_d;
    out_ready_q <= out_ready;
    early_closes <= early_d;
    rejected <= rejected_d;
    pileup_drops <= pileup_d;
  end

  coincidence unit (
    .clk(clk), .rst(rst_q),
    .in(in_q), .in_valid(in_valid_q), .in_ready(in_ready_d), .in_horizon(horizon_q),
    .cfg(cfg_q), .cell_map(cells_q),
    .out(out_d), .out_valid(out_valid_d), .out_ready(out_ready_q),
    .early_closes(early_d), .rejected(rejected_d), .pileup_drops(pileup_d));

endmodule
