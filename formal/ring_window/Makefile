ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/formal

.PHONY: formal clean

formal:
	@mkdir -p $(BUILD)
	sby -f -d $(BUILD)/ring_window ring_window.sby

clean:
	rm -rf $(BUILD)/ring_window
