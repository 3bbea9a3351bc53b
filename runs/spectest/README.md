# Specification tests

Four suites check the common cells, the register file, the spectrum banks and the C++ model against the design specification, the interface description and the clock and reset plan. Their expectations come from those documents, and the implementation was read only for its ports and API. Where the code and a document disagree, the test follows the document and fails.

| Suite | Folder | Under test | Tests | Passed | Failed |
|---|---|---|---|---|---|
| common | `tb/unit/common` | `async_fifo`, `sync_fifo`, `cdc_handshake`, `pulse_sync`, `reset_sync`, `sync_bit` | 15 | 15 | 0 |
| regs | `tb/unit/regs` | `reg_file` with `spi_master` | 14 | 12 | 2 |
| spectrum | `tb/unit/spectrum` | `spectrum_banks` against the record rules and `PixelBuilder` | 8 | 6 | 2 |
| spec_tests | `model/spec_tests` | channel, merge, coincidence, list words and pixel records of `libdppmodel.a` | 41 | 40 | 1 |

Each suite runs with `make test` in its folder, builds under `build/spectest/`, prints `N passed, M failed` as its last line and exits non-zero on a failure. The common and regs benches are Verilator `--timing` testbenches. The common cells run on two unrelated clocks of about 80 and 100 MHz whose periods wander independently by up to 2%. The values through `cdc_handshake` jump by up to 65,536 between loads, as a cumulative acknowledgement does, which covers case S2 of the design review at the level of the cell. The spectrum bench is a C++ harness around the Verilated unit that runs `PixelBuilder` on the same stream and counter sets. The model suites link `build/spectest/model/libdppmodel.a`, which their Makefiles build from `model/` (set `MODEL_BUILD` to use another copy). Two of the model tests run the channel model and a second, sample-by-sample coding of the channel rules (with the arming rule for trigger and live time) side by side on 100,000 samples of a random staircase with noise, reset drops, gate windows and lane losses, for twelve random settings (arm_level included), and compare every event and the three counters. The three testbenches are picked up by `make unit`. `model/spec_tests` is not in any top-level target yet.

## Disagreements

| Test | Place | Rule | Observed |
|---|---|---|---|
| regs `read_only_inputs` | `rtl/pixel/reg_file.sv` line 196 | Interface description, Register map: unnamed bits read as 0, and `ADC_STATUS` has 20 bits | `adc_status` is returned whole, so 0xFFABCD07 reads as 0xFFABCD07 instead of 0x00ABCD07 |
| regs `settings_refused_while_running` | `reg_file.sv` lines 261 and 367 | Interface description, Requests that meet: during a run a `CONTROL` write with run 1 and the other mode gets status 3 | Only `running` is tested. With `CONTROL` run set and `running` low the write returns status 0 and changes the mode. With `running` high it is refused |
| spectrum `latches_one_sample_apart` | `rtl/spectrum/spectrum_banks.sv` line 452 | Specification, Spectra and counters: a latch is lost only when four sets are queued | A `counter_latch` that comes while the previous set is still being copied is dropped and counted. Gaps of 8 and 16 samples lose the second set, gaps of 17, 18, 20 and 32 samples do not. The marker of the lost set then waits for a set that never comes, and `in_ready` stays low for good |
| spectrum `reset_in_readout` | `spectrum_banks.sv` line 157 | Specification, Resets of one domain: no port accepts a transfer while in reset | `in_ready` is not gated by `rst`, so it is high in the first cycle of a reset, before the first edge. From that edge on, `in_ready` and `record_valid` are low |
| spec_tests `list_time_word_first_after_start_and_gap` | `model/src/output.cpp`, `ListPacker` | Interface description, Stream contents: a TIME word is written first after every START word and after every GAP word | START followed at once by STOP gives START, STOP. The model's README reading puts TIME only ahead of the first timed word, so one of the two texts must change |

The lost latch is the serious one. A STOP or a second advance within 16 samples of an advance (for example a stop written just after a software advance) stops the whole mapping stream. The report lines are:

    FAIL latches_one_sample_apart
      cycle 3000009: time-out with 1 items left, in_ready 0
      cycle 3000009: lost_latches 1, expected 0

    settings_refused_while_running: write 00002a03 to 0008: status 0, expected 3
    read_only_inputs: read 0104: ffabcd07, expected 00abcd07

## Readings taken where the documents are silent

- `CH_THRESH` holds `arm_level` in [31:16] with reset value 75 (`channel_cfg_t`, the live-time rule in `runs/model/live-time-rule.md`). The interface description still shows 16 bits and a reset value of 400. The test expects 0x004B0190.
- The ADC SPI is taken as most significant bit first, clock idle low, data sampled on the rising edge, bit 23 set for a read, the FPGA driving SDIO for 16 bits and releasing it at the falling edge that ends bit 8, and the ADC driving the last 8 bits. The flash byte is most significant bit first, mode 0, at 10 MHz. The interface description gives only "three-wire SPI of 24-bit transfers at 5 MHz", and these choices belong there.
- A read that ends with status 2 returns stale data on `bus_rdata`. The bus table requires 0 only for writes, and the reply table requires 0 for a failed read, so the bridge has to clear it. The bus check accepts any data with a non-zero status.
- `RESENDS` is listed in eth_rx, but `reg_file` sees only `eth_in_reset`. That case was not tested.
- An advance within 20,480 samples of START is not covered by the merge rule, because START starts no readout. The tests keep the first boundary further away.
- The overflow bit is set by the hit that a bin at 65,535 cannot take, and that hit still counts as output. A bin that reaches exactly 65,535 sets no bit. RTL and model agree.
- A written word may take two cycles to reach the head of `sync_fifo`. `async_fifo` with `DEPTH_LOG2` 4 holds 17 words, and the test asks for at least 16.
- A `dst_valid` made at the edge before a destination reset may show in the first cycle of that reset. A pulse that reaches `pulse_sync` during a destination reset never shows during the reset, and it may be lost.

## Checks that can fail

Each suite was run once with a deliberately wrong expectation, which stays available as an option:

| Suite | Option | Wrong expectation | Result |
|---|---|---|---|
| common | `make test ARGS=+expect-wrong` | one pulse too many after a source reset | 14 passed, 1 failed |
| regs | `make test ARGS=+expect-wrong` | inverted `ID` | 9 passed, 5 failed |
| spectrum | `make test ARGS=--expect-wrong` | pixel number bit 0 flipped in every expected record | 1 passed, 7 failed (every test that compares records) |
| spec_tests | `make test ARGS=--expect-wrong` | record length 66,088, baseline energy one too high | 38 passed, 3 failed |

Copies of the cells with a planted fault were also built in the build folder, and each was caught:

| Fault | Failing tests |
|---|---|
| `spi_master` shifts least significant bit first | `adc_spi_pins`, `flash_spi_pins` |
| three-wire release one bit early | `adc_spi_pins` (released before the last instruction bit) |
| three-wire release one bit late | `adc_spi_pins` (contention, wrong read data) |
| `async_fifo` write side not held by a read reset | `async_fifo_read_reset_alone`, `async_fifo_both_resets_overlapping` |
| `cdc_handshake` destination takes `src_data` directly | all three handshake tests |
| `pulse_sync` output not gated by `dst_rst` | `pulse_sync_resets` |
| live time taken from F[n] instead of F[n-1] in the coded channel rules | `channel_random_with_gate_and_lane_loss` |

A reset mark moved from n - 2 to n - 1 in the coded rules went unnoticed by the random runs, because a reset rarely falls next to a pending energy sample. The directed test `channel_reset_marks_pending_and_inhibits` covers that edge.

## Not checked

`spectrum_banks` with `enable` low, the timing of `readout_busy` beyond its being high in mid-readout, `ADC_CONTROL` reads during an ADC reset, the read-back of clamped `RING_SIZE` values, the effect of `GATE_CONTROL` outside the register file, and the model's `System`, generator and register scripts. Line coverage was not measured. The R6 case ran at the full 1 ms dwell (40,000 samples per pixel) and was not scaled down.
