`timescale 1ns / 1ps

module tb_packets;

  import dpp_pkg::*;

  logic clk = 0;
  logic clk_sdram = 0;
  logic clk_sdram_shift = 0;
  logic clk_tx = 0;
  logic clk_rx = 0;

  always #6.25 clk = ~clk;
  always #5.0 clk_sdram = ~clk_sdram;
  always #4.0 clk_tx = ~clk_tx;
  always #4.02 clk_rx = ~clk_rx;

  initial begin
    #8.75;
    forever #5.0 clk_sdram_shift = ~clk_sdram_shift;
  end

  logic rst = 1;
  logic rst_sdram = 1;
  logic rst_tx = 1;
  logic rst_rx = 1;

  // buffer
  cluster_t    in = '0;
  logic        in_valid = 0;
  logic        in_ready;
  logic [31:0] dropped_events;
  logic [31:0] dropped_records;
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
  logic [26:3] sent_offset;
  logic [3:0]  sent_epoch;
  logic        sent_valid;
  logic [63:0] ack_offset = '0;
  logic        ack_load = 0;

  buffer_top dut (
    .clk, .rst, .in, .in_valid, .in_ready, .mapping_mode(1'b0),
    .record_word('0), .record_valid(1'b0), .record_first(1'b0), .record_last(1'b0), .record_ready(),
    .dropped_events, .dropped_records,
    .clk_sdram, .rst_sdram, .clk_sdram_shift, .ring_size_log2(5'd16), .resend_timeout_us,
    .sdram_ready, .ring_fill,
    .sdram_clk, .sdram_cke, .sdram_csn, .sdram_rasn, .sdram_casn, .sdram_wen, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq,
    .clk_tx, .rst_tx, .stream_word, .stream_epoch, .stream_valid, .stream_ready, .stream_level,
    .replay_epoch, .replay_offset, .replay_timeout, .replay_toggle,
    .sent_offset, .sent_epoch, .sent_valid,
    .clk_rx, .rst_rx, .ack_offset, .ack_load, .resend_load(1'b0));

  sdram_model memory (
    .clk(sdram_clk), .cke(sdram_cke), .csn(sdram_csn), .rasn(sdram_rasn), .casn(sdram_casn),
    .wen(sdram_wen), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq), .dq_oe(dut.ring.ctrl.drive));

  // sender of the Ethernet unit, behind its stream slice
  logic [31:0] slice_word;
  logic [3:0]  slice_epoch;
  logic        slice_valid;
  logic        slice_ready;
  logic        announce;
  logic        packet_ready;
  logic [8:0]  packet_words;
  logic [63:0] packet_offset;
  logic        packet_done = 0;
  logic        packet_busy;
  logic [7:0]  packet_rd_addr = '0;
  logic [31:0] packet_rd_data;

  skid_buffer #(.WIDTH(36)) slice (
    .clk(clk_tx), .rst(rst_tx),
    .in_data({stream_epoch, stream_word}), .in_valid(stream_valid), .in_ready(stream_ready),
    .out_data({slice_epoch, slice_word}), .out_valid(slice_valid), .out_ready(slice_ready));

  eth_stream #(.FLUSH_CYCLES(12500)) sender (
    .clk(clk_tx), .rst(rst_tx),
    .stream_word(slice_word), .stream_epoch(slice_epoch), .stream_valid(slice_valid), .stream_ready(slice_ready),
    .replay_epoch, .replay_offset, .replay_toggle, .announce,
    .sent_offset, .sent_epoch, .sent_valid,
    .packet_ready, .packet_words, .packet_offset, .packet_done, .packet_busy,
    .packet_rd_addr, .packet_rd_data);

  string test_name;
  int    errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // MAC as eth_tx runs it: the choice is registered and checked again a
  // cycle later, then a preamble, the body read from the slot and the end.
  // The slot ram has a registered address and output, so a word arrives two
  // cycles after its address is chosen.
  typedef enum {M_IDLE, M_GO, M_PREAMBLE, M_BODY, M_GAP} mac_state_t;

  mac_state_t  mac_state = M_IDLE;
  int          mac_count = 0;
  int          body_words = 0;
  logic [63:0] body_offset;
  logic [31:0] body [$];
  logic [1:0]  body_pipe = '0;

  assign packet_busy = mac_state == M_GO || mac_state == M_PREAMBLE || mac_state == M_BODY;

  // packets that reached the host, in order
  longint  packet_offsets [$];
  int      packet_lengths [$];
  realtime packet_times [$];
  int      lose_packets = 0;
  longint  taken = 0;
  longint  ack_request = -1;
  logic [63:0] payload [$];

  always @(posedge clk_tx) begin
    packet_done <= 0;
    body_pipe <= {body_pipe[0], mac_state == M_BODY};
    if (body_pipe[1])
      body.push_back(packet_rd_data);
    case (mac_state)
      M_IDLE:
        if (packet_ready && !rst_tx)
          mac_state <= M_GO;
      M_GO:
        if (packet_ready) begin
          body_words = int'(packet_words);
          body_offset = packet_offset;
          body.delete();
          mac_count <= 0;
          mac_state <= M_PREAMBLE;
        end else
          mac_state <= M_IDLE;
      M_PREAMBLE: begin
        mac_count <= mac_count + 1;
        if (mac_count == 45) begin
          mac_count <= 0;
          mac_state <= M_BODY;
        end
      end
      M_BODY: begin
        packet_rd_addr <= 8'(mac_count);
        mac_count <= mac_count + 1;
        if (mac_count == body_words - 1) begin
          mac_count <= 0;
          mac_state <= M_GAP;
        end
      end
      default: begin
        if (mac_count == 2)
          packet_done <= 1;
        mac_count <= mac_count + 1;
        if (mac_count == 20)
          mac_state <= M_IDLE;
      end
    endcase
  end

  // host
  always @(posedge clk_tx)
    if (packet_done) begin
      if (body.size() < body_words)
        fail($sformatf("packet at %0d carried %0d of %0d words", body_offset, body.size(), body_words));
      if (lose_packets > 0) begin
        lose_packets--;
        $display("%0t: packet at %0d of %0d bytes lost", $realtime, body_offset, body_words * 4);
      end else begin
        packet_offsets.push_back(longint'(body_offset));
        packet_lengths.push_back(body_words * 4);
        packet_times.push_back($realtime);
        $display("%0t: packet at %0d of %0d bytes", $realtime, body_offset, body_words * 4);
        if (longint'(body_offset) == taken) begin
          for (int i = 0; i + 1 < body_words; i += 2)
            payload.push_back({body[i + 1], body[i]});
          taken += body_words * 4;
        end
        ack_request = taken;
      end
    end

  always @(posedge clk_rx) begin
    ack_load <= 0;
    if (ack_request >= 0) begin
      ack_offset <= 64'(ack_request);
      ack_load <= 1;
      ack_request = -1;
    end
  end

  // timeout rewinds and the time the ring took the words
  int      timeout_rewinds = 0;
  realtime written_at = -1;

  always @(posedge clk_sdram) begin
    if (dut.ring.manager.replay_load && dut.ring.manager.replay_timeout)
      timeout_rewinds++;
    if (written_at < 0 && dut.ring.manager.written == 64'd16)
      written_at = $realtime;
  end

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
    repeat (2000) @(posedge clk);
  endtask

  // a list run of no events writes its START and STOP words, 16 bytes
  logic [63:0] start_word;
  logic [63:0] stop_word;

  task automatic short_run();
    cluster_t marker;
    marker = '0;
    marker.marker = 1;
    marker.source = MARK_START;
    marker.energy = 16'd3;
    marker.ts = 52'h0_0000_0123_4567;
    start_word = {WORD_START, 8'd3, marker.ts};
    @(posedge clk);
    in <= marker;
    in_valid <= 1;
    do @(posedge clk); while (!in_ready);
    marker.source = MARK_STOP;
    marker.energy = '0;
    marker.ts += 52'd800;
    stop_word = {WORD_STOP, 8'd0, marker.ts};
    in <= marker;
    do @(posedge clk); while (!in_ready);
    in_valid <= 0;
  endtask

  task automatic wait_taken(input longint bytes, input int limit_us);
    automatic realtime limit = $realtime + limit_us * 1000.0;
    while (taken < bytes && $realtime < limit)
      repeat (100) @(posedge clk);
  endtask

  task automatic check_short_payload();
    if (taken != 16) begin
      fail($sformatf("host holds %0d of 16 bytes", taken));
      return;
    end
    if (payload[0] !== start_word || payload[1] !== stop_word)
      fail($sformatf("payload %h %h, expected %h %h", payload[0], payload[1], start_word, stop_word));
    repeat (400) @(posedge clk);
    if (ring_fill != 0)
      fail($sformatf("ring fill %0d after the acknowledgement", ring_fill));
  endtask

  // A timeout below the flush time must not rewind the words that wait for
  // the flush. The packet leaves 100 us after the ring took its words.
  task automatic test_short_flush();
    realtime delay;
    resend_timeout_us = 32'd50;
    start_up();
    short_run();
    wait_taken(16, 600);
    check_short_payload();
    if (packet_times.size() != 1)
      fail($sformatf("%0d packets reached the host, expected one", packet_times.size()));
    else begin
      delay = (packet_times[0] - written_at) / 1000.0;
      $display("packet left %0.1f us after the ring took its words", delay);
      if (delay < 100.0 || delay > 103.0)
        fail($sformatf("packet left %0.1f us after its words were written, not 100 to 103 us", delay));
    end
    if (timeout_rewinds != 0)
      fail($sformatf("%0d timeout rewinds with every packet acknowledged", timeout_rewinds));
  endtask

  // A packet that is lost still comes again on the timeout, which counts
  // from its transmission, and waits for the flush once more.
  task automatic test_lost_short();
    realtime sent_at;
    realtime delay;
    resend_timeout_us = 32'd50;
    lose_packets = 1;
    start_up();
    short_run();
    wait (lose_packets == 0 || $realtime > written_at + 300000.0);
    sent_at = $realtime;
    wait_taken(16, 800);
    check_short_payload();
    if (lose_packets != 0)
      fail("the packet to lose was never sent");
    if (timeout_rewinds != 1)
      fail($sformatf("%0d timeout rewinds, expected one", timeout_rewinds));
    if (packet_times.size() != 1 || packet_offsets[0] != 0)
      fail($sformatf("%0d packets after the loss, expected one at offset 0", packet_times.size()));
    else begin
      delay = (packet_times[0] - sent_at) / 1000.0;
      $display("resent packet left %0.1f us after the lost one", delay);
      if (delay < 150.0 || delay > 154.0)
        fail($sformatf("resent packet left %0.1f us after the lost one, not 150 to 154 us", delay));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "short_flush";
    $display("test %s", test_name);
    case (test_name)
      "short_flush": test_short_flush();
      "lost_short":  test_lost_short();
      default:       fail({"unknown test ", test_name});
    endcase
    if (memory.violations != 0)
      fail("sdram timing violations");
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL %s (time-out)", test_name);
    $fatal(1, "time-out");
  end

endmodule
