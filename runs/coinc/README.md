# Neighbor coincidence timing runs

The coincidence unit (`rtl/coinc/coincidence.sv`) is timed alone, out of context, against 107 MHz, a third above the 80 MHz proc clock. `run.sh` synthesizes it inside `coinc_timing.sv`, which registers every port, and places and routes one nextpnr process per seed:

    runs/coinc/run.sh 1 2 3

    yosys: read_slang -DSYNTHESIS ...; synth_ecp5 -nowidelut -top coinc_timing
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 107 --seed N

Reports and logs go to `build/mergecoinc/runs/coinc` (or `$OUT`).

## Structure

The cluster state loop takes two cycles per item. The compare stage decides from registers only, and the update stage writes the slot state, so there is no multicycle path.

| Stage | Work |
|---|---|
| ahead | registers the item with its neighbor mask and seed + window, compares the next item time or stream time with the reference (52 bits) and every slot's seed with the close threshold (12 bits), and looks up every slot's accept mask for the next item's cell |
| compare | closing set, candidate set, oldest candidate from the age matrix, lowest free slot, operation |
| update | closes, allocation or join of masks, age matrix, early close request, reads the target's totals |
| write back | adds the totals (sum, multiplicity, peak and flags) and writes them to three copies of a 32-entry LUT RAM |
| emission | oldest pending slot, slot read, mode rules, four-entry output queue |

The per-slot compares in the ahead stage use 12 bits of the seed. This is exact because every open slot was seeded within one window of the reference time (the last time that was applied), and a new time that is a whole window or more past the reference closes every slot without looking at the seeds. A quiet gap of any length therefore never aliases. Every pending slot is older than every open slot, so emission in age order is emission in seed order. When an event joins several slots, it joins the oldest at once and the others are merged into it afterwards, one every two cycles, while the next item waits.

## Runs

| Run | Change | Seed | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| a | first version | 1 | 67.1 | OR of the other candidates, built as a chain with the pick of the next merge partner, to the enables of the item register |
| b | join first and merge the other candidates afterwards, lowest set bit by carry chain, neighbor table built one channel per cycle | 1 | 84.7 | 52-bit compare of now with the reference, closing, candidates, oldest candidate, target |
| c | time and accept compares made one cycle ahead from the next state of their operands, emission picks among pending slots only | 1, 2 | 91.1, 97.7 | next merge slot (carry chain and encoder) to the address of the totals RAM |
| d | next merge slot registered when the set of others changes, write back reads the slot it writes, three copies of the totals RAM | 1, 2 | 74.3, 73.2 | masks of the merge partner selected through a 32-deep priority chain |
| e | partner masks selected with an AND-OR | 1, 2 | 100.3, 97.2 | operation, consume, `in_ready`, load, next item cell, accept lookup |
| f | consume registered, accept lookup of a newly loaded item taken from the input directly | 1, 2 | 107.5, 106.8 | open slots, emission pick, read index (seed 1), item marker, candidates, operation (seed 2) |
| g | closing folded into registered per-slot flags, emission registers the one-hot pick | 1, 2 | 106.3, 109.3 | next merge slot encoder (seed 1), early close request through the emission pick (seed 2) |
| h | early close uses the compare stage (every open slot becomes a candidate for one pass) instead of the emission pick, merge index decoded after the register | 1, 2, 3 | 113.9, 115.9, 117.9 | operation to accept mask update to accept lookup (seed 1), cell map scan (seeds 2 and 3) |
| i | cell map scan split over two registers | 1, 2, 3 | 114.2, 119.7, 111.9 | consume, load, next-time compare (52 bits), fanout to the per-slot close flags |
| j | `in_ready` held low during reset | 1, 2, 3 | 108.3, 109.3, 117.2 | the same compare (seed 1), totals read, add and write back (seed 2) |
| k | the item, input and stream times compared with the reference in parallel, the load only selecting a result (reverted to j) | 1, 2 | 104.3, 112.7 | reference select, compare, result select, fanout to the close flags |

Lines from the logs of run j, the current RTL:

    Info: Max frequency for clock 'clk': 108.27 MHz (PASS at 107.00 MHz)
    Info: Max frequency for clock 'clk': 109.31 MHz (PASS at 107.00 MHz)
    Info: Max frequency for clock 'clk': 117.15 MHz (PASS at 107.00 MHz)
    Info:           TRELLIS_FF:    3957/  83640     4%
    Info:         TRELLIS_COMB:    9809/  83640    11%
    Info:         TRELLIS_RAMW:     119/  10455     1%

Run k moved the late load decision behind the compares but put the reference select in front of six chains instead of two, and was slower on seed 1, so it was reverted. Run d lost 20 MHz to one loop written as a chain of `if` statements over a one-hot select. Every one-hot select in the unit is now an AND-OR or an encoder followed by a RAM read.

Run j differs from run i only by the reset term in `in_ready`, which lies on the worst path of seed 1. It came out 6 to 10 MHz lower on seeds 1 and 2 and 5 MHz higher on seed 3. Synthesis of run j gives 8,093 LUT4, 408 CCU2C, 119 TRELLIS_DPR16X4 and 3,957 flip-flops. That is about twice the 4,000 LUTs of the requirements' estimate for this unit. By estimate, not measured separately, most of it is in the two age-order circuits, the per-slot mask updates and the per-slot lookups made one cycle ahead.

## Not done

Only the unit was timed. The cell map scan, which changes only while stopped, is timed as an ordinary path.
