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

## Protocol scenarios

The 13 scenarios of `tests/cases/protocol` were added to the CI set as one `scenario` case each and run with `run_cases.py --jobs 2`. The 16 earlier cases passed again on the same bench, before a last change to the GAP handling of the scenario comparison, which they do not use. Eight scenarios pass and five fail. The failures are left in the set.

| Scenario | Result | Figures |
|---|---|---|
| ack_above_read | pass | taken 20,480 at 817.6 µs, no packet below or above |
| ack_beyond_sent | pass | the resend after ACK 1,048,576 delivered 2,048 to 6,144 |
| duplicate_below_acked | pass | 14 packets below the taken offset after the timeout replay |
| lost_packet_timeout | pass | the lost packet at 4,096 came again after the 200 µs timeout |
| register_repeated_sequence | pass | two equal replies, `PIXEL_NUMBER` 1 |
| register_stale_copy | pass | the delayed copy executed again, `PIXEL_NUMBER` 2, as the scenario documents |
| resend_above_read | pass | taken 20,480 at 825.6 µs, no packet below or above |
| resend_below_ack | pass | no packet below after the stale RESEND |
| ack_jump_full_ring | FAIL | `until fill 65536: fill 65016` after 20 ms |
| resend_with_full_fifo | FAIL | `until fill 65536: fill 65024` after 20 ms |
| rewinds_while_announcing | FAIL | `until fill 65536: fill 65024` after 20 ms |
| resend_during_resend | FAIL | `until taken 8192: taken 1024` after 20 ms |
| stale_ack_after_resend | FAIL | `until taken 4096: taken 2048` after 20 ms |

After the failed step the bench skips the rest of the scenario, drains the ring and compares the whole stream. In `ack_jump_full_ring` and `stale_ack_after_resend` the stream then matched the model across the ring-full stretch:

```
info  GAP word 1 counts 4665 events, the model has 4665 events and 4665 words there
info  8129 stream words compared, 1 GAP words, 4665 events dropped at the ring
pass  rtl matches the model bit for bit
```

Three scenarios wait for `RING_FILL` to read 65,536, which the image never reaches. The list packer keeps `EVENT_RESERVE` (64 words) free for markers, so a 64 KB ring holds at most 65,024 bytes of events, and the fill stopped at 65,016 and 65,024. The scenarios need a fill that the reserve allows before they can test the full read FIFO at all.

Two scenarios send their RESEND too early. `until taken 2048` is met when the packet at 1,024 arrives, before the packet at 2,048 that the scenario drops has been sent, so ACK 2,048 and RESEND 2,048 reach the device while it is still at that offset. The rewind changes nothing, the packet is then sent once and dropped, and with the timer off and automatic replies off nothing asks for it again. `resend_during_resend` does the same with its two drops. Neither failure points to the ring manager. The scenarios need a wait for the dropped packet (for example `until` on a later arrival) before their ACK and RESEND.

The first runs of the replay used a resend timeout of 100 µs for the drain after the steps. In `ack_beyond_sent` and `register_stale_copy` the trailing short packet never left and no STOP word arrived within 4 ms. A short packet leaves eth_tx only after its 100 µs flush time, and a timeout of the same length rewinds the ring first, so the packet is dropped as old and rebuilt again. With 500 µs both cases pass. Any `RESEND_TIMEOUT` at or below the flush time can stall the end of a stream in the same way.

| Drain timeout | ack_beyond_sent | register_stale_copy |
|---|---|---|
| 100 µs | FAIL, no STOP word in 4 ms | FAIL, no data packet at all |
| 500 µs | pass | pass |

To show that the replay can fail, two copies with wrong expectations were run on the bench. `ack_beyond_sent` with `until taken 70000 500` failed with `until taken 70000 500: taken 26624 at 959.6 us`, and `register_repeated_sequence` expecting data 2 from the read of `PIXEL_NUMBER` failed with `reply 0x80000006 0 0x00000002: reply 0x80000006 status 0 data 0x00000001`. Both exited with status 1. A scenario with an incomplete step (`until taken`) stopped the bench at load with `unknown step`, and the case runner, given a scenario directory with a file that no row replays, printed a FAIL line for it and exited non-zero. The scenario files themselves were not changed.

Each passing scenario took 13 to 23 s. A failing wait runs to its 20 ms limit, and a failing scenario took 340 to 365 s (the first runs, without skipping after a failure, took up to 697 s). `resend_with_full_fifo`, `rewinds_while_announcing` and `resend_during_resend` were not run again after the skip and the GAP handling were added. Their last runs failed the same wait, and also the final comparison, because a GAP word was followed by fewer than two words, which the comparison now accepts as long as the words that follow are found in the model. The 16 earlier cases took 399 s of bench time together. On four jobs the set then needs about 11 minutes with the build, over the 10-minute aim while the five scenarios fail, and about 4 minutes once they pass.

## Full rate at commit bc232c6

`make -C tb/top long` was run again on commit bc232c6 (counter latch fixed, channel reduced). It passed in 163 s:

```
info  8.22 million items per second through the merge, 65.8 MB/s of list words to the host over 9.90 ms
pass  0 derandomizer drops
pass  0 events dropped at the ring
pass  merge timestamps never decrease (83216 items, 0 errors)
pass  sdram timing and refresh (0 violations, 1397 refreshes)
info  82169 stream words compared
pass  rtl matches the model bit for bit
```
