// one run from the script, stopped after the frame
task automatic case_list_sum();
  bring_up();
  run_script(regs_path);
  configuration_in_time();
  wait_sample(k0 + frame);
  stop_run(1);
  wait_for_stop(1, 3000);
  #20000;
  final_checks();
endtask

// 64 KB ring with two lost packets, a duplicate and a host stall
task automatic case_ring_wrap();
  int value;
  int status;
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  wait_sample(k0 + frame / 2);
  check(host_get("bytes") > 65536, $sformatf("ring of 64 KB passed %0d bytes before the loss", host_get("bytes")));
  check(host_count_words(int'(WORD_GAP)) == 0, "no GAP word while the host keeps up");
  host_set("drop", 1);

  // one duplicated packet, then a host stall of 200 us, well inside the ring
  wait_sample(k0 + 5 * frame / 8);
  host_set("duplicate", 1);
  #20000;
  host_set("stall", 1);
  #200000;
  host_set("stall", 0);

  // the second loss is recovered by the device's resend timeout alone
  wait_sample(k0 + 3 * frame / 4);
  check(host_get("dropped") == 1 && host_get("resends") == 1,
        $sformatf("first loss recovered by a RESEND request (%0d sent)", host_get("resends")));
  host_set("auto_resend", 0);
  host_set("drop", 1);

  wait_sample(k0 + frame);
  stop_run(1);
  wait_for_stop(1, 4000);
  #20000;
  check(host_get("dropped") == 2, $sformatf("%0d data packets dropped by the host", host_get("dropped")));
  check(host_get("duplicates") >= 1, $sformatf("%0d duplicate packets ignored by the host", host_get("duplicates")));
  check(host_get("resends") == 1, $sformatf("host sent %0d RESEND requests", host_get("resends")));
  read_register(REG_RESENDS, value, status);
  check(status == 0 && value == 1,
        $sformatf("device saw %0d RESEND request, so the second loss was recovered by its timeout", value));
  read_register(REG_DROPPED_EVENTS, value, status);
  check(status == 0 && value == 0, $sformatf("no event dropped at the ring (%0d)", value));
  check(host_count_words(int'(WORD_GAP)) == 0, "no GAP word in the whole stream");
  check(host_get("bytes") > 4 * 65536, $sformatf("ring wrapped %0d times", host_get("bytes") / 65536));
  final_checks();
endtask

// stop and start again within 10 us at a high rate
task automatic case_restart();
  realtime stopped;
  realtime restarted;
  op_t reads [$];
  int drops = 0;
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  wait_sample(k0 + frame / 2);
  stopped = $realtime;
  stop_run(1);
  // a start while the STOP is still on its way is refused
  write_register(REG_CONTROL, 32'h0201, 4);
  begin
    int status_value;
    int status;
    do begin
      #200;
      read_register(REG_STATUS, status_value, status);
    end while (status_value[0] && $realtime - stopped < 100000.0);
  end
  write_register(REG_CONTROL, 32'h0201);
  restarted = $realtime;
  check(restarted - stopped < 40000.0,
        $sformatf("stop and start replies %0.1f us apart", (restarted - stopped) / 1000.0));

  wait_sample(k0 + frame);
  stop_run(2);
  wait_for_stop(2, 4000);
  #20000;
  check(host_count_words(int'(WORD_START)) == 2, "two START words");
  for (int channel = 0; channel < CHANNELS; channel++)
    reads.push_back('{1'b0, REG_CH_BASE + channel * REG_CH_STRIDE + REG_CH_DROPS, 0});
  exchange(reads);
  foreach (op_data[i])
    if (op_status[i] != 0 || op_data[i] != 0) begin
      drops++;
      $display("info  channel %0d: status %0d, %0d derandomizer drops", i, op_status[i], op_data[i]);
    end
  check(op_data.size() == CHANNELS && drops == 0, "no derandomizer drops on any channel");
  final_checks();
endtask

// a command repeated under its number is answered again, not executed again
task automatic case_repeat_command();
  op_t ops [$];
  int first;
  int pixel;
  int status;
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  wait_sample(k0 + frame / 2);
  ops.push_back('{1'b1, REG_PIXEL_CONTROL, 32'h2});
  ops.push_back('{1'b0, REG_PIXEL_NUMBER, 0});
  first = command_number;
  exchange(ops);
  check(op_status.size() == 2 && op_status[0] == 0, "software advance accepted");
  #2000;
  command_number = first;
  exchange(ops);
  check(host_replies(first) == 2, $sformatf("%0d replies to command %0d", host_replies(first), first));
  check(host_replies(first) >= 2 && host_replies_equal(first) == 1, "the repeated reply equals the first");
  #2000;
  read_register(REG_PIXEL_NUMBER, pixel, status);
  check(status == 0 && pixel == 1, $sformatf("pixel number %0d after the repeat", pixel));

  wait_sample(k0 + frame);
  stop_run(1);
  wait_for_stop(1, 3000);
  #20000;
  check(host_count_words(int'(WORD_BOUNDARY)) == 1,
        $sformatf("%0d BOUNDARY words", host_count_words(int'(WORD_BOUNDARY))));
  final_checks();
endtask

// register rules during a run, the serial ports and every readable register
int adca_sclk_edges = 0;

always @(posedge adca_sclk)
  if (!adca_csn)
    adca_sclk_edges++;

task automatic case_registers();
  op_t ops [$];
  int value;
  int status;
  bit idle = 1'b0;
  int addresses [$] = '{REG_ID, REG_VERSION, REG_CONTROL, REG_STATUS, REG_TIME_LO, REG_TIME_HI, REG_PIXEL_NUMBER,
                        REG_PIXEL_CONTROL, REG_GATE_CONTROL, REG_MERGED_ADVANCES, REG_ADC_BASE + REG_ADC_STATUS,
                        REG_ADC_BASE + REG_ADC_STRIDE + REG_ADC_STATUS, REG_CH_BASE + REG_CH_INPUT,
                        REG_CH_BASE + REG_CH_LIVE, REG_CH_BASE + REG_CH_EVENTS, REG_CH_BASE + REG_CH_DROPS,
                        REG_COINC_MODE, REG_COINC_WINDOW, REG_COINC_EARLY, REG_COINC_REJECTED, REG_COINC_PILEUP,
                        REG_CELL_MAP, REG_RING_SIZE, REG_RING_STATUS, REG_RING_FILL, REG_DROPPED_EVENTS,
                        REG_DROPPED_RECORDS, REG_NET_MAC_HI, REG_NET_MAC_LO, REG_NET_IP, REG_STREAM_PORT,
                        REG_RESEND_TIMEOUT, REG_PACKETS_SENT, REG_RESENDS, REG_FLASH_CONTROL, REG_FLASH_DATA};
  int bad = 0;
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  // every readable register, one command each
  foreach (addresses[i]) begin
    read_register(addresses[i], value, status);
    if (status != 0) begin
      bad++;
      $display("info  read 0x%04x: status %0d", addresses[i], status);
    end
    if (i == 0)
      check(value == DEVICE_ID, $sformatf("ID 0x%08x", value));
    if (i == 1)
      check(value == DEVICE_VERSION, $sformatf("VERSION 0x%08x", value));
  end
  check(bad == 0, $sformatf("%0d registers read, %0d with an error", addresses.size(), bad));
  read_register(16'h7FFC, value, status);
  check(status == int'(BUS_BAD_ADDRESS), $sformatf("unmapped address: status %0d", status));

  // settings are refused while the run is on
  wait_sample(k0 + frame / 4);
  write_register(REG_CH_BASE + REG_CH_THRESH, 32'h300, int'(BUS_BUSY));
  write_register(REG_COINC_MODE, 32'h2, int'(BUS_BUSY));
  write_register(REG_COINC_WINDOW, 32'h100, int'(BUS_BUSY));
  write_register(REG_CELL_MAP, 32'h0, int'(BUS_BUSY));
  write_register(REG_RING_SIZE, 32'h11, int'(BUS_BUSY));
  write_register(REG_CONTROL, 32'h0103, int'(BUS_BUSY));

  // converter serial port, and a second write while it is busy
  adca_sclk_edges = 0;
  ops.delete();
  ops.push_back('{1'b1, REG_ADC_BASE + REG_ADC_SPI, 32'h000A5C});
  ops.push_back('{1'b1, REG_ADC_BASE + REG_ADC_SPI, 32'h000A5D});
  exchange(ops);
  check(op_status.size() == 2 && op_status[0] == 0 && op_status[1] == int'(BUS_BUSY),
        "ADC SPI write taken, the next refused while busy");
  for (int poll = 0; poll < 50 && !idle; poll++) begin
    #2000;
    read_register(REG_ADC_BASE + REG_ADC_SPI, value, status);
    idle = status == 0 && value[31] == 1'b0;
  end
  check(idle && adca_sclk_edges == 24, $sformatf("ADC SPI transfer of %0d clocks finished", adca_sclk_edges));

  // configuration flash, one byte
  write_register(REG_FLASH_CONTROL, 32'h1);
  write_register(REG_FLASH_DATA, 32'h9F);
  idle = 1'b0;
  for (int poll = 0; poll < 50 && !idle; poll++) begin
    #1000;
    read_register(REG_FLASH_DATA, value, status);
    idle = status == 0 && value[31] == 1'b0;
  end
  check(idle && value[7:0] == 8'hFF, $sformatf("flash byte exchanged, 0x%02x received", value[7:0]));
  write_register(REG_FLASH_CONTROL, 32'h0);

  wait_sample(k0 + frame);
  stop_run(1);
  wait_for_stop(1, 3000);
  #20000;
  final_checks();
endtask

// ADC A loses its bit clock for 50 us while ADC B runs on
task automatic live_times(output longint live [2], output longint now);
  op_t ops [$];
  ops.push_back('{1'b0, REG_CH_BASE + REG_CH_LIVE, 0});
  ops.push_back('{1'b0, REG_CH_BASE + 8 * REG_CH_STRIDE + REG_CH_LIVE, 0});
  ops.push_back('{1'b0, REG_TIME_LO, 0});
  exchange(ops);
  live[0] = longint'(unsigned'(op_data[0]));
  live[1] = longint'(unsigned'(op_data[1]));
  now = longint'(unsigned'(op_data[2]));
endtask

task automatic case_clock_loss();
  longint live_before [2];
  longint live_after [2];
  longint time_before;
  longint time_after;
  longint dead;
  int value;
  int status;
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  wait_sample(k0 + frame / 4);
  live_times(live_before, time_before);
  adca.running = 1'b0;
  #50000;
  read_register(REG_ADC_BASE + REG_ADC_STATUS, value, status);
  check(status == 0 && value[2] == 1'b0, $sformatf("ADC A lanes invalid without its bit clock (status 0x%08x)", value));
  adca.running = 1'b1;
  $display("info  ADC A clock stopped for 50 us, %0d words not sent", adca.stopped_words);

  wait_sample(k0 + frame);
  live_times(live_after, time_after);
  read_register(REG_ADC_BASE + REG_ADC_STATUS, value, status);
  check(status == 0 && value[2] == 1'b1, $sformatf("ADC A lanes valid again (status 0x%08x)", value));
  dead = (live_after[1] - live_before[1]) - (live_after[0] - live_before[0]);
  $display("info  live time over %0d samples: channel 0 %0d, channel 8 %0d", time_after - time_before,
           live_after[0] - live_before[0], live_after[1] - live_before[1]);
  check(dead >= 2000 + 1024 - 200, $sformatf("loss of %0d samples charged to channel 0 live time", dead));
  stop_run(1);
  wait_for_stop(1, 3000);
  #20000;
  check(host_count_words(int'(WORD_DEAD)) == 1, "one DEAD word");
  check(host_count_words(int'(WORD_ALIVE)) == 1, "one ALIVE word");
  final_checks();
endtask

// forwarded clock phases set by plusargs, optionally with a retrain of both
// words at the release output and the quarter each release chose
import "DPI-C" function void word_record(input int side, input longint index, input bit [111:0] samples);
import "DPI-C" function int word_alignment(input int max_skew);

bit         record_words = 1'b0;
logic [1:0] words_valid = '0;

always @(posedge dut.clk_proc)
  if (record_words && dut.pixel.sample_ce)
    for (int side = 0; side < 2; side++) begin
      if (dut.lanes_valid[side] && !words_valid[side])
        $display("info  ADC %s released at time index %0d in quarter %0d", side ? "B" : "A", dut.time_now,
                 dut.adc_phase[side][7:6]);
      if (dut.lanes_valid[side])
        word_record(side, longint'(dut.time_now), dut.adc_samples[side]);
      words_valid[side] = dut.lanes_valid[side];
    end

task automatic case_phases();
  bit retrain = 1'b0;
  void'($value$plusargs("retrain=%d", retrain));
  bring_up();
  record_words = 1'b1;
  run_script(regs_path);
  configuration_in_time();
  if (retrain) begin
    wait_sample(k0 + frame / 3);
    write_register(REG_ADC_BASE + REG_ADC_CONTROL, 32'h3);
    wait_sample(k0 + 2 * frame / 3);
    write_register(REG_ADC_BASE + REG_ADC_STRIDE + REG_ADC_CONTROL, 32'h3);
  end
  wait_sample(k0 + frame);
  stop_run(1);
  wait_for_stop(1, 3000);
  #20000;
  if (retrain)
    check(host_count_words(int'(WORD_ALIVE)) == 2, $sformatf("both converters retrained and rejoined (%0d ALIVE words)",
                                                         host_count_words(int'(WORD_ALIVE))));
  check(word_alignment(1) == 0, "simultaneous words of both converters within one time index");
  final_checks();
endtask

// pixel advance pin pulses
task automatic advance_pulse();
  pixel_adv = 1'b1;
  #500;
  pixel_adv = 1'b0;
endtask

// 1 ms dwell, one advance 100 us early and a double strobe 2 us apart
task automatic case_mapping();
  longint dwell = 40000;
  longint begin_at;
  int merged;
  int status;
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  begin_at = k0;
  wait_sample(begin_at + dwell);
  advance_pulse();
  wait_sample(begin_at + 2 * dwell - 4000);
  advance_pulse();
  wait_sample(begin_at + 3 * dwell - 4000);
  advance_pulse();
  #1500;
  advance_pulse();
  wait_sample(begin_at + 4 * dwell - 4000);
  advance_pulse();
  wait_sample(begin_at + 4 * dwell);
  stop_run(1, 1'b1);
  for (int waited = 0; waited < 3000 && host_count_words(int'(WORD_PIXEL)) < 5; waited++)
    #1000;

  // the last record is still being read out and sent when its header arrives
  begin
    longint seen = -1;
    for (int quiet = 0, waited = 0; quiet < 3 && waited < 40; waited++) begin
      #100000;
      quiet = host_get("bytes") == seen ? quiet + 1 : 0;
      seen = host_get("bytes");
    end
  end
  read_register(REG_MERGED_ADVANCES, merged, status);
  check(status == 0 && merged == 1, $sformatf("%0d merged advance", merged));
  check(host_count_words(int'(WORD_PIXEL)) == 5, $sformatf("%0d pixel records", host_count_words(int'(WORD_PIXEL))));
  final_checks(1'b1);
endtask

function automatic bit domain_reset_level(input string domain);
  case (domain)
    "proc": return dut.rst_proc;
    "sdram": return dut.rst_sdram;
    "eth_tx": return dut.rst_eth_tx;
    "eth_rx": return dut.rst_eth_rx;
    "adca": return dut.adca.rst_word;
    "adcb": return dut.adcb.rst_word;
    default: return 1'b0;
  endcase
endfunction

// register bus accesses as the register file answers them
realtime bus_times [$];
int      bus_addresses [$];
int      bus_statuses [$];
int      bus_values [$];
realtime reset_ends [string];
string   watched_domain = "";

always @(posedge dut.clk_proc)
  if (dut.bus_ack) begin
    bus_times.push_back($realtime);
    bus_addresses.push_back(int'(dut.bus_addr));
    bus_statuses.push_back(int'(dut.bus_err));
    bus_values.push_back(int'(dut.bus_rdata));
  end

always @(negedge dut.rst_proc) reset_ends["proc"] = $realtime;
always @(negedge dut.rst_sdram) reset_ends["sdram"] = $realtime;
always @(negedge dut.rst_eth_tx) reset_ends["eth_tx"] = $realtime;
always @(negedge dut.rst_eth_rx) reset_ends["eth_rx"] = $realtime;
always @(negedge dut.adca.rst_word) reset_ends["adca"] = $realtime;
always @(negedge dut.adcb.rst_word) reset_ends["adcb"] = $realtime;

// Every access to the address around the end of the domain's reset: status 2
// before it ends and in the few cycles the register file needs to see the end,
// then status 0 only. Reports the first access after the end in proc cycles.
task automatic check_accesses_around(input string domain, input int address, input realtime since);
  realtime ended = reset_ends.exists(domain) ? reset_ends[domain] : -1.0;
  int in_reset = 0;
  int after = 0;
  int bad = 0;
  int late = 0;
  real first = -1.0;
  foreach (bus_times[i]) begin
    if (bus_times[i] < since || bus_addresses[i] != address)
      continue;
    if (bus_times[i] <= ended) begin
      in_reset++;
      if (bus_statuses[i] != int'(BUS_IN_RESET))
        bad++;
    end else begin
      after++;
      if (first < 0.0)
        first = (bus_times[i] - ended) / 12.5;
      if (bus_statuses[i] == int'(BUS_IN_RESET) && after > 1 && (bus_times[i] - ended) / 12.5 > 8.0)
        late++;
      if (bus_statuses[i] != 0 && bus_statuses[i] != int'(BUS_IN_RESET))
        bad++;
    end
  end
  $display("info  0x%04x: %0d accesses in reset, %0d after, first %0.1f proc cycles after the %s reset ended",
           address, in_reset, after, first, domain);
  check(ended > since && in_reset > 0 && after > 0 && bad == 0 && late == 0,
        $sformatf("accesses around the end of the %s reset (%0d bad, %0d late)", domain, bad, late));
  check(first >= 0.0 && first <= 4.0, $sformatf("an access landed %0.1f proc cycles after the %s reset ended", first,
                                                 domain));
endtask

// a command of 32 reads of one address, released into the end of a reset
task automatic read_burst(input int address);
  op_t ops [$];
  for (int i = 0; i < MAX_REG_OPS; i++)
    ops.push_back('{1'b0, address, 0});
  exchange(ops);
endtask

// Release a forced reset a few accesses into the burst. The burst has one access
// every seven proc cycles, and the release waits two cycles after an ack so that the
// reset ends just ahead of the next access.
task automatic release_into_burst(input int address, input int accesses);
  int seen = 0;
  while (seen < accesses) begin
    @(posedge dut.clk_proc);
    if (dut.bus_ack && int'(dut.bus_addr) == address)
      seen++;
  end
  repeat (2) @(posedge dut.clk_proc);
endtask

// one domain reset alone in mid-traffic, then an access in the first cycle after
task automatic case_domain_reset();
  string domain = "proc";
  longint at;
  realtime since;
  int status;
  int value;
  int dropped;
  void'($value$plusargs("domain=%s", domain));
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  at = k0 + 8000;
  if (domain == "proc") begin
    wave_hold(at - 200, at + 12000);
    model_k0 = at + 12000;
  end
  wait_sample(at);
  $display("info  %s reset at sample %0d", domain, at);
  since = $realtime;

  case (domain)
    "proc": begin
      op_t ops [$];
      ops.push_back('{1'b0, REG_TIME_LO, 0});
      ops.push_back('{1'b0, REG_STATUS, 0});
      ops.push_back('{1'b0, REG_ID, 0});
      force dut.clocks.proc_reset.rst_in = 1'b1;
      fork
        begin
          #3000;
          release dut.clocks.proc_reset.rst_in;
        end
        exchange(ops);
      join
      tap_clear();
      check(op_status.size() == 3 && op_status[0] == 0 && op_status[1] == 0 && op_status[2] == 0,
            "command sent during the proc reset executed after it");
      if (op_data.size() == 3) begin
        check(op_data[2] == DEVICE_ID, $sformatf("ID after the proc reset 0x%08x", op_data[2]));
        check(op_data[1][0] == 1'b0, $sformatf("run stopped by the proc reset (STATUS 0x%08x)", op_data[1]));
        check(op_data[0] < 200, $sformatf("time base restarted, TIME_LO %0d when the waiting command ran", op_data[0]));
      end
      foreach (bus_times[i])
        if (bus_times[i] > reset_ends["proc"]) begin
          $display("info  first access %0.1f proc cycles after the proc reset ended",
                   (bus_times[i] - reset_ends["proc"]) / 12.5);
          break;
        end
      bring_up_wait();
      run_script(regs_path);
      check($realtime < (at + 12000 - 1400) * SAMPLE_NS,
            $sformatf("second run configured at %0.1f us, inside the constant stretch", $realtime / 1000.0));
      compare_from_start = 1;
    end

    "sdram": begin
      force dut.clocks.sdram_reset.rst_in = 1'b1;
      #20000;
      host_restart_stream();
      fork
        read_burst(REG_RING_FILL);
        begin
          release_into_burst(REG_RING_FILL, 12);
          release dut.clocks.sdram_reset.rst_in;
        end
      join
      check_accesses_around(domain, REG_RING_FILL, since);
    end

    "eth_tx": begin
      host_set("tolerate_bad", 1);
      force dut.clocks.pll1_down = 1'b1;
      #2000;
      fork
        read_burst(REG_NET_IP);
        begin
          release_into_burst(REG_NET_IP, 12);
          release dut.clocks.pll1_down;
        end
      join
      check_accesses_around(domain, REG_NET_IP, since);
      foreach (op_data[i])
        if (op_status[i] == 0 && op_data[i] != DEFAULT_IP) begin
          tb_fail($sformatf("NET_IP read 0x%08x after the eth_tx reset", op_data[i]));
          break;
        end
      $display("info  host dropped %0d bad frames", host_get("bad_frames"));
    end

    "eth_rx": begin
      op_t ops [$];
      ops.push_back('{1'b0, REG_ID, 0});
      rx_clock_running = 1'b0;
      #10000;
      fork
        exchange(ops);
        begin
          #100;
          rx_clock_running = 1'b1;
        end
      join
      check(op_status.size() == 1 && op_status[0] == 0 && op_data[0] == DEVICE_ID,
            "command sent as the receive clock returned is answered");
      $display("info  first access %0.1f us after the eth_rx reset ended",
               (bus_times[$] - reset_ends["eth_rx"]) / 1000.0);
    end

    "adca", "adcb": begin
      int address = REG_ADC_BASE + (domain == "adcb" ? REG_ADC_STRIDE : 0);
      if (domain == "adca")
        adca.running = 1'b0;
      else
        adcb.running = 1'b0;
      #2000;
      write_register(address + REG_ADC_CONTROL, 32'h3, int'(BUS_IN_RESET));
      read_register(address + REG_ADC_STATUS, value, status);
      check(status == 0 && value[0] == 1'b0, $sformatf("ADC_STATUS readable in the core reset (0x%08x)", value));
      #10000;
      adca.running = 1'b1;
      adcb.running = 1'b1;
      while (domain_reset_level(domain))
        @(posedge dut.clk_proc);
      read_register(address + REG_ADC_STATUS, value, status);
      check(status == 0, $sformatf("ADC_STATUS read %0.1f us after the core reset: 0x%08x",
                                   ($realtime - reset_ends[domain]) / 1000.0, value));
    end

    default:
      tb_fail($sformatf("unknown domain %s", domain));
  endcase

  wait_sample(k0 + frame);
  stop_run(1);
  wait_for_stop(1, 3000);
  #20000;
  if (domain == "sdram") begin
    read_register(REG_DROPPED_EVENTS, dropped, status);
    check(host_first_word() == (longint'(WORD_GAP) << 60 | longint'(unsigned'(dropped))),
          $sformatf("new ring opens with GAP word 0x%016x for %0d dropped events", host_first_word(), dropped));
  end
  final_checks();
endtask

// sustained rate: events through the merge and bytes to the host per second
task automatic case_full_rate();
  longint events_begin;
  longint events_end;
  longint bytes_begin;
  longint bytes_end;
  realtime begin_time;
  realtime end_time;
  real event_rate;
  real byte_rate;
  op_t reads [$];
  int drops = 0;
  int value;
  int status;
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  wait_sample(k0 + 4000);
  events_begin = merge_items;
  bytes_begin = host_get("bytes");
  begin_time = $realtime;
  wait_sample(k0 + frame);
  events_end = merge_items;
  bytes_end = host_get("bytes");
  end_time = $realtime;
  event_rate = (events_end - events_begin) / ((end_time - begin_time) * 1.0e-9);
  byte_rate = (bytes_end - bytes_begin) / ((end_time - begin_time) * 1.0e-9);
  $display("info  %0.2f million items per second through the merge, %0.1f MB/s of list words to the host over %0.2f ms",
           event_rate / 1.0e6, byte_rate / 1.0e6, (end_time - begin_time) / 1.0e6);
  check(event_rate >= 8.0e6, $sformatf("merge sustains %0.2f million events per second", event_rate / 1.0e6));
  check(byte_rate >= 64.0e6, $sformatf("host receives %0.1f MB/s of list words", byte_rate / 1.0e6));

  stop_run(1);
  wait_for_stop(1, 20000);
  #20000;
  for (int channel = 0; channel < CHANNELS; channel++)
    reads.push_back('{1'b0, REG_CH_BASE + channel * REG_CH_STRIDE + REG_CH_DROPS, 0});
  exchange(reads);
  foreach (op_data[i])
    drops += op_data[i];
  check(op_data.size() == CHANNELS && drops == 0, $sformatf("%0d derandomizer drops", drops));
  read_register(REG_DROPPED_EVENTS, value, status);
  check(status == 0 && value == 0, $sformatf("%0d events dropped at the ring", value));
  check(host_count_words(int'(WORD_GAP)) == 0, "no GAP word");
  final_checks();
endtask

`include "scenario.svh"
`include "cases_function.svh"
`include "cases_coverage.svh"
`include "cases_counters.svh"
`include "cases_cut.svh"
`include "cases_upgrade.svh"
`include "cases_defects.svh"
`include "cases_running.svh"

task automatic run_case();
  case (case_name)
    "list_sum": case_list_sum();
    "ring_wrap": case_ring_wrap();
    "restart": case_restart();
    "repeat_command": case_repeat_command();
    "clock_loss": case_clock_loss();
    "phases": case_phases();
    "mapping": case_mapping();
    "domain_reset": case_domain_reset();
    "registers": case_registers();
    "full_rate": case_full_rate();
    "scenario": case_scenario();
    "loss": case_loss();
    "mapping_rate": case_mapping_rate();
    "first_cycle": case_first_cycle();
    "deskew": case_deskew();
    "management": case_management();
    "flash": case_flash();
    "timeout_resends": case_timeout_resends();
    "lost_latches": case_lost_latches();
    "network_settings": case_network_settings();
    "list_then_mapping": case_list_then_mapping();
    "marker_drops": case_marker_drops();
    "cut_record": case_cut_record();
    "cut_list": case_cut_list();
    "upgrade_tool": case_upgrade_tool();
    "diagonal_list": case_diagonal_list();
    "diagonal_rate": case_diagonal_rate();
    "roi_mapping": case_roi_mapping();
    "mapping_rate_roi": case_mapping_rate_roi();
    "eth_rx_drops": case_eth_rx_drops();
    "fallback": case_fallback();
    "golden_refused": case_golden_refused();
    "retrain_drift": case_retrain_drift();
    "rx_delay": case_rx_delay();
    "rx_delay_revert": case_rx_delay_revert();
    "markers_full": case_markers_full();
    "markers_full_mapping": case_markers_full_mapping();
    "mapping_then_list": case_mapping_then_list();
    "flush_with_timeout": case_flush_with_timeout();
    "gap_records": case_gap_records();
    "unaligned_registers": case_unaligned_registers();
    "stop_during_readout": case_stop_during_readout();
    default: tb_fail($sformatf("unknown case %s", case_name));
  endcase
endtask
