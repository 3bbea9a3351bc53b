`timescale 1ns/1ps

module tb_regs;
  import dpp_pkg::*;

  // clocks
  logic clk = 1'b0;
  logic clk_sdram = 1'b0;
  always #6.25 clk = ~clk;
  always #5.03 clk_sdram = ~clk_sdram;

  logic rst = 1'b1;
  logic rst_sdram = 1'b1;

  // bus
  logic        bus_req = 1'b0;
  logic        bus_we = 1'b0;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic [7:0]  bus_err;

  // unit outputs
  logic        run;
  logic        mapping_mode;
  logic [7:0]  run_number;
  logic        external_advance_enable;
  logic        software_advance;
  logic        gate_enable;
  logic        gate_active_low;
  channel_cfg_t channel_cfg [CHANNELS];
  coinc_cfg_t  coinc_cfg;
  cell_t       cell_map [CHANNELS];
  logic [1:0]  adc_train;
  logic [1:0]  adc_auto_retrain;
  logic [1:0]  adc_sclk;
  logic [1:0]  adc_csn;
  logic [1:0]  adc_sdio_out;
  logic [1:0]  adc_sdio_oe;
  logic [4:0]  ring_size_log2;
  logic [31:0] resend_timeout_us;
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic [15:0] stream_port;
  logic        flash_sclk;
  logic        flash_csn;
  logic        flash_mosi;

  // unit inputs
  logic        running = 1'b0;
  logic [47:0] time_now = '0;
  logic [31:0] pixel_number = '0;
  logic [31:0] merged_advances = '0;
  logic [47:0] channel_input [CHANNELS];
  logic [47:0] channel_live [CHANNELS];
  logic [31:0] channel_events [CHANNELS];
  logic [31:0] channel_drops [CHANNELS];
  logic [31:0] coinc_early = '0;
  logic [31:0] coinc_rejected = '0;
  logic [31:0] coinc_pileup = '0;
  logic [31:0] adc_status [2];
  logic [1:0]  adc_sdio_in;
  logic [31:0] dropped_events = '0;
  logic [31:0] dropped_records = '0;
  logic        sdram_ready = 1'b0;
  logic [31:0] ring_fill = '0;
  logic [31:0] packets_sent = '0;
  logic [31:0] resends_seen = '0;
  logic        link_up = 1'b0;
  logic        eth_in_reset = 1'b0;
  logic        flash_miso;

  reg_file dut (.*);

  // results
  int    passed = 0;
  int    failed = 0;
  int    errors = 0;
  string test_name;
  bit    expect_wrong = 1'b0;

  task automatic begin_test(input string name);
    test_name = name;
    errors = 0;
  endtask

  task automatic end_test();
    if (errors == 0) begin
      passed++;
      $display("pass %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  function automatic void error(input string text);
    errors++;
    if (errors <= 12)
      $display("  %s: %s", test_name, text);
  endfunction

  // bus master: a request is driven from the middle of a cycle, is held
  // through the cycle of bus_ack, and the next may start in the cycle after
  int requests = 0;
  int acks = 0;
  int acks_in_reset = 0;

  always @(posedge clk) begin
    if (bus_ack)
      acks++;
    if (bus_ack && rst)
      acks_in_reset++;
  end

  task automatic access(input bit we, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [7:0] status);
    int waited = 0;
    @(negedge clk);
    bus_req <= 1'b1;
    bus_we <= we;
    bus_addr <= address;
    bus_wdata <= data;
    requests++;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (!bus_ack && waited < 2000);
    if (!bus_ack)
      error($sformatf("no bus_ack for address %h", address));
    read_data = bus_rdata;
    status = bus_err;
    @(posedge clk);
    #1;
    if (bus_ack)
      error($sformatf("second bus_ack for address %h", address));
    bus_req <= 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [7:0] want);
    logic [31:0] value;
    logic [7:0]  status;
    access(1'b1, address, data, value, status);
    if (status !== want)
      error($sformatf("write %h to %h: status %0d, expected %0d", data, address, status, want));
    if (value !== 32'd0)
      error($sformatf("write to %h: bus_rdata %h, expected 0", address, value));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] want, input logic [7:0] want_status);
    logic [31:0] value;
    logic [7:0]  status;
    access(1'b0, address, '0, value, status);
    if (expect_wrong && address == REG_ID)
      want = ~want;
    if (status !== want_status)
      error($sformatf("read %h: status %0d, expected %0d", address, status, want_status));
    else if (want_status == BUS_OK && value !== want)
      error($sformatf("read %h: %h, expected %h", address, value, want));
  endtask

  function automatic logic [15:0] channel_address(input int c, input logic [15:0] offset);
    return REG_CH_BASE + 16'(c) * REG_CH_STRIDE + offset;
  endfunction

  function automatic logic [15:0] adc_address(input int a, input logic [15:0] offset);
    return REG_ADC_BASE + 16'(a) * REG_ADC_STRIDE + offset;
  endfunction

  // channel settings as the register map gives them
  function automatic logic [31:0] cfg_field(input channel_cfg_t cfg, input logic [15:0] offset);
    case (offset)
      REG_CH_CONTROL:  return {31'd0, cfg.enable};
      REG_CH_FAST:     return {20'd0, cfg.fast_m, 3'd0, cfg.fast_k};
      REG_CH_THRESH:   return {cfg.arm_level, cfg.fast_thresh};
      REG_CH_SLOW:     return {16'd0, cfg.slow_m, cfg.slow_k};
      REG_CH_PEAK:     return {22'd0, cfg.peak_delay};
      REG_CH_PILEUP:   return {22'd0, cfg.pileup_len};
      REG_CH_RESET:    return {4'd0, cfg.inhibit_len, 2'd0, cfg.reset_thresh};
      REG_CH_BASELINE: return {28'd0, cfg.bl_shift};
      REG_CH_ENERGY:   return {28'd0, cfg.energy_shift};
      REG_CH_GAIN:     return {16'd0, cfg.gain};
      REG_CH_OFFSET:   return {16'd0, cfg.offset};
      default:         return 32'hDEAD_BEEF;
    endcase
  endfunction

  localparam logic [15:0] SETTING_OFFSETS [11] = '{REG_CH_CONTROL, REG_CH_FAST, REG_CH_THRESH, REG_CH_SLOW,
    REG_CH_PEAK, REG_CH_PILEUP, REG_CH_RESET, REG_CH_BASELINE, REG_CH_ENERGY, REG_CH_GAIN, REG_CH_OFFSET};
  localparam logic [31:0] SETTING_RESET [11] = '{32'h0, 32'h0204, 32'h004B_0190, 32'h0A28, 32'd45, 32'd50,
    32'h00C8_0FA0, 32'd6, 32'd5, 32'd16384, 32'h0};
  localparam logic [31:0] SETTING_MASK [11] = '{32'h1, 32'h0F1F, 32'hFFFF_FFFF, 32'hFFFF, 32'h3FF, 32'h3FF,
    32'h0FFF_3FFF, 32'hF, 32'hF, 32'hFFFF, 32'hFFFF};

  function automatic logic [8:0] cell_default(input int c);
    return {1'b1, 4'(c % 4), 4'(c / 4)};
  endfunction

  // adc spi slave: mode 0, 24 bits, msb first, drives the data line for
  // the last 8 bits of a read (bit 23 set) after the falling edge that ends bit 8
  logic [1:0]  slave_drive = '0;
  logic [1:0]  slave_bit = '0;
  logic [7:0]  slave_byte [2] = '{8'hC6, 8'h39};
  logic [23:0] slave_seen [2];
  int          slave_bits [2] = '{0, 0};
  int          slave_contention = 0;
  int          slave_early_release = 0;
  realtime     slave_last_rise [2];
  realtime     slave_period_min [2];
  realtime     slave_period_max [2];
  int          slave_cs_errors = 0;

  for (genvar a = 0; a < 2; a++) begin : g_adc_slave
    assign adc_sdio_in[a] = adc_sdio_oe[a] ? adc_sdio_out[a] : slave_drive[a] ? slave_bit[a] : 1'b1;

    always @(negedge adc_csn[a]) begin
      slave_bits[a] = 0;
      slave_seen[a] = '0;
      slave_period_min[a] = 1.0e9;
      slave_period_max[a] = 0.0;
      if (adc_sclk[a])
        slave_cs_errors++;
    end

    always @(posedge adc_csn[a]) begin
      slave_drive[a] = 1'b0;
      if (adc_sclk[a])
        slave_cs_errors++;
    end

    always @(posedge adc_sclk[a])
      if (!adc_csn[a]) begin
        if (slave_bits[a] > 0) begin
          if ($realtime - slave_last_rise[a] < slave_period_min[a])
            slave_period_min[a] = $realtime - slave_last_rise[a];
          if ($realtime - slave_last_rise[a] > slave_period_max[a])
            slave_period_max[a] = $realtime - slave_last_rise[a];
        end
        slave_last_rise[a] = $realtime;
        if ((slave_bits[a] < 16 || !slave_seen[a][23]) && !adc_sdio_oe[a])
          slave_early_release++;
        if (slave_bits[a] < 24)
          slave_seen[a][23 - slave_bits[a]] = adc_sdio_in[a];
        slave_bits[a]++;
      end

    always @(negedge adc_sclk[a])
      if (!adc_csn[a] && slave_bits[a] >= 16 && slave_bits[a] < 24 && slave_seen[a][23]) begin
        #2;
        slave_drive[a] = 1'b1;
        slave_bit[a] = slave_byte[a][23 - slave_bits[a]];
      end

    always @(posedge clk)
      if (slave_drive[a] && adc_sdio_oe[a])
        slave_contention++;
  end

  // flash slave: mode 0, 8 bits, msb first
  logic [7:0] flash_seen;
  int         flash_bits = 0;
  logic [7:0] flash_reply = 8'hA3;
  realtime    flash_last_rise;
  realtime    flash_period_min;
  realtime    flash_period_max;
  assign flash_miso = flash_reply[7 - (flash_bits % 8)];

  always @(posedge flash_sclk)
    if (!flash_csn) begin
      if (flash_bits % 8 != 0) begin
        if ($realtime - flash_last_rise < flash_period_min)
          flash_period_min = $realtime - flash_last_rise;
        if ($realtime - flash_last_rise > flash_period_max)
          flash_period_max = $realtime - flash_last_rise;
      end
      flash_last_rise = $realtime;
      flash_seen = {flash_seen[6:0], flash_mosi};
      flash_bits++;
    end

  always @(negedge flash_csn)
    flash_bits = 0;

  bit counting;
  bit watching;

  // tests
  task automatic test_reset_values();
    begin_test("reset_values");
    read_expect(REG_ID, DEVICE_ID, BUS_OK);
    read_expect(REG_VERSION, DEVICE_VERSION, BUS_OK);
    read_expect(REG_CONTROL, 32'd0, BUS_OK);
    read_expect(REG_TIME_HI, 32'd0, BUS_OK);
    read_expect(REG_PIXEL_CONTROL, 32'd0, BUS_OK);
    read_expect(REG_GATE_CONTROL, 32'd0, BUS_OK);
    for (int a = 0; a < 2; a++) begin
      read_expect(adc_address(a, REG_ADC_CONTROL), 32'd0, BUS_OK);
      read_expect(adc_address(a, REG_ADC_SPI), 32'd0, BUS_OK);
    end
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 11; i++) begin
        read_expect(channel_address(c, SETTING_OFFSETS[i]), SETTING_RESET[i], BUS_OK);
        if (cfg_field(channel_cfg[c], SETTING_OFFSETS[i]) !== SETTING_RESET[i])
          error($sformatf("channel_cfg[%0d] offset %h is %h", c, SETTING_OFFSETS[i],
                          cfg_field(channel_cfg[c], SETTING_OFFSETS[i])));
      end
    read_expect(REG_COINC_MODE, 32'd0, BUS_OK);
    read_expect(REG_COINC_WINDOW, 32'd64, BUS_OK);
    if (coinc_cfg.mode !== 2'd0 || coinc_cfg.window !== 11'd64)
      error("coinc_cfg not at its reset value");
    for (int c = 0; c < CHANNELS; c++) begin
      read_expect(REG_CELL_MAP + 16'(4 * c), 32'(cell_default(c)), BUS_OK);
      if (cell_map[c] !== cell_default(c))
        error($sformatf("cell_map[%0d] is %h", c, cell_map[c]));
    end
    read_expect(REG_RING_SIZE, 32'd25, BUS_OK);
    read_expect(REG_RING_STATUS, 32'd0, BUS_OK);
    read_expect(REG_RING_FILL, 32'd0, BUS_OK);
    read_expect(REG_DROPPED_EVENTS, 32'd0, BUS_OK);
    read_expect(REG_DROPPED_RECORDS, 32'd0, BUS_OK);
    read_expect(REG_NET_MAC_HI, 32'h0200, BUS_OK);
    read_expect(REG_NET_MAC_LO, 32'h1, BUS_OK);
    read_expect(REG_NET_IP, 32'hC0A8_010A, BUS_OK);
    read_expect(REG_STREAM_PORT, 32'd7701, BUS_OK);
    read_expect(REG_RESEND_TIMEOUT, 32'd10000, BUS_OK);
    read_expect(REG_FLASH_CONTROL, 32'd0, BUS_OK);
    read_expect(REG_FLASH_DATA, 32'd0, BUS_OK);
    if (mac_address !== 48'h0200_0000_0001 || ip_address !== 32'hC0A8_010A || stream_port !== 16'd7701)
      error("network outputs not at their reset values");
    if (ring_size_log2 !== 5'd25 || resend_timeout_us !== 32'd10000)
      error($sformatf("sdram settings %0d %0d, expected 25 10000", ring_size_log2, resend_timeout_us));
    if (run || mapping_mode || run_number != 0 || external_advance_enable || gate_enable || gate_active_low)
      error("run outputs not at their reset values");
    if (adc_csn !== 2'b11 || flash_csn !== 1'b1)
      error("a chip select is asserted after reset");
    end_test();
  endtask

  task automatic test_read_write_fields();
    logic [31:0] value;
    logic [7:0] status;
    begin_test("read_write_fields");
    for (int c = 0; c < CHANNELS; c += 5)
      for (int i = 0; i < 11; i++) begin
        logic [31:0] pattern;
        pattern = 32'hFFFF_FFFF ^ (32'(c) << 3) ^ (32'(i) << 17);
        write_expect(channel_address(c, SETTING_OFFSETS[i]), pattern, BUS_OK);
        read_expect(channel_address(c, SETTING_OFFSETS[i]), pattern & SETTING_MASK[i], BUS_OK);
        if (cfg_field(channel_cfg[c], SETTING_OFFSETS[i]) !== (pattern & SETTING_MASK[i]))
          error($sformatf("channel_cfg[%0d] offset %h is %h after a write", c, SETTING_OFFSETS[i],
                          cfg_field(channel_cfg[c], SETTING_OFFSETS[i])));
        if (c != 15 && cfg_field(channel_cfg[15], SETTING_OFFSETS[i]) !== SETTING_RESET[i])
          error($sformatf("write to channel %0d changed channel 15", c));
        write_expect(channel_address(c, SETTING_OFFSETS[i]), SETTING_RESET[i], BUS_OK);
      end

    write_expect(REG_COINC_MODE, 32'hFFFF_FFFE, BUS_OK);
    read_expect(REG_COINC_MODE, 32'h2, BUS_OK);
    write_expect(REG_COINC_WINDOW, 32'hFFFF_F7FF, BUS_OK);
    read_expect(REG_COINC_WINDOW, 32'h7FF, BUS_OK);
    if (coinc_cfg.mode !== 2'd2 || coinc_cfg.window !== 11'h7FF)
      error("coinc_cfg does not follow the writes");
    write_expect(REG_COINC_MODE, 32'd1, BUS_OK);
    write_expect(REG_COINC_WINDOW, 32'd64, BUS_OK);

    write_expect(REG_CELL_MAP + 16'd12, 32'hFFFF_FE5A, BUS_OK);
    read_expect(REG_CELL_MAP + 16'd12, 32'h05A, BUS_OK);
    if (cell_map[3] !== 9'h05A)
      error($sformatf("cell_map[3] is %h after a write", cell_map[3]));
    write_expect(REG_CELL_MAP + 16'd12, 32'(cell_default(3)), BUS_OK);

    write_expect(REG_CONTROL, 32'hFFFF_FFFF, BUS_OK);
    read_expect(REG_CONTROL, 32'h0000_FF03, BUS_OK);
    if (!run || !mapping_mode || run_number != 8'hFF)
      error("run outputs do not follow CONTROL");
    write_expect(REG_CONTROL, 32'h0000_FF02, BUS_OK);
    write_expect(REG_CONTROL, 32'h0, BUS_OK);
    if (run || mapping_mode)
      error("run outputs not cleared");

    write_expect(REG_GATE_CONTROL, 32'hFFFF_FFFF, BUS_OK);
    read_expect(REG_GATE_CONTROL, 32'h3, BUS_OK);
    if (!gate_enable || !gate_active_low)
      error("gate outputs do not follow GATE_CONTROL");
    write_expect(REG_GATE_CONTROL, 32'h0, BUS_OK);

    write_expect(REG_NET_MAC_HI, 32'hFFFF_1234, BUS_OK);
    read_expect(REG_NET_MAC_HI, 32'h1234, BUS_OK);
    write_expect(REG_NET_MAC_LO, 32'h5566_7788, BUS_OK);
    write_expect(REG_NET_IP, 32'h0A00_0002, BUS_OK);
    write_expect(REG_STREAM_PORT, 32'hABCD_9000, BUS_OK);
    read_expect(REG_STREAM_PORT, 32'h9000, BUS_OK);
    if (mac_address !== 48'h1234_5566_7788 || ip_address !== 32'h0A00_0002 || stream_port !== 16'h9000)
      error("network outputs do not follow the writes");

    write_expect(REG_FLASH_CONTROL, 32'hFFFF_FFFF, BUS_OK);
    read_expect(REG_FLASH_CONTROL, 32'h1, BUS_OK);
    if (flash_csn !== 1'b0)
      error("flash_csn high with FLASH_CONTROL[0] set");
    write_expect(REG_FLASH_CONTROL, 32'h0, BUS_OK);
    if (flash_csn !== 1'b1)
      error("flash_csn low with FLASH_CONTROL[0] clear");

    // sdram settings arrive in sdram; values outside 16 to 25 are taken as the nearest limit
    write_expect(REG_RING_SIZE, 32'd20, BUS_OK);
    read_expect(REG_RING_SIZE, 32'd20, BUS_OK);
    write_expect(REG_RESEND_TIMEOUT, 32'd12345, BUS_OK);
    read_expect(REG_RESEND_TIMEOUT, 32'd12345, BUS_OK);
    repeat (40) @(posedge clk);
    if (ring_size_log2 !== 5'd20 || resend_timeout_us !== 32'd12345)
      error($sformatf("sdram settings %0d %0d, expected 20 12345", ring_size_log2, resend_timeout_us));
    write_expect(REG_RING_SIZE, 32'd3, BUS_OK);
    repeat (40) @(posedge clk);
    if (ring_size_log2 !== 5'd16)
      error($sformatf("RING_SIZE 3 gives %0d in sdram, expected 16", ring_size_log2));
    write_expect(REG_RING_SIZE, 32'd31, BUS_OK);
    repeat (40) @(posedge clk);
    if (ring_size_log2 !== 5'd25)
      error($sformatf("RING_SIZE 31 gives %0d in sdram, expected 25", ring_size_log2));
    end_test();
  endtask

  task automatic test_read_only();
    begin_test("read_only_inputs");
    running = 1'b1;
    pixel_number = 32'h1357_9BDF;
    merged_advances = 32'h0000_0ACE;
    coinc_early = 32'h1111_0001;
    coinc_rejected = 32'h2222_0002;
    coinc_pileup = 32'h3333_0003;
    dropped_events = 32'h4444_0004;
    dropped_records = 32'h5555_0005;
    packets_sent = 32'h6666_0006;
    resends_seen = 32'h7777_0007;
    link_up = 1'b1;
    adc_status[0] = 32'hFFAB_CD07;
    adc_status[1] = 32'h0012_3403;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_input[c] = 48'hA000_0000_0000 | 48'(c * 17 + 1);
      channel_live[c] = 48'hB000_0000_0000 | 48'(c * 19 + 2);
      channel_events[c] = 32'hC000_0000 | 32'(c * 23 + 3);
      channel_drops[c] = 32'hD000_0000 | 32'(c * 29 + 4);
    end
    repeat (2) @(posedge clk);
    read_expect(REG_PIXEL_NUMBER, 32'h1357_9BDF, BUS_OK);
    read_expect(REG_MERGED_ADVANCES, 32'h0000_0ACE, BUS_OK);
    read_expect(REG_COINC_EARLY, 32'h1111_0001, BUS_OK);
    read_expect(REG_COINC_REJECTED, 32'h2222_0002, BUS_OK);
    read_expect(REG_COINC_PILEUP, 32'h3333_0003, BUS_OK);
    read_expect(REG_DROPPED_EVENTS, 32'h4444_0004, BUS_OK);
    read_expect(REG_DROPPED_RECORDS, 32'h5555_0005, BUS_OK);
    read_expect(REG_PACKETS_SENT, 32'h6666_0006, BUS_OK);
    read_expect(REG_RESENDS, 32'h7777_0007, BUS_OK);
    read_expect(adc_address(0, REG_ADC_STATUS), 32'h00AB_CD07, BUS_OK);
    read_expect(adc_address(1, REG_ADC_STATUS), 32'h0012_3403, BUS_OK);
    // running, A lanes valid (bit 2 of A's status), B not, sdram not ready, link up
    read_expect(REG_STATUS, 32'h13, BUS_OK);
    for (int c = 0; c < CHANNELS; c += 3) begin
      read_expect(channel_address(c, REG_CH_INPUT), channel_input[c][31:0], BUS_OK);
      read_expect(channel_address(c, REG_CH_LIVE), channel_live[c][31:0], BUS_OK);
      read_expect(channel_address(c, REG_CH_EVENTS), channel_events[c], BUS_OK);
      read_expect(channel_address(c, REG_CH_DROPS), channel_drops[c], BUS_OK);
    end

    // writes to read-only registers are bad addresses
    begin
      logic [15:0] read_only [16];
      read_only = '{REG_ID, REG_VERSION, REG_STATUS, REG_TIME_LO, REG_TIME_HI, REG_PIXEL_NUMBER,
                    REG_MERGED_ADVANCES, REG_COINC_EARLY, REG_COINC_REJECTED, REG_COINC_PILEUP,
                    REG_RING_STATUS, REG_RING_FILL, REG_DROPPED_EVENTS, REG_DROPPED_RECORDS,
                    REG_PACKETS_SENT, REG_RESENDS};
      for (int i = 0; i < 16; i++)
        write_expect(read_only[i], 32'h0, BUS_BAD_ADDRESS);
      write_expect(adc_address(1, REG_ADC_STATUS), 32'h0, BUS_BAD_ADDRESS);
      write_expect(channel_address(4, REG_CH_INPUT), 32'h0, BUS_BAD_ADDRESS);
      write_expect(channel_address(4, REG_CH_LIVE), 32'h0, BUS_BAD_ADDRESS);
      write_expect(channel_address(4, REG_CH_EVENTS), 32'h0, BUS_BAD_ADDRESS);
      write_expect(channel_address(4, REG_CH_DROPS), 32'h0, BUS_BAD_ADDRESS);
    end
    read_expect(REG_ID, DEVICE_ID, BUS_OK);
    running = 1'b0;
    end_test();
  endtask

  task automatic test_bad_addresses();
    logic [15:0] unmapped [20];
    begin_test("bad_address");
    unmapped = '{16'h0028, 16'h0030, 16'h00FC, 16'h010C, 16'h0110, 16'h014C, 16'h0180, 16'h01FC,
                 16'h022C, 16'h05EC, 16'h0614, 16'h063C, 16'h0680, 16'h0714, 16'h07FC, 16'h081C,
                 16'h08FC, 16'h0908, 16'h0A00, 16'hFFFC};
    for (int i = 0; i < 20; i++) begin
      read_expect(unmapped[i], 32'h0, BUS_BAD_ADDRESS);
      write_expect(unmapped[i], 32'hFFFF_FFFF, BUS_BAD_ADDRESS);
    end
    read_expect(REG_CONTROL, 32'h0, BUS_OK);
    read_expect(REG_COINC_MODE, 32'h1, BUS_OK);
    end_test();
  endtask

  task automatic test_time_latch();
    logic [31:0] low;
    logic [31:0] high;
    logic [7:0]  status;
    begin_test("time_lo_latches_time_hi");
    time_now = 48'h1234_89AB_CDEF;
    @(posedge clk);
    read_expect(REG_TIME_LO, 32'h89AB_CDEF, BUS_OK);
    time_now = 48'h5678_0000_0001;
    repeat (3) @(posedge clk);
    read_expect(REG_TIME_HI, 32'h1234, BUS_OK);
    read_expect(REG_TIME_HI, 32'h1234, BUS_OK);
    read_expect(REG_TIME_LO, 32'h0000_0001, BUS_OK);
    read_expect(REG_TIME_HI, 32'h5678, BUS_OK);

    // a running time base: the pair is one sample of it
    counting = 1'b1;
    fork
      begin
        time_now = 48'h0003_FFFF_FFF0;
        while (counting) begin
          @(posedge clk);
          time_now <= time_now + 48'd1;
        end
      end
      begin
        for (int i = 0; i < 12; i++) begin
          logic [47:0] earliest;
          logic [47:0] latest;
          logic [47:0] seen;
          earliest = time_now;
          access(1'b0, REG_TIME_LO, '0, low, status);
          access(1'b0, REG_TIME_HI, '0, high, status);
          latest = time_now;
          seen = {high[15:0], low};
          if (high[31:16] != 0 || seen < earliest || seen > latest)
            error($sformatf("TIME pair %h outside %h to %h", seen, earliest, latest));
        end
        counting = 1'b0;
      end
    join
    end_test();
  endtask

  task automatic test_busy_while_running();
    begin_test("settings_refused_while_running");
    write_expect(REG_CONTROL, 32'h0000_2A01, BUS_OK);
    if (!run || mapping_mode || run_number != 8'h2A)
      error("CONTROL write did not start a list-mode run");
    for (int c = 0; c < CHANNELS; c += 15)
      for (int i = 0; i < 11; i++) begin
        write_expect(channel_address(c, SETTING_OFFSETS[i]), ~SETTING_RESET[i], BUS_BUSY);
        read_expect(channel_address(c, SETTING_OFFSETS[i]), SETTING_RESET[i], BUS_OK);
        if (cfg_field(channel_cfg[c], SETTING_OFFSETS[i]) !== SETTING_RESET[i])
          error($sformatf("refused write changed channel_cfg[%0d] offset %h", c, SETTING_OFFSETS[i]));
      end
    write_expect(REG_COINC_MODE, 32'd2, BUS_BUSY);
    write_expect(REG_COINC_WINDOW, 32'd900, BUS_BUSY);
    write_expect(REG_CELL_MAP, 32'h0, BUS_BUSY);
    write_expect(REG_CELL_MAP + 16'd60, 32'h0, BUS_BUSY);
    write_expect(REG_RING_SIZE, 32'd18, BUS_BUSY);
    read_expect(REG_COINC_MODE, 32'd1, BUS_OK);
    read_expect(REG_COINC_WINDOW, 32'd64, BUS_OK);
    read_expect(REG_CELL_MAP, 32'(cell_default(0)), BUS_OK);
    read_expect(REG_CELL_MAP + 16'd60, 32'(cell_default(15)), BUS_OK);
    read_expect(REG_RING_SIZE, 32'd25, BUS_OK);
    if (coinc_cfg.mode !== 2'd1 || coinc_cfg.window !== 11'd64 || cell_map[0] !== cell_default(0) ||
        cell_map[15] !== cell_default(15))
      error("a refused write changed the coincidence outputs");

    // the mode cannot change during a run, the run number can
    write_expect(REG_CONTROL, 32'h0000_2A03, BUS_BUSY);
    if (mapping_mode)
      error("mode changed during a run with CONTROL run set");
    write_expect(REG_CONTROL, 32'h0000_2A01, BUS_OK);
    running = 1'b1;
    write_expect(REG_CONTROL, 32'h0000_2A03, BUS_BUSY);
    if (mapping_mode)
      error("mode changed during a run with STATUS running set");
    running = 1'b0;
    write_expect(REG_CONTROL, 32'h0000_4401, BUS_OK);
    read_expect(REG_CONTROL, 32'h0000_4401, BUS_OK);
    if (!run)
      error("run dropped");

    // other registers stay writable
    write_expect(REG_GATE_CONTROL, 32'h1, BUS_OK);
    write_expect(REG_GATE_CONTROL, 32'h0, BUS_OK);
    write_expect(REG_PIXEL_CONTROL, 32'h1, BUS_OK);
    write_expect(REG_PIXEL_CONTROL, 32'h0, BUS_OK);

    // stop: running stays high until the STOP marker has left, settings still refused
    running = 1'b1;
    write_expect(REG_CONTROL, 32'h0000_4400, BUS_OK);
    if (run)
      error("run still set after a stop");
    write_expect(channel_address(7, REG_CH_GAIN), 32'd100, BUS_BUSY);
    write_expect(REG_COINC_WINDOW, 32'd100, BUS_BUSY);
    write_expect(REG_CELL_MAP + 16'd8, 32'h0, BUS_BUSY);
    write_expect(REG_RING_SIZE, 32'd17, BUS_BUSY);
    running = 1'b0;
    @(posedge clk);
    write_expect(channel_address(7, REG_CH_GAIN), 32'd100, BUS_OK);
    read_expect(channel_address(7, REG_CH_GAIN), 32'd100, BUS_OK);
    write_expect(channel_address(7, REG_CH_GAIN), 32'd16384, BUS_OK);
    write_expect(REG_CONTROL, 32'h0000_4402, BUS_OK);
    if (!mapping_mode || run)
      error("mode did not change while stopped");
    write_expect(REG_CONTROL, 32'h0, BUS_OK);
    end_test();
  endtask

  task automatic test_self_clearing();
    int advances;
    int trains;
    begin_test("self_clearing_bits");
    advances = 0;
    trains = 0;
    adc_status[0] = 32'h0000_0001;
    adc_status[1] = 32'h0000_0001;
    watching = 1'b1;
    fork
      begin
        while (watching) begin
          @(posedge clk);
          #1;
          if (software_advance)
            advances++;
          if (adc_train[0])
            trains++;
        end
      end
      begin
        write_expect(REG_PIXEL_CONTROL, 32'h3, BUS_OK);
        read_expect(REG_PIXEL_CONTROL, 32'h1, BUS_OK);
        if (!external_advance_enable)
          error("external advance enable not set");
        write_expect(adc_address(0, REG_ADC_CONTROL), 32'h3, BUS_OK);
        read_expect(adc_address(0, REG_ADC_CONTROL), 32'h2, BUS_OK);
        if (adc_auto_retrain !== 2'b01)
          error($sformatf("adc_auto_retrain %b", adc_auto_retrain));
        repeat (10) @(posedge clk);
        watching = 1'b0;
      end
    join
    if (advances != 1)
      error($sformatf("software advance pulsed %0d cycles", advances));
    if (trains != 1)
      error($sformatf("adc train pulsed %0d cycles", trains));
    write_expect(REG_PIXEL_CONTROL, 32'h0, BUS_OK);
    write_expect(adc_address(0, REG_ADC_CONTROL), 32'h0, BUS_OK);
    end_test();
  endtask

  // back-to-back requests, and a master that drops bus_req in the cycle of bus_ack
  task automatic test_one_request_per_ack();
    logic [31:0] value;
    logic [7:0]  status;
    int start_requests;
    int start_acks;
    begin_test("one_request_per_ack");
    start_requests = requests;
    start_acks = acks;
    for (int i = 0; i < 20; i++) begin
      access(1'b1, REG_COINC_WINDOW, 32'(100 + i), value, status);
      access(1'b0, REG_COINC_WINDOW, '0, value, status);
      if (value != 32'(100 + i) || status != BUS_OK)
        error($sformatf("read after write %0d gave %0d", 100 + i, value));
    end
    repeat (4) @(posedge clk);
    if (acks - start_acks != requests - start_requests)
      error($sformatf("%0d acks for %0d requests", acks - start_acks, requests - start_requests));

    start_acks = acks;
    for (int i = 0; i < 10; i++) begin
      int waited = 0;
      @(negedge clk);
      bus_req <= 1'b1;
      bus_we <= 1'b1;
      bus_addr <= REG_COINC_WINDOW;
      bus_wdata <= 32'(200 + i);
      do begin
        @(posedge clk);
        #1;
        waited++;
      end while (!bus_ack && waited < 200);
      bus_req <= 1'b0;
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (acks - start_acks != 10)
      error($sformatf("%0d acks for 10 requests dropped in their ack cycle", acks - start_acks));
    read_expect(REG_COINC_WINDOW, 32'd209, BUS_OK);
    write_expect(REG_COINC_WINDOW, 32'd64, BUS_OK);
    end_test();
  endtask

  task automatic test_sdram_reset();
    logic [31:0] value;
    logic [7:0]  status;
    begin_test("sdram_domain_in_reset");
    write_expect(REG_RING_SIZE, 32'd21, BUS_OK);
    write_expect(REG_RESEND_TIMEOUT, 32'd777, BUS_OK);
    sdram_ready = 1'b1;
    ring_fill = 32'h0001_2340;
    #30us;
    read_expect(REG_RING_STATUS, 32'd1, BUS_OK);
    read_expect(REG_RING_FILL, 32'h0001_2340, BUS_OK);
    read_expect(REG_STATUS, 32'h18, BUS_OK);

    // mid-traffic: the reset rises while a request is waiting
    fork
      access(1'b0, REG_RING_FILL, '0, value, status);
      begin
        @(posedge clk_sdram);
        rst_sdram <= 1'b1;
        sdram_ready <= 1'b0;
        ring_fill <= 32'd0;
      end
    join
    if (status != BUS_IN_RESET && !(status == BUS_OK && value == 32'h0001_2340))
      error($sformatf("RING_FILL as the reset rises: status %0d value %h", status, value));
    repeat (4) @(posedge clk);
    read_expect(REG_RING_SIZE, 32'd0, BUS_IN_RESET);
    write_expect(REG_RING_SIZE, 32'd19, BUS_IN_RESET);
    read_expect(REG_RING_STATUS, 32'd0, BUS_IN_RESET);
    read_expect(REG_RING_FILL, 32'd0, BUS_IN_RESET);
    read_expect(REG_RESEND_TIMEOUT, 32'd0, BUS_IN_RESET);
    write_expect(REG_RESEND_TIMEOUT, 32'd5, BUS_IN_RESET);
    read_expect(REG_DROPPED_EVENTS, 32'h4444_0004, BUS_OK);
    read_expect(REG_ID, DEVICE_ID, BUS_OK);

    // first cycle after the release: status 2, or the held setting
    @(posedge clk_sdram);
    rst_sdram <= 1'b0;
    access(1'b0, REG_RING_SIZE, '0, value, status);
    if (status != BUS_IN_RESET && !(status == BUS_OK && value == 21))
      error($sformatf("RING_SIZE just after the sdram reset: status %0d value %0d", status, value));
    #5us;
    if (ring_size_log2 !== 5'd21 || resend_timeout_us !== 32'd777)
      error($sformatf("settings not sent again after the sdram reset: %0d %0d", ring_size_log2, resend_timeout_us));
    read_expect(REG_RING_SIZE, 32'd21, BUS_OK);
    read_expect(REG_RESEND_TIMEOUT, 32'd777, BUS_OK);
    sdram_ready = 1'b1;
    ring_fill = 32'h40;
    #30us;
    read_expect(REG_RING_STATUS, 32'd1, BUS_OK);
    read_expect(REG_RING_FILL, 32'h40, BUS_OK);
    write_expect(REG_RING_SIZE, 32'd25, BUS_OK);
    write_expect(REG_RESEND_TIMEOUT, 32'd10000, BUS_OK);
    end_test();
  endtask

  task automatic test_eth_reset();
    logic [31:0] value;
    logic [7:0]  status;
    begin_test("eth_domain_in_reset");
    eth_in_reset = 1'b1;
    repeat (4) @(posedge clk);
    read_expect(REG_NET_MAC_HI, 32'h0, BUS_IN_RESET);
    write_expect(REG_NET_MAC_HI, 32'h0BAD, BUS_IN_RESET);
    write_expect(REG_NET_MAC_LO, 32'h0BAD, BUS_IN_RESET);
    write_expect(REG_NET_IP, 32'h0BAD, BUS_IN_RESET);
    write_expect(REG_STREAM_PORT, 32'h0BAD, BUS_IN_RESET);
    read_expect(REG_PACKETS_SENT, 32'h0, BUS_IN_RESET);
    read_expect(REG_ID, DEVICE_ID, BUS_OK);
    if (mac_address !== 48'h1234_5566_7788 || ip_address !== 32'h0A00_0002 || stream_port !== 16'h9000)
      error("network settings changed by refused writes");
    @(posedge clk);
    eth_in_reset <= 1'b0;
    access(1'b0, REG_NET_MAC_HI, '0, value, status);
    if (status != BUS_IN_RESET && !(status == BUS_OK && value == 32'h1234))
      error($sformatf("NET_MAC_HI just after the reset: status %0d value %h", status, value));
    repeat (4) @(posedge clk);
    read_expect(REG_NET_MAC_HI, 32'h1234, BUS_OK);
    read_expect(REG_NET_IP, 32'h0A00_0002, BUS_OK);
    end_test();
  endtask

  task automatic test_adc_reset();
    logic [31:0] value;
    logic [7:0]  status;
    int trains;
    begin_test("adc_core_in_reset");
    adc_status[1] = 32'h0000_0000;
    trains = 0;
    watching = 1'b1;
    fork
      begin
        while (watching) begin
          @(posedge clk);
          #1;
          if (adc_train[1])
            trains++;
        end
      end
      begin
        write_expect(adc_address(1, REG_ADC_CONTROL), 32'h1, BUS_IN_RESET);
        read_expect(adc_address(1, REG_ADC_STATUS), 32'h0, BUS_OK);
        repeat (10) @(posedge clk);
        watching = 1'b0;
      end
    join
    if (trains != 0)
      error("train pulsed during the adc reset");

    // first access after the core leaves reset
    watching = 1'b1;
    fork
      begin
        while (watching) begin
          @(posedge clk);
          #1;
          if (adc_train[1])
            trains++;
        end
      end
      begin
        @(negedge clk);
        adc_status[1] = 32'h0000_0001;
        write_expect(adc_address(1, REG_ADC_CONTROL), 32'h1, BUS_OK);
        repeat (10) @(posedge clk);
        watching = 1'b0;
      end
    join
    if (trains != 1)
      error($sformatf("train pulsed %0d cycles after the adc reset", trains));
    end_test();
  endtask

  // spi transfer on the pins of adc a
  task automatic adc_transfer(input int a, input logic [23:0] word);
    logic [31:0] value;
    logic [7:0]  status;
    int waited;
    slave_contention = 0;
    slave_early_release = 0;
    slave_cs_errors = 0;
    write_expect(adc_address(a, REG_ADC_SPI), 32'hFF00_0000 | 32'(word), BUS_OK);
    access(1'b0, adc_address(a, REG_ADC_SPI), '0, value, status);
    if (!value[31])
      error("ADC_SPI busy bit low during a transfer");
    write_expect(adc_address(a, REG_ADC_SPI), 32'h0012_3456, BUS_BUSY);
    waited = 0;
    do begin
      access(1'b0, adc_address(a, REG_ADC_SPI), '0, value, status);
      waited++;
    end while (value[31] && waited < 500);
    if (value[31])
      error("transfer never ends");
    if (slave_bits[a] != 24)
      error($sformatf("%0d clock pulses, expected 24", slave_bits[a]));
    if (slave_seen[a][23:8] !== word[23:8])
      error($sformatf("instruction %h on the pins, expected %h", slave_seen[a][23:8], word[23:8]));
    if (!word[23] && slave_seen[a][7:0] !== word[7:0])
      error($sformatf("data %h on the pins, expected %h", slave_seen[a][7:0], word[7:0]));
    if (word[23] && value[7:0] !== slave_byte[a])
      error($sformatf("read data %h, expected %h", value[7:0], slave_byte[a]));
    if (slave_contention != 0)
      error($sformatf("master drives the data line while the adc does (%0d cycles)", slave_contention));
    if (slave_early_release != 0)
      error("master released the data line before the last instruction bit");
    if (slave_cs_errors != 0)
      error("sclk high at a chip select edge");
    if (slave_period_min[a] < 199.0 || slave_period_max[a] > 201.0)
      error($sformatf("sclk period %0.1f to %0.1f ns, expected 200", slave_period_min[a], slave_period_max[a]));
    if (adc_csn[1 - a] !== 1'b1 || slave_bits[1 - a] != 0)
      error("the other adc saw the transfer");
  endtask

  task automatic test_adc_spi();
    begin_test("adc_spi_pins");
    slave_bits = '{0, 0};
    adc_transfer(0, 24'h0A_14A5);
    adc_transfer(0, 24'h80_0100);
    slave_bits[0] = 0;
    adc_transfer(1, 24'h85_5A00);
    adc_transfer(1, 24'h33_CC0F);
    end_test();
  endtask

  task automatic test_flash_spi();
    logic [31:0] value;
    logic [7:0]  status;
    int waited;
    begin_test("flash_spi_pins");
    flash_period_min = 1.0e9;
    flash_period_max = 0.0;
    write_expect(REG_FLASH_CONTROL, 32'h1, BUS_OK);
    for (int i = 0; i < 2; i++) begin
      logic [7:0] sent;
      sent = i == 0 ? 8'h9F : 8'h5A;
      flash_reply = i == 0 ? 8'hA3 : 8'h3C;
      write_expect(REG_FLASH_DATA, 32'hFFFF_FF00 | 32'(sent), BUS_OK);
      write_expect(REG_FLASH_DATA, 32'h0000_0011, BUS_BUSY);
      waited = 0;
      do begin
        access(1'b0, REG_FLASH_DATA, '0, value, status);
        waited++;
      end while (value[31] && waited < 200);
      if (value[31])
        error("flash byte never ends");
      if (flash_seen !== sent)
        error($sformatf("flash byte %h on the pins, expected %h", flash_seen, sent));
      if (value[7:0] !== flash_reply)
        error($sformatf("FLASH_DATA reads %h, expected %h", value[7:0], flash_reply));
      if (value[30:8] != 0)
        error("FLASH_DATA unused bits set");
      if (flash_csn !== 1'b0)
        error("chip select released between bytes");
    end
    if (flash_bits != 16)
      error($sformatf("%0d flash clock pulses, expected 16", flash_bits));
    if (flash_period_min < 99.0 || flash_period_max > 101.0)
      error($sformatf("flash sclk period %0.1f to %0.1f ns, expected 100", flash_period_min, flash_period_max));
    write_expect(REG_FLASH_CONTROL, 32'h0, BUS_OK);
    if (flash_csn !== 1'b1)
      error("chip select held after FLASH_CONTROL cleared");
    end_test();
  endtask

  // proc reset with a request waiting: no ack during the reset, then
  // exactly one in the first cycles after it, on cleared settings
  task automatic test_proc_reset();
    int waited;
    begin_test("proc_reset_mid_request");
    write_expect(REG_COINC_WINDOW, 32'd500, BUS_OK);
    write_expect(REG_CONTROL, 32'h0000_0102, BUS_OK);
    write_expect(REG_NET_IP, 32'h0102_0304, BUS_OK);
    acks_in_reset = 0;
    @(posedge clk);
    #1;
    rst <= 1'b1;
    bus_req <= 1'b1;
    bus_we <= 1'b0;
    bus_addr <= REG_COINC_WINDOW;
    repeat (10) @(posedge clk);
    #1;
    rst <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (!bus_ack && waited < 100);
    if (!bus_ack || bus_err !== BUS_OK || bus_rdata !== 32'd64)
      error($sformatf("request after the reset: ack %0d status %0d data %0d", bus_ack, bus_err, bus_rdata));
    @(posedge clk);
    #1;
    if (bus_ack)
      error("second ack after the reset");
    bus_req <= 1'b0;
    if (acks_in_reset != 0)
      error($sformatf("%0d acks while rst was high", acks_in_reset));
    read_expect(REG_CONTROL, 32'h0, BUS_OK);
    read_expect(REG_NET_IP, 32'hC0A8_010A, BUS_OK);
    if (mapping_mode || coinc_cfg.window !== 11'd64)
      error("settings not cleared by the proc reset");
    end_test();
  endtask

  initial begin
    if ($test$plusargs("expect-wrong"))
      expect_wrong = 1'b1;
    adc_status[0] = 32'h0000_0001;
    adc_status[1] = 32'h0000_0001;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_input[c] = '0;
      channel_live[c] = '0;
      channel_events[c] = '0;
      channel_drops[c] = '0;
    end
    repeat (5) @(posedge clk);
    #1;
    rst <= 1'b0;
    rst_sdram <= 1'b0;
    repeat (200) @(posedge clk);
    #1;

    test_reset_values();
    test_read_write_fields();
    test_read_only();
    test_bad_addresses();
    test_time_latch();
    test_busy_while_running();
    test_self_clearing();
    test_one_request_per_ack();
    test_sdram_reset();
    test_eth_reset();
    test_adc_reset();
    test_adc_spi();
    test_flash_spi();
    test_proc_reset();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
