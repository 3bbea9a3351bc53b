`default_nettype none

module ring_sdram #(
  parameter int INIT_CYCLES = 10000,
  parameter int READ_LATENCY = 6,
  parameter bit FORWARD_CLOCK_ODDR = 1
) (
  input  wire logic        clk,
  input  wire logic        rst,
  input  wire logic        clk_shift,
  input  wire logic [4:0]  ring_size_log2,
  input  wire logic [31:0] resend_timeout_us,
  output logic             ready,
  output logic [31:0]      ring_fill,

  input  wire logic [63:0] write_data,
  input  wire logic        write_empty,
  input  wire logic [9:0]  write_level,
  output logic             write_pop,
  output logic [35:0]      read_data,
  output logic             read_push,
  input  wire logic [9:0]  read_level,

  input  wire logic [63:0] ack_offset,
  input  wire logic        ack_valid,
  input  wire logic [63:0] resend_offset,
  input  wire logic        resend_valid,
  input  wire logic        tx_restart,
  output logic [63:0]      written,
  output logic [63:0]      acked,
  output logic [4:0]       size_log2,
  output logic [3:0]       epoch,
  output logic [63:0]      replay_offset,
  output logic             replay_timeout,
  output logic             replay_load,
  input  wire logic        replay_busy,
  input  wire logic [26:3] sent_offset,
  input  wire logic [3:0]  sent_epoch,
  input  wire logic        sent_valid,
  input  wire logic        sent_arrived,

  output logic             sdram_clk,
  output logic             sdram_cke,
  output logic             sdram_csn,
  output logic             sdram_rasn,
  output logic             sdram_casn,
  output logic             sdram_wen,
  output logic [1:0]       sdram_ba,
  output logic [12:0]      sdram_a,
  output logic [3:0]       sdram_dqm,
  inout  wire logic [31:0] sdram_dq
);

  logic        req_valid;
  logic        req_write;
  logic [22:0] req_address;
  logic [5:0]  req_length;
  logic [3:0]  req_tag;
  logic        req_ready;
  logic        wr_take;
  logic [31:0] wr_data;
  logic        wr_mask;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic [3:0]  rd_tag;

  ring_manager manager (
    .clk, .rst, .ring_size_log2, .resend_timeout_us, .ring_fill,
    .write_data, .write_empty, .write_level, .write_pop,
    .read_data, .read_push, .read_level,
    .ack_offset, .ack_valid, .resend_offset, .resend_valid, .tx_restart,
    .written, .acked, .size_log2, .epoch, .replay_offset, .replay_timeout, .replay_load, .replay_busy,
    .sent_offset, .sent_epoch, .sent_valid, .sent_arrived,
    .ctrl_ready(ready), .req_valid, .req_write, .req_address, .req_length, .req_tag, .req_ready,
    .wr_take, .wr_data, .wr_mask, .rd_valid, .rd_data, .rd_tag);

  sdram_ctrl #(
    .INIT_CYCLES(INIT_CYCLES), .READ_LATENCY(READ_LATENCY), .FORWARD_CLOCK_ODDR(FORWARD_CLOCK_ODDR)
  ) ctrl (
    .clk, .rst, .clk_shift, .ready,
    .req_valid, .req_write, .req_address, .req_length, .req_tag, .req_ready,
    .wr_take, .wr_data, .wr_mask, .rd_valid, .rd_data, .rd_tag,
    .sdram_clk, .sdram_cke, .sdram_csn, .sdram_rasn, .sdram_casn, .sdram_wen,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq);

endmodule

`default_nettype wire
