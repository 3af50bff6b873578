DESIGN := syenite_brx
LANES ?= 1
THREADS ?= 8
BUILD ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/$(DESIGN).sdc
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_512x16_c2_bm_bist
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIBERTY_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
EQUIV_DIR := $(BUILD)/equivalence

export DESIGN_TOP := $(DESIGN)
export LANES THREADS MACROS RTL_FILES
export SDC_FILE := $(SDC)
export SYNTH_DIR
export NETLIST := $(SYNTH_DIR)/synth.v
export RESULT_DIR := $(RESULTS)
export REPORT_DIR := $(REPORTS)

.PHONY: all synth floorplan place check-floorplan picture early equivalence test ci clean FORCE
.DELETE_ON_ERROR:
all: place

FORCE:

# CONTENT STAMPS
# A stamp holds the checksum of a step's inputs, and is rewritten only when that changes, so a step runs again when
# the content of its inputs changes and not when only their dates do.
STAMP_SETTINGS = $(DESIGN) LANES=$(LANES) $(MACROS) $(TOOL_VERSIONS)
define update_stamp
@mkdir -p $(@D)
@{ echo '$(STAMP_SETTINGS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# SYNTHESIS
synth: $(SYNTH_DIR)/synth.v

$(STAMPS)/synth: $(RTL_FILES) tools/synth.tcl $(SDC) tools/tools.mk FORCE
	$(update_stamp)

$(SYNTH_DIR)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(run_synthesis) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_counts.rpt

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
STAGES := 1_floorplan 2_scan_swap 3_power_grid 4_slices 5_global_place 6_scan_stitch 7_repair
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC) tools/tools.mk
stage_script = flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl

floorplan: $(RESULTS)/1_floorplan.odb
place: $(RESULTS)/7_repair.odb

$(STAMPS)/1_floorplan: flow/floorplan.tcl flow/tracks.tcl $(FLOW_COMMON) $(SYNTH_DIR)/synth.v FORCE
	$(update_stamp)

define stage_rules
$(STAMPS)/$(2): $(call stage_script,$(2)) $(FLOW_COMMON) $(RESULTS)/$(1).odb FORCE
	$$(update_stamp)
endef
$(foreach index,2 3 4 5 6 7,$(eval $(call stage_rules,$(word $(index),x $(STAGES)),$(word $(index),$(STAGES)))))

$(RESULTS)/%.odb: $(STAMPS)/%
	@mkdir -p $(LOGS)
	$(call run_stage,$(call stage_script,$*),$(LOGS)/$*.log) || { tail -20 $(LOGS)/$*.log; exit 1; }

$(RESULTS)/placed.def $(RESULTS)/placed.v: $(RESULTS)/7_repair.odb
$(RESULTS)/1_floorplan.def: $(RESULTS)/1_floorplan.odb

# CHECKS AND PICTURE
check-floorplan: $(RESULTS)/placed.def $(RESULTS)/1_floorplan.def
	python3 tests/check_floorplan/run.py $(RESULTS)/1_floorplan.def $(RESULTS)/placed.def $(REPORTS)/4_slices.rpt
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/1_floorplan.def --placed $(RESULTS)/placed.def \
	  --density $(REPORTS)/region_density.rpt --slices $(REPORTS)/4_slices.rpt

picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(RESULTS)/placed.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=2.0 QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER \
	  openroad -no_init -threads $(THREADS) -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# SIGN-OFF BEFORE ROUTING
early: $(RESULTS)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/placed.def

# EQUIVALENCE OF THE PLACED NETLIST
# The scan outputs come off a copy of the netlist, as they come off the reference.
equivalence: $(EQUIV_DIR)/job.yaml
	$(call run_equivalence,$(realpath $(EQUIV_DIR))) || { tail -20 $(EQUIV_DIR)/run.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/run.log

$(EQUIV_DIR)/in/reference.v: $(STAMPS)/synth
	@mkdir -p $(@D) $(LOGS)
	$(call run_reference,$@) > $(LOGS)/reference.log 2>&1 || { tail -20 $(LOGS)/reference.log; exit 1; }

$(EQUIV_DIR)/in/placed.v: $(RESULTS)/placed.v
	@mkdir -p $(@D)
	perl -0pe 's/,\s*scan_out\);/);/; s/\boutput \[7:0\] scan_out;/wire [7:0] scan_out;/' $< > $@

$(EQUIV_DIR)/job.yaml: $(EQUIV_DIR)/in/reference.v $(EQUIV_DIR)/in/placed.v $(SYNTH_DIR)/synth.v
	rm -rf $(EQUIV_DIR)/in/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(file > $@,$(call equivalence_job,$(EQUIV_DIR)))

# TESTS
# The model's own tests, the unit tests, and the sign-off groups that need only the sources.
test:
	python3 -m pytest -q tests/model
	python3 tests/unit/run.py
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff-function

# CONTINUOUS INTEGRATION
# Everything that a landing must pass: the tests, the flow through placement with its checks, the equivalence of the
# placed netlist with the RTL, the early sign-off run on the placed design, and the scan flush and four-state reset
# simulations of the placed netlist.
ci: test check-floorplan equivalence early scan-flush four-state

clean:
	rm -rf $(BUILD)

include tools/sim.mk
