ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/spectest/regs
RTL   := $(ROOT)/rtl
SOURCES := $(RTL)/dpp_pkg.sv $(RTL)/common/sync_bit.sv $(RTL)/common/cdc_handshake.sv \
	$(RTL)/pixel/spi_master.sv $(RTL)/pixel/reg_file.sv tb_regs.sv

.PHONY: test clean

test: $(BUILD)/Vtb_regs
	@$(BUILD)/Vtb_regs +verilator+quiet $(ARGS) > $(BUILD)/test.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|  )' $(BUILD)/test.log; \
	last=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/test.log | tail -n 1); \
	if [ -z "$$last" ]; then tail -n 5 $(BUILD)/test.log; echo "0 passed, 1 failed"; exit 1; fi; \
	echo "$$last"; \
	[ $$status -eq 0 ] && echo "$$last" | grep -q ' 0 failed$$'

$(BUILD)/Vtb_regs: $(SOURCES)
	@mkdir -p $(BUILD)
	@verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_regs -Mdir $(BUILD)/obj -o $(BUILD)/Vtb_regs \
		$(SOURCES) > $(BUILD)/build.log 2>&1 \
		|| (tail -n 30 $(BUILD)/build.log; exit 1)

clean:
	rm -rf $(BUILD)
