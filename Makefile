SHELL := /bin/bash
BUILD ?= build
SEED ?= 1
SEEDS ?= 1 2 3 5
# the full image is placed, written and routed in a second run with router2,
# an 8-tile margin around each net and a slower rise of the congestion price,
# as runs/impl-full.md gives the reasons. the placement does not depend on the
# thread count, and router2 takes none (it always routes the quarters of the die
# side by side). nextpnr's routing run reads memory that it has not set, so one
# placed design routes alike only under the same file names, and pnr.sh runs
# the routing in the seed's folder under fixed ones (runs/route-repeat.md)
ROUTE_SETTINGS ?= router=router2 router2/bbMargin/x=8 router2/bbMargin/y=8 \
  router2/currCongWeightMult=1.3 router2/histCongWeight=2.0
export ROUTE_SETTINGS
DEVICE_FLAGS = --85k --package CABGA756 --speed 8

export TMPDIR ?= /tmp

# packages go first, shaper_pkg ahead of the rest
CORE_PACKAGES = rtl/core/shaper_pkg.sv $(filter-out rtl/core/shaper_pkg.sv,$(shell grep -l '^package' rtl/core/*.sv))
FPGA_PACKAGES = $(shell grep -l '^package' rtl/fpga/*.sv)
CORE_RTL = $(filter-out $(CORE_PACKAGES),$(sort $(wildcard rtl/core/*.sv))) $(sort $(wildcard rtl/core/cdc/*.sv))
ASIC_LIB = $(sort $(wildcard rtl/lib/*.sv))
FPGA_LIB = $(sort $(wildcard rtl/fpga/lib/*.sv))
FPGA_RTL = $(filter-out $(FPGA_PACKAGES),$(sort $(wildcard rtl/fpga/*.sv)))
FPGA_FILES = $(CORE_PACKAGES) $(FPGA_PACKAGES) $(FPGA_LIB) $(CORE_RTL) $(FPGA_RTL)
ASIC_FILES = $(CORE_PACKAGES) $(ASIC_LIB) $(CORE_RTL)
LINT_FLAGS = --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD
CONSTRAINTS = constraints/fpga_top.lpf

IMPL = $(BUILD)/impl
REPEAT = $(BUILD)/repeat

.PHONY: all test lint pins model conformance conformance-full tb tb-full host host-test \
        synth pnr bit ci-pack seeds repeat io-budget io-paths hold-demo ooc fourstate coverage netlist-smoke release planted unit \
        register-header reset-check clean host-selftest host-session host-cases

all: test

# ci entry point
test:
	scripts/run_ci_tests.sh

lint:
	verilator $(LINT_FLAGS) --top-module shaper_core $(ASIC_FILES)
	verilator $(LINT_FLAGS) --top-module shaper_chip $(ASIC_FILES)
	verilator $(LINT_FLAGS) --top-module fpga_top scripts/lint.vlt \
	  /usr/local/share/yosys/ecp5/cells_bb.v $(FPGA_FILES)

pins:
	python3 scripts/check_pins.py $(CONSTRAINTS)

# the asic top flattened by yosys, in which a flop cleared by another domain's
# reset may feed only its own crossing fifo, and no reset may be read as data.
# the report is $(BUILD)/reset_check/report.txt
reset-check:
	python3 scripts/reset_check.py --top shaper_chip --out $(BUILD)/reset_check $(ASIC_FILES)

# protocol models, outside ci
model:
	$(MAKE) -C murphi all BUILD=$(abspath $(BUILD))/murphi

conformance:
	$(MAKE) -C model test-short BUILD=$(abspath $(BUILD))/model

conformance-full:
	$(MAKE) -C model test-full BUILD=$(abspath $(BUILD))/model

tb:
	$(MAKE) -C tb test-short BUILD=$(abspath $(BUILD))/tb

tb-full:
	$(MAKE) -C tb test-full BUILD=$(abspath $(BUILD))/tb

# host library and shaperctl; the tests run against a fake bridge and a fake
# of libftdi1, each with its planted faults
host:
	$(MAKE) -C host all BUILD=$(abspath $(BUILD))/host

host-test:
	$(MAKE) -C host test BUILD=$(abspath $(BUILD))/host

# host sessions against the simulated top level, with shaperctl from make host
host-selftest:
	$(MAKE) -C tb host-selftest BUILD=$(abspath $(BUILD))/tb

host-session: host
	$(MAKE) -C tb host-session BUILD=$(abspath $(BUILD))/tb

host-cases: host
	$(MAKE) -C tb host-cases BUILD=$(abspath $(BUILD))/tb

# unit tests of the MDIO block, the PAUSE transmitter and the USB bridge, each with its planted faults
unit:
	$(MAKE) -C tb/unit/mdio test BUILD=$(abspath $(BUILD))/unit/mdio
	$(MAKE) -C tb/unit/pause test BUILD=$(abspath $(BUILD))/unit/pause
	$(MAKE) -C tb/unit/usb test BUILD=$(abspath $(BUILD))/unit/usb

# the register header against the specification, and a lookup program built
# from it as c and as c++
REGISTER_HEADER_TEST = tests/cases/register_header
register-header:
	python3 scripts/register_header.py --check
	mkdir -p $(BUILD)/register_header
	gcc -std=c99 -Wall -Wextra -pedantic -Werror -Ihost -o $(BUILD)/register_header/lookup_c \
	  $(REGISTER_HEADER_TEST)/lookup.c $(REGISTER_HEADER_TEST)/other_unit.c
	g++ -std=c++17 -Wall -Wextra -pedantic -Werror -Ihost -x c++ -o $(BUILD)/register_header/lookup_cpp \
	  $(REGISTER_HEADER_TEST)/lookup.c $(REGISTER_HEADER_TEST)/other_unit.c
	$(BUILD)/register_header/lookup_c
	$(BUILD)/register_header/lookup_cpp

# implementation
# stages rerun when the content of their inputs changes, not their dates
synth:
	scripts/synth.sh $(IMPL) fpga_top $(FPGA_FILES)

pnr: synth
	scripts/pnr.sh $(IMPL) $(SEED)
	python3 scripts/timing_summary.py $(IMPL)/seed$(SEED)

bit: pnr
	ecppack --compress $(IMPL)/seed$(SEED)/fpga_top.config $(IMPL)/seed$(SEED)/fpga_top.bit

# ci packs the image without the timing sign-off, which is bit and seeds. it
# places as the sign-off does, on CI_THREADS threads, and routes without timing
# weights, which took 31 router2 iterations against 48 with them on the same
# placement (runs/impl-full.md, attempt 18). without timing weights in placement
# as well, routing took 76 iterations (runs/ci-time.md)
CI_THREADS ?= 8
CI_ROUTE_SETTINGS = router=router2 timing_driven=00000000000000000000000000000000 \
  router2/bbMargin/x=8 router2/bbMargin/y=8 router2/currCongWeightMult=1.3 router2/histCongWeight=2.0

ci-pack: synth
	ALLOW_FAIL=1 PNR_THREADS=$(CI_THREADS) ROUTE_SETTINGS="$(CI_ROUTE_SETTINGS)" scripts/pnr.sh $(IMPL) $(SEED)
	ecppack --compress $(IMPL)/seed$(SEED)/fpga_top.config $(IMPL)/seed$(SEED)/fpga_top.bit
	-python3 scripts/timing_summary.py $(IMPL)/seed$(SEED)

# every seed is placed, routed and reported; the sign-off needs every clock met
# on the committed seed and on at least one other, and the crossings within
# their bounds on each seed that meets every clock
seeds: synth
	status=0; for seed in $(SEEDS); do scripts/pnr.sh $(IMPL) $$seed & done; wait; \
	  python3 scripts/timing_summary.py $(foreach seed,$(SEEDS),$(IMPL)/seed$(seed)); \
	  met=""; for seed in $(SEEDS); do \
	    python3 scripts/timing_summary.py $(IMPL)/seed$$seed > /dev/null 2>&1 && met="$$met $$seed"; \
	  done; \
	  echo "seeds: every clock met on $$(echo $$met | wc -w) of $(words $(SEEDS)) seeds ($$met of $(SEEDS)), committed seed $(SEED)"; \
	  case " $$met " in *" $(SEED) "*) ;; *) echo "FAIL: the committed seed $(SEED) misses a clock"; status=1;; esac; \
	  [ $$(echo $$met | wc -w) -ge 2 ] || { echo "FAIL: no seed besides the committed one meets every clock"; status=1; }; \
	  [ -n "$$met" ] && { python3 scripts/crossing_check.py doc/clocks.rst $$(for seed in $$met; do echo $(IMPL)/seed$$seed; done) || status=1; }; \
	  exit $$status

# the placed design of the committed seed routed a second time in a folder of
# its own, which must give the same configuration byte for byte
repeat: synth
	scripts/pnr.sh $(IMPL) $(SEED)
	rm -rf $(REPEAT)/seed$(SEED)
	mkdir -p $(REPEAT)/seed$(SEED)
	cp $(IMPL)/seed$(SEED)/placed.json $(IMPL)/seed$(SEED)/place.log $(REPEAT)/seed$(SEED)/
	ROUTE_ONLY=1 scripts/pnr.sh $(REPEAT) $(SEED)
	python3 scripts/route_repeat.py $(IMPL)/seed$(SEED) $(REPEAT)/seed$(SEED)

# the i/o timing budgets from the routed arcs of the committed seed
io-budget: pnr
	python3 scripts/io_budget.py $(IMPL)/seed$(SEED)

# every arc between fabric and an I/O cell of the committed seed, which must
# end at a fabric flop of the I/O cell's clock within its period, or be a
# listed exception
io-paths: pnr
	python3 scripts/io_paths.py $(IMPL)/seed$(SEED)

# a small design with a real hold violation, through pnr.sh with the sign-off
# router settings, which timing_summary.py must fail
hold-demo:
	scripts/hold_demo.sh $(BUILD)/hold

# every unit timed alone, side by side
ooc:
	status=0; while read -r unit mhz clock; do \
	  case "$$unit" in ''|'#'*) continue;; esac; \
	  scripts/ooc.sh $(BUILD)/ooc $$unit $$mhz $(FPGA_FILES) > /dev/null 2>&1 & \
	done < scripts/ooc_units.txt; wait; \
	python3 scripts/timing_summary.py $$(grep -v '^#' scripts/ooc_units.txt | awk '{print "$(BUILD)/ooc/" $$1}')

# release checks of the verification
fourstate:
	$(MAKE) -C verify fourstate BUILD=$(abspath $(BUILD))/verify

coverage:
	$(MAKE) -C verify coverage-full BUILD=$(abspath $(BUILD))/verify

netlist-smoke:
	$(MAKE) -C verify netlist-smoke netlist-smoke-bad netlist-restart BUILD=$(abspath $(BUILD))/verify

# full-size results from a clean checkout, outside ci; the summary is
# $(BUILD)/release/summary.txt
release:
	BUILD=$(BUILD) scripts/release.sh

planted:
	python3 scripts/planted_bugs.py run

clean:
	rm -rf $(IMPL) $(REPEAT) $(BUILD)/tb $(BUILD)/model $(BUILD)/murphi $(BUILD)/unit $(BUILD)/host
