# Channel pulse processor testbench

The bench drives `channel_proc` under Verilator from a C++ harness and feeds every sample to `dpp::ChannelModel` at the same time. The arming level of the live-time rule is a field of `channel_cfg_t` but a separate call of the model (`set_arming_level`), and the harness sets both from one value. Each event popped from the head is compared with the model's event of the same index (timestamp, energy and flags), and at the end of every test the live time, input count and event count must equal the model's. The harness pops the head with a random stall in some tests.

```
make -C tb/unit/channel test      # all tests, last line "N passed, M failed"
make -C tb/unit/channel quick     # six random settings instead of forty
make -C tb/unit/channel lint      # verilator -Wall and yosys read_slang
make -C tb/unit/channel mutants   # the bench must fail on sixteen broken copies of the RTL
```

The model library is built into `build/channel/model` and the bench into `build/channel/verilator`, or under another folder given as `BUILD=<folder>` on the make command line. Registers without a reset start from random values (`--x-initial unique`, seed 7). The environment variable `CHANNEL_ONLY` runs only the tests whose name contains its value, and `CHANNEL_TRACE` prints the horizon and counters on every cycle.

## Checks made on every cycle

| Check | Rule |
|---|---|
| Event match | the n-th popped event equals the n-th model event |
| Horizon order | the horizon never falls and is never above the timestamp of the head |
| Horizon bound | a popped event is never below the horizon of the cycle in which it is popped |
| Horizon progress | with nothing committed and unpopped, the horizon is at most 2 max(peak_delay + 2, pileup_len) + 16 samples behind the input time |

A record that is already NOENERGY can leave the channel before the model releases it, so the comparison waits for the model instead of failing, and the counts are compared after both sides have drained.

## Tests

| Test | Input |
|---|---|
| steps_small_config | steps on a flat line at spacings that give isolated and piled-up pulses |
| boundaries | single-sample reset drops at every offset around the energy sample, step pairs at every spacing around the pile-up length, and steps of many heights for the fine time |
| generator_10k to generator_2M_pileup | pulse generator at 10 kcps, 100 kcps (with stalls), 500 kcps and 2 Mcps |
| dead_restart | lane invalid for 1 to 19 samples every 9,000 samples while events are pending |
| disable_enable | channel disabled for 500 samples |
| gate_veto | gate veto in bursts of 700 samples |
| reset_ramps | fast leakage, frequent reset ramps, short inhibit |
| extreme_long_windows to extreme_peak_1023 | settings at the ends of their ranges: the longest filters and delays, peak delays of 0, 1, 2, 3, 1,021, 1,022 and 1,023 with short and long pile-up windows, zero delays and inhibit, arming levels from 0 to 65,535 |
| time_crosses_2e32 | time index crossing 2^32 while events are open, at 400 kcps |
| derandomizer_overflow | pops held for 60,000 samples at 800 kcps, then released |
| proc_reset_mid_run | reset for 5 cycles mid-traffic, with a sample in the first cycle after it |
| held_excursions | pulses that peak between the arming level and the threshold, alone, with a triggering step on their tail, cut by a veto, and leaving a veto while F is above the threshold |
| held_saturation | a ramp that holds F between the arming level and the threshold for 3,000 and 5,000 samples, beyond the top of the held count |
| random_config_00 to 39 | random settings within the ranges of the specification (a quarter of them with the arming level equal to the threshold), random rate and stall, and in every third test short lane drops and veto bursts |

The model has no derandomizer limit, so the overflow test checks that the popped events are a subsequence of the model's and that events plus drops equal the model's count.

## Longer runs

The options `--configs N` and `--seed S` change the number of random settings and the seed that draws them. Two runs of 400 random settings each, outside CI, passed on the final RTL:

```
CHANNEL_ONLY=random_config build/channel/verilator/channel_tb +verilator+rand+reset+2 +verilator+seed+11 --configs 400 --seed 777
CHANNEL_ONLY=random_config build/channel/verilator/channel_tb +verilator+rand+reset+2 +verilator+seed+13 --configs 400 --seed 991
```

In both runs every third setting also has lane drops and veto bursts (133 settings each).

## Mutants

`mutants.sh` copies the RTL to the `mutants` folder of the build, breaks one line in each copy and runs the quick set on it. The sixteen faults are the reset window one sample short, the gain shift one bit short, the horizon bound after a commit too high, the pile-up spacing test exclusive instead of inclusive, the last fine-time bit stuck at zero, a stale fast difference tap after a start, a stale slow e tap after a start, the trigger map read one sample late, the lower baseline product dropped, NOENERGY and CLIPPED swapped in the head, the event count never carrying past the commit pointer, a trigger that never re-arms, held samples never paid to the live time, samples above the threshold counted as held, a held count that survives a trigger or inhibit, and a held count that wraps instead of stopping at 4,095. Only held_saturation catches the last one. Every one of them is caught. A line that is no longer found counts as a surviving mutant, so the script fails when the RTL is edited under it.
