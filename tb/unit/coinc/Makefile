ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/mergecoinc/coinc
RTL   ?= $(ROOT)/rtl
JOBS  ?= 2
MODEL ?= $(abspath $(ROOT)/model)
MODEL_BUILD ?= $(abspath $(BUILD)/model)
MODEL_LIB := $(MODEL_BUILD)/libdppmodel.a

SOURCES := $(RTL)/dpp_pkg.sv $(RTL)/coinc/coincidence.sv
CHAIN_SOURCES := $(RTL)/dpp_pkg.sv $(RTL)/merge/merge_node.sv $(RTL)/merge/event_merge.sv \
  $(RTL)/coinc/coincidence.sv chain_top.sv

.PHONY: coverage test chain lint can-fail xcheck clean
.DEFAULT_GOAL := test

$(MODEL_LIB): $(wildcard $(MODEL)/src/*.cpp $(MODEL)/include/dpp/*.h)
	$(MAKE) -C $(MODEL) BUILD=$(MODEL_BUILD) $(MODEL_LIB)

$(BUILD)/Vcoincidence: $(MODEL_LIB) $(SOURCES) tb_coinc.cpp reference.h
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j $(JOBS) --assert -Wno-fatal -O2 --top-module coincidence \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR) -I$(MODEL)/include" -LDFLAGS $(MODEL_LIB) --Mdir $(BUILD) -o Vcoincidence $(SOURCES) tb_coinc.cpp

test: $(BUILD)/Vcoincidence
	$(BUILD)/Vcoincidence

# merge feeding coincidence, checked against the model's merge and clustering
$(BUILD)/chain/Vchain_top: $(MODEL_LIB) $(CHAIN_SOURCES) tb_chain.cpp
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j $(JOBS) --assert -Wno-fatal -O2 --top-module chain_top \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL)/include" -LDFLAGS $(MODEL_LIB) --Mdir $(BUILD)/chain -o Vchain_top \
	  $(CHAIN_SOURCES) tb_chain.cpp

chain: $(BUILD)/chain/Vchain_top
	$(BUILD)/chain/Vchain_top

lint:
	verilator --lint-only -Wall --top-module coincidence $(ROOT)/flow/lint.vlt $(SOURCES)

clean:
	rm -rf $(BUILD)

# every broken copy of the rtl must fail the test
can-fail:
	MODEL_BUILD=$(MODEL_BUILD) python3 ../merge/can_fail.py --rtl $(RTL) --build $(BUILD)/mutants --bench $(CURDIR) --binary Vcoincidence mutants.txt

# four-state run in Icarus
xcheck:
	@mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/coinc_xcheck.vvp $(SOURCES) coinc_xcheck.sv
	vvp -n $(BUILD)/coinc_xcheck.vvp | tee $(BUILD)/coinc_xcheck.log
	@tail -n 2 $(BUILD)/coinc_xcheck.log | grep -q "^1 passed, 0 failed"

# line coverage of the rtl by the unit testbench
COVERAGE := $(abspath $(BUILD)/coverage)
coverage: $(MODEL_LIB)
	@mkdir -p $(COVERAGE)
	verilator --cc --exe --build -j $(JOBS) --assert --coverage-line -Wno-fatal -O2 --top-module coincidence \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR) -I$(MODEL)/include" -LDFLAGS $(MODEL_LIB) --Mdir $(COVERAGE) -o Vcoincidence \
	  $(abspath $(SOURCES)) $(CURDIR)/tb_coinc.cpp
	rm -f $(COVERAGE)/coverage_*.dat
	cd $(COVERAGE) && ./Vcoincidence
	verilator_coverage --annotate $(COVERAGE)/annotated $(COVERAGE)/coverage_*.dat
