BUILD    ?= build
TOP      := dpp_top
SEED     := $(shell cat flow/seed)
JOBS     ?= 8
PYTHON   ?= python3
STAGE    := $(PYTHON) scripts/stage.py

RTL      := rtl/dpp_pkg.sv $(sort $(filter-out rtl/dpp_pkg.sv,$(shell find rtl -name '*.sv')))
PRIMS    := $(sort $(wildcard sim/primitives/*.sv sim/primitives/*.v))
LPF      := constraints/dpp.lpf constraints/pins.lpf
CELLS_BB  = $(shell yosys-config --datdir)/ecp5/cells_bb.v
UNITS    := $(sort $(patsubst tb/unit/%/Makefile,%,$(wildcard tb/unit/*/Makefile)))

.PHONY: test lint model-lib model-test unit $(addprefix unit-,$(UNITS)) tb tb-long synth area pack pnr \
        seeds bitstream golden image flash-image model figures docs-check pins-check mutants release clean

# ci entry point
test:
	$(PYTHON) scripts/run_checks.py flow/checks_ci.txt --known tests/known_failures.txt --jobs $(JOBS) --logs $(BUILD)/checks

# lint
lint:
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal --top-module $(TOP) flow/lint.vlt $(RTL) $(PRIMS) --timing \
	  -Isim/primitives 2>&1 | tee $(BUILD)/lint.log
	@! grep -E '^%(Warning|Error)' $(BUILD)/lint.log

# c++ model
model-lib:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

model-test:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model test
	$(MAKE) -C model/spec_tests test

figures:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model figures

# unit testbenches
unit: $(addprefix unit-,$(UNITS))

$(addprefix unit-,$(UNITS)): unit-%:
	$(MAKE) -C tb/unit/$* test

# top-level testbench
tb:
	$(MAKE) -C tb/top test

tb-long:
	$(MAKE) -C tb/top long

# synthesis of the whole design
$(BUILD)/synth/$(TOP).json: FORCE
	@mkdir -p $(BUILD)/synth
	RTL_FILES="$(RTL)" CELLS_BB="$(CELLS_BB)" OUT=$(BUILD)/synth \
	$(STAGE) $(BUILD)/synth/stamp --inputs $(RTL) flow/synth.tcl --outputs $@ -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

synth: $(BUILD)/synth/$(TOP).json

# cells of each unit against the estimates, outside ci
$(BUILD)/area/$(TOP).json: FORCE
	@mkdir -p $(BUILD)/area
	RTL_FILES="$(RTL)" CELLS_BB="$(CELLS_BB)" OUT=$(BUILD)/area \
	$(STAGE) $(BUILD)/area/stamp --inputs $(RTL) flow/area.tcl --outputs $@ -- \
	  yosys -q -l $(BUILD)/area/yosys.log -c flow/area.tcl

area: $(BUILD)/area/$(TOP).json golden
	$(PYTHON) scripts/unit_area.py $< --baseline $(GOLDEN)/area.txt

# packing for the device, run in ci
pack: $(BUILD)/synth/$(TOP).json
	@mkdir -p $(BUILD)/pack
	$(STAGE) $(BUILD)/pack/stamp --inputs $(BUILD)/synth/$(TOP).json $(LPF) --outputs $(BUILD)/pack/pack.log -- \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/synth/$(TOP).json \
	    $(addprefix --lpf ,$(LPF)) --pack-only --log $(BUILD)/pack/pack.log

# place and route at full size, outside ci
pnr: $(BUILD)/synth/$(TOP).json
	SEED=$(SEED) BUILD=$(BUILD) $(PYTHON) scripts/pnr.py --seed $(SEED)

seeds: $(BUILD)/synth/$(TOP).json
	BUILD=$(BUILD) $(PYTHON) scripts/pnr.py --seed $(SEED) --extra-seeds $(filter-out $(SEED),1 2 3 4 5 6 7 8)

# the shipped release, rebuilt from its commit or checked in the cache by its checksums
GOLDEN := $(BUILD)/golden

golden:
	$(PYTHON) scripts/golden.py --work $(GOLDEN)

# packed image and configuration flash from a finished route, outside ci
ROUTE ?= $(BUILD)/pnr/seed$(SEED)
IMAGE  = $(PYTHON) scripts/image.py --route $(ROUTE) --out $(BUILD)/image --golden $(GOLDEN)/image $(if $(ALLOW_TIMING_MISS),--allow-timing-miss)

image:
	$(IMAGE) pack

flash-image: image golden
	$(IMAGE) flash

# murphi models
model:
	$(MAKE) -C protocol check BUILD=$(abspath $(BUILD))/murphi

docs-check:
	$(PYTHON) scripts/check_docs.py

pins-check:
	@mkdir -p $(BUILD)/pins
	$(PYTHON) scripts/pinplan.py --lpf $(BUILD)/pins/pins.lpf --rst $(BUILD)/pins/pinplan.rst
	diff -u constraints/pins.lpf $(BUILD)/pins/pins.lpf
	diff -u doc/pinplan.rst $(BUILD)/pins/pinplan.rst
	$(PYTHON) scripts/check_constraints.py

mutants:
	$(PYTHON) scripts/mutate.py run --table tests/mutants.tsv --work $(BUILD)/mutants --jobs 6

release:
	$(PYTHON) scripts/run_checks.py flow/checks_release.txt --jobs 4 --logs $(BUILD)/release

clean:
	rm -rf $(BUILD)/*

FORCE:
