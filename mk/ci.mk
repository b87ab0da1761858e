# Sign-off configuration checks and the CI entry point

SIGNOFF_OUT := build/signoff-cfg
SIGNOFF_JOBS ?= 4

# coverage and mutants join this list once every bench run passes
FUNCTION_CHECKS := lock,design,bench

CI_PARTS := function-fulmar_mfa function-fulmar_mfa_iqc \
            ci-flow early-fulmar_mfa \
            synth-fulmar_mfa_iqc early-fulmar_mfa_iqc \
            floorplan-fulmar_mfa floorplan-selftest

.PHONY: ci $(filter-out ci-flow,$(CI_PARTS))

ci:
	@mkdir -p $(SIGNOFF_OUT); \
	passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$part; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$result  $$part  $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sources, bench and lock
function-fulmar_mfa function-fulmar_mfa_iqc: function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function-$* -j $(SIGNOFF_JOBS)

# Constraints before routing
early-fulmar_mfa:
	signoff run signoff/fulmar_mfa.toml --early build/fulmar_mfa/place.odb --out $(SIGNOFF_OUT)/early-fulmar_mfa -j $(SIGNOFF_JOBS)

early-fulmar_mfa_iqc:
	signoff run signoff/fulmar_mfa_iqc.toml --early build/fulmar_mfa_iqc/synth.v --out $(SIGNOFF_OUT)/early-fulmar_mfa_iqc -j $(SIGNOFF_JOBS)

synth-fulmar_mfa_iqc:
	$(MAKE) --no-print-directory synth DESIGN=fulmar_mfa_iqc

# Floorplan and scan targets
floorplan-fulmar_mfa:
	openroad -python -exit scripts/check_floorplan_targets.py build/fulmar_mfa/place.odb

# The bad placement must fail every item.
floorplan-selftest:
	@mkdir -p $(SIGNOFF_OUT)
	@if openroad -python -exit scripts/check_floorplan_targets.py tests/cases/bad_floorplan.def --flow tests/cases \
	    > $(SIGNOFF_OUT)/bad_floorplan.txt 2>&1; then \
	  echo "tests/cases/bad_floorplan.def passed the floorplan targets"; exit 1; \
	fi
	@grep -E '^(FAIL|PASS|OPEN) ' $(SIGNOFF_OUT)/bad_floorplan.txt
	@grep -qx '0 passed, 12 failed' $(SIGNOFF_OUT)/bad_floorplan.txt
