# Device top level runs

## Pin and bank plan

`python3 scripts/pinplan.py` reads the Trellis database for the LFE5U-85F
and writes constraints/pins.lpf and doc/pinplan.rst. Two runs give identical
files. The database confirms the figures of the design review: banks 6 and 3
each hold 48 pins in 24 pairs (A/B and C/D), and the bit clocks go to
PCLKT6_0 on H2 and PCLKT3_0 on H25. All 128 ports of dpp_top are placed:

| Bank | VCCIO | Pins | Used | Contents |
|---|---|---|---|---|
| 0 | 3.3 V | 32 | 25 | SDRAM address and control, reference clock, board inputs, LEDs |
| 1 | 3.3 V | 40 | 40 | SDRAM data, masks, clock and control |
| 2 | 2.5 V | 32 | 16 | RGMII and PHY management, RXC on PCLKT2_0 (N21) |
| 3 | 2.5 V | 48 | 40 | ADC B, 18 LVDS pairs and 4 control pins |
| 6 | 2.5 V | 48 | 40 | ADC A, 18 LVDS pairs and 4 control pins |
| 8 | 3.3 V | 13 | 3 | configuration flash |

The script stops with an error when a port is missing, a standard does not
match its bank supply, an LVDS port is not on the true pin of a pair in a side
bank, or a clock is off its PCLK or PLL pin. Two faults were planted in copies
of the script and both stopped it with exit status 1:

```
pinplan: adca_dco: LVDS in bank 6 at 3.3 V
pinplan: adcb_dco is not on PCLKT3_0
```

Bank 0 keeps 6 pins free besides A3, the complement of the reference clock
pin, which is left open. The 57 SDRAM pins and the board signals use most of
the top edge.

## Clocks

PLL0 runs its VCO at 800 MHz from the 40 MHz reference (CLKI_DIV 1,
CLKFB_DIV 2, CLKOP_DIV 10) and gives proc at 80 MHz and sdram and
sdram_shift at 100 MHz (CLKOS_DIV and CLKOS2_DIV 8). sdram_shift is two VCO
steps (2.5 ns, 90 degrees) behind sdram. PLL1 runs at 625 MHz from a 5 MHz
comparison frequency (CLKI_DIV 8, CLKFB_DIV 25, CLKOP_DIV 5) for eth_tx at
125 MHz. ecppll picks the same dividers for PLL1. A testbench of dpp_clocks
with the project's PLL model measured 12.5, 10.0 and 8.0 ns periods and
released all three resets in both Icarus and Verilator. It is not kept.

constraints/dpp.lpf carries a FREQUENCY line for every clock. nextpnr matched
every one of them on the synthesized netlist:

```
Info: constraining clock net 'clk_proc' to 80.00 MHz
Info: constraining clock net 'adca.word_clk' to 40.00 MHz
Info: constraining clock net 'eth_rxc' to 125.00 MHz
```

## Whole design

The synthesis script flow/synth.tcl ran on all units present (yosys 0.69, about
9 minutes). Packing then stopped in the SDRAM controller:

```
ERROR: Failed to pack flipflop 'buffer.ring.ctrl.pin_mask_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
```

Yosys merged the four mask registers that the controller keeps one per pin,
and one register cannot go into four I/O cells. For a placement run only, the
`syn_useioff` attributes were removed before `synth_ecp5`.
The run used the committed seed (1) and two threads. Placement finished in
about 38 minutes (HeAP 743 s, annealing 1,532 s). The device is nearly full:

```
Info:           TRELLIS_COMB:   77545/  83640    92%
Info:             TRELLIS_FF:   45220/  83640    54%
Info:                 DP16KD:     104/    208    50%
Info:             MULT18X18D:      16/    156    10%
Info:                IOLOGIC:      45/    224    20%
Info: Promoted 'adca.edge_clk' to bank 6 ECLK0.
Info: Promoted 'adcb.edge_clk' to bank 3 ECLK0.
```

The logic use is far above the 51,300 LUTs of the requirements, and nearly
all of it lies outside the ADC captures and pixel control (one capture unit
is under 1,000 logic cells). The estimates after placement, before routing,
were:

| Clock | Target | Estimate after placement |
|---|---|---|
| proc | 80 MHz | 40.98 MHz |
| sdram | 100 MHz | 83.91 MHz |
| eth_tx | 125 MHz | 61.05 MHz |
| eth_rx | 125 MHz | 84.37 MHz |
| adca word | 40 MHz | 150.76 MHz |
| adcb word | 40 MHz | 122.70 MHz |

Routing did not converge. After 1,689 s it still had 236,517 of 326,470 arcs
to route and was gaining about 800 arcs a minute, so the run was stopped.
No routed timing, no hold check and no bitstream of the whole design exist
yet. This run predates the last timing change to the capture unit, which
is timed alone in runs/adc.

## What is not checked

- The whole design has not been routed, so no clock of dpp_top is shown to
  meet timing, and the crossing bounds are not taken from routed delays.
- The 90 degree shift of sdram_shift is a first estimate for an SDRAM clock
  pin about 3 ns behind the internal clock. The board delays are assumed,
  not measured.
- Pin choices inside a bank (order of lanes, SDRAM and RGMII pins) follow the
  database order. No board layout constrains them yet.

## Whole design, later runs

All runs use `scripts/pnr.py` (`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static`, the committed LPFs, `--report` and `--write`), one process per seed side by side.

| Run | Netlist | LUT positions | What happened |
|---|---|---|---|
| A | units as first written (synthesized from the working tree before the channel and coincidence reductions), router2 | 79,297 of 83,640 (94%) | static placement 27 min (annealing 1,645 s); placement estimates proc 32.8, sdram 55.0, eth_tx 84.5, eth_rx 86.2 MHz; router2's overused wires went 116,003, 76,340, then stayed between 42,600 and 52,100 for nine iterations (about 70 min) and rose; stopped |
| B | 7e82420 (channel and coincidence smaller), floorplan regions for the channel halves | 64,568 (77%) | static placer sat in strict legalisation for over 30 minutes on all four seeds; HeAP with the same regions stopped with "Unable to find legal placement for cell ... TRELLIS_COMB after 10001 attempts"; regions removed |
| C | 7e82420 (channel and coincidence smaller), no regions, router1 | 64,568 (77%) | see below |

Run C utilisation:

```
Info: 	              DP16KD:     119/    208    57%
Info: 	          MULT18X18D:      80/    156    51%
Info: 	          TRELLIS_FF:   44020/  83640    52%
Info: 	        TRELLIS_COMB:   64568/  83640    77%
```

Run C placement took 621 to 907 s of annealing per seed. The estimates after placement, before routing:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| proc | 80 | 39.39 | 36.78 | 37.47 | 36.04 |
| sdram | 100 | 55.68 | 52.42 | 54.55 | 56.26 |
| eth_tx | 125 | 70.10 | 88.18 | 77.57 | 82.32 |
| eth_rx | 125 | 91.74 | 89.47 | 81.80 | 91.03 |
| adca word | 40 | 197.67 | 155.52 | 172.68 | 139.76 |
| adcb word | 40 | 90.46 | 92.53 | 67.68 | 84.31 |

Every unit alone meets about a third above its clock (runs/<unit>/README.md), so the limit is in the paths between units placed far apart: the derandomizer heads on both sides of the die reaching the merge leaves and their pop coming back in the same cycle, the settings of the register file fanning out to all channels, and the 48-bit time base. nextpnr prints no path before routing, so these are the candidates to check first in the routed report, not findings.

Router1 progress at about 27 minutes of routing (arcs routed, arcs remaining):

```
seed 1: Info:     224000 |    37060     186418 |  437   563 |    171516|     104.68    1789.62|
seed 2: Info:     261000 |    41917     217624 |  237   763 |    145047|       5.16    1598.36|
seed 3: Info:     187000 |    31292     155689 |  215   784 |    195901|       3.66    1324.02|
seed 4: Info:     219000 |    35254     183391 |  252   719 |    170275|       8.15    1392.28|
```

The remaining count fell by about 1,000 arcs a minute on the best seed, with up to 480 rip-ups in every 1,000 arcs, so routing at 77% is congested. The runs were still routing when this state was taken; their routed reports are not part of it.

## Next steps for closure

Register each unit's settings at its own boundary, so that quasi-static settings never make a timed path across the die; put a registered stage with credit flow control between each channel's derandomizer and its merge leaf, carrying the horizon in the same registers and delayed by the stage's flag latency; then rerun the four seeds and read the routed critical paths before any further change. The area of the merge, the spectrum banks and the buffer is above the estimate (README, known issues) and is the next place to look for room.

## Utilisation per unit against the estimate

Counted from the synthesized netlist of run C (commit 7e82420) by the first level of each cell's name, with a carry cell and a 16x4 LUT RAM counted as two LUTs. nextpnr's packed count (64,568) is higher than the sum (56,839) because of carry-chain packing and route-through LUTs.

| Unit | LUTs | Estimate | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|
| ADC capture and alignment (2) | 5,069 | 2,400 | 1,273 | 0 | 0 | 0 | 0 |
| Channel pulse processor (16) | 24,825 | 28,800 | 22,506 | 48 | 32 | 80 | 80 |
| Timestamp merge | 3,806 | 3,500 | 3,806 | 0 | 16 | 0 | 0 |
| Neighbor coincidence | 4,920 | 4,000 | 3,171 | 0 | 4 | 0 | 8 |
| Spectrum banks and counters | 5,927 | 5,600 | 2,501 | 66 | 64 | 0 | 0 |
| SDRAM controller and buffer | 3,314 | 2,000 | 2,322 | 3 | 6 | 0 | 0 |
| Ethernet, UDP and register bridge | 3,466 | 3,500 | 5,056 | 2 | 8 | 0 | 0 |
| Pixel control, registers, ADC setup, clocks | 5,502 | 1,500 | 3,437 | 0 | 2 | 0 | 0 |
| Total | 56,839 | 51,300 | 44,072 | 119 | 132 | 80 | 88 |

The register file (per-channel settings with their read multiplexer) and the sample release of each ADC are the largest excesses over their estimates; the merge keeps its heads in flip-flops rather than block RAM, and the coincidence unit uses no multiplier.

`placement_run_c.png` is generated by `scripts/placement_density.py` from the `--placed-svg` drawing of run C on seed 1 without regions (commit 7e82420): each tile is darker the more of its sites are occupied, so the horizontal bands are the rows of block RAM and multipliers, and the die is evenly full. The picture shows density, not units; a picture coloured by unit (`scripts/pnr.py`) needs a finished route.
