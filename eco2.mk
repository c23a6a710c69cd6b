# ECO 2: VERDICT REGISTERS
# Release 1.3.1 moves the verdict interrupts of release 1.1 into a register pair of their
# own. The change is a patch in eco2/, applied to a copy after the release 1.1 patches.
ECO2 := $(BUILD)/tga_top-eco2
ECO2_SOURCE := $(ECO2)/src
ECO2_PATCHES := $(ECO_PATCHES) $(wildcard eco2/*.patch)

.PHONY: eco2-source eco2-synth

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

# SYNTHESIS OF THE CHANGED RTL
# The release settings give the netlist that sign-off proves the ECO against. A second
# synthesis may use only the spares' gate types, so that each gate of its changed cones
# has a spare to go to.
ECO2_RTL_FILES := $(addprefix $(ECO2_SOURCE)/,$(ECO_RTL_LIST))
SPARE_TYPES := $(shell sed -n 's/^\(sg13g2_[a-z0-9_]*\) .*/\1/p' flow/spare_cluster.txt)
CELL_NAMES := $(shell grep -oE '^ *cell *. *"?sg13g2_[a-z0-9_]+' $(CELL_LIB_SLOW) | grep -oE 'sg13g2_[a-z0-9_]+' | sort -u)
SPARE_DONT_USE := $(SYNTH_DONT_USE) $(filter-out $(SPARE_TYPES) sg13g2_df% sg13g2_sdf% sg13g2_tie% sg13g2_slgcp%,$(CELL_NAMES))

$(ECO2)/1_synth.inputs: $(ECO2_SOURCE)/applied $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(@D)
	@{ cd $(ECO2_SOURCE) && sha256sum $(ECO_RTL_LIST) constraints/tga_top.func.sdc && cd $(CURDIR) && \
	    sha256sum $(SYNTH_SCRIPT) && echo '$(KIT) $(SYNTH_DONT_USE) $(TOP_MEMORIES) tga_port'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
$(ECO2)/1_synth.v: RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2)/1_synth.v: $(ECO2)/1_synth.inputs
	$(call synthesize,tga_top,$(ECO2_SOURCE)/constraints/tga_top.func.sdc,$(foreach memory,$(TOP_MEMORIES),$(call memory_lib,$(memory))),tga_port)

$(ECO2)/spare/1_synth.inputs: $(ECO2)/1_synth.inputs flow/spare_cluster.txt
	@mkdir -p $(@D)
	@{ cat $<; echo '$(SPARE_DONT_USE)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
$(ECO2)/spare/1_synth.v: RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2)/spare/1_synth.v: SYNTH_DONT_USE := $(SPARE_DONT_USE)
$(ECO2)/spare/1_synth.v: $(ECO2)/spare/1_synth.inputs
	$(call synthesize,tga_top,$(ECO2_SOURCE)/constraints/tga_top.func.sdc,$(foreach memory,$(TOP_MEMORIES),$(call memory_lib,$(memory))),tga_port)

eco2-synth: $(ECO2)/1_synth.v $(ECO2)/spare/1_synth.v

# CONES
# The changed cones of the spare-type synthesis, cut where a net is proved equal to one of
# the routed release 1.3 top.
ECO2_BASE := $(SPARES_BUILD)/tga_top
ECO2_LIBS := $(CELL_LIB_SLOW) $(foreach memory,$(TOP_MEMORIES),$(call memory_lib,$(memory))) $(SPARES_BUILD)/tga_port/tga_port_slow.lib
$(ECO2)/cones.tcl: $(ECO2_BASE)/final.v $(ECO2)/spare/1_synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(ECO2_BASE)/final.v --new $(ECO2)/spare/1_synth.v --ignore spare_ --prefix eco2 --prove-unchanged --jobs 4 $(foreach lib,$(ECO2_LIBS),--lib $(lib)) \
	    --out $@ > $(ECO2)/cones.log || { cat $(ECO2)/cones.log; exit 1; }
	@head -2 $(ECO2)/cones.log
