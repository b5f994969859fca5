BUILD ?= ../build/model
CXX ?= g++
CC ?= gcc
PYTHON ?= python3
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wpedantic
STUDY_ARGS ?= --seed 1 --crossings 240000 --scan-crossings 40000

LIBRARY_SOURCES := tmb_model.cpp event_generator.cpp tmb_api.cpp
TEST_SOURCES := tests/test_runner.cpp tests/test_lane.cpp tests/test_trigger.cpp tests/test_chain.cpp
STUDY_SOURCES := study/study.cpp
HEADERS := $(wildcard *.h generated/*.h tests/*.h)

LIBRARY_OBJECTS := $(LIBRARY_SOURCES:%.cpp=$(BUILD)/obj/%.o)
TEST_OBJECTS := $(TEST_SOURCES:%.cpp=$(BUILD)/obj/%.o)
STUDY_OBJECTS := $(STUDY_SOURCES:%.cpp=$(BUILD)/obj/%.o)

TEMPLATES := $(shell sed -n 's/^localparam integer NUM_TEMPLATES = \([0-9]*\);/\1/p' ../rtl/generated/templates.vh 2>/dev/null)

VERILATOR ?= verilator

.PHONY: all test study tables check-tables check-header check-dpi clean

all: $(BUILD)/model_tests $(BUILD)/study $(BUILD)/libtmb_model.a

# BUILD TREE
# The build folder can be a link into a cache that is not there yet, so the
# link target is created first.
$(BUILD)/.exists:
	mkdir -p "$$(readlink -m $(BUILD))"
	touch $@

$(BUILD)/obj/%.o: %.cpp $(HEADERS) | $(BUILD)/.exists
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/libtmb_model.a: $(LIBRARY_OBJECTS)
	ar rcs $@ $^

$(BUILD)/model_tests: $(TEST_OBJECTS) $(LIBRARY_OBJECTS)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/study: $(STUDY_OBJECTS) $(LIBRARY_OBJECTS)
	$(CXX) $(CXXFLAGS) $^ -o $@

# CHECKS
test: $(BUILD)/model_tests check-header check-tables check-dpi
	$(BUILD)/model_tests

check-header: | $(BUILD)/.exists
	$(CC) -std=c11 -Wall -Wextra -Werror -fsyntax-only -x c tmb_api.h

$(BUILD)/dpi/Vdpi_check: tests/dpi_check.sv tests/dpi_prototypes.cpp $(LIBRARY_SOURCES) $(HEADERS) | $(BUILD)/.exists
	$(VERILATOR) --binary -j 3 --top-module dpi_check -Mdir $(BUILD)/dpi -CFLAGS "-std=c++17 -O1" \
		tests/dpi_check.sv $(abspath tests/dpi_prototypes.cpp $(LIBRARY_SOURCES))

check-dpi: $(BUILD)/dpi/Vdpi_check
	$(BUILD)/dpi/Vdpi_check

# The committed tables must be exactly what the generator gives for their own
# template count.
check-tables: | $(BUILD)/.exists
	test -n "$(TEMPLATES)"
	rm -rf $(BUILD)/tables
	$(PYTHON) ../tools/gen_tables.py --templates $(TEMPLATES) --rtl-dir $(BUILD)/tables/rtl --model-dir $(BUILD)/tables/model
	diff -r $(BUILD)/tables/rtl ../rtl/generated
	diff -r $(BUILD)/tables/model generated

tables:
	$(PYTHON) ../tools/gen_tables.py

# STUDY
study: $(BUILD)/study
	$(BUILD)/study $(STUDY_ARGS) > $(BUILD)/study.txt; status=$$?; cat $(BUILD)/study.txt; exit $$status

clean:
	rm -rf $(BUILD)/obj $(BUILD)/tables $(BUILD)/dpi $(BUILD)/model_tests $(BUILD)/study $(BUILD)/libtmb_model.a $(BUILD)/.exists
