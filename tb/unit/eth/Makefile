ROOT := $(abspath ../../..)
MAKEFLAGS += --no-print-directory
BUILD := $(ROOT)/build/eth/unit
TOP := eth_top

RTL := $(ROOT)/rtl/dpp_pkg.sv \
       $(wildcard $(ROOT)/rtl/common/*.sv) \
       $(wildcard $(ROOT)/rtl/eth/*.sv)
PRIMITIVES := $(ROOT)/sim/primitives/IDDRX1F.sv \
              $(ROOT)/sim/primitives/ODDRX1F.sv \
              $(ROOT)/tb/unit/eth/primitives/DCCA.sv \
              $(ROOT)/tb/unit/eth/primitives/DELAYF.sv
HARNESS := eth_tb.cpp $(ROOT)/tb/models/host/host_model.cpp

# a short flush timeout keeps the runs short
PARAMETERS := -GFLUSH_CYCLES=2000

.PHONY: test lint clean

test: lint $(BUILD)/V$(TOP)
	$(BUILD)/V$(TOP)

$(BUILD)/V$(TOP): $(RTL) $(PRIMITIVES) $(HARNESS) $(ROOT)/tb/models/host/host_model.h lint.vlt
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 2 -O2 --trace -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(TOP) $(PARAMETERS) -Mdir $(BUILD) -o V$(TOP) \
	  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/tb/models/host" \
	  $(RTL) $(PRIMITIVES) $(abspath $(HARNESS))

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module $(TOP) lint.vlt $(RTL) $(PRIMITIVES)

clean:
	rm -rf $(BUILD)
