`default_nettype none

// merge feeding coincidence, as in the device
module chain_top (
  input  logic                clk,
  input  logic                rst,
  input  dpp_pkg::stream_t    in_head    [dpp_pkg::MERGE_INPUTS],
  input  logic                in_valid   [dpp_pkg::MERGE_INPUTS],
  output logic                in_pop     [dpp_pkg::MERGE_INPUTS],
  input  dpp_pkg::ts_t        in_horizon [dpp_pkg::MERGE_INPUTS],
  input  dpp_pkg::coinc_cfg_t cfg,
  input  dpp_pkg::cell_t      cell_map [dpp_pkg::CHANNELS],
  output dpp_pkg::cluster_t   out,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [31:0]         early_closes,
  output logic [31:0]         rejected,
  output logic [31:0]         pileup_drops
);

  dpp_pkg::stream_t stream;
  logic             stream_valid;
  logic             stream_ready;
  dpp_pkg::ts_t     stream_time;

  event_merge merge (
    .clk(clk), .rst(rst),
    .in_head(in_head), .in_valid(in_valid), .in_pop(in_pop), .in_horizon(in_horizon),
    .out(stream), .out_valid(stream_valid), .out_ready(stream_ready), .out_horizon(stream_time));

  coincidence coinc (
    .clk(clk), .rst(rst),
    .in(stream), .in_valid(stream_valid), .in_ready(stream_ready), .in_horizon(stream_time),
    .cfg(cfg), .cell_map(cell_map),
    .out(out), .out_valid(out_valid), .out_ready(out_ready),
    .early_closes(early_closes), .rejected(rejected), .pileup_drops(pileup_drops));

endmodule
