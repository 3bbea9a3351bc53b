# Live-time corrected input rate

This record is written by the model's figures command and is regenerated with

    make -C model figures

Sixteen independent channels per rate, slow_k = 16 (0.4 us peaking), fast_k = 4, fast_m = 2, threshold 600 (about 1.5 keV against 2,360 for Mn K-alpha), pileup_len 28, reset inhibit 64 samples, no charge sharing. The generator assumes 10.0 eV per ADC code, a Fano factor of 0.115 at 3.65 eV per electron-hole pair, white series noise of 6.50 codes rms per sample, parallel noise as a random walk of 0.28 codes rms per sample, drift rise times spread evenly from 30 to 100 ns, a leakage ramp of 0.05 codes per sample and a reset from 15500 down to 600 codes over 1 to 3 samples, 8 samples after the level is crossed.

The corrected rate is the input count (triggers) over the live time. The specified rule counts sample n as live when F[n-1] is below the threshold. The proposed rule counts it as live only when F[n-1] is below an arming level of 75, a trigger also needs F to have been below that level since the previous trigger, and the corrected rate is taken as input / (live - input / 2). Both rules see the same samples. The error is against the set rate, and the realized rate (photons generated over real time) is given to separate the Poisson spread of the source. The statistical error is one over the square root of the input count, and the requirement is 1%.

| set rate (kcps) | realized (kcps) | specified rule (kcps) | error | proposed rule (kcps) | error | stat. error | input counts |
|---|---|---|---|---|---|---|---|
| 10 | 10.01 | 10.01 | +0.07% | 10.01 | +0.11% | 0.16% | 399124 |
| 50 | 50.06 | 49.96 | -0.08% | 50.05 | +0.10% | 0.16% | 394257 |
| 100 | 99.78 | 99.43 | -0.57% | 99.75 | -0.25% | 0.16% | 387095 |
| 200 | 200.13 | 198.85 | -0.57% | 200.17 | +0.09% | 0.16% | 376735 |
| 300 | 299.85 | 296.93 | -1.02% | 299.91 | -0.03% | 0.17% | 364996 |
| 400 | 400.72 | 395.69 | -1.08% | 400.91 | +0.23% | 0.17% | 354909 |
| 500 | 500.77 | 492.65 | -1.47% | 500.79 | +0.16% | 0.17% | 343986 |

The specified rule misses 1% at 300, 400 and 500 kcps. The proposed rule is within 1% at every rate.
