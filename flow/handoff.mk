# Hand-off of both routed levels into build/handoff/LEVEL/. Run from the repository root; the
# Makefile includes this file after checks/flat.mk, whose settings the clock reports share.

HANDOFF := build/handoff
HANDOFF_LEVELS = chn_part degu_chn
HANDOFF_CORNERS = slow fast typical

# The final stage extracts with the platform's single OpenRCX rule set (model 0, no corner of its
# own), so the one SPEF is the nominal RC corner and serves every timing corner.
HANDOFF_RC = rc_nominal

.PHONY: handoff handoff-views handoff-constraints handoff-clocks handoff-clocks-bad

handoff: flow-chn_part-final flow-chn_part-abstract flow-degu_chn-final flow-degu_chn-abstract
	$(MAKE) --no-print-directory handoff-views handoff-constraints handoff-clocks handoff-pins
	@ls -1 $(HANDOFF)/*

# layout, netlist, parasitics, abstract and timing views
handoff-views:
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp build/$$level/final.v $(HANDOFF)/$$level/$$level.v && \
	  cp build/$$level/final.spef $(HANDOFF)/$$level/$$level.$(HANDOFF_RC).spef && \
	  cp build/$$level/abstract/$$level.lef $(HANDOFF)/$$level/ && \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp build/$$level/abstract/$${level}_$$corner.lib $(HANDOFF)/$$level/ || exit 1; \
	  done || exit 1; \
	done

# Constraints of every mode that sign-off reads, each with the project's files it sources written
# in, so that it stands alone but for the sign-off's port budget procedures.
HANDOFF_MODES = $(PYTHON) -c 'import sys, tomllib; \
  config = tomllib.load(open(sys.argv[1], "rb")); included = config.get("include", []); \
  files = [sys.argv[1]] + ([included] if isinstance(included, str) else included); \
  [print(mode["name"], *mode["sdc"]) for path in files for mode in tomllib.load(open(path, "rb")).get("mode", [])]'
HANDOFF_INLINE = awk 'function emit(file, line, word) { \
  while ((getline line < file) > 0) { \
    if (line ~ /^source constraints\//) { split(line, word, " "); emit(word[2]) } else print line }; \
  close(file) } BEGIN { for (i = 1; i < ARGC; i++) emit(ARGV[i]) }'

# Port budgets and clock latencies that each level's views assume, one corner a session, from the
# routed database (flow/scripts/handoff_constraints.tcl)
HANDOFF_PART_DB ?= build/chn_part/final.odb
HANDOFF_TOP_DB ?= build/degu_chn/final.odb
HANDOFF_PART_SPEF ?= $(FLAT_PART_SPEF)
HANDOFF_TOP_SPEF ?= $(FLAT_TOP_SPEF)
HANDOFF_PART_VIEWS ?= build/chn_part/abstract
HANDOFF_CELLS_slow = WC_NLDM_LIB_FILES
HANDOFF_CELLS_fast = BC_NLDM_LIB_FILES
HANDOFF_CELLS_typical = TC_NLDM_LIB_FILES
# $(call handoff_libs,LEVEL,CORNER): cells, macros and, for the top, the partition's view
handoff_libs = $$(sed -n 's/^\($(HANDOFF_CELLS_$(2))\|$(if $(filter chn_part,$(1)),PARTITION,TOP)_MACRO_LIBS\): //p' \
  $(FLAT_LIBRARIES)) $(if $(filter degu_chn,$(1)),$(HANDOFF_PART_VIEWS)/chn_part_$(2).lib)
HANDOFF_DB_chn_part = $(HANDOFF_PART_DB)
HANDOFF_DB_degu_chn = $(HANDOFF_TOP_DB)
HANDOFF_SPEF_chn_part = $(HANDOFF_PART_SPEF)
HANDOFF_SPEF_degu_chn = $(HANDOFF_TOP_SPEF)

HANDOFF_CONSTRAINTS = $(addprefix handoff-constraints-,$(HANDOFF_LEVELS))
.PHONY: $(HANDOFF_CONSTRAINTS)

handoff-constraints: $(HANDOFF_CONSTRAINTS)

$(HANDOFF_CONSTRAINTS): handoff-constraints-%: $(FLAT_LIBRARIES)
	@mkdir -p $(HANDOFF)/$*
	@$(HANDOFF_MODES) signoff/$*.toml | while read mode files; do \
	  { echo "# $* $$mode mode as sign-off reads it: $$files, with the project files it sources written in"; \
	    $(HANDOFF_INLINE) $$files; } >$(HANDOFF)/$*/$*.$$mode.sdc || exit 1; \
	done
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  HANDOFF_LIBS="$(call handoff_libs,$*,$(corner))" HANDOFF_DB=$(HANDOFF_DB_$*) HANDOFF_SPEF=$(HANDOFF_SPEF_$*) \
	  HANDOFF_SDC=constraints/$*/func.sdc HANDOFF_CORNER=$(corner) HANDOFF_OUT=$(HANDOFF)/$*/$*_$(corner).budgets.sdc \
	  openroad -no_splash -exit -threads $(FLAT_THREADS) flow/scripts/handoff_constraints.tcl \
	    >$(CHECKS_DIR)/handoff_constraints_$*_$(corner).log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/handoff_constraints_$*_$(corner).log; exit 1; };)
	@ls -1 $(HANDOFF)/$*/*.sdc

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
