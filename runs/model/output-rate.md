# Output count rate and dead time

This record is written by the model's figures command at commit cd2be6c and is regenerated with

    make -C model figures

Sixteen channels per rate, slow_k = 16 (0.4 us peaking), fast_k = 4, fast_m = 2, threshold 600 (about 1.5 keV against 2,360 for Mn K-alpha), arming level 75, pileup_len 28, reset inhibit 64 samples. The generator assumes 10.0 eV per ADC code, a Fano factor of 0.115 at 3.65 eV per electron-hole pair, white series noise of 6.50 codes rms per sample, parallel noise as a random walk of 0.28 codes rms per sample, drift rise times spread evenly from 30 to 100 ns, a leakage ramp of 0.05 codes per sample and a reset from 15500 down to 600 codes over 1 to 3 samples, 8 samples after the level is crossed.

The Mn lines are absorbed in single cells. The output rate counts events with an energy (not NOENERGY) over real time, before coincidence, with the arming rule, whose triggers are the same in 1.0 and 2.0. The dead-time fraction is one minus live over real time under each rule, and it includes the reset inhibit and the 1,024 settling samples after start. The 1.0 and 2.0 columns are the arming rule without and with the live time of untriggered excursions paid back.

| input (kcps) | output (kcps) | output / input | dead-time fraction, first rule | dead-time fraction, 1.0 rule | dead-time fraction, 2.0 rule | triggers with NOENERGY | resets per s per channel |
|---|---|---|---|---|---|---|---|
| 10 | 9.49 | 0.948 | 0.0029 | 0.0037 | 0.0036 | 0.0482 | 528 |
| 50 | 45.25 | 0.904 | 0.0136 | 0.0171 | 0.0171 | 0.0795 | 2104 |
| 100 | 85.06 | 0.853 | 0.0267 | 0.0336 | 0.0336 | 0.1165 | 4054 |
| 200 | 151.71 | 0.758 | 0.0527 | 0.0661 | 0.0660 | 0.1864 | 7996 |
| 300 | 202.36 | 0.675 | 0.0781 | 0.0975 | 0.0974 | 0.2496 | 11954 |
| 400 | 241.46 | 0.603 | 0.1031 | 0.1281 | 0.1280 | 0.3057 | 15955 |
| 500 | 270.00 | 0.539 | 0.1272 | 0.1575 | 0.1574 | 0.3560 | 19890 |
