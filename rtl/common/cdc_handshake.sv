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
  localparam int GROUP = 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic              request = 1'b0;
  logic              acknowledge = 1'b0;
  logic              acknowledge_src;
  logic              request_dst;
  logic              pending;
  logic              taking;
  logic              taking_late;
  logic              take;
  logic              take_copy;
  logic              outstanding;
  logic [WIDTH-1:0]  next_value;
  logic [WIDTH-1:0]  held;
  logic [GROUPS-1:0] held_load;

  sync_bit ack_sync (.clk(src_clk), .d(acknowledge), .q(acknowledge_src));
  sync_bit req_sync (.clk(dst_clk), .d(request), .q(request_dst));

  // source side
  // Every value is registered in next_value first, and held is written from
  // it two cycles after the take, by one enable copy per group of eight bits
  // fed from a single registered take. pending is cleared by the registered
  // take and the busy flag beside it is registered too, so that no path from
  // pending back to itself runs through logic that the enable copies or the
  // request pull towards the destination.
  logic busy_late = 1'b0;

  assign outstanding = request != acknowledge_src;
  assign take = !src_rst && !outstanding && pending && !taking;
  assign src_busy = pending || busy_late;

  always_ff @(posedge src_clk)
    if (src_load)
      next_value <= src_data;

  // a value loaded in the take cycle or the one after rides along with it,
  // one loaded a cycle later is sampled by held at the same edge only as the
  // old value, so it waits
  always_ff @(posedge src_clk) begin
    busy_late <= take || taking || taking_late || outstanding;
    if (src_rst) begin
      pending <= 1'b0;
      taking <= 1'b0;
      taking_late <= 1'b0;
    end else begin
      taking <= take;
      taking_late <= taking;
      if (taking_late)
        request <= ~request;
      if (taking)
        pending <= 1'b0;
      else if (src_load)
        pending <= 1'b1;
    end
  end

  strobe_copy take_register (.clk(src_clk), .d(take), .q(take_copy));

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP;
    localparam int HIGH = LOW + GROUP > WIDTH ? WIDTH - 1 : LOW + GROUP - 1;

    strobe_copy load_copy (.clk(src_clk), .d(take_copy), .q(held_load[g]));

    always_ff @(posedge src_clk)
      if (held_load[g])
        held[HIGH:LOW] <= next_value[HIGH:LOW];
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
