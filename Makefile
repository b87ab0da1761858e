DESIGN ?= fulmar_mfa
BUILD := build/$(DESIGN)
export DESIGN

.PHONY: synth floorplan place groute cts grt drt route images routed-images compare-floorplans ci-flow FORCE
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
groute: $(BUILD)/groute.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
drt: $(BUILD)/route.odb
route: $(BUILD)/final.odb

include mk/*.mk

# Stages rerun only when the content of their inputs changes. Each stamp
# holds a hash of those inputs and is rewritten only when the hash moves.
.SECONDEXPANSION:

RTL = rtl/files.f $(shell grep -v '^[-+]' rtl/files.f)
inputs_synth = $(RTL) flow/setup.tcl flow/synth.tcl flow/abc.script
inputs_floorplan = $(BUILD)/synth.v flow/setup.tcl flow/common.tcl flow/wire_parasitics.tcl flow/floorplan.tcl constraints/func.sdc scripts/density.tcl
inputs_pdn = $(BUILD)/floorplan.odb flow/setup.tcl flow/common.tcl flow/wire_parasitics.tcl flow/pdn.tcl constraints/func.sdc
inputs_place = $(BUILD)/pdn.odb flow/setup.tcl flow/common.tcl flow/wire_parasitics.tcl flow/repair.tcl flow/place.tcl flow/stitch.tcl constraints/func.sdc scripts/density.tcl scripts/timing.tcl
inputs_groute = $(BUILD)/place.odb flow/setup.tcl flow/common.tcl flow/wire_parasitics.tcl flow/groute.tcl constraints/func.sdc scripts/timing.tcl
inputs_cts = $(BUILD)/place.odb flow/setup.tcl flow/common.tcl flow/wire_parasitics.tcl flow/clock_tree_parasitics.tcl flow/repair.tcl flow/cts.tcl constraints/func.sdc scripts/density.tcl scripts/timing.tcl
inputs_grt = $(BUILD)/cts.odb flow/setup.tcl flow/common.tcl flow/wire_parasitics.tcl flow/repair.tcl flow/grt.tcl constraints/func.sdc scripts/timing.tcl
inputs_drt = $(BUILD)/grt.odb flow/setup.tcl flow/common.tcl flow/wire_parasitics.tcl flow/repair.tcl flow/drt.tcl constraints/func.sdc scripts/timing.tcl
inputs_eco1 = $(BUILD)/route.odb flow/setup.tcl flow/common.tcl flow/wire_parasitics.tcl flow/repair.tcl flow/cts.tcl flow/clock_trim.tcl flow/eco.tcl constraints/func.sdc scripts/timing.tcl
inputs_eco2 = $(BUILD)/eco1.odb flow/setup.tcl flow/common.tcl flow/wire_parasitics.tcl flow/repair.tcl flow/cts.tcl flow/clock_trim.tcl flow/eco.tcl constraints/func.sdc scripts/timing.tcl

$(BUILD)/%.stamp: $$(inputs_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The derivative is synthesized from its copy (mk/acs8.mk)
ifeq ($(DESIGN),fulmar_mfa_acs8)
inputs_synth = $(RTL) flow/setup.tcl flow/synth.tcl flow/abc.script

$(BUILD)/synth.v: $(BUILD)/synth.stamp build/acs8/tests/cases/cases.txt
	cd build/acs8 && BUILD_DIR=$(CURDIR)/$(BUILD) yosys -q -l $(CURDIR)/$(BUILD)/synth.log -c flow/synth.tcl
	python3 scripts/synth_cells.py $(BUILD)/synth_stat.json | tee $(BUILD)/synth_cells.txt
else
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl
	python3 scripts/synth_cells.py $(BUILD)/synth_stat.json | tee $(BUILD)/synth_cells.txt
endif

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	openroad -no_init -exit flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; false)
	tail -8 $(BUILD)/floorplan.log

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	openroad -no_init -exit flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || (tail -20 $(BUILD)/pdn.log; false)
	grep -E 'scan flops|PSM-0040' $(BUILD)/pdn.log

$(BUILD)/place.odb: $(BUILD)/place.stamp
	openroad -no_init -exit flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; false)
	grep -E '^(tns|wns)|utilization|main density' $(BUILD)/place.log

$(BUILD)/groute.odb: $(BUILD)/groute.stamp
	openroad -no_init -exit flow/groute.tcl > $(BUILD)/groute.log 2>&1 || (tail -20 $(BUILD)/groute.log; false)
	sed -n '/^Layer  *Resource/,/^Total/p' $(BUILD)/groute.log

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	openroad -no_init -exit flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; false)
	grep -E '^(tns|wns)|^worst slack|utilization|main density' $(BUILD)/cts.log

$(BUILD)/grt.odb: $(BUILD)/grt.stamp
	openroad -no_init -exit flow/grt.tcl > $(BUILD)/grt.log 2>&1 || (tail -20 $(BUILD)/grt.log; false)
	grep -E '^(tns|wns)|^worst slack|Total  ' $(BUILD)/grt.log

$(BUILD)/route.odb: $(BUILD)/drt.stamp
	openroad -no_init -exit flow/drt.tcl > $(BUILD)/drt.log 2>&1 || (tail -20 $(BUILD)/drt.log; false)
	grep -E '^(tns|wns)|^worst slack|violations' $(BUILD)/drt.log

# Two ECO passes, the second on the first's extraction
$(BUILD)/eco1.odb: $(BUILD)/eco1.stamp
	ECO_FROM=route ECO_TO=eco1 openroad -no_init -exit flow/eco.tcl > $(BUILD)/eco1.log 2>&1 || (tail -20 $(BUILD)/eco1.log; false)
	grep -E '^(tns|wns)|^worst slack|^ECO|^antenna' $(BUILD)/eco1.log

# Every configuration takes a third pass, which clocks the registers that
# still miss setup later and, in the revisions, repairs by sizing
# (flow/eco.tcl).
inputs_eco3 = $(BUILD)/eco2.odb flow/setup.tcl flow/common.tcl flow/wire_parasitics.tcl flow/repair.tcl flow/cts.tcl flow/clock_trim.tcl flow/eco.tcl constraints/func.sdc scripts/timing.tcl

$(BUILD)/eco2.odb: $(BUILD)/eco2.stamp
	ECO_FROM=eco1 ECO_TO=eco2 openroad -no_init -exit flow/eco.tcl > $(BUILD)/eco2.log 2>&1 || (tail -20 $(BUILD)/eco2.log; false)
	grep -E '^(tns|wns)|^worst slack|^ECO|^antenna' $(BUILD)/eco2.log

$(BUILD)/eco3.odb: $(BUILD)/eco3.stamp
	ECO_FROM=eco2 ECO_TO=eco3 openroad -no_init -exit flow/eco.tcl > $(BUILD)/eco3.log 2>&1 || (tail -20 $(BUILD)/eco3.log; false)
	grep -E '^(tns|wns)|^worst slack|^ECO|^antenna|^late capture' $(BUILD)/eco3.log

# Same-net notches after the last pass (flow/notch.py): a Via cover's 5 nm
# jog whose corner faces another edge of its own net within 0.21 um is an
# Mn.b marker of the kit's deck that the router does not see. The step
# patches each one and fails on any that it cannot. The extraction of the
# last pass stands for the patched database, since extraction drops patches.
inputs_notch = $(BUILD)/eco3.odb flow/notch.py

$(BUILD)/final.odb: $(BUILD)/notch.stamp
	@rm -f $@
	openroad -python -exit flow/notch.py $(BUILD)/eco3.odb $@ > $(BUILD)/notch.log 2>&1 || (tail -20 $(BUILD)/notch.log; false)
	cp $(BUILD)/eco3.spef $(BUILD)/final.spef
	grep -E '^notch: ([0-9]|patch|ERROR)' $(BUILD)/notch.log

# Pictures for the run records
images: $(BUILD)/place.odb
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/images.tcl > $(BUILD)/images.log 2>&1
	ls $(BUILD)/place.png $(BUILD)/congestion.png

# Pictures of the routed database as it stands, without rebuilding it
routed-images:
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/routed_images.tcl > $(BUILD)/routed_images.log 2>&1
	ls $(BUILD)/route.png $(BUILD)/route_congestion.png

# Both revisions must share outline, memories, pins and grid
compare-floorplans:
	$(MAKE) --no-print-directory floorplan DESIGN=fulmar_mfa
	$(MAKE) --no-print-directory floorplan DESIGN=fulmar_mfa_iqc
	openroad -python -exit scripts/compare_floorplans.py build/fulmar_mfa/pdn.odb build/fulmar_mfa_iqc/pdn.odb

# CI: the base through placement, its checks, and each check seen to fail
# on a fault aimed at it
CHECKS = DESIGN=fulmar_mfa openroad -no_init -exit flow/checks.tcl
FAULTS = sdc:FAULT_SDC=flow/faults/unmatched.sdc \
         check_setup:FAULT=flow/faults/unclocked_flop.tcl \
         check_placement:FAULT=flow/faults/overlapping_memory.tcl \
         memories:FAULT=flow/faults/offgrid_memory.tcl \
         supply_pins:FAULT=flow/faults/floating_supply_pin.tcl \
         check_power_grid:FAULT=flow/faults/missing_supply_vias.tcl

ci-flow:
	$(MAKE) --no-print-directory place DESIGN=fulmar_mfa
	$(CHECKS) > build/fulmar_mfa/checks.log 2>&1 || (grep ^FAIL build/fulmar_mfa/checks.log; false)
	grep ^PASS build/fulmar_mfa/checks.log
	@for fault in $(FAULTS); do \
	  item=$${fault%%:*}; setting=$${fault#*:}; \
	  env ONLY=$$item $$setting $(CHECKS) > build/fulmar_mfa/fault.log 2>&1; \
	  if grep -q "^FAIL $$item:" build/fulmar_mfa/fault.log; then \
	    echo "$$setting fails $$item"; \
	  else \
	    echo "$$setting was not caught by $$item"; exit 1; \
	  fi; \
	done
