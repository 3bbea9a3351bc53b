// running after a mapping run's STOP, sampled in every cycle
bit      watch_running = 1'b0;
realtime running_fell = -1.0;
bit      running_before = 1'b0;

always @(posedge dut.clk_proc)
  if (watch_running && !dut.rst_proc) begin
    if (running_before && !dut.running && running_fell < 0.0)
      running_fell = $realtime;
    running_before = dut.running;
  end

// last words of records as the ring writer writes them, and the first STOP at the spectrum banks
bit      watch_records = 1'b0;
realtime record_ends [$];
realtime stop_at_banks = -1.0;
bit      stop_met_readout = 1'b0;

always @(posedge dut.clk_proc)
  if (watch_records && !dut.rst_proc) begin
    if (dut.buffer.writer.record_write && dut.buffer.writer.held_last)
      record_ends.push_back($realtime);
    if (dut.spectra.in_valid && dut.spectra.in.marker && dut.spectra.in.source == MARK_STOP && stop_at_banks < 0.0) begin
      stop_at_banks = $realtime;
      stop_met_readout = dut.readout_busy;
    end
  end

// Marker delay of a script's settings in samples: the largest emission delay
// of a channel plus the window, as in the specification (Pixel readout and
// dwell) but without its ten samples of pipeline, so the running bound is the
// stricter one. Pass mode does not wait for the window.
function automatic longint marker_delay_samples(input string path);
  int     count = script_load(path);
  longint peak [CHANNELS];
  longint pileup [CHANNELS];
  longint window = 0;
  longint emission = 0;
  bit     pass_mode = 1'b0;
  for (int c = 0; c < CHANNELS; c++) begin
    peak[c] = 0;
    pileup[c] = 0;
  end
  for (int i = 0; i < count; i++) begin
    int address;
    int value;
    int offset;
    script_entry(i, address, value);
    offset = (address - REG_CH_BASE) % REG_CH_STRIDE;
    if (address >= REG_CH_BASE && address < REG_CH_BASE + CHANNELS * REG_CH_STRIDE) begin
      if (offset == REG_CH_PEAK)
        peak[(address - REG_CH_BASE) / REG_CH_STRIDE] = value;
      if (offset == REG_CH_PILEUP)
        pileup[(address - REG_CH_BASE) / REG_CH_STRIDE] = value;
    end
    if (address == REG_COINC_WINDOW)
      window = value;
    if (address == REG_COINC_MODE)
      pass_mode = value[1:0] == 2'd0;
  end
  for (int c = 0; c < CHANNELS; c++) begin
    longint channel_delay = (peak[c] + 2 > pileup[c] ? peak[c] + 2 : pileup[c]) + 1;
    if (channel_delay > emission)
      emission = channel_delay;
  end
  return emission + (pass_mode ? 0 : (window + (1 << FINE_BITS) - 1) >> FINE_BITS);
endfunction

// A mapping run stopped while the record of its first pixel is read out,
// then start requests while running is still high, and a list run once it
// has fallen.
task automatic case_stop_during_readout();
  longint  delay_samples;
  real     bound_us;
  real     limit_us;
  real     floor_us = 409.6;
  real     poll_ns = 2000.0;
  real     stop_after_us = 100.0;
  real     widest_gap = 0.0;
  realtime started;
  realtime stop_time = -1.0;
  realtime last_read = -1.0;
  realtime last_high = -1.0;
  realtime first_low = -1.0;
  realtime next_poll;
  int      bus_mark;
  int      value;
  int      status;
  int      reads = 0;
  int      starts_before;
  bit      stopped;
  op_t     ops [$];
  int      start_word;
  int      last_record = -1;
  set_run_modes("ML");
  bring_up();
  watch_markers = 1'b1;

  // The comparison starts the channel models 1,200 samples ahead of the
  // START, and with the converters at a constant level their held count needs
  // 1,024 + 4,095 samples to stop where the image's has stopped, so the run
  // starts at least 5,200 samples ahead of K0 and only the STOP's pixel sees pulses.
  watch_control = 1'b1;
  watch_records = 1'b1;
  wait_sample(k0 - 7400);
  run_script(regs_path);
  started = $realtime;
  configuration_in_time();
  check(control_times.size() > 0 && control_times[$] <= k0 - 5200,
        $sformatf("run started at time index %0d, at least 5,200 samples ahead of K0", control_times[$]));

  delay_samples = marker_delay_samples(regs_path);
  bound_us = 2 * 512.0 + delay_samples * SAMPLE_NS / 1000.0;
  limit_us = bound_us + 200.0;
  void'($value$plusargs("running_bound_us=%f", bound_us));
  void'($value$plusargs("stop_after_us=%f", stop_after_us));

  // one advance, then the stop while pixel 0 is read out
  #(80000.0 - ($realtime - started));
  write_register(REG_PIXEL_CONTROL, 32'h2);
  #(stop_after_us * 1000.0);

  // a stop that clears the mode bit is refused, and the run goes on
  ops.push_back('{1'b1, REG_CONTROL, 32'h0000});
  ops.push_back('{1'b0, REG_CONTROL, 0});
  ops.push_back('{1'b0, REG_STATUS, 0});
  exchange(ops);
  check(op_status.size() == 3 && op_status[0] == int'(BUS_BUSY) && op_data[1] == 32'h0103 && op_data[2][0] == 1'b1,
        $sformatf("CONTROL 0 during the mapping run: status %0d, CONTROL 0x%04x, STATUS 0x%02x (3, 0x0103 and running expected)",
                  op_status.size() ? op_status[0] : -1, op_status.size() > 1 ? op_data[1] : 0,
                  op_status.size() > 2 ? op_data[2] : 0));
  ops.delete();

  watch_running = 1'b1;
  bus_mark = bus_times.size();
  stop_run(1, 1'b1);
  for (int i = bus_mark; i < bus_times.size() && stop_time < 0.0; i++)
    if (bus_addresses[i] == REG_CONTROL && bus_statuses[i] == 0)
      stop_time = bus_times[i];

  // start requests while running is high: another mode, then the same mode
  ops.push_back('{1'b0, REG_STATUS, 0});
  ops.push_back('{1'b1, REG_CONTROL, 32'h0201});
  ops.push_back('{1'b1, REG_CONTROL, 32'h0203});
  ops.push_back('{1'b0, REG_CONTROL, 0});
  ops.push_back('{1'b0, REG_STATUS, 0});
  exchange(ops);
  if (op_status.size() != ops.size()) begin
    tb_fail("no complete reply to the start requests after the stop");
    return;
  end
  $display("info  start requests %0.1f us after the stop: status %0d (list) and %0d (mapping), CONTROL 0x%04x, STATUS 0x%02x and 0x%02x",
           ($realtime - stop_time) / 1000.0, op_status[1], op_status[2], op_data[3], op_data[0], op_data[4]);
  check(op_status[0] == 0 && op_data[0][0] == 1'b1 && op_status[4] == 0 && op_data[4][0] == 1'b1,
        $sformatf("STATUS running 1 before and after the start requests (0x%02x and 0x%02x)", op_data[0], op_data[4]));
  check(op_status[1] == int'(BUS_BUSY), $sformatf("start in list mode while running: status %0d, 3 expected",
                                                  op_status[1]));
  check(op_status[2] == int'(BUS_REFUSED), $sformatf("start in mapping mode while running: status %0d, 4 expected",
                                                     op_status[2]));
  check(op_status[3] == 0 && op_data[3] == 32'h0102,
        $sformatf("CONTROL 0x%04x after the refusals, 0x0102 expected (run 0, mapping, run number 1)", op_data[3]));

  // STATUS at most every 2 us from the stop write. A reply waits for the data
  // packet in transmission, so the reads come further apart while records are sent.
  next_poll = stop_time;
  while ($realtime - stop_time < limit_us * 1000.0) begin
    next_poll += poll_ns;
    if (next_poll > $realtime)
      #(next_poll - $realtime);
    read_register(REG_STATUS, value, status);
    if (status == 0 && value[0] == 1'b0)
      break;
  end
  for (int i = bus_mark; i < bus_times.size() && first_low < 0.0; i++)
    if (bus_addresses[i] == REG_STATUS && bus_statuses[i] == 0) begin
      reads++;
      if (last_read >= 0.0 && bus_times[i] - last_read > widest_gap)
        widest_gap = bus_times[i] - last_read;
      last_read = bus_times[i];
      if (bus_values[i][0])
        last_high = bus_times[i];
      else
        first_low = bus_times[i];
    end
  starts_before = markers_of(MARK_START);

  // a run start is taken as soon as running reads 0
  ops.delete();
  ops.push_back('{1'b1, REG_CONTROL, 32'h0301});
  exchange(ops);
  check(op_status.size() == 1 && op_status[0] == 0,
        $sformatf("run start taken right after running read 0 (status %0d)", op_status.size() ? op_status[0] : -1));

  $display("info  STOP at the spectrum banks %0.2f us after the stop write, readout of pixel 0 %s",
           (stop_at_banks - stop_time) / 1000.0, stop_met_readout ? "under way" : "over");
  $display("info  running fell %0.2f us after the stop write, STATUS read 1 last at %0.2f us and 0 first at %0.2f us, %0d reads at most %0.2f us apart",
           (running_fell - stop_time) / 1000.0, (last_high - stop_time) / 1000.0, (first_low - stop_time) / 1000.0,
           reads, widest_gap / 1000.0);
  check(stop_at_banks > stop_time && stop_met_readout,
        "the STOP reached the spectrum banks while the record of pixel 0 was read out");
  check(first_low > 0.0 && running_fell > 0.0 && record_ends.size() == 2 && first_low > record_ends[$]
        && running_fell >= record_ends[$],
        $sformatf("running high until the STOP's record was written to the ring (%0d records, the last %0.2f us after the stop)",
                  record_ends.size(), record_ends.size() ? (record_ends[$] - stop_time) / 1000.0 : -1.0));
  check(running_fell > 0.0 && running_fell - stop_time <= bound_us * 1000.0,
        $sformatf("running fell %0.2f us after the stop, within %0.2f us (two readouts of 512 us and a marker delay of %0d samples)",
                  (running_fell - stop_time) / 1000.0, bound_us, delay_samples));
  check(running_fell - stop_time >= floor_us * 1000.0 && last_high - stop_time >= floor_us * 1000.0,
        $sformatf("running still high %0.2f us after the stop, past the %0.1f us of the STOP's own readout",
                  (last_high - stop_time) / 1000.0, floor_us));
  check(starts_before == 1, $sformatf("%0d START markers before the start after the fall, 1 expected", starts_before));

  // the list run
  #20000;
  stop_run(3);
  wait_until_stopped(200, stopped);
  check(stopped, "STATUS running falls after the list run's stop");
  wait_for_stop(1, 1500);
  wait_quiet_stream();

  read_stream_layout();
  foreach (top_words[i])
    if (top_words[i][63:60] == WORD_PIXEL)
      last_record = i;
  start_word = top_find(WORD_START, 0);
  $display("info  %0d whole records, %0d broken, START word at top-level word %0d", whole_records, broken_records,
           start_word);
  check(whole_records == 2 && broken_records == 0,
        $sformatf("two whole records, pixel 0 and the pixel closed by the stop (%0d whole, %0d broken)", whole_records,
                  broken_records));
  check(host_count_words(int'(WORD_PIXEL)) == 2 && host_record_word(0, 1) >>> 32 == 0
        && host_record_word(1, 1) >>> 32 == 1, "records of pixels 0 and 1");
  check(markers_of(MARK_START) == 2 && top_count(WORD_START) == 1 && start_word > last_record
        && top_words[start_word][59:52] == 8'd3,
        $sformatf("%0d START markers, one START word, of run 3, after the last record", markers_of(MARK_START)));
  final_checks(1'b1);
endtask
