# ECO 2: VERDICT REGISTERS
# Release 1.3.1 moves the verdict interrupts of release 1.1 into a register pair of their
# own. The change is a patch in eco2/, applied to a copy after the release 1.1 patches.
ECO2 := $(BUILD)/tga_top-eco2
ECO2_SOURCE := $(ECO2)/src
ECO2_PATCHES := $(ECO_PATCHES) $(wildcard eco2/*.patch)

.PHONY: eco2-source

eco2-source: $(ECO2_SOURCE)/applied

$(ECO2)/source.inputs: $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard constraints/*.sdc) $(ECO2_PATCHES) FORCE
	$(call stamp,$(ECO2_PATCHES))
$(ECO2_SOURCE)/applied: $(ECO2)/source.inputs
	rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb constraints $(ECO2_SOURCE)/
	@for patch in $(ECO2_PATCHES); do \
	    patch -p1 -s -N -d $(ECO2_SOURCE) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; done
	@! find $(ECO2_SOURCE) -name '*.rej' -o -name '*.orig' | grep .
	@printf '%s\n' $(ECO2_PATCHES) > $@
