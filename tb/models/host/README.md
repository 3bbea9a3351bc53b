# PHY and host model

`host::Model` stands for the PHY and the host computer on the far side of the
RGMII pins. It is plain C++17 without Verilator headers, so any harness can
drive it. The model builds frames to the device with a correct preamble, FCS,
IPv4 header checksum and UDP checksum, and checks every frame that the device
sends before it parses it.

## Line side

The harness calls the model on every edge of the two RGMII clocks.

| Call | When | Effect |
|---|---|---|
| `transmit_edge(rising, nibble, ctl)` | before each edge of `eth_rxc` | returns the nibble and control level to drive into the device for that edge |
| `receive_edge(rising, nibble, ctl)` | after each edge of `eth_txc` (or of `clk_tx`) | takes the nibble and control level that the device drives |

On the rising edge the nibble is bits 3:0 of the byte and the control is the
data valid or transmit enable. On the falling edge the nibble is bits 7:4 and
the control is valid xor error. `transmit_byte` and `receive_byte` do the same
once per byte for a harness without DDR cell models. Frames to the device
leave back to back with `Config::gap` idle bytes between them.
`abort_transmit()` drops a frame cut by a link loss, so that the next frame
starts at once.

## Host side

| Call | Frame sent to the device |
|---|---|
| `send_arp_request(ip)` | broadcast ARP request for `ip` |
| `send_echo(id, sequence, data, mac, bad_fcs, bad_ip)` | ICMP echo request, optionally to another MAC address or with a broken FCS or IPv4 checksum |
| `send_command(sequence, ops)` | register command on port 7700 |
| `send_ack(offset)`, `send_resend(offset)` | ACK or RESEND on port 7701 |
| `send_frame(frame, bad_fcs)` | any frame, given without preamble and FCS, padded to 60 bytes |

Replies land in `arp_replies`, `echo_replies` and `replies`. Every check that
fails adds a line to `errors`, so a harness fails a test when `errors` is not
empty. Frames that fail the FCS or preamble check are counted in `bad_frames`
and are errors unless `tolerate_bad_frames` is set, for example while a reset
cuts a frame.

## Stream

Data packets are reassembled as the replay rules of the stream describe for
the host. The model keeps `stream`, every byte below its acknowledged offset,
takes a packet only at exactly that offset, compares the overlap of a packet
below it with the bytes it holds, and acknowledges cumulatively after every
packet. A packet above the offset counts as a gap and is answered with RESEND.
The packet counter must step by one or restart at 0.

| Member | Effect |
|---|---|
| `drop_data = n` | the next n data packets are lost |
| `duplicate_data = n` | the next n data packets arrive twice |
| `stall = true`, `end_stall()` | no acknowledgements or resend requests until the stall ends, which sends one acknowledgement |
| `auto_ack`, `auto_resend` | turn the automatic messages off |
| `data_observer` | called with offset, payload and length of every data packet before faults apply |

Every second acknowledgement carries a zero UDP checksum, so both forms are
exercised.

## Cut records and list runs

`record_cuts(stream, ended)` and `list_cuts(stream)` find what a proc reset
cut short, by the rules of the specification (Resets of one domain, proc).
Each cut gives its first word, the words of it that arrived and the word at
which the stream goes on.

In a mapping stream every word of a record is compared with its header word
0, and with the layout of a GAP word. A match ends the record only when the
next word matches as well (the counter-word field of header word 1 after a
header, a header after a GAP word), because bins can imitate either word.
With `ended` a last record still short of its length counts as cut. In a list
stream a START word that follows a run without its STOP word marks the cut,
and `below_time` tells whether that START carries a timestamp below the cut
run's last one.
