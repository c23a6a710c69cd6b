# PROJECT CHECKS
# Command lines of the tools for the project's own checks in scripts/checks.mk.
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600

# $(call check_simulate,FILE_LIST,TOP,SEED,MORE) runs a bench in four states, with the
# cell and memory models taken without their timing.
define check_simulate
$(SIM) sim -f $(1) --timescale-override 1ns/1ps -nospecify --threads $(CHECK_THREADS) --top $(2) --seed $(3) $(4)
endef

# $(call random_start,SEED,MODULE) starts the module's state from random two-state values.
random_start = --two-state=random:$(1) --two-state-module $(2)

# $(call check_layout,SCRIPT,SETTINGS,LOG) runs a script in the router's shell within the
# checks' time limit and keeps its log; the exit status is the script's.
define check_layout
$(2) timeout $(CHECK_TIMEOUT) $(PNR) -exit -no_init -no_splash -threads $(CHECK_THREADS) -log $(3) $(1) > /dev/null 2>&1
endef

# $(call check_simulate_timed,FILE_LIST,TOP,SEED,SDF,SCOPE,SIDE,REPORT,MORE) runs a bench with
# the delays and timing checks of an SDF file (SIDE min or max) put on the design at SCOPE.
# A violated check makes its register unknown and is written to REPORT, and the run stops
# behind the report's TIMED_REPORT_LIMIT-th row.
TIMED_REPORT_LIMIT ?= 20000
define check_simulate_timed
$(SIM) sim -f $(1) --timescale-override 1ns/1ps --threads $(CHECK_THREADS) --top $(2) --seed $(3) \
    -sdf $(6):$(5)=$(4) -sdf_port_wires -tchk_xgen -tchk_report $(7) -tchk_report_limit $(TIMED_REPORT_LIMIT) $(8)
endef

# $(call timed_annotation,NAME,LOG) judges the annotation line of a timed run: every cell
# found, every cell delay and timing check applied, no wire unresolved, no instance left
# without delays and no parse error.
define timed_annotation
line=$$(grep -m 1 '^\[sdf\]' $(2)); \
if [ -n "$$line" ] \
    && echo "$$line" | grep -q -E 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' \
    && echo "$$line" | grep -q -E 'IOPATH ([0-9]+) \(\1 applied\)' \
    && echo "$$line" | grep -q -E 'TIMINGCHECK ([0-9]+) \(\1 applied\)' \
    && echo "$$line" | grep -q -E 'INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\)' \
    && echo "$$line" | grep -q -E 'parse errors 0;' \
    && echo "$$line" | grep -q -E 'coverage: [0-9]+ of [0-9]+ annotatable instances fully annotated \([0-9]+ partial, 0 not'; then \
    echo "$(1): PASS: $$(echo "$$line" | sed -E 's|.*cells ([0-9]+)/.*IOPATH ([0-9]+) .*INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied.*TIMINGCHECK ([0-9]+) .*|\1 cells, \2 cell delays, \4 of \3 wires, \5 timing checks|')"; \
else \
    echo "$(1): FAIL: the simulator did not put every delay and check on the design"; echo "$${line:-no annotation line}" | cut -c1-400; \
fi
endef

# $(call timed_violations,NAME,REPORT,FROM_PS) counts the rows of a timing-check report
# from FROM_PS on, and shows the first of them.
define timed_violations
if [ ! -f $(2) ] || ! head -1 $(2) | awk -F '\t' '$$1 != "t" || $$2 != "instance" { exit 1 }'; then \
    echo "$(1): FAIL: no timing-check report"; \
elif ! echo "$(3)" | grep -q -E '^[0-9]+$$'; then \
    echo "$(1): FAIL: no settling time"; \
else \
    early=$$(awk -F '\t' -v from=$(3) 'NR > 1 && $$1 < from' $(2) | wc -l); \
    late=$$(awk -F '\t' -v from=$(3) 'NR > 1 && $$1 >= from' $(2) | wc -l); \
    if [ $$late -eq 0 ]; then \
        echo "$(1): PASS: no violation from $(3) ps on ($$early before)"; \
    else \
        echo "$(1): FAIL: $$late violations from $(3) ps on ($$early before)"; \
        awk -F '\t' -v from=$(3) 'NR > 1 && $$1 >= from { print "  " $$1 " ps " $$4 " at " $$2 " (" $$3 "), short by " $$8 " ps" }' $(2) \
            | sort -n -k1 | head -5; \
    fi; \
fi
endef

# The simulator leaves unpacked arrays out of a value-change dump unless told.
SIM_DUMP_ARRAYS := +vcd_arrays
