// the model keeps every pin and parameter of the device cell, used or not
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP = 1'b0,
  output reg  CLKOS = 1'b0,
  output reg  CLKOS2 = 1'b0,
  output reg  CLKOS3 = 1'b0,
  output reg  LOCK = 1'b0,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // only the CLKOP feedback path is modelled
  localparam integer FEEDBACK_DIV = CLKFB_DIV * CLKOP_DIV;

  real input_period = 0.0;
  real last_edge = 0.0;
  integer stable_edges = 0;
  reg running = 1'b0;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  // reference period and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable_edges = 0;
      running = 1'b0;
      LOCK = 1'b0;
    end else begin
      if (last_edge > 0.0 && ($realtime - last_edge) > 0.0) begin
        if (input_period > 0.0 && ($realtime - last_edge) > 0.999 * input_period
            && ($realtime - last_edge) < 1.001 * input_period)
          stable_edges = stable_edges + 1;
        else
          stable_edges = 0;
        input_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (stable_edges == 8)
        running = 1'b1;
      if (stable_edges == 16)
        LOCK = 1'b1;
    end
  end

  // the reference stopping drops lock
  always begin
    #1ns;
    if (running && input_period > 0.0 && ($realtime - last_edge) > 4.0 * input_period) begin
      running = 1'b0;
      LOCK = 1'b0;
      stable_edges = 0;
    end
  end

  function automatic real vco_period();
    return input_period * CLKI_DIV / FEEDBACK_DIV;
  endfunction

  // outputs are placed against CLKOP, which the feedback aligns with CLKI
  function automatic real phase_delay(input integer divider, input integer coarse, input integer fine);
    real steps;
    steps = (coarse - CLKOP_CPHASE) + (fine - CLKOP_FPHASE) / 8.0;
    while (steps < 0.0)
      steps = steps + divider;
    while (steps >= divider)
      steps = steps - divider;
    return steps * vco_period();
  endfunction

  always begin
    wait (running);
    #(phase_delay(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
    while (running) begin
      CLKOP = ENCLKOP || CLKOP_ENABLE == "ENABLED";
      #(vco_period() * CLKOP_DIV / 2.0);
      CLKOP = 1'b0;
      #(vco_period() * CLKOP_DIV / 2.0);
    end
  end

  always begin
    wait (running);
    #(phase_delay(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
    while (running) begin
      CLKOS = ENCLKOS || CLKOS_ENABLE == "ENABLED";
      #(vco_period() * CLKOS_DIV / 2.0);
      CLKOS = 1'b0;
      #(vco_period() * CLKOS_DIV / 2.0);
    end
  end

  always begin
    wait (running);
    #(phase_delay(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
    while (running) begin
      CLKOS2 = ENCLKOS2 || CLKOS2_ENABLE == "ENABLED";
      #(vco_period() * CLKOS2_DIV / 2.0);
      CLKOS2 = 1'b0;
      #(vco_period() * CLKOS2_DIV / 2.0);
    end
  end

  always begin
    wait (running);
    #(phase_delay(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
    while (running) begin
      CLKOS3 = ENCLKOS3 || CLKOS3_ENABLE == "ENABLED";
      #(vco_period() * CLKOS3_DIV / 2.0);
      CLKOS3 = 1'b0;
      #(vco_period() * CLKOS3_DIV / 2.0);
    end
  end

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
