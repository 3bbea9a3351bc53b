`timescale 1ns/1ps

// SPI NOR flash in mode 0 with the instructions of the flash engine, a
// status register and program and erase times scaled down for simulation
module spi_flash #(
  parameter realtime PROGRAM_TIME = 20_000.0,
  parameter realtime ERASE_4K_TIME = 40_000.0,
  parameter realtime ERASE_64K_TIME = 60_000.0
) (
  input  logic sclk,
  input  logic csn,
  input  logic mosi,
  output logic miso
);

  logic [7:0] memory [int];
  logic       write_in_progress = 1'b0;
  logic       write_enabled = 1'b0;
  logic [7:0] protect_bits = 8'h00;
  bit         write_protected = 1'b0;
  bit         stuck_busy = 1'b0;

  int programs = 0;
  int erases_4k = 0;
  int erases_64k = 0;
  int ignored = 0;
  int violations = 0;
  int instructions = 0;
  logic [7:0] instruction_log [$];
  string last_violation = "";
  realtime period_min = 1.0e9;
  realtime deselect_min = 1.0e9;

  logic [7:0]  shift_in;
  logic [7:0]  shift_out;
  logic [7:0]  next_out;
  int          bits;
  logic [7:0]  instruction;
  logic [23:0] address;
  logic [7:0]  page [256];
  int          page_bytes;
  realtime     last_rise = -1.0;
  realtime     deselected = -1.0;

  assign miso = csn ? 1'b1 : shift_out[7];

  function automatic logic [7:0] status();
    return {protect_bits[7:2], write_enabled, write_in_progress};
  endfunction

  function automatic logic [7:0] read_byte(input int at);
    return memory.exists(at) ? memory[at] : 8'hFF;
  endfunction

  function automatic void violation(input string text);
    violations++;
    last_violation = text;
    $display("flash model: %s at %0t", text, $realtime);
  endfunction

  // program and erase time
  event    busy_start;
  realtime busy_length;

  task automatic busy_for(input realtime length);
    write_in_progress = 1'b1;
    busy_length = length;
    -> busy_start;
  endtask

  always begin
    @(busy_start);
    #(busy_length);
    if (!stuck_busy) begin
      write_in_progress = 1'b0;
      write_enabled = 1'b0;
    end
  end

  always @(negedge csn) begin
    bits = 0;
    page_bytes = 0;
    shift_out = 8'hFF;
    next_out = 8'hFF;
    if (deselected >= 0.0 && $realtime - deselected < deselect_min)
      deselect_min = $realtime - deselected;
  end

  always @(posedge sclk)
    if (!csn) begin
      if (last_rise >= 0.0 && $realtime - last_rise < period_min && bits % 8 != 0)
        period_min = $realtime - last_rise;
      last_rise = $realtime;
      shift_in = {shift_in[6:0], mosi};
      bits++;
      if (bits % 8 == 0)
        take_byte(bits / 8 - 1, shift_in);
    end

  always @(negedge sclk)
    if (!csn)
      shift_out = bits % 8 == 0 ? next_out : {shift_out[6:0], 1'b1};

  task automatic take_byte(input int index, input logic [7:0] value);
    if (index == 0) begin
      instruction = value;
      instructions++;
      instruction_log.push_back(value);
      if (write_in_progress && value != 8'h05)
        violation($sformatf("instruction %02x while busy", value));
    end else if (index <= 3) begin
      address = {address[15:0], value};
    end else if (instruction == 8'h02) begin
      page[page_bytes % 256] = value;
      page_bytes++;
    end

    // what the flash sends in the next byte
    unique case (instruction)
      8'h05:   next_out = status();
      8'h03:   next_out = index >= 3 ? read_byte(int'(address) + index - 3) : 8'hFF;
      default: next_out = 8'hFF;
    endcase
  endtask

  always @(posedge csn) begin
    deselected = $realtime;
    if (bits % 8 != 0 && bits > 0)
      violation($sformatf("chip select released after %0d bits", bits));
    else if (bits > 0 && !write_in_progress)
      unique case (instruction)
        8'h06:
          if (bits == 8 && !write_protected)
            write_enabled = 1'b1;
        8'h02:
          if (!write_enabled || bits < 40) begin
            ignored++;
          end else begin
            // a page program wraps within its page
            for (int i = 0; i < page_bytes && i < 256; i++) begin
              int at;
              at = {address[23:8], 8'(address[7:0] + i)};
              memory[at] = read_byte(at) & page[i];
            end
            programs++;
            busy_for(PROGRAM_TIME);
          end
        8'h20, 8'hD8:
          if (!write_enabled || bits != 32) begin
            ignored++;
          end else begin
            int size;
            int first;
            size = instruction == 8'h20 ? 4096 : 65536;
            first = int'(address) & ~(size - 1);
            for (int at = first; at < first + size; at++)
              if (memory.exists(at))
                memory.delete(at);
            if (instruction == 8'h20) begin
              erases_4k++;
              busy_for(ERASE_4K_TIME);
            end else begin
              erases_64k++;
              busy_for(ERASE_64K_TIME);
            end
          end
        default: ;
      endcase
  end

endmodule
