# Counter sets, cut streams and the upgrade tool

Pixel control latched a counter set for every START, BOUNDARY and STOP that it decided, also when its marker request FIFO was full and dropped the marker, and also in list mode, where the markers never reach the spectrum banks. The banks pair queued sets with arriving markers in order, so each extra set shifted every later pixel of a mapping run by one place until a proc reset. Pixel control now latches a set only for a marker of a mapping run that enters its FIFO, and a run counts as on (`STATUS` running and the settings lock) until its STOP marker has left the cluster fork, so a mode change cannot send a STOP to the side that holds no set for it. The C++ model did not share the defect: its system latches only in mapping mode and never drops a marker. The bench's comparison now also requires one counter latch per START, BOUNDARY and STOP marker of a mapping run.

The top-level benches were built from scratch copies of the working tree with Verilator 5.046. On the 2.0 base the package already declares record version 2 with eight counter words per channel, while the spectrum unit still writes four and the model is at version 1, so no mapping case can match the model there (below). The mapping cases were therefore run with the 1.0 package and register file in place of the 2.0 ones, once with all of `rtl/` of release 1.0 and once with the fixed RTL. The list and upgrade cases ran on the branch itself.

| Case | Release 1.0 RTL | Fixed RTL |
|---|---|---|
| unit `pixel` | 17 passed, 2 failed: 24 latches for 21 markers after 3 drops, 5 latches in a list run | 21 passed |
| `list_then_mapping` | FAIL: `LOST_LATCHES` 5, 12 latches for 4 markers taken by the banks, record 0 differs at word 164 (real time 11,363 against 21,035 samples) | pass, 12 checks |
| `marker_drops` | FAIL: 9 markers dropped, 28 latches for 19 markers, 2 records of 4, `MERGED_ADVANCES` 16 against 14 | pass: 9 markers dropped, `LOST_LATCHES` 11, `MERGED_ADVANCES` 14, 4 records bit for bit |
| `cut_record` | not run | pass: 2,918 words of record 0 left the banks before the reset, 2,908 arrived, equal to them, and the next header follows at word 2,908 |
| `mapping`, `lost_latches` | | pass, 8 and 9 checks |

```
FAIL  12 counter latches for 4 START, BOUNDARY and STOP markers of mapping runs
         164  rtl 0x0000000000002c63  model 0x000000000000522b
info  record cut at word 0 after 2908 words, the stream goes on at word 2908
```

On the branch itself `list_sum`, `reset_proc`, `cut_list`, `cut_list_late` and `upgrade_tool` pass. In `cut_list_late` the second START lies above the cut run's last timestamp, so the rule that the specification gave before (a START below the last TIME word) misses the cut, and the missing STOP word finds it. `upgrade_tool` sent 1,597 datagrams through the RTL, its ninth was lost and sent again with the same bytes, and the flash model holds the image and the confirmation record. `lost_latches` fails on the branch, as every mapping case does until the record format of 2.0 is built, and in `cut_record` the host finds every record short of the length in its header:

```
           0  rtl 0x9020001000010420  model 0x9010001000010220
           1  rtl 0x0000000000000008  model 0x0000000000000004
```

Each new check was seen to fail once. The unit checks and the two counter cases fail on the 1.0 RTL as above. `cut_record` failed with the host model's header match disabled (no cut found). `upgrade_tool` failed its retry check with a copy of the tool that takes a new sequence number for a retry, and the tool's unit tests failed with that change, without the golden check of `Flash.operation`, and without the read-back compare.

The four-state run (`make -C tb/xcheck test`, 78 passed), `make unit-regs`, `make lint` and the tool's unit tests pass on the branch. Not run: coverage, the whole CI set, synthesis and place and route with the changed pixel control, and the mapping cases on a consistent 2.0 record.
