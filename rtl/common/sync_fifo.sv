module sync_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  wr_en,
  output logic                  full,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_en,
  output logic                  empty,
  output logic [DEPTH_LOG2:0]   level
);

  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] fetch_pointer;
  logic                out_valid;
  logic                stored_empty;
  logic                fetch;

  // the ram output register is the head stage
  assign stored_empty = write_pointer == fetch_pointer;
  assign fetch = !stored_empty && (!out_valid || rd_en);
  assign full = rst || (write_pointer[DEPTH_LOG2-1:0] == fetch_pointer[DEPTH_LOG2-1:0]
                        && write_pointer[DEPTH_LOG2] != fetch_pointer[DEPTH_LOG2]);
  assign empty = !out_valid;
  assign level = write_pointer - fetch_pointer + {{DEPTH_LOG2{1'b0}}, out_valid};

  sdp_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) storage (
    .wr_clk(clk), .wr_en(wr_en && !full), .wr_addr(write_pointer[DEPTH_LOG2-1:0]), .wr_data(wr_data),
    .rd_clk(clk), .rd_en(fetch), .rd_addr(fetch_pointer[DEPTH_LOG2-1:0]), .rd_data(rd_data));

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      out_valid <= 1'b0;
    end else begin
      if (wr_en && !full)
        write_pointer <= write_pointer + 1'b1;
      if (fetch)
        fetch_pointer <= fetch_pointer + 1'b1;
      if (fetch)
        out_valid <= 1'b1;
      else if (rd_en)
        out_valid <= 1'b0;
    end

endmodule
