`default_nettype none

module ring_window (
  input  wire logic        clk,
  input  wire logic [63:0] acked,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire logic [63:0] read,
  input  wire logic [63:0] read_high,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire logic [63:0] ack_pending,
  input  wire logic [63:0] resend_pending,
  input  wire logic        changed,
  output logic             ack_forward,
  output logic             ack_rewinds,
  output logic             resend_forward,
  output logic             resend_inside,
  output logic             settled
);

  // the ring keeps acked <= read <= read_high and read_high - acked <= 2**25,
  // so offset distances fit 26 bits and only the host offsets, which can be
  // anything, need their high 38 bits matched against acked or acked + 1.
  // Both matches are taken in the first stage, so the second only selects
  // one beside the low compare.
  logic [63:26] acked_next;
  logic         ack_high_same;
  logic         ack_high_next;
  logic         resend_high_same;
  logic         resend_high_next;
  logic [25:0]  span;
  logic [26:0]  ack_distance;
  logic [26:0]  resend_distance;
  logic         resend_moves;
  logic         ack_beyond_read;

  assign acked_next = acked[63:26] + 1'b1;

  // low differences, borrow on top
  always_ff @(posedge clk) begin
    ack_high_same <= ack_pending[63:26] == acked[63:26];
    ack_high_next <= ack_pending[63:26] == acked_next;
    resend_high_same <= resend_pending[63:26] == acked[63:26];
    resend_high_next <= resend_pending[63:26] == acked_next;
    span <= read_high[25:0] - acked[25:0];
    ack_distance <= {1'b0, ack_pending[25:0]} + {1'b1, ~acked[25:0]};
    resend_distance <= {1'b0, resend_pending[25:0]} - {1'b0, acked[25:0]};
    resend_moves <= resend_pending[25:0] != acked[25:0];
    ack_beyond_read <= $signed(read[26:0] - ack_pending[26:0]) < 0;
  end

  // ack_distance holds ack_pending - acked - 1, so a forward acknowledgement
  // is one whose distance lies below span. ack_rewinds is used only with
  // ack_forward, and then read and ack_pending lie within 2**25 of each other.
  logic ack_high_match;
  logic resend_high_match;
  logic resend_within;

  assign ack_high_match = ack_distance[26] ? ack_high_next : ack_high_same;
  assign resend_high_match = resend_distance[26] ? resend_high_next : resend_high_same;
  assign resend_within = resend_high_match && resend_distance[25:0] <= span;

  always_ff @(posedge clk) begin
    ack_forward <= ack_high_match && ack_distance[25:0] < span;
    ack_rewinds <= ack_beyond_read;
    resend_inside <= resend_within;
    resend_forward <= resend_within && resend_moves;
  end

  // changed is the write enable of the inputs, so a write lands at the next
  // edge. Low in the last three cycles, it leaves the inputs unchanged for
  // four, so both stages describe them and so does a register of the
  // outputs. The current cycle is left out, because the manager's own
  // update of acked and read raises it.
  logic changed_last;
  logic changed_before;
  logic changed_third;

  always_ff @(posedge clk) begin
    changed_last <= changed;
    changed_before <= changed_last;
    changed_third <= changed_before;
  end

  assign settled = !changed_last && !changed_before && !changed_third;

endmodule

`default_nettype wire
