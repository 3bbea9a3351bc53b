# Ethernet unit runs

These runs time `eth_top` alone, out of context, on the LFE5U-85F grade 8 in
CABGA554 with the static placer, and record the unit testbench. The target is
167 MHz on both 125 MHz domains (eth_tx and the receive clock), a third above
the line rate, and 107 MHz on proc. The flow is `make -C runs/eth/ooc timing
SEED=n`. It synthesizes with `read_slang` and `synth_ecp5`, then runs

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
      --placer static --router router2 --seed n --threads 2 \
      --json eth_top.json --pre-pack clocks.py --report report-n.json

with no allow-fail option. Out of context nextpnr places `IDDRX1F` and
`ODDRX1F` only at real pads, so `runs/eth/ooc/primitives.sv` replaces them
with fabric flops for this run alone. The receive stand-in keeps its
falling-edge flop, which makes the half-cycle path visible. `DCCA` is replaced
by a plain connection, because router1 failed an assertion and router2 could
not route the DCCA output out of context; nextpnr promotes the receive clock to
a global net on its own. The clocks are given in `clocks.py` as 167 MHz on
`clk_tx` and `eth_rxc` and 107 MHz on `clk`. Cross-domain paths are reported
by nextpnr but not constrained here, and hold is not checked by this run.

## Timing

The first complete route reached 104 MHz on the receive clock and 106 MHz on
eth_tx. Almost every failing path was routing, not logic: a register with a
fanout of 80 to 460 flops, or an enable made from two levels of logic ahead
of such a fanout, took 2.5 to 5.8 ns of routing alone. The fixes, in the order
the reports asked for them:

* The frame checks in eth_rx were split into stages of one compare per flop,
  the header fields are taken with a one-hot position strobe instead of a
  position decode, the last-byte flags are compared a byte ahead, and the
  preamble and delimiter bytes are flagged in the RGMII receiver.
* The checksum sums take each byte a cycle late, behind a register.
* The lengths, the IPv4 checksum and the last-byte flag of a transmit frame
  are computed during the preamble, and the end of a frame comes from a
  down-counter.
* The transmit header moved from a 64-way byte mux into a 58-byte shift
  register. Its four quarters load from four strobes made by delay chains of
  different lengths, because Yosys merges identical flops and a single strobe
  with 464 loads took 5.7 ns of routing.
* Descriptors of the ARP, echo, command and reply jobs are held by their
  source under a level handshake and read in place, instead of passing
  through a wide `cdc_handshake` whose enable sat behind a reset and a
  compare. The stream destination is offered the same way. The settings
  still cross in `cdc_handshake`, followed by plain copies.
* The choice of the next frame is registered, the candidates for the frame
  fields are registered a cycle ahead of the latch, and the fields load on
  two flops, the choice flop and a copy of it without reset, which Yosys
  does not merge.
* The Yosys mapping of `DP16KD` has no output register, so a block RAM read
  costs 4.1 to 4.3 ns to its first flop. Transmit body words pass three registers
  before the source select and are read five cycles ahead, so that the first
  register can sit by the RAM. The read ports run on every cycle without an
  enable, the reply buffer is 32 entries of 64 bits so that it maps to
  distributed RAM, and the read address is a register of its own.
* The wide handshakes see a one-cycle-late copy of their domain reset.

`sdp_ram` used with one clock for both ports gets read-during-write bypass
logic from Yosys (52 `LUT4` and 75 flops for 512 by 32 bits), which sits
behind the packet buffer's read address. An `(* no_rw_check *)` attribute on
its memory removes that logic (checked on a copy of the cell outside the
repository). This unit never reads a packet buffer address in the cycle it is
written, because a slot is filled and sent at different times.

| Run | eth_rxc (MHz) | clk_tx (MHz) | clk (MHz) |
|---|---|---|---|
| first route, seed 1 | 104.32 | 106.03 | 144.15 |
| final, seed 1 | 192.38 | 165.40 (fails) | 152.00 |
| final, seed 2 | 179.05 | 171.64 | 182.68 |
| final, seed 3 | 167.50 | 177.49 | 174.46 |
| final, seed 4 | 195.92 | 177.59 | 160.75 |

Seed 1 misses the target on eth_tx by 1%:

    ERROR: Max frequency for clock  'clk_tx': 165.40 MHz (FAIL at 167.00 MHz)
    clk-to-q  4.10  4.10 Source icmp_buffer.memory.0.0.DOA14
     routing  1.95  6.05 Net icmp_rd_data[14]

The block RAM leaves 1.9 ns for the route to the first register, and the
placer put that register 1.95 ns away. Seed 3 passes the receive clock with
0.02 ns to spare, on a single net (the load strobe of the offered stream
destination, 80 loads, 5.57 ns of routing). Every change above moved the
worst path to another wide net rather than removing the pattern, and results
moved by up to 10% from seed to seed, because the static placer spreads the
wide registers differently each time. An output register on the block RAMs
would take most of the 4.1 ns clock-to-output out of the eth_tx paths, but
the Yosys mapping offers none. The target is therefore met on three of four
seeds, and not on the default seed 1.

### Registered stream input and local resets

The whole-device route put the read FIFO's block RAM output through the
stream sender's take decision back into the read enable of the same RAM, and
it routed the domain resets across the die into the load enables of the
crossings. The sender now decides on a two-entry buffer (`skid_buffer`)
between the read FIFO and `eth_stream`. Its data registers load only from
its own write slot, its `in_ready` and `out_valid` are registers, and only
its slot pointers and flags depend on the sender's ready. Every synchronous
user of `rst`, `rst_rx` and `rst_tx` in `eth_top` takes its own copy
(`reset_copy`), asserted with the domain reset and released one edge after
it. The sender classifies a word's epoch through two 16-entry tables
registered from its epoch, instead of a subtraction, and judges no word in
the cycle after a reset or an announcement. In `eth_tx` the job choice and
each group of candidate fields read their own registered copy of the
pending flags, and each quarter of the header has its own copy of the ARP
flag.

These runs used the installed tools (Yosys 0.69, nextpnr 0.11.1), on which
the unchanged RTL of commit 500464d no longer gives the 165.40 MHz above. It
was run again as the reference.

| RTL | Seed | clk_tx (MHz) | eth_rxc (MHz) | clk (MHz) |
|---|---|---|---|---|
| 500464d | 1 | 176.03 | 202.92 | 159.03 |
| 500464d | 2 | 176.46 | 188.36 | 184.40 |
| 500464d | 3 | 177.37 | 184.47 | 153.66 |
| buffer and eth_tx copies | 2 | 172.12 | 190.11 | 162.00 |
| buffer and eth_tx copies | 3 | 147.04 (fails) | 193.27 | 154.94 |
| all reset copies | 1 | 140.94 (fails) | 183.45 | 141.58 |
| all reset copies | 2 | 167.08 | 201.61 | 129.23 |
| all reset copies | 3 | 173.22 | 202.06 | 163.99 |
| final | 1 | 169.55 | 187.69 | 168.49 |
| final | 2 | 160.26 (fails) | 176.30 | 166.22 |
| final | 3 | 157.01 (fails) | 188.22 | 163.00 |

The receive clock passes on every run. eth_tx misses the target on seeds 2
and 3 of the final RTL. The worst paths of the intermediate runs were, in
turn, a pending flag driving the candidate multiplexers (6.1 to 6.4 ns of
routing on one net), the ARP flag driving the header layout (5.5 ns), and
the loop from the buffer output through the epoch test and the take
decision back into the buffer (6.0 to 6.8 ns, six LUT levels). The fixes
above removed the first two. The final runs report:

    seed 2: clk-to-q 0.40 Source transmit_reset.copy
            routing  2.46 Net transmit_rst (75,25) -> (60,37)
            1.40 ns logic, 4.84 ns routing
    seed 3: clk-to-q 0.40 Source stream_slice.pop
            routing  1.53 Net stream.settling_LUT4_B_A_LUT4_C_Z[4]
            1.69 ns logic, 4.68 ns routing

Seed 2 ends on the reset copy of `eth_tx`, which still fans out to every
reset of the transmit path, and seed 3 on the decision loop of the stream
buffer. A copy per group of `eth_tx` registers and a take decision
registered one word ahead are the next steps. Out of context the read FIFO
itself is absent, so these runs do not show the path that the buffer
removes, only what it costs.

### Sender input buffer

On the routed seeds of the whole design eth_tx failed on the path from the
stream slice's read slot through the sender's epoch lookup
(`current_table[stream_epoch]`), the announcement, settling, close and
slot-full terms and back into the slice as its pop. Out of context the same
loop was the worst eth_tx path of two of three seeds of commit 384d0f5:

    seed 1: clk-to-q 0.40 Source stream_slice.pop_TRELLIS_FF_CE.Q
            routing  1.57 Net stream.settling_LUT4_C_B[6]
            1.51 ns logic, 5.82 ns routing
    seed 2: clk-to-q 0.40 Source stream_slice.pop_TRELLIS_FF_CE.Q
            routing  1.07 Net stream.take (66,48) -> (73,48)
            1.25 ns logic, 5.61 ns routing

`eth_stream` now takes words into a two-entry input buffer of its own, built
like `skid_buffer`. Each entry keeps its word, its epoch and the two class
flags of that epoch (current, old), which are looked up when the word is
pushed and again every cycle after, so that an announcement reaches them a
cycle after the tables. The take and the drop are formed from flops alone,
and the pop goes back only into the buffer's own slot pointers and flags.
The data registers load on a push, whose enable comes from the buffer's
registered ready. No word is judged in the three cycles from an announcement
or a reset. A first version with a single head register, loaded on the
take, removed the loop too but left the take on the load enable of 36 flops
(2.1 to 2.5 ns of routing on seeds 1 and 2), and was not kept. The same
commit range adds the `RX_DROPS` counter, a `pulse_sync` from eth_rx and a
32-bit count in proc, which the recipe now lists among its sources.

All runs below use the recipe above, on the installed tools, 167 MHz on
eth_tx and the receive clock:

| RTL | Seed | clk_tx (MHz) | eth_rxc (MHz) | clk (MHz) |
|---|---|---|---|---|
| 384d0f5 | 1 | 136.35 (fails) | 193.61 | 136.61 |
| 384d0f5 | 2 | 145.75 (fails) | 190.99 | 176.24 |
| 384d0f5 | 3 | 141.70 (fails) | 182.75 | 147.91 |
| head register | 1 | 168.61 | 211.24 | 146.22 |
| head register | 2 | 151.40 (fails) | 179.08 | 160.88 |
| head register | 3 | 167.20 | 184.88 | 137.85 |
| 91872f3 | 1 | 166.86 (fails) | 193.05 | 167.17 |
| 91872f3 | 2 | 153.40 (fails) | 196.73 | 172.15 |
| 91872f3 | 3 | 163.35 (fails) | 170.42 | 168.78 |
| 83a02d6 | 1 | 160.85 (fails) | 186.15 | 159.01 |
| 83a02d6 | 2 | 189.47 | 167.00 (fails) | 146.58 |
| 83a02d6 | 3 | 162.55 (fails) | 193.54 | 176.21 |

83a02d6 differs from 91872f3 only in one more term of the drop count in
eth_rx, which moved the placement. Against 384d0f5, eth_tx gains 8 to 31 MHz
per seed with 91872f3 and 21 to 44 MHz with 83a02d6, and the slice loop is
gone from the reports. The aim of 167 MHz is met on one seed of three
(seed 2 of 83a02d6), and the receive clock of that seed misses by less
than 0.01 MHz. Seed 3 of 384d0f5 ended on an unrelated net with
6.66 ns of routing (`transmit.destination_capture` into the enable of
`destination_ok`). Most worst paths of the new RTL start at one flop,
`transmit.pipe_reset.rst_out`, which drives the nets of every eth_tx reset
copy (`count_rst_tx`, `stream_rst`), because this recipe flattens the design
and Yosys merges the copies:

    91872f3 seed 2: Net count_rst_tx -> stream.epoch enable -> slot_offset write, 1.02 ns logic, 5.50 ns routing
    91872f3 seed 3: Net count_rst_tx -> stream.accept -> push -> stale_0, 1.29 ns logic, 4.83 ns routing
    83a02d6 seed 1: routing 3.62 Net count_rst_tx (84,29) -> (55,43), then accept, push and current_1,
                    1.24 ns logic, 4.98 ns routing
    83a02d6 seed 3: stream.send_slot -> transmit.start -> f_identification enable, 1.12 ns logic, 5.04 ns routing

The whole-design synthesis keeps the copies apart (`flow/synth.tcl`), so the
reset paths do not exist there. The last path runs from the sender's slot
flags into the job choice of eth_tx (`packet_ready` into `start`) and
remains. A run with `synth_ecp5 -nowidelut`, as in the whole design, but
still flattened, gave 155.26, 163.56 and 172.95 MHz for 384d0f5 and 154.08,
141.06 and 176.68 MHz for 91872f3 on seeds 1 to 3, again ending on the
merged reset net on seed 2 and on `packet_done` from eth_tx into the
sender's fill slot on seed 1. That run is not a recipe of this record.
Synthesis of 83a02d6 gives 2,696 `LUT4`, 437 `CCU2C` and 5,537 flops
against 2,531, 421 and 5,417 for 384d0f5.

The recipe was then run once more with the reset copies kept apart as in
the whole design (`read_slang --best-effort-hierarchy`, `keep_hierarchy` on
`reset_copy` through `synth_ecp5`, then `flatten`), on the RTL of 384d0f5
and of cd2a2b0 (the eth RTL of 83a02d6):

| RTL | Seed | clk_tx (MHz) | eth_rxc (MHz) | clk (MHz) |
|---|---|---|---|---|
| 384d0f5 | 1 | 165.10 (fails) | 195.16 | 158.00 |
| 384d0f5 | 2 | 131.29 (fails) | 177.27 | 163.88 |
| 384d0f5 | 3 | 137.70 (fails) | 193.31 | 143.18 |
| cd2a2b0 | 1 | 145.77 (fails) | 178.35 | 146.65 |
| cd2a2b0 | 2 | 175.72 | 165.43 (fails) | 158.65 |
| cd2a2b0 | 3 | 176.09 | 175.62 | 140.00 |

The worst eth_tx path of 384d0f5 is the slice and sender decision on all
three seeds (4.26 to 5.34 ns of routing). With cd2a2b0 eth_tx meets the aim
on seeds 2 and 3, and seed 1 ends on `transmit.f_kind` through
`packet_done` into the sender's slot flags, with 3.52 ns of routing on the
`f_kind` net alone. Registering `packet_done` and `packet_busy` in eth_tx
is the next step for that path. It changes the slot handshake by a cycle
and was not made. The receive clock misses on seed 2 by 1%.

Not checked: a route of the whole design with this RTL, which decides
whether eth_tx closes.

### Input buffer on `skid_buffer`

The sender's input buffer repeated the slot pointers, flags and data
registers of `skid_buffer`. `eth_stream` now instantiates `skid_buffer` for
the words and keeps only the two epoch entries beside it, each with its two
class flags, looked up at the push and every cycle after as before. Those
entries need the slot pointers, which `skid_buffer` keeps inside, so they
carry a copy that moves with the same push and pop. The take and the drop
still read flops alone: the class flag of the head entry, the buffer's
`out_valid` and the settling flags. The buffer clears on the sender's reset
asynchronously, where the old flags cleared at the next edge with
`stream_ready` gated by the reset, so the port sees the same cycles.

Synthesis with `synth_ecp5` as in the recipe above, before (commit 37415da)
and after:

| Scope | RTL | LUT4 | PFUMX | L6MUX21 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|---|
| `eth_top` | 37415da | 2,696 | 263 | 23 | 437 | 5,537 |
| `eth_top` | skid buffer | 2,620 | 252 | 14 | 437 | 5,539 |
| `eth_stream` alone | 37415da | 303 | 37 | 6 | 43 | 278 |
| `eth_stream` alone | skid buffer | 283 | 23 | 0 | 43 | 280 |

The two further flops are the copied slot pointers. The unit testbench
ends `14 passed, 0 failed` and the buffer testbench `23 passed, 0 failed`
before and after. The top-level cases `list_sum`, `ring_wrap`,
`reset_eth_tx`, `timeout_resends`, `cut_record`, `cut_list`,
`cut_list_late` and the seven resend, rewind and timeout scenarios give
14 passed, 0 failed before and after (`run_cases.py --only`). No route was
run on this RTL.

## Resources

Synthesis of the final RTL gives 2,431 `LUT4`, 410 `CCU2C`, 225 `PFUMX`,
70 `TRELLIS_DPR16X4`, 5,162 flops and 2 `DP16KD`. Counting a `CCU2C` as two
LUTs that is about 3,250 LUTs of logic against the 3,500 of the
requirements. With the carry halves and the distributed RAM nextpnr counts
3,905 `TRELLIS_COMB`, above that figure. The unit uses 2 block RAMs of 8,
the packet buffer (two slots of 1,024 bytes) and the echo buffer (1,476
bytes), and the command and reply buffers are distributed RAM. The header
shift register alone holds 464 of the flops.

The registered stream input and the copies cost flops. Synthesis with the
installed Yosys gives:

| RTL | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| 500464d | 2,346 | 410 | 5,087 | 70 | 2 |
| final | 2,463 | 405 | 5,215 | 70 | 2 |

No storage has been moved out of flops yet. The largest groups are the
header shift register (464), the settings handshakes with their plain
copies (624 for both receive and transmit), the candidate and frame fields
of `eth_tx`, and the reply descriptor in the bridge.

## Unit testbench

`make -C tb/unit/eth test` lints the unit with `verilator --lint-only -Wall`
(waivers in `tb/unit/eth/lint.vlt`, each with its reason), builds the
Verilator harness into `build/eth/unit` and runs fourteen tests. The last
line reads `14 passed, 0 failed`.

| Test | Checks |
|---|---|
| arp | reply to a request for the own address, none for another |
| echo | replies with 56, 1,472, 33, 0 and 1 data bytes, identical data |
| bad_frames | no reply to a bad FCS, a foreign MAC, a bad IPv4 checksum, a 1,473-byte echo or a command with a bad UDP checksum, then one reply to a good frame |
| register | six operations, bus order, status 0, 1 and 2, read data |
| duplicate | a repeated sequence number is not executed and gets the saved reply byte for byte |
| stream | 32,808 bytes in 33 packets, the last one flushed, counter register, no timeout resend counted |
| resend | one lost packet, RESEND, replay in a new epoch with old words dropped, `timeout_resends` equal to the replays the bench started on its timer |
| rx_reset | receive clock stopped mid-stream, `rst_rx` seen, a frame in the first cycle after the reset, stream completed, command answered |
| tx_reset | `rst_tx` in the middle of a frame, a word waiting in the first cycle after the reset, stream completed, command answered |
| stall | no acknowledgements for 700 us, timeout replays, stream completed, `timeout_resends` equal to the bench's timeout replays and above zero |
| duplicate_data | four packets delivered twice and checked |
| no_destination | no data before a command names the host |
| settings | a new IPv4 address takes effect, ARP for the old one is not answered |
| slow_receive_clock | receive clock 500 ppm slow, one lost packet, stream completed |

Every test also checks that `stream_ready`, `bus_req`, `ack_load` and
`resend_load` stay low while their domain is in reset, and that no data
packet carries words of another offset.

The checks were seen to fail on broken RTL, each time on the final RTL with
one line changed. With the duplicate test inverted in `eth_bridge.sv` (`!=`
for `==` on the sequence number) the run ended `13 passed, 1 failed`
(duplicate). With the epoch test removed from `eth_stream.sv`
(`word_current = synced`) it ended `10 passed, 4 failed` (resend, tx_reset,
stall and slow_receive_clock, data packets carrying words of another
offset). Both lines were restored and the run passed again.

The stall test first failed on the testbench's own buffer model, which moved
its read pointer forward after an acknowledgement without announcing it. The
sender counts offsets from the last announcement, so every jump of the read
pointer must come with a new epoch, as the ring manager does.

## Timeout resends

The buffer starts a replay on its resend timer when the host acknowledges
nothing for `RESEND_TIMEOUT`. `eth_top` counts these replays when the
sender takes their announcement, from the input `replay_timeout`, which
must cross with `replay_epoch` and `replay_offset` and be high when the
announced replay came from the timer. The count is kept in eth_tx, cleared
by the eth_tx reset, and copied into proc every 64 eth_tx cycles through a
`cdc_handshake`, like `packets_sent`. It appears at the output
`timeout_resends`.

| Address | Name | Access | Width | Reset | Domain | Meaning |
|---|---|---|---|---|---|---|
| 0x081C | TIMEOUT_RESENDS | RO | 32 | 0 | eth_tx | replays started by the resend timer |

A write gets status 1 and a read while eth_tx is in reset gets status 2, as
for `RESENDS`. The buffer does not drive `replay_timeout` yet, and the top
level does not connect either port, so the whole-design lint reports both
as missing until it does. With the increment removed from `eth_top.sv` the unit run
ended `13 passed, 1 failed` (stall, `timeout_resends counter, 0 of 2`), and
passed again once it was restored.

## Received frames dropped after an eth_rx reset

`RX_DROPS` (0x0828) counts the frames that eth_rx drops whole while it
recovers from its reset. eth_rx raises `reset_drop` for a frame judged
before the network settings are valid again, and for a valid echo request
or command whose preamble ended while the receive buffers were still held
(`wake`, 15 cycles). The pulse crosses to proc in a `pulse_sync`, and proc
keeps the 32-bit count, which only the proc reset clears.

The first version counted only the frames judged before the settings were
valid. The top-level case `eth_rx_drops`, which releases a command frame at
ten delays from the last cycle of an eth_rx reset and compares `RX_DROPS`
with the frames that ended at eth_rx without a reply after each trial, then
failed:

    info  trial 4: 1 frames dropped, RX_DROPS 0 (status 0), 4 expected
    FAIL  RX_DROPS equals the frames dropped whole after every trial

The five frames released 0 to 7 cycles after the reset were dropped because
the command buffer was held, while the settings had already crossed a few
cycles after the reset from the value that proc offered during it. With the
buffer term the case passes (`RX_DROPS` 1 to 5, as expected). On the RTL of
384d0f5 the register does not exist and the case fails at its first read:

    FAIL  RX_DROPS reads 0 with status 1 after the proc reset

| RTL | `eth_rx_drops` |
|---|---|
| 384d0f5 | 0 passed, 1 failed (bad address) |
| 91872f3, settings term only | 11 passed, 1 failed (count 0 of 4) |
| 83a02d6 | 12 passed, 0 failed |

The frames judged before the settings are valid are not reached by any
case, because the settings cross within a few cycles of the end of the
reset unless proc was in reset as well.

Every top-level case now also fails when the read FIFO fills while its
reset hold is off. With the RTL of 83a02d6 the cases that touch the stream
pass with that watch: `ring_wrap`, `timeout_resends`, `reset_eth_tx`,
`reset_eth_rx`, `first_cycle_eth_rx`, `eth_rx_drops` and the 13 protocol
scenarios, 19 passed, 0 failed (`run_cases.py --only`, two at a time). With
the full-depth reservation of 384d0f5, `ring_wrap`, `ack_jump_full_ring` and
`resend_with_full_fifo` still pass, because with five words held between
the FIFO and the sender a steady stall leaves the FIFO at an odd level, so
only the buffer bench shows that reservation fill the FIFO. With the
reservation raised to 514 words on purpose, `ring_wrap` fails on the watch:

    FAIL  read fifo full at 3650.7 us while eth_tx is out of reset

These top-level runs were made on a copy of the branch in which `reg_file`
initializes the `diagonal` field of `coinc_cfg`, which the 2.0 package added
and the branch point does not yet set, so that the top level elaborates.

## Not covered

The run does not time the real DDR cells, the pads or the cross-domain
paths, and checks no hold times. The RTL elaborates in Icarus 13
(`iverilog -g2012`), but no four-state simulation was run. The unit tests
run the receive clock 500 ppm fast or slow against eth_tx with proc at
80 MHz, and do not reset proc. Ten- and hundred-megabit links are not
supported.
