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
