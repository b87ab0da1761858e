# ECO 1, a functional change made on the routed databases of both revisions
#
# Kept as it ran for release 1.3, from the tree of commit a69bf8a (as
# mk/eco.mk there). The RTL, model and testbench hold the change since,
# so the build no longer includes these rules.
#
# The frozen RTL, model, testbench and cases are copied to build/eco1 and
# patched there, and the cases are written again by the patched model.
# The patched RTL is synthesized with the frozen synthesis script, for
# equivalence, and eco/eco1.tcl edits the database that make route
# builds into build/DESIGN_eco1.

ECO_TREE := build/eco1
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_tb.patch
ECO_DESIGNS := fulmar_mfa fulmar_mfa_iqc
ECO_BUILD = build/$(DESIGN)_eco1
ECO_RTL := rtl/files.f $(shell grep -v '^[-+]' rtl/files.f)

.PHONY: eco-tree eco-synth eco1 eco-layout eco-views eco-ring-unit four-state-eco1 loop-latency-eco1 eco-bench-frozen

# Patched copy
inputs_eco_tree = $(ECO_PATCHES) $(ECO_RTL) $(sort $(wildcard model/*.py tb/*.sv tests/cases/*)) tests/gen_cases.py

$(ECO_TREE)/tree.stamp: $(inputs_eco_tree) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(inputs_eco_tree) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

eco-tree: $(ECO_TREE)/tests/cases/cases.txt

$(ECO_TREE)/tests/cases/cases.txt: $(ECO_TREE)/tree.stamp
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/model $(ECO_TREE)/tb $(ECO_TREE)/tests
	mkdir -p $(ECO_TREE)/tests
	cp -r rtl model tb $(ECO_TREE)/
	cp -r tests/gen_cases.py tests/cases $(ECO_TREE)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 $(ECO_TREE)/tests/gen_cases.py > $(ECO_TREE)/gen_cases.log
	ln -sfn $(CURDIR)/flow $(ECO_TREE)/flow
	touch $@

# Synthesis of the patched RTL
# The frozen script runs in the patched copy, which sees the flow through
# a link, so that its relative paths read the patched RTL. Only the RTL
# patch and the frozen RTL start it again.
inputs_eco_synth = eco/eco1_rtl.patch $(ECO_RTL) flow/setup.tcl flow/synth.tcl flow/abc.script

$(ECO_TREE)/synth/%/synth.stamp: $(inputs_eco_synth) FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_eco_synth) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(ECO_TREE)/synth/%/synth.stamp

eco-synth: $(ECO_TREE)/synth/$(DESIGN)/synth.v

$(ECO_TREE)/synth/%/synth.v: $(ECO_TREE)/synth/%/synth.stamp | $(ECO_TREE)/tests/cases/cases.txt
	cd $(ECO_TREE) && DESIGN=$* BUILD_DIR=synth/$* yosys -q -l synth/$*/synth.log -c flow/synth.tcl
	python3 scripts/synth_cells.py $(ECO_TREE)/synth/$*/synth_stat.json > $(ECO_TREE)/synth/$*/synth_cells.txt

# Netlist edit on the routed database
inputs_eco_edit = build/$(DESIGN)/final.odb build/$(DESIGN)/final.spef flow/setup.tcl flow/common.tcl \
              flow/wire_parasitics.tcl flow/repair.tcl eco/eco1.tcl constraints/func.sdc scripts/timing.tcl

$(ECO_BUILD)/edit.stamp: $(inputs_eco_edit) FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_eco_edit) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco1: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/edit.stamp
	ECO_DIR=$(ECO_BUILD) openroad -no_init -exit eco/eco1.tcl > $(ECO_BUILD)/eco1.log 2>&1 || (tail -20 $(ECO_BUILD)/eco1.log; false)
	grep -E '^(ECO|touched|antenna|worst slack)' $(ECO_BUILD)/eco1.log

# GDS, views and the checks that read them, on the edited database
eco-layout:
	$(MAKE) --no-print-directory route eco1 eco-synth DESIGN=$(DESIGN)
	$(MAKE) --no-print-directory gds handoff DESIGN=$(DESIGN) BUILD=$(ECO_BUILD)

eco-views:
	$(MAKE) --no-print-directory views DESIGN=$(DESIGN) BUILD=$(ECO_BUILD) VIEWS=views/eco1

# Own checks of ECO 1 on the patched RTL
eco-ring-unit: $(ECO_TREE)/tests/cases/cases.txt
	ROOT=$(CURDIR) RTL=$(CURDIR)/$(ECO_TREE)/rtl OUT=$(CURDIR)/$(ECO_TREE)/unit/ring bash $(ECO_TREE)/tb/unit/ring/run.sh

four-state-eco1: $(ECO_TREE)/tests/cases/cases.txt
	RTL=$(CURDIR)/$(ECO_TREE)/rtl OUT=$(CURDIR)/build/bench/four_state_eco1 tests/four_state/run.sh

loop-latency-eco1: $(ECO_TREE)/tests/cases/cases.txt
	RTL=$(CURDIR)/$(ECO_TREE)/rtl OUT=$(CURDIR)/build/bench/loop_latency_eco1 tests/loop_latency/run.sh

# The patched testbench must fail on the frozen RTL, on the rounding and
# on the ECO register
ECO_FROZEN_BENCH := $(ECO_TREE)/frozen_bench

eco-bench-frozen: $(ECO_TREE)/tests/cases/cases.txt
	@mkdir -p $(ECO_FROZEN_BENCH)
	sed 's#"build/eco1/rtl/#"rtl/#' designs/fulmar_mfa_eco1.json > $(ECO_FROZEN_BENCH)/fulmar_mfa.json
	{ printf 'include = "signoff/fulmar_mfa.limits.toml"\ndesign = "$(ECO_FROZEN_BENCH)/fulmar_mfa.json"\n'; \
	  grep -A1 '^\[\[macro\]\]' signoff/fulmar_mfa.toml | grep -v '^--'; } > $(ECO_FROZEN_BENCH)/fulmar_mfa.toml
	@if signoff run $(ECO_FROZEN_BENCH)/fulmar_mfa.toml --only bench --out $(ECO_FROZEN_BENCH)/run -j $(SIGNOFF_JOBS) \
	    > $(ECO_FROZEN_BENCH)/run.log 2>&1; then \
	  echo "the signoff command did not run"; tail -5 $(ECO_FROZEN_BENCH)/run.log; exit 1; \
	fi
	@grep -q '^FAIL  bench' $(ECO_FROZEN_BENCH)/run.log || { echo "the patched bench passed on the frozen RTL"; tail -5 $(ECO_FROZEN_BENCH)/run.log; exit 1; }
	@grep -m 1 'mean frequency' $(ECO_FROZEN_BENCH)/run.log || { echo "no rounding error on the frozen RTL"; exit 1; }
	@grep -m 1 'register 05 reads 00000000' $(ECO_FROZEN_BENCH)/run.log || { echo "no ECO register error on the frozen RTL"; exit 1; }
	@echo "PASS the patched bench fails on the frozen RTL"

# Scan shift through the edited netlist. The shift bench takes the top's
# name from the netlist's file name, so the file keeps the top's name.
scan-shift-%_eco1:
	@mkdir -p build/scan_shift/$*_eco1
	SCAN_DB=build/$*_eco1/final.odb SCAN_NETLIST=build/scan_shift/$*_eco1/$*.v \
	  openroad -no_init -threads 4 -exit tests/scan_shift/write_netlist.tcl > build/scan_shift/$*_eco1/write_netlist.log 2>&1 \
	  || (tail -5 build/scan_shift/$*_eco1/write_netlist.log; false)
	python3 tests/scan_shift/scan_shift.py build/scan_shift/$*_eco1/$*.v --out build/scan_shift/$*_eco1/good
