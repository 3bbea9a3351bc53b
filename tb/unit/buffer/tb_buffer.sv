`timescale 1ns / 1ps

module tb_buffer;

  import dpp_pkg::*;

  // clocks, sdram_shift 8.75 ns behind sdram
  logic clk = 0;
  logic clk_sdram = 0;
  logic clk_sdram_shift = 0;
  logic clk_tx = 0;
  logic clk_rx = 0;

  always #6.25 clk = ~clk;
  always #5.0 clk_sdram = ~clk_sdram;
  real shift_phase = 8.75;

  initial begin
    void'($value$plusargs("shift=%f", shift_phase));
    #(shift_phase);
    forever #5.0 clk_sdram_shift = ~clk_sdram_shift;
  end
  real tx_half_period = 4.0;

  always #(tx_half_period) clk_tx = ~clk_tx;
  always #4.02 clk_rx = ~clk_rx;

  logic rst = 1;
  logic rst_sdram = 1;
  logic rst_tx = 1;
  logic rst_rx = 1;

  // dut
  cluster_t    in;
  logic        in_valid = 0;
  logic        in_ready;
  logic        mapping_mode = 0;
  logic [63:0] record_word = '0;
  logic        record_valid = 0;
  logic        record_first = 0;
  logic        record_last = 0;
  logic        record_ready;
  logic [31:0] dropped_events;
  logic [31:0] dropped_records;
  logic        record_busy;
  logic [4:0]  ring_size_log2 = 5'd25;
  logic [31:0] resend_timeout_us = 32'd0;
  logic        sdram_ready;
  logic [31:0] ring_fill;
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_csn;
  logic        sdram_rasn;
  logic        sdram_casn;
  logic        sdram_wen;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic [31:0] stream_word;
  logic [3:0]  stream_epoch;
  logic        stream_valid;
  logic        stream_ready;
  logic [9:0]  stream_level;
  logic [3:0]  replay_epoch;
  logic [63:0] replay_offset;
  logic        replay_timeout;
  logic        replay_toggle;
  logic [26:3] sent_offset = '0;
  logic [3:0]  sent_epoch = '0;
  logic        sent_valid = 0;
  logic [63:0] ack_offset = '0;
  logic        ack_load = 0;
  logic        resend_load = 0;

  buffer_top dut (.*);

  sdram_model memory (
    .clk(sdram_clk), .cke(sdram_cke), .csn(sdram_csn), .rasn(sdram_rasn), .casn(sdram_casn),
    .wen(sdram_wen), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq), .dq_oe(dut.ring.ctrl.drive));

  // bookkeeping
  string test_name;
  int    errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // stimulus
  cluster_t items [$];
  int       item_index = 0;
  int       item_gap = 9;
  int       gap_left = 0;
  bit       feed = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready)
      item_index++;
    if (gap_left > 0)
      gap_left--;
    else if (in_valid && in_ready)
      gap_left = item_gap;
    if (feed && item_index < items.size() && gap_left == 0 && !(in_valid && in_ready && item_gap > 0)) begin
      in <= items[item_index];
      in_valid <= 1;
    end else
      in_valid <= 0;
  end

  function automatic cluster_t make_event(input logic [51:0] ts, input int channel);
    cluster_t c;
    c.marker = 0;
    c.source = 4'(channel);
    c.mult = 5'($urandom_range(1, 31));
    c.flags = 4'($urandom_range(0, 7));
    c.energy = 16'($urandom);
    c.ts = ts;
    return c;
  endfunction

  function automatic cluster_t make_marker(input logic [3:0] kind, input logic [51:0] ts, input logic [19:0] payload);
    cluster_t c;
    c.marker = 1;
    c.source = kind;
    c.mult = 0;
    c.flags = payload[19:16];
    c.energy = payload[15:0];
    c.ts = ts;
    return c;
  endfunction

  logic [51:0] stamp = 52'h0_0012_3456_7890;

  task automatic add_events(input int count);
    for (int i = 0; i < count; i++) begin
      stamp += 52'($urandom_range(0, 4000));
      items.push_back(make_event(stamp, $urandom_range(0, 15)));
    end
  endtask

  // records
  int record_count = 0;
  int record_index = 0;
  int record_words = 8260;
  int record_word_index = 0;
  bit record_feed = 0;

  function automatic logic [63:0] record_content(input int record, input int index);
    if (index == 0)
      return {WORD_PIXEL, 8'd1, 12'd0, 8'd16, 32'(record_words * 8)};
    return {32'(record), 32'(index)} ^ {16'h5a5a, 48'(index * 7919)};
  endfunction

  always @(posedge clk) begin
    if (record_valid && record_ready) begin
      if (record_word_index == record_words - 1) begin
        record_word_index = 0;
        record_index++;
      end else
        record_word_index++;
    end
    if (record_feed && record_index < record_count) begin
      record_word <= record_content(record_index, record_word_index);
      record_first <= record_word_index == 0;
      record_last <= record_word_index == record_words - 1;
      record_valid <= 1;
    end else
      record_valid <= 0;
  end

  // list words against the ListPacker of the C++ model
  import "DPI-C" function int reference_push(input bit marker, input int source, input int mult, input int flags,
                                             input int energy, input longint ts, output longint first,
                                             output longint second);
  import "DPI-C" function longint reference_gap(input int what, input int count);

  int          ref_index = 0;
  logic [63:0] expected [$];
  longint      gap_total = 0;
  longint      words_checked = 0;
  int          gap_words = 0;
  bit          resync = 0;
  bit          resync_started = 0;
  bit          restart_on_start = 0;
  int          lost_items = 0;
  int          ref_record = 0;
  int          ref_record_word = 0;
  longint      resync_gap = -1;
  logic [63:0] resync_time = '0;

  function automatic int model_push(input cluster_t c, output logic [63:0] first, output logic [63:0] second);
    longint a;
    longint b;
    int count;
    count = reference_push(c.marker, int'(c.source), int'(c.mult), int'(c.flags), int'(c.energy), longint'(c.ts),
                           a, b);
    first = a;
    second = b;
    return count;
  endfunction

  // the word an item is written as, for the searches after a restart
  function automatic logic [63:0] item_word(input cluster_t c);
    if (!c.marker)
      return {4'h1, c.source, c.mult, c.flags[2:0], c.energy, c.ts[31:0]};
    case (c.source)
      MARK_BOUNDARY: return {4'h3, 8'h0, c.flags, c.energy, c.ts[31:0]};
      MARK_START:    return {4'h4, c.energy[7:0], c.ts};
      MARK_STOP:     return {4'h5, 8'h0, c.ts};
      MARK_DEAD:     return {4'h6, 12'h0, c.energy, c.ts[31:0]};
      MARK_ALIVE:    return {4'h7, 12'h0, c.energy, c.ts[31:0]};
      default:       return '1;
    endcase
  endfunction

  // feeds items to the model until one of them is written, and returns its words
  function automatic bit next_written(output logic [63:0] first, output logic [63:0] second, output int count);
    while (ref_index < items.size()) begin
      count = model_push(items[ref_index], first, second);
      ref_index++;
      if (count > 0)
        return 1;
    end
    return 0;
  endfunction

  function automatic void skip_to(input int index);
    logic [63:0] first;
    logic [63:0] second;
    while (ref_index < index) begin
      void'(model_push(items[ref_index], first, second));
      ref_index++;
    end
  endfunction

  function automatic void check_list_word(input logic [63:0] w);
    logic [63:0] first;
    logic [63:0] second;
    int count;
    words_checked++;
    if (resync && !resync_started) begin
      resync_started = 1;
      if (w[63:60] != 4'h8)
        fail($sformatf("first word after the ring restart is %h, not a GAP word", w));
    end

    // after an sdram reset the items lost with the ring are found by the next item word
    if (resync) begin
      if (w[63:60] == 4'h8) begin
        resync_gap = longint'(w[31:0]);
        gap_words++;
        gap_total += w[31:0];
        return;
      end
      if (w[63:60] == 4'h2) begin
        resync_time = w;
        return;
      end
      for (int k = ref_index; k < items.size(); k++)
        if (item_word(items[k]) == w) begin
          lost_items += k - ref_index;
          skip_to(k);
          if (resync_gap >= 0 && reference_gap(0, int'(resync_gap)) != {4'h8, 4'h0, 24'h0, 32'(resync_gap)})
            fail("model GAP word differs");
          count = model_push(items[k], first, second);
          ref_index++;
          if (!(count == 2 && first == resync_time && second == w))
            fail($sformatf("model gives %0d words %h %h after the restart, the ring %h %h", count, first, second,
                           resync_time, w));
          resync = 0;
          return;
        end
      fail($sformatf("word %h after the ring restart matches no item", w));
      return;
    end

    if (expected.size() == 0 && w[63:60] == 4'h8) begin
      gap_words++;
      gap_total += w[31:0];
      for (int i = 0; i < int'(w[31:0]); i++)
        if (!next_written(first, second, count)) begin
          fail("gap word covers more items than were sent");
          break;
        end
      if (reference_gap(0, int'(w[31:0])) !== w)
        fail($sformatf("gap word %h differs from the model", w));
      return;
    end

    // after a proc reset the next run is found by its START word
    if (restart_on_start && w[63:60] == 4'h4) begin
      for (int k = ref_index; k < items.size(); k++)
        if (items[k].marker && items[k].source == MARK_START && item_word(items[k]) == w) begin
          lost_items += k - ref_index;
          skip_to(k);
          expected.delete();
          restart_on_start = 0;
          break;
        end
    end

    if (expected.size() == 0) begin
      if (!next_written(first, second, count)) begin
        fail($sformatf("unexpected word %h after the last item", w));
        return;
      end
      expected.push_back(first);
      if (count > 1)
        expected.push_back(second);
    end
    if (expected[0] !== w)
      fail($sformatf("list word %h, model gives %h (item %0d)", w, expected[0], ref_index - 1));
    void'(expected.pop_front());
  endfunction

  function automatic void check_record_word(input logic [63:0] w);
    words_checked++;
    // after an sdram reset the stream restarts with a GAP word at a record
    // boundary, and the second word of the next record names it
    if (resync) begin
      if (!resync_started) begin
        resync_started = 1;
        if (w[63:60] != 4'h8 || w[59:56] != 4'd1)
          fail($sformatf("first word after the ring restart is %h, not a GAP word of records", w));
        gap_words++;
        gap_total += w[31:0];
        ref_record_word = 0;
        return;
      end
      if (ref_record_word == 0) begin
        if (w !== record_content(0, 0))
          fail($sformatf("word %h after the restart is not a record header", w));
        ref_record_word = 1;
        return;
      end
      lost_items = int'((w ^ record_content(0, 1)) >> 32) - ref_record;
      ref_record = int'((w ^ record_content(0, 1)) >> 32);
      resync = 0;
    end
    if (ref_record_word == 0 && w[63:60] == 4'h8) begin
      if (w[59:56] != 4'd1)
        fail($sformatf("gap word of kind %0d in mapping mode", w[59:56]));
      gap_words++;
      gap_total += w[31:0];
      ref_record += int'(w[31:0]);
      return;
    end
    if (w !== record_content(ref_record, ref_record_word))
      fail($sformatf("record %0d word %0d is %h, expected %h", ref_record, ref_record_word, w,
                     record_content(ref_record, ref_record_word)));
    if (ref_record_word == record_words - 1) begin
      ref_record_word = 0;
      ref_record++;
    end else
      ref_record_word++;
  endfunction

  // host
  bit          host_stall = 0;
  bit          host_random_ready = 0;
  bit          host_seen_toggle = 0;
  bit          announced = 0;
  logic [3:0]  host_epoch;
  longint      host_offset;
  longint      host_expected = 0;
  longint      host_acked = 0;
  longint      drop_from = -1;
  longint      drop_to = -1;
  bit          drop_armed = 0;
  bit          send_resend = 1;
  bit          restart_expected = 0;
  int          announcements = 0;
  logic [31:0] low_half;
  int          ack_every = 1024;
  longint      resend_request = -1;
  longint      last_resend = -1;
  longint      ack_request = -1;
  bit          checking = 1;
  bit          capture = 0;
  logic [63:0] captured [$];
  bit          acks_held = 0;

  // eth_tx rules: a word of the announced epoch is sent when the MAC is ready,
  // a newer one (1 to 7 ahead) waits for its announcement, an older one is
  // dropped at once. The words are judged after a queue as deep as the
  // Ethernet unit's stream slice and input buffer. The read fifo then stops
  // at an odd level when the host stalls, and the tests named _even hold one
  // word less, so that it stops at an even level and can reach its depth.
  int          hold_words = 4;
  logic [35:0] held [$];
  int          held_count = 0;
  logic [31:0] head_word;
  logic [3:0]  epoch_distance;
  bit          head_take;
  bit          head_drop;
  logic        stall_now = 0;
  logic        ready_now = 1;

  assign stream_ready = stream_valid && held_count < hold_words;

  always @(posedge clk_tx) begin
    stall_now <= host_stall;
    ready_now <= !host_random_ready || ($urandom_range(0, 3) != 0);

    head_take = 0;
    head_drop = 0;
    if (held.size() != 0 && announced) begin
      head_word = held[0][31:0];
      epoch_distance = held[0][35:32] - host_epoch;
      head_take = epoch_distance == 0 && !stall_now && ready_now;
      head_drop = epoch_distance >= 4'd8;
    end
    if (head_take || head_drop)
      void'(held.pop_front());
    if (stream_valid && stream_ready)
      held.push_back({stream_epoch, stream_word});
    if (rst_tx) begin
      held.delete();
      sent_valid <= 0;
    end
    held_count <= held.size();

    if (head_take) begin
      if (drop_armed && host_offset >= drop_from && host_offset < drop_to) begin
        if (host_offset + 4 == drop_to)
          drop_armed = 0;
      end else if (host_offset == host_expected) begin
        if (host_offset % 8 == 0)
          low_half = head_word;
        else if (capture)
          captured.push_back({head_word, low_half});
        else if (checking) begin
          if (mapping_mode)
            check_record_word({head_word, low_half});
          else
            check_list_word({head_word, low_half});
        end
        host_expected += 4;
        if (host_expected - host_acked >= ack_every) begin
          host_acked = host_expected;
          ack_request = host_expected;
        end
      end else if (host_offset > host_expected && send_resend && last_resend != host_expected) begin
        resend_request = host_expected;
        last_resend = host_expected;
      end
      host_offset += 4;
      if (host_offset % 8 == 0) begin
        sent_offset <= 24'(host_offset >> 3);
        sent_epoch <= host_epoch;
        sent_valid <= 1;
      end
    end

    if (replay_toggle != host_seen_toggle) begin
      host_seen_toggle = replay_toggle;
      host_epoch <= replay_epoch;
      announced <= 1;
      host_offset = longint'(replay_offset);
      sent_valid <= 0;
      announcements++;
      if (restart_expected && replay_offset == 0) begin
        restart_expected = 0;
        host_expected = 0;
        host_acked = 0;
        resync = 1;
        expected.delete();
      end
    end
  end

  // acknowledgements leave from eth_rx
  longint final_ack = -1;
  always @(posedge clk_rx) begin
    ack_load <= 0;
    resend_load <= 0;
    if (resend_request >= 0) begin
      ack_offset <= 64'(resend_request);
      resend_load <= 1;
      resend_request = -1;
    end else if (ack_request >= 0 && !host_stall && !acks_held) begin
      ack_offset <= 64'(ack_request);
      ack_load <= 1;
      ack_request = -1;
    end else if (final_ack >= 0) begin
      ack_offset <= 64'(final_ack);
      ack_load <= 1;
      final_ack = -1;
    end
  end

  // read fifo watch
  // The sdram side takes a full read fifo for an eth_tx in reset and rewinds
  // when it empties, so the fifo must never fill while its reset hold is off.
  int read_fifo_peak = 0;
  int read_fifo_fills = 0;

  always @(posedge clk_sdram)
    if (!dut.read_fifo.wr_hold) begin
      if (int'(dut.read_level) > read_fifo_peak)
        read_fifo_peak = int'(dut.read_level);
      if (dut.read_held) begin
        if (read_fifo_fills == 0)
          fail("read fifo full while eth_tx is out of reset");
        read_fifo_fills++;
      end
    end

  // rewinds at least 100 sdram cycles apart
  int since_rewind = 1000;
  int closest_rewinds = 1000;

  always @(posedge clk_sdram)
    if (dut.ring.manager.replay_load && !rst_sdram) begin
      if (since_rewind < closest_rewinds)
        closest_rewinds = since_rewind;
      if (since_rewind < 100 && closest_rewinds == since_rewind)
        fail($sformatf("rewind %0d sdram cycles after the previous one", since_rewind));
      since_rewind = 1;
    end else if (since_rewind < 1000)
      since_rewind++;

  // the writer stays busy from a record's header to its last word
  always @(negedge clk)
    if (!rst && record_word_index != 0 && !record_busy)
      fail($sformatf("record_busy low at word %0d of record %0d", record_word_index, record_index));

  // a captured stream holds records and record GAP words, then list words
  task automatic check_captured();
    automatic int i = 0;
    while (i < captured.size() && (ref_record_word != 0 || captured[i][63:60] == 4'h9
                                   || captured[i][63:56] == {4'h8, 4'd1})) begin
      check_record_word(captured[i]);
      i++;
    end
    if (ref_record != record_count || ref_record_word != 0)
      fail($sformatf("list words begin at record %0d word %0d of %0d records", ref_record, ref_record_word,
                     record_count));
    if (gap_total != longint'(dropped_records))
      fail($sformatf("record GAP words count %0d, dropped_records %0d", gap_total, dropped_records));
    while (i < captured.size()) begin
      check_list_word(captured[i]);
      i++;
    end
    check_list_end();
  endtask

  // common tasks
  task automatic wait_proc(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic start_up();
    repeat (4) @(posedge clk);
    rst_rx <= 0;
    @(posedge clk_tx);
    rst_tx <= 0;
    @(posedge clk_sdram);
    rst_sdram <= 0;
    @(posedge clk);
    rst <= 0;
    wait (sdram_ready);
    wait_proc(2000);
  endtask

  task automatic drain(input int timeout_us);
    automatic realtime limit = $realtime + timeout_us * 1000.0;
    while ((item_index < items.size() || record_index < record_count || {dut.writer.accepted, 3'b0} != 27'(host_expected)
            || dut.ring.manager.written != 64'(host_expected)) && $realtime < limit)
      wait_proc(100);
    wait_proc(2000);
    final_ack = host_expected;
    wait_proc(2000);
  endtask

  task automatic check_list_end();
    logic [63:0] first;
    logic [63:0] second;
    int count;
    if (next_written(first, second, count) || expected.size() != 0)
      fail($sformatf("stream ended at item %0d of %0d with words outstanding", ref_index, items.size()));
  endtask

  task automatic run_start(input int run);
    stamp += 52'd1000;
    items.push_back(make_marker(MARK_START, stamp, 20'(run)));
  endtask

  task automatic run_stop();
    stamp += 52'd1000;
    items.push_back(make_marker(MARK_STOP, stamp, 20'd0));
  endtask

  // tests
  task automatic test_list_basic();
    // items outside a run and unknown markers are not written
    items.push_back(make_event(stamp, 3));
    items.push_back(make_marker(MARK_BOUNDARY, stamp, 20'd5));
    run_start(7);
    add_events(20);
    stamp += 52'h1_0000_0000;
    add_events(3);
    items.push_back(make_marker(MARK_BOUNDARY, stamp, 20'hABCDE));
    items.push_back(make_marker(4'd9, stamp, 20'd1));
    items.push_back(make_marker(MARK_DEAD, stamp + 1, 20'h00F0));
    stamp += 52'hFFFF_FFFF;
    items.push_back(make_marker(MARK_ALIVE, stamp, 20'h00F0));
    add_events(10);
    stamp = {20'hFFFFF, 32'hFFFF_FF00};
    add_events(5);
    run_stop();
    items.push_back(make_event(stamp + 5, 1));
    run_start(8);
    add_events(5);
    run_stop();
    start_up();
    item_gap = 1;
    feed = 1;
    drain(200);
    check_list_end();
    if (dropped_events != 0)
      fail($sformatf("%0d events dropped", dropped_events));
    if (gap_words != 0)
      fail("gap word without a drop");
    $display("list words checked: %0d", words_checked);
  endtask

  task automatic test_wrap();
    ring_size_log2 = 5'd16;
    run_start(1);
    add_events(90000);
    run_stop();
    start_up();
    item_gap = 9;
    feed = 1;
    drain(20000);
    check_list_end();
    if (dropped_events != 0 || gap_words != 0)
      fail($sformatf("%0d events dropped, %0d gap words with prompt acknowledgements", dropped_events, gap_words));
    if (dut.ring.manager.written < 64'd10 * 65536)
      fail($sformatf("ring of 64 KB written only to offset %0d", dut.ring.manager.written));
    if (ring_fill != 0)
      fail($sformatf("ring fill %0d after the last acknowledgement", ring_fill));
    $display("bytes through the ring: %0d, wraps: %0d", dut.ring.manager.written, dut.ring.manager.written / 65536);
  endtask

  task automatic test_resend(input bit by_timeout);
    automatic int epoch_before;
    ring_size_log2 = 5'd16;
    if (by_timeout) begin
      send_resend = 0;
      resend_timeout_us = 32'd50;
    end
    run_start(2);
    add_events(12000);
    run_stop();
    start_up();
    drop_from = 20480;
    drop_to = 21504;
    drop_armed = 1;
    epoch_before = announcements;
    item_gap = 9;
    feed = 1;
    drain(20000);
    check_list_end();
    if (drop_armed)
      fail("the packet to lose was never sent");
    if (announcements < epoch_before + 1 || dut.ring.manager.epoch < 4'd2)
      fail($sformatf("no rewind seen, epoch %0d", dut.ring.manager.epoch));
    if (dropped_events != 0 || gap_words != 0)
      fail("drops during a resend");
    $display("rewinds: %0d, epoch now %0d", announcements - 1, dut.ring.manager.epoch);
  endtask

  task automatic test_full_list();
    ring_size_log2 = 5'd16;
    run_start(3);
    add_events(30000);
    for (int i = 0; i < 4; i++) begin
      stamp += 52'd10;
      items.push_back(make_marker(MARK_BOUNDARY, stamp, 20'(i)));
      add_events(2000);
    end
    run_stop();
    start_up();
    item_gap = 9;
    host_stall = 1;
    feed = 1;
    wait (dropped_events > 1000);
    wait_proc(20000);
    host_stall = 0;
    drain(40000);
    check_list_end();
    if (dropped_events == 0 || gap_words == 0)
      fail("ring never filled");
    if (gap_total != dropped_events)
      fail($sformatf("gap words count %0d, dropped_events %0d", gap_total, dropped_events));
    $display("dropped events: %0d in %0d gap words", dropped_events, gap_words);
  endtask

  task automatic test_full_mapping();
    mapping_mode = 1;
    ring_size_log2 = 5'd17;
    record_count = 8;
    start_up();
    host_stall = 1;
    record_feed = 1;
    wait (dropped_records >= 3);
    wait_proc(5000);
    host_stall = 0;
    drain(40000);
    if (ref_record != record_count || ref_record_word != 0)
      fail($sformatf("stream ended at record %0d word %0d", ref_record, ref_record_word));
    if (gap_total != dropped_records || dropped_records == 0)
      fail($sformatf("gap words count %0d, dropped_records %0d", gap_total, dropped_records));
    if (dropped_events != 0)
      fail("events dropped in mapping mode");
    $display("dropped records: %0d in %0d gap words", dropped_records, gap_words);
  endtask

  task automatic test_sdram_reset_mapping();
    automatic int dropped_before;
    mapping_mode = 1;
    ring_size_log2 = 5'd17;
    record_count = 10;
    start_up();
    record_feed = 1;
    wait (record_index == 2 && record_word_index == 3000);
    restart_expected = 1;
    dropped_before = dropped_records;
    @(posedge clk_sdram);
    rst_sdram <= 1;
    repeat (300) @(posedge clk);
    @(posedge clk_sdram);
    rst_sdram <= 0;
    drain(40000);
    if (restart_expected || resync)
      fail("the stream did not restart after the sdram reset");
    if (dropped_records == dropped_before)
      fail("the record cut by the sdram reset was not counted");
    if (ref_record != record_count || ref_record_word != 0)
      fail($sformatf("stream ended at record %0d word %0d", ref_record, ref_record_word));
    $display("records lost with the ring: %0d, dropped: %0d", lost_items, dropped_records);
  endtask

  task automatic test_ack_beyond();
    automatic logic [63:0] acked_before;
    ring_size_log2 = 5'd16;
    run_start(4);
    add_events(3000);
    run_stop();
    start_up();
    ack_every = 1 << 30;
    item_gap = 9;
    feed = 1;
    wait_proc(20000);
    acked_before = dut.ring.manager.acked;
    @(posedge clk_rx);
    ack_offset <= dut.ring.manager.read_high + 64'd8;
    ack_load <= 1;
    @(posedge clk_rx);
    ack_load <= 0;
    wait_proc(200);
    if (dut.ring.manager.acked != acked_before)
      fail("acknowledgement beyond the highest offset read was taken");
    @(posedge clk_rx);
    ack_offset <= 64'(host_expected) & ~64'd7;
    ack_load <= 1;
    @(posedge clk_rx);
    ack_load <= 0;
    wait_proc(200);
    if (dut.ring.manager.acked != (64'(host_expected) & ~64'd7) && dut.ring.manager.acked == acked_before)
      fail("valid acknowledgement was not taken");
    acked_before = dut.ring.manager.acked;
    @(posedge clk_rx);
    ack_offset <= acked_before - 64'd8;
    ack_load <= 1;
    @(posedge clk_rx);
    ack_load <= 0;
    wait_proc(200);
    if (dut.ring.manager.acked != acked_before)
      fail("acknowledgement below the current one was taken");
    ack_every = 1024;
    ack_request = host_expected;
    drain(20000);
    check_list_end();
  endtask

  task automatic test_sdram_reset();
    automatic bit refused = 1;
    automatic int dropped_before;
    ring_size_log2 = 5'd16;
    run_start(5);
    add_events(20000);
    run_stop();
    start_up();
    item_gap = 9;
    feed = 1;
    wait (item_index > 6000);
    restart_expected = 1;
    @(posedge clk_sdram);
    rst_sdram <= 1;
    dropped_before = dropped_events;
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      if (dut.fifo_full !== 1'b1)
        refused = 0;
      if (dut.fifo_write)
        fail("write fifo took a word with sdram in reset");
    end
    if (!refused)
      fail("write fifo accepted while sdram was in reset");
    @(posedge clk_sdram);
    rst_sdram <= 0;
    // first cycle after the reset: an acknowledgement and an sdram command slot
    ack_offset <= 64'd0;
    ack_load <= 1;
    @(posedge clk_rx);
    ack_load <= 0;
    drain(40000);
    if (restart_expected)
      fail("no replay announcement at offset 0 after the sdram reset");
    // about 30 events arrive during the reset alone, and the packer drops them
    // rather than stalling the coincidence output
    if (dropped_events < dropped_before + 20)
      fail($sformatf("only %0d events dropped while the sdram was in reset", dropped_events - dropped_before));
    check_list_end();
    $display("items lost with the ring: %0d, dropped while down: %0d", lost_items, dropped_events);
  endtask

  task automatic test_tx_reset();
    ring_size_log2 = 5'd16;
    run_start(6);
    add_events(12000);
    run_stop();
    start_up();
    item_gap = 9;
    feed = 1;
    wait (item_index > 4000);
    @(posedge clk_tx);
    rst_tx <= 1;
    repeat (20) @(posedge clk_tx);
    if (stream_valid !== 1'b0)
      fail("stream valid while eth_tx is in reset");
    rst_tx <= 0;
    drain(20000);
    check_list_end();
    if (dropped_events != 0)
      fail("drops around the eth_tx reset");
  endtask

  task automatic test_rx_reset();
    automatic logic [63:0] acked_before;
    ring_size_log2 = 5'd16;
    resend_timeout_us = 32'd200;
    run_start(14);
    add_events(12000);
    run_stop();
    start_up();
    item_gap = 9;
    feed = 1;
    wait (item_index > 4000);
    @(posedge clk_rx);
    rst_rx <= 1;
    // a handshake already under way may finish, but the host's acknowledgements
    // offered during the reset must not arrive
    repeat (10) @(posedge clk_rx);
    acked_before = dut.ring.manager.acked;
    repeat (4000) @(posedge clk_rx);
    if (dut.ring.manager.acked != acked_before)
      fail("acknowledgement taken from eth_rx in reset");
    if (host_acked <= longint'(acked_before))
      fail("the host sent no acknowledgement during the eth_rx reset");
    rst_rx <= 0;
    drain(20000);
    check_list_end();
    if (dropped_events != 0)
      fail("drops around the eth_rx reset");
    if (ring_fill != 0)
      fail($sformatf("ring fill %0d after the last acknowledgement", ring_fill));
  endtask

  task automatic test_proc_reset();
    automatic int second_run;
    automatic bit refused = 1;
    ring_size_log2 = 5'd16;
    run_start(9);
    add_events(20000);
    second_run = items.size();
    run_start(10);
    add_events(6000);
    run_stop();
    start_up();
    item_gap = 9;
    feed = 1;
    wait (item_index > 6000);
    restart_on_start = 1;
    @(posedge clk);
    rst <= 1;
    repeat (30) begin
      @(posedge clk);
      if (in_ready !== 1'b0 || record_ready !== 1'b0)
        refused = 0;
    end
    if (!refused)
      fail("proc input ready while proc is in reset");
    feed = 0;
    item_index = second_run;
    rst <= 0;
    // first cycle after the reset: the start of the next run
    feed = 1;
    drain(40000);
    check_list_end();
    if (restart_on_start)
      fail("the run after the proc reset never reached the host");
    if (dut.writer.live !== 1'b1)
      fail("ring writer did not resynchronize after the proc reset");
    $display("items cut by the proc reset: %0d", lost_items);
  endtask

  // repeated timeouts while the host withholds its acknowledgements wrap the
  // 4-bit epoch many times
  task automatic test_rewind_storm();
    automatic int announced_before;
    ring_size_log2 = 5'd16;
    resend_timeout_us = 32'd2;
    run_start(12);
    add_events(12000);
    run_stop();
    start_up();
    item_gap = 9;
    feed = 1;
    wait (item_index > 2000);
    announced_before = announcements;
    acks_held = 1;
    wait_proc(16000);
    acks_held = 0;
    wait_proc(2000);
    resend_timeout_us = 32'd10000;
    drain(40000);
    check_list_end();
    if (announcements - announced_before < 40)
      fail($sformatf("only %0d rewinds during the stall", announcements - announced_before));
    if (dropped_events != 0)
      fail("drops during the rewinds");
    $display("rewinds during the stall: %0d", announcements - announced_before);
  endtask

  // With eth_tx at 2 MHz an announcement takes about 150 sdram cycles, and a
  // RESEND every 3 eth_rx cycles would rewind many times during one of them.
  // At the line clock the announcement is quick and the rewind spacing holds
  // the requests back instead.
  task automatic test_resend_burst(input real half_period);
    automatic int announced_before;
    tx_half_period = half_period;
    ring_size_log2 = 5'd16;
    run_start(13);
    add_events(3000);
    run_stop();
    start_up();
    item_gap = 199;
    feed = 1;
    wait (item_index > 600);
    announced_before = announcements;
    repeat (1000) begin
      @(posedge clk_rx);
      ack_offset <= 64'(host_expected) & ~64'd7;
      resend_load <= 1;
      @(posedge clk_rx);
      resend_load <= 0;
      @(posedge clk_rx);
    end
    drain(40000);
    check_list_end();
    $display("rewinds announced during the burst: %0d", announcements - announced_before);
    if (announcements - announced_before < 5)
      fail("too few rewinds");
  endtask

  task automatic test_rate();
    automatic realtime first;
    automatic realtime last;
    automatic real megabytes;
    ring_size_log2 = 5'd16;
    run_start(11);
    add_events(30000);
    run_stop();
    start_up();
    item_gap = 4;
    void'($value$plusargs("gap=%d", item_gap));
    feed = 1;
    wait (item_index > 2000);
    first = $realtime;
    wait (item_index > 27000);
    last = $realtime;
    megabytes = 25000.0 * 8.0 / ((last - first) * 1.0e-9) / 1.0e6;
    drain(40000);
    check_list_end();
    if (dropped_events != 0)
      fail("drops at full rate with prompt acknowledgements");
    $display("list rate: %0.1f MB/s written and read, %0.2f M events/s", megabytes, megabytes / 8.0);
    if (megabytes < 91.5)
      fail("below 91.5 MB/s each way, the 66 MB/s write plus 117 MB/s resend budget");
  endtask

  // The host stalls with the whole 8 M events per second (64 MB/s) of list
  // words still coming. With room in the ring nothing may be lost, and the
  // fill at the end of the stall must hold everything offered. Without room
  // the first drop may come only when the ring is full to within the event
  // reserve and the slack of the free-space crossing.
  localparam longint DROP_SLACK = 4096;

  longint fill_at_drop = -1;

  always @(posedge clk)
    if (dropped_events != 0 && fill_at_drop < 0)
      fill_at_drop = longint'(dut.ring.manager.written - dut.ring.manager.acked);

  task automatic test_stall(input int ring_log2, input int stall_ms);
    automatic longint ring_bytes = longint'(1) << ring_log2;
    automatic longint offered;
    automatic longint fill;
    automatic longint stall_items;
    automatic int fed_before;
    automatic realtime stalled;
    automatic realtime resumed;
    ring_size_log2 = 5'(ring_log2);
    resend_timeout_us = 32'd10000;
    run_start(15);
    add_events(8000 * (stall_ms + 6));
    run_stop();
    start_up();
    item_gap = 9;
    feed = 1;
    wait (item_index > 8000);

    host_stall = 1;
    stalled = $realtime;
    fed_before = item_index;
    wait_proc(80000 * stall_ms);
    fill = longint'(dut.ring.manager.written - dut.ring.manager.acked);
    stall_items = item_index - fed_before;
    resumed = $realtime;
    host_stall = 0;
    offered = stall_items * 8;
    $display("stall of %0.1f ms: %0d events offered (%0.1f MB/s), ring fill %0d of %0d bytes, %0d events dropped",
             (resumed - stalled) / 1.0e6, stall_items, offered / ((resumed - stalled) * 1.0e-3), fill, ring_bytes,
             dropped_events);
    if (stall_items < 8000 * stall_ms * 99 / 100)
      fail($sformatf("source slowed to %0d events in %0d ms", stall_items, stall_ms));

    drain(40000 + 1000 * stall_ms);
    check_list_end();
    if (offered + 2 * DROP_SLACK < ring_bytes) begin
      if (dropped_events != 0 || gap_words != 0)
        fail($sformatf("%0d events dropped, %0d gap words with room in the ring", dropped_events, gap_words));
      if (fill < offered)
        fail($sformatf("ring fill %0d after the stall, %0d bytes offered", fill, offered));
    end else begin
      if (dropped_events == 0 || gap_words == 0)
        fail("the ring never filled");
      if (fill_at_drop < ring_bytes - DROP_SLACK)
        fail($sformatf("first drop with %0d of %0d bytes in the ring", fill_at_drop, ring_bytes));
      if (gap_total != dropped_events)
        fail($sformatf("gap words count %0d, dropped_events %0d", gap_total, dropped_events));
      $display("first drop at a fill of %0d bytes, %0d short of the ring; %0d events dropped in %0d gap words",
               fill_at_drop, ring_bytes - fill_at_drop, dropped_events, gap_words);
    end
    if (ring_fill != 0)
      fail($sformatf("ring fill %0d after the last acknowledgement", ring_fill));
    $display("resumed stream: %0d words checked against the model", words_checked);
  endtask

  task automatic test_record_mode_change();
    mapping_mode = 1;
    capture = 1;
    record_count = 1;
    run_start(9);
    add_events(200);
    run_stop();
    start_up();
    record_feed = 1;
    wait (record_word_index == 3000);
    mapping_mode = 0;
    item_gap = 1;
    feed = 1;
    drain(20000);
    check_captured();
    if (dropped_records != 0 || dropped_events != 0)
      fail($sformatf("%0d records and %0d events dropped", dropped_records, dropped_events));
    $display("words captured: %0d", captured.size());
  endtask

  task automatic test_record_gap_list();
    mapping_mode = 1;
    capture = 1;
    ring_size_log2 = 5'd17;
    record_count = 2;
    run_start(10);
    add_events(300);
    run_stop();
    start_up();
    host_stall = 1;
    record_feed = 1;
    wait (record_index == 2);
    wait_proc(2000);
    if (dropped_records != 1)
      fail($sformatf("%0d records dropped at a full ring, expected 1", dropped_records));
    mapping_mode = 0;
    item_gap = 9;
    feed = 1;
    wait (item_index == items.size());
    wait_proc(5000);
    host_stall = 0;
    drain(40000);
    check_captured();
    $display("record GAP words: %0d, words captured: %0d", gap_words, captured.size());
  endtask

  task automatic test_record_gap_small();
    automatic longint reported = 0;
    mapping_mode = 1;
    capture = 1;
    ring_size_log2 = 5'd16;
    record_count = 3;
    ack_every = 8;
    run_start(11);
    add_events(100);
    run_stop();
    start_up();
    record_feed = 1;
    wait (record_index == 3);
    wait_proc(20000);
    foreach (captured[i])
      if (captured[i][63:56] == {4'h8, 4'd1})
        reported += captured[i][31:0];
    if (dropped_records != 3 || reported != 3)
      fail($sformatf("%0d records dropped, %0d reported by GAP words in mapping mode", dropped_records, reported));
    mapping_mode = 0;
    item_gap = 9;
    feed = 1;
    drain(20000);
    check_captured();
    $display("record GAP words: %0d", gap_words);
  endtask

  // events dropped at a full ring, then mapping mode while their GAP is owed
  task automatic test_event_gap_mapping();
    automatic longint reported = 0;
    capture = 1;
    ring_size_log2 = 5'd16;
    run_start(12);
    add_events(30000);
    run_stop();
    start_up();
    item_gap = 9;
    host_stall = 1;
    feed = 1;
    wait (dropped_events > 1000);
    mapping_mode = 1;
    wait_proc(20000);
    host_stall = 0;
    drain(40000);
    foreach (captured[i]) begin
      if (captured[i][63:60] == 4'h0 || captured[i][63:60] > 4'h8)
        fail($sformatf("word %0d of type %0d in a list stream", i, captured[i][63:60]));
      if (captured[i][63:56] == {4'h8, 4'd0})
        reported += captured[i][31:0];
      words_checked++;
    end
    if (reported != longint'(dropped_events))
      fail($sformatf("%0d events dropped, %0d reported by GAP words", dropped_events, reported));
    $display("dropped events: %0d, reported: %0d", dropped_events, reported);
  endtask

  initial begin
    in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "list_basic";
    $display("test %s", test_name);
    case (test_name)
      "list_basic":   test_list_basic();
      "wrap":         test_wrap();
      "resend":       test_resend(0);
      "timeout":      test_resend(1);
      "full_list":    test_full_list();
      "full_mapping": test_full_mapping();
      "record_mode_change": test_record_mode_change();
      "record_gap_list": test_record_gap_list();
      "record_gap_small": test_record_gap_small();
      "event_gap_mapping": test_event_gap_mapping();
      "ack_beyond":   test_ack_beyond();
      "sdram_reset":  test_sdram_reset();
      "sdram_reset_mapping": test_sdram_reset_mapping();
      "tx_reset":     test_tx_reset();
      "proc_reset":   test_proc_reset();
      "rx_reset":     test_rx_reset();
      "rate":         test_rate();
      "rewind_storm": test_rewind_storm();
      "resend_burst": test_resend_burst(250.0);
      "resend_storm": test_resend_burst(4.0);
      "stall":        test_stall(25, 20);
      "stall_full":   test_stall(20, 20);
      "full_list_even":    begin hold_words = 3; test_full_list(); end
      "full_mapping_even": begin hold_words = 3; test_full_mapping(); end
      "stall_even":        begin hold_words = 3; test_stall(25, 20); end
      "stall_full_even":   begin hold_words = 3; test_stall(20, 20); end
      "stall_250ms":  test_stall(25, 250);
      "stall_600ms":  test_stall(25, 600);
      default:        fail({"unknown test ", test_name});
    endcase
    if (words_checked == 0)
      fail("no words reached the host");
    if (memory.violations != 0)
      fail("sdram timing violations");
    $display("sdram: %0d activates, %0d writes, %0d reads, %0d refreshes", memory.activates, memory.writes,
             memory.reads, memory.refreshes);
    $display("read fifo: peak level %0d of 512, %0d cycles full out of reset", read_fifo_peak, read_fifo_fills);
    $display("closest rewinds: %0d sdram cycles apart", closest_rewinds);
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

  // the long stalls need more simulated time than the other tests
  initial begin
    #1;
    if (test_name == "stall_250ms" || test_name == "stall_600ms")
      #2000ms;
    else
      #200ms;
    $display("FAIL %s (time-out)", test_name);
    $fatal(1, "time-out");
  end

endmodule
