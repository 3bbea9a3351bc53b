`default_nettype none

module ring_manager #(
  parameter int CYCLES_PER_US = 100,
  parameter int FLUSH_CYCLES = 256,
  parameter int READ_FIFO_WORDS = 512
) (
  input  wire logic        clk,
  input  wire logic        rst,
  input  wire logic [4:0]  ring_size_log2,
  input  wire logic [31:0] resend_timeout_us,
  output logic [31:0]      ring_fill,

  input  wire logic [63:0] write_data,
  input  wire logic        write_empty,
  input  wire logic [9:0]  write_level,
  output logic             write_pop,

  output logic [35:0]      read_data,
  output logic             read_push,
  input  wire logic [9:0]  read_level,

  input  wire logic [63:0] ack_offset,
  input  wire logic        ack_valid,
  input  wire logic [63:0] resend_offset,
  input  wire logic        resend_valid,
  input  wire logic        tx_restart,

  output logic [63:0]      written,
  output logic [63:0]      acked,
  output logic [4:0]       size_log2,
  output logic [3:0]       epoch,
  output logic [63:0]      replay_offset,
  output logic             replay_timeout,
  output logic             replay_load,
  input  wire logic        replay_busy,
  input  wire logic [26:3] sent_offset,
  input  wire logic [3:0]  sent_epoch,
  input  wire logic        sent_valid,
  input  wire logic        sent_arrived,

  input  wire logic        ctrl_ready,
  output logic             req_valid,
  output logic             req_write,
  output logic [22:0]      req_address,
  output logic [5:0]       req_length,
  output logic [3:0]       req_tag,
  input  wire logic        req_ready,
  input  wire logic        wr_take,
  output logic [31:0]      wr_data,
  output logic             wr_mask,
  input  wire logic        rd_valid,
  input  wire logic [31:0] rd_data,
  input  wire logic [3:0]  rd_tag
);

  localparam int BURST_WORDS = 32;
  localparam int REWIND_GAP_CYCLES = CYCLES_PER_US;

  logic [63:0] read;
  logic [63:0] read_next;
  logic [63:0] read_high;
  logic [9:0]  read_inflight;

  // ring size, 64 KB to 32 MB
  always_ff @(posedge clk)
    if (ring_size_log2 < 5'd16)
      size_log2 <= 5'd16;
    else if (ring_size_log2 > 5'd25)
      size_log2 <= 5'd25;
    else
      size_log2 <= ring_size_log2;

  logic [25:2] size_words;
  assign size_words = 24'd1 << (size_log2 - 5'd2);

  // distances are below 2**26, so 26-bit differences of the offsets are exact
  logic [25:0] used;
  logic [25:2] unread;
  logic [25:2] space;
  logic [10:0] read_room;

  // The read fifo is never filled to its depth, because its full flag
  // stands for an eth_tx held in reset. Bursts are even, so the room stops
  // two words short of the depth.
  always_ff @(posedge clk) begin
    used <= written[25:0] - acked[25:0];
    unread <= written[25:2] - read[25:2];
    space <= size_words - used[25:2];
    read_room <= 11'(READ_FIFO_WORDS - 2) - {1'b0, read_level} - {1'b0, read_inflight};
  end

  assign ring_fill = {6'b0, used};

  function automatic logic [22:0] word_address(input logic [24:2] offset, input logic [4:0] log2);
    logic [24:2] mask;
    mask = 23'(((26'd1 << log2) - 1'b1) >> 2);
    return offset & mask;
  endfunction

  function automatic logic [8:0] row_room(input logic [9:2] offset);
    return 9'd256 - {1'b0, offset};
  endfunction

  // burst lengths in 32-bit words, always even, two register stages from the pointers
  logic [5:0] write_fill;
  logic [5:0] write_row;
  logic [5:0] write_space;
  logic [5:0] read_data_left;
  logic [5:0] read_row;
  logic [5:0] read_space;
  logic [5:0] write_length;
  logic [5:0] read_length;

  function automatic logic [5:0] limit(input logic [23:0] value);
    return value > 24'(BURST_WORDS) ? 6'(BURST_WORDS) : 6'(value);
  endfunction

  // the three compares are made side by side, so only one compare and a
  // select lie between the registers
  function automatic logic [5:0] smallest(input logic [5:0] a, input logic [5:0] b, input logic [5:0] c);
    logic a_below_b;
    logic a_below_c;
    logic b_below_c;
    a_below_b = a < b;
    a_below_c = a < c;
    b_below_c = b < c;
    if (a_below_b && a_below_c)
      return a;
    else if (!a_below_b && b_below_c)
      return b;
    else
      return c;
  endfunction

  always_ff @(posedge clk) begin
    write_fill <= limit({13'd0, write_level, 1'b0});
    write_row <= limit({15'd0, row_room(written[9:2])});
    write_space <= limit(space);
    read_data_left <= limit(unread);
    read_row <= limit({15'd0, row_room(read[9:2])});
    read_space <= limit({13'd0, read_room & 11'h7FE});
    write_length <= smallest(write_fill, write_row, write_space);
    read_length <= smallest(read_data_left, read_row, read_space);
  end

  // flush of a short write burst
  logic [8:0] flush_timer;
  logic       flush;

  assign flush = flush_timer == 9'(FLUSH_CYCLES - 1);

  // host requests wait here until the scheduler is between bursts
  logic [63:0] ack_pending;
  logic        ack_waiting;
  logic [63:0] resend_pending;
  logic        resend_waiting;
  logic        restart_waiting;
  logic        ack_forward;
  logic        ack_rewinds;
  logic        resend_inside;
  logic        resend_forward;
  logic        settled;
  logic        offsets_changed;

  ring_window window (
    .clk, .acked, .read, .read_high, .ack_pending, .resend_pending, .changed(offsets_changed),
    .ack_forward, .ack_rewinds, .resend_forward, .resend_inside, .settled);

  // resend timer
  logic [6:0]  prescale;
  logic [31:0] idle_us;
  logic        idle_restart;
  logic        timeout;
  logic        sent_fresh;
  logic        rewind_taken;
  logic [23:0] sent_beyond_acked;
  logic        sent_unacked;

  // The timer runs only while a packet of the current epoch has been sent and
  // is not acknowledged. Words waiting in the read fifo or in the sender for
  // the flush do not count, because a timeout would discard them before they
  // leave. sent_offset is within 2**25 of acked, so 24 bits of 8-byte words
  // give the order.
  assign sent_beyond_acked = sent_offset - acked[26:3];

  always_ff @(posedge clk)
    sent_unacked <= sent_fresh && sent_valid && sent_epoch == epoch
                    && sent_beyond_acked != 0 && !sent_beyond_acked[23];

  always_ff @(posedge clk)
    timeout <= resend_timeout_us != 0 && idle_us >= resend_timeout_us;

  // scheduler
  typedef enum logic [1:0] {R_IDLE, R_REQUEST, R_BURST} phase_t;

  phase_t     phase;
  logic [2:0] settle;
  logic       last_write;
  logic [5:0] takes_left;
  logic       high_half;
  logic [31:0] wr_word;
  logic        wr_hole;

  logic want_write;
  logic want_read;
  logic write_urgent;
  logic choose_write;

  // alternate when both wait, unless the write fifo is half full
  always_ff @(posedge clk) begin
    want_write <= !write_empty && write_length != 0 && (write_level >= 10'(BURST_WORDS / 2) || flush);
    want_read <= read_length != 0;
    write_urgent <= write_level >= 10'd256;
  end

  assign choose_write = want_write && (!want_read || !last_write || write_urgent);

  // The host decision is registered from the flags and the window, which
  // hold still while settle counts down. Only the timeout may rise in the
  // meantime, and it is then taken a cycle later.
  logic        host_waiting;
  logic        pick_restart;
  logic        pick_resend;
  logic        pick_ack;
  logic        pick_timeout;
  logic        pick_forward;
  logic        pick_rewind;
  logic [63:0] rewind_to;
  logic        host_take;
  logic        host_held;
  logic        read_high_moves;
  logic [6:0]  gap_count;
  logic        gap_running;

  always_ff @(posedge clk) begin
    host_waiting <= restart_waiting || resend_waiting || ack_waiting || timeout;
    pick_restart <= restart_waiting;
    pick_resend <= !restart_waiting && resend_waiting;
    pick_ack <= !restart_waiting && !resend_waiting && ack_waiting;
    pick_timeout <= !restart_waiting && !resend_waiting && !ack_waiting;
    pick_forward <= resend_waiting ? resend_forward : ack_forward;

    if (restart_waiting)
      pick_rewind <= 1'b1;
    else if (resend_waiting)
      pick_rewind <= resend_inside;
    else if (ack_waiting)
      pick_rewind <= ack_forward && ack_rewinds;
    else
      pick_rewind <= timeout;

    if (resend_waiting && !restart_waiting)
      rewind_to <= resend_forward ? resend_pending : acked;
    else if (ack_waiting && !restart_waiting)
      rewind_to <= ack_pending;
    else
      rewind_to <= acked;
  end

  // The busy flag of the announcement crossing is taken a cycle late. It
  // rises two cycles after a take, while settle holds the next take off for
  // five.
  logic announcing;

  always_ff @(posedge clk)
    announcing <= replay_busy;

  // Rewinds are kept at least a microsecond apart, which bounds the epochs
  // that can pass over a word still in the read fifo. A rewind held here
  // does not stop the bursts.
  assign host_held = pick_rewind && gap_running;
  assign host_take = phase == R_IDLE && settle == 0 && host_waiting && !host_held && settled && !announcing;

  // read and read_high stay within 2**26 of each other
  assign read_high_moves = $signed(read_high[26:0] - read[26:0]) < 0;

  // write enables of the window inputs, read_high one cycle behind read
  assign offsets_changed = rst || host_take || (phase == R_REQUEST && req_ready && !req_write)
                           || read_high_moves || ack_valid || resend_valid;

  always_ff @(posedge clk) begin
    replay_load <= 1'b0;

    if (settle != 0)
      settle <= settle - 1'b1;

    if (read_high_moves)
      read_high <= read;

    if (write_empty || write_level >= 10'(BURST_WORDS / 2) || phase != R_IDLE)
      flush_timer <= '0;
    else if (!flush)
      flush_timer <= flush_timer + 1'b1;

    if (prescale == 7'(CYCLES_PER_US - 1)) begin
      prescale <= '0;
      if (idle_us != '1)
        idle_us <= idle_us + 1'b1;
    end else
      prescale <= prescale + 1'b1;
    if (!sent_unacked)
      idle_us <= '0;

    // a report from before a rewind says nothing of the new epoch. The clear
    // comes a cycle after the take, which no report of the new epoch can beat
    // because the announcement has yet to cross to eth_tx.
    rewind_taken <= host_take && pick_rewind;
    if (sent_arrived)
      sent_fresh <= 1'b1;
    if (rewind_taken)
      sent_fresh <= 1'b0;

    // the timer restarts a cycle after a forward acknowledgement or a rewind
    // is taken, so that the take decision does not reach the counter
    idle_restart <= host_take && ((pick_ack && pick_forward) || pick_rewind);

    if (host_take && pick_rewind) begin
      gap_count <= 7'(REWIND_GAP_CYCLES - 1);
      gap_running <= 1'b1;
    end else if (gap_count != 0) begin
      gap_count <= gap_count - 1'b1;
      gap_running <= gap_count != 7'd1;
    end

    if (idle_restart) begin
      idle_us <= '0;
      prescale <= '0;
    end

    case (phase)
      R_IDLE:
        // a rewind waits until eth_tx has the previous announcement, and the
        // ring read waits with it
        if (settle == 0 && host_waiting && !host_held) begin
          if (host_take) begin
            if (pick_restart)
              restart_waiting <= 1'b0;
            if (pick_resend) begin
              resend_waiting <= 1'b0;
              if (pick_forward)
                acked <= resend_pending;
            end
            if (pick_ack) begin
              ack_waiting <= 1'b0;
              if (pick_forward)
                acked <= ack_pending;
            end
            if (pick_rewind) begin
              read <= rewind_to;
              epoch <= epoch + 1'b1;
              replay_offset <= rewind_to;
              replay_timeout <= pick_timeout;
              replay_load <= 1'b1;
            end
            settle <= 3'd4;
          end
        end else if (settle == 0 && ctrl_ready && (want_write || want_read)) begin
          req_write <= choose_write;
          last_write <= choose_write;
          if (choose_write) begin
            req_address <= word_address(written[24:2], size_log2);
            req_length <= write_length;
            takes_left <= write_length;
          end else begin
            req_address <= word_address(read[24:2], size_log2);
            req_length <= read_length;
            read_next <= read + {56'd0, read_length, 2'b00};
            takes_left <= '0;
          end
          phase <= R_REQUEST;
        end

      R_REQUEST:
        if (req_ready) begin
          if (!req_write)
            read <= read_next;
          high_half <= 1'b0;
          phase <= R_BURST;
        end

      R_BURST:
        if (takes_left == 0) begin
          settle <= 3'd4;
          phase <= R_IDLE;
        end

      default:
        phase <= R_IDLE;
    endcase

    // The low half pops the fifo, so that a fifo emptied by a proc reset
    // mid-burst only masks the rest of the burst. The word for the next take
    // is registered a cycle ahead, so the block ram output reaches no pin
    // register through logic. The fifo head changes only on a pop, so the
    // registered low half is still the head when it is taken.
    if (wr_take && !high_half) begin
      wr_word <= write_data[63:32];
    end else if (wr_take || !high_half) begin
      wr_word <= write_data[31:0];
      wr_hole <= write_empty;
    end

    if (wr_take) begin
      takes_left <= takes_left - 1'b1;
      high_half <= !high_half;
      if (!high_half && !wr_hole)
        written <= written + 64'd8;
    end

    // a request arriving while the previous one is taken stays waiting
    if (ack_valid) begin
      ack_pending <= {ack_offset[63:3], 3'b0};
      ack_waiting <= 1'b1;
      settle <= 3'd4;
    end
    if (resend_valid) begin
      resend_pending <= {resend_offset[63:3], 3'b0};
      resend_waiting <= 1'b1;
      settle <= 3'd4;
    end
    if (tx_restart) begin
      restart_waiting <= 1'b1;
      settle <= 3'd4;
    end

    // read words requested and not yet in the fifo
    read_inflight <= read_inflight + (phase == R_REQUEST && req_ready && !req_write ? 10'(req_length) : 10'd0)
                     - {9'd0, rd_valid};

    if (rst) begin
      phase <= R_IDLE;
      settle <= 3'd4;
      written <= '0;
      read <= '0;
      read_high <= '0;
      acked <= '0;
      epoch <= '0;
      read_inflight <= '0;
      last_write <= 1'b0;
      ack_waiting <= 1'b0;
      resend_waiting <= 1'b0;
      restart_waiting <= 1'b1;
      takes_left <= '0;
      high_half <= 1'b0;
      flush_timer <= '0;
      prescale <= '0;
      idle_us <= '0;
      idle_restart <= 1'b0;
      sent_fresh <= 1'b0;
      rewind_taken <= 1'b0;
      gap_count <= '0;
      gap_running <= 1'b0;
      replay_offset <= '0;
      replay_timeout <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // settle outlasts the window, so the guard above never holds a request back
  always_ff @(posedge clk)
    if (!rst && phase == R_IDLE && settle == 0 && host_waiting && !settled)
      $error("host request taken before the offset window settled");

  // the registered host decision must still match the flags and the window
  // when it is taken
  logic [63:0] rewind_now;
  logic        pick_wrong;

  always_comb begin
    rewind_now = acked;
    if (resend_waiting && !restart_waiting)
      rewind_now = resend_forward ? resend_pending : acked;
    else if (ack_waiting && !restart_waiting)
      rewind_now = ack_pending;
    pick_wrong = pick_restart != restart_waiting
                 || pick_resend != (!restart_waiting && resend_waiting)
                 || pick_ack != (!restart_waiting && !resend_waiting && ack_waiting)
                 || pick_forward != (resend_waiting ? resend_forward : ack_forward)
                 || rewind_to != rewind_now;
  end

  always_ff @(posedge clk)
    if (!rst && host_take && pick_wrong)
      $error("host decision taken from stale flags");

  always_ff @(posedge clk)
    if (!rst && host_take && replay_busy)
      $error("rewind taken while the previous announcement crosses");

  // the window is exact only if every write of its inputs raises
  // offsets_changed. Reset cycles are skipped, because a reset driven at the
  // clock edge can clear the offsets one cycle before offsets_changed follows.
  logic         reset_seen;
  logic         changed_last;
  logic [319:0] offsets_last;

  initial
    reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    changed_last <= offsets_changed;
    offsets_last <= {acked, read, read_high, ack_pending, resend_pending};
    if (reset_seen && !rst && !changed_last && offsets_last != {acked, read, read_high, ack_pending, resend_pending})
      $error("window input written without offsets_changed");
  end
`endif

  assign req_valid = phase == R_REQUEST;
  assign write_pop = wr_take && !high_half && !wr_hole;
  assign wr_data = wr_word;
  assign wr_mask = wr_hole;

  assign req_tag = epoch;
  assign read_data = {rd_tag, rd_data};
  assign read_push = rd_valid;

endmodule

`default_nettype wire
