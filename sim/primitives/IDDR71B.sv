// the model keeps every pin and parameter of the device cell, used or not
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module IDDR71B #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q6 = 1'b0,
  output reg  Q5 = 1'b0,
  output reg  Q4 = 1'b0,
  output reg  Q3 = 1'b0,
  output reg  Q2 = 1'b0,
  output reg  Q1 = 1'b0,
  output reg  Q0 = 1'b0
);

  // Bits are taken on both edges of the edge clock, the newest in bit 0. The
  // word boundary follows SCLK, so ALIGNWD acts through CLKDIVF only.
  reg [6:0] shift = 7'd0;

  always @(ECLK)
    shift = {shift[5:0], D};

  // Q0 is the earliest bit of the word
  always @(posedge SCLK or posedge RST)
    if (RST)
      {Q0, Q1, Q2, Q3, Q4, Q5, Q6} <= 7'd0;
    else
      {Q0, Q1, Q2, Q3, Q4, Q5, Q6} <= shift;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
