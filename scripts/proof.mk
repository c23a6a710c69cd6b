# PROOF
# The receive checker and the receive counter queue together, with every input free: no
# counter update is dropped outside a sweep or overwritten in the queue. The proof runs
# by k-induction and by PDR, both on z3, because the class decision holds a 32-bit
# subtraction. It is not part of CI or of the project checks.
.PHONY: proof proof-fails

PROOF := $(BUILD)/proof
PROOF_TIMEOUT ?= 1800
PROOF_TASKS := kind pdr

# $(call prove,SBY,TASK,FOLDER) runs one task of a proof job, with its log beside the folder.
define prove
timeout $(PROOF_TIMEOUT) sby -f -d $(3) $(1) $(2) > $(3).log 2>&1
endef

# An undecided or timed-out task fails, as does a missing solver.
proof:
	@mkdir -p $(PROOF)
	@failed=0; \
	$(foreach task,$(PROOF_TASKS),\
	    $(call prove,proof/rx_queue.sby,$(task),$(PROOF)/$(task)); status=$$?; \
	    if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(PROOF)/$(task).log; then \
	        echo "proof $(task): PASS: $$(grep -h -o -m 1 'successful proof by [a-z-]*\|Property proved' $(PROOF)/$(task).log)\
	 ($$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $(PROOF)/$(task).log) s)"; \
	    else \
	        echo "proof $(task): FAIL (exit $$status, $(PROOF)/$(task).log)"; \
	        grep -h -E 'failed assertion|DONE' $(PROOF)/$(task).log; failed=1; \
	    fi; ) \
	if [ $$failed -eq 0 ]; then echo "proof: PASS"; else echo "proof: FAIL"; fi; \
	exit $$failed

# The checker without the runt wait: rx_tready no longer falls while a runt sum waits
# behind a longer frame's updates, so the runt count can wrap. PDR must find the trace.
proof-fails:
	@mkdir -p $(PROOF)/bad
	@sed -f tests/cases/proof_bad.sed rtl/rx_checker.sv > $(PROOF)/bad/rx_checker.sv
	@! cmp -s rtl/rx_checker.sv $(PROOF)/bad/rx_checker.sv || { echo "proof: FAIL: the bad case no longer applies"; exit 1; }
	@sed 's|^rtl/rx_checker.sv$$|$(PROOF)/bad/rx_checker.sv|' proof/rx_queue.sby > $(PROOF)/bad/rx_queue.sby
	@grep -q '^$(PROOF)/bad/rx_checker.sv$$' $(PROOF)/bad/rx_queue.sby || { echo "proof: FAIL: the job lists no checker"; exit 1; }
	@$(call prove,$(PROOF)/bad/rx_queue.sby,pdr,$(PROOF)/bad/pdr); \
	$(call reject,proof on a checker without the runt wait,$(PROOF)/bad/pdr.log,failed assertion .*runt_kept)
