# CONTINUOUS INTEGRATION
# Each step writes its verdict to build/ci/results, and the last line counts them.
# Each sign-off run takes three jobs, and two lanes share the 15 cores. The release 1.4 runs,
# the longest, take six side by side. The other nine take the release 1.0 and ECO runs, then
# those of the 150 MHz grade and release 1.3.1, and then the flow steps one at a time at eight
# threads.
CI_LOWPOWER_STEPS := lowpower-port-function lowpower-top-function
CI_FUNCTION_STEPS := port-function top-function eco-function grade-function eco2-function
CI_STEPS := lock port-flow flow-checks-fail early grade-early floorplan floorplan-fail \
    lowpower-flow lowpower-flow-checks-fail lowpower-early
CI_RESULTS := $(BUILD)/ci/results

.PHONY: ci $(addprefix ci-step-,$(CI_LOWPOWER_STEPS) $(CI_FUNCTION_STEPS) $(CI_STEPS))

ci:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	-@$(MAKE) --no-print-directory -j 2 $(addprefix ci-step-,$(CI_LOWPOWER_STEPS)) & \
	$(MAKE) --no-print-directory -j 3 $(addprefix ci-step-,$(CI_FUNCTION_STEPS)); \
	$(MAKE) --no-print-directory $(addprefix ci-step-,$(CI_STEPS)); \
	wait
	@cat $(CI_RESULTS)
	@passed=$$(grep -c ' pass$$' $(CI_RESULTS)); failed=$$(grep -vc ' pass$$' $(CI_RESULTS)); \
	    echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# $(call ci_step,NAME,COMMAND)
define ci_step
	@echo "ci: $(1)"
	@start=$$(date +%s); if $(2) > $(BUILD)/ci/$(1).log 2>&1; then verdict=pass; else verdict=fail; \
	    tail -40 $(BUILD)/ci/$(1).log; fi; \
	    echo "$(1) $$(( $$(date +%s) - start )) s $$verdict" >> $(CI_RESULTS)
endef

ci-step-lock:
	$(call ci_step,lock,signoff lock)
CI_FUNCTION = --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j 3
ci-step-port-function:
	$(call ci_step,port-function,signoff run signoff/tga_port.toml $(CI_FUNCTION) --out $(BUILD)/ci/signoff-tga_port)
ci-step-top-function:
	$(call ci_step,top-function,signoff run signoff/tga_top.toml $(CI_FUNCTION) --out $(BUILD)/ci/signoff-tga_top)
ci-step-eco-function:
	$(call ci_step,eco-function,$(MAKE) --no-print-directory eco-source && \
	    signoff run signoff/tga_top-eco1.toml $(CI_FUNCTION) --out $(BUILD)/ci/signoff-tga_top-eco1)
ci-step-grade-function:
	$(call ci_step,grade-function,$(MAKE) --no-print-directory grade-source && \
	    signoff run signoff/tga_top-grade150.toml --only lock$(comma)design$(comma)bench -j 3 --out $(BUILD)/ci/signoff-tga_top-grade150 && \
	    signoff run signoff/tga_port-grade150.toml --only lock$(comma)design$(comma)bench -j 3 --out $(BUILD)/ci/signoff-tga_port-grade150)
ci-step-eco2-function:
	$(call ci_step,eco2-function,$(MAKE) --no-print-directory eco2-source && \
	    signoff run signoff/tga_top-eco2.toml --only lock$(comma)design$(comma)bench -j 3 --out $(BUILD)/ci/signoff-tga_top-eco2)

# Both release 1.4 runs start together on one copy of the source, so each makes the copy under
# a lock. Two makes at once would race on its stamp and could empty the copy under the other run.
lowpower_source_locked = flock $(BUILD)/ci/lowpower-source.lock $(MAKE) --no-print-directory lowpower-source
ci-step-lowpower-port-function:
	$(call ci_step,lowpower-port-function,$(lowpower_source_locked) && \
	    signoff run signoff/tga_port-lowpower.toml $(CI_FUNCTION) --out $(BUILD)/ci/signoff-tga_port-lowpower)
ci-step-lowpower-top-function:
	$(call ci_step,lowpower-top-function,$(lowpower_source_locked) && \
	    signoff run signoff/tga_top-lowpower.toml $(CI_FUNCTION) --out $(BUILD)/ci/signoff-tga_top-lowpower)

ci-step-port-flow:
	$(call ci_step,port-flow,$(MAKE) ci-flow)
ci-step-flow-checks-fail:
	$(call ci_step,flow-checks-fail,$(MAKE) ci-checks-fails)
ci-step-early:
	$(call ci_step,early,$(MAKE) early eco-early)
ci-step-grade-early:
	$(call ci_step,grade-early,$(MAKE) grade-early)
ci-step-floorplan:
	$(call ci_step,floorplan,$(MAKE) check-floorplan)
ci-step-floorplan-fail:
	$(call ci_step,floorplan-fail,$(MAKE) check-floorplan-fails)
ci-step-lowpower-flow:
	$(call ci_step,lowpower-flow,$(MAKE) lowpower-ci-flow)
ci-step-lowpower-flow-checks-fail:
	$(call ci_step,lowpower-flow-checks-fail,$(LOWPOWER_MAKE) ci-checks-fails)
ci-step-lowpower-early:
	$(call ci_step,lowpower-early,$(MAKE) lowpower-early)

# RANDOM START
# The testbench's reset cases from random start states of the design.
random-start:
	SIM_RANDOM="$(SIM_RANDOM)" tests/run_random_start.sh
