ROOT  ?= ../../..
BUILD ?= $(abspath $(ROOT)/build/spectest/spectrum)
RTL   ?= $(ROOT)/rtl
JOBS  ?= 2
MODEL ?= $(abspath $(ROOT)/model)
MODEL_BUILD ?= $(abspath $(ROOT)/build/spectest/model)
MODEL_LIB := $(MODEL_BUILD)/libdppmodel.a

SOURCES := $(RTL)/dpp_pkg.sv $(RTL)/spectrum/spectrum_banks.sv $(RTL)/spectrum/roi_counts.sv $(RTL)/common/sdp_ram.sv \
           $(RTL)/common/sdp_block_ram.sv $(RTL)/common/sync_fifo.sv

# region counters narrowed to five bits, so that the bench reaches their saturation
NARROW_BITS := 5

.PHONY: test clean FORCE

$(MODEL_LIB): FORCE
	$(MAKE) -C $(MODEL) BUILD=$(MODEL_BUILD) $(MODEL_LIB)

$(BUILD)/Vspectrum_banks: $(MODEL_LIB) $(SOURCES) tb_spectrum.cpp
	verilator --cc --exe --build -j $(JOBS) --assert -Wno-fatal -Wno-lint -Wno-style -O2 --top-module spectrum_banks \
	  -CFLAGS "-std=c++17 -O2 -I$(MODEL)/include" -LDFLAGS $(MODEL_LIB) --Mdir $(BUILD) \
	  -o Vspectrum_banks $(SOURCES) tb_spectrum.cpp

$(BUILD)_narrow/Vspectrum_banks: $(MODEL_LIB) $(SOURCES) tb_spectrum.cpp
	verilator --cc --exe --build -j $(JOBS) --assert -Wno-fatal -Wno-lint -Wno-style -O2 --top-module spectrum_banks \
	  -GROI_COUNT_BITS=$(NARROW_BITS) -CFLAGS "-std=c++17 -O2 -I$(MODEL)/include -DROI_COUNT_BITS=$(NARROW_BITS)" \
	  -LDFLAGS $(MODEL_LIB) --Mdir $(BUILD)_narrow -o Vspectrum_banks $(SOURCES) tb_spectrum.cpp

test: $(BUILD)/Vspectrum_banks $(BUILD)_narrow/Vspectrum_banks
	$(BUILD)/Vspectrum_banks $(ARGS)
	$(BUILD)_narrow/Vspectrum_banks region_saturation
	$(BUILD)_narrow/Vspectrum_banks region_burst_through_swap

clean:
	rm -rf $(BUILD)

FORCE:
