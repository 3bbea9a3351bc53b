`timescale 1ns / 1ps

module tb_top;

  import dpp_pkg::*;

  import "DPI-C" function int wave_load(input string path, input longint k0);
  import "DPI-C" function int script_load(input string path);
  import "DPI-C" function void script_entry(input int index, output int address, output int value);
  import "DPI-C" function void host_stage(input bit write, input int address, input int data);
  import "DPI-C" function void host_send(input int number);
  import "DPI-C" function int host_replies(input int number);
  import "DPI-C" function int host_result(input int number, input int index, output int status, output int data);
  import "DPI-C" function int host_replies_equal(input int number);
  import "DPI-C" function void host_set(input string knob, input longint value);
  import "DPI-C" function longint host_get(input string what);
  import "DPI-C" function void host_print_errors();
  import "DPI-C" function int host_count_words(input int kind);
  import "DPI-C" function void tap_stream(input bit marker, input int source, input longint ts, input int energy,
                                          input int flags);
  import "DPI-C" function void tap_cluster(input bit marker, input int source, input int mult, input int flags,
                                           input int energy, input longint ts, input longint at);
  import "DPI-C" function void tap_latch(input longint at);
  import "DPI-C" function void tap_clear();
  import "DPI-C" function void tb_fail(input string text);
  import "DPI-C" function int failure_count();
  import "DPI-C" function int check_run(input string regs, input longint k0, input int expect_list,
                                        input int expect_pixels, input int from_start);
  import "DPI-C" function void wave_hold(input longint from, input longint to);
  import "DPI-C" function void host_restart_stream();
  import "DPI-C" function longint host_first_word();

  localparam real SAMPLE_NS = 25.0;

  // board
  logic ref_clk = 1'b0;
  logic board_rst_n = 1'b0;
  logic pixel_adv = 1'b0;
  logic gate_in = 1'b0;

  always #12.5 ref_clk = !ref_clk;

  wire [15:0] adca_data;
  wire        adca_dco;
  wire        adca_fco;
  wire [15:0] adcb_data;
  wire        adcb_dco;
  wire        adcb_fco;
  wire        adca_sdio;
  wire        adca_sclk;
  wire        adca_csn;
  wire        adcb_sdio;
  wire        adcb_sclk;
  wire        adcb_csn;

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
  wire        eth_mdio;
  wire        eth_mdc;
  wire [3:0]  led;
  wire        flash_csn;
  wire        flash_mosi;
  wire        flash_miso;

  pullup (eth_mdio);
  pullup (flash_miso);

  // fallback limit of 2^14 proc cycles (205 us) and receive delay trial of 2^12 (51 us),
  // so that a case can wait for them
  dpp_top #(.CONFIRM_TIMEOUT_LOG2(14), .RX_TRIAL_LOG2(12)) dut (
    .ref_clk(ref_clk),
    .board_rst_n(board_rst_n),
    .adca_data(adca_data),
    .adca_dco(adca_dco),
    .adca_fco(adca_fco),
    .adca_sclk(adca_sclk),
    .adca_csn(adca_csn),
    .adca_sdio(adca_sdio),
    .adca_reset(),
    .adcb_data(adcb_data),
    .adcb_dco(adcb_dco),
    .adcb_fco(adcb_fco),
    .adcb_sclk(adcb_sclk),
    .adcb_csn(adcb_csn),
    .adcb_sdio(adcb_sdio),
    .adcb_reset(),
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
    .eth_rst_n(),
    .eth_int_n(1'b1),
    .pixel_adv(pixel_adv),
    .gate_in(gate_in),
    .led(led),
    .flash_csn(flash_csn),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

  // converters
  adc_source #(.SIDE(0), .WAVE(1)) adca (.dco(adca_dco), .fco(adca_fco), .data(adca_data));
  adc_source #(.SIDE(1), .WAVE(1)) adcb (.dco(adcb_dco), .fco(adcb_fco), .data(adcb_data));

  // converter serial ports, whose user pattern drives the lanes
  adc_serial_model adca_port (.sclk(adca_sclk), .csn(adca_csn), .sdio(adca_sdio));
  adc_serial_model adcb_port (.sclk(adcb_sclk), .csn(adcb_csn), .sdio(adcb_sdio));

  always @(adca_port.pattern_on)
    adca.test_pattern = adca_port.pattern_on;

  always @(adcb_port.pattern_on)
    adcb.test_pattern = adcb_port.pattern_on;

  // phy management and configuration flash
  mdio_phy_model phy (.mdc(eth_mdc), .mdio(eth_mdio));

  spi_flash_model flash (.sclk(dut.flash_clock.pin), .csn(flash_csn), .mosi(flash_mosi), .miso(flash_miso));

  // sdram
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

  // rgmii phy and host
  bit rx_hold = 1'b0;
  bit rx_clock_running = 1'b1;

  rgmii_phy_model #(.HOST(1)) link (
    .hold(rx_hold),
    .clock_running(rx_clock_running),
    .rxc(eth_rxc),
    .rx_ctl(eth_rx_ctl),
    .rxd(eth_rxd),
    .txc(eth_txc),
    .tx_ctl(eth_tx_ctl),
    .txd(eth_txd)
  );

  // merge output: taps, and timestamps that never decrease
  int unsigned merge_order_errors = 0;
  longint      merge_items = 0;
  ts_t         merge_last = '0;

  always @(posedge dut.clk_proc) begin
    if (dut.rst_proc) begin
      merge_last <= '0;
    end else if (dut.merged_valid && dut.merged_ready) begin
      merge_items <= merge_items + 1;
      tap_stream(dut.merged.marker, int'(dut.merged.source), longint'(dut.merged.ev.ts),
                 int'(dut.merged.ev.energy), int'(dut.merged.ev.flags));
      if (dut.merged.ev.ts < merge_last) begin
        merge_order_errors <= merge_order_errors + 1;
        if (merge_order_errors < 5)
          $display("FAIL  merge output timestamp %0d.%0d after %0d.%0d at %0t", dut.merged.ev.ts[51:4],
                   dut.merged.ev.ts[3:0], merge_last[51:4], merge_last[3:0], $realtime);
      end
      merge_last <= dut.merged.ev.ts;
    end
  end

  always @(posedge dut.clk_proc)
    if (!dut.rst_proc && dut.cluster_valid && dut.cluster_ready)
      tap_cluster(dut.cluster.marker, int'(dut.cluster.source), int'(dut.cluster.mult), int'(dut.cluster.flags),
                  int'(dut.cluster.energy), longint'(dut.cluster.ts), longint'($realtime * 1000.0));

  always @(posedge dut.clk_proc)
    if (!dut.rst_proc && dut.counter_latch)
      tap_latch(longint'($realtime * 1000.0));

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      tb_fail(name);
    end
  endtask

  // register channel
  int command_number = 1;
  int reply_timeout_us = 100;

  typedef struct {
    bit write;
    int address;
    int data;
  } op_t;

  int op_status [$];
  int op_data [$];

  // one command, sent again under the same number until it is answered
  task automatic exchange(input op_t ops [$], input int tries = 3);
    bit answered = 1'b0;
    int replies_before = host_replies(command_number);
    op_status.delete();
    op_data.delete();
    for (int attempt = 0; attempt < tries && !answered; attempt++) begin
      foreach (ops[i])
        host_stage(ops[i].write, ops[i].address, ops[i].data);
      host_send(command_number);
      for (int waited = 0; waited < reply_timeout_us * 5 && !answered; waited++) begin
        #200;
        answered = host_replies(command_number) > replies_before;
      end
    end
    if (!answered) begin
      tb_fail($sformatf("no reply to command %0d", command_number));
    end else begin
      foreach (ops[i]) begin
        int status;
        int data;
        void'(host_result(command_number, i, status, data));
        op_status.push_back(status);
        op_data.push_back(data);
      end
    end
    command_number++;
  endtask

  task automatic write_register(input int address, input int value, input int expected_status = 0);
    op_t ops [$];
    ops.push_back('{1'b1, address, value});
    exchange(ops);
    if (op_status.size() == 1 && op_status[0] != expected_status) begin
      tb_fail($sformatf("write 0x%04x: status %0d, expected %0d", address, op_status[0], expected_status));
    end
  endtask

  task automatic read_register(input int address, output int value, output int status);
    op_t ops [$];
    ops.push_back('{1'b0, address, 0});
    exchange(ops);
    value = op_data.size() ? op_data[0] : 0;
    status = op_status.size() ? op_status[0] : -1;
  endtask

  // the script goes out in commands of up to 32 writes
  task automatic run_script(input string path);
    int count;
    op_t ops [$];
    count = script_load(path);
    if (count <= 0) begin
      tb_fail($sformatf("register script %s could not be read", path));
      return;
    end
    for (int i = 0; i < count; i++) begin
      int address;
      int value;
      script_entry(i, address, value);
      ops.push_back('{1'b1, address, value});
      if (ops.size() == MAX_REG_OPS || i == count - 1) begin
        exchange(ops);
        foreach (op_status[k])
          if (op_status[k] != 0) begin
            tb_fail($sformatf("script write 0x%04x 0x%08x: status %0d", ops[k].address, ops[k].data,
                              op_status[k]));
          end
        ops.delete();
      end
    end
  endtask

  // power-up and the bring-up of the user guide, until lanes, sdram and link are ready
  task automatic bring_up();
    board_rst_n = 1'b0;
    #2000;
    board_rst_n = 1'b1;
    #20000;
    guide_bring_up();
    bring_up_wait();
  endtask

  task automatic bring_up_wait();
    int status_value;
    int status;
    bit ready = 1'b0;
    for (int poll = 0; poll < 100 && !ready; poll++) begin
      read_register(REG_STATUS, status_value, status);
      ready = status == 0 && (status_value & 32'h1E) == 32'h1E;
      if (!ready)
        #5000;
    end
    check(ready, $sformatf("bring-up: lanes valid, sdram ready and link up at %0.1f us", $realtime / 1000.0));
  endtask

  // wait for the STOP word to reach the host
  task automatic wait_for_stop(input int stops, input int limit_us);
    bit seen = 1'b0;
    for (int waited = 0; waited < limit_us && !seen; waited++) begin
      #1000;
      seen = host_count_words(int'(WORD_STOP)) >= stops;
    end
    check(seen, $sformatf("STOP word %0d received by the host at %0.1f us", stops, $realtime / 1000.0));
  endtask

  // run settings
  string case_name = "list_sum";
  string regs_path = "";
  string samples_path = "";
  longint k0 = 16000;
  longint frame = 8000;

  task automatic wait_sample(input longint index);
    real target;
    target = index * SAMPLE_NS;
    if (target > $realtime)
      #(target - $realtime);
  endtask

  int compare_from_start = 0;
  longint model_k0 = -1;

  task automatic final_checks(input bit expect_pixels = 1'b0);
    check(merge_order_errors == 0, $sformatf("merge timestamps never decrease (%0d items, %0d errors)", merge_items,
                                             merge_order_errors));
    check(sdram.violations == 0, $sformatf("sdram timing and refresh (%0d violations, %0d refreshes)",
                                           sdram.violations, sdram.refreshes));
    if (host_get("errors") != 0)
      host_print_errors();
    check(host_get("errors") == 0, $sformatf("host saw well-formed frames only (%0d packets)", host_get("packets")));
    check(check_run(regs_path, model_k0 >= 0 ? model_k0 : k0, !expect_pixels, expect_pixels, compare_from_start) == 0,
          "rtl matches the model bit for bit");
  endtask

  task automatic configuration_in_time();
    check($realtime < (k0 - 1200) * SAMPLE_NS,
          $sformatf("configuration done at %0.1f us, ahead of the settling before sample %0d", $realtime / 1000.0, k0));
  endtask

  // the mode bit is written unchanged, because a run may not change it
  task automatic stop_run(input int run_number, input bit mapping = 1'b0);
    write_register(REG_CONTROL, (run_number << 8) | (mapping << 1));
  endtask

  `include "cases.svh"
  `include "cases_deskew.svh"
  `include "cases_management.svh"
  `include "cases_release2.svh"
  `include "cases_eth2.svh"
  `include "cases_fallback.svh"
  `include "cases_adc2.svh"
  `include "cases_rxdelay.svh"

  initial begin
    int samples;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("regs=%s", regs_path));
    void'($value$plusargs("samples=%s", samples_path));
    void'($value$plusargs("k0=%d", k0));
    void'($value$plusargs("frame=%d", frame));

    // default clock offsets and wander of the two converters
    adca.ppm = 0.5;
    adca.wander_amplitude = 0.8;
    adca.wander_period = 150000.0;
    adcb.ppm = -0.3;
    adcb.wander_amplitude = 1.1;
    adcb.wander_period = 97000.0;
    void'($value$plusargs("ppm_a=%f", adca.ppm));
    void'($value$plusargs("ppm_b=%f", adcb.ppm));
    if (!$value$plusargs("phase_a=%f", adca.phase))
      adca.phase = 3.1;
    if (!$value$plusargs("phase_b=%f", adcb.phase))
      adcb.phase = 11.7;

    samples = wave_load(samples_path, k0);
    if (samples <= 0) begin
      tb_fail($sformatf("sample file %s could not be read", samples_path));
    end else begin
      $display("info  case %s, %0d samples from index %0d, ADC phases %0.2f and %0.2f ns, offsets %0.2f and %0.2f ppm",
               case_name, samples, k0, adca.phase, adcb.phase, adca.ppm, adcb.ppm);
      run_case();
    end

    failed = failure_count();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "case %s failed", case_name);
    $finish;
  end

endmodule
