# Channel pulse processor

`channel_proc` implements the channel algorithm of the specification on one sample every second proc cycle. It contains four parts: `channel_filters` (delay lines, fast and slow filters, threshold and ramp tests), the decision logic in `channel_proc` itself, `channel_energy` (energy arithmetic) and `channel_derand` (event store and head).

## Pipeline

A sample is registered on the `sample_ce` edge and passes four filter stages, two per sample period. The decision for sample n is made in the cycle before the fifth edge, with S[n], F[n] and all flags of n steady for two cycles. Everything that has to follow the model sample by sample (inhibit, arming, samples since the last trigger and the last ramp, baseline) is updated once per decision. `sample_ce` must alternate strictly, and `time_now` must advance by one per sample, because the timestamps of triggers and energy samples are derived from the time of the decided sample.

| Stage | Edge | Work |
|---|---|---|
| input | `sample_ce` | sample, lane valid, time, veto |
| 1 | next | start, samples since start, fast delay line tap, delay line write and first tap read |
| 2 | `sample_ce` | fast filter, first slow difference, second and third tap reads |
| 3 | next | threshold and arming tests, fine-time operands, tap difference |
| 4 | `sample_ce` | slow filter |
| decision | next | trigger, live, inhibit, quiet, allocation, energy start |

The slow delay line is one block of 1,024 × 14. Port A writes on stage-1 edges and reads the ks + ms tap on stage-2 edges, and port B reads the ks tap and the 2 ks + ms tap, which gives one write and three reads per sample. A read of a sample from before the start returns zero through the output reset of the block. The fast filter uses the identity F[n] = F[n-1] + d[n] - d[n-kf-mf] with d[n] = x[n] - x[n-kf], so its two delay lines (x and d, 32 deep) each need one read per sample.

## Event records

A trigger reserves a record in the store at once. Two writes follow: the upper half with NOENERGY set and the upper timestamp bits, and two cycles later the lower half with the lower timestamp bits and the fine time from a restoring divider (one quotient bit per cycle). A record is committed, and so made visible to the head, at the sample at which the model releases it, max(n0 + peak_delay + 2, n0 + pileup_len). A record that ends without energy needs no further write. A clean record gets its upper half written again with energy and CLIPPED at the commit. The store holds 256 records, reserved and committed together, and a trigger finding all 256 taken is dropped and counted.

| Half | Bits | Written |
|---|---|---|
| upper (address 2 s + 1) | flags[3:0], energy[15:0], coarse[47:32] | three cycles after the decision with NOENERGY, again at a clean commit |
| lower (address 2 s) | coarse[31:0], fine[3:0] | five cycles after the decision |

The energy sample of each record is found by a map of one bit per sample (a trigger with a record), read at the peak delay. The map is kept in words of four bits in LUT RAM, with the word being filled held in a register. Two samples after its energy sample, a record either is committed (piled up, reset within the window, or pileup_len no longer than peak_delay + 2) or waits for the end of its pile-up window. Only the newest record can wait, because any later trigger inside its window piles it up. The pile-up flag of each record is likewise held in a register for the newest record and written back, four to a word, when the next trigger arrives.

When the channel dies, every reserved record that is not committed is committed at once. Its upper half still holds the NOENERGY default, so this takes no write.

## Horizon

The horizon is the timestamp of the head when there is one. Without a head, it is a bound on the oldest record still open: the timestamp of the first record opened into an empty store, and after each commit the earliest timestamp that a later trigger can have, which is two samples after the committed trigger or the trigger that ended a wait. With nothing open it is the time of the decided sample. While a committed record is being read into the head the horizon holds. The horizon is therefore never above the specification's horizon and never falls, but while records are open it can be lower by up to one release window, max(peak_delay + 2, pileup_len) samples, and the fraction of an open record is taken as 0.

## Head

The store is read as two halves into one head register, three cycles from the read to a valid head. A pop in the same cycle as a read allows one record every three cycles from one channel.
