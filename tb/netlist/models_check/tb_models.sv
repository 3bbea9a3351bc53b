`timescale 1ns / 1ps

module tb_models;

  logic        clk = 1'b0;
  logic        clk_other = 1'b0;
  logic [1:0]  write = '0;
  logic [10:0] write_address = '0;
  logic [71:0] write_data = '0;
  logic [10:0] read_address = 11'd1;
  logic [10:0] port_b_address = 11'd2;

  always #5.0 clk = !clk;
  always #3.7 clk_other = !clk_other;

  wire [15:0] histogram [2];
  wire [35:0] words [2];
  wire [71:0] records [2];
  wire [14:0] line_a [2];
  wire [14:0] line_b [2];
  wire [35:0] product_signed [2];
  wire [35:0] product_unsigned [2];

  memory_cases source (
    .clk, .clk_other, .write, .write_address, .write_data, .read_address, .port_b_address,
    .histogram(histogram[0]), .words(words[0]), .records(records[0]), .line_a(line_a[0]), .line_b(line_b[0]),
    .product_signed(product_signed[0]), .product_unsigned(product_unsigned[0]));

  memory_cases_netlist netlist (
    .clk, .clk_other, .write, .write_address, .write_data, .read_address, .port_b_address,
    .histogram(histogram[1]), .words(words[1]), .records(records[1]), .line_a(line_a[1]), .line_b(line_b[1]),
    .product_signed(product_signed[1]), .product_unsigned(product_unsigned[1]));

  // +corrupt flips one netlist bit in the comparison, to show that it fails
  bit corrupt = 1'b0;
  int compared [7];
  int mismatched [7];
  string names [7] = '{"histogram 2048 x 16", "words 512 x 36", "records 256 x 72", "line port A",
                       "line port B", "signed product", "unsigned product"};

  task automatic compare(input int index, input logic [71:0] expected, input logic [71:0] actual);
    if ($isunknown(expected))
      return;
    compared[index]++;
    if (actual !== expected) begin
      if (mismatched[index] < 3)
        $display("info  %s: netlist %h, source %h at %0t", names[index], actual, expected, $time);
      mismatched[index]++;
    end
  endtask

  always @(negedge clk) begin
    compare(0, histogram[0], histogram[1] ^ 16'(corrupt));
    compare(2, records[0], records[1]);
    compare(3, line_a[0], line_a[1]);
    compare(4, line_b[0], line_b[1]);
    compare(5, product_signed[0], product_signed[1]);
    compare(6, product_unsigned[0], product_unsigned[1]);
  end

  always @(negedge clk_other)
    compare(1, words[0], words[1]);

  // random traffic on a small address range, so that reads find written
  // words, with no read of the address written in the same cycle
  initial begin
    int passed = 0;
    int failed = 0;
    corrupt = $test$plusargs("corrupt");
    repeat (20000) begin
      @(posedge clk);
      #1;
      write = 2'($urandom);
      write_data = {$urandom, $urandom, $urandom};
      write_address = 11'($urandom % 64);
      do read_address = 11'($urandom % 64); while (read_address[7:0] == write_address[7:0]);
      do port_b_address = 11'($urandom % 64); while (port_b_address[9:0] == write_address[9:0]);
    end
    for (int i = 0; i < 7; i++)
      if (compared[i] > 1000 && mismatched[i] == 0) begin
        passed++;
        $display("pass  %s matches the source in %0d reads", names[i], compared[i]);
      end else begin
        failed++;
        $display("FAIL  %s: %0d mismatches in %0d reads", names[i], mismatched[i], compared[i]);
      end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "memory and multiplier models disagree with the source");
    $finish;
  end

endmodule
