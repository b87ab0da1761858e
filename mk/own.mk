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
