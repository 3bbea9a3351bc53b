MAKEFLAGS += --no-print-directory

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/top/pixel
SOURCES := $(ROOT)/rtl/dpp_pkg.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/sdp_ram.sv \
	$(ROOT)/rtl/common/sync_fifo.sv $(ROOT)/rtl/pixel/pixel_control.sv tb_pixel.sv

.PHONY: test lint clean

test: $(BUILD)/Vtb_pixel
	@$(BUILD)/Vtb_pixel +verilator+quiet > $(BUILD)/test.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL)' $(BUILD)/test.log; \
	last=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/test.log | tail -n 1); \
	if [ -z "$$last" ]; then echo "0 passed, 1 failed"; exit 1; fi; \
	echo "$$last"; \
	[ $$status -eq 0 ] && echo "$$last" | grep -q ' 0 failed$$'

$(BUILD)/Vtb_pixel: $(SOURCES) $(ROOT)/flow/lint.vlt
	@mkdir -p $(BUILD)
	@verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_pixel -Mdir $(BUILD)/obj -o $(BUILD)/Vtb_pixel \
		$(ROOT)/flow/lint.vlt $(SOURCES) > $(BUILD)/build.log 2>&1 \
		|| (tail -n 30 $(BUILD)/build.log; exit 1)

lint:
	verilator --lint-only -Wall --top-module pixel_control $(ROOT)/flow/lint.vlt \
		$(filter-out %tb_pixel.sv,$(SOURCES))

clean:
	rm -rf $(BUILD)
