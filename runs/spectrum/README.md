# Spectrum banks, out-of-context timing

One `spectrum_banks` (all 16 channels, 32 banks) is synthesized and placed alone on the LFE5U-85F, grade 8, CABGA554. The wrapper `spectrum_ooc.sv` registers every port, so only paths inside the unit are timed.

```
runs/spectrum/timing.sh 1 2 3
```

The script runs `yosys` with `read_slang` and `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 107` per seed. Products go to `build/spectrum/timing/`.

## Runs

| Run | Change | Fmax seed 1 (MHz) | Worst path |
|---|---|---|---|
| 1 | first version | 70.1 | bank read data (4.26 ns clock to output) through the 32-way bank selection, increment and saturation into the write port in one cycle |
| 2 | read data registered after the 32-way selection, forwarding three writes deep | 87.6 | counter-set memory read data into the 48-bit subtraction |
| 3 | set memory read data registered before the subtraction | 89.9 | bank read data through the 16-way selection of the readout |
| 4 | each bank pair registered next to its memories, the wide selection after that register | 98.0 | marker timestamp compare, input ready and the close decision fanning out to 512 counter flip-flops |
| 5 | merge window end registered; hits counted one stage late | 90.4 | the same decision through `recording` to the counters |
| 6 | marker decisions registered and acted on one cycle later, input held in that cycle | 97.8 | record FIFO level, read issue and the enables of all 32 banks |
| 7 | room in the record FIFO registered with one word of margin | 107.9 / 105.9 (seeds 1, 2) | forwarding compares in the update cycle |
| 8 | forwarding matches found one stage early | 116.2 / 112.6 / 111.0 (seeds 1 to 3) | |

Run 8 lines:

```
Info: 	              DP16KD:      66/    208    31%
Info: 	          TRELLIS_FF:    5062/  83640     6%
Info: 	        TRELLIS_COMB:    8365/  83640    10%
Info: Max frequency for clock 'clk': 116.24 MHz (PASS at 107.00 MHz)
```

The unit takes 66 EBRs against the 64 of the estimate (64 bank halves and two for the counter-set memory) and about 8,400 LUT positions against 5,600. The two counter snapshots (1,584 bits each) and their 33-way selection into the set memory, the 16 output counters and the 32 bank address multiplexers are most of it. The unit testbench (`make -C tb/unit/spectrum test`, 8 cases) passed after every change.

## Counter snapshot in flip-flops

Yosys had put the two snapshots into 384 LUT RAMs, 16 words deep for 2, and the copy chose one of 33 words through a multiplexer whose select drove 775 loads. The snapshots now sit in a capture register and a copy register, a one-hot register walks the copy, and each word is gated into its own register a cycle ahead of its write, so the set memory takes an OR of zeros and one word (commit c2280ab). The set memory receives the same words at the same addresses in the same cycles. A lockstep simulation of the old and new unit over nine random seeds of 3 to 5 million cycles found no difference, and the unit bench (8 cases), the top-level bench (29) and the four-state run (78) passed. The lockstep bench was not kept.

Synthesized alone and placed out of context (`nextpnr-ecp5 --out-of-context --placer static --freq 107`):

| | LUT4 | CCU2C | FF | LUT RAM | LUT positions | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|
| before | 4,265 | 176 | 2,535 | 413 | 7,165 | 113.83, 107.19, 104.62 |
| after | 3,538 | 176 | 7,175 | 17 | 4,062 | 117.69, 111.76, 113.43 |

The capture enable drives 1,584 flip-flops and the first copy select 1,538 loads. Both have slack alone and are not yet seen in a routed whole design.

## Counter sets and output counts in block RAM

The snapshot registers of the previous design held 4,608 flip-flops (capture, copy and gated copy of 33 words of 48 bits), and the output counts with their snapshot another 1,024. The counter set memory is now 17 words (816 bits) wide and 16 entries deep, 23 EBRs. A latch writes the time base and the 16 live times straight from the ports into entry 2s of a free set, and the 16 input counts one cycle later from a 768-bit register into entry 2s + 1. The set is queued after its second write, so the two snapshots and the 33-cycle copy are gone. A latch in the cycle right after an accepted one is refused and counted in `lost_latches`. Pixel control latches on sample boundaries only, so this does not occur in the device.

Before, a third latch within the 33-cycle copy of the first was refused although the queue had room, which the model never does. The new unit bench case `latches_in_consecutive_samples` (four boundaries on consecutive samples) fails on the previous RTL with two latches lost and a time-out, and passes now.

The output counts live in two 16 x 32 memories, one per bank, one EBR each. Each hit is counted by read, modify and write through the bin pipeline, with the same three-deep forwarding matched on channel and bank. The idle memory is read at `read_channel` in every cycle and cleared when its word enters the record, as the bins are. A bank that becomes active has been read out and cleared, so the start and close of a pixel no longer clear 16 counters at once.

The set memory output is selected in two registered steps (four lanes, then one of five groups), because the 17-way selection after the EBR output failed the clock (97.38 MHz on seed 1, EBR clock to output 4.26 ns and five LUT levels). The overflow flags are now set in the write stage from a registered saturation bit, which took the compare and the 32-way flag decode out of the update stage (seeds 1 and 3 were at 103.46 and 104.82 MHz before that change, both on this path).

Both rows come from `timing.sh 1 2 3` with the options above, on commit 500464d and on this version. Cell counts are from `synth_ecp5` and LUT positions (`TRELLIS_COMB`) from nextpnr, and both include the port registers of the wrapper.

| | LUT4 | CCU2C | FF | LUT RAM | EBR | LUT positions | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|
| before | 3,556 | 176 | 8,965 | 17 | 66 | 4,080 | 121.36, 112.73, 111.83 |
| after | 3,803 | 173 | 4,458 | 17 | 89 | 4,317 | 120.60, 111.53, 116.27 |

```
Info: 	              DP16KD:      89/    208    42%
Info: 	          TRELLIS_FF:    4458/  83640     5%
Info: 	        TRELLIS_COMB:    4317/  83640     5%
Info: Max frequency for clock 'clk': 111.53 MHz (PASS at 107.00 MHz)
```

| Seed | Worst path after |
|---|---|
| 1 | marker timestamp against the merge window end (carry chain), input ready, then the shift of the pending queue, 8.29 ns |
| 2 | bin read data through the 16-way channel selection and forwarding into `write_value`, 8.97 ns |
| 3 | merge window end `open_limit` through the compare into the pending queue, 8.60 ns |

Before, the worst path on all three seeds was the bin read data through forwarding and the saturation compare into the overflow flags (8.24 to 8.94 ns). The unit adds 23 EBRs to the 66 it had, 247 LUT4 and 237 LUT positions, and removes 4,507 flip-flops. The unit bench (9 cases), `make lint`, planted fault 3, the four-state run (78 checks) and the top-level bench (29 cases) passed on the final version.

In the whole design, `make area` (hierarchy kept) counts the unit itself, and `make pack` gives the packed totals. The earlier figures are those of commit c2280ab in the whole-design record, whose spectrum unit is the one of 500464d. The whole design has not been placed or routed with this unit yet.

```
Info: 	              DP16KD:     143/    208    68%
Info: 	          TRELLIS_FF:   49639/  83640    59%
Info: 	        TRELLIS_COMB:   56110/  83640    67%
```

| | Unit LUTs | Unit FF | Unit EBR | Design LUT positions | Design FF | Design EBR |
|---|---|---|---|---|---|---|
| c2280ab | 3,933 | 7,175 | 66 | 55,890 | 54,144 | 120 |
| this version | 4,156 | 2,668 | 89 | 56,110 | 49,639 | 143 |

## Lost counter latches

Six pixel advances 100 ns apart (top-level case `lost_latches`) lost their fifth and sixth latches at a full queue, as specified, but the BOUNDARY marker of the fifth latch then took the set of the STOP latch, which had found the queue empty by then, and the sixth waited for a set that never came. The stream stopped after the burst with `MERGED_ADVANCES` 4 of 5, one pixel record of two and no STOP marker. The unit now numbers latches as they are queued or lost and markers as they are taken, so a marker whose number is missing from the head of the queue goes on without a set. A BOUNDARY without a set is merged into the open pixel, and a record missing its opening or closing set (a lost START or STOP) reports zero real time, live time and input counts. The model's `PixelBuilder` follows the same rule instead of throwing at a fifth set.

The new unit bench cases `lost_boundary_sets` (the burst of the top-level case, markers 135 cycles behind their samples) and `lost_stop_and_start` both ended in a time-out on the previous RTL and pass now, with 11 of 11 cases. With the blank-record condition planted as `record_blank <= open_missing`, `lost_stop_and_start` failed on record 1 against the rules and the model.

```
info  first BOUNDARY marker of the burst reached the banks 1.69 us after its advance
pass  LOST_LATCHES 2 after six advances 100 ns apart
pass  MERGED_ADVANCES 5
pass  2 pixel records
info  model pixel records 2, merged advances 5, lost latches 2
pass  rtl matches the model bit for bit
```

`timing.sh 1 2 3`, seed 1 of the previous version run again (it gave 120.60 MHz as recorded above), the other two seeds taken from the table above:

| | LUT4 | CCU2C | FF | LUT positions | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| before | 3,803 | 173 | 4,458 | 4,317 | 120.60, 111.53, 116.27 |
| after | 3,860 | 181 | 4,513 | 4,398 | 116.50, 114.43, 127.39 |

```
Info: 	              DP16KD:      89/    208    42%
Info: 	          TRELLIS_FF:    4513/  83640     5%
Info: 	        TRELLIS_COMB:    4398/  83640     5%
Info: Max frequency for clock 'clk': 116.50 MHz (PASS at 107.00 MHz)
```

The worst path on seed 1 is bank read data into `idle_local` of the readout (8.58 ns, 4.02 ns of it routing), and on seeds 2 and 3 `update_channel` through the bin forwarding into `write_value` (8.74 and 7.85 ns). The marker decision is no longer the worst path on any seed, because the new flags `set_due` and `set_lost` are registered. The whole design has not been placed with this version.

`make lint` is clean, `make -C model/spec_tests test` passed 41 of 41, and `make tb` passed every CI case but the known `flash`, with `lost_latches` now passing. `make model-test` fails only `constants_match_the_rtl_package` (REG_ addresses of the package unknown to the model's register map), which fails in the same way without this change.

## Region counts (release 2.0)

The eight region counts per channel sit in a unit of their own, `roi_counts`, inside `spectrum_banks`. An event is counted in four steps of two regions, one step per cycle, through two 128 x 32 count memories (even and odd regions, addressed by bank, channel and pair) and two 64 x 22 bound memories. The loop of one word is its read, the increment and its write, four cycles in all, and the same step of the next event reads one cycle after that write, so there is no forwarding. The unit holds `in_ready` low while the counts are busy, which limits the histogrammed events to one every four cycles. The record's four region words per channel are drained through the same pipeline after the output count.

The first version compared the bounds straight from the memory output. On seed 1 that was the worst path of the unit, 8.31 ns (120.31 MHz): 4.10 ns clock to output of the bound memory, then the 11-bit compare on its carry chain into `in_range`. The bounds are now registered after the memory and compared one stage later, which the four-cycle loop allows because the bounds are not in it. Seed 2 of the first version gave 114.56 MHz, and seed 3 was stopped for the change.

Synthesized alone with `timing.sh` (the wrapper has the new `roi_write` port), the 1.0 unit from the base commit of 2.0 (384d0f5) packed only, the new unit on three seeds:

| | LUT4 | CCU2C | FF | LUT RAM | EBR | LUT positions | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|
| 1.0 (384d0f5) | 3,645 | 181 | 7,069 | 17 | 89 | 4,183 | not placed |
| region counts (8567f63) | 3,811 | 233 | 7,387 | 17 | 93 | 4,477 | 139.02, 131.01, 133.07 |

```
Info: 	              DP16KD:      93/    208    44%
Info: 	          TRELLIS_FF:    7387/  83640     8%
Info: 	        TRELLIS_COMB:    4477/  83640     5%
Info: Max frequency for clock 'clk': 131.01 MHz (PASS at 107.00 MHz)
```

The worst paths are now in the logic of 1.0: the counter-set memory into the lane selection (seed 1) and the free-set flags into the latch numbering (seed 2). The region counts add 294 LUT positions and 4 EBRs.

`make area` of the whole design, before (07c6840, the 2.0 base with the reset value of the coincidence settings completed so that it elaborates) and after (8567f63):

| Unit | LUTs before | LUTs after | FF before | FF after | EBR before | EBR after | MULT |
|---|---|---|---|---|---|---|---|
| ADC capture and alignment (2) | 2,940 | 2,934 | 2,222 | 2,222 | 0 | 0 | 0 |
| Channel pulse processor (16) | 26,937 | 27,007 | 29,924 | 29,924 | 48 | 48 | 80 |
| Timestamp merge | 4,763 | 4,763 | 3,909 | 3,909 | 0 | 0 | 0 |
| Neighbor coincidence | 6,005 | 5,925 | 3,263 | 3,263 | 0 | 0 | 0 |
| Spectrum banks and counters | 4,065 | 4,368 | 5,449 | 5,737 | 89 | 93 | 0 |
| SDRAM controller and buffer | 3,426 | 3,448 | 3,041 | 3,041 | 3 | 3 | 0 |
| Ethernet, UDP and register bridge | 3,508 | 3,513 | 5,445 | 5,445 | 2 | 2 | 0 |
| Pixel control, registers, ADC setup, clocks | 3,052 | 3,118 | 2,073 | 2,116 | 1 | 2 | 0 |
| Top-level glue | 9 | 9 | 160 | 160 | 0 | 0 | 0 |
| Total | 54,705 | 55,085 | 55,486 | 55,817 | 143 | 148 | 80 |

Units whose RTL did not change moved by up to 70 LUTs, which is the spread of the mapping. Against the 1.0 release run (coincidence 5,986 LUTs, spectrum banks 4,060 LUTs and 89 EBRs, no multipliers) the spectrum unit grows by 308 LUTs of the 406 allowed and by 4 EBRs of the 8 allowed, and coincidence does not grow. The register file keeps the 128 region words in one EBR for readback and grows by 66 LUTs.

The unit bench (`make unit-spectrum`, 19 cases and two more in a build with 5-bit region counters) checks every record word against its own rules, which count the regions, and the 1.0 fields against the model, which has no region counts on this branch. The bench gives the model its regions and limit where the model takes them, and built against the model of the v2 branch at e091259 (version 2 records with region counts) all 21 runs pass with the region words compared to the model as well. On the first version, copies of the RTL with the room ignored, with the drain not clearing, with every hit counted in bank 0, and with the saturation removed (narrow build) each fail at least one case, and a copy that lets an event start every third cycle trips the assertion that no count is read while a write to it is still in the pipeline. `make lint`, the register bench (24 passed) and the four-state run (78 passed) pass.

The top-level testbench and the full-rate mapping run were not run on this version, and the whole design was not placed or routed with it.
