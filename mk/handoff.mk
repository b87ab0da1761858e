# GDS and the views for integration

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_LAYOUT := $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v $(HANDOFF)/$(DESIGN).lef \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
OPENROAD_HANDOFF = BUILD_DIR=$(BUILD) openroad -no_init -threads 4 -exit

.PHONY: gds handoff
gds: $(BUILD)/final.gds
handoff: $(HANDOFF)/SHA256SUMS

# The views with the GDS, and one checksum list over all of them
$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/SHA256SUMS: $(HANDOFF)/$(DESIGN).gds $(HANDOFF_LAYOUT) $(HANDOFF_MODELS) $(HANDOFF_SDC)
	cd $(HANDOFF) && sha256sum $(notdir $^) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	cat $@

inputs_gds = $(BUILD)/final.odb flow/setup.tcl flow/gds.tcl flow/gds.py
inputs_handoff = $(BUILD)/final.odb flow/setup.tcl flow/handoff.tcl scripts/cut_abstract.py

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	@rm -f $@
	$(OPENROAD_HANDOFF) flow/gds.tcl > $(BUILD)/gds.log 2>&1 || (grep -E '^(\[ERROR|Error)' $(BUILD)/gds.log; false)
	grep -E '^\[INFO\] (RM_|cut|[0-9]+ (pins|cells)|wrote)' $(BUILD)/gds.log

# Netlists, abstract and parasitics come from one session.
$(HANDOFF_LAYOUT) &: $(BUILD)/handoff.stamp
	@rm -f $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF)
	$(OPENROAD_HANDOFF) flow/handoff.tcl > $(BUILD)/handoff.log 2>&1 || (grep -E '^(\[ERROR|Error)' $(BUILD)/handoff.log; false)
	grep -E '^(wrote|\[WARNING RCX)' $(BUILD)/handoff.log

# Each timing model has a session of its own.
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef flow/setup.tcl flow/timing_model.tcl constraints/func.sdc
	@rm -f $@
	HANDOFF_CORNER=$* $(OPENROAD_HANDOFF) flow/timing_model.tcl > $(BUILD)/timing_model_$*.log 2>&1 \
	  || (rm -f $@; grep -E '^(\[ERROR|Error)' $(BUILD)/timing_model_$*.log; false)
	grep -E 'unannotated|clock-to-output' $(BUILD)/timing_model_$*.log

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc $(HANDOFF)/$(DESIGN)_slow_1p08V_125C.spef flow/setup.tcl flow/handoff_sdc.tcl
	@rm -f $@
	HANDOFF_MODE=$* $(OPENROAD_HANDOFF) flow/handoff_sdc.tcl > $(BUILD)/handoff_sdc_$*.log 2>&1 \
	  || (rm -f $@; grep -E '^(\[ERROR|Error)' $(BUILD)/handoff_sdc_$*.log; false)
	grep '^wrote' $(BUILD)/handoff_sdc_$*.log

# Abstract in a top around the block, routed to a few pins of every edge
ABSTRACT_LEF ?= $(HANDOFF)/$(DESIGN).lef
ABSTRACT_OUT ?= $(BUILD)/check-abstract
ABSTRACT_SELFTEST ?= $(BUILD)/check-abstract-selftest
ABSTRACT_SESSION = DESIGN=$(DESIGN) openroad -no_init -threads 2 -exit scripts/check_abstract.tcl

.PHONY: check-abstract check-abstract-selftest

check-abstract:
	@mkdir -p $(ABSTRACT_OUT)
	@rm -f $(ABSTRACT_OUT)/$(DESIGN).txt
	@ABSTRACT_LEF=$(ABSTRACT_LEF) ABSTRACT_OUT=$(ABSTRACT_OUT) $(ABSTRACT_SESSION) > $(ABSTRACT_OUT)/check.log 2>&1; \
	status=$$?; \
	if [ ! -f $(ABSTRACT_OUT)/$(DESIGN).txt ]; then tail -3 $(ABSTRACT_OUT)/check.log; exit 1; fi; \
	grep -v '^pin ' $(ABSTRACT_OUT)/$(DESIGN).txt; \
	exit $$status

# The abstract as write_abstract_lef -bloat_occupied_layers leaves it, each
# layer closed over the whole outline and the pins with it, must fail on its
# pins and on the wires that reach them, after routing every net.
CLOSE_ABSTRACT = awk ' \
  $$1 == "SIZE" { width = $$2; height = $$4 } \
  $$1 == "OBS" { obstructions = 1 } \
  obstructions && $$1 == "RECT" { next } \
  obstructions && $$1 == "LAYER" { print; printf "     RECT  0 0 %s %s ;\n", width, height; next } \
  obstructions && $$1 == "END" { obstructions = 0 } \
  { print }'

check-abstract-selftest:
	@rm -rf $(ABSTRACT_SELFTEST)
	@mkdir -p $(ABSTRACT_SELFTEST)
	@test -s $(ABSTRACT_LEF) || { echo "$(ABSTRACT_LEF) is missing"; exit 1; }
	@$(CLOSE_ABSTRACT) $(ABSTRACT_LEF) > $(ABSTRACT_SELFTEST)/$(DESIGN)_closed.lef
	@if $(MAKE) --no-print-directory check-abstract ABSTRACT_LEF=$(ABSTRACT_SELFTEST)/$(DESIGN)_closed.lef \
	    ABSTRACT_OUT=$(ABSTRACT_SELFTEST) > $(ABSTRACT_SELFTEST)/make.log 2>&1; then \
	  echo "the closed abstract passed check-abstract"; exit 1; \
	fi
	@grep -E '^(FAIL|PASS) ' $(ABSTRACT_SELFTEST)/$(DESIGN).txt
	@grep -q '^PASS .* nets routed' $(ABSTRACT_SELFTEST)/$(DESIGN).txt \
	  || { echo "the closed abstract was not routed"; exit 1; }
	@grep -q '^FAIL .* pins under an obstruction' $(ABSTRACT_SELFTEST)/$(DESIGN).txt \
	  || { echo "no pin was found under an obstruction"; exit 1; }
	@grep -q "^FAIL .* nets closer to the block's obstructions" $(ABSTRACT_SELFTEST)/$(DESIGN).txt \
	  || { echo "no wire was found at an obstruction"; exit 1; }

# Timing models against the routed block at every port, in two sessions a
# corner. The folders can be pointed at a copy of the views.
VIEWS_DIR ?= $(HANDOFF)
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_OUT ?= $(BUILD)/check-views
VIEWS_SELFTEST ?= $(BUILD)/check-views-selftest
VALUE_FAILURES := '^FAIL (setup|hold|output|output_min|through_max|through_min) '
BLOCK_SESSION = DESIGN=$(DESIGN) VIEWS_DB=$(VIEWS_DB) CHECK_SIDE=block \
                openroad -no_init -threads 2 -exit scripts/check_timing_model.tcl
MODEL_SESSION = DESIGN=$(DESIGN) CHECK_SIDE=model sta -no_init -exit scripts/check_timing_model.tcl

.PHONY: check-views check-views-selftest views

check-views:
	@mkdir -p $(VIEWS_OUT)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  report=$(VIEWS_OUT)/$(DESIGN)_$$corner.txt; \
	  rm -f $$report; \
	  if ! CHECK_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEWS_OUT=$(VIEWS_OUT) \
	      $(BLOCK_SESSION) > $(VIEWS_OUT)/block_$$corner.log 2>&1; then \
	    echo "FAIL $(DESIGN) $$corner: the block session stopped"; tail -3 $(VIEWS_OUT)/block_$$corner.log; \
	    status=1; continue; \
	  fi; \
	  CHECK_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEWS_OUT=$(VIEWS_OUT) \
	    $(MODEL_SESSION) > $(VIEWS_OUT)/model_$$corner.log 2>&1 || status=1; \
	  if [ ! -f $$report ]; then \
	    echo "FAIL $(DESIGN) $$corner: no report"; tail -3 $(VIEWS_OUT)/model_$$corner.log; status=1; continue; \
	  fi; \
	  grep -v -E $(VALUE_FAILURES) $$report; \
	  failures=$$(grep -c -E $(VALUE_FAILURES) $$report); \
	  if [ $$failures -gt 0 ]; then echo "$$failures values beyond the tolerance, listed in $$report"; fi; \
	done; \
	exit $$status

# Three damaged copies of the models must each add their own failures. The
# slow corner has one clock-to-output arc scaled by 1.2 and one earliest
# arc without its sdf_cond, which OpenSTA then drops as a duplicate. The
# typical corner has one pin deleted and one earliest arc scaled by 0.98,
# and the fast corner a misspelt attribute. The block sessions run once and
# serve the clean and the damaged models alike.
SELFTEST_SCALED := rec_valid
SELFTEST_DROPPED := smp_last
SELFTEST_EARLY := sym_valid
SCALE_ARC = awk -v pin='$(SELFTEST_SCALED)' ' \
  index($$0, "pin(\"" pin "\")") { inside = 1 } \
  inside && /cell_rise/ { rise = 1 } \
  inside && rise && /values\(/ { \
    match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
    scaled = ""; \
    for (i = 1; i <= count; i++) scaled = scaled (i > 1 ? "," : "") sprintf("%.5f", value[i] * 1.2); \
    $$0 = substr($$0, 1, RSTART) scaled substr($$0, RSTART + RLENGTH - 1); inside = 0; rise = 0 } \
  { print }'
SCALE_EARLY_ARC = awk -v pin='$(SELFTEST_SCALED)' ' \
  index($$0, "pin(\"" pin "\")") { inside = 1; groups = 0 } \
  inside && /timing\(\)/ { groups++ } \
  inside && groups == 2 && /cell_fall/ { fall = 1 } \
  inside && fall && /values\(/ { \
    match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
    scaled = ""; \
    for (i = 1; i <= count; i++) scaled = scaled (i > 1 ? "," : "") sprintf("%.5f", value[i] * 0.98); \
    $$0 = substr($$0, 1, RSTART) scaled substr($$0, RSTART + RLENGTH - 1); inside = 0; fall = 0 } \
  { print }'
DROP_SDF_COND = awk -v pin='$(SELFTEST_EARLY)' ' \
  index($$0, "pin(\"" pin "\")") { inside = 1 } \
  inside && /sdf_cond/ { inside = 0; next } \
  { print }'
DROP_PIN = awk -v pin='$(SELFTEST_DROPPED)' ' \
  index($$0, "pin(\"" pin "\")") { skip = 1; depth = 0 } \
  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
  { print }'

define views_caught
sort $(VIEWS_SELFTEST)/clean/$(DESIGN)_$(1).txt > $(VIEWS_SELFTEST)/clean_$(1).sorted; \
sort $(VIEWS_SELFTEST)/damaged/$(DESIGN)_$(1).txt > $(VIEWS_SELFTEST)/damaged_$(1).sorted; \
comm -13 $(VIEWS_SELFTEST)/clean_$(1).sorted $(VIEWS_SELFTEST)/damaged_$(1).sorted | grep -F '$(2)' \
  || { echo "$(1): the damaged model added no line with '$(2)'"; false; }
endef

check-views-selftest:
	@rm -rf $(VIEWS_SELFTEST)
	@mkdir -p $(VIEWS_SELFTEST)/views $(VIEWS_SELFTEST)/clean $(VIEWS_SELFTEST)/damaged
	@for corner in $(HANDOFF_CORNERS); do \
	  CHECK_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEWS_OUT=$(VIEWS_SELFTEST)/clean \
	    $(BLOCK_SESSION) > $(VIEWS_SELFTEST)/clean/block_$$corner.log 2>&1 \
	    || { tail -3 $(VIEWS_SELFTEST)/clean/block_$$corner.log; exit 1; }; \
	  cp $(VIEWS_SELFTEST)/clean/$(DESIGN)_$$corner.block.txt $(VIEWS_SELFTEST)/damaged/; \
	done
	@$(SCALE_ARC) $(VIEWS_DIR)/$(DESIGN)_slow_1p08V_125C.lib | $(DROP_SDF_COND) \
	  > $(VIEWS_SELFTEST)/views/$(DESIGN)_slow_1p08V_125C.lib
	@$(DROP_PIN) $(VIEWS_DIR)/$(DESIGN)_typ_1p20V_25C.lib | $(SCALE_EARLY_ARC) \
	  > $(VIEWS_SELFTEST)/views/$(DESIGN)_typ_1p20V_25C.lib
	@sed '0,/capacitance :/s//capacitanse :/' $(VIEWS_DIR)/$(DESIGN)_fast_1p32V_m40C.lib > $(VIEWS_SELFTEST)/views/$(DESIGN)_fast_1p32V_m40C.lib
	@for corner in $(HANDOFF_CORNERS); do \
	  for copy in clean damaged; do \
	    views=$(VIEWS_DIR); [ $$copy = clean ] || views=$(VIEWS_SELFTEST)/views; \
	    CHECK_CORNER=$$corner VIEWS_DIR=$$views VIEWS_OUT=$(VIEWS_SELFTEST)/$$copy \
	      $(MODEL_SESSION) > $(VIEWS_SELFTEST)/$$copy/model_$$corner.log 2>&1; \
	    test -f $(VIEWS_SELFTEST)/$$copy/$(DESIGN)_$$corner.txt \
	      || { echo "$$corner: no report on the $$copy models"; tail -3 $(VIEWS_SELFTEST)/$$copy/model_$$corner.log; exit 1; }; \
	  done; \
	done
	@$(call views_caught,slow_1p08V_125C,FAIL output $(SELFTEST_SCALED) rise against)
	@$(call views_caught,slow_1p08V_125C,FAIL output_min $(SELFTEST_EARLY) rise against)
	@$(call views_caught,typ_1p20V_25C,FAIL port $(SELFTEST_DROPPED): not in the model)
	@$(call views_caught,typ_1p20V_25C,FAIL output_min $(SELFTEST_SCALED) fall against)
	@$(call views_caught,fast_1p32V_m40C,statements that are not read)

# Copies of the views to commit, each headed by a comment in its own syntax.
# The views are not rebuilt here: run make handoff first.
VIEWS ?= views
VIEW_FILES := $(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib) \
              $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc)
VIEW_NOTE = Generated by make handoff from the routed database $(BUILD)/final.odb

views:
	@for file in $(VIEW_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "$(HANDOFF)/$$file is missing"; exit 1; }; \
	done
	@mkdir -p $(VIEWS)/$(DESIGN)
	@for file in $(VIEW_FILES); do \
	  case $$file in \
	    *.lib) note="/* $(VIEW_NOTE) */" ;; \
	    *) note="# $(VIEW_NOTE)" ;; \
	  esac; \
	  { echo "$$note"; cat $(HANDOFF)/$$file; } > $(VIEWS)/$(DESIGN)/$$file.new; \
	  mv $(VIEWS)/$(DESIGN)/$$file.new $(VIEWS)/$(DESIGN)/$$file; \
	  echo "wrote $(VIEWS)/$(DESIGN)/$$file"; \
	done
