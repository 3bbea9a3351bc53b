`default_nettype none

module rx_delay_control #(
  parameter int TRIAL_LOG2 = 27
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       write,
  input  logic [6:0] write_value,
  input  logic       command,
  output logic [6:0] setting,
  output logic       trial,
  output logic       reverted,
  output logic       busy,
  output logic       delay_loadn,
  output logic       delay_move,
  output logic       delay_direction
);

  logic [6:0]          kept;
  logic [6:0]          step;
  logic [1:0]          phase;
  logic                reload;
  logic [TRIAL_LOG2:0] elapsed;
  logic                expired;
  logic                start;
  logic                moving;

  assign delay_direction = 1'b0;
  assign expired = trial && elapsed[TRIAL_LOG2];
  assign start = write && !busy || expired;
  assign moving = busy && !reload && !start && !phase[1];

  // one assignment per cycle for each cell pin, because a simulator may show a
  // default overridden later in the same cycle as a glitch that moves the cell
  always_ff @(posedge clk)
    if (rst) begin
      delay_loadn <= 1'b0;
      delay_move <= 1'b0;
    end else begin
      delay_loadn <= !start;
      delay_move <= moving;
    end

  // the register file refuses a write while busy, and the command of the write's own
  // packet arrives some cycles ahead of its strobe, so a trial can never expire between
  // that refusal check and the strobe. a command in the cycle of the strobe is the
  // earlier one and is ignored.
  always_ff @(posedge clk)
    if (rst) begin
      setting <= '0;
      kept <= '0;
      step <= '0;
      phase <= '0;
      reload <= 1'b0;
      elapsed <= '0;
      trial <= 1'b0;
      reverted <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (trial && !elapsed[TRIAL_LOG2])
        elapsed <= elapsed + 1'b1;

      // a write on trial keeps the setting to return to, so a revert always lands on one that a command kept
      if (write && !busy) begin
        setting <= write_value;
        if (!trial)
          kept <= setting;
        trial <= 1'b1;
        reverted <= 1'b0;
        elapsed <= '0;
        busy <= 1'b1;
        reload <= 1'b1;
      end else if (expired) begin
        setting <= kept;
        trial <= 1'b0;
        reverted <= 1'b1;
        busy <= 1'b1;
        reload <= 1'b1;
      end else begin
        if (command)
          trial <= 1'b0;

        // reload to step 0, then move high two cycles and low two per step
        if (reload) begin
          reload <= 1'b0;
          step <= '0;
          phase <= '0;
          if (setting == '0)
            busy <= 1'b0;
        end else if (busy) begin
          phase <= phase + 1'b1;
          if (phase == 2'd0)
            step <= step + 1'b1;
          if (phase == 2'd1 && step == setting)
            busy <= 1'b0;
        end
      end
    end

endmodule

`default_nettype wire
