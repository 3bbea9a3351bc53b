# Channel pulse processor, out-of-context timing

One `channel_proc` is synthesized and placed alone on the LFE5U-85F, grade 8, CABGA554. The wrapper `channel_ooc.sv` puts a register on every port, so the paths that are timed start and end inside the channel. The registered `head_pop` breaks the head handshake, which is of no concern for timing but means the wrapper is never simulated.

```
runs/channel/timing.sh          # seed 1
runs/channel/timing.sh 1 2 3 4  # four seeds
```

The script runs `yosys` with `read_slang` and `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1 --freq 107`. The target of 107 MHz leaves a third of margin over the 80 MHz proc clock for the full device. Logs and reports go to `build/channel/timing/`, one per seed, or to the folder named by `TIMING_DIR`. The option `--timing-allow-fail` is set so that a miss still produces a report, and the pass or fail is read from the report line.

## Result

| Figure | Value |
|---|---|
| TRELLIS_COMB (LUT positions, wrapper included) | 1,772 |
| TRELLIS_FF (wrapper included, about 500 of them in the wrapper) | 2,182 |
| TRELLIS_RAMW | 8 |
| DP16KD | 3 |
| MULT18X18D | 5 |
| Max frequency, seeds 1 to 4 | 121.15, 119.66, 121.02, 124.64 MHz (all pass at 107 MHz) |

Report lines, seed 1:

```
Info: 	              DP16KD:       3/    208     1%
Info: 	          MULT18X18D:       5/    156     3%
Info: 	          TRELLIS_FF:    2182/  83640     2%
Info: 	        TRELLIS_COMB:    1772/  83640     2%
Info: 	        TRELLIS_RAMW:       8/  10455     0%
Info: Max frequency for clock 'clk': 121.15 MHz (PASS at 107.00 MHz)
```

With seed 1 the worst path runs from the commit pointer through the empty test and the bound load into the bound offset (8.25 ns, of which 2.62 ns logic and 5.63 ns routing). With seeds 2 to 4 it runs from the samples-since-start count through the fast tap mask and the fast difference into s1_diff.

Split by module (yosys with the hierarchy kept, LUT4 plus two per CCU2C and per TRELLIS_DPR16X4):

| Module | LUT positions before | after | FF after | Blocks after |
|---|---|---|---|---|
| channel_filters (delay lines, filters, trigger map) | 601 | 492 | 638 | 2 DP16KD |
| channel_energy (shift, clamps, gain, offset) | 180 | 80 | 144 | 3 MULT18X18D |
| channel_derand (store, fetch, head) | 48 | 47 | 135 | 1 DP16KD |
| channel_proc (decision, baseline, pile-up flags, commit, horizon, counters) | 1,195 | 915 | 772 | 2 MULT18X18D |

These sums (1,534 after) are below the packed count because nextpnr adds a CCU2C of its own to most carry chains (102 of them now, 120 before) and counts six positions for each TRELLIS_DPR16X4 (four RAM LUTs and two for the write port).

## Area reduction

The whole device placed at 92% of its logic cells and did not route, with 2,390 positions per channel. Each step below was checked with the unit bench (all cases pass at every step) and counted with `nextpnr-ecp5 --pack-only` on the netlist of the script, which gives the same TRELLIS_COMB as the placed run. Fmax is given where the script was run.

| Step | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Fmax (MHz) |
|---|---|---|---|---|---|
| Start | 2,390 | 2,255 | 2 | 3 | 117.56, 112.65, 118.62, 122.44 |
| Fast x line 16 deep, each filter accumulator takes one term per edge through one adder | 2,306 | 2,239 | 2 | 3 | |
| Divider with one subtraction, full test by compare, event count from the commit pointer, energy rewrites coarse[15:0] | 2,237 | 2,230 | 2 | 3 | |
| Delay compares narrowed, since count stops at 1,024 | 2,228 | 2,229 | 2 | 3 | 116.86 |
| Distance to the threshold kept as the fine-time numerator | 2,218 | 2,230 | 2 | 3 | |
| Fast difference line and trigger map in one block | 2,028 | 2,238 | 3 | 3 | 122.07 |
| Energy and flags written into two byte lanes of the store, coarse arithmetic of the energy removed | 1,987 | 2,154 | 3 | 3 | |
| Difference tap address from the index increment | 1,971 | 2,149 | 3 | 3 | 119.18 |
| Baseline shift in two multipliers, accumulator updated at the decision | 1,890 | 2,199 | 3 | 5 | 121.62 |
| Energy shift halves combined by an OR | 1,859 | 2,193 | 3 | 5 | |
| Slow filter in difference form, one tap read and one address subtraction fewer | 1,808 | 2,183 | 3 | 5 | 117.45, 110.44, 122.65, 115.04 |
| Unused outputs and widths removed | 1,786 | 2,183 | 3 | 5 | |
| Zeroing of the slow x tap removed | 1,772 | 2,182 | 3 | 5 | 121.15, 119.66, 121.02, 124.64 |

The largest single items of the start were found by grouping the packed cells by name: the baseline shifter (124 LUT4), the carry cells that nextpnr adds (240 positions), the trigger map and the 32-deep fast difference line in LUT RAM (24 TRELLIS_DPR16X4, 144 positions before their read logic), and the three-input filter sums, which yosys mapped with a layer of LUT4 ahead of the carry chain (45 LUT4 for the slow sum alone).

The block and the multipliers are a trade, not a saving. Per channel one DP16KD and two MULT18X18D were added, which is 16 blocks and 32 multipliers for the device. The channels then use 48 blocks and 80 multipliers, against 32 and 80 in the resource estimate. Without the added block the channel needs about 190 positions more, and without the two multipliers about 80 more.

One step was tried and taken back. Committing a flush in one jump once the allocation writes are done, without the count of written records, saved a counter but packed at 1,799 instead of 1,786, because the mapping of the surrounding logic grew. It also delays the commits of a dying channel by a few cycles, so it was not kept.

The ports keep their widths and their cycle behavior. A sample still appears in the live and input counters on the same edge as before. Inside the channel the energy starts one cycle later and is still registered before the first cycle in which a commit can write it. To check the ports, the final RTL and the RTL of the start were run side by side in Verilator on 80 random settings of 1,000,000 cycles each, with registers starting at zero, the time crossing 2^32, a proc reset, lane drops, veto bursts and, in half of the settings, pops slow enough to fill the store. Every port (head when valid, head_valid, horizon, the four counts and alive) was compared on every cycle and no difference was found, over 32,543 popped events and 2,869 drops. The comparison was seen to fail with the trigger map read one sample late. It is not part of the repository, because the RTL of the start is not.

After the last step the bench (63 cases), the twelve mutants and two runs of 400 random settings (seeds 777 and 991) passed. Seeds 1 to 4 were placed out of context only, and the full device will route longer.

## Iterations before the reduction

The first version placed at 87 MHz with 3,677 LUT positions. Each row is one run of the script on the RTL of that step, all with seed 1.

| Step | LUT positions | Fmax (MHz) | Worst path after the step |
|---|---|---|---|
| First version | 3,677 | 87.2 | trigger map (1,024 × 1 LUT RAM, 64:1 read mux) to the energy pointer |
| Trigger map in words of four read a cycle early, horizon without comparators, one head register | 2,688 | 94.6 | pile-up map read through the commit decision to the horizon floor |
| Commit worked out a cycle before it is applied, cheap clamps, pile-up map in words of four | 2,708 | 114.8 | delay line output through two adders |
| Horizon bound as one subtraction from the sample time, baseline cleared ahead of a start | 2,567 | 105.4 | reset ramp through the trigger to the open-record test of the horizon |
| Open-record test made independent of the trigger | 2,552 | 108.9 | delay line output (4.1 ns clock to out) through the masks and two adders |
| Delay line taps subtracted and registered before the slow sum | 2,558 | 118.3 | trigger decision to the divider |
| Derived settings shared between the filters and the control | 2,474 | 121.1 | trigger decision to the divider |
| Accumulators cleared by a synchronous clear | 2,454 | 114.6 | fill test to the divider |
| Arming level of the live-time rule added | 2,498 | 114.5 | fill test to the divider |
| Energy shift done in two multipliers | 2,458 | 119.9 | not recorded |
| Delay line reads before a start zeroed by the block's output reset | 2,403 | 116.8 | samples-since-start counter through the fast mask |
| Reset window as a countdown, quiet limit precomputed | 2,395 | 118.0 | settings register through the fast tap delay sum |
| Tap delays registered | 2,397 | 115.9 | reset ramp through the trigger to the energy start |
| Store write port and head read address as continuous assignments (for Icarus) | 2,390 | 117.6 | reset ramp through the trigger to the input counter |

Between runs with small changes the maximum frequency moves by several MHz, so neighbouring rows differ partly by placement.

The first version was also placed with seeds 2 to 4, at 112.65, 118.62 and 122.44 MHz.

## Open points

The largest items left are the running counters (48, 48, 32 and 23 bits, about 160 positions with their carry cells), the 52-bit horizon with its 48-bit bound subtraction and its head or bound multiplexer (about 100), the baseline accumulator and step (two 32-bit chains), the store write multiplexer (36 LUT4), the divider (a 21-bit subtraction and a 20-bit multiplexer) and the compares of the samples since the start against the tap delays. Each of them is needed by the function as specified, and the further ideas that were looked at (count-down timers for the trigger spacing, a shared adder for counters that update on different cycles) cost as much multiplexing as they would save.
