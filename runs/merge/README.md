# Timestamp merge timing runs

The merge (`rtl/merge/event_merge.sv` with `merge_node.sv`) is timed alone, out of context, against 107 MHz, a third above the 80 MHz proc clock. `run.sh` synthesizes it inside `merge_timing.sv`, which registers the ports that have combinational paths through the unit (`in_valid` to `in_pop`, `out_ready`), and places and routes one nextpnr process per seed:

    runs/merge/run.sh 1 2 3

    yosys: read_slang -DSYNTHESIS ...; synth_ecp5 -nowidelut -top merge_timing
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 107 --seed N

Reports and logs go to `build/mergecoinc/runs/merge` (or `$OUT`). A run that misses 107 MHz ends with an error from nextpnr, and its figure is still read from the log.

## Structure

Each of the 16 tree nodes compares the keys of its two children in one carry chain of 29 CCU2C cells. The key is {timestamp, marker first, source, placeholder last}, 58 bits. Every node has a head register and a skid register, so that the choice a node makes depends only on its own registers and those of its children. The parent's take still reaches the child in the same cycle, because the tree must deliver one item per cycle. The limiting path is therefore the same in every run that passes:

    child head register -> key compare (29 CCU2C) -> take -> enable of the child's head register

## Ordering argument

Every head register holds either an item or a placeholder whose timestamp is a lower bound on every item that will later leave that register. A leaf meets this because an input's horizon covers every item that is not yet visible, a visible head is used as the bound while it waits, and the bound stays at the popped timestamp for two cycles after a pop, which covers a head that shows one or two cycles late. A node forwards the smaller key only when it is an item, and otherwise stores the smaller key as its own placeholder. A placeholder key ranks after every item key of the same timestamp, marker flag and source, so an event passes a placeholder only when its timestamp is below the bound, and a marker passes one at equal timestamp only when no event of the other side can rank ahead of it. The forwarded item is therefore never above a later item of either child, and by induction the root emits in stream order without overtaking anything still in the tree. The testbench checks exactly this against the model's stream order, and three broken copies of these rules are caught by `make can-fail` in `tb/unit/merge`.

## Runs

| Run | Change | Seed | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| 1 | first version, every port registered, skid loaded on accept | 1, 2 | 89.9, 104.3 | root compare, accept, skid enable (2.1 ns of routing for the fanout) |
| 2 | compare split into two 29-bit halves, only combinational ports registered | 1, 2 | 87.5, 90.3 | compare halves, then five LUTs of take logic, to the leaf enable |
| 3 | one compare chain, take = no skid and child item and smaller key, skid loads whenever empty, leaf next head computed without the take | 1 | 118.0 | child head, compare, take, leaf enable |
| 4 | leaf registers rewritten as local signals (same logic, needed for Icarus) | 1, 2, 3 | 121.2, 126.0, 109.7 | node compare, take, enable of the child head or skid flag |

Lines from the logs of run 4:

    Info: Max frequency for clock 'clk': 121.17 MHz (PASS at 107.00 MHz)
    Info: Max frequency for clock 'clk': 126.04 MHz (PASS at 107.00 MHz)
    Info: Max frequency for clock 'clk': 109.65 MHz (PASS at 107.00 MHz)
    Info:           TRELLIS_FF:    4074/  83640     4%
    Info:         TRELLIS_COMB:    4783/  83640     5%

Run 2 made things worse. The two halves need a combining LUT, and the synthesized take logic grew to seven LUT levels after the chain. Writing the take directly as one product term brought it back to two.

Synthesis of run 4 gives 3,733 LUT4, 490 CCU2C and 4,074 flip-flops. That is above the 3,500 LUTs of the requirements' estimate for the merge. By estimate, not measured separately, most of the excess is in the multiplexers in front of the head and skid registers.

## Area

The merge was checked for logic that its function does not need, and none was removed. Synthesis gives 3,733 LUT4. Counted by bits, not measured separately, most of it is the two multiplexers in front of every head and skid bit of the 16 nodes (pick one child, then the skid or the pick), about two LUTs for each of 77 bits, and about 57 LUTs go to each of the 17 leaves. A rewrite of the leaf with a separate enable per field gave exactly 3,733 LUT4 again, because synthesis had already found those enables, so it was not kept. The node multiplexers are the least a two-entry buffer with a registered head needs with four-input LUTs.

The timestamp compares were kept at 52 bits. A compare of fewer low bits against a shared base is exact only while every key held in the tree lies within half the narrower range of every other, and no such bound holds here: a head can wait in its leaf for as long as the output is held back, while the horizon of an idle channel keeps rising.

## Not done

Only the unit was timed. The real paths from the derandomizers on both halves of the die to the leaf registers, and from `in_valid` through `in_pop` back to them, depend on the floorplan and are not covered here. Run 3 was not repeated on seeds 2 and 3 before the rewrite of run 4.
