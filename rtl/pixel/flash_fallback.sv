module flash_fallback
  import dpp_pkg::*;
#(
  parameter int TIMEOUT_LOG2 = 32
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       command,

  // operations of the flash engine
  output logic       start,
  output logic       erase,
  input  logic       done,
  input  logic       failed,
  input  logic       received_valid,
  input  logic [2:0] received_index,
  input  logic [7:0] received_byte,

  output logic [5:0] status
);

  localparam logic [63:0] RECORD = {CONFIRM_MAGIC, DEVICE_VERSION};

  logic [TIMEOUT_LOG2:0] elapsed;
  logic                  limit;
  logic                  check_started;
  logic [3:0]            matching;
  logic                  checked;
  logic                  confirmed;
  logic                  command_seen;
  logic                  armed;
  logic                  erase_started;
  logic                  erase_done;

  assign limit = elapsed[TIMEOUT_LOG2];
  assign status = {erase_done, erase_started, armed, command_seen, confirmed, checked};

  always_ff @(posedge clk)
    if (rst) begin
      start <= 1'b0;
      erase <= 1'b0;
      elapsed <= '0;
      check_started <= 1'b0;
      matching <= '0;
      checked <= 1'b0;
      confirmed <= 1'b0;
      command_seen <= 1'b0;
      armed <= 1'b0;
      erase_started <= 1'b0;
      erase_done <= 1'b0;
    end else begin
      start <= 1'b0;

      if (!limit)
        elapsed <= elapsed + 1'b1;

      if (command)
        command_seen <= 1'b1;

      // confirmation read, once after the reset
      if (!check_started) begin
        start <= 1'b1;
        erase <= 1'b0;
        check_started <= 1'b1;
      end

      // an unknown byte never counts, so a flash input that is not driven leaves the image unconfirmed
      if (received_valid && received_byte == RECORD[63 - 8 * received_index -: 8])
        matching <= matching + 1'b1;

      if (done && !checked) begin
        checked <= 1'b1;
        confirmed <= matching == 4'd8;
        armed <= matching != 4'd8 && !command_seen && !command;
      end

      // a command before the limit disarms until the next reset
      if (armed && !erase_started && (command_seen || command))
        armed <= 1'b0;

      // fallback erase of the first block
      if (armed && !erase_started && limit && !command_seen && !command) begin
        start <= 1'b1;
        erase <= 1'b1;
        erase_started <= 1'b1;
      end

      if (done && erase_started && !failed)
        erase_done <= 1'b1;
    end

endmodule
