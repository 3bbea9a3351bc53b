ROOT  ?= $(abspath ../..)
BUILD ?= $(ROOT)/build/spectest/spec_tests
MODEL_BUILD ?= $(ROOT)/build/spectest/model
LIBRARY := $(MODEL_BUILD)/libdppmodel.a
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
CPPFLAGS += -I$(ROOT)/model/include

SOURCES := $(wildcard *.cpp)
OBJECTS := $(patsubst %.cpp,$(BUILD)/%.o,$(SOURCES))
BINARY := $(BUILD)/spec_tests

.PHONY: test clean FORCE

test: $(BINARY)
	$(BINARY) $(ARGS)

$(LIBRARY): FORCE
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) $(LIBRARY)

$(BUILD)/%.o: %.cpp $(wildcard *.h) $(wildcard $(ROOT)/model/include/dpp/*.h)
	@mkdir -p $(BUILD)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(BINARY): $(OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $(OBJECTS) $(LIBRARY) -o $@

clean:
	rm -rf $(BUILD)

FORCE:
