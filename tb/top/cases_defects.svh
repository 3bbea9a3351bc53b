import "DPI-C" function int host_word_count();
import "DPI-C" function longint host_word(input int index);

// markers at the merge output since the run was configured
bit     watch_markers = 1'b0;
int     marker_kinds [$];
longint marker_times [$];
int     marker_masks [$];

always @(posedge dut.clk_proc)
  if (watch_markers && !dut.rst_proc && dut.merged_valid && dut.merged_ready && dut.merged.marker) begin
    marker_kinds.push_back(int'(dut.merged.source));
    marker_times.push_back(longint'(dut.merged.ev.ts[TS_BITS-1:FINE_BITS]));
    marker_masks.push_back(int'(dut.merged.ev.energy));
  end

function automatic int markers_of(input logic [3:0] kind, input int mask = -1);
  int count = 0;
  foreach (marker_kinds[i])
    count += marker_kinds[i] == int'(kind) && (mask < 0 || marker_masks[i] == mask);
  return count;
endfunction

// time index at which each accepted CONTROL write reached the register file, after the bring-up
bit     watch_control = 1'b0;
int     control_values [$];
longint control_times [$];

always @(posedge dut.clk_proc)
  if (watch_control && !dut.rst_proc && dut.bus_ack && dut.bus_we && dut.bus_addr == REG_CONTROL && dut.bus_err == BUS_OK) begin
    control_values.push_back(int'(dut.bus_wdata));
    control_times.push_back(longint'(dut.time_now));
  end

// top level of the received stream, every pixel record stepped over by its length
longint top_words [$];
int     top_offsets [$];
int     whole_records;
int     broken_records;

task automatic read_stream_layout();
  int count = host_word_count();
  top_words.delete();
  top_offsets.delete();
  whole_records = 0;
  broken_records = 0;
  for (int i = 0; i < count;) begin
    longint word = host_word(i);
    top_words.push_back(word);
    top_offsets.push_back(i);
    if (word[63:60] != WORD_PIXEL) begin
      i++;
      continue;
    end
    if (word[31:0] == RECORD_BYTES && word[59:52] == RECORD_VERSION && i + RECORD_WORDS <= count) begin
      whole_records++;
    end else begin
      broken_records++;
      $display("info  record header at word %0d: 0x%016x with %0d words left in the stream", i, word, count - i);
    end
    i += word[31:0] >= 8 ? int'(word[31:0] / 8) : 1;
  end
endtask

function automatic int top_count(input logic [3:0] kind);
  int count = 0;
  foreach (top_words[i])
    count += top_words[i][63:60] == kind;
  return count;
endfunction

// position among the top-level words of the n-th word of a kind, -1 if absent
function automatic int top_find(input logic [3:0] kind, input int n = 0);
  foreach (top_words[i])
    if (top_words[i][63:60] == kind) begin
      if (n == 0)
        return i;
      n--;
    end
  return -1;
endfunction

task automatic wait_until_stopped(input int limit_us, output bit stopped);
  int value;
  int status;
  realtime began = $realtime;
  stopped = 1'b0;
  while (!stopped && $realtime - began < limit_us * 1000.0) begin
    read_register(REG_STATUS, value, status);
    stopped = status == 0 && value[0] == 1'b0;
    if (!stopped)
      #1000;
  end
endtask

// A run start may be refused while the previous run still reads as running,
// so the host waits for running 0 and writes again after a refusal.
task automatic start_when_stopped(input int control, input int limit_us);
  op_t ops [$];
  bit stopped;
  bit started = 1'b0;
  int refusals = 0;
  int status = -1;
  realtime began = $realtime;
  ops.push_back('{1'b1, REG_CONTROL, control});
  while (!started && $realtime - began < limit_us * 1000.0) begin
    wait_until_stopped(limit_us, stopped);
    exchange(ops);
    status = op_status.size() ? op_status[0] : -1;
    started = status == 0;
    if (status == int'(BUS_BUSY) || status == int'(BUS_REFUSED)) begin
      refusals++;
      #2000;
    end else if (!started) begin
      break;
    end
  end
  $display("info  CONTROL 0x%04x taken at %0.1f us after %0d refusals", control, $realtime / 1000.0, refusals);
  check(started, $sformatf("CONTROL 0x%04x taken once STATUS running read 0 (last status %0d)", control, status));
endtask

// software advances in one command, optionally followed by a CONTROL write, then a read of STATUS
task automatic advance_burst(input int advances, input bit with_control, input int control, output int status_value);
  op_t   ops [$];
  int    bad = 0;
  string stop = with_control ? " and the stop" : "";
  for (int i = 0; i < advances; i++)
    ops.push_back('{1'b1, REG_PIXEL_CONTROL, 32'h2});
  if (with_control)
    ops.push_back('{1'b1, REG_CONTROL, control});
  ops.push_back('{1'b0, REG_STATUS, 0});
  exchange(ops);
  foreach (op_status[i])
    bad += op_status[i] != 0;
  check(op_status.size() == ops.size() && bad == 0,
        $sformatf("%0d software advances%s in one command, every operation done", advances, stop));
  status_value = op_data.size() == ops.size() ? op_data[ops.size() - 1] : 0;
endtask

task automatic wait_quiet_stream();
  longint seen = -1;
  for (int quiet = 0, waited = 0; quiet < 3 && waited < 40; waited++) begin
    #50000;
    quiet = host_get("bytes") == seen ? quiet + 1 : 0;
    seen = host_get("bytes");
  end
endtask

// time index of the n-th STOP marker, -1 if none
function automatic longint stop_marker(input int n);
  foreach (marker_kinds[i])
    if (marker_kinds[i] == int'(MARK_STOP)) begin
      if (n == 0)
        return marker_times[i];
      n--;
    end
  return -1;
endfunction

// time index of the n-th CONTROL write with run 0, -1 if none
function automatic longint stop_written(input int n);
  foreach (control_values[i])
    if (control_values[i][0] == 1'b0) begin
      if (n == 0)
        return control_times[i];
      n--;
    end
  return -1;
endfunction

// List mode with the merge holding markers back for about 1,025 samples. A
// burst of software advances fills the marker request fifo ahead of the stop,
// and in the second run ahead of a converter loss.
task automatic case_markers_full();
  int     advances = 12;
  int     status_value;
  bit     stopped;
  longint stop_at;
  longint stop_word;
  int     first_start;
  int     outside = 0;
  int     dead_word;
  int     alive_word;
  string  order = "";
  void'($value$plusargs("advances=%d", advances));
  bring_up();
  watch_control = 1'b1;
  watch_markers = 1'b1;
  run_script(regs_path);
  configuration_in_time();

  // advances and the stop in one command
  wait_sample(k0 + 2400);
  advance_burst(advances, 1'b1, 32'h0100, status_value);
  check(status_value[0] == 1'b1, $sformatf("STATUS running still 1 right after the stop write (0x%08x)", status_value));
  wait_until_stopped(500, stopped);
  check(stopped, "STATUS running falls within 500 us of the stop");
  wait_for_stop(1, 300);

  // second run: advances, then ADC A loses its bit clock while they wait
  start_when_stopped(32'h0201, 2000);
  #30000;
  advance_burst(advances, 1'b0, 0, status_value);
  adca.running = 1'b0;
  #20000;
  adca.running = 1'b1;
  for (int waited = 0; waited < 600 && markers_of(MARK_ALIVE, 32'h00FF) == 0; waited++)
    #1000;
  #10000;
  stop_run(2);
  wait_until_stopped(500, stopped);
  check(stopped, "STATUS running falls within 500 us of the second stop");
  wait_for_stop(2, 300);
  wait_quiet_stream();

  // one START and one STOP per run, and nothing recorded between runs
  read_stream_layout();
  foreach (top_words[i]) begin
    logic [3:0] kind = top_words[i][63:60];
    if (kind == WORD_START)
      order = {order, "S"};
    else if (kind == WORD_STOP)
      order = {order, "P"};
    else if (order.len() == 0 || order.substr(order.len() - 1, order.len() - 1) == "P")
      outside++;
  end
  check(order == "SPSP", $sformatf("START and STOP words in the order %s, expected SPSP", order));
  check(outside == 0, $sformatf("%0d list words outside the two runs", outside));
  first_start = top_find(WORD_START, 0);
  check(first_start >= 0 && top_words[first_start][59:52] == 8'd1 && top_find(WORD_START, 1) >= 0
        && top_words[top_find(WORD_START, 1)][59:52] == 8'd2, "START words carry run numbers 1 and 2");

  // the first STOP ends the run at the stop write
  stop_at = stop_written(0);
  stop_word = top_find(WORD_STOP, 0) >= 0 ? longint'(top_words[top_find(WORD_STOP, 0)][51:FINE_BITS]) : -1;
  check(stop_at >= 0 && stop_word >= stop_at && stop_word <= stop_at + 4 && stop_word == stop_marker(0),
        $sformatf("first STOP word at time index %0d, the stop was written at %0d", stop_word, stop_at));

  // the converter loss in the second run
  dead_word = -1;
  alive_word = -1;
  foreach (top_words[i]) begin
    if (top_words[i][63:60] == WORD_DEAD && top_words[i][47:32] == 16'h00FF && dead_word < 0)
      dead_word = i;
    if (top_words[i][63:60] == WORD_ALIVE && top_words[i][47:32] == 16'h00FF && alive_word < 0)
      alive_word = i;
  end
  check(markers_of(MARK_DEAD, 32'h00FF) == 1 && markers_of(MARK_ALIVE, 32'h00FF) == 1,
        $sformatf("ADC A loss gives one DEAD and one ALIVE marker for channels 0 to 7 (%0d and %0d)",
                  markers_of(MARK_DEAD, 32'h00FF), markers_of(MARK_ALIVE, 32'h00FF)));
  check(dead_word > top_find(WORD_START, 1) && alive_word > dead_word && top_find(WORD_STOP, 1) > alive_word,
        $sformatf("DEAD word (at %0d) then ALIVE word (at %0d) for channels 0 to 7 inside the second run", dead_word,
                  alive_word));
  check(markers_of(MARK_START) == 2 && markers_of(MARK_STOP) == 2,
        $sformatf("%0d START and %0d STOP markers left the merge", markers_of(MARK_START), markers_of(MARK_STOP)));
  $display("info  %0d BOUNDARY markers for %0d advances, %0d marker requests dropped", markers_of(MARK_BOUNDARY),
           2 * advances, dut.pixel.marker_drops);
  final_checks();
endtask

// mapping mode: advances and the stop in one command, then a second run
task automatic case_markers_full_mapping();
  int     advances = 11;
  int     status_value;
  bit     stopped;
  int     boundaries;
  int     merged;
  int     status;
  longint stop_at [2];
  longint start_at;
  longint record_end [3];
  bit     numbered;
  void'($value$plusargs("advances=%d", advances));
  bring_up();
  watch_control = 1'b1;
  watch_markers = 1'b1;
  run_script(regs_path);
  configuration_in_time();

  wait_sample(k0 + 2400);
  advance_burst(advances, 1'b1, 32'h0102, status_value);
  check(status_value[0] == 1'b1, $sformatf("STATUS running still 1 right after the stop write (0x%08x)", status_value));
  // running covers the readout of pixel 0 and then of the pixel that the stop closes, about 410 us each
  wait_until_stopped(1000, stopped);
  check(stopped, "STATUS running falls within 1000 us of the stop, after both records");
  for (int waited = 0; waited < 1500 && host_count_words(int'(WORD_PIXEL)) < 2; waited++)
    #1000;
  wait_quiet_stream();
  check(host_count_words(int'(WORD_PIXEL)) == 2,
        $sformatf("first run gives 2 records, pixel 0 and the merged pixel closed by the stop (%0d)",
                  host_count_words(int'(WORD_PIXEL))));
  boundaries = markers_of(MARK_BOUNDARY);

  // second run of one pixel
  start_when_stopped(32'h0203, 2000);
  start_at = control_times.size() ? control_times[$] : -1;
  #30000;
  stop_run(2, 1'b1);
  wait_until_stopped(500, stopped);
  check(stopped, "STATUS running falls within 500 us of the second stop");
  for (int waited = 0; waited < 1500 && host_count_words(int'(WORD_PIXEL)) < 3; waited++)
    #1000;
  wait_quiet_stream();
  check(host_count_words(int'(WORD_PIXEL)) == 3,
        $sformatf("3 records for the two runs (%0d)", host_count_words(int'(WORD_PIXEL))));

  // pixel numbers, merged advances and the ends of the records
  numbered = host_record_word(0, 1) >>> 32 == 0 && host_record_word(1, 1) >>> 32 == 1
             && host_record_word(2, 1) >>> 32 == 0;
  check(numbered, "records of pixels 0 and 1 of the first run and pixel 0 of the second");
  merged = int'((host_record_word(1, 1) >> 16) & 16'hFFFF);
  check(boundaries >= 1 && merged == boundaries - 1,
        $sformatf("%0d merged advances in the second record for %0d BOUNDARY markers", merged, boundaries));
  read_register(REG_MERGED_ADVANCES, status_value, status);
  check(status == 0 && status_value == boundaries - 1, $sformatf("MERGED_ADVANCES %0d", status_value));
  stop_at[0] = stop_written(0);
  stop_at[1] = stop_written(1);
  for (int r = 0; r < 3; r++)
    record_end[r] = record_start(r) + record_counter(r, 0, 0);
  check(stop_at[0] >= 0 && stop_marker(0) >= stop_at[0] && stop_marker(0) <= stop_at[0] + 4,
        $sformatf("first STOP marker at time index %0d, the stop was written at %0d", stop_marker(0), stop_at[0]));

  // the STOP's counter set can be lost behind the advances, and the record then gives real time 0
  check(record_counter(1, 0, 0) == 0 || record_end[1] == stop_marker(0),
        $sformatf("second record from %0d with real time %0d ends at the first STOP marker (%0d)", record_start(1),
                  record_counter(1, 0, 0), stop_marker(0)));
  check(start_at >= 0 && record_start(2) >= start_at && record_start(2) <= start_at + 4 && stop_at[1] >= 0
        && record_end[2] >= stop_at[1] && record_end[2] <= stop_at[1] + 4,
        $sformatf("third record from %0d to %0d, the second run from %0d to %0d", record_start(2), record_end[2],
                  start_at, stop_at[1]));
  check(markers_of(MARK_START) == 2 && markers_of(MARK_STOP) == 2,
        $sformatf("%0d START and %0d STOP markers left the merge", markers_of(MARK_START), markers_of(MARK_STOP)));
  check(latches_seen == set_markers_taken,
        $sformatf("%0d counter latches for %0d markers taken by the spectrum banks", latches_seen,
                  set_markers_taken));
  check_bank_swaps(3);
  final_checks(1'b1);
endtask

// A list run started as soon as a mapping run has stopped, while the
// mapping run's records are still read out of the spectrum banks.
task automatic case_mapping_then_list();
  bit     stopped;
  int     dropped;
  int     status;
  int     start;
  int     last_record = -1;
  int     gap_count = 0;
  int     list_after_us = 0;
  void'($value$plusargs("list_after_us=%d", list_after_us));
  set_run_modes("ML");
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  wait_sample(k0 + 2000);
  write_register(REG_PIXEL_CONTROL, 32'h2);
  #100000;
  stop_run(1, 1'b1);
  #(list_after_us * 1000.0);
  start_when_stopped(32'h0201, 2000);
  #40000;
  stop_run(2);
  wait_until_stopped(500, stopped);
  check(stopped, "STATUS running falls after the list run's stop");
  wait_for_stop(1, 1500);
  wait_quiet_stream();

  read_stream_layout();
  read_register(REG_DROPPED_RECORDS, dropped, status);
  foreach (top_words[i]) begin
    if (top_words[i][63:60] == WORD_PIXEL)
      last_record = i;
    if (top_words[i][63:60] == WORD_GAP && top_words[i][59:56] == 4'd1)
      gap_count += int'(top_words[i][31:0]);
  end
  start = top_find(WORD_START, 0);
  $display("info  %0d whole records, %0d broken, %0d dropped, START at top-level word %0d", whole_records,
           broken_records, dropped, start);
  check(broken_records == 0, $sformatf("every record of the mapping run whole (%0d broken)", broken_records));
  check(status == 0 && whole_records + dropped == 2 && gap_count == dropped,
        $sformatf("%0d records received and %0d dropped and counted, for two pixels", whole_records, dropped));
  check(top_count(WORD_START) == 1 && start > last_record && top_find(WORD_STOP, 0) > start,
        $sformatf("the list run's START word follows the last record (%0d START words at the top level)",
                  top_count(WORD_START)));
  final_checks(1'b1);
endtask

// RESEND_TIMEOUT 50 us against the 100 us flush of a short packet
task automatic case_flush_with_timeout();
  realtime stopped_time;
  realtime arrived = -1.0;
  longint  first_packets = 0;
  int      value;
  int      status;
  bring_up();
  run_script(regs_path);
  #20000;
  stop_run(1);
  stopped_time = $realtime;

  for (int waited = 0; waited < 500 && arrived < 0.0; waited++) begin
    #1000;
    if (host_get("bytes") > 0) begin
      arrived = $realtime;
      first_packets = host_get("packets");
    end
  end
  $display("info  first data at %0.1f us after the stop, %0d bytes in %0d packets", (arrived - stopped_time) / 1000.0,
           host_get("bytes"), first_packets);
  check(arrived > 0.0 && arrived - stopped_time <= 150000.0,
        $sformatf("data reached the host %0.1f us after the stop", arrived < 0.0 ? -1.0 : (arrived - stopped_time) / 1000.0));
  check(host_get("bytes") == 16 && first_packets == 1, $sformatf("16 bytes in one packet (%0d bytes, %0d packets)",
                                                                 host_get("bytes"), first_packets));
  check(host_word_count() == 2 && host_word(0) >>> 60 == longint'(WORD_START) && host_word(1) >>> 60 == longint'(WORD_STOP),
        "the packet holds the START and STOP words");

  #30000;
  read_register(REG_PACKETS_SENT, value, status);
  check(status == 0 && value >= 1, $sformatf("PACKETS_SENT %0d", value));
  read_register(REG_RING_FILL, value, status);
  check(status == 0 && value == 0, $sformatf("RING_FILL %0d after the acknowledgement", value));
  read_register(REG_TIMEOUT_RESENDS, value, status);
  $display("info  TIMEOUT_RESENDS %0d", value);

  check(sdram.violations == 0, $sformatf("sdram timing and refresh (%0d violations)", sdram.violations));
  if (host_get("errors") != 0)
    host_print_errors();
  check(host_get("errors") == 0, $sformatf("host saw well-formed frames only (%0d packets)", host_get("packets")));
endtask

// Records dropped at a full ring, then a change to list mode and a list
// run. A: the ring holds one record and the host stops acknowledging.
// B: the ring holds no record.
task automatic case_gap_records();
  int     pixels = 2;
  int     dropped = 0;
  int     status;
  int     value;
  bit     stopped;
  bit     silent;
  int     start;
  int     last_record = -1;
  int     gap_before = 0;
  int     gap_all = 0;
  int     gap_first = -1;
  void'($value$plusargs("pixels=%d", pixels));
  void'($value$plusargs("silent=%d", silent));
  bring_up();
  if (silent)
    host_set("auto_ack", 0);
  run_script(regs_path);
  configuration_in_time();

  // pixels of 530 us, so that no advance is merged
  wait_sample(k0 + 2000);
  for (int p = 1; p < pixels; p++) begin
    write_register(REG_PIXEL_CONTROL, 32'h2);
    if (p < pixels - 1)
      #530000;
  end
  #50000;
  stop_run(1, 1'b1);
  for (int waited = 0; waited < 200 && dropped < pixels - (silent ? 1 : 0); waited++) begin
    #10000;
    read_register(REG_DROPPED_RECORDS, dropped, status);
  end
  check(dropped == pixels - (silent ? 1 : 0), $sformatf("DROPPED_RECORDS %0d of %0d pixels", dropped, pixels));

  // list mode with no run on, then space returns
  #50000;
  start_when_stopped(32'h0200, 1000);
  if (silent) begin
    host_set("ack", 1);
    host_set("auto_ack", 1);
  end
  for (int waited = 0; waited < 50; waited++) begin
    read_register(REG_RING_FILL, value, status);
    if (status == 0 && value == 0)
      break;
    #5000;
  end
  check(status == 0 && value == 0, $sformatf("RING_FILL %0d once the host has acknowledged everything", value));

  start_when_stopped(32'h0201, 1000);
  #30000;
  stop_run(2);
  wait_until_stopped(500, stopped);
  wait_for_stop(1, 500);
  wait_quiet_stream();

  read_stream_layout();
  start = top_find(WORD_START, 0);
  foreach (top_words[i]) begin
    if (top_words[i][63:60] == WORD_PIXEL)
      last_record = i;
    if (top_words[i][63:60] == WORD_GAP && top_words[i][59:56] == 4'd1) begin
      gap_all += int'(top_words[i][31:0]);
      if (start < 0 || i < start)
        gap_before += int'(top_words[i][31:0]);
      if (gap_first < 0)
        gap_first = i;
    end
  end
  $display("info  %0d whole records, first record GAP word at %0d, START at %0d of %0d top-level words",
           whole_records, gap_first, start, top_words.size());
  check(whole_records == (silent ? 1 : 0) && broken_records == 0,
        $sformatf("%0d whole records received (%0d broken)", whole_records, broken_records));
  check(gap_first > last_record && gap_before == dropped && dropped > 0,
        $sformatf("GAP words of kind 1 count %0d dropped records ahead of the list run's first word, %0d expected",
                  gap_before, dropped));
  check(gap_all == dropped, $sformatf("GAP words of kind 1 count %0d records in the whole stream", gap_all));
  check(start >= 0 && top_count(WORD_START) == 1 && top_find(WORD_STOP, 0) > start,
        "the list run's START and STOP words follow");

  check(merge_order_errors == 0, $sformatf("merge timestamps never decrease (%0d items)", merge_items));
  check(sdram.violations == 0, $sformatf("sdram timing and refresh (%0d violations)", sdram.violations));
  if (host_get("errors") != 0)
    host_print_errors();
  check(host_get("errors") == 0, $sformatf("host saw well-formed frames only (%0d packets)", host_get("packets")));
endtask

// unaligned addresses inside CELL_MAP and FLASH_BUFFER
task automatic case_unaligned_registers();
  op_t ops [$];
  int  cells_before [16];
  int  cells_changed = 0;
  int  results [$];
  int  statuses [$];
  int  value;
  int  status;
  bring_up();

  ops.push_back('{1'b1, REG_FLASH_BUFFER, 32'h1122_3344});
  ops.push_back('{1'b1, REG_FLASH_BUFFER + 4, 32'h5566_7788});
  for (int c = 0; c < 16; c++)
    ops.push_back('{1'b0, REG_CELL_MAP + 4 * c, 0});
  exchange(ops);
  check(op_status.size() == ops.size() && op_status[0] == 0 && op_status[1] == 0 && op_status[2] == 0,
        "FLASH_BUFFER words 0 and 1 written and CELL_MAP read with aligned addresses");
  for (int c = 0; c < 16 && c + 2 < op_data.size(); c++)
    cells_before[c] = op_data[c + 2];

  ops.delete();
  ops.push_back('{1'b0, 16'h0641, 0});
  ops.push_back('{1'b1, 16'h0641, 32'h055});
  ops.push_back('{1'b0, 16'h0640, 0});
  ops.push_back('{1'b0, 16'h0A01, 0});
  ops.push_back('{1'b1, 16'h0A03, 32'hCAFE_F00D});
  ops.push_back('{1'b0, 16'h067E, 0});
  exchange(ops);
  statuses = op_status;
  results = op_data;
  if (statuses.size() != ops.size()) begin
    tb_fail("no complete reply to the command of unaligned accesses");
    return;
  end
  foreach (ops[i])
    if (ops[i].address[1:0] != 2'b00) begin
      string access = ops[i].write ? "write" : "read";
      check(statuses[i] == int'(BUS_BAD_ADDRESS) && results[i] == 0,
            $sformatf("%s of 0x%04x: status %0d, data 0x%08x", access, ops[i].address, statuses[i], results[i]));
    end
  check(statuses[2] == 0 && results[2] == cells_before[0],
        $sformatf("read of 0x0640 in the same command: status %0d, 0x%08x", statuses[2], results[2]));

  // nothing changed
  ops.delete();
  for (int c = 0; c < 16; c++)
    ops.push_back('{1'b0, REG_CELL_MAP + 4 * c, 0});
  ops.push_back('{1'b0, REG_FLASH_BUFFER, 0});
  ops.push_back('{1'b0, REG_FLASH_BUFFER + 4, 0});
  exchange(ops);
  if (op_data.size() != ops.size()) begin
    tb_fail("no complete reply to the read-back");
    return;
  end
  for (int c = 0; c < 16; c++)
    cells_changed += op_status[c] != 0 || op_data[c] != cells_before[c];
  check(cells_before[0] == 32'h100 && cells_changed == 0,
        $sformatf("CELL_MAP unchanged, %0d of 16 words differ, word 0 0x%08x", cells_changed, op_data[0]));
  check(op_status[16] == 0 && op_data[16] == 32'h1122_3344 && op_status[17] == 0 && op_data[17] == 32'h5566_7788,
        $sformatf("FLASH_BUFFER words 0 and 1 unchanged (0x%08x 0x%08x)", op_data[16], op_data[17]));

  if (host_get("errors") != 0)
    host_print_errors();
  check(host_get("errors") == 0, "host saw well-formed frames only");
endtask
