ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/spectest/common
RTL   := $(ROOT)/rtl
SOURCES := $(RTL)/common/sync_bit.sv $(RTL)/common/reset_sync.sv $(RTL)/common/sdp_ram.sv \
	$(RTL)/common/async_fifo.sv $(RTL)/common/sync_fifo.sv $(RTL)/common/cdc_handshake.sv $(RTL)/common/strobe_copy.sv \
	$(RTL)/common/pulse_sync.sv tb_common.sv

.PHONY: test clean

test: $(BUILD)/Vtb_common
	@$(BUILD)/Vtb_common +verilator+quiet $(ARGS) > $(BUILD)/test.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|  )' $(BUILD)/test.log; \
	last=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/test.log | tail -n 1); \
	if [ -z "$$last" ]; then tail -n 5 $(BUILD)/test.log; echo "0 passed, 1 failed"; exit 1; fi; \
	echo "$$last"; \
	[ $$status -eq 0 ] && echo "$$last" | grep -q ' 0 failed$$'

$(BUILD)/Vtb_common: $(SOURCES)
	@mkdir -p $(BUILD)
	@verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_common -Mdir $(BUILD)/obj -o $(BUILD)/Vtb_common \
		$(SOURCES) > $(BUILD)/build.log 2>&1 \
		|| (tail -n 30 $(BUILD)/build.log; exit 1)

clean:
	rm -rf $(BUILD)
