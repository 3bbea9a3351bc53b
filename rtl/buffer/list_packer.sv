`default_nettype none

module list_packer (
  input  wire logic              clk,
  input  wire logic              rst,
  input  wire dpp_pkg::cluster_t in,
  input  wire logic              in_valid,
  output logic                   in_ready,
  input  wire logic              mapping_mode,

  input  wire logic [2:0]        marker_fits,
  input  wire logic [2:0]        event_fits,
  input  wire logic              ring_lost,
  input  wire logic              ring_unknown,
  input  wire logic              record_busy,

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

  // input stage
  cluster_t held;
  logic     held_valid;
  logic     decoded_valid;
  logic     advance;

  assign in_ready = (!held_valid || !decoded_valid) && !rst && !ring_unknown;
  assign advance = held_valid && !decoded_valid;

  // item decode
  logic        is_event;
  logic        known;
  logic        short_time;
  logic [63:0] item_word;

  always_comb begin
    is_event = !held.marker;
    known = 1'b1;
    short_time = 1'b1;
    item_word = '0;
    if (is_event)
      item_word = {WORD_EVENT, held.source, held.mult, held.flags[2:0], held.energy, held.ts[31:0]};
    else
      case (held.source)
        MARK_BOUNDARY: item_word = {WORD_BOUNDARY, 8'd0, held.flags, held.energy, held.ts[31:0]};
        MARK_DEAD:     item_word = {WORD_DEAD, 12'd0, held.energy, held.ts[31:0]};
        MARK_ALIVE:    item_word = {WORD_ALIVE, 12'd0, held.energy, held.ts[31:0]};
        MARK_START: begin
          item_word = {WORD_START, held.energy[7:0], held.ts};
          short_time = 1'b0;
        end
        MARK_STOP: begin
          item_word = {WORD_STOP, 8'd0, held.ts};
          short_time = 1'b0;
        end
        default: known = 1'b0;
      endcase
  end

  // decoded item
  logic [63:0] item;
  logic [51:0] item_ts;
  logic        item_known;
  logic        item_short_time;
  logic        item_start;
  logic        item_stop;
  logic        item_new_high;
  logic        item_event;

  // the next item is decoded only once the decision on the one before has
  // been taken, so the compare sees the time_high that decision left
  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      held <= in;
      held_valid <= 1'b1;
    end else if (advance)
      held_valid <= 1'b0;

    if (advance) begin
      item <= item_word;
      item_ts <= held.ts;
      item_known <= known;
      item_short_time <= short_time;
      item_start <= !is_event && held.source == MARK_START;
      item_stop <= !is_event && held.source == MARK_STOP;
      item_new_high <= held.ts[51:32] != time_high;
      item_event <= is_event;
    end

    if (rst)
      held_valid <= 1'b0;
  end

  // decision
  logic decide;
  logic recorded;
  logic need_time;
  logic [2:0] fits;
  logic accept;

  assign recorded = !mapping_mode && item_known && (running || item_start);
  // a record that the writer holds has taken room that the flags do not show
  // yet, so a word is decided only after it, while other items still pass
  assign decide = decoded_valid && !emitting && !rst && !ring_unknown && !(recorded && record_busy);
  // a TIME word follows every GAP word, so a reader can pick up the stream there
  assign need_time = item_short_time && (!time_valid || gap_pending || item_new_high);

  // the writer compares its free space against one to three words, with the
  // event reserve so that markers still fit when the ring is nearly full
  assign fits = item_event ? event_fits : marker_fits;

  always_comb begin
    case ({gap_pending, need_time})
      2'b00:   accept = fits[0];
      2'b11:   accept = fits[2];
      default: accept = fits[1];
    endcase
    accept = accept && !ring_lost;
  end

  // a GAP word goes out on its own once events fit again, in either mode, so
  // drops at the end of a burst reach the stream without waiting for the next
  // item or the next list run
  logic gap_alone;
  assign gap_alone = gap_pending && !emitting && !in_valid && !held_valid && !decoded_valid
                     && !ring_lost && !rst && !record_busy && event_fits[1];
  assign word = queue[queue_next];
  assign word_valid = emitting;

  always_ff @(posedge clk) begin
    if (advance)
      decoded_valid <= 1'b1;
    else if (decide)
      decoded_valid <= 1'b0;

    // the queue follows the item in hand until its words go out
    if (!emitting) begin
      queue[0] <= {WORD_GAP, 4'd0, 24'd0, gap_count};
      queue[1] <= {WORD_TIME, 8'd0, item_ts};
      queue[2] <= item;
      queue_next <= gap_pending ? 2'd0 : need_time ? 2'd1 : 2'd2;
      queue_last <= decoded_valid ? 2'd2 : 2'd0;
      time_queued <= need_time;
    end

    if (decide && recorded) begin
      if (item_start) begin
        running <= 1'b1;
        time_valid <= 1'b0;
      end
      if (item_stop)
        running <= 1'b0;

      if (accept) begin
        emitting <= 1'b1;
        gap_pending <= 1'b0;
        gap_count <= '0;
        if (need_time) begin
          time_valid <= !item_start;
          time_high <= item_ts[51:32];
        end
      end else begin
        dropped <= dropped + 1'b1;
        gap_count <= gap_count + 1'b1;
        gap_pending <= 1'b1;
      end
    end

    if (gap_alone) begin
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
      decoded_valid <= 1'b0;
    end
  end

endmodule

`default_nettype wire
