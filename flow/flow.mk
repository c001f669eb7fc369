# OpenROAD-flow-scripts runs of the partition chn_part and the top degu_chn, into build/
#
# Each stage keeps its result under build/LEVEL/ and reruns only when the content hash of its
# inputs changes: the sources, constraints and hook scripts it reads, the flow settings of that
# stage (as the flow itself prints them) and the previous stage's result. Elaboration runs on any
# source change and takes seconds, and synthesis then reruns only if the elaborated design differs.
# Run from the repository root, one flow at a time.

FLOW_CORES = 8
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Spare cells go by this prefix of their instance names, in the flow and in every check that
# leaves them out.
export SPARE_PREFIX = spare_

DEGU_RTL ?= rtl/degu_pkg.sv $(filter-out rtl/degu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The flow's make gets -j1, since it names the steps of a stage as goals of one make, which would
# start them side by side under a parallel make's jobserver.
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_CORES) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)' 'DEGU_RTL=$(DEGU_RTL)'
FLOW_SUM = flow/scripts/content_sum.sh
FLOW_ECO_CORNERS = slow fast typical
FLOW_TIMES = build/flow_times.log

# $(call flow_sum,SUM_FILE,ORFS_COMMAND,VARIABLES,FILES)
# The variables go to a file of each process's own and replace SUM_FILE.vars by rename, since the
# steps of make signoff walk the same stages side by side: two shells writing one file through '>'
# interleaved their lines, the sum changed, and three steps rebuilt stages at once.
define flow_sum
	@mkdir -p $(dir $(1))
	@$(2) -s $(addprefix print-,$(3)) >$(1).vars.$$$$ && mv -f $(1).vars.$$$$ $(1).vars
	@$(FLOW_SUM) $(1) $(1).vars $(4)
endef

# $(call flow_timed,LABEL,COMMANDS)
define flow_timed
	@mkdir -p build
	@start=$$(date +%s); $(2); status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(FLOW_TIMES); exit $$status
endef

FLOW_SYNTH_VARS = DESIGN_NAME VERILOG_FILES CORNER LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS \
  ASAP7_USE_VT SYNTH_ARGS SYNTH_HIERARCHICAL SYNTH_HDL_FRONTEND SYNTH_REPEATABLE_BUILD ABC_AREA \
  ADDER_MAP_FILE ABC_CLOCK_PERIOD_IN_PS SYNTH_MINIMUM_KEEP_SIZE
FLOW_FLOORPLAN_VARS = DIE_AREA CORE_AREA ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES CORNERS \
  MAX_ROUTING_LAYER MACRO_PLACEMENT_TCL MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
  IO_CONSTRAINTS PDN_TCL POST_FLOORPLAN_TCL TAPCELL_TCL SDC_FILE FLOW_SDC PLACE_SITE DONT_USE_CELLS \
  LANE_STRIP CHANNEL EDGE_MARGIN PART_WIDTH PART_HEIGHT PIN_TABLE
FLOW_PLACE_VARS = PLACE_DENSITY PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL POST_DETAIL_PLACE_TCL \
  SCAN_CHAINS SCAN_BUFFER GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT \
  CELL_PAD_IN_SITES_DETAIL_PLACEMENT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN DONT_USE_CELLS \
  SPARE_PREFIX SPARE_AREA
FLOW_CTS_VARS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING CLOCK_TRIM \
  HOLD_DELAY_CELLS \
  CTS_BUF_LIST CTS_ARGS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE SETUP_SLACK_MARGIN \
  HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN CELL_PAD_IN_SITES_DETAIL_PLACEMENT DONT_USE_CELLS FLOW_SDC
FLOW_GRT_VARS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT FASTROUTE_TCL \
  PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR \
  SKIP_ANTENNA_REPAIR MAX_REPAIR_ANTENNAS_ITER_GRT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN DONT_USE_CELLS
FLOW_ROUTE_VARS = DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT \
  PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL FILL_CELLS
FLOW_ECO_VARS = LIB_FILES CORNERS SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES RCX_RULES CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
  HOLD_ROUTED_MARGIN HOLD_DELAY_CELLS ECO_HOLD_WIRES \
  DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS
FLOW_GRT_HOOKS_degu_chn = flow/scripts/clock_reach.tcl
FLOW_FINAL_VARS = FILL_CONFIG RCX_RULES PWR_NETS_VOLTAGES GND_NETS_VOLTAGES PRE_FINAL_REPORT_TCL \
  POST_FINAL_REPORT_TCL GDS_FILES ADDITIONAL_GDS GDS_ALLOW_EMPTY
FLOW_PINS = flow/scripts/place_pins.tcl flow/scripts/pin_table.tcl
FLOW_HOOKS = flow/scripts/scan_swap.tcl flow/scripts/global_place_post.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/spare_cells.tcl flow/scripts/detail_place_post.tcl

.PHONY: FORCE
FORCE:

# ECO on a routed level, by flow/scripts/eco.tcl with the level's flow/LEVEL/eco.tcl, into
# build/LEVEL/eco/ and the flow's 5_4_eco.odb. A level without the script, or with comments alone
# in it, passes its routed database through unchanged and routes nothing. A trial names another
# script in FLOW_ECO_<level>, for example FLOW_ECO_chn_part=tests/cases/eco_hold_trial.tcl. The
# stage times hold at the typical corner too, as sign-off does.
flow_eco_script = $(or $(FLOW_ECO_$(1)),flow/$(1)/eco.tcl)
flow_eco_commands = $(shell grep -sv '^[[:space:]]*\(\#.*\)\?$$' $(call flow_eco_script,$(1)))

# $(call flow_eco,LEVEL,ORFS_COMMAND,RESULTS)
define flow_eco
	cp build/$(1)/route.odb $(3)/5_route.odb
	$(call flow_timed,$(1) extract,$(2) run RUN_SCRIPT=flow/scripts/extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
	  ECO_DIR=build/$(1)/eco)
	$(call flow_timed,$(1) eco,$(2) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SCRIPT=$(call flow_eco_script,$(1)) ECO_DIR=build/$(1)/eco 'CORNERS=$(FLOW_ECO_CORNERS)')
	cp $(3)/5_4_eco.odb build/$(1)/eco.odb
endef

define flow_eco_none
	cp build/$(1)/route.odb build/$(1)/eco.odb
	echo "ECO $(1): no commands in $(call flow_eco_script,$(1)), eco.odb is route.odb" | tee build/$(1)/eco/eco_nets.txt
endef

# Back end of a level: clock tree, then global routing, which is where a run is judged (overflow
# and slack there decide whether detailed routing is worth its time), detailed routing, fill, the
# ECO, the final report and GDS. The final stage reads the ECO's database as the flow's
# 5_route.odb. The final netlist, parasitics and constraints are kept beside the database.
# $(call flow_back_end,LEVEL,ORFS_COMMAND,RESULTS,SDC_FILES,FINAL_INPUTS)
define flow_back_end
.PHONY: flow-$(1)-cts flow-$(1)-grt flow-$(1)-route flow-$(1)-eco flow-$(1)-final
flow-$(1)-cts: build/$(1)/cts.odb
flow-$(1)-grt: build/$(1)/grt.odb
flow-$(1)-route: build/$(1)/route.odb
flow-$(1)-eco: build/$(1)/eco.odb
flow-$(1)-final: build/$(1)/final.odb

build/$(1)/cts.sum: build/$(1)/placed.odb FORCE
	$$(call flow_sum,$$@,$(2),$$(FLOW_CTS_VARS),build/$(1)/placed.odb $(4) \
	  flow/scripts/cts_pre.tcl flow/scripts/post_cts.tcl flow/scripts/clock_trim.tcl \
	  flow/scripts/scan_reorder.tcl)

build/$(1)/cts.odb: build/$(1)/cts.sum
	$$(call flow_timed,$(1) cts,$(2) clean_cts >/dev/null && $(2) do-cts)
	cp $(3)/4_cts.odb $$@

build/$(1)/grt.sum: build/$(1)/cts.odb FORCE
	$$(call flow_sum,$$@,$(2),$$(FLOW_GRT_VARS),build/$(1)/cts.odb $$(FLOW_GRT_HOOKS_$(1)))

build/$(1)/grt.odb: build/$(1)/grt.sum
	$$(call flow_timed,$(1) grt,$(2) clean_route >/dev/null && $(2) do-grt)
	cp $(3)/5_1_grt.odb $$@

build/$(1)/route.sum: build/$(1)/grt.odb FORCE
	$$(call flow_sum,$$@,$(2),$$(FLOW_ROUTE_VARS),build/$(1)/grt.odb)

build/$(1)/route.odb: build/$(1)/route.sum
	$$(call flow_timed,$(1) route,$(2) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(3)/5_route.odb $$@

build/$(1)/eco.sum: build/$(1)/route.odb FORCE
	$$(call flow_sum,$$@,$(2) 'CORNERS=$$(FLOW_ECO_CORNERS)',$$(FLOW_ECO_VARS),build/$(1)/route.odb \
	  $$(call flow_eco_script,$(1)) flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/hold_repair.tcl)

build/$(1)/eco.odb: build/$(1)/eco.sum
	rm -rf build/$(1)/eco && mkdir -p build/$(1)/eco
	$$(if $$(call flow_eco_commands,$(1)),$$(call flow_eco,$(1),$(2),$(3)),$$(call flow_eco_none,$(1)))

build/$(1)/final.sum: build/$(1)/eco.odb FORCE
	$$(call flow_sum,$$@,$(2),$$(FLOW_FINAL_VARS),build/$(1)/eco.odb $(5))

build/$(1)/final.odb: build/$(1)/final.sum
	cp build/$(1)/eco.odb $(3)/5_route.odb
	$$(call flow_timed,$(1) final,$(2) clean_finish >/dev/null && $(2) do-finish && $(2) do-gds)
	cp $(3)/6_final.gds build/$(1)/final.gds
	cp $(3)/6_final.v build/$(1)/final.v
	cp $(3)/6_final.spef build/$(1)/final.spef
	cp $(3)/6_final.sdc build/$(1)/final.sdc
	cp $(3)/6_final.odb $$@

build/$(1)/final.gds build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.sdc: build/$(1)/final.odb
endef

# $(call flow_abstract,LEVEL,DATABASE,SPEF[,DIR,LABEL,THREADS]): one timing view per corner, each in
# a session of its own, and the abstract LEF, from the libraries that DIR/abstract.sum.vars lists.
# DIR is build/LEVEL unless given.
define flow_abstract
	@mkdir -p $(or $(4),build/$(1))/abstract
	$(call flow_timed,$(or $(5),$(1)) abstract,\
	  for corner in slow fast typical; do \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DB=$(2) ABSTRACT_SPEF=$(3) ABSTRACT_DIR=$(or $(4),build/$(1))/abstract \
	    ABSTRACT_SDC=constraints/$(1)/func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    ABSTRACT_LIBS="$$(sed -n "s/^$$(echo $$corner | tr a-z A-Z)_LIB_FILES: //p" $(or $(4),build/$(1))/abstract.sum.vars)" \
	    openroad -no_splash -exit -threads $(or $(6),$(FLOW_CORES)) flow/scripts/abstract.tcl \
	      >$(or $(4),build/$(1))/abstract/$$corner.log 2>&1 || exit 1; \
	  done)
endef

# chn_part
FLOW_PART = build/chn_part
FLOW_PART_RESULTS = $(FLOW_PART)/results/asap7/chn_part/base
FLOW_PART_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=flow/chn_part/config.mk WORK_HOME=$(FLOW_PART)
FLOW_PART_SDC = $(wildcard constraints/chn_part/*.sdc) flow/chn_part/flow.sdc

.PHONY: flow-chn_part-synth flow-chn_part-floorplan flow-chn_part-global_place flow-chn_part-place \
  flow-chn_part-abstract
flow-chn_part-synth: $(FLOW_PART)/synth.odb
flow-chn_part-floorplan: $(FLOW_PART)/floorplan.odb
flow-chn_part-global_place: $(FLOW_PART)/global_place.odb
flow-chn_part-place: $(FLOW_PART)/placed.odb
flow-chn_part-abstract: $(FLOW_PART)/abstract/chn_part.lef

$(FLOW_PART)/sources.sum: FORCE
	$(call flow_sum,$@,$(FLOW_PART_ORFS),$(FLOW_SYNTH_VARS),$(DEGU_RTL))

$(FLOW_PART)/elaborated.rtlil: $(FLOW_PART)/sources.sum
	$(call flow_timed,chn_part elaborate,$(FLOW_PART_ORFS) do-yosys-canonicalize)
	cp $(FLOW_PART_RESULTS)/1_1_yosys_canonicalize.rtlil $@

$(FLOW_PART)/netlist.sum: $(FLOW_PART)/elaborated.rtlil FORCE
	$(call flow_sum,$@,$(FLOW_PART_ORFS),$(FLOW_SYNTH_VARS),$(FLOW_PART)/elaborated.rtlil)

$(FLOW_PART)/synth.v: $(FLOW_PART)/netlist.sum
	$(call flow_timed,chn_part synth,$(FLOW_PART_ORFS) do-yosys)
	cp $(FLOW_PART_RESULTS)/1_2_yosys.v $@

$(FLOW_PART)/synth.sum: $(FLOW_PART)/synth.v FORCE
	$(call flow_sum,$@,$(FLOW_PART_ORFS),SDC_FILE,$(FLOW_PART)/synth.v $(FLOW_PART_SDC))

$(FLOW_PART)/synth.odb: $(FLOW_PART)/synth.sum
	cp flow/chn_part/flow.sdc $(FLOW_PART_RESULTS)/1_2_yosys.sdc
	$(call flow_timed,chn_part netlist database,$(FLOW_PART_ORFS) do-1_synth)
	cp $(FLOW_PART_RESULTS)/1_synth.odb $@

$(FLOW_PART)/floorplan.sum: $(FLOW_PART)/synth.odb FORCE
	$(call flow_sum,$@,$(FLOW_PART_ORFS),$(FLOW_FLOORPLAN_VARS),$(FLOW_PART)/synth.odb $(FLOW_PART_SDC) \
	  flow/scripts/chn_part_macros.tcl $(FLOW_PINS) flow/chn_part/pins.tsv \
	  flow/scripts/chn_part_pdn.tcl flow/scripts/scan_swap.tcl)

$(FLOW_PART)/floorplan.odb: $(FLOW_PART)/floorplan.sum
	$(call flow_timed,chn_part floorplan,$(FLOW_PART_ORFS) clean_floorplan >/dev/null && $(FLOW_PART_ORFS) do-floorplan)
	cp $(FLOW_PART_RESULTS)/2_floorplan.odb $@

$(FLOW_PART)/place.sum: $(FLOW_PART)/floorplan.odb FORCE
	$(call flow_sum,$@,$(FLOW_PART_ORFS),$(FLOW_PLACE_VARS),$(FLOW_PART)/floorplan.odb \
	  flow/scripts/chn_part_channels.tcl $(FLOW_HOOKS))

# Placement is kept once after global placement, with the scan chains stitched, which is as far as
# CI takes the partition for the top's views. Detail placement continues from that copy.
$(FLOW_PART)/global_place.odb: $(FLOW_PART)/place.sum
	$(call flow_timed,chn_part global place,$(FLOW_PART_ORFS) clean_place >/dev/null && \
	  $(FLOW_PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(FLOW_PART_RESULTS)/3_3_place_gp.odb $@

$(FLOW_PART)/placed.odb: $(FLOW_PART)/global_place.odb
	cp $< $(FLOW_PART_RESULTS)/3_3_place_gp.odb
	$(call flow_timed,chn_part detail place,$(FLOW_PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place \
	  do-3_place.sdc)
	cp $(FLOW_PART_RESULTS)/3_place.odb $@

$(eval $(call flow_back_end,chn_part,$(FLOW_PART_ORFS),$(FLOW_PART_RESULTS),$(FLOW_PART_SDC)))

# worst setup paths of the placed partition at the slow corner
.PHONY: flow-chn_part-paths
flow-chn_part-paths: $(FLOW_PART)/placed.odb
	PATHS_LIBS="$$(sed -n 's/^SLOW_LIB_FILES: //p' $(FLOW_PART)/floorplan.sum.vars)" PATHS_DB=$< \
	  PATHS_SDC=constraints/chn_part/func.sdc PATHS_COUNT=20 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_splash -exit -threads $(FLOW_CORES) flow/scripts/report_paths.tcl >$(FLOW_PART)/paths.log 2>&1
	@sed -n '/^tns/,$$p' $(FLOW_PART)/paths.log

# The top reads the partition through an abstract LEF and one timing view per corner, each
# corner written in a session of its own. The views come from the routed partition with its
# extracted parasitics and built clock tree, so that the top's tree balances against the real
# insertion delay. FLOW_PART_VIEWS = placed, or global_place as in CI, writes them from the placed
# partition with estimated parasitics and ideal clocks instead, which is enough to synthesize and
# place the top.
FLOW_PART_VIEWS ?= final
FLOW_PART_VIEW_DB = $(FLOW_PART)/$(FLOW_PART_VIEWS).odb
FLOW_PART_VIEW_SPEF = $(if $(filter final,$(FLOW_PART_VIEWS)),$(FLOW_PART)/final.spef)

$(FLOW_PART)/abstract.sum: $(FLOW_PART_VIEW_DB) FORCE
	$(call flow_sum,$@,$(FLOW_PART_ORFS),SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES,$(FLOW_PART_VIEW_DB) \
	  $(FLOW_PART_VIEW_SPEF) $(FLOW_PART_SDC) flow/scripts/abstract.tcl)

$(FLOW_PART)/abstract/chn_part.lef: $(FLOW_PART)/abstract.sum
	$(call flow_abstract,chn_part,$(FLOW_PART_VIEW_DB),$(FLOW_PART_VIEW_SPEF))

# degu_chn
FLOW_TOP = build/degu_chn
FLOW_TOP_RESULTS = $(FLOW_TOP)/results/asap7/degu_chn/base
FLOW_TOP_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=flow/degu_chn/config.mk WORK_HOME=$(FLOW_TOP)
FLOW_TOP_SDC = $(wildcard constraints/degu_chn/*.sdc) flow/degu_chn/flow.sdc
FLOW_ABSTRACT = $(FLOW_PART)/abstract/chn_part.lef $(FLOW_PART)/abstract/chn_part_slow.lib \
  $(FLOW_PART)/abstract/chn_part_fast.lib $(FLOW_PART)/abstract/chn_part_typical.lib

.PHONY: flow-degu_chn-synth flow-degu_chn-floorplan flow-degu_chn-place
flow-degu_chn-synth: $(FLOW_TOP)/synth.odb
flow-degu_chn-floorplan: $(FLOW_TOP)/floorplan.odb
flow-degu_chn-place: $(FLOW_TOP)/placed.odb

$(FLOW_TOP)/sources.sum: $(FLOW_PART)/abstract/chn_part.lef FORCE
	$(call flow_sum,$@,$(FLOW_TOP_ORFS),$(FLOW_SYNTH_VARS),$(DEGU_RTL) $(FLOW_PART)/abstract/chn_part_slow.lib)

$(FLOW_TOP)/elaborated.rtlil: $(FLOW_TOP)/sources.sum
	$(call flow_timed,degu_chn elaborate,$(FLOW_TOP_ORFS) do-yosys-canonicalize)
	cp $(FLOW_TOP_RESULTS)/1_1_yosys_canonicalize.rtlil $@

$(FLOW_TOP)/netlist.sum: $(FLOW_TOP)/elaborated.rtlil FORCE
	$(call flow_sum,$@,$(FLOW_TOP_ORFS),$(FLOW_SYNTH_VARS),$(FLOW_TOP)/elaborated.rtlil \
	  $(FLOW_PART)/abstract/chn_part_slow.lib)

$(FLOW_TOP)/synth.v: $(FLOW_TOP)/netlist.sum
	$(call flow_timed,degu_chn synth,$(FLOW_TOP_ORFS) do-yosys)
	cp $(FLOW_TOP_RESULTS)/1_2_yosys.v $@

$(FLOW_TOP)/synth.sum: $(FLOW_TOP)/synth.v FORCE
	$(call flow_sum,$@,$(FLOW_TOP_ORFS),SDC_FILE,$(FLOW_TOP)/synth.v $(FLOW_TOP_SDC) $(FLOW_ABSTRACT))

$(FLOW_TOP)/synth.odb: $(FLOW_TOP)/synth.sum
	cp flow/degu_chn/flow.sdc $(FLOW_TOP_RESULTS)/1_2_yosys.sdc
	$(call flow_timed,degu_chn netlist database,$(FLOW_TOP_ORFS) do-1_synth)
	cp $(FLOW_TOP_RESULTS)/1_synth.odb $@

$(FLOW_TOP)/floorplan.sum: $(FLOW_TOP)/synth.odb FORCE
	$(call flow_sum,$@,$(FLOW_TOP_ORFS),$(FLOW_FLOORPLAN_VARS),$(FLOW_TOP)/synth.odb $(FLOW_TOP_SDC) \
	  $(FLOW_ABSTRACT) flow/scripts/degu_chn_macros.tcl $(FLOW_PINS) flow/degu_chn/pins.tsv \
	  flow/scripts/degu_chn_pdn.tcl flow/scripts/scan_swap.tcl)

$(FLOW_TOP)/floorplan.odb: $(FLOW_TOP)/floorplan.sum
	$(call flow_timed,degu_chn floorplan,$(FLOW_TOP_ORFS) clean_floorplan >/dev/null && $(FLOW_TOP_ORFS) do-floorplan)
	cp $(FLOW_TOP_RESULTS)/2_floorplan.odb $@

# The top's placement and tree read the partition's timing views, so their content counts there.
$(FLOW_TOP)/place.sum: $(FLOW_TOP)/floorplan.odb FORCE
	$(call flow_sum,$@,$(FLOW_TOP_ORFS),$(FLOW_PLACE_VARS),$(FLOW_TOP)/floorplan.odb \
	  flow/scripts/degu_chn_channels.tcl $(FLOW_HOOKS) $(FLOW_ABSTRACT))

$(FLOW_TOP)/placed.odb: $(FLOW_TOP)/place.sum
	$(call flow_timed,degu_chn place,$(FLOW_TOP_ORFS) clean_place >/dev/null && $(FLOW_TOP_ORFS) do-place)
	cp $(FLOW_TOP_RESULTS)/3_place.odb $@

$(eval $(call flow_back_end,degu_chn,$(FLOW_TOP_ORFS),$(FLOW_TOP_RESULTS),$(FLOW_TOP_SDC) $(FLOW_ABSTRACT),$(FLOW_PART)/final.gds))

# top views for integration, from the routed top
.PHONY: flow-degu_chn-abstract
flow-degu_chn-abstract: $(FLOW_TOP)/abstract/degu_chn.lef

$(FLOW_TOP)/abstract.sum: $(FLOW_TOP)/final.odb FORCE
	$(call flow_sum,$@,$(FLOW_TOP_ORFS),SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES,$(FLOW_TOP)/final.odb \
	  $(FLOW_TOP)/final.spef $(FLOW_TOP_SDC) flow/scripts/abstract.tcl)

$(FLOW_TOP)/abstract/degu_chn.lef: $(FLOW_TOP)/abstract.sum
	$(call flow_abstract,degu_chn,$(FLOW_TOP)/final.odb,$(FLOW_TOP)/final.spef)

# checks of the placed levels, and of each bad input, which must fail
FLOW_CHECK = openroad -no_splash -exit scripts/check_floorplan.tcl
# $(call flow_check_env,LEVEL)
flow_check_env = CHECK_LEVEL=$(1) CHECK_DB=build/$(1)/placed.odb \
  CHECK_SETTINGS="build/$(1)/floorplan.sum.vars build/$(1)/place.sum.vars" CHECK_PINS=flow/$(1)/pins.tsv \
  CHECK_LIBS="$$(sed -n 's/^SLOW_LIB_FILES: //p' build/$(1)/floorplan.sum.vars)" \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
FLOW_CASES = $(sort $(wildcard tests/cases/flow_*))

.PHONY: flow-check-chn_part flow-check-degu_chn flow-check-cases
flow-check-chn_part: $(FLOW_PART)/placed.odb
	@$(call flow_check_env,chn_part) CHECK_SDC="constraints/chn_part/func.sdc constraints/chn_part/shift.sdc" \
	  $(FLOW_CHECK) >$(FLOW_PART)/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|  |check_floorplan)' $(FLOW_PART)/check.log; exit $$status

flow-check-degu_chn: $(FLOW_TOP)/placed.odb
	@$(call flow_check_env,degu_chn) CHECK_SDC="constraints/degu_chn/func.sdc constraints/degu_chn/shift.sdc" \
	  $(FLOW_CHECK) >$(FLOW_TOP)/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|  |check_floorplan)' $(FLOW_TOP)/check.log; exit $$status

# The ECO stage's bad input on the routed partition: a resize, and a patch drawn over a shape of
# a net that the ECO leaves alone. The stage's check must name that net and fail.
.PHONY: flow-eco-case
flow-eco-case: $(FLOW_PART)/route.odb
	@rm -rf $(FLOW_PART)/eco_case && mkdir -p $(FLOW_PART)/eco_case
	cp $(FLOW_PART)/route.odb $(FLOW_PART_RESULTS)/5_route.odb
	@if $(FLOW_PART_ORFS) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_case \
	    ECO_SCRIPT=tests/cases/eco_stray_patch.tcl ECO_DIR=$(FLOW_PART)/eco_case ECO_HOLD_WIRES=1 >$(FLOW_PART)/eco_case/eco.log 2>&1; then \
	  echo "case eco_stray_patch: the ECO passed (see $(FLOW_PART)/eco_case/eco.log)"; exit 1; \
	elif grep -q "nets outside the changed set changed their routing" $(FLOW_PART)/eco_case/eco.log \
	    && grep -q " outside .* CHANGED$$" $(FLOW_PART)/eco_case/eco_nets.txt; then \
	  echo "case eco_stray_patch: fails as it must"; grep " CHANGED$$" $(FLOW_PART)/eco_case/eco_nets.txt; \
	else \
	  echo "case eco_stray_patch: failed without the check's verdict (see $(FLOW_PART)/eco_case/eco.log)"; exit 1; \
	fi

# Each case is a bad input on the placed partition that names the check it must fail
# (tests/cases/flow_CHECK.tcl, sourced once the design is loaded, or flow_CHECK.sdc). The cases are
# targets of their own, so that make -j runs them side by side; each writes its verdict, and
# flow-check-cases counts them.
FLOW_CASE_CHECKS = $(patsubst tests/cases/flow_%,%,$(basename $(FLOW_CASES)))
FLOW_CASE_TARGETS = $(addprefix flow-case-,$(FLOW_CASE_CHECKS))

.PHONY: $(FLOW_CASE_TARGETS)
$(FLOW_CASE_TARGETS): flow-case-%: $(FLOW_PART)/placed.odb
	@mkdir -p $(FLOW_PART)/cases
	@case=$(filter tests/cases/flow_$*.%,$(FLOW_CASES)); log=$(FLOW_PART)/cases/$*.log; \
	rm -f $(FLOW_PART)/cases/$*.verdict; \
	if [ "$${case##*.}" = sdc ]; then \
	  $(call flow_check_env,chn_part) CHECK_SDC=$$case $(FLOW_CHECK) >$$log 2>&1; \
	else \
	  $(call flow_check_env,chn_part) CHECK_SDC=constraints/chn_part/func.sdc CHECK_CASE=$$case \
	    $(FLOW_CHECK) >$$log 2>&1; \
	fi; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL $*" $$log; then \
	  echo "case $*: fails as it must" | tee $(FLOW_PART)/cases/$*.verdict; \
	else \
	  echo "case $*: exit $$status without FAIL $* (see $$log)" | tee $(FLOW_PART)/cases/$*.verdict; \
	fi

flow-check-cases: $(FLOW_CASE_TARGETS)
	@passed=$$(cat $(addprefix $(FLOW_PART)/cases/,$(addsuffix .verdict,$(FLOW_CASE_CHECKS))) | grep -c "fails as it must$$"); \
	failed=$$(( $(words $(FLOW_CASE_CHECKS)) - passed )); \
	echo "flow cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
