# The project's own checks that sign-off does not make

.PHONY: model-check four-state loop-latency-base loop-latency-iqc

model-check:
	python3 -m model.test_model

four-state:
	tests/four_state/run.sh

loop-latency-base:
	REVISIONS=0 tests/loop_latency/run.sh

# A miss listed in signoff/pending under its key reads OPEN and does not
# fail the part; any other failure does.
loop-latency-iqc:
	@if REVISIONS=1 tests/loop_latency/run.sh; then \
	  echo "PASS carrier loop of fulmar_mfa_iqc"; \
	elif grep -q '^carrier_loop_iqc ' signoff/pending; then \
	  echo "OPEN carrier loop of fulmar_mfa_iqc, listed in signoff/pending"; \
	else \
	  exit 1; \
	fi

# Proofs
FORMAL_OUT := build/formal
FORMAL_PROOFS := skid gate drain best_state
FORMAL_FAULTS := skid:broken gate:broken drain:broken best_state:broken best_state:wide

.PHONY: formal formal-selftest

formal:
	@mkdir -p $(FORMAL_OUT)
	@failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  start=$$(date +%s); \
	  if sby -f --prefix $(FORMAL_OUT)/$$proof tests/formal/$$proof/$$proof.sby > $(FORMAL_OUT)/$$proof.log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=1; tail -5 $(FORMAL_OUT)/$$proof.log; \
	  fi; \
	  echo "$$result  $$proof  $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$failed

# Every failing variant of a proof must end in a counterexample, not in an
# error or a time-out.
formal-selftest:
	@mkdir -p $(FORMAL_OUT)
	@failed=0; \
	for fault in $(FORMAL_FAULTS); do \
	  proof=$${fault%%:*}; task=$${fault#*:}; \
	  start=$$(date +%s); \
	  sby -f --prefix $(FORMAL_OUT)/$$proof tests/formal/$$proof/$$proof.sby $$task > $(FORMAL_OUT)/$$proof-$$task.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 2 ] && grep -q "failed assertion" $(FORMAL_OUT)/$$proof-$$task.log; then \
	    result=PASS; grep "failed assertion" $(FORMAL_OUT)/$$proof-$$task.log | sed 's/^.*summary: *//'; \
	  else \
	    result=FAIL; failed=1; tail -5 $(FORMAL_OUT)/$$proof-$$task.log; \
	  fi; \
	  echo "$$result  $$proof $$task  $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$failed

# Endpoints under the timing exceptions
EXCEPTION_STAGE ?= place
EXCEPTION_DB ?= $(BUILD)/$(EXCEPTION_STAGE).odb
EXCEPTION_DIR ?= $(BUILD)
EXCEPTION_MODES ?= func shift
EXCEPTION_SESSION = DESIGN=$(DESIGN) FLOW_THREADS=2 EXCEPTION_DB=$(EXCEPTION_DB) TMPDIR=$(EXCEPTION_DIR) \
  openroad -no_init -threads 2 -exit scripts/exception_endpoints.tcl

.PHONY: exception-endpoints exception-endpoints-selftest

exception-endpoints:
	@mkdir -p $(EXCEPTION_DIR)
	@status=0; \
	for mode in $(EXCEPTION_MODES); do \
	  out=$(EXCEPTION_DIR)/exception_endpoints_$$mode; \
	  rm -f $$out.txt $$out.tsv; \
	  EXCEPTION_SDC=constraints/$$mode.sdc EXCEPTION_REPORT=$$out.txt EXCEPTION_LIST=$$out.tsv \
	    $(EXCEPTION_SESSION) > $$out.log 2>&1 || status=1; \
	  echo "== $$mode"; \
	  if [ -f $$out.txt ]; then cat $$out.txt; else grep -E '^(FAIL|Error|\[ERROR)' $$out.log | tail -5; fi; \
	done; \
	exit $$status

# Three broken copies of func.sdc must stop the check: one with a reset
# port renamed to a port that does not exist, one with a multicycle path
# into the core reset synchronizer, a clk-to-clk path, and one whose
# two-cycle paths name a module without an assertion.
EXCEPTION_SELFTEST = $(EXCEPTION_DIR)/exception_selftest

exception-endpoints-selftest:
	@mkdir -p $(EXCEPTION_SELFTEST)/renamed $(EXCEPTION_SELFTEST)/same_clock $(EXCEPTION_SELFTEST)/unasserted
	@sed 's/^# Assertion in mfa_detector$$/# Assertion in mfa_bmu/' constraints/func.sdc > $(EXCEPTION_SELFTEST)/unasserted/func.sdc
	@if cmp -s constraints/func.sdc $(EXCEPTION_SELFTEST)/unasserted/func.sdc; then echo "no assertion renamed in func.sdc"; exit 1; fi
	@sed '/^set_max_delay .*rst_n/s/ring_rst_n/ring_rst_x/' constraints/func.sdc > $(EXCEPTION_SELFTEST)/renamed/func.sdc
	@if cmp -s constraints/func.sdc $(EXCEPTION_SELFTEST)/renamed/func.sdc; then echo "nothing renamed in func.sdc"; exit 1; fi
	@{ cat constraints/func.sdc; echo 'set_multicycle_path 2 -setup -to [get_cells *u_core_reset.released_reg]'; } \
	  > $(EXCEPTION_SELFTEST)/same_clock/func.sdc
	@for copy in renamed same_clock unasserted; do \
	  out=$(EXCEPTION_SELFTEST)/$$copy/exception_endpoints; \
	  rm -f $$out.txt; \
	  if EXCEPTION_SDC=$(EXCEPTION_SELFTEST)/$$copy/func.sdc EXCEPTION_REPORT=$$out.txt \
	      $(EXCEPTION_SESSION) > $$out.log 2>&1; then \
	    echo "FAIL the $$copy copy of func.sdc passed"; exit 1; \
	  fi; \
	done
	@grep -E "^FAIL func.sdc:[0-9]+: get_ports 'ring_rst_x' matches nothing$$" $(EXCEPTION_SELFTEST)/renamed/exception_endpoints.log
	@grep -E '^(clk-to-clk|  |FAIL)' $(EXCEPTION_SELFTEST)/same_clock/exception_endpoints.txt
	@grep -qE '^clk-to-clk endpoints under an exception: [1-9]' $(EXCEPTION_SELFTEST)/same_clock/exception_endpoints.txt
	@grep -qE '^  (\S+\.)?u_core_reset\.released_reg/D \(func\.sdc:[0-9]+\)$$' $(EXCEPTION_SELFTEST)/same_clock/exception_endpoints.txt
	@grep -E '^FAIL func.sdc:[0-9]+: mfa_bmu has no assertion$$' $(EXCEPTION_SELFTEST)/unasserted/exception_endpoints.log
	@echo "PASS the three broken copies stopped the check"
