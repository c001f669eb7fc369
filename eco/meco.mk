# Releases 1.3 and 1.4: metal-only changes of release 1.2's routed levels
#
# Release 1.2's RTL, bench and flow stay as they are. The patches of eco/meco_bench.mk apply to
# copies under build/meco/, the patched levels are synthesized there for the equivalence, and
# eco/meco.tcl edits release 1.2's final databases with spare cells and wires alone, by the edits
# of eco/hstatus_edits.tcl at the top (release 1.3) and eco/arrival_edits.tcl in the partition
# (release 1.4). The changed top reads the changed partition's views and layout. The results,
# their views and their own checks go to build/meco/ and build/handoff/*_meco/.

MECO_BUILD ?= $(BUILD)/meco
MECO_CORES ?= 4
MECO_PART = $(MECO_BUILD)/chn_part
MECO_PART_RESULTS = $(MECO_PART)/results/asap7/chn_part/base
MECO_PART_HANDOFF = $(HANDOFF)/chn_part_meco
MECO_PART_RTL = $(patsubst rtl/%,$(MECO_BUILD)/rtl/%,$(DEGU_RTL))
MECO_PART_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(MECO_CORES) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)' 'DEGU_RTL=$(MECO_PART_RTL)' DESIGN_CONFIG=flow/chn_part/config.mk \
  WORK_HOME=$(MECO_PART)
MECO_TOP = $(MECO_BUILD)/degu_chn
MECO_TOP_RESULTS = $(MECO_TOP)/results/asap7/degu_chn/base
MECO_HANDOFF = $(HANDOFF)/degu_chn_meco
MECO_RTL = $(patsubst rtl/%,$(MECO_BUILD)/rtl/%,$(filter-out rtl/chn_part.sv,$(DEGU_RTL)))
MECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(MECO_CORES) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)' 'DEGU_RTL=$(MECO_RTL)' DESIGN_CONFIG=flow/degu_chn/config.mk \
  WORK_HOME=$(MECO_TOP) PART_VIEWS=$(MECO_PART)/abstract ADDITIONAL_GDS=$(MECO_PART)/final.gds

.PHONY: meco-part-synth meco-synth meco-part-layout meco-layout meco-handoff signoff-chn_part_meco \
  signoff-degu_chn_meco

# The change on a level's final database. The checker runs in fresh sessions on two GCell grids,
# as in the ECO of release 1.1.
MECO_FIRST_ITERATIONS = 64
MECO_CHECK_GRIDS = 17 21.3

# $(call meco_synth,LEVEL_DIR,RESULTS,ORFS,RELEASE_1_2_DIR,LABEL): synthesis of a patched level, with
# release 1.2's register names where only a cell changed
define meco_synth
	$(call flow_timed,$(5) elaborate,$(3) do-yosys-canonicalize)
	$(call flow_timed,$(5) synth,$(3) do-yosys)
	$(PYTHON) eco/register_names.py $(4)/synth.v $(2)/1_2_yosys.v $(1)/synth.v
endef

# $(call meco_eco,LEVEL_DIR,RESULTS,ORFS,RELEASE_1_2_DIR,EDITS,LABEL)
define meco_eco
	rm -rf $(1)/eco && mkdir -p $(1)/eco $(2)
	rm -f $(2)/5_4_eco.odb
	cp $(4)/final.odb $(2)/5_route.odb
	cp $(4)/final.sdc $(2)/5_route.sdc
	$(call flow_timed,$(6) eco,$(3) run RUN_SCRIPT=eco/meco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_DIR=$(1)/eco \
	  ECO_EDITS=$(5) ECO_FIRST_ITERATIONS=$(MECO_FIRST_ITERATIONS) \
	  ECO_CHECK_SCRIPT=$(CURDIR)/eco/check_routing.tcl 'ECO_CHECK_GRIDS=$(MECO_CHECK_GRIDS)')
	cp $(2)/5_4_eco.odb $(1)/eco.odb
endef

# $(call meco_final,LEVEL_DIR,RESULTS,ORFS,RELEASE_1_2_DIR,LABEL): report, netlist, parasitics and
# GDS, as release 1.2's levels
define meco_final
	cp $(1)/eco.odb $(2)/5_route.odb
	cp $(4)/final.sdc $(2)/5_route.sdc
	$(call flow_timed,$(5) final,$(3) clean_finish >/dev/null && $(3) do-finish && $(3) do-gds)
	for kind in gds v spef sdc; do cp $(2)/6_final.$$kind $(1)/final.$$kind || exit 1; done
	cp $(2)/6_final.odb $(1)/final.odb
endef

# partition, release 1.4
meco-part-synth: $(MECO_PART)/synth.v

$(MECO_PART)/sources.sum: $(MECO_BUILD)/sources.done FORCE
	$(call flow_sum,$@,$(MECO_PART_ORFS),$(FLOW_SYNTH_VARS),$(MECO_PART_RTL))

$(MECO_PART)/synth.v: $(MECO_PART)/sources.sum eco/register_names.py $(FLOW_PART)/synth.v
	$(call meco_synth,$(MECO_PART),$(MECO_PART_RESULTS),$(MECO_PART_ORFS),$(FLOW_PART),chn_part_meco)

$(MECO_PART)/eco.sum: $(FLOW_PART)/final.odb FORCE
	$(call flow_sum,$@,$(MECO_PART_ORFS),$(FLOW_ECO_VARS) SPARE_PREFIX,$(FLOW_PART)/final.odb $(FLOW_PART)/final.sdc \
	  eco/meco.tcl eco/eco_procs.tcl eco/check_routing.tcl eco/arrival_edits.tcl)

$(MECO_PART)/eco.odb: $(MECO_PART)/eco.sum
	$(call meco_eco,$(MECO_PART),$(MECO_PART_RESULTS),$(MECO_PART_ORFS),$(FLOW_PART),eco/arrival_edits.tcl,chn_part_meco)

$(MECO_PART)/final.sum: $(MECO_PART)/eco.odb FORCE
	$(call flow_sum,$@,$(MECO_PART_ORFS),$(FLOW_FINAL_VARS),$(MECO_PART)/eco.odb)

$(MECO_PART)/final.odb: $(MECO_PART)/final.sum
	$(call meco_final,$(MECO_PART),$(MECO_PART_RESULTS),$(MECO_PART_ORFS),$(FLOW_PART),chn_part_meco)

$(MECO_PART)/final.gds $(MECO_PART)/final.v $(MECO_PART)/final.spef $(MECO_PART)/final.sdc: $(MECO_PART)/final.odb

meco-part-layout: $(MECO_PART)/final.odb

$(MECO_PART)/abstract.sum: $(MECO_PART)/final.odb FORCE
	$(call flow_sum,$@,$(MECO_PART_ORFS),SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES,$(MECO_PART)/final.odb \
	  $(MECO_PART)/final.spef $(FLOW_PART_SDC) flow/scripts/abstract.tcl)

$(MECO_PART)/abstract/chn_part.lef: $(MECO_PART)/abstract.sum
	$(call flow_abstract,chn_part,$(MECO_PART)/final.odb,$(MECO_PART)/final.spef,$(MECO_PART),chn_part_meco,$(MECO_CORES))

$(MECO_PART)/abstract/chn_part_slow.lib: $(MECO_PART)/abstract/chn_part.lef

# top, release 1.3 with release 1.4's partition
meco-synth: $(MECO_TOP)/synth.v

$(MECO_TOP)/sources.sum: $(MECO_BUILD)/sources.done $(MECO_PART)/abstract/chn_part.lef FORCE
	$(call flow_sum,$@,$(MECO_ORFS),$(FLOW_SYNTH_VARS),$(MECO_RTL) $(MECO_PART)/abstract/chn_part_slow.lib)

$(MECO_TOP)/synth.v: $(MECO_TOP)/sources.sum eco/register_names.py $(FLOW_TOP)/synth.v
	$(call meco_synth,$(MECO_TOP),$(MECO_TOP_RESULTS),$(MECO_ORFS),$(FLOW_TOP),degu_chn_meco)

$(MECO_TOP)/eco.sum: $(FLOW_TOP)/final.odb FORCE
	$(call flow_sum,$@,$(MECO_ORFS),$(FLOW_ECO_VARS) SPARE_PREFIX,$(FLOW_TOP)/final.odb $(FLOW_TOP)/final.sdc \
	  eco/meco.tcl eco/eco_procs.tcl eco/check_routing.tcl eco/hstatus_edits.tcl)

$(MECO_TOP)/eco.odb: $(MECO_TOP)/eco.sum
	$(call meco_eco,$(MECO_TOP),$(MECO_TOP_RESULTS),$(MECO_ORFS),$(FLOW_TOP),eco/hstatus_edits.tcl,degu_chn_meco)

$(MECO_TOP)/final.sum: $(MECO_TOP)/eco.odb $(MECO_PART)/final.odb FORCE
	$(call flow_sum,$@,$(MECO_ORFS),$(FLOW_FINAL_VARS),$(MECO_TOP)/eco.odb $(MECO_PART)/final.gds)

$(MECO_TOP)/final.odb: $(MECO_TOP)/final.sum
	$(call meco_final,$(MECO_TOP),$(MECO_TOP_RESULTS),$(MECO_ORFS),$(FLOW_TOP),degu_chn_meco)

$(MECO_TOP)/final.gds $(MECO_TOP)/final.v $(MECO_TOP)/final.spef $(MECO_TOP)/final.sdc: $(MECO_TOP)/final.odb

meco-layout: $(MECO_TOP)/final.odb

$(MECO_TOP)/abstract.sum: $(MECO_TOP)/final.odb FORCE
	$(call flow_sum,$@,$(MECO_ORFS),SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES,$(MECO_TOP)/final.odb \
	  $(MECO_TOP)/final.spef $(FLOW_TOP_SDC) flow/scripts/abstract.tcl)

$(MECO_TOP)/abstract/degu_chn.lef: $(MECO_TOP)/abstract.sum
	$(call flow_abstract,degu_chn,$(MECO_TOP)/final.odb,$(MECO_TOP)/final.spef,$(MECO_TOP),degu_chn_meco,$(MECO_CORES))

# Hand-off into build/handoff/LEVEL_meco/, by release 1.2's hand-off rules pointed at the changed
# databases and views, with their working files under build/meco/.
MECO_HANDOFF_VARS = HANDOFF=$(MECO_BUILD)/handoff CHECKS_DIR=$(MECO_BUILD)/checks \
  HANDOFF_TOP_DB=$(MECO_TOP)/final.odb HANDOFF_TOP_SPEF=$(MECO_TOP)/final.spef \
  HANDOFF_PART_DB=$(MECO_PART)/final.odb HANDOFF_PART_SPEF=$(MECO_PART)/final.spef \
  HANDOFF_PART_VIEWS=$(MECO_PART)/abstract FLAT_TOP_NETLIST=$(MECO_TOP)/final.v FLAT_TOP_SPEF=$(MECO_TOP)/final.spef \
  FLAT_PART_NETLIST=$(MECO_PART)/final.v FLAT_PART_SPEF=$(MECO_PART)/final.spef FLAT_THREADS=$(MECO_CORES)

# $(call meco_handoff,LEVEL,LEVEL_DIR,HANDOFF_DIR)
define meco_handoff
	@mkdir -p $(3) $(MECO_BUILD)/handoff/$(1)
	cp $(2)/final.gds $(3)/$(1).gds
	cp $(2)/final.v $(3)/$(1).v
	cp $(2)/final.spef $(3)/$(1).$(HANDOFF_RC).spef
	for corner in $(HANDOFF_CORNERS); do cp $(2)/abstract/$(1)_$$corner.lib $(3)/ || exit 1; done
	$(MAKE) --no-print-directory handoff-constraints-$(1) handoff-clocks-$(1) $(MECO_HANDOFF_VARS)
	cp $(MECO_BUILD)/handoff/$(1)/*.sdc $(MECO_BUILD)/handoff/$(1)/$(1).clocks.txt $(3)/
	PINS_DB=$(2)/final.odb PINS_OUT=$(3)/$(1).pins.txt openroad -no_splash -exit \
	  flow/scripts/report_pins.tcl >$(MECO_BUILD)/handoff/$(1)/pins.log 2>&1 \
	  || { cat $(MECO_BUILD)/handoff/$(1)/pins.log; exit 1; }
	cp $(2)/abstract/$(1).lef $(3)/$(1).lef
	@ls -1 $(3)
endef

$(MECO_PART_HANDOFF)/chn_part.lef: $(MECO_PART)/abstract/chn_part.lef $(MECO_PART)/final.odb flow/scripts/report_pins.tcl
	$(call meco_handoff,chn_part,$(MECO_PART),$(MECO_PART_HANDOFF))

$(MECO_HANDOFF)/degu_chn.lef: $(MECO_TOP)/abstract/degu_chn.lef $(MECO_TOP)/final.odb flow/scripts/report_pins.tcl \
  $(MECO_PART)/abstract/chn_part.lef
	$(call meco_handoff,degu_chn,$(MECO_TOP),$(MECO_HANDOFF))

meco-handoff: $(MECO_PART_HANDOFF)/chn_part.lef $(MECO_HANDOFF)/degu_chn.lef

# Sign-off of the changes: the command on each level's configuration, and the project's own checks
# on the changed levels, each into build/meco/checks/.
MECO_CHECK_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/degu_chn_meco.json"))["files"] if f.endswith(".sv")))')
MECO_CHECK_VARS = CHECKS_DIR=$(MECO_BUILD)/checks CHECKS_TOP_DB=$(MECO_TOP)/final.odb CHECKS_PART_DB=$(MECO_PART)/final.odb \
  FLAT_TOP_NETLIST=$(MECO_TOP)/final.v FLAT_TOP_SPEF=$(MECO_TOP)/final.spef FLAT_PART_NETLIST=$(MECO_PART)/final.v \
  FLAT_PART_SPEF=$(MECO_PART)/final.spef CHECKS_POWER_TOP=$(MECO_TOP)/final CHECKS_POWER_PART=$(MECO_PART)/final \
  CHECKS_POWER_DESIGN=designs/degu_chn_meco.json 'CHECKS_RTL=$(MECO_CHECK_RTL)'
MECO_CHECKS = xcheck slvt slvt-degu_chn scan scan-degu_chn flat clocks gray power

.PHONY: meco-check-tools meco-pins $(addprefix meco-checks-,$(MECO_CHECKS))

signoff-chn_part_meco: $(MECO_PART)/synth.v
	signoff run signoff/chn_part_meco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/chn_part_meco

signoff-degu_chn_meco: $(MECO_TOP)/synth.v
	signoff run signoff/degu_chn_meco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/degu_chn_meco

# shared by the checks that make signoff runs side by side
meco-check-tools: $(MECO_BUILD)/sources.done
	@$(MAKE) --no-print-directory $(MECO_BUILD)/checks/flat_libs.vars $(MECO_BUILD)/checks/gate_hold.vpi $(MECO_CHECK_VARS)

$(addprefix meco-checks-,$(MECO_CHECKS)): meco-checks-%: $(MECO_BUILD)/sources.done
	@$(MAKE) --no-print-directory checks-$* $(MECO_CHECK_VARS)

# The pins of each changed level must equal release 1.2's, line for line below the heading, which
# names the database.
# $(call meco_pins_compare,LEVEL,RELEASE_1_2_TABLE,CHANGED_TABLE)
define meco_pins_compare
	@old=$$(grep -vc '^#' $(2)); \
	if [ "$$old" -gt 0 ] && diff <(grep -v '^#' $(2)) <(grep -v '^#' $(3)); then \
	  echo "pins of $(1)_meco: $$old lines, equal to release 1.2's"; \
	else echo "FAIL: the pins of $(1)_meco differ from release 1.2's"; exit 1; fi
endef

meco-pins: $(MECO_PART_HANDOFF)/chn_part.lef $(MECO_HANDOFF)/degu_chn.lef $(HANDOFF_PINS)
	$(call meco_pins_compare,chn_part,$(HANDOFF)/chn_part/chn_part.pins.txt,$(MECO_PART_HANDOFF)/chn_part.pins.txt)
	$(call meco_pins_compare,degu_chn,$(HANDOFF)/degu_chn/degu_chn.pins.txt,$(MECO_HANDOFF)/degu_chn.pins.txt)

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
	$(call meco_pins_compare,degu_chn,$(HANDOFF)/degu_chn/degu_chn.pins.txt,$(MECO_PINS_BAD))

# layout pictures of the changes: at the top the used clusters' cells and the new nets, in the
# partition the arrival gate and the two changed nets, around the elastic buffer's read side
.PHONY: meco-picture
meco-picture: $(MECO_TOP)/final.odb $(MECO_PART)/final.odb
	PICTURE_DB=$(MECO_TOP)/final.odb PICTURE_RESOLUTION=0.2 PICTURE_OUT=runs/degu_chn_meco_layout.png \
	  PICTURE_HIGHLIGHT='spare_0[46]_*' PICTURE_NETS='meco_*' $(PICTURE)
	PICTURE_DB=$(MECO_PART)/final.odb PICTURE_RESOLUTION=0.02 PICTURE_OUT=runs/chn_part_meco_layout.png \
	  PICTURE_AREA='84 30 108 46' PICTURE_HIGHLIGHT='_45509_' PICTURE_NETS='_00262_ net3048' $(PICTURE)

# worst slack of the changed paths and of hclk, release 1.2 and the change side by side
MECO_PATHS_DIR = $(MECO_BUILD)/paths
.PHONY: meco-paths
meco-paths: $(FLAT_LIBRARIES)
	@mkdir -p $(MECO_PATHS_DIR)
	@for release in 1v2 1v4; do for corner in slow fast; do \
	  top=$(FLOW_TOP); part=$(FLOW_PART); [ $$release = 1v4 ] && top=$(MECO_TOP) && part=$(MECO_PART); \
	  env FLAT_LIBRARIES=$(FLAT_LIBRARIES) FLAT_TOP_NETLIST=$$top/final.v FLAT_TOP_SPEF=$$top/final.spef \
	    FLAT_PART_NETLIST=$$part/final.v FLAT_PART_SPEF=$$part/final.spef FLAT_LEVEL=degu_chn \
	    FLAT_MODE=func FLAT_CORNER=$$corner $(FLAT_STA) eco/meco_paths.tcl \
	    >$(MECO_PATHS_DIR)/$${release}_$$corner.log 2>&1 || { tail $(MECO_PATHS_DIR)/$${release}_$$corner.log; exit 1; }; \
	  echo "== release $$release, func, $$corner corner ($$( [ $$corner = slow ] && echo setup || echo hold))"; \
	  grep -E '^(write strobe|flag|response|read data|every hclk)' $(MECO_PATHS_DIR)/$${release}_$$corner.log; \
	done; done
