// the model keeps every pin and parameter of the device cell, used or not
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z = 1'b0,
  output wire CFLAG
);

  // 128 taps of 25 ps
  integer tap = DEL_VALUE;

  always @(negedge LOADN or posedge MOVE)
    if (!LOADN)
      tap <= DEL_VALUE;
    else if (!DIRECTION && tap < 127)
      tap <= tap + 1;
    else if (DIRECTION && tap > 0)
      tap <= tap - 1;

  assign CFLAG = (!DIRECTION && tap == 127) || (DIRECTION && tap == 0);

  always @(A)
    Z <= #(tap * 25ps) A;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
