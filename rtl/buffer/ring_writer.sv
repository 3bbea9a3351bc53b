`default_nettype none

module ring_writer #(
  parameter int GUARD_CYCLES = 256,
  parameter int EVENT_RESERVE = 64
) (
  input  wire logic        clk,
  input  wire logic        rst,

  input  wire logic [63:0] list_word,
  input  wire logic        list_valid,
  output logic             list_ready,
  output logic [2:0]       marker_fits,
  output logic [2:0]       event_fits,
  output logic             ring_lost,
  output logic             ring_unknown,

  input  wire logic [63:0] record_word,
  input  wire logic        record_valid,
  input  wire logic        record_first,
  input  wire logic        record_last,
  output logic             record_ready,
  output logic [31:0]      dropped_records,
  output logic             record_busy,

  output logic [63:0]      fifo_data,
  output logic             fifo_write,
  input  wire logic        fifo_full,

  input  wire logic        status_ready,
  input  wire logic [4:0]  status_size_log2,
  input  wire logic [26:3] status_written,
  input  wire logic [26:3] status_acked,
  input  wire logic        status_valid,
  input  wire logic        sdram_down
);

  import dpp_pkg::*;

  // free space, from the words accepted here and the newest acknowledged
  // offset seen from sdram, which is never ahead of the real one
  logic        live;
  logic [26:3] accepted;
  logic [26:3] acked;
  logic [26:3] capacity;
  logic [8:0]  guard;
  logic [26:3] used;
  logic [26:3] free_words;
  logic [25:3] space;
  logic [25:3] record_room;
  logic [22:0] space_words;

  // the counts are registered one cycle late, so one word is taken off for a
  // word accepted since, and records keep one more word free for a GAP word
  // ahead of them
  assign used = accepted - acked;
  assign free_words = capacity - used;

  logic counted;
  logic reserve;
  logic drained;
  logic [2:0] marker_room;
  logic [2:0] event_room;
  logic gap_owed;

  always_ff @(posedge clk) begin
    counted <= live;
    space <= free_words >= 24'd1 ? 23'(free_words - 24'd1) : 23'd0;
    record_room <= free_words >= 24'd2 ? 23'(free_words - 24'd2) : 23'd0;
    reserve <= gap_owed;
    drained <= used == '0;
  end

  // room for one to three list words, with and without the event reserve.
  // A record GAP word that is owed goes ahead of the next list word, so its
  // word is kept out of the room that the list packer sees.
  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++) begin
      marker_room[i] <= gap_owed ? free_words >= 24'(i + 3) : free_words >= 24'(i + 2);
      event_room[i] <= gap_owed ? free_words >= 24'(i + 3 + EVENT_RESERVE) : free_words >= 24'(i + 2 + EVENT_RESERVE);
    end

  assign space_words = live && counted ? space : 23'd0;
  assign marker_fits = live && counted ? marker_room : 3'd0;
  assign event_fits = live && counted ? event_room : 3'd0;
  assign ring_lost = !live;

  // after a proc reset the inputs wait until the ring position is known, so
  // the first marker of a run is never dropped
  logic synced;
  assign ring_unknown = !synced || (live && !counted);

  // Record words enter a register, loaded only while it is empty, so that
  // no path runs from the record source through the checks below into the
  // write fifo. One word in two cycles is five times the mapping rate.
  logic        held_valid;
  logic [63:0] held_word;
  logic        held_first;
  logic        held_last;
  logic        held_take;

  // a header's length in bytes, rounded up to words, so that the room test
  // of the held word is one compare
  logic [29:0] record_span;
  logic        held_nonzero;
  logic        held_small;
  logic [25:3] held_span;

  assign record_span = 30'((33'(record_word[31:0]) + 33'd7) >> 3);
  assign record_ready = !rst && !ring_unknown && !held_valid;

  always_ff @(posedge clk) begin
    if (record_valid && record_ready) begin
      held_word <= record_word;
      held_first <= record_first;
      held_last <= record_last;
      held_nonzero <= record_word[31:0] != 0;
      held_small <= record_span[29:23] == 0;
      held_span <= record_span[22:0];
    end
    if (rst)
      held_valid <= 1'b0;
    else if (record_valid && record_ready)
      held_valid <= 1'b1;
    else if (held_take)
      held_valid <= 1'b0;
  end

  // record path
  typedef enum logic [1:0] {REC_IDLE, REC_PASS, REC_DROP} record_state_t;

  record_state_t record_state;
  logic          gap_pending;
  logic [31:0]   gap_count;
  logic          record_fits;
  logic          gap_room;
  logic          gap_alone;
  logic          gap_write;
  logic          record_write;
  logic          record_drop;
  logic          record_start;

  // the header's length against the room in words
  assign record_fits = live && counted && held_nonzero && held_small && held_span <= record_room;
  assign gap_room = live && !fifo_full && space_words != 0;
  assign gap_alone = gap_pending && (space_words >= 23'(RECORD_WORDS + 1) || counted && drained);

  // A held header waits for the rest of a list item already under way,
  // whose room the list packer has counted. From then on the record is
  // written or dropped whole while list words wait, and the list packer
  // decides on no new word until record_busy falls.
  assign record_busy = held_valid || record_state != REC_IDLE;

  always_comb begin
    gap_write = 1'b0;
    record_write = 1'b0;
    record_drop = 1'b0;
    record_start = 1'b0;
    held_take = held_valid && !ring_unknown;
    if (!ring_unknown)
      case (record_state)
        // a record GAP word goes ahead of the next word of either kind, or on
        // its own once a whole record fits or the ring has been acknowledged
        REC_IDLE:
          if (list_valid) begin
            if (held_valid && held_first)
              held_take = 1'b0;
            gap_write = gap_pending && gap_room;
          end else if (held_valid && held_first) begin
            if (record_fits) begin
              held_take = 1'b0;
              gap_write = gap_pending && gap_room;
              record_start = !gap_pending;
            end else
              record_drop = 1'b1;
          end else if (!held_valid)
            gap_write = gap_alone && gap_room;
        REC_PASS: begin
          held_take = held_valid && live && !fifo_full && space_words != 0;
          record_write = held_take;
          record_drop = !live;
        end
        REC_DROP:
          gap_write = gap_alone && gap_room;
        default: ;
      endcase
  end

  assign gap_owed = gap_pending || record_drop;
  assign list_ready = live && !fifo_full && record_state == REC_IDLE && !gap_pending;
  assign fifo_write = gap_write || record_write || (list_valid && list_ready);
  // a record word is written only while passing, and otherwise an owed GAP
  // word goes ahead of any list word, so registered state selects the word
  assign fifo_data = record_state == REC_PASS ? held_word
                   : gap_pending ? {WORD_GAP, 4'd1, 24'd0, gap_count}
                   : list_word;

  always_ff @(posedge clk) begin
    if (fifo_write)
      accepted <= accepted + 1'b1;

    // resynchronize after a reset on either side
    if (sdram_down) begin
      live <= 1'b0;
      guard <= '0;
    end else if (!live) begin
      if (fifo_full)
        guard <= '0;
      else if (guard != 9'(GUARD_CYCLES))
        guard <= guard + 1'b1;
      else if (status_valid && status_ready) begin
        accepted <= status_written;
        acked <= status_acked;
        capacity <= 24'd1 << (status_size_log2 - 5'd3);
        live <= 1'b1;
        synced <= 1'b1;
      end
    end else if (status_valid) begin
      acked <= status_acked;
      capacity <= 24'd1 << (status_size_log2 - 5'd3);
    end

    if (gap_write) begin
      gap_pending <= 1'b0;
      gap_count <= '0;
    end
    if (record_drop) begin
      dropped_records <= dropped_records + 1'b1;
      gap_count <= gap_count + 1'b1;
      gap_pending <= 1'b1;
    end

    case (record_state)
      REC_IDLE:
        if (record_start)
          record_state <= REC_PASS;
        else if (record_drop && !held_last)
          record_state <= REC_DROP;
      REC_PASS:
        if (record_drop)
          record_state <= REC_DROP;
        else if (record_write && held_last)
          record_state <= REC_IDLE;
      REC_DROP:
        if (held_valid && held_last)
          record_state <= REC_IDLE;
      default:
        record_state <= REC_IDLE;
    endcase

    if (rst) begin
      live <= 1'b0;
      synced <= 1'b0;
      guard <= '0;
      record_state <= REC_IDLE;
      gap_pending <= 1'b0;
      gap_count <= '0;
      dropped_records <= '0;
    end
  end

`ifndef SYNTHESIS
  // the word select above relies on these pairings
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!gap_write || gap_pending && record_state != REC_PASS)
        else $error("GAP word written outside the GAP select");
      assert (!record_write || record_state == REC_PASS)
        else $error("record word written outside the pass state");
      assert (!(list_valid && list_ready) || !gap_pending && record_state != REC_PASS)
        else $error("list word written while a record or a GAP word is selected");
    end

  // the room flags leave out the 23-bit cut of space, which agrees only
  // while the used words stay within the capacity
  always_ff @(posedge clk)
    if (!rst)
      for (int i = 0; i < 3; i++)
        assert (marker_fits[i] == (space_words >= 23'(i + 1) + 23'(reserve))
                && event_fits[i] == (space_words >= 23'(i + 1 + EVENT_RESERVE) + 23'(reserve)))
          else $error("list room flag %0d differs from the free space", i);

  always_ff @(posedge clk)
    if (!rst && live && counted)
      assert (used <= capacity) else $error("%0d words owed to a ring of %0d", used, capacity);
`endif

endmodule

`default_nettype wire
