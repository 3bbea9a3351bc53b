# Corrected rate with charge sharing, background and fast_k 8

The arming rule of release 1.0 was run on two spectra and two fast filters at 10 to 500 kcps per channel. The single-cell spectrum has the Mn lines only. The shared spectrum has 10% of the photons split between neighboring cells of the 4 x 4 cell map (the reset value of CELL_MAP), the fraction used for the coincidence record, a quarter of them over a corner of three cells, and 20% of the photons in a flat background from 0.5 to 10 keV. The fast filters are fast_k = 4 with threshold 600 and arming level 75, and fast_k = 8 with threshold 1200 and arming level 150, so both levels stand at the same energy (about 1.5 and 0.19 keV) in the two filters. The run is `make figures` at commit 05ab618. Its table is repeated by the 1.0 columns of `rate-correction.md`, which now also holds the rule after the change below.

The corrected rate is input / (live - input / 2), as the host applies it. It is compared with the true input of each channel, which counts the photons and shares whose fast-filter peak alone, without noise, reaches the threshold. The statistical error is taken against that count, so it is smaller than the Poisson error of the source.

## Result

| Setting | Largest deviation | Rate (kcps) | Statistical error | Untriggered excursions at 500 kcps | Within 1% |
|---|---|---|---|---|---|
| single cells, fast_k 4 | +0.05% | 400 | 0.06% | 0.04% | yes |
| shared and background, fast_k 4 | +0.86% | 500 | 0.07% | 0.80% | yes |
| single cells, fast_k 8 | -0.12% | 300 | 0.07% | 0.11% | yes |
| shared and background, fast_k 8 | +1.17% | 500 | 0.09% | 1.29% | no, +1.10% at 400 kcps |

The rows of the shared spectrum at fast_k = 8 read:

    | shared and background, fast_k 8 | 300 | 308.88 | 311.32 | +0.79% | 0.07% | +1.14% (channel 11) | 0.27% | 12.5 | 0.80% |
    | shared and background, fast_k 8 | 400 | 411.60 | 416.15 | +1.10% | 0.08% | +1.81% (channel 10) | 0.32% | 22.0 | 1.06% |
    | shared and background, fast_k 8 | 500 | 513.95 | 519.95 | +1.17% | 0.09% | +1.66% (channel 4) | 0.36% | 14.8 | 1.29% |

The single-cell settings stay within 0.15% at every rate. The deviations of the sixteen channels scatter about the total with a chi-square of 10 to 19 for 15 degrees of freedom there, so the error formula holds. With the shared spectrum it reaches 31, a spread between cells beyond the error. Inner cells receive more shares than corner cells, which is the likely reason, but the two were not separated. The worst single channel of the shared spectrum at fast_k = 4 reads +1.31% with an error of 0.28% (channel 6, 500 kcps).

## Cause

The rule assumes that every sample with F[n-1] at or above the arming level belongs to a pulse that will trigger, so a photon arriving in it is lost. A pulse between the arming level and the threshold breaks this. Such pulses come from small shares of split photons and from background photons below 1.5 keV. The pulse stops the live time but never triggers, so the channel stays armed, and a photon that arrives on its tail still crosses the threshold and is counted. The input count then contains photons from time that was not counted live, and the corrected rate reads high.

The figure measures this time as the untriggered excursions, the samples in which F[n-1] held the live time off in an excursion above the arming level that ended without a trigger, over live - input / 2. The deviation follows it to within 0.2% at every rate. At 500 kcps it is 0.80% against a deviation of +0.86% at fast_k = 4, and 1.29% against +1.17% at fast_k = 8. The excursions grow with the rate and with the length of F, which is why fast_k = 8 misses. With single cells they stay below 0.15%.

At 10 kcps the shared spectrum reads +0.05% (fast_k 4) and +0.03% (fast_k 8). This part comes from the true input, not from the rule, because noise lets a share just under the threshold trigger.

## Fix in this run

None was made. The rule was the one of the specification, and it was not changed to fit this run. A rule that counted an untriggered excursion as live would have to know, when F falls back below the arming level, whether the excursion triggered, which the live counter of that rule did not keep.

## Tests of this run

`rate_corrected_within_one_percent_at_500_kcps` runs 25 ms of single cells at 500 kcps per channel at both fast filters and fails above 1%. It read -0.10% and -0.22% with errors of 0.10% and 0.12%. With the live time of the first rule planted in `ChannelModel::configure`, it failed at -1.10% and -1.97%. With the formula planted as input over live, it read -0.72% and -0.84% and passed, because that error is inside 1%, and `rate_correction_formula` failed.

The shared spectrum has no such test. At fast_k = 4 it sits 0.14% under the limit, and telling it from 1% by four standard errors needs an error of about 0.035%, about eight times the samples of the test or 15 s per setting. At fast_k = 8 it misses.

`rate_true_input_matches_noiseless_triggers` checks the true-input count on the shared spectrum at 40 kcps without noise. All 15,780 photons and shares that were alone in their channel for 40 samples triggered exactly when their noiseless peak reached the threshold. With the ballistic deficit left out of that peak, 22 mismatched, 20 of them outside the rounding of F, and the test failed.

## Not checked in this run

- One sharing fraction and one background were run, and the two were not run apart. The charge of a shared photon is divided at a uniformly random point, while a charge cloud near a cell border gives more small shares, which would raise the excess.
- One arming level per fast filter was run.
- Only the model was run. The RTL live counter was not run on these samples.
- The energy-resolution figure still runs its channels with the first rule, and the output-rate table reports the output of the first rule. Neither was changed here.

## Change: held samples paid back to the live time

The excess is the time of untriggered excursions, and the channel can tell those apart after the fact, because it stays armed through them. The armed state already records whether a trigger happened since F was last below the arming level, so the live counter needs only a count of the samples held in the current excursion. A sample is held when the channel is open and armed, no trigger occurs at it, and arm_level <= F[n-1] < fast_thresh. The count is cleared by any sample that is neither held nor live, which covers a trigger, an inhibit, a gate and a lost lane, and a live sample adds one plus the count to the live time (specification, Live and real time). Pulses that trigger keep their rising samples dead, as the arming rule intends, and a single-cell spectrum is almost untouched.

Samples with F[n-1] at or above the threshold are not held, although the channel may be armed in them. That happens only when a pulse crossed the threshold during an inhibit, and a photon arriving then cannot make a new crossing. In a run at 2% of the figure's length, counting them as held paid back 0.16% of the live time with single cells at fast_k 8 and 500 kcps, against 0.03% without them, and moved the deviation down by as much.

The corrected rate stays input / (live - input / 2), and the record format and registers do not change. The count stops at 4,095 samples, far above an excursion of the widest fast filter (2 fast_k + fast_m = 47 samples), so it only matters when the arming level sits in the noise.

In the RTL the change is local to `rtl/channel/channel_proc.sv`. The declarations gain `held` and the 12-bit `held_count` (lines 124 and 126), `held` is assigned from the flags that the trigger reads but not from the trigger itself (lines 138 and 139), `held_count` is updated with the other decision state (line 154), and the one-bit `count_live` becomes the 13-bit `live_step`, which carries one plus the held count into `live_count` a cycle after the decision (lines 546, 552, 562 and 565). The trigger path and the fine-time divider are not touched.

## Result after the change

The figure now counts the live time of 1.0 beside the model on the same samples, so both rules are compared without a second run. Its 1.0 column repeats the table of the first run digit for digit. The run is `make figures` at commit cd2be6c, and `rate-correction.md` has every setting and rate.

| Setting | Rate (kcps) | 1.0 rule | 2.0 rule | Statistical error | Paid back |
|---|---|---|---|---|---|
| shared and background, fast_k 4 | 10 | +0.05% | +0.03% | 0.01% | 0.02% |
| shared and background, fast_k 4 | 50 | +0.12% | +0.03% | 0.02% | 0.09% |
| shared and background, fast_k 4 | 100 | +0.19% | +0.02% | 0.03% | 0.17% |
| shared and background, fast_k 4 | 200 | +0.38% | +0.05% | 0.04% | 0.33% |
| shared and background, fast_k 4 | 300 | +0.60% | +0.12% | 0.05% | 0.48% |
| shared and background, fast_k 4 | 400 | +0.81% | +0.18% | 0.06% | 0.63% |
| shared and background, fast_k 4 | 500 | +0.86% | +0.09% | 0.07% | 0.76% |
| shared and background, fast_k 8 | 10 | +0.03% | +0.00% | 0.01% | 0.03% |
| shared and background, fast_k 8 | 50 | +0.16% | +0.02% | 0.03% | 0.14% |
| shared and background, fast_k 8 | 100 | +0.27% | -0.01% | 0.04% | 0.28% |
| shared and background, fast_k 8 | 200 | +0.48% | -0.06% | 0.05% | 0.54% |
| shared and background, fast_k 8 | 300 | +0.79% | +0.02% | 0.07% | 0.77% |
| shared and background, fast_k 8 | 400 | +1.10% | +0.10% | 0.08% | 1.00% |
| shared and background, fast_k 8 | 500 | +1.17% | -0.04% | 0.09% | 1.19% |

With single cells the largest deviation moves from +0.05% to +0.04% at fast_k 4 and from -0.12% to -0.14% at fast_k 8, and the paid-back time is at most 0.02%. Every point of the four settings is within 0.2% of the true input, and the largest is +0.18% (shared and background, fast_k 4, 400 kcps, error 0.06%).

The rest of the excess of the shared spectrum, up to +0.18% against +0.04% with single cells, has two sources that were not separated. A photon that lands on the tail of a small share clears the held count, so the samples before it stay dead, and two shares that pile up above the threshold trigger without being true input.

The verdicts use the total of the sixteen channels, whose error is a quarter of a single channel's. The worst single channel reads -1.14% with an error of 0.35% (channel 10, fast_k 8, 500 kcps), 3.1 errors from the total of its row. Among 448 channel points one such value is expected by chance, but chi-square stays between 11.6 and 30.0 for 15 degrees of freedom in the shared settings, as in the first run, which points to a spread between cells beyond the error.

## Tests of the change

`rate_corrected_within_one_percent_with_sharing` runs 25 ms of the shared spectrum at 500 kcps per channel at both fast filters and fails above 1%. It reads +0.12% and +0.06% (errors 0.10% and 0.12%). Built against the model of 1.0 it read +0.88% and +1.26% and failed. The specification tests of the channel gain `channel_untriggered_excursion_stays_live`, and their sample-by-sample coding of the rules has the held count. Against the model of 1.0 three of them failed, each on the live time.

The channel bench (`make unit-channel`) compares the RTL live counter with the model at the end of every case and passed all 65 cases. Two cases were added: `held_excursions` (shares alone, with a triggering step on the tail, cut by a veto, and a veto that ends above the threshold) and `held_saturation` (a ramp that holds F between the levels for 3,000 and 5,000 samples). The four faults added to `mutants.sh` were each caught: the held count never paid (19 cases failed), held samples above the threshold (16), a held count kept through a trigger or inhibit (20), and a count that wraps instead of stopping (only `held_saturation`).

## Not checked after the change

- One sharing fraction, one background and one arming level per fast filter were run, as before.
- The top-level testbench does not build on this branch, because the register file does not yet set the diagonal bit of the 2.0 coincidence settings. The three changed files were applied to the 1.0 release instead, where the cases `mapping`, `loss_frame` and `lost_latches` passed with every record equal to the model (8, 16 and 9 checks). They were not run with the RTL of 1.0 against the changed model, so it is not shown that they reach a held sample.
- The live counter of the RTL was not run on the samples of the figure, only on those of the channel bench.
