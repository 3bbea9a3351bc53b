# Run ends, record kind, flush and GAP words of 2.0

Five defects of the 2.0 RTL were traced to one cause each and mended where the cause occurs. Each has a top-level case, written from the interface description without the mended RTL, that fails on the RTL of 799c9bb and passes on the mended one, and unit checks in the bench of the block.

| Defect | Cause | Change |
|---|---|---|
| A STOP, START, DEAD or ALIVE request that found the marker FIFO full was dropped, so `STATUS` running fell at once and the run never ended in the stream | `pixel_control` wrote a request word only while the 8-word FIFO was not full, whatever it carried, and counted only stops that entered | the FIFO holds 16 words and gives room by kind: a word with only a BOUNDARY enters below 8 held words, one with DEAD or ALIVE below 15 (a change without room is offered again at the next sample), START and STOP whenever the FIFO is not full; a run start is refused with status 4 while running is high, so at most one START and one STOP wait; running also covers the stop cycle |
| A list run started right after a mapping run cut the last record | `ring_writer` took the `CONTROL` mode register as the kind of the words it held, and running fell when the STOP left the cluster fork | the writer tells records from list words by their input and finishes a begun record whole; running stays high in mapping mode until the STOP's record and every one before it is in the ring or dropped (`stop_owed`, `readout_busy`, `record_busy`) |
| With `RESEND_TIMEOUT` below 100 us a short packet never left | the resend timer counted while words only waited in the read FIFO or the sender, and each timeout rewind cleared the packet being filled | `eth_stream` reports the end and epoch of the last packet sent through a new crossing (`buffer.sent_crossing`), and the timer runs only while a packet of the current epoch is sent and unacknowledged |
| Records dropped at a full ring gave no GAP word before a list run or in a 64 KB ring | the record GAP word was written only in mapping mode, and on its own only once a whole record fitted | the record GAP word goes ahead of the next word of either kind, or on its own once a record fits or every word in the ring is acknowledged; the list packer's event GAP likewise no longer waits for list mode |
| Unaligned addresses inside `CELL_MAP` and `FLASH_BUFFER` were taken as registers | the two range decodes of `reg_file` lacked the test of the low address bits | both decodes require `bus_addr[1:0]` of 0, so such an access gets status 1 |

## Top-level cases

The cases ran in the bench of 799c9bb (with the new cases) and of the mended tree (`make tb`, 64 cases).

| Case | RTL of 799c9bb | Mended RTL |
|---|---|---|
| `markers_full` | 20 FAIL lines, among them the run's STOP word missing, START and STOP in the order START, START, STOP, no DEAD word for ADC A's loss | pass |
| `markers_full_mapping` | FAIL: running 1 at the stop but the first run gives 2 START and 1 STOP markers, the stop's record missing, `first STOP marker at time index 87901, the stop was written at 18416` | pass after its limit for running to fall was set to 1,000 us (two record readouts); at 500 us it failed that one check, 35 of 36 passed |
| `mapping_then_list` | FAIL: `every record of the mapping run whole (1 broken)`, the host stream differs from the model at word 2302 | pass |
| `flush_with_timeout` | FAIL: `16 bytes in one packet (0 bytes, 0 packets)`, `PACKETS_SENT 0`, `RING_FILL 16` | pass |
| `gap_records_a`, `gap_records_b` | FAIL: `GAP words of kind 1 count 0 dropped records ahead of the list run's first word` (1 and 3 expected) | pass |
| `unaligned_registers` | FAIL: status 0 for the reads and writes at 0x0641, 0x0A01, 0x0A03 and 0x067E, `FLASH_BUFFER` word 0 overwritten | pass |
| `restart` | pass (stop and start 10 us apart) | changed: the start right after the stop must get status 4, and the start once running reads 0 is taken |

With each defect left untriggered on the RTL of 799c9bb (5 advances instead of 12, the list run 900 us after the stop, a 200 us timeout) the same cases pass, so their checks hold on correct behaviour.

## Unit benches

| Bench | Added | RTL of 799c9bb | Mended |
|---|---|---|---|
| `pixel` | 15 advances with the marker output held keep the STOP behind the eight boundaries that fit; a flood run with lane changes on every sample keeps START and STOP and gives alternating DEAD and ALIVE | 4 and 3 failures | 31 passed |
| `regs` | start refused while running; unaligned `CELL_MAP` and `FLASH_BUFFER` accesses | 3, 4 and 6 errors | 30 passed |
| `buffer` | `record_mode_change`, `record_gap_list`, `record_gap_small`, `event_gap_mapping`, and with the real sender `short_flush` and `lost_short` | 205 errors; list words at record 1; 3 dropped, 0 reported; 1,001 events dropped, 0 reported; 0 of 16 bytes and 11 rewinds; never sent, 22 rewinds | 29 passed |
| `spectrum` | no record word after `readout_busy` falls behind a STOP, `stop_done` within 4 cycles | 18 of 19 cases | 19 passed |
| `eth` | `short_flush`, `lost_short` against a C++ model of the timer (not run on the old RTL, which has no sent report) | | 16 passed |

The formal check of the offset window passes without the removed `nothing_sent` output and fails with its settling planted at two cycles.

## Not checked

The DEAD and ALIVE words have no bound: frame errors on single words can change a converter's lane flags on every sample, and more than seven changes while the merge holds markers back are delayed to the sample at which they find room, which the simulation assertion reports. The Murphi models were not changed, since the design's timer expires in a subset of the states in which the models let it expire. A rewind still clears the flush age of the packet being filled.

## Running after a mapping run's STOP and the stop write

The case `stop_during_readout` checks the rules of the interface description (Control and status, and Requests that meet) on the RTL of f938e87. In the run of the bench of dcd2b74, a write of `CONTROL` 0 during the mapping run got status 3 with `CONTROL` left at 0x0103; after the stop with the mode kept, a start in list mode got status 3 and one in mapping mode status 4, with `STATUS` 0x1f before and after. The STOP reached the spectrum banks 2.40 us after the stop write, while the record of pixel 0 was read out, and running fell 731.58 us after the stop write against a bound of 1,026.12 us (two readouts of 512 us and 85 samples of marker delay) and a floor of 409.6 us. `STATUS` could be read only about every 9.6 us, because each reply waits behind the data packet in transmission, so the bound is checked on the running signal itself and the reads are checked against it. The case takes 42 s; the top-level set gave 65 passed, 0 failed.

Each check was seen to fail on a bad input in a scratch copy: the status precedence of the register file swapped (status 4 for the list-mode start), the start refusal without running (status 0, two START markers), running without the records owed (fell 2.99 us after the stop), `+running_bound_us=700`, `+stop_after_us=450` (the STOP no longer meets the readout), and the refused stop written as 0x0002 (status 0). `marker_drops` now also reads `PIXEL_NUMBER` (26) and compares the last two records (pixels 15 and 16) with it less pixel control's drop count (10); a `PIXEL_NUMBER` that counts only kept advances fails it, while the model comparison alone passes.

The STOP's delay to the banks (2.40 us here, 2.99 us in an earlier run) was above the 2.1 us that the specification's sum of emission delay and window gave for these settings. A scratch copy of the bench with monitors on the chain split the 2.40 us run:

```
probe  STOP at merge input  455.812 us ts 290384 now 18150
probe  STOP at merge output 456.988 us ts 290384 now 18197 horizon 290275
probe  STOP at coinc output 458.087 us now 18241 horizon 291280
probe  STOP at banks        458.150 us now 18244
```

From its timestamp (sample 18149) the STOP took 47 samples in the merge against the emission delay of 45, 44 in coincidence against W = 40, and 4 from the write to the merge and from coincidence to the banks, 95 samples in all, so the specification now gives about ten samples of pipeline in place of a few cycles. The 2.99 us of the earlier run was not split.
