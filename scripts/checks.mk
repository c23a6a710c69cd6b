# PROJECT CHECKS
# The measurements that sign-off leaves to the project. Each target prints one PASS or
# FAIL line per check and fails on FAIL, and each has a -fails twin that passes only
# when the check rejects a known bad input from tests/cases.
include tools/checks.mk

.PHONY: checks checks-fails check-kit-cells check-kit-cells-fails check-reset-x check-reset-x-fails \
    check-scan-shift check-scan-shift-fails check-flat-timing check-flat-timing-fails \
    check-trace check-trace-fails check-trace-sdf check-trace-sdf-slow check-trace-sdf-fast check-trace-sdf-fails \
    check-tm2-spacing check-tm2-spacing-fails check-supply-feeds check-supply-feeds-fails \
    check-assert-guard check-assert-guard-fails check-bench-period check-bench-period-fails

CHECKS := $(BUILD)/checks

checks: check-kit-cells check-reset-x check-assert-guard check-bench-period check-scan-shift check-flat-timing check-trace \
    check-tm2-spacing check-supply-feeds check-bridge-race
checks-fails: check-kit-cells-fails check-reset-x-fails check-assert-guard-fails check-bench-period-fails check-scan-shift-fails \
    check-flat-timing-fails check-trace-fails check-tm2-spacing-fails check-supply-feeds-fails check-bridge-race-fails

# $(call run_check,NAME,LOG,COMMAND) passes only when the command exits 0 within the time
# limit and its log has a PASS line; it sets failed=1 otherwise.
define run_check
timeout $(CHECK_TIMEOUT) $(3) > $(2) 2>&1; status=$$?; \
if [ $$status -eq 0 ] && grep -q ': PASS' $(2) && ! grep -q ': FAIL' $(2); then \
    echo "$(1): pass ($(2))"; \
else \
    echo "$(1): FAIL (exit $$status, $(2))"; grep -m 8 -E 'FAIL|ERROR|error|assertion' $(2); failed=1; \
fi
endef

# $(call reject,NAME,LOG,PATTERN) follows a command that must fail: it passes only when
# that command failed and its log shows the expected fault.
define reject
status=$$?; \
if [ $$status -ne 0 ] && grep -q -E '$(3)' $(2); then \
    echo "$(1): rejected as expected ($(2))"; grep -m 3 -E '$(3)' $(2); \
else \
    echo "$(1): FAIL: the bad case was not rejected (exit $$status, $(2))"; exit 1; \
fi
endef

# STAGE
# The checks read the routed levels, or the placed ones with CHECK_STAGE=placed. Each check
# first brings what it reads up to date; with CHECK_BUILD=0 it reads the build as it stands.
# TOP names the top's build folder and CHECK_SOURCE the folder that holds its RTL, testbench
# and constraints, so that the same checks read an ECO's build and patched copy.
CHECK_STAGE ?= final
CHECK_BUILD ?= 1
CHECK_SOURCE ?=
made = $(if $(filter 0,$(CHECK_BUILD)),,$(1))
level_folder = $(if $(filter tga_top,$(1)),$(TOP),$(PORT))
ifeq ($(CHECK_STAGE),placed)
stage_netlist = $(call level_folder,$(1))/7_detail_place.v
stage_made = $(call level_folder,$(1))/7_detail_place.odb
flat_spef = $(CHECKS)/flat/$(1).spef
flat_spef_made = $(flat_spef)
FLAT_SETTINGS = CLOCK_TREE_BUILT=0 PARASITICS="estimated from placement with ideal clocks"
TM2_LAYOUT ?= $(TOP)/7_detail_place.def
else
stage_netlist = $(call level_folder,$(1))/final.v
stage_made = $(call level_folder,$(1))/final.def
flat_spef = $(call level_folder,$(1))/final_func_$(2).spef
flat_spef_made = $(call made,$(call level_folder,$(1))/final_func_$(2).rpt)
FLAT_SETTINGS = CLOCK_TREE_BUILT=1 PARASITICS="extracted"
TM2_LAYOUT ?= $(TOP)/final.gds
endif
STAGE_NETLISTS := $(call stage_netlist,tga_port) $(call stage_netlist,tga_top)
STAGE_MADE := $(call made,$(call stage_made,tga_port) $(call stage_made,tga_top))

# MODELS AND FILES
IHP_RTL_FILES := $(addprefix $(CHECK_SOURCE),$(shell cat rtl/files.f rtl/kit/ihp/files.f))
IHP_MODELS := +define+FUNCTIONAL \
    $(IHP_REFS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(IHP_REFS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(IHP_REFS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach memory,$(PORT_MEMORIES) $(TOP_MEMORIES),$(IHP_REFS)/sg13g2_sram/verilog/$(memory).v)
SKY130_REFS := $(PDK_ROOT)/sky130A/libs.ref
SKY130_MODELS := +define+FUNCTIONAL +define+UNIT_DELAY= \
    $(SKY130_REFS)/sky130_fd_sc_hd/verilog/primitives.v $(SKY130_REFS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(SKY130_REFS)/sky130_sram_macros/verilog/$(SKY130_MEMORIES).v
BENCH_FILES := $(addprefix $(CHECK_SOURCE)tb/,tga_frame.sv tga_trial.sv tga_model.sv apb_driver.sv mac_device.sv tga_tb.sv)

# KIT CELLS
# Both kits' netlists hold only library cells and blocks, and the RTL names kit cells and
# memories only in its kit folders.
IHP_CHECK_LIBS := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach memory,$(PORT_MEMORIES) $(TOP_MEMORIES),$(firstword $(wildcard $(IHP_PLATFORM)/lib/$(memory)_slow_1p08V_125C.lib) \
    $(IHP_REFS)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib))
SKY130_CHECK_LIBS := $(SKY130_REFS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(SKY130_REFS)/sky130_sram_macros/lib/$(SKY130_MEMORIES)_TT_1p8V_25C.lib
KIT_CELL_NETLISTS ?= $(PORT)/1_synth.v $(TOP)/1_synth.v
REFERENCE_NETLIST ?= $(REFERENCE)/1_synth.v

check-kit-cells: $(call made,$(KIT_CELL_NETLISTS) sky130)
	@mkdir -p $(CHECKS)
	@failed=0; \
	$(call run_check,kit-cells ihp,$(CHECKS)/kit_cells_ihp.log,tclsh scripts/check_kit_cells.tcl -kit ihp \
	    -libs "$(IHP_CHECK_LIBS)" -blocks tga_port -netlists "$(KIT_CELL_NETLISTS)"); \
	$(call run_check,kit-cells sky130,$(CHECKS)/kit_cells_sky130.log,tclsh scripts/check_kit_cells.tcl -kit sky130 \
	    -libs "$(SKY130_CHECK_LIBS)" -netlists "$(REFERENCE_NETLIST)"); \
	$(call run_check,kit-cells rtl,$(CHECKS)/kit_cells_rtl.log,tclsh scripts/check_kit_cells.tcl -rtl $(CHECK_SOURCE)rtl); \
	exit $$failed

check-kit-cells-fails:
	@mkdir -p $(CHECKS)
	@tclsh scripts/check_kit_cells.tcl -kit ihp -libs "$(IHP_CHECK_LIBS)" -netlists tests/cases/kit_cells_bad_netlist.v \
	    > $(CHECKS)/kit_cells_bad_netlist.log 2>&1; \
	$(call reject,kit-cells on an unmapped netlist,$(CHECKS)/kit_cells_bad_netlist.log,FAIL \(2\))
	@tclsh scripts/check_kit_cells.tcl -rtl tests/cases/kit_cells_bad_rtl > $(CHECKS)/kit_cells_bad_rtl.log 2>&1; \
	$(call reject,kit-cells on RTL with kit cells,$(CHECKS)/kit_cells_bad_rtl.log,tx_skid_buffer.sv names sg13g2_dfrbpq_1)

# RESET IN FOUR STATES
# Both resets at their minimum length and then each alone, on the RTL and on the netlists,
# from an unknown start and from random starts.
RESET_X_NETLISTS ?= $(STAGE_NETLISTS)
RESET_X_SEEDS ?= 1 2 3

check-reset-x: $(STAGE_MADE)
	@mkdir -p $(CHECKS)/reset_x
	@printf '%s\n' $(IHP_MODELS) $(IHP_RTL_FILES) tests/reset_x_tb.sv > $(CHECKS)/reset_x/rtl.f
	@printf '%s\n' $(IHP_MODELS) $(RESET_X_NETLISTS) tests/reset_x_tb.sv > $(CHECKS)/reset_x/netlist.f
	@failed=0; \
	$(call run_check,reset-x rtl,$(CHECKS)/reset_x/rtl.log,$(call check_simulate,$(CHECKS)/reset_x/rtl.f,reset_x_tb,1)); \
	$(call run_check,reset-x netlist,$(CHECKS)/reset_x/netlist.log,$(call check_simulate,$(CHECKS)/reset_x/netlist.f,reset_x_tb,1)); \
	$(foreach seed,$(RESET_X_SEEDS),$(foreach view,rtl netlist,\
	    $(call run_check,reset-x $(view) from random start $(seed),$(CHECKS)/reset_x/$(view)_random_$(seed).log,$(call check_simulate,$(CHECKS)/reset_x/$(view).f,reset_x_tb,$(seed),$(call random_start,$(seed),tga_top))); )) \
	exit $$failed

# The output register of the transmit stream loses its reset value.
check-reset-x-fails:
	@mkdir -p $(CHECKS)/reset_x/bad
	@sed -f tests/cases/reset_x_bad.sed $(CHECK_SOURCE)rtl/tx_skid_buffer.sv > $(CHECKS)/reset_x/bad/tx_skid_buffer.sv
	@! cmp -s $(CHECK_SOURCE)rtl/tx_skid_buffer.sv $(CHECKS)/reset_x/bad/tx_skid_buffer.sv || { echo "reset-x: FAIL: the bad case no longer applies"; exit 1; }
	@printf '%s\n' $(IHP_MODELS) $(patsubst $(CHECK_SOURCE)rtl/tx_skid_buffer.sv,$(CHECKS)/reset_x/bad/tx_skid_buffer.sv,$(IHP_RTL_FILES)) \
	    tests/reset_x_tb.sv > $(CHECKS)/reset_x/bad/rtl.f
	@timeout $(CHECK_TIMEOUT) $(call check_simulate,$(CHECKS)/reset_x/bad/rtl.f,reset_x_tb,1) > $(CHECKS)/reset_x/bad.log 2>&1; \
	grep -q '^reset-x: PASS' $(CHECKS)/reset_x/bad.log; \
	$(call reject,reset-x on a transmit register without reset,$(CHECKS)/reset_x/bad.log,tx0_tvalid is x)

# ASSERTIONS AFTER THE FIRST RESET
# The RTL's assertions wait for their domain's first reset, which the reset check above
# runs from unknown and random starts. Here each assertion's judged state is forced
# wrong for two cycles after that reset, and the assertion must fire.
ASSERTIONS := update_kept due_kept runt_kept rate_latency_bound held_while_stalled

# $(call assertion_fires,NAME,FILE_LIST,LOG) passes when the run fails on NAME's assertion
# after the fault was planted.
define assertion_fires
timeout $(CHECK_TIMEOUT) $(call check_simulate,$(2),assert_guard_tb,1,+test=templates +fault=$(1)) > $(3) 2>&1; status=$$?; \
if [ $$status -ne 0 ] && sed -n '/^assert-guard: $(1) planted/,$$p' $(3) | grep -q -E 'Scope: .*\.$(1)$$'; then \
    echo "assert-guard $(1): pass ($(3))"; \
else \
    echo "assert-guard $(1): FAIL: $(1) did not fire after the first reset (exit $$status, $(3))"; failed=1; \
fi
endef

check-assert-guard:
	@mkdir -p $(CHECKS)/assert_guard
	@printf '%s\n' $(IHP_MODELS) $(IHP_RTL_FILES) $(BENCH_FILES) tests/assert_guard_tb.sv > $(CHECKS)/assert_guard/rtl.f
	@failed=0; \
	$(foreach name,$(ASSERTIONS),$(call assertion_fires,$(name),$(CHECKS)/assert_guard/rtl.f,$(CHECKS)/assert_guard/$(name).log); ) \
	exit $$failed

# A guard that never opens hides the receive checker's assertions.
check-assert-guard-fails:
	@mkdir -p $(CHECKS)/assert_guard/bad
	@sed -f tests/cases/assert_guard_bad.sed $(CHECK_SOURCE)rtl/rx_checker.sv > $(CHECKS)/assert_guard/bad/rx_checker.sv
	@! cmp -s $(CHECK_SOURCE)rtl/rx_checker.sv $(CHECKS)/assert_guard/bad/rx_checker.sv || { echo "assert-guard: FAIL: the bad case no longer applies"; exit 1; }
	@printf '%s\n' $(IHP_MODELS) $(patsubst $(CHECK_SOURCE)rtl/rx_checker.sv,$(CHECKS)/assert_guard/bad/rx_checker.sv,$(IHP_RTL_FILES)) \
	    $(BENCH_FILES) tests/assert_guard_tb.sv > $(CHECKS)/assert_guard/bad/rtl.f
	@failed=0; $(call assertion_fires,due_kept,$(CHECKS)/assert_guard/bad/rtl.f,$(CHECKS)/assert_guard/bad/due_kept.log) \
	    > $(CHECKS)/assert_guard/bad.log; cat $(CHECKS)/assert_guard/bad.log; test $$failed -eq 0; \
	$(call reject,assert-guard with a guard that never opens,$(CHECKS)/assert_guard/bad.log,due_kept did not fire)

# TESTBENCH AT THE GRADE'S PERIOD
# The testbench derives the line-rate slot time, the MAC's pacing and the pclk edges from
# +period_ns. At the grade's period its line-rate run must pass, and three faults must
# fail: the 60-byte slot time of 7.5 ns cycles (574 sixteenths) programmed at 6.666 ns,
# a wheel that ends every slot three cycles early, and a period (8.0 ns) at which the
# bench's pclk rule puts its changes 1 ns after a pclk rise on clk edges. The RTL and
# testbench are read from CHECK_SOURCE.
BENCH_PERIOD := $(CHECKS)/bench_period
BENCH_PERIOD_NS ?= 6.666
BENCH_PERIOD_BAD_NS ?= 8.0
BENCH_PERIOD_SLOT_CASE ?= tests/cases/line_rate_slot_574.sed
BENCH_PERIOD_WHEEL_CASE ?= tests/cases/shaper_wheel_fast.sed

# $(call bench_period_case,SED,FILE,COPY) writes COPY, FILE with the case SED applied, and
# fails when the case no longer changes FILE.
define bench_period_case
sed -f $(1) $(2) > $(3); \
! cmp -s $(2) $(3) || { echo "bench-period: FAIL: the case $(1) no longer applies to $(2)"; exit 1; }
endef

# $(call bench_period_run,NAME,FILE_LIST,TEST,PERIOD,LOG) runs one test of the bench.
bench_period_run = timeout $(CHECK_TIMEOUT) $(call check_simulate,$(2),tga_tb,1,+test=$(3) +period_ns=$(4)) > $(5) 2>&1

# $(call bench_period_reject,NAME,LOG,PATTERN) follows a run that must end in BENCH FAIL with
# PATTERN in its log. The simulator's exit status does not tell a failed bench.
define bench_period_reject
status=$$?; \
if grep -q '^BENCH FAIL' $(2) && ! grep -q '^BENCH PASS' $(2) && grep -q -E '$(3)' $(2); then \
    echo "bench-period: $(1): rejected as expected ($(2)): $$(grep -h -m 1 -E '$(3)' $(2))"; \
else \
    echo "bench-period: $(1): FAIL: the bad case was not rejected (exit $$status, $(2))"; failed=1; \
fi
endef

check-bench-period:
	@mkdir -p $(BENCH_PERIOD)
	@printf '%s\n' $(IHP_MODELS) $(IHP_RTL_FILES) $(BENCH_FILES) > $(BENCH_PERIOD)/rtl.f
	@$(call bench_period_case,$(BENCH_PERIOD_SLOT_CASE),$(CHECK_SOURCE)tb/tga_tb.sv,$(BENCH_PERIOD)/tga_tb.sv)
	@printf '%s\n' $(IHP_MODELS) $(IHP_RTL_FILES) $(patsubst $(CHECK_SOURCE)tb/tga_tb.sv,$(BENCH_PERIOD)/tga_tb.sv,$(BENCH_FILES)) \
	    > $(BENCH_PERIOD)/slot.f
	@$(call bench_period_case,$(BENCH_PERIOD_WHEEL_CASE),$(CHECK_SOURCE)rtl/shaper.sv,$(BENCH_PERIOD)/shaper.sv)
	@printf '%s\n' $(IHP_MODELS) $(patsubst $(CHECK_SOURCE)rtl/shaper.sv,$(BENCH_PERIOD)/shaper.sv,$(IHP_RTL_FILES)) $(BENCH_FILES) \
	    > $(BENCH_PERIOD)/wheel.f
	@failed=0; \
	$(call bench_period_run,line_rate,$(BENCH_PERIOD)/rtl.f,line_rate,$(BENCH_PERIOD_NS),$(BENCH_PERIOD)/line_rate.log); status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_PERIOD)/line_rate.log; then \
	    echo "bench-period: line_rate at $(BENCH_PERIOD_NS) ns: pass ($$(grep -h '^test line_rate' $(BENCH_PERIOD)/line_rate.log))"; \
	else \
	    echo "bench-period: line_rate at $(BENCH_PERIOD_NS) ns: FAIL (exit $$status, $(BENCH_PERIOD)/line_rate.log)"; failed=1; \
	fi; \
	$(call bench_period_run,slot,$(BENCH_PERIOD)/slot.f,line_rate,$(BENCH_PERIOD_NS),$(BENCH_PERIOD)/slot.log); \
	$(call bench_period_reject,line-rate slot time of 7.5 ns cycles at $(BENCH_PERIOD_NS) ns,$(BENCH_PERIOD)/slot.log,line rate search result); \
	$(call bench_period_run,wheel,$(BENCH_PERIOD)/wheel.f,line_rate,$(BENCH_PERIOD_NS),$(BENCH_PERIOD)/wheel.log); \
	$(call bench_period_reject,wheel three cycles fast a slot at $(BENCH_PERIOD_NS) ns,$(BENCH_PERIOD)/wheel.log,line rate search result); \
	$(call bench_period_run,pclk,$(BENCH_PERIOD)/rtl.f,runts,$(BENCH_PERIOD_BAD_NS),$(BENCH_PERIOD)/pclk.log); \
	$(call bench_period_reject,pclk rule at $(BENCH_PERIOD_BAD_NS) ns,$(BENCH_PERIOD)/pclk.log,after a pclk rise came [0-9.]+ ns from a clk edge); \
	if [ $$failed -eq 0 ]; then echo "bench-period: PASS"; else echo "bench-period: FAIL"; fi; \
	exit $$failed

# A slot-time case that is no fault at the grade's period must make the check fail.
check-bench-period-fails:
	@mkdir -p $(CHECKS)/bench_period_fails
	@$(MAKE) --no-print-directory check-bench-period CHECKS=$(CHECKS)/bench_period_fails \
	    BENCH_PERIOD_SLOT_CASE=tests/cases/line_rate_slot_646.sed > $(CHECKS)/bench_period_fails.log 2>&1; \
	$(call reject,bench-period with a slot time that is right at $(BENCH_PERIOD_NS) ns,$(CHECKS)/bench_period_fails.log,slot time of 7.5 ns cycles at [0-9.]+ ns: FAIL: the bad case was not rejected)

# SCAN SHIFT
# Chains are traced in the netlists, and a random pattern is shifted through all four of
# a level at once.
SCAN_PORT_NETLIST ?= $(call stage_netlist,tga_port)
SCAN_TOP_NETLIST ?= $(call stage_netlist,tga_top)

check-scan-shift: $(STAGE_MADE)
	@mkdir -p $(CHECKS)/scan
	@failed=0; \
	tclsh scripts/scan_chains.tcl $(CHECKS)/scan/tga_port.args tga_port $(SCAN_PORT_NETLIST) || failed=1; \
	tclsh scripts/scan_chains.tcl $(CHECKS)/scan/tga_top.args tga_top $(SCAN_PORT_NETLIST) $(SCAN_TOP_NETLIST) || failed=1; \
	[ $$failed -eq 0 ] || exit 1; \
	printf '%s\n' $(IHP_MODELS) $(SCAN_PORT_NETLIST) tests/scan_shift_tb.sv > $(CHECKS)/scan/tga_port.f; \
	printf '%s\n' $(IHP_MODELS) +define+TOP_LEVEL $(SCAN_PORT_NETLIST) $(SCAN_TOP_NETLIST) tests/scan_shift_tb.sv \
	    > $(CHECKS)/scan/tga_top.f; \
	$(call run_check,scan-shift tga_port,$(CHECKS)/scan/tga_port.log,\
	    $(call check_simulate,$(CHECKS)/scan/tga_port.f,scan_shift_tb,1,-f $(CHECKS)/scan/tga_port.args)); \
	$(call run_check,scan-shift tga_top,$(CHECKS)/scan/tga_top.log,\
	    $(call check_simulate,$(CHECKS)/scan/tga_top.f,scan_shift_tb,1,-f $(CHECKS)/scan/tga_top.args)); \
	exit $$failed

# A partition whose chain 3 holds a flop with its scan enable tied low.
check-scan-shift-fails:
	@mkdir -p $(CHECKS)/scan/bad
	@tclsh scripts/scan_chains.tcl $(CHECKS)/scan/bad/tga_port.args tga_port tests/cases/scan_shift_bad_port.v
	@printf '%s\n' $(IHP_MODELS) tests/cases/scan_shift_bad_port.v tests/scan_shift_tb.sv > $(CHECKS)/scan/bad/tga_port.f
	@timeout $(CHECK_TIMEOUT) $(call check_simulate,$(CHECKS)/scan/bad/tga_port.f,scan_shift_tb,1,-f $(CHECKS)/scan/bad/tga_port.args) \
	    > $(CHECKS)/scan/bad.log 2>&1; \
	grep -q '^scan-shift: PASS' $(CHECKS)/scan/bad.log; \
	$(call reject,scan-shift on a chain with a flop out of shift,$(CHECKS)/scan/bad.log,^chain 3 cycle)

# FLAT TIMING
# The top with every partition copy as its own netlist and parasitics, in both modes at
# the slow and fast corners: on the flow's extracted parasitics of each corner once routed,
# before that on wires estimated from the placement with ideal clocks.
FLAT_PORT_NETLIST ?= $(call stage_netlist,tga_port)
FLAT_TOP_NETLIST ?= $(call stage_netlist,tga_top)
FLAT_SPEFS := $(foreach corner,slow fast,$(call flat_spef_made,tga_port,$(corner)) $(call flat_spef_made,tga_top,$(corner)))
FLAT_SDC ?= $(CHECK_SOURCE)constraints/tga_top.$(1).sdc

$(CHECKS)/flat/%.spef: $(if $(filter 0,$(CHECK_BUILD)),FORCE,$(BUILD)/%/7_detail_place.odb) scripts/flat_parasitics.tcl
	@mkdir -p $(@D)
	@$(call check_layout,scripts/flat_parasitics.tcl,$($(BUILD)/$*/env) IN_DB=$(BUILD)/$*/7_detail_place.odb OUT_SPEF=$@,\
	    $(CHECKS)/flat/$*_parasitics.log) || { tail -20 $(CHECKS)/flat/$*_parasitics.log; exit 1; }

flat_settings = PORT_MEMORIES="$(PORT_MEMORIES)" TOP_MEMORIES="$(TOP_MEMORIES)" PORT_NETLIST=$(FLAT_PORT_NETLIST) \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) PORT_SPEF=$(call flat_spef,tga_port,$(2)) TOP_SPEF=$(call flat_spef,tga_top,$(2)) \
    MODE=$(1) CORNER=$(2) SDC=$(call FLAT_SDC,$(1)) $(FLAT_SETTINGS)

check-flat-timing: $(STAGE_MADE) $(FLAT_SPEFS)
	@mkdir -p $(CHECKS)/flat
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	    $(call check_layout,scripts/flat_timing.tcl,$(call flat_settings,$(mode),$(corner)),$(CHECKS)/flat/$(mode)_$(corner).log) \
	    || failed=1; \
	    grep -h '^flat-timing' $(CHECKS)/flat/$(mode)_$(corner).log || echo "flat-timing: FAIL: $(mode) $(corner) gave no result"; )) \
	if [ $$failed -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; fi; \
	exit $$failed

# The functional constraints with 5 ns of setup uncertainty on the core clock, and the
# top's parasitics cut after their first net, so that the top's other nets have none.
check-flat-timing-fails: $(STAGE_MADE) $(FLAT_SPEFS)
	@mkdir -p $(CHECKS)/flat
	@$(call check_layout,scripts/flat_timing.tcl,$(call flat_settings,func,slow) \
	    SDC=tests/cases/flat_timing_bad.sdc,$(CHECKS)/flat/bad.log); \
	$(call reject,flat-timing with 5 ns of clock uncertainty,$(CHECKS)/flat/bad.log,^flat-timing: FAIL: func slow setup WNS -)
	@sed '/^\*END/q' $(call flat_spef,tga_top,slow) > $(CHECKS)/flat/bad_top.spef
	@$(call check_layout,scripts/flat_timing.tcl,$(call flat_settings,func,slow) \
	    TOP_SPEF=$(CHECKS)/flat/bad_top.spef,$(CHECKS)/flat/bad_parasitics.log); \
	$(call reject,flat-timing with the top's nets left without parasitics,$(CHECKS)/flat/bad_parasitics.log,^flat-timing: FAIL: func slow: [1-9][0-9]* drivers with a load)

# TRACE COMPARISON
# The workload on the sky130 reference netlist and on the IHP netlists, each with its
# kit's cell and memory models, and the ports compared in every core cycle.
TRACE_IHP_NETLISTS ?= $(STAGE_NETLISTS)
TRACE_REFERENCE_NETLIST ?= $(REFERENCE)/1_synth.v
TRACE_PLUSARGS ?= +test=workload +seed=1 +period_ns=7.5

# $(call trace_run,KIT,FILE_LIST,TRACE) runs the workload on one kit's netlist and keeps the
# log without the reference memory's access lines.
define trace_run
rm -f $(3); \
timeout $(CHECK_TIMEOUT) $(call check_simulate,$(2),trace_tb,1,$(TRACE_PLUSARGS) +trace=$(3)) 2>&1 \
    | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > $(basename $(3)).log; \
echo "trace: $(1) run: $$(grep -h -E 'BENCH (PASS|FAIL)' $(basename $(3)).log | tail -1)"
endef

# Both kits' netlists must come from the same RTL, which their synthesis stamps tell.
TRACE_RTL_STAMPS ?= $(PORT)/1_synth.inputs $(TOP)/1_synth.inputs
rtl_hashes = sed -n -E 's|^([0-9a-f]+) +(.*/)?(rtl/[a-z0-9_]+\.sv)$$|\1 \3|p' $(1) | sort -u

check-trace: $(STAGE_MADE) $(call made,sky130)
	@mkdir -p $(CHECKS)/trace
	@$(call rtl_hashes,$(TRACE_RTL_STAMPS)) > $(CHECKS)/trace/ihp_rtl.txt
	@$(call rtl_hashes,$(REFERENCE)/1_synth.inputs) > $(CHECKS)/trace/sky130_rtl.txt
	@test -s $(CHECKS)/trace/ihp_rtl.txt && cmp -s $(CHECKS)/trace/ihp_rtl.txt $(CHECKS)/trace/sky130_rtl.txt \
	    || { echo "trace: FAIL: the netlists were synthesized from different RTL"; \
	         diff $(CHECKS)/trace/sky130_rtl.txt $(CHECKS)/trace/ihp_rtl.txt | grep '^[<>]' | head -6; exit 1; }
	@printf '%s\n' $(SKY130_MODELS) $(TRACE_REFERENCE_NETLIST) $(BENCH_FILES) tests/trace_tb.sv > $(CHECKS)/trace/sky130.f
	@printf '%s\n' $(IHP_MODELS) $(TRACE_IHP_NETLISTS) $(BENCH_FILES) tests/trace_tb.sv > $(CHECKS)/trace/ihp.f
	@$(call trace_run,sky130,$(CHECKS)/trace/sky130.f,$(CHECKS)/trace/sky130.txt)
	@$(call trace_run,ihp,$(CHECKS)/trace/ihp.f,$(CHECKS)/trace/ihp.txt)
	@tclsh scripts/compare_traces.tcl $(CHECKS)/trace/sky130.txt $(CHECKS)/trace/ihp.txt

# Two transmit data bits of port 0 crossed in the IHP top netlist, against the reference
# trace of the last check-trace, or a new one.
check-trace-fails: $(STAGE_MADE) $(call made,sky130)
	@mkdir -p $(CHECKS)/trace/bad
	@sed -f tests/cases/trace_bad.sed $(lastword $(TRACE_IHP_NETLISTS)) > $(CHECKS)/trace/bad/tga_top.v
	@! cmp -s $(lastword $(TRACE_IHP_NETLISTS)) $(CHECKS)/trace/bad/tga_top.v || { echo "trace: FAIL: the bad case no longer applies"; exit 1; }
	@printf '%s\n' $(IHP_MODELS) $(filter-out $(lastword $(TRACE_IHP_NETLISTS)),$(TRACE_IHP_NETLISTS)) \
	    $(CHECKS)/trace/bad/tga_top.v $(BENCH_FILES) tests/trace_tb.sv > $(CHECKS)/trace/bad/ihp.f
	@if ! grep -q '^# end' $(CHECKS)/trace/sky130.txt 2>/dev/null; then \
	    printf '%s\n' $(SKY130_MODELS) $(TRACE_REFERENCE_NETLIST) $(BENCH_FILES) tests/trace_tb.sv > $(CHECKS)/trace/sky130.f; \
	    $(call trace_run,sky130,$(CHECKS)/trace/sky130.f,$(CHECKS)/trace/sky130.txt); \
	fi
	@$(call trace_run,ihp with crossed bits,$(CHECKS)/trace/bad/ihp.f,$(CHECKS)/trace/bad/ihp.txt)
	@tclsh scripts/compare_traces.tcl $(CHECKS)/trace/sky130.txt $(CHECKS)/trace/bad/ihp.txt > $(CHECKS)/trace/bad.log 2>&1; \
	$(call reject,trace with crossed data bits,$(CHECKS)/trace/bad.log,first difference at cycle [0-9]+: tx0)

# TRACE WITH DELAYS
# The same workload on the routed IHP netlists with the delays and timing checks of one
# corner, late values at slow and early ones at fast, against the sky130 trace. The chip
# takes its clocks ahead of the bench by their mean arrival, which flow/write_sdf.tcl
# writes beside the delays. The first TRACE_SDF_SETTLE_CYCLES cycles of the power-on reset
# are left out of both traces and of the timing checks (see tests/trace_sdf_tb.sv). Each
# corner passes only with the delays all put on, no violation after that, a passing bench
# and an identical trace.
TRACE_SDF := $(CHECKS)/trace_sdf
TRACE_SDF_SETTLE_CYCLES := 2
TRACE_SDF_PLUSARGS ?= +test=workload +seed=1 +period_ns=7.5
IHP_TIMED_MODELS := $(filter-out +define+FUNCTIONAL,$(IHP_MODELS))
trace_sdf_side = $(if $(filter fast,$(1)),min,max)

$(TRACE_SDF)/tga_top_%.sdf: $(call made,$(PORT)/final.def $(TOP)/final.def $(PORT)/final_func_%.rpt $(TOP)/final_func_%.rpt) \
    flow/write_sdf.tcl
	@mkdir -p $(@D)
	@$(call check_layout,flow/write_sdf.tcl,PORT_MEMORIES="$(PORT_MEMORIES)" TOP_MEMORIES="$(TOP_MEMORIES)" \
	    PORT_NETLIST=$(PORT)/final.v TOP_NETLIST=$(TOP)/final.v PORT_SPEF=$(PORT)/final_func_$*.spef \
	    TOP_SPEF=$(TOP)/final_func_$*.spef SDC=$(CHECK_SOURCE)constraints/tga_top.func.sdc CORNER=$* OUT_SDF=$@,$(TRACE_SDF)/sdf_$*.log) \
	    || { rm -f $@; tail -20 $(TRACE_SDF)/sdf_$*.log; exit 1; }
	@grep -h '^sdf:' $(TRACE_SDF)/sdf_$*.log

$(TRACE_SDF)/ihp.f: $(CHECK_SOURCE)tb/tga_tb.sv tests/trace_sdf.sed FORCE
	@mkdir -p $(@D)
	@sed -f tests/trace_sdf.sed $(CHECK_SOURCE)tb/tga_tb.sv > $(TRACE_SDF)/tga_tb.sv
	@[ $$(grep -c 'trace_sdf_tb\.chip_p\?clk' $(TRACE_SDF)/tga_tb.sv) -eq 2 ] \
	    || { echo "trace-sdf: FAIL: the bench no longer takes the chip clocks"; exit 1; }
	@printf '%s\n' $(IHP_TIMED_MODELS) $(PORT)/final.v $(TOP)/final.v \
	    $(patsubst $(CHECK_SOURCE)tb/tga_tb.sv,$(TRACE_SDF)/tga_tb.sv,$(BENCH_FILES)) tests/trace_sdf_tb.sv > $@

# $(call settled_trace,IN,OUT) keeps the trace lines after the settling cycles.
define settled_trace
awk -v skip=$(TRACE_SDF_SETTLE_CYCLES) '/^# end/ { print "# end after " lines " cycles"; next } \
    /^#/ { print; next } $$1 > skip { print; lines++ }' $(1) > $(2)
endef

# $(call trace_sdf_run,CORNER,NAME,PLUSARGS) runs the workload on the annotated netlists
# into NAME.txt and judges the annotation, the timing checks and the bench.
define trace_sdf_run
rm -f $(TRACE_SDF)/$(2).txt $(TRACE_SDF)/$(2)_checks.txt; \
start=$$(date +%s); \
leads=$$(awk '{ printf "+%s_lead_ns=%s ", $$1, $$2 }' $(TRACE_SDF)/tga_top_$(1).clocks); \
timeout $(CHECK_TIMEOUT) $(call check_simulate_timed,$(TRACE_SDF)/ihp.f,trace_sdf_tb,1,$(TRACE_SDF)/tga_top_$(1).sdf,trace_sdf_tb.bench.dut,$(call trace_sdf_side,$(1)),$(TRACE_SDF)/$(2)_checks.txt,\
    $(3) +settle_cycles=$(TRACE_SDF_SETTLE_CYCLES) $$leads +trace=$(TRACE_SDF)/$(2).txt) 2>&1 \
    | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > $(TRACE_SDF)/$(2).log; \
echo "trace-sdf: $(2): run took $$(( $$(date +%s) - start )) s"; \
$(call timed_annotation,trace-sdf: $(2) annotation,$(TRACE_SDF)/$(2).log); \
settled=$$(sed -n 's/^trace: settled at \([0-9]*\) ps$$/\1/p' $(TRACE_SDF)/$(2).log); \
$(call timed_violations,trace-sdf: $(2) timing checks,$(TRACE_SDF)/$(2)_checks.txt,$$settled); \
if grep -q '^BENCH PASS' $(TRACE_SDF)/$(2).log; then echo "trace-sdf: $(2) bench: PASS"; \
else echo "trace-sdf: $(2) bench: FAIL"; grep -m 3 -E 'ERROR|error|BENCH' $(TRACE_SDF)/$(2).log; fi
endef

# $(call trace_sdf_check,CORNER) runs one corner against the sky130 trace that check-trace
# has just written, and fails unless every verdict passes.
define trace_sdf_check
@mkdir -p $(TRACE_SDF)
@{ $(call trace_sdf_run,$(1),$(1),$(TRACE_SDF_PLUSARGS)); } | tee $(TRACE_SDF)/$(1)_verdicts.log
@$(call settled_trace,$(CHECKS)/trace/sky130.txt,$(TRACE_SDF)/sky130_settled.txt)
@$(call settled_trace,$(TRACE_SDF)/$(1).txt,$(TRACE_SDF)/$(1)_settled.txt)
@tclsh scripts/compare_traces.tcl $(TRACE_SDF)/sky130_settled.txt $(TRACE_SDF)/$(1)_settled.txt \
    | sed 's/^trace:/trace-sdf: $(1) trace:/' | tee -a $(TRACE_SDF)/$(1)_verdicts.log
@! grep -q ': FAIL' $(TRACE_SDF)/$(1)_verdicts.log
endef

check-trace-sdf: check-trace-sdf-slow check-trace-sdf-fast

check-trace-sdf-slow: check-trace $(TRACE_SDF)/tga_top_slow.sdf $(TRACE_SDF)/ihp.f
	$(call trace_sdf_check,slow)

check-trace-sdf-fast: check-trace $(TRACE_SDF)/tga_top_fast.sdf $(TRACE_SDF)/ihp.f
	$(call trace_sdf_check,fast)

# The slow corner at a 6 ns clock, where paths of the ports' counters miss setup.
check-trace-sdf-fails: $(TRACE_SDF)/tga_top_slow.sdf $(TRACE_SDF)/ihp.f
	@mkdir -p $(TRACE_SDF)
	@{ $(call trace_sdf_run,slow,bad,$(subst +period_ns=7.5,+period_ns=6.0,$(TRACE_SDF_PLUSARGS))); } \
	    > $(TRACE_SDF)/bad_verdicts.log 2>&1; \
	grep -q 'timing checks: PASS' $(TRACE_SDF)/bad_verdicts.log; \
	$(call reject,trace-sdf at a 6 ns clock,$(TRACE_SDF)/bad_verdicts.log,timing checks: FAIL: [0-9]+ violations)

# TOPMETAL2 SPACING
# The kit's rule TM2.bR on the top, for straps and rings too. A placed DEF is read with
# the platform's layer map.
TM2_OPTIONS = --map $(IHP_PLATFORM)/sg13g2.map --lef $(IHP_PLATFORM)/lef/sg13g2_tech.lef

check-tm2-spacing: $(call made,$(TM2_LAYOUT))
	@mkdir -p $(CHECKS)
	@failed=0; \
	$(call run_check,tm2-spacing,$(CHECKS)/tm2_spacing.log,$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_LAYOUT) $(TM2_OPTIONS)); \
	grep -h '^tm2-spacing' $(CHECKS)/tm2_spacing.log; \
	exit $$failed

# Two 6 um lines 4 um apart over 100 um, beside legal pairs; the DEF is written by
# tests/cases/make_tm2_spacing_bad.py.
check-tm2-spacing-fails:
	@mkdir -p $(CHECKS)
	@$(PYTHON_EXE) scripts/check_tm2_spacing.py tests/cases/tm2_spacing_bad.def $(TM2_OPTIONS) > $(CHECKS)/tm2_spacing_bad.log 2>&1; \
	$(call reject,tm2-spacing on two wide lines too close,$(CHECKS)/tm2_spacing_bad.log,FAIL: .* at 1 place$$)

# SUPPLY FEEDS
# The IR feed points of the sign-off configurations still lie where the routed layouts
# have them. After a grid change, scripts/supply_feeds.py without --check writes them anew.
check-supply-feeds: $(call made,$(PORT)/final.def $(TOP)/final.def)
	@mkdir -p $(CHECKS)
	@failed=0; \
	$(call run_check,supply-feeds,$(CHECKS)/supply_feeds.log,$(PYTHON_EXE) scripts/supply_feeds.py --check \
	    --top-def $(TOP)/final.def --block-def $(PORT)/final.def); \
	grep -h '^supply-feeds' $(CHECKS)/supply_feeds.log; \
	exit $$failed

# The top's first feed point moved 28 um west of its strap's end.
check-supply-feeds-fails: $(call made,$(PORT)/final.def $(TOP)/final.def)
	@mkdir -p $(CHECKS)
	@sed '0,/\["TopMetal2", /s/\["TopMetal2", [0-9.]*,/["TopMetal2", 40.330,/' signoff/tga_top.feeds.toml > $(CHECKS)/feeds_bad.toml
	@! cmp -s signoff/tga_top.feeds.toml $(CHECKS)/feeds_bad.toml
	@$(PYTHON_EXE) scripts/supply_feeds.py --check --top-out $(CHECKS)/feeds_bad.toml > $(CHECKS)/supply_feeds_bad.log 2>&1; \
	$(call reject,supply-feeds on a moved feed point,$(CHECKS)/supply_feeds_bad.log,FAIL: .*differs from the feed points)
