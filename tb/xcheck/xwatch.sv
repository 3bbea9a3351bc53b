`timescale 1ns / 1ps

// counts unknown samples of one signal on the falling edge of its clock,
// from the first release of its domain reset to the end of the run
module xwatch #(
  parameter int    WIDTH = 1,
  parameter string NAME = "",
  parameter bit    ALLOW_Z = 1'b0,
  parameter int    INDEX = -1
) (
  input wire             clk,
  input wire             rst,
  input wire [WIDTH-1:0] value
);

  bit          released = 1'b0;
  int unsigned samples = 0;
  int unsigned unknown = 0;
  realtime     first_unknown = 0;
  logic [WIDTH-1:0] first_value;

  function automatic bit is_unknown(input logic [WIDTH-1:0] bits);
    for (int i = 0; i < WIDTH; i++)
      if (bits[i] === 1'bx || (bits[i] === 1'bz && !ALLOW_Z))
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (rst === 1'b0)
      released = 1'b1;
    if (released) begin
      samples++;
      if (is_unknown(value)) begin
        if (unknown == 0) begin
          first_unknown = $realtime;
          first_value = value;
        end
        unknown++;
      end
    end
  end

  string label = "";

  initial
    if (INDEX < 0) label = NAME; else $sformat(label, "%s %0d", NAME, INDEX);

  always @(tb_xcheck.finish_run)
    if (samples > 0 && unknown == 0) begin
      tb_xcheck.passed++;
      $display("pass  %s known in all %0d samples", label, samples);
    end else if (samples == 0) begin
      tb_xcheck.failed++;
      $display("FAIL  %s never sampled out of reset", label);
    end else begin
      tb_xcheck.failed++;
      $display("FAIL  %s unknown in %0d of %0d samples, first %b at %0.1f ns", label, unknown, samples,
               first_value, first_unknown);
    end

endmodule
