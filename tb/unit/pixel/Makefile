MAKEFLAGS += --no-print-directory

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/top/pixel
SOURCES := $(ROOT)/rtl/dpp_pkg.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/sdp_ram.sv \
	$(ROOT)/rtl/common/sync_fifo.sv $(ROOT)/rtl/pixel/pixel_control.sv tb_pixel.sv

.PHONY: test lint clean

# The flood run goes past the marker FIFO bound on purpose, so its assertions are counted, not fatal.
test: $(BUILD)/Vtb_pixel
	@passed=0; failed=0; \
	for run in main flood; do \
	  if [ $$run = flood ]; then args="+flood +verilator+error+limit+100000"; else args=""; fi; \
	  $(BUILD)/Vtb_pixel +verilator+quiet $$args > $(BUILD)/test_$$run.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL)' $(BUILD)/test_$$run.log; \
	  last=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/test_$$run.log | tail -n 1); \
	  if [ -z "$$last" ]; then tail -n 5 $(BUILD)/test_$$run.log; last="0 passed, 1 failed"; fi; \
	  run_passed=$$(echo "$$last" | cut -d' ' -f1); \
	  run_failed=$$(echo "$$last" | cut -d' ' -f3); \
	  if [ $$status -ne 0 ] && [ $$run_failed -eq 0 ]; then run_failed=1; fi; \
	  passed=$$((passed + run_passed)); \
	  failed=$$((failed + run_failed)); \
	done; \
	if grep -q 'DEAD or ALIVE request found no room' $(BUILD)/test_flood.log \
	   && ! grep -q 'START or STOP request found' $(BUILD)/test_flood.log; then \
	  echo "pass  the flood trips the DEAD and ALIVE assertion and never the START and STOP one"; \
	  passed=$$((passed + 1)); \
	else \
	  echo "FAIL  the flood trips the DEAD and ALIVE assertion and never the START and STOP one"; \
	  failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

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
