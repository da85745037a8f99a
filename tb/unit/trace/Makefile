SHELL := /bin/bash
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/trace
JOBS ?= 8

LIBRARY := $(ROOT)/rtl/core/shaper_pkg.sv $(ROOT)/rtl/fpga/lib/lib_ram_1r1w.sv \
  $(ROOT)/rtl/fpga/lib/lib_sync2.sv $(ROOT)/rtl/fpga/lib/lib_reset_sync.sv $(ROOT)/rtl/core/cdc/async_fifo.sv
UNIT := sdram_controller.sv trace_store.sv trace_capture.sv
UNIT_FILES := $(addprefix $(ROOT)/rtl/fpga/,$(UNIT))
SOURCES := $(abspath main.cpp sdram_device.cpp)
HEADERS := sdram_device.h

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) -O3 --x-assign unique --x-initial unique -Wno-SYMRSVDWORD \
  -CFLAGS "-O2 -std=c++17 -I$(abspath .)" -MAKEFLAGS -s

LINT_FLAGS := --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD

.PHONY: test build lint ooc clean

test: build
	./run_tests.sh $(BUILD)

build: $(BUILD)/good/trace_sim

lint:
	verilator $(LINT_FLAGS) --top-module trace_capture $(LIBRARY) $(UNIT_FILES)

$(BUILD)/good/trace_sim: $(LIBRARY) $(UNIT_FILES) trace_tb.sv $(SOURCES) $(HEADERS)
	@mkdir -p $(BUILD)/good
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/good/obj --top-module trace_tb -o ../trace_sim \
	  $(LIBRARY) $(UNIT_FILES) trace_tb.sv $(SOURCES) > $(BUILD)/good/verilator.log 2>&1 \
	  || { tail -40 $(BUILD)/good/verilator.log; exit 1; }

# planted faults, each built from copies with one line changed
$(BUILD)/mutant_%/trace_sim: $(LIBRARY) $(UNIT_FILES) trace_tb.sv $(SOURCES) $(HEADERS) mutants.txt
	@mkdir -p $(BUILD)/mutant_$*/rtl
	cp $(UNIT_FILES) $(BUILD)/mutant_$*/rtl/
	./mutate.py mutants.txt apply $* $(BUILD)/mutant_$*/rtl
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/mutant_$*/obj --top-module trace_tb -o ../trace_sim \
	  $(LIBRARY) $(addprefix $(BUILD)/mutant_$*/rtl/,$(UNIT)) trace_tb.sv $(SOURCES) \
	  > $(BUILD)/mutant_$*/verilator.log 2>&1 || { tail -40 $(BUILD)/mutant_$*/verilator.log; exit 1; }

# out-of-context timing at 133 MHz
ooc: $(BUILD)/ooc/report.json

$(BUILD)/ooc/trace_capture.json: $(LIBRARY) $(UNIT_FILES)
	@mkdir -p $(BUILD)/ooc
	yosys -l $(BUILD)/ooc/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	  read_slang -D SYNTHESIS --top trace_capture $(LIBRARY) $(UNIT_FILES); \
	  synth_ecp5 -top trace_capture -nowidelut -json $@; tee -o $(BUILD)/ooc/utilization.txt stat -width" > /dev/null

$(BUILD)/ooc/report.json: $(BUILD)/ooc/trace_capture.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 133 --seed 1 \
	  --json $< --report $@ --log $(BUILD)/ooc/nextpnr.log > /dev/null 2>&1 \
	  || { grep -E "Max frequency|ERROR" $(BUILD)/ooc/nextpnr.log; exit 1; }
	grep -E "Max frequency|Slack histogram" $(BUILD)/ooc/nextpnr.log

clean:
	rm -rf $(BUILD)
