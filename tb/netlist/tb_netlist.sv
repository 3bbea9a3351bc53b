`timescale 1ns / 1ps

module tb_netlist;

  import "DPI-C" function void host_send_arp(input int target_ip);
  import "DPI-C" function int host_arp_reply(output longint mac, output int ip);
  import "DPI-C" function void host_send_read(input int number, input int address);
  import "DPI-C" function int host_read_reply(input int number, output int status, output int data);
  import "DPI-C" function int host_error_count();
  import "DPI-C" function longint host_frames();

  localparam int     DEVICE_IP = 32'hC0A8010A;
  localparam longint DEVICE_MAC = 64'h020000000001;
  localparam int     REG_ID = 32'h0000;
  localparam int     REG_STATUS = 32'h000C;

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
  wire        adca_sdio;
  wire        adcb_sdio;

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

  dpp_top dut (
    .ref_clk(ref_clk),
    .board_rst_n(board_rst_n),
    .adca_data(adca_data),
    .adca_dco(adca_dco),
    .adca_fco(adca_fco),
    .adca_sclk(),
    .adca_csn(),
    .adca_sdio(adca_sdio),
    .adca_reset(),
    .adcb_data(adcb_data),
    .adcb_dco(adcb_dco),
    .adcb_fco(adcb_fco),
    .adcb_sclk(),
    .adcb_csn(),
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
    .eth_mdc(),
    .eth_mdio(eth_mdio),
    .eth_rst_n(),
    .eth_int_n(1'b1),
    .pixel_adv(1'b0),
    .gate_in(1'b0),
    .led(),
    .flash_csn(),
    .flash_mosi(),
    .flash_miso(1'b1)
  );

  adc_source #(.SIDE(0)) adca (.dco(adca_dco), .fco(adca_fco), .data(adca_data));
  adc_source #(.SIDE(1)) adcb (.dco(adcb_dco), .fco(adcb_fco), .data(adcb_data));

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
    // the netlist keeps no name for the drivers' enable, so the RTL benches check contention
    .dq_oe(1'b0)
  );

  rgmii_phy_model #(.HOST(1)) link (
    .hold(1'b0),
    .clock_running(1'b1),
    .rxc(eth_rxc),
    .rx_ctl(eth_rx_ctl),
    .rxd(eth_rxd),
    .txc(eth_txc),
    .tx_ctl(eth_tx_ctl),
    .txd(eth_txd)
  );

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  task automatic read_register(input int number, input int address, output int status, output int data,
                               output bit answered);
    answered = 1'b0;
    host_send_read(number, address);
    for (int waited = 0; waited < 40 && !answered; waited++) begin
      #1000;
      answered = host_read_reply(number, status, data) != 0;
    end
  endtask

  int unsigned expected_id = 32'h44505031;
  realtime     init_done = -1.0;

  always @(posedge sdram_clk)
    if (init_done < 0.0 && sdram.mode_loaded && sdram.init_refreshes >= 2)
      init_done = $realtime;

  initial begin
    longint mac;
    int     ip;
    int     replies;
    int     status;
    int     data;
    bit     answered;

    void'($value$plusargs("expect_id=%h", expected_id));

    adca.phase = 3.1;
    adcb.phase = 11.7;

    #2000;
    board_rst_n = 1'b1;
    #20000;

    // arp
    host_send_arp(DEVICE_IP);
    replies = 0;
    for (int waited = 0; waited < 40 && replies == 0; waited++) begin
      #1000;
      replies = host_arp_reply(mac, ip);
    end
    check(replies == 1 && mac == DEVICE_MAC && ip == DEVICE_IP,
          $sformatf("ARP reply: %0d replies, MAC %012h, IP %08h at %0.1f us", replies, mac, ip,
                    $realtime / 1000.0));

    // identity
    read_register(1, REG_ID, status, data, answered);
    check(answered && status == 0 && data == expected_id,
          $sformatf("ID read: answered %0d, status %0d, value %08h, expected %08h at %0.1f us", answered, status,
                    data, expected_id, $realtime / 1000.0));

    // sdram initialization, which waits out the 100 us power-up time
    while (init_done < 0.0 && $realtime < 150000.0)
      #1000;
    check(init_done >= 0.0 && sdram.violations == 0,
          $sformatf("SDRAM init sequence seen by the model: mode loaded after %0d refreshes at %0.1f us, %0d violations",
                    sdram.init_refreshes, init_done / 1000.0, sdram.violations));

    #3000;
    read_register(2, REG_STATUS, status, data, answered);
    check(answered && status == 0 && data[3],
          $sformatf("STATUS read: answered %0d, status %0d, value %08h, sdram ready bit %0d", answered, status,
                    data, data[3]));

    check(sdram.violations == 0, $sformatf("SDRAM model saw no timing violation (%0d, %0d refreshes)",
                                           sdram.violations, sdram.refreshes));
    check(host_error_count() == 0, $sformatf("host saw only well-formed frames (%0d frames)", host_frames()));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "netlist smoke test failed");
    $finish;
  end

endmodule
