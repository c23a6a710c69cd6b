# HAND-OFF OF RELEASE 1.3.1
# The generic hand-off, pointed at the ECO's routed database, its patched RTL and
# constraints and the sky130 reference of that RTL, with release 1.3's partition beside
# it. To that come the routed DEF of both levels, the SDF of the chip at each corner, the
# masks that the ECO changed and the spare that each gate of the patch took. Every file
# is then compared with the build file that it was copied from.
ECO2_HANDOFF := $(BUILD)/handoff-eco2
ECO2_READBACK := $(BUILD)/readback-eco2
ECO2_HANDOFF_SETTINGS = ECO2_HANDOFF_BUILD=1 TOP_DB=$(ECO2)/12_eco2.odb HANDOFF=$(ECO2_HANDOFF) READBACK=$(ECO2_READBACK) \
    HANDOFF_REFERENCE=eco2-sky130 EQ_RTL_FILES="$(ECO2_RTL_FILES)" EQ_STAGES_tga_top=$(ECO2)/1_synth.stages \
    EQ_STAGES_tga_port=$(ECO2_SPARE_PORT)/1_synth.stages $(ECO2_CHECK_SETTINGS)

# The partition is release 1.3's as built. Its standalone constraints are made in the
# spares build where they are missing (make spares-handoff makes them too), and its views
# and constraints are never remade here, even where the ECO's copy of the constraints is
# newer than they are.
ECO2_PORT_KEPT := $(ECO2_SPARE_PORT)/tga_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_SPARE_PORT)/tga_port_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(ECO2_SPARE_PORT)/tga_port.$(mode).$(corner).sdc))

# The top's standalone constraints are written in the level's own settings, which must
# read the partition's timing views from the spares build, as the ECO's stages do.
ifeq ($(ECO2_HANDOFF_BUILD),1)
$(BUILD)/tga_top/env += BUILD=$(SPARES_BUILD)
endif

# SDF
# The chip at each corner as the trace with delays writes it (flow/write_sdf.tcl), from the
# routed netlists of both levels and the parasitics that the hand-off holds.
ECO2_SDFS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO2)/tga_top_$(corner).sdf)
$(ECO2)/tga_top_%.sdf: $(ECO2)/final.def $(ECO2)/tga_top_%.lib $(ECO2_SPARE_PORT)/tga_port_%.lib flow/write_sdf.tcl
	@$(call check_layout,flow/write_sdf.tcl,PORT_MEMORIES="$(PORT_MEMORIES)" TOP_MEMORIES="$(TOP_MEMORIES)" \
	    PORT_NETLIST=$(ECO2_SPARE_PORT)/final.v TOP_NETLIST=$(ECO2)/final.v PORT_SPEF=$(ECO2_SPARE_PORT)/tga_port_$*.spef \
	    TOP_SPEF=$(ECO2)/tga_top_$*.spef SDC=$(ECO2_SOURCE)/constraints/tga_top.func.sdc CORNER=$* OUT_SDF=$@,$(ECO2)/sdf_$*.log) \
	    || { rm -f $@; tail -20 $(ECO2)/sdf_$*.log; exit 1; }
	@grep -h '^sdf:' $(ECO2)/sdf_$*.log

# VIEWS AND THEIR BUILD FILES
# Pairs of a file of the hand-off and the build file that it must equal, "-" for the logs
# that the hand-off writes itself.
eco2_level_views = $(1)/$(1).gds $(2)/final.gds $(1)/$(1).def $(2)/final.def $(1)/$(1).lef $(2)/$(1).lef $(1)/$(1).v $(2)/final.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib $(2)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef $(2)/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1).$(mode).$(corner).sdc $(2)/$(1).$(mode).$(corner).sdc))
ECO2_HANDOFF_VIEWS = $(call eco2_level_views,tga_port,$(ECO2_SPARE_PORT)) $(call eco2_level_views,tga_top,$(ECO2)) \
    $(foreach corner,$(HANDOFF_CORNERS),tga_top/tga_top_$(corner).sdf $(ECO2)/tga_top_$(corner).sdf) \
    tga_top/tga_top_spares.rpt $(ECO2)/spares.rpt sky130/tga_top.v $(ECO2_REFERENCE)/1_synth.v \
    checks/masks.log $(ECO2)/masks.log checks/trace.log - checks/readback.log -

.PHONY: eco2-handoff eco2-handoff-fails
eco2-handoff: HANDOFF = $(ECO2_HANDOFF)
eco2-handoff: eco2-gds eco2-sky130 $(ECO2)/1_synth.v $(ECO2)/spares.rpt
	$(MAKE) --no-print-directory eco2-masks
	$(SPARES_MAKE) $(filter %.sdc,$(ECO2_PORT_KEPT))
	$(MAKE) --no-print-directory $(addprefix -o ,$(ECO2_PORT_KEPT)) $(ECO2_HANDOFF_SETTINGS) $(ECO2_SDFS) handoff

# The generic hand-off lists its files and drops its notes of origin. They are taken back
# from its MANIFEST so that the files added here are listed with them, the reference's
# with the target that made it.
	sed -n -E -e 's/\(make sky130\)$$/(make eco2-sky130)/' -e 's/^ *[0-9]+  [0-9a-f]{64}  ([^ ]+)  (.+)$$/\1\t\2/p' \
	    $(HANDOFF)/MANIFEST > $(HANDOFF)/origins
	@[ $$(wc -l < $(HANDOFF)/origins) -eq $$(grep -vc '^#' $(HANDOFF)/MANIFEST) ] \
	    || { echo "eco2-handoff: FAIL: a MANIFEST line of the generic hand-off was not parsed"; exit 1; }
	@$(call deliver,$(ECO2_SPARE_PORT)/final.def,tga_port/tga_port.def,routed DEF of release 1.3 by the router (flow/final.tcl))
	@$(call deliver,$(ECO2)/final.def,tga_top/tga_top.def,routed DEF of the ECO database by the router (flow/final.tcl))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call deliver,$(ECO2)/tga_top_$(corner).sdf,tga_top/tga_top_$(corner).sdf,delays and timing checks of the chip at the $(corner) corner from the routed netlists and the parasitics of the hand-off by the router (flow/write_sdf.tcl)) && ) true
	@$(call deliver,$(ECO2)/spares.rpt,tga_top/tga_top_spares.rpt,spare cell taken by each gate of the patch eco2/patch.v (scripts/eco_spares_map.py))
	@$(call deliver,$(ECO2)/masks.log,checks/masks.log,masks changed against the routed release 1.3 top with the frozen layers held by KLayout (scripts/mask_diff.py$(comma) make eco2-masks))
	python3 scripts/handoff_manifest.py $(HANDOFF) > $(HANDOFF)/MANIFEST && rm $(HANDOFF)/origins

	@printf '%s %s\n' $(ECO2_HANDOFF_VIEWS) > $(ECO2)/handoff_views.txt
	python3 scripts/handoff_check.py $(HANDOFF) $(ECO2)/handoff_views.txt

# The same check on a copy of the hand-off without the typical SDF and with two read data
# bits of the ECO netlist crossed, which must name both files.
ECO2_HANDOFF_FAILS := $(BUILD)/handoff-eco2-fails
eco2-handoff-fails:
	@[ -f $(ECO2_HANDOFF)/MANIFEST ] && [ -f $(ECO2)/handoff_views.txt ] \
	    || { echo "handoff-check: FAIL: no hand-off to copy, run make eco2-handoff first"; exit 1; }
	@rm -rf $(ECO2_HANDOFF_FAILS) && mkdir -p $(ECO2_HANDOFF_FAILS)
	@cp -a $(ECO2_HANDOFF) $(ECO2_HANDOFF_FAILS)/handoff
	@rm $(ECO2_HANDOFF_FAILS)/handoff/tga_top/tga_top_typ.sdf
	@sed -f tests/cases/handoff_crossed_bits.sed $(ECO2_HANDOFF)/tga_top/tga_top.v > $(ECO2_HANDOFF_FAILS)/handoff/tga_top/tga_top.v
	@! cmp -s $(ECO2_HANDOFF)/tga_top/tga_top.v $(ECO2_HANDOFF_FAILS)/handoff/tga_top/tga_top.v \
	    || { echo "handoff-check: FAIL: the bad case no longer applies"; exit 1; }
	@python3 scripts/handoff_check.py $(ECO2_HANDOFF_FAILS)/handoff $(ECO2)/handoff_views.txt > $(ECO2_HANDOFF_FAILS)/check.log 2>&1; \
	$(call reject,the hand-off check with the typical SDF removed and the netlist altered,$(ECO2_HANDOFF_FAILS)/check.log,^handoff-check: FAIL: tga_top/tga_top_typ.sdf is missing)
	@grep -E '^handoff-check: FAIL: tga_top/tga_top.v differs from' $(ECO2_HANDOFF_FAILS)/check.log \
	    || { echo "handoff-check: FAIL: the altered netlist was not found"; exit 1; }
