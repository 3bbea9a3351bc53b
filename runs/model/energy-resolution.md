# Energy resolution against peaking time

This record is written by the model's figures command and is regenerated with

    make -C model figures

Sixteen channels of the pulse generator at 5000 counts per second each, Mn K-alpha and K-beta lines at 8.5 to 1.5 and no background, run through the channel model for 0.160 s each. The generator assumes 10.0 eV per ADC code, a Fano factor of 0.115 at 3.65 eV per electron-hole pair, white series noise of 6.50 codes rms per sample, parallel noise as a random walk of 0.28 codes rms per sample, drift rise times spread evenly from 30 to 100 ns, a leakage ramp of 0.05 codes per sample and a reset from 15500 down to 600 codes over 1 to 3 samples, 8 samples after the level is crossed.

The fast filter has fast_k = 4, fast_m = 2, threshold 600 and arming level 75, and the channels trigger by the arming rule of the specification. The slow filter has a flat top of 8 samples, the energy is taken 4 samples past the rise (peak_delay = slow_k + 4), pileup_len is slow_k + 12 and the baseline uses bl_shift 6. The gain is set for 1 eV per energy LSB, and the FWHM is scaled by 5899 eV over the fitted centroid. The line is fitted by truncated moments within 2.5 sigma. The Fano limit alone is 117.2 eV FWHM.

The electronic part is the measured FWHM with the Fano limit taken out in quadrature, and the ENC is that part in electrons rms.

| slow_k | peaking time (us) | K-alpha centroid (LSB) | FWHM (eV) | fit error (eV) | electronic part (eV) | ENC (e- rms) | counts in fit | events with energy / all |
|---|---|---|---|---|---|---|---|---|
| 8 | 0.20 | 5891.1 | 144.1 | 1.0 | 84 | 9.8 | 10161 | 0.959 |
| 16 | 0.40 | 5895.0 | 135.3 | 0.9 | 68 | 7.9 | 10224 | 0.957 |
| 24 | 0.60 | 5895.8 | 133.1 | 0.9 | 63 | 7.3 | 10186 | 0.955 |
| 32 | 0.80 | 5896.9 | 130.9 | 0.9 | 58 | 6.8 | 10045 | 0.952 |
| 48 | 1.20 | 5896.6 | 133.8 | 0.9 | 65 | 7.5 | 10048 | 0.950 |
| 64 | 1.60 | 5896.8 | 133.8 | 0.9 | 65 | 7.5 | 9991 | 0.943 |
| 96 | 2.40 | 5896.0 | 139.0 | 1.0 | 75 | 8.7 | 9991 | 0.935 |
| 128 | 3.20 | 5897.7 | 144.0 | 1.0 | 84 | 9.7 | 9914 | 0.926 |
| 192 | 4.80 | 5897.2 | 154.5 | 1.1 | 101 | 11.7 | 9888 | 0.915 |

The best resolution, 130.9 eV, is reached at slow_k = 32 (0.80 us).
