BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wpedantic
CPPFLAGS += -Iinclude
AR ?= ar

LIB_SOURCES := $(wildcard src/*.cpp)
TEST_SOURCES := $(wildcard tests/*.cpp)
LIB_OBJECTS := $(patsubst src/%.cpp,$(BUILD)/obj/%.o,$(LIB_SOURCES))
TEST_OBJECTS := $(patsubst tests/%.cpp,$(BUILD)/obj/tests/%.o,$(TEST_SOURCES))
HEADERS := $(wildcard include/dpp/*.h) $(wildcard tests/*.h)

LIBRARY := $(BUILD)/libdppmodel.a
CLI := $(BUILD)/dpp_model
TESTS := $(BUILD)/dpp_model_tests
CASES := ../tests/cases/model

.PHONY: all test test-can-fail figures cases clean

all: $(LIBRARY) $(CLI) $(TESTS)

$(BUILD)/obj/%.o: src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(BUILD)/obj/tests/%.o: tests/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(BUILD)/obj/tools/%.o: tools/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(LIB_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	$(AR) rcs $@ $^

$(CLI): $(BUILD)/obj/tools/dpp_model.o $(BUILD)/obj/tools/figures.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@ -pthread

$(TESTS): $(TEST_OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

test: $(TESTS)
	DPP_TEST_DIR=$(BUILD) DPP_CASES_DIR=$(CASES) DPP_PACKAGE=../rtl/dpp_pkg.sv $(TESTS)

# every test must fail when each of its expectations is inverted
test-can-fail: $(TESTS)
	DPP_TEST_DIR=$(BUILD) DPP_CASES_DIR=$(CASES) DPP_PACKAGE=../rtl/dpp_pkg.sv $(TESTS) --invert

FIGURES_OUT ?= ../runs/model
COMMIT ?= $(shell git rev-parse --short=7 HEAD)$(shell git diff --quiet HEAD -- . || echo -modified)
figures: $(CLI)
	$(CLI) figures --threads 2 --out $(FIGURES_OUT) --commit $(COMMIT)

cases:
	python3 tools/register_script.py --mode sum > $(CASES)/sdd_list_sum.txt
	python3 tools/register_script.py --mode pass > $(CASES)/sdd_list_pass.txt
	python3 tools/register_script.py --mode sum --mapping > $(CASES)/sdd_mapping_sum.txt
	python3 tools/register_script.py --mode sum --mapping --diagonal --roi 0-15:0:0:2047 --roi 0-15:1:0:179 \
		--roi 0-15:2:180:190 --roi 0-15:3:198:206 --roi 0-15:4:191:197 --roi 0-15:5:207:2047 \
		--roi 0-15:6:184:184 > $(CASES)/sdd_mapping_diagonal.txt

clean:
	rm -rf $(BUILD)/obj $(LIBRARY) $(CLI) $(TESTS)
