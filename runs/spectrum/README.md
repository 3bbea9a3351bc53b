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
