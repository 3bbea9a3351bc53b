# CI on a clean checkout

`bash .ci/run` ran on a fresh clone with an empty HOME and CI=true. Three place-and-route runs shared the machine during both runs below.

| Check | 0cfe776 (s) | c9f8b91 (s) |
|---|---|---|
| lint | 5.4 | 7.1 |
| model-test | 39.7 | 51.1 |
| unit testbenches (ten, side by side) | up to 141.8 | up to 160.0 |
| tb (29 top-level cases) | 413.2 | 345.2 |
| synth-pack | 465.4 | 365.5 |
| mutants (six rows, five active) | 1,472.1 | 201.6 |
| xcheck | 25.6 | 37.8 |
| wall time | 24 min 33 s | 6 min 6 s |

Both runs ended with

```
18 passed, 0 failed
```

On 0cfe776 the planted faults took longest. The fault in the list packer made several buffer tests run to their time-out, because the bench ran its whole list although one failure is enough. From c9f8b91 on, `scripts/mutate.py` sets `STOP_AT_FAIL` and the buffer bench's test loop stops at the first failure, which brought the check from 1,472 s to 202 s. The register-file bench is the slowest unit bench (160 s), most of it the Verilator build.

In both runs rows 1, 3, 4, 5 and 6 of `tests/mutants.tsv` were caught by their checks, and row 2 is listed there as equivalent with its reason. Row 5 is the fault in the constraints (an I/O standard of the RGMII transmit data), caught by `make pins-check`.
