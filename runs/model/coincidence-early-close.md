# Coincidence early closes at 8 Mev/s

This record is written by the model's figures command and is regenerated with

    make -C model figures

Sixteen channels at 556413 photons per second each, 10% of the photons shared between two neighboring cells of the 4 x 4 map or, for a quarter of those, over a corner of three. The channel model (slow_k = 16) turns them into 6127860 stream events in 0.80 s, 7.66 Mev/s including NOENERGY events. The same stream goes through sum mode with 32 slots and with no slot limit, for each window, once with the 4 x 4 cell map and once with a map that has no neighbor pairs, in which every event opens its own slot (the sizing case of the architecture). Open slots are sampled after every stream event.

| cell map | window (ns) | slots | clusters out | multi-cell | early closes | early per cluster | mean open slots | events seeing 32 open | clusters vs unlimited |
|---|---|---|---|---|---|---|---|---|---|
| 4 x 4 | 250 | 32 | 2074241 | 416028 | 0 | below 1.4e-06 | 1.94 | 0 | +0 |
| 4 x 4 | 250 | unlimited | 2074241 | 416028 | 0 |  | 1.94 | 0 | +0 |
| 4 x 4 | 1000 | 32 | 589484 | 266033 | 0 | below 5.1e-06 | 3.05 | 0 | +0 |
| 4 x 4 | 1000 | unlimited | 589484 | 266033 | 0 |  | 3.05 | 0 | +0 |
| 4 x 4 | 1600 | 32 | 243797 | 123023 | 0 | below 1.2e-05 | 3.38 | 0 | +0 |
| 4 x 4 | 1600 | unlimited | 243797 | 123023 | 0 |  | 3.38 | 0 | +0 |
| no neighbors | 250 | 32 | 3709056 | 0 | 0 | below 8.1e-07 | 2.82 | 0 | +0 |
| no neighbors | 250 | unlimited | 3709056 | 0 | 0 |  | 2.82 | 0 | +0 |
| no neighbors | 1000 | 32 | 3709056 | 0 | 0 | below 8.1e-07 | 8.54 | 0 | +0 |
| no neighbors | 1000 | unlimited | 3709056 | 0 | 0 |  | 8.54 | 0 | +0 |
| no neighbors | 1600 | 32 | 3709056 | 0 | 0 | below 8.1e-07 | 13.13 | 0 | +0 |
| no neighbors | 1600 | unlimited | 3709056 | 0 | 0 |  | 13.13 | 0 | +0 |

A bound given as below x is three over the clusters out, the 95% confidence limit when no slot closed early. The unlimited runs peaked at 7, 13, 15, 11, 22, 31 open slots, in the order of the table. A Poisson stream of the same rate would have about 0.0, 0.0 and 31.1 events that find 32 slots open, for the three windows. The dead time of the channels makes the real stream more regular than a Poisson stream, which is the likely reason for the lower counts in the table.
