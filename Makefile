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


# RTL
# The shared list comes first, then the kit's own wrappers.
RTL_FILES := $(shell cat rtl/files.f rtl/kit/$(KIT)/files.f 2>/dev/null)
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
memory_lib = $(firstword $(wildcard $(IHP_PLATFORM)/lib/$(1)_slow_1p08V_125C.lib) $(IHP_REFS)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib)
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
TOP := $(BUILD)/tga_top
FLOW_COMMON := $(LAYOUT_HOOKS) flow/libs.tcl flow/lefs.tcl flow/open.tcl flow/settings.tcl flow/tracks.tcl flow/memories.tcl flow/scan_cells.tcl

# STAMPS
# A stage is redone when the content of its inputs or settings changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# LEVEL RULES
# $(1) level, $(2) memories, $(3) blocks
define level_rules
$(BUILD)/$(1)/env = LEVEL=$(1) MEMORIES="$(2)" BLOCKS="$(3)" SDC=constraints/$(1).func.sdc

$(BUILD)/$(1)/1_synth.inputs: $(RTL_FILES) $(SYNTH_SCRIPT) constraints/$(1).func.sdc FORCE
	$$(call stamp,$(KIT) $(SYNTH_DONT_USE) $(2) $(3))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.inputs
	$$(call synthesize,$(1),constraints/$(1).func.sdc,$(foreach memory,$(2),$(call memory_lib,$(memory))),$(3))

$(BUILD)/$(1)/2_floorplan.inputs: flow/$(1)/floorplan.tcl flow/$(1)/config.tcl $(FLOW_COMMON) constraints/$(1).func.sdc FORCE
	$$(call stamp,$(2) $(3))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/2_floorplan.inputs $(foreach block,$(3),$(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_slow.lib)
	$$(call layout,flow/$(1)/floorplan.tcl,$$($(BUILD)/$(1)/env) NETLIST=$$< OUT_DB=$$@)
	@grep -h '^outline:' $(BUILD)/$(1)/2_floorplan.log

$(BUILD)/$(1)/3_scan.inputs: flow/scan_swap.tcl flow/$(1)/config.tcl $(FLOW_COMMON) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/3_scan.inputs
	$$(call layout,flow/scan_swap.tcl,$$($(BUILD)/$(1)/env) IN_DB=$$< OUT_DB=$$@)

$(BUILD)/$(1)/4_grid.inputs: flow/$(1)/grid.tcl flow/$(1)/config.tcl $(FLOW_COMMON) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/4_grid.odb: $(BUILD)/$(1)/3_scan.odb $(BUILD)/$(1)/4_grid.inputs
	$$(call layout,flow/$(1)/grid.tcl,$$($(BUILD)/$(1)/env) IN_DB=$$< OUT_DB=$$@)

$(BUILD)/$(1)/5_global_place.inputs: flow/global_place.tcl flow/share_ties.tcl flow/scan_stitch.tcl flow/$(1)/config.tcl $(FLOW_COMMON) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/5_global_place.odb: $(BUILD)/$(1)/4_grid.odb $(BUILD)/$(1)/5_global_place.inputs
	$$(call layout,flow/global_place.tcl,$$($(BUILD)/$(1)/env) IN_DB=$$< OUT_DB=$$@ OUT_NETLIST=$(BUILD)/$(1)/5_global_place.v)
	@grep -h '^scan:\|^ties:\|^worst slack\|^tns' $(BUILD)/$(1)/5_global_place.log

$(BUILD)/$(1)/6_repair.inputs: flow/repair.tcl flow/$(1)/config.tcl $(FLOW_COMMON) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/6_repair.odb: $(BUILD)/$(1)/5_global_place.odb $(BUILD)/$(1)/6_repair.inputs
	$$(call layout,flow/repair.tcl,$$($(BUILD)/$(1)/env) IN_DB=$$< OUT_DB=$$@)

$(BUILD)/$(1)/7_detail_place.inputs: flow/detail_place.tcl flow/report.tcl flow/$(1)/config.tcl $(FLOW_COMMON) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/7_detail_place.odb: $(BUILD)/$(1)/6_repair.odb $(BUILD)/$(1)/7_detail_place.inputs
	$$(call layout,flow/detail_place.tcl,$$($(BUILD)/$(1)/env) IN_DB=$$< OUT_DB=$$@)
	$$(call layout,flow/report.tcl,$$($(BUILD)/$(1)/env) IN_DB=$$@ OUT_DEF=$(BUILD)/$(1)/7_detail_place.def \
	    OUT_NETLIST=$(BUILD)/$(1)/7_detail_place.v,$(BUILD)/$(1)/7_report)
	@grep -h '^worst slack\|^tns\|^Design area\|Total ' $(BUILD)/$(1)/7_report.log

# Behind the tree, repair sees both corners, and the port budgets follow the tree.
$(BUILD)/$(1)/routed_env = $$($(BUILD)/$(1)/env) CLOCK_TREE_BUILT=1 CORNERS="slow fast"
$(BUILD)/$(1)/views = $(foreach block,$(3),$(foreach corner,slow fast typ,$(BUILD)/$(block)/$(block)_$(corner).lib))

$(BUILD)/$(1)/8_clock_tree.inputs: flow/clock_tree.tcl flow/$(1)/config.tcl $(FLOW_COMMON) constraints/$(1).func.sdc FORCE
	$$(call stamp,)
$(BUILD)/$(1)/8_clock_tree.odb: $(BUILD)/$(1)/7_detail_place.odb $(BUILD)/$(1)/8_clock_tree.inputs $$($(BUILD)/$(1)/views)
	$$(call layout,flow/clock_tree.tcl,$$($(BUILD)/$(1)/routed_env) IN_DB=$$< OUT_DB=$$@)
	@grep -h 'CTS-0901\|^worst slack\|^tns' $(BUILD)/$(1)/8_clock_tree.log

$(BUILD)/$(1)/9_scan_hold.inputs: flow/scan_hold.tcl flow/$(1)/config.tcl $(FLOW_COMMON) constraints/$(1).shift.sdc FORCE
	$$(call stamp,)
$(BUILD)/$(1)/9_scan_hold.odb: $(BUILD)/$(1)/8_clock_tree.odb $(BUILD)/$(1)/9_scan_hold.inputs
	$$(call layout,flow/scan_hold.tcl,$$($(BUILD)/$(1)/routed_env) SDC=constraints/$(1).shift.sdc IN_DB=$$< OUT_DB=$$@)
	@grep -h '^worst slack\|^tns' $(BUILD)/$(1)/9_scan_hold.log

$(BUILD)/$(1)/10_global_route.inputs: flow/global_route.tcl flow/block_antennas.tcl flow/$(1)/config.tcl $(FLOW_COMMON) constraints/$(1).func.sdc FORCE
	$$(call stamp,)
$(BUILD)/$(1)/10_global_route.odb: $(BUILD)/$(1)/9_scan_hold.odb $(BUILD)/$(1)/10_global_route.inputs
	$$(call layout,flow/global_route.tcl,$$($(BUILD)/$(1)/routed_env) IN_DB=$$< OUT_DB=$$@)
	@grep -h 'GRT-90[01][0-9]\|^worst slack\|^tns\|ANT-000' $(BUILD)/$(1)/10_global_route.log

$(BUILD)/$(1)/11_detail_route.inputs: flow/detail_route.tcl flow/$(1)/config.tcl $(FLOW_COMMON) FORCE
	$$(call stamp,)
$(BUILD)/$(1)/11_detail_route.odb: $(BUILD)/$(1)/10_global_route.odb $(BUILD)/$(1)/11_detail_route.inputs
	$$(call layout,flow/detail_route.tcl,$$($(BUILD)/$(1)/routed_env) IN_DB=$$< OUT_DB=$$@)
	@grep -h 'DRT-0199\|DRT-9910\|ANT-000\|DRT-9905' $(BUILD)/$(1)/11_detail_route.log | tail -4

# The sign-off checks read the DEF, and the netlist goes to the equivalence check.
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/11_detail_route.odb flow/final.tcl
	$$(call layout,flow/final.tcl,$$($(BUILD)/$(1)/routed_env) IN_DB=$$< OUT_DEF=$$@ OUT_NETLIST=$(BUILD)/$(1)/final.v,$(BUILD)/$(1)/final)

# Timing on extracted wires, one session for each corner and mode.
$(BUILD)/$(1)/final_%.rpt: $(BUILD)/$(1)/11_detail_route.odb flow/final_timing.tcl flow/extract.tcl
	$$(call layout,flow/final_timing.tcl,$$($(BUILD)/$(1)/env) CLOCK_TREE_BUILT=1 CORNER=$$(lastword $$(subst _, ,$$*)) \
	    SDC=constraints/$(1).$$(firstword $$(subst _, ,$$*)).sdc IN_DB=$$< OUT_REPORT=$$@,$(BUILD)/$(1)/final_$$*)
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
$(PORT)/tga_port_%.lib: $(PORT)/11_detail_route.odb $(PORT)/abstract.inputs
	$(call layout,flow/abstract.tcl,$($(PORT)/env) CLOCK_TREE_BUILT=1 TIMING_VIEW=1 IN_DB=$< CORNER=$* OUT_LIB=$@,$(PORT)/abstract_$*)
$(PORT)/tga_port.lef: $(PORT)/11_detail_route.odb $(PORT)/abstract.inputs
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
port-route: $(PORT)/11_detail_route.odb $(PORT)/final.def $(call FINAL_REPORTS,tga_port)
port-gds: $(PORT)/final.gds
top-route: $(TOP)/11_detail_route.odb $(TOP)/final.def $(call FINAL_REPORTS,tga_top)
top-gds: $(TOP)/final.gds
route: port-route top-route
gds: port-gds top-gds

# SIGN-OFF
# Every level is rebuilt to GDS first, the partition ahead of the top.
signoff: port-gds port-route views top-gds top-route
	signoff run signoff/tga_port.toml
	signoff run signoff/tga_top.toml
	$(MAKE) checks

# HAND-OFF VIEWS
# GDS, LEF, Liberty at each corner, netlist, extracted parasitics and constraints of both
# levels, gathered in one folder for chip integration.
HANDOFF := $(BUILD)/handoff
TOP_VIEWS := $(TOP)/tga_top.lef $(foreach corner,slow typ fast,$(TOP)/tga_top_$(corner).lib)
$(TOP)/abstract.inputs: flow/abstract.tcl flow/extract.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)
$(TOP)/tga_top_%.lib: $(TOP)/11_detail_route.odb $(TOP)/abstract.inputs
	$(call layout,flow/abstract.tcl,$($(TOP)/env) CLOCK_TREE_BUILT=1 TIMING_VIEW=1 IN_DB=$< CORNER=$* OUT_LIB=$@,$(TOP)/abstract_$*)
$(TOP)/tga_top.lef: $(TOP)/11_detail_route.odb $(TOP)/abstract.inputs
	$(call layout,flow/abstract.tcl,$($(TOP)/env) CLOCK_TREE_BUILT=1 TIMING_VIEW=1 IN_DB=$< OUT_LEF=$@,$(TOP)/abstract_lef)

handoff: port-gds top-gds $(PORT_VIEWS) $(TOP_VIEWS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tga_port $(HANDOFF)/tga_top
	cp $(PORT)/final.gds $(PORT)/final.v $(PORT_VIEWS) $(HANDOFF)/tga_port/
	cp $(PORT)/final_func_slow.spef $(PORT)/final_func_fast.spef $(HANDOFF)/tga_port/
	cp constraints/tga_port.func.sdc constraints/tga_port.shift.sdc $(HANDOFF)/tga_port/
	cp $(TOP)/final.gds $(TOP)/final.v $(TOP_VIEWS) $(HANDOFF)/tga_top/
	cp $(TOP)/final_func_slow.spef $(TOP)/final_func_fast.spef $(HANDOFF)/tga_top/
	cp constraints/tga_top.func.sdc constraints/tga_top.shift.sdc $(HANDOFF)/tga_top/
	@ls -l $(HANDOFF)/tga_port $(HANDOFF)/tga_top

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

$(REFERENCE)/1_synth.inputs: $(RTL_FILES) $(SYNTH_SCRIPT) constraints/tga_top.sky130.sdc FORCE
	$(call stamp,$(KIT) $(SYNTH_DONT_USE))
$(REFERENCE)/1_synth.v: $(REFERENCE)/1_synth.inputs
	$(call synthesize,tga_top,constraints/tga_top.sky130.sdc,$(call memory_lib,$(SKY130_MEMORIES)),)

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

clean:
	rm -rf $(PORT) $(TOP) $(BUILD)/sky130

FORCE:

include ci.mk
include scripts/checks.mk
