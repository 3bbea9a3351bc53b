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

  // step pipeline, one field per array so that every simulator takes it
  logic              op_valid   [LAST + 1];
  logic              op_clear   [LAST + 1];
  logic              op_bank    [LAST + 1];
  logic [3:0]        op_channel [LAST + 1];
  logic [1:0]        op_step    [LAST + 1];
  logic [10:0]       op_bin     [LAST + 1];

  // bounds, even regions in one memory and odd ones in the other
  roi_write_t              bounds_write;
  logic [$bits(roi_t)-1:0] bounds_q [2];

  always_ff @(posedge clk)
    bounds_write <= roi_write;

  for (genvar half = 0; half < 2; half++) begin : g_bounds
    sdp_block_ram #(.WIDTH($bits(roi_t)), .DEPTH_LOG2(6)) bounds (
      .clk(clk),
      .wr_en(bounds_write.valid && bounds_write.roi[0] == half[0]),
      .wr_addr({bounds_write.channel, bounds_write.roi[2:1]}),
      .wr_data(bounds_write.bounds),
      .rd_en(1'b1),
      .rd_addr({op_channel[0], op_step[0]}),
      .rd_data(bounds_q[half]));
  end

  // item register, one event or one drain, each issued as four steps of two regions
  logic take;
  logic drain_wanted;
  logic drain_wanted_next;
  logic load_drain;
  logic load_hit;

  assign take = !op_valid[0] || op_step[0] == 2'(STEPS - 1);
  assign load_drain = take && drain_wanted;
  assign load_hit = take && hit && !drain_wanted;
  assign drain_wanted_next = drain || drain_wanted && !take;

  always_ff @(posedge clk) begin
    if (load_drain) begin
      op_clear[0] <= 1'b1;
      op_bank[0] <= drain_bank;
      op_channel[0] <= drain_channel;
    end else if (load_hit) begin
      op_clear[0] <= 1'b0;
      op_bank[0] <= hit_bank;
      op_channel[0] <= hit_channel;
      op_bin[0] <= hit_bin;
    end
    if (take)
      op_step[0] <= '0;
    else
      op_step[0] <= op_step[0] + 1'b1;

    // the room of the next cycle, low while a drain waits so that it goes first
    room <= (take ? !(load_drain || load_hit) : op_step[0] == 2'(STEPS - 2)) && !drain_wanted_next;

    if (rst) begin
      op_valid[0] <= 1'b0;
      drain_wanted <= 1'b0;
      room <= 1'b0;
    end else begin
      op_valid[0] <= load_drain || load_hit || !take;
      drain_wanted <= drain_wanted_next;
    end
  end

  always_ff @(posedge clk)
    for (int s = 1; s <= LAST; s++) begin
      op_valid[s] <= op_valid[s - 1] && !rst;
      op_clear[s] <= op_clear[s - 1];
      op_bank[s] <= op_bank[s - 1];
      op_channel[s] <= op_channel[s - 1];
      op_step[s] <= op_step[s - 1];
      op_bin[s] <= op_bin[s - 1];
    end

  // bounds arrive in stage 1 and are compared in stage 2, counts arrive in stage 2, and the sums
  // are written from stage 4. a step reads its word four cycles after the same step of the item
  // ahead, which is one cycle after that write, so no forwarding is needed.
  logic [$bits(roi_t)-1:0] bounds_r [2];
  logic [1:0]            in_range;
  logic [2*ROI_BITS-1:0] count_q;
  logic [1:0]            full;
  logic [2*ROI_BITS-1:0] sum;
  logic [2*ROI_BITS-1:0] write_data;

  // bounds are {hi, lo} as in roi_t
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      bounds_r[half] <= bounds_q[half];
      in_range[half] <= !op_clear[2] && bounds_r[half][10:0] <= op_bin[2] && op_bin[2] <= bounds_r[half][21:11];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_count
    logic [ROI_BITS-1:0] count;

    sdp_block_ram #(.WIDTH(ROI_BITS), .DEPTH_LOG2(7)) counts (
      .clk(clk),
      .wr_en(clearing || op_valid[LAST]),
      .wr_addr(clearing ? clear_address : {op_bank[LAST], op_channel[LAST], op_step[LAST]}),
      .wr_data(write_data[half*ROI_BITS +: ROI_BITS]),
      .rd_en(1'b1),
      .rd_addr({op_bank[1], op_channel[1], op_step[1]}),
      .rd_data(count));

    always_ff @(posedge clk) begin
      count_q[half*ROI_BITS +: ROI_BITS] <= count;
      full[half] <= &count[COUNT_BITS-1:0];
    end

    assign sum[half*ROI_BITS +: ROI_BITS] = count_q[half*ROI_BITS +: ROI_BITS] + ROI_BITS'(in_range[half] && !full[half]);
  end

  // a drain writes zero behind its read, and so does the clear after reset
  always_ff @(posedge clk)
    if (op_clear[3] || clearing)
      write_data <= '0;
    else
      write_data <= sum;

  assign drain_word = count_q;
  assign drain_valid = op_valid[3] && op_clear[3];

`ifndef SYNTHESIS
  // a word is never read while a write to it is still in the pipeline
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(hit && !load_hit)) else $error("region hit offered without room");
      for (int s = 2; s <= LAST; s++)
        assert (!(op_valid[1] && op_valid[s] && {op_bank[s], op_channel[s], op_step[s]} ==
                  {op_bank[1], op_channel[1], op_step[1]})) else $error("region count read before its last write");
    end
`endif

endmodule
