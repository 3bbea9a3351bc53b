ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/eth/ooc
SEED ?= 1

SOURCES := $(ROOT)/rtl/dpp_pkg.sv \
           $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/reset_sync.sv \
           $(ROOT)/rtl/common/cdc_handshake.sv $(ROOT)/rtl/common/strobe_copy.sv $(ROOT)/rtl/common/sdp_ram.sv \
           $(ROOT)/rtl/common/skid_buffer.sv $(ROOT)/rtl/common/reset_copy.sv \
           $(ROOT)/rtl/common/pulse_sync.sv \
           $(wildcard $(ROOT)/rtl/eth/*.sv) primitives.sv

.PHONY: timing clean

timing: $(BUILD)/report-$(SEED).json

$(BUILD)/eth_top.json: $(SOURCES)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(SOURCES) --top eth_top; \
	  synth_ecp5 -top eth_top -json $@; tee -o $(BUILD)/utilization.txt stat"

$(BUILD)/report-$(SEED).json: $(BUILD)/eth_top.json clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --router router2 \
	  --seed $(SEED) --threads 2 --json $< --pre-pack clocks.py \
	  --report $@ --log $(BUILD)/nextpnr-$(SEED).log

clean:
	rm -rf $(BUILD)
