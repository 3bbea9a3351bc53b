# Packed image and configuration flash

## Closing route

The release run of a fresh clone of commit 1f12952 (`runs/top/README.md`,
Closing route) packed the image and the flash layout from the committed seed
3, whose every clock is met, without an override (excerpt of the log):

```
$ make seeds && make flash-image
committed seed 3: met; other seeds met: 1 of 3
build/image/dpp_top.bit: 2259199 bytes, USERCODE 0x00010000
upgrade slot: bitstream of 2259195 bytes at 0x000100, USERCODE 0x00010000, BOOTADDR 0x400000
golden slot: bitstream of 2259195 bytes at 0x400100, USERCODE 0x00010000, BOOTADDR 0x000000
build/image/flash.bin: 8388608 bytes (64 Mbit)
build/image/upgrade.bin: 2259456 bytes for 0x000000, 35 of 64 sectors
```

The USERCODE is the design's version (`DEVICE_VERSION` 0x00010000 of
`rtl/dpp_pkg.sv`), which the VERSION register also returns. The
sections below record how the targets were first shown on routes that missed
timing.

The first trials ran on the textual configuration of run H
(`runs/top/README.md`, commit df2994a, seed 1), whose `dpp_top.config`,
`report.json`, `summary.txt` and `nextpnr.log` were copied into
`build/pnr/seed1_f_alt`; the figures of the sections below come from that
copy with Trellis 1.4-12-ge821bcb.

## Run S, before timing closed

The committed seed of run S (commit 06cd5be, routed by `make release` in a
clean clone of fcc5896) was packed in the same way, in 57 s:

```
$ make flash-image ROUTE=<clone>/build/pnr/seed1 ALLOW_TIMING_MISS=1
<clone>/build/pnr/seed1: $glbnet$clk_eth_tx 102.55 MHz against 125.00 MHz
<clone>/build/pnr/seed1: $glbnet$clk_proc 62.06 MHz against 80.00 MHz
<clone>/build/pnr/seed1: $glbnet$clk_sdram 97.96 MHz against 100.00 MHz
packing from a route that misses timing, for evaluation only
build/image/dpp_top_timing_missed.bit: 2259199 bytes, USERCODE 0x00010000
upgrade slot: bitstream of 2259195 bytes at 0x000100, USERCODE 0x00010000, BOOTADDR 0x400000
golden slot: bitstream of 2259195 bytes at 0x400100, USERCODE 0x00010000, BOOTADDR 0x000000
build/image/flash_timing_missed.bin: 8388608 bytes (64 Mbit)
build/image/upgrade_timing_missed.bin: 2259456 bytes for 0x000000, 35 of 64 sectors
```

The crossing check of this route passes, so the gate names only the three
clocks that miss. The image is larger than run H's by the 23 block RAMs that
the spectrum unit took since.

## Gate

Without the override the image target refuses the route and writes nothing:

```
$ make image ROUTE=build/pnr/seed1_f_alt
build/pnr/seed1_f_alt: $glbnet$clk_eth_tx 63.03 MHz against 125.00 MHz
build/pnr/seed1_f_alt: $glbnet$clk_proc 47.94 MHz against 80.00 MHz
build/pnr/seed1_f_alt: $glbnet$clk_sdram 90.21 MHz against 100.00 MHz
build/pnr/seed1_f_alt: clk_eth_rx 91.78 MHz against 125.00 MHz
build/pnr/seed1_f_alt: summary.txt: crossings not shown within their bounds
refusing to use build/pnr/seed1_f_alt, which does not meet timing (ALLOW_TIMING_MISS=1 packs it for evaluation under a _timing_missed name)
make: *** [Makefile:90: image] Error 1
```

The copied summary predates the crossing check of `scripts/pnr.py`. Summarised
again with `pnr.py --summarise-only` (folder `seed1_f_alt_now`), the same
route also shows two crossing failures, and `scripts/image.py check` lists
them as well.

## Evaluation image and flash

```
$ make flash-image ROUTE=build/pnr/seed1_f_alt ALLOW_TIMING_MISS=1
+ ecppack --input build/pnr/seed1_f_alt/dpp_top.config --bit build/image/dpp_top_timing_missed.bit --usercode 65536 --freq 9.7
build/image/dpp_top_timing_missed.bit: 2205885 bytes, USERCODE 0x00010000
+ ecpmulti --flashsize 64 --input ... --input ... --address 0x400000 --output .../slots.bin
+ ecpmulti --flashsize 128 --input ... --golden ... --goldenaddr 0x400000 --input ... --address 0x800000 --output .../jump_source.bin
upgrade slot: bitstream of 2205881 bytes at 0x000100, USERCODE 0x00010000, BOOTADDR 0x400000
golden slot: bitstream of 2205881 bytes at 0x400100, USERCODE 0x00010000, BOOTADDR 0x000000
build/image/flash_timing_missed.bin: 8388608 bytes (64 Mbit)
build/image/upgrade_timing_missed.bin: 2206208 bytes for 0x000000, 34 of 64 sectors
```

The whole target took 65 s. The USERCODE and the next boot address of each
slot are read back with ecpunpack from the flash file itself. The jump command
at 0x7FFF00 reads the golden slot with an SPI read (0x03) at 0x400000:

```
007fff10: ffff bdb3 ffff ffff 2200 0000 0000 0000  ........".......
007fff20: 7e00 0000 0340 0000 ffff ffff ffff ffff  ~....@..........
```

| Image | Bytes | Note |
|---|---|---|
| `ecppack`, no block RAM content (`.device LFE5U-85F` alone) | 1,927,699 | frames only |
| `ecppack`, run H (120 initialized block RAMs) | 2,205,885 | packed |
| `ecppack --compress`, run H | 1,589,862 | not used |
| the same compressed image after `ecpmulti` | 2,205,881 | uncompressed again |
| largest image, 208 block RAMs | about 2,410,000 | 1,927,699 + 208 x 2,318 |

## Two findings about ecpmulti

`ecpmulti` of this Trellis build aborts with `std::out_of_range` (`map::at`,
exit 134) when `--golden` is given with a single `--input`, because it reads
`--address` before it adds the golden image. The slots are therefore laid out
by a run with two inputs and no `--golden`, which gives the same order and
boot addresses, and the jump command is cut from a second run that places a
spare third copy in a 128 Mbit file. `ecpmulti` also writes every image
uncompressed with its own settings, keeping the USERCODE and the
configuration clock, so a compressed image cannot reach the flash through it.

## Checks seen to fail

Each check was shown to fail once on a planted input and then restored. The
route checks ran on a hand-edited copy of the route whose summary and report
were made to pass (every clock met against 40 MHz), and then had one fault
each. The copy was deleted afterwards.

| Planted fault | Result |
|---|---|
| `nextpnr exit 1` in the summary | `nextpnr exit status 1` |
| one clock `MISSED` | `$glbnet$clk_sdram 90.21 MHz against 100.00 MHz` |
| `hold violations: 3` | `3 hold violations` |
| hold line removed | `summary.txt: no hold result` |
| crossing `FAIL` line | the line is listed, and `crossings not shown within their bounds` |
| crossing result removed | `crossings not shown within their bounds` |
| `no report` line | `summary.txt: no report` |
| report misses proc, summary says met | `report.json gives 47.94 MHz, summary.txt says met` |
| one clock dropped from the report or the summary | `summary.txt and report.json name different clocks` |
| summary missing or empty | `summary.txt missing`, `first line not understood` |
| USERCODE packed as version + 1 | `USERCODE 0x00010001, DEVICE_VERSION 0x00010000` |
| `DEVICE_VERSION` renamed in a copy of the package | `DEVICE_VERSION not found` |
| golden slot shrunk to 0x200000 | `2205885 bytes and the pad do not fit the golden slot` |
| golden slot at 0x408000 | `not on 64 KB sectors`, `no bitstream at 0x408100`, boot address mismatch |
| ecppack output written raw into the upgrade slot | `upgrade slot: BOOTADDR 0x000000, expected 0x400000` |
| jump built for 0x500000 | `no jump to 0x400000 at 0x7FFF00` |
| a byte in the jump sector and one past the end | `jump sector holds data`, `flash file of 8388609 bytes` |
| image packed with `--compress` | `upgrade slot: 2205881 bytes, the packed image has 1589858` |
| flash step on a route other than the packed one | `was packed from another route` |

## Release 1.0 rebuilt as the golden image

Release 2.0 carries release 1.0 in the golden slot of its flash, so 1.0 must
be rebuilt from its own commit and give the recorded bytes. `make golden`
(`scripts/golden.py`) adds a worktree of 1f12952 under the build folder, runs
that commit's own `make synth`, `make pnr` and `make flash-image` with a build
folder of its own, and compares the SHA-256 sums with `flow/golden.txt`. A
later call checks the cached copy and rebuilds only when a sum differs. The
rebuild on this machine (netlist of 21bd257, seed 3) met every clock with the
figures of the 1.0 record:

```
seed 3: nextpnr exit 0
$glbnet$adca.word_clk                 47.60    40.00  met
$glbnet$adcb.word_clk                 57.80    40.00  met
$glbnet$clk_eth_tx                   136.43   125.00  met
$glbnet$clk_proc                      81.31    80.00  met
$glbnet$clk_sdram                    109.08   100.00  met
clk_eth_rx                           154.97   125.00  met
hold violations: 0
golden: rebuilt 1f12952, both checksums match the release record
```

| File | Bytes | SHA-256 |
|---|---|---|
| `dpp_top.bit` | 2,259,199 | a5f97901a8e8e6dac214f836bda3fcb9a9876ea9bbc93ec216dd9e81eebd8358 (as recorded) |
| `upgrade.bin` | 2,259,456 | ffcb3bc24bb26ebf49402e9db7eb884cfad0f898b969cc695549c8bc7b552580 (as recorded) |
| `flash.bin` | 8,388,608 | dd2498c359275cfcd2e4563f7aadef934e88235aa7aa352ba34009039d2804c2 (recorded from this rebuild) |

The same rebuild gave the per-unit table of 1.0 (`make area` of that
commit), which `make area` of 2.0 takes as its baseline. With `--check-only`
the script checks the cache alone: a copy with one byte of `flash.bin`
changed, and one without `upgrade.bin`, were both refused with exit status 1.

The 2.0 flash layout (`scripts/image.py flash`) puts 2.0 into the upgrade
slot and the 1.0 bitstream into the golden slot, writes the confirmation
record of the board build at 0x3F0000, and compares the golden slot and jump
sector with those of the 1.0 flash file byte for byte. `upgrade.bin` ends
below the confirmation sector, so a field upgrade stays provisional until the
host confirms it.

The flash step was run once on the route of the 1.0 rebuild packed with the
2.0 `VERSION`, as a test of the script only (the files were deleted): the
upgrade slot read back USERCODE 0x00020000 with boot address 0x400000, the
golden slot 0x00010000 with boot address 0x000000, and the golden slot and
jump sector equalled those of the 1.0 flash file. With one byte of the 1.0
flash file changed at 0x500000 it failed with `golden slot and jump sector
differ`, and with a 2.0 bitstream in place of the 1.0 one with `USERCODE
0x00020000 equals this image's, not an earlier release`.

## Images of release 2.0

Seed 5 of the release run of commit 26df949, whose netlist is that of the RTL
on main, is the only route of that run that meets every clock, hold and
crossing check (with the crossing table of 0ae0585, `runs/top/README.md`). It
became the committed seed, and `make flash-image` packed it without an
override, with the golden image taken from the cache by its checksums:

```
$ make flash-image ROUTE=<clone>/build/pnr/seed5
build/image/dpp_top.bit: 2270789 bytes, USERCODE 0x00020000
golden: cached copy in /work/main/build/golden/image matches the release record
upgrade slot: bitstream of 2270785 bytes at 0x000100, USERCODE 0x00020000, BOOTADDR 0x400000
golden slot: bitstream of 2259195 bytes at 0x400100, USERCODE 0x00010000, BOOTADDR 0x000000
golden slot and jump sector equal to those of build/golden/image/flash.bin
build/image/flash.bin: 8388608 bytes (64 Mbit)
build/image/upgrade.bin: 2271232 bytes for 0x000000, 35 of 64 sectors
```

| File | SHA-256 |
|---|---|
| `dpp_top.bit` | 1da271d570f2f3cbd3a5c2c6131b9b55fa63359c2fb3475c18e02f6f96fcc81a |
| `upgrade.bin` | 66c09dc3a0c1fbe362685f4bda2e70e18ed0aa457dc967983586ca37dca45e68 |
| `flash.bin` | 6aeb8dde950d634abf692bf17032de70b5c4680780f27ea12242dd66eb36fceb |

The images packed earlier from seed 6 of run X (netlist of f8ee26f) had
`dpp_top.bit` 6f9413c9...23b35, `upgrade.bin` 4777fba0...f5ca2 and
`flash.bin` eaa08fe2...61e82c. Closure of 2.0 still rests on one placement
of eight (README, known issue 1).

## Images of the mended 2.0

Seed 5 of run M2 (netlist of f938e87, the RTL on main, `runs/top/README.md`)
meets every clock, hold, crossing and I/O register check and stays the
committed seed. `make flash-image` packed it without an override, with the
golden image rebuilt from 1f12952 on this machine and checked by its
checksums:

```
$ make flash-image ROUTE=build/pnr/seed5_s
upgrade slot: bitstream of 2270785 bytes at 0x000100, USERCODE 0x00020000, BOOTADDR 0x400000
golden slot: bitstream of 2259195 bytes at 0x400100, USERCODE 0x00010000, BOOTADDR 0x000000
golden slot and jump sector equal to those of build/golden/image/flash.bin
build/image/flash.bin: 8388608 bytes (64 Mbit)
build/image/upgrade.bin: 2271232 bytes for 0x000000, 35 of 64 sectors
```

| File | Bytes | SHA-256 |
|---|---|---|
| `dpp_top.bit` | 2,270,789 | 8a8bc7c342cb12fa68398308c60c0bfb41856481a71f90226e81fe4988d8e428 |
| `upgrade.bin` | 2,271,232 | b0fe45dc9f18834bc08f49f49f148de755bfe46e48a28137973f140d9db1242e |
| `flash.bin` | 8,388,608 | 11dd9e0ef036faaae687e7c085a2b2be1eef3b2425c5582e485bd54780dec8c2 |

The images of 26df949 above are superseded by these.

## Not run

Nothing was loaded into a device or a flash part, so the fallback to the
golden image, the use of the next boot address on `PROGRAMN` and the 9.7 MHz
configuration clock are taken from the device documentation and not observed.
