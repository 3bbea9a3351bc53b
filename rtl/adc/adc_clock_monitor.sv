`default_nettype none

module adc_clock_monitor #(
  parameter int LOSS_CYCLES = 4,
  parameter int RETURN_TOGGLES = 256
) (
  input  logic clk,
  input  logic rst,
  input  logic word_toggle,
  output logic present
);

  // the toggle changes every second proc cycle while the word clock runs
  logic toggle_sync;
  logic toggle_seen;

  sync_bit toggle_sync_bit (.clk(clk), .d(word_toggle), .q(toggle_sync));

  localparam int QUIET_BITS = $clog2(LOSS_CYCLES + 1);
  localparam int RUN_BITS = $clog2(RETURN_TOGGLES + 1);

  logic [QUIET_BITS-1:0] quiet;
  logic [RUN_BITS-1:0]   running;

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
    if (rst) begin
      quiet <= '0;
      running <= '0;
      present <= 1'b0;
    end else if (toggle_sync != toggle_seen) begin
      quiet <= '0;
      if (running == RUN_BITS'(RETURN_TOGGLES))
        present <= 1'b1;
      else
        running <= running + 1'b1;
    end else if (quiet == QUIET_BITS'(LOSS_CYCLES)) begin
      running <= '0;
      present <= 1'b0;
    end else begin
      quiet <= quiet + 1'b1;
    end
  end

endmodule

`default_nettype wire
