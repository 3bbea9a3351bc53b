`default_nettype none

module eth_rx
  import dpp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  rx_byte,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic        rx_preamble,
  input  logic        rx_sfd,

  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic        settings_valid,

  output logic        arp_req,
  input  logic        arp_ack,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,

  output logic        icmp_req,
  input  logic        icmp_ack,
  output logic [47:0] icmp_mac,
  output logic [31:0] icmp_ip,
  output logic [10:0] icmp_length,
  output logic [15:0] icmp_checksum,
  output logic        icmp_wr_en,
  output logic [8:0]  icmp_wr_addr,
  output logic [31:0] icmp_wr_data,

  output logic        command_req,
  input  logic        command_ack,
  output logic [47:0] command_mac,
  output logic [31:0] command_ip,
  output logic [15:0] command_port,
  output logic [31:0] command_sequence,
  output logic [5:0]  command_count,
  output logic        command_wr_en,
  output logic [4:0]  command_wr_addr,
  output logic [63:0] command_wr_data,

  output logic        destination_valid,
  output logic [47:0] destination_mac,
  output logic [31:0] destination_ip,

  output logic [63:0] ack_offset,
  output logic        ack_load,
  output logic        resend_load,
  output logic [31:0] resends_seen,
  output logic        reset_drop
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int          MIN_FRAME   = 64;
  localparam int          MAX_FRAME   = 1518;

  function automatic logic [16:0] fold_once(input logic [25:0] value);
    return {1'b0, value[15:0]} + {7'd0, value[25:16]};
  endfunction

  // frame delimiting
  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} state_t;

  state_t      state;
  logic        in_frame;
  logic        frame_last;
  logic [10:0] position;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        line_error;

  assign in_frame = state == FRAME && rx_dv;
  assign frame_last = state == FRAME && !rx_dv;

  eth_crc32 fcs (.crc_in(crc), .data(rx_byte), .crc_out(crc_next));

  always_ff @(posedge clk)
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (rx_dv && rx_preamble)
            state <= PREAMBLE;
          else if (rx_dv)
            state <= DISCARD;
        PREAMBLE:
          if (!rx_dv)
            state <= IDLE;
          else if (rx_sfd)
            state <= FRAME;
          else if (!rx_preamble)
            state <= DISCARD;
        FRAME:
          if (!rx_dv)
            state <= IDLE;
        default:
          if (!rx_dv)
            state <= IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (state != FRAME) begin
      position <= '0;
      crc <= '1;
      line_error <= 1'b0;
    end else if (rx_dv) begin
      crc <= crc_next;
      if (position != '1)
        position <= position + 1'b1;
      if (rx_er)
        line_error <= 1'b1;
    end

  // header fields, each taken at its last byte; a one-hot strobe marks the
  // first 64 positions so that no field enable waits on a position compare
  logic [63:0] at;
  logic [55:0] recent;
  logic [47:0] target_mac;
  logic [47:0] source_mac;
  logic [15:0] ethertype;
  logic [63:0] arp_head;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic [31:0] arp_target_ip;
  logic [7:0]  ip_version;
  logic [15:0] ip_length;
  logic [13:0] ip_fragment;
  logic [7:0]  ip_protocol;
  logic [31:0] ip_source;
  logic [31:0] ip_target;
  logic [15:0] l4_first;
  logic [15:0] l4_second;
  logic [15:0] udp_length;
  logic [15:0] udp_checksum;
  logic [7:0]  app_version;
  logic [7:0]  app_type;
  logic [15:0] app_count;
  logic [15:0] command_bytes;
  logic [31:0] app_sequence;
  logic [63:0] app_offset;
  logic [10:0] frame_needed;
  logic [10:0] l4_next_to_last;
  logic [15:0] ip_payload;

  always_ff @(posedge clk)
    if (state == PREAMBLE)
      at <= 64'd1;
    else if (in_frame)
      at <= at << 1;
    else
      at <= '0;

  always_ff @(posedge clk) begin
    if (in_frame)
      recent <= {recent[47:0], rx_byte};
    if (at[5])
      target_mac <= {recent[39:0], rx_byte};
    if (at[11])
      source_mac <= {recent[39:0], rx_byte};
    if (at[13])
      ethertype <= {recent[7:0], rx_byte};
    if (at[14])
      ip_version <= rx_byte;
    if (at[17])
      ip_length <= {recent[7:0], rx_byte};
    if (at[18]) begin
      frame_needed <= ip_length[10:0] + 11'd18;
      l4_next_to_last <= ip_length[10:0] + 11'd12;
      ip_payload <= ip_length - 16'd20;
    end
    if (at[21]) begin
      arp_head <= {recent, rx_byte};
      ip_fragment <= {recent[5:0], rx_byte};
    end
    if (at[23])
      ip_protocol <= rx_byte;
    if (at[27])
      arp_sender_mac <= {recent[39:0], rx_byte};
    if (at[29])
      ip_source <= {recent[23:0], rx_byte};
    if (at[31])
      arp_sender_ip <= {recent[23:0], rx_byte};
    if (at[33])
      ip_target <= {recent[23:0], rx_byte};
    if (at[35])
      l4_first <= {recent[7:0], rx_byte};
    if (at[37])
      l4_second <= {recent[7:0], rx_byte};
    if (at[39])
      udp_length <= {recent[7:0], rx_byte};
    if (at[41]) begin
      arp_target_ip <= {recent[23:0], rx_byte};
      udp_checksum <= {recent[7:0], rx_byte};
    end
    if (at[43]) begin
      app_version <= recent[7:0];
      app_type <= rx_byte;
    end
    if (at[45])
      app_count <= {recent[7:0], rx_byte};
    if (at[46])
      command_bytes <= 16'd16 + {app_count[12:0], 3'd0};
    if (at[49])
      app_sequence <= {recent[23:0], rx_byte};
    if (at[57])
      app_offset <= {recent, rx_byte};
  end

  // byte ranges
  logic ip_active;
  logic l4_active;
  logic icmp_active;
  logic command_active;
  logic l4_final;
  logic command_final;

  // the last-byte flags are compared a byte ahead, so each is one flop
  always_ff @(posedge clk) begin
    l4_final <= position == l4_next_to_last;
    command_final <= position == 11'd304;
  end

  always_ff @(posedge clk)
    if (state == PREAMBLE) begin
      ip_active <= 1'b0;
      l4_active <= 1'b0;
      icmp_active <= 1'b0;
      command_active <= 1'b0;
    end else if (in_frame) begin
      if (at[13])
        ip_active <= 1'b1;
      if (at[33])
        ip_active <= 1'b0;
      if (at[33])
        l4_active <= 1'b1;
      else if (l4_final)
        l4_active <= 1'b0;
      if (at[37])
        icmp_active <= 1'b1;
      else if (l4_final)
        icmp_active <= 1'b0;
      if (at[49])
        command_active <= 1'b1;
      else if (command_final)
        command_active <= 1'b0;
    end

  // checksum sums, words are big-endian
  logic [25:0] ip_sum;
  logic [25:0] l4_sum;
  logic [15:0] sum_term;
  logic [18:0] pseudo_a;
  logic [18:0] pseudo_b;
  logic [19:0] pseudo_sum;

  assign sum_term = position[0] ? {8'h00, rx_byte} : {rx_byte, 8'h00};

  // the sums take each byte a cycle late and hold after the frame until the
  // checks below have settled
  logic [15:0] sum_late;
  logic        ip_late;
  logic        l4_late;

  always_ff @(posedge clk) begin
    sum_late <= sum_term;
    ip_late <= ip_active;
    l4_late <= l4_active;
  end

  always_ff @(posedge clk)
    if (state == PREAMBLE) begin
      ip_sum <= '0;
      l4_sum <= '0;
    end else begin
      if (ip_late)
        ip_sum <= ip_sum + {10'd0, sum_late};
      if (l4_late)
        l4_sum <= l4_sum + {10'd0, sum_late};
    end

  // the fields are stable long before the frame ends
  always_ff @(posedge clk) begin
    pseudo_a <= {3'd0, ip_source[31:16]} + {3'd0, ip_source[15:0]} + {3'd0, ip_target[31:16]};
    pseudo_b <= {3'd0, ip_target[15:0]} + {3'd0, udp_length} + 19'd17;
    pseudo_sum <= {1'b0, pseudo_a} + {1'b0, pseudo_b};
  end

  // receive buffers
  logic        icmp_free;
  logic        command_free;
  logic        icmp_free_at_start;
  logic        command_free_at_start;
  logic        waking_at_start;
  logic [10:0] icmp_index;
  logic [7:0]  command_index;
  logic [23:0] icmp_word;
  logic [31:0] icmp_word_next;

  // after a reset the buffers stay taken until an acknowledge raised by a
  // request from before the reset has had time to come back
  logic [3:0] wake;

  always_ff @(posedge clk)
    if (rst)
      wake <= '1;
    else if (wake != '0)
      wake <= wake - 1'b1;

  assign icmp_free = !icmp_req && !icmp_ack && wake == '0;
  assign command_free = !command_req && !command_ack && wake == '0;
  assign icmp_index = position - 11'd38;
  assign command_index = position[7:0] - 8'd50;

  always_comb
    case (icmp_index[1:0])
      2'd0: icmp_word_next = {24'd0, rx_byte};
      2'd1: icmp_word_next = {16'd0, rx_byte, icmp_word[7:0]};
      2'd2: icmp_word_next = {8'd0, rx_byte, icmp_word[15:0]};
      default: icmp_word_next = {rx_byte, icmp_word[23:0]};
    endcase

  always_ff @(posedge clk) begin
    if (state == PREAMBLE) begin
      icmp_free_at_start <= icmp_free;
      command_free_at_start <= command_free;
      waking_at_start <= wake != '0;
    end

    icmp_word <= icmp_word_next[23:0];
    icmp_wr_en <= in_frame && icmp_free_at_start && icmp_active;
    icmp_wr_addr <= icmp_index[10:2];
    icmp_wr_data <= icmp_word_next;
    command_wr_en <= in_frame && command_free_at_start && command_active && command_index[2:0] == 3'd7;
    command_wr_addr <= command_index[7:3];
    command_wr_data <= {recent, rx_byte};
  end

  // frame checks
  logic [4:0]  finish;
  logic [10:0] frame_length;
  logic        fcs_good;
  logic        frame_error;
  logic        address_ok;
  logic        length_ok;
  logic [47:0] own_mac_local;
  logic [31:0] own_ip_local;
  logic        mac_own;
  logic        mac_broadcast;
  logic        arp_head_ok;
  logic        arp_target_ok;
  logic        ip_head_ok;
  logic        ip_target_ok;
  logic        ip_length_ok;
  logic        udp_length_match;
  logic        udp_length_min;
  logic        command_length_ok;
  logic        udp_all;
  logic        command_all;
  logic        arp_fields;
  logic        ip_fields;
  logic        frame_fits;
  logic        icmp_fields;
  logic        udp_fields;
  logic        command_fields;
  logic        stream_fields;
  logic [16:0] ip_fold;
  logic [16:0] l4_fold;
  logic [16:0] udp_fold;
  logic [26:0] udp_total;
  logic [16:0] echo_sum;
  logic        ip_sum_ok;
  logic        l4_sum_ok;
  logic        frame_ok;
  logic        arp_ok;
  logic        icmp_ok;
  logic        udp_ok;
  logic        udp_sum_ok;
  logic        arp_go;
  logic        icmp_go;
  logic        command_go;
  logic        ack_go;
  logic        resend_go;

  always_ff @(posedge clk)
    if (rst)
      finish <= '0;
    else
      finish <= {finish[3:0], frame_last};

  always_ff @(posedge clk) begin
    if (frame_last) begin
      frame_length <= position;
      fcs_good <= crc == CRC_RESIDUE;
      frame_error <= line_error;
    end

    // stage one, one compare per flop
    own_mac_local <= own_mac;
    own_ip_local <= own_ip;
    mac_own <= target_mac == own_mac_local;
    mac_broadcast <= target_mac == '1;
    address_ok <= settings_valid && (mac_own || mac_broadcast);
    length_ok <= frame_length >= 11'(MIN_FRAME) && frame_length <= 11'(MAX_FRAME);
    arp_head_ok <= ethertype == 16'h0806 && arp_head == 64'h0001_0800_0604_0001;
    arp_target_ok <= arp_target_ip == own_ip_local;
    ip_head_ok <= ethertype == 16'h0800 && ip_version == 8'h45 && ip_fragment == '0;
    ip_target_ok <= ip_target == own_ip_local;
    ip_length_ok <= ip_length <= 16'd1500;
    frame_fits <= frame_needed <= frame_length;
    icmp_fields <= ip_protocol == 8'd1 && l4_first == 16'h0800 && ip_length >= 16'd28;
    udp_fields <= ip_protocol == 8'd17 && app_version == 8'd1;
    udp_length_match <= udp_length == ip_payload;
    udp_length_min <= udp_length >= 16'd24;
    command_fields <= l4_second == REG_UDP_PORT && app_type == PKT_CMD
                      && app_count != '0 && app_count <= 16'(MAX_REG_OPS);
    command_length_ok <= udp_length >= command_bytes;
    stream_fields <= l4_second == STREAM_UDP_PORT;
    ip_fold <= fold_once(ip_sum);
    l4_fold <= fold_once(l4_sum);
    udp_total <= {1'b0, l4_sum} + {7'd0, pseudo_sum};
    echo_sum <= {1'b0, ~l4_second} + 17'h0F7FF;

    // stage two
    ip_sum_ok <= ip_fold[15:0] + {15'd0, ip_fold[16]} == 16'hFFFF;
    l4_sum_ok <= l4_fold[15:0] + {15'd0, l4_fold[16]} == 16'hFFFF;
    udp_fold <= {1'b0, udp_total[15:0]} + {6'd0, udp_total[26:16]};
    frame_ok <= fcs_good && !frame_error && length_ok && address_ok;
    arp_fields <= arp_head_ok && arp_target_ok;
    ip_fields <= ip_head_ok && ip_target_ok && ip_length_ok && frame_fits;
    udp_all <= udp_fields && udp_length_match && udp_length_min;
    command_all <= command_fields && command_length_ok;

    // stage three
    arp_ok <= frame_ok && arp_fields;
    icmp_ok <= frame_ok && ip_fields && ip_sum_ok && icmp_fields && l4_sum_ok;
    udp_ok <= frame_ok && ip_fields && ip_sum_ok && udp_all;
    udp_sum_ok <= udp_checksum == '0 || udp_fold[15:0] + {15'd0, udp_fold[16]} == 16'hFFFF;

    // stage four
    arp_go <= arp_ok;
    icmp_go <= icmp_ok;
    command_go <= udp_ok && udp_sum_ok && command_all;
    ack_go <= udp_ok && udp_sum_ok && stream_fields && app_type == PKT_ACK;
    resend_go <= udp_ok && udp_sum_ok && stream_fields && app_type == PKT_RESEND;
  end

  // Frames dropped whole while the receive side recovers from its reset:
  // any frame judged before the settings have crossed, which address_ok
  // samples in the cycle of finish[0], and an echo or command frame that
  // began while the buffers were still held.
  always_ff @(posedge clk)
    if (rst)
      reset_drop <= 1'b0;
    else
      reset_drop <= (finish[0] && !settings_valid) || (finish[4] && waking_at_start && (icmp_go || command_go));

  // dispatch
  logic [63:0] last_offset;
  logic        arp_free;
  logic        arp_open;
  logic        icmp_open;
  logic        command_open;
  logic        destination_update;
  logic        offset_update;
  logic        ack_pending;
  logic        resend_pending;

  assign arp_free = !arp_req && !arp_ack && wake == '0;
  assign ack_offset = last_offset;

  always_ff @(posedge clk)
    if (rst) begin
      arp_req <= 1'b0;
      icmp_req <= 1'b0;
      command_req <= 1'b0;
      destination_valid <= 1'b0;
      destination_update <= 1'b0;
      offset_update <= 1'b0;
      ack_pending <= 1'b0;
      resend_pending <= 1'b0;
      ack_load <= 1'b0;
      resend_load <= 1'b0;
      resends_seen <= '0;
    end else begin
      destination_update <= finish[4] && command_go;
      offset_update <= finish[4] && (ack_go || resend_go);
      ack_pending <= finish[4] && ack_go;
      resend_pending <= finish[4] && resend_go;
      ack_load <= ack_pending;
      resend_load <= resend_pending;

      if (arp_req && arp_ack)
        arp_req <= 1'b0;
      if (icmp_req && icmp_ack)
        icmp_req <= 1'b0;
      if (command_req && command_ack)
        command_req <= 1'b0;

      if (finish[4] && arp_go && arp_free)
        arp_req <= 1'b1;
      if (finish[4] && icmp_go && icmp_free && icmp_free_at_start)
        icmp_req <= 1'b1;
      if (finish[4] && command_go && command_free && command_free_at_start)
        command_req <= 1'b1;
      if (destination_update)
        destination_valid <= 1'b1;
      if (resend_pending)
        resends_seen <= resends_seen + 1'b1;
    end

  // descriptors follow the fields until a request holds them; the fields
  // stay put for many cycles after the frame, so one cycle of lag is safe
  always_ff @(posedge clk) begin
    arp_open <= arp_free;
    icmp_open <= icmp_free;
    command_open <= command_free;

    if (arp_open) begin
      arp_mac <= arp_sender_mac;
      arp_ip <= arp_sender_ip;
    end

    if (icmp_open) begin
      icmp_mac <= source_mac;
      icmp_ip <= ip_source;
      icmp_length <= ip_payload[10:0];
      icmp_checksum <= ~(echo_sum[15:0] + {15'd0, echo_sum[16]});
    end

    if (command_open) begin
      command_mac <= source_mac;
      command_ip <= ip_source;
      command_port <= l4_first;
      command_sequence <= app_sequence;
      command_count <= app_count[5:0];
    end

    if (destination_update) begin
      destination_mac <= source_mac;
      destination_ip <= ip_source;
    end

    if (offset_update)
      last_offset <= app_offset;
  end

endmodule

`default_nettype wire
