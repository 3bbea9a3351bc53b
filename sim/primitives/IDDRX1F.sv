// the model keeps every pin and parameter of the device cell, used or not
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0 = 1'b0,
  output reg  Q1 = 1'b0
);

  reg rising = 1'b0;
  reg falling = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST)
      rising <= 1'b0;
    else
      rising <= D;

  always @(negedge SCLK or posedge RST)
    if (RST)
      falling <= 1'b0;
    else
      falling <= D;

  // Q0 is the bit taken on the rising edge, Q1 the one after it
  always @(posedge SCLK or posedge RST)
    if (RST)
      {Q0, Q1} <= 2'b00;
    else
      {Q0, Q1} <= {rising, falling};

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
