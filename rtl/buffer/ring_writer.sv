`default_nettype none

module ring_writer #(
  parameter int GUARD_CYCLES = 256
) (
  input  wire logic        clk,
  input  wire logic        rst,
  input  wire logic        mapping_mode,

  input  wire logic [63:0] list_word,
  input  wire logic        list_valid,
  output logic             list_ready,
  output logic [22:0]      space_words,
  output logic             ring_lost,
  output logic             ring_unknown,

  input  wire logic [63:0] record_word,
  input  wire logic        record_valid,
  input  wire logic        record_first,
  input  wire logic        record_last,
  output logic             record_ready,
  output logic [31:0]      dropped_records,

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
  logic [4:0]  size_log2;
  logic [8:0]  guard;
  logic [26:3] used;
  logic [26:3] free_words;
  logic [25:3] space;
  logic [25:3] record_room;

  // the counts are registered one cycle late, so one word is taken off for a
  // word accepted since, and records keep one more word free for a GAP word
  // ahead of them
  assign used = accepted - acked;
  assign free_words = (24'd1 << (size_log2 - 5'd3)) - used;

  logic counted;

  always_ff @(posedge clk) begin
    counted <= live;
    space <= free_words >= 24'd1 ? 23'(free_words - 24'd1) : 23'd0;
    record_room <= free_words >= 24'd2 ? 23'(free_words - 24'd2) : 23'd0;
  end

  assign space_words = live && counted ? space : 23'd0;
  assign ring_lost = !live;

  // after a proc reset the inputs wait until the ring position is known, so
  // the first marker of a run is never dropped
  logic synced;
  assign ring_unknown = !synced || (live && !counted);

  // record path
  typedef enum logic [1:0] {REC_IDLE, REC_PASS, REC_DROP} record_state_t;

  record_state_t record_state;
  logic          gap_pending;
  logic [31:0]   gap_count;
  logic          record_fits;
  logic          gap_write;
  logic          record_write;

  // the header's length in bytes against the room in words
  assign record_fits = live && counted && record_word[31:0] != 0 && record_word[31:0] <= {6'd0, record_room, 3'd0};

  always_comb begin
    gap_write = 1'b0;
    record_write = 1'b0;
    record_ready = !rst && !ring_unknown;
    if (mapping_mode && !rst && !ring_unknown)
      case (record_state)
        // the GAP word goes ahead of the next record, or on its own once a
        // whole record fits again
        REC_IDLE:
          if (record_valid && record_first && record_fits) begin
            record_ready = 1'b0;
            gap_write = gap_pending && !fifo_full;
          end else if (!record_valid && gap_pending && live && space_words >= 23'(RECORD_WORDS + 1))
            gap_write = !fifo_full;
        REC_PASS: begin
          record_ready = live && !fifo_full && space_words != 0;
          record_write = record_valid && record_ready;
        end
        default: ;
      endcase
  end

  assign list_ready = live && !fifo_full && !mapping_mode;
  assign fifo_write = gap_write || record_write || (list_valid && list_ready);
  assign fifo_data = !mapping_mode ? list_word
                   : gap_write ? {WORD_GAP, 4'd1, 24'd0, gap_count}
                   : record_word;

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
        size_log2 <= status_size_log2;
        live <= 1'b1;
        synced <= 1'b1;
      end
    end else if (status_valid) begin
      acked <= status_acked;
      size_log2 <= status_size_log2;
    end

    case (record_state)
      REC_IDLE:
        if (gap_write) begin
          gap_pending <= 1'b0;
          gap_count <= '0;
        end else if (mapping_mode && record_valid && record_first)
          if (!record_fits) begin
            dropped_records <= dropped_records + 1'b1;
            gap_count <= gap_count + 1'b1;
            gap_pending <= 1'b1;
            if (!record_last)
              record_state <= REC_DROP;
          end else if (!gap_pending)
            record_state <= REC_PASS;
      REC_PASS:
        if (!live) begin
          dropped_records <= dropped_records + 1'b1;
          gap_count <= gap_count + 1'b1;
          gap_pending <= 1'b1;
          record_state <= REC_DROP;
        end else if (record_write && record_last)
          record_state <= REC_IDLE;
      REC_DROP:
        if (record_valid && record_last)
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

endmodule

`default_nettype wire
