`default_nettype none

module merge_node (
  input  logic             clk,
  input  logic             rst,
  input  logic             left_item,
  input  dpp_pkg::stream_t left,
  output logic             take_left,
  input  logic             right_item,
  input  dpp_pkg::stream_t right,
  output logic             take_right,
  output logic             head_item,
  output dpp_pkg::stream_t head,
  input  logic             take
);

  logic             left_first;
  logic             pick_item;
  dpp_pkg::stream_t pick;
  logic             skid_valid;
  dpp_pkg::stream_t skid;
  logic             head_free;

  // a placeholder head carries a lower bound in ev.ts with marker=1 and
  // source=0 and ranks after an item of equal key. the smaller key is
  // forwarded when it is an item and is the new bound otherwise.
  assign left_first = {left.ev.ts, !left.marker, left.source, !left_item} <
                      {right.ev.ts, !right.marker, right.source, !right_item};
  assign pick       = left_first ? left : right;
  assign pick_item  = left_first ? left_item : right_item;

  // the skid register keeps the take of the children off the parent's path
  assign take_left  = !skid_valid && left_item && left_first;
  assign take_right = !skid_valid && right_item && !left_first;
  assign head_free  = !head_item || take;

  always_ff @(posedge clk) begin
    if (head_free)
      head <= skid_valid ? skid : pick;
    if (!skid_valid)
      skid <= pick;

    if (rst) begin
      head_item  <= 1'b0;
      skid_valid <= 1'b0;
      head.ev.ts <= '0;
      head.marker <= 1'b1;
      head.source <= '0;
    end else begin
      if (head_free)
        head_item <= skid_valid || pick_item;
      if (head_free)
        skid_valid <= 1'b0;
      else if (take_left || take_right)
        skid_valid <= 1'b1;
    end
  end

endmodule
