# Channel pulse processor, out-of-context timing

One `channel_proc` is synthesized and placed alone on the LFE5U-85F, grade 8, CABGA554. The wrapper `channel_ooc.sv` puts a register on every port, so the paths that are timed start and end inside the channel. The registered `head_pop` breaks the head handshake, which is of no concern for timing but means the wrapper is never simulated.

```
runs/channel/timing.sh          # seed 1
runs/channel/timing.sh 1 2 3 4  # four seeds
```

The script runs `yosys` with `read_slang` and `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1 --freq 107`. The target of 107 MHz leaves a third of margin over the 80 MHz proc clock for the full device. Logs and reports go to `build/channel/timing/`, one per seed. The option `--timing-allow-fail` is set so that a miss still produces a report, and the pass or fail is read from the report line.

## Result

| Figure | Value |
|---|---|
| TRELLIS_COMB (LUT positions, wrapper included) | 2,390 |
| TRELLIS_FF (wrapper included, about 500 of them in the wrapper) | 2,255 |
| TRELLIS_RAMW | 36 |
| DP16KD | 2 |
| MULT18X18D | 3 |
| Max frequency, seed 1 | 117.56 MHz (pass at 107 MHz) |

Report lines:

```
Info: 	              DP16KD:       2/    208     0%
Info: 	          MULT18X18D:       3/    156     1%
Info: 	          TRELLIS_FF:    2255/  83640     2%
Info: 	        TRELLIS_COMB:    2390/  83640     2%
Info: Max frequency for clock 'clk': 117.56 MHz (PASS at 107.00 MHz)
```

The worst path runs from the reset ramp flag through the inhibit counter and the trigger decision into the input counter (8.50 ns, of which 3.41 ns logic and 5.09 ns routing).

Split by module (yosys with the hierarchy kept, LUT4 plus two per CCU2C and per TRELLIS_DPR16X4):

| Module | LUT positions | FF | Blocks |
|---|---|---|---|
| channel_filters (delay line, fast and slow filters) | 601 | 657 | 1 DP16KD |
| channel_energy (shift, clamps, gain, offset) | 180 | 230 | 3 MULT18X18D |
| channel_derand (store, fetch, head) | 46 | 137 | 1 DP16KD |
| channel_proc (decision, baseline, trigger and pile-up maps, commit, horizon, counters) | 1,195 | 735 | |

## Iterations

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

## Open points

The LUT count is about a third above the 1,800 of the resource estimate. The largest items are the four running counters (48, 48, 32 and 32 bits, about 160 positions), the baseline update with its 32-bit arithmetic shifter (about 190), the 52-bit horizon with its bound (about 110) and the masks on the fast delay lines that make reads before a start return zero. The baseline shift sits inside a recurrence of two cycles and was left in fabric. Three multipliers are used, against five in the estimate.

The final RTL was also placed with seeds 2 to 4, all out of context. The full device will route longer.

| Seed | Fmax (MHz) |
|---|---|
| 1 | 117.56 |
| 2 | 112.65 |
| 3 | 118.62 |
| 4 | 122.44 |
