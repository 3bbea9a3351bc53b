`default_nettype none

// adc_capture alone on the bank 6 pins, with the proc clock from a pin and
// the outputs folded so that nothing is optimised away
module adc_ooc (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        adca_dco,
  input  wire        adca_fco,
  input  wire [15:0] adca_data,
  input  wire        train,
  output logic [3:0] led
);

  logic rst;
  logic sample_ce;

  reset_sync proc_reset (.clk(clk), .rst_in(!rst_n), .rst_out(rst));

  logic sample_ce_next;

  assign sample_ce_next = !rst && !sample_ce;

  always_ff @(posedge clk)
    sample_ce <= sample_ce_next;

  logic [111:0] samples;
  logic         lanes_valid;
  logic         clock_present;
  logic         frame_locked;
  logic         release_done;
  logic [7:0]   retrain_count;
  logic [7:0]   phase;

  adc_capture adca (
    .dco(adca_dco),
    .fco(adca_fco),
    .data(adca_data),
    .board_rst(!rst_n),
    .clk(clk),
    .rst(rst),
    .sample_ce(sample_ce),
    .sample_ce_next(sample_ce_next),
    .train(train),
    .auto_retrain(1'b1),
    .samples(samples),
    .lanes_valid(lanes_valid),
    .clock_present(clock_present),
    .frame_locked(frame_locked),
    .release_done(release_done),
    .retrain_count(retrain_count),
    .phase(phase),
    .word_clk()
  );

  logic [111:0] folded;

  always_ff @(posedge clk)
    if (sample_ce)
      folded <= {folded[110:0], folded[111]} ^ samples;

  always_ff @(posedge clk)
    led <= {^folded, lanes_valid ^ release_done, ^retrain_count ^ ^phase, clock_present ^ frame_locked};

endmodule

`default_nettype wire
