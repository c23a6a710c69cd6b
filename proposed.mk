# PROPOSED TESTBENCH
# A testbench whose clock-derived stimulus follows +period_ns. proposed/tb holds its changed
# files and proposed/eco the ECO patches rebased on them; a patch missing there is taken
# from eco/. Both targets stand apart from CI and sign-off, and make their copies, lists
# and logs under $(PROPOSED) only.
PROPOSED := $(BUILD)/proposed
# Two runs at a time keep the simulator's builds, which take more cores than it simulates
# on, within four cores. PROPOSED_JOBS may be raised to 4.
PROPOSED_JOBS ?= 2
PROPOSED_THREADS ?= 1
PROPOSED_TB := $(wildcard proposed/tb/*.sv)
PROPOSED_ECO_PATCHES := $(foreach patch,$(ECO_PATCHES),$(firstword $(wildcard proposed/$(patch)) $(patch)))
PROPOSED_GRADE_PATCHES := $(PROPOSED_ECO_PATCHES) $(wildcard grade/150/*.patch)
PROPOSED_RTL := $(shell cat rtl/files.f rtl/kit/ihp/files.f)
PROPOSED_BENCH := $(addprefix tb/,tga_frame.sv tga_trial.sv tga_model.sv apb_driver.sv mac_device.sv tga_tb.sv)
PROPOSED_RUN_COUNT := 12

# Lines that only the proposed testbench writes. The simulator's own messages start with
# the file and line, which differ between the copies, so they are compared without them.
PROPOSED_ADDED := ^pclk edges: 
proposed_kept = sed -E 's|^[^ ]+\.sv:[0-9]+: ||' $(1) | grep -v -E '$(PROPOSED_ADDED)'

.PHONY: proposed-bench proposed-trace
proposed-bench proposed-trace: CHECK_THREADS = $(PROPOSED_THREADS)

# SOURCE COPIES
# $(call proposed_source,NAME,BENCH,PATCHES) copies the RTL, testbench and constraints,
# puts the files BENCH over the testbench and applies PATCHES. A patch that applies only
# with an offset leaves an .orig file, which fails here as in eco.mk and grade.mk.
define proposed_source
$(PROPOSED)/src/$(1)/applied: $(wildcard rtl/*.sv rtl/*.f rtl/kit/*/*.sv rtl/kit/*/*.f tb/*.sv constraints/*.sdc) $(2) $(3)
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp -r rtl tb constraints $$(@D)/
	$(if $(2),cp $(2) $$(@D)/tb/)
	@for patch in $(3); do \
	    patch -p1 -s -N -d $$(@D) < $$$$patch || { echo "proposed: $$$$patch does not apply to $(1)"; exit 1; }; done
	@! find $$(@D) -name '*.rej' -o -name '*.orig' | grep .
	@printf '%s\n' $(3) > $$@
endef

$(eval $(call proposed_source,locked-1.0,,))
$(eval $(call proposed_source,locked-1.1,,$(ECO_PATCHES)))
$(eval $(call proposed_source,proposed-1.0,$(PROPOSED_TB),))
$(eval $(call proposed_source,proposed-1.1,$(PROPOSED_TB),$(PROPOSED_ECO_PATCHES)))
$(eval $(call proposed_source,proposed-grade150,$(PROPOSED_TB),$(PROPOSED_GRADE_PATCHES)))

# RUN LISTS
# The plusargs of a configuration's bench runs, one run a line.
$(PROPOSED)/runs/%.txt: designs/%.json
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@
	@[ $$(grep -c '^+' $@) -eq $(PROPOSED_RUN_COUNT) ] || { echo "proposed: FAIL: $< does not give $(PROPOSED_RUN_COUNT) runs"; rm -f $@; exit 1; }

# RUNS
# Each set is one source copy run with one list at one period. Every run writes
# SET/NAME.log and its exit status to SET/NAME.status.
PROPOSED_SETS := release-locked release-proposed eco1-locked eco1-proposed grade150-proposed
release-locked = locked-1.0 tga_top 7.5
release-proposed = proposed-1.0 tga_top 7.5
eco1-locked = locked-1.1 tga_top-eco1 7.5
eco1-proposed = proposed-1.1 tga_top-eco1 7.5
grade150-proposed = proposed-grade150 tga_top-grade150 $(GRADE_PERIOD)

proposed_files = $(IHP_MODELS) $(addprefix $(PROPOSED)/src/$(1)/,$(PROPOSED_RTL) $(PROPOSED_BENCH))

# $(call proposed_run,SET,RUN,PERIOD) is the shell command of one run.
proposed_run = timeout $(CHECK_TIMEOUT) $(call check_simulate,$(PROPOSED)/$(1)/files.f,tga_tb,1,$(2) +period_ns=$(3)) \
    > $(PROPOSED)/$(1)/$${2\#+}.log 2>&1; echo $$? > $(PROPOSED)/$(1)/$${2\#+}.status

# $(call proposed_compare,LOCKED,PROPOSED,RUNS) passes when both sets passed every run of
# the list and each pair of logs is the same but for the lines in PROPOSED_ADDED.
define proposed_compare
for run in $$(cat $(3)); do \
    name=$${run#+}; \
    for set in $(1) $(2); do \
        log=$(PROPOSED)/$$set/$$name.log; \
        $(call proposed_kept,$$log) > $$log.kept 2> /dev/null; \
        if [ "$$(cat $(PROPOSED)/$$set/$$name.status 2> /dev/null)" != 0 ] || ! grep -q '^BENCH PASS' $$log 2> /dev/null; then \
            echo "proposed-bench: $$set $$name: FAIL: $$(grep -h -m 1 -E 'ERROR|BENCH' $$log 2> /dev/null || echo 'no log')"; \
            failed=1; \
        fi; \
    done; \
    if [ -s $(PROPOSED)/$(1)/$$name.log.kept ] && cmp -s $(PROPOSED)/$(1)/$$name.log.kept $(PROPOSED)/$(2)/$$name.log.kept; then \
        echo "proposed-bench: $(1) = $(2) $$name: PASS ($$(grep -h '^test ' $(PROPOSED)/$(2)/$$name.log))"; \
    else \
        echo "proposed-bench: $(1) = $(2) $$name: FAIL: the logs differ"; \
        diff $(PROPOSED)/$(1)/$$name.log.kept $(PROPOSED)/$(2)/$$name.log.kept | head -6; \
        failed=1; \
    fi; \
done
endef

# BAD CASE
# The grade's line-rate run with the 60-byte slot time of 7.5 ns cycles.
PROPOSED_BAD := $(PROPOSED)/grade150-bad

# A period at which the rule's pclk puts the bench's changes 1 ns after a pclk rise on clk edges.
PROPOSED_BAD_PERIOD := 8.0

proposed-bench: $(foreach set,$(PROPOSED_SETS),$(PROPOSED)/src/$(word 1,$($(set)))/applied $(PROPOSED)/runs/$(word 2,$($(set))).txt)
	@$(foreach set,$(PROPOSED_SETS),mkdir -p $(PROPOSED)/$(set) && rm -f $(PROPOSED)/$(set)/*.log* $(PROPOSED)/$(set)/*.status && \
	    printf '%s\n' $(call proposed_files,$(word 1,$($(set)))) > $(PROPOSED)/$(set)/files.f; )
	@mkdir -p $(PROPOSED_BAD)
	@sed -f tests/cases/proposed_line_rate_slot.sed $(PROPOSED)/src/proposed-grade150/tb/tga_tb.sv > $(PROPOSED_BAD)/tga_tb.sv
	@! cmp -s $(PROPOSED)/src/proposed-grade150/tb/tga_tb.sv $(PROPOSED_BAD)/tga_tb.sv \
	    || { echo "proposed-bench: FAIL: the bad case no longer applies"; exit 1; }
	@printf '%s\n' $(patsubst $(PROPOSED)/src/proposed-grade150/tb/tga_tb.sv,$(PROPOSED_BAD)/tga_tb.sv,\
	    $(call proposed_files,proposed-grade150)) > $(PROPOSED_BAD)/files.f
	@timeout $(CHECK_TIMEOUT) $(call check_simulate,$(PROPOSED_BAD)/files.f,tga_tb,1,+test=line_rate +period_ns=$(GRADE_PERIOD)) \
	    > $(PROPOSED_BAD)/line_rate.log 2>&1; \
	grep -q '^BENCH PASS' $(PROPOSED_BAD)/line_rate.log; \
	$(call reject,line-rate slot time of 7.5 ns at $(GRADE_PERIOD) ns,$(PROPOSED_BAD)/line_rate.log,line rate search result)
	@sed -f tests/cases/proposed_shaper_fast.sed $(PROPOSED)/src/proposed-grade150/rtl/shaper.sv > $(PROPOSED_BAD)/shaper.sv
	@! cmp -s $(PROPOSED)/src/proposed-grade150/rtl/shaper.sv $(PROPOSED_BAD)/shaper.sv \
	    || { echo "proposed-bench: FAIL: the fast wheel no longer applies"; exit 1; }
	@printf '%s\n' $(patsubst $(PROPOSED)/src/proposed-grade150/rtl/shaper.sv,$(PROPOSED_BAD)/shaper.sv,\
	    $(call proposed_files,proposed-grade150)) > $(PROPOSED_BAD)/shaper.f
	@timeout $(CHECK_TIMEOUT) $(call check_simulate,$(PROPOSED_BAD)/shaper.f,tga_tb,1,+test=line_rate +period_ns=$(GRADE_PERIOD)) \
	    > $(PROPOSED_BAD)/shaper.log 2>&1; \
	grep -q '^BENCH PASS' $(PROPOSED_BAD)/shaper.log; \
	$(call reject,wheel three cycles fast a slot at $(GRADE_PERIOD) ns,$(PROPOSED_BAD)/shaper.log,line rate search result)
	@timeout $(CHECK_TIMEOUT) $(call check_simulate,$(PROPOSED)/grade150-proposed/files.f,tga_tb,1,+test=runts +period_ns=$(PROPOSED_BAD_PERIOD)) \
	    > $(PROPOSED_BAD)/period.log 2>&1; \
	grep -q '^BENCH PASS' $(PROPOSED_BAD)/period.log; \
	$(call reject,pclk rule at $(PROPOSED_BAD_PERIOD) ns,$(PROPOSED_BAD)/period.log,after a pclk rise came [0-9.]+ ns from a clk edge)
	@{ $(foreach set,$(PROPOSED_SETS),sed 's|^|$(set) $(word 3,$($(set))) |' $(PROPOSED)/runs/$(word 2,$($(set))).txt;) } \
	    > $(PROPOSED)/jobs.txt
	@start=$$(date +%s); \
	xargs -P $(PROPOSED_JOBS) -L 1 sh -c '$(call proposed_run,$$0,$$2,$$1)' < $(PROPOSED)/jobs.txt; \
	echo "proposed-bench: $$(wc -l < $(PROPOSED)/jobs.txt) runs in $$(( $$(date +%s) - start )) s, $(PROPOSED_JOBS) at a time"
	@failed=0; \
	$(call proposed_compare,release-locked,release-proposed,$(PROPOSED)/runs/tga_top.txt); \
	$(call proposed_compare,eco1-locked,eco1-proposed,$(PROPOSED)/runs/tga_top-eco1.txt); \
	for run in $$(cat $(PROPOSED)/runs/tga_top-grade150.txt); do \
	    log=$(PROPOSED)/grade150-proposed/$${run#+}.log; \
	    if [ "$$(cat $${log%.log}.status 2> /dev/null)" = 0 ] && grep -q '^BENCH PASS' $$log 2> /dev/null; then \
	        echo "proposed-bench: grade150-proposed $${run#+} at $(GRADE_PERIOD) ns: PASS ($$(grep -h -E '^(test |pclk edges)' $$log | tr '\n' ' '))"; \
	    else \
	        echo "proposed-bench: grade150-proposed $${run#+} at $(GRADE_PERIOD) ns: FAIL: $$(grep -h -m 1 -E 'ERROR|BENCH' $$log 2> /dev/null || echo 'no log')"; \
	        failed=1; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "proposed-bench: PASS"; else echo "proposed-bench: FAIL"; fi; \
	exit $$failed

# TRACES
# The zero-delay trace check of the release and ECO builds, once with each testbench, in
# folders of its own. Nothing is built: a netlist that is missing fails the check. The
# traces of the two benches must be the same on both kits.
PROPOSED_TRACE := $(PROPOSED)/trace
release_trace_settings = CHECK_BUILD=0 CHECKS=$(PROPOSED_TRACE)/release-$(1) CHECK_SOURCE=$(PROPOSED)/src/$(1)-1.0/
eco1_trace_settings = CHECK_BUILD=0 CHECKS=$(PROPOSED_TRACE)/eco1-$(1) CHECK_SOURCE=$(PROPOSED)/src/$(1)-1.1/ \
    TOP=$(ECO) REFERENCE=$(ECO_REFERENCE) TRACE_RTL_STAMPS=$(ECO)/1_synth.inputs

proposed-trace: $(foreach name,locked-1.0 locked-1.1 proposed-1.0 proposed-1.1,$(PROPOSED)/src/$(name)/applied)
	@mkdir -p $(PROPOSED_TRACE)
	@{ $(foreach build,release eco1,$(foreach bench,locked proposed,\
	    echo '$(MAKE) --no-print-directory CHECK_THREADS=$(PROPOSED_THREADS) $(call $(build)_trace_settings,$(bench)) \
	        check-trace > $(PROPOSED_TRACE)/$(build)-$(bench).log 2>&1';)) } | xargs -P $(PROPOSED_JOBS) -I COMMAND sh -c COMMAND
	@failed=0; \
	for build in release eco1; do \
	    for bench in locked proposed; do \
	        checks=$(PROPOSED_TRACE)/$$build-$$bench/trace; \
	        sed "s/^/proposed-trace: $$build $$bench: /" $(PROPOSED_TRACE)/$$build-$$bench.log; \
	        grep -q '^trace: PASS' $(PROPOSED_TRACE)/$$build-$$bench.log || failed=1; \
	        for kit in sky130 ihp; do \
	            grep -q '^BENCH PASS' $$checks/$$kit.log 2> /dev/null \
	                || { echo "proposed-trace: $$build $$bench $$kit: FAIL: no BENCH PASS"; failed=1; }; \
	        done; \
	    done; \
	    for kit in sky130 ihp; do \
	        locked=$(PROPOSED_TRACE)/$$build-locked/trace/$$kit.txt; \
	        if grep -q '^# end' $$locked 2> /dev/null && cmp -s $$locked $(PROPOSED_TRACE)/$$build-proposed/trace/$$kit.txt; then \
	            echo "proposed-trace: $$build $$kit: PASS: the traces of both benches are the same ($$(tail -1 $$locked | sed 's/^# //'))"; \
	        else \
	            echo "proposed-trace: $$build $$kit: FAIL: the traces of the two benches differ"; failed=1; \
	        fi; \
	    done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "proposed-trace: PASS"; else echo "proposed-trace: FAIL"; fi; \
	exit $$failed
