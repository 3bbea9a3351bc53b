`timescale 1ns / 1ps

// the bench runs without timing, so the cells pass their input straight through
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output wire Z,
  output wire CFLAG
);

  assign Z = A;
  assign CFLAG = 1'b0;

endmodule
