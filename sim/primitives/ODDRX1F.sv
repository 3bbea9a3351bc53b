// the model keeps every pin and parameter of the device cell, used or not
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  // D0 leaves while SCLK is high, D1 while it is low
  reg first = 1'b0;
  reg second = 1'b0;
  reg second_late = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST)
      {first, second} <= 2'b00;
    else
      {first, second} <= {D0, D1};

  always @(negedge SCLK or posedge RST)
    if (RST)
      second_late <= 1'b0;
    else
      second_late <= second;

  assign Q = SCLK ? first : second_late;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
