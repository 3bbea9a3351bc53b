BUILD ?= $(abspath $(CURDIR)/../build/murphi)
export BUILD

RUN := ./run_model.sh

PASSING := stream register pointers pointers_hold_reads
FAILING := register_reorder pointers_gray pointers_rewind_while_announcing pointers_drop_newer \
  pointers_hold_reads_without_drain pointers_hold_reads_every_rewind

.PHONY: check scenarios $(PASSING) $(FAILING) clean

check: scenarios $(PASSING) $(FAILING)

scenarios:
	python3 check_scenarios.py ../tests/cases/protocol

stream:
	$(RUN) stream stream.m stuck pass

register:
	$(RUN) register register.m stuck pass

pointers:
	$(RUN) pointers pointers.m off pass

# the other replay scheme: reads wait for the announcement and an empty fifo, and the epoch
# advances only past a read word, so one epoch bit is enough
pointers_hold_reads:
	$(RUN) pointers_hold_reads pointers.m off pass \
	  "  EPOCHS: 16;" "  EPOCHS: 2;" \
	  "  READ_BEFORE_ANNOUNCED: true;" "  READ_BEFORE_ANNOUNCED: false;" \
	  "  TX_WAITS_FOR_NEWER: true;" "  TX_WAITS_FOR_NEWER: false;" \
	  "  REWIND_AFTER_ANNOUNCED: true;" "  REWIND_AFTER_ANNOUNCED: false;" \
	  "  HOLD_UNTIL_EMPTY: false;" "  HOLD_UNTIL_EMPTY: true;" \
	  "  EPOCH_AFTER_READ: false;" "  EPOCH_AFTER_READ: true;"

# each of these must produce its counterexample
register_reorder:
	$(RUN) register_reorder register.m stuck "command executed twice" \
	  "  REORDER: false;" "  REORDER: true;"

pointers_gray:
	$(RUN) pointers_gray pointers.m off "no space freed beyond the host's acknowledgement" \
	  "  GRAY_ACK: false;" "  GRAY_ACK: true;" \
	  "  RING: 2;" "  RING: 3;"

pointers_rewind_while_announcing:
	$(RUN) pointers_rewind_while_announcing pointers.m off "word sent out of offset order" \
	  "  REWIND_AFTER_ANNOUNCED: true;" "  REWIND_AFTER_ANNOUNCED: false;"

pointers_drop_newer:
	$(RUN) pointers_drop_newer pointers.m off "word sent out of offset order" \
	  "  TX_WAITS_FOR_NEWER: true;" "  TX_WAITS_FOR_NEWER: false;"

pointers_hold_reads_without_drain:
	$(RUN) pointers_hold_reads_without_drain pointers.m off "word of a superseded epoch sent after its announcement" \
	  "  EPOCHS: 16;" "  EPOCHS: 4;" \
	  "  READ_BEFORE_ANNOUNCED: true;" "  READ_BEFORE_ANNOUNCED: false;" \
	  "  TX_WAITS_FOR_NEWER: true;" "  TX_WAITS_FOR_NEWER: false;" \
	  "  REWIND_AFTER_ANNOUNCED: true;" "  REWIND_AFTER_ANNOUNCED: false;"

pointers_hold_reads_every_rewind:
	$(RUN) pointers_hold_reads_every_rewind pointers.m off "word of a superseded epoch sent after its announcement" \
	  "  EPOCHS: 16;" "  EPOCHS: 2;" \
	  "  READ_BEFORE_ANNOUNCED: true;" "  READ_BEFORE_ANNOUNCED: false;" \
	  "  TX_WAITS_FOR_NEWER: true;" "  TX_WAITS_FOR_NEWER: false;" \
	  "  REWIND_AFTER_ANNOUNCED: true;" "  REWIND_AFTER_ANNOUNCED: false;" \
	  "  HOLD_UNTIL_EMPTY: false;" "  HOLD_UNTIL_EMPTY: true;"

clean:
	rm -rf $(BUILD)
