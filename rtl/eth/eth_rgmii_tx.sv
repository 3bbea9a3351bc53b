`default_nettype none

module eth_rgmii_tx (
  input  logic       clk_tx,
  input  logic [7:0] tx_byte,
  input  logic       tx_en,
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd
);

  // the clock leaves edge aligned with the data, the phy is assumed to add
  // the 2 ns transmit delay
  ODDRX1F clock_ddr (.SCLK(clk_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F data_ddr (.SCLK(clk_tx), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[i + 4]), .Q(eth_txd[i]));
  end

  // transmit error is never driven, so both halves carry the enable
  ODDRX1F ctl_ddr (.SCLK(clk_tx), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(eth_tx_ctl));

endmodule

`default_nettype wire
