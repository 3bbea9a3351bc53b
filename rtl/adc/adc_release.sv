`default_nettype none

module adc_release #(
  parameter int SAMPLE_WIDTH = 112,
  parameter int MEASURE_WORDS = 1024,
  parameter int READ_SLACK = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             sample_ce,
  input  logic             sample_ce_next,

  input  logic             clock_present,
  input  logic             word_toggle,
  input  logic [3:0]       write_gray,
  input  logic             frame_locked,

  output logic             read_enable,
  output logic [2:0]       read_address,
  input  logic [SAMPLE_WIDTH+4:0] read_data,

  output logic [SAMPLE_WIDTH-1:0] samples,
  output logic             lanes_valid,
  output logic             release_done,
  output logic [1:0]       release_phase,
  output logic [1:0]       measured_phase
);

  // the word clock is sampled four times per sample period: at the sample_ce
  // edge (position 0), half a proc cycle later (1), one cycle later (2) and
  // one and a half cycles later (3)

  // toggle samples on both proc edges
  (* async_reg = "true" *) logic toggle_rise;
  (* async_reg = "true" *) logic toggle_fall;
  (* async_reg = "true" *) logic toggle_fall_retimed;
  logic rise_sync;
  logic rise_late;
  logic fall_sync;
  logic fall_previous;

  always_ff @(posedge clk)
    toggle_rise <= word_toggle;

  always_ff @(negedge clk)
    toggle_fall <= word_toggle;

  always_ff @(posedge clk) begin
    toggle_fall_retimed <= toggle_fall;
    rise_sync <= toggle_rise;
    rise_late <= rise_sync;
    fall_sync <= toggle_fall_retimed;
    fall_previous <= fall_sync;
  end

  // rise_late and fall_sync come from the rising and falling edge of one
  // cycle, and ce_history[2] tells whether that rising edge was position 0
  logic [2:0] ce_history;

  always_ff @(posedge clk)
    if (rst)
      ce_history <= '0;
    else
      ce_history <= {ce_history[1:0], sample_ce};

  logic       edge_seen;
  logic [1:0] edge_position;

  always_comb begin
    edge_seen = 1'b1;
    if (fall_previous != rise_late)
      edge_position = ce_history[2] ? 2'd0 : 2'd2;
    else if (rise_late != fall_sync)
      edge_position = ce_history[2] ? 2'd1 : 2'd3;
    else begin
      edge_seen = 1'b0;
      edge_position = 2'd0;
    end
  end

  // phase histogram over MEASURE_WORDS sample periods
  localparam int COUNT_BITS = $clog2(MEASURE_WORDS + 1);

  logic [COUNT_BITS-1:0] hits [4];
  logic [COUNT_BITS-1:0] periods;
  logic                  measure_done;
  logic [1:0]            best;

  // the largest count is found in two registered steps, so the result lags
  // the histogram by two cycles, a few hits out of a thousand
  logic                  low_pick;
  logic                  high_pick;
  logic [COUNT_BITS-1:0] low_hits;
  logic [COUNT_BITS-1:0] high_hits;

  always_ff @(posedge clk) begin
    low_pick <= hits[1] > hits[0];
    low_hits <= hits[1] > hits[0] ? hits[1] : hits[0];
    high_pick <= hits[3] > hits[2];
    high_hits <= hits[3] > hits[2] ? hits[3] : hits[2];
    best <= high_hits > low_hits ? {1'b1, high_pick} : {1'b0, low_pick};
  end

  always_ff @(posedge clk) begin
    measure_done <= 1'b0;
    if (rst)
      measured_phase <= '0;
    if (rst || !clock_present) begin
      periods <= '0;
      for (int position = 0; position < 4; position++)
        hits[position] <= '0;
    end else begin
      if (edge_seen)
        hits[edge_position] <= hits[edge_position] + 1'b1;
      if (sample_ce) begin
        periods <= periods + 1'b1;
        if (periods == COUNT_BITS'(MEASURE_WORDS - 1)) begin
          periods <= '0;
          measure_done <= 1'b1;
          measured_phase <= best;
          for (int position = 0; position < 4; position++)
            hits[position] <= '0;
        end
      end
    end
  end

  // write pointer capture at the position half a sample from the edge
  logic [3:0] period_count;
  logic       arm;
  logic [1:0] capture_position;
  logic       rise_captured;
  logic       fall_captured;
  logic [3:0] rise_gray;
  logic [3:0] fall_gray;
  logic [3:0] rise_period;
  logic [3:0] fall_period;

  always_ff @(posedge clk)
    if (rst)
      period_count <= '0;
    else if (sample_ce)
      period_count <= period_count + 1'b1;

  // the selected position is at least a quarter sample from the write edge,
  // so these asynchronous samples of the Gray pointer are clean
  always_ff @(posedge clk)
    if (!arm)
      rise_captured <= 1'b0;
    else if (!rise_captured && capture_position == (sample_ce ? 2'd0 : 2'd2)) begin
      rise_captured <= 1'b1;
      rise_gray <= write_gray;
      rise_period <= period_count;
    end

  // the falling edge capture is decided on the rising edge before it, from
  // the next state of the sequence and of the strobe, so that the half-cycle
  // path starts at a local register
  logic       fall_take;
  logic       arm_next;
  logic [1:0] capture_position_next;

  always_ff @(posedge clk)
    fall_take <= arm_next && capture_position_next == (sample_ce_next ? 2'd3 : 2'd1);

`ifndef SYNTHESIS
  always_ff @(negedge clk)
    if (!rst)
      assert (fall_take == (arm && capture_position == (sample_ce ? 2'd3 : 2'd1)))
        else $error("falling edge capture decided out of step");
`endif

  always_ff @(negedge clk)
    if (!arm)
      fall_captured <= 1'b0;
    else if (!fall_captured && fall_take) begin
      fall_captured <= 1'b1;
      fall_gray <= write_gray;
      fall_period <= period_count;
    end

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  // the falling edge captures are retimed before any arithmetic, which
  // keeps the half-cycle paths free of logic
  logic [3:0] fall_gray_retimed;
  logic [3:0] fall_period_retimed;
  logic       captured;
  logic [3:0] captured_count;
  logic [3:0] captured_period;
  logic [3:0] load_base;
  logic [3:0] load_address;

  always_ff @(posedge clk) begin
    fall_gray_retimed <= fall_gray;
    fall_period_retimed <= fall_period;
  end

  assign captured = capture_position[0] ? fall_captured : rise_captured;
  assign captured_count = gray_to_binary(capture_position[0] ? fall_gray_retimed : rise_gray);
  assign captured_period = capture_position[0] ? fall_period_retimed : rise_period;

  // The sample_ce edges after the capture, up to and including the load edge,
  // number period_count - captured_period + (capture_position != 0). The
  // newest word at the capture is read READ_SLACK + 1 of those edges later.
  always_ff @(posedge clk)
    load_base <= captured_count - 4'd1 - 4'(READ_SLACK + 1) - captured_period
                 + 4'(capture_position != 2'd0);

  assign load_address = load_base + period_count;

  // release sequence
  typedef enum logic [2:0] {WAIT_LOCK, MEASURE, CAPTURE, SETTLE, LOAD, RUN} state_t;

  state_t     state;
  logic [1:0] settle_count;
  logic       tag_error;
  logic       running;
  logic       loading;
  logic       lock_seen;

  logic locked_sync;
  sync_bit lock_sync (.clk(clk), .d(frame_locked), .q(locked_sync));

  assign loading = state == LOAD && sample_ce;
  assign read_enable = sample_ce;

  // arm and the capture position as next state, shared with the falling
  // edge decision
  always_comb begin
    arm_next = arm;
    capture_position_next = capture_position;
    if (rst || !clock_present || !locked_sync)
      arm_next = 1'b0;
    else if (state == MEASURE && measure_done && lock_seen) begin
      arm_next = 1'b1;
      capture_position_next = measured_phase + 2'd2;
    end else if (state == LOAD && sample_ce)
      arm_next = 1'b0;
    if (rst)
      capture_position_next = '0;
  end

  always_ff @(posedge clk) begin
    arm <= arm_next;
    capture_position <= capture_position_next;
    if (rst) begin
      release_phase <= '0;
      settle_count <= '0;
    end
    if (rst || !clock_present || !locked_sync) begin
      state <= WAIT_LOCK;
      running <= 1'b0;
      release_done <= 1'b0;
    end else begin
      case (state)
        WAIT_LOCK: begin
          state <= MEASURE;
        end

        // a measurement is only used when it started after lock
        MEASURE: begin
          if (measure_done && lock_seen) begin
            release_phase <= measured_phase;
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          settle_count <= '0;
          if (captured)
            state <= SETTLE;
        end

        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 2'd3)
            state <= LOAD;
        end

        LOAD: begin
          if (sample_ce) begin
            running <= 1'b1;
            release_done <= 1'b1;
            state <= RUN;
          end
        end

        // a drift to the opposite quarter brings the read near the write
        // edge, and a wrong tag means the write side stopped or slipped
        RUN: begin
          if (tag_error || (measure_done && measured_phase == release_phase + 2'd2)) begin
            running <= 1'b0;
            release_done <= 1'b0;
            state <= MEASURE;
          end
        end

        default: state <= WAIT_LOCK;
      endcase
    end
  end

  always_ff @(posedge clk)
    if (state != MEASURE)
      lock_seen <= 1'b0;
    else if (periods == '0 && sample_ce)
      lock_seen <= 1'b1;

  // read side, one word per sample_ce
  // Each word carries the low four bits of its write count, so a stale word
  // is seen at once.
  logic [3:0] read_count;
  logic [3:0] next_count;
  logic [3:0] expected_tag;
  logic       read_running;

  assign read_count = loading ? load_address : next_count;
  assign read_address = read_count[2:0];

  always_ff @(posedge clk)
    if (rst) begin
      next_count <= '0;
      expected_tag <= '0;
      read_running <= 1'b0;
    end else if (sample_ce) begin
      next_count <= read_count + 1'b1;
      expected_tag <= read_count;
      read_running <= running || loading;
    end

  // the word read at a sample_ce edge is presented through the next
  // sample_ce cycle
  always_ff @(posedge clk)
    if (rst) begin
      lanes_valid <= 1'b0;
      tag_error <= 1'b0;
    end else if (!sample_ce) begin
      samples <= read_data[SAMPLE_WIDTH-1:0];
      tag_error <= read_running && running && read_data[SAMPLE_WIDTH+3:SAMPLE_WIDTH] != expected_tag;
      lanes_valid <= read_running && running && read_data[SAMPLE_WIDTH+4]
                     && read_data[SAMPLE_WIDTH+3:SAMPLE_WIDTH] == expected_tag;
    end else begin
      tag_error <= 1'b0;
    end

endmodule

`default_nettype wire
