# Release 1.1 layout: the register port ECO on release 1.0's routed top, into build/eco/degu_chn/
# and build/handoff/degu_chn_eco/

ECO_CORES = 4
ECO_TOP = $(ECO_BUILD)/degu_chn
ECO_TOP_RESULTS = $(ECO_TOP)/results/asap7/degu_chn/base
ECO_HANDOFF = $(HANDOFF)/degu_chn_eco

# The patched top is synthesized as 1.0's top is, from the copies that eco-sources makes, so that
# its register names match 1.0's netlist.
ECO_RTL = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(filter-out rtl/chn_part.sv,$(DEGU_RTL)))
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(ECO_CORES) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)' 'DEGU_RTL=$(ECO_RTL)' DESIGN_CONFIG=flow/degu_chn/config.mk \
  WORK_HOME=$(ECO_TOP)

.PHONY: eco-synth eco-layout
eco-synth: $(ECO_TOP)/synth.v

# synthesis
$(ECO_TOP)/sources.sum: $(ECO_BUILD)/sources.done $(FLOW_PART)/abstract/chn_part.lef FORCE
	$(call flow_sum,$@,$(ECO_ORFS),$(FLOW_SYNTH_VARS),$(ECO_RTL) $(FLOW_PART)/abstract/chn_part_slow.lib)

$(ECO_TOP)/synth.v: $(ECO_TOP)/sources.sum eco/register_names.py $(FLOW_TOP)/synth.v
	$(call flow_timed,degu_chn_eco elaborate,$(ECO_ORFS) do-yosys-canonicalize)
	$(call flow_timed,degu_chn_eco synth,$(ECO_ORFS) do-yosys)
	$(PYTHON) eco/register_names.py $(FLOW_TOP)/synth.v $(ECO_TOP_RESULTS)/1_2_yosys.v $@

# changed cones, against 1.0's netlist and final layout
ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeram_256x64.lef) \
  $(FLOW_PART)/abstract/chn_part.lef
ECO_FUNCTIONS = $(foreach group,AO OA INVBUF SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))

$(ECO_TOP)/cones.tcl: $(ECO_TOP)/synth.v $(FLOW_TOP)/synth.v $(FLOW_TOP)/final.v eco/cones.py
	$(call flow_timed,degu_chn_eco cones,$(PYTHON) eco/cones.py --old $(FLOW_TOP)/synth.v --new $< \
	  --layout $(FLOW_TOP)/final.v --tcl $@ --report $(ECO_TOP)/cones.txt --lef $(ECO_LEFS) --lib $(ECO_FUNCTIONS))

# The ECO stage runs on 1.0's final database, with eco/degu_chn_eco.tcl as its edits, by
# eco/eco_route.tcl, the stage's driver with the held nets over new cells routed again.
ECO_SCRIPT_TOP ?= eco/degu_chn_eco.tcl
ECO_FIRST_ITERATIONS = 64
# New loads of a 1.0 driver take a buffer where their estimated slew passes 220 ps: in build w28
# the estimate read 245 ps at pins where sign-off read 338 to 354 ps (a ratio up to 1.45), and
# 320 ps / 1.45 = 220 ps. A first try at 160 ps buffered 114 nets, more than the goal on added
# cells leaves room for.
ECO_OLD_DRIVER_SLEW = 220
ECO_OLD_DRIVER_BUFFER = BUFx2_ASAP7_75t_R
# a buffer beside its driver whose far loads still estimate over ECO_OLD_DRIVER_SLEW
ECO_OLD_DRIVER_STRONG = BUFx4_ASAP7_75t_R
# the router's checker after routing: a fresh session for each GCell grid (um)
ECO_CHECK_GRIDS = 17 21.3

$(ECO_TOP)/eco.odb: $(ECO_TOP)/cones.tcl $(FLOW_TOP)/final.odb $(FLOW_TOP)/final.sdc $(FLOW_TOP)/final.spef \
    $(ECO_SCRIPT_TOP) eco/eco_route.tcl eco/eco_procs.tcl eco/check_routing.tcl
	rm -rf $(ECO_TOP)/eco && mkdir -p $(ECO_TOP)/eco $(ECO_TOP_RESULTS)
	rm -f $(ECO_TOP_RESULTS)/5_4_eco.odb
	cp $(FLOW_TOP)/final.odb $(ECO_TOP_RESULTS)/5_route.odb
	cp $(FLOW_TOP)/final.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	$(call flow_timed,degu_chn_eco eco,$(ECO_ORFS) run RUN_SCRIPT=eco/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SCRIPT=$(ECO_SCRIPT_TOP) ECO_FIRST_ITERATIONS=$(ECO_FIRST_ITERATIONS) ECO_DIR=$(ECO_TOP)/eco ECO_CONES=$(ECO_TOP)/cones.tcl \
	  ECO_OLD_DRIVER_SLEW=$(ECO_OLD_DRIVER_SLEW) ECO_OLD_DRIVER_BUFFER=$(ECO_OLD_DRIVER_BUFFER) \
	  ECO_OLD_DRIVER_STRONG=$(ECO_OLD_DRIVER_STRONG) \
	  ECO_SPEF=$(FLOW_TOP)/final.spef ECO_CHECK_SCRIPT=$(CURDIR)/eco/check_routing.tcl \
	  'ECO_CHECK_GRIDS=$(ECO_CHECK_GRIDS)')
	cp $(ECO_TOP_RESULTS)/5_4_eco.odb $@

# The nets of the checker's markers between changed and held nets, routed again by
# eco/eco_reroute.tcl, a session for each round on the round before's database, until a round
# leaves no such marker or ECO_REROUTE_ROUNDS have run
ECO_REROUTE_ROUNDS = 3
$(ECO_TOP)/reroute.odb: $(ECO_TOP)/eco.odb $(FLOW_TOP)/final.sdc eco/eco_reroute.tcl eco/eco_procs.tcl \
    eco/check_routing.tcl
	rm -f $(ECO_TOP_RESULTS)/5_5_eco_reroute.odb $(ECO_TOP)/eco/*_reroute*.txt $(ECO_TOP)/eco/reroute_nets*.txt
	cp $(ECO_TOP)/eco.odb $(ECO_TOP_RESULTS)/5_route.odb
	cp $(FLOW_TOP)/final.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	@mkdir -p build
	for round in $$(seq 1 $(ECO_REROUTE_ROUNDS)); do \
	  start=$$(date +%s); $(ECO_ORFS) run RUN_SCRIPT=eco/eco_reroute.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_reroute_$$round ECO_REROUTE_ROUND=$$round \
	    ECO_FIRST_ITERATIONS=$(ECO_FIRST_ITERATIONS) ECO_DIR=$(ECO_TOP)/eco \
	    ECO_CHECK_SCRIPT=$(CURDIR)/eco/check_routing.tcl 'ECO_CHECK_GRIDS=$(ECO_CHECK_GRIDS)'; status=$$?; \
	  echo "degu_chn_eco reroute $$round $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(FLOW_TIMES); \
	  test $$status -eq 0 || exit 1; \
	  cp $(ECO_TOP_RESULTS)/5_5_eco_reroute.odb $(ECO_TOP_RESULTS)/5_route.odb || exit 1; \
	  test -s $(ECO_TOP)/eco/marker_nets_reroute$$round.txt || break; \
	done
	cp $(ECO_TOP_RESULTS)/5_5_eco_reroute.odb $@

# final stage, as 1.0's top: fill, report, netlist, parasitics and GDS
$(ECO_TOP)/final.odb: $(ECO_TOP)/reroute.odb $(FLOW_PART)/final.gds
	cp $(ECO_TOP)/reroute.odb $(ECO_TOP_RESULTS)/5_route.odb
	cp $(FLOW_TOP)/final.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	$(call flow_timed,degu_chn_eco final,$(ECO_ORFS) clean_finish >/dev/null && $(ECO_ORFS) do-finish && \
	  $(ECO_ORFS) do-gds)
	for kind in gds v spef sdc; do cp $(ECO_TOP_RESULTS)/6_final.$$kind $(ECO_TOP)/final.$$kind || exit 1; done
	cp $(ECO_TOP_RESULTS)/6_final.odb $@

$(ECO_TOP)/final.gds $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_TOP)/final.sdc: $(ECO_TOP)/final.odb

# timing views and abstract, one corner a session
$(ECO_TOP)/abstract.sum: $(ECO_TOP)/final.odb FORCE
	$(call flow_sum,$@,$(ECO_ORFS),SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES,$(ECO_TOP)/final.odb \
	  $(ECO_TOP)/final.spef $(FLOW_TOP_SDC) flow/scripts/abstract.tcl)

$(ECO_TOP)/abstract/degu_chn.lef: $(ECO_TOP)/abstract.sum
	@mkdir -p $(ECO_TOP)/abstract
	$(call flow_timed,degu_chn_eco abstract,\
	  for corner in slow fast typical; do \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DB=$(ECO_TOP)/final.odb ABSTRACT_SPEF=$(ECO_TOP)/final.spef \
	    ABSTRACT_DIR=$(ECO_TOP)/abstract ABSTRACT_SDC=constraints/degu_chn/func.sdc \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    ABSTRACT_LIBS="$$(sed -n "s/^$$(echo $$corner | tr a-z A-Z)_LIB_FILES: //p" $(ECO_TOP)/abstract.sum.vars)" \
	    openroad -no_splash -exit -threads $(ECO_CORES) flow/scripts/abstract.tcl \
	      >$(ECO_TOP)/abstract/$$corner.log 2>&1 || exit 1; \
	  done)

# Hand-off into build/handoff/degu_chn_eco/, by 1.0's hand-off rules pointed at the ECO's database
# and views, with their working files under build/eco/.
ECO_HANDOFF_VARS = HANDOFF=$(ECO_BUILD)/handoff CHECKS_DIR=$(ECO_BUILD)/checks \
  HANDOFF_TOP_DB=$(ECO_TOP)/final.odb HANDOFF_TOP_SPEF=$(ECO_TOP)/final.spef \
  FLAT_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_TOP_SPEF=$(ECO_TOP)/final.spef FLAT_THREADS=$(ECO_CORES)

$(ECO_HANDOFF)/degu_chn.lef: $(ECO_TOP)/abstract/degu_chn.lef $(ECO_TOP)/final.odb flow/scripts/report_pins.tcl
	@mkdir -p $(ECO_HANDOFF) $(ECO_BUILD)/handoff/degu_chn
	cp $(ECO_TOP)/final.gds $(ECO_HANDOFF)/degu_chn.gds
	cp $(ECO_TOP)/final.v $(ECO_HANDOFF)/degu_chn.v
	cp $(ECO_TOP)/final.spef $(ECO_HANDOFF)/degu_chn.$(HANDOFF_RC).spef
	for corner in $(HANDOFF_CORNERS); do cp $(ECO_TOP)/abstract/degu_chn_$$corner.lib $(ECO_HANDOFF)/ || exit 1; done
	$(MAKE) --no-print-directory handoff-constraints-degu_chn handoff-clocks-degu_chn $(ECO_HANDOFF_VARS)
	cp $(ECO_BUILD)/handoff/degu_chn/*.sdc $(ECO_BUILD)/handoff/degu_chn/degu_chn.clocks.txt $(ECO_HANDOFF)/
	PINS_DB=$(ECO_TOP)/final.odb PINS_OUT=$(ECO_HANDOFF)/degu_chn.pins.txt openroad -no_splash -exit \
	  flow/scripts/report_pins.tcl >$(ECO_BUILD)/handoff/pins.log 2>&1 || { cat $(ECO_BUILD)/handoff/pins.log; exit 1; }
	cp $(ECO_TOP)/abstract/degu_chn.lef $@
	@ls -1 $(ECO_HANDOFF)

eco-layout: $(ECO_HANDOFF)/degu_chn.lef
