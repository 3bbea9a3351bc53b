import "DPI-C" function longint host_record_word(input int record, input int index);

// DEAD and ALIVE markers at the merge output
longint dead_at [$];
int     dead_mask [$];
longint alive_at [$];
int     alive_mask [$];

always @(posedge dut.clk_proc)
  if (!dut.rst_proc && dut.merged_valid && dut.merged_ready && dut.merged.marker) begin
    if (dut.merged.source == MARK_DEAD) begin
      dead_at.push_back(longint'(dut.merged.ev.ts[TS_BITS-1:FINE_BITS]));
      dead_mask.push_back(int'(dut.merged.ev.energy));
    end
    if (dut.merged.source == MARK_ALIVE) begin
      alive_at.push_back(longint'(dut.merged.ev.ts[TS_BITS-1:FINE_BITS]));
      alive_mask.push_back(int'(dut.merged.ev.energy));
    end
  end

// bank selects of the sixteen channels in the spectrum unit
logic [CHANNELS-1:0] bank_active;

for (genvar c = 0; c < CHANNELS; c++) begin : g_bank_active
  assign bank_active[c] = dut.spectra.g_channel[c].g_bank[0].is_active;
end

logic [CHANNELS-1:0] bank_before = '1;
bit closing_marker_taken = 1'b0;
int bank_swaps = 0;
int bank_splits = 0;
int bank_stray_swaps = 0;

// A swap must change every channel in one cycle, and only in the cycle
// after a BOUNDARY or STOP marker was taken with no event behind it.
always @(posedge dut.clk_proc)
  if (dut.rst_proc) begin
    bank_before <= bank_active;
    closing_marker_taken <= 1'b0;
  end else begin
    if (bank_active != '0 && bank_active != '1) begin
      bank_splits++;
      if (bank_splits <= 5)
        $display("FAIL  spectrum bank selects differ across channels (%b) at %0t", bank_active, $realtime);
    end
    if (bank_active != bank_before) begin
      bank_swaps++;
      if (!closing_marker_taken)
        bank_stray_swaps++;
    end
    bank_before <= bank_active;
    if (dut.spectra.in_valid && dut.spectra.in_ready)
      closing_marker_taken <= dut.spectra.in.marker
                              && (dut.spectra.in.source == MARK_BOUNDARY || dut.spectra.in.source == MARK_STOP);
  end

task automatic check_bank_swaps(input int records);
  check(bank_splits == 0 && bank_stray_swaps == 0 && bank_swaps == records,
        $sformatf("all 16 channels swap banks in one cycle at each closing marker (%0d swaps for %0d records, %0d cycles split, %0d swaps off a marker)",
                  bank_swaps, records, bank_splits, bank_stray_swaps));
endtask

// pixel records as received, header word 2 and the counters of a channel
function automatic longint record_start(input int record);
  return host_record_word(record, 2) >>> FINE_BITS;
endfunction

function automatic longint record_counter(input int record, input int channel, input int field);
  return host_record_word(record, RECORD_HEADER_WORDS + channel * RECORD_CHANNEL_WORDS + field);
endfunction

function automatic bit consecutive_pixels(input int records);
  for (int r = 0; r < records; r++)
    if (host_record_word(r, 1) != {32'(r), 16'd0, 16'(RECORD_COUNTERS)})
      return 1'b0;
  return 1'b1;
endfunction

// wait for the records and then for the stream to settle
task automatic wait_for_records(input int records);
  longint seen = -1;
  for (int waited = 0; waited < 3000 && host_count_words(int'(WORD_PIXEL)) < records; waited++)
    #1000;
  for (int quiet = 0, waited = 0; quiet < 3 && waited < 40; waited++) begin
    #100000;
    quiet = host_get("bytes") == seen ? quiet + 1 : 0;
    seen = host_get("bytes");
  end
  check(host_count_words(int'(WORD_PIXEL)) == records,
        $sformatf("%0d pixel records, %0d expected", host_count_words(int'(WORD_PIXEL)), records));
endtask

task automatic set_converter(input int side, input string what, input bit value);
  case (what)
    "running": if (side == 0) adca.running = value; else adcb.running = value;
    "frame_fault": if (side == 0) adca.frame_fault = value; else adcb.frame_fault = value;
    "marked": if (side == 0) adca.marked = value; else adcb.marked = value;
    default: tb_fail($sformatf("unknown converter setting %s", what));
  endcase
endtask

// Mapping mode with one converter losing its bit clock or its frame clock
// while the other runs at full rate. The pixels are 24,000 samples (0.6 ms),
// just over the 20,480 samples of a readout, so that a CI run stays short.
task automatic case_loss();
  string  loss = "clock";
  int     side = 0;
  longint dwell = 24000;
  int     pixels = 4;
  longint loss_at = 30000;
  int     loss_us = 50;
  longint stopped_at;
  longint restored_at;
  int     side_mask;
  int     records;
  int     value;
  int     status;
  longint dead_from;
  longint dead_to;
  longint charged = 0;
  int     short_records = 0;
  longint rejoined_output = 0;
  longint live_before [CHANNELS];
  int     still = 0;
  int     moving = 0;
  void'($value$plusargs("loss=%s", loss));
  void'($value$plusargs("side=%d", side));
  void'($value$plusargs("dwell=%d", dwell));
  void'($value$plusargs("pixels=%d", pixels));
  void'($value$plusargs("loss_at=%d", loss_at));
  void'($value$plusargs("loss_us=%d", loss_us));
  side_mask = side ? 32'hFF00 : 32'h00FF;
  records = pixels + 1;
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  // the markers of the bring-up are not part of the loss
  dead_at.delete();
  dead_mask.delete();
  alive_at.delete();
  alive_mask.delete();

  fork
    for (int p = 1; p <= pixels; p++) begin
      wait_sample(k0 + p * dwell);
      advance_pulse();
    end
    begin
      wait_sample(k0 + loss_at);
      stopped_at = longint'(dut.time_now);
      set_converter(side, loss == "clock" ? "running" : "frame_fault", loss == "clock" ? 1'b0 : 1'b1);
      while (longint'(dut.time_now) < stopped_at + 20)
        @(posedge dut.clk_proc);
      for (int c = 0; c < CHANNELS; c++)
        live_before[c] = longint'(dut.channel_live[c]);
      #(loss_us * 1000.0 - 500.0);
      restored_at = longint'(dut.time_now);
      set_converter(side, loss == "clock" ? "running" : "frame_fault", loss == "clock" ? 1'b1 : 1'b0);
      $display("info  ADC %s %s lost from time index %0d to %0d", side ? "B" : "A", loss, stopped_at, restored_at);

      // the live counters of the lost channels stand still to the end of settling
      for (int waited = 0; waited < 1000 && alive_at.size() == 0; waited++)
        #1000;
      if (alive_at.size() > 0) begin
        while (longint'(dut.time_now) < alive_at[0] + 1000)
          @(posedge dut.clk_proc);
        for (int c = 0; c < CHANNELS; c++)
          if (c / 8 == side)
            still += longint'(dut.channel_live[c]) == live_before[c];
          else
            moving += longint'(dut.channel_live[c]) > live_before[c];
      end
      check(still == 8 && moving == 8,
            $sformatf("live time stood still on %0d of the 8 lost channels to 1,000 samples after the ALIVE marker, and went on for %0d of the other 8",
                      still, moving));
      #5000;
      read_register(REG_STATUS, value, status);
      check(status == 0 && value[2:0] == 3'b111,
            $sformatf("run still on and both converters valid after the rejoin (STATUS 0x%08x)", value));
    end
  join

  wait_sample(k0 + (pixels + 1) * dwell);
  stop_run(1, 1'b1);
  wait_for_records(records);

  // markers of the loss
  check(dead_at.size() == 1 && alive_at.size() == 1 && dead_mask[0] == side_mask && alive_mask[0] == side_mask,
        $sformatf("one DEAD and one ALIVE marker, both for channels mask 0x%04x (%0d and %0d markers)", side_mask,
                  dead_at.size(), alive_at.size()));
  if (dead_at.size() == 0 || alive_at.size() == 0) begin
    final_checks(1'b1);
    return;
  end
  check(dead_at[0] >= stopped_at && dead_at[0] <= stopped_at + 16,
        $sformatf("channels dead at %0d, %0d samples after the loss", dead_at[0], dead_at[0] - stopped_at));
  check(alive_at[0] >= restored_at + 1024 && alive_at[0] <= restored_at + 12000,
        $sformatf("channels alive at %0d, %0d samples after the converter returned", alive_at[0],
                  alive_at[0] - restored_at));

  // the dead stretch and the settling after it are charged to live time in the records
  dead_from = dead_at[0];
  dead_to = alive_at[0] + 1024;
  for (int r = 0; r < records; r++) begin
    longint start = record_start(r);
    longint real_time = record_counter(r, side * 8, 0);
    longint overlap = (start + real_time < dead_to ? start + real_time : dead_to) - (start > dead_from ? start : dead_from);
    longint least = real_time;
    if (overlap < 0)
      overlap = 0;
    charged += overlap;
    for (int c = side * 8; c < side * 8 + 8; c++) begin
      longint idle = record_counter(r, c, 0) - record_counter(r, c, 1);
      if (idle < least)
        least = idle;
      if (idle < overlap)
        short_records++;
      if (r == records - 1)
        rejoined_output += record_counter(r, c, 3);
    end
    $display("info  record %0d from %0d, real %0d, lost stretch %0d, least dead time of the lost channels %0d", r, start,
             real_time, overlap, least);
  end
  check(charged == dead_to - dead_from && short_records == 0,
        $sformatf("%0d samples of loss and settling charged to the eight channels over the records (%0d short)",
                  charged, short_records));
  check(rejoined_output > 0, $sformatf("lost channels histogram again in the last record (%0d events)",
                                       rejoined_output));
  check(consecutive_pixels(records), "records of pixels 0 to the last in one run, none merged");
  check_bank_swaps(records);
  final_checks(1'b1);
endtask

// Mapping mode at 8 million events per second with 1 ms pixels
task automatic case_mapping_rate();
  longint  dwell = 40000;
  int      pixels = 21;
  longint  events_begin;
  longint  events_end;
  longint  bytes_begin;
  longint  bytes_end;
  realtime begin_time;
  realtime end_time;
  real     event_rate;
  real     byte_rate;
  op_t     reads [$];
  int      drops = 0;
  int      value;
  int      status;
  void'($value$plusargs("pixels=%d", pixels));
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  // the rate is taken between two points at the same phase of the pixel
  fork
    for (int p = 1; p <= pixels; p++) begin
      wait_sample(k0 + p * dwell);
      advance_pulse();
    end
    begin
      wait_sample(k0 + 2 * dwell + dwell / 2);
      events_begin = merge_items;
      bytes_begin = host_get("bytes");
      begin_time = $realtime;
      wait_sample(k0 + pixels * dwell + dwell / 2);
      events_end = merge_items;
      bytes_end = host_get("bytes");
      end_time = $realtime;
    end
  join
  event_rate = (events_end - events_begin) / ((end_time - begin_time) * 1.0e-9);
  byte_rate = (bytes_end - bytes_begin) / ((end_time - begin_time) * 1.0e-9);
  $display("info  %0.2f million items per second through the merge, %0.2f MB/s of pixel records to the host over %0.2f ms",
           event_rate / 1.0e6, byte_rate / 1.0e6, (end_time - begin_time) / 1.0e6);
  check(event_rate >= 8.0e6, $sformatf("merge sustains %0.2f million events per second", event_rate / 1.0e6));
  check(byte_rate >= 65.4e6 && byte_rate <= 66.8e6,
        $sformatf("host receives %0.2f MB/s, one %0d-byte record per ms", byte_rate / 1.0e6, RECORD_BYTES));

  wait_sample(k0 + (pixels + 1) * dwell);
  stop_run(1, 1'b1);
  wait_for_records(pixels + 1);

  for (int channel = 0; channel < CHANNELS; channel++)
    reads.push_back('{1'b0, REG_CH_BASE + channel * REG_CH_STRIDE + REG_CH_DROPS, 0});
  exchange(reads);
  foreach (op_data[i])
    drops += op_data[i];
  check(op_data.size() == CHANNELS && drops == 0, $sformatf("%0d derandomizer drops", drops));
  read_register(REG_DROPPED_RECORDS, value, status);
  check(status == 0 && value == 0, $sformatf("%0d pixel records dropped at the ring", value));
  read_register(REG_MERGED_ADVANCES, value, status);
  check(status == 0 && value == 0, $sformatf("%0d merged advances", value));
  check(host_count_words(int'(WORD_GAP)) == 0, "no GAP word");
  check_bank_swaps(pixels + 1);
  final_checks(1'b1);
endtask

// receive side: clock edges counted from the start, the first edge out of
// reset and the first edge at which eth_rx sees data valid
longint rx_edges = 0;
longint rx_reset_end = -1;
longint rx_frame_edge = -1;
bit     rx_in_reset = 1'b1;
bit     rx_watch = 1'b0;
longint rx_offsets [$];

always @(posedge dut.clk_eth_rx) begin
  rx_edges++;
  if (dut.rst_eth_rx) begin
    rx_in_reset = 1'b1;
  end else if (rx_in_reset) begin
    rx_in_reset = 1'b0;
    rx_reset_end = rx_edges;
  end
  if (rx_watch && rx_frame_edge < 0 && dut.ethernet.rx_dv)
    rx_frame_edge = rx_edges;
end

// One command frame released a given number of receive clocks after the
// presence detector is about to end the eth_rx reset. Its software advance
// shows on the bus each time it is executed.
task automatic eth_rx_trial(input int trial, input int delay, output bit good);
  op_t     ops [$];
  int      number = command_number;
  int      sends = 0;
  int      executed = 0;
  bit      answered = 1'b0;
  realtime first_execution = -1.0;
  realtime retried = -1.0;
  realtime since;
  longint  offset;
  int      status;
  int      data;
  string   outcome;
  ops.push_back('{1'b1, REG_PIXEL_CONTROL, 32'h2});
  ops.push_back('{1'b0, REG_PIXEL_NUMBER, 0});
  ops.push_back('{1'b0, REG_ID, 0});

  // the host must be idle, so that the held frame is the first one out
  host_set("auto_ack", 0);
  for (int waited = 0; waited < 1000 && host_get("transmitting") != 0; waited++)
    #100;
  #200;
  rx_hold = 1'b1;
  #100;
  rx_clock_running = 1'b0;
  #10000;
  foreach (ops[i])
    host_stage(ops[i].write, ops[i].address, ops[i].data);
  host_send(number);
  since = $realtime;
  rx_frame_edge = -1;
  rx_watch = 1'b1;
  rx_clock_running = 1'b1;

  do
    @(negedge eth_rxc);
  while (!(dut.ethernet.present || dut.ethernet.lively == '1));
  repeat (delay)
    @(negedge eth_rxc);
  rx_hold = 1'b0;

  for (int attempt = 0; attempt < 3 && !answered; attempt++) begin
    if (attempt > 0) begin
      retried = retried < 0.0 ? $realtime : retried;
      foreach (ops[i])
        host_stage(ops[i].write, ops[i].address, ops[i].data);
      host_send(number);
    end
    sends++;
    for (int waited = 0; waited < 500 && !answered; waited++) begin
      #200;
      answered = host_replies(number) > 0;
    end
  end
  rx_watch = 1'b0;
  host_set("auto_ack", 1);
  command_number++;

  foreach (bus_times[i])
    if (bus_times[i] > since && bus_addresses[i] == REG_PIXEL_CONTROL) begin
      executed++;
      if (first_execution < 0.0)
        first_execution = bus_times[i];
    end
  offset = rx_frame_edge >= 0 && rx_reset_end >= 0 ? rx_frame_edge - rx_reset_end : -1000;
  void'(host_result(number, 1, status, data));
  good = answered && executed == 1 && status == 0 && data == trial + 1;
  void'(host_result(number, 2, status, data));
  good &= status == 0 && data == DEVICE_ID;
  if (!good)
    outcome = "neither taken nor dropped whole";
  else if (sends == 1)
    outcome = "taken whole";
  else if (first_execution > retried)
    outcome = $sformatf("dropped whole and sent again (%0d sends)", sends);
  else
    outcome = "taken, its reply lost";
  $display("info  trial %0d: frame at eth_rx %0d cycles after the reset ended, %s, executed %0d times", trial, offset,
           outcome, executed);
  good &= outcome != "taken, its reply lost";
  rx_offsets.push_back(offset);
endtask

// The delays run from the last cycle of the reset into the time the network
// settings take to cross again.
task automatic first_cycle_eth_rx();
  int delays [$] = '{0, 1, 2, 3, 8, 16, 24, 32, 64, 128};
  bit good;
  bit all_good = 1'b1;
  bit first_cycle = 1'b0;
  foreach (delays[i]) begin
    eth_rx_trial(i, delays[i], good);
    all_good &= good;
    #20000;
  end
  foreach (rx_offsets[i])
    first_cycle |= rx_offsets[i] == 0;
  check(first_cycle, "a frame reached eth_rx in the first cycle after its reset ended");
  check(all_good, $sformatf("each of %0d frames around the end of the eth_rx reset taken or dropped whole",
                            delays.size()));
endtask

// converter words: the first word the capture logic handles out of reset, and
// proc samples presented as valid while carrying the marked values
bit  word_watch [2] = '{1'b0, 1'b0};
bit  word_seen [2] = '{1'b0, 1'b0};
bit  word_marked [2];
bit  word_valid [2];
int  marked_taken [2] = '{0, 0};
int  marked_partial [2] = '{0, 0};

function automatic int marked_channels(input logic [ADC_CHANNELS*SAMPLE_BITS-1:0] samples);
  int count = 0;
  for (int c = 0; c < ADC_CHANNELS; c++)
    count += samples[c*SAMPLE_BITS +: SAMPLE_BITS] == adca.mark_value(c);
  return count;
endfunction

bit adca_reset_before = 1'b1;
bit adcb_reset_before = 1'b1;

always @(posedge dut.adca.word_clk) begin
  if (word_watch[0] && !word_seen[0] && adca_reset_before && !dut.adca.rst_word) begin
    word_seen[0] = 1'b1;
    word_marked[0] = marked_channels(dut.adca.write_word[ADC_CHANNELS*SAMPLE_BITS-1:0]) == ADC_CHANNELS;
    word_valid[0] = dut.adca.write_word[ADC_CHANNELS*SAMPLE_BITS+4];
  end
  adca_reset_before = dut.adca.rst_word;
end

always @(posedge dut.adcb.word_clk) begin
  if (word_watch[1] && !word_seen[1] && adcb_reset_before && !dut.adcb.rst_word) begin
    word_seen[1] = 1'b1;
    word_marked[1] = marked_channels(dut.adcb.write_word[ADC_CHANNELS*SAMPLE_BITS-1:0]) == ADC_CHANNELS;
    word_valid[1] = dut.adcb.write_word[ADC_CHANNELS*SAMPLE_BITS+4];
  end
  adcb_reset_before = dut.adcb.rst_word;
end

always @(posedge dut.clk_proc) begin
  int count;
  if (word_watch[0] && dut.adca.lanes_valid) begin
    count = marked_channels(dut.adca.samples);
    marked_taken[0] += count == ADC_CHANNELS;
    marked_partial[0] += count > 0 && count < ADC_CHANNELS;
  end
  if (word_watch[1] && dut.adcb.lanes_valid) begin
    count = marked_channels(dut.adcb.samples);
    marked_taken[1] += count == ADC_CHANNELS;
    marked_partial[1] += count > 0 && count < ADC_CHANNELS;
  end
end

// The converter's words carry the mark from the clock's return until eight
// words after its core reset ends, so the word of the first cycle is marked.
task automatic first_cycle_converter(input int side);
  string  name = side ? "adcb" : "adca";
  int     side_mask = side ? 32'hFF00 : 32'h00FF;
  int     alive_before = alive_at.size();
  int     dead_before = dead_at.size();
  longint live [8];
  longint released_at;
  longint settled_at;
  int     counted = 0;
  bit     dropped;
  word_watch[side] = 1'b1;
  set_converter(side, "running", 1'b0);
  set_converter(side, "marked", 1'b1);
  #15000;
  set_converter(side, "running", 1'b1);
  while (domain_reset_level(name))
    @(posedge dut.clk_proc);
  released_at = longint'(dut.time_now);
  for (int c = 0; c < 8; c++)
    live[c] = longint'(dut.channel_live[side * 8 + c]);
  repeat (8)
    if (side)
      @(posedge dut.adcb.word_clk);
    else
      @(posedge dut.adca.word_clk);
  set_converter(side, "marked", 1'b0);

  for (int waited = 0; waited < 1000 && alive_at.size() == alive_before; waited++)
    #1000;
  if (alive_at.size() == alive_before) begin
    tb_fail($sformatf("ADC %s never rejoined", side ? "B" : "A"));
    return;
  end
  settled_at = alive_at[$] + 1000;
  while (longint'(dut.time_now) < settled_at)
    @(posedge dut.clk_proc);
  for (int c = 0; c < 8; c++)
    counted += longint'(dut.channel_live[side * 8 + c]) == live[c];
  #10000;
  word_watch[side] = 1'b0;

  check(word_seen[side] && word_marked[side],
        $sformatf("ADC %s: the word of the first cycle after the core reset carries the mark", side ? "B" : "A"));
  dropped = !word_valid[side] && marked_taken[side] == 0;
  $display("info  ADC %s: first word after the reset %s, %0d valid samples marked on all channels, %0d on some",
           side ? "B" : "A", word_valid[side] ? "written valid" : "written invalid", marked_taken[side],
           marked_partial[side]);
  check(marked_partial[side] == 0 && (dropped && counted == 8 || marked_taken[side] == 1),
        $sformatf("ADC %s: the first word is taken whole or dropped whole, live time still for %0d of 8 channels over the %0d samples to the end of settling",
                  side ? "B" : "A", counted, settled_at - released_at));
  check(dead_at.size() == dead_before + 1 && alive_at.size() == alive_before + 1 && dead_mask[$] == side_mask
        && alive_mask[$] == side_mask && dead_at[$] < released_at && alive_at[$] > released_at,
        $sformatf("ADC %s: DEAD marker before the reset ended and ALIVE marker after it", side ? "B" : "A"));
endtask

// an access in the first cycle after the eth_rx reset or a converter reset
task automatic case_first_cycle();
  string domain = "eth_rx";
  void'($value$plusargs("domain=%s", domain));
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  wait_sample(k0 + 4000);
  if (domain == "eth_rx") begin
    first_cycle_eth_rx();
  end else begin
    first_cycle_converter(0);
    wait_sample(k0 + frame / 2);
    first_cycle_converter(1);
  end

  wait_sample(k0 + frame);
  stop_run(1);
  wait_for_stop(1, 3000);
  #20000;
  if (domain == "eth_rx")
    check(host_count_words(int'(WORD_BOUNDARY)) == rx_offsets.size(),
          $sformatf("%0d BOUNDARY words for %0d software advances", host_count_words(int'(WORD_BOUNDARY)),
                    rx_offsets.size()));
  final_checks();
endtask
