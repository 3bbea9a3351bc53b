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
| ahead | registers the item with its neighbor mask (from a 16-entry LUT RAM), compares the next item time or stream time with the reference and its end (52 bits) and every slot's seed with the close threshold (12 bits), and looks up every slot's accept register for the next item's cell |
| compare | closing set, candidate set, lowest candidate, lowest free slot or queue head, operation |
| update | closes, the target's new masks formed once and loaded into its registers and RAM copies, queue entry of a new slot, early close of the queue head, reads the target's totals |
| merge | take: reads the partner's masks and totals and finds both slots in the queue; order: compares the two queue positions; join: writes the combined slot into the older, frees the younger and takes it out of the queue |
| write back | adds the totals (sum, multiplicity, peak and flags) and writes them to three copies of a 32-entry LUT RAM |
| emission | queue head once it is pending, in compare and update cycles, slot read, mode rules, four-entry output queue |

The per-slot compares in the ahead stage use 12 bits of the seed. This is exact because every open slot was seeded within one window of the reference time (the last time that was applied), and a new time that is a whole window or more past the reference closes every slot without looking at the seeds. A quiet gap of any length therefore never aliases.

The age order of the slots is a queue of slot indices (`queue`, 32 entries of 5 bits, with the valid flags `queued`), oldest in entry 0. Slots open in seed order and, because the window is common, close in the same order, so the pending slots are always the first entries and the open slots follow them. Emission takes entry 0 once it is pending, and an early close takes entry 0, which is the oldest open slot because all 32 are open at that point. A new slot is written above the last entry. A slot that is merged away leaves the queue, and the entries above it move down one place, so the queue never holds a dead entry. A ring with merged slots left in place as dead entries was considered and not used: the number of dead entries behind an open head has no bound in a stream with many events inside one window, and a full ring would stall the unit at a point where the model still has room.

When an event is accepted by several slots, it joins the lowest-numbered candidate at once, and the others are merged afterwards, one every three cycles, while the next item waits. Each merge finds the target and the partner in the queue (two 5-bit compares per entry), compares the two one-hot positions as numbers, and writes the combined slot into the older one, freeing the younger. After the last merge the survivor is the oldest candidate, with its own seed and place in the queue. Sums, the largest energy, flags and masks do not depend on the order of the merges, so the result is the model's, where the event joins the oldest and the others are merged into it. This was chosen as the cheapest order among the candidates. It costs one 32-bit compare and two 32-bit thermometers on carry chains, in a cycle of their own. A comparison tree over the positions of all 32 candidates would put five levels of compare and select into the compare stage, and a priority pick over a candidate vector in queue order needs every candidate bit routed to every queue entry, which is the all-to-all wiring that the queue removes.

Only the slot written by an update (the target, or in a merge the older of the pair) changes its masks, and only a new slot its seed. The ahead stage therefore looks every slot up in its own registers and corrects the written slot alone: its hit is dropped when the slot was just allocated or when the next item's cell has just become a member, and a cell that the other side brings into its reach is added in the compare stage through one registered bit (`reach`), because it needs the members of both and cannot be ready a cycle earlier. When the partner is the older slot (`swap`), the other side is the target, whose masks are registered in the take cycle (`base_member`, `base_accept`). The member and accept masks of every slot stay in registers (the accept masks for the parallel lookup, the members for the target's AND-OR select), and LUT RAM copies serve the reads of the target's accept mask and of the merge partner's masks.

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
| l | target's new masks formed once and loaded into its registers, other slots looked up in their registers, members in LUT RAM, partner masks read from LUT RAM | 1, 2 | 95.6, 90.6 | target, index encoder, member RAM, new accept mask, lookup, 32 hit flags |
| m | the cell brought into reach by the partner registered once and added in the compare stage | 1, 2 | 106.6, 103.6 | target, index encoder, member RAM, reach |
| n | target index registered in the compare stage (reverted to m) | 1, 2 | 96.4, 93.8 | oldest candidate, index encoder, index register |
| o | members back in registers, loaded like the accept masks, the target's members selected by AND-OR | 1, 2 | 104.1, 109.2 | consume, load, item valid, lookup, hit flags |
| p | the lookup no longer gated by the next item valid, which only matters to a compare that has no item | 1, 2, 3 | 114.7, 112.4, 109.5 | close flags, candidates, age pick (seed 1), load, 52-bit compare (seed 2) |
| q | age matrix through flip-flop reset and enable, one age pick for the compare stage and the emission | 1, 2, 3 | 110.2, 107.9, 106.4 | close flags, candidates, age pick, target |
| r | neighbor table in LUT RAM, adjacency computed without wrapping, one adder for the window end | 1, 2 | 104.3, 107.8 | reference select, 52-bit compare, fanout to 32 close flags |
| s | the advance applied in the compare stage, so the 52-bit compare drives two flip-flops | 1, 2, 3 | 114.1, 104.5, 108.8 | totals read, add and write back (seed 2) |
| t | the target's totals read in the update cycle | 1, 2, 3 | 113.3, 112.0, 107.2 | compare stage |
| u | age matrix written so that Icarus accepts it, `room` register for the load, close condition shared | 1, 2, 3 | 115.1, 105.4, 110.6 | hit, candidates, age pick, target (seed 2) |
| v | age matrix replaced by the slot queue, the item joins the lowest candidate and each merge keeps the older slot, positions compared in the take cycle | 1, 2, 3 | 93.3, 96.0, 97.4 | queue head decode, pending, emission, queue enables (seed 1), merge slot encoder, queue match, position thermometer (seeds 2 and 3) |
| w | positions compared in a cycle of their own between take and join, the pending state of the next queue head registered a cycle ahead | 1, 2, 3 | 117.6, 117.1, 119.3 | position thermometer (seed 1), target encoder, accept RAM, new accept mask, RAM write (seed 2), merge slot encoder, queue match (seed 3) |

Lines from the logs of run w, the current RTL:

    Info: Max frequency for clock 'clk': 117.61 MHz (PASS at 107.00 MHz)
    Info: Max frequency for clock 'clk': 117.08 MHz (PASS at 107.00 MHz)
    Info: Max frequency for clock 'clk': 119.25 MHz (PASS at 107.00 MHz)
    Info:           TRELLIS_FF:    3539/  83640     4%
    Info:         TRELLIS_COMB:    6172/  83640     7%
    Info:         TRELLIS_RAMW:     147/  10455     1%

Run v emitted whenever the queue head was pending, so the decode of the head and the pending test drove the shift enables of all 160 queue flip-flops in one cycle, and it found the order of a merge pair from the encoder of the merge slot through the queue compares and the thermometer chain, all in the take cycle. Run w registers the positions in the take cycle and compares them in a cycle of their own, and it forms the pending state of the head a cycle ahead, from entry 1 when the head leaves. That costs one cycle per merge, and a slot that closes reaches the emission one cycle later.

Run k moved the late load decision behind the compares but put the reference select in front of six chains instead of two, and was slower on seed 1, so it was reverted. Run d lost 20 MHz to one loop written as a chain of `if` statements over a one-hot select. Every one-hot select in the unit is now an AND-OR or an encoder followed by a RAM read.

Run j differs from run i only by the reset term in `in_ready`, which lies on the worst path of seed 1. It came out 6 to 10 MHz lower on seeds 1 and 2 and 5 MHz higher on seed 3.

## Area

Synthesis of run j gave 8,093 LUT4, about twice the 4,000 LUTs of the requirements' estimate, and the whole device did not route. Removing one part at a time from a copy of the unit and synthesizing it again showed where they went. The accept masks with their per-slot next state, the lookup of that next state for the next item and the AND-OR selects of the partner's masks took about 4,100 LUTs and the age matrix with its two age picks about 1,900 (each pick about 600, the update about 700). Counted by the names of the LUTs in the netlist, not by removal, the neighbor table with its 16-way selects took about 800. Runs l to u removed the per-slot next-state logic, the partner selects, the second age pick, the logic of the age matrix update and the selects of the neighbor table, and they trimmed the time arithmetic. The figures are from `stat.txt` of each run (the timing wrapper included).

| Run | LUT4 | CCU2C | DPR16X4 | FF | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| j | 8,093 | 408 | 119 | 3,957 | 108.3, 109.3, 117.2 |
| l | 4,878 | 414 | 151 | 3,445 | 95.6, 90.6, not run |
| p | 5,300 | 414 | 143 | 3,958 | 114.7, 112.4, 109.5 |
| q | 4,353 | 414 | 143 | 3,956 | 110.2, 107.9, 106.4 |
| t | 4,194 | 388 | 147 | 3,637 | 113.3, 112.0, 107.2 |
| u | 4,188 | 388 | 147 | 3,638 | 115.1, 105.4, 110.6 |
| w | 4,192 | 448 | 147 | 3,539 | 117.6, 117.1, 119.3 |

LUT4 varies by about 200 between runs with the same logic, because ABC maps the unit differently after small changes (run u's predecessor with the same logic and an older age matrix loop gave 4,000). The routed unit uses 6,032 TRELLIS_COMB against 9,809 in run j.

The slot queue did not lower the LUT count. It is the same within the spread noted above (4,192 against 4,188), so the queue entries with their shift and write logic, the position compares and the pending test of the next head cost about as many LUTs as the age pick that they replace. The flip-flop count fell by 99, because the queue, its flags and the merge registers take the place of the 496 matrix entries that were read. What changed is the wiring. The age pick read all 32 candidate or pending bits at every slot, and the matrix was read crosswise, while every queue entry reads only its upper neighbor and three broadcast indices (the new slot, the target and the partner). Router1 figures of the same out-of-context runs:

| Run | Placed wirelength, seeds 1, 2, 3 | Arcs, seed 1 | Arcs ripped up, seeds 1, 2, 3 | Router1 time, seeds 1, 2, 3 (s) |
|---|---|---|---|---|
| u | 23,760, 24,157, 23,878 | 28,148 | 17,104, 14,264, 13,850 | 82, 79, 70 |
| w | 19,985, 21,118, 19,958 | 27,132 | 10,025, 10,308, 11,063 | 33, 40, 35 |

Two things changed besides the size in runs l to u. The 4-bit adjacency test wrapped, so a cell in row or column 15 was a neighbor of one in row or column 0 of the same column or row, which the model never does. The test `edge_coordinates_do_not_wrap` fails on run j's RTL and passes now. From run q to run u the emission waited for the cycles that were not compare cycles, so in the overload case, where every slot is busy and each item needs an early close, an item took about ten cycles instead of eight (`r3_overload_early_closes`, 200,008 cycles against 160,166). Since run w the emission runs in compare and update cycles and stops only during merges, and an early close takes one update cycle instead of two, so the case takes 160,166 cycles again. The outputs are the same in every case.

The register `room` repeats `!item_valid || consume` so that the load is one LUT deep. An assertion in simulation compares the two on every cycle out of reset, and it fired when the compare-stage term of `room` was removed from a copy of the RTL.

## Checks

The unit testbench (`make unit-coinc`) compares every case with the model and with the written rules. Two cases were added with the queue. In `merge_into_older_higher_slot` the oldest candidate has the higher slot number, and in `merge_tie_keeps_first_opened` two candidates have equal seeds and the later one has the lower slot number in at least one of the four rounds. Both fail when the merge always keeps the target (`swap` held low), and so do the random cases of sum and reject mode. `make -C tb/unit/coinc can-fail` runs the broken copies listed in `mutants.txt`, which now break the merge order, the emission read, the queue removal and the look-ahead of the pending head.

## Not done

Only the unit was timed. The cell map scan, which changes only while stopped, is timed as an ordinary path. Run w passes 107 MHz on all three seeds. Runs l to w were not repeated for the whole device, so the effect of the queue on the congestion of the whole-device route is not measured.

## Diagonal neighbors

The diagonal bit of `COINC_MODE` changes only the row builder of the mask scan, which now forms "same or one apart" for the row and the column and takes their AND when the bit is set, or the 1.0 rule when it is clear. The masks stay 16 bits and nothing after the scan changed. Both versions were synthesized with `run.sh` as above, the 1.0 unit from the base commit of 2.0 (384d0f5) with yosys only, and the new unit placed and routed on three seeds.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| 1.0 (384d0f5) | 4,700 | 452 | 147 | 3,559 | not placed |
| diagonal (3e378ca) | 4,658 | 452 | 147 | 3,560 | 116.74, 112.03, 120.16 |

```
Info: 	          TRELLIS_FF:    3560/  83640     4%
Info: 	        TRELLIS_COMB:    6702/  83640     8%
Info: Max frequency for clock 'clk': 112.03 MHz (PASS at 107.00 MHz)
```

The LUT4 difference is inside the spread of about 200 noted above, so the diagonal rule costs no measurable logic. The worst path of seed 2 starts at the `target` register of the update stage, as in the earlier runs, and not in the scan. In `make area` of the whole design the unit reads 6,005 LUTs before and 5,925 after, against the 5,986 of the 1.0 release run, with no EBR or multiplier.

The unit bench has six new cases with the bit set (`diagonal_*`), checked against the written rules of `reference.h`, which take the bit as well. The model of this branch has no diagonal setting, so the bench skips the model comparison for those runs and prints how many it skipped. It sets the model's setting as soon as the model has one. Built against the model of the v2 branch at e091259, which has the setting, the six cases pass with the model comparison included. A copy of the RTL that ignores the bit (`diagonal_ignored` in `mutants.txt`) fails all six. A first version of the ring case passed on that copy, because a full ring around a center cell is connected through orthogonal neighbors too, so the case now starts with the center and its four corners alone. `make -C tb/unit/coinc can-fail` was not run over the whole list.
