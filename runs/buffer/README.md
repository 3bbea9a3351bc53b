# Buffer runs

The buffer is `rtl/buffer/buffer_top.sv`. In proc the list packer turns clusters into 64-bit list words and the ring writer counts ring space, drops events or whole pixel records at a full ring and writes the GAP words. Words cross into sdram through a write FIFO. There `ring_sdram` holds the ring manager (write, read, highest read and acknowledged offsets, replay epoch, resend timer) and the SDRAM controller. Ring data leaves through a read FIFO into eth_tx, every word tagged with the epoch of the read that fetched it.

## SDRAM controller and its budget

The controller uses burst length 1 and issues one READ or WRITE per cycle, so a burst of any length starts at any column and ends at a row boundary without a BURST TERMINATE. A full-page burst would need that command or a precharge to stop it, and the controller is the only master of the command bus, so nothing is lost by spending a command per word. Every burst opens its row and closes it again (closed page). Initialization waits 100 us, precharges all banks, gives eight refreshes and loads the mode register (burst length 1, sequential, CL3). A reset of sdram after the first initialization skips the wait, because a row that the reset left open must be closed within tRAS max. The 32-bit word address is `{row[12:0], bank[1:0], column[7:0]}`, taken from the ring byte offset modulo the ring size.

The device figures below are assumed for a 256 Mbit x32 part at CL3, and the controller and the simulation model carry them as parameters. They are not from a datasheet of a chosen part, and must be checked against the part on the board.

| Figure | Assumed | Controller at 10 ns |
|---|---|---|
| tRCD | 20 ns | 2 cycles |
| tRP | 20 ns | 2 cycles |
| tRAS | 42 ns min, 100 us max | 5 cycles |
| tRC | 63 ns | 7 cycles (tRAS plus tRP) |
| tRRD | 14 ns | one bank open at a time |
| tWR | 14 ns | 2 cycles |
| tRFC | 70 ns | 7 cycles |
| tMRD | 2 clocks | 2 cycles |
| refresh | 8,192 per 64 ms, 7.8125 us average | one every 750 cycles (7.5 us) |
| power-up wait | 100 us | 10,000 cycles |
| tAC, tOH at CL3 | 5.4 ns, 2.7 ns | read capture below |

A write burst of 32 words issues ACTIVATE in cycle 0, WRITE in cycles 2 to 33, PRECHARGE in cycle 35 and the next ACTIVATE in cycle 37, so it moves 128 bytes in 37 cycles. A read burst precharges in cycle 34 and takes 36 cycles. A refresh costs 7 cycles in 750 (0.9%), and waits at most one burst, so the longest refresh interval is 7.9 us while the average stays 7.5 us. That leaves 128 / 37 x 100 MHz x 0.991 = 343 MB/s, 86% of the 400 MB/s peak, against 66 MB/s written plus up to 117 MB/s read while resending (183 MB/s). Write and read bursts alternate, except that writes take every slot once the write FIFO is half full (256 words), so an input above the SDRAM's capacity fills the ring and is dropped rather than stalled.

The SDRAM clock is `clk_sdram` inverted by an ODDRX1F, so a command launched at a rising edge R is sampled at R + 5 ns. Data of a READ sampled there is valid at the pins from R + 30.4 ns (two clocks and tAC later) to R + 37.7 ns (three clocks and tOH). `clk_sdram_shift` at +3.75 ns (135 degrees, three 1.25 ns steps of the 800 MHz VCO) captures at R + 33.75 ns, 3.35 ns after the window opens and 3.95 ns before it closes, and the word moves into `clk_sdram` at R + 40 ns, so `SDRAM_READ_LATENCY` is 5. Board flight times and pad delays shift the window later by their round trip and are not included. The output, address, mask and write data registers carry `syn_useioff`. The capture register stays in the fabric, because an I/O cell has one clock for its input and output registers. The data bus is driven from the cycle ahead of the first write, so its enable needs no I/O register.

## Out-of-context timing

`runs/buffer/ooc_timing.sh SEED` synthesizes `ring_sdram` (ring manager and controller, no FIFOs or crossings) and places and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 133`. The pins are left out of context, so the tristate data bus is turned into plain logic, the I/O register attribute is removed and the clock is forwarded through the fabric.

The first run missed 133 MHz because the ring manager chose the burst length, the burst kind and the rewind in one cycle from the pointer differences. The critical path ran from `last_write` through a chain of comparisons into the clock enable of `takes_left`:

```
Info: Max frequency for clock 'clk': 88.73 MHz (FAIL at 133.00 MHz)
Info: 4.35 ns logic, 6.92 ns routing
```

The burst lengths were then computed in two register stages from the registered pointer differences, and the scheduler waits four cycles (`settle`) after any pointer change so that it never acts on a stale length. The highest-read update, the resend timer comparison and the read-equals-acknowledged test were registered as well. The 64-bit compares of the host offsets later moved into `ring_window` (see Offset window below). At 6d1e006 the critical path on all three seeds is the burst-length minimum, from `write_row` to the reset input of `write_length`, 5.9 to 6.0 ns with slightly more than half of it routing.

| Run | Seed | Fmax of clk (MHz) | Target |
|---|---|---|---|
| before pipelining | 1 | 88.7 | 133 |
| 6d1e006 | 1 | 168.2 | 133 |
| 6d1e006 | 2 | 170.4 | 133 |
| 6d1e006 | 3 | 166.2 | 133 |

```
seed 3:  clk-to-q  0.40  0.40 Source manager.write_row_TRELLIS_FF_Q_3.Q
seed 3:     setup  0.29  6.02 Source manager.write_length_TRELLIS_FF_Q.LSR
seed 3:  2.64 ns logic, 3.37 ns routing
Info:     Total LUT4s:      1644/83640     1%
Info:      Total DFFs:      1161/83640     1%
```

Synthesized whole with `synth_ecp5 -nowidelut` at 6d1e006, `buffer_top` takes 2,055 LUT4, 503 CCU2C (1,006 carry LUTs), 2,485 flip-flops and 3 DP16KD (write FIFO 512 x 64, read FIFO 512 x 36). That is about 3,100 LUTs against the 2,000 of the resource estimate. Most of the excess is the 64-bit stream offsets (write, read, read-ahead, highest read, acknowledged, two waiting host offsets, replay offset) and the three 64-bit handshake crossings, each of which holds its value three times.

`runs/buffer/ooc_buffer.sh SEED` places and routes the whole `buffer_top` the same way, with each clock at its own frequency (`runs/buffer/clocks.py`). `SYNTH_OPTIONS=-nowidelut` passes the option to `synth_ecp5`. Its first run gave proc 76.4 MHz against 80 MHz. The free space of the ring writer was computed from the counters and compared with the record length in the same cycle that chose the word for the write FIFO, a 13.1 ns path into the RAM data input. The free space is now registered, one word lower than the count to cover the word that may have been accepted in the meantime, and a record keeps one more word free for a GAP word ahead of it.

| Clock | Target (MHz) | Before (MHz) | After, seed 1 (MHz) | 6d1e006, seed 1 (MHz) |
|---|---|---|---|---|
| clk (proc) | 80 | 76.4 | 110.0 | 117.7 |
| clk_sdram | 100 | 122.4 | 143.6 | 125.4 |
| clk_tx | 125 | 244.8 | 221.9 | 230.6 |
| clk_rx | 125 | 335.1 | 380.8 | 330.1 |

The run before the change used `--freq 125` for every clock with `--timing-allow-fail`, so only its figures are comparable, not its pass or fail.

The cross-clock paths between `clk` and `clk_shift` in the `ring_sdram` run are an artifact of the tristate bus turned into logic. In the full design the capture register is fed from the pad.

### Offset window

A waiting host offset was compared with the acknowledged and highest read offsets in 64 bits, which was the seed 2 critical path of `ring_sdram` after pipelining. `ring_window` makes these comparisons in two register stages on 26-bit differences, because the ring keeps acked <= read <= read_high and read_high - acked <= 2^25. Only the upper 38 bits of a host offset, which can take any value, are matched against those of acked or acked + 1. The outputs describe the offsets once these have held for two cycles, which `settled` reports.

The version at 19636a8 derived `settled` by comparing all 320 input bits with their values of the previous cycle. That cost about 290 LUT4 and 207 flip-flops, and in `buffer_top` it became the critical path of `clk_sdram` at 103 MHz on every seed, against 115 to 127 MHz with the 64-bit compares. The ring manager now drives `changed`, the OR of the write enables of the five offsets, including the update of read_high one cycle after read. `settled` is low while `changed` was high in either of the two previous cycles. A write enabled in the current cycle lands at the next edge and leaves `settled` alone, which also keeps the manager's own update of acked and read out of a loop through `settled`. The critical path of `clk_sdram` is again the synchronized write FIFO pointer into `flush_timer`, as it was before the window.

| Version | Commit | LUT4 | CCU2C | FF | clk_sdram, seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| 64-bit compares | 748b1fa | 993 | 401 | 789 | 115.5, 125.3, 126.9 |
| window, `settled` from the inputs | 19636a8 | 1,165 | 319 | 1,224 | 103.2, 103.3, 103.0 |
| window, `settled` from `changed` | 6d1e006 | 873 | 301 | 916 | 124.8, 124.6, 125.8 |

The cells are those of `ring_manager` alone, synthesized with `synth_ecp5 -nowidelut`. The clock figures come from `SYNTH_OPTIONS=-nowidelut runs/buffer/ooc_buffer.sh SEED` with `clk_sdram` at 100 MHz. The window holds the upper 38 bits of acked, acked + 1 and both host offsets for its second stage, so the flip-flops grow by 127 while the LUTs and carry cells shrink.

```
6d1e006 seed 1:  clk-to-q  0.40  0.40 Source write_fifo.g_wr_to_rd[9].sync.q_TRELLIS_FF_Q.Q
6d1e006 seed 1:     setup  0.29  8.02 Source ring.manager.flush_timer_TRELLIS_FF_Q.LSR
6d1e006 seed 1:  3.14 ns logic, 4.88 ns routing
748b1fa seed 1:     setup  0.29  8.66 Source ring.manager.flush_timer_TRELLIS_FF_Q.LSR
```

`make -C formal/ring_window formal` proves that the five outputs equal the 64-bit comparisons whenever `settled` is high. It failed as expected with `settled` taken from one cycle of history, with `<=` in place of `<` in the span test of `ack_forward`, with the acked + 1 match left out and with `resend_forward` true for a resend at acked. That `changed` covers every write of the offsets is checked only in simulation, by an `$error` in `ring_manager.sv`. With the read_high enable left out of `changed`, it stopped list_basic, wrap and resend of the buffer testbench. The formal check is not run in CI.

## Unit tests

`make -C tb/unit/buffer test` builds `tb_buffer` and `tb_sdram_model` with Verilator 5.046 (`--binary --timing`, two threads for the build) into `build/buffer/`, runs every test in its own process and ends with a line `N passed, M failed`. A test passes only if it exits normally and prints its PASS line. The SDRAM model stops the simulation with `$fatal` at the first timing or protocol violation. `make -C tb/unit/buffer lint` runs `verilator --lint-only -Wall` on the RTL with the waivers in `lint.vlt`.

The testbench host follows the eth_tx rules of the protocol models: a word of the announced epoch is taken, a word 1 to 7 epochs ahead waits for its announcement, and an older one is dropped at once. Every list word that reaches the host is compared with the `ListPacker` of the C++ model (`model/src/output.cpp`, linked in through DPI), which is fed the same clusters. A GAP word must count exactly the clusters missing before the next word, and its encoding and the TIME word after it must match the model.

| Test | What it shows | Result |
|---|---|---|
| model_checks | 15 cases drive the model directly, each violation must be flagged and legal sequences must not be | pass |
| list_basic | every list word kind, TIME words at ts[51:32] changes and after START, items outside a run and unknown markers not written | pass, 55 words |
| wrap | 64 KB ring, 90,000 events at 8 M/s with prompt acknowledgements, no drop and no GAP word | pass, 720,024 bytes, 10 wraps |
| resend | one 1 KB packet lost, RESEND, rewind in a new epoch, exact stream | pass, 1 rewind |
| timeout | the same packet lost and no RESEND, rewind by the 50 us timer | pass, 1 rewind |
| full_list | host stalled until the ring is full, events dropped, one GAP word with their count | pass, 3,019 dropped |
| full_mapping | 8 records of 66,080 bytes into a 128 KB ring with the host stalled, whole records dropped, GAP words of kind 1 | pass, 5 dropped in 2 GAP words |
| ack_beyond | ACK above the highest offset read and ACK below the current one ignored, a valid one taken | pass |
| sdram_reset | sdram reset alone in mid-traffic, write FIFO refuses for the whole reset, acknowledgement in the first cycle after it, stream restarts at offset 0 with a GAP word first | pass, 57 dropped, 65 lost with the ring |
| sdram_reset_mapping | sdram reset alone in the middle of a pixel record, the cut record counted as dropped, a GAP word of kind 1 first after the restart, later records whole | pass, 6 dropped, 3 lost with the ring |
| tx_reset | eth_tx reset alone, stream valid low during it, rewind when the read FIFO is released | pass |
| rx_reset | eth_rx reset alone for 32 us in mid-traffic, acknowledgements offered during it do not arrive, later ones free the ring | pass |
| proc_reset | proc reset alone in mid-traffic, inputs refuse during it, a START in the first cycle after it is taken once the ring position is known | pass |
| rate | 16 M events/s (128 MB/s written and read) with prompt acknowledgements, no drop | pass |
| rewind_storm | 2 us resend timer while the MAC stalls for 200 us, 99 rewinds wrap the 4-bit epoch, stream exact afterwards | pass |
| resend_burst | eth_tx at 2 MHz and a RESEND every 3 eth_rx cycles for 24 us, rewinds wait for the previous announcement, stream exact | pass, 17 announcements |
| resend_storm | the same at 125 MHz eth_tx, rewinds at least 100 sdram cycles apart | pass, 22 announcements |
| full_list_even, full_mapping_even, stall_even, stall_full_even | the stall tests with the read FIFO stopping at the other parity | pass |

With `+gap=3` the rate test sustains 20 M events/s (160 MB/s written and 160 MB/s read, 80% of the peak) without a drop. At 26.7 M events/s offered (`+gap=2`) it drops events, as the write priority above intends.

Each check was seen to fail on a bad input. With the write recovery wait of the controller set to 0, list_basic and wrap stop on `sdram_model: tWR on bank 0`. With the EVENT word taking flags[3:1] instead of flags[2:0], list_basic fails on the first event word. Without the TIME word after a GAP word, full_list fails where the model writes it. With the capture clock at +0.2 ns or +8.0 ns instead of +3.75 ns, list_basic fails on every word read, and the phases from +0.6 ns to +7.5 ns pass, which is the model's valid window. With the epoch held instead of advanced on a rewind, resend_burst and rewind_storm fail on the first replayed word. Before the read epoch was carried through the controller's read pipeline, the tail of a read burst took the epoch of the next request, and resend and tx_reset failed on duplicated words.

Before a GAP word could go out on its own, sdram_reset_mapping failed: the records dropped at the end of the test were never reported in the stream, because the GAP word waited for a record that did not come. A GAP word is now written alone once a whole record (or, in list mode, an event and the marker reserve) fits again.

The rule that a rewind waits until eth_tx has taken the previous announcement comes from the protocol models. No unit test fails without it: at this level a word of the new epoch did not overtake its announcement even at a 2 MHz eth_tx clock, so only the models show the case.

### Read FIFO watch and rewind spacing

The sdram side takes a full read FIFO for an eth_tx held in reset, so the
bench now fails a test at the first sdram cycle in which the FIFO is full
while its reset hold is off, and prints the peak level and the rewind
spacing at the end of every test. The host judges the words after a queue
of four, like the register slice and the sender input buffer of the
Ethernet unit, and the tests named `_even` repeat the four stall tests with
a queue of three, so that the FIFO stops at the other parity. `resend_storm`
repeats `resend_burst` with eth_tx at 125 MHz, where only the 1 us spacing of
the ring manager holds the rewinds apart, and every test fails on two
rewinds closer than 100 sdram cycles.

| Ring manager | Result |
|---|---|
| reads up to 512 words, the reservation of 384d0f5 | 3 passed, 6 failed of the stall tests: `stall`, `stall_full` and all four `_even` tests, `read fifo full while eth_tx is out of reset` |
| reads up to 510 words, 1 us between rewinds (0855629) | 23 passed, 0 failed, peak level 510 |
| no rewind spacing | `resend_storm` and `rewind_storm` fail, rewinds 5 and 6 sdram cycles apart |

With the old reservation `full_list` and `full_mapping` peak at 511 words
and pass, which is why the earlier watch saw no fill with a one-word host.

## Not checked

The I/O timing at the SDRAM pins is not analyzed, because nextpnr does not time pads, and board delays are not modelled. The packing of the output registers into I/O cells was checked only on `ring_sdram` placed with the SDRAM pins of `constraints/pins.lpf`, where all 55 registers packed and placement then ran out of I/O sites for the other ports. A four-state simulation was not run. Not tested: a change of ring size while data is in the ring (it must only change while the ring is empty), the 64-bit offset wrap, and the SDRAM model with burst lengths other than 1, which it rejects.
