MAKEFLAGS += --no-print-directory

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/channel
MODEL_BUILD := $(BUILD)/model
MODEL_LIB := $(MODEL_BUILD)/libdppmodel.a
OBJ := $(BUILD)/verilator
RTL := $(ROOT)/rtl/dpp_pkg.sv $(wildcard $(ROOT)/rtl/channel/*.sv)
BENCH := $(OBJ)/channel_tb

VERILATOR ?= verilator
VFLAGS := --cc --exe --build -j 2 -O2 --x-assign unique --x-initial unique \
	--top-module channel_proc -Mdir $(OBJ) -o channel_tb \
	-CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include"

.PHONY: test quick lint mutants clean

test: $(BENCH)
	@$(BENCH) +verilator+rand+reset+2 +verilator+seed+7

quick: $(BENCH)
	@$(BENCH) +verilator+rand+reset+2 +verilator+seed+7 --quick

mutants: $(MODEL_LIB)
	BUILD=$(BUILD) ./mutants.sh

lint:
	$(VERILATOR) --lint-only -Wall $(ROOT)/flow/lint.vlt $(RTL) --top-module channel_proc
	yosys -q -p "read_slang $(RTL) --top channel_proc; hierarchy -top channel_proc"

$(MODEL_LIB): $(wildcard $(ROOT)/model/src/*.cpp $(ROOT)/model/include/dpp/*.h)
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) $(MODEL_LIB)

$(BENCH): $(RTL) channel_tb.cpp $(ROOT)/flow/lint.vlt $(MODEL_LIB)
	$(VERILATOR) $(VFLAGS) $(ROOT)/flow/lint.vlt $(RTL) channel_tb.cpp $(MODEL_LIB)

clean:
	rm -rf $(OBJ) $(MODEL_BUILD)
