# CI on a clean checkout

`bash .ci/run` ran on a fresh clone with an empty HOME and CI=true. Three place-and-route runs shared the machine during the first two runs below and five during the third.

| Check | 0cfe776 (s) | c9f8b91 (s) | 573170c (s) |
|---|---|---|---|
| lint | 5.4 | 7.1 | 5.5 |
| model-test | 39.7 | 51.1 | 51.4 |
| unit testbenches (ten, side by side) | up to 141.8 | up to 160.0 | up to 223.5 |
| tb (29 top-level cases on the first two, 40 on the third) | 413.2 | 345.2 | 804.6 |
| synth-pack | 465.4 | 365.5 | 326.4 |
| mutants (six rows, five active) | 1,472.1 | 201.6 | 236.6 |
| xcheck | 25.6 | 37.8 | 32.7 |
| wall time | 24 min 33 s | 6 min 6 s | 13 min 25 s |

All three runs ended with

```
18 passed, 0 failed
```

On 0cfe776 the planted faults took longest. The fault in the list packer made several buffer tests run to their time-out, because the bench ran its whole list although one failure is enough. From c9f8b91 on, `scripts/mutate.py` sets `STOP_AT_FAIL` and the buffer bench's test loop stops at the first failure, which brought the check from 1,472 s to 202 s. The register-file bench is the slowest unit bench (160 s), most of it the Verilator build.

In both runs rows 1, 3, 4, 5 and 6 of `tests/mutants.tsv` were caught by their checks, and row 2 is listed there as equivalent with its reason. Row 5 is the fault in the constraints (an I/O standard of the RGMII transmit data), caught by `make pins-check`.

On 573170c the top-level set has 40 cases, among them per-lane deskew with jitter on every lane (about 70 s each), the converter loss cases in mapping mode (about 60 s each) and the flash engine (about 120 s), which makes it the longest check at 805 s. The register-file bench builds and runs two benches (register file and flash engine) in 224 s.

58c10a9 (the shared board models, the per-unit table and the floorplan document on top of 573170c) passed the same way: 18 passed, 0 failed in 14 min 14 s, with tb 853.8 s, synth-pack 369.1 s and mutants 274.9 s, while five place-and-route runs shared the machine.

288dda9 (the final netlist 06cd5be with the run records of its routes) passed the same way on a fresh clone with an empty HOME: 18 passed, 0 failed in 17 min 37 s, with tb 1056.6 s, synth-pack 390.1 s and mutants 270.4 s, while a `make release` run (four place-and-route processes and the long top-level set) and two more place-and-route runs shared the machine (load average 22 to 28).

38245be (the same design with the final records) passed on a fresh clone with an empty HOME and the machine otherwise idle: 18 passed, 0 failed in 12 min 35 s, with tb 753.9 s, synth-pack 343.6 s and mutants 200.9 s.

1f12952 (the committed seed 3, on a new machine with an empty build cache) failed on a fresh clone with an empty HOME: 17 passed, 1 failed in 14 min 48 s, while a `make release` run shared the machine. The planted-fault check stopped on row 4 of `tests/mutants.tsv`, whose line in the list packer had changed with the packer's input and decode stages, so the fault could not be planted (`lost (the line of this row is no longer in the file)`). The row now follows the line as it reads, and `make mutants` catches all five active rows again (0aef025).

b6bbc5b (the closing route's records on top of 0aef025) passed on a fresh clone with an empty HOME: 18 passed, 0 failed in 15 min 55 s, with tb 954.6 s, synth-pack 443.3 s and mutants 214.4 s, while eight place-and-route runs and a top-level set shared the machine.

653ce3c (the records of the attempts after the closing route) passed on a fresh clone with an empty HOME and the machine otherwise idle: 18 passed, 0 failed in 16 min 22 s, with tb 982.1 s, synth-pack 490.6 s and mutants 260.8 s.

afb09d4 (release 2.0: diagonal neighbors, region counts, the field upgrade's guard and fallback, the host tool and the fixes of 1.0) passed on a fresh clone with an empty HOME: 19 passed, 0 failed in 26 min 31 s, with tb 1,590.5 s (55 top-level cases, 15 of them new), synth-pack 487.4 s, mutants 368.4 s, unit-buffer 378.4 s and unit-regs 315.8 s, while eight place-and-route runs and four long top-level cases shared the machine (load average above 20). The new check `tools-test` runs the upgrade tool's unit tests (0.3 s). The commits after afb09d4 change only records, documents and the text of one check in a long case.

9d0732f (the landed release 2.0 with its records) passed on a fresh clone with an empty HOME: 19 passed, 0 failed in 17 min 35 s, with tb 1,054.7 s, synth-pack 464.1 s and mutants 338.9 s, while one place-and-route run shared the machine for its first minutes. The commits after it change only the README and run records.

58a4abe (the timing cuts of run Y, the sender's buffer as a skid buffer, and the receive input delay with its unit bench and two top-level cases) passed on a fresh clone with an empty HOME: 20 passed, 0 failed in 26 min 20 s, with tb 1,578.9 s (57 top-level cases), synth-pack 542.3 s, unit-buffer 409.8 s, mutants 393.8 s and unit-regs 334.8 s, while twelve place-and-route runs shared the machine (load average above 20).

26df949 (the crossing cell, offset window and stream sender cuts, merged with the coincidence, release unit, packer and bridge cuts) failed on a fresh clone with an empty HOME: 19 passed, 1 failed in 32 min 36 s, while `make release` of the same commit shared the machine. The failing check was `mutants`: row 1 of `tests/mutants.tsv` named a line of the crossing cell that the new source side no longer has, which the script reports as lost and counts as a failure. 6de8703 moved the row to the take that clears the pending value, and then passed: 20 passed, 0 failed in 24 min 16 s, with tb 1,455.2 s, synth-pack 521.1 s, mutants 391.4 s and unit-regs 376.9 s, while the eight routes of the release run shared the machine. The commits after 6de8703 change only a row of the crossing table, the committed seed, the README and run records.

83f6437 (the release run's records and the committed seed 5 on top of 6de8703) passed on a fresh clone with an empty HOME: 20 passed, 0 failed in 22 min 20 s, while the top-level set of a branch ran beside it.

7bdad25 (the mends of the run-end, record, flush, GAP and address defects with their seven top-level cases, the crossing cell's registered pending clear, the ring writer's registered word select, and the flow's new checks) passed on a fresh clone with an empty HOME: 20 passed, 0 failed in 19 min 36 s, with tb 1,176.0 s (64 top-level cases), synth-pack 295.0 s, unit-buffer 268.4 s, mutants 213.5 s and unit-regs 159.3 s, while the eight routes of run M2 and the long top-level set of a release run shared the machine. Rows 1 and 4 of `tests/mutants.tsv` follow their rewritten lines (`if (taking)` in the crossing cell, the list packer's lone GAP condition without the mode) and are caught.

994e894 (run M2's records, images and the README on top of 7bdad25; the one non-record change is the loss detector's row in the clock and reset plan) passed on a fresh clone with an empty HOME: 20 passed, 0 failed in 15 min 31 s, while the eight routes of the branch `timing-sent-load` shared the machine.

b1608fa (the records of run M3 on top of 994e894) passed on a fresh clone with an empty HOME and the machine otherwise idle: 20 passed, 0 failed in 14 min 17 s. The commits after it change only the README and run records.

5bc4638 (document corrections and the model's output count masked to the 32 bits of the spectrum banks, on a new machine) passed on a fresh clone with an empty HOME and a PATH of the system folders only: 20 passed, 0 failed in 24 min 7 s, while the release run of 61808b5 (eight routes, the 1.0 rebuild, the long set and the netlist smoke test) shared the machine (load average 16 to 23).

4ddbbb8 (the top-level case `stop_during_readout`, the record number check of `marker_drops`, the release run's records and document corrections) passed on a fresh clone with an empty HOME and a PATH of the system folders only: 20 passed, 0 failed in 17 min 38 s, with 65 top-level cases, while a top-level bench was built beside it.

0761700 (the marker delay traced, with its records, on top of 4ddbbb8) passed on a fresh clone with an empty HOME and the machine otherwise idle: 20 passed, 0 failed in 16 min 34 s. The commits after it change only documents and run records.

71f3367 (documents reflowed and the CI record of 0761700) passed on a fresh clone with an empty HOME and the machine otherwise idle: 20 passed, 0 failed in 17 min 6 s. The commits after it change only the README and run records.
