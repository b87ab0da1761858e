# Faulty copies of the RTL that the system testbench must catch
#
# Each copy is the RTL with one change, run through the bench of its
# configuration. The sign-off command must fail on the
# bench and print the error that the fault is meant to raise.

.PHONY: bench-rounding-offsets

# Rounding of the summary's mean frequency with 255 or 257 in place of
# 256. An offset of 255 shows only where freq is 256 modulo 512 and one of
# 257 only where it is 255, so each must fail on the exact-half bursts of
# both signs.
OFFSETS_BENCH = build/bench/rounding_offsets
ROUNDING := summary_freq + 32'sd256;

bench-rounding-offsets: bench-rounding-offset-255 bench-rounding-offset-257
	@echo "PASS the bench fails with both wrong rounding offsets"

bench-rounding-offset-%:
	@rm -rf $(OFFSETS_BENCH)/$*
	@mkdir -p $(OFFSETS_BENCH)/$*/rtl
	cp rtl/*.sv $(OFFSETS_BENCH)/$*/rtl/
	sed -i "s/$(ROUNDING)/summary_freq + 32'sd$*;/" $(OFFSETS_BENCH)/$*/rtl/mfa_sequencer.sv
	@grep -q "summary_freq + 32'sd$*;" $(OFFSETS_BENCH)/$*/rtl/mfa_sequencer.sv \
	  || { echo "the rounding line was not found in mfa_sequencer.sv"; exit 1; }
	sed 's#"rtl/#"$(OFFSETS_BENCH)/$*/rtl/#' designs/fulmar_mfa.json > $(OFFSETS_BENCH)/$*/fulmar_mfa.json
	{ printf 'include = "signoff/fulmar_mfa.limits.toml"\ndesign = "$(OFFSETS_BENCH)/$*/fulmar_mfa.json"\n'; \
	  grep -A1 '^\[\[macro\]\]' signoff/fulmar_mfa.toml | grep -v '^--'; } > $(OFFSETS_BENCH)/$*/fulmar_mfa.toml
	@if signoff run $(OFFSETS_BENCH)/$*/fulmar_mfa.toml --only bench --out $(OFFSETS_BENCH)/$*/run -j $(SIGNOFF_JOBS) \
	    > $(OFFSETS_BENCH)/$*/run.log 2>&1; then \
	  echo "the signoff command did not run"; tail -5 $(OFFSETS_BENCH)/$*/run.log; exit 1; \
	fi
	@grep -q '^FAIL  bench' $(OFFSETS_BENCH)/$*/run.log \
	  || { echo "the bench passed with a rounding offset of $*"; tail -5 $(OFFSETS_BENCH)/$*/run.log; exit 1; }
	@for sign in '-' ''; do \
	  grep -h -m 1 -E "halves burst [0-9]+, summary \(tag [0-9]+\): mean frequency .* for freq $$sign[0-9]+ " \
	    $(OFFSETS_BENCH)/$*/run/bench/run.*.log \
	    || { echo "no rounding error on an exact-half burst of sign '$$sign' with an offset of $*"; exit 1; }; \
	done
	@echo "PASS the bench fails with a rounding offset of $*"

# Holding register of the two-cycle step bypassed in the derivative: the
# first half writes states 0 to 7 straight into the state registers, so the
# second half reads a mix of two steps. The records must show it.
ACS8_BYPASS_BENCH = $(ACS8_TREE)/bypass_bench

.PHONY: acs8-bench-bypass

acs8-bench-bypass: acs8-tree
	@rm -rf $(ACS8_BYPASS_BENCH)
	@mkdir -p $(ACS8_BYPASS_BENCH)/rtl
	cp $(ACS8_TREE)/rtl/*.sv $(ACS8_BYPASS_BENCH)/rtl/
	perl -0pi -e 's/(end else if \(step\) begin\n)(\s+)metric <= \{next_metric, hold_metric\};\n\s+phase <= \{next_phase, hold_phase\};\n\s+exchange <= \{next_exchange, hold_exchange\};\n(\s+)end\n/$$1$$2metric[15:8] <= next_metric;\n$$2phase[15:8] <= next_phase;\n$$2exchange[15:8] <= next_exchange;\n$$3end else begin\n$$2metric[7:0] <= next_metric;\n$$2phase[7:0] <= next_phase;\n$$2exchange[7:0] <= next_exchange;\n$$3end\n/' \
	  $(ACS8_BYPASS_BENCH)/rtl/mfa_acs_array.sv
	@! cmp -s $(ACS8_TREE)/rtl/mfa_acs_array.sv $(ACS8_BYPASS_BENCH)/rtl/mfa_acs_array.sv \
	  || { echo "the state write of the two-cycle step was not found in mfa_acs_array.sv"; exit 1; }
	sed 's#"build/acs8/rtl/#"$(ACS8_BYPASS_BENCH)/rtl/#' designs/fulmar_mfa_acs8.json > $(ACS8_BYPASS_BENCH)/fulmar_mfa_acs8.json
	{ printf 'include = "signoff/fulmar_mfa_acs8.limits.toml"\ndesign = "$(ACS8_BYPASS_BENCH)/fulmar_mfa_acs8.json"\n'; \
	  grep -A1 '^\[\[macro\]\]' signoff/fulmar_mfa_acs8.toml | grep -v '^--'; } > $(ACS8_BYPASS_BENCH)/fulmar_mfa_acs8.toml
	@if signoff run $(ACS8_BYPASS_BENCH)/fulmar_mfa_acs8.toml --only bench --out $(ACS8_BYPASS_BENCH)/run -j $(SIGNOFF_JOBS) \
	    > $(ACS8_BYPASS_BENCH)/run.log 2>&1; then \
	  echo "the signoff command did not run"; tail -5 $(ACS8_BYPASS_BENCH)/run.log; exit 1; \
	fi
	@grep -q '^FAIL  bench' $(ACS8_BYPASS_BENCH)/run.log \
	  || { echo "the derivative's bench passed with the holding register bypassed"; tail -5 $(ACS8_BYPASS_BENCH)/run.log; exit 1; }
	@grep -m 1 -E 'ERROR .*, record beat [0-9]+ \(tag [0-9]+\)' $(ACS8_BYPASS_BENCH)/run/bench/run.test=workload.log \
	  || { echo "no record error in the workload with the holding register bypassed"; exit 1; }
	@echo "PASS the derivative's bench fails with the holding register bypassed"
