`default_nettype none

module eth_rgmii_rx (
  input  logic       eth_rxc,
  input  logic       eth_rx_ctl,
  input  logic [3:0] eth_rxd,
  input  logic       delay_loadn,
  input  logic       delay_move,
  input  logic       delay_direction,
  output logic       clk_rx,
  output logic [7:0] rx_byte,
  output logic       rx_dv,
  output logic       rx_er,
  output logic       rx_preamble,
  output logic       rx_sfd
);

  // the phy is assumed to add the 2 ns receive clock delay, so the pins are
  // captured directly on both edges of the buffered receive clock
  DCCA rx_clock_buffer (.CLKI(eth_rxc), .CE(1'b1), .CLKO(clk_rx));

  logic [3:0] delayed_data;
  logic       delayed_ctl;
  logic [3:0] rise_data;
  logic [3:0] fall_data;
  logic       rise_ctl;
  logic       fall_ctl;

  // the delay cells are set from proc and hold still between register writes
  for (genvar i = 0; i < 4; i++) begin : g_data
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) data_delay (
      .A(eth_rxd[i]), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
      .Z(delayed_data[i]), .CFLAG());

    IDDRX1F data_ddr (.D(delayed_data[i]), .SCLK(clk_rx), .RST(1'b0), .Q0(rise_data[i]), .Q1(fall_data[i]));
  end

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) ctl_delay (
    .A(eth_rx_ctl), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(delayed_ctl), .CFLAG());

  IDDRX1F ctl_ddr (.D(delayed_ctl), .SCLK(clk_rx), .RST(1'b0), .Q0(rise_ctl), .Q1(fall_ctl));

  // the falling edge carries data valid xor receive error; the preamble
  // and delimiter bytes are flagged here to spare the byte's fanout
  always_ff @(posedge clk_rx) begin
    rx_byte <= {fall_data, rise_data};
    rx_dv <= rise_ctl;
    rx_er <= rise_ctl ^ fall_ctl;
    rx_preamble <= {fall_data, rise_data} == 8'h55;
    rx_sfd <= {fall_data, rise_data} == 8'hD5;
  end

endmodule

`default_nettype wire
