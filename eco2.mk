# ECO 2: VERDICT REGISTERS
# Release 1.3.1 moves the verdict interrupts of release 1.1 into a register pair of their
# own. The change is a patch in eco2/, applied to a copy after the release 1.1 patches.
ECO2 := $(BUILD)/tga_top-eco2
ECO2_SOURCE := $(ECO2)/src
ECO2_PATCHES := $(ECO_PATCHES) $(wildcard eco2/*.patch)

.PHONY: eco2-source eco2-synth eco2-gds eco2-picture

eco2-source: $(ECO2_SOURCE)/applied

$(ECO2)/source.inputs: $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard constraints/*.sdc) $(ECO2_PATCHES) FORCE
	$(call stamp,$(ECO2_PATCHES))
$(ECO2_SOURCE)/applied: $(ECO2)/source.inputs
	rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb constraints $(ECO2_SOURCE)/
	@for patch in $(ECO2_PATCHES); do \
	    patch -p1 -s -N -d $(ECO2_SOURCE) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; done
	@! find $(ECO2_SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	@printf '%s\n' $(ECO2_PATCHES) > $@

# SYNTHESIS OF THE CHANGED RTL
# The release settings give the netlist that sign-off proves the ECO against. A second
# synthesis may use only the spares' gate types, so that each gate of its changed cones
# has a spare to go to.
ECO2_RTL_FILES := $(addprefix $(ECO2_SOURCE)/,$(ECO_RTL_LIST))
SPARE_TYPES := $(shell sed -n 's/^\(sg13g2_[a-z0-9_]*\) .*/\1/p' flow/spare_cluster.txt)
CELL_NAMES := $(shell grep -oE '^ *cell *. *"?sg13g2_[a-z0-9_]+' $(CELL_LIB_SLOW) | grep -oE 'sg13g2_[a-z0-9_]+' | sort -u)
SPARE_DONT_USE := $(SYNTH_DONT_USE) $(filter-out $(SPARE_TYPES) sg13g2_df% sg13g2_sdf% sg13g2_tie% sg13g2_slgcp%,$(CELL_NAMES))

$(ECO2)/1_synth.inputs: $(ECO2_SOURCE)/applied $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(@D)
	@{ cd $(ECO2_SOURCE) && sha256sum $(ECO_RTL_LIST) constraints/tga_top.func.sdc && cd $(CURDIR) && \
	    sha256sum $(SYNTH_SCRIPT) && echo '$(KIT) $(SYNTH_DONT_USE) $(TOP_MEMORIES) tga_port'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
$(ECO2)/1_synth.v: RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2)/1_synth.v: $(ECO2)/1_synth.inputs
	$(call synthesize,tga_top,$(ECO2_SOURCE)/constraints/tga_top.func.sdc,$(foreach memory,$(TOP_MEMORIES),$(call memory_lib,$(memory))),tga_port)

$(ECO2)/spare/1_synth.inputs: $(ECO2)/1_synth.inputs flow/spare_cluster.txt
	@mkdir -p $(@D)
	@{ cat $<; echo '$(SPARE_DONT_USE)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
$(ECO2)/spare/1_synth.v: RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2)/spare/1_synth.v: SYNTH_DONT_USE := $(SPARE_DONT_USE)
$(ECO2)/spare/1_synth.v: $(ECO2)/spare/1_synth.inputs
	$(call synthesize,tga_top,$(ECO2_SOURCE)/constraints/tga_top.func.sdc,$(foreach memory,$(TOP_MEMORIES),$(call memory_lib,$(memory))),tga_port)

eco2-synth: $(ECO2)/1_synth.v $(ECO2)/spare/1_synth.v

# CONES
# The changed cones of the spare-type synthesis, cut where a net is proved equal to one of
# the routed release 1.3 top.
ECO2_BASE := $(SPARES_BUILD)/tga_top
ECO2_LIBS := $(CELL_LIB_SLOW) $(foreach memory,$(TOP_MEMORIES),$(call memory_lib,$(memory))) $(SPARES_BUILD)/tga_port/tga_port_slow.lib
$(ECO2)/cones.tcl: $(ECO2_BASE)/final.v $(ECO2)/spare/1_synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(ECO2_BASE)/final.v --new $(ECO2)/spare/1_synth.v --ignore spare_ --prefix eco2 --prove-unchanged --jobs 4 $(foreach lib,$(ECO2_LIBS),--lib $(lib)) \
	    --out $@ > $(ECO2)/cones.log || { cat $(ECO2)/cones.log; exit 1; }
	@head -2 $(ECO2)/cones.log

# PATCH
# The change as gates of the spares' types between nets of the routed release 1.3 top:
# eco2/patch.v, written by eco2/patch.py, with the nets of its ports in eco2/ports.txt.
ECO2_SPARE_PORT := $(SPARES_BUILD)/tga_port
ECO2_PATCH := eco2/patch.v

# MAP TO SPARES
$(ECO2)/spares.tcl: $(ECO2_PATCH) eco2/ports.txt $(ECO2_BASE)/final.def scripts/eco_spares_map.py
	@mkdir -p $(@D)
	python3 scripts/eco_spares_map.py $(ECO2_PATCH) eco2/ports.txt $(ECO2_BASE)/final.def $@ $(ECO2)/spares.rpt \
	    > $(ECO2)/spares.log || { cat $(ECO2)/spares.log; exit 1; }
	@cat $(ECO2)/spares.log

# ECO STAGE
# The routed release 1.3 top is changed in wiring alone, with its spares, and on the
# layers up to ECO2_TOP_LAYER alone, in four steps: the connections of the patch on the
# database (flow/eco2.tcl); a scratch layout from its DEF in which the wiring above those
# layers is special wiring, which the router can neither move nor route again
# (scripts/eco2_scratch_def.py); the routing there (flow/eco2_route.tcl); and the wiring
# that changed written into the database (scripts/eco2_wires.py, flow/eco2_wires.tcl).
ECO2_TOP_LAYER ?= Metal3
$(ECO2)/env = LEVEL=tga_top MEMORIES="$(TOP_MEMORIES)" BLOCKS="tga_port" SDC=$(ECO2_SOURCE)/constraints/tga_top.func.sdc \
    BUILD=$(SPARES_BUILD)
$(ECO2)/routed_env = $($(ECO2)/env) CLOCK_TREE_BUILT=1 CORNERS="slow fast"
$(ECO2)/12_eco2.inputs: flow/eco2.tcl flow/eco2_route.tcl flow/eco2_wires.tcl scripts/eco2_scratch_def.py scripts/eco2_wires.py \
    flow/tga_top/config.tcl $(FLOW_COMMON) $(ECO_LAYOUT_HOOKS) $(ECO2_SOURCE)/applied FORCE
	$(call stamp,$(ECO2_TOP_LAYER))
$(ECO2)/12_eco2_connect.odb: $(ECO2_BASE)/11_detail_route.odb $(ECO2)/spares.tcl $(ECO2)/12_eco2.inputs
	$(call layout,flow/eco2.tcl,$($(ECO2)/routed_env) ECO_MAP=$(ECO2)/spares.tcl IN_DB=$< OUT_DB=$@ \
	    OUT_DEF=$(ECO2)/12_eco2_connect.def OUT_NETS=$(ECO2)/12_eco2.nets)
	@grep -h '^eco2:' $(ECO2)/12_eco2_connect.log
$(ECO2)/12_eco2_scratch.def: $(ECO2)/12_eco2_connect.odb scripts/eco2_scratch_def.py
	python3 scripts/eco2_scratch_def.py $(ECO2)/12_eco2_connect.def $(ECO2)/12_eco2.nets $(ECO2_TOP_LAYER) $@ $(ECO2)/12_eco2.kept \
	    $(call kit_lefs,$(TOP_MEMORIES)) $(ECO2_SPARE_PORT)/tga_port.lef
$(ECO2)/12_eco2_routed.def: $(ECO2)/12_eco2_scratch.def flow/eco2_route.tcl
	$(call layout,flow/eco2_route.tcl,$($(ECO2)/env) ECO_TOP_LAYER=$(ECO2_TOP_LAYER) ECO_NETS=$(ECO2)/12_eco2.nets IN_DEF=$< OUT_DEF=$@)
	@grep -h '^eco2-route:\|$(PNR_GLOBAL_ROUTE_LINES)\|$(PNR_DETAIL_ROUTE_LINES)' $(ECO2)/12_eco2_routed.log
$(ECO2)/12_eco2_wires.tcl: $(ECO2)/12_eco2_routed.def scripts/eco2_wires.py
	python3 scripts/eco2_wires.py $(ECO2)/12_eco2_routed.def $(ECO2)/12_eco2_connect.def $(ECO2)/12_eco2.kept $(ECO2_TOP_LAYER) $(TECH_LEF) $@
$(ECO2)/12_eco2.odb: $(ECO2)/12_eco2_connect.odb $(ECO2)/12_eco2_wires.tcl flow/eco2_wires.tcl $(ECO2)/12_eco2.inputs
	$(call layout,flow/eco2_wires.tcl,$($(ECO2)/routed_env) ECO_LAYOUT_HOOKS=$(ECO_LAYOUT_HOOKS) \
	    ECO_WIRES=$(ECO2)/12_eco2_wires.tcl IN_DB=$< OUT_DB=$@)
	@grep -h '^eco2-wires:' $(ECO2)/12_eco2.log

# The wiring stage on a copy of its script with one path of a changed net left out, which
# the router's check must count as an open.
.PHONY: eco2-wires-fails
eco2-wires-fails: $(ECO2)/12_eco2_connect.odb $(ECO2)/12_eco2_wires.tcl
	@mkdir -p $(ECO2)/bad
	@python3 tests/cases/eco2_wires_cut.py $(ECO2)/12_eco2_wires.tcl $(ECO2)/bad/12_eco2_wires.tcl
	@rm -f $(ECO2)/bad/12_eco2.odb; $(MAKE) --no-print-directory $(ECO2)/bad/12_eco2.odb > $(ECO2)/bad/make.log 2>&1; \
	$(call reject,the ECO wiring stage with a path of a changed net left out,$(ECO2)/bad/12_eco2.log,^\[ERROR.*eco2-wires: [1-9][0-9]* opens|eco2-wires: [1-9][0-9]* opens)
$(ECO2)/bad/12_eco2.odb: $(ECO2)/12_eco2_connect.odb $(ECO2)/bad/12_eco2_wires.tcl
	$(call layout,flow/eco2_wires.tcl,$($(ECO2)/routed_env) ECO_LAYOUT_HOOKS=$(ECO_LAYOUT_HOOKS) \
	    ECO_WIRES=$(ECO2)/bad/12_eco2_wires.tcl IN_DB=$< OUT_DB=$@)

# FINAL VIEWS
$(ECO2)/final.def: $(ECO2)/12_eco2.odb flow/final.tcl
	$(call layout,flow/final.tcl,$($(ECO2)/routed_env) IN_DB=$< OUT_DEF=$@ OUT_NETLIST=$(ECO2)/final.v,$(ECO2)/final)

$(ECO2)/final_%.rpt: $(ECO2)/12_eco2.odb flow/final_timing.tcl flow/extract.tcl
	$(call layout,flow/final_timing.tcl,$($(ECO2)/env) CLOCK_TREE_BUILT=1 CORNER=$(lastword $(subst _, ,$*)) \
	    SDC=$(ECO2_SOURCE)/constraints/tga_top.$(firstword $(subst _, ,$*)).sdc IN_DB=$< OUT_REPORT=$@,$(ECO2)/final_$*)
	@grep -h '^final:' $@

$(ECO2)/final.gds: $(ECO2)/final.def flow/merge_gds.py $(ECO2_SPARE_PORT)/final.gds
	QT_QPA_PLATFORM=offscreen klayout -b -r flow/merge_gds.py -rd def=$< -rd gds=$@ -rd top=tga_top \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(foreach memory,$(TOP_MEMORIES),$(firstword $(wildcard $(IHP_PLATFORM)/lef/$(memory).lef) $(IHP_REFS)/sg13g2_sram/lef/$(memory).lef)) $(ECO2_SPARE_PORT)/tga_port.lef" \
	    -rd cells="$(IHP_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach memory,$(TOP_MEMORIES),$(firstword $(wildcard $(IHP_PLATFORM)/gds/$(memory).gds) $(IHP_REFS)/sg13g2_sram/gds/$(memory).gds)) $(ECO2_SPARE_PORT)/final.gds" \
	    > $(ECO2)/final_gds.log 2>&1 || { tail -20 $(ECO2)/final_gds.log; exit 1; }
	@grep -h '^gds:' $(ECO2)/final_gds.log

eco2-gds: $(ECO2)/final.gds $(ECO2)/final.def $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO2)/final_$(mode)_$(corner).rpt))

# PICTURE
# The die with its partitions and memories, and the wires that the ECO changed and the
# spares that it used.
eco2-picture: doc/tga_top_eco2_change.png
doc/tga_top_eco2_change.png: $(ECO2)/final.def $(ECO2_BASE)/final.def $(ECO2)/spares.tcl scripts/eco2_picture.py
	python3 scripts/eco2_picture.py $(ECO2_BASE)/final.def $(ECO2)/final.def $(ECO2)/spares.rpt $(ECO2)/change.mvg \
	    $(ECO2_SPARE_PORT)/tga_port.lef $(foreach memory,$(TOP_MEMORIES),$(firstword $(wildcard $(IHP_PLATFORM)/lef/$(memory).lef) $(IHP_REFS)/sg13g2_sram/lef/$(memory).lef))
	convert mvg:$(ECO2)/change.mvg +dither -colors 32 PNG8:$@

# MASKS
# The masks that the ECO changes: each routing and via layer of the kit's layer map
# (flow/mask_layers.txt), the top cell's own wiring and vias, compared between the routed
# release 1.3 top and the ECO (scripts/mask_diff.py). The layers that sign-off keeps
# frozen must be unchanged; a check with Metal1 held as well must fail.
ECO2_FROZEN_LAYERS := Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
.PHONY: eco2-masks eco2-masks-fails
eco2-masks: $(ECO2)/final.gds
	@$(PYTHON_EXE) scripts/mask_diff.py $(ECO2_BASE)/final.gds $< tga_top flow/mask_layers.txt \
	    --keep $(ECO2_FROZEN_LAYERS) > $(ECO2)/masks.log 2>&1; status=$$?; cat $(ECO2)/masks.log; exit $$status
eco2-masks-fails: $(ECO2)/final.gds
	@mkdir -p $(CHECKS)
	@$(PYTHON_EXE) scripts/mask_diff.py $(ECO2_BASE)/final.gds $< tga_top flow/mask_layers.txt \
	    --keep $(ECO2_FROZEN_LAYERS) Metal1 > $(CHECKS)/eco2_masks_bad.log 2>&1; \
	$(call reject,masks of the ECO with Metal1 held,$(CHECKS)/eco2_masks_bad.log,layers that must not change did: Metal1)

# TRACE WITH DELAYS
# The workload on the routed ECO top and the spares partition, with the delays and timing
# checks of each corner, against the sky130 reference synthesized from the same patched
# RTL (the project's trace check, read from the ECO's build). Only the top's synthesis
# stamp is compared with the reference's, since the patch touches no module of the
# partition.
ECO2_REFERENCE := $(BUILD)/sky130-eco2/tga_top
ECO2_CHECK_SETTINGS = CHECK_BUILD=0 PORT=$(SPARES_BUILD)/tga_port TOP=$(ECO2) CHECKS=$(BUILD)/checks-eco2 \
    CHECK_SOURCE=$(ECO2_SOURCE)/ REFERENCE=$(ECO2_REFERENCE) \
    TRACE_RTL_STAMPS=$(ECO2)/1_synth.inputs
.PHONY: eco2-sky130 eco2-trace-sdf
eco2-sky130: $(ECO2_SOURCE)/applied
	$(MAKE) --no-print-directory KIT=sky130 REFERENCE=$(ECO2_REFERENCE) \
	    RTL_FILES="$(addprefix $(ECO2_SOURCE)/,$(ECO_SKY130_LIST))" $(ECO2_REFERENCE)/1_synth.v
# The SDF is written anew each run, as for the release 1.1 ECO.
eco2-trace-sdf: eco2-gds eco2-sky130 $(ECO2)/1_synth.v
	rm -f $(BUILD)/checks-eco2/trace_sdf/tga_top_*.sdf
	$(MAKE) --no-print-directory $(ECO2_CHECK_SETTINGS) check-trace-sdf
