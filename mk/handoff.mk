# GDS and the views for integration

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_LAYOUT := $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v $(HANDOFF)/$(DESIGN).lef \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
OPENROAD_HANDOFF = BUILD_DIR=$(BUILD) openroad -no_init -threads 4 -exit

.PHONY: gds handoff
gds: $(BUILD)/final.gds
handoff: $(HANDOFF_LAYOUT) $(HANDOFF_MODELS) $(HANDOFF_SDC)

inputs_gds = $(BUILD)/final.odb flow/setup.tcl flow/gds.tcl flow/gds.py
inputs_handoff = $(BUILD)/final.odb flow/setup.tcl flow/handoff.tcl

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	@rm -f $@
	$(OPENROAD_HANDOFF) flow/gds.tcl > $(BUILD)/gds.log 2>&1 || (grep -E '^(\[ERROR|Error)' $(BUILD)/gds.log; false)
	grep -E '^\[INFO\] (RM_|cut|[0-9]+ (pins|cells)|wrote)' $(BUILD)/gds.log

# Netlists, abstract and parasitics come from one session.
$(HANDOFF_LAYOUT) &: $(BUILD)/handoff.stamp
	@rm -f $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF)
	$(OPENROAD_HANDOFF) flow/handoff.tcl > $(BUILD)/handoff.log 2>&1 || (grep -E '^(\[ERROR|Error)' $(BUILD)/handoff.log; false)
	grep -E '^(wrote|\[WARNING RCX)' $(BUILD)/handoff.log

# Each timing model has a session of its own.
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef flow/setup.tcl flow/timing_model.tcl constraints/func.sdc
	@rm -f $@
	HANDOFF_CORNER=$* $(OPENROAD_HANDOFF) flow/timing_model.tcl > $(BUILD)/timing_model_$*.log 2>&1 \
	  || (rm -f $@; grep -E '^(\[ERROR|Error)' $(BUILD)/timing_model_$*.log; false)
	grep -E 'unannotated|clock-to-output' $(BUILD)/timing_model_$*.log

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc $(HANDOFF)/$(DESIGN)_slow_1p08V_125C.spef flow/setup.tcl flow/handoff_sdc.tcl
	@rm -f $@
	HANDOFF_MODE=$* $(OPENROAD_HANDOFF) flow/handoff_sdc.tcl > $(BUILD)/handoff_sdc_$*.log 2>&1 \
	  || (rm -f $@; grep -E '^(\[ERROR|Error)' $(BUILD)/handoff_sdc_$*.log; false)
	grep '^wrote' $(BUILD)/handoff_sdc_$*.log
