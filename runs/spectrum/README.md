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
