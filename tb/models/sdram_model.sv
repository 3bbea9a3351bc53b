`timescale 1ns / 1ps

module sdram_model #(
  parameter int  BANK_BITS = 2,
  parameter int  ROW_BITS = 13,
  parameter int  COLUMN_BITS = 8,
  parameter real T_INIT = 100000.0,
  parameter real T_RCD = 20.0,
  parameter real T_RP = 20.0,
  parameter real T_RAS = 42.0,
  parameter real T_RAS_MAX = 100000.0,
  parameter real T_RC = 63.0,
  parameter real T_RRD = 14.0,
  parameter real T_WR = 14.0,
  parameter real T_RFC = 70.0,
  parameter int  T_MRD_CYCLES = 2,
  parameter real T_REFI = 7812.5,
  parameter int  MAX_POSTPONED = 8,
  parameter real T_AC = 5.4,
  parameter real T_OH = 2.7,
  parameter real T_HZ = 5.4,
  // clock out of the controller's pins and the read data back to its capture
  // register, which the simulation's zero-delay pins leave out
  parameter real T_ROUND_TRIP = 5.5,
  // for the bus contention check: the latest that the board's clock edge
  // follows the simulated one, and the earliest that the controller's
  // drivers reach these pins after the edge that turns them on
  parameter real T_CLOCK_LAG = 3.33,
  parameter real T_DRIVE_ON = 2.9,
  parameter bit  STOP_ON_VIOLATION = 1
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        csn,
  input  wire        rasn,
  input  wire        casn,
  input  wire        wen,
  input  wire [1:0]  ba,
  input  wire [12:0] a,
  input  wire [3:0]  dqm,
  inout  wire [31:0] dq,
  // the controller's output enable of dq, which the resolved bus cannot show
  input  wire        dq_oe
);

  localparam int BANKS = 1 << BANK_BITS;
  localparam int ADDRESS_BITS = BANK_BITS + ROW_BITS + COLUMN_BITS;

  logic [31:0] memory [2**ADDRESS_BITS];
  bit          written [2**ADDRESS_BITS];

  int unsigned violations = 0;
  int unsigned reads = 0;
  int unsigned writes = 0;
  int unsigned activates = 0;
  int unsigned refreshes = 0;
  int unsigned contentions = 0;

  task automatic violation(input string text);
    violations++;
    if (STOP_ON_VIOLATION)
      $fatal(1, "sdram_model: %s at %0t", text, $realtime);
    else
      $display("sdram_model: violation: %s at %0t", text, $realtime);
  endtask

  // bank state
  bit            bank_open [BANKS];
  logic [12:0]   bank_row [BANKS];
  realtime       bank_activated [BANKS];
  realtime       bank_precharged [BANKS];
  realtime       bank_last_write [BANKS];
  bit            bank_written [BANKS];

  // device state
  realtime last_activate = -1.0e9;
  realtime last_refresh = -1.0e9;
  realtime refresh_due = 0.0;
  longint  cycle = 0;
  longint  mode_cycle = -100;
  longint  last_read_cycle = -100;
  bit      powered_up = 0;
  bit      mode_loaded = 0;
  bit      refresh_tracking = 0;
  int      init_refreshes = 0;
  int      refresh_debt = 0;
  int      cas_latency = 3;

  initial
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = 0;
      bank_activated[b] = -1.0e9;
      bank_precharged[b] = -1.0e9;
      bank_last_write[b] = -1.0e9;
      bank_written[b] = 0;
    end

  // read data pipeline, one stage per clock
  logic [31:0] pipe_data [4];
  bit          pipe_valid [4];

  initial
    for (int i = 0; i < 4; i++)
      pipe_valid[i] = 0;

  logic [31:0] dq_out = '0;
  bit          dq_drive = 0;

  real round_trip = T_ROUND_TRIP;

  initial
    void'($value$plusargs("sdram_round_trip=%f", round_trip));

  assign dq = dq_drive ? dq_out : 'z;

  function automatic bit any_open();
    for (int b = 0; b < BANKS; b++)
      if (bank_open[b])
        return 1;
    return 0;
  endfunction

  function automatic int unsigned address_of(input int bank, input logic [12:0] row, input logic [12:0] column);
    return (int'(row) << (BANK_BITS + COLUMN_BITS)) | (bank << COLUMN_BITS) | int'(column[COLUMN_BITS-1:0]);
  endfunction

  // read data leaves tAC after the edge ahead of its data edge and holds until
  // tOH after it, both seen from the capture register
  task automatic drive_output(input bit launch, input logic [31:0] data);
    fork
      begin
        automatic bit holding;
        #(round_trip);
        holding = dq_drive;
        #(T_OH);
        if (holding || launch) begin
          dq_out = ~dq_out;
          dq_drive = 1;
        end
        #(T_AC - T_OH);
        dq_out = data;
        dq_drive = launch;
      end
    join_none
  endtask

  // bus contention
  bit      launched = 0;
  realtime bus_release = -1.0e9;

  task automatic contention(input string text);
    contentions++;
    violation(text);
  endtask

  always @(posedge dq_oe)
    if ($realtime + T_DRIVE_ON < bus_release)
      contention($sformatf("the controller drives the bus %.2f ns before the SDRAM releases it",
                           bus_release - $realtime - T_DRIVE_ON));

  // commands
  always @(posedge clk) begin
    automatic realtime now = $realtime;
    automatic int bank = int'(ba);
    automatic logic [3:0] command = {csn, rasn, casn, wen};

    cycle++;

    if (refresh_tracking)
      while (now >= refresh_due) begin
        refresh_debt++;
        refresh_due += T_REFI;
        if (refresh_debt > MAX_POSTPONED)
          violation($sformatf("refresh interval exceeded, %0d refreshes owed", refresh_debt));
      end

    for (int b = 0; b < BANKS; b++)
      if (bank_open[b] && now - bank_activated[b] > T_RAS_MAX)
        violation($sformatf("bank %0d open longer than tRAS max", b));

    for (int i = 3; i > 0; i--) begin
      pipe_data[i] = pipe_data[i-1];
      pipe_valid[i] = pipe_valid[i-1];
    end
    pipe_valid[0] = 0;
    drive_output(pipe_valid[cas_latency - 1], pipe_data[cas_latency - 1]);

    // the bus is released tHZ after the edge that follows the last word
    if (launched)
      bus_release = now + T_CLOCK_LAG + T_HZ;
    launched = pipe_valid[cas_latency - 1];
    if (launched && dq_oe)
      contention("the SDRAM starts a read word while the controller drives the bus");

    if (!cke) begin
      if (powered_up)
        violation("clock enable low, power down is not modelled");
    end else if (command[3] == 1'b0 && command != 4'b0111) begin
      if (!powered_up) begin
        if (now < T_INIT)
          violation($sformatf("command %b before the power-up wait", command));
        powered_up = 1;
      end
      if (now < last_refresh + T_RFC)
        violation("command inside tRFC");
      if (cycle < mode_cycle + T_MRD_CYCLES)
        violation("command inside tMRD");

      case (command)
        // activate
        4'b0011: begin
          if (!mode_loaded || init_refreshes < 2)
            violation("activate before initialization");
          if (bank_open[bank])
            violation($sformatf("activate to open bank %0d", bank));
          if (now < bank_precharged[bank] + T_RP)
            violation("tRP");
          if (now < bank_activated[bank] + T_RC)
            violation("tRC");
          if (now < last_activate + T_RRD)
            violation("tRRD");
          bank_open[bank] = 1;
          bank_row[bank] = a;
          bank_activated[bank] = now;
          bank_written[bank] = 0;
          last_activate = now;
          activates++;
        end

        // read
        4'b0101: begin
          automatic int unsigned address = address_of(bank, bank_row[bank], a);
          if (!bank_open[bank])
            violation($sformatf("read from closed bank %0d", bank));
          else if (now < bank_activated[bank] + T_RCD)
            violation("tRCD on read");
          if (a[10])
            violation("auto precharge is not modelled");
          if (!written[address])
            violation($sformatf("read of word %0h never written", address));
          pipe_data[0] = memory[address];
          pipe_valid[0] = bank_open[bank];
          last_read_cycle = cycle;
          reads++;
        end

        // write
        4'b0100: begin
          automatic int unsigned address = address_of(bank, bank_row[bank], a);
          if (!bank_open[bank])
            violation($sformatf("write to closed bank %0d", bank));
          else if (now < bank_activated[bank] + T_RCD)
            violation("tRCD on write");
          if (a[10])
            violation("auto precharge is not modelled");
          if (cycle <= last_read_cycle + cas_latency)
            violation("write while read data is on the bus");
          if (bank_open[bank]) begin
            for (int i = 0; i < 4; i++)
              if (!dqm[i])
                memory[address][8*i +: 8] = dq[8*i +: 8];
            if (dqm == 4'b0000)
              written[address] = 1;
            bank_last_write[bank] = now;
            bank_written[bank] = 1;
            writes++;
          end
        end

        // precharge, one bank or all
        4'b0010: begin
          for (int b = 0; b < BANKS; b++)
            if ((a[10] || b == bank) && bank_open[b]) begin
              if (now < bank_activated[b] + T_RAS)
                violation($sformatf("tRAS on bank %0d", b));
              if (bank_written[b] && now < bank_last_write[b] + T_WR)
                violation($sformatf("tWR on bank %0d", b));
              bank_open[b] = 0;
              bank_precharged[b] = now;
            end
        end

        // auto refresh
        4'b0001: begin
          if (any_open())
            violation("refresh with a bank open");
          for (int b = 0; b < BANKS; b++)
            if (now < bank_precharged[b] + T_RP)
              violation("tRP before refresh");
          last_refresh = now;
          refreshes++;
          if (!mode_loaded || init_refreshes < 2)
            init_refreshes++;
          if (!refresh_tracking) begin
            refresh_tracking = 1;
            refresh_due = now + T_REFI;
          end else if (refresh_debt > -MAX_POSTPONED)
            refresh_debt--;
        end

        // load mode register
        4'b0000: begin
          if (any_open())
            violation("mode register load with a bank open");
          for (int b = 0; b < BANKS; b++)
            if (now < bank_precharged[b] + T_RP)
              violation("tRP before mode register load");
          if (a[2:0] != 3'b000)
            violation("burst length other than 1 is not modelled");
          if (a[6:4] != 3'd2 && a[6:4] != 3'd3)
            violation($sformatf("CAS latency %0d", a[6:4]));
          if (ba != 2'b00 || a[12:7] != 6'b0)
            violation("reserved mode bits set");
          cas_latency = int'(a[6:4]);
          mode_loaded = 1;
          mode_cycle = cycle;
        end

        default:
          violation($sformatf("command %b is not supported", command));
      endcase
    end
  end

endmodule
