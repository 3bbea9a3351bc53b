# ADC capture runs

## 7:1 gearing on the device

The first question was whether the edge-clocked 7:1 input gearing places and
routes on the LFE5U-85F in CABGA554 with nextpnr-ecp5 0.11.1. A test design
(not kept) put a bit clock on PCLKT6_0 (H2) into ECLKSYNCB and CLKDIVF with
DIV "3.5", and 17 LVDS lanes of bank 6 through DELAYF into IDDR71B, with
outputs folded into four LEDs. It synthesized with `synth_ecp5`, placed,
routed and packed with ecppack without errors. The 17 gearing cells went to
IOLOGIC sites of both the A and the C pin of the pairs, and the divider to
CLKDIV_L0:

```
enum: CLKDIV_L0.DIV 3.5
9 x enum: IOLOGICA.IDDRXN.MODE IDDR71
8 x enum: IOLOGICC.IDDRXN.MODE IDDR71
Info: constraining clock net 'dco' to 140.00 MHz
Info: Max frequency for clock '$glbnet$sclk': 248.08 MHz (PASS at 40.00 MHz)
```

nextpnr derived the 40 MHz word clock from the bit clock constraint by
itself. The LPF needs nothing beyond `IO_TYPE=LVDS DIFFRESISTOR=100` on the
true pin of each pair and `FREQUENCY PORT` on the bit clock. The fallback with
IDDRX1F cells on the 140 MHz clock and a fabric gearbox was therefore not
built.

Yosys read_slang does not know the device cells. Reading the yosys cell
library first with `read_verilog -lib` fails on every parameter override
(`parameter 'DIV' does not exist in 'CLKDIVF'`). Passing the library as
`read_slang -v <datdir>/ecp5/cells_bb.v --empty-blackboxes` keeps the
parameters, and the packed configuration shows DIV 3.5 and the delay values.

## Capture unit out of context

`runs/adc/ooc/run.sh` synthesizes one adc_capture on the ADC A pins of
constraints/pins.lpf with the proc clock from a pin, and places and routes it
with clocks a third above their own (proc 107 MHz, word 53.3 MHz, bit
187 MHz), seed 1.

The first run failed on the proc clock. Its critical path started at a
falling-edge capture of the Gray write pointer and ran through the load
address arithmetic into the LUT RAM read address, a half-cycle path. The
captured pointer and period count are now retimed to the rising edge before
any arithmetic, and the load base is registered while the release waits.
After reset values were added for the four-state simulation, a later run
failed again at 97.71 MHz on the search for the largest of the four phase
counts, three chained 11-bit compares ahead of the measured phase register.
That search now takes two registered steps, which delays the result by two
cycles of a 1,024-period window.

| Run | proc Fmax | word clock Fmax | logic cells | flip-flops |
|---|---|---|---|---|
| first | 71.43 MHz | 164.42 MHz | 947 | 715 |
| pointer capture retimed | 108.47 MHz | 158.50 MHz | 947 | 715 |
| with reset values | 97.71 MHz | 147.62 MHz | 992 | 730 |
| compare in two steps | 180.83 MHz | 192.09 MHz | 926 | 756 |

The targets are 107 MHz for proc and 53.3 MHz for the word clock. The last
run also uses 30 LUT RAM slices, 17 IOLOGIC, one CLKDIVF and one ECLKSYNCB.
The requirements estimate 1,200 LUTs per capture unit.

nextpnr reports no figure for the 140 MHz edge clock, because it reaches only
IOLOGIC. The crossings from the word clock into proc (the sample RAM, the Gray
write pointer and the toggle) are not timed by nextpnr. Their bound comes from
the release rule: a word is read at least 1.75 sample periods (43.75 ns) after
its write edge, and its RAM slot is rewritten 8 periods after the write.

## Unit testbench

`make -C tb/unit/adc test` (Verilator 5.046 with --timing) drives two ADC
models whose frames start at n x 25 ns + 50 ns + phase, each phase drifting by
a sine of 0.3 to 0.4 ns amplitude, with a uniform jitter of +-0.25 ns on
every frame. The last run gave `54 passed, 0 failed`
in about 40 s of run time:

| Case | Result |
|---|---|
| power-up lock, samples equal to those sent, no index slip | pass |
| bit clock loss on ADC A at word offsets 0 to 6 (0 to 6 bit slips), ADC B undisturbed | pass |
| 16 phases of each forwarded clock, pairs within one index | pass |
| retrain of ADC A at 4 of those phases | pass |
| every phase of either ADC maps to one of two index offsets | pass |

With the lane order of a sample swapped in adc_capture (bits 6:0 taken as
13:7) the same testbench gave `8 passed, 46 failed` and exited non-zero. The
line was restored and the testbench passed again.

Three changes to the release arithmetic were also tried as faults: dropping
the position term from the edge count, adding one to the load address for a
single capture position, and replacing the edge count by a constant. All
three still passed, because each only moves the place where the index steps
by one within the phase circle, and every phase of both ADCs still fell on
one of two offsets. The requirement allows that, so these are not faults of
the design in simulation. Capturing the write pointer in the quarter of the
edge instead of half a sample away also passed, because none of the 16
tested phase values put the word clock edge within the jitter of a proc
edge. The testbench therefore does not show the margin of the capture point.

The same testbench runs in Icarus 13 (`iverilog -g2012`, all sources with
the testbench first so that its timescale applies) and gave `54 passed,
0 failed` in about 3 minutes. The first Icarus run failed every case: the
period counter, the read counter and the trainer's lock flag had no reset
value, so the read address stayed unknown in four-state simulation, and the
lock flag stayed unknown while the word clock was missing. They now reset,
and the lock flag clears asynchronously with the cause of the core reset.

## What is not checked

- The behaviour of the device cells is taken from the project's own models.
  Q0 of IDDR71B is assumed to be the earliest bit, ALIGNWD is assumed to slip
  the divided clock by one bit through CLKDIVF, and DELAYF steps are assumed
  to be 25 ps. None of this has been compared with vendor models or silicon.
  If ALIGNWD slips the word inside IDDR71B instead, the word clock keeps the
  arbitrary phase of the divider start against the frame, and the release
  would have to add the slip count to the measured phase.
- Metastability is not modelled and the jitter is small, so the simulation
  cannot show the index error that a synchronizer decision near an edge would
  cause. The design avoids it by sampling the write pointer half a sample
  from the measured edge.
- The data lanes use the delay tap found on the frame clock lane. Per-lane
  deskew would need the ADC test pattern over SPI and is not built.
- The ECLKSYNCB stop and CLKDIVF reset inputs are tied off. The start-up
  sequence that aligns several dividers is not needed with one divider per
  bank, and the word alignment runs after every capture reset.
