# Release 1.3: HSTATUS.CORE_RESET_SEEN, and the arrival record of late lanes
#
# Release 1.2's RTL and testbench stay as they are. The patches of MECO_PATCHES apply in the order
# listed to a copy of rtl/ and tb/ under build/meco/, which is the design that
# designs/degu_chn_meco.json names: the flag and its bench cases, then the partition's record of a
# late lane's marker and its bench cases, a patch on the bench as the first leaves it. The copy is
# made again whenever the content of the sources or of a patch changes.
MECO_BUILD ?= $(BUILD)/meco
MECO_DESIGN := designs/degu_chn_meco.json
MECO_PATCHES := eco/hstatus_bench.patch eco/hstatus_flag.patch eco/arrival_record.patch eco/arrival_bench.patch
MECO_ORIGINALS := $(sort $(shell find rtl tb -type f))
MECO_MODELS := $(addprefix $(MECO_BUILD)/,$(MODELS))
MECO_BENCH := $(addprefix $(MECO_BUILD)/,$(BENCH_FILES))
MECO_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(MECO_DESIGN)"))["files"]))')
MECO_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(MECO_DESIGN)"))["bench"]["plusargs"]))')
MECO_VERILATOR_FLAGS = $(filter-out -Irtl,$(VERILATOR_FLAGS)) -I$(MECO_BUILD)/rtl

.PHONY: meco-sources meco-design meco-sim meco-bench-1v2 meco-bench-1v2-fails

meco-sources: $(MECO_BUILD)/sources.done

$(MECO_BUILD)/sources.sum: FORCE
	@mkdir -p $(MECO_BUILD)
	@flow/scripts/content_sum.sh $@ $(MECO_ORIGINALS) $(MECO_PATCHES)

$(MECO_BUILD)/sources.done: $(MECO_BUILD)/sources.sum
	rm -rf $(MECO_BUILD)/rtl $(MECO_BUILD)/tb $@
	cp -r rtl tb $(MECO_BUILD)/
	for patch in $(MECO_PATCHES); do patch -d $(MECO_BUILD) -p1 --no-backup-if-mismatch <$$patch || exit 1; done
	touch $@

# The design file must stay design.json with its RTL and bench files taken from the copy.
meco-design:
	@$(PYTHON) -c 'import json, sys; \
	  ref = json.load(open("design.json")); meco = json.load(open("$(MECO_DESIGN)")); \
	  moved = lambda name: "$(MECO_BUILD)/" + name if name.split("/")[0] in ("rtl", "tb") else name; \
	  ref["files"] = [moved(f) for f in ref["files"]]; ref["inc"] = [moved(f) for f in ref["inc"]]; \
	  ref["bench"]["files"] = [moved(f) for f in ref["bench"]["files"]]; \
	  same = ref == meco; \
	  print("$(MECO_DESIGN): " + ("design.json on the patched copy" if same else "FAIL, differs from design.json on the patched copy")); \
	  sys.exit(0 if same else 1)'

# the patched bench on the patched RTL, every run of the design file
$(MECO_BUILD)/sim/Vdegu_chn_tb: $(MECO_BUILD)/sources.done $(MECO_DESIGN)
	mkdir -p $(@D)
	verilator $(MECO_VERILATOR_FLAGS) --top-module degu_chn_tb --Mdir $(@D) -o Vdegu_chn_tb $(MECO_FILES) $(MECO_MODELS) $(MECO_BENCH)

meco-sim: meco-design $(MECO_BUILD)/sim/Vdegu_chn_tb
	@fails=0; for run in $(MECO_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); log=$(MECO_BUILD)/sim/$$run.log; \
	  if $(MECO_BUILD)/sim/Vdegu_chn_tb $$args +period_ns=0.88889 >$$log 2>&1 && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "meco bench $$run: pass"; else echo "meco bench $$run: FAIL (see $$log)"; fails=$$((fails+1)); fi; \
	done; [ $$fails -eq 0 ]

# Bad input: the patched bench on release 1.2's RTL. The ahb run must end in BENCH FAIL through
# misses of the flag's cases alone, whose lines begin with "hstatus:". The bench prints its first
# 80 errors only, so every error of the run must be among the printed lines.
MECO_1V2_DIR := $(MECO_BUILD)/bench_1v2

$(MECO_1V2_DIR)/Vdegu_chn_tb: $(MECO_BUILD)/sources.done design.json $(DESIGN_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module degu_chn_tb --Mdir $(@D) -o Vdegu_chn_tb $(DESIGN_FILES) $(MECO_MODELS) $(MECO_BENCH)

meco-bench-1v2: $(MECO_1V2_DIR)/Vdegu_chn_tb
	-$< +test=ahb +period_ns=0.88889 >$(MECO_1V2_DIR)/ahb.log 2>&1

meco-bench-1v2-fails: meco-bench-1v2
	@log=$(MECO_1V2_DIR)/ahb.log; \
	errors=$$(sed -n 's/^run ahb: \([0-9][0-9]*\) errors$$/\1/p' $$log); \
	misses=$$(grep -c '^ERROR .*\]: hstatus: ' $$log); \
	others=$$(grep '^ERROR' $$log | grep -vc '\]: hstatus: '); \
	if ! grep -qx 'BENCH FAIL' $$log; then verdict="did not end in BENCH FAIL"; \
	elif [ -z "$$errors" ]; then verdict="gave no error count"; \
	elif [ "$$others" -ne 0 ]; then verdict="has $$others error lines besides the flag's misses, first: $$(grep '^ERROR' $$log | grep -v '\]: hstatus: ' | head -n 1)"; \
	elif [ "$$misses" -eq 0 ]; then verdict="failed without a miss of the flag's cases"; \
	elif [ "$$errors" -ne "$$misses" ]; then verdict="counts $$errors errors but prints $$misses"; \
	else echo "ahb run of the 1.3 bench on release 1.2's RTL: BENCH FAIL with $$misses misses of the flag's cases and no other error, as expected"; exit 0; fi; \
	echo "FAIL: the ahb run of the 1.3 bench on release 1.2's RTL $$verdict (see $$log)"; exit 1
