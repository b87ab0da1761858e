# Record reference check of the bench, run on its own
#
# REFERENCE_DESIGN picks the configuration, and the derivative's takes its
# cases from its copy.

REFERENCE_DESIGN ?= fulmar_mfa
REFERENCE_BENCH = build/bench/record_reference/$(REFERENCE_DESIGN)

.PHONY: bench-record-reference

bench-record-reference: $(if $(filter fulmar_mfa_acs8,$(REFERENCE_DESIGN)),$(ACS8_TREE)/tests/cases/cases.txt)
	@rm -rf $(REFERENCE_BENCH)
	@mkdir -p $(REFERENCE_BENCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = ["+test=record_reference"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' designs/$(REFERENCE_DESIGN).json $(REFERENCE_BENCH)/$(REFERENCE_DESIGN).json
	{ printf 'include = "signoff/$(REFERENCE_DESIGN).limits.toml"\ndesign = "$(REFERENCE_BENCH)/$(REFERENCE_DESIGN).json"\n'; \
	  grep -A1 '^\[\[macro\]\]' signoff/$(REFERENCE_DESIGN).toml | grep -v '^--'; } > $(REFERENCE_BENCH)/$(REFERENCE_DESIGN).toml
	@signoff run $(REFERENCE_BENCH)/$(REFERENCE_DESIGN).toml --only bench --out $(REFERENCE_BENCH)/run -j $(SIGNOFF_JOBS) \
	  > $(REFERENCE_BENCH)/run.log 2>&1; \
	status=$$?; \
	grep -h '^accuracy: ' $(REFERENCE_BENCH)/run/bench/run.*.log \
	  || { echo "no reference figures in the run"; tail -15 $(REFERENCE_BENCH)/run.log; exit 1; }; \
	grep -E '^(PASS|FAIL)  bench' $(REFERENCE_BENCH)/run.log; \
	test $$status -eq 0 && grep -q '^PASS  bench' $(REFERENCE_BENCH)/run.log
