# SIMULATION
SIM_TOOL := poppy
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 600
SIM_DIR := $(BUILD)/netlist_sim

# The Makefile's NETLIST names the synthesis output, which the floorplan reads, so only a NETLIST given on the
# command line is taken as the netlist under test. Such a netlist is used as it is and never rebuilt, because a
# layout stage started from here would read it in place of the synthesized one.
ifeq ($(origin NETLIST),command line)
SIM_NETLIST := $(NETLIST)
SIM_NETLIST_RULE :=
else
SIM_NETLIST := $(RESULTS)/placed.v
SIM_NETLIST_RULE := $(RESULTS)/placed.v
endif
STITCH_REPORT ?= $(dir $(patsubst %/,%,$(dir $(SIM_NETLIST))))reports/6_scan_stitch.rpt

# Kit models, read in place. The SRAMs take their functional views.
KIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog
KIT_SRAM_MODELS := $(KIT)/sg13g2_sram/verilog
SIM_MODELS := -v $(KIT_CELL_MODELS)/sg13g2_stdcell.v -v $(KIT_CELL_MODELS)/sg13g2_udp.v \
  $(foreach macro,$(MACROS),$(KIT_SRAM_MODELS)/$(macro).v) \
  $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# The design description of a change is written into its build, so it is read only once it exists.
read_design = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); $(1)'))
DESIGN_FILES = $(call read_design,print(" ".join(design["files"])))

# The benches take the derivative's top and its instance paths with BRX16.
SIM_DEFINES := $(if $(INSTANCE_PREFIX),-DBRX16)

# Both runs start from unknown values. $(1) top, $(2) sources, $(3) work folder. The exit code is kept in the
# folder, for the verdict to read with the log.
define netlist_sim
@mkdir -p $(3)
timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim -nospecify -DFUNCTIONAL -DNETLIST $(SIM_DEFINES) --threads $(SIM_THREADS) --top $(1) \
  $(2) $(SIM_MODELS) > $(3)/sim.log 2>&1; echo $$? > $(3)/status
endef

define rtl_sim
@mkdir -p $(3)
timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim -DFUNCTIONAL $(SIM_DEFINES) --threads $(SIM_THREADS) --top $(1) $(if $(LANES),-G LANES=$(LANES)) \
  $(2) $(SIM_MODELS) > $(3)/sim.log 2>&1; echo $$? > $(3)/status
endef

.PHONY: scan-flush scan-flush-netlist scan-flush-fault four-state four-state-rtl four-state-netlist \
  four-state-fault four-state-sweep-fault netlist-input workload-activity workload-activity-fault sram-access-trace

netlist-input: $(SIM_NETLIST_RULE)
	@test -f $(SIM_NETLIST) || { echo "no netlist $(SIM_NETLIST)"; exit 1; }
	@test -f $(STITCH_REPORT) || { echo "no stitch report $(STITCH_REPORT)"; exit 1; }

# SCAN FLUSH
# Both clocks shift at 40 ns with scan_mode and scan_en high. The chain lengths come from the stitch report, and
# their sum must equal the netlist's scan flops.
FLUSH_DIR := $(SIM_DIR)/scan_flush
FLUSH_FAULT_DIR := $(SIM_DIR)/scan_flush_fault
FLUSH_FAULT_CHAIN := 3

scan-flush: scan-flush-netlist scan-flush-fault

scan-flush-netlist: netlist-input
	@mkdir -p $(FLUSH_DIR)
	python3 scripts/scan_chains.py --netlist $(SIM_NETLIST) --report $(STITCH_REPORT) --output $(FLUSH_DIR)/chains.f
	$(call netlist_sim,scan_flush_tb,-f $(FLUSH_DIR)/chains.f tests/netlist/scan_flush_tb.sv $(SIM_NETLIST),$(FLUSH_DIR))
	@grep -E '^chain [0-9]+:' $(FLUSH_DIR)/sim.log || true
	@test "$$(cat $(FLUSH_DIR)/status)" = 0 && grep '^SCAN FLUSH PASS' $(FLUSH_DIR)/sim.log \
	  || { tail -20 $(FLUSH_DIR)/sim.log; echo "scan flush failed on $(SIM_NETLIST)"; exit 1; }

# Two neighbours in one chain take each other's scan input, which leaves that chain one flop short.
FLUSH_FAULT_SOURCES := -f $(FLUSH_FAULT_DIR)/chains.f tests/netlist/scan_flush_tb.sv $(FLUSH_FAULT_DIR)/netlist.v

scan-flush-fault: netlist-input
	@mkdir -p $(FLUSH_FAULT_DIR)
	python3 tests/netlist/inject_fault.py swap-scan-inputs --netlist $(SIM_NETLIST) \
	  --output $(FLUSH_FAULT_DIR)/netlist.v --chain $(FLUSH_FAULT_CHAIN)
	python3 scripts/scan_chains.py --netlist $(FLUSH_FAULT_DIR)/netlist.v --report $(STITCH_REPORT) \
	  --output $(FLUSH_FAULT_DIR)/chains.f
	$(call netlist_sim,scan_flush_tb,$(FLUSH_FAULT_SOURCES),$(FLUSH_FAULT_DIR))
	@test "$$(cat $(FLUSH_FAULT_DIR)/status)" != 0 \
	  && grep -qE '^chain $(FLUSH_FAULT_CHAIN): .*: FAIL$$' $(FLUSH_FAULT_DIR)/sim.log \
	  && grep -q '^SCAN FLUSH FAIL: 1 of 8 chains' $(FLUSH_FAULT_DIR)/sim.log \
	  || { tail -20 $(FLUSH_FAULT_DIR)/sim.log; echo "scan flush did not catch the broken chain"; exit 1; }
	@echo "caught: $$(grep -E '^chain $(FLUSH_FAULT_CHAIN): ' $(FLUSH_FAULT_DIR)/sim.log | tail -1)"

# FOUR-STATE RESET
# The RTL run comes first as a quick cross-check of the bench. Each fault must end in the failure named.
FOUR_STATE_DIR := $(SIM_DIR)/four_state
FOUR_STATE_RTL_DIR := $(SIM_DIR)/four_state_rtl
RESET_FAULT_DIR := $(SIM_DIR)/four_state_fault
RESET_FAULT_PORT := m_axis_tvalid
SWEEP_FAULT_DIR := $(SIM_DIR)/four_state_sweep_fault

four-state: four-state-rtl four-state-netlist four-state-fault four-state-sweep-fault

define four_state_verdict
@test "$$(cat $(1)/status)" = 0 && grep -q '^FOUR STATE PASS' $(1)/sim.log \
  || { tail -20 $(1)/sim.log; echo "four-state check failed: $(1)/sim.log"; exit 1; }
@grep -E '^(s_axis_tready rose|after the sweep|at the end|checked|FOUR STATE)' $(1)/sim.log \
  | sed 's|^|$(notdir $(1)): |'
endef

define four_state_caught
@test "$$(cat $(1)/status)" != 0 && grep -qE '$(2)' $(1)/sim.log && grep -q '^FOUR STATE FAIL' $(1)/sim.log \
  || { tail -20 $(1)/sim.log; echo "four-state check did not catch the fault: $(1)/sim.log"; exit 1; }
@echo "caught: $$(grep -m1 -E '$(2)' $(1)/sim.log)"
endef

four-state-rtl: $(DESIGN_JSON)
	@test -n "$(DESIGN_FILES)" || { echo "no design files in $(DESIGN_JSON)"; exit 1; }
	$(call rtl_sim,four_state_tb,tests/netlist/four_state_tb.sv $(DESIGN_FILES),$(FOUR_STATE_RTL_DIR))
	$(call four_state_verdict,$(FOUR_STATE_RTL_DIR))

four-state-netlist: netlist-input
	$(call netlist_sim,four_state_tb,tests/netlist/four_state_tb.sv $(SIM_NETLIST),$(FOUR_STATE_DIR))
	$(call four_state_verdict,$(FOUR_STATE_DIR))

# The register behind the port loses its reset, so it turns unknown when it first loads a one.
four-state-fault: netlist-input
	@mkdir -p $(RESET_FAULT_DIR)
	python3 tests/netlist/inject_fault.py open-reset --netlist $(SIM_NETLIST) --output $(RESET_FAULT_DIR)/netlist.v \
	  --port $(RESET_FAULT_PORT)
	$(call netlist_sim,four_state_tb,tests/netlist/four_state_tb.sv $(RESET_FAULT_DIR)/netlist.v,$(RESET_FAULT_DIR))
	$(call four_state_caught,$(RESET_FAULT_DIR),$(RESET_FAULT_PORT) is unknown)

# A copy of the RTL whose sweep skips the hit map.
SWEEP_FAULT_SOURCES = tests/netlist/four_state_tb.sv $(addprefix $(SWEEP_FAULT_DIR)/rtl/,$(notdir $(DESIGN_FILES)))

four-state-sweep-fault: $(DESIGN_JSON)
	@test -n "$(DESIGN_FILES)" || { echo "no design files in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(SWEEP_FAULT_DIR)
	python3 tests/netlist/inject_fault.py unswept-hit-map --output $(SWEEP_FAULT_DIR)/rtl $(DESIGN_FILES)
	$(call rtl_sim,four_state_tb,$(SWEEP_FAULT_SOURCES),$(SWEEP_FAULT_DIR))
	$(call four_state_caught,$(SWEEP_FAULT_DIR),after the sweep: [1-9][0-9]* unknown memory words)

# WORKLOAD ACTIVITY
# The bench runs its workload case as sign-off runs it, compiled by the simulator's Verilator front end, and the
# harness writes one SAIF of the design under test over the whole run. The SRAMs take the kit's functional views and
# the kit cells the unit benches' models. The run is made again only when the content of the RTL, the bench, the
# case or these commands changes.
ACTIVITY_CASE := workload
# Another case, for example ACTIVITY_CASE=all_slots, is traced into folders and stamps named after it.
CASE_SUFFIX := $(if $(filter-out workload,$(ACTIVITY_CASE)),_$(ACTIVITY_CASE))
ACTIVITY_DIR := $(BUILD)/activity$(CASE_SUFFIX)
ACTIVITY_SAIF := $(ACTIVITY_DIR)/$(ACTIVITY_CASE).saif
ACTIVITY_SCOPE = $(BENCH_TOP).dut
ACTIVITY_MODELS := $(foreach macro,$(MACROS),$(KIT_SRAM_MODELS)/$(macro).v) \
  $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tests/unit/kit_cell_models.sv
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>&1 | head -1)
BENCH_TOP = $(call read_design,print(design["bench"]["top"]))
BENCH_FILES = $(call read_design,print(" ".join(design["bench"]["files"])))
BENCH_PERIOD = $(call read_design,print(next(c["period_ns"] for c in design["clocks"] if c["port"] == "core_clk")))
BENCH_DATA = $(call read_design,print(" ".join(design["bench"]["data"])))
ACTIVITY_CASE_FILES = $(foreach folder,$(BENCH_DATA),$(wildcard $(folder)/$(ACTIVITY_CASE)/*))

# The bench ends a failed run with $finish and exit code 0 as it ends a passed one, so the verdict reads its log.
workload_verdict = grep -q '^BENCH PASS' $(1)

# $(1) trace format, $(2) folder, $(3) scopes, $(4) name in the message. The trace goes to the rule's target.
define workload_trace
@rm -rf $(2)
@mkdir -p $(2)
timeout $(SIM_TIMEOUT) $(SIM_TOOL) verilate --cc --exe --build -j $(SIM_THREADS) --threads $(SIM_THREADS) \
  --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --trace-$(1) --prefix Vworkload --top-module $(BENCH_TOP) \
  -Mdir $(2)/obj -o workload $(ACTIVITY_MODELS) $(DESIGN_FILES) $(BENCH_FILES) tools/trace_bench.cpp \
  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
timeout $(SIM_TIMEOUT) $(2)/obj/workload +verilator+seed+1 +test=$(ACTIVITY_CASE) \
  +period_ns=$(BENCH_PERIOD) +trace_file=$@.part +trace_scopes=$(3) > $(2)/run.log 2>&1 \
  || { tail -20 $(2)/run.log; exit 1; }
@$(call workload_verdict,$(2)/run.log) || { tail -20 $(2)/run.log; echo "$(4): the bench did not pass"; exit 1; }
@mv $@.part $@
@grep -E '^(test|FIGURE|BENCH)' $(2)/run.log
endef

workload-activity: $(ACTIVITY_SAIF)

$(STAMPS)/workload_activity$(CASE_SUFFIX): STAMP_SETTINGS += $(SIM_VERSION)
$(STAMPS)/workload_activity$(CASE_SUFFIX): $(DESIGN_FILES) $(BENCH_FILES) $(ACTIVITY_CASE_FILES) \
  tests/unit/kit_cell_models.sv tools/trace_bench.cpp tools/sim.mk $(DESIGN_JSON) FORCE
	$(update_stamp)

$(ACTIVITY_SAIF): $(STAMPS)/workload_activity$(CASE_SUFFIX)
	$(call workload_trace,saif,$(ACTIVITY_DIR),$(ACTIVITY_SCOPE),workload activity)

# A run of the compiled bench on a case that does not exist must fail the verdict.
workload-activity-fault: $(ACTIVITY_SAIF)
	-timeout $(SIM_TIMEOUT) $(ACTIVITY_DIR)/obj/workload +verilator+seed+1 +test=no_such_case \
	  +period_ns=$(BENCH_PERIOD) +trace_file=$(ACTIVITY_DIR)/fault.saif +trace_scopes=$(ACTIVITY_SCOPE) \
	  > $(ACTIVITY_DIR)/fault.log 2>&1
	@if $(call workload_verdict,$(ACTIVITY_DIR)/fault.log); then \
	  echo "workload activity: the verdict passed a bench run on a missing case"; exit 1; fi
	@grep -q '^BENCH FAIL: cannot open $(firstword $(BENCH_DATA))/no_such_case/control.hex' $(ACTIVITY_DIR)/fault.log \
	  || { tail -5 $(ACTIVITY_DIR)/fault.log; echo "workload activity: the missing case failed for another reason"; exit 1; }
	@echo "caught: $$(grep -m1 '^BENCH FAIL' $(ACTIVITY_DIR)/fault.log)"

# SRAM ACCESS TRACE
# The workload run once more, with a VCD of the SRAM macros' own pins in place of the SAIF, from which each memory's
# reads and writes are counted. SRAM_INSTANCES names the macros below the design under test.
ACCESS_DIR := $(BUILD)/sram_access$(CASE_SUFFIX)
ACCESS_VCD := $(ACCESS_DIR)/$(ACTIVITY_CASE).vcd
ACCESS_SCOPES = $(subst $(space),$(comma),$(foreach instance,$(SRAM_INSTANCES),$(ACTIVITY_SCOPE).$(instance)))

sram-access-trace: $(ACCESS_VCD)

$(STAMPS)/sram_access$(CASE_SUFFIX): STAMP_SETTINGS += $(SIM_VERSION) $(SRAM_INSTANCES)
$(STAMPS)/sram_access$(CASE_SUFFIX): $(DESIGN_FILES) $(BENCH_FILES) $(ACTIVITY_CASE_FILES) \
  tests/unit/kit_cell_models.sv tools/trace_bench.cpp tools/sim.mk $(DESIGN_JSON) FORCE
	$(update_stamp)

$(ACCESS_VCD): $(STAMPS)/sram_access$(CASE_SUFFIX)
	$(call workload_trace,vcd,$(ACCESS_DIR),$(ACCESS_SCOPES),sram access trace)
