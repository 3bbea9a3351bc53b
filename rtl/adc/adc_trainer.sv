`default_nettype none

module adc_trainer #(
  parameter int HALF_BIT_TAPS = 71,
  parameter int SETTLE_WORDS = 4,
  parameter int SAMPLE_WORDS = 16,
  parameter int LOSS_WORDS = 4,
  parameter int MAX_SLIPS = 14
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,
  input  logic [6:0] frame_word,
  input  logic       train,
  input  logic       auto_retrain,

  output logic       delay_loadn,
  output logic       delay_move,
  output logic       align,
  output logic       locked,
  output logic [6:0] tap
);

  localparam logic [6:0] FRAME_PATTERN = 7'b1111000;
  localparam int LAST_TAP = 127;

  typedef enum logic [3:0] {
    START, SETTLE, SAMPLE, NEXT_TAP, CENTER, LOAD_CENTER, STEP, ALIGN_WAIT, ALIGN_CHECK,
    LOCKED, IDLE
  } state_t;

  state_t state;
  logic [7:0] wait_count;
  logic [6:0] reference;
  logic       stable;
  logic       run_open;
  logic [6:0] run_word;
  logic [6:0] run_low;
  logic [6:0] run_high;
  logic       best_valid;
  logic [6:0] best_low;
  logic [6:0] best_high;
  logic [6:0] target;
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

  // any rotation of the frame pattern is a clean sample of the frame clock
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

  logic good_tap;
  logic run_continues;
  logic [7:0] run_length;
  logic [7:0] best_length;

  assign good_tap = stable && is_rotation(reference);
  assign run_continues = run_open && good_tap && reference == run_word;
  assign run_length = {1'b0, run_high} - {1'b0, run_low};
  assign best_length = {1'b0, best_high} - {1'b0, best_low};

  always_ff @(posedge clk) begin
    delay_move <= 1'b0;
    align <= 1'b0;
    lock_set <= 1'b0;
    lock_clear <= 1'b0;

    if (rst) begin
      state <= START;
      delay_loadn <= 1'b1;
      tap <= '0;
      wait_count <= '0;
      run_open <= 1'b0;
      best_valid <= 1'b0;
      slips <= '0;
      misses <= '0;
    end else if (train) begin
      state <= START;
      lock_clear <= 1'b1;
    end else begin
      case (state)
        // delay sweep from tap 0
        START: begin
          delay_loadn <= 1'b0;
          tap <= '0;
          run_open <= 1'b0;
          best_valid <= 1'b0;
          slips <= '0;
          wait_count <= '0;
          state <= SETTLE;
        end

        SETTLE: begin
          delay_loadn <= 1'b1;
          wait_count <= wait_count + 1'b1;
          if (wait_count == 8'(SETTLE_WORDS - 1)) begin
            wait_count <= '0;
            reference <= frame_word;
            stable <= 1'b1;
            state <= SAMPLE;
          end
        end

        SAMPLE: begin
          wait_count <= wait_count + 1'b1;
          if (frame_word != reference)
            stable <= 1'b0;
          if (wait_count == 8'(SAMPLE_WORDS - 1))
            state <= NEXT_TAP;
        end

        // runs of taps that give one clean frame word
        NEXT_TAP: begin
          if (run_continues) begin
            run_high <= tap;
          end else begin
            if (run_open && (!best_valid || run_length > best_length)) begin
              best_valid <= 1'b1;
              best_low <= run_low;
              best_high <= run_high;
            end
            run_open <= good_tap;
            run_word <= reference;
            run_low <= tap;
            run_high <= tap;
          end
          wait_count <= '0;
          if (tap == 7'(LAST_TAP)) begin
            state <= CENTER;
          end else begin
            delay_move <= 1'b1;
            tap <= tap + 1'b1;
            state <= SETTLE;
          end
        end

        CENTER: begin
          if (run_open && (!best_valid || run_length > best_length)) begin
            best_valid <= 1'b1;
            best_low <= run_low;
            best_high <= run_high;
          end
          run_open <= 1'b0;
          state <= LOAD_CENTER;
        end

        LOAD_CENTER: begin
          if (!best_valid) begin
            state <= START;
          end else begin
            target <= eye_center(best_low, best_high);
            delay_loadn <= 1'b0;
            tap <= '0;
            state <= STEP;
          end
        end

        // one move every second word, the delay cell needs a low phase
        STEP: begin
          delay_loadn <= 1'b1;
          wait_count <= wait_count + 1'b1;
          if (tap == target) begin
            wait_count <= '0;
            state <= ALIGN_WAIT;
          end else if (wait_count[0]) begin
            delay_move <= 1'b1;
            tap <= tap + 1'b1;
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
          if (frame_word == FRAME_PATTERN) begin
            misses <= '0;
            lock_set <= 1'b1;
            state <= LOCKED;
          end else if (slips == 5'(MAX_SLIPS)) begin
            state <= START;
          end else begin
            align <= 1'b1;
            slips <= slips + 1'b1;
            state <= ALIGN_WAIT;
          end
        end

        // frame monitor
        LOCKED: begin
          if (frame_word == FRAME_PATTERN) begin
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
  end

endmodule

`default_nettype wire
