import "DPI-C" function int host_find_cuts(input int mapping, input int ended, output longint first,
                                            output longint present, output longint resume, output int below_time);
import "DPI-C" function void compare_from_word(input longint word);

// record words as the spectrum banks hand them to the buffer
bit     tap_records = 1'b0;
longint record_words_out [$];

always @(posedge dut.clk_proc)
  if (tap_records && !dut.rst_proc && dut.record_valid && dut.record_ready)
    record_words_out.push_back(longint'(dut.record_word));

// A proc reset at a sample, with the converters held constant around it so
// that the model restarts from a quiet channel, and a second run configured
// from the script before the waveform resumes, at once or, with late, just
// in time.
task automatic proc_reset_and_restart(input longint at, input longint quiet, input bit late = 1'b0);
  wave_hold(at - 200, at + quiet);
  model_k0 = at + quiet;
  wait_sample(at);
  $display("info  proc reset at sample %0d", at);
  force dut.clocks.proc_reset.rst_in = 1'b1;
  #3000;
  release dut.clocks.proc_reset.rst_in;
  tap_clear();
  bring_up_wait();
  if (late)
    wait_sample(at + quiet - 4000);
  run_script(regs_path);
  check($realtime < (at + quiet - 1400) * SAMPLE_NS,
        $sformatf("second run configured at %0.1f us, inside the constant stretch", $realtime / 1000.0));
endtask

task automatic wait_for_quiet_stream();
  longint seen = -1;
  for (int quiet = 0, waited = 0; quiet < 3 && waited < 40; waited++) begin
    #100000;
    quiet = host_get("bytes") == seen ? quiet + 1 : 0;
    seen = host_get("bytes");
  end
endtask

// A proc reset 150 us into the readout of the first record, then a run of
// two pixels. The host must find the cut record and the next header in it.
task automatic case_cut_record();
  longint first;
  longint present;
  longint resume;
  longint length;
  int below;
  int cuts;
  int differ = 0;
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  tap_records = 1'b1;
  wait_sample(k0 + 4000);
  advance_pulse();
  proc_reset_and_restart(k0 + 10000, 12000);
  check(record_words_out.size() > 4 && record_words_out.size() < RECORD_WORDS,
        $sformatf("%0d words of the first record left the spectrum banks before the reset",
                  record_words_out.size()));
  tap_records = 1'b0;

  wait_sample(model_k0 + 4000);
  advance_pulse();
  wait_sample(model_k0 + 4000 + 21000);
  stop_run(1, 1'b1);
  wait_for_quiet_stream();

  cuts = host_find_cuts(1, 1, first, present, resume, below);
  length = host_record_word(0, 0) & 32'hFFFF_FFFF;
  check(cuts == 1 && first == 0 && present > 4 && present * 8 < length && resume == present,
        $sformatf("one cut record found, %0d words of %0d, the next header at word %0d", present, length / 8,
                  resume));
  for (int i = 0; i < present && i < record_words_out.size(); i++)
    differ += host_record_word(0, i) != record_words_out[i];
  check(cuts == 1 && present <= record_words_out.size() && differ == 0,
        $sformatf("the %0d words of the cut record are the first words the banks sent (%0d differ)", present,
                  differ));
  compare_from_word(resume);
  final_checks(1'b1);
endtask

// A proc reset in mid-list, then a second run. With +restart_after the
// second run starts later than the first one did after power-up, so its
// START lies above the cut run's last timestamp.
task automatic case_cut_list();
  longint first;
  longint present;
  longint resume;
  longint quiet = 12000;
  int below;
  int cuts;
  void'($value$plusargs("restart_after=%d", quiet));
  bring_up();
  run_script(regs_path);
  configuration_in_time();

  proc_reset_and_restart(k0 + 8000, quiet, quiet > 20000);
  wait_sample(model_k0 + 8000);
  stop_run(1);
  wait_for_stop(1, 3000);
  #20000;

  cuts = host_find_cuts(0, 1, first, present, resume, below);
  check(cuts == 1 && first == 0 && present > 2 && resume == present,
        $sformatf("one cut list run found, %0d words before the next START", present));
  if (quiet > 20000)
    check(cuts == 1 && below == 0, "the START after the cut is not below the cut run's last timestamp");
  else
    check(cuts == 1 && below == 1, "the START after the cut is below the cut run's last timestamp");
  check(host_count_words(int'(WORD_START)) == 2 && host_count_words(int'(WORD_STOP)) == 1,
        "two START words and one STOP word");
  compare_from_start = 1;
  final_checks();
endtask
