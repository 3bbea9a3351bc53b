ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/buffer
TESTS ?= list_basic wrap resend timeout full_list full_mapping ack_beyond sdram_reset sdram_reset_mapping tx_reset rx_reset proc_reset rate rewind_storm resend_burst resend_storm \
         stall stall_full full_list_even full_mapping_even stall_even stall_full_even \
         record_mode_change record_gap_list record_gap_small event_gap_mapping
LONG_TESTS := stall_250ms stall_600ms
PACKET_TESTS ?= short_flush lost_short

RTL := $(ROOT)/rtl/dpp_pkg.sv \
       $(wildcard $(ROOT)/rtl/common/*.sv) \
       $(wildcard $(ROOT)/rtl/buffer/*.sv)
MODEL := $(ROOT)/tb/models/sdram_model.sv
PRIMITIVES := $(ROOT)/sim/primitives/ODDRX1F.sv
REFERENCE := list_reference.cpp $(ROOT)/model/src/output.cpp

VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                   --timescale 1ns/1ps -O2 --x-assign unique --x-initial unique

.PHONY: test long lint clean

$(BUILD)/tb_buffer/Vtb_buffer: $(RTL) $(MODEL) $(PRIMITIVES) tb_buffer.sv $(REFERENCE) \
                                $(wildcard $(ROOT)/model/include/dpp/*.h)
	mkdir -p $(BUILD)/tb_buffer
	verilator $(VERILATOR_FLAGS) --top-module tb_buffer --Mdir $(BUILD)/tb_buffer \
	  -CFLAGS -I$(ROOT)/model/include $(RTL) $(PRIMITIVES) $(MODEL) tb_buffer.sv $(abspath $(REFERENCE))

$(BUILD)/tb_sdram_model/Vtb_sdram_model: $(MODEL) tb_sdram_model.sv
	mkdir -p $(BUILD)/tb_sdram_model
	verilator $(VERILATOR_FLAGS) --top-module tb_sdram_model --Mdir $(BUILD)/tb_sdram_model \
	  $(MODEL) tb_sdram_model.sv

# the ring with the sender of the Ethernet unit and its flush timer
$(BUILD)/tb_packets/Vtb_packets: $(RTL) $(ROOT)/rtl/eth/eth_stream.sv $(MODEL) $(PRIMITIVES) tb_packets.sv
	mkdir -p $(BUILD)/tb_packets
	verilator $(VERILATOR_FLAGS) --top-module tb_packets --Mdir $(BUILD)/tb_packets \
	  $(RTL) $(ROOT)/rtl/eth/eth_stream.sv $(PRIMITIVES) $(MODEL) tb_packets.sv

test: $(BUILD)/tb_buffer/Vtb_buffer $(BUILD)/tb_sdram_model/Vtb_sdram_model $(BUILD)/tb_packets/Vtb_packets
	@passed=0; failed=0; \
	for t in model_checks $(TESTS) $(PACKET_TESTS); do \
	  if [ $$t = model_checks ]; then \
	    binary=$(BUILD)/tb_sdram_model/Vtb_sdram_model; \
	  elif echo " $(PACKET_TESTS) " | grep -q " $$t "; then \
	    binary=$(BUILD)/tb_packets/Vtb_packets; \
	  else \
	    binary=$(BUILD)/tb_buffer/Vtb_buffer; \
	  fi; \
	  $$binary +test=$$t +verilator+seed+$${SEED:-1} > $(BUILD)/$$t.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^PASS $$t" $(BUILD)/$$t.log; then \
	    passed=$$((passed + 1)); echo "PASS $$t"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$t (exit $$status, log $(BUILD)/$$t.log)"; \
	    grep -m 5 -E "ERROR|Error|violation|FAIL" $(BUILD)/$$t.log; \
	    if [ -n "$$STOP_AT_FAIL" ]; then break; fi; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# host stalls of 250 and 600 ms on the 32 MB ring, about half an hour, outside ci
long:
	$(MAKE) test TESTS="$(LONG_TESTS)" PACKET_TESTS=

lint:
	verilator --lint-only -Wall --top-module buffer_top lint.vlt $(RTL) $(PRIMITIVES)

clean:
	rm -rf $(BUILD)/tb_buffer $(BUILD)/tb_sdram_model $(BUILD)/tb_packets $(BUILD)/*.log
