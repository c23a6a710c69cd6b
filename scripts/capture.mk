# CAPTURE AND INTERRUPT CHECKS
# Measurements outside CI that use the macros of tools/checks.mk and scripts/checks.mk.
# Like the project's checks, each prints its own lines and has a -fails twin that passes
# only when it rejects a known bad input.

.PHONY: capture-hold capture-hold-fails check-irq-pulse check-irq-pulse-fails check-bridge-race check-bridge-race-fails

# HOLD IN CAPTURE
# Hold between pclk and clk flops, both ways, in a capture that pulses both clocks at
# the same edge, on the flat routed top at the slow and fast corners. A build is named by
# its top and partition folders and its constraints, the release 1.0 top by default:
#   ECO:   CAPTURE_TOP=build/tga_top-eco1 CAPTURE_CONSTRAINTS=build/tga_top-eco1/src/constraints
#   grade: CAPTURE_TOP=build/grade150/tga_top CAPTURE_PORT=build/grade150/tga_port
#          CAPTURE_CONSTRAINTS=build/grade150/src/constraints
# Nothing is built here, and a missing file fails the check. A negative slack does not,
# because the request synchronizer's miss on the ECO build is a stated limit.
CAPTURE_TOP ?= $(TOP)
CAPTURE_PORT ?= $(PORT)
CAPTURE_CONSTRAINTS ?= $(CHECK_SOURCE)constraints
CAPTURE_NAME ?= $(subst /,-,$(patsubst $(BUILD)/%,%,$(CAPTURE_TOP)))
CAPTURE = $(CHECKS)/capture/$(CAPTURE_NAME)

capture_settings = PORT_MEMORIES="$(PORT_MEMORIES)" TOP_MEMORIES="$(TOP_MEMORIES)" \
    PORT_NETLIST=$(CAPTURE_PORT)/final.v TOP_NETLIST=$(CAPTURE_TOP)/final.v \
    PORT_SPEF=$(CAPTURE_PORT)/final_func_$(1).spef TOP_SPEF=$(CAPTURE_TOP)/final_func_$(1).spef \
    SDC=$(CAPTURE_CONSTRAINTS)/tga_top.shift.sdc CORNER=$(1) NAME=$(CAPTURE_NAME) WORK=$(CAPTURE)

# Each corner must give one figure in each direction.
capture-hold:
	@mkdir -p $(CAPTURE)
	@failed=0; \
	$(foreach corner,slow fast,\
	    $(call check_layout,scripts/capture_hold.tcl,$(call capture_settings,$(corner)),$(CAPTURE)/$(corner).log) \
	    || failed=1; \
	    grep -h '^capture-hold: ' $(CAPTURE)/$(corner).log 2> /dev/null | cut -c1-400; \
	    figures=$$(grep -c -E '^capture-hold: $(CAPTURE_NAME) $(corner) (pclk->clk|clk->pclk) worst [-+][0-9.]+ ns ' \
	        $(CAPTURE)/$(corner).log 2> /dev/null); \
	    if [ "$$figures" != 2 ]; then echo "capture-hold: FAIL: $(CAPTURE_NAME) $(corner) gave $${figures:-no} figures, expected 2"; failed=1; fi; ) \
	exit $$failed

# The top's parasitics cut after their first net, so that its other nets have none.
capture-hold-fails:
	@mkdir -p $(CAPTURE)/bad
	@test -s $(CAPTURE_TOP)/final_func_fast.spef || { echo "capture-hold: FAIL: no $(CAPTURE_TOP)/final_func_fast.spef"; exit 1; }
	@sed '/^\*END/q' $(CAPTURE_TOP)/final_func_fast.spef > $(CAPTURE)/bad/top.spef
	@$(call check_layout,scripts/capture_hold.tcl,$(call capture_settings,fast) \
	    TOP_SPEF=$(CAPTURE)/bad/top.spef WORK=$(CAPTURE)/bad,$(CAPTURE)/bad/fast.log); \
	$(call reject,capture-hold with the top's nets left without parasitics,$(CAPTURE)/bad/fast.log,^capture-hold: FAIL: .* [1-9][0-9]* drivers with a load have no parasitics)

# VERDICT INTERRUPT PULSES
# The register block and the bridge of the release 1.1 RTL, from the patched copy that
# make eco-source writes, with verdict bits cleared one to five clk cycles after their
# set and left set. IRQ_PULSE_PLUSARGS sets the core period.
# IRQ_PULSE_RELEASE=1.3.1 gives the bench the register map of release 1.3.1 and reads
# the copy of make eco2-source. That run also switches each verdict enable off and on
# and writes each register pair with the other set, and keeps its logs apart.
IRQ_PULSE_RELEASE ?= 1.1
IRQ_PULSE_SOURCE ?= $(if $(filter 1.3.1,$(IRQ_PULSE_RELEASE)),$(ECO2_SOURCE),$(ECO_SOURCE))/
IRQ_PULSE = $(CHECKS)/irq_pulse$(if $(filter-out 1.1,$(IRQ_PULSE_RELEASE)),_$(IRQ_PULSE_RELEASE))
IRQ_PULSE_SEED ?= 1
IRQ_PULSE_PLUSARGS ?= +core_period_ns=7.5
IRQ_PULSE_MODELS = +define+FUNCTIONAL $(IHP_REFS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(IHP_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
irq_pulse_rtl = $(addprefix $(IRQ_PULSE_SOURCE)rtl/,tga_pkg.sv tga_sync.sv apb_bridge.sv csr.sv kit/ihp/tga_clock_gate.sv)
irq_pulse_run = timeout $(CHECK_TIMEOUT) $(call check_simulate,$(1),irq_pulse_tb,$(IRQ_PULSE_SEED),$(IRQ_PULSE_PLUSARGS) +release=$(IRQ_PULSE_RELEASE))

check-irq-pulse: $$(call made,$$(IRQ_PULSE_SOURCE)applied)
	@mkdir -p $(IRQ_PULSE)
	@printf '%s\n' $(IRQ_PULSE_MODELS) $(irq_pulse_rtl) tests/irq_pulse_tb.sv > $(IRQ_PULSE)/rtl.f
	@failed=0; \
	$(call run_check,irq-pulse,$(IRQ_PULSE)/rtl.log,$(call irq_pulse_run,$(IRQ_PULSE)/rtl.f)); \
	grep -h -E '^irq-pulse: (bit|clk|register map|enable|pair)' $(IRQ_PULSE)/rtl.log; \
	exit $$failed

# $(call irq_pulse_bad,FILE,SED,NAME,PATTERN) runs the bench on the RTL with one file changed
# by a sed script of tests/cases, and passes only when the bench rejects it.
define irq_pulse_bad
@mkdir -p $(IRQ_PULSE)/bad
@sed -f tests/cases/$(2).sed $(IRQ_PULSE_SOURCE)rtl/$(1) > $(IRQ_PULSE)/bad/$(1)
@! cmp -s $(IRQ_PULSE_SOURCE)rtl/$(1) $(IRQ_PULSE)/bad/$(1) || { echo "irq-pulse: FAIL: the bad case $(2) no longer applies"; exit 1; }
@printf '%s\n' $(IRQ_PULSE_MODELS) $(patsubst %/$(1),$(IRQ_PULSE)/bad/$(1),$(irq_pulse_rtl)) tests/irq_pulse_tb.sv \
    > $(IRQ_PULSE)/bad/$(2).f
@$(call irq_pulse_run,$(IRQ_PULSE)/bad/$(2).f) > $(IRQ_PULSE)/bad/$(2).log 2>&1; \
$(call reject,$(3),$(IRQ_PULSE)/bad/$(2).log,$(4))
endef

# The bridge with irq taken past its synchronizer, and the register block ignoring clears.
# Release 1.3.1 keeps the first case and has its own in the register block: verdict clears
# decoded at the enable's offset, verdict bits kept from irq, verdicts recorded with their
# enable at 0, and IRQ_STATUS writes still clearing verdict bits as in release 1.1.
check-irq-pulse-fails: $$(call made,$$(IRQ_PULSE_SOURCE)applied)
	$(call irq_pulse_bad,apb_bridge.sv,irq_pulse_no_sync,irq-pulse without the synchronizer of irq,irq changed to . away from a pclk edge)
ifeq ($(IRQ_PULSE_RELEASE),1.3.1)
	$(call irq_pulse_bad,csr.sv,irq_pulse_verdict_no_clear,irq-pulse with writes to VERDICT_STATUS ignored,cleared$(comma) but irq is 1 and VERDICT_STATUS)
	$(call irq_pulse_bad,csr.sv,irq_pulse_verdict_no_irq,irq-pulse with the verdict bits kept from irq,irq in clk was high for 0 cycles where bit [0-9]+ read 1)
	$(call irq_pulse_bad,csr.sv,irq_pulse_verdict_ungated,irq-pulse with verdicts recorded while disabled,VERDICT_STATUS reads [0-9a-f]+ after verdicts with every enable at 0)
	$(call irq_pulse_bad,csr.sv,irq_pulse_verdict_shared_clear,irq-pulse with IRQ_STATUS writes clearing VERDICT_STATUS,VERDICT_STATUS reads 00000000 after ones written to IRQ_STATUS)
else
	$(call irq_pulse_bad,csr.sv,irq_pulse_no_clear,irq-pulse with writes to IRQ_STATUS ignored,cleared$(comma) but irq is 1)
endif

# BRIDGE HANDSHAKE RACES
# The bridge alone against a register model, with APB resets swept across its accesses and
# transfers back to back, at each core period of BRIDGE_RACE_PERIODS. The release 1.1 ECO
# leaves the bridge and its synchronizer as they are, so they are read from CHECK_SOURCE.
BRIDGE_RACE_SOURCE ?= $(CHECK_SOURCE)
BRIDGE_RACE = $(CHECKS)/bridge_race
BRIDGE_RACE_SEED ?= 1
BRIDGE_RACE_PERIODS ?= 7.5 6.666
BRIDGE_RACE_SLOW_PERIOD ?= 25
bridge_race_rtl = $(addprefix $(BRIDGE_RACE_SOURCE)rtl/,tga_sync.sv apb_bridge.sv)
bridge_race_run = timeout $(CHECK_TIMEOUT) $(call check_simulate,$(1),bridge_race_tb,$(BRIDGE_RACE_SEED),+core_period_ns=$(2))

check-bridge-race:
	@mkdir -p $(BRIDGE_RACE)
	@printf '%s\n' $(bridge_race_rtl) tests/bridge_race_tb.sv > $(BRIDGE_RACE)/rtl.f
	@failed=0; \
	$(foreach period,$(BRIDGE_RACE_PERIODS),\
	    $(call run_check,bridge-race $(period) ns,$(BRIDGE_RACE)/rtl_$(period).log,$(call bridge_race_run,$(BRIDGE_RACE)/rtl.f,$(period))); \
	    grep -h -E '^bridge-race: (reset|back|clk)' $(BRIDGE_RACE)/rtl_$(period).log; ) \
	exit $$failed

# A request launched before the last acknowledge is seen low. It changes the ports only
# where the acknowledge takes more than two pclk cycles to fall, a core period above
# 13.3 ns: at 7.5 ns it saves a wait state and at 6.666 ns it changes nothing. The case
# therefore runs at BRIDGE_RACE_SLOW_PERIOD, where the RTL must pass first.
# An acknowledge raised for a request that falls in the cycle of access_done is not a
# case here, because it lasts one clk cycle inside the APB reset and never reaches pclk.
check-bridge-race-fails:
	@mkdir -p $(BRIDGE_RACE)/bad
	@printf '%s\n' $(bridge_race_rtl) tests/bridge_race_tb.sv > $(BRIDGE_RACE)/rtl.f
	@failed=0; \
	$(call run_check,bridge-race $(BRIDGE_RACE_SLOW_PERIOD) ns,$(BRIDGE_RACE)/rtl_$(BRIDGE_RACE_SLOW_PERIOD).log,\
	    $(call bridge_race_run,$(BRIDGE_RACE)/rtl.f,$(BRIDGE_RACE_SLOW_PERIOD))); \
	exit $$failed
	@sed -f tests/cases/bridge_race_b2.sed $(BRIDGE_RACE_SOURCE)rtl/apb_bridge.sv > $(BRIDGE_RACE)/bad/apb_bridge.sv
	@! cmp -s $(BRIDGE_RACE_SOURCE)rtl/apb_bridge.sv $(BRIDGE_RACE)/bad/apb_bridge.sv \
	    || { echo "bridge-race: FAIL: the bad case bridge_race_b2 no longer applies"; exit 1; }
	@printf '%s\n' $(BRIDGE_RACE_SOURCE)rtl/tga_sync.sv $(BRIDGE_RACE)/bad/apb_bridge.sv tests/bridge_race_tb.sv \
	    > $(BRIDGE_RACE)/bad/bridge_race_b2.f
	@$(call bridge_race_run,$(BRIDGE_RACE)/bad/bridge_race_b2.f,$(BRIDGE_RACE_SLOW_PERIOD)) > $(BRIDGE_RACE)/bad/bridge_race_b2.log 2>&1; \
	$(call reject,bridge-race with requests launched over a high acknowledge,$(BRIDGE_RACE)/bad/bridge_race_b2.log,completed after 0 register accesses of its own)
