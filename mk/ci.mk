# Sign-off configuration checks and the CI entry point

SIGNOFF_OUT := build/signoff-cfg
SIGNOFF_JOBS ?= 4

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# The derivative's copy comes first, since its lane reads it. Then four
# lanes run side by side: the base through placement with the checks that
# need its database, the derivative likewise, and the function checks of
# each revision with the shorter parts shared between them.
LANE_first := acs8-tree
LANE_flow := ci-flow early-fulmar_mfa floorplan-fulmar_mfa
LANE_base := function-fulmar_mfa synth-fulmar_mfa_iqc floorplan-match floorplan-match-selftest \
             early-fulmar_mfa_iqc floorplan-selftest model-check ring-unit
LANE_final := function-fulmar_mfa_iqc four-state loop-latency-base loop-latency-iqc formal
LANE_acs8 := function-fulmar_mfa_acs8 ci-flow-acs8 early-fulmar_mfa_acs8 floorplan-fulmar_mfa_acs8 \
             loop-latency-acs8 four-state-acs8 bench-iqc-acs8 acs8-bench-bypass bench-rounding-offsets
CI_RESULTS := $(SIGNOFF_OUT)/ci-results.txt

.PHONY: ci ci-lane-first ci-lane-flow ci-lane-base ci-lane-final ci-lane-acs8 \
        $(filter-out ci-flow,$(LANE_flow) $(LANE_base) $(LANE_final) $(LANE_acs8))

ci:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(CI_RESULTS)
	@$(MAKE) --no-print-directory ci-lane-first || true
	@$(MAKE) --no-print-directory -j4 -Otarget ci-lane-flow ci-lane-base ci-lane-final ci-lane-acs8 || true
	@cat $(CI_RESULTS)
	@passed=$$(grep -c '^PASS' $(CI_RESULTS)); \
	failed=$$(grep -c '^FAIL' $(CI_RESULTS)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lane-first ci-lane-flow ci-lane-base ci-lane-final ci-lane-acs8: ci-lane-%:
	@for part in $(LANE_$*); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$part; then result=PASS; else result=FAIL; fi; \
	  echo "$$result  $$part  $$(( $$(date +%s) - start )) s" | tee -a $(CI_RESULTS); \
	done

# The derivative through placement, with the flow's checks on it
ci-flow-acs8:
	$(MAKE) --no-print-directory place DESIGN=fulmar_mfa_acs8
	DESIGN=fulmar_mfa_acs8 openroad -no_init -exit flow/checks.tcl > build/fulmar_mfa_acs8/checks.log 2>&1 \
	  || (grep ^FAIL build/fulmar_mfa_acs8/checks.log; false)
	grep ^PASS build/fulmar_mfa_acs8/checks.log

# Function checks of each revision
function-fulmar_mfa function-fulmar_mfa_iqc: function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function-$* -j $(SIGNOFF_JOBS)

# The derivative's bench on its copy, which the first step makes
ACS8_FUNCTION_CHECKS := lock,design,bench

function-fulmar_mfa_acs8:
	signoff run signoff/fulmar_mfa_acs8.toml --only $(ACS8_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function-fulmar_mfa_acs8 -j $(SIGNOFF_JOBS)

# Unit test of the register ring
ring-unit:
	ROOT=$(CURDIR) RTL=$(CURDIR)/rtl OUT=$(CURDIR)/build/unit/ring bash tb/unit/ring/run.sh

# Constraints before routing
early-fulmar_mfa:
	signoff run signoff/fulmar_mfa.toml --early build/fulmar_mfa/place.odb --out $(SIGNOFF_OUT)/early-fulmar_mfa -j $(SIGNOFF_JOBS)

early-fulmar_mfa_acs8:
	signoff run signoff/fulmar_mfa_acs8.toml --early build/fulmar_mfa_acs8/place.odb --out $(SIGNOFF_OUT)/early-fulmar_mfa_acs8 -j $(SIGNOFF_JOBS)

early-fulmar_mfa_iqc:
	signoff run signoff/fulmar_mfa_iqc.toml --early build/fulmar_mfa_iqc/synth.v --out $(SIGNOFF_OUT)/early-fulmar_mfa_iqc -j $(SIGNOFF_JOBS)

synth-fulmar_mfa_iqc:
	$(MAKE) --no-print-directory synth DESIGN=fulmar_mfa_iqc

# Floorplan and scan targets
floorplan-fulmar_mfa floorplan-fulmar_mfa_acs8: floorplan-%:
	openroad -python -exit scripts/check_floorplan_targets.py build/$*/place.odb

# The bad placement must fail every item. The derivative's memories with
# its clock, reset and scan pins between banks 0 and 1 must fail the south
# pin gap and pass the other pin items.
floorplan-selftest:
	@mkdir -p $(SIGNOFF_OUT)
	@if openroad -python -exit scripts/check_floorplan_targets.py tests/cases/bad_floorplan.def --flow tests/cases \
	    > $(SIGNOFF_OUT)/bad_floorplan.txt 2>&1; then \
	  echo "tests/cases/bad_floorplan.def passed the floorplan targets"; exit 1; \
	fi
	@grep -E '^(FAIL|PASS|OPEN) ' $(SIGNOFF_OUT)/bad_floorplan.txt
	@grep -qx '0 passed, 16 failed' $(SIGNOFF_OUT)/bad_floorplan.txt
	@if openroad -python -exit scripts/check_floorplan_targets.py tests/cases/wrong_pin_gap.def \
	    > $(SIGNOFF_OUT)/wrong_pin_gap.txt 2>&1; then \
	  echo "tests/cases/wrong_pin_gap.def passed the floorplan targets"; exit 1; \
	fi
	@grep -E '^(FAIL|PASS|OPEN)  pins' $(SIGNOFF_OUT)/wrong_pin_gap.txt
	@grep -q '^FAIL  pins/south .* outside the gap between u_sample_0 and u_survivor_0' $(SIGNOFF_OUT)/wrong_pin_gap.txt
	@test $$(grep -cE '^PASS  pins(/west|/east|/north)? ' $(SIGNOFF_OUT)/wrong_pin_gap.txt) -eq 4

# Both revisions share one floorplan
# The base is floorplanned in a folder of its own, since the flow lane
# builds build/fulmar_mfa at the same time. The final revision starts from
# the netlist that synth-fulmar_mfa_iqc has just written.
MATCH_BASE ?= build/ci-floorplan/fulmar_mfa
MATCH_FINAL ?= build/fulmar_mfa_iqc
MATCH_OUT ?= $(SIGNOFF_OUT)/floorplan-match
MATCH_FAULTS := pin memory strap

floorplan-match:
	BUILD_DIR=$(MATCH_BASE) $(MAKE) --no-print-directory floorplan DESIGN=fulmar_mfa BUILD=$(MATCH_BASE)
	BUILD_DIR=$(MATCH_FINAL) $(MAKE) --no-print-directory floorplan DESIGN=fulmar_mfa_iqc BUILD=$(MATCH_FINAL)
	openroad -python -exit scripts/compare_floorplans.py $(MATCH_BASE)/pdn.odb $(MATCH_FINAL)/pdn.odb

# A copy of the final floorplan with one pin moved, one memory moved or one
# supply shape removed must differ from it in that item alone.
floorplan-match-selftest:
	@mkdir -p $(MATCH_OUT)
	@for fault in $(MATCH_FAULTS); do \
	  copy=$(MATCH_OUT)/$$fault.odb; \
	  openroad -python -exit scripts/alter_floorplan.py $$fault $(MATCH_FINAL)/pdn.odb $$copy \
	    > $(MATCH_OUT)/$$fault.alter.log 2>&1 || { tail -3 $(MATCH_OUT)/$$fault.alter.log; exit 1; }; \
	  item=$$(sed -n 's/^altered: //p' $(MATCH_OUT)/$$fault.alter.log); \
	  if openroad -python -exit scripts/compare_floorplans.py $(MATCH_FINAL)/pdn.odb $$copy \
	      > $(MATCH_OUT)/$$fault.log 2>&1; then \
	    rm -f $$copy; echo "the floorplan with a $$fault fault matched"; exit 1; \
	  fi; \
	  rm -f $$copy; \
	  grep -qx "differs: $$item" $(MATCH_OUT)/$$fault.log && grep -q ' 1 differ$$' $(MATCH_OUT)/$$fault.log \
	    || { echo "the $$fault fault was not found as $$item alone"; tail -3 $(MATCH_OUT)/$$fault.log; exit 1; }; \
	  echo "$$fault fault found: $$item"; \
	done
