`timescale 1ns / 1ps

// yosys $_TBUF_ cell, renamed in the netlist
module tristate_model (
  input  wire A,
  input  wire E,
  output wire Y
);

  assign Y = E ? A : 1'bz;

endmodule
