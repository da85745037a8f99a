BUILD ?= ../build/model
CASES ?= ../tests/cases/conformance

CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror
AR ?= ar

LIBRARY_SOURCES := shaper_model.cpp secded.cpp config.cpp traffic.cpp
LIBRARY_OBJECTS := $(LIBRARY_SOURCES:%.cpp=$(BUILD)/%.o)
HEADERS := $(wildcard *.h)

CASE_FILES := $(sort $(wildcard $(CASES)/*.cfg))
FAULT_CASE := $(CASES)/sweep_100m.cfg

.PHONY: all test-short test-full clean

all: $(BUILD)/libshaper_model.a $(BUILD)/conformance $(BUILD)/model_test

$(BUILD):
	mkdir -p $@

$(BUILD)/%.o: %.cpp $(HEADERS) | $(BUILD)
	$(CXX) $(CXXFLAGS) -pthread -c $< -o $@

$(BUILD)/libshaper_model.a: $(LIBRARY_OBJECTS)
	rm -f $@
	$(AR) rcs $@ $^

$(BUILD)/conformance: $(BUILD)/conformance.o $(BUILD)/libshaper_model.a
	$(CXX) $(CXXFLAGS) -pthread $^ -o $@

$(BUILD)/model_test: $(BUILD)/model_test.o $(BUILD)/libshaper_model.a
	$(CXX) $(CXXFLAGS) $^ -o $@

# the wrong cap must be caught, so this run passes only when the burst check fails
test-short: all
	test -n "$(CASE_FILES)"
	$(BUILD)/model_test
	$(BUILD)/conformance --short $(CASE_FILES)
	$(BUILD)/conformance --short --wrong-cap --expect-burst-violation $(FAULT_CASE)

test-full: all
	test -n "$(CASE_FILES)"
	$(BUILD)/model_test
	$(BUILD)/conformance $(CASE_FILES)
	$(BUILD)/conformance --wrong-cap --expect-burst-violation $(FAULT_CASE)

clean:
	rm -rf $(BUILD)
