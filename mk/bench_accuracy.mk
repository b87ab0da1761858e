# Index-error accuracy of the bench, run on its own
#
# The run +test=index_accuracy fails on the present loops (plan, section
# Loops), so it is kept out of the design's bench runs and made here
# through a design file with that run alone. INDEX_DESIGN picks the configuration, and the
# derivative's takes its cases from its copy.

INDEX_DESIGN ?= fulmar_mfa
INDEX_BENCH = build/bench/index_accuracy/$(INDEX_DESIGN)

.PHONY: bench-index-accuracy

bench-index-accuracy: $(if $(filter fulmar_mfa_acs8,$(INDEX_DESIGN)),$(ACS8_TREE)/tests/cases/cases.txt)
	@rm -rf $(INDEX_BENCH)
	@mkdir -p $(INDEX_BENCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = ["+test=index_accuracy"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' designs/$(INDEX_DESIGN).json $(INDEX_BENCH)/$(INDEX_DESIGN).json
	{ printf 'include = "signoff/$(INDEX_DESIGN).limits.toml"\ndesign = "$(INDEX_BENCH)/$(INDEX_DESIGN).json"\n'; \
	  grep -A1 '^\[\[macro\]\]' signoff/$(INDEX_DESIGN).toml | grep -v '^--'; } > $(INDEX_BENCH)/$(INDEX_DESIGN).toml
	@signoff run $(INDEX_BENCH)/$(INDEX_DESIGN).toml --only bench --out $(INDEX_BENCH)/run -j $(SIGNOFF_JOBS) \
	  > $(INDEX_BENCH)/run.log 2>&1; \
	status=$$?; \
	grep -h '^accuracy: ' $(INDEX_BENCH)/run/bench/run.*.log \
	  || { echo "no accuracy figures in the run"; tail -15 $(INDEX_BENCH)/run.log; exit 1; }; \
	grep -E '^(PASS|FAIL)  bench' $(INDEX_BENCH)/run.log; \
	test $$status -eq 0 && grep -q '^PASS  bench' $(INDEX_BENCH)/run.log
