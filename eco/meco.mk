# Release 1.3: the HSTATUS flag as a metal-only change of release 1.2's routed top
#
# Release 1.2's RTL, bench and flow stay as they are. eco/hstatus_*.patch apply to copies under
# build/meco/ (eco/meco_bench.mk), the patched top is synthesized there for the equivalence, and
# eco/meco.tcl edits release 1.2's final database with spare cells and wires alone. The result,
# its views and its own checks go to build/meco/ and build/handoff/degu_chn_meco/.

MECO_BUILD ?= $(BUILD)/meco
MECO_CORES ?= 4
MECO_TOP = $(MECO_BUILD)/degu_chn
MECO_TOP_RESULTS = $(MECO_TOP)/results/asap7/degu_chn/base
MECO_HANDOFF = $(HANDOFF)/degu_chn_meco
MECO_RTL = $(patsubst rtl/%,$(MECO_BUILD)/rtl/%,$(filter-out rtl/chn_part.sv,$(DEGU_RTL)))
MECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(MECO_CORES) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)' 'DEGU_RTL=$(MECO_RTL)' DESIGN_CONFIG=flow/degu_chn/config.mk \
  WORK_HOME=$(MECO_TOP)

.PHONY: meco-synth meco-layout meco-handoff signoff-degu_chn_meco

# synthesis of the patched top, with release 1.2's register names where only a cell changed
meco-synth: $(MECO_TOP)/synth.v

$(MECO_TOP)/sources.sum: $(MECO_BUILD)/sources.done $(FLOW_PART)/abstract/chn_part.lef FORCE
	$(call flow_sum,$@,$(MECO_ORFS),$(FLOW_SYNTH_VARS),$(MECO_RTL) $(FLOW_PART)/abstract/chn_part_slow.lib)

$(MECO_TOP)/synth.v: $(MECO_TOP)/sources.sum eco/register_names.py $(FLOW_TOP)/synth.v
	$(call flow_timed,degu_chn_meco elaborate,$(MECO_ORFS) do-yosys-canonicalize)
	$(call flow_timed,degu_chn_meco synth,$(MECO_ORFS) do-yosys)
	$(PYTHON) eco/register_names.py $(FLOW_TOP)/synth.v $(MECO_TOP_RESULTS)/1_2_yosys.v $@

# The change on release 1.2's final database. The checker runs in fresh sessions on two GCell
# grids, as in the ECO of release 1.1.
MECO_FIRST_ITERATIONS = 64
MECO_CHECK_GRIDS = 17 21.3

$(MECO_TOP)/eco.sum: $(FLOW_TOP)/final.odb FORCE
	$(call flow_sum,$@,$(MECO_ORFS),$(FLOW_ECO_VARS) SPARE_PREFIX,$(FLOW_TOP)/final.odb $(FLOW_TOP)/final.sdc \
	  eco/meco.tcl eco/eco_procs.tcl eco/check_routing.tcl)

$(MECO_TOP)/eco.odb: $(MECO_TOP)/eco.sum
	rm -rf $(MECO_TOP)/eco && mkdir -p $(MECO_TOP)/eco $(MECO_TOP_RESULTS)
	rm -f $(MECO_TOP_RESULTS)/5_4_eco.odb
	cp $(FLOW_TOP)/final.odb $(MECO_TOP_RESULTS)/5_route.odb
	cp $(FLOW_TOP)/final.sdc $(MECO_TOP_RESULTS)/5_route.sdc
	$(call flow_timed,degu_chn_meco eco,$(MECO_ORFS) run RUN_SCRIPT=eco/meco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_DIR=$(MECO_TOP)/eco ECO_FIRST_ITERATIONS=$(MECO_FIRST_ITERATIONS) \
	  ECO_CHECK_SCRIPT=$(CURDIR)/eco/check_routing.tcl 'ECO_CHECK_GRIDS=$(MECO_CHECK_GRIDS)')
	cp $(MECO_TOP_RESULTS)/5_4_eco.odb $@

# final stage, as release 1.2's top: report, netlist, parasitics and GDS
$(MECO_TOP)/final.sum: $(MECO_TOP)/eco.odb FORCE
	$(call flow_sum,$@,$(MECO_ORFS),$(FLOW_FINAL_VARS),$(MECO_TOP)/eco.odb $(FLOW_PART)/final.gds)

$(MECO_TOP)/final.odb: $(MECO_TOP)/final.sum
	cp $(MECO_TOP)/eco.odb $(MECO_TOP_RESULTS)/5_route.odb
	cp $(FLOW_TOP)/final.sdc $(MECO_TOP_RESULTS)/5_route.sdc
	$(call flow_timed,degu_chn_meco final,$(MECO_ORFS) clean_finish >/dev/null && $(MECO_ORFS) do-finish && \
	  $(MECO_ORFS) do-gds)
	for kind in gds v spef sdc; do cp $(MECO_TOP_RESULTS)/6_final.$$kind $(MECO_TOP)/final.$$kind || exit 1; done
	cp $(MECO_TOP_RESULTS)/6_final.odb $@

$(MECO_TOP)/final.gds $(MECO_TOP)/final.v $(MECO_TOP)/final.spef $(MECO_TOP)/final.sdc: $(MECO_TOP)/final.odb

meco-layout: $(MECO_TOP)/final.odb

# timing views and abstract, one corner a session
$(MECO_TOP)/abstract.sum: $(MECO_TOP)/final.odb FORCE
	$(call flow_sum,$@,$(MECO_ORFS),SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES,$(MECO_TOP)/final.odb \
	  $(MECO_TOP)/final.spef $(FLOW_TOP_SDC) flow/scripts/abstract.tcl)

$(MECO_TOP)/abstract/degu_chn.lef: $(MECO_TOP)/abstract.sum
	@mkdir -p $(MECO_TOP)/abstract
	$(call flow_timed,degu_chn_meco abstract,\
	  for corner in slow fast typical; do \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DB=$(MECO_TOP)/final.odb ABSTRACT_SPEF=$(MECO_TOP)/final.spef \
	    ABSTRACT_DIR=$(MECO_TOP)/abstract ABSTRACT_SDC=constraints/degu_chn/func.sdc \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    ABSTRACT_LIBS="$$(sed -n "s/^$$(echo $$corner | tr a-z A-Z)_LIB_FILES: //p" $(MECO_TOP)/abstract.sum.vars)" \
	    openroad -no_splash -exit -threads $(MECO_CORES) flow/scripts/abstract.tcl \
	      >$(MECO_TOP)/abstract/$$corner.log 2>&1 || exit 1; \
	  done)

# Hand-off into build/handoff/degu_chn_meco/, by release 1.2's hand-off rules pointed at the
# change's database and views, with their working files under build/meco/.
MECO_HANDOFF_VARS = HANDOFF=$(MECO_BUILD)/handoff CHECKS_DIR=$(MECO_BUILD)/checks \
  HANDOFF_TOP_DB=$(MECO_TOP)/final.odb HANDOFF_TOP_SPEF=$(MECO_TOP)/final.spef \
  FLAT_TOP_NETLIST=$(MECO_TOP)/final.v FLAT_TOP_SPEF=$(MECO_TOP)/final.spef FLAT_THREADS=$(MECO_CORES)

$(MECO_HANDOFF)/degu_chn.lef: $(MECO_TOP)/abstract/degu_chn.lef $(MECO_TOP)/final.odb flow/scripts/report_pins.tcl
	@mkdir -p $(MECO_HANDOFF) $(MECO_BUILD)/handoff/degu_chn
	cp $(MECO_TOP)/final.gds $(MECO_HANDOFF)/degu_chn.gds
	cp $(MECO_TOP)/final.v $(MECO_HANDOFF)/degu_chn.v
	cp $(MECO_TOP)/final.spef $(MECO_HANDOFF)/degu_chn.$(HANDOFF_RC).spef
	for corner in $(HANDOFF_CORNERS); do cp $(MECO_TOP)/abstract/degu_chn_$$corner.lib $(MECO_HANDOFF)/ || exit 1; done
	$(MAKE) --no-print-directory handoff-constraints-degu_chn handoff-clocks-degu_chn $(MECO_HANDOFF_VARS)
	cp $(MECO_BUILD)/handoff/degu_chn/*.sdc $(MECO_BUILD)/handoff/degu_chn/degu_chn.clocks.txt $(MECO_HANDOFF)/
	PINS_DB=$(MECO_TOP)/final.odb PINS_OUT=$(MECO_HANDOFF)/degu_chn.pins.txt openroad -no_splash -exit \
	  flow/scripts/report_pins.tcl >$(MECO_BUILD)/handoff/pins.log 2>&1 || { cat $(MECO_BUILD)/handoff/pins.log; exit 1; }
	cp $(MECO_TOP)/abstract/degu_chn.lef $@
	@ls -1 $(MECO_HANDOFF)

meco-handoff: $(MECO_HANDOFF)/degu_chn.lef

# Sign-off of the change: the command on its own configuration, and the project's own checks on
# the changed top with release 1.2's partition, each into build/meco/checks/.
MECO_CHECK_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/degu_chn_meco.json"))["files"] if f.endswith(".sv")))')
MECO_CHECK_VARS = CHECKS_DIR=$(MECO_BUILD)/checks CHECKS_TOP_DB=$(MECO_TOP)/final.odb CHECKS_PART_DB=$(FLOW_PART)/final.odb \
  FLAT_TOP_NETLIST=$(MECO_TOP)/final.v FLAT_TOP_SPEF=$(MECO_TOP)/final.spef CHECKS_POWER_TOP=$(MECO_TOP)/final \
  CHECKS_POWER_DESIGN=designs/degu_chn_meco.json 'CHECKS_RTL=$(MECO_CHECK_RTL)'
MECO_CHECKS = xcheck slvt-degu_chn scan-degu_chn flat clocks gray power

.PHONY: meco-check-tools meco-pins $(addprefix meco-checks-,$(MECO_CHECKS))

signoff-degu_chn_meco: $(MECO_TOP)/synth.v
	signoff run signoff/degu_chn_meco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/degu_chn_meco

# shared by the checks that make signoff runs side by side
meco-check-tools: $(MECO_BUILD)/sources.done
	@$(MAKE) --no-print-directory $(MECO_BUILD)/checks/flat_libs.vars $(MECO_BUILD)/checks/gate_hold.vpi $(MECO_CHECK_VARS)

$(addprefix meco-checks-,$(MECO_CHECKS)): meco-checks-%: $(MECO_BUILD)/sources.done
	@$(MAKE) --no-print-directory checks-$* $(MECO_CHECK_VARS)

# The pins of the changed top must equal release 1.2's, line for line below the heading, which
# names the database.
# $(call meco_pins_compare,RELEASE_1_2_TABLE,CHANGED_TABLE)
define meco_pins_compare
	@old=$$(grep -vc '^#' $(1)); \
	if [ "$$old" -gt 0 ] && diff <(grep -v '^#' $(1)) <(grep -v '^#' $(2)); then \
	  echo "pins of degu_chn_meco: $$old lines, equal to release 1.2's"; \
	else echo "FAIL: the pins of degu_chn_meco differ from release 1.2's"; exit 1; fi
endef

meco-pins: $(MECO_HANDOFF)/degu_chn.lef $(HANDOFF)/degu_chn/degu_chn.pins.txt
	$(call meco_pins_compare,$(HANDOFF)/degu_chn/degu_chn.pins.txt,$(MECO_HANDOFF)/degu_chn.pins.txt)

# bad input: the changed top's table with one pin moved by 1 nm in x, which must fail the compare
MECO_PINS_BAD = $(MECO_BUILD)/checks/pins_moved.txt
.PHONY: meco-pins-bad meco-pins-bad-compare
meco-pins-bad: $(MECO_HANDOFF)/degu_chn.lef $(HANDOFF)/degu_chn/degu_chn.pins.txt
	@mkdir -p $(dir $(MECO_PINS_BAD))
	awk '!/^#/ && $$1 != "port" && !done { x = $$4; i = index($$0, " " x " "); \
	  $$0 = substr($$0, 1, i) sprintf("%.4f", x + 0.001) substr($$0, i + 1 + length(x)); done = 1 } { print }' \
	  $(MECO_HANDOFF)/degu_chn.pins.txt >$(MECO_PINS_BAD)
	@if $(MAKE) --no-print-directory meco-pins-bad-compare >$(MECO_PINS_BAD:.txt=.log) 2>&1; then \
	  echo "bad case meco-pins: the moved pin passed (see $(MECO_PINS_BAD:.txt=.log))"; exit 1; \
	elif grep -q '^FAIL: the pins of degu_chn_meco differ' $(MECO_PINS_BAD:.txt=.log); then \
	  echo "bad case meco-pins: fails as it must"; grep '^[<>]' $(MECO_PINS_BAD:.txt=.log); \
	else echo "bad case meco-pins: failed without the compare's verdict (see $(MECO_PINS_BAD:.txt=.log))"; exit 1; fi

meco-pins-bad-compare:
	$(call meco_pins_compare,$(HANDOFF)/degu_chn/degu_chn.pins.txt,$(MECO_PINS_BAD))

# layout picture of the change: the used clusters' cells and the new nets highlighted
.PHONY: meco-picture
meco-picture: $(MECO_TOP)/final.odb
	PICTURE_DB=$< PICTURE_RESOLUTION=0.2 PICTURE_OUT=runs/degu_chn_meco_layout.png PICTURE_HIGHLIGHT='spare_0[46]_*' \
	  PICTURE_NETS='meco_*' $(PICTURE)

# worst slack of the changed paths and of hclk, release 1.2 and the change side by side
MECO_PATHS_DIR = $(MECO_BUILD)/paths
.PHONY: meco-paths
meco-paths: $(FLAT_LIBRARIES)
	@mkdir -p $(MECO_PATHS_DIR)
	@for release in 1v2 1v3; do for corner in slow fast; do \
	  top=$(FLOW_TOP); [ $$release = 1v3 ] && top=$(MECO_TOP); \
	  env FLAT_LIBRARIES=$(FLAT_LIBRARIES) FLAT_TOP_NETLIST=$$top/final.v FLAT_TOP_SPEF=$$top/final.spef \
	    FLAT_PART_NETLIST=$(FLOW_PART)/final.v FLAT_PART_SPEF=$(FLOW_PART)/final.spef FLAT_LEVEL=degu_chn \
	    FLAT_MODE=func FLAT_CORNER=$$corner $(FLAT_STA) eco/meco_paths.tcl \
	    >$(MECO_PATHS_DIR)/$${release}_$$corner.log 2>&1 || { tail $(MECO_PATHS_DIR)/$${release}_$$corner.log; exit 1; }; \
	  echo "== release $$release, func, $$corner corner ($$( [ $$corner = slow ] && echo setup || echo hold))"; \
	  grep -E '^(write strobe|flag|response|read data|every hclk)' $(MECO_PATHS_DIR)/$${release}_$$corner.log; \
	done; done
