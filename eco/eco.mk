# Release 1.1: the register port ECO
#
# Release 1.0's RTL and testbench stay as they are, so that every 1.0 stage rebuilds exactly. The
# patches in eco/ apply to a copy of rtl/ and tb/ under build/eco/, which is the design that
# signoff/degu_chn_eco.toml reads (designs/degu_chn_eco.json). The copy is made again whenever the
# content of the sources or of a patch changes.
ECO_BUILD := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv) $(shell find tb -type f -name '*.sv'))

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/sources.done

$(ECO_BUILD)/sources.sum: FORCE
	@mkdir -p $(ECO_BUILD)
	@$(FLOW_SUM) $@ $(ECO_ORIGINALS) $(ECO_PATCHES)

$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.sum
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	cp -r rtl tb $(ECO_BUILD)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch <$$patch || exit 1; done
	touch $@

# Sign-off of the ECO: the command on its own configuration, and the project's own checks on the
# ECO's routed top with 1.0's partition, each into build/checks/eco/. make signoff runs these steps
# beside 1.0's, after eco-handoff has written the patched sources, so they do not remake them.
ECO_CHECKS_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/degu_chn_eco.json"))["files"]))')
ECO_CHECK_VARS = CHECKS_DIR=build/checks/eco CHECKS_TOP_DB=$(ECO_TOP)/final.odb CHECKS_PART_DB=build/chn_part/final.odb \
  FLAT_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_TOP_SPEF=$(ECO_TOP)/final.spef CHECKS_POWER_TOP=$(ECO_TOP)/final \
  'CHECKS_RTL=$(ECO_CHECKS_RTL)'
ECO_CHECKS = xcheck slvt-degu_chn scan-degu_chn flat clocks gray power

.PHONY: signoff-degu_chn_eco eco-flat-libraries eco-handoff $(addprefix eco-checks-,$(ECO_CHECKS))

signoff-degu_chn_eco:
	signoff run signoff/degu_chn_eco.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/degu_chn_eco

eco-handoff: eco-layout

eco-flat-libraries:
	@$(MAKE) --no-print-directory build/checks/eco/flat_libs.vars $(ECO_CHECK_VARS)

$(addprefix eco-checks-,$(ECO_CHECKS)): eco-checks-%:
	@$(MAKE) --no-print-directory checks-$* $(ECO_CHECK_VARS)

# Release 1.0's build, as eco/release_1_0.sums records it from run r25 (written by make
# eco-1v0-sums-write): the input sum of every stage whose inputs carry no date, and the content of
# each level's final database, netlist and views. The final SPEF and GDS carry the date of their
# run, so the top's final stage and the views' stages, which read them, are judged by what they
# wrote. A differing line means that this build did not remake release 1.0 exactly.
ECO_1V0_SUMS := eco/release_1_0.sums
ECO_1V0_STAGES = $(foreach level,chn_part degu_chn,$(addprefix build/$(level)/,sources.sum netlist.sum synth.sum \
  floorplan.sum place.sum cts.sum grt.sum route.sum eco.sum)) build/chn_part/final.sum
ECO_1V0_RESULTS = $(foreach level,chn_part degu_chn,$(addprefix build/$(level)/,final.odb final.v \
  abstract/$(level).lef abstract/$(level)_slow.lib abstract/$(level)_fast.lib abstract/$(level)_typical.lib))

.PHONY: eco-1v0-sums eco-1v0-sums-write
eco-1v0-sums:
	@differ=0; while read sum file; do \
	  case $$file in *.sum) now=$$(cat build/$$file 2>/dev/null);; *) now=$$(sha256sum <build/$$file 2>/dev/null | cut -d' ' -f1);; esac; \
	  if [ "$$now" = "$$sum" ]; then echo "same $$file"; \
	  else echo "FAIL $$file differs from release 1.0"; differ=$$((differ+1)); fi; \
	done < <(grep -v '^#' $(ECO_1V0_SUMS)); \
	[ $$(grep -vc '^#' $(ECO_1V0_SUMS)) -eq $(words $(ECO_1V0_STAGES) $(ECO_1V0_RESULTS)) ] \
	  || { echo "FAIL $(ECO_1V0_SUMS) is incomplete"; differ=$$((differ+1)); }; \
	echo "release 1.0 stages and results: $$differ differ"; [ $$differ -eq 0 ]

eco-1v0-sums-write:
	@{ echo "# Release 1.0's stage sums and results, written by make eco-1v0-sums-write from the build of run r25"; \
	  for file in $(ECO_1V0_STAGES); do echo "$$(cat $$file) $${file#build/}"; done; \
	  for file in $(ECO_1V0_RESULTS); do echo "$$(sha256sum <$$file | cut -d' ' -f1) $${file#build/}"; done; } >$(ECO_1V0_SUMS)

include eco/layout.mk
include eco/bench.mk
