`timescale 1ns/1ps

module tb_common;

  // two unrelated clocks, about 80 and 100 MHz, whose periods wander
  // independently by up to 2%
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  real  half_a = 6.25;
  real  half_b = 5.0;

  initial forever begin
    #(half_a) clk_a = ~clk_a;
    if (clk_a) half_a = wander(half_a, 6.25);
  end

  initial forever begin
    #(half_b) clk_b = ~clk_b;
    if (clk_b) half_b = wander(half_b, 5.0);
  end

  function automatic real wander(input real value, input real nominal);
    real step;
    step = (real'($urandom_range(0, 200)) - 100.0) * 0.0002;
    value = value + step;
    if (value > nominal * 1.02) value = nominal * 1.02;
    if (value < nominal * 0.98) value = nominal * 0.98;
    return value;
  endfunction

  // results
  int    passed = 0;
  int    failed = 0;
  int    errors = 0;
  string test_name;
  bit    expect_wrong = 1'b0;

  task automatic begin_test(input string name);
    test_name = name;
    errors = 0;
  endtask

  task automatic end_test();
    if (errors == 0) begin
      passed++;
      $display("pass %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  function automatic void error(input string text);
    errors++;
    if (errors <= 10)
      $display("  %s: %s at %0t", test_name, text, $time);
  endfunction

  // async_fifo, written on clk_a and read on clk_b
  logic        af_wr_rst = 1'b1;
  logic [15:0] af_wr_data = '0;
  logic        af_wr_en = 1'b0;
  logic        af_wr_full;
  logic [4:0]  af_wr_level;
  logic        af_rd_rst = 1'b1;
  logic [15:0] af_rd_data;
  logic        af_rd_en = 1'b0;
  logic        af_rd_empty;
  logic [4:0]  af_rd_level;

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) af (
    .wr_clk(clk_a), .wr_rst(af_wr_rst), .wr_data(af_wr_data), .wr_en(af_wr_en), .wr_full(af_wr_full),
    .wr_level(af_wr_level), .rd_clk(clk_b), .rd_rst(af_rd_rst), .rd_data(af_rd_data), .rd_en(af_rd_en),
    .rd_empty(af_rd_empty), .rd_level(af_rd_level));

  int          af_write_percent = 0;
  int          af_read_percent = 0;
  logic [15:0] af_expected [$];
  logic [15:0] af_next = 16'h1000;
  int          af_written = 0;
  int          af_read = 0;
  bit          af_force_write = 1'b0;
  bit          af_force_read = 1'b0;

  always @(negedge clk_a) begin
    af_wr_en <= af_force_write || ($urandom_range(0, 99) < af_write_percent);
    af_wr_data <= af_next;
  end

  always @(negedge clk_b)
    af_rd_en <= af_force_read || ($urandom_range(0, 99) < af_read_percent);

  always @(posedge clk_a) begin
    if ((af_wr_rst || af_rd_rst) && !af_wr_full)
      error("wr_full low while a side is in reset");
    if (af_wr_en && !af_wr_full) begin
      af_expected.push_back(af_wr_data);
      af_next <= af_next + 16'd1;
      af_written++;
    end
  end

  always @(posedge clk_b) begin
    if ((af_wr_rst || af_rd_rst) && !af_rd_empty)
      error("rd_empty low while a side is in reset");
    if (!af_rd_empty) begin
      if (af_expected.size() == 0)
        error($sformatf("word %h offered with nothing written", af_rd_data));
      else if (af_rd_data !== af_expected[0])
        error($sformatf("head %h, expected %h", af_rd_data, af_expected[0]));
      if (af_rd_en) begin
        if (af_expected.size() != 0)
          void'(af_expected.pop_front());
        af_read++;
      end
    end
  end

  // stop writing and read everything out
  task automatic af_drain();
    af_write_percent = 0;
    af_read_percent = 100;
    repeat (60) @(posedge clk_b);
    if (af_expected.size() != 0)
      error($sformatf("%0d words never came out", af_expected.size()));
    if (!af_rd_empty || af_rd_level != 0)
      error($sformatf("not empty after draining: rd_empty %0d rd_level %0d", af_rd_empty, af_rd_level));
    if (af_wr_full || af_wr_level != 0)
      error($sformatf("writer sees full %0d level %0d after draining", af_wr_full, af_wr_level));
    af_read_percent = 0;
  endtask

  task automatic test_af_order();
    int start_written;
    begin_test("async_fifo_order_and_integrity");
    start_written = af_written;
    for (int phase = 0; phase < 6; phase++) begin
      af_write_percent = phase % 3 == 0 ? 90 : phase % 3 == 1 ? 40 : 70;
      af_read_percent = phase % 3 == 0 ? 30 : phase % 3 == 1 ? 95 : 70;
      repeat (3000) @(posedge clk_a);
    end
    af_drain();
    if (af_written - start_written < 5000)
      error($sformatf("only %0d words moved", af_written - start_written));
    end_test();
  endtask

  task automatic test_af_full_empty();
    int accepted;
    begin_test("async_fifo_full_and_empty");
    af_read_percent = 0;
    af_write_percent = 100;
    repeat (200) @(posedge clk_a);
    af_write_percent = 0;
    accepted = af_expected.size();
    repeat (20) @(posedge clk_b);
    if (!af_wr_full)
      error("wr_full low with the reader stopped");
    if (accepted < 16)
      error($sformatf("full after %0d words, expected at least 16", accepted));
    if (af_rd_level != accepted)
      error($sformatf("rd_level %0d with %0d words held", af_rd_level, accepted));
    if (af_rd_empty)
      error("rd_empty high with words held");

    // one pop frees the writer within a few cycles
    @(negedge clk_b);
    af_force_read = 1'b1;
    @(negedge clk_b);
    af_force_read = 1'b0;
    repeat (8) @(posedge clk_a);
    if (af_wr_full)
      error("wr_full still high after a pop");
    af_drain();
    end_test();
  endtask

  task automatic test_af_fwft();
    int waited;
    begin_test("async_fifo_first_word_fall_through");
    af_read_percent = 0;
    @(negedge clk_a);
    af_force_write = 1'b1;
    @(negedge clk_a);
    af_force_write = 1'b0;
    waited = 0;
    while (af_rd_empty && waited < 20) begin
      @(posedge clk_b);
      waited++;
    end
    if (af_rd_empty)
      error("word never shown without rd_en");
    else if (waited > 6)
      error($sformatf("word shown after %0d read cycles", waited));
    repeat (5) @(posedge clk_b);
    if (af_rd_empty || af_rd_level != 1)
      error("head not held while rd_en is low");
    af_drain();
    end_test();
  endtask

  // reset one or both sides in mid-traffic; writes and reads are attempted
  // in the first cycle after each release
  task automatic af_reset(input bit write_side, input bit read_side, input int cycles);
    af_write_percent = 70;
    af_read_percent = 60;
    repeat (500) @(posedge clk_a);
    #1.3;
    if (write_side) af_wr_rst = 1'b1;
    if (read_side) af_rd_rst = 1'b1;
    af_expected.delete();
    fork
      begin
        if (write_side) begin
          repeat (cycles) @(posedge clk_a);
          #0.1;
          af_wr_rst = 1'b0;
          af_force_write = 1'b1;
          repeat (3) @(posedge clk_a);
          af_force_write = 1'b0;
        end
      end
      begin
        if (read_side) begin
          repeat (cycles + 7) @(posedge clk_b);
          #0.1;
          af_rd_rst = 1'b0;
          af_force_read = 1'b1;
          repeat (3) @(posedge clk_b);
          af_force_read = 1'b0;
        end
      end
    join
    repeat (500) @(posedge clk_a);
    af_drain();
  endtask

  task automatic test_af_write_reset();
    int start_written;
    begin_test("async_fifo_write_reset_alone");
    start_written = af_written;
    af_reset(1'b1, 1'b0, 9);
    af_reset(1'b1, 1'b0, 1);
    if (af_written - start_written < 200)
      error("too little traffic");
    end_test();
  endtask

  task automatic test_af_read_reset();
    begin_test("async_fifo_read_reset_alone");
    af_reset(1'b0, 1'b1, 9);
    af_reset(1'b0, 1'b1, 1);
    end_test();
  endtask

  task automatic test_af_both_reset();
    begin_test("async_fifo_both_resets_overlapping");
    af_reset(1'b1, 1'b1, 5);
    end_test();
  endtask

  // sync_fifo on clk_a
  logic        sf_rst = 1'b1;
  logic [15:0] sf_wr_data = '0;
  logic        sf_wr_en = 1'b0;
  logic        sf_full;
  logic [15:0] sf_rd_data;
  logic        sf_rd_en = 1'b0;
  logic        sf_empty;
  logic [4:0]  sf_level;

  sync_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) sf (
    .clk(clk_a), .rst(sf_rst), .wr_data(sf_wr_data), .wr_en(sf_wr_en), .full(sf_full), .rd_data(sf_rd_data),
    .rd_en(sf_rd_en), .empty(sf_empty), .level(sf_level));

  int          sf_write_percent = 0;
  int          sf_read_percent = 0;
  logic [15:0] sf_expected [$];
  logic [15:0] sf_next = 16'h2000;
  int          sf_moved = 0;
  int          sf_max_held = 0;
  int          sf_written_at [$];
  int          sf_cycle = 0;

  always @(negedge clk_a) begin
    sf_wr_en <= $urandom_range(0, 99) < sf_write_percent;
    sf_rd_en <= $urandom_range(0, 99) < sf_read_percent;
    sf_wr_data <= sf_next;
  end

  always @(posedge clk_a) begin
    sf_cycle++;
    if (sf_rst) begin
      if (!sf_full)
        error("full low in reset");
    end else begin
      if (sf_level != sf_expected.size())
        error($sformatf("level %0d with %0d words held", sf_level, sf_expected.size()));
      if (sf_full && sf_expected.size() < 16)
        error($sformatf("full with %0d words held", sf_expected.size()));
      // a word may take two cycles to reach the head
      if (sf_empty && sf_expected.size() != 0 && sf_written_at[0] + 2 <= sf_cycle)
        error($sformatf("empty with %0d words held, the oldest written %0d cycles ago", sf_expected.size(),
                        sf_cycle - sf_written_at[0]));
      if (!sf_empty && sf_expected.size() == 0)
        error("not empty with nothing held");
      if (!sf_empty && sf_rd_data !== sf_expected[0])
        error($sformatf("head %h, expected %h", sf_rd_data, sf_expected[0]));
      if (sf_rd_en && !sf_empty) begin
        void'(sf_expected.pop_front());
        void'(sf_written_at.pop_front());
        sf_moved++;
      end
      if (sf_wr_en && !sf_full) begin
        sf_expected.push_back(sf_wr_data);
        sf_written_at.push_back(sf_cycle);
        sf_next <= sf_next + 16'd1;
      end
      if (sf_expected.size() > sf_max_held)
        sf_max_held = sf_expected.size();
    end
  end

  task automatic test_sf_order();
    begin_test("sync_fifo_order_level_full");
    for (int phase = 0; phase < 4; phase++) begin
      sf_write_percent = phase % 2 ? 30 : 95;
      sf_read_percent = phase % 2 ? 90 : 20;
      repeat (2000) @(posedge clk_a);
    end
    sf_write_percent = 0;
    sf_read_percent = 100;
    repeat (40) @(posedge clk_a);
    if (sf_max_held < 16)
      error($sformatf("never filled, at most %0d held", sf_max_held));
    if (sf_moved < 1000)
      error("too little traffic");
    if (!sf_empty || sf_expected.size() != 0)
      error("not empty after draining");
    end_test();
  endtask

  task automatic test_sf_reset();
    begin_test("sync_fifo_reset_mid_traffic");
    sf_write_percent = 80;
    sf_read_percent = 40;
    repeat (300) @(posedge clk_a);
    #1;
    sf_rst = 1'b1;
    sf_expected.delete();
    sf_written_at.delete();
    repeat (4) @(posedge clk_a);
    #1;
    sf_rst = 1'b0;
    repeat (300) @(posedge clk_a);
    sf_write_percent = 0;
    sf_read_percent = 100;
    repeat (40) @(posedge clk_a);
    if (!sf_empty || sf_expected.size() != 0)
      error("not empty after draining");
    end_test();
  endtask

  // cdc_handshake from clk_a to clk_b. Values jump by up to 2^16 between
  // loads, as a cumulative acknowledgement does, and carry their complement
  // in the upper half, so a torn value is seen at once.
  logic        hs_src_rst = 1'b1;
  logic [63:0] hs_src_data = '0;
  logic        hs_src_load = 1'b0;
  logic        hs_src_busy;
  logic        hs_dst_rst = 1'b1;
  logic [63:0] hs_dst_data;
  logic        hs_dst_valid;

  cdc_handshake #(.WIDTH(64)) hs (
    .src_clk(clk_a), .src_rst(hs_src_rst), .src_data(hs_src_data), .src_load(hs_src_load), .src_busy(hs_src_busy),
    .dst_clk(clk_b), .dst_rst(hs_dst_rst), .dst_data(hs_dst_data), .dst_valid(hs_dst_valid));

  int          hs_load_percent = 0;
  bit          hs_force_load = 1'b0;
  logic [31:0] hs_counter = 32'd1;
  logic [31:0] hs_newest = 32'd0;
  logic [31:0] hs_delivered = 32'd0;
  logic [63:0] hs_held;
  bit          hs_loaded [logic [31:0]];
  int          hs_deliveries = 0;

  function automatic logic [63:0] hs_word(input logic [31:0] count);
    return {~count, count};
  endfunction

  always @(negedge clk_a) begin
    hs_src_load <= hs_force_load || ($urandom_range(0, 99) < hs_load_percent);
    hs_src_data <= hs_word(hs_counter);
  end

  always @(posedge clk_a)
    if (hs_src_load) begin
      if (!hs_src_rst) begin
        hs_loaded[hs_counter] = 1'b1;
        hs_newest = hs_counter;
      end
      hs_counter <= hs_counter + 32'($urandom_range(1, 1 << 16));
    end

  // a pulse made just before the reset may still show in its first cycle
  bit hs_dst_rst_seen = 1'b0;

  always @(posedge clk_b) begin
    if (hs_dst_valid) begin
      if (hs_dst_rst && hs_dst_rst_seen)
        error("dst_valid after an edge with dst_rst high");
      if (hs_dst_data[63:32] !== ~hs_dst_data[31:0])
        error($sformatf("torn value %h", hs_dst_data));
      else if (!hs_loaded.exists(hs_dst_data[31:0]))
        error($sformatf("value %h was never loaded outside a reset", hs_dst_data[31:0]));
      else if (hs_dst_data[31:0] <= hs_delivered)
        error($sformatf("value %0d after %0d", hs_dst_data[31:0], hs_delivered));
      hs_delivered = hs_dst_data[31:0];
      hs_held = hs_dst_data;
      hs_deliveries++;
    end else if (hs_deliveries > 0 && !hs_dst_rst && hs_dst_data !== hs_held) begin
      error($sformatf("dst_data changed to %h without dst_valid", hs_dst_data));
      hs_held = hs_dst_data;
    end
    hs_dst_rst_seen = hs_dst_rst;
  end

  task automatic hs_settle();
    hs_load_percent = 0;
    repeat (40) @(posedge clk_b);
    if (hs_delivered != hs_newest)
      error($sformatf("newest value %0d not delivered, last delivered %0d", hs_newest, hs_delivered));
    else if (hs_dst_data !== hs_word(hs_newest))
      error("dst_data does not hold the newest value");
  endtask

  task automatic test_hs_newest();
    int start;
    begin_test("cdc_handshake_newest_value");
    start = hs_deliveries;
    for (int burst = 0; burst < 40; burst++) begin
      hs_load_percent = burst % 4 == 0 ? 100 : burst % 4 == 1 ? 30 : burst % 4 == 2 ? 8 : 60;
      repeat (50 + burst * 7) @(posedge clk_a);
      hs_settle();
    end
    if (hs_deliveries - start < 100)
      error("too few deliveries");
    end_test();
  endtask

  task automatic test_hs_source_reset();
    begin_test("cdc_handshake_source_reset");
    for (int i = 0; i < 6; i++) begin
      hs_load_percent = 50;
      repeat (30 + i * 13) @(posedge clk_a);
      #1.1;
      hs_src_rst = 1'b1;
      repeat (5 + i) @(posedge clk_a);
      if (hs_dst_data !== hs_held)
        error("destination lost its value during the source reset");
      #0.1;
      hs_src_rst = 1'b0;
      hs_load_percent = 0;
      @(negedge clk_a);
      hs_force_load = 1'b1;
      @(negedge clk_a);
      hs_force_load = 1'b0;
      hs_settle();
    end
    end_test();
  endtask

  task automatic test_hs_destination_reset();
    begin_test("cdc_handshake_destination_reset");
    for (int i = 0; i < 6; i++) begin
      hs_load_percent = 50;
      repeat (30 + i * 11) @(posedge clk_a);
      #2.3;
      hs_dst_rst = 1'b1;
      if (i % 2)
        hs_load_percent = 0;
      repeat (6 + i) @(posedge clk_b);
      @(negedge clk_a);
      hs_force_load = 1'b1;
      @(negedge clk_a);
      hs_force_load = 1'b0;
      hs_load_percent = 0;
      @(posedge clk_b);
      #0.1;
      hs_dst_rst = 1'b0;
      hs_settle();
    end
    end_test();
  endtask

  // pulse_sync from clk_a to clk_b
  logic ps_src_rst = 1'b1;
  logic ps_src_pulse = 1'b0;
  logic ps_dst_rst = 1'b1;
  logic ps_dst_pulse;

  pulse_sync ps (
    .src_clk(clk_a), .src_rst(ps_src_rst), .src_pulse(ps_src_pulse),
    .dst_clk(clk_b), .dst_rst(ps_dst_rst), .dst_pulse(ps_dst_pulse));

  int ps_sent = 0;
  int ps_received = 0;
  bit ps_last_high = 1'b0;

  always @(posedge clk_a)
    if (ps_src_pulse && !ps_src_rst)
      ps_sent++;

  always @(posedge clk_b) begin
    if (ps_dst_pulse) begin
      if (ps_dst_rst)
        error("dst_pulse while dst_rst is high");
      if (ps_last_high)
        error("dst_pulse longer than one cycle");
      ps_received++;
      if (ps_received > ps_sent)
        error($sformatf("pulse %0d received with %0d sent", ps_received, ps_sent));
    end
    ps_last_high = ps_dst_pulse;
  end

  task automatic ps_send(input int gap);
    @(negedge clk_a);
    ps_src_pulse = 1'b1;
    @(negedge clk_a);
    ps_src_pulse = 1'b0;
    repeat (gap) @(negedge clk_a);
  endtask

  task automatic test_ps_pulses();
    begin_test("pulse_sync_one_pulse_each");
    for (int i = 0; i < 400; i++) begin
      ps_send($urandom_range(2, 9));
      if (ps_sent - ps_received > 1)
        error($sformatf("%0d pulses outstanding", ps_sent - ps_received));
    end
    repeat (10) @(posedge clk_b);
    if (ps_received != ps_sent)
      error($sformatf("%0d pulses received for %0d sent", ps_received, ps_sent));
    end_test();
  endtask

  task automatic test_ps_resets();
    int quiet_start;
    begin_test("pulse_sync_resets");
    quiet_start = ps_received;
    repeat (3) begin
      #3.7 ps_src_rst = 1'b1;
      repeat (4) @(posedge clk_a);
      #0.1 ps_src_rst = 1'b0;
      repeat (10) @(posedge clk_b);
      #2.9 ps_dst_rst = 1'b1;
      repeat (4) @(posedge clk_b);
      #0.1 ps_dst_rst = 1'b0;
      repeat (10) @(posedge clk_b);
    end
    if (ps_received != quiet_start)
      error($sformatf("%0d pulses made by resets alone", ps_received - quiet_start));

    // pulses in the source reset are dropped; one in the first cycle after is not
    for (int i = 0; i < 5; i++) begin
      @(negedge clk_a);
      ps_src_rst = 1'b1;
      ps_send(2);
      @(posedge clk_a);
      #0.1 ps_src_rst = 1'b0;
      ps_send(8);
      if (expect_wrong)
        ps_sent++;
      repeat (10) @(posedge clk_b);
      if (ps_received != ps_sent)
        error($sformatf("%0d pulses received for %0d sent after a source reset", ps_received, ps_sent));
    end

    // and the same after a destination reset
    for (int i = 0; i < 5; i++) begin
      @(posedge clk_b);
      #0.1 ps_dst_rst = 1'b1;
      repeat (3) @(posedge clk_b);
      #0.1 ps_dst_rst = 1'b0;
      ps_send(8);
      repeat (10) @(posedge clk_b);
      if (ps_received != ps_sent)
        error($sformatf("%0d pulses received for %0d sent after a destination reset", ps_received, ps_sent));
    end

    // a pulse that reaches a destination in reset never shows there, and
    // whether it shows after the release is not specified
    for (int i = 0; i < 5; i++) begin
      int start_received;
      start_received = ps_received;
      @(posedge clk_b);
      #0.1 ps_dst_rst = 1'b1;
      ps_send(1);
      repeat (10) @(posedge clk_b);
      #0.1 ps_dst_rst = 1'b0;
      repeat (10) @(posedge clk_b);
      if (ps_received - start_received > 1)
        error("more pulses than were sent into a destination reset");
      ps_sent = ps_received;
    end
    end_test();
  endtask

  // reset_sync and sync_bit on clk_b
  logic rs_in = 1'b0;
  logic rs_out;
  logic sb_d = 1'b0;
  logic sb_q;

  reset_sync rs (.clk(clk_b), .rst_in(rs_in), .rst_out(rs_out));
  sync_bit sb (.clk(clk_b), .d(sb_d), .q(sb_q));

  task automatic test_reset_sync();
    int edges;
    begin_test("reset_sync_assert_and_release");
    repeat (10) @(posedge clk_b);
    for (int i = 0; i < 8; i++) begin
      #(1.1 + 0.7 * i);
      rs_in = 1'b1;
      #0.05;
      if (!rs_out)
        error("rst_out not asserted at once");
      if (i % 2)
        #(0.5);
      else
        repeat (2 + i) @(posedge clk_b);
      #0.3;
      rs_in = 1'b0;
      edges = 0;
      while (rs_out && edges < 10) begin
        @(posedge clk_b);
        edges++;
        #0.05;
      end
      if (edges != 3)
        error($sformatf("released after %0d edges, expected 3", edges));
    end
    end_test();
  endtask

  task automatic test_sync_bit();
    int edges;
    begin_test("sync_bit_two_stages");
    for (int i = 0; i < 10; i++) begin
      @(negedge clk_b);
      #(0.4 * i);
      sb_d = ~sb_d;
      edges = 0;
      while (sb_q != sb_d && edges < 10) begin
        @(posedge clk_b);
        edges++;
        #0.05;
      end
      if (edges != 2)
        error($sformatf("q followed d after %0d edges, expected 2", edges));
      repeat (3) @(posedge clk_b);
    end
    end_test();
  endtask

  initial begin
    if ($test$plusargs("expect-wrong"))
      expect_wrong = 1'b1;
    repeat (6) @(posedge clk_b);
    #0.2;
    af_wr_rst = 1'b0;
    af_rd_rst = 1'b0;
    sf_rst = 1'b0;
    hs_src_rst = 1'b0;
    hs_dst_rst = 1'b0;
    ps_src_rst = 1'b0;
    ps_dst_rst = 1'b0;
    repeat (10) @(posedge clk_a);

    test_af_order();
    test_af_full_empty();
    test_af_fwft();
    test_af_write_reset();
    test_af_read_reset();
    test_af_both_reset();
    test_sf_order();
    test_sf_reset();
    test_hs_newest();
    test_hs_source_reset();
    test_hs_destination_reset();
    test_ps_pulses();
    test_ps_resets();
    test_reset_sync();
    test_sync_bit();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
