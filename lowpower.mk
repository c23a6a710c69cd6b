# RELEASE 1.4: POWER
# Release 1.4 is the release 1.3.1 function with more clock gates, built in full at both
# levels on the spares flow. Its source is a copy of the tree with the release 1.1 and
# release 1.3.1 patches and then lowpower/rtl.patch on it. LOWPOWER=1 builds that copy in
# a folder of its own, with release 1.3's routed DEFs as the drop-in's outline and pins.
LOWPOWER_BUILD := $(BUILD)/lowpower
LOWPOWER_PATCHES := $(ECO2_PATCHES) $(wildcard lowpower/*.patch)
LOWPOWER_SETTINGS = SPARES=1 LOWPOWER=1 BUILD=$(LOWPOWER_BUILD) SOURCE=$(LOWPOWER_BUILD)/src/ RELEASE_BUILD=$(SPARES_BUILD) \
    CHECK_SOURCE=$(LOWPOWER_BUILD)/src/ SOURCE_PATCHES="$(LOWPOWER_PATCHES)" ROUTED=12_route_hold
LOWPOWER_MAKE = $(MAKE) --no-print-directory $(LOWPOWER_SETTINGS)
LOWPOWER_RELEASE_DEFS := $(SPARES_BUILD)/tga_port/final.def $(SPARES_BUILD)/tga_top/final.def

# HOLD ON EXTRACTED WIRES
# Each level's routed database gets a hold repair at the fast corner on extracted wires,
# the top also the reset synchronizers' removal check in shift mode, and a second detailed
# route of the nets it touched (flow/route_hold.tcl), whose database the views, the final
# reports and sign-off read.
ifeq ($(LOWPOWER),1)
define route_hold_rule
$(BUILD)/$(1)/12_route_hold.inputs: flow/route_hold.tcl flow/extract.tcl flow/$(1)/config.tcl $(FLOW_COMMON) $(SOURCE)constraints/$(1).func.sdc \
    $(SOURCE)constraints/$(1).shift.sdc FORCE
	$$(call stamp,)
$(BUILD)/$(1)/12_route_hold.odb: $(BUILD)/$(1)/11_detail_route.odb $(BUILD)/$(1)/12_route_hold.inputs $$($(BUILD)/$(1)/views)
	$$(call layout,flow/route_hold.tcl,$$($(BUILD)/$(1)/env) SHIFT_SDC=$(SOURCE)constraints/$(1).shift.sdc CLOCK_TREE_BUILT=1 CORNER=fast IN_DB=$$< OUT_DB=$$@)
	@grep -h '^route hold:' $(BUILD)/$(1)/12_route_hold.log
endef
$(eval $(call route_hold_rule,tga_port))
$(eval $(call route_hold_rule,tga_top))
endif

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
	@status=0; $(LOWPOWER_MAKE) -k checks check-spares || status=1; \
	$(MAKE) --no-print-directory lowpower-store-controls || status=1; exit $$status

lowpower-trace-sdf: lowpower-gds lowpower-sky130
	$(LOWPOWER_MAKE) check-trace-sdf

lowpower-checks-fails: lowpower-gds lowpower-sky130
	@status=0; $(LOWPOWER_MAKE) -k checks-fails check-spares-fails || status=1; \
	$(MAKE) --no-print-directory lowpower-store-controls-fails || status=1; exit $$status

lowpower-capture-hold: lowpower-gds
	$(LOWPOWER_MAKE) capture-hold capture-hold-fails

# TEMPLATE STORE CONTROLS
# In the synthesized and the routed top, no register that a reset clears at once may drive
# the template store's enable, write, byte-mask, address or data pins. The release 1.3 top,
# whose loader clears them at once, is the bad case.
STORE_CHECKS := $(LOWPOWER_BUILD)/checks/store
.PHONY: lowpower-store-controls lowpower-store-controls-fails
lowpower-store-controls: lowpower-gds
	@mkdir -p $(STORE_CHECKS)
	@failed=0; \
	for netlist in 1_synth final; do \
	    $(call check_layout,scripts/check_store_controls.tcl,TOP_MEMORIES="$(TOP_MEMORIES)" \
	        NETLIST=$(LOWPOWER_BUILD)/tga_top/$$netlist.v,$(STORE_CHECKS)/$$netlist.log) || failed=1; \
	    grep -h '^store-controls: \(PASS\|FAIL\)' $(STORE_CHECKS)/$$netlist.log \
	        || { echo "store-controls: FAIL: $$netlist.v gave no result"; failed=1; }; \
	done; \
	exit $$failed

lowpower-store-controls-fails: spares-gds
	@mkdir -p $(STORE_CHECKS)
	@$(call check_layout,scripts/check_store_controls.tcl,TOP_MEMORIES="$(TOP_MEMORIES)" \
	    NETLIST=$(SPARES_BUILD)/tga_top/1_synth.v,$(STORE_CHECKS)/release13.log); \
	$(call reject,store-controls on the release 1.3 top,$(STORE_CHECKS)/release13.log,^store-controls: FAIL: u_trial_ctrl.u_loader.ram_)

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

# FUNCTION AGAINST RELEASE 1.3.1
# The power patch must not change what any port or register shows, or when. These targets
# run release 1.4 against release 1.3.1 by bench, trace, probe and equivalence.
.PHONY: lowpower-function lowpower-bench lowpower-bench-netlists lowpower-trace-release lowpower-trace-release-fails \
    lowpower-probe-sweep lowpower-equivalence lowpower-equivalence-tga_port lowpower-equivalence-tga_top \
    lowpower-equivalence-fails
# Each part runs and reports although another fails, and the target fails if any part does.
LOWPOWER_FUNCTION_PARTS := lowpower-bench lowpower-bench-netlists lowpower-trace-release lowpower-trace-release-fails \
    lowpower-probe-sweep lowpower-equivalence lowpower-equivalence-fails check-counter-queue check-counter-queue-fails
lowpower-function:
	$(MAKE) --no-print-directory -k $(LOWPOWER_FUNCTION_PARTS)

# BENCH
# The runs of the locked bench as make eco2-bench runs them, with the release 1.4 copy in
# place of release 1.3.1's: each run must pass with release 1.3.1's answers, release 1.1
# must still fail as listed, and every planted fault must be found. The netlist runs take
# the routed netlists of both levels of release 1.4.
LOWPOWER_BENCH_SETTINGS = ECO2_BENCH_RELEASE131_PATCHES="$(LOWPOWER_PATCHES)" ECO2_BENCH_DESIGN=designs/tga_top-lowpower.json
lowpower-bench:
	$(MAKE) --no-print-directory eco2-bench ECO2_BENCH=$(LOWPOWER_BUILD)/bench $(LOWPOWER_BENCH_SETTINGS)
lowpower-bench-netlists: lowpower-gds
	$(MAKE) --no-print-directory eco2-bench ECO2_BENCH_NETLISTS=1 ECO2_BENCH=$(LOWPOWER_BUILD)/bench-netlists \
	    $(LOWPOWER_BENCH_SETTINGS) ECO2_BENCH_RELEASE131_DESIGN="$(LOWPOWER_BUILD)/tga_port/final.v $(LOWPOWER_BUILD)/tga_top/final.v"

# TRACE
# The workload's trace of every port of the routed release 1.4 chip, without delays, must
# equal that of the routed release 1.3.1 chip line for line. Each build's check-trace
# writes its own.
LOWPOWER_TRACE := $(LOWPOWER_BUILD)/checks/trace/ihp.txt
ECO2_TRACE := $(BUILD)/checks-eco2/trace/ihp.txt
lowpower-trace-release: lowpower-gds lowpower-sky130 eco2-gds eco2-sky130 $(ECO2)/1_synth.v
	$(LOWPOWER_MAKE) check-trace
	$(MAKE) --no-print-directory $(ECO2_CHECK_SETTINGS) check-trace
	tclsh scripts/compare_traces.tcl $(ECO2_TRACE) $(LOWPOWER_TRACE)

# The release 1.4 trace with one value of one port changed.
lowpower-trace-release-fails:
	@mkdir -p $(LOWPOWER_BUILD)/checks/trace-bad
	@sed -f tests/cases/lowpower_trace_bad.sed $(LOWPOWER_TRACE) > $(LOWPOWER_BUILD)/checks/trace-bad/ihp.txt
	@! cmp -s $(LOWPOWER_TRACE) $(LOWPOWER_BUILD)/checks/trace-bad/ihp.txt || { echo "trace: FAIL: the bad case no longer applies"; exit 1; }
	@tclsh scripts/compare_traces.tcl $(ECO2_TRACE) $(LOWPOWER_BUILD)/checks/trace-bad/ihp.txt \
	    > $(LOWPOWER_BUILD)/checks/trace-bad/compare.log 2>&1; \
	$(call reject,trace of release 1.4 with one port value changed,$(LOWPOWER_BUILD)/checks/trace-bad/compare.log,FAIL|differ)

# RELEASE PROBE
# The probe sweep on the release 1.4 bridge, register block and reset synchronizers, which
# must answer as release 1.3.1 does.
LOWPOWER_PROBE_RUNS = $(addprefix 1.3.1_,$(PROBE_SWEEP_PERIODS))
lowpower-probe-sweep: override CHECK_THREADS = 1
lowpower-probe-sweep: $$(call made,$(LOWPOWER_BUILD)/src/applied)
	@rm -rf $(PROBE_SWEEP)/lowpower && mkdir -p $(PROBE_SWEEP)/lowpower
	@printf '%s\n' $(PROBE_SWEEP_MODELS) +define+PROBE_RELEASE_1_3_1 \
	    $(addprefix $(LOWPOWER_BUILD)/src/rtl/,tga_pkg.sv tga_sync.sv tga_reset_sync.sv apb_bridge.sv csr.sv kit/ihp/tga_clock_gate.sv) \
	    tests/probe_sweep_tb.sv > $(PROBE_SWEEP)/lowpower/1.3.1.f
	@$(call probe_sweep_runs,$(PROBE_SWEEP)/lowpower,$(LOWPOWER_PROBE_RUNS))
	@failed=0; \
	$(call probe_sweep_judge,$(LOWPOWER_PROBE_RUNS),$(PROBE_SWEEP)/lowpower); \
	if [ $$failed -eq 0 ]; then echo "probe-sweep: PASS on release 1.4"; else echo "probe-sweep: FAIL on release 1.4"; fi; \
	exit $$failed

# EQUIVALENCE
# The partition's synthesis netlist of the release 1.4 RTL against the release 1.3.1 RTL,
# with scan held off. The top's whole netlist is out of the checker's reach (no relation
# found in 955 s), so each top unit that the patch changes is synthesized from the release
# 1.4 RTL and proved against its release 1.3.1 module: the controller with its search
# slices and template loader, the register block and the trial log.
# The units' golden is release 1.3.1 with the template store's controls cleared at a clk
# edge (lowpower/golden/store.patch), as release 1.4 clears them. With the reset free
# after the first, a clear at the edge never equals one at once, so release 1.3.1 itself
# differs there by design.
LOWPOWER_EQ := $(LOWPOWER_BUILD)/equivalence
LOWPOWER_RTL_FILES := $(addprefix $(LOWPOWER_BUILD)/src/,$(ECO_RTL_LIST))
LOWPOWER_GOLDEN := $(LOWPOWER_BUILD)/golden
LOWPOWER_GOLDEN_FILES := $(addprefix $(LOWPOWER_GOLDEN)/,$(ECO_RTL_LIST))
$(LOWPOWER_BUILD)/golden.inputs: $(ECO2_SOURCE)/applied lowpower/golden/store.patch FORCE
	$(call stamp,)
$(LOWPOWER_GOLDEN)/applied: $(LOWPOWER_BUILD)/golden.inputs
	rm -rf $(LOWPOWER_GOLDEN) && mkdir -p $(LOWPOWER_GOLDEN)
	cp -r $(ECO2_SOURCE)/rtl $(LOWPOWER_GOLDEN)/
	@patch -p1 -s -N -d $(LOWPOWER_GOLDEN) < lowpower/golden/store.patch || { echo "golden: lowpower/golden/store.patch does not apply"; exit 1; }
	@! find $(LOWPOWER_GOLDEN) -name '*.rej' -o -name '*.orig' | grep .
	@touch $@
LOWPOWER_EQ_UNITS := trial_ctrl csr trial_log
.PHONY: $(addprefix lowpower-equivalence-unit-,$(LOWPOWER_EQ_UNITS))
lowpower-equivalence: lowpower-equivalence-tga_port lowpower-equivalence-tga_top
lowpower-equivalence-tga_top: $(addprefix lowpower-equivalence-unit-,$(LOWPOWER_EQ_UNITS))
	@echo "lowpower-equivalence: PASS: tga_top units $(LOWPOWER_EQ_UNITS)"
$(LOWPOWER_EQ)/%/in/net.v: $(LOWPOWER_BUILD)/%/1_synth.v
	@mkdir -p $(@D)
	cp $< $@
lowpower-equivalence-tga_port lowpower-equivalence-fails: EQ_RTL_FILES = $(ECO2_RTL_FILES)
lowpower-equivalence-tga_port lowpower-equivalence-fails: EQ_STAGES_tga_port = $(LOWPOWER_BUILD)/tga_port/1_synth.stages
lowpower-equivalence-tga_port: $(ECO2_SOURCE)/applied $(LOWPOWER_EQ)/tga_port/in/net.v
	$(call equivalence,tga_port,$(LOWPOWER_EQ)/tga_port,clk,scan_en: 0$(comma) test_mode: 0,rst_n: 0,,$(PORT_MEMORY_LIBS)) \
	    || { echo "lowpower-equivalence: tga_port not proved, exit $$?"; exit 1; }
	@echo "lowpower-equivalence: PASS: tga_port"
$(addprefix lowpower-equivalence-unit-,$(LOWPOWER_EQ_UNITS)): lowpower-equivalence-unit-%: $(LOWPOWER_GOLDEN)/applied lowpower-source
	$(call equivalence_unit,$*,$(LOWPOWER_EQ)/unit_$*,$(LOWPOWER_GOLDEN_FILES),$(LOWPOWER_RTL_FILES),clk,scan_en: 0,rst_n: 0,$(TOP_MEMORY_LIBS)) \
	    || { echo "lowpower-equivalence: $* not proved, exit $$?"; exit 1; }
	@echo "lowpower-equivalence: PASS: $*"

# The partition's netlist with two bits of the receive counters' read data crossed. The
# equivalence job runs in its own folder, so the log path is absolute.
$(LOWPOWER_EQ)/bad/in/net.v: $(LOWPOWER_EQ)/tga_port/in/net.v tests/cases/lowpower_equivalence_bad.sed
	@mkdir -p $(@D)
	sed -f tests/cases/lowpower_equivalence_bad.sed $< > $@
	@! cmp -s $< $@ || { echo "lowpower-equivalence: FAIL: the bad case no longer applies"; rm -f $@; exit 1; }
lowpower-equivalence-fails: $(ECO2_SOURCE)/applied $(LOWPOWER_EQ)/bad/in/net.v
	@$(call equivalence,tga_port,$(LOWPOWER_EQ)/bad,clk,scan_en: 0$(comma) test_mode: 0,rst_n: 0,,$(PORT_MEMORY_LIBS)) \
	    > $(abspath $(LOWPOWER_EQ))/bad/run.log 2>&1; \
	$(call reject,equivalence of release 1.4 with two bits crossed,$(abspath $(LOWPOWER_EQ))/bad/run.log,Verdict: [A-Z ]*(NOT|DIFFER|NON))

# HAND-OFF OF RELEASE 1.4
# The generic hand-off of the release 1.4 build, with the routed DEF of both levels and the
# SDF of the chip at each corner added, as for release 1.3.1. Every file is then compared
# with the build file that it was copied from.
LOWPOWER_HANDOFF := $(LOWPOWER_BUILD)/handoff
LOWPOWER_PORT := $(LOWPOWER_BUILD)/tga_port
LOWPOWER_TOP := $(LOWPOWER_BUILD)/tga_top
LOWPOWER_SDFS := $(foreach corner,$(HANDOFF_CORNERS),$(LOWPOWER_TOP)/tga_top_$(corner).sdf)

# The views and parasitics that the SDF reads are made by the hand-off of the build.
$(LOWPOWER_TOP)/tga_top_%.sdf: $(LOWPOWER_TOP)/final.def $(LOWPOWER_TOP)/tga_top_%.lib $(LOWPOWER_PORT)/tga_port_%.lib flow/write_sdf.tcl
	@$(call check_layout,flow/write_sdf.tcl,PORT_MEMORIES="$(PORT_MEMORIES)" TOP_MEMORIES="$(TOP_MEMORIES)" \
	    PORT_NETLIST=$(LOWPOWER_PORT)/final.v TOP_NETLIST=$(LOWPOWER_TOP)/final.v PORT_SPEF=$(LOWPOWER_PORT)/tga_port_$*.spef \
	    TOP_SPEF=$(LOWPOWER_TOP)/tga_top_$*.spef SDC=$(LOWPOWER_BUILD)/src/constraints/tga_top.func.sdc CORNER=$* OUT_SDF=$@,$(LOWPOWER_TOP)/sdf_$*.log) \
	    || { rm -f $@; tail -20 $(LOWPOWER_TOP)/sdf_$*.log; exit 1; }
	@grep -h '^sdf:' $(LOWPOWER_TOP)/sdf_$*.log

lowpower_level_views = $(1)/$(1).gds $(2)/final.gds $(1)/$(1).def $(2)/final.def $(1)/$(1).lef $(2)/$(1).lef $(1)/$(1).v $(2)/final.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib $(2)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef $(2)/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1).$(mode).$(corner).sdc $(2)/$(1).$(mode).$(corner).sdc))
LOWPOWER_HANDOFF_VIEWS = $(call lowpower_level_views,tga_port,$(LOWPOWER_PORT)) $(call lowpower_level_views,tga_top,$(LOWPOWER_TOP)) \
    $(foreach corner,$(HANDOFF_CORNERS),tga_top/tga_top_$(corner).sdf $(LOWPOWER_TOP)/tga_top_$(corner).sdf) \
    sky130/tga_top.v $(LOWPOWER_BUILD)/sky130/tga_top/1_synth.v checks/trace.log - checks/readback.log -

.PHONY: lowpower-handoff lowpower-handoff-fails
lowpower-handoff: HANDOFF = $(LOWPOWER_HANDOFF)
lowpower-handoff: lowpower-gds lowpower-sky130
	$(LOWPOWER_MAKE) CHECKS=$(LOWPOWER_BUILD)/checks-handoff HANDOFF=$(LOWPOWER_HANDOFF) READBACK=$(LOWPOWER_BUILD)/readback handoff
	$(MAKE) --no-print-directory $(LOWPOWER_SDFS)

# The generic hand-off's MANIFEST is read back into its notes of origin, so that the files
# added here are listed with them.
	sed -n -E 's/^ *[0-9]+  [0-9a-f]{64}  ([^ ]+)  (.+)$$/\1\t\2/p' $(HANDOFF)/MANIFEST > $(HANDOFF)/origins
	@[ $$(wc -l < $(HANDOFF)/origins) -eq $$(grep -vc '^#' $(HANDOFF)/MANIFEST) ] \
	    || { echo "lowpower-handoff: FAIL: a MANIFEST line of the generic hand-off was not parsed"; exit 1; }
	@$(call deliver,$(LOWPOWER_PORT)/final.def,tga_port/tga_port.def,routed DEF of release 1.4 by the router (flow/final.tcl))
	@$(call deliver,$(LOWPOWER_TOP)/final.def,tga_top/tga_top.def,routed DEF of release 1.4 by the router (flow/final.tcl))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call deliver,$(LOWPOWER_TOP)/tga_top_$(corner).sdf,tga_top/tga_top_$(corner).sdf,delays and timing checks of the chip at the $(corner) corner from the routed netlists and the parasitics of the hand-off by the router (flow/write_sdf.tcl)) && ) true
	python3 scripts/handoff_manifest.py $(HANDOFF) > $(HANDOFF)/MANIFEST && rm $(HANDOFF)/origins
	@printf '%s %s\n' $(LOWPOWER_HANDOFF_VIEWS) > $(LOWPOWER_BUILD)/handoff_views.txt
	python3 scripts/handoff_check.py $(HANDOFF) $(LOWPOWER_BUILD)/handoff_views.txt

# The same check on a copy without the typical SDF and with two bits of the netlist crossed.
LOWPOWER_HANDOFF_FAILS := $(LOWPOWER_BUILD)/handoff-fails
lowpower-handoff-fails:
	@[ -f $(LOWPOWER_HANDOFF)/MANIFEST ] && [ -f $(LOWPOWER_BUILD)/handoff_views.txt ] \
	    || { echo "handoff-check: FAIL: no hand-off to copy, run make lowpower-handoff first"; exit 1; }
	@rm -rf $(LOWPOWER_HANDOFF_FAILS) && mkdir -p $(LOWPOWER_HANDOFF_FAILS)
	@cp -a $(LOWPOWER_HANDOFF) $(LOWPOWER_HANDOFF_FAILS)/handoff
	@rm $(LOWPOWER_HANDOFF_FAILS)/handoff/tga_top/tga_top_typ.sdf
	@sed -f tests/cases/handoff_crossed_bits.sed $(LOWPOWER_HANDOFF)/tga_top/tga_top.v > $(LOWPOWER_HANDOFF_FAILS)/handoff/tga_top/tga_top.v
	@! cmp -s $(LOWPOWER_HANDOFF)/tga_top/tga_top.v $(LOWPOWER_HANDOFF_FAILS)/handoff/tga_top/tga_top.v \
	    || { echo "handoff-check: FAIL: the bad case no longer applies"; exit 1; }
	@python3 scripts/handoff_check.py $(LOWPOWER_HANDOFF_FAILS)/handoff $(LOWPOWER_BUILD)/handoff_views.txt > $(LOWPOWER_HANDOFF_FAILS)/check.log 2>&1; \
	$(call reject,the hand-off check with the typical SDF removed and the netlist altered,$(LOWPOWER_HANDOFF_FAILS)/check.log,^handoff-check: FAIL: tga_top/tga_top_typ.sdf is missing)
	@grep -E '^handoff-check: FAIL: tga_top/tga_top.v differs from' $(LOWPOWER_HANDOFF_FAILS)/check.log \
	    || { echo "handoff-check: FAIL: the altered netlist was not found"; exit 1; }

# POWER ESTIMATE
# The flow's own power at the typical corner, on the workload's activity from a dump of the
# locked bench on the level's RTL, after placement (no clock tree yet) and after the tree.
# It runs in a level build's own make (make lowpower-estimate), and each level is judged
# alone: at the top the partitions count as blocks.
ESTIMATE := $(BUILD)/estimate
ESTIMATE_STAGES := 7_detail_place 8_clock_tree
estimate_scope_tga_port := tga_tb.dut.u_port0
estimate_scope_tga_top := tga_tb.dut
ESTIMATE_REPORTS := $(foreach level,tga_port tga_top,$(foreach stage,$(ESTIMATE_STAGES),$(ESTIMATE)/$(level)_$(stage).rpt))

.PHONY: power-estimate lowpower-estimate
power-estimate: $(ESTIMATE_REPORTS)
	@grep -H '^power_estimate: \(total\|signoff_basis\)' $(ESTIMATE_REPORTS)
lowpower-estimate: lowpower-place
	$(LOWPOWER_MAKE) $(LOWPOWER_BUILD)/tga_port/8_clock_tree.odb $(LOWPOWER_BUILD)/tga_top/8_clock_tree.odb power-estimate

$(ESTIMATE)/%.vcd: $(RTL_FILES) tests/activity_dump.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(IHP_MODELS) +define+DUMP_SCOPE=$(estimate_scope_$*) $(RTL_FILES) $(BENCH_FILES) tests/activity_dump.sv > $(ESTIMATE)/$*.f
	timeout $(CHECK_TIMEOUT) $(call check_simulate,$(ESTIMATE)/$*.f,tga_tb,1,$(SIM_DUMP_ARRAYS) +test=workload +period_ns=7.5 +dump_file=$@) \
	    > $(ESTIMATE)/$*_sim.log 2>&1 || { rm -f $@; tail -20 $(ESTIMATE)/$*_sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(ESTIMATE)/$*_sim.log || { rm -f $@; echo "power-estimate: the workload run did not pass"; exit 1; }

$(ESTIMATE)/%_activity.tcl: $(ESTIMATE)/%.vcd $(BUILD)/%/7_detail_place.v scripts/workload_activity.py
	python3 scripts/workload_activity.py --vcd $< --netlist $(BUILD)/$*/7_detail_place.v --scope $(estimate_scope_$*) \
	    --output $@ > $(ESTIMATE)/$*_activity.log 2>&1 || { cat $(ESTIMATE)/$*_activity.log; rm -f $@; exit 1; }
	@grep '^workload_activity: flops' $(ESTIMATE)/$*_activity.log

define estimate_rule
$(ESTIMATE)/$(1)_$(2).rpt: $(BUILD)/$(1)/$(2).odb $(ESTIMATE)/$(1)_activity.tcl flow/power_estimate.tcl
	$$(call layout,flow/power_estimate.tcl,$$($(BUILD)/$(1)/env) $(if $(filter 8_%,$(2)),CLOCK_TREE_BUILT=1) CORNER=typ \
	    IN_DB=$$< ACTIVITY=$(ESTIMATE)/$(1)_activity.tcl OUT_REPORT=$$@,$(ESTIMATE)/$(1)_$(2))
endef
$(foreach level,tga_port tga_top,$(foreach stage,$(ESTIMATE_STAGES),$(eval $(call estimate_rule,$(level),$(stage)))))

# CLOCK GATE ENABLES
# The setup slack at every gate's enable of both routed levels at the slow corner, on the
# parasitics of the final timing report, with the gates that release 1.4 adds marked.
LOWPOWER_GATE_ENABLES := $(LOWPOWER_BUILD)/checks/gate_enables
.PHONY: lowpower-gate-enables
lowpower-gate-enables: lowpower-gds
	@mkdir -p $(LOWPOWER_GATE_ENABLES)
	@failed=0; for level in tga_port tga_top; do \
	    $(call check_layout,scripts/gate_enables.tcl,LEVEL=$$level MEMORIES="$$(if [ $$level = tga_port ]; then echo $(PORT_MEMORIES); else echo $(TOP_MEMORIES); fi)" \
	        BLOCKS="$$(if [ $$level = tga_top ]; then echo tga_port; fi)" BUILD=$(LOWPOWER_BUILD) CORNER=slow \
	        IN_DB=$(LOWPOWER_BUILD)/$$level/12_route_hold.odb SPEF=$(LOWPOWER_BUILD)/$$level/final_func_slow.spef \
	        SDC=$(LOWPOWER_BUILD)/src/constraints/$$level.func.sdc OUT_REPORT=$(LOWPOWER_GATE_ENABLES)/$$level.tsv,$(LOWPOWER_GATE_ENABLES)/$$level.log) \
	        || { tail -5 $(LOWPOWER_GATE_ENABLES)/$$level.log; failed=1; continue; }; \
	    grep -h '^gate-enables:' $(LOWPOWER_GATE_ENABLES)/$$level.log; \
	    python3 scripts/gate_enables.py $(LOWPOWER_GATE_ENABLES)/$$level.tsv $(SPARES_BUILD)/$$level/final.v $$level || failed=1; \
	done; exit $$failed

# The partition's table with one new gate's slack made negative.
.PHONY: lowpower-gate-enables-fails
lowpower-gate-enables-fails:
	@[ -s $(LOWPOWER_GATE_ENABLES)/tga_port.tsv ] || { echo "gate-enables: FAIL: no table, run make lowpower-gate-enables first"; exit 1; }
	@awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "u_rx_checker.u_input_gate.u_cell" { $$2 = "-0.010" } { print }' \
	    $(LOWPOWER_GATE_ENABLES)/tga_port.tsv > $(LOWPOWER_GATE_ENABLES)/bad.tsv
	@! cmp -s $(LOWPOWER_GATE_ENABLES)/tga_port.tsv $(LOWPOWER_GATE_ENABLES)/bad.tsv || { echo "gate-enables: FAIL: the bad case no longer applies"; exit 1; }
	@python3 scripts/gate_enables.py $(LOWPOWER_GATE_ENABLES)/bad.tsv $(SPARES_BUILD)/tga_port/final.v tga_port \
	    > $(LOWPOWER_GATE_ENABLES)/bad.log 2>&1; \
	$(call reject,gate-enables with a new gate's enable late,$(LOWPOWER_GATE_ENABLES)/bad.log,enable that misses setup)

# POWER BEFORE AND AFTER
# Release 1.4 against the last releases of each level, by group and by unit, from the whole
# runs of both. POWER_BEFORE names the sign-off folder that holds the earlier runs, since the
# records of releases 1.3 and 1.3.1 come from another build.
POWER_BEFORE ?= $(BUILD)/signoff
.PHONY: power-compare power-compare-fails
power-compare:
	@mkdir -p runs/power
	python3 scripts/power_compare.py --before $(POWER_BEFORE)/tga_port-spares --after $(BUILD)/signoff/tga_port-lowpower \
	    --title "tga_port, release 1.3 and release 1.4" > runs/power/release14_tga_port.rst.next
	python3 scripts/power_compare.py --before $(POWER_BEFORE)/tga_top-eco2 --after $(BUILD)/signoff/tga_top-lowpower \
	    --title "tga_top, release 1.3.1 and release 1.4" > runs/power/release14_tga_top.rst.next
	mv runs/power/release14_tga_port.rst.next runs/power/release14_tga_port.rst
	mv runs/power/release14_tga_top.rst.next runs/power/release14_tga_top.rst

# A run folder without its instance table.
power-compare-fails:
	@rm -rf $(BUILD)/power-compare-bad && mkdir -p $(BUILD)/power-compare-bad
	@cp $(BUILD)/signoff/tga_port-lowpower/report.json $(BUILD)/power-compare-bad/
	@python3 scripts/power_compare.py --before $(BUILD)/power-compare-bad --after $(BUILD)/signoff/tga_port-lowpower --title bad \
	    > $(BUILD)/power-compare-bad/compare.log 2>&1; \
	$(call reject,power-compare on a run without its instance table,$(BUILD)/power-compare-bad/compare.log,missing file)

# PICTURE
# The routed release 1.4 top, drawn as the release's is.
doc/tga_top_lowpower_routed.png: lowpower-gds
	$(LOWPOWER_MAKE) $(LOWPOWER_BUILD)/tga_top/tga_top.png
	convert $(LOWPOWER_BUILD)/tga_top/tga_top.png -colors 64 PNG8:$@

# CONTINUOUS INTEGRATION
# The partition through global placement with the flow's checks, then proved equal to the
# release 1.4 RTL, as ci-flow does for release 1.0.
.PHONY: lowpower-ci-flow
lowpower-ci-flow: spares-gds
	$(LOWPOWER_MAKE) ci-flow
