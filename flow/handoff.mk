# Hand-off of both routed levels into build/handoff/LEVEL/. Run from the repository root; the
# Makefile includes this file after checks/flat.mk, whose settings the clock reports share.

HANDOFF := build/handoff
HANDOFF_LEVELS = chn_part degu_chn

.PHONY: handoff handoff-clocks handoff-clocks-bad

# GDS, abstract LEF and Liberty per corner, netlist, parasitics and constraints
HANDOFF_LEVEL_FILES = final.gds final.v final.spef final.sdc
handoff: flow-chn_part-final flow-chn_part-abstract flow-degu_chn-final flow-degu_chn-abstract
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  for file in $(HANDOFF_LEVEL_FILES); do cp build/$$level/$$file $(HANDOFF)/$$level/$$level.$${file#final.}; done; \
	  cp build/$$level/abstract/$$level.lef build/$$level/abstract/$${level}_*.lib $(HANDOFF)/$$level/; \
	  cp constraints/$$level/*.sdc $(HANDOFF)/$$level/; \
	done
	$(MAKE) --no-print-directory handoff-clocks handoff-pins
	@ls -1 $(HANDOFF)/*

# clock tree reports at both timing corners, one corner a session, from the flat routed views
# that checks/flat.mk names (FLAT_VIEWS=dev takes its placement estimates instead)
HANDOFF_CLOCKS = $(addprefix handoff-clocks-,$(HANDOFF_LEVELS))
.PHONY: $(HANDOFF_CLOCKS)

handoff-clocks: $(HANDOFF_CLOCKS)

$(HANDOFF_CLOCKS): handoff-clocks-%: $(FLAT_LIBRARIES)
	@mkdir -p $(HANDOFF)/$*
	@rm -f $(HANDOFF)/$*/$*.clocks.txt
	$(call checks_run,clock_report_$*_slow,$(FLAT_TIMEOUT),$(call flat_env,$*-func-slow) \
	  CLOCK_REPORT_OUT=$(CHECKS_DIR)/clock_report_$*_slow.txt CLOCK_REPORT_VIEWS=$(FLAT_VIEWS) \
	  $(FLAT_STA) flow/scripts/clock_report.tcl)
	$(call checks_run,clock_report_$*_fast,$(FLAT_TIMEOUT),$(call flat_env,$*-func-fast) \
	  CLOCK_REPORT_OUT=$(CHECKS_DIR)/clock_report_$*_fast.txt CLOCK_REPORT_VIEWS=$(FLAT_VIEWS) \
	  $(FLAT_STA) flow/scripts/clock_report.tcl)
	@{ echo "# $* clock trees, written by flow/scripts/clock_report.tcl (make handoff-clocks)"; echo; \
	  cat $(CHECKS_DIR)/clock_report_$*_slow.txt; echo; cat $(CHECKS_DIR)/clock_report_$*_fast.txt; } \
	  >$(HANDOFF)/$*/$*.clocks.txt

# A stopped lane clock leaves its sinks without an arrival, so the report cannot be written and this
# target fails.
handoff-clocks-bad: $(FLAT_LIBRARIES)
	$(call checks_run,clock_report_stopped,$(FLAT_TIMEOUT),$(call flat_env,chn_part-func-slow) \
	  CLOCK_REPORT_OUT=$(CHECKS_DIR)/clock_report_stopped.txt CLOCK_REPORT_CASE=tests/cases/handoff_clock_stopped.tcl \
	  $(FLAT_STA) flow/scripts/clock_report.tcl)

# placed pin coordinates of each routed level
HANDOFF_PINS = $(HANDOFF)/chn_part/chn_part.pins.txt $(HANDOFF)/degu_chn/degu_chn.pins.txt
.PHONY: handoff-pins handoff-pins-chn_part handoff-pins-degu_chn
handoff-pins: $(HANDOFF_PINS)
handoff-pins-chn_part: $(HANDOFF)/chn_part/chn_part.pins.txt
handoff-pins-degu_chn: $(HANDOFF)/degu_chn/degu_chn.pins.txt
$(HANDOFF)/chn_part/chn_part.pins.txt: build/chn_part/final.odb
$(HANDOFF)/degu_chn/degu_chn.pins.txt: build/degu_chn/final.odb
$(HANDOFF_PINS): flow/scripts/report_pins.tcl
	@mkdir -p $(@D)
	PINS_DB=$(filter %.odb,$^) PINS_OUT=$@ openroad -no_splash -exit flow/scripts/report_pins.tcl >$@.log 2>&1 \
	  || { cat $@.log; rm -f $@; exit 1; }
