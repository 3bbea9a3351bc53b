module roi_counts
  import dpp_pkg::*;
#(
  parameter int COUNT_BITS = ROI_BITS
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clearing,
  input  logic [6:0]  clear_address,

  input  roi_write_t  roi_write,

  output logic        room,
  input  logic        hit,
  input  logic [3:0]  hit_channel,
  input  logic [10:0] hit_bin,
  input  logic        hit_bank,

  input  logic        drain,
  input  logic [3:0]  drain_channel,
  input  logic        drain_bank,
  output logic [63:0] drain_word,
  output logic        drain_valid
);

  localparam int STEPS = ROIS / 2;
  localparam int LAST = 4;

  typedef struct packed {
    logic        valid;
    logic        clear;
    logic        bank;
    logic [3:0]  channel;
    logic [1:0]  step;
    logic [10:0] bin;
  } op_t;

  // bounds, even regions in one memory and odd ones in the other
  roi_write_t bounds_write;
  roi_t       bounds_q [2];
  op_t        op [LAST + 1];

  always_ff @(posedge clk)
    bounds_write <= roi_write;

  for (genvar half = 0; half < 2; half++) begin : g_bounds
    sdp_block_ram #(.WIDTH($bits(roi_t)), .DEPTH_LOG2(6)) bounds (
      .clk(clk),
      .wr_en(bounds_write.valid && bounds_write.roi[0] == half[0]),
      .wr_addr({bounds_write.channel, bounds_write.roi[2:1]}),
      .wr_data(bounds_write.bounds),
      .rd_en(1'b1),
      .rd_addr({op[0].channel, op[0].step}),
      .rd_data(bounds_q[half]));
  end

  // item register, one event or one drain, each issued as four steps of two regions
  logic take;
  logic drain_wanted;
  logic drain_wanted_next;
  logic load_drain;
  logic load_hit;

  assign take = !op[0].valid || op[0].step == 2'(STEPS - 1);
  assign load_drain = take && drain_wanted;
  assign load_hit = take && hit && !drain_wanted;
  assign drain_wanted_next = drain || drain_wanted && !take;

  always_ff @(posedge clk) begin
    if (load_drain) begin
      op[0].clear <= 1'b1;
      op[0].bank <= drain_bank;
      op[0].channel <= drain_channel;
    end else if (load_hit) begin
      op[0].clear <= 1'b0;
      op[0].bank <= hit_bank;
      op[0].channel <= hit_channel;
      op[0].bin <= hit_bin;
    end
    if (take)
      op[0].step <= '0;
    else
      op[0].step <= op[0].step + 1'b1;

    // the room of the next cycle, low while a drain waits so that it goes first
    room <= (take ? !(load_drain || load_hit) : op[0].step == 2'(STEPS - 2)) && !drain_wanted_next;

    if (rst) begin
      op[0].valid <= 1'b0;
      drain_wanted <= 1'b0;
      room <= 1'b0;
    end else begin
      op[0].valid <= load_drain || load_hit || !take;
      drain_wanted <= drain_wanted_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s <= LAST; s++)
      op[s] <= op[s - 1];
    if (rst)
      for (int s = 1; s <= LAST; s++)
        op[s].valid <= 1'b0;
  end

  // bounds arrive in stage 1, counts in stage 2, and the sums are written from stage 4. a step
  // reads its word four cycles after the same step of the item ahead, which is one cycle after
  // that write, so no forwarding is needed.
  logic [1:0]            in_range;
  logic [1:0]            in_range_q;
  logic [2*ROI_BITS-1:0] count_q;
  logic [1:0]            full;
  logic [2*ROI_BITS-1:0] sum;
  logic [2*ROI_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++)
      in_range[half] <= !op[1].clear && bounds_q[half].lo <= op[1].bin && op[1].bin <= bounds_q[half].hi;
    in_range_q <= in_range;
  end

  for (genvar half = 0; half < 2; half++) begin : g_count
    logic [ROI_BITS-1:0] count;

    sdp_block_ram #(.WIDTH(ROI_BITS), .DEPTH_LOG2(7)) counts (
      .clk(clk),
      .wr_en(clearing || op[LAST].valid),
      .wr_addr(clearing ? clear_address : {op[LAST].bank, op[LAST].channel, op[LAST].step}),
      .wr_data(write_data[half*ROI_BITS +: ROI_BITS]),
      .rd_en(1'b1),
      .rd_addr({op[1].bank, op[1].channel, op[1].step}),
      .rd_data(count));

    always_ff @(posedge clk) begin
      count_q[half*ROI_BITS +: ROI_BITS] <= count;
      full[half] <= &count[COUNT_BITS-1:0];
    end

    assign sum[half*ROI_BITS +: ROI_BITS] = count_q[half*ROI_BITS +: ROI_BITS] + ROI_BITS'(in_range_q[half] && !full[half]);
  end

  // a drain writes zero behind its read, and so does the clear after reset
  always_ff @(posedge clk)
    if (op[3].clear || clearing)
      write_data <= '0;
    else
      write_data <= sum;

  assign drain_word = count_q;
  assign drain_valid = op[3].valid && op[3].clear;

`ifndef SYNTHESIS
  // a word is never read while a write to it is still in the pipeline
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(hit && !load_hit)) else $error("region hit offered without room");
      for (int s = 2; s <= LAST; s++)
        assert (!(op[1].valid && op[s].valid && {op[s].bank, op[s].channel, op[s].step} ==
                  {op[1].bank, op[1].channel, op[1].step})) else $error("region count read before its last write");
    end
`endif

endmodule
