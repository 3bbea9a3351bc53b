// bring-up of the user guide, or of release 1.0 with +guide=1.0
string guide = "2.0";

// one ADC_SPI transfer per converter in one command, then a wait for both
task automatic converter_transfers(input bit [1:0] sides, input int location, input int value);
  op_t ops [$];
  bit idle = 1'b0;
  for (int side = 0; side < 2; side++)
    if (sides[side])
      ops.push_back('{1'b1, REG_ADC_BASE + side * REG_ADC_STRIDE + REG_ADC_SPI,
                      (location & 16'h1FFF) << 8 | (value & 8'hFF)});
  exchange(ops);
  foreach (op_status[i])
    if (op_status[i] != 0)
      tb_fail($sformatf("ADC_SPI write 0x%04x: status %0d", ops[i].address, op_status[i]));
  foreach (ops[i])
    ops[i] = '{1'b0, ops[i].address, 0};
  for (int poll = 0; poll < 20 && !idle; poll++) begin
    #1000;
    exchange(ops);
    idle = op_status.size() == ops.size();
    foreach (op_status[i])
      idle &= op_status[i] == 0 && !op_data[i][31];
  end
  if (!idle)
    tb_fail($sformatf("serial transfer to converter register 0x%02x still busy", location));
endtask

function automatic string side_name(input int side);
  return side ? "B" : "A";
endfunction

// a write of CONTROL that starts a run, with the status it must get
task automatic start_expect(input int value, input int expected, input string text);
  op_t ops [$];
  ops.push_back('{1'b1, REG_CONTROL, value});
  exchange(ops);
  check(op_status.size() == 1 && op_status[0] == expected,
        $sformatf("%s: CONTROL 0x%04x status %0d", text, value, op_status.size() ? op_status[0] : -1));
endtask

// deskew on the test pattern, steps 3 to 6 of the guide
task automatic guide_deskew(input bit [1:0] sides);
  op_t ops [$];
  int value [2];
  int counted [2];
  real took [2] = '{-1.0, -1.0};
  realtime written;

  converter_transfers(sides, 16'h19, 8'h78);
  converter_transfers(sides, 16'h1A, 8'h3C);
  converter_transfers(sides, 16'h0D, 8'h08);
  for (int side = 0; side < 2; side++)
    if (sides[side])
      check((side ? adcb.test_pattern : adca.test_pattern)
            && (side ? adcb_port.pattern_code : adca_port.pattern_code) == 14'h3C78,
            $sformatf("ADC %s sends the user pattern 0x3c78", side_name(side)));

  for (int side = 0; side < 2; side++)
    if (sides[side])
      ops.push_back('{1'b1, REG_ADC_BASE + side * REG_ADC_STRIDE + REG_ADC_CONTROL, 32'h3});
  exchange(ops);
  written = $realtime;
  foreach (op_status[i])
    check(op_status[i] == 0, $sformatf("train written to ADC block 0x%04x", ops[i].address));
  converter_status(value);
  for (int side = 0; side < 2; side++)
    if (sides[side])
      check(!value[side][2], $sformatf("ADC %s lanes invalid at the first read after the train write, %0.1f us later",
                                       side_name(side), ($realtime - written) / 1000.0));

  for (int poll = 0; poll < 200 && (sides[0] && took[0] < 0.0 || sides[1] && took[1] < 0.0); poll++) begin
    #2000;
    converter_status(value);
    for (int side = 0; side < 2; side++)
      if (sides[side] && took[side] < 0.0 && value[side][2])
        took[side] = ($realtime - written) / 1000.0;
  end
  for (int side = 0; side < 2; side++)
    if (sides[side]) begin
      check(took[side] >= 0.0 && took[side] <= 200.0,
            $sformatf("ADC %s lanes valid %0.1f us after the train write", side_name(side), took[side]));
      check(value[side][4] && value[side][5] && !value[side][6] && !value[side][7] && value[side][28:24] == 16,
            $sformatf("ADC %s deskew: %s", side_name(side), lane_result(value[side])));
      counted[side] = value[side];
    end

  converter_transfers(sides, 16'h0D, 8'h00);
  converter_status(value);
  for (int side = 0; side < 2; side++)
    if (sides[side])
      check(!(side ? adcb.test_pattern : adca.test_pattern) && value[side][2]
            && value[side][15:8] == counted[side][15:8],
            $sformatf("ADC %s pattern off, lanes still valid without a retrain", side_name(side)));
endtask

task automatic guide_sequence();
  int value;
  int status;
  int adc_value [2];
  bit ready = 1'b0;
  void'($value$plusargs("guide=%s", guide));

  read_register(REG_ID, value, status);
  check(status == 0 && value == DEVICE_ID, $sformatf("ID reads 0x%08x", value));
  read_register(REG_VERSION, value, status);

  // release 1.0 trained on live data and never deskewed
  if (guide == "1.0") begin
    $display("info  bring-up of release 1.0, VERSION 0x%08x", value);
    for (int poll = 0; poll < 100 && !ready; poll++) begin
      read_register(REG_STATUS, value, status);
      ready = status == 0 && (value & 32'h18) == 32'h18;
      if (!ready)
        #5000;
    end
    write_register(REG_ADC_BASE + REG_ADC_CONTROL, 32'h3);
    write_register(REG_ADC_BASE + REG_ADC_STRIDE + REG_ADC_CONTROL, 32'h3);
    ready = 1'b0;
    for (int poll = 0; poll < 200 && !ready; poll++) begin
      #2000;
      converter_status(adc_value);
      ready = (adc_value[0] & 32'hF) == 32'hF && (adc_value[1] & 32'hF) == 32'hF;
    end
    return;
  end

  check(status == 0 && value == DEVICE_VERSION, $sformatf("VERSION reads 0x%08x", value));
  guide_deskew(2'b11);
endtask

// The sequence runs in a process of its own and every case only starts it,
// because Verilator inlines a task at each call and the copies in every case
// more than doubled the C++ of the bench.
bit guide_start = 1'b0;
bit guide_finished = 1'b0;

always begin
  wait (guide_start);
  guide_sequence();
  guide_finished = 1'b1;
  wait (!guide_start);
  guide_finished = 1'b0;
end

task automatic guide_bring_up();
  guide_start = 1'b1;
  wait (guide_finished);
  guide_start = 1'b0;
endtask

// Common drift after a deskew. Every lane of both converters, the frame clock
// included, moves 1.0 ns against the forwarded clock while the frame clock is
// held low, and the converters retrain on live data when it returns. The
// jitter of +-0.85 ns leaves a trained lane 0.94 ns on either side, so a lane
// left 1.0 ns away takes bit errors. All skews keep every eye inside the delay
// range before and after the drift, so that no centre is set from one edge.
function automatic int frame_step(input int side);
  return side ? int'(dut.adcb.trainer.frame_tap) : int'(dut.adca.trainer.frame_tap);
endfunction

task automatic case_retrain_drift();
  real drift = 1.0;
  int value;
  int status;
  int adc_value [2];
  int deskew_step [2];
  op_t ops [$];
  void'($value$plusargs("drift=%f", drift));

  skew_lanes(0, 1.5, 1.35, 1.63);
  skew_lanes(1, 1.45, 1.63, 1.35);
  lane_jitter = 0.85;
  lane_lift = 0.0;
  apply_delays();
  lanes_jittered = 1'b1;

  // power-up training alone is no deskew, so a run may not start
  board_rst_n = 1'b0;
  #2000;
  board_rst_n = 1'b1;
  #20000;
  bring_up_wait();
  write_register(REG_CH_BASE + 8 * REG_CH_STRIDE + REG_CH_CONTROL, 32'h1);
  start_expect(32'h0101, int'(BUS_REFUSED), "channel 8 enabled, no deskew since power-up");
  write_register(REG_CH_BASE + 8 * REG_CH_STRIDE + REG_CH_CONTROL, 32'h0);
  read_register(REG_STATUS, value, status);
  check(status == 0 && !value[0], "no run on after the refused start");

  guide_bring_up();
  bring_up_wait();
  for (int side = 0; side < 2; side++)
    deskew_step[side] = frame_step(side);
  run_script(regs_path);
  configuration_in_time();

  // frame loss on both converters 5 us apart, the drift while their lanes are invalid
  wait_sample(k0 + frame / 6);
  adca.frame_fault = 1'b1;
  #5000;
  adcb.frame_fault = 1'b1;
  #1000;
  for (int side = 0; side < 2; side++)
    for (int lane = 0; lane < 17; lane++)
      lane_skews[side][lane] += drift;
  #44000;
  adca.frame_fault = 1'b0;
  #5000;
  adcb.frame_fault = 1'b0;
  #150000;
  converter_status(adc_value);
  for (int side = 0; side < 2; side++) begin
    int shift = frame_step(side) - deskew_step[side];
    int net = shift > 71 ? shift - 143 : shift < -71 ? shift + 143 : shift;
    check(adc_value[side][2] && !adc_value[side][4] && adc_value[side][5] && !adc_value[side][6],
          $sformatf("ADC %s retrained after the frame loss: %s", side_name(side), lane_result(adc_value[side])));
    check(net <= -36 && net >= -44,
          $sformatf("ADC %s frame clock step %0d to %0d, %0d steps net of a bit for %0.2f ns", side_name(side),
                    deskew_step[side], frame_step(side), net, drift));
    check(adc_value[side][7] == (net > 8 || net < -8),
          $sformatf("ADC %s deskew needed %0d after a drift of %0d steps", side_name(side), adc_value[side][7], net));
  end

  wait_sample(k0 + frame);
  stop_run(1);
  wait_for_stop(1, 3000);
  #20000;
  // the two trainings can end in one sample, which gives one ALIVE word for both
  check(host_count_words(int'(WORD_DEAD)) == 2 && host_count_words(int'(WORD_ALIVE)) inside {[1:2]},
        $sformatf("%0d DEAD and %0d ALIVE words", host_count_words(int'(WORD_DEAD)),
                  host_count_words(int'(WORD_ALIVE))));
  final_checks();

  // after the comparison, the start rule against deskew needed
  start_expect(32'h0201, int'(BUS_REFUSED), "both converters need a deskew");
  for (int channel = 8; channel < 16; channel++)
    ops.push_back('{1'b1, REG_CH_BASE + channel * REG_CH_STRIDE + REG_CH_CONTROL, 32'h0});
  exchange(ops);
  status = op_status.size() == 8 ? 0 : -1;
  foreach (op_status[i])
    status |= op_status[i];
  check(status == 0, "channels 8 to 15 disabled");
  guide_deskew(2'b01);
  start_expect(32'h0201, int'(BUS_OK), "ADC A deskewed again, every channel of ADC B disabled");
  stop_run(2);
  value = 1;
  for (int poll = 0; poll < 100 && value[0]; poll++) begin
    #2000;
    read_register(REG_STATUS, value, status);
  end
  write_register(REG_CH_BASE + 8 * REG_CH_STRIDE + REG_CH_CONTROL, 32'h1);
  start_expect(32'h0301, int'(BUS_REFUSED), "channel 8 enabled again, ADC B needs a deskew");
  read_register(REG_CONTROL, value, status);
  check(status == 0 && value == 32'h0200, $sformatf("refused start changed nothing, CONTROL 0x%08x", value));
endtask
