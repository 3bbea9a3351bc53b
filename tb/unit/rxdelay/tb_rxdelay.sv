`timescale 1ns / 1ps

module tb_rxdelay;

  // a short trial, so that a revert comes after 2,048 cycles
  localparam int TRIAL_LOG2 = 11;
  localparam int TRIAL = 2 ** TRIAL_LOG2;
  localparam int SETTLE_LIMIT = 508;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       write = 1'b0;
  logic [6:0] write_value = '0;
  logic       command = 1'b0;
  logic [6:0] setting;
  logic       trial;
  logic       reverted;
  logic       busy;
  logic       delay_loadn;
  logic       delay_move;
  logic       delay_direction;

  always #6.25 clk = !clk;

  rx_delay_control #(.TRIAL_LOG2(TRIAL_LOG2)) dut (.*);

  logic pin = 1'b0;
  wire  delayed;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay_cell (
    .A(pin), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction), .Z(delayed), .CFLAG());

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  // Outputs are sampled on the rising edge, before the edge updates them, and
  // logged under the number of the edge that set them. Inputs are driven on
  // the falling edge.
  longint cycle = 0;
  longint reloads [$];
  longint rises [$];
  bit     busy_log [longint];
  bit     loaded_log [longint];
  int     wrong_direction = 0;
  int     idle_steps = 0;
  int     idle_mismatch = 0;
  int     loaded_in_reset = 0;
  int     high_in_reset = 0;
  logic   last_loadn = 1'b1;
  logic   last_move = 1'b0;
  logic   last_direction = 1'b0;
  logic   last_busy = 1'b0;
  logic   last_rst = 1'b1;
  int     last_tap = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    busy_log[cycle] = busy;
    loaded_log[cycle] = !delay_loadn;
    if (!delay_loadn && last_loadn)
      reloads.push_back(cycle);
    if (delay_move && !last_move) begin
      rises.push_back(cycle);
      if (delay_direction || last_direction)
        wrong_direction++;
    end

    // cells held at step 0 from the second cycle of a reset on
    if (rst && last_rst) begin
      if (delay_loadn)
        high_in_reset++;
      else
        loaded_in_reset++;
    end

    // out of reset and not busy, the cells stand still on the setting
    if (!rst && !last_rst && !busy && !last_busy) begin
      if ((!delay_loadn && last_loadn) || (delay_move && !last_move) || delay_cell.tap != last_tap)
        idle_steps++;
      if (delay_cell.tap != int'(setting))
        idle_mismatch++;
    end

    last_loadn <= delay_loadn;
    last_move <= delay_move;
    last_direction <= delay_direction;
    last_busy <= busy;
    last_rst <= rst;
    last_tap <= delay_cell.tap;
  end

  function automatic bit busy_at(input longint at);
    return busy_log.exists(at) ? busy_log[at] : 1'b0;
  endfunction

  function automatic bit loaded_at(input longint at);
    return loaded_log.exists(at) ? loaded_log[at] : 1'b0;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic int count_after(input longint events [$], input longint from);
    int count = 0;
    foreach (events[i])
      count += events[i] > from;
    return count;
  endfunction

  // A write pulse, with the command pulse of its own register command at an
  // offset of 0 (the same cycle) or -1 (the cycle before). Returns the cycle
  // of the falling edge at which the pulse was driven.
  task automatic write_setting(input int value, input int command_offset, output longint at);
    @(negedge clk);
    if (command_offset == -1) begin
      command = 1'b1;
      @(negedge clk);
      command = 1'b0;
    end
    at = cycle;
    write = 1'b1;
    write_value = 7'(value);
    command = command_offset == 0;
    @(negedge clk);
    write = 1'b0;
    command = 1'b0;
    write_value = 7'(value ^ 7'h55);
  endtask

  task automatic command_pulse();
    command = 1'b1;
    @(negedge clk);
    command = 1'b0;
  endtask

  // LOADN low after cycle `from`, then `target` moves of one step four cycles
  // apart, busy over all of them, and the cells and the setting on the target
  // at most 508 cycles after the edge that started it. Busy must be set by the
  // cycle after that edge (the write's, or for a revert its first LOADN low),
  // and may clear with the edge of the last move. A command pulse can be given
  // `command_after` cycles after `from`.
  task automatic check_moves(input string label, input int target, input longint from, input int limit,
                             input bit by_write = 1'b1, input int command_after = -1);
    longint started = from + 1;
    longint fell = -1;
    longint first_load = -1;
    longint first_rise = -1;
    longint last_rise = -1;
    longint busy_from;
    bit     seen_busy = 1'b0;
    bit     busy_in_time;
    int     busy_gaps = 0;
    int     lowest = delay_cell.tap;
    int     moves = 0;
    int     spacing_errors = 0;

    while (fell < 0 && cycle - from < limit) begin
      @(negedge clk);
      command = cycle == from + command_after;
      if (delay_cell.tap < lowest)
        lowest = delay_cell.tap;
      if (busy)
        seen_busy = 1'b1;
      else if (seen_busy || (by_write && cycle > started))
        fell = cycle;
    end
    command = 1'b0;
    idle(16);

    for (longint c = started; c <= cycle && first_load < 0; c++)
      if (loaded_at(c))
        first_load = c;
    foreach (rises[i])
      if (rises[i] > from && (fell < 0 || rises[i] <= fell)) begin
        moves++;
        if (last_rise >= 0 && rises[i] - last_rise != 4)
          spacing_errors++;
        if (first_rise < 0)
          first_rise = rises[i];
        last_rise = rises[i];
      end
    if (last_rise < 0)
      last_rise = first_load;
    busy_from = by_write ? started : first_load;
    busy_in_time = busy_at(busy_from) || busy_at(busy_from + 1);

    check(fell > 0, $sformatf("%s: busy clears (%0d cycles after the start)", label, fell - started));
    check(first_load >= started && (first_rise < 0 || first_load < first_rise) && lowest == 0,
          $sformatf("%s: LOADN low ahead of the first move (at +%0d, first move at +%0d, lowest step %0d)", label,
                    first_load - started, first_rise < 0 ? -1 : first_rise - started, lowest));
    check(moves == target && spacing_errors == 0,
          $sformatf("%s: %0d moves of one step, four cycles apart (%0d moves, %0d other spacings)", label, target,
                    moves, spacing_errors));
    check(last_rise - started <= SETTLE_LIMIT,
          $sformatf("%s: last step %0d cycles after the start, at most %0d (6.35 us)", label, last_rise - started,
                    SETTLE_LIMIT));
    check(delay_cell.tap == target && int'(setting) == target,
          $sformatf("%s: cells at step %0d, setting %0d, expected %0d", label, delay_cell.tap, setting, target));

    for (longint c = busy_from + 1; c < last_rise; c++)
      busy_gaps += !busy_at(c);
    check(busy_in_time && busy_gaps == 0 && fell > 0 && fell <= last_rise + 4 && fell - started <= SETTLE_LIMIT + 1,
          $sformatf("%s: busy from +%0d over the moves (set in time %0d, %0d gaps, cleared %0d cycles after the last step)",
                    label, busy_from - started, busy_in_time, busy_gaps, fell - last_rise));
    check(count_after(rises, fell) == 0 && count_after(reloads, fell) == 0,
          $sformatf("%s: no step once busy is clear", label));
  endtask

  task automatic check_flags(input string label, input bit on_trial, input bit was_reverted);
    check(trial == on_trial && reverted == was_reverted && !busy,
          $sformatf("%s: trial %0d, reverted %0d, busy %0d, expected %0d, %0d, 0", label, trial, reverted, busy,
                    on_trial, was_reverted));
  endtask

  // the trial runs out 2^TRIAL_LOG2 cycles after the write edge, not before
  task automatic check_revert(input string label, input int previous, input longint written);
    longint edge_at = written + 1;
    longint first_reload = -1;
    int     early;
    if (cycle < edge_at + TRIAL - 2)
      idle(int'(edge_at + TRIAL - 2 - cycle));
    early = count_after(reloads, edge_at + 8);
    check(early == 0 && trial && !busy,
          $sformatf("%s: no reload %0d cycles after the write (%0d reloads, trial %0d)", label, TRIAL - 2, early,
                    trial));
    check_moves({label, " reverts"}, previous, cycle, TRIAL, 1'b0);
    foreach (reloads[i])
      if (reloads[i] > edge_at + 8 && first_reload < 0)
        first_reload = reloads[i];
    check(first_reload - edge_at >= TRIAL - 1 && first_reload - edge_at <= TRIAL + 8,
          $sformatf("%s: reload %0d cycles after the write, limit %0d", label, first_reload - edge_at, TRIAL));
    check_flags({label, " reverted"}, 1'b0, 1'b1);
  endtask

  // nothing moves for a while, whatever the commands
  task automatic check_still(input string label, input int target, input int cycles, input bit with_commands);
    longint from = cycle;
    for (int i = 0; i < cycles / 256; i++) begin
      idle(255);
      if (with_commands)
        command_pulse();
      else
        idle(1);
    end
    check(count_after(reloads, from) == 0 && count_after(rises, from) == 0 && delay_cell.tap == target &&
          int'(setting) == target,
          $sformatf("%s: cells stay at step %0d for %0d cycles (%0d reloads, %0d moves, step %0d)", label, target,
                    cycles, count_after(reloads, from), count_after(rises, from), delay_cell.tap));
  endtask

  task automatic check_cleared(input string label);
    check(delay_cell.tap == 0 && setting == 7'd0 && !trial && !reverted && !busy,
          $sformatf("%s: step %0d, setting %0d, trial %0d, reverted %0d, busy %0d", label, delay_cell.tap, setting,
                    trial, reverted, busy));
  endtask

  // A proc reset of `cycles`. With `value` 0 or above, a write of it is driven
  // in the first cycle after the reset.
  task automatic proc_reset(input string label, input int cycles, input int value, output longint at);
    int loaded_before = loaded_in_reset;
    int high_before = high_in_reset;
    @(negedge clk);
    rst = 1'b1;
    idle(cycles);
    check(high_in_reset == high_before && loaded_in_reset - loaded_before >= cycles - 1,
          $sformatf("%s: LOADN low in reset (%0d cycles high)", label, high_in_reset - high_before));
    check_cleared({label, ", in reset"});
    rst = 1'b0;
    at = cycle;
    if (value >= 0) begin
      write = 1'b1;
      write_value = 7'(value);
      @(negedge clk);
      write = 1'b0;
    end
  endtask

  initial begin
    longint at;
    longint released;

    // power-up reset, and a write in the first cycle after it
    idle(1);
    proc_reset("power-up", 8, 37, at);
    check(count_after(rises, -1) == 0, "power-up: no move in reset");
    check_moves("write 37 in the first cycle after the reset", 37, at, 600);
    check_flags("write 37", 1'b1, 1'b0);

    // a later command keeps the setting
    idle(30);
    command_pulse();
    idle(1);
    check_flags("command after write 37", 1'b0, 1'b0);
    check_still("kept 37", 37, 2 * TRIAL, 1'b0);

    // the full range, with the command of the write in its own cycle, then a revert
    write_setting(127, 0, at);
    check_moves("write 127", 127, at, 600);
    check_flags("write 127 with its own command", 1'b1, 1'b0);
    check_revert("write 127", 37, at);
    check_still("reverted to 37", 37, 2 * TRIAL, 1'b1);
    check_flags("commands after the revert", 1'b0, 1'b1);

    // a lower setting goes through step 0 as well, its command one cycle ahead
    write_setting(20, -1, at);
    idle(1);
    check(!reverted && trial, $sformatf("write 20: reverted %0d, trial %0d after the write", reverted, trial));
    check_moves("write 20", 20, at, 600);
    check_revert("write 20", 37, at);

    // a command while the cells still move keeps the setting
    write_setting(100, 0, at);
    check_moves("write 100", 100, at, 600, 1'b1, 200);
    check_flags("command during the moves of 100", 1'b0, 1'b0);
    check_still("kept 100", 100, 2 * TRIAL, 1'b0);

    // a command just inside the limit keeps it too
    write_setting(45, 0, at);
    check_moves("write 45", 45, at, 600);
    idle(int'(at + TRIAL - 16 - cycle));
    command_pulse();
    idle(1);
    check_flags("command 16 cycles inside the limit", 1'b0, 1'b0);
    check_still("kept 45", 45, 2 * TRIAL, 1'b0);

    // step 0 on trial, then another write whose command pulse shares its
    // cycle: 0 was never kept, so the revert goes back to 45
    write_setting(0, 0, at);
    check_moves("write 0", 0, at, 600);
    idle(40);
    write_setting(64, 0, at);
    check_moves("write 64 over 0 on trial", 64, at, 600);
    check_revert("write 64 over 0 on trial", 45, at);

    // the same with the command of the second write one cycle ahead of it
    write_setting(0, 0, at);
    check_moves("write 0 again", 0, at, 600);
    idle(40);
    write_setting(33, -1, at);
    check_moves("write 33 over 0 on trial", 33, at, 600);
    check_revert("write 33 over 0 on trial", 0, at);

    // proc reset while the cells move, with no revert of the lost trial afterwards
    write_setting(90, 0, at);
    idle(100);
    proc_reset("reset in the moves", 4, -1, released);
    idle(2);
    check_cleared("reset in the moves");
    check_still("after the reset in the moves", 0, 2 * TRIAL, 1'b0);
    check(count_after(reloads, released) == 0, "reset in the moves: no reload after it");

    // proc reset on trial
    write_setting(90, 0, at);
    check_moves("write 90", 90, at, 600);
    idle(300);
    proc_reset("reset on trial", 4, -1, released);
    idle(2);
    check_cleared("reset on trial");
    check_still("after the reset on trial", 0, 2 * TRIAL, 1'b0);

    // proc reset with reverted set, and a write in the first cycle after it
    write_setting(70, 0, at);
    check_moves("write 70", 70, at, 600);
    check_revert("write 70", 0, at);
    proc_reset("reset after a revert", 4, 12, at);
    check(!reverted, $sformatf("reset after a revert: reverted %0d", reverted));
    check_moves("write 12 in the first cycle after the reset", 12, at, 600);
    check_flags("write 12", 1'b1, 1'b0);

    // rules that hold at every cycle
    check(wrong_direction == 0, $sformatf("DIRECTION 0 (more delay) around every move (%0d wrong)", wrong_direction));
    check(idle_steps == 0, $sformatf("no reload or move while not busy (%0d cycles)", idle_steps));
    check(idle_mismatch == 0, $sformatf("cells on the setting while not busy (%0d cycles differ)", idle_mismatch));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
