# Protocol model runs

The models are run with `make model` from the top of the checkout, which calls `make -C protocol check`. Rumur v2025.02.02 (Debian package `rumur`) generates each verifier, and cc 12.4 compiles it with `-O2 -mcx16 -lpthread`. Each verifier runs on two threads with a limit of 300 s. Logs, generated models and verifiers are in `build/murphi/`.

    make model

The last full run took 131 s of wall time on two threads.

    scenarios: PASS, 13 files
    stream: PASS, 185823 states, 2238706 rules fired, 6 s
    register: PASS, 344 states, 2250 rules fired, 0 s
    pointers: PASS, 2750082 states, 23784624 rules fired, 75 s
    pointers_hold_reads: PASS, 332098 states, 2870616 rules fired, 11 s
    register_reorder: PASS, counterexample found as required (command executed twice), 49 states, 145 rules fired, 0 s
    pointers_gray: PASS, counterexample found as required (no space freed beyond the host's acknowledgement), 689 states, 5189 rules fired, 0 s
    pointers_rewind_while_announcing: PASS, counterexample found as required (word sent out of offset order), 716768 states, 3019868 rules fired, 4 s
    pointers_drop_newer: PASS, counterexample found as required (word sent out of offset order), 281 states, 1044 rules fired, 0 s
    pointers_hold_reads_without_drain: PASS, counterexample found as required (word of a superseded epoch sent after its announcement), 85451 states, 521188 rules fired, 1 s
    pointers_hold_reads_every_rewind: PASS, counterexample found as required (word of a superseded epoch sent after its announcement), 35831 states, 224399 rules fired, 0 s

## Replay scheme of the RTL

The first pointer model mirrored the ring manager and `eth_stream` as written: the ring is read straight after a rewind, every rewind advances a 4-bit epoch, and eth_tx holds a word that is 1 to 7 epochs ahead. It failed after about 2 million states. Eight timeouts while the announcement of epoch 1 was travelling made the next announcement epoch 9, eth_tx judged a word of epoch 9 as old, dropped it and sent the next word under the wrong offset. With the rewind held until eth_tx has taken the previous announcement, and the ring read held with it, the same model passes at 4 and at 16 epochs.

| Scheme | Epochs | Read FIFO | Result | States |
|---|---|---|---|---|
| RTL as written | 16 | 3 | out of offset order | 2,134,415 |
| rewind held while an announcement travels | 4 | 3 | pass | 687,522 |
| rewind held while an announcement travels | 16 | 3 | pass | 2,750,082 |

## Hold-reads scheme

Holding the ring read until eth_tx has the announcement, with eth_tx dropping every word not of its epoch, was tried first. It failed at a read FIFO of 3 and 4 epochs when every rewind advanced the epoch, because timeouts during one announcement wrapped the epoch over words still queued. Advancing the epoch only past a read word fixed that at the model's depth, but the fix depends on the FIFO being drained faster than epochs are used. Waiting also for an empty FIFO removes that dependence, and then one epoch bit is enough.

| Hold-reads variant | Epochs | Read FIFO | Result | States |
|---|---|---|---|---|
| new epoch on every rewind | 4 | 3 | superseded word sent | 74,148 |
| epoch advances only past a read word | 2 | 3 | pass | 351,430 |
| epoch advances only past a read word | 4 | 3 | pass | 702,858 |
| empty FIFO, new epoch on every rewind | 2 | 3 | superseded word sent | 22,112 |
| empty FIFO, epoch past a read word | 2 | 3 | pass | 332,098 |
| empty FIFO, epoch past a read word | 2 | 4 | pass | 332,098 |

The first three rows come from intermediate versions of `pointers.m` that lacked the stored rewind offset and the held rewind, neither of which acts in this scheme, so their state counts are not comparable with the others. The FIFO of 4 adds no state because the FIFO then holds one epoch at a time and the ring has only two words.

## Other corrections to the models

Two rewinds in one sdram cycle (a resend request and a timeout) first advanced the epoch twice and gave a 1-bit alias that the RTL cannot produce. The model now makes one rewind per cycle, as the ring manager does. The first Gray-coded ack let every sdram sample in a changing eth_rx cycle mix old and new bits independently. It is now one mixed sample per change, and the counterexample needs a ring of 3 so that the wrong value stays below the highest offset read.

## Checks seen to fail

Each check was run once on a bad input and failed: the stream model with space freed on sending (invariant "space freed only after the host has it"), the stream model without a rewind (liveness violated), `run_model.sh` on a passing model with a wrong expected error, on a rejected design required to pass, with a 2 s limit, with a constant line that is not in the model and with a model that does not parse, `make model` with a 1 s limit (stops at the first configuration), and `check_scenarios.py` on a file with an unknown option, a file without a description or an outcome, and an empty directory.

## Not checked

The scenarios in `tests/cases/protocol` have not been replayed, because the top-level testbench host does not read them yet. The 4-bit epoch against the 512-word read FIFO of the RTL is argued in the protocol models section of the manual and is beyond the models' sizes.
