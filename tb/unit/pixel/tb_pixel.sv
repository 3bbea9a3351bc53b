`timescale 1ns / 1ps

module tb_pixel;

  import dpp_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = !clk;

  logic        run = 1'b0;
  logic        mapping_mode = 1'b1;
  logic [7:0]  run_number = 8'd0;
  logic        external_advance = 1'b1;
  logic        software_advance = 1'b0;
  logic        gate_enable = 1'b0;
  logic        gate_active_low = 1'b0;
  logic        pixel_adv = 1'b0;
  logic        gate_in = 1'b0;
  logic [1:0]  adc_lanes_valid = 2'b00;
  logic        sample_ce;
  logic        sample_ce_next;
  logic [47:0] time_now;
  logic        boundary_ce;
  logic        counter_latch;
  logic        gate_veto;
  logic        running;
  logic [31:0] pixel_number;
  logic [15:0] marker_drops;
  stream_t     marker_head;
  logic        marker_valid;
  logic        marker_pop;
  ts_t         marker_horizon;

  pixel_control dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  // marker sink with random stalls
  stream_t received [$];
  int      order_errors = 0;
  int      horizon_errors = 0;
  ts_t     last_ts = '0;
  ts_t     horizon_floor = '0;
  ts_t     last_horizon = '0;
  int unsigned stall_seed = 7;
  int      boundary_ce_count = 0;
  logic [47:0] boundary_ce_times [$];

  bit hold_sink = 1'b0;

  assign marker_pop = marker_valid && stall_seed[3:2] != 2'b00 && !hold_sink;

  // the sink stands for the merge, coincidence and the cluster fork
  logic stop_passed;

  assign stop_passed = marker_valid && marker_pop && marker_head.source == MARK_STOP;

  // counter latches against the markers that take a set
  int latches = 0;
  int set_markers = 0;

  always @(posedge clk)
    if (!rst) begin
      if (counter_latch)
        latches++;
      if (marker_valid && marker_pop && marker_head.source inside {MARK_START, MARK_BOUNDARY, MARK_STOP})
        set_markers++;
    end

  // a unit's own strobe register, loaded from sample_ce_next
  logic strobe_copy = 1'b0;
  int   strobe_errors = 0;
  int   strobe_cycles = 0;

  always @(posedge clk) begin
    if (strobe_copy !== sample_ce)
      strobe_errors++;
    strobe_cycles++;
    strobe_copy <= sample_ce_next;
  end

  always @(posedge clk) begin
    stall_seed = stall_seed * 1103515245 + 12345;
    if (!rst) begin
      if (marker_horizon < last_horizon)
        horizon_errors++;
      last_horizon = marker_horizon;
      if (!marker_valid && marker_horizon > horizon_floor)
        horizon_floor = marker_horizon;
      if (marker_valid && marker_pop) begin
        if (marker_head.ev.ts < last_ts)
          order_errors++;
        if (marker_head.ev.ts < horizon_floor)
          horizon_errors++;
        last_ts = marker_head.ev.ts;
        received.push_back(marker_head);
      end
      if (boundary_ce) begin
        boundary_ce_count++;
        boundary_ce_times.push_back(time_now);
        if (!sample_ce)
          order_errors++;
      end
    end
  end

  function automatic int find(input logic [3:0] kind, input int from);
    for (int index = from; index < received.size(); index++)
      if (received[index].source == kind)
        return index;
    return -1;
  endfunction

  function automatic int count_kind(input logic [3:0] kind, input int from);
    int total = 0;
    for (int index = from; index < received.size(); index++)
      if (received[index].source == kind)
        total++;
    return total;
  endfunction

  task automatic advance_burst(input int count);
    for (int step = 0; step < count; step++) begin
      @(posedge clk);
      software_advance <= 1'b1;
      @(posedge clk);
      software_advance <= 1'b0;
      repeat (5) @(posedge clk);
    end
  endtask

  // the sink is released and running must stay high up to the pop of the STOP
  task automatic release_until_stop(output bit held_high, output bit fell);
    int cycles = 0;
    held_high = 1'b1;
    hold_sink = 1'b0;
    @(posedge clk);
    while (!(marker_valid && marker_pop && marker_head.source == MARK_STOP) && cycles < 2000) begin
      if (!running)
        held_high = 1'b0;
      cycles++;
      @(posedge clk);
    end
    if (!running)
      held_high = 1'b0;
    repeat (2) @(posedge clk);
    fell = !running;
  endtask

  task automatic wait_samples(input int count);
    repeat (count) begin
      @(posedge clk);
      while (!sample_ce)
        @(posedge clk);
    end
  endtask

  logic [47:0] before_start;
  logic [47:0] pin_time;
  int          start_index;
  int          first_boundary;
  int          second_boundary;
  int          dead_index;
  int          alive_index;
  int          stop_index;
  int          marks_before;
  int          drops_before;
  int          stop_count;
  int          dead_count;
  int          alive_count;
  bit          held_high;
  bit          fell;
  logic [1:0]  lanes_seen;
  bit          alternating;

  // lane flags that change on every sample while the output is held
  task automatic flood_test();
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    adc_lanes_valid <= 2'b11;
    wait_samples(500);
    run <= 1'b1;
    wait_samples(20);
    marks_before = received.size();
    hold_sink = 1'b1;
    for (int step = 0; step < 60; step++) begin
      adc_lanes_valid <= step[0] ? 2'b11 : 2'b01;
      if (step % 4 == 1)
        software_advance <= 1'b1;
      @(posedge clk);
      software_advance <= 1'b0;
      while (!sample_ce)
        @(posedge clk);
    end
    adc_lanes_valid <= 2'b11;
    wait_samples(5);
    run <= 1'b0;
    wait_samples(20);
    check(running && marker_drops > 0, $sformatf("flood held: running %0d, %0d requests held off or dropped",
                                                   running, marker_drops));
    release_until_stop(held_high, fell);
    wait_samples(100);
    stop_count = count_kind(MARK_STOP, marks_before);
    check(stop_count == 1 && held_high && fell, $sformatf("flood keeps the STOP (%0d STOP words)", stop_count));

    // DEAD and ALIVE of ADC B alternate and end alive
    lanes_seen = 2'b11;
    alternating = 1'b1;
    dead_count = 0;
    alive_count = 0;
    for (int index = marks_before; index < received.size(); index++)
      if (received[index].source == MARK_DEAD) begin
        dead_count++;
        if (!lanes_seen[1] || received[index].ev.energy != 16'hFF00)
          alternating = 1'b0;
        lanes_seen[1] = 1'b0;
      end else if (received[index].source == MARK_ALIVE) begin
        alive_count++;
        if (lanes_seen[1] || received[index].ev.energy != 16'hFF00)
          alternating = 1'b0;
        lanes_seen[1] = 1'b1;
      end
    check(alternating && lanes_seen[1] && dead_count > 0 && dead_count == alive_count,
          $sformatf("flood gives %0d DEAD and %0d ALIVE words, alternating", dead_count, alive_count));
    check(count_kind(MARK_BOUNDARY, marks_before) <= 8 && latches == set_markers && order_errors == 0,
          $sformatf("flood: %0d boundaries, %0d latches for %0d markers",
                    count_kind(MARK_BOUNDARY, marks_before), latches, set_markers));
  endtask

  initial begin
    if ($test$plusargs("flood")) begin
      flood_test();
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    adc_lanes_valid <= 2'b11;
    wait_samples(500);

    // run start keeps the time base
    before_start = time_now;
    run_number <= 8'd42;
    run <= 1'b1;
    wait_samples(20);
    start_index = find(MARK_START, 0);
    check(time_now > before_start + 19, "time base keeps counting through run start");
    check(start_index >= 0 && received[start_index].ev.ts[51:4] >= before_start
          && received[start_index].ev.ts[51:4] <= before_start + 2
          && received[start_index].ev.energy == 16'd42,
          "START marker carries its epoch and run number");
    check(pixel_number == 0 && running, "pixel number is 0 after run start");

    // pixel advance and a double strobe 2 us apart
    @(negedge clk);
    pin_time = time_now;
    pixel_adv = 1'b1;
    #500 pixel_adv = 1'b0;
    #1500 pixel_adv = 1'b1;
    #500 pixel_adv = 1'b0;
    wait_samples(40);
    first_boundary = find(MARK_BOUNDARY, 0);
    second_boundary = find(MARK_BOUNDARY, first_boundary + 1);
    check(first_boundary >= 0 && received[first_boundary].ev.ts[51:4] >= pin_time
          && received[first_boundary].ev.ts[51:4] <= pin_time + 3
          && received[first_boundary].ev.ts[3:0] == 4'd0,
          "advance stamped with the index of the current sample");
    check(boundary_ce_count == 2 && boundary_ce_times.size() == 2
          && first_boundary >= 0 && boundary_ce_times[0] == received[first_boundary].ev.ts[51:4],
          "boundary_ce falls on the sample of the BOUNDARY marker");
    check(second_boundary >= 0
          && received[second_boundary].ev.ts[51:4] - received[first_boundary].ev.ts[51:4] >= 79
          && received[second_boundary].ev.ts[51:4] - received[first_boundary].ev.ts[51:4] <= 81,
          "double strobe 2 us apart gives two boundaries 80 samples apart");
    check(second_boundary >= 0 && received[first_boundary].ev.energy == 16'd1
          && received[second_boundary].ev.energy == 16'd2 && pixel_number == 2,
          "pixel numbers count from run start");

    // software advance with the external input disabled
    external_advance <= 1'b0;
    pixel_adv = 1'b1;
    wait_samples(10);
    pixel_adv = 1'b0;
    check(pixel_number == 2, "external advance ignored while disabled");
    @(posedge clk);
    software_advance <= 1'b1;
    @(posedge clk);
    software_advance <= 1'b0;
    wait_samples(10);
    check(pixel_number == 3, "software advance counts a pixel");

    // lane loss of ADC B, then return, and a stop on the same sample as an advance
    marks_before = received.size();
    @(posedge clk);
    while (!sample_ce)
      @(posedge clk);
    adc_lanes_valid <= 2'b01;
    wait_samples(30);
    adc_lanes_valid <= 2'b11;
    wait_samples(30);
    dead_index = find(MARK_DEAD, marks_before);
    alive_index = find(MARK_ALIVE, marks_before);
    check(dead_index >= 0 && received[dead_index].ev.energy == 16'hFF00
          && alive_index > dead_index && received[alive_index].ev.energy == 16'hFF00
          && received[alive_index].ev.ts[51:4] - received[dead_index].ev.ts[51:4] == 30,
          "DEAD and ALIVE markers for the channels of ADC B");

    @(posedge clk);
    software_advance <= 1'b1;
    run <= 1'b0;
    @(posedge clk);
    software_advance <= 1'b0;
    wait_samples(10);
    stop_index = find(MARK_STOP, 0);
    check(stop_index >= 0 && !running && find(MARK_BOUNDARY, dead_index) < 0,
          "STOP marker, and an advance on the stop sample is dropped");

    // burst of markers on back-to-back samples
    run <= 1'b1;
    wait_samples(1);
    for (int step = 0; step < 6; step++) begin
      @(posedge clk);
      software_advance <= 1'b1;
      adc_lanes_valid <= step[0] ? 2'b11 : 2'b10;
      @(posedge clk);
      software_advance <= 1'b0;
    end
    adc_lanes_valid <= 2'b11;
    wait_samples(40);
    check(marker_drops == 0 && !marker_valid, "a burst of markers drains without loss");

    check(latches == set_markers && latches > 8,
          $sformatf("one counter latch per START, BOUNDARY and STOP (%0d latches, %0d markers)", latches, set_markers));

    // a full request fifo drops markers, and a dropped marker takes no set
    hold_sink = 1'b1;
    for (int step = 0; step < 12; step++) begin
      @(posedge clk);
      software_advance <= 1'b1;
      @(posedge clk);
      software_advance <= 1'b0;
    end
    wait_samples(10);
    hold_sink = 1'b0;
    wait_samples(40);
    check(marker_drops > 0 && latches == set_markers,
          $sformatf("%0d markers dropped at the full fifo, %0d latches for %0d markers", marker_drops, latches,
                    set_markers));

    // the run counts as on until its STOP has passed the sink
    hold_sink = 1'b1;
    run <= 1'b0;
    wait_samples(10);
    check(running, "running held while the STOP waits");
    hold_sink = 1'b0;
    wait_samples(10);
    check(!running, "running falls once the STOP has passed");

    // a held marker output keeps the STOP, DEAD and ALIVE behind a burst of advances
    wait_samples(10);
    run <= 1'b1;
    wait_samples(20);
    marks_before = received.size();
    drops_before = marker_drops;
    hold_sink = 1'b1;
    advance_burst(15);
    adc_lanes_valid <= 2'b01;
    wait_samples(20);
    adc_lanes_valid <= 2'b11;
    wait_samples(20);
    run <= 1'b0;
    wait_samples(20);
    check(running && marker_drops - drops_before == 7,
          $sformatf("15 advances in a hold: %0d boundaries dropped, running %0d before the STOP leaves",
                    marker_drops - drops_before, running));
    release_until_stop(held_high, fell);
    wait_samples(20);
    stop_index = find(MARK_STOP, marks_before);
    dead_index = find(MARK_DEAD, marks_before);
    alive_index = find(MARK_ALIVE, marks_before);
    check(count_kind(MARK_BOUNDARY, marks_before) == 8 && stop_index == received.size() - 1
          && count_kind(MARK_STOP, marks_before) == 1,
          $sformatf("STOP kept after the %0d boundaries that fit", count_kind(MARK_BOUNDARY, marks_before)));
    check(dead_index > marks_before && received[dead_index].ev.energy == 16'hFF00
          && alive_index > dead_index && received[alive_index].ev.energy == 16'hFF00 && stop_index > alive_index,
          "DEAD and ALIVE kept behind the boundaries");
    check(held_high && fell, "running stays high until the STOP has passed");
    check(latches == set_markers, $sformatf("%0d latches for %0d markers after the hold", latches, set_markers));

    // a list run takes no counter sets
    mapping_mode <= 1'b0;
    marks_before = received.size();
    latches = 0;
    set_markers = 0;
    run <= 1'b1;
    wait_samples(10);
    for (int step = 0; step < 3; step++) begin
      @(posedge clk);
      software_advance <= 1'b1;
      @(posedge clk);
      software_advance <= 1'b0;
      wait_samples(20);
    end
    run <= 1'b0;
    wait_samples(40);
    check(latches == 0 && set_markers == 5 && find(MARK_STOP, marks_before) >= 0,
          $sformatf("list run: %0d markers and %0d counter latches", set_markers, latches));
    mapping_mode <= 1'b1;

    check(order_errors == 0, "markers leave in timestamp order");
    check(horizon_errors == 0 && received.size() > 10,
          "horizon never falls and no marker is below an earlier horizon");

    // the time base clears only with the proc reset
    rst <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    check(time_now <= 1 && !running, "proc reset clears the time base and the run");
    check(strobe_errors == 0 && strobe_cycles > 1000,
          "a register loaded from sample_ce_next equals sample_ce in every cycle");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL  time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
