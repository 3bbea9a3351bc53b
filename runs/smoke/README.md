# Four-state run and netlist smoke test

## Four-state run in Icarus

`make -C tb/xcheck test` builds `tb/xcheck/tb_xcheck.sv` with Icarus 13
(`iverilog -g2012`, `vvp`) and runs `dpp_top` for 40 µs of simulated time. The
bench drives the 40 MHz reference, holds the board reset for 1 µs, runs the
two converters of `tb/models/adc_source.sv` with their counting code (phases
3.1 and 11.7 ns), keeps the receive clock of `tb/models/rgmii_phy_model.sv`
running with idle pins, ties pixel advance and gate low and attaches the SDRAM
model. A build and run take about 35 s.

Icarus cannot read some of the RTL as written, so `tb/xcheck/icarus_rtl.py`
copies the RTL and the board models into the build folder and rewrites these
constructs, printing every rewrite. The rewritten lines are:

| File and line | Construct | Icarus result | Rewrite |
|---|---|---|---|
| rtl/pixel/reg_file.sv 82, 300, 303, 356 | member-named struct pattern `'{enable: ..., col: ...}` | syntax error | concatenation in declaration order |
| rtl/top/dpp_top.sv 339 | the same for `stream_t` | syntax error | concatenation |
| rtl/spectrum/spectrum_banks.sv 286 | `'{default: '0}` on an unpacked array | syntax error | `foreach` loop |
| rtl/pixel/reg_file.sv 169 to 191, 330 to 352 | member select of an element of an unpacked array of structs (`channel_cfg[channel].enable`) | assertion failure in `elab_expr.cc` | part select from the package layout |
| rtl/spectrum/spectrum_banks.sv 99, 100 | assignment of a whole unpacked array to an array element | "Assignment to an array slice is not yet supported" | `foreach` loop |
| tb/models/sdram_model.sv 114, 129 to 131, 191, 208 | `automatic` declarations with initializers in an `always` block | "Overriding the default variable lifetime is not yet supported" | declaration, then assignment |

The primitive models in `sim/primitives` carry no `timescale`, so they are
read after a file that has one. Read alone, `#1ns` in `EHXPLLL.sv` line 104
rounds to zero and Icarus rejects the process.

Every watched signal is sampled on the falling edge of its own domain clock
from the first release of that domain's reset to the end of the run, and an
X in any bit (or a Z, except on the three inout buses) fails it. The signals
are:

| Group | Signals (clock) |
|---|---|
| ports, proc | adca/adcb sclk, csn, sdio (Z allowed), reset, led, flash_csn, flash_mosi, eth_rst_n |
| ports, sdram | sdram_clk, cke, csn/rasn/casn/wen, ba, a, dqm, dq (Z allowed) |
| ports, eth_tx | eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_mdio (Z allowed) |
| resets | rst_proc, rst_sdram, rst_eth_tx, rst_eth_rx and both capture cores' rst_word, from the board reset release |
| strobes | sample_ce, counter_latch, gate_veto |
| FIFO flags | pixel request FIFO full and empty, spectrum record FIFO full and empty, buffer write FIFO full (proc) and empty (sdram), read FIFO full (sdram) and empty (eth_tx) |
| unit boundaries | merge_valid and merge_pop of all 17 inputs, merged valid and ready, cluster valid and ready, spectra_ready, buffer_ready, record valid and ready, marker valid and pop, bus_req, bus_ack, bus_err, run and mode settings, ADC train and retrain commands, lanes_valid, clock_present, frame_locked, release_done, running, link_up, sdram_ready, stream valid and ready, replay_toggle, ack_load and resend_load (eth_rx), align and delay controls of both trainers (word clocks) |
| qualified | bus_we while bus_req is high, record_first and record_last while record_valid is high |

Four more checks confirm that the run reached the state the watchers rely on:
every domain reset released (proc at 1.025 µs), both capture cores out of
reset, lane training started on both sides (7.5 µs) and no SDRAM model
violation.

Result: 75 passed, 3 failed.

```
FAIL  port sdram_a unknown in 3897 of 3897 samples, first 00000xxxxxxxx at 1032.5 ns
FAIL  port sdram_ba unknown in 3897 of 3897 samples, first xx at 1032.5 ns
FAIL  port flash_mosi unknown in 3118 of 3118 samples, first x at 1031.2 ns
75 passed, 3 failed
```

Both are real. `sdram_ctrl` drives `{5'b0, burst_column}` and `burst_bank` on
the address pins during NOP, and neither register is reset, so `sdram_a[7:0]`
and `sdram_ba` stay unknown until the first burst. `spi_master` drives `mosi`
from `shift`, which is not reset, and the flash master has no output enable,
so `flash_mosi` stays unknown until the first flash transfer. With power-up
values on `burst_bank` and `burst_column` and `shift` cleared in reset, tried
on a build-folder copy only, the run gives 78 passed, 0 failed.

`+plant_unknown` forces `eth_txd[0]` to X at 20 µs, and the run then also
fails `port eth_txd unknown in 2500 of 4943 samples`. The run is too short for
the SDRAM initialization (100 µs) and for lane lock, so the commands and data
that follow them are not covered.

## Netlist smoke test

`make -C tb/netlist test` runs `flow/synth.tcl` into `build/smoke/netlist/synth`,
writes the netlist with `write_verilog -noattr` after renaming three cell types
to models in `tb/netlist` (`DP16KD`, `MULT18X18D` and `$_TBUF_`), and builds
`tb_netlist.sv` with Verilator. The ECP5 `cells_sim.v` of this Yosys (0.69)
declares `DP16KD` only as a blackbox and has no `MULT18X18D`, which is why
those two models were written. The bench checks an ARP reply, a read of ID
(0x44505031, `+expect_id=` changes the expected value), the SDRAM
initialization and STATUS sdram ready, no SDRAM model violation and no
malformed frame, using the C++ host model through `tb/netlist/harness.cpp`.

Before the netlist, `tb/netlist/models_check` synthesizes the memory shapes of
the design (2048 × 16 and 512 × 36 and 256 × 72 `sdp_ram`, a two-port
1024 × 15 line as in the filters) and two multipliers, and compares the
netlist with the source in Icarus over 20,000 random cycles, which covers
`DP16KD` at widths 9, 18 and 36. With `+corrupt` one netlist bit is flipped
in the comparison and the check fails (6 passed, 1 failed).

### Run at commit 51c4dda

The RTL is that of commit 51c4ddae180bbace086337453fa11024bc4761e4. The
whole target was run from an empty build folder with
`make -C tb/netlist test` and took 24.3 minutes of wall time on a shared
machine.

| Step | Time |
|---|---|
| Memory and multiplier model check (Yosys, Icarus) | 2 s to build, 5 s to run |
| Synthesis (`flow/synth.tcl`) | 5.5 min |
| Netlist written with the models (60.5 MB) | 14 s |
| Verilator conversion (182 C++ files, 221 MB) | 8.2 min |
| C++ build with six jobs | 9.4 min |
| Netlist simulation to 108 µs | 19 s (5.7 µs per second) |

The synthesized design has 32,530 LUT4, 50,189 TRELLIS_FF, 8,781 CCU2C,
451 TRELLIS_DPR16X4, 143 DP16KD and 80 MULT18X18D.

```
pass  ARP reply: 1 replies, MAC 020000000001, IP c0a8010a at 24.0 us
pass  ID read: answered 1, status 0, value 44505031, expected 44505031 at 26.0 us
pass  SDRAM init sequence seen by the model: mode loaded after 8 refreshes at 102.7 us, 0 violations
pass  STATUS read: answered 1, status 0, value 00000018, sdram ready bit 1
pass  SDRAM model saw no timing violation (0, 8 refreshes)
pass  host saw only well-formed frames (3 frames)
13 passed, 0 failed
```

The count includes the seven model checks. With `ARGS=+expect_id=44505032`
the same build gives `FAIL  ID read: ... value 44505031, expected 44505032`,
12 passed, 1 failed, and make exits with an error.

### Build time

The earlier estimate of well over an hour for the C++ build was wrong. Every
generated file includes the root class header, which is 22.8 MB with about
163,000 declarations. Parsing it costs g++ about 190 s at any optimization
level, so a file compiled on its own takes about three minutes at `-O0` and
at `-O1` alike (192 s for the 5.6 MB file at both levels). The generated
makefile parses the header once into a precompiled header (187 MB, about
190 s for each of its fast and slow copies), and a file then compiles in 7 to
13 s at `-O1`. The earlier figures were taken in the first two minutes of
the build, before the precompiled headers existed, and from one file compiled
alone, whose time matches a compile without them.

| | Earlier attempt | This run |
|---|---|---|
| Verilator jobs (`-j`) | 2 | 6 (`JOBS` in `tb/netlist/Makefile`) |
| C++ optimization | `-O1` | `-O1` |
| Conversion | about 9 min | 8.2 min |
| C++ build | stopped, estimated over an hour | 9.4 min |
| Simulation | not run | 19 s |
| Result | none | 13 passed, 0 failed |

The only change in `tb/netlist` is the job count. Conversion hardly gains
from it (530 s of processor time in 490 s). A trial build with the same flags
used 37 minutes of processor time, so two jobs would take about 20 minutes.
The checks and the optimization level are unchanged.

### Run with the shared board models

The bench now takes its converters and its RGMII PHY from
`tb/models/adc_source.sv` and `tb/models/rgmii_phy_model.sv`, the models that
the top-level testbench and the four-state run use. With the RTL of commit
f7a537d, `make -C tb/netlist test` gave the same lines as above, 13 passed,
0 failed. Synthesis and the netlist took 8.3 minutes, and the Verilator build
with six jobs and the run took 14.8 minutes.

In the release run of a clean clone of 1f12952 (RTL of 21bd257) the same
test gave 13 passed, 0 failed in 1,412 s.

### Not covered

Verilator simulates two states and ignores the `specify` blocks of the cell
library, so the run shows neither unknowns nor cell delays. The run ends at
108 µs, so ADC lane lock, events, spectra, list mode and the data stream of
the netlist are not exercised. The memory model does not cover the read reset
pins (`RSTA`, `RSTB`), which are driven in the design, and these are not
exercised by the model check. Icarus was tried once on the netlist and had
not finished elaborating after 30 minutes.

## Release 2.0

`make -C tb/netlist test` on the tree of 58a4abe (RTL of f70ee04, the netlist of run Z, with the receive delay cells and the sender's skid buffer) passed: the seven memory and multiplier model checks, the ARP reply at 24.0 us, the ID read (0x44505031), the SDRAM initialisation after 8 refreshes at 102.7 us with no timing violation, the STATUS read with the SDRAM ready bit, and only well-formed frames at the host: 13 passed, 0 failed. It ran while nine place-and-route runs and the long top-level set shared the machine.

The release run of 61808b5 ran `make -C tb/netlist test` on the synthesized netlist of f938e87, the RTL on main: 13 passed, 0 failed, with the seven memory and multiplier model checks, the ARP reply at 24.0 us, the ID read (0x44505031) at 26.0 us, the SDRAM mode loaded after 8 refreshes at 102.7 us with no timing violation, the STATUS read 0x00000018 with SDRAM ready, and only well-formed frames (3).
