SHELL := /bin/bash
ROOT := $(abspath ..)
BUILD ?= $(ROOT)/build/tb
MODEL_BUILD ?= $(BUILD)/model
MODEL_LIB ?= $(MODEL_BUILD)/libshaper_model.a
CASES := $(ROOT)/tests/cases/tb
JOBS ?= 15

# synthesized netlist for the smoke run, from the implementation flow
NETLIST ?=
NETLIST_CELLS ?= /usr/local/share/yosys/ecp5/cells_sim.v

PACKAGE := $(ROOT)/rtl/core/shaper_pkg.sv
RTL_FILES := $(sort $(wildcard $(ROOT)/rtl/core/*.sv)) $(sort $(wildcard $(ROOT)/rtl/core/cdc/*.sv)) \
             $(sort $(wildcard $(ROOT)/rtl/fpga/lib/*.sv)) $(sort $(wildcard $(ROOT)/rtl/fpga/*.sv))
OTHER_PACKAGES := $(filter-out $(PACKAGE),$(shell grep -l '^package' $(RTL_FILES) /dev/null))
DESIGN := $(PACKAGE) $(OTHER_PACKAGES) $(filter-out $(PACKAGE) $(OTHER_PACKAGES),$(RTL_FILES)) $(EXTRA_RTL)

MODELS := $(sort $(wildcard ecp5/*.sv)) sdram_model.sv
NETLIST_MODELS := $(filter-out ecp5/ecp5_buffers.sv,$(MODELS))
SOURCES := main.cpp testbench.cpp components.cpp lockstep.cpp line_code.cpp case_file.cpp configuration.cpp \
  trace_readout.cpp first_cycle.cpp rate_check.cpp link_alignment.cpp management.cpp rgmii_transmit.cpp \
  committed.cpp usb_session.cpp host_mode.cpp cell_done_reset.cpp transmit_cells.cpp
HEADERS := testbench.h line_code.h board.h phy_models.h usb_session.h host_mode.h

VERILATOR_FLAGS := --cc --build --timing -j $(JOBS) --timescale 1ps/1fs --pins-inout-enables \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique -O3 \
  -CFLAGS -O2 -MAKEFLAGS -s

# CI set, under 8 minutes on 15 cores
SHORT := selftest mix_short fcs_errors credit_stall ecc_single ecc_double \
  reset_core reset_rx reset_word reset_credit reset_misc halt_short unplug \
  credit_clock_restart far_end_restart bucket_write lane_skew_pass lane_skew_fail \
  cell_loss cell_loss_tail far_end_restart_busy reset_core_frames reset_rx_frames \
  reset_word_cells cell_write_fail cell_loss_fail burst_after_halt burst_phase \
  burst_cap_fail far_end_depth_fail credit_count_fail earlier_epoch_fail fragment_fail premise_fail trace_capture \
  trace_readback_fail trace_corrupt_fail trace_store_reset_fail trace_premise_fail \
  trace_full_rate_short trace_wrap trace_stop_full trace_cut_usb trace_cut_sdram trace_probe_fail \
  trace_answer_fail trace_init_fail descriptor_bypass descriptor_bypass_fail reset_usb_answer \
  reset_first_cycle reset_first_cycle_core halt_reset_admission murphi_credit_word_clock_reset_mid_frame_depth1 \
  line_rate_short line_rate_fail edge_start edge_start_fail lane_phase_fail \
  mdio_stand_in mdio_pins_fail mdio_frame_fail mdio_traffic mdio_reset mdio_reset_read mdio_reset_turnaround mdio_busy mdio_read_data_fail mdio_command_fail mdio_bit_fail \
  rgmii_stand_in rgmii_frame_fail rgmii_timing_fail rgmii_disabled_fail rgmii_restart_fail \
  pause_overload pause_halt pause_unplug pause_rx_reset pause_tx_reset board_premise_fail \
  reset_first_cycle_word reset_first_cycle_eth reset_first_cycle_late_fail reset_first_cycle_cut_fail \
  committed_slot committed_tier_fail \
  usb_txe_pulse_short usb_txe_pulse_fail usb_rxf_pulse usb_rxf_pulse_fail usb_status_bits usb_status_bits_fail \
  usb_request_timeout_short_fail cells_lost_after_cell_done cells_lost_after_cell_done_fail \
  word_reset_staged_cell transmit_cell_fail rx_preamble_lengths
# the long cases first, so that the short ones fill the cores at the end
FULL := usb_request_timeout usb_request_timeout_resume usb_request_timeout_late_fail usb_txe_pulse \
  trace_overflow trace_full_rate committed_cell_limit committed_wait committed_calendar_rewrite \
  committed_overload committed_line_rate_65 committed_reset committed_credit_loss committed_overload_link \
  committed_wait_cap_fail own_table_queue_zero \
  mix_full halt_full full_rate cell_loss_full burst_after_halt_full burst_phase_sweep \
  murphi_credit_clock_loss_resync murphi_credit_clock_loss_resync_stall murphi_credit_far_end_full \
  murphi_credit_far_end_restart murphi_credit_far_end_restart_stale murphi_credit_halt_during_resync \
  murphi_credit_halt_with_outstanding murphi_credit_link_cell_lost murphi_credit_link_cell_lost_depth1 \
  murphi_credit_new_epoch_during_resync murphi_credit_word_clock_reset murphi_credit_word_clock_reset_mid_frame \
  murphi_pick_back_to_back murphi_pick_commit_and_dequeue murphi_pick_host_write_during_pick \
  murphi_pick_one_credit murphi_pick_round_robin_wrap murphi_pick_two_cell_append \
  line_rate_64 line_rate_65 line_rate_66 line_rate_127 line_rate_128 line_rate_129 line_rate_256 \
  line_rate_512 line_rate_1024 line_rate_1518 line_rate_mix \
  mdio_traffic_full pause_overload_full $(SHORT)

# host mode: each case of tests/cases/host is a case file and a host session
TOP_BUILD ?= $(abspath $(BUILD)/..)
HOST_SESSION := session
HOST_FULL := session reload_running reload_running_fail cut_request domain_reset trace_wrap_lost reset_values \
  calendar_rewrite socket_cut

.PHONY: build test-short test-full netlist-smoke selftest clean host-selftest host-session host-cases

VERILATOR_ROOT := $(shell verilator --getenv VERILATOR_ROOT)
CXXFLAGS := -std=c++20 -O2 -Wall -I$(ROOT)/model -isystem $(VERILATOR_ROOT)/include \
  -isystem $(VERILATOR_ROOT)/include/vltstd

build: $(BUILD)/tb_sim $(BUILD)/selftest $(BUILD)/config_writes

# the design is verilated into a library, so a change in the harness only relinks
$(BUILD)/obj/Vtb_top__ALL.a: $(DESIGN) $(MODELS) core_probe.sv block_probes.sv port_drivers.sv tb_top.sv
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj --top-module tb_top \
	  $(MODELS) $(DESIGN) core_probe.sv block_probes.sv port_drivers.sv tb_top.sv > $(BUILD)/verilator.log 2>&1 \
	  || { tail -40 $(BUILD)/verilator.log; exit 1; }

$(BUILD)/tb_sim: $(BUILD)/obj/Vtb_top__ALL.a $(SOURCES) $(HEADERS) $(MODEL_LIB)
	g++ $(CXXFLAGS) -I$(BUILD)/obj -o $@ $(SOURCES) $(BUILD)/obj/Vtb_top__ALL.a \
	  $(BUILD)/obj/libverilated.a $(MODEL_LIB) -pthread -latomic

ifeq ($(origin MODEL_LIB),file)
$(MODEL_LIB): FORCE
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) $(MODEL_LIB)
endif

$(BUILD)/config_writes: config_writes.cpp $(MODEL_LIB)
	g++ -std=c++17 -O2 -Wall -I$(ROOT)/model -o $@ config_writes.cpp $(MODEL_LIB)

$(BUILD)/selftest: selftest.cpp line_code.cpp line_code.h
	@mkdir -p $(BUILD)
	g++ -std=c++17 -O2 -Wall -o $@ selftest.cpp line_code.cpp

test-short: build
	./run_cases.sh $(BUILD) $(CASES) $(JOBS) $(SHORT)

test-full: build
	./run_cases.sh $(BUILD) $(CASES) $(JOBS) $(FULL)

# the socket with the small client, a trace drained through it against the
# model's records, a cut request completed by the next client, which the
# harness must report, a spoiled answer that the client must report, and a
# verdict of the testbench that the runner must not hide
host-selftest: build
	SIMULATOR=$(BUILD)/tb_sim ./run_host_case.sh $(TOP_BUILD) socket_selftest
	SIMULATOR=$(BUILD)/tb_sim ./run_host_case.sh $(TOP_BUILD) socket_trace
	SIMULATOR=$(BUILD)/tb_sim ./run_host_case.sh $(TOP_BUILD) socket_cut_fail
	! SIMULATOR=$(BUILD)/tb_sim ./run_host_case.sh $(TOP_BUILD) socket_spoiled
	grep -q "FAIL: ID reads 0x49514F53" $(TOP_BUILD)/host-cases/socket_spoiled/session.log
	! SIMULATOR=$(BUILD)/tb_sim ./run_host_case.sh $(TOP_BUILD) socket_verdict_fail
	grep -q "FAIL: register 0x4 reads 0xc3a55a3c" $(TOP_BUILD)/host-cases/socket_verdict_fail/tb_sim.log

host-session: host-selftest
	SIMULATOR=$(BUILD)/tb_sim ./run_host_case.sh $(TOP_BUILD) $(HOST_SESSION)

host-cases: host-selftest
	@mkdir -p $(TOP_BUILD)/host-cases
	printf '%s\n' $(HOST_FULL) | SIMULATOR=$(BUILD)/tb_sim xargs -P $(JOBS) -I{} ./run_host_case.sh $(TOP_BUILD) {} \
	  | tee $(TOP_BUILD)/host-cases/results.txt
	@passed=$$(grep -c '^PASS' $(TOP_BUILD)/host-cases/results.txt); \
	  failed=$$(( $(words $(HOST_FULL)) - passed )); \
	  echo "$$passed passed, $$failed failed"; [ $$failed = 0 ]

# the netlist has no shaper_core boundary, so the run is end to end only
$(BUILD)/netlist/obj/Vtb_top__ALL.a: $(NETLIST_MODELS) tb_top.sv $(NETLIST)
	@test -n "$(NETLIST)" || { echo "NETLIST is not set"; exit 1; }
	@mkdir -p $(BUILD)/netlist
	verilator $(VERILATOR_FLAGS) -I$(dir $(NETLIST_CELLS)) --Mdir $(BUILD)/netlist/obj --top-module tb_top \
	  $(NETLIST_MODELS) $(NETLIST_CELLS) $(NETLIST) tb_top.sv > $(BUILD)/netlist/verilator.log 2>&1 \
	  || { tail -40 $(BUILD)/netlist/verilator.log; exit 1; }

$(BUILD)/netlist/tb_sim: $(BUILD)/netlist/obj/Vtb_top__ALL.a $(SOURCES) $(HEADERS) $(MODEL_LIB)
	g++ $(CXXFLAGS) -DNETLIST -I$(BUILD)/netlist/obj -o $@ $(SOURCES) $(BUILD)/netlist/obj/Vtb_top__ALL.a \
	  $(BUILD)/netlist/obj/libverilated.a $(MODEL_LIB) -pthread -latomic

netlist-smoke: $(BUILD)/netlist/tb_sim $(BUILD)/selftest
	SIMULATOR=$(BUILD)/netlist/tb_sim ./run_cases.sh $(BUILD)/netlist $(CASES) $(JOBS) netlist_smoke

clean:
	rm -rf $(BUILD)

FORCE:
