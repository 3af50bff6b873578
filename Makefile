DESIGN := syenite_brx
THREADS ?= 8

# LEVELS
# make builds one level, DESIGN, at a time. ci and signoff take both, side by side where they can.
LEVELS := syenite_brx syenite_brx16

# The 8-slot block is syenite_brx at LANES = 1. The derivative's top syenite_brx16 sets LANES itself, and its
# flattened netlist names every instance below u_brx. Its settings are read on top of the shared ones.
ifeq ($(DESIGN),syenite_brx)
LANES ?= 1
LEVEL_JSON := design.json
INSTANCE_PREFIX :=
else
LANES :=
LEVEL_JSON := $(DESIGN).json
INSTANCE_PREFIX := u_brx.
endif
export LEVEL_SETTINGS := $(wildcard flow/settings_$(DESIGN).tcl)

# A change by metal alone (ECO) is built from a patched copy of the sources in a build of its own, on the frozen
# design's layout in BASE_BUILD (see METAL-ONLY CHANGE).
ECO ?=
BUILD_ROOT ?= build
ifeq ($(ECO),)
BUILD ?= $(BUILD_ROOT)/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
DESIGN_JSON := $(LEVEL_JSON)
else
BUILD ?= build/$(ECO)
BASE_BUILD ?= build/$(DESIGN)
ECO_COPY := $(BUILD)/source
RTL_FILES := $(addprefix $(ECO_COPY)/,$(sort $(wildcard rtl/*.sv)))
DESIGN_JSON := $(ECO_COPY)/design.json
endif
SDC := constraints/$(DESIGN).sdc
# The derivative's constraints source the shared ones.
SDC_FILES := $(sort $(SDC) constraints/syenite_brx.sdc)
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_512x16_c2_bm_bist
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIBERTY_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk
PYTHON ?= $(or $(PYTHON_EXE),python3)

SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
EQUIV_DIR := $(BUILD)/equivalence

export DESIGN_TOP := $(DESIGN)
export LANES THREADS MACROS RTL_FILES INSTANCE_PREFIX
export SDC_FILE := $(SDC)
export SYNTH_DIR
export NETLIST := $(SYNTH_DIR)/synth.v
export RESULT_DIR := $(RESULTS)
export REPORT_DIR := $(REPORTS)

.PHONY: all synth floorplan place cts route finish gds views pictures check-floorplan check-layout clock-skew placed-paths \
  clock-skew-fault check-views check-views-fault picture risks risks-fault chip-feeds current-density \
  current-density-fault integration chip-grid-trial chip-grid-trial-fault power-breakdown power-breakdown-fault \
  power-estimate power-estimate-fault sram-power sram-power-fault reset-sweep reset-sweep-fault \
  antenna-deck antenna-deck-kit antenna-deck-strict antenna-deck-fault base-check base-check-fault eco-check eco-check-fault eco-layout-fault signoff-checks power-all-slots case-power \
  spef-connected spef-connected-fault early equivalence test shared-tests ci signoff clean FORCE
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

$(STAMPS)/synth: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) tools/tools.mk FORCE
	$(update_stamp)

$(SYNTH_DIR)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(run_synthesis) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_counts.rpt

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
STAGES := 1_floorplan 2_scan_swap 3_power_grid 4_slices 5_global_place 6_scan_stitch 6b_spares 7_repair 8_cts \
  9_global_route 10_detailed_route 11_fill 12_eco 13_finish
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(SDC_FILES) tools/tools.mk $(FLOW_HOOKS) scripts/scale_spef.py
stage_script = flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl

floorplan: $(RESULTS)/1_floorplan.odb
place: $(RESULTS)/7_repair.odb
cts: $(RESULTS)/8_cts.odb
route: $(RESULTS)/10_detailed_route.odb
finish: $(RESULTS)/13_finish.odb

$(STAMPS)/1_floorplan: flow/floorplan.tcl flow/tracks.tcl $(FLOW_COMMON) $(SYNTH_DIR)/synth.v FORCE
	$(update_stamp)

define stage_rules
$(STAMPS)/$(2): $(call stage_script,$(2)) $(FLOW_COMMON) $(RESULTS)/$(1).odb FORCE
	$$(update_stamp)
endef
$(foreach index,2 3 4 5 6 7 8 9 10 11 12 13 14,$(eval $(call stage_rules,$(word $(index),x $(STAGES)),$(word $(index),$(STAGES)))))

$(RESULTS)/%.odb: $(STAMPS)/%
	@mkdir -p $(LOGS)
	$(call run_stage,$(call stage_script,$*),$(LOGS)/$*.log) || { tail -20 $(LOGS)/$*.log; exit 1; }

# A stage writes these beside its database. Each rule has a recipe, because make takes a file without one as
# unchanged after its stage runs, and a later run would then keep the products made from the old file.
$(RESULTS)/placed.def $(RESULTS)/placed.v: $(RESULTS)/7_repair.odb
	@test -f $@
$(RESULTS)/1_floorplan.def: $(RESULTS)/1_floorplan.odb
	@test -f $@
$(RESULTS)/9_global_route.def $(RESULTS)/9_global_route.guide $(RESULTS)/9_global_route.segments: \
  $(RESULTS)/9_global_route.odb
	@test -f $@

# FROZEN BASE
# A change by metal alone is made on the final database of a release, so a layout built from these sources must give
# that file again. eco/base/release_1_5.sha256 holds the SHA-256 of release 1.5's final DEF, floorplan DEF, slice
# report and scan stitch report, and base-check compares the build with them. Without the record the check fails.
BASE_SUMS := eco/base/release_1_5.sha256
BASE_FILES := results/final.def results/1_floorplan.def reports/4_slices.rpt reports/6_scan_stitch.rpt
BASE_FAULT_DIR := $(BUILD)/base_fault

$(REPORTS)/4_slices.rpt: $(RESULTS)/4_slices.odb
	@test -f $@
$(REPORTS)/6_scan_stitch.rpt: $(RESULTS)/6_scan_stitch.odb
	@test -f $@

base-check: $(addprefix $(BUILD)/,$(BASE_FILES)) $(BASE_SUMS) scripts/check_base.py
	python3 scripts/check_base.py --sums $(BASE_SUMS) --build $(BUILD) --report $(REPORTS)/base_check.rpt

# A copy of the build with one cell of the final DEF moved by a site must fail on that file alone.
base-check-fault: $(addprefix $(BUILD)/,$(BASE_FILES)) $(BASE_SUMS) scripts/check_base.py
	@rm -rf $(BASE_FAULT_DIR)
	@mkdir -p $(BASE_FAULT_DIR)/results $(BASE_FAULT_DIR)/reports
	for path in $(BASE_FILES); do cp $(BUILD)/$$path $(BASE_FAULT_DIR)/$$path; done
	perl -pi -e '$$moved = s/\+ PLACED \( (\d+) /"+ PLACED ( " . ($$1 + 480) . " "/e if !$$moved' \
	  $(BASE_FAULT_DIR)/results/final.def
	@if python3 scripts/check_base.py --sums $(BASE_SUMS) --build $(BASE_FAULT_DIR) \
	  --report $(BASE_FAULT_DIR)/base_check.rpt > /dev/null; then \
	  echo "base check: a build with a moved cell passed"; exit 1; fi
	@grep -q '^FAIL base: $(BASE_FAULT_DIR)/results/final.def has SHA-256 [0-9a-f]*, the record has [0-9a-f]*$$' \
	  $(BASE_FAULT_DIR)/base_check.rpt && grep -q '^FAIL base check: 1 faults$$' $(BASE_FAULT_DIR)/base_check.rpt \
	  || { echo "base check: the moved cell failed for another reason"; grep '^FAIL' $(BASE_FAULT_DIR)/base_check.rpt; \
	  exit 1; }
	@echo "caught: $$(grep -m1 '^FAIL' $(BASE_FAULT_DIR)/base_check.rpt)"

# METAL-ONLY CHANGE
# A change by metal alone is a folder under eco/ with the layout patch (layout.tcl), the patches of the RTL and the
# tests (*.patch, applied in name order) and change.mk, which names the cases that the copy's generator writes again.
# With ECO set, make applies the patches to a copy of the frozen sources in $(BUILD)/source and synthesizes the copy,
# and the final database comes from the frozen design's layout in BASE_BUILD and the layout patch, not from the layout
# stages. The patch takes spares and moves pins, the patch check compares the result with the base, only the changed
# nets are routed, on the layers in ECO_LAYERS, and the last stage writes the same products as the full flow.
# From the frozen design's build, make eco-TARGET checks the base and makes TARGET for ECO_CHANGE in ECO_BUILD.
ECO_CHANGE ?=
ECO_BUILD ?= $(patsubst %/,%,$(dir $(BUILD)))/$(ECO_CHANGE)
eco_make = $(MAKE) --no-print-directory ECO=$(ECO_CHANGE) BUILD=$(ECO_BUILD) BASE_BUILD=$(BUILD)

ECO_DIR := $(BUILD)/eco
ECO_LAYERS := Metal1 Metal2 Metal3 Via1 Via2
ECO_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
eco_check = python3 scripts/eco_check.py patch --base $(ECO_BASE) --patched $(1)/eco_patch.def \
  --record $(1)/eco_patch.record --nets $(1)/eco_patch.nets --lef $(ECO_LEFS) --report $(2)

# Without a change, the patch check and the layout check are tried on bad copies of this build's own final layout.
ifeq ($(ECO),)
ECO_BASE := $(RESULTS)/final.def

$(BASE_SUMS):
	@echo "FAIL base: $@ is missing; the release's layout has no recorded checksums yet"; exit 1

eco-check: base-check
	@test -n '$(ECO_CHANGE)' || { echo "FAIL eco: name the change folder under eco/ with ECO_CHANGE"; exit 1; }
	$(eco_make) $@

eco-%: base-check
	@test -n '$(ECO_CHANGE)' || { echo "FAIL eco: name the change folder under eco/ with ECO_CHANGE"; exit 1; }
	$(eco_make) $*
else
ECO_SOURCE := eco/$(ECO)
include $(ECO_SOURCE)/change.mk
ECO_PATCH := $(ECO_SOURCE)/layout.tcl
ECO_SOURCE_PATCHES := $(sort $(wildcard $(ECO_SOURCE)/*.patch))
ECO_BASE := $(BASE_BUILD)/results/final.def
ECO_BASE_FLOORPLAN := $(BASE_BUILD)/results/1_floorplan.def
ECO_BASE_SLICES := $(BASE_BUILD)/reports/4_slices.rpt
ECO_BASE_STITCH := $(BASE_BUILD)/reports/6_scan_stitch.rpt

# The base is only read here. make eco-TARGET builds it and checks it first.
$(ECO_BASE) $(ECO_BASE_FLOORPLAN) $(ECO_BASE_SLICES) $(ECO_BASE_STITCH):
	@echo "FAIL eco: $@ is missing; make eco-TARGET builds and checks the base"; exit 1

# PATCHED SOURCES
# The copy is made again when the content of the frozen sources, the patches or the script changes.
ECO_COPY_INPUTS := $(shell find rtl tb model tests design.json -type f -not -path '*/__pycache__/*' \
  -not -path '*/.pytest_cache/*' | sort)

$(STAMPS)/eco_source: $(ECO_COPY_INPUTS) $(ECO_SOURCE_PATCHES) $(ECO_SOURCE)/change.mk scripts/eco_source.py FORCE
	$(update_stamp)

$(DESIGN_JSON): $(STAMPS)/eco_source
	@mkdir -p $(LOGS)
	python3 scripts/eco_source.py --out $(ECO_COPY) $(foreach patch,$(ECO_SOURCE_PATCHES),--patch $(patch)) \
	  --cases $(ECO_CASES) > $(LOGS)/eco_source.log 2>&1 || { tail -20 $(LOGS)/eco_source.log; exit 1; }
	@tail -1 $(LOGS)/eco_source.log

$(RTL_FILES): $(DESIGN_JSON) ;

# A metal-only change keeps the base's scan chains, so the scan flush of its final netlist reads the base's stitch
# report.
ifeq ($(NETLIST),$(RESULTS)/final.v)
STITCH_REPORT := $(ECO_BASE_STITCH)
netlist-input: $(ECO_BASE_STITCH)
endif

# PATCH AND ITS CHECK
$(STAMPS)/eco_patch: flow/eco_patch.tcl flow/eco_spares.tcl $(FLOW_COMMON) $(ECO_BASE) $(ECO_PATCH) FORCE
	$(update_stamp)

$(RESULTS)/eco_patch.def $(RESULTS)/eco_patch.record $(RESULTS)/eco_patch.nets &: $(STAMPS)/eco_patch
	@mkdir -p $(LOGS)
	ECO_BASE_DEF=$(ECO_BASE) ECO_PATCH=$(ECO_PATCH) $(call run_stage,flow/eco_patch.tcl,$(LOGS)/eco_patch.log) \
	  || { tail -20 $(LOGS)/eco_patch.log; exit 1; }

eco-check: $(STAMPS)/eco_check

$(STAMPS)/eco_check: $(RESULTS)/eco_patch.def scripts/eco_check.py scripts/eco_def.py
	$(call eco_check,$(RESULTS),$(REPORTS)/eco_check.rpt)
	@touch $@

# ROUTE AND FINAL STAGE
# A changed net that reaches a held layer keeps its base wiring, trimmed off the pins it lost, and the others are
# routed again whole. The route runs in a session of its own, and the changed nets' wiring is spliced into the patched
# DEF. The final stage reads that, and its change report must show no cell changed and no layer outside ECO_LAYERS.
$(RESULTS)/eco_trim.def $(RESULTS)/eco_route.plan &: $(STAMPS)/eco_check scripts/eco_trim.py scripts/eco_def.py
	python3 scripts/eco_trim.py --base $(ECO_BASE) --patched $(RESULTS)/eco_patch.def --nets $(RESULTS)/eco_patch.nets \
	  --layers $(ECO_LAYERS) --lef $(ECO_LEFS) --out $(RESULTS)/eco_trim.def --plan $(RESULTS)/eco_route.plan

$(RESULTS)/eco_route.def: $(RESULTS)/eco_trim.def $(RESULTS)/eco_route.plan flow/eco_route.tcl $(FLOW_COMMON) \
  scripts/eco_splice.py scripts/eco_def.py
	ECO_ROUTE_DEF=$(RESULTS)/eco_trim.def ECO_ROUTE_PLAN=$(RESULTS)/eco_route.plan \
	  ECO_ROUTE_SCRATCH=$(RESULTS)/eco_route.scratch.def $(call run_stage,flow/eco_route.tcl,$(LOGS)/eco_route.log) \
	  || { tail -20 $(LOGS)/eco_route.log; exit 1; }
	python3 scripts/eco_splice.py --def $(RESULTS)/eco_patch.def --routed $(RESULTS)/eco_route.scratch.def \
	  --trimmed $(RESULTS)/eco_trim.def --plan $(RESULTS)/eco_route.plan --out $@

$(RESULTS)/13_finish.odb: $(RESULTS)/eco_route.def flow/eco_finish.tcl $(FLOW_COMMON) scripts/eco_check.py
	$(call run_stage,flow/eco_finish.tcl,$(LOGS)/13_finish.log) || { tail -20 $(LOGS)/13_finish.log; exit 1; }
	python3 scripts/eco_check.py layout --base $(ECO_BASE) --final $(RESULTS)/final.def --layers $(ECO_LAYERS) \
	  --lef $(ECO_LEFS) --report $(REPORTS)/13_finish.changes.rpt
endif

# BAD PATCH AND BAD LAYOUT
# One patch with every fault that the check knows: a spare taken twice, a spare of another kind, a spare input taken
# off its tie and left open, and a base cell moved, one added and one removed.
ECO_FAULT_DIR := $(ECO_DIR)/check_fault
eco-check-fault: $(ECO_BASE) flow/eco_patch.tcl flow/eco_spares.tcl tests/eco/bad_patch.tcl scripts/eco_check.py
	@rm -rf $(ECO_FAULT_DIR)
	@mkdir -p $(ECO_FAULT_DIR) $(LOGS)
	ECO_BASE_DEF=$(ECO_BASE) ECO_PATCH=tests/eco/bad_patch.tcl RESULT_DIR=$(ECO_FAULT_DIR) \
	  REPORT_DIR=$(ECO_FAULT_DIR) $(call run_stage,flow/eco_patch.tcl,$(LOGS)/eco_check_fault.log) \
	  || { tail -20 $(LOGS)/eco_check_fault.log; exit 1; }
	@if $(call eco_check,$(ECO_FAULT_DIR),$(ECO_FAULT_DIR)/eco_check.rpt) > /dev/null; then \
	  echo "eco check: the bad patch passed"; exit 1; fi
	@report=$(ECO_FAULT_DIR)/eco_check.rpt; \
	for pattern in '^FAIL spare spare_g[0-9]*_nand2_[0-9_]* is taken 2 times$$' \
	  '^FAIL spare spare_g[0-9]*_a21oi_[0-9_]* is a sg13g2_a21oi_[0-9]*, not a nand2$$' \
	  '^FAIL input spare_g[0-9]*_nand2_[0-9_]*/A is open$$' '^FAIL cell .* is moved from ([0-9 -]*) [NSEFW]* to (' \
	  '^FAIL cell eco_fault_added (sg13g2_fill_1) is added at' '^FAIL cell .* (sg13g2_fill_[0-9]*) is removed$$'; do \
	  grep -q "$$pattern" $$report || { echo "eco check: no line $$pattern"; grep '^FAIL' $$report; exit 1; }; \
	done; \
	grep -q '^FAIL eco patch check: 6 faults$$' $$report || { echo "eco check: the bad patch failed for other reasons too"; \
	  grep '^FAIL' $$report; exit 1; }
	@grep '^FAIL' $(ECO_FAULT_DIR)/eco_check.rpt | sed 's/^/caught: /'

# A copy of the final DEF with one Metal4 segment moved by a track and one inverter resized must fail on both.
ECO_LAYOUT_FAULT := $(ECO_DIR)/layout_fault
eco-layout-fault: $(RESULTS)/final.def $(ECO_BASE) scripts/eco_check.py scripts/eco_def.py
	@rm -rf $(ECO_LAYOUT_FAULT)
	@mkdir -p $(ECO_LAYOUT_FAULT)
	perl -pe '$$moved = s/NEW Metal4 \( (\d+) (\d+) \)/"NEW Metal4 ( " . ($$1 + 480) . " $$2 )"/e if !$$moved' $< \
	  | perl -pe '$$resized = s/ sg13g2_inv_1 \+ / sg13g2_inv_2 + / if !$$resized' > $(ECO_LAYOUT_FAULT)/final.def
	@if python3 scripts/eco_check.py layout --base $(ECO_BASE) --final $(ECO_LAYOUT_FAULT)/final.def \
	  --layers $(ECO_LAYERS) --lef $(ECO_LEFS) --report $(ECO_LAYOUT_FAULT)/changes.rpt > /dev/null; then \
	  echo "eco layout check: the bad copy passed"; exit 1; fi
	@report=$(ECO_LAYOUT_FAULT)/changes.rpt; \
	grep -q '^FAIL net .* changes the held layers .*Metal4' $$report && \
	  grep -q '^FAIL cell .* is resized from sg13g2_inv_1 to sg13g2_inv_2$$' $$report && \
	  grep -q '^FAIL eco layout check: 2 faults$$' $$report || \
	  { echo "eco layout check: the bad copy failed for another reason"; grep '^FAIL' $$report; exit 1; }
	@grep '^FAIL' $(ECO_LAYOUT_FAULT)/changes.rpt | sed 's/^/caught: /'

# HAND-OFF VIEWS
# Each timing view is written in a session of its own, from a copy of the constraints without the driving cell.
VIEW_CORNERS := slow typ fast
FINAL := $(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/final.$(corner).spef)
$(FINAL): $(RESULTS)/13_finish.odb
	@test -f $@

VIEW_MODES := func shift
VIEWS := $(FINAL) $(RESULTS)/final.gds $(foreach mode,$(VIEW_MODES),$(RESULTS)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/$(DESIGN)_$(corner).lib)

gds: $(RESULTS)/final.gds
views: $(VIEWS)

# A file that the constraints source beside themselves is copied in at its place, because the copy lies elsewhere.
$(RESULTS)/views.sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	{ echo '# Generated from $(SDC) for the timing views, without set_driving_cell.'; \
	  perl -pe 's{^source \[file join \[file dirname \[info script\]\] (\S+)\]$$}{`cat $(dir $(SDC))$$1`}e' $(SDC) \
	  | grep -v '^set_driving_cell'; } > $@

$(RESULTS)/$(DESIGN)_%.lib: $(RESULTS)/13_finish.odb $(RESULTS)/views.sdc flow/views.tcl
	SDC_FILE=$(RESULTS)/views.sdc VIEW_CORNER=$* $(call run_stage,flow/views.tcl,$(LOGS)/views_$*.log) \
	  || { tail -20 $(LOGS)/views_$*.log; exit 1; }

$(RESULTS)/$(DESIGN)_%.sdc: $(RESULTS)/13_finish.odb $(RESULTS)/views.sdc flow/view_constraints.tcl
	SDC_FILE=$(RESULTS)/views.sdc VIEW_MODE=$* $(call run_stage,flow/view_constraints.tcl,$(LOGS)/view_constraints_$*.log) \
	  || { tail -20 $(LOGS)/view_constraints_$*.log; exit 1; }

$(RESULTS)/final.gds: $(RESULTS)/final.def scripts/stream_gds.py
	STREAM_DEF=$< STREAM_GDS=$@ $(PYTHON) scripts/stream_gds.py > $(LOGS)/stream.log 2>&1 \
	  || { tail -20 $(LOGS)/stream.log; exit 1; }

# CHECKS AND PICTURE
# The floorplan check reads the shared settings with the level's own, and holds the layout to the number of spare
# groups that its spare stage placed.
FLOORPLAN_OPTIONS = --settings flow/settings.tcl $(LEVEL_SETTINGS) --spares $(1)/reports/6b_spares.rpt

check-floorplan: $(RESULTS)/placed.def $(RESULTS)/1_floorplan.def
	python3 tests/check_floorplan/run.py $(RESULTS)/1_floorplan.def $(RESULTS)/placed.def $(REPORTS)/4_slices.rpt \
	  $(call FLOORPLAN_OPTIONS,$(BUILD)) $(if $(INSTANCE_PREFIX),--prefix $(INSTANCE_PREFIX))
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/1_floorplan.def --placed $(RESULTS)/placed.def \
	  --density $(REPORTS)/region_density.rpt --slices $(REPORTS)/4_slices.rpt $(call FLOORPLAN_OPTIONS,$(BUILD))

# The worst placed paths of each group in the functional mode at the slow corner, which the RTL is held to before
# layout.
PATHS_COUNT ?= 20
placed-paths: $(RESULTS)/7_repair.odb scripts/placed_paths.tcl
	@mkdir -p $(REPORTS) $(LOGS)
	PATHS_REPORT=$(REPORTS)/placed_paths.rpt PATHS_COUNT=$(PATHS_COUNT) \
	  $(call run_stage,scripts/placed_paths.tcl,$(LOGS)/placed_paths.log) || { tail -20 $(LOGS)/placed_paths.log; exit 1; }
	@cat $(REPORTS)/placed_paths.rpt

picture: $(BUILD)/placed.png
# A metal-only change has no placement or global route of its own, so only its routed pictures are drawn.
ifeq ($(ECO),)
pictures: $(BUILD)/placed.png $(BUILD)/routed.png $(BUILD)/congestion.png $(BUILD)/readme.png
else
pictures: $(BUILD)/routed.png $(BUILD)/readme.png
endif

# The README's picture is the routed one at page width, in a palette of 64 colors to keep it small.
$(BUILD)/readme.png: $(BUILD)/routed.png
	convert $< -resize 1200x -colors 64 $@

$(BUILD)/%.png: $(RESULTS)/%.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=2.0 QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER \
	  openroad -no_init -threads $(THREADS) -exit scripts/picture.tcl > $(LOGS)/picture_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/picture_$*.log; exit 1; }

$(RESULTS)/routed.def: $(RESULTS)/final.def
	ln -sf final.def $@

$(BUILD)/congestion.png: $(RESULTS)/9_global_route.segments $(RESULTS)/9_global_route.def scripts/congestion_map.py
	python3 scripts/congestion_map.py --segments $< --def $(RESULTS)/9_global_route.def --png $@ \
	  --report $(REPORTS)/9_global_route.usage.rpt

# CHECKS OF THE ROUTED LAYOUT
# The floorplan, pin, scan, layer and slice check on the final DEF, and the clock skew and insertion delay at each
# corner on its extracted parasitics.
# A metal-only change is held to the base's floorplan and slices, and the spares that its patch took are let off
# their ties.
ifeq ($(ECO),)
check-layout: $(RESULTS)/final.def $(RESULTS)/1_floorplan.def
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/1_floorplan.def --placed $(RESULTS)/final.def \
	  --slices $(REPORTS)/4_slices.rpt $(call FLOORPLAN_OPTIONS,$(BUILD))
else
check-layout: $(RESULTS)/final.def $(ECO_BASE_FLOORPLAN) $(ECO_BASE_SLICES)
	python3 scripts/check_floorplan.py --floorplan $(ECO_BASE_FLOORPLAN) --placed $(RESULTS)/final.def \
	  --slices $(ECO_BASE_SLICES) --taken $(RESULTS)/eco_patch.record $(call FLOORPLAN_OPTIONS,$(BASE_BUILD))
endif

clock-skew: $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/clock_skew.$(corner).rpt) clock-skew-fault

# The placed database has no tree yet, so the check must fail on it. A metal-only change has no placement stage of
# its own and takes its base's.
ifeq ($(ECO),)
CLOCK_FAULT_DATABASE := $(RESULTS)/7_repair.odb
else
CLOCK_FAULT_DATABASE := $(BASE_BUILD)/results/7_repair.odb
endif

clock-skew-fault: $(CLOCK_FAULT_DATABASE) scripts/clock_skew.tcl scripts/check_verdict.tcl
	@if CLOCK_DATABASE=$< CLOCK_PARASITICS=placement CLOCK_CORNER=slow CLOCK_REPORT=$(REPORTS)/clock_skew.fault.rpt \
	  $(call run_stage,scripts/clock_skew.tcl,$(LOGS)/clock_skew_fault.log); then \
	  echo "clock skew: the check passed the placed database, which has no tree"; exit 1; fi
	@grep -q '^FAIL .*no tree above them' $(REPORTS)/clock_skew.fault.rpt || \
	  { echo "clock skew: the placed database failed for another reason"; tail -3 $(REPORTS)/clock_skew.fault.rpt; exit 1; }
	@echo "clock skew: caught the placed database without a tree"

$(REPORTS)/clock_skew.%.rpt: $(RESULTS)/13_finish.odb $(RESULTS)/final.%.spef scripts/clock_skew.tcl \
  scripts/check_verdict.tcl FORCE
	CLOCK_DATABASE=$< CLOCK_PARASITICS=$(RESULTS)/final.$*.spef CLOCK_CORNER=$* CLOCK_REPORT=$@ \
	  $(call run_stage,scripts/clock_skew.tcl,$(LOGS)/clock_skew_$*.log) || { cat $@; exit 1; }
	@tail -1 $@

# CONNECTED PARASITICS
# Every net of the final SPEF at each corner must join all of its pins in its resistor network, which shows that the
# routed wiring reaches every pin as the extraction of the final database sees it. A copy of the slow SPEF without
# the first resistor of its first net must fail on that net alone.
SPEF_FAULT_DIR := $(REPORTS)/spef_connected_fault

spef-connected: $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/final.$(corner).spef) scripts/spef_connected.py \
  spef-connected-fault
	python3 scripts/spef_connected.py $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/final.$(corner).spef) \
	  --report $(REPORTS)/spef_connected.rpt

spef-connected-fault: $(RESULTS)/final.slow.spef scripts/spef_connected.py
	@rm -rf $(SPEF_FAULT_DIR)
	@mkdir -p $(SPEF_FAULT_DIR)
	awk '!done && previous == "*RES" { done = 1; previous = $$0; next } { previous = $$0; print }' $< \
	  > $(SPEF_FAULT_DIR)/cut.spef
	@if python3 scripts/spef_connected.py $(SPEF_FAULT_DIR)/cut.spef --report $(SPEF_FAULT_DIR)/cut.rpt > /dev/null; then \
	  echo "spef connected: a SPEF with a resistor cut out passed"; exit 1; fi
	@grep -q '^FAIL spef connected: 1 split nets$$' $(SPEF_FAULT_DIR)/cut.rpt && \
	  grep -q '^FAIL $(SPEF_FAULT_DIR)/cut.spef: net .* splits into 2 groups' $(SPEF_FAULT_DIR)/cut.rpt || \
	  { echo "spef connected: the cut resistor failed for another reason"; grep '^FAIL' $(SPEF_FAULT_DIR)/cut.rpt; exit 1; }
	@echo "caught: $$(grep -m1 '^FAIL .*splits' $(SPEF_FAULT_DIR)/cut.rpt)"

# CHECKS OF THE HAND-OFF VIEWS
# The abstract against the pin plan, the netlist's ports and the die, and each timing view against the block's own
# timing at its corner, every one in a session of its own. The views are read where they lie and never remade from
# here, so that the check can read a finished build that it must not change. A report is removed ahead of its run and
# kept when the check fails. Each session takes seconds, so one that runs for minutes has hung.
VIEW_REPORTS := $(REPORTS)/views_abstract.rpt $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/views_timing.$(corner).rpt)
VIEW_TABLES := $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/views_block.$(corner).tbl)
VIEW_TIMEOUT := 600
.PRECIOUS: $(VIEW_REPORTS)
.SECONDARY: $(VIEW_TABLES)

check-views: $(VIEW_REPORTS) check-views-fault

$(REPORTS)/views_abstract.rpt: scripts/check_abstract.tcl scripts/check_verdict.tcl FORCE
	@mkdir -p $(@D) $(LOGS)
	@rm -f $@
	VIEW_LEF=$(RESULTS)/$(DESIGN).lef VIEW_NETLIST=$(RESULTS)/final.v VIEW_DEF=$(RESULTS)/final.def VIEW_REPORT=$@ \
	  timeout $(VIEW_TIMEOUT) $(call run_stage,scripts/check_abstract.tcl,$(LOGS)/views_abstract.log) \
	  || { tail -20 $(LOGS)/views_abstract.log; exit 1; }
	@tail -1 $@

$(REPORTS)/views_block.%.tbl: scripts/check_timing_view.tcl scripts/check_verdict.tcl FORCE
	@mkdir -p $(@D) $(LOGS)
	VIEW_ROLE=block VIEW_CORNER=$* VIEW_TABLE=$@ VIEW_NETLIST=$(RESULTS)/final.v VIEW_PARASITICS=$(RESULTS)/final.$*.spef \
	  SDC_FILE=$(RESULTS)/views.sdc \
	  timeout $(VIEW_TIMEOUT) $(call run_stage,scripts/check_timing_view.tcl,$(LOGS)/views_block_$*.log) \
	  || { tail -20 $(LOGS)/views_block_$*.log; exit 1; }

$(REPORTS)/views_timing.%.rpt: $(REPORTS)/views_block.%.tbl FORCE
	@rm -f $@
	VIEW_ROLE=view VIEW_CORNER=$* VIEW_TABLE=$< VIEW_LIBERTY=$(RESULTS)/$(DESIGN)_$*.lib VIEW_REPORT=$@ \
	  SDC_FILE=$(RESULTS)/views.sdc \
	  timeout $(VIEW_TIMEOUT) $(call run_stage,scripts/check_timing_view.tcl,$(LOGS)/views_timing_$*.log) \
	  || { tail -20 $(LOGS)/views_timing_$*.log; exit 1; }
	@sed -n '/^kind/,/^$$/p' $@
	@tail -1 $@

# Three bad copies, each of which must fail for its own fault alone: the abstract with s_axis_tvalid moved to Metal3,
# the slow view with the setup arcs of m_axis_tready 50 ps late, and the slow view without the hold arc of
# s_axis_tvalid. $(1) report, $(2) the expected failure, $(3) what every failure must name, $(4) the fault.
VIEW_FAULTS := $(REPORTS)/views_fault
view_fault_verdict = grep -q '$(2)' $(1) && ! grep '^FAIL' $(1) | grep -qv '$(3)' || \
  { echo "views: the $(4) failed for another reason"; grep '^FAIL' $(1) | head -5; exit 1; }

check-views-fault: $(REPORTS)/views_block.slow.tbl scripts/check_abstract.tcl scripts/check_verdict.tcl
	@rm -rf $(VIEW_FAULTS)
	@mkdir -p $(VIEW_FAULTS)
	perl -pe '$$pin = 1 if /^  PIN s_axis_tvalid$$/; $$pin = 0 if /^  END s_axis_tvalid$$/; \
	  s/^(\s+LAYER) Metal2 ;/$$1 Metal3 ;/ if $$pin' $(RESULTS)/$(DESIGN).lef > $(VIEW_FAULTS)/moved_pin.lef
	perl -pe '$$pin = /^    pin\("m_axis_tready"\)/ if /^    pin\(/; $$arc = /setup_rising/ if /timing_type/; \
	  s/(-?\d+\.\d+)/sprintf("%.5f", $$1 + 0.05)/ge if $$pin && $$arc && /^ *(values\()?"/' \
	  $(RESULTS)/$(DESIGN)_slow.lib > $(VIEW_FAULTS)/shifted_arc.lib
	perl -0pe 's/(pin\("s_axis_tvalid"\) \{.*?)\n      timing\(\) \{\n[^{}]*?hold_rising;.*?\n      \}(?=\n)/$$1/s' \
	  $(RESULTS)/$(DESIGN)_slow.lib > $(VIEW_FAULTS)/missing_arc.lib
	@if VIEW_LEF=$(VIEW_FAULTS)/moved_pin.lef VIEW_NETLIST=$(RESULTS)/final.v VIEW_DEF=$(RESULTS)/final.def \
	  VIEW_REPORT=$(VIEW_FAULTS)/moved_pin.rpt \
	  timeout $(VIEW_TIMEOUT) $(call run_stage,scripts/check_abstract.tcl,$(LOGS)/views_fault_moved_pin.log); then \
	  echo "views: the check passed moved_pin.lef"; exit 1; fi
	@$(call view_fault_verdict,$(VIEW_FAULTS)/moved_pin.rpt,^FAIL pin s_axis_tvalid is on Metal3,s_axis_tvalid,moved pin)
	@for fault in shifted_arc missing_arc; do \
	  if VIEW_ROLE=view VIEW_CORNER=slow VIEW_TABLE=$< VIEW_LIBERTY=$(VIEW_FAULTS)/$$fault.lib \
	    VIEW_REPORT=$(VIEW_FAULTS)/$$fault.rpt SDC_FILE=$(RESULTS)/views.sdc \
	    timeout $(VIEW_TIMEOUT) $(call run_stage,scripts/check_timing_view.tcl,$(LOGS)/views_fault_$$fault.log); then \
	    echo "views: the check passed $$fault.lib"; exit 1; fi; \
	done
	@$(call view_fault_verdict,$(VIEW_FAULTS)/shifted_arc.rpt,^FAIL m_axis_tready link_clk setup rise: .*(+0.050 ns),\
	  m_axis_tready link_clk setup,shifted arc)
	@$(call view_fault_verdict,$(VIEW_FAULTS)/missing_arc.rpt,^FAIL s_axis_tvalid core_clk hold rise: the view has no,\
	  s_axis_tvalid.*hold,missing arc)
	@echo "views: caught the moved pin, the shifted arc and the missing arc"

# KNOWN RISKS
# The design's known risks measured on a routed layout: the SRAM ports, the table registers and the hit map loop with
# setup at the slow corner and hold at the fast corner, each corner in a session of its own, and the butterfly's
# read to write-back latency in its unit bench. RISKS_LAYOUT may name the results of another build, which are only
# read, for example RISKS_LAYOUT=build/be/results.
RISKS_LAYOUT ?= $(RESULTS)
RISKS_CORNERS := slow fast
RISKS_FAULT_DIR := $(REPORTS)/known_risks_fault
SCHEDULE_BENCH := build/unit/fft_schedule_tb/fft_schedule_tb

risks: $(REPORTS)/known_risks.rpt risks-fault

$(REPORTS)/known_risks.%.rpt: $(RISKS_LAYOUT)/13_finish.odb $(RISKS_LAYOUT)/final.%.spef scripts/known_risks.tcl FORCE
	@mkdir -p $(LOGS)
	RISKS_DATABASE=$< RISKS_PARASITICS=$(RISKS_LAYOUT)/final.$*.spef RISKS_CORNER=$* RISKS_REPORT=$@ \
	  $(call run_stage,scripts/known_risks.tcl,$(LOGS)/known_risks_$*.log) || { grep '^FAIL' $@; exit 1; }
	@tail -1 $@

$(REPORTS)/fft_schedule.log: tests/unit/fft_schedule_tb.sv rtl/brx_fft.sv rtl/brx_twiddle_rom.sv FORCE
	@mkdir -p $(@D)
	python3 tests/unit/run.py fft_schedule_tb > $@ || { cat $@; exit 1; }

$(REPORTS)/known_risks.rpt: $(foreach corner,$(RISKS_CORNERS),$(REPORTS)/known_risks.$(corner).rpt) \
  $(REPORTS)/fft_schedule.log scripts/known_risks.py
	python3 scripts/known_risks.py --slow $(REPORTS)/known_risks.slow.rpt --fast $(REPORTS)/known_risks.fast.rpt \
	  --schedule $(REPORTS)/fft_schedule.log --output $@

# Three bad inputs, each of which must fail for its own reason: a loop register under a name that the netlist
# does not have, a latency limit of 6 cycles for the bench, and a slow-corner report without its table section.
risks-fault: $(RISKS_LAYOUT)/13_finish.odb $(RISKS_LAYOUT)/final.slow.spef $(REPORTS)/known_risks.slow.rpt \
  $(REPORTS)/known_risks.fast.rpt $(REPORTS)/fft_schedule.log
	@mkdir -p $(RISKS_FAULT_DIR) $(LOGS)
	@if RISKS_LOOP='$(INSTANCE_PREFIX)u_hitmap.update_q*' RISKS_DATABASE=$< RISKS_PARASITICS=$(RISKS_LAYOUT)/final.slow.spef \
	  RISKS_CORNER=slow RISKS_REPORT=$(RISKS_FAULT_DIR)/loop.rpt \
	  $(call run_stage,scripts/known_risks.tcl,$(LOGS)/known_risks_fault.log); then \
	  echo "known risks: a loop pattern that matches nothing passed"; exit 1; fi
	@grep -q '^FAIL hit map loop: $(INSTANCE_PREFIX)u_hitmap.update_q\* matches no register' $(RISKS_FAULT_DIR)/loop.rpt || \
	  { echo "known risks: the loop pattern failed for another reason"; tail -3 $(RISKS_FAULT_DIR)/loop.rpt; exit 1; }
	@echo "caught: $$(grep -m1 '^FAIL' $(RISKS_FAULT_DIR)/loop.rpt)"
	@if $(SCHEDULE_BENCH) +limit=6 > $(RISKS_FAULT_DIR)/schedule.log 2>&1; then \
	  echo "known risks: the bench passed a limit below the latency"; exit 1; fi
	@grep -q '^FAIL butterfly read to write-back takes [0-9]* cycles, over the limit of 6' \
	  $(RISKS_FAULT_DIR)/schedule.log || { tail -5 $(RISKS_FAULT_DIR)/schedule.log; exit 1; }
	@echo "caught: $$(grep -m1 '^FAIL' $(RISKS_FAULT_DIR)/schedule.log)"
	@grep -v '^TABLE REGISTERS$$' $(REPORTS)/known_risks.slow.rpt > $(RISKS_FAULT_DIR)/slow.rpt
	@if python3 scripts/known_risks.py --slow $(RISKS_FAULT_DIR)/slow.rpt --fast $(REPORTS)/known_risks.fast.rpt \
	  --schedule $(REPORTS)/fft_schedule.log --output $(RISKS_FAULT_DIR)/summary.rpt \
	  > $(RISKS_FAULT_DIR)/summary.log; then echo "known risks: a report without its table section passed"; exit 1; fi
	@grep -q '^FAIL known risks: .*no TABLE REGISTERS section' $(RISKS_FAULT_DIR)/summary.log || \
	  { cat $(RISKS_FAULT_DIR)/summary.log; exit 1; }
	@echo "caught: $$(cat $(RISKS_FAULT_DIR)/summary.log)"

# SUPPLY FEEDS AND CURRENT DENSITY
# The IR check feeds each supply net only where the chip's TopMetal2 straps cross the block's TopMetal1 straps, so
# the feed points are made again from the routed DEF whenever those straps move.
FEEDS_DEF ?= $(RESULTS)/final.def
chip-feeds:
	python3 scripts/chip_feeds.py --def $(FEEDS_DEF) --out signoff/$(DESIGN).power.toml

# The supply currents of a sign-off run against the technology LEF's limits. A copy of the run's VDD currents with
# one segment at 1 A must fail first.
SIGNOFF_RUN ?= $(BUILD)/signoff
CURRENT_DEF ?= $(RESULTS)/final.def
current-density: current-density-fault
	@mkdir -p $(REPORTS)
	python3 scripts/current_density.py --run $(SIGNOFF_RUN) --def $(CURRENT_DEF) \
	  --report $(REPORTS)/current_density.rpt

current-density-fault:
	@mkdir -p $(BUILD)/current_density_fault/ir $(REPORTS)
	awk -F, -v OFS=, 'NR == 2 { $$7 = "1.0" } 1' $(SIGNOFF_RUN)/ir/VDD.current.csv \
	  > $(BUILD)/current_density_fault/ir/VDD.current.csv
	cp $(SIGNOFF_RUN)/ir/VSS.current.csv $(BUILD)/current_density_fault/ir/VSS.current.csv
	@if python3 scripts/current_density.py --run $(BUILD)/current_density_fault --def $(CURRENT_DEF) \
	  --report $(REPORTS)/current_density.fault.rpt > /dev/null; then \
	  echo "current density: the check passed a segment at 1 A"; exit 1; fi
	@grep -q '^VDD .* OVER$$' $(REPORTS)/current_density.fault.rpt || \
	  { echo "current density: the raised segment failed for another reason"; tail -3 $(REPORTS)/current_density.fault.rpt; \
	  exit 1; }
	@echo "current density: caught the segment at 1 A"

# KIT ANTENNA DECK
# The kit's KLayout antenna deck on the final GDS, once with the kit's own rule values and once in a stricter form,
# whose values are those less the router's antenna margin (antenna_margin, 10%), made at run time beside a copy of
# the deck (scripts/antenna_deck.py). The copies stay in the build. Every item of either report is a violation. The
# two runs take about half an hour each on the 8-slot block at two threads, so make -j2 runs them side by side. A copy
# with every ratio cut to a two-hundred-thousandth must fail on the kit's inverter, whose input has no diode.
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_DRC_VALUES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
ANTENNA_DIR := $(BUILD)/antenna_deck
ANTENNA_MARGIN := $(shell sed -n 's/^set antenna_margin //p' flow/settings.tcl)
antenna_deck_run = (cd $(ANTENNA_DIR) && klayout -b -r $(1)/antenna.drc -rd input=$(abspath $(2)) -rd topcell=$(3) \
  -rd report=$(abspath $(ANTENNA_DIR))/$(1).lyrdb -rd log=$(abspath $(ANTENNA_DIR))/$(1).log -rd run_mode=deep \
  -rd threads=$(THREADS) -rd drc_json=$(KIT_DRC_VALUES) > $(1).out 2>&1) || { tail -5 $(ANTENNA_DIR)/$(1).out; exit 1; }

antenna-deck: antenna-deck-kit antenna-deck-strict antenna-deck-fault
	@mkdir -p $(REPORTS)
	python3 scripts/antenna_deck.py report --names "kit deck" "stricter deck" \
	  --reports $(ANTENNA_DIR)/kit.lyrdb $(ANTENNA_DIR)/strict.lyrdb --logs $(ANTENNA_DIR)/kit.log \
	  $(ANTENNA_DIR)/strict.log --output $(REPORTS)/antenna_deck.rpt

antenna-deck-kit: $(RESULTS)/final.gds
	rm -rf $(ANTENNA_DIR)/kit
	mkdir -p $(ANTENNA_DIR)/kit
	cp $(KIT_DRC_DECKS)/antenna.drc $(KIT_DRC_DECKS)/sg13g2_tech_default.json $(ANTENNA_DIR)/kit/
	$(call antenna_deck_run,kit,$<,$(DESIGN))

antenna-deck-strict: $(RESULTS)/final.gds scripts/antenna_deck.py flow/settings.tcl
	rm -rf $(ANTENNA_DIR)/strict
	mkdir -p $(ANTENNA_DIR)/strict
	cp $(KIT_DRC_DECKS)/antenna.drc $(ANTENNA_DIR)/strict/
	python3 scripts/antenna_deck.py strict $(KIT_DRC_DECKS)/sg13g2_tech_default.json \
	  $(ANTENNA_DIR)/strict/sg13g2_tech_default.json --margin $(ANTENNA_MARGIN)
	$(call antenna_deck_run,strict,$<,$(DESIGN))

antenna-deck-fault: scripts/antenna_deck.py
	rm -rf $(ANTENNA_DIR)/fault
	mkdir -p $(ANTENNA_DIR)/fault
	cp $(KIT_DRC_DECKS)/antenna.drc $(ANTENNA_DIR)/fault/
	python3 scripts/antenna_deck.py strict $(KIT_DRC_DECKS)/sg13g2_tech_default.json \
	  $(ANTENNA_DIR)/fault/sg13g2_tech_default.json --margin 99.9995
	$(call antenna_deck_run,fault,$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds,sg13g2_inv_1)
	@if python3 scripts/antenna_deck.py report --names fault --reports $(ANTENNA_DIR)/fault.lyrdb \
	  --logs $(ANTENNA_DIR)/fault.log --output $(ANTENNA_DIR)/fault.rpt > /dev/null; then \
	  echo "antenna deck: ratios of a two-hundred-thousandth passed the inverter"; exit 1; fi
	@grep -q '^FAIL fault: [1-9][0-9]* violations (.*Ant.b_Metal1 ' $(ANTENNA_DIR)/fault.rpt \
	  || { echo "antenna deck: the inverter failed for another reason"; cat $(ANTENNA_DIR)/fault.rpt; exit 1; }
	@echo "caught: $$(head -1 $(ANTENNA_DIR)/fault.rpt)"

# FIGURES OF THE INTEGRATION NOTES
# Leakage at the slow corner, the abstract's pins and straps, the registers behind clock gates, what the GDS draws
# on the top layers, and the current of each supply strap in the sign-off run's IR output.
integration: $(RESULTS)/13_finish.odb $(RESULTS)/final.v $(RESULTS)/final.gds $(RESULTS)/$(DESIGN).lef
	@mkdir -p $(REPORTS) $(LOGS)
	LEAKAGE_DATABASE=$< LEAKAGE_CORNER=slow LEAKAGE_REPORT=$(REPORTS)/leakage.slow.rpt \
	  $(call run_stage,scripts/leakage.tcl,$(LOGS)/leakage_slow.log) || { tail -5 $(LOGS)/leakage_slow.log; exit 1; }
	python3 scripts/abstract_pins.py $(RESULTS)/$(DESIGN).lef > $(REPORTS)/abstract_pins.rpt
	python3 scripts/clock_gates.py $(RESULTS)/final.v > $(REPORTS)/clock_gates.rpt
	$(PYTHON) scripts/top_layers.py $(RESULTS)/final.gds > $(REPORTS)/top_layers.rpt
	python3 scripts/supply_current.py --lef $(RESULTS)/$(DESIGN).lef --ir $(SIGNOFF_RUN)/ir > $(REPORTS)/supply_current.rpt

# POWER BREAKDOWN
# Where the workload power of a sign-off run goes. The clock networks are traced in the final database and joined with
# the run's power table, its activity and its figures, for example POWER_RUN=build/so-power. The database and the run
# are read where they lie and never remade from here. A report is removed ahead of its run and kept when the check
# fails.
# The SRAM access power that the run added (POWER_ADDED, empty for a run made without it) goes onto the macros.
POWER_RUN ?= $(BUILD)/signoff
POWER_DATABASE ?= $(RESULTS)/13_finish.odb
POWER_TREE := $(REPORTS)/power_tree.rpt
POWER_FAULT_DIR := $(REPORTS)/power_breakdown_fault
POWER_ADDED ?= signoff/$(DESIGN).sram.toml
.PRECIOUS: $(REPORTS)/power_breakdown.rpt
power_breakdown = python3 scripts/power_breakdown.py --tree $(POWER_TREE) --figures $(POWER_RUN)/report.json \
  --instances $(1) --activity $(2) --output $(3) $(if $(POWER_ADDED),--added $(POWER_ADDED))

power-breakdown: $(REPORTS)/power_breakdown.rpt

$(POWER_TREE): scripts/power_tree.tcl FORCE
	@mkdir -p $(@D) $(LOGS)
	@rm -f $@
	POWER_DATABASE=$(POWER_DATABASE) POWER_TREE=$@ $(call run_stage,scripts/power_tree.tcl,$(LOGS)/power_tree.log) \
	  || { tail -5 $(LOGS)/power_tree.log; exit 1; }

$(REPORTS)/power_breakdown.rpt: $(POWER_TREE) scripts/power_breakdown.py FORCE
	@rm -f $@
	$(call power_breakdown,$(POWER_RUN)/power/instances.tsv,$(POWER_RUN)/activity/activity.tcl,$@)

# Two bad copies, each of which must fail for its own reason: the power table with its last row cut short, and the
# activity without the enable of the first gate in the tree's table.
power_fault_pin = $(shell awk -F'\t' '/^section gates$$/ { getline; getline; print $$1 "." $$5; exit }' $(POWER_TREE))

power-breakdown-fault: $(POWER_TREE)
	@test -n '$(power_fault_pin)' || { echo "power breakdown: $(POWER_TREE) lists no gate"; exit 1; }
	@rm -rf $(POWER_FAULT_DIR)
	@mkdir -p $(POWER_FAULT_DIR)
	sed '$$s/\t[^\t]*\t[^\t]*$$//' $(POWER_RUN)/power/instances.tsv > $(POWER_FAULT_DIR)/cut_row.tsv
	grep -vF 'activity($(subst ],\],$(subst [,\[,$(power_fault_pin))))"' $(POWER_RUN)/activity/activity.tcl \
	  > $(POWER_FAULT_DIR)/no_enable.tcl
	@if $(call power_breakdown,$(POWER_FAULT_DIR)/cut_row.tsv,$(POWER_RUN)/activity/activity.tcl,\
	  $(POWER_FAULT_DIR)/cut_row.rpt) > $(POWER_FAULT_DIR)/cut_row.log; then \
	  echo "power breakdown: passed a power table with a row cut short"; exit 1; fi
	@grep -q '^FAIL power breakdown: .*cut_row.tsv line [0-9]*: cannot read' $(POWER_FAULT_DIR)/cut_row.log || \
	  { echo "power breakdown: the cut row failed for another reason"; cat $(POWER_FAULT_DIR)/cut_row.log; exit 1; }
	@echo "caught: $$(cat $(POWER_FAULT_DIR)/cut_row.log)"
	@if $(call power_breakdown,$(POWER_RUN)/power/instances.tsv,$(POWER_FAULT_DIR)/no_enable.tcl,\
	  $(POWER_FAULT_DIR)/no_enable.rpt) > $(POWER_FAULT_DIR)/no_enable.log; then \
	  echo "power breakdown: passed an activity without the enable $(power_fault_pin)"; exit 1; fi
	@grep -qF 'FAIL power breakdown: no activity for $(power_fault_pin)' $(POWER_FAULT_DIR)/no_enable.log || \
	  { echo "power breakdown: the missing enable failed for another reason"; cat $(POWER_FAULT_DIR)/no_enable.log; \
	  exit 1; }
	@echo "caught: $$(cat $(POWER_FAULT_DIR)/no_enable.log)"

# CHIP GRID TRIAL
# A top that holds the block alone builds the chip's assumed TopMetal2 grid over it, and every TopMetal1 pin strap
# must take a TopVia2 from each TopMetal2 strap of its net, although the abstract obstructs TopMetal1. A copy of the
# abstract whose VDD straps lie on Metal5 must fail first.
TRIAL_DIR := $(REPORTS)/chip_grid_trial

chip-grid-trial: $(RESULTS)/$(DESIGN).lef scripts/chip_grid_trial.tcl chip-grid-trial-fault
	@mkdir -p $(TRIAL_DIR) $(LOGS)
	TRIAL_LEF=$< TRIAL_REPORT=$(TRIAL_DIR)/trial.rpt \
	  $(call run_stage,scripts/chip_grid_trial.tcl,$(LOGS)/chip_grid_trial.log) || { cat $(TRIAL_DIR)/trial.rpt; exit 1; }
	@cat $(TRIAL_DIR)/trial.rpt

chip-grid-trial-fault: $(RESULTS)/$(DESIGN).lef scripts/chip_grid_trial.tcl
	@mkdir -p $(TRIAL_DIR)/fault $(LOGS)
	perl -pe '$$pin = 1 if /^  PIN VDD$$/; $$pin = 0 if /^  END VDD$$/; s/LAYER TopMetal1 ;/LAYER Metal5 ;/ if $$pin' \
	  $< > $(TRIAL_DIR)/fault/moved_supply.lef
	@if TRIAL_LEF=$(TRIAL_DIR)/fault/moved_supply.lef TRIAL_REPORT=$(TRIAL_DIR)/fault/trial.rpt \
	  $(call run_stage,scripts/chip_grid_trial.tcl,$(LOGS)/chip_grid_trial_fault.log); then \
	  echo "chip grid trial: the check passed VDD straps on Metal5"; exit 1; fi
	@grep -q '^FAIL chip grid trial: the grid could not be built (PDN-0006)' $(TRIAL_DIR)/fault/trial.rpt && \
	  grep -q 'VDD on Metal5 is blocked' $(LOGS)/chip_grid_trial_fault.log || { echo "chip grid trial: the moved straps failed for another reason"; \
	  tail -3 $(TRIAL_DIR)/fault/trial.rpt; exit 1; }
	@echo "chip grid trial: caught the VDD straps on Metal5"

# RESET COMMIT SWEEP
# A report committed t ns before a core reset, for t from 30 to 70 ns and every phase of link_clk against the commit
# in 0.5 ns steps, on the FIFO's RTL. The bench fails unless every report is lost below 40 ns and sent from 60 ns, and
# unless both bounds are reached.
RESET_SWEEP_DIR := $(BUILD)/reset_sweep

reset-sweep: reset-sweep-fault
	@mkdir -p $(RESET_SWEEP_DIR)
	python3 tests/unit/run.py reset_commit_tb > $(RESET_SWEEP_DIR)/sweep.log || { cat $(RESET_SWEEP_DIR)/sweep.log; exit 1; }
	@grep -E '^  (largest|PASS)' $(RESET_SWEEP_DIR)/sweep.log

# The bound that the interface specification gave before, every report committed less than 60 ns before the reset
# lost, must fail on the reports that the design still sends.
reset-sweep-fault:
	@mkdir -p $(RESET_SWEEP_DIR)
	@if python3 tests/unit/run.py reset_commit_tb +lost_below_ns=60 > $(RESET_SWEEP_DIR)/fault.log; then \
	  echo "reset sweep: passed a bound of 60 ns below which every report is lost"; exit 1; fi
	@grep -qE '^  ERROR sent at [0-9.]+ ns, phase [0-9.]+ ns, below the bound of 60.00 ns' $(RESET_SWEEP_DIR)/fault.log \
	  && ! grep '^  ERROR' $(RESET_SWEEP_DIR)/fault.log | grep -qv 'below the bound of 60.00 ns' \
	  && grep -q '^FAIL reset_commit_tb' $(RESET_SWEEP_DIR)/fault.log \
	  || { tail -5 $(RESET_SWEEP_DIR)/fault.log; echo "reset sweep: the bound of 60 ns failed for another reason"; exit 1; }
	@echo "caught: $$(grep -m1 'ERROR sent at' $(RESET_SWEEP_DIR)/fault.log | sed 's/^ *//')"

# SIGN-OFF BEFORE ROUTING
early: $(RESULTS)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/placed.def

# SIGN-OFF
# A clean build to GDS and the views, the whole sign-off run, then the project's own checks: the scan flush and the
# four-state reset run on the final netlist, the layout check, the clock skew, the check of the hand-off views, the
# current density of the IR run, the figures of the known risks and of the integration notes, and the bad inputs of
# the metal-only change checks on the final layout. Every part runs, and the target fails if any of them failed.
# SIGNOFF_ARGS=--record renews the configuration's rows of runs/signoff.csv.
SIGNOFF_CONFIG := signoff/$(if $(ECO),$(ECO),$(DESIGN)).toml
SIGNOFF_VARS := -D build=$(BUILD) $(if $(ECO),-D base=$(BASE_BUILD))

signoff:
	rm -rf $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level))
	$(MAKE) -j2 $(foreach level,$(LEVELS),views-$(level))
	status=0; \
	for level in $(LEVELS); do $(MAKE) DESIGN=$$level signoff-checks || status=1; done; \
	$(MAKE) base-check || status=1; \
	exit $$status

# Both layouts are built side by side, the 8-slot block at the thread count that its base was recorded at and the
# derivative on the cores left.
views-syenite_brx: THREADS := 8
views-syenite_brx16: THREADS := 7
views-%:
	$(MAKE) DESIGN=$* THREADS=$(THREADS) synth views

signoff-checks:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(THREADS) --out $(BUILD)/signoff $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k scan-flush four-state NETLIST=$(RESULTS)/final.v || status=1; \
	$(MAKE) -k check-layout clock-skew check-views current-density risks integration chip-grid-trial eco-check-fault \
	  eco-layout-fault spef-connected || status=1; \
	exit $$status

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
# The model's own tests, the unit tests and the project's top-level runs, which both levels share, run with the 8-slot
# block's, and each level runs the sign-off groups that need only the sources. The top-level runner must first fail on
# a missing case and a wrong expected stream. A change runs the tests on its patched copy, with its own configuration.
ifeq ($(ECO),)
test: $(if $(filter syenite_brx,$(DESIGN)),shared-tests)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff-function

shared-tests: reset-sweep-fault
	python3 -m pytest -q -p no:cacheprovider tests/model
	python3 tests/unit/run.py
	python3 tests/top/run.py --fault
	python3 tests/top/run.py
else
ECO_GROUPS ?= lock,design,bench,coverage,mutants
test: $(DESIGN_JSON)
	cd $(ECO_COPY) && python3 -m pytest -q -p no:cacheprovider tests/model
	cd $(ECO_COPY) && python3 tests/unit/run.py $(ECO_UNIT_BENCHES)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --only $(ECO_GROUPS) -j $(THREADS) --out $(BUILD)/signoff-function
endif

# CONTINUOUS INTEGRATION
# Everything that a landing must pass, for both levels side by side: the tests, and the layout through placement with
# the floorplan and scan check, the equivalence of the placed netlist with the RTL, the early sign-off run on the
# placed design, and the scan flush and four-state reset simulations of the placed netlist. The four parts run at
# once, so each takes a share of the cores. A change by metal alone runs its tests on the patched copy, the patch
# check and its routed layout with the layout check, and the bad inputs of both.
ifeq ($(ECO),)
ci:
	$(MAKE) -j4 $(foreach level,$(LEVELS),ci-function-$(level) ci-layout-$(level))

ci-function-%:
	$(MAKE) DESIGN=$* THREADS=4 test

ci-layout-%:
	$(MAKE) DESIGN=$* THREADS=3 SIM_THREADS=3 check-floorplan equivalence early scan-flush four-state
else
ci: test eco-check-fault check-layout eco-layout-fault
endif

clean:
	rm -rf $(BUILD)

include tools/sim.mk

# POWER ESTIMATE
# The workload's activity from the RTL bench on a stage's layout, at the typical corner: by default the clock tree
# stage with the placement's wire estimate, and the final layout with its typical SPEF. OpenROAD reads the stage as
# DEF and prices it, because the sign-off's power group uses OpenROAD's power engine, and the place-and-route tool's
# own engine gives a flop's clock pin half that energy (run record Power estimate at the clock tree). The estimate
# takes one to three minutes, so one that runs for fifteen has hung. It follows the simulation's include, whose SAIF
# it reads.
STAGE ?= 8_cts
POWER_DIR := $(BUILD)/power_estimate
POWER_TIMEOUT := 900
power_parasitics = $(if $(filter 13_finish,$(1)),$(RESULTS)/final.typ.spef,placement)

# $(1) DEF, $(2) parasitics, $(3) SAIF, $(4) path of the report and table without their suffix.
define power_estimate
POWER_DATABASE=$(1) POWER_PARASITICS=$(2) POWER_ACTIVITY=$(3) POWER_SCOPE=$(subst .,/,$(ACTIVITY_SCOPE)) \
  POWER_REPORT=$(4).rpt POWER_TABLE=$(4).tsv timeout $(POWER_TIMEOUT) \
  openroad -exit -no_init -threads $(THREADS) scripts/power_estimate.tcl > $(LOGS)/$(notdir $(4)).log 2>&1
endef

power-estimate: $(REPORTS)/power_estimate.$(STAGE).rpt

$(POWER_DIR)/%.def: $(RESULTS)/%.odb scripts/stage_def.tcl
	@mkdir -p $(@D) $(LOGS)
	STAGE_DATABASE=$< STAGE_DEF=$@ $(call run_stage,scripts/stage_def.tcl,$(LOGS)/stage_def_$*.log) \
	  || { tail -5 $(LOGS)/stage_def_$*.log; exit 1; }

$(REPORTS)/power_estimate.13_finish.rpt: $(RESULTS)/final.typ.spef

$(REPORTS)/power_estimate.%.rpt: $(POWER_DIR)/%.def $(ACTIVITY_SAIF) scripts/power_estimate.tcl $(FLOW_COMMON)
	@mkdir -p $(@D) $(LOGS)
	@rm -f $@
	$(call power_estimate,$<,$(call power_parasitics,$*),$(ACTIVITY_SAIF),$(basename $@)) \
	  || { tail -5 $(LOGS)/$(notdir $(basename $@)).log; grep -s '^FAIL' $@; exit 1; }
	@sed -n '/^PARTS$$/,/^internal/p' $@
	@tail -1 $@

# Two bad copies of the workload's SAIF, each of which must fail for its own fault alone: one without the bits of
# the transform's power queue, which leaves more than 1% of the registers unmapped, and one whose duration is
# doubled, as if the clocks had run at half their rate. The workload run's own verdict is tried first.
POWER_FAULT_DIR := $(POWER_DIR)/fault
POWER_FAULT_SIGNAL := queue_power
UNMAPPED_FAULT := $(POWER_FAULT_DIR)/power_estimate_fault_unmapped
SLOW_FAULT := $(POWER_FAULT_DIR)/power_estimate_fault_slow

power-estimate-fault: $(POWER_DIR)/$(STAGE).def $(ACTIVITY_SAIF) scripts/power_estimate.tcl workload-activity-fault
	@rm -rf $(POWER_FAULT_DIR)
	@mkdir -p $(POWER_FAULT_DIR) $(LOGS)
	grep -v '^ *($(POWER_FAULT_SIGNAL)\[' $(ACTIVITY_SAIF) > $(UNMAPPED_FAULT).saif
	perl -pe 's/^\(DURATION (\d+)\)/"(DURATION " . 2 * $$1 . ")"/e' $(ACTIVITY_SAIF) > $(SLOW_FAULT).saif
	@if $(call power_estimate,$<,$(call power_parasitics,$(STAGE)),$(UNMAPPED_FAULT).saif,$(UNMAPPED_FAULT)); then \
	  echo "power estimate: a SAIF without $(POWER_FAULT_SIGNAL) passed"; exit 1; fi
	@removed=$$(grep -c '^ *($(POWER_FAULT_SIGNAL)\[' $(ACTIVITY_SAIF)); \
	grep -q "^FAIL $$removed of [0-9]* registers .* have no bit in the workload activity" $(UNMAPPED_FAULT).rpt \
	  && test "$$(grep -c '^FAIL' $(UNMAPPED_FAULT).rpt)" = 2 \
	  && ! sed -n '/^UNMAPPED REGISTERS$$/,/^$$/p' $(UNMAPPED_FAULT).rpt \
	    | grep -v '^UNMAPPED\|^$$\|\.$(POWER_FAULT_SIGNAL)\[' | grep -q . \
	  || { echo "power estimate: the SAIF without $(POWER_FAULT_SIGNAL) failed for another reason"; \
	    grep '^FAIL' $(UNMAPPED_FAULT).rpt; exit 1; }
	@echo "caught: $$(grep -m1 '^FAIL' $(UNMAPPED_FAULT).rpt)"
	@if $(call power_estimate,$<,$(call power_parasitics,$(STAGE)),$(SLOW_FAULT).saif,$(SLOW_FAULT)); then \
	  echo "power estimate: a SAIF of clocks at half their rate passed"; exit 1; fi
	@grep -q '^FAIL clock port core_clk ran at [0-9.]* ns in the workload' $(SLOW_FAULT).rpt \
	  && ! grep '^FAIL' $(SLOW_FAULT).rpt | grep -v 'ran at .* in the workload\|^FAIL power estimate' | grep -q . \
	  || { echo "power estimate: the slow SAIF failed for another reason"; grep '^FAIL' $(SLOW_FAULT).rpt; exit 1; }
	@echo "caught: $$(grep -m1 '^FAIL' $(SLOW_FAULT).rpt)"

# SRAM ACCESS POWER
# The power engine weighs an SRAM's clock energy by the product of its enable pins' duties, so a read or write counts
# far less often than the memory makes it. The reads and writes of each macro are counted in the workload run and
# priced at the typical Liberty energies, and what the engine gave the clock pins in the sign-off run POWER_RUN is
# taken off. The rest goes to signoff/$(DESIGN).sram.toml as the macros' added power. POWER_RUN_NAME names that run
# in the file (run record SRAM access power).
SRAM_INSTANCES := $(addprefix $(INSTANCE_PREFIX),u_fft.u_mem0.u_macro u_fft.u_mem1.u_macro u_hitmap.u_mem.u_macro \
  g_set[0].u_state_mem.u_macro g_set[0].u_bits_mem.u_macro g_set[0].u_doppler_mem.u_macro)
LIBERTY_TYP_SRAM := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_RUN_NAME ?= $(POWER_RUN)
SRAM_COUNTS := $(ACCESS_DIR)/counts.tsv
SRAM_FAULT_DIR := $(ACCESS_DIR)/fault
SRAM_FAULT_INSTANCE := $(INSTANCE_PREFIX)u_fft.u_mem1.u_macro
SRAM_FAULT_PIN := $(INSTANCE_PREFIX)u_fft.u_mem0.u_macro.A_REN

# $(1) counts, $(2) activity, $(3) TOML, $(4) report.
sram_price = python3 scripts/sram_access.py price --counts $(1) --instances $(POWER_RUN)/power/instances.tsv \
  --activity $(2) --figures $(POWER_RUN)/report.json --run-name '$(POWER_RUN_NAME)' \
  $(foreach lib,$(LIBERTY_TYP_SRAM),--liberty $(lib)) --output $(3) --report $(4)

$(SRAM_COUNTS): $(ACCESS_VCD) scripts/sram_access.py
	python3 scripts/sram_access.py count --vcd $< --scope $(ACTIVITY_SCOPE) --output $@ $(SRAM_INSTANCES)

sram-power: $(SRAM_COUNTS) sram-power-fault
	@mkdir -p $(REPORTS)
	$(call sram_price,$(SRAM_COUNTS),$(POWER_RUN)/activity/activity.tcl,signoff/$(DESIGN).sram.toml,\
	  $(REPORTS)/sram_power.rpt)

# Two bad inputs, each of which must fail for its own reason: the counts without one memory, and the sign-off
# activity without one memory's read enable.
sram-power-fault: $(SRAM_COUNTS)
	@rm -rf $(SRAM_FAULT_DIR)
	@mkdir -p $(SRAM_FAULT_DIR)
	grep -vF '$(SRAM_FAULT_INSTANCE)' $(SRAM_COUNTS) > $(SRAM_FAULT_DIR)/missing_memory.tsv
	grep -vF 'activity($(subst ],\],$(subst [,\[,$(SRAM_FAULT_PIN))))"' $(POWER_RUN)/activity/activity.tcl \
	  > $(SRAM_FAULT_DIR)/no_read_enable.tcl
	@if $(call sram_price,$(SRAM_FAULT_DIR)/missing_memory.tsv,$(POWER_RUN)/activity/activity.tcl,\
	  $(SRAM_FAULT_DIR)/missing_memory.toml,$(SRAM_FAULT_DIR)/missing_memory.rpt) > $(SRAM_FAULT_DIR)/missing_memory.log; \
	  then echo "sram power: passed counts without $(SRAM_FAULT_INSTANCE)"; exit 1; fi
	@grep -qF 'FAIL sram access power: $(SRAM_FAULT_DIR)/missing_memory.tsv: no accesses counted for $(SRAM_FAULT_INSTANCE) port A' \
	  $(SRAM_FAULT_DIR)/missing_memory.log || { echo "sram power: the missing memory failed for another reason"; \
	  cat $(SRAM_FAULT_DIR)/missing_memory.log; exit 1; }
	@echo "caught: $$(cat $(SRAM_FAULT_DIR)/missing_memory.log)"
	@if $(call sram_price,$(SRAM_COUNTS),$(SRAM_FAULT_DIR)/no_read_enable.tcl,$(SRAM_FAULT_DIR)/no_read_enable.toml,\
	  $(SRAM_FAULT_DIR)/no_read_enable.rpt) > $(SRAM_FAULT_DIR)/no_read_enable.log; \
	  then echo "sram power: passed an activity without $(SRAM_FAULT_PIN)"; exit 1; fi
	@grep -qF 'FAIL sram access power: no activity for $(SRAM_FAULT_PIN)' $(SRAM_FAULT_DIR)/no_read_enable.log \
	  || { echo "sram power: the missing read enable failed for another reason"; \
	  cat $(SRAM_FAULT_DIR)/no_read_enable.log; exit 1; }
	@echo "caught: $$(cat $(SRAM_FAULT_DIR)/no_read_enable.log)"

# ALL-SLOTS POWER
# The sign-off power group on the layout in BUILD with the case all_slots in place of the workload, so that all eight
# slots track beside the strong carrier. The case and its SRAM access power reach the run through the configuration's
# [vars], and its own files and figures stay as they are. A first run without access power gives the case's activity
# and what the engine gave the macros' clock pins, the case's reads and writes are priced against it into a build
# file, and a second run adds that file. Each run takes about five minutes. The case's trace and the pricing run in a
# make of their own, because the trace's folder follows ACTIVITY_CASE.
CASE_POWER := $(BUILD)/power-$(subst _,-,$(ACTIVITY_CASE))
CASE_ENGINE_RUN := $(CASE_POWER)-engine
CASE_NO_ACCESS := $(ACCESS_DIR)/no_access.toml
CASE_ACCESS := $(ACCESS_DIR)/$(ACTIVITY_CASE).sram.toml

# $(1) access file, $(2) run folder.
case_power_run = signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -D workload=+test=$(ACTIVITY_CASE) \
  -D sram_access=$(1) --only power -j $(THREADS) --out $(2)

power-all-slots:
	$(MAKE) --no-print-directory ACTIVITY_CASE=all_slots case-power

case-power: POWER_RUN = $(CASE_ENGINE_RUN)
case-power: $(SRAM_COUNTS) scripts/sram_access.py scripts/power_figures.py
	@test -n '$(filter-out workload,$(ACTIVITY_CASE))' || { echo "case power: ACTIVITY_CASE must name another case"; exit 1; }
	: > $(CASE_NO_ACCESS)
	$(call case_power_run,$(CASE_NO_ACCESS),$(CASE_ENGINE_RUN))
	python3 scripts/power_figures.py $(CASE_ENGINE_RUN)/report.json --label '$(ACTIVITY_CASE) without access power'
	$(call sram_price,$(SRAM_COUNTS),$(CASE_ENGINE_RUN)/activity/activity.tcl,$(CASE_ACCESS),$(ACCESS_DIR)/sram_power.rpt)
	$(call case_power_run,$(CASE_ACCESS),$(CASE_POWER))
	python3 scripts/power_figures.py $(CASE_POWER)/report.json --label '$(ACTIVITY_CASE)'
