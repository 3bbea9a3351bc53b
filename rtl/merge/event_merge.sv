`default_nettype none

module event_merge #(
  parameter int POP_GAP = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  dpp_pkg::stream_t in_head    [dpp_pkg::MERGE_INPUTS],
  input  logic             in_valid   [dpp_pkg::MERGE_INPUTS],
  output logic             in_pop     [dpp_pkg::MERGE_INPUTS],
  output logic             in_ready   [dpp_pkg::MERGE_INPUTS],
  input  dpp_pkg::ts_t     in_horizon [dpp_pkg::MERGE_INPUTS],
  output dpp_pkg::stream_t out,
  output logic             out_valid,
  input  logic             out_ready,
  output dpp_pkg::ts_t     out_horizon
);

  import dpp_pkg::*;

  localparam int LEAVES = CHANNELS;
  localparam int NODES  = 2 * LEAVES - 1;
  localparam int GAP_BITS = $clog2(POP_GAP + 1);

  // channel heads sit at 15..30 of a heap, and its node 0 meets the marker
  // input at the root
  logic    node_item [NODES];
  stream_t node_head [NODES];
  logic    node_take [NODES];

  logic    marker_item;
  stream_t marker_head;
  logic    marker_take;

  logic    leaf_item [MERGE_INPUTS];
  stream_t leaf_head [MERGE_INPUTS];
  logic    leaf_take [MERGE_INPUTS];

  // leaf registers
  for (genvar i = 0; i < MERGE_INPUTS; i++) begin : leaf
    logic [GAP_BITS-1:0] holdoff;
    logic                free;
    logic                held;
    stream_t             head;
    stream_t             bound;
    stream_t             stored;

    assign head = in_head[i];
    assign leaf_item[i] = held;
    assign leaf_head[i] = stored;
    assign in_pop[i] = in_valid[i] && !held && !rst;

    // in_pop from registers only, for a source that ands it with its own
    // valid, so that no path goes to the merge and back in one cycle
    assign in_ready[i] = !held && !rst;
    assign free = !held || leaf_take[i];

    // the horizon only covers items not yet visible, so a waiting head is the
    // bound while it is there. after a pop the fifo may show empty for a while
    // although it is not, so the bound stays at the popped timestamp until the
    // next head is due.
    always_comb begin
      bound = stored;
      bound.marker = 1'b1;
      bound.source = '0;
      if (in_valid[i])
        bound.ev.ts = head.ev.ts;
      else if (holdoff == 0)
        bound.ev.ts = in_horizon[i];
    end

    always_ff @(posedge clk) begin
      if (free)
        stored <= in_pop[i] ? head : bound;

      if (rst) begin
        held <= 1'b0;
        holdoff <= '0;
        stored.ev.ts <= '0;
        stored.marker <= 1'b1;
        stored.source <= '0;
      end else begin
        if (free)
          held <= in_pop[i];
        if (in_pop[i])
          holdoff <= GAP_BITS'(POP_GAP);
        else if (holdoff != 0)
          holdoff <= holdoff - 1'b1;
      end
    end
  end

  for (genvar i = 0; i < LEAVES; i++) begin : leaf_map
    assign node_item[LEAVES - 1 + i] = leaf_item[i];
    assign node_head[LEAVES - 1 + i] = leaf_head[i];
    assign leaf_take[i] = node_take[LEAVES - 1 + i];
  end

  assign marker_item = leaf_item[MARKER_INPUT];
  assign marker_head = leaf_head[MARKER_INPUT];
  assign leaf_take[MARKER_INPUT] = marker_take;

  // channel tree
  for (genvar n = 0; n < LEAVES - 1; n++) begin : tree
    merge_node node (
      .clk(clk), .rst(rst),
      .left_item(node_item[2*n+1]), .left(node_head[2*n+1]), .take_left(node_take[2*n+1]),
      .right_item(node_item[2*n+2]), .right(node_head[2*n+2]), .take_right(node_take[2*n+2]),
      .head_item(node_item[n]), .head(node_head[n]), .take(node_take[n]));
  end

  // root
  logic root_item;
  logic root_take;

  merge_node root (
    .clk(clk), .rst(rst),
    .left_item(marker_item), .left(marker_head), .take_left(marker_take),
    .right_item(node_item[0]), .right(node_head[0]), .take_right(node_take[0]),
    .head_item(root_item), .head(out), .take(root_take));

  assign out_valid = root_item;
  assign root_take = out_ready && root_item;

  // stream time lags the root by one cycle and never steps back
  always_ff @(posedge clk)
    if (rst)
      out_horizon <= '0;
    else if (out.ev.ts > out_horizon)
      out_horizon <= out.ev.ts;

`ifndef SYNTHESIS
  ts_t last_out;
  logic last_out_valid;

  always_ff @(posedge clk)
    if (rst) begin
      last_out_valid <= 1'b0;
    end else if (root_take) begin
      assert (!last_out_valid || out.ev.ts >= last_out)
        else $error("merge output went back in time");
      last_out <= out.ev.ts;
      last_out_valid <= 1'b1;
    end
`endif

endmodule
