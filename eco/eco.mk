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
