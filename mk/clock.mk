# Clock tree skew and insertion delay at each corner

CLOCK_STAGE ?= cts
CLOCK_DB := $(BUILD)/$(CLOCK_STAGE).odb
CLOCK_TEST := build/clock-selftest
CLOCK_CHECK := TMPDIR=/tmp openroad -no_init -threads 4 -exit scripts/clock_tree_report.tcl

.PHONY: clock-report clock-report-selftest

clock-report:
	@rm -f $(BUILD)/clock_report.txt
	@CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$(BUILD)/clock_report.txt $(CLOCK_CHECK) > $(BUILD)/clock_report.log 2>&1; \
	status=$$?; \
	if [ -f $(BUILD)/clock_report.txt ]; then cat $(BUILD)/clock_report.txt; else tail -20 $(BUILD)/clock_report.log; fi; \
	exit $$status

# Four delay cells on one ring_clk leaf must add a failure. Both runs use
# the placement estimate, since the inserted cells are not routed.
clock-report-selftest:
	@mkdir -p $(CLOCK_TEST)
	@rm -f $(CLOCK_TEST)/good.txt $(CLOCK_TEST)/bad.txt
	CLOCK_DB=$(CLOCK_DB) CLOCK_FAULT_DB=$(CLOCK_TEST)/$(CLOCK_STAGE).odb \
	  openroad -no_init -threads 4 -exit flow/faults/clock_delay_chain.tcl > $(CLOCK_TEST)/fault.log 2>&1 \
	  || (tail -20 $(CLOCK_TEST)/fault.log; false)
	@grep '^delay chain' $(CLOCK_TEST)/fault.log
	@CLOCK_DB=$(CLOCK_DB) CLOCK_PARASITICS=placement CLOCK_REPORT=$(CLOCK_TEST)/good.txt \
	  $(CLOCK_CHECK) > $(CLOCK_TEST)/good.log 2>&1 || true
	@if CLOCK_DB=$(CLOCK_TEST)/$(CLOCK_STAGE).odb CLOCK_PARASITICS=placement CLOCK_REPORT=$(CLOCK_TEST)/bad.txt \
	    $(CLOCK_CHECK) > $(CLOCK_TEST)/bad.log 2>&1; then \
	  cat $(CLOCK_TEST)/bad.txt; echo "the delay chain passed the clock tree check"; exit 1; \
	fi
	@test -f $(CLOCK_TEST)/good.txt || (tail -20 $(CLOCK_TEST)/good.log; false)
	@test -f $(CLOCK_TEST)/bad.txt || (tail -20 $(CLOCK_TEST)/bad.log; false)
	@grep '^FAIL' $(CLOCK_TEST)/good.txt | cut -d: -f1 | sort > $(CLOCK_TEST)/good.fail
	@grep '^FAIL' $(CLOCK_TEST)/bad.txt | cut -d: -f1 | sort > $(CLOCK_TEST)/bad.fail
	@comm -13 $(CLOCK_TEST)/good.fail $(CLOCK_TEST)/bad.fail > $(CLOCK_TEST)/added.fail
	@if [ ! -s $(CLOCK_TEST)/added.fail ]; then \
	  echo "the delay chain added no failure to those of $(CLOCK_DB)"; exit 1; \
	fi
	@grep -F -f $(CLOCK_TEST)/added.fail $(CLOCK_TEST)/bad.txt
