# Synthesis of both levels with gatesyn (tools/synth.tcl).

SYNTH_THREADS ?= 6
GATESYN := gatesyn

$(BUILD)/stamps/synth_script.sha: FORCE
	$(STAMP) $@ tools/synth.tcl

$(BUILD)/stamps/part_sdc.sha: FORCE
	$(STAMP) $@ constraints/rgr_part.func.sdc constraints/rgr_part.shift.sdc

$(BUILD)/stamps/top_sdc.sha: FORCE
	$(STAMP) $@ $(wildcard constraints/rgr_top.*.sdc)

# The top is timed against the partition's slow view, so the partition is laid
# out first.
PART_SLOW_VIEW := $(BUILD)/rgr_part/views/rgr_part_slow.lib

$(BUILD)/stamps/part_slow_view.sha: $(PART_SLOW_VIEW) FORCE
	$(STAMP) $@ $<

$(BUILD)/rgr_part/synth/rgr_part.v: $(BUILD)/stamps/part_rtl.sha $(BUILD)/stamps/synth_script.sha \
                                     $(BUILD)/stamps/part_sdc.sha
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl rgr_part $(@D) $(SYNTH_THREADS) $(PART_RTL_FILES) > $(@D)/synth.log 2>&1

$(BUILD)/rgr_top/synth/rgr_top.v: $(BUILD)/stamps/rtl.sha $(BUILD)/stamps/synth_script.sha \
                                   $(BUILD)/stamps/top_sdc.sha $(BUILD)/stamps/part_slow_view.sha
	mkdir -p $(@D)
	PART_VIEW=$(PART_SLOW_VIEW) $(GATESYN) tools/synth.tcl rgr_top $(@D) $(SYNTH_THREADS) $(RTL_FILES) > $(@D)/synth.log 2>&1

.PHONY: part-synth top-synth
part-synth: $(BUILD)/rgr_part/synth/rgr_part.v
top-synth: $(BUILD)/rgr_top/synth/rgr_top.v
