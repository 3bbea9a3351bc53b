`default_nettype none

module eth_tx
  import dpp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,
  input  logic [15:0] stream_port,
  input  logic        settings_valid,

  input  logic        arp_req,
  output logic        arp_ack,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,

  input  logic        icmp_req,
  output logic        icmp_ack,
  input  logic [47:0] icmp_mac,
  input  logic [31:0] icmp_ip,
  input  logic [10:0] icmp_length,
  input  logic [15:0] icmp_checksum,
  output logic [8:0]  icmp_rd_addr,
  input  logic [31:0] icmp_rd_data,

  input  logic        reply_req,
  output logic        reply_ack,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  input  logic [31:0] reply_sequence,
  input  logic [5:0]  reply_count,
  output logic        reply_rd_en,
  output logic [4:0]  reply_rd_addr,
  input  logic [63:0] reply_rd_data,

  input  logic        destination_req,
  output logic        destination_ack,
  input  logic [47:0] destination_mac,
  input  logic [31:0] destination_ip,

  input  logic        packet_ready,
  input  logic [8:0]  packet_words,
  input  logic [63:0] packet_offset,
  output logic        packet_done,
  output logic        packet_busy,
  output logic [7:0]  packet_rd_addr,
  input  logic [31:0] packet_rd_data,

  output logic [7:0]  tx_byte,
  output logic        tx_en,
  output logic [31:0] packets_sent
);

  // local reset copies for the job flags, the sequencer and the byte
  // pipeline, released one edge after the domain reset
  logic job_rst;
  logic sequence_rst;
  logic pipe_rst;

  reset_copy job_reset (.clk, .rst_in(rst), .rst_out(job_rst));
  reset_copy sequence_reset (.clk, .rst_in(rst), .rst_out(sequence_rst));
  reset_copy pipe_reset (.clk, .rst_in(rst), .rst_out(pipe_rst));

  typedef enum logic [1:0] {KIND_ARP, KIND_ECHO, KIND_REPLY, KIND_DATA} kind_t;
  typedef enum logic [2:0] {S_IDLE, S_PREAMBLE, S_FRAME, S_FCS, S_GAP} sequence_t;
  typedef enum logic [2:0] {B_IDLE, B_PREAMBLE, B_SFD, B_HEADER, B_BODY, B_PAD, B_FCS} byte_t;

  sequence_t   state;
  logic [3:0]  count;
  logic [10:0] position;
  logic [10:0] remaining;
  logic        at_last;
  logic        in_header;
  logic        in_body;
  logic [11:0] prefetch;
  logic        frame_done;

  // frame fields, held for the whole frame
  kind_t       f_kind;
  logic [47:0] f_mac;
  logic [31:0] f_own_ip;
  logic [31:0] f_ip;
  logic [15:0] f_ip_length;
  logic [15:0] f_udp_length;
  logic [7:0]  f_protocol;
  logic [15:0] f_identification;
  logic [15:0] f_first;
  logic [15:0] f_second;
  logic [7:0]  f_app_type;
  logic [15:0] f_app_length;
  logic [31:0] f_app_word;
  logic [10:0] f_header;
  logic [10:0] f_content;
  logic [10:0] f_last;
  logic [10:0] f_header_last;
  logic [10:0] f_content_last;

  // pending jobs
  logic        arp_pending;
  logic        echo_pending;
  logic        reply_pending;
  logic        destination_ok;
  logic        destination_capture;
  logic [47:0] stream_mac;
  logic [31:0] stream_ip;

  always_ff @(posedge clk)
    if (job_rst) begin
      arp_ack <= 1'b0;
      arp_pending <= 1'b0;
      icmp_ack <= 1'b0;
      echo_pending <= 1'b0;
      reply_ack <= 1'b0;
      reply_pending <= 1'b0;
      destination_ok <= 1'b0;
      destination_ack <= 1'b0;
      destination_capture <= 1'b0;
    end else begin
      // each job's descriptor is held by its source while the acknowledge
      // is high, so it is read in place
      if (!arp_ack && arp_req) begin
        arp_ack <= 1'b1;
        arp_pending <= 1'b1;
      end else if (arp_ack && !arp_pending && !arp_req) begin
        arp_ack <= 1'b0;
      end
      if (frame_done && f_kind == KIND_ARP)
        arp_pending <= 1'b0;

      if (!icmp_ack && icmp_req) begin
        icmp_ack <= 1'b1;
        echo_pending <= 1'b1;
      end else if (icmp_ack && !echo_pending && !icmp_req) begin
        icmp_ack <= 1'b0;
      end
      if (frame_done && f_kind == KIND_ECHO)
        echo_pending <= 1'b0;

      if (!reply_ack && reply_req) begin
        reply_ack <= 1'b1;
        reply_pending <= 1'b1;
      end else if (reply_ack && !reply_pending && !reply_req) begin
        reply_ack <= 1'b0;
      end
      if (frame_done && f_kind == KIND_REPLY)
        reply_pending <= 1'b0;

      // the stream destination is copied, because eth_rx may replace it
      destination_capture <= destination_req && !destination_ack;
      if (destination_capture) begin
        destination_ok <= 1'b1;
        destination_ack <= 1'b1;
      end else if (destination_ack && !destination_req) begin
        destination_ack <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (destination_capture) begin
      stream_mac <= destination_mac;
      stream_ip <= destination_ip;
    end

  // job choice
  logic        start;
  kind_t       next_kind;
  logic [10:0] reply_bytes;
  logic [10:0] packet_bytes;
  logic [10:0] f_body;
  logic [10:0] f_padded;

  assign reply_bytes = {2'd0, reply_count, 3'd0};
  assign packet_bytes = {packet_words, 2'd0};

  // The choice and each group of candidate fields read their own registered
  // copy of the pending flags, so that no flag drives a wide multiplexer
  // spread over the die. The copies lag the flags by a cycle, and the
  // choice reads them too, so a choice and its fields always agree.
  logic arp_pick;
  logic echo_pick;
  logic reply_pick;
  logic arp_pick_mac;
  logic arp_pick_ip;
  logic reply_pick_mac;
  logic reply_pick_ip;
  logic reply_pick_port;

  (* keep *)
  always_ff @(posedge clk) begin
    arp_pick <= arp_pending;
    echo_pick <= echo_pending;
    reply_pick <= reply_pending;
    arp_pick_mac <= arp_pending;
    arp_pick_ip <= arp_pending;
    reply_pick_mac <= reply_pending;
    reply_pick_ip <= reply_pending;
    reply_pick_port <= reply_pending;
  end

  // the choice is registered, so the wide frame latch hangs on one flop
  logic  go;
  kind_t go_kind;
  logic  go_arp;
  logic  go_echo;
  logic  go_reply;

  always_comb begin
    start = state == S_IDLE && !go && settings_valid;
    next_kind = KIND_DATA;
    if (arp_pick)
      next_kind = KIND_ARP;
    else if (echo_pick)
      next_kind = KIND_ECHO;
    else if (reply_pick)
      next_kind = KIND_REPLY;
    else if (!(packet_ready && destination_ok))
      start = 1'b0;
  end

  // candidates for the frame fields are registered a cycle ahead of the
  // latch, so each select flop drives one level of logic
  logic        near;
  logic        near_n;
  logic [47:0] near_mac;
  logic [31:0] near_ip;
  logic [10:0] near_body;
  logic [47:0] far_mac;
  logic [31:0] far_ip;
  logic [10:0] far_body;
  logic [15:0] far_first;
  logic [15:0] far_second;

  always_ff @(posedge clk) begin
    near <= arp_pick || echo_pick;
    near_n <= !(arp_pick || echo_pick);
    near_mac <= arp_pick_mac ? arp_mac : icmp_mac;
    near_ip <= arp_pick_ip ? arp_ip : icmp_ip;
    near_body <= arp_pick_ip ? 11'd0 : icmp_length - 11'd4;
    far_mac <= reply_pick_mac ? reply_mac : stream_mac;
    far_ip <= reply_pick_ip ? reply_ip : stream_ip;
    far_body <= reply_pick_port ? reply_bytes : packet_bytes;
    far_first <= reply_pick_port ? REG_UDP_PORT : STREAM_UDP_PORT;
    far_second <= reply_pick_port ? reply_port : stream_port;
  end

  // the latch is split between the go flop and a copy without reset, so
  // that each enable drives half of the fields
  logic go_also;

  always_ff @(posedge clk)
    go_also <= start;

  always_ff @(posedge clk)
    if (go) begin
      f_kind <= go_kind;
      f_header <= go_arp ? 11'd42 : go_echo ? 11'd38 : go_reply ? 11'd50 : 11'd58;
      f_protocol <= go_echo ? 8'd1 : 8'd17;
      f_mac <= near ? near_mac : far_mac;
      f_body <= near ? near_body : far_body;
      f_app_type <= go_reply ? PKT_REPLY : PKT_DATA;
      f_app_length <= go_reply ? {10'd0, reply_count} : {5'd0, packet_bytes};
    end

  always_ff @(posedge clk)
    if (go_also) begin
      f_own_ip <= own_ip;
      f_ip <= !near_n ? near_ip : far_ip;
      f_first <= !near_n ? 16'h0000 : far_first;
      f_second <= !near_n ? icmp_checksum : far_second;
      f_app_word <= go_reply ? reply_sequence : packets_sent;
    end

  // lengths settle during the preamble
  always_ff @(posedge clk) begin
    f_content <= f_header + f_body;
    f_padded <= f_content < 11'd60 ? 11'd60 : f_content;
    f_last <= f_padded - 11'd1;
    f_header_last <= f_header - 11'd1;
    f_content_last <= f_content - 11'd1;
    f_ip_length <= {5'd0, f_content} - 16'd14;
    f_udp_length <= {5'd0, f_content} - 16'd34;
  end

  // ip header checksum, settles during the preamble
  logic [17:0] checksum_a;
  logic [17:0] checksum_b;
  logic [16:0] checksum_c;
  logic [19:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic [15:0] ip_checksum;

  always_ff @(posedge clk) begin
    checksum_a <= 18'h0_8500 + {2'd0, 8'd64, f_protocol} + {2'd0, f_ip_length};
    checksum_b <= {2'd0, f_identification} + {2'd0, f_own_ip[31:16]} + {2'd0, f_own_ip[15:0]};
    checksum_c <= {1'b0, f_ip[31:16]} + {1'b0, f_ip[15:0]};
    checksum_sum <= {2'd0, checksum_a} + {2'd0, checksum_b} + {3'd0, checksum_c};
    checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
    ip_checksum <= ~(checksum_fold[15:0] + {15'd0, checksum_fold[16]});
  end

  // header bytes 0 to 57, loaded into a shift register during the preamble
  logic [463:0] header_vector;
  logic [463:0] header_shift;
  logic [463:0] arp_layout;
  logic [463:0] ip_layout;

  // each quarter of the header has its own copy of the arp flag, so that no
  // single flop drives the 464 layout multiplexers
  logic [3:0] f_arp_quarter;

  (* keep *)
  always_ff @(posedge clk)
    if (go)
      f_arp_quarter <= {4{go_arp}};

  assign arp_layout = {f_mac, own_mac, 16'h0806,
                       16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002, own_mac, f_own_ip, f_mac, f_ip,
                       128'd0};
  assign ip_layout = {f_mac, own_mac, 16'h0800,
                      8'h45, 8'h00, f_ip_length, f_identification, 16'h4000, 8'd64, f_protocol,
                      ip_checksum, f_own_ip, f_ip,
                      f_first, f_second, f_udp_length, 16'h0000,
                      8'd1, f_app_type, f_app_length, f_app_word, packet_offset};

  for (genvar k = 0; k < 4; k++) begin : g_layout
    assign header_vector[116 * k +: 116] = f_arp_quarter[k] ? arp_layout[116 * k +: 116]
                                                            : ip_layout[116 * k +: 116];
  end

  // The end of frame carries no reset, so that it is a plain register and
  // not a set/reset pair behind the reset copy. It can be high only in the
  // first cycle of a reset, when every user of it is held in reset too.
  always_ff @(posedge clk)
    frame_done <= state == S_FRAME && at_last;

  // sequencer
  always_ff @(posedge clk)
    if (sequence_rst) begin
      state <= S_IDLE;
      go <= 1'b0;
      count <= '0;
      f_identification <= '0;
      packets_sent <= '0;
    end else begin
      case (state)
        // a data slot dropped by a replay announcement in the cycle of the
        // choice is not sent
        S_IDLE:
          if (go) begin
            go <= 1'b0;
            if (go_kind != KIND_DATA || packet_ready) begin
              state <= S_PREAMBLE;
              count <= '0;
              if (go_kind != KIND_ARP)
                f_identification <= f_identification + 1'b1;
            end
          end else if (start) begin
            go <= 1'b1;
          end
        S_PREAMBLE: begin
          count <= count + 1'b1;
          if (count == 4'd7)
            state <= S_FRAME;
        end
        S_FRAME:
          if (at_last) begin
            state <= S_FCS;
            count <= '0;
            if (f_kind == KIND_DATA)
              packets_sent <= packets_sent + 1'b1;
          end
        S_FCS: begin
          count <= count + 1'b1;
          if (count == 4'd3) begin
            state <= S_GAP;
            count <= '0;
          end
        end
        default: begin
          count <= count + 1'b1;
          if (count == 4'd11)
            state <= S_IDLE;
        end
      endcase
    end

  // The frame position and the choice registers take no reset, which keeps
  // the reset net out of their enables. Both are loaded again before use.
  always_ff @(posedge clk) begin
    if (state == S_IDLE && !go && start) begin
      go_kind <= next_kind;
      go_arp <= next_kind == KIND_ARP;
      go_echo <= next_kind == KIND_ECHO;
      go_reply <= next_kind == KIND_REPLY;
    end

    case (state)
      S_PREAMBLE: begin
        position <= '0;
        in_header <= 1'b1;
        in_body <= 1'b0;
        remaining <= f_last;
        at_last <= 1'b0;
        prefetch <= 12'd5 - {1'b0, f_header};
      end
      S_FRAME: begin
        position <= position + 1'b1;
        if (position == f_header_last) begin
          in_header <= 1'b0;
          in_body <= 1'b1;
        end
        if (position == f_content_last)
          in_body <= 1'b0;
        remaining <= remaining - 1'b1;
        at_last <= remaining == 11'd1;
        prefetch <= prefetch + 1'b1;
      end
      default: ;
    endcase
  end

  assign packet_done = frame_done && f_kind == KIND_DATA;
  assign packet_busy = (go && go_kind == KIND_DATA)
                       || ((state == S_PREAMBLE || state == S_FRAME) && f_kind == KIND_DATA);

  // body words, read five cycles ahead of their first byte; the block ram
  // output has no register of its own, so it passes two registers that
  // only pass it on before the one that feeds the source select
  logic        fetch;
  logic [3:0]  fetched;
  logic [31:0] icmp_near;
  logic [31:0] reply_near;
  logic [31:0] packet_near;
  logic [31:0] icmp_far;
  logic [31:0] reply_far;
  logic [31:0] packet_far;
  logic [31:0] icmp_stage;
  logic [31:0] reply_stage;
  logic [31:0] packet_stage;
  logic [31:0] body_word;

  assign fetch = state == S_FRAME && !prefetch[11] && prefetch[1:0] == 2'd0;
  assign reply_rd_en = fetch && f_kind == KIND_REPLY;

  // the read address is a separate register that follows the word index of
  // the prefetch count, to keep the count's fanout off the ram ports
  logic [8:0] fetch_word;

  always_ff @(posedge clk)
    fetch_word <= prefetch[10:2] + {8'd0, prefetch[1:0] == 2'd3};

  assign icmp_rd_addr = fetch_word[8:0];
  assign reply_rd_addr = fetch_word[5:1];
  assign packet_rd_addr = fetch_word[7:0];

  // a reply entry holds two words, the first in its upper half
  logic reply_second;

  always_ff @(posedge clk) begin
    fetched <= {fetched[2:0], fetch};
    reply_second <= fetch_word[0];
    icmp_near <= icmp_rd_data;
    reply_near <= reply_second ? reply_rd_data[31:0] : reply_rd_data[63:32];
    packet_near <= packet_rd_data;
    icmp_far <= icmp_near;
    reply_far <= reply_near;
    packet_far <= packet_near;
    icmp_stage <= icmp_far;
    reply_stage <= reply_far;
    packet_stage <= packet_far;
    if (fetched[3])
      case (f_kind)
        KIND_ECHO: body_word <= icmp_stage;
        KIND_REPLY: body_word <= reply_stage;
        default: body_word <= packet_stage;
      endcase
  end

  // byte pipeline
  byte_t       s1_kind;
  logic [7:0]  s1_header;
  logic [7:0]  s1_body;
  logic [1:0]  s1_index;
  byte_t       s2_kind;
  logic [7:0]  s2_byte;
  logic [1:0]  s2_index;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [1:0]  lane;

  assign lane = prefetch[1:0] + 2'd3;

  // the shift register runs freely and loads on the last preamble byte. Its
  // four quarters take their load strobes from delay chains of different
  // lengths, so that synthesis keeps four strobes and no single flop drives
  // all 464 bits.
  logic [3:0] load_chain_3;
  logic [2:0] load_chain_2;
  logic [1:0] load_chain_1;
  logic       load_chain_0;
  logic [3:0] header_load;

  always_ff @(posedge clk) begin
    load_chain_0 <= state == S_PREAMBLE && count == 4'd6;
    load_chain_1 <= {load_chain_1[0], state == S_PREAMBLE && count == 4'd5};
    load_chain_2 <= {load_chain_2[1:0], state == S_PREAMBLE && count == 4'd4};
    load_chain_3 <= {load_chain_3[2:0], state == S_PREAMBLE && count == 4'd3};
  end

  assign header_load = {load_chain_3[3], load_chain_2[2], load_chain_1[1], load_chain_0};

  logic [463:0] header_next;

  assign header_next = {header_shift[455:0], 8'h00};

  for (genvar k = 0; k < 4; k++) begin : g_header
    always_ff @(posedge clk)
      if (header_load[k])
        header_shift[116 * k +: 116] <= header_vector[116 * k +: 116];
      else
        header_shift[116 * k +: 116] <= header_next[116 * k +: 116];
  end

  always_ff @(posedge clk) begin
    s1_header <= header_shift[463:456];
    s1_body <= body_word[8 * lane +: 8];
    s1_index <= count[1:0];
    case (state)
      S_PREAMBLE:
        if (count == 4'd7)
          s1_kind <= B_SFD;
        else
          s1_kind <= B_PREAMBLE;
      S_FRAME:
        if (in_header)
          s1_kind <= B_HEADER;
        else if (in_body)
          s1_kind <= B_BODY;
        else
          s1_kind <= B_PAD;
      S_FCS: s1_kind <= B_FCS;
      default: s1_kind <= B_IDLE;
    endcase
    if (pipe_rst)
      s1_kind <= B_IDLE;
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_index <= s1_index;
    case (s1_kind)
      B_PREAMBLE: s2_byte <= 8'h55;
      B_SFD: s2_byte <= 8'hD5;
      B_HEADER: s2_byte <= s1_header;
      B_BODY: s2_byte <= s1_body;
      default: s2_byte <= 8'h00;
    endcase
    if (pipe_rst)
      s2_kind <= B_IDLE;
  end

  eth_crc32 fcs (.crc_in(crc), .data(s2_byte), .crc_out(crc_next));

  always_ff @(posedge clk) begin
    tx_en <= s2_kind != B_IDLE;
    case (s2_kind)
      B_HEADER, B_BODY, B_PAD: begin
        tx_byte <= s2_byte;
        crc <= crc_next;
      end
      B_FCS: tx_byte <= ~crc[8 * s2_index +: 8];
      default: begin
        tx_byte <= s2_byte;
        crc <= '1;
      end
    endcase
    if (pipe_rst)
      tx_en <= 1'b0;
  end

endmodule

`default_nettype wire
