# CI on a clean checkout

`bash .ci/run` ran on a fresh clone of commit e9d60f1 with an empty HOME and CI=true, while five place-and-route runs and two testbench jobs shared the machine. It passed every check in 22 min 50 s of wall time (60 min of CPU). The planted faults took longest because each builds its own copy of a unit testbench.

| Check | Time (s) |
|---|---|
| lint | 7.0 |
| model-test | 58.1 |
| unit testbenches (ten, side by side) | up to 140.5 |
| tb (29 top-level cases, four at a time) | 367.8 |
| synth-pack | 507.9 |
| mutants (six rows, five active) | 1369.1 |
| xcheck | 40.9 |

Closing line of the run:

```
18 passed, 0 failed
```

The planted faults: rows 1, 3, 4, 5 and 6 were caught by their checks; row 2 is listed as equivalent in `tests/mutants.tsv` with its reason. Row 5 is the fault in the constraints (an I/O standard of the RGMII transmit data), caught by `make pins-check`.
