DESIGN ?= fulmar_mfa
BUILD := build/$(DESIGN)
export DESIGN

.PHONY: synth floorplan FORCE
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb

include mk/*.mk

# Stages rerun only when the content of their inputs changes. Each stamp
# holds a hash of those inputs and is rewritten only when the hash moves.
.SECONDEXPANSION:

RTL = rtl/files.f $(shell grep -v '^[-+]' rtl/files.f)
inputs_synth = $(RTL) flow/setup.tcl flow/synth.tcl flow/abc.script
inputs_floorplan = $(BUILD)/synth.v flow/setup.tcl flow/common.tcl flow/floorplan.tcl constraints/func.sdc scripts/density.tcl
inputs_pdn = $(BUILD)/floorplan.odb flow/setup.tcl flow/common.tcl flow/pdn.tcl constraints/func.sdc

$(BUILD)/%.stamp: $$(inputs_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl
	python3 scripts/synth_cells.py $(BUILD)/synth_stat.json | tee $(BUILD)/synth_cells.txt

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	openroad -no_init -exit flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; false)
	tail -8 $(BUILD)/floorplan.log


$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	openroad -no_init -exit flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || (tail -20 $(BUILD)/pdn.log; false)
	grep -E 'scan flops|PSM-0040' $(BUILD)/pdn.log
