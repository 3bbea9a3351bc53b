`default_nettype none

module eth_stream #(
  parameter int FLUSH_CYCLES = 12500
) (
  input  logic        clk,
  // the input buffer clears on this reset at once and the rest of the sender
  // at the clock, which is safe because the reset is released on an edge
  // verilator lint_off SYNCASYNCNET
  input  logic        rst,
  // verilator lint_on SYNCASYNCNET

  input  logic [31:0] stream_word,
  input  logic [3:0]  stream_epoch,
  input  logic        stream_valid,
  output logic        stream_ready,
  input  logic [3:0]  replay_epoch,
  input  logic [63:0] replay_offset,
  input  logic        replay_toggle,
  output logic        announce,
  output logic [26:3] sent_offset,
  output logic [3:0]  sent_epoch,
  output logic        sent_valid,

  output logic        packet_ready,
  output logic [8:0]  packet_words,
  output logic [63:0] packet_offset,
  input  logic        packet_done,
  input  logic        packet_busy,
  input  logic [7:0]  packet_rd_addr,
  output logic [31:0] packet_rd_data
);

  localparam int AGE_BITS = $clog2(FLUSH_CYCLES + 1);

  // replay announcement
  logic       toggle_now;
  logic       toggle_seen;
  logic       synced;
  logic [3:0] epoch;

  sync_bit toggle_sync (.clk(clk), .d(replay_toggle), .q(toggle_now));

  // after a reset nothing is sent until the buffer announces where the
  // stream goes on, which it does whenever the read fifo has been reset
  always_ff @(posedge clk)
    if (rst)
      announce <= 1'b0;
    else
      announce <= toggle_now != toggle_seen && !announce;

  // a word of a newer epoch can overtake its announcement through the fifo,
  // so it waits; anything else not of the current epoch is stale
  function automatic logic older(input logic [3:0] value, input logic [3:0] base);
    return 4'(value - base) >= 4'd8;
  endfunction

  // The class of each of the 16 epoch values is registered, so a word is
  // judged by a lookup instead of a subtraction. The tables lag the epoch
  // by a cycle and the entry flags lag the tables by another, so no word is
  // judged in the two cycles after an announcement or a reset.
  logic        settling;
  logic        settling_late;
  logic [15:0] current_table;
  logic [15:0] stale_table;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 16; v++) begin
      current_table[v] <= synced && 4'(v) == epoch;
      stale_table[v] <= 4'(v) == epoch ? !synced : older(4'(v), epoch);
    end
    settling <= rst || announce;
    settling_late <= settling;
  end

  // input buffer
  logic [31:0] head_word;
  logic        head_valid;
  logic        push;
  logic        pop;
  logic        judge;
  logic        take;
  logic        drop;

  assign push = stream_valid && stream_ready;
  assign pop = take || drop;

  skid_buffer #(.WIDTH(32)) input_buffer (
    .clk, .rst,
    .in_data(stream_word), .in_valid(stream_valid), .in_ready(stream_ready),
    .out_data(head_word), .out_valid(head_valid), .out_ready(pop));

  // epoch class per entry
  // The epochs are kept beside the buffer in two entries that move with its
  // push and pop, so these slot pointers copy the buffer's own. Each entry
  // looks up the class of its epoch every cycle, and the take and the drop
  // read these flops alone. A word is not judged in the cycle after its
  // push, while its entry still shows the class of the word before it, so
  // the incoming epoch never reaches the tables.
  logic [3:0] epoch_0;
  logic [3:0] epoch_1;
  logic       current_0;
  logic       current_1;
  logic       stale_0;
  logic       stale_1;
  logic       known_0;
  logic       known_1;
  logic       write_slot;
  logic       read_slot;

  always_ff @(posedge clk)
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (push)
        write_slot <= !write_slot;
      if (pop)
        read_slot <= !read_slot;
    end

  always_ff @(posedge clk) begin
    if (push && !write_slot)
      epoch_0 <= stream_epoch;
    if (push && write_slot)
      epoch_1 <= stream_epoch;
    known_0 <= !(push && !write_slot);
    known_1 <= !(push && write_slot);
    current_0 <= current_table[epoch_0];
    stale_0 <= stale_table[epoch_0];
    current_1 <= current_table[epoch_1];
    stale_1 <= stale_table[epoch_1];
  end

  // packet slots
  logic [1:0]          slot_full;
  logic [8:0]          slot_words [2];
  logic [63:0]         slot_offset [2];
  logic [3:0]          slot_epoch [2];
  logic                fill_slot;
  logic                send_slot;
  logic [8:0]          fill_count;
  logic [63:0]         fill_offset;
  logic [AGE_BITS-1:0] age;
  logic                flush_due;
  logic                pair_ready;
  logic                close;

  assign judge = head_valid && (read_slot ? known_1 : known_0) && !announce && !settling && !settling_late;
  assign take = judge && (read_slot ? current_1 : current_0) && !close && !slot_full[fill_slot];
  assign drop = judge && (read_slot ? stale_1 : stale_0);
  assign close = fill_count[8] || (flush_due && pair_ready);

  // the fill offset moves only when a slot closes, so no wide register
  // hangs on the per-word handshake
  always_ff @(posedge clk)
    if (rst) begin
      toggle_seen <= toggle_now;
      epoch <= replay_epoch;
      synced <= 1'b0;
      slot_full <= '0;
      fill_slot <= 1'b0;
      send_slot <= 1'b0;
      fill_count <= '0;
      age <= '0;
      flush_due <= 1'b0;
      pair_ready <= 1'b0;
    end else begin
      // slots not yet on the line are stale after a replay announcement
      if (announce) begin
        toggle_seen <= toggle_now;
        epoch <= replay_epoch;
        fill_offset <= replay_offset;
        synced <= 1'b1;
        fill_count <= '0;
        age <= '0;
        flush_due <= 1'b0;
        pair_ready <= 1'b0;
        slot_full[!send_slot] <= 1'b0;
        if (packet_busy) begin
          fill_slot <= !send_slot;
        end else begin
          slot_full[send_slot] <= 1'b0;
          fill_slot <= send_slot ^ packet_done;
        end
      end else if (close) begin
        slot_full[fill_slot] <= 1'b1;
        slot_words[fill_slot] <= fill_count;
        slot_offset[fill_slot] <= fill_offset;
        slot_epoch[fill_slot] <= epoch;
        fill_offset <= fill_offset + {53'd0, fill_count, 2'd0};
        fill_slot <= !fill_slot;
        fill_count <= '0;
        age <= '0;
        flush_due <= 1'b0;
        pair_ready <= 1'b0;
      end else begin
        // a packet may close early only after a whole 8-byte word
        if (take) begin
          fill_count <= fill_count + 1'b1;
          pair_ready <= fill_count[0];
        end
        if (fill_count != '0 && !flush_due)
          age <= age + 1'b1;
        if (age == AGE_BITS'(FLUSH_CYCLES))
          flush_due <= 1'b1;
      end

      if (packet_done) begin
        slot_full[send_slot] <= 1'b0;
        send_slot <= !send_slot;
      end
    end

  // End of the last packet on the line, for the resend timer in sdram. A
  // packet that was already on the line at an announcement still reports its
  // own epoch, which sdram ignores.
  always_ff @(posedge clk)
    if (rst || announce)
      sent_valid <= 1'b0;
    else if (packet_done) begin
      sent_valid <= 1'b1;
      sent_epoch <= slot_epoch[send_slot];
      sent_offset <= slot_offset[send_slot][26:3] + 24'(slot_words[send_slot][8:1]);
    end

  assign packet_ready = slot_full[send_slot];
  assign packet_words = slot_words[send_slot];
  assign packet_offset = slot_offset[send_slot];

  // a word is written a cycle after its take, which is still before its slot
  // can reach the line, so the take decision does not drive the block ram
  logic        buffer_write;
  logic [8:0]  buffer_address;
  logic [31:0] buffer_word;

  always_ff @(posedge clk) begin
    buffer_write <= take;
    buffer_address <= {fill_slot, fill_count[7:0]};
    buffer_word <= head_word;
  end

  // the read port runs every cycle, since an enable costs a logic level
  // behind the block ram output
  sdp_ram #(.WIDTH(32), .DEPTH_LOG2(9)) packet_buffer (
    .wr_clk(clk), .wr_en(buffer_write), .wr_addr(buffer_address), .wr_data(buffer_word),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr({send_slot, packet_rd_addr}), .rd_data(packet_rd_data));

endmodule

`default_nettype wire
