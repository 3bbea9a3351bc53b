ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/spectest/regs
RTL   := $(ROOT)/rtl
DESIGN := $(RTL)/dpp_pkg.sv $(RTL)/common/sync_bit.sv $(RTL)/common/cdc_handshake.sv $(RTL)/common/strobe_copy.sv $(RTL)/common/sdp_ram.sv $(RTL)/common/sdp_block_ram.sv \
	$(RTL)/pixel/spi_master.sv $(RTL)/pixel/mdio_master.sv $(RTL)/pixel/flash_engine.sv $(RTL)/pixel/flash_fallback.sv \
	$(RTL)/pixel/reg_file.sv $(RTL)/eth/rx_delay_control.sv \
	$(RTL)/channel/channel_settings.sv
BENCH_regs  := mdio_phy.sv tb_regs.sv
BENCH_flash := spi_flash.sv tb_flash.sv
BENCHES := regs flash
SEED  ?= 1

.PHONY: test clean

test: $(addprefix $(BUILD)/Vtb_,$(BENCHES))
	@passed=0; failed=0; \
	for bench in $(BENCHES); do \
	  $(BUILD)/Vtb_$$bench +verilator+quiet +verilator+seed+$(SEED) $(ARGS) > $(BUILD)/test_$$bench.log 2>&1; \
	  status=$$?; \
	  grep -E '^(pass|FAIL|  )' $(BUILD)/test_$$bench.log; \
	  last=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/test_$$bench.log | tail -n 1); \
	  if [ -z "$$last" ]; then tail -n 5 $(BUILD)/test_$$bench.log; last="0 passed, 1 failed"; fi; \
	  bench_passed=$$(echo "$$last" | cut -d' ' -f1); \
	  bench_failed=$$(echo "$$last" | cut -d' ' -f3); \
	  if [ $$status -ne 0 ] && [ $$bench_failed -eq 0 ]; then bench_failed=1; fi; \
	  passed=$$((passed + bench_passed)); \
	  failed=$$((failed + bench_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Procedural loops are kept as loops. Unrolled, the bus tasks inside them grow the
# model to about 1 GB of C++, which verilator 5.046 splits so that its forks no longer compile.
# The flash tests have a bench of their own for the same reason.
.SECONDEXPANSION:
$(BUILD)/Vtb_%: $(DESIGN) $$(BENCH_$$*)
	@mkdir -p $(BUILD)
	@verilator --binary --timing -j 2 --unroll-count 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_$* -Mdir $(BUILD)/obj_$* -o $(BUILD)/Vtb_$* \
		$(DESIGN) $(BENCH_$*) > $(BUILD)/build_$*.log 2>&1 \
		|| (tail -n 30 $(BUILD)/build_$*.log; exit 1)

clean:
	rm -rf $(BUILD)
