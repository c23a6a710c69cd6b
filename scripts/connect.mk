# ECO 2: CHANGED NETS IN THE PARASITICS
# Every net whose connections or wiring the ECO changed must be joined, driver to every
# load, in the extracted parasitics of each corner (scripts/spef_connect.py). The flow's
# two corners are always read, and ECO2_CONNECT_SPEFS adds others, such as sign-off's
# three. Nothing is built here, so a missing SPEF or DEF fails the check.
ECO2_CONNECT_SPEFS ?=
ECO2_CONNECT_CUT_NET ?= eco2_select_new
eco2_connect = python3 scripts/spef_connect.py $(ECO2)/final.def $(ECO2_BASE)/final.def $(1)

.PHONY: eco2-spef-connect eco2-spef-connect-fails

eco2-spef-connect:
	@mkdir -p $(CHECKS)
	@failed=0; \
	$(call run_check,spef-connect,$(CHECKS)/eco2_spef_connect.log,$(call eco2_connect,\
	    $(ECO2)/final_func_slow.spef $(ECO2)/final_func_fast.spef $(ECO2_CONNECT_SPEFS))); \
	grep -h '^spef-connect: .*changed nets' $(CHECKS)/eco2_spef_connect.log; \
	exit $$failed

# The slow corner with the resistors to one load of a new ECO net taken out.
eco2-spef-connect-fails:
	@mkdir -p $(CHECKS)
	@python3 tests/cases/cut_spef_net.py $(ECO2)/final_func_slow.spef $(ECO2_CONNECT_CUT_NET) $(CHECKS)/eco2_connect_cut.spef
	@$(call eco2_connect,$(CHECKS)/eco2_connect_cut.spef) > $(CHECKS)/eco2_spef_connect_bad.log 2>&1; \
	$(call reject,spef-connect with one load cut off,$(CHECKS)/eco2_spef_connect_bad.log,open $(ECO2_CONNECT_CUT_NET): )
