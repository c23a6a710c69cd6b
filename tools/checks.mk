# PROJECT CHECKS
# Command lines of the tools for the project's own checks in scripts/checks.mk.
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600

# $(call check_simulate,FILE_LIST,TOP,SEED,MORE) runs a bench in four states, with the
# cell and memory models taken without their timing.
define check_simulate
$(SIM) sim -f $(1) --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) --top $(2) --seed $(3) $(4)
endef

# $(call random_start,SEED,MODULE) starts the module's state from random two-state values.
random_start = --two-state=random:$(1) --two-state-module $(2)

# $(call check_layout,SCRIPT,SETTINGS,LOG) runs a script in the router's shell within the
# checks' time limit and keeps its log; the exit status is the script's.
define check_layout
$(2) timeout $(CHECK_TIMEOUT) $(PNR) -exit -no_init -no_splash -threads $(CHECK_THREADS) -log $(3) $(1) > /dev/null 2>&1
endef
