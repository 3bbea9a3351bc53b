import "DPI-C" function void set_run_modes(input string modes);

// counter latches and the set markers that the spectrum banks take
int latches_seen = 0;
int set_markers_taken = 0;

always @(posedge dut.clk_proc)
  if (!dut.rst_proc) begin
    if (dut.counter_latch)
      latches_seen++;
    if (dut.spectra.in_valid && dut.spectra.in_ready && dut.spectra.in.marker
        && dut.spectra.in.source inside {MARK_START, MARK_BOUNDARY, MARK_STOP})
      set_markers_taken++;
  end

// a negative count of lost latches is not checked, because the model decides them
task automatic check_counter_registers(input int lost_expected, input int merged_expected);
  int value;
  int status;
  read_register(REG_LOST_LATCHES, value, status);
  if (lost_expected >= 0)
    check(status == 0 && value == lost_expected, $sformatf("LOST_LATCHES %0d", value));
  else
    $display("info  LOST_LATCHES %0d", value);
  read_register(REG_MERGED_ADVANCES, value, status);
  check(status == 0 && value == merged_expected, $sformatf("MERGED_ADVANCES %0d, %0d expected", value,
                                                           merged_expected));
  check(latches_seen == set_markers_taken,
        $sformatf("%0d counter latches for %0d markers taken by the spectrum banks", latches_seen,
                  set_markers_taken));
endtask

// A list run with six advances, then a mapping run on the advance pin
// without a proc reset. The list run's markers never reach the banks.
task automatic case_list_then_mapping();
  longint dwell = 21000;
  longint mapping_at;
  set_run_modes("LM");
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  wait_sample(k0 + 2000);
  for (int i = 0; i < 6; i++) begin
    write_register(REG_PIXEL_CONTROL, 32'h2);
    wait_sample(k0 + 2000 + 800 * (i + 1));
  end
  stop_run(1);
  wait_for_stop(1, 3000);
  check(host_count_words(int'(WORD_BOUNDARY)) == 6,
        $sformatf("%0d BOUNDARY words in the list run", host_count_words(int'(WORD_BOUNDARY))));

  // the mode changes once the STOP word has arrived
  write_register(REG_PIXEL_CONTROL, 32'h1);
  write_register(REG_CONTROL, 32'h0203);
  mapping_at = longint'($realtime / SAMPLE_NS);
  wait_sample(mapping_at + dwell);
  advance_pulse();
  wait_sample(mapping_at + 2 * dwell);
  advance_pulse();
  wait_sample(mapping_at + 3 * dwell);
  stop_run(2, 1'b1);
  wait_for_records(3);
  check_counter_registers(0, 0);
  final_checks();
endtask

// 24 advances on the pin 50 ns apart fill the marker request fifo, which
// drops markers. Two advances a pixel apart and the stop follow.
task automatic case_marker_drops();
  longint dwell = 21000;
  longint burst_at;
  int     pixel;
  int     drops;
  int     status;
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  burst_at = k0 + 4000;
  wait_sample(burst_at);
  for (int i = 0; i < 24; i++) begin
    pixel_adv = 1'b1;
    #25;
    pixel_adv = 1'b0;
    #25;
  end
  #2000;
  check(dut.pixel.marker_drops > 0, $sformatf("%0d markers dropped at the full request fifo",
                                              dut.pixel.marker_drops));

  wait_sample(burst_at + dwell);
  advance_pulse();
  wait_sample(burst_at + 2 * dwell);
  advance_pulse();
  wait_sample(burst_at + 3 * dwell);
  stop_run(1, 1'b1);
  wait_for_records(4);
  check_counter_registers(-1, set_markers_taken - 5);

  // records after the burst are numbered below PIXEL_NUMBER by the dropped advances
  read_register(REG_PIXEL_NUMBER, pixel, status);
  drops = int'(dut.pixel.marker_drops);
  check(status == 0 && pixel == 26, $sformatf("PIXEL_NUMBER %0d counts all 26 advances", pixel));
  check(host_count_words(int'(WORD_PIXEL)) == 4 && host_record_word(2, 1) >>> 32 == pixel - drops - 1
        && host_record_word(3, 1) >>> 32 == pixel - drops,
        $sformatf("last two records of pixels %0d and %0d, PIXEL_NUMBER %0d less %0d dropped advances",
                  host_record_word(2, 1) >>> 32, host_record_word(3, 1) >>> 32, pixel, drops));
  final_checks(1'b1);
endtask
