function automatic string lane_result(input int value);
  return {$sformatf("lanes valid %0d, deskew done %0d, deskewed %0d, offset error %0d, ", value[2], value[4],
                    value[5], value[6]),
          $sformatf("deskew needed %0d, lanes found %0d, trainings %0d", value[7], value[28:24], value[15:8])};
endfunction

// read both ADC_STATUS words
task automatic converter_status(output int value [2]);
  op_t ops [$];
  ops.push_back('{1'b0, REG_ADC_BASE + REG_ADC_STATUS, 0});
  ops.push_back('{1'b0, REG_ADC_BASE + REG_ADC_STRIDE + REG_ADC_STATUS, 0});
  exchange(ops);
  for (int side = 0; side < 2; side++)
    value[side] = op_status.size() == 2 && op_status[side] == 0 ? op_data[side] : 0;
endtask

// Train both converters with one command and poll until each has counted
// the new training and shows its lanes valid. An ADC_STATUS read just after
// the write may still show the lanes valid of the previous training.
task automatic train_both(output int value [2], output real took [2]);
  op_t ops [$];
  int counted [2];
  bit done [2] = '{1'b0, 1'b0};
  realtime written;
  converter_status(counted);
  ops.push_back('{1'b1, REG_ADC_BASE + REG_ADC_CONTROL, 32'h3});
  ops.push_back('{1'b1, REG_ADC_BASE + REG_ADC_STRIDE + REG_ADC_CONTROL, 32'h3});
  exchange(ops);
  written = $realtime;
  check(op_status.size() == 2 && op_status[0] == 0 && op_status[1] == 0, "train written to both converters");
  took = '{-1.0, -1.0};
  for (int poll = 0; poll < 200 && !(done[0] && done[1]); poll++) begin
    #2000;
    converter_status(value);
    for (int side = 0; side < 2; side++)
      if (!done[side] && value[side][2] && value[side][15:8] != counted[side][15:8]) begin
        done[side] = 1'b1;
        took[side] = ($realtime - written) / 1000.0;
      end
  end
endtask

// Skews in ns against the forwarded clock, data lanes 0 to 15 then the frame
// clock. The converter delays every lane and the clock by a common lift as
// well, so that each delay stays positive and below one bit time.
real         lane_skews [2][17];
real         lane_jitter = 0.0;
real         lane_lift = 0.0;
bit          lanes_jittered = 1'b0;
int unsigned jitter_seed = 32'd1;

function automatic real jitter_draw();
  jitter_seed = jitter_seed * 32'd1103515245 + 32'd12345;
  return lane_jitter * (real'((jitter_seed >> 8) % 2001) - 1000.0) / 1000.0;
endfunction

task automatic skew_lanes(input int side, input real frame, input real first, input real last);
  for (int lane = 0; lane < 16; lane++)
    lane_skews[side][lane] = first + (last - first) * lane / 15.0;
  lane_skews[side][16] = frame;
endtask

task automatic apply_delays();
  for (int lane = 0; lane < 16; lane++) begin
    adca.lane_delay_ps[lane] = 1000.0 * (lane_lift + lane_skews[0][lane] + jitter_draw());
    adcb.lane_delay_ps[lane] = 1000.0 * (lane_lift + lane_skews[1][lane] + jitter_draw());
  end
  adca.frame_delay_ps = 1000.0 * (lane_lift + lane_skews[0][16] + jitter_draw());
  adcb.frame_delay_ps = 1000.0 * (lane_lift + lane_skews[1][16] + jitter_draw());
  adca.clock_delay_ps = 1000.0 * lane_lift;
  adcb.clock_delay_ps = 1000.0 * lane_lift;
endtask

// fresh draws every 1.7 ns, less than half a bit, so each edge meets its own
always begin
  wait (lanes_jittered);
  apply_delays();
  #1.7;
end

// Per-lane deskew on the test pattern. Every edge of every lane carries a
// jitter of +-0.65 ns, so a data lane left on the frame clock delay 1.19 ns
// from its own centre takes bit errors while a trained lane keeps about 0.5 ns.
task automatic case_deskew();
  string skew = "spread";
  real jitter = 0.65;
  bit retrain = 1'b0;
  int value [2];
  real took [2];
  void'($value$plusargs("skew=%s", skew));
  void'($value$plusargs("jitter=%f", jitter));
  void'($value$plusargs("retrain=%d", retrain));

  // skews against the forwarded clock, a third of a bit (1.19 ns) from end to end
  case (skew)
    "spread": begin
      skew_lanes(0, 1.6, 1.6, 2.79);
      skew_lanes(1, 2.79, 2.79, 1.6);
    end
    "late": begin
      skew_lanes(0, 0.0, 1.19, 0.0);
      skew_lanes(1, 0.0, 0.3, 1.19);
    end
    "early": begin
      skew_lanes(0, 0.6, -0.59, 0.6);
      skew_lanes(1, 0.6, 0.4, -0.59);
    end
    default: tb_fail($sformatf("unknown skew pattern %s", skew));
  endcase
  begin
    real lowest = 1.0e9;
    real highest = -1.0e9;
    foreach (lane_skews[side, lane]) begin
      lowest = lane_skews[side][lane] < lowest ? lane_skews[side][lane] : lowest;
      highest = lane_skews[side][lane] > highest ? lane_skews[side][lane] : highest;
    end
    lane_jitter = jitter;
    lane_lift = jitter - lowest > 0.0 ? jitter - lowest : 0.0;
    if (lane_lift + highest + jitter >= 25.0 / 7.0)
      tb_fail($sformatf("skew pattern %s needs a delay of %0.2f ns, over one bit", skew, lane_lift + highest + jitter));
    apply_delays();
    lanes_jittered = jitter != 0.0;
  end
  $display("info  skew pattern %s, edge jitter +-%0.2f ns, common delay %0.2f ns", skew, jitter, lane_lift);

  // the bring-up of the user guide deskews on the test pattern
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  // a train without the pattern keeps the delays of the deskew
  if (retrain) begin
    wait_sample(k0 + frame / 3);
    train_both(value, took);
    for (int side = 0; side < 2; side++)
      check(took[side] >= 0.0 && !value[side][4] && value[side][5] && !value[side][6],
            $sformatf("ADC %s retrain on live data after %0.1f us: %s", side ? "B" : "A", took[side],
                      lane_result(value[side])));
  end

  wait_sample(k0 + frame);
  stop_run(1);
  wait_for_stop(1, 3000);
  #20000;
  if (retrain)
    check(host_count_words(int'(WORD_ALIVE)) == 2,
          $sformatf("%0d ALIVE words after the retrain", host_count_words(int'(WORD_ALIVE))));
  final_checks();
endtask
