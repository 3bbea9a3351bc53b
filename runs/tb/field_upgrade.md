# Golden guard, confirmation and fallback

The flash engine of 2.0 refuses programs, erases and status register writes that could reach the golden slot or the jump sector, reads the confirmation record after every proc reset, and erases the first block of the upgrade slot when an unconfirmed image hears no command before its limit. These runs used Verilator 5.046 for the register file benches (`make -C tb/unit/regs test`) and the top-level bench (`tb/top/run_cases.py`, bench built with `CONFIRM_TIMEOUT_LOG2` 14), and Icarus for the four-state run (`make -C tb/xcheck test`), while other jobs shared the machine.

## Results

| Run | Result | Figures |
|---|---|---|
| `make -C tb/unit/regs test` | 27 passed, 0 failed | `golden_guard`: operations 1 to 3 refused at 0x400000, 0x5A5A5A, 0x7F0000, 0x7FFFFF, 0x800000, 0xBFFFFF, 0xC00000 and 0xFFFFFF, the 11 allowed instructions sent, 15 other first bytes refused with three further bytes each. `fallback_erase`: erase started within 3 cycles after the limit of 4,096 cycles |
| `fallback_erase` | pass, 10 checks | confirmation read 10.8 µs after the proc reset, 06h at 205.81 µs and D8h at 211.34 µs against a limit of 204.80 µs, `UPGRADE_STATUS` 0x1D during the erase and 0x3D after it, boot read on 0x400000 |
| `fallback_confirmed` | pass, 7 checks | only the confirmation read on the pins, `UPGRADE_STATUS` 0x07 |
| `golden_refused` | pass, 22 checks | 15 refusals counted, pins after the refusals `06h 06h 06h 04h 9fh`, record and last upgrade page programmed, `UPGRADE_STATUS` 0x07 after a proc reset |
| CI set of the top-level bench | 39 passed, 4 failed | `mapping`, `loss_clock`, `loss_frame` and `lost_latches` fail, see below |
| `flash_pages` (long) | pass, 12 checks | 3,468 s |
| four-state run | 79 passed, 0 failed | flash data input held unknown, `UPGRADE_STATUS` 001001 (checked, armed) at 39 µs |

The four mapping-mode cases fail at the first word of the first pixel record (`host stream differs at word 0`). The package of 2.0 already gives record version 2 with eight counter words, which the spectrum unit and the model do not write yet. On a bench built from the branch point with only the reset of the coincidence diagonal bit added, `mapping` (`3 pixel records`) and `lost_latches` (`1 pixel records`) fail in the same way, so these failures do not come from the flash changes.

## Checks seen to fail

Each new top-level check was run once against a design that lacks what it checks. The benches were built from copies of `rtl/` in the build folder and are not committed.

| Design | Case | Result |
|---|---|---|
| 2.0 with the flash engine of 1.0 behind the new ports (no guard, no confirmation read) | `golden_refused` | FAIL: status 0 instead of 4, `FLASH_REFUSALS 0, 15 refused`, `no program, erase or status write reached the flash` failed, `256 golden or jump bytes changed`, no confirmation read after the proc reset |
| 2.0 with the fallback limit never reached | `fallback_erase` | FAIL: `one block erase at 0xffffff`, `UPGRADE_STATUS 0x05`, `508 bytes left`, boot read on 0x000000 |
| 2.0 as committed | both | pass |

The first run of the guard case against the 1.0 engine passed its pin and golden checks although the page program at 0x400000 had been sent. The case judged the pins while that program was still shifting its 256 bytes out, and the model logs an instruction when its chip select ends. The case now waits for the engine before it judges the pins, and the rerun failed as listed.

In the four-state run the new watch on the engine busy flag and `UPGRADE_STATUS` was seen to fail on a copy of `flash_fallback` that adds the comparison result into the byte count instead of testing it: `flash engine busy, upgrade status unknown in 2254 of 3118 samples, first 000x0x1 at 11831.2 ns`.

## Not run

`make pack` (synthesis of the whole design and packing) ends without error. Line coverage, the netlist smoke test and place and route were not run with these changes. `make lint` still reports bit 13 of the coincidence settings (the diagonal bit) as unused in `coincidence.sv`, which these changes do not touch. The synthesis of `reg_file` alone with `read_slang` and `synth_ecp5` gave 2,789 LUT4 and 1,782 flip-flops against 2,576 and 1,669 at the branch point.
