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
  settings_write_t settings_write;
  logic [1:0]  counter_select;
  coinc_cfg_t  coinc_cfg;
  cell_t       cell_map [CHANNELS];
  roi_write_t  roi_write;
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
  logic [31:0] lost_latches = '0;
  logic [31:0] channel_counter [CHANNELS];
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
  logic [31:0] timeout_resends = '0;
  logic [31:0] rx_drops = '0;
  logic        link_up = 1'b0;
  logic        eth_in_reset = 1'b0;
  logic        register_command = 1'b0;
  logic        rx_delay_loadn;
  logic        rx_delay_move;
  logic        rx_delay_direction;
  logic        flash_miso;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_oe;
  logic        mdio_in;

  reg_file dut (.*);

  mdio_phy #(.ADDRESS(5'd1)) phy (.mdc(mdc), .station_oe(mdio_oe), .station_out(mdio_out), .mdio(mdio_in));

  // channel settings as the slices hold them
  channel_cfg_t channel_cfg [CHANNELS];
  logic         rst_local [CHANNELS];
  logic [47:0]  input_count [CHANNELS];
  logic [47:0]  live_count [CHANNELS];
  logic [31:0]  event_count [CHANNELS];
  logic [31:0]  drop_count [CHANNELS];
  int unsigned  tick = 0;

  always @(posedge clk)
    tick <= tick + 1;

  // each counter word carries its channel in [31:28] and its counter in [27:26], so a
  // wrong selection can never match, and the rest follows the cycle count
  function automatic logic [31:0] counter_value(input int channel, input int counter,
                                                input int unsigned cycle);
    logic [25:0] scramble;
    scramble = 26'((channel * 4 + counter + 1) * 32'h0093_5A6B);
    return {4'(channel), 2'(counter), 26'(cycle) ^ scramble};
  endfunction

  always_ff @(posedge clk)
    for (int c = 0; c < CHANNELS; c++)
      rst_local[c] <= rst;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [31:0] input_low;
    logic [31:0] live_low;
    assign input_low = counter_value(c, 0, tick);
    assign live_low = counter_value(c, 1, tick);
    assign input_count[c] = {~input_low[15:0], input_low};
    assign live_count[c] = {~live_low[15:0], live_low};
    assign event_count[c] = counter_value(c, 2, tick);
    assign drop_count[c] = counter_value(c, 3, tick);

    channel_settings #(.CHANNEL(c)) settings (
      .clk(clk),
      .rst(rst_local[c]),
      .settings_write(settings_write),
      .cfg(channel_cfg[c]),
      .counter_select(counter_select),
      .input_count(input_count[c]),
      .live_count(live_count[c]),
      .event_count(event_count[c]),
      .drop_count(drop_count[c]),
      .counter_word(channel_counter[c])
    );
  end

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
  // through the cycle of bus_ack, and the next may start in the cycle after.
  // A fast master drops the request in the cycle of bus_ack instead.
  int requests = 0;
  int acks = 0;
  int acks_in_reset = 0;
  bit fast_master = 1'b0;
  int unsigned request_tick;
  int unsigned ack_tick;

  // settings the manual expects, and writes the register file accepted
  channel_cfg_t expected_cfg [CHANNELS];
  int accepted_writes = 0;
  int unsigned counter_latency_min = '1;
  int unsigned counter_latency_max = 0;
  int pulses = 0;
  int monitor_errors = 0;
  int monitor_cycles = 0;
  bit monitoring = 1'b0;

  always @(posedge clk) begin
    if (bus_ack)
      acks++;
    if (bus_ack && rst)
      acks_in_reset++;
  end

  // cycles from the request to bus_ack as the specification gives them
  function automatic int unsigned expected_latency(input bit we, input logic [15:0] address,
                                                   input logic [7:0] status);
    bit in_channels;
    in_channels = address >= REG_CH_BASE && address < REG_CH_BASE + 16'(CHANNELS) * REG_CH_STRIDE;
    if (!we && status === BUS_OK && address[15:9] == REG_ROI[15:9])
      return 4;
    if (we || status !== BUS_OK || !in_channels)
      return 3;
    return address[5:0] >= REG_CH_INPUT[5:0] ? 6 : 4;
  endfunction

  // with after_reset set, rst falls in the same half cycle as the request rises,
  // so the request is seen in the first cycle after the reset
  task automatic access_core(input bit we, input logic [15:0] address, input logic [31:0] data,
                             input bit after_reset, output logic [31:0] read_data, output logic [7:0] status);
    int waited = 0;
    @(negedge clk);
    if (after_reset)
      rst <= 1'b0;
    bus_req <= 1'b1;
    bus_we <= we;
    bus_addr <= address;
    bus_wdata <= data;
    request_tick = tick;
    requests++;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (!bus_ack && waited < 2000);
    if (!bus_ack)
      error($sformatf("no bus_ack for address %h", address));
    ack_tick = tick;
    read_data = bus_rdata;
    status = bus_err;
    if (bus_ack && ack_tick - request_tick != expected_latency(we, address, status))
      error($sformatf("%s of %h acknowledged after %0d cycles, expected %0d", we ? "write" : "read", address,
                      ack_tick - request_tick, expected_latency(we, address, status)));
    if (fast_master)
      bus_req <= 1'b0;
    @(posedge clk);
    #1;
    if (bus_ack)
      error($sformatf("second bus_ack for address %h", address));
    bus_req <= 1'b0;
  endtask

  task automatic access(input bit we, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [7:0] status);
    access_core(we, address, data, 1'b0, read_data, status);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [7:0] want);
    logic [31:0] value;
    logic [7:0]  status;
    access(1'b1, address, data, value, status);
    if (status !== want)
      error($sformatf("write %h to %h: status %0d, expected %0d", data, address, status, want));
    if (value !== 32'd0)
      error($sformatf("write to %h: bus_rdata %h, expected 0", address, value));
    note_write(address, data, status);
    check_cfg($sformatf("after a write to %h", address));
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

  // channel settings after reset, field by field from the manual
  localparam channel_cfg_t MANUAL_DEFAULT = '{enable: 1'b0, fast_k: 5'd4, fast_m: 4'd2,
    fast_thresh: 16'd400, arm_level: 16'd75, slow_k: 8'd40, slow_m: 8'd10, peak_delay: 10'd45,
    pileup_len: 10'd50, reset_thresh: 14'd4000, inhibit_len: 12'd200, bl_shift: 4'd6,
    energy_shift: 4'd5, gain: 16'd16384, offset: 16'd0};

  localparam logic [15:0] COUNTER_OFFSETS [4] = '{REG_CH_INPUT, REG_CH_LIVE, REG_CH_EVENTS, REG_CH_DROPS};

  function automatic string counter_name(input int counter);
    case (counter)
      0:       return "CH_INPUT";
      1:       return "CH_LIVE";
      2:       return "CH_EVENTS";
      default: return "CH_DROPS";
    endcase
  endfunction

  function automatic bit is_setting(input logic [15:0] address);
    return address >= REG_CH_BASE && address < REG_CH_BASE + 16'(CHANNELS) * REG_CH_STRIDE &&
           address[5:0] <= REG_CH_OFFSET[5:0] && address[1:0] == 2'b00;
  endfunction

  function automatic int channel_of(input logic [15:0] address);
    return int'((address - REG_CH_BASE) / REG_CH_STRIDE);
  endfunction

  // a write as the register map places its fields
  function automatic channel_cfg_t apply_setting(input channel_cfg_t cfg, input logic [15:0] offset,
                                                 input logic [31:0] data);
    channel_cfg_t result;
    result = cfg;
    case (offset)
      REG_CH_CONTROL:  result.enable = data[0];
      REG_CH_FAST: begin
        result.fast_k = data[4:0];
        result.fast_m = data[11:8];
      end
      REG_CH_THRESH: begin
        result.fast_thresh = data[15:0];
        result.arm_level = data[31:16];
      end
      REG_CH_SLOW: begin
        result.slow_k = data[7:0];
        result.slow_m = data[15:8];
      end
      REG_CH_PEAK:     result.peak_delay = data[9:0];
      REG_CH_PILEUP:   result.pileup_len = data[9:0];
      REG_CH_RESET: begin
        result.reset_thresh = data[13:0];
        result.inhibit_len = data[27:16];
      end
      REG_CH_BASELINE: result.bl_shift = data[3:0];
      REG_CH_ENERGY:   result.energy_shift = data[3:0];
      REG_CH_GAIN:     result.gain = data[15:0];
      REG_CH_OFFSET:   result.offset = data[15:0];
      default: ;
    endcase
    return result;
  endfunction

  function automatic void note_write(input logic [15:0] address, input logic [31:0] data,
                                     input logic [7:0] status);
    if (is_setting(address) && status === BUS_OK) begin
      expected_cfg[channel_of(address)] = apply_setting(expected_cfg[channel_of(address)],
                                                        {10'd0, address[5:0]}, data);
      accepted_writes++;
    end
  endfunction

  function automatic void reset_model();
    for (int c = 0; c < CHANNELS; c++)
      expected_cfg[c] = MANUAL_DEFAULT;
  endfunction

  function automatic void check_cfg(input string context_text);
    for (int c = 0; c < CHANNELS; c++)
      if (channel_cfg[c] !== expected_cfg[c])
        for (int i = 0; i < 11; i++)
          if (cfg_field(channel_cfg[c], SETTING_OFFSETS[i]) !==
              cfg_field(expected_cfg[c], SETTING_OFFSETS[i]))
            error($sformatf("%s: channel %0d cfg word %h is %h, expected %h", context_text, c,
                            SETTING_OFFSETS[i], cfg_field(channel_cfg[c], SETTING_OFFSETS[i]),
                            cfg_field(expected_cfg[c], SETTING_OFFSETS[i])));
  endfunction

  function automatic logic [31:0] random_data();
    case ($urandom_range(7))
      0:       return 32'hFFFF_FFFF;
      1:       return 32'h0;
      default: return $urandom;
    endcase
  endfunction

  // a counter read must return a value that the counter held between bus_req and bus_ack
  task automatic counter_expect(input int c, input int counter, input bit after_reset = 1'b0);
    logic [31:0] value;
    logic [7:0]  status;
    bit          found;
    access_core(1'b0, channel_address(c, COUNTER_OFFSETS[counter]), '0, after_reset, value, status);
    if (status !== BUS_OK) begin
      error($sformatf("channel %0d %s: status %0d", c, counter_name(counter), status));
      return;
    end
    found = 1'b0;
    for (int unsigned n = request_tick; n < ack_tick; n++)
      if (value === counter_value(c, counter, n))
        found = 1'b1;
    if (!found)
      error($sformatf("channel %0d %s read %h (a word of channel %0d %s), not held in cycles %0d to %0d", c,
                      counter_name(counter), value, value[31:28], counter_name(int'(value[27:26])), request_tick,
                      ack_tick - 1));
    if (ack_tick - request_tick < counter_latency_min)
      counter_latency_min = ack_tick - request_tick;
    if (ack_tick - request_tick > counter_latency_max)
      counter_latency_max = ack_tick - request_tick;
  endtask

  task automatic read_all_settings(input string context_text);
    logic [31:0] value;
    logic [7:0]  status;
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 11; i++) begin
        access(1'b0, channel_address(c, SETTING_OFFSETS[i]), '0, value, status);
        if (status !== BUS_OK || value !== cfg_field(expected_cfg[c], SETTING_OFFSETS[i]))
          error($sformatf("%s: channel %0d %h reads %h status %0d, expected %h", context_text, c,
                          SETTING_OFFSETS[i], value, status, cfg_field(expected_cfg[c], SETTING_OFFSETS[i])));
      end
  endtask

  // settings_write against the bus, and every cfg against its own model, in every cycle
  channel_cfg_t monitor_cfg [CHANNELS];

  function automatic void monitor_error(input string text);
    monitor_errors++;
    error(text);
  endfunction

  always @(posedge clk) begin
    if (settings_write.valid === 1'b1)
      pulses++;

    if (monitoring) begin
      monitor_cycles++;
      if (settings_write.valid !== 1'b0 && settings_write.valid !== 1'b1)
        monitor_error("settings_write.valid unknown");
      if (settings_write.valid === 1'b1) begin
        if (bus_ack !== 1'b1 || bus_we !== 1'b1 || bus_err !== BUS_OK || !is_setting(bus_addr))
          monitor_error($sformatf("settings_write pulse without an accepted write (ack %b, we %b, status %0d, %h)",
                                  bus_ack, bus_we, bus_err, bus_addr));
        else if (int'(settings_write.channel) != channel_of(bus_addr) || settings_write.word !== bus_addr[5:2] ||
                 settings_write.data !== bus_wdata)
          monitor_error($sformatf("settings_write channel %0d word %0d data %h for a write of %h to %h",
                                  settings_write.channel, settings_write.word, settings_write.data, bus_wdata,
                                  bus_addr));
      end else if (bus_ack === 1'b1 && bus_we === 1'b1 && bus_err === BUS_OK && is_setting(bus_addr))
        monitor_error($sformatf("write of %h to %h accepted without a settings_write pulse", bus_wdata,
                                bus_addr));

      // a wrong cfg is reported once, then followed
      for (int c = 0; c < CHANNELS; c++)
        if (rst_local[c] !== 1'b1 && channel_cfg[c] !== monitor_cfg[c]) begin
          monitor_error($sformatf("channel %0d cfg %h, expected %h in cycle %0d", c, channel_cfg[c],
                                  monitor_cfg[c], tick));
          monitor_cfg[c] = channel_cfg[c];
        end
    end

    for (int c = 0; c < CHANNELS; c++)
      if (rst_local[c] !== 1'b0)
        monitor_cfg[c] = MANUAL_DEFAULT;
      else if (settings_write.valid === 1'b1 && int'(settings_write.channel) == c)
        monitor_cfg[c] = apply_setting(monitor_cfg[c], {10'd0, settings_write.word, 2'b00}, settings_write.data);
  end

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
    for (int c = 0; c < CHANNELS; c++)
      if (channel_cfg[c] !== MANUAL_DEFAULT)
        error($sformatf("channel_cfg[%0d] is %h, expected %h", c, channel_cfg[c], MANUAL_DEFAULT));
    if (CHANNEL_DEFAULT !== MANUAL_DEFAULT)
      error($sformatf("CHANNEL_DEFAULT is %h, expected %h", CHANNEL_DEFAULT, MANUAL_DEFAULT));
    begin
      channel_cfg_t from_words;
      from_words = '0;
      for (int i = 0; i < 11; i++)
        from_words = apply_setting(from_words, SETTING_OFFSETS[i], SETTING_RESET[i]);
      if (from_words !== MANUAL_DEFAULT)
        error("reset words of the register map disagree with the default fields");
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
    read_expect(REG_COINC_MODE, 32'h6, BUS_OK);
    if (!coinc_cfg.diagonal)
      error("coinc_cfg.diagonal does not follow the write");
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
    lost_latches = 32'h8888_0008;
    coinc_early = 32'h1111_0001;
    coinc_rejected = 32'h2222_0002;
    coinc_pileup = 32'h3333_0003;
    dropped_events = 32'h4444_0004;
    dropped_records = 32'h5555_0005;
    packets_sent = 32'h6666_0006;
    resends_seen = 32'h7777_0007;
    timeout_resends = 32'h9999_0009;
    rx_drops = 32'hAAAA_000A;
    link_up = 1'b1;
    adc_status[0] = 32'hFFAB_CDFF;
    adc_status[1] = 32'h0012_3403;
    repeat (2) @(posedge clk);
    read_expect(REG_PIXEL_NUMBER, 32'h1357_9BDF, BUS_OK);
    read_expect(REG_MERGED_ADVANCES, 32'h0000_0ACE, BUS_OK);
    read_expect(REG_LOST_LATCHES, 32'h8888_0008, BUS_OK);
    read_expect(REG_COINC_EARLY, 32'h1111_0001, BUS_OK);
    read_expect(REG_COINC_REJECTED, 32'h2222_0002, BUS_OK);
    read_expect(REG_COINC_PILEUP, 32'h3333_0003, BUS_OK);
    read_expect(REG_DROPPED_EVENTS, 32'h4444_0004, BUS_OK);
    read_expect(REG_DROPPED_RECORDS, 32'h5555_0005, BUS_OK);
    read_expect(REG_PACKETS_SENT, 32'h6666_0006, BUS_OK);
    read_expect(REG_RESENDS, 32'h7777_0007, BUS_OK);
    read_expect(REG_TIMEOUT_RESENDS, 32'h9999_0009, BUS_OK);
    read_expect(REG_RX_DROPS, 32'hAAAA_000A, BUS_OK);
    read_expect(adc_address(0, REG_ADC_STATUS), 32'h1FAB_CDFF, BUS_OK);
    read_expect(adc_address(1, REG_ADC_STATUS), 32'h0012_3403, BUS_OK);
    // running, A lanes valid (bit 2 of A's status), B not, sdram not ready, link up
    read_expect(REG_STATUS, 32'h13, BUS_OK);
    for (int c = 0; c < CHANNELS; c += 3)
      for (int k = 0; k < 4; k++)
        counter_expect(c, k);

    // writes to read-only registers are bad addresses
    begin
      logic [15:0] read_only [19];
      read_only = '{REG_ID, REG_VERSION, REG_STATUS, REG_TIME_LO, REG_TIME_HI, REG_PIXEL_NUMBER,
                    REG_MERGED_ADVANCES, REG_LOST_LATCHES, REG_COINC_EARLY, REG_COINC_REJECTED,
                    REG_COINC_PILEUP, REG_RING_STATUS, REG_RING_FILL, REG_DROPPED_EVENTS,
                    REG_DROPPED_RECORDS, REG_PACKETS_SENT, REG_RESENDS, REG_TIMEOUT_RESENDS,
                    REG_RX_DROPS};
      for (int i = 0; i < 19; i++)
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
    unmapped = '{16'h0034, 16'h0030, 16'h00FC, 16'h010C, 16'h0110, 16'h014C, 16'h0180, 16'h01FC,
                 16'h022C, 16'h05EC, 16'h0614, 16'h063C, 16'h0680, 16'h0714, 16'h07FC, 16'h0830,
                 16'h08FC, 16'h0918, 16'h0B00, 16'hFFFC};
    for (int i = 0; i < 20; i++) begin
      read_expect(unmapped[i], 32'h0, BUS_BAD_ADDRESS);
      write_expect(unmapped[i], 32'hFFFF_FFFF, BUS_BAD_ADDRESS);
    end
    read_expect(REG_CONTROL, 32'h0, BUS_OK);
    read_expect(REG_COINC_MODE, 32'h1, BUS_OK);
    end_test();
  endtask

  // the cell map decodes like every other block, whole words only
  task automatic test_unaligned();
    begin_test("unaligned_cell_map");
    read_expect(16'h0641, 32'h0, BUS_BAD_ADDRESS);
    write_expect(16'h0641, 32'h055, BUS_BAD_ADDRESS);
    read_expect(REG_CELL_MAP, 32'(cell_default(0)), BUS_OK);
    read_expect(16'h067E, 32'h0, BUS_BAD_ADDRESS);
    write_expect(16'h067E, 32'h1FF, BUS_BAD_ADDRESS);
    read_expect(REG_CELL_MAP + 16'd60, 32'(cell_default(15)), BUS_OK);
    for (int c = 0; c < CHANNELS; c++)
      if (cell_map[c] !== cell_default(c))
        error($sformatf("cell_map[%0d] is %h after unaligned writes", c, cell_map[c]));

    // aligned accesses still work
    write_expect(REG_CELL_MAP, 32'h0A5, BUS_OK);
    read_expect(REG_CELL_MAP, 32'h0A5, BUS_OK);
    if (cell_map[0] !== 9'h0A5)
      error($sformatf("cell_map[0] is %h after an aligned write", cell_map[0]));
    write_expect(REG_CELL_MAP, 32'(cell_default(0)), BUS_OK);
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

    // no new run until the STOP has left
    write_expect(REG_CONTROL, 32'h0000_4501, BUS_REFUSED);
    read_expect(REG_CONTROL, 32'h0000_4400, BUS_OK);
    if (run)
      error("a run started while running was still high");
    running = 1'b0;
    @(posedge clk);
    write_expect(REG_CONTROL, 32'h0000_4501, BUS_OK);
    if (!run || run_number != 8'h45)
      error("no run started once running fell");
    write_expect(REG_CONTROL, 32'h0000_4500, BUS_OK);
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
    read_expect(REG_TIMEOUT_RESENDS, 32'h0, BUS_IN_RESET);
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

  // one management frame, from the command write to busy low
  task automatic mdio_frame(input bit write, input logic [4:0] phy_address, input logic [4:0] register,
                            output logic [31:0] data, output realtime length);
    logic [31:0] value;
    logic [7:0]  status;
    realtime     started;
    int          waited;
    write_expect(REG_MDIO_COMMAND, 32'h8000_0000 | (32'(write) << 16) | (32'(phy_address) << 8) | 32'(register),
                 BUS_OK);
    started = $realtime;
    access(1'b0, REG_MDIO_COMMAND, '0, value, status);
    if (value !== (32'h8000_0000 | (32'(write) << 16) | (32'(phy_address) << 8) | 32'(register)))
      error($sformatf("MDIO_COMMAND reads %h during the frame", value));
    write_expect(REG_MDIO_COMMAND, 32'h0, BUS_BUSY);
    write_expect(REG_MDIO_DATA, 32'h1234, BUS_BUSY);
    waited = 0;
    do begin
      access(1'b0, REG_MDIO_DATA, '0, data, status);
      waited++;
    end while (data[31] && waited < 2000);
    length = $realtime - started;
    if (data[31])
      error("management frame never ends");
    if (data[29:16] != 0)
      error($sformatf("MDIO_DATA unused bits set: %h", data));
    if (mdc !== 1'b0 || mdio_oe !== 1'b0)
      error("mdc high or mdio driven after the frame");
  endtask

  task automatic test_mdio();
    logic [31:0] data;
    logic [7:0]  status;
    realtime     length;
    int          frames;
    begin_test("mdio_frames");
    read_expect(REG_MDIO_COMMAND, 32'h0, BUS_OK);
    read_expect(REG_MDIO_DATA, 32'h0, BUS_OK);
    if (mdc !== 1'b0 || mdio_oe !== 1'b0)
      error("mdc high or mdio driven after reset");

    // identity registers of the phy at address 1
    for (int r = 2; r <= 3; r++) begin
      mdio_frame(1'b0, 5'd1, 5'(r), data, length);
      if (data[15:0] !== phy.registers[r] || data[30])
        error($sformatf("read of phy register %0d gave %h, expected %h", r, data, phy.registers[r]));
      if (length < 32_000.0 || length > 33_500.0)
        error($sformatf("read frame took %0.0f ns, expected 32 us", length));
    end

    // write, then read back
    write_expect(REG_MDIO_DATA, 32'hFFFF_BEEF, BUS_OK);
    read_expect(REG_MDIO_DATA, 32'h0000_BEEF, BUS_OK);
    mdio_frame(1'b1, 5'd1, 5'd27, data, length);
    if (phy.registers[27] !== 16'hBEEF)
      error($sformatf("phy register 27 is %h after a write of BEEF", phy.registers[27]));
    if (data !== 32'h0000_BEEF)
      error($sformatf("MDIO_DATA reads %h after a write frame", data));
    write_expect(REG_MDIO_DATA, 32'h0, BUS_OK);
    mdio_frame(1'b0, 5'd1, 5'd27, data, length);
    if (data !== 32'h0000_BEEF)
      error($sformatf("read back of phy register 27 gave %h", data));

    // no phy at address 9
    mdio_frame(1'b0, 5'd9, 5'd2, data, length);
    if (data !== 32'h4000_FFFF)
      error($sformatf("read at an absent phy gave %h, expected 4000ffff", data));
    mdio_frame(1'b0, 5'd1, 5'd1, data, length);
    if (data[30] || data[15:0] !== phy.registers[1])
      error($sformatf("no response flag not cleared by the next read: %h", data));

    // start clear: fields stored, nothing sent
    frames = phy.frames_read + phy.frames_written;
    write_expect(REG_MDIO_COMMAND, 32'h7FFF_FFFF, BUS_OK);
    read_expect(REG_MDIO_COMMAND, 32'h0001_1F1F, BUS_OK);
    repeat (100) @(posedge clk);
    if (phy.frames_read + phy.frames_written != frames || mdc !== 1'b0)
      error("a command with start clear sent a frame");

    if (phy.frames_read != 5 || phy.frames_written != 1)
      error($sformatf("phy saw %0d reads and %0d writes, expected 5 and 1", phy.frames_read, phy.frames_written));
    if (phy.errors != 0)
      error($sformatf("%0d frame errors at the phy, last: %s", phy.errors, phy.last_error));
    if (phy.contention != 0)
      error("station and phy drove mdio together");
    if (phy.period_min < 499.0 || phy.high_min < 249.0 || phy.low_min < 249.0)
      error($sformatf("mdc period %0.1f, high %0.1f, low %0.1f ns, expected 500, 250, 250", phy.period_min,
                      phy.high_min, phy.low_min));
    if (phy.setup_min < 240.0 || phy.hold_min < 240.0)
      error($sformatf("mdio setup %0.1f ns, hold %0.1f ns around mdc", phy.setup_min, phy.hold_min));
    end_test();
  endtask

  // proc reset in the middle of a frame: the pins go idle, and a frame after it works
  task automatic test_mdio_reset();
    logic [31:0] data;
    realtime     length;
    int          reads;
    begin_test("mdio_proc_reset");
    write_expect(REG_MDIO_COMMAND, 32'h8000_0103, BUS_OK);
    #10us;
    @(negedge clk);
    rst <= 1'b1;
    running = 1'b0;
    reset_model();
    @(posedge clk);
    #1;
    if (mdc !== 1'b0 || mdio_oe !== 1'b0)
      error("mdc or mdio not idle during the proc reset");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst <= 1'b0;
    read_expect(REG_MDIO_DATA, 32'h0, BUS_OK);
    #15us;
    reads = phy.frames_read;
    mdio_frame(1'b0, 5'd1, 5'd3, data, length);
    if (data !== {16'd0, phy.registers[3]})
      error($sformatf("read after the proc reset gave %h", data));
    if (phy.frames_read != reads + 1)
      error("phy did not count the read after the proc reset");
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
    reset_model();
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
    check_cfg("after the proc reset");
    end_test();
  endtask

  // regions of interest as the spectrum unit receives them
  roi_t roi_seen [CHANNELS * ROIS];
  int   roi_writes = 0;

  always @(posedge clk)
    if (roi_write.valid === 1'b1) begin
      roi_seen[{roi_write.channel, roi_write.roi}] <= roi_write.bounds;
      roi_writes++;
    end

  function automatic logic [15:0] roi_address(input int c, input int r);
    return REG_ROI + 16'(ROI_CHANNEL_STRIDE * c + 4 * r);
  endfunction

  task automatic roi_check_copy(input string when);
    for (int e = 0; e < CHANNELS * ROIS; e++) begin
      logic [31:0] value;
      logic [7:0]  status;
      access(1'b0, roi_address(e / ROIS, e % ROIS), '0, value, status);
      if (status !== BUS_OK || value !== {5'd0, roi_seen[e].hi, 5'd0, roi_seen[e].lo})
        error($sformatf("%s: region %0d reads %h with status %0d, the spectrum unit holds %h", when, e, value,
                        status, roi_seen[e]));
    end
  endtask

  // defaults after reset reach the spectrum unit and the readback, writes are refused during a run, and
  // a region access right after a proc reset waits for the defaults
  task automatic test_regions();
    logic [31:0] value;
    logic [7:0]  status;
    int          waited;
    begin_test("regions_of_interest");
    for (int e = 0; e < CHANNELS * ROIS; e++)
      if (roi_seen[e] !== ROI_DEFAULT)
        error($sformatf("region %0d holds %h after reset", e, roi_seen[e]));
    read_expect(roi_address(0, 0), 32'h0000_07FF, BUS_OK);
    read_expect(roi_address(15, 7), 32'h0000_07FF, BUS_OK);

    write_expect(roi_address(3, 5), 32'hFFFF_FFFF, BUS_OK);
    read_expect(roi_address(3, 5), 32'h07FF_07FF, BUS_OK);
    write_expect(roi_address(15, 7), 32'h0123_0045, BUS_OK);
    write_expect(roi_address(0, 1), 32'h0000_0400, BUS_OK);
    for (int e = 0; e < 40; e++)
      write_expect(roi_address(e % CHANNELS, (3 * e) % ROIS), 32'(e * 37) << 16 | 32'(e * 11), BUS_OK);
    roi_check_copy("after writes");

    running = 1'b1;
    write_expect(roi_address(15, 7), 32'h0000_0001, BUS_BUSY);
    read_expect(roi_address(15, 7), 32'h0123_0045, BUS_OK);
    running = 1'b0;
    if (roi_seen[127] !== roi_t'({11'h123, 11'h045}))
      error("a write during the run reached the spectrum unit");
    read_expect(REG_ROI + 16'd2, 32'h0, BUS_BAD_ADDRESS);

    // proc reset, then a region read in the first cycle after it
    roi_writes = 0;
    @(posedge clk);
    #1;
    rst <= 1'b1;
    reset_model();
    bus_req <= 1'b1;
    bus_we <= 1'b0;
    bus_addr <= roi_address(15, 7);
    repeat (4) @(posedge clk);
    #1;
    rst <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (!bus_ack && waited < 1000);
    if (!bus_ack || bus_err !== BUS_OK || bus_rdata !== 32'h0000_07FF || waited < CHANNELS * ROIS)
      error($sformatf("read after the reset: ack %0d status %0d data %h after %0d cycles", bus_ack, bus_err,
                      bus_rdata, waited));
    @(posedge clk);
    #1;
    bus_req <= 1'b0;
    if (roi_writes != CHANNELS * ROIS)
      error($sformatf("%0d region writes after the reset", roi_writes));
    roi_check_copy("after the proc reset");
    end_test();
  endtask

  task automatic test_settings_random();
    int writes;
    int first_pulses;
    begin_test("settings_random_writes");
    writes = 0;
    first_pulses = pulses;
    for (int round = 0; round < 40; round++)
      for (int i = 0; i < 11; i++) begin
        int c;
        int other;
        int j;
        logic [31:0] data;
        fast_master = $urandom_range(1) == 1;
        c = $urandom_range(CHANNELS - 1);
        data = random_data();
        write_expect(channel_address(c, SETTING_OFFSETS[i]), data, BUS_OK);
        writes++;
        read_expect(channel_address(c, SETTING_OFFSETS[i]), data & SETTING_MASK[i], BUS_OK);
        other = $urandom_range(CHANNELS - 1);
        j = $urandom_range(10);
        read_expect(channel_address(other, SETTING_OFFSETS[j]),
                    cfg_field(expected_cfg[other], SETTING_OFFSETS[j]), BUS_OK);
      end

    // back-to-back writes, then every register
    fast_master = 1'b1;
    for (int n = 0; n < 64; n++) begin
      int i;
      i = $urandom_range(10);
      write_expect(channel_address(n % CHANNELS, SETTING_OFFSETS[i]), random_data(), BUS_OK);
      writes++;
    end
    fast_master = 1'b0;
    read_all_settings("after random writes");
    check_cfg("after random writes");
    if (pulses - first_pulses != writes)
      error($sformatf("%0d settings_write pulses for %0d accepted writes", pulses - first_pulses, writes));
    end_test();
  endtask

  task automatic test_settings_busy();
    int first_pulses;
    begin_test("settings_busy_during_run");
    // a run starts only with deskewed converters
    adc_status[0] = 32'h0000_0021;
    adc_status[1] = 32'h0000_0021;
    repeat (4) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++)
      write_expect(channel_address(c, REG_CH_GAIN), 32'(1000 + c), BUS_OK);
    first_pulses = pulses;
    write_expect(REG_CONTROL, 32'h0000_0501, BUS_OK);

    // run set, then running too, then stopped with running still high
    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 1)
        running = 1'b1;
      if (phase == 2) begin
        write_expect(REG_CONTROL, 32'h0000_0500, BUS_OK);
        if (run)
          error("run still set after a stop");
      end
      for (int n = 0; n < 40; n++) begin
        int c;
        int i;
        fast_master = $urandom_range(1) == 1;
        c = $urandom_range(CHANNELS - 1);
        i = $urandom_range(10);
        write_expect(channel_address(c, SETTING_OFFSETS[i]), random_data(), BUS_BUSY);
        read_expect(channel_address(c, SETTING_OFFSETS[i]), cfg_field(expected_cfg[c], SETTING_OFFSETS[i]),
                    BUS_OK);
      end
    end
    fast_master = 1'b0;
    if (pulses != first_pulses)
      error($sformatf("%0d settings_write pulses for refused writes", pulses - first_pulses));
    read_all_settings("after refused writes");

    running = 1'b0;
    @(posedge clk);
    write_expect(channel_address(9, REG_CH_PEAK), 32'd77, BUS_OK);
    read_expect(channel_address(9, REG_CH_PEAK), 32'd77, BUS_OK);
    if (pulses != first_pulses + 1)
      error($sformatf("%0d settings_write pulses for one write after the run", pulses - first_pulses));
    end_test();
  endtask

  task automatic test_counters();
    int first_pulses;
    begin_test("counter_reads");
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 4; k++)
        counter_expect(c, k);

    // counters mixed with settings accesses of other channels
    for (int n = 0; n < 300; n++) begin
      int c;
      int i;
      fast_master = $urandom_range(1) == 1;
      c = $urandom_range(CHANNELS - 1);
      i = $urandom_range(10);
      case ($urandom_range(3))
        0, 1: counter_expect(c, $urandom_range(3));
        2: read_expect(channel_address(c, SETTING_OFFSETS[i]), cfg_field(expected_cfg[c], SETTING_OFFSETS[i]),
                       BUS_OK);
        default: write_expect(channel_address(c, SETTING_OFFSETS[i]), random_data(), BUS_OK);
      endcase
    end
    fast_master = 1'b0;

    // writes to the counters and to the unused word
    first_pulses = pulses;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 4; k++)
        write_expect(channel_address(c, COUNTER_OFFSETS[k]), random_data(), BUS_BAD_ADDRESS);
      write_expect(channel_address(c, 16'h002C), random_data(), BUS_BAD_ADDRESS);
      read_expect(channel_address(c, 16'h002C), 32'h0, BUS_BAD_ADDRESS);
    end
    if (pulses != first_pulses)
      error($sformatf("%0d settings_write pulses for writes to counters", pulses - first_pulses));
    read_all_settings("after writes to counters");
    end_test();
  endtask

  task automatic scribble_settings(input int count);
    for (int n = 0; n < count; n++) begin
      int c;
      int i;
      logic [31:0] data;
      c = $urandom_range(CHANNELS - 1);
      i = $urandom_range(10);
      data = random_data();
      if ((data & SETTING_MASK[i]) == SETTING_RESET[i])
        data = data ^ 32'h1;
      write_expect(channel_address(c, SETTING_OFFSETS[i]), data, BUS_OK);
    end
  endtask

  // a request held across a proc reset whose first cycle is delay cycles after
  // the one in which the request is first seen
  task automatic access_across_reset(input bit we, input logic [15:0] address, input logic [31:0] data,
                                     input int delay, input int length,
                                     output logic [31:0] read_data, output logic [7:0] status, output bit early);
    int waited;
    early = 1'b0;
    @(negedge clk);
    bus_req <= 1'b1;
    bus_we <= we;
    bus_addr <= address;
    bus_wdata <= data;
    request_tick = tick;
    requests++;
    for (int e = 0; e < delay && !early; e++) begin
      @(posedge clk);
      #1;
      if (bus_ack) begin
        early = 1'b1;
        ack_tick = tick;
        read_data = bus_rdata;
        status = bus_err;
        if (we)
          note_write(address, data, status);
        bus_req <= 1'b0;
      end
    end
    rst <= 1'b1;
    running = 1'b0;
    reset_model();
    for (int e = 0; e < length; e++) begin
      @(posedge clk);
      #1;
      if (bus_ack)
        error($sformatf("bus_ack during the proc reset, request to %h", address));
    end
    rst <= 1'b0;
    if (early)
      return;

    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (!bus_ack && waited < 2000);
    if (!bus_ack)
      error($sformatf("no bus_ack after the proc reset for address %h", address));
    ack_tick = tick;
    read_data = bus_rdata;
    status = bus_err;
    if (we)
      note_write(address, data, status);
    @(posedge clk);
    #1;
    if (bus_ack)
      error($sformatf("second bus_ack after the proc reset for address %h", address));
    bus_req <= 1'b0;
  endtask

  // kind 0 counter read, 1 settings write, 2 settings read
  task automatic reset_round(input int kind, input bit held, input int delay, input int length,
                             input bit run_on);
    int          c;
    int          i;
    int          counter;
    int          first_pulses;
    int          first_accepted;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  status;
    bit          early;
    bit          found;
    string       name;

    scribble_settings(24);
    if (run_on) begin
      write_expect(REG_CONTROL, 32'h0000_0301, BUS_OK);
      running = 1'b1;
      write_expect(channel_address(5, REG_CH_SLOW), 32'h0000_1234, BUS_BUSY);
    end

    c = $urandom_range(CHANNELS - 1);
    i = $urandom_range(10);
    counter = $urandom_range(3);
    address = kind == 0 ? channel_address(c, COUNTER_OFFSETS[counter]) : channel_address(c, SETTING_OFFSETS[i]);
    data = random_data();
    if ((data & SETTING_MASK[i]) == SETTING_RESET[i])
      data = data ^ 32'h1;
    case (kind)
      0:       name = "counter read";
      1:       name = "write";
      default: name = "read";
    endcase
    name = $sformatf("%s to %h, reset length %0d", name, address, length);
    if (held)
      name = {"held ", name};
    else
      name = {"first ", name};
    if (run_on)
      name = {name, ", during a run"};
    first_pulses = pulses;
    first_accepted = accepted_writes;

    if (held) begin
      access_across_reset(kind == 1, address, data, delay, length, value, status, early);
      if (early)
        name = {name, ", acknowledged before the reset"};
    end else begin
      @(negedge clk);
      rst <= 1'b1;
      running = 1'b0;
      reset_model();
      repeat (length) @(posedge clk);
      early = 1'b0;
      if (kind == 0) begin
        counter_expect(c, counter, 1'b1);
        value = 32'h0;
        status = BUS_OK;
      end else begin
        access_core(kind == 1, address, data, 1'b1, value, status);
        if (kind == 1)
          note_write(address, data, status);
      end
    end

    if (!early) begin
      if (status !== BUS_OK)
        error($sformatf("%s: status %0d", name, status));
      else if (kind == 1 && value !== 32'h0)
        error($sformatf("%s: bus_rdata %h", name, value));
      else if (kind == 2 && value !== cfg_field(MANUAL_DEFAULT, SETTING_OFFSETS[i]))
        error($sformatf("%s: read %h, expected the reset value %h", name, value,
                        cfg_field(MANUAL_DEFAULT, SETTING_OFFSETS[i])));
      else if (kind == 0 && held) begin
        found = 1'b0;
        for (int unsigned n = request_tick; n < ack_tick; n++)
          if (value === counter_value(c, counter, n))
            found = 1'b1;
        if (!found)
          error($sformatf("%s: read %h, not held in cycles %0d to %0d", name, value, request_tick, ack_tick - 1));
      end
      if (kind == 1 && accepted_writes != first_accepted + 1)
        error($sformatf("%s: not accepted", name));
    end
    @(posedge clk);
    #1;
    if (pulses - first_pulses != accepted_writes - first_accepted)
      error($sformatf("%s: %0d settings_write pulses for %0d accepted writes", name, pulses - first_pulses,
                      accepted_writes - first_accepted));
    if (run)
      error($sformatf("%s: run still set", name));
    check_cfg(name);
    read_all_settings(name);
    counter_expect(c, (counter + 1) % 4);
  endtask

  task automatic test_proc_reset_settings();
    begin_test("proc_reset_settings");
    adc_status[0] = 32'h0000_0021;
    adc_status[1] = 32'h0000_0021;
    repeat (4) @(posedge clk);
    reset_round(0, 1'b1, 0, 1, 1'b0);
    reset_round(0, 1'b1, 1, 3, 1'b0);
    reset_round(0, 1'b1, 2, 8, 1'b0);
    reset_round(1, 1'b1, 0, 1, 1'b0);
    reset_round(1, 1'b1, 0, 5, 1'b0);
    reset_round(1, 1'b1, 1, 2, 1'b0);
    reset_round(1, 1'b1, 0, 3, 1'b1);
    reset_round(2, 1'b1, 0, 2, 1'b0);
    reset_round(2, 1'b1, 1, 1, 1'b0);
    reset_round(0, 1'b0, 0, 1, 1'b0);
    reset_round(0, 1'b0, 0, 4, 1'b0);
    reset_round(1, 1'b0, 0, 1, 1'b0);
    reset_round(1, 1'b0, 0, 6, 1'b1);
    reset_round(2, 1'b0, 0, 1, 1'b0);
    reset_round(2, 1'b0, 0, 4, 1'b0);
    end_test();
  endtask

  task automatic test_monitor_totals();
    begin_test("settings_write_monitor");
    if (monitor_cycles == 0 || pulses == 0)
      error($sformatf("monitor ran %0d cycles and saw %0d pulses", monitor_cycles, pulses));
    if (monitor_errors != 0)
      error($sformatf("%0d cycle errors over the whole run", monitor_errors));
    if (pulses != accepted_writes)
      error($sformatf("%0d settings_write pulses for %0d accepted writes", pulses, accepted_writes));
    end_test();
  endtask

  initial begin
    if ($test$plusargs("expect-wrong"))
      expect_wrong = 1'b1;
    adc_status[0] = 32'h0000_0001;
    adc_status[1] = 32'h0000_0001;
    reset_model();
    repeat (5) @(posedge clk);
    #1;
    rst <= 1'b0;
    rst_sdram <= 1'b0;
    repeat (200) @(posedge clk);
    #1;
    monitoring = 1'b1;

    test_reset_values();
    test_read_write_fields();
    test_read_only();
    test_bad_addresses();
    test_unaligned();
    test_time_latch();
    test_busy_while_running();
    test_self_clearing();
    test_one_request_per_ack();
    test_sdram_reset();
    test_eth_reset();
    test_adc_reset();
    test_adc_spi();
    test_flash_spi();
    test_mdio();
    test_mdio_reset();
    test_settings_random();
    test_settings_busy();
    test_counters();
    test_proc_reset();
    test_proc_reset_settings();
    test_regions();
    test_monitor_totals();

    $display("counter reads took %0d to %0d cycles", counter_latency_min, counter_latency_max);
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
