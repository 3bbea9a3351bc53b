module spectrum_ooc
  import dpp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  cluster_t    in,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        counter_latch,
  input  logic [47:0] time_now,
  input  logic [47:0] channel_live [CHANNELS],
  input  logic [47:0] channel_input [CHANNELS],
  input  roi_write_t  roi_write,
  output logic [63:0] record_word,
  output logic        record_valid,
  output logic        record_first,
  output logic        record_last,
  input  logic        record_ready,
  output logic [31:0] merged_advances,
  output logic [31:0] lost_latches,
  output logic        readout_busy
);

  // registers on every port, so only paths inside the unit are timed
  cluster_t    in_q;
  logic        in_valid_q;
  logic        in_ready_d;
  logic        latch_q;
  logic [47:0] time_q;
  logic [47:0] live_q [CHANNELS];
  logic [47:0] input_q [CHANNELS];
  roi_write_t  roi_write_q;
  logic        ready_q;
  logic        enable_q;
  logic [63:0] word_d;
  logic        valid_d;
  logic        first_d;
  logic        last_d;
  logic [31:0] merged_d;
  logic [31:0] lost_d;
  logic        busy_d;

  always_ff @(posedge clk) begin
    in_q <= in;
    in_valid_q <= in_valid;
    in_ready <= in_ready_d;
    latch_q <= counter_latch;
    time_q <= time_now;
    live_q <= channel_live;
    input_q <= channel_input;
    roi_write_q <= roi_write;
    ready_q <= record_ready;
    enable_q <= enable;
    record_word <= word_d;
    record_valid <= valid_d;
    record_first <= first_d;
    record_last <= last_d;
    merged_advances <= merged_d;
    lost_latches <= lost_d;
    readout_busy <= busy_d;
  end

  spectrum_banks unit (
    .clk(clk), .rst(rst), .enable(enable_q), .in(in_q), .in_valid(in_valid_q), .in_ready(in_ready_d),
    .counter_latch(latch_q), .time_now(time_q), .channel_live(live_q), .channel_input(input_q), .roi_write(roi_write_q),
    .record_word(word_d), .record_valid(valid_d), .record_first(first_d), .record_last(last_d),
    .record_ready(ready_q), .merged_advances(merged_d), .lost_latches(lost_d), .readout_busy(busy_d));

endmodule
