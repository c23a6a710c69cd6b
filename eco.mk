# ECO 1: VERDICT INTERRUPTS
# Release 1.1 changes the routed release 1.0 top by script. The frozen RTL, testbench and
# constraints stay as they are; the change is a set of patches that make applies to a copy
# in the ECO's build folder, which synthesis, sign-off and the checks then read.
ECO := $(BUILD)/tga_top-eco1
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(wildcard eco/model.patch eco/rtl.patch eco/tb.patch eco/constraints.patch)

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/applied

$(ECO)/source.inputs: $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard constraints/*.sdc) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES))
$(ECO_SOURCE)/applied: $(ECO)/source.inputs
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb constraints $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -N -d $(ECO_SOURCE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@! find $(ECO_SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	@printf '%s\n' $(ECO_PATCHES) > $@
