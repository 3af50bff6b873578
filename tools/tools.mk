# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1)
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl

# Reference for the equivalence check: the RTL as word-level cells, without the scan outputs that the layout adds. A
# top without the LANES parameter gets none.
run_reference = $(SYNTH_TOOL) ref --top $(DESIGN) $(if $(LANES),-G LANES=$(LANES)) \
  $(foreach lib,$(LIBERTY_SLOW),--lib $(lib)) --remove-port scan_out --threads $(THREADS) \
  --findings $(1).findings -o $(1) $(RTL_FILES)

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>&1 | head -1)
run_stage = $(PNR_TOOL) -exit -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>&1 | head -1)
run_equivalence = (cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1)

# An x that the reference leaves free may take any value in the netlist.
golden_x = $(if $(shell grep -sE '^(x|undriven|full_case|parallel_case) ' $(1)/in/reference.v.findings),dont_care,free)

# Job for the placed netlist against the RTL. Inputs lie one folder below the job, in the real path, as the tool
# requires. Scan shift is held off, and with two clocks the glitch rule is off.
define equivalence_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY_SLOW),'$(lib)'))]
mode: replace
golden_x: $(call golden_x,$(1))
coarse_cells: true
clock: ['core_clk', 'link_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equivalence.log'
endef

TOOL_VERSIONS := $(SYNTH_VERSION) / $(PNR_VERSION) / $(EQUIV_VERSION)

# LAYOUT HOOKS
# Options that only this place-and-route tool has, which the flow's stages add to their commands.
export FLOW_HOOKS := tools/flow_hooks.tcl
