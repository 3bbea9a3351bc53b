`default_nettype none

module adc_capture #(
  parameter int HALF_BIT_TAPS = 71,
  parameter int DRIFT_TAPS = 8,
  parameter int MEASURE_WORDS = 1024
) (
  input  wire         dco,
  input  wire         fco,
  input  wire  [15:0] data,
  input  wire         board_rst,

  input  logic        clk,
  input  logic        rst,
  input  logic        sample_ce,
  input  logic        sample_ce_next,
  input  logic        train,
  input  logic        auto_retrain,

  output logic [dpp_pkg::ADC_CHANNELS*dpp_pkg::SAMPLE_BITS-1:0] samples,
  output logic        lanes_valid,
  output logic        clock_present,
  output logic        frame_locked,
  output logic        release_done,
  output logic [7:0]  retrain_count,
  output logic [7:0]  phase,
  output logic [8:0]  lane_status,
  output logic        word_clk
);

  import dpp_pkg::*;

  localparam int LANES = 17;
  localparam int SAMPLE_WIDTH = ADC_CHANNELS * SAMPLE_BITS;
  localparam int WORD_WIDTH = SAMPLE_WIDTH + 5;
  localparam logic [6:0] FRAME_PATTERN = 7'b1111000;

  // edge clock and word clock
  logic edge_clk;

  ECLKSYNCB edge_sync (.ECLKI(dco), .STOP(1'b0), .ECLKO(edge_clk));

  logic align;

  CLKDIVF #(.DIV("3.5")) divider (.CLKI(edge_clk), .RST(1'b0), .ALIGNWD(align), .CDIVX(word_clk));

  // core reset from the board reset and bit clock loss only, where the
  // monitor also reports a loss while proc is in reset
  logic rst_word;
  logic core_down;

  assign core_down = board_rst || !clock_present;

  reset_sync word_reset (.clk(word_clk), .rst_in(core_down), .rst_out(rst_word));

  // the lane settings of the last deskew survive a clock loss
  logic rst_keep;

  reset_sync keep_reset (.clk(word_clk), .rst_in(board_rst), .rst_out(rst_keep));

  // lanes: frame clock in lane 0, data lane l in lane l + 1
  logic [LANES-1:0] pins;
  logic [LANES-1:0] delayed;
  logic [6:0]       gear [LANES];
  logic [6:0]       word [LANES];
  logic [6:0]       previous [LANES];
  logic             delay_loadn;
  logic [LANES-1:0] delay_move;

  assign pins = {data, fco};

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(pins[lane]),
      .LOADN(delay_loadn),
      .MOVE(delay_move[lane]),
      .DIRECTION(1'b0),
      .Z(delayed[lane]),
      .CFLAG()
    );

    // Q0 is the earliest bit, which is the most significant on the wire
    IDDR71B gearing (
      .D(delayed[lane]),
      .SCLK(word_clk),
      .ECLK(edge_clk),
      .RST(1'b0),
      .ALIGNWD(align),
      .Q6(gear[lane][0]),
      .Q5(gear[lane][1]),
      .Q4(gear[lane][2]),
      .Q3(gear[lane][3]),
      .Q2(gear[lane][4]),
      .Q1(gear[lane][5]),
      .Q0(gear[lane][6])
    );

    always_ff @(posedge word_clk) begin
      word[lane] <= gear[lane];
      previous[lane] <= word[lane];
    end
  end

  // each data lane is moved by its bit offset from the frame clock, one bit
  // later (newer bits) or one bit earlier (older bits)
  logic [1:0] slip [16];
  logic [6:0] aligned [16];

  always_comb
    for (int lane = 0; lane < 16; lane++)
      unique case (slip[lane])
        2'b01:   aligned[lane] = {word[lane+1][5:0], gear[lane+1][6]};
        2'b11:   aligned[lane] = {previous[lane+1][0], word[lane+1][6:1]};
        default: aligned[lane] = word[lane+1];
      endcase

  // training
  logic train_word;
  logic auto_retrain_word;

  pulse_sync train_sync (
    .src_clk(clk), .src_rst(rst), .src_pulse(train),
    .dst_clk(word_clk), .dst_rst(rst_word), .dst_pulse(train_word)
  );

  sync_bit auto_retrain_sync (.clk(word_clk), .d(auto_retrain), .q(auto_retrain_word));

  logic       locked_word;
  logic [8:0] status_word;

  adc_trainer #(.HALF_BIT_TAPS(HALF_BIT_TAPS), .DRIFT_TAPS(DRIFT_TAPS)) trainer (
    .clk(word_clk),
    .rst(rst_word),
    .keep_rst(rst_keep),
    .clear(core_down),
    .lane_word(word),
    .lane_previous(previous),
    .train(train_word),
    .auto_retrain(auto_retrain_word),
    .delay_loadn(delay_loadn),
    .delay_move(delay_move),
    .align(align),
    .locked(locked_word),
    .slip(slip),
    .status(status_word),
    .tap()
  );

  // the write counter runs without reset, its lowest bit is the word clock
  // toggle seen by the monitor and the phase measurement
  logic [3:0] write_count = '0;
  logic [3:0] write_gray = '0;

  always_ff @(posedge word_clk) begin
    write_count <= write_count + 1'b1;
    write_gray <= (write_count + 1'b1) ^ ((write_count + 1'b1) >> 1);
  end

  // sample words, lane 2c carries bits 13:7 of channel c
  logic [WORD_WIDTH-1:0] write_word;

  // a word is valid only with lock and its own frame pattern, so a frame
  // error is never passed on, even before the trainer counts it as a loss
  always_comb begin
    write_word[WORD_WIDTH-1] = locked_word && word[0] == FRAME_PATTERN;
    write_word[SAMPLE_WIDTH +: 4] = write_count;
    for (int channel = 0; channel < ADC_CHANNELS; channel++)
      write_word[channel*SAMPLE_BITS +: SAMPLE_BITS] = {aligned[2*channel], aligned[2*channel+1]};
  end

  logic                  read_enable;
  logic [2:0]            read_address;
  logic [WORD_WIDTH-1:0] read_data;

  sdp_ram #(.WIDTH(WORD_WIDTH), .DEPTH_LOG2(3)) sample_ram (
    .wr_clk(word_clk),
    .wr_en(1'b1),
    .wr_addr(write_count[2:0]),
    .wr_data(write_word),
    .rd_clk(clk),
    .rd_en(read_enable),
    .rd_addr(read_address),
    .rd_data(read_data)
  );

  // proc side
  adc_clock_monitor monitor (
    .clk(clk),
    .rst(rst),
    .word_toggle(write_count[0]),
    .present(clock_present)
  );

  logic [1:0] release_phase;
  logic [1:0] measured_phase;

  adc_release #(.SAMPLE_WIDTH(SAMPLE_WIDTH), .MEASURE_WORDS(MEASURE_WORDS)) release_unit (
    .clk(clk),
    .rst(rst),
    .sample_ce(sample_ce),
    .sample_ce_next(sample_ce_next),
    .clock_present(clock_present),
    .word_toggle(write_count[0]),
    .write_gray(write_gray),
    .frame_locked(locked_word),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .samples(samples),
    .lanes_valid(lanes_valid),
    .release_done(release_done),
    .release_phase(release_phase),
    .measured_phase(measured_phase)
  );

  assign phase = {release_phase, measured_phase, 4'd0};

  // status
  logic locked_sync;
  logic locked_previous;

  sync_bit frame_sync (.clk(clk), .d(locked_word), .q(locked_sync));

  assign frame_locked = locked_sync;

  // the trainer changes its status a word before it sets lock and holds it
  // until the next lock, so the status is stable whenever lock is seen here
  always_ff @(posedge clk)
    if (rst)
      lane_status <= '0;
    else if (locked_sync)
      lane_status <= status_word;

  always_ff @(posedge clk) begin
    locked_previous <= locked_sync;
    if (rst)
      retrain_count <= '0;
    else if (locked_previous && !locked_sync)
      retrain_count <= retrain_count + 1'b1;
  end

endmodule

`default_nettype wire
