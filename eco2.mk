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

# PROJECT CHECKS
# The project's checks on the ECO's routed top and patched copy beside the release 1.3
# partition, as for the release 1.1 ECO.
.PHONY: eco2-checks eco2-capture-hold eco2-irq-pulse
eco2-checks: eco2-gds eco2-sky130 $(ECO2)/1_synth.v
	$(MAKE) --no-print-directory -k $(ECO2_CHECK_SETTINGS) checks

# Hold in a capture that pulses both clocks, on the ECO top with its own constraints
eco2-capture-hold: eco2-gds
	$(MAKE) --no-print-directory CAPTURE_TOP=$(ECO2) CAPTURE_PORT=$(SPARES_BUILD)/tga_port \
	    CAPTURE_CONSTRAINTS=$(ECO2_SOURCE)/constraints CHECKS=$(BUILD)/checks-eco2 capture-hold capture-hold-fails

# Verdict interrupt pulses from the register pair of release 1.3.1
eco2-irq-pulse: $(ECO2_SOURCE)/applied
	$(MAKE) --no-print-directory IRQ_PULSE_RELEASE=1.3.1 IRQ_PULSE_SOURCE=$(ECO2_SOURCE)/ check-irq-pulse check-irq-pulse-fails

# SIGN-OFF
# The ECO top's whole run, once the release 1.3 partition has its own (make spares-signoff),
# then the release bars in a run of their own, and the changed nets in sign-off's parasitics
# of every corner. make signoff runs the same beside every other release.
ECO2_SIGNOFF_SPEFS = $(wildcard $(BUILD)/signoff/tga_top-eco2/parasitics/*.spef)
.PHONY: eco2-signoff eco2-spef-connect-signoff
eco2-signoff: eco2-gds eco2-sky130 $(ECO2)/1_synth.v
	@failed=0; \
	$(MAKE) --no-print-directory signoff-run-tga_top-eco2 || failed=1; \
	[ $$failed = 1 ] || $(MAKE) --no-print-directory signoff-release-tga_top-eco2 || failed=1; \
	[ $$failed = 1 ] || $(MAKE) --no-print-directory eco2-spef-connect-signoff || failed=1; \
	exit $$failed

# Sign-off writes one parasitics file for each of its three corners.
eco2-spef-connect-signoff:
	@test $(words $(ECO2_SIGNOFF_SPEFS)) -eq 3 || { echo "spef-connect: FAIL: $(words $(ECO2_SIGNOFF_SPEFS)) of 3 sign-off parasitics files in $(BUILD)/signoff/tga_top-eco2/parasitics"; exit 1; }
	$(MAKE) --no-print-directory CHECKS=$(BUILD)/checks-eco2 ECO2_CONNECT_SPEFS="$(ECO2_SIGNOFF_SPEFS)" \
	    eco2-spef-connect eco2-spef-connect-fails

# TESTBENCH OF RELEASE 1.3.1
# The bench and model patches of release 1.3.1 go on top of the release 1.1 ones in two
# copies: one of release 1.1, which still has the verdict bits in IRQ_STATUS and IRQ_ENABLE,
# and one of release 1.3.1. Every run but a listed miss must pass on release 1.3.1. On
# release 1.1 the runs that hold a case of release 1.3.1 must fail, each with the messages
# listed below, and the others must pass as they do with the release 1.1 bench. The runs are
# those that sign-off gives the ECO top (designs/tga_top-eco2.json).
ECO2_BENCH := $(BUILD)/eco2-bench$(if $(filter 1,$(ECO2_BENCH_NETLISTS)),-netlists)
ECO2_BENCH_PATCHES := eco2/model.patch eco2/tb.patch
ECO2_BENCH_DESIGN := designs/tga_top-eco2.json
# A later release of the same function runs in place of release 1.3.1 by its own patches.
ECO2_BENCH_RELEASE131_PATCHES ?= $(ECO2_PATCHES)
ECO2_BENCH_RUNS ?= $(ECO2_BENCH)/design_runs.txt
ECO2_BENCH_PERIOD_NS ?= 7.5
ECO2_BENCH_SECONDS ?= 40
ECO2_BENCH_JOBS ?= 4
ECO2_BENCH_FILES := $(addprefix tb/,tga_frame.sv tga_trial.sv tga_model.sv apb_driver.sv mac_device.sv tga_tb.sv)

# Release 1.1 refuses an access for a core reset with read data 0, where release 1.3.1 returns
# 0x0000_0001, so its runs tell the bench so.
ECO2_BENCH_RELEASE11_PLUSARGS := +refusal_data=0

# Release 1.1 answers the verdict pair with pslverr and keeps E2, so each line is a run and a
# message that its log on release 1.1 must show.
define ECO2_BENCH_RELEASE11_FAILS
+test=loss,all_ones,verdict_pair all ones case: IRQ_ENABLE after 0xFFFF_FFFF \(0008\) reads 0000ffff, expected 000000ff
+test=loss,all_ones,verdict_pair all ones case: irq high after a release 1.0 handler cleared bits 7:0
+test=loss,all_ones,verdict_pair release probe \(after reset\): older release
+test=resets IRQ_ENABLE \(0008\) reads 0000ffff, expected 000000ff
+test=resets VERDICT_ENABLE \(0014\) reads 00000000, expected 0000ff00
+test=hold,verdicts APB write of 0000af00 to 0014: pslverr 1
+test=runts,release_probe release probe \(after reset\): older release
endef

# Runs that release 1.3.1 fails for a reason that the text or the RTL has still to settle, each
# line a run and an error line that its log must show. Such a run must show exactly its listed
# lines and no other. The list is empty, so every run must pass on release 1.3.1.
define ECO2_BENCH_RELEASE131_MISSES
endef

# The release probe case logs one outcome line for each point of its sweep and then the count of
# points, which must be twice the pclk cycles of its probe without a reset (one point for each cycle
# and each of the two reset lengths). Every point must give release 1.3.1 on release 1.3.1 and an
# older release on release 1.1.
ECO2_BENCH_RELEASE131_PROBE := release 1.3.1
ECO2_BENCH_RELEASE11_PROBE := older release

# $(call eco2_bench_sweep,LOG,OUTCOME) checks the sweep of the release probe case in LOG.
define eco2_bench_sweep
span=$$(sed -n 's/^release probe without a reset: \([0-9][0-9]*\) pclk cycles.*/\1/p' $(1)); \
points=$$(sed -n 's/^release probe sweep: \([0-9][0-9]*\) points.*/\1/p' $(1)); \
lines=$$(grep -c '^release probe point: ' $(1)); \
matching=$$(grep -c '^release probe point: [^:]*: $(2), ' $(1)); \
if echo "$$span" | grep -q -x '[1-9][0-9]*' && echo "$$points" | grep -q -x '[1-9][0-9]*' && \
    [ "$$points" -eq $$((2 * $${span:-0})) ] && [ "$$lines" -eq "$$points" ] && [ "$$matching" -eq "$$points" ]; then \
    echo "    release probe sweep: $(2) at each of $$points points, twice the $$span pclk cycles of the probe"; \
else \
    echo "    release probe sweep: FAIL: $${points:-no} points reported against a probe of $${span:-unknown} pclk cycles, $$lines outcome lines, $$matching of them $(2) ($(1))"; \
    grep '^release probe point: ' $(1) | grep -v ': $(2), ' | head -5 | cut -c1-200; failed=1; \
fi
endef

# $(eco2_bench_time) reads the time file of the run whose log is $$log: one line of elapsed,
# user and system seconds. It sets seconds to the processor time (user and system) and leaves
# it empty, which fails the budget, unless the file is that one line.
define eco2_bench_time
seconds=$$(awk '{ lines++ } lines == 1 && NF == 3 && $$1 ~ /^[0-9]+\.[0-9]+$$/ && $$2 ~ /^[0-9]+\.[0-9]+$$/ && $$3 ~ /^[0-9]+\.[0-9]+$$/ { cpu = sprintf("%.1f", $$2 + $$3) } \
    END { if (lines == 1 && cpu != "") print cpu }' $$log.time 2>/dev/null); \
elapsed=$$(awk 'NR == 1 && $$1 ~ /^[0-9]+\.[0-9]+$$/ { printf "%.1f", $$1 }' $$log.time 2>/dev/null); \
took="$${seconds:-an unknown} s of processor time ($${elapsed:-unknown} s elapsed)"
endef

# BAD CASES
# Each line of the list is a run, a file of the design, a pattern and a sed expression that
# plants a fault in that file of a copy of release 1.3.1. The run must fail on that copy with an
# error line that is not a listed miss and matches the pattern, an extended regular expression
# without spaces (a dot stands for each space of the message). An expression that changes
# nothing fails.
ECO2_BENCH_BAD_CASES := tests/cases/eco2_bench.txt

.PHONY: eco2-bench-source eco2-bench

# $(call eco2_bench_source,FOLDER,PATCHES) copies the tree to FOLDER and applies the
# patches in turn. A patch that needs an offset or fuzz leaves an .orig file and fails.
define eco2_bench_source
rm -rf $(1) && mkdir -p $(1)
cp -r rtl tb constraints $(1)/
@for patch in $(2); do \
    patch -p1 -s -N -d $(1) < $$patch || { echo "eco2-bench: $$patch does not apply to $(1)"; exit 1; }; done
@! find $(1) -name '*.rej' -o -name '*.orig' | grep .
@printf '%s\n' $(IHP_MODELS) $(or $(3),$(addprefix $(1)/,$(shell cat rtl/files.f rtl/kit/ihp/files.f))) \
    $(addprefix $(1)/,$(ECO2_BENCH_FILES)) > $(1).f
endef

# NETLISTS
# With ECO2_BENCH_NETLISTS=1 the same runs take the routed netlists in place of the
# RTL: the release 1.3 top, whose function is release 1.1's, and its metal ECO, each with
# the release 1.3 partition. The 40 s that sign-off gives a run on the RTL do not apply.
ifeq ($(ECO2_BENCH_NETLISTS),1)
ECO2_BENCH_SECONDS := 600
# The planted faults are in the RTL, which these runs do not read.
ECO2_BENCH_BAD_CASES := /dev/null
ECO2_BENCH_RELEASE11_DESIGN := $(SPARES_BUILD)/tga_port/final.v $(SPARES_BUILD)/tga_top/final.v
ECO2_BENCH_RELEASE131_DESIGN := $(SPARES_BUILD)/tga_port/final.v $(ECO2)/final.v
endif

eco2-bench-source:
	$(call eco2_bench_source,$(ECO2_BENCH)/release11,$(ECO_PATCHES) $(ECO2_BENCH_PATCHES),$(ECO2_BENCH_RELEASE11_DESIGN))
	$(call eco2_bench_source,$(ECO2_BENCH)/release131,$(ECO2_BENCH_RELEASE131_PATCHES),$(ECO2_BENCH_RELEASE131_DESIGN))
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(ECO2_BENCH_DESIGN) > $(ECO2_BENCH)/design_runs.txt

# RUNS
# Each run is one simulator thread, ECO2_BENCH_JOBS runs at a time. Sign-off gives every run
# ECO2_BENCH_SECONDS, which this check holds to the run's processor time (user and system
# time of the simulator and all that it starts), kept beside its log with the elapsed time.
# The processor time does not grow with the load of the sign-off runs beside the check, as
# the elapsed time does, and a run that grows past the budget still fails.
# The run list must hold exactly one run with the release probe case, and every run that has
# listed messages, or the target fails before it simulates.
eco2-bench: CHECK_THREADS := 1
eco2-bench: eco2-bench-source
	$(file >$(ECO2_BENCH)/release11_fails,$(ECO2_BENCH_RELEASE11_FAILS))
	$(file >$(ECO2_BENCH)/release131_misses,$(ECO2_BENCH_RELEASE131_MISSES))
	@grep -v '^ *$$' $(ECO2_BENCH_RUNS) > $(ECO2_BENCH)/runs; failed=0; \
	probes=$$(grep -c -E '^\+test=([^ ]*,)?release_probe(,[^ ]*)?$$' $(ECO2_BENCH)/runs); \
	if [ "$$probes" -ne 1 ]; then \
	    echo "eco2-bench: $$probes runs of $(ECO2_BENCH_RUNS) hold release_probe, not one"; failed=1; fi; \
	for run in $$(cut -d ' ' -f 1 $(ECO2_BENCH)/release11_fails $(ECO2_BENCH)/release131_misses | sort -u); do \
	    grep -q -x -F -- "$$run" $(ECO2_BENCH)/runs || { \
	        echo "eco2-bench: $$run has listed messages but is not in $(ECO2_BENCH_RUNS)"; failed=1; }; done; \
	if [ $$failed -ne 0 ]; then echo "eco2-bench: FAIL"; fi; \
	exit $$failed
	@rm -f $(ECO2_BENCH)/jobs
	@for release in release11 release131; do \
	    case $$release in release11) plusargs="$(ECO2_BENCH_RELEASE11_PLUSARGS)";; *) plusargs=;; esac; \
	    rm -rf $(ECO2_BENCH)/$$release-logs; mkdir -p $(ECO2_BENCH)/$$release-logs; \
	    grep -v '^ *$$' $(ECO2_BENCH_RUNS) | while read -r run; do \
	        name=$$(echo "$$run" | sed 's/^+test=//; s/,/-/g'); \
	        log=$(ECO2_BENCH)/$$release-logs/$$name.log; \
	        { echo "TIMEFORMAT='%3R %3U %3S'"; \
	          echo "{ time timeout $(CHECK_TIMEOUT) $(call check_simulate,$(ECO2_BENCH)/$$release.f,tga_tb,1,$$run $$plusargs +period_ns=$(ECO2_BENCH_PERIOD_NS)) > $$log 2>&1; } 2> $$log.time"; \
	          echo "echo \$$? > $$log.status"; } > $$log.sh; \
	        echo $$log.sh >> $(ECO2_BENCH)/jobs; \
	    done; \
	done
	@rm -rf $(ECO2_BENCH)/bad; mkdir -p $(ECO2_BENCH)/bad; number=0; \
	grep -v '^ *$$' $(ECO2_BENCH_BAD_CASES) | while read -r run file pattern expression; do \
	    number=$$((number + 1)); copy=$(ECO2_BENCH)/bad/$$number; \
	    [ -n "$$expression" ] || { echo "eco2-bench: bad case $$number has no pattern or no sed expression"; exit 1; }; \
	    cp -r $(ECO2_BENCH)/release131 $$copy; \
	    [ -f $$copy/$$file ] || { echo "eco2-bench: bad case $$number names no file of the design ($$file)"; exit 1; }; \
	    sed -i -e "$$expression" $$copy/$$file; \
	    if cmp -s $(ECO2_BENCH)/release131/$$file $$copy/$$file; then \
	        echo "eco2-bench: bad case $$number changes nothing in $$file"; exit 1; fi; \
	    sed 's#^$(ECO2_BENCH)/release131/#'$$copy'/#' $(ECO2_BENCH)/release131.f > $$copy.f; \
	    grep -q "^$$copy/$$file$$" $$copy.f || { echo "eco2-bench: $$copy.f misses $$file of the copy"; exit 1; }; \
	    log=$$copy.log; \
	    echo "timeout $(CHECK_TIMEOUT) $(call check_simulate,$$copy.f,tga_tb,1,$$run +period_ns=$(ECO2_BENCH_PERIOD_NS)) > $$log 2>&1" > $$log.sh; \
	    echo "$$run" > $$log.run; \
	    printf '%s\n' "$$pattern" > $$log.pattern; \
	    echo $$log.sh >> $(ECO2_BENCH)/jobs; \
	done
	@xargs -P $(ECO2_BENCH_JOBS) -n 1 bash < $(ECO2_BENCH)/jobs
	@failed=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+test=//; s/,/-/g'); \
	    log=$(ECO2_BENCH)/release131-logs/$$name.log; \
	    $(eco2_bench_time); \
	    missed=$$(awk -v run="$$run" '$$1 == run { sub(/^[^ ]+ +/, ""); print }' $(ECO2_BENCH)/release131_misses); \
	    in_time=$$(awk -v s="$$seconds" -v limit=$(ECO2_BENCH_SECONDS) 'BEGIN { print (s != "" && s + 0 <= limit) }'); \
	    if [ -n "$$missed" ]; then \
	        listed=$$(printf '%s\n' "$$missed" | wc -l); \
	        found=$$(printf '%s\n' "$$missed" | while read -r pattern; do grep -q -E -- "$$pattern" $$log && echo "$$pattern"; done | wc -l); \
	        errors=$$(grep -c '^ERROR' $$log); \
	        if [ "$$in_time" = 1 ] && grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log && \
	            grep -q "^test .* $$listed error(s)$$" $$log && [ "$$found" -eq "$$listed" ] && [ "$$errors" -eq "$$listed" ]; then \
	            echo "release 1.3.1 $$run: listed miss in $$took, the $$listed listed error lines and no other"; \
	        else \
	            echo "release 1.3.1 $$run: FAIL in $$took: $$found of $$listed listed misses found, $$errors error lines ($$log)"; \
	            grep -h -m 5 -E '^ERROR|^BENCH|[Ee]rror[: ]' $$log | cut -c1-300; failed=1; \
	        fi; \
	    elif grep -q '^BENCH PASS' $$log && ! grep -q -E '^BENCH FAIL|^ERROR' $$log && [ "$$in_time" = 1 ]; then \
	        echo "release 1.3.1 $$run: pass in $$took ($$(grep -h -m 1 '^test ' $$log))"; \
	        case "$$run" in *release_probe*) $(call eco2_bench_sweep,$$log,$(ECO2_BENCH_RELEASE131_PROBE));; esac; \
	    else \
	        echo "release 1.3.1 $$run: FAIL in $$took$$([ "$$in_time" = 1 ] || echo ", over $(ECO2_BENCH_SECONDS) s of processor time") (exit $$(cat $$log.status 2>/dev/null), $$log)"; \
	        grep -h -m 5 -E '^ERROR|^BENCH|[Ee]rror[: ]' $$log | cut -c1-300; failed=1; \
	    fi; \
	done < $(ECO2_BENCH)/runs; \
	while read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+test=//; s/,/-/g'); \
	    log=$(ECO2_BENCH)/release11-logs/$$name.log; \
	    $(eco2_bench_time); \
	    if ! awk -v s="$$seconds" -v limit=$(ECO2_BENCH_SECONDS) 'BEGIN { exit !(s != "" && s + 0 <= limit) }'; then \
	        echo "release 1.1 $$run: FAIL: ran $$took, over $(ECO2_BENCH_SECONDS) s of processor time"; failed=1; fi; \
	    expected=$$(awk -v run="$$run" '$$1 == run { sub(/^[^ ]+ +/, ""); print }' $(ECO2_BENCH)/release11_fails); \
	    if [ -z "$$expected" ]; then \
	        if grep -q '^BENCH PASS' $$log && ! grep -q -E '^BENCH FAIL|^ERROR' $$log; then \
	            echo "release 1.1 $$run: pass in $$took, as with the locked bench"; \
	        else \
	            echo "release 1.1 $$run: FAIL: a run without a case of release 1.3.1 fails ($$log)"; \
	            grep -h -m 5 -E '^ERROR|^BENCH|[Ee]rror[: ]' $$log | cut -c1-300; failed=1; \
	        fi; \
	    elif ! grep -q '^BENCH FAIL' $$log || grep -q '^BENCH PASS' $$log; then \
	        echo "release 1.1 $$run: FAIL: the cases of release 1.3.1 did not fail ($$log)"; failed=1; \
	    else \
	        missing=$$(printf '%s\n' "$$expected" | while read -r pattern; do \
	            grep -q -E -- "$$pattern" $$log || echo "$$pattern"; done); \
	        if [ -n "$$missing" ]; then \
	            echo "release 1.1 $$run: FAIL: no message matching: $$missing ($$log)"; \
	            grep -h -m 5 '^ERROR' $$log | cut -c1-300; failed=1; \
	        else \
	            echo "release 1.1 $$run: fails as expected in $$took ($$(grep -h -c '^ERROR' $$log) error lines)"; \
	            printf '%s\n' "$$expected" | while read -r pattern; do \
	                grep -h -m 1 -E -- "$$pattern" $$log | cut -c1-300 | sed 's/^/    /'; done; \
	            case "$$run" in *release_probe*) $(call eco2_bench_sweep,$$log,$(ECO2_BENCH_RELEASE11_PROBE));; esac; \
	        fi; \
	    fi; \
	done < $(ECO2_BENCH)/runs; \
	bad=0; for log in $(ECO2_BENCH)/bad/*.log; do \
	    [ -e $$log ] || continue; \
	    bad=$$((bad + 1)); \
	    awk -v run="$$(cat $$log.run)" '$$1 == run { sub(/^[^ ]+ +/, ""); print }' $(ECO2_BENCH)/release131_misses > $$log.listed; \
	    matched=$$(grep '^ERROR' $$log | grep -v -E -f $$log.listed | grep -E -f $$log.pattern | head -1 | cut -c1-200); \
	    if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log && [ -n "$$matched" ]; then \
	        echo "bad case $$log ($$(cat $$log.run)): rejected, $$matched"; \
	    else \
	        echo "bad case $$log ($$(cat $$log.run)): FAIL: no error line matches $$(cat $$log.pattern) outside the listed misses"; \
	        grep -h -m 3 -E '^ERROR|^BENCH' $$log | cut -c1-200; failed=1; \
	    fi; \
	done; \
	if [ $$bad -ne $$(grep -c -v '^ *$$' $(ECO2_BENCH_BAD_CASES)) ]; then \
	    echo "eco2-bench: $$bad bad case logs, not one for each line of $(ECO2_BENCH_BAD_CASES)"; failed=1; fi; \
	if [ $$failed -eq 0 ]; then echo "eco2-bench: PASS"; else echo "eco2-bench: FAIL"; fi; \
	exit $$failed

.PHONY: eco2-bench-netlists
eco2-bench-netlists: eco2-gds
	$(MAKE) --no-print-directory ECO2_BENCH_NETLISTS=1 eco2-bench
include scripts/eco2_handoff.mk
