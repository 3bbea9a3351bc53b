# Live-time corrected input rate

This record is written by the model's figures command at commit cd2be6c and is regenerated with

    make -C model figures

Sixteen channels per rate, slow_k = 16 (0.4 us peaking), fast_k = 4, fast_m = 2, threshold 600 (about 1.5 keV against 2,360 for Mn K-alpha), arming level 75, pileup_len 28, reset inhibit 64 samples. The generator assumes 10.0 eV per ADC code, a Fano factor of 0.115 at 3.65 eV per electron-hole pair, white series noise of 6.50 codes rms per sample, parallel noise as a random walk of 0.28 codes rms per sample, drift rise times spread evenly from 30 to 100 ns, a leakage ramp of 0.05 codes per sample and a reset from 15500 down to 600 codes over 1 to 3 samples, 8 samples after the level is crossed.

## First rule and arming rule

The Mn lines are absorbed in single cells. The first rule counts sample n as live when F[n-1] is below the threshold, and its corrected rate is input over live. The arming rule of 1.0 counts it as live only when F[n-1] is below the arming level, and a trigger also needs F to have been below that level since the previous trigger. The arming rule of 2.0 triggers in the same way and also adds to the live time the samples of an excursion above the arming level that ends without a trigger (specification, Live and real time). Both arming rules take the corrected rate as input / (live - input / 2). The three rules see the same samples, and the live time of 1.0 is counted beside the model from F and its inhibit state. The error is against the set rate, and the realized rate (photons generated over real time) is given to separate the Poisson spread of the source. The statistical error is one over the square root of the input count, and the requirement is 1%.

| set rate (kcps) | realized (kcps) | first rule (kcps) | error | 1.0 rule (kcps) | error | 2.0 rule (kcps) | error | stat. error | input counts |
|---|---|---|---|---|---|---|---|---|---|
| 10 | 10.01 | 10.01 | +0.07% | 10.01 | +0.11% | 10.01 | +0.10% | 0.16% | 398913 |
| 50 | 50.06 | 49.96 | -0.08% | 50.05 | +0.10% | 50.05 | +0.09% | 0.16% | 393284 |
| 100 | 99.78 | 99.43 | -0.57% | 99.75 | -0.25% | 99.75 | -0.25% | 0.16% | 385106 |
| 200 | 200.13 | 198.85 | -0.57% | 200.17 | +0.09% | 200.16 | +0.08% | 0.16% | 372952 |
| 300 | 299.85 | 296.93 | -1.02% | 299.91 | -0.03% | 299.89 | -0.04% | 0.17% | 359561 |
| 400 | 400.72 | 395.69 | -1.08% | 400.91 | +0.23% | 400.87 | +0.22% | 0.17% | 347801 |
| 500 | 500.77 | 492.65 | -1.47% | 500.79 | +0.16% | 500.72 | +0.14% | 0.17% | 335419 |

The first rule misses 1% at 300, 400 and 500 kcps. The arming rule of 1.0 is within 1% at every rate. The arming rule of 2.0 is within 1% at every rate.

## Charge sharing, background and a second fast filter

Both arming rules are run in four settings. The shared spectrum has 10% of the photons split between a cell and one neighbor of the 4 x 4 cell map (the reset value of CELL_MAP) or, for 25% of those, over a corner of three cells, with the charge divided at uniformly random points. 20% of its photons are a flat background from 0.5 to 10.0 keV, and the rest are the Mn lines. The second fast filter has fast_k = 8 (0.2 us against 0.1 us), fast_m = 2, threshold 1200 and arming level 150, so that both levels stand at the same energy as at fast_k = 4. The single-cell settings see the samples of the table above, and the two shared settings see one sample set between them.

The true input of a channel counts the pulses (whole photons or shares) whose fast-filter peak alone, without noise and on the leakage ramp, reaches the threshold, over real time. The rate is per channel. The deviation is the corrected rate over the true input, minus one. Its statistical error is the square root of D / ((1 - D) N), where N is the true input count and D is one minus (live - input / 2) over real time, because counted and lost pulses are independent Poisson draws over the live and dead exposure. The worst channel is the one of the sixteen with the largest deviation under the rule of 2.0, with its own error, and chi-square sums the squared deviations of the sixteen channels from the row, in units of their errors (15 degrees of freedom). The last column is the live time that the rule of 2.0 adds to that of 1.0, over live - input / 2.

| setting | set rate (kcps) | true input (kcps) | 1.0 rule (kcps) | deviation | error | 2.0 rule (kcps) | deviation | error | worst channel | its error | chi-square | paid back |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| single cells, fast_k 4 | 10 | 10.01 | 10.01 | -0.01% | 0.01% | 10.01 | -0.01% | 0.01% | -0.06% (channel 11) | 0.04% | 14.2 | 0.00% |
| single cells, fast_k 4 | 50 | 50.06 | 50.05 | -0.03% | 0.02% | 50.05 | -0.03% | 0.02% | +0.17% (channel 14) | 0.08% | 17.7 | 0.00% |
| single cells, fast_k 4 | 100 | 99.78 | 99.75 | -0.03% | 0.03% | 99.75 | -0.03% | 0.03% | -0.22% (channel 3) | 0.12% | 9.8 | 0.00% |
| single cells, fast_k 4 | 200 | 200.13 | 200.17 | +0.02% | 0.04% | 200.16 | +0.02% | 0.04% | -0.36% (channel 2) | 0.17% | 14.2 | 0.01% |
| single cells, fast_k 4 | 300 | 299.85 | 299.91 | +0.02% | 0.05% | 299.89 | +0.02% | 0.05% | -0.38% (channel 6) | 0.21% | 12.8 | 0.01% |
| single cells, fast_k 4 | 400 | 400.72 | 400.91 | +0.05% | 0.06% | 400.87 | +0.04% | 0.06% | -0.48% (channel 2) | 0.25% | 12.4 | 0.01% |
| single cells, fast_k 4 | 500 | 500.77 | 500.79 | +0.00% | 0.07% | 500.72 | -0.01% | 0.07% | -0.54% (channel 6) | 0.28% | 13.2 | 0.01% |
| shared and background, fast_k 4 | 10 | 10.25 | 10.25 | +0.05% | 0.01% | 10.25 | +0.03% | 0.01% | +0.09% (channel 0) | 0.04% | 26.0 | 0.02% |
| shared and background, fast_k 4 | 50 | 51.33 | 51.39 | +0.12% | 0.02% | 51.34 | +0.03% | 0.02% | -0.20% (channel 12) | 0.08% | 30.0 | 0.09% |
| shared and background, fast_k 4 | 100 | 102.51 | 102.71 | +0.19% | 0.03% | 102.53 | +0.02% | 0.03% | -0.25% (channel 3) | 0.12% | 16.2 | 0.17% |
| shared and background, fast_k 4 | 200 | 205.75 | 206.54 | +0.38% | 0.04% | 205.85 | +0.05% | 0.04% | +0.51% (channel 0) | 0.17% | 23.3 | 0.33% |
| shared and background, fast_k 4 | 300 | 308.59 | 310.44 | +0.60% | 0.05% | 308.95 | +0.12% | 0.05% | +0.46% (channel 15) | 0.21% | 20.2 | 0.48% |
| shared and background, fast_k 4 | 400 | 411.18 | 414.53 | +0.81% | 0.06% | 411.92 | +0.18% | 0.06% | +0.65% (channel 12) | 0.25% | 14.8 | 0.63% |
| shared and background, fast_k 4 | 500 | 513.47 | 517.86 | +0.86% | 0.07% | 513.92 | +0.09% | 0.07% | -0.72% (channel 10) | 0.28% | 19.2 | 0.76% |
| single cells, fast_k 8 | 10 | 10.01 | 10.01 | -0.02% | 0.01% | 10.01 | -0.02% | 0.01% | -0.09% (channel 15) | 0.05% | 18.4 | 0.00% |
| single cells, fast_k 8 | 50 | 50.06 | 50.04 | -0.04% | 0.03% | 50.04 | -0.04% | 0.03% | -0.21% (channel 4) | 0.10% | 16.4 | 0.00% |
| single cells, fast_k 8 | 100 | 99.78 | 99.71 | -0.06% | 0.04% | 99.71 | -0.06% | 0.04% | -0.35% (channel 4) | 0.15% | 15.7 | 0.00% |
| single cells, fast_k 8 | 200 | 200.13 | 200.04 | -0.05% | 0.05% | 200.03 | -0.05% | 0.05% | -0.60% (channel 2) | 0.21% | 14.8 | 0.00% |
| single cells, fast_k 8 | 300 | 299.85 | 299.48 | -0.12% | 0.07% | 299.46 | -0.13% | 0.07% | -0.59% (channel 14) | 0.26% | 13.3 | 0.01% |
| single cells, fast_k 8 | 400 | 400.72 | 400.23 | -0.12% | 0.08% | 400.17 | -0.14% | 0.08% | -0.76% (channel 2) | 0.31% | 19.1 | 0.01% |
| single cells, fast_k 8 | 500 | 500.77 | 500.16 | -0.12% | 0.09% | 500.04 | -0.14% | 0.09% | -0.68% (channel 6) | 0.35% | 13.2 | 0.02% |
| shared and background, fast_k 8 | 10 | 10.26 | 10.26 | +0.03% | 0.01% | 10.26 | +0.00% | 0.01% | -0.13% (channel 2) | 0.05% | 16.3 | 0.03% |
| shared and background, fast_k 8 | 50 | 51.38 | 51.46 | +0.16% | 0.03% | 51.39 | +0.02% | 0.03% | -0.23% (channel 12) | 0.10% | 24.7 | 0.14% |
| shared and background, fast_k 8 | 100 | 102.62 | 102.89 | +0.27% | 0.04% | 102.61 | -0.01% | 0.04% | -0.41% (channel 3) | 0.15% | 22.3 | 0.28% |
| shared and background, fast_k 8 | 200 | 205.96 | 206.95 | +0.48% | 0.05% | 205.83 | -0.06% | 0.05% | -0.39% (channel 1) | 0.21% | 12.6 | 0.54% |
| shared and background, fast_k 8 | 300 | 308.88 | 311.32 | +0.79% | 0.07% | 308.93 | +0.02% | 0.07% | -0.45% (channel 1) | 0.26% | 11.6 | 0.77% |
| shared and background, fast_k 8 | 400 | 411.60 | 416.15 | +1.10% | 0.08% | 412.00 | +0.10% | 0.08% | +0.62% (channel 10) | 0.31% | 18.5 | 1.00% |
| shared and background, fast_k 8 | 500 | 513.95 | 519.95 | +1.17% | 0.09% | 513.75 | -0.04% | 0.09% | -1.14% (channel 10) | 0.35% | 21.2 | 1.19% |

With single cells, fast_k 4 the rule of 1.0 reads at most +0.05% at 400 kcps (error 0.06%), within 1% at every rate, and the rule of 2.0 reads at most +0.04% at 400 kcps (error 0.06%), within 1% at every rate. With shared and background, fast_k 4 the rule of 1.0 reads at most +0.86% at 500 kcps (error 0.07%), within 1% at every rate, and the rule of 2.0 reads at most +0.18% at 400 kcps (error 0.06%), within 1% at every rate. With single cells, fast_k 8 the rule of 1.0 reads at most -0.12% at 300 kcps (error 0.07%), within 1% at every rate, and the rule of 2.0 reads at most -0.14% at 500 kcps (error 0.09%), within 1% at every rate. With shared and background, fast_k 8 the rule of 1.0 reads at most +1.17% at 500 kcps (error 0.09%), missing 1% at 400 and 500 kcps, and the rule of 2.0 reads at most +0.10% at 400 kcps (error 0.08%), within 1% at every rate.
