`default_nettype none

// One channel with its boundary registers. Synthesis keeps each slice as its
// own hierarchy until mapping is done, so that the sixteen copies of the
// reset, sample strobe and settings registers are not merged into one
// register that drives every channel across the die.
module channel_slice (
  input  wire logic                  clk,
  input  wire logic                  rst,
  input  wire logic                  sample_ce_next,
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
  output logic [31:0]                drop_count
);

  // boundary registers
  logic                  rst_local;
  logic                  sample_ce;
  dpp_pkg::channel_cfg_t cfg_local;

  // the strobe is registered from its next value, so it stays in step with
  // the strobe of the time base. The reset leaves one cycle later than the
  // time base's, a cycle in which the channel would not change state.
  always_ff @(posedge clk) begin
    rst_local <= rst;
    sample_ce <= sample_ce_next;
    cfg_local <= cfg;
  end

  channel_proc processor (
    .clk(clk),
    .rst(rst_local),
    .sample_ce(sample_ce),
    .sample(sample),
    .sample_valid(sample_valid),
    .time_now(time_now),
    .gate_veto(gate_veto),
    .cfg(cfg_local),
    .head(head),
    .head_valid(head_valid),
    .head_pop(head_pop),
    .horizon(horizon),
    .live_count(live_count),
    .input_count(input_count),
    .event_count(event_count),
    .drop_count(drop_count),
    .alive()
  );

endmodule

`default_nettype wire
