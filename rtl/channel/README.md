# Channel pulse processor

`channel_proc` implements the channel algorithm of the specification on one sample every second proc cycle. It contains four parts: `channel_filters` (delay lines, fast and slow filters, threshold and ramp tests, trigger map), the decision logic in `channel_proc` itself, `channel_energy` (energy arithmetic) and `channel_derand` (event store and head).

## Pipeline

A sample is registered on the `sample_ce` edge and passes four filter stages, two per sample period. The decision for sample n is made in the cycle before the fifth edge, with F[n] and all flags of n steady for two cycles. S[n] is valid in the decision cycle only, which is the only cycle in which it is read. Everything that has to follow the model sample by sample (inhibit, arming, held count, samples since the last trigger and the last ramp, baseline) is updated once per decision. `sample_ce` must alternate strictly, and `time_now` must advance by one per sample, because the timestamps of triggers are derived from the time of the decided sample.

| Stage | Edge | Work |
|---|---|---|
| input | `sample_ce` | sample, lane valid, time, veto |
| 1 | next | start, samples since start, fast difference d[n], delayed difference subtracted from F, x written and x tap read, difference tap of the next sample read |
| 2 | `sample_ce` | d[n] added to F, e[n] formed, e tap read, e of the previous sample written, d[n] and a map bit written |
| 3 | next | threshold and arming tests, fine-time operands, e[n] added to S, e tap registered, map bit read |
| 4 | `sample_ce` | e tap subtracted from S, map bit registered |
| decision | next | trigger, live, held count, inhibit, quiet, allocation, baseline step |

Both filters use the difference form. The fast filter is F[n] = F[n-1] + d[n] - d[n-kf-mf] with d[n] = x[n] - x[n-kf], and the slow filter is S[n] = S[n-1] + e[n] - e[n-ks-ms] with e[n] = x[n] - x[n-ks]. Each accumulator has one adder, which takes the subtracted term on one edge and the added term on the other. The samples since the start are counted up to 1,024, which is above every delay they are compared with.

## Live time

The held count of the specification is a 12-bit register updated at every decision, which stops at 4,095. A live decision registers one plus the held count as the step of the live counter, and the counter adds it one cycle later, as the input and drop counters add theirs. The held test reads the flags that the trigger reads (F[n-1] and F[n] against the threshold, F[n-1] against the arming level, armed) but not the trigger itself, so the trigger gains no load.

## Delay lines and trigger map

| Memory | Contents | Port a | Port b |
|---|---|---|---|
| slow block, 1,024 × 15 | x in the lower half, e in the upper half, 512 each | writes x on stage-1 edges, reads e[n-ks-ms] on stage-2 edges | reads x[n-ks] on stage-1 edges, writes e on stage-2 edges |
| fast block, 1,024 × 16 | d[a] and the map bit of sample a - 2 at address a | writes on stage-2 edges, reads the map bit at the peak delay on stage-3 edges | reads d[n-kf-mf] on the stage-1 edge of sample n - 1 |
| LUT RAM, 16 × 14 | x for the fast filter | written on stage-1 edges | read in stage 1 at delay kf |

A read from before the start must return zero. The e tap and the map bit are zeroed through the output reset of their block, and the two fast taps are masked in fabric. The x tap of the slow filter is not zeroed: a stale x[n-ks] puts an error into e[n], which is added to S once and subtracted again ks + ms samples later. S is therefore exact from 2 ks + ms samples after the start, before the baseline (quiet needs more than 2 ks + ms + 1) or an energy (settling lasts 1,024 samples) reads it.

A difference tap one sample back (kf + mf = 1) is not yet written when it is read and is taken from the stage-1 register instead. The same holds for the map bit at a peak delay of 1, which comes from the register that holds the allocation of the previous decision. A peak delay of 0 uses the allocation of the decided sample itself.

## Baseline

The step of a decided sample, (S << 8) minus the accumulator, is registered at the decision. In the next cycle it is shifted right by bl_shift as a product with 2^(16 - bl_shift), in two multipliers for the upper and lower 16 bits. The upper product is a multiple of 2^(16 - bl_shift) and the lower product, taken from bit 16, is below it, so the two are combined by an OR. The shifted step is held for one cycle, or is zero when the sample was not quiet, and is added to the accumulator at the next decision. The step of that decision is formed from the same sum, so the accumulator recurrence keeps two cycles per sample. The accumulator is cleared on the edge before the decision of a starting sample.

The energy takes S - (acc >>> 8) as the step divided by 256 and rounded up, so it starts one cycle after the decision from the step register. The energy shift uses the same two-multiplier split as the baseline.

## Event records

A trigger reserves a record in the store at once. Two writes follow: the upper half with NOENERGY set and coarse[15:0], and two cycles later the lower half with coarse[47:16] and the fine time from a restoring divider (one quotient bit per cycle). A record is committed, and so made visible to the head, at the sample at which the model releases it, max(n0 + peak_delay + 2, n0 + pileup_len). A record that ends without energy needs no further write. A clean record gets the energy and CLIPPED written into the two upper byte lanes of its upper half at the commit, which leaves coarse[15:0] as it was. The store holds 256 records, reserved and committed together, and a trigger finding all 256 taken is dropped and counted.

| Half | Bits | Written |
|---|---|---|
| upper (address 2 s + 1) | [35] NOENERGY, [34] CLIPPED, [33:18] energy, [17:16] zero, [15:0] coarse[15:0] | three cycles after the decision with NOENERGY, bits [35:18] again at a clean commit |
| lower (address 2 s) | [35:4] coarse[47:16], [3:0] fine | five cycles after the decision |

The energy sample of each record is found by the trigger map, read at the peak delay. Two samples after its energy sample, a record either is committed (piled up, reset within the window, or pileup_len no longer than peak_delay + 2) or waits for the end of its pile-up window. Only the newest record can wait, because any later trigger inside its window piles it up. The pile-up flag of the newest record is held in a register and written back to a LUT RAM, four flags to a word, when the next trigger arrives.

When the channel dies, every reserved record that is not committed is committed at once. Its upper half still holds the NOENERGY default, so this takes no write.

The event count is kept as a count of commit pointer wraps above the nine-bit commit pointer, because the pointer never moves by more than 256 at once.

## Horizon

The horizon is the timestamp of the head when there is one. Without a head, it is a bound on the oldest record still open: the timestamp of the first record opened into an empty store, and after each commit the earliest timestamp that a later trigger can have, which is two samples after the committed trigger or the trigger that ended a wait. With nothing open it is the time of the decided sample. While a committed record is being read into the head the horizon holds. The horizon is therefore never above the specification's horizon and never falls, but while records are open it can be lower by up to one release window, max(peak_delay + 2, pileup_len) samples, and the fraction of an open record is taken as 0.

## Head

The store is read as two halves into one head register, three cycles from the read to a valid head. A pop in the same cycle as a read allows one record every three cycles from one channel.

## Resources

One channel uses three DP16KD (slow block, fast block, store) and five MULT18X18D (two for the baseline shift, two for the energy shift, one for the gain). The out-of-context figures are in the run record of the channel.
