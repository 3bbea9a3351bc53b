// the model keeps every pin and parameter of the device cell, used or not
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX = 1'b0
);

  // divide by counting half periods of the input
  localparam integer HALVES = DIV == "3.5" ? 7 : DIV == "4.0" ? 8 : DIV == "5.0" ? 10 : 4;
  localparam integer HIGH_HALVES = (HALVES + 1) / 2;

  integer step = 0;
  reg slip_pending = 1'b0;
  reg armed = 1'b1;

  // each rising edge on ALIGNWD holds the output for one extra half period
  always @(CLKI, RST) begin
    if (RST) begin
      step = 0;
      slip_pending = 1'b0;
      armed = 1'b1;
      CDIVX <= 1'b0;
    end else begin
      if (!ALIGNWD)
        armed = 1'b1;
      else if (armed) begin
        armed = 1'b0;
        slip_pending = 1'b1;
      end
      if (slip_pending && step == 0) begin
        slip_pending = 1'b0;
      end else begin
        step = (step + 1) % HALVES;
        CDIVX <= #1ps (step < HIGH_HALVES);
      end
    end
  end

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
