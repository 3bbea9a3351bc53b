// fabric stand-ins for the ddr cells, which nextpnr places only at real pads
// and so cannot take out of context; the falling-edge flop makes the receive
// half-cycle path visible to the timer

module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic falling;

  always_ff @(negedge SCLK)
    falling <= D;

  always_ff @(posedge SCLK)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= D;
      Q1 <= falling;
    end

endmodule

module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  always_ff @(posedge SCLK)
    Q <= RST ? 1'b0 : D0 ^ D1;

endmodule

// the global buffer is left to nextpnr's own clock promotion out of context
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI && CE;

endmodule
