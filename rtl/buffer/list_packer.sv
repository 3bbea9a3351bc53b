`default_nettype none

module list_packer #(
  parameter int EVENT_RESERVE = 64
) (
  input  wire logic              clk,
  input  wire logic              rst,
  input  wire dpp_pkg::cluster_t in,
  input  wire logic              in_valid,
  output logic                   in_ready,
  input  wire logic              mapping_mode,

  input  wire logic [22:0]       space_words,
  input  wire logic              ring_lost,
  input  wire logic              ring_unknown,

  output logic [63:0]            word,
  output logic                   word_valid,
  input  wire logic              word_ready,
  output logic [31:0]            dropped
);

  import dpp_pkg::*;

  logic        running;
  logic        time_valid;
  logic [19:0] time_high;
  logic        gap_pending;
  logic [31:0] gap_count;

  // words of the item being written, gap and time words ahead of it
  logic [63:0] queue [3];
  logic [1:0]  queue_next;
  logic [1:0]  queue_last;
  logic        time_queued;
  logic        emitting;

  // item decode
  logic        is_event;
  logic        known;
  logic        short_time;
  logic [63:0] item_word;

  always_comb begin
    is_event = !in.marker;
    known = 1'b1;
    short_time = 1'b1;
    item_word = '0;
    if (is_event)
      item_word = {WORD_EVENT, in.source, in.mult, in.flags[2:0], in.energy, in.ts[31:0]};
    else
      case (in.source)
        MARK_BOUNDARY: item_word = {WORD_BOUNDARY, 8'd0, in.flags, in.energy, in.ts[31:0]};
        MARK_DEAD:     item_word = {WORD_DEAD, 12'd0, in.energy, in.ts[31:0]};
        MARK_ALIVE:    item_word = {WORD_ALIVE, 12'd0, in.energy, in.ts[31:0]};
        MARK_START: begin
          item_word = {WORD_START, in.energy[7:0], in.ts};
          short_time = 1'b0;
        end
        MARK_STOP: begin
          item_word = {WORD_STOP, 8'd0, in.ts};
          short_time = 1'b0;
        end
        default: known = 1'b0;
      endcase
  end

  logic        is_start;
  logic        is_stop;
  logic        recorded;
  logic        need_time;
  logic [1:0]  extra_words;
  logic [23:0] needed;
  logic        accept;

  assign is_start = !is_event && in.source == MARK_START;
  assign is_stop = !is_event && in.source == MARK_STOP;
  assign recorded = !mapping_mode && known && (running || is_start);
  // a TIME word follows every GAP word, so a reader can pick up the stream there
  assign need_time = short_time && (!time_valid || gap_pending || in.ts[51:32] != time_high);
  assign extra_words = 2'(need_time) + 2'(gap_pending);

  // events leave a reserve so that markers still fit when the ring is nearly full
  assign needed = 24'd1 + 24'(extra_words) + (is_event ? 24'(EVENT_RESERVE) : 24'd0);
  assign accept = !ring_lost && {1'b0, space_words} >= needed;

  assign in_ready = !emitting && !rst && !ring_unknown;

  // a GAP word goes out on its own once events fit again, so drops at the end
  // of a burst reach the stream without waiting for the next item
  logic gap_alone;
  assign gap_alone = gap_pending && !emitting && !in_valid && !mapping_mode && !ring_lost && !rst
                     && {1'b0, space_words} >= 24'(EVENT_RESERVE + 2);
  assign word = queue[queue_next];
  assign word_valid = emitting;

  always_ff @(posedge clk) begin
    if (in_valid && in_ready && recorded) begin
      if (is_start) begin
        running <= 1'b1;
        time_valid <= 1'b0;
      end
      if (is_stop)
        running <= 1'b0;

      if (accept) begin
        queue[0] <= {WORD_GAP, 4'd0, 24'd0, gap_count};
        queue[1] <= {WORD_TIME, 8'd0, in.ts};
        queue[2] <= item_word;
        queue_next <= gap_pending ? 2'd0 : need_time ? 2'd1 : 2'd2;
        queue_last <= 2'd2;
        time_queued <= need_time;
        emitting <= 1'b1;
        gap_pending <= 1'b0;
        gap_count <= '0;
        if (need_time) begin
          time_valid <= !is_start;
          time_high <= in.ts[51:32];
        end
      end else begin
        dropped <= dropped + 1'b1;
        gap_count <= gap_count + 1'b1;
        gap_pending <= 1'b1;
      end
    end

    if (gap_alone) begin
      queue[0] <= {WORD_GAP, 4'd0, 24'd0, gap_count};
      queue_next <= 2'd0;
      queue_last <= 2'd0;
      emitting <= 1'b1;
      gap_pending <= 1'b0;
      gap_count <= '0;
      time_valid <= 1'b0;
    end

    if (emitting && word_ready) begin
      queue_next <= queue_next == 2'd0 && !time_queued ? 2'd2 : queue_next + 1'b1;
      if (queue_next == queue_last)
        emitting <= 1'b0;
    end

    // the ring restarts after an sdram reset, so the item in hand is lost
    // and the next word needs its time word again
    if (ring_lost) begin
      time_valid <= 1'b0;
      if (emitting) begin
        emitting <= 1'b0;
        dropped <= dropped + 1'b1;
        gap_count <= gap_count + 1'b1;
        gap_pending <= 1'b1;
      end
    end

    if (rst) begin
      running <= 1'b0;
      time_valid <= 1'b0;
      gap_pending <= 1'b0;
      gap_count <= '0;
      emitting <= 1'b0;
      dropped <= '0;
    end
  end

endmodule

`default_nettype wire
