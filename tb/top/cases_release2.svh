// writes of the case's register script, read once
int script_addresses [$];
int script_values [$];
bit script_read = 1'b0;

// last value that the script writes to an address
function automatic int script_value(input int address, input int reset_value);
  int value = reset_value;
  if (!script_read) begin
    int count = script_load(regs_path);
    script_read = 1'b1;
    if (count <= 0)
      tb_fail($sformatf("register script %s could not be read", regs_path));
    for (int i = 0; i < count; i++) begin
      int entry_address;
      int entry_value;
      script_entry(i, entry_address, entry_value);
      script_addresses.push_back(entry_address);
      script_values.push_back(entry_value);
    end
  end
  foreach (script_addresses[i])
    if (script_addresses[i] == address)
      value = script_values[i];
  return value;
endfunction

// merged events and clusters, kept only in the cases below
bit     group_taps = 1'b0;
longint event_ts [$];
int     event_channel [$];
int     event_energy [$];
int     event_flags [$];
longint cluster_ts [$];
int     cluster_source [$];
int     cluster_mult [$];
int     cluster_energy [$];
int     cluster_flags [$];

always @(posedge dut.clk_proc)
  if (group_taps && !dut.rst_proc) begin
    if (dut.merged_valid && dut.merged_ready && !dut.merged.marker) begin
      event_ts.push_back(longint'(dut.merged.ev.ts));
      event_channel.push_back(int'(dut.merged.source));
      event_energy.push_back(int'(dut.merged.ev.energy));
      event_flags.push_back(int'(dut.merged.ev.flags));
    end
    if (dut.cluster_valid && dut.cluster_ready && !dut.cluster.marker) begin
      cluster_ts.push_back(longint'(dut.cluster.ts));
      cluster_source.push_back(int'(dut.cluster.source));
      cluster_mult.push_back(int'(dut.cluster.mult));
      cluster_energy.push_back(int'(dut.cluster.energy));
      cluster_flags.push_back(int'(dut.cluster.flags));
    end
  end

// neighbors under the cell map of the script, with or without diagonals
function automatic bit cells_adjacent(input int cells [CHANNELS], input int a, input int b, input bit diagonal);
  int row_step = int'(cells[a][3:0]) - int'(cells[b][3:0]);
  int col_step = int'(cells[a][7:4]) - int'(cells[b][7:4]);
  if (a == b || !cells[a][8] || !cells[b][8])
    return 1'b0;
  if (row_step < 0)
    row_step = -row_step;
  if (col_step < 0)
    col_step = -col_step;
  if (diagonal)
    return row_step <= 1 && col_step <= 1;
  return row_step + col_step == 1;
endfunction

// component label of each member of events[first .. last - 1]
function automatic void group_labels(input int cells [CHANNELS], input int first, input int last, input bit diagonal,
                                     ref int label [$]);
  bit changed = 1'b1;
  label.delete();
  for (int i = first; i < last; i++)
    label.push_back(i - first);
  while (changed) begin
    changed = 1'b0;
    for (int i = first; i < last; i++)
      for (int j = first; j < last; j++)
        if (label[j - first] < label[i - first] && cells_adjacent(cells, event_channel[i], event_channel[j], diagonal))
        begin
          label[i - first] = label[j - first];
          changed = 1'b1;
        end
  end
endfunction

// Isolated groups: no event in the window before the first member, every member
// within the window of the first, distinct channels, no NOENERGY, and nothing
// within a window after the last member. All slots of such a group stay open
// until its last member, so its clusters are the connected sets of its cells,
// whatever the trigger order. Each group is checked against the rule of the
// script's diagonal bit, and a group whose clusters the bit changes is counted.
task automatic check_groups();
  int     cells [CHANNELS];
  int     mode_value = script_value(int'(REG_COINC_MODE), 0);
  longint window = longint'(script_value(int'(REG_COINC_WINDOW), 64) & 32'h7FF);
  bit     diagonal = mode_value[2];
  bit     reject = mode_value[1:0] == 2'd2;
  int     changed_min = 1;
  int     corners_min = 0;
  int     groups = 0;
  int     changed = 0;
  int     corners = 0;
  int     blocks = 0;
  int     wrong = 0;
  int     by_size [8];
  int     next_cluster = 0;
  longint last_ts;
  string  rule = "1.0";
  void'($value$plusargs("changed_min=%d", changed_min));
  void'($value$plusargs("corners_min=%d", corners_min));
  for (int c = 0; c < CHANNELS; c++)
    cells[c] = script_value(int'(REG_CELL_MAP) + 4 * c, (c / 4) | ((c % 4) << 4) | 32'h100);
  foreach (by_size[i])
    by_size[i] = 0;
  if (event_ts.size() == 0) begin
    tb_fail("no events were tapped for the group check");
    return;
  end
  last_ts = event_ts[$];

  for (int first = 0; first < event_ts.size(); first++) begin
    int     last = first;
    int     seen = 0;
    int     label [$];
    int     other [$];
    bit     differs = 1'b0;
    bit     usable = 1'b1;
    int     rows_low = 15;
    int     rows_high = 0;
    int     cols_low = 15;
    int     cols_high = 0;
    longint want_ts [$];
    int     want_source [$];
    int     want_mult [$];
    int     want_energy [$];
    int     want_flags [$];
    int     got [$];
    longint start = event_ts[first];

    if (first > 0 && event_ts[first - 1] + window > start)
      continue;
    while (last < event_ts.size() && event_ts[last] < start + window)
      last++;
    if (last < event_ts.size() && event_ts[last] < event_ts[last - 1] + window)
      continue;
    if (event_ts[last - 1] + 2 * window > last_ts)
      break;
    for (int i = first; i < last; i++) begin
      if ((event_flags[i] & 1) != 0 || ((seen >> event_channel[i]) & 1) != 0)
        usable = 1'b0;
      seen |= 1 << event_channel[i];
    end
    if (!usable)
      continue;

    // expected clusters, one per connected set
    group_labels(cells, first, last, diagonal, label);
    group_labels(cells, first, last, !diagonal, other);
    for (int a = 0; a < last - first; a++)
      for (int b = 0; b < last - first; b++)
        if ((label[a] == label[b]) != (other[a] == other[b]))
          differs = 1'b1;
    for (int root = 0; root < last - first; root++) begin
      int     members = 0;
      int     sum = 0;
      int     flags = 0;
      int     largest = -1;
      longint seed = 0;
      for (int i = first; i < last; i++)
        if (label[i - first] == root) begin
          if (members == 0)
            seed = event_ts[i];
          members++;
          sum += event_energy[i];
          flags |= event_flags[i] & 2;
          if (largest < 0 || event_energy[i] > event_energy[largest]
              || (event_energy[i] == event_energy[largest] && event_channel[i] < event_channel[largest]))
            largest = i;
        end
      if (members == 0 || (reject && members > 1))
        continue;
      if (sum > 65535) begin
        sum = 65535;
        flags |= 2;
      end
      want_ts.push_back(seed);
      want_source.push_back(event_channel[largest]);
      want_mult.push_back(members);
      want_energy.push_back(reject ? event_energy[largest] : sum);
      want_flags.push_back(reject ? event_flags[largest] : flags);
    end

    // clusters of the image seeded inside the group's window
    while (next_cluster < cluster_ts.size() && cluster_ts[next_cluster] < start)
      next_cluster++;
    for (int k = next_cluster; k < cluster_ts.size() && cluster_ts[k] < start + window; k++)
      got.push_back(k);
    if (got.size() != want_ts.size()) begin
      usable = 1'b0;
    end else begin
      foreach (want_ts[w]) begin
        int match = -1;
        foreach (got[g])
          if (got[g] >= 0 && cluster_ts[got[g]] == want_ts[w] && cluster_source[got[g]] == want_source[w]
              && cluster_mult[got[g]] == want_mult[w] && cluster_energy[got[g]] == want_energy[w]
              && cluster_flags[got[g]] == want_flags[w])
            match = g;
        if (match < 0)
          usable = 1'b0;
        else
          got[match] = -1;
      end
    end
    if (!usable) begin
      wrong++;
      if (wrong <= 5) begin
        $display("FAIL  group of %0d events from %0d.%0d: %0d clusters expected, %0d seeded in its window",
                 last - first, start >>> 4, start & 15, want_ts.size(), got.size());
        for (int i = first; i < last; i++)
          $display("      event channel %2d ts %0d.%0d energy %0d flags %0d", event_channel[i], event_ts[i] >>> 4,
                   event_ts[i] & 15, event_energy[i], event_flags[i]);
        foreach (want_ts[w])
          $display("      expected channel %2d mult %0d energy %0d flags %0d ts %0d.%0d", want_source[w], want_mult[w],
                   want_energy[w], want_flags[w], want_ts[w] >>> 4, want_ts[w] & 15);
      end
    end

    groups++;
    changed += differs;
    by_size[last - first < 7 ? last - first : 7]++;
    for (int i = first; i < last; i++) begin
      int position = cells[event_channel[i]];
      rows_low = position[3:0] < rows_low ? position[3:0] : rows_low;
      rows_high = position[3:0] > rows_high ? position[3:0] : rows_high;
      cols_low = position[7:4] < cols_low ? position[7:4] : cols_low;
      cols_high = position[7:4] > cols_high ? position[7:4] : cols_high;
    end
    if (rows_high - rows_low == 1 && cols_high - cols_low == 1) begin
      corners += last - first == 3;
      blocks += last - first == 4;
    end
  end

  $display("info  %0d isolated groups of 1 to 7 or more events: %0d %0d %0d %0d %0d %0d %0d, %0d corners, %0d blocks",
           groups, by_size[1], by_size[2], by_size[3], by_size[4], by_size[5], by_size[6], by_size[7], corners, blocks);
  if (diagonal)
    rule = "diagonal";
  check(wrong == 0, $sformatf("clusters of %0d isolated groups follow the %s rule (%0d differ)", groups, rule, wrong));
  check(changed >= changed_min && corners >= corners_min,
        $sformatf("%0d groups whose clusters the diagonal bit changes, %0d three-cell corners", changed, corners));
endtask

// region bounds of the script, lo > hi for a region that counts nothing
function automatic void region_bounds(input int channel, input int region, output int lo, output int hi);
  int value = script_value(int'(REG_ROI) + ROI_CHANNEL_STRIDE * channel + 4 * region, 32'h7FF);
  lo = value & 32'h7FF;
  hi = (value >> 16) & 32'h7FF;
endfunction

// Every record as a reader of the interface finds it: version 2, length 66,592
// and 8 counter words in the header, the bins placed by the counter field. An
// enabled region must count the events in its bins, which is their sum while
// the channel has no saturated bin and at least that sum otherwise. A region
// with lo > hi counts nothing.
task automatic check_record_regions(input int records);
  int bad_headers = 0;
  int bad_regions = 0;
  int regions_checked = 0;
  int lo [CHANNELS][ROIS];
  int hi [CHANNELS][ROIS];
  for (int c = 0; c < CHANNELS; c++)
    for (int r = 0; r < ROIS; r++)
      region_bounds(c, r, lo[c][r], hi[c][r]);

  for (int record = 0; record < records; record++) begin
    longint word0 = host_record_word(record, 0);
    longint word1 = host_record_word(record, 1);
    longint word3 = host_record_word(record, 3);
    int     counters = int'(word1[15:0]);
    int     channel_words = counters + BINS / 4;
    if (word0[63:60] != 4'h9 || word0[59:52] != 8'd2 || word0[39:32] != 8'd16 || word0[31:0] != 32'd66592
        || counters != 8 || word1[63:32] != 32'(record)) begin
      bad_headers++;
      $display("FAIL  record %0d header 0x%016x 0x%016x", record, word0, word1);
      continue;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      longint bin_words [BINS / 4];
      bit     fetched [BINS / 4];
      int     base = RECORD_HEADER_WORDS + channel_words * c;
      foreach (fetched[i])
        fetched[i] = 1'b0;
      for (int r = 0; r < ROIS; r++) begin
        longint pair = host_record_word(record, base + 4 + r / 2);
        longint count = longint'(r % 2 ? pair[63:32] : pair[31:0]);
        longint sum = 0;
        if (lo[c][r] <= hi[c][r])
          for (int b = lo[c][r]; b <= hi[c][r]; b++) begin
            if (!fetched[b / 4]) begin
              bin_words[b / 4] = host_record_word(record, base + counters + b / 4);
              fetched[b / 4] = 1'b1;
            end
            sum += longint'((bin_words[b / 4] >> (16 * (b % 4))) & 64'hFFFF);
          end
        regions_checked++;
        if (word3[48 + c] ? count < sum : count != sum) begin
          bad_regions++;
          if (bad_regions <= 8)
            $display("FAIL  record %0d channel %0d region %0d [%0d, %0d] counts %0d, its bins hold %0d", record, c, r,
                     lo[c][r], hi[c][r], count, sum);
        end
      end
    end
  end
  check(bad_headers == 0, $sformatf("%0d records of version 2 with 8 counter words and 66,592 bytes", records));
  check(bad_regions == 0 && regions_checked == records * CHANNELS * ROIS,
        $sformatf("%0d region counts agree with their bins (%0d differ)", regions_checked, bad_regions));
endtask

// the 128 region words read back as the script wrote them
task automatic check_region_registers();
  int differing = 0;
  for (int c = 0; c < CHANNELS; c += 4) begin
    op_t reads [$];
    for (int k = 0; k < 4 * ROIS; k++)
      reads.push_back('{1'b0, int'(REG_ROI) + ROI_CHANNEL_STRIDE * c + 4 * k, 0});
    exchange(reads);
    foreach (reads[k]) begin
      int want = script_value(reads[k].address, 32'h7FF);
      if (op_status.size() != reads.size() || op_status[k] != 0 || op_data[k] != want) begin
        differing++;
        if (differing <= 4)
          $display("FAIL  ROI 0x%04x reads 0x%08x, status %0d, written 0x%08x", reads[k].address,
                   k < op_data.size() ? op_data[k] : 0, k < op_status.size() ? op_status[k] : -1, want);
      end
    end
  end
  check(differing == 0, $sformatf("128 ROI words read back as written or at reset (%0d differ)", differing));
endtask

task automatic read_derandomizer_drops(output int drops);
  op_t reads [$];
  drops = 0;
  for (int channel = 0; channel < CHANNELS; channel++)
    reads.push_back('{1'b0, REG_CH_BASE + channel * REG_CH_STRIDE + REG_CH_DROPS, 0});
  exchange(reads);
  foreach (op_data[i])
    drops += op_data[i];
  if (op_data.size() != CHANNELS)
    drops = -1;
endtask

// list mode at a modest rate, with the diagonal bit as the script sets it
task automatic case_diagonal_list();
  int value;
  int status;
  int mode_value = script_value(int'(REG_COINC_MODE), 0);
  group_taps = 1'b1;
  bring_up();
  run_script(regs_path);
  configuration_in_time();
  read_register(REG_COINC_MODE, value, status);
  check(status == 0 && value == mode_value, $sformatf("COINC_MODE reads 0x%0x, written 0x%0x", value, mode_value));

  wait_sample(k0 + frame);
  stop_run(1);
  wait_for_stop(1, 3000);
  #20000;
  read_register(REG_COINC_REJECTED, value, status);
  $display("info  COINC_REJECTED %0d", value);
  check_groups();
  final_checks();
endtask

// 8 million events per second in sum mode with diagonal neighbors and the
// largest window
task automatic case_diagonal_rate();
  longint  events_begin;
  longint  events_end;
  realtime begin_time;
  realtime end_time;
  real     event_rate;
  int      value;
  int      status;
  int      mode_value = script_value(int'(REG_COINC_MODE), 0);
  bring_up();
  run_script(regs_path);
  configuration_in_time();
  read_register(REG_COINC_MODE, value, status);
  check(status == 0 && value == mode_value, $sformatf("COINC_MODE reads 0x%0x, written 0x%0x", value, mode_value));

  wait_sample(k0 + 4000);
  events_begin = merge_items;
  begin_time = $realtime;
  wait_sample(k0 + frame);
  events_end = merge_items;
  end_time = $realtime;
  event_rate = (events_end - events_begin) / ((end_time - begin_time) * 1.0e-9);
  check(event_rate >= 8.0e6, $sformatf("merge sustains %0.2f million events per second", event_rate / 1.0e6));

  stop_run(1);
  wait_for_stop(1, 20000);
  #20000;
  read_derandomizer_drops(value);
  check(value == 0, $sformatf("%0d derandomizer drops", value));
  read_register(REG_DROPPED_EVENTS, value, status);
  check(status == 0 && value == 0, $sformatf("%0d events dropped at the ring", value));
  read_register(REG_COINC_EARLY, value, status);
  $display("info  COINC_EARLY %0d", value);
  read_register(REG_COINC_PILEUP, value, status);
  $display("info  COINC_PILEUP %0d", value);
  check(host_count_words(int'(WORD_GAP)) == 0, "no GAP word");
  final_checks();
endtask

// Mapping mode with overlapping, disabled and unwritten regions over three
// pixels. A region write during the run is refused and one after it is taken.
task automatic case_roi_mapping();
  longint dwell = 40000;
  int     pixels = 3;
  int     value;
  int     status;
  int     address = int'(REG_ROI) + ROI_CHANNEL_STRIDE * 3 + 4 * 2;
  int     written = script_value(address, 32'h7FF);
  bring_up();
  run_script(regs_path);
  configuration_in_time();
  check_region_registers();

  wait_sample(k0 + dwell / 2);
  write_register(address, 32'h00C800B4, int'(BUS_BUSY));
  read_register(address, value, status);
  check(status == 0 && value == written, $sformatf("ROI refused during the run and unchanged (0x%08x)", value));

  for (int p = 1; p <= pixels; p++) begin
    wait_sample(k0 + p * dwell);
    advance_pulse();
  end
  wait_sample(k0 + (pixels + 1) * dwell - 4000);
  stop_run(1, 1'b1);
  wait_for_records(pixels + 1);

  write_register(address, 32'hFFFFFFFF);
  read_register(address, value, status);
  check(status == 0 && value == 32'h07FF07FF, $sformatf("ROI written after the run reads 0x%08x", value));
  read_register(REG_MERGED_ADVANCES, value, status);
  check(status == 0 && value == 0, $sformatf("%0d merged advances", value));
  check(consecutive_pixels(pixels + 1), "pixel numbers 0 to 3 without a merged advance");
  check_record_regions(pixels + 1);
  check_bank_swaps(pixels + 1);
  final_checks(1'b1);
endtask

// mapping at 8 million events per second with eight regions per channel
task automatic case_mapping_rate_roi();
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
  int      value;
  int      status;
  void'($value$plusargs("pixels=%d", pixels));
  bring_up();
  run_script(regs_path);
  configuration_in_time();
  check_region_registers();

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
  check(event_rate >= 8.0e6, $sformatf("merge sustains %0.2f million events per second", event_rate / 1.0e6));
  check(byte_rate >= 65.9e6 && byte_rate <= 67.3e6,
        $sformatf("host receives %0.2f MB/s, one 66,592-byte record per ms", byte_rate / 1.0e6));

  wait_sample(k0 + (pixels + 1) * dwell);
  stop_run(1, 1'b1);
  wait_for_records(pixels + 1);
  read_derandomizer_drops(value);
  check(value == 0, $sformatf("%0d derandomizer drops", value));
  read_register(REG_DROPPED_RECORDS, value, status);
  check(status == 0 && value == 0, $sformatf("%0d pixel records dropped at the ring", value));
  read_register(REG_MERGED_ADVANCES, value, status);
  check(status == 0 && value == 0, $sformatf("%0d merged advances", value));
  read_register(REG_LOST_LATCHES, value, status);
  check(status == 0 && value == 0, $sformatf("%0d lost latches", value));
  check(host_count_words(int'(WORD_GAP)) == 0, "no GAP word");
  check_record_regions(pixels + 1);
  check_bank_swaps(pixels + 1);
  final_checks(1'b1);
endtask
