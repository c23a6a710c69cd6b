# RELEASE PROBE AGAINST RESETS
# The release probe of the interface, run as software runs it on the bridge, the register
# block and both reset synchronizers of each release, with core resets, APB resets and both
# swept across it. One run is one release at one core period. The runs go in parallel jobs
# of one simulator thread each, and each prints one summary line per reset kind.
.PHONY: check-probe-sweep check-probe-sweep-fails

PROBE_SWEEP ?= $(BUILD)/probe-sweep
PROBE_SWEEP_JOBS ?= 4
PROBE_SWEEP_PERIODS ?= 7.5 6.666 25
PROBE_SWEEP_SEED ?= 1
PROBE_SWEEP_TIMEOUT ?= 900
PROBE_SWEEP_RELEASES := 1.0 1.1 1.3.1
PROBE_SWEEP_RUNS := $(foreach release,$(PROBE_SWEEP_RELEASES),$(addprefix $(release)_,$(PROBE_SWEEP_PERIODS)))
PROBE_SWEEP_MODELS = +define+FUNCTIONAL $(IHP_REFS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(IHP_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# SOURCES
# Release 1.0 is the RTL as it stands, and the ECOs' patched copies give the later two.
probe_sweep_source_1.0 = rtl/
probe_sweep_source_1.1 = $(ECO_SOURCE)/rtl/
probe_sweep_source_1.3.1 = $(ECO2_SOURCE)/rtl/
probe_sweep_rtl = $(addprefix $(probe_sweep_source_$(1)),tga_pkg.sv tga_sync.sv tga_reset_sync.sv apb_bridge.sv csr.sv \
    kit/ihp/tga_clock_gate.sv)

# $(call probe_sweep_list,RELEASE,FILE[,BRIDGE]) writes the file list of a release, with the
# bridge taken from BRIDGE where one is given. The define tells the bench which release it runs.
probe_sweep_list = printf '%s\n' $(PROBE_SWEEP_MODELS) +define+PROBE_RELEASE_$(subst .,_,$(1)) \
    $(if $(3),$(patsubst %/apb_bridge.sv,$(3),$(call probe_sweep_rtl,$(1))),$(call probe_sweep_rtl,$(1))) \
    tests/probe_sweep_tb.sv > $(2)

# RUNS
# $(call probe_sweep_runs,FOLDER,RUNS) runs the bench for each RELEASE_PERIOD of RUNS, at most
# PROBE_SWEEP_JOBS at a time, with the file list FOLDER/RELEASE.f. Each log is written to
# FOLDER/RELEASE_PERIOD.log and ends with the simulator's exit status.
probe_sweep_runs = for run in $(2); do echo $$run | tr _ ' '; done | xargs -P $(PROBE_SWEEP_JOBS) -L 1 sh -c \
    'timeout $(PROBE_SWEEP_TIMEOUT) $(call check_simulate,$(1)/$$0.f,probe_sweep_tb,$(PROBE_SWEEP_SEED),+core_period_ns=$$1) \
    > $(1)/$$0_$$1.log 2>&1; echo "probe-sweep: simulator exit $$?" >> $(1)/$$0_$$1.log'

# The jobs share the thread budget, so each simulator gets one thread whatever is asked.
check-probe-sweep check-probe-sweep-fails: override CHECK_THREADS = 1

# $(call probe_sweep_judge,RUNS,FOLDER) reads the log of each run. It must hold exactly one
# summary line for each reset kind, with its release and period, a PASS line and the
# simulator's exit status 0. Any misread, wrong read data or a count of no probes sets failed=1.
define probe_sweep_judge
probes=0; misreads=0; \
for run in $(1); do \
    log=$(2)/$$run.log; \
    release=$$(echo $${run%_*} | sed 's/\./\\./g'); \
    period=$$(echo $${run##*_} | sed 's/\./\\./g'); \
    for kind in core APB both; do \
        line=$$(grep -E "^probe-sweep: release $$release clk $$period ns $$kind resets: [0-9]+ probes, [0-9]+ misreads, [0-9]+ wrong read data " \
            $$log 2> /dev/null); \
        lines=$$(printf '%s' "$$line" | grep -c .); \
        if [ "$$lines" != 1 ]; then \
            echo "probe-sweep: FAIL: $$log has $$lines summary lines for $$kind resets"; failed=1; continue; \
        fi; \
        echo "$$line" | cut -c1-300; \
        set -- $$(echo "$$line" | sed -E 's/.* resets: ([0-9]+) probes, ([0-9]+) misreads, ([0-9]+) wrong read data .*/\1 \2 \3/'); \
        probes=$$((probes + $$1)); \
        misreads=$$((misreads + $$2)); \
        if [ $$1 -eq 0 ] || [ $$2 -ne 0 ] || [ $$3 -ne 0 ]; then failed=1; fi; \
    done; \
    if ! grep -q -E "^probe-sweep: PASS: release $$release clk $$period ns$$" $$log 2> /dev/null \
        || ! grep -q '^probe-sweep: simulator exit 0$$' $$log; then \
        echo "probe-sweep: FAIL: $$log has no PASS line or the simulator failed"; \
        grep -m 5 -E 'FAIL|rror|misread:|simulator exit' $$log 2> /dev/null; failed=1; \
    fi; \
done; \
echo "probe-sweep: $$probes probes and $$misreads misreads in $(words $(1)) runs"; \
if [ $$probes -eq 0 ]; then echo "probe-sweep: FAIL: no probe was run"; failed=1; fi
endef

# THREE RELEASES
# About three minutes at four jobs.
check-probe-sweep: $$(call made,$$(ECO_SOURCE)/applied $$(ECO2_SOURCE)/applied)
	@rm -rf $(PROBE_SWEEP)/rtl && mkdir -p $(PROBE_SWEEP)/rtl
	@$(foreach release,$(PROBE_SWEEP_RELEASES),$(call probe_sweep_list,$(release),$(PROBE_SWEEP)/rtl/$(release).f) && ) true
	@$(call probe_sweep_runs,$(PROBE_SWEEP)/rtl,$(PROBE_SWEEP_RUNS))
	@failed=0; \
	$(call probe_sweep_judge,$(PROBE_SWEEP_RUNS),$(PROBE_SWEEP)/rtl); \
	if [ $$failed -eq 0 ]; then echo "probe-sweep: PASS"; else echo "probe-sweep: FAIL"; fi; \
	exit $$failed

# BAD CASE
# The release 1.3.1 bridge with the refusal of an access already handed to the core left at
# read data 0, so that one of its two refusal branches returns what older releases return.
PROBE_SWEEP_BAD := probe_sweep_wait_refusal
PROBE_SWEEP_BAD_LINE := ^probe-sweep: release 1\.3\.1 clk [0-9.]+ ns [a-zA-Z]+ resets: [0-9]+ probes, [1-9][0-9]* misreads

check-probe-sweep-fails: $$(call made,$$(ECO2_SOURCE)/applied)
	@rm -rf $(PROBE_SWEEP)/bad && mkdir -p $(PROBE_SWEEP)/bad
	@sed -f tests/cases/$(PROBE_SWEEP_BAD).sed $(ECO2_SOURCE)/rtl/apb_bridge.sv > $(PROBE_SWEEP)/bad/apb_bridge.sv
	@lines=$$(diff $(ECO2_SOURCE)/rtl/apb_bridge.sv $(PROBE_SWEEP)/bad/apb_bridge.sv | grep -c '^>'); \
	if [ "$$lines" != 1 ]; then echo "probe-sweep: FAIL: the bad case $(PROBE_SWEEP_BAD) changes $$lines lines, not one"; exit 1; fi
	@$(call probe_sweep_list,1.3.1,$(PROBE_SWEEP)/bad/1.3.1.f,$(PROBE_SWEEP)/bad/apb_bridge.sv)
	@$(call probe_sweep_runs,$(PROBE_SWEEP)/bad,$(addprefix 1.3.1_,$(PROBE_SWEEP_PERIODS)))
	@(failed=0; $(call probe_sweep_judge,$(addprefix 1.3.1_,$(PROBE_SWEEP_PERIODS)),$(PROBE_SWEEP)/bad); exit $$failed) \
	    > $(PROBE_SWEEP)/bad/summary.log 2>&1; \
	$(call reject,probe-sweep with one refusal branch of release 1.3.1 left at read data 0,$(PROBE_SWEEP)/bad/summary.log,$(PROBE_SWEEP_BAD_LINE))
