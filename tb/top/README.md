# Top-level testbench

The testbench runs `dpp_top` in Verilator with timing, surrounded by models of the board, and compares everything the image produces with the bit-exact C++ model. It is built from `tb_top.sv` (board, taps, register channel and checks), `cases.svh`, `cases_function.svh` and the other `cases_*.svh` files (the cases), `scenario.svh` (the replay of protocol scenarios), `harness.cpp` (DPI functions, the host and the comparison) and the board models in `tb/models`, which the four-state run (`tb/xcheck`) and the netlist smoke test (`tb/netlist`) use as well.

```
make -C tb/top test       # the CI cases, four at a time
make -C tb/top long       # the full-rate runs, outside CI
make -C tb/top coverage   # the CI cases with line coverage, then the coverage of rtl/
```

Each target prints one line per case and ends with `N passed, M failed`, counting cases, and exits non-zero if any case fails. Every case writes `run.log` under `build/toptb/runs/<case>/`, with one `pass` or `FAIL` line per check and its own `N passed, M failed` line counting checks. A case passes only when its bench exits with status 0 and that line reads `0 failed`, so a crash, a timeout or a missing summary counts as a failure.

## Board models

| Model | Behaviour |
|---|---|
| `adc_source` (two) | Serializes 14-bit samples on 16 lanes, two per channel, MSB first, with the frame clock high for the first four bit times and the forwarded clock centred in the eye. Here it takes its samples from the generator (`WAVE` set), where the other benches use a counting code. Each has its own phase, a frequency offset in ppm and a sinusoidal phase wander (0.8 ns over 150 µs on ADC A, 1.1 ns over 97 µs on ADC B). Its clock can be stopped, and a stopped converter still counts samples. A stop or restart takes effect at the next word. Its frame clock can be held low (`frame_fault`), and its words can carry a mark (`marked`): a lane of ones and a lane of zeros per channel, which reads the same under any bit slip of the gearing. A case can delay each data lane, the frame clock and the forwarded clock on their own (`lane_delay_ps[16]`, `frame_delay_ps`, `clock_delay_ps`, default 0, each below one bit time), for example `adca.lane_delay_ps[5] = 800.0;`, and `test_pattern` replaces the generated samples of every channel by the code 0x3C78, as the converter's test pattern set over SPI would. |
| `adc_serial_model` (two, `tb/models`) | The converter's serial port. A transfer is 24 bits, MSB first, taken a quarter period after each rising edge of the 5 MHz clock: a read flag, two length bits, a 13-bit register address and 8 data bits. Register 0x0D [3:0] = 8 switches the user pattern on, registers 0x19 and 0x1A hold its bits [7:0] and [13:8], and the pattern drives `test_pattern` of its `adc_source`. The format is the model's own, because the converter's data sheet is not part of the project. |
| `mdio_phy_model` (`tb/models`) | A clause 22 PHY at address 1 with identity 0x0193 0xDC52, registers 0, 1 (link status latched low), 2, 3, 9, 10 and a delay register 20 ([1] receive, [0] transmit clock delay, strapped 01). A write of register 20 takes effect at the next soft reset (register 0 [15]), which also drops the link for 40 µs. Read data is driven 300 ns after the rising edge of `eth_mdc`. It counts frames and format errors and keeps the shortest clock period, high and low time, and the set-up and hold of `eth_mdio` around the rising edge. |
| `spi_flash_model` (`tb/models`) | A 64 Mbit SPI NOR flash in mode 0 on the `USRMCLK` pin: 06h, 04h, 05h, 03h, 9Fh, 02h with the wrap inside a 256-byte page, 20h (4 KB) and D8h (64 KB) erasing to 0xFF. Address bit 23 is ignored, as by the part. Status [0] is busy for the page, sector or block time that the case sets, [1] the write enable latch, cleared when the operation ends. It counts instructions sent while busy, cut short, unknown or without the latch, and can be told to ignore 06h. Its boot read (`boot_read()`) gives the slot that the device would load at power-up, see below. |
| `sdram_model` | The project's SDRAM model with `STOP_ON_VIOLATION` off. Its violation count must be zero at the end of every case. |
| `rgmii_phy_model` | Receive data set up 2 ns ahead of each edge of a free-running 125 MHz receive clock, transmit pins taken 2 ns after each edge of `eth_txc`, both exchanged with the host through DPI (`HOST` set). The receive clock can be stopped (`rx_clock_running`), and the pins can be held idle (`rx_hold`) while the host's frames wait in its queue. |
| Host | `host::Model` from `tb/models/host`, driven per clock edge through DPI. It sends register commands, acknowledges cumulatively, asks for a resend on a gap and can drop, duplicate or stall. Any malformed frame it reports fails the case. |

The boot read stands for the device's dual boot, which the project has not run on a board. A bitstream starts at an address when the bytes FF FF BD B3 (the end of the dummy bytes and the synchronization word) lie within the 64 bytes from it, the rule that `scripts/image.py` applies to the flash file. The boot read gives the upgrade slot (0) when a bitstream starts at 0x000100. Otherwise it looks for the jump command 7Eh 00h 00h 00h 03h with a 24-bit address in the last 256 bytes and gives that address when a bitstream starts 256 bytes into it, and otherwise -1.

The bench builds `dpp_top` with `CONFIRM_TIMEOUT_LOG2` set to 14, so the fallback limit is 2^14 proc cycles (204.8 µs) after the proc reset. Every case sends its first command well inside that limit, so only the fallback cases see an erase. `RX_TRIAL_LOG2` is set to 12, so a setting of `RX_DELAY` that no later command keeps reverts 2^12 proc cycles (51.2 µs) after its write.

The converters' sample values come from the model's generator (`dpp_model gen`, fixed seed per case) through `wave_sample`, and the same function feeds the model, so both always see identical samples.

## Configuration

The cases are listed in `tests/cases/top/cases.txt`, one line each with the bench case, the register script, the generator seed and rate, K0, the number of generated samples and the plusargs of the bench. An entry of the form `gen:--sharing=0.5` is passed to `dpp_model gen` instead of the bench. `run_cases.py` generates each sample file with `dpp_model gen` into the case's build folder and runs four cases at a time (`--jobs`). In a plusarg, `$ROOT` stands for the checkout.

Every case powers up with the bring-up sequence of the user guide (`guide_bring_up` in `cases_adc2.svh`), which deskews both converters on the test pattern through their serial port models and checks each step, because a run does not start before the deskew. `+guide=1.0` replaces it by the sequence of release 1.0, which trains on live data only. The register scripts hold writes only and cannot wait for a training, so the bring-up is done by the bench. It ends about 45 µs later than the power-up training alone. The host then writes a register script from `tests/cases/top` in commands of up to 32 writes, and starts the run with the script's last write to `CONTROL`. The scripts are generated by `make_regs.py`, and the model reads the same file through `RegisterConfig`. Every write of a script must be answered with status 0. A command without a reply within 100 µs is sent again under the same sequence number, up to three times.

A case that starts a run after another (`start_when_stopped`) polls `STATUS` until running reads 0 and writes `CONTROL` again after status 3 or 4, so it checks the stream and not the moment at which the device takes the start. The marker cases check what the marker request FIFO must keep. A BOUNDARY request may still be dropped at a full FIFO, so they count the BOUNDARY markers that left the merge instead of the advances.

## Comparison with the model

The RTL gives ADC sample n the time index n + d, where the offset d of each converter is set by the release logic and is not known in advance. The comparison finds d from the data.

1. Each converter sends a constant level (the generator's first sample) up to sample K0 and the generated waveform from K0 on. K0 is 16,000 in every case but the deskew cases (24,000), so the image has trained, released and settled its channels for more than 1,024 samples before the first pulse. A case fails if its configuration ends later than 1,200 samples ahead of K0.
2. The merge output and the coincidence output are tapped at `dut.merged` and `dut.cluster`. Markers (START, STOP, BOUNDARY, DEAD, ALIVE) are taken from the merge tap with their timestamps, because they come from the image's own time base.
3. DEAD and ALIVE markers split each converter's time into segments in which its lanes are valid. For every segment the channel models are run once on plain sample indices, and each of the first three RTL events of every channel votes for every model event of its channel with the same fine time. The offset with most votes wins and must hold more than half of them. Only trigger times are used here, because the fast filter fixes them whatever the baseline.
4. The offsets of the two converters must differ by at most one sample in every pair of overlapping segments (the requirements' sample alignment).
5. The 16 channel models are stepped on RTL time indices from 1,200 samples before the earlier of START and K0, inside the constant part, so their filter state equals the image's when the waveform begins. Channel c is fed its converter's sample t − d, and is dead outside the segments. The held count of the live time is the exception. At the constant level every settled sample is held, so the image's count has stopped at 4,095 long before K0, while a model's stops only 1,024 + 4,095 samples after its first step. The first live sample after K0 pays the count, so a mapping run started within about 3,900 samples before K0 gives a first record whose live times differ from the model's (`stop_during_readout` starts its run 5,200 samples or more ahead of K0).
6. Compared in order: every channel's events (timestamp, energy, flags) below the last timestamp that left the merge, the merged stream (model events with the RTL markers through `merge_order`), the clusters of the model's `Coincidence` that are older than 4,096 samples at the end, and every word the host received against the model's `ListPacker` or `PixelBuilder`. The `PixelBuilder` receives each counter set in the order in which `counter_latch` pulsed against the markers taken by the spectrum banks (a latch in the same cycle as a marker counts first), so it loses the same latches as the RTL.

Every `counter_latch` pulse must belong to a START, BOUNDARY or STOP marker of a mapping run, so once a run has stopped the number of pulses must equal the number of those markers in the model's clusters. A case may give the mode of each run in START order (`set_run_modes`, for example `LM`), and the clusters of each run then go to the `ListPacker` or the `PixelBuilder` of its own mode, with only the mapping runs' markers taking counter sets.

A proc reset restarts the time base, so the taps are cleared at that reset and the converters hold a second constant stretch around it. The host stream is then compared from the second START word, or, in mapping mode, from the word after the cut record (`compare_from_word`).

An `always` block on `dut.clk_proc` checks that the timestamps at the merge output never decrease. It is active in every case and is cleared only by the proc reset.

## Cases

| Case | Content | Checks beyond the comparison |
|---|---|---|
| `list_sum` | List mode, sum mode, 100 kcps per channel, 16,000 samples | |
| `ring_wrap` | 64 KB ring, pass mode, 600 kcps per channel, 5 ms, with two data packets dropped, one duplicated and a host stall of 200 µs. ADC A runs 2 ppm fast. | Ring passed more than 64 KB before the first drop and more than 4 × 64 KB in all. The first loss is recovered by the host's RESEND request, the second (RESEND switched off in the host) by the device's resend timeout, and `RESENDS` counts exactly one request. No GAP word, `DROPPED_EVENTS` 0 |
| `restart` | 500 kcps per channel, stop, a start at once, then a start as soon as `STATUS` running reads 0 | The first start refused with status 4, the second reply less than 40 µs after the stop, two START words, `CH_DROPS` 0 on every channel |
| `repeat_command` | Software advance and a read sent twice under one sequence number | Two identical replies, `PIXEL_NUMBER` 1, one BOUNDARY word |
| `registers` | Every readable register, settings written during the run, ADC SPI and flash byte | Status 1 for an unmapped address, status 3 for settings and a mode change during the run and for a second SPI write, 24 SPI clocks |
| `clock_loss` | ADC A's bit clock stopped for 50 µs | Lanes invalid and valid again, one DEAD and one ALIVE word, the dead time charged to channel 0's live time |
| `phases_0`, `phases_1`, `phases_retrain` | Forwarded clock phases 0/12.5, 20/5 and 9/9 ns, the last with a retrain of each converter | One ALIVE word per retrain |
| `mapping` | Mapping mode, 1 ms dwell from the external advance pin, one advance 100 µs early and a double strobe 2 µs apart | `MERGED_ADVANCES` 1, five pixel records (the last closed by STOP) |
| `reset_proc`, `reset_sdram`, `reset_eth_tx`, `reset_eth_rx`, `reset_adca`, `reset_adcb` | One domain reset alone in mid-traffic | See below |
| one case per scenario (`ack_above_read` to `stale_ack_after_resend`) | The protocol scenario of the same name | The scenario's own steps, every data packet at its offset |
| `deskew_spread`, `deskew_late`, `deskew_early` (long) | Lanes skewed against the forwarded clock by a third of a bit from end to end, with a jitter of ±0.65 ns on every edge (drawn every 1.7 ns through the source's lane delays, and far above the 150 ps of the interface budget so that a data lane left at the frame clock's delay takes bit errors), and the bring-up of the user guide before the run. `spread` has no bit slip, `late` and `early` move lanes into the neighbouring bit in either direction. `spread` and `early` retrain both converters on live data mid-run | Lanes invalid at the first read after the train write and valid within 200 µs of it, deskew done, deskewed, no offset error, deskew needed clear and 16 lanes found, lanes still valid without a retrain after the pattern is switched off. After the retrain deskew done is 0 and deskewed 1 |
| `retrain_drift` | Lanes within 0.3 ns of each other and a jitter of ±0.85 ns on every edge, so that a trained lane keeps 0.94 ns on either side. After the deskew the frame clocks of both converters are held low for 50 µs, 5 µs apart, every lane of both, the frame clock included, moves 1.0 ns against the forwarded clock, and both retrain on live data. All eyes lie inside the delay range before and after the move | A run start refused (status 4) after the power-up training with channel 8 enabled. After the retrain a frame clock move of 36 to 44 steps net of a bit, deskew needed set exactly when it exceeds 8 steps, deskew done 0, deskewed 1, two DEAD words and one or two ALIVE words. After the comparison a start refused for deskew needed, accepted after a deskew of ADC A alone with channels 8 to 15 disabled, and refused again with channel 8 enabled, `CONTROL` unchanged by the refusal |
| `management` | MDIO frames to the PHY model, no run | Identity, link up on the second read of register 1, 1000 Mb/s full duplex from registers 1, 9 and 10, delay mode written, read back and applied by a soft reset, link latched low after it, no response from address 2 (0xFFFF and [30]), status 3 for both registers while busy, a command without start sends nothing. Every frame 64 clocks and well formed, `eth_mdc` period at least 487.5 ns, high and low at least 160 ns, set-up at least 237.5 ns, hold at least 10 ns, low between frames |
| `flash`, `flash_pages` (long) | The flash engine with a page time of 700 µs and a sector time of 1 ms (45 ms in `flash_pages`), 14 pages in `flash_pages`, so that the last two pages of the erased sector stay blank for the short read and the wrapping program | Identification over `FLASH_CONTROL` and `FLASH_DATA`, a sector erased, pages programmed and compared byte by byte in the model, the page time on the pins, a read back into a cleared buffer, a short read, a program wrapping in its page, the busy and chip-select refusals, error for a reserved operation and without the write enable latch |
| `timeout_resends` | Pass mode, 300 kcps per channel, acknowledgements withheld for 300 µs with a resend timeout of 200 µs | One rewind seen by the host, `TIMEOUT_RESENDS` equal to it, `RESENDS` 0 |
| `lost_latches` | Mapping mode, six advances 100 ns apart | `LOST_LATCHES` 2, `MERGED_ADVANCES` 5, two pixel records |
| `network_settings` | List mode, 50 kcps per channel, after `NET_MAC_HI`, `NET_MAC_LO`, `NET_IP`, `STREAM_PORT` and `GATE_CONTROL` are changed and restored in one command | Reset values of the five registers, each read back changed and restored, with the bits above its field written as ones and read as zeros |
| `full_rate` (long) | Pass mode, 700 kcps per channel, 10 ms | At least 8 million events per second through the merge and 64 MB/s to the host, no derandomizer or ring drops, no GAP word |
| `loss_clock`, `loss_frame` | Mapping mode, 700 kcps per channel, four boundaries 24,000 samples (0.6 ms) apart. ADC A loses its bit clock for 50 µs inside pixel 1, or ADC B its frame clock for 50 µs across the boundary of pixels 1 and 2. | See below |
| `first_cycle_eth_rx`, `first_cycle_adc` | A command frame or a converter word in the first cycle after the eth_rx reset or each converter's core reset | See below |
| `fallback_erase` | No confirmation record, the receive path held (`rx_hold`) from power-up. The flash holds a bitstream at 0x000100 and 0x400100 and the jump command at 0x7FFF00, and a block time of 400 µs. | The 8-byte read at 0x3F0000 first after the proc reset, 06h ending at or after 204.8 µs and D8h at address 0 before 214.8 µs after it, one erase. With the path released during the erase, `UPGRADE_STATUS` 0x1D, `FLASH_STATUS` busy and flash writes refused with status 3; afterwards 0x3D, no host error, the upgrade bitstream erased, the golden bytes unchanged and the boot read on the golden slot. No fault at the flash |
| `fallback_confirmed` | The same with the confirmation record at 0x3F0000 | Only the confirmation read on the flash pins after the limit, `UPGRADE_STATUS` 0x07, the flash untouched, the boot read on the upgrade slot |
| `golden_refused` | The same flash without the record, a bring-up in time, then writes against the golden guard | `UPGRADE_STATUS` 0x05 after the limit and no erase. Operations 1 to 3 at 0x400000, 0x7F0000, 0x7FFF00, 0x800000 and 0xC00100 refused with status 4, with error left set by a reserved operation. Direct bytes 02h with its address, C7h and 01h each after an allowed 06h refused with every later byte, 9Fh identification allowed. `FLASH_REFUSALS` equal to the refusals, no 02h, 20h, D8h, C7h or 01h on the pins and the golden bytes unchanged. The confirmation record and the last page of the upgrade slot programmed, then after a proc reset `UPGRADE_STATUS` 0x07 and `FLASH_REFUSALS` 0 |
| `mapping_rate` (long) | Mapping mode, pass mode, 700 kcps per channel, 22 pixels of 40,000 samples (1 ms) from the advance pin | At least 8 million events per second through the merge, 65.4 to 66.8 MB/s to the host, no derandomizer drop, `DROPPED_RECORDS` and `MERGED_ADVANCES` 0, no GAP word, the bank swap check |
| `list_then_mapping` | A list run with six software advances, then a mapping run of three pixels of 21,000 samples on the advance pin, with no proc reset between them | Six BOUNDARY words in the list run, three records, `LOST_LATCHES` and `MERGED_ADVANCES` 0, one counter latch per marker taken by the spectrum banks |
| `marker_drops` | Mapping mode, 24 advances on the pin 50 ns apart, then two advances 21,000 samples apart and the stop | `marker_drops` in pixel control above 0, four records, `MERGED_ADVANCES` equal to the markers taken less five, one counter latch per marker taken, `PIXEL_NUMBER` 26 and the last two records numbered below it by `marker_drops` |
| `cut_record`, `cut_list`, `cut_list_late` | A proc reset in the readout of the first record (mapping), or in mid-list, then a second run | See below |
| `upgrade_tool` | `tools/dpp_upgrade.py` writes an image of four pages through the RTL | See below |
| `diagonal_sum`, `diagonal_reject` | List mode, sum or reject mode with the diagonal bit set, window 320 (0.5 µs), 100 kcps per channel for 1 ms, with half of the photons shared between cells and half of those over a corner of three | `COINC_MODE` reads back as written. Every isolated group follows the diagonal rule, at least 10 groups would cluster differently with the bit clear, and at least one is a three-cell corner |
| `diagonal_clear` | `list_sum`, with `COINC_MODE` written first with the diagonal bit set and then with it clear | As above against the rule of 1.0, with at least 5 groups that the bit would change |
| `roi_mapping` | Mapping mode, sum mode, 100 kcps per channel, three advances 1 ms apart from the pin and a STOP 0.9 ms after the last. Channel 0 keeps all regions at reset. The other channels have overlapping regions over the Mn lines, the whole range, a single bin, a region written with lo > hi and region 7 at reset, except that channel 15 counts bin 2047 there | The 128 `ROI` words read back as written, a write during the run gets status 3 and changes nothing, a write of all ones after the run reads 0x07FF07FF. Four records of version 2 whose region counts agree with their bins, the bank swap check |
| `diagonal_rate` (long) | List mode, sum mode with the diagonal bit set, window 1,024 (1.6 µs), 700 kcps per channel, 10 ms | At least 8 million events per second through the merge, no derandomizer or ring drops, no GAP word |
| `mapping_rate_roi` (long) | `mapping_rate` with seven regions written on every channel, one of them with lo > hi | As `mapping_rate`, with 65.9 to 67.3 MB/s for records of 66,592 bytes, `LOST_LATCHES` 0, and the region counts of every record checked against its bins |
| `rx_delay` | No run. `RX_DELAY` written with 20, a second write and a read in the same command, then read back twice and again after twice the trial limit | Status 0 for the write and 3 for the second write, busy and on trial in the write's own command, the setting 20 with busy and reverted clear on the read-back and trial clear on the next read, all four `RXD` cells and the `RX_CTL` cell at step 20 with 500 ps from pin to cell output on the frames of the read-back, `RXC` to the capture clock unchanged from step 0, the setting kept past the limit |
| `rx_delay_revert` | No run. `RX_DELAY` 12 written and kept, then 40 written with the receive path held (`rx_hold`) past the trial limit, then a proc reset | The cells back at step 12 before the path is released, reloaded twice, the revert 2^12 proc cycles (51.2 µs) to 51.2 µs + 1 µs after the write's reload, then reverted set, trial and busy clear and 300 ps on every cell, reverted still set at the next read. After the proc reset every cell at step 0 and `RX_DELAY` 0. Then 8 written, and 30 written 2 µs later in a command of its own with the path held again: the cells back at step 8, the setting in force before the write of 30, and `RX_DELAY` 8 with reverted set |
| `markers_full` | List mode, every channel with `CH_PEAK` 1023 and `CH_PILEUP` 20 at 270 kcps, so that the merge holds each marker back for about 1,025 samples. One command carries 12 software advances, the stop and a read of `STATUS`. A second run gets 12 advances, and ADC A's bit clock is stopped for 20 µs right after them | `STATUS` running still 1 in the stop's own command and 0 within 500 µs, START and STOP words in the order START, STOP, START, STOP with run numbers 1 and 2 and no word between the runs, the first STOP word at the stop write (0 to 4 samples later), one DEAD and one ALIVE word for channels 0 to 7 inside the second run |
| `markers_full_mapping` | The same channel settings in mapping mode, with 11 advances and the stop in one command, then a second run of one pixel | Running still 1 in the stop's own command and 0 within 1,000 µs (the readout of both records of the first run), two records for the first run (pixel 0, and pixel 1 with one merged advance less than the BOUNDARY markers) and one for the second, the first STOP marker at the stop write and the second record ending on it unless the STOP's counter set was lost, the third record spanning the second run, one bank swap per record |
| `mapping_then_list` | The `mapping` script, one software advance, the stop 100 µs later, then a list run started as soon as `STATUS` running reads 0 and stopped 40 µs later | Every record whole, records received and `DROPPED_RECORDS` adding up to two with GAP words counting the drops, one START word after the last record |
| `flush_with_timeout` | `RESEND_TIMEOUT` 50 µs, no channel enabled, a list run of 20 µs | START and STOP (16 bytes) in one packet within 150 µs of the stop, `PACKETS_SENT` at least 1, `RING_FILL` 0 after the acknowledgement |
| `gap_records_a`, `gap_records_b` | Mapping mode with a 128 KB ring and the host silent (two pixels), or a 64 KB ring (three pixels of 530 µs), then `CONTROL` 0, acknowledgements and a list run of 30 µs once `RING_FILL` reads 0 | `DROPPED_RECORDS` 1 or 3, one or no whole record, GAP words of kind 1 after the last record and ahead of the list run's START counting every dropped record |
| `unaligned_registers` | No run. One command reads 0x0641, writes 0x0641, reads 0x0640, reads 0x0A01, writes 0x0A03 and reads 0x067E | Status 1 and data 0 for every unaligned access, 0x100 for the aligned read in the same command, every `CELL_MAP` word and `FLASH_BUFFER` words 0 and 1 unchanged on aligned reads |
| `stop_during_readout` | The `mapping` script, started 5,200 samples or more ahead of K0, one software advance 80 µs after the start, 100 µs later a write of `CONTROL` 0 and then the stop with the mode kept, while the record of pixel 0 is read out, then a list run started as soon as `STATUS` running reads 0 and stopped 20 µs later | `CONTROL` 0 gets status 3 and leaves `CONTROL` 0x0103 and running 1. The STOP reaches the spectrum banks during that readout. Right after the stop a start in list mode gets status 3 and one in mapping mode status 4, with running read as 1 before and after them, and `CONTROL` then reads 0x0102. `STATUS` is read at most every 2 µs, in practice about every 9.6 µs, because each reply waits for the data packet in transmission. Running stays 1 until the ring writer has written the last word of the STOP's record, and `dut.running` falls no earlier than 409.6 µs after the stop and within two readout times of 512 µs plus the emission delay and window of the script (45 + 40 samples, 1,026.1 µs in all, without the specification's ten samples of pipeline, `+running_bound_us` overrides it). The list run's start is taken at once, two whole records of pixels 0 and 1, two START markers and one START word, of run 3, after the records |

### Diagonal groups and region counts

The diagonal cases check the clusters of isolated groups without the model. A group is a run of merged events that all fall within the window of its first event, with no event in the window before it and none within the window after its last event, no repeated channel and no NOENERGY member. Every slot of such a group is still open when its last member arrives, so its clusters are exactly the connected sets of its cells under the neighbor rule, whatever the trigger order. The bench forms them from the cell map and the diagonal bit of the script and requires the clusters seeded inside the group's window to equal them (seed, channel of the largest energy, multiplicity, summed energy and CLIPPED, or the single events in reject mode). A group counts as changed when the other setting of the bit would connect its cells differently.

The region check reads each record as a version 1 reader would, stepping by the length and finding the bins by the counter field, and requires record version 2, 66,592 bytes and 8 counter words. An enabled region must count the sum of its bins, or at least that sum when its channel has a saturated bin, and a region with lo > hi must count 0.

### Domain resets

| Domain | How it is reset | Access after the reset | Expected, from the specification's section on resets of one domain |
|---|---|---|---|
| proc | Force on the input of `clocks.proc_reset` for 3 µs, because PLL0 lock and the board reset also reset sdram | A command sent during the reset | The command waits and runs when the reset ends, the run is stopped, the time base restarted, the next run matches the model |
| sdram | Force on the input of `clocks.sdram_reset` for 20 µs | 32 reads of `RING_FILL` in one command, the reset released after 12 of them | Status 2 in the reset, then 0, the old stream is a prefix of the model's words, the new ring opens with a GAP word whose count equals `DROPPED_EVENTS`, then the model's words continue exactly |
| eth_tx | Force on `clocks.pll1_down` for 2 µs, with the PLL clock running on | 32 reads of `NET_IP`, released as above | Status 2 in the reset, then 0 with the default address, the stream exact |
| eth_rx | Receive clock stopped for 10 µs | A command sent as the clock returns | The command is answered (after a retry when its frame is lost), the stream exact |
| ADC A, ADC B | Bit clock stopped for about 15 µs | `ADC_CONTROL` train write in the reset, `ADC_STATUS` read in and after it | Status 2 for the train write, `ADC_STATUS` readable, DEAD and ALIVE markers, the stream exact |

For sdram and eth_tx the register file's answers are logged on the bus, and the first access after the reset ends must land within four proc cycles of it. The proc reset's waiting command reaches the bus five cycles after the reset ends. For eth_rx and the converters no register lives in the domain itself, so in `domain_reset` the access is a command timed by the host. The `first_cycle` cases place it on the first cycle.

### First cycle after the eth_rx and converter resets

In `first_cycle_eth_rx` the receive clock is stopped for 10 µs ten times, with the host's next command held in its queue (`rx_hold`) and automatic acknowledgements off. The command is a software advance, a read of `PIXEL_NUMBER` and a read of `ID`. It is released 0, 1, 2, 3, 8, 16, 24, 32, 64 and 128 receive clocks after the negative edge at which the presence detector in `eth_top` is one edge from ending the reset (`lively` full or `present` high). The bench counts receive clock edges from the first edge at which `rst_eth_rx` is low to the first edge at which `eth_rx` sees data valid, and one of the frames must arrive at that offset 0. Each command must be either answered on its first send, or not executed before its retry and answered after it, and the bus must carry its write of `PIXEL_CONTROL` exactly once. The pixel number read must count the trials, and the stream must hold one BOUNDARY word per trial.

In `first_cycle_adc` each converter's bit clock is stopped for 15 µs in turn, and its words are marked from the stop until eight word clocks after its core reset ends. At the first word clock edge at which `rst_word` is low, the word in `adc_capture` (`write_word`) must carry the mark on all eight channels. The word must then be either taken whole (the marked samples presented once on all eight channels with the lanes valid) or dropped whole, and no cycle may present the mark on some channels only. A dropped word must be charged as dead time: the live count of each of the eight channels must not change from the end of the reset to 1,000 samples after the ALIVE marker. A DEAD marker before the end of the reset and an ALIVE marker after it must carry the converter's mask.

### Converter loss in mapping mode

The model learns of a loss only through the DEAD and ALIVE markers at the merge output. They split the converter's time into lane-valid segments, and the channel models are stepped with `valid` low outside them, so their live time stops there and the 1,024 settling samples after the ALIVE marker are not live either. Because the segments come from the image, the case checks them against the bench's own times. The DEAD marker must lie 0 to 16 samples after the time index at which the converter was disturbed, and the ALIVE marker 1,024 to 12,000 samples after it was restored. Exactly one DEAD and one ALIVE marker must leave the merge, both with the mask of the disturbed converter.

The live counters of the eight lost channels (`channel_live` in `dpp_top`) are read 20 samples after the disturbance and 1,000 samples after the ALIVE marker, and they must be equal, while those of the other eight channels must have grown. In each pixel record the part of the stretch from the DEAD marker to 1,024 samples after the ALIVE marker that falls in the pixel must be at most real time less live time for each of the eight channels, and the parts must add up to the whole stretch. The last record must hold events of the eight channels again. `STATUS` must show the run on and both converters valid 30 µs after the ALIVE marker, and the records must carry the pixel numbers 0 to 4 without a merged advance. Every record is compared with the model bit for bit, so the other converter's channels are checked throughout.

### Cuts by a proc reset

The host finds a cut record or list run with `host::record_cuts` and `host::list_cuts` of the host model, which follow the specification (Resets of one domain, proc). In `cut_record` the proc reset comes 6,000 samples after the first advance, while the first record is being read out, and a second run of two pixels follows. Exactly one cut must be found, at word 0, shorter than its length, with the next record header right after it. The words of the cut record that arrived must equal the first words that the spectrum banks handed to the buffer (tapped at `record_word`), and the second run's records must equal the model bit for bit. `cut_list` resets in mid-list and starts the second run as soon as it is configured, inside a quiet stretch of 12,000 samples. `cut_list_late` holds the converters quiet for 26,000 samples and configures the second run just before the end of that stretch. In both exactly one cut run must be found, ended by the second START word without a STOP. The second START lies below the cut run's last timestamp in `cut_list` and above it in `cut_list_late`, which shows that the timestamp alone does not reveal the cut. The second run must equal the model.

### Upgrade tool

The case runs `tools/dpp_upgrade.py` as a child process of the bench. The tool's bench transport replaces the UDP socket with two pipes on its file descriptors 3 and 4 and a line protocol: `send` carries a datagram in hex, `wait` asks for the next reply within a number of microseconds and is answered with `reply` or `timeout`, `pause` is answered with `done` after that time, and `cycle` asks for the power cycle. The bench polls the pipe every 200 ns of simulated time and passes each datagram to the host model, which sends it as a UDP frame to port 7700 through the RGMII model, so the tool's own bytes reach the RTL and the replies that the RTL sends are the ones the tool parses. Its timeouts are 200 µs of simulated time, so the run does not depend on the speed of the simulation. The power cycle is a board reset and a wait for the lanes, SDRAM and link. The flash model runs with a page time of 50 µs and erase times of 300 µs.

The tool is run twice. With `--address 0x3fff00` the image reaches the golden slot, and the tool must exit with status 2 without a datagram and without a flash instruction. Then it writes the image from address 0, with its ninth datagram lost on the way to the device. It must end with status 0, and the datagram after the lost one must equal it byte for byte. The flash model must hold the image, 0xFF in the rest of the last page, the confirmation record 44h 50h 50h 43h 00h 02h 00h 00h at 0x3F0000 followed by 0xFF (the sector held other bytes before), and no instruction sent while busy, cut short, unknown or without the write enable latch. The case needs an image that reads `VERSION` 0x00020000.

### Bank swap check

An `always` block on `dut.clk_proc` reads the bank select (`is_active` of bank 0) of all 16 channels of `spectrum_banks` through hierarchical references. Every cycle the 16 selects must be equal, and every change must come in the cycle after a BOUNDARY or STOP marker was taken, with no item taken in between. The loss and `mapping_rate` cases require one swap per record.

A case listed in `tests/known_failures.txt` as `top/<case>: reason` is printed as `known` with its reason and counted neither as passed nor as failed. If it passes, the set fails until the line is removed.

## Protocol scenarios

Every file in `tests/cases/protocol` is replayed by the bench case `scenario` through the real `dpp_top` over RGMII, one row of `cases.txt` per file with `+scenario=`. The step format is given in the protocol models document, section Scenario files. `run_cases.py` fails the set when a scenario file has no row. The register script `scenario.regs` (pass mode) is sent without its last write, and the `start` step writes that `CONTROL` value no earlier than 200 samples after K0, so pulses flow and every packet carries 1,024 bytes until the ring fills. Stream scenarios run at 500 kcps per channel and register scenarios at 100 kcps.

| Step | Done by the bench |
|---|---|
| `ring`, `timeout` | register write, status 0 required |
| `auto` | the host's `auto_ack` and `auto_resend` together |
| `drop` | the host's data observer discards the next arrival at that offset |
| `ack`, `resend` | an ACK or RESEND frame at the offset, with `lost` only the host's count |
| `until taken`, `until fill` | polls every 1 µs (`RING_FILL` by a register read), a check that the value reached N within the limit |
| `expect` | one check, `fill` by a register read |
| `command`, `release`, `reply` | the host sends the command at once or keeps it, and `reply` takes the next reply with a number from 0x80000000 up within 100 µs |

The host counts an arrival at an offset below its taken offset as below and one above it as above, dropped arrivals not included. After the first failed step the remaining steps are skipped and listed, because they would only report its consequences. The bench then switches the host's automatic replies on, sets `RESEND_TIMEOUT` to 500 µs, stops the run and waits for the stream to settle. The timeout must exceed the 100 µs flush time of a short packet, otherwise every timeout rewinds the trailing short packet before it leaves and the stream never ends (seen with 100 µs).

The final checks are those of every case, with one difference in the list comparison. A full ring drops events and writes a GAP word, so each stretch of words between GAP words must equal a stretch of the model's words, one TIME word after each GAP word is not matched, and the count of each GAP word must equal the events that the model has in the skipped stretch. Every data packet that arrived, dropped ones included, must also equal the host's final stream at its offset.

## Coverage

`make -C tb/top coverage` builds a second bench with `--coverage-line`, runs the CI cases and sums the lines of `rtl/` that carry a coverage point over all cases with `verilator_coverage`. It lists the uncovered lines of every file below 90 % and fails when the total is below 90 %, when a file of `rtl/` with procedural code has no coverage data, or when a coverage file is missing. A case that fails ends with `$fatal` and writes no coverage file.

## Limits

The converter serial port model takes writes only, so nothing is read back from it. A force or a stopped clock is used for every reset, so the PLL lock detectors themselves are not exercised.
