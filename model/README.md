# Reference model

The model is a C++17 library (`libdppmodel.a`) that defines the processing of the pulse processor bit for bit. The RTL is checked against it on the same samples. It also contains the SDD pulse generator that makes those samples, and the command-line tool `dpp_model` that writes sample files, runs the model on them and regenerates the model figures in `runs/model/`. It needs only g++ and make.

```
make -C model BUILD=../build/model            # library, dpp_model, dpp_model_tests
make -C model BUILD=../build/model test       # unit tests
make -C model BUILD=../build/model figures    # about 10 minutes on 2 threads
```

## Data path

| Class | Header | Role |
|---|---|---|
| `ChannelModel` | `dpp/channel.h` | one channel processor: filters, reset inhibit, trigger, live time, baseline, energy, pile-up |
| `Merger`, `merge_order` | `dpp/merge.h` | 17-input merge into the stream order (timestamp, marker first, lower channel first) |
| `Coincidence`, `neighbor_masks` | `dpp/coincidence.h` | neighbor masks with or without diagonal neighbors, cluster slots, sum, reject and pass modes |
| `ListPacker` | `dpp/output.h` | clusters to list words |
| `PixelBuilder`, `PixelRecordView` | `dpp/output.h` | spectra, region counts, counter queue and pixel records, and field access to a record |
| `RegisterConfig` | `dpp/registers.h` | register image from a register script |
| `System` | `dpp/system.h` | all of the above plus pixel control, driven one sample index at a time |
| `PulseGenerator` | `dpp/generator.h` | SDD samples and their truth |
| `corrected_input_rate`, `count_true_input` | `dpp/rate.h` | corrected rate of a counter set, true input of generated samples |
| `SampleReader`, `SampleWriter` | `dpp/sample_file.h` | sample files |

The records are the plain structs of `dpp/types.h`: `ChannelConfig` (the fields of `channel_cfg_t`), `Event` (`event_t`), `StreamItem` (`stream_t`), `Cluster` (`cluster_t`), `Cell`, `CoincConfig` (`coinc_cfg_t` with the cell map) and `Roi` (`roi_t`). `RoiTable` holds the eight regions of every channel. Timestamps are held in a `uint64_t` as {coarse[47:0], fine[3:0]}.

A testbench that compares one channel calls `ChannelModel::step()` once for every sample index, valid or not, and compares the emitted events in order. The model emits an event after the sample max(n0 + peak_delay + 2, n0 + pileup_len) of its trigger n0, because no later sample can change it. The RTL may emit it at any time, since only content and order are compared. A top-level testbench loads the same register script into `RegisterConfig`, passes the run start, stop and pixel advance sample indices in `RunControl`, and compares `System::list_words` or `System::pixel_words` word for word.

A spectrum bench builds `PixelBuilder(registers.rois())`, or calls `set_rois()` between runs, and reads the open bank with `bin()`, `output()` and `roi_count()`. `set_roi_limit()` narrows the region counters so that a short test can reach saturation. `PixelRecordView::roi(c, r)` reads region r of channel c from a record, and `counters()` gives the counter words per channel (8 in record version 2).

## Rule readings

The model follows the channel, merge, coincidence, pixel-control, list-word and pixel-record rules of the specification. Where a rule leaves a choice, the model takes the reading below, and the RTL must take the same.

| Subject | Reading |
|---|---|
| Delay line | The first alive sample has since_start = 0. A read at delay d > since_start returns 0. |
| NOENERGY | A NOENERGY event has energy 0 and no other flag, even if its energy was already computed. |
| Pending events | An event stays pending, and can still be marked by a reset, a pile-up partner or channel death, up to and including sample max(n0 + peak_delay + 2, n0 + pileup_len). |
| Gate veto | The veto acts as inhibit for trigger, live time and baseline. It does not mark pending events. |
| Settings | `configure()` rejects an enabled channel with fast_k outside 1 to 16, slow_k below 2 or a field wider than its register. 2 slow_k + slow_m cannot exceed 765 with 8-bit fields, so that limit is never reached. |
| Derandomizer | The model has no derandomizer limit, so `drops()` is always 0. A run in which the RTL drops events is not comparable. |
| Early close | An early close of a marker slot is counted in COINC_EARLY. The marker leaves unchanged, without the EARLY flag, because its flags carry payload bits. |
| Sum | The energy sum saturates at 65,535 and sets CLIPPED. A 20-bit sum in the RTL must saturate and never wrap, because 17 full-scale members already overflow it. |
| Mode 3 | COINC_MODE = 3 works as sum mode. |
| TIME word | A TIME word goes ahead of the first timed word (EVENT, BOUNDARY, DEAD, ALIVE) after START or after a GAP word, and ahead of any timed word whose ts[51:32] differs from that of the last TIME word. START and STOP carry the full timestamp and never need one. |
| BOUNDARY word | Bits [51:32] hold the pixel number [19:0], the 20-bit marker payload {flags, energy}. |
| Counter latch | A counter set is latched at run start and at each boundary sample b after sample b has been counted. A trigger at sample b has coarse time b - 1, so it belongs to the pixel that ends at b, which keeps counters and spectra in step. |
| Merged advance | A BOUNDARY marker whose coarse time is less than 20,480 samples (512 µs) after that of the marker that started the last readout is merged into the open pixel. The record then keeps the number of the first pixel and counts the merged advances in word 1 [31:16]. A boundary that is not merged while a readout still runs must stall the stream in the RTL. |
| Spectra | NOENERGY events are not histogrammed and not counted as output. The bin is energy >> 5. A hit on a bin at 65,535 is lost, still counted as output, and sets the overflow bit of its channel. |
| Diagonal neighbors | With `COINC_MODE` [2] set, two enabled channels on the same cell are neighbors too, since their rows and columns differ by at most one. With the bit clear they are not, as in 1.0. |
| Region counts | An event counts in every region of its channel whose bounds hold its bin, including a hit lost on a full bin, so a region of bins 0 to 2,047 always equals the output count. The counts are cleared where the output count is cleared, so they accumulate across a merged advance and are complete in a record that lacks a counter set. They stop at 2^32 - 1. `ROI` bits outside [10:0] and [26:16] are ignored. |
| STOP | STOP ends recording and closes the open pixel with a record, using the counter set latched at the STOP sample; it never merges, because the hardware waits for a readout still running. |
| Markers of one sample | Markers made at sample i carry ts {i, 0} and enter the merge in the order START, DEAD, ALIVE, BOUNDARY, STOP. DEAD and ALIVE carry the mask of the lanes whose valid flag fell or rose at sample i. An advance at the start sample is ignored. |

## Live time and corrected rate

The live-time rule uses the arming level L of CH_THRESH[31:16] (`ChannelConfig::arm_level`). A sample is live only while F[n-1] < L, and a trigger also needs F to have gone below L since the previous trigger. Samples that F holds between L and the threshold while the channel is armed are counted (up to 4,095) and added to the live time at the next live sample, unless a trigger, an inhibit or a loss of the lane comes first, so that a pulse which never reaches the threshold costs no live time. The corrected rate is taken as input / (live - input / 2). `ChannelModel::set_arming_level(-1)` restores the first rule of the plan (live while F[n-1] is below the threshold) for the live-time study in `runs/model/live-time-rule.md`, which gives the reason for the change.

`corrected_input_rate` applies the formula to a `CounterSet`. The rate figure compares it with the true input of the generated samples, which `count_true_input` counts per channel. A photon or a share of one is true input when its fast-filter peak alone, computed from its charge, rise time and arrival phase without noise and on the leakage ramp, reaches fast_thresh. A share below the threshold is not input, although it can hold F above the arming level.

## Pulse generator

Each channel has Poisson photon arrivals at a set rate. A photon has the Mn K-alpha (5.899 keV) or K-beta (6.490 keV) energy at 8.5 to 1.5, or a flat background energy. Its charge has Fano statistics and, for the set fraction of photons, is split at random between the cell and one neighbor, or over a corner of three cells of the cell map. Every part arrives at the same time with its own drift rise time. The preamplifier output is a leakage ramp plus the charge steps, and 8 samples after it passes the reset level it drops to the floor in 1 to 3 samples. White series noise and random-walk parallel noise are added before 14-bit quantization with clipping. The defaults are listed in `GeneratorConfig`, and the same seed always gives the same samples. `Truth` returns every photon with its time, energy, cells and shares, its charge in ADC codes after Fano statistics and the rise time of each part.

## Sample file

All fields are little-endian.

| Offset | Size | Content |
|---|---|---|
| 0 | 4 | "SDDS" |
| 4 | 2 | version, 1 |
| 6 | 2 | channels, 16 |
| 8 | 8 | sample count per channel |
| 16 | 8 | time index of the first sample |
| 24 | 32 per sample index | 16 x uint16, bit 15 set when the lane is invalid, bits 13:0 the sample |

List-word and pixel-record files from `dpp_model run` are plain sequences of little-endian 64-bit words.

## Register scripts

A register script has one `write ADDRESS VALUE` per line, with C-style numbers and `#` comments. Writes to read-only or unmapped addresses stop the load with the file and line number. The scripts in `tests/cases/model/` are written by `model/tools/register_script.py` (`make cases`), and each names its command in the first line. Its `--diagonal` option sets `COINC_MODE` [2], and `--roi CHANNELS:REGION:LO:HI` writes the region bounds of a range of channels.

## Command-line tool

| Command | Purpose |
|---|---|
| `dpp_model gen --out FILE [--samples N --rate CPS --seed S --sharing F ...]` | write a sample file, and optionally the truth as text |
| `dpp_model run --config SCRIPT --samples FILE [--list F --pixels F --dump F --start I --stop I --advance-every N --advance-at I,J]` | run the whole model |
| `dpp_model figures [--only abcd --scale F --threads N --out DIR --commit ID]` | regenerate the model figures |

`dpp_model --help` lists every option.

## Tests

`make test` builds `dpp_model_tests`, runs every test on hand-made inputs and ends with the line `N passed, M failed`. It exits non-zero on any failure, and a test that makes no check fails. One test reads `rtl/dpp_pkg.sv` and fails when a size, flag, marker kind, word type or register address there differs from the model's, and others load the register scripts of `tests/cases/model/` and run them end to end on generated samples. In the run of `sdd_mapping_diagonal.txt` every region count must equal the sum of its bins in the record. The rate tests run 25 ms of generated samples each. Without noise, a photon or share that is isolated in its channel must trigger exactly when its noiseless peak reaches the threshold, apart from rounding. With noise, single cells at 500 kcps per channel must give a corrected rate within 1% of the true input at fast_k 4 and at fast_k 8. `make test-can-fail` runs them again with every expectation inverted and fails unless every test then fails. That shows each test executes checks that can fail, but it does not show that a check is meaningful.
