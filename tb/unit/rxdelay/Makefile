MAKEFLAGS += --no-print-directory

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/spectest/rxdelay
CONTROL ?= $(ROOT)/rtl/eth/rx_delay_control.sv
SOURCES := $(ROOT)/sim/primitives/DELAYF.sv $(CONTROL) tb_rxdelay.sv

.PHONY: test clean

test: $(BUILD)/Vtb_rxdelay
	@$(BUILD)/Vtb_rxdelay +verilator+quiet > $(BUILD)/test.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL)' $(BUILD)/test.log; \
	last=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/test.log | tail -n 1); \
	if [ -z "$$last" ]; then tail -n 5 $(BUILD)/test.log; echo "0 passed, 1 failed"; exit 1; fi; \
	echo "$$last"; \
	[ $$status -eq 0 ] && echo "$$last" | grep -q ' 0 failed$$'

$(BUILD)/Vtb_rxdelay: $(SOURCES)
	@mkdir -p $(BUILD)
	@verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_rxdelay -Mdir $(BUILD)/obj -o $(BUILD)/Vtb_rxdelay \
		$(SOURCES) > $(BUILD)/build.log 2>&1 \
		|| (tail -n 30 $(BUILD)/build.log; exit 1)

clean:
	rm -rf $(BUILD)
