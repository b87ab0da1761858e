# Full sign-off: both revisions and the derivative
# from a clean checkout to GDS, then the sign-off command and the project's
# own checks. It takes hours, so it runs outside CI.

SIGNOFF_JOBS_FULL ?= 7
SIGNOFF_RESULTS := build/signoff/results.txt
SIGNOFF_LAYOUTS := layout-fulmar_mfa layout-fulmar_mfa_iqc layout-fulmar_mfa_acs8
SIGNOFF_RUNS := run-fulmar_mfa run-fulmar_mfa_iqc run-fulmar_mfa_acs8
SIGNOFF_PARTS := scan-shift-fulmar_mfa scan-shift-fulmar_mfa_iqc four-state model-check loop-latency-base loop-latency-iqc \
                 clock-report-fulmar_mfa clock-report-fulmar_mfa_iqc \
                 routed-floorplan-fulmar_mfa routed-floorplan-fulmar_mfa_iqc \
                 ring-unit \
                 scan-shift-fulmar_mfa_acs8 four-state-acs8 loop-latency-acs8 clock-report-fulmar_mfa_acs8 \
                 routed-floorplan-fulmar_mfa_acs8 bench-rounding-offsets acs8-bench-bypass bench-index-accuracy

.PHONY: signoff release release-% timed-% layout-% run-% clock-report-% routed-floorplan-% scan-shift-%

# The derivative's copy comes first. The three layouts then run side by
# side, each at the flow's own thread count, then the three sign-off runs,
# and the other parts one after another.
signoff:
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_RESULTS)
	@$(MAKE) --no-print-directory timed-acs8-tree || true
	@$(MAKE) --no-print-directory -j3 $(addprefix timed-,$(SIGNOFF_LAYOUTS)) || true
	@$(MAKE) --no-print-directory -j3 $(addprefix timed-,$(SIGNOFF_RUNS)) || true
	@for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory timed-$$part || true; \
	done
	@cat $(SIGNOFF_RESULTS)
	@! grep -q '^FAIL' $(SIGNOFF_RESULTS)

timed-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $*; then result=PASS; else result=FAIL; fi; \
	echo "$$result  $*  $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_RESULTS)

# The release bars on both revisions and the derivative side by side, on
# what make signoff built. Nothing may be open.
release:
	@$(MAKE) --no-print-directory -k -j3 release-fulmar_mfa release-fulmar_mfa_iqc release-fulmar_mfa_acs8

release-%:
	signoff run signoff/$*.toml --release --out build/release/$* -j $(SIGNOFF_JOBS_FULL)

# Routed database, GDS and hand-off views
layout-%:
	$(MAKE) --no-print-directory route gds handoff DESIGN=$*

# The sign-off command on everything, with the figures recorded in
# runs/signoff.csv; SIGNOFF OPEN and PASS exit 0
run-%:
	signoff run signoff/$*.toml --record -j $(SIGNOFF_JOBS_FULL)

scan-shift-%:
	$(MAKE) --no-print-directory scan-shift DESIGN=$*

clock-report-%:
	$(MAKE) --no-print-directory clock-report DESIGN=$* CLOCK_STAGE=final

routed-floorplan-%:
	openroad -python -exit scripts/check_floorplan_targets.py build/$*/final.odb --frozen
