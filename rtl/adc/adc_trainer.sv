`default_nettype none

module adc_trainer #(
  parameter int HALF_BIT_TAPS = 71,
  parameter int DRIFT_TAPS = 8,
  parameter int SETTLE_WORDS = 4,
  parameter int SAMPLE_WORDS = 16,
  parameter int LOSS_WORDS = 4,
  parameter int MAX_SLIPS = 14
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        keep_rst,
  input  logic        clear,
  input  logic [6:0]  lane_word [17],
  input  logic [6:0]  lane_previous [17],
  input  logic        train,
  input  logic        auto_retrain,

  output logic        delay_loadn,
  output logic [16:0] delay_move,
  output logic        align,
  output logic        locked,
  output logic [1:0]  slip [16],
  output logic [8:0]  status,
  output logic [6:0]  tap
);

  localparam logic [6:0] FRAME_PATTERN = 7'b1111000;
  localparam logic [6:0] LATE_PATTERN = 7'b0111100;
  localparam logic [6:0] EARLY_PATTERN = 7'b1110001;
  localparam int LAST_TAP = 127;
  localparam int BIT_TAPS = 2 * HALF_BIT_TAPS + 1;
  localparam int GAP_HALF = (BIT_TAPS - LAST_TAP) / 2;
  localparam int LANES = 17;

  typedef enum logic [3:0] {
    START, SETTLE, SAMPLE, NEXT_TAP, FINISH, COMMIT, STEP, ALIGN_WAIT, ALIGN_CHECK,
    OFFSETS, LOCK, LOCKED, IDLE
  } state_t;

  typedef struct packed {
    logic       open;
    logic [6:0] word;
    logic [6:0] low;
    logic       best_valid;
    logic [6:0] best_low;
    logic [6:0] best_length;
  } run_t;

  state_t     state;
  logic [7:0] wait_count;
  logic [6:0] step_count;
  logic [4:0] slips;
  logic [2:0] misses;
  logic       lock_flag = 1'b0;
  logic       lock_set;
  logic       lock_clear;

  // The lock flag is cleared asynchronously by the cause of the core reset,
  // because this domain has no clock edges while the bit clock is missing.
  // The flag cannot be set before rst ends three edges later, so the release
  // is safe.
  always_ff @(posedge clk or posedge clear)
    if (clear)
      lock_flag <= 1'b0;
    else if (lock_set)
      lock_flag <= 1'b1;
    else if (lock_clear)
      lock_flag <= 1'b0;

  assign locked = lock_flag;

  // any rotation of the frame pattern is a clean sample of a pattern lane
  function automatic logic is_rotation(input logic [6:0] candidate);
    logic found;
    found = 1'b0;
    for (int shift = 0; shift < 7; shift++)
      if (candidate == 7'(({FRAME_PATTERN, FRAME_PATTERN} >> shift)))
        found = 1'b1;
    return found;
  endfunction

  // an eye that reaches one end of the delay range is centred half a bit
  // from its other edge, because the range is shorter than one bit
  function automatic logic [6:0] eye_center(input logic [6:0] low, input logic [6:0] high);
    if (low == 0 && high == 7'(LAST_TAP))
      return 7'd64;
    if (low == 0)
      return (high >= 7'(HALF_BIT_TAPS)) ? high - 7'(HALF_BIT_TAPS) : 7'd0;
    if (high == 7'(LAST_TAP))
      return (int'(low) + HALF_BIT_TAPS <= LAST_TAP) ? low + 7'(HALF_BIT_TAPS) : 7'(LAST_TAP);
    return 7'((int'(low) + int'(high)) / 2);
  endfunction

  // one step of the run search of a lane, where step 128 closes the last run
  function automatic run_t next_run(input run_t entry, input logic good, input logic [6:0] seen,
                                    input logic [7:0] step);
    run_t       result;
    logic [6:0] length;
    result = entry;
    if (step == 0) begin
      result.open = 1'b0;
      result.best_valid = 1'b0;
    end
    if (!(result.open && good && seen == result.word)) begin
      length = 7'(step - 8'd1) - result.low;
      if (result.open && (!result.best_valid || length > result.best_length)) begin
        result.best_valid = 1'b1;
        result.best_low = result.low;
        result.best_length = length;
      end
      result.open = good;
      result.word = seen;
      result.low = step[6:0];
    end
    return result;
  endfunction

  // stability of every lane over the watched words
  logic [LANES-1:0] stable;
  logic [6:0]       sampled_word [LANES];
  logic [LANES-1:0] sampled_stable;
  logic             take_sample;

  // the words are taken at the end of each step and again at lock for the
  // offsets
  assign take_sample = (state == SAMPLE && wait_count == 8'(SAMPLE_WORDS - 1))
                       || (state == ALIGN_CHECK && lane_word[0] == FRAME_PATTERN);

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      if (state == SETTLE)
        stable[lane] <= 1'b1;
      else if (state == SAMPLE && lane_word[lane] != lane_previous[lane])
        stable[lane] <= 1'b0;
      if (take_sample) begin
        sampled_word[lane] <= lane_word[lane];
        sampled_stable[lane] <= stable[lane] && lane_word[lane] == lane_previous[lane];
      end
    end

  // run search, one lane per word while the next step is watched
  (* no_rw_check *)
  run_t run_memory [32];

  logic       pass_active;
  logic [4:0] pass_lane;
  logic [7:0] pass_tap;
  run_t       entry;
  run_t       updated;
  logic       lane_good;
  logic [6:0] judged_low;
  logic [6:0] judged_high;
  logic [6:0] center;

  assign entry = run_memory[pass_lane];
  assign lane_good = sampled_stable[pass_lane] && is_rotation(sampled_word[pass_lane]) && !pass_tap[7];
  assign updated = next_run(entry, lane_good, sampled_word[pass_lane], pass_tap);
  assign judged_low = state == COMMIT ? entry.best_low : updated.best_low;
  assign judged_high = judged_low + (state == COMMIT ? entry.best_length : updated.best_length);
  assign center = eye_center(judged_low, judged_high);

  always_ff @(posedge clk)
    if (pass_active && state != COMMIT)
      run_memory[pass_lane] <= updated;

  // settings kept through a core reset, with the steps and offsets found at the deskew
  logic [6:0] lane_tap [16];
  logic [6:0] deskew_tap [16];
  logic [1:0] deskew_slip [16];
  logic [6:0] reference_tap;
  logic       deskewed;
  logic       deskew_needed;

  // results of this training
  logic       frame_found;
  logic [6:0] frame_tap;
  logic [4:0] lanes_found;
  logic       deskew;
  logic       offset_error;

  assign tap = frame_tap;

  // bit jump and drift of the frame clock since the deskew
  logic signed [7:0] frame_shift;
  logic signed [2:0] jump_now;
  logic signed [9:0] drift_now;
  logic signed [2:0] jump;
  logic signed [9:0] drift;
  logic              drift_exceeded;

  assign frame_shift = $signed({1'b0, frame_tap}) - $signed({1'b0, reference_tap});
  assign jump_now = frame_shift > 8'(HALF_BIT_TAPS) ? 3'sd1 : frame_shift < -8'(HALF_BIT_TAPS) ? -3'sd1 : 3'sd0;
  assign drift_now = jump_now == 3'sd1 ? 10'(frame_shift) - 10'(BIT_TAPS)
                   : jump_now == -3'sd1 ? 10'(frame_shift) + 10'(BIT_TAPS) : 10'(frame_shift);

  // The drift is registered. frame_tap is set a pass of 17 words before the
  // commit and reference_tap at its end, so the register has settled at
  // every use, which the assertion below checks.
  always_ff @(posedge clk) begin
    jump <= jump_now;
    drift <= drift_now;
  end

  assign drift_exceeded = drift > 10'(DRIFT_TAPS) || drift < -10'(DRIFT_TAPS);

  // new settings of the data lane in the current pass
  logic [3:0]        data_lane;
  logic [1:0]        found_slip;
  logic signed [9:0] target;
  logic [6:0]        moved_tap;
  logic signed [2:0] bit_move;
  logic signed [2:0] moved_slip;
  logic              tap_write;
  logic              slip_write;
  logic              deskew_write;
  logic [1:0]        slip_value;
  logic              slip_error;
  logic              commit;
  logic              measure;

  assign data_lane = 4'(pass_lane - 5'd1);

  // The lane's deskew settings are read a word ahead of its turn, while the
  // pass stands on the lane before it. The pass that ends the sweep stands
  // on lane 16 the word before the commit, whose low bits select lane 0.
  always_ff @(posedge clk) begin
    found_slip <= deskew_slip[pass_lane[3:0]];
    target <= $signed({3'b000, deskew_tap[pass_lane[3:0]]}) + drift;
  end

  // A retrain moves the lane by the drift of the frame clock. A step beyond
  // the range goes to the same place in the neighbouring bit when that lies
  // nearer than the end of the range, and the offset changes by that bit.
  always_comb begin
    moved_tap = target[6:0];
    bit_move = 3'sd0;
    if (target > 10'(LAST_TAP + GAP_HALF)) begin
      moved_tap = target < 10'(BIT_TAPS) ? 7'd0 : 7'(target - 10'(BIT_TAPS));
      bit_move = -3'sd1;
    end else if (target > 10'(LAST_TAP)) begin
      moved_tap = 7'(LAST_TAP);
    end else if (target < -10'(GAP_HALF)) begin
      moved_tap = target + 10'(BIT_TAPS) > 10'(LAST_TAP) ? 7'(LAST_TAP) : 7'(target + 10'(BIT_TAPS));
      bit_move = 3'sd1;
    end else if (target < 10'sd0) begin
      moved_tap = 7'd0;
    end
  end

  assign moved_slip = $signed({found_slip[1], found_slip}) - jump + bit_move;
  assign commit = !rst && !train && state == COMMIT && frame_found;
  assign measure = !rst && !train && state == OFFSETS && pass_active;

  always_comb begin
    tap_write = commit;
    slip_write = commit || measure;
    deskew_write = measure;
    slip_value = 2'b00;
    slip_error = 1'b0;
    if (measure) begin
      unique case (sampled_word[pass_lane])
        FRAME_PATTERN: slip_value = 2'b00;
        LATE_PATTERN:  slip_value = 2'b01;
        EARLY_PATTERN: slip_value = 2'b11;
        default:       slip_error = 1'b1;
      endcase
    end else if (deskewed && lanes_found != 5'd16) begin
      if (moved_slip > 3'sd1) begin
        slip_value = 2'b01;
        slip_error = 1'b1;
      end else if (moved_slip < -3'sd1) begin
        slip_value = 2'b11;
        slip_error = 1'b1;
      end else begin
        slip_value = moved_slip[1:0];
      end
    end
  end

  always_ff @(posedge clk)
    for (int lane = 0; lane < 16; lane++)
      if (keep_rst) begin
        lane_tap[lane] <= '0;
        deskew_tap[lane] <= '0;
        slip[lane] <= 2'b00;
        deskew_slip[lane] <= 2'b00;
      end else if (data_lane == 4'(lane)) begin
        if (tap_write)
          lane_tap[lane] <= lanes_found == 5'd16 ? center : deskewed ? moved_tap : frame_tap;
        if (tap_write && lanes_found == 5'd16)
          deskew_tap[lane] <= center;
        if (slip_write)
          slip[lane] <= slip_value;
        if (deskew_write)
          deskew_slip[lane] <= slip_value;
      end

  always_ff @(posedge clk) begin
    delay_move <= '0;
    align <= 1'b0;
    lock_set <= 1'b0;
    lock_clear <= 1'b0;

    if (pass_active) begin
      if (pass_lane == 5'(LANES - 1))
        pass_active <= 1'b0;
      else
        pass_lane <= pass_lane + 1'b1;
    end

    if (rst) begin
      state <= START;
      delay_loadn <= 1'b1;
      wait_count <= '0;
      slips <= '0;
      misses <= '0;
      pass_active <= 1'b0;
      pass_lane <= '0;
      frame_tap <= '0;
      status <= '0;
    end else if (train) begin
      state <= START;
      lock_clear <= 1'b1;
    end else begin
      case (state)
        // delay sweep of all lanes from step 0
        START: begin
          delay_loadn <= 1'b0;
          pass_active <= 1'b0;
          step_count <= '0;
          slips <= '0;
          wait_count <= '0;
          state <= SETTLE;
        end

        SETTLE: begin
          delay_loadn <= 1'b1;
          wait_count <= wait_count + 1'b1;
          if (wait_count == 8'(SETTLE_WORDS - 1)) begin
            wait_count <= '0;
            state <= SAMPLE;
          end
        end

        SAMPLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 8'(SAMPLE_WORDS - 1))
            state <= NEXT_TAP;
        end

        // the lanes of this step are judged during the next one
        NEXT_TAP: begin
          wait_count <= '0;
          pass_active <= 1'b1;
          pass_lane <= '0;
          pass_tap <= {1'b0, step_count};
          if (step_count != 7'(LAST_TAP)) begin
            delay_move <= '1;
            step_count <= step_count + 1'b1;
            state <= SETTLE;
          end else begin
            lanes_found <= '0;
            state <= FINISH;
          end
        end

        // after the last step a further pass closes every run
        FINISH: begin
          if (pass_tap[7]) begin
            if (pass_lane == '0) begin
              frame_found <= updated.best_valid;
              frame_tap <= center;
            end else if (updated.best_valid) begin
              lanes_found <= lanes_found + 1'b1;
            end
          end
          if (pass_lane == 5'(LANES - 1)) begin
            pass_active <= 1'b1;
            if (pass_tap[7]) begin
              pass_lane <= 5'd1;
              state <= COMMIT;
            end else begin
              pass_lane <= '0;
              pass_tap <= 8'd128;
            end
          end
        end

        // data lane steps and offsets
        COMMIT: begin
          if (!frame_found) begin
            pass_active <= 1'b0;
            state <= START;
          end else begin
            // a deskew cut short by a train command leaves the lanes on the
            // frame clock step, because deskewed is set again only at its end
            if (pass_lane == 5'd1) begin
              deskew <= lanes_found == 5'd16;
              offset_error <= 1'b0;
              if (lanes_found == 5'd16) begin
                deskewed <= 1'b0;
                deskew_needed <= 1'b0;
              end else if (deskewed && drift_exceeded) begin
                deskew_needed <= 1'b1;
              end
            end
            if (slip_error)
              offset_error <= 1'b1;
            if (pass_lane == 5'(LANES - 1)) begin
              if (lanes_found == 5'd16)
                reference_tap <= frame_tap;
              delay_loadn <= 1'b0;
              step_count <= '0;
              wait_count <= '0;
              state <= STEP;
            end
          end
        end

        // every lane steps to its own target, one move every second word
        // because the delay cell needs a low phase
        STEP: begin
          delay_loadn <= 1'b1;
          wait_count <= wait_count + 1'b1;
          if (step_count == 7'(LAST_TAP)) begin
            wait_count <= '0;
            state <= ALIGN_WAIT;
          end else if (wait_count[0]) begin
            delay_move[0] <= step_count < frame_tap;
            for (int lane = 0; lane < 16; lane++)
              delay_move[lane+1] <= step_count < lane_tap[lane];
            step_count <= step_count + 1'b1;
          end
        end

        // word alignment by slipping the divided clock one bit at a time
        ALIGN_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 8'(2 * SETTLE_WORDS - 1)) begin
            wait_count <= '0;
            state <= ALIGN_CHECK;
          end
        end

        ALIGN_CHECK: begin
          if (lane_word[0] == FRAME_PATTERN) begin
            misses <= '0;
            if (deskew)
              state <= OFFSETS;
            else
              state <= LOCK;
          end else if (slips == 5'(MAX_SLIPS)) begin
            state <= START;
          end else begin
            align <= 1'b1;
            slips <= slips + 1'b1;
            state <= ALIGN_WAIT;
          end
        end

        // bit offset of each data lane from its pattern word
        OFFSETS: begin
          if (!pass_active) begin
            pass_active <= 1'b1;
            pass_lane <= 5'd1;
          end else begin
            if (slip_error)
              offset_error <= 1'b1;
            if (pass_lane == 5'(LANES - 1)) begin
              deskewed <= 1'b1;
              state <= LOCK;
            end
          end
        end

        // the status changes only here, a word ahead of the lock flag
        LOCK: begin
          lock_set <= 1'b1;
          status <= {deskew_needed, lanes_found, offset_error, deskewed, deskew};
          state <= LOCKED;
        end

        // frame monitor
        LOCKED: begin
          if (lane_word[0] == FRAME_PATTERN) begin
            misses <= '0;
          end else begin
            misses <= misses + 1'b1;
            if (misses == 3'(LOSS_WORDS - 1)) begin
              lock_clear <= 1'b1;
              if (auto_retrain)
                state <= START;
              else
                state <= IDLE;
            end
          end
        end

        IDLE: ;

        default: state <= START;
      endcase
    end

    if (keep_rst) begin
      deskewed <= 1'b0;
      deskew_needed <= 1'b0;
      reference_tap <= '0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (state == COMMIT) begin
      assert (drift == drift_now && jump == jump_now) else $error("frame drift used before it settled");
      assert (lanes_found == 5'd16 || (found_slip == deskew_slip[data_lane]
              && target == $signed({3'b000, deskew_tap[data_lane]}) + drift))
        else $error("deskew settings read for the wrong lane");
    end
`endif

endmodule

`default_nettype wire
