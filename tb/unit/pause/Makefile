SHELL := /bin/bash
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/pause
JOBS ?= 4

LIBRARY := $(ROOT)/rtl/fpga/ethernet_pkg.sv $(ROOT)/rtl/fpga/lib/lib_sync2.sv $(ROOT)/rtl/fpga/lib/lib_reset_view.sv \
  $(ROOT)/rtl/core/cdc/message_crossing.sv
UNIT := rgmii_tx.sv
UNIT_FILES := $(addprefix $(ROOT)/rtl/fpga/,$(UNIT))
SOURCES := $(abspath main.cpp)
MUTATE := ../trace/mutate.py

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) -O3 --x-assign unique --x-initial unique \
  -CFLAGS "-O2 -std=c++17" -MAKEFLAGS -s

LINT_FLAGS := --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM

.PHONY: test build lint clean

test: build
	./run_tests.sh $(BUILD)

build: $(BUILD)/good/pause_sim

lint:
	verilator $(LINT_FLAGS) --top-module pause_tb $(LIBRARY) $(UNIT_FILES) pause_tb.sv

$(BUILD)/good/pause_sim: $(LIBRARY) $(UNIT_FILES) pause_tb.sv $(SOURCES)
	@mkdir -p $(BUILD)/good
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/good/obj --top-module pause_tb -o ../pause_sim \
	  $(LIBRARY) $(UNIT_FILES) pause_tb.sv $(SOURCES) > $(BUILD)/good/verilator.log 2>&1 \
	  || { tail -40 $(BUILD)/good/verilator.log; exit 1; }

# planted faults, each built from a copy with one line changed
$(BUILD)/mutant_%/pause_sim: $(LIBRARY) $(UNIT_FILES) pause_tb.sv $(SOURCES) mutants.txt
	@mkdir -p $(BUILD)/mutant_$*/rtl
	cp $(UNIT_FILES) $(BUILD)/mutant_$*/rtl/
	$(MUTATE) mutants.txt apply $* $(BUILD)/mutant_$*/rtl
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/mutant_$*/obj --top-module pause_tb -o ../pause_sim \
	  $(LIBRARY) $(addprefix $(BUILD)/mutant_$*/rtl/,$(UNIT)) pause_tb.sv $(SOURCES) \
	  > $(BUILD)/mutant_$*/verilator.log 2>&1 || { tail -40 $(BUILD)/mutant_$*/verilator.log; exit 1; }

clean:
	rm -rf $(BUILD)
