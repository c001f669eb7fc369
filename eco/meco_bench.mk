# Releases 1.3 and 1.4: HSTATUS.CORE_RESET_SEEN, and the arrival record of late lanes
#
# Release 1.2's RTL and testbench stay as they are. The patches of MECO_PATCHES apply in the order
# listed to a copy of rtl/ and tb/ under build/meco/, which is the design that
# designs/degu_chn_meco.json and designs/chn_part_meco.json name: the flag and its bench cases, then the partition's record of a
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

.PHONY: meco-sources meco-design meco-sim meco-bench-1v2 meco-bench-1v2-fails meco-bench-1v3 meco-bench-1v3-fails

meco-sources: $(MECO_BUILD)/sources.done

$(MECO_BUILD)/sources.sum: FORCE
	@mkdir -p $(MECO_BUILD)
	@flow/scripts/content_sum.sh $@ $(MECO_ORIGINALS) $(MECO_PATCHES)

$(MECO_BUILD)/sources.done: $(MECO_BUILD)/sources.sum
	rm -rf $(MECO_BUILD)/rtl $(MECO_BUILD)/tb $@
	cp -r rtl tb $(MECO_BUILD)/
	for patch in $(MECO_PATCHES); do patch -d $(MECO_BUILD) -p1 --no-backup-if-mismatch <$$patch || exit 1; done
	touch $@

# Each design file must stay release 1.2's with its RTL and bench files taken from the copy.
MECO_DESIGNS = design.json:$(MECO_DESIGN) designs/chn_part.json:designs/chn_part_meco.json
meco-design:
	@for pair in $(MECO_DESIGNS); do $(PYTHON) -c 'import json, sys; \
	  ref = json.load(open(sys.argv[1])); meco = json.load(open(sys.argv[2])); \
	  moved = lambda name: "$(MECO_BUILD)/" + name if name.split("/")[0] in ("rtl", "tb") else name; \
	  ref["files"] = [moved(f) for f in ref["files"]]; ref["inc"] = [moved(f) for f in ref["inc"]]; \
	  ref["bench"].update({key: [moved(f) for f in ref["bench"][key]] for key in ("files", "inc") if key in ref["bench"]}); \
	  same = ref == meco; \
	  print(sys.argv[2] + ": " + (sys.argv[1] + " on the patched copy" if same else "FAIL, differs from " + sys.argv[1] + " on the patched copy")); \
	  sys.exit(0 if same else 1)' $${pair%%:*} $${pair#*:} || exit 1; done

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

# $(call meco_bench_fails,LOG,RUN,PREFIX,RTL): the run must end in BENCH FAIL through misses of the
# new cases alone, whose lines begin with PREFIX. The bench prints its first 80 errors only, so every
# error of the run must be among the printed lines.
define meco_bench_fails
	@log=$(1); \
	errors=$$(sed -n 's/^run $(2): \([0-9][0-9]*\) errors$$/\1/p' $$log); \
	misses=$$(grep -c '^ERROR .*\]: $(3): ' $$log); \
	others=$$(grep '^ERROR' $$log | grep -vc '\]: $(3): '); \
	if ! grep -qx 'BENCH FAIL' $$log; then verdict="did not end in BENCH FAIL"; \
	elif [ -z "$$errors" ]; then verdict="gave no error count"; \
	elif [ "$$others" -ne 0 ]; then verdict="has $$others error lines besides the $(3) misses, first: $$(grep '^ERROR' $$log | grep -v '\]: $(3): ' | head -n 1)"; \
	elif [ "$$misses" -eq 0 ]; then verdict="failed without a $(3) miss"; \
	elif [ "$$errors" -ne "$$misses" ]; then verdict="counts $$errors errors but prints $$misses"; \
	else echo "$(2) run of the patched bench on $(4): BENCH FAIL with $$misses $(3) misses and no other error, as expected"; exit 0; fi; \
	echo "FAIL: the $(2) run of the patched bench on $(4) $$verdict (see $$log)"; exit 1
endef

# Bad inputs: the patched bench on release 1.2's RTL, whose ahb run must fail on the flag's cases,
# and on release 1.3's (release 1.2's with the flag's patch alone), whose deskew run must fail on
# the late lane's cases.
MECO_1V2_DIR := $(MECO_BUILD)/bench_1v2
MECO_1V3_DIR := $(MECO_BUILD)/bench_1v3
MECO_1V3_FILES = $(patsubst rtl/%,$(MECO_1V3_DIR)/rtl/%,$(DESIGN_FILES))

$(MECO_1V2_DIR)/Vdegu_chn_tb: $(MECO_BUILD)/sources.done design.json $(DESIGN_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module degu_chn_tb --Mdir $(@D) -o Vdegu_chn_tb $(DESIGN_FILES) $(MECO_MODELS) $(MECO_BENCH)

$(MECO_1V3_DIR)/Vdegu_chn_tb: $(MECO_BUILD)/sources.done design.json
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -d $(@D) -p1 --no-backup-if-mismatch <eco/hstatus_flag.patch
	verilator $(filter-out -Irtl,$(VERILATOR_FLAGS)) -I$(@D)/rtl --top-module degu_chn_tb --Mdir $(@D) -o Vdegu_chn_tb \
	  $(MECO_1V3_FILES) $(MECO_MODELS) $(MECO_BENCH)

meco-bench-1v2: $(MECO_1V2_DIR)/Vdegu_chn_tb
	-$< +test=ahb +period_ns=0.88889 >$(MECO_1V2_DIR)/ahb.log 2>&1

meco-bench-1v3: $(MECO_1V3_DIR)/Vdegu_chn_tb
	-$< +test=deskew +period_ns=0.88889 >$(MECO_1V3_DIR)/deskew.log 2>&1

meco-bench-1v2-fails: meco-bench-1v2
	$(call meco_bench_fails,$(MECO_1V2_DIR)/ahb.log,ahb,hstatus,release 1.2's RTL)

meco-bench-1v3-fails: meco-bench-1v3
	$(call meco_bench_fails,$(MECO_1V3_DIR)/deskew.log,deskew,arrival,release 1.3's RTL)
