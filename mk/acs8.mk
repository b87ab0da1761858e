# Derivative fulmar_mfa_acs8: the base with ECO 1 and 8 ACS units
#
# Its RTL, model, testbench and cases come from the ECO 1 copy, and the
# cases are written again by the model at 8 units.

ACS8_TREE := build/acs8

.PHONY: acs8-tree

acs8-tree: $(ACS8_TREE)/tests/cases/cases.txt

$(ACS8_TREE)/tests/cases/cases.txt: build/eco1/tests/cases/cases.txt
	rm -rf $(ACS8_TREE)/rtl $(ACS8_TREE)/model $(ACS8_TREE)/tb $(ACS8_TREE)/tests
	mkdir -p $(ACS8_TREE)/tests
	cp -r $(ECO_TREE)/rtl $(ECO_TREE)/model $(ECO_TREE)/tb $(ACS8_TREE)/
	cp -r $(ECO_TREE)/tests/gen_cases.py $(ECO_TREE)/tests/cases $(ACS8_TREE)/tests/
	python3 $(ACS8_TREE)/tests/gen_cases.py --acs-units 8 > $(ACS8_TREE)/gen_cases.log
	ln -sfn $(CURDIR)/flow $(ACS8_TREE)/flow
	touch $@

# Own checks of the derivative on its RTL
.PHONY: four-state-acs8 loop-latency-acs8

four-state-acs8: $(ACS8_TREE)/tests/cases/cases.txt
	REVISIONS=acs8 RTL=$(CURDIR)/$(ACS8_TREE)/rtl OUT=$(CURDIR)/build/bench/four_state_acs8 tests/four_state/run.sh

loop-latency-acs8: $(ACS8_TREE)/tests/cases/cases.txt
	UNITS=8 REVISIONS=0 RTL=$(CURDIR)/$(ACS8_TREE)/rtl OUT=$(CURDIR)/build/bench/loop_latency_acs8 tests/loop_latency/run.sh
