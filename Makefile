KIT ?= ihp
THREADS ?= 8
BUILD ?= build
EQ_BUDGET_S ?= 1200
EQ_CONTROL_RULE ?= on
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME BUILD

all: place

include tools/tools.mk


.PHONY: handoff
.PHONY: all synth floorplan place views port-synth port-floorplan port-place top-synth top-floorplan top-place \
    port-route port-gds top-route top-gds route gds signoff \
    pictures sky130 ci-flow ci-checks ci-checks-fails equivalence-check early check-floorplan check-floorplan-fails clean FORCE
.DELETE_ON_ERROR:
.SECONDEXPANSION:


# GRADE
# GRADE selects the speed grade as KIT selects the kit. The release builds are the 133 MHz
# grade. GRADE=150 builds release 1.1 at 150 MHz from a patched copy of the tree in its own
# build folder (grade.mk), and SOURCE then names that copy.
GRADE ?= 133
SOURCE ?=

# The grade reads the memories' Liberty from the PDK (GRADE_MEMORY_VIEWS=kit) and repairs
# the top's setup on extracted wires to a margin of GRADE_ROUTE_REPAIR_MARGIN ns. These are
# release 1.2.1's settings. Release 1.2 was built with the flow platform's memory views and
# the release margin: make GRADE_MEMORY_VIEWS=platform GRADE_ROUTE_REPAIR_MARGIN=0.05
# grade-gds. Both are stamped into synthesis, so a change redoes the whole grade build, and
# the release builds never see them.
# Their defaults come before unexport, which defines them empty.
ifneq ($(GRADE),133)
GRADE_MEMORY_VIEWS ?= kit
GRADE_ROUTE_REPAIR_MARGIN ?= 0.30
endif
unexport GRADE_MEMORY_VIEWS GRADE_ROUTE_REPAIR_MARGIN
ifneq ($(GRADE),133)
GRADE_OPTIONS := $(if $(GRADE_MEMORY_VIEWS),GRADE_MEMORY_VIEWS=$(GRADE_MEMORY_VIEWS)) \
    $(if $(GRADE_ROUTE_REPAIR_MARGIN),GRADE_ROUTE_REPAIR_MARGIN=$(GRADE_ROUTE_REPAIR_MARGIN))
endif

# RTL
# The shared list comes first, then the kit's own wrappers.
RTL_FILES := $(addprefix $(SOURCE),$(shell cat rtl/files.f rtl/kit/$(KIT)/files.f 2>/dev/null))
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/tga_pkg.sv $(filter-out rtl/tga_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/kit/$(KIT)/*.sv)
endif

# KIT
# The flow's platform copy of a view is taken where one exists, as sign-off does.
IHP_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ifeq ($(KIT),ihp)
TECH_LEF := $(IHP_PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
memory_lib = $(firstword $(if $(filter GRADE_MEMORY_VIEWS=kit,$(GRADE_OPTIONS)),,$(wildcard $(IHP_PLATFORM)/lib/$(1)_slow_1p08V_125C.lib)) \
    $(IHP_REFS)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib)
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_antennanp
else
SKY130_HD := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
TECH_LEF := $(SKY130_HD)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(SKY130_HD)/lef/sky130_fd_sc_hd.lef
CELL_LIB_SLOW := $(SKY130_HD)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
memory_lib = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(1)_TT_1p8V_25C.lib
SYNTH_DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dl* sky130_fd_sc_hd__dlclkp*
endif

# LEVELS
PORT_MEMORIES := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
PORT := $(BUILD)/tga_port
TOP ?= $(BUILD)/tga_top
# The last routed stage of a level, and the top's routed database; an ECO build names its own.
ROUTED ?= 11_detail_route
TOP_DB ?= $(TOP)/$(ROUTED).odb
FLOW_COMMON := $(LAYOUT_HOOKS) flow/libs.tcl flow/lefs.tcl flow/open.tcl flow/settings.tcl flow/tracks.tcl flow/memories.tcl flow/scan_cells.tcl

# STAMPS
# A stage is redone when the content of its inputs or settings changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# The stage that repair starts from.
PLACED_STAGE := $(if $(filter 1,$(SPARES)),5_spares,5_global_place)

# LEVEL RULES
# $(1) level, $(2) memories, $(3) blocks
define level_rules
$(BUILD)/$(1)/env = LEVEL=$(1) MEMORIES="$(2)" BLOCKS="$(3)" SDC=$(SOURCE)constraints/$(1).func.sdc GRADE=$(GRADE) $(strip $(GRADE_OPTIONS))

$(BUILD)/$(1)/1_synth.inputs: $(RTL_FILES) $(SYNTH_SCRIPT) $(SOURCE)constraints/$(1).func.sdc FORCE
	$$(call stamp,$(KIT) $(SYNTH_DONT_USE) $(2) $(3)$(if $(strip $(GRADE_OPTIONS)), $(strip $(GRADE_OPTIONS))))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.inputs
	$$(call synthesize,$(1),$(SOURCE)constraints/$(1).func.sdc,$(foreach memory,$(2),$(call memory_lib,$(memory))),$(3))

$(BUILD)/$(1)/2_floorplan.inputs: flow/$(1)/floorplan.tcl flow/$(1)/config.tcl $(wildcard flow/$(1)/grade$(GRADE).tcl) $(FLOW_COMMON) $(SOURCE)constraints/$(1).func.sdc FORCE
	$$(call stamp,$(2) $(3))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/2_floorplan.inputs $(foreach block,$(3),$(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_slow.lib)
	$$(call layout,flow/$(1)/floorplan.tcl,$$($(BUILD)/$(1)/env) NETLIST=$$< OUT_DB=$$@)
	@grep -h '^outline:' $(BUILD)/$(1)/2_floorplan.log

$(BUILD)/$(1)/3_scan.inputs: flow/scan_swap.tcl flow/$(1)/config.tcl $(wildcard flow/$(1)/grade$(GRADE).tcl) $(FLOW_COMMON) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/3_scan.inputs
	$$(call layout,flow/scan_swap.tcl,$$($(BUILD)/$(1)/env) IN_DB=$$< OUT_DB=$$@)

$(BUILD)/$(1)/4_grid.inputs: flow/$(1)/grid.tcl flow/$(1)/config.tcl $(wildcard flow/$(1)/grade$(GRADE).tcl) $(FLOW_COMMON) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/4_grid.odb: $(BUILD)/$(1)/3_scan.odb $(BUILD)/$(1)/4_grid.inputs
	$$(call layout,flow/$(1)/grid.tcl,$$($(BUILD)/$(1)/env) IN_DB=$$< OUT_DB=$$@)

$(BUILD)/$(1)/5_global_place.inputs: flow/global_place.tcl flow/share_ties.tcl flow/scan_stitch.tcl flow/$(1)/config.tcl $(wildcard flow/$(1)/grade$(GRADE).tcl) $(FLOW_COMMON) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/5_global_place.odb: $(BUILD)/$(1)/4_grid.odb $(BUILD)/$(1)/5_global_place.inputs
	$$(call layout,flow/global_place.tcl,$$($(BUILD)/$(1)/env) IN_DB=$$< OUT_DB=$$@ OUT_NETLIST=$(BUILD)/$(1)/5_global_place.v)
	@grep -h '^scan:\|^ties:\|^worst slack\|^tns' $(BUILD)/$(1)/5_global_place.log

$(BUILD)/$(1)/6_repair.inputs: flow/repair.tcl flow/$(1)/config.tcl $(wildcard flow/$(1)/grade$(GRADE).tcl) $(FLOW_COMMON) FORCE
	$$(call stamp,)
# A spares build puts its spare clusters in between global placement and repair.
$(BUILD)/$(1)/5_spares.inputs: flow/spares.tcl flow/spare_cluster.txt flow/$(1)/spares.txt flow/$(1)/config.tcl $(FLOW_COMMON) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/5_spares.odb: $(BUILD)/$(1)/5_global_place.odb $(BUILD)/$(1)/5_spares.inputs
	$$(call layout,flow/spares.tcl,$$($(BUILD)/$(1)/env) IN_DB=$$< OUT_DB=$$@ OUT_NETLIST=$(BUILD)/$(1)/5_spares.v OUT_REPORT=$(BUILD)/$(1)/spares.rpt)
	@grep -h '^spares:' $(BUILD)/$(1)/5_spares.log

$(BUILD)/$(1)/6_repair.odb: $(BUILD)/$(1)/$(PLACED_STAGE).odb $(BUILD)/$(1)/6_repair.inputs
	$$(call layout,flow/repair.tcl,$$($(BUILD)/$(1)/env) IN_DB=$$< OUT_DB=$$@)

$(BUILD)/$(1)/7_detail_place.inputs: flow/detail_place.tcl flow/report.tcl flow/$(1)/config.tcl $(wildcard flow/$(1)/grade$(GRADE).tcl) $(FLOW_COMMON) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/7_detail_place.odb: $(BUILD)/$(1)/6_repair.odb $(BUILD)/$(1)/7_detail_place.inputs
	$$(call layout,flow/detail_place.tcl,$$($(BUILD)/$(1)/env) IN_DB=$$< OUT_DB=$$@)
	$$(call layout,flow/report.tcl,$$($(BUILD)/$(1)/env) IN_DB=$$@ OUT_DEF=$(BUILD)/$(1)/7_detail_place.def \
	    OUT_NETLIST=$(BUILD)/$(1)/7_detail_place.v,$(BUILD)/$(1)/7_report)
	@grep -h '^worst slack\|^tns\|^Design area\|Total ' $(BUILD)/$(1)/7_report.log

# Behind the tree, repair sees both corners, and the port budgets follow the tree.
$(BUILD)/$(1)/routed_env = $$($(BUILD)/$(1)/env) CLOCK_TREE_BUILT=1 CORNERS="slow fast"
$(BUILD)/$(1)/views = $(foreach block,$(3),$(foreach corner,slow fast typ,$(BUILD)/$(block)/$(block)_$(corner).lib))

$(BUILD)/$(1)/8_clock_tree.inputs: flow/clock_tree.tcl flow/memory_clock.tcl flow/$(1)/config.tcl $(wildcard flow/$(1)/grade$(GRADE).tcl) $(FLOW_COMMON) $(SOURCE)constraints/$(1).func.sdc FORCE
	$$(call stamp,)
$(BUILD)/$(1)/8_clock_tree.odb: $(BUILD)/$(1)/7_detail_place.odb $(BUILD)/$(1)/8_clock_tree.inputs $$($(BUILD)/$(1)/views)
	$$(call layout,flow/clock_tree.tcl,$$($(BUILD)/$(1)/routed_env) IN_DB=$$< OUT_DB=$$@)
	@grep -h '$(PNR_CLOCK_TREE_LINES)\|^worst slack\|^tns' $(BUILD)/$(1)/8_clock_tree.log

$(BUILD)/$(1)/9_scan_hold.inputs: flow/scan_hold.tcl flow/$(1)/config.tcl $(wildcard flow/$(1)/grade$(GRADE).tcl) $(FLOW_COMMON) $(SOURCE)constraints/$(1).shift.sdc FORCE
	$$(call stamp,)
$(BUILD)/$(1)/9_scan_hold.odb: $(BUILD)/$(1)/8_clock_tree.odb $(BUILD)/$(1)/9_scan_hold.inputs
	$$(call layout,flow/scan_hold.tcl,$$($(BUILD)/$(1)/routed_env) SDC=$(SOURCE)constraints/$(1).shift.sdc IN_DB=$$< OUT_DB=$$@)
	@grep -h '^worst slack\|^tns' $(BUILD)/$(1)/9_scan_hold.log

$(BUILD)/$(1)/10_global_route.inputs: flow/global_route.tcl flow/block_antennas.tcl flow/$(1)/config.tcl $(wildcard flow/$(1)/grade$(GRADE).tcl) $(FLOW_COMMON) $(SOURCE)constraints/$(1).func.sdc FORCE
	$$(call stamp,)
$(BUILD)/$(1)/10_global_route.odb: $(BUILD)/$(1)/9_scan_hold.odb $(BUILD)/$(1)/10_global_route.inputs
	$$(call layout,flow/global_route.tcl,$$($(BUILD)/$(1)/routed_env) IN_DB=$$< OUT_DB=$$@)
	@grep -h '$(PNR_GLOBAL_ROUTE_LINES)\|^worst slack\|^tns\|ANT-000' $(BUILD)/$(1)/10_global_route.log

$(BUILD)/$(1)/11_detail_route.inputs: flow/detail_route.tcl flow/$(1)/config.tcl $(wildcard flow/$(1)/grade$(GRADE).tcl) $(FLOW_COMMON) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/11_detail_route.odb: $(BUILD)/$(1)/10_global_route.odb $(BUILD)/$(1)/11_detail_route.inputs
	$$(call layout,flow/detail_route.tcl,$$($(BUILD)/$(1)/routed_env) IN_DB=$$< OUT_DB=$$@)
	@grep -h 'DRT-0199\|$(PNR_DETAIL_ROUTE_LINES)\|ANT-000' $(BUILD)/$(1)/11_detail_route.log | tail -4

# Setup repair on extracted wires and a second detailed route, which only the 150 MHz
# grade runs.
$(BUILD)/$(1)/12_route_repair.inputs: flow/route_repair.tcl flow/extract.tcl flow/$(1)/config.tcl $(wildcard flow/$(1)/grade$(GRADE).tcl) $(FLOW_COMMON) \
    $(SOURCE)constraints/$(1).func.sdc FORCE
	$$(call stamp,)
$(BUILD)/$(1)/12_route_repair.odb: $(BUILD)/$(1)/11_detail_route.odb $(BUILD)/$(1)/12_route_repair.inputs
	$$(call layout,flow/route_repair.tcl,$$($(BUILD)/$(1)/env) CLOCK_TREE_BUILT=1 CORNER=slow IN_DB=$$< OUT_DB=$$@)
	@grep -h '^route repair:' $(BUILD)/$(1)/12_route_repair.log

# The sign-off checks read the DEF, and the netlist goes to the equivalence check.
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/$(ROUTED).odb flow/final.tcl
	$$(call layout,flow/final.tcl,$$($(BUILD)/$(1)/routed_env) IN_DB=$$< OUT_DEF=$$@ OUT_NETLIST=$(BUILD)/$(1)/final.v,$(BUILD)/$(1)/final)
$(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.def
	@test -f $$@ || { echo "$$@ is missing beside $$<"; exit 1; }

# Timing on extracted wires, one session for each corner and mode.
$(BUILD)/$(1)/final_%.rpt: $(BUILD)/$(1)/$(ROUTED).odb flow/final_timing.tcl flow/extract.tcl
	$$(call layout,flow/final_timing.tcl,$$($(BUILD)/$(1)/env) CLOCK_TREE_BUILT=1 CORNER=$$(lastword $$(subst _, ,$$*)) \
	    SDC=$(SOURCE)constraints/$(1).$$(firstword $$(subst _, ,$$*)).sdc IN_DB=$$< OUT_REPORT=$$@,$(BUILD)/$(1)/final_$$*)
	@grep -h '^final:' $$@

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/merge_gds.py $(foreach block,$(3),$(BUILD)/$(block)/final.gds)
	QT_QPA_PLATFORM=offscreen klayout -b -r flow/merge_gds.py -rd def=$$< -rd gds=$$@ -rd top=$(1) \
	    -rd lefs="$$(call kit_lefs,$(2),$(3))" -rd cells="$$(call kit_gds,$(2),$(3))" > $(BUILD)/$(1)/final_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/final_gds.log; exit 1; }
	@grep -h '^gds:' $(BUILD)/$(1)/final_gds.log
endef

# GDS MERGE
# The layout's own LEF views and the kit's GDS for every cell and memory.
kit_lefs = $(TECH_LEF) $(CELL_LEF) $(foreach memory,$(1),$(firstword $(wildcard $(IHP_PLATFORM)/lef/$(memory).lef) $(IHP_REFS)/sg13g2_sram/lef/$(memory).lef)) \
    $(foreach block,$(2),$(BUILD)/$(block)/$(block).lef)
kit_gds = $(IHP_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach memory,$(1),$(firstword $(wildcard $(IHP_PLATFORM)/gds/$(memory).gds) $(IHP_REFS)/sg13g2_sram/gds/$(memory).gds)) \
    $(foreach block,$(2),$(BUILD)/$(block)/final.gds)

$(eval $(call level_rules,tga_port,$(PORT_MEMORIES),))
$(eval $(call level_rules,tga_top,$(TOP_MEMORIES),tga_port))

# PARTITION ABSTRACT
# Each corner's timing view is written from the routed partition in a session of its own,
# since a session with several corners gives every view the slow clock-to-output.
PORT_VIEWS := $(PORT)/tga_port.lef $(foreach corner,slow typ fast,$(PORT)/tga_port_$(corner).lib)
$(PORT)/abstract.inputs: flow/abstract.tcl flow/extract.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(PORT)/tga_port_%.lib: $(PORT)/$(ROUTED).odb $(PORT)/abstract.inputs
	$(call layout,flow/abstract.tcl,$($(PORT)/env) CLOCK_TREE_BUILT=1 TIMING_VIEW=1 IN_DB=$< CORNER=$* CORNERS=$* OUT_LIB=$@,$(PORT)/abstract_$*)
$(PORT)/tga_port.lef: $(PORT)/$(ROUTED).odb $(PORT)/abstract.inputs
	$(call layout,flow/abstract.tcl,$($(PORT)/env) CLOCK_TREE_BUILT=1 TIMING_VIEW=1 IN_DB=$< OUT_LEF=$@,$(PORT)/abstract_lef)

# TARGETS
port-synth: $(PORT)/1_synth.v
port-floorplan: $(PORT)/2_floorplan.odb
port-place: $(PORT)/7_detail_place.odb
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/7_detail_place.odb
synth: port-synth top-synth
floorplan: port-floorplan top-floorplan
place: port-place top-place
views: $(PORT_VIEWS)
FINAL_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/$(1)/final_$(mode)_$(corner).rpt))
port-route: $(PORT)/$(ROUTED).odb $(PORT)/final.def $(call FINAL_REPORTS,tga_port)
port-gds: $(PORT)/final.gds
top-route: $(TOP)/$(ROUTED).odb $(TOP)/final.def $(call FINAL_REPORTS,tga_top)
top-gds: $(TOP)/final.gds
route: port-route top-route
gds: port-gds top-gds

# SIGN-OFF
# Every level of every release is rebuilt to GDS first: release 1.0, the ECO of release 1.1 on
# its routed top, the 150 MHz grade, both spares levels of release 1.3, the metal ECO of
# release 1.3.1 on the routed spares top and both levels of release 1.4. Each configuration
# then gets one whole run, two at a time and each partition ahead of its tops, and the last
# two releases a run with --release behind their own. The project's checks read every build beside the runs, and the checks that
# read sign-off's parasitics follow them.
# SIGNOFF_FLAGS takes --record after a change that moves the recorded figures.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := tga_port-lowpower tga_port-spares tga_port tga_port-grade150 tga_top-lowpower tga_top-eco2 tga_top-spares \
    tga_top tga_top-eco1 tga_top-grade150
SIGNOFF_RELEASE_CONFIGS := tga_port-lowpower tga_top-lowpower tga_top-eco2
SIGNOFF_CHECKS := checks eco-checks eco-trace-sdf grade-checks grade-trace-sdf capture-hold-builds \
    spares-checks spares-trace-sdf spares-capture-hold \
    eco2-checks eco2-trace-sdf eco2-masks eco2-masks-fails eco2-wires-fails eco2-bench eco2-bench-netlists \
    eco2-capture-hold eco2-irq-pulse check-probe-sweep check-probe-sweep-fails \
    lowpower-checks lowpower-trace-sdf lowpower-capture-hold lowpower-function lowpower-gate-enables
SIGNOFF_AFTER_CHECKS := eco2-spef-connect-signoff
SIGNOFF_LEVELS := port-gds port-route views top-gds top-route eco-gds grade-gds spares-gds spares-sky130 eco2-gds eco2-sky130 eco2-synth \
    lowpower-gds lowpower-sky130

# A failed run or check does not stop the others, nor does a failed part of a check stop its
# other parts (-k), and the target fails at the end.
signoff: $(SIGNOFF_LEVELS)
	@failed=0; mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/runs.status; \
	{ $(MAKE) --no-print-directory -k -j 2 $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) \
	    $(addprefix signoff-release-,$(SIGNOFF_RELEASE_CONFIGS)) > $(BUILD)/signoff/runs.log 2>&1; \
	    echo $$? > $(BUILD)/signoff/runs.status; } & \
	for target in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory -k $$target || { echo "signoff: make $$target failed"; failed=1; }; done; \
	wait; cat $(BUILD)/signoff/runs.log; \
	[ "$$(cat $(BUILD)/signoff/runs.status 2> /dev/null)" = 0 ] || { echo "signoff: a sign-off run failed"; failed=1; }; \
	for target in $(SIGNOFF_AFTER_CHECKS); do \
	    $(MAKE) --no-print-directory -k $$target || { echo "signoff: make $$target failed"; failed=1; }; done; \
	if [ $$failed -eq 0 ]; then echo "signoff: every run and check passed"; fi; \
	exit $$failed

# Each run's log stands beside its report folder. A run with --release compares its figures
# with the record and cannot write it, so it has a folder of its own.
.PHONY: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) $(addprefix signoff-release-,$(SIGNOFF_RELEASE_CONFIGS))
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/$*.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$*.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|SIGNOFF)' $(BUILD)/signoff/$*.log || echo "signoff: no verdict from $*"; exit $$status
$(addprefix signoff-release-,$(SIGNOFF_RELEASE_CONFIGS)): signoff-release-%:
	@mkdir -p $(BUILD)/signoff-release
	@signoff run signoff/$*.toml --release --out $(BUILD)/signoff-release/$* > $(BUILD)/signoff-release/$*.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|SIGNOFF)' $(BUILD)/signoff-release/$*.log || echo "signoff: no verdict from $* --release"; exit $$status
signoff-run-tga_top: signoff-run-tga_port
signoff-run-tga_top-eco1: signoff-run-tga_port
signoff-run-tga_top-grade150: signoff-run-tga_port-grade150
signoff-run-tga_top-spares: signoff-run-tga_port-spares
signoff-run-tga_top-eco2: signoff-run-tga_port-spares
signoff-release-tga_top-eco2: signoff-run-tga_top-eco2
signoff-run-tga_top-lowpower: signoff-run-tga_port-lowpower
signoff-release-tga_port-lowpower: signoff-run-tga_port-lowpower
signoff-release-tga_top-lowpower: signoff-run-tga_top-lowpower

# HAND-OFF VIEWS
# GDS, LEF, Liberty at each corner, netlist, parasitics at each extraction corner and
# constraints by mode of both levels, with the sky130 reference netlist and the trace
# comparison, gathered in one folder for chip integration, read back and listed in its MANIFEST.
HANDOFF := $(BUILD)/handoff
READBACK := $(BUILD)/readback
HANDOFF_CORNERS := slow typ fast
TOP_VIEWS := $(TOP)/tga_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/tga_top_$(corner).lib)

# The top's constraints drive its clock ports too. Its views are written through
# scripts/block_views.tcl, which leaves the clocks undriven as the partition's constraints do.
# Like the partition's, each corner's view comes from a session with that corner alone,
# the partition's view of the same corner included.
$(TOP)/abstract.inputs: flow/abstract.tcl flow/extract.tcl scripts/block_views.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(TOP)/tga_top_%.lib: $(TOP_DB) $(TOP)/abstract.inputs $(PORT)/tga_port_%.lib
	$(call layout,scripts/block_views.tcl,$($(TOP)/env) CLOCK_TREE_BUILT=1 TIMING_VIEW=1 IN_DB=$< CORNER=$* CORNERS=$* OUT_LIB=$@,$(TOP)/abstract_$*)
$(TOP)/tga_top.lef: $(TOP_DB) $(TOP)/abstract.inputs
	$(call layout,scripts/block_views.tcl,$($(TOP)/env) CLOCK_TREE_BUILT=1 TIMING_VIEW=1 IN_DB=$< OUT_LEF=$@,$(TOP)/abstract_lef)

# LEVEL BUILD FOLDERS
# The hand-off takes each level from its own build folder, which may be set apart from the
# flow's (an ECO of the top is built in a folder of its own).
HANDOFF_BUILD_tga_port ?= $(PORT)
HANDOFF_BUILD_tga_top ?= $(TOP)

# STANDALONE CONSTRAINTS
# The committed constraints take their port budgets from the sign-off helper, which the
# hand-off does not hold. Each mode and corner gets a copy in which the clock arrivals that
# the helper measures on the routed layout are written out as values, since they differ
# from corner to corner by more than a nanosecond.
HANDOFF_MODES := func shift
standalone_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD_$(1))/$(1).$(mode).$(corner).sdc))
# $(1) level, $(2) mode, $(3) corner
define standalone_rule
$(HANDOFF_BUILD_$(1))/$(1).$(2).$(3).sdc: $(if $(filter tga_top,$(1)),$(TOP_DB),$(HANDOFF_BUILD_$(1))/$(ROUTED).odb) \
    $(HANDOFF_BUILD_$(1))/$(1)_$(3).lib $(CHECK_SOURCE)constraints/$(1).$(2).sdc scripts/standalone_sdc.tcl flow/libs.tcl
	$$(call layout,scripts/standalone_sdc.tcl,$$($(BUILD)/$(1)/env) CORNER=$(3) SDC=$(CHECK_SOURCE)constraints/$(1).$(2).sdc IN_DB=$$< \
	    SPEF=$(HANDOFF_BUILD_$(1))/$(1)_$(3).spef LEVEL_BUILD=$(HANDOFF_BUILD_$(1)) OUT_SDC=$$@,$(HANDOFF_BUILD_$(1))/standalone_$(2)_$(3))
	@grep -h '^standalone-sdc:' $(HANDOFF_BUILD_$(1))/standalone_$(2)_$(3).log
endef
$(foreach level,tga_port tga_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call standalone_rule,$(level),$(mode),$(corner))))))

# $(call deliver,FILE,NAME,ORIGIN) copies a file into the hand-off folder and notes what made it.
deliver = cp $(1) $(HANDOFF)/$(2) && printf '%s\t%s\n' '$(2)' '$(3)' >> $(HANDOFF)/origins

# Each corner's parasitics are those extracted in the session that wrote its timing view,
# from the same routed database as the flow's own final timing.
define deliver_level
	@mkdir -p $(HANDOFF)/$(1)
	@$(call deliver,$(HANDOFF_BUILD_$(1))/final.gds,$(1)/$(1).gds,routed DEF streamed with the cell and block GDS by KLayout (flow/merge_gds.py))
	@$(call deliver,$(HANDOFF_BUILD_$(1))/$(1).lef,$(1)/$(1).lef,abstract of the routed database by the router ($(2)))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call deliver,$(HANDOFF_BUILD_$(1))/$(1)_$(corner).lib,$(1)/$(1)_$(corner).lib,timing model of the routed database at the $(corner) corner by the router ($(2))) && ) true
	@$(foreach corner,$(HANDOFF_CORNERS),$(call deliver,$(HANDOFF_BUILD_$(1))/$(1)_$(corner).spef,$(1)/$(1)_$(corner).spef,extraction of the routed database at the $(corner) corner by the router (flow/extract.tcl)) && ) true
	@$(call deliver,$(HANDOFF_BUILD_$(1))/final.v,$(1)/$(1).v,netlist of the routed database by the router (flow/final.tcl))
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call deliver,$(HANDOFF_BUILD_$(1))/$(1).$(mode).$(corner).sdc,$(1)/$(1).$(mode).$(corner).sdc,constraints of the $(mode) mode at the $(corner) corner with the measured clock arrivals by the router (scripts/standalone_sdc.tcl)) && )) true
endef

HANDOFF_INPUTS := $(foreach level,tga_port tga_top,$(HANDOFF_BUILD_$(level))/final.gds $(HANDOFF_BUILD_$(level))/final.def \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_BUILD_$(level))/final_$(mode)_$(corner).rpt)) \
    $(call standalone_sdcs,$(level))) $(PORT_VIEWS) $(TOP_VIEWS)

# An ECO's hand-off names its own sky130 reference.
HANDOFF_REFERENCE ?= sky130
handoff: $(HANDOFF_INPUTS) $(HANDOFF_REFERENCE)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/sky130 $(HANDOFF)/checks
	$(call deliver_level,tga_port,flow/abstract.tcl)
	$(call deliver_level,tga_top,scripts/block_views.tcl)
	@$(call deliver,$(REFERENCE)/1_synth.v,sky130/tga_top.v,sky130 reference netlist at 12 ns by synthesis (make sky130))
	$(MAKE) --no-print-directory check-trace > $(HANDOFF)/checks/trace.log 2>&1 || { cat $(HANDOFF)/checks/trace.log; exit 1; }
	@cat $(HANDOFF)/checks/trace.log
	@printf '%s\t%s\n' 'checks/trace.log' 'trace comparison of the sky130 reference and the routed netlists (make check-trace)' >> $(HANDOFF)/origins
	$(MAKE) --no-print-directory handoff-readback > $(HANDOFF)/checks/readback.log 2>&1 || { cat $(HANDOFF)/checks/readback.log; exit 1; }
	@grep '^readback ' $(HANDOFF)/checks/readback.log
	@printf '%s\t%s\n' 'checks/readback.log' 'read-back of every view by a tool that did not write it (make handoff-readback)' >> $(HANDOFF)/origins
	python3 scripts/handoff_manifest.py $(HANDOFF) > $(HANDOFF)/MANIFEST && rm $(HANDOFF)/origins
	@cat $(HANDOFF)/MANIFEST

# The south pin table of the integration notes, from the routed top.
doc/south_pins.rst: $(TOP)/final.def scripts/pin_table.py
	python3 scripts/pin_table.py $< --commit $$(git rev-parse --short HEAD) > $@

# READ-BACK
# Every view is read once by a tool that did not write it: the GDS by KLayout against the
# routed DEF and the LEF, the LEF and Liberty by OpenROAD's timer with the top's routed
# netlist and parasitics, the partition's parasitics by the same timer with its own netlist,
# and the netlists by the equivalence check against the RTL.
READBACK_LAYER_MAP := $(IHP_PLATFORM)/sg13g2.map
readback_gds = env QT_QPA_PLATFORM=offscreen klayout -b -r scripts/readback_gds.py -rd gds=$(1) -rd def=$(HANDOFF_BUILD_$(2))/final.def \
    -rd lef=$(3) -rd top=$(2) -rd map=$(READBACK_LAYER_MAP)
readback_views = env HANDOFF=$(1) LEVEL=$(2) CORNER=$(3) WORK=$(READBACK) PORT_MEMORIES="$(PORT_MEMORIES)" \
    TOP_MEMORIES="$(TOP_MEMORIES)" CONSTRAINTS=$(SOURCE)constraints $(4) openroad -exit -no_init -no_splash scripts/readback_views.tcl
# The flow reports its own final timing at the slow and fast corners only.
flow_report = $(if $(filter-out typ,$(2)),FLOW_REPORT=$(HANDOFF_BUILD_$(1))/final_$(or $(3),func)_$(2).rpt)
# $(call readback_constraints,HANDOFF,LEVEL,MODE,CORNER) times a level's netlist and parasitics
# with its standalone constraints, against the flow's timing and the generator's port paths.
readback_constraints = $(call readback_views,$(1),$(2),$(4),MODE=$(3) $(if $(filter tga_port,$(2)),ALONE=1) \
    $(call flow_report,$(2),$(4),$(3)) HELPER_LOG=$(HANDOFF_BUILD_$(2))/standalone_$(3)_$(4).log)

.PHONY: handoff-readback handoff-readback-fails readback-equivalence-tga_port readback-equivalence-tga_top

handoff-readback:
	@rm -rf $(READBACK) && mkdir -p $(READBACK)
	@failed=0; \
	$(foreach level,tga_port tga_top,\
	    $(call run_check,readback gds $(level),$(READBACK)/gds_$(level).log,\
	        $(call readback_gds,$(HANDOFF)/$(level)/$(level).gds,$(level),$(HANDOFF)/$(level)/$(level).lef)); ) \
	$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call run_check,readback views tga_port $(corner),$(READBACK)/views_tga_port_$(corner).log,\
	        $(call readback_views,$(HANDOFF),tga_port,$(corner),$(call flow_report,tga_top,$(corner)))); \
	    $(call run_check,readback parasitics tga_port $(corner),$(READBACK)/parasitics_tga_port_$(corner).log,\
	        $(call readback_views,$(HANDOFF),tga_port,$(corner),ALONE=1 $(call flow_report,tga_port,$(corner)))); \
	    $(call run_check,readback views tga_top $(corner),$(READBACK)/views_tga_top_$(corner).log,\
	        $(call readback_views,$(HANDOFF),tga_top,$(corner))); ) \
	$(foreach level,tga_port tga_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call run_check,readback constraints $(level) $(mode) $(corner),$(READBACK)/constraints_$(level)_$(mode)_$(corner).log,\
	        $(call readback_constraints,$(HANDOFF),$(level),$(mode),$(corner))); ))) \
	$(foreach level,tga_port tga_top,\
	    $(call run_check,readback netlist $(level),$(READBACK)/equivalence_$(level).log,\
	        $(MAKE) --no-print-directory readback-equivalence-$(level)); ) \
	grep -h '^readback-[a-z]*: ' $(READBACK)/gds_*.log $(READBACK)/views_*.log $(READBACK)/parasitics_*.log \
	    $(READBACK)/constraints_*.log $(READBACK)/equivalence_*.log; \
	exit $$failed

# Each routed netlist is proved against the RTL with scan held off, on a copy without the
# scan outputs, which the reference leaves out too.
$(READBACK)/eq_tga_port/in/net.v: FORCE
	@mkdir -p $(@D)
	python3 scripts/equivalence_netlist.py $(HANDOFF)/tga_port/tga_port.v $@ --remove-port scan_out
PORT_MEMORY_LIBS := $(foreach memory,$(PORT_MEMORIES),$(call memory_lib,$(memory)))
readback-equivalence-tga_port: $(READBACK)/eq_tga_port/in/net.v
	$(call equivalence,tga_port,$(READBACK)/eq_tga_port,clk,scan_en: 0$(comma) test_mode: 0,rst_n: 0,scan_out,$(PORT_MEMORY_LIBS)) \
	    || { echo "readback-equivalence: tga_port not proved, exit $$?"; exit 1; }
	@echo "readback-equivalence: PASS: tga_port"

$(READBACK)/eq_tga_top/in/net.v: FORCE
	@mkdir -p $(@D)
	python3 scripts/equivalence_netlist.py $(HANDOFF)/tga_top/tga_top.v $@ --remove-port scan_out \
	    --reconnect u_port0.scan_in=scan_in
# The top has two clocks, so the guard against pulses is off and crossings are not judged.
readback-equivalence-tga_top: EQ_CONTROL_RULE = off
TOP_MEMORY_LIBS := $(foreach memory,$(TOP_MEMORIES),$(call memory_lib,$(memory)))
readback-equivalence-tga_top: $(READBACK)/eq_tga_top/in/net.v
	$(call equivalence,tga_top,$(READBACK)/eq_tga_top,clk pclk,scan_en: 0$(comma) test_mode: 0,rst_n: 0$(comma) presetn: 0,scan_out,$(TOP_MEMORY_LIBS),tga_port) \
	    || { echo "readback-equivalence: tga_top not proved, exit $$?"; exit 1; }
	@echo "readback-equivalence: PASS: tga_top"

# Each read-back must reject a bad copy of one view: a GDS, a LEF and a Liberty cut short,
# the fast corner's parasitics in place of the slow one's, a partition netlist with two
# transmit data bits crossed, and standalone constraints that source the helper, lack a
# clock arrival or carry another corner's arrivals.
READBACK_FAILS := $(BUILD)/readback-fails
BAD_HANDOFF := $(READBACK_FAILS)/handoff
handoff-readback-fails:
	@rm -rf $(READBACK_FAILS) && mkdir -p $(BAD_HANDOFF)
	@cp -rs $(abspath $(HANDOFF))/. $(BAD_HANDOFF)/
	@head -c 10000000 $(HANDOFF)/tga_port/tga_port.gds > $(READBACK_FAILS)/tga_port.gds
	@$(call readback_gds,$(READBACK_FAILS)/tga_port.gds,tga_port,$(HANDOFF)/tga_port/tga_port.lef) > $(READBACK_FAILS)/gds.log 2>&1; \
	$(call reject,readback gds on a GDS cut short,$(READBACK_FAILS)/gds.log,^readback-gds: FAIL: .* cannot be read)
	@rm $(BAD_HANDOFF)/tga_port/tga_port.lef && head -n 2000 $(HANDOFF)/tga_port/tga_port.lef > $(BAD_HANDOFF)/tga_port/tga_port.lef
	@$(call readback_views,$(BAD_HANDOFF),tga_port,slow) > $(READBACK_FAILS)/lef.log 2>&1; \
	$(call reject,readback views on a LEF cut short,$(READBACK_FAILS)/lef.log,^readback-views: FAIL: tga_port slow: .*tga_port.lef)
	@ln -sf $(abspath $(HANDOFF))/tga_port/tga_port.lef $(BAD_HANDOFF)/tga_port/tga_port.lef
	@rm $(BAD_HANDOFF)/tga_port/tga_port_slow.lib && head -n 3000 $(HANDOFF)/tga_port/tga_port_slow.lib > $(BAD_HANDOFF)/tga_port/tga_port_slow.lib
	@$(call readback_views,$(BAD_HANDOFF),tga_port,slow) > $(READBACK_FAILS)/liberty.log 2>&1; \
	$(call reject,readback views on a Liberty cut short,$(READBACK_FAILS)/liberty.log,^readback-views: FAIL: tga_port slow: .*tga_port_slow.lib)
	@ln -sf $(abspath $(HANDOFF))/tga_port/tga_port_slow.lib $(BAD_HANDOFF)/tga_port/tga_port_slow.lib
	@ln -sf $(abspath $(HANDOFF))/tga_port/tga_port_fast.spef $(BAD_HANDOFF)/tga_port/tga_port_slow.spef
	@$(call readback_views,$(BAD_HANDOFF),tga_port,slow,ALONE=1 $(call flow_report,tga_port,slow)) > $(READBACK_FAILS)/parasitics.log 2>&1; \
	$(call reject,readback parasitics on the wrong corner's file,$(READBACK_FAILS)/parasitics.log,^readback-views: FAIL: tga_port slow: the read-back differs)
	@rm $(BAD_HANDOFF)/tga_port/tga_port.v && sed -e 's/tx_tdata\[0\]/CROSSED_BIT/g' -e 's/tx_tdata\[1\]/tx_tdata[0]/g' \
	    -e 's/CROSSED_BIT/tx_tdata[1]/g' $(HANDOFF)/tga_port/tga_port.v > $(BAD_HANDOFF)/tga_port/tga_port.v
	@$(MAKE) --no-print-directory readback-equivalence-tga_port HANDOFF=$(BAD_HANDOFF) READBACK=$(READBACK_FAILS) \
	    > $(READBACK_FAILS)/netlist.log 2>&1; \
	$(call reject,readback netlist on crossed data bits,$(READBACK_FAILS)/netlist.log,^readback-equivalence: tga_port not proved$(comma) exit 1$$)
	@rm $(BAD_HANDOFF)/tga_port/tga_port.func.slow.sdc && cp $(SOURCE)constraints/tga_port.func.sdc $(BAD_HANDOFF)/tga_port/tga_port.func.slow.sdc
	@$(call readback_constraints,$(BAD_HANDOFF),tga_port,func,slow) > $(READBACK_FAILS)/helper.log 2>&1; \
	$(call reject,readback constraints that source the helper,$(READBACK_FAILS)/helper.log,^readback-views: FAIL: tga_port func slow: .*source /opt/signoff/sdc.tcl)
	@sed -f tests/cases/standalone_sdc_missing_value.sed $(HANDOFF)/tga_port/tga_port.func.slow.sdc > $(BAD_HANDOFF)/tga_port/tga_port.func.slow.sdc
	@$(call readback_constraints,$(BAD_HANDOFF),tga_port,func,slow) > $(READBACK_FAILS)/missing_value.log 2>&1; \
	$(call reject,readback constraints without a clock arrival,$(READBACK_FAILS)/missing_value.log,^readback-views: FAIL: tga_port func slow: .*clk_late_arrival)
	@rm $(BAD_HANDOFF)/tga_port/tga_port.func.slow.sdc && ln -s $(abspath $(HANDOFF))/tga_port/tga_port.func.fast.sdc $(BAD_HANDOFF)/tga_port/tga_port.func.slow.sdc
	@$(call readback_constraints,$(BAD_HANDOFF),tga_port,func,slow) > $(READBACK_FAILS)/corner.log 2>&1; \
	$(call reject,readback constraints with the fast arrivals at the slow corner,$(READBACK_FAILS)/corner.log,^readback-views: FAIL: tga_port func slow: the port paths differ)

# PICTURES
OPENROAD ?= openroad
# The routed levels are drawn from their DEF, and the copies in doc/ are made from these
# with a 64-colour palette to keep them small.
pictures: $(PORT)/tga_port.png $(TOP)/tga_top.png
$(BUILD)/%.png: $(BUILD)/$$(*D)/final.def flow/picture.tcl
	$($(BUILD)/$(*D)/env) IN_DEF=$< OUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
doc/tga_port_routed.png: $(PORT)/tga_port.png
	convert $< -colors 64 PNG8:$@
doc/tga_top_routed.png: $(TOP)/tga_top.png
	convert $< -colors 64 PNG8:$@

# SKY130 REFERENCE
# The whole chip, partitions included, synthesized for sky130 at its original 12 ns.
SKY130_MEMORIES := sky130_sram_1kbyte_1rw1r_32x256_8
REFERENCE := $(BUILD)/sky130/tga_top
sky130:
	$(MAKE) KIT=sky130 $(REFERENCE)/1_synth.v

$(REFERENCE)/1_synth.inputs: $(RTL_FILES) $(SYNTH_SCRIPT) $(SOURCE)constraints/tga_top.sky130.sdc FORCE
	$(call stamp,$(KIT) $(SYNTH_DONT_USE))
$(REFERENCE)/1_synth.v: $(REFERENCE)/1_synth.inputs
	$(call synthesize,tga_top,$(SOURCE)constraints/tga_top.sky130.sdc,$(call memory_lib,$(SKY130_MEMORIES)),)

# CONTINUOUS INTEGRATION
# The partition through global placement, held to its constraints, macros and supplies,
# then proved equal to the RTL.
ci-flow: ci-checks equivalence-check

ci-checks: $(PORT)/5_global_place.odb
	$($(PORT)/env) IN_DB=$< $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(PORT)/ci_checks.log \
	    flow/checks.tcl > /dev/null 2>&1 || { tail -30 $(PORT)/ci_checks.log; exit 1; }
	@! grep -E 'STA-036[0-9]|STA-0471|not found' $(PORT)/ci_checks.log
	@grep '^check:' $(PORT)/ci_checks.log

# The same checks on constraints with known faults must fail.
ci-checks-fails: $(PORT)/5_global_place.odb
	! LEVEL=tga_port MEMORIES="$(PORT_MEMORIES)" BLOCKS="" SDC=tests/cases/ci_checks_bad.sdc IN_DB=$< \
	    $(PNR) -exit -no_init -no_splash -log $(PORT)/ci_checks_fails.log flow/checks.tcl > /dev/null 2>&1 \
	    || grep -qE 'STA-036[0-9]|STA-0471|not found' $(PORT)/ci_checks_fails.log
	@grep -E '^check: constraints|STA-036[0-9]|not found' $(PORT)/ci_checks_fails.log

$(PORT)/eq/in/net.v: $(PORT)/5_global_place.odb flow/without_scan_outputs.tcl
	@mkdir -p $(@D)
	IN_DB=$< OUT_NETLIST=$@ $(PNR) -exit -no_init -no_splash -log $(PORT)/eq/netlist.log flow/without_scan_outputs.tcl > /dev/null

equivalence-check: $(PORT)/eq/in/net.v
	$(call equivalence,tga_port,$(PORT)/eq,clk,scan_en: 0$(comma) test_mode: 0,rst_n: 0,scan_out,$(foreach memory,$(PORT_MEMORIES),$(call memory_lib,$(memory))))

# The partition is judged as placed; the top, which CI does not place, on its netlist.
early: $(PORT)/7_detail_place.odb $(TOP)/1_synth.v $(PORT_VIEWS)
	signoff run signoff/tga_port.toml --early $(PORT)/7_detail_place.def
	signoff run signoff/tga_top.toml --early $(TOP)/1_synth.v

# FLOORPLAN AND SCAN TARGETS
# The partition's starting utilization is read before placement, on the scan netlist.
check-floorplan: $(PORT)/3_scan.odb $(PORT)/7_detail_place.odb $(TOP)/7_detail_place.odb
	$($(PORT)/env) IN_DB=$(PORT)/3_scan.odb START=1 $(PNR) -exit -no_init -no_splash \
	    -log $(PORT)/check_floorplan_start.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	    status=$$?; grep '^floorplan' $(PORT)/check_floorplan_start.log; exit $$status
	$($(PORT)/env) IN_DB=$(PORT)/7_detail_place.odb $(PNR) -exit -no_init -no_splash \
	    -log $(PORT)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	    status=$$?; grep '^floorplan' $(PORT)/check_floorplan.log; exit $$status
	$($(TOP)/env) IN_DB=$(TOP)/7_detail_place.odb $(PNR) -exit -no_init -no_splash \
	    -log $(TOP)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	    status=$$?; grep '^floorplan' $(TOP)/check_floorplan.log; exit $$status

# The same check on settings with known faults must fail.
check-floorplan-fails: $(PORT)/7_detail_place.odb
	! LEVEL=tga_port IN_DB=$< MEMORIES="$(PORT_MEMORIES)" BLOCKS="" SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	    $(PNR) -exit -no_init -no_splash -log $(PORT)/check_floorplan_fails.log scripts/check_floorplan.tcl > /dev/null 2>&1
	@grep '^floorplan: FAIL' $(PORT)/check_floorplan_fails.log

# ADDED CELLS
# Cells that placement and repair added to a level, by class against its synthesized
# netlist, on its placed database or on ADDED_DB.
added-cells-%: $(BUILD)/%/7_detail_place.odb
	$($(BUILD)/$*/env) IN_DB=$(or $(ADDED_DB),$<) REFERENCE=$(BUILD)/$*/1_synth.v $(PNR) -exit -no_init -no_splash \
	    -log $(BUILD)/$*/added_cells.log scripts/added_cells.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$*/added_cells.log; exit 1; }
	@grep -v -E '^(read|generated-by|\[)' $(BUILD)/$*/added_cells.log

clean:
	rm -rf $(PORT) $(TOP) $(BUILD)/sky130

FORCE:

include ci.mk
include scripts/checks.mk
include scripts/proof.mk
include eco.mk
include scripts/capture.mk
include grade.mk
include spares.mk
include eco2.mk
include lowpower.mk
include scripts/connect.mk
include scripts/probe.mk
include scripts/queue.mk
