`default_nettype none

module eth_bridge (
  input  logic        clk,
  input  logic        rst,

  input  logic        command_req,
  output logic        command_ack,
  input  logic [47:0] command_mac,
  input  logic [31:0] command_ip,
  input  logic [15:0] command_port,
  input  logic [31:0] command_sequence,
  input  logic [5:0]  command_count,
  output logic        command_rd_en,
  output logic [4:0]  command_rd_addr,
  input  logic [63:0] command_rd_data,

  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic [7:0]  bus_err,
  output logic        command_start,

  output logic        reply_req,
  input  logic        reply_ack,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port,
  output logic [31:0] reply_sequence,
  output logic [5:0]  reply_count,
  output logic        reply_wr_en,
  output logic [4:0]  reply_wr_addr,
  output logic [63:0] reply_wr_data
);

  function automatic logic [31:0] swap_bytes(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  typedef enum logic [2:0] {IDLE, CHECK, FETCH, LOAD, ACCESS, RESULT, POST, RELEASE} state_t;

  state_t      state;
  logic [5:0]  index;
  logic [31:0] last_sequence;
  logic        saved_valid;
  logic [5:0]  saved_count;
  logic        repeated;

  // The repeat test is registered and taken in CHECK, which also reads the
  // first access, so a new command loses no cycle and a repeated one waits
  // one more before its reply.
  always_ff @(posedge clk)
    repeated <= saved_valid && command_sequence == last_sequence;

  assign command_rd_en = state == FETCH || state == CHECK;
  assign command_rd_addr = index[4:0];

  always_ff @(posedge clk)
    if (rst) begin
      state <= IDLE;
      command_ack <= 1'b0;
      bus_req <= 1'b0;
      command_start <= 1'b0;
      reply_req <= 1'b0;
      reply_wr_en <= 1'b0;
      saved_valid <= 1'b0;
    end else begin
      reply_wr_en <= 1'b0;
      command_start <= 1'b0;
      if (reply_req && reply_ack)
        reply_req <= 1'b0;

      case (state)
        // the reply buffer belongs to eth_tx until its acknowledge falls
        IDLE:
          if (command_req && !reply_req && !reply_ack) begin
            command_ack <= 1'b1;
            index <= '0;
            state <= CHECK;
          end
        CHECK:
          if (repeated)
            state <= POST;
          else begin
            saved_valid <= 1'b0;
            state <= LOAD;
          end
        FETCH:
          state <= LOAD;
        // a repeated command runs no access, so only a new one is marked
        LOAD: begin
          bus_req <= 1'b1;
          command_start <= index == '0;
          bus_we <= command_rd_data[63];
          bus_addr <= command_rd_data[47:32];
          bus_wdata <= command_rd_data[31:0];
          state <= ACCESS;
        end
        ACCESS:
          if (bus_ack) begin
            bus_req <= 1'b0;
            reply_wr_en <= 1'b1;
            reply_wr_addr <= index[4:0];
            reply_wr_data <= {swap_bytes({bus_err, 8'h00, bus_addr}), swap_bytes(bus_rdata)};
            state <= RESULT;
          end
        RESULT: begin
          index <= index + 1'b1;
          if (index + 1'b1 == command_count)
            state <= POST;
          else
            state <= FETCH;
        end
        POST: begin
          reply_req <= 1'b1;
          reply_mac <= command_mac;
          reply_ip <= command_ip;
          reply_port <= command_port;
          reply_sequence <= command_sequence;
          if (!saved_valid) begin
            saved_valid <= 1'b1;
            saved_count <= command_count;
            last_sequence <= command_sequence;
            reply_count <= command_count;
          end else begin
            reply_count <= saved_count;
          end
          state <= RELEASE;
        end
        default:
          if (!command_req) begin
            command_ack <= 1'b0;
            state <= IDLE;
          end
      endcase
    end

`ifndef SYNTHESIS
  // the command fields hold while the request is up, and the saved sequence
  // changes only in POST
  always_ff @(posedge clk)
    if (!rst && state == CHECK)
      assert (repeated == (saved_valid && command_sequence == last_sequence))
        else $error("repeat test taken on a stale sequence");
`endif

endmodule

`default_nettype wire
