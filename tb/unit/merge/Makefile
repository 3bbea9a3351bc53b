ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/mergecoinc/merge
RTL   ?= $(ROOT)/rtl
JOBS  ?= 2
MODEL ?= $(abspath $(ROOT)/model)
MODEL_BUILD ?= $(abspath $(BUILD)/model)
MODEL_LIB := $(MODEL_BUILD)/libdppmodel.a

SOURCES := $(RTL)/dpp_pkg.sv $(RTL)/merge/merge_node.sv $(RTL)/merge/event_merge.sv

.PHONY: coverage test lint can-fail xcheck clean
.DEFAULT_GOAL := test

$(MODEL_LIB): $(wildcard $(MODEL)/src/*.cpp $(MODEL)/include/dpp/*.h)
	$(MAKE) -C $(MODEL) BUILD=$(MODEL_BUILD) $(MODEL_LIB)

$(BUILD)/Vevent_merge: $(MODEL_LIB) $(SOURCES) tb_merge.cpp
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j $(JOBS) --assert -Wno-fatal -O2 --top-module event_merge \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL)/include" -LDFLAGS $(MODEL_LIB) --Mdir $(BUILD) -o Vevent_merge $(SOURCES) tb_merge.cpp

test: $(BUILD)/Vevent_merge
	$(BUILD)/Vevent_merge

lint:
	verilator --lint-only -Wall --top-module event_merge $(ROOT)/flow/lint.vlt $(SOURCES)

clean:
	rm -rf $(BUILD)

# every broken copy of the rtl must fail the test
can-fail:
	MODEL_BUILD=$(MODEL_BUILD) python3 can_fail.py --rtl $(RTL) --build $(BUILD)/mutants --bench $(CURDIR) --binary Vevent_merge mutants.txt

# four-state run in Icarus
xcheck:
	@mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/merge_xcheck.vvp $(SOURCES) merge_xcheck.sv
	vvp -n $(BUILD)/merge_xcheck.vvp | tee $(BUILD)/merge_xcheck.log
	@tail -n 2 $(BUILD)/merge_xcheck.log | grep -q "^1 passed, 0 failed"

# line coverage of the rtl by the unit testbench
COVERAGE := $(abspath $(BUILD)/coverage)
coverage: $(MODEL_LIB)
	@mkdir -p $(COVERAGE)
	verilator --cc --exe --build -j $(JOBS) --assert --coverage-line -Wno-fatal -O2 --top-module event_merge \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL)/include" -LDFLAGS $(MODEL_LIB) --Mdir $(COVERAGE) -o Vevent_merge \
	  $(abspath $(SOURCES)) $(CURDIR)/tb_merge.cpp
	rm -f $(COVERAGE)/coverage_*.dat
	cd $(COVERAGE) && ./Vevent_merge
	verilator_coverage --annotate $(COVERAGE)/annotated $(COVERAGE)/coverage_*.dat
