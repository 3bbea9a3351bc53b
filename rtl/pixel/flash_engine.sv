module flash_engine
  import dpp_pkg::*;
#(
  parameter int TIMEOUT_LOG2 = 29
) (
  input  logic        clk,
  input  logic        rst,

  // byte access with the chip select held by the host
  input  logic        select,
  input  logic        byte_start,
  input  logic [7:0]  byte_tx,
  output logic [7:0]  byte_rx,
  output logic        byte_busy,

  // one operation
  input  logic        command_start,
  input  logic [2:0]  operation,
  input  logic [7:0]  length_minus_one,
  input  logic [23:0] address,
  output logic        busy,
  output logic        error,
  output logic [7:0]  flash_status,

  // golden guard on the write that the register file is deciding
  input  logic [2:0]  guard_operation,
  input  logic [7:0]  guard_byte,
  output logic        operation_refused,
  output logic        byte_refused,
  input  logic        refused,
  output logic [31:0] refusals,

  // confirmation read and fallback erase, started by the fallback timer
  input  logic        own_start,
  input  logic        own_erase,
  output logic        own_done,
  output logic        own_failed,
  output logic        received_valid,
  output logic [2:0]  received_index,
  output logic [7:0]  received_byte,

  // page buffer, one 32-bit word per access
  input  logic        buffer_write,
  input  logic        buffer_read,
  input  logic [5:0]  buffer_index,
  input  logic [31:0] buffer_write_data,
  output logic [31:0] buffer_read_data,

  output logic        sclk,
  output logic        csn,
  output logic        mosi,
  input  logic        miso
);

  localparam logic [2:0] OP_PROGRAM      = 3'd1;
  localparam logic [2:0] OP_ERASE_SECTOR = 3'd2;
  localparam logic [2:0] OP_ERASE_BLOCK  = 3'd3;
  localparam logic [2:0] OP_READ_STATUS  = 3'd4;
  localparam logic [2:0] OP_READ         = 3'd5;

  localparam logic [7:0] WRITE_ENABLE = 8'h06;
  localparam logic [7:0] READ_STATUS  = 8'h05;
  localparam logic [7:0] PAGE_PROGRAM = 8'h02;
  localparam logic [7:0] ERASE_4K     = 8'h20;
  localparam logic [7:0] ERASE_64K    = 8'hD8;
  localparam logic [7:0] READ_DATA    = 8'h03;

  // chip select high time between instructions, 100 ns
  localparam int GAP_CYCLES = 8;

  // confirmation record, 8 bytes
  localparam logic [7:0] CONFIRM_LAST = 8'd7;

  typedef enum logic [1:0] {ENABLE, CHECK, MAIN, POLL} phase_t;
  typedef enum logic [2:0] {IDLE, GAP, FETCH, SEND, SHIFT} state_t;

  state_t              state;
  phase_t              phase;
  logic [2:0]          op;
  logic                own;
  logic [23:0]         target;
  logic [7:0]          instruction;
  logic [8:0]          byte_index;
  logic [8:0]          last_byte;
  logic                with_address;
  logic                sending_buffer;
  logic                to_buffer;
  logic                read_strobe;
  logic [3:0]          gap;
  logic [TIMEOUT_LOG2:0] waited;
  logic                engine_select;
  logic                spi_start;
  logic [7:0]          spi_tx;
  logic                spi_busy;
  logic [7:0]          spi_rx;
  logic [7:0]          data_index;

  // golden guard
  logic                instruction_next;
  logic                select_refused;

  function automatic logic instruction_allowed(input logic [7:0] value);
    case (value)
      8'h03, 8'h0B, 8'h05, 8'h35, 8'h9F, 8'h90, 8'hAB, 8'h4B, 8'h5A, 8'h06, 8'h04:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // [23] is compared as well, because such an address wraps around the 64 Mbit part
  assign operation_refused = (guard_operation == OP_PROGRAM || guard_operation == OP_ERASE_SECTOR ||
                              guard_operation == OP_ERASE_BLOCK) && address[23:22] != 2'b00;
  assign byte_refused = select && (instruction_next ? !instruction_allowed(guard_byte) : select_refused);

  always_ff @(posedge clk)
    if (rst) begin
      instruction_next <= 1'b1;
      select_refused <= 1'b0;
      refusals <= '0;
    end else begin
      if (!select) begin
        instruction_next <= 1'b1;
        select_refused <= 1'b0;
      end else if (byte_start) begin
        instruction_next <= 1'b0;
      end else if (refused) begin
        instruction_next <= 1'b0;
        select_refused <= 1'b1;
      end
      if (refused)
        refusals <= refusals + 1'b1;
    end

  // page buffer as four byte lanes, byte 4k + j of the page in lane j of word k
  logic [3:0]          lane_write;
  logic [5:0]          lane_write_index;
  logic [7:0]          lane_write_data [4];
  logic                lane_read;
  logic [5:0]          lane_read_index;
  logic [7:0]          lane_read_data [4];

  for (genvar j = 0; j < 4; j++) begin : g_lane
    sdp_ram #(.WIDTH(8), .DEPTH_LOG2(6)) lane (
      .wr_clk(clk), .wr_en(lane_write[j]), .wr_addr(lane_write_index), .wr_data(lane_write_data[j]),
      .rd_clk(clk), .rd_en(lane_read), .rd_addr(lane_read_index), .rd_data(lane_read_data[j]));
  end

  assign data_index = 8'(byte_index - (with_address ? 9'd4 : 9'd1));
  assign read_strobe = to_buffer && state == SHIFT && !spi_busy && !spi_start && byte_index > 9'd3;

  // the engine's own read goes to the fallback timer, so the host's buffer keeps its bytes
  assign received_valid = read_strobe && own;
  assign received_index = data_index[2:0];
  assign received_byte = spi_rx;

  // the bus owns the buffer while no operation runs, because its writes and reads are refused then
  always_comb begin
    if (busy) begin
      lane_write = read_strobe && !own ? 4'b0001 << data_index[1:0] : 4'b0000;
      lane_write_index = data_index[7:2];
      lane_read = state == FETCH;
      lane_read_index = data_index[7:2];
    end else begin
      lane_write = {4{buffer_write}};
      lane_write_index = buffer_index;
      lane_read = buffer_read;
      lane_read_index = buffer_index;
    end
    for (int j = 0; j < 4; j++)
      lane_write_data[j] = busy ? spi_rx : buffer_write_data[31 - 8 * j -: 8];
  end

  assign buffer_read_data = {lane_read_data[0], lane_read_data[1], lane_read_data[2], lane_read_data[3]};

  spi_master #(.BITS(8), .HALF_PERIOD(4), .THREE_WIRE(1'b0)) engine (
    .clk(clk), .rst(rst), .start(spi_start || byte_start), .tx(busy ? spi_tx : byte_tx), .busy(spi_busy),
    .rx(spi_rx), .sclk(sclk), .csn(), .mosi(mosi), .mosi_oe(), .miso(miso));

  assign byte_busy = spi_busy && !busy;

  // the byte path shows only its own bytes, so the confirmation read leaves FLASH_DATA at 0
  logic direct;

  always_ff @(posedge clk)
    if (rst)
      direct <= 1'b0;
    else if (byte_start)
      direct <= 1'b1;
    else if (spi_start)
      direct <= 1'b0;

  assign byte_rx = direct ? spi_rx : 8'h00;
  assign csn = !(select || engine_select);

  // byte sent at byte_index of the current instruction
  always_comb
    if (byte_index == 9'd0)
      spi_tx = instruction;
    else if (with_address && byte_index == 9'd1)
      spi_tx = target[23:16];
    else if (with_address && byte_index == 9'd2)
      spi_tx = target[15:8];
    else if (with_address && byte_index == 9'd3)
      spi_tx = target[7:0];
    else if (sending_buffer)
      spi_tx = lane_read_data[data_index[1:0]];
    else
      spi_tx = 8'h00;

  // instruction of each phase
  task automatic begin_phase(input phase_t next, input logic [2:0] kind, input logic [7:0] read_length);
    phase <= next;
    state <= GAP;
    gap <= '0;
    byte_index <= '0;
    with_address <= 1'b0;
    sending_buffer <= 1'b0;
    to_buffer <= 1'b0;
    last_byte <= 9'd1;
    unique case (next)
      ENABLE: begin
        instruction <= WRITE_ENABLE;
        last_byte <= 9'd0;
      end
      CHECK, POLL:
        instruction <= READ_STATUS;
      MAIN: begin
        unique case (kind)
          OP_PROGRAM: begin
            instruction <= PAGE_PROGRAM;
            with_address <= 1'b1;
            sending_buffer <= 1'b1;
            last_byte <= 9'd259;
          end
          OP_ERASE_SECTOR, OP_ERASE_BLOCK: begin
            instruction <= kind == OP_ERASE_SECTOR ? ERASE_4K : ERASE_64K;
            with_address <= 1'b1;
            last_byte <= 9'd3;
          end
          OP_READ: begin
            instruction <= READ_DATA;
            with_address <= 1'b1;
            to_buffer <= 1'b1;
            last_byte <= 9'd4 + 9'(read_length);
          end
          default:
            instruction <= READ_STATUS;
        endcase
      end
    endcase
  endtask

  task automatic finish(input logic failed);
    busy <= 1'b0;
    own <= 1'b0;
    state <= IDLE;
    own_done <= own;
    own_failed <= failed;
    if (failed && !own)
      error <= 1'b1;
  endtask

  always_ff @(posedge clk)
    if (rst) begin
      state <= IDLE;
      phase <= ENABLE;
      busy <= 1'b0;
      error <= 1'b0;
      flash_status <= '0;
      engine_select <= 1'b0;
      spi_start <= 1'b0;
      op <= '0;
      own <= 1'b0;
      own_done <= 1'b0;
      own_failed <= 1'b0;
      target <= '0;
      instruction <= '0;
      byte_index <= '0;
      last_byte <= '0;
      with_address <= 1'b0;
      sending_buffer <= 1'b0;
      to_buffer <= 1'b0;
      gap <= '0;
      waited <= '0;
    end else begin
      spi_start <= 1'b0;
      own_done <= 1'b0;

      unique case (state)
        IDLE:
          if (own_start) begin
            own <= 1'b1;
            busy <= 1'b1;
            waited <= '0;
            if (own_erase) begin
              op <= OP_ERASE_BLOCK;
              target <= '0;
              begin_phase(ENABLE, OP_ERASE_BLOCK, '0);
            end else begin
              op <= OP_READ;
              target <= FLASH_CONFIRM_START;
              begin_phase(MAIN, OP_READ, CONFIRM_LAST);
            end
          end else if (command_start && operation != 3'd0) begin
            op <= operation;
            target <= address;
            error <= 1'b0;
            waited <= '0;
            if (operation > OP_READ) begin
              error <= 1'b1;
            end else begin
              busy <= 1'b1;
              if (operation == OP_READ_STATUS || operation == OP_READ)
                begin_phase(MAIN, operation, length_minus_one);
              else
                begin_phase(ENABLE, operation, '0);
            end
          end

        // chip select high before every instruction
        GAP: begin
          gap <= gap + 1'b1;
          if (gap == 4'(GAP_CYCLES - 1)) begin
            engine_select <= 1'b1;
            state <= FETCH;
          end
        end

        // buffer word read ahead of each byte
        FETCH: begin
          spi_start <= 1'b1;
          state <= SEND;
        end

        SEND:
          state <= SHIFT;

        SHIFT:
          if (!spi_busy && !spi_start) begin
            if (byte_index == 9'd1 && (phase == CHECK || phase == POLL || op == OP_READ_STATUS))
              flash_status <= spi_rx;
            if (byte_index != last_byte) begin
              byte_index <= byte_index + 1'b1;
              state <= FETCH;
            end else begin
              engine_select <= 1'b0;
              unique case (phase)
                ENABLE:
                  begin_phase(CHECK, op, '0);
                CHECK:
                  if (spi_rx[1])
                    begin_phase(MAIN, op, '0);
                  else
                    finish(1'b1);
                MAIN:
                  if (op == OP_READ_STATUS || op == OP_READ)
                    finish(1'b0);
                  else
                    begin_phase(POLL, op, '0);
                POLL:
                  if (!spi_rx[0])
                    finish(1'b0);
                  else if (waited[TIMEOUT_LOG2])
                    finish(1'b1);
                  else
                    begin_phase(POLL, op, '0);
              endcase
            end
          end

        default:
          state <= IDLE;
      endcase

      if (phase == POLL && busy && !waited[TIMEOUT_LOG2])
        waited <= waited + 1'b1;
    end

endmodule
