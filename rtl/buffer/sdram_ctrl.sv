`default_nettype none

module sdram_ctrl #(
  parameter int INIT_CYCLES = 10000,
  parameter int INIT_REFRESHES = 8,
  parameter int REFRESH_INTERVAL = 750,
  parameter int T_RCD = 2,
  parameter int T_RP = 2,
  parameter int T_RAS = 5,
  parameter int T_WR = 2,
  parameter int T_RFC = 7,
  parameter int T_MRD = 2,
  parameter int READ_LATENCY = 6,
  parameter int READ_TURNAROUND = 1,
  parameter bit FORWARD_CLOCK_ODDR = 1
) (
  input  wire logic        clk,
  input  wire logic        rst,
  input  wire logic        clk_shift,
  output logic             ready,

  input  wire logic        req_valid,
  input  wire logic        req_write,
  input  wire logic [22:0] req_address,
  input  wire logic [5:0]  req_length,
  input  wire logic [3:0]  req_tag,
  output logic             req_ready,

  output logic             wr_take,
  input  wire logic [31:0] wr_data,
  input  wire logic        wr_mask,
  output logic             rd_valid,
  output logic [31:0]      rd_data,
  output logic [3:0]       rd_tag,

  output logic             sdram_clk,
  output logic             sdram_cke,
  output logic             sdram_csn,
  output logic             sdram_rasn,
  output logic             sdram_casn,
  output logic             sdram_wen,
  output logic [1:0]       sdram_ba,
  output logic [12:0]      sdram_a,
  output logic [3:0]       sdram_dqm,
  inout  wire logic [31:0] sdram_dq
);

  // {csn, rasn, casn, wen}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVATE  = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // burst length 1, sequential, CAS latency 3
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_000;

  typedef enum logic [3:0] {
    S_POWER_UP,
    S_INIT_PRECHARGE,
    S_INIT_REFRESH,
    S_INIT_MODE,
    S_IDLE,
    S_ACTIVATE,
    S_ACCESS,
    S_RECOVER,
    S_WAIT
  } state_t;

  state_t      state;
  logic [13:0] wait_count;
  logic [3:0]  refreshes_left;
  logic [9:0]  refresh_timer;
  logic        refresh_due;
  logic        burst_write;
  // power-up values keep the address pins known during the initialization NOPs
  logic [1:0]  burst_bank = '0;
  logic [7:0]  burst_column = '0;
  logic [5:0]  burst_left;
  logic [3:0]  burst_tag;
  logic [3:0]  active_age;

  // a reset after the first initialization skips the power-up wait, because a
  // row left open by the reset must be closed within tRAS max
  logic warm = 1'b0;

  // command chosen this cycle, registered in the I/O cells below
  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic        command_write;

  assign req_ready = (state == S_IDLE) && !refresh_due;

  always_comb begin
    command = CMD_NOP;
    command_bank = burst_bank;
    command_address = {5'b0, burst_column};
    command_write = 1'b0;
    case (state)
      S_INIT_PRECHARGE:
        if (wait_count == 0) begin
          command = CMD_PRECHARGE;
          command_address = 13'h0400;
        end
      S_INIT_REFRESH:
        if (wait_count == 0)
          command = CMD_REFRESH;
      S_INIT_MODE:
        if (wait_count == 0) begin
          command = CMD_MODE;
          command_bank = 2'b00;
          command_address = MODE_WORD;
        end
      S_IDLE:
        if (refresh_due)
          command = CMD_REFRESH;
        else if (req_valid) begin
          command = CMD_ACTIVATE;
          command_bank = req_address[9:8];
          command_address = req_address[22:10];
        end
      S_ACCESS: begin
        command = burst_write ? CMD_WRITE : CMD_READ;
        command_write = burst_write;
      end
      S_RECOVER:
        if (wait_count == 0 && active_age >= 4'(T_RAS))
          command = CMD_PRECHARGE;
      default: ;
    endcase
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (wait_count != 0)
      wait_count <= wait_count - 1'b1;
    if (active_age != 4'hF)
      active_age <= active_age + 1'b1;

    if (refresh_timer == 0) begin
      refresh_timer <= 10'(REFRESH_INTERVAL - 1);
      refresh_due <= 1'b1;
    end else
      refresh_timer <= refresh_timer - 1'b1;

    case (state)
      S_POWER_UP:
        if (wait_count == 0)
          state <= S_INIT_PRECHARGE;

      S_INIT_PRECHARGE:
        if (wait_count == 0) begin
          wait_count <= 14'(T_RP - 1);
          refreshes_left <= 4'(INIT_REFRESHES);
          state <= S_INIT_REFRESH;
        end

      S_INIT_REFRESH:
        if (wait_count == 0) begin
          wait_count <= 14'(T_RFC - 1);
          refreshes_left <= refreshes_left - 1'b1;
          if (refreshes_left == 1)
            state <= S_INIT_MODE;
        end

      S_INIT_MODE:
        if (wait_count == 0) begin
          wait_count <= 14'(T_MRD - 1);
          refresh_due <= 1'b0;
          refresh_timer <= 10'(REFRESH_INTERVAL - 1);
          warm <= 1'b1;
          state <= S_WAIT;
        end

      S_IDLE:
        if (refresh_due) begin
          refresh_due <= refresh_timer == 0;
          wait_count <= 14'(T_RFC - 1);
          state <= S_WAIT;
        end else if (req_valid) begin
          burst_write <= req_write;
          burst_bank <= req_address[9:8];
          burst_column <= req_address[7:0];
          burst_left <= req_length;
          burst_tag <= req_tag;
          wait_count <= 14'(T_RCD - 1);
          active_age <= 4'd1;
          state <= S_ACTIVATE;
        end

      S_ACTIVATE:
        if (wait_count <= 1)
          state <= S_ACCESS;

      S_ACCESS: begin
        burst_column <= burst_column + 1'b1;
        burst_left <= burst_left - 1'b1;
        if (burst_left == 1) begin
          wait_count <= 14'(burst_write ? T_WR - 1 : 0);
          state <= S_RECOVER;
        end
      end

      // after a read the next command waits READ_TURNAROUND more cycles, so
      // that the SDRAM has released the bus before a write burst drives it
      S_RECOVER:
        if (wait_count == 0 && active_age >= 4'(T_RAS)) begin
          wait_count <= 14'(burst_write ? T_RP - 1 : T_RP - 1 + READ_TURNAROUND);
          state <= S_WAIT;
        end

      S_WAIT:
        if (wait_count <= 1)
          state <= S_IDLE;

      default:
        state <= S_IDLE;
    endcase

    if (state == S_IDLE)
      ready <= 1'b1;

    // the write take leaves a register, because the ring manager and the
    // write fifo read enable follow it in the same cycle
    wr_take <= burst_write && ((state == S_ACTIVATE && wait_count <= 1) || (state == S_ACCESS && burst_left != 1));

    if (rst) begin
      state <= S_POWER_UP;
      wait_count <= warm ? 14'd8 : 14'(INIT_CYCLES);
      wr_take <= 1'b0;
      ready <= 1'b0;
      refresh_due <= 1'b0;
      refresh_timer <= 10'(REFRESH_INTERVAL - 1);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (wr_take != (state == S_ACCESS && burst_write))
      $error("registered write take differs from the access state");
`endif

  // pin registers, packed into the I/O cells
  (* syn_useioff *) logic [3:0]  pin_command;
  (* syn_useioff *) logic [1:0]  pin_bank;
  (* syn_useioff *) logic [12:0] pin_address;
  (* syn_useioff *) logic [31:0] pin_data;

  always_ff @(posedge clk) begin
    pin_command <= rst ? CMD_NOP : command;
    pin_bank <= command_bank;
    pin_address <= command_address;
    pin_data <= wr_data;
  end

  assign sdram_cke = 1'b1;
  assign {sdram_csn, sdram_rasn, sdram_casn, sdram_wen} = pin_command;
  assign sdram_ba = pin_bank;
  assign sdram_a = pin_address;
  // the mask registers are kept one per pin, because merged copies cannot be
  // placed in the I/O cells
  for (genvar i = 0; i < 4; i++) begin : g_dqm
    (* syn_useioff *) logic mask;
    (* keep *) always_ff @(posedge clk)
      mask <= command_write && wr_mask;
    assign sdram_dqm[i] = mask;
  end

  // the data bus is driven from the cycle ahead of the first write, so its
  // enable needs no I/O register (the I/O cell enable is active low and would
  // need an inverter between the register and the pad)
  logic drive;

  always_ff @(posedge clk)
    drive <= !rst && burst_write && (state == S_ACTIVATE || state == S_ACCESS);

  assign sdram_dq = drive ? pin_data : 'z;

  // the device is clocked on the falling edge of clk, half a period after the pins change
  if (FORWARD_CLOCK_ODDR) begin : g_clock_oddr
    ODDRX1F forward (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));
  end else begin : g_clock_fabric
    assign sdram_clk = ~clk;
  end

  // read capture on the shifted clock; the capture register stays in the
  // fabric, because an I/O cell has one clock for its input and output
  // registers and the outputs need it more
  logic [31:0] capture;
  logic [31:0] retimed;
  logic [31:0] captured;
  logic [READ_LATENCY-1:0] read_pipe;
  logic [3:0] tag_pipe [READ_LATENCY];

  always_ff @(posedge clk_shift)
    capture <= sdram_dq;

  // the word passes the falling edge of clk on its way into clk, so that the
  // capture edge may lie up to about 3 ns on either side of a clk edge
  always_ff @(negedge clk)
    retimed <= capture;

  always_ff @(posedge clk) begin
    captured <= retimed;
    read_pipe <= {read_pipe[READ_LATENCY-2:0], state == S_ACCESS && !burst_write && !rst};
    tag_pipe[0] <= burst_tag;
    for (int i = 1; i < READ_LATENCY; i++)
      tag_pipe[i] <= tag_pipe[i-1];
  end

  assign rd_valid = read_pipe[READ_LATENCY-1];
  assign rd_data = captured;
  assign rd_tag = tag_pipe[READ_LATENCY-1];

endmodule

`default_nettype wire
