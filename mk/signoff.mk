# Full sign-off: both revisions from a clean checkout to GDS, then the
# sign-off command and the project's own checks. It takes hours, so it runs
# outside CI.

SIGNOFF_JOBS_FULL ?= 8
SIGNOFF_RESULTS := build/signoff/results.txt
SIGNOFF_PARTS := layout-fulmar_mfa run-fulmar_mfa \
                 layout-fulmar_mfa_iqc run-fulmar_mfa_iqc \
                 scan-shift-fulmar_mfa scan-shift-fulmar_mfa_iqc four-state model-check loop-latency-base loop-latency-iqc \
                 clock-report-fulmar_mfa clock-report-fulmar_mfa_iqc \
                 routed-floorplan-fulmar_mfa routed-floorplan-fulmar_mfa_iqc

.PHONY: signoff layout-% run-% clock-report-% routed-floorplan-% scan-shift-%

signoff:
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_RESULTS)
	@for part in $(SIGNOFF_PARTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$part; then result=PASS; else result=FAIL; fi; \
	  echo "$$result  $$part  $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_RESULTS); \
	done
	@cat $(SIGNOFF_RESULTS)
	@! grep -q '^FAIL' $(SIGNOFF_RESULTS)

# Routed database, GDS and hand-off views
layout-%:
	$(MAKE) --no-print-directory route gds handoff DESIGN=$*

# The sign-off command on everything; SIGNOFF OPEN and PASS exit 0
run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_FULL)

scan-shift-%:
	$(MAKE) --no-print-directory scan-shift DESIGN=$*

clock-report-%:
	$(MAKE) --no-print-directory clock-report DESIGN=$* CLOCK_STAGE=final

routed-floorplan-%:
	openroad -python -exit scripts/check_floorplan_targets.py build/$*/final.odb --frozen
