# RELEASE 1.4: POWER
# Release 1.4 is the release 1.3.1 function with more clock gates, built in full at both
# levels on the spares flow. Its source is a copy of the tree with the release 1.1 and
# release 1.3.1 patches and then lowpower/rtl.patch on it. LOWPOWER=1 builds that copy in
# a folder of its own, with release 1.3's routed DEFs as the drop-in's outline and pins.
LOWPOWER_BUILD := $(BUILD)/lowpower
LOWPOWER_PATCHES := $(ECO2_PATCHES) $(wildcard lowpower/*.patch)
LOWPOWER_SETTINGS = SPARES=1 LOWPOWER=1 BUILD=$(LOWPOWER_BUILD) SOURCE=$(LOWPOWER_BUILD)/src/ RELEASE_BUILD=$(SPARES_BUILD) \
    CHECK_SOURCE=$(LOWPOWER_BUILD)/src/ SOURCE_PATCHES="$(LOWPOWER_PATCHES)"
LOWPOWER_MAKE = $(MAKE) --no-print-directory $(LOWPOWER_SETTINGS)
LOWPOWER_RELEASE_DEFS := $(SPARES_BUILD)/tga_port/final.def $(SPARES_BUILD)/tga_top/final.def

.PHONY: lowpower-source lowpower-synth lowpower-place lowpower-views lowpower-gds lowpower-sky130 lowpower-checks \
    lowpower-trace-sdf lowpower-checks-fails lowpower-capture-hold lowpower-early lowpower-signoff \
    lowpower-signoff-release

lowpower-source:
	$(LOWPOWER_MAKE) $(LOWPOWER_BUILD)/src/applied

# LEVELS
lowpower-synth:
	$(LOWPOWER_MAKE) port-synth top-synth
lowpower-place: spares-gds
	$(LOWPOWER_MAKE) port-place top-place
lowpower-views: spares-gds
	$(LOWPOWER_MAKE) views
lowpower-gds: spares-gds
	$(LOWPOWER_MAKE) port-gds port-route views top-gds top-route

# SKY130 REFERENCE
lowpower-sky130:
	$(LOWPOWER_MAKE) sky130

# PROJECT CHECKS
lowpower-checks: lowpower-gds lowpower-sky130
	$(LOWPOWER_MAKE) -k checks check-spares

lowpower-trace-sdf: lowpower-gds lowpower-sky130
	$(LOWPOWER_MAKE) check-trace-sdf

lowpower-checks-fails: lowpower-gds lowpower-sky130
	$(LOWPOWER_MAKE) -k checks-fails check-spares-fails

lowpower-capture-hold: lowpower-gds
	$(LOWPOWER_MAKE) capture-hold capture-hold-fails

# EARLY CHECK
lowpower-early: spares-gds
	$(LOWPOWER_MAKE) $(LOWPOWER_BUILD)/tga_port/7_detail_place.odb $(LOWPOWER_BUILD)/tga_top/1_synth.v views
	signoff run signoff/tga_port-lowpower.toml --early $(LOWPOWER_BUILD)/tga_port/7_detail_place.def
	signoff run signoff/tga_top-lowpower.toml --early $(LOWPOWER_BUILD)/tga_top/1_synth.v

# SIGN-OFF
# The partition's run ahead of the top's, since the top counts the partition's power and
# reads its signed-off views, then the release bars in runs of their own.
LOWPOWER_SIGNOFF_CONFIGS := tga_port-lowpower tga_top-lowpower
lowpower-signoff: lowpower-gds lowpower-sky130
	@failed=0; mkdir -p $(LOWPOWER_BUILD)/signoff; \
	for config in $(LOWPOWER_SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) > $(LOWPOWER_BUILD)/signoff/$$config.log 2>&1 || failed=1; \
	    grep -E '^(FAIL|SIGNOFF)' $(LOWPOWER_BUILD)/signoff/$$config.log || { echo "lowpower-signoff: no verdict from $$config"; failed=1; }; \
	    [ $$failed = 0 ] || break; done; \
	exit $$failed

lowpower-signoff-release: lowpower-gds lowpower-sky130
	@failed=0; mkdir -p $(LOWPOWER_BUILD)/signoff-release; \
	for config in $(LOWPOWER_SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml --release --out $(LOWPOWER_BUILD)/signoff-release/$$config \
	        > $(LOWPOWER_BUILD)/signoff-release/$$config.log 2>&1 || failed=1; \
	    grep -E '^(FAIL|SIGNOFF)' $(LOWPOWER_BUILD)/signoff-release/$$config.log || { echo "lowpower-signoff-release: no verdict from $$config"; failed=1; }; \
	    [ $$failed = 0 ] || break; done; \
	exit $$failed

# POWER BREAKDOWN
# Sign-off's power of each instance summed by unit and cell class, with the clock gates and
# the largest register groups, for the last two releases and release 1.4. Each table reads
# a whole sign-off run of its configuration and the routed netlist that the run judged.
POWER_BREAKDOWN_CONFIGS := tga_port-spares tga_top-eco2 tga_port-lowpower tga_top-lowpower
power_netlist_tga_port-spares := $(SPARES_BUILD)/tga_port/final.v
power_netlist_tga_top-eco2 := $(ECO2)/final.v
power_netlist_tga_port-lowpower := $(LOWPOWER_BUILD)/tga_port/final.v
power_netlist_tga_top-lowpower := $(LOWPOWER_BUILD)/tga_top/final.v
power_title_tga_port-spares := tga_port of release 1.3
power_title_tga_top-eco2 := tga_top of release 1.3.1
power_title_tga_port-lowpower := tga_port of release 1.4
power_title_tga_top-lowpower := tga_top of release 1.4

.PHONY: power-breakdown power-breakdown-fails
power-breakdown:
	@mkdir -p runs/power
	@failed=0; for config in $(POWER_BREAKDOWN_CONFIGS); do \
	    $(MAKE) --no-print-directory runs/power/$$config.rst || failed=1; done; exit $$failed
runs/power/%.rst: $(BUILD)/signoff/%/report.json scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --run $(BUILD)/signoff/$* --netlist $(power_netlist_$*) \
	    --title "$(power_title_$*)" --top-units 25 > $@.next && mv $@.next $@ || { rm -f $@.next; exit 1; }

# A copy of the partition's run whose instance table is cut short.
power-breakdown-fails:
	@rm -rf $(BUILD)/power-bad && mkdir -p $(BUILD)/power-bad/power $(BUILD)/power-bad/activity
	@cp $(BUILD)/signoff/tga_port-lowpower/report.json $(BUILD)/power-bad/
	@cp $(BUILD)/signoff/tga_port-lowpower/activity/activity.tcl $(BUILD)/power-bad/activity/
	@head -c -200 $(BUILD)/signoff/tga_port-lowpower/power/instances.tsv > $(BUILD)/power-bad/power/instances.tsv
	@python3 scripts/power_breakdown.py --run $(BUILD)/power-bad --netlist $(power_netlist_tga_port-lowpower) --title bad \
	    > $(BUILD)/power-bad/table.rst 2> $(BUILD)/power-bad/table.log; \
	$(call reject,power-breakdown on a cut instance table,$(BUILD)/power-bad/table.log,cut short)
