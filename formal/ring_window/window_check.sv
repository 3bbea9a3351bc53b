module window_check (
  input logic        clk,
  input logic [63:0] acked,
  input logic [63:0] read,
  input logic [63:0] read_high,
  input logic [63:0] ack_pending,
  input logic [63:0] resend_pending,
  input logic        changed
);

  logic ack_forward;
  logic ack_rewinds;
  logic resend_forward;
  logic resend_inside;
  logic settled;

  ring_window dut (.*);

  // history of the inputs and of changed
  logic [1:0]  age = '0;
  logic        changed_last;
  logic        changed_before;
  logic        changed_third;
  logic [63:0] acked_last;
  logic [63:0] read_last;
  logic [63:0] read_high_last;
  logic [63:0] ack_last;
  logic [63:0] resend_last;

  always_ff @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 1'b1;
    changed_last <= changed;
    changed_before <= changed_last;
    changed_third <= changed_before;
    acked_last <= acked;
    read_last <= read;
    read_high_last <= read_high;
    ack_last <= ack_pending;
    resend_last <= resend_pending;
  end

  logic quiet;
  assign quiet = age == 2'd3 && !changed_last && !changed_before && !changed_third;

  // inputs move only after a cycle with changed high, and the ring keeps its
  // order and span whenever they have held
  always_comb begin
    if (age != 0 && !changed_last)
      assume (acked == acked_last && read == read_last && read_high == read_high_last
              && ack_pending == ack_last && resend_pending == resend_last);
    if (quiet)
      assume (acked <= read && read <= read_high && read_high - acked <= 64'd33554432);
  end

  // full-width reference
  logic reference_ack_forward;
  logic reference_ack_rewinds;
  logic reference_resend_forward;
  logic reference_resend_inside;

  assign reference_ack_forward = ack_pending > acked && ack_pending <= read_high;
  assign reference_ack_rewinds = ack_pending > read;
  assign reference_resend_forward = resend_pending > acked && resend_pending <= read_high;
  assign reference_resend_inside = resend_pending >= acked && resend_pending <= read_high;

  // the outputs as the manager registers them
  logic ack_forward_q;
  logic ack_rewinds_q;
  logic resend_forward_q;
  logic resend_inside_q;

  always_ff @(posedge clk) begin
    ack_forward_q <= ack_forward;
    ack_rewinds_q <= ack_rewinds;
    resend_forward_q <= resend_forward;
    resend_inside_q <= resend_inside;
  end

  // settled exactly when the inputs have held, then the outputs and their
  // registered copies match
  always_comb begin
    if (age == 2'd3)
      assert (settled == quiet);
    if (age == 2'd3 && settled) begin
      assert (ack_forward == reference_ack_forward);
      assert (!reference_ack_forward || ack_rewinds == reference_ack_rewinds);
      assert (resend_forward == reference_resend_forward);
      assert (resend_inside == reference_resend_inside);
      assert (ack_forward_q == reference_ack_forward);
      assert (!reference_ack_forward || ack_rewinds_q == reference_ack_rewinds);
      assert (resend_forward_q == reference_resend_forward);
      assert (resend_inside_q == reference_resend_inside);
    end
  end

endmodule
