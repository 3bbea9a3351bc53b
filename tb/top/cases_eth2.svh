// read fifo watch, in every case
// The sdram side reads a full read fifo as an eth_tx held in reset and
// rewinds when it empties, so the fifo must never fill while its reset hold
// is released.
bit read_fifo_full_seen = 1'b0;

always @(posedge dut.clk_sdram)
  if (!read_fifo_full_seen && !dut.buffer.read_fifo.wr_hold && dut.buffer.read_held) begin
    read_fifo_full_seen = 1'b1;
    tb_fail($sformatf("read fifo full at %0.1f us while eth_tx is out of reset", $realtime / 1000.0));
  end

// frames that end at eth_rx out of its reset, counted at the receive bytes
int rx_frames_seen = 0;
bit rx_dv_before = 1'b0;

always @(posedge dut.clk_eth_rx) begin
  if (!dut.rst_eth_rx && !dut.ethernet.rx_dv && rx_dv_before)
    rx_frames_seen++;
  rx_dv_before = dut.ethernet.rx_dv;
end

// Command frames released from the last cycle of an eth_rx reset onwards.
// Every frame that ended at eth_rx and got no reply was dropped whole, and
// RX_DROPS must count it.
task automatic case_eth_rx_drops();
  int  delays [$] = '{0, 1, 2, 3, 8, 16, 24, 32, 64, 128};
  int  drops;
  int  status;
  int  number;
  int  frames_before;
  int  dropped;
  int  expected = 0;
  bit  good;
  bit  all_good = 1'b1;
  bit  counted = 1'b1;
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  read_register(REG_RX_DROPS, drops, status);
  check(status == 0 && drops == 0, $sformatf("RX_DROPS reads %0d with status %0d after the proc reset", drops, status));

  wait_sample(k0 + 4000);
  foreach (delays[i]) begin
    number = command_number;
    frames_before = rx_frames_seen;
    eth_rx_trial(i, delays[i], good);
    all_good &= good;
    dropped = rx_frames_seen - frames_before - host_replies(number);
    expected += dropped;
    read_register(REG_RX_DROPS, drops, status);
    $display("info  trial %0d: %0d frames dropped, RX_DROPS %0d (status %0d), %0d expected", i, dropped, drops,
             status, expected);
    counted &= status == 0 && drops == expected;
    #20000;
  end
  check(all_good, $sformatf("each of %0d frames around the end of the eth_rx reset taken or dropped whole",
                            delays.size()));
  check(expected > 0, $sformatf("%0d frames dropped whole after the eth_rx resets", expected));
  check(counted, "RX_DROPS equals the frames dropped whole after every trial");

  wait_sample(k0 + frame);
  stop_run(1);
  wait_for_stop(1, 3000);
  #20000;
  check(host_count_words(int'(WORD_BOUNDARY)) == delays.size(),
        $sformatf("%0d BOUNDARY words for %0d software advances", host_count_words(int'(WORD_BOUNDARY)),
                  delays.size()));
  final_checks();
endtask
