module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic [WIDTH-1:0]    wr_data,
  input  logic                wr_en,
  output logic                wr_full,
  output logic [DEPTH_LOG2:0] wr_level,
  input  logic                rd_clk,
  input  logic                rd_rst,
  output logic [WIDTH-1:0]    rd_data,
  input  logic                rd_en,
  output logic                rd_empty,
  output logic [DEPTH_LOG2:0] rd_level
);

  localparam int A = DEPTH_LOG2;

  function automatic logic [A:0] to_gray(input logic [A:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [A:0] from_gray(input logic [A:0] value);
    logic [A:0] result;
    result[A] = value[A];
    for (int i = A - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // reset of either side empties the fifo and holds both sides; the read
  // side always leaves reset after the write side, so it never sees a stale
  // write pointer
  logic wr_hold;
  logic rd_hold;

  reset_sync wr_reset (.clk(wr_clk), .rst_in(wr_rst || rd_rst), .rst_out(wr_hold));
  reset_sync rd_reset (.clk(rd_clk), .rst_in(rd_rst || wr_hold), .rst_out(rd_hold));

  logic [A:0] wr_bin;
  logic [A:0] wr_gray;
  logic [A:0] rd_bin;
  logic [A:0] rd_gray;

  // write side
  logic [A:0] rd_gray_wr;
  logic [A:0] rd_bin_wr;

  for (genvar i = 0; i <= A; i++) begin : g_rd_to_wr
    sync_bit sync (.clk(wr_clk), .d(rd_gray[i]), .q(rd_gray_wr[i]));
  end

  assign wr_full = wr_hold || (wr_gray == {~rd_gray_wr[A:A-1], rd_gray_wr[A-2:0]});
  assign wr_level = wr_bin - rd_bin_wr;

  // the gray decode is a chain through every bit, so the levels take the
  // decoded pointer a cycle late; the write level then errs high and the
  // read level low, the safe side for both
  always_ff @(posedge wr_clk or posedge wr_hold)
    if (wr_hold) begin
      wr_bin <= '0;
      wr_gray <= '0;
      rd_bin_wr <= '0;
    end else begin
      rd_bin_wr <= from_gray(rd_gray_wr);
      if (wr_en && !wr_full) begin
        wr_bin <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
    end

  // read side, ram output register is the head stage
  logic [A:0] wr_gray_rd;
  logic       out_valid;
  logic       fetch;

  for (genvar i = 0; i <= A; i++) begin : g_wr_to_rd
    sync_bit sync (.clk(rd_clk), .d(wr_gray[i]), .q(wr_gray_rd[i]));
  end

  logic [A:0] wr_bin_rd;

  assign fetch = !rd_hold && (rd_gray != wr_gray_rd) && (!out_valid || rd_en);
  assign rd_empty = !out_valid;
  assign rd_level = wr_bin_rd - rd_bin + {{A{1'b0}}, out_valid};

  always_ff @(posedge rd_clk or posedge rd_hold)
    if (rd_hold) begin
      rd_bin <= '0;
      rd_gray <= '0;
      out_valid <= 1'b0;
      wr_bin_rd <= '0;
    end else begin
      wr_bin_rd <= from_gray(wr_gray_rd);
      if (fetch) begin
        rd_bin <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
      if (fetch)
        out_valid <= 1'b1;
      else if (rd_en)
        out_valid <= 1'b0;
    end

  sdp_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(A)) storage (
    .wr_clk(wr_clk), .wr_en(wr_en && !wr_full), .wr_addr(wr_bin[A-1:0]), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_en(fetch), .rd_addr(rd_bin[A-1:0]), .rd_data(rd_data));

endmodule
