# Scan shift through the routed netlist of DESIGN, or an earlier stage's by SCAN_STAGE

SCAN_OUT = build/scan_shift/$(DESIGN)
SCAN_STAGE ?= final

.PHONY: scan-shift scan-shift-selftest

scan-shift:
	@mkdir -p $(SCAN_OUT)
	SCAN_DB=build/$(DESIGN)/$(SCAN_STAGE).odb SCAN_NETLIST=$(SCAN_OUT)/$(DESIGN).v \
	  openroad -no_init -threads 4 -exit tests/scan_shift/write_netlist.tcl > $(SCAN_OUT)/write_netlist.log 2>&1 \
	  || (tail -5 $(SCAN_OUT)/write_netlist.log; false)
	python3 tests/scan_shift/scan_shift.py $(SCAN_OUT)/$(DESIGN).v --out $(SCAN_OUT)/good

# A chain cut in the middle must fail.
scan-shift-selftest:
	@mkdir -p $(SCAN_OUT)
	SCAN_DB=build/$(DESIGN)/$(SCAN_STAGE).odb SCAN_NETLIST=$(SCAN_OUT)/$(DESIGN).v \
	  openroad -no_init -threads 4 -exit tests/scan_shift/write_netlist.tcl > $(SCAN_OUT)/write_netlist.log 2>&1 \
	  || (tail -5 $(SCAN_OUT)/write_netlist.log; false)
	python3 tests/scan_shift/break_chain.py $(SCAN_OUT)/$(DESIGN).v $(SCAN_OUT)/cut.v --cut
	@if python3 tests/scan_shift/scan_shift.py $(SCAN_OUT)/cut.v --out $(SCAN_OUT)/cut > $(SCAN_OUT)/cut.txt 2>&1; then \
	  cat $(SCAN_OUT)/cut.txt; echo "the cut chain passed the scan shift check"; exit 1; \
	fi
	@grep FAIL $(SCAN_OUT)/cut.txt
