# Flat sign-off checks of the routed levels in sta: timing across the partition edges, clock insertion
# and skew, and the Gray write pointers, each with the bad inputs it must fail on. Run from the
# repository root; when the Makefile includes both, include this file after checks/checks.mk.

ifndef checks_run
include checks/checks.mk
endif

FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 1800
FLAT_STA = sta -no_splash -threads $(FLAT_THREADS) -exit
FLAT_LIBRARIES = $(CHECKS_DIR)/flat_libs.vars
FLAT_DEV = $(CHECKS_DIR)/flat_dev
FLAT_CASES = $(CHECKS_DIR)/flat_cases

# views
# FLAT_VIEWS=dev takes the netlists and placement estimates that checks-flat-dev-views writes from
# earlier databases, for trying the checks before the routed views exist. They sign nothing off.
ifeq ($(FLAT_VIEWS),dev)
FLAT_TOP_NETLIST ?= $(FLAT_DEV)/degu_chn.v
FLAT_TOP_SPEF ?= $(FLAT_DEV)/degu_chn.spef
FLAT_PART_NETLIST ?= $(FLAT_DEV)/chn_part.v
FLAT_PART_SPEF ?= $(FLAT_DEV)/chn_part.spef
else
FLAT_TOP_NETLIST ?= build/degu_chn/final.v
FLAT_TOP_SPEF ?= build/degu_chn/final.spef
FLAT_PART_NETLIST ?= build/chn_part/final.v
FLAT_PART_SPEF ?= build/chn_part/final.spef
endif
FLAT_DEV_TOP_DB ?= build/degu_chn/placed.odb
FLAT_DEV_PART_DB ?= build/chn_part/cts.odb

FLAT_VIEW_ENV = FLAT_LIBRARIES=$(FLAT_LIBRARIES) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST)

# $(call flat_env,LEVEL-MODE-CORNER): the session's settings
flat_env = env $(FLAT_VIEW_ENV) FLAT_PART_SPEF=$(FLAT_PART_SPEF) FLAT_LEVEL=$(word 1,$(subst -, ,$(1))) \
  FLAT_MODE=$(word 2,$(subst -, ,$(1))) FLAT_CORNER=$(word 3,$(subst -, ,$(1)))

.PHONY: checks-flat checks-flat-chn_part checks-clocks checks-clocks-chn_part checks-gray checks-gray-chn_part \
  checks-flat-bad checks-flat-dev-views

# The flow's own library lists, printed once; the hand-off reads the typical corner's too.
$(FLAT_LIBRARIES): flow/common.mk flow/degu_chn/config.mk checks/flat.mk
	@mkdir -p $(CHECKS_DIR)
	$(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/degu_chn/config.mk \
	  WORK_HOME=$(CHECKS_DIR)/flat_orfs print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES \
	  print-TOP_MACRO_LIBS print-PARTITION_MACRO_LIBS >$@.new
	mv $@.new $@

# flat timing, every mode at both corners
FLAT_RUNS = func-slow shift-slow func-fast shift-fast
FLAT_PART_TIMING = $(addprefix checks-flat-chn_part-,$(FLAT_RUNS))
FLAT_TOP_TIMING = $(addprefix checks-flat-degu_chn-,$(FLAT_RUNS))
.PHONY: $(FLAT_PART_TIMING) $(FLAT_TOP_TIMING)

checks-flat: $(FLAT_TOP_TIMING)
checks-flat-chn_part: $(FLAT_PART_TIMING)

$(FLAT_PART_TIMING): checks-flat-%: $(FLAT_LIBRARIES)
	$(call checks_run,flat_timing_$(subst -,_,$*),$(FLAT_TIMEOUT),$(call flat_env,$*) $(FLAT_STA) checks/flat_timing.tcl)

# The partition alone is timed first for the hold comparison. Its verdict belongs to the
# partition's own sign-off, so it doesn't stop the flat run.
$(FLAT_TOP_TIMING): checks-flat-degu_chn-%: $(FLAT_LIBRARIES)
	@mkdir -p $(CHECKS_DIR)
	@timeout $(FLAT_TIMEOUT) $(call flat_env,chn_part-$*) $(FLAT_STA) checks/flat_timing.tcl \
	  >$(CHECKS_DIR)/flat_timing_chn_part_$(subst -,_,$*).log 2>&1 || true
	$(call checks_run,flat_timing_degu_chn_$(subst -,_,$*),$(FLAT_TIMEOUT),$(call flat_env,degu_chn-$*) \
	  FLAT_ALONE_LOG=$(CHECKS_DIR)/flat_timing_chn_part_$(subst -,_,$*).log $(FLAT_STA) checks/flat_timing.tcl)

# clock insertion and skew, judged at the slow corner
FLAT_CLOCKS = checks-clocks-degu_chn-slow checks-clocks-degu_chn-fast
FLAT_PART_CLOCKS = checks-clocks-chn_part-slow checks-clocks-chn_part-fast
.PHONY: $(FLAT_CLOCKS) $(FLAT_PART_CLOCKS)

checks-clocks: $(FLAT_CLOCKS)
checks-clocks-chn_part: $(FLAT_PART_CLOCKS)

$(FLAT_CLOCKS) $(FLAT_PART_CLOCKS): checks-clocks-%: $(FLAT_LIBRARIES)
	$(call checks_run,clock_tree_$(subst -,_,$*),$(FLAT_TIMEOUT),$(call flat_env,$(subst -,-func-,$*)) \
	  $(FLAT_STA) checks/clock_tree.tcl)

# Gray write pointers at both corners
FLAT_GRAY = checks-gray-degu_chn-slow checks-gray-degu_chn-fast
FLAT_PART_GRAY = checks-gray-chn_part-slow checks-gray-chn_part-fast
.PHONY: $(FLAT_GRAY) $(FLAT_PART_GRAY)

checks-gray: $(FLAT_GRAY)
checks-gray-chn_part: $(FLAT_PART_GRAY)

$(FLAT_GRAY) $(FLAT_PART_GRAY): checks-gray-%: $(FLAT_LIBRARIES)
	$(call checks_run,gray_spread_$(subst -,_,$*),$(FLAT_TIMEOUT),$(call flat_env,$(subst -,-func-,$*)) \
	  $(FLAT_STA) checks/gray_spread.tcl)

# bad inputs, derived from the views in use
FLAT_EDIT = $(PYTHON) tests/cases/checks_flat_spef_edit.py
FLAT_GRAY_PIN = u_elastic_buf.u_write_ptr_sync.stage1[2]$$_DFF_P_:D
FLAT_SPEF_SET = $(FLAT_PART_SPEF) $(FLAT_PART_SPEF) $(FLAT_PART_SPEF)

# The views are no prerequisites here, so that no flow rule runs from a check.
checks-flat-bad: $(FLAT_LIBRARIES)
	@mkdir -p $(FLAT_CASES)
	$(FLAT_EDIT) $(FLAT_PART_SPEF) $(FLAT_CASES)/part_gap.spef '$(FLAT_GRAY_PIN)' --drop
	$(FLAT_EDIT) $(FLAT_PART_SPEF) $(FLAT_CASES)/part_gray_detour.spef '$(FLAT_GRAY_PIN)' --load 40
	$(FLAT_EDIT) $(FLAT_TOP_SPEF) $(FLAT_CASES)/top_edge_detour.spef 'u_part2:align_count[3]' --load 300
	$(FLAT_EDIT) $(FLAT_TOP_SPEF) $(FLAT_CASES)/top_clock_detour.spef 'u_part3:core_clk' --load 600
	@rm -f $(FLAT_CASES)/absent.spef
	$(call checks_bad,flat_no_spef,$(FLAT_TIMEOUT),$(call flat_env,degu_chn-func-slow) \
	  'FLAT_PART_SPEF=$(FLAT_SPEF_SET) $(FLAT_CASES)/absent.spef' $(FLAT_STA) checks/flat_timing.tcl,'no SPEF for u_part3')
	$(call checks_bad,flat_spef_gap,$(FLAT_TIMEOUT),$(call flat_env,degu_chn-func-slow) \
	  'FLAT_PART_SPEF=$(FLAT_PART_SPEF) $(FLAT_CASES)/part_gap.spef $(FLAT_PART_SPEF) $(FLAT_PART_SPEF)' \
	  $(FLAT_STA) checks/flat_timing.tcl,'loaded drivers without parasitics.*u_part1/')
	$(call checks_bad,flat_edge_detour,$(FLAT_TIMEOUT),$(call flat_env,degu_chn-func-slow) \
	  FLAT_TOP_SPEF=$(FLAT_CASES)/top_edge_detour.spef $(FLAT_STA) checks/flat_timing.tcl,\
	  'setup worst slack' 'partition edge.*setup at core_clk.*u_part2/align_count')
	$(call checks_bad,clock_detour,$(FLAT_TIMEOUT),$(call flat_env,degu_chn-func-slow) \
	  FLAT_TOP_SPEF=$(FLAT_CASES)/top_clock_detour.spef $(FLAT_STA) checks/clock_tree.tcl,'core_clk skew across')
	$(call checks_bad,gray_detour,$(FLAT_TIMEOUT),$(call flat_env,degu_chn-func-slow) \
	  'FLAT_PART_SPEF=$(FLAT_PART_SPEF) $(FLAT_PART_SPEF) $(FLAT_CASES)/part_gray_detour.spef $(FLAT_PART_SPEF)' \
	  $(FLAT_STA) checks/gray_spread.tcl,'u_part2/u_elastic_buf arrival spread')

# netlists and placement estimates of earlier databases, for FLAT_VIEWS=dev
checks-flat-dev-views: $(FLAT_LIBRARIES)
	@mkdir -p $(FLAT_DEV)
	env VIEW_DATABASE=$(FLAT_DEV_PART_DB) VIEW_NETLIST=$(FLAT_DEV)/chn_part.v VIEW_SPEF=$(FLAT_DEV)/chn_part.spef \
	  VIEW_LIBRARIES="$$(sed -n 's/^\(WC_NLDM_LIB_FILES\|TOP_MACRO_LIBS\|PARTITION_MACRO_LIBS\)://p' $(FLAT_LIBRARIES))" \
	  openroad -no_splash -threads $(FLAT_THREADS) -exit tests/cases/checks_flat_views.tcl >$(FLAT_DEV)/chn_part.log 2>&1
	env VIEW_DATABASE=$(FLAT_DEV_TOP_DB) VIEW_NETLIST=$(FLAT_DEV)/degu_chn.v VIEW_SPEF=$(FLAT_DEV)/degu_chn.spef \
	  VIEW_LIBRARIES="$$(sed -n 's/^\(WC_NLDM_LIB_FILES\|TOP_MACRO_LIBS\|PARTITION_MACRO_LIBS\)://p' $(FLAT_LIBRARIES))" \
	  openroad -no_splash -threads $(FLAT_THREADS) -exit tests/cases/checks_flat_views.tcl >$(FLAT_DEV)/degu_chn.log 2>&1
