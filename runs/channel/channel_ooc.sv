`default_nettype none

module channel_ooc (
  input  wire logic                  clk,
  input  wire logic                  rst,
  input  wire logic                  sample_ce,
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
  output logic [31:0]                drop_count,
  output logic                       alive
);

  // every port is registered so that the out-of-context run times the channel
  // and not the unplaced pins
  logic                  rst_q, sample_ce_q, sample_valid_q, gate_veto_q, head_pop_q;
  logic [13:0]           sample_q;
  logic [47:0]           time_q;
  dpp_pkg::channel_cfg_t cfg_q;

  always_ff @(posedge clk) begin
    rst_q          <= rst;
    sample_ce_q    <= sample_ce;
    sample_q       <= sample;
    sample_valid_q <= sample_valid;
    time_q         <= time_now;
    gate_veto_q    <= gate_veto;
    cfg_q          <= cfg;
    head_pop_q     <= head_pop;
  end

  dpp_pkg::event_t core_head;
  logic            core_head_valid, core_alive;
  dpp_pkg::ts_t    core_horizon;
  logic [47:0]     core_live, core_input;
  logic [31:0]     core_events, core_drops;

  channel_proc core (
    .clk          (clk),
    .rst          (rst_q),
    .sample_ce    (sample_ce_q),
    .sample       (sample_q),
    .sample_valid (sample_valid_q),
    .time_now     (time_q),
    .gate_veto    (gate_veto_q),
    .cfg          (cfg_q),
    .head         (core_head),
    .head_valid   (core_head_valid),
    .head_pop     (head_pop_q),
    .horizon      (core_horizon),
    .live_count   (core_live),
    .input_count  (core_input),
    .event_count  (core_events),
    .drop_count   (core_drops),
    .alive        (core_alive)
  );

  always_ff @(posedge clk) begin
    head        <= core_head;
    head_valid  <= core_head_valid;
    horizon     <= core_horizon;
    live_count  <= core_live;
    input_count <= core_input;
    event_count <= core_events;
    drop_count  <= core_drops;
    alive       <= core_alive;
  end

endmodule

`default_nettype wire
