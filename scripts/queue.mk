# COUNTER QUEUE
# A unit bench of the counter array at the partition's two queue depths, against a
# reference model. It runs on the RTL of release 1.4 and release 1.3.1, and it must fail
# on each mutant of the release 1.4 queue that the full-chip benches leave alive.
.PHONY: check-counter-queue check-counter-queue-fails queue-depth

COUNTER_QUEUE = $(CHECKS)/counter_queue
COUNTER_QUEUE_RELEASES := 1.4 1.3.1
COUNTER_QUEUE_DEPTHS := 4 8
counter_queue_source_1.4 = $(LOWPOWER_BUILD)/src/
counter_queue_source_1.3.1 = $(ECO2_SOURCE)/
COUNTER_QUEUE_RMW = $(LOWPOWER_BUILD)/src/rtl/counter_rmw.sv

check-counter-queue check-counter-queue-fails: override CHECK_THREADS = 1

# $(call counter_queue_list,SOURCE,FILE[,COUNTER_RMW]) writes the file list of the RTL in
# SOURCE, with the counter array taken from COUNTER_RMW where one is given.
counter_queue_rtl = $(addprefix $(1),$(shell cat rtl/files.f rtl/kit/ihp/files.f))
counter_queue_list = printf '%s\n' $(IHP_MODELS) \
    $(if $(3),$(patsubst %/rtl/counter_rmw.sv,$(3),$(call counter_queue_rtl,$(1))),$(call counter_queue_rtl,$(1))) \
    tests/counter_queue_tb.sv > $(2)

# $(call counter_queue_full,NAME,LOG) passes when the log shows a full queue at every depth.
define counter_queue_full
for depth in $(COUNTER_QUEUE_DEPTHS); do \
    line=$$(grep -E "^counter-queue: depth $$depth largest [0-9]+," $(2) 2> /dev/null); \
    if [ "$$(printf '%s' "$$line" | grep -c .)" != 1 ]; then \
        echo "$(1): FAIL: no summary line for depth $$depth in $(2)"; failed=1; \
    elif ! echo "$$line" | grep -q -E "^counter-queue: depth $$depth largest $$depth,"; then \
        echo "$(1): FAIL: the queue of depth $$depth never filled"; echo "  $$line"; failed=1; \
    else \
        echo "  $$line"; \
    fi; \
done
endef

# BOTH RELEASES
# About ten seconds.
check-counter-queue: $(call made,lowpower-source $(ECO2_SOURCE)/applied)
	@rm -rf $(COUNTER_QUEUE)/rtl && mkdir -p $(COUNTER_QUEUE)/rtl
	@$(foreach release,$(COUNTER_QUEUE_RELEASES),$(call counter_queue_list,$(counter_queue_source_$(release)),$(COUNTER_QUEUE)/rtl/$(release).f) && ) true
	@failed=0; \
	$(foreach release,$(COUNTER_QUEUE_RELEASES),\
	    $(call run_check,counter-queue $(release),$(COUNTER_QUEUE)/rtl/$(release).log,$(call check_simulate,$(COUNTER_QUEUE)/rtl/$(release).f,counter_queue_tb,1)); \
	    $(call counter_queue_full,counter-queue $(release),$(COUNTER_QUEUE)/rtl/$(release).log); ) \
	exit $$failed

# MUTANTS
# Each case is a sed script on release 1.4's counter array, and the bench must report
# mismatches on it.
COUNTER_QUEUE_CASES := load address increment
counter_queue_case_load := entry 3 loading at a queue count of 2
counter_queue_case_address := bit 4 of entry 3's address stuck at 1
counter_queue_case_increment := bit 8 of entry 4's increment inverted
COUNTER_QUEUE_CASE_TARGETS := $(addprefix check-counter-queue-fails-,$(COUNTER_QUEUE_CASES))
.PHONY: $(COUNTER_QUEUE_CASE_TARGETS)

check-counter-queue-fails: $(COUNTER_QUEUE_CASE_TARGETS)

$(COUNTER_QUEUE_CASE_TARGETS): check-counter-queue-fails-%: $(call made,lowpower-source)
	@rm -rf $(COUNTER_QUEUE)/bad/$* && mkdir -p $(COUNTER_QUEUE)/bad/$*
	@sed -f tests/cases/counter_queue_bad_$*.sed $(COUNTER_QUEUE_RMW) > $(COUNTER_QUEUE)/bad/$*/counter_rmw.sv
	@! cmp -s $(COUNTER_QUEUE_RMW) $(COUNTER_QUEUE)/bad/$*/counter_rmw.sv || { echo "counter-queue: FAIL: the bad case $* no longer applies"; exit 1; }
	@$(call counter_queue_list,$(counter_queue_source_1.4),$(COUNTER_QUEUE)/bad/$*/rtl.f,$(COUNTER_QUEUE)/bad/$*/counter_rmw.sv)
	@timeout $(CHECK_TIMEOUT) $(call check_simulate,$(COUNTER_QUEUE)/bad/$*/rtl.f,counter_queue_tb,1) > $(COUNTER_QUEUE)/bad/$*.log 2>&1; \
	$(call reject,counter-queue with $(counter_queue_case_$*),$(COUNTER_QUEUE)/bad/$*.log,^counter-queue: FAIL: [0-9]+ mismatches)

# DEPTH UNDER THE LOCKED BENCH
# The largest fill of every counter array's queue in each run of the release 1.4 design
# file, from a monitor bound into the counter array. A report, not a check: it fails only
# when a run fails or a monitor line is missing.
QUEUE_DEPTH_REPORT = $(CHECKS)/queue_depth
queue-depth: override CHECK_THREADS = 1
queue-depth: $(call made,lowpower-source)
	@rm -rf $(QUEUE_DEPTH_REPORT) && mkdir -p $(QUEUE_DEPTH_REPORT)
	@printf '%s\n' $(IHP_MODELS) $(call counter_queue_rtl,$(LOWPOWER_BUILD)/src/) \
	    $(addprefix $(LOWPOWER_BUILD)/src/,$(ECO2_BENCH_FILES)) tests/queue_depth_monitor.sv > $(QUEUE_DEPTH_REPORT)/rtl.f
	@failed=0; number=0; \
	for run in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/tga_top-lowpower.json); do \
	    number=$$((number + 1)); log=$(QUEUE_DEPTH_REPORT)/$$number.log; \
	    timeout $(CHECK_TIMEOUT) $(call check_simulate,$(QUEUE_DEPTH_REPORT)/rtl.f,tga_tb,1,$$run +period_ns=7.5) > $$log 2>&1 || failed=1; \
	    lines=$$(grep -c '^queue-depth: ' $$log); \
	    if ! grep -q '^BENCH PASS' $$log || [ "$$lines" != 8 ]; then echo "queue-depth: FAIL: $$run ($$lines monitor lines, $$log)"; failed=1; continue; fi; \
	    echo "queue-depth: $$run largest $$(sed -n 's/^queue-depth: .* largest \([0-9]*\) .*/\1/p' $$log | sort -n | tail -1)"; \
	done; exit $$failed
