`timescale 1ns / 1ps

module tb_sdram_model;

  logic        clk = 0;
  logic [3:0]  command = 4'b0111;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [3:0]  dqm = '0;
  logic [31:0] dq_out = '0;
  logic        dq_drive = 0;
  wire  [31:0] dq;

  always #5.0 clk = ~clk;

  assign dq = dq_drive ? dq_out : 'z;

  sdram_model #(.T_INIT(1000.0), .T_ROUND_TRIP(0.0), .STOP_ON_VIOLATION(0)) memory (
    .clk, .cke(1'b1), .csn(command[3]), .rasn(command[2]), .casn(command[1]), .wen(command[0]),
    .ba, .a, .dqm, .dq, .dq_oe(dq_drive));

  localparam logic [3:0] NOP = 4'b0111;
  localparam logic [3:0] ACTIVATE = 4'b0011;
  localparam logic [3:0] READ = 4'b0101;
  localparam logic [3:0] WRITE = 4'b0100;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH = 4'b0001;
  localparam logic [3:0] MODE = 4'b0000;

  int errors = 0;
  int checks = 0;

  // one command per cycle, changed half a period count_before the model samples it
  task automatic issue(input logic [3:0] c, input logic [1:0] bank = 2'd0, input logic [12:0] address = '0,
                       input logic [31:0] data = '0);
    @(negedge clk);
    command = c;
    ba = bank;
    a = address;
    dq_out = data;
    dq_drive = c == WRITE;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) issue(NOP);
  endtask

  // each case must raise the violation count, or leave it alone when legal
  task automatic expect_violation(input string name, input bit expected, input int count_before);
    @(posedge clk);
    #1;
    checks++;
    if ((memory.violations > count_before) != expected) begin
      errors++;
      $display("ERROR case %s: %0d violations, expected %s", name, memory.violations - count_before,
               expected ? "some" : "none");
    end else
      $display("case %s: %0d violations", name, memory.violations - count_before);
  endtask

  task automatic initialize();
    issue(PRECHARGE, 0, 13'h0400);
    idle(2);
    repeat (2) begin
      issue(REFRESH);
      idle(7);
    end
    issue(MODE, 0, 13'h030);
    idle(2);
  endtask

  int count_before;
  logic [31:0] seen;

  initial begin
    count_before = memory.violations;
    issue(PRECHARGE, 0, 13'h0400);
    expect_violation("command ahead of the power-up wait", 1, count_before);
    #1200;

    count_before = memory.violations;
    initialize();
    expect_violation("initialization", 0, count_before);

    count_before = memory.violations;
    issue(ACTIVATE, 1, 13'd5);
    issue(NOP);
    issue(WRITE, 1, 13'd3, 32'hCAFE_F00D);
    issue(NOP);
    issue(NOP);
    issue(NOP);
    issue(READ, 1, 13'd3);
    dq_drive = 0;
    repeat (3) @(posedge clk);
    #7.0;
    seen = dq;
    issue(NOP);
    issue(PRECHARGE, 1);
    idle(2);
    expect_violation("legal write and read", 0, count_before);
    checks++;
    if (seen !== 32'hCAFE_F00D) begin
      errors++;
      $display("ERROR read data %h", seen);
    end

    count_before = memory.violations;
    issue(ACTIVATE, 0, 13'd1);
    issue(READ, 0, 13'd0);
    idle(5);
    issue(PRECHARGE, 0);
    idle(2);
    expect_violation("tRCD", 1, count_before);

    count_before = memory.violations;
    issue(ACTIVATE, 0, 13'd1);
    idle(2);
    issue(PRECHARGE, 0);
    idle(2);
    expect_violation("tRAS", 1, count_before);

    count_before = memory.violations;
    idle(5);
    issue(ACTIVATE, 0, 13'd1);
    idle(6);
    issue(ACTIVATE, 0, 13'd2);
    expect_violation("activate to an open bank", 1, count_before);
    issue(PRECHARGE, 0);
    idle(6);

    count_before = memory.violations;
    issue(ACTIVATE, 0, 13'd1);
    idle(5);
    issue(WRITE, 0, 13'd0, 32'h1);
    issue(PRECHARGE, 0);
    expect_violation("tWR", 1, count_before);
    idle(2);

    count_before = memory.violations;
    issue(READ, 2, 13'd0);
    idle(4);
    expect_violation("read from a closed bank", 1, count_before);

    count_before = memory.violations;
    issue(ACTIVATE, 3, 13'd9);
    idle(6);
    issue(REFRESH);
    idle(8);
    expect_violation("refresh with a bank open", 1, count_before);
    issue(PRECHARGE, 3);
    idle(3);

    count_before = memory.violations;
    issue(ACTIVATE, 0, 13'd1);
    idle(1);
    issue(WRITE, 0, 13'd8, 32'h5);
    idle(2);
    issue(READ, 0, 13'd8);
    issue(WRITE, 0, 13'd9, 32'h6);
    idle(4);
    issue(PRECHARGE, 0);
    idle(2);
    expect_violation("write while read data is on the bus", 1, count_before);

    // drivers turned on four and five cycles after the last READ, as a
    // controller does that starts a write burst without and with a
    // turnaround cycle
    for (int cycles = 4; cycles <= 5; cycles++) begin
      count_before = memory.violations;
      issue(ACTIVATE, 0, 13'd1);
      idle(1);
      issue(WRITE, 0, 13'd12, 32'h7);
      idle(2);
      issue(READ, 0, 13'd12);
      idle(cycles - 1);
      issue(NOP);
      dq_drive = 1;
      issue(NOP);
      idle(2);
      issue(PRECHARGE, 0);
      idle(2);
      expect_violation($sformatf("drivers on %0d cycles after a read", cycles), cycles == 4, count_before);
    end

    count_before = memory.violations;
    issue(ACTIVATE, 0, 13'd1);
    idle(2);
    issue(READ, 0, 13'd77);
    idle(4);
    issue(PRECHARGE, 0);
    idle(2);
    expect_violation("read of a word never written", 1, count_before);

    count_before = memory.violations;
    issue(MODE, 0, 13'h032);
    idle(2);
    expect_violation("burst length 4", 1, count_before);
    issue(MODE, 0, 13'h030);
    idle(2);

    count_before = memory.violations;
    issue(REFRESH);
    issue(NOP);
    issue(ACTIVATE, 0, 13'd1);
    idle(6);
    issue(PRECHARGE, 0);
    idle(2);
    expect_violation("tRFC", 1, count_before);

    count_before = memory.violations;
    repeat (2) begin
      issue(REFRESH);
      idle(7);
    end
    #160000;
    issue(NOP);
    expect_violation("refresh interval", 1, count_before);

    if (errors == 0)
      $display("PASS model_checks (%0d cases)", checks);
    else
      $display("FAIL model_checks (%0d errors)", errors);
    $finish;
  end

endmodule
