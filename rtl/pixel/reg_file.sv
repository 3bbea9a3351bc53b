module reg_file
  import dpp_pkg::*;
#(
  parameter int FLASH_TIMEOUT_LOG2 = 29,
  parameter int CONFIRM_TIMEOUT_LOG2 = 32,
  parameter int RX_TRIAL_LOG2 = 27
) (
  input  logic                clk,
  input  logic                rst,

  // register bus
  input  logic                bus_req,
  input  logic                bus_we,
  input  logic [15:0]         bus_addr,
  input  logic [31:0]         bus_wdata,
  output logic                bus_ack,
  output logic [31:0]         bus_rdata,
  output logic [7:0]          bus_err,

  // run and pixel settings
  output logic                run,
  output logic                mapping_mode,
  output logic [7:0]          run_number,
  output logic                external_advance_enable,
  output logic                software_advance,
  output logic                gate_enable,
  output logic                gate_active_low,
  input  logic                running,
  input  logic [47:0]         time_now,
  input  logic [31:0]         pixel_number,
  input  logic [31:0]         merged_advances,
  input  logic [31:0]         lost_latches,

  // channels
  output settings_write_t     settings_write,
  output logic [1:0]          counter_select,
  input  logic [31:0]         channel_counter [CHANNELS],

  // coincidence
  output coinc_cfg_t          coinc_cfg,
  output cell_t               cell_map [CHANNELS],
  output roi_write_t          roi_write,
  input  logic [31:0]         coinc_early,
  input  logic [31:0]         coinc_rejected,
  input  logic [31:0]         coinc_pileup,

  // adc setup and status
  output logic [1:0]          adc_train,
  output logic [1:0]          adc_auto_retrain,
  input  logic [31:0]         adc_status [2],
  output logic [1:0]          adc_sclk,
  output logic [1:0]          adc_csn,
  output logic [1:0]          adc_sdio_out,
  output logic [1:0]          adc_sdio_oe,
  input  logic [1:0]          adc_sdio_in,

  // buffer, proc side
  input  logic [31:0]         dropped_events,
  input  logic [31:0]         dropped_records,

  // buffer, sdram side
  input  logic                clk_sdram,
  input  logic                rst_sdram,
  output logic [4:0]          ring_size_log2,
  output logic [31:0]         resend_timeout_us,
  input  logic                sdram_ready,
  input  logic [31:0]         ring_fill,

  // network, crossed by the ethernet unit
  output logic [47:0]         mac_address,
  output logic [31:0]         ip_address,
  output logic [15:0]         stream_port,
  input  logic [31:0]         packets_sent,
  input  logic [31:0]         resends_seen,
  input  logic [31:0]         timeout_resends,
  input  logic [31:0]         rx_drops,
  input  logic                link_up,
  input  logic                eth_in_reset,
  input  logic                register_command,
  output logic                rx_delay_loadn,
  output logic                rx_delay_move,
  output logic                rx_delay_direction,

  // phy management
  output logic                mdc,
  output logic                mdio_out,
  output logic                mdio_oe,
  input  logic                mdio_in,

  // configuration flash
  output logic                flash_sclk,
  output logic                flash_csn,
  output logic                flash_mosi,
  input  logic                flash_miso
);

  // defaults
  localparam logic [4:0]  RING_SIZE_DEFAULT      = 5'd25;
  localparam logic [31:0] ADC_STATUS_FIELDS      = 32'h1FFF_FFFF;
  localparam logic [31:0] RESEND_TIMEOUT_DEFAULT = 32'd10_000;

  // registers outside the channel, cell map and adc blocks, one select bit each
  typedef enum int unsigned {
    SEL_ID, SEL_VERSION, SEL_CONTROL, SEL_STATUS, SEL_TIME_LO, SEL_TIME_HI, SEL_PIXEL_NUMBER,
    SEL_PIXEL_CONTROL, SEL_GATE_CONTROL, SEL_MERGED_ADVANCES, SEL_LOST_LATCHES, SEL_UPGRADE_STATUS,
    SEL_COINC_MODE, SEL_COINC_WINDOW, SEL_COINC_EARLY, SEL_COINC_REJECTED, SEL_COINC_PILEUP, SEL_RING_SIZE,
    SEL_RING_STATUS, SEL_RING_FILL, SEL_DROPPED_EVENTS, SEL_DROPPED_RECORDS, SEL_NET_MAC_HI,
    SEL_NET_MAC_LO, SEL_NET_IP, SEL_STREAM_PORT, SEL_RESEND_TIMEOUT, SEL_PACKETS_SENT, SEL_RESENDS,
    SEL_TIMEOUT_RESENDS, SEL_MDIO_COMMAND, SEL_MDIO_DATA, SEL_RX_DROPS, SEL_RX_DELAY, SEL_FLASH_CONTROL, SEL_FLASH_DATA,
    SEL_FLASH_ADDRESS, SEL_FLASH_COMMAND, SEL_FLASH_STATUS, SEL_FLASH_REFUSALS, SELECTS
  } select_t;

  function automatic logic [15:0] select_address(input int index);
    unique case (select_t'(index))
      SEL_ID:              return REG_ID;
      SEL_VERSION:         return REG_VERSION;
      SEL_CONTROL:         return REG_CONTROL;
      SEL_STATUS:          return REG_STATUS;
      SEL_TIME_LO:         return REG_TIME_LO;
      SEL_TIME_HI:         return REG_TIME_HI;
      SEL_PIXEL_NUMBER:    return REG_PIXEL_NUMBER;
      SEL_PIXEL_CONTROL:   return REG_PIXEL_CONTROL;
      SEL_GATE_CONTROL:    return REG_GATE_CONTROL;
      SEL_MERGED_ADVANCES: return REG_MERGED_ADVANCES;
      SEL_LOST_LATCHES:    return REG_LOST_LATCHES;
      SEL_UPGRADE_STATUS:  return REG_UPGRADE_STATUS;
      SEL_COINC_MODE:      return REG_COINC_MODE;
      SEL_COINC_WINDOW:    return REG_COINC_WINDOW;
      SEL_COINC_EARLY:     return REG_COINC_EARLY;
      SEL_COINC_REJECTED:  return REG_COINC_REJECTED;
      SEL_COINC_PILEUP:    return REG_COINC_PILEUP;
      SEL_RING_SIZE:       return REG_RING_SIZE;
      SEL_RING_STATUS:     return REG_RING_STATUS;
      SEL_RING_FILL:       return REG_RING_FILL;
      SEL_DROPPED_EVENTS:  return REG_DROPPED_EVENTS;
      SEL_DROPPED_RECORDS: return REG_DROPPED_RECORDS;
      SEL_NET_MAC_HI:      return REG_NET_MAC_HI;
      SEL_NET_MAC_LO:      return REG_NET_MAC_LO;
      SEL_NET_IP:          return REG_NET_IP;
      SEL_STREAM_PORT:     return REG_STREAM_PORT;
      SEL_RESEND_TIMEOUT:  return REG_RESEND_TIMEOUT;
      SEL_PACKETS_SENT:    return REG_PACKETS_SENT;
      SEL_RESENDS:         return REG_RESENDS;
      SEL_TIMEOUT_RESENDS: return REG_TIMEOUT_RESENDS;
      SEL_MDIO_COMMAND:    return REG_MDIO_COMMAND;
      SEL_MDIO_DATA:       return REG_MDIO_DATA;
      SEL_RX_DROPS:        return REG_RX_DROPS;
      SEL_RX_DELAY:        return REG_RX_DELAY;
      SEL_FLASH_CONTROL:   return REG_FLASH_CONTROL;
      SEL_FLASH_DATA:      return REG_FLASH_DATA;
      SEL_FLASH_ADDRESS:   return REG_FLASH_ADDRESS;
      SEL_FLASH_COMMAND:   return REG_FLASH_COMMAND;
      SEL_FLASH_STATUS:    return REG_FLASH_STATUS;
      SEL_FLASH_REFUSALS:  return REG_FLASH_REFUSALS;
      default: return 16'hFFFF;
    endcase
  endfunction

  function automatic logic [SELECTS-1:0] select_bit(input select_t index);
    return SELECTS'(1) << index;
  endfunction

  localparam logic [SELECTS-1:0] WRITABLE = select_bit(SEL_CONTROL) | select_bit(SEL_PIXEL_CONTROL)
    | select_bit(SEL_GATE_CONTROL) | select_bit(SEL_COINC_MODE) | select_bit(SEL_COINC_WINDOW)
    | select_bit(SEL_RING_SIZE) | select_bit(SEL_NET_MAC_HI) | select_bit(SEL_NET_MAC_LO)
    | select_bit(SEL_NET_IP) | select_bit(SEL_STREAM_PORT) | select_bit(SEL_RESEND_TIMEOUT)
    | select_bit(SEL_MDIO_COMMAND) | select_bit(SEL_MDIO_DATA) | select_bit(SEL_RX_DELAY) | select_bit(SEL_FLASH_CONTROL)
    | select_bit(SEL_FLASH_DATA) | select_bit(SEL_FLASH_ADDRESS) | select_bit(SEL_FLASH_COMMAND);
  localparam logic [SELECTS-1:0] IN_SDRAM = select_bit(SEL_RING_SIZE) | select_bit(SEL_RING_STATUS)
    | select_bit(SEL_RING_FILL) | select_bit(SEL_RESEND_TIMEOUT);
  localparam logic [SELECTS-1:0] IN_ETH = select_bit(SEL_NET_MAC_HI) | select_bit(SEL_NET_MAC_LO)
    | select_bit(SEL_NET_IP) | select_bit(SEL_STREAM_PORT) | select_bit(SEL_PACKETS_SENT)
    | select_bit(SEL_RESENDS) | select_bit(SEL_TIMEOUT_RESENDS);
  localparam logic [SELECTS-1:0] FLASH_WRITES = select_bit(SEL_FLASH_CONTROL) | select_bit(SEL_FLASH_DATA)
    | select_bit(SEL_FLASH_ADDRESS) | select_bit(SEL_FLASH_COMMAND);
  localparam logic [SELECTS-1:0] LOCKED = select_bit(SEL_COINC_MODE) | select_bit(SEL_COINC_WINDOW)
    | select_bit(SEL_RING_SIZE);

  // request stage
  logic               start;
  logic               request_valid;
  logic               request_we;
  logic [31:0]        request_wdata;
  logic [SELECTS-1:0] selected;
  logic               read_waiting;
  logic               in_channels;
  logic               channel_setting;
  logic               counter_offset;
  logic [3:0]         channel;
  logic [3:0]         settings_word;
  logic               in_cell_map;
  logic [CHANNELS-1:0] cell_selected;
  logic               in_flash_buffer;
  logic [5:0]         buffer_index;
  logic               in_roi;
  logic [6:0]         roi_entry;
  logic               roi_walking;
  logic               in_adc;
  logic               adc;
  logic [2:0]         adc_word;
  logic [2:0]         adc_selected [2];
  logic               settings_locked;
  logic               decided;

  // a region access waits while the defaults are written after reset
  assign start = bus_req && !request_valid && !decided && !bus_ack && !read_waiting &&
                 !(roi_walking && bus_addr[15:9] == REG_ROI[15:9]);

  always_ff @(posedge clk)
    if (rst)
      request_valid <= 1'b0;
    else
      request_valid <= start;

  // the address is compared here, so the bus address from the bridge ends at these registers
  always_ff @(posedge clk)
    if (!request_valid) begin
      request_we <= bus_we;
      request_wdata <= bus_wdata;
      for (int i = 0; i < SELECTS; i++)
        selected[i] <= bus_addr == select_address(i);
      in_channels <= bus_addr >= REG_CH_BASE && bus_addr < REG_CH_BASE + 16'(CHANNELS) * REG_CH_STRIDE;
      channel_setting <= bus_addr[1:0] == 2'd0 && bus_addr[5:0] <= REG_CH_OFFSET[5:0];
      counter_offset <= bus_addr[1:0] == 2'd0 && bus_addr[5:0] >= REG_CH_INPUT[5:0];
      channel <= 4'((bus_addr - REG_CH_BASE) >> 6);
      settings_word <= bus_addr[5:2];
      in_cell_map <= bus_addr >= REG_CELL_MAP && bus_addr < REG_CELL_MAP + 16'(CHANNELS * 4) && bus_addr[1:0] == 2'd0;
      for (int i = 0; i < CHANNELS; i++)
        cell_selected[i] <= bus_addr == REG_CELL_MAP + 16'(4 * i);
      in_flash_buffer <= bus_addr >= REG_FLASH_BUFFER && bus_addr < REG_FLASH_BUFFER + 16'd256 && bus_addr[1:0] == 2'd0;
      buffer_index <= 6'((bus_addr - REG_FLASH_BUFFER) >> 2);
      in_roi <= bus_addr[15:9] == REG_ROI[15:9] && bus_addr[1:0] == 2'd0;
      roi_entry <= bus_addr[8:2];
      in_adc <= bus_addr >= REG_ADC_BASE && bus_addr < REG_ADC_BASE + 2 * REG_ADC_STRIDE;
      adc <= bus_addr >= REG_ADC_BASE + REG_ADC_STRIDE;
      for (int i = 0; i < 3; i++)
        adc_word[i] <= ((bus_addr - REG_ADC_BASE) & (REG_ADC_STRIDE - 1'b1)) == 16'(4 * i);
      for (int a = 0; a < 2; a++)
        for (int i = 0; i < 3; i++)
          adc_selected[a][i] <= bus_addr == REG_ADC_BASE + 16'(a) * REG_ADC_STRIDE + 16'(4 * i);
    end

  // processing settings are quasi-static, so writes to them are refused while a run is on
  assign settings_locked = running || run;

  // sdram domain state seen from proc
  logic        sdram_in_reset;
  logic        sdram_in_reset_last;
  logic        sdram_reset_falling;
  logic [4:0]  ring_size_log2_proc;
  logic [31:0] resend_timeout_proc;
  logic        sdram_settings_load;
  logic        sdram_ready_proc;
  logic [31:0] ring_fill_proc;

  sync_bit sdram_reset_sync (.clk(clk), .d(rst_sdram), .q(sdram_in_reset));

  // eth_tx state seen from proc
  logic        eth_tx_in_reset;

  sync_bit eth_reset_sync (.clk(clk), .d(eth_in_reset), .q(eth_tx_in_reset));

  // spi engines
  logic [1:0]  adc_spi_start;
  logic [1:0]  adc_spi_busy;
  logic [23:0] adc_spi_rx [2];
  logic [23:0] adc_spi_tx;
  logic        flash_start;
  logic        flash_busy;
  logic [7:0]  flash_rx;
  logic [7:0]  flash_tx;
  logic        flash_select;

  for (genvar i = 0; i < 2; i++) begin : g_adc_spi
    spi_master #(.BITS(24), .HALF_PERIOD(8), .THREE_WIRE(1'b1)) engine (
      .clk(clk), .rst(rst), .start(adc_spi_start[i]), .tx(adc_spi_tx), .busy(adc_spi_busy[i]),
      .rx(adc_spi_rx[i]), .sclk(adc_sclk[i]), .csn(adc_csn[i]), .mosi(adc_sdio_out[i]),
      .mosi_oe(adc_sdio_oe[i]), .miso(adc_sdio_in[i]));
  end

  // phy management frames
  logic        mdio_start;
  logic        mdio_write;
  logic [4:0]  mdio_phy;
  logic [4:0]  mdio_register;
  logic        mdio_data_load;
  logic [15:0] mdio_data;
  logic        mdio_busy;
  logic        mdio_no_response;

  mdio_master #(.HALF_PERIOD(20)) management (
    .clk(clk), .rst(rst), .start(mdio_start), .write(mdio_write), .phy_address(mdio_phy),
    .register_address(mdio_register), .data_load(mdio_data_load), .data_in(request_wdata[15:0]),
    .data(mdio_data), .busy(mdio_busy), .no_response(mdio_no_response), .mdc(mdc), .mdio_out(mdio_out),
    .mdio_oe(mdio_oe), .mdio_in(mdio_in));

  // receive input delay
  logic [6:0] rx_delay_setting;
  logic       rx_delay_trial;
  logic       rx_delay_reverted;
  logic       rx_delay_busy;

  // configuration flash, bytes under a held chip select or whole operations
  logic [23:0] flash_address;
  logic [2:0]  flash_operation;
  logic [7:0]  flash_length;
  logic        flash_command_start;
  logic        flash_engine_busy;
  logic        flash_error;
  logic [7:0]  flash_status;
  logic        buffer_write;
  logic        buffer_read;
  logic [31:0] buffer_data;
  logic        operation_refused;
  logic        byte_refused;
  logic        flash_refused;
  logic [31:0] flash_refusals;
  logic        fallback_start;
  logic        fallback_erase;
  logic        fallback_done;
  logic        fallback_failed;
  logic        received_valid;
  logic [2:0]  received_index;
  logic [7:0]  received_byte;
  logic [5:0]  upgrade_status;

  flash_engine #(.TIMEOUT_LOG2(FLASH_TIMEOUT_LOG2)) flash (
    .clk(clk), .rst(rst), .select(flash_select), .byte_start(flash_start), .byte_tx(flash_tx),
    .byte_rx(flash_rx), .byte_busy(flash_busy), .command_start(flash_command_start),
    .operation(flash_operation), .length_minus_one(flash_length), .address(flash_address),
    .busy(flash_engine_busy), .error(flash_error), .flash_status(flash_status),
    .guard_operation(request_wdata[2:0]), .guard_byte(request_wdata[7:0]), .operation_refused(operation_refused),
    .byte_refused(byte_refused), .refused(flash_refused), .refusals(flash_refusals), .own_start(fallback_start),
    .own_erase(fallback_erase), .own_done(fallback_done), .own_failed(fallback_failed),
    .received_valid(received_valid), .received_index(received_index), .received_byte(received_byte),
    .buffer_write(buffer_write), .buffer_read(buffer_read), .buffer_index(buffer_index),
    .buffer_write_data(request_wdata), .buffer_read_data(buffer_data), .sclk(flash_sclk), .csn(flash_csn),
    .mosi(flash_mosi), .miso(flash_miso));

  // confirmation check and fallback timer, which count any access on the bus as a command
  flash_fallback #(.TIMEOUT_LOG2(CONFIRM_TIMEOUT_LOG2)) fallback (
    .clk(clk), .rst(rst), .command(bus_req), .start(fallback_start), .erase(fallback_erase),
    .done(fallback_done), .failed(fallback_failed), .received_valid(received_valid),
    .received_index(received_index), .received_byte(received_byte), .status(upgrade_status));

  // status and read data
  logic [15:0] time_hi_latched;
  // the capture status comes from the far sides of the die, so it is taken
  // into a local register before any decode uses it
  logic [31:0] adc_status_local [2];

  always_ff @(posedge clk)
    for (int a = 0; a < 2; a++)
      adc_status_local[a] <= adc_status[a];

  logic [31:0] select_value [SELECTS];
  logic [31:0] read_value [4];
  logic [7:0]  status;

  always_comb begin
    for (int i = 0; i < SELECTS; i++)
      select_value[i] = '0;
    select_value[SEL_ID] = DEVICE_ID;
    select_value[SEL_VERSION] = DEVICE_VERSION;
    select_value[SEL_CONTROL] = {16'd0, run_number, 6'd0, mapping_mode, run};
    select_value[SEL_STATUS] = {27'd0, link_up, sdram_ready_proc, adc_status_local[1][2], adc_status_local[0][2], running};
    select_value[SEL_TIME_LO] = time_now[31:0];
    select_value[SEL_TIME_HI] = {16'd0, time_hi_latched};
    select_value[SEL_PIXEL_NUMBER] = pixel_number;
    select_value[SEL_PIXEL_CONTROL] = {31'd0, external_advance_enable};
    select_value[SEL_GATE_CONTROL] = {30'd0, gate_active_low, gate_enable};
    select_value[SEL_MERGED_ADVANCES] = merged_advances;
    select_value[SEL_LOST_LATCHES] = lost_latches;
    select_value[SEL_UPGRADE_STATUS] = {26'd0, upgrade_status};
    select_value[SEL_COINC_MODE] = {29'd0, coinc_cfg.diagonal, coinc_cfg.mode};
    select_value[SEL_COINC_WINDOW] = {21'd0, coinc_cfg.window};
    select_value[SEL_COINC_EARLY] = coinc_early;
    select_value[SEL_COINC_REJECTED] = coinc_rejected;
    select_value[SEL_COINC_PILEUP] = coinc_pileup;
    select_value[SEL_RING_SIZE] = {27'd0, ring_size_log2_proc};
    select_value[SEL_RING_STATUS] = {31'd0, sdram_ready_proc};
    select_value[SEL_RING_FILL] = ring_fill_proc;
    select_value[SEL_DROPPED_EVENTS] = dropped_events;
    select_value[SEL_DROPPED_RECORDS] = dropped_records;
    select_value[SEL_NET_MAC_HI] = {16'd0, mac_address[47:32]};
    select_value[SEL_NET_MAC_LO] = mac_address[31:0];
    select_value[SEL_NET_IP] = ip_address;
    select_value[SEL_STREAM_PORT] = {16'd0, stream_port};
    select_value[SEL_RESEND_TIMEOUT] = resend_timeout_proc;
    select_value[SEL_PACKETS_SENT] = packets_sent;
    select_value[SEL_RESENDS] = resends_seen;
    select_value[SEL_TIMEOUT_RESENDS] = timeout_resends;
    select_value[SEL_MDIO_COMMAND] = {mdio_busy, 14'd0, mdio_write, 3'd0, mdio_phy, 3'd0, mdio_register};
    select_value[SEL_MDIO_DATA] = {mdio_busy, mdio_no_response, 14'd0, mdio_data};
    select_value[SEL_RX_DROPS] = rx_drops;
    select_value[SEL_RX_DELAY] = {rx_delay_busy, rx_delay_trial, rx_delay_reverted, 22'd0, rx_delay_setting};
    select_value[SEL_FLASH_CONTROL] = {31'd0, flash_select};
    select_value[SEL_FLASH_DATA] = {flash_busy, 23'd0, flash_rx};
    select_value[SEL_FLASH_ADDRESS] = {8'd0, flash_address};
    select_value[SEL_FLASH_COMMAND] = {16'd0, flash_length, 5'd0, flash_operation};
    select_value[SEL_FLASH_STATUS] = {16'd0, flash_status, 6'd0, flash_error, flash_engine_busy};
    select_value[SEL_FLASH_REFUSALS] = flash_refusals;
  end

  // the selects are exclusive, so the read data is an or of gated values, formed in four
  // parts that are registered apart and joined in the action stage
  always_comb begin
    read_value = '{default: '0};
    for (int i = 0; i < SELECTS; i++)
      if (selected[i])
        read_value[i < SELECTS / 2 ? 0 : 1] |= select_value[i];
    for (int i = 0; i < CHANNELS; i++)
      if (cell_selected[i])
        read_value[2] |= {23'd0, cell_map[i].enable, cell_map[i].col, cell_map[i].row};
    for (int a = 0; a < 2; a++) begin
      if (adc_selected[a][0])
        read_value[3] |= {30'd0, adc_auto_retrain[a], 1'b0};
      if (adc_selected[a][1])
        read_value[3] |= adc_status_local[a] & ADC_STATUS_FIELDS;
      if (adc_selected[a][2])
        read_value[3] |= {adc_spi_busy[a], 7'd0, adc_spi_rx[a]};
    end
  end

  // converters ready for a run start
  logic [CHANNELS-1:0] channel_enabled;
  logic [1:0]          converter_ready;
  logic                start_blocked;

  always_ff @(posedge clk)
    for (int a = 0; a < 2; a++)
      converter_ready[a] <= channel_enabled[a*ADC_CHANNELS +: ADC_CHANNELS] == '0
                            || adc_status_local[a][5] && !adc_status_local[a][7];

  // a start is also refused until the previous run's STOP has left, which bounds the START and STOP
  // requests that pixel control holds while the merge keeps its markers back
  assign start_blocked = request_wdata[0] && !run && (converter_ready != 2'b11 || running);

  // causes of a refusal, each a few levels deep, joined into the status in the action stage
  typedef struct packed {
    logic in_reset;
    logic bad_region;
    logic unmapped;
    logic read_only;
    logic locked;
    logic flash_busy;
    logic serial_busy;
    logic golden;
    logic start_refused;
  } refusal_t;

  refusal_t refusal_now;
  refusal_t refusal;

  always_comb begin
    refusal_now.in_reset = |(selected & IN_SDRAM) && sdram_in_reset || |(selected & IN_ETH) && eth_tx_in_reset ||
                           in_adc && request_we && adc_word[0] && !adc_status_local[adc][0];

    refusal_now.bad_region = in_channels && !channel_setting && (!counter_offset || request_we) ||
                             in_adc && (adc_word == '0 || request_we && adc_word[1]);
    refusal_now.unmapped = selected == '0 && !(in_channels || in_adc || in_cell_map || in_flash_buffer || in_roi);
    refusal_now.read_only = request_we && (selected & ~WRITABLE) != '0;

    refusal_now.locked = request_we && settings_locked && (in_channels || in_cell_map || in_roi || |(selected & LOCKED) ||
                         selected[SEL_CONTROL] && request_wdata[1] != mapping_mode);
    refusal_now.flash_busy = in_flash_buffer && flash_engine_busy || request_we && (
      selected[SEL_FLASH_DATA] && flash_busy || |(selected & FLASH_WRITES) && flash_engine_busy ||
      selected[SEL_FLASH_COMMAND] && (flash_select || flash_busy));
    refusal_now.serial_busy = request_we && ((selected[SEL_MDIO_COMMAND] || selected[SEL_MDIO_DATA]) && mdio_busy ||
                                             in_adc && adc_word[2] && adc_spi_busy[adc] ||
                                             selected[SEL_RX_DELAY] && rx_delay_busy);
    refusal_now.golden = request_we && (selected[SEL_FLASH_COMMAND] && operation_refused ||
                                        selected[SEL_FLASH_DATA] && byte_refused);
    refusal_now.start_refused = request_we && selected[SEL_CONTROL] && start_blocked;
  end

  // per register refusals, so that each write enable depends only on its own
  logic [SELECTS-1:0] refusing;

  always_comb begin
    refusing = IN_SDRAM & {SELECTS{sdram_in_reset}} | IN_ETH & {SELECTS{eth_tx_in_reset}}
               | LOCKED & {SELECTS{settings_locked}} | FLASH_WRITES & {SELECTS{flash_engine_busy}};
    refusing[SEL_CONTROL] = settings_locked && request_wdata[1] != mapping_mode || start_blocked;
    refusing[SEL_FLASH_DATA] = flash_busy || flash_engine_busy || byte_refused;
    refusing[SEL_FLASH_COMMAND] = flash_select || flash_busy || flash_engine_busy || operation_refused;
    refusing[SEL_MDIO_COMMAND] = mdio_busy;
    refusing[SEL_MDIO_DATA] = mdio_busy;
    refusing[SEL_RX_DELAY] = rx_delay_busy;
  end

  // decision stage
  // refusals are decided on the inputs of this cycle and acted on in the next, with no second
  // check. the mdio master, the flash engine and the spi engines are started only by these
  // actions, one access at a time, so their busy flags can only fall in between. the fallback
  // timer starts the flash engine in the first cycle after the reset and later only in a cycle
  // without bus_req, so its busy flag is already set when an access that follows is decided.
  // running rises only after run, which locks the settings already.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SELECTS-1:0] select_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               adc_control_write;
  logic               adc_spi_write;
  logic               channel_write;
  logic               cell_map_write;
  logic               roi_store;
  logic               roi_read;
  logic               channel_read;
  logic               counter_read;
  logic               short_access;
  logic               time_latch;
  logic [31:0]        read_data [4];
  logic [15:0]        time_high;
  logic               accept_channel_read;
  logic               accept_buffer_read;
  logic               accept_roi_read;

  // the outcomes of the refusal decode for these two regions, formed without it
  assign accept_channel_read = request_valid && !request_we && in_channels && (channel_setting || counter_offset);
  assign accept_buffer_read = request_valid && !request_we && in_flash_buffer && !flash_engine_busy;
  assign accept_roi_read = request_valid && !request_we && in_roi;

  always_ff @(posedge clk)
    if (rst) begin
      decided <= 1'b0;
      select_write <= '0;
      adc_control_write <= 1'b0;
      adc_spi_write <= 1'b0;
      channel_write <= 1'b0;
      cell_map_write <= 1'b0;
      roi_store <= 1'b0;
      roi_read <= 1'b0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      channel_read <= 1'b0;
      counter_read <= 1'b0;
      short_access <= 1'b0;
      time_latch <= 1'b0;
      flash_refused <= 1'b0;
    end else begin
      decided <= request_valid;
      select_write <= {SELECTS{request_valid && request_we}} & selected & WRITABLE & ~refusing;
      adc_control_write <= request_valid && request_we && in_adc && adc_word[0] && adc_status_local[adc][0];
      adc_spi_write <= request_valid && request_we && in_adc && adc_word[2] && !adc_spi_busy[adc];
      channel_write <= request_valid && request_we && in_channels && channel_setting && !settings_locked;
      cell_map_write <= request_valid && request_we && in_cell_map && !settings_locked;
      roi_store <= request_valid && request_we && in_roi && !settings_locked;
      roi_read <= accept_roi_read;
      buffer_write <= request_valid && request_we && in_flash_buffer && !flash_engine_busy;
      buffer_read <= accept_buffer_read;
      channel_read <= accept_channel_read;
      counter_read <= accept_channel_read && counter_offset;
      short_access <= request_valid && !accept_channel_read && !accept_buffer_read && !accept_roi_read;
      time_latch <= request_valid && !request_we && selected[SEL_TIME_LO];
      flash_refused <= request_valid && refusal_now.golden && !refusal_now.flash_busy;
    end

  always_ff @(posedge clk) begin
    refusal <= refusal_now;
    for (int i = 0; i < 4; i++)
      read_data[i] <= read_value[i];
  end

  // TIME_HI keeps the high bits of the cycle in which TIME_LO was sampled
  always_ff @(posedge clk)
    time_high <= time_now[47:32];

  // action stage, the request registers still hold the request
  always_comb
    if (refusal.in_reset)
      status = BUS_IN_RESET;
    else if (refusal.bad_region || refusal.unmapped || refusal.read_only)
      status = BUS_BAD_ADDRESS;
    else if (refusal.locked || refusal.flash_busy || refusal.serial_busy)
      status = BUS_BUSY;
    else if (refusal.golden || refusal.start_refused)
      status = BUS_REFUSED;
    else
      status = BUS_OK;

  assign mdio_data_load = select_write[SEL_MDIO_DATA];

  rx_delay_control #(.TRIAL_LOG2(RX_TRIAL_LOG2)) rx_delay (
    .clk(clk), .rst(rst), .write(select_write[SEL_RX_DELAY]), .write_value(request_wdata[6:0]),
    .command(register_command), .setting(rx_delay_setting), .trial(rx_delay_trial),
    .reverted(rx_delay_reverted), .busy(rx_delay_busy), .delay_loadn(rx_delay_loadn),
    .delay_move(rx_delay_move), .delay_direction(rx_delay_direction));

  // channel settings image and counter reads
  localparam int SETTINGS_WORDS = 11;

  function automatic logic [31:0] settings_register(input channel_cfg_t cfg, input logic [3:0] word);
    unique case (word)
      4'd0:    return {31'd0, cfg.enable};
      4'd1:    return {20'd0, cfg.fast_m, 3'd0, cfg.fast_k};
      4'd2:    return {cfg.arm_level, cfg.fast_thresh};
      4'd3:    return {16'd0, cfg.slow_m, cfg.slow_k};
      4'd4:    return {22'd0, cfg.peak_delay};
      4'd5:    return {22'd0, cfg.pileup_len};
      4'd6:    return {4'd0, cfg.inhibit_len, 2'd0, cfg.reset_thresh};
      4'd7:    return {28'd0, cfg.bl_shift};
      4'd8:    return {28'd0, cfg.energy_shift};
      4'd9:    return {16'd0, cfg.gain};
      4'd10:   return {16'd0, cfg.offset};
      default: return '0;
    endcase
  endfunction

  logic                      slow_read;
  logic [1:0]                read_wait;
  logic                      read_done;
  logic                      read_counter;
  logic                      read_buffer;
  logic                      read_roi;
  logic                      read_default;
  logic [31:0]               default_value;
  logic [CHANNELS-1:0]       read_channel;
  logic [SETTINGS_WORDS-1:0] written [CHANNELS];
  logic [SETTINGS_WORDS-1:0] written_row;
  logic [31:0]               image_data;
  logic [31:0]               addressed_counter;
  logic [31:0]               channel_word;
  logic [31:0]               read_result;

  assign read_done = read_waiting && read_wait == '0;
  assign slow_read = channel_read || buffer_read || roi_read;

  // the image keeps only the bits of each word that hold a field, the bits an all-ones record sets
  sdp_ram #(.WIDTH(32), .DEPTH_LOG2(8)) settings_image (
    .wr_clk(clk),
    .wr_en(channel_write),
    .wr_addr({channel, settings_word}),
    .wr_data(request_wdata & settings_register('1, settings_word)),
    .rd_clk(clk),
    .rd_en(channel_read),
    .rd_addr({channel, settings_word}),
    .rd_data(image_data)
  );

  // flags of the addressed channel, taken in the decision stage so that the
  // read start picks its word from eleven flags rather than from all of them
  always_ff @(posedge clk)
    written_row <= written[channel];

  always_ff @(posedge clk)
    if (rst) begin
      settings_write.valid <= 1'b0;
      counter_select <= '0;
      read_waiting <= 1'b0;
      channel_enabled <= '0;
      for (int i = 0; i < CHANNELS; i++)
        written[i] <= '0;
    end else begin
      settings_write.valid <= channel_write;
      if (channel_write) begin
        settings_write.channel <= channel;
        settings_write.word <= settings_word;
        settings_write.data <= request_wdata;
        written[channel][settings_word] <= 1'b1;
        if (settings_word == 4'(REG_CH_CONTROL >> 2))
          channel_enabled[channel] <= request_wdata[0];
      end

      if (slow_read) begin
        read_waiting <= 1'b1;
        if (counter_read)
          counter_select <= settings_word[1:0];
      end else if (read_done) begin
        read_waiting <= 1'b0;
      end
    end

  always_comb begin
    addressed_counter = '0;
    for (int i = 0; i < CHANNELS; i++)
      if (read_channel[i])
        addressed_counter |= channel_counter[i];
  end

  // a counter read takes two more cycles, one for the word to be registered in the channel
  // and one to register it here, so the path back from the slices ends at the channel mux
  always_ff @(posedge clk) begin
    if (slow_read) begin
      read_wait <= counter_read ? 2'd2 : 2'd0;
      read_counter <= counter_read;
      read_buffer <= buffer_read;
      read_roi <= roi_read;
      for (int i = 0; i < CHANNELS; i++)
        read_channel[i] <= channel == 4'(i);
      read_default <= !written_row[settings_word];
      default_value <= settings_register(CHANNEL_DEFAULT, settings_word);
    end else if (read_wait != '0) begin
      read_wait <= read_wait - 1'b1;
    end
    channel_word <= addressed_counter;
  end

  // regions of interest. after reset every region is written with its default, into the image
  // and out to the spectrum unit, and host writes take the same path.
  roi_t       roi_image_data;
  logic [6:0] roi_walk;

  always_ff @(posedge clk)
    if (rst) begin
      roi_walking <= 1'b1;
      roi_walk <= '0;
      roi_write.valid <= 1'b0;
    end else begin
      if (roi_walking) begin
        roi_walk <= roi_walk + 1'b1;
        if (roi_walk == 7'd127)
          roi_walking <= 1'b0;
      end
      roi_write.valid <= roi_walking || roi_store;
      {roi_write.channel, roi_write.roi} <= roi_walking ? roi_walk : roi_entry;
      roi_write.bounds <= roi_walking ? ROI_DEFAULT : '{hi: request_wdata[26:16], lo: request_wdata[10:0]};
    end

  sdp_block_ram #(.WIDTH($bits(roi_t)), .DEPTH_LOG2(7)) roi_image (
    .clk(clk), .wr_en(roi_write.valid), .wr_addr({roi_write.channel, roi_write.roi}), .wr_data(roi_write.bounds),
    .rd_en(roi_read), .rd_addr(roi_entry), .rd_data(roi_image_data));

  always_comb
    if (read_buffer)
      read_result = buffer_data;
    else if (read_roi)
      read_result = {5'd0, roi_image_data.hi, 5'd0, roi_image_data.lo};
    else if (read_counter)
      read_result = channel_word;
    else if (read_default)
      read_result = default_value;
    else
      read_result = image_data;

  always_ff @(posedge clk)
    if (rst) begin
      bus_ack <= 1'b0;
      bus_rdata <= '0;
      bus_err <= BUS_OK;
      run <= 1'b0;
      mapping_mode <= 1'b0;
      run_number <= '0;
      external_advance_enable <= 1'b0;
      software_advance <= 1'b0;
      gate_enable <= 1'b0;
      gate_active_low <= 1'b0;
      adc_train <= '0;
      adc_auto_retrain <= '0;
      adc_spi_start <= '0;
      flash_start <= 1'b0;
      flash_select <= 1'b0;
      flash_address <= '0;
      flash_operation <= '0;
      flash_length <= '0;
      flash_command_start <= 1'b0;
      mdio_start <= 1'b0;
      mdio_write <= 1'b0;
      mdio_phy <= '0;
      mdio_register <= '0;
      coinc_cfg <= '{diagonal: 1'b0, mode: COINC_PASS, window: 11'd64};
      for (int i = 0; i < CHANNELS; i++)
        cell_map[i] <= '{enable: 1'b1, col: 4'(i % 4), row: 4'(i / 4)};
      ring_size_log2_proc <= RING_SIZE_DEFAULT;
      resend_timeout_proc <= RESEND_TIMEOUT_DEFAULT;
      mac_address <= DEFAULT_MAC;
      ip_address <= DEFAULT_IP;
      stream_port <= STREAM_UDP_PORT;
      sdram_settings_load <= 1'b1;
      time_hi_latched <= '0;
    end else begin
      bus_ack <= short_access || read_done;
      software_advance <= 1'b0;
      adc_train <= '0;
      adc_spi_start <= '0;
      flash_start <= 1'b0;
      mdio_start <= 1'b0;
      flash_command_start <= 1'b0;
      sdram_settings_load <= 1'b0;

      // a refused read selects nothing and so reads zero, except one to a domain in reset
      if (decided) begin
        bus_rdata <= request_we || refusal.in_reset ? 32'd0 : read_data[0] | read_data[1] | read_data[2] | read_data[3];
        bus_err <= status;
      end
      if (read_done)
        bus_rdata <= read_result;
      if (time_latch)
        time_hi_latched <= time_high;

      for (int i = 0; i < CHANNELS; i++)
        if (cell_map_write && cell_selected[i])
          cell_map[i] <= '{enable: request_wdata[8], col: request_wdata[7:4], row: request_wdata[3:0]};

      if (adc_control_write) begin
        adc_train[adc] <= request_wdata[0];
        adc_auto_retrain[adc] <= request_wdata[1];
      end
      if (adc_spi_write)
        adc_spi_start[adc] <= 1'b1;

      if (select_write[SEL_CONTROL]) begin
        run <= request_wdata[0];
        mapping_mode <= request_wdata[1];
        run_number <= request_wdata[15:8];
      end
      if (select_write[SEL_PIXEL_CONTROL]) begin
        external_advance_enable <= request_wdata[0];
        software_advance <= request_wdata[1];
      end
      if (select_write[SEL_GATE_CONTROL]) begin
        gate_enable <= request_wdata[0];
        gate_active_low <= request_wdata[1];
      end
      if (select_write[SEL_COINC_MODE]) begin
        coinc_cfg.mode <= request_wdata[1:0];
        coinc_cfg.diagonal <= request_wdata[2];
      end
      if (select_write[SEL_COINC_WINDOW])
        coinc_cfg.window <= request_wdata[10:0];
      if (select_write[SEL_RING_SIZE]) begin
        ring_size_log2_proc <= request_wdata[4:0] < 5'd16 ? 5'd16 : request_wdata[4:0] > 5'd25 ? 5'd25 :
                               request_wdata[4:0];
        sdram_settings_load <= 1'b1;
      end
      if (select_write[SEL_NET_MAC_HI])
        mac_address[47:32] <= request_wdata[15:0];
      if (select_write[SEL_NET_MAC_LO])
        mac_address[31:0] <= request_wdata;
      if (select_write[SEL_NET_IP])
        ip_address <= request_wdata;
      if (select_write[SEL_STREAM_PORT])
        stream_port <= request_wdata[15:0];
      if (select_write[SEL_RESEND_TIMEOUT]) begin
        resend_timeout_proc <= request_wdata;
        sdram_settings_load <= 1'b1;
      end
      if (select_write[SEL_MDIO_COMMAND]) begin
        mdio_register <= request_wdata[4:0];
        mdio_phy <= request_wdata[12:8];
        mdio_write <= request_wdata[16];
        mdio_start <= request_wdata[31];
      end
      if (select_write[SEL_FLASH_CONTROL])
        flash_select <= request_wdata[0];
      if (select_write[SEL_FLASH_DATA])
        flash_start <= 1'b1;
      if (select_write[SEL_FLASH_ADDRESS])
        flash_address <= request_wdata[23:0];
      if (select_write[SEL_FLASH_COMMAND]) begin
        flash_operation <= request_wdata[2:0];
        flash_length <= request_wdata[15:8];
        flash_command_start <= 1'b1;
      end

      // resend settings after the sdram domain leaves reset
      if (sdram_reset_falling)
        sdram_settings_load <= 1'b1;
    end

  always_ff @(posedge clk)
    if (adc_spi_write)
      adc_spi_tx <= request_wdata[23:0];

  always_ff @(posedge clk)
    if (select_write[SEL_FLASH_DATA])
      flash_tx <= request_wdata[7:0];

  // settings into sdram, status back

  always_ff @(posedge clk)
    sdram_in_reset_last <= sdram_in_reset;

  assign sdram_reset_falling = sdram_in_reset_last && !sdram_in_reset;

  cdc_handshake #(.WIDTH(37)) sdram_settings (
    .src_clk(clk), .src_rst(rst), .src_data({ring_size_log2_proc, resend_timeout_proc}),
    .src_load(sdram_settings_load), .src_busy(),
    .dst_clk(clk_sdram), .dst_rst(rst_sdram), .dst_data({ring_size_log2, resend_timeout_us}),
    .dst_valid());

  logic [9:0] status_timer;
  logic       status_load;

  always_ff @(posedge clk_sdram)
    if (rst_sdram) begin
      status_timer <= '0;
      status_load <= 1'b0;
    end else begin
      status_timer <= status_timer + 1'b1;
      status_load <= status_timer == '0;
    end

  cdc_handshake #(.WIDTH(33)) sdram_status (
    .src_clk(clk_sdram), .src_rst(rst_sdram), .src_data({sdram_ready, ring_fill}),
    .src_load(status_load), .src_busy(),
    .dst_clk(clk), .dst_rst(rst), .dst_data({sdram_ready_proc, ring_fill_proc}),
    .dst_valid());

endmodule
