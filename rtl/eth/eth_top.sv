`default_nettype none

module eth_top
  import dpp_pkg::*;
#(
  parameter int FLUSH_CYCLES = 12500
) (
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_rst_n,
  input  logic        eth_int_n,

  input  logic        clk_tx,
  input  logic        rst_tx,
  output logic        clk_rx,
  output logic        rst_rx,
  input  logic        clk,
  input  logic        rst,

  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic [7:0]  bus_err,
  output logic        register_command,

  input  logic        rx_delay_loadn,
  input  logic        rx_delay_move,
  input  logic        rx_delay_direction,

  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,
  input  logic [15:0] stream_port,
  output logic [31:0] packets_sent,
  output logic [31:0] resends_seen,
  output logic [31:0] timeout_resends,
  output logic [31:0] rx_drops,
  output logic        link_up,

  input  logic [31:0] stream_word,
  input  logic [3:0]  stream_epoch,
  input  logic        stream_valid,
  output logic        stream_ready,
  input  logic [9:0]  stream_level,
  input  logic [3:0]  replay_epoch,
  input  logic [63:0] replay_offset,
  input  logic        replay_toggle,
  input  logic        replay_timeout,
  output logic [26:3] sent_offset,
  output logic [3:0]  sent_epoch,
  output logic        sent_valid,

  output logic [63:0] ack_offset,
  output logic        ack_load,
  output logic        resend_load
);

  // the phy reset follows the proc reset

  always_ff @(posedge clk)
    eth_rst_n <= !rst;

  // line interface
  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;
  logic       rx_preamble;
  logic       rx_sfd;
  logic [7:0] tx_byte;
  logic       tx_en;

  eth_rgmii_rx rgmii_rx (
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .delay_loadn(rx_delay_loadn), .delay_move(rx_delay_move),
    .delay_direction(rx_delay_direction), .clk_rx, .rx_byte, .rx_dv, .rx_er, .rx_preamble, .rx_sfd);

  eth_rgmii_tx rgmii_tx (
    .clk_tx, .tx_byte, .tx_en, .eth_txc, .eth_tx_ctl, .eth_txd);

  // receive clock presence, judged in eth_tx without its reset so that a
  // reset of eth_tx alone leaves eth_rx running
  logic [1:0] rx_divider = '0;
  logic       divider_tx;
  logic       divider_seen = 1'b0;
  logic [3:0] quiet = '1;
  logic [5:0] lively = '0;
  logic       present = 1'b0;

  always_ff @(posedge clk_rx)
    rx_divider <= rx_divider + 1'b1;

  sync_bit divider_sync (.clk(clk_tx), .d(rx_divider[1]), .q(divider_tx));

  always_ff @(posedge clk_tx) begin
    divider_seen <= divider_tx;
    if (divider_seen != divider_tx) begin
      quiet <= '0;
      if (lively != '1)
        lively <= lively + 1'b1;
    end else if (quiet != '1) begin
      quiet <= quiet + 1'b1;
    end else begin
      lively <= '0;
    end
    if (quiet == '1)
      present <= 1'b0;
    else if (lively == '1)
      present <= 1'b1;
  end

  reset_sync rx_reset (.clk(clk_rx), .rst_in(!present), .rst_out(rst_rx));

  sync_bit link_sync (.clk(clk), .d(present), .q(link_up));

  // local reset copies, one per group of users, each asserted with its
  // domain reset and released one edge after it, so that no reset net
  // crosses the die within a cycle
  logic settings_rst;
  logic bridge_rst;
  logic count_rst;

  reset_copy settings_reset (.clk, .rst_in(rst), .rst_out(settings_rst));
  reset_copy bridge_reset (.clk, .rst_in(rst), .rst_out(bridge_rst));
  reset_copy count_reset (.clk, .rst_in(rst), .rst_out(count_rst));

  logic settings_rst_rx;
  logic receive_rst;
  logic destination_rst;
  logic count_rst_rx;

  reset_copy settings_rx_reset (.clk(clk_rx), .rst_in(rst_rx), .rst_out(settings_rst_rx));
  reset_copy receive_reset (.clk(clk_rx), .rst_in(rst_rx), .rst_out(receive_rst));
  reset_copy destination_reset (.clk(clk_rx), .rst_in(rst_rx), .rst_out(destination_rst));
  reset_copy count_rx_reset (.clk(clk_rx), .rst_in(rst_rx), .rst_out(count_rst_rx));

  logic settings_rst_tx;
  logic slice_rst;
  logic stream_rst;
  logic count_rst_tx;

  reset_copy settings_tx_reset (.clk(clk_tx), .rst_in(rst_tx), .rst_out(settings_rst_tx));
  reset_copy slice_reset (.clk(clk_tx), .rst_in(rst_tx), .rst_out(slice_rst));
  reset_copy stream_reset (.clk(clk_tx), .rst_in(rst_tx), .rst_out(stream_rst));
  reset_copy count_tx_reset (.clk(clk_tx), .rst_in(rst_tx), .rst_out(count_rst_tx));

  // network settings, reloaded from proc every 64 cycles
  logic [5:0]  reload_timer;
  logic        settings_busy_rx;
  logic        settings_busy_tx;
  logic [79:0] settings_rx;
  logic [79:0] settings_rx_local;
  logic [95:0] settings_tx_local;
  logic [95:0] settings_tx;
  logic        settings_load_rx;
  logic        settings_load_tx;
  logic        settings_valid_rx;
  logic        settings_valid_tx;
  logic        settings_reload;

  always_ff @(posedge clk)
    if (settings_rst) begin
      reload_timer <= '0;
      settings_reload <= 1'b0;
    end else begin
      reload_timer <= reload_timer + 1'b1;
      settings_reload <= reload_timer == '0;
    end

  cdc_handshake #(.WIDTH(80)) settings_to_rx (
    .src_clk(clk), .src_rst(settings_rst), .src_data({mac_address, ip_address}),
    .src_load(settings_reload && !settings_busy_rx), .src_busy(settings_busy_rx),
    .dst_clk(clk_rx), .dst_rst(settings_rst_rx), .dst_data(settings_rx),
    .dst_valid(settings_load_rx));

  cdc_handshake #(.WIDTH(96)) settings_to_tx (
    .src_clk(clk), .src_rst(settings_rst), .src_data({mac_address, ip_address, stream_port}),
    .src_load(settings_reload && !settings_busy_tx), .src_busy(settings_busy_tx),
    .dst_clk(clk_tx), .dst_rst(settings_rst_tx), .dst_data(settings_tx),
    .dst_valid(settings_load_tx));

  // plain copies, so that the handshake registers sit by their enable and
  // only these copies spread out to the users
  always_ff @(posedge clk_rx)
    settings_rx_local <= settings_rx;

  always_ff @(posedge clk_tx)
    settings_tx_local <= settings_tx;

  // the valid flags wait until the copies and the compares behind them hold
  // the first value
  logic [2:0] settings_delay_rx;
  logic [2:0] settings_delay_tx;

  always_ff @(posedge clk_rx)
    if (settings_rst_rx) begin
      settings_delay_rx <= '0;
      settings_valid_rx <= 1'b0;
    end else begin
      settings_delay_rx <= {settings_delay_rx[1:0], settings_load_rx};
      if (settings_delay_rx[2])
        settings_valid_rx <= 1'b1;
    end

  always_ff @(posedge clk_tx)
    if (settings_rst_tx) begin
      settings_delay_tx <= '0;
      settings_valid_tx <= 1'b0;
    end else begin
      settings_delay_tx <= {settings_delay_tx[1:0], settings_load_tx};
      if (settings_delay_tx[2])
        settings_valid_tx <= 1'b1;
    end

  // receive side
  logic        arp_req;
  logic        arp_req_tx;
  logic        arp_ack;
  logic        arp_ack_rx;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;

  logic        icmp_req;
  logic        icmp_req_tx;
  logic        icmp_ack;
  logic        icmp_ack_rx;
  logic [47:0] icmp_mac;
  logic [31:0] icmp_ip;
  logic [10:0] icmp_length;
  logic [15:0] icmp_checksum;
  logic        icmp_wr_en;
  logic [8:0]  icmp_wr_addr;
  logic [31:0] icmp_wr_data;
  logic [8:0]  icmp_rd_addr;
  logic [31:0] icmp_rd_data;

  logic        command_req;
  logic        command_req_proc;
  logic        command_ack;
  logic        command_ack_rx;
  logic [47:0] command_mac;
  logic [31:0] command_ip;
  logic [15:0] command_port;
  logic [31:0] command_sequence;
  logic [5:0]  command_count;
  logic        command_wr_en;
  logic [4:0]  command_wr_addr;
  logic [63:0] command_wr_data;
  logic        command_rd_en;
  logic [4:0]  command_rd_addr;
  logic [63:0] command_rd_data;

  logic        destination_valid;
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [5:0]  destination_timer;

  logic [31:0] resends_rx;
  logic        reset_drop_rx;

  eth_rx receive (
    .clk(clk_rx), .rst(receive_rst), .rx_byte, .rx_dv, .rx_er, .rx_preamble, .rx_sfd,
    .own_mac(settings_rx_local[79:32]), .own_ip(settings_rx_local[31:0]), .settings_valid(settings_valid_rx),
    .arp_req, .arp_ack(arp_ack_rx), .arp_mac, .arp_ip,
    .icmp_req, .icmp_ack(icmp_ack_rx), .icmp_mac, .icmp_ip, .icmp_length, .icmp_checksum,
    .icmp_wr_en, .icmp_wr_addr, .icmp_wr_data,
    .command_req, .command_ack(command_ack_rx), .command_mac, .command_ip, .command_port,
    .command_sequence, .command_count, .command_wr_en, .command_wr_addr, .command_wr_data,
    .destination_valid, .destination_mac, .destination_ip,
    .ack_offset, .ack_load, .resend_load,
    .resends_seen(resends_rx), .reset_drop(reset_drop_rx));

  // eth_rx to eth_tx
  sync_bit arp_req_sync (.clk(clk_tx), .d(arp_req), .q(arp_req_tx));
  sync_bit arp_ack_sync (.clk(clk_rx), .d(arp_ack), .q(arp_ack_rx));

  // the last valid destination is offered to eth_tx every 64 cycles, so
  // eth_tx keeps it through a reset of eth_rx and regains it after its own
  logic        destination_free;
  logic        destination_send;
  logic        destination_req;
  logic        destination_req_tx;
  logic        destination_ack;
  logic        destination_ack_rx;
  logic [47:0] offered_mac;
  logic [31:0] offered_ip;

  assign destination_free = !destination_req && !destination_ack_rx;

  always_ff @(posedge clk_rx)
    if (destination_rst) begin
      destination_timer <= '0;
      destination_send <= 1'b0;
      destination_req <= 1'b0;
    end else begin
      destination_timer <= destination_timer + 1'b1;
      destination_send <= destination_timer == '0 && destination_free && destination_valid;
      if (destination_send)
        destination_req <= 1'b1;
      else if (destination_ack_rx)
        destination_req <= 1'b0;
    end

  always_ff @(posedge clk_rx)
    if (destination_send) begin
      offered_mac <= destination_mac;
      offered_ip <= destination_ip;
    end

  sync_bit destination_req_sync (.clk(clk_tx), .d(destination_req), .q(destination_req_tx));
  sync_bit destination_ack_sync (.clk(clk_rx), .d(destination_ack), .q(destination_ack_rx));

  sync_bit icmp_req_sync (.clk(clk_tx), .d(icmp_req), .q(icmp_req_tx));
  sync_bit icmp_ack_sync (.clk(clk_rx), .d(icmp_ack), .q(icmp_ack_rx));

  sdp_ram #(.WIDTH(32), .DEPTH_LOG2(9)) icmp_buffer (
    .wr_clk(clk_rx), .wr_en(icmp_wr_en), .wr_addr(icmp_wr_addr), .wr_data(icmp_wr_data),
    .rd_clk(clk_tx), .rd_en(1'b1), .rd_addr(icmp_rd_addr), .rd_data(icmp_rd_data));

  // eth_rx to proc and the bridge
  logic        reply_req;
  logic        reply_req_tx;
  logic        reply_ack;
  logic        reply_ack_proc;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_port;
  logic [31:0] reply_sequence;
  logic [5:0]  reply_count;
  logic        reply_wr_en;
  logic [4:0]  reply_wr_addr;
  logic [63:0] reply_wr_data;
  logic        reply_rd_en;
  logic [4:0]  reply_rd_addr;
  logic [63:0] reply_rd_data;

  sync_bit command_req_sync (.clk(clk), .d(command_req), .q(command_req_proc));
  sync_bit command_ack_sync (.clk(clk_rx), .d(command_ack), .q(command_ack_rx));

  sdp_ram #(.WIDTH(64), .DEPTH_LOG2(5)) command_buffer (
    .wr_clk(clk_rx), .wr_en(command_wr_en), .wr_addr(command_wr_addr), .wr_data(command_wr_data),
    .rd_clk(clk), .rd_en(command_rd_en), .rd_addr(command_rd_addr), .rd_data(command_rd_data));

  eth_bridge bridge (
    .clk, .rst(bridge_rst),
    .command_req(command_req_proc), .command_ack, .command_mac, .command_ip, .command_port,
    .command_sequence, .command_count, .command_rd_en, .command_rd_addr, .command_rd_data,
    .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata, .bus_err,
    .command_start(register_command), .reply_req, .reply_ack(reply_ack_proc), .reply_mac, .reply_ip, .reply_port, .reply_sequence,
    .reply_count, .reply_wr_en, .reply_wr_addr, .reply_wr_data);

  sync_bit reply_req_sync (.clk(clk_tx), .d(reply_req), .q(reply_req_tx));
  sync_bit reply_ack_sync (.clk(clk), .d(reply_ack), .q(reply_ack_proc));

  sdp_ram #(.WIDTH(64), .DEPTH_LOG2(5)) reply_buffer (
    .wr_clk(clk), .wr_en(reply_wr_en), .wr_addr(reply_wr_addr), .wr_data(reply_wr_data),
    .rd_clk(clk_tx), .rd_en(reply_rd_en), .rd_addr(reply_rd_addr), .rd_data(reply_rd_data));

  // transmit side
  logic        packet_ready;
  logic [8:0]  packet_words;
  logic [63:0] packet_offset;
  logic        packet_done;
  logic        packet_busy;
  logic [7:0]  packet_rd_addr;
  logic [31:0] packet_rd_data;
  logic [31:0] packets_tx;
  logic        stream_announce;

  // the sender decides on a registered copy of the read fifo head, so that
  // no path runs from the fifo ram output back to its read enable
  logic [31:0] slice_word;
  logic [3:0]  slice_epoch;
  logic        slice_valid;
  logic        slice_ready;

  skid_buffer #(.WIDTH(36)) stream_slice (
    .clk(clk_tx), .rst(slice_rst),
    .in_data({stream_epoch, stream_word}), .in_valid(stream_valid), .in_ready(stream_ready),
    .out_data({slice_epoch, slice_word}), .out_valid(slice_valid), .out_ready(slice_ready));

  eth_stream #(.FLUSH_CYCLES(FLUSH_CYCLES)) stream (
    .clk(clk_tx), .rst(stream_rst),
    .stream_word(slice_word), .stream_epoch(slice_epoch), .stream_valid(slice_valid),
    .stream_ready(slice_ready),
    .replay_epoch, .replay_offset, .replay_toggle, .announce(stream_announce),
    .sent_offset, .sent_epoch, .sent_valid,
    .packet_ready, .packet_words, .packet_offset, .packet_done, .packet_busy,
    .packet_rd_addr, .packet_rd_data);

  eth_tx transmit (
    .clk(clk_tx), .rst(rst_tx),
    .own_mac(settings_tx_local[95:48]), .own_ip(settings_tx_local[47:16]),
    .stream_port(settings_tx_local[15:0]),
    .settings_valid(settings_valid_tx),
    .arp_req(arp_req_tx), .arp_ack, .arp_mac, .arp_ip,
    .icmp_req(icmp_req_tx), .icmp_ack, .icmp_mac, .icmp_ip, .icmp_length, .icmp_checksum,
    .icmp_rd_addr, .icmp_rd_data,
    .reply_req(reply_req_tx), .reply_ack, .reply_mac, .reply_ip, .reply_port, .reply_sequence,
    .reply_count, .reply_rd_en, .reply_rd_addr, .reply_rd_data,
    .destination_req(destination_req_tx), .destination_ack,
    .destination_mac(offered_mac), .destination_ip(offered_ip),
    .packet_ready, .packet_words, .packet_offset, .packet_done, .packet_busy,
    .packet_rd_addr, .packet_rd_data,
    .tx_byte, .tx_en, .packets_sent(packets_tx));

  // replays that the buffer started on its resend timer, counted when the
  // sender takes their announcement
  logic [31:0] timeouts_tx;

  always_ff @(posedge clk_tx)
    if (count_rst_tx)
      timeouts_tx <= '0;
    else if (stream_announce && replay_timeout)
      timeouts_tx <= timeouts_tx + 1'b1;

  // counters to proc
  logic [5:0] count_timer_tx;
  logic [5:0] count_timer_rx;
  logic       packets_busy;
  logic       packets_reload;
  logic       timeouts_busy;
  logic       timeouts_reload;
  logic       resends_reload;
  logic       resends_busy;
  logic       packets_load;
  logic       timeouts_load;
  logic       resends_load;
  logic [31:0] packets_proc;
  logic [31:0] timeouts_proc;
  logic [31:0] resends_proc;

  always_ff @(posedge clk_tx)
    if (count_rst_tx) begin
      count_timer_tx <= '0;
      packets_reload <= 1'b0;
      timeouts_reload <= 1'b0;
    end else begin
      count_timer_tx <= count_timer_tx + 1'b1;
      packets_reload <= count_timer_tx == '0 && !packets_busy;
      timeouts_reload <= count_timer_tx == '0 && !timeouts_busy;
    end

  always_ff @(posedge clk_rx)
    if (count_rst_rx) begin
      count_timer_rx <= '0;
      resends_reload <= 1'b0;
    end else begin
      count_timer_rx <= count_timer_rx + 1'b1;
      resends_reload <= count_timer_rx == '0 && !resends_busy;
    end

  cdc_handshake #(.WIDTH(32)) packets_crossing (
    .src_clk(clk_tx), .src_rst(count_rst_tx), .src_data(packets_tx),
    .src_load(packets_reload), .src_busy(packets_busy),
    .dst_clk(clk), .dst_rst(count_rst), .dst_data(packets_proc), .dst_valid(packets_load));

  cdc_handshake #(.WIDTH(32)) timeouts_crossing (
    .src_clk(clk_tx), .src_rst(count_rst_tx), .src_data(timeouts_tx),
    .src_load(timeouts_reload), .src_busy(timeouts_busy),
    .dst_clk(clk), .dst_rst(count_rst), .dst_data(timeouts_proc), .dst_valid(timeouts_load));

  cdc_handshake #(.WIDTH(32)) resends_crossing (
    .src_clk(clk_rx), .src_rst(count_rst_rx), .src_data(resends_rx),
    .src_load(resends_reload), .src_busy(resends_busy),
    .dst_clk(clk), .dst_rst(count_rst), .dst_data(resends_proc), .dst_valid(resends_load));

  // frames dropped after an eth_rx reset are counted in proc, so the count
  // survives the reset that caused them
  logic reset_drop;

  pulse_sync drop_crossing (
    .src_clk(clk_rx), .src_rst(count_rst_rx), .src_pulse(reset_drop_rx),
    .dst_clk(clk), .dst_rst(count_rst), .dst_pulse(reset_drop));

  always_ff @(posedge clk)
    if (count_rst) begin
      packets_sent <= '0;
      timeout_resends <= '0;
      resends_seen <= '0;
      rx_drops <= '0;
    end else begin
      if (reset_drop)
        rx_drops <= rx_drops + 1'b1;
      if (packets_load)
        packets_sent <= packets_proc;
      if (timeouts_load)
        timeout_resends <= timeouts_proc;
      if (resends_load)
        resends_seen <= resends_proc;
    end

endmodule

`default_nettype wire
