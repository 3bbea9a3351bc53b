`default_nettype none

// the memory and multiplier shapes of the design, synthesized alone so that
// their netlist can be compared with this source
module memory_cases (
  input  wire         clk,
  input  wire         clk_other,
  input  wire  [1:0]  write,
  input  wire  [10:0] write_address,
  input  wire  [71:0] write_data,
  input  wire  [10:0] read_address,
  input  wire  [10:0] port_b_address,
  output logic [15:0] histogram,
  output logic [35:0] words,
  output logic [71:0] records,
  output logic [14:0] line_a,
  output logic [14:0] line_b,
  output logic [35:0] product_signed,
  output logic [35:0] product_unsigned
);

  sdp_ram #(.WIDTH(16), .DEPTH_LOG2(11)) histogram_ram (
    .wr_clk(clk), .wr_en(write[0]), .wr_addr(write_address), .wr_data(write_data[15:0]),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(read_address), .rd_data(histogram));

  sdp_ram #(.WIDTH(36), .DEPTH_LOG2(9)) words_ram (
    .wr_clk(clk), .wr_en(write[0]), .wr_addr(write_address[8:0]), .wr_data(write_data[35:0]),
    .rd_clk(clk_other), .rd_en(1'b1), .rd_addr(read_address[8:0]), .rd_data(words));

  sdp_ram #(.WIDTH(72), .DEPTH_LOG2(8)) records_ram (
    .wr_clk(clk), .wr_en(write[0]), .wr_addr(write_address[7:0]), .wr_data(write_data),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(read_address[7:0]), .rd_data(records));

  // two ports as in the filter delay lines: A writes or reads, B reads and writes
  (* no_rw_check *) logic [14:0] line [1024];

  always_ff @(posedge clk)
    if (write[0]) line[write_address[9:0]] <= write_data[14:0];
    else          line_a <= line[write_address[9:0]];

  always_ff @(posedge clk) begin
    if (write[1]) line[port_b_address[9:0]] <= write_data[29:15];
    line_b <= line[port_b_address[9:0]];
  end

  assign product_signed = 36'($signed(write_data[17:0]) * $signed(write_data[35:18]));
  assign product_unsigned = 36'(write_data[53:36] * write_data[71:54]);

endmodule

`default_nettype wire
