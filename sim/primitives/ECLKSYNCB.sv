// the model keeps every pin and parameter of the device cell, used or not
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  // stop takes effect while the clock is low, so no pulse is cut short
  reg stopped = 1'b0;

  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI && !stopped;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
