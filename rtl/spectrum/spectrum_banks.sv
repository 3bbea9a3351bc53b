module spectrum_banks
  import dpp_pkg::*;
#(
  parameter int ROI_COUNT_BITS = ROI_BITS
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  /* verilator lint_off UNUSEDSIGNAL */
  input  cluster_t    in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        in_valid,
  output logic        in_ready,

  input  logic        counter_latch,
  input  logic [47:0] time_now,
  input  logic [47:0] channel_live [CHANNELS],
  input  logic [47:0] channel_input [CHANNELS],
  input  roi_write_t  roi_write,

  output logic [63:0] record_word,
  output logic        record_valid,
  output logic        record_first,
  output logic        record_last,
  input  logic        record_ready,

  output logic [31:0] merged_advances,
  output logic [31:0] lost_latches,
  output logic        stop_done,
  output logic        readout_busy
);

  localparam int SETS = 8;
  localparam int LANES = CHANNELS + 1;
  localparam int READOUT_SAMPLES = 20_480;
  localparam int BIN_BITS = 11;

  // free counter sets
  logic [SETS-1:0] set_used;
  logic [2:0]      free_set;
  logic            free_found;

  always_comb begin
    free_found = 1'b0;
    free_set = '0;
    for (int i = SETS - 1; i >= 0; i--)
      if (!set_used[i]) begin
        free_found = 1'b1;
        free_set = 3'(i);
      end
  end

  // pending sets in latch order, each with the number of its latch
  logic [2:0] pending [4];
  logic [7:0] pending_number [4];
  logic [2:0] pending_count;
  logic       pop_set;
  logic       push_set;
  logic       lose_latch;

  // counter sets, time and live counters in entry 2s and input counters in entry 2s + 1
  logic                   set_wr_en;
  logic [3:0]             set_wr_addr;
  logic [LANES-1:0][47:0] set_wr_data;
  logic                   set_rd_en;
  logic [3:0]             set_rd_addr;
  logic [LANES-1:0][47:0] set_rd_data;

  sdp_block_ram #(.WIDTH(48 * LANES), .DEPTH_LOG2(4)) sets (
    .clk(clk), .wr_en(set_wr_en), .wr_addr(set_wr_addr), .wr_data(set_wr_data),
    .rd_en(set_rd_en), .rd_addr(set_rd_addr), .rd_data(set_rd_data));

  // a latch writes the time and live counters in the next cycle and the input counters in the one
  // after, so a latch in the cycle after an accepted one is refused (latches come once per sample at most)
  logic                      accept_latch;
  logic                      input_pending;
  logic [2:0]                input_set;
  logic [CHANNELS-1:0][47:0] input_held;

  assign accept_latch = counter_latch && !input_pending && free_found && pending_count < 3'd4;
  assign lose_latch = counter_latch && !accept_latch;
  assign push_set = input_pending;

  // latches are numbered as they are queued or lost and markers as they are taken, so the marker
  // of a lost latch misses its number at the head of the queue and goes on without a set. the
  // flags lag the counts by a cycle, which can only delay a marker.
  logic [7:0] latches_done;
  logic [7:0] markers_done;
  logic       set_due;
  logic       set_lost;

  always_ff @(posedge clk)
    if (rst) begin
      set_due <= 1'b0;
      set_lost <= 1'b0;
    end else begin
      set_due <= latches_done != markers_done;
      set_lost <= pending_count == 0 || pending_number[0] != markers_done;
    end

  always_ff @(posedge clk)
    if (accept_latch) begin
      input_set <= free_set;
      for (int c = 0; c < CHANNELS; c++)
        input_held[c] <= channel_input[c];
    end

  // the set memory is 23 block RAMs spread along the die, so its write port is driven from registers
  always_ff @(posedge clk) begin
    set_wr_en <= accept_latch || input_pending;
    set_wr_addr <= input_pending ? {input_set, 1'b1} : {free_set, 1'b0};
    set_wr_data[0] <= time_now;
    for (int c = 0; c < CHANNELS; c++)
      set_wr_data[1 + c] <= input_pending ? input_held[c] : channel_live[c];
  end

  // both banks are cleared after reset, because a reset without reconfiguration keeps their contents.
  // the input stays held one cycle longer, so the last clears pass the bank copies before a hit reads.
  logic                clearing;
  logic                clear_ending;
  logic [BIN_BITS-1:0] clear_all;

  always_ff @(posedge clk)
    if (rst) begin
      clearing <= 1'b1;
      clear_ending <= 1'b1;
      clear_all <= '0;
    end else begin
      clear_ending <= clearing;
      if (clearing) begin
        clear_all <= clear_all + 1'b1;
        if (clear_all == BIN_BITS'(BINS - 1))
          clearing <= 1'b0;
      end
    end

  // stream side
  logic        marker_valid;
  logic        marker_start;
  logic        marker_close;
  logic        marker_stop;
  logic        marker_merge;
  logic [51:0] marker_time;
  logic [2:0]  marker_set;
  logic        marker_lost;
  logic        recording;
  logic        swapped;
  logic        active_bank;
  logic [2:0]  open_set;
  logic [2:0]  old_set;
  logic [2:0]  new_set;
  logic        open_missing;
  logic        old_missing;
  logic        new_missing;
  logic        record_blank;
  logic [31:0] pixel_index;
  logic [31:0] open_pixel;
  logic [15:0] open_merged;
  logic [51:0] open_time;
  logic [CHANNELS-1:0] overflow [2];
  logic        start_readout;
  logic        readout_active;
  logic [31:0] record_pixel;
  logic [15:0] record_merged;
  logic [51:0] record_time;

  logic is_marker;
  logic is_event;
  logic histogram;
  logic close_pixel;
  logic hold_input;
  logic roi_room;

  assign is_marker = in_valid && in.marker;
  assign is_event = in_valid && !in.marker;

  // in_ready of an event written out, so the marker compares stay out of the bank controls
  assign histogram = is_event && recording && !in.flags[FLAG_NOENERGY]
                     && !clearing && !clear_ending && !marker_valid && !rst && roi_room;

  // a marker that needs a counter set waits for its latch, and a start waits for the last pixel of the previous run
  logic takes_set;

  assign takes_set = in.source == MARK_START || in.source == MARK_BOUNDARY || in.source == MARK_STOP;

  // an advance within one readout time of the pixel's opening joins the open pixel; any other
  // close waits for a readout that backpressure has stretched, so the outcome depends on the stream alone
  logic merge_advance;

  // the end of the merge window and the marker's compare against it are both registered, so a
  // marker waits two cycles after the pixel opens and one cycle after it arrives. the compare holds
  // while the marker waits, because a waiting input does not change.
  logic [COARSE_BITS-1:0] open_limit;
  logic                   limit_valid;
  logic                   in_window;
  logic                   window_valid;

  always_ff @(posedge clk) begin
    open_limit <= open_time[TS_BITS-1:FINE_BITS] + COARSE_BITS'(READOUT_SAMPLES);
    limit_valid <= !rst && !marker_valid;
    in_window <= in.ts[TS_BITS-1:FINE_BITS] < open_limit;
    window_valid <= !rst && limit_valid && !marker_valid && is_marker && !in_ready;
  end

  // a boundary whose set was lost cannot close the pixel, so it joins the open one
  assign merge_advance = in.source == MARK_BOUNDARY && (set_lost || swapped && in_window);

  always_comb begin
    hold_input = clearing || clear_ending;
    if (is_marker && takes_set)
      hold_input = clearing || clear_ending || !set_due || !window_valid
                   || enable && (readout_active || start_readout)
                      && (in.source == MARK_START || recording && !merge_advance);
  end

  // a marker is acted on in the cycle after it is taken, with the input held meanwhile, so the
  // decisions are registered before they fan out. its set leaves the queue in that cycle too, and
  // the flags follow in time, because the window compare keeps the next marker for four cycles.
  logic take_marker;

  assign in_ready = !hold_input && !marker_valid && !rst && roi_room;
  assign take_marker = is_marker && in_ready && takes_set;
  assign pop_set = marker_valid && !marker_lost;
  assign close_pixel = take_marker && recording && in.source != MARK_START;

`ifndef SYNTHESIS
  logic [2:0] recent_takes;

  always_ff @(posedge clk) begin
    recent_takes <= rst ? '0 : {recent_takes[1:0], take_marker};
    if (!rst)
      assert (!(take_marker && |recent_takes)) else $error("marker taken before the set flags followed");
  end
`endif

  // histogram pipeline. stage 1 is the capture register, the bank groups read at the end of
  // stage 2 and write at the end of stage 7, and the bin is incremented in stage 5.
  localparam int MATCH = 4;
  localparam int UPDATE = 5;
  localparam int WRITE = 6;
  localparam int BIN_FORWARD = 5;
  localparam int COUNT_FORWARD = 3;
  localparam int HIT_STAGES = MATCH + BIN_FORWARD;

  logic                hit_valid   [1:HIT_STAGES];
  logic [3:0]          hit_channel [1:HIT_STAGES];
  logic [BIN_BITS-1:0] hit_bin     [1:HIT_STAGES];
  logic                hit_bank    [1:HIT_STAGES];

  always_ff @(posedge clk) begin
    if (rst)
      for (int s = 1; s <= HIT_STAGES; s++)
        hit_valid[s] <= 1'b0;
    else begin
      hit_valid[1] <= histogram;
      for (int s = 2; s <= HIT_STAGES; s++)
        hit_valid[s] <= hit_valid[s - 1];
    end
    hit_channel[1] <= in.source;
    hit_bin[1] <= in.energy[15:16-BIN_BITS];
    hit_bank[1] <= active_bank;
    for (int s = 2; s <= HIT_STAGES; s++) begin
      hit_channel[s] <= hit_channel[s - 1];
      hit_bin[s] <= hit_bin[s - 1];
      hit_bank[s] <= hit_bank[s - 1];
    end
  end

  logic [15:0]         hist_return [CHANNELS];
  logic [15:0]         idle_return [CHANNELS];
  logic [15:0]         hist_any;
  logic [15:0]         idle_any;
  logic [15:0]         hist_pick;
  logic [15:0]         idle_pick;
  logic [15:0]         bin_now;
  logic [15:0]         bin_next;
  logic                write_saturated;
  logic [15:0]         bin_history [BIN_FORWARD];
  logic [31:0]         count_q [2];
  logic [31:0]         count_local;
  logic [31:0]         count_now;
  logic [31:0]         count_history [COUNT_FORWARD];

  // only the bank group that was read returns a value, so the selection is an OR of all of them
  always_comb begin
    hist_any = '0;
    idle_any = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      hist_any |= hist_return[c];
      idle_any |= idle_return[c];
    end
  end

  always_ff @(posedge clk) begin
    hist_pick <= hist_any;
    idle_pick <= idle_any;
    count_local <= count_q[hit_bank[MATCH]];
  end

  // a bin is read five cycles before the hits ahead of it are written, so their five writes are
  // forwarded, the newest first. the matches are found one stage early against the stages those
  // hits then occupy. the output counts are read later and written earlier, so three are forwarded.
  logic [BIN_FORWARD-1:0]   match;
  logic [COUNT_FORWARD-1:0] count_match;

  always_ff @(posedge clk) begin
    for (int d = 0; d < BIN_FORWARD; d++)
      match[d] <= hit_valid[MATCH + 1 + d] && hit_channel[MATCH + 1 + d] == hit_channel[MATCH]
                  && hit_bin[MATCH + 1 + d] == hit_bin[MATCH] && hit_bank[MATCH + 1 + d] == hit_bank[MATCH];
    for (int d = 0; d < COUNT_FORWARD; d++)
      count_match[d] <= hit_valid[MATCH + 1 + d] && hit_channel[MATCH + 1 + d] == hit_channel[MATCH]
                        && hit_bank[MATCH + 1 + d] == hit_bank[MATCH];
  end

  always_comb begin
    bin_now = hist_pick;
    for (int d = BIN_FORWARD - 1; d >= 0; d--)
      if (match[d])
        bin_now = bin_history[d];
  end

  always_comb begin
    count_now = count_local;
    for (int d = COUNT_FORWARD - 1; d >= 0; d--)
      if (count_match[d])
        count_now = count_history[d];
  end

  assign bin_next = bin_now == 16'hFFFF ? bin_now : bin_now + 1'b1;

  always_ff @(posedge clk) begin
    bin_history[0] <= bin_next;
    write_saturated <= bin_now == 16'hFFFF;
    count_history[0] <= count_now + 1'b1;
    for (int d = 1; d < BIN_FORWARD; d++)
      bin_history[d] <= bin_history[d - 1];
    for (int d = 1; d < COUNT_FORWARD; d++)
      count_history[d] <= count_history[d - 1];
  end

  always_ff @(posedge clk)
    if (rst)
      overflow <= '{default: '0};
    else begin
      if (hit_valid[WRITE] && write_saturated)
        overflow[hit_bank[WRITE]][hit_channel[WRITE]] <= 1'b1;
      if (start_readout)
        overflow[active_bank] <= '0;
    end

  // hits of the closed bank before their write stage, which the overflow flags of its record wait for
  logic closed_hits;

  always_ff @(posedge clk) begin
    closed_hits <= 1'b0;
    for (int s = 1; s <= WRITE; s++)
      if (hit_valid[s] && hit_bank[s] != active_bank)
        closed_hits <= 1'b1;
  end

  // readout side
  typedef enum logic [2:0] {READ_IDLE, READ_HEADER, READ_COUNTERS, READ_BINS, READ_DONE} read_state_t;

  read_state_t         read_state;
  logic [3:0]          read_channel;
  logic [BIN_BITS+1:0] read_step;
  logic [BIN_BITS-1:0] read_bin;
  logic                read_issue;
  logic [47:0]         word_build;
  logic [1:0]          bins_in_word;
  logic [2:0]          header_index;
  logic [3:0]          counter_phase;
  logic [47:0]         counter_old;
  logic [4:0]          fifo_level;
  logic                fifo_wr;
  logic [65:0]         fifo_data;
  logic                fifo_empty;
  logic [65:0]         fifo_q;

  assign read_bin = read_step[BIN_BITS-1:0];

  // bank controls, one-hot by channel and bank with one address and one data word per bank. a bin
  // read for the record is cleared in the cycle after its read, and while the banks are cleared
  // after reset every bank is read and cleared at clear_all.
  logic [CHANNELS-1:0] hist_target [2];
  logic [CHANNELS-1:0] idle_target [2];
  logic [CHANNELS-1:0] hist_select [2];
  logic [CHANNELS-1:0] idle_select [2];
  logic [CHANNELS-1:0] bank_read [2];
  logic [CHANNELS-1:0] bank_write [2];
  logic [BIN_BITS-1:0] read_address [2];
  logic [BIN_BITS-1:0] write_address [2];
  logic [15:0]         write_data [2];

  always_comb
    for (int b = 0; b < 2; b++) begin
      hist_target[b] = histogram && active_bank == b[0] ? CHANNELS'(1) << in.source : '0;
      idle_target[b] = read_issue && active_bank != b[0] ? CHANNELS'(1) << read_channel : '0;
      if (clearing)
        idle_target[b] = '1;
    end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      hist_select[b] <= hist_target[b];
      idle_select[b] <= idle_target[b];
      bank_read[b] <= hist_target[b] | idle_target[b];
      bank_write[b] <= idle_select[b];
      if (hit_valid[UPDATE] && hit_bank[UPDATE] == b[0])
        bank_write[b] <= idle_select[b] | CHANNELS'(1) << hit_channel[UPDATE];

      if (histogram && active_bank == b[0])
        read_address[b] <= in.energy[15:16-BIN_BITS];
      else
        read_address[b] <= clearing ? clear_all : read_bin;
      if (hit_valid[UPDATE] && hit_bank[UPDATE] == b[0]) begin
        write_address[b] <= hit_bin[UPDATE];
        write_data[b] <= bin_next;
      end else begin
        write_address[b] <= read_address[b];
        write_data[b] <= 16'd0;
      end
    end
  end

  // bank groups, each with its own copy of the bank controls, so no logic follows a long route
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [1:0]  hist_read;
    logic [1:0]  idle_read;
    logic [1:0]  hist_fetched;
    logic [1:0]  idle_fetched;
    logic [15:0] bank_q [2];
    logic [15:0] hist_data;
    logic [15:0] idle_data;

    // read data registered beside the banks, zero unless this group was read
    always_ff @(posedge clk) begin
      hist_read <= {hist_select[1][c], hist_select[0][c]};
      idle_read <= {idle_select[1][c], idle_select[0][c]};
      hist_fetched <= hist_read;
      idle_fetched <= idle_read;
      hist_data <= hist_fetched[0] ? bank_q[0] : hist_fetched[1] ? bank_q[1] : 16'd0;
      idle_data <= idle_fetched[0] ? bank_q[0] : idle_fetched[1] ? bank_q[1] : 16'd0;
    end

    assign hist_return[c] = hist_data;
    assign idle_return[c] = idle_data;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      /* verilator lint_off UNUSEDSIGNAL */
      logic                is_active;
      /* verilator lint_on UNUSEDSIGNAL */
      logic                rd_en;
      logic [BIN_BITS-1:0] rd_addr;
      logic                wr_en;
      logic [BIN_BITS-1:0] wr_addr;
      logic [15:0]         wr_data;

      // bank select, probed by the top-level testbench
      assign is_active = active_bank == b[0];

      // the copies load only when their bank is addressed, so synthesis keeps one per bank
      always_ff @(posedge clk) begin
        rd_en <= bank_read[b][c];
        wr_en <= bank_write[b][c];
        if (bank_read[b][c])
          rd_addr <= read_address[b];
        if (bank_write[b][c]) begin
          wr_addr <= write_address[b];
          wr_data <= write_data[b];
        end
      end

      sdp_ram #(.WIDTH(16), .DEPTH_LOG2(BIN_BITS)) memory_bank (
        .wr_clk(clk), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
        .rd_clk(clk), .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(bank_q[b]));
    end
  end

  // bins on their way back: shared copy, group copy, memory, group register, selection. the last
  // bin of a record is tagged at its issue, because words before it still return after the last issue.
  localparam int BIN_RETURN = 5;

  logic [BIN_RETURN-1:0] bin_flight;
  logic [BIN_RETURN-1:0] bin_final;
  logic                  bin_ready;
  logic                  bins_pending;

  always_ff @(posedge clk)
    if (rst) begin
      bin_flight <= '0;
      bin_final <= '0;
    end else begin
      bin_flight <= {bin_flight[BIN_RETURN-2:0], read_issue};
      bin_final <= {bin_final[BIN_RETURN-2:0],
                    read_issue && read_step == (BIN_BITS+2)'(BINS - 1) && read_channel == 4'(CHANNELS - 1)};
    end

  assign bin_ready = bin_flight[BIN_RETURN-1];

  // a bin is cleared two cycles before it is selected, so the clears are done once no bin is on its way
  assign bins_pending = |bin_flight;

  // set memory reads for the counters: old set word, then new set word
  logic        counter_read;
  logic        counter_returned;
  logic        counter_grouped;
  logic        counter_ready;
  logic [47:0] counter_value;
  logic [4:0]  counter_lane;

  assign set_rd_en = counter_read;

  always_ff @(posedge clk)
    counter_lane <= counter_phase[3:1] == 3'd0 ? 5'd0 : 5'(read_channel) + 5'd1;

  // the lane is chosen in two registered steps, because one 17-way selection after the block RAM
  // output does not meet the clock
  logic [19:0][47:0] lane_words;
  logic [4:0][47:0]  lane_group;

  assign lane_words = (20 * 48)'(set_rd_data);

  always_ff @(posedge clk) begin
    for (int g = 0; g < 5; g++)
      lane_group[g] <= lane_words[{3'(g), counter_lane[1:0]}];
    counter_value <= lane_group[counter_lane[4:2]];
  end

  // record output fifo, first and last flags ride with each word
  sync_fifo #(.WIDTH(66), .DEPTH_LOG2(4)) record_fifo (
    .clk(clk), .rst(rst), .wr_data(fifo_data), .wr_en(fifo_wr), .full(),
    .rd_data(fifo_q), .rd_en(record_valid && record_ready), .empty(fifo_empty), .level(fifo_level));

  assign record_valid = !fifo_empty;
  assign record_word = fifo_q[63:0];
  assign record_first = fifo_q[64];
  assign record_last = fifo_q[65];
  // from the closing marker until the last word has left the fifo, so that it
  // joins stop_done and the writer's own busy flag without a gap
  assign readout_busy = start_readout || readout_active || fifo_wr || fifo_level != '0;
  assign stop_done = marker_valid && marker_stop;

  // registered, so a word shows in it eight cycles after its last bin is issued. two more words
  // can be on their way by then, well inside the depth of the fifo.
  logic room;

  always_ff @(posedge clk)
    room <= fifo_level < 5'd9;
  assign read_issue = read_state == READ_BINS && room;

  // output counts, one memory per bank, counted through the bin pipeline and cleared when read out
  logic        count_clear;
  logic [31:0] idle_count;

  assign count_clear = read_state == READ_COUNTERS && counter_phase == 4'd6 && room;

  for (genvar b = 0; b < 2; b++) begin : g_count
    logic       is_active;
    logic [3:0] rd_addr;
    logic       wr_en;
    logic [3:0] wr_addr;
    logic       wr_count;

    assign is_active = active_bank == b[0];
    assign wr_count = hit_valid[WRITE] && hit_bank[WRITE] == b[0] && !clearing;
    assign rd_addr = hit_valid[MATCH - 1] && hit_bank[MATCH - 1] == b[0] ? hit_channel[MATCH - 1]
                                                                          : read_channel;
    assign wr_en = wr_count || count_clear && !is_active || clearing;
    assign wr_addr = clearing ? clear_all[3:0] : wr_count ? hit_channel[WRITE] : read_channel;

    sdp_block_ram #(.WIDTH(32), .DEPTH_LOG2(4)) memory_count (
      .clk(clk), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_count ? count_history[0] : 32'd0),
      .rd_en(1'b1), .rd_addr(rd_addr), .rd_data(count_q[b]));
  end

  // region counts, taken from the same hits as the bins and drained into the record after the output count
  logic        roi_drain;
  logic [63:0] roi_word;
  logic        roi_word_valid;
  logic [1:0]  roi_words_left;

  roi_counts #(.COUNT_BITS(ROI_COUNT_BITS)) regions (
    .clk(clk), .rst(rst), .clearing(clearing), .clear_address(clear_all[6:0]), .roi_write(roi_write),
    .room(roi_room), .hit(histogram), .hit_channel(in.source), .hit_bin(in.energy[15:16-BIN_BITS]),
    .hit_bank(active_bank), .drain(roi_drain), .drain_channel(read_channel), .drain_bank(!active_bank),
    .drain_word(roi_word), .drain_valid(roi_word_valid));

  // the idle memory is read at read_channel in every cycle. the last hits of a closed pixel are
  // written within seven cycles of the swap, long before a channel reaches its output count.
  always_ff @(posedge clk)
    idle_count <= count_q[!active_bank];

  logic [63:0] header_word;

  always_comb
    unique case (header_index)
      3'd0: header_word = {WORD_PIXEL, 8'(RECORD_VERSION), 12'd0, 8'(CHANNELS), 32'(RECORD_BYTES)};
      3'd1: header_word = {record_pixel, record_merged, 16'(RECORD_COUNTERS)};
      3'd2: header_word = {12'd0, record_time};
      default: header_word = {overflow[!active_bank], 48'd0};
    endcase

  always_ff @(posedge clk)
    if (rst) begin
      read_state <= READ_IDLE;
      readout_active <= 1'b0;
      fifo_wr <= 1'b0;
      roi_drain <= 1'b0;
      counter_read <= 1'b0;
      counter_returned <= 1'b0;
      counter_grouped <= 1'b0;
      counter_ready <= 1'b0;
    end else begin
      fifo_wr <= 1'b0;
      roi_drain <= 1'b0;
      counter_read <= 1'b0;
      counter_returned <= counter_read;
      counter_grouped <= counter_returned;
      counter_ready <= counter_grouped;

      unique case (read_state)
        READ_IDLE:
          if (start_readout) begin
            read_state <= READ_HEADER;
            readout_active <= 1'b1;
            header_index <= '0;
            read_channel <= '0;
          end

        READ_HEADER:
          if (room && !closed_hits) begin
            fifo_wr <= 1'b1;
            fifo_data <= {1'b0, header_index == 3'd0, header_word};
            header_index <= header_index + 1'b1;
            if (header_index == 3'd3) begin
              read_state <= READ_COUNTERS;
              counter_phase <= '0;
            end
          end

        READ_COUNTERS: begin
          // phases: 0/1 real old/new, 2/3 live, 4/5 input, 6 output, 7 regions, 8 region words
          if (counter_phase <= 4'd5 && !counter_read && !counter_returned && !counter_grouped
              && !counter_ready && room) begin
            counter_read <= 1'b1;
            set_rd_addr <= {counter_phase[0] ? new_set : old_set, counter_phase[3:1] == 3'd2};
          end
          if (counter_ready) begin
            if (!counter_phase[0]) begin
              counter_old <= counter_value;
              counter_phase <= counter_phase + 1'b1;
            end else begin
              fifo_wr <= 1'b1;
              fifo_data <= {2'b00, 16'd0, record_blank ? 48'd0 : counter_value - counter_old};
              counter_phase <= counter_phase + 1'b1;
            end
          end
          if (counter_phase == 4'd6 && room) begin
            fifo_wr <= 1'b1;
            fifo_data <= {2'b00, 32'd0, idle_count};
            counter_phase <= 4'd7;
          end
          // the four region words follow in consecutive cycles, which the fifo has room for
          if (counter_phase == 4'd7 && room) begin
            roi_drain <= 1'b1;
            roi_words_left <= 2'd3;
            counter_phase <= 4'd8;
          end
          if (roi_word_valid) begin
            fifo_wr <= 1'b1;
            fifo_data <= {2'b00, roi_word};
            roi_words_left <= roi_words_left - 1'b1;
            if (roi_words_left == 2'd0) begin
              read_state <= READ_BINS;
              read_step <= '0;
              bins_in_word <= '0;
            end
          end
        end

        READ_BINS:
          if (read_issue) begin
            read_step <= read_step + 1'b1;
            if (read_step == (BIN_BITS+2)'(BINS - 1)) begin
              read_state <= READ_DONE;
            end
          end

        READ_DONE:
          if (!bins_pending) begin
            if (read_channel == 4'(CHANNELS - 1)) begin
              read_state <= READ_IDLE;
              readout_active <= 1'b0;
            end else begin
              read_channel <= read_channel + 1'b1;
              read_state <= READ_COUNTERS;
              counter_phase <= '0;
            end
          end

        default: read_state <= READ_IDLE;
      endcase

      // assemble four returned bins per word
      if (bin_ready) begin
        word_build <= {idle_pick, word_build[47:16]};
        bins_in_word <= bins_in_word + 1'b1;
        if (bins_in_word == 2'd3) begin
          fifo_wr <= 1'b1;
          fifo_data <= {bin_final[BIN_RETURN-1], 1'b0, idle_pick, word_build};
        end
      end
    end

  // pixel bookkeeping
  logic readout_ending;

  assign readout_ending = read_state == READ_DONE && read_channel == 4'(CHANNELS - 1) && !bins_pending;

  always_ff @(posedge clk)
    if (rst) begin
      recording <= 1'b0;
      marker_valid <= 1'b0;
      swapped <= 1'b0;
      active_bank <= 1'b0;
      start_readout <= 1'b0;
      set_used <= '0;
      pending_count <= '0;
      latches_done <= '0;
      markers_done <= '0;
      input_pending <= 1'b0;
      merged_advances <= '0;
      lost_latches <= '0;
      pixel_index <= '0;
    end else begin
      start_readout <= 1'b0;

      // latch
      input_pending <= accept_latch;
      if (accept_latch)
        set_used[free_set] <= 1'b1;
      if (lose_latch)
        lost_latches <= lost_latches + 1'b1;

      // pending queue
      if (pop_set)
        for (int i = 0; i < 3; i++) begin
          pending[i] <= pending[i + 1];
          pending_number[i] <= pending_number[i + 1];
        end
      if (push_set) begin
        pending[2'(pop_set ? pending_count - 3'd1 : pending_count)] <= input_set;
        pending_number[2'(pop_set ? pending_count - 3'd1 : pending_count)] <= latches_done;
      end
      pending_count <= pending_count + 3'(push_set) - 3'(pop_set);
      latches_done <= latches_done + 8'(push_set) + 8'(lose_latch);
      if (marker_valid)
        markers_done <= markers_done + 1'b1;

      // marker decisions, acted on one cycle later
      marker_valid <= take_marker;
      marker_start <= take_marker && in.source == MARK_START && enable && !recording;
      marker_close <= close_pixel;
      marker_stop <= in.source == MARK_STOP;
      marker_merge <= merge_advance;
      marker_time <= in.ts;
      marker_set <= pending[0];
      marker_lost <= set_lost;

      // a popped set nobody needs is freed at once
      if (marker_valid && !marker_close && !marker_start && !marker_lost)
        set_used[marker_set] <= 1'b0;

      if (marker_valid && marker_start) begin
        recording <= 1'b1;
        swapped <= 1'b0;
        open_set <= marker_set;
        open_missing <= marker_lost;
        pixel_index <= '0;
        open_pixel <= '0;
        open_merged <= '0;
        open_time <= marker_time;
      end

      if (marker_valid && marker_close) begin
        pixel_index <= pixel_index + 1'b1;
        if (marker_stop)
          recording <= 1'b0;
        if (marker_merge) begin
          if (!marker_lost)
            set_used[marker_set] <= 1'b0;
          open_merged <= open_merged + 1'b1;
          merged_advances <= merged_advances + 1'b1;
        end else begin
          start_readout <= 1'b1;
          swapped <= 1'b1;
          active_bank <= !active_bank;
          old_set <= open_set;
          new_set <= marker_set;
          open_set <= marker_set;
          old_missing <= open_missing;
          new_missing <= marker_lost;
          open_missing <= marker_lost;
          record_blank <= open_missing || marker_lost;
          record_pixel <= open_pixel;
          record_merged <= open_merged;
          record_time <= open_time;
          open_pixel <= pixel_index + 1'b1;
          open_merged <= '0;
          open_time <= marker_time;
        end
      end

      // the opening set of a record is free once its readout ends, and the closing one too when no pixel is open
      if (readout_ending) begin
        if (!old_missing)
          set_used[old_set] <= 1'b0;
        if (!recording && !new_missing)
          set_used[new_set] <= 1'b0;
      end
    end

endmodule
