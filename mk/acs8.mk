# Derivative fulmar_mfa_acs8: the base with 8 ACS units
#
# Its RTL, model, testbench and cases are copied to build/acs8, and the
# cases are written again by the model at 8 units.

ACS8_TREE := build/acs8
ACS8_RTL := rtl/files.f $(shell grep -v '^[-+]' rtl/files.f)

.PHONY: acs8-tree

inputs_acs8_tree = $(ACS8_RTL) $(sort $(wildcard model/*.py tb/*.sv tests/cases/*)) tests/gen_cases.py

$(ACS8_TREE)/tree.stamp: $(inputs_acs8_tree) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(inputs_acs8_tree) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

acs8-tree: $(ACS8_TREE)/tests/cases/cases.txt

$(ACS8_TREE)/tests/cases/cases.txt: $(ACS8_TREE)/tree.stamp
	rm -rf $(ACS8_TREE)/rtl $(ACS8_TREE)/model $(ACS8_TREE)/tb $(ACS8_TREE)/tests
	mkdir -p $(ACS8_TREE)/tests
	cp -r rtl model tb $(ACS8_TREE)/
	cp -r tests/gen_cases.py tests/cases $(ACS8_TREE)/tests/
	python3 $(ACS8_TREE)/tests/gen_cases.py --acs-units 8 > $(ACS8_TREE)/gen_cases.log
	ln -sfn $(CURDIR)/flow $(ACS8_TREE)/flow
	touch $@

# Own checks of the derivative on its RTL
.PHONY: four-state-acs8 loop-latency-acs8

four-state-acs8: $(ACS8_TREE)/tests/cases/cases.txt
	REVISIONS=acs8 RTL=$(CURDIR)/$(ACS8_TREE)/rtl OUT=$(CURDIR)/build/bench/four_state_acs8 tests/four_state/run.sh

loop-latency-acs8: $(ACS8_TREE)/tests/cases/cases.txt
	UNITS=8 REVISIONS=0 RTL=$(CURDIR)/$(ACS8_TREE)/rtl OUT=$(CURDIR)/build/bench/loop_latency_acs8 tests/loop_latency/run.sh

# The final revision at 8 units is not laid out, and its RTL passes a
# short run of the derivative's bench, through a top for this run alone.
ACS8_IQC_BENCH := $(ACS8_TREE)/bench_iqc

.PHONY: bench-iqc-acs8

bench-iqc-acs8: $(ACS8_TREE)/tests/cases/cases.txt
	@rm -rf $(ACS8_IQC_BENCH)
	@mkdir -p $(ACS8_IQC_BENCH)
	python3 -c 'import json, sys; d = json.load(open("designs/fulmar_mfa_acs8.json")); \
	  d["top"] = "fulmar_mfa_iqc_acs8"; d["files"].append("tests/bench_iqc_acs8/fulmar_mfa_iqc_acs8.sv"); \
	  d["bench"]["defines"] = ["FULMAR_IQC", "FULMAR_ACS8"]; d["bench"]["plusargs"] = ["+test=single", "+test=modulations"]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ACS8_IQC_BENCH)/fulmar_mfa_iqc_acs8.json
	{ printf 'include = "signoff/fulmar_mfa_acs8.limits.toml"\ndesign = "$(ACS8_IQC_BENCH)/fulmar_mfa_iqc_acs8.json"\n'; \
	  grep -A1 '^\[\[macro\]\]' signoff/fulmar_mfa_acs8.toml | grep -v '^--'; } > $(ACS8_IQC_BENCH)/fulmar_mfa_iqc_acs8.toml
	signoff run $(ACS8_IQC_BENCH)/fulmar_mfa_iqc_acs8.toml --only bench --out $(ACS8_IQC_BENCH)/run -j $(SIGNOFF_JOBS) \
	  > $(ACS8_IQC_BENCH)/run.log 2>&1 || { tail -15 $(ACS8_IQC_BENCH)/run.log; exit 1; }
	@grep -E '^(PASS|FAIL)  bench' $(ACS8_IQC_BENCH)/run.log
	@grep -q '^PASS  bench' $(ACS8_IQC_BENCH)/run.log
