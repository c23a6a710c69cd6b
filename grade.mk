# 150 MHZ GRADE
# Release 1.2 is the release 1.1 function at a 6.666 ns core clock, built in full at both
# levels. Its source is a copy of the tree with the release 1.1 patches and the grade's own
# patches on it. GRADE=150 builds that copy in a folder of its own with the level rules,
# checks and views of the release, and adds the setup repair on extracted wires.
GRADE_BUILD := $(BUILD)/grade150
GRADE_PATCHES := $(ECO_PATCHES) $(wildcard grade/150/*.patch)
GRADE_PERIOD := 6.666
GRADE_SETTINGS = GRADE=150 BUILD=$(GRADE_BUILD) SOURCE=$(GRADE_BUILD)/src/ ROUTED=12_route_repair RELEASE_BUILD=$(BUILD) \
    CHECK_SOURCE=$(GRADE_BUILD)/src/ TRACE_PLUSARGS="+test=workload +seed=1 +period_ns=$(GRADE_PERIOD)" \
    TRACE_SDF_PLUSARGS="+test=workload +seed=1 +period_ns=$(GRADE_PERIOD)"
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_SETTINGS)

.PHONY: grade-source grade-synth grade-place grade-views grade-gds grade-sky130 grade-checks grade-trace-sdf \
    grade-early grade-pictures

# SOURCE COPY
# Made inside the grade's own make, where SOURCE names it.
ifeq ($(GRADE),150)
$(BUILD)/source.inputs: $(wildcard rtl/*.sv rtl/*.f rtl/kit/*/*.sv rtl/kit/*/*.f tb/*.sv constraints/*.sdc) \
    $(GRADE_PATCHES) FORCE
	$(call stamp,$(GRADE_PATCHES))
$(SOURCE)applied: $(BUILD)/source.inputs
	rm -rf $(SOURCE) && mkdir -p $(SOURCE)
	cp -r rtl tb constraints $(SOURCE)
	@for patch in $(GRADE_PATCHES); do \
	    patch -p1 -s -N -d $(SOURCE) < $$patch || { echo "grade: $$patch does not apply"; exit 1; }; done
	@! find $(SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	@printf '%s\n' $(GRADE_PATCHES) > $@
$(SOURCE)rtl/%: $(SOURCE)applied ;
$(SOURCE)tb/%: $(SOURCE)applied ;
$(SOURCE)constraints/%: $(SOURCE)applied ;

# DROP-IN PINS
# Each level's floorplan puts its pins where the routed release level has them.
$(BUILD)/tga_port/2_floorplan.inputs: $(RELEASE_BUILD)/tga_port/final.def flow/release_pins.tcl
$(BUILD)/tga_top/2_floorplan.inputs: $(RELEASE_BUILD)/tga_top/final.def flow/release_pins.tcl
$(BUILD)/tga_port/env += RELEASE_DEF=$(RELEASE_BUILD)/tga_port/final.def
$(BUILD)/tga_top/env += RELEASE_DEF=$(RELEASE_BUILD)/tga_top/final.def
endif

# The grade's floorplans read the routed release levels.
RELEASE_LEVELS := $(PORT)/final.def $(TOP)/final.def

grade-source:
	$(GRADE_MAKE) $(GRADE_BUILD)/src/applied

# LEVELS
grade-synth:
	$(GRADE_MAKE) port-synth top-synth
grade-place: $(RELEASE_LEVELS)
	$(GRADE_MAKE) port-place top-place
grade-views: $(RELEASE_LEVELS)
	$(GRADE_MAKE) views
grade-gds: $(RELEASE_LEVELS)
	$(GRADE_MAKE) port-gds port-route views top-gds top-route
grade-pictures:
	$(GRADE_MAKE) pictures

# SKY130 REFERENCE OF THE GRADE
# Built from the grade's copy of the tree at the reference's own 12 ns constraints.
grade-sky130:
	$(GRADE_MAKE) sky130

# PROJECT CHECKS ON THE GRADE
grade-checks: grade-gds grade-sky130
	$(GRADE_MAKE) -k checks

grade-trace-sdf: grade-gds grade-sky130
	$(GRADE_MAKE) check-trace-sdf

# EARLY CHECK
# The partition as placed and the top as synthesized, as CI judges the release levels.
grade-early: $(RELEASE_LEVELS)
	$(GRADE_MAKE) $(GRADE_BUILD)/tga_port/7_detail_place.odb $(GRADE_BUILD)/tga_top/1_synth.v views
	signoff run signoff/tga_port-grade150.toml --early $(GRADE_BUILD)/tga_port/7_detail_place.def
	signoff run signoff/tga_top-grade150.toml --early $(GRADE_BUILD)/tga_top/1_synth.v

# HOLD IN CAPTURE
# The capture hold between pclk and clk flops on each top build: release 1.0, the ECO of
# release 1.1 and the grade.
.PHONY: capture-hold-builds
# Each build is checked although another fails.
capture-hold-builds: top-gds top-route eco-gds grade-gds
	@status=0; \
	$(MAKE) --no-print-directory capture-hold || status=1; \
	$(MAKE) --no-print-directory capture-hold CAPTURE_TOP=$(ECO) CAPTURE_CONSTRAINTS=$(ECO_SOURCE)/constraints || status=1; \
	$(GRADE_MAKE) CAPTURE_NAME=tga_top-grade150 capture-hold || status=1; \
	exit $$status

# HAND-OFF OF THE GRADE
# The views of both grade levels with their sky130 reference, each read back, in the
# grade's own hand-off folder. The release hand-off makes them too. The trace comparison
# of the hand-off keeps its files apart from those of the grade's checks, which may run
# at the same time.
.PHONY: grade-handoff
grade-handoff: grade-gds grade-sky130
	$(GRADE_MAKE) CHECKS=$(GRADE_BUILD)/checks-handoff handoff
# A spares build's own hand-off and that of release 1.3.1 leave the grade out.
ifeq ($(GRADE)$(SPARES)$(ECO2_HANDOFF_BUILD),133)
handoff: grade-handoff
endif

# PICTURE
# The grade's routed top, drawn as the release's are.
doc/tga_top_grade150_routed.png: grade-gds
	$(GRADE_MAKE) $(GRADE_BUILD)/tga_top/tga_top.png
	convert $(GRADE_BUILD)/tga_top/tga_top.png -colors 64 PNG8:$@
