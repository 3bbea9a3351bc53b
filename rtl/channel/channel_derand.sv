`default_nettype none

module channel_derand (
  input  wire logic        clk,
  input  wire logic        rst,
  input  wire logic        write_enable,
  input  wire logic [8:0]  write_address,
  input  wire logic [35:0] write_data,
  input  wire logic        write_energy,
  input  wire logic [8:0]  commit,
  output dpp_pkg::event_t  head,
  output logic             head_valid,
  input  wire logic        head_pop,
  output logic [8:0]       popped,
  output logic             fetching
);

  // 256 records of two 36-bit halves in one block. The upper half holds
  // NOENERGY, CLIPPED and the energy in its two upper byte lanes, which are
  // written alone when write_energy is set, and coarse[15:0] below them. The
  // lower half holds coarse[47:16] and the fine time.
  (* no_rw_check *) logic [35:0] store [512];
  logic [35:0] read_data;
  logic [8:0]  read_address;
  logic        read_enable;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      store[write_address][35:18] <= write_data[35:18];
      if (!write_energy) store[write_address][17:0] <= write_data[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) read_data <= store[read_address];
  end

  // fetch: a record is read as two halves and lands in the head three cycles
  // after the read is issued, which is allowed once the head is free or popped
  logic [8:0]  fetch_next;
  logic [7:0]  fetch_slot;
  logic        low_phase, high_phase;
  logic [35:0] low_half;
  logic        issue, pop;

  assign pop   = head_pop && head_valid;
  assign issue = !low_phase && !high_phase && fetch_next != commit && (!head_valid || pop);

  assign read_enable  = issue || low_phase;
  assign read_address = issue ? {fetch_next[7:0], 1'b0} : {fetch_slot, 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_next <= 9'd0;
      low_phase  <= 1'b0;
      high_phase <= 1'b0;
      head_valid <= 1'b0;
      popped     <= 9'd0;
    end else begin
      low_phase  <= issue;
      high_phase <= low_phase;
      if (issue) fetch_next <= fetch_next + 9'd1;
      if (high_phase)  head_valid <= 1'b1;
      else if (pop)    head_valid <= 1'b0;
      if (pop) popped <= popped + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) fetch_slot <= fetch_next[7:0];
    if (low_phase) low_half <= read_data;
    if (high_phase) head <= {2'b00, read_data[34], read_data[35], read_data[33:18], low_half[35:4],
                             read_data[15:0], low_half[3:0]};
  end

  assign fetching = fetch_next != commit || low_phase || high_phase;

endmodule

`default_nettype wire
