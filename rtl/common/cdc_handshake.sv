module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_load,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid
);

  // request and acknowledge toggles carry no reset: a reset of one side
  // alone can drop a value that was not yet sent, but never fakes one
  logic             request = 1'b0;
  logic             acknowledge = 1'b0;
  logic             acknowledge_src;
  logic             request_dst;
  logic             pending;
  logic [WIDTH-1:0] next_value;
  logic [WIDTH-1:0] held;

  sync_bit ack_sync (.clk(src_clk), .d(acknowledge), .q(acknowledge_src));
  sync_bit req_sync (.clk(dst_clk), .d(request), .q(request_dst));

  // source side
  assign src_busy = (request != acknowledge_src) || pending;

  always_ff @(posedge src_clk)
    if (src_rst) begin
      pending <= 1'b0;
    end else if (request != acknowledge_src) begin
      if (src_load) begin
        next_value <= src_data;
        pending <= 1'b1;
      end
    end else if (src_load) begin
      held <= src_data;
      request <= ~request;
      pending <= 1'b0;
    end else if (pending) begin
      held <= next_value;
      request <= ~request;
      pending <= 1'b0;
    end

  // destination side
  always_ff @(posedge dst_clk) begin
    dst_valid <= 1'b0;
    if (!dst_rst && request_dst != acknowledge) begin
      dst_data <= held;
      acknowledge <= request_dst;
      dst_valid <= 1'b1;
    end
  end

endmodule
