ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/toptb
MODEL  := $(BUILD)/model
PYTHON ?= python3
JOBS   ?= 6

MAKEFLAGS += --no-print-directory

RTL := $(ROOT)/rtl/dpp_pkg.sv \
       $(sort $(filter-out $(ROOT)/rtl/dpp_pkg.sv,$(shell find $(ROOT)/rtl -name '*.sv' -not -path '*/rtl/top/cells/*')))
PRIMITIVES := $(sort $(wildcard $(ROOT)/sim/primitives/*.sv))
BENCH := $(ROOT)/tb/models/adc_source.sv $(ROOT)/tb/models/rgmii_phy_model.sv $(ROOT)/tb/models/sdram_model.sv \
         $(ROOT)/tb/models/adc_serial_model.sv $(ROOT)/tb/models/mdio_phy_model.sv $(ROOT)/tb/models/spi_flash_model.sv \
         tb_top.sv
HARNESS := harness.cpp $(ROOT)/tb/models/host/host_model.cpp
DEPENDS := $(RTL) $(PRIMITIVES) $(BENCH) $(wildcard *.svh) $(HARNESS) $(ROOT)/tb/models/host/host_model.h

VERILATOR_FLAGS := --binary --timing -j 2 -O2 --x-assign fast --x-initial fast \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module tb_top \
  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/tb/models/host" \
  -LDFLAGS "$(MODEL)/libdppmodel.a"

.PHONY: test long coverage model clean

test: $(BUILD)/sim/Vtb_top model
	$(PYTHON) run_cases.py --bench $(BUILD)/sim/Vtb_top --model $(MODEL)/dpp_model --work $(BUILD)/runs --set ci --jobs $(JOBS)

long: $(BUILD)/sim/Vtb_top model
	$(PYTHON) run_cases.py --bench $(BUILD)/sim/Vtb_top --model $(MODEL)/dpp_model --work $(BUILD)/runs --set long --timeout 7200

coverage: $(BUILD)/coverage/Vtb_top model
	rm -f $(BUILD)/coverage/runs/*/coverage.dat
	$(PYTHON) run_cases.py --bench $(BUILD)/coverage/Vtb_top --model $(MODEL)/dpp_model --work $(BUILD)/coverage/runs \
	  --set ci --coverage $(BUILD)/coverage --keep-going
	$(PYTHON) line_coverage.py --root $(ROOT) $(BUILD)/coverage/runs/*/coverage.dat

model:
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL) $(MODEL)/libdppmodel.a $(MODEL)/dpp_model

$(BUILD)/sim/Vtb_top: $(DEPENDS) | model
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/sim -o Vtb_top $(RTL) $(PRIMITIVES) $(BENCH) $(abspath $(HARNESS))

$(BUILD)/coverage/Vtb_top: $(DEPENDS) | model
	verilator $(VERILATOR_FLAGS) --coverage-line -Mdir $(BUILD)/coverage -o Vtb_top $(RTL) $(PRIMITIVES) $(BENCH) \
	  $(abspath $(HARNESS))

clean:
	rm -rf $(BUILD)/sim $(BUILD)/coverage $(BUILD)/runs
