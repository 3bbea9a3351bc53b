`timescale 1ns / 1ps

module tb_adc;

  localparam int BITS = 14;
  localparam int MASK = (1 << BITS) - 1;
  localparam int MULTIPLIER = 7221;
  localparam int CHANNEL_STEP = 2647;

  // proc clock and sample strobe, locked to the 25 ns sample grid
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic board_rst = 1'b1;
  logic sample_ce = 1'b0;

  initial begin
    #1.7;
    forever #6.25 clk = !clk;
  end

  logic sample_ce_next;

  assign sample_ce_next = !rst && !sample_ce;

  always_ff @(posedge clk)
    sample_ce <= sample_ce_next;

  // two ADCs and their captures
  logic        dco [2];
  logic        fco [2];
  logic [15:0] data [2];
  logic [111:0] samples [2];
  logic        lanes_valid [2];
  logic        clock_present [2];
  logic        frame_locked [2];
  logic        release_done [2];
  logic [7:0]  retrain_count [2];
  logic [7:0]  phase [2];
  logic [8:0]  lane_status [2];
  logic        train [2];
  logic        auto_retrain = 1'b1;
  logic [6:0]  frame_taps [2];
  logic [6:0]  lane_taps [2][16];
  logic [1:0]  lane_slips [2][16];

  adc_source #(.SIDE(0)) adc_a (.dco(dco[0]), .fco(fco[0]), .data(data[0]));
  adc_source #(.SIDE(1)) adc_b (.dco(dco[1]), .fco(fco[1]), .data(data[1]));

  // Skews of the lanes and the frame clock against the forwarded clock, in
  // ns. Every pin is delayed by clock_delay as well, so that a negative skew
  // is still a positive delay.
  real lane_skew [2][16];
  real frame_skew [2];
  real clock_delay = 0.0;
  real edge_jitter = 0.0;

  task automatic apply_skews();
    for (int lane = 0; lane < 16; lane++) begin
      adc_a.lane_delay_ps[lane] = 1000.0 * (clock_delay + lane_skew[0][lane]);
      adc_b.lane_delay_ps[lane] = 1000.0 * (clock_delay + lane_skew[1][lane]);
    end
    adc_a.frame_delay_ps = 1000.0 * (clock_delay + frame_skew[0]);
    adc_b.frame_delay_ps = 1000.0 * (clock_delay + frame_skew[1]);
    adc_a.clock_delay_ps = 1000.0 * clock_delay;
    adc_b.clock_delay_ps = 1000.0 * clock_delay;
    adc_a.edge_jitter_ps = 1000.0 * edge_jitter;
    adc_b.edge_jitter_ps = 1000.0 * edge_jitter;
  endtask

  for (genvar unit = 0; unit < 2; unit++) begin : captures
    adc_capture capture (
      .dco(dco[unit]),
      .fco(fco[unit]),
      .data(data[unit]),
      .board_rst(board_rst),
      .clk(clk),
      .rst(rst),
      .sample_ce(sample_ce),
      .sample_ce_next(sample_ce_next),
      .train(train[unit]),
      .auto_retrain(auto_retrain),
      .samples(samples[unit]),
      .lanes_valid(lanes_valid[unit]),
      .clock_present(clock_present[unit]),
      .frame_locked(frame_locked[unit]),
      .release_done(release_done[unit]),
      .retrain_count(retrain_count[unit]),
      .phase(phase[unit]),
      .lane_status(lane_status[unit]),
      .word_clk()
    );

    always_comb begin
      frame_taps[unit] = capture.trainer.frame_tap;
      for (int lane = 0; lane < 16; lane++) begin
        lane_taps[unit][lane] = capture.trainer.lane_tap[lane];
        lane_slips[unit][lane] = capture.trainer.slip[lane];
      end
    end
  end

  // checks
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

  // modular inverse of the sample code multiplier
  function automatic int inverse(input int value);
    int result;
    result = value;
    for (int step = 0; step < 5; step++)
      result = (result * (2 - value * result)) & MASK;
    return result;
  endfunction

  int unsigned time_index = 0;
  int          offset [2];
  bit          offset_known [2];
  int          data_errors [2];
  int          offset_jumps [2];
  int          checked [2];
  int          invalid_samples [2];
  int          pair_checked = 0;
  int          pair_worst = 0;
  int          pair_violations = 0;

  function automatic int signed_difference(input int a, input int b);
    int difference;
    difference = (a - b) & MASK;
    return difference >= (1 << (BITS - 1)) ? difference - (1 << BITS) : difference;
  endfunction

  int index;
  int now_offset;
  int difference;

  always @(posedge clk) begin
    if (sample_ce) begin
      time_index++;
      for (int unit = 0; unit < 2; unit++) begin
        if (!lanes_valid[unit]) begin
          invalid_samples[unit]++;
          offset_known[unit] = 1'b0;
        end else begin
          index = (((int'(samples[unit][BITS-1:0]) - 8 * unit * CHANNEL_STEP) & MASK)
                   * inverse(MULTIPLIER)) & MASK;
          for (int channel = 0; channel < 8; channel++)
            if (int'(samples[unit][channel*BITS +: BITS])
                != ((index * MULTIPLIER + (channel + 8 * unit) * CHANNEL_STEP) & MASK))
              data_errors[unit]++;
          now_offset = (int'(time_index) - index) & MASK;
          if (offset_known[unit] && now_offset != offset[unit])
            offset_jumps[unit]++;
          offset[unit] = now_offset;
          offset_known[unit] = 1'b1;
          checked[unit]++;
        end
      end
      if (lanes_valid[0] && lanes_valid[1]) begin
        difference = signed_difference(offset[0], offset[1]);
        if (difference < 0)
          difference = -difference;
        pair_checked++;
        if (difference > pair_worst)
          pair_worst = difference;
        if (difference > 1)
          pair_violations++;
      end
    end
  end

  task automatic wait_valid(input int unit, input real limit, output bit ok);
    real deadline;
    deadline = $realtime + limit;
    ok = 1'b0;
    while ($realtime < deadline && !ok) begin
      @(posedge clk);
      ok = lanes_valid[unit];
    end
  endtask

  task automatic pulse_train(input int unit);
    @(posedge clk);
    train[unit] <= 1'b1;
    @(posedge clk);
    train[unit] <= 1'b0;
  endtask

  task automatic clear_counts();
    for (int unit = 0; unit < 2; unit++) begin
      data_errors[unit] = 0;
      offset_jumps[unit] = 0;
      checked[unit] = 0;
      invalid_samples[unit] = 0;
    end
    pair_checked = 0;
    pair_worst = 0;
    pair_violations = 0;
  endtask

  // lane checks: the sampling point of a lane lies skew + step x 25 ps after
  // the clock edge, which is the centre of a bit when it is a multiple of the
  // bit time
  localparam real BIT_TIME = 25.0 / 7.0;
  localparam real STEP_TIME = 0.025;

  function automatic int bits_back(input real skew, input int step);
    return int'($floor((skew + step * STEP_TIME) / BIT_TIME + 0.5));
  endfunction

  function automatic real centre_error(input real skew, input int step);
    real position;
    position = skew + step * STEP_TIME;
    position = position - BIT_TIME * $floor(position / BIT_TIME + 0.5);
    return position < 0.0 ? -position : position;
  endfunction

  function automatic int slip_bits(input logic [1:0] slip);
    return slip == 2'b01 ? 1 : slip == 2'b11 ? -1 : 0;
  endfunction

  // An eye cut by an end of the delay range is centred half a bit from its
  // inner edge, so with edge jitter it can be off by the jitter amplitude. A
  // lane that follows the frame clock also takes the frame clock's own
  // centre errors, which the allowance carries.
  task automatic check_lanes(input int unit, input real frame_skew, input real skews [16],
                             input real jitter, input string name, input real allowance = 0.0);
    real worst;
    real error;
    int  wrong;
    int  frame_back;
    int  seen [3];
    frame_back = bits_back(frame_skew, frame_taps[unit]);
    worst = centre_error(frame_skew, frame_taps[unit]);
    wrong = 0;
    seen = '{0, 0, 0};
    for (int lane = 0; lane < 16; lane++) begin
      error = centre_error(skews[lane], lane_taps[unit][lane]);
      if (error > worst)
        worst = error;
      if (slip_bits(lane_slips[unit][lane]) != bits_back(skews[lane], lane_taps[unit][lane]) - frame_back)
        wrong++;
      seen[slip_bits(lane_slips[unit][lane]) + 1]++;
    end
    $display("info  %s: frame step %0d, offsets -1/0/+1 on %0d/%0d/%0d lanes, worst centre error %0.0f ps",
             name, frame_taps[unit], seen[0], seen[1], seen[2], worst * 1000.0);
    check(worst <= (jitter > 0.2 ? jitter : 0.2) + 2 * STEP_TIME + allowance,
          $sformatf("%s: every lane sampled near its own eye centre (worst %0.0f ps)", name, worst * 1000.0));
    check(wrong == 0, $sformatf("%s: every lane offset equals the bits it samples back from the frame clock", name));
  endtask

  // A retrain moves every data lane from its deskew step by the drift of the
  // frame clock, the frame clock step change less any whole bit
  logic [6:0] deskew_taps [2][16];
  int         deskew_frame [2];
  real        deskew_frame_error [2];

  task automatic record_deskew(input int unit);
    deskew_taps[unit] = lane_taps[unit];
    deskew_frame[unit] = frame_taps[unit];
    deskew_frame_error[unit] = centre_error(frame_skew[unit], frame_taps[unit]);
  endtask

  function automatic real follow_allowance(input int unit);
    return deskew_frame_error[unit] + centre_error(frame_skew[unit], frame_taps[unit]);
  endfunction

  function automatic int frame_drift(input int unit);
    int shift;
    shift = int'(frame_taps[unit]) - deskew_frame[unit];
    return shift > 71 ? shift - 143 : shift < -71 ? shift + 143 : shift;
  endfunction

  function automatic int followed_tap(input int deskew_tap, input int drift);
    int target;
    target = deskew_tap + drift;
    if (target > 135)
      target -= 143;
    else if (target < -8)
      target += 143;
    return target < 0 ? 0 : target > 127 ? 127 : target;
  endfunction

  task automatic check_followed(input int unit, input string name);
    int drift;
    int wrong;
    drift = frame_drift(unit);
    wrong = 0;
    for (int lane = 0; lane < 16; lane++)
      if (int'(lane_taps[unit][lane]) != followed_tap(deskew_taps[unit][lane], drift))
        wrong++;
    $display("info  %s: frame clock drift %0d steps since the deskew", name, drift);
    check(wrong == 0, $sformatf("%s: every data lane moved by the frame clock drift (%0d wrong)", name, wrong));
    check(lane_status[unit][8] == (drift > 8 || drift < -8),
          $sformatf("%s: deskew needed %0d with a drift of %0d steps", name, lane_status[unit][8], drift));
  endtask

  bit ok_a;
  bit ok_b;
  real phase_a;
  real phase_b;
  int  lowest_offset;
  int  highest_offset;
  bit  offsets_started = 1'b0;

  initial begin
    train[0] = 1'b0;
    train[1] = 1'b0;
    adc_a.phase = 3.0;
    adc_b.phase = 17.0;
    adc_a.wander_amplitude = 0.4;
    adc_a.wander_period = 150000.0;
    adc_b.wander_amplitude = 0.3;
    adc_b.wander_period = 230000.0;
    adc_a.jitter = 0.25;
    adc_b.jitter = 0.25;
    adc_b.seed = 99;
    #300;
    board_rst = 1'b0;
    rst = 1'b0;

    // power-up
    wait_valid(0, 400000.0, ok_a);
    wait_valid(1, 400000.0, ok_b);
    check(ok_a && ok_b, "both ADCs lock and release after power-up");
    clear_counts();
    #20000;
    check(checked[0] > 700 && data_errors[0] == 0, "ADC A samples equal the sent samples");
    check(checked[1] > 700 && data_errors[1] == 0, "ADC B samples equal the sent samples");
    check(offset_jumps[0] == 0 && offset_jumps[1] == 0, "no index slips while the lanes are valid");
    check(pair_checked > 700 && pair_violations == 0, "simultaneous samples within one index after power-up");

    // +quick stops here, for slow simulators
    if ($test$plusargs("quick")) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // bit clock loss on ADC A with each of the seven word offsets
    for (int word_offset = 0; word_offset < 7; word_offset++) begin
      bit lost;
      clear_counts();
      adc_a.running = 1'b0;
      #5000;
      lost = !clock_present[0] && !lanes_valid[0] && clock_present[1];
      adc_a.idle_bits = word_offset;
      adc_a.running = 1'b1;
      wait_valid(0, 400000.0, ok_a);
      #5000;
      $display("info  offset %0d: tap %0d after %0d slips", word_offset, captures[0].capture.trainer.tap,
               captures[0].capture.trainer.slips);
      check(lost, $sformatf("offset %0d: bit clock loss seen on ADC A only", word_offset));
      check(ok_a && data_errors[0] == 0 && checked[0] > 100,
            $sformatf("offset %0d: ADC A relocks and its samples are correct", word_offset));
      check(invalid_samples[1] == 0 && offset_jumps[1] == 0 && data_errors[1] == 0,
            $sformatf("offset %0d: ADC B runs on undisturbed", word_offset));
      check(pair_violations == 0 && pair_checked > 100,
            $sformatf("offset %0d: simultaneous samples within one index", word_offset));
    end

    // independent phases of both forwarded clocks, each after a restart
    for (int step = 0; step < 16; step++) begin
      adc_a.running = 1'b0;
      adc_b.running = 1'b0;
      #3000;
      phase_a = step * 25.0 / 16.0 + 0.3;
      phase_b = ((7 * step + 5) % 16) * 25.0 / 16.0 + 0.3;
      adc_a.phase = phase_a;
      adc_b.phase = phase_b;
      adc_a.idle_bits = step % 7;
      adc_b.idle_bits = (3 * step + 1) % 7;
      clear_counts();
      adc_a.running = 1'b1;
      adc_b.running = 1'b1;
      wait_valid(0, 400000.0, ok_a);
      wait_valid(1, 400000.0, ok_b);
      clear_counts();
      #4000;
      check(ok_a && ok_b && data_errors[0] == 0 && data_errors[1] == 0
            && pair_checked > 100 && pair_violations == 0,
            $sformatf("phases %.2f ns and %.2f ns: within one index (worst %0d)",
                      phase_a, phase_b, pair_worst));
      for (int unit = 0; unit < 2; unit++) begin
        if (!offsets_started || signed_difference(offset[unit], lowest_offset) < 0)
          lowest_offset = offset[unit];
        if (!offsets_started || signed_difference(offset[unit], highest_offset) > 0)
          highest_offset = offset[unit];
        offsets_started = 1'b1;
      end
      $display("info  phase %5.2f ns: offset %0d, quarter %0d   phase %5.2f ns: offset %0d, quarter %0d",
               phase_a, offset[0], phase[0][7:6], phase_b, offset[1], phase[1][7:6]);

      // a retrain of A at the same phases
      if (step % 4 == 0) begin
        pulse_train(0);
        #1000;
        wait_valid(0, 400000.0, ok_a);
        clear_counts();
        #4000;
        check(ok_a && data_errors[0] == 0 && pair_checked > 100 && pair_violations == 0,
              $sformatf("phases %.2f ns and %.2f ns: within one index after a retrain", phase_a, phase_b));
      end
    end

    // the index is one step function of arrival time for both ADCs
    check(offsets_started && signed_difference(highest_offset, lowest_offset) <= 1,
          $sformatf("every phase of either ADC maps to one of two offsets (%0d to %0d)",
                    lowest_offset, highest_offset));

    // lanes skewed by up to a third of a bit, with edge jitter, trained on the
    // test pattern. ADC A's frame clock sits late so that early lanes slip by
    // -1, ADC B's sits early so that late lanes slip by +1
    for (int lane = 0; lane < 16; lane++) begin
      lane_skew[0][lane] = -0.36 + lane * 0.075;
      lane_skew[1][lane] = -0.20 + ((lane * 7) % 16) * 0.079;
    end
    frame_skew[0] = 0.83;
    frame_skew[1] = -0.20;
    edge_jitter = 0.3;
    clock_delay = 1.0;
    apply_skews();
    adc_a.test_pattern = 1'b1;
    adc_b.test_pattern = 1'b1;
    pulse_train(0);
    pulse_train(1);
    #1000;
    wait_valid(0, 400000.0, ok_a);
    wait_valid(1, 400000.0, ok_b);
    check(ok_a && ok_b, "deskew: both ADCs lock on the test pattern");
    for (int unit = 0; unit < 2; unit++)
      check(lane_status[unit][1:0] == 2'b11 && lane_status[unit][7:3] == 5'd16 && !lane_status[unit][2],
            $sformatf("deskew: ADC %s reports a deskew of 16 lanes without offset error (status 0x%03x)",
                      unit == 0 ? "A" : "B", lane_status[unit]));
    check_lanes(0, frame_skew[0], lane_skew[0], edge_jitter, "deskew ADC A");
    check_lanes(1, frame_skew[1], lane_skew[1], edge_jitter, "deskew ADC B");
    record_deskew(0);
    record_deskew(1);

    adc_a.test_pattern = 1'b0;
    adc_b.test_pattern = 1'b0;
    #2000;
    clear_counts();
    #20000;
    check(checked[0] > 700 && data_errors[0] == 0, "deskew: ADC A samples equal the sent samples");
    check(checked[1] > 700 && data_errors[1] == 0, "deskew: ADC B samples equal the sent samples");
    check(invalid_samples[0] == 0 && invalid_samples[1] == 0 && offset_jumps[0] == 0 && offset_jumps[1] == 0
          && pair_checked > 700 && pair_violations == 0,
          "deskew: lanes stay valid through the end of the pattern, simultaneous samples within one index");

    // a train command on live data keeps the lane delays
    pulse_train(0);
    #1000;
    wait_valid(0, 400000.0, ok_a);
    clear_counts();
    #10000;
    check(ok_a && lane_status[0][1:0] == 2'b10 && lane_status[0][7:3] != 5'd16 && data_errors[0] == 0
          && checked[0] > 300 && pair_checked > 300 && pair_violations == 0,
          $sformatf("live-data retrain of ADC A keeps its lane delays (status 0x%03x)", lane_status[0]));
    check_followed(0, "live-data retrain of ADC A");

    // a bit clock loss keeps them too
    adc_a.running = 1'b0;
    #5000;
    adc_a.idle_bits = 3;
    adc_a.running = 1'b1;
    wait_valid(0, 400000.0, ok_a);
    clear_counts();
    #10000;
    check(ok_a && lane_status[0][1:0] == 2'b10 && data_errors[0] == 0 && checked[0] > 300
          && invalid_samples[1] == 0 && data_errors[1] == 0 && pair_violations == 0,
          "bit clock loss with skewed lanes: ADC A relocks with its lane delays, ADC B undisturbed");
    check_lanes(0, frame_skew[0], lane_skew[0], edge_jitter, "after the clock loss ADC A", follow_allowance(0));

    // common drift of all 17 lanes of A by 1.0 ns, then a retrain on live data
    for (int lane = 0; lane < 16; lane++)
      lane_skew[0][lane] += 1.0;
    frame_skew[0] += 1.0;
    apply_skews();
    pulse_train(0);
    #1000;
    wait_valid(0, 400000.0, ok_a);
    clear_counts();
    #10000;
    check(ok_a && data_errors[0] == 0 && checked[0] > 300 && pair_violations == 0,
          "common drift of 1.0 ns on ADC A: retrain on live data, samples correct");
    check_followed(0, "drift of 1.0 ns on ADC A");
    check_lanes(0, frame_skew[0], lane_skew[0], edge_jitter, "after the drift ADC A", follow_allowance(0));

    // a new deskew at the drifted position clears deskew needed
    adc_a.test_pattern = 1'b1;
    pulse_train(0);
    #1000;
    wait_valid(0, 400000.0, ok_a);
    check(ok_a && lane_status[0][1:0] == 2'b11 && lane_status[0][7:3] == 5'd16 && !lane_status[0][2]
          && !lane_status[0][8],
          $sformatf("new deskew of ADC A after the drift clears deskew needed (status 0x%03x)", lane_status[0]));
    record_deskew(0);
    check_lanes(0, frame_skew[0], lane_skew[0], edge_jitter, "new deskew ADC A");
    adc_a.test_pattern = 1'b0;
    #2000;
    clear_counts();
    #10000;
    check(data_errors[0] == 0 && checked[0] > 300 && pair_violations == 0,
          "ADC A samples correct after the new deskew");

    // all lanes of B drift 0.5 ns, so that the frame clock moves into the next bit
    begin
      int step_before;
      step_before = frame_taps[1];
      for (int lane = 0; lane < 16; lane++)
        lane_skew[1][lane] += 0.5;
      frame_skew[1] += 0.5;
      apply_skews();
      pulse_train(1);
      #1000;
      wait_valid(1, 400000.0, ok_b);
      clear_counts();
      #10000;
      check(ok_b && (step_before - int'(frame_taps[1]) > 71 || int'(frame_taps[1]) - step_before > 71)
            && !lane_status[1][2] && data_errors[1] == 0 && checked[1] > 300 && pair_checked > 300
            && pair_violations == 0,
            $sformatf("ADC B frame clock moved a bit (step %0d to %0d): lanes follow, samples correct",
                      step_before, frame_taps[1]));
      check_followed(1, "drift of 0.5 ns on ADC B");
      check_lanes(1, frame_skew[1], lane_skew[1], edge_jitter, "after the frame move ADC B", follow_allowance(1));

      step_before = frame_taps[1];
      for (int lane = 0; lane < 16; lane++)
        lane_skew[1][lane] -= 0.5;
      frame_skew[1] -= 0.5;
      apply_skews();
      pulse_train(1);
      #1000;
      wait_valid(1, 400000.0, ok_b);
      clear_counts();
      #10000;
      check(ok_b && step_before - int'(frame_taps[1]) > 71 && !lane_status[1][2] && data_errors[1] == 0
            && checked[1] > 300 && pair_checked > 300 && pair_violations == 0,
            $sformatf("ADC B frame clock moved back a bit (step %0d to %0d): lanes follow, samples correct",
                      step_before, frame_taps[1]));
      check(lane_status[1][8], "deskew needed stays set on ADC B until a deskew");
      check_lanes(1, frame_skew[1], lane_skew[1], edge_jitter, "after the move back ADC B", follow_allowance(1));
    end

    // a deskew with one lane stuck is refused and the lanes keep the last deskew
    begin
      logic [1:0] slips_before [16];
      slips_before = lane_slips[0];
      adc_a.test_pattern = 1'b1;
      adc_a.stuck = 16'h0100;
      pulse_train(0);
      #1000;
      wait_valid(0, 400000.0, ok_a);
      check(ok_a && lane_status[0][1:0] == 2'b10 && lane_status[0][7:3] == 5'd15 && lane_slips[0] == slips_before,
            $sformatf("deskew with lane 8 stuck refused, 15 lanes found, offsets kept (status 0x%03x)",
                      lane_status[0]));
      check_followed(0, "refused deskew of ADC A");
      adc_a.test_pattern = 1'b0;
      adc_a.stuck = '0;
      #2000;
      clear_counts();
      #10000;
      check(data_errors[0] == 0 && checked[0] > 300 && pair_violations == 0,
            "ADC A samples correct after the refused deskew");
    end
    // the board reset clears the lane settings
    board_rst = 1'b1;
    #300;
    board_rst = 1'b0;
    wait_valid(0, 400000.0, ok_a);
    wait_valid(1, 400000.0, ok_b);
    check(ok_a && ok_b && lane_status[0][1] == 1'b0 && lane_status[1][1] == 1'b0
          && !lane_status[0][8] && !lane_status[1][8]
          && lane_taps[0][0] == frame_taps[0] && lane_taps[1][15] == frame_taps[1],
          "after a board reset the data lanes take the frame clock step again");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL  time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
