# Top-level testbench runs

These runs used `make -C tb/top test`, `make -C tb/top long` and `make -C tb/top coverage` on the working tree while the units were still changing, with Verilator 5.046 and two build jobs. The CI set took 114 s to build and 357 s in all on two cores, while other jobs shared the machine. In `reset_eth_rx` the command sent as the receive clock returned was lost in the reset and answered after its retry, 99.6 µs after the reset ended.

## CI cases

| Case | Result | Figures |
|---|---|---|
| list_sum | pass | 652 events, 314 clusters, 377 list words equal to the model |
| ring_wrap | pass | 37,459 events, 36,566 list words, more than four wraps of the 64 KB ring, two lost packets recovered (one by RESEND, one by the resend timeout), nine duplicates after a 200 µs host stall, no GAP word |
| restart | pass | stop and start less than 10 µs apart at 500 kcps per channel, `CH_DROPS` 0 on all channels |
| repeat_command | pass | two identical replies, one BOUNDARY word, `PIXEL_NUMBER` 1 |
| registers | pass | status 3 for every setting written during the run, 24 SPI clocks |
| clock_loss | pass | ADC A dead from sample 19,993 to 26,412, offset unchanged after the rejoin, channels 8 to 15 exact throughout |
| phases_0, phases_1, phases_retrain | pass | skew between the converters −1, +1 and 0 samples, and 0 after each retrain |
| mapping | FAIL | the merge stalls at the first STOP and only three pixel records leave |
| reset_proc, reset_sdram, reset_eth_tx, reset_eth_rx, reset_adca, reset_adcb | pass | first access 5.0 proc cycles after the proc reset and 3.2 cycles after the sdram and eth_tx resets |

The sample offset found by the comparison was −74 for ADC A and −73 for ADC B with the default phases (3.1 and 11.7 ns). In `ring_wrap` ADC A runs 2 ppm fast, and after about 5.2 ms its lanes were marked dead for 1,027 samples while the release was measured again, after which its offset was −73. The comparison followed the new offset and the stream stayed exact.

## Mapping mode

The case fails because `dpp_top` connects the spectrum unit's `counter_latch` to `boundary_ce` of pixel control, which pulses only at pixel boundaries. The spectrum unit pops one counter set for every START, BOUNDARY and STOP marker, so START waits for the first boundary's set, every record carries the counters of the following interval (record 0 showed a real time of 36,000 samples against 49,526 in the model), and STOP then waits for a set that never comes, which stops the merge.

With the diagnostic switch `+latch_at_start_stop`, which forces the latch to pulse at START and STOP as well, all five records leave and every header, bin, real time, input count and output count equals the model. Live time still differs by 1 to 3 samples in most channels of every record, in both directions:

```
record 0 channel  0: real 49526/49526 live 17752/17753 input 93/93 output 50/50 bins differing 0 (rtl/model)
record 1 channel  1: real 36000/36000 live 16063/16061 input 86/86 output 51/51 bins differing 0 (rtl/model)
record 2 channel  0: real 40000/40000 live 17848/17850 input 91/91 output 62/62 bins differing 0 (rtl/model)
```

Record 1 lies between two boundaries that use the unforced latch, so this difference comes from the channels' live-time rule and not from the forced latch. List mode carries no live time, so the other cases cannot see it.

## Full rate

`make -C tb/top long` ran the `full_rate` case in pass mode at 700 kcps per channel for 10 ms of samples. It took 139 s.

```
info  8.22 million items per second through the merge, 65.8 MB/s of list words to the host over 9.90 ms
info  83213 rtl events, 16 channels compared, cut at 420882
info  82169 stream words compared
```

There were no derandomizer drops, no ring drops, no GAP word and no SDRAM violation, and every word equalled the model.

## Line coverage

`make -C tb/top coverage` reached 2,672 of the 2,920 lines of `rtl/` that carry a coverage point, 91.5 %, over the CI cases with `mapping` failing. The lowest files are the ones that mapping mode and its record writer exercise.

| File | Lines |
|---|---|
| rtl/spectrum/spectrum_banks.sv | 174 / 276 (63.0 %) |
| rtl/buffer/ring_writer.sv | 42 / 79 (53.2 %) |
| rtl/adc/adc_trainer.sv | 113 / 135 (83.7 %) |
| rtl/pixel/reg_file.sv | 199 / 220 (90.5 %) |
| every other file | 92 % or more |

## Checks seen to fail

To show that the checks can fail, three wrong expectations were built into a separate bench and run on `list_sum` and `phases_0`. The model's gain of channel 3 was raised by one, the converters' allowed skew was set to 0, and the merge check was made to require one sample between items. Both cases failed on all three (`channel 3 event 0 differs`, `ADC A and B sample indices differ by -1 samples`, `merge timestamps never decrease (649 items, 16 errors)`). The sources were then restored and compared with copies taken before the change. The case runner was also given a bench that exits at once (`exit code 1, no summary line`) and an empty selection, and the coverage summary an absent file, and each reported `0 passed, 1 failed` with a non-zero exit.

## Mapping after the counter-latch fix

Pixel control now pulses `counter_latch` at the START, BOUNDARY and STOP samples, six proc cycles after the sample is presented, when the channels' live and input counters include it (`COUNTER_LATCH_DELAY` in `dpp_pkg`). The first try with the latch at the marker's own cycle matched every bin and every real, input and output count, but live time differed by one to three samples per channel and record, in both directions, because the counters lag the sample by the channel pipeline. With the delay all five records matched, but the case still failed: it checked the stream 200 us after the fifth record's header, while the last record, closed by STOP, was still being read out and sent (the model had 41,300 words, the host 36,044, all equal as far as they went). The case now waits until the host's stream has not grown for 300 us.

| Run | mapping | Other cases |
|---|---|---|
| first record of this file | FAIL, merge stalled at the first STOP | 15 pass |
| latch at START, BOUNDARY and STOP, six cycles late | FAIL, stream cut 200 us after the last header | 15 pass |
| case waits for the stream to settle | pass, five records bit for bit, one merged advance | 15 pass |
