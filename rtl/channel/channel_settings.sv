`default_nettype none

module channel_settings #(parameter int CHANNEL = 0) (
  input  wire logic                     clk,
  input  wire logic                     rst,
  input  wire dpp_pkg::settings_write_t settings_write,
  output dpp_pkg::channel_cfg_t         cfg,
  input  wire logic [1:0]               counter_select,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire logic [47:0]              input_count,
  input  wire logic [47:0]              live_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire logic [31:0]              event_count,
  input  wire logic [31:0]              drop_count,
  output logic [31:0]                   counter_word
);

  logic [31:0] data;
  logic        load;

  assign data = settings_write.data;
  assign load = settings_write.valid && settings_write.channel == 4'(CHANNEL);

  // settings words, placed as in the register map
  always_ff @(posedge clk)
    if (rst) begin
      cfg <= dpp_pkg::CHANNEL_DEFAULT;
    end else if (load) begin
      unique case (settings_write.word)
        4'd0:  cfg.enable <= data[0];
        4'd1: begin
          cfg.fast_k <= data[4:0];
          cfg.fast_m <= data[11:8];
        end
        4'd2: begin
          cfg.fast_thresh <= data[15:0];
          cfg.arm_level <= data[31:16];
        end
        4'd3: begin
          cfg.slow_k <= data[7:0];
          cfg.slow_m <= data[15:8];
        end
        4'd4:  cfg.peak_delay <= data[9:0];
        4'd5:  cfg.pileup_len <= data[9:0];
        4'd6: begin
          cfg.reset_thresh <= data[13:0];
          cfg.inhibit_len <= data[27:16];
        end
        4'd7:  cfg.bl_shift <= data[3:0];
        4'd8:  cfg.energy_shift <= data[3:0];
        4'd9:  cfg.gain <= data[15:0];
        4'd10: cfg.offset <= data[15:0];
        default: ;
      endcase
    end

  // counter readback, only the low words of the 48-bit counters are mapped
  always_ff @(posedge clk)
    case (counter_select)
      2'd0: counter_word <= input_count[31:0];
      2'd1: counter_word <= live_count[31:0];
      2'd2: counter_word <= event_count;
      2'd3: counter_word <= drop_count;
    endcase

endmodule

`default_nettype wire
