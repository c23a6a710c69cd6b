# RELEASE 1.3: SPARE CELLS
# Release 1.3 is the release 1.1 function at 133 MHz, built in full at both levels with
# spare clusters placed after global placement. Its source is a copy of the tree with the
# release 1.1 patches on it. SPARES=1 builds that copy in a folder of its own with the
# level rules, checks and views of the release, and the spare stage.
SPARES_BUILD := $(BUILD)/spares
SPARES_SETTINGS = SPARES=1 BUILD=$(SPARES_BUILD) SOURCE=$(SPARES_BUILD)/src/ RELEASE_BUILD=$(BUILD) \
    CHECK_SOURCE=$(SPARES_BUILD)/src/
SPARES_MAKE = $(MAKE) --no-print-directory $(SPARES_SETTINGS)

.PHONY: spares-source spares-synth spares-place spares-views spares-gds spares-sky130 spares-checks \
    spares-trace-sdf spares-checks-fails spares-capture-hold \
    spares-early spares-signoff spares-signoff-release spares-handoff check-spares check-spares-fails

# SOURCE COPY
# Made inside the spares build's own make, where SOURCE names it.
# A build of a later release on the spares flow names its own patches (SOURCE_PATCHES).
ifeq ($(SPARES),1)
SOURCE_PATCHES ?= $(ECO_PATCHES)
$(BUILD)/source.inputs: $(wildcard rtl/*.sv rtl/*.f rtl/kit/*/*.sv rtl/kit/*/*.f tb/*.sv constraints/*.sdc) \
    $(SOURCE_PATCHES) FORCE
	$(call stamp,$(SOURCE_PATCHES))
$(SOURCE)applied: $(BUILD)/source.inputs
	rm -rf $(SOURCE) && mkdir -p $(SOURCE)
	cp -r rtl tb constraints $(SOURCE)
	@for patch in $(SOURCE_PATCHES); do \
	    patch -p1 -s -N -d $(SOURCE) < $$patch || { echo "spares: $$patch does not apply"; exit 1; }; done
	@! find $(SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	@printf '%s\n' $(SOURCE_PATCHES) > $@
$(SOURCE)rtl/%: $(SOURCE)applied ;
$(SOURCE)tb/%: $(SOURCE)applied ;
$(SOURCE)constraints/%: $(SOURCE)applied ;

# DROP-IN PINS
$(BUILD)/tga_port/2_floorplan.inputs: $(RELEASE_BUILD)/tga_port/final.def flow/release_pins.tcl
$(BUILD)/tga_top/2_floorplan.inputs: $(RELEASE_BUILD)/tga_top/final.def flow/release_pins.tcl
$(BUILD)/tga_port/env += RELEASE_DEF=$(RELEASE_BUILD)/tga_port/final.def
$(BUILD)/tga_top/env += RELEASE_DEF=$(RELEASE_BUILD)/tga_top/final.def
endif

spares-source:
	$(SPARES_MAKE) $(SPARES_BUILD)/src/applied

# LEVELS
spares-synth:
	$(SPARES_MAKE) port-synth top-synth
spares-place: $(RELEASE_LEVELS)
	$(SPARES_MAKE) port-place top-place
spares-views: $(RELEASE_LEVELS)
	$(SPARES_MAKE) views
spares-gds: $(RELEASE_LEVELS)
	$(SPARES_MAKE) port-gds port-route views top-gds top-route

# SKY130 REFERENCE
spares-sky130:
	$(SPARES_MAKE) sky130

# PROJECT CHECKS
spares-checks: spares-gds spares-sky130
	$(SPARES_MAKE) -k checks check-spares

spares-trace-sdf: spares-gds spares-sky130
	$(SPARES_MAKE) check-trace-sdf

spares-checks-fails: spares-gds spares-sky130
	$(SPARES_MAKE) -k checks-fails check-spares-fails

# Hold in a capture that pulses both clocks, on the spares top with its own constraints
spares-capture-hold: spares-gds
	$(SPARES_MAKE) capture-hold capture-hold-fails

# EARLY CHECK
spares-early: $(RELEASE_LEVELS)
	$(SPARES_MAKE) $(SPARES_BUILD)/tga_port/7_detail_place.odb $(SPARES_BUILD)/tga_top/1_synth.v views
	signoff run signoff/tga_port-spares.toml --early $(SPARES_BUILD)/tga_port/7_detail_place.def
	signoff run signoff/tga_top-spares.toml --early $(SPARES_BUILD)/tga_top/1_synth.v

# SIGN-OFF
# The partition's run ahead of the top's, since the top reads the partition's signed-off
# views, then the project's checks and the trace with extracted delays on the same build.
# SIGNOFF_FLAGS takes --record after a change that moves the recorded figures.
SPARES_SIGNOFF_CONFIGS := tga_port-spares tga_top-spares
spares-signoff: spares-gds spares-sky130
	@failed=0; mkdir -p $(SPARES_BUILD)/signoff; \
	for config in $(SPARES_SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) > $(SPARES_BUILD)/signoff/$$config.log 2>&1 || failed=1; \
	    grep -E '^(FAIL|SIGNOFF)' $(SPARES_BUILD)/signoff/$$config.log || { echo "spares-signoff: no verdict from $$config"; failed=1; }; \
	    [ $$failed = 0 ] || break; done; \
	for target in spares-checks spares-trace-sdf; do \
	    $(MAKE) --no-print-directory $$target || { echo "spares-signoff: make $$target failed"; failed=1; }; done; \
	exit $$failed

# The release bars, in runs of their own, since a run with --release compares its figures
# with the record and cannot write it.
spares-signoff-release: spares-gds spares-sky130
	@failed=0; mkdir -p $(SPARES_BUILD)/signoff-release; \
	for config in $(SPARES_SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml --release --out $(SPARES_BUILD)/signoff-release/$$config \
	        > $(SPARES_BUILD)/signoff-release/$$config.log 2>&1 || failed=1; \
	    grep -E '^(FAIL|SIGNOFF)' $(SPARES_BUILD)/signoff-release/$$config.log || { echo "spares-signoff-release: no verdict from $$config"; failed=1; }; \
	    [ $$failed = 0 ] || break; done; \
	exit $$failed

# HAND-OFF
spares-handoff: spares-gds spares-sky130
	$(SPARES_MAKE) CHECKS=$(SPARES_BUILD)/checks-handoff handoff

# SPARE COUNT
# Every spare of the lists must stand in the routed netlist of its level with its master,
# its output open and each input on a tie cell of its own cluster (the flop's clock on
# its group's clock).
SPARES_NETLIST_PORT ?= $(BUILD)/tga_port/final.v
SPARES_NETLIST_TOP ?= $(BUILD)/tga_top/final.v
check-spares:
	@mkdir -p $(CHECKS)
	@failed=0; \
	$(call run_check,spares tga_port,$(CHECKS)/spares_tga_port.log,\
	    python3 scripts/spares_check.py flow/spare_cluster.txt flow/tga_port/spares.txt $(SPARES_NETLIST_PORT) tga_port); \
	$(call run_check,spares tga_top,$(CHECKS)/spares_tga_top.log,\
	    python3 scripts/spares_check.py flow/spare_cluster.txt flow/tga_top/spares.txt $(SPARES_NETLIST_TOP) tga_top); \
	exit $$failed

# A partition netlist with one spare gone and one spare's output driving a net.
check-spares-fails:
	@mkdir -p $(CHECKS)/spares_bad
	@sed -f tests/cases/spares_bad.sed $(SPARES_NETLIST_PORT) > $(CHECKS)/spares_bad/tga_port.v
	@! cmp -s $(SPARES_NETLIST_PORT) $(CHECKS)/spares_bad/tga_port.v || { echo "spares: FAIL: the bad case no longer applies"; exit 1; }
	@python3 scripts/spares_check.py flow/spare_cluster.txt flow/tga_port/spares.txt $(CHECKS)/spares_bad/tga_port.v tga_port \
	    > $(CHECKS)/spares_bad.log 2>&1; \
	$(call reject,spares on a partition with a spare missing and one connected,$(CHECKS)/spares_bad.log,spare_logic1_0 is missing)
	@grep -q 'spare_logic2_0 drives' $(CHECKS)/spares_bad.log || { echo "spares: FAIL: the connected spare was not found"; exit 1; }
