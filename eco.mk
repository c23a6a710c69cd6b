# ECO 1: VERDICT INTERRUPTS
# Release 1.1 changes the routed release 1.0 top by script. The frozen RTL, testbench and
# constraints stay as they are; the change is a set of patches that make applies to a copy
# in the ECO's build folder, which synthesis, sign-off and the checks then read.
ECO := $(BUILD)/tga_top-eco1
RELEASE_TOP := $(BUILD)/tga_top
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(wildcard eco/model.patch eco/rtl.patch eco/tb.patch eco/constraints.patch)

.PHONY: eco-source eco-synth eco-route eco-gds eco-sky130 eco-checks eco-trace-sdf eco-handoff eco-picture eco-early

eco-source: $(ECO_SOURCE)/applied

$(ECO)/source.inputs: $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard constraints/*.sdc) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES))
$(ECO_SOURCE)/applied: $(ECO)/source.inputs
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb constraints $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -N -d $(ECO_SOURCE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@! find $(ECO_SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	@printf '%s\n' $(ECO_PATCHES) > $@

# SYNTHESIS OF THE CHANGED RTL
# The same script and settings as the release top, on the patched copy. Its netlist gives
# the cones that the ECO copies into the routed top, and sign-off proves the ECO against it.
ECO_RTL_LIST := $(RTL_FILES)
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(ECO_RTL_LIST))

$(ECO)/1_synth.inputs: $(ECO_SOURCE)/applied $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(@D)
	@{ cd $(ECO_SOURCE) && sha256sum $(ECO_RTL_LIST) constraints/tga_top.func.sdc && cd $(CURDIR) && \
	    sha256sum $(SYNTH_SCRIPT) && echo '$(KIT) $(SYNTH_DONT_USE) $(TOP_MEMORIES) tga_port'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
$(ECO)/1_synth.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO)/1_synth.v: $(ECO)/1_synth.inputs
	$(call synthesize,tga_top,$(ECO_SOURCE)/constraints/tga_top.func.sdc,$(foreach memory,$(TOP_MEMORIES),$(call memory_lib,$(memory))),tga_port)

eco-synth: $(ECO)/1_synth.v

# CONES
ECO_LIBS := $(CELL_LIB_SLOW) $(foreach memory,$(TOP_MEMORIES),$(call memory_lib,$(memory))) $(PORT)/tga_port_slow.lib
# The cones are cut where z3 proves a net equal to one of the released routed netlist,
# whose gates the flow resized and rebuilt since synthesis.
$(ECO)/cones.tcl: $(RELEASE_TOP)/final.v $(ECO)/1_synth.v scripts/eco_cones.py $(PORT)/tga_port_slow.lib
	python3 scripts/eco_cones.py --old $(RELEASE_TOP)/final.v --new $(ECO)/1_synth.v $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	    --out $@ > $(ECO)/cones.log || { cat $(ECO)/cones.log; exit 1; }
	@head -1 $(ECO)/cones.log

# ECO STAGE
# The routed release top is changed in one scripted stage, which writes the ECO's routed
# database. Everything behind it is the top's usual final steps on that database.
$(ECO)/env = LEVEL=tga_top MEMORIES="$(TOP_MEMORIES)" BLOCKS="tga_port" SDC=$(ECO_SOURCE)/constraints/tga_top.func.sdc
$(ECO)/routed_env = $($(ECO)/env) CLOCK_TREE_BUILT=1 CORNERS="slow fast"

$(ECO)/12_eco.inputs: flow/eco1.tcl flow/tga_top/config.tcl $(FLOW_COMMON) $(ECO_SOURCE)/applied FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/eco1.tcl flow/tga_top/config.tcl $(FLOW_COMMON); cd $(ECO_SOURCE) && sha256sum constraints/tga_top.*.sdc; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
$(ECO)/12_eco.odb: $(RELEASE_TOP)/11_detail_route.odb $(ECO)/cones.tcl $(ECO)/12_eco.inputs
	$(call layout,flow/eco1.tcl,$($(ECO)/routed_env) SHIFT_SDC=$(ECO_SOURCE)/constraints/tga_top.shift.sdc \
	    ECO_CONES=$(ECO)/cones.tcl IN_DB=$< OUT_DB=$@)
	@grep -h '^eco:' $(ECO)/12_eco.log | cut -c1-300

eco-route: $(ECO)/12_eco.odb

# REPAIR ON EXTRACTED WIRES
# What the change's paths still miss once extracted is mended in one more scripted round
# at the slow corner, on the change's own cells only.
$(ECO)/13_eco_repair.odb: $(ECO)/12_eco.odb flow/eco1_repair.tcl flow/extract.tcl
	$(call layout,flow/eco1_repair.tcl,$($(ECO)/env) CLOCK_TREE_BUILT=1 CORNER=slow ADDED=$(ECO)/12_eco.added IN_DB=$< OUT_DB=$@)
	@grep -h -A1 '^before repair' $(ECO)/13_eco_repair.log | tail -1

# FINAL VIEWS
$(ECO)/final.def: $(ECO)/13_eco_repair.odb flow/final.tcl
	$(call layout,flow/final.tcl,$($(ECO)/routed_env) IN_DB=$< OUT_DEF=$@ OUT_NETLIST=$(ECO)/final.v,$(ECO)/final)

$(ECO)/final_%.rpt: $(ECO)/13_eco_repair.odb flow/final_timing.tcl flow/extract.tcl
	$(call layout,flow/final_timing.tcl,$($(ECO)/env) CLOCK_TREE_BUILT=1 CORNER=$(lastword $(subst _, ,$*)) \
	    SDC=$(ECO_SOURCE)/constraints/tga_top.$(firstword $(subst _, ,$*)).sdc IN_DB=$< OUT_REPORT=$@,$(ECO)/final_$*)
	@grep -h '^final:' $@

$(ECO)/final.gds: $(ECO)/final.def flow/merge_gds.py $(PORT)/final.gds
	QT_QPA_PLATFORM=offscreen klayout -b -r flow/merge_gds.py -rd def=$< -rd gds=$@ -rd top=tga_top \
	    -rd lefs="$(call kit_lefs,$(TOP_MEMORIES),tga_port)" -rd cells="$(call kit_gds,$(TOP_MEMORIES),tga_port)" \
	    > $(ECO)/final_gds.log 2>&1 || { tail -20 $(ECO)/final_gds.log; exit 1; }
	@grep -h '^gds:' $(ECO)/final_gds.log

eco-gds: $(ECO)/final.gds $(ECO)/final.def $(call FINAL_REPORTS,tga_top-eco1)

# SKY130 REFERENCE OF THE CHANGE
# The trace comparison needs the reference synthesized from the same patched RTL.
ECO_REFERENCE := $(BUILD)/sky130-eco1/tga_top
ECO_SKY130_LIST := $(shell cat rtl/files.f rtl/kit/sky130/files.f 2>/dev/null)
eco-sky130: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory KIT=sky130 REFERENCE=$(ECO_REFERENCE) \
	    RTL_FILES="$(addprefix $(ECO_SOURCE)/,$(ECO_SKY130_LIST))" $(ECO_REFERENCE)/1_synth.v

# PROJECT CHECKS ON THE ECO BUILD
# The project's checks read the ECO's routed top and patched copy beside the release
# partition. Only the top's synthesis stamp is compared with the reference's, since the
# partition's netlist is the release's and the patches touch no module inside it.
ECO_CHECKS := $(BUILD)/checks-eco1
ECO_CHECK_SETTINGS = CHECK_BUILD=0 TOP=$(ECO) CHECKS=$(ECO_CHECKS) CHECK_SOURCE=$(ECO_SOURCE)/ \
    REFERENCE=$(ECO_REFERENCE) TRACE_RTL_STAMPS=$(ECO)/1_synth.inputs
ECO_CHECK_INPUTS = eco-gds eco-sky130 $(call FINAL_REPORTS,tga_top-eco1) port-gds port-route $(PORT)/1_synth.v

eco-checks: $(ECO_CHECK_INPUTS)
	$(MAKE) --no-print-directory -k $(ECO_CHECK_SETTINGS) checks

# The checks read the build as it stands (CHECK_BUILD=0), which would keep an SDF written
# from an earlier ECO build: it is written anew each run.
eco-trace-sdf: $(ECO_CHECK_INPUTS)
	rm -f $(ECO_CHECKS)/trace_sdf/tga_top_*.sdf
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) check-trace-sdf

# VIEWS AND HAND-OFF OF THE CHANGED TOP
# The hand-off of release 1.1: the partition's views are those of the release, the top's are
# written from the ECO's routed database with its patched constraints, and every view is
# read back, the top's netlist proved against the patched RTL.
ECO_HANDOFF_SETTINGS = TOP=$(ECO) TOP_DB=$(ECO)/13_eco_repair.odb HANDOFF=$(BUILD)/handoff-eco1 \
    READBACK=$(BUILD)/readback-eco1 HANDOFF_REFERENCE=eco-sky130 EQ_RTL_FILES="$(ECO_RTL_FILES)" \
    EQ_STAGES_tga_top=$(ECO)/1_synth.stages $(ECO_CHECK_SETTINGS)

eco-handoff: $(ECO_CHECK_INPUTS) views
	$(MAKE) --no-print-directory $(ECO_HANDOFF_SETTINGS) handoff

# PICTURE OF THE CHANGE
# The changed area of the top: released cells grey, the ECO's cells red, removed cells blue.
eco-picture: doc/tga_top_eco1_change.png
doc/tga_top_eco1_change.png: $(ECO)/final.def $(RELEASE_TOP)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(RELEASE_TOP)/final.def --final $(ECO)/final.def --out $(ECO)/change.svg
	convert $(ECO)/change.svg -colors 16 PNG8:$@

# EARLY CHECK
# The ECO's constraints and its synthesized netlist, as CI judges every level.
eco-early: $(ECO)/1_synth.v $(PORT_VIEWS)
	signoff run signoff/tga_top-eco1.toml --early $(ECO)/1_synth.v
