module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // toggles carry no reset, so a reset on either side never fakes a pulse
  logic src_toggle = 1'b0;
  logic dst_toggle;
  logic dst_seen = 1'b0;

  always_ff @(posedge src_clk)
    if (src_pulse && !src_rst)
      src_toggle <= ~src_toggle;

  sync_bit sync (.clk(dst_clk), .d(src_toggle), .q(dst_toggle));

  always_ff @(posedge dst_clk)
    dst_seen <= dst_toggle;

  assign dst_pulse = (dst_toggle != dst_seen) && !dst_rst;

endmodule
