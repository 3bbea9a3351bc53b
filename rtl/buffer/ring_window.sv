`default_nettype none

module ring_window (
  input  wire logic        clk,
  input  wire logic [63:0] acked,
  input  wire logic [63:0] read,
  input  wire logic [63:0] read_high,
  input  wire logic [63:0] ack_pending,
  input  wire logic [63:0] resend_pending,
  output logic             ack_forward,
  output logic             ack_rewinds,
  output logic             resend_forward,
  output logic             resend_inside,
  output logic             nothing_sent,
  output logic             settled
);

  // the ring keeps acked <= read <= read_high and read_high - acked <= 2**25,
  // so offset distances fit 26 bits and only the host offsets, which can be
  // anything, need their high 38 bits matched against acked or acked + 1
  logic [63:0]  acked_last;
  logic [63:0]  read_last;
  logic [63:0]  read_high_last;
  logic [63:0]  ack_last;
  logic [63:0]  resend_last;
  logic [63:26] acked_next;
  logic [25:0]  span;
  logic [26:0]  ack_distance;
  logic [26:0]  resend_distance;
  logic         resend_moves;
  logic         ack_beyond_read;

  // low differences, borrow on top
  always_ff @(posedge clk) begin
    acked_last <= acked;
    read_last <= read;
    read_high_last <= read_high;
    ack_last <= ack_pending;
    resend_last <= resend_pending;
    acked_next <= acked[63:26] + 1'b1;
    span <= read_high[25:0] - acked[25:0];
    ack_distance <= {1'b0, ack_pending[25:0]} + {1'b1, ~acked[25:0]};
    resend_distance <= {1'b0, resend_pending[25:0]} - {1'b0, acked[25:0]};
    resend_moves <= resend_pending[25:0] != acked[25:0];
    ack_beyond_read <= $signed(read[26:0] - ack_pending[26:0]) < 0;
    nothing_sent <= read[25:0] == acked[25:0];
  end

  // ack_distance holds ack_pending - acked - 1, so a forward acknowledgement
  // is one whose distance lies below span. ack_rewinds is used only with
  // ack_forward, and then read and ack_pending lie within 2**25 of each other.
  logic ack_high_match;
  logic resend_high_match;
  logic resend_within;

  assign ack_high_match = ack_last[63:26] == (ack_distance[26] ? acked_next : acked_last[63:26]);
  assign resend_high_match = resend_last[63:26] == (resend_distance[26] ? acked_next : acked_last[63:26]);
  assign resend_within = resend_high_match && resend_distance[25:0] <= span;

  always_ff @(posedge clk) begin
    ack_forward <= ack_high_match && ack_distance[25:0] < span;
    ack_rewinds <= ack_beyond_read;
    resend_inside <= resend_within;
    resend_forward <= resend_within && resend_moves;
  end

  // no change over both stages
  logic changed;
  logic changed_last;

  assign changed = acked != acked_last || read != read_last || read_high != read_high_last
                   || ack_pending != ack_last || resend_pending != resend_last;

  always_ff @(posedge clk)
    changed_last <= changed;

  assign settled = !changed && !changed_last;

endmodule

`default_nettype wire
