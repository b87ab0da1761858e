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

# Each fault must add a failure of its kind to those of the database. Four
# delay cells on one ring_clk leaf add skew, and a delay cell below every
# useful-skew buffer moves that group off its offset. All runs use the
# placement estimate, since the inserted cells are not routed.
CLOCK_FAULTS := clock_delay_chain:skew clock_skew_offset:offset
CLOCK_FAULT_THREADS ?= 4

clock-report-selftest:
	@mkdir -p $(CLOCK_TEST)
	@rm -f $(CLOCK_TEST)/good.txt
	@CLOCK_DB=$(CLOCK_DB) CLOCK_PARASITICS=placement CLOCK_REPORT=$(CLOCK_TEST)/good.txt \
	  $(CLOCK_CHECK) > $(CLOCK_TEST)/good.log 2>&1 || true
	@test -f $(CLOCK_TEST)/good.txt || (tail -20 $(CLOCK_TEST)/good.log; false)
	@grep '^FAIL' $(CLOCK_TEST)/good.txt | cut -d: -f1 | sort > $(CLOCK_TEST)/good.fail
	@for entry in $(CLOCK_FAULTS); do \
	  fault=$${entry%%:*}; kind=$${entry#*:}; \
	  echo "$$fault"; \
	  rm -f $(CLOCK_TEST)/$$fault.txt; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_FAULT_DB=$(CLOCK_TEST)/$$fault.odb FLOW_THREADS=$(CLOCK_FAULT_THREADS) \
	    openroad -no_init -threads $(CLOCK_FAULT_THREADS) -exit flow/faults/$$fault.tcl > $(CLOCK_TEST)/$$fault.log 2>&1 \
	    || { tail -20 $(CLOCK_TEST)/$$fault.log; exit 1; }; \
	  if CLOCK_DB=$(CLOCK_TEST)/$$fault.odb CLOCK_PARASITICS=placement CLOCK_REPORT=$(CLOCK_TEST)/$$fault.txt \
	      $(CLOCK_CHECK) > $(CLOCK_TEST)/$$fault.report.log 2>&1; then \
	    cat $(CLOCK_TEST)/$$fault.txt; echo "$$fault passed the clock tree check"; exit 1; \
	  fi; \
	  test -f $(CLOCK_TEST)/$$fault.txt || { tail -20 $(CLOCK_TEST)/$$fault.report.log; exit 1; }; \
	  grep '^FAIL' $(CLOCK_TEST)/$$fault.txt | cut -d: -f1 | sort | comm -13 $(CLOCK_TEST)/good.fail - \
	    | grep " $$kind$$" > $(CLOCK_TEST)/$$fault.fail; \
	  if [ ! -s $(CLOCK_TEST)/$$fault.fail ]; then \
	    echo "$$fault added no $$kind failure to those of $(CLOCK_DB)"; exit 1; \
	  fi; \
	  grep -F -f $(CLOCK_TEST)/$$fault.fail $(CLOCK_TEST)/$$fault.txt; \
	done
