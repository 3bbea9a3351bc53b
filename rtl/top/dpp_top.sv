`default_nettype none

module dpp_top
  import dpp_pkg::*;
#(
  parameter int CONFIRM_TIMEOUT_LOG2 = 32,
  parameter int RX_TRIAL_LOG2 = 27
) (
  input  wire        ref_clk,
  input  wire        board_rst_n,

  input  wire [15:0] adca_data,
  input  wire        adca_dco,
  input  wire        adca_fco,
  output wire        adca_sclk,
  output wire        adca_csn,
  inout  wire        adca_sdio,
  output wire        adca_reset,

  input  wire [15:0] adcb_data,
  input  wire        adcb_dco,
  input  wire        adcb_fco,
  output wire        adcb_sclk,
  output wire        adcb_csn,
  inout  wire        adcb_sdio,
  output wire        adcb_reset,

  output wire        sdram_clk,
  output wire        sdram_cke,
  output wire        sdram_csn,
  output wire        sdram_rasn,
  output wire        sdram_casn,
  output wire        sdram_wen,
  output wire [1:0]  sdram_ba,
  output wire [12:0] sdram_a,
  output wire [3:0]  sdram_dqm,
  inout  wire [31:0] sdram_dq,

  input  wire        eth_rxc,
  input  wire        eth_rx_ctl,
  input  wire [3:0]  eth_rxd,
  output wire        eth_txc,
  output wire        eth_tx_ctl,
  output wire [3:0]  eth_txd,
  output wire        eth_mdc,
  inout  wire        eth_mdio,
  output wire        eth_rst_n,
  input  wire        eth_int_n,

  input  wire        pixel_adv,
  input  wire        gate_in,
  output wire [3:0]  led,

  output wire        flash_csn,
  output wire        flash_mosi,
  input  wire        flash_miso
);

  // clocks and resets
  logic clk_proc;
  logic clk_sdram;
  logic clk_sdram_shift;
  logic clk_eth_tx;
  logic clk_eth_rx;
  logic board_rst;
  logic rst_proc;
  logic rst_sdram;
  logic rst_eth_tx;
  logic rst_eth_rx;

  dpp_clocks clocks (
    .ref_clk(ref_clk),
    .board_rst_n(board_rst_n),
    .clk_proc(clk_proc),
    .clk_sdram(clk_sdram),
    .clk_sdram_shift(clk_sdram_shift),
    .clk_eth_tx(clk_eth_tx),
    .board_rst(board_rst),
    .rst_proc(rst_proc),
    .rst_sdram(rst_sdram),
    .rst_eth_tx(rst_eth_tx),
    .pll0_locked(),
    .pll1_locked()
  );

  // local reset copies
  // every unit takes its domain reset from a register of its own, released
  // one cycle after the root, so that no reset net spans the die inside one
  // cycle. The channel slices keep their own stage behind it, and the
  // Ethernet unit makes its copies itself.
  logic       rst_registers;
  logic       rst_pixel;
  logic [1:0] rst_capture;
  logic [3:0] rst_channel_group;
  logic       rst_merge;
  logic       rst_coinc;
  logic       rst_cluster;
  logic       rst_spectra;
  logic       rst_buffer;
  logic       rst_buffer_sdram;
  logic       rst_buffer_tx;
  logic       rst_buffer_rx;

  reset_copy registers_reset (.clk(clk_proc), .rst_in(rst_proc), .rst_out(rst_registers));
  reset_copy pixel_reset (.clk(clk_proc), .rst_in(rst_proc), .rst_out(rst_pixel));
  reset_copy adca_proc_reset (.clk(clk_proc), .rst_in(rst_proc), .rst_out(rst_capture[0]));
  reset_copy adcb_proc_reset (.clk(clk_proc), .rst_in(rst_proc), .rst_out(rst_capture[1]));
  for (genvar group = 0; group < 4; group++) begin : g_channel_reset
    reset_copy channel_reset (.clk(clk_proc), .rst_in(rst_proc), .rst_out(rst_channel_group[group]));
  end
  reset_copy merge_reset (.clk(clk_proc), .rst_in(rst_proc), .rst_out(rst_merge));
  reset_copy coinc_reset (.clk(clk_proc), .rst_in(rst_proc), .rst_out(rst_coinc));
  reset_copy cluster_reset (.clk(clk_proc), .rst_in(rst_proc), .rst_out(rst_cluster));
  reset_copy spectra_reset (.clk(clk_proc), .rst_in(rst_proc), .rst_out(rst_spectra));
  reset_copy buffer_reset (.clk(clk_proc), .rst_in(rst_proc), .rst_out(rst_buffer));
  reset_copy buffer_sdram_reset (.clk(clk_sdram), .rst_in(rst_sdram), .rst_out(rst_buffer_sdram));
  reset_copy buffer_tx_reset (.clk(clk_eth_tx), .rst_in(rst_eth_tx), .rst_out(rst_buffer_tx));
  reset_copy buffer_rx_reset (.clk(clk_eth_rx), .rst_in(rst_eth_rx), .rst_out(rst_buffer_rx));

  // register file
  logic                bus_req;
  logic                bus_we;
  logic [15:0]         bus_addr;
  logic [31:0]         bus_wdata;
  logic                bus_ack;
  logic [31:0]         bus_rdata;
  logic [7:0]          bus_err;

  logic                run;
  logic                mapping_mode;
  logic [7:0]          run_number;
  logic                external_advance_enable;
  logic                software_advance;
  logic                gate_enable;
  logic                gate_active_low;
  logic                pixel_running;
  logic                records_owed;
  logic                running;
  logic [COARSE_BITS-1:0] time_now;
  logic [31:0]         pixel_number;
  logic [31:0]         merged_advances;
  logic [31:0]         lost_latches;

  settings_write_t     settings_write;
  logic [1:0]          counter_select;
  logic [31:0]         channel_counter [CHANNELS];
  logic [47:0]         channel_input [CHANNELS];
  logic [47:0]         channel_live [CHANNELS];

  coinc_cfg_t          coinc_cfg;
  cell_t               cell_map [CHANNELS];
  roi_write_t          roi_write;
  logic [31:0]         coinc_early;
  logic [31:0]         coinc_rejected;
  logic [31:0]         coinc_pileup;

  logic [1:0]          adc_train;
  logic [1:0]          adc_auto_retrain;
  logic [31:0]         adc_status [2];
  logic [1:0]          adc_sclk;
  logic [1:0]          adc_csn;
  logic [1:0]          adc_sdio_out;
  logic [1:0]          adc_sdio_oe;
  logic [1:0]          adc_sdio_in;

  logic [31:0]         dropped_events;
  logic [31:0]         dropped_records;
  logic [4:0]          ring_size_log2;
  logic [31:0]         resend_timeout_us;
  logic                sdram_ready;
  logic [31:0]         ring_fill;

  logic [47:0]         mac_address;
  logic [31:0]         ip_address;
  logic [15:0]         stream_port;
  logic [31:0]         packets_sent;
  logic [31:0]         resends_seen;
  logic [31:0]         timeout_resends;
  logic [31:0]         rx_drops;
  logic                register_command;
  logic                rx_delay_loadn;
  logic                rx_delay_move;
  logic                rx_delay_direction;
  logic                mdio_out;
  logic                mdio_oe;
  logic                link_up;

  logic                flash_sclk;

  reg_file #(.CONFIRM_TIMEOUT_LOG2(CONFIRM_TIMEOUT_LOG2), .RX_TRIAL_LOG2(RX_TRIAL_LOG2)) registers (
    .clk(clk_proc),
    .rst(rst_registers),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .bus_err(bus_err),
    .run(run),
    .mapping_mode(mapping_mode),
    .run_number(run_number),
    .external_advance_enable(external_advance_enable),
    .software_advance(software_advance),
    .gate_enable(gate_enable),
    .gate_active_low(gate_active_low),
    .running(running),
    .time_now(time_now),
    .pixel_number(pixel_number),
    .merged_advances(merged_advances),
    .lost_latches(lost_latches),
    .settings_write(settings_write),
    .counter_select(counter_select),
    .channel_counter(channel_counter),
    .coinc_cfg(coinc_cfg),
    .cell_map(cell_map),
    .roi_write(roi_write),
    .coinc_early(coinc_early),
    .coinc_rejected(coinc_rejected),
    .coinc_pileup(coinc_pileup),
    .adc_train(adc_train),
    .adc_auto_retrain(adc_auto_retrain),
    .adc_status(adc_status),
    .adc_sclk(adc_sclk),
    .adc_csn(adc_csn),
    .adc_sdio_out(adc_sdio_out),
    .adc_sdio_oe(adc_sdio_oe),
    .adc_sdio_in(adc_sdio_in),
    .dropped_events(dropped_events),
    .dropped_records(dropped_records),
    .clk_sdram(clk_sdram),
    .rst_sdram(rst_sdram),
    .ring_size_log2(ring_size_log2),
    .resend_timeout_us(resend_timeout_us),
    .sdram_ready(sdram_ready),
    .ring_fill(ring_fill),
    .mac_address(mac_address),
    .ip_address(ip_address),
    .stream_port(stream_port),
    .packets_sent(packets_sent),
    .resends_seen(resends_seen),
    .timeout_resends(timeout_resends),
    .rx_drops(rx_drops),
    .link_up(link_up),
    .eth_in_reset(rst_eth_tx),
    .register_command(register_command),
    .rx_delay_loadn(rx_delay_loadn),
    .rx_delay_move(rx_delay_move),
    .rx_delay_direction(rx_delay_direction),
    .mdc(eth_mdc),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(eth_mdio),
    .flash_sclk(flash_sclk),
    .flash_csn(flash_csn),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

  // phy management pin
  assign eth_mdio = mdio_oe ? mdio_out : 1'bz;

  // ADC control pins
  assign adca_sclk = adc_sclk[0];
  assign adca_csn = adc_csn[0];
  assign adca_sdio = adc_sdio_oe[0] ? adc_sdio_out[0] : 1'bz;
  assign adcb_sclk = adc_sclk[1];
  assign adcb_csn = adc_csn[1];
  assign adcb_sdio = adc_sdio_oe[1] ? adc_sdio_out[1] : 1'bz;
  assign adc_sdio_in = {adcb_sdio, adca_sdio};

  // the converters are held in reset with the processing domain
  assign adca_reset = rst_proc;
  assign adcb_reset = rst_proc;

  // configuration flash clock
  USRMCLK flash_clock (.USRMCLKI(flash_sclk), .USRMCLKTS(1'b0));

  // pixel control, time base and markers
  logic    sample_ce_next;
  logic    counter_latch;
  logic    stop_passed;
  logic    gate_veto;
  logic [1:0] lanes_valid;
  stream_t marker_head;
  logic    marker_valid;
  logic    marker_pop;
  ts_t     marker_horizon;

  pixel_control pixel (
    .clk(clk_proc),
    .rst(rst_pixel),
    .run(run),
    .mapping_mode(mapping_mode),
    .run_number(run_number),
    .external_advance(external_advance_enable),
    .software_advance(software_advance),
    .gate_enable(gate_enable),
    .gate_active_low(gate_active_low),
    .pixel_adv(pixel_adv),
    .gate_in(gate_in),
    .adc_lanes_valid(lanes_valid),
    .stop_passed(stop_passed),
    .sample_ce(),
    .sample_ce_next(sample_ce_next),
    .time_now(time_now),
    .boundary_ce(),
    .counter_latch(counter_latch),
    .gate_veto(gate_veto),
    .running(pixel_running),
    .pixel_number(pixel_number),
    .marker_drops(),
    .marker_head(marker_head),
    .marker_valid(marker_valid),
    .marker_pop(marker_pop),
    .marker_horizon(marker_horizon)
  );

  // ADC capture, one per side
  logic [ADC_CHANNELS*SAMPLE_BITS-1:0] adc_samples [2];
  logic [1:0] clock_present;
  logic [1:0] frame_locked;
  logic [1:0] release_done;
  logic [7:0] retrain_count [2];
  logic [7:0] adc_phase [2];
  logic [8:0] lane_status [2];

  // each capture side takes its own copy of the sample strobe, because the two
  // sides lie at opposite edges of the die
  logic [1:0] capture_sample_ce;

  strobe_copy adca_sample_ce (.clk(clk_proc), .d(sample_ce_next), .q(capture_sample_ce[0]));
  strobe_copy adcb_sample_ce (.clk(clk_proc), .d(sample_ce_next), .q(capture_sample_ce[1]));

  adc_capture adca (
    .dco(adca_dco),
    .fco(adca_fco),
    .data(adca_data),
    .board_rst(board_rst),
    .clk(clk_proc),
    .rst(rst_capture[0]),
    .sample_ce(capture_sample_ce[0]),
    .sample_ce_next(sample_ce_next),
    .train(adc_train[0]),
    .auto_retrain(adc_auto_retrain[0]),
    .samples(adc_samples[0]),
    .lanes_valid(lanes_valid[0]),
    .clock_present(clock_present[0]),
    .frame_locked(frame_locked[0]),
    .release_done(release_done[0]),
    .retrain_count(retrain_count[0]),
    .phase(adc_phase[0]),
    .lane_status(lane_status[0]),
    .word_clk()
  );

  adc_capture adcb (
    .dco(adcb_dco),
    .fco(adcb_fco),
    .data(adcb_data),
    .board_rst(board_rst),
    .clk(clk_proc),
    .rst(rst_capture[1]),
    .sample_ce(capture_sample_ce[1]),
    .sample_ce_next(sample_ce_next),
    .train(adc_train[1]),
    .auto_retrain(adc_auto_retrain[1]),
    .samples(adc_samples[1]),
    .lanes_valid(lanes_valid[1]),
    .clock_present(clock_present[1]),
    .frame_locked(frame_locked[1]),
    .release_done(release_done[1]),
    .retrain_count(retrain_count[1]),
    .phase(adc_phase[1]),
    .lane_status(lane_status[1]),
    .word_clk()
  );

  for (genvar side = 0; side < 2; side++) begin : status
    assign adc_status[side] = {3'd0, lane_status[side][7:3], adc_phase[side], retrain_count[side], lane_status[side][8],
                               lane_status[side][2:0], release_done[side], lanes_valid[side],
                               frame_locked[side], clock_present[side]};
  end

  // channel processors
  stream_t merge_head [MERGE_INPUTS];
  logic    merge_valid [MERGE_INPUTS];
  logic    merge_pop [MERGE_INPUTS];
  logic    merge_ready [MERGE_INPUTS];
  ts_t     merge_horizon [MERGE_INPUTS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channels
    localparam int SIDE = channel / ADC_CHANNELS;
    localparam int INPUT = channel % ADC_CHANNELS;

    event_t event_head;

    channel_slice #(.CHANNEL(channel)) slice (
      .clk(clk_proc),
      .rst(rst_channel_group[channel / 4]),
      .sample_ce_next(sample_ce_next),
      .sample(adc_samples[SIDE][INPUT*SAMPLE_BITS +: SAMPLE_BITS]),
      .sample_valid(lanes_valid[SIDE]),
      .time_now(time_now),
      .gate_veto(gate_veto),
      .settings_write(settings_write),
      .counter_select(counter_select),
      .counter_word(channel_counter[channel]),
      .head(event_head),
      .head_valid(merge_valid[channel]),
      .head_pop(merge_ready[channel]),
      .horizon(merge_horizon[channel]),
      .live_count(channel_live[channel]),
      .input_count(channel_input[channel])
    );

    assign merge_head[channel] = '{marker: 1'b0, source: 4'(channel), ev: event_head};
  end

  assign merge_head[MARKER_INPUT] = marker_head;
  assign merge_valid[MARKER_INPUT] = marker_valid;
  assign marker_pop = merge_pop[MARKER_INPUT];
  assign merge_horizon[MARKER_INPUT] = marker_horizon;

  // merge and coincidence
  stream_t merged;
  logic    merged_valid;
  logic    merged_ready;
  ts_t     merged_horizon;

  event_merge merge (
    .clk(clk_proc),
    .rst(rst_merge),
    .in_head(merge_head),
    .in_valid(merge_valid),
    .in_pop(merge_pop),
    .in_ready(merge_ready),
    .in_horizon(merge_horizon),
    .out(merged),
    .out_valid(merged_valid),
    .out_ready(merged_ready),
    .out_horizon(merged_horizon)
  );

  cluster_t coinc_out;
  logic     coinc_out_valid;
  logic     coinc_out_ready;
  cluster_t cluster;
  logic     cluster_valid;
  logic     cluster_ready;

  // local copy of the quasi-static coincidence settings
  coinc_cfg_t coinc_cfg_local;
  cell_t      cell_map_local [CHANNELS];

  always_ff @(posedge clk_proc) begin
    coinc_cfg_local <= coinc_cfg;
    for (int channel = 0; channel < CHANNELS; channel++)
      cell_map_local[channel] <= cell_map[channel];
  end

  // the merge output is registered once more beside the coincidence unit,
  // whose lookups of a loaded item start from it in the same cycle
  stream_t staged;
  logic    staged_valid;
  logic    staged_ready;

  assign merged_ready = !rst_coinc && (!staged_valid || staged_ready);

  always_ff @(posedge clk_proc) begin
    if (merged_ready) begin
      staged <= merged;
      staged_valid <= merged_valid;
    end
    if (rst_coinc)
      staged_valid <= 1'b0;
  end

  coincidence coinc (
    .clk(clk_proc),
    .rst(rst_coinc),
    .in(staged),
    .in_valid(staged_valid),
    .in_ready(staged_ready),
    .in_horizon(merged_horizon),
    .cfg(coinc_cfg_local),
    .cell_map(cell_map_local),
    .out(coinc_out),
    .out_valid(coinc_out_valid),
    .out_ready(coinc_out_ready),
    .early_closes(coinc_early),
    .rejected(coinc_rejected),
    .pileup_drops(coinc_pileup)
  );

  // the spectra and the list packer decide on the cluster in the cycle they
  // see it, so it comes from registers rather than the coincidence queue
  skid_buffer #(.WIDTH($bits(cluster_t))) cluster_slice (
    .clk(clk_proc),
    .rst(rst_cluster),
    .in_data(coinc_out),
    .in_valid(coinc_out_valid),
    .in_ready(coinc_out_ready),
    .out_data(cluster),
    .out_valid(cluster_valid),
    .out_ready(cluster_ready)
  );

  // the cluster stream goes to the list packer always and to the spectra in
  // mapping mode, and leaves only when both take it
  logic spectra_ready;
  logic buffer_ready;
  logic [63:0] record_word;
  logic        record_valid;
  logic        record_first;
  logic        record_last;
  logic        record_ready;
  logic        record_busy;
  logic        readout_busy;
  logic        spectra_stop_done;
  logic        stop_owed;

  // each side takes the cluster on its own and it leaves when both have it,
  // so neither side's valid waits on the other's ready
  logic spectra_taken;
  logic buffer_taken;
  logic spectra_valid;
  logic buffer_valid;

  assign stop_passed = cluster_valid && cluster_ready && cluster.marker && cluster.source == MARK_STOP;
  assign spectra_valid = cluster_valid && mapping_mode && !spectra_taken;
  assign buffer_valid = cluster_valid && !buffer_taken;
  assign cluster_ready = (buffer_taken || buffer_ready) && (!mapping_mode || spectra_taken || spectra_ready);

  always_ff @(posedge clk_proc or posedge rst_cluster)
    if (rst_cluster) begin
      spectra_taken <= 1'b0;
      buffer_taken <= 1'b0;
    end else if (cluster_valid && cluster_ready) begin
      spectra_taken <= 1'b0;
      buffer_taken <= 1'b0;
    end else begin
      if (spectra_valid && spectra_ready)
        spectra_taken <= 1'b1;
      if (buffer_valid && buffer_ready)
        buffer_taken <= 1'b1;
    end

  // the spectra decide on a marker from their input in one cycle, so it comes
  // from registers beside them, and their ready stays off the fork
  cluster_t spectra_in;
  logic     spectra_in_valid;
  logic     spectra_in_ready;

  skid_buffer #(.WIDTH($bits(cluster_t))) spectra_slice (
    .clk(clk_proc),
    .rst(rst_cluster),
    .in_data(cluster),
    .in_valid(spectra_valid),
    .in_ready(spectra_ready),
    .out_data(spectra_in),
    .out_valid(spectra_in_valid),
    .out_ready(spectra_in_ready)
  );

  spectrum_banks spectra (
    .clk(clk_proc),
    .rst(rst_spectra),
    .enable(mapping_mode),
    .in(spectra_in),
    .in_valid(spectra_in_valid),
    .in_ready(spectra_in_ready),
    .counter_latch(counter_latch),
    .time_now(time_now),
    .channel_live(channel_live),
    .channel_input(channel_input),
    .roi_write(roi_write),
    .record_word(record_word),
    .record_valid(record_valid),
    .record_first(record_first),
    .record_last(record_last),
    .record_ready(record_ready),
    .merged_advances(merged_advances),
    .lost_latches(lost_latches),
    .stop_done(spectra_stop_done),
    .readout_busy(readout_busy)
  );

  // A mapping run stays running until the STOP's record and every one before
  // it has been written to the ring or dropped, so that the mode cannot change
  // under a record. The flag covers the STOP from the fork to the spectra,
  // and the readout and the ring writer take over from there.
  always_ff @(posedge clk_proc)
    if (rst_cluster)
      stop_owed <= 1'b0;
    else if (stop_passed && mapping_mode)
      stop_owed <= 1'b1;
    else if (spectra_stop_done)
      stop_owed <= 1'b0;

  assign records_owed = stop_owed || readout_busy || record_busy;
  assign running = pixel_running || records_owed;

  // SDRAM ring and stream
  logic [31:0] stream_word;
  logic [3:0]  stream_epoch;
  logic        stream_valid;
  logic        stream_ready;
  logic [9:0]  stream_level;
  logic [3:0]  replay_epoch;
  logic [63:0] replay_offset;
  logic        replay_timeout;
  logic        replay_toggle;
  logic [26:3] sent_offset;
  logic [3:0]  sent_epoch;
  logic        sent_valid;
  logic [63:0] ack_offset;
  logic        ack_load;
  logic        resend_load;

  buffer_top buffer (
    .clk(clk_proc),
    .rst(rst_buffer),
    .in(cluster),
    .in_valid(buffer_valid),
    .in_ready(buffer_ready),
    .mapping_mode(mapping_mode),
    .record_word(record_word),
    .record_valid(record_valid),
    .record_first(record_first),
    .record_last(record_last),
    .record_ready(record_ready),
    .dropped_events(dropped_events),
    .dropped_records(dropped_records),
    .record_busy(record_busy),
    .clk_sdram(clk_sdram),
    .rst_sdram(rst_buffer_sdram),
    .clk_sdram_shift(clk_sdram_shift),
    .ring_size_log2(ring_size_log2),
    .resend_timeout_us(resend_timeout_us),
    .sdram_ready(sdram_ready),
    .ring_fill(ring_fill),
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
    .clk_tx(clk_eth_tx),
    .rst_tx(rst_buffer_tx),
    .stream_word(stream_word),
    .stream_epoch(stream_epoch),
    .stream_valid(stream_valid),
    .stream_ready(stream_ready),
    .stream_level(stream_level),
    .replay_epoch(replay_epoch),
    .replay_offset(replay_offset),
    .replay_timeout(replay_timeout),
    .replay_toggle(replay_toggle),
    .sent_offset(sent_offset),
    .sent_epoch(sent_epoch),
    .sent_valid(sent_valid),
    .clk_rx(clk_eth_rx),
    .rst_rx(rst_buffer_rx),
    .ack_offset(ack_offset),
    .ack_load(ack_load),
    .resend_load(resend_load)
  );

  // Ethernet
  eth_top ethernet (
    .eth_rxc(eth_rxc),
    .eth_rx_ctl(eth_rx_ctl),
    .eth_rxd(eth_rxd),
    .eth_txc(eth_txc),
    .eth_tx_ctl(eth_tx_ctl),
    .eth_txd(eth_txd),
    .eth_rst_n(eth_rst_n),
    .eth_int_n(eth_int_n),
    .clk_tx(clk_eth_tx),
    .rst_tx(rst_eth_tx),
    .clk_rx(clk_eth_rx),
    .rst_rx(rst_eth_rx),
    .clk(clk_proc),
    .rst(rst_proc),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .bus_err(bus_err),
    .register_command(register_command),
    .rx_delay_loadn(rx_delay_loadn),
    .rx_delay_move(rx_delay_move),
    .rx_delay_direction(rx_delay_direction),
    .mac_address(mac_address),
    .ip_address(ip_address),
    .stream_port(stream_port),
    .packets_sent(packets_sent),
    .resends_seen(resends_seen),
    .timeout_resends(timeout_resends),
    .rx_drops(rx_drops),
    .link_up(link_up),
    .stream_word(stream_word),
    .stream_epoch(stream_epoch),
    .stream_valid(stream_valid),
    .stream_ready(stream_ready),
    .stream_level(stream_level),
    .replay_epoch(replay_epoch),
    .replay_offset(replay_offset),
    .replay_timeout(replay_timeout),
    .replay_toggle(replay_toggle),
    .sent_offset(sent_offset),
    .sent_epoch(sent_epoch),
    .sent_valid(sent_valid),
    .ack_offset(ack_offset),
    .ack_load(ack_load),
    .resend_load(resend_load)
  );

  // status LEDs
  assign led = {link_up, lanes_valid[1], lanes_valid[0], running};

endmodule

`default_nettype wire
