`default_nettype none

module buffer_top #(
  parameter int  SDRAM_INIT_CYCLES = 10000,
  parameter int  SDRAM_READ_LATENCY = 6,
  parameter bit  FORWARD_CLOCK_ODDR = 1,
  parameter int  EVENT_RESERVE = 64
) (
  input  wire logic              clk,
  input  wire logic              rst,
  input  wire dpp_pkg::cluster_t in,
  input  wire logic              in_valid,
  output logic                   in_ready,
  input  wire logic              mapping_mode,
  input  wire logic [63:0]       record_word,
  input  wire logic              record_valid,
  input  wire logic              record_first,
  input  wire logic              record_last,
  output logic                   record_ready,
  output logic [31:0]            dropped_events,
  output logic [31:0]            dropped_records,
  output logic                   record_busy,

  input  wire logic              clk_sdram,
  input  wire logic              rst_sdram,
  input  wire logic              clk_sdram_shift,
  input  wire logic [4:0]        ring_size_log2,
  input  wire logic [31:0]       resend_timeout_us,
  output logic                   sdram_ready,
  output logic [31:0]            ring_fill,
  output logic                   sdram_clk,
  output logic                   sdram_cke,
  output logic                   sdram_csn,
  output logic                   sdram_rasn,
  output logic                   sdram_casn,
  output logic                   sdram_wen,
  output logic [1:0]             sdram_ba,
  output logic [12:0]            sdram_a,
  output logic [3:0]             sdram_dqm,
  inout  wire logic [31:0]       sdram_dq,

  input  wire logic              clk_tx,
  input  wire logic              rst_tx,
  output logic [31:0]            stream_word,
  output logic [3:0]             stream_epoch,
  output logic                   stream_valid,
  input  wire logic              stream_ready,
  output logic [9:0]             stream_level,
  output logic [3:0]             replay_epoch,
  output logic [63:0]            replay_offset,
  output logic                   replay_timeout,
  output logic                   replay_toggle,
  input  wire logic [26:3]       sent_offset,
  input  wire logic [3:0]        sent_epoch,
  input  wire logic              sent_valid,

  input  wire logic              clk_rx,
  input  wire logic              rst_rx,
  input  wire logic [63:0]       ack_offset,
  input  wire logic              ack_load,
  input  wire logic              resend_load
);

  // proc: list words and records into the write fifo
  logic [63:0] list_word;
  logic        list_valid;
  logic        list_ready;
  logic [2:0]  marker_fits;
  logic [2:0]  event_fits;
  logic        ring_lost;
  logic        ring_unknown;
  logic [63:0] fifo_data;
  logic        fifo_write;
  logic        fifo_full;
  logic        sdram_down;
  logic        status_ready;
  logic [4:0]  status_size_log2;
  logic [26:3] status_written;
  logic [26:3] status_acked;
  logic        status_valid;

  list_packer packer (
    .clk, .rst, .in, .in_valid, .in_ready, .mapping_mode,
    .marker_fits, .event_fits, .ring_lost, .ring_unknown, .record_busy,
    .word(list_word), .word_valid(list_valid), .word_ready(list_ready),
    .dropped(dropped_events));

  ring_writer #(.EVENT_RESERVE(EVENT_RESERVE)) writer (
    .clk, .rst,
    .list_word, .list_valid, .list_ready, .marker_fits, .event_fits, .ring_lost, .ring_unknown,
    .record_word, .record_valid, .record_first, .record_last, .record_ready, .dropped_records, .record_busy,
    .fifo_data, .fifo_write, .fifo_full,
    .status_ready, .status_size_log2, .status_written, .status_acked, .status_valid,
    .sdram_down);

  sync_bit sdram_reset_sync (.clk(clk), .d(rst_sdram), .q(sdram_down));

  // proc to sdram
  logic [63:0] write_data;
  logic        write_empty;
  logic [9:0]  write_level;
  logic        write_pop;

  async_fifo #(.WIDTH(64), .DEPTH_LOG2(9)) write_fifo (
    .wr_clk(clk), .wr_rst(rst), .wr_data(fifo_data), .wr_en(fifo_write), .wr_full(fifo_full), .wr_level(),
    .rd_clk(clk_sdram), .rd_rst(rst_sdram), .rd_data(write_data), .rd_en(write_pop), .rd_empty(write_empty),
    .rd_level(write_level));

  // sdram: ring pointers and controller
  logic [63:0] ack_value;
  logic        ack_valid;
  logic [63:0] resend_value;
  logic        resend_valid;
  logic        read_held;
  logic        read_held_seen;
  logic [63:0] written;
  logic [63:0] acked;
  logic [4:0]  size_log2;
  logic [3:0]  epoch;
  logic [63:0] rewind_offset;
  logic        rewind_timeout;
  logic        replay_load;
  logic        replay_busy;
  logic [35:0] read_data;
  logic        read_push;
  logic [9:0]  read_level;
  logic [26:3] sent_value;
  logic [3:0]  sent_value_epoch;
  logic        sent_value_valid;
  logic        sent_arrived;

  // The read fifo never fills, because the ring manager stops its reads two
  // words short of the depth, so full means held by a reset, and the read
  // side rewinds on release. The full flag is registered twice, so that its compare stays
  // apart from the restart flag in the ring manager.
  logic read_held_now;
  logic tx_restart;

  always_ff @(posedge clk_sdram) begin
    read_held_now <= read_held;
    read_held_seen <= read_held_now;
    tx_restart <= read_held_seen && !read_held_now;
  end

  ring_sdram #(
    .INIT_CYCLES(SDRAM_INIT_CYCLES), .READ_LATENCY(SDRAM_READ_LATENCY), .FORWARD_CLOCK_ODDR(FORWARD_CLOCK_ODDR)
  ) ring (
    .clk(clk_sdram), .rst(rst_sdram), .clk_shift(clk_sdram_shift), .ring_size_log2, .resend_timeout_us,
    .ready(sdram_ready), .ring_fill,
    .write_data, .write_empty, .write_level, .write_pop,
    .read_data, .read_push, .read_level,
    .ack_offset(ack_value), .ack_valid, .resend_offset(resend_value), .resend_valid,
    .tx_restart, .sent_offset(sent_value), .sent_epoch(sent_value_epoch), .sent_valid(sent_value_valid),
    .sent_arrived,
    .written, .acked, .size_log2, .epoch, .replay_offset(rewind_offset), .replay_timeout(rewind_timeout), .replay_load, .replay_busy,
    .sdram_clk, .sdram_cke, .sdram_csn, .sdram_rasn, .sdram_casn, .sdram_wen,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq);

  // sdram to proc: pointers for the free space, sent continuously
  logic status_busy;

  cdc_handshake #(.WIDTH(54)) status_crossing (
    .src_clk(clk_sdram), .src_rst(rst_sdram),
    .src_data({sdram_ready, size_log2, written[26:3], acked[26:3]}),
    .src_load(!status_busy), .src_busy(status_busy),
    .dst_clk(clk), .dst_rst(rst),
    .dst_data({status_ready, status_size_log2, status_written, status_acked}),
    .dst_valid(status_valid));

  // sdram to eth_tx: words tagged with their epoch
  logic [35:0] stream_data;
  logic        stream_empty;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) read_fifo (
    .wr_clk(clk_sdram), .wr_rst(rst_sdram), .wr_data(read_data), .wr_en(read_push), .wr_full(read_held),
    .wr_level(read_level),
    .rd_clk(clk_tx), .rd_rst(rst_tx), .rd_data(stream_data), .rd_en(stream_ready && !stream_empty),
    .rd_empty(stream_empty), .rd_level(stream_level));

  assign stream_word = stream_data[31:0];
  assign stream_epoch = stream_data[35:32];
  assign stream_valid = !stream_empty;

  // replay announcement, the toggle follows the data by one cycle
  logic replay_valid;

  cdc_handshake #(.WIDTH(69)) replay_crossing (
    .src_clk(clk_sdram), .src_rst(rst_sdram), .src_data({rewind_timeout, epoch, rewind_offset}),
    .src_load(replay_load), .src_busy(replay_busy),
    .dst_clk(clk_tx), .dst_rst(rst_tx), .dst_data({replay_timeout, replay_epoch, replay_offset}),
    .dst_valid(replay_valid));

  always_ff @(posedge clk_tx)
    if (rst_tx)
      replay_toggle <= 1'b0;
    else if (replay_valid)
      replay_toggle <= ~replay_toggle;

  // eth_tx to sdram: end of the last packet sent, for the resend timer
  logic sent_busy;

  cdc_handshake #(.WIDTH(29)) sent_crossing (
    .src_clk(clk_tx), .src_rst(rst_tx), .src_data({sent_valid, sent_epoch, sent_offset}),
    .src_load(!sent_busy), .src_busy(sent_busy),
    .dst_clk(clk_sdram), .dst_rst(rst_sdram), .dst_data({sent_value_valid, sent_value_epoch, sent_value}),
    .dst_valid(sent_arrived));

  // eth_rx to sdram: newest acknowledgement and resend request
  cdc_handshake #(.WIDTH(64)) ack_crossing (
    .src_clk(clk_rx), .src_rst(rst_rx), .src_data(ack_offset), .src_load(ack_load), .src_busy(),
    .dst_clk(clk_sdram), .dst_rst(rst_sdram), .dst_data(ack_value), .dst_valid(ack_valid));

  cdc_handshake #(.WIDTH(64)) resend_crossing (
    .src_clk(clk_rx), .src_rst(rst_rx), .src_data(ack_offset), .src_load(resend_load), .src_busy(),
    .dst_clk(clk_sdram), .dst_rst(rst_sdram), .dst_data(resend_value), .dst_valid(resend_valid));

endmodule

`default_nettype wire
