`timescale 1ns / 1ps

module spi_flash_model #(
  parameter int          ADDRESS_BITS = 23,
  parameter logic [23:0] IDENTITY = 24'h5A4018
) (
  input  wire sclk,
  input  wire csn,
  input  wire mosi,
  output wire miso
);

  // busy times in ns, set by the testbench
  real page_time = 700000.0;
  real sector_time = 45000000.0;
  real block_time = 150000000.0;

  // a flash that never sets its write enable latch
  bit  refuse_write_enable = 1'b0;

  logic [7:0] memory [int unsigned];
  logic [7:0] status = 8'h00;
  realtime    busy_until = 0.0;

  // a 64 Mbit part ignores the address bits above its size
  localparam int unsigned SIZE = 1 << ADDRESS_BITS;

  function automatic logic [7:0] byte_at(input int unsigned address);
    return memory.exists(address % SIZE) ? memory[address % SIZE] : 8'hFF;
  endfunction

  function automatic bit busy();
    return $realtime < busy_until;
  endfunction

  // boot read: the device loads the upgrade slot when a bitstream starts at 0x000100, and
  // otherwise the slot that the jump command (7Eh 00h 00h 00h 03h and a 24-bit address) in the
  // last 256 bytes names, when a bitstream starts 256 bytes into it. -1 when neither loads.
  function automatic bit bitstream_at(input int unsigned address);
    for (int unsigned i = 0; i < 61; i++)
      if (byte_at(address + i) == 8'hFF && byte_at(address + i + 1) == 8'hFF && byte_at(address + i + 2) == 8'hBD &&
          byte_at(address + i + 3) == 8'hB3)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int boot_read();
    int unsigned jump = SIZE - 256;
    int unsigned target;
    if (bitstream_at(32'h100))
      return 0;
    for (int unsigned i = 0; i + 8 <= 256; i++)
      if (byte_at(jump + i) == 8'h7E && byte_at(jump + i + 1) == 8'h00 && byte_at(jump + i + 2) == 8'h00 &&
          byte_at(jump + i + 3) == 8'h00 && byte_at(jump + i + 4) == 8'h03) begin
        target = {byte_at(jump + i + 5), byte_at(jump + i + 6), byte_at(jump + i + 7)};
        return bitstream_at(target + 32'h100) ? int'(target) : -1;
      end
    return -1;
  endfunction

  // instruction counts and faults seen on the pins
  int page_programs = 0;
  int erases = 0;
  int status_reads = 0;
  int data_reads = 0;
  int refused = 0;
  int while_busy = 0;
  int ragged = 0;
  int unknown = 0;

  task automatic fault(inout int count, input string text);
    count++;
    $display("info  flash at %0.3f us: %s", $realtime / 1000.0, text);
  endtask

  // the write enable latch and the busy bit fall when the operation ends
  event started;

  always @(started) begin
    #(busy_until - $realtime);
    status[1:0] = 2'b00;
  end

  task automatic start_busy(input real length);
    busy_until = $realtime + length;
    status[0] = 1'b1;
    -> started;
  endtask

  // transfer state, mode 0
  logic [7:0]  shift_in = '0;
  logic [7:0]  shift_out = 8'hFF;
  logic [7:0]  instruction = '0;
  int          bits = 0;
  int          bytes = 0;
  logic [23:0] address = '0;
  logic [7:0]  page [256];
  bit          page_written [256];
  int          page_bytes = 0;
  logic        out_bit = 1'b1;

  assign miso = csn ? 1'bz : out_bit;

  // one instruction per chip select
  realtime selected_at = 0.0;
  realtime select_times [$];
  realtime release_times [$];
  logic [7:0] instructions [$];

  always @(negedge csn) begin
    bits = 0;
    bytes = 0;
    page_bytes = 0;
    shift_out = 8'hFF;
    out_bit = 1'b1;
    selected_at = $realtime;
    foreach (page_written[i])
      page_written[i] = 1'b0;
  end

  always @(posedge sclk)
    if (!csn) begin
      shift_in = {shift_in[6:0], mosi};
      bits++;
      if (bits % 8 == 0)
        take_byte(shift_in);
    end

  always @(negedge sclk)
    if (!csn) begin
      out_bit = shift_out[7];
      shift_out = {shift_out[6:0], 1'b1};
    end

  // the next byte to send is loaded once the previous one is complete
  task automatic take_byte(input logic [7:0] value);
    bytes++;
    if (bytes == 1) begin
      instruction = value;
      instructions.push_back(value);
      if (busy() && value != 8'h05)
        fault(while_busy, $sformatf("instruction %02xh while busy", value));
    end else if (bytes >= 2 && bytes <= 4) begin
      address = {address[15:0], value};
    end else if (instruction == 8'h02) begin
      page[(address[7:0] + page_bytes) % 256] = value;
      page_written[(address[7:0] + page_bytes) % 256] = 1'b1;
      page_bytes++;
    end

    // output for the following byte
    case (instruction)
      8'h05: begin
        shift_out = status;
        status_reads += bytes == 1;
      end
      8'h9F: shift_out = bytes <= 3 ? IDENTITY[23 - 8 * (bytes - 1) -: 8] : 8'hFF;
      8'h03: begin
        if (bytes >= 4) begin
          shift_out = byte_at(int'(address) + bytes - 4);
          data_reads += bytes == 4;
        end
      end
      default: shift_out = 8'hFF;
    endcase
  endtask

  always @(posedge csn) begin
    int unsigned base;
    select_times.push_back(selected_at);
    release_times.push_back($realtime);
    if (bytes > 0 && !busy()) begin
      case (instruction)
        8'h06: begin
          if (bits != 8)
            fault(ragged, $sformatf("write enable of %0d bits", bits));
          else if (!refuse_write_enable)
            status[1] = 1'b1;
        end
        8'h04: status[1] = 1'b0;
        8'h02: begin
          if (bits % 8 != 0 || bytes < 5) begin
            fault(ragged, $sformatf("page program of %0d bits", bits));
          end else if (!status[1]) begin
            fault(refused, "page program without write enable");
          end else begin
            base = (int'(address) & ~32'hFF) % SIZE;
            for (int i = 0; i < 256; i++)
              if (page_written[i])
                memory[base + i] = byte_at(base + i) & page[i];
            page_programs++;
            start_busy(page_time);
          end
        end
        8'h20, 8'hD8: begin
          if (bits != 32) begin
            fault(ragged, $sformatf("erase of %0d bits", bits));
          end else if (!status[1]) begin
            fault(refused, "erase without write enable");
          end else begin
            base = (int'(address) & (instruction == 8'h20 ? ~32'hFFF : ~32'hFFFF)) % SIZE;
            for (int i = 0; i < (instruction == 8'h20 ? 4096 : 65536); i++)
              if (memory.exists(base + i))
                memory.delete(base + i);
            erases++;
            start_busy(instruction == 8'h20 ? sector_time : block_time);
          end
        end
        8'h05, 8'h03, 8'h9F: ;
        default: fault(unknown, $sformatf("instruction %02xh", instruction));
      endcase
    end
  end

endmodule
