# PROPOSED TESTBENCH OF RELEASE 1.3.1
# The proposed bench and model patches go on top of the release 1.1 ones in two copies: one
# of release 1.1, which still has the verdict bits in IRQ_STATUS and IRQ_ENABLE, and one of
# release 1.3.1. Every run but a listed miss must pass on release 1.3.1. On release 1.1 the
# runs that hold a case of release 1.3.1 must fail, each with the messages listed below, and
# the others must pass as they do with the locked bench.
PROPOSED_ECO2 := $(BUILD)/proposed-eco2$(if $(filter 1,$(PROPOSED_ECO2_NETLISTS)),-netlists)
PROPOSED_ECO2_PATCHES := proposed/eco2/model.patch proposed/eco2/tb.patch
PROPOSED_ECO2_RUNS := proposed/eco2/plusargs.txt
PROPOSED_ECO2_PERIOD_NS ?= 7.5
PROPOSED_ECO2_SECONDS ?= 40
PROPOSED_ECO2_JOBS ?= 4
PROPOSED_ECO2_BENCH := $(addprefix tb/,tga_frame.sv tga_trial.sv tga_model.sv apb_driver.sv mac_device.sv tga_tb.sv)

# Release 1.1 refuses an access for a core reset with read data 0, where release 1.3.1 returns
# 0x0000_0001, so its runs tell the bench so.
PROPOSED_ECO2_RELEASE11_PLUSARGS := +refusal_data=0

# Release 1.1 answers the verdict pair with pslverr and keeps E2, so each line is a run and a
# message that its log on release 1.1 must show.
define PROPOSED_ECO2_RELEASE11_FAILS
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
define PROPOSED_ECO2_RELEASE131_MISSES
endef

# The release probe case logs one outcome line for each point of its sweep and then the count of
# points, which must be twice the pclk cycles of its probe without a reset (one point for each cycle
# and each of the two reset lengths). Every point must give release 1.3.1 on release 1.3.1 and an
# older release on release 1.1.
PROPOSED_ECO2_RELEASE131_PROBE := release 1.3.1
PROPOSED_ECO2_RELEASE11_PROBE := older release

# $(call proposed_eco2_sweep,LOG,OUTCOME) checks the sweep of the release probe case in LOG.
define proposed_eco2_sweep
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

# BAD CASES
# Each line of the list is a run, a file of the design, a pattern and a sed expression that
# plants a fault in that file of a copy of release 1.3.1. The run must fail on that copy with an
# error line that is not a listed miss and matches the pattern, an extended regular expression
# without spaces (a dot stands for each space of the message). An expression that changes
# nothing fails.
PROPOSED_ECO2_BAD_CASES := proposed/eco2/bad_cases.txt

.PHONY: proposed-eco2-source proposed-eco2-bench

# $(call proposed_eco2_source,FOLDER,PATCHES) copies the tree to FOLDER and applies the
# patches in turn. A patch that needs an offset or fuzz leaves an .orig file and fails.
define proposed_eco2_source
rm -rf $(1) && mkdir -p $(1)
cp -r rtl tb constraints $(1)/
@for patch in $(2); do \
    patch -p1 -s -N -d $(1) < $$patch || { echo "proposed-eco2: $$patch does not apply to $(1)"; exit 1; }; done
@! find $(1) -name '*.rej' -o -name '*.orig' | grep .
@printf '%s\n' $(IHP_MODELS) $(or $(3),$(addprefix $(1)/,$(shell cat rtl/files.f rtl/kit/ihp/files.f))) \
    $(addprefix $(1)/,$(PROPOSED_ECO2_BENCH)) > $(1).f
endef

# NETLISTS
# With PROPOSED_ECO2_NETLISTS=1 the same runs take the routed netlists in place of the
# RTL: the release 1.3 top, whose function is release 1.1's, and its metal ECO, each with
# the release 1.3 partition. The 40 s that sign-off gives a run on the RTL do not apply.
ifeq ($(PROPOSED_ECO2_NETLISTS),1)
PROPOSED_ECO2_SECONDS := 600
# The planted faults are in the RTL, which these runs do not read.
PROPOSED_ECO2_BAD_CASES := /dev/null
PROPOSED_ECO2_RELEASE11_DESIGN := $(SPARES_BUILD)/tga_port/final.v $(SPARES_BUILD)/tga_top/final.v
PROPOSED_ECO2_RELEASE131_DESIGN := $(SPARES_BUILD)/tga_port/final.v $(ECO2)/final.v
endif

proposed-eco2-source:
	$(call proposed_eco2_source,$(PROPOSED_ECO2)/release11,$(ECO_PATCHES) $(PROPOSED_ECO2_PATCHES),$(PROPOSED_ECO2_RELEASE11_DESIGN))
	$(call proposed_eco2_source,$(PROPOSED_ECO2)/release131,$(ECO2_PATCHES) $(PROPOSED_ECO2_PATCHES),$(PROPOSED_ECO2_RELEASE131_DESIGN))

# RUNS
# Each run is one simulator thread, PROPOSED_ECO2_JOBS runs at a time. A run's wall time is
# kept beside its log, since sign-off gives every run PROPOSED_ECO2_SECONDS.
# The run list must hold exactly one run with the release probe case, and every run that has
# listed messages, or the target fails before it simulates.
proposed-eco2-bench: CHECK_THREADS := 1
proposed-eco2-bench: proposed-eco2-source
	$(file >$(PROPOSED_ECO2)/release11_fails,$(PROPOSED_ECO2_RELEASE11_FAILS))
	$(file >$(PROPOSED_ECO2)/release131_misses,$(PROPOSED_ECO2_RELEASE131_MISSES))
	@grep -v '^ *$$' $(PROPOSED_ECO2_RUNS) > $(PROPOSED_ECO2)/runs; failed=0; \
	probes=$$(grep -c -E '^\+test=([^ ]*,)?release_probe(,[^ ]*)?$$' $(PROPOSED_ECO2)/runs); \
	if [ "$$probes" -ne 1 ]; then \
	    echo "proposed-eco2: $$probes runs of $(PROPOSED_ECO2_RUNS) hold release_probe, not one"; failed=1; fi; \
	for run in $$(cut -d ' ' -f 1 $(PROPOSED_ECO2)/release11_fails $(PROPOSED_ECO2)/release131_misses | sort -u); do \
	    grep -q -x -F -- "$$run" $(PROPOSED_ECO2)/runs || { \
	        echo "proposed-eco2: $$run has listed messages but is not in $(PROPOSED_ECO2_RUNS)"; failed=1; }; done; \
	if [ $$failed -ne 0 ]; then echo "proposed-eco2-bench: FAIL"; fi; \
	exit $$failed
	@rm -f $(PROPOSED_ECO2)/jobs
	@for release in release11 release131; do \
	    case $$release in release11) plusargs="$(PROPOSED_ECO2_RELEASE11_PLUSARGS)";; *) plusargs=;; esac; \
	    rm -rf $(PROPOSED_ECO2)/$$release-logs; mkdir -p $(PROPOSED_ECO2)/$$release-logs; \
	    grep -v '^ *$$' $(PROPOSED_ECO2_RUNS) | while read -r run; do \
	        name=$$(echo "$$run" | sed 's/^+test=//; s/,/-/g'); \
	        log=$(PROPOSED_ECO2)/$$release-logs/$$name.log; \
	        { echo "date +%s.%N > $$log.time"; \
	          echo "timeout $(CHECK_TIMEOUT) $(call check_simulate,$(PROPOSED_ECO2)/$$release.f,tga_tb,1,$$run $$plusargs +period_ns=$(PROPOSED_ECO2_PERIOD_NS)) > $$log 2>&1"; \
	          echo "echo \$$? > $$log.status"; \
	          echo "date +%s.%N >> $$log.time"; } > $$log.sh; \
	        echo $$log.sh >> $(PROPOSED_ECO2)/jobs; \
	    done; \
	done
	@rm -rf $(PROPOSED_ECO2)/bad; mkdir -p $(PROPOSED_ECO2)/bad; number=0; \
	grep -v '^ *$$' $(PROPOSED_ECO2_BAD_CASES) | while read -r run file pattern expression; do \
	    number=$$((number + 1)); copy=$(PROPOSED_ECO2)/bad/$$number; \
	    [ -n "$$expression" ] || { echo "proposed-eco2: bad case $$number has no pattern or no sed expression"; exit 1; }; \
	    cp -r $(PROPOSED_ECO2)/release131 $$copy; \
	    [ -f $$copy/$$file ] || { echo "proposed-eco2: bad case $$number names no file of the design ($$file)"; exit 1; }; \
	    sed -i -e "$$expression" $$copy/$$file; \
	    if cmp -s $(PROPOSED_ECO2)/release131/$$file $$copy/$$file; then \
	        echo "proposed-eco2: bad case $$number changes nothing in $$file"; exit 1; fi; \
	    sed 's#^$(PROPOSED_ECO2)/release131/#'$$copy'/#' $(PROPOSED_ECO2)/release131.f > $$copy.f; \
	    grep -q "^$$copy/$$file$$" $$copy.f || { echo "proposed-eco2: $$copy.f misses $$file of the copy"; exit 1; }; \
	    log=$$copy.log; \
	    echo "timeout $(CHECK_TIMEOUT) $(call check_simulate,$$copy.f,tga_tb,1,$$run +period_ns=$(PROPOSED_ECO2_PERIOD_NS)) > $$log 2>&1" > $$log.sh; \
	    echo "$$run" > $$log.run; \
	    printf '%s\n' "$$pattern" > $$log.pattern; \
	    echo $$log.sh >> $(PROPOSED_ECO2)/jobs; \
	done
	@xargs -P $(PROPOSED_ECO2_JOBS) -n 1 sh < $(PROPOSED_ECO2)/jobs
	@failed=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+test=//; s/,/-/g'); \
	    log=$(PROPOSED_ECO2)/release131-logs/$$name.log; \
	    seconds=$$(awk 'NR == 1 { start = $$1 } NR == 2 { printf "%.1f", $$1 - start }' $$log.time 2>/dev/null); \
	    missed=$$(awk -v run="$$run" '$$1 == run { sub(/^[^ ]+ +/, ""); print }' $(PROPOSED_ECO2)/release131_misses); \
	    in_time=$$(awk -v s="$$seconds" -v limit=$(PROPOSED_ECO2_SECONDS) 'BEGIN { print (s != "" && s + 0 <= limit) }'); \
	    if [ -n "$$missed" ]; then \
	        listed=$$(printf '%s\n' "$$missed" | wc -l); \
	        found=$$(printf '%s\n' "$$missed" | while read -r pattern; do grep -q -E -- "$$pattern" $$log && echo "$$pattern"; done | wc -l); \
	        errors=$$(grep -c '^ERROR' $$log); \
	        if [ "$$in_time" = 1 ] && grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log && \
	            grep -q "^test .* $$listed error(s)$$" $$log && [ "$$found" -eq "$$listed" ] && [ "$$errors" -eq "$$listed" ]; then \
	            echo "release 1.3.1 $$run: listed miss in $$seconds s, the $$listed listed error lines and no other"; \
	        else \
	            echo "release 1.3.1 $$run: FAIL in $$seconds s: $$found of $$listed listed misses found, $$errors error lines ($$log)"; \
	            grep -h -m 5 -E '^ERROR|^BENCH|[Ee]rror[: ]' $$log | cut -c1-300; failed=1; \
	        fi; \
	    elif grep -q '^BENCH PASS' $$log && ! grep -q -E '^BENCH FAIL|^ERROR' $$log && [ "$$in_time" = 1 ]; then \
	        echo "release 1.3.1 $$run: pass in $$seconds s ($$(grep -h -m 1 '^test ' $$log))"; \
	        case "$$run" in *release_probe*) $(call proposed_eco2_sweep,$$log,$(PROPOSED_ECO2_RELEASE131_PROBE));; esac; \
	    else \
	        echo "release 1.3.1 $$run: FAIL in $$seconds s (exit $$(cat $$log.status 2>/dev/null), $$log)"; \
	        grep -h -m 5 -E '^ERROR|^BENCH|[Ee]rror[: ]' $$log | cut -c1-300; failed=1; \
	    fi; \
	done < $(PROPOSED_ECO2)/runs; \
	while read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+test=//; s/,/-/g'); \
	    log=$(PROPOSED_ECO2)/release11-logs/$$name.log; \
	    seconds=$$(awk 'NR == 1 { start = $$1 } NR == 2 { printf "%.1f", $$1 - start }' $$log.time 2>/dev/null); \
	    if ! awk -v s="$$seconds" -v limit=$(PROPOSED_ECO2_SECONDS) 'BEGIN { exit !(s != "" && s + 0 <= limit) }'; then \
	        echo "release 1.1 $$run: FAIL: ran $${seconds:-an unknown time} s, over $(PROPOSED_ECO2_SECONDS) s"; failed=1; fi; \
	    expected=$$(awk -v run="$$run" '$$1 == run { sub(/^[^ ]+ +/, ""); print }' $(PROPOSED_ECO2)/release11_fails); \
	    if [ -z "$$expected" ]; then \
	        if grep -q '^BENCH PASS' $$log && ! grep -q -E '^BENCH FAIL|^ERROR' $$log; then \
	            echo "release 1.1 $$run: pass in $$seconds s, as with the locked bench"; \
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
	            echo "release 1.1 $$run: fails as expected in $$seconds s ($$(grep -h -c '^ERROR' $$log) error lines)"; \
	            printf '%s\n' "$$expected" | while read -r pattern; do \
	                grep -h -m 1 -E -- "$$pattern" $$log | cut -c1-300 | sed 's/^/    /'; done; \
	            case "$$run" in *release_probe*) $(call proposed_eco2_sweep,$$log,$(PROPOSED_ECO2_RELEASE11_PROBE));; esac; \
	        fi; \
	    fi; \
	done < $(PROPOSED_ECO2)/runs; \
	bad=0; for log in $(PROPOSED_ECO2)/bad/*.log; do \
	    [ -e $$log ] || continue; \
	    bad=$$((bad + 1)); \
	    awk -v run="$$(cat $$log.run)" '$$1 == run { sub(/^[^ ]+ +/, ""); print }' $(PROPOSED_ECO2)/release131_misses > $$log.listed; \
	    matched=$$(grep '^ERROR' $$log | grep -v -E -f $$log.listed | grep -E -f $$log.pattern | head -1 | cut -c1-200); \
	    if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log && [ -n "$$matched" ]; then \
	        echo "bad case $$log ($$(cat $$log.run)): rejected, $$matched"; \
	    else \
	        echo "bad case $$log ($$(cat $$log.run)): FAIL: no error line matches $$(cat $$log.pattern) outside the listed misses"; \
	        grep -h -m 3 -E '^ERROR|^BENCH' $$log | cut -c1-200; failed=1; \
	    fi; \
	done; \
	if [ $$bad -ne $$(grep -c -v '^ *$$' $(PROPOSED_ECO2_BAD_CASES)) ]; then \
	    echo "proposed-eco2: $$bad bad case logs, not one for each line of $(PROPOSED_ECO2_BAD_CASES)"; failed=1; fi; \
	if [ $$failed -eq 0 ]; then echo "proposed-eco2-bench: PASS"; else echo "proposed-eco2-bench: FAIL"; fi; \
	exit $$failed
