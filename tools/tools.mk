# TOOLS
comma := ,
empty :=
space := $(empty) $(empty)
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
LAYOUT_HOOKS := tools/layout.tcl
# The metal ECO's wiring check, kept apart so that the release stages keep their stamps
ECO_LAYOUT_HOOKS := tools/eco_layout.tcl

# SYNTHESIS
# $(call synthesize,TOP,SDC,MACRO_LIBS,BLACKBOXES) writes $@ and its stages beside it.
define synthesize
	@mkdir -p $(@D)
	rm -rf $(@D)/1_synth.stages
	SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_MACRO_LIBS="$(3)" SYNTH_BLACKBOXES="$(4)" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(CELL_LIB_SLOW)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUT=$@ SYNTH_STAGES=$(@D)/1_synth.stages THREADS=$(THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(@D)/1_synth.log 2>&1 || { tail -30 $(@D)/1_synth.log; exit 1; }
	@grep -E '^synth_|FLOW-040' $(@D)/1_synth.log
endef

# LAYOUT
# $(call layout,SCRIPT,SETTINGS[,LOG]) runs one stage of the layout flow with its settings in the
# environment, and the tool's own steps from layout.tcl.
define layout
	@mkdir -p $(@D)
	$(2) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(or $(3),$(basename $@)).log $(1) \
	    > /dev/null 2>&1 || { tail -30 $(or $(3),$(basename $@)).log; exit 1; }
endef

# STAGE SUMMARIES
# The router's own summary lines that the build shows after a stage: clock tree latency
# and skew, global route overflow, and the wiring check after detailed routing.
PNR_CLOCK_TREE_LINES := CTS-0901
PNR_GLOBAL_ROUTE_LINES := GRT-90[01][0-9]
PNR_DETAIL_ROUTE_LINES := DRT-9910\|DRT-9905

# EQUIVALENCE
# $(call equivalence,TOP,FOLDER,CLOCKS,CONSTANTS,RESET,REMOVED_PORTS,MACRO_LIBS[,BLOCKS]) proves
# FOLDER/in/net.v, which the flow writes without the removed ports, against the RTL, with hardened
# blocks compared at their pins. The checker refuses paths through links and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level below. An ECO's netlist
# is proved against its patched RTL (EQ_RTL_FILES) with the hints of its own synthesis
# (EQ_STAGES_tga_top).
EQ_RTL_FILES ?=
define equivalence
	$(SYNTH) ref --top $(1) $(foreach lib,$(CELL_LIB_SLOW) $(7),--lib $(lib)) \
	    $(foreach port,$(6),--remove-port $(port)) $(foreach block,$(8),--blackbox $(block)) -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(or $(EQ_RTL_FILES),$(RTL_FILES)) \
	    > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	rm -rf $(2)/in/stages && cp -r $(or $(EQ_STAGES_$(1)),$(BUILD)/$(1)/1_synth.stages) $(2)/in/stages
	printf '%s\n' \
	    "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIB_SLOW) $(7),'$(lib)'))]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(3),'$(clock)'))]" \
	    "constants: {$(4)}" "reset: {$(5)}" "reset_cycles: 4" "control_rule: $(EQ_CONTROL_RULE)" "hints: ['in/stages']" "budget_wall_s: $(EQ_BUDGET_S)" \
	    "threads: $(THREADS)" "report_json: report.json" "log_file: eqcheck.log" > $(2)/job.yaml
	cd $(realpath $(2)) && $(EQCHECK) --config job.yaml
endef

# UNIT EQUIVALENCE
# $(call equivalence_unit,MODULE,FOLDER,GOLDEN_FILES,CANDIDATE_FILES,CLOCKS,CONSTANTS,RESET,MACRO_LIBS)
# synthesizes MODULE of CANDIDATE_FILES into FOLDER/in/net.v and proves it against MODULE of
# GOLDEN_FILES, for the units of a level whose whole netlist is out of the checker's reach.
# The folder is made first, since the checker runs in its resolved path.
define equivalence_unit
	@rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(CELL_LIB_SLOW) $(8),--lib $(lib)) -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(3) \
	    > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$(SYNTH) --top $(1) $(foreach lib,$(CELL_LIB_SLOW) $(8),--lib $(lib)) --lef $(TECH_LEF) --lef $(CELL_LEF) \
	    $(foreach cell,$(SYNTH_DONT_USE),--dont-use '$(cell)') --same-polarity --threads $(THREADS) --stages $(2)/in/stages \
	    -o $(2)/in/net.v $(4) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	printf '%s\n' \
	    "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIB_SLOW) $(8),'$(lib)'))]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(5),'$(clock)'))]" \
	    "constants: {$(6)}" "reset: {$(7)}" "reset_cycles: 4" "control_rule: $(EQ_CONTROL_RULE)" "hints: ['in/stages']" "budget_wall_s: $(EQ_BUDGET_S)" \
	    "threads: $(THREADS)" "report_json: report.json" "log_file: eqcheck.log" > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQCHECK) --config job.yaml
endef

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED)
define simulate
	$(SIM) sim -f $(1) --top $(2) --seed $(3)
endef

# RANDOM START
# The testbench from random two-state start states of the design, seed appended by the caller.
SIM_RANDOM := $(SIM) sim --timescale 1ns/1ps -nospecify --two-state-module tga_top --two-state=random:

# PRESENCE
# Fails when one of the installed tools that the build calls is missing.
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; done
