// the model keeps every pin and parameter of the device cell, used or not
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module USRMCLK (
  input wire USRMCLKI,
  input wire USRMCLKTS
);

  // the configuration clock pin is not visible to a testbench, so the
  // driven value is kept here for probing
  wire pin = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
