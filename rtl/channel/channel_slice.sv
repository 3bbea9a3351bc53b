`default_nettype none

// One channel with its boundary registers. Synthesis keeps each slice as its
// own hierarchy until mapping is done, so that the sixteen copies of the
// reset and sample strobe registers are not merged into one register that
// drives every channel across the die.
module channel_slice #(parameter int CHANNEL = 0) (
  input  wire logic                     clk,
  input  wire logic                     rst,
  input  wire logic                     sample_ce_next,
  input  wire logic [13:0]              sample,
  input  wire logic                     sample_valid,
  input  wire logic [47:0]              time_now,
  input  wire logic                     gate_veto,
  input  wire dpp_pkg::settings_write_t settings_write,
  input  wire logic [1:0]               counter_select,
  output logic [31:0]                   counter_word,
  output dpp_pkg::event_t               head,
  output logic                          head_valid,
  input  wire logic                     head_pop,
  output dpp_pkg::ts_t                  horizon,
  output logic [47:0]                   live_count,
  output logic [47:0]                   input_count
);

  // boundary registers
  logic rst_local;
  logic sample_ce;

  // the strobe is registered from its next value, so it stays in step with
  // the strobe of the time base. The reset leaves one cycle later than the
  // time base's, a cycle in which the channel would not change state.
  always_ff @(posedge clk) begin
    rst_local <= rst;
    sample_ce <= sample_ce_next;
  end

  // settings and counter readback
  dpp_pkg::channel_cfg_t cfg;
  logic [31:0]           event_count;
  logic [31:0]           drop_count;

  channel_settings #(.CHANNEL(CHANNEL)) settings (
    .clk(clk),
    .rst(rst_local),
    .settings_write(settings_write),
    .cfg(cfg),
    .counter_select(counter_select),
    .input_count(input_count),
    .live_count(live_count),
    .event_count(event_count),
    .drop_count(drop_count),
    .counter_word(counter_word)
  );

  channel_proc processor (
    .clk(clk),
    .rst(rst_local),
    .sample_ce(sample_ce),
    .sample(sample),
    .sample_valid(sample_valid),
    .time_now(time_now),
    .gate_veto(gate_veto),
    .cfg(cfg),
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
