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

All runs use `scripts/pnr.py` (`nextpnr-ecp5 --85k --package CABGA554 --speed 8`, the committed LPFs, `--report` and `--write`), one process per seed side by side, with the static placer unless the table says otherwise. Router2 reports the number of overused wires after each iteration; a route is complete only when it reaches zero.

| Run | Netlist | LUT positions, FF | What happened |
|---|---|---|---|
| A | units as first written, router2 | 79,297 (94%) | placement estimates proc 32.8, sdram 55.0, eth_tx 84.5, eth_rx 86.2 MHz; overused wires 116,003, 76,340, then 42,600 to 52,100 for nine iterations and rising; stopped |
| B | 7e82420, floorplan regions for the channel halves | 64,568 (77%) | static placer in strict legalisation for over 30 minutes on four seeds; HeAP: "Unable to find legal placement"; regions removed |
| C | 7e82420, router1 | 64,568 (77%) | four seeds; 155,689 to 217,624 arcs left after 27 minutes of routing, about 1,000 fewer a minute; stopped |
| D | bde3613 | 64,113 (76%), 44,020 | see Merged registers; router2 seed 1 fell to 17,809 overused wires at iteration 9 and rose to 20,204 at 12, seed 2 to 18,327; router1 seed 1 left 133,052 arcs after 50 minutes; stopped |
| E | a620691, channel slices | 64,589 (77%), 51,017 | router2 on four seeds stayed between 47,130 and 56,518 after six iterations; HeAP on seed 1 had a legal wirelength of 975,105 at its 17th iteration against 838,185 for static, and HeAP with `--placer-heap-beta 0.7` took 582 s for its first iteration; stopped |
| F | df2994a, settings broadcast | 59,045 (70%), 49,504 | router2 with timing weights: best 11,236 (seed 3, iteration 12), then rising; with `--no-tmdriv` (placement and routing without timing weights): 535 on seed 1 at iteration 21 and 1,287 on seed 3, then rising to 2,962 and 4,059; router1 with timing weights on seed 1 left 157,461 arcs and was stopped; router1 with `--no-tmdriv` routed seeds 1 and 3 completely in 2,000 s and 1,059 s (proc 60.34 MHz on both, sdram 106.32 and 93.08, eth_tx 65.24 and 80.82, eth_rx 132.77 and 161.16; proc's worst path the register bus address into the status decode, since cut) |
| G | c2280ab, spectrum snapshot in flip-flops | 55,890 (67%), 54,144 | `--no-tmdriv`: 2,919 to 3,856 at best on seeds 1, 2, 3 and 5, then rising; `--router2-alt-weights` on seed 4 levelled off near 4,100 after 40 iterations; with timing weights seed 1 stood at 34,153 after four iterations; stopped |
| H | df2994a, `--no-tmdriv --router2-alt-weights` | 59,045 (70%), 49,504 | seed 1 routed completely after 640 iterations in 1,714 s (see First complete route); seed 3 hovered between 280 and 400 overused wires and seed 6 was near 3,000 when stopped; router1 on the same placements without timing weights had 148,234 and 224,969 arcs left after 11 minutes; the netlist of c2280ab with the options of seed 1 came down to 1,991, 1,750 and 1,755 overused wires on seeds 1 to 3 within 88 to 170 iterations and was stopped |

nextpnr writes its timing report and routed netlist only at the end of a successful route. Run H seed 1 and the two router1 routes of run F without timing weights are the complete routes of these netlists.

## First complete route

Run H, seed 1 (the committed seed), netlist of commit df2994a, `scripts/pnr.py --seed 1 --netlist <df2994a netlist> --nextpnr-args --router router2 --no-tmdriv --router2-alt-weights`. Router2 took overused wires from 43,753 down to 0 in 640 iterations (1,714 s), and router1 then checked the route as legal ("Routing complete."). Placement and routing ran without timing weights, which is what let router2 converge, so the figures are those of a route that did not try for timing. They are reported against the real targets:

```
ERROR: Max frequency for clock            'clk_eth_rx': 91.78 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock     '$glbnet$clk_sdram': 90.21 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock '$glbnet$adcb.word_clk': 90.88 MHz (PASS at 40.00 MHz)
Info: Max frequency for clock '$glbnet$adca.word_clk': 93.94 MHz (PASS at 40.00 MHz)
ERROR: Max frequency for clock    '$glbnet$clk_eth_tx': 63.03 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock      '$glbnet$clk_proc': 47.94 MHz (FAIL at 80.00 MHz)
```

nextpnr printed no hold (minimum delay) violation. It prints their number only when it is above zero, and `scripts/pnr.py` reads the absence of that line in a finished route as zero. `clk_sdram_shift` has no path inside its own domain.

| Clock | Target (MHz) | Routed (MHz) | Worst path |
|---|---|---|---|
| proc | 80 | 47.94 | register bus address from the Ethernet bridge through the register file's status decode into the enables of the cell map registers: 2.0 ns logic, 18.8 ns routing over 8 LUTs |
| eth_tx | 125 | 63.03 | read FIFO block RAM output (4.26 ns clock to output) through the stream sender's take decision back to the read enable of the same RAM: 6.0 ns logic, 9.9 ns routing |
| eth_rx | 125 | 91.78 | eth_rx reset (4.7 ns of routing across the die) into the resend crossing's load enable |
| sdram | 100 | 90.21 | sdram reset (7.5 ns of routing across the die) into the replay crossing's load enable |
| adca word | 40 | 93.94 | trainer run-length compare |
| adcb word | 40 | 90.88 | trainer run-length compare |

Three of the four misses are single paths that a register removes: the register file can decode a request in the cycle after `bus_req` (the bridge waits for `bus_ack`), the stream sender can decide on a registered copy of the FIFO output, and the eth_rx and sdram crossings can take a local copy of their reset. The proc figure also carries the cost of a placement without timing weights: the same netlist placed with them was estimated at 44.9 to 53.7 MHz.

The greatest routed delay between each pair of clocks is below the tightest bound of that pair in the clock and reset plan, except eth_tx to proc (14.05 ns against 12.5 ns). That path was the eth_tx reset used in the register file's status decode without a synchronizer, a crossing missing from the plan; it now passes a `sync_bit`. The word clock toggles reach the release flops in 1.8 to 2.1 ns (bound 3 ns) and the Gray write pointers of the sample RAMs reach proc in 1.2 to 1.8 ns (bound 6.25 ns), taken from the per-net delays of the report (`--detailed-timing-report`).

Placed cells per unit, by the first level of each cell's name, with the packer's carry cells given to the unit of the cells they connect:

| Unit | LUT positions | FF | EBR | MULT |
|---|---|---|---|---|
| ADC capture | 2,491 | 1,290 | 0 | 0 |
| Channel processors | 30,593 | 29,824 | 48 | 80 |
| Merge | 4,738 | 3,838 | 0 | 0 |
| Coincidence | 6,341 | 3,184 | 0 | 0 |
| Spectra | 8,805 | 2,501 | 66 | 0 |
| Buffer and SDRAM | 3,582 | 2,268 | 3 | 0 |
| Ethernet | 4,123 | 5,057 | 2 | 0 |
| Pixel control and registers | 1,754 | 1,396 | 1 | 0 |
| Other (top level) | 6 | 146 | 0 | 0 |

On run H the channels filled the lower two thirds and the coincidence unit sat in the top left corner, far from the merge root that feeds it. Its placement picture was replaced by that of run S (below).

Not done on this route: no bitstream was packed from it, the later netlist (commit c2280ab, spectrum snapshot in flip-flops) has not routed yet, and the routed delays of the individual crossings other than those above were not extracted.

### Merged registers

`scripts/net_spans.py` lists the nets of a placed design by the distance from the driver to the farthest sink. On the placement of run D (seed 1, `--no-route`) it showed that synthesis had merged identical registers of the sixteen channels into one:

```
 span  loads  net  (driver)
  144   4591  channels[0].processor.commit_next_LUT4_Z_1_D_LUT4_Z_D[2]  (channels[0].processor.decide_LUT4_Z)
  135   2868  sample_ce  (pixel.sample_ce_TRELLIS_FF_Q)
  127    256  channels[0].processor.decide_cycle_q  (channels[15].processor.decide_cycle_q_TRELLIS_FF_Q)
  105   4174  adca.release_unit.ce_history[0]  (channels[0].processor.decide_cycle_TRELLIS_FF_Q)
  112     32  channels[0].processor.time_before[20]  (channels[0].processor.time_before_TRELLIS_FF_Q_20)
```

One decide strobe drove logic in every channel across 144 tiles. Each channel now sits in a slice with its own reset, strobe and settings registers, and synthesis keeps the slices apart until mapping (`flow/synth.tcl`). The register file fed 2,560 settings bits to the channels and read 2,048 counter bits back through 16:1 multiplexers (9,233 LUT4 alone); it now sends settings as one registered broadcast and reads one 32-bit word per slice (1,902 LUT4). The spectrum snapshot held 3,072 bits in 384 LUT RAMs of 16 words for 2 and selected the copy through a 33-way multiplexer; it now uses flip-flops and a one-hot copy. Together these took the design from 64,589 to 55,890 LUT positions.

| Clock | Target (MHz) | D seed 1 | E seed 2 | F seed 1 | F seed 2 | F seed 3 | G seed 1 |
|---|---|---|---|---|---|---|---|
| proc | 80 | 34.73 | 41.95 | 44.93 | 53.66 | 46.21 | 45.31 |
| sdram | 100 | 52.25 | 54.16 | 58.08 | 51.25 | 51.25 | 50.45 |
| eth_tx | 125 | 75.40 | 81.09 | 71.08 | 73.01 | 70.41 | 60.16 |
| eth_rx | 125 | 75.05 | 78.23 | 79.00 | 84.05 | 88.72 | 89.21 |
| adca word | 40 | 176.52 | 120.99 | 136.33 | 170.15 | 167.48 | 103.19 |
| adcb word | 40 | 77.75 | 64.44 | 69.13 | 103.19 | 101.25 | 103.19 |

These are nextpnr's estimates after timing-driven placement, before routing. nextpnr prints no path before routing, so the paths behind these figures are not known.

### Where routing fails

Router2's congestion maps (`--router2-heatmap`) of run E showed overuse over the upper two thirds of the die on span-2 and span-6 wires and on the input wires of the logic tiles, with no single net responsible. In run G without timing weights the overuse that remains sits in two places. The placement of seed 5 (from a `--no-route` run with the same seed and options) puts the coincidence unit into the top left corner, where the 32 x 32 age matrix of its slots and the oldest-slot selection that reads it (`emit_pick`) are all-to-all logic, and the SDRAM side of the buffer with the receive path of the Ethernet unit at the top centre next to the SDRAM pins:

```
top-left    coincidence 1,047 cells, channel processors 116
centre-top  buffer and sdram 2,169, ethernet 833, coincidence 280
```

## Utilisation per unit against the estimate

`make area` synthesizes the design with every unit kept as its own module (`flow/area.tcl`) and counts each unit's cells (`scripts/unit_area.py`), with a carry cell and a 16x4 LUT RAM counted as two LUTs. Commit 06cd5be, from the `make release` run of a clean clone of fcc5896 (the run stopped on the cluster slice and its reset copy, which `scripts/pnr.py` did not give a unit; they count with the coincidence unit now):

| Unit | LUTs | Estimate | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|
| ADC capture and alignment (2) | 2,938 | 2,400 | 2,220 | 0 | 0 | 0 | 0 |
| Channel pulse processor (16) | 26,564 | 28,800 | 29,876 | 48 | 32 | 80 | 80 |
| Timestamp merge | 4,763 | 3,500 | 3,909 | 0 | 16 | 0 | 0 |
| Neighbor coincidence | 5,401 | 4,000 | 3,243 | 0 | 4 | 0 | 8 |
| Spectrum banks and counters | 4,238 | 5,600 | 2,724 | 89 | 64 | 0 | 0 |
| SDRAM controller and buffer | 3,317 | 2,000 | 2,694 | 3 | 6 | 0 | 0 |
| Ethernet, UDP and register bridge | 3,511 | 3,500 | 5,401 | 2 | 8 | 0 | 0 |
| Pixel control, registers, ADC setup, clocks | 3,053 | 1,500 | 2,072 | 1 | 2 | 0 | 0 |
| Top-level glue | 9 | 0 | 159 | 0 | 0 | 0 | 0 |
| Total | 53,794 | 51,300 | 52,298 | 143 | 132 | 80 | 88 |

Against the table of commit c22feed (53,861 LUTs) the buffer fell by 235 LUTs with the narrow offset window, the register file by 71 LUTs with its decision stage (which added 249 flip-flops), the coincidence unit grew by 12 LUTs and 170 flip-flops with the register slice that now counts with it, and the channels grew by 217 LUTs, which was not traced to a change. nextpnr packs the design into more LUT positions than these LUTs because of carry-chain packing and route-through LUTs.

## Slack of every endpoint

nextpnr prints one path per clock, so `scripts/slack_report.py` reads a finished route (routed.json and report.json of the same run) and lists every endpoint of each clock with its slack, the worst paths cell by cell with their placement, and the failing endpoints grouped by unit. Its method and limits are in `--help`. The `detailed_net_timings` of the report turned out to hold the arrival at each register input rather than each net's delay, so the script computes the net delays itself from the routing and the Trellis pip classes, as nextpnr does.

It was run on the seed 1 route of the earlier netlist (`build/pnr/seed1_f_alt`) in 42 s with 1.7 GB of memory. Its worst path of every clock is the path that nextpnr reports, with the same delay:

| Clock | nextpnr ns | Here ns | Failing endpoints | Total negative slack ns |
|---|---|---|---|---|
| proc | 20.858 | 20.858 | 2,413 | -5,391.7 |
| eth_tx | 15.866 | 15.866 | 44 | -179.0 |
| sdram | 11.085 | 11.085 | 59 | -20.1 |
| eth_rx | 10.896 | 10.896 | 60 | -45.0 |
| adca word | 10.645 | 10.645 | 0 | 0 |
| adcb word | 11.003 | 11.003 | 0 | 0 |

The arrival at 125,806 of the 125,889 endpoints in `detailed_net_timings` agrees within 10 ps. The other 83 (flip-flops behind the multipliers of channel 11 and some block RAM address and data inputs) come out up to 0.416 ns later than in nextpnr, always on long routes across the die. The pip behind this was not found, and the difference is on the pessimistic side.

Two faults were planted in copies of the script and both runs ended with exit status 1. Halving the delay of one net on the proc path gave:

```
$glbnet$clk_proc  20.858  19.102  8.42%  DIFFERENT, ethernet.bridge.bus_addr_TRELLIS_FF_Q_5 -> registers.written[12]_TRELLIS_FF_Q.LSR
```

Dropping the D to F arc of the LUT stopped the script at the first path of the report that uses it. A netlist with one cell type changed and one with the routing of a net removed stopped it with `cell type TRELLIS_SLICE is not supported` and `net ... has no routing`. Registered multipliers, ALU54B and clock skew are not handled, and no hold analysis is made.

## Closing runs

These runs follow the cuts of the four worst paths of run H: the register file decodes a request in the cycle after `bus_req`, the stream sender decides on a registered copy of the read FIFO head, and every unit takes its domain reset from a local copy (`reset_copy`). Each netlist is named by the last commit that changed `rtl/`.

| Run | Netlist | Placement | What happened |
|---|---|---|---|
| I | 500464d | static, timing weights, `--no-route` | estimates after placement: proc 45.31, sdram 50.45, eth_tx 60.16, eth_rx 89.21 MHz; `report.json` is written but holds no critical path without a route. Routing the placed netlist in a second nextpnr process (`--no-place`) stops in the packer: `Assertion failure: bel != BelId() (ecp5/pack.cc:2558)`, so timing-driven placement cannot be paired with a route without timing weights |
| J | c2d20f2 (slot queue, spectrum counters in block RAM) | static, `flow/floorplan.py` with logic, RAM and multiplier cells in regions | all three seeds stayed in `Strict legalising 61637 cells...` for over 5 minutes and were stopped; without the floorplan the same netlist legalised at once. Router2 with timing weights on that placement fell from 55,757 overused wires to 33,588 in 12 iterations and levelled off; stopped |
| K | ca96b89 (decode stage, skid buffer, MDIO, replay timeout flag) | as J, with the packer's carry cells given the region of the cells around them | static placer again in strict legalisation (62,099 cells); HeAP: `Unable to find legal placement for cell 'adcb.train_TRELLIS_FF_Q_DI_LUT4_Z_1'`, and with the capture units out of the regions `... 'ethernet.receive.app_count_TRELLIS_FF_Q_13'` |
| L | ca96b89 | static, block RAMs and multipliers only in regions | legalised at once; router2 with timing weights came down to 14,883 overused wires after 20 iterations, against 24,811 (seed 2) and 33,588 (run J) without a floorplan |
| M | ca96b89 | static, no floorplan, no timing weights | router2 came down to about 1,000 overused wires after 100 iterations and stayed there |
| N | b3f27a6 (per-lane deskew, renamed reset copies) | static, block RAMs and multipliers in regions, timing weights, seeds 1 to 4 | seeds 1 and 4 spent several minutes in strict legalisation and then went on; router2 with timing weights reached 10,592 (seed 1, iteration 65), 15,506 (seed 2, 36), 11,062 (seed 3, 61) and 14,108 (seed 4, 49) overused wires, falling by a few hundred per iteration; seeds 2 and 4 were stopped |
| O | b3f27a6 | as N without timing weights, seeds 1 and 2 | router2 came down to about 700 to 1,200 overused wires after 230 to 270 iterations |

Estimates after placement, before routing (MHz):

| Run | proc | sdram | eth_tx | eth_rx | adca word | adcb word |
|---|---|---|---|---|---|---|
| J, no floorplan, seed 1 | 38.85 | 63.58 | 99.57 | 99.39 | 179.82 | 167.36 |
| L, seed 1 | 49.43 | 80.29 | 134.68 | 119.56 | 179.63 | 101.15 |
| M, seed 1 (no timing weights) | 55.19 | 71.09 | 109.95 | 129.23 | 134.63 | 131.80 |
| N, seed 1 | 43.01 | 72.04 | 115.38 | 108.85 | 68.73 | 67.76 |
| N, seed 2 | 45.95 | 84.67 | 126.82 | 115.06 | 66.46 | 70.25 |
| N, seed 3 | 47.29 | 86.02 | 124.83 | 118.44 | 61.79 | 70.53 |
| N, seed 4 | 47.71 | 86.13 | 128.12 | 122.96 | 68.47 | 65.82 |

The cuts moved eth_tx from about 60 MHz in run I to 115 to 135 MHz and eth_rx to 109 to 129 MHz before routing; proc stays between 39 and 55 MHz, and the word clocks fall to 62 to 71 MHz with the deskew trainer (target 40).

All routes without timing weights were stopped without converging:

| Run | Netlist | Iterations | Overused wires at the end | Lowest seen |
|---|---|---|---|---|
| M, seed 1 | ca96b89 | 817 | 609 | 447 |
| O, seed 1 | b3f27a6 | 514 | 629 | about 600 |
| O, seed 2 | b3f27a6 | 763 | 574 | 380 |
| P, seed 1 (c22feed, flash engine and lost-latch fix, block RAMs and multipliers in regions) | c22feed | 190 | 1,294 | 1,294 |
| P, seed 2 | c22feed | 101 | 2,606 | 2,281 |

nextpnr writes its report only when a route finishes, so none of these has routed timing, a hold check or a routed crossing check.

### Where the route stays congested

A run of the c22feed netlist with the options of run O on seed 2 and `--router2-heatmap` was stopped after 25 router iterations (3,804 overused wires). Of the overuse left at that iteration, 30% lies in the buffer's nets and 21% in the Ethernet unit's, and one block, the ring manager of the buffer (`buffer.ring.manager`, its 64-bit acknowledged and pending offsets and their compares), holds 1,520 of 7,708 overused wire uses. By place, two 16 x 12 tile blocks at columns 96 to 111 and rows 0 to 23, beside the SDRAM pins and bank 2, hold 2,971 of 7,633. The channels, the spectrum banks, the register file and the coincidence unit share the rest. The buffer and the Ethernet unit are therefore the place to make room next: their logic crowds into the corner between the SDRAM pins and bank 2, and the ring manager's 64-bit offset arithmetic is wide for its job.

### Attempts on timing

| Attempt | Change | Effect |
|---|---|---|
| 1 | the four worst paths of run H cut: request decode a cycle after `bus_req`, stream sender on a registered FIFO head, a local reset copy per unit | eth_tx estimate from 60 to 115-135 MHz, eth_rx from 89 to 109-129 MHz; proc unchanged (39-55 MHz) |
| 2 | routing room: slot queue in place of the 32 x 32 age matrix, spectrum counter sets and snapshot in block RAM (4,451 flip-flops fewer) | the coincidence unit alone places with 12 to 16% less wirelength; router2 with timing weights still levels off above 24,000 overused wires without a floorplan |
| 3 | floorplan of the block RAMs and multipliers | router2 with timing weights levels off at 10,500 to 15,500 overused wires; the logic regions that should have kept the channels compact stalled both placers |
| 4 | paths of the placement and of the first complete routes cut: register slice after the coincidence queue, capture status registered, channel pop from the merge's registers, coincidence load without the reset, register file decision stage, a taken flag per side of the cluster fork, registered gray decode in the FIFOs, older-slot mask from groups of four | routed proc from 47.94 MHz (run H) and 58.05 to 66.82 MHz (run R) to 62.06 to 67.22 MHz (run S); failing proc endpoints from 2,413 to 167; sdram from 90.21 to 95.47 to 108.00 MHz, met on two seeds |
| 5 | floorplans with fixed blocks: each channel's block RAMs and multipliers fixed in a box or around a centre of its own | estimates after placement up to 56 MHz for proc, but the routed proc figure of the thirds floorplan (58.05 MHz) stayed below the committed floorplan's; not adopted |
| 6 | routing: router1 without timing weights, and timing-driven placement routed in a second process | every route left to run finished in 14 to 62 minutes where router2 never did; the timing-driven placements of the committed floorplan are estimated lower than those without timing weights |

After attempts 1 to 3, what limited proc was the spread of each unit's logic over a 70% full device: on run H the 2,413 failing proc endpoints lay in the register file, the list packer, the spectrum unit, the coincidence unit and the ADC release logic, and nextpnr's placement spread each channel over half the die (channel 0 from column 4 to 70 in run I). The next steps are room for the buffer and the Ethernet unit at the top right (narrower ring offsets, or their logic spread over a larger region once the placers accept logic regions), a floorplan that keeps each channel compact, and the slack report of a finished route of the current netlist.


## Paths before routing

Since no route of the current netlists finishes, `scripts/slack_report.py --placed` reads the netlist that nextpnr writes after placement (`--no-route`) and gives every net nextpnr's own estimate before routing. Its figure for each clock came out 2 to 16% below nextpnr's estimate on every placement below, so it ranks paths rather than replacing nextpnr's numbers.

Run Q placed the netlist of commit 748b1fa (timing-driven static placement, `flow/floorplan.py`, `--no-route`). The worst proc paths were:

```
-10.034 ns  buffer.packer.queue_last.CE        <- coinc.out_read (coincidence queue read straight into the packer)
 -8.515 ns  registers.<status decode>.M        <- adca.monitor.present (capture status into the refusal decode)
 -7.331 ns  coinc.expired[23].DI               <- coinc_reset.rst_out (reset through the load into the slot expiry)
 -4.479 ns  channels[15]...fine_rem.CE         <- channels[15]...derand.popped (one channel spread over rows 27 to 86)
 -3.977 ns  pixel.requests ... WRE             <- adca.release_unit.lanes_valid
```

Most of these paths are long because each unit is spread over the die: the coincidence unit from column 4 to 103, channel 15 over 60 rows. The first two were cut in commit 82210d6 (a register slice between the coincidence queue and its consumers, the capture status registered in the register file), the third and a channel pop that went to the merge and back in one cycle in commit 4f6134e.

| Run | Netlist | Floorplan | proc | sdram | eth_tx | eth_rx |
|---|---|---|---|---|---|---|
| Q seed 1 | 748b1fa | block RAMs and multipliers of two channel halves, buffer and Ethernet in regions (committed) | 48.63 | 71.53 | 108.98 | 98.35 |
| Q seed 2 | 748b1fa | as above | 45.66 | 73.25 | 109.72 | 129.03 |
| Q, channel boxes | 748b1fa | every cell of each channel in a box of its own, static placer | stopped after 20 minutes in `Strict legalising 64856 cells` | | | |
| Q, channel boxes | 748b1fa | as above, `--placer heap --placer-heap-cell-placement-timeout 0` | stopped after 30 minutes in the first analytic iteration | | | |
| Q anchor seed 1 | 748b1fa | block RAMs and multipliers of each channel and its spectrum banks fixed in a box per channel, boxes over rows 20 to 94 of the whole width | 44.56 | 59.19 | 105.49 | 105.49 |
| Q anchor seed 2 | 748b1fa | as above | 50.24 | 94.05 | 99.57 | 101.91 |
| Q thirds seed 1 | 748b1fa | those blocks fixed nearest a centre per channel, channels 0 to 7 in the left third and 8 to 15 in the right third | 55.23 | 62.11 | 101.51 | 117.41 |
| Q thirds seed 2 | 748b1fa | as above | 56.18 | 67.86 | 87.19 | 117.73 |

nextpnr's estimates after placement, MHz. In the parts of nextpnr's `placer_static.cc` that were read (the cell set-up, the density and wirelength terms and the legaliser), region constraints are tested only when the placer legalises, by a random search around the position that the analytic solver chose. A cell whose solved position lies outside its region is searched for with a slowly growing radius, which is why every floorplan with logic in regions stalled in `Strict legalising`. Fixing block RAMs and multipliers to sites (a `BEL` attribute) works instead, because the solver treats fixed cells as anchors and pulls their logic towards them. With the channel boxes over the whole width the other units were pressed into the top 20 rows and their paths grew; with the channels in the outer thirds the middle third is left to the merge, the coincidence unit, the spectrum control and the register file, and proc rose to 55 to 56 MHz.

On the thirds placement the worst proc paths were in the spectrum unit (1,095 failing endpoints, worst -6.2 ns: its shared control reaching the per-channel bank RAMs and their read data coming back through one multiplexer), the buffer's list packer (-5.6 ns, the coincidence queue read cut since), the coincidence unit (-4.7 ns), the register file (-5.0 ns, its status decode in one cycle) and the channels' pop through the merge (-8.2 ns, cut since).

## Routes of the current netlists

A placed netlist written with `--no-route` can be routed by a second nextpnr process with `--no-pack --no-place` (the earlier attempt with `--no-place` alone packed the netlist again and stopped in the packer). `scripts/pnr.py --separate` does this, so timing-driven placement can be routed without timing weights. Router1 without timing weights finished every route that was left to run; router2 without timing weights came down to about 1,000 overused wires and was stopped each time.

Run R routed the netlist of commit 4f6134e (register slice after the coincidence queue, capture status registered, channel pop from the merge's registers, coincidence load without the reset), placement without timing weights:

| Run | Floorplan | Router | proc | sdram | eth_tx | eth_rx | adca word | adcb word | Router time |
|---|---|---|---|---|---|---|---|---|---|
| R seed 1 | committed | router1 | 66.17 | 76.15 | 119.06 | 159.06 | 50.54 | 53.94 | 1,133 s |
| R seed 2 | committed | router1 | 66.82 | 88.22 | 117.51 | 156.72 | 52.18 | 51.65 | 1,326 s |
| R thirds seed 1 | channel blocks fixed in the outer thirds | router1 | 58.05 | 86.10 | 119.08 | 123.64 | 50.44 | 46.24 | 1,086 s |
| R seeds 1, 2, thirds | as above | router2, alternative weights | stopped at 986 to 1,676 overused wires after 81 to 157 iterations | | | | | | |

Routed maximum frequencies in MHz against 80 (proc), 100 (sdram), 125 (eth_tx, eth_rx) and 40 (word clocks). nextpnr printed no hold violation on any of the three. The routed proc figure is well above the estimate after placement (53.7 and 55.0 MHz on the same placements).

`scripts/slack_report.py` on R seed 1 (its worst path of every clock equal to nextpnr's) lists 328 failing proc endpoints with a total negative slack of -338 ns, against 2,413 and -5,392 ns on run H:

| Clock | Block | Failing endpoints | Worst ns | Path |
|---|---|---|---|---|
| proc | buffer.packer | 242 | -2.613 | cluster register -> spectra's data-dependent ready -> fork -> packer's decision -> gap count |
| proc | registers, registers.management | 49 | -1.873 | request decode through the refusal into the MDIO and read registers |
| proc | spectra | 33 | -0.336 | |
| proc | coinc | 2 | -1.077 | older-slot mask built as a chain along 32 slots |
| sdram | buffer.ring | 10 | -3.132 | read FIFO pointer, gray decode chain, read room |
| eth_tx | ethernet.stream | 5 | -0.399 | stream slice -> settling -> take -> packet buffer address |

The channels, the merge, the capture units and the receive path meet on this route. Each path in the table was cut for the next netlist: the fork gives each side a taken flag, the register file decides in one cycle and acts in the next, the older-slot mask is built from groups of four, and each FIFO side decodes the gray pointer into a register (commits 591a34f to 06cd5be).

`scripts/check_crossings.py` on the seed 1 route of run R first failed on crossings that `flow/crossings.tsv` lacked (timeout resends, the replay timeout flag, lane status, the capture units' lane-setting reset, PLL0 lock) and on two rows whose cells had been renamed. With the rows added to the table and the clock and reset plan, and the checker matching a repeated endpoint against every launching clock, every crossing of that route is within its bound (1,380 endpoints, 74 rows).

Run S routed the netlist of commit 06cd5be (the cuts above) from a clean clone of commit fcc5896 with `make release`, whose first step places and routes the committed seed and three others side by side (`scripts/pnr.py`, committed floorplan, router1 without timing weights). Synthesis of the clean clone gave the same netlist byte for byte as a synthesis of the working tree. A second `make release` on a clean clone of 288dda9 synthesized the same netlist again and reproduced every figure of the table below, seed by seed, with every crossing within its bound.

| Seed | proc | sdram | eth_tx | eth_rx | adca word | adcb word | Failing proc endpoints | Crossings | Router time |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 62.06 | 97.96 | 102.55 | 133.87 | 54.14 | 53.28 | | all within bound | 1,157 s |
| 2 | 65.55 | 102.36 | 117.92 | 152.39 | 53.99 | 56.62 | | all within bound | 867 s |
| 3 | 67.22 | 108.00 | 107.94 | 153.87 | 54.35 | 51.89 | 167, -146.7 ns | all within bound | 1,026 s |
| 4 | 62.84 | 95.47 | 121.91 | 131.23 | 54.02 | 54.88 | | all within bound | 966 s |

Routed maximum frequencies in MHz. No seed meets every clock: proc misses 80 MHz on all four, eth_tx misses 125 MHz on all four, sdram meets 100 MHz on seeds 2 and 3 and eth_rx on all four. nextpnr printed no hold violation on any seed. Each route uses 59,348 of 83,640 LUT positions (71%), 51,845 flip-flops, 143 of 208 block RAMs and 80 of 156 multipliers.

On seed 3 the slack report lists what limits proc and eth_tx now:

| Clock | Block | Failing endpoints | Worst ns | Path |
|---|---|---|---|---|
| proc | buffer.packer | 58 | -2.376 | cluster register -> item decode -> time compare -> space compare -> drop and gap counters, ten LUT levels inside the packer |
| proc | spectra | 96 | -1.738 | cluster register -> merge-advance compare -> marker decision -> lost-set handling -> pending queue |
| proc | coinc | 8 | -0.990 | the older-slot mask: synthesis turned the grouped form back into a chain along the 32 slots |
| proc | buffer.write_fifo, buffer.writer | 5 | -0.379 | |
| eth_tx | ethernet.stream_slice, ethernet.transmit | 12 | -1.264 | stream slice pop through the sender's settling decision |

The picture of run S's seed 1 was replaced by that of the closing route (below); it was drawn the same way: channel processors green, merge yellow, coincidence blue, spectra orange, buffer and SDRAM purple, Ethernet cyan, pixel control and registers magenta, ADC capture red. The channels fill the lower two thirds with the merge between them, and the coincidence unit, the buffer, the spectrum control and the Ethernet unit share the top third beside the SDRAM and RGMII pins.

Two further seeds of the same netlist were placed with timing weights and routed in a second process (`scripts/pnr.py --separate`, seeds 1 and 2). nextpnr estimated proc at 38.98 and 52.92 MHz and sdram at 56.70 and 66.63 MHz after that placement, below the estimates of the placements without timing weights (53.80 to 57.53 and 79.68 to 89.26 MHz), and router1 still had 105,845 and 66,350 arcs to route after 2,427 and 2,776 s with the machine loaded by other runs; both were stopped. On the thirds floorplan of commit 748b1fa the same flow had finished in 3,718 s with proc at 66.64 MHz and sdram at 95.42 MHz.

The image and the flash layout were packed from seed 1 with `make flash-image ALLOW_TIMING_MISS=1` in 57 s: `dpp_top_timing_missed.bit` of 2,259,199 bytes with USERCODE 0x00010000, both slots of the 64 Mbit flash read back with their boot addresses (`runs/image/README.md`).

## Closing the proc clock

The runs below route each netlist on the committed floorplan with `scripts/pnr.py` (static placement and router1, both without timing weights, seeds side by side). Each netlist is named by its commit.

Run T routed commit d552521: the netlist of run S with the list packer's input and decode stages ahead of its decision and the spectrum unit's registered bank controls and read data.

| Seed | proc | sdram | eth_tx | eth_rx | adca word | adcb word | Router time |
|---|---|---|---|---|---|---|---|
| 1 | 64.75 | 90.12 | 119.08 | 147.04 | 48.80 | 46.58 | 2,398 s |
| 2 | 70.53 | 83.80 | 132.01 | 134.35 | 47.91 | 48.09 | 2,025 s |
| 3 | 69.13 | 84.92 | 126.95 | 141.88 | 51.63 | 49.68 | 1,431 s |
| 4 | 66.60 | 83.75 | 131.77 | 140.51 | 47.21 | 49.10 | 2,457 s |

The list packer left the failing paths. What limited proc on every seed was the spectrum unit's marker decision: cluster slice, marker decode, `in_ready`, take, lost-set check and the pending queue's enables (-1.8 to -2.9 ns), with `in_ready` also running back through the fork into the cluster slice, and the coincidence unit's older-slot masks (-1.4 to -2.5 ns). sdram lost 10 to 16 MHz against run S on the ring manager's restart flag and host decision (`restart_waiting` -> `idle_us`, -1.1 to -1.9 ns).

A route of the placement of T seed 1 with timing weights (router1 in a second process) first ran against nextpnr's default of 12 MHz on every global clock, because the lpf's frequency constraints name the clock nets as they are before packing. With the targets of the placement log applied by `flow/route_clocks.py` it gave proc 64.39, sdram 86.49, eth_tx 121.77 and eth_rx 126.17 MHz in 2,110 s, against 64.75, 90.12, 119.08 and 147.04 MHz without timing weights on the same placement, so routing without timing weights stays.

Run U routed commit 3238541. Its changes over run T: the marker's compare against the merge window registered a cycle ahead, the older-slot masks formed from the encoded queue position, the spectrum unit behind a register slice of its own with its set queue moving on the registered take, a copy of the sample strobe beside each capture unit, the ring manager's host decision and restart flag registered (the formal check of `ring_window` now proves the registered decision against the 64-bit compares), record words through a register ahead of the write FIFO, and local reset copies in the transmitter.

| Seed | proc | sdram | eth_tx | eth_rx | adca word | adcb word | Crossings | Router time |
|---|---|---|---|---|---|---|---|---|
| 1 | 72.73 | 85.65 | 93.68 | 137.21 | 49.97 | 53.04 | ADC B word clock toggle 3.13 ns against 3.0 | 2,171 s |
| 2 | 75.35 | 109.81 | 130.26 | 139.45 | 52.25 | 48.38 | all within bound | 1,767 s |
| 3 | 80.90 | 96.96 | 101.08 | 136.84 | 51.79 | 55.14 | all within bound | 1,547 s |
| 4 | 77.38 | 100.22 | 148.21 | 151.93 | 53.32 | 51.16 | all within bound | 1,350 s |

proc met 80 MHz for the first time (seed 3), eth_tx and sdram met on seeds 2 and 4, and nextpnr printed no hold violation on any seed. No seed met every clock. The crossing check first stopped on all four seeds on six eth_rx to proc nets without a bound (`ethernet.command_count` into `ethernet.bridge.saved_count`, bundled data of the register command); the row of the register command now includes it. The paths that missed:

| Seed | Clock | Worst ns | Path |
|---|---|---|---|
| 1 | eth_tx | -2.675 | stream slice -> epoch lookup -> take -> packet buffer byte enables |
| 1 | sdram | -1.675 | three-way minimum of the burst lengths into `write_length` |
| 1 | proc | -1.250 | neighbor table row into its LUT RAM write data |
| 2 | proc | -0.772 | `table_ready` -> load -> item cell -> hit lookup |
| 3 | eth_tx | -1.893 | stream slice -> epoch lookup -> take -> slice flags |
| 3 | sdram | -0.314 | three-way minimum into `write_length` |
| 4 | proc | -0.423 | channel 0 trigger -> allocate -> fine-time divider enable |

Each of these except the channel's fine-time divider and the stream slice's flags was cut for run V: both lookups of the coincidence unit are made and the load selects between them, the neighbor table is written from a register, the burst length takes three side-by-side compares, and the packet buffer is written a cycle after the take.

Run V routed commit 21bd257 (the RTL of 83a990f), eight seeds side by side. Its changes over run U are those listed above, with the channel counters a cycle after the decision and the channel's empty-store test formed from the pointers alone.

| Seed | proc | sdram | eth_tx | eth_rx | adca word | adcb word |
|---|---|---|---|---|---|---|
| 1 | 77.48 | 93.98 | 84.00 | 132.70 | 49.21 | 52.49 |
| 2 | 82.96 | 111.23 | 109.37 | 133.80 | 50.01 | 43.21 |
| 3 | 81.31 | 109.08 | 136.43 | 154.97 | 47.60 | 57.80 |
| 4 | 81.80 | 120.63 | 127.23 | 140.63 | 45.23 | 51.70 |
| 5 | 77.34 | 100.26 | 95.93 | 129.22 | 44.44 | 52.83 |
| 6 | 77.86 | 104.57 | 84.49 | 137.14 | 47.97 | 50.78 |
| 7 | 81.47 | 97.76 | 117.76 | 133.17 | 48.83 | 54.14 |
| 8 | 78.49 | 86.78 | 109.25 | 130.84 | 48.72 | 50.09 |

Seeds 3 and 4 meet every clock; nextpnr printed no hold violation on any of the eight, and every crossing was within its bound on all eight with the crossing table of commit 83a990f. Seed 3 has the most margin on eth_tx (136.43 against 125 MHz) and sdram, so it became the committed seed (`flow/seed`), and `make seeds` routes seeds 1, 2 and 4 beside it. What misses on the other seeds: eth_tx on the stream slice's flags after the epoch lookup and take (seeds 1, 2, 5, 6, 7, 8), proc on the channel's trigger into the fine-time divider's enable (seeds 1, 5, 6, 8) and sdram on the write path of the controller (seeds 1, 8). The log files of run V were lost with the machine that made them; the figures above were read from them before, and the release run below routes the same netlist again.

## Closing route: release run of 1f12952

`make release` ran on a fresh clone of commit 1f12952 (RTL of 21bd257, the netlist of run V) on a new machine whose build cache was empty, with four checks side by side: 6 passed, 0 failed in 88 min 35 s. Synthesis gave the same netlist as run V, and the four seeds gave run V's figures to the last digit:

| Seed | proc | sdram | eth_tx | eth_rx | adca word | adcb word | Hold | Crossings | nextpnr |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 81.31 | 109.08 | 136.43 | 154.97 | 47.60 | 57.80 | 0 | all within bound | exit 0 |
| 1 | 77.48 | 93.98 | 84.00 | 132.70 | 49.21 | 52.49 | 0 | all within bound | exit 1 |
| 2 | 82.96 | 111.23 | 109.37 | 133.80 | 50.01 | 43.21 | 0 | all within bound | exit 1 |
| 4 | 81.80 | 120.63 | 127.23 | 140.63 | 45.23 | 51.70 | 0 | all within bound | exit 0 |

The stage ended with `committed seed 3: met; other seeds met: 1 of 3`. Targets are proc 80, sdram 100, eth_tx and eth_rx 125 and both word clocks 40 MHz; sdram_shift drives only the read capture registers, whose timing is the SDRAM budget of the interface description. The 140 MHz edge clocks reach only the `IDDR71B` gearing in the I/O cells, so nextpnr reports no register path for them (as in the capture unit's own runs), and their timing is the ADC budget. The crossing check read 1,380 endpoints against the 74 rows of `flow/crossings.tsv` on each seed. Excerpt of the committed seed's summary:

```
seed 3: nextpnr exit 0
clock                              achieved   target
$glbnet$adca.word_clk                 47.60    40.00  met
$glbnet$adcb.word_clk                 57.80    40.00  met
$glbnet$clk_eth_tx                   136.43   125.00  met
$glbnet$clk_proc                      81.31    80.00  met
$glbnet$clk_sdram                    109.08   100.00  met
clk_eth_rx                           154.97   125.00  met
hold violations: 0
TRELLIS_COMB     60191 /   83640
TRELLIS_FF       54990 /   83640
DP16KD             143 /     208
MULT18X18D          80 /     156
1380 crossing net endpoints, 74 rows
every crossing within its bound
```

Cells per unit in the committed seed's routed netlist (LUT positions include the route-through LUTs that nextpnr adds):

| Unit | LUT | FF | EBR | MULT |
|---|---|---|---|---|
| adc capture | 3,958 | 2,223 | 0 | 0 |
| buffer and sdram | 3,436 | 2,804 | 3 | 0 |
| channel processors | 30,848 | 29,876 | 48 | 80 |
| coincidence | 7,190 | 3,279 | 0 | 0 |
| ethernet | 4,288 | 5,399 | 2 | 0 |
| merge | 4,753 | 3,839 | 0 | 0 |
| pixel control and registers | 3,526 | 2,004 | 1 | 0 |
| spectra | 4,246 | 5,419 | 89 | 0 |
| other | 6 | 147 | 0 | 0 |

The other checks of the same release run: the per-unit table of `make area` (54,706 LUTs, 55,485 flip-flops, 143 EBRs and 80 multipliers, in the README), the long top-level set (52 passed, 0 failed), line coverage (95.6%, 3,568 of 3,733 coverable lines of `rtl/`), the netlist smoke test (13 passed) and the Murphi models (every configuration as required). The image and flash layout were packed from seed 3 without an override (`runs/image/README.md`).

`placement_release_seed3.png` is drawn by `scripts/pnr.py` from the routed netlist of seed 3, in the colours given above for run S. The channels fill the lower two thirds with the merge (yellow) between the two halves, the ADC capture units (red) sit at the left and right edges by banks 6 and 3, and the top third holds the coincidence unit (blue) at the left, the spectrum control (orange) across the middle, the buffer (purple) under the SDRAM pins and the Ethernet unit (cyan) at the right by bank 2.

## After the closing route

The buffer bench now watches the read FIFO between sdram and eth_tx. The ring manager reserved room for its reads up to the FIFO's full depth of 512 words, and the sdram side reads a full FIFO as a transmitter held in reset and rewinds when it empties. With the watch added, four cases of the bench (`full_list`, `full_mapping`, `stall`, `stall_full`) show the reservation reaching 511 words; a drain that stops at an even level fills the FIFO exactly and is taken for an eth_tx reset. A reservation two words below the depth passes all 18 cases and the two long stall cases. That netlist, routed on seeds 2 to 7 (seeds 1 and 8 were stopped unfinished), missed eth_tx on every seed (89.90, 96.88, 109.12, 96.33, 102.90 and 107.53 MHz) on the path from the stream slice's head through the sender's settling decision and take back into the slice's flags: the slice sat by the read FIFO at column 73 and the sender at columns 106 to 110, about 3 ns of wire each way.

A second attempt added a second register slice beside the sender, so that the first stays by the FIFO and the sender's take runs back only into the flags of the second, whose ready towards the first is a register (bench of the Ethernet unit 14 passed, top-level set 40 passed). Routed on eight seeds (neither change is on main):

| Seed | proc | sdram | eth_tx | eth_rx | adca word | adcb word |
|---|---|---|---|---|---|---|
| 1 | 75.18 | 112.30 | 124.66 | 143.20 | 49.70 | 53.43 |
| 2 | 77.24 | 111.31 | 113.49 | 137.14 | 47.57 | 50.94 |
| 3 | 80.99 | 110.72 | 114.35 | 147.97 | 48.48 | 54.28 |
| 4 | 77.73 | 110.78 | 101.06 | 143.66 | 50.60 | 52.82 |
| 5 | 86.93 | 113.95 | 110.63 | 134.99 | 49.39 | 51.21 |
| 6 | 78.70 | 111.15 | 101.81 | 139.20 | 49.34 | 53.42 |
| 7 | 75.33 | 102.92 | 93.14 | 110.67 | 50.63 | 55.60 |
| 8 | 80.25 | 97.13 | 110.72 | 113.96 | 49.66 | 55.93 |

No seed closes eth_tx (best 124.66 MHz on seed 1, where proc misses), and proc misses on five seeds; sdram meets on seven. No seed printed a hold violation. The crossing check failed on three seeds: the ADC word clocks' toggle into proc on seeds 2 and 3 (3.71 and 3.75 ns against 3.0 ns, `adcb.write_count[0]` and `adca.write_count[0]`) and the SDRAM read capture's retiming on seed 8 (5.62 ns against 5.00 ns, `capture[25]` to `retimed`). nextpnr cannot be given these bounds, so they hold on a route only as the placement falls, like the clocks. On seed 3 only four eth_tx endpoints fail (-0.745 ns worst), all in the second slice: its read slot (106,15) drives the sender's settling decision, which placement spreads over columns 105 to 122, and the take returns into the slice's flags. The decision itself (epoch compare of the head word, announcement, settling and slot-full) is what remains to be registered ahead of the take; that change was not made. The committed netlist therefore keeps the full-depth reservation and one slice (README, known issues).


## Margin for the upgrade: channel, SDRAM controller and crossing bounds

Release 1.0 met every clock on two seeds of eight, so the 2.0 work first cuts the proc and sdram paths of known issue 1, derives the two crossing bounds that routes had exceeded, and removes the SDRAM bus overlap after a read (known issue 6).

### What the 1.0 routes show

`scripts/slack_report.py` was run on the routed netlist of seed 1 of the release run (`make release` of 1f12952, the netlist of run V). At 80 MHz proc has one failing endpoint there, and it is in the spectrum unit, not in a channel (`spectra_slice.pop`, -0.406 ns). With proc set to 92 MHz (`--clock '$glbnet$clk_proc=92'`) the channel's fine-time divider appears with two endpoints of channel 0 (`fine_rem` clock enables, 10.967 ns from `filters.out_since` through the settling, trigger and allocation terms), which is 1.53 ns of slack at 80 MHz. The channel path of known issue 1 is therefore taken from run U seed 4 (-0.423 ns) and from the figures of run V, whose logs were lost, and was not seen on a route that exists. sdram misses on the write take:

```
    1  slack   -0.640 ns  data  10.640 ns  buffer.write_fifo.storage.memory.0.0.CEB
           0.395  Q          buffer.ring.ctrl.burst_write_TRELLIS_FF_Q (74,28)
           3.996  D->F       buffer.ring.ctrl.burst_write_LUT4_D (100,4)
           5.169  D->F       buffer.ring.manager.high_half_LUT4_C_1 (102,8)
           6.126  D->F       buffer.ring.manager.wr_hole_LUT4_C_1 (96,6)
           7.448  C->F       buffer.write_fifo.fetch_LUT4_Z (89,5)
          10.640  CEB        buffer.write_fifo.storage.memory.0.0 (62,22)
```

The same endpoint is the only sdram miss of seed 8 of the netlist with the second stream slice (After the closing route, -0.296 ns). At 92 MHz the next proc paths of seed 1 after the spectrum unit are the ring writer's free space (`record_room`, `space`, 11.59 ns from `size_log2` through the shift of the ring size and the subtraction) and the list packer.

### Changes

| Path | Change | Ports |
|---|---|---|
| trigger into the fine-time divider (channel) | the divider operands, the slot and the coarse time of the first record write load at every decision outside the three busy cycles of the divider, so neither the trigger nor the store-full test reaches their 99 enables; triggers are at least two samples apart, and an assertion stops the simulation if an allocation falls inside the busy cycles | unchanged |
| write take (sdram) | `wr_take` is a register loaded from the next-state terms of the access state, which takes two LUT levels off the path into the ring manager and the write FIFO read enable; an assertion compares it with the access state in every cycle | unchanged |
| free space (proc) | the ring writer registers the ring capacity when the ring size loads, in place of shifting the size in every cycle | unchanged |
| bus turnaround (sdram) | one cycle more after every read burst, derived in the SDRAM budget of the interface description | timing only |

The bounds of the word clock toggle (3.0 ns) and of the SDRAM read retiming (5.0 ns) were round figures. Both are now derived in the clock and reset plan from the design's own margins and set to 5.7 ns (`flow/crossings.tsv`). The toggle bound follows from the quarter-sample resolution of the phase measurement and the capture of the Gray pointer two quarters after the reported edge, and the retiming bound from the 6.25 ns between the capture edge and the falling sdram edge. The failing arrivals seen so far (3.71 and 3.75 ns, 5.62 ns) are inside the new bounds.

### Tests

| Check | Result |
|---|---|
| `make unit-channel` | 63 passed, 0 failed (bit for bit against the model) |
| `make unit-buffer` | 18 passed, 0 failed, with the contention check |
| `make lint` | no warning (with the register file's reset of the diagonal bit, see below) |
| buffer bench on the 1.0 controller with the new SDRAM model | `list_basic` and `full_list` stop: `the controller drives the bus 0.83 ns before the SDRAM releases it` |
| SDRAM model bench | drivers four cycles after a READ: one violation; five cycles: none |
| channel assertion | with consecutive triggers forced (`s3_prev_below` and `armed_now` held high), the bench stops with `allocation while the fine-time divider is busy` |
| write take assertion | with the burst-length term of the take dropped, `list_basic` stops with `registered write take differs from the access state` |

### Out of context

`runs/channel/timing.sh` (target 107 MHz) and `runs/buffer/ooc_timing.sh` (ring manager and controller, target 133 MHz), three seeds each, on the RTL of 384d0f5 and on the RTL with the changes above:

| Unit | Seed 1 before | after | Seed 2 before | after | Seed 3 before | after |
|---|---|---|---|---|---|---|
| channel (MHz) | 122.87 | 122.14 | 123.14 | 128.01 | 125.99 | 127.55 |
| sdram side of the buffer (MHz) | 178.13 | 164.12 | 177.87 | 164.83 | 176.46 | 175.53 |

Both units stay above a third over their clock on every seed. Out of context the channel is compact, and its worst path was never the divider (seed 1: pile-up flags into `waiting`). The sdram side lost 12 MHz on seeds 1 and 2: before, its worst path was the controller's `wait_count` into `state`, and after it is the ring manager's host decision into the enables of the 64-bit read offset (`phase` to `read`, 1.31 ns logic and 4.4 to 4.8 ns routing), which the controller change does not touch. The write FIFO is outside this recipe, so the path of the full design into its read enable is timed only at full size.

### Full size, run W

Run W routed the netlist of commit 2f692e0 (the channel, controller and ring writer changes) with `scripts/pnr.py --seed 3 --extra-seeds 1 2 4`, the committed floorplan, static placement and router1 without timing weights, four seeds side by side. The base of this work, 384d0f5, does not elaborate, because the register file's reset value of the coincidence settings lacks the diagonal bit of the 2.0 package. The netlist was therefore synthesized with that one line set to `diagonal: 1'b0` and its lint waiver, which are not committed here. Each route took 75 to 80 minutes on a loaded machine.

| Seed | proc | sdram | eth_tx | eth_rx | adca word | adcb word | Hold | Crossings |
|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 79.70 | 104.10 | 121.48 | 125.17 | 50.52 | 49.74 | 0 | all within bound |
| 1 | 84.00 | 119.96 | 124.35 | 156.84 | 50.18 | 51.13 | 0 | all within bound |
| 2 | 80.77 | 98.09 | 72.71 | 141.56 | 50.14 | 55.57 | 0 | all within bound |
| 4 | 81.61 | 101.14 | 100.18 | 151.47 | 49.78 | 49.07 | 0 | all within bound |

Against the same seeds of run V (release run of 1f12952):

| Seed | proc before | after | sdram before | after | eth_tx before | after |
|---|---|---|---|---|---|---|
| 3 | 81.31 | 79.70 | 109.08 | 104.10 | 136.43 | 121.48 |
| 1 | 77.48 | 84.00 | 93.98 | 119.96 | 84.00 | 124.35 |
| 2 | 82.96 | 80.77 | 111.23 | 98.09 | 109.37 | 72.71 |
| 4 | 81.80 | 81.61 | 120.63 | 101.14 | 127.23 | 100.18 |

No seed meets every clock. eth_tx misses on all four, on the stream slice as before (seed 1: `stream_slice.pop` into its own flags), which this work does not touch. proc meets on seeds 1, 2 and 4 and misses on the committed seed by 47 ps; sdram meets on seeds 1, 3 and 4. The stage ended with `committed seed 3: MISSED; other seeds met: 0 of 3`. Each route places 60,244 of 83,640 LUT positions (seed 1). Neither the channel's divider nor the write take appears among the failing endpoints of any seed, and with proc set to 92 MHz the only channel endpoints of seeds 1, 2 and 4 are the fast filter sum of channels 1 and 8 (seed 4) and a derandomizer RAM input of channel 9 (seed 2). The misses:

| Seed | Clock | Worst ns | Path |
|---|---|---|---|
| 3 | proc | -0.047 | ring writer: held record header, its room test, the GAP and take decision, `fifo_write` and the `accepted` count |
| 2 | sdram | -0.195 | read FIFO: the Gray to binary decode of the synchronized read pointer, eight LUTs in a chain |

```
    1  slack   -0.047 ns  data  12.547 ns  buffer.writer.accepted_TRELLIS_FF_Q_5.DI
           0.395  Q          buffer.writer.held_word_TRELLIS_FF_Q_9 (64,8)
           4.884  D->F       buffer.writer.held_last_..._CCU2C_COUT_S0_LUT4_Z (72,3)
           9.669  D->F       buffer.write_fifo.storage.wr_en_LUT4_Z (75,2)
          12.547  DI         buffer.writer.accepted_TRELLIS_FF_Q_5 (84,5)
```

The crossing check read 1,380 endpoints against 74 rows on every seed. The word clock toggles arrived in 1.18 to 2.47 ns and the read retiming in 1.69 to 3.01 ns, so these routes would also have met the old bounds. The check was seen to fail on the seed 1 route with those three bounds set to 1.5 ns (`ADC A word clock toggle, both proc edges 2.06 ns over its bound 1.50 ns`, exit status 1).

After run W the ring writer's room test was cut further (commit 347b22b): the length of a held header is rounded up to words when the word is taken, so the test is one 23-bit compare against the room instead of a 32-bit zero test and compare. The buffer bench passes with it. That netlist has not been routed. The read FIFO's pointer decode is in the common FIFO cell and was left alone.

### Not done or not checked

- The netlist after the last ring writer change was not placed or routed, and no seed of run W meets every clock, so closure is not shown.
- The top-level cases `list_sum` (7 passed) and `ring_wrap` (17 passed) pass. `mapping` fails on its first record word (record version 2 and eight counter words from the 2.0 package against version 1 and four from the model) and fails in the same way on 384d0f5, so it waits for the 2.0 model.
- The netlist bench ties the SDRAM model's `dq_oe` low, so contention is checked only in the RTL benches.
- The channel path of known issue 1 was not found on the release route of seed 1, and the logs of the seeds that showed it are lost, so the cut could not be checked against the route that failed.

## Release 2.0: first routes of the shipping netlist (run X)

The netlist of f8ee26f (every unit of 2.0 merged) was placed and routed by `make seeds` on seeds 1 to 8 side by side, with the pins, clock module and floorplan of 1.0 (`git diff 1f12952 -- constraints/ rtl/top/dpp_clocks.sv flow/floorplan.py` is empty) and the options of 1.0. Each route took about 70 to 80 minutes on a machine shared with CI and the long top-level runs. The crossing check found one crossing without a row, the `RX_DROPS` pulse from eth_rx into proc; its row was added (ccf05d0) and every route was summarised again with `--summarise-only`, after which every crossing of every finished seed lies within its bound.

| Seed | proc | sdram | eth_tx | eth_rx | ADC A word | ADC B word | hold | crossings |
|---|---|---|---|---|---|---|---|---|
| 3 (committed before this run) | 78.39 | 109.64 | 119.56 | 135.26 | 38.50 | 34.80 | 0 | within |
| 1 | 80.76 | 84.70 | 142.19 | 134.05 | 41.45 | 39.35 | 0 | within |
| 2 | 80.78 | 109.97 | 129.87 | 146.05 | 38.21 | 37.31 | 0 | within |
| 4 | 83.67 | 88.68 | 110.07 | 128.80 | 38.54 | 40.22 | 0 | within |
| 6 (committed after it) | 82.05 | 106.64 | 143.99 | 125.61 | 42.69 | 41.13 | 0 | within, every clock met |
| 7 | 80.75 | 91.67 | 119.32 | 127.19 | 37.07 | 41.91 | 0 | within |
| 8 | 77.36 | 97.27 | 130.60 | 121.88 | 36.25 | 37.02 | 0 | within |
| 5 | 82.38 | 95.02 | 135.76 | 134.66 | 37.37 | 35.49 | 0 | within |

Targets: proc 80, sdram 100, eth_tx and eth_rx 125, word clocks 40 MHz. Seed 6 meets every clock with no hold violation and every crossing within its bound; the committed seed and the others miss. Its placement picture was later replaced by that of the route packed from the release run of 26df949.

The word clocks, which had 7.6 to 17.8 MHz of margin in 1.0, now miss on seven seeds. Their worst paths run from the trainer's frame and reference taps into every data lane's delay step (`adca.trainer.frame_tap -> lane_tap[1]`, 24 to 28 ns against 25 ns), the arithmetic that moves every data lane by the frame clock's shift after a retrain, done in one word-clock cycle. It is not time-critical and can be spread over several cycles. The sdram misses end in the ring manager's enables and resets driven from the replay crossing's pending flag (`buffer.replay_crossing.pending -> buffer.ring.manager.replay_load`, `gap_count`, `restart_waiting`), which the rewind spacing and the new reservation added, and on seed 3 in the controller's wait count into the address pins. eth_tx misses from a local reset copy into the set and reset inputs of `frame_done` and `echo_pending` (`ethernet.transmit.sequence_reset -> frame_done.LSR`). proc misses on seeds 3 and 8 by 1.6 and 2.6 MHz.

Next: the lane shift of a retrain over several word-clock cycles, the replay crossing's flag registered once more before it fans out in the ring manager, and the transmitter's clears taken from a register instead of a reset copy; then all eight seeds again. Not done: timing-driven placement on the 2.0 netlist, and a second run with these fixes.

`make area` of the same RTL against the table of 1.0 rebuilt from 1f12952 (`make golden`), which fails when coincidence or the spectrum unit grows by more than a tenth (growth check: 0 over the limit):

| Unit | LUTs 1.0 | LUTs 2.0 | EBR 1.0 | EBR 2.0 | MULT 1.0 | MULT 2.0 |
|---|---|---|---|---|---|---|
| ADC capture and alignment (2) | 2,940 | 3,426 | 0 | 0 | 0 | 2 |
| Channel pulse processor (16) | 26,937 | 27,514 | 48 | 48 | 80 | 80 |
| Timestamp merge | 4,763 | 4,763 | 0 | 0 | 0 | 0 |
| Neighbor coincidence | 5,986 | 5,908 | 0 | 0 | 0 | 0 |
| Spectrum banks and counters | 4,060 | 4,396 | 89 | 93 | 0 | 0 |
| SDRAM controller and buffer | 3,450 | 3,457 | 3 | 3 | 0 | 0 |
| Ethernet, UDP and register bridge | 3,508 | 3,652 | 2 | 2 | 0 | 0 |
| Pixel control, registers, ADC setup, clocks | 3,053 | 3,337 | 1 | 2 | 0 | 0 |

## Release 2.0: second routes (run Y) and timing-driven placement

Run Y routed the netlist of commit 7a0fa58, which took the three fixes that run X named: the retrain's frame drift and bit jump registered (the jump is a choice of three values, so the two multipliers of the capture units are gone), each lane's deskew settings read a word ahead of its turn, the announcement crossing's busy flag taken a cycle late under `settle`, and the transmitter's end of frame a plain register without a reset. Assertions in the RTL check that the registered drift and lane settings equal the values they replace at every commit and that no rewind is taken while the crossing is busy; each fired on a planted fault (the deskew settings read for the wrong lane, the busy flag ignored). Seeds 1 to 8 ran side by side with `scripts/pnr.py --tag _y`, the committed floorplan, static placement and router1 without timing weights, about 85 to 115 minutes each on a machine that also ran testbench builds. The crossings were checked against the table of 7a0fa58.

| Seed | proc | sdram | eth_tx | eth_rx | ADC A word | ADC B word | hold | crossings |
|---|---|---|---|---|---|---|---|---|
| 1 | 72.14 | 102.54 | 154.89 | 115.70 | 46.86 | 45.77 | 0 | within |
| 2 | 75.62 | 109.58 | 146.22 | 128.82 | 46.65 | 49.19 | 0 | within |
| 3 | 78.36 | 114.30 | 158.30 | 108.33 | 49.98 | 50.17 | 0 | within |
| 4 | 70.82 | 83.75 | 146.16 | 107.81 | 47.04 | 48.84 | 0 | within |
| 5 | 65.38 | 103.68 | 138.72 | 108.24 | 43.90 | 47.03 | 0 | eth_rx to proc 13.52 ns against 12.50 |
| 6 | 61.76 | 108.20 | 148.35 | 125.66 | 45.75 | 44.85 | 0 | within |
| 7 | 72.97 | 106.25 | 131.60 | 146.22 | 46.04 | 47.23 | 0 | sdram_shift to sdram 6.42 ns against 5.70 |
| 8 | 69.01 | 82.23 | 155.42 | 112.61 | 47.26 | 46.66 | 0 | within |

The word clocks now meet on every seed with 3.9 to 10.2 MHz to spare; their worst paths start at the pass counter and read the run memory into a lane's step (`adca.trainer.pass_lane -> lane_tap[1]`, 20 to 23 ns against 25, 16 to 19 ns of it routing). eth_tx meets on every seed, and sdram on six of eight: seed 4's path runs from the registered rewind choice into `restart_waiting` (11.94 ns, 10.82 ns of it routing) and seed 8's from the ring manager's write row into the reset of its write length (12.16 ns, 10.38 ns of it routing). The fixes did what they were for.

proc misses on every seed, where it met on six of eight in run X, although no proc logic changed between the two netlists; the placer's estimates before routing lie in the same range in both runs (51 to 70 MHz), so the difference is in how each placement routes. The worst proc paths are all routing: the coincidence unit's hit lookup from the merge output or its configuration copy (`merge.root.head -> coinc.hit`, 12.76 to 13.22 ns with 10.9 to 11.4 ns of routing, seeds 2 and 3), the list packer's room test from the ring writer's state (`buffer.writer.live -> buffer.packer.dropped`, 13.70 to 14.49 ns, seeds 1, 4, 7 and 8), the register bridge's saved request (`ethernet.bridge.saved_valid` into its own enable, 15.30 ns with 13.64 ns of routing, seed 5), and on seed 6 the half-cycle path from the sample strobe copy into the falling-edge capture of ADC B's release unit (8.10 ns against 6.25 ns, the copy placed 40 columns from the unit). eth_rx misses on five seeds, on its UDP checksum fold (`udp_fold -> udp_sum_ok`, 8.88 to 9.28 ns) and on the source side of the acknowledgement crossing (`ack_crossing.pending -> held` enables, 9.23 ns), again mostly routing. Two seeds broke a crossing bound.

Two seeds of the same netlist were placed with timing weights and routed in a second process (`scripts/pnr.py --separate --tag _ytd`, seeds 1 and 2). The placer estimated proc at 55.25 and 58.41 MHz and sdram at 61.52 and 65.76 MHz, against 58.32 and 68.24 MHz and 73.59 and 84.49 MHz for the placements without timing weights, with 22 to 29% more wire (789,864 and 784,903 against 649,413 and 608,351). Router1 without timing weights still had 214,745 and 145,556 arcs to route after 2,781 s and 3,017 s, where the placements without timing weights had about 60,000 left at the same time, and both were stopped. Timing-driven placement therefore stays out, as in 1.0.

## Release 2.0: routes of the netlist with the receive delay (run Z)

Run Z routed the netlist of commit f70ee04: run Y's netlist with the stream sender's input buffer made an instance of the common skid buffer and the receive input delay (`RX_DELAY`, five `DELAYF` cells on RXD and RX_CTL, the control in proc). Seeds 1 to 12 were started side by side at 04:00 with `scripts/pnr.py --tag _z`, the committed floorplan, static placement and router1 without timing weights. Seeds 10 to 12 were stopped after about 2,300 s of routing to give their cores to the others, and the seeds that had not finished by 06:53 were stopped there; router1 took 80 to 180 minutes per seed in run Y and needed more here, with the long top-level set, the netlist smoke test and line coverage on the same machine.

| Seed | proc | sdram | eth_tx | eth_rx | ADC A word | ADC B word | hold | crossings |
|---|---|---|---|---|---|---|---|---|
| 1 | 81.69 | 96.98 | 127.67 | 135.78 | 48.63 | 50.65 | 0 | within |
| 2 | not finished: 10,287 arcs left after 8,932 s of routing, stopped |
| 3 | not finished: 58,923 arcs left after 8,967 s of routing, stopped |
| 4 | 76.14 | 100.99 | 132.57 | 109.27 | 48.48 | 50.17 | 0 | within |
| 5 | routed (0 arcs left at 9,018 s) but stopped before it wrote its timing report |
| 6 | not finished: 48,482 arcs left after 9,038 s of routing, stopped |
| 7 | 80.70 | 105.44 | 134.97 | 124.30 | 46.42 | 48.44 | 0 | within |
| 8 | 79.89 | 103.90 | 122.29 | 138.48 | 43.12 | 45.76 | 0 | within |
| 9 | 82.31 | 104.77 | 129.63 | 108.70 | 47.61 | 49.84 | 0 | within |
| 10 | not finished: 87,908 arcs left after 2,374 s of routing, stopped |
| 11 | not finished: 95,264 arcs left after 2,306 s of routing, stopped |
| 12 | not finished: 85,768 arcs left after 2,257 s of routing, stopped |

The receive delay cells packed into the input cells of their pins (`eth_rxd[0]$tr_io$IOL at X126/Y41/IOLOGICC`), and the post-route probe gives the same figures as before, 0.250 ns from the RXC pad to its `DCCA`, 0.050 ns from each data pad to its input cell and 0.000 ns for the clock network, so the delay of the cells themselves does not appear in nextpnr's figures. Their proc to eth_rx control row of the crossing table found its nets on every finished seed.

Seed 7 meets every clock except eth_rx, by 0.05 ns on the source side of the resend crossing (`ethernet.receive.resend_load -> buffer.resend_crossing.held` enables, 8.05 ns, 7.29 ns of it routing), and is now the committed seed. Seed 9 meets every clock except eth_rx, which misses on the source side of the acknowledgement crossing from eth_rx into sdram (`buffer_rx_reset -> buffer.ack_crossing.next_value` enables, 9.20 ns, 8.44 ns of it routing; the same crossing's enables limit seed 4). Seed 1 meets every clock except sdram, whose worst path runs inside the ring manager's offset window, from the resend distance into the resend-forward flag (`buffer.ring.manager.window.resend_distance -> resend_forward`, 10.31 ns, 8.66 ns of it routing). Seed 8 misses proc by 0.02 ns on the list packer's room test (`buffer.writer.counted -> buffer.packer.dropped`, 12.52 ns) and eth_tx on the path from the stream slice's reset copy into the sender's epoch class (`ethernet.slice_rst -> ethernet.stream.current_1`, 8.18 ns, 6.70 ns of it routing). No finished seed of run Z meets every check, so no image was packed from it.

Two branches cut the proc paths of runs Y and Z and are not yet routed: `timing-packer-bridge` registers the ring writer's room flags next to its space register, so the packer's drop test reads flags instead of a 24-bit compare (five LUT levels and no carry chain instead of five levels and twelve carry cells), and the register bridge's repeat test; `timing-coinc-release` puts a register stage between the merge and the coincidence unit and takes the coincidence mode from a local register, and decides the release unit's falling-edge capture on the rising edge from `sample_ce_next`, so that the half-cycle path is one LUT inside the unit. Each carries assertions that fired on planted faults, and the unit benches and a selection of top-level cases pass on both.

Next: merge and route the two branches, and cut the source side of the crossing cell, whose enables of a wide held register fan out from one LUT (eth_rx on seeds 3 and 4 of run Y and seeds 4, 7 and 9 of run Z), before routing all eight seeds again.

## Cuts after run Y: coincidence lookup and the release unit's falling-edge capture

Two proc paths of run Y were cut in the RTL. Neither netlist change has been placed or routed.

| Path | Change | Cost |
|---|---|---|
| `merge.root.head -> coinc.hit` | the merge output passes a one-entry register in `dpp_top` that is placed beside the coincidence unit, one cycle of latency and no loss of rate (the specification, section Merge) | 77 data flip-flops, a valid flag and one LUT for the merge's ready, not synthesized alone |
| `coinc_cfg_local -> coinc.hit` | the lookups take pass mode from a register inside the unit, one cycle behind the settings copy | coincidence out of context: 4,658 to 4,640 LUT4, 3,560 to 3,561 FF |
| `adcb_sample_ce.q -> adcb.release_unit.fall_period` | the falling-edge capture enable is a rising-edge register loaded from the next state of the arm flag, the capture position and the strobe (`sample_ce_next`, a new port of `adc_capture`), so one LUT follows it | `adc_ooc` out of context: 1,592 to 1,514 LUT4, 1,346 to 1,347 FF |

The LUT figures come from yosys (`synth_ecp5`) on the wrappers of `runs/coinc/run.sh` and `runs/adc/ooc/run.sh` without nextpnr. The drop of 78 LUTs in the ADC wrapper is larger than the change, so part of it is a different mapping by ABC.

Assertions check each moved value at every use: the falling-edge decision against the expression it replaces at every falling edge outside reset, the pass register against the mode whenever an item is held or loaded, and that stream time never passes an item waiting at the input of an idle coincidence unit once its table is ready. Each was seen to fire on a planted fault: the decision taken from `sample_ce` in place of `sample_ce_next` (ADC bench at 109.1 us), the pass register loaded from sum mode (coincidence bench), and loads held off for eight cycles of every sixteen with the bench's stream time run ahead of the waiting item (coincidence bench). The same bench change on the unchanged RTL passes 42 of 42 without the assertion.

| Check | Result |
|---|---|
| `make unit-adc` | 93 passed, 0 failed |
| `make unit-coinc` | 42 passed, 0 failed |
| `make unit-merge` | 11 passed, 0 failed |
| `make lint` | no warning |
| `run_cases.py --jobs 2 --only list_sum diagonal_sum diagonal_reject diagonal_clear phases_0 phases_1 phases_retrain` | 7 passed, 0 failed |

The top-level cases ran before the stream-time assertion was limited to a ready table, which only narrows it. `diagonal_rate` (long set) was not run.

## Release 2.0: the release run of 26df949

Commit 26df949 merged the two branches above and cut the three paths that kept the finished seeds of run Z from meeting every clock.

| Path of run Z | Change |
|---|---|
| `buffer.resend_crossing.pending -> held` enables and `buffer_rx_reset -> ack_crossing.next_value` enables (eth_rx on seeds 4, 7 and 9, 0.75 ns of logic and 6.5 to 8.4 ns of routing) | the handshake cell takes every value into `next_value` under `src_load` alone, and writes `held` a cycle after the take through one `strobe_copy` per eight bits, so that every enable of `held` starts at a flop of its own group and no data enable depends on the source reset; the request still toggles at the edge that writes `held`, two source cycles later than before |
| `buffer.ring.manager.window.resend_distance -> resend_forward` (sdram on seed 1, 10.31 ns) | the offset window compares the host offset's high 38 bits with `acked` and with `acked + 1` in its first stage, so the second stage only selects one of two flags beside the 26-bit compare |
| `ethernet.stream_slice.read_slot -> ethernet.stream.current_1` (eth_tx on seed 8, 8.18 ns) | each entry of the stream sender looks up the class of its stored epoch every cycle, and a word is judged from the cycle after its entry has looked it up, so the incoming epoch no longer passes the 16-entry tables |

The crossing cell keeps its rules (the newest value is delivered, values loaded while busy may be skipped). The unit bench of the crossing cells passes (15 of 15) and fails on two planted faults: a load in the take cycle that stays pending (a value delivered twice, 23 errors) and `held` written while a request is outstanding (254 errors). The offset window's proof (`make formal` in `formal/ring_window`) passes and fails when the two flags are swapped. The Ethernet bench passes (14 of 14) and fails on 8 of 14 cases when a word is judged in the cycle after its push. A three-stage window was tried first and dropped: it needs one more cycle of settling, and the buffer bench's `resend_burst` and `resend_storm`, which send a resend request every three eth_rx cycles, then saw one rewind where they need five.

`make release` ran on a fresh clone of 26df949 from 08:29 to 11:00 with CI on the same machine for its first half hour. Every part passed except the eight routes:

| Part | Result |
|---|---|
| `make golden && make area` | 1f12952 rebuilt in its own worktree, seed 3 met every clock (proc 81.31, sdram 109.08, eth_tx 136.43, eth_rx 154.97, word clocks 47.60 and 57.80 MHz), every checksum equal to the release record; growth check 0 over the limit |
| `make tb-long` | 54 passed, 0 failed; `flash_pages` 3,564 s, `mapping_rate_roi` 909 s (32 checks), `diagonal_rate` 414 s, `mapping_rate` 863 s, `full_rate` 369 s |
| `make -C tb/top coverage` | 95.8% of `rtl/` (3,938 of 4,109 lines) over the 57 short cases |
| `make -C tb/netlist test` | 13 passed, 0 failed on the netlist of 26df949 |
| `make model` | the Murphi models pass, and each planted protocol fault gives its counterexample |
| `make seeds && make flash-image` | committed seed 7 missed, 0 of 7 others met; no image |

The crossing check failed on every seed at one endpoint, `ethernet.bridge.repeated`, the registered repeat test of the register bridge, which reads the command fields from eth_rx as the saved flag beside it does and had no row. Commit 0ae0585 added it to the register command row (12.5 ns), and the summaries were made again from the finished routes with `scripts/pnr.py --summarise-only`. The repeat test's routed delay is then 5.59 to 6.47 ns, and the table below comes from these summaries.

| Seed | proc | sdram | eth_tx | eth_rx | ADC A word | ADC B word | hold | crossings |
|---|---|---|---|---|---|---|---|---|
| 7 (committed) | 85.18 | 96.88 | 133.78 | 116.97 | 43.88 | 50.77 | 0 | within |
| 1 | 80.11 | 83.04 | 137.82 | 119.26 | 47.95 | 51.23 | 0 | within |
| 2 | 66.55 | 94.65 | 94.55 | 102.94 | 44.11 | 54.40 | 0 | SDRAM read retiming 7.18 ns against 5.70 |
| 3 | 78.81 | 96.24 | 124.29 | 112.21 | 43.99 | 50.88 | 0 | within |
| 4 | 75.14 | 110.46 | 117.19 | 109.83 | 47.71 | 47.80 | 0 | within |
| 5 | 80.65 | 114.84 | 130.43 | 142.73 | 41.57 | 50.38 | 0 | within, every clock met |
| 6 | 72.45 | 87.18 | 119.62 | 113.33 | 44.01 | 51.58 | 0 | within |
| 8 | 79.28 | 107.70 | 148.57 | 139.96 | 48.71 | 51.88 | 0 | within |

Seed 5 meets every clock and check and is now the committed seed, and its images are recorded in `runs/image/README.md`; its placement picture was replaced by that of run M2 below. The three paths that were cut no longer appear. The new crossing cell brought a path of its own instead, which limits eth_rx on seeds 1, 2, 3, 4 and 7, sdram on seeds 1, 2, 6 and 7, proc on seeds 2 and 6 and eth_tx on seed 2:

```
seed 2  clk_proc   15.03 ns  registers.sdram_settings.pending.Q -> registers.sdram_settings.pending.LSR  (1.04 logic, 13.98 routing)
seed 1  clk_sdram  12.04 ns  registers.sdram_status.pending.Q   -> registers.sdram_status.pending.LSR    (1.04 logic, 11.00 routing)
seed 7  clk_eth_rx  8.55 ns  buffer.ack_crossing.pending.Q      -> buffer.ack_crossing.pending.LSR      (1.04 logic, 7.51 routing)
```

Synthesis maps the clear of `pending` on a take to the flop's set/reset input and drives it from the same LUT that feeds the enable copies of `held`. That LUT is placed among the copies, which sit near the destination, so the flag's own clear crosses the distance that the copies were meant to split. The remaining misses are the register file's reset copy into its written flags (`registers_reset -> registers.written[4]`, proc on seeds 3 and 4, 11.3 to 11.9 ns of routing), the coincidence unit's target into its accept flags (proc on seed 7 at 11.74 ns, met there), the list writer's held span into its accepted count (proc on seed 8, 79.28 MHz), the ring manager's write fill into the reset of its write length (sdram on seed 3), the UDP checksum fold (eth_rx on seed 6), and on eth_tx a job reset into `reply_pending` (seed 3), the read FIFO's synchronized pointer into its RAM enable (seed 4) and the stream sender's flush into its settling flag (seed 6).

Next: take the clear of `pending` from a signal of its own beside the flag, so that only the enable copies hang on the shared decision, and route all eight seeds again. The branch `timing-crossing-clear` registers the take once in a `strobe_copy` that feeds the group copies, clears `pending` on the take and the registered take, and toggles the request two cycles after the take; with `src_busy` held high through the take, the unit benches of the crossing cells, registers, buffer and Ethernet pass. Its first eight routes were started at 12:00 and stopped unfinished at 12:40 (34,000 to 78,000 arcs left after about 1,900 s of routing), and the same netlist also had the two-cycle busy gap that the top-level case `reset_sdram` caught through the ring manager's assertion, so they would not have counted. Not done: routes of that branch, and a release run that passes.

## Release 2.0: routes of the mended RTL (runs M1 and M2)

The mends of the run-end, record, flush, GAP and address defects (`runs/tb/run_end_and_gap.md`), the crossing cell's pending clear, and two new checks of every route went into run M1 (netlist of 2ca271c, all eight seeds with the floorplan of 8560066). The checks: the SDRAM read data from pad to capture register is bounded at 0.5 to 2.0 ns as the SDRAM budget of the interface description assumes, and the command, address, mask and write data registers must be packed in the I/O cells of their pins (`scripts/check_io_registers.py`, seen to fail on a netlist with one I/O register removed, one without its output register mode and a constant pin driven by logic). The ADC sample RAM got its own row (42.5 ns from the RAM output to the read register, derived in the clock and reset plan from the release rule), which the crossing check now finds through the distributed RAM's output nets, since nextpnr times them from the read address only.

A trial route of the netlist of 29904de (crossing cell only, without the capture locks) met every clock on seed 5 (proc 81.02, sdram 112.15, eth_tx 132.59, eth_rx 128.68 MHz) but put one capture register 3.82 ns from its pad, so the floorplan now locks each of the 32 capture registers to the nearest free flip-flop of logic row 2 beside its pin. A first attempt with a region of five by two tiles per pin kept the static placer in its strict legalisation for more than ten minutes, as regions of logic cells had done before, and was stopped. With the locks, run M1 places them 0.75 to 1.15 ns from their pads on every finished seed.

Run M1 missed every clock but the word clocks on the four seeds that finished (the other four were stopped):

| Seed | proc | sdram | eth_tx | eth_rx | ADC A word | ADC B word | hold | crossings |
|---|---|---|---|---|---|---|---|---|
| 5 | 70.94 | 83.49 | 92.06 | 110.98 | 47.16 | 47.55 | 0 | one endpoint without a row |
| 1 | 71.92 | 90.78 | 90.11 | 95.97 | 46.73 | 47.50 | 0 | one endpoint without a row |
| 2 | 68.59 | 76.65 | 80.82 | 97.89 | 45.42 | 46.88 | 0 | one endpoint without a row |
| 4 | 70.87 | 83.50 | 75.90 | 104.59 | 46.66 | 52.36 | 0 | one endpoint without a row |

```
seed 1  clk_eth_tx  11.10 ns  buffer.sent_crossing.pending.Q -> src_busy LUT (105,3) -> buffer.sent_crossing.pending.CE (114,86)
seed 2  clk_sdram   13.05 ns  buffer.replay_crossing.pending.Q -> take LUT -> pending.LSR  (1.04 logic, 12.01 routing)
seed 4  clk_sdram   11.97 ns  buffer.ring.manager.gap_running.Q -> buffer.ring.manager.sent_fresh.LSR  (1.58 logic, 10.39 routing)
seed 1  clk_proc    13.90 ns  buffer.write_fifo.g_wr_to_rd[6].sync -> ... -> buffer.write_fifo.storage DIA16  (2.37 logic, 11.53 routing)
```

The crossing cell still had loops from `pending` back to itself through logic that the placer put beside the destination: the take, which also feeds the registered take of the enable copies and the request, and the busy flag, whose other inputs sit there too. The cell now clears `pending` from the registered take (a take is held off while it is set) and registers the far part of its busy flag (`busy_late`, from the take, both registered takes and the outstanding request), so each path from `pending` crosses the chip at most once per cycle; `src_busy` still covers every cycle from a load to the returning acknowledgement. The ring writer had come to select its 64-bit word by the GAP and record decisions themselves, which hang on the write FIFO's synchronized pointer; the word is now selected by the record state and the owed GAP flag, which the writer's assertions show are the only pairings that occur. The resend timer's report is made stale a cycle after a rewind is taken instead of in the take cycle. The one endpoint without a row was the sent report's destination register, which synthesis names after the ring manager's input; the row now names it, and with it every crossing of run M1 is within its bound.

`make release` ran on a fresh clone of 08b976b (the netlist of run M1 with its records) from 04:32 to 05:23 beside the routes. The 1.0 rebuild and both per-unit tables (growth check 0 over the limit), the long set (54 of 54, `flash_pages` 2,404 s, `mapping_rate_roi` 545 s with 8.18 M events/s through the merge and 66.59 MB/s to the host), coverage (96.3%, 3,998 of 4,152 lines over the 64 short cases), the netlist smoke test (13 of 13) and the Murphi models passed. Its eight routes were stopped once run M1 had shown that netlist to miss.

Run M2 routed the netlist of f938e87 on all eight seeds (06:35, about 3,600 s of routing each with the machine shared):

| Seed | proc | sdram | eth_tx | eth_rx | ADC A word | ADC B word | hold | crossings, I/O registers |
|---|---|---|---|---|---|---|---|---|
| 5 (committed) | 86.10 | 101.33 | 148.17 | 132.87 | 48.05 | 48.05 | 0 | within, in place |
| 1 | 79.00 | 97.65 | 101.37 | 143.97 | 48.21 | 49.76 | 0 | within, in place |
| 2 | 76.63 | 105.05 | 89.60 | 104.04 | 46.62 | 53.69 | 0 | within, in place |
| 3 | 81.78 | 100.45 | 99.97 | 128.17 | 45.44 | 47.15 | 0 | within, in place |
| 4 | 80.80 | 98.34 | 123.81 | 154.46 | 43.70 | 47.86 | 0 | within, in place |
| 6 | 77.76 | 89.03 | 124.78 | 139.08 | 46.06 | 48.68 | 0 | within, in place |
| 7 | 80.59 | 111.78 | 127.19 | 136.61 | 48.69 | 53.04 | 0 | within, in place |
| 8 | 77.38 | 103.92 | 115.11 | 146.78 | 46.23 | 52.43 | 0 | within, in place |

Seeds 5 and 7 meet every check, which meets the requirements' rule of the committed seed and one of three others but not the project's four of eight. The committed seed stays 5, and its images are in `runs/image/README.md`; its placement is `placement_release2_f938e87_seed5.png`. The crossing cells' loops through their take are gone. What limits the other seeds:

```
seeds 1, 2, 3, 8  clk_eth_tx  8.7 to 11.2 ns  buffer.sent_crossing.pending.Q -> src_busy -> load enables -> pending.CE  (0.57 logic)
seeds 4, 6        clk_eth_tx  8.0 to 8.1 ns   ethernet.stream.flush_due.Q -> ethernet.stream.input_buffer.out_ready.CE
seeds 2, 6        clk_proc    12.9 to 13.1 ns registers_reset -> registers.written[n].LSR  (1.40 logic)
seeds 4, 6        clk_sdram   10.2 to 11.2 ns reset copy into the clears of ring_manager.sent_fresh and replay_crossing.pending (0.86 logic)
seeds 1, 8        clk_proc    12.7 to 12.9 ns staged -> coinc.hit, channels[14] baseline_scale -> baseline_delta
```

The sent report is loaded whenever its crossing cell is not busy, so the 29 load enables of `next_value`, which sit beside the data, hang on the busy flag, and the LUT that forms them is placed there, far from `pending`. Loading the report in every cycle removes the loop and changes nothing that the destination sees, since the cell delivers the newest value; that change is on the branch `timing-sent-load` (unit benches of the buffer and Ethernet unit pass, with the resend window of `lost_short` opened to 149 us because the timer counts whole microseconds of a free-running prescaler), and its routes were started at 06:40. Not done: a release run of f938e87, and the long set, coverage and smoke test on its netlist.

The branch `timing-sent-load` (the sent report loaded in every cycle, on top of f938e87 with its records) passed its unit benches and 64 top-level cases and was routed on seeds 1 to 8 (run M3, 06:49 to 07:45, CI sharing the machine for its first quarter hour). eth_tx met on seeds 2, 3, 5 and 8 where the sent report's loop had limited four seeds of run M2, but the placement moved and none of the seven finished seeds met every clock (seed 6 was still routing):

| Seed | proc | sdram | eth_tx | eth_rx | limiting paths |
|---|---|---|---|---|---|
| 5 | 78.59 | 94.85 | 134.03 | 143.91 | `registers_reset -> registers.written[0]` clear, sdram reset copy into `ack_crossing.dst_data` enables |
| 1 | 85.43 | 76.07 | 114.05 | 127.34 | `status_crossing.pending` through the status load enables (12.57 ns of routing) |
| 2 | 79.26 | 105.24 | 132.52 | 144.53 | `coinc.target -> coinc.reach` |
| 3 | 78.22 | 110.00 | 142.96 | 127.36 | `registers_reset -> registers.written[5]` clear |
| 4 | 85.12 | 97.90 | 114.42 | 132.77 | stream announcement into `sent_valid` clear, sdram reset copy into `replay_crossing.pending` |
| 7 | 79.50 | 104.64 | 115.51 | 130.40 | eth_tx reset copies, `spectra_slice.pop -> spectra.marker_close` |
| 8 | 78.72 | 87.65 | 132.03 | 135.50 | `coinc.target -> coinc.reach`, ring manager `gap_running -> replay_load` clear |

Run M3 is worse than run M2 (0 of 7 against 2 of 8), so the branch was not merged and main keeps the netlist of f938e87 with seed 5. The remaining limits are the same families in every run since X: single routing-dominated paths into clears and enables of flops whose driver sits in another unit's region (register file written flags, reset copies, crossing-cell load enables of status sources that reload whenever not busy, coincidence accept flags). Each was moved in turn and another of the same kind took its place, so a further round would have to treat the family, for example by loading every status crossing in every cycle and giving each crossing cell a reset copy of its own, not a single path.

## Release 2.0: release run of 61808b5 (netlist of f938e87)

`make release` ran on a fresh clone of 61808b5, whose netlist is that of f938e87, on a new machine with an empty build folder, from 15:08 to 16:39 (91 min) while CI and a top-level bench shared the machine for part of the time:

| Check | Result | Time |
|---|---|---|
| golden-area | 1.0 rebuilt from its commit, every checksum equal; growth check 0 over the limit | 2,503 s |
| seeds-image | fail: committed seed 5 met, 1 of the 7 others met (seed 7), against the three that `scripts/pnr.py` asks for | 5,440 s |
| tb-long | 54 passed, `flash_pages` 2,608 s, `mapping_rate_roi` 560 s (8.18 M events/s through the merge, 66.59 MB/s to the host, 22 records of version 2, 2,816 region counts equal to their bins) | 3,241 s |
| coverage | 96.3% of `rtl/` (4,004 of 4,158 lines), `reg_file.sv` 86.3%, `ring_writer.sv` 94.8% | 1,648 s |
| netlist | smoke test on the synthesized netlist, 13 passed, 0 failed | 1,080 s |
| murphi | every configuration as required | 100 s |

The eight routes gave the figures of run M2 to the last digit on every clock of every seed, with hold 0, every crossing within its bound (1,658 endpoints, 80 rows) and every SDRAM output register in its I/O cell:

| Seed | proc | sdram | eth_tx | eth_rx | ADC A word | ADC B word |
|---|---|---|---|---|---|---|
| 5 (committed) | 86.10 | 101.33 | 148.17 | 132.87 | 48.05 | 48.05 |
| 1 | 79.00 | 97.65 | 101.37 | 143.97 | 48.21 | 49.76 |
| 2 | 76.63 | 105.05 | 89.60 | 104.04 | 46.62 | 53.69 |
| 3 | 81.78 | 100.45 | 99.97 | 128.17 | 45.44 | 47.15 |
| 4 | 80.80 | 98.34 | 123.81 | 154.46 | 43.70 | 47.86 |
| 6 | 77.76 | 89.03 | 124.78 | 139.08 | 46.06 | 48.68 |
| 7 | 80.59 | 111.78 | 127.19 | 136.61 | 48.69 | 53.04 |
| 8 | 77.38 | 103.92 | 115.11 | 146.78 | 46.23 | 52.43 |

```
committed seed 5: met; other seeds met: 1 of 7
make[1]: *** [Makefile:83: seeds] Error 1
```

Because `make seeds` failed, the check did not go on to the image. `make flash-image` was run by hand in the same clone afterwards and packed seed 5 without an override: `dpp_top.bit` 8a8bc7c3...8e428, `upgrade.bin` b0fe45dc...1242e and `flash.bin` 11dd9e0e...ec8c2, equal to the images of run M2, with the golden slot and jump sector equal to those of the rebuilt 1.0. The release rule of the requirements (the committed seed and at least one of three others) holds on seeds 5 and 7; the project's own rule of three others does not, so the release run does not pass.
