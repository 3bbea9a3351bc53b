// the model keeps every pin and parameter of the device cell, used or not
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  // the enable is taken while the clock is low
  reg enabled = 1'b1;

  always @(negedge CLKI)
    enabled <= CE;

  assign CLKO = CLKI && enabled;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
