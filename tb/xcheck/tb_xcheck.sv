`timescale 1ns / 1ps

module tb_xcheck;

  int passed = 0;
  int failed = 0;
  event finish_run;

  realtime run_time = 40000.0;

  // board
  logic ref_clk = 1'b0;
  logic board_rst_n = 1'b0;

  always #12.5 ref_clk = !ref_clk;

  wire [15:0] adca_data;
  wire        adca_dco;
  wire        adca_fco;
  wire [15:0] adcb_data;
  wire        adcb_dco;
  wire        adcb_fco;

  wire        adca_sclk;
  wire        adca_csn;
  wire        adca_sdio;
  wire        adca_reset;
  wire        adcb_sclk;
  wire        adcb_csn;
  wire        adcb_sdio;
  wire        adcb_reset;

  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_csn;
  wire        sdram_rasn;
  wire        sdram_casn;
  wire        sdram_wen;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;

  wire        eth_rxc;
  wire        eth_rx_ctl;
  wire [3:0]  eth_rxd;
  wire        eth_txc;
  wire        eth_tx_ctl;
  wire [3:0]  eth_txd;
  wire        eth_mdc;
  wire        eth_mdio;
  wire        eth_rst_n;
  wire [3:0]  led;
  wire        flash_csn;
  wire        flash_mosi;

  // no flash answers, so the confirmation read takes in unknown bytes
  wire        flash_miso = 1'bx;

  dpp_top dut (
    .ref_clk(ref_clk),
    .board_rst_n(board_rst_n),
    .adca_data(adca_data),
    .adca_dco(adca_dco),
    .adca_fco(adca_fco),
    .adca_sclk(adca_sclk),
    .adca_csn(adca_csn),
    .adca_sdio(adca_sdio),
    .adca_reset(adca_reset),
    .adcb_data(adcb_data),
    .adcb_dco(adcb_dco),
    .adcb_fco(adcb_fco),
    .adcb_sclk(adcb_sclk),
    .adcb_csn(adcb_csn),
    .adcb_sdio(adcb_sdio),
    .adcb_reset(adcb_reset),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_csn(sdram_csn),
    .sdram_rasn(sdram_rasn),
    .sdram_casn(sdram_casn),
    .sdram_wen(sdram_wen),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq(sdram_dq),
    .eth_rxc(eth_rxc),
    .eth_rx_ctl(eth_rx_ctl),
    .eth_rxd(eth_rxd),
    .eth_txc(eth_txc),
    .eth_tx_ctl(eth_tx_ctl),
    .eth_txd(eth_txd),
    .eth_mdc(eth_mdc),
    .eth_mdio(eth_mdio),
    .eth_rst_n(eth_rst_n),
    .eth_int_n(1'b1),
    .pixel_adv(1'b0),
    .gate_in(1'b0),
    .led(led),
    .flash_csn(flash_csn),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

  adc_source #(.SIDE(0)) adca (.dco(adca_dco), .fco(adca_fco), .data(adca_data));
  adc_source #(.SIDE(1)) adcb (.dco(adcb_dco), .fco(adcb_fco), .data(adcb_data));

  rgmii_phy_model #(.HOST(0)) link (
    .hold(1'b0),
    .clock_running(1'b1),
    .rxc(eth_rxc),
    .rx_ctl(eth_rx_ctl),
    .rxd(eth_rxd),
    .txc(eth_txc),
    .tx_ctl(eth_tx_ctl),
    .txd(eth_txd)
  );

  sdram_model #(.STOP_ON_VIOLATION(0)) sdram (
    .clk(sdram_clk),
    .cke(sdram_cke),
    .csn(sdram_csn),
    .rasn(sdram_rasn),
    .casn(sdram_casn),
    .wen(sdram_wen),
    .ba(sdram_ba),
    .a(sdram_a),
    .dqm(sdram_dqm),
    .dq(sdram_dq),
    .dq_oe(dut.buffer.ring.ctrl.drive)
  );

  // output ports, each from the release of its own domain reset
  xwatch #(.WIDTH(1),  .NAME("port adca_sclk"))  w_adca_sclk (dut.clk_proc, dut.rst_proc, adca_sclk);
  xwatch #(.WIDTH(1),  .NAME("port adca_csn"))   w_adca_csn (dut.clk_proc, dut.rst_proc, adca_csn);
  xwatch #(.WIDTH(1),  .NAME("port adca_sdio"), .ALLOW_Z(1)) w_adca_sdio (dut.clk_proc, dut.rst_proc, adca_sdio);
  xwatch #(.WIDTH(1),  .NAME("port adca_reset")) w_adca_reset (dut.clk_proc, dut.rst_proc, adca_reset);
  xwatch #(.WIDTH(1),  .NAME("port adcb_sclk"))  w_adcb_sclk (dut.clk_proc, dut.rst_proc, adcb_sclk);
  xwatch #(.WIDTH(1),  .NAME("port adcb_csn"))   w_adcb_csn (dut.clk_proc, dut.rst_proc, adcb_csn);
  xwatch #(.WIDTH(1),  .NAME("port adcb_sdio"), .ALLOW_Z(1)) w_adcb_sdio (dut.clk_proc, dut.rst_proc, adcb_sdio);
  xwatch #(.WIDTH(1),  .NAME("port adcb_reset")) w_adcb_reset (dut.clk_proc, dut.rst_proc, adcb_reset);
  xwatch #(.WIDTH(4),  .NAME("port led"))        w_led (dut.clk_proc, dut.rst_proc, led);
  xwatch #(.WIDTH(1),  .NAME("port flash_csn"))  w_flash_csn (dut.clk_proc, dut.rst_proc, flash_csn);
  xwatch #(.WIDTH(1),  .NAME("port flash_mosi")) w_flash_mosi (dut.clk_proc, dut.rst_proc, flash_mosi);
  xwatch #(.WIDTH(1),  .NAME("port eth_rst_n"))  w_eth_rst_n (dut.clk_proc, dut.rst_proc, eth_rst_n);

  xwatch #(.WIDTH(1),  .NAME("port sdram_clk"))  w_sdram_clk (dut.clk_sdram, dut.rst_sdram, sdram_clk);
  xwatch #(.WIDTH(1),  .NAME("port sdram_cke"))  w_sdram_cke (dut.clk_sdram, dut.rst_sdram, sdram_cke);
  xwatch #(.WIDTH(4),  .NAME("port sdram_csn, rasn, casn, wen")) w_sdram_command (dut.clk_sdram, dut.rst_sdram,
                                                                  {sdram_csn, sdram_rasn, sdram_casn, sdram_wen});
  xwatch #(.WIDTH(2),  .NAME("port sdram_ba"))   w_sdram_ba (dut.clk_sdram, dut.rst_sdram, sdram_ba);
  xwatch #(.WIDTH(13), .NAME("port sdram_a"))    w_sdram_a (dut.clk_sdram, dut.rst_sdram, sdram_a);
  xwatch #(.WIDTH(4),  .NAME("port sdram_dqm"))  w_sdram_dqm (dut.clk_sdram, dut.rst_sdram, sdram_dqm);
  xwatch #(.WIDTH(32), .NAME("port sdram_dq"), .ALLOW_Z(1)) w_sdram_dq (dut.clk_sdram, dut.rst_sdram, sdram_dq);

  xwatch #(.WIDTH(1),  .NAME("port eth_txc"))    w_eth_txc (dut.clk_eth_tx, dut.rst_eth_tx, eth_txc);
  xwatch #(.WIDTH(1),  .NAME("port eth_tx_ctl")) w_eth_tx_ctl (dut.clk_eth_tx, dut.rst_eth_tx, eth_tx_ctl);
  xwatch #(.WIDTH(4),  .NAME("port eth_txd"))    w_eth_txd (dut.clk_eth_tx, dut.rst_eth_tx, eth_txd);
  xwatch #(.WIDTH(1),  .NAME("port eth_mdc"))    w_eth_mdc (dut.clk_eth_tx, dut.rst_eth_tx, eth_mdc);
  xwatch #(.WIDTH(1),  .NAME("port eth_mdio"), .ALLOW_Z(1)) w_eth_mdio (dut.clk_eth_tx, dut.rst_eth_tx, eth_mdio);

  // domain resets and strobes, watched from the board reset release on the
  // domain clock, so a reset that never resolves is caught too
  xwatch #(.NAME("reset rst_proc"))   w_rst_proc (dut.clk_proc, dut.board_rst, dut.rst_proc);
  xwatch #(.NAME("reset rst_sdram"))  w_rst_sdram (dut.clk_sdram, dut.board_rst, dut.rst_sdram);
  xwatch #(.NAME("reset rst_eth_tx")) w_rst_eth_tx (dut.clk_eth_tx, dut.board_rst, dut.rst_eth_tx);
  xwatch #(.NAME("reset rst_eth_rx")) w_rst_eth_rx (dut.clk_eth_rx, dut.board_rst, dut.rst_eth_rx);
  xwatch #(.NAME("reset adca rst_word")) w_rst_adca (dut.adca.word_clk, dut.board_rst, dut.adca.rst_word);
  xwatch #(.NAME("reset adcb rst_word")) w_rst_adcb (dut.adcb.word_clk, dut.board_rst, dut.adcb.rst_word);
  xwatch #(.NAME("sample_ce"))        w_sample_ce (dut.clk_proc, dut.rst_proc, dut.pixel.sample_ce);
  xwatch #(.NAME("counter_latch"))    w_counter_latch (dut.clk_proc, dut.rst_proc, dut.counter_latch);
  xwatch #(.NAME("gate_veto"))        w_gate_veto (dut.clk_proc, dut.rst_proc, dut.gate_veto);

  // fifo flags
  xwatch #(.WIDTH(2), .NAME("fifo pixel requests full, empty")) w_requests (dut.clk_proc, dut.rst_proc,
                                                                    {dut.pixel.request_full, dut.pixel.request_empty});
  xwatch #(.WIDTH(2), .NAME("fifo spectra records full, empty")) w_records (dut.clk_proc, dut.rst_proc,
                                                                    {dut.spectra.record_fifo.full, dut.spectra.fifo_empty});
  xwatch #(.NAME("fifo buffer write full"))   w_write_full (dut.clk_proc, dut.rst_proc, dut.buffer.fifo_full);
  xwatch #(.NAME("fifo buffer write empty"))  w_write_empty (dut.clk_sdram, dut.rst_sdram, dut.buffer.write_empty);
  xwatch #(.NAME("fifo buffer read full"))    w_read_full (dut.clk_sdram, dut.rst_sdram, dut.buffer.read_held);
  xwatch #(.NAME("fifo buffer read empty"))   w_read_empty (dut.clk_eth_tx, dut.rst_eth_tx,
                                                           dut.buffer.read_fifo.rd_empty);

  // unit boundaries in dpp_top
  for (genvar i = 0; i < dpp_pkg::MERGE_INPUTS; i++) begin : merge_inputs
    xwatch #(.WIDTH(2), .NAME("merge input valid, pop"), .INDEX(i)) w_input (dut.clk_proc, dut.rst_proc,
                                                                            {dut.merge_valid[i], dut.merge_pop[i]});
  end
  xwatch #(.WIDTH(2), .NAME("merge out valid, ready"))      w_merged (dut.clk_proc, dut.rst_proc,
                                                                      {dut.merged_valid, dut.merged_ready});
  xwatch #(.WIDTH(2), .NAME("coincidence out valid, ready")) w_cluster (dut.clk_proc, dut.rst_proc,
                                                                        {dut.cluster_valid, dut.cluster_ready});
  xwatch #(.WIDTH(2), .NAME("spectra and buffer ready"))    w_unit_ready (dut.clk_proc, dut.rst_proc,
                                                                          {dut.spectra_ready, dut.buffer_ready});
  xwatch #(.WIDTH(2), .NAME("record valid, ready"))         w_record (dut.clk_proc, dut.rst_proc,
                                                                      {dut.record_valid, dut.record_ready});

  // qualifiers that are data while their valid is low
  xwatch #(.NAME("register bus we while req")) w_bus_we (dut.clk_proc, dut.rst_proc, dut.bus_req ? dut.bus_we : 1'b0);
  xwatch #(.WIDTH(2), .NAME("record first, last while valid")) w_record_ends (dut.clk_proc, dut.rst_proc,
      dut.record_valid ? {dut.record_first, dut.record_last} : 2'b00);
  xwatch #(.WIDTH(2), .NAME("marker valid, pop"))           w_marker (dut.clk_proc, dut.rst_proc,
                                                                      {dut.marker_valid, dut.marker_pop});
  xwatch #(.WIDTH(2), .NAME("register bus req, ack"))       w_bus (dut.clk_proc, dut.rst_proc,
                                                                   {dut.bus_req, dut.bus_ack});
  xwatch #(.WIDTH(8), .NAME("register bus err"))            w_bus_err (dut.clk_proc, dut.rst_proc, dut.bus_err);
  xwatch #(.WIDTH(7), .NAME("flash engine busy, upgrade status")) w_upgrade (dut.clk_proc, dut.rst_proc,
      {dut.registers.flash_engine_busy, dut.registers.upgrade_status});
  xwatch #(.WIDTH(6), .NAME("run, mapping, advance, gate settings")) w_settings (dut.clk_proc, dut.rst_proc,
      {dut.run, dut.mapping_mode, dut.external_advance_enable, dut.software_advance, dut.gate_enable,
       dut.gate_active_low});
  xwatch #(.WIDTH(4), .NAME("adc train, auto retrain"))     w_adc_commands (dut.clk_proc, dut.rst_proc,
                                                                            {dut.adc_train, dut.adc_auto_retrain});
  xwatch #(.WIDTH(8), .NAME("adc lanes valid, clock present, frame locked, release done")) w_adc_status (
      dut.clk_proc, dut.rst_proc, {dut.lanes_valid, dut.clock_present, dut.frame_locked, dut.release_done});
  xwatch #(.WIDTH(3), .NAME("running, link up, sdram ready")) w_status (dut.clk_proc, dut.rst_proc,
                                                                        {dut.running, dut.link_up, dut.sdram_ready});
  xwatch #(.WIDTH(2), .NAME("stream valid, ready"))         w_stream (dut.clk_eth_tx, dut.rst_eth_tx,
                                                                      {dut.stream_valid, dut.stream_ready});
  xwatch #(.NAME("replay toggle"))                          w_replay (dut.clk_eth_tx, dut.rst_eth_tx,
                                                                      dut.replay_toggle);
  xwatch #(.WIDTH(2), .NAME("ack load, resend load"))       w_ack (dut.clk_eth_rx, dut.rst_eth_rx,
                                                                   {dut.ack_load, dut.resend_load});
  xwatch #(.WIDTH(3), .NAME("adca align, delay loadn, move")) w_adca_align (dut.adca.word_clk, dut.adca.rst_word,
      {dut.adca.align, dut.adca.delay_loadn, dut.adca.delay_move});
  xwatch #(.WIDTH(3), .NAME("adcb align, delay loadn, move")) w_adcb_align (dut.adcb.word_clk, dut.adcb.rst_word,
      {dut.adcb.align, dut.adcb.delay_loadn, dut.adcb.delay_move});

  // the run must reach the states that the watchers rely on
  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  realtime proc_released = -1.0;
  realtime training_seen = -1.0;

  always @(negedge dut.rst_proc)
    if (proc_released < 0.0)
      proc_released = $realtime;

  realtime training_seen_b = -1.0;

  // training has started once a trainer leaves its first state
  always @(dut.adca.trainer.state)
    if (training_seen < 0.0 && dut.adca.trainer.state !== 4'd0 && !$isunknown(dut.adca.trainer.state))
      training_seen = $realtime;

  always @(dut.adcb.trainer.state)
    if (training_seen_b < 0.0 && dut.adcb.trainer.state !== 4'd0 && !$isunknown(dut.adcb.trainer.state))
      training_seen_b = $realtime;

  // +plant_unknown forces one transmit pin unknown, to show that the watchers catch it
  initial
    if ($test$plusargs("plant_unknown")) begin
      #20000;
      force eth_txd[0] = 1'bx;
    end

  initial begin
    void'($value$plusargs("run_ns=%f", run_time));

    adca.phase = 3.1;
    adcb.phase = 11.7;

    #1000;
    board_rst_n = 1'b1;
    #(run_time - 1000.0);

    check(dut.rst_proc === 1'b0 && dut.rst_sdram === 1'b0 && dut.rst_eth_tx === 1'b0 && dut.rst_eth_rx === 1'b0,
          $sformatf("domain resets released (proc at %0.1f ns)", proc_released));
    check(dut.adca.rst_word === 1'b0 && dut.adcb.rst_word === 1'b0, "both capture cores out of reset");
    check(training_seen >= 0.0 && training_seen_b >= 0.0,
          $sformatf("lane training started on both sides (at %0.1f and %0.1f ns)", training_seen, training_seen_b));
    check(sdram.violations == 0, $sformatf("sdram model saw no violation (%0d)", sdram.violations));

    -> finish_run;
    #1;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "unknown values after reset");
    $finish;
  end

endmodule
